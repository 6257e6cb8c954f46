#!/usr/bin/env python3
"""Scan shift simulation on intact and damaged netlists"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift_sim.py")
NETLIST = os.environ.get("SCAN_NETLIST", os.path.join(ROOT, "build", "scan", "main", "bodkin_dec_scan_source.v"))
THREADS = os.environ.get("SCAN_THREADS", "4")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift_sim  # noqa: E402


def run_check(path, work):
    command = [sys.executable, SCRIPT, "--netlist", path, "--work", work, "--threads", THREADS]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def instance_span(text, name):
    token = scan_shift_sim.verilog_name(name)
    match = re.search(r"(?<=\s)" + re.escape(token) + r"\s*\(", text)
    if not match:
        raise LookupError(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        raise LookupError(f"{name} has no pin {pin}")
    return match


def set_pin(text, name, pin, net):
    match = pin_connection(text, name, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    passed = 0
    failed = 0

    print(f"test scan shift: netlist {NETLIST}")
    if not os.path.isfile(NETLIST):
        print("test scan shift: FAIL, no netlist; run make scan-check first, or set SCAN_NETLIST")
        print("0 passed, 1 failed")
        return 1
    with open(NETLIST, encoding="utf-8") as handle:
        text = handle.read()

    # Pick victims in the middle of chains from the intact netlist
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in scan_shift_sim.STD_CELL_LEFS]
    lefs += [os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.startswith("fake")]
    netlist = scan_shift_sim.read_netlist(NETLIST)
    connectivity = scan_shift_sim.Connectivity(netlist, scan_shift_sim.read_pin_directions(lefs))
    chains, faults, _, _ = scan_shift_sim.trace_chains(netlist, connectivity)
    if faults:
        print(f"test scan shift: FAIL, the source netlist is not intact ({faults[0]})")
        print("0 passed, 1 failed")
        return 1

    def middle(index):
        flops = chains[index]["flops"]
        return flops[len(flops) // 2]

    cases = []

    # Cut chain 3 at its middle flop
    victim = middle(3)
    cases.append(("cut chain", set_pin(text, victim, "SI", ""), r"chain 3: broken at .*unconnected scan input"))

    # Swap scan inputs between chains 2 and 5
    first, second = middle(2), middle(5)
    first_net = pin_connection(text, first, "SI").group(1)
    second_net = pin_connection(text, second, "SI").group(1)
    swapped = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
    cases.append(("misordered chain", swapped, r"chain (2|5): misordered, reaches scan_in\[(5|2)\]"))

    # Swap the scan inputs of two neighbours in chain 9, which leaves one flop hanging off the chain
    flops = chains[9]["flops"]
    upstream, downstream = flops[100], flops[101]
    upstream_net = pin_connection(text, upstream, "SI").group(1)
    downstream_qn = pin_connection(text, downstream, "QN").group(1)
    hanging = set_pin(set_pin(text, upstream, "SI", downstream_qn), downstream, "SI", upstream_net)
    cases.append(("flop off its chain", hanging,
                  r"scan flop " + re.escape(upstream) + r" is on no chain"))

    # Feed a flop of chain 11 from its successor, which closes a loop of two
    flops = chains[11]["flops"]
    looped = set_pin(text, flops[200], "SI", pin_connection(text, flops[201], "QN").group(1))
    cases.append(("loop in chain", looped, r"chain 11: loops back to " + re.escape(flops[201])))

    # Tie one scan enable low, which only the simulation can see
    cases.append(("scan enable tied low", set_pin(text, middle(7), "SE", "1'b0"),
                  r"FAIL, chain  7: \d+ flops, \d+ of \d+ bits wrong"))

    with tempfile.TemporaryDirectory(dir=os.path.join(ROOT, "build")) as folder:
        # Check the intact netlist
        print("test scan shift: intact netlist")
        status, output = run_check(NETLIST, os.path.join(folder, "intact"))
        if status == 0 and re.search(r"^33 passed, 0 failed$", output, re.MULTILINE):
            print("test scan shift: intact netlist passes")
            passed += 1
        else:
            print(output, end="")
            print("test scan shift: FAIL, the intact netlist does not pass")
            failed += 1

        # Check each damaged copy
        for label, damaged, expected in cases:
            print(f"test scan shift: {label}")
            path = os.path.join(folder, "damaged.v")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(damaged)
            status, output = run_check(path, os.path.join(folder, label.replace(" ", "_")))
            match = re.search(expected, output)
            if status != 0 and match:
                print(f"test scan shift: {label} fails as it must ({match.group(0)})")
                passed += 1
            else:
                print(output, end="")
                print(f"test scan shift: FAIL, {label} was not refused as expected")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
