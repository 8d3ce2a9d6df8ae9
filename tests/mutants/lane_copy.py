#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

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
    shutil.copy(ROOT / "rtl" / "search_tables_pkg.sv", args.out / "search_tables_pkg.sv")
    shutil.copy(HERE / "lane_queue_check.sv", args.out / "lane_queue_check.sv")
    script = (HERE / "lane_queue.sby").read_text()
    if args.spacing != 160:
        script = script.replace("--top lane_queue_check", f"--top lane_queue_check -G SPACING={args.spacing}")
    (args.out / "lane_queue.sby").write_text(script)


if __name__ == "__main__":
    main()
