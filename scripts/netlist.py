import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

# cells of the kit that carry no logic
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.header = ""
        self.instances = []
        self.assigns = []
        self.statements = []


class Instance:
    def __init__(self, master, name, connections, text):
        self.master = master
        self.name = name
        self.connections = connections
        self.text = text
        self.name_token = name
        self.raw = {}

    def statement(self):
        # an escaped name ends at white space, so every expression is closed by one
        pins = ", ".join(f".{pin}({text} )" for pin, text in self.raw.items())
        return f" {self.master} {self.name_token} ({pins});"


def statements(text, path):
    text = COMMENT.sub(" ", text)
    start = 0
    for match in TOKEN.finditer(text):
        if match.group() in (";", "endmodule"):
            yield text[start:match.end()]
            start = match.end()
    if text[start:].strip():
        raise NetlistError(f"{path}: text after the last statement: '{text[start:].strip()[:60]}'")


def tokens(statement):
    return [match.group() for match in TOKEN.finditer(statement)]


def parse_range(items, index, where):
    if index < len(items) and items[index] == "[":
        try:
            close = items.index("]", index)
            high, colon, low = items[index + 1:close]
            if colon != ":":
                raise ValueError
            return int(high), int(low), close + 1
        except ValueError:
            raise NetlistError(f"{where}: cannot read the range in '{' '.join(items[:8])}'") from None
    return None, None, index


def bits_of(module, name):
    name = plain_name(name)
    if name in module.widths and module.widths[name] is not None:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expression_bits(module, items, where):
    """bit-level net names of a connection or assign side, most significant first"""
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise NetlistError(f"{where}: unclosed concatenation")
        result = []
        depth = 0
        part = []
        for item in items[1:-1]:
            if item == "{":
                depth += 1
            elif item == "}":
                depth -= 1
            if item == "," and depth == 0:
                result.extend(expression_bits(module, part, where))
                part = []
            else:
                part.append(item)
        result.extend(expression_bits(module, part, where))
        return result
    if "'" in items[0] and len(items) == 1:
        size, value = items[0].split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base != "b" or not size or int(size) != len(digits):
            raise NetlistError(f"{where}: cannot read the constant {items[0]}")
        return [f"1'b{digit}" for digit in digits]
    name = plain_name(items[0])
    if len(items) == 1:
        return bits_of(module, name)
    if len(items) == 4 and items[1] == "[" and items[3] == "]" and items[2].isdigit():
        return [f"{name}[{items[2]}]"]
    if len(items) == 6 and items[1] == "[" and items[3] == ":" and items[5] == "]":
        high, low = int(items[2]), int(items[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise NetlistError(f"{where}: cannot read the expression '{' '.join(items)}'")


def read(path):
    """modules of a structural netlist, by name"""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    modules = {}
    module = None
    for statement in statements(path.read_text(), path):
        items = tokens(statement)
        if not items:
            continue
        keyword = items[0]
        where = f"{path}: {module.name if module else 'outside a module'}"
        if keyword == "module":
            if module is not None:
                raise NetlistError(f"{where}: module inside a module")
            module = Module(plain_name(items[1]))
            module.header = statement
            if "(" in items:
                inside = items[items.index("(") + 1:items.index(")")]
                module.port_order = [plain_name(item) for item in inside if item != ","]
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: '{statement.strip()[:60]}'")
        if keyword == "endmodule":
            modules[module.name] = module
            module = None
            continue
        module.statements.append(statement)
        if keyword in DECLARATIONS:
            high, low, index = parse_range(items, 1, where)
            names = [plain_name(item) for item in items[index:-1] if item != ","]
            if not names or items[-1] != ";":
                raise NetlistError(f"{where}: cannot read '{statement.strip()[:60]}'")
            for name in names:
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = keyword
                if name not in module.widths or high is not None:
                    module.widths[name] = (high, low) if high is not None else None
            continue
        if keyword == "assign":
            if "=" not in items or items[-1] != ";":
                raise NetlistError(f"{where}: cannot read '{statement.strip()[:60]}'")
            equal = items.index("=")
            left = expression_bits(module, items[1:equal], where)
            right = expression_bits(module, items[equal + 1:-1], where)
            if len(left) != len(right):
                raise NetlistError(f"{where}: widths differ in '{statement.strip()[:60]}'")
            module.assigns.extend(zip(left, right))
            continue
        instance = parse_instance(module, items, statement, where)
        instance.index = len(module.statements) - 1
        module.instances.append(instance)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def parse_instance(module, items, statement, where):
    if len(items) < 4 or items[2] != "(" or items[-1] != ";" or items[-2] != ")":
        raise NetlistError(f"{where}: cannot read '{statement.strip()[:80]}'")
    master, name = items[0], plain_name(items[1])
    body = items[3:-2]
    connections = {}
    raw = {}
    index = 0
    while index < len(body):
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise NetlistError(f"{where}: cannot read the pins of {name}")
        pin = plain_name(body[index + 1])
        depth = 0
        end = index + 2
        while True:
            if end >= len(body):
                raise NetlistError(f"{where}: unclosed pin {pin} of {name}")
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[pin] = expression_bits(module, body[index + 3:end], f"{where}, {name}.{pin}")
        raw[pin] = " ".join(body[index + 3:end])
        index = end + 1
        if index < len(body):
            if body[index] != ",":
                raise NetlistError(f"{where}: cannot read the pins of {name}")
            index += 1
    instance = Instance(master, name, connections, statement)
    instance.name_token = items[1]
    instance.raw = raw
    return instance


def module_text(module, keep=lambda instance: True, extra=()):
    """the module again, without the instances that keep refuses, and with extra statements"""
    dropped = {instance.index for instance in module.instances if not keep(instance)}
    lines = [module.header.strip()]
    lines.extend(statement.strip() for index, statement in enumerate(module.statements) if index not in dropped)
    lines.extend(extra)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
