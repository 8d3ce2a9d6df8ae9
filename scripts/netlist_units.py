import re
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
CLOCK_PORTS = ("clk_fast", "pclk")
MACRO_PREFIX = "sky130_sram_"
KIT_PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"^(clk)?(buf|inv|bufinv|bufbuf|dlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s|clkinvlp)_\d+$")
SEQUENTIAL = re.compile(r"^(s?e?dfx|s?dfr|s?dfs|dfbb|edf|sedf|dl[xr]|dlclkp|sdlclkp)")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")
MUX = re.compile(r"^mux2i?_\d+$")
GATE_PATTERN = re.compile(r"(^|\.)u_(cg|cgm|cgs)_[A-Za-z0-9_\[\]]+$")
DIVIDER_GATES = {"u_clock_reset.u_gate_mem": "clk_mem", "u_clock_reset.u_gate_sym": "clk_sym"}
GATE_DOMAINS = {"cg": "clk_fast", "cgm": "clk_mem", "cgs": "clk_sym"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [plain(part.strip()) for part in text[1:-1].split(",") if part.strip()]
    return [plain(text)]


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
                continue
            instance = plain(name)
            self.cells[instance] = cell
            pins = {}
            for pin, net_text in PIN.findall(connections.strip()):
                nets = split_nets(net_text)
                pins[pin] = nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers[net].append(instance)
                    else:
                        self.loads[net].append((instance, pin))
            self.pins[instance] = pins
        if not self.cells:
            raise ValueError(f"no cell instances in {path}")
        self.assigns = dict((plain(left), plain(right)) for left, right in
                            re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
        self.clock_cells = self._clock_network()

    def kit_name(self, instance):
        cell = self.cells[instance]
        return cell[len(KIT_PREFIX):] if cell.startswith(KIT_PREFIX) else None

    def is_macro(self, instance):
        return self.cells[instance].startswith(MACRO_PREFIX)

    def is_sequential(self, instance):
        name = self.kit_name(instance)
        return name is not None and SEQUENTIAL.match(name) is not None

    def output_nets(self, instance):
        return [net for pin, nets in self.pins[instance].items() if pin in OUTPUT_PINS for net in nets]

    def clock_successors(self, net):
        # the cells that pass a clock on: buffers, inverters, the gates' CLK pin and the muxes' data pins
        for instance, pin in self.loads.get(net, []):
            name = self.kit_name(instance)
            if name is None:
                continue
            if BUFFER.match(name) or (CLOCK_GATE.match(name) and pin == "CLK") or (MUX.match(name) and pin in ("A0", "A1")):
                yield instance

    def _clock_network(self):
        cells = set()
        nets = [port for port in CLOCK_PORTS]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance in self.clock_successors(net):
                cells.add(instance)
                for output in self.output_nets(instance):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return cells

    def clock_gates(self):
        return sorted(instance for instance in self.cells
                      if (self.kit_name(instance) or "").startswith("sdlclkp_"))

    def sinks(self, gate):
        flops = 0
        macro_pins = 0
        nets = list(self.pins[gate].get("GCLK", []))
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                if self.is_macro(instance):
                    macro_pins += 1
                elif instance in self.clock_cells:
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            nets.append(output)
                elif self.is_sequential(instance):
                    flops += 1
        return flops, macro_pins


def gate_name(instance):
    return instance[:-len(".u_cell")] if instance.endswith(".u_cell") else instance


def gate_domain(name):
    if name in DIVIDER_GATES:
        return DIVIDER_GATES[name]
    match = GATE_PATTERN.search(name)
    if match:
        return GATE_DOMAINS[match.group(2)]
    return None


def named_unit(instance):
    if "." not in instance:
        return None
    parts = instance.split(".")
    generate = re.match(r"^gen_\w+(\[\d+\])$", parts[0])
    if generate and len(parts) > 2:
        return parts[1] + generate.group(1)
    return parts[0]


def net_unit(net):
    if net in CLOCK_PORTS or "." not in net:
        return None
    return named_unit(net)


def attribute_units(netlist):
    """Each instance's unit: its own name's prefix, else the unit of the net that it drives, else
    the unit most common among the cells that it drives, then among those that drive it."""
    units = {}
    for instance in netlist.cells:
        if netlist.is_macro(instance):
            units[instance] = "SRAMs"
        elif named_unit(instance):
            units[instance] = named_unit(instance)
        elif instance in netlist.clock_cells:
            units[instance] = "clock tree"
        else:
            for net in netlist.output_nets(instance):
                if net_unit(net):
                    units[instance] = net_unit(net)
                    break

    open_cells = [instance for instance in netlist.cells if instance not in units]
    for direction in ("loads", "drivers", "loads", "drivers"):
        changed = True
        while changed and open_cells:
            changed = False
            still_open = []
            for instance in open_cells:
                votes = Counter()
                if direction == "loads":
                    for net in netlist.output_nets(instance):
                        for load, _ in netlist.loads.get(net, []):
                            if load in units and units[load] not in ("clock tree", "SRAMs"):
                                votes[units[load]] += 1
                else:
                    for pin, nets in netlist.pins[instance].items():
                        if pin in OUTPUT_PINS:
                            continue
                        for net in nets:
                            for driver in netlist.drivers.get(net, []):
                                if driver in units and units[driver] not in ("clock tree", "SRAMs"):
                                    votes[units[driver]] += 1
                if votes:
                    units[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
                else:
                    still_open.append(instance)
            open_cells = still_open
    for instance in open_cells:
        units[instance] = "ports"
    return units


def power_group(netlist, instance):
    if netlist.is_macro(instance):
        return "macro"
    if instance in netlist.clock_cells:
        return "clock"
    if netlist.is_sequential(instance):
        return "sequential"
    return "combinational"
