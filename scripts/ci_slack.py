#!/usr/bin/env python3
import re
import sys

usage = "usage: ci_slack.py TIMING_RESULTS PENDING [--hold] [--stage NAME]"
arguments = sys.argv[1:]
if len(arguments) < 2:
    sys.exit(usage)
results_path, pending_path = arguments[:2]
options = arguments[2:]
judge_hold = "--hold" in options
if judge_hold:
    options.remove("--hold")
stage = None
if options[:1] == ["--stage"] and len(options) == 2:
    stage = options[1]
elif options:
    sys.exit(usage)

# The flow's corners carry the sign-off's names here, so that a row's item
# matches the same misses in CI as in the sign-off.
DESIGN = "harleston_ssa"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


# slack rows of the pending list, by item. A row keyed STAGE/ITEM, without a
# colon, lists a miss of the estimate at that stage alone; the sign-off does
# not read it.
failures = 0
rows = []
for line in open(pending_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if stage and ":" not in words[0] and words[0].startswith(stage + "/"):
        rows.append((words[0], words[0][len(stage) + 1:]))
        continue
    name, check, item = (words[0].split(":", 2) + ["", ""])[:3]
    if check != "slack" or not matches(name, DESIGN):
        continue
    if not item:
        print("FAIL the row %s names no item: give the item that fails (setup/gen2/slow*), or * for every item" % words[0])
        failures += 1
        continue
    rows.append((words[0], item))


def listed(item):
    return next((key for key, pattern in rows if matches(pattern, item)), None)


# Before routing the flow leaves output hold to the routed hold and shift
# passes, so the hold judged here is that of registers and macros. Output hold
# is printed, and the sign-off's slack check on the routed layout judges it.
internal_hold = {}
for line in open(results_path):
    if not line.startswith("outputs "):
        continue
    match = re.match(r"outputs (\S+) (\S+) hold_wns (\S+) internal_hold_wns (\S+)$", line.strip())
    if not match or match.group(2) not in CORNERS:
        print("FAIL unparsed line: " + line.strip())
        failures += 1
        continue
    internal_hold[(match.group(1), CORNERS[match.group(2)])] = (float(match.group(4)), float(match.group(3)))

results = 0
for line in open(results_path):
    if not line.startswith("result "):
        continue
    match = re.match(r"result (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", line.strip())
    if not match or match.group(2) not in CORNERS:
        print("FAIL unparsed line: " + line.strip())
        failures += 1
        continue
    results += 1
    mode, corner = match.group(1), CORNERS[match.group(2)]
    slacks = [("setup", float(match.group(3)))]
    if judge_hold:
        if (mode, corner) in internal_hold:
            internal, outputs = internal_hold[(mode, corner)]
            slacks.append(("hold", internal))
            print("note output_hold/%s/%s %.3f ns, left to the routed passes" % (mode, corner, outputs))
        else:
            print("FAIL no output hold line for %s %s" % (mode, corner))
            failures += 1
    for kind, slack in slacks:
        item = "%s/%s/%s" % (kind, mode, corner)
        key = listed(item)
        if slack >= 0:
            print("pass %s %.3f ns" % (item, slack))
        elif key:
            print("open %s %.3f ns, listed as %s" % (item, slack, key))
        else:
            print("FAIL %s %.3f ns, not in the pending list" % (item, slack))
            failures += 1

if results != 6:
    print("FAIL expected 6 mode and corner results, read %d" % results)
    failures += 1

print("SLACK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
