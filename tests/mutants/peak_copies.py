#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
from pathlib import Path

from gate_miter import STUB, clock_enables

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

CHECKS = "  // transfer held for the whole clk_mem cycle"
GATE = "  clock_gate u_cg_transfer (\n    .clk         (clk_fast),\n    .enable      ({}),"
DECIDED = GATE.format("mem_edge & decide_due & write_kept")
WIDENED = GATE.format("mem_edge & write_kept")
ADDRESS = "    xfer_addr <= {bank, count[6:0]};"
# a change that reaches cand_addr with cand_write, which the proof must find
VISIBLE = "    xfer_addr <= {bank, count[6:0] + 7'd1};"


def copy(source, module, changes=()):
    text = source[:source.index(CHECKS)] + "endmodule\n"
    text = text.replace("module peak_unit #(", f"module {module} #(", 1)
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"the change for {module} does not match the RTL once")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--visible", action="store_true")
    args = parser.parse_args()

    # the RTL as the mutant check reads it, without its assertions
    source = (ROOT / "rtl" / "peak_unit.sv").read_text()
    if CHECKS not in source:
        raise SystemExit("peak_unit.sv has no checks section to leave out")
    changes = [(DECIDED, WIDENED)]
    if args.visible:
        changes.append((ADDRESS, VISIBLE))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "peak_unit_frozen.sv").write_text(copy(source, "peak_unit_frozen"))
    (args.out / "peak_unit_mutant.sv").write_text(copy(source, "peak_unit_mutant", changes))
    (args.out / "clock_gate_stub.sv").write_text(STUB)
    for name in ("peak_transfer_miter.sv", "peak_transfer.sby"):
        shutil.copy(HERE / name, args.out / name)

    # miter flattened with the gates kept as cells, then each gate made a clock enable on clk_fast
    script = ("read_verilog -sv clock_gate_stub.sv; "
              "read_slang peak_unit_frozen.sv peak_unit_mutant.sv peak_transfer_miter.sv --top peak_transfer_miter; "
              "proc; flatten; memory -nomap; memory_map; opt_clean; write_json flat.json")
    subprocess.run(["yosys", "-q", "-l", "flat.log", "-p", script], cwd=args.out, check=True)
    miter = json.loads((args.out / "flat.json").read_text())["modules"]["peak_transfer_miter"]
    gates = sum(cell["type"] == "clock_gate" for cell in miter["cells"].values())
    moved = clock_enables(miter)
    if gates == 0 or moved == 0:
        raise SystemExit("the miter has no flop behind a clock gate")

    # The proof drives clk_fast, clk_mem, mem_phase and scan_en freely, not only between clk_fast edges. The
    # enable is still exact there, because the latch's last open value before a clk_fast rising edge is the
    # value of the step before the edge, which is what the proof's flop samples.
    (args.out / "peak_transfer_miter.json").write_text(
        json.dumps({"creator": "peak_copies.py", "modules": {"peak_transfer_miter": miter}}))
    print(f"peak_transfer_miter: {gates} clock gates, {moved} flops on clock enables")


if __name__ == "__main__":
    main()
