#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

import simulation

ITEMS = [f"{name}_{n}" for n in range(4) for name in
         ("phy_tx_k", "phy_tx_control", "fis_h2d_ready", "fis_h2d_status_valid",
          "fis_d2h_valid", "fis_d2h_last", "fis_d2h_error")] + ["ahb_readyout", "ahb_resp", "scan_out"]
MINIMUM_CYCLES = 300


def remove_reset_rtl(sources, build):
    """Copy of the RTL in which bit 1 of port 0's CONTROL register keeps its value in reset."""
    copied = []
    done = False
    for source in sources:
        source = Path(source)
        if source.name == "ssa_settings.sv":
            text = source.read_text()
            old = "control_q <= {4{CONTROL_RESET[3:0]}};"
            new = "control_q <= {{3{CONTROL_RESET[3:0]}}, CONTROL_RESET[3:2], control_q[0][1], CONTROL_RESET[0]};"
            if text.count(old) != 1:
                raise RuntimeError("reset of the CONTROL register not found in ssa_settings.sv")
            source = build / source.name
            source.write_text(text.replace(old, new))
            done = True
        copied.append(str(source))
    if not done:
        raise RuntimeError("ssa_settings.sv is not among the sources")
    return copied


def remove_reset_netlist(netlist, build):
    """Copy of the netlist in which the register of CONTROL_0 bit 1 has its reset pin tied high."""
    text = Path(netlist).read_text()
    pattern = re.compile(r"(\\?\S*control_q\S*0\S*\]\S*1\S*\s*\()(.*?)(\);)", re.S)
    for match in pattern.finditer(text):
        name = match.group(1).replace("\\", "")
        if not re.search(r"control_q\[0\]\[1\]", name):
            continue
        body = match.group(2)
        tied, count = re.subn(r"\.RESET_B\s*\([^)]*\)", ".RESET_B(1'b1)", body)
        if count == 1:
            copy = build / "netlist_reset_removed.v"
            copy.write_text(text[:match.start(2)] + tied + text[match.end(2):])
            print(f"reset removed from {name.split('(')[0].strip()}")
            return str(copy)
    raise RuntimeError("register of CONTROL_0 bit 1 not found in the netlist")


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--bad", action="store_true", help="remove one control register's reset first")
    parser.add_argument("--stitched", action="store_true", help="scan chains are stitched, so scan_out carries data")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    log = build / "simulation.log"
    failures = []

    try:
        if arguments.netlist:
            design = [arguments.netlist]
            if arguments.bad:
                design = [remove_reset_netlist(arguments.netlist, build)]
            models = simulation.kit_models(build, register_delay_ns=0.01)
        elif arguments.rtl:
            design = remove_reset_rtl(arguments.rtl, build) if arguments.bad else arguments.rtl
            models = simulation.kit_models(build)
        else:
            raise RuntimeError("give --netlist or --rtl")
        for path in design + models:
            if not Path(path).is_file():
                raise RuntimeError(f"missing {path}")
    except RuntimeError as error:
        print(f"setup failed: {error}")
        print("X CHECK FAIL")
        return 1

    status = simulation.simulate("x_check_tb", log, arguments.seconds,
                                 design + models + [str(simulation.SCRIPTS / "x_check_tb.sv")])
    lines = simulation.tagged_lines(log, "XCHECK")
    if status != 0:
        failures.append(f"simulator exit status {status}")

    results = {}
    window = None
    finished = False
    for line in lines:
        if line.startswith("note "):
            continue
        if line == "done":
            finished = True
            continue
        match = re.fullmatch(r"window (\d+) ns from (\d+) ns lclk (\d+) emu_clk (\d+) hclk (\d+)", line)
        if match:
            window = [int(value) for value in match.groups()]
            continue
        match = re.fullmatch(r"item (\S+) (known|unknown at ([\d.]+) ns value (\S+))", line)
        if match:
            results[match.group(1)] = match.group(2)
            continue
        failures.append(f"unparsed line: {line}")

    if not finished:
        failures.append("harness did not finish")
    if window is None:
        failures.append("no window line")
    else:
        length, start, lclk, emu, hclk = window
        print(f"{'window':24} {length} ns from {start} ns: {lclk} lclk, {emu} emu_clk, {hclk} hclk cycles")
        if min(lclk, emu, hclk) < MINIMUM_CYCLES:
            failures.append(f"window shorter than {MINIMUM_CYCLES} cycles of every clock")

    # Once the chains are stitched, scan_out is the last register of each chain,
    # which holds data without a reset in functional mode, so it is shown only.
    judged = [item for item in ITEMS if not (arguments.stitched and item == "scan_out")]
    for item in ITEMS:
        verdict = results.get(item, "missing")
        print(f"{item:24} {verdict}{'' if item in judged else ' (chain ends, not judged)'}")
        if verdict != "known" and item in judged:
            failures.append(f"{item} {verdict}")

    for failure in failures:
        if not failure.startswith(tuple(ITEMS)):
            print(failure)
    if failures and status != 0:
        print(*simulation.log_tail(log), sep="\n")
    print("X CHECK FAIL" if failures else "X CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
