#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

PERIOD = 40
CLOCK_FALL = 20
DRIVE = 20
STROBE = 30
VECTOR_FORMAT = "crake-atpg-vectors 1"


def fail(message):
    sys.exit(f"ATPG VECTORS FAIL {message}")


# MODEL FILE
# Only the records that the tester needs are kept. Proc steps share the
# keyword pi with the pi records, so the two are told apart by position.
class Model:
    def __init__(self):
        self.pis = []
        self.pos = []
        self.clocks = []
        self.holds = {}
        self.elements = {}
        self.scan_order = []
        self.chains = []
        self.procedures = {}
        self.names = {}
        self.faults = {}


def read_model(path, names=False, faults=False):
    model = Model()
    procedure = None
    nodes = {}
    with open(path) as lines:
        if lines.readline().strip() != "crake-atpg-model 1":
            fail(f"{path} is not a model file")
        for number, line in enumerate(lines, 2):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if procedure is not None:
                if keyword == "end":
                    procedure = None
                else:
                    model.procedures[procedure].append(fields)
                continue
            if keyword in ("node", "clockpath", "macroin", "macroclockpath", "spare"):
                continue
            if keyword == "name":
                if names:
                    model.names[int(fields[1])] = fields[2]
            elif keyword == "fault":
                if faults:
                    model.faults[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4]), fields[5])
            elif keyword == "pi":
                model.pis.append(fields[1])
                nodes[fields[2]] = fields[1]
            elif keyword == "po":
                model.pos.append(fields[1])
                nodes[fields[2]] = fields[1]
            elif keyword == "clock":
                model.clocks.append(fields[1])
            elif keyword == "hold":
                model.holds[fields[1]] = fields[2]
            elif keyword == "elem":
                element = {"kind": fields[2], "clock": fields[8], "edge": fields[9], "scan": fields[10] == "1",
                           "name": fields[11]}
                model.elements[int(fields[1])] = element
                if element["scan"]:
                    model.scan_order.append(int(fields[1]))
            elif keyword == "chain":
                model.chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3],
                                     "elements": [int(field) for field in fields[4:]]})
            elif keyword == "proc":
                procedure = fields[1]
                model.procedures[procedure] = []
            elif keyword != "crake-atpg-model":
                fail(f"{path}:{number}: unknown record {keyword}")

    # A chain may name its scan pins by node
    for chain in model.chains:
        chain["in"] = nodes.get(chain["in"], chain["in"])
        chain["out"] = nodes.get(chain["out"], chain["out"])
    for name in ("capture", "chaintest"):
        if name not in model.procedures:
            fail(f"{path} has no procedure {name}")
    return model


# CHAIN LIST
# chains.txt gives the inversions between the scan input and each member,
# and the whole chain's, which the model file does not carry
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chain_list(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"]:
            current = {"in": fields[4], "out": fields[7], "inverted": int(fields[fields.index("inverted") + 1]),
                       "members": []}
            chains[int(fields[1])] = current
        elif fields and fields[0].isdigit():
            current["members"].append((plain(fields[1]), int(fields[4])))
    return chains


# PATTERNS
def read_patterns(path, model, capture_inputs):
    scan_count = len(model.scan_order)
    pattern = None
    for number, line in enumerate(Path(path).open(), 1):
        fields = line.split()
        if not fields:
            continue
        where = f"{path}:{number}"
        if fields[0] == "pattern":
            if len(fields) not in (3, 4) or fields[3:] not in ([], ["reset"]):
                fail(f"{where}: pattern line not understood")
            pattern = {"name": fields[1], "kind": fields[2], "procedure": "reset" if fields[3:] else "capture",
                       "in": None, "load": None, "strobes": [], "unload": None}
        elif pattern is None:
            fail(f"{where}: {fields[0]} outside a pattern")
        elif fields[0] == "in":
            pattern["in"] = fields[1] if len(fields) > 1 else ""
        elif fields[0] == "load":
            pattern["load"] = fields[1]
        elif fields[0] == "strobe":
            pattern["strobes"].append((fields[1], fields[2]))
        elif fields[0] == "unload":
            pattern["unload"] = fields[1]
        elif fields[0] == "end":
            if pattern["in"] is None or len(pattern["in"]) != len(capture_inputs):
                fail(f"{where}: pattern {pattern['name']} needs {len(capture_inputs)} input bits")
            if pattern["load"] is None or len(pattern["load"]) != scan_count:
                fail(f"{where}: pattern {pattern['name']} needs {scan_count} load bits")
            if pattern["unload"] is None or len(pattern["unload"]) != scan_count:
                fail(f"{where}: pattern {pattern['name']} needs {scan_count} unload bits")
            for label, bits in pattern["strobes"]:
                if len(bits) != len(model.pos):
                    fail(f"{where}: strobe {label} of pattern {pattern['name']} needs {len(model.pos)} bits")
            if not set(pattern["in"] + pattern["load"]) <= set("01"):
                fail(f"{where}: pattern {pattern['name']} loads a value other than 0 or 1")
            if not set(pattern["unload"] + "".join(bits for label, bits in pattern["strobes"])) <= set("01X"):
                fail(f"{where}: pattern {pattern['name']} expects a value other than 0, 1 or X")
            yield pattern
            pattern = None
        else:
            fail(f"{where}: unknown line {fields[0]}")
    if pattern is not None:
        fail(f"{path} ends inside pattern {pattern['name']}")


def count_patterns(path):
    with open(path) as lines:
        return sum(1 for line in lines if line.startswith("pattern "))


# PROCEDURE TO TESTER CYCLES
# A procedure becomes one cycle without pulses for the inputs set before its
# first event, then one cycle for each rise event. The fall event of the same
# clocks must follow in the same cycle (at 20 ns). Inputs set after an event
# drive at 20 ns of that cycle and act at the next rise, as in the model. The
# tester strobes at 30 ns, after the fall. An event without edges closes the
# cycle without pulses that holds the inputs set before it, and the inputs
# set after it open the next one: the clears and presets act inside the cycle.
def procedure_cycles(steps, name, enable):
    prologue = {"pulse": (), "drive": {}, "strobe": None}
    cycles = [prologue]
    current = prologue
    rising = None
    closed = False
    for step in steps:
        keyword = step[0]
        if keyword == "init" or keyword == "unload":
            continue
        if keyword == "pi":
            if closed:
                current = {"pulse": (), "drive": {}, "strobe": None}
                cycles.append(current)
                closed = False
            if step[1] == enable and current is not prologue:
                fail(f"procedure {name} changes {enable} after its first cycle, where the tester cannot")
            current["drive"][step[1]] = step[2]
        elif keyword == "event" and len(step) == 1:
            if rising is not None:
                fail(f"procedure {name} has an event without edges inside a pulse")
            if closed or current["pulse"]:
                current = {"pulse": (), "drive": {}, "strobe": None}
                cycles.append(current)
            current["event"] = True
            closed = True
        elif keyword == "event":
            closed = False
            clocks, edges = zip(*(item.split(":") for item in step[1:]))
            if set(edges) == {"rise"}:
                if rising is not None:
                    fail(f"procedure {name} rises {' '.join(clocks)} before {' '.join(rising)} fell")
                current = {"pulse": clocks, "drive": {}, "strobe": None}
                cycles.append(current)
                rising = clocks
            elif set(edges) == {"fall"}:
                if rising is None or set(clocks) != set(rising):
                    fail(f"procedure {name} lets {' '.join(clocks)} fall without a pulse in that cycle")
                rising = None
            else:
                fail(f"procedure {name} mixes rising and falling edges in one event")
        elif keyword == "strobe":
            if rising is not None:
                fail(f"procedure {name} strobes {step[1]} between the rise and the fall, the tester strobes at "
                     f"{STROBE} ns after the fall")
            if current["strobe"] is not None:
                fail(f"procedure {name} strobes twice in one cycle")
            current["strobe"] = step[1]
        else:
            fail(f"procedure {name} has an unknown step {keyword}")
    if rising is not None:
        fail(f"procedure {name} ends inside a pulse")
    if not prologue["drive"] and prologue["strobe"] is None and not prologue.get("event"):
        cycles.pop(0)
    return cycles


# TESTER PINS
# Clocks pulse, the scan enable and the held pins drive at 0 ns, every other
# input at 20 ns
class Tester:
    def __init__(self, model, chain_list, enable):
        if enable not in model.holds:
            fail(f"the scan enable {enable} is not a held input of the model")
        self.model = model
        self.enable = enable
        self.inputs = list(model.pis)
        self.outputs = list(model.pos)
        self.timing = {}
        for name in self.inputs:
            if name in model.clocks:
                self.timing[name] = "pulse"
            elif name == enable:
                self.timing[name] = "enable"
            elif name in model.holds:
                self.timing[name] = "static"
            else:
                self.timing[name] = "data"
        self.input_column = {name: i for i, name in enumerate(self.inputs)}
        self.output_column = {name: i for i, name in enumerate(self.outputs)}

        # Chains, with each member's inversion parity from chains.txt
        self.chains = []
        position = {element: i for i, element in enumerate(model.scan_order)}
        for chain in sorted(model.chains, key=lambda chain: chain["index"]):
            listed = chain_list.get(chain["index"])
            if listed is None:
                fail(f"chain {chain['index']} is not in the chain list")
            names = [model.elements[element]["name"] for element in chain["elements"]]
            if names != [name for name, parity in listed["members"]]:
                fail(f"chain {chain['index']} of the model differs from the chain list")
            for port, column in ((chain["in"], self.input_column), (chain["out"], self.output_column)):
                if port not in column:
                    fail(f"chain {chain['index']} names {port}, which is not a pin of the model")
            self.chains.append({
                "index": chain["index"],
                "in": chain["in"],
                "out": chain["out"],
                "elements": chain["elements"],
                "bits": [position[element] for element in chain["elements"]],
                "parity": [parity & 1 for name, parity in listed["members"]],
                "inverted": listed["inverted"] & 1,
            })
        self.longest = max(len(chain["elements"]) for chain in self.chains)
        self.scan_inputs = [chain["in"] for chain in self.chains]
        self.scan_outputs = [chain["out"] for chain in self.chains]

        # Pattern procedures: capture, and the reset capture where the model
        # has one. Both take the same pattern inputs in their first cycle.
        self.procedures = {}
        self.labels = {}
        for name in ("capture", "reset"):
            if name not in model.procedures:
                continue
            cycles = procedure_cycles(model.procedures[name], name, enable)
            if not cycles or cycles[0]["pulse"] or cycles[0]["drive"].get(enable) != model.holds[enable]:
                fail(f"procedure {name} must first set {enable} to {model.holds[enable]} in a cycle without pulses")
            for held, value in model.holds.items():
                if cycles[0]["drive"].get(held, value) != value:
                    fail(f"procedure {name} sets the held input {held} to {cycles[0]['drive'][held]}")
            inputs = [pin for pin in self.inputs if cycles[0]["drive"].get(pin) == "P"]
            if name == "reset" and inputs != self.capture_inputs:
                fail("procedure reset takes other pattern inputs than capture")
            if name == "reset" and any(cycle["pulse"] for cycle in cycles):
                fail("procedure reset pulses a clock")
            self.procedures[name] = cycles
            self.labels[name] = [cycle["strobe"] for cycle in cycles if cycle["strobe"] is not None]
            if name == "capture":
                self.capture_inputs = inputs
        labels = [label for name in self.labels for label in self.labels[name]]
        if len(set(labels)) != len(labels):
            fail("two strobes of the pattern procedures share a label")
        self.capture = self.procedures["capture"]
        self.capture_labels = self.labels["capture"]
        self.chaintest = procedure_cycles(model.procedures["chaintest"], "chaintest", enable)

        # Shift levels: the chain test's first drive, which the model builds
        # from the held and shift values with every other input at 0
        first = self.chaintest[0]["drive"] if self.chaintest else {}
        self.shift_level = {}
        for name in self.inputs:
            if self.timing[name] == "data" and name not in self.scan_inputs:
                self.shift_level[name] = "1" if first.get(name) == "1" else "0"

    def base(self, enable_value):
        drive = []
        for name in self.inputs:
            timing = self.timing[name]
            if timing == "enable":
                drive.append(enable_value)
            elif timing == "static":
                drive.append(self.model.holds[name])
            else:
                drive.append(self.shift_level.get(name, "0"))
        return drive


# CHAIN CONTENTS
# Each chain is simulated as a shift register. A register holds the bit as
# the scan input gave it (the flop's state with the inversions before it
# undone), so that a shift is a plain move, and the block whose response it
# carries, so that every strobe of a scan output knows its expected value and
# its owner.
class Chains:
    def __init__(self, tester):
        self.tester = tester
        self.values = [["X"] * len(chain["elements"]) for chain in tester.chains]
        self.owners = [[-1] * len(chain["elements"]) for chain in tester.chains]

    def shift(self, drive, owner=-1):
        for c, chain in enumerate(self.tester.chains):
            self.values[c] = [drive[self.tester.input_column[chain["in"]]]] + self.values[c][:-1]
            self.owners[c] = [owner] + self.owners[c][:-1]

    def forget(self):
        for c in range(len(self.values)):
            self.values[c] = ["X"] * len(self.values[c])
            self.owners[c] = [-1] * len(self.owners[c])

    def capture(self, unload, owner):
        for c, chain in enumerate(self.tester.chains):
            self.values[c] = [invert(unload[bit], parity) for bit, parity in zip(chain["bits"], chain["parity"])]
            self.owners[c] = [owner] * len(chain["bits"])

    def states(self, c):
        return [invert(value, parity) for value, parity in zip(self.values[c], self.tester.chains[c]["parity"])]

    def strobe(self, expect):
        owners = set()
        for c, chain in enumerate(self.tester.chains):
            owner = self.owners[c][-1]
            if owner >= 0:
                expect[self.tester.output_column[chain["out"]]] = invert(self.values[c][-1], chain["inverted"])
                owners.add(owner)
        if len(owners) > 1:
            fail("one shift strobe would check two patterns")
        return owners.pop() if owners else -1


def invert(value, parity):
    if value == "X" or not parity:
        return value
    return "1" if value == "0" else "0"


# CYCLE LIST
# A cycle is (kind, owner, drive, expect, label): drive has one character for
# each input (0, 1, or P for a pulsed clock), expect one for each output (0, 1
# or X for no strobe). The owner is the block whose response the strobe
# checks, or -1.
def setup_block(tester):
    drive = tester.base(tester.model.holds[tester.enable])
    return [("setup", -1, "".join(drive), "X" * len(tester.outputs), "setup")]


def procedure_block(tester, cycles, values, shift_value):
    out = []
    drive = None
    for cycle in cycles:
        if drive is None:
            drive = tester.base(cycle["drive"].get(tester.enable, shift_value))
        for i, name in enumerate(tester.inputs):
            if tester.timing[name] == "pulse":
                drive[i] = "P" if name in cycle["pulse"] else "0"
        for name, value in cycle["drive"].items():
            if name not in tester.input_column:
                fail(f"a procedure sets {name}, which is not an input of the model")
            if tester.timing[name] == "pulse" and value != "0":
                fail(f"a procedure holds the clock {name} at {value}")
            if tester.timing[name] == "pulse":
                continue
            value = values.get(name, value)
            # An input left unknown by the model may take any value, and the
            # tester drives 0
            drive[tester.input_column[name]] = "0" if value == "X" else value
        out.append((drive.copy(), cycle))
    return out


def chaintest_block(tester, block, chains):
    cycles = []
    chains.forget()
    enable = tester.chaintest[0]["drive"].get(tester.enable) if tester.chaintest else None
    if enable != "1":
        fail(f"procedure chaintest must set {tester.enable} to 1 before its first pulse")
    previous = tester.base("1")
    for drive, cycle in procedure_block(tester, tester.chaintest, {}, "1"):
        expect = ["X"] * len(tester.outputs)
        pulsed = set(cycle["pulse"])
        if pulsed == set(tester.model.clocks):
            chains.shift(previous, block)
        elif pulsed:
            fail("procedure chaintest pulses only some of the clocks")
        owner = chains.strobe(expect) if cycle["strobe"] is not None else -1
        kind = "shift" if pulsed else "enable"
        cycles.append((kind, owner, "".join(drive), "".join(expect), cycle["strobe"] or "-"))
        previous = drive
    return cycles


def load_block(tester, chains, load, name):
    # Bit t of the load enters at the rise of shift cycle t + 1, so the flop k
    # places from the scan input takes the bit driven in cycle longest - k,
    # and a shorter chain takes padding first
    longest = tester.longest
    sequences = []
    for chain in tester.chains:
        length = len(chain["bits"])
        sequence = ["0"] * (longest + 1)
        if load is not None:
            for k in range(length):
                state = load[chain["bits"][k]]
                sequence[longest - 1 - k] = invert(state, chain["parity"][k])
        sequences.append(sequence)

    cycles = []
    previous = None
    for t in range(longest + 1):
        drive = tester.base("1")
        pulsed = t > 0
        if pulsed:
            for name in tester.model.clocks:
                drive[tester.input_column[name]] = "P"
            chains.shift(previous)
        for c, chain in enumerate(tester.chains):
            drive[tester.input_column[chain["in"]]] = sequences[c][t]
        expect = ["X"] * len(tester.outputs)
        owner = chains.strobe(expect)
        cycles.append(("shift" if pulsed else "enable", owner, "".join(drive), "".join(expect),
                       "unload" if owner >= 0 else "-"))
        previous = drive

    if load is not None:
        for c, chain in enumerate(tester.chains):
            if chains.states(c) != [load[bit] for bit in chain["bits"]]:
                fail(f"{name}: chain {chain['index']} would not hold its load after the shift")
    return cycles


# The first cycle of either procedure releases the scan enable; the later
# cycles without pulses are those of the reset capture
def capture_block(tester, chains, pattern, block):
    procedure = pattern["procedure"]
    if procedure not in tester.procedures:
        fail(f"pattern {pattern['name']} needs procedure {procedure}, which the model lacks")
    values = dict(zip(tester.capture_inputs, pattern["in"]))
    strobes = dict(pattern["strobes"])
    if [label for label, bits in pattern["strobes"]] != tester.labels[procedure]:
        fail(f"pattern {pattern['name']} strobes {[label for label, bits in pattern['strobes']]}, the procedure "
             f"{tester.labels[procedure]}")
    cycles = []
    for number, (drive, cycle) in enumerate(procedure_block(tester, tester.procedures[procedure], values, "0")):
        expect = "X" * len(tester.outputs)
        owner = -1
        if cycle["strobe"] is not None:
            expect = strobes[cycle["strobe"]]
            owner = block
        kind = "capture" if cycle["pulse"] else "disable" if number == 0 else "reset"
        cycles.append((kind, owner, "".join(drive), expect, cycle["strobe"] or "-"))
    chains.capture(pattern["unload"], block)
    return cycles


def blocks(tester, patterns_path, counts=None):
    # setup, chain test, setup, patterns, and the last unload with a padding
    # load
    chains = Chains(tester)
    yield ("setup", "setup", setup_block(tester))
    yield ("chaintest", "chaintest", chaintest_block(tester, 1, chains))
    yield ("setup", "setup", setup_block(tester))
    chains.forget()
    block = 3
    for pattern in read_patterns(patterns_path, tester.model, tester.capture_inputs):
        if counts is not None:
            expected = pattern["unload"] + "".join(bits for label, bits in pattern["strobes"])
            counts["masked"] += expected.count("X")
            counts["expected"] += len(expected)
            counts["capture"] += len(tester.procedures.get(pattern["procedure"], []))
            counts[pattern["procedure"]] += 1
        cycles = load_block(tester, chains, pattern["load"], f"pattern {pattern['name']}")
        cycles += capture_block(tester, chains, pattern, block)
        yield ("pattern", pattern["name"], cycles, pattern["procedure"])
        block += 1
    yield ("unload", "unload", load_block(tester, chains, None, "unload"))


# VECTOR FILE
# Header, a block index with the byte offset of each block's first cycle, then
# one line a cycle
def write_vectors(tester, block_list, path, extra=None):
    body = tempfile.TemporaryFile("w+")
    index = []
    first = 0
    offset = 0
    for number, (kind, name, cycles, *procedure) in enumerate(block_list):
        index.append((number, kind, name, first, len(cycles), offset))
        for kind_of_cycle, owner, drive, expect, label in cycles:
            line = f"v {kind_of_cycle} {owner} {drive} {expect} {label}\n"
            body.write(line)
            offset += len(line)
        first += len(cycles)
        if extra is not None:
            extra(number, kind, name, cycles, procedure[0] if procedure else None)

    # The last strobe that each block owns, which may lie in the next block
    last_owned = {}
    body.seek(0)
    for cycle_number, line in enumerate(body):
        owner = int(line.split()[2])
        if owner >= 0:
            last_owned[owner] = cycle_number

    header = [VECTOR_FORMAT, f"timing {PERIOD} {CLOCK_FALL} {DRIVE} {STROBE}"]
    header += [f"input {name} {tester.timing[name]}" for name in tester.inputs]
    header += [f"output {name}" for name in tester.outputs]
    header += [f"cycles {first}", f"blocks {len(index)}"]
    block_lines = [f"block {number} {kind} {name} {start} {count} {last_owned.get(number, -1)}"
                   for number, kind, name, start, count, position in index]

    # Offsets have a fixed width, so the header's length is known before them
    base = sum(len(line) + 1 for line in header) + sum(len(line) + 14 for line in block_lines)
    with open(path, "w") as out:
        out.write("\n".join(header) + "\n")
        for line, (number, kind, name, start, count, position) in zip(block_lines, index):
            out.write(f"{line} {base + position:012d}\n")
        body.seek(0)
        for line in body:
            out.write(line)
    return first, index


def read_vector_header(path):
    header = {"inputs": [], "outputs": [], "blocks": []}
    with open(path) as lines:
        if lines.readline().strip() != VECTOR_FORMAT:
            fail(f"{path} is not a vector file")
        for line in lines:
            fields = line.split()
            if fields[0] == "v":
                break
            if fields[0] == "input":
                header["inputs"].append((fields[1], fields[2]))
            elif fields[0] == "output":
                header["outputs"].append(fields[1])
            elif fields[0] == "cycles":
                header["cycles"] = int(fields[1])
            elif fields[0] == "block":
                header["blocks"].append({"number": int(fields[1]), "kind": fields[2], "name": fields[3],
                                         "first": int(fields[4]), "count": int(fields[5]),
                                         "last_owned": int(fields[6])})
    return header


def read_cycles(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("v "):
                kind, owner, drive, expect, label = line.split()[1:]
                yield kind, int(owner), drive, expect, label


def element_number(model, text):
    # An element by its number or by its instance name
    if text.isdigit():
        return int(text)
    if not hasattr(model, "element_names"):
        model.element_names = {element["name"]: number for number, element in model.elements.items()}
    return model.element_names.get(text)


# OBSERVATIONS
# The cycle and output of an observation named in faults.txt, found from the
# vector file's block index and the model's procedures and chains alone
def observation_point(tester, header, pattern, observation, chaintest):
    fields = observation.split(":")
    named = {(block["kind"], block["name"]): block for block in header["blocks"]}
    if fields[0] == "unload" and len(fields) == 2 and not chaintest:
        block = named.get(("pattern", pattern))
        element = element_number(tester.model, fields[1])
        chain = next((chain for chain in tester.chains if element in chain["elements"]), None)
        if block is None or chain is None:
            return None
        strobe = len(chain["elements"]) - 1 - chain["elements"].index(element)
        return header["blocks"][block["number"] + 1]["first"] + strobe, chain["out"]
    if fields[0] != "strobe" or len(fields) != 3:
        return None
    if chaintest:
        block = named[("chaintest", "chaintest")]
        offsets = [i for i, cycle in enumerate(tester.chaintest) if cycle["strobe"] == fields[1]]
    else:
        block = named.get(("pattern", pattern))
        offsets = [tester.longest + 1 + i for cycles in tester.procedures.values()
                   for i, cycle in enumerate(cycles) if cycle["strobe"] == fields[1]]
    if block is None or len(offsets) != 1:
        return None
    return block["first"] + offsets[0], fields[2]


# COMMAND LINE
def tester_from(arguments):
    model = read_model(arguments.model)
    return Tester(model, read_chain_list(arguments.chains), arguments.enable)


def write(arguments):
    tester = tester_from(arguments)
    total = count_patterns(arguments.patterns)
    stil_writer = None
    if arguments.stil:
        sys.path.insert(0, str(Path(__file__).parent))
        import stil
        stil_writer = stil.Writer(tester, arguments.stil, Path(arguments.patterns).name)
    counts = {"masked": 0, "expected": 0, "capture": 0, "reset": 0}
    cycles, index = write_vectors(tester, blocks(tester, arguments.patterns, counts), arguments.vectors,
                                  stil_writer.add if stil_writer else None)
    if stil_writer:
        stil_writer.close()
    if len(index) != total + 4:
        fail(f"{arguments.patterns} holds {total} patterns, the vector file {len(index) - 4}")
    shift_cycles = sum(count for number, kind, name, start, count, position in index
                       if kind in ("pattern", "unload")) - counts["capture"]
    chaintest = [count for number, kind, name, start, count, position in index if kind == "chaintest"][0]
    print(f"ATPG vectors: {total} patterns ({counts['reset']} of them reset captures) and the chain test, "
          f"{cycles} tester cycles ({chaintest} chain test, {shift_cycles} scan load and unload, "
          f"{counts['capture']} capture), {cycles * PERIOD / 1e6:.3f} ms at {1000 / PERIOD:.0f} MHz")
    print(f"ATPG vectors: {counts['expected']} expected bits in the unloads and capture strobes, "
          f"{counts['masked']} of them masked")


def check(arguments):
    sys.path.insert(0, str(Path(__file__).parent))
    import stil
    header = read_vector_header(arguments.vectors)
    expanded = stil.expand(arguments.stil, [name for name, timing in header["inputs"]], header["outputs"],
                           dict(header["inputs"]))
    count = 0
    for (kind, owner, drive, expect, label), (stil_drive, stil_expect, where) in zip(read_cycles(arguments.vectors),
                                                                                     expanded):
        if drive != stil_drive or expect != stil_expect:
            fail(f"cycle {count} differs: vectors {drive} {expect}, STIL {stil_drive} {stil_expect} ({where})")
        count += 1
    remaining = sum(1 for cycle in expanded)
    if count != header["cycles"] or remaining:
        fail(f"the vector file has {header['cycles']} cycles, the STIL {count + remaining}")
    print(f"ATPG STIL CHECK PASS {count} cycles, every drive and strobe as the vector file")


def selection(arguments):
    # Bench plusargs for a part of the set: one of several chunks (the chain
    # test with the first), the chain test alone, the first patterns or the
    # last one
    header = read_vector_header(arguments.vectors)
    patterns = [block["name"] for block in header["blocks"] if block["kind"] == "pattern"]
    chaintest = 0
    part = []
    if arguments.chunk is not None:
        number, count = arguments.chunk
        part = patterns[number * len(patterns) // count:(number + 1) * len(patterns) // count]
        chaintest = 1 if number == 0 else 0
    elif arguments.chaintest:
        chaintest = 1
    elif arguments.first is not None:
        part = patterns[:arguments.first]
    elif arguments.range is not None:
        part = patterns[arguments.range[0]:arguments.range[1] + 1]
    else:
        part = patterns[-1:]
    words = [f"+chaintest={chaintest}"]
    if part:
        words += [f"+first={part[0]}", f"+last={part[-1]}"]
    elif not chaintest:
        fail("the selection holds no pattern and no chain test")
    print(" ".join(words))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--model", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--vectors", required=True)
    command.add_argument("--stil")
    command.add_argument("--enable", default="scan_en")
    command.set_defaults(action=write)
    command = commands.add_parser("check")
    command.add_argument("--vectors", required=True)
    command.add_argument("--stil", required=True)
    command.set_defaults(action=check)
    command = commands.add_parser("select")
    command.add_argument("vectors")
    choice = command.add_mutually_exclusive_group(required=True)
    choice.add_argument("--chunk", type=int, nargs=2, metavar=("NUMBER", "COUNT"))
    choice.add_argument("--chaintest", action="store_true")
    choice.add_argument("--first", type=int, metavar="COUNT")
    choice.add_argument("--range", type=int, nargs=2, metavar=("FIRST", "LAST"))
    choice.add_argument("--last", action="store_true")
    command.set_defaults(action=selection)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
