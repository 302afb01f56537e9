#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from ir_maps import SCALE, Unreadable, placed_box, read_def, read_lef_sizes
from unit_picture import BACKGROUND, SKIPPED, draw_text, paint, write_png

# The top's own cells after an ECO against the released layout: cells that
# the ECO removed in their old places, then the kept cells, then the new
# ones, and any kept cell that moved on top of all.
KEPT = (90, 90, 100)
REMOVED = (60, 120, 230)
ADDED = (235, 70, 60)
MOVED = (250, 230, 40)
SLICE = (45, 45, 60)


def main():
    parser = argparse.ArgumentParser(description="Cells of the top added, removed and moved by an ECO")
    parser.add_argument("--before", required=True, help="DEF of the released top")
    parser.add_argument("--after", required=True, help="DEF of the ECO'd top")
    parser.add_argument("--lef", action="append", required=True, help="LEF files for the cell sizes")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        before = read_def(args.before)["components"]
        after_design = read_def(args.after)
        after = after_design["components"]
        height = int(round(after_design["height"] * args.scale))
        width = int(round(after_design["width"] * args.scale))
        legend_height = 14 * SCALE
        image = np.zeros((height + legend_height, width, 3), dtype=np.uint8)
        image[:height] = BACKGROUND

        def draw(components, names, colour):
            for name in names:
                master, x, y, orient = components[name]
                if master.startswith(SKIPPED):
                    continue
                if master not in sizes:
                    raise Unreadable(f"no LEF size for {master}")
                paint(image, placed_box(x, y, orient, *sizes[master]),
                      SLICE if master == "iqc_slice" else colour, args.scale, height)

        removed = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        kept = sorted(set(before) & set(after))
        moved = [name for name in kept if before[name][1:] != after[name][1:]]
        draw(before, removed, REMOVED)
        draw(after, kept, KEPT)
        draw(after, added, ADDED)
        draw(after, moved, MOVED)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"ECO picture not drawn: {error}")
        return 1

    counted = lambda names, components: sum(1 for n in names if not components[n][0].startswith(SKIPPED))  # noqa: E731
    entries = [(f"added {counted(added, after)}", ADDED), (f"removed {counted(removed, before)}", REMOVED),
               (f"moved {counted(moved, after)}", MOVED), ("kept", KEPT)]
    column_width = width // 4
    for index, (label, colour) in enumerate(entries):
        row = height + 4 * SCALE
        column = 6 + index * column_width
        image[row:row + 7 * SCALE, column:column + 7 * SCALE] = colour
        draw_text(image, row, column + 10 * SCALE, label, (230, 230, 230))
    write_png(args.out, image)
    print(f"ECO picture: {args.out} ({width} x {height + legend_height} px), fill, taps and decaps left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
