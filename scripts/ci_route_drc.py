#!/usr/bin/env python3
"""Router DRC count for CI.

Reads the detailed router's final violation report and the route log. Any
violation fails unless signoff/pending has a row for routing. A missing report
or log, or a line that the parser does not know, fails as well.
"""
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: ci_route_drc.py DRC_REPORT ROUTE_LOG PENDING")

report, log, pending = map(Path, sys.argv[1:])
failures = []
for path in (report, log, pending):
    if not path.is_file():
        failures.append(f"missing {path}")
if failures:
    for failure in failures:
        print("FAIL " + failure)
    print("ROUTE DRC FAIL")
    sys.exit(1)

# violations in the final report, by type
types = {}
violations = 0
for number, line in enumerate(report.read_text().splitlines(), 1):
    if not line.strip():
        continue
    match = re.fullmatch(r"violation type: (.+)", line)
    if match:
        violations += 1
        types[match.group(1)] = types.get(match.group(1), 0) + 1
    elif not re.fullmatch(r"\s+(srcs:.*|bbox = .*|comment:.*)", line):
        failures.append(f"unparsed line {number} of {report}: {line}")

# the router's own last count must agree
counts = re.findall(r"Number of violations = (\d+)\.", log.read_text())
if not counts:
    failures.append(f"no violation count in {log}")
elif int(counts[-1]) != violations:
    failures.append(f"the log's last count is {counts[-1]}, the report holds {violations}")

listed = any(line.split()[0].endswith(":routing") or line.split()[0] == "routing"
             for line in pending.read_text().splitlines() if line.split() and not line.startswith("#"))
for kind, count in sorted(types.items()):
    print(f"{kind}: {count}")
print(f"violations: {violations}")
if violations and not listed:
    failures.append(f"{violations} router violations, not in the pending list")
elif violations:
    print("violations are listed in the pending list (routing)")
for failure in failures:
    print("FAIL " + failure)
print("ROUTE DRC " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
