#!/usr/bin/env python3
"""A folder for the counter rule proof: the patched scheduler, or with --kept-when-saturated one
whose clear leaves a saturated PKT_COUNT as it is, on which the proof must fail."""

import argparse
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLEARED = "cfg_clear ? 16'd0 : pkt_count,"
KEPT = "cfg_clear && pkt_count != 16'hffff ? 16'd0 : pkt_count,"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--scheduler", type=Path, required=True)
    parser.add_argument("--kept-when-saturated", action="store_true")
    args = parser.parse_args()

    text = args.scheduler.read_text()
    if args.kept_when_saturated:
        if text.count(CLEARED) != 1:
            raise SystemExit("the scheduler's PKT_COUNT clear does not match once")
        text = text.replace(CLEARED, KEPT)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scheduler.sv").write_text(text)
    for name in ("counter_rule.sv", "counter_rule.sby"):
        shutil.copy(HERE / name, args.out / name)


if __name__ == "__main__":
    main()
