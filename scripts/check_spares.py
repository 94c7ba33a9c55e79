#!/usr/bin/env python3
"""Hold the spare cells of a routed DEF to the floorplan's rules for them, against the released DEF."""

import argparse
import collections
import os
import re
import sys

from check_floorplan import Check, box_of, overlap, read_config, read_def, read_lef

PREFIX = "spare_"
FILL = re.compile(r"sky130_(?:fd|ef)_sc_hd__fill_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
BANNED = re.compile(r"sky130_fd_sc_hd__(?:a2111o|a2111oi|o2111a|o2111ai|mux4)_\d+$|sky130_fd_sc_hd__clkbuf_16$")
MIX = {"dfrtp_1": 2, "mux2_1": 2, "xor2_1": 2, "a21oi_1": 2, "o21ai_1": 2,
       "nand2_1": 3, "nor2_1": 3, "buf_2": 2, "inv_2": 2, "conb_1": 1}
SITE = 460
PIN_FIELD_MARGIN = 20.0
PIN_FIELD_DEPTH = 40.0
CONTROL_REACH = 100.0
CONTROL = re.compile(
    r"u_(?:cmd_dec|seq_ctrl|xcheck|res_tx)\.|"
    r"u_detector\.(?:scan_(?:state|dwell|epoch|hypothesis|read_valid)|dump_count|dwell_(?:index|position)|"
    r"closing_(?:epoch|index)|epoch|epoch_number|cand_count|queue_(?:head|tail|fill)|slot_busy|"
    r"rmw_(?:valid|first|half|closes)|power_valid|list_valid|u_power\.read_pending)(?![\w])")
FLOP = re.compile(r"__s?e?df")


def read_inputs(paths):
    """Signal input pins of each master in the LEFs."""
    inputs = collections.defaultdict(list)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[master].append(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND") and pin in inputs[master]:
                inputs[master].remove(pin)
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    return inputs


def read_blockages(path):
    """Placement blockages of a DEF as boxes."""
    text = open(path).read()
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not section:
        return []
    return [tuple(int(v) for v in box) for box in re.findall(
        r"-\s+PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1))]


def read_summary(path):
    """Figures of the spare stage's summary report."""
    text = open(path).read()
    figures = {}
    patterns = {
        "tie_routed": r"tie nets routed (\d+) of (\d+)",
        "router_markers": r"router markers (\d+)",
        "antenna_nets": r"^antenna nets (\d+)",
        "final": r"^final setup_ss (-?[\d.]+) hold_ff (-?[\d.]+) slew_violations (\d+) cap_violations (\d+)",
        "unconstrained": r"unconstrained endpoints (\d+), unclocked register pins (\d+)",
    }
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit("check_spares: FAIL: no '%s' line in %s" % (name, path))
        figures[name] = match.groups()
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released_def")
    parser.add_argument("spare_def")
    parser.add_argument("--summary", help="the spare stage's summary report, for its routing and timing figures")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_config(args.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = args.lef or [
        flow_home + "/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        pdk_root + "/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
        pdk_root + "/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
    ]
    masters = read_lef(lefs)
    inputs_of = read_inputs(lefs)
    released = read_def(args.released_def)["components"]
    design = read_def(args.spare_def)
    components = design["components"]
    units = design["units"]
    check = Check()

    # Released cells stay as they were; only fill may go
    changed = [name for name, (master, location) in released.items()
               if not FILL.match(master) and components.get(name) != (master, location)]
    check.result("released cells", not changed,
                 "%d of %d non-fill cells moved, resized or removed%s" % (
                     len(changed), sum(1 for m, _ in released.values() if not FILL.match(m)),
                     (", such as " + changed[0]) if changed else ""))
    added = [name for name, (master, _) in components.items()
             if name not in released and not FILL.match(master) and not name.startswith(PREFIX)]
    check.result("new cells", not added,
                 "%d new cells that are neither fill nor named %s*%s" % (
                     len(added), PREFIX, (", such as " + added[0]) if added else ""))

    # Groups: the mix, one tie cell, no banned or scan cell
    spares = {name: c for name, c in components.items() if name.startswith(PREFIX)}
    groups = collections.defaultdict(dict)
    bad = []
    for name, (master, _) in spares.items():
        match = re.match(r"%s(\d+)_" % PREFIX, name)
        if not match:
            bad.append("%s has no group number" % name)
            continue
        groups[match.group(1)][name] = master
        if BANNED.match(master) or re.search(r"__s(?:e)?df", master):
            bad.append("%s is %s" % (name, master))
    for group, members in groups.items():
        mix = collections.Counter(master.split("__")[-1] for master in members.values())
        if mix != collections.Counter(MIX):
            bad.append("group %s holds %s" % (group, dict(mix)))
        if members.get("%s%s_tie" % (PREFIX, group)) != TIE:
            bad.append("group %s has no tie cell %s%s_tie" % (group, PREFIX, group))
    check.result("groups", bool(groups) and not bad,
                 "; ".join(bad[:3]) or "%d groups, %d spare cells" % (len(groups), len(spares)))

    # Ties: every input on its own group's tie net, every output open, nothing else on a tie net
    pins_of = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance].append((pin, net))
    bad = []
    for name, (master, _) in spares.items():
        group = re.match(r"%s(\d+)_" % PREFIX, name).group(1)
        tie_net = "%s%s_tie_lo" % (PREFIX, group)
        for pin, net in pins_of[name]:
            if master == TIE:
                if pin != "LO" or net != tie_net:
                    bad.append("%s/%s on %s" % (name, pin, net))
            elif pin in ("X", "Y", "Q", "Q_N"):
                bad.append("output %s/%s on %s" % (name, pin, net))
            elif net != tie_net:
                bad.append("%s/%s on %s" % (name, pin, net))
        connected = {pin for pin, _ in pins_of[name]}
        inputs = {"LO"} if master == TIE else set(inputs_of[master])
        if connected < inputs:
            bad.append("%s/%s open" % (name, sorted(inputs - connected)[0]))
    for group in groups:
        strangers = [instance for instance, _ in design["nets"].get("%s%s_tie_lo" % (PREFIX, group), [])
                     if not instance.startswith("%s%s_" % (PREFIX, group))]
        if strangers:
            bad.append("tie net of group %s reaches %s" % (group, strangers[0]))
    check.result("ties", not bad, "; ".join(bad[:3]) or "every spare input tied in its group, every output open")

    # Places: keep-out, SRAM rings, placement blockages and pin fields
    die = design["die"]
    size = round(float(settings["KEEPOUT_SIZE"]) * units)
    ring = round(float(settings["PORT1_CHANNEL"]) * units)
    zones = [("keep-out", (die[2] - size, die[1], die[2], die[1] + size))]
    for name, (master, location) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            box = box_of((master, location), masters, units)
            zones.append(("ring of " + name, (box[0] - ring, box[1] - ring, box[2] + ring, box[3] + ring)))
    zones += [("blockage", box) for box in read_blockages(args.spare_def)]
    spans = {}
    for name, (shapes, special) in design["pins"].items():
        if special or not shapes:
            continue
        x, y = shapes[0][2]
        edge, along = min((("west", x - die[0], y), ("east", die[2] - x, y),
                           ("south", y - die[1], x), ("north", die[3] - y, x)), key=lambda e: e[1])[0::2]
        low, high = spans.get(edge, (along, along))
        spans[edge] = (min(low, along), max(high, along))
    margin, depth = round(PIN_FIELD_MARGIN * units), round(PIN_FIELD_DEPTH * units)
    for edge, (low, high) in spans.items():
        low, high = low - margin, high + margin
        zones.append(("%s pin field" % edge, {
            "west": (die[0], low, die[0] + depth, high), "east": (die[2] - depth, low, die[2], high),
            "south": (low, die[1], high, die[1] + depth), "north": (low, die[3] - depth, high, die[3])}[edge]))
    bad = []
    for name, component in sorted(spares.items()):
        box = box_of(component, masters, units)
        for zone, area in zones:
            if overlap(box, area):
                bad.append("%s in the %s" % (name, zone))
                break
    check.result("places", not bad, "; ".join(bad[:3]) or "no spare in the keep-out, an SRAM ring, a blockage or a pin field")

    # Tie padding: a free site on each side of every spare tie cell
    rows = collections.defaultdict(list)
    for name, component in components.items():
        if not FILL.match(component[0]):
            box = box_of(component, masters, units)
            rows[box[1]].append((box[0], box[2], name))
    bad = []
    for name, (master, location) in spares.items():
        if master != TIE:
            continue
        box = box_of((master, location), masters, units)
        for x0, x1, other in rows[box[1]]:
            if other != name and x0 < box[2] + SITE and x1 > box[0] - SITE:
                bad.append("%s beside %s" % (name, other))
    check.result("tie padding", not bad, "; ".join(bad[:3]) or "every tie cell has a free site on each side")

    # Reach from every control register to the centre of its nearest group
    centres = []
    for members in groups.values():
        boxes = [box_of(spares[name], masters, units) for name in members]
        centres.append((sum(b[0] + b[2] for b in boxes) / 2 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2 / len(boxes)))
    worst, worst_name, registers = 0.0, "", 0
    for name, (master, location) in components.items():
        if not (FLOP.search(master) and CONTROL.match(name.replace("\\", ""))):
            continue
        registers += 1
        box = box_of((master, location), masters, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf")) / units
        if distance > worst:
            worst, worst_name = distance, name
    check.result("control reach", registers > 0 and worst <= CONTROL_REACH,
                 "%d control registers, worst %.1f um to a group (%s), limit %.0f um" % (
                     registers, worst, worst_name or "none", CONTROL_REACH))

    # The stage's own figures: routing, antennas, slew, load, slack and constraints
    if args.summary:
        figures = read_summary(args.summary)
        routed, total = (int(v) for v in figures["tie_routed"])
        setup, hold, slew, cap = figures["final"]
        unconstrained, unclocked = (int(v) for v in figures["unconstrained"])
        check.result("routing", routed == total == len(groups) and int(figures["router_markers"][0]) == 0
                     and int(figures["antenna_nets"][0]) == 0,
                     "%d of %d tie nets routed, %s router markers, %s antenna nets" % (
                         routed, total, figures["router_markers"][0], figures["antenna_nets"][0]))
        check.result("timing", float(setup) >= 0 and float(hold) >= 0 and int(slew) == 0 and int(cap) == 0
                     and unconstrained == 0 and unclocked == 0,
                     "setup %s ns at ss, hold %s ns at ff, %s slew and %s load violations, "
                     "%d unconstrained endpoints, %d register pins without clock" % (
                         setup, hold, slew, cap, unconstrained, unclocked))

    print("%d of %d checks failed" % (check.failures, check.count) if check.failures
          else "all %d checks passed" % check.count)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
