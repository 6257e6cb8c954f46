#!/usr/bin/env python3
"""Hook nets of the B stepping"""

import argparse
import re
import sys

HOOK_NETS = (
    "step_enable",
    "unpivoted_syndrome_zero",
    "fallback_used",
    "status_reserved_bit",
)

# The unit that owns each hook net, as the first level of its flattened name
HOOK_UNITS = {
    "step_enable": "u_elim",
    "unpivoted_syndrome_zero": "u_elim",
    "fallback_used": "u_assemble",
    "status_reserved_bit": "u_regs",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CONNECTION = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\s*\d+\s*\])?)\s*\)")
DECLARATION = re.compile(r"^\s*(wire|input|output)\b[^;]*?(" + IDENTIFIER + r")\s*;", re.MULTILINE)


def plain_name(name):
    """Drop the escape and the trailing blank of an escaped identifier."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    return text


def find_hook(text, net, unit):
    """Return the declared name of the hook net and the pins on it."""
    wanted = f"{unit}.{net}"
    declared = set()
    for match in DECLARATION.finditer(text):
        name = plain_name(match.group(2))
        if name == wanted:
            declared.add(name)
    pins = []
    for match in CONNECTION.finditer(text):
        name = plain_name(match.group(2))
        if name == wanted:
            pins.append(match.group(1))
    return declared, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or placed netlist (Verilog)")
    arguments = parser.parse_args()

    try:
        text = read_netlist(arguments.netlist)
    except OSError as error:
        print(f"hook nets: cannot read {arguments.netlist}: {error}")
        return 1
    if "module bodkin_dec" not in text:
        print(f"hook nets: {arguments.netlist} holds no module bodkin_dec")
        return 1

    missing = []
    for net in HOOK_NETS:
        unit = HOOK_UNITS[net]
        declared, pins = find_hook(text, net, unit)

        # A hook net must be declared and still join a driver to a load
        if not declared:
            print(f"hook nets: {unit}.{net} is not in the netlist")
            missing.append(net)
        elif len(pins) < 2:
            print(f"hook nets: {unit}.{net} reaches {len(pins)} pin(s), so it has lost its driver or its loads")
            missing.append(net)
        else:
            print(f"hook nets: {unit}.{net} found on {len(pins)} pins")

    if missing:
        print(f"hook nets: FAIL, {len(missing)} of {len(HOOK_NETS)} missing")
        return 1
    print(f"hook nets: PASS, all {len(HOOK_NETS)} found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
