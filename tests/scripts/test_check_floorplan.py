#!/usr/bin/env python3
# Floorplan checker on small DEFs, good and bad

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKER = os.path.join(ROOT, "scripts", "check_floorplan.py")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "fakeram7_256x32.lef", "fakeram7_64x256.lef"]

# A core of 90 x 60 um inside a 2.16 um margin, units of 1 nm
DIE = (94320, 64320)
CORE = (2160, 2160, 92160, 62160)
M7_START, M7_STEP = 16, 64


def m7_tracks():
    return [M7_START + index * M7_STEP for index in range((DIE[0] - M7_START) // M7_STEP + 1)]


def build_def(macro_orient="N", rd_edge="west", m7_x=None, flop="SDFHx1_ASAP7_75t_L", cell_at=(60000, 30240),
              signal_layer="M2", window_x=60000):
    """A placed block: two weight macros on the south edge, a row-form macro above them, pins on
    their edges, the reserved M7 tracks blocked, and a small supply grid."""
    tracks = m7_tracks()
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(4):
        y = 20160 + row * 270
        lines.append(f"ROW ROW_{row} asap7sc7p5t 56000 {y} {'FS' if row % 2 == 0 else 'N'} DO 200 BY 1 STEP 54 0 ;")
    lines.append(f"TRACKS X {M7_START} DO {len(tracks)} STEP {M7_STEP} LAYER M7 ;")
    lines.append(f"TRACKS Y {M7_START} DO 1000 STEP {M7_STEP} LAYER M7 ;")

    components = [
        f"- u_lane_z.u_weight_a.u_macro fakeram7_256x32 + FIXED ( 10000 2160 ) {macro_orient} ;",
        "- u_lane_z.u_weight_b.u_macro fakeram7_256x32 + FIXED ( 70000 2160 ) FN ;",
        f"- u_assemble.u_corr.u_macro fakeram7_64x256 + FIXED ( 20000 {CORE[3] - 46800} ) FS ;",
        f"- u_lane_x.state_reg {flop} + PLACED ( {cell_at[0]} {cell_at[1]} ) N ;",
        "- TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 56000 20160 ) N ;",
        "- u_lane_x.g1 NAND2xp5_ASAP7_75t_L + PLACED ( 57000 20430 ) FS ;",
    ]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + c for c in components]
    lines.append("END COMPONENTS")

    west_x, east_x = 120, DIE[0] - 120
    rd_x = west_x if rd_edge == "west" else east_x
    pins = [
        ("rd_valid", rd_x, 32000, "M4", "( -120 -12 ) ( 120 12 )"),
        ("rd_data[0]", west_x, 32288, "M4", "( -120 -12 ) ( 120 12 )"),
        ("rd_data[1]", west_x, 32576, "M4", "( -120 -12 ) ( 120 12 )"),
        ("pf_valid", east_x, 32000, "M4", "( -120 -12 ) ( 120 12 )"),
        ("clk", window_x, 120, "M5", "( -12 -120 ) ( 12 120 )"),
        ("reg_req", window_x + 144, 120, "M5", "( -12 -120 ) ( 12 120 )"),
    ]
    lines.append(f"PINS {len(pins) + 1} ;")
    for name, x, y, layer, rect in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER {layer} {rect}\n        + FIXED ( {x} {y} ) N ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
                 f"        + LAYER M9 ( -800 -30000 ) ( 800 30000 )\n        + FIXED ( 20000 32160 ) N ;")
    lines.append("END PINS")

    reserved = tracks[::3]
    lines.append(f"BLOCKAGES {len(reserved)} ;")
    for x in reserved:
        lines.append(f"    - LAYER M7 RECT ( {x - 12} 0 ) ( {x + 12} {DIE[1]} ) ;")
    lines.append("END BLOCKAGES")

    strap_x = tracks[1] if m7_x is None else m7_x
    lines += ["SPECIALNETS 1 ;",
              "    - VDD ( PIN VDD ) ( * VDD ) + USE POWER",
              f"      + ROUTED M7 32 + SHAPE STRIPE ( {strap_x} 2160 ) ( {strap_x} 62160 )",
              "      NEW M9 1600 + SHAPE STRIPE ( 20000 2160 ) ( 20000 62160 )",
              "      NEW M8 1600 + SHAPE STRIPE ( 2160 30000 ) ( 92160 30000 ) ;",
              "END SPECIALNETS"]
    lines += ["NETS 1 ;",
              f"    - n1 ( u_lane_x.g1 A ) ( u_lane_x.state_reg D ) + USE SIGNAL\n"
              f"      + ROUTED {signal_layer} ( 57100 20500 ) ( 60100 * ) ;",
              "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def build_outline(cell_area=927.9):
    macro_area = 2 * 8.36 * 42.0 + 33.25 * 46.8
    return ("export DIE_AREA = 0 0 %.3f %.3f\n" % (DIE[0] / 1000, DIE[1] / 1000)
            + "export CORE_AREA = %.3f %.3f %.3f %.3f\n" % tuple(v / 1000 for v in CORE)
            + "OUTLINE_CELL_AREA = %.3f\nOUTLINE_MACRO_AREA = %.3f\n" % (cell_area, macro_area))


class CheckFloorplan(unittest.TestCase):

    def run_checker(self, def_text, outline_text=None, extra=()):
        # Cell area that brings the small core to 46%
        if outline_text is None:
            macro_area = 2 * 8.36 * 42.0 + 33.25 * 46.8
            outline_text = build_outline(0.46 * 90 * 60 - macro_area)
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "placed.def")
            outline_path = os.path.join(folder, "outline.mk")
            with open(def_path, "w") as handle:
                handle.write(def_text)
            with open(outline_path, "w") as handle:
                handle.write(outline_text)
            command = [sys.executable, CHECKER, "--def", def_path, "--outline", outline_path, *extra]
            for lef in LEFS:
                command += ["--lef", os.path.join(LEF_DIR, lef)]
            result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout)
        return result

    def assert_fails(self, result, check):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"FAIL {check}:", result.stdout)
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        self.assertEqual(len(failed), 1, f"only {check} should fail:\n{result.stdout}")

    def test_good_block_passes(self):
        result = self.run_checker(build_def())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(result.stdout.count("PASS "), 7)
        self.assertIn("7 checks, 0 failed", result.stdout)

    def test_rotated_macro_fails(self):
        self.assert_fails(self.run_checker(build_def(macro_orient="E")), "macro orientation")

    def test_pin_on_wrong_edge_fails(self):
        result = self.run_checker(build_def(rd_edge="east"))
        self.assert_fails(result, "pin sides")
        self.assertIn("rd_valid is on the east", result.stdout)

    def test_window_west_of_the_south_macros(self):
        # The compact derivative's window, west of every south macro: its own target passes, and
        # the A stepping's target, a window between two south macros, fails
        west = build_def(window_x=4000)
        result = self.run_checker(west, extra=("--pin-window", "west"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("west of every south macro", result.stdout)
        self.assert_fails(self.run_checker(west), "pin sides")

    def test_window_between_macros_fails_the_west_target(self):
        result = self.run_checker(build_def(), extra=("--pin-window", "west"))
        self.assert_fails(result, "pin sides")
        self.assertIn("does not lie west of every south macro", result.stdout)

    def test_wire_on_reserved_track_fails(self):
        self.assert_fails(self.run_checker(build_def(m7_x=m7_tracks()[3])), "reserved M7 tracks")

    def test_plain_flop_fails(self):
        self.assert_fails(self.run_checker(build_def(flop="DFFHQNx1_ASAP7_75t_L")), "scan flops")

    def test_cell_in_keep_out_fails(self):
        # One micron beside the south-west macro, inside its 2 um halo
        self.assert_fails(self.run_checker(build_def(cell_at=(19360, 8000))), "macro keep-out")

    def test_signal_above_m7_fails(self):
        self.assert_fails(self.run_checker(build_def(signal_layer="M8")), "routing layers")

    def test_utilization_off_target_fails(self):
        self.assert_fails(self.run_checker(build_def(), build_outline(cell_area=100.0)), "utilization")

    def test_utilization_beyond_row_rounding_fails(self):
        # Half a row over the 60 um core allows 0.104 points at 46%, so 46.2% fails and 46.05%
        # passes
        macro_area = 2 * 8.36 * 42.0 + 33.25 * 46.8
        result = self.run_checker(build_def(), build_outline(0.462 * 90 * 60 - macro_area))
        self.assert_fails(result, "utilization")
        self.assertIn("within 0.104", result.stdout)
        result = self.run_checker(build_def(), build_outline(0.4605 * 90 * 60 - macro_area))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_kept_outline_prints_the_start(self):
        # A level that keeps another level's outline is not held to the utilization, but still to
        # that outline's die
        macro_area = 2 * 8.36 * 42.0 + 33.25 * 46.8
        outline = build_outline(0.458 * 90 * 60 - macro_area)
        self.assert_fails(self.run_checker(build_def(), outline), "utilization")
        result = self.run_checker(build_def(), outline, extra=("--kept-outline",))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("45.800% at the start (in a kept outline, not held)", result.stdout)
        moved = outline.replace("export DIE_AREA = 0 0 94.320", "export DIE_AREA = 0 0 94.374")
        result = self.run_checker(build_def(), moved, extra=("--kept-outline",))
        self.assert_fails(result, "utilization")
        self.assertIn("is not the outline's", result.stdout)

    def test_aspect_beyond_site_and_row_rounding_fails(self):
        # A core 0.45 um wider than 90 um is 1.5075 wide for its height, past the 0.0043 that a
        # site across and half a row up allow
        macro_area = 2 * 8.36 * 42.0 + 33.25 * 46.8
        outline = build_outline(0.46 * 90.45 * 60 - macro_area).replace(
            "%.3f %.3f\n" % (CORE[2] / 1000, CORE[3] / 1000), "%.3f %.3f\n" % (CORE[2] / 1000 + 0.45, CORE[3] / 1000))
        result = self.run_checker(build_def(), outline)
        self.assert_fails(result, "utilization")
        self.assertIn("the core's aspect is 1.5075, not 1.5 within 0.0043", result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
