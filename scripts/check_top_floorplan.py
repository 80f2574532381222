#!/usr/bin/env python3
"""Hold the top's placed DEF to the outline, keep-out, pin, layer, partition and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PHYSICAL, Failed, read_def, read_lef_cells, tcl_words  # noqa: E402

# Targets of the requirements' physical section
ROW_HEIGHT = 0.27
KEEP_OUT = (0.15, 0.30)
CHANNEL_MAX = 12.0
SCHEDULER_SPAN = 0.70
PINS = {
    "west": (["chz_*"], {"M4", "M6"}),
    "east": (["res_*", "cot_*"], None),
    "south": (["ring_*", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_*", "test_mode"], None),
}
PARTITION = "lbt_subband"
PARTITIONS = [f"u_sb{index}" for index in range(6)]
# Scan: bits 8k to 8k+7 pass partition u_sbk, 8k+7 on ring_clk; 48 to 62 top core_clk, 63 top ring_clk
RING_CHAINS = {7, 15, 23, 31, 39, 47, 63}


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="placed DEF of lbt_top")
    parser.add_argument("--kit", default="build/kit", type=Path)
    parser.add_argument("--partition-lef", default=Path("build/lbt_subband/abstract/lbt_subband.lef"), type=Path)
    args = parser.parse_args()

    results = []

    def check(name, ok, detail):
        results.append(bool(ok))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    limits = tomllib.loads(Path("signoff/lbt_top.limits.toml").read_text())
    kit = {}
    for line in (args.kit / "kit.tcl").read_text().splitlines():
        match = re.fullmatch(r"set kit\((\S+)\) (.*)", line)
        if match:
            kit[match.group(1)] = tcl_words(match.group(2))
    lefs = [kit[f"cell_lef,{flavour}"][0] for flavour in ("RVT", "LVT", "SLVT")]
    lefs += tcl_words(kit["macro_lefs"][0]) + [str(args.partition_lef)]
    cells = read_lef_cells(lefs)
    units, die, components, pins, nets, special_layers, wire_layers = read_def(args.def_file)
    text = args.def_file.read_text()
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    check("outline", abs(width - 2 * height) <= ROW_HEIGHT,
          f"{width:.2f} x {height:.2f} um, width over height {width / height:.4f}")

    # Keep-out: no instance, a placement blockage and M1 to M5 blockages over it
    box = (die[2] - KEEP_OUT[0] * width, die[3] - KEEP_OUT[1] * height, die[2], die[3])
    inside = [name for name, (master, place) in components.items() if place and master in cells
              and place[0] + cells[master][0] > box[0] + 0.001 and place[1] + cells[master][1] > box[1] + 0.001]
    check("keep-out empty", not inside, f"{len(inside)} instances in {[round(v, 2) for v in box]} {inside[:3]}")
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    covered = set()
    for kind, x0, y0, x1, y1 in re.findall(r"- (LAYER M\d|PLACEMENT)[^(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                           blockages.group(1) if blockages else ""):
        rect = [int(value) / units for value in (x0, y0, x1, y1)]
        if rect[0] <= box[0] + 0.01 and rect[1] <= box[1] + 0.01 and rect[2] >= box[2] - 0.01 and rect[3] >= box[3] - 0.01:
            covered.add(kind.replace("LAYER ", ""))
    wanted = {"PLACEMENT", "M1", "M2", "M3", "M4", "M5"}
    check("keep-out blockages", wanted <= covered, f"covering: {sorted(covered)}, wanted {sorted(wanted)}")

    # Pin sides
    wrong, unmatched = [], []
    for name, (layer, place, special, _) in pins.items():
        if special:
            continue
        side = next((side for side, (patterns, _) in PINS.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None:
            unmatched.append(name)
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        at = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5, "south": abs(y - die[1]) < 0.5}[side]
        layers = PINS[side][1]
        if not at:
            wrong.append(f"{name} not on the {side} edge")
        elif layers and layer not in layers:
            wrong.append(f"{name} on {layer}")
        elif side == "east" and y > die[1] + SCHEDULER_SPAN * height:
            wrong.append(f"{name} above {SCHEDULER_SPAN:.0%} of the east edge")
    check("pin sides", not wrong and not unmatched,
          f"{len(pins)} pins, {len(wrong)} misplaced {wrong[:3]}, {len(unmatched)} without a side {unmatched[:3]}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    high_pins = [name for name, (layer, _, special, _) in pins.items()
                 if layer and not special and layer_number(layer) > layer_number(top_layer)]
    check("routing layers",
          not high_pins and all(layer_number(layer) <= layer_number(top_layer) for layer in wire_layers)
          and all(layer_number(layer) <= layer_number(supply_layer) for layer in special_layers),
          f"signal wires on {sorted(wire_layers)}, limit {top_layer}; supply wires on {sorted(special_layers)}, "
          f"limit {supply_layer}; {len(high_pins)} pins too high")

    # Partitions: six copies, placed, apart, with channels of at most 12 um between neighbours
    size = cells[PARTITION][:2]
    boxes = {}
    for name in PARTITIONS:
        master, place = components.get(name, (None, None))
        if master == PARTITION and place:
            boxes[name] = (place[0], place[1], place[0] + size[0], place[1] + size[1])
    check("partitions placed", len(boxes) == 6, f"{len(boxes)} of 6 copies of {PARTITION} placed")
    gaps, overlaps = [], []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(a[0], b[0]) - min(a[2], b[2])
            dy = max(a[1], b[1]) - min(a[3], b[3])
            if dx < -0.001 and dy < -0.001:
                overlaps.append(f"{first}/{second}")
            elif dy < -0.001 and dx < 3 * CHANNEL_MAX:
                gaps.append(dx)
            elif dx < -0.001 and dy < 3 * CHANNEL_MAX:
                gaps.append(dy)
    check("partition channels", gaps and not overlaps and max(gaps) <= CHANNEL_MAX + 0.001,
          f"{len(gaps)} channels, widest {max(gaps, default=0):.3f} um, limit {CHANNEL_MAX}; overlaps {overlaps}")

    # Vt mix of the top's own cells
    logic = [master for master, _ in components.values() if master in cells and not master.startswith(PHYSICAL)
             and not master.startswith(("fakeram", PARTITION))]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in logic)
    share = slvt / len(logic) if logic else 1.0
    check("SLVT share", share <= 0.25, f"{100 * share:.1f}% of {len(logic)} cells, limit 25%")

    # Scan chains, traced from each scan_in port to its scan_out port
    loads, drivers = {}, {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                (drivers if pins[pin][3] == "INPUT" else loads).setdefault(net, []).append((inst, pin))
                continue
            master = components[inst][0]
            direction = cells[master][2].get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
    net_of = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    repeaters = ("BUF", "INV", "HB", "CKINV")
    scan_flops = {name for name, (master, _) in components.items()
                  if master in cells and "SI" in cells[master][2] and not master.startswith("ICG")}

    def next_link(net):
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in boxes and pin.startswith("scan_in"):
                    found.append((inst, pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and components[inst][0].startswith(repeaters) and pin == "A":
                    todo.append(net_of.get((inst, "Y")))
        return found

    stitched = set()
    for index in range(64):
        problems, flops, inst = [], [], None
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        for _ in range(len(scan_flops) + 2):
            found = next_link(net)
            if len(found) != 1:
                problems.append(f"{len(found)} scan loads after {inst or 'scan_in'}")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"ends at {pin}")
                break
            if inst in boxes:
                expected = (f"u_sb{index // 8}", f"scan_in[{index % 8}]")
                if index >= 48 or (inst, pin) != expected:
                    problems.append(f"enters {inst}/{pin}")
                    break
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            flops.append(inst)
            net = net_of.get((inst, "QN"))
        if index < 48 and not problems:
            ok = not flops
            detail = f"through u_sb{index // 8}" + ("" if ok else f" and {len(flops)} top flops")
        else:
            ok = bool(flops) and not problems
            clock = "ring_clk" if index in RING_CHAINS else "core_clk"
            detail = f"{len(flops)} top flops, {clock}"
        stitched.update(flops)
        check(f"scan chain {index}", ok and not problems, f"{detail} {'; '.join(problems)}")
    missing = scan_flops - stitched
    check("scan flops stitched", not missing, f"{len(stitched)} of {len(scan_flops)} in chains")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL check_top_floorplan: could not run: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(2)
