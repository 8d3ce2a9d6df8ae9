#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
FLOP = re.compile(r"__(sdf|sedf|edf|df)")
GATE = re.compile(r"__sdlclkp_")
CLOCK_PASS = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf|dlymetal)\w*_\d+$")
AREA = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?area\s*:\s*([0-9.]+)", re.S)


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


def read_areas(path):
    areas = {}
    text = open(path).read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', block)
        area = re.search(r"\barea\s*:\s*([0-9.]+)", block)
        if name and area:
            areas[name.group(1)] = float(area.group(1))
    if not areas:
        sys.exit(f"no cell areas in {path}")
    return areas


def read_endpoints(paths):
    modes = collections.defaultdict(set)
    for path in paths:
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("func_ff", "shift_ff"):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            modes[fields[1].replace("\\", "")].add(fields[0].split("_")[0])
    return modes


def unit_of(name):
    return name.lstrip("\\").split(".")[0] if "." in name else "top"


def clean(name):
    return name.lstrip("\\")


def gate_of(cells, drivers, flop, cache):
    # the clock gate that a flop stands behind, through the tree's buffers and inverters
    net = cells[flop][1].get("CLK")
    seen = []
    while True:
        if net in cache:
            result = cache[net]
            break
        seen.append(net)
        driver = drivers.get(net)
        if driver is None:
            result = "ungated"
            break
        master, pins = cells[driver]
        if GATE.search(master):
            result = clean(driver)
            break
        if not CLOCK_PASS.search(master) or "A" not in pins:
            result = "ungated"
            break
        net = pins["A"]
    for visited in seen:
        cache[visited] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--aim", type=int, default=1000)
    parser.add_argument("--liberty", help="cell areas for the buffers' area")
    parser.add_argument("--endpoints", nargs="*", default=[],
                        help="hold endpoints below the repair margin before each repair, by scene")
    args = parser.parse_args()

    cells, loads, drivers = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"no cells in {args.netlist}")
    holds = {name for name in cells if name.startswith(args.prefix)}
    endpoint_modes = read_endpoints(args.endpoints)

    status = "within" if len(holds) <= args.aim else "over"
    print(f"hold buffers {len(holds)}, {status} the aim of {args.aim}")
    masters = collections.Counter(cells[name][0] for name in holds)
    if args.liberty:
        areas = read_areas(args.liberty)
        missing = [master for master in masters if master not in areas]
        if missing:
            sys.exit(f"no area for {', '.join(missing)} in {args.liberty}")
        total = sum(areas[master] * count for master, count in masters.items())
        print(f"hold buffer area {total:.0f} um2")
    print("master                              buffers")
    for master, count in masters.most_common():
        print(f"{master:<35} {count:>7}")
    print()

    # a chain starts at a hold buffer whose input no hold buffer drives
    starts = sorted(name for name in holds if drivers.get(cells[name][1].get("A")) not in holds)
    lengths = collections.Counter()
    causes = collections.Counter()
    cause_buffers = collections.Counter()
    units = collections.Counter()
    pairs = collections.Counter()
    modes = collections.Counter()
    gate_cache = {}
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
        chain_causes = set()
        for load, pin in ends:
            end_pin = pin if pin in ("D", "SCD") else "other"
            if source_kind == "flop" and FLOP.search(cells[load][0]) and end_pin in ("D", "SCD"):
                same_leaf = cells[source][1].get("CLK") == cells[load][1].get("CLK")
                launch = gate_of(cells, drivers, source, gate_cache)
                capture = gate_of(cells, drivers, load, gate_cache)
                if end_pin == "SCD":
                    cause = "scan link, one leaf net" if same_leaf else "scan link across leaf nets"
                elif same_leaf:
                    cause = "register link, one leaf net"
                elif launch == capture:
                    cause = "register link, one gate, across leaf nets"
                else:
                    cause = "register link between gates or clones"
                    pairs[(launch, capture)] += 1
            else:
                cause = f"{source_kind} to {end_pin}"
            causes[cause] += 1
            chain_causes.add(cause)
            units[(unit_of(load), end_pin)] += 1
            if endpoint_modes:
                found = endpoint_modes.get(f"{clean(load)}/{pin}", set())
                modes["func and shift" if found == {"func", "shift"} else
                      "func only" if found == {"func"} else
                      "shift only" if found == {"shift"} else "neither listed"] += 1
        # a chain's buffers go to its first end's cause when its ends differ
        if not chain_causes:
            chain_causes.add("no load")
            causes["no load"] += 1
        cause_buffers[sorted(chain_causes)[0]] += len(members)

    print(f"chains {len(starts)}")
    print("buffers in a chain   chains")
    for length in sorted(lengths):
        print(f"{length:>18}   {lengths[length]:>6}")
    print()
    print("cause                                         ends  buffers")
    for cause, count in causes.most_common():
        print(f"{cause:<44} {count:>5}  {cause_buffers[cause]:>7}")
    print()
    if endpoint_modes:
        print("ends by the scenes that listed them below the margin before repair")
        for mode, count in modes.most_common():
            print(f"{mode:<44} {count:>5}")
        print()
    if pairs:
        print("register links between gates or clones, launching gate -> capturing gate   ends")
        for (launch, capture), count in pairs.most_common(15):
            print(f"{launch} -> {capture}   {count}")
        print()
    print("unit                 pin    ends")
    for (unit, end_pin), count in units.most_common(12):
        print(f"{unit:<20} {end_pin:<6} {count:>5}")


if __name__ == "__main__":
    main()
