#!/usr/bin/env python3
# Floorplan checks on a placed DEF

import argparse
import glob
import os
import re
import sys

MACRO_ORIENTS = {"N", "FN", "FS"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
SOUTH_PREFIXES = ("clk", "rst_n", "reg_", "scan_")


class Lef:
    """Sizes and classes of the masters, and the fixed vias of the technology."""

    def __init__(self):
        self.size = {}
        self.kind = {}
        self.vias = {}
        self.width = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if size:
                self.size[name] = (float(size.group(1)), float(size.group(2)))
            self.kind[name] = kind.group(1) if kind else ""
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            rects = []
            layer = None
            for line in body.splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if found and layer:
                    rects.append((layer, *[float(v) for v in found.groups()]))
            self.vias[name] = rects
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width and "TYPE ROUTING" in body:
                self.width[name] = float(width.group(1))


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, lef):
        with open(path) as handle:
            self.text = handle.read()
        self.lef = lef
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = [self.um(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.text).groups()]
        self.die = tuple(die)
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"TRACKS ([XY]) (\S+) DO (\d+) STEP (\d+) LAYER (\S+)", self.text):
            self.tracks.setdefault((layer, axis), (self.um(start), int(count), self.um(step)))
        self.rows = [(self.um(x), self.um(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", self.text, re.M)]
        self.site_width = min((self.um(step) for step in re.findall(r"^ROW .*? STEP (\d+) ", self.text, re.M)),
                              default=None)
        row_ys = sorted({y for _, y in self.rows})
        self.row_height = min((round(b - a, 6) for a, b in zip(row_ys, row_ys[1:])), default=None)
        self.vias = self.read_vias()
        self.components = self.read_components()
        self.pins = self.read_pins()
        self.blockages = self.read_blockages()
        self.special = self.read_wiring("SPECIALNETS")
        self.nets = self.read_wiring("NETS")

    def um(self, value):
        return float(value) / self.unit

    def section(self, name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), self.text, re.S | re.M)
        if not found:
            return []
        return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]

    def read_vias(self):
        vias = {}
        for statement in self.section("VIAS"):
            name = statement.split()[1]
            rects = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                rects.append((layer, self.um(x1), self.um(y1), self.um(x2), self.um(y2)))
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) \S+ (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                             r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*?\+ ROWCOL (\d+) (\d+)", statement)
            if rule:
                cut_x, cut_y, bottom, top, space_x, space_y = rule.groups()[:6]
                enclosures = [int(v) for v in rule.groups()[6:10]]
                rows, cols = int(rule.group(11)), int(rule.group(12))
                width = cols * int(cut_x) + (cols - 1) * int(space_x)
                height = rows * int(cut_y) + (rows - 1) * int(space_y)
                origin = re.search(r"\+ ORIGIN (\S+) (\S+)", statement)
                origin = [self.um(v) for v in origin.groups()] if origin else [0.0, 0.0]
                offset = re.search(r"\+ OFFSET (\S+) (\S+) (\S+) (\S+)", statement)
                offset = [self.um(v) for v in offset.groups()] if offset else [0.0] * 4
                for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                        (bottom, *enclosures[0:2], *offset[0:2]), (top, *enclosures[2:4], *offset[2:4])):
                    half_x = self.um(width / 2 + enclosure_x)
                    half_y = self.um(height / 2 + enclosure_y)
                    x = origin[0] + shift_x
                    y = origin[1] + shift_y
                    rects.append((layer, x - half_x, y - half_y, x + half_x, y + half_y))
            vias[name] = rects
        return vias

    def read_components(self):
        components = []
        for statement in self.section("COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
            if not place:
                components.append((words[1], words[2], None, None, None))
                continue
            components.append((words[1], words[2], self.um(place.group(2)), self.um(place.group(3)), place.group(4)))
        return components

    def read_pins(self):
        pins = []
        for statement in self.section("PINS"):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            for port in re.split(r"\+ PORT", statement):
                shapes = re.findall(r"\+ LAYER (\S+)(?: \S+ \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", port)
                if not shapes or not place:
                    continue
                x, y, orient = self.um(place.group(1)), self.um(place.group(2)), place.group(3)
                for layer, x1, y1, x2, y2 in shapes:
                    box = transform((self.um(x1), self.um(y1), self.um(x2), self.um(y2)), orient)
                    pins.append((name, use.group(1) if use else "SIGNAL", layer,
                                 (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        return pins

    def read_blockages(self):
        blockages = []
        for statement in self.section("BLOCKAGES"):
            layer = re.search(r"- LAYER (\S+)", statement)
            kind = layer.group(1) if layer else "PLACEMENT"
            for x1, y1, x2, y2 in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                blockages.append((kind, (self.um(x1), self.um(y1), self.um(x2), self.um(y2))))
        return blockages

    def read_wiring(self, name):
        """Net name, use, and every shape as (layer, box)."""
        nets = []
        for statement in self.section(name):
            net = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            shapes = []
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                shapes.extend(self.wire_shapes(piece))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                shapes.append((layer, (self.um(x1), self.um(y1), self.um(x2), self.um(y2))))
            nets.append((net, use.group(1) if use else "SIGNAL", shapes))
        return nets

    def wire_shapes(self, piece):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            return []
        layer = words[0]
        width = self.lef.width.get(layer, 0.0)
        if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = self.um(words[1])
        points = []
        shapes = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y)))
                index += 4 if words[index + 3] == ")" else 5
                continue
            name = words[index]
            if points and (name in self.vias or name in self.lef.vias):
                x, y = points[-1]
                rects = self.vias.get(name) or [(r[0], r[1], r[2], r[3], r[4]) for r in self.lef.vias[name]]
                for via_layer, x1, y1, x2, y2 in rects:
                    shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
            index += 1
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        return shapes


def transform(box, orient):
    x1, y1, x2, y2 = box
    corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2),
               "FS": (x1, -y2, x2, -y1), "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
               "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}
    return corners[orient]


def overlap(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def read_settings(path):
    values = {}
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*=\s*(.+)", line)
        if found:
            values[found.group(1)] = found.group(2).split()
    return values


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def result(self, name, problems, detail):
        self.count += 1
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {detail}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {detail}")
        sys.stdout.flush()


def box_of(design, master, x, y, orient):
    width, height = design.lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(design, outline, target, tolerance, aspect, report, kept=False):
    core = [float(v) for v in outline["CORE_AREA"]]
    die = [float(v) for v in outline["DIE_AREA"]]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    start = 100.0 * (float(outline["OUTLINE_CELL_AREA"][0]) + float(outline["OUTLINE_MACRO_AREA"][0])) / core_area
    problems = []
    # The core is the target's rectangle rounded to whole sites across and then whole rows up, so
    # the start can miss the target by half a row over the core's height, and the aspect by a site
    # over its width and half a row over its height
    if design.site_width is None or design.row_height is None:
        problems.append("the DEF has no rows to take the site width and row height from")
        site, row = 0.0, 0.0
    else:
        site, row = design.site_width, design.row_height
    if tolerance is None:
        tolerance = target * row / (2 * core_height) + 1e-6
    aspect_tolerance = aspect * (site / core_width + row / (2 * core_height)) + 1e-6
    if abs(start - target) > tolerance and not kept:
        problems.append(f"the outline starts at {start:.3f}%, not {target}% within {tolerance:.3f}")
    core_aspect = core_width / core_height
    if abs(core_aspect - aspect) > aspect_tolerance:
        problems.append(f"the core's aspect is {core_aspect:.4f}, not {aspect} within {aspect_tolerance:.4f}")
    if any(abs(a - b) > 0.002 for a, b in zip(die, design.die)):
        problems.append(f"the DEF's die {design.die} is not the outline's {tuple(die)}")
    macro_area = 0.0
    cell_area = 0.0
    for name, master, x, y, orient in design.components:
        width, height = design.lef.size[master]
        if design.lef.kind.get(master) == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    if abs(macro_area - float(outline["OUTLINE_MACRO_AREA"][0])) > 0.01 * macro_area:
        problems.append(f"the DEF holds {macro_area:.1f} um2 of macros, the outline {outline['OUTLINE_MACRO_AREA'][0]}")
    outside = [f"row at ({x:.3f}, {y:.3f})" for x, y in design.rows
               if x < core[0] - 0.001 or y < core[1] - 0.001 or x > core[2] or y > core[3]]
    problems.extend(outside)
    placed = 100.0 * (cell_area + macro_area) / core_area
    report.result("utilization", problems,
                  f"{start:.3f}% at the start ("
                  f"{'in a kept outline, not held' if kept else f'target {target:g} within {tolerance:.3f}'}) on a core of "
                  f"{core_width:.3f} x {core_height:.3f} um, aspect {core_aspect:.4f} (within {aspect_tolerance:.4f}); "
                  f"{placed:.2f}% placed, with taps and buffers")


def check_macros(design, outline, halo, report):
    core = [float(v) for v in outline["CORE_AREA"]]
    macros = []
    cells = []
    unplaced = []
    for name, master, x, y, orient in design.components:
        if x is None:
            unplaced.append(name)
            continue
        box = box_of(design, master, x, y, orient)
        if design.lef.kind.get(master) == "BLOCK":
            macros.append((name, master, orient, box))
        else:
            cells.append((name, box))

    problems = [f"{name} ({master}) is {orient}" for name, master, orient, box in macros if orient not in MACRO_ORIENTS]
    report.result("macro orientation", problems, f"{len(macros)} macros, R0, MY and MX allowed")

    problems = [f"{name} is not placed" for name in unplaced]
    for index, (name, master, orient, box) in enumerate(macros):
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            problems.append(f"{name} lies outside the core")
        for other in macros[index + 1:]:
            if overlap(box, other[3]):
                problems.append(f"{name} overlaps {other[0]}")
    # Bin the cells by location, so each macro looks at its neighbours only
    bins = {}
    for name, box in cells:
        for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for row in range(int(box[1] // 10), int(box[3] // 10) + 1):
                bins.setdefault((column, row), []).append((name, box))
    for name, master, orient, box in macros:
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        seen = set()
        for column in range(int(keep_out[0] // 10), int(keep_out[2] // 10) + 1):
            for row in range(int(keep_out[1] // 10), int(keep_out[3] // 10) + 1):
                for cell, cell_box in bins.get((column, row), []):
                    if cell not in seen and overlap(cell_box, keep_out, -0.0005):
                        problems.append(f"{cell} lies within {halo} um of {name}")
                    seen.add(cell)
    report.result("macro keep-out", problems,
                  f"{len(cells)} cells against a {halo:g} um keep-out around {len(macros)} macros inside the core")
    return macros


def pin_side(design, box):
    x1, y1, x2, y2 = design.die
    sides = []
    if abs(box[0] - x1) < 0.001:
        sides.append("west")
    if abs(box[2] - x2) < 0.001:
        sides.append("east")
    if abs(box[1] - y1) < 0.001:
        sides.append("south")
    if abs(box[3] - y2) < 0.001:
        sides.append("north")
    return sides


def check_pins(design, macros, report, window_place="between"):
    problems = []
    x1, y1, x2, y2 = design.die
    middle = (y1 + y2) / 2
    quarter = (y2 - y1) / 4
    buses = {}
    signal = [p for p in design.pins if p[1] not in ("POWER", "GROUND")]
    lowest = min((m[3][1] for m in macros), default=y1)
    south_macros = [m[3] for m in macros if abs(m[3][1] - lowest) < 0.1]
    south_pins = []
    for name, use, layer, box in signal:
        sides = pin_side(design, box)
        if name.startswith("rd_"):
            want = "west"
        elif name.startswith("pf_"):
            want = "east"
        elif name.startswith(SOUTH_PREFIXES):
            want = "south"
        else:
            problems.append(f"{name} belongs to no side")
            continue
        if want not in sides:
            problems.append(f"{name} is on the {' and '.join(sides) or 'inside'}, not the {want} edge")
            continue
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if want in ("west", "east") and abs(centre_y - middle) > quarter:
            problems.append(f"{name} at y {centre_y:.2f} is not at mid-height")
        if want == "south":
            south_pins.append(name)
            for macro in south_macros:
                if macro[0] <= centre_x <= macro[2]:
                    problems.append(f"{name} at x {centre_x:.2f} lies under a south macro, outside the window")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bus:
            buses.setdefault(bus.group(1), []).append((int(bus.group(2)), centre_x if want == "south" else centre_y))
    for bus, bits in buses.items():
        positions = [position for bit, position in sorted(bits)]
        if positions != sorted(positions):
            problems.append(f"{bus} is not in bus-bit order")
    if south_pins:
        window = [(b[0] + b[2]) / 2 for n, u, l, b in signal if n in south_pins]
        west = any(m[2] <= min(window) for m in south_macros)
        east = any(m[0] >= max(window) for m in south_macros)
        if window_place == "between" and not (west and east):
            problems.append("the south window does not lie between two south macros")
        if window_place == "west" and (not south_macros or max(window) >= min(m[0] for m in south_macros)):
            problems.append("the south window does not lie west of every south macro")
    where = "between two south macros" if window_place == "between" else "west of every south macro"
    report.result("pin sides", problems,
                  f"{len(signal)} signal pins; rd_ west and pf_ east at mid-height, the rest in the south window "
                  f"{where}")


def check_layers(design, report):
    problems = []
    for name, use, layer, box in design.pins:
        if use in ("POWER", "GROUND"):
            if layer not in SUPPLY_LAYERS:
                problems.append(f"supply pin {name} on {layer}")
        elif layer not in SIGNAL_LAYERS:
            problems.append(f"pin {name} on {layer}")
    supply_pins = {p[0] for p in design.pins if p[1] in ("POWER", "GROUND")}
    if not supply_pins:
        problems.append("no supply pins on M8 or M9")
    wired = 0
    for group in (design.special, design.nets):
        for net, use, shapes in group:
            for layer, box in shapes:
                if not re.fullmatch(r"M\d+", layer):
                    continue
                wired += 1
                if layer in SUPPLY_LAYERS and use not in ("POWER", "GROUND"):
                    problems.append(f"signal net {net} on {layer}")
                elif layer not in SIGNAL_LAYERS | SUPPLY_LAYERS:
                    problems.append(f"net {net} on {layer}")
    report.result("routing layers", problems,
                  f"{wired} metal shapes; signals on M1 to M7, M8 and M9 for supply alone; "
                  f"supply pins {', '.join(sorted(supply_pins))}")


def check_reserved_tracks(design, report):
    problems = []
    if ("M7", "X") not in design.tracks:
        report.result("reserved M7 tracks", ["the DEF has no M7 tracks"], "")
        return
    start, count, step = design.tracks[("M7", "X")]
    half = design.lef.width.get("M7", step / 2) / 2
    reserved = [start + index * step for index in range(0, count, 3)]
    # Every reserved track carries a blockage over the die's height
    blocked = sorted(box for kind, box in design.blockages if kind == "M7")
    covered = 0
    for x in reserved:
        if any(box[0] <= x <= box[2] and box[1] <= design.die[1] + 0.001 and box[3] >= design.die[3] - 0.001
               for box in blocked[max(0, bisect_left(blocked, x - step) - 1):bisect_left(blocked, x + step) + 1]):
            covered += 1
        else:
            problems.append(f"reserved track at x {x:.3f} has no blockage over the die")
    # No shape of the block on a reserved track
    shapes = [(net, box) for group in (design.special, design.nets) for net, use, s in group
              for layer, box in s if layer == "M7"]
    shapes += [(name, box) for name, use, layer, box in design.pins if layer == "M7"]
    for net, box in shapes:
        first = int((box[0] - half - start) // step)
        for index in range(max(first, 0), int((box[2] + half - start) // step) + 1):
            x = start + index * step
            if index % 3 == 0 and box[0] < x + half and box[2] > x - half:
                problems.append(f"{net} has an M7 shape from x {box[0]:.3f} to {box[2]:.3f} on reserved track {index}")
    report.result("reserved M7 tracks", problems,
                  f"{len(reserved)} reserved tracks, {covered} blocked over the die; {len(shapes)} M7 shapes checked")


def bisect_left(boxes, x):
    low, high = 0, len(boxes)
    while low < high:
        middle = (low + high) // 2
        if boxes[middle][0] < x:
            low = middle + 1
        else:
            high = middle
    return low


def check_scan(design, report):
    plain = [(name, master) for name, master, x, y, orient in design.components if re.match(r"DFF|DHL", master)]
    scan = [name for name, master, x, y, orient in design.components if master.startswith("SDF")]
    problems = [f"{name} is a {master}" for name, master in plain]
    if not scan:
        problems.append("no scan flop in the design")
    report.result("scan flops", problems, f"{len(scan)} scan flops, {len(plain)} plain flops or latches")


def main():
    parser = argparse.ArgumentParser(description="Floorplan checks on a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--outline", required=True, help="outline settings written by the flow")
    parser.add_argument("--lef", action="append", default=[], help="LEF file (default: the ASAP7 platform's)")
    parser.add_argument("--config", help="the flow's settings, for the utilization, aspect and keep-out")
    parser.add_argument("--utilization", type=float, help="starting utilization in percent (default 46)")
    parser.add_argument("--tolerance", type=float,
                        help="allowed miss of the utilization in points (default: what whole rows can cause)")
    parser.add_argument("--aspect", type=float, help="core width over height (default 1.5)")
    parser.add_argument("--kept-outline", action="store_true",
                        help="the level keeps another level's outline, whose die and core the outline file "
                             "gives: the start is printed, not held to the utilization")
    parser.add_argument("--halo", type=float, help="macro keep-out in um (default 2)")
    parser.add_argument("--pin-window", choices=("between", "west"),
                        help="where the south pin window lies: between two south macros, or west of them all "
                             "(default between)")
    args = parser.parse_args()

    # Take targets from the command line, else from the flow's settings, else the defaults
    settings = read_settings(args.config) if args.config else {}
    for name, key, default in (("utilization", "FLOOR_UTILIZATION", 46.0), ("aspect", "FLOOR_ASPECT", 1.5),
                               ("halo", "MACRO_ROWS_HALO_X", 2.0)):
        if getattr(args, name) is None:
            setattr(args, name, float(settings[key][0]) if key in settings else default)
    if args.pin_window is None:
        args.pin_window = settings["FLOOR_PIN_WINDOW"][0] if "FLOOR_PIN_WINDOW" in settings else "between"
    if args.pin_window not in ("between", "west"):
        print(f"FAIL setup: FLOOR_PIN_WINDOW is {args.pin_window}, not between or west")
        return 1
    print(f"check_floorplan: utilization {args.utilization:g}%, aspect {args.aspect:g}, keep-out {args.halo:g} um, "
          f"pin window {args.pin_window}")

    lef_paths = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef/*.lef")))
    if not lef_paths:
        print("FAIL setup: no LEF files")
        return 1
    lef = Lef()
    for path in lef_paths:
        lef.read(path)
    print(f"check_floorplan: read {len(lef_paths)} LEF files, {len(lef.size)} masters")
    design = Def(args.def_path, lef)
    print(f"check_floorplan: read {args.def_path}: {len(design.components)} components, {len(design.pins)} pin shapes")
    missing = sorted({master for name, master, *rest in design.components if master not in lef.size})
    if missing:
        print(f"FAIL setup: masters without a LEF: {', '.join(missing[:10])}")
        return 1
    outline = read_settings(args.outline)

    report = Report()
    check_utilization(design, outline, args.utilization, args.tolerance, args.aspect, report, args.kept_outline)
    macros = check_macros(design, outline, args.halo, report)
    check_pins(design, macros, report, args.pin_window)
    check_layers(design, report)
    check_reserved_tracks(design, report)
    check_scan(design, report)

    print(f"check_floorplan: {report.count} checks, {len(report.failed)} failed"
          + (f" ({', '.join(report.failed)})" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
