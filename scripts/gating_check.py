#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_units import Netlist, gate_domain, gate_name  # noqa: E402
from power_units import PowerError, report_lines, summarize  # noqa: E402

BENCH = "tb_larache_rx"
MONITOR = "gating_monitor"


def fail(message):
    print(f"gating check: {message}", file=sys.stderr)
    sys.exit(1)


def monitor_source(gates):
    lines = [f"module {MONITOR};", f"  longint clk_edges [{len(gates)}];", f"  longint gclk_edges [{len(gates)}];",
             f"  logic [{len(gates) - 1}:0] clk_last;", f"  logic [{len(gates) - 1}:0] gclk_last;", ""]
    for index, gate in enumerate(gates):
        cell = f"{BENCH}.dut.\\{gate['instance']} "
        # a rise counts only from 0, so the unknown start adds no edge
        for pin, count, last in (("CLK", "clk_edges", "clk_last"), ("GCLK", "gclk_edges", "gclk_last")):
            lines += [f"  always @({cell}.{pin}) begin",
                      f"    if ({cell}.{pin} === 1'b1 && {last}[{index}] === 1'b0) {count}[{index}]++;",
                      f"    {last}[{index}] = {cell}.{pin};",
                      "  end"]
    lines += ["", "  final begin"]
    for index, gate in enumerate(gates):
        lines.append(f"    $display(\"gate {gate['name']} clk %0d gclk %0d\", clk_edges[{index}], gclk_edges[{index}]);")
    lines += ["    $display(\"gating monitor end\");", "  end", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    if not arguments.netlist.is_file() or arguments.netlist.stat().st_size == 0:
        fail(f"no netlist {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    gates = []
    for instance in netlist.clock_gates():
        flops, macro_pins = netlist.sinks(instance)
        name = gate_name(instance)
        gates.append({"instance": instance, "name": name, "domain": gate_domain(name), "flops": flops,
                      "macro_pins": macro_pins})
    if not gates:
        fail(f"no clock gate in {arguments.netlist}")

    sources = [arguments.cells / "primitives.v", arguments.cells / "sky130_fd_sc_hd.v"]
    sources += sorted(arguments.models.glob("*.v")) + [arguments.netlist, arguments.bench]
    for source in sources:
        if not source.is_file():
            fail(f"no source {source}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    monitor = arguments.out / f"{MONITOR}.sv"
    monitor.write_text(monitor_source(gates))
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [str(source.resolve()) for source in sources + [monitor]]
    (arguments.out / "files.f").write_text("\n".join(lines) + "\n")
    (arguments.out / "gates.json").write_text(json.dumps({"netlist": str(arguments.netlist), "gates": gates}, indent=1))
    print(f"gating check: {len(gates)} clock gates in {arguments.netlist}")


def read_shares(path):
    if not path.is_file():
        raise ValueError(f"no table of open shares {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[01](\.\d+)?", fields[1]):
            raise ValueError(f"{path} line {number} is not a pattern and a share: {line}")
        rows.append((fields[0], float(fields[1])))
    if not rows:
        raise ValueError(f"{path} holds no rows")
    return rows


def check(arguments):
    faults = []
    gates = json.loads(arguments.gates.read_text())
    try:
        shares = read_shares(arguments.shares)
    except ValueError as error:
        fail(str(error))

    # the run must end with the bench's own verdict and the monitor's counts
    log = arguments.log.read_text(errors="replace") if arguments.log.is_file() else ""
    counts = {name: (int(clk), int(gclk)) for name, clk, gclk in re.findall(r"^gate (\S+) clk (\d+) gclk (\d+)$", log, re.M)}
    cycles = re.search(r"^packets \d+, cut \d+, .* clk_fast cycles (\d+)$", log, re.M)
    if not re.search(r"^gating monitor end$", log, re.M) or not cycles:
        faults.append(f"the workload run did not finish, see {arguments.log}")
    elif not re.search(r"^BENCH PASS$", log, re.M):
        bench = re.search(r"^BENCH FAIL.*$", log, re.M)
        faults.append(f"the workload run failed: {bench.group(0) if bench else 'no verdict'}")

    used_rows = set()
    table = []
    for gate in gates["gates"]:
        name = gate["name"]
        row = next((index for index, (pattern, _) in enumerate(shares) if fnmatch.fnmatchcase(name, pattern)), None)
        limit = shares[row][1] if row is not None else None
        if row is not None:
            used_rows.add(row)
        else:
            faults.append(f"gate {name} matches no row of {arguments.shares}")
        if gate["domain"] is None:
            faults.append(f"gate {name} follows none of the gate name patterns")
        share = None
        if name not in counts:
            faults.append(f"gate {name} has no edge counts in {arguments.log}")
        elif counts[name][0] == 0:
            faults.append(f"gate {name} saw no clock edge at CLK")
        else:
            share = counts[name][1] / counts[name][0]
            if limit is not None and share > limit:
                faults.append(f"gate {name} open share {share:.4f} over its maximum {limit:.3f}")
        table.append((gate, counts.get(name, (0, 0)), share, limit))
    for index, (pattern, _) in enumerate(shares):
        if index not in used_rows:
            faults.append(f"row {pattern} of {arguments.shares} matches no gate")

    lines = [f"clock gates of {gates['netlist']} in the workload run",
             f"clk_fast cycles {cycles.group(1) if cycles else 'unknown'}", ""]
    lines.append(f"{'gate':<40} {'domain':<8} {'sinks':>6} {'macro':>5} {'clk_edges':>10} {'gclk_edges':>10} "
                 f"{'open':>7} {'maximum':>7}")
    for gate, (clk, gclk), share, limit in table:
        lines.append(f"{gate['name']:<40} {gate['domain'] or '-':<8} {gate['flops']:>6} {gate['macro_pins']:>5} "
                     f"{clk:>10} {gclk:>10} {share if share is not None else float('nan'):>7.4f} "
                     f"{limit if limit is not None else float('nan'):>7.3f}")
    lines.append("")

    try:
        summary = summarize(arguments.power, Netlist(Path(gates["netlist"])), arguments.limits)
        lines += report_lines(summary, arguments.power)
        if summary["missing"]:
            faults.append(f"{summary['missing']} instances of {arguments.power} are not in the netlist")
    except (PowerError, ValueError, OSError) as error:
        faults.append(f"no power by unit: {error}")
    lines.append("")

    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("GATING CHECK FAIL" if faults else "GATING CHECK PASS")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description="Open share of every clock gate in the workload run of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="find the gates and write the monitor and the file list")
    setup.add_argument("--netlist", type=Path, required=True)
    setup.add_argument("--cells", type=Path, required=True, help="the kit's cell models")
    setup.add_argument("--models", type=Path, required=True, help="the bench's SRAM models")
    setup.add_argument("--bench", type=Path, required=True)
    setup.add_argument("--out", type=Path, required=True)
    result = commands.add_parser("check", help="judge the counts and add the power by unit")
    result.add_argument("--gates", type=Path, required=True)
    result.add_argument("--log", type=Path, required=True)
    result.add_argument("--shares", type=Path, required=True, help="gate name pattern and maximum open share")
    result.add_argument("--power", type=Path, required=True, help="power of every instance")
    result.add_argument("--limits", type=Path, required=True, help="the [power] macro_mw table")
    result.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
