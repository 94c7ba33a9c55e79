#!/usr/bin/env python3
"""Check the hand-off views against sign-off, against each other and against the routed DEF."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = {"slow": "ss_100C_1v60", "typ": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
MODES = ["func", "shift"]

# Tolerances, in ns
# Hand-off SDC against the project's SDC on the same layout and SPEF: the numbers are rounded
# to 1 ps towards less slack. On outputs the project's SDC also gets a credit for the clock path
# that the launching register shares with the reference register, which plain numbers can't
# carry, so an output may lose up to the reference register's early-to-late spread besides.
ROUNDING = 0.002
# Netlist, SPEF and hand-off SDC in a fresh session against sign-off's figures for the same
# database. Both extract with OpenROAD's extractor and the same rules, but the timer and the cut
# resistances differ.
SIGNOFF = 0.010
# Timing model at the block's boundary against flat timing of the same ports, which differ where
# the model's tables interpolate between their few slews and loads
MODEL = 0.025

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}
# The keep-out at the south-east corner, in um of the die
KEEPOUT = (2559.0, 0.0, 2859.0, 300.0)

# Commands that a hand-off SDC may hold
SDC_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
    "set_driving_cell", "set_load", "set_max_transition", "set_timing_derate",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "set",
}
SDC_HELPER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin|/opt/signoff|\{\*\}")

# Lines of an SDC that hold at the block's boundary, for the timing model in a wrapper
BOUNDARY = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|"
                      r"set_driving_cell|set_load|set_max_transition|set_timing_derate|set_input_delay|set_output_delay)\b")


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def result(self, name, passed, detail):
        print("%-5s %-24s %s" % ("PASS" if passed else "FAIL", name, detail))
        sys.stdout.flush()
        self.count += 1
        if not passed:
            self.failures += 1


def views_expected():
    names = ["e5acq.gds", "e5acq.lef", "e5acq.v", "e5acq_pg.v"]
    for corner in CORNERS:
        names += ["e5acq_%s.lib" % corner, "e5acq_%s.spef" % corner]
        names += ["e5acq_%s_%s.sdc" % (mode, corner) for mode in MODES]
    return names


def sdc_commands(path):
    """The SDC's commands, with continued lines joined; comments and blank lines dropped."""
    commands = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""
    if pending:
        commands.append(pending)
    return commands


def check_sdc(check, path):
    name = os.path.basename(path)
    bad = []
    commands = sdc_commands(path)
    for command in commands:
        word = command.split()[0]
        if word == "source":
            bad.append("source line: " + command.strip())
        elif word not in SDC_COMMANDS:
            bad.append("unparsed: " + command.strip())
        elif word in ("set_input_delay", "set_output_delay") and \
                not re.search(r"-clock \w+ -(max|min) -?\d+(\.\d+)?\s", command):
            bad.append("delay without a clock and a number: " + command.strip())
    for line in open(path):
        if SDC_HELPER.search(line):
            bad.append("helper: " + line.strip())
    check.result("sdc:" + name, not bad, "; ".join(bad[:3]) if bad else
                 "%d commands, all plain SDC with numbers" % len(commands))


def boundary_sdc(path, out):
    with open(out, "w") as file:
        for command in sdc_commands(path):
            if BOUNDARY.match(command.strip()):
                file.write(command.strip() + "\n")


def ports_of(netlist):
    """{port bit: direction} of the block, from the netlist's declarations."""
    text = open(netlist).read()
    module = re.search(r"^module\s+e5acq\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise RuntimeError("no module e5acq in " + netlist)
    declared = []
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(2), re.M):
        declared += [(kind, width.strip(), name.strip()) for name in names.split(",")]
    return declared


def wrapper(netlist, out):
    """A top with the block as its one cell, port for port."""
    declared = ports_of(netlist)
    with open(out, "w") as file:
        file.write("module e5acq_top (%s);\n" % ", ".join(name for _, _, name in declared))
        for kind, width, name in declared:
            file.write("  %s %s%s;\n" % (kind, width + " " if width else "", name))
        connections = ",\n".join("    .%s(%s)" % (name, name) for _, _, name in declared)
        file.write("  e5acq u_block (\n%s\n  );\nendmodule\n" % connections)


def budget_ports(sdc, netlist):
    """Port bits that an input or output delay of the SDC names."""
    bits = {}
    for kind, width, name in ports_of(netlist):
        if width:
            high, low = [int(v) for v in width.strip("[]").split(":")]
            for index in range(min(high, low), max(high, low) + 1):
                bits["%s[%d]" % (name, index)] = kind
        else:
            bits[name] = kind
    found = set()
    for command in sdc_commands(sdc):
        words = command.split()
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        if "[all_outputs]" in command or "[all_inputs]" in command:
            kind = "output" if "[all_outputs]" in command else "input"
            found |= {bit for bit, direction in bits.items() if direction == kind}
            continue
        objects = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", command)
        if not objects:
            raise RuntimeError("no ports in: " + command)
        for pattern in (objects.group(1) or objects.group(2)).split():
            expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            matched = {bit for bit in bits if expression.match(bit)}
            if not matched:
                raise RuntimeError("%s matches no port" % pattern)
            found |= matched
    return found


def read_timing(path):
    figures = {"ports": {}, "clocks": {}}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "port":
            figures["ports"][words[1]] = (words[2], number(words[3]), number(words[4]))
        elif words[0] == "clock":
            figures["clocks"][words[1]] = (float(words[2]), float(words[3]))
        else:
            figures[words[0]] = number(words[1])
    return figures


def number(text):
    text = text.strip()
    return math.inf if text.upper() in ("INF", "") else float(text)


def run_session(timer, script, env, log, timeout):
    with open(log, "w") as file:
        try:
            process = subprocess.run(timer + [script], env=env, stdout=file, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % timeout
    if process.returncode != 0:
        return "exit %d, see %s" % (process.returncode, log)
    return None


def compare_ports(reference, other, bounds):
    """Ports whose setup or hold slack in other lies outside reference + bounds[direction]."""
    worst = 0.0
    misses = []
    for port, (direction, *slacks) in sorted(reference.items()):
        if port not in other:
            misses.append("%s missing" % port)
            continue
        low, high = bounds[direction]
        for label, ours, theirs in zip(("setup", "hold"), slacks, other[port][1:]):
            if math.isinf(ours) and math.isinf(theirs):
                continue
            if math.isinf(ours) != math.isinf(theirs):
                misses.append("%s %s %s against %s" % (port, label, theirs, ours))
                continue
            difference = theirs - ours
            worst = max(worst, abs(difference))
            if not low <= difference <= high:
                misses.append("%s %s %+.3f" % (port, label, difference))
    return misses, worst


def statements(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    return [" ".join(statement.split()) for statement in text.split(";") if statement.strip()]


def instances(path):
    return set(re.findall(r"^\s*(sky130_\w+)\s+(\S+)\s*\(", open(path).read(), re.M))


def check_netlists(check, views, source_netlist):
    """The netlist against the database's final netlist, and the one with supplies against it."""
    ours = statements(os.path.join(views, "e5acq.v"))
    diode = re.compile(r"^sky130_fd_sc_hd__diode_\d+ ")
    diodes = sum(1 for statement in ours if diode.match(statement))
    theirs = statements(source_netlist)
    same = [statement for statement in ours if not diode.match(statement)] == theirs
    check.result("netlist", same, "%d statements as in %s, and %d antenna diodes, which it leaves out"
                 % (len(theirs), os.path.basename(source_netlist), diodes) if same else
                 "differs from %s beyond antenna diodes" % source_netlist)
    plain = instances(os.path.join(views, "e5acq.v"))
    powered = instances(os.path.join(views, "e5acq_pg.v"))
    check.result("netlist:supplies", plain == powered and plain,
                 "%d instances, the same as without supplies" % len(plain) if plain == powered else
                 "%d instances differ" % len(plain ^ powered))


def read_lef(path):
    text = open(path).read()
    lef = {"pins": {}, "obs": [], "use": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        lef["use"][name] = use.group(1) if use else "SIGNAL"
        lef["pins"][name] = shapes(body)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if obs:
        lef["obs"] = shapes(obs.group(1))
    return lef


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, tuple(float(v) for v in words[1:5])))
        elif words[0] in ("POLYGON", "VIA"):
            raise RuntimeError("unread LEF shape: " + line.strip())
    return found


ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(v) / units for v in die.groups())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        found = []
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                raise RuntimeError("unplaced pin %s in %s" % (name, path))
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s+"
                                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1 = ORIENTS[orient](int(box[0]), int(box[1]))
                x2, y2 = ORIENTS[orient](int(box[2]), int(box[3]))
                found.append((layer, ((min(x1, x2) + x) / units, (min(y1, y2) + y) / units,
                                      (max(x1, x2) + x) / units, (max(y1, y2) + y) / units)))
        pins[name] = (use.group(1) if use else "SIGNAL", found)
    if len(pins) != int(section.group(1)):
        raise RuntimeError("%s declares %s pins and holds %d" % (path, section.group(1), len(pins)))
    return die, pins


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=0.0005):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def same(a, b, slack=0.0005):
    return all(abs(p - q) <= slack for p, q in zip(a, b))


def check_lef(check, lef_path, def_path, keepout):
    lef = read_lef(lef_path)
    die, pins = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    check.result("lef:size", lef["size"] is not None and same(lef["size"], (width, height)),
                 "LEF %s, routed DEF %.3f x %.3f um" % (lef["size"], width, height))

    moved = []
    supply_shapes = 0
    for name, (use, def_shapes) in sorted(pins.items()):
        if name not in lef["pins"]:
            moved.append("%s missing" % name)
            continue
        lef_shapes = lef["pins"][name]
        for layer, box in def_shapes:
            if use in ("POWER", "GROUND"):
                found = any(l == layer and inside(box, b) for l, b in lef_shapes)
            else:
                found = any(l == layer and same(box, b) for l, b in lef_shapes)
            if not found:
                moved.append("%s %s %s" % (name, layer, box))
        if use not in ("POWER", "GROUND") and len(lef_shapes) != len(def_shapes):
            moved.append("%s has %d shapes, DEF %d" % (name, len(lef_shapes), len(def_shapes)))
        if use in ("POWER", "GROUND"):
            supply_shapes += len(lef_shapes)
    extra = sorted(set(lef["pins"]) - set(pins))
    moved += ["%s not in the DEF" % name for name in extra]
    signals = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
    check.result("lef:pins", not moved, "; ".join(moved[:4]) if moved else
                 "%d signal pins at the DEF's layer and place, supply pins cover the DEF's %d feed points"
                 % (signals, sum(len(s) for use, s in pins.values() if use in ("POWER", "GROUND"))))

    layers = sorted({layer for layer, _ in lef["obs"]})
    check.result("lef:obstructions", set(layers) <= SIGNAL_LAYERS and lef["obs"],
                 "%d rectangles on %s" % (len(lef["obs"]), ", ".join(layers) or "no layer"))
    supply_layers = sorted({layer for name, use in lef["use"].items() if use in ("POWER", "GROUND")
                            for layer, _ in lef["pins"][name]})
    check.result("lef:supply", set(supply_layers) <= SUPPLY_LAYERS,
                 "%d supply shapes on %s" % (supply_shapes, ", ".join(supply_layers)))

    intruders = [("OBS", layer, box) for layer, box in lef["obs"] if overlaps(box, keepout)]
    for name, use in lef["use"].items():
        if use in ("POWER", "GROUND"):
            intruders += [(name, layer, box) for layer, box in lef["pins"][name] if overlaps(box, keepout)]
    check.result("lef:keep-out", not intruders,
                 "; ".join("%s %s %s" % item for item in intruders[:3]) if intruders else
                 "no obstruction or supply shape in x %g to %g, y %g to %g" % (keepout[0], keepout[2], keepout[1], keepout[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--records", required=True, help="port slacks written with the project's SDC")
    parser.add_argument("--report", required=True, help="sign-off's report.json for the same database")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same database")
    parser.add_argument("--source-gds", required=True, help="GDS of the same database")
    parser.add_argument("--source-netlist", required=True, help="final netlist of the same database")
    parser.add_argument("--cell-libs", required=True, help="folder of the cell library's Liberty files")
    parser.add_argument("--sram-lib", action="append", default=[], help="SRAM Liberty, once each")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    check = Check()
    os.makedirs(args.work, exist_ok=True)
    views = args.views
    here = os.path.dirname(os.path.abspath(__file__))
    timer = shlex.split(args.timer)

    missing = [name for name in views_expected()
               if not os.path.isfile(os.path.join(views, name)) or os.path.getsize(os.path.join(views, name)) == 0]
    check.result("files", not missing, "missing or empty: " + ", ".join(missing) if missing else
                 "%d views present" % len(views_expected()))

    gds = os.path.join(views, "e5acq.gds")
    if os.path.isfile(gds):
        same = subprocess.run(["cmp", "-s", gds, args.source_gds]).returncode == 0
        check.result("gds", same, "the same bytes as %s" % args.source_gds if same else "differs from " + args.source_gds)
    if not missing:
        check_netlists(check, views, args.source_netlist)

    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(views, "e5acq_%s_%s.sdc" % (mode, corner))
            if os.path.isfile(path):
                check_sdc(check, path)

    lef = os.path.join(views, "e5acq.lef")
    if os.path.isfile(lef):
        try:
            check_lef(check, lef, args.def_path, KEEPOUT)
        except (RuntimeError, AttributeError, ValueError, KeyError) as error:
            check.result("lef", False, "could not be read: %s" % error)

    # Timing sessions: the netlist flat in every mode and corner, the model in a wrapper
    def libs(corner):
        return [os.path.join(args.cell_libs, "sky130_fd_sc_hd__%s.lib" % CORNERS[corner])] + args.sram_lib

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            sessions[("flat", mode, corner)] = {
                "CHECK_LIBS": " ".join(libs(corner)),
                "CHECK_VERILOG": os.path.join(views, "e5acq.v"),
                "CHECK_TOP": "e5acq",
                "CHECK_SPEF": os.path.join(views, "e5acq_%s.spef" % corner),
                "CHECK_SDC": os.path.join(views, "e5acq_%s_%s.sdc" % (mode, corner)),
            }
    if os.path.isfile(os.path.join(views, "e5acq.v")):
        wrapper(os.path.join(views, "e5acq.v"), os.path.join(args.work, "e5acq_top.v"))
    for corner in CORNERS:
        sdc = os.path.join(views, "e5acq_func_%s.sdc" % corner)
        boundary = os.path.join(args.work, "boundary_func_%s.sdc" % corner)
        if os.path.isfile(sdc):
            boundary_sdc(sdc, boundary)
        sessions[("model", "func", corner)] = {
            "CHECK_LIBS": " ".join(libs(corner) + [os.path.join(views, "e5acq_%s.lib" % corner)]),
            "CHECK_VERILOG": os.path.join(args.work, "e5acq_top.v"),
            "CHECK_TOP": "e5acq_top",
            "CHECK_SPEF": "",
            "CHECK_SDC": boundary,
        }

    def run(key):
        env = dict(os.environ, **sessions[key])
        stem = os.path.join(args.work, "_".join(key))
        env["CHECK_OUT"] = stem + ".tsv"
        if os.path.exists(env["CHECK_OUT"]):
            os.remove(env["CHECK_OUT"])
        inputs = [env["CHECK_VERILOG"], env["CHECK_SDC"]] + env["CHECK_LIBS"].split() + \
            ([env["CHECK_SPEF"]] if env["CHECK_SPEF"] else [])
        absent = [path for path in inputs if not os.path.isfile(path)]
        if absent:
            return key, "missing " + ", ".join(absent), None
        error = run_session(timer, os.path.join(here, "check_handoff_timing.tcl"), env, stem + ".log", args.timeout)
        if error:
            return key, error, None
        figures = read_timing(env["CHECK_OUT"])
        log = open(stem + ".log").read()
        after = log[log.find("Reading the SDC"):] if "Reading the SDC" in log else log
        warnings = [line.strip() for line in after.splitlines() if re.search(r"WARNING|not found|matches nothing", line)]
        if warnings:
            return key, "the SDC did not read cleanly: " + warnings[0], figures
        return key, None, figures

    timing = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for key, error, figures in pool.map(run, sessions):
            label = "session:" + ":".join(key)
            if error:
                check.result(label, False, error)
                continue
            unannotated = figures.get("unannotated", 0)
            if key[0] == "flat" and unannotated:
                check.result(label, False, "%d drivers without parasitics" % unannotated)
                continue
            timing[key] = figures

    # Worst setup and hold of every mode and corner against sign-off
    try:
        report = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        report = None
        check.result("signoff-report", False, "could not be read: %s" % error)
    if report is not None:
        for mode in MODES:
            for corner, (side, figure) in [(c, f) for c in CORNERS for f in (("max", "setup"), ("min", "hold"))]:
                key = "%s_slack_%s_%s_ns" % (figure, mode, CORNERS[corner])
                label = "%s:%s:%s" % (figure, mode, CORNERS[corner])
                if ("flat", mode, corner) not in timing:
                    check.result(label, False, "no timing of the views")
                    continue
                if key not in report:
                    check.result(label, False, "sign-off report has no %s" % key)
                    continue
                ours = timing[("flat", mode, corner)]["worst_" + side]
                difference = ours - report[key]
                check.result(label, abs(difference) <= SIGNOFF,
                             "hand-off %.3f ns, sign-off %.3f ns, difference %+.3f (tolerance %.3f)"
                             % (ours, report[key], difference, SIGNOFF))

    # Hand-off SDC against the project's SDC, port by port
    for mode in MODES:
        for corner in CORNERS:
            label = "budgets:%s:%s" % (mode, corner)
            record = os.path.join(args.records, "ports_%s_%s.tsv" % (mode, corner))
            if ("flat", mode, corner) not in timing or not os.path.isfile(record):
                check.result(label, False, "no timing of the views or no record %s" % record)
                continue
            recorded = read_timing(record)
            reference = recorded["ports"]
            spread = max(late - early for early, late in recorded["clocks"].values())
            bounds = {"input": (-ROUNDING, ROUNDING), "output": (-spread - ROUNDING, ROUNDING)}
            misses, worst = compare_ports(reference, timing[("flat", mode, corner)]["ports"], bounds)
            check.result(label, not misses and reference,
                         "; ".join(misses[:4]) if misses else
                         "%d ports, largest difference %.3f ns (inputs %.3f, outputs -%.3f to +%.3f)"
                         % (len(reference), worst, ROUNDING, spread + ROUNDING, ROUNDING))

    # Timing model against flat timing, port by port
    for corner in CORNERS:
        label = "model:%s" % corner
        if ("flat", "func", corner) not in timing or ("model", "func", corner) not in timing:
            check.result(label, False, "no timing of the netlist or of the model")
            continue
        budgets = budget_ports(os.path.join(args.work, "boundary_func_%s.sdc" % corner), os.path.join(views, "e5acq.v"))
        flat = {port: slacks for port, slacks in timing[("flat", "func", corner)]["ports"].items() if port in budgets}
        misses, worst = compare_ports(flat, timing[("model", "func", corner)]["ports"],
                                      {"input": (-MODEL, MODEL), "output": (-MODEL, MODEL)})
        check.result(label, not misses and flat,
                     "; ".join(misses[:4]) if misses else
                     "%d ports, largest difference %.3f ns (tolerance %.3f)" % (len(flat), worst, MODEL))

    print("handoff-check: %d passed, %d failed" % (check.count - check.failures, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
