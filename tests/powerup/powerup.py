#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAM = "fakeram_256x64"
CLOCK_GATE = ROOT / "tests" / "xcheck" / "ICGx2_ASAP7_75t_R.v"
JOBS = "3"
MIX = (0x9E3779B97F4A7C15, 0xC2B2AE3D27D4EB4F, 0x165667B19E3779F9)


def fail(message):
    print(f"powerup: FAILED, {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd)
    log.write_text(result.stdout + result.stderr)
    return result


def sram_model(work):
    source = KIT / "verilog" / f"{SRAM}.v"
    if not source.is_file():
        fail(f"no SRAM model {source}")
    copy = work / f"{SRAM}.v"
    copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", source.read_text(), flags=re.S))
    return copy


def spread_array_resets(obj):
    """Gives every element of an unpacked array its own random start value.

    Verilator 5.046 seeds each variable from the run's seed, the scope and a salt fixed per
    variable, so without this every word of an SRAM would start with the same value. The
    element index, times an odd constant, is added to the salt in the generated reset code.
    A plain index would only shift the words between neighbouring seeds, since the seed is
    XORed in. Older versions draw every element from one generator and need no change.
    """
    pattern = re.compile(r"(VL_SCOPED_RAND_RESET_[IQW]\(.*__VscopeHash, )(\d+ull)\)")
    scoped = drawn = changed = 0
    for source in sorted(obj.glob("*__Slow.cpp")):
        lines = source.read_text().splitlines(keepends=True)
        for number, line in enumerate(lines):
            if "[__Vi" not in line:
                continue
            if "VL_RAND_RESET_" in line:
                drawn += 1
            if "VL_SCOPED_RAND_RESET" not in line:
                continue
            scoped += 1
            indices = re.findall(r"\[(__Vi\d)\]", line)
            if len(indices) > len(MIX):
                fail(f"an array of {len(indices)} dimensions in {source.name}")
            offset = " + ".join(f"{index} * {MIX[depth]:#x}ull" for depth, index in enumerate(indices))
            line, count = pattern.subn(lambda match: f"{match.group(1)}{match.group(2)} + {offset})", line)
            changed += count
            lines[number] = line
        source.write_text("".join(lines))
    if scoped + drawn == 0:
        fail("no array in the generated code starts random")
    if changed != scoped:
        fail(f"{changed} of {scoped} array resets in the generated code given their own seed")
    return scoped, drawn


def build(work, sources):
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)

    command = ["verilator", "--cc", "--exe", "--top-module", "mamey_tex", "--prefix", "Vmamey_tex",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-j", JOBS, "-Mdir", str(obj),
               str(HERE / "powerup.cpp")] + [str(path) for path in sources]
    result = run(command, work / "verilate.log")
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"verilator stopped, see {work / 'verilate.log'}")

    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    scoped, drawn = spread_array_resets(obj)
    result = run(["make", "-j", JOBS, "-f", "Vmamey_tex.mk", "Vmamey_tex"], work / "make.log", cwd=obj)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"the C++ build stopped, see {work / 'make.log'}")
    print(f"powerup: built with {version}, {scoped} array resets given their own seed"
          + (f", {drawn} drawn element by element" if drawn else ""))
    return obj / "Vmamey_tex"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/powerup")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL to check")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the file of the same name in the RTL folder")
    parser.add_argument("--count", type=int, default=20000, help="number of power-ups")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first power-up")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    sources = {path.name: path for path in sorted(Path(args.rtl).resolve().glob("*.sv"))}
    if "mamey_tex.sv" not in sources:
        fail(f"no mamey_tex.sv in {args.rtl}")
    for replacement in args.replace:
        path = Path(replacement).resolve()
        if path.name not in sources or not path.is_file():
            fail(f"{replacement} replaces no file in {args.rtl}")
        sources[path.name] = path
        print(f"powerup: {path} stands in for {path.name}")
    if not CLOCK_GATE.is_file():
        fail(f"no clock gate model {CLOCK_GATE}")

    binary = build(work, [CLOCK_GATE, sram_model(work)] + list(sources.values()))
    built = time.monotonic()

    result = run([str(binary), "--count", str(args.count), "--seed", str(args.seed)], work / "simulation.log")
    lines = [line for line in result.stdout.splitlines() if line.startswith("powerup")]
    failures = [line for line in lines if " failed (" in line]
    summary = [line for line in lines if " failed (" not in line]
    if len(failures) > 20:
        more = f"powerup: {len(failures) - 20} more failing power-ups in {work / 'simulation.log'}"
        failures = failures[:20] + [more]
    print("\n".join(failures + summary))
    print(f"powerup: build {built - start:.0f} s, simulation {time.monotonic() - built:.0f} s")
    if result.returncode == 0 and lines and lines[-1] == "powerup: passed":
        return
    if result.returncode == 1 and lines and lines[-1].startswith("powerup: FAILED, "):
        sys.exit(1)
    print(result.stderr[-3000:])
    fail(f"the simulation stopped with status {result.returncode}, see {work / 'simulation.log'}")


if __name__ == "__main__":
    main()
