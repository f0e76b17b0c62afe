import itertools
import re


class LibertyError(Exception):
    pass


# BOOLEAN EXPRESSIONS

# An expression is a tuple: ("var", name), ("const", 0|1), ("not", e),
# ("and", [e, ...]), ("or", [e, ...]) or ("xor", [e, e]).
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            if symbol not in "!'*&+|^()":
                raise LibertyError(f"unknown operator {symbol!r} in function {text!r}")
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def starts_operand(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def primary():
        token = take()
        if token == ("op", "!"):
            return ("not", primary())
        if token == ("op", "("):
            inner = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"missing ')' in function {text!r}")
            result = inner
        elif token[0] == "name":
            result = ("var", token[1])
        elif token[0] == "const":
            result = ("const", token[1])
        else:
            raise LibertyError(f"unexpected {token[1]!r} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    # Liberty precedence: inversion, then XOR, then AND, then OR
    def exclusive():
        terms = [primary()]
        while peek() == ("op", "^"):
            take()
            terms.append(primary())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", [result, term])
        return result

    def conjunction():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(exclusive())
            elif starts_operand(token):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    if not tokens:
        raise LibertyError("empty function")
    result = disjunction()
    if position != len(tokens):
        raise LibertyError(f"trailing {peek()[1]!r} in function {text!r}")
    return result


def variables(expression, found=None):
    found = [] if found is None else found
    kind = expression[0]
    if kind == "var":
        if expression[1] not in found:
            found.append(expression[1])
    elif kind == "not":
        variables(expression[1], found)
    elif kind in ("and", "or", "xor"):
        for term in expression[1]:
            variables(term, found)
    return found


def evaluate(expression, values):
    # values are 0, 1 or None for X
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return expression[1]
    if kind == "not":
        value = evaluate(expression[1], values)
        return None if value is None else 1 - value
    terms = [evaluate(term, values) for term in expression[1]]
    if kind == "and":
        if 0 in terms:
            return 0
        return None if None in terms else 1
    if kind == "or":
        if 1 in terms:
            return 1
        return None if None in terms else 0
    if None in terms:
        return None
    return terms[0] ^ terms[1]


def truth_table(expression, names):
    """Bit r of the result is the value for row r, where bit i of r is names[i]."""
    rows = 1 << len(names)
    full = (1 << rows) - 1
    masks = {}
    for index, name in enumerate(names):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks[name] = mask

    def walk(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in masks:
                raise LibertyError(f"function uses unknown pin {node[1]}")
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~walk(node[1])
        terms = [walk(term) for term in node[1]]
        result = terms[0]
        for term in terms[1:]:
            if kind == "and":
                result &= term
            elif kind == "or":
                result |= term
            else:
                result ^= term
        return result

    return walk(expression)


def sum_of_products(table, names, care):
    """Small Quine-McCluskey cover of the rows in care (bit masks as in truth_table)."""
    count = len(names)
    rows = 1 << count
    ones = [row for row in range(rows) if table >> row & 1 and care >> row & 1]
    free = [row for row in range(rows) if not care >> row & 1]
    if not ones:
        return ("const", 0)
    if all(table >> row & 1 or not care >> row & 1 for row in range(rows)):
        return ("const", 1)

    # prime implicants as (value, mask of fixed bits)
    current = {(row, rows - 1) for row in ones + free}
    primes = set()
    while current:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(current), 2):
            if first[1] != second[1]:
                continue
            difference = first[0] ^ second[0]
            if difference and not difference & (difference - 1):
                merged.add((first[0] & ~difference, first[1] & ~difference))
                used.add(first)
                used.add(second)
        primes |= current - used
        current = merged

    def covers(implicant, row):
        return row & implicant[1] == implicant[0]

    remaining = set(ones)
    chosen = []
    candidates = sorted(primes, key=lambda p: (-bin(rows - 1 & ~p[1]).count("1"), p))
    while remaining:
        best = max(candidates, key=lambda p: sum(covers(p, row) for row in remaining))
        chosen.append(best)
        remaining = {row for row in remaining if not covers(best, row)}

    products = []
    for value, mask in sorted(chosen, key=lambda p: (p[1], p[0])):
        literals = []
        for index, name in enumerate(names):
            if mask >> index & 1:
                literal = ("var", name)
                literals.append(literal if value >> index & 1 else ("not", literal))
        products.append(literals[0] if len(literals) == 1 else ("and", literals))
    return products[0] if len(products) == 1 else ("or", products)


# LIBERTY SYNTAX

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<symbol>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
""", re.VERBOSE | re.DOTALL)


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return re.sub(r"\\\r?\n", " ", text).strip()


def tokenize(text, path):
    tokens = []
    line = 1
    end = 0
    for match in TOKEN.finditer(text):
        if match.start() != end:
            raise LibertyError(f"{path}:{line}: unreadable text {text[end:match.start()][:20]!r}")
        end = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            tokens.append(("newline", value, line))
        elif kind in ("word", "string", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    if end != len(text):
        raise LibertyError(f"{path}:{line}: unreadable text {text[end:end + 20]!r}")
    return tokens


def parse_liberty_text(text, path="liberty"):
    tokens = tokenize(text, path)
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1

    def expect(value):
        nonlocal position
        skip_newlines()
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position][1] if position < len(tokens) else "end of file"
            line = tokens[min(position, len(tokens) - 1)][2]
            raise LibertyError(f"{path}:{line}: expected {value!r}, found {found!r}")
        position += 1

    def statements(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                raise LibertyError(f"{path}: group {group.kind} is not closed")
            kind, value, line = tokens[position]
            if value == "}":
                position += 1
                return
            if kind == "symbol" and value == ";":
                position += 1
                continue
            if kind not in ("word", "string"):
                raise LibertyError(f"{path}:{line}: unexpected {value!r}")
            name = value
            position += 1
            skip_newlines()
            separator = tokens[position][1] if position < len(tokens) else None
            if separator == ":":
                position += 1
                parts = []
                while position < len(tokens) and tokens[position][1] != ";" \
                        and tokens[position][0] != "newline" and tokens[position][1] != "}":
                    parts.append(tokens[position][1])
                    position += 1
                if position < len(tokens) and tokens[position][1] == ";":
                    position += 1
                group.attributes[name] = unquote(" ".join(parts))
            elif separator == "(":
                position += 1
                arguments = []
                parts = []
                while True:
                    skip_newlines()
                    if position >= len(tokens):
                        raise LibertyError(f"{path}:{line}: {name} ( is not closed")
                    token = tokens[position]
                    position += 1
                    if token[1] in (")", ","):
                        if parts:
                            arguments.append(unquote("".join(parts)))
                        parts = []
                        if token[1] == ")":
                            break
                    else:
                        parts.append(token[1])
                skip_newlines()
                if position < len(tokens) and tokens[position][1] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    statements(child)
                else:
                    if position < len(tokens) and tokens[position][1] == ";":
                        position += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise LibertyError(f"{path}:{line}: statement {name!r} has neither ':' nor '('")

    skip_newlines()
    kind, value, line = tokens[position]
    if value != "library":
        raise LibertyError(f"{path}:{line}: expected 'library', found {value!r}")
    position += 1
    expect("(")
    arguments = []
    while tokens[position][1] != ")":
        arguments.append(unquote(tokens[position][1]))
        position += 1
    position += 1
    expect("{")
    library = Group("library", arguments)
    statements(library)
    return library


# CELLS

def is_true(value):
    return str(value).strip('"').lower() == "true"


def parse_statetable(group, cell_name):
    """Reduce a statetable to a latch: enable and data expressions over its inputs."""
    if len(group.arguments) != 2:
        raise LibertyError(f"{cell_name}: statetable needs input and internal node lists")
    inputs = group.arguments[0].split()
    internals = group.arguments[1].split()
    if len(internals) != 1:
        raise LibertyError(f"{cell_name}: statetable with {len(internals)} internal nodes is not supported")
    text = group.attribute("table")
    if text is None:
        raise LibertyError(f"{cell_name}: statetable has no table")
    rows = []
    for row_text in text.split(","):
        fields = [part.split() for part in row_text.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise LibertyError(f"{cell_name}: statetable row {row_text.strip()!r} is not understood")
        for symbol in fields[0] + fields[1]:
            if symbol not in ("L", "H", "-"):
                raise LibertyError(f"{cell_name}: statetable input symbol {symbol!r} is not supported")
        if fields[2][0] not in ("L", "H", "N"):
            raise LibertyError(f"{cell_name}: statetable next-state symbol {fields[2][0]!r} is not supported")
        rows.append(fields)

    def matches(pattern, value):
        return pattern == "-" or (pattern == "H") == bool(value)

    count = len(inputs)
    enable_table = 0
    data_table = 0
    for combination in range(1 << count):
        values = [combination >> index & 1 for index in range(count)]
        outcomes = []
        for state in (0, 1):
            results = set()
            for row_inputs, row_state, row_next in rows:
                if all(matches(p, v) for p, v in zip(row_inputs, values)) and matches(row_state[0], state):
                    results.add(state if row_next[0] == "N" else int(row_next[0] == "H"))
            if len(results) != 1:
                raise LibertyError(f"{cell_name}: statetable gives {len(results)} next states for "
                                   f"{dict(zip(inputs, values))}, state {state}")
            outcomes.append(results.pop())
        if outcomes == [0, 1]:
            continue
        if outcomes[0] != outcomes[1]:
            raise LibertyError(f"{cell_name}: statetable toggles for {dict(zip(inputs, values))}")
        enable_table |= 1 << combination
        data_table |= outcomes[0] << combination
    full = (1 << (1 << count)) - 1
    enable = sum_of_products(enable_table, inputs, full)
    data = sum_of_products(data_table, inputs, enable_table)
    return {"node": internals[0], "inputs": inputs, "enable": enable, "data": data}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # pin -> input, output, inout
        self.order = []             # pins in Liberty order
        self.buses = {}             # bus -> bit pins, most significant first
        self.functions = {}         # output pin -> expression
        self.three_state = set()
        self.clock_pins = set()
        self.pad_pins = set()
        self.pad_cell = False
        self.ff = None
        self.latch = None
        self.statetable = None
        self.gate_clock = None
        self.gate_output = None
        self.kind = None

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin] == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin] == "output"]


def bus_bits(library, bus, cell_name):
    type_name = bus.attribute("bus_type")
    for group in library.children("type"):
        if group.arguments and group.arguments[0] == type_name:
            first = int(group.attribute("bit_from"))
            last = int(group.attribute("bit_to"))
            step = -1 if first > last else 1
            return [f"{bus.arguments[0]}[{index}]" for index in range(first, last + step, step)]
    raise LibertyError(f"{cell_name}: bus {bus.arguments[0]} has unknown bus_type {type_name}")


def read_pin(cell, group, direction=None):
    name = group.arguments[0]
    direction = group.attribute("direction", direction)
    if direction is None:
        raise LibertyError(f"{cell.name}: pin {name} has no direction")
    direction = direction.strip('"')
    if direction == "internal":
        return
    if direction not in ("input", "output", "inout"):
        raise LibertyError(f"{cell.name}: pin {name} has direction {direction}")
    if name not in cell.pins:
        cell.order.append(name)
    cell.pins[name] = direction
    if is_true(group.attribute("clock", "false")):
        cell.clock_pins.add(name)
    if is_true(group.attribute("is_pad", "false")):
        cell.pad_pins.add(name)
    if group.attribute("three_state") is not None:
        cell.three_state.add(name)
    function = group.attribute("function") or group.attribute("state_function")
    if function is not None:
        cell.functions[name] = parse_expression(function)
    if is_true(group.attribute("clock_gate_clock_pin", "false")):
        cell.gate_clock = name
    if is_true(group.attribute("clock_gate_out_pin", "false")):
        cell.gate_output = name


def read_cell(library, group):
    cell = Cell(group.arguments[0])
    cell.pad_cell = is_true(group.attribute("pad_cell", "false"))
    for child in group.groups:
        if child.kind == "pin":
            for name in child.arguments:
                single = Group("pin", [name])
                single.attributes = child.attributes
                read_pin(cell, single)
        elif child.kind == "bus":
            bits = bus_bits(library, child, cell.name)
            cell.buses[child.arguments[0]] = bits
            direction = child.attribute("direction")
            clock = child.attribute("clock")
            for bit in bits:
                single = Group("pin", [bit])
                single.attributes = {"direction": direction}
                if clock is not None:
                    single.attributes["clock"] = clock
                if child.attribute("is_pad") is not None:
                    single.attributes["is_pad"] = child.attribute("is_pad")
                read_pin(cell, single)
        elif child.kind == "ff":
            if cell.ff or cell.latch:
                raise LibertyError(f"{cell.name}: more than one storage group")
            clocked_on = child.attribute("clocked_on")
            next_state = child.attribute("next_state")
            if clocked_on is None or next_state is None:
                raise LibertyError(f"{cell.name}: ff without clocked_on or next_state")
            if child.attribute("clocked_on_also") is not None:
                raise LibertyError(f"{cell.name}: ff with clocked_on_also is not supported")
            cell.ff = {
                "state": child.arguments[0],
                "state_inverted": child.arguments[1] if len(child.arguments) > 1 else None,
                "next": parse_expression(next_state),
                "clocked_on": parse_expression(clocked_on),
                "clear": parse_expression(child.attribute("clear")) if child.attribute("clear") else None,
                "preset": parse_expression(child.attribute("preset")) if child.attribute("preset") else None,
            }
        elif child.kind == "latch":
            if cell.ff or cell.latch:
                raise LibertyError(f"{cell.name}: more than one storage group")
            enable = child.attribute("enable")
            data = child.attribute("data_in")
            if enable is None or data is None:
                raise LibertyError(f"{cell.name}: latch without enable or data_in")
            cell.latch = {
                "state": child.arguments[0],
                "state_inverted": child.arguments[1] if len(child.arguments) > 1 else None,
                "enable": parse_expression(enable),
                "data": parse_expression(data),
                "clear": parse_expression(child.attribute("clear")) if child.attribute("clear") else None,
                "preset": parse_expression(child.attribute("preset")) if child.attribute("preset") else None,
            }
        elif child.kind == "statetable":
            if cell.statetable:
                raise LibertyError(f"{cell.name}: more than one statetable")
            cell.statetable = parse_statetable(child, cell.name)
        elif child.kind in ("ff_bank", "latch_bank"):
            raise LibertyError(f"{cell.name}: {child.kind} is not supported")
    classify(cell, group)
    return cell


def classify(cell, group):
    outputs = cell.outputs()
    inputs = cell.inputs()
    if cell.pad_cell:
        signal_pins = [pin for pin in cell.order if pin not in cell.pad_pins]
        pads = [pin for pin in cell.order if pin in cell.pad_pins]
        if not cell.order:
            cell.kind = "power_pad"
        elif cell.three_state or any(cell.pins[pin] == "inout" for pin in cell.order) or len(pads) != 1:
            cell.kind = "unsupported_pad"
        elif cell.pins[pads[0]] == "input" and len(signal_pins) == 1 \
                and cell.functions.get(signal_pins[0]) == ("var", pads[0]):
            cell.kind = "pad_in"
        elif cell.pins[pads[0]] == "output" and len(signal_pins) == 1 \
                and cell.functions.get(pads[0]) == ("var", signal_pins[0]):
            cell.kind = "pad_out"
        else:
            cell.kind = "unsupported_pad"
        return
    if cell.three_state:
        cell.kind = "unsupported"
        return
    if any(cell.pins[pin] == "inout" for pin in cell.order):
        cell.kind = "unsupported"
        return
    if cell.ff:
        cell.kind = "ff"
    elif cell.latch:
        cell.kind = "latch"
    elif cell.statetable:
        cell.kind = "clock_gate" if group.attribute("clock_gating_integrated_cell") else "state_latch"
    elif not outputs:
        cell.kind = "passive"
    elif not any(pin in cell.functions for pin in outputs):
        cell.kind = "macro"
    elif not inputs:
        cell.kind = "tie"
    elif len(outputs) == 1:
        cell.kind = "comb"
    else:
        cell.kind = "multi"
    for pin in outputs:
        if cell.kind != "macro" and pin not in cell.functions:
            raise LibertyError(f"{cell.name}: output {pin} has no function")


def read_libraries(paths, library_cells=None):
    cells = {} if library_cells is None else library_cells
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            library = parse_liberty_text(handle.read(), str(path))
        for group in library.children("cell"):
            cell = read_cell(library, group)
            cells.setdefault(cell.name, cell)
    return cells
