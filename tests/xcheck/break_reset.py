#!/usr/bin/env python3

import argparse
import re
import sys
from collections import deque
from pathlib import Path

import netlist
from xcheck import CELL_FILES, KIT, SRAM

SEARCH_DEPTH = 4


def fail(message):
    print(f"break reset: FAILED, {message}")
    sys.exit(1)


def output_pins():
    """Output pins of every kit cell, by name without its flavour."""
    outputs = {SRAM: {"rd_out"}}
    for name in CELL_FILES:
        text = (KIT / "verilog" / "stdcell" / name).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+?)_ASAP7_75t_R\b(.*?)\bendmodule\b", text, flags=re.M | re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\s+([^;]+);", match.group(2)):
                pins.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = pins
    return outputs


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def is_flop(master):
    return re.match(r"(DFF|SDF|ICG|DHL|DLL)", master) is not None or master == SRAM


def is_repeater(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None


def valid_flop(modules):
    found = []
    for module in modules.values():
        for cell in module.instances:
            inside = module.name.startswith("sample_output") or "u_sample_output" in cell.name
            if inside and re.match(r"(DFF|SDF)", cell.master) and re.search(r"(^|[/.])out_valid(\$|_reg|$)", cell.name):
                found.append((module, cell))
    if len(found) != 1:
        names = ", ".join(cell.name for _, cell in found) or "none"
        fail(f"expected one valid flop of the sample queue, found {names}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, modules = netlist.read_netlist(args.netlist)
    except ValueError as error:
        fail(f"cannot read {args.netlist}: {error}")
    module, flop = valid_flop(modules)
    outputs = output_pins()

    # connectivity of the flop's module
    drivers = {}
    sinks = {}
    cell_outputs = {}
    for cell in module.instances:
        if cell.master in modules:
            directions = modules[cell.master].ports
            cell_outputs[cell.name] = {pin for pin, direction in directions.items() if direction == "output"}
        else:
            cell_outputs[cell.name] = outputs.get(base_name(cell.master))
            if cell_outputs[cell.name] is None:
                fail(f"no model of {cell.master}")
        for pin, net in cell.pins.items():
            if pin in cell_outputs[cell.name]:
                drivers[net] = cell
            else:
                sinks.setdefault(net, []).append((cell, pin))
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)
        if left not in drivers and right in drivers:
            drivers[left] = drivers[right]

    # reset tree: the active-high reset and every net buffered or inverted from it
    if "rst" in module.ports:
        source = "rst"
    elif "core_reset" in drivers:
        source = "core_reset"
    else:
        fail(f"no reset net found in module {module.name}")
    tree = {}
    pending = [(source, 0)]
    while pending:
        net, inverted = pending.pop()
        if net in tree:
            continue
        tree[net] = inverted
        pending += [(other, inverted) for other in aliases.get(net, [])]
        for cell, pin in sinks.get(net, []):
            if is_repeater(cell.master) and pin == "A" and "Y" in cell.pins:
                pending.append((cell.pins["Y"], inverted ^ bool(re.match(r"(INV|CKINV)", cell.master))))

    # nearest gate in front of the flop that reads the reset tree
    choice = None
    queue = deque([(flop, 0)])
    seen = set()
    while queue and choice is None:
        cell, depth = queue.popleft()
        if cell.name in seen:
            continue
        seen.add(cell.name)
        for pin, net in sorted(cell.pins.items()):
            if pin in cell_outputs[cell.name] or (cell is flop and pin != "D"):
                continue
            if net in tree and cell is not flop:
                choice = (cell, pin, net)
                break
            driver = drivers.get(net)
            if driver and depth < SEARCH_DEPTH and not is_flop(driver.master) and driver.master not in modules:
                queue.append((driver, depth + 1))
    if choice is None:
        fail(f"no reset input found within {SEARCH_DEPTH} gates of {flop.name}")

    cell, pin, net = choice
    value = f"1'b{tree[net]:d}"
    first, last = cell.spans[pin]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:first] + value + text[last:])
    print(f"break reset: pin {pin} of {cell.name} ({cell.master}) tied to {value}, "
          f"in place of net {net} of the reset tree from {source}")
    print(f"break reset: it was the reset input of the sample queue's valid flop {flop.name} in {module.name}")


if __name__ == "__main__":
    main()
