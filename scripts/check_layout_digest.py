#!/usr/bin/env python3
"""Released layout digest check"""

import argparse
import hashlib
import pathlib
import sys


def read_digests(path):
    digests = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64:
            raise ValueError(f"{path}:{number}: expected a digest, a level and a run, got '{line}'")
        digest, level, run = fields
        if level in digests:
            raise ValueError(f"{path}:{number}: level {level} is listed twice")
        digests[level] = (digest, run)
    return digests


def main():
    parser = argparse.ArgumentParser(description="Compare a routed DEF with its level's released digest")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--digests", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "runs" / "released_layouts.sha256")
    args = parser.parse_args()

    # Read the released digests and the rebuilt DEF
    try:
        digests = read_digests(args.digests)
    except (OSError, ValueError) as error:
        print(f"layout digest: FAIL, {error}")
        return 1
    if args.level not in digests:
        print(f"layout digest: FAIL, no released digest for {args.level} in {args.digests}")
        return 1
    if not args.def_path.is_file():
        print(f"layout digest: FAIL, no DEF at {args.def_path}")
        return 1
    hasher = hashlib.sha256()
    with args.def_path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    digest = hasher.hexdigest()

    # Compare
    released, run = digests[args.level]
    print(f"layout digest: {args.level} {args.def_path} {digest}")
    if digest != released:
        print(f"layout digest: FAIL, {args.level} differs from its released layout (run {run}, {released})")
        return 1
    print(f"layout digest: PASS, {args.level} is its released layout of run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
