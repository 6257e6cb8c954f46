#!/usr/bin/env python3
"""Samples of a run's disk and memory use, and the times of its sign-off runs

Every --interval seconds: the memory in use on the machine (MemTotal less MemAvailable), the
resident memory of every process under --pid, and the sign-off runs among them. Every
--disk-every samples: the size of the build folder (du), of each folder two levels below it,
and the file system's used space. It writes one JSON line a sample to --out and stops when
--pid ends.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time


def meminfo():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return fields["MemTotal"] - fields["MemAvailable"]


def processes():
    """Parent, resident bytes and command line of every process"""
    table = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * page
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except (OSError, ValueError, IndexError):
            continue
        parent = int(stat.rsplit(")", 1)[1].split()[1])
        table[int(entry)] = (parent, resident, command)
    return table


def descendants(table, root):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            found.append(pid)
        todo.extend(children.get(pid, []))
    return found


def is_signoff(command):
    """A sign-off run itself, which runs as its interpreter with the command's path, and not the
    lock that waits for it"""
    words = command.split()
    return bool(words) and "run" in words and not words[0].endswith("flock") \
        and any(word == "signoff" or word.endswith("/signoff") for word in words)


def folder_sizes(build):
    """Bytes of the build folder and of each folder one and two levels below it"""
    result = subprocess.run(["du", "-b", "--max-depth=2", str(build)], capture_output=True, text=True)
    sizes = {}
    for line in result.stdout.splitlines():
        size, path = line.split("\t", 1)
        sizes[os.path.relpath(path, build)] = int(size)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pid", required=True, type=int, help="the run's top process")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--disk-every", type=int, default=12)
    args = parser.parse_args()

    build = args.build.resolve()
    count = 0
    with args.out.open("a") as out:
        while os.path.exists(f"/proc/{args.pid}"):
            table = processes()
            tree = descendants(table, args.pid)
            sample = {
                "time": round(time.time(), 1),
                "memory_used": meminfo(),
                "tree_resident": sum(table[pid][1] for pid in tree),
                "signoff_runs": sorted({table[pid][2] for pid in tree if is_signoff(table[pid][2])}),
            }
            if count % args.disk_every == 0 and build.is_dir():
                stat = os.statvfs(build)
                sample["fs_used"] = (stat.f_blocks - stat.f_bfree) * stat.f_frsize
                sample["folders"] = folder_sizes(build)
            out.write(json.dumps(sample) + "\n")
            out.flush()
            count += 1
            time.sleep(args.interval)
    return 0


if __name__ == "__main__":
    sys.exit(main())
