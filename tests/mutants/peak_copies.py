#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

CHECKS = "  // transfer held for the whole clk_mem cycle"
DECIDED = "    if (mem_edge && decide_due && write_bin) begin\n      xfer_addr <= {bank, count[6:0]};"
WIDENED = "    if (mem_edge && write_bin) begin\n      xfer_addr <= {bank, count[6:0]};"
# a change that reaches cand_addr with cand_write, which the proof must find
VISIBLE = "    if (mem_edge && write_bin) begin\n      xfer_addr <= {bank, count[6:0] + 7'd1};"


def copy(source, module, old=None, new=None):
    text = source[:source.index(CHECKS)] + "endmodule\n"
    text = text.replace("module peak_unit #(", f"module {module} #(", 1)
    if old is not None:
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
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "peak_unit_frozen.sv").write_text(copy(source, "peak_unit_frozen"))
    (args.out / "peak_unit_mutant.sv").write_text(
        copy(source, "peak_unit_mutant", DECIDED, VISIBLE if args.visible else WIDENED))
    for name in ("peak_transfer_miter.sv", "peak_transfer.sby"):
        shutil.copy(HERE / name, args.out / name)


if __name__ == "__main__":
    main()
