#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import attribution as at  # noqa: E402

SLICES = 8


def level_tables(rows, level, scale, title):
    by_unit = collections.defaultdict(collections.Counter)
    area = collections.defaultdict(collections.Counter)
    for row in rows:
        by_unit[row["unit"]][row["class"]] += 1
        area[row["unit"]][row["class"]] += row["area_um2"]
    units = sorted(by_unit, key=lambda unit: -sum(area[unit].values()))
    classes = [name for name in at.CLASS_ORDER if any(by_unit[unit][name] for unit in units)]
    text = [f"{title}: cells", at.table("unit", units, classes, lambda u, c: by_unit[u][c] * scale), "",
            f"{title}: cell area, um2", at.table("unit", units, classes, lambda u, c: area[u][c] * scale,
                                                  number="{:,.1f}"), ""]
    return text


def rule_table(rows, title):
    counts = collections.Counter(row["rule"] for row in rows)
    text = [f"{title}: how each cell got its unit"]
    for rule, count in counts.most_common():
        text.append(f"  {rule:22s} {count:8,d}")
    text.append("")
    return text


def flow_count(layout):
    components = [(name, master) for name, (master, *_) in layout.instances.items()]
    counts, _ = at.count_cells.classify(components)
    totals = at.count_cells.class_totals(counts)
    return (len(components) - totals["taps"] - counts[("other physical", "fillers")]
            - counts[("other physical", "decaps")])


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area of the routed top and slice by unit and class")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD Tcl script on a database")
    parser.add_argument("--top-db", required=True, type=Path, help="routed top database (6_final.odb)")
    parser.add_argument("--top-synth", required=True, type=Path, help="synthesized netlist the top was built from")
    parser.add_argument("--top-rtl", required=True, type=Path, help="the top's RTL (rtl/carpo_iqc.sv)")
    parser.add_argument("--slice-db", required=True, type=Path, help="routed slice database (6_final.odb)")
    parser.add_argument("--slice-synth", required=True, type=Path)
    parser.add_argument("--slice-rtl", required=True, type=Path, help="the slice's RTL (rtl/iqc_slice.sv)")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        work = args.out / "dumps"
        levels = {}
        counted = {}
        for level, database, synth, rtl in (("top", args.top_db, args.top_synth, args.top_rtl),
                                             ("slice", args.slice_db, args.slice_synth, args.slice_rtl)):
            layout = at.read_dump(at.dump_layout(args.router, database, work, nets=True))
            masters = at.read_synth_masters(synth)
            placed = sum(1 for name in masters if name in layout.instances)
            if placed < 0.5 * len(masters):
                raise at.Failure(f"{synth}: only {placed} of its {len(masters)} cells stand in {database}")
            rows, _, _ = at.attribute_level(layout, level, rtl, masters)
            levels[level] = rows
            slices = sum(1 for master, *_ in layout.instances.values() if master == "iqc_slice")
            counted[level] = (flow_count(layout), slices)
    except (at.Failure, OSError) as failure:
        print(f"attribute cells: FAIL: {failure}", file=sys.stderr)
        return 1

    top = list(levels["top"].values())
    slice_rows = list(levels["slice"].values())
    top_cells = sum(1 for row in top if row["class"] != "macros")
    # Every cell that count_cells.py counts without taps and fill must have a
    # row here, the placed slices aside.
    problems = []
    for level, rows in levels.items():
        flow, slices = counted[level]
        if len(rows) + slices != flow:
            problems.append(f"{level}: {len(rows)} cells and {slices} slices, where count_cells.py counts {flow}")

    text = [f"Top {args.top_db}: {len(top):,d} cells and {counted['top'][1]} slices "
            f"({counted['top'][0]:,d} by count_cells.py), {sum(r['area_um2'] for r in top):,.1f} um2",
            f"Slice {args.slice_db}: {len(slice_rows):,d} cells, "
            f"{sum(r['area_um2'] for r in slice_rows):,.1f} um2 each (SRAM macros included)", ""]
    levels_table = {"top": top, f"slice x {SLICES}": slice_rows}
    text.append(at.table("level", list(levels_table), ["cells", "area_um2"],
                         lambda level, column: (len(levels_table[level]) if column == "cells" else
                                                sum(r["area_um2"] for r in levels_table[level]))
                         * (SLICES if level.startswith("slice") else 1), number="{:,.0f}"))
    text.append("")
    text += level_tables(top, "top", 1, "Top")
    text += level_tables(slice_rows, "slice", 1, "Slice (one of eight)")
    text += rule_table(top, "Top")
    text += rule_table(slice_rows, "Slice")
    ambiguous = sum(1 for row in top if row["rule"] == "ambiguous")
    text.append(f"Top cells left shared by the unit rule: {ambiguous:,d} of {top_cells:,d}")
    ambiguous = sum(1 for row in slice_rows if row["rule"] == "ambiguous")
    text.append(f"Slice cells left shared by the unit rule: {ambiguous:,d} of {len(slice_rows):,d}")
    for problem in problems:
        text.append(f"FAIL: {problem}")
    text.append("FAIL" if problems else "PASS")

    at.write_csv(args.out / "cells.csv", top + slice_rows, at.CELL_FIELDS)
    (args.out / "cells.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
