#!/usr/bin/env python3
"""The scan chains of the ECO layout: those of the routed database with the added flops linked in."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--links", required=True, help="name, chain, flop before and flop after, a line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.load(open(args.chains))
    by_index = {chain["index"]: chain for chain in chains}
    for line in open(args.links):
        if not line.strip():
            continue
        name, index, after, before = line.split()
        flops = by_index[int(index)]["flops"]
        position = flops.index(after) + 1
        if flops[position] != before:
            raise SystemExit(f"{name}: {after} is not followed by {before} in chain {index}")
        flops.insert(position, name)
        by_index[int(index)]["length"] = len(flops)
    with open(args.out, "w") as handle:
        json.dump(chains, handle, indent=1)


if __name__ == "__main__":
    main()
