#!/usr/bin/env python3
"""Stream the routed top DEF to GDS, with the kit's cells and the hardened partitions merged in."""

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


def copy_block(layout, block_gds, name, kit_cells):
    """Copy a hardened block's GDS into the cell of that name, sharing the kit's cells.

    The block's own cells (its top and its generated vias) are copied under names that are free
    in the top, because a via of the same name may be drawn differently at the two levels.
    """
    block = kdb.Layout()
    block.read(str(block_gds))
    source = block.cell(name)
    if source is None:
        sys.exit(f"gds merge: no cell {name} in {block_gds}")
    target = layout.cell(name)
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}

    mapped = {}
    order = [source.cell_index()] + list(source.called_cells())
    for index in order:
        cell = block.cell(index)
        if index == source.cell_index():
            mapped[index] = target.cell_index()
        elif cell.name in kit_cells:
            mapped[index] = layout.cell(cell.name).cell_index()
        else:
            mapped[index] = layout.add_cell(layout.unique_cell_name(cell.name))

    for index in order:
        cell = block.cell(index)
        if cell.name in kit_cells and index != source.cell_index():
            continue
        copy = layout.cell(mapped[index])
        for source_layer, target_layer in layers.items():
            copy.shapes(target_layer).insert(cell.shapes(source_layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            copy.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's kit.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"),
                        help="a hardened block: its cell name, LEF and GDS")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    kit = read_kit(args.kit)
    flavours = ["RVT", "LVT", "SLVT"]
    lefs = kit["tech_lef"] + [lef for flavour in flavours for lef in kit[f"cell_lef,{flavour}"]]
    lefs += kit["macro_lefs"] + [lef for _, lef, _ in args.block]
    cell_gds = [gds for flavour in flavours for gds in kit[f"cell_gds,{flavour}"]]

    # Every LEF is named in full, since the technology file's own LEF paths count from the DEF's
    # folder and a via that no LEF defines is dropped with only a warning.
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

    # The LEF views that came with the DEF are emptied, then filled from the kit's GDS and the
    # blocks' GDS. Vias are drawn by the DEF reader and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    kit_cells = set()
    for path in cell_gds:
        library = kdb.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
        layout.read(path)
    kit_cells.update(cell.name for cell in layout.each_cell() if re.fullmatch(args.black_box or "$^", cell.name))
    for name, _, gds in args.block:
        if layout.cell(name) is None:
            sys.exit(f"gds merge: {args.def_file} places no {name}")
        copy_block(layout, gds, name, kit_cells)

    # Kit cells that nothing places are dropped.
    for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
        layout.delete_cell(index)

    black_box = re.compile(args.black_box) if args.black_box else None
    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name))]
    if missing:
        sys.exit("gds merge: no layout for " + ", ".join(sorted(missing)))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"gds merge: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
