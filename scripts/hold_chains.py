#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
FLOP = re.compile(r"__(sdf|sedf|edf|df)")


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return cells, loads, drivers


def unit_of(name):
    return name.lstrip("\\").split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()

    cells, loads, drivers = read_netlist(args.netlist)
    holds = {name for name in cells if name.startswith(args.prefix)}
    if not holds:
        sys.exit(f"no cell named {args.prefix}* in {args.netlist}")

    # a chain starts at a hold buffer whose input no hold buffer drives
    starts = sorted(name for name in holds if drivers.get(cells[name][1].get("A")) not in holds)
    lengths = collections.Counter()
    links = collections.Counter()
    units = collections.Counter()
    for start in starts:
        source = drivers.get(cells[start][1].get("A"))
        if source is None:
            source_kind = "port or tie"
        elif FLOP.search(cells[source][0]):
            source_kind = "flop"
        else:
            source_kind = "logic"
        members = {start}
        frontier = [start]
        ends = []
        while frontier:
            for load, pin in loads.get(cells[frontier.pop()][1].get("X"), []):
                if load in holds:
                    if load not in members:
                        members.add(load)
                        frontier.append(load)
                else:
                    ends.append((load, pin))
        lengths[len(members)] += 1
        for load, pin in ends:
            end_pin = pin if pin in ("D", "SCD") else "other"
            clocks = ""
            if source_kind == "flop" and FLOP.search(cells[load][0]):
                same = cells[source][1].get("CLK") == cells[load][1].get("CLK")
                clocks = "same leaf net" if same else "other leaf net"
            links[(source_kind, end_pin, clocks)] += 1
            units[(unit_of(load), end_pin)] += 1

    print(f"hold buffers {len(holds)}, chains {len(starts)}")
    print("buffers in a chain   chains")
    for length in sorted(lengths):
        print(f"{length:>18}   {lengths[length]:>6}")
    print()
    print("from          to     clocks of both flops   ends")
    for (source_kind, end_pin, clocks), count in links.most_common():
        print(f"{source_kind:<13} {end_pin:<6} {clocks or '-':<22} {count:>5}")
    print()
    print("unit                 pin    ends")
    for (unit, end_pin), count in units.most_common(12):
        print(f"{unit:<20} {end_pin:<6} {count:>5}")


if __name__ == "__main__":
    main()
