#!/usr/bin/env python3
# Clock latency check on small clock tree reports

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_clock_latency.py"


def build_report(latest="346.0", over="1422", spread=None, over_line=None, title="Clock tree report"):
    if spread is None:
        spread = f"clk flops, late: 11788 pins, 252.5 to {latest} ps, mean 290.2, skew 93.4"
    if over_line is None:
        over_line = f"clk flops, late over the 300 ps aim: {over}"
    lines = [title, "Clock clk", "rise -> rise", "", spread, over_line,
             "clk flops, slew: largest 49.1 ps at u_elim.asm_peeled_x[12]$_DFF_P_/CLK, 0 pins over 60 ps",
             "clk flops, early: 11788 pins, 215.7 to 292.9 ps, mean 245.6, skew 77.2",
             "reg_clk flops, late: 88 pins, 70.6 to 74.4 ps, mean 72.7, skew 3.8",
             "reg_clk flops, late over the 300 ps aim: 0"]
    return "\n".join(line for line in lines if line is not False) + "\n"


def run_check(path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(path), *options],
                            capture_output=True, text=True, check=False)
    print(result.stdout)
    return result.returncode, result.stdout


def write(tmp_path, text):
    path = tmp_path / "clock_tree_slow.rpt"
    path.write_text(text)
    return path


def test_at_the_listed_figure_passes(tmp_path):
    code, out = run_check(write(tmp_path, build_report(latest="342.1")), "--latest-ps", "342.1")
    assert code == 0
    assert "PASS clock latency" in out
    assert "at 342.1 ps, listed 342.1 ps  ok" in out


def test_past_the_listed_figure_fails(tmp_path):
    # Run a10's figure against the 342.1 ps listed before it
    code, out = run_check(write(tmp_path, build_report(latest="346.0")), "--latest-ps", "342.1")
    assert code == 1
    assert "at 346.0 ps, listed 342.1 ps  FAIL" in out
    code, _ = run_check(write(tmp_path, build_report(latest="342.2")), "--latest-ps", "342.1")
    assert code == 1


def test_count_over_the_aim(tmp_path):
    path = write(tmp_path, build_report(latest="318.3", over="183"))
    assert run_check(path, "--latest-ps", "318.3", "--over-aim", "183")[0] == 0
    code, out = run_check(path, "--latest-ps", "318.3", "--over-aim", "182")
    assert code == 1
    assert "183 clk flops over the 300 ps aim, listed 182  FAIL" in out


def test_other_clock(tmp_path):
    path = write(tmp_path, build_report())
    assert run_check(path, "--clock", "reg_clk", "--latest-ps", "74.4")[0] == 0
    assert run_check(path, "--clock", "reg_clk", "--latest-ps", "74.3")[0] == 1


def test_unreadable_reports_fail(tmp_path):
    cases = {
        "no spread": build_report(spread=False),
        "no count": build_report(over_line=False),
        "spread unparsed": build_report(spread="clk flops, late: 11788 pins, 252.5 to 3x6.0 ps, mean 290.2, skew 93.4"),
        "count unparsed": build_report(over_line="clk flops, late over the 300 ps aim: many"),
        "no flops": build_report(spread="clk flops, late: 0 pins, 0.0 to 0.0 ps, mean 0.0, skew 0.0"),
        "other title": build_report(title="Timing report"),
        "two spreads": build_report() + "clk flops, late: 11788 pins, 252.5 to 300.0 ps, mean 290.2, skew 47.5\n",
        "empty": "",
    }
    for name, text in cases.items():
        code, out = run_check(write(tmp_path, text), "--latest-ps", "400")
        assert code == 1, name
        assert "FAIL clock latency" in out, name
    code, out = run_check(tmp_path / "missing.rpt", "--latest-ps", "400")
    assert code == 1
    assert "no report at" in out
