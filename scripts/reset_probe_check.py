#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import simulation

ROOT = simulation.SCRIPTS.parent
PROBES = ROOT / "tb" / "ssa_tb_reset_probes.sv"
TESTS = ["reset_power_pins", "reset_emu_crossing", "reset_lclk_crossing"]


def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    files = [str(ROOT / name) for name in bench["files"]]
    includes = [argument for folder in bench["inc"] for argument in ("-I", str(ROOT / folder))]
    return files, includes, design["clocks"][0]["period_ns"]


def verdict(log, probe_lines):
    """Empty when the run passed, else the reasons."""
    lines = Path(log).read_text(errors="replace").splitlines()
    reasons = [line for line in lines if "BENCH FAIL" in line][:10]
    if not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1].strip() if lines else "(empty log)"
        reasons.append(f"last line is not BENCH PASS: {last}")
    if not probe_lines:
        reasons.append("the probes printed nothing, so they did not run")
    return reasons


def main():
    parser = argparse.ArgumentParser(description="reset tests with the probes inside the design")
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--tests", nargs="+", default=TESTS)
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run, with their +")
    parser.add_argument("--seconds", type=int, default=300)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        files, includes, period = bench_files()
        models = simulation.kit_models(build)
        for path in arguments.rtl + files + models + [str(PROBES)]:
            if not Path(path).is_file():
                raise RuntimeError(f"missing {path}")
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"setup failed: {error}")
        print("RESET PROBE CHECK FAIL")
        return 1

    # the probes are a second top beside the bench
    sources = models + arguments.rtl + files + [str(PROBES)]
    failed = []
    for test in arguments.tests:
        log = build / f"{test}.log"
        status = simulation.simulate(f"ssa_tb,{PROBES.stem}", log, arguments.seconds, includes + sources,
                                     [f"+test={test}", *arguments.plusargs, f"+period_ns={period}"])
        probe_lines = simulation.tagged_lines(log, "RESET PROBES")
        reasons = verdict(log, probe_lines)
        if status != 0:
            reasons.append(f"simulator exit status {status}")
        print(f"{test:22} {'fail' if reasons else 'pass'}")
        for line in probe_lines:
            print(f"{'':22} {line}")
        for reason in reasons:
            print(f"{'':22} {reason}")
        if reasons:
            failed.append(test)
            if not any("BENCH" in reason for reason in reasons):
                print(*simulation.log_tail(log), sep="\n")

    print("RESET PROBE CHECK FAIL" if failed else "RESET PROBE CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
