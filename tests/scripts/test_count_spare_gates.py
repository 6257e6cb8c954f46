#!/usr/bin/env python3
# Spare gate count on small DEFs

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "count_spare_gates.py"

# A cluster of spares on one tie, a scan flop on the chain, and two logic cells
BASE_CELLS = [
    ("u_logic", "AND2x2_ASAP7_75t_R", 1000, 1000),
    ("u_reg", "SDFHx1_ASAP7_75t_L", 2000, 1000),
    ("spare_0_0_TIELOx1", "TIELOx1_ASAP7_75t_L", 3000, 1000),
    ("spare_0_1_INVx1", "INVx1_ASAP7_75t_L", 3200, 1000),
    ("spare_0_2_NAND2xp5", "NAND2xp5_ASAP7_75t_L", 3400, 1000),
    ("spare_0_3_SDFHx1", "SDFHx1_ASAP7_75t_L", 3600, 1000),
]


def base_nets():
    return {
        "spare_0_tie": [("spare_0_0_TIELOx1", "L"), ("spare_0_1_INVx1", "A"), ("spare_0_2_NAND2xp5", "A"),
                        ("spare_0_2_NAND2xp5", "B"), ("spare_0_3_SDFHx1", "D")],
        "clk": [("PIN", "clk"), ("u_reg", "CLK"), ("spare_0_3_SDFHx1", "CLK")],
        "scan_link": [("u_reg", "QN"), ("spare_0_3_SDFHx1", "SI")],
        "scan_next": [("spare_0_3_SDFHx1", "QN"), ("PIN", "scan_out")],
        "hook": [("u_logic", "Y"), ("u_reg", "D")],
    }


def write_def(path, cells, nets):
    lines = ["VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 10000 10000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"    - {name} {connections} + USE SIGNAL")
        lines.append(f"      + ROUTED M2 ( 1000 1000 ) ( 2000 * )")
        lines.append(f"      NEW M1 ( 1000 1000 ) VIA12 ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def take_inverter(nets):
    """Drive the hook's load through the spare inverter."""
    nets["spare_0_tie"].remove(("spare_0_1_INVx1", "A"))
    nets["hook"] = [("u_logic", "Y"), ("spare_0_1_INVx1", "A")]
    nets["hook_inverted"] = [("spare_0_1_INVx1", "Y"), ("u_reg", "D")]
    return nets


def run(tmp_path, after_cells, after_nets, *extra):
    before = write_def(tmp_path / "before.def", BASE_CELLS, base_nets())
    after = write_def(tmp_path / "after.def", after_cells, after_nets)
    command = [sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after), *extra]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


def test_unchanged_design_takes_nothing(tmp_path):
    result = run(tmp_path, BASE_CELLS, base_nets())
    assert result.returncode == 0
    assert "0 spare gates taken" in result.stdout


def test_connected_spare_is_counted(tmp_path):
    result = run(tmp_path, BASE_CELLS, take_inverter(base_nets()))
    assert result.returncode == 0
    assert "spare_0_1_INVx1 (cluster 0, INVx1): A spare_0_tie -> hook; Y - -> hook_inverted" in result.stdout
    assert "PASS spare gates: 1 taken" in result.stdout


def test_scan_flop_counts_by_its_data_pin(tmp_path):
    nets = base_nets()
    nets["spare_0_tie"].remove(("spare_0_3_SDFHx1", "D"))
    nets["hook"].append(("spare_0_3_SDFHx1", "D"))
    nets["scan_next"].append(("u_logic", "A"))
    result = run(tmp_path, BASE_CELLS, nets)
    assert result.returncode == 0
    assert "spare_0_3_SDFHx1 (cluster 0, SDFHx1): D spare_0_tie -> hook" in result.stdout
    assert "1 spare gates taken" in result.stdout


def test_input_left_on_tie_is_noted(tmp_path):
    nets = base_nets()
    nets["spare_0_tie"].remove(("spare_0_2_NAND2xp5", "A"))
    nets["hook"].append(("spare_0_2_NAND2xp5", "A"))
    nets["nand_out"] = [("spare_0_2_NAND2xp5", "Y"), ("u_logic", "B")]
    result = run(tmp_path, BASE_CELLS, nets)
    assert result.returncode == 0
    assert "B left on the tie" in result.stdout


def test_moved_cell_fails(tmp_path):
    cells = [(name, master, x + 54 if name == "u_logic" else x, y) for name, master, x, y in BASE_CELLS]
    result = run(tmp_path, cells, take_inverter(base_nets()))
    assert result.returncode == 1
    assert "moved u_logic: 1000 1000 N -> 1054 1000 N" in result.stdout
    assert "FAIL cells: 1 cells added, removed, moved or resized" in result.stdout


def test_moved_spare_fails(tmp_path):
    cells = [(name, master, x, y + 270 if name == "spare_0_1_INVx1" else y) for name, master, x, y in BASE_CELLS]
    result = run(tmp_path, cells, take_inverter(base_nets()))
    assert result.returncode == 1
    assert "moved spare_0_1_INVx1" in result.stdout


def test_resized_cell_fails(tmp_path):
    cells = [(name, "AND2x4_ASAP7_75t_R" if name == "u_logic" else master, x, y)
             for name, master, x, y in BASE_CELLS]
    result = run(tmp_path, cells, base_nets())
    assert result.returncode == 1
    assert "resized u_logic: AND2x2_ASAP7_75t_R -> AND2x4_ASAP7_75t_R" in result.stdout


def test_added_cell_fails(tmp_path):
    cells = BASE_CELLS + [("eco_buffer", "BUFx2_ASAP7_75t_R", 5000, 1000)]
    nets = base_nets()
    nets["hook"] = [("u_logic", "Y"), ("eco_buffer", "A")]
    nets["buffered"] = [("eco_buffer", "Y"), ("u_reg", "D")]
    result = run(tmp_path, cells, nets)
    assert result.returncode == 1
    assert "added eco_buffer (BUFx2_ASAP7_75t_R)" in result.stdout


def test_removed_cell_fails(tmp_path):
    cells = [cell for cell in BASE_CELLS if cell[0] != "u_logic"]
    nets = base_nets()
    nets["hook"] = [("u_reg", "D")]
    result = run(tmp_path, cells, nets)
    assert result.returncode == 1
    assert "removed u_logic (AND2x2_ASAP7_75t_R)" in result.stdout


def many_spares(count):
    cells = list(BASE_CELLS)
    nets = base_nets()
    after = base_nets()
    for index in range(count):
        name = f"spare_1_{index}_INVx1"
        cells.append((name, "INVx1_ASAP7_75t_L", 100 * index, 5000))
        nets.setdefault("spare_1_tie", []).append((name, "A"))
        after.setdefault("spare_1_tie", [])
        source = (f"spare_1_{index - 1}_INVx1", "Y") if index else ("PIN", "chain_in")
        after[f"chain_{index}"] = [source, (name, "A")]
    return cells, nets, after


@pytest.mark.parametrize("count, code", [(30, 0), (31, 1)])
def test_limit_of_thirty_gates(tmp_path, count, code):
    cells, nets, after = many_spares(count)
    before = write_def(tmp_path / "before.def", cells, nets)
    after_path = write_def(tmp_path / "after.def", cells, after)
    # The chain's last output is left open, as a spare output is before a change
    command = [sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after_path), "--max", "30"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    assert result.returncode == code
    assert f"{count} spare gates taken" in result.stdout
    if code:
        assert "FAIL spare gates: 31 taken, more than 30" in result.stdout


def test_miscounted_section_fails(tmp_path):
    before = write_def(tmp_path / "before.def", BASE_CELLS, base_nets())
    text = before.read_text().replace(f"COMPONENTS {len(BASE_CELLS)} ;", f"COMPONENTS {len(BASE_CELLS) + 1} ;")
    after = tmp_path / "after.def"
    after.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after)],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "FAIL parse" in result.stdout


def test_unparsed_line_fails(tmp_path):
    before = write_def(tmp_path / "before.def", BASE_CELLS, base_nets())
    text = before.read_text().replace("END COMPONENTS", "    stray words\nEND COMPONENTS")
    after = tmp_path / "after.def"
    after.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after)],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "unparsed line in COMPONENTS" in result.stdout


def test_missing_file_fails(tmp_path):
    before = write_def(tmp_path / "before.def", BASE_CELLS, base_nets())
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after",
                             str(tmp_path / "absent.def")], capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "FAIL parse: no DEF at" in result.stdout


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
