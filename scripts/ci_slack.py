#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: ci_slack.py TIMING_RESULTS PENDING")

results_path, pending_path = sys.argv[1:]

# rows of the pending list that cover setup slack
pending = []
for line in open(pending_path):
    words = line.split()
    if words and not line.startswith("#"):
        pending.append(words[0])


def listed(mode, corner):
    for key in pending:
        parts = key.split(":")
        if len(parts) >= 2 and parts[1] == "slack":
            item = parts[2] if len(parts) > 2 else "*"
            pattern = "^" + re.escape(item).replace(r"\*", ".*") + "$"
            if re.match(pattern, "setup/%s/%s" % (mode, corner)):
                return True
    return False


rows = 0
failures = 0
for line in open(results_path):
    if not line.startswith("result "):
        continue
    match = re.match(r"result (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", line.strip())
    if not match:
        print("FAIL unparsed line: " + line.strip())
        failures += 1
        continue
    rows += 1
    mode, corner, setup = match.group(1), match.group(2), float(match.group(3))
    if setup < 0 and not listed(mode, corner):
        print("FAIL setup %s %s %.3f ns, not in the pending list" % (mode, corner, setup))
        failures += 1
    else:
        print("pass setup %s %s %.3f ns" % (mode, corner, setup))

if rows != 6:
    print("FAIL expected 6 mode and corner results, read %d" % rows)
    failures += 1

print("SLACK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
