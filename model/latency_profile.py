#!/usr/bin/env python3
# Latency profile of a generated case

import argparse
import functools
import math

import bodkin_model
import stimulus
from bodkin_model import STEPPINGS, latency_cycles
from gen_cases import CASES, DEFAULT_ROWS


def latencies(name, elim_rows, seed, stepping):
    saved = stimulus.decode
    stimulus.decode = functools.partial(bodkin_model.decode, stepping=stepping)
    try:
        stream, _ = CASES[name](elim_rows, seed)
    finally:
        stimulus.decode = saved
    values = []
    for entry in stream.decodes:
        timed = latency_cycles(entry.result, elim_rows)
        if timed is not None:
            values.extend(timed)
    return sorted(values)


def percentile(values, fraction):
    """Nearest-rank percentile."""
    return values[max(1, math.ceil(len(values) * fraction)) - 1]


def main():
    parser = argparse.ArgumentParser(description="Print the first-beat latency of every basis of a case, "
                                     "in each stepping, from the reference model.")
    parser.add_argument("--case", default="workload", choices=sorted(CASES))
    parser.add_argument("--elim-rows", type=int, default=DEFAULT_ROWS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bin", type=int, default=20, help="histogram bin width in cycles")
    args = parser.parse_args()

    # Decode the case in each stepping
    profile = {}
    for stepping in STEPPINGS:
        print(f"decoding {args.case} at ELIM_ROWS {args.elim_rows}, seed {args.seed}, stepping {stepping}",
              flush=True)
        profile[stepping] = latencies(args.case, args.elim_rows, args.seed, stepping)
    count = len(profile["A"])
    print(f"{count} bases timed")

    # Print the percentiles
    points = [("minimum", 0.0), ("10%", 0.10), ("25%", 0.25), ("median", 0.50), ("75%", 0.75),
              ("90%", 0.90), ("99%", 0.99), ("maximum", 1.0)]
    print(f"{'point':<10}" + "".join(f"{stepping:>8}" for stepping in STEPPINGS))
    for label, fraction in points:
        row = [percentile(profile[s], fraction) for s in STEPPINGS]
        print(f"{label:<10}" + "".join(f"{value:>8}" for value in row))
    means = [sum(profile[s]) / count for s in STEPPINGS]
    print(f"{'mean':<10}" + "".join(f"{value:>8.1f}" for value in means))

    # Print the histogram
    low = min(min(values) for values in profile.values()) // args.bin * args.bin
    high = max(max(values) for values in profile.values())
    print(f"{'cycles':<10}" + "".join(f"{stepping:>8}" for stepping in STEPPINGS))
    for start in range(low, high + 1, args.bin):
        row = [sum(start <= value < start + args.bin for value in profile[s]) for s in STEPPINGS]
        print(f"{f'{start}-{start + args.bin - 1}':<10}" + "".join(f"{value:>8}" for value in row))


if __name__ == "__main__":
    main()
