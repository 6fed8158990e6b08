"""Reader for the flat structural Verilog that synthesis and placement write."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},.;:=])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"wire", "input", "output", "inout", "supply0", "supply1", "tri", "reg"}


class ParseError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ParseError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


def split_statements(text, path):
    statement = []
    for kind, value, line in tokens(text, path):
        if value == ";" and kind == "punct":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value, line)]
        else:
            statement.append((kind, value, line))
    if statement:
        raise ParseError(f"{path}:{statement[0][2]}: statement without a semicolon")


def name_of(token):
    kind, value, _ = token
    if kind == "escaped":
        return value[1:]
    return value


def parse_bits(parts, module, line, path):
    """Expand a connection expression to a list of bit names, most significant first."""
    bits = []
    position = 0

    def fail(message):
        raise ParseError(f"{path}:{line}: {message}")

    def one():
        nonlocal position
        if position >= len(parts):
            fail("connection ends early")
        kind, value, _ = parts[position]
        if value == "{":
            position += 1
            items = []
            while True:
                items.extend(one())
                if parts[position][1] == ",":
                    position += 1
                    continue
                if parts[position][1] == "}":
                    position += 1
                    return items
                fail(f"unexpected {parts[position][1]!r} in a concatenation")
        if kind == "number":
            position += 1
            return constant_bits(value, fail)
        if kind in ("name", "escaped"):
            base = name_of(parts[position])
            position += 1
            if position < len(parts) and parts[position][1] == "[":
                high = int(parts[position + 1][1])
                if parts[position + 2][1] == "]":
                    position += 3
                    return [f"{base}[{high}]"]
                if parts[position + 2][1] == ":" and parts[position + 4][1] == "]":
                    low = int(parts[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{base}[{index}]" for index in range(high, low + step, step)]
                fail("unreadable part select")
            width = module.widths.get(base)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            return [base]
        fail(f"unexpected {value!r} in a connection")

    while position < len(parts):
        bits.extend(one())
        if position < len(parts):
            fail(f"unexpected {parts[position][1]!r} after a connection")
    return bits


def constant_bits(text, fail):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        if text.isdigit():
            return ["1'b" + bit for bit in format(int(text), "032b")]
        fail(f"unreadable constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if d == "x" else "zzzz" if d in "z?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        binary = "".join("xxx" if d == "x" else "zzz" if d in "z?" else format(int(d, 8), "03b") for d in digits)
    else:
        binary = format(int(digits), "b")
    binary = binary.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in binary]


def parse_range(parts):
    if len(parts) >= 5 and parts[0][1] == "[" and parts[2][1] == ":" and parts[4][1] == "]":
        return (int(parts[1][1]), int(parts[3][1])), parts[5:]
    return None, parts


def read(path, modules=None):
    """Read every module of a netlist into a dictionary of Module objects."""
    modules = {} if modules is None else modules
    text = open(path).read()
    module = None
    for statement in split_statements(text, path):
        if not statement:
            continue
        kind, word, line = statement[0]
        if word == "module" and kind == "name":
            module = Module(name_of(statement[1]))
            module.ports = [name_of(t) for t in statement[2:] if t[0] in ("name", "escaped")]
            modules[module.name] = module
            continue
        if module is None:
            raise ParseError(f"{path}:{line}: text outside a module")
        if word == "endmodule":
            module = None
            continue
        if word in DECLARATIONS:
            width, rest = parse_range(statement[1:])
            for token in rest:
                if token[0] in ("name", "escaped"):
                    name = name_of(token)
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
            continue
        if word == "assign":
            equals = next(i for i, t in enumerate(statement) if t[1] == "=")
            left = parse_bits(statement[1:equals], module, line, path)
            right = parse_bits(statement[equals + 1:], module, line, path)
            if len(left) != len(right):
                raise ParseError(f"{path}:{line}: assign of unequal widths")
            module.assigns.extend(zip(left, right))
            continue
        if kind in ("name", "escaped") and statement[1][0] in ("name", "escaped"):
            cell = name_of(statement[0])
            name = name_of(statement[1])
            body = statement[2:]
            if not body or body[0][1] != "(" or body[-1][1] != ")":
                raise ParseError(f"{path}:{line}: unreadable instance {name}")
            pins = {}
            position = 1
            while position < len(body) - 1:
                if body[position][1] == ",":
                    position += 1
                    continue
                if body[position][1] != "." or body[position + 2][1] != "(":
                    raise ParseError(f"{path}:{line}: instance {name} without named connections")
                pin = name_of(body[position + 1])
                depth = 0
                start = position + 3
                end = start
                while True:
                    value = body[end][1]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = parse_bits(body[start:end], module, line, path) if end > start else []
                position = end + 1
            module.instances.append(Instance(cell, name, pins))
            continue
        raise ParseError(f"{path}:{line}: unreadable statement beginning {word!r}")
    if module is not None:
        raise ParseError(f"{path}: module {module.name} has no endmodule")
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def output_pins_of_models(paths):
    """Output pin names of every cell model, read from behavioural Verilog."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*(?:module|primitive)\s+(\w+)(.*?)^\s*end(?:module|primitive)", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([^;]*);", match.group(2)):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs
