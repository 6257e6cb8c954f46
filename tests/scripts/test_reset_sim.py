"""Reset simulation on the RTL and on a copy with one reset removed"""

import os
import re
import shutil
import subprocess

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = os.path.join(ROOT, "tools", "reset_sim.sh")

# The output stage's valid flop, which drives pf_valid
VALID_RESET = "    if (reset) begin\n      out_valid <= 1'b0;"
VALID_HELD = "    if (reset) begin\n      out_valid <= out_valid;"


def run_reset_sim(rtl, work):
    command = ["bash", SCRIPT, "--rtl", str(rtl), "--out", str(work)]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=600)
    output = result.stdout + result.stderr
    verdicts = [line.strip() for line in output.splitlines() if re.search(r"\b(PASS|FAIL)\b", line)]
    for line in verdicts:
        print("  " + line, flush=True)
    return result.returncode, verdicts


def test_intact_rtl_passes(tmp_path):
    status, verdicts = run_reset_sim(os.path.join(ROOT, "rtl"), tmp_path / "intact")

    passed = [re.match(r"RESET PASS: (\d+) checks", line) for line in verdicts]
    passed = [match for match in passed if match]
    assert status == 0, f"the intact RTL fails: {verdicts}"
    assert len(passed) == 1 and int(passed[0].group(1)) > 0, f"no PASS line with checks: {verdicts}"
    assert not [line for line in verdicts if "FAIL" in line]


def test_unreset_valid_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)

    # Keep the valid flop out of reset
    path = rtl / "bodkin_assemble.sv"
    text = path.read_text(encoding="utf-8")
    assert text.count(VALID_RESET) == 1, "the reset of out_valid was not found exactly once"
    changed = text.replace(VALID_RESET, VALID_HELD)
    assert changed != text and changed.count(VALID_HELD) == 1
    path.write_text(changed, encoding="utf-8")
    print("removed the reset of out_valid in", path, flush=True)

    status, verdicts = run_reset_sim(rtl, tmp_path / "unreset")

    # Require failed checks, so a missing simulator or a compile error cannot pass here
    summary = [re.match(r"RESET FAIL: (\d+) of (\d+) checks failed", line) for line in verdicts]
    summary = [match for match in summary if match]
    assert status != 0, f"the copy without the reset passes: {verdicts}"
    assert len(summary) == 1 and int(summary[0].group(1)) > 0, f"no failed checks reported: {verdicts}"
    assert any(re.match(r"FAIL clk cycle \d+: pf_valid is x", line) for line in verdicts), verdicts
    assert not any("rd_ready" in line or "reg_ack" in line for line in verdicts), verdicts
