#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of a level."""

import argparse
import fnmatch
import gzip
import re
import sys
import tomllib
from pathlib import Path

ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Failed(Exception):
    pass


def tcl_words(text):
    """Split one level of a Tcl list."""
    words, depth, word = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                raise Failed(f"unbalanced braces in {text!r}")
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Failed(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\S+)\s+(.*)", line)
        if not match:
            raise Failed(f"{path}:{number}: cannot read {line!r}")
        name, value = match.groups()
        words = tcl_words(value)
        if len(words) > 1:
            raise Failed(f"{path}:{number}: expected one value in {line!r}")
        settings[name] = words[0] if words else ""
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S))
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name, needed=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match and needed:
            raise Failed(f"{path} has no {name} section")
        return match.group(1) if match else ""

    components = {}
    for item in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(?:.*?(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+))?", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            place = (int(x) / units, int(y) / units, orient) if status else None
            components[name] = (master, place)
    pins = {}
    for item in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            continue
        layer = re.search(r"LAYER (\S+)", item)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        direction = re.search(r"DIRECTION (\w+)", item)
        pins[match.group(1)] = (layer.group(1) if layer else None,
                                (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                                special, direction.group(1) if direction else "INPUT")
    nets = {}
    for item in section("NETS").split(";"):
        match = re.search(r"- (\S+)", item)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS", needed=False)))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("NETS")))
    return units, die, components, pins, nets, special_layers, wire_layers


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="placed DEF")
    parser.add_argument("--start-def", type=Path, help="DEF of the scan swap, before any repair")
    parser.add_argument("--kit", default="build/kit", type=Path)
    args = parser.parse_args()

    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    settings = read_settings(Path("flow/settings") / f"{args.level}.tcl")
    limits = tomllib.loads((Path("signoff") / f"{args.level}.limits.toml").read_text())
    kit = {}
    for line in (args.kit / "kit.tcl").read_text().splitlines():
        match = re.fullmatch(r"set kit\((\S+)\) (.*)", line)
        if match:
            kit[match.group(1)] = tcl_words(match.group(2))
    lefs = [kit[f"cell_lef,{flavour}"][0] for flavour in ("RVT", "LVT", "SLVT")] + tcl_words(kit["macro_lefs"][0])
    cells = read_lef_cells(lefs)
    units, die, components, pins, nets, special_layers, wire_layers = read_def(args.def_file)
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(comps):
        area = 0.0
        for master, _ in comps.values():
            if master not in cells:
                raise Failed(f"no LEF for master {master}")
            if not master.startswith(("FILLER", "DECAP")):
                area += cells[master][0] * cells[master][1]
        return area / core_area

    # Utilization: the floorplan starts at the target, and placement adds only repair cells.
    target = float(settings["core_utilization"])
    if args.start_def:
        start = utilization(read_def(args.start_def)[2])
        check("utilization at start", abs(start - target) <= 0.01,
              f"{100 * start:.1f}% after the scan swap, target {100 * target:.0f}%")
    placed = utilization(components)
    check("utilization placed", target - 0.01 <= placed <= target + 0.07,
          f"{100 * placed:.1f}%, allowed {100 * target - 1:.0f}% to {100 * target + 7:.0f}%")

    # Keep-out
    keep_out = tcl_words(settings.get("keep_out", ""))
    if keep_out:
        width, height = die[2] - die[0], die[3] - die[1]
        box = (die[2] - float(keep_out[0]) * width, die[3] - float(keep_out[1]) * height, die[2], die[3])
        inside = [name for name, (master, place) in components.items() if place and
                  place[0] + cells[master][0] > box[0] and place[1] + cells[master][1] > box[1]]
        check("keep-out", not inside, f"{len(inside)} cells or macros in the north-east keep-out")
    else:
        print(f"NOTE keep-out: {args.level} has none")

    # Macro band: orientation, flush with the north edge, pins below it on the side edges
    band = tcl_words(settings["macro_band"])
    band_bottom = core[3]
    for master, orient in zip(band[0::2], band[1::2]):
        placed_macros = [(name, place) for name, (m, place) in components.items() if m == master]
        wrong = [name for name, place in placed_macros if not place or place[2] != ORIENT[orient]]
        check(f"macro orientation {master}", placed_macros and not wrong,
              f"{len(placed_macros)} placed, {len(wrong)} not {orient}")
        height = cells[master][1]
        low = [name for name, place in placed_macros if place and abs(place[1] + height - core[3]) > 0.05]
        check(f"macro band {master}", placed_macros and not low,
              f"{len(low)} of {len(placed_macros)} not flush with the core's north edge")
        band_bottom = min([band_bottom] + [place[1] for _, place in placed_macros if place])

    # Pin sides
    sides = {side: tcl_words(settings.get(f"pin_sides({side})", "")) for side in ("west", "east", "south", "north")}
    wrong, unmatched = [], []
    for name, (layer, place, special, _) in pins.items():
        if special:
            continue
        side = next((side for side, patterns in sides.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None:
            unmatched.append(name)
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        at = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
              "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}[side]
        if not at:
            wrong.append(f"{name} not on the {side} edge")
        elif side in ("west", "east") and y > band_bottom:
            wrong.append(f"{name} beside the macro band")
    check("pin sides", not wrong and not unmatched,
          f"{len(pins)} pins, {len(wrong)} misplaced {wrong[:3]}, {len(unmatched)} without a side {unmatched[:3]}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_top = settings["signal_layers"].split("-")[1]
    high_pins = [name for name, (layer, _, special, _) in pins.items()
                 if layer and layer_number(layer) > layer_number(supply_layer if special else top_layer)]
    check("routing layers",
          signal_top == top_layer and settings["clock_layers"].split("-")[1] == top_layer and not high_pins
          and all(layer_number(layer) <= layer_number(supply_layer) for layer in special_layers)
          and all(layer_number(layer) <= layer_number(top_layer) for layer in wire_layers),
          f"signals to {signal_top}, limit {top_layer}; supply wires on {sorted(special_layers)}, "
          f"limit {supply_layer}; {len(high_pins)} pins too high")

    # Vt mix
    logic = [master for master, _ in components.values() if master in cells
             and not master.startswith(PHYSICAL) and not master.startswith("fakeram")]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in logic)
    share = slvt / len(logic) if logic else 1.0
    limit = float(settings["slvt_share_max"])
    check("SLVT share", share <= limit, f"{100 * share:.1f}% of {len(logic)} cells, limit {100 * limit:.0f}%")

    # Scan chains, traced in the DEF from each scan_in port to its scan_out port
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

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            source, pin = driver[0]
            if source == "PIN":
                return pin
            master = components[source][0]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif master.startswith(repeaters):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def next_link(net):
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and components[inst][0].startswith(repeaters) and pin == "A":
                    todo.append(net_of.get((inst, "Y")))
        return found

    scan_flops = {name for name, (master, _) in components.items()
                  if master in cells and "SI" in cells[master][2] and not master.startswith("ICG")}
    chains = tcl_words(settings["scan_chains"])
    stitched = set()
    for clock, indexes in zip(chains[0::2], chains[1::2]):
        for index in tcl_words(indexes):
            problems, flops, inst = [], [], None
            net = net_of.get(("PIN", f"scan_in[{index}]"))
            for _ in range(len(scan_flops) + 1):
                found = next_link(net)
                if len(found) != 1:
                    problems.append(f"{len(found)} scan loads after {inst or 'scan_in'}")
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    if pin != f"scan_out[{index}]":
                        problems.append(f"ends at {pin}")
                    break
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            others = {port for port in map(clock_port, flops) if port != clock}
            if others:
                problems.append(f"flops on {sorted(map(str, others))}")
            stitched.update(flops)
            check(f"scan chain {index}", flops and not problems,
                  f"{len(flops)} flops on {clock} {'; '.join(problems)}")
    missing = scan_flops - stitched
    check("scan flops stitched", not missing, f"{len(stitched)} of {len(scan_flops)} in chains")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL check_floorplan: could not run: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(2)
