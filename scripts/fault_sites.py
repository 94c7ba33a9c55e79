#!/usr/bin/env python3
"""Stuck-at sites of a netlist change that no scan flop controls or observes: a pin's site is lost unless ports and
scan flops can set its net to the opposite value and gates whose other inputs can be set carry the fault to a scan
flop or an output port, and every pin of a non-scan flop is lost."""

import argparse
import collections
import itertools
import re
import sys


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\r?\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def parse_liberty(path):
    """The library as nested groups: (type, arguments, attributes, subgroups)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token[0] != "\\"]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][token] = " ".join(word.strip('"') for word in tokens[index + 2:end])
            index = end
        elif following == "(":
            end = index + 2
            arguments, word = [], ""
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] == ",":
                    arguments.append(word)
                    word = ""
                else:
                    word += tokens[end].strip('"')
                end += 1
            if end == len(tokens):
                raise Failure(f"{path}: unclosed ( after {token}")
            if word or arguments:
                arguments.append(word)
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                end += 1
            index = end
        else:
            raise Failure(f"{path}: cannot parse near '{token} {following}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces at the end")
    return root


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    """A Liberty boolean function as a nested tuple."""
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise Failure(f"cannot parse function '{text}'")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {"at": 0}

    def peek():
        return tokens[state["at"]] if state["at"] < len(tokens) else None

    def take():
        token = peek()
        state["at"] += 1
        return token

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise Failure(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"cannot parse function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


class Cell:
    """What the count needs of one library cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = None
        self.scan_in = self.scan_enable = None
        self.next_state = None
        self.state = set()
        self.latch_data = None


def bus_bits(group, types):
    """Bit names of a bus pin, in the order that a concatenation fills them."""
    kind = types.get(group[2].get("bus_type", ""))
    if kind is None:
        raise Failure(f"bus {group[1][0]} has no known bus_type")
    first, last = kind
    step = -1 if first > last else 1
    return [f"{group[1][0]}[{bit}]" for bit in range(first, last + step, step)]


def read_library(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root[3]:
            types = {}
            for group in library[3]:
                if group[0] == "type":
                    types[group[1][0]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
            for group in library[3]:
                if group[0] == "cell" and group[1][0] not in cells:
                    cells[group[1][0]] = describe_cell(group, types)
    if not cells:
        raise Failure("no cells read from the Liberty files")
    return cells


def describe_cell(group, types):
    cell = Cell(group[1][0])
    subgroups = {}
    for child in group[3]:
        subgroups.setdefault(child[0], []).append(child)
    pins = []
    for child in subgroups.get("pin", []):
        pins.append((child[1][0], child))
    buses = {}
    for child in subgroups.get("bus", []):
        buses[child[1][0]] = bus_bits(child, types)
        for bit in buses[child[1][0]]:
            pins.append((bit, child))
    cell.buses = buses
    cell.power = {child[1][0] for child in subgroups.get("pg_pin", [])}
    for name, pin in pins:
        direction = pin[2].get("direction")
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
            if "function" in pin[2]:
                cell.functions[name] = parse_function(pin[2]["function"])
            if "three_state" in pin[2]:
                cell.kind = "unsupported"
        elif direction == "inout":
            cell.kind = "unsupported"
    pin_attributes = {name: pin[2] for name, pin in pins}

    if cell.kind == "unsupported":
        return cell
    if not cell.outputs:
        cell.kind = "passive"
    elif "clock_gating_integrated_cell" in group[2]:
        # The gating latch is taken as open: GCLK follows CLK while the enable or the test pin is high
        clock = [pin for pin in cell.inputs if pin_attributes[pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in cell.inputs if pin_attributes[pin].get("clock_gate_enable_pin") == "true"
                   or pin_attributes[pin].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables or len(cell.outputs) != 1:
            raise Failure(f"{cell.name}: clock gate pins not recognized")
        enable = ("var", enables[0])
        for pin in enables[1:]:
            enable = ("or", enable, ("var", pin))
        cell.functions = {cell.outputs[0]: ("and", ("var", clock[0]), enable)}
        cell.kind = "comb"
    elif "ff" in subgroups or "ff_bank" in subgroups:
        flop = subgroups.get("ff", subgroups.get("ff_bank"))[0]
        cell.kind = "flop"
        cell.state = set(flop[1])
        cell.next_state = parse_function(flop[2]["next_state"])
        test = subgroups.get("test_cell", [])
        if test:
            for child in test[0][3]:
                if child[0] == "pin":
                    role = child[2].get("signal_type")
                    if role == "test_scan_in":
                        cell.scan_in = child[1][0]
                    elif role == "test_scan_enable":
                        cell.scan_enable = child[1][0]
            if not cell.scan_in or not cell.scan_enable:
                raise Failure(f"{cell.name}: test cell without scan-in or scan-enable pin")
    elif "latch" in subgroups:
        latch = subgroups["latch"][0]
        cell.kind = "latch"
        cell.state = set(latch[1])
        cell.latch_data = latch[2].get("data_in")
    elif all(output in cell.functions for output in cell.outputs):
        constant = all(cell.functions[output][0] == "const" for output in cell.outputs)
        cell.kind = "tie" if constant else "comb"
    else:
        cell.kind = "blackbox"

    # A gate's function may use only its inputs
    if cell.kind == "comb":
        for output, tree in cell.functions.items():
            unknown = variables(tree) - set(cell.inputs)
            if unknown:
                raise Failure(f"{cell.name}/{output}: function uses {sorted(unknown)}")
    return cell


# Netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                           re.S)
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
UNSUPPORTED = {"reg", "always", "initial", "generate", "function", "task", "parameter", "localparam", "defparam"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # The constant, then a port, then the smaller name names the set, so that both netlists agree
        rank = lambda net: (not net.startswith("1'b"), net not in self.ports, net)
        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base in "sS":
        base, digits = digits[0], digits[1:]
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("z", "x").replace("?", "x")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


def read_netlist(path, library):
    try:
        return parse_netlist(path, library)
    except (IndexError, ValueError) as error:
        raise Failure(f"{path}: cannot parse ({error.__class__.__name__}: {error})")


def parse_netlist(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist(path)
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, expected one flat module")
    ranges = {}
    at = modules[0] + 2

    def expect(token):
        nonlocal at
        if at >= len(tokens) or tokens[at] != token:
            found = tokens[at] if at < len(tokens) else "the end"
            raise Failure(f"{path}: expected '{token}' near token {at}, found '{found}'")
        at += 1

    def identifier(token):
        if token[0] == "\\":
            return token[1:]
        if not IDENTIFIER.fullmatch(token):
            raise Failure(f"{path}: expected a name near token {at}, found '{token}'")
        return token

    def bits_of(name, selection=None):
        if selection is not None:
            return [f"{name}[{bit}]" for bit in selection]
        if name in ranges:
            first, last = ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def expression():
        """Bits of a net expression, most significant first."""
        nonlocal at
        token = tokens[at]
        if token == "{":
            at += 1
            bits = []
            while True:
                bits += expression()
                if tokens[at] == "}":
                    at += 1
                    return bits
                expect(",")
        if "'" in token:
            at += 1
            return constant_bits(token)
        token = identifier(token)
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            first = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                last = int(tokens[at + 3])
                at += 5
                if tokens[at - 1] != "]":
                    raise Failure(f"{path}: cannot parse a part select of {token}")
                step = -1 if first > last else 1
                return bits_of(token, range(first, last + step, step))
            at += 3
            if tokens[at - 1] != "]":
                raise Failure(f"{path}: cannot parse a bit select of {token}")
            return [f"{token}[{first}]"]
        return bits_of(token)

    # Port list
    expect("(")
    listed = []
    while tokens[at] != ")":
        if tokens[at] != ",":
            listed.append(identifier(tokens[at]))
        at += 1
    expect(")")
    expect(";")

    while at < len(tokens) and tokens[at] != "endmodule":
        keyword = tokens[at]
        if keyword in DECLARATIONS:
            at += 1
            if tokens[at] in ("wire", "reg") and keyword in ("input", "output", "inout"):
                at += 1
            span = None
            if tokens[at] == "[":
                span = (int(tokens[at + 1]), int(tokens[at + 3]))
                expect("[")
                at += 3
                expect("]")
            while True:
                name = identifier(tokens[at])
                at += 1
                if span:
                    ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    if keyword == "inout":
                        raise Failure(f"{path}: inout port {name} is not supported")
                    for bit in bits_of(name):
                        netlist.ports[bit] = keyword
                if keyword in ("supply0", "supply1"):
                    for bit in bits_of(name):
                        netlist.join(bit, "1'b0" if keyword == "supply0" else "1'b1")
                if tokens[at] == ";":
                    at += 1
                    break
                expect(",")
        elif keyword == "assign":
            at += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.join(target, source)
        elif keyword in UNSUPPORTED:
            raise Failure(f"{path}: '{keyword}' in a netlist is not supported")
        else:
            master = identifier(keyword)
            name = identifier(tokens[at + 1])
            at += 2
            if master not in library:
                raise Failure(f"{path}: instance {name} of unknown cell {master}")
            cell = library[master]
            if cell.kind == "unsupported":
                raise Failure(f"{path}: instance {name} of {master}, whose three-state or inout pins are not supported")
            expect("(")
            connections = {}
            while tokens[at] != ")":
                if tokens[at] != ".":
                    raise Failure(f"{path}: {name}: only named connections are supported")
                pin = tokens[at + 1]
                at += 2
                expect("(")
                bits = [] if tokens[at] == ")" else expression()
                expect(")")
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if bits and len(bits) != len(names):
                        raise Failure(f"{path}: {name}.{pin} has {len(bits)} bits, the cell {len(names)}")
                    connections.update(zip(names, bits))
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(bits) > 1:
                        raise Failure(f"{path}: {name}.{pin} is one bit, connected to {len(bits)}")
                    if bits:
                        connections[pin] = bits[0]
                elif pin not in cell.power:
                    raise Failure(f"{path}: {name}: cell {master} has no pin {pin}")
                if tokens[at] == ",":
                    at += 1
            expect(")")
            expect(";")
            if name in netlist.instances:
                raise Failure(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, connections)
    if at >= len(tokens):
        raise Failure(f"{path}: no endmodule")
    declared = {port.split("[")[0] for port in netlist.ports}
    for port in listed:
        if port not in declared:
            raise Failure(f"{path}: port {port} has no direction")

    # Canonical nets
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            connections[pin] = netlist.find(net)
    netlist.port_nets = {port: netlist.find(port) for port in netlist.ports}
    return netlist


# Analysis

ZERO, ONE, BOTH = 1, 2, 3


class Analysis:
    """Which values ports and scan flops can force on each net, and which pins a scan flop or port observes."""

    def __init__(self, netlist, library, constants):
        self.netlist = netlist
        self.library = library
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.observed_ports = collections.defaultdict(list)
        self.scan = set()
        self.chain_latches = set()
        self.chains = 0
        self.cache = {}
        instances = netlist.instances

        for name, (master, connections) in instances.items():
            cell = library[master]
            for pin, net in connections.items():
                if pin in cell.outputs:
                    self.drivers[net].append((name, pin))
                else:
                    self.sinks[net].append((name, pin))
        for port, direction in netlist.ports.items():
            net = netlist.port_nets[port]
            if direction == "input":
                self.drivers[net].append(("PORT", port))
            else:
                self.observed_ports[net].append(port)
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 or (drivers and net.startswith("1'b")):
                raise Failure(f"{netlist.path}: net {net} has drivers {drivers[:4]}")

        # Chains: from each scan-in port through buffers, inverters and lockup latches to a scan-in pin,
        # then on from that flop's outputs. A scan flop that no chain reaches counts as a non-scan flop.
        ends = set()
        frontier = [netlist.port_nets[port] for port in netlist.ports
                    if netlist.ports[port] == "input" and port.startswith("scan_in")]
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            ends.update(port for port in self.observed_ports.get(net, []) if port.startswith("scan_out"))
            for name, pin in self.sinks.get(net, []):
                master, connections = instances[name]
                cell = library[master]
                following = []
                if cell.kind == "flop" and pin == cell.scan_in:
                    enable = connections.get(cell.scan_enable)
                    if enable is None or enable.startswith("1'b"):
                        continue
                    self.scan.add(name)
                    following = list(cell.outputs)
                elif cell.kind == "latch" and pin == cell.latch_data:
                    self.chain_latches.add(name)
                    following = list(cell.outputs)
                elif cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    following = list(cell.outputs)
                for output in following:
                    target = connections.get(output)
                    if target and target not in seen:
                        seen.add(target)
                        frontier.append(target)
        self.chains = len(ends)

        self.control(constants)
        self.observe()

    def constant(self, net):
        if net.startswith("1'b"):
            return True
        return any(name != "PORT" and self.library[self.netlist.instances[name][0]].kind == "tie"
                   for name, _ in self.drivers.get(net, []))

    # Forcible values

    def net_value(self, net):
        if net is None:
            return 0
        return self.values.get(net, 0)

    def control(self, constants):
        netlist, library, instances = self.netlist, self.library, self.netlist.instances
        values = {"1'b0": ZERO, "1'b1": ONE}
        for port, direction in netlist.ports.items():
            if direction == "input":
                net = netlist.port_nets[port]
                values[net] = constants.get(port, BOTH)
        for name, (master, connections) in instances.items():
            cell = library[master]
            if cell.kind == "tie":
                for output in cell.outputs:
                    if output in connections:
                        values[connections[output]] = ONE if cell.functions[output][1] else ZERO
            elif name in self.scan or name in self.chain_latches:
                for output in cell.outputs:
                    if output in connections:
                        values[connections[output]] = BOTH
        self.values = values

        # Gates, until nothing grows
        queue = collections.deque(name for name, (master, _) in instances.items() if library[master].kind == "comb")
        queued = set(queue)
        while queue:
            name = queue.popleft()
            queued.discard(name)
            master, connections = instances[name]
            cell = library[master]
            masks = tuple(self.net_value(connections.get(pin)) for pin in cell.inputs)
            for output in cell.outputs:
                net = connections.get(output)
                if net is None:
                    continue
                value = self.forcible(cell, output, masks)
                if value & ~values.get(net, 0):
                    values[net] = values.get(net, 0) | value
                    for sink, _ in self.sinks.get(net, []):
                        if library[instances[sink][0]].kind == "comb" and sink not in queued:
                            queued.add(sink)
                            queue.append(sink)

    def choices(self, masks):
        """Per input, the values that can be forced on it, or None where it is left unknown."""
        options = []
        for mask in masks:
            if mask == BOTH:
                options.append((0, 1))
            elif mask == ZERO:
                options.append((0,))
            elif mask == ONE:
                options.append((1,))
            else:
                options.append((None,))
        return options

    def outcomes(self, tree, inputs, assignment):
        """Values of a function over every value of the inputs left unknown."""
        unknown = [pin for pin, value in zip(inputs, assignment) if value is None]
        known = {pin: value for pin, value in zip(inputs, assignment) if value is not None}
        results = set()
        for values in itertools.product((0, 1), repeat=len(unknown)):
            known.update(zip(unknown, values))
            results.add(evaluate(tree, known))
        return results

    def forcible(self, cell, output, masks):
        key = ("force", cell.name, output, masks)
        if key not in self.cache:
            tree = cell.functions[output]
            value = 0
            for assignment in itertools.product(*self.choices(masks)):
                results = self.outcomes(tree, cell.inputs, assignment)
                if len(results) == 1:
                    value |= ONE if results.pop() else ZERO
            self.cache[key] = value
        return self.cache[key]

    def sensitized(self, tree, inputs, masks, pin):
        """True when some forcible values of the other inputs pass both values of pin to the output."""
        key = ("pass", id(tree), tuple(inputs), masks, pin)
        if key not in self.cache:
            found = False
            others = [index for index, name in enumerate(inputs) if name != pin]
            options = self.choices([masks[index] for index in others])
            for assignment in itertools.product(*options):
                full = dict(zip([inputs[index] for index in others], assignment))
                low = self.outcomes(tree, inputs, [0 if name == pin else full[name] for name in inputs])
                high = self.outcomes(tree, inputs, [1 if name == pin else full[name] for name in inputs])
                if len(low) == 1 and len(high) == 1 and low != high:
                    found = True
                    break
            self.cache[key] = found
        return self.cache[key]

    # Observed pins

    def observe(self):
        netlist, library, instances = self.netlist, self.library, self.netlist.instances
        observed_pins = set()
        observed_nets = set(self.observed_ports)
        frontier = list(observed_nets)

        def mark(name, pin):
            if (name, pin) in observed_pins:
                return
            observed_pins.add((name, pin))
            net = instances[name][1].get(pin)
            if net is not None and net not in observed_nets:
                observed_nets.add(net)
                frontier.append(net)

        # Capture points: a scan flop's data pins through its next state, with the state loaded by the
        # chain. The chain test sees its scan-in, clock and reset pins, and scan enable stuck at 0.
        self.shifted = set()
        for name in self.scan:
            master, connections = instances[name]
            cell = library[master]
            inputs = list(cell.inputs) + sorted(cell.state)
            masks = tuple(self.net_value(connections.get(pin)) for pin in cell.inputs) + (BOTH,) * len(cell.state)
            used = variables(cell.next_state)
            self.shifted.add((name, cell.scan_enable))
            for pin in cell.inputs:
                if pin not in used or pin == cell.scan_in or self.sensitized(cell.next_state, inputs, masks, pin):
                    mark(name, pin)
        for name in self.chain_latches:
            master, connections = instances[name]
            for pin in library[master].inputs:
                mark(name, pin)

        # Back through gates whose other inputs can be set
        while frontier:
            net = frontier.pop()
            for name, output in self.drivers.get(net, []):
                if name == "PORT":
                    continue
                observed_pins.add((name, output))
                master, connections = instances[name]
                cell = library[master]
                if cell.kind != "comb":
                    continue
                masks = tuple(self.net_value(connections.get(pin)) for pin in cell.inputs)
                for pin in cell.inputs:
                    if (name, pin) not in observed_pins and \
                            self.sensitized(cell.functions[output], cell.inputs, masks, pin):
                        mark(name, pin)
        self.observed_pins = observed_pins

    # Sites

    def sites(self, name):
        """Each site of an instance with the reason it is lost, or None where it is covered."""
        master, connections = self.netlist.instances[name]
        cell = self.library[master]
        sequential = cell.kind in ("flop", "latch") and name not in self.scan and name not in self.chain_latches
        result = []
        for pin in cell.inputs + cell.outputs:
            value = self.net_value(connections.get(pin))
            for stuck, needed in ((0, ONE), (1, ZERO)):
                observed = (name, pin) in self.observed_pins or (stuck == 0 and (name, pin) in self.shifted)
                if sequential:
                    reason = "non-scan"
                elif cell.kind == "blackbox":
                    reason = "black box"
                elif not value & needed and not observed:
                    reason = "neither"
                elif not value & needed:
                    reason = "control"
                elif not observed:
                    reason = "observe"
                else:
                    reason = None
                result.append((pin, stuck, reason))
        return result


# Counting

def counted(cell):
    """Cells whose pins enter the total: fill, tap, decap, antenna diodes, tie cells and macros are left out."""
    return cell.kind in ("comb", "flop", "latch")


def change_cells(new, old, library, spare_prefix):
    added, spares, released, removed = [], [], [], []
    for name, (master, connections) in new.instances.items():
        if not counted(library[master]):
            continue
        if name not in old.instances:
            added.append(name)
            continue
        old_master, old_connections = old.instances[name]
        if old_master != master or old_connections != connections:
            (spares if name.startswith(spare_prefix) else released).append(name)
    for name, (master, _) in old.instances.items():
        if name not in new.instances:
            removed.append((name, master))
    return added, spares, released, removed


def logic_cells(netlist, library, analysis, spare_prefix, change):
    """Counted cells, less the spares whose inputs all stay on constants."""
    cells = []
    for name, (master, connections) in netlist.instances.items():
        cell = library[master]
        if not counted(cell):
            continue
        if name.startswith(spare_prefix) and name not in change:
            nets = [connections.get(pin) for pin in cell.inputs]
            if all(net is not None and analysis.constant(net) for net in nets):
                continue
        cells.append(name)
    return cells


def kind_name(master):
    return master.replace("sky130_fd_sc_hd__", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the changed netlist")
    parser.add_argument("reference", help="the released netlist that the change starts from")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell in the netlists")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held during test, as test_mode=1")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare cells; spares left unused stay out of the total")
    parser.add_argument("--max-share", type=float, help="fail when the bound is over this share of the total, in %%")
    parser.add_argument("--list", metavar="FILE", help="write every lost site into FILE, - for the output")
    args = parser.parse_args()

    try:
        constants = {}
        for item in args.constant:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Failure(f"--constant {item}: the value must be 0 or 1")
            constants[port] = ONE if value == "1" else ZERO

        library = read_library(args.liberty)
        new = read_netlist(args.netlist, library)
        old = read_netlist(args.reference, library)
        for port in constants:
            if new.ports.get(port) != "input":
                raise Failure(f"--constant: {args.netlist} has no input port {port}")

        added, spares, released, removed = change_cells(new, old, library, args.spare_prefix)
        change = added + spares + released
        if not change:
            raise Failure(f"no cell of {args.netlist} is added or reconnected against {args.reference}")

        after = Analysis(new, library, constants)
        before = Analysis(old, library, constants)
        for analysis, path in ((after, args.netlist), (before, args.reference)):
            if not analysis.scan or not analysis.chains:
                raise Failure(f"{path}: no scan chain traced from a scan_in port")

        # Block total: every counted cell but the spares still tied
        change_set = set(change)
        total_cells = logic_cells(new, library, after, args.spare_prefix, change_set)
        total = sum(len(after.sites(name)) for name in total_cells)
        if total == 0:
            raise Failure(f"{args.netlist}: no logic cell counted")
        block_after = sum(1 for name in total_cells for site in after.sites(name) if site[2])
        reference_cells = logic_cells(old, library, before, args.spare_prefix, set())
        reference_total = sum(len(before.sites(name)) for name in reference_cells)
        block_before = sum(1 for name in reference_cells for site in before.sites(name) if site[2])
        if reference_total == 0:
            raise Failure(f"{args.reference}: no logic cell counted")
        reference_cells_set = set(reference_cells)
        flops = [name for name in total_cells if library[new.instances[name][0]].kind == "flop"]
        non_scan = [name for name in flops if name not in after.scan]
        latches = [name for name in total_cells if library[new.instances[name][0]].kind == "latch"]

        # Lost sites on the change's cells
        lost = []
        change_sites = 0
        lost_before = 0
        kinds = collections.defaultdict(lambda: [0, 0, 0])
        for name in sorted(change):
            master = new.instances[name][0]
            sites = after.sites(name)
            change_sites += len(sites)
            kinds[kind_name(master)][0] += 1
            kinds[kind_name(master)][1] += len(sites)
            earlier = {}
            if name in reference_cells_set and old.instances[name][0] == master:
                earlier = {(pin, stuck): reason for pin, stuck, reason in before.sites(name)}
            for pin, stuck, reason in sites:
                if reason:
                    lost.append((name, master, pin, stuck, reason))
                    kinds[kind_name(master)][2] += 1
                    lost_before += bool(earlier.get((pin, stuck)))

        # Released sites that the change takes out of test, and the ones it brings in
        taken, brought = [], 0
        for name in total_cells:
            if name in change_set or name not in old.instances:
                continue
            for (pin, stuck, reason), (_, _, reason_before) in zip(after.sites(name), before.sites(name)):
                if reason and not reason_before:
                    taken.append((name, new.instances[name][0], pin, stuck, reason))
                elif reason_before and not reason:
                    brought += 1
    except Failure as error:
        print(f"fault_sites: FAIL: {error}", file=sys.stderr)
        return 1

    bound = len(lost) + len(taken)
    share = 100.0 * bound / total
    reasons = collections.Counter(item[4] for item in lost + taken)
    print(f"netlist      {args.netlist}")
    print(f"reference    {args.reference}")
    print(f"constants    {' '.join(args.constant) or 'none'}")
    print(f"scan flops   {len(after.scan)} on {after.chains} chains, {len(after.chain_latches)} lockup latches")
    print(f"non-scan     {len(non_scan)} flops, {len(latches) - len(after.chain_latches)} latches off the chains: "
          f"{' '.join(sorted(non_scan)[:8]) or 'none'}")
    removed_kinds = collections.Counter(kind_name(master) for _, master in removed)
    print(f"change       {len(change)} cells: {len(added)} added, {len(spares)} spares and "
          f"{len(released)} released cells reconnected or resized; {len(removed)} removed "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(removed_kinds.items())) or 'none'})")
    print()
    print(f"{'cell':16} {'count':>6} {'sites':>6} {'lost':>6}")
    for kind, (count, sites, lost_sites) in sorted(kinds.items()):
        print(f"{kind:16} {count:>6} {sites:>6} {lost_sites:>6}")
    print(f"{'change':16} {len(change):>6} {change_sites:>6} {len(lost):>6}")
    print()
    print(f"block total           {total} sites on {len(total_cells)} cells")
    print(f"lost on the change    {len(lost)} of its {change_sites} sites, {lost_before} of them lost in the reference too")
    print(f"released sites lost   {len(taken)} (and {brought} released sites brought into test)")
    print(f"block lost, same rule reference {block_before} of {reference_total} "
          f"({100.0 * block_before / reference_total:.3f}%), changed {block_after} of {total} "
          f"({100.0 * block_after / total:.3f}%)")
    print(f"lost by reason        " + ", ".join(f"{reason} {reasons[reason]}" for reason in
                                                ("non-scan", "control", "observe", "neither", "black box")))
    print(f"Fault-site bound: {bound} of {total} sites, {share:.4f}%")
    if args.list:
        lines = [f"{'change' if name in change_set else 'released':9} {name}/{pin} stuck-at-{stuck} "
                 f"{kind_name(master)} {reason}" for name, master, pin, stuck, reason in lost + taken]
        if args.list == "-":
            print()
            print("\n".join(lines))
        else:
            with open(args.list, "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
    if args.max_share is not None and share > args.max_share:
        print(f"FAIL: the bound {share:.4f}% is over the limit of {args.max_share:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
