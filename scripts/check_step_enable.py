#!/usr/bin/env python3
# Setup reserve check on step_enable

import argparse
import re
import sys
from pathlib import Path

RULE = re.compile(r"^-{20,}$")
HEADER = re.compile(r"^Endpoint\s+Through\s+Overall\s+Startpoint$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def slack_value(text, line_number):
    if text == "unconstrained":
        return None
    if not NUMBER.match(text):
        raise ReportError(f"line {line_number}: '{text}' is not a slack")
    return float(text)


def parse_report(path):
    if not path.is_file():
        raise ReportError(f"no report at {path}")
    lines = path.read_text().splitlines()

    # Check the unit before any number is read
    units = [line.split()[2] for line in lines if line.startswith("Time unit")]
    if units != ["ps"]:
        raise ReportError(f"the report must give one time unit of ps, found {units or 'none'}")
    clocks = [line.split(None, 1)[1] for line in lines if line.startswith("Clock ")]

    # Find the slack table between its two rules
    header = next((number for number, line in enumerate(lines) if HEADER.match(line.strip())), None)
    if header is None:
        raise ReportError("the report has no slack table")
    if header + 1 >= len(lines) or not RULE.match(lines[header + 1].strip()):
        raise ReportError(f"line {header + 2}: the table header is not followed by a rule")

    # Read each row, and refuse any line that is not one
    rows = []
    closed = None
    for number in range(header + 2, len(lines)):
        line = lines[number].strip()
        if RULE.match(line):
            closed = number
            break
        fields = line.split()
        if len(fields) != 4:
            raise ReportError(f"line {number + 1}: unparsed line in the slack table: '{line}'")
        endpoint, through, overall, startpoint = fields
        rows.append({
            "endpoint": endpoint,
            "through": slack_value(through, number + 1),
            "overall": slack_value(overall, number + 1),
            "startpoint": startpoint,
        })
    if closed is None:
        raise ReportError("the slack table is not closed, so the report is truncated")

    # Check the totals against the rows
    totals = {}
    for line in lines[closed + 1:]:
        match = re.match(r"^(Endpoints|Worst slack)\s+(\S+)$", line.strip())
        if match:
            totals[match.group(1)] = match.group(2)
    if "Endpoints" not in totals or "Worst slack" not in totals:
        raise ReportError("the totals after the slack table are missing, so the report is truncated")
    if int(totals["Endpoints"]) != len(rows):
        raise ReportError(f"the report counts {totals['Endpoints']} endpoints but lists {len(rows)}")
    if not rows:
        raise ReportError("the report lists no endpoints")
    constrained = [row["through"] for row in rows if row["through"] is not None]
    if constrained and abs(float(totals["Worst slack"]) - min(constrained)) > 0.05:
        raise ReportError(
            f"the worst slack {totals['Worst slack']} differs from the table's {min(constrained):.1f}")
    return clocks, rows


def main():
    parser = argparse.ArgumentParser(description="Check the setup reserve through step_enable")
    parser.add_argument("--report", required=True, type=Path, help="step_enable timing report")
    parser.add_argument("--reserve", type=float, default=100.0, help="setup reserve in ps")
    arguments = parser.parse_args()

    print(f"Reading {arguments.report}")
    try:
        clocks, rows = parse_report(arguments.report)
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    # Summarize the endpoints, worst first
    for clock in clocks:
        print(f"Clock {clock}")
    unconstrained = [row for row in rows if row["through"] is None]
    constrained = sorted((row for row in rows if row["through"] is not None),
                         key=lambda row: row["through"])
    print(f"Endpoints reached by step_enable: {len(rows)} ({len(unconstrained)} unconstrained)")
    if constrained:
        print(f"Worst slack through step_enable: {constrained[0]['through']:.1f} ps")
        print("Worst endpoints (through, overall, startpoint):")
        for row in constrained[:5]:
            print(f"  {row['endpoint']:<48} {row['through']:8.1f} {row['overall']:8.1f}  "
                  f"{row['startpoint']}")

    # Judge every endpoint against the reserve
    short = [row for row in constrained if row["through"] < arguments.reserve]
    for row in unconstrained:
        print(f"FAIL: {row['endpoint']} has no constrained path through step_enable")
    for row in short:
        print(f"FAIL: {row['endpoint']} has {row['through']:.1f} ps, "
              f"under the {arguments.reserve:.0f} ps reserve")
    if unconstrained or short:
        print(f"FAIL: {len(short) + len(unconstrained)} of {len(rows)} endpoints miss the reserve")
        return 1
    print(f"PASS: every endpoint keeps the {arguments.reserve:.0f} ps reserve")
    return 0


if __name__ == "__main__":
    sys.exit(main())
