#!/usr/bin/env python3
"""Hold the routed top to its layer plan: no top signal wire on the partitions' layers over a
partition or in the keep-out, and none above the top signal layer."""

import argparse
import re
import sys
from pathlib import Path


def lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(segment, box):
    (x1, y1), (x2, y2) = segment
    return min(x1, x2) < box[2] and max(x1, x2) > box[0] and min(y1, y2) < box[3] and max(y1, y2) > box[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the hardened partitions")
    parser.add_argument("--partition-layers", default="M1,M2,M3,M4,M5")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--inset", type=float, default=1.0, help="um at each partition edge left to pin access")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    below = set(args.partition_layers.split(","))
    top_index = int(args.top_layer[1:])
    units = None
    boxes = {}
    keepouts = []
    faults = {}
    segments = 0
    section = None
    net = None

    with open(args.def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                width, height = sizes[words[2]]
                if match.group(3) not in ("N", "S", "FN", "FS"):
                    width, height = height, width
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                boxes[words[1]] = (x + args.inset, y + args.inset, x + width - args.inset, y + height - args.inset)
            elif section == "BLOCKAGES" and "RECT" in words and "LAYER" not in words:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                keepouts.append(tuple(numbers[:4]))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M\d+) (.*)", line)
                if not match:
                    continue
                layer = match.group(1)
                points = []
                previous = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2)):
                    point = (previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units)
                    points.append(point)
                    previous = point
                pieces = list(zip(points, points[1:])) or [(points[0], points[0])]
                for piece in pieces:
                    segments += 1
                    where = []
                    if int(layer[1:]) > top_index:
                        where.append(f"above {args.top_layer}")
                    if layer in below:
                        where += [name for name, box in boxes.items() if overlaps(piece, box)]
                        where += ["keep-out" for box in keepouts if overlaps(piece, box)]
                    for place in where:
                        faults.setdefault((layer, place), []).append(net)

    if units is None or not boxes or segments == 0:
        sys.exit(f"top routing: no units, partitions or routed segments in {args.def_file}")
    if not keepouts:
        sys.exit(f"top routing: no keep-out blockage in {args.def_file}")
    print(f"top routing: {segments} segments, {len(boxes)} partitions, {len(keepouts)} keep-out")
    for (layer, place), nets in sorted(faults.items()):
        print(f"top routing: {len(nets)} segments on {layer} in {place}, for example {nets[0]}")
    if faults:
        sys.exit(1)
    print("top routing: every top signal wire keeps to the layer plan")


if __name__ == "__main__":
    main()
