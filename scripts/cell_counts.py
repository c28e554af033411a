#!/usr/bin/env python3
import re
import sys

cells = 0
plain = 0
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
    if not match or match.group(2) == "cells":
        continue
    count, name = int(match.group(1)), match.group(2)
    cells += count
    if not re.match(r"sg13g2_(buf|tiehi|tielo)", name):
        plain += count
print(f"cells {cells}")
print(f"cells_without_buffers_and_ties {plain}")
