#!/usr/bin/env python3
"""Build the run-time technology kit under build/kit from the installed ASAP7 release."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

MACROS = ["fakeram_256x64", "fakeram7_256x32"]
CORNERS = ["SS", "TT", "FF"]
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    sys.exit(f"kit: {message}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def one_match(folder, pattern):
    found = sorted(folder.glob(pattern))
    if not found:
        fail(f"the release has no file {folder}/{pattern}")
    # Where the release carries two dated versions of a library, the newer one is taken
    return found[-1]


def check_macro_lef(path, name):
    text = read_text(path)
    if not re.search(rf"^MACRO {re.escape(name)}\s*$", text, re.M):
        fail(f"{path} does not define MACRO {name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        fail(f"{path} has no SIZE for {name}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    for pin in ["clk", "ce_in", "we_in", "addr_in[0]", "wd_in[0]", "rd_out[0]", "VDD", "VSS"]:
        if pin not in pins:
            fail(f"{path} lacks pin {pin} of {name}")
    return float(size.group(1)), float(size.group(2))


def check_macro_lib(path, name):
    text = read_text(path)
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text, re.M):
        fail(f"{path} has no cell {name}")


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()

    if not args.flow_home:
        fail("FLOW_HOME is not set and --flow-home was not given")
    platform = Path(args.flow_home) / "platforms" / "asap7"
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    for folder in (platform, lef_dir, lib_dir):
        if not folder.is_dir():
            fail(f"missing folder {folder}")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir()

    # Macro views, copied so that the flow and sign-off read one fixed set
    sizes = {}
    for name in MACROS:
        lef = lef_dir / f"{name}.lef"
        lib = lib_dir / f"{name}.lib"
        for path in (lef, lib):
            if not path.is_file():
                fail(f"the release has no view {path} of macro {name}")
        sizes[name] = check_macro_lef(lef, name)
        check_macro_lib(lib, name)
        shutil.copyfile(lef, out / "lef" / lef.name)
        shutil.copyfile(lib, out / "lib" / lib.name)

    # Standard cells, read where they lie
    tech_lef = one_match(lef_dir, "asap7_tech_1x_*.lef")
    cell_lefs = {flavour: one_match(lef_dir, f"asap7sc7p5t_28_{tag}_1x_*.lef")
                 for flavour, tag in FLAVOURS.items()}
    cell_gds = {flavour: one_match(platform / "gds", f"asap7sc7p5t_28_{tag}_*.gds")
                for flavour, tag in FLAVOURS.items()}
    libs = {}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            libs[corner, flavour] = [one_match(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")
                                     for group in GROUPS]
    for path in [tech_lef, platform / "setRC.tcl", platform / "rcx_patterns.rules",
                 platform / "openRoad" / "make_tracks.tcl"]:
        if not path.is_file():
            fail(f"missing {path}")

    macro_lefs = [(out / "lef" / f"{name}.lef").resolve() for name in MACROS]
    macro_libs = [(out / "lib" / f"{name}.lib").resolve() for name in MACROS]

    # Tcl view of the kit
    lines = ["# Written by flow/setup/kit.py from the installed release; do not edit.",
             f"set kit(platform) {platform}",
             f"set kit(tech_lef) {tech_lef}",
             f"set kit(rc_tcl) {platform / 'setRC.tcl'}",
             f"set kit(rcx_rules) {platform / 'rcx_patterns.rules'}",
             f"set kit(tracks_tcl) {platform / 'openRoad' / 'make_tracks.tcl'}",
             "set kit(site) asap7sc7p5t",
             f"set kit(corners) {tcl_list(CORNERS)}",
             f"set kit(macros) {tcl_list(MACROS)}",
             f"set kit(macro_lefs) {tcl_list(macro_lefs)}",
             f"set kit(macro_libs) {tcl_list(macro_libs)}"]
    for name in MACROS:
        lines.append(f"set kit(size,{name}) {tcl_list(sizes[name])}")
    for flavour, tag in FLAVOURS.items():
        lines.append(f"set kit(cell_lef,{flavour}) {cell_lefs[flavour]}")
        lines.append(f"set kit(cell_gds,{flavour}) {cell_gds[flavour]}")
        lines.append(f"set kit(suffix,{flavour}) _ASAP7_75t_{tag}")
    for (corner, flavour), files in libs.items():
        lines.append(f"set kit(libs,{corner},{flavour}) {tcl_list(files)}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")

    # Make view of the kit
    lines = ["# Written by flow/setup/kit.py from the installed release; do not edit.",
             f"KIT_TECH_LEF := {tech_lef}",
             f"KIT_MACRO_LEFS := {' '.join(map(str, macro_lefs))}",
             f"KIT_MACRO_LIBS := {' '.join(map(str, macro_libs))}"]
    for flavour in FLAVOURS:
        lines.append(f"KIT_CELL_LEF_{flavour} := {cell_lefs[flavour]}")
    for (corner, flavour), files in libs.items():
        lines.append(f"KIT_LIBS_{corner}_{flavour} := {' '.join(map(str, files))}")
    (out / "kit.mk").write_text("\n".join(lines) + "\n")

    for name in MACROS:
        width, height = sizes[name]
        print(f"kit: {name} {width} x {height} um")
    print(f"kit: written {out}")


if __name__ == "__main__":
    main()
