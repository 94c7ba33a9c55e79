#!/usr/bin/env python3
"""Spare cells taken by a metal-only change, or left whole by a change in new cells, between the
spare-cell DEF and the changed DEF."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import Check, read_def
from check_spares import read_inputs

SPARE = re.compile(r"spare_(\d+)_")
TIE = re.compile(r"spare_(\d+)_tie_lo$")
REPEATER = re.compile(r"__(?:buf|inv|clkbuf|clkinv)_\d+$")


def connections(design):
    """Each instance's pins and their nets."""
    pins = collections.defaultdict(dict)
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance != "PIN":
                pins[instance][pin] = net
    return pins


def centre(component, units):
    master, (x, y, orient) = component
    return (x / units, y / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spare_def", help="the released spare-cell database")
    parser.add_argument("changed_def", help="the database after the change")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the input pins")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest distance in um from a used spare to the logic it serves")
    parser.add_argument("--pending", help="the open-items file; a reach miss listed there under --key is open")
    parser.add_argument("--key", default="ssb-spare-reach", help="the open item's key for a reach miss")
    parser.add_argument("--none-used", action="store_true",
                        help="a change in new cells: cells may be added, and every spare stays in place, unused "
                             "and tied")
    args = parser.parse_args()

    before = read_def(args.spare_def)
    after = read_def(args.changed_def)
    units = before["units"]
    inputs = read_inputs(args.lef)
    check = Check()

    # Cells: the change adds, removes, moves and resizes none
    added = set(after["components"]) - set(before["components"])
    removed = set(before["components"]) - set(after["components"])
    common = set(before["components"]) & set(after["components"])
    resized = [name for name in common if before["components"][name][0] != after["components"][name][0]]
    moved = [name for name in common if before["components"][name][1] != after["components"][name][1]]
    if args.none_used:
        spare_changes = sorted(name for name in added | removed | set(resized) | set(moved) if SPARE.match(name))
        check.result("cells", not spare_changes,
                     "spares added, removed, resized or moved: %s; other cells added %d" %
                     (", ".join(spare_changes[:8]) or "none", len(added) - len(set(spare_changes) & added)))
    else:
        check.result("cells", not (added or removed or resized or moved),
                     "added %d, removed %d, resized %d, moved %d of %d" %
                     (len(added), len(removed), len(resized), len(moved), len(before["components"])))

    pins_before = connections(before)
    pins_after = connections(after)
    spares = sorted(name for name in common if SPARE.match(name))
    if not spares:
        check.result("spares", False, "no spare_<group>_* cell in %s" % args.spare_def)
        print("%d of %d checks failed" % (check.failures, check.count))
        return 1

    # Used spares: any pin whose net changed
    used = [name for name in spares if pins_before[name] != pins_after[name]]
    # Each tie net stays with its own group
    strays = []
    for net, net_terms in after["nets"].items():
        tie = TIE.match(net)
        if not tie:
            continue
        for instance, pin in net_terms:
            if not instance.startswith("spare_%s_" % tie.group(1)):
                strays.append("%s/%s on %s" % (instance, pin, net))
    check.result("tie nets", not strays, "pins of other cells on a group's tie net: %s" %
                 (", ".join(strays[:8]) or "none"))

    # In a change of new cells no spare is used
    if args.none_used:
        check.result("used spares", not used, "%d used: %s" % (len(used), ", ".join(used[:8]) or "none"))

    # Every input of a used spare is driven by logic, and its output drives something
    loose = []
    for name in used:
        master = after["components"][name][0]
        for pin in inputs.get(master, []):
            net = pins_after[name].get(pin)
            if net is None or TIE.match(net):
                loose.append("%s/%s" % (name, pin))
        outputs = [net for pin, net in pins_after[name].items()
                   if pin not in inputs.get(master, []) and len(after["nets"].get(net, [])) > 1]
        if not outputs:
            loose.append("%s output" % name)
    if not inputs:
        loose.append("no input pins read from the LEFs")
    if not args.none_used:
        check.result("used spares", bool(used) and not loose,
                     "%d used; inputs still tied or outputs open: %s" % (len(used), ", ".join(loose[:8]) or "none"))

    # Every spare outside the change keeps each input on its own group's tie net
    untied = []
    kept = [name for name in spares if name not in used and not name.endswith("_tie")]
    for name in spares:
        if name in used or name.endswith("_tie"):
            continue
        group = SPARE.match(name).group(1)
        master = after["components"][name][0]
        for pin in inputs.get(master, []):
            if pins_after[name].get(pin) != "spare_%s_tie_lo" % group:
                untied.append("%s/%s" % (name, pin))
    if args.none_used and not inputs:
        untied.append("no input pins read from the LEFs")
    check.result("ties", not untied, "%d unused spares; inputs off their tie net: %s" %
                 (len(kept), ", ".join(untied[:8]) or "none"))

    if args.none_used:
        print("spares %d, of them tie cells %d" % (len(spares), sum(name.endswith("_tie") for name in spares)))
        if check.failures:
            print("%d of %d checks failed" % (check.failures, check.count))
            return 1
        print("all %d checks passed" % check.count)
        return 0

    # Distance from each used spare to the logic it serves: the nearest released cell reached
    # through its nets, across other spares. Repeaters (buffers, inverters, and gates with all
    # inputs joined) carry a signal across the distance, so only the other spares are held to the
    # reach; repeaters are listed with theirs.
    terms = collections.defaultdict(list)
    for net, net_terms in after["nets"].items():
        terms[net] = [instance for instance, pin in net_terms if instance != "PIN"]

    def repeater(name):
        master = after["components"][name][0]
        if REPEATER.search(master):
            return True
        nets = {pins_after[name].get(pin) for pin in inputs.get(master, [])}
        return len(nets) == 1 and len(inputs.get(master, [])) > 1

    used_set = set(used)
    rows = []
    far = []
    for name in used:
        x, y = centre(after["components"][name], units)
        seen = {name}
        frontier = [name]
        served = set()
        while frontier and not served:
            following = []
            for instance in frontier:
                for net in pins_after[instance].values():
                    for other in terms[net]:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in used_set:
                            following.append(other)
                        elif not SPARE.match(other):
                            served.add(other)
            frontier = following
        distance = min((abs(x - px) + abs(y - py) for px, py in
                        (centre(after["components"][instance], units) for instance in served)),
                       default=float("inf"))
        kind = "repeater" if repeater(name) else "logic"
        if kind == "logic" and distance > args.reach:
            far.append(name)
        rows.append((name, after["components"][name][0].replace("sky130_fd_sc_hd__", ""), kind,
                     SPARE.match(name).group(1), x, y, distance))
    print("%-28s %-8s %-8s %5s %9s %9s %9s" % ("spare", "cell", "role", "group", "x um", "y um", "to logic"))
    for row in rows:
        print("%-28s %-8s %-8s %5s %9.1f %9.1f %9.1f" % row)
    groups = sorted({row[3] for row in rows}, key=int)
    logic = [row for row in rows if row[2] == "logic"]
    check.result("reach", not far, "%d used spares from %d groups, %d of them repeaters; logic spares at most "
                 "%.1f um from the logic they serve (limit %.0f): %s" %
                 (len(rows), len(groups), len(rows) - len(logic), max((row[6] for row in logic), default=0.0),
                  args.reach, ", ".join(far) or "none beyond"))

    # Other cells whose pins were reconnected, and nets whose pins changed
    rewired = [name for name in common if not SPARE.match(name) and pins_before[name] != pins_after[name]]
    changed_nets = [net for net in set(before["nets"]) | set(after["nets"])
                    if sorted(before["nets"].get(net, [])) != sorted(after["nets"].get(net, []))]
    print("released cells with a pin reconnected %d: %s" % (len(rewired), " ".join(sorted(rewired)[:12])))
    print("nets with changed pins %d, of which new %d" %
          (len(changed_nets), len(set(after["nets"]) - set(before["nets"]))))

    # A reach miss may stand open with its row in the pending file; a row with nothing under it
    # must go
    listed = False
    if args.pending:
        listed = any(line.split()[:1] == [args.key] for line in open(args.pending))
    if listed and not far:
        print("FAIL  pending          %s is listed in %s but the reach is met: remove the row" %
              (args.key, args.pending))
        return 1
    if listed and check.failures == 1 and far:
        print("OPEN  reach            listed in %s as %s; the other %d checks passed" %
              (args.pending, args.key, check.count - 1))
        return 0
    if check.failures:
        print("%d of %d checks failed" % (check.failures, check.count))
        return 1
    print("all %d checks passed" % check.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
