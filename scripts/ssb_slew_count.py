#!/usr/bin/env python3
# Repeater count for the nets of the release 1.2 change over the slew margin, from a sign-off run

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

CELL_LIB = "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIBS = [
    "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
]

# A buf_2 or inv_2 takes about 150 um of these routes at the margin, and the layout stage steps
# 130 um between repeaters. Other cells take wire in proportion to the load that brings their
# output to the margin in the ss Liberty table.
BUFFER_REACH = 150.0
BUFFER_HOP = 130.0

# Logic spares that can stand in for a repeater with all inputs joined: mux2_1 buffers and
# nand2_1 inverts
LOGIC_REPEATERS = ("mux2_1", "nand2_1")
KINDS = ("buf_2", "inv_2") + LOGIC_REPEATERS


def fail(message):
    print(f"ssb_slew_count: {message}", file=sys.stderr)
    sys.exit(1)


# Load at which a cell's output transition reaches the margin, for a given input transition (pF)
def load_limits(lib_path, margin, input_slew=0.25):
    with open(lib_path) as handle:
        text = handle.read()
    limits = {}
    for match in re.finditer(r'\n\s*cell \("sky130_fd_sc_hd__(\w+)"\)', text):
        name = match.group(1)
        end = text.find('\n    cell (', match.end())
        block = text[match.end():end if end > 0 else len(text)]
        best = math.inf
        for table in re.finditer(r'(?:rise|fall)_transition\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                                 r'index_2\s*\("([^"]*)"\);\s*values\s*\(([^;]*)\);', block):
            slews = [float(value) for value in table.group(1).split(",")]
            loads = [float(value) for value in table.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
            row = [interpolate(slews, [line[column] for line in rows], input_slew) for column in range(len(loads))]
            for column in range(len(loads) - 1):
                if row[column] <= margin <= row[column + 1]:
                    share = (margin - row[column]) / (row[column + 1] - row[column])
                    best = min(best, loads[column] + share * (loads[column + 1] - loads[column]))
                    break
            else:
                if row[0] > margin:
                    best = 0.0
        if best < math.inf:
            limits[name] = best
    if "buf_2" not in limits:
        fail(f"{lib_path}: no transition table read for buf_2")
    return limits


def interpolate(xs, ys, x):
    for index in range(len(xs) - 1):
        if x <= xs[index + 1] or index == len(xs) - 2:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])
    return ys[-1]


def read_dump(out_dir):
    spares = []
    path = os.path.join(out_dir, "spares.tsv")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: cannot read {line.strip()!r}")
            name, kind, group, x, y, tied = fields
            spares.append({"name": name, "kind": kind, "group": int(group),
                           "x": float(x), "y": float(y), "tied": tied == "1"})
    nets = {}
    path = os.path.join(out_dir, "nets.tsv")
    with open(path) as handle:
        net = None
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 4:
                net = {"name": fields[1], "pin_cap": cap_ff(fields[2]), "wire_cap": cap_ff(fields[3]),
                       "pins": []}
                nets[net["name"]] = net
            elif fields[0] == "pin" and len(fields) == 8 and net is not None:
                name, cell, direction, x, y, slew, cap = fields[1:]
                net["pins"].append({"name": name, "cell": cell.replace("sky130_fd_sc_hd__", ""),
                                    "out": direction == "out", "x": float(x), "y": float(y),
                                    "slew": float(slew), "cap": float(cap) * 1000})
            else:
                fail(f"{path}: cannot read {line.strip()!r}")
    orphans = []
    path = os.path.join(out_dir, "orphans.tsv")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: cannot read {line.strip()!r}")
            orphans.append({"name": fields[0], "cell": fields[1].replace("sky130_fd_sc_hd__", ""),
                            "x": float(fields[2]), "y": float(fields[3]), "net": fields[4]})
    if not spares or not nets:
        fail(f"no spares or no nets in {out_dir}")
    return spares, nets, orphans


# report_net gives min-max ranges in pF
def cap_ff(text):
    values = [float(value) for value in re.findall(r"[0-9.]+(?:e[+-]?\d+)?", text)]
    if not values:
        fail(f"capacitance {text!r} unread")
    return max(values) * 1000


def read_routes(def_path, names):
    routes = {name: [] for name in names}
    current = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in routes else None
                continue
            if current is None:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if match and "RECT" not in match.group(2):
                points = point.findall(match.group(2))
                if len(points) >= 2:
                    x0, y0 = float(points[0][0]), float(points[0][1])
                    for x, y in points[1:]:
                        x1 = x0 if x == "*" else float(x)
                        y1 = y0 if y == "*" else float(y)
                        routes[current].append((x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
                        x0, y0 = x1, y1
            if stripped.endswith(";"):
                current = None
    return routes


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Route as a graph, split wherever another segment ends on a segment
def route_graph(segments):
    nodes = set()
    for x0, y0, x1, y1 in segments:
        nodes.add((x0, y0))
        nodes.add((x1, y1))
    edges = defaultdict(list)
    for x0, y0, x1, y1 in segments:
        on = [(x0, y0), (x1, y1)]
        for node in nodes:
            if node not in on and (x0 == x1 == node[0] or y0 == y1 == node[1]) and \
                    min(x0, x1) <= node[0] <= max(x0, x1) and min(y0, y1) <= node[1] <= max(y0, y1):
                on.append(node)
        on.sort(key=lambda node: manhattan(node, (x0, y0)))
        for first, second in zip(on, on[1:]):
            edges[first].append((second, manhattan(first, second)))
            edges[second].append((first, manhattan(first, second)))
    return nodes, edges


# Shortest routed paths from the driver: distance and the node before, for every node
def route_tree(nodes, edges, start):
    source = min(nodes, key=lambda node: manhattan(node, start))
    distance = {source: manhattan(source, start)}
    before = {source: None}
    front = [source]
    while front:
        front.sort(key=lambda node: distance[node])
        node = front.pop(0)
        for other, length in edges[node]:
            if other not in distance or distance[node] + length < distance[other] - 1e-9:
                distance[other] = distance[node] + length
                before[other] = node
                front.append(other)
    return distance, before


def point_at(path, length):
    for (node, at), (other, next_at) in zip(path, path[1:]):
        if at <= length <= next_at:
            share = (length - at) / (next_at - at) if next_at > at else 0
            return (node[0] + (other[0] - node[0]) * share, node[1] + (other[1] - node[1]) * share)
    return path[-1][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the release 1.2 database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=0.45, help="slew margin at ss (ns)")
    parser.add_argument("--reach", type=float, default=60.0, help="spare distance from a hop point (um)")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref"))
    parser.add_argument("--sdc", default="constraints/e5acq_func.sdc")
    parser.add_argument("--reuse", action="store_true", help="read the dump already in --out")
    args = parser.parse_args()

    odb = os.path.join(args.signoff, "layout/final.odb")
    def_path = os.path.join(args.signoff, "layout/final.def")
    spef = os.path.join(args.signoff, "parasitics/ss_100C_1v60.spef")
    setup = os.path.join(args.signoff, "timing/func/ss_100C_1v60/setup.rpt")
    cell_lib = os.path.join(args.pdk, CELL_LIB)
    for path in (odb, def_path, spef, setup, cell_lib):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    if not args.reuse:
        for name in ("spares.tsv", "nets.tsv", "orphans.tsv"):
            if os.path.exists(os.path.join(args.out, name)):
                os.remove(os.path.join(args.out, name))
        libs = [cell_lib] + [os.path.join(args.pdk, lib) for lib in SRAM_LIBS]
        environment = dict(os.environ, COUNT_OUT=args.out, COUNT_ODB=odb, COUNT_SPEF=spef, COUNT_SDC=args.sdc,
                           COUNT_LIBS=" ".join(libs))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ssb_slew_count.tcl")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or "Error" in result.stdout:
            fail(f"the timing dump failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    spares, nets, orphans = read_dump(args.out)
    limits = load_limits(cell_lib, args.margin)

    def reach_of(cell):
        if cell not in limits:
            fail(f"no load limit for {cell}")
        return min(BUFFER_REACH, BUFFER_REACH * limits[cell] / limits["buf_2"])

    free = [spare for spare in spares if spare["tied"]]
    over = {name: net for name, net in nets.items() if max(pin["slew"] for pin in net["pins"]) > args.margin}
    routes = read_routes(def_path, list(over))

    # Walk each net from its driver to every load along the route: a repeater wherever the last
    # driver's reach ends, a free buf_2 or inv_2 within reach of that point if there is one, else
    # a logic spare that stands in for it, which takes a shorter hop
    taken = set()
    rows = []
    for name, net in sorted(over.items(), key=lambda item: -max(pin["slew"] for pin in item[1]["pins"])):
        drivers = [pin for pin in net["pins"] if pin["out"]]
        loads = [pin for pin in net["pins"] if not pin["out"]]
        if len(drivers) != 1:
            fail(f"{name} has {len(drivers)} drivers")
        driver = drivers[0]
        segments = routes[name]
        if not segments:
            fail(f"{name} has no route in {def_path}")
        length = sum(manhattan((x0, y0), (x1, y1)) for x0, y0, x1, y1 in segments)
        nodes, edges = route_graph(segments)
        distance, before = route_tree(nodes, edges, (driver["x"], driver["y"]))
        hops = []
        for load in loads:
            end = min(distance, key=lambda node: manhattan(node, (load["x"], load["y"])))
            path = []
            node = end
            while node is not None:
                path.insert(0, (node, distance[node]))
                node = before[node]
            farthest = distance[end] + manhattan(end, (load["x"], load["y"]))
            position = reach_of(driver["cell"])
            while position < farthest - 1e-6:
                point = point_at(path, position)
                shared = [hop for hop in hops if manhattan(hop["point"], point) <= args.reach / 2]
                if shared:
                    hop = shared[0]
                else:
                    near = [spare for spare in free if manhattan((spare["x"], spare["y"]), point) <= args.reach]
                    counts = {kind: sum(1 for spare in near if spare["kind"] == kind) for kind in KINDS}
                    hop = {"point": point, "counts": counts, "taken": None, "kind": None}
                    for kinds in (("buf_2", "inv_2"), LOGIC_REPEATERS):
                        choices = [spare for spare in near if spare["kind"] in kinds and spare["name"] not in taken]
                        if choices:
                            choice = min(choices, key=lambda spare: manhattan((spare["x"], spare["y"]), point))
                            taken.add(choice["name"])
                            hop["taken"] = choice["name"]
                            hop["kind"] = choice["kind"]
                            break
                    hops.append(hop)
                step = BUFFER_HOP if hop["kind"] in (None, "buf_2", "inv_2") else \
                    BUFFER_HOP * reach_of(hop["kind"]) / BUFFER_REACH
                position += step
        buffer_hops = sum(1 for hop in hops if hop["kind"] in ("buf_2", "inv_2"))
        logic_hops = sum(1 for hop in hops if hop["kind"] in LOGIC_REPEATERS)
        missing = sum(1 for hop in hops if hop["kind"] is None)
        verdict = "closes" if not missing and not logic_hops else "logic" if not missing else "no"
        rows.append({"net": name.replace("\\", ""), "driver": driver, "length": length, "loads": loads,
                     "net_data": net, "worst": max(pin["slew"] for pin in net["pins"]), "hops": hops,
                     "buffer_hops": buffer_hops, "logic_hops": logic_hops, "missing": missing,
                     "verdict": verdict})

    lines = [f"Nets of the change over {args.margin} ns at ss: {len(rows)}; hop {BUFFER_HOP:.0f} um for a "
             f"buf_2 or inv_2, spares counted within {args.reach:.0f} um of each hop point"]
    header = ("net", "driver", "slew", "wire um", "loads", "pin fF", "wire fF", "reach", "hops",
              "buf_2", "inv_2", "mux2_1", "nand2_1", "closes")
    table = []
    for row in rows:
        counts = {kind: "/".join(str(hop["counts"][kind]) for hop in row["hops"]) or "-" for kind in KINDS}
        table.append((row["net"], f"{row['driver']['cell']}", f"{row['worst']:.3f}", f"{row['length']:.0f}",
                      str(len(row["loads"])), f"{row['net_data']['pin_cap']:.1f}", f"{row['net_data']['wire_cap']:.1f}",
                      f"{reach_of(row['driver']['cell']):.0f}", str(len(row["hops"])),
                      counts["buf_2"], counts["inv_2"], counts["mux2_1"], counts["nand2_1"], row["verdict"]))
    widths = [max(len(header[index]), *(len(line[index]) for line in table)) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table]
    lines.append(rule)
    all_hops = [hop for row in rows for hop in row["hops"]]
    lines.append(f"repeaters needed {len(all_hops)}: buf_2 or inv_2 in reach for "
                 f"{sum(row['buffer_hops'] for row in rows)}, only a logic spare for "
                 f"{sum(row['logic_hops'] for row in rows)}, none for {sum(row['missing'] for row in rows)}")
    for verdict, text in (("closes", "close with free buf_2 and inv_2"), ("logic", "close only with logic spares"),
                          ("no", "cannot close with the cells in place")):
        names = [row["net"] for row in rows if row["verdict"] == verdict]
        lines.append(f"nets that {text}: {len(names)}" + (f" ({', '.join(names)})" if names else ""))
    lines.append("load limits at the margin (fF): " + ", ".join(
        f"{cell} {limits[cell] * 1000:.1f}" for cell in ("buf_2", "inv_2", "mux2_1", "nand2_1", "nor2_1", "xor2_1",
                                                         "dfrtp_1", "maj3_1")))
    lines.append("released cells that drive nothing: " + (", ".join(
        f"{orphan['name']} ({orphan['cell']}) at {orphan['x']:.0f} {orphan['y']:.0f}" for orphan in orphans) or "none"))

    stages, slack = metric_path(setup)
    lines += ["", f"Metric-check path into u_xcheck.agree, slack {slack:.4f} ns"]
    for stage in stages:
        lines.append(f"  {stage['pin']:36s} {stage['cell']:10s} load {stage['cap']:6.1f} fF  "
                     f"slew {stage['slew']:.3f}  delay {stage['delay']:.3f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


# The stages of the setup path into the agree register from the comparator on, in sign-off's report
def metric_path(report):
    with open(report) as handle:
        lines = handle.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Endpoint: u_xcheck.agree")]
    if not starts:
        fail(f"{report}: no path into u_xcheck.agree")
    stages = []
    slack = None
    for line in lines[starts[0]:]:
        match = re.match(r"\s*\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
        if match:
            stages.append({"pin": match.group(4), "cell": match.group(5).replace("sky130_fd_sc_hd__", ""),
                           "cap": float(match.group(1)), "slew": float(match.group(2)),
                           "delay": float(match.group(3))})
        if "data arrival time" in line and stages:
            break
    for line in lines[starts[0]:]:
        match = re.match(r"\s*(-?[0-9.]+)\s+slack", line)
        if match:
            slack = float(match.group(1))
            break
    spare_stages = [index for index, stage in enumerate(stages) if stage["pin"].startswith("spare_")]
    if slack is None or not spare_stages:
        fail(f"{report}: the path into u_xcheck.agree passes no spare cell")
    return stages[spare_stages[0] - 1:], slack


if __name__ == "__main__":
    main()
