#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 8
# A static net driven straight from its port into more pins than this has no buffer tree.
SCAN_ENABLE_FANOUT = 64


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"no chain list {path}")
    chains = json.loads(path.read_text())
    if len(chains) != CHAINS:
        fail(f"{path} holds {len(chains)} chains, not {CHAINS}")
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {position} in {path} is malformed")
    return chains


def prepare(arguments):
    chains = read_chains(arguments.chains)
    netlist = arguments.netlist
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"no netlist {netlist}")
    text = netlist.read_text()

    # every chain port in use, and scan_en buffered
    for port in [f"scan_in[{index}]" for index in range(CHAINS)] + [f"scan_out[{index}]" for index in range(CHAINS)]:
        if not re.search(rf"\(\s*{re.escape(port)}\s*\)", text):
            fail(f"{port} is not connected in {netlist}")
    scan_enable_pins = len(re.findall(r"\(\s*scan_en\s*\)", text))
    if scan_enable_pins == 0:
        fail(f"scan_en is not connected in {netlist}")
    if scan_enable_pins > SCAN_ENABLE_FANOUT:
        fail(f"scan_en drives {scan_enable_pins} pins without a buffer tree")

    sources = [arguments.cells / "primitives.v", arguments.cells / "sky130_fd_sc_hd.v"]
    sources += sorted(arguments.models.glob("*.v"))
    sources += [netlist, arguments.bench]
    for source in sources:
        if not source.is_file():
            fail(f"no source {source}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "lengths.hex").write_text("".join(f"{chain['length']:x}\n" for chain in chains))
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [str(source.resolve()) for source in sources]
    (arguments.out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"scan shift: {CHAINS} chains, lengths {' '.join(str(chain['length']) for chain in chains)}, "
          f"scan_en drives {scan_enable_pins} pins")


def check(arguments):
    chains = read_chains(arguments.chains)
    if not arguments.log.is_file():
        fail(f"no simulation log {arguments.log}")
    log = arguments.log.read_text(errors="replace")
    results = {int(index): (int(length), verdict)
               for index, length, verdict in re.findall(r"^chain (\d+) length (\d+): (pass|FAIL)", log, re.M)}
    failed = []
    for chain in chains:
        index = chain["index"]
        if index not in results:
            fail(f"chain {index} has no result in {arguments.log}")
        length, verdict = results[index]
        if length != chain["length"]:
            fail(f"chain {index} was simulated with length {length}, the list gives {chain['length']}")
        if verdict != "pass":
            failed.append(index)
    if failed or not re.search(r"^SCAN SHIFT PASS$", log, re.M):
        fail(f"chains {' '.join(map(str, failed)) or 'none'} failed, see {arguments.log}")
    print(f"scan shift: all {CHAINS} chains pass")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="check the netlist and write the file list and chain lengths")
    setup.add_argument("--chains", type=Path, required=True)
    setup.add_argument("--netlist", type=Path, required=True)
    setup.add_argument("--cells", type=Path, required=True, help="the kit's cell models")
    setup.add_argument("--models", type=Path, required=True, help="SRAM models")
    setup.add_argument("--bench", type=Path, required=True)
    setup.add_argument("--out", type=Path, required=True)
    result = commands.add_parser("check", help="judge the simulation log")
    result.add_argument("--chains", type=Path, required=True)
    result.add_argument("--log", type=Path, required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
