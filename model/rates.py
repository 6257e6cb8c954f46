#!/usr/bin/env python3
# Flag and overflow rates of the distance-11 code against ELIM_ROWS

import argparse
import random
import time
from multiprocessing import Pool

from bodkin_model import analyse, budget_cycles, grow_cap, judge, run_lane, syndrome
from codes import distance11, distance11_site, sample_round

SETTINGS = range(32, 53)
WORKLOAD = (0.02, 0.003)
HEAVIER = ((0.04, 0.003), (0.02, 0.01), (0.06, 0.006))
KINDS = ("flagged", "lane cap", "lane inconsistent", "row overflow", "column overflow",
         "cycle budget", "array inconsistent", "array used")


def run_chunk(job):
    erasure_rate, pauli_rate, seed, samples = job
    code = distance11()
    tables = code.tables(([6] * 256, [6] * 256))
    rng = random.Random(seed)
    counts = {n: dict.fromkeys(KINDS, 0) for n in SETTINGS}
    longest = []
    budgets = []
    columns = []
    for _ in range(samples):
        sample = sample_round(code, rng, erasure_rate, pauli_rate)
        full = analyse(sample.syndromes, sample.erasure, tables, 3, max(SETTINGS))
        longest.append(max(lane.cycles for lane in full.lanes))
        budgets.append(budget_cycles([lane.cycles for lane in full.lanes], full.columns))
        columns.append(full.columns)
        for n in SETTINGS:
            result = judge(full, n)
            row = counts[n]
            row["flagged"] += result.flag
            row["array used"] += result.fallback_used
            for reason in result.reasons:
                row[reason] += 1
    return counts, longest, budgets, columns


def measure(erasure_rate, pauli_rate, samples, seed, jobs, chunks=16):
    size = -(-samples // chunks)
    work = [(erasure_rate, pauli_rate, seed * 1000003 + index, min(size, samples - index * size))
            for index in range(chunks) if samples > index * size]
    with Pool(jobs) as pool:
        parts = pool.map(run_chunk, work)
    total = {n: dict.fromkeys(KINDS, 0) for n in SETTINGS}
    longest = []
    budgets = []
    columns = []
    for counts, lanes, spent, left in parts:
        longest += lanes
        budgets += spent
        columns += left
        for n in SETTINGS:
            for kind in KINDS:
                total[n][kind] += counts[n][kind]
    return total, sorted(longest), sorted(budgets), sorted(columns)


def reference_lanes():
    """Lane cycles of one bulk fault and of two far-apart bulk faults in one basis."""
    code = distance11()
    tables = code.tables()
    counts = []
    for flips in (1 << distance11_site(5, 5), 1 << distance11_site(2, 2) | 1 << distance11_site(8, 8)):
        s = tuple(syndrome(code.rows[b], (flips, 0)[b]) for b in (0, 1))
        counts.append(run_lane(s[0], 0, tables[0]).cycles)
    return counts


def percent(count, samples):
    return f"{100 * count / samples:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Flag and overflow rates against ELIM_ROWS.")
    parser.add_argument("--samples", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--detail", type=int, default=48, choices=SETTINGS,
                        help="setting whose flag reasons are listed at every error rate")
    args = parser.parse_args()

    print(f"distance-11 code, {args.samples} patch-rounds a point, seed {args.seed}, "
          f"{args.jobs} processes", flush=True)
    results = {}
    for erasure_rate, pauli_rate in (WORKLOAD,) + HEAVIER:
        start = time.time()
        results[erasure_rate, pauli_rate] = measure(erasure_rate, pauli_rate, args.samples,
                                                    args.seed, args.jobs)
        print(f"  erasure {erasure_rate:.0%}, Pauli {pauli_rate:.1%}: "
              f"{time.time() - start:.0f} s", flush=True)

    counts = results[WORKLOAD][0]
    print(f"\nWorkload rates (erasure {WORKLOAD[0]:.0%}, Pauli {WORKLOAD[1]:.1%}), percent of patch-rounds\n")
    header = ["N", "GROW_CAP"] + list(KINDS)
    print(" | ".join(header))
    for n in SETTINGS:
        print(" | ".join([str(n), str(grow_cap(n))] + [percent(counts[n][k], args.samples) for k in KINDS]))

    print("\nFlagged percent at each error rate")
    print(" | ".join(["N", "GROW_CAP"] + [f"{e:.0%} / {p:.1%}" for e, p in results]))
    for n in SETTINGS:
        print(" | ".join([str(n), str(grow_cap(n))]
                         + [percent(results[key][0][n]["flagged"], args.samples) for key in results]))

    print(f"\nPercent of patch-rounds at N = {args.detail} (GROW_CAP {grow_cap(args.detail)})")
    print(" | ".join(["rates"] + list(KINDS)))
    for (e, p), (counts, *_) in results.items():
        print(" | ".join([f"{e:.0%} / {p:.1%}"]
                         + [percent(counts[args.detail][k], args.samples) for k in KINDS]))

    print("\nRow or column overflow, patch-rounds over all settings")
    for (e, p), (counts, *_) in results.items():
        total = sum(counts[n]["row overflow"] + counts[n]["column overflow"] for n in SETTINGS)
        print(f"{e:.0%} / {p:.1%}: {total}")

    one, two = reference_lanes()
    print(f"\nOne bulk fault takes {one} lane cycles, two far-apart bulk faults in one basis {two}.")

    for title, index in (("Longest lane of a patch-round, cycles", 1), ("L + 2C of a patch-round, cycles", 2),
                         ("Columns left to the array", 3)):
        print(f"\n{title} at the percentile")
        print(" | ".join(["rates", "50%", "90%", "99%", "max"]))
        for (e, p), measured in results.items():
            values = measured[index]
            marks = [values[int(q * (len(values) - 1))] for q in (0.5, 0.9, 0.99)] + [values[-1]]
            print(" | ".join([f"{e:.0%} / {p:.1%}"] + [str(m) for m in marks]))


if __name__ == "__main__":
    main()
