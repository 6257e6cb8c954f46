#!/usr/bin/env python3
"""Hook net check test"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "check_hook_nets.py")
NETLIST = os.environ.get("SYNTH_NETLIST", os.path.join(ROOT, "build", "synth", "bodkin_dec.v"))
REMOVED = "u_elim.unpivoted_syndrome_zero"


def run_check(path):
    result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def remove_net(text, name):
    """Delete the net's declaration and leave every pin on it unconnected."""
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<![\w.$\\])" + re.escape(name) + r"(?![\w.$\[])"
    pattern = f"(?:{escaped}|{plain})"
    text, declarations = re.subn(r"^\s*wire\s+" + pattern + r"\s*;\s*\n", "", text, flags=re.MULTILINE)
    text, pins = re.subn(r"\(\s*" + pattern + r"\s*\)", "()", text)
    return text, declarations, pins


def main():
    passed = 0
    failed = 0

    # Check the netlist as synthesized
    print(f"test hook nets: netlist {NETLIST}")
    if not os.path.isfile(NETLIST):
        print("test hook nets: FAIL, no synthesized netlist; run the synthesis first")
        print("0 passed, 1 failed")
        return 1
    status, output = run_check(NETLIST)
    if status == 0:
        print("test hook nets: intact netlist passes")
        passed += 1
    else:
        print(output, end="")
        print("test hook nets: FAIL, the intact netlist does not pass")
        failed += 1

    # Check a copy without one hook net
    with open(NETLIST, encoding="utf-8") as handle:
        text = handle.read()
    damaged, declarations, pins = remove_net(text, REMOVED)
    if declarations == 0 or pins == 0:
        print(f"test hook nets: FAIL, {REMOVED} not found to remove ({declarations} declarations, {pins} pins)")
        failed += 1
    else:
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bodkin_dec.v")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(damaged)
            status, output = run_check(path)
        print(f"test hook nets: removed {REMOVED} ({declarations} declaration, {pins} pins)")
        if status != 0 and REMOVED in output:
            print(f"test hook nets: copy without {REMOVED} fails as it must")
            passed += 1
        else:
            print(output, end="")
            print(f"test hook nets: FAIL, the copy without {REMOVED} was not refused")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
