#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from ir_maps import GLYPHS, SCALE, Unreadable, placed_box, place_point, read_def, read_lef_sizes

# UNITS
# Each placed cell takes the colour of the first unit whose name prefix it
# carries. Fillers, taps and decaps are left out, so the bare rows show.
TOP_UNITS = [
    ("sample path", ("u_input_capture.", "u_distribute."), (70, 130, 230)),
    ("return", ("u_output_return.",), (40, 180, 200)),
    ("moment sum", ("u_moment_sum.",), (230, 140, 40)),
    ("coefficients", ("u_broadcast.", "u_block_counter."), (200, 80, 200)),
    ("solver", ("u_solver.",), (220, 60, 60)),
    ("packet, TAP, reset", ("u_packet.", "u_regs.", "u_tap.", "u_test_sync.", "u_reset"),
     (120, 200, 60)),
    ("clock", ("clkbuf", "clk_port_buffer", "scan_clk", "group", "u_clock_mux", "u_lockup"),
     (255, 255, 255)),
]
SLICE_UNITS = [
    ("FIR lanes", ("u_lane",), (60, 90, 170)),
    ("coefficients", ("u_coef_bank.",), (150, 70, 160)),
    ("moments", ("u_moment_acc.",), (200, 120, 40)),
    ("window", ("u_window.",), (190, 170, 40)),
    ("BIST, wrappers", ("u_bist.", "u_sram"), (60, 160, 90)),
    ("clock", ("clkbuf",), (255, 255, 255)),
]
OTHER = (110, 110, 110)
SRAM = (35, 60, 35)
SLICE_EDGE = (230, 230, 230)
BACKGROUND = (20, 20, 28)
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "PHY_EDGE")


def colour_of(name, units):
    for _, prefixes, colour in units:
        if name.startswith(prefixes):
            return colour
    return OTHER


def paint(image, box, colour, scale, height):
    x0, y0, x1, y1 = (value * scale for value in box)
    left, right = int(x0), max(int(x0) + 1, int(round(x1)))
    top, bottom = int(height - y1), max(int(height - y1) + 1, int(round(height - y0)))
    image[max(top, 0):bottom, max(left, 0):right] = colour


def draw_text(image, row, column, text, colour):
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for line, bits in enumerate(glyph):
            for bit in range(5):
                if bits & (16 >> bit):
                    top = row + line * SCALE
                    left = column + bit * SCALE
                    image[top:top + SCALE, left:left + SCALE] = colour
        column += 6 * SCALE


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Top layout with the cells of both levels coloured by unit")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files for the cell sizes")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        top = read_def(args.top_def)
        slice_design = read_def(args.slice_def)
        scale = args.scale
        legend_height = 12 * SCALE * ((len(TOP_UNITS) + len(SLICE_UNITS) + 2) // 3 + 1)
        height = int(round(top["height"] * scale))
        width = int(round(top["width"] * scale))
        image = np.zeros((height + legend_height, width, 3), dtype=np.uint8)
        image[:height] = BACKGROUND

        # TOP CELLS
        slices = []
        missing = set()
        for name, (master, x, y, orient) in top["components"].items():
            if master.startswith(SKIPPED):
                continue
            if master not in sizes:
                missing.add(master)
                continue
            if master == "iqc_slice":
                slices.append((name, x, y, orient))
                continue
            paint(image, placed_box(x, y, orient, *sizes[master]), colour_of(name, TOP_UNITS), scale, height)

        # SLICE CELLS
        # Every slice is drawn from the one routed slice, placed as the top
        # places it.
        if len(slices) != 8:
            raise Unreadable(f"{args.top_def} places {len(slices)} slices, not 8")
        slice_width, slice_height = sizes["iqc_slice"]
        cells = []
        for name, (master, x, y, orient) in slice_design["components"].items():
            if master.startswith(SKIPPED):
                continue
            if master not in sizes:
                missing.add(master)
                continue
            colour = SRAM if master.startswith("fakeram") else colour_of(name, SLICE_UNITS)
            cells.append((placed_box(x, y, orient, *sizes[master]), colour))
        if missing:
            raise Unreadable(f"no LEF size for {len(missing)} cells, such as {sorted(missing)[0]}")
        for _, slice_x, slice_y, orient in slices:
            x0, y0, x1, y1 = placed_box(slice_x, slice_y, orient, slice_width, slice_height)
            paint(image, (x0, y0, x1, y1), BACKGROUND, scale, height)
            for (left, bottom, right, upper), colour in cells:
                ax, ay = place_point(left, bottom, slice_x, slice_y, orient, slice_width, slice_height)
                bx, by = place_point(right, upper, slice_x, slice_y, orient, slice_width, slice_height)
                paint(image, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), colour, scale, height)
            edge = (x0, y0, x1, y1)
            for side in ((edge[0], edge[1], edge[2], edge[1] + 0.5), (edge[0], edge[3] - 0.5, edge[2], edge[3]),
                         (edge[0], edge[1], edge[0] + 0.5, edge[3]), (edge[2] - 0.5, edge[1], edge[2], edge[3])):
                paint(image, side, SLICE_EDGE, scale, height)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"unit picture not drawn: {error}")
        return 1

    # LEGEND
    entries = [(f"top: {label}", colour) for label, _, colour in TOP_UNITS]
    entries += [(f"slice: {label}", colour) for label, _, colour in SLICE_UNITS]
    entries += [("slice: SRAMs", SRAM), ("other logic", OTHER)]
    column_width = width // 3
    for index, (label, colour) in enumerate(entries):
        row = height + 6 + (index // 3) * 12 * SCALE
        column = 6 + (index % 3) * column_width
        image[row:row + 7 * SCALE, column:column + 7 * SCALE] = colour
        draw_text(image, row, column + 10 * SCALE, label, (230, 230, 230))
    write_png(args.out, image)
    print(f"unit picture: {args.out} ({width} x {height + legend_height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
