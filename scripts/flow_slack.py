#!/usr/bin/env python3
"""Hold the last stage that the flow reached at a level to its gates, less what signoff/pending lists."""
import pathlib
import re
import sys

# Figures that must be zero, wherever a stage reports them
ZERO = ["unconstrained_endpoints", "unmatched_constraints", "macro_violations", "unconnected_supply",
        "unrouted_nets", "router_drc", "overflow"]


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
            figures[fields[0]] = value
    return figures


def pending_keys(path):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: flow_slack.py LEVEL")
    level = sys.argv[1]
    reports = pathlib.Path("build") / level / "reports"
    stages = sorted((int(match.group(1)), path) for path in reports.glob("*_summary.txt")
                    if (match := re.match(r"(\d+)_\w+_summary\.txt$", path.name)))
    if not stages:
        print(f"FAIL no numbered stage summary under {reports}")
        return 1
    summary = stages[-1][1]
    stage = summary.name.removesuffix("_summary.txt")
    figures = read_summary(summary)
    listed = pending_keys(pathlib.Path("signoff/pending"))

    failures = []
    slack = [key for key in figures if re.search(r"_(setup|hold)_(wns|tns)_ps$", key)]
    if not any(key.endswith("setup_wns_ps") for key in slack):
        failures.append(("setup_wns_ps", f"missing from {summary}"))
    for key in slack:
        if figures[key] < 0:
            failures.append((key, f"{figures[key]:g} ps"))
    for key in ZERO:
        if key in figures and figures[key] != 0:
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
    print(f"{level} at {stage}: {len(slack)} slack figures, {len(failures) - open_items} failing, "
          f"{open_items} listed as pending, {len(stale)} stale pending rows")
    return 1 if len(failures) > open_items or stale else 0


if __name__ == "__main__":
    sys.exit(main())
