"""Metal-only change report on a small change and on a net that is not in the layout"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "eco_change_report.py"


def write_def(path, connected):
    spare_pins = "( spare_1_0_AND2x2_ASAP7 A ) ( u_src Y )" if connected else "( spare_1_0_AND2x2_ASAP7 A ) ( spare_1_tie_cell L )"
    lines = [
        "VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 1000 ;",
        "COMPONENTS 3 ;",
        "- spare_1_0_AND2x2_ASAP7 AND2x2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;",
        "- u_src INVx1_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;",
        "- spare_1_tie_cell TIELOx1_ASAP7_75t_L + PLACED ( 11000 10000 ) N ;",
        "END COMPONENTS",
        "NETS 1 ;",
        f"- {'u_net' if connected else 'spare_1_tie'} {spare_pins}",
        "  + ROUTED M2 ( 10000 10000 ) ( 30000 * ) ;",
        "END NETS", "END DESIGN",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, nets):
    before = tmp_path / "before.def"
    after = tmp_path / "after.def"
    write_def(before, False)
    write_def(after, True)
    listed = tmp_path / "nets.txt"
    listed.write_text("\n".join(nets) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after),
                             "--nets", str(listed)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_change_is_reported(tmp_path):
    code, output = run(tmp_path, ["u_net"])
    assert code == 0
    assert "1 spare gates taken" in output
    assert "A u_net 19.9" in output
    assert "net u_net: M2 20.0 um" in output


def test_missing_net_fails(tmp_path):
    code, output = run(tmp_path, ["u_net", "u_other"])
    assert code == 1
    assert "nets not in" in output and "u_other" in output
