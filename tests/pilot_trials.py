#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.bursts import Burst, make_samples, soft_to_symbol  # noqa: E402
from model.larache_model import BLOCK, Config, Receiver  # noqa: E402

BIN_HZ = 375.0

# families of runs: name, seed, runs
FAMILIES = (
    ("lone", 204, 150),
    ("lone_full_scale", 201, 150),
    ("lone_unit_points", 202, 150),
    ("lone_rectangular", 203, 120),
    ("train", 205, 40),
    ("pair", 206, 300),
    ("pair", 207, 300),
    ("pair_full_scale", 209, 300),
    ("noise", 208, 100),
)


def random_burst(rng, shaped=True, amplitude=(75, 89), fraction=(0.7, 0.95), first=1024, last=2048, window=4,
                 corners=True):
    start = BLOCK * (window - 4) + int(rng.integers(first, last))
    if shaped:
        start += float(rng.uniform(*fraction))
    return Burst(start=start, frequency=float(rng.uniform(-2800, 2800)), rate=float(rng.uniform(-1000, 1000)),
                 amplitude=float(rng.uniform(*amplitude)), phase=float(rng.uniform(0, 2 * math.pi)),
                 symbols=[int(v) for v in rng.integers(0, 4, 80)], corners=corners, phase_origin=256,
                 rectangular=not shaped)


def draw(family, rng, index):
    """Bursts, blocks and noise of run index of a family."""
    if family == "lone":
        return [random_burst(rng)], 8, float(rng.uniform(0, 1))
    if family == "lone_full_scale":
        return [random_burst(rng, amplitude=(84, 89.5), fraction=(0, 1), first=1024, last=4096)], 10, 0.0
    if family == "lone_unit_points":
        return [random_burst(rng, amplitude=(110, 126), fraction=(0, 1), first=1024, last=4096, corners=False)], 10, 0.0
    if family == "lone_rectangular":
        return [random_burst(rng, shaped=False, amplitude=(100, 126), first=1024, last=4096, corners=False)], 10, 0.0
    if family == "train":
        return [random_burst(rng, amplitude=(75, 89), fraction=(0, 1), window=4 + 3 * w) for w in range(5)], 20, 0.0
    if family == "pair":
        strong = random_burst(rng, amplitude=(40, 85), fraction=(0, 1))
        weak = random_burst(rng, amplitude=(10, 80), fraction=(0, 1))
        weak.amplitude = strong.amplitude * 10 ** (-float(rng.uniform(4, 7)) / 20)
        weak.start = strong.start + math.floor(rng.uniform(1, 2900)) + weak.start % 1
        return [strong, weak], 9, 0.5
    if family == "pair_full_scale":
        strong = random_burst(rng, amplitude=(90, 126), fraction=(0, 1), corners=False)
        weak = random_burst(rng, amplitude=(10, 80), fraction=(0, 1), corners=False)
        weak.amplitude = strong.amplitude * 10 ** (-float(rng.uniform(4, 7)) / 20)
        weak.start = strong.start + math.floor(rng.uniform(1, 2900)) + weak.start % 1
        return [strong, weak], 9, 0.5
    if family == "noise":
        bursts = [random_burst(rng, amplitude=(15, 24), fraction=(0, 1), window=4 + 3 * w) for w in range(3)]
        return bursts, 14, float(rng.uniform(15, 35))
    raise ValueError(family)


def same_bin(k, frequency):
    d = (k - int(round(frequency / BIN_HZ))) % 16
    return min(d, 16 - d) <= 1


def run_family(job):
    family, seed, runs = job
    rng = np.random.default_rng(seed)
    totals = dict(bursts=0, found=0, dropped=0, weak_found=0, weak_dropped=0, false=0, false_packets=0, errors=0)
    for index in range(runs):
        bursts, blocks, noise = draw(family, rng, index)
        samples_i, samples_q = make_samples(bursts, blocks * BLOCK, noise, index)
        receiver = Receiver(Config()).run(samples_i, samples_q)
        totals["bursts"] += len(bursts)
        for advance in receiver.advances:
            for packet in advance.tracked + advance.dropped:
                start = BLOCK * (advance.move - 4) + packet.start
                owners = [b for b, burst in enumerate(bursts)
                          if abs(start - burst.start) <= 1 and same_bin(packet.candidate.bin, burst.frequency)]
                went = packet in advance.tracked
                if not owners:
                    totals["false"] += 1
                    totals["false_packets"] += went
                    continue
                totals["found"] += 1
                totals["dropped"] += not went
                if family.startswith("pair") and owners[0] == 1:
                    totals["weak_found"] += 1
                    totals["weak_dropped"] += not went
                if went:
                    symbols = [soft_to_symbol(*soft) for soft in packet.soft]
                    totals["errors"] += symbols != bursts[owners[0]].symbols
    return family, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=8)
    args = parser.parse_args()
    with Pool(args.processes) as pool:
        results = pool.map(run_family, FAMILIES)
    merged = {}
    for family, totals in results:
        entry = merged.setdefault(family, dict.fromkeys(totals, 0))
        for key, value in totals.items():
            entry[key] += value
    print(f"{'family':18s} " + " ".join(f"{key:>13s}" for key in next(iter(merged.values()))))
    for family, totals in merged.items():
        print(f"{family:18s} " + " ".join(f"{value:13d}" for value in totals.values()))


if __name__ == "__main__":
    main()
