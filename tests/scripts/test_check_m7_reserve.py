#!/usr/bin/env python3
# Reserved M7 track check on small DEFs

import os
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_m7_reserve.py"
TECH_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# 60 M7 tracks on a 64 nm pitch, of which 0, 3, ... 57 are reserved
TRACK_COUNT = 60
DIE = (3856, 3000)


def track(index):
    return 16 + 64 * index


def write_lef(path):
    lines = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 4000 ;", "END UNITS"]
    for level in range(1, 10):
        direction = "VERTICAL" if level % 2 else "HORIZONTAL"
        width = {1: 0.018, 2: 0.018, 3: 0.018, 4: 0.024, 5: 0.024, 6: 0.032, 7: 0.032, 8: 0.040, 9: 0.040}[level]
        lines += [f"LAYER M{level}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;", f"  WIDTH {width:.3f} ;",
                  f"END M{level}"]
        if level < 9:
            lines += [f"LAYER V{level}", "  TYPE CUT ;", f"END V{level}"]
    for lower in range(1, 9):
        lines += [f"VIA VIA{lower}{lower + 1} DEFAULT",
                  f"  LAYER M{lower} ;", "    RECT -0.027 -0.016 0.027 0.016 ;",
                  f"  LAYER V{lower} ;", "    RECT -0.016 -0.016 0.016 0.016 ;",
                  f"  LAYER M{lower + 1} ;", "    RECT -0.016 -0.027 0.016 0.027 ;",
                  f"END VIA{lower}{lower + 1}"]
    path.write_text("\n".join(lines) + "\n")
    return path


def build_def(signal_track=4, strap_track=1, via_track=8, m7_pin_track=None, extra_net=None,
              tracks=True, via_name="VIA12", m7_tail=""):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    if tracks:
        lines += [f"TRACKS X 16 DO {TRACK_COUNT} STEP 64 LAYER M7 ;", "TRACKS Y 16 DO 46 STEP 64 LAYER M7 ;"]
    lines += ["TRACKS X 60 DO 80 STEP 48 LAYER M6 ;",
              "VIAS 2 ;",
              "    - via6_7_strap + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48 "
              " + ENCLOSURE 11 16 0 11  + ROWCOL 7 1  ;",
              "    - via7_8_fixed + RECT M7 ( -16 -100 ) ( 16 100 ) + RECT V7 ( -16 -16 ) ( 16 16 )"
              " + RECT M8 ( -50 -20 ) ( 50 20 ) ;",
              "END VIAS",
              "NONDEFAULTRULES 1 ;",
              "    - CLOCK_RULE",
              "      + LAYER M6 WIDTH 32 SPACING 64",
              "      + LAYER M7 WIDTH 32 SPACING 64",
              "    ;",
              "END NONDEFAULTRULES",
              "COMPONENTS 2 ;",
              "    - u_a INVx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;",
              "    - u_b INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;",
              "END COMPONENTS"]

    pins = [("din", "M5", "( -12 -60 ) ( 12 60 )", 1000, 60, "N"),
            ("VDD", "M9", "( -800 -1400 ) ( 800 1400 )", 1900, 1500, "N")]
    if m7_pin_track is not None:
        pins.append(("dout", "M7", "( -16 -70 ) ( 16 70 )", track(m7_pin_track), 2930, "S"))
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, rect, x, y, orient in pins:
        use = "POWER" if name == "VDD" else "SIGNAL"
        special = " + SPECIAL" if name == "VDD" else ""
        lines += [f"    - {name} + NET {name}{special} + DIRECTION INPUT + USE {use}",
                  "      + PORT", f"        + LAYER {layer} {rect}", f"        + FIXED ( {x} {y} ) {orient} ;"]
    lines.append("END PINS")

    strap = track(strap_track)
    lines += ["SPECIALNETS 2 ;",
              "    - VDD ( PIN VDD ) ( * VDD ) + USE POWER",
              f"      + ROUTED M7 32 + SHAPE STRIPE ( {strap} 100 ) ( {strap} 2900 )",
              f"      NEW M6 544 + SHAPE STRIPE ( 0 500 ) ( {DIE[0]} 500 )",
              f"      NEW M6 0 + SHAPE STRIPE ( {strap} 500 ) via6_7_strap",
              f"      NEW M7 0 + SHAPE STRIPE ( {strap} 1500 ) via7_8_fixed ;",
              "    - VSS ( * VSS ) + USE GROUND",
              f"      + ROUTED M7 32 + SHAPE STRIPE ( {track(2)} 100 ) ( {track(2)} 2900 )",
              f"      NEW M6 544 + SHAPE STRIPE ( 0 1100 ) ( {DIE[0]} 1100 )",
              f"      NEW M6 0 + SHAPE STRIPE ( {track(2)} 1100 ) via6_7_strap ;",
              "END SPECIALNETS"]

    wire = track(signal_track)
    nets = [
        ["    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL",
         f"      + ROUTED M6 ( {wire} 800 ) ( {track(12)} * )",
         f"      NEW M6 ( {wire} 800 ) VIA67",
         f"      NEW M7 ( {wire} 800 ) ( * 1600 ){m7_tail}",
         f"      NEW M7 ( {wire} 1600 ) RECT ( -16 11 16 38 )",
         "      NEW M2 ( 126 297 ) ( 558 * )",
         f"      NEW M1 ( 126 297 ) {via_name} ;"],
        ["    - clk_leaf ( u_a CLK ) + USE CLOCK + NONDEFAULTRULE CLOCK_RULE",
         f"      + ROUTED M7 ( {track(5)} 200 ) ( * 900 ) ;"],
        # The wire goes on in M7 after the via
        ["    - n3 ( u_b Y ) + USE SIGNAL",
         f"      + ROUTED M6 ( {track(7)} 1200 ) VIA67 ( * 1800 ) ;"],
        ["    - n4 ( u_b B ) + USE SIGNAL",
         f"      + ROUTED M6 ( {track(via_track)} 2000 ) ( {track(via_track) + 300} * )",
         f"      NEW M6 ( {track(via_track)} 2000 ) VIA67 ;"],
    ]
    if extra_net:
        nets.append(extra_net)
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        lines += net
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text, lef=True):
    path = tmp_path / "routed.def"
    path.write_text(text)
    command = [sys.executable, str(SCRIPT), "--def", str(path)]
    if lef:
        command += ["--lef", str(write_lef(tmp_path / "tech.lef"))]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result


def intrusions(result):
    return [line.strip() for line in result.stdout.splitlines() if " on track " in line]


def test_clean_layout_passes(tmp_path):
    result = run_check(tmp_path, build_def())
    assert result.returncode == 0
    assert "20 of 60 M7 tracks reserved" in result.stdout
    assert "PASS reserved M7 tracks" in result.stdout
    for kind, count in (("signal wire", 3), ("signal via", 3), ("signal patch", 1),
                        ("supply wire", 2), ("supply via", 3)):
        assert any(line.split()[:-1] == kind.split() and line.split()[-1] == str(count)
                   for line in result.stdout.splitlines()), f"{kind} count"
    assert intrusions(result) == []


@pytest.mark.skipif(not TECH_LEF.is_file(), reason="the ASAP7 platform is not installed")
def test_clean_layout_passes_with_platform_lef(tmp_path):
    result = run_check(tmp_path, build_def(), lef=False)
    assert result.returncode == 0
    assert "M7 width 0.032 um (LEF)" in result.stdout


def test_signal_wire_on_reserved_track_fails(tmp_path):
    result = run_check(tmp_path, build_def(signal_track=3))
    assert result.returncode == 1
    found = intrusions(result)
    assert any(line.startswith("signal wire n1: x 0.192 to 0.224, y 0.784 to 1.616") for line in found)
    assert any(line.startswith("signal via n1:") for line in found)
    assert any(line.startswith("signal patch n1:") for line in found)
    assert all("on track 3 at x 0.208" in line for line in found)
    assert "FAIL reserved M7 tracks: 3 intrusions by 1 net" in result.stdout


def test_supply_strap_on_reserved_track_fails(tmp_path):
    result = run_check(tmp_path, build_def(strap_track=6))
    assert result.returncode == 1
    found = intrusions(result)
    assert any(line.startswith("supply wire VDD: x 0.384 to 0.416, y 0.100 to 2.900") for line in found)
    assert any(line.startswith("supply via VDD:") for line in found)
    assert all("on track 6" in line for line in found)


def test_lone_via_on_reserved_track_fails(tmp_path):
    result = run_check(tmp_path, build_def(via_track=9))
    assert result.returncode == 1
    assert [line.split(":")[0] for line in intrusions(result)] == ["signal via n4"]


def test_jog_across_reserved_track_fails(tmp_path):
    jog = ["    - n5 ( u_a B ) + USE SIGNAL",
           f"      + ROUTED M7 ( {track(10)} 2500 ) ( {track(13)} * ) ;"]
    result = run_check(tmp_path, build_def(extra_net=jog))
    assert result.returncode == 1
    found = intrusions(result)
    assert len(found) == 1 and found[0].startswith("signal wire n5") and "on track 12" in found[0]


def test_pin_on_reserved_track_fails(tmp_path):
    result = run_check(tmp_path, build_def(m7_pin_track=15))
    assert result.returncode == 1
    found = intrusions(result)
    assert len(found) == 1 and found[0].startswith("pin dout: x 0.960 to 0.992, y 2.860 to 3.000")


def test_missing_tracks_fails(tmp_path):
    result = run_check(tmp_path, build_def(tracks=False))
    assert result.returncode == 1
    assert "FAIL parse: the DEF has no M7 tracks in X" in result.stdout


def test_unknown_via_fails(tmp_path):
    result = run_check(tmp_path, build_def(via_name="VIA12_ODD"))
    assert result.returncode == 1
    assert "FAIL parse" in result.stdout and "VIA12_ODD" in result.stdout


def test_unparsed_m7_wire_fails(tmp_path):
    result = run_check(tmp_path, build_def(m7_tail=" SPLIT 4"))
    assert result.returncode == 1
    assert "FAIL parse" in result.stdout and "'SPLIT' on M7" in result.stdout


def test_unknown_net_option_fails(tmp_path):
    text = build_def().replace("+ USE CLOCK", "+ USE CLOCK + SUBNET tail ( u_a A )")
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "'+ SUBNET' not understood" in result.stdout


def test_missing_nets_section_fails(tmp_path):
    text = build_def()
    text = text[:text.index("NETS 4 ;")] + "END DESIGN\n"
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL parse: the DEF has no NETS section" in result.stdout


def test_short_nets_section_fails(tmp_path):
    result = run_check(tmp_path, build_def().replace("NETS 4 ;", "NETS 5 ;"))
    assert result.returncode == 1
    assert "NETS declares 5 statements, 4 read" in result.stdout


def test_cut_short_strap_fails(tmp_path):
    text = build_def().replace(f"NEW M7 0 + SHAPE STRIPE ( {track(1)} 1500 ) via7_8_fixed ;", "NEW M7 0 ;")
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL parse: line 35: SPECIALNETS statement cut short or not understood" in result.stdout
