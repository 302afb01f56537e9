#!/usr/bin/env python3
"""SLVT share of the standard cells per level and unit, from the cell table
that make attribution writes (build/attribution/cells.csv).

    slvt_by_unit.py CELLS_CSV [--limit 32]
"""
import argparse
import collections
import csv
import sys

FIELDS = ["level", "instance", "master", "area_um2", "class", "kind", "unit", "rule", "x_um", "y_um"]
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()
    counts = collections.defaultdict(lambda: [0, 0])
    try:
        with open(args.cells, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                raise ValueError(f"{args.cells}: the header is not {','.join(FIELDS)}")
            for number, row in enumerate(reader, 2):
                master = row["master"]
                flavour = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else None
                if flavour is None or master.startswith(PHYSICAL_ONLY):
                    continue
                if flavour not in ("R", "L", "SL"):
                    raise ValueError(f"{args.cells}:{number}: master {master} has no known threshold")
                for key in ((row["level"], "all"), (row["level"], row["unit"])):
                    counts[key][0] += 1
                    counts[key][1] += flavour == "SL"
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not counts:
        print(f"FAIL {args.cells}: no standard cells")
        return 1
    status = 0
    print(f"{'level':10s} {'unit':32s} {'cells':>7s} {'SLVT':>6s} {'share':>6s}")
    for (level, unit), (cells, slvt) in sorted(counts.items(), key=lambda item: (item[0][0], item[0][1] != "all",
                                                                                  item[0][1])):
        share = 100.0 * slvt / cells
        print(f"{level:10s} {unit:32s} {cells:7d} {slvt:6d} {share:5.1f}%")
        if unit == "all" and share > args.limit:
            print(f"FAIL {level}: SLVT share {share:.1f}% over {args.limit:g}%")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
