#!/usr/bin/env python3
"""Cell counts of a synthesized e5acq netlist: totals, banned types, cells per unit, lane sizing."""

import argparse
import collections
import re
import sys

BANNED = re.compile(r"sky130_fd_sc_hd__(?:(?:a2111o|a2111oi|o2111a|o2111ai|mux4)_\d+|clkbuf_16)$")
MACRO = re.compile(r"sky130_sram_")
FLOP = re.compile(r"sky130_fd_sc_hd__(?:s?e?df\w*|dlx\w*|dlr\w*)$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
BANNED_CAP_PCT = 0.5

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    """{module: [(cell, instance)]} of a structural netlist."""
    modules, current = {}, None
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//", 1)[0]
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.match(r"module\s+(\\\S+|[\w$]+)", line.strip())[1]
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current and words[0] not in KEYWORDS:
                found = INSTANCE.match(line)
                if found:
                    modules[current].append((found[1], found[2]))
    return modules


def leaf_counts(modules, name, memo):
    """Counter of library cells below one module, its submodules expanded."""
    if name not in memo:
        counts = collections.Counter()
        for cell, _ in modules[name]:
            counts.update(leaf_counts(modules, cell, memo) if cell in modules else {cell: 1})
        memo[name] = counts
    return memo[name]


def summary(counts):
    cells = sum(n for cell, n in counts.items() if not MACRO.match(cell))
    return {
        "cells": cells,
        "macros": sum(n for cell, n in counts.items() if MACRO.match(cell)),
        "flops": sum(n for cell, n in counts.items() if FLOP.match(cell)),
        "gates": sum(n for cell, n in counts.items() if CLOCK_GATE.match(cell)),
        "banned": sum(n for cell, n in counts.items() if BANNED.match(cell)),
    }


def base_module(name):
    """Variants that synthesis writes (mixer$1, corr_lane__3f2a) count under their source module."""
    name = re.sub(r"\$\w*$", "", name.lstrip("\\"))
    return re.sub(r"__[0-9a-f]{4,}$", "", name)


def flat_report(path, top):
    modules = read_netlist(path)
    counts = leaf_counts(modules, top, {})
    total = summary(counts)
    share = 100.0 * total["banned"] / max(total["cells"], 1)
    print(f"Netlist {path}")
    print()
    print(f"{'standard cells':24} {total['cells']:>8}")
    print(f"{'flip-flops and latches':24} {total['flops']:>8}")
    print(f"{'clock gates':24} {total['gates']:>8}")
    print(f"{'SRAM macros':24} {total['macros']:>8}")
    print()
    print(f"Banned types (cap {BANNED_CAP_PCT}% of standard cells)")
    print()
    print(f"{'cell':34} {'count':>7} {'share':>8}")
    for cell in sorted(cell for cell in counts if BANNED.match(cell)):
        print(f"{cell:34} {counts[cell]:>7} {100.0 * counts[cell] / total['cells']:>7.3f}%")
    print(f"{'all banned':34} {total['banned']:>7} {share:>7.3f}%")
    print()
    return total, share


def unit_report(path, top):
    modules = read_netlist(path)
    memo = {}
    rows = collections.OrderedDict()
    glue = collections.Counter()
    for cell, instance in modules[top]:
        if cell in modules:
            unit = base_module(cell)
            row = rows.setdefault(unit, {"instances": 0, "counts": collections.Counter()})
            row["instances"] += 1
            row["counts"].update(leaf_counts(modules, cell, memo))
        else:
            glue[cell] += 1
    whole = leaf_counts(modules, top, memo)
    print(f"Cells per unit, netlist {path} (unit borders kept)")
    print()
    print(f"{'unit':14} {'copies':>6} {'cells':>8} {'flops':>7} {'gates':>6} {'macros':>6} {'banned':>6} {'share':>7}")
    total_cells = summary(whole)["cells"]
    for unit, row in rows.items():
        figures = summary(row["counts"])
        print(f"{unit:14} {row['instances']:>6} {figures['cells']:>8} {figures['flops']:>7} {figures['gates']:>6} "
              f"{figures['macros']:>6} {figures['banned']:>6} {100.0 * figures['cells'] / total_cells:>6.1f}%")
    figures = summary(glue)
    print(f"{'top level':14} {'':>6} {figures['cells']:>8} {figures['flops']:>7} {figures['gates']:>6} "
          f"{figures['macros']:>6} {figures['banned']:>6} {100.0 * figures['cells'] / total_cells:>6.1f}%")
    figures = summary(whole)
    print(f"{'total':14} {'':>6} {figures['cells']:>8} {figures['flops']:>7} {figures['gates']:>6} "
          f"{figures['macros']:>6} {figures['banned']:>6}")
    print()


def timing_report(path):
    with open(path) as report:
        text = report.read()
    print(f"Worst setup path estimated by synthesis ({path})")
    print()
    estimate = re.search(r"^Path from .*$", text, re.M)
    if estimate:
        print(estimate[0].strip())
    for pattern in (r"^Endpoint .*$", r"^Startpoint .*$", r"^\s*\S+\s+slack .*$"):
        found = None if estimate else re.search(pattern, text, re.M)
        if found:
            print(found[0].strip())
    print()


def fit_report(target, trials, top):
    points, banned = [], {}
    for trial in trials:
        lanes, path = trial.split("=", 1)
        modules = read_netlist(path)
        figures = summary(leaf_counts(modules, top, {}))
        banned[int(lanes)] = figures["banned"]
        points.append((int(lanes), figures["cells"]))
    points.sort()
    print("Trial synthesis over N_LANES")
    print()
    print(f"{'N_LANES':>7} {'cells':>8} {'banned':>7} {'share':>7}")
    for lanes, cells in points:
        print(f"{lanes:>7} {cells:>8} {banned[lanes]:>7} {100.0 * banned[lanes] / cells:>6.3f}%")
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    base = mean_y - slope * mean_x
    measured = dict(points)
    count_at = {lanes: measured.get(lanes, round(base + slope * lanes)) for lanes in range(10, 23)}
    best = min(count_at, key=lambda lanes: (abs(count_at[lanes] - target), lanes))
    print()
    print(f"Line through the trials: {base:.0f} + {slope:.0f} x N_LANES cells")
    how = "measured" if best in measured else "from the line"
    print(f"Nearest {target} cells: N_LANES = {best} ({count_at[best]} cells, {how})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="e5acq")
    parser.add_argument("--flat", help="flat netlist: totals and banned types")
    parser.add_argument("--units", help="netlist with unit borders kept: cells per unit")
    parser.add_argument("--timing", help="worst-path report of synthesis")
    parser.add_argument("--fit", type=int, metavar="CELLS", help="N_LANES whose count comes nearest CELLS")
    parser.add_argument("--trial", action="append", default=[], metavar="N=NETLIST")
    parser.add_argument("--check", action="store_true", help="fail when banned types exceed the cap")
    args = parser.parse_args()

    if args.fit:
        fit_report(args.fit, args.trial, args.top)
        return 0
    share = 0.0
    if args.flat:
        _, share = flat_report(args.flat, args.top)
    if args.units:
        unit_report(args.units, args.top)
    if args.timing:
        timing_report(args.timing)
    if args.check and share >= BANNED_CAP_PCT:
        print(f"FAIL: banned types are {share:.3f}% of standard cells, cap {BANNED_CAP_PCT}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
