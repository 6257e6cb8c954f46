#!/usr/bin/env python3
# SLVT share of the logic cells in a DEF

import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram", "fakeregfile")
PLACEMENT = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Component options with the number of words that follow the keyword
OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3, "UNPLACED": 0}


class DefError(Exception):
    pass


def check_options(words, line):
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError(f"line {line}: component {words[1]}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in PLACEMENT:
            point = words[index:index + 5]
            if (len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS
                    or not all(re.fullmatch(r"-?\d+", v) for v in point[1:3])):
                raise DefError(f"line {line}: component {words[1]}: placement not understood")
            index += 5
        elif key == "HALO":
            index += 5 if words[index:index + 1] == ["SOFT"] else 4
        elif key in OPTIONS:
            index += OPTIONS[key]
        elif key == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise DefError(f"line {line}: component {words[1]}: '+ {key}' not understood")
    if index != len(words):
        raise DefError(f"line {line}: component {words[1]}: statement cut short")


def read_components(path):
    """Counts of logic cells by flavour, of physical-only cells by kind, and of macros."""
    logic = {name: 0 for name in FLAVOURS.values()}
    physical = {}
    macros = {}
    declared = None
    read = 0
    section = False
    statement = []
    start = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"line {line_number}: COMPONENTS header not understood")
                    declared = int(words[1])
                    section = True
                    print(f"check_slvt_share: reading {declared} components from line {line_number}", flush=True)
                continue
            if words[:2] == ["END", "COMPONENTS"] and not statement:
                break
            if not statement:
                start = line_number
            statement.extend(words)
            if statement[-1] != ";":
                if ";" in statement:
                    raise DefError(f"line {line_number}: text after ';' in a component statement")
                continue
            statement.pop()
            if ";" in statement or len(statement) < 3 or statement[0] != "-":
                raise DefError(f"line {start}: component statement not understood")
            check_options(statement, start)
            master = statement[2]
            read += 1
            statement = []

            # Sort the master by kind and flavour
            if master.startswith(MACROS):
                macros[master] = macros.get(master, 0) + 1
                continue
            found = SUFFIX.search(master)
            if not found:
                raise DefError(f"line {start}: master {master} has no known threshold flavour")
            if master.startswith(PHYSICAL):
                kind = next(prefix for prefix in PHYSICAL if master.startswith(prefix))
                key = (kind, FLAVOURS[found.group(1)])
                physical[key] = physical.get(key, 0) + 1
            else:
                logic[FLAVOURS[found.group(1)]] += 1
    if declared is None:
        raise DefError("the DEF has no COMPONENTS section")
    if not section or statement:
        raise DefError("the COMPONENTS section has no END")
    if read != declared:
        raise DefError(f"COMPONENTS declares {declared} components, {read} read")
    return logic, physical, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic standard cells in a DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent (default 28)")
    args = parser.parse_args()

    print(f"check_slvt_share: reading {args.def_path}, limit {args.limit:g}%", flush=True)
    try:
        logic, physical, macros = read_components(args.def_path)
    except (DefError, OSError) as error:
        print(f"FAIL parse: {error}")
        return 1
    total = sum(logic.values())
    if total == 0:
        print("FAIL parse: the DEF holds no logic standard cells")
        return 1

    # Logic cells by flavour
    print(f"{'flavour':<10}{'count':>10}{'share':>10}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:<10}{logic[flavour]:>10}{100.0 * logic[flavour] / total:>9.2f}%")
    print(f"{'logic':<10}{total:>10}{100.0:>9.2f}%")

    # Cells left out of the share
    print("Physical-only cells and macros, not in the share:")
    for (kind, flavour), count in sorted(physical.items()):
        print(f"    {kind + ' ' + flavour:<24}{count:>10}")
    for master, count in sorted(macros.items()):
        print(f"    {master:<24}{count:>10}")
    print(f"    {'total':<24}{sum(physical.values()) + sum(macros.values()):>10}")

    share = 100.0 * logic["SLVT"] / total
    detail = f"{logic['SLVT']} of {total} logic cells are SLVT, {share:.2f}% against at most {args.limit:g}%"
    if logic["SLVT"] * 100.0 > args.limit * total:
        print(f"FAIL SLVT share: {detail}")
        return 1
    print(f"PASS SLVT share: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
