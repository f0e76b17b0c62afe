import re

from vectors import CLOCK_FALL, DRIVE, PERIOD, STROBE, fail

TABLE = "scan_cycle"
EXPECT = {"0": "L", "1": "H", "X": "X"}
STIL_PROCEDURE = {"capture": "capture", "reset": "reset_capture"}


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def repeat(count, character):
    return f"\\r{count} {character}" if count > 1 else character


def values(characters):
    if len(set(characters)) == 1:
        return repeat(len(characters), characters[0])
    return "".join(characters)


# WRITER
# The procedures are written from the tester's cycle templates, and each block
# of the cycle list becomes a Macro or Call whose data is read back out of its
# cycles. Every fixed part of a cycle is compared with its procedure, so the
# STIL cannot drift from the vector file.
class Writer:
    def __init__(self, tester, path, source):
        self.tester = tester
        self.out = open(path, "w")
        self.source = source
        self.inputs = tester.inputs
        self.clocks = [name for name in tester.model.clocks]
        self.static = [name for name in self.inputs if tester.timing[name] == "static"]
        self.data = [name for name in self.inputs if tester.timing[name] == "data"]
        self.scan_in = tester.scan_inputs
        self.scan_out = tester.scan_outputs
        self.shift_data = [name for name in self.data if name not in self.scan_in]
        self.other_outputs = [name for name in tester.outputs if name not in self.scan_out]
        self.capture_inputs = tester.capture_inputs
        self.capture_fixed = [name for name in self.data if name not in self.capture_inputs]
        self.shift_values = [tester.shift_level[name] for name in self.shift_data]
        self.pattern_open = False
        self.write_header()

    def line(self, text="", indent=0):
        self.out.write("  " * indent + text + "\n")

    def write_header(self):
        tester = self.tester
        self.line("STIL 1.0;")
        self.line()
        self.line("Header {")
        self.line('Title "crake_mer stuck-at scan patterns";', 1)
        self.line(f'Source "{self.source}";', 1)
        self.line("}")
        self.line()

        # SIGNALS
        self.line("Signals {")
        for name in self.inputs:
            self.line(f"{quoted(name)} In;", 1)
        for name in tester.outputs:
            self.line(f"{quoted(name)} Out;", 1)
        self.line("}")
        self.line()
        self.line("SignalGroups {")
        groups = [
            ("_clocks", self.clocks), ("_static", self.static), ("_data", self.data),
            ("_pi", self.capture_inputs), ("_shift_data", self.shift_data), ("_po", tester.outputs),
            ("_other_outputs", self.other_outputs),
        ]
        for name, members in groups:
            if members:
                self.line(f"{quoted(name)} = {group(members)};", 1)
        self.line(f'"_si" = {group(self.scan_in)} {{ ScanIn; }}', 1)
        self.line(f'"_so" = {group(self.scan_out)} {{ ScanOut; }}', 1)
        self.line("}")
        self.line()

        # SCAN CHAINS
        self.line("ScanStructures {")
        for chain in tester.chains:
            names = [tester.model.elements[element]["name"] for element in chain["elements"]]
            self.line(f'ScanChain "chain_{chain["index"]}" {{', 1)
            self.line(f"ScanLength {len(names)};", 2)
            self.line(f"ScanIn {quoted(chain['in'])};", 2)
            self.line(f"ScanOut {quoted(chain['out'])};", 2)
            self.line(f"ScanInversion {chain['inverted']};", 2)
            clocks = sorted({tester.model.elements[element]["clock"] for element in chain["elements"]},
                            key=self.clocks.index)
            self.line("ScanMasterClock " + " ".join(quoted(clock) for clock in clocks) + ";", 2)
            # A cell whose state is inverted from the one before it carries a !
            cells = []
            parity = 0
            for name, cell_parity in zip(names, chain["parity"]):
                cells.append(("!" if cell_parity != parity else "") + quoted(name))
                parity = cell_parity
            self.line("ScanCells " + " ".join(cells) + ";", 2)
            self.line("}", 1)
        self.line("}")
        self.line()

        # TIMING
        self.line("Timing {")
        self.line(f'WaveformTable "{TABLE}" {{', 1)
        self.line(f"Period '{PERIOD}ns';", 2)
        self.line("Waveforms {", 2)
        self.line(f'"_clocks" {{ 0 {{ \'0ns\' D; }} P {{ \'0ns\' U; \'{CLOCK_FALL}ns\' D; }} }}', 3)
        self.line(f"{quoted(tester.enable)} {{ 01 {{ '0ns' D/U; }} }}", 3)
        if self.static:
            self.line(f"\"_static\" {{ 01 {{ '0ns' D/U; }} }}", 3)
        self.line(f"\"_data\" {{ 01 {{ '{DRIVE}ns' D/U; }} }}", 3)
        self.line(f"\"_po\" {{ X {{ '0ns' X; }} LH {{ '0ns' X; '{STROBE}ns' L/H; }} }}", 3)
        self.line("}", 2)
        self.line("}", 1)
        self.line("}")
        self.line()

        self.line('PatternBurst "crake_mer_scan" {')
        self.line('PatList { "chain_test"; "scan"; }', 1)
        self.line("}")
        self.line()
        self.line("PatternExec {")
        self.line('PatternBurst "crake_mer_scan";', 1)
        self.line("}")
        self.line()
        self.write_procedures()

    def setup_values(self):
        return {name: self.tester.model.holds[name] for name in self.static}

    def write_capture(self, stil_name, cycles):
        tester = self.tester
        outputs = len(tester.outputs)
        clocks_off = "0" * len(self.clocks)
        self.line(f'"{stil_name}" {{', 1)
        self.line(f'W "{TABLE}";', 2)
        for number, cycle in enumerate(cycles):
            parts = []
            if number == 0:
                parts.append(f"{quoted(tester.enable)}={cycle['drive'][tester.enable]};")
                parts.append(f'"_clocks"={clocks_off};')
                if self.capture_inputs:
                    parts.append(f'"_pi"={repeat(len(self.capture_inputs), "#")};')
                for name in self.capture_fixed:
                    value = cycle["drive"].get(name, "0")
                    parts.append(f"{quoted(name)}={'0' if value == 'X' else value};")
            else:
                if cycle["pulse"] and cycle["drive"]:
                    fail(f"procedure {stil_name} changes an input between pulses, which the STIL writer does not take")
                for name, value in cycle["drive"].items():
                    if tester.timing[name] != "static" or value not in "01":
                        fail(f"procedure {stil_name} sets {name} to {value} after its first cycle, which the STIL "
                             f"writer does not take")
                    parts.append(f"{quoted(name)}={value};")
                parts.append('"_clocks"=' + "".join("P" if name in cycle["pulse"] else "0" for name in self.clocks)
                             + ";")
            parts.append(f'"_po"={repeat(outputs, "#" if cycle["strobe"] else "X")};')
            self.line("V { " + " ".join(parts) + " }", 2)
        self.line("}", 1)

    def write_procedures(self):
        tester = self.tester
        scan_count = len(self.scan_in)
        clocks_off = "0" * len(self.clocks)
        clocks_on = "P" * len(self.clocks)

        self.line("Procedures {")
        self.line('"load_unload" {', 1)
        self.line(f'W "{TABLE}";', 2)
        parts = [f"{quoted(tester.enable)}=1;", f'"_clocks"={clocks_off};']
        if self.shift_data:
            parts.append(f'"_shift_data"={values(self.shift_values)};')
        parts += [f'"_si"={repeat(scan_count, "#")};', f'"_so"={repeat(scan_count, "#")};']
        if self.other_outputs:
            parts.append(f'"_other_outputs"={repeat(len(self.other_outputs), "X")};')
        self.line("V { " + " ".join(parts) + " }", 2)
        self.line(f'Shift {{ V {{ "_clocks"={clocks_on}; "_si"={repeat(scan_count, "#")}; '
                  f'"_so"={repeat(scan_count, "#")}; }} }}', 2)
        self.line("}", 1)

        # One V for the cycle that releases the scan enable and applies the
        # capture inputs, then one V for each capture pulse. The reset
        # capture's later cycles pulse no clock and set the reset pins alone.
        for procedure, cycles in tester.procedures.items():
            self.write_capture(STIL_PROCEDURE[procedure], cycles)
        self.line("}")
        self.line()

        outputs = len(tester.outputs)
        self.line("MacroDefs {")
        self.line('"test_setup" {', 1)
        self.line(f'W "{TABLE}";', 2)
        parts = []
        if self.static:
            parts.append('"_static"=' + "".join(self.setup_values()[name] for name in self.static) + ";")
        setup = tester.base(tester.model.holds[tester.enable])
        data = [setup[tester.input_column[name]] for name in self.data]
        parts += [f"{quoted(tester.enable)}={tester.model.holds[tester.enable]};", f'"_clocks"={clocks_off};',
                  f'"_data"={values(data)};', f'"_po"={repeat(outputs, "X")};']
        self.line("V { " + " ".join(parts) + " }", 2)
        self.line("}", 1)
        self.line("}")
        self.line()

    # BLOCKS
    def add(self, number, kind, name, cycles, procedure=None):
        if kind == "setup":
            self.close_pattern()
            self.line(f'Pattern "{"chain_test" if number == 0 else "scan"}" {{')
            self.pattern_open = True
            self.line(f'W "{TABLE}";', 1)
            drive = cycles[0][2]
            base = self.tester.base(self.tester.model.holds[self.tester.enable])
            if drive != "".join(base) or set(cycles[0][3]) != {"X"}:
                fail("the setup cycle differs from the test_setup macro")
            self.line('"setup": Macro "test_setup";', 1)
            return
        if kind in ("chaintest", "unload"):
            self.load_unload(cycles, "chain_test" if kind == "chaintest" else kind)
            return
        load = cycles[:self.tester.longest + 1]
        capture = cycles[self.tester.longest + 1:]
        self.load_unload(load, f"pattern {name}")
        self.capture(capture, name, procedure or "capture")

    def load_unload(self, cycles, label):
        tester = self.tester
        column = tester.input_column
        outputs = tester.output_column
        for t, (kind, owner, drive, expect, cycle_label) in enumerate(cycles):
            base = tester.base("1")
            for clock in self.clocks:
                base[column[clock]] = "P" if t > 0 else "0"
            for name in self.scan_in:
                base[column[name]] = drive[column[name]]
            if drive != "".join(base):
                fail(f"{label}: cycle {t} does not fit the load_unload procedure")
            if any(expect[outputs[name]] != "X" for name in self.other_outputs):
                fail(f"{label}: cycle {t} strobes an output other than a scan output in shift")
        self.line(f'"{label}": Call "load_unload" {{', 1)
        for name in self.scan_in:
            self.line(f"{quoted(name)}=" + "".join(cycle[2][column[name]] for cycle in cycles) + ";", 2)
        for name in self.scan_out:
            self.line(f"{quoted(name)}=" + "".join(EXPECT[cycle[3][outputs[name]]] for cycle in cycles) + ";", 2)
        self.line("}", 1)

    def capture(self, cycles, name, procedure):
        tester = self.tester
        column = tester.input_column
        templates = tester.procedures[procedure]
        if len(cycles) != len(templates):
            fail(f"pattern {name}: {len(cycles)} capture cycles, the procedure {procedure} has {len(templates)}")
        first = cycles[0][2]
        others = [i for i, input_name in enumerate(self.inputs) if input_name not in self.clocks]
        wanted = list(first)
        for t, ((kind, owner, drive, expect, label), template) in enumerate(zip(cycles, templates)):
            for clock in self.clocks:
                pulsed = "P" if clock in template["pulse"] else "0"
                if drive[column[clock]] != pulsed:
                    fail(f"pattern {name}: capture cycle {t} pulses other clocks than the procedure")
            if t > 0:
                for input_name, value in template["drive"].items():
                    wanted[column[input_name]] = value
            if any(drive[i] != wanted[i] for i in others):
                fail(f"pattern {name}: an input changes in capture cycle {t}, where the procedure sets none")
            if template["strobe"] is None and set(expect) != {"X"}:
                fail(f"pattern {name}: capture cycle {t} strobes where the procedure does not")
        for input_name in self.capture_fixed + [tester.enable] + self.static:
            value = templates[0]["drive"].get(input_name, tester.model.holds.get(input_name, "0"))
            if first[column[input_name]] != ("0" if value == "X" else value):
                fail(f"pattern {name}: {input_name} differs from the procedure {procedure}")
        data = "".join(first[column[input_name]] for input_name in self.capture_inputs)
        strobes = " ".join("".join(EXPECT[value] for value in cycle[3])
                           for cycle, template in zip(cycles, templates) if template["strobe"])
        parts = []
        if self.capture_inputs:
            parts.append(f'"_pi"={data};')
        if strobes:
            parts.append(f'"_po"={strobes};')
        self.line(f'Call "{STIL_PROCEDURE[procedure]}" {{ ' + " ".join(parts) + " }", 1)

    def close_pattern(self):
        if self.pattern_open:
            self.line("}")
            self.line()
        self.pattern_open = False

    def close(self):
        self.close_pattern()
        self.out.close()


# READER
# An independent reading of the subset of STIL written above: signals,
# groups, one waveform table, procedures and macros with # data, Shift, and
# the patterns of the burst in order. It expands them into tester cycles for
# the comparison with the vector file.
TOKEN = re.compile(r'"[^"]*"|\'[^\']*\'|//[^\n]*|[{};=:]|[^\s{};=:"\']+')


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("//"):
            yield token


def parse(token_list, position=0):
    nodes = []
    words = []
    while position < len(token_list):
        token = token_list[position]
        position += 1
        if token == ";":
            nodes.append((words, None))
            words = []
        elif token == "{":
            children, position = parse(token_list, position)
            nodes.append((words, children))
            words = []
        elif token == "}":
            if words:
                fail(f"STIL statement {' '.join(words)} has no end")
            return nodes, position
        else:
            words.append(token)
    if words:
        fail(f"STIL ends inside {' '.join(words)}")
    return nodes, position


def name_of(token):
    return token[1:-1] if token.startswith('"') else token


def data_characters(words):
    characters = []
    i = 0
    while i < len(words):
        word = words[i]
        if re.fullmatch(r"\\r\d+", word):
            characters += list(words[i + 1]) * int(word[2:])
            i += 2
        else:
            characters += list(word)
            i += 1
    return characters


def expand(path, inputs, outputs, timing):
    tree, position = parse(list(tokens(open(path).read())))
    top = {}
    for words, children in tree:
        top.setdefault(words[0], []).append((words, children))
    if top.get("STIL", [([None, None], None)])[0][0][1] != "1.0":
        fail(f"{path} is not STIL 1.0")

    signals = {}
    for words, children in top["Signals"][0][1]:
        signals[name_of(words[0])] = words[1]
    groups = {}
    for words, children in top["SignalGroups"][0][1]:
        members = [name_of(part.strip()) for part in words[2].strip("'").split("+")]
        groups[name_of(words[0])] = members
    if set(signals) != set(inputs) | set(outputs):
        fail("the STIL signals differ from the vector file's pins")
    if any(signals[name] != "In" for name in inputs) or any(signals[name] != "Out" for name in outputs):
        fail("a STIL signal has the wrong direction")

    def members(token):
        name = name_of(token)
        return groups.get(name, [name])

    # Waveforms, checked against each pin's timing in the vector file
    tables = {}
    for words, children in top["Timing"][0][1]:
        table = {}
        for table_words, table_children in children:
            if table_words[0] == "Period" and table_words[1] != f"'{PERIOD}ns'":
                fail(f"STIL period {table_words[1]}")
            if table_words[0] == "Waveforms":
                for signal_words, characters in table_children:
                    for wfc_words, events in characters:
                        codes = wfc_words[0]
                        for signal in members(signal_words[0]):
                            for i, code in enumerate(codes):
                                table[(signal, code)] = tuple(
                                    (event_words[0].strip("'"), event_words[1].split("/")[i]
                                     if "/" in event_words[1] else event_words[1]) for event_words, none in events)
        tables[name_of(words[1])] = table
    wanted = {
        "pulse": {"0": (("0ns", "D"),), "P": (("0ns", "U"), (f"{CLOCK_FALL}ns", "D"))},
        "enable": {"0": (("0ns", "D"),), "1": (("0ns", "U"),)},
        "static": {"0": (("0ns", "D"),), "1": (("0ns", "U"),)},
        "data": {"0": ((f"{DRIVE}ns", "D"),), "1": ((f"{DRIVE}ns", "U"),)},
    }
    expected_outputs = {"X": (("0ns", "X"),), "L": (("0ns", "X"), (f"{STROBE}ns", "L")),
                        "H": (("0ns", "X"), (f"{STROBE}ns", "H"))}
    for table in tables.values():
        for name in inputs:
            for code, events in wanted[timing[name]].items():
                if table.get((name, code)) != events:
                    fail(f"STIL waveform {code} of {name} is not the vector file's {timing[name]} timing")
        for name in outputs:
            for code, events in expected_outputs.items():
                if table.get((name, code)) != events:
                    fail(f"STIL waveform {code} of {name} is not a strobe at {STROBE} ns")

    procedures = {}
    for section in ("Procedures", "MacroDefs"):
        for words, children in top.get(section, []):
            for procedure_words, body in children:
                procedures[name_of(procedure_words[0])] = body
    bursts = {name_of(words[1]): children for words, children in top["PatternBurst"]}
    patterns = {name_of(words[1]): children for words, children in top["Pattern"]}
    exec_burst = [name_of(words[1]) for words, children in top["PatternExec"][0][1] if words[0] == "PatternBurst"][0]
    order = []
    for words, children in bursts[exec_burst]:
        if words[0] == "PatList":
            order = [name_of(item_words[0]) for item_words, none in children]

    state = {}
    input_set = set(inputs)

    def cycle():
        drive = []
        for name in inputs:
            code = state.get(name)
            if code is None:
                fail(f"STIL leaves {name} without a waveform")
            drive.append(code)
        expect = []
        for name in outputs:
            code = state.get(name, "X")
            expect.append({"L": "0", "H": "1", "X": "X"}[code])
        return "".join(drive), "".join(expect)

    def assign(words, parameters):
        target = members(words[0])
        characters = data_characters(words[2:])
        if len(characters) != len(target):
            fail(f"STIL assigns {len(characters)} values to {len(target)} signals of {words[0]}")
        used = False
        for signal, character in zip(target, characters):
            if character == "#":
                stream = parameters.get(signal)
                if not stream:
                    fail(f"STIL runs out of data for {signal}")
                character = stream.pop(0)
                used = True
            if signal in input_set and character not in "01P":
                fail(f"STIL drives {signal} with {character}")
            if signal not in input_set and character not in "LHX":
                fail(f"STIL expects {character} on {signal}")
            state[signal] = character
        return used

    def run(statements, parameters, where):
        for words, children in statements:
            if words and len(words) > 2 and words[1] == ":":
                words = words[2:]
            keyword = words[0] if words else ""
            if keyword == "W":
                if name_of(words[1]) not in tables:
                    fail(f"STIL uses an unknown waveform table {words[1]}")
            elif keyword == "C":
                for assignment, none in children:
                    assign(assignment, parameters)
            elif keyword == "V":
                for assignment, none in children:
                    assign(assignment, parameters)
                yield cycle() + (where,)
            elif keyword == "Shift":
                while True:
                    consumed = False
                    for vector_words, vector in children:
                        if not any(parameters.get(signal) for signal in parameters):
                            break
                        for assignment, none in vector:
                            consumed = assign(assignment, parameters) or consumed
                        yield cycle() + (where + " Shift",)
                    if not consumed or not any(parameters.values()):
                        break
            elif keyword in ("Call", "Macro"):
                name = name_of(words[1])
                if name not in procedures:
                    fail(f"STIL calls an unknown procedure {name}")
                passed = {}
                for assignment, none in children or []:
                    target = members(assignment[0])
                    characters = data_characters(assignment[2:])
                    for i, character in enumerate(characters):
                        passed.setdefault(target[i % len(target)], []).append(character)
                yield from run(procedures[name], passed, f"{where}, {keyword} {name}")
                left = [signal for signal, stream in passed.items() if stream]
                if left:
                    fail(f"STIL {keyword} {name} in {where} leaves data of {left[0]} unused")
            else:
                fail(f"STIL statement {keyword} is not read here")

    for name in order:
        yield from run(patterns[name], {}, f"Pattern {name}")
