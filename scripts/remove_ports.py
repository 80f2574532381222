#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)\);", re.S | re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {args.module} in {args.netlist}")
    ports = [name.strip() for name in found.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {args.module} has no port {port}")
    kept = [name for name in ports if name not in args.port]
    new_header = f"module {args.module} (" + ",\n    ".join(kept) + ");"
    body_start = found.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # The port's net stays, now as a wire, so the drivers are kept and nothing else changes.
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {args.module}")

    with open(args.output, "w") as handle:
        handle.write(text[:found.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
