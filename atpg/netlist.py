import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []        # port names as in the header
        self.ports = {}             # port -> (direction, bits most significant first)
        self.ranges = {}            # declared vector -> bit indices, most significant first
        self.instances = []         # (name, cell, {pin: [net bits]}, line)
        self.assigns = []           # (target bits, source bits)

    def port_bits(self):
        for port in self.port_order:
            if port not in self.ports:
                raise NetlistError(f"port {port} has no direction")
            direction, bits = self.ports[port]
            for bit in bits:
                yield bit, direction


def constant_bits(text):
    """Bits of a sized or unsized constant, most significant first, as '1'b0' style names."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        value = int(text)
        width = max(value.bit_length(), 1)
        digits = format(value, "b")
    else:
        width_text, base, digits = match.groups()
        digits = digits.replace("_", "").lower()
        base = base.lower()
        if base == "d":
            if any(c in "xz?" for c in digits):
                raise NetlistError(f"decimal constant {text} with x or z")
            digits = format(int(digits), "b")
        elif base in ("h", "o"):
            per = 4 if base == "h" else 3
            expanded = ""
            for c in digits:
                expanded += c * per if c in "xz?" else format(int(c, 16), "b").zfill(per)
            digits = expanded
        width = int(width_text) if width_text else len(digits)
    digits = digits.replace("?", "z")
    if len(digits) < width:
        pad = digits[0] if digits[0] in "xz" else "0"
        digits = pad * (width - len(digits)) + digits
    digits = digits[-width:]
    return [f"1'b{c}" for c in digits]


def parse_netlist(text, path="netlist"):
    tokens = []
    line = 1
    end = 0
    for match in TOKEN.finditer(text):
        if match.start() != end:
            raise NetlistError(f"{path}:{line}: unreadable text {text[end:match.start()][:30]!r}")
        end = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    if end != len(text):
        raise NetlistError(f"{path}:{line}: unreadable text {text[end:end + 30]!r}")

    position = 0
    count = len(tokens)

    def fail(message):
        token_line = tokens[min(position, count - 1)][2] if tokens else 0
        raise NetlistError(f"{path}:{token_line}: {message}")

    def peek(offset=0):
        index = position + offset
        return tokens[index][1] if index < count else None

    def take(expected=None):
        nonlocal position
        if position >= count:
            fail("unexpected end of file")
        kind, value, _ = tokens[position]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        position += 1
        return value

    def take_name():
        nonlocal position
        if position >= count or tokens[position][0] != "name":
            fail(f"expected a name, found {peek()!r}")
        position += 1
        return tokens[position - 1][1]

    def take_int():
        value = take()
        if not value.isdigit():
            fail(f"expected a number, found {value!r}")
        return int(value)

    def take_range():
        take("[")
        first = take_int()
        take(":")
        last = take_int()
        take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    module = None

    def vector_bits(name, indices):
        return [f"{name}[{index}]" for index in indices]

    def expression():
        """Bits of a connection or assign operand, most significant first."""
        token = tokens[position] if position < count else None
        if token is None:
            fail("unexpected end of file")
        if token[1] == "{":
            take("{")
            bits = []
            if peek() == "}":
                fail("empty concatenation")
            while True:
                if peek(1) == "{" and tokens[position][0] == "number":
                    repeat = take_int()
                    inner = expression()
                    bits.extend(inner * repeat)
                else:
                    bits.extend(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "number":
            take()
            return constant_bits(token[1])
        name = take_name()
        if peek() == "[":
            take("[")
            first = take_int()
            if peek() == ":":
                take(":")
                last = take_int()
                take("]")
                step = -1 if first > last else 1
                return vector_bits(name, range(first, last + step, step))
            take("]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            return vector_bits(name, module.ranges[name])
        return [name]

    def declaration(keyword):
        indices = None
        if peek() in ("wire", "reg", "logic"):
            take()
        if peek() == "signed":
            take()
        if peek() == "[":
            indices = take_range()
        while True:
            name = take_name()
            if indices is not None:
                module.ranges[name] = indices
            if keyword in DIRECTIONS:
                bits = vector_bits(name, indices) if indices is not None else [name]
                module.ports[name] = (keyword, bits)
            if peek() == ",":
                take(",")
                if peek() in DIRECTIONS:
                    return
                continue
            take(";")
            return

    while position < count:
        word = take()
        if word != "module":
            fail(f"expected 'module', found {word!r}")
        if module is not None:
            fail("more than one module: the netlist must be flat")
        module = Module(take_name())
        if peek() == "#":
            fail("module parameters are not supported")
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() in DIRECTIONS:
                    keyword = take()
                    if peek() in ("wire", "reg", "logic"):
                        take()
                    indices = take_range() if peek() == "[" else None
                    name = take_name()
                    if indices is not None:
                        module.ranges[name] = indices
                    module.ports[name] = (keyword, vector_bits(name, indices) if indices else [name])
                    module.port_order.append(name)
                else:
                    module.port_order.append(take_name())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while True:
            word = peek()
            if word is None:
                fail("missing endmodule")
            if word == "endmodule":
                take()
                break
            if word in DIRECTIONS or word in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                keyword = take()
                if keyword in ("supply0", "supply1", "tri"):
                    fail(f"{keyword} nets are not supported")
                declaration(keyword)
            elif word == "assign":
                take()
                while True:
                    target = expression()
                    take("=")
                    source = expression()
                    if len(target) != len(source):
                        fail(f"assign of {len(source)} bits to {len(target)} bits")
                    module.assigns.append((target, source))
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            else:
                instance_line = tokens[position][2]
                cell = take_name()
                if peek() == "#":
                    fail(f"parameters on instance of {cell} are not supported")
                name = take_name()
                take("(")
                connections = {}
                if peek() == ".":
                    while True:
                        take(".")
                        pin = take_name()
                        take("(")
                        if peek() == ")":
                            bits = []
                        else:
                            bits = expression()
                        take(")")
                        if pin in connections:
                            fail(f"pin {pin} of {name} is connected twice")
                        connections[pin] = bits
                        if peek() == ",":
                            take(",")
                            continue
                        break
                elif peek() != ")":
                    fail(f"instance {name} connects by position, which is not supported")
                take(")")
                take(";")
                module.instances.append((name, cell, connections, instance_line))
    if module is None:
        raise NetlistError(f"{path}: no module")
    return module


def read_netlist(path):
    with open(path, encoding="utf-8") as handle:
        return parse_netlist(handle.read(), str(path))
