#!/usr/bin/env python3
"""Standard-cell instances added, removed and resized by the ECO against the frozen database."""

import argparse
import collections
import re
import sys

MACRO = re.compile(r"sky130_sram_")
PHYSICAL = {
    "fill": re.compile(r"sky130_(?:fd|ef)_sc_hd__fill_\d+$"),
    "tap": re.compile(r"sky130_fd_sc_hd__tap\w*_\d+$"),
    "decap": re.compile(r"sky130_(?:fd|ef)_sc_hd__(?:lpflow_decapkapwr|decap)_\d+$"),
    "antenna diode": re.compile(r"sky130_(?:fd_sc_hd__diode|ef_sc_hd__fakediode)_\d+$"),
}
BUFFER = re.compile(r"sky130_fd_sc_hd__(?:buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|"
                    r"lpflow_clkbufkapwr|lpflow_clkinvkapwr)_\d+$")
DELAY = re.compile(r"sky130_fd_sc_hd__(?:dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


def read_components(path):
    """{instance: master} of a DEF's COMPONENTS section."""
    components = {}
    with open(path) as def_file:
        for line in def_file:
            header = re.match(r"COMPONENTS\s+(\d+)", line)
            if header:
                break
        else:
            raise SystemExit(f"instance_change: FAIL: {path} has no COMPONENTS section")
        statement = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"instance_change: FAIL: {path}: cannot read component '{statement.strip()}'")
            components[words[1]] = words[2]
            statement = ""
    if len(components) != int(header[1]):
        raise SystemExit(f"instance_change: FAIL: {path} lists {header[1]} components but holds {len(components)}")
    return components


def read_places(path):
    """{instance: (x, y, orientation)} of the placed components of a DEF."""
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"instance_change: FAIL: {path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            places[words[1]] = (int(place[1]), int(place[2]), place[3])
    return places


def kind(master):
    if MACRO.match(master):
        return "SRAM macro"
    return next((name for name, pattern in PHYSICAL.items() if pattern.match(master)), "standard cell")


def split(components, spare_prefix=None):
    """Standard cells as {instance: master}, and the instances of each other kind."""
    cells, others = {}, collections.defaultdict(set)
    for instance, master in components.items():
        group = kind(master)
        if spare_prefix and group == "standard cell" and instance.startswith(spare_prefix):
            others["spare"].add(instance)
        elif group == "standard cell":
            cells[instance] = master
        else:
            others[group].add(instance)
    return cells, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen_def")
    parser.add_argument("eco_def")
    parser.add_argument("--limit", type=float, metavar="PCT", help="fail when the change is over PCT percent")
    parser.add_argument("--spare-prefix", metavar="PREFIX",
                        help="count standard cells whose instance name begins with PREFIX as spare cells, apart")
    parser.add_argument("--added-only", metavar="PREFIX",
                        help="fail unless the change only adds cells, each named PREFIX*: no cell but fill "
                             "removed, resized or moved")
    args = parser.parse_args()

    eco_components = read_components(args.eco_def)
    frozen, frozen_others = split(read_components(args.frozen_def), args.spare_prefix)
    eco, eco_others = split(eco_components, args.spare_prefix)
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    resized = sorted(name for name in set(frozen) & set(eco) if frozen[name] != eco[name])
    buffers = sum(1 for name in added if BUFFER.match(eco[name]))
    delays = sum(1 for name in added if DELAY.match(eco[name]))
    changed = len(added) + len(removed) + len(resized)
    share = 100.0 * changed / max(len(frozen), 1)

    print(f"Frozen {args.frozen_def}")
    print(f"ECO    {args.eco_def}")
    print()
    print(f"{'standard cells':24} {'frozen':>8} {'ECO':>8}")
    print(f"{'instances':24} {len(frozen):>8} {len(eco):>8}")
    print()
    print(f"{'change':24} {'count':>8}")
    print(f"{'added':24} {len(added):>8}")
    print(f"{'  buffers, inverters':24} {buffers:>8}")
    print(f"{'  delay cells':24} {delays:>8}")
    print(f"{'removed':24} {len(removed):>8}")
    print(f"{'resized':24} {len(resized):>8}")
    print(f"{'changed':24} {changed:>8}")
    print()
    print(f"Instance change: {changed} of {len(frozen)} frozen standard cells, {share:.2f}%")
    print("The denominator leaves out fill, tap, decap, antenna diodes and SRAM macros"
          + (f", and spare cells ({args.spare_prefix}*)" if args.spare_prefix else "")
          + ". A renamed instance counts as one removed and one added.")
    print()
    print(f"{'counted apart':24} {'frozen':>8} {'ECO':>8} {'added':>8} {'removed':>8}")
    for group in list(PHYSICAL) + ["SRAM macro"] + (["spare"] if args.spare_prefix else []):
        before, after = frozen_others[group], eco_others[group]
        print(f"{group:24} {len(before):>8} {len(after):>8} {len(after - before):>8} {len(before - after):>8}")

    # Spare cells by master
    if args.spare_prefix:
        masters = collections.Counter(eco_components[name] for name in eco_others["spare"])
        print()
        print(f"{'spare cells by master':40} {'ECO':>8}")
        for master, count in sorted(masters.items()):
            print(f"{master:40} {count:>8}")

    # A change that only adds cells
    if args.added_only is not None:
        frozen_components = read_components(args.frozen_def)
        before_places, after_places = read_places(args.frozen_def), read_places(args.eco_def)
        kept = [name for name in frozen_components if kind(frozen_components[name]) != "fill"]
        gone = sorted(name for name in kept if name not in eco_components)
        swapped = sorted(name for name in kept if name in eco_components and eco_components[name] != frozen_components[name])
        shifted = sorted(name for name in kept if name in eco_components and before_places.get(name) != after_places.get(name))
        new_cells = sorted(set(eco_components) - set(frozen_components))
        unnamed = [name for name in new_cells if kind(eco_components[name]) != "fill" and not name.startswith(args.added_only)]
        print()
        print(f"{'added cells by master':40} {'count':>8}")
        masters = collections.Counter(eco_components[name] for name in new_cells if kind(eco_components[name]) != "fill")
        for master, count in sorted(masters.items()):
            print(f"{master:40} {count:>8}")
        print(f"{'fill removed, added':40} {sum(1 for n in frozen_components if kind(frozen_components[n]) == 'fill' and n not in eco_components):>8}"
              f" {sum(1 for n in new_cells if kind(eco_components[n]) == 'fill'):>8}")
        print(f"Cells of the start removed {len(gone)}, resized {len(swapped)}, moved {len(shifted)}, fill aside; "
              f"new cells without the prefix {args.added_only}: {len(unnamed)}")
        problems = [f"{label}: {', '.join(names[:6])}" for label, names in
                    (("removed", gone), ("resized", swapped), ("moved", shifted), ("named otherwise", unnamed)) if names]
        if problems:
            print("FAIL: the change does more than add cells; " + "; ".join(problems), file=sys.stderr)
            return 1

    if args.limit is not None and changed * 100 > args.limit * len(frozen):
        print(f"FAIL: instance change {share:.2f}% is over the limit of {args.limit:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
