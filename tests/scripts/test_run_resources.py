"""Run figures from made-up samples and a made-up log: the times, the shares and an unlisted folder"""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "run_resources.py"
sys.path.insert(0, str(ROOT / "scripts"))
import resource_monitor  # noqa: E402

# 2026-12-27 04:00:00 UTC
T0 = 1798344000.0
TARGETS = ["signoff-a", "signoff-lp", "signoff-b", "signoff-lp-b", "signoff-compact", "signoff-1ghz"]


def write(tmp_path, extra_folder=None):
    log = ["== signoff-disk-check: the run starts at 04:00:00"]
    minute = 0
    for number, target in enumerate(TARGETS):
        log += [f"== {target}: starts at 04:{minute:02d}:00",
                f"== {target}: layout rebuilt to its digest at 04:{minute + 1:02d}:00",
                f"== {target}: checks done; sign-off waits for the lock at 04:{minute + 2:02d}:00",
                f"== {target}: ends at 04:{minute + 5:02d}:00"]
        minute += 5
    (tmp_path / "run.log").write_text("\n".join(log) + "\n")
    samples = []
    for step in range(40):
        folders = {".": (step + 1) * 10 ** 9, "flow": (step + 1) * 10 ** 9, "flow/main": (step + 1) * 10 ** 9}
        if extra_folder and step == 20:
            folders[extra_folder] = 0
        samples.append({"time": T0 + 60 * step, "memory_used": (2 + step % 7) * 10 ** 9,
                        "tree_resident": 10 ** 9, "signoff_runs": [], "fs_used": 20 * 10 ** 9 + folders["."],
                        "folders": folders})
    (tmp_path / "samples.jsonl").write_text("".join(json.dumps(sample) + "\n" for sample in samples))


def run(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--samples", str(tmp_path / "samples.jsonl"),
                             "--log", str(tmp_path / "run.log")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_figures(tmp_path):
    write(tmp_path)
    code, output = run(tmp_path)
    assert code == 0
    assert "bodkin_dec: starts 04:00:00, rebuilt 04:01:00 (1 min), checks to 04:02:00 (1 min), " \
           "sign-off 04:02:00 to 04:05:00 (3 min)" in output
    assert "whole run: 04:00:00 to 04:30:00, 0.50 h" in output
    assert "Build folder: peak 40.0 GB at 04:39:00" in output
    assert "bodkin_dec: 0.00; 40.00; 0.00; 0.00; 0.00; 0.00; 40.0; 40.0" in output
    assert "peak 8.0 GB at 04:06:00" in output


def test_unlisted_folder_fails(tmp_path):
    write(tmp_path, extra_folder="scratch")
    code, output = run(tmp_path)
    assert code == 1
    assert "folders given to no level at 04:20:00: scratch" in output


def test_missing_stamp_fails(tmp_path):
    write(tmp_path)
    log = tmp_path / "run.log"
    log.write_text(log.read_text().replace("== signoff-b: ends at 04:15:00\n", ""))
    code, output = run(tmp_path)
    assert code == 1
    assert "bodkin_dec-b: FAIL" in output


def test_signoff_process_is_told_from_its_lock():
    assert resource_monitor.is_signoff("/opt/eda/bin/python3 -I -B -c x /opt/signoff run signoff/bodkin_dec.toml -j 8")
    assert resource_monitor.is_signoff("signoff run signoff/bodkin_dec.toml")
    assert not resource_monitor.is_signoff("flock build/signoff.lock signoff run signoff/bodkin_dec.toml")
    assert not resource_monitor.is_signoff("/usr/local/bin/klayout.bin -b -r build/signoff/bodkin_dec/drc/deck.drc")
