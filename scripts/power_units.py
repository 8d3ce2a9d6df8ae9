#!/usr/bin/env python3
import argparse
import csv
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_units import Netlist, attribute_units, power_group  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["sequential", "combinational", "clock", "macro"]
PARTS = ["internal_w", "switching_w", "leakage_w", "total_w"]


class PowerError(Exception):
    pass


def read_power(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"no power table {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise PowerError(f"{path} has columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise PowerError(f"{path} line {number} has {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise PowerError(f"{path} line {number} holds a value that is not a number")
            rows.append((row[0].replace("\\", ""), row[1], dict(zip(PARTS, values))))
    if not rows:
        raise PowerError(f"{path} holds no instances")
    return rows


def macro_power(limits_path):
    limits = tomllib.loads(limits_path.read_text())
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        raise PowerError(f"{limits_path} gives no [power] macro_mw")
    return table


def summarize(power_path, netlist, limits_path):
    rows = read_power(power_path)
    fixed_mw = macro_power(limits_path)
    units = attribute_units(netlist)
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    group_power = defaultdict(lambda: defaultdict(float))
    missing = 0
    for instance, cell, values in rows:
        if instance in netlist.cells:
            unit = units[instance]
            group = power_group(netlist, instance)
        elif cell.startswith("sky130_fd_sc_hd__") and values["total_w"] < 1e-9:
            # taps, fill, decap and diodes are in the layout but not in the netlist
            unit = group = "physical"
        else:
            missing += 1
            unit, group = "not in netlist", "combinational"
        unit_cells[unit] += 1
        unit_power[unit][group] += values["total_w"]
        for part in PARTS:
            group_power[group][part] += values[part]
    macros = [instance for instance in netlist.cells if netlist.is_macro(instance)]
    fixed_w = 0.0
    for instance in macros:
        master = netlist.cells[instance]
        if master not in fixed_mw:
            raise PowerError(f"{limits_path} gives no macro_mw for {master}")
        fixed_w += fixed_mw[master] / 1000.0
    return {"units": unit_power, "cells": unit_cells, "groups": group_power, "fixed_w": fixed_w,
            "macros": len(macros), "missing": missing, "rows": len(rows)}


def report_lines(summary, source):
    mw = 1000.0
    lines = [f"power by unit from {source}, in mW", ""]
    header = f"{'unit':<18} {'cells':>6} " + " ".join(f"{group:>13}" for group in GROUPS) + f" {'total':>9}"
    lines.append(header)
    units = summary["units"]
    order = sorted((unit for unit in units if unit != "physical"),
                   key=lambda unit: -sum(units[unit].values()))
    if "physical" in units:
        order.append("physical")
    for unit in order:
        values = units[unit]
        lines.append(f"{unit:<18} {summary['cells'][unit]:>6} "
                     + " ".join(f"{values.get(group, 0.0) * mw:>13.3f}" for group in GROUPS)
                     + f" {sum(values.values()) * mw:>9.3f}")
    lines.append("")
    lines.append(f"{'group':<18} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    groups = summary["groups"]
    total = 0.0
    for group in GROUPS + (["physical"] if "physical" in groups else []):
        values = groups.get(group, {})
        lines.append(f"{group:<18} " + " ".join(f"{values.get(part, 0.0) * mw:>9.3f}" for part in PARTS))
        total += values.get("total_w", 0.0)
    fixed = summary["fixed_w"]
    lines.append(f"{'macro, fixed':<18} {'':>9} {'':>9} {'':>9} {fixed * mw:>9.3f}")
    lines.append(f"{'total':<18} {'':>9} {'':>9} {'':>9} {(total + fixed) * mw:>9.3f}")
    lines.append("")
    lines.append(f"The macro row is the SRAMs' own Liberty power. The fixed row adds the specification's "
                 f"{fixed * mw / max(summary['macros'], 1):.1f} mW for each of the {summary['macros']} SRAMs.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by group from a table of instance power")
    parser.add_argument("--power", type=Path, required=True, help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True, help="the [power] macro_mw table")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        summary = summarize(arguments.power, Netlist(arguments.netlist), arguments.limits)
    except (PowerError, ValueError, OSError) as error:
        print(f"power by unit: {error}", file=sys.stderr)
        sys.exit(1)
    lines = report_lines(summary, arguments.power)
    if summary["missing"]:
        print(f"power by unit: {summary['missing']} instances of {arguments.power} are not in {arguments.netlist}",
              file=sys.stderr)
        sys.exit(1)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
