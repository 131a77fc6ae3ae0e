import re
from dataclasses import dataclass, field
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "parameter", "localparam", "defparam", "genvar", "integer")


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)
    spans: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def plain(name):
    """An identifier or bit select without escapes or spaces, as used for matching."""
    return re.sub(r"\s+", "", name.replace("\\", ""))


def mask(text):
    # Comments and attributes become blanks of the same length, so offsets found in the
    # masked text still point into the original.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", blank, text, flags=re.S)


def closing(text, position):
    """The offset of the parenthesis that closes an expression, skipping escaped names."""
    depth = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            if depth == 0:
                return position
            depth -= 1
        position += 1
    raise ValueError("unbalanced parentheses")


def statements(text, start, end):
    """The statements between two offsets, each with its offset, split at semicolons
    outside escaped names."""
    position = start
    begin = start
    while position < end:
        char = text[position]
        if char == "\\":
            while position < end and not text[position].isspace():
                position += 1
            continue
        if char == ";":
            yield begin, text[begin:position]
            begin = position + 1
        position += 1
    if text[begin:end].strip():
        yield begin, text[begin:end]


def declared_names(body):
    body = re.sub(r"^\s*\w+\s*(?:\b(?:wire|reg|logic|signed)\b\s*)*(?:\[[^\]]*\]\s*)?", "", body)
    return [plain(name) for name in re.findall(IDENTIFIER, body)]


def read_netlist(path):
    text = Path(path).read_text()
    masked = mask(text)
    modules = {}
    header = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(\((?:.*?)\))?\s*;", re.S)
    instance = re.compile(r"\s*(" + IDENTIFIER + r")\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(" + IDENTIFIER + r")\s*\(", re.S)
    pin = re.compile(r"\s*,?\s*\.(\w+)\s*\(")
    position = 0
    while True:
        match = header.search(masked, position)
        if not match:
            break
        end = masked.find("endmodule", match.end())
        if end < 0:
            raise ValueError(f"module {match.group(1)} has no endmodule")
        module = Module(plain(match.group(1)))
        modules[module.name] = module
        position = end + len("endmodule")
        for offset, body in statements(masked, match.end(), end):
            stripped = body.strip()
            if not stripped:
                continue
            keyword = re.match(r"\w+", stripped)
            keyword = keyword.group(0) if keyword else ""
            if keyword in ("input", "output", "inout"):
                for name in declared_names(stripped):
                    module.ports[name] = keyword
                continue
            if keyword in DECLARATIONS:
                continue
            if keyword == "assign":
                left, _, right = stripped[len("assign"):].partition("=")
                module.assigns.append((plain(left), plain(right)))
                continue
            found = instance.match(body)
            if not found:
                raise ValueError(f"cannot read '{stripped[:80]}' in module {module.name}")
            cell = Instance(plain(found.group(1)), plain(found.group(2)))
            cursor = offset + found.end()
            while True:
                connection = pin.match(masked, cursor)
                if not connection:
                    break
                first = connection.end()
                last = closing(masked, first)
                expression = masked[first:last]
                if expression.strip():
                    cell.pins[connection.group(1)] = plain(expression)
                    cell.spans[connection.group(1)] = (first, last)
                cursor = last + 1
            module.instances.append(cell)
    if not modules:
        raise ValueError(f"no module in {path}")
    return text, modules


def cell_masters(modules):
    """Masters that the netlist instantiates but does not define, with their counts."""
    counts = {}
    for module in modules.values():
        for cell in module.instances:
            if cell.master not in modules:
                counts[cell.master] = counts.get(cell.master, 0) + 1
    return counts


def top_modules(modules):
    used = {cell.master for module in modules.values() for cell in module.instances}
    return [name for name in modules if name not in used]
