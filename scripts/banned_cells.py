#!/usr/bin/env python3
"""Cells that the kit update bans, counted in a netlist or a DEF."""

import argparse
import collections
import sys

from cell_report import BANNED, leaf_counts, read_netlist
from instance_change import read_components


def netlist_counts(path, top):
    modules = read_netlist(path)
    if top is None:
        used = {cell for cells in modules.values() for cell, _ in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f"banned_cells: FAIL: {path}: give --top, the candidates are {tops}")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"banned_cells: FAIL: {path} has no module {top}")
    return leaf_counts(modules, top, {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog, or a DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist; by default the one that no module instantiates")
    parser.add_argument("--check", action="store_true", help="fail on any banned instance")
    args = parser.parse_args()

    if args.design.endswith(".def"):
        counts = collections.Counter(read_components(args.design).values())
    else:
        counts = netlist_counts(args.design, args.top)
    total = sum(counts.values())
    # An unreadable file would otherwise pass with no banned cell.
    if total == 0:
        print(f"banned_cells: FAIL: no cell instances read from {args.design}", file=sys.stderr)
        return 1

    banned = sorted(cell for cell in counts if BANNED.match(cell))
    print(f"Banned cells in {args.design} ({total} instances)")
    print()
    print(f"{'cell':34} {'count':>7}")
    for cell in banned:
        print(f"{cell:34} {counts[cell]:>7}")
    count = sum(counts[cell] for cell in banned)
    print(f"{'all banned':34} {count:>7}")

    if args.check and count:
        print(f"FAIL: {count} banned instances of {len(banned)} masters", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
