#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the new netlist, for the routed database.

Reads the netlist synthesized from the patched RTL and the netlist written from the routed
database of the frozen design, and writes the cells to copy and the nets at their boundary
as JSON for the ECO's layout script. Fails on anything that it cannot place in the cone.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

REGISTER_MASTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]*|s?df[a-z]*)_\d+$")
# data pins of a register, whose nets differ between a plain and an enable flop
DATA_PINS = {"D", "DE"}
CONTROL_PINS = {"CLK", "CLK_N", "RESET_B", "SET_B"}


def parse_netlist(path):
    """Instances (name -> master, pin -> net) and ports (bit name -> direction)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statements = [s.strip() for s in split_statements(body)]
    ports = {}
    instances = {}
    for statement in statements:
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            kind, _, msb, lsb, names = match.groups()
            if kind == "wire":
                continue
            for name in split_names(names):
                if msb is None:
                    ports[name] = kind
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if head == "assign":
            raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = unescape(name)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                # a bus, most significant bit first
                bits = split_names(value.strip("{} "))
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif value:
                pins[pin] = unescape(value)
        instances[name] = (master, pins)
    return instances, ports


def split_statements(body):
    statement = []
    escaped = False
    for char in body:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)
    yield "".join(statement)


def split_names(names):
    return [unescape(name) for name in re.findall(r"\\\S+|[^\s,]+", names)]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return name.split("$", 1)[0]


def register_class(master):
    """Scan and plain flops of one kind share a class: df/sdf, edf/sedf, each with its reset."""
    cell = master.split("__", 1)[1].rsplit("_", 1)[0]
    if cell.startswith("s"):
        cell = cell[1:]
    return cell


def liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--registers", required=True, help="patterns of the registers whose next state changes")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the routed database, as the flow wrote them")
    parser.add_argument("--prefix", default="eco_cc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    new_instances, new_ports = parse_netlist(args.new)
    routed_instances, routed_ports = parse_netlist(args.routed)

    # ports stay as they were
    if {p: d for p, d in new_ports.items()} != {p: d for p, d in routed_ports.items()}:
        raise SystemExit("the new netlist's ports differ from the routed database's")

    def is_register(master):
        return bool(REGISTER_MASTER.match(master))

    routed_registers = {register_base(n): n for n, (m, _) in routed_instances.items() if is_register(m)}
    new_registers = {register_base(n): n for n, (m, _) in new_instances.items() if is_register(m)}

    patterns = [line.split("#", 1)[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    changed = set()
    for pattern in patterns:
        # '*' is the only wildcard, so bit selects read as written
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [base for base in new_registers if expression.match(base)]
        if not matched:
            raise SystemExit(f"pattern {pattern} matches no register of the new netlist")
        changed.update(matched)
    added = {base for base in new_registers if base not in routed_registers}
    removed = {base for base in routed_registers if base not in new_registers}
    if removed:
        raise SystemExit(f"registers of the routed database missing from the new netlist: {sorted(removed)[:10]}")
    changed |= added

    # drivers and loads in the new netlist
    driver = {}
    loads = defaultdict(list)
    for port, direction in new_ports.items():
        if direction == "input":
            driver[port] = ("port", port)
    for name, (master, pins) in new_instances.items():
        cell_outputs = outputs.get(master)
        if cell_outputs is None:
            raise SystemExit(f"no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if pin.split("[", 1)[0] in cell_outputs:
                if net in driver:
                    raise SystemExit(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def existing(name):
        """The routed database's instance for a register, macro or kept cell of the new netlist."""
        master = new_instances[name][0]
        if is_register(master):
            base = register_base(name)
            if base in changed and base in added:
                return None
            return routed_registers.get(base)
        # instantiated cells keep their names, and synthesized gates' names mean nothing across runs
        if not re.fullmatch(r"_\d+_", name) and name in routed_instances and routed_instances[name][0] == master:
            return name
        return None

    def sibling_pins(net):
        """Pins of unchanged registers that the routed database already drives from this net."""
        refs = []
        for name, pin in loads.get(net, []):
            master = new_instances[name][0]
            if not is_register(master):
                continue
            base = register_base(name)
            if base in changed:
                if pin in DATA_PINS:
                    continue
                if base in added:
                    continue
            routed_name = routed_registers.get(base)
            if routed_name is None:
                continue
            routed_master, routed_pins = routed_instances[routed_name]
            if pin in DATA_PINS and register_class(routed_master) != register_class(master):
                continue
            if pin not in CONTROL_PINS | DATA_PINS or pin not in routed_pins:
                continue
            refs.append([routed_name, pin])
        return refs

    cells = {}
    nets = {}
    counter = [0, 0]

    def new_net_name():
        counter[1] += 1
        return f"{args.prefix}_net_{counter[1]}"

    def resolve(net):
        """The reference of a net of the new netlist, copying its driver where it has to be."""
        if net in nets:
            return nets[net]["id"]
        source = driver.get(net)
        if source is None:
            raise SystemExit(f"net {net} has no driver")
        if source[0] == "port":
            nets[net] = {"id": net, "kind": "port", "port": source[1]}
            return net
        name, pin = source
        master = new_instances[name][0]
        # a clock net is taken at a leaf of the routed tree, beside a register that it clocks
        clock_refs = [ref for ref in sibling_pins(net) if ref[1] in ("CLK", "CLK_N")]
        if clock_refs:
            nets[net] = {"id": net, "kind": "boundary", "refs": clock_refs}
            return net
        routed_name = existing(name)
        if routed_name is not None:
            if pin not in routed_instances[routed_name][1]:
                raise SystemExit(f"{routed_name} has no pin {pin}")
            nets[net] = {"id": net, "kind": "boundary", "refs": [[routed_name, pin]]}
            return net
        if is_register(master):
            # an added register drives it
            nets[net] = {"id": net, "kind": "new", "name": new_net_name()}
            return net
        refs = sibling_pins(net)
        if refs:
            nets[net] = {"id": net, "kind": "boundary", "refs": refs}
            return net
        if master.startswith("sky130_sram") or name.endswith("u_cell"):
            raise SystemExit(f"{name} ({master}) is not in the routed database")
        nets[net] = {"id": net, "kind": "new", "name": new_net_name()}
        copy_cell(name)
        return net

    def copy_cell(name):
        if name in cells:
            return
        master, pins = new_instances[name]
        counter[0] += 1
        cells[name] = {"name": f"{args.prefix}_{counter[0]}", "master": master, "source": name, "pins": {}}
        for pin, net in sorted(pins.items()):
            cells[name]["pins"][pin] = resolve(net)

    registers = []
    for base in sorted(changed):
        name = new_registers[base]
        master, pins = new_instances[name]
        entry = {"register": base, "source": name, "master": master, "pins": {}}
        if base in added:
            entry["new"] = True
            entry["name"] = name
            connect = sorted(pins)
        else:
            entry["new"] = False
            entry["name"] = routed_registers[base]
            routed_master = routed_instances[entry["name"]][0]
            if register_class(routed_master) != register_class(master):
                raise SystemExit(f"{base} is {routed_master} in the routed database and {master} in the new netlist")
            connect = [pin for pin in sorted(pins) if pin in DATA_PINS]
        for pin in connect:
            net = pins[pin]
            if pin.split("[", 1)[0] in outputs[master]:
                # an added register's output, which loads of the cones use
                if net not in nets:
                    nets[net] = {"id": net, "kind": "new", "name": new_net_name()}
                entry["pins"][pin] = net
            else:
                entry["pins"][pin] = resolve(net)
        registers.append(entry)

    # outputs of added registers that other copied cells read
    for entry in registers:
        if entry["new"]:
            master, pins = new_instances[entry["source"]]
            for pin in pins:
                if pin.split("[", 1)[0] in outputs[master]:
                    net = pins[pin]
                    nets.setdefault(net, {"id": net, "kind": "new", "name": new_net_name()})
                    entry["pins"][pin] = net

    # an added register joins a chain of its own domain: the chains that hold registers on its clock net
    chains = json.load(open(args.chains))
    chain_of = {}
    for chain in chains:
        for flop in chain["flops"]:
            chain_of[register_base(flop)] = chain["index"]
    for entry in registers:
        if not entry["new"]:
            continue
        master, pins = new_instances[entry["source"]]
        clock = pins.get("CLK")
        if clock is None:
            raise SystemExit(f"{entry['register']} has no clock pin")
        indices = set()
        for name, pin in loads.get(clock, []):
            base = register_base(name)
            if pin == "CLK" and base in chain_of and base not in added:
                indices.add(chain_of[base])
        if not indices:
            raise SystemExit(f"no chain holds a register on the clock of {entry['register']}")
        entry["chains"] = sorted(indices)

    kinds = defaultdict(int)
    for cell in cells.values():
        kinds[cell["master"]] += 1
    result = {
        "registers": registers,
        "cells": sorted(cells.values(), key=lambda c: c["name"]),
        "nets": sorted(nets.values(), key=lambda n: n["id"]),
        "summary": {
            "changed_registers": len(changed) - len(added),
            "added_registers": len(added),
            "copied_cells": len(cells),
            "new_nets": sum(1 for n in nets.values() if n["kind"] == "new"),
            "boundary_nets": sum(1 for n in nets.values() if n["kind"] != "new"),
            "cells_by_master": dict(sorted(kinds.items())),
        },
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    # the same as plain lines for the layout script, one object a line, names without spaces
    with open(args.out.rsplit(".", 1)[0] + ".txt", "w") as handle:
        for net in result["nets"]:
            if net["kind"] == "new":
                handle.write(f"net {net['id']} new {net['name']}\n")
            elif net["kind"] == "port":
                handle.write(f"net {net['id']} port {net['port']}\n")
            else:
                refs = " ".join(f"{inst} {pin}" for inst, pin in net["refs"])
                handle.write(f"net {net['id']} boundary {refs}\n")
        for cell in result["cells"]:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"cell {cell['name']} {cell['master']} {pins}\n")
        for entry in result["registers"]:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(entry["pins"].items()))
            kind = "new" if entry["new"] else "old"
            handle.write(f"register {entry['name']} {entry['master']} {kind} {pins}\n")
            if entry["new"]:
                handle.write(f"join {entry['name']} {' '.join(str(i) for i in entry['chains'])}\n")
        for chain in chains:
            handle.write(f"chain {chain['index']} {' '.join(chain['flops'])}\n")
    summary = result["summary"]
    print(f"registers changed {summary['changed_registers']}, added {summary['added_registers']}, "
          f"cells copied {summary['copied_cells']}, nets new {summary['new_nets']}, boundary {summary['boundary_nets']}")


if __name__ == "__main__":
    sys.exit(main())
