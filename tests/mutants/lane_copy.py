#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
from pathlib import Path

from gate_miter import STUB, clock_enables

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

CHECKS = "  // checks\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--spacing", type=int, default=160)
    args = parser.parse_args()

    # the lane as the mutant check reads it, without its assertions
    source = (ROOT / "rtl" / "dechirp_lane.sv").read_text()
    if CHECKS not in source:
        raise SystemExit("dechirp_lane.sv has no checks section to leave out")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "dechirp_lane_plain.sv").write_text(source[:source.index(CHECKS)] + "endmodule\n")
    (args.out / "clock_gate_stub.sv").write_text(STUB)
    shutil.copy(ROOT / "rtl" / "search_tables_pkg.sv", args.out / "search_tables_pkg.sv")
    shutil.copy(HERE / "lane_queue_check.sv", args.out / "lane_queue_check.sv")

    # the lane's gates become clock enables on clk_fast, as in the mutant proofs
    script = ("read_verilog -sv clock_gate_stub.sv; "
              "read_slang search_tables_pkg.sv dechirp_lane_plain.sv lane_queue_check.sv --top lane_queue_check "
              f"-G SPACING={args.spacing}; "
              "setattr -mod -unset top; proc; flatten; memory -nomap; memory_map; opt_clean; "
              "select -module lane_queue_check; write_json -selected lane.json")
    subprocess.run(["yosys", "-q", "-l", "lane.log", "-p", script], cwd=args.out, check=True)
    design = json.loads((args.out / "lane.json").read_text())
    lane = design["modules"]["lane_queue_check"]
    if clock_enables(lane) == 0:
        raise SystemExit("the lane has no flop behind a clock gate")
    (args.out / "lane.json").write_text(json.dumps({"creator": "lane_copy.py", "modules": {"lane_queue_check": lane}}))
    shutil.copy(HERE / "lane_queue.sby", args.out / "lane_queue.sby")


if __name__ == "__main__":
    main()
