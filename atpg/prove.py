import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
IO_LIBERTY = os.path.join(KIT, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")
SRAM_LIBERTY = [os.path.join(KIT, "sg13g2_sram/lib/RM_IHPSG13_1P_%s_c2_bm_bist_typ_1p20V_25C.lib" % size)
                for size in ("1024x64", "1024x32", "256x32")]

CLOCKS = ["fe_clk", "core_clk", "ring_clk", "tap_tck"]
HOLD = {"test_mode": 1, "rst_n": 1, "scan_en": 0}
CLASS_MODEL = {"RE": "relaxed", "UT": "held-frame"}
CLASSES = ("DC", "DR", "DS", "TI", "RE", "UT", "ML", "AB", "ND")
REPORT_INPUTS = 24
REPORT_OBSERVATIONS = 16


class ProveError(Exception):
    pass


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following != "(":
            raise ProveError("%s: unexpected token %r" % (path, token))
        end = tokens.index(")", position)
        args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
    if len(stack) != 1:
        raise ProveError("%s: unbalanced braces" % path)
    return root


class CellType:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind           # comb, ff, latch, table, antenna, macro, padin, padout
        self.pins = {}             # pin -> input, output, internal
        self.functions = {}        # output pin -> Liberty expression
        self.buses = {}            # bus -> list of bit names, most significant first
        self.storage = None


def bus_bits(name, library, bus):
    types = {group.args[0]: group for group in library.find("type")}
    kind = types.get(bus.attributes.get("bus_type"))
    if kind is None:
        raise ProveError("bus %s has no type" % name)
    first = int(kind.attributes["bit_from"])
    last = int(kind.attributes["bit_to"])
    step = -1 if first > last else 1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


def read_cells(paths, pad_paths, used):
    cells = {}
    for path in paths + pad_paths:
        root = read_liberty(path)
        for library in root.find("library"):
            for cell in library.find("cell"):
                name = cell.args[0]
                if name not in used or name in cells:
                    continue
                pad = path in pad_paths
                cell_type = CellType(name, "comb")
                for pin in cell.find("pin"):
                    direction = pin.attributes.get("direction", "")
                    cell_type.pins[pin.args[0]] = direction
                    for key in ("function", "state_function"):
                        if key in pin.attributes and direction == "output":
                            cell_type.functions[pin.args[0]] = pin.attributes[key]
                for bus in cell.find("bus"):
                    bits = bus_bits(bus.args[0], library, bus)
                    cell_type.buses[bus.args[0]] = bits
                    for bit in bits:
                        cell_type.pins[bit] = bus.attributes.get("direction", "")
                outputs = [pin for pin, direction in cell_type.pins.items() if direction == "output"]
                for kind in ("ff", "latch", "statetable"):
                    if cell.find(kind):
                        cell_type.kind = "table" if kind == "statetable" else kind
                        cell_type.storage = cell.find(kind)[0]
                if pad:
                    core = [pin for pin in cell_type.pins if pin != "pad"]
                    if len(core) != 1:
                        raise ProveError("pad %s has core pins %s" % (name, core))
                    cell_type.kind = "padin" if cell_type.pins[core[0]] == "output" else "padout"
                elif not outputs:
                    cell_type.kind = "antenna"
                elif cell_type.kind == "comb" and any(pin not in cell_type.functions for pin in outputs):
                    cell_type.kind = "macro"
                cells[name] = cell_type
    missing = sorted(set(used) - set(cells))
    if missing:
        raise ProveError("cells in no Liberty file: %s" % " ".join(missing))
    return cells


# LIBERTY EXPRESSIONS

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S")


VERILOG = {"not": "(~%s)", "and": "(%s & %s)", "or": "(%s | %s)", "xor": "(%s ^ %s)", "constant": "1'b%s"}
PYTHON = {"not": "(1 - %s)", "and": "(%s & %s)", "or": "(%s | %s)", "xor": "(%s ^ %s)", "constant": "%s"}


def evaluate(text, values):
    return eval(verilog_expression(text, {name: str(value) for name, value in values.items()}, PYTHON))


def verilog_expression(text, names, style=VERILOG):
    tokens = EXPRESSION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ProveError("unbalanced expression %r" % text)
            result = inner
        elif token in ("0", "1"):
            result = style["constant"] % token
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ProveError("unknown name %s in %r" % (token, text))
            result = names[token]
        else:
            raise ProveError("bad expression %r" % text)
        while peek() == "'":
            take()
            result = style["not"] % result
        return result

    def unary():
        if peek() == "!":
            take()
            return style["not"] % unary()
        return primary()

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = style["xor"] % (result, unary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and (peek() in "*&(!01" or re.match(r"[A-Za-z_]", peek())):
            if peek() in "*&":
                take()
            result = style["and"] % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = style["or"] % (result, conjunction())
        return result

    result = disjunction()
    if peek() is not None:
        raise ProveError("trailing text in %r" % text)
    return result


def expression_names(text):
    return set(name for name in EXPRESSION_TOKEN.findall(text) if re.match(r"[A-Za-z_]", name))


def statetable_expression(group, names, state):
    inputs = group.args[0].split()
    table = group.attributes["table"]
    rows = []
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ProveError("statetable row %r" % row)
        rows.append(fields)
    terms = []
    for combination in range(2 ** (len(inputs) + 1)):
        values = [(combination >> bit) & 1 for bit in range(len(inputs) + 1)]
        matches = set()
        for given, current, following in rows:
            levels = list(zip(given + current, values))
            if all(level == "-" or level == "LH"[value] for level, value in levels):
                matches.add(following[0])
        if len(matches) != 1 or matches <= {"X", "-"}:
            raise ProveError("statetable gives %s for %s" % (sorted(matches), values))
        result = matches.pop()
        if result == "N":
            result = "LH"[values[-1]]
        if result == "H":
            literals = [(names[name] if value else "(~%s)" % names[name])
                        for name, value in zip(inputs + [state], values)]
            terms.append("(%s)" % " & ".join(literals))
    return " | ".join(terms) if terms else "1'b0"


# NETLIST

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]+|\d+|\S")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = NETLIST_TOKEN.findall(text)
        escaped = set(token[1:] for token in tokens if token.startswith("\\"))
        tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.order = []
        position = tokens.index("module")
        self.top = tokens[position + 1]
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                names = statement[1:]
                bits = None
                if names[0] == "[":
                    first, last = int(names[1]), int(names[3])
                    bits = range(min(first, last), max(first, last) + 1)
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if bits is not None:
                        self.buses[name] = bits
                    if keyword != "wire":
                        for bit in (["%s[%d]" % (name, index) for index in bits] if bits is not None else [name]):
                            self.ports[bit] = keyword
                continue
            if keyword == "assign":
                raise ProveError("netlist has an assign statement: %s" % " ".join(statement))
            self.parse_instance(statement)

        # An escaped name such as \a[0] would merge with bit 0 of a bus a
        for name, bits in self.buses.items():
            clash = escaped & set("%s[%d]" % (name, bit) for bit in bits)
            if clash:
                raise ProveError("escaped name %s equals a bus bit" % sorted(clash)[0])

    def parse_instance(self, statement):
        instance = Instance(statement[1], statement[0])
        if statement[2] != "(" or statement[-1] != ")":
            raise ProveError("cannot read instance %s" % " ".join(statement[:3]))
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != ".":
                raise ProveError("instance %s: positional connection" % instance.name)
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                end += 1
                if depth == 0:
                    break
            instance.pins[pin] = self.parse_expression(body[position + 3:end - 1], instance.name)
            position = end
        if instance.name in self.instances:
            raise ProveError("instance %s twice" % instance.name)
        self.instances[instance.name] = instance
        self.order.append(instance.name)

    def parse_expression(self, tokens, where):
        if not tokens:
            return None
        if tokens[0] == "{":
            nets = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    nets.append(self.parse_expression(part, where))
                    part = []
                else:
                    part.append(token)
            return nets
        if len(tokens) == 1:
            if re.match(r"\d+'", tokens[0]):
                if not re.match(r"1'[bB][01]$", tokens[0]):
                    raise ProveError("%s: constant %s wider than a bit" % (where, tokens[0]))
                return "1'b" + tokens[0][-1]
            if tokens[0] in self.buses:
                raise ProveError("%s: whole bus %s connected" % (where, tokens[0]))
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return "%s[%s]" % (tokens[0], tokens[2])
        raise ProveError("%s: cannot read connection %s" % (where, " ".join(tokens)))


# DESIGN GRAPH

class Design:
    def __init__(self, netlist_path, liberty_paths, pad_paths, clocks, hold):
        self.netlist = Netlist(netlist_path)
        used = set(instance.cell for instance in self.netlist.instances.values())
        self.cells = read_cells(liberty_paths, pad_paths, used)
        self.instances = self.netlist.instances
        self.driver = {}
        self.sinks = {}
        self.pi_port = {}
        self.po = []
        for name in self.netlist.order:
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            pins = {}
            for pin, net in instance.pins.items():
                if isinstance(net, list):
                    bits = cell.buses.get(pin)
                    if bits is None or len(bits) != len(net):
                        raise ProveError("%s/%s: bus of %d bits" % (name, pin, len(net)))
                    pins.update(zip(bits, net))
                else:
                    pins[pin] = net
            instance.pins = {pin: net for pin, net in pins.items() if net is not None}
            for pin, net in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ProveError("%s has no pin %s of %s" % (name, pin, instance.cell))
                if cell.kind in ("padin", "padout") and pin == "pad":
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise ProveError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
            if cell.kind == "padin":
                self.pi_port[instance.pins["p2c"]] = instance.pins["pad"]
            if cell.kind == "padout":
                self.po.append(name)
        self.port_net = {port: net for net, port in self.pi_port.items()}
        for port in list(clocks) + list(hold):
            if port not in self.port_net:
                raise ProveError("no input pad for %s" % port)
        self.clock_nets = set(self.port_net[port] for port in clocks)
        self.hold = {self.port_net[port]: value for port, value in hold.items()}
        self.trace_clocks()

        # The capture procedure evaluates the circuit with every clock low
        # before each rising edge and each strobe, and with one clock high
        # before its falling edge.
        self.settings = [("quiet", dict.fromkeys(self.clock_nets, 0))]
        for port in clocks:
            levels = dict.fromkeys(self.clock_nets, 0)
            levels[self.port_net[port]] = 1
            self.settings.append((port + "_high", levels))

    def core_pin(self, instance):
        cell = self.cells[instance.cell]
        return "p2c" if cell.kind == "padin" else "c2p"

    def storage_pins(self, instance):
        cell = self.cells[instance.cell]
        storage = cell.storage
        used = set()
        for key in ("next_state", "clear", "preset", "data_in", "enable"):
            if key in storage.attributes:
                used |= expression_names(storage.attributes[key])
        if cell.kind == "table":
            used |= set(storage.args[0].split())
        return sorted(pin for pin in used if pin in instance.pins)

    # Clock paths run from a clock's p2c through buffers, inverters and
    # clock gates to a flop's or a macro's clock pin. A flop whose clock pin
    # is on a tie cell (a spare) is never clocked and never observed.
    def trace_clocks(self):
        self.clock_path = {}
        self.clock_gates = {}
        self.unclocked = set()
        targets = []
        for name in self.netlist.order:
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            if cell.kind == "ff":
                clocked = expression_names(cell.storage.attributes["clocked_on"])
                if all(self.tied(instance.pins.get(pin)) for pin in clocked):
                    self.unclocked.add(name)
                    continue
                targets += [(name, pin) for pin in clocked]
            if cell.kind == "macro":
                targets += [(name, pin) for pin in instance.pins if pin.endswith("CLK")]
        self.trigger = {}
        for target in targets:
            nodes = [target]
            gates = []
            inversions = 0
            cell = self.cells[self.instances[target[0]].cell]
            if cell.kind == "ff" and not evaluate(cell.storage.attributes["clocked_on"], {target[1]: 1}):
                inversions += 1
            net = self.instances[target[0]].pins[target[1]]
            while True:
                if net in self.pi_port:
                    if net not in self.clock_nets:
                        raise ProveError("clock pin %s/%s traces to input %s" % (target + (self.pi_port[net],)))
                    pad = self.driver[net][0]
                    nodes.append((pad, "p2c"))
                    break
                if net not in self.driver:
                    raise ProveError("clock pin %s/%s traces to undriven %s" % (target + (net,)))
                name, pin = self.driver[net]
                instance = self.instances[name]
                cell = self.cells[instance.cell]
                inputs = [input_pin for input_pin in instance.pins if cell.pins[input_pin] == "input"]
                if cell.kind == "table":
                    gates.append(name)
                    clock_pins = sorted(expression_names(cell.functions[pin]) & set(inputs))
                    if len(clock_pins) != 1:
                        raise ProveError("clock gate %s has clock pins %s" % (name, clock_pins))
                    clock_pin = clock_pins[0]
                elif cell.kind == "comb" and len(inputs) == 1:
                    clock_pin = inputs[0]
                    if not evaluate(cell.functions[pin], {clock_pin: 1}):
                        inversions += 1
                else:
                    raise ProveError("clock pin %s/%s traces through %s (%s)" % (target + (name, instance.cell)))
                nodes += [(name, pin), (name, clock_pin)]
                net = instance.pins[clock_pin]
            self.clock_path[target] = nodes
            self.clock_gates[target] = gates
            if self.cells[self.instances[target[0]].cell].kind == "ff":
                self.trigger[target[0]] = (net, "fall" if inversions % 2 else "rise")
        self.held_by = {}
        for target, nodes in self.clock_path.items():
            for node in nodes:
                self.held_by.setdefault(node, []).append(target)
        self.flop_clock = {target[0]: target for target in self.clock_path
                           if self.cells[self.instances[target[0]].cell].kind == "ff"}
        self.behind_gate = {}
        for target, gates in self.clock_gates.items():
            for gate in gates:
                self.behind_gate.setdefault(gate, []).append(target)

    def tied(self, net):
        if net is None or net not in self.driver:
            return net is not None and net.startswith("1'b")
        cell = self.cells[self.instances[self.driver[net][0]].cell]
        return cell.kind == "comb" and "input" not in cell.pins.values()

    def site(self, name):
        if "/" not in name:
            raise ProveError("site %s is not instance/pin" % name)
        instance_name, pin = name.rsplit("/", 1)
        instance = self.instances.get(instance_name)
        if instance is None:
            raise ProveError("no instance %s" % instance_name)
        cell = self.cells[instance.cell]
        if pin not in instance.pins and cell.pins.get(pin) != "output":
            raise ProveError("%s has no connected input pin %s" % (instance_name, pin))
        if cell.kind == "macro":
            raise ProveError("%s is a macro pin, which carries no fault" % name)
        if cell.kind in ("padin", "padout") and pin != self.core_pin(instance):
            raise ProveError("%s is not the core side of its pad" % name)
        return instance_name, pin

    def is_stem(self, site):
        instance = self.instances[site[0]]
        cell = self.cells[instance.cell]
        return cell.pins[site[1]] == "output" or cell.kind == "antenna"

    # Every observation that the fault can reach inside one frame
    def observations(self, site):
        found = set()
        nets_seen = set()
        pins_seen = set()
        pending_nets = []
        pending_pins = []
        if site[1] not in self.instances[site[0]].pins:
            return []
        if self.is_stem(site):
            pending_nets.append(self.instances[site[0]].pins[site[1]])
        else:
            pending_pins.append(site)
        for target in self.held_by.get(site, []):
            found.add(("clock", target))
        while pending_nets or pending_pins:
            while pending_nets:
                net = pending_nets.pop()
                if net not in nets_seen:
                    nets_seen.add(net)
                    pending_pins += self.sinks.get(net, [])
            if not pending_pins:
                break
            pin_node = pending_pins.pop()
            if pin_node in pins_seen:
                continue
            pins_seen.add(pin_node)
            name, pin = pin_node
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            if cell.kind in ("comb", "latch", "table"):
                for output, direction in cell.pins.items():
                    if direction == "output" and output in instance.pins:
                        pending_nets.append(instance.pins[output])
            if cell.kind == "table":
                for target in self.behind_gate.get(name, []):
                    found.add(("enable", target))
            elif cell.kind == "ff" and pin in self.storage_pins(instance) and name not in self.unclocked:
                found.add(("ff", name))
            elif cell.kind == "macro":
                found.add(("macro", name, pin))
            elif cell.kind == "padout":
                found.add(("po", name))
        result = set()
        for item in found:
            if item[0] in ("clock", "enable"):
                target = item[1]
                if self.cells[self.instances[target[0]].cell].kind == "ff":
                    result.add(("ff", target[0]))
                else:
                    result.add(("pulse",) + target)
            else:
                result.add(item)
        return sorted(result)

    def observed_in(self, item, setting):
        name, levels = setting
        if item[0] == "ff":
            clock, edge = self.trigger[item[1]]
            return edge == "rise" if name == "quiet" else levels[clock] == 1 and edge == "fall"
        if item[0] in ("po", "pulse"):
            return name == "quiet"
        return True

    # Cells and free inputs that the observations depend on
    def fanin(self, observations):
        nets = set()
        instances = set()
        stack = []
        for item in observations:
            gates = []
            if item[0] == "ff":
                instance = self.instances[item[1]]
                instances.add(item[1])
                stack += [instance.pins[pin] for pin in self.storage_pins(instance)]
                gates = self.clock_gates[self.flop_clock[item[1]]]
            elif item[0] == "pulse":
                gates = self.clock_gates[item[1:]]
            elif item[0] == "macro":
                stack.append(self.instances[item[1]].pins[item[2]])
            else:
                stack.append(self.instances[item[1]].pins["c2p"])
            for gate in gates:
                if gate not in instances:
                    instances.add(gate)
                    stack += [self.instances[gate].pins[pin] for pin in self.storage_pins(self.instances[gate])]
        while stack:
            net = stack.pop()
            if net in nets or net.startswith("1'b"):
                continue
            nets.add(net)
            if net not in self.driver:
                continue
            name, pin = self.driver[net]
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            if cell.kind in ("padin", "macro") or name in instances:
                continue
            instances.add(name)
            if cell.kind in ("comb", "latch", "table"):
                stack += [net_in for pin_in, net_in in instance.pins.items() if cell.pins[pin_in] == "input"]
        return nets, instances


# MITER PROBLEM

class Problem:
    def __init__(self, design, site, value, model, setting):
        self.design = design
        self.site = site
        self.value = value
        self.model = model
        self.setting = setting
        self.observed = [item for item in design.observations(site) if design.observed_in(item, setting)]
        self.nets, self.cells = design.fanin(self.observed)
        if self.observed and design.is_stem(site):
            self.nets.add(design.instances[site[0]].pins[site[1]])
        self.net_names = {}
        for net in sorted(self.nets):
            self.net_names[net] = "n%d" % len(self.net_names)
        self.inputs = []
        self.input_names = {}
        self.outputs = []
        self.output_names = {}
        self.build_interface()

    def add_input(self, key, description):
        name = "i%d" % len(self.inputs)
        self.inputs.append(name)
        self.input_names[key] = name
        self.descriptions[name] = description
        return name

    def build_interface(self):
        design = self.design
        self.descriptions = {}
        self.constants = {}
        for net in sorted(self.nets):
            if net.startswith("1'b"):
                continue
            if net in design.pi_port:
                port = design.pi_port[net]
                if net in design.clock_nets:
                    self.constants[net] = self.setting[1][net]
                elif self.model == "held-frame" and net in design.hold:
                    self.constants[net] = design.hold[net]
                else:
                    self.add_input(net, "PI %s (%s)" % (port, net))
            elif net not in design.driver:
                self.add_input(net, "undriven %s" % net)
            else:
                name, pin = design.driver[net]
                kind = design.cells[design.instances[name].cell].kind
                if kind == "macro":
                    self.add_input(net, "macro output %s/%s" % (name, pin))
        for name in sorted(self.cells):
            kind = design.cells[design.instances[name].cell].kind
            if kind in ("ff", "latch", "table"):
                self.add_input(("state", name), "state of %s (%s)" % (name, design.instances[name].cell))
        for index, item in enumerate(self.observed):
            name = "o%d" % index
            self.outputs.append(name)
            self.output_names[item] = name
            if item[0] == "ff":
                self.descriptions[name] = "next state of %s" % item[1]
            elif item[0] == "po":
                self.descriptions[name] = "output %s" % design.instances[item[1]].pins["pad"]
            elif item[0] == "macro":
                self.descriptions[name] = "macro input %s/%s" % (item[1], item[2])
            else:
                self.descriptions[name] = "clock pulse at %s/%s" % (item[1], item[2])

    def write(self, path):
        design = self.design
        cell_types = sorted(set(design.instances[name].cell for name in self.cells
                                if design.cells[design.instances[name].cell].kind in ("ff", "latch", "table")))
        lines = ["`default_nettype none", ""]
        for cell_type in cell_types:
            lines += write_cut(design.cells[cell_type]) + [""]
        for machine in ("good", "faulty"):
            lines += self.write_machine(machine) + [""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        with open(os.path.splitext(path)[0] + ".names", "w") as handle:
            for name in self.inputs + self.outputs:
                handle.write("%s %s\n" % (name, self.descriptions[name]))

    def write_machine(self, machine):
        design = self.design
        faulty = machine == "faulty"
        stuck = "1'b%d" % self.value
        stem = design.is_stem(self.site)
        site_net = design.instances[self.site[0]].pins[self.site[1]]
        ports = ["input wire %s" % name for name in self.inputs] + ["output wire %s" % name for name in self.outputs]
        lines = ["module %s (" % machine, "  " + ",\n  ".join(ports or ["input wire unused"]), ");"]
        lines += ["  wire %s;  // %s" % (self.net_names[net], net)
                  for net in sorted(self.nets) if not net.startswith("1'b")]

        # free inputs, held inputs and clocks
        for net in sorted(self.nets):
            if net.startswith("1'b"):
                continue
            wire = self.net_names[net]
            driven = "%s_driven" % wire
            if faulty and stem and net == site_net:
                lines.append("  wire %s;" % driven)
                lines.append("  assign %s = %s;" % (wire, stuck))
                wire = driven
            if net in self.constants:
                lines.append("  assign %s = 1'b%d;" % (wire, self.constants[net]))
            elif net in self.input_names:
                lines.append("  assign %s = %s;" % (wire, self.input_names[net]))

        # cells
        for index, name in enumerate(sorted(self.cells)):
            instance = design.instances[name]
            cell = design.cells[instance.cell]
            connections = []
            for pin, direction in sorted(cell.pins.items()):
                if direction not in ("input", "output"):
                    continue
                net = instance.pins.get(pin)
                if direction == "output":
                    if net is None or net not in self.nets:
                        lines.append("  wire u%d_%s;" % (index, pin))
                        target = "u%d_%s" % (index, pin)
                    elif faulty and stem and net == site_net:
                        target = "%s_driven" % self.net_names[net]
                    else:
                        target = self.net_names[net]
                else:
                    if faulty and (name, pin) == self.site and not stem:
                        target = stuck
                    elif net is None:
                        raise ProveError("%s/%s is unconnected" % (name, pin))
                    elif net.startswith("1'b"):
                        target = net
                    elif net in self.nets:
                        target = self.net_names[net]
                    else:
                        target = "1'b0"
                connections.append(".%s(%s)" % (pin, target))
            if cell.kind in ("ff", "latch", "table"):
                connections.append(".state(%s)" % self.input_names[("state", name)])
            if cell.kind == "ff":
                connections.append(".enable(e%d)" % index)
                connections.append(".observed(s%d)" % index)
                lines.append("  wire e%d, s%d;" % (index, index))
            if cell.kind == "table":
                connections.append(".internal(g%d)" % index)
                lines.append("  wire g%d;" % index)
            prefix = "cut_" if cell.kind in ("ff", "latch", "table") else ""
            lines.append("  %s%s u%d (%s);  // %s" % (prefix, instance.cell, index, ", ".join(connections), name))
        gate_wire = {name: "g%d" % index for index, name in enumerate(sorted(self.cells))}
        cell_index = {name: index for index, name in enumerate(sorted(self.cells))}

        # enables and observations
        for name in sorted(self.cells):
            if design.cells[design.instances[name].cell].kind != "ff":
                continue
            if ("ff", name) in self.output_names:
                enable = self.enable(design.flop_clock[name], gate_wire, faulty)
            else:
                enable = "1'b0"
            lines.append("  assign e%d = %s;" % (cell_index[name], enable))
        for item in self.observed:
            output = self.output_names[item]
            if item[0] == "ff":
                value = "s%d" % cell_index[item[1]]
            elif item[0] == "pulse":
                value = self.enable(item[1:], gate_wire, faulty)
            else:
                pin = item[2] if item[0] == "macro" else "c2p"
                net = design.instances[item[1]].pins[pin]
                if faulty and not stem and self.site == (item[1], pin):
                    value = stuck
                elif net.startswith("1'b"):
                    value = net
                else:
                    value = self.net_names[net]
            lines.append("  assign %s = %s;" % (output, value))
        lines.append("endmodule")
        return lines

    # A flop or macro clock behind a faulty clock path takes no event. Such a
    # flop still takes its clear, as every element does in an event.
    def enable(self, target, gate_wire, faulty):
        if faulty and self.site in self.design.clock_path[target]:
            return "1'b0"
        gates = [gate_wire[gate] for gate in self.design.clock_gates[target]]
        return " & ".join(gates) if gates else "1'b1"


# Yosys makes storage of the Liberty ff and latch groups and drops the
# statetable cells, so every storage cell is cut here from its own group. The
# state is a free input, and a flop shows its next state as an output.
def write_cut(cell):
    storage = cell.storage
    inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.pins.items() if direction == "output")
    names = {pin: pin for pin in inputs}
    ports = ["input wire %s" % pin for pin in inputs + ["state"]] + ["output wire %s" % pin for pin in outputs]
    body = []
    variables = storage.args
    if cell.kind == "ff":
        ports += ["input wire enable", "output wire observed"]
        following = verilog_expression(storage.attributes["next_state"], names)
        value = "(enable ? %s : state)" % following
        if "preset" in storage.attributes:
            value = "(%s ? 1'b1 : %s)" % (verilog_expression(storage.attributes["preset"], names), value)
        if "clear" in storage.attributes:
            value = "(%s ? 1'b0 : %s)" % (verilog_expression(storage.attributes["clear"], names), value)
        if "clear" in storage.attributes and "preset" in storage.attributes:
            raise ProveError("%s: clear and preset together" % cell.name)
        body.append("  assign observed = %s;" % value)
        body.append("  wire %s;" % ", ".join(variables))
        body.append("  assign %s = state;" % variables[0])
        if len(variables) > 1:
            body.append("  assign %s = ~state;" % variables[1])
    elif cell.kind == "latch":
        value = "(%s ? %s : state)" % (verilog_expression(storage.attributes["enable"], names),
                                       verilog_expression(storage.attributes["data_in"], names))
        if "preset" in storage.attributes:
            value = "(%s ? 1'b1 : %s)" % (verilog_expression(storage.attributes["preset"], names), value)
        if "clear" in storage.attributes:
            value = "(%s ? 1'b0 : %s)" % (verilog_expression(storage.attributes["clear"], names), value)
        if "clear" in storage.attributes and "preset" in storage.attributes:
            raise ProveError("%s: clear and preset together" % cell.name)
        body.append("  wire %s;" % ", ".join(variables))
        body.append("  assign %s = %s;" % (variables[0], value))
        if len(variables) > 1:
            body.append("  assign %s = ~%s;" % (variables[1], variables[0]))
    else:
        ports.append("output wire internal")
        internal = storage.args[1].split()[0]
        body.append("  wire %s;" % internal)
        table = statetable_expression(storage, dict(names, state="state"), "state")
        body.append("  assign %s = %s;" % (internal, table))
        body.append("  assign internal = %s;" % internal)
        variables = [internal]
    for variable in variables:
        names[variable] = variable
    for pin in outputs:
        body.append("  assign %s = %s;" % (pin, verilog_expression(cell.functions[pin], names)))
    return ["module cut_%s (" % cell.name, "  " + ",\n  ".join(ports), ");"] + body + ["endmodule"]


# YOSYS

def run_tool(command, folder, stem, limit):
    log_path = os.path.join(folder, stem + ".log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return None, "killed after %d s" % limit
    with open(log_path) as handle:
        return status, handle.read()


def run_yosys(lines, folder, stem, limit):
    script_path = os.path.join(folder, stem + ".ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    full_path = os.path.join(folder, stem + ".full.log")
    status, text = run_tool(["yosys", "-q", "-l", full_path, "-s", script_path], folder, stem, limit)
    if status is None or not os.path.exists(full_path):
        return status, text
    with open(full_path) as handle:
        return status, handle.read() + text


# A claim holds when no setting of the model detects the fault. The settings
# run one after another and stop at the first counterexample.
def prove(design, name, value, model, folder, timeout):
    start = time.time()
    result = {"site": name, "value": value, "model": model, "folder": folder, "cells": 0, "observed": 0}
    outcomes = []
    try:
        site = design.site(name)
        for setting in design.settings:
            problem = Problem(design, site, value, model, setting)
            if not problem.observed:
                continue
            result["cells"] = max(result["cells"], len(problem.cells))
            result["observed"] += len(problem.observed)
            outcome = prove_setting(problem, os.path.join(folder, setting[0]), timeout)
            outcome["setting"] = setting[0]
            outcomes.append(outcome)
            if outcome["result"] == "COUNTEREXAMPLE":
                break
    except ProveError as error:
        outcomes.append({"result": "ERROR", "detail": str(error)})
    result["seconds"] = time.time() - start
    for kind in ("COUNTEREXAMPLE", "ERROR"):
        found = [outcome for outcome in outcomes if outcome["result"] == kind]
        if found:
            result.update(found[0])
            if "setting" in found[0]:
                result["detail"] = "%s: %s" % (found[0]["setting"], found[0]["detail"])
                result["folder"] = os.path.join(folder, found[0]["setting"])
            return result
    settings = ", ".join(outcome["setting"] for outcome in outcomes)
    result.update(result="PROVEN", detail=settings if outcomes else "no observation in reach")
    return result


def prove_setting(problem, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    problem_path = os.path.join(folder, "problem.v")
    problem.write(problem_path)
    if problem.write_machine("good")[1:] == problem.write_machine("faulty")[1:]:
        return {"result": "ERROR", "detail": "the faulty machine came out equal to the good one"}
    front = [
        "read_liberty -ignore_miss_func %s" % STDCELL_LIBERTY,
        "read_verilog -sv %s" % problem_path,
        "hierarchy -check",
        "proc"]
    miter = [
        "hierarchy -top miter",
        "check -assert",
        "opt -fast"]
    status, text = run_yosys(front + ["miter -equiv -flatten -make_outputs good faulty miter"] + miter + [
        "stat",
        "sat -verify -prove trigger 0 -show-ports -timeout %d miter" % timeout], folder, "sat", timeout + 600)
    outcome = judge(text, status, problem)
    if outcome.get("timeout"):
        outcome = prove_with_abc(problem, front, miter, folder, timeout)
    if outcome["result"] == "COUNTEREXAMPLE":
        with open(os.path.join(folder, "counterexample.txt"), "w") as handle:
            handle.write("\n".join(outcome["assignment"] + outcome["differing"]) + "\n")
    return outcome


# Only a time-out of Yosys sat comes here. ABC's iprove sweeps the two
# machines' shared logic, which suits deep arithmetic, and a model that it
# finds is replayed in Yosys sat to show the observations that differ.
def prove_with_abc(problem, front, miter, folder, timeout):
    aiger = os.path.join(folder, "miter.aig")
    names = os.path.join(folder, "miter.map")
    status, text = run_yosys(front + ["miter -equiv -flatten good faulty miter"] + miter + [
        "techmap",
        "opt -fast",
        "aigmap",
        "write_aiger -map %s %s" % (names, aiger)], folder, "aiger", timeout + 600)
    if status != 0:
        return {"result": "ERROR", "detail": "AIGER export failed after a sat time-out: %s" % text.strip()[-200:]}
    model = os.path.join(folder, "abc.cex")
    status, text = run_tool(["yosys-abc", "-c", "read_aiger %s; iprove; write_cex -n %s" % (aiger, model)],
                            folder, "abc", timeout)
    if status is None or status != 0:
        return {"result": "ERROR", "detail": "sat time-out, then ABC %s" % ("killed" if status is None else "failed")}
    if re.search(r"^UNSATISFIABLE", text, re.M):
        return {"result": "PROVEN", "detail": "sat time-out, ABC iprove UNSAT"}
    if not re.search(r"^SATISFIABLE", text, re.M):
        return {"result": "ERROR", "detail": "sat time-out, then no ABC verdict"}
    ports = {}
    with open(names) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "input":
                ports[int(fields[1])] = fields[3]
    settings = []
    with open(model) as handle:
        for line in handle:
            match = re.match(r"pi(\d+)@0=([01])", line.strip())
            if match:
                settings.append("-set %s %s" % (ports[int(match.group(1))], match.group(2)))
    status, text = run_yosys(front + ["miter -equiv -flatten -make_outputs good faulty miter"] + miter + [
        "sat -prove trigger 0 -show-ports %s miter" % " ".join(settings)], folder, "replay", timeout + 600)
    outcome = judge(text, 1, problem)
    if outcome["result"] != "COUNTEREXAMPLE":
        return {"result": "ERROR", "detail": "ABC model does not replay in sat: %s" % outcome["detail"]}
    outcome["detail"] += " (ABC model)"
    return outcome


SAT_ROW = re.compile(r"^\s+(?:\S+\s+)?\\(\S+)\s+\S+\s+\S+\s+([01xz]+)\s*$")


def judge(text, status, problem):
    if status is None:
        return {"result": "ERROR", "detail": "yosys " + text}
    if "Interrupted SAT solver: TIMEOUT!" in text or "(timeout)" in text:
        return {"result": "ERROR", "detail": "SAT solver time-out", "timeout": True}
    if status == 0 and re.search(r"SAT proof finished - no model found: SUCCESS!", text) \
            and "model found: FAIL" not in text:
        return {"result": "PROVEN", "detail": ""}
    if "SAT proof finished - model found: FAIL!" in text:
        values = {}
        for line in text.splitlines():
            match = SAT_ROW.match(line)
            if match:
                values[match.group(1)] = match.group(2)
        inputs = [(name, values.get("in_" + name)) for name in problem.inputs]
        if any(value is None for _, value in inputs):
            return {"result": "ERROR", "detail": "model found but its inputs could not be read"}
        differing = [name for name in problem.outputs if values.get("gold_" + name) != values.get("gate_" + name)]
        if not differing:
            return {"result": "ERROR", "detail": "model found but no observation differs in it"}
        assignment = ["%s=%s  %s" % (name, value, problem.descriptions[name]) for name, value in inputs]
        observations = ["%s good %s faulty %s  %s" % (name, values["gold_" + name], values["gate_" + name],
                                                      problem.descriptions[name]) for name in differing]
        return {"result": "COUNTEREXAMPLE", "assignment": assignment, "differing": observations,
                "detail": "%d of %d observations differ" % (len(differing), len(problem.outputs))}
    errors = [line for line in text.splitlines() if "ERROR" in line]
    return {"result": "ERROR", "detail": errors[0] if errors else "yosys exit %d, no verdict in its log" % status}


# SAMPLE

def read_claims(path):
    claims = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3 or fields[1] not in ("SA0", "SA1") or fields[2] not in CLASSES:
                raise ProveError("%s:%d: expected NAME SA0|SA1 CLASS" % (path, number))
            if fields[2] not in CLASS_MODEL:
                continue
            observation = fields[4] if len(fields) > 4 else "-"
            claims.append({"fid": "-", "site": fields[0], "value": int(fields[1][-1]), "class": fields[2],
                           "observation": observation, "unit": "-", "group": "-"})
    return claims


def read_program_claims(faults_path, sites_path):
    classes = {}
    with open(faults_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise ProveError("%s:%d: expected FID CLASS PATTERN OBSERVATION CARRIED" % (faults_path, number))
            classes[fields[0]] = (fields[1], fields[3])
    sites = {}
    with open(sites_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) not in (6, 7) or not fields[0].isdigit() or fields[6:] not in ([], ["0"], ["1"]):
                raise ProveError("%s:%d: expected FID NAME CELLTYPE PIN UNIT NET [V]" % (sites_path, number))
            sites[fields[0]] = fields

    # Without a value column the fault number is taken as twice the site's
    # index plus the stuck value, and both faults of a site must be listed.
    for fid, fields in sites.items():
        if len(fields) == 6:
            partner = sites.get(str(int(fid) ^ 1))
            if partner is None or partner[1:6] != fields[1:6]:
                raise ProveError("%s: fault %s has no partner %d on the same site" % (sites_path, fid, int(fid) ^ 1))
            fields.append(str(int(fid) % 2))
    claims = []
    for fid, (fault_class, observation) in classes.items():
        if fault_class not in CLASS_MODEL:
            continue
        if fid not in sites:
            raise ProveError("fault %s of class %s has no site" % (fid, fault_class))
        _, name, cell_type, pin, unit, net, value = sites[fid]
        claims.append({"fid": fid, "site": name, "value": int(value), "class": fault_class, "unit": unit,
                       "observation": observation, "cell": cell_type, "pin": pin, "net": net, "group": "-"})
    return claims


def check_site(design, claim):
    instance_name, pin = design.site(claim["site"])
    instance = design.instances[instance_name]
    if "cell" in claim:
        if claim["cell"] != instance.cell or claim["pin"] != pin:
            raise ProveError("site %s is %s/%s in the netlist" % (claim["site"], instance.cell, pin))
        net = instance.pins.get(pin, "-")
        if claim["net"] != net:
            raise ProveError("site %s is on net %s in the netlist, not %s" % (claim["site"], net, claim["net"]))


def reach(design, net):
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.sinks.get(net, []):
            instance = design.instances[name]
            cell = design.cells[instance.cell]
            if cell.kind in ("comb", "latch"):
                stack += [instance.pins[output] for output, direction in cell.pins.items()
                          if direction == "output" and output in instance.pins]
    return seen


def pin_group(design, claim, cones):
    instance_name, pin = design.site(claim["site"])
    net = design.instances[instance_name].pins.get(pin)
    if net in cones["tap_trst_n"] and net not in cones["rst_n"]:
        return "tap_trst_n"
    if pin == "RESET_B" or net in cones["rst_n"]:
        return "reset"
    if net in cones["scan_en"] or net in cones["test_mode"] or pin in ("SCE", "SCD"):
        return "scan_en/test_mode"
    return "other"


# Groups take turns so that every group is in the sample, and inside a group
# the units take turns.
def sample(claims, kind, count, seed):
    strata = {}
    members = [claim for claim in claims if claim["kind"] == kind]
    for claim in sorted(members, key=lambda claim: (len(claim["fid"]), claim["fid"])):
        strata.setdefault(claim["group"], {}).setdefault(claim["unit"], []).append(claim)
    generator = random.Random("%s-%s" % (seed, kind))
    groups = sorted(strata)
    generator.shuffle(groups)
    units = {}
    for group in groups:
        units[group] = sorted(strata[group])
        generator.shuffle(units[group])
        for unit in units[group]:
            generator.shuffle(strata[group][unit])
    chosen = []
    turns = dict.fromkeys(groups, 0)
    while len(chosen) < min(count, len(members)):
        for group in groups:
            left = [unit for unit in units[group] if strata[group][unit]]
            if left and len(chosen) < count:
                chosen.append(strata[group][left[turns[group] % len(left)]].pop())
                turns[group] += 1
    return chosen


# RUN AND REPORT

def run_claims(design, claims, out, jobs, timeout):
    tasks = []
    for index, claim in enumerate(claims):
        try:
            check_site(design, claim)
        except ProveError as error:
            claim["error"] = str(error)
        tasks.append((index, claim, CLASS_MODEL[claim["class"]], "claim"))
        if claim["class"] == "UT":
            tasks.append((index, claim, "relaxed", "refute"))

    def work(task):
        index, claim, model, role = task
        folder = os.path.join(out, "%03d_%s" % (index, model))
        if "error" in claim:
            return task, {"result": "ERROR", "detail": claim["error"], "seconds": 0.0, "cells": 0, "observed": 0}
        try:
            return task, prove(design, claim["site"], claim["value"], model, folder, timeout)
        except Exception as error:
            detail = "internal error %s: %s" % (type(error).__name__, error)
            return task, {"result": "ERROR", "detail": detail, "seconds": 0.0, "cells": 0, "observed": 0}

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(work, tasks))
    for (index, claim, model, role), outcome in outcomes:
        claims[index][role] = outcome
    return claims


# A UT claim noted "order" is untestable only through the capture order or
# the clock edges, so the held frame must detect it, as the note says.
def verdict(claim):
    claimed = claim["claim"]["result"]
    if claim["class"] == "RE":
        return claimed == "PROVEN"
    expected = "COUNTEREXAMPLE" if claim["observation"] == "order" else "PROVEN"
    return claimed == expected and claim["refute"]["result"] == "COUNTEREXAMPLE"


def label(claim):
    return "UT order" if claim["class"] == "UT" and claim["observation"] == "order" else claim["class"]


def write_report(claims, path, heading):
    lines = [heading, ""]
    meanings = {"RE": "relaxed model UNSAT", "UT": "held frame UNSAT, relaxed model SAT",
                "UT order": "held frame and relaxed model SAT, as noted"}
    for kind, meaning in meanings.items():
        members = [claim for claim in claims if label(claim) == kind]
        if members:
            agreed = sum(verdict(claim) for claim in members)
            lines.append("%s claims (%s): %d checked, %d agree, %d disagree or could not be checked" % (
                kind, meaning, len(members), agreed, len(members) - agreed))
    lines.append("")
    row = "%-8s %-6s %-7s %-17s %-26s %-15s %6s %5s %7s  %-4s  %s"
    lines.append(row % ("class", "fid", "unit", "group", "claim", "relaxed", "cells", "obs", "seconds", "", "fault"))
    for claim in claims:
        outcome = claim["claim"]
        refute = claim.get("refute")
        seconds = outcome.get("seconds", 0) + (refute.get("seconds", 0) if refute else 0)
        lines.append(row % (
            label(claim), claim["fid"], claim["unit"], claim["group"],
            "%s %s" % (CLASS_MODEL[claim["class"]], outcome["result"]), refute["result"] if refute else "-",
            outcome.get("cells", 0), outcome.get("observed", 0), "%.1f" % seconds,
            "ok" if verdict(claim) else "FAIL", "%s SA%d" % (claim["site"], claim["value"])))
    for claim in claims:
        if verdict(claim):
            continue
        lines.append("")
        lines.append("%s SA%d claimed %s (fault %s):" % (claim["site"], claim["value"], label(claim), claim["fid"]))
        for role, model in (("claim", CLASS_MODEL[claim["class"]]), ("refute", "relaxed")):
            outcome = claim.get(role)
            if outcome is None:
                continue
            lines.append("  %s model: %s %s" % (model, outcome["result"], outcome.get("detail", "")))
            for key, limit in (("assignment", REPORT_INPUTS), ("differing", REPORT_OBSERVATIONS)):
                shown = outcome.get(key, [])
                lines += ["    " + line for line in shown[:limit]]
                if len(shown) > limit:
                    lines.append("    and %d more in counterexample.txt" % (len(shown) - limit))
            if outcome.get("folder"):
                lines.append("    problem and logs in %s" % outcome["folder"])
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return all(verdict(claim) for claim in claims)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "sample"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--claims", help="NAME SA0|SA1 CLASS lines, for check")
    parser.add_argument("--faults", help="faults.txt of the ATPG run, for sample")
    parser.add_argument("--sites", help="FID NAME CELLTYPE PIN UNIT NET [V] lines, for sample")
    parser.add_argument("--setup", help="ATPG setup file for the clocks and held inputs")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--count-redundant", type=int, help="RE faults in the sample, --count if not given")
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clocks, hold = CLOCKS, HOLD
    if args.setup:
        with open(args.setup) as handle:
            setup = json.load(handle)
        clocks, hold = setup["clocks"], setup["hold"]
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise ProveError("%s is not on the path" % tool)
    os.makedirs(args.out, exist_ok=True)
    design = Design(args.netlist, [STDCELL_LIBERTY] + SRAM_LIBERTY, [IO_LIBERTY], clocks, hold)

    if args.command == "check":
        if not args.claims:
            raise ProveError("check needs --claims")
        claims = read_claims(args.claims)
        heading = "Formal check of the claims in %s" % args.claims
    else:
        if not (args.faults and args.sites):
            raise ProveError("sample needs --faults and --sites")
        everything = read_program_claims(args.faults, args.sites)
        cones = {port: reach(design, design.port_net[port]) if port in design.port_net else set()
                 for port in ("rst_n", "tap_trst_n", "scan_en", "test_mode")}
        for claim in everything:
            try:
                claim["group"] = pin_group(design, claim, cones)
            except ProveError as error:
                claim["error"] = str(error)
        kinds = ("RE", "UT", "UT order")
        for claim in everything:
            claim["kind"] = label(claim)
        claims = []
        for kind in kinds:
            count = args.count_redundant if kind == "RE" and args.count_redundant is not None else args.count
            claims += sample(everything, kind, count, args.seed)
        heading = "Formal check of a sample (seed %d) of %s" % (args.seed, ", ".join(
            "%d of %d %s" % (sum(label(claim) == kind for claim in claims),
                             sum(label(claim) == kind for claim in everything), kind) for kind in kinds))
        if not claims:
            raise ProveError("no RE or UT fault to check")

    settings = ", ".join(setting[0] for setting in design.settings)
    held = ", ".join("%s=%d" % item for item in sorted(hold.items()))
    heading += "\nSettings: %s; held in the held frame: %s" % (settings, held)
    claims = run_claims(design, claims, args.out, args.jobs, args.timeout)
    passed = write_report(claims, os.path.join(args.out, "report.txt"), heading)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ProveError as error:
        sys.stderr.write("prove: %s\n" % error)
        sys.exit(2)
