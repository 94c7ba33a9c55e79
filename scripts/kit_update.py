#!/usr/bin/env python3
"""Copy the kit's layer RC and extraction rules with met1 to met3 capacitance raised 10%."""

import argparse
import collections
import os
import re
import sys

LAYERS = ("met1", "met2", "met3")
SCALE = 1.10

# The rules number routing levels from li1 (Metal 1), so met1 is Metal 2 there. The minimum
# widths of their tables confirm the numbering before anything is raised.
RULES_LAYER = {2: "met1", 3: "met2", 4: "met3"}
RULES_WIDTH = {2: 0.14, 3: 0.14, 4: 0.30}
RULES_FAMILIES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


class KitError(Exception):
    pass


def raise_value(text, where):
    try:
        value = float(text)
    except ValueError:
        raise KitError(f"{where}: '{text}' is not a number") from None
    return f"{value * SCALE:.9g}", value != 0


def update_lef(lines, name, counts):
    layer = None
    found = collections.Counter()
    keyword = re.compile(r"^(\s*(EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(\S+)(\s*;.*)$", re.S)
    for index, line in enumerate(lines):
        start = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if start:
            layer = start[1]
        elif layer and re.match(rf"^END\s+{re.escape(layer)}\b", line):
            layer = None
        elif layer in LAYERS:
            match = keyword.match(line)
            if match:
                kind = match[2].split()[0]
                value, changed = raise_value(match[3], f"{name} line {index + 1}, {layer} {kind}")
                lines[index] = match[1] + value + match[4]
                found[layer, kind] += 1
                counts[layer] += changed
    for layer in LAYERS:
        for kind in ("EDGECAPACITANCE", "CAPACITANCE"):
            if found[layer, kind] != 1:
                raise KitError(f"{name}: {layer} has {found[layer, kind]} {kind} statements, expected 1")


def update_set_rc(lines, name, counts):
    found = collections.Counter()
    for index, line in enumerate(lines):
        layer = re.match(r"^\s*set_layer_rc\s.*-layer\s+(\S+)", line)
        if not layer or layer[1] not in LAYERS:
            continue
        match = re.search(r"(-capacitance\s+)(\S+)", line)
        if not match:
            raise KitError(f"{name} line {index + 1}: {layer[1]} has no -capacitance")
        value, changed = raise_value(match[2], f"{name} line {index + 1}, {layer[1]} -capacitance")
        lines[index] = line[:match.start(2)] + value + line[match.end(2):]
        found[layer[1]] += 1
        counts[layer[1]] += changed
    for layer in LAYERS:
        if found[layer] != 1:
            raise KitError(f"{name}: {layer} has {found[layer]} set_layer_rc -capacitance lines, expected 1")


# Every table whose conductor is met1 to met3 is raised whole, both the coupling column (same-layer
# neighbours) and the fringe column (the plane or diagonal wire above or below, on any layer). The
# values belong to that wire, and the extractor charges them to it. Tables of li1, met4 and met5
# stay as they are even over or under met1 to met3, because the layer RC and the LEF keep those
# layers unchanged too. RESOVER tables and the fourth column of every table are resistance.
def update_rules(lines, name, counts):
    layer_count = next((line.split()[1] for line in lines if line.startswith("LayerCount")), None)
    if layer_count != "6":
        raise KitError(f"{name}: LayerCount is {layer_count}, expected 6 (li1 to met5)")

    tables = collections.Counter()
    index = 0
    while index < len(lines):
        header = re.match(r"^Metal\s+(\d+)\s+(\w+)\s+\d", lines[index])
        index += 1
        if not header or int(header[1]) not in RULES_LAYER or header[2] == "RESOVER":
            continue
        level = int(header[1])
        layer = RULES_LAYER[level]
        words = lines[index - 1].split()
        family = "OVERUNDER" if words[4:5] == ["UNDER"] else words[2]
        title = f"{name} line {index}, '{' '.join(words)}'"
        dist = re.match(r"^DIST\s+count\s+(\d+)\s+width\s+(\S+)", lines[index]) if index < len(lines) else None
        if not dist:
            raise KitError(f"{title}: no DIST line follows")
        if dist[2] != f"{RULES_WIDTH[level]:g}":
            raise KitError(f"{title}: width {dist[2]}, expected {RULES_WIDTH[level]} for {layer}")
        index += 1

        rows = 0
        while index < len(lines) and not lines[index].startswith("END DIST"):
            fields = lines[index].split()
            where = f"{name} line {index + 1}"
            if len(fields) != 4:
                raise KitError(f"{where}: {len(fields)} columns in a {layer} table, expected 4")
            for column in (1, 2):
                fields[column], changed = raise_value(fields[column], where)
                counts[layer] += changed
            lines[index] = " ".join(fields) + "\n"
            rows += 1
            index += 1
        if index == len(lines):
            raise KitError(f"{title}: no END DIST")
        if rows == 0 or rows != int(dist[1]):
            raise KitError(f"{title}: {rows} rows, DIST count {dist[1]}")
        tables[layer, family] += 1

    for layer in LAYERS:
        for family in RULES_FAMILIES:
            if tables[layer, family] == 0:
                raise KitError(f"{name}: no {family} table for {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the flow's sky130hd platform folder")
    parser.add_argument("--pdk", required=True, help="PDK_ROOT")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    openlane = os.path.join(args.pdk, "sky130A/libs.tech/openlane")
    inputs = [
        (os.path.join(args.platform, "lef/sky130_fd_sc_hd.tlef"), update_lef),
        (os.path.join(args.platform, "setRC.tcl"), update_set_rc),
        (os.path.join(args.platform, "rcx_patterns.rules"), update_rules),
    ] + [(os.path.join(openlane, f"rules.openrcx.sky130A.{corner}.calibre"), update_rules)
         for corner in ("min", "nom", "max")]

    # All files are checked before any is written, so a failure leaves no partial kit.
    results = []
    try:
        for path, update in inputs:
            name = os.path.basename(path)
            with open(path) as source:
                lines = source.readlines()
            counts = collections.Counter()
            update(lines, name, counts)
            results.append((name, lines, counts))
    except (KitError, OSError) as error:
        print(f"kit_update: FAIL: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.output, exist_ok=True)
    print(f"Values raised by {SCALE:.2f} in {args.output}")
    print()
    print(f"{'file':36}" + "".join(f"{layer:>7}" for layer in LAYERS))
    for name, lines, counts in results:
        with open(os.path.join(args.output, name), "w") as copy:
            copy.writelines(lines)
        print(f"{name:36}" + "".join(f"{counts[layer]:>7}" for layer in LAYERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
