#!/usr/bin/env python3
# Spare gates taken by a metal-only change

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def statements(lines, start, section):
    """The statements of a section, each as its words, from the line after its header."""
    words = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith(f"END {section}"):
            if words:
                raise DefError(f"line {number + 1}: {section} ends inside a statement")
            return
        if not words and not line.strip():
            continue
        if not words and not line.lstrip().startswith("- "):
            raise DefError(f"line {number + 1}: unparsed line in {section}: '{line.strip()}'")
        words.extend(line.split())
        if words[-1] == ";" or words[-1].endswith(";"):
            yield number + 1, words
            words = []
    raise DefError(f"{section} has no END")


def read_def(path):
    if not Path(path).is_file():
        raise DefError(f"no DEF at {path}")
    lines = Path(path).read_text().splitlines()
    headers = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            headers[match.group(1)] = (number, int(match.group(2)))
    for section in ("COMPONENTS", "NETS"):
        if section not in headers:
            raise DefError(f"{path} has no {section} section")

    # Cells with their master, place and orientation
    cells = {}
    for number, words in statements(lines, headers["COMPONENTS"][0] + 1, "COMPONENTS"):
        if len(words) < 3:
            raise DefError(f"{path} line {number}: component not understood")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise DefError(f"{path} line {number}: placement of {name} not understood")
                place = (words[index + 2], words[index + 3], words[index + 5])
            elif word == "UNPLACED" and words[index - 1] == "+":
                place = ("unplaced",)
        if name in cells:
            raise DefError(f"{path} line {number}: {name} is listed twice")
        cells[name] = (master, place)
    if len(cells) != headers["COMPONENTS"][1]:
        raise DefError(f"{path}: COMPONENTS gives {headers['COMPONENTS'][1]} but lists {len(cells)}")

    # The net on every cell pin, from each net's connections before its wiring
    pins = {}
    nets = 0
    for number, words in statements(lines, headers["NETS"][0] + 1, "NETS"):
        nets += 1
        net = words[1]
        end = len(words)
        for index in range(2, len(words) - 1):
            if words[index] == "+":
                end = index
                break
        for inst, pin in PAIR.findall(" ".join(words[2:end])):
            if inst == "PIN":
                continue
            if (inst, pin) in pins:
                raise DefError(f"{path} line {number}: {inst}/{pin} is on two nets")
            pins[(inst, pin)] = net
    if nets != headers["NETS"][1]:
        raise DefError(f"{path}: NETS gives {headers['NETS'][1]} but lists {nets}")
    print(f"count_spare_gates: {path}: {len(cells)} cells, {nets} nets", flush=True)
    return cells, pins


def cell_changes(before, after):
    problems = []
    for name in sorted(set(before) - set(after)):
        problems.append(f"removed {name} ({before[name][0]})")
    for name in sorted(set(after) - set(before)):
        problems.append(f"added {name} ({after[name][0]})")
    for name in sorted(set(before) & set(after)):
        old_master, old_place = before[name]
        new_master, new_place = after[name]
        if old_master != new_master:
            problems.append(f"resized {name}: {old_master} -> {new_master}")
        if old_place != new_place:
            problems.append(f"moved {name}: {' '.join(old_place or ('none',))} -> {' '.join(new_place or ('none',))}")
    return problems


def taken_gates(cells, before_pins, after_pins):
    """Spares with a pin that left its tie net or its open state, or that changed its net since."""
    by_cell_before = {}
    by_cell_after = {}
    for (inst, pin), net in before_pins.items():
        by_cell_before.setdefault(inst, {})[pin] = net
    for (inst, pin), net in after_pins.items():
        by_cell_after.setdefault(inst, {})[pin] = net
    taken = []
    for name in sorted(cells):
        match = SPARE.match(name)
        if not match:
            continue
        cluster, _, kind = match.groups()
        tie = f"spare_{cluster}_tie"
        old = by_cell_before.get(name, {})
        new = by_cell_after.get(name, {})
        changed = []
        for pin in sorted(set(old) | set(new)):
            old_net = old.get(pin)
            new_net = new.get(pin)
            if old_net == new_net or new_net in (None, tie):
                continue
            changed.append(f"{pin} {old_net or '-'} -> {new_net}")
        if changed:
            left_on_tie = sorted(pin for pin, net in new.items() if net == tie)
            taken.append((name, cluster, kind, changed, left_on_tie))
    return taken


def main():
    parser = argparse.ArgumentParser(description="Count the spare gates that a metal-only change takes")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--max", type=int, default=30, help="most spare gates that one change may take")
    arguments = parser.parse_args()

    try:
        before_cells, before_pins = read_def(arguments.before)
        after_cells, after_pins = read_def(arguments.after)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL parse: {error}")
        return 1

    # Every cell must stay as it is, spares included
    failed = False
    problems = cell_changes(before_cells, after_cells)
    for problem in problems:
        print(f"    {problem}")
    if problems:
        print(f"FAIL cells: {len(problems)} cells added, removed, moved or resized")
        failed = True
    else:
        print(f"count_spare_gates: all {len(before_cells)} cells kept in place and size")

    # Spare gates that the change took
    taken = taken_gates(after_cells, before_pins, after_pins)
    for name, cluster, kind, changed, left_on_tie in taken:
        note = f", {' '.join(left_on_tie)} left on the tie" if left_on_tie else ""
        print(f"    {name} (cluster {cluster}, {kind}): {'; '.join(changed)}{note}")
    print(f"count_spare_gates: {len(taken)} spare gates taken, in "
          f"{len({item[1] for item in taken})} clusters")
    if len(taken) > arguments.max:
        print(f"FAIL spare gates: {len(taken)} taken, more than {arguments.max}")
        failed = True
    if failed:
        return 1
    print(f"PASS spare gates: {len(taken)} taken, at most {arguments.max}, and no cell changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
