#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist as netlists
import simulation

SWITCHES = 4
MIN_PHASE_NS = 3.3
FRAMES = ["gen1_before"] + [f"after_switch_{number}" for number in range(1, SWITCHES + 1)]


def force_leg_on_rtl(sources, build):
    copied = []
    done = False
    for source in sources:
        source = Path(source)
        if source.name == "ssa_clock_mux.sv":
            text = source.read_text()
            old = "assign gate_enable_g1 = enable_g1_q & ~test_mode;"
            if text.count(old) != 1:
                raise RuntimeError("gen1 leg enable not found in ssa_clock_mux.sv")
            source = build / source.name
            source.write_text(text.replace(old, "assign gate_enable_g1 = ~test_mode;"))
            done = True
        copied.append(str(source))
    if not done:
        raise RuntimeError("ssa_clock_mux.sv is not among the sources")
    return copied


def force_leg_on_netlist(netlist, build):
    text = Path(netlist).read_text()
    pattern = re.compile(r"(sg13g2_\w*lgcp\w*\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.S)
    pieces = []
    last = 0
    forced = []
    for match in pattern.finditer(text):
        name = match.group(2).lstrip("\\")
        if "u_clock_mux" not in name or "gate_g1" not in name:
            continue
        body, count = re.subn(r"\.GATE\s*\([^)]*\)", ".GATE(1'b1)", match.group(3))
        if count != 1:
            continue
        pieces += [text[last:match.start(3)], body]
        last = match.end(3)
        forced.append(name)
    if len(forced) != 2:
        raise RuntimeError(f"expected the two gen1 leg gates of u_clock_mux, found {forced}")
    copy = build / "netlist_leg_forced.v"
    copy.write_text("".join(pieces) + text[last:])
    print(f"gen1 leg forced on at {', '.join(forced)}")
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description="zero-delay rate-switch simulation")
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--bad", action="store_true", help="force the gen1 leg of the clock mux on first")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    log = build / "simulation.log"
    failures = []

    try:
        if arguments.netlist:
            roots = netlists.clock_roots(arguments.netlist)
            design = [force_leg_on_netlist(arguments.netlist, build) if arguments.bad else arguments.netlist]
            models = simulation.kit_models(build, register_delay_ns=0.01)
        elif arguments.rtl:
            roots = {"core": "u_clock_mux.u_core_root.u_cell", "port": "u_clock_mux.u_port_root.u_cell"}
            design = force_leg_on_rtl(arguments.rtl, build) if arguments.bad else arguments.rtl
            models = simulation.kit_models(build)
        else:
            raise RuntimeError("give --netlist or --rtl")
        netlists.write_root_probes(build / "rate_switch_probes.svh", roots)
        for path in design + models:
            if not Path(path).is_file():
                raise RuntimeError(f"missing {path}")
    except RuntimeError as error:
        print(f"setup failed: {error}")
        print("RATE SWITCH FAIL")
        return 1

    status = simulation.simulate("rate_switch_tb", log, arguments.seconds,
                                 ["-I", str(build)] + design + models
                                 + [str(simulation.SCRIPTS / "rate_switch_tb.sv")])
    if status != 0:
        failures.append(f"simulator exit status {status}")

    items = {}
    finished = False
    for line in simulation.tagged_lines(log, "RATE"):
        if line == "done":
            finished = True
            continue
        if line.startswith("short "):
            print(line)
            continue
        match = re.fullmatch(r"link (up|down) after (\d+) ns", line)
        if match:
            items["link"] = (match.group(1) == "up", f"{match.group(1)} after {match.group(2)} ns")
            continue
        match = re.fullmatch(r"switch (\d+) to (gen[12]) legs ([01x]{2}) after (\d+) ns error (\S)", line)
        if match:
            number, rate, legs, time, error = match.groups()
            wanted = "01" if rate == "gen2" else "10"
            items[f"switch {number}"] = (legs == wanted and error == "0",
                                         f"to {rate}, RATE_STATUS legs {legs} after {time} ns")
            continue
        match = re.fullmatch(r"frame (\S+) (drive|host) (clean|bad) (.*)", line)
        if match:
            label, side, verdict, detail = match.groups()
            items[f"{label} {side}"] = (verdict == "clean", f"{verdict}: {detail}")
            continue
        match = re.fullmatch(r"phases (lclk_\w+) high (\d+) min ([\d.]+) ns at ([\d.]+) ns "
                             r"low (\d+) min ([\d.]+) ns at ([\d.]+) ns short (\d+) unknown (\d+)", line)
        if match:
            root = match.group(1)
            highs, high_min, high_at, lows, low_min, low_at, short, unknown = match.groups()[1:]
            good = (int(highs) > 0 and int(lows) > 0 and int(short) == 0 and int(unknown) == 0
                    and min(float(high_min), float(low_min)) >= MIN_PHASE_NS)
            items[f"{root} root"] = (good, f"{highs} high phases, shortest {high_min} ns at {high_at} ns; "
                                     f"{lows} low, shortest {low_min} ns at {low_at} ns; "
                                     f"{short} under {MIN_PHASE_NS} ns, {unknown} unknown")
            continue
        failures.append(f"unparsed line: {line}")

    expected = (["link"] + [f"switch {number}" for number in range(1, SWITCHES + 1)]
                + [f"{label} {side}" for label in FRAMES for side in ("drive", "host")]
                + ["lclk_core root", "lclk_port root"])
    for item in expected:
        good, detail = items.get(item, (False, "missing"))
        print(f"{item:26} {detail}")
        if not good:
            failures.append(item)
    if not finished:
        failures.append("harness did not finish")
    for failure in failures:
        if failure not in expected:
            print(failure)
    if status != 0:
        print(*simulation.log_tail(log), sep="\n")
    print("RATE SWITCH FAIL" if failures else "RATE SWITCH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
