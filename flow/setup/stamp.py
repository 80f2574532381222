#!/usr/bin/env python3
"""Write a content stamp of a stage's inputs, touching the file only when the stamp changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a command line or tool version that the stage depends on")
    parser.add_argument("inputs", nargs="*", type=Path)
    args = parser.parse_intermixed_args()

    lines = [f"text {text}" for text in args.text]
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()} {path}")
    content = "\n".join(lines) + "\n"

    # Make compares dates, so an unchanged stamp must keep its date.
    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)


if __name__ == "__main__":
    main()
