#!/usr/bin/env python3
# Latest clock arrival at the flops against the figure listed for the latency miss

import argparse
import re
import sys
from pathlib import Path

# Lines of the flow's clock tree report at one corner
SPREAD = re.compile(r"^(?P<clock>\S+) flops, late: (?P<pins>\d+) pins, (?P<low>-?\d+\.\d) to "
                    r"(?P<high>-?\d+\.\d) ps, mean (?P<mean>-?\d+\.\d), skew (?P<skew>-?\d+\.\d)$")
OVER_AIM = re.compile(r"^(?P<clock>\S+) flops, late over the (?P<aim>\d+) ps aim: (?P<count>\d+)$")


class ReportError(Exception):
    pass


def read_report(path, clock):
    """Give the latest late arrival, the count over the aim and the aim of one clock's flops."""
    if not path.is_file():
        raise ReportError(f"no report at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "Clock tree report":
        raise ReportError(f"{path} does not start with the clock tree report's title")
    spreads = []
    over = []
    for number, line in enumerate(lines, 1):
        if line.startswith(f"{clock} flops, late: "):
            match = SPREAD.match(line)
            if match is None:
                raise ReportError(f"line {number}: unparsed line: '{line}'")
            spreads.append(match)
        elif line.startswith(f"{clock} flops, late over "):
            match = OVER_AIM.match(line)
            if match is None:
                raise ReportError(f"line {number}: unparsed line: '{line}'")
            over.append(match)
    if len(spreads) != 1:
        raise ReportError(f"the report must give one late spread of the {clock} flops, found {len(spreads)}")
    if len(over) != 1:
        raise ReportError(f"the report must give one count of {clock} flops over the aim, found {len(over)}")
    spread = spreads[0]
    if int(spread["pins"]) == 0:
        raise ReportError(f"the report gives no {clock} flops")
    return float(spread["high"]), int(over[0]["count"]), int(over[0]["aim"]), int(spread["pins"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="clock tree report at the slow corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--latest-ps", type=float, required=True,
                        help="latest arrival at the flops listed for the level's latency miss")
    parser.add_argument("--over-aim", type=int,
                        help="count of flops over the aim listed for the level's latency miss")
    args = parser.parse_args()

    try:
        latest, count, aim, pins = read_report(args.report, args.clock)
    except ReportError as error:
        print(f"FAIL clock latency: {error}")
        return 1

    failed = 0
    # The report rounds to 0.1 ps, as the listed figures do
    verdict = "ok" if latest <= args.latest_ps else "FAIL"
    failed += verdict != "ok"
    print(f"clock latency: latest of {pins} {args.clock} flops at {latest:.1f} ps, listed {args.latest_ps:.1f} ps  "
          f"{verdict}")
    if args.over_aim is not None:
        verdict = "ok" if count <= args.over_aim else "FAIL"
        failed += verdict != "ok"
        print(f"clock latency: {count} {args.clock} flops over the {aim} ps aim, listed {args.over_aim}  {verdict}")
    else:
        print(f"clock latency: {count} {args.clock} flops over the {aim} ps aim (no count listed)")
    print(f"{'PASS' if failed == 0 else 'FAIL'} clock latency: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
