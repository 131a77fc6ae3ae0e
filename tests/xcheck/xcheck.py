#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def fail(message):
    print(f"xcheck: FAILED, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the file of the same name in rtl/")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    sources = {path.name: path for path in sorted((ROOT / "rtl").glob("*.sv"))}
    if not sources:
        fail("no RTL in rtl/")
    for replacement in args.replace:
        path = Path(replacement).resolve()
        if path.name not in sources or not path.is_file():
            fail(f"{replacement} replaces no file in rtl/")
        sources[path.name] = path
        print(f"xcheck: {path} stands in for rtl/{path.name}")

    # The kit's SRAM model has a timing block that Icarus cannot parse, so a run-time copy
    # goes without it.
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    sram = platform / "verilog" / "fakeram_256x64.v"
    if not sram.is_file():
        fail(f"no SRAM model {sram}")
    sram_copy = work / "fakeram_256x64.v"
    sram_copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", sram.read_text(), flags=re.S))
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")

    image = work / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", str(timescale),
               str(HERE / "xcheck_tb.sv"), str(HERE / "ICGx2_ASAP7_75t_R.v"), str(sram_copy)]
    command += [str(path) for path in sources.values()]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped, see {work / 'compile.log'}")

    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("xcheck")]
    print("\n".join(lines))
    if result.returncode != 0 or not lines or lines[-1] != "xcheck: passed":
        fail(f"see {work / 'simulation.log'}")


if __name__ == "__main__":
    main()
