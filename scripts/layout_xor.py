#!/usr/bin/env python3
# Layout XOR of two steppings

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    db = None

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
UPPER = re.compile(r"(M[2-9]|V[1-9])", re.I)
RDB_LIMIT = 1000


class XorError(Exception):
    pass


def log(message):
    print(f"layout_xor: {message}", flush=True)


# Layer names

def read_lyp(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the layer properties {path}: {error}") from None
    count = 0
    for node in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source") or "")
        # The platform's names repeat the numbers ahead of the name (1 / 0  well drawing)
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))].append(name)
            count += 1
    return count


def read_lyt(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the technology {path}: {error}") from None
    count = 0
    for node in root.iter("lefdef"):
        for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", node.findtext("layer-map") or ""):
            names[(int(entry[1]), int(entry[2]))].append(entry[0].strip())
            count += 1
    return count


def read_extra(specs, names):
    for spec in specs:
        found = re.fullmatch(r"(\d+)/(\d+)=(\S.*)", spec)
        if not found:
            raise XorError(f"--name '{spec}' is not LAYER/DATATYPE=NAME")
        names[(int(found.group(1)), int(found.group(2)))].append(found.group(3).strip())


def is_upper(names):
    # A layer counts as above M1 only when every name that the maps give it is a via or metal above M1
    stems = [re.split(r"[\s.]", name)[0] for name in names]
    return bool(stems) and all(UPPER.fullmatch(stem) for stem in stems)


# Layout reading

def read_layout(label, path, top):
    if not os.path.isfile(path):
        raise XorError(f"{label}: no file at {path}")
    layout = db.Layout()
    started = time.time()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"{label}: cannot read {path}: {str(error).splitlines()[0]}") from None
    cell = layout.cell(top)
    if cell is None:
        tops = ", ".join(sorted(c.name for c in layout.top_cells())) or "none"
        raise XorError(f"{label}: {path} has no cell {top} (top cells: {tops})")
    others = sorted(c.name for c in layout.top_cells() if c.cell_index() != cell.cell_index())
    if others:
        log(f"{label}: top cells other than {top} are not compared: {', '.join(others)}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    log(f"{label}: read {path} in {time.time() - started:.1f} s, {layout.cells()} cells, "
        f"{plural(len(layers), 'layer')} with shapes")
    return layout, cell, layers


# Comparison

def polygon_iterator(cell, index, frame):
    iterator = cell.begin_shapes_rec_overlapping(index, frame)
    iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    return iterator


def xor_polygons(side_a, side_b, key, frame, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = side_a[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.frame = frame.to_dtype(side_a[0].dbu)
    for name, (_, cell, layers) in (("a", side_a), ("b", side_b)):
        if key in layers:
            processor.input(name, polygon_iterator(cell, layers[key], frame))
        else:
            processor.input(name, db.Region())
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    # Join the pieces that the tiles cut apart before they are counted
    result.merge()
    return result


def texts(side, key, frame):
    _, cell, layers = side
    found = collections.Counter()
    if key not in layers:
        return found
    iterator = cell.begin_shapes_rec_touching(layers[key], frame)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        point = text.position()
        if frame.contains(point):
            found[(text.string, point.x, point.y)] += 1
        iterator.next()
    return found


def compare(side_a, side_b, names, frame, threads, tile):
    dbu = side_a[0].dbu
    rows = []
    for key in sorted(set(side_a[2]) | set(side_b[2])):
        started = time.time()
        region = xor_polygons(side_a, side_b, key, frame, threads, tile)
        texts_a = texts(side_a, key, frame)
        texts_b = texts(side_b, key, frame)
        only_a = texts_a - texts_b
        only_b = texts_b - texts_a
        row = {
            "key": key,
            "name": names[key][0] if key in names else "unnamed",
            "named": key in names,
            "upper": is_upper(names.get(key, [])),
            "in_a": key in side_a[2],
            "in_b": key in side_b[2],
            "area": region.area() * dbu * dbu,
            "shapes": region.count(),
            "texts": sum(only_a.values()) + sum(only_b.values()),
            "region": region,
            "text_a": only_a,
            "text_b": only_b,
        }
        row["differs"] = bool(row["shapes"] or row["texts"] or row["in_a"] != row["in_b"])
        rows.append(row)
        log(f"{key[0]}/{key[1]} {row['name']}: {describe(row)} ({time.time() - started:.1f} s)")
    return rows


# Report

def presence(row):
    if row["in_a"] and row["in_b"]:
        return "both"
    return "A only" if row["in_a"] else "B only"


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def describe(row):
    return (f"{row['area']:.6f} um2, {plural(row['shapes'], 'shape')}, {plural(row['texts'], 'text')}, "
            f"{presence(row)}")


def scope(args):
    return f" in window {args.window}" if args.window else ""


def result_word(row):
    if not row["named"]:
        return "UNNAMED"
    if not row["differs"]:
        return "same"
    return "changed" if row["upper"] else "DIFFERS"


def write_report(path, args, rows, frame, dbu, elapsed, failures):
    lines = [f"Layout XOR of {args.top}, generated by scripts/layout_xor.py", "",
             f"A: {os.path.abspath(args.a)}", f"B: {os.path.abspath(args.b)}",
             f"Database unit: {dbu:g} um",
             f"Window: {frame.to_dtype(dbu)} um" + (" (whole die)" if not args.window else ""),
             f"Threads: {args.threads}, tile {args.tile:g} um, run time {elapsed:.1f} s", ""]
    heading = (f"{'Layer':<9} {'Name':<20} {'Present':<8} {'XOR area um2':>14} "
               f"{'XOR shapes':>11} {'Texts':>6}  Result")
    for title, upper in (("Base layers through M1 (must match)", False), ("Layers above M1", True)):
        lines += [title, "", heading, "-" * len(heading)]
        for row in rows:
            if row["upper"] != upper:
                continue
            lines.append(f"{row['key'][0]:>3}/{row['key'][1]:<5} {row['name'][:20]:<20} "
                         f"{presence(row):<8} {row['area']:>14.6f} "
                         f"{row['shapes']:>11} {row['texts']:>6}  {result_word(row)}")
        lines.append("")
    changed = [row for row in rows if row["upper"] and row["differs"]]
    lines.append("Summary")
    lines.append("")
    if changed:
        total = sum(row["area"] for row in changed)
        lines.append(f"{plural(len(changed), 'layer')} above M1 changed, {total:.6f} um2 of XOR in all:")
        for row in changed:
            lines.append(f"  {row['key'][0]}/{row['key'][1]} {row['name']}: {describe(row)}")
    else:
        lines.append("No layer above M1 changed.")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    if not failures:
        base = sum(1 for row in rows if not row["upper"])
        lines.append(f"PASS layout XOR through M1{scope(args)}: {plural(base, 'base layer')} identical")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rdb(path, args, rows, dbu):
    database = rdb.ReportDatabase("Layout XOR through M1")
    database.generator = "scripts/layout_xor.py"
    database.original_file = os.path.abspath(args.a)
    database.top_cell_name = args.top
    cell = database.create_cell(args.top)
    scale = db.CplxTrans(dbu)
    for row in rows:
        if row["upper"] or not row["differs"]:
            continue
        category = database.create_category(f"{row['key'][0]}/{row['key'][1]} {row['name']}")
        polygons = list(row["region"].each())[:RDB_LIMIT]
        for polygon in polygons:
            item = database.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(polygon.transformed(scale))
        for side, found in (("A", row["text_a"]), ("B", row["text_b"])):
            for string, x, y in list(found)[:RDB_LIMIT]:
                item = database.create_item(cell.rdb_id(), category.rdb_id())
                item.add_value(f"text in {side} only")
                item.add_value(db.DText(string, x * dbu, y * dbu))
    database.save(path)


def parse_window(text):
    found = re.fullmatch(r"\s*(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)\s*", text)
    if not found:
        raise XorError(f"--window '{text}' is not X1,Y1,X2,Y2 in um")
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    if x2 <= x1 or y2 <= y1:
        raise XorError(f"--window '{text}' is empty")
    return db.DBox(x1, y1, x2, y2)


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer and fails on any "
                                                 "difference through M1")
    parser.add_argument("a", help="GDS of the first stepping (A)")
    parser.add_argument("b", help="GDS of the second stepping (B)")
    parser.add_argument("--top", default="bodkin_dec", help="top cell (default bodkin_dec)")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--rdb", help="KLayout report database of the differences through M1")
    parser.add_argument("--lyp", default=os.path.join(PLATFORM, "asap7.lyp"), help="layer properties")
    parser.add_argument("--lyt", default=os.path.join(PLATFORM, "asap7.lyt"),
                        help="technology, for the LEF/DEF layer map")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                        help="name a layer that neither map names")
    parser.add_argument("--window", help="compare only X1,Y1,X2,Y2 (um)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    args = parser.parse_args()
    started = time.time()

    try:
        if db is None:
            raise XorError("this Python has no klayout module (run it with $PYTHON_EXE)")

        # Read the layer names
        names = collections.defaultdict(list)
        log(f"{read_lyp(args.lyp, names)} names from {args.lyp}")
        log(f"{read_lyt(args.lyt, names)} names from the LEF/DEF map of {args.lyt}")
        read_extra(args.name, names)
        names = dict(names)

        # Read both layouts
        side_a = read_layout("A", args.a, args.top)
        side_b = read_layout("B", args.b, args.top)
        dbu = side_a[0].dbu
        if abs(side_b[0].dbu - dbu) > 1e-12:
            raise XorError(f"database units differ: A {dbu:g} um, B {side_b[0].dbu:g} um")
        if args.window:
            frame = parse_window(args.window).to_itype(dbu)
        else:
            # Widen the die a little, so that texts on its edge and a die of texts alone stay inside
            frame = (side_a[1].bbox() + side_b[1].bbox()).enlarged(10, 10)
        log(f"comparing {frame.to_dtype(dbu)} um on {args.threads} threads")

        rows = compare(side_a, side_b, names, frame, args.threads, args.tile)
    except XorError as error:
        print(f"FAIL setup: {error}", flush=True)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(f"Layout XOR of {args.top}, generated by scripts/layout_xor.py\n\nFAIL setup: {error}\n")
        return 1
    elapsed = time.time() - started

    # Judge the layers
    failures = []
    unnamed = [row for row in rows if not row["named"]]
    if unnamed:
        failures.append("layers that no map names: " + ", ".join(f"{r['key'][0]}/{r['key'][1]}" for r in unnamed))
    base = [row for row in rows if row["named"] and not row["upper"] and row["differs"]]
    if base:
        failures.append("layers through M1 differ: " + ", ".join(
            f"{r['key'][0]}/{r['key'][1]} {r['name']} ({describe(r)})" for r in base))
    changed = [row for row in rows if row["upper"] and row["differs"]]
    for row in changed:
        log(f"above M1: {row['key'][0]}/{row['key'][1]} {row['name']} changed ({describe(row)})")
    if args.report:
        write_report(args.report, args, rows, frame, dbu, elapsed, failures)
        log(f"report written to {args.report}")
    if args.rdb:
        write_rdb(args.rdb, args, rows, dbu)
        log(f"differences through M1 written to {args.rdb}")
    log(f"{plural(len(rows), 'layer')} compared in {elapsed:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    if failures:
        return 1
    base = sum(1 for row in rows if not row["upper"])
    print(f"PASS layout XOR through M1{scope(args)}: {plural(base, 'base layer')} identical, "
          f"{plural(len(changed), 'layer')} above M1 changed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
