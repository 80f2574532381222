#!/usr/bin/env python3
"""Hold the last stage that the flow reached at a level, or the top's flat timing, to its gates,
less what signoff/pending lists."""
import argparse
import pathlib
import re
import sys

# Figures that the last stage must report, each at zero. Unconstrained endpoints and constraints
# that match nothing are not among them: CI's sign-off early run of each level (the early-LEVEL
# step) fails on either, in both sign-off modes.
ZERO = ["wiring_faults", "unrouted_nets", "router_drc", "overflow", "unconnected_supply", "split_supply_nets",
        "macro_violations", "placement_violations"]

# Flat timing: every mode, corner, check and path group, each with these figures
FLAT_MODES = ["func", "shift"]
FLAT_CORNERS = ["SS", "FF"]
FLAT_CHECKS = ["setup", "hold"]
FLAT_GROUPS = ["all", "registers"]
FLAT_FIGURES = ["wns_ps", "tns_ps", "failing_ends"]
FLAT_LINE = re.compile(r"(func|shift)_(SS|FF)_(setup|hold)_(all|registers)_(wns_ps|tns_ps|failing_ends) "
                       r"(-?\d+(?:\.\d+)?)(?: (\S+))?$")


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            value = float(fields[1])
        except (IndexError, ValueError):
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line}'")
        if len(fields) == 2:
            if fields[0] in figures:
                raise SystemExit(f"FAIL {path}:{number}: {fields[0]} given twice")
            figures[fields[0]] = value
    return figures


def pending_rows(path):
    """Rows of the pending list as 'KEY figure reason', by key; the figure is None where a row has none."""
    if not path.exists():
        return {}
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        rows[fields[0]] = fields[1] if len(fields) > 1 else None
    return rows


def flow_gate(level, listed):
    reports = pathlib.Path("build") / level / "reports"
    stages = sorted((int(match.group(1)), path) for path in reports.glob("*_summary.txt")
                    if (match := re.match(r"(\d+)_\w+_summary\.txt$", path.name)))
    if not stages:
        print(f"FAIL no numbered stage summary under {reports}")
        return 1
    summary = stages[-1][1]
    stage = summary.name.removesuffix("_summary.txt")
    figures = read_summary(summary)

    failures = []
    slack = [key for key in figures if re.search(r"_(setup|hold)_(wns|tns)_ps$", key)]
    if not any(key.endswith("setup_wns_ps") for key in slack):
        failures.append(("setup_wns_ps", f"missing from {summary}"))
    for key in slack:
        if figures[key] < 0:
            failures.append((key, f"{figures[key]:g} ps"))
    for key in ZERO:
        if key not in figures:
            failures.append((key, f"missing from {summary}"))
        elif figures[key] != 0:
            failures.append((key, f"{figures[key]:g}"))

    open_items = 0
    for key, detail in failures:
        row = f"flow-{level}-{key}"
        if row in listed:
            print(f"OPEN {key} {detail} at {stage}, listed as {row}")
            open_items += 1
        else:
            print(f"FAIL {key} {detail} at {stage}")
    # A row with nothing failing under it is stale, and fails until it is removed.
    failed = {f"flow-{level}-{key}" for key, detail in failures}
    stale = sorted(row for row in listed if row.startswith(f"flow-{level}-") and row not in failed)
    for row in stale:
        print(f"FAIL nothing fails under the pending row {row} at {stage}: remove the row")
    print(f"{level} at {stage}: {len(slack)} slack figures, {sum(key in figures for key in ZERO)} of {len(ZERO)} "
          f"zero figures, {len(failures) - open_items} failing, {open_items} listed as pending, "
          f"{len(stale)} stale pending rows")
    return 1 if len(failures) > open_items or stale else 0


def read_flat(path, mode):
    """Figures of one mode's flat summary by (corner, check, group, figure), with the worst endpoints,
    and the faults found in reading it."""
    figures, endpoints, faults = {}, {}, []
    try:
        text = path.read_text()
    except OSError as error:
        return figures, endpoints, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(text.splitlines(), 1):
        match = FLAT_LINE.match(line)
        if not match or match.group(1) != mode:
            faults.append(f"{path}:{number}: cannot read '{line}'")
            continue
        key = match.group(2, 3, 4, 5)
        if key in figures:
            faults.append(f"{path}:{number}: {'_'.join(key)} given twice")
        figures[key] = float(match.group(6))
        if match.group(7):
            endpoints[key[:3]] = match.group(7)
    for corner in FLAT_CORNERS:
        for check in FLAT_CHECKS:
            for group in FLAT_GROUPS:
                for figure in FLAT_FIGURES:
                    if (corner, check, group, figure) not in figures:
                        faults.append(f"{path}: no {mode}_{corner}_{check}_{group}_{figure}")
    return figures, endpoints, faults


def flat_gate(folder, listed):
    faults = []
    failures = {}
    for mode in FLAT_MODES:
        figures, endpoints, read_faults = read_flat(folder / f"{mode}_summary.txt", mode)
        faults += read_faults
        if read_faults:
            continue
        for corner in FLAT_CORNERS:
            for check in FLAT_CHECKS:
                for group in FLAT_GROUPS:
                    wns, tns, ends = (figures[(corner, check, group, figure)] for figure in FLAT_FIGURES)
                    text = (f"{mode} {corner} {check} {group}: wns {wns:+.1f} ps "
                            f"({endpoints.get((corner, check, group), 'no endpoint')}), tns {tns:.1f} ps, "
                            f"{ends:.0f} failing ends")
                    print(text)
                    if wns < 0 or tns < 0 or ends > 0:
                        failures[f"flat-{mode}-{corner}-{check}-{group}"] = (wns, text)

    for fault in faults:
        print(f"FAIL {fault}")
    open_items = 0
    for row, (wns, text) in failures.items():
        if row not in listed:
            print(f"FAIL {text}")
        elif listed[row] is None or not re.fullmatch(r"[-+]?\d+(\.\d+)?", listed[row]) \
                or abs(float(listed[row]) - wns) > 0.05:
            print(f"FAIL {text}: the pending row {row} gives {listed[row]} ps, not {wns:+.1f}")
        else:
            print(f"OPEN {text}, listed as {row}")
            open_items += 1
    # A row with nothing failing under it is stale, and fails until it is removed. Stale rows are
    # only known once every summary has been read.
    stale = [] if faults else sorted(row for row in listed if row.startswith("flat-") and row not in failures)
    for row in stale:
        print(f"FAIL nothing fails under the pending row {row} in {folder}: remove the row")
    print(f"flat timing in {folder}: {len(faults)} unread, {len(failures) - open_items} failing, "
          f"{open_items} listed as pending, {len(stale)} stale pending rows")
    return 1 if faults or len(failures) > open_items or stale else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", help="level whose last stage summary is read")
    parser.add_argument("--flat", type=pathlib.Path, metavar="FOLDER",
                        help="folder of the flat timing summaries, read in place of a level")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()
    if (args.level is None) == (args.flat is None):
        parser.error("give a level or --flat, not both")
    listed = pending_rows(args.pending)
    if args.flat is not None:
        return flat_gate(args.flat, listed)
    return flow_gate(args.level, listed)


if __name__ == "__main__":
    sys.exit(main())
