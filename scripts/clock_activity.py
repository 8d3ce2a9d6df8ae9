#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_units import CLOCK_PORTS, Netlist  # noqa: E402


def fail(message):
    print(f"clock activity: {message}", file=sys.stderr)
    sys.exit(1)


def open_shares(gates, log_path):
    if not log_path.is_file():
        fail(f"no workload log {log_path}")
    log = log_path.read_text(errors="replace")
    if not re.search(r"^gating monitor end$", log, re.M) or not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"the workload run in {log_path} did not end with the monitor's counts and BENCH PASS")
    counts = {name: (int(clk), int(gclk)) for name, clk, gclk in re.findall(r"^gate (\S+) clk (\d+) gclk (\d+)$", log, re.M)}
    shares = {}
    for gate in gates:
        clk, gclk = counts.get(gate["name"], (0, 0))
        if clk == 0:
            fail(f"gate {gate['name']} has no clock edges in {log_path}")
        shares[gate["instance"]] = gclk / clk
    return shares


def gated_nets(netlist, gate):
    # the gate's output and every net that the clock tree's buffers carry it on to
    nets = list(netlist.pins[gate].get("GCLK", []))
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance in netlist.clock_successors(net):
            for output in netlist.output_nets(instance):
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
    return seen


def main():
    parser = argparse.ArgumentParser(description="Each clock net's gate and open share from the workload run")
    parser.add_argument("--gates", type=Path, required=True, help="gates.json of the gating run")
    parser.add_argument("--log", type=Path, required=True, help="the gating run's log")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.gates.is_file():
        fail(f"no gate list {arguments.gates}")
    gates = json.loads(arguments.gates.read_text())["gates"]
    shares = open_shares(gates, arguments.log)
    netlist = Netlist(arguments.netlist)

    owner = {}
    for gate in gates:
        for net in gated_nets(netlist, gate["instance"]):
            if net in owner:
                fail(f"net {net} is behind both {owner[net]} and {gate['instance']}")
            owner[net] = gate["instance"]
    clock_nets = set(CLOCK_PORTS)
    for instance in netlist.clock_cells:
        clock_nets.update(netlist.output_nets(instance))

    # Ungated nets keep the timer's own clock activity, so their share column is empty.
    rows = ["net\tgate\topen_share"]
    for net in sorted(clock_nets | set(owner)):
        gate = owner.get(net)
        rows.append(f"{net}\t{gate or '-'}\t{shares[gate]:.6f}" if gate else f"{net}\t-\t-")
    arguments.out.write_text("\n".join(rows) + "\n")
    for gate in gates:
        print(f"{gate['name']:<40} open share {shares[gate['instance']]:.4f}")
    print(f"clock activity: {len(clock_nets | set(owner))} clock nets, {len(owner)} behind {len(gates)} gates")


if __name__ == "__main__":
    main()
