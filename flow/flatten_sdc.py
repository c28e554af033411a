#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")


def flatten(path, root, drop_driving_cells, seen):
    if path in seen:
        sys.exit(f"{path} is sourced twice")
    seen.add(path)
    lines = []
    for line in (root / path).read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            lines.append(f"# from {match.group(1)}")
            lines.extend(flatten(match.group(1), root, drop_driving_cells, seen))
            lines.append("")
            continue
        if drop_driving_cells and line.lstrip().startswith("set_driving_cell"):
            continue
        lines.append(line)
    while lines and not lines[-1].strip():
        lines.pop()
    return lines


def main():
    parser = argparse.ArgumentParser(description="inline the project's sourced constraint files")
    parser.add_argument("sdc", help="mode file under constraints/")
    parser.add_argument("--output", required=True)
    parser.add_argument("--without-driving-cells", action="store_true")
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    lines = flatten(arguments.sdc, root, arguments.without_driving_cells, set())
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
