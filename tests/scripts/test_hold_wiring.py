#!/usr/bin/env python3
# Held wiring on small DEFs

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "hold_wiring.py"

LEF = """VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M4
"""

DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
    ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 1000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M2 ( 900 100 ) RECT ( -9 -9 9 20 )
      NEW M1 ( 100 100 ) VIA12 ;
    - clock ( u3 Y ) ( u4 CLK ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 ( 100 500 ) ( 900 * 12 )
      NEW M2 TAPER ( 100 500 ) ( 200 * ) ;
    - free ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M2 ( 100 800 ) ( 900 * ) ;
END NETS
END DESIGN
"""


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


@pytest.fixture
def files(tmp_path):
    (tmp_path / "tech.lef").write_text(LEF)
    (tmp_path / "edit.def").write_text(DEF)
    (tmp_path / "nets.txt").write_text("free\n")
    return tmp_path


def test_hold_makes_other_nets_special(files):
    result = run("hold", "--input", str(files / "edit.def"), "--lef", str(files / "tech.lef"),
                 "--nets", str(files / "nets.txt"), "--output", str(files / "held.def"))
    assert result.returncode == 0
    assert "2 routed nets held as special nets, 1 left as nets" in result.stdout
    text = (files / "held.def").read_text()
    assert "SPECIALNETS 3 ;" in text
    assert "NETS 1 ;" in text
    # Default and rule widths, half-width ends, vias and patches are kept
    assert "+ ROUTED M2 18 ( 100 100 9 ) ( 900 * 9 )" in text
    assert "NEW M1 0 ( 100 100 ) VIA12" in text
    assert "+ RECT M2 ( 891 91 ) ( 909 120 )" in text
    assert "+ ROUTED M4 48 ( 100 500 24 ) ( 900 * 12 )" in text
    assert "NEW M2 18 ( 100 500 9 ) ( 200 * 9 )" in text
    assert "NONDEFAULTRULE" not in text.split("SPECIALNETS")[1].split("END SPECIALNETS")[0]


def test_splice_puts_routes_back(files):
    routed = files / "routed.def"
    routed.write_text(DEF.replace("+ ROUTED M2 ( 100 800 ) ( 900 * ) ;", "+ ROUTED M4 ( 100 800 ) ( 900 * ) ;"))
    result = run("splice", "--input", str(files / "edit.def"), "--routed", str(routed),
                 "--nets", str(files / "nets.txt"), "--output", str(files / "out.def"))
    assert result.returncode == 0
    text = (files / "out.def").read_text()
    assert "+ ROUTED M4 ( 100 800 ) ( 900 * ) ;" in text
    assert "+ ROUTED M2 ( 100 100 ) ( 900 * )" in text


def test_unrouted_net_is_not_spliced(files):
    routed = files / "routed.def"
    routed.write_text(DEF.replace("\n      + ROUTED M2 ( 100 800 ) ( 900 * ) ;", " ;"))
    result = run("splice", "--input", str(files / "edit.def"), "--routed", str(routed),
                 "--nets", str(files / "nets.txt"), "--output", str(files / "out.def"))
    assert result.returncode == 1
    assert "FAIL: 1 nets have no wiring in the routed DEF: free" in result.stdout


def test_unknown_wiring_fails(files):
    (files / "edit.def").write_text(DEF.replace("NEW M1 ( 100 100 ) VIA12", "NEW M1 ( 100 100 ) VIA12 STRAY"))
    result = run("hold", "--input", str(files / "edit.def"), "--lef", str(files / "tech.lef"),
                 "--nets", str(files / "nets.txt"), "--output", str(files / "held.def"))
    assert result.returncode == 1
    assert "FAIL: net held:" in result.stdout


def test_absent_net_fails(files):
    (files / "nets.txt").write_text("free\nmissing\n")
    result = run("hold", "--input", str(files / "edit.def"), "--lef", str(files / "tech.lef"),
                 "--nets", str(files / "nets.txt"), "--output", str(files / "held.def"))
    assert result.returncode == 1
    assert "1 nets to route are not in the DEF: missing" in result.stdout


def test_release_adds_nets_near_violations(files):
    report = files / "drc.rpt"
    report.write_text("violation type: Short\n\tsrcs: net:free net:held\n"
                      "\tbbox = (0.5000, 0.0950) - (0.5100, 0.1050) on Layer M2\n")
    result = run("release", "--input", str(files / "edit.def"), "--drc", str(report),
                 "--nets", str(files / "nets.txt"), "--margin", "0.05")
    assert result.returncode == 0
    assert "1 held nets within 0.05 um released: held" in result.stdout
    assert (files / "nets.txt").read_text().split() == ["free", "held"]


def test_release_without_nearby_nets_fails(files):
    report = files / "drc.rpt"
    report.write_text("violation type: Short\n\tbbox = (5.0, 5.0) - (5.1, 5.1) on Layer M2\n")
    result = run("release", "--input", str(files / "edit.def"), "--drc", str(report),
                 "--nets", str(files / "nets.txt"), "--margin", "0.05")
    assert result.returncode == 1
    assert "FAIL: no held net is near the violations" in result.stdout


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
