#!/usr/bin/env python3
# Reserved M7 tracks in a routed DEF

import argparse
import bisect
import glob
import os
import re
import sys

LAYER = "M7"
PERIOD = 3
# ASAP7 M7 wire width in nm, used when no LEF gives the layer's width
DEFAULT_WIDTH_NM = 32

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY",
               "PROPERTY", "FIXEDBUMP", "SHIELDNET", "VOLTAGE", "SPACING", "WIDTH", "NONDEFAULTRULE"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class DefError(Exception):
    pass


def transform(box, orient):
    x1, y1, x2, y2 = box
    return {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2),
            "FS": (x1, -y2, x2, -y1), "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
            "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}[orient]


def number(word, line):
    try:
        return int(word)
    except ValueError:
        try:
            return float(word)
        except ValueError:
            raise DefError(f"line {line}: expected a number, found '{word}'") from None


class Via:
    """Metal layers of a via, and its M7 rectangles relative to its origin in DEF units."""

    def __init__(self, metals, rects, unsupported=False):
        self.metals = metals
        self.rects = rects
        self.unsupported = unsupported


class Technology:
    def __init__(self):
        self.routing = set()
        self.width = {}
        self.vias = {}
        self.files = []

    def read_lef(self, path, units):
        with open(path) as handle:
            text = handle.read()
        self.files.append(path)
        for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\b", text, re.S | re.M):
            if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
                self.routing.add(name)
                width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
                if width:
                    self.width[name] = round(float(width.group(1)) * units)
        for name, body in re.findall(r"^\s*VIA (\S+)[^\n]*\n(.*?)^\s*END \1\b", text, re.S | re.M):
            metals = []
            rects = []
            unsupported = False
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                    if self.is_metal(layer) and layer not in metals:
                        metals.append(layer)
                elif words[:1] == ["RECT"] and layer == LAYER:
                    values = [round(float(v) * units) for v in words[1:] if v not in (";", "MASK")][-4:]
                    rects.append((min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
                elif words[:1] == ["POLYGON"] and layer == LAYER:
                    unsupported = True
            self.vias[name] = Via(tuple(metals), rects, unsupported)

    def is_metal(self, layer):
        if self.routing:
            return layer in self.routing
        return re.fullmatch(r"M\d+|Pad", layer) is not None


class Checker:
    def __init__(self, technology):
        self.technology = technology
        self.units = None
        self.track_x = []
        self.rule_width = {}
        self.vias = dict(technology.vias)
        self.shapes = []
        self.counts = {}
        self.nets = {"NETS": 0, "SPECIALNETS": 0, "PINS": 0}
        self.declared = {}
        self.width = None

    # Line and statement reading

    def read(self, path):
        section = None
        statement = []
        start = 0
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    self.header(words, line_number)
                    if words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS"):
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            raise DefError(f"line {line_number}: {words[0]} header not understood")
                        section = words[0]
                        self.declared[section] = int(words[1])
                        print(f"check_m7_reserve: reading {section} from line {line_number}", flush=True)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                    self.finish(section)
                    section = None
                    continue
                if not statement:
                    start = line_number
                    if words[0] != "-":
                        raise DefError(f"line {line_number}: {section} statement does not begin with '-'")
                # Close the statement at each ';', which can fall mid-line
                while ";" in words:
                    cut = words.index(";")
                    statement.extend(words[:cut])
                    self.statement(section, statement, start)
                    statement = []
                    words = words[cut + 1:]
                    start = line_number
                statement.extend(words)
        if section is not None:
            raise DefError(f"{section} section has no END")

    def header(self, words, line):
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif words[0] == "TRACKS":
            found = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? "
                                 r"LAYER ((?:\S+ )+);", " ".join(words))
            if not found:
                raise DefError(f"line {line}: TRACKS statement not understood")
            axis, first, count, step, layers = found.groups()
            if axis == "X" and LAYER in layers.split():
                self.track_x.extend(int(first) + index * int(step) for index in range(int(count)))

    def statement(self, section, words, line):
        try:
            if section == "VIAS":
                self.read_via(words, line)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words, line)
            elif section == "PINS":
                self.read_pin(words, line)
            else:
                self.read_net(section, words, line)
        except (IndexError, ValueError):
            raise DefError(f"line {line}: {section} statement cut short or not understood") from None

    def finish(self, section):
        if section in self.nets and self.nets[section] != self.declared[section]:
            raise DefError(f"{section} declares {self.declared[section]} statements, {self.nets[section]} read")
        if section == "VIAS":
            print(f"check_m7_reserve: {len(self.vias)} vias known, "
                  f"{sum(1 for v in self.vias.values() if v.rects)} of them with {LAYER} metal", flush=True)
        elif section in self.nets:
            print(f"check_m7_reserve: {section} read, {self.nets[section]} statements, "
                  f"{len(self.shapes)} {LAYER} shapes so far", flush=True)

    # Vias and rules

    def read_via(self, words, line):
        name = words[1]
        text = " ".join(words)
        metals = []
        rects = []
        unsupported = False
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) \S+ (\S+) \+ CUTSPACING (\d+) (\d+) "
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if "+ VIARULE" in text:
            if not rule:
                raise DefError(f"line {line}: generated via {name} not understood")
            cut_x, cut_y, bottom, top, space_x, space_y, *enclosure = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            origin = [int(v) for v in origin.groups()] if origin else [0, 0]
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            offset = [int(v) for v in offset.groups()] if offset else [0, 0, 0, 0]
            metals = [bottom, top]
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                if layer != LAYER:
                    continue
                half_x = width / 2 + int(enclose_x)
                half_y = height / 2 + int(enclose_y)
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                rects.append((x - half_x, y - half_y, x + half_x, y + half_y))
        else:
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise DefError(f"line {line}: via {name}: unexpected '{words[index]}'")
                key = words[index + 1]
                if key not in ("RECT", "POLYGON"):
                    raise DefError(f"line {line}: via {name}: '+ {key}' not understood")
                layer = words[index + 2]
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((number(words[index + 1], line), number(words[index + 2], line)))
                    index += 4
                if self.technology.is_metal(layer) and layer not in metals:
                    metals.append(layer)
                if layer != LAYER:
                    continue
                if key == "POLYGON":
                    unsupported = True
                elif len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise DefError(f"line {line}: via {name}: RECT needs two points")
        self.vias[name] = Via(tuple(metals), rects, unsupported)

    def read_rule(self, words, line):
        text = " ".join(words)
        found = re.search(r"\+ LAYER %s WIDTH (\d+)" % LAYER, text)
        if found:
            self.rule_width[words[1]] = int(found.group(1))

    # Pins

    def read_pin(self, words, line):
        self.nets["PINS"] += 1
        name = words[1]
        shapes = []
        place = None
        index = 2
        ports = []
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"line {line}: pin {name}: unexpected '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "PORT":
                if shapes or place:
                    ports.append((shapes, place))
                shapes, place = [], None
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                box = self.rect(words, index, line)
                index += 8
                if layer == LAYER:
                    shapes.append(box)
            elif key == "POLYGON":
                layer = words[index]
                if layer == LAYER:
                    raise DefError(f"line {line}: pin {name}: {LAYER} polygon not supported")
                index = self.skip(words, index)
            elif key == "VIA":
                via = self.via(words[index], line)
                index += 1
                while words[index] in ("MASK",):
                    index += 2
                x, y = number(words[index + 1], line), number(words[index + 2], line)
                index += 4
                shapes.extend((x + r[0], y + r[1], x + r[2], y + r[3]) for r in via.rects)
            elif key in PLACEMENT:
                place = (number(words[index + 1], line), number(words[index + 2], line), words[index + 4])
                if place[2] not in ORIENTS:
                    raise DefError(f"line {line}: pin {name}: orientation '{place[2]}'")
                index += 5
            elif key in PIN_OPTIONS:
                index = self.skip(words, index)
            else:
                raise DefError(f"line {line}: pin {name}: '+ {key}' not understood")
        ports.append((shapes, place))
        for shapes, place in ports:
            if shapes and place is None:
                raise DefError(f"line {line}: pin {name} has {LAYER} shapes but no placement")
            for box in shapes:
                x1, y1, x2, y2 = transform(box, place[2])
                self.add("pin", name, (x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1]))

    def rect(self, words, index, line):
        if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
            raise DefError(f"line {line}: rectangle not understood near '{' '.join(words[index:index + 8])}'")
        x1, y1 = number(words[index + 1], line), number(words[index + 2], line)
        x2, y2 = number(words[index + 5], line), number(words[index + 6], line)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    @staticmethod
    def skip(words, index):
        while index < len(words) and words[index] != "+":
            index += 1
        return index

    def via(self, name, line):
        via = self.vias.get(name)
        if via is None:
            raise DefError(f"line {line}: via {name} is in neither the DEF's VIAS nor the LEF")
        if via.unsupported:
            raise DefError(f"line {line}: via {name} has an {LAYER} polygon, which is not supported")
        return via

    # Nets

    def read_net(self, section, words, line):
        self.nets[section] += 1
        special = section == "SPECIALNETS"
        name = words[1]
        use = "SIGNAL"
        rule = None
        pieces = []
        index = self.skip(words, 2)
        while index < len(words):
            key = words[index + 1]
            if key in WIRING:
                index = self.wiring(words, index + 2, special, pieces, line)
            elif key == "SHIELD":
                index = self.wiring(words, index + 3, special, pieces, line)
            elif key == "USE":
                use = words[index + 2]
                index = self.skip(words, index + 2)
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
                index = self.skip(words, index + 2)
            elif special and key == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                box = self.rect(words, index, line)
                index += 8
                if layer == LAYER:
                    pieces.append(("rect", box))
            elif special and key == "VIA":
                via = self.via(words[index + 2], line)
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                if index < len(words) and words[index] in ORIENTS:
                    index += 1
                while index < len(words) and words[index] == "(":
                    x, y = number(words[index + 1], line), number(words[index + 2], line)
                    pieces.extend(("via", (x + r[0], y + r[1], x + r[2], y + r[3])) for r in via.rects)
                    index += 4
            elif special and key == "POLYGON":
                if words[index + 2] == LAYER:
                    raise DefError(f"line {line}: net {name}: {LAYER} polygon not supported")
                index = self.skip(words, index + 2)
            elif key in NET_OPTIONS:
                index = self.skip(words, index + 2)
            else:
                raise DefError(f"line {line}: net {name}: '+ {key}' not understood")

        # Widths are settled here because the net's rule can follow its wiring
        kind = ("supply" if use in ("POWER", "GROUND") else use.lower()) if special else "signal"
        default = self.rule_width.get(rule, self.width) if rule else self.width
        for piece in pieces:
            if piece[0] == "wire":
                _, points, width, taper = piece
                if width is None:
                    width = self.width if taper else default
                self.add(kind + " wire", name, self.segment(points, width, special, line))
            else:
                self.add(kind + " " + piece[0], name, piece[1])

    def wiring(self, words, index, special, pieces, line):
        count = len(words)
        while True:
            if index >= count:
                raise DefError(f"line {line}: wiring ends without a layer")
            layer = words[index]
            index += 1
            if not self.technology.is_metal(layer):
                raise DefError(f"line {line}: '{layer}' is not a routing layer")
            width = None
            taper = False
            if special:
                width = number(words[index], line)
                index += 1
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            else:
                if words[index] == "TAPER":
                    taper = True
                    index += 1
                elif words[index] == "TAPERRULE":
                    width = self.rule_width.get(words[index + 1])
                    taper = width is None
                    index += 2
                if words[index] == "STYLE":
                    index += 2
            points = []
            while index < count:
                word = words[index]
                if word == "(":
                    if index + 3 >= count:
                        raise DefError(f"line {line}: routing point cut short")
                    last = points[-1] if points else None
                    x = words[index + 1]
                    y = words[index + 2]
                    if (x == "*" or y == "*") and last is None:
                        raise DefError(f"line {line}: '*' with no point before it")
                    x = last[0] if x == "*" else number(x, line)
                    y = last[1] if y == "*" else number(y, line)
                    if words[index + 3] == ")":
                        extension = None
                        index += 4
                    elif index + 4 < count and words[index + 4] == ")":
                        extension = number(words[index + 3], line)
                        index += 5
                    else:
                        raise DefError(f"line {line}: routing point not understood")
                    points.append((x, y, extension, True))
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+":
                    break
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if not points or words[index + 1] != "(" or words[index + 6] != ")":
                        raise DefError(f"line {line}: RECT patch not understood")
                    if layer == LAYER:
                        x, y = points[-1][0], points[-1][1]
                        dx1, dy1, dx2, dy2 = (number(w, line) for w in words[index + 2:index + 6])
                        pieces.append(("patch", (x + min(dx1, dx2), y + min(dy1, dy2),
                                                  x + max(dx1, dx2), y + max(dy1, dy2))))
                    index += 7
                elif word == "VIRTUAL":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise DefError(f"line {line}: VIRTUAL point not understood")
                    last = points[-1] if points else (0, 0)
                    x = last[0] if words[index + 2] == "*" else number(words[index + 2], line)
                    y = last[1] if words[index + 3] == "*" else number(words[index + 3], line)
                    points.append((x, y, None, False))
                    index += 5
                else:
                    if word not in self.vias:
                        raise DefError(f"line {line}: '{word}' on {layer} is neither a via nor a routing keyword")
                    via = self.via(word, line)
                    if not points:
                        raise DefError(f"line {line}: via {word} before any point")
                    index += 1
                    orient = "N"
                    if index < count and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if index < count and words[index] == "DO":
                        if words[index + 2] != "BY" or words[index + 4] != "STEP":
                            raise DefError(f"line {line}: via array of {word} not understood")
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = number(words[index + 5], line), number(words[index + 6], line)
                        index += 7
                    if via.rects:
                        x, y = points[-1][0], points[-1][1]
                        for column in range(columns):
                            for row in range(rows):
                                for rect in via.rects:
                                    x1, y1, x2, y2 = transform(rect, orient)
                                    dx, dy = x + column * step_x, y + row * step_y
                                    pieces.append(("via", (x1 + dx, y1 + dy, x2 + dx, y2 + dy)))
                    # The wire goes on from the via's other metal
                    if layer == LAYER and len(points) > 1:
                        pieces.append(("wire", points, width, taper))
                    if layer not in via.metals:
                        raise DefError(f"line {line}: via {word} does not land on {layer}")
                    layer = next((m for m in via.metals if m != layer), layer)
                    points = [points[-1]]
            if layer == LAYER and len(points) > 1:
                pieces.append(("wire", points, width, taper))
            if index >= count or words[index] == "+":
                return index

    def segment(self, points, width, special, line):
        """Bounding boxes of a path, merged into one list of boxes."""
        boxes = []
        half = width / 2
        default = 0 if special else half
        for (x1, y1, extension1, _), (x2, y2, extension2, real) in zip(points, points[1:]):
            if not real:
                continue
            start = default if extension1 is None else extension1
            end = default if extension2 is None else extension2
            if x1 == x2:
                low, high = (y1 - start, y2 + end) if y1 <= y2 else (y2 - end, y1 + start)
                boxes.append((x1 - half, low, x1 + half, high))
            elif y1 == y2:
                low, high = (x1 - start, x2 + end) if x1 <= x2 else (x2 - end, x1 + start)
                boxes.append((low, y1 - half, high, y1 + half))
            else:
                raise DefError(f"line {line}: {LAYER} wire from ({x1}, {y1}) to ({x2}, {y2}) is not Manhattan")
        return boxes

    def add(self, kind, net, box):
        boxes = box if isinstance(box, list) else [box]
        for item in boxes:
            self.shapes.append((kind, net, item))
            self.counts[kind] = self.counts.get(kind, 0) + 1


def main():
    parser = argparse.ArgumentParser(description="Reports every shape on a reserved M7 track of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF for the fixed vias and the M7 width (default: the ASAP7 platform's)")
    args = parser.parse_args()

    lef_paths = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef/asap7_tech_*.lef")))
    if not os.path.isfile(args.def_path):
        print(f"FAIL setup: no DEF at {args.def_path}")
        return 1
    units = None
    with open(args.def_path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
                break
            if re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS)\b", line):
                break
    if units is None:
        print("FAIL parse: the DEF gives no UNITS DISTANCE MICRONS")
        return 1

    # Read the fixed vias and the layer width from the technology
    technology = Technology()
    if not lef_paths:
        print("check_m7_reserve: no LEF given or found, so only the DEF's own vias are known")
    try:
        for path in lef_paths:
            technology.read_lef(path, units)
    except OSError as error:
        print(f"FAIL setup: {error}")
        return 1
    checker = Checker(technology)
    if LAYER in technology.width:
        checker.width = technology.width[LAYER]
        source = "LEF"
    else:
        checker.width = DEFAULT_WIDTH_NM * units / 1000
        source = "ASAP7 default, no LEF width"
    print(f"check_m7_reserve: {len(technology.files)} LEF files, {len(technology.vias)} fixed vias, "
          f"{LAYER} width {checker.width / units:.3f} um ({source})", flush=True)

    # Stream the DEF
    print(f"check_m7_reserve: reading {args.def_path}", flush=True)
    try:
        checker.read(args.def_path)
        for section in ("NETS", "SPECIALNETS"):
            if section not in checker.declared:
                raise DefError(f"the DEF has no {section} section")
    except DefError as error:
        print(f"FAIL parse: {error}")
        return 1
    tracks = sorted(set(checker.track_x))
    if not tracks:
        print(f"FAIL parse: the DEF has no {LAYER} tracks in X")
        return 1

    # Reserved tracks, from the die's first M7 track on
    reserved = tracks[::PERIOD]
    scale = checker.units
    print(f"check_m7_reserve: {len(reserved)} of {len(tracks)} {LAYER} tracks reserved, "
          f"x {reserved[0] / scale:.3f} to {reserved[-1] / scale:.3f} um")
    print(f"check_m7_reserve: {len(checker.shapes)} {LAYER} shapes read")
    for kind in sorted(checker.counts):
        print(f"    {kind:<16} {checker.counts[kind]:>8}")

    # A shape intrudes when it comes within half a wire width of a reserved centre line
    half = checker.width / 2
    positions = {x: index * PERIOD for index, x in enumerate(reserved)}
    intrusions = []
    for kind, net, (x1, y1, x2, y2) in checker.shapes:
        first = bisect.bisect_right(reserved, x1 - half)
        last = bisect.bisect_left(reserved, x2 + half)
        for x in reserved[first:last]:
            intrusions.append((kind, net, x, (x1, x2), (y1, y2)))
    for kind, net, x, (x1, x2), (y1, y2) in intrusions:
        print(f"    {kind} {net}: x {x1 / scale:.3f} to {x2 / scale:.3f}, y {y1 / scale:.3f} to {y2 / scale:.3f} um, "
              f"on track {positions[x]} at x {x / scale:.3f}")
    if intrusions:
        nets = len({item[1] for item in intrusions})
        print(f"FAIL reserved {LAYER} tracks: {len(intrusions)} intrusion{'s' if len(intrusions) > 1 else ''} "
              f"by {nets} net{'s' if nets > 1 else ''}")
        return 1
    print(f"PASS reserved {LAYER} tracks: no shape on {len(reserved)} reserved tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
