#!/usr/bin/env python3
import re
import sys

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--hold"):
    sys.exit("usage: ci_slack.py TIMING_RESULTS PENDING [--hold]")

results_path, pending_path = sys.argv[1:3]
judge_hold = len(sys.argv) == 4

# rows of the pending list that cover setup slack
pending = []
for line in open(pending_path):
    words = line.split()
    if words and not line.startswith("#"):
        pending.append(words[0])


def listed(kind, mode, corner):
    for key in pending:
        parts = key.split(":")
        if len(parts) >= 2 and parts[1] == "slack":
            item = parts[2] if len(parts) > 2 else "*"
            pattern = "^" + re.escape(item).replace(r"\*", ".*") + "$"
            if re.match(pattern, "%s/%s/%s" % (kind, mode, corner)):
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
    mode, corner = match.group(1), match.group(2)
    slacks = [("setup", float(match.group(3)))]
    if judge_hold:
        slacks.append(("hold", float(match.group(5))))
    for kind, slack in slacks:
        if slack < 0 and not listed(kind, mode, corner):
            print("FAIL %s %s %s %.3f ns, not in the pending list" % (kind, mode, corner, slack))
            failures += 1
        else:
            print("pass %s %s %s %.3f ns" % (kind, mode, corner, slack))

if rows != 6:
    print("FAIL expected 6 mode and corner results, read %d" % rows)
    failures += 1

print("SLACK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
