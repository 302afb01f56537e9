#!/usr/bin/env python3
"""Port arcs of two timing models of one block, side by side.

Every pin, arc and table of the first model must be in the second and the
other way round; the values may differ, and the largest differences are
listed. A pin or an arc that only one model has fails the comparison.
"""
import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def groups(text, start, end):
    """Top-level groups between start and end as (kind, name, body start, body end)."""
    found = []
    position = start
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise SystemExit(f"compare_liberty: unbalanced group {match.group(1)}({match.group(2)})")
        found.append((match.group(1), match.group(2), match.end(), index - 1))
        position = index


def attribute(text, start, end, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;", text[start:end])
    return match.group(1).strip() if match else None


def arcs(path):
    text = Path(path).read_text()
    library = groups(text, 0, len(text))
    if not library or library[0][0] != "library":
        raise SystemExit(f"compare_liberty: {path} holds no library group")
    cells = [group for group in groups(text, library[0][2], library[0][3]) if group[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"compare_liberty: {path} holds {len(cells)} cells, not one")
    found = {}
    pins = set()

    def walk(start, end, prefix):
        for kind, name, body_start, body_end in groups(text, start, end):
            if kind in ("bus", "bundle"):
                walk(body_start, body_end, prefix)
            elif kind == "pin":
                pins.add(name)
                for sub_kind, _, sub_start, sub_end in groups(text, body_start, body_end):
                    if sub_kind != "timing":
                        continue
                    related = attribute(text, sub_start, sub_end, "related_pin") or ""
                    timing_type = attribute(text, sub_start, sub_end, "timing_type") or "combinational"
                    for table_kind, _, table_start, table_end in groups(text, sub_start, sub_end):
                        if table_kind not in TABLES:
                            continue
                        values = re.search(r"values\s*\(([^;]*)\)\s*;", text[table_start:table_end], re.S)
                        if not values:
                            raise SystemExit(f"compare_liberty: {path}: {name} {timing_type} {table_kind} has no values")
                        numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                        found[(name, related, timing_type, table_kind)] = numbers

    walk(cells[0][2], cells[0][3], "")
    return pins, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=10, help="largest differences to list")
    parser.add_argument("--unit", default="ps", help="the models' time unit, for the listing")
    args = parser.parse_args()

    first_pins, first = arcs(args.first)
    second_pins, second = arcs(args.second)
    failed = False
    for label, missing in (("only in the first", first_pins - second_pins), ("only in the second", second_pins - first_pins)):
        if missing:
            print(f"pins {label}: {' '.join(sorted(missing)[:10])} ({len(missing)})")
            failed = True
    for label, missing in (("only in the first", first.keys() - second.keys()), ("only in the second", second.keys() - first.keys())):
        if missing:
            print(f"arcs {label}: {len(missing)}, for example {sorted(missing)[0]}")
            failed = True

    differences = []
    for key in sorted(first.keys() & second.keys()):
        a, b = first[key], second[key]
        if len(a) != len(b):
            print(f"table sizes differ: {key}")
            failed = True
            continue
        differences.append((max(abs(x - y) for x, y in zip(a, b)), key))
    differences.sort(reverse=True)
    changed = [item for item in differences if item[0] > 0]
    print(f"{len(first_pins)} pins, {len(differences)} arc tables in both, {len(changed)} differ")
    if differences:
        print(f"largest difference {differences[0][0]:.4g} {args.unit}")
    for difference, (pin, related, timing_type, table) in changed[:args.show]:
        print(f"  {difference:.4g} {args.unit}  {pin} from {related} {timing_type} {table}")
    print("COMPARISON FAIL" if failed else "COMPARISON PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
