#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import netlist

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
SRAM = "fakeram_256x64"


def fail(message):
    print(f"xcheck: FAILED, {message}")
    sys.exit(1)


def without_specify(text):
    """Removes the timing blocks, which Icarus cannot read, and ties each delayed input to its pin."""
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def tie(match):
        names = [name.strip() for name in match.group(1).split(",") if not name.strip().endswith("__bar")]
        return match.group(0) + "\n" + "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)

    return re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text)


def sram_model(work):
    source = KIT / "verilog" / f"{SRAM}.v"
    if not source.is_file():
        fail(f"no SRAM model {source}")
    copy = work / f"{SRAM}.v"
    copy.write_text(without_specify(source.read_text()))
    return copy


def simulate(work, sources, plusargs=()):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    image = work / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", str(timescale), str(HERE / "xcheck_tb.sv")]
    command += [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped, see {work / 'compile.log'}")

    result = subprocess.run(["vvp", "-n", str(image)] + list(plusargs), capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("xcheck")]
    print("\n".join(lines))
    if result.returncode != 0 or not lines or lines[-1] != "xcheck: passed":
        fail(f"see {work / 'simulation.log'}")


# gate level

def cell_models(work, masters):
    """Writes the kit's models of the flavours in use and returns the masters left without one."""
    flavours = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(L|R|SL)$", master)] if match})
    sources = [KIT / "verilog" / "stdcell" / name for name in CELL_FILES]
    for source in sources:
        if not source.is_file():
            fail(f"no cell model {source}")
    defined = set()
    models = work / "cells.v"
    with models.open("w") as out:
        for source in sources:
            text = without_specify(source.read_text())
            # A flop output that changes in the same step as its clock races the gated clocks
            # behind the ICG cells, so Q and QN get 50 ps in this run-time copy.
            text, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
            if "SEQ" in source.name and not delayed:
                fail(f"no flop output found to delay in {source.name}")
            for flavour in flavours:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                defined.update(re.findall(r"^\s*module\s+(\w+)", renamed, flags=re.M))
                out.write(renamed + "\n")
    if SRAM in masters:
        defined.add(SRAM)
    return models, sorted(master for master in masters if master not in defined)


def check_netlist(path, work):
    path = Path(path).resolve()
    if not path.is_file():
        fail(f"no netlist {path}")
    try:
        _, modules = netlist.read_netlist(path)
    except ValueError as error:
        fail(f"cannot read {path}: {error}")
    tops = netlist.top_modules(modules)
    if "mamey_tex" not in modules or tops != ["mamey_tex"]:
        fail(f"the netlist's top modules are {', '.join(tops) or 'none'}, not mamey_tex")

    # a stub of a cell or SRAM in the netlist would stand in for its model
    shadowed = [name for name in modules if name == SRAM or re.search(r"_ASAP7_75t_(L|R|SL)$", name)]
    if shadowed:
        fail(f"the netlist defines its own {', '.join(shadowed[:5])}")

    masters = netlist.cell_masters(modules)
    models, missing = cell_models(work, masters)
    if missing:
        for master in missing:
            print(f"xcheck: {masters[master]} instances of {master}, which has no model")
        fail(f"{len(missing)} cell types without a model")
    flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
    shape = f"hierarchical, {len(modules)} modules" if len(modules) > 1 else "flat"
    print(f"xcheck: {path.name} is {shape}, {sum(masters.values())} cells of {len(masters)} types, "
          f"{flops} flops of which {scan_flops} scan flops, {masters.get(SRAM, 0)} SRAMs")

    plusargs = []
    if scan_flops:
        # In functional mode a stitched scan_out carries the last flop of its chain, which
        # need not have a reset.
        plusargs.append("+chain_tails")
        print("xcheck: scan_out follows the last flop of each scan chain and is not judged")
    sources = [path, models]
    if SRAM in masters:
        sources.append(sram_model(work))
    simulate(work, sources, plusargs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the file of the same name in rtl/")
    parser.add_argument("--netlist", help="a gate-level netlist of mamey_tex to simulate instead of the RTL")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        if args.replace:
            fail("--replace applies to the RTL, not to a netlist")
        check_netlist(args.netlist, work)
        return

    sources = {path.name: path for path in sorted((ROOT / "rtl").glob("*.sv"))}
    if not sources:
        fail("no RTL in rtl/")
    for replacement in args.replace:
        path = Path(replacement).resolve()
        if path.name not in sources or not path.is_file():
            fail(f"{replacement} replaces no file in rtl/")
        sources[path.name] = path
        print(f"xcheck: {path} stands in for rtl/{path.name}")

    simulate(work, [HERE / "ICGx2_ASAP7_75t_R.v", sram_model(work)] + list(sources.values()))


if __name__ == "__main__":
    main()
