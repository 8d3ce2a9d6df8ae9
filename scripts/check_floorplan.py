#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.015
UTILIZATION_FLOOR = 0.40
HALO = 10.0
MIN_CHANNEL = 45.0
MIN_ROW_HEIGHT = 14.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CENTRE_WINDOW = 100.0
SIGNAL_PIN_LAYERS = {"met2", "met3"}
ROUTING_LAYERS = ("met1", "met4")
LAYER_ORDER = ["met1", "met2", "met3", "met4", "met5"]
SUPPLY_PINS = {"VPWR", "VGND"}

# The outline is not drawn to a ratio. Its width follows from the residual row and its height
# from 46% of the area, so widening the five channels from 45 to 60 um alone moves the ratio
# by 5% (1.58:1 to 1.66:1 at this area). A ratio within 0.1 of 1.6:1 is taken as near it.
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.1

CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
CLOCK_PORTS = {"clk_fast", "pclk"}
# Gates named u_cgm_* and u_cgs_* fold a divided clock's phase into their enable, so their
# sinks are clk_mem and clk_sym sinks like those of the divider gates.
DIVIDED_CLOCKS = [
    ("clk_mem", "u_clock_reset?u_gate_mem?u_cell"), ("clk_sym", "u_clock_reset?u_gate_sym?u_cell"),
    ("clk_mem", "*u_cgm_*?u_cell"), ("clk_sym", "*u_cgs_*?u_cell"),
]
BUFFERS = ["sky130_fd_sc_hd__buf_*", "sky130_fd_sc_hd__clkbuf_*", "sky130_fd_sc_hd__bufbuf_*",
           "sky130_fd_sc_hd__dlygate*", "sky130_fd_sc_hd__dlymetal*", "sky130_fd_sc_hd__clkdlybuf*"]
INVERTERS = ["sky130_fd_sc_hd__inv_*", "sky130_fd_sc_hd__clkinv_*", "sky130_fd_sc_hd__bufinv_*"]

# Spare flops hold constant zero with every input tied, so they stay off the chains, and each
# spare cell takes its inputs from its own cluster's tie cell.
SPARE = re.compile(r"(spare_\S*?cluster\[\d+\])\.(\w+)")
SPARE_TIE = "tie"
SPARE_TIED_HIGH = {"RESET_B"}

# macro groups: master, instance pattern, count, orientations with the read port on the required side
MACROS = [
    ("residual", "sky130_sram_2kbyte_1rw1r_32x512_8", "u_residual_ring?u_bank[0-3]?u_macro", 4, {"N", "FN"}),
    ("raw", "sky130_sram_2kbyte_1rw1r_32x512_8", "u_raw_ram[01]?u_macro", 2, {"N", "FN"}),
    ("candidate", "sky130_sram_1kbyte_1rw1r_32x256_8", "u_candidate_ram?u_macro", 1, {"S", "FS"}),
    ("packet", "sky130_sram_1kbyte_1rw1r_32x256_8", "u_packet_ram?u_macro", 1, {"N", "FN"}),
]

# port sides from the architecture's port table
PIN_SIDES = [
    ("smp_*", "west"),
    ("sym_*", "east"),
    ("apb_*", "north"),
    ("pclk", "north"),
    ("presetn", "north"),
    ("clk_fast", "south centre"),
    ("div_sync", "south centre"),
    ("rst_n", "south"),
    ("scan_*", "south"),
]


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions[macro] = {}
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in (pin, macro):
                macro = None if words[1] == macro else macro
                pin = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes, directions


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = [(int(x) / scale, int(y) / scale, int(count))
            for x, y, count in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M)]
    if not rows:
        raise Unreadable(f"{path} has no rows")
    design["core"] = (min(row[0] for row in rows), min(row[1] for row in rows),
                      max(row[0] + row[2] * SITE_WIDTH for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS")
    design["components"] = []
    design["status"] = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)", entry)
        design["status"][match.group(1)] = status.group(1) if status else None
        x, y, orient = place.groups() if place else (None, None, None)
        design["components"].append((match.group(1), match.group(2),
                                     x and int(x) / scale, y and int(y) / scale, orient))

    design["pins"] = {}
    design["port_directions"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+) \+ NET", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if name and direction:
            design["port_directions"][name.group(1)] = direction.group(1)
        if name and layer:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
            design["pins"][name.group(1)] = (layer.group(1), location)

    # connections only, ahead of any routing
    design["nets"] = None
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        design["nets"] = {}
        for entry in section.group(1).split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*- (\S+)((?:\s+\( \S+ \S+ \))*)\s*(?:\+|$)", entry)
            if not match:
                raise Unreadable(f"{path} has an unreadable net: {entry.strip()[:80]}")
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def read_settings(path):
    return dict(re.findall(r"^set (\w+) (\S+)\s*$", read_text(path), re.M))


def footprint(master, orient, sizes):
    width, height = sizes[master]
    return (height, width) if orient in {"E", "W", "FE", "FW"} else (width, height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) < 1e-3


def printable(name):
    return name.replace("\\", "")


def is_one_of(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def connect(design, directions):
    if design["nets"] is None:
        raise Unreadable("the placed DEF has no NETS")
    masters = {name: master for name, master, *_ in design["components"]}
    netlist = {"masters": masters, "directions": directions, "net_of": {}, "drivers": {}}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            netlist["net_of"][inst, pin] = net
            if inst == "PIN":
                output = design["port_directions"].get(pin) == "INPUT"
            elif inst not in masters:
                raise Unreadable(f"net {net} names no component {inst}")
            elif pin not in directions.get(masters[inst], {}):
                raise Unreadable(f"no LEF pin {pin} on {masters[inst]}")
            else:
                output = directions[masters[inst]][pin] == "OUTPUT"
            if output:
                netlist["drivers"].setdefault(net, []).append((inst, pin))
    return netlist


def net_of(netlist, inst, pin):
    net = netlist["net_of"].get((inst, pin))
    if net is None:
        raise Broken(f"{printable(inst)} {pin} is not connected")
    return net


def driver(netlist, net):
    drivers = netlist["drivers"].get(net, [])
    if len(drivers) != 1:
        raise Broken(f"net {printable(net)} has {len(drivers)} drivers")
    return drivers[0]


# source of a net past buffers and inverters, with the number of inversions
def source(netlist, net):
    inversions = 0
    for _ in range(64):
        inst, pin = driver(netlist, net)
        master = netlist["masters"].get(inst)
        if inst == "PIN" or not is_one_of(master, BUFFERS + INVERTERS):
            return inst, pin, inversions
        inversions += is_one_of(master, INVERTERS)
        net = net_of(netlist, inst, "A")
    raise Broken(f"net {printable(net)} runs through more than 64 buffers")


def is_scan_flop(netlist, inst):
    pins = netlist["directions"].get(netlist["masters"].get(inst), {})
    return {"CLK", "SCD", "SCE", "Q"} <= pins.keys()


def is_flop(netlist, inst):
    pins = netlist["directions"].get(netlist["masters"].get(inst), {})
    return {"CLK", "Q"} <= pins.keys()


# Walk a clock pin back to a clock port or a divider gate. The pclk mux is followed on A0,
# which scan_mode = 0 selects, so the pclk domain is named pclk although it shifts on clk_fast.
def clock_domain(netlist, net, domains):
    path = []
    while net not in domains:
        if len(path) > 64:
            raise Broken(f"clock net {printable(net)} does not reach a clock")
        path.append(net)
        inst, pin = driver(netlist, net)
        master = netlist["masters"].get(inst)
        divided = [name for name, pattern in DIVIDED_CLOCKS
                   if inst != "PIN" and fnmatch.fnmatchcase(printable(inst), pattern) and pin == "GCLK"]
        if inst == "PIN":
            if pin not in CLOCK_PORTS:
                raise Broken(f"clock net {printable(net)} comes from port {pin}, which carries no clock")
            domains[net] = pin
        elif divided:
            domains[net] = divided[0]
        elif is_one_of(master, BUFFERS + INVERTERS):
            net = net_of(netlist, inst, "A")
        elif pin == "GCLK":
            net = net_of(netlist, inst, "CLK")
        elif pin == "X" and {"A0", "A1", "S"} <= netlist["directions"][master].keys():
            select = source(netlist, net_of(netlist, inst, "S"))
            # synthesis may carry scan_mode through a pair of inverters
            if select[:2] != ("PIN", "scan_mode") or select[2] % 2:
                raise Broken(f"clock mux {printable(inst)} is not selected by scan_mode")
            net = net_of(netlist, inst, "A0")
        else:
            raise Broken(f"clock net {printable(net)} is driven by {printable(inst)} ({master}), "
                         "which is no buffer, gate or mux")
    for step in path:
        domains[step] = domains[net]
    return domains[net]


# Chains are traced from scan_out back through Q to SCD, where every link has one driver.
def trace_chain(netlist, index, owners):
    flops = []
    net = f"scan_out[{index}]"
    try:
        net = net_of(netlist, "PIN", net)
        while True:
            inst, pin, _ = source(netlist, net)
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    return flops[::-1], f"chain {index} starts at port {pin}"
                return flops[::-1], None
            if not is_scan_flop(netlist, inst) or pin != "Q":
                master = netlist["masters"][inst]
                return flops[::-1], (f"chain {index} is broken {len(flops)} flops before scan_out[{index}]: "
                                     f"net {printable(net)} comes from {printable(inst)} {pin} ({master})")
            if inst in owners:
                return flops[::-1], f"{printable(inst)} is on chains {owners[inst]} and {index}"
            owners[inst] = index
            flops.append(inst)
            net = net_of(netlist, inst, "SCD")
    except Broken as error:
        return flops[::-1], f"chain {index}: {error}"


def check_spares(placed, netlist, owners):
    failures = []
    clusters = {}
    for inst in netlist["masters"]:
        match = SPARE.fullmatch(printable(inst))
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = inst
    flops = 0
    for cluster, cells in sorted(clusters.items()):
        tie = cells.get(SPARE_TIE)
        if tie is None:
            failures.append(f"spare {cluster} has no tie cell")
            continue
        for role, inst in sorted(cells.items()):
            if placed["status"].get(inst) != "FIXED":
                failures.append(f"spare {printable(inst)} is not fixed")
            if inst == tie:
                continue
            if is_flop(netlist, inst):
                flops += 1
                if inst in owners:
                    failures.append(f"spare flop {printable(inst)} is on chain {owners[inst]}")
            pins = netlist["directions"][netlist["masters"][inst]]
            for pin, direction in sorted(pins.items()):
                if direction != "INPUT" or pin == "CLK" or pin in SUPPLY_PINS | {"VPB", "VNB"}:
                    continue
                level = "HI" if pin in SPARE_TIED_HIGH else "LO"
                try:
                    source_inst, source_pin = driver(netlist, net_of(netlist, inst, pin))
                except Broken as error:
                    failures.append(f"spare {printable(inst)} {pin}: {error}")
                    continue
                if (source_inst, source_pin) != (tie, level):
                    failures.append(f"spare {printable(inst)} {pin} is not tied to {level} of {printable(tie)}")
    print(f"spare clusters {len(clusters)}, {flops} spare flops off the chains with their inputs tied")
    return failures


def check(args):
    failures = []
    sizes, directions = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    settings = read_settings(args.settings)
    core = placed["core"]

    # starting utilization
    area = 0.0
    for name, master, *_ in floorplan["components"]:
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    fp_core = floorplan["core"]
    utilization = area / ((fp_core[2] - fp_core[0]) * (fp_core[3] - fp_core[1]))
    print(f"starting utilization {100 * utilization:.1f}%")
    # The outline is frozen, so a smaller logic starts below the 46% that set it, never above;
    # far below means the floorplan was made from another netlist.
    if not UTILIZATION_FLOOR <= utilization <= UTILIZATION + UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}% is outside {100 * UTILIZATION_FLOOR:.0f}% to "
                        f"{100 * (UTILIZATION + UTILIZATION_TOLERANCE):.1f}%")

    # outline
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    print(f"die {width:.2f} x {height:.2f} um, aspect ratio {aspect:.2f}:1")
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
        failures.append(f"aspect ratio {aspect:.2f}:1 is not within {ASPECT_TOLERANCE} of {ASPECT_RATIO}:1")

    # macros by query
    boxes = {}
    for group, master, pattern, count, orients in MACROS:
        found = [c for c in placed["components"] if c[1] == master and fnmatch.fnmatchcase(c[0], pattern)]
        if len(found) != count:
            failures.append(f"{group}: {len(found)} macros match {pattern}, expected {count}")
        for name, _, x, y, orient in sorted(found):
            width, height = footprint(master, orient, sizes)
            boxes[name] = (group, (x, y, x + width, y + height))
            if orient not in orients:
                failures.append(f"orientation of {name} is {orient}, expected one of {sorted(orients)}")
            if not (on_grid(x, core[0], SITE_WIDTH) and on_grid(y, core[1], ROW_HEIGHT)):
                failures.append(f"{name} at ({x}, {y}) is off the placement grid")
            if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
                failures.append(f"{name} lies outside the core")
            for gap, edge in ((x - core[0], "west"), (core[2] - x - width, "east"),
                              (y - core[1], "south"), (core[3] - y - height, "north")):
                if 1e-3 < gap < MIN_ROW_HEIGHT + HALO:
                    failures.append(f"{name} leaves {gap:.2f} um to the {edge} core edge, neither flush nor tapped rows")

    # halos against other macros and cells
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name][1]
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        for other in names[index + 1:]:
            if overlaps(halo, boxes[other][1]):
                failures.append(f"{name} and {other} are closer than the {HALO:.0f} um halo")
        for cell, master, x, y, orient in placed["components"]:
            if cell in boxes or master not in sizes:
                continue
            if x is None:
                failures.append(f"{cell} is not placed")
                continue
            width, height = footprint(master, orient, sizes)
            if overlaps(halo, (x, y, x + width, y + height)):
                failures.append(f"{cell} lies in the halo of {name}")

    # residual row channels
    row = sorted((box for group, box in boxes.values() if group == "residual"), key=lambda box: box[0])
    if row:
        channels = [row[0][0] - core[0]] + [b[0] - a[2] for a, b in zip(row, row[1:])] + [core[2] - row[-1][2]]
        for channel in channels:
            if channel < MIN_CHANNEL:
                failures.append(f"residual row channel of {channel:.2f} um is under {MIN_CHANNEL:.0f} um")

    # pin sides and layers
    centre = (die[0] + die[2]) / 2
    for pin, (layer, location) in sorted(placed["pins"].items()):
        if pin in SUPPLY_PINS:
            if layer != "met5":
                failures.append(f"supply pin {pin} is on {layer}, not met5")
            continue
        if layer not in SIGNAL_PIN_LAYERS:
            failures.append(f"pin {pin} is on {layer}")
        sides = [side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(pin.split("[")[0], pattern)]
        if not sides:
            failures.append(f"pin {pin} is not in the port table")
            continue
        if location is None:
            failures.append(f"pin {pin} is not placed")
            continue
        x, y = location
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(edges, key=edges.get)
        expected = sides[0]
        if edge != expected.split()[0] or (expected.endswith("centre") and abs(x - centre) > CENTRE_WINDOW):
            failures.append(f"pin {pin} is on the {edge} edge at ({x:.1f}, {y:.1f}), expected {expected}")
    for pin in SUPPLY_PINS - placed["pins"].keys():
        failures.append(f"supply pin {pin} is missing")

    # scan chains
    netlist = connect(placed, directions)
    ports = sorted(pin for pin in placed["port_directions"] if re.fullmatch(r"scan_(in|out)\[\d+\]", pin))
    expected_ports = sorted(f"scan_{end}[{index}]" for end in ("in", "out") for index in range(CHAIN_COUNT))
    if ports != expected_ports:
        failures.append(f"scan ports {', '.join(ports) or 'none'}, "
                        f"expected scan_in and scan_out 0 to {CHAIN_COUNT - 1}")
    owners = {}
    chains = []
    for index in range(CHAIN_COUNT):
        flops, fault = trace_chain(netlist, index, owners)
        chains.append((index, flops, fault))
        if fault:
            failures.append(fault)

    failures.extend(check_spares(placed, netlist, owners))
    unchained = sorted(printable(inst) for inst in netlist["masters"]
                       if is_scan_flop(netlist, inst) and inst not in owners and not SPARE.fullmatch(printable(inst)))
    if unchained:
        failures.append(f"scan flops on no chain: {len(unchained)}, {', '.join(unchained[:3])}"
                        + (" and more" if len(unchained) > 3 else ""))

    # domains, scan enable and chain ends
    domains = {}
    lengths = {}
    for index, flops, fault in chains:
        members = {}
        clock_faults = set()
        for inst in flops:
            try:
                members.setdefault(clock_domain(netlist, net_of(netlist, inst, "CLK"), domains), []).append(inst)
            except Broken as error:
                clock_faults.add(f"chain {index}: {error}")
        failures.extend(sorted(clock_faults))
        complete = not fault and not clock_faults
        if len(members) > 1:
            counts = ", ".join(f"{domain} {len(insts)}" for domain, insts in sorted(members.items()))
            fewest = min(members.values(), key=len)[0]
            failures.append(f"chain {index} mixes clock domains ({counts}), {printable(fewest)} among them")
            continue

        wrong_enables = []
        for inst in flops:
            try:
                port, pin, inversions = source(netlist, net_of(netlist, inst, "SCE"))
            except Broken:
                port, pin, inversions = None, None, 0
            if (port, pin, inversions % 2) != ("PIN", "scan_en", 0):
                wrong_enables.append(inst)
        if wrong_enables:
            failures.append(f"chain {index}: SCE of {printable(wrong_enables[0])} is not driven from scan_en"
                            + (f", nor on {len(wrong_enables) - 1} more flops" if len(wrong_enables) > 1 else ""))
        if not members:
            continue

        # no chain ends on a first stage
        domain = next(iter(members))
        last = flops[-1]
        try:
            inst, pin, _ = source(netlist, net_of(netlist, last, "D"))
            if inst != "PIN" and is_flop(netlist, inst):
                other = clock_domain(netlist, net_of(netlist, inst, "CLK"), domains)
                if other != domain:
                    failures.append(f"chain {index} ends on {printable(last)}, "
                                    f"which takes D from the {other} flop {printable(inst)}")
        except Broken as error:
            failures.append(f"chain {index}: {error}")
        print(f"chain {index} {domain} length {len(flops)}" + ("" if complete else ", incomplete"))
        if complete:
            lengths.setdefault(domain, []).append(len(flops))

    # balance within each domain
    for domain, counts in sorted(lengths.items()):
        if (max(counts) - min(counts)) > CHAIN_BALANCE * max(counts):
            failures.append(f"{domain} chains of {min(counts)} to {max(counts)} flops differ by "
                            f"{100 * (max(counts) - min(counts)) / max(counts):.0f}%, "
                            f"over {100 * CHAIN_BALANCE:.0f}%")

    # flow settings
    low, high = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    if (low, high) != ROUTING_LAYERS:
        failures.append(f"signal routing layers {low}..{high}, expected {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    clock_layer = settings.get("min_clock_layer")
    if clock_layer not in LAYER_ORDER[:LAYER_ORDER.index(ROUTING_LAYERS[1]) + 1]:
        failures.append(f"clock routing starts on {clock_layer}, outside {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    for layer_name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if settings.get(layer_name) not in SIGNAL_PIN_LAYERS:
            failures.append(f"{layer_name} is {settings.get(layer_name)}")
    if float(settings.get("macro_halo", 0)) < HALO:
        failures.append(f"macro_halo {settings.get('macro_halo')} is under {HALO:.0f} um")
    if float(settings.get("macro_channel", 0)) < MIN_CHANNEL:
        failures.append(f"macro_channel {settings.get('macro_channel')} is under {MIN_CHANNEL:.0f} um")
    if abs(float(settings.get("core_utilization", 0)) - UTILIZATION) > 1e-6:
        failures.append(f"core_utilization {settings.get('core_utilization')} is not {UTILIZATION}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
