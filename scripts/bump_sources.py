#!/usr/bin/env python3
"""Write the top's supply feed points into its sign-off configuration, from the bump files of placement."""

import argparse
import csv
import re
import sys
from pathlib import Path

BEGIN = "# Supply feed points, written by scripts/bump_sources.py from the bumps of placement; do not edit."
END = "# End of the feed points."


def die_height(def_file):
    """The die's height in um, from the DEF's units and die area."""
    units = None
    with open(def_file) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return (int(match.group(4)) - int(match.group(2))) / units
    sys.exit(f"bump sources: no die area in {def_file}")


def feed_points(bump_file, layer, steps, top):
    """Points along the strap under each bump's pad, which sits centred on its M9 strap."""
    points = []
    with open(bump_file) as text:
        for row in csv.reader(text):
            x, y, size = (float(value) for value in row[:3])
            for step in range(steps):
                offset = size * (step / (steps - 1) - 0.5)
                points.append([layer, round(x, 3), round(min(max(y + offset, 0.0), top), 3)])
    if not points:
        sys.exit(f"bump sources: no bumps in {bump_file}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--bumps", required=True, type=Path, help="folder with bumps_NET.csv")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=5, help="feed points along each pad")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    top = die_height(args.def_file)
    lines = [BEGIN, "[power.sources]"]
    for net in args.nets:
        points = feed_points(args.bumps / f"bumps_{net}.csv", args.layer, args.points, top)
        lines.append(f"{net} = [")
        for start in range(0, len(points), args.points):
            lines.append("    " + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + args.points]) + ",")
        lines.append("]")
    lines.append(END)

    config = args.config.read_text()
    block = "\n".join(lines) + "\n"
    if BEGIN in config:
        head, rest = config.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"bump sources: {args.config} has the first marker without the last")
        config = head + block + rest.split(END, 1)[1].lstrip("\n")
    else:
        config = config.rstrip("\n") + "\n\n" + block
    args.config.write_text(config)
    print(f"bump sources: {sum(1 for line in lines if line.startswith('    '))} bumps written to {args.config}")


if __name__ == "__main__":
    main()
