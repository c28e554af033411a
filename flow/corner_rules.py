#!/usr/bin/env python3
"""Write a copy of the extraction rules with every capacitance scaled for one corner."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

lines = []
table = []
scaled = 0
for line in open(args.rules):
    words = line.split()
    if words[:1] == ["Metal"]:
        table = words

    # distance, ground and coupling capacitance, resistance
    elif len(words) == 4 and table and "RESOVER" not in table:
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = None
        if values:
            line = f"{words[0]} {values[1] * args.scale:g} {values[2] * args.scale:g} {words[3]}\n"
            scaled += 1
    lines.append(line)

if scaled == 0:
    raise SystemExit(f"corner rules: no capacitance rows found in {args.rules}")
with open(args.output, "w") as output:
    output.writelines(lines)
print(f"corner rules: {scaled} rows scaled by {args.scale} into {args.output}")
