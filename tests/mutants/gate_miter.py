#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

STUB = """(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
"""

# Each case is a survivor of the sign-off's draw that only opens a clock gate more often, the unit that
# holds the gate, the mutant's change and a bad change that alters a register, which the proof must find.
CASES = {
    "tracker_flags": {
        "sources": ["rtl/tracker.sv"],
        "libraries": ["rtl/sine_table.sv"],
        "module": "tracker",
        "checks": "  // checks\n",
        "change": ("assign flags_enable = cand_write | bank_clear | flag_clear | (bank_valid_count",
                   "assign flags_enable = 1'b1 | (bank_valid_count"),
        "bad": ("valid_count[b] <= valid_count[b] + {7'd0, bank_set} - {7'd0, bank_drop};",
                "valid_count[b] <= valid_count[b] + {7'd0, bank_set} - {7'd0, bank_drop} + {7'd0, mem_phase};"),
    },
}


def copy(source, case, module, change=None):
    text = source
    if case["checks"] not in text:
        raise SystemExit(f"{case['module']} has no checks section to leave out")
    text = text[:text.index(case["checks"])] + "endmodule\n"
    text = text.replace(f"module {case['module']} ", f"module {module} ", 1)
    if change is not None:
        old, new = change
        if text.count(old) != 1:
            raise SystemExit(f"the change for {module} does not match the RTL once")
        text = text.replace(old, new)
    return text


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]")
    return names


def clock_enables(module):
    # The sdlclkp latch is open while CLK is low and every enable here is a register output or a unit
    # input, both steady between CLK rising edges, so GCLK rises exactly at the CLK rising edges before
    # which enable or test_enable is high. A flop behind the gate is therefore the same flop on CLK with
    # that OR as its clock enable, and the gate cell is removed.
    cells = module["cells"]
    next_bit = 1 + max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
                       + [bit for cell in cells.values() for bits in cell["connections"].values()
                          for bit in bits if isinstance(bit, int)])
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "clock_gate":
            continue
        pins = cell["connections"]
        opened = next_bit
        next_bit += 1
        cells[f"{name}.open"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["enable"], "B": pins["test_enable"], "Y": [opened]},
        }
        gates[pins["gated_clk"][0]] = (pins["clk"], opened)
        del cells[name]

    moved = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"):
            continue
        pins = cell["connections"]
        if pins["CLK"][0] not in gates:
            continue
        clock, opened = gates[pins["CLK"][0]]
        pins["CLK"] = clock
        cell["port_directions"]["EN"] = "input"
        if cell["type"] in ("$dff", "$adff", "$aldff"):
            cell["type"] += "e"
            cell["parameters"]["EN_POLARITY"] = 1
            pins["EN"] = [opened]
        else:
            both = next_bit
            next_bit += 1
            own = pins["EN"]
            if not int(str(cell["parameters"]["EN_POLARITY"]), 2):
                raise SystemExit(f"{name}: an active-low enable behind a gate is not handled")
            cells[f"{name}.enable"] = {
                "hide_name": 0, "type": "$and", "attributes": {},
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": own, "B": [opened], "Y": [both]},
            }
            pins["EN"] = [both]
        moved += 1
    left = [name for name, cell in cells.items()
            if "CLK" in cell["connections"] and cell["connections"]["CLK"][0] in gates]
    if left:
        raise SystemExit(f"cells still on a gated clock: {left[:5]}")
    return moved


def registers(module):
    names = net_names(module)
    found = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "Q" in cell["connections"]:
            for bit in cell["connections"]["Q"]:
                found[names.get(bit, f"bit{bit}")] = bit
    return found


def miter(frozen, mutant):
    # one module: both copies side by side on shared inputs, every output and register compared
    top = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    offset = 1 + max([bit for net in frozen["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
                     + [bit for cell in frozen["cells"].values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)])
    shared = {}
    for name, port in frozen["ports"].items():
        if port["direction"] == "input":
            top["ports"][name] = port
            for frozen_bit, mutant_bit in zip(port["bits"], mutant["ports"][name]["bits"]):
                shared[mutant_bit] = frozen_bit

    def moved(bit):
        if not isinstance(bit, int):
            return bit
        return shared.get(bit, bit + offset)

    for prefix, module, remap in (("frozen", frozen, lambda bit: bit), ("mutant", mutant, moved)):
        for name, cell in module["cells"].items():
            copied = json.loads(json.dumps(cell))
            copied["connections"] = {pin: [remap(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            top["cells"][f"{prefix}.{name}"] = copied
        for name, net in module["netnames"].items():
            top["netnames"][f"{prefix}.{name}"] = {"hide_name": net.get("hide_name", 0),
                                                   "bits": [remap(bit) for bit in net["bits"]], "attributes": {}}

    next_bit = 2 * offset + 1
    checks = []
    for name, port in frozen["ports"].items():
        if port["direction"] == "output":
            checks.append((f"output.{name}", port["bits"], [moved(bit) for bit in mutant["ports"][name]["bits"]]))
    frozen_registers = registers(frozen)
    mutant_registers = registers(mutant)
    if set(frozen_registers) != set(mutant_registers):
        raise SystemExit("the copies' registers differ in name")
    for name in sorted(frozen_registers):
        checks.append((f"register.{name}", [frozen_registers[name]], [moved(mutant_registers[name])]))

    for label, gold, gate in checks:
        same = next_bit
        next_bit += 1
        width = len(gold)
        top["cells"][f"{label}.same"] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gold, "B": gate, "Y": [same]},
        }
        top["cells"][label] = {
            "hide_name": 0, "type": "$assert", "attributes": {"keep": 1},
            "parameters": {}, "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [same], "EN": ["1"]},
        }
        top["netnames"][f"{label}.equal"] = {"hide_name": 0, "bits": [same], "attributes": {}}
    return top, len(checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out", type=Path)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    case = CASES[args.case]
    args.out.mkdir(parents=True, exist_ok=True)
    source = "".join((ROOT / path).read_text() for path in case["sources"])
    frozen = f"{case['module']}_frozen"
    mutant = f"{case['module']}_mutant"
    (args.out / "frozen.sv").write_text(copy(source, case, frozen))
    text = copy(source, case, mutant, case["change"])
    if args.bad:
        old, new = case["bad"]
        if text.count(old) != 1:
            raise SystemExit("the bad change does not match the RTL once")
        text = text.replace(old, new)
    (args.out / "mutant.sv").write_text(text)
    (args.out / "clock_gate_stub.sv").write_text(STUB)
    packages = [str(ROOT / path) for path in ["rtl/search_tables_pkg.sv"] + case.get("libraries", [])]

    # both copies flattened and their memories mapped to flops before the gates become enables
    script = ("read_verilog -sv clock_gate_stub.sv; "
              f"read_slang {' '.join(packages)} frozen.sv mutant.sv --top {frozen} --top {mutant}; "
              f"setattr -mod -unset top; proc; flatten; memory -nomap; memory_map; opt_clean; write_json units.json")
    subprocess.run(["yosys", "-q", "-l", "units.log", "-p", script], cwd=args.out, check=True)
    units = json.loads((args.out / "units.json").read_text())["modules"]
    for name in (frozen, mutant):
        if clock_enables(units[name]) == 0:
            raise SystemExit(f"{name} has no flop behind a clock gate")
    top, count = miter(units[frozen], units[mutant])
    (args.out / "miter.json").write_text(json.dumps({"creator": "gate_miter.py", "modules": {"miter": top}}))
    shutil.copy(HERE / "gate_miter.sby", args.out / "gate_miter.sby")
    print(f"{args.case}: {count} outputs and registers compared")


if __name__ == "__main__":
    main()
