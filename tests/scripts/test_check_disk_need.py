"""Free space check on a need that fits, one that does not, bad figures, and through make signoff"""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_disk_need.py"


def run(*options):
    result = subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def free_gb(path):
    stat = os.statvfs(path)
    return stat.f_bavail * stat.f_frsize / 1000 ** 3


def test_need_that_fits_passes(tmp_path):
    code, output = run("--path", str(tmp_path), "--need-gb", "0.001", "--margin-gb", "0")
    assert code == 0
    assert output.startswith("disk check: PASS, make signoff needs 0.0 GB")


def test_need_above_free_fails(tmp_path):
    need = free_gb(tmp_path) + 50
    code, output = run("--path", str(tmp_path), "--need-gb", f"{need:.0f}", "--margin-gb", "5")
    assert code == 1
    assert output.startswith(f"disk check: FAIL, make signoff needs {need:.0f}.0 GB with a margin of 5.0 GB")
    assert "GB free. Free" in output


def test_margin_counts(tmp_path):
    # A need that fits alone but not with its margin
    free = free_gb(tmp_path)
    code, output = run("--path", str(tmp_path), "--need-gb", "0.001", "--margin-gb", f"{free + 10:.0f}")
    assert code == 1
    assert "disk check: FAIL" in output


def test_folder_not_made_yet_takes_its_parent(tmp_path):
    code, output = run("--path", str(tmp_path / "build" / "deeper"), "--need-gb", "0.001", "--margin-gb", "0")
    assert code == 0
    assert f"the file system of {tmp_path} has" in output


def test_bad_figures_fail(tmp_path):
    code, output = run("--path", str(tmp_path), "--need-gb", "0", "--margin-gb", "1")
    assert code == 1
    code, output = run("--path", str(tmp_path), "--need-gb", "10", "--margin-gb", "-1")
    assert code == 1


def test_make_signoff_stops_before_any_level():
    # make signoff with the need raised above the free space stops at the check, before a level
    need = free_gb(ROOT) + 100
    result = subprocess.run(["make", "-C", str(ROOT), "-j2", "signoff", f"SIGNOFF_DISK_NEED_GB={need:.0f}"],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    assert result.returncode != 0
    assert f"disk check: FAIL, make signoff needs {need:.0f}.0 GB" in result.stdout
    for level in ("signoff-a", "signoff-lp", "route", "lp-place"):
        assert f"make -j1 {level}" not in result.stdout and f"{level}:" not in result.stdout
    assert "flow-floorplan" not in result.stdout and "lp-rtl" not in result.stdout
