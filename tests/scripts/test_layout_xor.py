#!/usr/bin/env python3
# Layout XOR on the routed A stepping and on small layouts

import json
import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "layout_xor.py"
ROUTED_GDS = pathlib.Path(os.environ.get(
    "LAYOUT_XOR_GDS", ROOT / "build/flow/main/results/asap7/bodkin_dec/base/6_final.gds"))
WORK = pathlib.Path(os.environ.get("LAYOUT_XOR_WORK", ROOT / "build/xor/test"))
THREADS = os.environ.get("LAYOUT_XOR_THREADS", "2")
# The flow's GDS merge writes the DEF's placement region on a layer that no map names
REGION_LAYER = "31/0=REGIONS"

# Edits run in the Python that has the klayout module
MOVE_INSTANCE = r"""
import json, sys
import klayout.db as db
source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
layout = db.Layout()
layout.read(source)
top = layout.cell("bodkin_dec")
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("NAND2x1_ASAP7_75t"):
        break
else:
    sys.exit("no NAND2x1 instance")
box = instance.dbbox()
instance.transform(db.DTrans(shift, 0))
layout.write(target)
print(json.dumps({"cell": name, "box": [box.left, box.bottom, box.right, box.top]}))
"""

STRETCH_M3 = r"""
import json, sys
import klayout.db as db
source, target, stretch = sys.argv[1], sys.argv[2], float(sys.argv[3])
layout = db.Layout()
layout.read(source)
top = layout.cell("bodkin_dec")
layer = layout.find_layer(30, 0)
shapes = top.shapes(layer)
metal = db.Region(top.begin_shapes_rec(layer))


def stretched(path):
    points = list(path.each_point())
    end = points[-1]
    step = db.DVector(0, stretch) if points[0].x == end.x else db.DVector(stretch, 0)
    return db.DPath(points[:-1] + [end + step], path.width, path.bgn_ext, path.end_ext)


# The first wire whose stretched end reaches past the metal already there, since a stretch into
# a wire of the same net adds no drawn area
def adds_metal(shape):
    added = db.Region(stretched(shape.dpath).to_itype(layout.dbu).polygon()) - metal
    return not added.is_empty()


shape = next(s for s in shapes.each() if s.is_path() and adds_metal(s))
path = shape.dpath
box = path.bbox()
shape.dpath = stretched(path)
layout.write(target)
print(json.dumps({"box": [box.left, box.bottom, box.right, box.top], "width": path.width}))
"""

# Small layouts from a list of boxes and texts in um
SMALL_LAYOUT = r"""
import json, sys
import klayout.db as db
spec = json.loads(sys.argv[1])
layout = db.Layout()
layout.dbu = spec.get("dbu", 0.00025)
top = layout.create_cell(spec.get("top", "bodkin_dec"))
for layer, datatype, x1, y1, x2, y2 in spec.get("boxes", []):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
if spec.get("placements"):
    child = layout.create_cell("cell_a")
    for layer, datatype, x1, y1, x2, y2 in spec.get("cell_boxes", []):
        child.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    for x, y in spec["placements"]:
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(x, y)))
for layer, datatype, string, x, y in spec.get("texts", []):
    top.shapes(layout.layer(layer, datatype)).insert(db.DText(string, x, y))
layout.write(spec["path"])
"""


def python_exe():
    path = os.environ.get("PYTHON_EXE")
    assert path and os.access(path, os.X_OK), "PYTHON_EXE must name the Python that has the klayout module"
    return path


def run_xor(a, b, *options):
    command = [python_exe(), str(SCRIPT), str(a), str(b), "--threads", THREADS, *options]
    print("test_layout_xor: running " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr, flush=True)
    return result


def window(box, margin):
    return f"{box[0] - margin:.4f},{box[1] - margin:.4f},{box[2] + margin:.4f},{box[3] + margin:.4f}"


def failing_layers(stdout):
    found = re.search(r"^FAIL layers through M1 differ: (.*)$", stdout, re.M)
    return re.findall(r"(\d+/\d+) ([^(]+?) \(", found.group(1)) if found else []


def changed_layers(stdout):
    return re.findall(r"^layout_xor: above M1: (\d+/\d+) (.+?) changed \(([\d.]+) um2, (\d+) shapes?, (\d+) texts?,",
                      stdout, re.M)


def small(path, **spec):
    spec["path"] = str(path)
    subprocess.run([python_exe(), "-c", SMALL_LAYOUT, json.dumps(spec)], check=True)
    return path


# Routed layout

@pytest.fixture(scope="module")
def routed():
    assert ROUTED_GDS.is_file(), f"no routed GDS at {ROUTED_GDS}"
    WORK.mkdir(parents=True, exist_ok=True)
    return ROUTED_GDS


@pytest.fixture(scope="module")
def moved_copy(routed):
    target = WORK / "moved_instance.gds"
    print(f"test_layout_xor: writing {target}", flush=True)
    result = subprocess.run([python_exe(), "-c", MOVE_INSTANCE, str(routed), str(target), "0.216"],
                            capture_output=True, text=True, check=True)
    return target, json.loads(result.stdout)


@pytest.fixture(scope="module")
def stretched_copy(routed):
    target = WORK / "stretched_m3.gds"
    print(f"test_layout_xor: writing {target}", flush=True)
    result = subprocess.run([python_exe(), "-c", STRETCH_M3, str(routed), str(target), "0.216"],
                            capture_output=True, text=True, check=True)
    return target, json.loads(result.stdout)


def test_routed_layout_matches_itself(routed):
    report = WORK / "self.txt"
    result = run_xor(routed, routed, "--name", REGION_LAYER, "--report", str(report))
    assert result.returncode == 0
    assert re.search(r"^PASS layout XOR through M1: \d+ base layers identical, 0 layers above M1 changed$",
                     result.stdout, re.M)
    text = report.read_text()
    assert "(whole die)" in text and "No layer above M1 changed." in text
    for layer in ("2/0", "7/0", "10/0", "11/0", "16/0", "17/0", "18/0", "19/0", "30/0", "90/0"):
        assert re.search(rf"^\s*{layer}\s.*\s0\s+0\s+same$", text, re.M), layer


def test_region_layer_must_be_named(routed):
    # Look only around a corner of the placement region, so that the test stays short
    result = run_xor(routed, routed, "--window", "169,65,172,68")
    assert result.returncode == 1
    assert "FAIL layers that no map names: 31/0" in result.stdout


def test_moved_instance_fails(routed, moved_copy):
    target, moved = moved_copy
    rdb = WORK / "moved_instance.lyrdb"
    result = run_xor(routed, target, "--name", REGION_LAYER, "--window", window(moved["box"], 1.0),
                     "--report", str(WORK / "moved_instance.txt"), "--rdb", str(rdb))
    assert result.returncode == 1
    layers = dict(failing_layers(result.stdout))
    print(f"test_layout_xor: {moved['cell']} moved, base layers that differ: {layers}", flush=True)
    for layer in ("7/0", "11/0", "17/0", "19/0"):
        assert layer in layers, layer
    assert changed_layers(result.stdout) == []
    assert "Gate drawing" in rdb.read_text()


def test_stretched_m3_wire_passes(routed, stretched_copy):
    target, wire = stretched_copy
    result = run_xor(routed, target, "--name", REGION_LAYER, "--window", window(wire["box"], 1.0))
    assert result.returncode == 0
    changed = changed_layers(result.stdout)
    assert [item[0] for item in changed] == ["30/0"]
    area = float(changed[0][2])
    assert 0 < area <= wire["width"] * 0.216 + 1e-6
    assert re.search(r"^PASS layout XOR through M1 in window [\d.,]+: \d+ base layers identical, "
                     r"1 layer above M1 changed$",
                     result.stdout, re.M)


# Small layouts

BASE_CELL = [[19, 0, 0.0, 0.0, 0.018, 0.5], [7, 0, 0.1, 0.0, 0.116, 0.27], [2, 0, 0.0, 0.1, 0.5, 0.107]]


def test_small_layouts_match(tmp_path):
    spec = {"cell_boxes": BASE_CELL, "placements": [[0, 0], [1.0, 0]], "boxes": [[30, 0, 0, 0, 2, 0.018]],
            "texts": [[19, 251, "VDD", 0.2, 0.2]]}
    a = small(tmp_path / "a.gds", **spec)
    b = small(tmp_path / "b.gds", **spec)
    result = run_xor(a, b)
    assert result.returncode == 0
    assert "PASS layout XOR through M1: 4 base layers identical, 0 layers above M1 changed" in result.stdout


def test_overlapping_shapes_match_merged(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    b = small(tmp_path / "b.gds", boxes=[[19, 0, 0, 0, 0.6, 0.018], [19, 0, 0.4, 0, 1, 0.018]])
    assert run_xor(a, b).returncode == 0


def test_base_layer_in_one_file_fails(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    b = small(tmp_path / "b.gds", boxes=[[19, 0, 0, 0, 1, 0.018], [97, 0, 0, 0, 1, 0.27]])
    result = run_xor(a, b)
    assert result.returncode == 1
    assert failing_layers(result.stdout) == [("97/0", "SLVT drawing")]
    assert "97/0 SLVT drawing (0.270000 um2, 1 shape, 0 texts, B only)" in result.stdout


def test_upper_layer_in_one_file_is_reported(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018], [50, 0, 0, 0, 1, 0.024]])
    b = small(tmp_path / "b.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    report = tmp_path / "xor.txt"
    result = run_xor(a, b, "--report", str(report))
    assert result.returncode == 0
    assert changed_layers(result.stdout) == [("50/0", "M5 drawing", "0.024000", "1", "0")]
    assert "50/0 M5 drawing: 0.024000 um2, 1 shape, 0 texts, A only" in report.read_text()


def test_moved_label_through_m1_fails(tmp_path):
    a = small(tmp_path / "a.gds", texts=[[19, 251, "din", 0.2, 0.2]])
    b = small(tmp_path / "b.gds", texts=[[19, 251, "din", 0.2, 0.254]])
    result = run_xor(a, b)
    assert result.returncode == 1
    assert "19/251 M1 pin (0.000000 um2, 0 shapes, 2 texts, both)" in result.stdout


def test_changed_label_on_die_corner_fails(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 1]], texts=[[19, 251, "din", 0, 0]])
    b = small(tmp_path / "b.gds", boxes=[[19, 0, 0, 0, 1, 1]], texts=[[19, 251, "dout", 0, 0]])
    result = run_xor(a, b)
    assert result.returncode == 1
    assert "19/251 M1 pin (0.000000 um2, 0 shapes, 2 texts, both)" in result.stdout


def test_moved_label_above_m1_is_reported(tmp_path):
    a = small(tmp_path / "a.gds", texts=[[40, 2, "dout", 0.2, 0.2]])
    b = small(tmp_path / "b.gds", texts=[[40, 2, "dout", 0.3, 0.2]])
    result = run_xor(a, b)
    assert result.returncode == 0
    assert changed_layers(result.stdout) == [("40/2", "M4 label", "0.000000", "0", "2")]


def test_unnamed_layer_fails(tmp_path):
    spec = {"boxes": [[19, 0, 0, 0, 1, 0.018], [200, 0, 0, 0, 1, 1]]}
    a = small(tmp_path / "a.gds", **spec)
    b = small(tmp_path / "b.gds", **spec)
    result = run_xor(a, b)
    assert result.returncode == 1
    assert "FAIL layers that no map names: 200/0" in result.stdout
    assert run_xor(a, b, "--name", "200/0=M3 extra").returncode == 0


def test_missing_top_cell_fails(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    b = small(tmp_path / "b.gds", top="other_top", boxes=[[19, 0, 0, 0, 1, 0.018]])
    result = run_xor(a, b)
    assert result.returncode == 1
    assert "FAIL setup: B:" in result.stdout and "has no cell bodkin_dec (top cells: other_top)" in result.stdout


def test_unreadable_file_fails(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    b = tmp_path / "b.gds"
    b.write_bytes(b"\x00\x06\x00\x02\x02\x58not a stream file")
    report = tmp_path / "xor.txt"
    result = run_xor(a, b, "--report", str(report))
    assert result.returncode == 1
    assert "FAIL setup: B: cannot read" in result.stdout
    assert "FAIL setup: B: cannot read" in report.read_text()


def test_missing_file_fails(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    result = run_xor(a, tmp_path / "absent.gds")
    assert result.returncode == 1
    assert "FAIL setup: B: no file at" in result.stdout


def test_database_units_must_agree(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    b = small(tmp_path / "b.gds", dbu=0.001, boxes=[[19, 0, 0, 0, 1, 0.018]])
    result = run_xor(a, b)
    assert result.returncode == 1
    assert "FAIL setup: database units differ" in result.stdout


def test_missing_layer_map_fails(tmp_path):
    a = small(tmp_path / "a.gds", boxes=[[19, 0, 0, 0, 1, 0.018]])
    result = run_xor(a, a, "--lyp", str(tmp_path / "absent.lyp"))
    assert result.returncode == 1
    assert "FAIL setup: cannot read the layer properties" in result.stdout
