#!/usr/bin/env python3
"""Free space check of the build folder's file system before a whole sign-off run"""

import argparse
import os
import pathlib
import sys

GB = 1000 ** 3


def main():
    parser = argparse.ArgumentParser(description="Stop unless the build folder's file system has the run's need free")
    parser.add_argument("--path", required=True, type=pathlib.Path,
                        help="the build folder, or the folder that will hold it")
    parser.add_argument("--need-gb", required=True, type=float, help="the run's measured peak of the build folder")
    parser.add_argument("--margin-gb", required=True, type=float, help="the margin above the need")
    parser.add_argument("--what", default="make signoff", help="the run, for the message")
    args = parser.parse_args()

    if args.need_gb <= 0 or args.margin_gb < 0:
        print(f"disk check: FAIL, need {args.need_gb} GB and margin {args.margin_gb} GB are not a need and a margin")
        return 1

    # The nearest folder that exists, since the build folder may not be made yet
    folder = args.path.resolve()
    while not folder.is_dir():
        if folder.parent == folder:
            print(f"disk check: FAIL, no folder of {args.path} exists")
            return 1
        folder = folder.parent
    try:
        stat = os.statvfs(folder)
    except OSError as error:
        print(f"disk check: FAIL, cannot read the file system of {folder}: {error}")
        return 1
    free = stat.f_bavail * stat.f_frsize / GB
    wanted = args.need_gb + args.margin_gb
    figures = (f"{args.what} needs {args.need_gb:.1f} GB with a margin of {args.margin_gb:.1f} GB, "
               f"{wanted:.1f} GB in all; the file system of {folder} has {free:.1f} GB free")
    if free < wanted:
        print(f"disk check: FAIL, {figures}. Free {wanted - free:.1f} GB more, or build elsewhere.")
        return 1
    print(f"disk check: PASS, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
