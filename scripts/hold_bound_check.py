#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import simulation

PORTS = 4
BOUND_LCLK = 10
MINIMUM_EVENTS = 4
GEN2_PERIOD_NS = 6.666
REPORT_START = ("hold", "FIGURE", "BENCH")


def run_hold(build, seconds):
    """The testbench's hold run on the RTL; returns the log."""
    design = json.loads((simulation.SCRIPTS.parent / "design.json").read_text())
    root = simulation.SCRIPTS.parent
    files = [str(root / name) for name in design["files"] + design["bench"]["files"]]
    for path in files:
        if not Path(path).is_file():
            raise RuntimeError(f"missing {path}")
    log = build / "hold.log"
    status = simulation.simulate(design["bench"]["top"], log, seconds,
                                 files + simulation.kit_models(build),
                                 ["+test=hold", f"+period_ns={GEN2_PERIOD_NS}"])
    return log, status


def main():
    parser = argparse.ArgumentParser(description="HOLDp to HOLDAp bound on every port")
    parser.add_argument("--build", required=True)
    parser.add_argument("--log", help="log of a hold run, in place of running it")
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        if arguments.log:
            log = Path(arguments.log)
            status = 0
            if not log.is_file():
                raise RuntimeError(f"missing {log}")
        else:
            log, status = run_hold(build, arguments.seconds)
        text = log.read_text(errors="replace").splitlines()
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"setup failed: {error}")
        print("HOLD BOUND FAIL")
        return 1
    if status != 0:
        failures.append(f"simulator exit status {status}")

    ports = {}
    figure = None
    verdicts = []
    for line in text:
        if not line.startswith(REPORT_START):
            continue
        match = re.fullmatch(r"hold port (\d+): (\d+) uncontended events, longest (\d+) lclk; "
                             r"(\d+) contended, longest (\d+) lclk", line)
        if match:
            port, events, longest, contended, contended_longest = map(int, match.groups())
            if port in ports:
                failures.append(f"port {port} reported twice")
            ports[port] = (events, longest, contended, contended_longest)
            continue
        match = re.fullmatch(r"FIGURE hold_response_lclk (\d+)", line)
        if match:
            if figure is not None:
                failures.append("figure reported twice")
            figure = int(match.group(1))
            continue
        if re.fullmatch(r"hold: \d+ contended events, longest \d+ lclk", line):
            continue
        match = re.fullmatch(r"hold: (\d+) checks, (\d+) failures, .*", line)
        if match:
            verdicts.append(f"{match.group(2)} of {match.group(1)} checks failed")
            continue
        if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdicts.append(line)
            continue
        failures.append(f"unparsed line: {line}")

    # ports
    for port in range(PORTS):
        item = f"port {port}"
        if port not in ports:
            print(f"{item:8} missing")
            failures.append(item)
            continue
        events, longest, contended, contended_longest = ports[port]
        good = events >= MINIMUM_EVENTS and longest <= BOUND_LCLK
        verdict = "within the bound" if good else (
            "over the bound" if longest > BOUND_LCLK else "too few events")
        print(f"{item:8} {verdict}, {events} uncontended events (at least {MINIMUM_EVENTS}), longest {longest} lclk "
              f"(bound {BOUND_LCLK}); {contended} contended, longest {contended_longest} lclk")
        if not good:
            failures.append(item)
    extra = sorted(set(ports) - set(range(PORTS)))
    if extra:
        failures.append(f"ports {extra} beyond the four")

    # figure
    worst = max((ports[port][1] for port in ports), default=None)
    if figure is None:
        print(f"{'figure':8} missing")
        failures.append("figure")
    else:
        good = figure <= BOUND_LCLK and figure == worst
        print(f"{'figure':8} hold_response_lclk {figure} (bound {BOUND_LCLK}, longest over the ports {worst})")
        if not good:
            failures.append("figure")

    # run
    passed = "BENCH PASS" in verdicts and not any(verdict.startswith("BENCH FAIL") for verdict in verdicts)
    print(f"{'run':8} {'; '.join(verdicts) if verdicts else 'no verdict'} ({log})")
    if not passed:
        failures.append("run")

    items = [f"port {port}" for port in range(PORTS)] + ["figure", "run"]
    for failure in failures:
        if failure not in items:
            print(failure)
    print("HOLD BOUND FAIL" if failures else "HOLD BOUND PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
