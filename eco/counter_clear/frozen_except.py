#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the ECO's sign-off configuration from the ECO's reports."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--added", required=True, help="cells that the patch added, name and master")
    parser.add_argument("--removed", required=True, help="cells that the patch removed, a name a line")
    args = parser.parse_args()

    flops = [line.split()[0] for line in open(args.added)
             if re.search(r"__s?e?df", line.split()[1])]
    removed = [line.strip() for line in open(args.removed) if line.strip()]
    lines = ["# BEGIN except (written by eco/counter_clear/frozen_except.py from the ECO's reports)",
             f"# {len(flops)} added flops join the clock tree's sinks, and {len(removed)} gates of the",
             "# counters' and STATUS read's old cones were left without loads and removed",
             "except = ["]
    # literal strings, since the database escapes bit selects with a backslash
    lines += [f"  '{name}'," for name in flops + removed]
    lines += ["]", "# END except"]
    text = open(args.config).read()
    begin = text.index("# BEGIN except")
    end = text.index("# END except") + len("# END except")
    with open(args.config, "w") as handle:
        handle.write(text[:begin] + "\n".join(lines) + text[end:])


if __name__ == "__main__":
    main()
