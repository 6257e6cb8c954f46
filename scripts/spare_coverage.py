#!/usr/bin/env python3
"""Spare cell coverage and area share"""

import argparse
import glob
import math
import os
import re
import sys

import numpy as np

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_TYPES = ["INVx1", "BUFx2", "NAND2xp5", "NOR2xp33", "AND2x2", "OR2x2",
               "XOR2xp5", "AOI21xp5", "OAI21xp5", "AO22x1", "SDFHx1"]
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The share is measured against the routed layout's cells. A placed layout lacks the clock tree,
# repair and hold buffers, which added 6.5% to the cells of run a7 (8,971.8 um2 routed against
# 8,429.3 um2 placed), so its cell area is scaled up by that much.
PLACED_GROWTH = 1.065


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit("spare coverage: no ROW statements in the DEF")
    row_boxes = [(int(r[0]) / units, int(r[1]) / units,
                  (int(r[0]) + int(r[2]) * int(r[4])) / units, int(r[1]) / units + 0.270) for r in rows]
    x_low = min(int(r[0]) for r in rows) / units
    y_low = min(int(r[1]) for r in rows) / units
    x_high = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / units
    row_height = 0.270
    y_high = max(int(r[1]) for r in rows) / units + row_height
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("spare coverage: no COMPONENTS section in the DEF")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components.append((name, match.group(2), int(match.group(3)) / units,
                               int(match.group(4)) / units, match.group(5)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routed = bool(nets and re.search(r"\+\s+ROUTED\b", nets.group(1)))
    return (x_low, y_low, x_high, y_high), components, row_boxes, routed


def nearest_distance(points, centres):
    """Distance from each point to the nearest centre"""
    nearest = np.full(len(points), np.inf)
    for start in range(0, len(centres), 64):
        block = centres[start:start + 64]
        distance = np.sqrt(((points[:, None, :] - block[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        nearest = np.minimum(nearest, distance)
    return nearest


def proven_reach(centres, box, step, limit, tolerance=0.01, smallest=0.0005):
    """Bound the distance from every point of the box to the nearest centre.

    The distance to a set of points changes by at most the distance moved, so a cell whose centre
    lies d from the nearest centre holds no point farther than d plus half its diagonal. Cells
    whose bound passes the limit, or the farthest centre so far by more than the tolerance, are
    split in four until it no longer does, a cell centre lies beyond the limit, or the cells are
    smaller than the smallest size. Returns the bound over the box, the farthest cell centre and
    its distance, and 'ok', 'beyond' or 'undecided'."""
    x0, y0, x1, y1 = box
    xs = np.append(np.arange(x0, x1, step), x1)
    ys = np.append(np.arange(y0, y1, step), y1)
    low_x, low_y = np.meshgrid(xs[:-1], ys[:-1])
    high_x, high_y = np.meshgrid(xs[1:], ys[1:])
    cells = np.stack([low_x.ravel(), low_y.ravel(), high_x.ravel(), high_y.ravel()], axis=1)
    bound = 0.0
    worst_point, worst = (x0, y0), -1.0
    while len(cells):
        middle = np.stack([(cells[:, 0] + cells[:, 2]) / 2, (cells[:, 1] + cells[:, 3]) / 2], axis=1)
        radius = np.hypot(cells[:, 2] - cells[:, 0], cells[:, 3] - cells[:, 1]) / 2
        distance = nearest_distance(middle, centres)
        far = int(np.argmax(distance))
        if distance[far] > worst:
            worst_point, worst = tuple(middle[far]), float(distance[far])
        if worst > limit:
            return max(bound, float((distance + radius).max())), worst_point, worst, "beyond"
        closed = distance + radius <= min(limit, worst + tolerance)
        if closed.any():
            bound = max(bound, float((distance + radius)[closed].max()))
        cells = cells[~closed]
        if len(cells) and radius[~closed].max() < smallest:
            return max(bound, float((distance + radius)[~closed].max())), worst_point, worst, "undecided"
        x_mid = (cells[:, 0] + cells[:, 2]) / 2
        y_mid = (cells[:, 1] + cells[:, 3]) / 2
        cells = np.concatenate([
            np.stack([cells[:, 0], cells[:, 1], x_mid, y_mid], axis=1),
            np.stack([x_mid, cells[:, 1], cells[:, 2], y_mid], axis=1),
            np.stack([cells[:, 0], y_mid, x_mid, cells[:, 3]], axis=1),
            np.stack([x_mid, y_mid, cells[:, 2], cells[:, 3]], axis=1)])
    return bound, worst_point, worst, "ok"


def report_uncovered(points, worst_distance, worst_kind, columns, rows, args, macros, row_boxes):
    """Print each connected area of points beyond the limit for some spare type"""
    uncovered = (worst_distance > args.max_distance).reshape(rows, columns)
    if not uncovered.any():
        return
    label = np.zeros(uncovered.shape, dtype=int)
    areas = []
    for start in zip(*np.nonzero(uncovered)):
        if label[start]:
            continue
        label[start] = len(areas) + 1
        stack = [start]
        members = []
        while stack:
            row, column = stack.pop()
            members.append(row * columns + column)
            for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if 0 <= next_row < rows and 0 <= next_column < columns and uncovered[next_row, next_column] \
                        and not label[next_row, next_column]:
                    label[next_row, next_column] = len(areas) + 1
                    stack.append((next_row, next_column))
        areas.append(np.array(members))

    # Name where each area lies and how far its worst point is from the nearest row
    boxes = np.array(row_boxes)
    plural = "" if len(areas) == 1 else "s"
    print(f"spare coverage: {len(areas)} uncovered area{plural}, {int(uncovered.sum())} points beyond "
          f"{args.max_distance:.0f} um")
    for number, members in enumerate(sorted(areas, key=lambda m: -worst_distance[m].max()), start=1):
        area_points = points[members]
        worst = members[int(np.argmax(worst_distance[members]))]
        x, y = points[worst]
        inside = []
        for name, x0, y0, x1, y1 in macros:
            count = int(((area_points[:, 0] >= x0) & (area_points[:, 0] <= x1)
                         & (area_points[:, 1] >= y0) & (area_points[:, 1] <= y1)).sum())
            if count:
                inside.append((count, name))
        in_macros = sum(count for count, _ in inside)
        place = ", ".join(f"{count} in {name}" for count, name in sorted(inside, reverse=True))
        if in_macros < len(members):
            place = ", ".join(filter(None, [place, f"{len(members) - in_macros} outside macros"]))
        dx = np.maximum(np.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
        dy = np.maximum(np.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        to_row = float(np.sqrt(dx ** 2 + dy ** 2).min())
        print(f"spare coverage: area {number}: x {area_points[:, 0].min():.1f} to {area_points[:, 0].max():.1f}, "
              f"y {area_points[:, 1].min():.1f} to {area_points[:, 1].max():.1f} um, {len(members)} points "
              f"({place}); worst {worst_distance[worst]:.1f} um ({worst_kind[worst]}) at ({x:.1f}, {y:.1f}), "
              f"{to_row:.1f} um from the nearest row")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-distance", type=float, default=20.0)
    parser.add_argument("--min-share", type=float, default=2.0, help="least spare share of the routed cell area, in %%")
    parser.add_argument("--max-share", type=float, default=2.1, help="largest spare share of the routed cell area, in %%")
    parser.add_argument("--growth", type=float,
                        help=f"routed over placed cell area (default {PLACED_GROWTH} on a placed DEF, 1 on a routed one)")
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--taken", help="list of what a respin's changes found (lines 'spare NAME ...'); those "
                        "spares count as logic, so that the free spares are measured")
    args = parser.parse_args()

    # Read the spares that a respin took, which are logic now
    taken = set()
    if args.taken:
        try:
            with open(args.taken, encoding="utf-8") as handle:
                taken = {line.split()[1] for line in handle if line.startswith("spare ") and len(line.split()) > 1}
        except OSError as error:
            print(f"spare coverage: FAIL, {error}")
            return 1
        if not taken:
            print(f"spare coverage: FAIL, {args.taken} names no spare")
            return 1

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = glob.glob(os.path.join(platform, "*.lef"))
    sizes, classes = read_lef_sizes(lefs)
    (x_low, y_low, x_high, y_high), components, row_boxes, routed = read_def(args.def_file)
    growth = args.growth if args.growth is not None else (1.0 if routed else PLACED_GROWTH)
    print(f"spare coverage: core {x_high - x_low:.1f} x {y_high - y_low:.1f} um, {len(components)} placed instances, "
          f"{'routed' if routed else 'not routed'}")

    # Sort spare cells by type and add up the areas
    spare_centres = {kind: [] for kind in SPARE_TYPES}
    spare_area = 0.0
    cell_area = 0.0
    missing = set()
    macros = []
    found_taken = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x, y, x + width, y + height))
            continue
        if SKIPPED_CELLS.match(master):
            continue
        match = SPARE_NAME.match(name)
        if match and name in taken:
            found_taken.add(name)
            cell_area += width * height
        elif match:
            spare_area += width * height
            kind = match.group(3)
            if kind in spare_centres:
                spare_centres[kind].append((x + width / 2, y + height / 2))
        else:
            cell_area += width * height
    if missing:
        print(f"spare coverage: FAIL, no LEF size for {sorted(missing)}")
        return 1
    if taken:
        if found_taken != taken:
            print(f"spare coverage: FAIL, taken spares not in the layout: {sorted(taken - found_taken)}")
            return 1
        print(f"spare coverage: {len(taken)} spares taken by changes count as logic, the rest are free")

    # Measure the distance from every core point to each spare type: on a grid that takes in the
    # far edges, for the map of uncovered areas, and bounded over the whole core for the verdict
    xs = np.unique(np.append(np.arange(x_low, x_high + 1e-9, args.step), x_high))
    ys = np.unique(np.append(np.arange(y_low, y_high + 1e-9, args.step), y_high))
    grid_x, grid_y = np.meshgrid(xs, ys)
    points = np.stack([grid_x.ravel(), grid_y.ravel()], axis=1)
    failures = 0
    worst_distance = np.zeros(len(points))
    worst_kind = np.full(len(points), "", dtype=object)
    for kind in SPARE_TYPES:
        centres = np.array(spare_centres[kind])
        if len(centres) == 0:
            print(f"spare coverage: FAIL, no spare {kind}")
            failures += 1
            continue
        nearest = nearest_distance(points, centres)
        farther = nearest > worst_distance
        worst_distance[farther] = nearest[farther]
        worst_kind[farther] = kind
        worst = int(np.argmax(nearest))
        bound, point, distance, state = proven_reach(centres, (x_low, y_low, x_high, y_high), args.step,
                                                     args.max_distance)
        if distance < nearest[worst]:
            point, distance = tuple(points[worst]), float(nearest[worst])
        verdict = "ok" if state == "ok" else "FAIL"
        if verdict == "FAIL":
            failures += 1
        reach = {"ok": f"every point within {bound:.2f} um",
                 "beyond": "a point beyond the reach",
                 "undecided": f"undecided, bound {bound:.3f} um"}[state]
        print(f"spare coverage: {kind:9s} {len(centres):4d} cells, farthest point "
              f"({point[0]:.1f}, {point[1]:.1f}) at {distance:.2f} um, {reach}  {verdict}")

    report_uncovered(points, worst_distance, worst_kind, len(xs), len(ys), args, macros, row_boxes)

    # Measure the share against the cell area of the routed layout, projected on a placed one
    if cell_area <= 0:
        print("spare coverage: FAIL, no standard cells besides spares")
        failures += 1
    else:
        share = 100.0 * spare_area / cell_area
        routed_area = growth * cell_area
        routed_share = 100.0 * spare_area / routed_area
        verdict = "ok" if args.min_share <= routed_share <= args.max_share else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"spare coverage: spare area {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of cells")
        print(f"spare coverage: {routed_share:.2f}% of {routed_area:.1f} um2 of routed cells (growth {growth:.3f}), "
              f"band {args.min_share:.2f}% to {args.max_share:.2f}%  {verdict}")
    print(f"spare coverage: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
