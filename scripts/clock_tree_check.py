#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import simulation

CORNERS = ("slow", "fast")
ROOTS = {"PORT_ROOT": "u_clock_mux.u_port_root.u_cell", "CORE_ROOT": "u_clock_mux.u_core_root.u_cell",
         "EMU_ROOT": "u_emu_clock_root.u_cell", "HOST_ROOT": "u_host_clock_root.u_cell"}


def openroad(script, log, seconds=900, **variables):
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(log, "w") as handle:
        status = subprocess.run(["timeout", str(seconds), "openroad", "-threads", "1", "-no_init", "-exit", str(script)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status == 124:
        with open(log, "a") as handle:
            handle.write(f"stopped after {seconds} s\n")
    return status


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def pending_rows(path):
    """Rows of the pending list under clock_tree/GROUP/FIGURE, and keys that name too little."""
    rows, refused = [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or ":" in words[0] or not words[0].startswith("clock_tree"):
            continue
        if re.fullmatch(r"clock_tree/[\w*]+/(insertion|skew|\*)", words[0]):
            rows.append(words[0])
        else:
            refused.append(words[0])
    return rows, refused


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew by group, mode and corner")
    parser.add_argument("--build", required=True)
    parser.add_argument("--def", dest="def_path", help="layout after the clock tree")
    parser.add_argument("--recorded", help="folder of MODE_CORNER.log from an earlier run, judged again without the layout")
    parser.add_argument("--pending", help="pending list: a miss of a group and figure that a row names is open, not failed")
    parser.add_argument("--spef-dir", help="folder with CORNER.spef for each corner, in place of the placement estimate")
    parser.add_argument("--extract", action="store_true", help="extract the routed layout's parasitics first")
    parser.add_argument("--limits", default=str(simulation.SCRIPTS / "clock_tree_limits.tsv"))
    parser.add_argument("--bad", action="store_true", help="move one SRAM clock pin onto the core root first")
    parser.add_argument("--root", action="append", default=[], help="NAME=INSTANCE, to override a root")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    roots = dict(ROOTS)
    for item in arguments.root:
        key, value = item.split("=", 1)
        roots[key] = value
    failures = []

    try:
        if arguments.recorded:
            if arguments.def_path or arguments.bad or arguments.extract or arguments.spef_dir:
                raise RuntimeError("--recorded takes no layout, parasitics or --bad")
            if not Path(arguments.recorded).is_dir():
                raise RuntimeError(f"missing {arguments.recorded}")
        elif not arguments.def_path or not Path(arguments.def_path).is_file():
            raise RuntimeError(f"missing {arguments.def_path or '--def'}")
        rows, refused = pending_rows(arguments.pending) if arguments.pending else ([], [])
        with open(arguments.limits) as handle:
            limits = list(csv.DictReader(handle, delimiter="\t"))
        if not limits:
            raise RuntimeError(f"no limits in {arguments.limits}")
        layout = arguments.def_path
        spef = {corner: "" for corner in CORNERS}
        if arguments.spef_dir and arguments.extract:
            raise RuntimeError("give --spef-dir or --extract, not both")
        if arguments.spef_dir:
            spef = {corner: str(Path(arguments.spef_dir) / f"{corner}.spef") for corner in CORNERS}
            for path in spef.values():
                if not Path(path).is_file():
                    raise RuntimeError(f"missing {path}")
        if arguments.extract:
            extracted = build / "extracted.spef"
            if openroad(simulation.SCRIPTS / "extract_parasitics.tcl", build / "extract.log", seconds=1800,
                        DEF=arguments.def_path, SPEF=extracted) != 0 or not extracted.is_file():
                raise RuntimeError(f"parasitics not extracted (see {build}/extract.log)")
            spef = {corner: str(extracted) for corner in CORNERS}
        if arguments.bad:
            layout = build / "moved.def"
            if openroad(simulation.SCRIPTS / "move_clock_sink.tcl", build / "move.log",
                        DEF=arguments.def_path, MOVED_DEF=layout, **roots) != 0:
                raise RuntimeError(f"sink not moved (see {build}/move.log)")
            print(Path(build / "move.log").read_text().splitlines()[-1])
    except (RuntimeError, OSError, KeyError) as error:
        print(f"setup failed: {error}")
        print("CLOCK TREE FAIL")
        return 1

    modes = sorted({mode for row in limits for mode in row["modes"].split()})
    jobs = [(mode, corner) for mode in modes for corner in CORNERS]

    def run(job):
        mode, corner = job
        if arguments.recorded:
            log = Path(arguments.recorded) / f"{mode}_{corner}.log"
            return job, 0, log
        log = build / f"{mode}_{corner}.log"
        status = openroad(simulation.SCRIPTS / "clock_tree.tcl", log, DEF=layout, SPEF=spef[corner],
                          MODE=mode, CORNER=corner, **roots)
        return job, status, log

    results = {}
    parts = {}
    parasitics = set()
    annotation = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for (mode, corner), status, log in pool.map(run, jobs):
            if not log.is_file():
                failures.append(f"{mode} {corner}: missing {log}")
                continue
            lines = simulation.tagged_lines(log, "CLOCKTREE")
            if status != 0 or "done" not in lines:
                failures.append(f"{mode} {corner}: openroad status {status}, see {log}")
                print(*simulation.log_tail(log, 5), sep="\n")
            for line in lines:
                match = re.fullmatch(r"group (\w+) sinks (\d+) unclocked (\d+) latest (\S+) (\S*) "
                                     r"earliest (\S+) (\S*)", line)
                if match:
                    group, sinks, unclocked, latest, latest_pin, earliest, earliest_pin = match.groups()
                    results[(group, mode, corner)] = (int(sinks), int(unclocked), float(latest),
                                                      latest_pin.replace("\\", ""), float(earliest))
                    continue
                match = re.fullmatch(r"part (\w+) (sram|registers) sinks (\d+) latest (\S+) earliest (\S+)", line)
                if match:
                    group, part, sinks, latest, earliest = match.groups()
                    parts.setdefault((group, mode, corner), []).append(
                        f"{'SRAM clock pins' if part == 'sram' else 'registers'} ({sinks}) {earliest} to {latest} ns")
                    continue
                match = re.fullmatch(r"annotation nets (\d+) unannotated (\d+)", line)
                if match:
                    nets, unannotated = map(int, match.groups())
                    annotation[(mode, corner)] = (nets, unannotated)
                    continue
                if line.startswith("parasitics "):
                    parasitics.add(line.split(" ", 1)[1])
                elif line.startswith("group "):
                    failures.append(f"{mode} {corner}: {line}")
                elif line != "done":
                    failures.append(f"unparsed line: {line}")

    # every clock net must carry the parasitics that were read
    extracted = any(spef.values()) or any(name != "placement" for name in parasitics)
    missing = sum(unannotated for _, unannotated in annotation.values())
    nets = max((count for count, _ in annotation.values()), default=0)
    spread = f", {missing} clock net drivers unannotated over {len(annotation)} sessions of {nets} tree nets" \
        if extracted else ""
    print(f"{'parasitics':24} {', '.join(sorted(parasitics)) or 'none read'}{spread}")
    if len(annotation) != len(jobs) or (extracted and missing):
        failures.append("parasitics")

    # limits by group, with insertion and skew misses kept by figure for the pending list
    figures = {}
    for row in limits:
        insertion_limit = float(row["insertion_ns"])
        skew_limit = float(row["skew_ns"])
        for mode in row["modes"].split():
            for corner in CORNERS:
                item = f"{row['group']} {mode} {corner}"
                if (row["group"], mode, corner) not in results:
                    print(f"{item:24} missing")
                    failures.append(item)
                    continue
                sinks, unclocked, latest, latest_pin, earliest = results[(row["group"], mode, corner)]
                skew = latest - earliest
                misses = [name for name, missed in (("no sinks", sinks == 0), ("unclocked", unclocked > 0),
                                                    ("insertion", latest > insertion_limit),
                                                    ("skew", skew > skew_limit)) if missed]
                good = not misses
                split = parts.get((row["group"], mode, corner), [])
                detail = f"; {', '.join(split)}" if len(split) > 1 else ""
                print(f"{item:24} {'within limits' if good else 'over limit (' + ', '.join(misses) + ')'}, {sinks} sinks, {unclocked} unclocked, insertion {latest:.3f} ns "
                      f"(limit {insertion_limit}), skew {skew:.3f} ns (limit {skew_limit}), latest {latest_pin}{detail}")
                for figure, value, limit in (("insertion", latest, insertion_limit), ("skew", skew, skew_limit)):
                    if figure in misses:
                        figures.setdefault(f"clock_tree/{row['group']}/{figure}", []).append(
                            f"{mode} {corner} {value:.3f} ns against {limit}")
                if set(misses) - {"insertion", "skew"} or (misses and not arguments.pending):
                    failures.append(item)

    # a miss stays open only under a row that names its group and figure
    for key in refused:
        print(f"FAIL the row {key} names no group and figure: write clock_tree/GROUP/insertion or skew")
        failures.append(key)
    if arguments.pending:
        for key, misses in figures.items():
            row = next((row for row in rows if matches(row, key)), None)
            if row:
                print(f"open {key}: {', '.join(misses)}, listed as {row}")
            else:
                print(f"FAIL {key}: {', '.join(misses)}, not in the pending list")
                failures.append(key)
        for row in rows:
            if not any(matches(row, key) for key in figures):
                print(f"note: nothing fails under the pending row {row}")

    for failure in failures:
        if ":" in failure:
            print(failure)
    verdict = "FAIL" if failures else "OPEN" if arguments.pending and figures else "PASS"
    print(f"CLOCK TREE {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
