#!/usr/bin/env python3
"""Register count along every tile bus of the flat netlist.

  python3 scripts/bus_registers.py
  python3 scripts/bus_registers.py --top build/wcc/place.v --engine build/wcc_engine/place.v
  python3 scripts/bus_registers.py --top build/wcc/place.v --engine build/wcc_engine/place.v --mutate bypass

--mutate edits the top netlist in memory (bypass turns the station register of engine 2's forward
data bit 0 into a buffer, extra adds a register behind it, unknown gives it a cell type that no
Liberty file has, merge drives its output from engine 1's station register), or with table gives
the bus table's fwd2 row the wrong input slot at u_engine1, and that run must fail.

Every row of the bus table in the bus plan is held to the traced paths: the wires, the port
registers and station S1 on the path, the slot ports crossed at each engine, and the cycles.
"""

import argparse
import json
import os
import re
import sys
import time
from collections import deque

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(SCRIPT_DIR)
TOP = -1
SEARCH_LIMIT = 8

# register names in the flat top netlist, as synthesis names them after their outputs
FORWARD_LAUNCH = [
    (re.compile(r"^u_dispatch\.fwd_data\[(\d+)\]\[(\d+)\]$"), lambda match, width: (int(match[1]), int(match[2]))),
    (re.compile(r"^u_dispatch\.fwd_control\[(\d+)\]\[(\d+)\]$"), lambda match, width: (int(match[1]), int(match[2]))),
    (re.compile(r"^fwd\[(\d+)\]$"), lambda match, width: divmod(int(match[1]), width)),
]
RETURN_CAPTURE = {
    "data": "u_collect.port_data[{bit}]",
    "valid": "u_collect.port_valid",
    "last": "u_collect.port_last",
    "free": "u_dispatch.free_seen[{engine}]",
}


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\[ \t]*\r?\n|[{}();:,]|[^\s{}();:,"]+', re.S)
EXPRESSION_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*")


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path, "Liberty")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token[0] not in "/\\"]
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            stack[-1].attrs[token] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            index += 2
            args = []
            while index < count and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            raise CheckError(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


class CellInfo:
    __slots__ = ("name", "kind", "inputs", "outputs", "buses", "data", "clock", "inverting")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.data = []
        self.clock = None
        self.inverting = False


def load_library(path, cells):
    root = parse_liberty(path)
    for library in root.find("library"):
        bus_types = {}
        for group in library.find("type"):
            bus_types[group.args[0]] = (int(group.attrs.get("bit_from", 0)), int(group.attrs.get("bit_to", 0)))
        for group in library.find("cell"):
            cells[group.args[0]] = classify(group, bus_types)


def classify(group, bus_types):
    info = CellInfo(group.args[0])
    functions = {}
    clock_gate_clock = None
    scan_pins = set()
    for pin in group.find("pin"):
        name = pin.args[0]
        direction = pin.attrs.get("direction", "").strip('"')
        if direction == "input":
            info.inputs.add(name)
        elif direction == "output":
            info.outputs.add(name)
            if "function" in pin.attrs:
                functions[name] = pin.attrs["function"]
        if pin.attrs.get("clock_gate_clock_pin", "").strip('"') == "true":
            clock_gate_clock = name
        if pin.attrs.get("signal_type") in ("test_scan_in", "test_scan_enable"):
            scan_pins.add(name)
    for bus in group.find("bus"):
        name = bus.args[0]
        direction = bus.attrs.get("direction", "").strip('"')
        bounds = bus_types.get(bus.attrs.get("bus_type"))
        if bounds is None or direction not in ("input", "output"):
            raise CheckError(f"cell {info.name}: bus {name} has no type or direction")
        info.buses[name] = bounds
        low = min(bounds)
        high = max(bounds)
        for bit in range(low, high + 1):
            (info.inputs if direction == "input" else info.outputs).add(f"{name}[{bit}]")
    for test_cell in group.find("test_cell"):
        for pin in test_cell.find("pin"):
            if pin.attrs.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                scan_pins.add(pin.args[0])

    flops = group.find("ff")
    latches = group.find("latch")
    if flops:
        functional = flops[0]
        for test_cell in group.find("test_cell"):
            if test_cell.find("ff"):
                functional = test_cell.find("ff")[0]
        names = EXPRESSION_NAME.findall(functional.attrs.get("next_state", ""))
        info.data = [name for name in dict.fromkeys(names) if name in info.inputs and name not in scan_pins]
        clocks = EXPRESSION_NAME.findall(functional.attrs.get("clocked_on", ""))
        info.clock = clocks[0] if len(clocks) == 1 else None
        info.kind = "flop" if info.data and info.clock else "unknown"
    elif latches:
        info.kind = "latch"
    elif "clock_gating_integrated_cell" in group.attrs:
        info.kind = "gate"
        info.clock = clock_gate_clock
    elif group.find("statetable"):
        info.kind = "unknown"
    elif not info.outputs:
        info.kind = "sink"
    elif functions.keys() == info.outputs:
        values = set(functions.values())
        if not info.inputs and values <= {"0", "1"}:
            info.kind = "tie"
        else:
            info.kind = "comb"
            if len(info.inputs) == 1 and len(info.outputs) == 1:
                info.inverting = next(iter(values)).replace(" ", "").startswith("!")
    else:
        info.kind = "macro"
    return info


# structural netlist

NETLIST_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.direction = {}
        self.ranges = {}
        self.nets = {}
        self.net_names = []
        self.cell_type = []
        self.cell_name = []
        self.cell_raw = []
        self.cell_pins = []
        self.driver = {}
        self.loads = {}
        self.linked = False

    def net(self, key):
        index = self.nets.get(key)
        if index is None:
            index = len(self.net_names)
            self.nets[key] = index
            self.net_names.append(key)
        return index

    def port_bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        step = -1 if bounds[0] >= bounds[1] else 1
        return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]


class NetlistParser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.index = 0

    def fail(self, message):
        line = self.line_of(self.index)
        raise CheckError(f"{self.path}:{line}: {message}")

    def line_of(self, token_index):
        count = 0
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.group().startswith(("//", "/*")):
                continue
            if count == token_index:
                return self.text.count("\n", 0, match.start()) + 1
            count += 1
        return self.text.count("\n") + 1

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ""

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            self.index -= 1
            self.fail(f"expected {token!r}, found {found!r}")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token):
            return token
        self.index -= 1
        self.fail(f"expected a name, found {token!r}")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.fail(f"expected a number, found {token!r}")
        return int(token)

    def parse(self):
        modules = {}
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"unparsed statement starting with {self.peek()!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.expect("module")
        module = Module(self.identifier(), self.path)
        self.expect("(")
        while self.peek() != ")":
            module.port_order.append(self.identifier())
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        while True:
            start = self.index
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            elif token and (token[0].isalpha() or token[0] in "_\\"):
                self.instance(module)
            else:
                self.fail(f"unparsed statement starting with {token!r}")
            if self.index == start:
                self.fail("no progress")

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.index -= 1
                self.fail(f"unparsed declaration near {token!r}")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.index -= 1
                    self.fail(f"unparsed concatenation near {token!r}")
        if "'" in token:
            self.take()
            return constant_bits(token, self)
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return module.port_bits(name)

    def assign(self, module):
        self.expect("assign")
        left = self.expression(module)
        self.expect("=")
        right = self.expression(module)
        self.expect(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            add_cell(module, "=", f"assign {target}", "", {"Y": [target], "A": [source]})

    def instance(self, module):
        cell_type = self.identifier()
        raw = self.tokens[self.index]
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.index -= 1
                self.fail(f"instance {name}: only named connections are read")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        add_cell(module, cell_type, name, raw, pins)


def constant_bits(token, parser):
    match = CONSTANT.match(token)
    if not match:
        parser.fail(f"unparsed constant {token!r}")
    width = int(match[1]) if match[1] else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match[2].lower()]
    value = int(match[3].replace("_", ""), base)
    return ["<1>" if (value >> bit) & 1 else "<0>" for bit in range(width - 1, -1, -1)]


def add_cell(module, cell_type, name, raw, pins):
    module.cell_type.append(cell_type)
    module.cell_name.append(name)
    module.cell_raw.append(raw)
    module.cell_pins.append({pin: [module.net(bit) for bit in bits] for pin, bits in pins.items()})


def parse_netlist(path):
    text = read_text(path, "netlist")
    return NetlistParser(path, text).parse(), text


# connectivity

class Design:
    def __init__(self, top, engine, library, engine_names):
        self.top = top
        self.engine = engine
        self.library = library
        self.engine_names = engine_names
        self.pin_bits = {}
        self.context = {}
        self.port_net = {}
        for module in (engine, top):
            self.link(module)
        for position, name in enumerate(engine_names):
            if position not in self.context.values():
                raise CheckError(f"{top.path}: no instance {name} of {engine.name}")
            self.port_net[position] = {}
        for index, position in self.context.items():
            for bit, net in self.pin_bits[index].items():
                self.port_net[position][bit] = net

    def link(self, module):
        if module.linked:
            return
        module.linked = True
        for port in module.port_order:
            if port not in module.direction:
                raise CheckError(f"{module.path}: port {port} of {module.name} has no direction")
            for bit in module.port_bits(port):
                net = module.net(bit)
                if module.direction[port] == "input":
                    module.driver[net] = ("port", bit)
        for value in ("<0>", "<1>"):
            if value in module.nets:
                module.driver[module.nets[value]] = ("const", value)
        for index, cell_type in enumerate(module.cell_type):
            name = module.cell_name[index]
            pins = module.cell_pins[index]
            bits = {}
            directions = {}
            if cell_type == "=":
                bits = {"Y": pins["Y"][0], "A": pins["A"][0]}
                directions = {"Y": "output", "A": "input"}
            elif module is self.top and cell_type == self.engine.name:
                position = self.engine_names.index(name) if name in self.engine_names else None
                if position is None:
                    raise CheckError(f"{module.path}: instance {name} of {cell_type} is not one of the expected engines")
                self.context[index] = position
                for pin, nets in pins.items():
                    if pin not in self.engine.direction:
                        raise CheckError(f"{module.path}: {name} has no port {pin}")
                    names = self.engine.port_bits(pin)
                    if len(names) != len(nets):
                        raise CheckError(f"{module.path}: {name}.{pin} connects {len(nets)} bits to a {len(names)}-bit port")
                    for bit, net in zip(names, nets):
                        bits[bit] = net
                        directions[bit] = self.engine.direction[pin]
                self.pin_bits[index] = bits
            else:
                info = self.library.get(cell_type)
                if info is None or info.kind == "unknown":
                    raise CheckError(f"{module.path}: cell {name} has type {cell_type}, which no Liberty file describes as a known kind")
                for pin, nets in pins.items():
                    if not nets:
                        continue
                    if pin in info.buses:
                        high, low = info.buses[pin]
                        step = -1 if high >= low else 1
                        names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        names = [pin]
                    if len(names) != len(nets):
                        raise CheckError(f"{module.path}: {name}.{pin} connects {len(nets)} bits to {len(names)}")
                    for bit, net in zip(names, nets):
                        if bit in info.outputs:
                            directions[bit] = "output"
                        elif bit in info.inputs:
                            directions[bit] = "input"
                        else:
                            raise CheckError(f"{module.path}: {cell_type} has no pin {bit} ({name})")
                        bits[bit] = net
            module.cell_pins[index] = bits
            for bit, net in bits.items():
                if directions[bit] == "output":
                    if net in module.driver:
                        raise CheckError(f"{module.path}: net {module.net_names[net]} has two drivers ({name})")
                    module.driver[net] = ("cell", index, bit)
                else:
                    module.loads.setdefault(net, []).append((index, bit))

    def module_of(self, context):
        return self.top if context == TOP else self.engine

    def info(self, context, cell):
        return self.library.get(self.module_of(context).cell_type[cell])

    def describe(self, context, cell):
        module = self.module_of(context)
        where = "" if context == TOP else f"{self.engine_names[context]}/"
        return f"{where}{module.cell_name[cell]}"

    def flop_at(self, context, net):
        driver = self.module_of(context).driver.get(net)
        if driver and driver[0] == "cell":
            info = self.info(context, driver[1])
            if info is not None and info.kind == "flop":
                return driver[1]
        return None

    def predecessors(self, node):
        context, net = node
        module = self.module_of(context)
        driver = module.driver.get(net)
        if driver is None:
            return None, "undriven"
        if driver[0] == "const":
            return None, "constant"
        if driver[0] == "port":
            if context == TOP:
                return None, f"top port {driver[1]}"
            outside = self.port_net[context].get(driver[1])
            if outside is None:
                return None, f"unconnected {self.engine_names[context]}.{driver[1]}"
            return [(0, (TOP, outside))], None
        cell, pin = driver[1], driver[2]
        cell_type = module.cell_type[cell]
        pins = module.cell_pins[cell]
        if cell_type == "=":
            return [(0, (context, pins["A"]))], None
        if context == TOP and cell in self.context:
            return [(0, (self.context[cell], self.engine.nets[pin]))], None
        info = self.library[cell_type]
        if info.kind == "comb":
            return [(0, (context, pins[name])) for name in sorted(info.inputs) if name in pins], None
        if info.kind == "flop":
            return [(1, (context, pins[name])) for name in info.data if name in pins], None
        return None, f"{info.kind} {module.cell_name[cell]}"

    # backward search in which only a register costs a step, so the first target found has the
    # fewest registers between
    def trace(self, starts, target_flops=(), target_nets=(), limit=SEARCH_LIMIT):
        distance = {}
        parent = {}
        queue = deque()
        for node in starts:
            distance[node] = 0
            parent[node] = None
            queue.append((0, node))
        found = []
        best = None
        stops = {}
        while queue:
            depth, node = queue.popleft()
            if depth != distance[node]:
                continue
            if best is not None and depth > best:
                break
            if depth > limit:
                break
            if node in target_nets:
                found.append((node, None))
                best = depth
                continue
            flop = self.flop_at(*node)
            if flop is not None and (node[0], flop) in target_flops:
                found.append((node, flop))
                best = depth
                continue
            steps, stop = self.predecessors(node)
            if steps is None:
                stops[stop] = stops.get(stop, 0) + 1
                continue
            for weight, following in steps:
                reach = depth + weight
                if reach < distance.get(following, reach + 1):
                    distance[following] = reach
                    parent[following] = node
                    if weight:
                        queue.append((reach, following))
                    else:
                        queue.appendleft((reach, following))
        paths = []
        for node, flop in found:
            registers = []
            route = []
            step = node
            while step is not None:
                route.append(step)
                previous = parent[step]
                if previous is not None and distance[previous] != distance[step]:
                    registers.append((previous[0], self.flop_at(*previous)))
                step = previous
            paths.append((node, flop, registers, route))
        return best, paths, stops

    def comb_sources(self, context, net):
        flops = []
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            flop = self.flop_at(context, current)
            if flop is not None:
                flops.append(flop)
                continue
            steps, _stop = self.predecessors((context, current))
            if steps is None:
                continue
            for _weight, (following_context, following) in steps:
                if following_context == context and following not in seen:
                    seen.add(following)
                    pending.append(following)
        return flops

    def comb_sinks(self, module, net):
        flops = []
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in module.loads.get(current, []):
                cell_type = module.cell_type[cell]
                if cell_type == "=":
                    outputs = [module.cell_pins[cell]["Y"]]
                else:
                    info = self.library.get(cell_type)
                    if info is None:
                        continue
                    if info.kind == "flop":
                        if pin in info.data:
                            flops.append(cell)
                        continue
                    if info.kind != "comb":
                        continue
                    outputs = [module.cell_pins[cell][name] for name in info.outputs if name in module.cell_pins[cell]]
                for output in outputs:
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
        return flops

    def clock_of(self, context, cell):
        info = self.info(context, cell)
        net = self.module_of(context).cell_pins[cell].get(info.clock)
        if net is None:
            return "unconnected", 0
        inversions = 0
        for _step in range(256):
            module = self.module_of(context)
            driver = module.driver.get(net)
            if driver is None:
                return "undriven", inversions
            if driver[0] == "const":
                return "constant", inversions
            if driver[0] == "port":
                if context == TOP:
                    return driver[1], inversions
                context, net = TOP, self.port_net[context].get(driver[1])
                if net is None:
                    return "unconnected", inversions
                continue
            source, pin = driver[1], driver[2]
            cell_type = module.cell_type[source]
            pins = module.cell_pins[source]
            if cell_type == "=":
                net = pins["A"]
                continue
            if context == TOP and source in self.context:
                context, net = self.context[source], self.engine.nets[pin]
                continue
            source_info = self.library[cell_type]
            if source_info.kind == "gate":
                net = pins[source_info.clock]
                continue
            if source_info.kind == "comb" and len(source_info.inputs) == 1:
                inversions += source_info.inverting
                net = pins[next(iter(source_info.inputs))]
                continue
            return f"{cell_type} {module.cell_name[source]}", inversions
        return "a loop", inversions


def bit_range(text):
    high, _, low = text.partition(":")
    low = low or high
    return list(range(int(low), int(high) + 1))


# bus plan document

NUMBER_WORDS = {"zero": 0, "one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6}


def plan_tables(text):
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if re.match(r"^=+(\s+=+)+\s*$", lines[index]):
            border = lines[index]
            spans = [match.span() for match in re.finditer(r"=+", border)]
            rows = []
            header = []
            index += 1
            borders = 1
            while index < len(lines) and borders < 3:
                line = lines[index]
                if line.strip() and set(line.strip()) <= {"=", " "}:
                    borders += 1
                elif borders == 1 and line.strip():
                    header = line.split()
                elif borders == 2 and line.strip():
                    cells = []
                    for number, (start, end) in enumerate(spans):
                        stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                        cells.append(line[start:stop].strip())
                    if cells[0] or not rows:
                        rows.append(cells)
                    else:
                        rows[-1] = [previous + " " + extra if extra else previous for previous, extra in zip(rows[-1], cells)]
                index += 1
            tables.append((border, rows, header))
        else:
            index += 1
    return tables


def check_plan_document(path, plan):
    text = read_text(path, "bus plan")
    problems = []
    tables = plan_tables(text)
    field_tables = [rows for _border, rows, _header in tables if rows and rows[0][:2] == ["31:0", "data"]]
    if len(field_tables) < 2:
        return [f"{path}: the two field tables were not found"]
    for direction, rows in zip(("forward", "return"), field_tables[:2]):
        document = {row[1]: row[0] for row in rows}
        if document != plan[direction]["fields"]:
            problems.append(f"{direction} fields of the data file differ from the bus plan, which gives {document}")
    flat = " ".join(text.split())
    match = re.search(r"A word takes (\w+) cycles from the top's port register to the engine's port register, and (\w+) cycles back", flat)
    if not match:
        problems.append(f"{path}: the latency sentence was not found")
    else:
        cycles = [NUMBER_WORDS.get(word, -1) for word in match.groups()]
        if cycles != [plan["forward"]["cycles"], plan["return"]["cycles"]]:
            problems.append(f"bus plan gives {cycles[0]} and {cycles[1]} cycles, the data file {plan['forward']['cycles']} and {plan['return']['cycles']}")
    if "The scan field bypasses the stations" not in flat and plan["scan"]["registers"] == 0:
        problems.append(f"{path}: the scan field sentence was not found")
    for station in plan["stations"]:
        if f"station {station}" not in flat:
            problems.append(f"{path}: station {station} is not named")
    return problems


# bus table of the bus plan

TABLE_HEADER = ["Bus", "Wires", "Segment", "Registers", "Ports"]
QUOTED = re.compile(r"``([^`]+)``")


def slot_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def crossed(design, route, ports):
    # route runs from the launch to the capture; a step between the top and an engine is a port
    for upstream, downstream in zip(route, route[1:]):
        if upstream[0] == TOP and downstream[0] != TOP:
            driver = design.engine.driver.get(downstream[1])
            ports.setdefault(downstream[0], {"in": set(), "out": set()})["in"].add(slot_of(driver[1]))
        elif upstream[0] != TOP and downstream[0] == TOP:
            driver = design.top.driver.get(downstream[1])
            ports.setdefault(upstream[0], {"in": set(), "out": set()})["out"].add(slot_of(driver[2]))
    return ports


def register_name(design, plan, context, cell):
    name = design.module_of(context).cell_name[cell].split("$")[0]
    match = re.match(r"^fwd\[(\d+)\]$", name) if context == TOP else None
    if match:
        # the dispatcher's port registers take the name of the top's net fwd, which is
        # {fwd_control[e], fwd_data[e]} for engine e
        width = len(design.engine.port_bits(plan["forward"]["port"]))
        engine, bit = divmod(int(match[1]), width)
        return f"u_dispatch.{'fwd_data' if bit < 32 else 'fwd_control'}[{engine}][{bit}]"
    return name


def names_match(found, documented, instance=False):
    if instance:
        return found.startswith(documented + ".")
    return found == documented or re.fullmatch(re.escape(documented) + r"\[\d+\]", found) is not None


def bus_table(text):
    rows = None
    for _border, table_rows, header in plan_tables(text):
        if header[:len(TABLE_HEADER)] == TABLE_HEADER:
            if rows is not None:
                raise CheckError("the bus plan has two bus tables")
            rows = table_rows
    if rows is None:
        raise CheckError("the bus plan has no bus table (columns Bus, Wires, Segment, Registers, Ports)")
    buses = {}
    for row in rows:
        if len(row) < 8:
            raise CheckError(f"bus table row {row[0]!r} has {len(row)} columns")
        bus, wires, segment, registers, ports, _layers, _repeaters, cycles = row[:8]
        entry = buses.setdefault(bus, {"wires": None, "cycles": None, "segments": []})
        if wires:
            entry["wires"] = wires
        if cycles:
            entry["cycles"] = cycles
        entry["segments"].append((segment, registers, ports))
    return buses


def documented_roles(registers):
    roles = {}
    for part in re.split(r"\)\s*,?", registers):
        if "(" not in part:
            if part.strip():
                raise CheckError(f"bus table: registers {part.strip()!r} have no role in parentheses")
            continue
        names, role = part.split("(", 1)
        roles.setdefault(role.strip(), []).extend(QUOTED.findall(names))
    return roles


def check_bus_table(design, plan, text, rows, scan_rows, traced_paths, shared_registers):
    engines = plan["engines"]
    buses = bus_table(text)
    expected_labels = [("fwd" if direction == "forward" else "ret") + str(position)
                       for direction in ("forward", "return") for position in range(len(engines))]
    misses = 0
    for label in sorted(set(buses) - set(expected_labels)):
        print(f"table {label}: MISS no such bus")
        misses += 1
    print()
    print(f"{'table':<6} {'wires':>7} {'station':<15} {'feedthrough ports':<66} {'cycles':>6}  result")
    scan_ports = {(row[0], row[1]): row[7] for row in scan_rows}
    scan_traced = {(row[0], row[1]): row[3] for row in scan_rows}
    for direction, position, instance, traced, total, counts, failures in rows:
        label = ("fwd" if direction == "forward" else "ret") + str(position)
        row = buses.get(label)
        if row is None:
            print(f"{label:<6} MISS no row in the bus table")
            misses += 1
            continue
        faults = []

        # wires
        match = re.fullmatch(r"(\d+) \+ (\d+)", row["wires"] or "")
        if not match:
            faults.append(f"wires {row['wires']!r} unparsed")
        else:
            registered, scan = int(match[1]), int(match[2])
            if registered != traced or registered != total:
                faults.append(f"table gives {registered} registered wires, {traced} of {total} traced")
            if scan != scan_traced[(direction, position)] or scan != plan["scan"]["chains_per_engine"]:
                faults.append(f"table gives {scan} scan wires, {scan_traced[(direction, position)]} traced")

        # cycles
        values = sorted(counts)
        if row["cycles"] is None or not row["cycles"].isdigit():
            faults.append(f"cycles {row['cycles']!r} unparsed")
        elif values != [int(row["cycles"])]:
            faults.append(f"table gives {row['cycles']} cycles, traced {'/'.join(map(str, values)) or '-'}")

        # registers on the traced paths by role
        found = {"port register top": set(), "S1": set(), "port register engine": set()}
        ports = {}
        set_aside = 0
        for _field, _bit, chain, route in traced_paths.get((direction, position), []):
            crossed(design, route, ports)
            if any(register in shared_registers for register in chain):
                set_aside += 1
                continue
            top_end, engine_end = (chain[0], chain[-1]) if direction == "forward" else (chain[-1], chain[0])
            found["port register top"].add(register_name(design, plan, *top_end))
            found["port register engine"].add(register_name(design, plan, *engine_end))
            for context, cell in chain[1:-1]:
                found["S1"].add(register_name(design, plan, context, cell))
        for engine_position, scan_crossed in scan_ports[(direction, position)].items():
            for way, slots in scan_crossed.items():
                ports.setdefault(engine_position, {"in": set(), "out": set()})[way].update(slots)

        documented = {"port register top": [], "S1": [], "port register engine": []}
        document_ports = {}
        own = instance
        for segment, registers, port_text in row["segments"]:
            try:
                roles = documented_roles(registers)
            except CheckError as error:
                faults.append(str(error))
                continue
            for role, names in roles.items():
                if role == "port register":
                    key = "port register engine" if segment == own else "port register top"
                elif role == "S1":
                    key = "S1"
                else:
                    faults.append(f"unknown register role {role!r}")
                    continue
                documented[key].extend(names)
            if segment in engines:
                slots = QUOTED.findall(port_text)
                if " to " in port_text:
                    left, right = port_text.split(" to ", 1)
                    entry = {"in": set(QUOTED.findall(left)), "out": set(QUOTED.findall(right))}
                else:
                    entry = {"in": set(slots), "out": set()} if direction == "forward" else {"in": set(), "out": set(slots)}
                document_ports[engines.index(segment)] = entry
            elif port_text.strip():
                faults.append(f"ports given on segment {segment!r}")

        for key, names in documented.items():
            instance_names = key == "S1"
            for name in sorted(found[key]):
                if not any(names_match(name, documented_name, instance_names) for documented_name in names):
                    faults.append(f"{key} {name} on the path, not in the table")
            for documented_name in names:
                if not any(names_match(name, documented_name, instance_names) for name in found[key]):
                    faults.append(f"{key} {documented_name} in the table, not on the path")
            if not names:
                faults.append(f"no {key} in the table")

        for engine_position in sorted(set(ports) | set(document_ports)):
            traced_ports = ports.get(engine_position, {"in": set(), "out": set()})
            table_ports = document_ports.get(engine_position)
            name = engines[engine_position]
            if table_ports is None:
                faults.append(f"{name} crossed at {describe_ports(traced_ports)}, no row in the table")
            elif table_ports != traced_ports:
                faults.append(f"{name}: table {describe_ports(table_ports)}, traced {describe_ports(traced_ports)}")

        stations = ",".join(sorted({name.split(".")[0] for name in found["S1"]})) or "-"
        through = ", ".join(f"{engines[engine_position][2:]} {describe_ports(ports[engine_position])}"
                            for engine_position in sorted(ports) if engine_position != position) or "-"
        result = "ok" if not faults else "MISS " + "; ".join(faults[:3]) + (f"; and {len(faults) - 3} more" if len(faults) > 3 else "")
        note = f" ({set_aside} bits with a shared register set aside)" if set_aside and not faults else ""
        print(f"{label:<6} {row['wires'] or '-':>7} {stations:<15} {through:<66} {row['cycles'] or '-':>6}  {result}{note}")
        misses += bool(faults)
    print(f"check bus table: {len(expected_labels) - misses} of {len(expected_labels)} rows match the traced paths")
    return misses


def describe_ports(ports):
    inputs = "/".join(sorted(ports["in"])) or "-"
    outputs = "/".join(sorted(ports["out"])) or "-"
    return f"{inputs}>{outputs}"


def mutate_table(text):
    # engine 2's forward bus enters engine 1 at fwd_w1; the mutant gives fwd_w2
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^fwd2\s+(\S+\s+)?u_engine1\s", line) and "``fwd_w1``" in line:
            lines[index] = line.replace("``fwd_w1``", "``fwd_w2``", 1)
            print("mutation table: the bus table's fwd2 row gives fwd_w2 at u_engine1")
            return "\n".join(lines) + "\n"
    raise CheckError("mutation: the fwd2 row at u_engine1 was not found in the bus table")


# mutations of the top netlist text

def station_of(design, plan, position, bit):
    results, error = trace_forward(design, plan, position, bit, forward_launch(design, plan))
    if error:
        raise CheckError(f"mutation: engine {position} bit {bit} does not trace ({error})")
    stations = [cell for context, cell in results[0][1][1:-1] if context == TOP]
    if len(stations) != 1:
        raise CheckError(f"mutation: engine {position} bit {bit} has {len(stations)} top registers between its port registers")
    return stations[0]


def instance_text(text, raw):
    pattern = re.compile(r"^[ \t]*(\S+) " + re.escape(raw) + r"\s+\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"mutation: instance {raw} not found in the top netlist")
    pins = {name: value for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", match[2])}
    return match, pins


def mutate(text, kind, raw, other=None):
    match, pins = instance_text(text, raw)
    if kind == "merge":
        # engine 2's station output is driven by engine 1's station, as a merge in synthesis would do
        _other_match, other_pins = instance_text(text, other)
        station = match[0].replace(f".Q({pins['Q']})", ".Q(mutate_merged_q)")
        replacement = f"{station}\n wire mutate_merged_q;\n assign {pins['Q']} = {other_pins['Q']};"
    elif kind == "bypass":
        replacement = f" sg13g2_buf_1 {raw} (.A({pins['D']}),\n    .X({pins['Q']}));"
    elif kind == "extra":
        station = match[0].replace(f".Q({pins['Q']})", ".Q(mutate_extra_d)")
        replacement = (f"{station}\n wire mutate_extra_d;\n"
                       f" {match[1]} mutate_extra (.Q({pins['Q']}),\n    .CLK({pins['CLK']}),\n"
                       f"    .RESET_B({pins['RESET_B']}),\n    .SCD(mutate_extra_d),\n"
                       f"    .D(mutate_extra_d),\n    .SCE({pins['SCE']}));")
    else:
        replacement = match[0].replace(f" {match[1]} ", " sg13g2_sdfrbpqx_1 ", 1)
    return text[:match.start()] + replacement + text[match.end():]


# checks

def trace_forward(design, plan, position, bit, launch):
    engine = design.engine
    ends = design.comb_sinks(engine, engine.nets[f"{plan['forward']['port']}[{bit}]"])
    if not ends:
        return None, f"no port register behind {plan['forward']['port']}[{bit}]"
    results = []
    for end in ends:
        info = design.info(position, end)
        starts = [(position, engine.cell_pins[end][name]) for name in info.data]
        best, paths, stops = design.trace(starts, target_flops=launch)
        if best is None:
            return None, f"no launch register within {SEARCH_LIMIT} registers (stopped at {stop_summary(stops)})"
        for _node, flop, registers, route in paths:
            launched = launch[(TOP, flop)]
            if launched[1] != bit:
                return None, f"reaches launch register {design.describe(TOP, flop)} of bit {launched[1]}"
            chain = [(TOP, flop)] + registers + [(position, end)]
            results.append((best + 1, chain, route))
    return results, None


def stop_summary(stops):
    items = sorted(stops.items(), key=lambda item: -item[1])[:3]
    return ", ".join(f"{name} x{count}" if count > 1 else name for name, count in items) or "nothing"


def main():
    parser = argparse.ArgumentParser(description="Register count along every tile bus of the flat netlist")
    parser.add_argument("--top", default=os.path.join(REPOSITORY, "build/wcc/final.v"), help="structural netlist of wcc")
    parser.add_argument("--engine", default=os.path.join(REPOSITORY, "build/wcc_engine/final.v"), help="structural netlist of wcc_engine")
    parser.add_argument("--plan", default=os.path.join(SCRIPT_DIR, "bus_registers.json"), help="stations and fields of the bus plan")
    parser.add_argument("--plan-document", default=os.path.join(REPOSITORY, "doc/bus_plan.rst"), help="bus plan to cross-check the data file against")
    parser.add_argument("--liberty", action="append", help="Liberty file (repeat); default the kit's slow cells and the SRAMs")
    parser.add_argument("--mutate", choices=["bypass", "extra", "unknown", "merge", "table"],
                        help="edit the top netlist in memory, or with table the bus plan's bus table; the run must fail")
    parser.add_argument("--paths", action="store_true", help="print the registers along every traced bit")
    arguments = parser.parse_args()

    started = time.time()
    try:
        misses = run(arguments)
    except CheckError as error:
        print(f"error: {error}")
        print(f"BUS REGISTERS FAIL (could not run, {time.time() - started:.1f} s)")
        return 2
    verdict = "PASS" if not misses else f"FAIL ({misses} misses)"
    print(f"BUS REGISTERS {verdict} in {time.time() - started:.1f} s")
    return 0 if not misses else 1


def run(arguments):
    plan = json.loads(read_text(arguments.plan, "bus plan data"))
    misses = 0
    problems = check_plan_document(arguments.plan_document, plan)
    for problem in problems:
        print(f"plan: {problem}")
    misses += len(problems)

    liberty = arguments.liberty
    if not liberty:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            raise CheckError("PDK_ROOT is not set")
        reference = os.path.join(kit, "ihp-sg13g2/libs.ref")
        liberty = [os.path.join(reference, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
        liberty += [os.path.join(reference, f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib") for size in ("512x64", "256x32")]
    library = {}
    for path in liberty:
        load_library(path, library)

    engine_modules, _ = parse_netlist(arguments.engine)
    top_modules, top_text = parse_netlist(arguments.top)
    if "wcc_engine" not in engine_modules or "wcc" not in top_modules:
        raise CheckError("netlists must hold modules wcc_engine and wcc")
    engine = engine_modules["wcc_engine"]
    engines = plan["engines"]
    design = Design(top_modules["wcc"], engine, library, engines)

    if arguments.mutate and arguments.mutate != "table":
        stations = [station_of(design, plan, position, 0) for position in (1, 2)]
        print(f"mutation {arguments.mutate}: station register {design.top.cell_name[stations[1]]} of engine 2, forward data bit 0")
        other = design.top.cell_raw[stations[0]] if arguments.mutate == "merge" else None
        top_text = mutate(top_text, arguments.mutate, design.top.cell_raw[stations[1]], other)
        top_modules = NetlistParser(arguments.top + " (mutated)", top_text).parse()
        design = Design(top_modules["wcc"], engine, library, engines)

    for direction in ("forward", "return"):
        bits = sorted(bit for name, field in plan[direction]["fields"].items() if name != "scan" for bit in bit_range(field))
        width = len(engine.port_bits(plan[direction]["port"]))
        if bits != list(range(width)):
            raise CheckError(f"the {direction} fields of the bus plan data do not cover {plan[direction]['port']}[{width - 1}:0] once")

    launch = forward_launch(design, plan)
    traced_paths = {}
    rows = []
    classes = {}
    users = {}
    clocked = set()
    clock_problems = []
    for direction in ("forward", "return"):
        fields = {name: bit_range(bits) for name, bits in plan[direction]["fields"].items() if name != "scan"}
        for position, instance in enumerate(engines):
            counts = {}
            failures = []
            for field, bits in fields.items():
                for bit in bits:
                    if direction == "forward":
                        results, error = trace_forward(design, plan, position, bit, launch)
                    else:
                        results, error = trace_return(design, plan, position, bit, field)
                    if error:
                        failures.append(f"{field} bit {bit}: {error}")
                        continue
                    for cycles, chain, route in results:
                        traced_paths.setdefault((direction, position), []).append((field, bit, chain, route))
                        # the collector's port register serves every engine by design
                        for register in chain if direction == "forward" else chain[:-1]:
                            users.setdefault(register, set()).add((direction, position, field, bit))
                        counts.setdefault(cycles, []).append(bit)
                        classes.setdefault((direction, position, field), set()).add(cycles)
                        for context, cell in chain:
                            if (context, cell) in clocked:
                                continue
                            clocked.add((context, cell))
                            source, inversions = design.clock_of(context, cell)
                            if source != "clk" or inversions % 2:
                                clock_problems.append(f"{design.describe(context, cell)} clocked from {source}"
                                                      + (" inverted" if inversions % 2 else ""))
                        if arguments.paths:
                            names = " -> ".join(design.describe(context, cell) for context, cell in chain)
                            print(f"path {direction} {instance} {field} {bit}: {cycles} cycles: {names}")
            total = sum(len(bits) for bits in fields.values())
            traced = total - len(failures)
            rows.append((direction, position, instance, traced, total, counts, failures))

    scan_rows = trace_scan(design, plan)

    print()
    print(f"{'bus':<6} {'engine':<10} {'direction':<14} {'bits traced':>11} {'cycles':>7} {'plan':>5}  result")
    expected = {"forward": plan["forward"]["cycles"], "return": plan["return"]["cycles"]}
    limit = plan["limit_cycles"]
    by_direction = {}
    for direction, position, instance, traced, total, counts, failures in rows:
        values = sorted(counts)
        shown = "/".join(str(value) for value in values) or "-"
        faults = []
        if failures:
            faults.append(f"{len(failures)} untraced")
        if len(values) > 1:
            faults.append("bits differ")
        if any(value > limit for value in values):
            faults.append(f"over {limit}")
        if values and values != [expected[direction]]:
            faults.append("not the plan")
        by_direction.setdefault(direction, set()).update(values)
        label = ("fwd" if direction == "forward" else "ret") + str(position)
        way = "top to engine" if direction == "forward" else "engine to top"
        result = "ok" if not faults else "MISS " + ", ".join(faults)
        print(f"{label:<6} {instance:<10} {way:<14} {f'{traced}/{total}':>11} {shown:>7} {expected[direction]:>5}  {result}")
        misses += bool(faults)
        for failure in failures[:4]:
            print(f"       {failure}")
        if len(failures) > 4:
            print(f"       and {len(failures) - 4} more")
        if len(values) > 1:
            for value in values:
                bits = counts[value]
                print(f"       {value} cycle{'' if value == 1 else 's'} on bits {compact(bits)}")

    print()
    print(f"{'scan':<6} {'engine':<10} {'direction':<14} {'chains':>11} {'registers':>9} {'plan':>5}  result")
    for direction, position, instance, traced, total, registers, failures, _ports in scan_rows:
        label = ("in" if direction == "forward" else "out") + str(position)
        way = "top to engine" if direction == "forward" else "engine to top"
        shown = "/".join(str(value) for value in sorted(registers)) or "-"
        faults = []
        if failures:
            faults.append(f"{len(failures)} untraced")
        if registers and sorted(registers) != [plan["scan"]["registers"]]:
            faults.append("registered")
        result = "ok" if not faults else "MISS " + ", ".join(faults)
        print(f"{label:<6} {instance:<10} {way:<14} {f'{traced}/{total}':>11} {shown:>9} {plan['scan']['registers']:>5}  {result}")
        misses += bool(faults)
        for failure in failures[:4]:
            print(f"       {failure}")

    print()
    print("cycles by field and engine")
    for direction in ("forward", "return"):
        for field in plan[direction]["fields"]:
            if field == "scan":
                continue
            values = ["/".join(str(value) for value in sorted(classes.get((direction, position, field), []))) or "-" for position in range(len(engines))]
            print(f"  {direction:<8} {field:<7} " + " ".join(f"{value:>4}" for value in values))

    print()
    for direction in ("forward", "return"):
        values = by_direction.get(direction, set())
        same = len(values) == 1
        print(f"check {direction}: at most {limit} cycles: {'yes' if values and max(values) <= limit else 'NO'}, "
              f"same for all engines and bits: {'yes' if same else 'NO'}, "
              f"equal to the plan's {expected[direction]}: {'yes' if values == {expected[direction]} else 'NO'}")

    # the plan gives every engine and bit its own station and port registers, so a register that
    # synthesis merged across engines is a miss
    shared = 0
    for register, buses in sorted(users.items(), key=lambda item: design.describe(*item[0])):
        positions = sorted({bus[1] for bus in buses})
        if len(positions) > 1:
            direction, _position, field, bit = min(buses)
            print(f"MISS shared: {design.describe(*register)} carries {direction} {field} bit {bit} of "
                  + ", ".join(engines[position] for position in positions))
            shared += 1
    print(f"check own registers: {len(users) - shared} of {len(users)} bus registers serve one engine")
    misses += shared

    document = read_text(arguments.plan_document, "bus plan")
    if arguments.mutate == "table":
        document = mutate_table(document)
    shared_registers = {register for register, buses in users.items() if len({bus[1] for bus in buses}) > 1}
    misses += check_bus_table(design, plan, document, rows, scan_rows, traced_paths, shared_registers)

    for problem in sorted(set(clock_problems))[:10]:
        print(f"clock: {problem}")
    checked = len({register for register in clocked})
    print(f"check clocks: {checked - len(set(clock_problems))} of {checked} bus registers on clk, rising edge")
    misses += len(set(clock_problems))

    tie_problems = check_ties(design, plan)
    for problem in tie_problems[:10]:
        print(f"tie: {problem}")
    if len(tie_problems) > 10:
        print(f"tie: and {len(tie_problems) - 10} more")
    tied_bits = sum(len(engine.port_bits(port)) for _instance, port in plan["tied_slots"])
    print(f"check unused slots: {tied_bits - len(tie_problems)} of {tied_bits} inputs driven by tie cells")
    misses += len(tie_problems)
    return misses


def compact(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def forward_launch(design, plan):
    width = len(design.engine.port_bits(plan["forward"]["port"]))
    launch = {}
    for key, net in design.top.nets.items():
        for pattern, decode in FORWARD_LAUNCH:
            match = pattern.match(key)
            if match:
                flops = design.comb_sources(TOP, net)
                if len(flops) == 1:
                    launch[(TOP, flops[0])] = decode(match, width)
    if not launch:
        raise CheckError("no forward port register of the dispatcher found in the top netlist")
    return launch


def register_named(design, key):
    net = design.top.nets.get(key)
    if net is None:
        return None
    flops = design.comb_sources(TOP, net)
    return flops[0] if len(flops) == 1 and design.top.driver.get(net, ("",))[0] == "cell" else None


def trace_return(design, plan, position, bit, field):
    engine = design.engine
    launch = design.comb_sources(position, engine.nets[f"{plan['return']['port']}[{bit}]"])
    if not launch:
        return None, f"no port register drives {plan['return']['port']}[{bit}]"
    key = RETURN_CAPTURE[field].format(bit=bit, engine=position)
    capture = register_named(design, key)
    if capture is None:
        return None, f"no capture register {key} in the top netlist"
    info = design.info(TOP, capture)
    starts = [(TOP, design.top.cell_pins[capture][name]) for name in info.data]
    best, paths, stops = design.trace(starts, target_flops={(position, flop) for flop in launch})
    if best is None:
        return None, f"{key} does not reach the port register within {SEARCH_LIMIT} registers (stopped at {stop_summary(stops)})"
    results = []
    for _node, flop, registers, route in paths:
        results.append((best + 1, [(position, flop)] + registers + [(TOP, capture)], route))
    return results, None


def trace_scan(design, plan):
    scan = plan["scan"]
    rows = []
    engine = design.engine
    for direction in ("forward", "return"):
        for position, instance in enumerate(plan["engines"]):
            registers = set()
            failures = []
            ports = {}
            for chain in range(scan["chains_per_engine"]):
                top_bit = position * scan["chains_per_engine"] + chain
                if direction == "forward":
                    start = (position, engine.nets[f"{scan['engine_in']}[{chain}]"])
                    target = (TOP, design.top.nets.get(f"{scan['top_in']}[{top_bit}]"))
                else:
                    start = (TOP, design.top.nets.get(f"{scan['top_out']}[{top_bit}]"))
                    target = (position, engine.nets.get(f"{scan['engine_out']}[{chain}]"))
                if start[1] is None or target[1] is None:
                    failures.append(f"chain {chain}: port missing")
                    continue
                best, paths, stops = design.trace([start], target_nets={target})
                if best is None:
                    failures.append(f"chain {chain}: not traced (stopped at {stop_summary(stops)})")
                    continue
                registers.add(best)
                for path in paths:
                    crossed(design, path[3], ports)
            rows.append((direction, position, instance, scan["chains_per_engine"] - len(failures),
                         scan["chains_per_engine"], registers, failures, ports))
    return rows


def check_ties(design, plan):
    problems = []
    for instance, port in plan["tied_slots"]:
        index = next((cell for cell, position in design.context.items() if design.engine_names[position] == instance), None)
        for bit in design.engine.port_bits(port):
            net = design.pin_bits[index][bit]
            source = tie_source(design, net)
            if source is None:
                problems.append(f"{instance}.{bit} is not driven by a tie cell ({design.top.net_names[net]})")
    return problems


def tie_source(design, net):
    module = design.top
    for _step in range(16):
        driver = module.driver.get(net)
        if driver is None or driver[0] != "cell":
            return None
        cell_type = module.cell_type[driver[1]]
        pins = module.cell_pins[driver[1]]
        if cell_type == "=":
            net = pins["A"]
            continue
        info = design.library.get(cell_type)
        if info is None:
            return None
        if info.kind == "tie":
            return module.cell_name[driver[1]]
        if info.kind == "comb" and len(info.inputs) == 1:
            net = pins[next(iter(info.inputs))]
            continue
        return None
    return None


if __name__ == "__main__":
    sys.exit(main())
