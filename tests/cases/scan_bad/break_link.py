#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Tie one chain link of a scan netlist low")
parser.add_argument("--chains", type=Path, required=True)
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--chain", type=int, default=5)
arguments = parser.parse_args()

chain = json.loads(arguments.chains.read_text())[arguments.chain]
flop = chain["flops"][len(chain["flops"]) // 2]
text = arguments.netlist.read_text()

# the flop's own instance, then its SCD connection
instance = re.search(r"\\" + re.escape(flop) + r"\s+\(", text)
if not instance:
    sys.exit(f"no instance {flop} in {arguments.netlist}")
end = text.index(");", instance.end())
block = text[instance.end():end]
broken, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", block)
if count != 1:
    sys.exit(f"{flop} has no SCD pin")

arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text(text[:instance.end()] + broken + text[end:])
print(f"chain {arguments.chain}: SCD of {flop} tied low")
