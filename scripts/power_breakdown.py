#!/usr/bin/env python3
# Power breakdown of a signed-off level

import argparse
import collections
import json
import math
import os
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SYNTH_NAME = re.compile(r"^_\d+_$")
PORT_BUFFER = re.compile(r"^(input|output|partition_output|partition_input|clk_\w+_port)")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, errors="strict") as handle:
        return handle.read()


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


# Liberty

def liberty_groups(text, path):
    """Yield each top-level group as a dictionary of its kind, argument, attributes and children."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n)|\}|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;')
    stack = []
    position = 0
    for match in pattern.finditer(text):
        between = text[position:match.start()]
        if between.strip():
            fail(f"{path}: unparsed Liberty text near '{between.strip()[:60]}'")
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "argument": match.group(2).strip().strip('"'), "attributes": {}, "children": [], "complex": {}}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(3):
            if not stack:
                fail(f"{path}: attribute outside a group")
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            if stack:
                stack[-1]["complex"][match.group(5)] = match.group(6).strip()
        else:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if not stack:
                yield group
    if text[position:].strip() or stack:
        fail(f"{path}: Liberty text ends inside a group")


def read_liberty(path):
    cells = {}
    for library in liberty_groups(read_text(path), path):
        for cell in library["children"]:
            if cell["kind"] != "cell":
                continue
            pins = {}
            sequential = False
            for child in cell["children"]:
                if child["kind"] in ("ff", "latch", "statetable"):
                    sequential = True
                if child["kind"] in ("pin", "bus"):
                    direction = child["attributes"].get("direction")
                    clock = child["attributes"].get("clock", "false").strip('"') == "true"
                    pins[child["argument"]] = {"direction": direction, "clock": clock, "group": child}
                    for inner in child["children"]:
                        if inner["kind"] == "pin":
                            name = inner["argument"]
                            base = name.split("[")[0]
                            pins.setdefault(base, pins[child["argument"]])
            cells[cell["argument"]] = {"pins": pins, "sequential": sequential, "area": float(cell["attributes"].get("area", "0") or 0), "group": cell}
    if not cells:
        fail(f"{path}: no cells")
    return cells


# Verilog netlist

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("num", match.group(3))
        else:
            yield ("sym", match.group(4))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(read_text(path))

    def error(self, message):
        fail(f"{self.path}: {message}")

    def parse(self, text):
        stream = list(tokens(text))
        self.stream = stream
        self.at = 0
        modules = 0
        while self.at < len(stream):
            kind, value = self.next()
            if value != "module":
                self.error(f"expected module, found '{value}'")
            modules += 1
            if modules > 1:
                self.error("more than one module; a flat netlist is expected")
            self.next()
            if self.peek()[1] == "(":
                while self.next()[1] != ")":
                    pass
            self.expect(";")
            self.module_body()

    def next(self):
        if self.at >= len(self.stream):
            self.error("unexpected end of file")
        token = self.stream[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else ("eof", "")

    def expect(self, symbol):
        kind, value = self.next()
        if value != symbol:
            self.error(f"expected '{symbol}', found '{value}'")

    def number(self):
        kind, value = self.next()
        if kind != "num":
            self.error(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def module_body(self):
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                bits = None
                if self.peek()[1] == "[":
                    bits = self.range()
                while True:
                    kind, name = self.next()
                    if kind != "id":
                        self.error(f"expected a name after {value}, found '{name}'")
                    if bits:
                        self.ranges[name] = bits
                    if value in ("input", "output", "inout"):
                        for bit in self.expand(name, bits):
                            self.ports[bit] = value
                    separator = self.next()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        self.error(f"unexpected '{separator}' in a declaration")
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.error("assign with unequal widths")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.aliases[target] = source
                    elif target is not None:
                        self.aliases[target] = None
            elif kind == "id":
                self.instance(value)
            else:
                self.error(f"unparsed statement at '{value}'")

    def expand(self, name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error(f"unexpected '{separator}' in a concatenation")
        if kind == "num":
            self.next()
            match = re.match(r"(\d+)'", value)
            width = int(match.group(1)) if match else 32
            return [None] * width
        if kind != "id":
            self.error(f"unexpected '{value}' in an expression")
        self.next()
        if self.peek()[1] == "[":
            self.next()
            high = self.number()
            if self.peek()[1] == ":":
                self.next()
                low = self.number()
                self.expect("]")
                return self.expand(value, (high, low))
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.expand(value, self.ranges.get(value))

    def instance(self, cell):
        kind, name = self.next()
        if kind != "id":
            self.error(f"expected an instance name after {cell}")
        if self.peek()[1] == "#":
            self.error(f"parameters on {name} are not expected in a netlist")
        self.expect("(")
        connections = {}
        if self.peek()[1] != ")":
            while True:
                self.expect(".")
                pin = self.next()[1]
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.expect(")")
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net
                separator = self.next()[1]
                if separator == ")":
                    break
                if separator != ",":
                    self.error(f"unexpected '{separator}' in the connections of {name}")
        else:
            self.next()
        self.expect(";")
        self.instances[name] = (cell, {pin: net for pin, net in connections.items() if net is not None})

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
            if net is None:
                return None
        return net


class Graph:
    """Drivers and loads of every net, with pin directions from Liberty."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.cell = {}
        for name, (cell, connections) in netlist.instances.items():
            if cell not in cells:
                fail(f"{netlist.path}: cell {cell} of {name} is in no Liberty file")
            self.cell[name] = cell
            pins = cells[cell]["pins"]
            for pin, net in connections.items():
                net = netlist.resolve(net)
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base not in pins:
                    fail(f"{netlist.path}: {cell} has no pin {pin} (instance {name})")
                direction = pins[base]["direction"]
                if direction == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append((pin, net))
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver.setdefault(netlist.resolve(port) or port, ("port", port))
            else:
                self.loads[netlist.resolve(port) or port].append(("port", port))

    def is_clock_pin(self, name, pin):
        pins = self.cells[self.cell[name]]["pins"]
        return pins.get(pin.split("[")[0], {}).get("clock", False)


# Inputs of a level

def read_instances(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for column in wanted:
        if column not in header:
            fail(f"{path}: no column {column}")
    index = {column: header.index(column) for column in wanted}
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        try:
            values = [float(fields[index[column]]) for column in wanted[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number")
        if any(math.isnan(value) for value in values):
            fail(f"{path}:{number}: a power value is not a number")
        rows.append({"instance": fields[index["instance"]], "cell": fields[index["cell"]], "internal": values[0], "switching": values[1], "leakage": values[2], "total": values[3]})
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
]


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        stripped = line.strip()
        if not stripped:
            continue
        match = ACTIVITY_LINE.match(stripped)
        if match:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed activity values")
            continue
        if stripped not in ACTIVITY_TAIL:
            fail(f"{path}:{number}: unparsed line '{stripped[:60]}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_libraries(power_tcl):
    text = read_text(power_tcl)
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        fail(f"{power_tcl}: no ::so::libs line")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    if not paths:
        fail(f"{power_tcl}: no Liberty files listed")
    return paths


def clock_ports(folder, netlist):
    names = set()
    for file in ("mode.sdc", "ports.sdc"):
        path = os.path.join(folder, "power", file)
        if os.path.isfile(path):
            names.update(re.findall(r"create_clock .*\[get_ports \{?([\w\[\]]+)\}?\]", read_text(path)))
    names.update(port for port, direction in netlist.ports.items() if direction == "input" and port.startswith("clk_"))
    if not names:
        fail(f"{folder}: no clock port found")
    return names


# Classification

def single_stage(cells, cell):
    pins = cells[cell]["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and not cells[cell]["sequential"]


def find_clock_nets(graph, sources):
    clock = set()
    queue = collections.deque()
    for port in sources:
        net = graph.netlist.resolve(port) or port
        clock.add(net)
        queue.append(net)
    while queue:
        net = queue.popleft()
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                continue
            cell = graph.cell[name]
            if graph.cells[cell]["sequential"] and not cell.startswith("sg13g2_slgcp"):
                continue
            if cell.startswith("sg13g2_slgcp") and pin != "CLK":
                continue
            if cell.startswith("sg13g2_mux2") and pin == "S":
                continue
            if not (single_stage(graph.cells, cell) or cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_mux2")):
                continue
            for _, output in graph.outputs.get(name, []):
                if output not in clock:
                    clock.add(output)
                    queue.append(output)
    return clock


def classify(row, graph, clock_nets, macro_cells):
    name, cell = row["instance"], row["cell"]
    if cell in macro_cells:
        return "SRAM macros" if cell.startswith("RM_IHPSG13") else "partitions"
    if re.search(r"fill|decap|tap", cell):
        return "fill and tap"
    if name.startswith("spare_"):
        return "spare cells"
    if name not in graph.cell:
        return "not in netlist"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if graph.cells[cell]["sequential"]:
        return "flip-flops and latches"
    outputs = [net for _, net in graph.outputs.get(name, [])]
    if any(net in clock_nets for net in outputs) or (name.startswith("clkload") and any(net in clock_nets for _, net in graph.inputs.get(name, []))):
        return "clock tree"
    if cell.startswith("sg13g2_dlygate"):
        return "hold and delay cells"
    if cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if single_stage(graph.cells, cell) and re.match(r"sg13g2_(buf|inv)", cell) and not SYNTH_NAME.match(name):
        return "port buffers" if PORT_BUFFER.match(name) else "repair buffers"
    return "logic"


KIND_ORDER = ["partitions", "SRAM macros", "clock tree", "clock gates", "flip-flops and latches", "hold and delay cells",
              "repair buffers", "port buffers", "antenna diodes", "tie cells", "spare cells", "logic", "fill and tap", "not in netlist"]


def unit_of_name(name):
    if "." in name:
        return name.split(".")[0]
    return None


def register_stem(name):
    stem = name.split("$")[0]
    stem = re.sub(r"\[\d+\]", "", stem)
    return stem


def attribute_units(graph, kinds, clock_nets):
    """Give every cell a unit: its own name, else the nearest register forward, else backward."""
    units = {}
    endpoints = {}
    for name, cell in graph.cell.items():
        kind = kinds.get(name)
        if kind in ("flip-flops and latches", "SRAM macros", "partitions", "spare cells") or (kind is not None and unit_of_name(name) and kind != "clock tree"):
            unit = unit_of_name(name) or ("spares" if kind == "spare cells" else name if kind in ("SRAM macros", "partitions") else "top level")
            units[name] = unit
            if kind in ("flip-flops and latches", "SRAM macros", "partitions"):
                endpoints[name] = unit
    forward = {}
    queue = collections.deque()
    for name, unit in endpoints.items():
        for pin, net in graph.inputs.get(name, []):
            if net not in clock_nets and not graph.is_clock_pin(name, pin):
                queue.append((net, unit))
    seen = set()
    while queue:
        net, unit = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        name = driver[0]
        if name in endpoints or kinds.get(name) == "clock tree" or name in forward:
            continue
        forward[name] = unit
        for _, source in graph.inputs.get(name, []):
            if source not in clock_nets:
                queue.append((source, unit))
    backward = {}
    queue = collections.deque()
    for name, unit in endpoints.items():
        for _, net in graph.outputs.get(name, []):
            queue.append((net, unit))
    seen = set()
    while queue:
        net, unit = queue.popleft()
        if net in seen or net in clock_nets:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            if name == "port" or name in endpoints or kinds.get(name) == "clock tree" or name in backward:
                continue
            backward[name] = unit
            for _, output in graph.outputs.get(name, []):
                queue.append((output, unit))
    how = collections.Counter()
    for name in graph.cell:
        if name in units:
            how["by name"] += 1
        elif kinds.get(name) == "clock tree":
            units[name] = "clock tree"
            how["clock tree"] += 1
        elif name in forward:
            units[name] = forward[name]
            how["forward"] += 1
        elif name in backward:
            units[name] = backward[name]
            how["backward"] += 1
        else:
            units[name] = "unattributed"
            how["unattributed"] += 1
    return units, how


def gate_of_flops(graph, kinds, clock_nets):
    """For each register, the clock gate behind its clock pin, traced back through tree cells."""
    gates = {}
    for name, cell in graph.cell.items():
        if kinds.get(name) not in ("flip-flops and latches", "spare cells") or not graph.cells[cell]["sequential"] or cell.startswith("sg13g2_slgcp"):
            continue
        clock_pins = [(pin, net) for pin, net in graph.inputs.get(name, []) if graph.is_clock_pin(name, pin)]
        gate = None
        for _, net in clock_pins:
            for _ in range(200):
                driver = graph.driver.get(net)
                if not driver or driver[0] == "port":
                    break
                driver_cell = graph.cell[driver[0]]
                if driver_cell.startswith("sg13g2_slgcp"):
                    gate = driver[0]
                    break
                if not single_stage(graph.cells, driver_cell):
                    break
                net = graph.inputs[driver[0]][0][1]
        gates[name] = gate
    return gates


def tree_sinks(graph, clock_nets):
    """Clock sinks below each tree cell, counted by the unit that owns them."""
    below = {}

    def visit(net, depth=0):
        counts = collections.Counter()
        if depth > 400:
            return counts
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                continue
            outputs = [out for _, out in graph.outputs.get(name, []) if out in clock_nets]
            if outputs and not graph.cells[graph.cell[name]]["sequential"] or graph.cell[name].startswith("sg13g2_slgcp") and pin == "CLK":
                if name not in below:
                    total = collections.Counter()
                    for out in outputs:
                        total.update(visit(out, depth + 1))
                    below[name] = total
                counts.update(below[name])
            else:
                counts[name] += 1
        return counts

    sys.setrecursionlimit(10000)
    for net in list(clock_nets):
        driver = graph.driver.get(net)
        if driver and driver[0] == "port":
            visit(net)
    return below


# Tables

def table(title, header, rows, out):
    out.append("")
    out.append(title)
    widths = [max(len(str(header[index])), *(len(str(row[index])) for row in rows)) if rows else len(str(header[index])) for index in range(len(header))]
    line = "  ".join(str(header[index]).ljust(widths[index]) if index == 0 else str(header[index]).rjust(widths[index]) for index in range(len(header)))
    out.append(line)
    out.append("-" * len(line))
    for row in rows:
        out.append("  ".join(str(row[index]).ljust(widths[index]) if index == 0 else str(row[index]).rjust(widths[index]) for index in range(len(row))))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# Liberty power of a macro from its pin activity

def evaluate_when(expression, duty):
    """Probability of a when expression with the pins taken as independent, as STA does."""
    text = expression.replace(" ", "")
    position = [0]

    def parse_or():
        value = parse_and()
        while position[0] < len(text) and text[position[0]] in "|+":
            position[0] += 1
            other = parse_and()
            value = value + other - value * other
        return value

    def parse_and():
        value = parse_not()
        while position[0] < len(text) and text[position[0]] in "&*":
            position[0] += 1
            value *= parse_not()
        return value

    def parse_not():
        if text[position[0]] == "!":
            position[0] += 1
            return 1.0 - parse_not()
        if text[position[0]] == "(":
            position[0] += 1
            value = parse_or()
            if text[position[0]] != ")":
                fail(f"unparsed when '{expression}'")
            position[0] += 1
            return value
        match = re.match(r"[A-Za-z_]\w*", text[position[0]:])
        if not match:
            fail(f"unparsed when '{expression}'")
        position[0] += match.end()
        return duty(match.group(0))

    value = parse_or()
    if position[0] != len(text):
        fail(f"unparsed when '{expression}'")
    return value


def evaluate_joint(expression, pins, duty_of_net, net_of):
    """Probability of a when expression when pins on one net are one variable; None if it needs a joint not known."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    nets = {name: net_of(name) for name in names}
    variables = sorted({net for net in nets.values()})
    if len(variables) > 4:
        return None
    known = [net for net in variables if duty_of_net(net) in (0.0, 1.0)]
    free = [net for net in variables if net not in known]
    if len(free) > 1:
        return None
    total = 0.0
    for value in ([0, 1] if free else [None]):
        assignment = {net: duty_of_net(net) == 1.0 for net in known}
        weight = 1.0
        if free:
            assignment[free[0]] = bool(value)
            weight = duty_of_net(free[0]) if value else 1.0 - duty_of_net(free[0])
        probability = evaluate_when(expression, lambda name: 1.0 if assignment[nets[name]] else 0.0)
        total += weight * probability
    return total


def scalar_energy(group):
    values = []
    for kind in ("rise_power", "fall_power"):
        for child in group["children"]:
            if child["kind"] == kind:
                found = re.findall(r"-?[\d.]+(?:e-?\d+)?", child["complex"].get("values", ""))
                if len(found) != 1:
                    return None
                values.append(float(found[0]))
    return values


def macro_report(graph, kinds, activity, cells, rows, report, out):
    macros = [row for row in rows if kinds.get(row["instance"]) == "SRAM macros"]
    if not macros:
        return
    figures = report["figures"]
    workload_ns = figures.get("workload_ns")
    out.append("")
    out.append("SRAM accesses in the workload (activity annotation: toggles per second and the share of time high, per pin)")
    summary = []
    model_rows = []
    for row in macros:
        name, cell = row["instance"], row["cell"]
        pins = cells[cell]["pins"]
        connections = dict((pin, net) for pin, net in graph.inputs.get(name, []))

        def density(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][0]

        def duty(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][1]

        def net_of(pin):
            return connections.get(pin, f"unconnected {pin}")

        def duty_of_net(net):
            for pin, other in connections.items():
                if other == net:
                    return duty(pin)
            return 0.0

        ports = sorted({pin[0] for pin, spec in pins.items() if spec["clock"] and pin.endswith("_CLK") and "BIST" not in pin})
        for port in ports:
            clock = f"{port}_CLK"
            frequency = density(clock) / 2.0
            enable, write, read = f"{port}_MEN", f"{port}_WEN", f"{port}_REN"
            classes = {
                "write": f"{enable}&{write}&!{read}",
                "read": f"{enable}&!{write}&{read}",
                "write and read": f"{enable}&{write}&{read}",
                "enable, no access": f"{enable}&!{write}&!{read}",
                "write or read enable without MEN": f"!{enable}&({write}|{read})",
            }
            shared = " ".join(f"{pin}={net_of(pin)}" for pin in (enable, write, read))
            for label, expression in classes.items():
                joint = evaluate_joint(expression, pins, duty_of_net, net_of)
                independent = evaluate_when(expression, duty)
                per_second = None if joint is None else joint * frequency
                if (joint is None or joint == 0.0) and independent == 0.0:
                    continue
                summary.append((name, port, label, f"{frequency / 1e6:.3f}", "unknown" if joint is None else f"{joint:.4f}", f"{independent:.4f}", "unknown" if per_second is None else f"{per_second * workload_ns * 1e-9:.0f}" if workload_ns else "-"))
            out.append(f"  {name} port {port}: {shared}")
        # Clock pin energy by class, as the Liberty gives it and as STA weighs it
        for port in ports:
            clock = f"{port}_CLK"
            group = pins[clock]["group"]
            frequency = density(clock) / 2.0
            for power in group["children"]:
                if power["kind"] != "internal_power":
                    continue
                energy = scalar_energy(power)
                when = power["attributes"].get("when", "")
                if energy is None or not when or max(energy) == 0.0:
                    continue
                independent = evaluate_when(when, duty)
                joint = evaluate_joint(when, pins, duty_of_net, net_of)
                sta_w = sum(energy) / len(energy) * 1e-12 * density(clock) * independent
                counted_w = None if joint is None else max(energy) * 1e-12 * frequency * joint
                if sta_w < 0.5e-6 and (counted_w is None or counted_w < 0.5e-6):
                    continue
                model_rows.append((name, clock, when.replace(" ", ""), f"{energy[0]:.4f}/{energy[1]:.4f}", f"{independent:.4f}", "unknown" if joint is None else f"{joint:.4f}", mw(sta_w), "unknown" if counted_w is None else mw(counted_w)))
    table("Access classes per SRAM port (probability per clock cycle: joint from the nets, and with pins taken as independent)",
          ["instance", "port", "class", "clock MHz", "joint", "independent", "cycles in workload"], summary, out)
    table("Clock pin energy in the macro Liberty, weighed as sign-off's STA does (independent pins) and by counted accesses (joint)",
          ["instance", "pin", "when", "rise/fall pJ", "P indep", "P joint", "STA mW", "counted mW"], model_rows, out)
    sta_total = sum(float(row[6]) for row in model_rows)
    counted_total = sum(float(row[7]) for row in model_rows if row[7] != "unknown")
    reported = sum(row["total"] for row in macros)
    other_pins = reported * 1e3 - sta_total
    out.append("")
    out.append(f"SRAM clock pin power, STA weighting: {sta_total:.3f} mW; sign-off's macro total: {reported * 1e3:.3f} mW; the other pins and leakage: {other_pins:.3f} mW")
    out.append(f"SRAM clock pin power from counted accesses: {counted_total:.3f} mW; with the other pins: {counted_total + other_pins:.3f} mW")


def added_cells(graph, kinds, units, synth_path, rows_by_name, clock_nets, out):
    text = read_text(synth_path)
    synthesized = set()
    for number, line in enumerate(text.splitlines(), start=1):
        match = re.match(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+|stream_partition)\s+(\\\S+|\S+)\s*\($", line.rstrip())
        if match:
            synthesized.add(match.group(2).lstrip("\\"))
    if not synthesized:
        fail(f"{synth_path}: no cell instances found")
    added = [name for name in graph.cell if name not in synthesized]
    removed = len(synthesized - set(graph.cell))
    out.append("")
    out.append(f"Cells after synthesis ({os.path.basename(synth_path)}): {len(synthesized)}; in the final netlist: {len(graph.cell)}; not in the synthesized netlist: {len(added)}; synthesized cells no longer present: {removed}")

    def endpoint_label(name, pin):
        if name == "port":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        kind = kinds.get(name)
        if kind in ("partitions", "SRAM macros"):
            return f"{name}.{pin.split('_')[0]}_*"
        return units.get(name, "unattributed")

    def passes(name):
        return name != "port" and name in added and single_stage(graph.cells, graph.cell[name]) and kinds.get(name) != "antenna diodes"

    def source_of(net):
        for _ in range(100):
            driver = graph.driver.get(net)
            if not driver:
                return "undriven"
            if driver[0] == "port":
                return endpoint_label("port", driver[1])
            if not passes(driver[0]):
                return endpoint_label(*driver)
            net = graph.inputs[driver[0]][0][1]
        return "unknown"

    def sink_of(net):
        counts = collections.Counter()
        queue = collections.deque([net])
        seen = set()
        while queue and len(seen) < 5000:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in graph.loads.get(current, []):
                if passes(load):
                    queue.extend(out for _, out in graph.outputs.get(load, []))
                elif load == "port" or kinds.get(load) != "antenna diodes":
                    counts[endpoint_label(load, pin)] += 1
        return counts.most_common(1)[0][0] if counts else "no load"

    groups = collections.defaultdict(lambda: [0, 0.0])
    for name in added:
        kind = kinds.get(name, "not in netlist")
        if kind == "clock tree":
            path = "clock nets"
        elif kind == "antenna diodes":
            nets = [net for _, net in graph.inputs.get(name, [])]
            path = f"{source_of(nets[0])} -> {sink_of(nets[0])}" if nets else "unconnected"
        elif kind in ("tie cells", "spare cells", "logic", "flip-flops and latches", "clock gates"):
            path = "-"
        else:
            nets = [net for _, net in graph.inputs.get(name, [])]
            outputs = [net for _, net in graph.outputs.get(name, [])]
            path = f"{source_of(nets[0]) if nets else 'none'} -> {sink_of(outputs[0]) if outputs else 'none'}"
        path = re.sub(r"fe_word_\d", "fe_word_N", path)
        path = re.sub(r"u_partition_\d+", "u_partition_N", path)
        entry = groups[(kind, path)]
        entry[0] += 1
        entry[1] += rows_by_name[name]["total"] if name in rows_by_name else 0.0
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for (kind, _), (count, watts) in groups.items():
        by_kind[kind][0] += count
        by_kind[kind][1] += watts
    table("Cells added after synthesis, by kind", ["kind", "cells", "mW"],
          [(kind, count, mw(watts)) for kind, (count, watts) in sorted(by_kind.items(), key=lambda item: (-item[1][1], -item[1][0]))], out)
    ordered = sorted(groups.items(), key=lambda item: (-item[1][1], -item[1][0]))
    shown = [item for item in ordered if item[1][1] >= 0.5e-6 or item[1][0] >= 20]
    rest = [item for item in ordered if item not in shown]
    table_rows = [(kind, path, count, mw(watts)) for (kind, path), (count, watts) in shown]
    if rest:
        table_rows.append(("other", f"{len(rest)} smaller groups", sum(entry[0] for _, entry in rest), mw(sum(entry[1] for _, entry in rest))))
    table("Cells added after synthesis, by kind and by the path they sit on (source -> sink, through added buffers)",
          ["kind", "path", "cells", "mW"], table_rows, out)


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power figure down by cell kind, unit and clock gate.")
    parser.add_argument("folder", help="the level's sign-off folder, for example build/signoff/stream_partition")
    parser.add_argument("--synth", help="the level's synthesized netlist (1_synth.v), to list the cells added after synthesis")
    parser.add_argument("--top-registers", type=int, default=25, help="ungated register groups to list")
    arguments = parser.parse_args()
    folder = arguments.folder

    progress(f"reading {folder}/report.json")
    try:
        report = json.loads(read_text(os.path.join(folder, "report.json")))
    except json.JSONDecodeError as error:
        fail(f"report.json: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail("report.json has no power_mw")
    progress("reading power/instances.tsv")
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress("reading activity/activity.tcl")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    libraries = read_libraries(os.path.join(folder, "power", "power.tcl"))
    cells = {}
    macro_cells = set()
    for index, path in enumerate(libraries):
        progress(f"reading {path}")
        found = read_liberty(path)
        if index > 0:
            macro_cells.update(found)
        cells.update(found)
    progress("reading layout/final.v")
    netlist = Netlist(os.path.join(folder, "layout", "final.v"))
    graph = Graph(netlist, cells)
    clock_nets = find_clock_nets(graph, clock_ports(folder, netlist))

    # Name the level by its folder where sign-off names it otherwise, since a
    # derivative level can carry the base's module name
    level = os.path.basename(os.path.normpath(folder))
    name = report.get("name", level)
    out = [f"Power breakdown of {name if name == level else f'{level} ({name})'} from {folder}"]
    classes = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
               "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj"]
    total = figures["power_mw"]
    table("Sign-off figures (report.json)", ["figure", "value", "share of power_mw"],
          [(key, f"{figures[key]:.3f}", share(figures[key], total) if key.endswith("_mw") and key != "power_mw" else "") for key in classes if key in figures], out)

    # Require every placed cell in instances.tsv
    listed = {row["instance"] for row in rows}
    missing = [name for name in graph.cell if name not in listed]
    if missing:
        fail(f"instances.tsv lacks {len(missing)} cells of the netlist, for example {missing[0]}")

    # Sum by kind
    kinds = {row["instance"]: classify(row, graph, clock_nets, macro_cells) for row in rows}
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        entry = by_kind[kinds[row["instance"]]]
        entry[0] += 1
        entry[1] += cells.get(row["cell"], {}).get("area", 0.0)
        entry[2] += row["total"]
    summed = sum(row["total"] for row in rows)
    macro_rows = sum(row["total"] for row in rows if kinds[row["instance"]] in ("partitions", "SRAM macros"))
    macro_elsewhere = figures.get("macro_power_mw", 0.0) * 1e-3 - macro_rows
    if macro_elsewhere > 1e-6:
        kind = "partitions" if "partitions" in by_kind else "SRAM macros"
        by_kind[kind][2] += macro_elsewhere
        out.append("")
        out.append(f"instances.tsv gives the {kind} {mw(macro_rows)} mW; report.json's macro_power_mw ({figures['macro_power_mw']:.3f} mW) is added to that row, so the kinds sum to power_mw.")
    summed += max(macro_elsewhere, 0.0)
    table(f"instances.tsv by kind of cell (sum {summed * 1e3:.3f} mW)", ["kind", "cells", "area um2", "mW", "share"],
          [(kind, by_kind[kind][0], f"{by_kind[kind][1]:.0f}", mw(by_kind[kind][2]), share(by_kind[kind][2], summed)) for kind in KIND_ORDER if kind in by_kind], out)
    tree_cells = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if kinds[row["instance"]] == "clock tree":
            prefix = re.sub(r"[\d_]+$", "", re.match(r"[A-Za-z_]+", row["instance"]).group(0)) if re.match(r"[A-Za-z_]+", row["instance"]) else row["instance"]
            key = (prefix, row["cell"])
            tree_cells[key][0] += 1
            tree_cells[key][1] += row["total"]
    table("Clock tree cells by name and cell", ["name", "cell", "cells", "mW"],
          [(prefix, cell, count, mw(watts)) for (prefix, cell), (count, watts) in sorted(tree_cells.items(), key=lambda item: -item[1][1])], out)

    # Split the tree into cells that drive only tree cells and cells that drive sinks
    inner = [0, 0.0]
    for row in rows:
        name = row["instance"]
        if kinds[name] != "clock tree":
            continue
        loads = [load for _, net in graph.outputs.get(name, []) for load, _ in graph.loads.get(net, [])]
        if loads and all(load != "port" and kinds.get(load) == "clock tree" for load in loads):
            inner[0] += 1
            inner[1] += row["total"]
    out.append("")
    out.append(f"Tree cells that drive only other tree cells: {inner[0]}, {mw(inner[1])} mW; the rest drive registers, clock gates or macros")

    # Sum by unit
    progress("attributing cells to units")
    units, how = attribute_units(graph, kinds, clock_nets)
    below = tree_sinks(graph, clock_nets)
    gates = gate_of_flops(graph, kinds, clock_nets)
    gate_units = {}
    for flop, gate in gates.items():
        if gate:
            gate_units.setdefault(gate, collections.Counter())[units.get(flop, "unattributed")] += 1
    for gate, counter in gate_units.items():
        units[gate] = counter.most_common(1)[0][0]
    tree_by_unit = collections.defaultdict(float)
    rows_by_name = {row["instance"]: row for row in rows}
    for name, counts in below.items():
        watts = rows_by_name[name]["total"] if name in rows_by_name else 0.0
        sinks = sum(counts.values())
        for sink, count in counts.items():
            tree_by_unit[units.get(sink, "unattributed")] += watts * count / sinks if sinks else 0.0
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        name = row["instance"]
        if kinds[name] in ("fill and tap", "not in netlist"):
            continue
        unit = units.get(name, "unattributed")
        by_unit[unit][0] += 1
        by_unit[unit][1] += row["total"]
    partitions = [row["instance"] for row in rows if kinds[row["instance"]] in ("partitions", "SRAM macros")]
    if macro_elsewhere > 1e-6:
        for name in partitions:
            by_unit[units.get(name, "unattributed")][1] += macro_elsewhere / len(partitions)
    ordered = sorted(by_unit.items(), key=lambda item: -(item[1][1]))
    table("instances.tsv by unit (clock tree shared out by the sinks each tree cell drives)", ["unit", "cells", "mW", "share", "tree mW", "with tree mW"],
          [(unit, count, mw(watts), share(watts, summed), mw(tree_by_unit.get(unit, 0.0)) if unit != "clock tree" else "", mw(watts + tree_by_unit.get(unit, 0.0)) if unit != "clock tree" else "")
           for unit, (count, watts) in ordered], out)
    out.append("")
    out.append("Unit of a cell: " + ", ".join(f"{key} {value}" for key, value in sorted(how.items())) + " (cells without a unit name are placed by the nearest register forward, else backward)")
    orphans = collections.Counter(kinds.get(name, "not in netlist") for name, unit in units.items() if unit == "unattributed")
    if orphans:
        out.append("Cells without a unit, by kind: " + ", ".join(f"{kind} {count}" for kind, count in orphans.most_common()))

    # Clock gating
    flop_rows = [name for name, gate in gates.items() if kinds.get(name) == "flip-flops and latches"]
    gated = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in flop_rows:
        unit = units.get(name, "unattributed")
        entry = gated[unit]
        entry[0] += 1
        entry[2] += rows_by_name[name]["total"]
        if gates[name]:
            entry[1] += 1
            entry[3] += rows_by_name[name]["total"]
    total_flops = sum(entry[0] for entry in gated.values())
    total_gated = sum(entry[1] for entry in gated.values())
    table(f"Registers behind a clock gate ({total_gated} of {total_flops})", ["unit", "registers", "gated", "share", "register mW", "gated mW"],
          [(unit, entry[0], entry[1], share(entry[1], entry[0]), mw(entry[2]), mw(entry[3])) for unit, entry in sorted(gated.items(), key=lambda item: -item[1][2])], out)
    gate_rows = []
    for gate in sorted(gate_units, key=lambda item: -sum(gate_units[item].values())):
        enable_net = dict(graph.inputs.get(gate, [])).get("GATE", "-")
        key = f"{gate}.GATE"
        if key not in activity:
            fail(f"no activity for {key}")
        density, duty = activity[key]
        flops = [name for name, owner in gates.items() if owner == gate]
        stems = collections.Counter(register_stem(name) for name in flops)
        gate_rows.append((gate, enable_net, len(flops), stems.most_common(1)[0][0], f"{100 * duty:.1f}%", f"{density / 1e6:.2f}", mw(sum(rows_by_name[name]["total"] for name in flops) + rows_by_name[gate]["total"])))
    table("Clock gates (enable high: share of workload time the GATE pin is high, from the annotation's duty)",
          ["gate", "enable net", "registers", "largest group", "enable high", "Mtoggles/s", "mW with registers"], gate_rows, out)

    # Ungated registers
    ungated = collections.defaultdict(lambda: [0, 0.0])
    for name in flop_rows:
        if not gates[name]:
            entry = ungated[register_stem(name)]
            entry[0] += 1
            entry[1] += rows_by_name[name]["total"]
    ordered = sorted(ungated.items(), key=lambda item: -item[1][1])
    listed = ordered[:arguments.top_registers]
    rest = ordered[arguments.top_registers:]
    table_rows = [(stem, count, mw(watts)) for stem, (count, watts) in listed]
    if rest:
        table_rows.append((f"{len(rest)} other groups", sum(entry[0] for _, entry in rest), mw(sum(entry[1] for _, entry in rest))))
    table(f"Registers on an ungated clock ({sum(entry[0] for entry in ungated.values())} registers, {mw(sum(entry[1] for entry in ungated.values()))} mW)",
          ["register group", "registers", "mW"], table_rows, out)

    macro_report(graph, kinds, activity, cells, rows, report, out)
    if arguments.synth:
        progress(f"reading {arguments.synth}")
        added_cells(graph, kinds, units, arguments.synth, rows_by_name, clock_nets, out)
    print("\n".join(out))
    progress("done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
