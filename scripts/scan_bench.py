#!/usr/bin/env python3
"""Write a testbench that shifts a pattern through every scan chain of a netlist."""

import argparse
import random
import re
import sys

# Scan flops by the polarity from SI to the output that the next stage reads. ASAP7's SDFH
# has QN alone, so each stage inverts. Any other scan cell, such as the falling-edge SDFL,
# stops the generator, because the bench shifts on rising edges only.
POLARITY = [
    (re.compile(r"SDFHx\w+_ASAP7_75t_\w+"), 1),
]


def read_chains(path):
    """Chain index, clock and the ordered instance names, as the stitching wrote them."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"scan_bench: {path}:{number}: cannot read '{line.rstrip()}'")
            index, clock, name = int(fields[0]), fields[1], fields[2].replace("\\", "")
            chain = chains.setdefault(index, {"clock": clock, "flops": []})
            if chain["clock"] != clock:
                sys.exit(f"scan_bench: {path}:{number}: chain {index} on two clocks")
            chain["flops"].append(name)
    if not chains:
        sys.exit(f"scan_bench: no chains in {path}")
    return chains


def read_netlist(path, top):
    """Instance masters of every module, and the ports of the top."""
    with open(path) as handle:
        text = handle.read()
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in instance.finditer(text):
        name = match.group(2)
        masters[name[1:] if name.startswith("\\") else name] = match.group(1)
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"scan_bench: no module {top} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(width) + 1 if width else 1)
    return masters, ports


def inversions(flops, masters, where):
    count = 0
    for flop in flops:
        master = masters.get(flop)
        if master is None:
            sys.exit(f"scan_bench: {flop} of {where} is not in the netlist")
        for pattern, inverts in POLARITY:
            if pattern.fullmatch(master):
                count += inverts
                break
        else:
            sys.exit(f"scan_bench: {flop} of {where} is a {master}, whose scan polarity is not known")
    return count % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--chains", required=True, help="chain list of the top")
    parser.add_argument("--partition-netlist", help="netlist of the partition that other chains pass through")
    parser.add_argument("--partition-chains", help="chain list of that partition")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE:OFFSET",
                        help="a partition instance whose chain c is chain OFFSET+c of the top")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE", help="inputs not tied to 0")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, ports = read_netlist(args.netlist, args.top)
    expected = {}
    for index, chain in read_chains(args.chains).items():
        expected[index] = (len(chain["flops"]), inversions(chain["flops"], masters, f"chain {index}"))

    if args.partition:
        if not (args.partition_netlist and args.partition_chains):
            sys.exit("scan_bench: a partition needs its netlist and chain list")
        with open(args.partition_netlist) as handle:
            partition_top = re.search(r"^module\s+(\w+)", handle.read(), re.M).group(1)
        partition_masters, _ = read_netlist(args.partition_netlist, partition_top)
        partition_chains = read_chains(args.partition_chains)
        for item in args.partition:
            instance, offset = item.split(":")
            if masters.get(instance) != partition_top:
                sys.exit(f"scan_bench: {instance} is not a {partition_top} in {args.netlist}")
            for index, chain in partition_chains.items():
                top_index = int(offset) + index
                if top_index in expected:
                    sys.exit(f"scan_bench: chain {top_index} is listed twice")
                parity = inversions(chain["flops"], partition_masters, f"{instance} chain {index}")
                expected[top_index] = (len(chain["flops"]), parity)

    width = ports.get("scan_in", (None, 0))[1]
    if ports.get("scan_out", (None, 0))[1] != width:
        sys.exit("scan_bench: scan_in and scan_out differ in width")
    missing = sorted(set(range(width)) - set(expected))
    if missing:
        sys.exit(f"scan_bench: no chain for scan_in bits {missing}")

    # Each chain sees a random pattern for as many cycles again as the longest chain is long,
    # so every flop carries both values and a chain one flop off its length fails.
    longest = max(length for length, _ in expected.values())
    cycles = 2 * longest + 8
    rng = random.Random(args.seed)
    pattern = [[rng.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    expect = []
    mask = []
    for cycle in range(cycles):
        value = 0
        valid = 0
        for index, (length, parity) in expected.items():
            source = cycle - length + 1
            if source >= 0:
                valid |= 1 << index
                value |= (pattern[source][index] ^ parity) << index
        expect.append(value)
        mask.append(valid)

    ties = dict(item.split("=") for item in args.tie)
    clocks = set(args.clock)
    for name in clocks | {"scan_en", "test_mode"}:
        if name not in ports:
            sys.exit(f"scan_bench: {args.top} has no port {name}")

    def hexword(value):
        return f"{width}'h{value:0{(width + 3) // 4}x}"

    lines = [
        "// Generated by scripts/scan_bench.py; do not edit.",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(expected[index][0]) for index in range(width))}}};",
        "",
    ]
    for name in sorted(clocks):
        lines.append(f"  logic {name} = 1'b0;")
    lines += ["  logic scan_en = 1'b1;", "  logic test_mode = 1'b1;"]
    connections = []
    for name, (direction, bits) in ports.items():
        if direction == "input" and name not in clocks | {"scan_en", "test_mode"}:
            value = ties.get(name, "0")
            vector = f"[{bits - 1}:0] " if bits > 1 else ""
            lines.append(f"  logic {vector}{name} = {bits}'d{value};")
        elif direction == "output":
            vector = f"[{bits - 1}:0] " if bits > 1 else ""
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {args.top} dut (", ",\n".join(connections), "  );", ""]

    half = args.period / 2
    lines.append(f"  always #{half:g} begin")
    for name in sorted(clocks):
        lines.append(f"    {name} = ~{name};")
    lines.append("  end")
    first_clock = sorted(clocks)[0]
    lines += [
        "",
        "  int bits [CHAINS];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  int failed;",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        "  logic [CHAINS-1:0] expect_out [CYCLES];",
        "  logic [CHAINS-1:0] checked [CYCLES];",
        "  initial begin",
    ]
    for cycle in range(cycles):
        value = int("".join(str(bit) for bit in reversed(pattern[cycle])), 2)
        lines.append(f"    pattern[{cycle}] = {hexword(value)}; expect_out[{cycle}] = {hexword(expect[cycle])};"
                     f" checked[{cycle}] = {hexword(mask[cycle])};")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      bits[chain] = 0;",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "",
        "    // scan_in changes and scan_out is read at the falling edge, between rising edges",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      @(negedge {first_clock});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (checked[cycle][chain]) begin",
        "          bits[chain]++;",
        "          if (scan_out[chain] !== expect_out[cycle][chain]) begin",
        "            if (errors[chain] == 0) first_error[chain] = cycle;",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] != 0 || bits[chain] == 0) begin",
        "        failed++;",
        "        $error(\"chain %0d: %0d flops expected, %0d of %0d bits wrong, the first in shift cycle %0d\",",
        "               chain, LENGTH[chain], errors[chain], bits[chain], first_error[chain]);",
        "      end else begin",
        "        $display(\"chain %0d: %0d flops, %0d bits shifted through\", chain, LENGTH[chain], bits[chain]);",
        "      end",
        "    end",
        "    $display(\"scan shift: %0d passed, %0d failed\", CHAINS - failed, failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_bench: {width} chains, longest {longest} flops, {cycles} shift cycles in {args.out}")


if __name__ == "__main__":
    main()
