#!/usr/bin/env python3
# Held wiring for an ECO route

import argparse
import re
import sys
from pathlib import Path

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_widths(lef_path, units):
    widths = {}
    text = Path(lef_path).read_text()
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\b", text, re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = round(float(width.group(1)) * units)
    if not widths:
        raise DefError(f"{lef_path} gives no routing layer widths")
    return widths


def split_sections(path):
    """The DEF as lines, with the line ranges of its NETS and NONDEFAULTRULES sections."""
    lines = Path(path).read_text().splitlines(keepends=True)
    marks = {}
    for index, line in enumerate(lines):
        for section in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
            if line.startswith(section + " "):
                marks[section] = [index, None]
            elif line.startswith("END " + section) and section in marks:
                marks[section][1] = index
    for section in ("NETS", "SPECIALNETS"):
        if section not in marks or marks[section][1] is None:
            raise DefError(f"{path} has no complete {section} section")
    return lines, marks


def units_of(lines):
    for line in lines:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            return int(found.group(1))
    raise DefError("the DEF gives no UNITS DISTANCE MICRONS")


def rule_widths(lines, marks):
    rules = {}
    if "NONDEFAULTRULES" not in marks:
        return rules
    start, end = marks["NONDEFAULTRULES"]
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1]
            rules[current] = {}
        elif current and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[current][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def net_entries(lines, start, end):
    """Each net of a section as its name and its lines."""
    entries = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if current is None:
            if not line.strip():
                continue
            words = line.split()
            if words[:1] != ["-"] or len(words) < 2:
                raise DefError(f"line {index + 1}: expected a net, found '{line.strip()}'")
            current = (words[1], [line])
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise DefError(f"net {current[0]} is not closed")
    return entries


def held_net(name, body, widths, rules):
    """A routed net rewritten as a special net, with every shape kept."""
    text = " ".join(line.strip() for line in body)
    if text.endswith(";"):
        text = text[:-1]
    words = text.split()
    wiring_at = next((i for i in range(len(words) - 1) if words[i] == "+" and words[i + 1] in ROUTING), None)
    if wiring_at is None:
        return None
    head = words[:wiring_at]
    if "NONDEFAULTRULE" in head:
        rule = rules.get(head[head.index("NONDEFAULTRULE") + 1], {})
        at = head.index("NONDEFAULTRULE")
        head = head[:at - 1] + head[at + 1 + 1:]
    else:
        rule = {}
    wiring = words[wiring_at + 2:]
    if "+" in wiring:
        raise DefError(f"net {name}: an option after its wiring is not understood")

    # Each NEW element is one path, one via or one patch on a layer
    elements = []
    element = []
    for word in wiring:
        if word == "NEW":
            elements.append(element)
            element = []
        else:
            element.append(word)
    elements.append(element)

    paths = []
    rects = []
    for element in elements:
        if not element:
            raise DefError(f"net {name}: empty wiring element")
        layer = element[0]
        rest = element[1:]
        taper = False
        if rest[:1] == ["TAPER"]:
            taper = True
            rest = rest[1:]
        if layer not in widths:
            raise DefError(f"net {name}: '{layer}' is not a routing layer")
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        half = width // 2
        points = []
        index = 0
        tail = []
        while index < len(rest):
            if rest[index] == "(":
                close = rest.index(")", index)
                inner = rest[index + 1:close]
                if len(inner) not in (2, 3):
                    raise DefError(f"net {name}: point '{' '.join(inner)}' not understood")
                points.append(inner)
                index = close + 1
            elif rest[index] == "RECT":
                if not points or rest[index + 1] != "(" or rest[index + 6] != ")":
                    raise DefError(f"net {name}: patch not understood")
                x, y = int(points[-1][0]), int(points[-1][1])
                dx1, dy1, dx2, dy2 = (int(value) for value in rest[index + 2:index + 6])
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index += 7
            elif re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", rest[index]) and len(points) == 1 and index == len(rest) - 1:
                tail = [rest[index]]
                index += 1
            else:
                raise DefError(f"net {name}: '{rest[index]}' not understood")
        if tail:
            x, y = points[0][:2]
            paths.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
        elif len(points) >= 2:
            # Regular wires run half a width past their ends unless the point says otherwise
            rendered = " ".join(f"( {p[0]} {p[1]} {p[2] if len(p) == 3 else half} )" for p in points)
            paths.append(f"{layer} {width} {rendered}")
        elif not rects or len(points) != 1:
            raise DefError(f"net {name}: element '{' '.join(element)}' not understood")

    lines = ["    " + " ".join(head) + "\n"]
    if paths:
        lines.append("      + ROUTED " + paths[0] + "\n")
        lines.extend("      NEW " + path + "\n" for path in paths[1:])
    lines.extend("      " + rect + "\n" for rect in rects)
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def hold(arguments):
    lines, marks = split_sections(arguments.input)
    units = units_of(lines)
    widths = read_widths(arguments.lef, units)
    rules = rule_widths(lines, marks)
    free = set(Path(arguments.nets).read_text().split())
    print(f"hold_wiring: {len(free)} nets to route, read from {arguments.nets}")

    nets_start, nets_end = marks["NETS"]
    special_start, special_end = marks["SPECIALNETS"]
    kept = []
    held = []
    found = set()
    for name, body in net_entries(lines, nets_start, nets_end):
        if name in free:
            kept.append(body)
            found.add(name)
            continue
        rewritten = held_net(name, body, widths, rules)
        if rewritten is None:
            kept.append(body)
        else:
            held.append(rewritten)
    missing = free - found
    if missing:
        raise DefError(f"{len(missing)} nets to route are not in the DEF: {' '.join(sorted(missing)[:10])}")
    print(f"hold_wiring: {len(held)} routed nets held as special nets, {len(kept)} left as nets")

    specials = net_entries(lines, special_start, special_end)
    output = [f"# generated by scripts/hold_wiring.py hold from {arguments.input}\n"] + lines[:special_start]
    output.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    for _, body in specials:
        output.extend(body)
    for body in held:
        output.extend(body)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;\n")
    for body in kept:
        output.extend(body)
    output.extend(lines[nets_end:])
    Path(arguments.output).write_text("".join(output))
    print(f"hold_wiring: wrote {arguments.output}")


def splice(arguments):
    lines, marks = split_sections(arguments.input)
    routed_lines, routed_marks = split_sections(arguments.routed)
    nets = set(Path(arguments.nets).read_text().split())
    routed = {name: body for name, body in net_entries(routed_lines, *routed_marks["NETS"]) if name in nets}
    missing = nets - set(routed)
    if missing:
        raise DefError(f"{len(missing)} nets are not in the routed DEF: {' '.join(sorted(missing)[:10])}")
    unrouted = [name for name, body in routed.items() if not any("ROUTED" in line for line in body)]
    if unrouted:
        raise DefError(f"{len(unrouted)} nets have no wiring in the routed DEF: {' '.join(sorted(unrouted)[:10])}")

    start, end = marks["NETS"]
    output = [f"# generated by scripts/hold_wiring.py splice from {arguments.input} and {arguments.routed}\n"]
    output += lines[:start + 1]
    replaced = 0
    for name, body in net_entries(lines, start, end):
        if name in routed:
            output.extend(routed[name])
            replaced += 1
        else:
            output.extend(body)
    output.extend(lines[end:])
    if replaced != len(nets):
        raise DefError(f"{replaced} of {len(nets)} nets were found in {arguments.input}")
    Path(arguments.output).write_text("".join(output))
    print(f"hold_wiring: spliced {replaced} routed nets into {arguments.output}")


def violation_boxes(path, units):
    boxes = []
    text = Path(path).read_text()
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups())
        boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if text.count("violation type") != len(boxes):
        raise DefError(f"{path}: {text.count('violation type')} violations but {len(boxes)} boxes read")
    return boxes


def net_elements(body):
    """The points of each element of a net's wiring, enough to tell whether it passes a window."""
    text = " ".join(line.strip() for line in body)
    if "+ ROUTED" not in text:
        return []
    elements = []
    for element in text.split("+ ROUTED", 1)[1].split(" NEW "):
        points = []
        last = None
        for match in re.finditer(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", element):
            x, y = match.groups()
            if "RECT" in element and element.index("RECT") < match.start():
                break
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            last = point
        if points:
            elements.append(points)
    return elements


def release(arguments):
    lines, marks = split_sections(arguments.input)
    units = units_of(lines)
    boxes = violation_boxes(arguments.drc, units)
    free = set(Path(arguments.nets).read_text().split())
    margin = round(arguments.margin * units)
    windows = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in boxes]
    released = []
    for name, body in net_entries(lines, *marks["NETS"]):
        if name in free or not any("ROUTED" in line for line in body):
            continue
        if name.startswith("clk") or any("USE CLOCK" in line for line in body[:2]):
            continue
        # An element passes a window when the box of its points meets it
        for points in net_elements(body):
            x1 = min(x for x, _ in points)
            x2 = max(x for x, _ in points)
            y1 = min(y for _, y in points)
            y2 = max(y for _, y in points)
            if any(x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1 for wx1, wy1, wx2, wy2 in windows):
                released.append(name)
                break
    print(f"hold_wiring: {len(boxes)} violations, {len(released)} held nets within "
          f"{arguments.margin} um released: {' '.join(released)}")
    with open(arguments.nets, "a") as handle:
        handle.write("".join(f"{name}\n" for name in released))
    return len(released)


def main():
    parser = argparse.ArgumentParser(description="Hold a DEF's wiring while an ECO routes a few nets")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="make every routed net but the listed ones special")
    hold_parser.add_argument("--input", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF, for the layer widths")
    hold_parser.add_argument("--nets", required=True, help="file of the net names to route")
    hold_parser.add_argument("--output", required=True)
    splice_parser = commands.add_parser("splice", help="put the listed nets' routes into a DEF")
    splice_parser.add_argument("--input", required=True, help="DEF that gets the routes")
    splice_parser.add_argument("--routed", required=True, help="DEF in which the nets were routed")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--output", required=True)
    release_parser = commands.add_parser("release", help="add the held nets near route violations to the list")
    release_parser.add_argument("--input", required=True, help="DEF before the route")
    release_parser.add_argument("--drc", required=True, help="violation report of the route")
    release_parser.add_argument("--nets", required=True)
    release_parser.add_argument("--margin", type=float, default=0.5, help="reach around a violation in um")
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        elif arguments.command == "release":
            if release(arguments) == 0:
                print("hold_wiring: FAIL: no held net is near the violations")
                return 1
        else:
            splice(arguments)
    except (DefError, OSError, ValueError) as error:
        print(f"hold_wiring: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
