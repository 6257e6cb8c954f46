#!/usr/bin/env python3
# Setup reserve check on small step_enable reports

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_step_enable.py"

ROWS = [
    ("u_elim.g_row[10].u_row.u_gate.u_icg/ENA", "440.5", "352.0"),
    ("u_elim.columns_pending$_DFFE_PP_/D", "566.6", "207.0"),
    ("u_elim.xor_phase$_DFF_P_/D", "812.3", "714.7"),
]


def build_report(rows=ROWS, unit="ps", count=None, worst=None):
    lines = ["Setup slack through u_elim.step_enable at the slow corner", "",
             f"Time unit    {unit}", "Clock        clk period 1111.0", "",
             "Worst path through u_elim.step_enable to each endpoint, slack in ps",
             "Endpoint                                   Through    Overall  Startpoint",
             "-" * 80]
    lines += [f"{endpoint:<42} {through:>10} {overall:>10}  u_elim.active$_DFFE_PP_/QN"
              for endpoint, through, overall in rows]
    slacks = [float(through) for _, through, _ in rows if through != "unconstrained"]
    if worst is None:
        worst = f"{min(slacks):.1f}" if slacks else "none"
    lines += ["-" * 80, f"Endpoints    {len(rows) if count is None else count}", f"Worst slack  {worst}"]
    return "\n".join(lines) + "\n"


def run_check(path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(path), *options],
                            capture_output=True, text=True, check=False)
    print(result.stdout)
    return result.returncode, result.stdout


def test_passing_report(tmp_path):
    report = tmp_path / "step_enable.rpt"
    report.write_text(build_report())
    code, output = run_check(report)
    assert code == 0
    assert "Endpoints reached by step_enable: 3" in output
    assert "Worst slack through step_enable: 440.5 ps" in output
    assert "PASS" in output


def test_endpoint_under_reserve(tmp_path):
    rows = ROWS + [("u_elim.busy$_DFFE_PP_/D", "80.0", "75.2")]
    report = tmp_path / "step_enable.rpt"
    report.write_text(build_report(rows))
    code, output = run_check(report)
    assert code == 1
    assert "FAIL: u_elim.busy$_DFFE_PP_/D has 80.0 ps" in output
    assert "1 of 4 endpoints miss the reserve" in output


def test_reserve_is_inclusive(tmp_path):
    report = tmp_path / "step_enable.rpt"
    report.write_text(build_report(ROWS + [("u_elim.busy$_DFFE_PP_/D", "100.0", "75.2")]))
    assert run_check(report)[0] == 0
    assert run_check(report, "--reserve", "100.1")[0] == 1


def test_unconstrained_endpoint(tmp_path):
    report = tmp_path / "step_enable.rpt"
    report.write_text(build_report(ROWS + [("u_elim.busy$_DFFE_PP_/D", "unconstrained", "unconstrained")]))
    code, output = run_check(report)
    assert code == 1
    assert "has no constrained path" in output


def truncated(text):
    return text[: text.index("u_elim.columns_pending")]


def without_totals(text):
    return text[: text.index("Endpoints    ")]


def extra_line(text):
    return text.replace("u_elim.xor_phase", "report_checks was interrupted\nu_elim.xor_phase")


@pytest.mark.parametrize("name, content", [
    ("empty", ""),
    ("truncated in the table", truncated(build_report())),
    ("no totals", without_totals(build_report())),
    ("unparsed line", extra_line(build_report())),
    ("slack not a number", build_report([("u_elim.busy$_DFFE_PP_/D", "4.4e2", "75.2")], worst="440.0")),
    ("no endpoints", build_report([])),
    ("count mismatch", build_report(count=4)),
    ("worst slack mismatch", build_report(worst="120.0")),
    ("time in ns", build_report(unit="ns")),
])
def test_bad_report(tmp_path, name, content):
    report = tmp_path / "step_enable.rpt"
    report.write_text(content)
    code, output = run_check(report)
    assert code == 2, name
    assert "FAIL" in output


def test_missing_report(tmp_path):
    code, output = run_check(tmp_path / "absent.rpt")
    assert code == 2
    assert "no report" in output
