"""Released layout digest check on a matching, a changed and an unlisted DEF"""

import hashlib
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_layout_digest.py"


def run(*options):
    result = subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def write(tmp_path, text):
    layout = tmp_path / "6_final.def"
    layout.write_text(text)
    digests = tmp_path / "released.sha256"
    digest = hashlib.sha256(b"DESIGN probe ;\n").hexdigest()
    digests.write_text(f"# digests\n{digest}  probe  r1\n")
    return layout, digests


def test_released_layout_passes(tmp_path):
    layout, digests = write(tmp_path, "DESIGN probe ;\n")
    code, output = run("--level", "probe", "--def", str(layout), "--digests", str(digests))
    assert code == 0
    assert "PASS, probe is its released layout of run r1" in output


def test_changed_layout_fails(tmp_path):
    layout, digests = write(tmp_path, "DESIGN probe ;\n# one spare a site east\n")
    code, output = run("--level", "probe", "--def", str(layout), "--digests", str(digests))
    assert code == 1
    assert "FAIL, probe differs from its released layout (run r1" in output


def test_unlisted_level_fails(tmp_path):
    layout, digests = write(tmp_path, "DESIGN probe ;\n")
    code, output = run("--level", "other", "--def", str(layout), "--digests", str(digests))
    assert code == 1
    assert "no released digest for other" in output


def test_missing_layout_fails(tmp_path):
    layout, digests = write(tmp_path, "DESIGN probe ;\n")
    code, output = run("--level", "probe", "--def", str(tmp_path / "none.def"), "--digests", str(digests))
    assert code == 1
    assert "no DEF at" in output


def test_malformed_list_fails(tmp_path):
    layout, digests = write(tmp_path, "DESIGN probe ;\n")
    digests.write_text("abc probe\n")
    code, output = run("--level", "probe", "--def", str(layout), "--digests", str(digests))
    assert code == 1
    assert "expected a digest, a level and a run" in output
