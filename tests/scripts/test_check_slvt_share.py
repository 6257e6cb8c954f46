#!/usr/bin/env python3
# SLVT share check on small DEFs

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_slvt_share.py"


def component_lines(slvt, lvt, rvt):
    lines = []
    for flavour, count in (("SL", slvt), ("L", lvt), ("R", rvt)):
        for index in range(count):
            master = ("NAND2xp5", "INVx1", "SDFHx1", "BUFx2")[index % 4]
            lines.append(f"- u_logic_{flavour}_{index} {master}_ASAP7_75t_{flavour} + PLACED ( {index * 216} 2160 ) N ;")
    # Add a hold buffer in the form that the repair step writes
    lines[-1] = f"- hold1 BUFx2_ASAP7_75t_{flavour} + SOURCE TIMING + PLACED ( 9000 2970 ) N + REGION array ;"
    return lines


def physical_lines():
    # Enough SLVT filler and decap to break the limit if they were counted
    lines = [f"- FILLER_{index} FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( {index * 54} 2430 ) FS ;"
             for index in range(40)]
    lines += [f"- DECAP_{index} DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( {index * 540} 2700 ) N ;"
              for index in range(40)]
    lines += [f"- TAP_{index} TAPCELL_ASAP7_75t_R + FIXED ( 2160 {2160 + index * 270} ) N ;" for index in range(10)]
    lines += ["- u_macro fakeram7_256x32 + FIXED ( 40000 2160 ) N ;",
              "- u_file fakeregfile_64x64 + FIXED ( 60000 2160 ) FN ;"]
    return lines


def write_def(path, components, declared=None):
    count = len(components) if declared is None else declared
    lines = ["VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 90000 60000 ) ;", f"COMPONENTS {count} ;"]
    lines += ["    " + line for line in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run_check(path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(path), *options],
                            capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result


def test_share_within_limit_passes(tmp_path):
    path = write_def(tmp_path / "good.def", component_lines(20, 30, 50) + physical_lines())
    result = run_check(path)
    assert result.returncode == 0
    assert "PASS SLVT share: 20 of 100 logic cells are SLVT, 20.00%" in result.stdout
    assert "FILLER SLVT" in result.stdout and "DECAP SLVT" in result.stdout
    assert "fakeram7_256x32" in result.stdout


def test_share_at_limit_passes(tmp_path):
    path = write_def(tmp_path / "edge.def", component_lines(28, 36, 36) + physical_lines())
    result = run_check(path)
    assert result.returncode == 0
    assert "28.00%" in result.stdout


def test_share_over_limit_fails(tmp_path):
    path = write_def(tmp_path / "slvt.def", component_lines(30, 35, 35) + physical_lines())
    result = run_check(path)
    assert result.returncode == 1
    assert "FAIL SLVT share: 30 of 100 logic cells are SLVT, 30.00%" in result.stdout


def test_tighter_limit_fails(tmp_path):
    path = write_def(tmp_path / "good.def", component_lines(20, 30, 50))
    result = run_check(path, "--limit", "15")
    assert result.returncode == 1
    assert "FAIL SLVT share" in result.stdout


def test_no_components_fails(tmp_path):
    path = tmp_path / "empty.def"
    path.write_text("VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    result = run_check(path)
    assert result.returncode == 1
    assert "FAIL parse: the DEF has no COMPONENTS section" in result.stdout


def test_garbled_component_fails(tmp_path):
    lines = component_lines(5, 5, 5)
    lines[3] = "- u_odd NAND2xp5_ASAP7_75t_L PLACED ( 0 0 ) N ;"
    result = run_check(write_def(tmp_path / "garbled.def", lines))
    assert result.returncode == 1
    assert "FAIL parse" in result.stdout and "u_odd" in result.stdout


def test_only_physical_cells_fails(tmp_path):
    result = run_check(write_def(tmp_path / "physical.def", physical_lines()))
    assert result.returncode == 1
    assert "FAIL parse: the DEF holds no logic standard cells" in result.stdout


def test_unknown_flavour_fails(tmp_path):
    lines = component_lines(5, 5, 5) + ["- u_other NAND2x1_SKY130 + PLACED ( 0 0 ) N ;"]
    result = run_check(write_def(tmp_path / "foreign.def", lines))
    assert result.returncode == 1
    assert "NAND2x1_SKY130 has no known threshold flavour" in result.stdout


def test_short_section_fails(tmp_path):
    result = run_check(write_def(tmp_path / "short.def", component_lines(5, 5, 5), declared=16))
    assert result.returncode == 1
    assert "declares 16 components, 15 read" in result.stdout
