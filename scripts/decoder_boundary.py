#!/usr/bin/env python3
"""Nets on which the command decoder's own logic reads the run state in a routed netlist.

Release 1.5 masks the run state for the decoder alone. This lists every net that carries a function
of the sequencer's state bits and loads logic that serves decoder registers only, with those loads
and the net's value when the state is idle, so that the revision can put one gate on each.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fault_sites import Failure, evaluate, read_library, read_netlist  # noqa: E402

STATE = ["u_seq_ctrl.state[0]", "u_seq_ctrl.state[1]"]
DECODER = re.compile(r"u_cmd_dec\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        library = read_library(args.liberty)
        netlist = read_netlist(args.netlist, library)
    except Failure as error:
        raise SystemExit(f"decoder_boundary: FAIL: {error}")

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

    state_nets = []
    for register in STATE:
        matches = [name for name in netlist.instances if name.startswith(register + "$")]
        if len(matches) != 1:
            raise SystemExit(f"decoder_boundary: FAIL: {len(matches)} registers named {register}")
        state_nets.append(netlist.instances[matches[0]][1]["Q"])

    def output_nets(name):
        master, connections = netlist.instances[name]
        return [connections[pin] for pin in library[master].outputs if pin in connections]

    # Logic in the fan-out of the state bits, and the endpoints that each of its cells reaches
    reached = set()
    front = list(state_nets)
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
            ends[name] = {"decoder" if DECODER.match(name) else "other"}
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
    own = {name for name in reached if endpoints(name) == {"decoder"}}
    decoder_registers = {name for name in netlist.instances
                         if DECODER.match(name) and not is_logic(name)}

    # Leaves of a net's logic cone, and its value when both state bits are 0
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

    # Scan pins are left out, since the state bits reach a decoder register's scan input only
    # through the chain
    boundary = collections.defaultdict(list)
    for name in sorted(own | (decoder_registers & set(ends))):
        master, connections = netlist.instances[name]
        for pin in library[master].inputs:
            net = connections.get(pin)
            if net is None or pin in (library[master].scan_in, library[master].scan_enable):
                continue
            driver = drivers.get(net)
            if driver is not None and driver[0] in own:
                continue
            if net in state_nets or (driver is not None and driver[0] in reached):
                boundary[net].append(f"{name}/{pin}")

    lines = []
    for net, pins in sorted(boundary.items()):
        cone = leaves(net, set())
        if not cone <= set(state_nets):
            other = sorted(cone - set(state_nets))[:3]
            raise SystemExit(f"decoder_boundary: FAIL: {net} reads the run state together with {other}")
        idle = value(net, {state_nets[0]: 0, state_nets[1]: 0})
        lines.append(f"{net} {idle} {' '.join(pins)}")
    if not lines:
        raise SystemExit("decoder_boundary: FAIL: the decoder reads no run state")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"decoder_boundary: {len(lines)} nets, {sum(len(pins) for pins in boundary.values())} decoder pins, "
          f"{len(own)} decoder-only cells behind them")
    for line in lines:
        print(f"  {line}")


if __name__ == "__main__":
    main()
