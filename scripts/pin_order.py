#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
LANE_PORT = re.compile(r"^(phy_\w+)_(\d+)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def rotate(orientation, x, y):
    # DEF orientations about the pin's own origin
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_pins(path):
    units = None
    die = None
    pins = []
    statement = ""
    in_pins = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(statement.strip())
                statement = ""
    if units is None or die is None or not pins:
        sys.exit(f"{path}: no units, die area or pins")
    return units, die, pins


def south_pins(units, die, statements):
    found = []
    for statement in statements:
        name = statement.split()[1]
        placement = PLACEMENT.search(statement)
        shape = SHAPE.search(statement)
        if not placement or not shape:
            continue
        x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        corners = [rotate(orientation, int(shape.group(2 + i)), int(shape.group(3 + j))) for i in (0, 2) for j in (0, 2)]
        bottom = y + min(corner[1] for corner in corners)
        if bottom > die[1]:
            continue
        centre = x + (min(c[0] for c in corners) + max(c[0] for c in corners)) / 2
        found.append(((centre - die[0]) / units, name, shape.group(1)))
    found.sort()
    return found


def split_name(name):
    bit = ""
    match = BIT.match(name)
    if match:
        name, bit = match.group(1), match.group(2)
    lane = ""
    match = LANE_PORT.match(name)
    if match:
        lane = match.group(2)
    return lane, name, bit


def main():
    parser = argparse.ArgumentParser(description="south-edge pins of a layout, west to east")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layout", default="the final layout", help="what the caption calls the layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, statements = read_pins(arguments.def_path)
    pins = south_pins(units, die, statements)
    if not pins:
        sys.exit("no pin on the south edge")
    layers = sorted({layer for _, _, layer in pins})
    centre = (die[2] - die[0]) / units / 2
    steps = sorted({round(b[0] - a[0], 3) for a, b in zip(pins, pins[1:])})

    lines = [
        f".. list-table:: South-edge pins of {arguments.layout}, west to east",
        "   :header-rows: 1",
        "   :widths: 10 10 40 10 15 15",
        "",
        "   * - k",
        "     - Lane",
        "     - Signal",
        "     - Bit",
        "     - x (um)",
        "     - From centre (um)",
    ]
    for position, (x, name, _) in enumerate(pins):
        lane, signal, bit = split_name(name)
        lines += [
            f"   * - {position}",
            f"     - {lane}",
            f"     - ``{signal}``",
            f"     - {bit}",
            f"     - {x:.2f}",
            f"     - {x - centre:.2f}",
        ]
    with open(arguments.output, "w") as table:
        table.write("\n".join(line.rstrip() for line in lines) + "\n")
    print(f"{len(pins)} pins on {' '.join(layers)}, x {pins[0][0]:.2f} to {pins[-1][0]:.2f} um, "
          f"centre {centre:.2f} um, steps {' '.join(f'{step:.2f}' for step in steps)} um")


if __name__ == "__main__":
    main()
