#!/usr/bin/env python3
"""Hold a placed MAMEY-TEX layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
OUTLINE_TOLERANCE = 0.001
MACRO = "fakeram_256x64"
ROW_ORIENTATIONS = ["FN", "N", "FN", "N"]
MIN_CHANNEL = 10.0
MIN_HALO = 1.0
MOUTH_DEPTH = 5.0
CLOCK_CENTRE_TOLERANCE = 0.05
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"
CHAINS = 9
RING_CHAIN = 8
CLOCKS = ("core_clk", "ring_clk")
RESET_PORTS = ("core_rst_n", "ring_rst_n")
SIDES = [
    ("north", re.compile(r"tex_|core_clk$")),
    ("south", re.compile(r"smp_")),
    ("west", re.compile(r"ring_|core_rst_n$|test_mode$|scan_en$|scan_in|scan_out")),
]
CHECKS = ["outline", "aspect", "utilization", "macros", "channels", "keepouts", "pins", "layers", "supply", "scan"]


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, what):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {what} {path}: {error.strerror}")


# library exchange format

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        tokens = re.sub(r"#[^\n]*", "", read_text(path, "LEF")).split()
        position = 0
        master = pin = None
        while position < len(tokens):
            word = tokens[position]
            if word == "MACRO":
                master = masters.setdefault(tokens[position + 1], Master(tokens[position + 1]))
                pin = None
                position += 2
                continue
            if master is None:
                position += 1
                continue
            if word == "CLASS" and pin is None:
                master.kind = tokens[position + 1]
            elif word == "SIZE":
                master.width, master.height = float(tokens[position + 1]), float(tokens[position + 3])
            elif word == "PIN":
                pin = master.pins.setdefault(tokens[position + 1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif word == "DIRECTION" and pin is not None:
                pin["direction"] = tokens[position + 1]
            elif word == "USE" and pin is not None:
                pin["use"] = tokens[position + 1]
            elif word == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in tokens[position + 1:position + 5]))
                position += 5
                continue
            elif word == "OBS":
                pin = None
            elif word == "END" and position + 1 < len(tokens):
                if pin is not None and tokens[position + 1] in master.pins and master.pins[tokens[position + 1]] is pin:
                    pin = None
                elif tokens[position + 1] == master.name:
                    master = pin = None
            position += 1
    return masters


def signal_pins(master, direction=None):
    return [name for name, pin in master.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and (direction is None or pin["direction"] == direction)]


def is_flop(master):
    return master.kind.startswith("CORE") and "CLK" in master.pins and ("QN" in master.pins or "Q" in master.pins)


def is_clock_gate(master):
    return "GCLK" in master.pins and "CLK" in master.pins


def is_transparent(master):
    """A buffer or an inverter: one signal input, one signal output, no state."""
    return (master.kind.startswith("CORE") and not is_flop(master) and not is_clock_gate(master)
            and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1)


# design exchange format

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = {}
        self.nets = {}


def statements(tokens, start, section):
    """The statements of a DEF section, each a list of tokens without its closing semicolon."""
    found, current = [], []
    position = start
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == section and not current:
            return found, position + 2
        if word == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(word)
        position += 1
    raise Unreadable(f"DEF section {section} has no END")


def numbers(words, start, count):
    try:
        return [float(value) for value in words[start:start + count]]
    except (ValueError, IndexError):
        raise Unreadable(f"DEF: expected {count} numbers after {' '.join(words[:start])}")


def read_def(path):
    text = read_text(path, "DEF")
    tokens = re.sub(r"(?m)^\s*#.*$", "", text).replace(";", " ; ").split()
    layout = Layout()
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS" and tokens[position + 1:position + 3] == ["DISTANCE", "MICRONS"]:
            layout.units = float(tokens[position + 3])
            position += 4
        elif word == "DIEAREA":
            end = tokens.index(";", position)
            values = [float(value) for value in tokens[position + 1:end] if value not in "()"]
            xs, ys = values[0::2], values[1::2]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
            position = end + 1
        elif word == "ROW":
            end = tokens.index(";", position)
            words = tokens[position:end]
            x, y = numbers(words, 3, 2)
            count_x, count_y, step_x, step_y = 1.0, 1.0, 0.0, 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = numbers(words, at + 1, 1)[0], numbers(words, at + 3, 1)[0]
                if "STEP" in words:
                    step_x, step_y = numbers(words, words.index("STEP") + 1, 2)
            layout.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            position = end + 1
        elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and tokens[position + 2] == ";":
            found, position = statements(tokens, position + 3, word)
            {"COMPONENTS": read_components, "PINS": read_pins, "BLOCKAGES": read_blockages,
             "SPECIALNETS": read_special, "NETS": read_nets}[word](layout, found)
        else:
            position += 1
    if layout.die is None:
        raise Unreadable(f"DEF {path} has no DIEAREA")
    return layout


def read_components(layout, found):
    for words in found:
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"DEF: cannot read component {' '.join(words[:4])}")
        component = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                component["status"] = word
                component["at"] = tuple(numbers(words, index + 2, 2))
                component["orient"] = words[index + 5]
            elif word == "HALO" and words[index - 1] == "+":
                offset = index + 2 if words[index + 1] == "SOFT" else index + 1
                component["halo"] = numbers(words, offset, 4)
        layout.components[unescape(words[1])] = component


def read_pins(layout, found):
    for words in found:
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "rect": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if words[index - 1] != "+" and index > 2:
                continue
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                values = [value for value in words[index + 2:index + 12] if value not in "()"]
                pin["rect"] = [float(value) for value in values[:4]]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = tuple(numbers(words, index + 2, 2))
                pin["orient"] = words[index + 5]
        layout.pins[unescape(words[1])] = pin


def read_blockages(layout, found):
    for words in found:
        if len(words) < 2 or words[1] != "PLACEMENT":
            continue
        rects = [numbers(words, index + 2, 2) + numbers(words, index + 6, 2)
                 for index, word in enumerate(words) if word == "RECT"]
        layout.blockages.extend(rects)


def read_special(layout, found):
    for words in found:
        name = unescape(words[1])
        net = layout.special.setdefault(name, {"use": None, "layers": set()})
        for index, word in enumerate(words):
            if word == "USE" and words[index - 1] == "+":
                net["use"] = words[index + 1]
            elif word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON") and index + 1 < len(words):
                net["layers"].add(words[index + 1])


def read_nets(layout, found):
    for words in found:
        name = unescape(words[1])
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index = words.index(")", index) + 1
        layout.nets[name] = pins


# geometry

def placed_box(layout, component, master):
    x, y = (value / layout.units for value in component["at"])
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, orient, width, height):
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


def pin_sides(master, orient):
    """The edges of the placed macro that its signal pins lie on."""
    rotated = orient in ("E", "W", "FE", "FW")
    width, height = (master.height, master.width) if rotated else (master.width, master.height)
    sides = set()
    for name in signal_pins(master):
        for x1, y1, x2, y2 in master.pins[name]["rects"]:
            x, y = transform(((x1 + x2) / 2, (y1 + y2) / 2), orient, master.width, master.height)
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            sides.add(min(distances, key=distances.get))
    return sides


def gap(first, second):
    return max(0.0, second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def row_boxes(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise Unreadable(f"no SITE {site} in the LEF files, so the rows have no size")
        width, height = sites[site]
        x, y = x / layout.units, y / layout.units
        span_x = (count_x - 1) * step_x / layout.units + width
        span_y = (count_y - 1) * step_y / layout.units + height
        boxes.append((x, y, x + span_x, y + span_y))
    return boxes


def read_sites(paths):
    sites = {}
    for path in paths:
        for name, body in re.findall(r"(?ms)^\s*SITE\s+(\S+)(.*?)END\s+\1", read_text(path, "LEF")):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


# structural netlist

def netlist_area(path, masters, top):
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "netlist"), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)(\s*\[[^\]]*\])?\s*\(", statement, re.S)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "parameter", "localparam"):
                instances.append(unescape(match.group(1)))
        modules[unescape(name)] = instances
    if top not in modules:
        raise Unreadable(f"netlist {path} has no module {top}")
    cell_area, macro_area, unknown = 0.0, 0.0, set()

    def add(module, depth):
        nonlocal cell_area, macro_area
        if depth > 64:
            raise Unreadable(f"netlist {path}: module hierarchy too deep at {module}")
        for master in modules[module]:
            if master in modules:
                add(master, depth + 1)
            elif master in masters:
                area = masters[master].width * masters[master].height
                if masters[master].kind.startswith("BLOCK"):
                    macro_area += area
                else:
                    cell_area += area
            else:
                unknown.add(master)

    add(top, 0)
    if unknown:
        raise Unreadable(f"netlist {path}: no LEF size for {', '.join(sorted(unknown)[:5])}")
    return cell_area, macro_area


# flow settings

def routing_settings(paths):
    found = []
    for path in paths:
        text = read_text(path, "flow settings")
        for low, high in re.findall(r"set_routing_layers\b[^\n]*?-signal\s+\{?\s*(M\d+)\s*-\s*(M\d+)", text):
            found.append((path, low, high))
        low = re.search(r"(?m)^\s*(?:export\s+)?MIN_ROUTING_LAYER\s*[:?]?=\s*(M\d+)", text)
        high = re.search(r"(?m)^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(M\d+)", text)
        if low or high:
            found.append((path, low.group(1) if low else None, high.group(1) if high else None))
    return found


# checks

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, measured):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {measured}")


def listing(problems, most=8):
    shown = "; ".join(problems[:most])
    return shown + (f"; and {len(problems) - most} more" if len(problems) > most else "")


def macros_of(layout, masters):
    found = []
    for name, component in layout.components.items():
        if component["master"] != MACRO:
            continue
        if component["at"] is None:
            raise Unreadable(f"macro {name} is not placed")
        numbers_in_name = re.findall(r"\d+", name)
        bank = int(numbers_in_name[-1]) if numbers_in_name else None
        found.append({"name": name, "bank": bank, "orient": component["orient"],
                      "box": placed_box(layout, component, masters[MACRO]), "halo": component["halo"]})
    return found


def macro_rows(macros):
    rows = {}
    for macro in macros:
        rows.setdefault(round(macro["box"][1], 3), []).append(macro)
    return [sorted(rows[y], key=lambda macro: macro["box"][0]) for y in sorted(rows, reverse=True)]


def core_box(layout, masters, sites):
    boxes = row_boxes(layout, sites)
    if not boxes:
        raise Unreadable("DEF has no ROW, so the core area is unknown")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), boxes


def check_outline(report, layout, outline, **_):
    x1, y1, x2, y2 = (value / layout.units for value in layout.die)
    width, height = x2 - x1, y2 - y1
    wanted_width, wanted_height = outline
    off_width, off_height = width - wanted_width, height - wanted_height
    # a small allowance keeps an exact die from failing on its rounding in microns
    held = max(abs(off_width), abs(off_height)) <= OUTLINE_TOLERANCE + 1e-9
    measured = f"die {width:.3f} x {height:.3f} um"
    if held:
        report.item("outline", True, f"{measured} is the outline {wanted_width:.3f} x {wanted_height:.3f} um within {OUTLINE_TOLERANCE} um")
    else:
        report.item("outline", False, f"{measured} is not the outline {wanted_width:.3f} x {wanted_height:.3f} um "
                    f"(off by {off_width:+.4f} x {off_height:+.4f} um, allowed {OUTLINE_TOLERANCE} um)")


def check_aspect(report, layout, **_):
    x1, y1, x2, y2 = (value / layout.units for value in layout.die)
    ratio = (x2 - x1) / (y2 - y1)
    report.item("aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, {ratio:.4f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")


def check_utilization(report, layout, masters, sites, netlist, top, utilization, tolerance, **_):
    if not netlist:
        raise Unreadable("the utilization check needs the synthesized netlist (--netlist)")
    cell_area, macro_area = netlist_area(netlist, masters, top)
    core, _ = core_box(layout, masters, sites)
    area = (core[2] - core[0]) * (core[3] - core[1])
    share = (cell_area + macro_area) / area
    report.item("utilization", abs(share - utilization) <= tolerance + 1e-9,
                f"{share:.2%} = ({cell_area:.1f} cells + {macro_area:.1f} macros) / {area:.1f} um2 core "
                f"(target {utilization * 100:g}% within {tolerance * 100:g} {'point' if tolerance == 0.01 else 'points'})")


def check_macros(report, layout, masters, **_):
    macros = macros_of(layout, masters)
    problems = []
    if len(macros) != 8:
        problems.append(f"{len(macros)} {MACRO} instances, not 8")
    rows = macro_rows(macros)
    if [len(row) for row in rows] != [4, 4]:
        problems.append(f"rows of {[len(row) for row in rows]} macros, not two of four")
    else:
        for row, first_bank, label in ((rows[0], 0, "north"), (rows[1], 4, "south")):
            for column, macro in enumerate(row):
                if macro["orient"] != ROW_ORIENTATIONS[column]:
                    problems.append(f"{macro['name']} is {macro['orient']} in column {column} of the {label} row, not {ROW_ORIENTATIONS[column]}")
                if macro["bank"] != first_bank + column:
                    problems.append(f"{macro['name']} (bank {macro['bank']}) sits in column {column} of the {label} row, where bank {first_bank + column} belongs")
        for north, south in zip(*rows):
            if abs(north["box"][0] - south["box"][0]) > 0.001:
                problems.append(f"{north['name']} and {south['name']} are not in one column")
    orders = " | ".join(" ".join(f"{macro['bank']}:{macro['orient']}" for macro in row) for row in rows)
    report.item("macros", not problems, listing(problems) or f"rows north to south, west to east: {orders}")


def check_channels(report, layout, masters, sites, **_):
    macros = macros_of(layout, masters)
    if not macros:
        return report.item("channels", False, f"no {MACRO} placed")
    core, _ = core_box(layout, masters, sites)
    problems, widths = [], []
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        for side in sorted(pin_sides(masters[MACRO], macro["orient"])):
            if side in ("west", "east"):
                beside = [other["box"] for other in macros if other is not macro and min(other["box"][3], y2) > max(other["box"][1], y1)]
                if side == "east":
                    space = min([box[0] - x2 for box in beside if box[0] >= x2 - 0.001] + [core[2] - x2])
                else:
                    space = min([x1 - box[2] for box in beside if box[2] <= x1 + 0.001] + [x1 - core[0]])
            else:
                beside = [other["box"] for other in macros if other is not macro and min(other["box"][2], x2) > max(other["box"][0], x1)]
                if side == "north":
                    space = min([box[1] - y2 for box in beside if box[1] >= y2 - 0.001] + [core[3] - y2])
                else:
                    space = min([y1 - box[3] for box in beside if box[3] <= y1 + 0.001] + [y1 - core[1]])
            widths.append(space)
            if space < MIN_CHANNEL:
                problems.append(f"{macro['name']} ({macro['orient']}) has its pins on the {side} edge facing {space:.2f} um")
    report.item("channels", not problems,
                listing(problems) or f"every pin edge faces at least {min(widths):.2f} um (at least {MIN_CHANNEL} um)")


def check_keepouts(report, layout, masters, sites, **_):
    macros = macros_of(layout, masters)
    rows = macro_rows(macros)
    if [len(row) for row in rows] != [4, 4]:
        return report.item("keepouts", False, "the macros are not in two rows of four, so the channel mouths are unknown")
    _, boxes = core_box(layout, masters, sites)
    problems = []
    clearances = []
    for macro in macros:
        clearance = min((max(gap(macro["box"], box), 0.0) if not overlaps(macro["box"], box) else 0.0) for box in boxes)
        halo = min(macro["halo"]) / layout.units if macro["halo"] else 0.0
        clearances.append(max(clearance, halo))
        if max(clearance, halo) < MIN_HALO:
            problems.append(f"{macro['name']} has rows {clearance:.2f} um away and no halo of {MIN_HALO} um")
    blockages = [[min(r[0], r[2]), min(r[1], r[3]), max(r[0], r[2]), max(r[1], r[3])]
                 for r in ([value / layout.units for value in rect] for rect in layout.blockages)]
    top = max(macro["box"][3] for macro in rows[0])
    bottom = min(macro["box"][1] for macro in rows[1])
    for west, east in ((0, 1), (2, 3)):
        x1, x2 = rows[0][west]["box"][2], rows[0][east]["box"][0]
        for label, mouth in (("north", (x1, top, x2, top + MOUTH_DEPTH)), ("south", (x1, bottom - MOUTH_DEPTH, x2, bottom))):
            if not any(overlaps(mouth, blockage) for blockage in blockages):
                problems.append(f"no placement blockage at the {label} mouth of the channel east of {rows[0][west]['name']}")
    report.item("keepouts", not problems,
                listing(problems) or f"rows or halos at least {min(clearances):.2f} um from every macro, blockages at all 4 channel mouths")


def check_pins(report, layout, **_):
    x1, y1, x2, y2 = (value / layout.units for value in layout.die)
    problems, counts = [], {}
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for side, pattern in SIDES if pattern.match(name)), None)
        if wanted is None:
            problems.append(f"{name} belongs to no edge")
            continue
        if pin["at"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = (value / layout.units for value in pin["at"])
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(distances, key=distances.get)
        counts[side] = counts.get(side, 0) + 1
        if side != wanted:
            problems.append(f"{name} is on the {side} edge, not {wanted}")
        if name == "core_clk" and side == "north" and abs(x - (x1 + x2) / 2) > CLOCK_CENTRE_TOLERANCE * (x2 - x1):
            problems.append(f"core_clk is {x - (x1 + x2) / 2:+.2f} um from the centre of the north edge")
    report.item("pins", not problems and bool(counts),
                listing(problems) or ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) or "no pins")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_layers(report, layout, settings, **_):
    found = routing_settings(settings)
    if not found:
        raise Unreadable(f"no signal routing layers in {', '.join(settings) or 'no settings file'}")
    problems = [f"{os.path.basename(path)} gives {low}..{high}" for path, low, high in found
                if (low, high) != SIGNAL_LAYERS and not (low is None and high == SIGNAL_LAYERS[1]) and not (high is None and low == SIGNAL_LAYERS[0])]
    high_pins = [name for name, pin in layout.pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and (layer_number(pin["layer"]) or 0) > layer_number(SIGNAL_LAYERS[1])]
    if high_pins:
        problems.append(f"signal pins above {SIGNAL_LAYERS[1]}: {', '.join(sorted(high_pins)[:5])}")
    given = ", ".join(f"{os.path.basename(path)} {low}..{high}" for path, low, high in found)
    report.item("layers", not problems, listing(problems) or f"signals {given}, signal pins at {SIGNAL_LAYERS[1]} or below")


def check_supply(report, layout, **_):
    supplies = {name: net for name, net in layout.special.items() if net["use"] in ("POWER", "GROUND")}
    problems = []
    if {net["use"] for net in supplies.values()} != {"POWER", "GROUND"}:
        problems.append("no POWER and GROUND special nets")
    for name, net in sorted(supplies.items()):
        missing = [layer for layer in SUPPLY_LAYERS if layer not in net["layers"]]
        if missing:
            problems.append(f"{name} has no wiring on {', '.join(missing)}")
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != SUPPLY_PIN_LAYER:
            problems.append(f"supply pin {name} is on {pin['layer']}, not {SUPPLY_PIN_LAYER}")
    described = ", ".join(f"{name} on {' '.join(sorted(net['layers'], key=lambda layer: layer_number(layer) or 0))}" for name, net in sorted(supplies.items()))
    report.item("supply", not problems, listing(problems) or described)


class Netlist:
    """Connectivity of the placed design: each pin's net and each net's pins."""

    def __init__(self, layout, masters):
        self.layout, self.masters = layout, masters
        self.drivers = {}
        self.net_of = {}
        for net, pins in layout.nets.items():
            for pin in pins:
                self.net_of[pin] = net
        unknown = {component["master"] for component in layout.components.values()} - masters.keys()
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(sorted(unknown)[:5])}")

    def master(self, instance):
        return self.masters[self.layout.components[instance]["master"]]

    def sinks(self, net):
        """Instance input pins and output ports on a net, seen through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    if self.layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                master = self.master(instance)
                if master.pins.get(pin, {}).get("direction") != "INPUT":
                    continue
                if is_transparent(master):
                    output = signal_pins(master, "OUTPUT")[0]
                    if (instance, output) in self.net_of:
                        waiting.append(self.net_of[instance, output])
                else:
                    found.append((instance, pin))
        return found

    def source(self, net):
        """The driver of a net, seen back through buffers and inverters: (instance, pin) or ("PIN", port)."""
        if net not in self.drivers:
            self.drivers[net] = self.trace_back(net)
        return self.drivers[net]

    def trace_back(self, net):
        for _ in range(256):
            driver = None
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                        driver = ("PIN", pin)
                elif self.master(instance).pins.get(pin, {}).get("direction") == "OUTPUT":
                    driver = (instance, pin)
            if driver is None or driver[0] == "PIN" or not is_transparent(self.master(driver[0])):
                return driver
            net = self.net_of.get((driver[0], signal_pins(self.master(driver[0]), "INPUT")[0]))
            if net is None:
                return None
        return None

    def clock_of(self, instance, pin="CLK"):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        for _ in range(256):
            net = self.net_of.get((instance, pin))
            driver = self.source(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not is_clock_gate(self.master(driver[0])):
                return None
            instance, pin = driver[0], "CLK"
        return None

    def outputs(self, instance):
        master = self.master(instance)
        return [self.net_of[instance, pin] for pin in signal_pins(master, "OUTPUT") if (instance, pin) in self.net_of]


def check_scan(report, layout, masters, **_):
    netlist = Netlist(layout, masters)
    flops = sorted(name for name, component in layout.components.items() if is_flop(masters[component["master"]]))
    if not flops:
        return report.item("scan", False, "no flops in the DEF")
    domain = {flop: netlist.clock_of(flop) for flop in flops}
    problems = []

    # synchronizer first stages
    first_stages = {}
    for flop in flops:
        net = netlist.net_of.get((flop, "D"))
        driver = netlist.source(net) if net else None
        if driver is None:
            continue
        foreign = (driver[0] == "PIN" and driver[1] in RESET_PORTS or driver[0] in domain and domain[driver[0]] != domain[flop])
        if not foreign:
            continue
        loads = [sink for net in netlist.outputs(flop) for sink in netlist.sinks(net)]
        functional = [sink for sink in loads if sink[1] != "SI" and sink[0] != "PIN"]
        if len(functional) == 1 and functional[0][1] == "D" and functional[0][0] in domain:
            first_stages[flop] = functional[0][0]
    if not first_stages:
        problems.append("no synchronizer first stage found, so the chain ends cannot be judged")

    # chains
    chains = {}
    for index in range(CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in layout.pins or end not in layout.pins:
            problems.append(f"chain {index} has no {start if start not in layout.pins else end} port")
            continue
        chain, nets, on_chain = [], [layout.pins[start]["net"]], set()
        while True:
            steps = [sink for net in nets for sink in netlist.sinks(net) if sink[1] == "SI" or sink[0] == "PIN" and sink[1].startswith("scan_out")]
            if len(steps) != 1:
                where = chain[-1] if chain else start
                problems.append(f"chain {index} breaks after {where}: {len(steps)} scan successors")
                chain = None
                break
            instance, pin = steps[0]
            if instance == "PIN":
                if pin != end:
                    problems.append(f"chain {index} ends at {pin}, not {end}")
                break
            if instance in on_chain or len(chain) > len(flops):
                problems.append(f"chain {index} loops at {instance}")
                chain = None
                break
            chain.append(instance)
            on_chain.add(instance)
            nets = netlist.outputs(instance)
        if chain is not None:
            chains[index] = chain

    for index, chain in sorted(chains.items()):
        wanted = CLOCKS[1] if index == RING_CHAIN else CLOCKS[0]
        strangers = [flop for flop in chain if domain.get(flop) != wanted]
        if strangers:
            problems.append(f"chain {index} holds {len(strangers)} flops not on {wanted}, such as {strangers[0]}")
        if chain and chain[-1] in first_stages:
            problems.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
        for position, flop in enumerate(chain[:-1]):
            if flop in first_stages and chain[position + 1] != first_stages[flop]:
                problems.append(f"chain {index} follows synchronizer first stage {flop} with {chain[position + 1]}, not its second stage")

    lengths = {index: len(chains[index]) for index in chains}
    core_lengths = [lengths[index] for index in range(CHAINS) if index != RING_CHAIN and index in lengths]
    if len(core_lengths) == CHAINS - 1 and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"chains 0 to 7 range from {min(core_lengths)} to {max(core_lengths)} flops")
    chained = {flop for chain in chains.values() for flop in chain}
    if len(chains) == CHAINS and len(chained) != len(flops):
        loose = sorted(set(flops) - chained)
        problems.append(f"{len(loose)} of {len(flops)} flops are on no chain, such as {loose[0]}")
    measured = f"lengths {[lengths.get(index) for index in range(CHAINS)]}, {len(chained)} of {len(flops)} flops chained, {len(first_stages)} synchronizer first stages"
    report.item("scan", not problems, listing(problems) + (f" ({measured})" if problems else measured))


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef"]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written from the placed database")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings files (config.mk, Tcl)")
    parser.add_argument("--lef", nargs="*", help="LEF files, technology first (default: the ASAP7 platform's)")
    parser.add_argument("--top", default="mamey_tex")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help=f"die width and height in um, which the die must match within {OUTLINE_TOLERANCE} um")
    parser.add_argument("--utilization", type=float, default=0.54, help="starting utilization of the core (default 0.54)")
    parser.add_argument("--utilization-tolerance", type=float, default=0.01,
                        help="allowed distance from the starting utilization (default 0.01)")
    parser.add_argument("--only", help=f"comma-separated subset of {','.join(CHECKS)}")
    arguments = parser.parse_args()

    if arguments.outline and min(arguments.outline) <= 0:
        parser.error("--outline needs a positive width and height")
    if not 0 < arguments.utilization <= 1:
        parser.error("--utilization must lie in (0, 1]")
    if not 0 <= arguments.utilization_tolerance < 1:
        parser.error("--utilization-tolerance must lie in [0, 1)")

    # the outline item runs only when an outline is given
    chosen = arguments.only.split(",") if arguments.only else [name for name in CHECKS if name != "outline" or arguments.outline]
    unknown = set(chosen) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks: {', '.join(sorted(unknown))}")
    if "outline" in chosen and not arguments.outline:
        parser.error("the outline check needs --outline WIDTH HEIGHT")

    report = Report()
    try:
        lefs = arguments.lef or default_lefs()
        masters = read_lefs(lefs)
        if MACRO not in masters:
            raise Unreadable(f"no LEF for {MACRO}")
        sites = read_sites(lefs)
        layout = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"FAIL  read         {error}")
        return 2
    context = {"layout": layout, "masters": masters, "sites": sites, "netlist": arguments.netlist,
               "top": arguments.top, "settings": arguments.settings, "outline": arguments.outline,
               "utilization": arguments.utilization, "tolerance": arguments.utilization_tolerance}
    for name in CHECKS:
        if name not in chosen:
            continue
        try:
            globals()[f"check_{name}"](report, **context)
        except Unreadable as error:
            report.item(name, False, f"cannot check: {error}")
    print(f"floorplan check: {len(chosen) - report.failed} of {len(chosen)} checks hold")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
