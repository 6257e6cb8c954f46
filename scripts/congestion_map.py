#!/usr/bin/env python3
"""Global route congestion map"""

import argparse
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np

LEF_DIRECTORY = "/opt/orfs/flow/platforms/asap7/lef"
MACRO_PREFIXES = ("fakeram", "fakeregfile")
# Each layer has its pitch in um, whether it runs horizontally, and its usable share.
# M7 keeps one track in three for the top level.
LAYERS = {"M2": (0.039, True, 1.0), "M3": (0.036, False, 1.0), "M4": (0.048, True, 1.0),
          "M5": (0.048, False, 1.0), "M6": (0.064, True, 1.0), "M7": (0.064, False, 2.0 / 3.0)}
MACRO_BLOCKED = ("M2", "M3", "M4")
ROUTER_RESERVE = 0.25
HOT_UTILIZATION = 0.9
# colour ramp stops
RAMP = [(0.0, (0, 0, 110)), (0.5, (0, 170, 60)), (0.8, (250, 220, 0)), (1.0, (220, 0, 0))]
LEGEND_TOP = 1.2
LEGEND_LABELS = (0.0, 0.2, 0.4, 0.6, 0.8, 1.0, 1.2)
LEGEND_NAME = "utilization"
FONT_SCALE = 3
# 5 x 7 glyphs for the legend, one string a row
FONT = {
    "0": (".###.", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    ".": ("..", "..", "..", "..", "..", "##", "##"),
    "a": (".....", ".....", ".###.", "....#", ".####", "#...#", ".####"),
    "i": (".#.", "...", "##.", ".#.", ".#.", ".#.", "###"),
    "l": ("##.", ".#.", ".#.", ".#.", ".#.", ".#.", "###"),
    "n": (".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "t": (".#...", ".#...", "####.", ".#...", ".#...", ".#..#", "..##."),
    "u": (".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"),
    "z": (".....", ".....", "#####", "...#.", "..#..", ".#...", "#####"),
}


def log(message):
    print(f"congestion map: {message}", flush=True)


def fail(message):
    sys.exit(f"congestion map: error: {message}")


def place_macro(words, units, lef_directory, sizes):
    places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
    if not places:
        return None
    master, index = words[2], places[0]
    if master not in sizes:
        lef = Path(lef_directory) / f"{master}.lef"
        try:
            found = [line.split() for line in lef.read_text(errors="replace").splitlines() if "SIZE" in line]
            sizes[master] = (float(found[0][1]), float(found[0][3]))
        except OSError as error:
            fail(f"cannot read {lef} for macro {master}: {error.strerror}")
        except (IndexError, ValueError):
            fail(f"{lef} has no readable SIZE line")
    width, height = sizes[master]
    if words[index + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
    return (words[1], x, y, x + width, y + height)


def read_def(path, lef_directory):
    units, die, rows, macros, sizes = 1000, [], [], [], {}
    in_components, pending = False, None
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "ROW" and len(words) >= 13:
                    rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
                elif words[0] == "COMPONENTS":
                    in_components = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif in_components:
                    if words[0] == "-" and len(words) >= 3:
                        pending = words if words[2].startswith(MACRO_PREFIXES) else None
                    elif pending is not None:
                        pending = pending + words
                    if pending is not None and pending[-1] == ";":
                        macro = place_macro(pending, units, lef_directory, sizes)
                        if macro is None:
                            log(f"warning: macro {pending[1]} is not placed and is left out")
                        else:
                            macros.append(macro)
                        pending = None
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    # check die area
    if len(die) < 4:
        fail(f"DEF {path} has no DIEAREA")
    die = (min(die[0::2]) / units, min(die[1::2]) / units, max(die[0::2]) / units, max(die[1::2]) / units)
    # take core from rows
    # A row gives only its origin, so the top row is taken to be one row pitch high.
    core, starts = die, sorted({row[1] for row in rows})
    if len(starts) > 1:
        pitch = min(high - low for low, high in zip(starts, starts[1:]))
        core = (min(row[0] for row in rows) / units, starts[0] / units,
                max(row[2] for row in rows) / units, (starts[-1] + pitch) / units)
    return units, die, core, macros


def unique_boxes(found):
    # The router gives a box for every gcell of a segment as well as one for the whole segment, so
    # drop each box that another box of the same net and layer contains.
    if len(found) == 1:
        return list(found[0])
    array = np.array(sorted(set(found), key=lambda box: (box[2] - box[0]) * (box[3] - box[1])))
    kept = []
    for index, box in enumerate(array):
        larger = array[index + 1:]
        inside = (larger[:, 0] <= box[0]) & (larger[:, 1] <= box[1]) & (larger[:, 2] >= box[2]) & (larger[:, 3] >= box[3])
        if not inside.any():
            kept.extend(int(value) for value in box)
    return kept


def read_guide(path, units):
    boxes, net_boxes, nets, state, number = {}, {}, 0, "name", 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if state == "name" and len(words) == 1 and words[0] not in ("(", ")"):
                    nets, state = nets + 1, "open"
                elif state == "open" and words == ["("]:
                    state = "boxes"
                elif state == "boxes" and words == [")"]:
                    for layer, found in net_boxes.items():
                        boxes.setdefault(layer, []).extend(unique_boxes(found))
                    net_boxes, state = {}, "name"
                elif state == "boxes" and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                    if x1 <= x0 or y1 <= y0:
                        fail(f"{path} line {number}: box has no area: {line.strip()}")
                    net_boxes.setdefault(words[4], []).append((x0, y0, x1, y1))
                else:
                    fail(f"{path} line {number}: cannot parse {line.strip()!r}")
    except OSError as error:
        fail(f"cannot read guide file {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"guide file {path} is not text (line {number + 1})")
    if state != "name":
        fail(f"{path} ends inside a net at line {number}")
    if nets == 0:
        fail(f"guide file {path} holds no nets")
    return nets, {layer: np.array(values, dtype=float).reshape(-1, 4) / units for layer, values in boxes.items()}


def parse_region(text, die):
    name, _, numbers = text.partition("=")
    try:
        x0, y0, x1, y1 = (float(value) for value in numbers.split(","))
    except ValueError:
        fail(f"region {text!r} is not NAME=x0,y0,x1,y1 in um")
    if not name or x1 <= x0 or y1 <= y0:
        fail(f"region {text!r} needs a name and x0 < x1, y0 < y1")
    if x0 < die[0] - 1e-6 or y0 < die[1] - 1e-6 or x1 > die[2] + 1e-6 or y1 > die[3] + 1e-6:
        fail(f"region {text!r} is outside the die " + ",".join(f"{value:g}" for value in die))
    return name, (x0, y0, x1, y1)


def tile_edges(low, high, size):
    count = max(1, int(round((high - low) / size)))
    return np.append(low + size * np.arange(count), high)


def overlaps(lows, highs, edges):
    return np.clip(np.minimum(highs[:, None], edges[1:]) - np.maximum(lows[:, None], edges[:-1]), 0, None)


def routed_length(boxes, horizontal, x_edges, y_edges, chunk=200_000):
    # A box is one track wide; where it crosses a tile edge across its direction, each tile gets its share.
    total = np.zeros((len(y_edges) - 1, len(x_edges) - 1))
    for start in range(0, len(boxes), chunk):
        x0, y0, x1, y1 = boxes[start:start + chunk].T
        along_x, along_y = overlaps(x0, x1, x_edges), overlaps(y0, y1, y_edges)
        if horizontal:
            along_y /= (y1 - y0)[:, None]
        else:
            along_x /= (x1 - x0)[:, None]
        total += along_y.T @ along_x
    return total


def congestion(boxes, macros, x_edges, y_edges):
    # Demand and capacity are both track length in um, keyed by horizontal.
    area = np.outer(np.diff(y_edges), np.diff(x_edges))
    # sum macro cover
    covered = np.zeros_like(area)
    if macros:
        outline = np.array([macro[1:] for macro in macros])
        covered = overlaps(outline[:, 1], outline[:, 3], y_edges).T @ overlaps(outline[:, 0], outline[:, 2], x_edges)
    demand = {True: np.zeros_like(area), False: np.zeros_like(area)}
    capacity = {True: np.zeros_like(area), False: np.zeros_like(area)}
    # add layer by layer
    for layer, (pitch, horizontal, share) in LAYERS.items():
        if layer in boxes:
            demand[horizontal] += routed_length(boxes[layer], horizontal, x_edges, y_edges)
        open_area = np.clip(area - covered, 0, None) if layer in MACRO_BLOCKED else area
        capacity[horizontal] += open_area * (1 - ROUTER_RESERVE) * share / pitch
    return demand, capacity


def utilization(demand, capacity):
    return np.divide(demand, capacity, out=np.where(demand > 0, np.inf, 0.0), where=capacity > 0)


def colour(values):
    stops = [stop for stop, _ in RAMP]
    channels = [np.interp(values, stops, [fill[part] for _, fill in RAMP]) for part in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_box(image, box, die, scale, fill, width):
    left, top = max(int((box[0] - die[0]) * scale), 0), max(int((die[3] - box[3]) * scale), 0)
    right = min(int(np.ceil((box[2] - die[0]) * scale)), image.shape[1])
    bottom = min(int(np.ceil((die[3] - box[1]) * scale)), image.shape[0])
    image[top:top + width, left:right] = fill
    image[bottom - width:bottom, left:right] = fill
    image[top:bottom, left:left + width] = fill
    image[top:bottom, right - width:right] = fill


def write_png(path, image, title):
    height, width, _ = image.shape
    raw = np.hstack([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    text = chunk(b"tEXt", b"Title\0" + title.encode("latin-1", "replace")) if title else b""
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                           + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def text_mask(text, scale):
    columns = []
    for index, character in enumerate(text):
        if index:
            columns.append(np.zeros((7, 1), bool))
        columns.append(np.array([[pixel == "#" for pixel in row] for row in FONT[character]]))
    return np.kron(np.hstack(columns), np.ones((scale, scale), bool))


def draw_text(image, text, top, centre, fill):
    mask = text_mask(text, FONT_SCALE)
    left = int(min(max(centre - mask.shape[1] / 2, 0), image.shape[1] - mask.shape[1]))
    image[top:top + mask.shape[0], left:left + mask.shape[1]][mask] = fill


def draw_legend(width):
    glyph_height = 7 * FONT_SCALE
    label_top = 27
    name_top = label_top + glyph_height + 2 * FONT_SCALE
    legend = np.zeros((name_top + glyph_height + 6, width, 3), np.uint8)
    legend[6:18] = colour(np.linspace(0, LEGEND_TOP, width))[None]

    # mark every 0.1
    for step in range(int(round(LEGEND_TOP * 10)) + 1):
        legend[18:21, int(step / 10 / LEGEND_TOP * (width - 1))] = 255

    # label the scale
    for tick in LEGEND_LABELS:
        x = int(tick / LEGEND_TOP * (width - 1))
        legend[18:24, x] = 255
        draw_text(legend, f"{tick:.1f}", label_top, x, 255)
    draw_text(legend, LEGEND_NAME, name_top, width / 2, 255)
    return legend


def draw_map(path, hottest, x_edges, y_edges, die, macros, title):
    scale = 800 / (die[2] - die[0])
    width, height = 800, int(round((die[3] - die[1]) * scale))
    # map pixels north up
    columns = np.searchsorted(x_edges, die[0] + (np.arange(width) + 0.5) / scale, "right") - 1
    rows = np.searchsorted(y_edges, die[3] - (np.arange(height) + 0.5) / scale, "right") - 1
    image = colour(hottest)[np.clip(rows, 0, len(y_edges) - 2)[:, None], np.clip(columns, 0, len(x_edges) - 2)]
    # outline macros and die
    for macro in macros:
        draw_box(image, macro[1:], die, scale, (255, 255, 255), 2)
    draw_box(image, die, die, scale, (200, 200, 200), 1)
    # add legend strip and scale
    legend = draw_legend(width)
    write_png(path, np.vstack([image, legend]), title)
    log(f"wrote {path} ({width} x {height + len(legend)} px)")
    print(f"legend: colour is max(H, V) utilization per tile; 0 dark blue, 0.5 green, 0.8 yellow, 1.0 and above "
          f"red; the strip below the map runs from 0 to {LEGEND_TOP}, ticked every 0.1 and labelled at "
          f"{', '.join(f'{tick:.1f}' for tick in LEGEND_LABELS)}; "
          f"white boxes are macros, the grey line is the die")


def main():
    parser = argparse.ArgumentParser(description="Routing congestion map from global route guides")
    parser.add_argument("--guide", required=True, help="route.guide written at global route")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--out", required=True, help="PNG heat map to write")
    parser.add_argument("--title", default="", help="title printed and stored in the PNG")
    parser.add_argument("--region", action="append", default=[], help="NAME=x0,y0,x1,y1 in um, repeatable")
    parser.add_argument("--bin", type=float, default=5.0, help="tile size in um")
    parser.add_argument("--lef-directory", default=LEF_DIRECTORY, help="directory of macro LEF files")
    args = parser.parse_args()
    # check arguments
    if args.bin <= 0:
        fail("--bin must be positive")
    started = time.time()
    if args.title:
        log(args.title)

    # read layout and guides
    units, die, core, macros = read_def(args.def_path, args.lef_directory)
    log(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(macros)} macros")
    regions = [parse_region(text, die) for text in args.region] + [("whole core", core)]
    nets, boxes = read_guide(args.guide, units)
    log(f"read {nets:,} nets, {sum(map(len, boxes.values())) / 1e6:.2f}M guide boxes")

    # report length per layer
    total = 0.0
    for layer in sorted(boxes):
        if layer not in LAYERS:
            log(f"{layer}: {len(boxes[layer]):,} boxes, left out of the demand")
            continue
        x0, y0, x1, y1 = boxes[layer].T
        length = float(np.sum(x1 - x0 if LAYERS[layer][1] else y1 - y0))
        total += length
        log(f"{layer}: {len(boxes[layer]):,} boxes, {length:,.0f} um")
    log(f"total guide length M2-M7: {total:,.0f} um")

    # bin into tiles
    x_edges, y_edges = tile_edges(die[0], die[2], args.bin), tile_edges(die[1], die[3], args.bin)
    demand, capacity = congestion(boxes, macros, x_edges, y_edges)
    hottest = np.maximum(utilization(demand[True], capacity[True]), utilization(demand[False], capacity[False]))
    log(f"binned into {len(x_edges) - 1} x {len(y_edges) - 1} tiles of {args.bin:g} um")

    # print region table
    # The means are region demand over region capacity; p95 and the hot share use the tiles centred inside.
    centre_x, centre_y = (x_edges[1:] + x_edges[:-1]) / 2, (y_edges[1:] + y_edges[:-1]) / 2
    print(f"{'region':<18} {'area um2':>10} {'mean H':>7} {'mean V':>7} {'p95':>6} {'>0.9':>6} {'demand um':>11}")
    for name, (x0, y0, x1, y1) in regions:
        region_demand, region_capacity = congestion(boxes, macros, np.array([x0, x1]), np.array([y0, y1]))
        mean_h = utilization(region_demand[True], region_capacity[True]).item()
        mean_v = utilization(region_demand[False], region_capacity[False]).item()
        inside = hottest[np.ix_((centre_y > y0) & (centre_y < y1), (centre_x > x0) & (centre_x < x1))]
        percentile = f"{np.percentile(inside, 95):6.2f}" if inside.size else f"{'-':>6}"
        hot_share = f"{100 * np.mean(inside > HOT_UTILIZATION):5.1f}%" if inside.size else f"{'-':>6}"
        routed = (region_demand[True] + region_demand[False]).item()
        print(f"{name:<18} {(x1 - x0) * (y1 - y0):>10,.0f} {mean_h:7.2f} {mean_v:7.2f} "
              f"{percentile} {hot_share} {routed:>11,.0f}")

    draw_map(args.out, hottest, x_edges, y_edges, die, macros, args.title)
    log(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
