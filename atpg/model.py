import argparse
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from liberty import LibertyError, evaluate, read_libraries, truth_table, variables
from netlist import NetlistError, read_netlist


class ModelError(Exception):
    pass


SOURCES = ("C0", "C1", "PI", "ST", "XS")
STANDARD_KINDS = ("comb", "multi", "tie", "ff", "latch", "clock_gate", "state_latch", "passive")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    __slots__ = ("name", "cell", "nets", "nodes", "elem", "unit", "spare")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.nets = {}      # pin -> net, None when open
        self.nodes = {}     # pin -> node
        self.elem = None
        self.unit = "top"
        self.spare = False


class Elem:
    __slots__ = ("kind", "instance", "state", "next", "enable", "clear", "preset",
                 "clock", "edge", "scan", "path", "gate", "clock_pin", "inverted")

    def __init__(self, kind, instance):
        self.kind = kind
        self.instance = instance
        self.state = self.next = None
        self.enable = self.clear = self.preset = None
        self.clock = self.edge = None
        self.scan = 0
        self.path = []
        self.gate = False
        self.clock_pin = None
        self.inverted = False


class Model:
    def __init__(self, setup, cells):
        self.setup = setup
        self.cells = cells
        self.op = []
        self.fanin = []
        self.names = {}
        self.owner = {}             # internal node -> instance, for messages
        self.constants = {}
        self.instances = []
        self.elems = []
        self.pis = []               # (name, node)
        self.pos = []               # (name, node)
        self.driver = {}            # net -> node
        self.driver_pin = {}        # net -> (instance, pin), or None for a port or constant
        self.sinks = defaultdict(list)   # net -> [(instance, pin) or ("po", name)]
        self.xs_counts = Counter()
        self.macroins = []          # (node, clock flag, instance, pin)
        self.macro_paths = []       # (pin node, path)
        self.chains = []
        self.faults = []
        self.sites = []
        self.procedures = []
        self.spares = []            # spare instances left out of the circuit
        self.spare_nodes = set()
        self.spares_in_use = []

    # NODES

    def add(self, op, fanin=(), name=None, owner=None):
        node = len(self.op)
        self.op.append(op)
        self.fanin.append(tuple(fanin))
        if name is not None:
            self.names[node] = name
        if owner is not None:
            self.owner[node] = owner
        return node

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.add("C1" if value else "C0")
        return self.constants[value]

    def invert(self, node, owner):
        if self.op[node] == "NOT" and node not in self.names:
            return self.fanin[node][0]
        return self.add("NOT", (node,), owner=owner)

    def build(self, expression, environment, owner):
        kind = expression[0]
        if kind == "var":
            if expression[1] not in environment:
                raise ModelError(f"{owner.name}: function of {owner.cell.name} uses {expression[1]}, "
                                 f"which is not a connected pin or state")
            value = environment[expression[1]]
            if isinstance(value, tuple):
                value = environment[expression[1]] = self.add("NOT", (value[1],), owner=owner)
            return value
        if kind == "const":
            return self.constant(expression[1])
        if kind == "not":
            inner = expression[1]
            if inner[0] in ("and", "or", "xor"):
                terms = [self.build(term, environment, owner) for term in inner[1]]
                op = {"and": "NAND", "or": "NOR", "xor": "XNOR"}[inner[0]]
                return self.add(op, terms, owner=owner)
            return self.invert(self.build(inner, environment, owner), owner)
        terms = [self.build(term, environment, owner) for term in expression[1]]
        return self.add(kind.upper(), terms, owner=owner)

    def latch_output(self, instance, enable, data, clear, preset, state):
        hold = self.add("AND", (self.invert(enable, instance), state), owner=instance)
        load = self.add("AND", (enable, data), owner=instance)
        result = self.add("OR", (load, hold), owner=instance)
        if preset is not None:
            result = self.add("OR", (preset, result), owner=instance)
        if clear is not None:
            result = self.add("AND", (self.invert(clear, instance), result), owner=instance)
        return result

    # NETLIST

    def read(self, module):
        aliases = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if left.startswith("1'b"):
                    raise ModelError(f"assign to constant {left}")
                if left in aliases:
                    raise ModelError(f"net {left} is assigned twice")
                aliases[left] = right

        def resolve(net):
            seen = set()
            while net in aliases:
                if net in seen:
                    raise ModelError(f"assign loop through net {net}")
                seen.add(net)
                net = aliases[net]
            return net

        unknown = sorted({cell for _, cell, _, _ in module.instances if cell not in self.cells})
        if unknown:
            raise ModelError(f"cells in no Liberty file: {', '.join(unknown)}")

        for name, cell_name, connections, line in module.instances:
            cell = self.cells[cell_name]
            where = f"netlist line {line}, {name}"
            if cell.kind in ("unsupported", "unsupported_pad"):
                raise ModelError(f"{where}: cell {cell_name} (tri-state, inout or analog) is not supported")
            instance = Instance(name, cell)
            for pin, bits in connections.items():
                if pin in cell.buses:
                    pins = cell.buses[pin]
                    if bits and len(bits) != len(pins):
                        raise ModelError(f"{where}: bus {pin} has {len(pins)} bits, connected to {len(bits)}")
                elif pin in cell.pins:
                    pins = [pin]
                    if len(bits) > 1:
                        raise ModelError(f"{where}: pin {pin} connected to {len(bits)} bits")
                else:
                    raise ModelError(f"{where}: {cell_name} has no pin {pin}")
                for bit_pin, bit in zip(pins, bits):
                    instance.nets[bit_pin] = resolve(bit)
            for pin in cell.order:
                instance.nets.setdefault(pin, None)
            self.instances.append(instance)

        ports = {}
        for bit, direction in module.port_bits():
            if direction == "inout":
                raise ModelError(f"inout port {bit} is not supported")
            ports[bit] = direction
        for net in aliases:
            if net in ports and ports[net] == "input":
                raise ModelError(f"input port {net} is the target of an assign")
        self.ports = ports
        self.port_order = [bit for bit, _ in module.port_bits()]
        self.resolve = resolve

    # SPARE CELLS

    def find_spares(self):
        # A spare_ instance is left out only while every input is on a tie
        # cell or a constant and every output is open or reaches other spares
        # alone. A spare that a metal fix has wired in is an ordinary cell, so
        # a spare flop in use must be on a chain like any other.
        prefix = self.setup.get("spare_prefix")
        if not prefix:
            return
        named = [instance for instance in self.instances
                 if instance.name.startswith(prefix) and instance.cell.kind in STANDARD_KINDS]
        driver_of = {}
        loads = defaultdict(list)
        for instance in self.instances:
            for pin in instance.cell.outputs():
                if instance.nets.get(pin) is not None:
                    driver_of[instance.nets[pin]] = instance
            for pin in instance.cell.inputs():
                if instance.nets.get(pin) is not None:
                    loads[instance.nets[pin]].append(instance)

        def tied(net):
            if net in ("1'b0", "1'b1"):
                return True
            return net in driver_of and driver_of[net].cell.kind == "tie"

        kept = {id(instance) for instance in named}
        changed = True
        while changed:
            changed = False
            for instance in named:
                if id(instance) not in kept:
                    continue
                inputs = [instance.nets[pin] for pin in instance.cell.inputs()]
                outputs = [instance.nets[pin] for pin in instance.cell.outputs() if instance.nets[pin] is not None]
                free = all(net is not None and tied(net) for net in inputs) and all(
                    net not in self.ports and all(id(load) in kept for load in loads[net]) for net in outputs)
                if not free:
                    kept.discard(id(instance))
                    changed = True
        self.spares = [instance for instance in named if id(instance) in kept]
        self.spares_in_use = [instance for instance in named if id(instance) not in kept]
        for instance in self.spares:
            instance.spare = True

    def spare_summary(self):
        if not self.spares and not self.spares_in_use:
            return []
        masters = Counter(instance.cell.name for instance in self.spares)
        lines = [f"spare cells left out {len(self.spares)}: "
                 + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())),
                 "  reason: inputs on tie cells and outputs open, so no fault of theirs can reach an "
                 "observation; their pins stay in the fault list as tied (TI)"]
        if self.spares_in_use:
            lines.append(f"spare cells in use, modeled as ordinary cells {len(self.spares_in_use)}, for example "
                         f"{self.spares_in_use[0].name}")
        return lines

    # CELLS TO PRIMITIVES

    def expand(self):
        pad_ports = {}
        for instance in self.instances:
            cell = instance.cell
            if cell.kind in ("pad_in", "pad_out"):
                pad_pin = next(iter(cell.pad_pins))
                port = instance.nets[pad_pin]
                wanted = "input" if cell.kind == "pad_in" else "output"
                if port is None or self.ports.get(port) != wanted:
                    raise ModelError(f"{instance.name}: pad pin {pad_pin} is on {port}, not on an {wanted} port")
                if port in pad_ports:
                    raise ModelError(f"port {port} has two pads")
                pad_ports[port] = instance

        # drivers
        def drive(net, node, source):
            if net.startswith("1'b"):
                raise ModelError(f"constant {net} is driven by {self.describe(node)}")
            if net in pad_ports:
                raise ModelError(f"port {net} of pad {pad_ports[net].name} is driven by {self.describe(node)}")
            if net in self.driver:
                raise ModelError(f"net {net} has more than one driver")
            self.driver[net] = node
            self.driver_pin[net] = source

        pi_nodes = {}
        for port in self.port_order:
            if self.ports[port] == "input" and port not in pad_ports:
                node = self.add("PI", name=port)
                pi_nodes[port] = node
                drive(port, node, None)
        for instance in self.instances:
            cell = instance.cell
            if cell.kind == "pad_in":
                port = instance.nets[next(iter(cell.pad_pins))]
                pin = cell.outputs()[0]
                node = self.add("PI", name=f"{instance.name}/{pin}")
                instance.nodes[pin] = node
                pi_nodes[port] = node
                if instance.nets[pin] is not None:
                    drive(instance.nets[pin], node, (instance, pin))
            elif cell.kind == "macro":
                for pin in cell.outputs():
                    if instance.nets[pin] is not None:
                        node = self.add("XS", name=f"{instance.name}/{pin}")
                        self.xs_counts["macro output"] += 1
                        instance.nodes[pin] = node
                        drive(instance.nets[pin], node, (instance, pin))
            elif instance.spare:
                for pin in cell.outputs():
                    node = self.add("XS", name=f"{instance.name}/{pin}")
                    self.xs_counts["spare output"] += 1
                    instance.nodes[pin] = node
                    if instance.nets[pin] is not None:
                        drive(instance.nets[pin], node, (instance, pin))
            elif cell.kind != "pad_out":
                for pin in cell.outputs():
                    node = self.add(None, name=f"{instance.name}/{pin}")
                    instance.nodes[pin] = node
                    if instance.nets[pin] is not None:
                        drive(instance.nets[pin], node, (instance, pin))
        for net in list(self.driver):
            if net in self.ports and self.ports[net] == "input" and net in pad_ports:
                raise ModelError(f"input port {net} is driven inside the chip")

        def stem(net, instance, pin):
            if net is None:
                self.xs_counts["open input"] += 1
                return self.add("XS", name=f"{instance.name}/{pin}:open")
            if net in ("1'b0", "1'b1"):
                return self.constant(int(net[3]))
            if net in pad_ports:
                raise ModelError(f"{instance.name}/{pin} is on port {net}, which has a pad")
            if net not in self.driver:
                node = self.add("XS", name=net)
                self.xs_counts["undriven net"] += 1
                drive(net, node, None)
            return self.driver[net]

        # inputs and functions
        for instance in self.instances:
            cell = instance.cell
            kind = cell.kind
            if kind in ("pad_in", "power_pad"):
                continue
            environment = {}
            for pin in cell.inputs():
                net = instance.nets[pin]
                if kind == "macro" and net is None:
                    continue
                node = self.add("BUF", (stem(net, instance, pin),), name=f"{instance.name}/{pin}")
                instance.nodes[pin] = node
                environment[pin] = node
                if net is not None:
                    self.sinks[net].append((instance, pin))
            if kind == "macro":
                for pin in cell.inputs():
                    if pin in instance.nodes:
                        self.macroins.append((instance.nodes[pin], int(pin in cell.clock_pins), instance, pin))
                continue
            if kind == "pad_out":
                pin = cell.inputs()[0]
                port = instance.nets[next(iter(cell.pad_pins))]
                self.pos.append((port, instance.nodes[pin]))
                continue
            if kind == "passive" or instance.spare:
                continue

            elem = None
            if kind == "ff":
                elem = self.expand_ff(instance, environment)
            elif kind == "latch":
                elem = self.expand_latch(instance, environment)
            elif kind in ("clock_gate", "state_latch"):
                elem = self.expand_statetable(instance, environment)
            if elem is not None:
                instance.elem = elem
                self.elems.append(elem)
            for pin in cell.outputs():
                if pin in instance.nodes:
                    root = self.build(cell.functions[pin], environment, instance)
                    node = instance.nodes[pin]
                    self.op[node] = "BUF"
                    self.fanin[node] = (root,)

        # bare output ports and port order
        port_pos = {port: node for port, node in self.pos}
        self.pos = []
        pis = []
        for port in self.port_order:
            if self.ports[port] == "input":
                pis.append((port, pi_nodes[port]))
            elif port in port_pos:
                self.pos.append((port, port_pos[port]))
            else:
                net = self.resolve(port)
                if net in ("1'b0", "1'b1"):
                    node = self.constant(int(net[3]))
                elif net in self.driver:
                    node = self.driver[net]
                else:
                    node = self.add("XS", name=net)
                    self.xs_counts["undriven net"] += 1
                    drive(net, node, None)
                self.sinks[net].append(("po", port))
                self.pos.append((port, node))
        self.pis = pis

    def storage(self, instance, environment, group):
        state = self.add("ST", owner=instance)
        clear = self.build(group["clear"], environment, instance) if group["clear"] else None
        preset = self.build(group["preset"], environment, instance) if group["preset"] else None
        return state, clear, preset

    def expand_ff(self, instance, environment):
        group = instance.cell.ff
        elem = Elem("ff", instance)
        elem.state, elem.clear, elem.preset = self.storage(instance, environment, group)
        environment[group["state"]] = elem.state
        if group["state_inverted"]:
            environment[group["state_inverted"]] = ("not", elem.state)
        elem.next = self.build(group["next"], environment, instance)
        clocked_on = group["clocked_on"]
        if clocked_on[0] == "not":
            elem.inverted = True
            clocked_on = clocked_on[1]
        if clocked_on[0] != "var" or clocked_on[1] not in instance.cell.pins:
            raise ModelError(f"{instance.cell.name}: clocked_on must be one pin or its inversion")
        elem.clock_pin = clocked_on[1]
        return elem

    def expand_latch(self, instance, environment):
        group = instance.cell.latch
        elem = Elem("latch", instance)
        elem.state, elem.clear, elem.preset = self.storage(instance, environment, group)
        enable = self.build(group["enable"], environment, instance)
        data = self.build(group["data"], environment, instance)
        elem.next = self.latch_output(instance, enable, data, elem.clear, elem.preset, elem.state)
        environment[group["state"]] = elem.next
        if group["state_inverted"]:
            environment[group["state_inverted"]] = ("not", elem.next)
        return elem

    def expand_statetable(self, instance, environment):
        table = instance.cell.statetable
        elem = Elem("latch", instance)
        elem.gate = instance.cell.kind == "clock_gate"
        elem.state = self.add("ST", owner=instance)
        enable = self.build(table["enable"], environment, instance)
        data = self.build(table["data"], environment, instance)
        elem.next = self.latch_output(instance, enable, data, None, None, elem.state)
        environment[table["node"]] = elem.next
        if elem.gate:
            cell = instance.cell
            function = cell.functions.get(cell.gate_output)
            if cell.gate_clock is None or function is None:
                raise ModelError(f"{cell.name}: clock gate without clock or output pin")
            names = [cell.gate_clock, table["node"]]
            if set(variables(function)) - set(names) \
                    or truth_table(function, names) != 0b1000:
                raise ModelError(f"{cell.name}: clock gate output {cell.gate_output} is not "
                                 f"{cell.gate_clock} AND {table['node']}")
        return elem

    # LEVELIZE

    def levelize(self):
        count = len(self.op)
        state = bytearray(count)
        order = []
        for start in range(count):
            if state[start]:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                node, position = stack[-1]
                fanin = self.fanin[node]
                if position < len(fanin):
                    stack[-1] = (node, position + 1)
                    child = fanin[position]
                    if state[child] == 0:
                        state[child] = 1
                        stack.append((child, 0))
                    elif state[child] == 1:
                        loop = [entry[0] for entry in stack]
                        loop = loop[loop.index(child):]
                        raise ModelError("combinational loop through " + ", ".join(self.describe(n) for n in loop))
                else:
                    state[node] = 2
                    order.append(node)
                    stack.pop()
        new_id = [0] * count
        for position, node in enumerate(order):
            new_id[node] = position
        self.op = [self.op[node] for node in order]
        self.fanin = [tuple(new_id[f] for f in self.fanin[node]) for node in order]
        self.names = {new_id[node]: name for node, name in self.names.items()}
        self.owner = {new_id[node]: owner for node, owner in self.owner.items()}
        self.constants = {value: new_id[node] for value, node in self.constants.items()}
        for instance in self.instances:
            instance.nodes = {pin: new_id[node] for pin, node in instance.nodes.items()}
        for elem in self.elems:
            for field in ("state", "next", "clear", "preset"):
                value = getattr(elem, field)
                if value is not None:
                    setattr(elem, field, new_id[value])
        self.driver = {net: new_id[node] for net, node in self.driver.items()}
        self.pis = [(name, new_id[node]) for name, node in self.pis]
        self.pos = [(name, new_id[node]) for name, node in self.pos]
        self.macroins = [(new_id[node], clock, instance, pin) for node, clock, instance, pin in self.macroins]
        for node, op in enumerate(self.op):
            if op is None:
                raise ModelError(f"node {self.describe(node)} has no function")
            if op in SOURCES and self.fanin[node]:
                raise ModelError(f"source node {self.describe(node)} has fanins")

    def describe(self, node):
        if node in self.names:
            return self.names[node]
        if node in self.owner:
            return f"{self.owner[node].name}:{self.op[node]}"
        return f"node {node}"

    # CLOCKS

    def trace(self, pin_node, instance, pin):
        clocks = self.setup["clocks"]
        path = [pin_node]
        inversions = 0
        gate = None
        net = instance.nets[pin]
        where = f"{instance.name}/{pin}"
        for _ in range(len(self.instances) + 2):
            if net is None or net not in self.driver:
                raise ModelError(f"clock pin {where} is not driven")
            source = self.driver_pin.get(net)
            node = self.driver[net]
            if self.op[node] == "PI":
                name = self.pi_name.get(node)
                if name not in clocks:
                    raise ModelError(f"clock pin {where} traces to input {name}, which is not a clock")
                path.append(node)
                path.reverse()
                return name, inversions, gate, path
            if source is None:
                raise ModelError(f"clock pin {where} traces to {self.describe(node)}")
            driver, driver_pin = source
            cell = driver.cell
            function = cell.functions.get(driver_pin)
            path.append(node)
            if cell.kind == "comb" and function is not None and function[0] == "var":
                next_pin = function[1]
            elif cell.kind == "comb" and function is not None and function[0] == "not" \
                    and function[1][0] == "var":
                next_pin = function[1][1]
                inversions += 1
            elif cell.kind == "clock_gate" and driver_pin == cell.gate_output:
                if gate is not None:
                    raise ModelError(f"clock pin {where} is behind two clock gates "
                                     f"({gate.instance.name}, {driver.name})")
                gate = driver.elem
                next_pin = cell.gate_clock
            else:
                raise ModelError(f"clock pin {where} is behind {driver.name} ({cell.name}), "
                                 f"which is no buffer, inverter or clock gate")
            path.append(driver.nodes[next_pin])
            net = driver.nets[next_pin]
        raise ModelError(f"clock pin {where}: clock path does not end")

    def trace_clocks(self):
        self.pi_name = {node: name for name, node in self.pis}
        for elem in self.elems:
            if elem.kind != "ff":
                continue
            instance = elem.instance
            pin_node = instance.nodes.get(elem.clock_pin)
            if pin_node is None:
                raise ModelError(f"{instance.name}: clock pin {elem.clock_pin} is open")
            clock, inversions, gate, path = self.trace(pin_node, instance, elem.clock_pin)
            elem.clock = clock
            elem.edge = "fall" if (inversions + elem.inverted) % 2 else "rise"
            elem.enable = gate.next if gate is not None else None
            elem.path = path
        for node, is_clock, instance, pin in self.macroins:
            if not is_clock:
                continue
            clock, inversions, gate, path = self.trace(node, instance, pin)
            if gate is not None or inversions % 2:
                raise ModelError(f"macro clock pin {instance.name}/{pin} is gated or inverted, "
                                 f"which the model cannot express")
            self.macro_paths.append((node, path))

    # CHAINS

    def read_chains(self, path):
        by_name = {elem.instance.name: elem for elem in self.elems}
        pi_names = {name for name, _ in self.pis}
        po_names = {name for name, _ in self.pos}
        chains = []
        lines = Path(path).read_text().splitlines()
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0] == "database":
                continue
            if fields[0] == "chain":
                if len(fields) != 14 or fields[2] != "in" or fields[5] != "out" or fields[8] != "flops":
                    raise ModelError(f"{path}:{number}: chain line not understood")
                scan_in, scan_out = plain(fields[4]), plain(fields[7])
                if scan_in not in pi_names:
                    raise ModelError(f"{path}:{number}: scan input {scan_in} is no primary input")
                if scan_out not in po_names:
                    raise ModelError(f"{path}:{number}: scan output {scan_out} is no primary output")
                chains.append({"index": int(fields[1]), "in": scan_in, "out": scan_out,
                               "flops": int(fields[9]), "lockups": int(fields[11]),
                               "members": [], "latches": 0, "line": number})
                continue
            if len(fields) != 5 or not chains:
                raise ModelError(f"{path}:{number}: member line not understood")
            position, name, clock, edge, _ = fields
            name = plain(name)
            elem = by_name.get(name)
            chain = chains[-1]
            if position == "-":
                if elem is None or elem.kind != "latch" or elem.gate:
                    raise ModelError(f"{path}:{number}: lockup latch {name} is not a latch of the netlist")
                chain["latches"] += 1
                continue
            if position != str(len(chain["members"]) + 1):
                raise ModelError(f"{path}:{number}: position {position} out of order")
            if elem is None or elem.kind != "ff":
                raise ModelError(f"{path}:{number}: chain flop {name} is not a flop of the netlist")
            if (elem.clock, elem.edge) != (clock, edge):
                raise ModelError(f"{path}:{number}: {name} is listed on {clock} {edge}, "
                                 f"traced to {elem.clock} {elem.edge}")
            if elem.scan:
                raise ModelError(f"{path}:{number}: {name} is in two chains")
            elem.scan = 1
            chain["members"].append(elem)
        for chain in chains:
            if len(chain["members"]) != chain["flops"] or chain["latches"] != chain["lockups"]:
                raise ModelError(f"{path}:{chain['line']}: chain {chain['index']} lists "
                                 f"{len(chain['members'])} flops and {chain['latches']} lockup latches, "
                                 f"its header {chain['flops']} and {chain['lockups']}")
        unchained = [elem.instance.name for elem in self.elems if elem.kind == "ff" and not elem.scan]
        if unchained:
            raise ModelError(f"{len(unchained)} flops are in no chain, for example {unchained[0]}")
        self.chains = chains

    # UNITS

    def assign_units(self):
        units = set(self.setup["units"])

        def prefix(name):
            head = name.split(".", 1)[0]
            return head if "." in name and head in units else None

        # Unit rule: the instance name's prefix. Synthesis and the flow leave
        # most gates without one, and those take the unit that most of their
        # loads have (three passes from the outputs back), else the prefix of
        # the net on the first output or first input, else top.
        known = {}
        for instance in self.instances:
            unit = prefix(instance.name)
            if unit:
                known[id(instance)] = unit
        order = sorted(self.instances, key=lambda instance: -max(instance.nodes.values(), default=0))
        for _ in range(3):
            for instance in order:
                if id(instance) in known:
                    continue
                votes = Counter()
                for pin in instance.cell.outputs():
                    for sink in self.sinks.get(instance.nets.get(pin), []):
                        if sink[0] != "po" and id(sink[0]) in known:
                            votes[known[id(sink[0])]] += 1
                if votes:
                    known[id(instance)] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        for instance in self.instances:
            unit = known.get(id(instance))
            cell = instance.cell
            for pins in (cell.outputs(), cell.inputs()):
                if unit is None and pins and instance.nets.get(pins[0]) is not None:
                    unit = prefix(instance.nets[pins[0]])
            instance.unit = unit or "top"

    # FAULTS

    def collapse(self):
        sites = []
        for instance in self.instances:
            kind = instance.cell.kind
            if kind in STANDARD_KINDS:
                for pin, node in instance.nodes.items():
                    sites.append((node, instance, pin))
            elif kind in ("pad_in", "pad_out"):
                pin = instance.cell.outputs()[0] if kind == "pad_in" else instance.cell.inputs()[0]
                if pin in instance.nodes:
                    sites.append((instance.nodes[pin], instance, pin))
        sites.sort(key=lambda site: site[0])
        index_of = {}
        for index, (node, _, _) in enumerate(sites):
            if node in index_of:
                raise ModelError(f"pin node {self.describe(node)} is two fault sites")
            index_of[node] = index
        parent = list(range(2 * len(sites)))

        def find(fid):
            while parent[fid] != fid:
                parent[fid] = parent[parent[fid]]
                fid = parent[fid]
            return fid

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        def fid(node, value):
            return 2 * index_of[node] + value

        # equivalences inside single-output cells
        table_cache = {}
        for instance in self.instances:
            cell = instance.cell
            if cell.kind != "comb":
                continue
            if cell.name not in table_cache:
                table_cache[cell.name] = controlling_values(cell)
            output = cell.outputs()[0]
            if output not in instance.nodes:
                continue
            for pin, value, result in table_cache[cell.name]:
                if pin in instance.nodes:
                    union(fid(instance.nodes[pin], value), fid(instance.nodes[output], result))

        # stems with a single branch, and antenna pins. An antenna on a net
        # whose driver is no fault site (a macro output) takes its stuck value
        # on the net's node itself, since its pin is that net. No class spans
        # a spare cell and an ordinary one, so that a spare's class stays tied.
        self.spare_nodes = {node for instance in self.spares for node in instance.nodes.values()}
        redirect = {}
        for net, sinks in self.sinks.items():
            stem_node = self.driver.get(net)
            if stem_node not in index_of:
                if stem_node is not None:
                    for sink in sinks:
                        if sink[0] != "po" and sink[0].cell.kind == "passive":
                            redirect[sink[0].nodes[sink[1]]] = stem_node
                continue
            branches = []
            blocked = False
            for sink in sinks:
                if sink[0] == "po":
                    blocked = True
                    continue
                instance, pin = sink
                node = instance.nodes[pin]
                if (node in self.spare_nodes) != (stem_node in self.spare_nodes):
                    blocked = True
                elif instance.cell.kind == "passive":
                    for value in (0, 1):
                        union(fid(stem_node, value), fid(node, value))
                elif node in index_of:
                    branches.append(node)
                else:
                    blocked = True
            if len(branches) == 1 and not blocked:
                for value in (0, 1):
                    union(fid(stem_node, value), fid(branches[0], value))

        self.sites = sites
        self.faults = []
        for index, (node, instance, pin) in enumerate(sites):
            for value in (0, 1):
                number = 2 * index + value
                self.faults.append((number, redirect.get(node, node), value, find(number), instance.unit))

    # PROCEDURES

    def write_procedures(self):
        setup = self.setup
        pi_names = [name for name, _ in self.pis]
        clocks = setup["clocks"]
        hold = setup["hold"]
        shift = setup.get("shift", {})
        for name in list(clocks) + list(hold) + list(shift):
            if name not in pi_names:
                raise ModelError(f"setup names {name}, which is no primary input")
        for name in hold:
            if name in clocks:
                raise ModelError(f"clock {name} cannot be held")
        for name in setup["capture_order"]:
            if name not in clocks:
                raise ModelError(f"capture clock {name} is not in clocks")

        start = ["init P"]
        start += [f"pi {name} {value}" for name, value in hold.items()]
        start += [f"pi {name} 0" for name in clocks]
        start += [f"pi {name} P" for name in pi_names if name not in hold and name not in clocks]
        capture = list(start)
        for clock in setup["capture_order"]:
            capture += [f"event {clock}:rise", f"event {clock}:fall", f"strobe {clock}"]
        capture.append("unload")
        procedures = [("capture", capture)]

        # The reset capture pulses held inputs with every clock stopped. Each
        # edgeless event is a tester cycle of its own, in which the
        # asynchronous clears and presets act: the load's inputs, the pulse,
        # and the release.
        pulse = setup.get("reset_capture")
        if pulse:
            for name, value in pulse.items():
                if name not in hold:
                    raise ModelError(f"reset capture pulses {name}, which is not a held input")
                if value not in (0, 1) or value == hold[name]:
                    raise ModelError(f"reset capture pulses {name} to {value}, its held value is {hold[name]}")
            reset = start + ["event"]
            reset += [f"pi {name} {value}" for name, value in pulse.items()] + ["event"]
            reset += [f"pi {name} {hold[name]}" for name in pulse] + ["event", "unload"]
            procedures.append(("reset", reset))

        levels = dict(hold)
        levels.update(shift)
        chaintest = ["init X"]
        chaintest += [f"pi {name} {value}" for name, value in levels.items()]
        current = {}
        for name in pi_names:
            if name not in levels:
                current[name] = "0"
                chaintest.append(f"pi {name} 0")
        flush = setup["flush"]
        longest = max((len(chain["members"]) for chain in self.chains), default=0)
        for cycle in range(2 * longest + 4):
            bit = flush[cycle % len(flush)]
            for chain in self.chains:
                if current[chain["in"]] != bit:
                    current[chain["in"]] = bit
                    chaintest.append(f"pi {chain['in']} {bit}")
            if clocks:
                chaintest.append("event " + " ".join(f"{clock}:rise" for clock in clocks))
                chaintest.append("event " + " ".join(f"{clock}:fall" for clock in clocks))
            chaintest.append(f"strobe cycle{cycle}")
        self.procedures = procedures + [("chaintest", chaintest)]
        self.longest = longest

    # OUTPUT

    def write(self, path):
        elem_id = {id(elem): index for index, elem in enumerate(self.elems)}
        lines = ["crake-atpg-model 1"]
        for node, (op, fanin) in enumerate(zip(self.op, self.fanin)):
            lines.append(" ".join([f"node {node} {op}"] + [str(f) for f in fanin]))
        for node in sorted(self.names):
            lines.append(f"name {node} {self.names[node]}")
        lines += [f"pi {name} {node}" for name, node in self.pis]
        lines += [f"po {name} {node}" for name, node in self.pos]
        lines += [f"clock {name}" for name in self.setup["clocks"]]
        lines += [f"hold {name} {value}" for name, value in self.setup["hold"].items()]

        def field(value):
            return "-" if value is None else str(value)

        for index, elem in enumerate(self.elems):
            if elem.kind == "ff":
                lines.append(f"elem {index} ff {elem.state} {elem.next} {field(elem.enable)} "
                             f"{field(elem.clear)} {field(elem.preset)} {elem.clock} {elem.edge} "
                             f"{elem.scan} {elem.instance.name}")
            else:
                lines.append(f"elem {index} latch {elem.state} {elem.next} - {field(elem.clear)} "
                             f"{field(elem.preset)} - - 0 {elem.instance.name}")
        for index, elem in enumerate(self.elems):
            if elem.kind == "ff":
                lines.append(" ".join([f"clockpath {index}"] + [str(n) for n in elem.path]))
        lines += [f"macroin {node} {clock}" for node, clock, _, _ in self.macroins]
        for node, clock_path in self.macro_paths:
            lines.append(" ".join([f"macroclockpath {node}"] + [str(n) for n in clock_path]))
        for chain in self.chains:
            members = " ".join(str(elem_id[id(elem)]) for elem in chain["members"])
            lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {members}")
        for instance in self.spares:
            nodes = " ".join(str(node) for node in sorted(instance.nodes.values()))
            lines.append(f"spare {instance.name} {instance.cell.name} {nodes}")
        lines += [f"fault {number} {node} {value} {rep} {unit}"
                  for number, node, value, rep, unit in self.faults]
        for name, steps in self.procedures:
            lines.append(f"proc {name}")
            lines += steps
            lines.append("end")
        Path(path).write_text("\n".join(lines) + "\n")

    def write_sites(self, path):
        lines = []
        for number, node, value, rep, unit in self.faults:
            _, instance, pin = self.sites[number // 2]
            net = instance.nets.get(pin) or "-"
            lines.append(f"{number} {instance.name}/{pin} {instance.cell.name} {pin} {unit} {net}")
        Path(path).write_text("\n".join(lines) + "\n")

    # SUMMARY

    def summary(self):
        ops = Counter(self.op)
        flops = [elem for elem in self.elems if elem.kind == "ff"]
        gates = [elem for elem in self.elems if elem.gate]
        latches = [elem for elem in self.elems if elem.kind == "latch" and not elem.gate]
        kinds = Counter(instance.cell.kind for instance in self.instances)
        lines = [f"nodes {len(self.op)} ({', '.join(f'{op} {ops[op]}' for op in sorted(ops))})",
                 f"instances {len(self.instances)}, pads in {kinds['pad_in']}, pads out {kinds['pad_out']}, "
                 f"macros {kinds['macro']}, tie cells {kinds['tie']}, antenna cells {kinds['passive']}",
                 f"primary inputs {len(self.pis)}, primary outputs {len(self.pos)}, "
                 f"clocks {', '.join(self.setup['clocks'])}",
                 f"elems {len(self.elems)}: flops {len(flops)} (scan {sum(e.scan for e in flops)}), "
                 f"lockup latches {len(latches)}, clock gates {len(gates)}"]
        per_clock = Counter((elem.clock, elem.edge) for elem in flops)
        for (clock, edge), count in sorted(per_clock.items()):
            lines.append(f"  flops on {clock} {edge}: {count}")
        lines.append(f"  gated flops {sum(elem.enable is not None for elem in flops)}")
        lines.append(f"  macro inputs {len(self.macroins)}, macro clock pins {len(self.macro_paths)}")
        lines.append(f"XS sources {sum(self.xs_counts.values())}: "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(self.xs_counts.items())))
        lines.append(f"chains {len(self.chains)}, longest {self.longest} flops, "
                     f"chain test {2 * self.longest + 4} cycles")
        lines += self.spare_summary()
        representatives = {rep for _, _, _, rep, _ in self.faults}
        lines.append(f"faults {len(self.faults)} uncollapsed, {len(representatives)} collapsed")
        by_unit = Counter(unit for _, _, _, _, unit in self.faults)
        by_unit_collapsed = Counter(unit for number, _, _, rep, unit in self.faults if number == rep)
        for unit in list(self.setup["units"]) + ["top"]:
            lines.append(f"  {unit:7s} {by_unit[unit]:7d} uncollapsed {by_unit_collapsed[unit]:7d} collapsed")
        return "\n".join(lines)


def controlling_values(cell):
    """(input, value, output value) where one input alone fixes the output."""
    output = cell.outputs()[0]
    function = cell.functions[output]
    inputs = cell.inputs()
    table = truth_table(function, inputs)
    rows = 1 << len(inputs)
    result = []
    for index, pin in enumerate(inputs):
        for value in (0, 1):
            outputs = {table >> row & 1 for row in range(rows) if (row >> index & 1) == value}
            if len(outputs) != 1:
                continue
            fixed = outputs.pop()
            values = {name: None for name in inputs}
            values[pin] = value
            if evaluate(function, values) == fixed:
                result.append((pin, value, fixed))
    return result


def load_setup(path):
    setup = json.loads(Path(path).read_text())
    for key in ("liberty", "clocks", "capture_order", "hold", "shift", "flush", "units"):
        if key not in setup:
            raise ModelError(f"{path}: setup has no {key}")
    if not setup["flush"] or set(setup["flush"]) - {"0", "1"}:
        raise ModelError(f"{path}: flush must be a string of 0 and 1")
    if "spare_prefix" in setup and (not isinstance(setup["spare_prefix"], str) or not setup["spare_prefix"]):
        raise ModelError(f"{path}: spare_prefix must be a name prefix")
    if "reset_capture" in setup and (not isinstance(setup["reset_capture"], dict) or not setup["reset_capture"]):
        raise ModelError(f"{path}: reset_capture must map held inputs to their pulse values")
    return setup


def liberty_paths(setup):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ModelError("PDK_ROOT is not set")
    paths = []
    for name in setup["liberty"]:
        path = Path(root) / name
        if not path.is_file():
            raise ModelError(f"Liberty file {path} does not exist")
        paths.append(path)
    return paths


def build(netlist, chains, setup, cells=None):
    if cells is None:
        cells = read_libraries(liberty_paths(setup))
    model = Model(setup, cells)
    model.read(netlist)
    model.find_spares()
    model.expand()
    model.levelize()
    model.trace_clocks()
    model.read_chains(chains)
    model.assign_units()
    model.collapse()
    model.write_procedures()
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sites")
    arguments = parser.parse_args()
    start = time.monotonic()
    try:
        setup = load_setup(arguments.setup)
        netlist = read_netlist(arguments.netlist)
        model = build(netlist, arguments.chains, setup)
        model.write(arguments.out)
        if arguments.sites:
            model.write_sites(arguments.sites)
    except (ModelError, LibertyError, NetlistError, OSError, json.JSONDecodeError) as error:
        print(f"model: error: {error}", file=sys.stderr)
        return 1
    xs_total = sum(model.xs_counts.values())
    if xs_total:
        print(f"model: {xs_total} XS sources ("
              + ", ".join(f"{kind} {count}" for kind, count in sorted(model.xs_counts.items())) + ")",
              file=sys.stderr, flush=True)
    print(model.summary())
    print(f"built in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
