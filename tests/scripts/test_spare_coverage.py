"""Spare coverage script on good and thinned placements"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "spare_coverage.py"
TYPES = ["TIELOx1", "INVx1", "BUFx2", "NAND2xp5", "NOR2xp33", "AND2x2", "OR2x2",
         "XOR2xp5", "AOI21xp5", "OAI21xp5", "AO22x1", "SDFHx1"]


def write_def(path, cluster_points, filler_cells, macro=False):
    units = 1000
    rows = []
    components = []
    for index in range(222):
        # Cut the rows beside a register file in the top right corner
        sites = 345 if macro and index * 270 >= 32000 else 500
        rows.append(f"ROW ROW_{index} asap7sc7p5t 0 {index * 270} N DO {sites} BY 1 STEP 54 0 ;")
    if macro:
        components.append("- u_macro fakeregfile_64x64 + FIXED ( 18640 32000 ) N ;")
    for cluster, (x, y) in enumerate(cluster_points):
        for position, kind in enumerate(TYPES):
            components.append(f"- spare_{cluster}_{position}_{kind} {kind}_ASAP7_75t_L + PLACED ( {int((x + position * 0.3) * units)} {int(y * units)} ) N ;")
    for index in range(filler_cells):
        components.append(f"- logic_{index} NAND2xp5_ASAP7_75t_L + PLACED ( {index * 270} 27000 ) N ;")
    text = ["VERSION 5.8 ;", "DESIGN probe ;", f"UNITS DISTANCE MICRONS {units} ;",
            "DIEAREA ( 0 0 ) ( 27000 60000 ) ;", *rows,
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(text) + "\n")


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(path)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def grid():
    return [(x, y) for x in (6.0, 19.0) for y in (7.0, 22.0, 37.0, 52.0)]


def test_full_grid_passes(tmp_path):
    path = tmp_path / "good.def"
    write_def(path, grid(), 100)
    code, output = run(path)
    assert code == 0
    assert "PASS" in output


def test_thinned_grid_fails(tmp_path):
    path = tmp_path / "thinned.def"
    write_def(path, grid()[:-2], 100)
    code, output = run(path)
    assert code == 1
    assert "farthest point" in output and "FAIL" in output


def test_low_area_share_fails(tmp_path):
    path = tmp_path / "dense.def"
    write_def(path, grid(), 20000)
    code, output = run(path)
    assert code == 1
    assert "of cells  FAIL" in output


def test_uncovered_area_is_located(tmp_path):
    path = tmp_path / "macro.def"
    write_def(path, grid()[:-2], 100, macro=True)
    code, output = run(path)
    assert code == 1
    lines = [line for line in output.splitlines() if "area 1:" in line]
    assert len(lines) == 1
    assert "in u_macro" in lines[0]
    assert "8.4 um from the nearest row" in lines[0]
