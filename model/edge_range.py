#!/usr/bin/env python3
# Measurable delay range of clean preambles

import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bta_model as model
from gen_cases import AMPLITUDE, delayed, mask_of, qpsk, quantize

TOLERANCE = 256 // 64
LEVEL = 127
CONFIRM_FIRST_SEED = 100000

# Gaps start after beat 1, so that a fully unmasked beat precedes each of them
GAP_START_LOW = 16
GAP_END_HIGH = 224


def spectrum(name, rng):
    if name == "qpsk":
        return [quantize(value) for value in qpsk(rng, AMPLITUDE)]
    return [quantize(LEVEL * cmath.exp(2j * math.pi * rng.random())) for _ in range(model.BINS)]


def gap_mask(gap, rng):
    if gap == 0:
        return mask_of([])
    start = rng.randrange(GAP_START_LOW, GAP_END_HIGH - gap)
    return mask_of(range(start - 128, start - 128 + gap))


def preamble(case, seed):
    name, gap = case
    rng = random.Random(seed)
    bins = [spectrum(name, rng), spectrum(name, rng)]
    masks = [gap_mask(gap, rng), gap_mask(gap, rng)]
    training = [[(i, -q, masks[k][index]) for index, (i, q) in enumerate(bins[k])] for k in range(2)]
    return bins, training, model.commit_constants(*masks)


def error_at(job):
    case, tau, seed = job
    bins, training, constants = preamble(case, seed)
    phase = random.Random("%d:%.3f" % (seed, tau)).uniform(0, 2 * math.pi)
    received = [[quantize(value) for value in delayed([complex(*b) for b in bins[k]], tau, phase)]
                for k in range(2)]
    dc = model.measure(received, training, constants)["Dc"]
    return tau, abs(dc - 256 * tau)


def measure_all(pool, case, taus, seeds):
    """Return the misses and the worst error at each delay."""
    misses = {tau: 0 for tau in taus}
    worst = {tau: 0.0 for tau in taus}
    jobs = [(case, tau, seed) for tau in taus for seed in seeds]
    for tau, error in pool.imap_unordered(error_at, jobs, chunksize=20):
        worst[tau] = max(worst[tau], error)
        misses[tau] += error > TOLERANCE
    return misses, worst


def delay_grid(edge_from, step):
    inner = [float(tau) for tau in range(-int(edge_from) + 5, int(edge_from), 5)]
    outer = [round(edge_from + step * n, 3) for n in range(round((128 - edge_from) / step))]
    return sorted(inner + outer + [-tau for tau in outer] + [-128.0])


def clean_range(taus, misses):
    """Return the widest grid interval around 0 in which no burst missed."""
    low = high = 0.0
    for tau in sorted(t for t in taus if t >= 0):
        if misses[tau]:
            break
        high = tau
    for tau in sorted((t for t in taus if t <= 0), reverse=True):
        if misses[tau]:
            break
        low = tau
    return low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--confirm-seeds", type=int, default=5000)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--edge-from", type=float, default=120.0)
    parser.add_argument("--step", type=float, default=0.1)
    parser.add_argument("--cases", default="qpsk:0,random:0,random:31")
    args = parser.parse_args()

    cases = [(name, int(gap)) for name, gap in (item.split(":") for item in args.cases.split(","))]
    taus = delay_grid(args.edge_from, args.step)
    seeds = range(args.seeds)
    confirm_seeds = range(CONFIRM_FIRST_SEED, CONFIRM_FIRST_SEED + args.confirm_seeds)
    print("%d delays from -128 to %.1f samples, sweep seeds 0 to %d, confirmation seeds %d to %d, "
          "tolerance %d/256 sample" % (len(taus), taus[-1], seeds[-1], confirm_seeds[0],
                                       confirm_seeds[-1], TOLERANCE), flush=True)

    with multiprocessing.Pool(args.jobs) as pool:
        for case in cases:
            label = "%s level %d gap %d" % (case[0], AMPLITUDE if case[0] == "qpsk" else LEVEL, case[1])

            # Sweep the grid
            misses, worst = measure_all(pool, case, taus, seeds)
            for tau in taus:
                if misses[tau]:
                    print("%-22s sweep    %8.2f  misses %5d/%d  worst %8.1f/256"
                          % (label, tau, misses[tau], len(seeds), worst[tau]))
            low, high = clean_range(taus, misses)
            inside = max(worst[tau] for tau in taus if low <= tau <= high)
            print("%-22s sweep    no miss from %.2f to %.2f samples, worst %.2f/256"
                  % (label, low, high, inside), flush=True)

            # Move each end inwards until a larger set of seeds gives no miss
            ends = []
            for end, inward in ((low, args.step), (high, -args.step)):
                while True:
                    count, error = measure_all(pool, case, [end], confirm_seeds)
                    print("%-22s confirm  %8.2f  misses %5d/%d  worst %8.1f/256"
                          % (label, end, count[end], len(confirm_seeds), error[end]), flush=True)
                    if not count[end]:
                        break
                    end = round(end + inward, 3)
                ends.append(end)
            print("%-22s RANGE    %.2f to %.2f samples" % (label, ends[0], ends[1]), flush=True)


if __name__ == "__main__":
    main()
