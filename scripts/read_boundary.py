#!/usr/bin/env python3
"""Nets on which one unit's own logic reads given registers in a routed netlist.

Release 1.5 masks some registers for one unit alone while abort_request is high: the sequencer
state for the command decoder, and select_done and window_ready for the sequencer. This lists every
net that carries a function of those registers and loads logic that serves the unit's registers
only, with those loads and the net's value when every listed register is 0, so that the revision
can put one gate on each.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fault_sites import Failure, evaluate, read_library, read_netlist  # noqa: E402

UNIT = re.compile(r"(u_\w+)\.")


def fail(message):
    raise SystemExit(f"read_boundary: FAIL: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--source", action="append", required=True, help="register read, e.g. u_seq_ctrl.state[0]")
    parser.add_argument("--unit", required=True, help="instance prefix of the reading unit, e.g. u_cmd_dec")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        library = read_library(args.liberty)
        netlist = read_netlist(args.netlist, library)
    except Failure as error:
        fail(error)

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        cell = library[master]
        for pin, net in connections.items():
            if pin in cell.outputs:
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # Clock gates sample their enable, so they end a path as registers do
    def is_logic(name):
        cell = library[netlist.instances[name][0]]
        return cell.kind == "comb" and cell.outputs != ["GCLK"]

    def unit_of(name):
        match = UNIT.match(name)
        return match.group(1) if match else None

    # Each register must be read through Q alone, so that its value is the register's own
    source_nets = []
    for register in args.source:
        matches = [name for name in netlist.instances if name.startswith(register + "$")]
        if len(matches) != 1:
            fail(f"{len(matches)} registers named {register}")
        master, connections = netlist.instances[matches[0]]
        outputs = [pin for pin in library[master].outputs if pin in connections]
        if outputs != ["Q"]:
            fail(f"{register} is read through {outputs}, not Q alone")
        source_nets.append(connections["Q"])

    def output_nets(name):
        master, connections = netlist.instances[name]
        return [connections[pin] for pin in library[master].outputs if pin in connections]

    # Logic in the fan-out of the registers, and the endpoints that each of its cells reaches
    reached = set()
    front = list(source_nets)
    while front:
        net = front.pop()
        for name, _ in sinks[net]:
            if name not in reached and is_logic(name):
                reached.add(name)
                front.extend(output_nets(name))

    ends = {}
    port_nets = set(netlist.port_nets.values())

    def endpoints(name):
        if name in ends:
            return ends[name]
        if not is_logic(name):
            unit = unit_of(name)
            if unit is None:
                fail(f"{name} reads the registers and belongs to no unit")
            ends[name] = {unit}
            return ends[name]
        ends[name] = set()
        found = set()
        for net in output_nets(name):
            if net in port_nets:
                found.add("port")
            for sink, _ in sinks[net]:
                found |= endpoints(sink)
        ends[name] = found
        return found

    sys.setrecursionlimit(200000)
    own = {name for name in reached if endpoints(name) == {args.unit}}
    unit_registers = {name for name in netlist.instances if unit_of(name) == args.unit and not is_logic(name)}

    # Leaves of a net's logic cone, and its value when every listed register is 0
    def leaves(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or not is_logic(driver[0]):
            return {net}
        found = set()
        master, connections = netlist.instances[driver[0]]
        for pin in library[master].inputs:
            found |= leaves(connections[pin], seen)
        return found

    def value(net, values):
        if net in values:
            return values[net]
        name, pin = drivers[net]
        master, connections = netlist.instances[name]
        inputs = {input_pin: value(connections[input_pin], values) for input_pin in library[master].inputs}
        values[net] = evaluate(library[master].functions[pin], inputs)
        return values[net]

    # Scan pins are left out, since the registers reach a scan input only through the chain
    boundary = collections.defaultdict(list)
    for name in sorted(own | unit_registers):
        master, connections = netlist.instances[name]
        for pin in library[master].inputs:
            net = connections.get(pin)
            if net is None or pin in (library[master].scan_in, library[master].scan_enable):
                continue
            driver = drivers.get(net)
            if driver is not None and driver[0] in own:
                continue
            if net in source_nets or (driver is not None and driver[0] in reached):
                boundary[net].append(f"{name}/{pin}")

    # A net that also reads other signals must still be constant with the registers at 0, tried for
    # every value of those signals
    lines = []
    for net, pins in sorted(boundary.items()):
        others = sorted(leaves(net, set()) - set(source_nets))
        if len(others) > 16:
            fail(f"{net} reads the registers together with {len(others)} other signals")
        values = set()
        for assignment in range(1 << len(others)):
            known = {source: 0 for source in source_nets}
            known.update({other: (assignment >> bit) & 1 for bit, other in enumerate(others)})
            values.add(value(net, known))
        if len(values) != 1:
            fail(f"{net} reads the registers together with {others[:3]} and is not constant with them at 0")
        lines.append(f"{net} {values.pop()} {' '.join(pins)}")
    if not lines:
        fail(f"{args.unit} reads none of the registers")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"read_boundary: {len(lines)} nets, {sum(len(pins) for pins in boundary.values())} pins of {args.unit}, "
          f"{len(own)} cells of {args.unit} alone behind them")
    for line in lines:
        print(f"  {line}")


if __name__ == "__main__":
    main()
