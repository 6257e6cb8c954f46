#!/usr/bin/env python3
"""Disk, memory and time of a whole make signoff run, from its samples and its log

Reads the samples that resource_monitor.py wrote during the run and the run's make log with
its stamp lines, and writes each level's times, each level's share of the build folder at the
end and at its own peak, and the run's peaks. Every folder of the build folder must be given
to a level or to the common part in FOLDERS; an unlisted one stops the script.
"""

import argparse
import datetime
import gzip
import json
import pathlib
import re
import sys

LEVELS = ["bodkin_dec", "bodkin_dec-b", "bodkin_dec-compact", "bodkin_dec-lp", "bodkin_dec-lp-b",
          "bodkin_dec-1ghz"]
TARGETS = {"signoff-a": "bodkin_dec", "signoff-b": "bodkin_dec-b", "signoff-compact": "bodkin_dec-compact",
           "signoff-lp": "bodkin_dec-lp", "signoff-lp-b": "bodkin_dec-lp-b", "signoff-1ghz": "bodkin_dec-1ghz"}
CONFIGS = {"signoff/bodkin_dec.toml": "bodkin_dec", "signoff/bodkin_dec-b.toml": "bodkin_dec-b",
           "signoff/bodkin_dec-compact.toml": "bodkin_dec-compact", "signoff/bodkin_dec-lp.toml": "bodkin_dec-lp",
           "signoff/bodkin_dec-lp-b.toml": "bodkin_dec-lp-b", "signoff/bodkin_dec-1ghz.toml": "bodkin_dec-1ghz"}
SHARED = "common"
CATEGORIES = ["sources, synthesis and proofs", "layout", "ECO work", "simulations", "views", "sign-off folder"]

# Folders of the build folder, one or two levels down, with the level that writes them and what
# they hold. A folder that is split among levels lists its subfolders; what lies in it outside
# them goes to its own entry.
FOLDERS = {
    "synth": ("bodkin_dec", "sources, synthesis and proofs"),
    "reset_sim": ("bodkin_dec", "simulations"),
    "reset_sim_netlist": ("bodkin_dec", "simulations"),
    "reset_sim_routed": ("bodkin_dec", "simulations"),
    "flow/main": ("bodkin_dec", "layout"),
    "scan/main": ("bodkin_dec", "simulations"),
    "views/a": ("bodkin_dec", "views"),
    "signoff/bodkin_dec": ("bodkin_dec", "sign-off folder"),
    "b": ("bodkin_dec-b", "sources, synthesis and proofs"),
    "eco_equiv": ("bodkin_dec-b", "sources, synthesis and proofs"),
    "flow/b": ("bodkin_dec-b", "ECO work"),
    "reset_sim_routed_b": ("bodkin_dec-b", "simulations"),
    "views/b": ("bodkin_dec-b", "views"),
    "signoff/bodkin_dec-b": ("bodkin_dec-b", "sign-off folder"),
    "compact": ("bodkin_dec-compact", "simulations"),
    "compact/reset_sim_routed": ("bodkin_dec-compact", "simulations"),
    "flow/compact": ("bodkin_dec-compact", "layout"),
    "scan/compact": ("bodkin_dec-compact", "simulations"),
    "views/compact": ("bodkin_dec-compact", "views"),
    "signoff/bodkin_dec-compact": ("bodkin_dec-compact", "sign-off folder"),
    "lp": ("bodkin_dec-lp", "sources, synthesis and proofs"),
    "lp_gate": ("bodkin_dec-lp", "simulations"),
    "lp_reset_sim": ("bodkin_dec-lp", "simulations"),
    "lp_reset_sim_netlist": ("bodkin_dec-lp", "simulations"),
    "lp_reset_sim_routed": ("bodkin_dec-lp", "simulations"),
    "flow/lp": ("bodkin_dec-lp", "layout"),
    "scan/lp": ("bodkin_dec-lp", "simulations"),
    "views/lp": ("bodkin_dec-lp", "views"),
    "signoff/bodkin_dec-lp": ("bodkin_dec-lp", "sign-off folder"),
    "lp-b": ("bodkin_dec-lp-b", "sources, synthesis and proofs"),
    "lp_b_equiv": ("bodkin_dec-lp-b", "sources, synthesis and proofs"),
    "lp_b_gate": ("bodkin_dec-lp-b", "simulations"),
    "lp_b_reset_sim": ("bodkin_dec-lp-b", "simulations"),
    "lp_b_reset_sim_netlist": ("bodkin_dec-lp-b", "simulations"),
    "lp_b_reset_sim_routed": ("bodkin_dec-lp-b", "simulations"),
    "flow/lp-b": ("bodkin_dec-lp-b", "ECO work"),
    "views/lp-b": ("bodkin_dec-lp-b", "views"),
    "signoff/bodkin_dec-lp-b": ("bodkin_dec-lp-b", "sign-off folder"),
    "grade": ("bodkin_dec-1ghz", "sources, synthesis and proofs"),
    "grade/synth": ("bodkin_dec-1ghz", "sources, synthesis and proofs"),
    "grade/reset_sim_netlist": ("bodkin_dec-1ghz", "simulations"),
    "grade/reset_sim_routed": ("bodkin_dec-1ghz", "simulations"),
    "flow/grade": ("bodkin_dec-1ghz", "layout"),
    "scan/grade": ("bodkin_dec-1ghz", "simulations"),
    "views/1ghz": ("bodkin_dec-1ghz", "views"),
    "signoff/bodkin_dec-1ghz": ("bodkin_dec-1ghz", "sign-off folder"),
    "flow": (SHARED, "layout"),
    "scan": (SHARED, "simulations"),
    "views": (SHARED, "views"),
    "signoff": (SHARED, "sign-off folder"),
}


def level_of(path):
    return FOLDERS.get(path)


def shares(folders):
    """Bytes of each level and kind of folder in one disk sample"""
    result = {(level, category): 0 for level in LEVELS + [SHARED] for category in CATEGORIES}
    unlisted = []
    for path, size in folders.items():
        if path == "." or "/" in path:
            continue
        children = {child: folders[child] for child in folders
                    if child.startswith(path + "/") and child.count("/") == 1}
        split = [child for child in children if child in FOLDERS]
        if split:
            for child in children:
                level = level_of(child)
                if level is None:
                    unlisted.append(child)
                else:
                    result[level] += children[child]
            rest = size - sum(children.values())
            level = level_of(path)
            if level is None:
                unlisted.append(path + " (its files)")
            else:
                result[level] += rest
        else:
            level = level_of(path)
            if level is None:
                unlisted.append(path)
            else:
                result[level] += size
    rest = folders.get(".", 0) - sum(size for path, size in folders.items() if path != "." and "/" not in path)
    result[(SHARED, CATEGORIES[0])] += rest
    return result, unlisted


def read_samples(path):
    text = gzip.decompress(path.read_bytes()).decode() if path.suffix == ".gz" else path.read_text()
    return [json.loads(line) for line in text.splitlines() if line.strip()]


def clock(stamp):
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%H:%M:%S")


def minutes(seconds):
    return f"{seconds / 60:.0f} min"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--samples", required=True, type=pathlib.Path)
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--runs", type=pathlib.Path, action="append", default=[],
                        help="more samples, read only for the sign-off runs that they saw")
    args = parser.parse_args()

    samples = read_samples(args.samples)
    disk = [sample for sample in samples if "folders" in sample]
    if len(samples) < 2 or len(disk) < 2:
        print("run resources: FAIL, too few samples")
        return 1
    day = datetime.datetime.fromtimestamp(samples[0]["time"], datetime.timezone.utc).date()

    # Stamps of the log, as times of the run's first day, rolled over midnight
    stamps = {}
    last = samples[0]["time"] - 60
    pattern = re.compile(r"^== (\S+): (.+) at (\d\d):(\d\d):(\d\d)$")
    for line in args.log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if not match:
            continue
        target, what = match.group(1), match.group(2)
        moment = datetime.datetime(day.year, day.month, day.day, int(match.group(3)), int(match.group(4)),
                                   int(match.group(5)), tzinfo=datetime.timezone.utc).timestamp()
        while moment < last - 3600:
            moment += 86400
        last = moment
        stamps.setdefault(target, {})[what] = moment
    start = stamps.get("signoff-disk-check", {}).get("the run starts")
    if start is None:
        print("run resources: FAIL, no stamp of the run's start in the log")
        return 1

    # Sign-off runs: first and last sample that saw each level's run
    runs = {}
    seen_samples = list(samples)
    for extra in args.runs:
        seen_samples += read_samples(extra)
    seen_samples.sort(key=lambda sample: sample["time"])
    for sample in seen_samples:
        for command in sample["signoff_runs"]:
            for config, level in CONFIGS.items():
                if f" {config} " in f" {command} ":
                    first, _ = runs.get(level, (sample["time"], 0))
                    runs[level] = (first, sample["time"])

    print(f"Run from {clock(start)} to {clock(samples[-1]['time'])} UTC, "
          f"{len(samples)} samples, {len(disk)} of them with the disk")
    print()
    # Sign-off runs hold the lock one at a time: each starts when its checks are done or when the
    # run before it ends, whichever is later
    print("Times (UTC). Rebuild: from the level's start to its layout's digest check. Checks: to the")
    print("end of its checks before sign-off. Sign-off: from taking the lock (its checks' end or the")
    print("end of the sign-off before it, whichever is later) to its end; in brackets the first and")
    print("last 5 s sample that saw its run, where a sampler ran.")
    failed = False
    rows = []
    for target, level in TARGETS.items():
        mark = stamps.get(target, {})
        began = mark.get("starts")
        # A's recipe starts after its route prerequisite, which starts with the run
        if target == "signoff-a":
            began = start
        rebuilt = mark.get("layout rebuilt to its digest")
        checked = mark.get("checks done; sign-off waits for the lock")
        ended = mark.get("ends")
        if None in (began, rebuilt, checked, ended):
            print(f"  {level}: FAIL, stamps {sorted(mark)}")
            failed = True
            continue
        rows.append((ended, level, began, rebuilt, checked))
    previous = 0
    held = []
    for ended, level, began, rebuilt, checked in sorted(rows):
        locked = max(checked, previous)
        held.append((locked, ended, level))
        previous = ended
        seen = runs.get(level)
        sampled = f" [{clock(seen[0])} to {clock(seen[1])}]" if seen else " [no sample]"
        print(f"  {level}: starts {clock(began)}, rebuilt {clock(rebuilt)} ({minutes(rebuilt - began)}), "
              f"checks to {clock(checked)} ({minutes(checked - rebuilt)}), "
              f"sign-off {clock(locked)} to {clock(ended)} ({minutes(ended - locked)}){sampled}")
    if rows:
        print(f"  whole run: {clock(start)} to {clock(max(rows)[0])}, {(max(rows)[0] - start) / 3600:.2f} h")

    # Disk: the whole build folder and each level's share
    peak = max(disk, key=lambda sample: sample["folders"].get(".", 0))
    base_fs = disk[0]["fs_used"] - disk[0]["folders"].get(".", 0)
    peak_fs = max(disk, key=lambda sample: sample["fs_used"])
    steps = [later["folders"].get(".", 0) - earlier["folders"].get(".", 0) for earlier, later in zip(disk, disk[1:])]
    gb = 1000 ** 3
    print()
    print(f"Build folder: peak {peak['folders']['.'] / gb:.1f} GB at {clock(peak['time'])}, "
          f"at the end {disk[-1]['folders']['.'] / gb:.1f} GB; largest rise between two disk samples "
          f"{max(steps) / gb:.1f} GB in {disk[1]['time'] - disk[0]['time']:.0f} s")
    print(f"File system: used {base_fs / gb:.1f} GB outside the build folder at the start, peak use "
          f"{(peak_fs['fs_used'] - base_fs) / gb:.1f} GB above that at {clock(peak_fs['time'])}, of which "
          f"{peak_fs['folders']['.'] / gb:.1f} GB in the build folder")
    final, unlisted = shares(disk[-1]["folders"])
    if unlisted:
        print(f"run resources: FAIL, folders given to no level: {', '.join(sorted(set(unlisted)))}")
        return 1
    tops = {level: 0 for level in LEVELS + [SHARED]}
    for sample in disk:
        share, unlisted = shares(sample["folders"])
        if unlisted:
            print(f"run resources: FAIL, folders given to no level at {clock(sample['time'])}: "
                  f"{', '.join(sorted(set(unlisted)))}")
            return 1
        for level in tops:
            tops[level] = max(tops[level], sum(share[(level, category)] for category in CATEGORIES))
    print("Share of the build folder in GB at the end, by what the folders hold, and the level's own peak")
    print("  level: " + "; ".join(CATEGORIES) + "; all; peak")
    for level in LEVELS + [SHARED]:
        parts = [final[(level, category)] / gb for category in CATEGORIES]
        print(f"  {level}: " + "; ".join(f"{part:.2f}" for part in parts) +
              f"; {sum(parts):.1f}; {tops[level] / gb:.1f}")
    print(f"  sum at the end: {sum(final.values()) / gb:.1f}")

    # Memory: the machine's memory in use and the resident memory of the run's processes
    base_memory = samples[0]["memory_used"]
    memory = max(samples, key=lambda sample: sample["memory_used"])
    resident = max(samples, key=lambda sample: sample["tree_resident"])
    print()
    print(f"Memory: machine in use {base_memory / gb:.1f} GB at the start, peak {memory['memory_used'] / gb:.1f} GB "
          f"at {clock(memory['time'])} ({(memory['memory_used'] - base_memory) / gb:.1f} GB above the start); "
          f"peak resident memory of the run's processes {resident['tree_resident'] / gb:.1f} GB at "
          f"{clock(resident['time'])}")
    for name, sample in (("machine", memory), ("processes", resident)):
        levels = [level for locked, ended, level in held if locked <= sample["time"] <= ended]
        print(f"  at the {name} peak the lock was held by the sign-off of {', '.join(levels) or 'no level'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
