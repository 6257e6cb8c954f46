#!/usr/bin/env python3
# Hand-off views check

import argparse
import bisect
import hashlib
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_m7_reserve  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "scan_shift")
SESSIONS = {"macro": ("slow", "typical", "fast"), "spef": ("slow", "typical", "fast"), "sdc": MODES}
FULL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
SUPPLY_LAYERS = {"M8", "M9"}
# Offset, pitch and axis of the pin layers' tracks, as the platform sets them
TRACKS = {"M4": (0.012, 0.048, "y"), "M5": (0.012, 0.048, "x")}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, check, detail):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Session logs

def check_logs(work, results):
    for kind, names in SESSIONS.items():
        for name in names:
            path = os.path.join(work, "check", f"{kind}_{name}.log")
            if not os.path.isfile(path):
                results.report(False, f"read {kind} {name}", f"no session log {path}")
                continue
            reading = False
            complaints = []
            finished = False
            with open(path) as handle:
                for line in handle:
                    if line.startswith("views-check: reading "):
                        reading = True
                    elif line.startswith("views-check: views read"):
                        reading = False
                        finished = True
                    elif reading and re.match(r"\[(WARNING|ERROR)", line):
                        complaints.append(line.strip())
            if not finished:
                results.report(False, f"read {kind} {name}", f"the session did not get past reading, see {path}")
            elif complaints:
                results.report(False, f"read {kind} {name}", f"{len(complaints)} messages, first: {complaints[0]}")
            else:
                results.report(True, f"read {kind} {name}", "read without a warning")


# Copies and manifest

def check_manifest(views, gds, results):
    path = os.path.join(views, "MANIFEST")
    if not os.path.isfile(path):
        results.report(False, "manifest", f"no {path}")
        return
    changed = []
    listed = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            digest, name = line.split()
            listed += 1
            view = os.path.join(views, name)
            if not os.path.isfile(view) or sha256(view) != digest:
                changed.append(name)
    results.report(not changed and listed > 0, "manifest",
                   f"{listed} views as written" if not changed else f"changed since written: {' '.join(changed)}")
    same = os.path.isfile(gds) and sha256(gds) == sha256(os.path.join(views, "bodkin_dec.gds"))
    results.report(same, "gds copy", f"equal to {gds}" if same else f"differs from {gds}")


# Layout inputs

def read_def_header(path):
    """Die area in microns and the names of the pins, read up to the end of the PINS section."""
    units = None
    die = None
    pins = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(value / units for value in (min(values[0::2]), min(values[1::2]),
                                                        max(values[0::2]), max(values[1::2])))
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins and words[0] == "-":
                pins.append(words[1])
    return units, die, pins


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin.group(2))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin.group(2))}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    return {"name": macro.group(1), "size": tuple(float(v) for v in size.groups()) if size else None,
            "pins": pins, "obs": layer_rects(obstruction.group(1)) if obstruction else []}


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            values = [float(v) for v in words[1:] if v != ";"][-4:]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
    return shapes


def tech_rule(path, layer, key):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^LAYER %s\s*\n(.*?)^END %s\b" % (layer, layer), text, re.S | re.M)
    value = re.search(r"^\s*%s ([\d.]+) ;" % key, body.group(1), re.M) if body else None
    if not value:
        raise ValueError(f"{path} gives no {key} for {layer}")
    return float(value.group(1))


# Abstract

def check_abstract(views, def_path, tech_lef, results):
    try:
        lef = read_lef(os.path.join(views, "bodkin_dec.lef"))
        units, die, def_pins = read_def_header(def_path)
        width = tech_rule(tech_lef, "M7", "WIDTH")
        spacing = tech_rule(tech_lef, "M7", "SPACING")
    except (OSError, ValueError, AttributeError) as error:
        results.report(False, "abstract", f"could not be read: {error}")
        return
    tolerance = 0.5 / units

    # Outline and pin names
    size_ok = lef["size"] is not None and all(abs(a - b) < tolerance for a, b in
                                                zip(lef["size"], (die[2] - die[0], die[3] - die[1])))
    results.report(size_ok and lef["name"] == "bodkin_dec", "abstract outline",
                   f"{lef['name']} {lef['size']} against the die {die}")
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    results.report(not missing and not extra, "abstract pins",
                   f"{len(lef['pins'])} pins as in the layout" if not missing and not extra
                   else f"missing {missing[:5]}, extra {extra[:5]}")

    # Supply pins on M8 and M9
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        ok = pin is not None and pin["use"] == use and layers == SUPPLY_LAYERS
        results.report(ok, f"supply pin {name}", f"USE {pin['use'] if pin else '-'} on {sorted(layers)}")

    # Lower layers obstructed over the whole die
    whole = (0.0, 0.0, die[2] - die[0], die[3] - die[1])
    for layer in FULL_LAYERS:
        rects = [rect for name, rect in lef["obs"] if name == layer]
        ok = any(all(abs(a - b) < tolerance for a, b in zip(rect, whole)) for rect in rects)
        results.report(ok, f"obstruction {layer}", "whole die" if ok else f"{len(rects)} rectangles, none over the die")

    # M7 strips clear of the reserved tracks
    strips = sorted(rect for name, rect in lef["obs"] if name == "M7")
    try:
        checker = layout_shapes(def_path, tech_lef, units, "M7")
    except check_m7_reserve.DefError as error:
        results.report(False, "obstruction M7", f"layout not read: {error}")
        return
    tracks = sorted(set(checker.track_x))
    reserved = [x / units - die[0] for x in tracks[::3]]
    keep = width / 2 + spacing
    blocking = []
    for x in reserved:
        index = max(0, bisect.bisect_left(strips, (x - 1.0,)) - 1)
        while index < len(strips) and strips[index][0] < x + keep - tolerance:
            if strips[index][2] > x - keep + tolerance:
                blocking.append((x, strips[index][0], strips[index][2]))
            index += 1
    results.report(bool(strips) and not blocking, "obstruction M7 reserve",
                   f"{len(strips)} strips, every one of {len(reserved)} reserved tracks open by {keep:.3f} um"
                   if strips and not blocking else
                   f"{len(blocking)} strips reach a reserved track, first at x {blocking[0][0]:.3f}" if blocking
                   else "no M7 obstruction")

    # Every M7 shape of the layout under a strip
    starts = [rect[0] for rect in strips]
    outside = []
    for kind, net, (x1, y1, x2, y2) in checker.shapes:
        x1, y1, x2, y2 = x1 / units - die[0], y1 / units - die[1], x2 / units - die[0], y2 / units - die[1]
        index = bisect.bisect_right(starts, x1 + tolerance) - 1
        if index < 0 or not any(inside((x1, y1, x2, y2), strip, tolerance)
                                for strip in strips[max(0, index - 1):index + 1]):
            outside.append((kind, net, x1, x2))
    results.report(bool(checker.shapes) and not outside, "obstruction M7 cover",
                   f"all {len(checker.shapes)} M7 shapes of the layout lie under a strip" if not outside else
                   f"{len(outside)} shapes outside, first {outside[0][0]} {outside[0][1]} at x {outside[0][2]:.3f}")

    # Every M8 and M9 shape of the layout inside a supply pin of its net
    for layer in sorted(SUPPLY_LAYERS):
        obstructions = [rect for name, rect in lef["obs"] if name == layer]
        pins = {name: [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
                for name, pin in lef["pins"].items()}
        try:
            shapes = layout_shapes(def_path, tech_lef, units, layer).shapes
        except check_m7_reserve.DefError as error:
            results.report(False, f"supply {layer}", f"layout not read: {error}")
            continue
        outside = []
        for kind, net, (x1, y1, x2, y2) in shapes:
            box = (x1 / units - die[0], y1 / units - die[1], x2 / units - die[0], y2 / units - die[1])
            if not any(inside(box, rect, tolerance) for rect in pins.get(net, [])):
                outside.append((kind, net, box))
        ok = bool(shapes) and not outside and not obstructions
        results.report(ok, f"supply {layer}",
                       f"no obstruction, all {len(shapes)} shapes of the layout inside a supply pin of their net"
                       if ok else f"{len(obstructions)} obstructions, {len(outside)} of {len(shapes)} shapes "
                       f"outside the pins" + (f", first {outside[0][0]} {outside[0][1]}" if outside else ""))


def inside(box, rect, tolerance):
    return (rect[0] <= box[0] + tolerance and rect[1] <= box[1] + tolerance and
            box[2] <= rect[2] + tolerance and box[3] <= rect[3] + tolerance)


def layout_shapes(def_path, tech_lef, units, layer):
    """Shapes of one layer in the DEF. The reader takes its layer from its module's LAYER."""
    check_m7_reserve.LAYER = layer
    technology = check_m7_reserve.Technology()
    technology.read_lef(tech_lef, units)
    checker = check_m7_reserve.Checker(technology)
    checker.width = technology.width.get(layer, 1)
    checker.read(def_path)
    return checker


# Pins as the top level sees them

def pin_side(name):
    if name.startswith("rd_"):
        return "west", "M4"
    if name.startswith("pf_"):
        return "east", "M4"
    return "south", "M5"


def check_pins(work, results):
    reports = {}
    for corner in CORNERS:
        path = os.path.join(work, "check", f"pins_{corner}.txt")
        if os.path.isfile(path):
            with open(path) as handle:
                reports[corner] = handle.read()
    if len(reports) != len(CORNERS):
        results.report(False, "pin report", f"only {sorted(reports)} of {CORNERS} were written")
        return
    results.report(len(set(reports.values())) == 1, "pin report", "the same in every corner's session")
    size = None
    pins = {}
    for line in reports["ss"].splitlines():
        words = line.split()
        if words[:1] == ["size"]:
            size = (float(words[1]), float(words[2]))
        elif words[:1] == ["pin"]:
            pins.setdefault(words[1], []).append((words[3], tuple(float(v) for v in words[4:8])))
    wrong = []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        side, layer = pin_side(name)
        for shape_layer, (x1, y1, x2, y2) in shapes:
            edge = {"west": x1 <= 0.001, "east": abs(x2 - size[0]) <= 0.001, "south": y1 <= 0.001}[side]
            if shape_layer != layer or not edge:
                wrong.append(f"{name} on {shape_layer} at {x1:.3f} {y1:.3f}")
    results.report(size is not None and not wrong, "pin edges",
                   f"rd_ west and pf_ east on M4, the rest south on M5" if not wrong else
                   f"{len(wrong)} off their edge, first {wrong[0]}")
    unordered = []
    buses = {}
    for name, shapes in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            _, (x1, y1, x2, y2) = shapes[0]
            along = (x1 + x2) / 2 if pin_side(name)[0] == "south" else (y1 + y2) / 2
            buses.setdefault(found.group(1), []).append((int(found.group(2)), along))
    for bus, bits in buses.items():
        places = [along for _, along in sorted(bits)]
        if places != sorted(places):
            unordered.append(bus)
    results.report(not unordered, "pin bus order", f"{len(buses)} buses in bit order" if not unordered else
                   f"out of order: {' '.join(unordered)}")
    off_track = []
    for name, shapes in pins.items():
        for layer, (x1, y1, x2, y2) in shapes:
            if layer in TRACKS:
                offset, pitch, axis = TRACKS[layer]
                centre = (y1 + y2) / 2 if axis == "y" else (x1 + x2) / 2
                steps = (centre - offset) / pitch
                if abs(steps - round(steps)) > 1e-3:
                    off_track.append(f"{name} at {centre:.3f}")
    results.report(not off_track, "pin tracks", "every signal pin on an M4 or M5 track of the block" if not off_track
                   else f"{len(off_track)} off track, first {off_track[0]}")
    edges = {}
    for name in pins:
        if name not in ("VDD", "VSS"):
            edges.setdefault(pin_side(name)[0], []).append(name)
    for side in ("west", "east", "south"):
        print(f"    {side:<6} {len(edges.get(side, [])):>4} pins")


# Timing figures across corners

def check_corners(work, results):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(work, "check", f"macro_{corner}.txt")
        if not os.path.isfile(path):
            results.report(False, "corner figures", f"no {path}")
            return
        figures[corner] = read_figures(path)
    for key in ("arc_clk_pf_valid_max", "arc_clk_pf_valid_min", "output_late_arrival", "output_early_arrival"):
        values = [figures[corner].get(key) for corner in CORNERS]
        ok = None not in values and values[0] > values[1] > values[2]
        results.report(ok, f"corner order {key}", " > ".join(f"{corner} {value}" for corner, value in
                                                              zip(CORNERS, values)))
    for corner in CORNERS:
        slacks = {key: value for key, value in figures[corner].items() if key.endswith("_slack")}
        results.report(len(slacks) == 6, f"top paths {corner}",
                       ", ".join(f"{key[:-6]} {value:.1f}" for key, value in sorted(slacks.items())))


def check_modes(work, results):
    for mode in MODES:
        written = os.path.join(work, f"mode_{mode}.txt")
        read = os.path.join(work, "check", f"sdc_{mode}.txt")
        if not (os.path.isfile(written) and os.path.isfile(read)):
            results.report(False, f"constraints {mode}", "slack of the writing or the reading session is missing")
            continue
        before, after = read_figures(written), read_figures(read)
        same = set(before) == {"setup_slack", "hold_slack"} and before == after
        results.report(same, f"constraints {mode}",
                       f"setup {after.get('setup_slack')} ps, hold {after.get('hold_slack')} ps at SS, "
                       f"{'as' if same else 'unlike'} the constraints they were written from "
                       f"({before.get('setup_slack')}, {before.get('hold_slack')})")


def check_parasitics(work, results):
    figures = []
    for corner in CORNERS:
        path = os.path.join(work, "check", f"spef_{corner}.txt")
        if not os.path.isfile(path):
            results.report(False, "parasitics", f"no {path}")
            return
        figures.append(read_figures(path))
    same = all(figure == figures[0] for figure in figures) and figures[0].get("nets", 0) > 0
    results.report(same, "parasitics", f"{int(figures[0].get('nets', 0))} nets, "
                   f"{int(figures[0].get('floating_drivers', 0))} drivers without a load unannotated, "
                   f"{'alike' if same else 'unlike'} in every corner")


# Clock insertion in the timing models

def clock_tree_paths(path, clock):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise ValueError(f"no pin {clock}")
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]
    delays = {}
    for kind in ("min", "max"):
        found = re.search(r"timing_type : %s_clock_tree_path;.*?cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"\)" % kind,
                          body, re.S)
        if not found:
            raise ValueError(f"no {kind}_clock_tree_path for {clock}")
        delays[kind] = float(found.group(1).split(",")[0])
    return delays


def check_clock_insertion(views, results):
    for clock in ("clk", "reg_clk"):
        rows = {}
        try:
            for corner in CORNERS:
                rows[corner] = clock_tree_paths(os.path.join(views, f"bodkin_dec_{corner}.lib"), clock)
        except (OSError, ValueError) as error:
            results.report(False, f"clock insertion {clock}", str(error))
            continue
        ok = all(rows[c]["min"] < rows[c]["max"] for c in CORNERS) and \
            rows["ss"]["max"] > rows["tt"]["max"] > rows["ff"]["max"]
        results.report(ok, f"clock insertion {clock}", ", ".join(
            f"{corner} {rows[corner]['min']:.1f} to {rows[corner]['max']:.1f} ps" for corner in CORNERS))


# Stream

def check_gds(views, die, results):
    try:
        import klayout.db
    except ImportError as error:
        results.report(False, "gds", f"KLayout's module cannot be loaded: {error}")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(os.path.join(views, "bodkin_dec.gds"))
    except RuntimeError as error:
        results.report(False, "gds", f"not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    results.report(tops == ["bodkin_dec"], "gds top cell", " ".join(tops) or "none")
    if tops:
        box = layout.top_cells()[0].dbbox()
        corners = (box.left, box.bottom, box.right, box.top)
        ok = all(abs(a - b) < 1e-3 for a, b in zip(corners, die))
        results.report(ok, "gds extent", f"{corners} against the die {die}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views and their read-back sessions")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF that the views came from")
    parser.add_argument("--gds", required=True, help="final GDS that the views came from")
    parser.add_argument("--work", required=True, help="work folder with the sessions' logs and figures")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    results = Results()

    print(f"views-check: session logs in {args.work}/check", flush=True)
    check_logs(args.work, results)
    print("views-check: copies", flush=True)
    check_manifest(args.views, args.gds, results)
    print(f"views-check: abstract against {args.def_path}", flush=True)
    check_abstract(args.views, args.def_path, args.tech_lef, results)
    print("views-check: pins in the top level", flush=True)
    check_pins(args.work, results)
    print("views-check: timing across corners and modes", flush=True)
    check_corners(args.work, results)
    check_modes(args.work, results)
    check_parasitics(args.work, results)
    check_clock_insertion(args.views, results)
    print("views-check: stream", flush=True)
    _, die, _ = read_def_header(args.def_path)
    check_gds(args.views, die, results)

    print(f"views-check: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
