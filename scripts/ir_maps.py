#!/usr/bin/env python3
import argparse
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SCAN_FLOP = re.compile(r"^SDFH")
SLICE = "iqc_slice"
SRAM = "fakeram7_64x256"
TOP = "carpo_iqc"
SLICES_PER_GROUP = 2
GROUPS = 4
PANEL_WIDTH = {TOP: 760, SLICE: 170}
CLUSTER_TILE_UM = {TOP: 10.0, SLICE: 5.0}
SPOT_SEPARATION_UM = {TOP: 25.0, SLICE: 10.0}
SPOTS = 3

# PALETTE
LEVELS = 64
BACKGROUND, WHITE, BLACK, MACRO_EDGE = range(LEVELS, LEVELS + 4)
GROUP_COLOURS = [(255, 255, 255), (255, 0, 255), (255, 140, 0), (230, 20, 20)]
GROUP_INDEX = LEVELS + 4
RAMP = [(48, 18, 59), (50, 100, 200), (30, 180, 160), (150, 215, 60), (250, 230, 40), (240, 90, 20)]


class Unreadable(Exception):
    pass


def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        colours.append(tuple(round(a + (b - a) * share) for a, b in zip(RAMP[low], RAMP[low + 1])))
    colours += [(200, 200, 200), (255, 255, 255), (0, 0, 0), (90, 90, 90)] + GROUP_COLOURS
    return bytes(channel for colour in colours for channel in colour)


# FONT
# 5 x 7 glyphs, one row a number, most significant of five bits on the left
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "m": (0, 0, 26, 21, 21, 17, 17),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8), ":": (0, 12, 12, 0, 12, 12, 0),
    "-": (0, 0, 0, 31, 0, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), "%": (24, 25, 2, 4, 8, 19, 3), "/": (0, 1, 2, 4, 8, 16, 0),
    "=": (0, 0, 31, 0, 31, 0, 0), "+": (0, 4, 4, 31, 4, 4, 0),
}
SCALE = 2
CHAR_WIDTH = 6 * SCALE
LINE_HEIGHT = 10 * SCALE


# Capitals throughout, but for the m of mV and mW
def draw_text(image, row, column, text, colour=BLACK):
    text = re.sub(r"m(?=[VW]\b)", "\x01", text).upper().replace("\x01", "m")
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for line, bits in enumerate(glyph):
            for bit in range(5):
                if bits & (16 >> bit):
                    top = row + line * SCALE
                    left = column + bit * SCALE
                    image[top:top + SCALE, left:left + SCALE] = colour
        column += CHAR_WIDTH


def write_png(path, image):
    height, width = image.shape
    rows = np.zeros((height, width + 1), dtype=np.uint8)
    rows[:, 1:] = image
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# INPUTS
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not a finite number")
    return value


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})") from None


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None
    level = report.get("top") if isinstance(report, dict) else None
    if level not in (SLICE, TOP):
        raise Unreadable(f"{path} is not a report of {SLICE} or {TOP}")
    checks = report.get("checks", {})
    load = None
    for item in checks.get("power", {}).get("items", []):
        match = re.search(r"\bmode (\w+)", item.get("text", "")) if item.get("name") == "total" else None
        if match:
            load = match.group(1)
    if load is None:
        raise Unreadable(f"{path} states no power mode")
    items = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if match:
            drop = re.search(r"\b([\d.]+) mV at (\S+)", item.get("text", ""))
            if not drop:
                raise Unreadable(f"{path}: cannot read {item.get('text', '')!r}")
            digits = drop.group(1).partition(".")[2]
            items[match.group(1)] = (number(drop.group(1), f"{path} {item['name']}"), drop.group(2),
                                     0.5 * 10 ** -len(digits))
    for rail in RAILS:
        if rail not in items:
            raise Unreadable(f"{path} has no IR item drop/{rail}")
    power = report.get("figures", {}).get("power_mw")
    power = number(power, f"{path} power_mw") if power is not None else None
    return {"name": report.get("name", folder.name), "level": level, "load": load, "items": items, "power": power}


def read_log(path):
    text = read_text(path)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    if not supply or not worst or "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path} is not a finished IR report (supply, worst drop and end not all found)")
    return number(supply.group(1), f"{path} supply"), number(worst.group(1), f"{path} worst drop")


def read_voltages(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split(",") != VOLTAGE_HEADER:
        raise Unreadable(f"{path} does not begin with the header {','.join(VOLTAGE_HEADER)}")
    names, xs, ys, volts = [], [], [], []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(VOLTAGE_HEADER):
            raise Unreadable(f"{path}:{index}: {len(fields)} fields, not {len(VOLTAGE_HEADER)}")
        names.append(fields[0].replace("\\", ""))
        xs.append(number(fields[3], f"{path}:{index}"))
        ys.append(number(fields[4], f"{path}:{index}"))
        volts.append(number(fields[5], f"{path}:{index}"))
    if not names:
        raise Unreadable(f"{path} lists no node")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS (\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} lacks its units, die area or components")
    scale = float(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                         statement, re.S)
        if not match:
            raise Unreadable(f"{path}: a component without a placement: {statement.strip()[:80]!r}")
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                            match.group(5))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and places {len(components)}")
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return {"width": width, "height": height, "components": components}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


# GEOMETRY
def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def place_point(px, py, x, y, orient, width, height):
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FS":
        return x + px, y + height - py
    raise Unreadable(f"slice orientation {orient} is not handled")


def scan_flops(design, voltages=None):
    where = {}
    if voltages is not None:
        where = {name: (x, y) for name, x, y in zip(voltages[0], voltages[1], voltages[2])}
    return [(name, *where.get(name, (x, y))) for name, (master, x, y, _) in design["components"].items()
            if SCAN_FLOP.match(master)]


# Each part of a group holds its scan flops' places and the node whose drop
# each one sees. At the top a slice is a single node, so its flops see that
# node's drop. Group 0 has two parts, the top's own flops and slices 0 and 1.
def groups_of(level, top, slice_design, top_voltages, slice_voltages):
    if level == SLICE:
        flops = scan_flops(slice_design, slice_voltages)
        return {(0, "slice"): ([(x, y) for _, x, y in flops], [name for name, _, _ in flops])}
    flops = scan_flops(top, top_voltages)
    groups = {(0, "top"): ([(x, y) for _, x, y in flops], [name for name, _, _ in flops])}
    inner = [(x, y) for _, x, y in scan_flops(slice_design, slice_voltages)]
    for name, (master, x, y, orient) in sorted(top["components"].items()):
        match = re.match(r"u_slice(\d+)$", name)
        if master != SLICE or not match:
            continue
        group = int(match.group(1)) // SLICES_PER_GROUP
        first = group * SLICES_PER_GROUP
        part = f"slices {first}, {first + 1}"
        points, nodes = groups.setdefault((group, part), ([], []))
        points += [place_point(px, py, x, y, orient, slice_design["width"], slice_design["height"])
                   for px, py in inner]
        nodes += [name] * len(inner)
    for group in range(GROUPS):
        if not any(points for (number, _), (points, _) in groups.items() if number == group):
            raise Unreadable(f"no scan flop found for phase group {group}")
    return dict(sorted(groups.items()))


def cluster_tiles(points, tile, width, height):
    columns, rows = math.ceil(width / tile), math.ceil(height / tile)
    counts = np.zeros((rows, columns))
    for x, y in points:
        counts[min(int((height - y) / tile), rows - 1), min(int(x / tile), columns - 1)] += 1
    return counts >= 0.5 * counts.max(), counts


# MAPS
def raster(names, xs, ys, drops, die, macros, scale):
    width = math.ceil(die["width"] * scale)
    height = math.ceil(die["height"] * scale)
    grid = np.full((height, width), np.nan)
    by_name = dict(zip(names, drops))
    for name, (x0, y0, x1, y1) in macros.items():
        if name in by_name:
            grid[int((die["height"] - y1) * scale):math.ceil((die["height"] - y0) * scale),
                 int(x0 * scale):math.ceil(x1 * scale)] = by_name[name]
    columns = np.clip((xs * scale).astype(int), 0, width - 1)
    rows = np.clip(((die["height"] - ys) * scale).astype(int), 0, height - 1)
    cells = np.full((height, width), -np.inf)
    np.maximum.at(cells, (rows, columns), drops)
    grid = np.where(np.isfinite(cells), np.fmax(cells, np.nan_to_num(grid, nan=-np.inf)), grid)
    grid[np.isinf(grid)] = np.nan

    # Close the gaps between cell nodes from their neighbours, a few pixels at most.
    for _ in range(4):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        around = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        filled = np.nanmax(np.where(np.isnan(around), -np.inf, around), axis=0)
        grid = np.where(empty & np.isfinite(filled), filled, grid)
    return grid


def outline(mask):
    padded = np.pad(mask, 1, constant_values=False)
    inside = padded[:-2, 1:-1] & padded[2:, 1:-1] & padded[1:-1, :-2] & padded[1:-1, 2:]
    return mask & ~inside


def worst_spots(names, xs, ys, drops, separation):
    spots = []
    order = np.argsort(-drops)
    for index in order:
        if all(math.hypot(xs[index] - x, ys[index] - y) >= separation for _, x, y, _ in spots):
            spots.append((names[index], xs[index], ys[index], drops[index]))
            if len(spots) == SPOTS:
                break
    return spots


def panel(grid, top_scale, die, macros, clusters, spot, scale):
    height, width = grid.shape
    image = np.full((height, width), BACKGROUND, dtype=np.uint8)
    known = ~np.isnan(grid)
    image[known] = np.clip((grid[known] / top_scale * (LEVELS - 1)).round(), 0, LEVELS - 1).astype(np.uint8)
    for x0, y0, x1, y1 in macros.values():
        left, right = int(x0 * scale), min(math.ceil(x1 * scale), width) - 1
        top, bottom = int((die["height"] - y1) * scale), min(math.ceil((die["height"] - y0) * scale), height) - 1
        image[top, left:right + 1] = image[bottom, left:right + 1] = MACRO_EDGE
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = MACRO_EDGE
    for colour, (mask, tile) in clusters:
        cells = np.kron(mask, np.ones((max(1, round(tile * scale)),) * 2, dtype=bool))[:height, :width]
        full = np.zeros((height, width), dtype=bool)
        full[:cells.shape[0], :cells.shape[1]] = cells
        image[outline(full)] = colour
    _, x, y, _ = spot
    row, column = int((die["height"] - y) * scale), int(x * scale)
    for offset in range(-6, 7):
        for r, c in ((row + offset, column), (row, column + offset)):
            if 0 <= r < height and 0 <= c < width:
                image[r, c] = BLACK if abs(offset) > 1 else WHITE
    return image


def compose(title, panels, labels, top_scale, side_by_side):
    margin = 10
    places = []
    if side_by_side:
        column = margin
        for panel in panels:
            places.append((0, column))
            column += panel.shape[1] + 3 * margin
        plot_width = column - 3 * margin
        plot_height = LINE_HEIGHT + max(panel.shape[0] for panel in panels)
    else:
        row = 0
        for panel in panels:
            places.append((row, margin))
            row += LINE_HEIGHT + panel.shape[0] + margin
        plot_width = margin + max(panel.shape[1] for panel in panels)
        plot_height = row - margin
    width = max(plot_width, margin + CHAR_WIDTH * max(len(line) for line in title)) + 2 * margin
    first = margin + LINE_HEIGHT * len(title) + margin
    height = first + plot_height + 2 * margin + 12 + 4 + LINE_HEIGHT
    image = np.full((height, width), WHITE, dtype=np.uint8)
    for index, line in enumerate(title):
        draw_text(image, margin + index * LINE_HEIGHT, margin, line)
    for (row, column), panel, label in zip(places, panels, labels):
        draw_text(image, first + row, column, label)
        top = first + row + LINE_HEIGHT
        image[top:top + panel.shape[0], column:column + panel.shape[1]] = panel

    # Colour scale with its end values
    row = first + plot_height + 2 * margin
    bar_width = min(width - 2 * margin, 400)
    image[row:row + 12, margin:margin + bar_width] = \
        (np.arange(bar_width) / (bar_width - 1) * (LEVELS - 1)).round().astype(np.uint8)
    draw_text(image, row + 16, margin, "0")
    end = f"{top_scale:.2f} mV"
    draw_text(image, row + 16, margin + bar_width - CHAR_WIDTH * len(end), end)
    return image


# REPORT
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def describe_groups(level, groups, rails, tile, die):
    rows = []
    for (group, part), (points, nodes) in groups.items():
        xs = np.array([x for x, _ in points])
        ys = np.array([y for _, y in points])
        _, counts = cluster_tiles(points, tile, die["width"], die["height"])
        row, column = np.unravel_index(np.argmax(counts), counts.shape)
        densest = f"({(column + 0.5) * tile:.0f}, {die['height'] - (row + 0.5) * tile:.0f})"
        drops = []
        for rail in RAILS:
            names, _, _, values = rails[rail]
            by_name = dict(zip(names, values))
            missing = [node for node in nodes if node not in by_name]
            if missing:
                raise Unreadable(f"{rail}: no IR node for {missing[0]} of group {group}")
            seen = np.array([by_name[node] for node in nodes])
            drops.append(f"{seen.mean():.2f} / {seen.max():.2f}")
        rows.append((f"G{group} {part}" if level == TOP else part, len(points), f"({xs.mean():.0f}, {ys.mean():.0f})",
                     densest, int(counts.max()), *drops))
    return rows


def build(folder, top, slice_design, sizes):
    run = read_report(folder)
    level = run["level"]
    die = top if level == TOP else slice_design
    scale = PANEL_WIDTH[level] / die["width"]
    macros = {}
    for name, (master, x, y, orient) in die["components"].items():
        if master in sizes:
            macros[name] = placed_box(x, y, orient, *sizes[master])
    rails = {}
    worst = {}
    for rail in RAILS:
        supply, logged = read_log(folder / "ir" / f"{rail}.log")
        names, xs, ys, volts = read_voltages(folder / "ir" / f"{rail}.voltage.csv")
        drops = ((supply - volts) if rail == "VDD" else volts) * 1e3
        highest = drops.max()
        reported, _, half_step = run["items"][rail]

        # The log and the report's item both round to three digits.
        if abs(highest - logged * 1e3) > 0.006 * highest + 0.005 or abs(highest - reported) > half_step + 0.0001 + 0.002 * highest:
            raise Unreadable(f"{folder}: the {rail} nodes' worst drop {highest:.3f} mV does not agree with the "
                             f"log's {logged * 1e3:.3f} mV or the report's {reported} mV")
        rails[rail] = (names, xs, ys, drops)
        worst[rail] = highest
    return run, level, die, scale, macros, rails, worst


def main():
    parser = argparse.ArgumentParser(description="Static IR maps from sign-off's IR reports")
    parser.add_argument("--run", dest="runs", action="append", required=True,
                        help="sign-off output folder with report.json and ir/ (repeat)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF giving macro sizes (repeat)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        top = read_def(args.top_def)
        slice_design = read_def(args.slice_def)
        sizes = read_lef_sizes(args.lef)
        for master in (SLICE, SRAM):
            if master not in sizes:
                raise Unreadable(f"no LEF among {args.lef} gives the size of {master}")
        built = [build(Path(folder), top, slice_design, sizes) for folder in args.runs]

        # One colour scale per level, so that its two loads compare
        scales = {}
        for run, level, die, scale, macros, rails, worst in built:
            scales[level] = max(scales.get(level, 0.0), *worst.values())
        slice_rails = next((rails for run, level, *_, rails, _ in built if level == SLICE), None)

        for (run, level, die, scale, macros, rails, worst), folder in zip(built, args.runs):
            if level == TOP:
                top_nodes = rails["VDD"]
                slice_nodes = slice_rails["VDD"] if slice_rails else None
            else:
                top_nodes, slice_nodes = None, rails["VDD"]
            groups = groups_of(level, top, slice_design, top_nodes, slice_nodes)
            tile = CLUSTER_TILE_UM[level]
            clusters = []
            for (group, _), (points, _) in groups.items():
                mask, _ = cluster_tiles(points, tile, die["width"], die["height"])
                clusters.append((GROUP_INDEX + group, (mask, tile)))
            panels, labels = [], []
            spots_rows = []
            for rail in RAILS:
                names, xs, ys, drops = rails[rail]
                grid = raster(names, xs, ys, drops, die, macros, scale)
                spots = worst_spots(names, xs, ys, drops, SPOT_SEPARATION_UM[level])
                panels.append(panel(grid, scales[level], die, macros, clusters, spots[0], scale))
                labels.append(f"{rail} {worst[rail]:.2f} mV" if level == SLICE else
                              f"{rail} worst {worst[rail]:.2f} mV at ({spots[0][1]:.0f}, {spots[0][2]:.0f}) um")
                for rank, (name, x, y, drop) in enumerate(spots, 1):
                    spots_rows.append((rail, rank, f"{drop:.2f}", f"({x:.1f}, {y:.1f})", name))
            power = f", {run['power']:.1f} mW" if run["power"] is not None else ""
            title = [f"{run['name']}: static IR, {run['load']} load{power}",
                     "groups: G0 white, G1 magenta, G2 orange, G3 red" if level == TOP
                     else "outline: densest scan flops"]
            image = compose(title, panels, labels, scales[level], side_by_side=(level == SLICE))
            name = f"ir_{Path(folder).resolve().name}.png"
            write_png(out / name, image)

            section = f"{run['name']} ({run['load']} load{power}): {name}"
            report += [section, "-" * len(section), "", "Worst spots:", "",
                       rst_table(("rail", "rank", "drop mV", "at um", "node"), spots_rows), "",
                       "Scan flops by phase group:", "",
                       rst_table(("group", "flops", "centroid um", f"densest {tile:g} um tile", "flops in tile",
                                  "VDD mV mean / max", "VSS mV mean / max"),
                                 describe_groups(level, groups, rails, tile, die)), ""]
    except Unreadable as error:
        print(f"ir_maps: {error}", file=sys.stderr)
        return 1
    text = "Static IR maps\n==============\n\n" + "\n".join(report)
    (out / "ir_spots.rst").write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
