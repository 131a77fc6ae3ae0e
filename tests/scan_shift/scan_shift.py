#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 9
PATTERN_BITS = 64
FLAVOURS = ("L", "R", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"scan shift: FAILED, {message}")
    sys.exit(1)


# netlist reading

def read_identifier(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+").match(text, position)
    if not match:
        return None, position
    return match.group(0), match.end()


def normal_net(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = []
    statement = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", re.S)
    position = text.index(";") + 1
    while True:
        end = text.find(";", position)
        if end < 0:
            break
        body = text[position:end]
        start = position
        position = end + 1
        stripped = body.strip()
        if not stripped or stripped.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        if stripped.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)\s*$", stripped)
            if not match:
                fail(f"cannot read the assignment '{stripped[:80]}'")
            aliases.append((normal_net(match.group(1)), normal_net(match.group(2))))
            continue
        match = statement.match(body)
        if not match:
            continue
        master, name = match.group(1), normal_net(match.group(2))
        pins = {}
        cursor = start + match.end() - 1
        while True:
            pin = re.compile(r"\.(\w+)\s*\(\s*").match(text, cursor)
            if not pin:
                break
            cursor = pin.end()
            if text[cursor] in "{)":
                closing = text.index(")", cursor)
                cursor = closing + 1
            else:
                net, cursor = read_identifier(text, cursor)
                if net is None:
                    fail(f"cannot read pin {pin.group(1)} of {name}")
                pins[pin.group(1)] = normal_net(net)
                cursor = text.index(")", cursor) + 1
            comma = re.compile(r"\s*,\s*").match(text, cursor)
            if comma:
                cursor = comma.end()
        instances[name] = (master, pins)
    return instances, aliases


# chain tracing

def is_scan_flop(master):
    return master.startswith("SDFH")


def is_repeater(master):
    return re.match(r"(BUF|HB\d|INV)", master) is not None


def trace_chains(instances, aliases):
    sinks = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    alias_of = {}
    for left, right in aliases:
        alias_of.setdefault(right, []).append(left)

    def reach(net):
        """Scan inputs and scan outputs reached from a net through repeaters, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("port", int(match.group(1)), inverted))
            for other in alias_of.get(current, []):
                pending.append((other, inverted))
            for name, pin in sinks.get(current, []):
                master, pins = instances[name]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif is_repeater(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ master.startswith("INV")))
        return found

    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = 0
        order = []
        while True:
            found = reach(net)
            flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            if len(flops) + len(ports) != 1:
                places = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
                after = order[-1] if order else f"scan_in[{chain}]"
                problems.append(f"chain {chain}: after {len(order)} flops ({after}) the chain reaches {places}")
                order = None
                break
            kind, where, path_inverted = found[0]
            inverted ^= path_inverted
            if kind == "port":
                if where != chain:
                    problems.append(f"chain {chain}: ends on scan_out[{where}]")
                    order = None
                break
            if where in on_chain:
                problems.append(f"chain {chain}: {where} is reached twice")
                order = None
                break
            on_chain.add(where)
            order.append(where)
            inverted ^= 1
            net = instances[where][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {where} has no QN net")
                order = None
                break
        chains.append(None if order is None else (order, inverted))
    left_out = sorted(name for name, (master, _) in instances.items() if is_scan_flop(master) and name not in on_chain)
    return chains, left_out, problems


# simulation

def without_specify(text):
    """Removes the timing blocks, which Icarus cannot read, and ties each delayed input to its pin."""
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def tie(match):
        names = [name.strip() for name in match.group(1).split(",") if not name.strip().endswith("__bar")]
        ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        return match.group(0) + "\n" + ties

    return re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text)


def write_models(work):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    sources = [platform / "stdcell" / name for name in MODEL_FILES]
    sources.append(platform / "fakeram_256x64.v")
    for source in sources:
        if not source.is_file():
            fail(f"no cell model {source}")
    models = work / "cells.v"
    with models.open("w") as out:
        for source in sources[:-1]:
            text = without_specify(source.read_text())
            # A flop output that changes in the same step as its clock races the gated clocks
            # behind the ICG cells, so QN gets 50 ps in this run-time copy.
            text, delayed = re.subn(r"buf \(QN, int_fwire_IQN\);", "buf #0.05 (QN, int_fwire_IQN);", text)
            if source.name.startswith("asap7sc7p5t_SEQ") and not delayed:
                fail(f"no flop output found to delay in {source.name}")
            for flavour in FLAVOURS:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                out.write("\n")
        out.write(without_specify(sources[-1].read_text()))
    return models


def simulate(netlist, chains, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    models = write_models(work)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    image = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                       str(timescale), str(HERE / "scan_shift_tb.sv"), str(netlist), str(models)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped, see {work / 'compile.log'}")
    plusargs = []
    for chain, (order, inverted) in enumerate(chains):
        plusargs += [f"+length{chain}={len(order)}", f"+invert{chain}={inverted}"]
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("scan shift")]
    print("\n".join(lines))
    if result.returncode != 0 or not lines or lines[-1] != "scan shift: simulation passed":
        fail(f"the simulation did not pass, see {work / 'simulation.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/checks/scan_shift/netlist.v")
    parser.add_argument("--work", default="build/checks/scan_shift")
    args = parser.parse_args()
    netlist = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    work.mkdir(parents=True, exist_ok=True)

    instances, aliases = read_netlist(netlist)
    flops = sum(1 for master, _ in instances.values() if is_scan_flop(master))
    if not flops:
        fail(f"no scan flop in {netlist}")
    chains, left_out, problems = trace_chains(instances, aliases)
    for chain, found in enumerate(chains):
        if found:
            order, inverted = found
            polarity = "inverting" if inverted else "not inverting"
            print(f"scan shift: chain {chain} has {len(order)} flops from {order[0]} to {order[-1]}, {polarity}")
    for problem in problems:
        print(f"scan shift: {problem}")
    if left_out:
        print(f"scan shift: {len(left_out)} of {flops} scan flops are on no chain, for example {left_out[0]}")
    if problems or left_out:
        fail("the chains could not be traced")

    simulate(netlist, chains, work)
    print(f"scan shift: passed, {CHAINS} chains and {flops} flops shift {PATTERN_BITS} bits each")


if __name__ == "__main__":
    main()
