#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import netlist as netlists
import simulation

CHAINS = 16
ROOTS = ("lclk_core", "lclk_port")


def def_to_verilog(def_path, build):
    verilog = build / "stitched.v"
    environment = dict(os.environ, DEF=str(def_path), NETLIST=str(verilog))
    with open(build / "def_to_verilog.log", "w") as log:
        status = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit",
                                 str(simulation.SCRIPTS / "def_to_verilog.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not verilog.is_file():
        raise RuntimeError(f"netlist not written from {def_path} (see {build}/def_to_verilog.log)")
    return verilog


def break_link(verilog, build, design, chain=3):
    """Copy of the netlist in which the middle register of one chain takes 0 at its scan input."""
    registers, _, error = netlists.trace_chain(design, chain)
    if error or len(registers) < 3:
        raise RuntimeError(f"chain {chain} can't be traced for the broken copy")
    victim = registers[len(registers) // 2]
    text = Path(verilog).read_text()
    escaped = "\\" + victim + " " if not re.fullmatch(r"\w+", victim) else victim
    start = text.find(escaped + " (") if escaped.endswith(" ") else -1
    if start < 0:
        start = text.find(escaped)
    end = text.find(");", start)
    block = text[start:end]
    broken, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()\s]+)\s*\)", ".SCD(1'b0)", block)
    if start < 0 or count != 1:
        raise RuntimeError(f"scan input of {victim} not found")
    copy = build / "stitched_link_broken.v"
    copy.write_text(text[:start] + broken + text[end:])
    print(f"chain {chain} broken at position {len(registers) // 2}, {victim}")
    return copy


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row["instance"].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--build", required=True)
    parser.add_argument("--def", dest="def_path", help="stitched layout")
    parser.add_argument("--netlist", help="stitched netlist, in place of --def")
    parser.add_argument("--chains", help="chain file that the flow writes")
    parser.add_argument("--bad", action="store_true", help="break one chain link first")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    lines = {chain: [] for chain in range(CHAINS)}
    roots = {root: [] for root in ROOTS}

    try:
        if arguments.netlist:
            verilog = Path(arguments.netlist)
        elif arguments.def_path:
            if not Path(arguments.def_path).is_file():
                raise RuntimeError(f"missing {arguments.def_path}")
            verilog = def_to_verilog(arguments.def_path, build)
        else:
            raise RuntimeError("give --def or --netlist")
        if not verilog.is_file():
            raise RuntimeError(f"missing {verilog}")
        design = netlists.Netlist(verilog)
        if arguments.bad:
            verilog = break_link(verilog, build, design)
            design = netlists.Netlist(verilog)
        listed = {}
        if arguments.chains:
            if not Path(arguments.chains).is_file():
                raise RuntimeError(f"missing {arguments.chains}")
            listed = read_chain_file(arguments.chains)
        netlists.write_root_probes(build / "scan_probes.svh", netlists.clock_roots(verilog))
        models = simulation.kit_models(build, register_delay_ns=0.01)
    except (RuntimeError, OSError) as error:
        print(f"setup failed: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # trace
    lengths = []
    inverted = []
    on_chains = set()
    for chain in range(CHAINS):
        registers, inverts, error = netlists.trace_chain(design, chain)
        on_chains.update(registers)
        length = len(registers)
        if error:
            failures.append(f"chain {chain}")
            lines[chain].append(f"trace stops: {error}")
            length = len(listed.get(chain, []))
        else:
            lines[chain].append(f"{len(registers)} registers{', inverting' if inverts else ''}")
        if listed:
            if registers == listed.get(chain):
                lines[chain].append("as the chain file lists")
            else:
                failures.append(f"chain {chain}")
                lines[chain].append(f"chain file lists {len(listed.get(chain, []))}")
        lengths.append(length)
        inverted.append(int(inverts))
    scan_registers = [name for name, cell in design.cells.items() if netlists.is_scan_register(cell)]
    off_chains = [name for name in scan_registers if name not in on_chains]

    (build / "scan_chains.svh").write_text(
        "localparam int CHAIN_LENGTH [16] = '{" + ", ".join(map(str, lengths)) + "};\n"
        + "localparam logic CHAIN_INVERTED [16] = '{" + ", ".join(f"1'b{bit}" for bit in inverted) + "};\n")

    # shift with the other clocks running, then held high
    for run, plusargs in (("toggling", []), ("high", ["+clocks_high"])):
        log = build / f"shift_{run}.log"
        status = simulation.simulate("scan_shift_tb", log, arguments.seconds,
                                     ["-I", str(build), str(verilog)] + models
                                     + [str(simulation.SCRIPTS / "scan_shift_tb.sv")], plusargs)
        seen = set()
        finished = False
        for line in simulation.tagged_lines(log, "SCAN"):
            match = re.fullmatch(r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
            if match:
                chain, length, compared, mismatches, first = map(int, match.groups())
                seen.add(chain)
                if compared == 0 or mismatches:
                    failures.append(f"chain {chain}")
                    detail = f"first at shift {first}" if mismatches else "nothing compared"
                    lines[chain].append(f"clocks {run}: {mismatches} of {compared} bits wrong, {detail}")
                else:
                    lines[chain].append(f"clocks {run}: {compared} bits out")
                continue
            match = re.fullmatch(r"root (lclk_core|lclk_port) samples (\d+) unknown (\d+) wrong (\d+)", line)
            if match:
                root = match.group(1)
                samples, unknown, wrong = map(int, match.groups()[1:])
                if samples == 0 or unknown or wrong:
                    failures.append(f"root {root}")
                    roots[root].append(f"clocks {run}: {unknown} unknown and {wrong} wrong of {samples} samples")
                else:
                    roots[root].append(f"clocks {run}: follows scan_clk in {samples} samples")
            elif line == "done":
                finished = True
            elif not re.fullmatch(r"clocks (toggling|high)", line):
                failures.append(f"unparsed line: {line}")
        if status != 0 or not finished or len(seen) != CHAINS:
            failures.append(f"shift with clocks {run}: simulator status {status}, "
                            f"{'finished' if finished else 'not finished'}, {len(seen)} chains reported")
            print(*simulation.log_tail(log), sep="\n")

    for chain in range(CHAINS):
        print(f"chain {chain:2}: " + "; ".join(lines[chain]))
    for root in ROOTS:
        print(f"{root} root: " + ("; ".join(roots[root]) or "not reported"))
        if len(roots[root]) != 2:
            failures.append(f"root {root}")
    print(f"registers: {len(on_chains)} on chains, {len(scan_registers)} scan registers, "
          f"{len(off_chains)} on no chain{': ' + off_chains[0] if off_chains else ''}")
    if off_chains:
        failures.append("registers on no chain")
    for failure in sorted(set(failures)):
        if not failure.startswith(("chain ", "root ")):
            print(failure)
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
