#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_netlist, trace_chains

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--pin", choices=("SI", "SE"), default="SI")
args = parser.parse_args()

instances, aliases = read_netlist(args.netlist)
chains, _, problems = trace_chains(instances, aliases)
if chains[args.chain] is None:
    sys.exit(f"chain {args.chain} cannot be traced in {args.netlist}")
flop = chains[args.chain][0][args.position]

text = Path(args.netlist).read_text()
header = re.search(r"\s" + re.escape("\\" + flop) + r"\s+\(", text)
if not header:
    sys.exit(f"{flop} not found")
end = text.index(";", header.end())
cell = text[header.end():end]
broken, count = re.subn(r"\." + args.pin + r"\((\\\S+ |[^)]+)\)", "." + args.pin + "(1'b0)", cell)
if count != 1:
    sys.exit(f"{flop} has no {args.pin} pin")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:header.end()] + broken + text[end:])
print(f"{args.out}: {args.pin} of {flop}, flop {args.position + 1} of chain {args.chain}, tied low")
