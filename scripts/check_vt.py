#!/usr/bin/env python3
"""Hold the SLVT share of the final netlists to the limit, per level and over the whole die."""

import argparse
import re
import sys
from pathlib import Path

# Taps, fillers and decaps carry no logic, and the final netlist holds them only where the
# writer keeps them, so they are left out of the count at every scope. So are the SRAM macros,
# which have no Vt flavour. Every other kit cell counts, clock buffers and gates included.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = ("RVT", "LVT", "SLVT")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])*);")
INSTANCE = re.compile(rf"\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(")


class Failed(Exception):
    pass


def read_kit(kit_dir):
    """Cell names of each flavour, and the macros, from the kit's LEFs."""
    kit = {}
    for line in (kit_dir / "kit.tcl").read_text().splitlines():
        match = re.fullmatch(r"set kit\((\S+)\) \{?(.*?)\}?", line)
        if match:
            kit[match.group(1)] = match.group(2).split()
    flavour_of = {}
    for flavour in FLAVOURS:
        suffix = kit[f"suffix,{flavour}"][0]
        names = re.findall(r"^MACRO\s+(\S+)", Path(kit[f"cell_lef,{flavour}"][0]).read_text(), re.M)
        if not names:
            raise Failed(f"no cells in the {flavour} LEF")
        for name in names:
            if not name.endswith(suffix):
                raise Failed(f"{name} in the {flavour} LEF has no {suffix} suffix")
            flavour_of[name] = flavour
    macros = set(kit["macros"])
    if not macros:
        raise Failed("no macros in the kit")
    return flavour_of, macros


def read_limit(level):
    text = (Path("flow/settings") / f"{level}.tcl").read_text()
    match = re.search(r"^set slvt_share_max\s+(\S+)\s*$", text, re.M)
    if not match:
        raise Failed(f"no slvt_share_max in the settings of {level}")
    return float(match.group(1))


def read_netlist(path):
    """Module name and instance count per master of a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise Failed(f"{path}: {len(modules)} modules, expected one")
    body_end = text.rfind("endmodule")
    if body_end < 0 or text[body_end + len("endmodule"):].strip():
        raise Failed(f"{path}: no endmodule at the end")
    body = text[:body_end]
    counts = {}
    position = 0
    for statement in STATEMENT.finditer(body):
        if statement.start() != position:
            raise Failed(f"{path}: cannot read {body[position:statement.start()].strip()[:80]!r}")
        position = statement.end()
        words = statement.group(1).split(None, 1)
        if not words or words[0] in DECLARATIONS or words[0] == "module":
            continue
        match = INSTANCE.match(statement.group(1))
        if not match:
            raise Failed(f"{path}: cannot read {statement.group(1).strip()[:80]!r}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if body[position:].strip():
        raise Failed(f"{path}: cannot read {body[position:].strip()[:80]!r}")
    return modules[0], counts


def tally(path, counts, flavour_of, macros, blocks):
    """Logic cells by flavour, and what was left out, for one netlist."""
    logic = dict.fromkeys(FLAVOURS, 0)
    left_out = {"physical": 0, "macros": 0}
    for master, count in counts.items():
        if master in macros:
            left_out["macros"] += count
        elif master in blocks:
            continue
        elif master not in flavour_of:
            raise Failed(f"{path}: unknown cell {master}")
        elif master.startswith(PHYSICAL):
            left_out["physical"] += count
        else:
            logic[flavour_of[master]] += count
    return logic, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, required=True, help="final netlist of the partition")
    parser.add_argument("--top", type=Path, required=True, help="final netlist of the top")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    flavour_of, macros = read_kit(args.kit)
    partition_name, partition_counts = read_netlist(args.partition)
    top_name, top_counts = read_netlist(args.top)
    copies = top_counts.get(partition_name, 0)
    if not copies:
        raise Failed(f"{args.top}: no instance of {partition_name}")
    partition = tally(args.partition, partition_counts, flavour_of, macros, set())
    top = tally(args.top, top_counts, flavour_of, macros, {partition_name})

    # The whole die: the top's own cells and each placed copy of the partition
    die_logic = {flavour: top[0][flavour] + copies * partition[0][flavour] for flavour in FLAVOURS}
    die_left = {kind: top[1][kind] + copies * partition[1][kind] for kind in top[1]}
    partition_limit = read_limit(partition_name)
    top_limit = read_limit(top_name)
    scopes = [
        (partition_name, partition[0], partition[1], partition_limit),
        (f"{top_name} own cells", top[0], top[1], top_limit),
        (f"die ({top_name} and {copies} x {partition_name})", die_logic, die_left, min(partition_limit, top_limit)),
    ]

    failed = 0
    for name, logic, left_out, limit in scopes:
        cells = sum(logic.values())
        if not cells:
            raise Failed(f"{name}: no logic cells")
        share = logic["SLVT"] / cells
        ok = share <= limit
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} SLVT share {name}: {logic['SLVT']:,} of {cells:,} cells "
              f"({100 * share:.1f}%), limit {100 * limit:.0f}%; LVT {logic['LVT']:,}, RVT {logic['RVT']:,}; "
              f"left out {left_out['physical']:,} taps and fillers, {left_out['macros']:,} macros")
    print(f"{len(scopes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL check_vt: could not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
