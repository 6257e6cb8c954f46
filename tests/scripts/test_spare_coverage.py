"""Spare coverage script on good, thinned, sparse and crowded placements"""

import math
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "spare_coverage.py"
TYPES = ["TIELOx1", "INVx1", "BUFx2", "NAND2xp5", "NOR2xp33", "AND2x2", "OR2x2",
         "XOR2xp5", "AOI21xp5", "OAI21xp5", "AO22x1", "SDFHx1"]

# Eight clusters take 9.798 um2. Logic of 7,850 NAND2xp5 cells (457.8 um2) puts them at 2.14%
# of the placed cells, 2.01% of the routed cells projected from it.
SPARE_AREA = 9.798
NAND_AREA = 0.05832
GOOD_LOGIC = 7850


def logic_for(share, growth):
    """Logic cells that put the eight clusters at a share (%) of the routed cells"""
    return math.ceil(SPARE_AREA / (share / 100.0 * growth * NAND_AREA))


def write_def(path, cluster_points, logic_cells, macro=False, routed=False):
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
    for index in range(logic_cells):
        components.append(f"- logic_{index} NAND2xp5_ASAP7_75t_L + PLACED ( {(index % 100) * 270} {(index // 100) * 270} ) N ;")
    nets = []
    if routed:
        nets = ["NETS 1 ;", "- logic_net ( logic_0 Y ) ( logic_1 A )", "  + ROUTED M2 ( 0 0 ) ( 270 * ) ;", "END NETS"]
    text = ["VERSION 5.8 ;", "DESIGN probe ;", f"UNITS DISTANCE MICRONS {units} ;",
            "DIEAREA ( 0 0 ) ( 27000 60000 ) ;", *rows,
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", *nets, "END DESIGN"]
    path.write_text("\n".join(text) + "\n")


def run(path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(path), *options],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def grid():
    return [(x, y) for x in (6.0, 19.0) for y in (7.0, 22.0, 37.0, 52.0)]


def share_line(output):
    return next(line for line in output.splitlines() if "of routed cells" in line)


def test_full_grid_passes(tmp_path):
    path = tmp_path / "good.def"
    write_def(path, grid(), GOOD_LOGIC)
    code, output = run(path)
    assert code == 0
    assert "PASS" in output
    assert "2.01% of" in share_line(output) and "growth 1.065" in share_line(output)


def test_thinned_grid_fails(tmp_path):
    path = tmp_path / "thinned.def"
    write_def(path, grid()[:-2], GOOD_LOGIC)
    code, output = run(path)
    assert code == 1
    assert "farthest point" in output and "FAIL" in output


def test_reach_between_grid_points_fails(tmp_path):
    # On a 5 um grid no sampled point of the thinned layout lies beyond 20 um, but the core's far
    # corner lies 22.05 um from the nearest inverter, and the bound over the whole core finds it
    path = tmp_path / "thinned.def"
    write_def(path, grid()[:-2], GOOD_LOGIC)
    code, output = run(path, "--step", "5", "--min-share", "0")
    assert code == 1
    line = next(line for line in output.splitlines() if "INVx1" in line and "farthest" in line)
    assert "(27.0, 59.9) at 22.05 um, a point beyond the reach  FAIL" in line


def test_reach_is_bounded_over_the_core(tmp_path):
    path = tmp_path / "good.def"
    write_def(path, grid(), GOOD_LOGIC)
    code, output = run(path)
    assert code == 0
    for line in output.splitlines():
        if "farthest" in line:
            farthest = float(line.split(" at ")[1].split(" um")[0])
            bound = float(line.split("every point within ")[1].split(" um")[0])
            assert farthest <= bound <= farthest + 0.011 and bound <= 20.0


def test_too_few_spares_fail(tmp_path):
    path = tmp_path / "sparse.def"
    write_def(path, grid(), 9000)
    code, output = run(path)
    assert code == 1
    assert share_line(output).endswith("FAIL")


def test_too_many_spares_fail(tmp_path):
    path = tmp_path / "crowded.def"
    write_def(path, grid(), 7000)
    code, output = run(path)
    assert code == 1
    assert share_line(output).endswith("FAIL")


def test_routed_layout_is_not_scaled(tmp_path):
    # The same cells that pass when placed lie above the band once they are the routed figure
    path = tmp_path / "routed.def"
    write_def(path, grid(), GOOD_LOGIC, routed=True)
    code, output = run(path)
    assert code == 1
    assert "growth 1.000" in share_line(output) and share_line(output).endswith("FAIL")
    code, output = run(path, "--max-share", "2.2")
    assert code == 0


def test_band_follows_the_options(tmp_path):
    path = tmp_path / "good.def"
    write_def(path, grid(), GOOD_LOGIC)
    code, output = run(path, "--min-share", "2.05")
    assert code == 1
    assert share_line(output).endswith("FAIL")
    code, output = run(path, "--max-share", "1.95")
    assert code == 1


def test_uncovered_area_is_located(tmp_path):
    path = tmp_path / "macro.def"
    write_def(path, grid()[:-2], GOOD_LOGIC, macro=True)
    code, output = run(path)
    assert code == 1
    lines = [line for line in output.splitlines() if "area 1:" in line]
    assert len(lines) == 1
    assert "in u_macro" in lines[0]
    assert "8.4 um from the nearest row" in lines[0]


def test_layout_without_logic_fails(tmp_path):
    path = tmp_path / "bare.def"
    write_def(path, grid(), 0)
    code, output = run(path)
    assert code == 1
    assert "FAIL, no standard cells besides spares" in output


def test_taken_spares_count_as_logic(tmp_path):
    path = tmp_path / "taken.def"
    write_def(path, grid(), GOOD_LOGIC)
    found = tmp_path / "found.txt"
    found.write_text("hook u_net _1_/Y\nspare spare_7_11_SDFHx1 on clock clk\nspare spare_7_5_AND2x2 drives n\n")
    code, output = run(path, "--taken", str(found), "--max-distance", "30", "--min-share", "0")
    assert "2 spares taken by changes count as logic" in output
    assert "7 cells" in next(line for line in output.splitlines() if "SDFHx1" in line and "farthest" in line)
    assert "1.91% of" in share_line(output)
    assert code == 0


def test_taken_spare_missing_from_layout_fails(tmp_path):
    path = tmp_path / "taken.def"
    write_def(path, grid(), GOOD_LOGIC)
    found = tmp_path / "found.txt"
    found.write_text("spare spare_99_0_TIELOx1 drives n\n")
    code, output = run(path, "--taken", str(found))
    assert code == 1
    assert "taken spares not in the layout" in output


def spare_calls():
    """Each call of the spare check in the make files and CI, with its options but the DEF"""
    calls = []
    for path in [ROOT / "Makefile", ROOT / ".ci" / "run", *sorted(ROOT.glob("*/*.mk"))]:
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            if "spare_coverage.py" not in line or "--def" not in line:
                continue
            words = shlex.split(line.split("spare_coverage.py", 1)[1], comments=True)
            at = words.index("--def")
            calls.append((f"{path.relative_to(ROOT)}: {line.strip()}", words[:at] + words[at + 2:]))
    return calls


def test_every_level_call_holds_two_percent(tmp_path):
    # Every call that holds a level to the spare rule, the A stepping's among them, fails a
    # layout with spares just under 2.0% of the routed cells, placed or routed, and passes one
    # just over. Calls with --taken report a respin's free spares against no bar.
    calls = [(where, options) for where, options in spare_calls() if "--taken" not in options]
    places = [where for where, _ in calls]
    assert any(where.startswith("Makefile:") and "$(ROUTED_DEF)" in where for where in places)
    assert any(where.startswith(".ci/run:") and "build/flow/main/placed.def" in where for where in places)
    assert len(calls) >= 9
    for where, options in calls:
        # A given growth applies to any DEF; without one, a placed DEF is scaled and a routed one not
        if "--growth" in options:
            cases = [(False, float(options[options.index("--growth") + 1]))]
        else:
            cases = [(False, 1.065), (True, 1.0)]
        for routed, factor in cases:
            low = tmp_path / "low.def"
            write_def(low, grid(), logic_for(1.99, factor), routed=routed)
            code, output = run(low, *options)
            assert code == 1, f"{where} passed spares at {share_line(output)}"
            assert share_line(output).endswith("FAIL")
            high = tmp_path / "high.def"
            write_def(high, grid(), logic_for(2.01, factor), routed=routed)
            code, output = run(high, *options)
            assert code == 0, f"{where} failed spares at {share_line(output)}"


def test_reach_bound_decides_or_says_undecided():
    # One spare at a corner of a 3 x 4 um box: the far corner lies exactly 5 um away. A limit
    # over it passes with a bound between 5 and the limit, one under it finds a point beyond,
    # and the limit itself can be neither shown nor broken, which must not pass.
    sys.path.insert(0, str(SCRIPT.parent))
    import numpy as np
    import spare_coverage
    centres = np.array([[0.0, 0.0]])
    bound, point, distance, state = spare_coverage.proven_reach(centres, (0.0, 0.0, 3.0, 4.0), 1.0, 5.01)
    assert state == "ok" and 4.99 <= distance <= 5.0 <= bound <= 5.01
    assert spare_coverage.proven_reach(centres, (0.0, 0.0, 3.0, 4.0), 1.0, 4.9)[3] == "beyond"
    assert spare_coverage.proven_reach(centres, (0.0, 0.0, 3.0, 4.0), 1.0, 5.0)[3] == "undecided"
