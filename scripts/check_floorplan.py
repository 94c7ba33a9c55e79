#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION = (53.0, 57.0)
CHAINS = 8
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
GRID_LAYERS = {"met1", "met4", "met5"}
MACRO_ORIENTS = {"N", "FS", "FN", "S"}
MANUFACTURING_GRID = 5
MACRO_GAP = 50.0

SIDES = [
    (r"smp_|adc_clk$|adc_rst_n$", "west"),
    (r"cmd_|res_|core_clk$|core_rst_n$", "north"),
    (r"scan_|test_mode$", "south"),
]

# Row, orientation and count of each macro kind, from the south edge up
ROWS = [
    ("south", "FS", {"sky130_sram_2kbyte_1rw1r_32x512_8": 3}),
    ("middle lower", "N", {"sky130_sram_2kbyte_1rw1r_32x512_8": 3}),
    ("middle upper", "FS", {"sky130_sram_2kbyte_1rw1r_32x512_8": 3}),
    ("north", "N", {"sky130_sram_2kbyte_1rw1r_32x512_8": 3}),
]
DETECTOR = "sky130_sram_1kbyte_1rw1r_32x256_8"


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(v) for v in layer.groups()[1:]]
                shapes.append((layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]), (x, y)))
        special = "+ SPECIAL" in statement
        design["pins"][name] = (shapes, special)

    design["nets"] = {}
    design["routed_nets"] = 0
    design["wire_layers"] = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        # A via's landing on li1 at a cell pin is no wire on li1: only segments and patches count.
        for layer, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\d+)?\s*\([^)]*\)\s*(?:\(|RECT))", statement):
            design["wire_layers"].add(layer)
        design["routed_nets"] += "ROUTED" in statement

    # Supply shapes as boxes: wires from their end points and width, vias as points
    design["special"] = []
    for statement in statements(text, "SPECIALNETS"):
        for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            words = part.split()
            layer, width = words[0], int(words[1])
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = width // 2
            # Vias and the fill patches of via stacks are not straps.
            if width == 0 or "DRCFILL" in words[:5]:
                layer = "via"
            for start, end in zip(points, points[1:] or points):
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                       max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                design["special"].append((layer, box))
    return design


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def result(self, name, passed, detail):
        print("%-5s %-16s %s" % ("PASS" if passed else "FAIL", name, detail))
        self.count += 1
        if not passed:
            self.failures += 1


def box_of(component, masters, units):
    master, (x, y, orient) = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def trace_chains(design):
    """Follow each chain from scan_in through buffers, scan data pins and lockup latches."""
    components = design["components"]
    on_net = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            on_net.setdefault(net, []).append((instance, pin))
            net_of[(instance, pin)] = net

    def is_buffer(instance):
        return re.search(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)", components[instance][0])

    def next_stop(net, seen):
        # Where the shift path from this net ends up: a scan flop, a lockup latch or a port
        stops = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in on_net.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif instance in seen:
                    continue
                elif pin == "SCD":
                    stops.append((instance, "flop"))
                elif pin == "D" and re.search(r"__dlx", components[instance][0]):
                    stops.append((instance, "lockup"))
                elif pin == "A" and is_buffer(instance):
                    seen.add(instance)
                    for out in ("X", "Y"):
                        if (instance, out) in net_of:
                            pending.append(net_of[(instance, out)])
        return stops

    chains = []
    problems = []
    stitched = set()
    for chain in range(CHAINS):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        seen = set()
        length = 0
        while True:
            stops = next_stop(net, seen) if net else []
            if len(stops) != 1:
                problems.append("chain %d forks or breaks after %d flops" % (chain, length))
                length = 0
                break
            instance, kind = stops[0]
            if instance == "PIN":
                if kind != "scan_out[%d]" % chain:
                    problems.append("chain %d ends on %s" % (chain, kind))
                break
            seen.add(instance)
            if kind == "flop":
                length += 1
                stitched.add(instance)
            net = net_of.get((instance, "Q"))
        chains.append(length)
    return chains, stitched, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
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
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    check = Check()

    missing = sorted({m for m, _ in design["components"].values() if m not in masters})
    unplaced = [name for name, (_, location) in design["components"].items() if location is None]
    check.result("placement", not missing and not unplaced,
                 "%d masters without LEF, %d unplaced instances" % (len(missing), len(unplaced)))
    if missing or unplaced:
        return 1

    # Utilization over the core less the SRAMs and the keep-out
    core = tuple(round(float(v) * units) for v in settings["CORE_AREA"].split())
    size = round(float(settings["KEEPOUT_SIZE"]) * units)
    keepout = (die[2] - size, die[1], die[2], die[1] + size)
    boxes = {name: box_of(c, masters, units) for name, c in design["components"].items()}
    macros = {name: c for name, c in design["components"].items()
              if masters[c[0]]["class"].startswith("BLOCK")}
    cell_area = 0
    for name, (master, _) in design["components"].items():
        kind = masters[master]["class"]
        if kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind:
            cell_area += overlap(boxes[name], boxes[name])
    free = overlap(core, core) - sum(overlap(boxes[name], core) for name in macros) - overlap(keepout, core)
    utilization = 100.0 * cell_area / free
    detail = "%.1f%% (%.0f um2 of cells over %.0f um2), target %.0f to %.0f%%" % (
        utilization, cell_area / units**2, free / units**2, *UTILIZATION)
    # The target is the placed design's before the clock tree, so a routed DEF only reports it.
    if design["routed_nets"] > len(design["nets"]) / 2:
        print("%-5s %-16s %s" % ("INFO", "utilization", detail.split(", target")[0] +
                                 ", not judged: the target holds for the placed design before the clock tree"))
    else:
        check.result("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1], detail)

    # Keep-out
    inside = [name for name, box in boxes.items() if overlap(box, keepout)]
    check.result("keep-out cells", not inside,
                 "%d instances inside%s" % (len(inside), (", such as " + inside[0]) if inside else ""))
    supply = sum(1 for _, box in design["special"] if overlap(box, keepout) or
                 (box[0] == box[2] and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]))
    pins = sum(1 for shapes, _ in design["pins"].values() for _, box, _ in shapes if overlap(box, keepout))
    check.result("keep-out wires", supply == 0 and pins == 0,
                 "%d supply shapes and %d pin shapes inside" % (supply, pins))

    # Pin sides
    wrong = []
    for name, (shapes, special) in design["pins"].items():
        if special:
            continue
        side = next((s for pattern, s in SIDES if re.match(pattern, name.split("[")[0])), None)
        if not shapes or side is None:
            wrong.append(name)
            continue
        x, y = shapes[0][2]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distances, key=distances.get)
        if actual != side:
            wrong.append("%s on the %s edge" % (name, actual))
    check.result("pin sides", not wrong,
                 "%d pins on a wrong side%s" % (len(wrong), (", such as " + wrong[0]) if wrong else ""))

    # Macros: orientation, manufacturing grid, rows and gaps
    bad = []
    rows = {}
    for name, (master, (x, y, orient)) in macros.items():
        if orient not in MACRO_ORIENTS:
            bad.append("%s in %s" % (name, orient))
        if x % MANUFACTURING_GRID or y % MANUFACTURING_GRID:
            bad.append("%s off the manufacturing grid" % name)
        if master != DETECTOR:
            rows.setdefault(y, []).append((x, name, master, orient))
    if len(rows) != len(ROWS):
        bad.append("%d macro rows where %d are planned" % (len(rows), len(ROWS)))
    else:
        for (label, orient, counts), y in zip(ROWS, sorted(rows)):
            members = sorted(rows[y])
            found = {}
            for _, name, master, actual in members:
                found[master] = found.get(master, 0) + 1
                if actual != orient:
                    bad.append("%s in %s where the %s row wants %s" % (name, actual, label, orient))
            if found != counts:
                bad.append("%s row holds %s" % (label, found))
            for left, right in zip(members, members[1:]):
                gap = (right[0] - boxes[left[1]][2]) / units
                if gap < MACRO_GAP:
                    bad.append("gap of %.2f um in the %s row" % (gap, label))
    detectors = [name for name, c in macros.items() if c[0] == DETECTOR]
    if len(detectors) != 1 or macros[detectors[0]][1][2] != "FN":
        bad.append("detector SRAM missing or not in FN")
    elif rows and boxes[detectors[0]][3] != max(boxes[member[1]][3] for member in rows[max(rows)]):
        bad.append("detector SRAM not level with the north row")
    check.result("macros", not bad, "; ".join(bad[:4]) or "%d macros in their rows" % len(macros))

    # Scan chains
    lengths, stitched, problems = trace_chains(design)
    scan_flops = {name for name, (master, _) in design["components"].items() if re.search(r"__s(e)?df", master)}
    if scan_flops - stitched:
        problems.append("%d scan flops in no chain" % len(scan_flops - stitched))
    balanced = min(lengths) > 0 and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths)
    check.result("scan chains", balanced and not problems,
                 "lengths %s%s" % (lengths, ("; " + "; ".join(problems[:3])) if problems else ""))

    # Routing layers
    flow_layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    signal = design["wire_layers"] | {layer for shapes, special in design["pins"].values()
                                      if not special for layer, _, _ in shapes}
    grid = {layer for layer, _ in design["special"]} - {"via"}
    check.result("routing layers",
                 flow_layers == ("met1", "met4") and signal <= SIGNAL_LAYERS and grid <= GRID_LAYERS,
                 "flow from %s to %s, signals on %s, grid on %s"
                 % (flow_layers[0], flow_layers[1], " ".join(sorted(signal)) or "none", " ".join(sorted(grid)) or "none"))

    print("%d of %d checks failed" % (check.failures, check.count) if check.failures
          else "all %d checks passed" % check.count)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
