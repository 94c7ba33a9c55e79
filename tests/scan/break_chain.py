#!/usr/bin/env python3
"""Write a copy of a scan-stitched netlist with one chain cut or two neighbouring flops swapped."""

import argparse
import re
import sys


def chain_flops(path, chain):
    flops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == str(chain):
                flops.append((fields[2].replace("\\", ""), fields[3]))
    return flops


def statement_span(netlist, name):
    match = re.search(r"[\\ ]" + re.escape(name) + r"\s+\(", netlist)
    if not match:
        sys.exit(f"instance {name} not found")
    return match.start(), netlist.index(");", match.start())


def scan_input(netlist, name):
    start, end = statement_span(netlist, name)
    match = re.search(r"\.SCD\(([^()]*)\)", netlist[start:end])
    return match.group(1)


def set_scan_input(netlist, name, net):
    start, end = statement_span(netlist, name)
    statement = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", netlist[start:end], count=1)
    return netlist[:start] + statement + netlist[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["cut", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    flops = chain_flops(args.chains, args.chain)

    # Three neighbouring flops of one clock, a third of the way down the chain
    index = len(flops) // 3
    while any(clock == "lockup" or clock != flops[index][1] for _, clock in flops[index:index + 3]):
        index += 1
    first, second, third = (name for name, _ in flops[index:index + 3])

    if args.mode == "cut":
        netlist = set_scan_input(netlist, second, "1'b0")
        print(f"chain {args.chain}: scan input of {second} tied low")
    else:
        before = [scan_input(netlist, name) for name in (first, second, third)]
        netlist = set_scan_input(netlist, first, before[2])
        netlist = set_scan_input(netlist, second, before[0])
        netlist = set_scan_input(netlist, third, before[1])
        print(f"chain {args.chain}: {first} and {second} swapped")

    with open(args.output, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main()
