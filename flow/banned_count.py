#!/usr/bin/env python3
"""Count the instances of banned masters in a structural netlist or an OpenROAD database."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, default_lefs, read_lefs, read_text  # noqa: E402

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "integer"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d[\d_.]*)
  | (?P<mark>\S)
""", re.S | re.X)
NAME = re.compile(r"[A-Za-z_][\w$]*")


def read_banned(path):
    banned = set()
    for number, line in enumerate(read_text(path, "banned list").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        # a pattern would match no master and let every banned cell through
        if len(words) != 1 or not NAME.fullmatch(words[0]):
            raise Unreadable(f"{path} line {number}: expected one master name, read {line.strip()!r}")
        banned.add(words[0])
    if not banned:
        raise Unreadable(f"{path} lists no master")
    return banned


def check_known(banned, known, path, where):
    unknown = sorted(banned - known)
    if unknown:
        raise Unreadable(f"{path} names masters absent from {where}: {', '.join(unknown[:5])}")


# structural netlist

def tokens_of(path):
    text = read_text(path, "netlist")
    found = []
    line = 1
    for match in TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind == "escaped":
            found.append(("name", value[1:], line, True))
        elif kind not in ("space", "comment", "attribute", "directive"):
            found.append((kind, value, line, False))
        line += value.count("\n")
    if not found:
        raise Unreadable(f"netlist {path} is empty")
    return found


def closing(statement, position, opening, close):
    depth = 0
    for index in range(position, len(statement)):
        value = statement[index][1]
        if value == opening:
            depth += 1
        elif value == close:
            depth -= 1
            if depth == 0:
                return index
    return None


def instance_of(statement):
    """The master and the number of instances of one instance statement, or None."""
    if len(statement) < 4 or statement[0][0] != "name":
        return None
    position = 1
    if statement[position][1] == "#":
        end = closing(statement, position + 1, "(", ")")
        if end is None:
            return None
        position = end + 1
    if position >= len(statement) or statement[position][0] != "name":
        return None
    position += 1
    count = 1
    if position < len(statement) and statement[position][1] == "[":
        words = [token[1] for token in statement[position:position + 5]]
        if len(words) < 5 or words[2] != ":" or words[4] != "]" or not (words[1].isdigit() and words[3].isdigit()):
            return None
        count = abs(int(words[1]) - int(words[3])) + 1
        position += 5
    if position >= len(statement) or statement[position][1] != "(":
        return None
    if closing(statement, position, "(", ")") != len(statement) - 1:
        return None
    return statement[0][1], count


def keyword(token, word):
    return token[1] == word and not token[3]


def read_netlist(path):
    """Each module's instances as a counter of masters."""
    tokens = tokens_of(path)
    modules = {}
    position = 0
    while position < len(tokens):
        kind, value, line, _ = tokens[position]
        if not keyword(tokens[position], "module"):
            raise Unreadable(f"netlist {path} line {line}: {value!r} outside any module")
        if position + 1 >= len(tokens) or tokens[position + 1][0] != "name":
            raise Unreadable(f"netlist {path} line {line}: module without a name")
        name = tokens[position + 1][1]
        if name in modules:
            raise Unreadable(f"netlist {path} line {line}: module {name} defined twice")
        instances = modules[name] = Counter()
        position += 2
        statement, header = [], True
        while True:
            if position >= len(tokens):
                raise Unreadable(f"netlist {path}: module {name} has no endmodule")
            token = tokens[position]
            position += 1
            if keyword(token, "endmodule") and not statement:
                break
            if token[1] != ";" or token[0] != "mark":
                statement.append(token)
                continue
            if header:
                header = False
            elif statement and not (statement[0][1] in DECLARATIONS and not statement[0][3]):
                found = instance_of(statement)
                if found is None:
                    text = " ".join(token[1] for token in statement[:6])
                    raise Unreadable(f"netlist {path} line {statement[0][2]}: cannot read {text} ...")
                instances[found[0]] += found[1]
            statement = []
        if header:
            raise Unreadable(f"netlist {path}: module {name} has no port list")
    if not modules:
        raise Unreadable(f"netlist {path} holds no module")
    return modules


def netlist_counts(path, top):
    modules = read_netlist(path)
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = sorted(set(modules) - used)
        if len(tops) != 1:
            raise Unreadable(f"netlist {path} has {len(tops)} top modules ({', '.join(tops[:5])}), name one with --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"netlist {path} has no module {top}")
    flat = {}

    def flatten(module, path_so_far):
        if module in path_so_far:
            raise Unreadable(f"netlist {path}: module {module} instantiates itself")
        if module not in flat:
            cells = Counter()
            for master, count in modules[module].items():
                if master in modules:
                    for leaf, number in flatten(master, path_so_far | {module}).items():
                        cells[leaf] += number * count
                else:
                    cells[master] += count
            flat[module] = cells
        return flat[module]

    cells = flatten(top, frozenset())
    if not cells:
        raise Unreadable(f"netlist {path}: module {top} holds no cell")
    return f"netlist {path}, top {top}", cells


# database

def database_counts(path):
    try:
        import odb
    except ImportError:
        raise Unreadable("a database needs OpenROAD's Python: openroad -python -no_init -exit flow/banned_count.py ...")
    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    # read_db aborts the process on a file that is no database, so its magic is checked first
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            raise Unreadable(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise Unreadable(f"cannot read database {path}: {error}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise Unreadable(f"{path} holds no block")
    known = {master.getName() for library in database.getLibs() for master in library.getMasters()}
    cells = Counter(instance.getMaster().getName() for instance in block.getInsts())
    if not cells:
        raise Unreadable(f"database {path} holds no instance")
    return f"database {path}, block {block.getName()}", cells, known


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned masters, one a line, # starts a comment")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="structural Verilog netlist")
    source.add_argument("--odb", help="OpenROAD database (run under openroad -python)")
    parser.add_argument("--top", help="top module of the netlist (default: the one module no other instantiates)")
    parser.add_argument("--lef", nargs="*", help="LEF files that hold every master of a netlist (default: the ASAP7 platform's)")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        if arguments.odb:
            described, cells, known = database_counts(arguments.odb)
            check_known(banned, known, arguments.banned, "the database's libraries")
        else:
            lefs = arguments.lef or default_lefs()
            check_known(banned, set(read_lefs(lefs)), arguments.banned, "the LEF files")
            described, cells = netlist_counts(arguments.netlist, arguments.top)
    except Unreadable as error:
        print(f"banned: cannot count, {error}")
        return 2

    found = {master: count for master, count in cells.items() if master in banned}
    for master, count in sorted(found.items()):
        print(f"  {master:<28}{count:>8}")
    total = sum(found.values())
    print(f"banned: {total} {'instance' if total == 1 else 'instances'} of {len(found)} of {len(banned)} banned masters among "
          f"{sum(cells.values())} instances in the {described}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
