#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = ("logic", "scan", "clock tree", "hold buffers", "setup repair", "design repair", "port buffers",
           "taps", "other physical", "macros", "unclassified")
SPEC_SLICE = 24000
SPEC_TOP = 16000
SPEC_BLOCK = 208000
SLICES = 8

# Each rule gives a class and a label. The first rule that holds wins, so the
# names that the flow gives come before the masters and the synthesized names.
RULES = [
    ("other physical", "fillers", lambda name, master: master.startswith("FILLER")),
    ("other physical", "decaps", lambda name, master: master.startswith("DECAP")),
    ("taps", "row taps", lambda name, master: master.startswith("TAPCELL") and name.startswith("TAP_TAPCELL_ROW")),
    ("taps", "row ends", lambda name, master: master.startswith("TAPCELL") and name.startswith("PHY_EDGE_ROW")),
    ("macros", "SRAMs", lambda name, master: master.startswith("fakeram")),
    ("macros", "slices", lambda name, master: master == "iqc_slice"),
    ("other physical", "tie cells", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("hold buffers", "hold repair", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("hold buffers", "routed hold ECO", lambda name, master: name.startswith("eco_hold")),
    ("setup repair", "rebuffering", lambda name, master: re.fullmatch(r"rebuffer\d+", name)),
    ("setup repair", "load splits", lambda name, master: re.fullmatch(r"split\d+", name)),
    ("setup repair", "rebuilt cones", lambda name, master: re.fullmatch(r"remap\d+", name)),
    ("setup repair", "cloned drivers", lambda name, master: re.fullmatch(r"_\d+__\d+", name)),
    ("design repair", "slew and load", lambda name, master: re.fullmatch(r"(load_slew|max_cap|fanout)\d+", name)),
    ("design repair", "long wires", lambda name, master: re.fullmatch(r"(max_length|wire)\d+", name)),
    ("port buffers", "inputs", lambda name, master: re.fullmatch(r"input\d+", name)),
    ("port buffers", "outputs", lambda name, master: re.fullmatch(r"output\d+", name)),
    ("clock tree", "clock port buffers", lambda name, master: re.fullmatch(r"(scan_)?clk\d*_port_buffer\d*", name)),
    ("port buffers", "hook port buffers", lambda name, master: name.endswith("_port_buffer")),
    ("clock tree", "tree buffers", lambda name, master: name.startswith("clkbuf_")),
    ("clock tree", "tree loads", lambda name, master: name.startswith("clkload")),
    ("clock tree", "balance delays", lambda name, master: re.fullmatch(r"group\d+_delay\d*", name)),
    ("clock tree", "gate drivers", lambda name, master: name.endswith("_drive") and master.startswith("BUF")),
    ("clock tree", "clock muxes", lambda name, master: re.fullmatch(r"u_clock_mux\d+\.u_cell", name)),
    ("clock tree", "clock gates", lambda name, master: master.startswith("ICG")),
    ("scan", "lockups", lambda name, master: re.fullmatch(r"u_lockup_c\d+_g\d+\.u_cell", name)),
    ("scan", "scan entry gates", lambda name, master: re.fullmatch(r"u_scan_gate_c\d+\.u_cell", name)),
    ("scan", "scan-enable tree", lambda name, master: re.fullmatch(r"scan_en_l\d+_\d+_buf", name)),
    ("scan", "scan flops", lambda name, master: master.startswith("SDF")),
    ("logic", "registers off the chains", lambda name, master: synthesized(name) and master.startswith(("DFF", "DHL", "DLL"))),
    ("logic", "gates", lambda name, master: synthesized(name)),
    ("logic", "cells placed in the RTL", lambda name, master: re.fullmatch(r"(u_\w+\.)*u_\w+", name)),
]


def synthesized(name):
    return re.fullmatch(r"_\d+_", name) or "$_" in name


class Failure(Exception):
    pass


def read_components(path):
    components = []
    expected = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                break
        if expected is None:
            raise Failure(f"{path}: no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields[:1] == ["-"]:
                if len(fields) < 3:
                    raise Failure(f"{path}: cannot read {line.strip()!r}")
                components.append((fields[1].replace("\\", ""), fields[2]))
        else:
            raise Failure(f"{path}: no END COMPONENTS")
    if len(components) != expected:
        raise Failure(f"{path}: COMPONENTS {expected} lists {len(components)}")
    return components


def read_masters(path):
    masters = {}
    for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(", Path(path).read_text(), re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[name] = master
    if not masters:
        raise Failure(f"{path}: no cell instance")
    return masters


# A synthesized cell that now has another master was resized, or swapped to
# another threshold voltage, by a repair. This holds only for the synthesized
# netlist that the layout was built from.
def classify(components, synthesized_masters=None):
    counts = collections.Counter()
    unknown = collections.Counter()
    for name, master in components:
        for group, label, rule in RULES:
            if rule(name, master):
                if group == "logic" and synthesized_masters and synthesized_masters.get(name, master) != master:
                    group, label = "setup repair", "resized"
                counts[(group, label)] += 1
                break
        else:
            counts[("unclassified", "unknown")] += 1
            unknown[(re.sub(r"\d+", "N", name), master)] += 1
    return counts, unknown


def class_totals(counts):
    totals = collections.Counter()
    for (group, _), count in counts.items():
        totals[group] += count
    return totals


def print_level(title, counts, unknown, estimate):
    totals = class_totals(counts)
    total = sum(totals.values())
    print(title)
    print(f"  {'class':16} {'kind':26} {'cells':>8} {'share':>7}")
    for group in CLASSES:
        kinds = [(label, count) for (name, label), count in sorted(counts.items()) if name == group]
        print(f"  {group:16} {'':26} {totals[group]:8d} {100 * totals[group] / total:6.1f}%")
        for label, count in kinds:
            print(f"  {'':16} {label:26} {count:8d}")
    active = total - totals["taps"] - counts[("other physical", "fillers")] - counts[("other physical", "decaps")]
    print(f"  {'all instances':43} {total:8d}")
    print(f"  {'without taps, fillers and decaps':43} {active:8d}   estimate {estimate}")
    for (name, master), count in unknown.most_common(10):
        print(f"  unclassified: {count} x {name} ({master})")
    print()
    return total, active


MATCH_SHARE = 0.9


def main():
    parser = argparse.ArgumentParser(description="Count the routed cells of each level by class.")
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice-synth", type=Path, help="the slice's synthesized netlist, to count resized cells")
    parser.add_argument("--top-synth", type=Path, help="the top's synthesized netlist, to count resized cells")
    parser.add_argument("--max-unclassified", type=int, default=10, help="cells of unknown class allowed a level")
    parser.add_argument("--top-target", type=int, help="most cells of the top without taps, fillers and decaps")
    args = parser.parse_args()

    try:
        levels = []
        for synth, layout in ((args.slice_synth, args.slice_def), (args.top_synth, args.top_def)):
            components = read_components(layout)
            masters = read_masters(synth) if synth else None
            if masters:
                # The synthesized netlist must be the one the layout was built
                # from: nearly every cell it names stands in the layout.
                placed = {name for name, _ in components}
                kept = sum(1 for name in masters if name in placed)
                if kept < MATCH_SHARE * len(masters):
                    raise Failure(f"{synth}: only {kept} of its {len(masters)} cells stand in {layout}, "
                                  f"so it cannot tell the resized cells")
            levels.append(classify(components, masters))
        (slice_counts, slice_unknown), (top_counts, top_unknown) = levels
    except (Failure, OSError) as failure:
        print(f"cell count: FAIL: {failure}", file=sys.stderr)
        return 1

    slice_total, slice_active = print_level(f"iqc_slice ({args.slice_def})", slice_counts, slice_unknown, SPEC_SLICE)
    top_total, top_active = print_level(f"carpo_iqc ({args.top_def})", top_counts, top_unknown, SPEC_TOP)

    # The slices stand in the top as eight macros, which their own cells replace.
    placed_slices = top_counts[("macros", "slices")]
    block_total = top_total - placed_slices + SLICES * slice_total
    block_active = top_active - placed_slices + SLICES * slice_active
    print(f"Block: the top and {SLICES} slices")
    print(f"  {'all instances':43} {block_total:8d}")
    print(f"  {'without taps, fillers and decaps':43} {block_active:8d}   estimate {SPEC_BLOCK}, "
          f"{100 * (block_active / SPEC_BLOCK - 1):+.0f}%")

    problems = []
    if placed_slices != SLICES:
        problems.append(f"the top places {placed_slices} slices, not {SLICES}")
    if args.top_target is not None:
        verdict = "within" if top_active <= args.top_target else "over"
        print(f"Top target: {top_active} cells {verdict} the target of {args.top_target}")
        if top_active > args.top_target:
            problems.append(f"carpo_iqc: {top_active} cells, over the target of {args.top_target}")
    for level, counts in (("iqc_slice", slice_counts), ("carpo_iqc", top_counts)):
        unknown = counts[("unclassified", "unknown")]
        if unknown > args.max_unclassified:
            problems.append(f"{level}: {unknown} cells of unknown class, more than {args.max_unclassified}")
    for problem in problems:
        print(f"FAIL: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
