#!/usr/bin/env python3
"""Metal-only change report"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_spare_gates import DefError, read_def, taken_gates  # noqa: E402
from spare_coverage import read_lef_sizes  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def log(message):
    print(f"eco report: {message}", flush=True)


def read_wiring(path, names):
    """Layers and length (um) of the routed wiring of the named nets."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no NETS section")
    wiring = {}
    for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name = statement.group(1).replace("\\", "")
        if name not in names:
            continue
        layers = {}
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement.group(2))[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(segment)
            length = 0.0
            previous = None
            for x, y in points:
                if previous is not None:
                    x_value = previous[0] if x == "*" else int(x)
                    y_value = previous[1] if y == "*" else int(y)
                    length += abs(x_value - previous[0]) + abs(y_value - previous[1])
                    previous = (x_value, y_value)
                else:
                    previous = (int(x), int(y))
            layers[layer] = layers.get(layer, 0.0) + length / units
        wiring[name] = layers
    return wiring


def main():
    parser = argparse.ArgumentParser(description="Report the spares, reach, nets and layers of a metal-only change")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="nets that the change routed, one a line")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    args = parser.parse_args()

    # Read both layouts, the cell sizes and the nets of the change
    try:
        before_cells, before_pins = read_def(args.before)
        after_cells, after_pins = read_def(args.after)
        with open(args.nets, encoding="utf-8") as handle:
            nets = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except (DefError, OSError, ValueError, IndexError) as error:
        log(f"FAIL, {error}")
        return 1
    if not nets:
        log(f"FAIL, {args.nets} names no net")
        return 1
    sizes, _ = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    units = 1000.0

    def centre(name):
        master, place = after_cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return int(place[0]) / units + width / 2, int(place[1]) / units + height / 2

    by_net = {}
    for (inst, pin), net in after_pins.items():
        by_net.setdefault(net.replace("\\", ""), []).append((inst, pin))

    # Each spare taken, and how far each of its nets reaches from it
    taken = taken_gates(after_cells, before_pins, after_pins)
    log(f"{len(taken)} spare gates taken")
    for name, _, kind, _, _ in taken:
        x, y = centre(name)
        reaches = []
        for pin in sorted(pin for (inst, pin) in after_pins if inst == name):
            net = after_pins[(name, pin)].replace("\\", "")
            others = [centre(inst) for inst, _ in by_net.get(net, []) if inst != name and inst in after_cells]
            if not others:
                continue
            reach = max(abs(ox - x) + abs(oy - y) for ox, oy in others)
            reaches.append(f"{pin} {net} {reach:.1f}")
        print(f"  {name} {kind} at ({x:.2f}, {y:.2f}) um, farthest pin of each net: {', '.join(reaches)} um")

    # Layers and length of each routed net
    try:
        wiring = read_wiring(args.after, nets)
    except (DefError, OSError, ValueError, AttributeError) as error:
        log(f"FAIL, {error}")
        return 1
    missing = sorted(nets - set(wiring))
    if missing:
        log(f"FAIL, nets not in {args.after}: {', '.join(missing)}")
        return 1
    totals = {}
    for net in sorted(wiring):
        layers = wiring[net]
        for layer, length in layers.items():
            totals[layer] = totals.get(layer, 0.0) + length
        text = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items())) or "no wiring"
        print(f"  net {net}: {text} um")
    log(f"{len(wiring)} nets routed, "
        + ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(totals.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
