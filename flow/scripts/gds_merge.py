#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, with the cells' layout merged in from the kit's GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def read_kit(path):
    """The kit's Tcl array as a dict of lists of words."""
    kit = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set kit\(([^)]+)\) (.*)$", line)
        if match:
            kit[match.group(1)] = match.group(2).strip("{}").split()
    return kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's kit.tcl")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    kit = read_kit(args.kit)
    flavours = ["RVT", "LVT", "SLVT"]
    lefs = kit["tech_lef"] + [lef for flavour in flavours for lef in kit[f"cell_lef,{flavour}"]] + kit["macro_lefs"]
    cell_gds = [gds for flavour in flavours for gds in kit[f"cell_gds,{flavour}"]]

    # The technology's own LEF paths count from the DEF's folder, so every LEF is named here in
    # full; a via that no LEF defines would otherwise be dropped with only a warning.
    technology = kdb.Technology()
    technology.load(str(Path(kit["platform"][0]) / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

    # Cells come from the kit's GDS; the LEF views read with the DEF are dropped first.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
            missing.append(cell.name)
        if cell.name != args.top and cell.parent_cells() == 0:
            missing.append(f"{cell.name} (not placed)")
    if missing:
        sys.exit("gds merge: no layout for " + ", ".join(sorted(missing)))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    merged.write(str(args.out))
    print(f"gds merge: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
