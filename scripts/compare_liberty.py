#!/usr/bin/env python3
"""Port arcs of two timing models of one block, side by side.

Every pin, arc and table of the first model must be in the second and the
other way round; the values may differ, and the largest differences are
listed. A pin or an arc that only one model has fails the comparison. Tables are
compared at the first model's index points.
"""
import argparse
import lzma
import re
import sys
from pathlib import Path

LOAD = "total_output_net_capacitance"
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


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def index_of(text, start, end, name):
    match = re.search(name + r"\s*\(\s*\"([^\"]*)\"\s*\)\s*;", text[start:end])
    return numbers(match.group(1)) if match else None


def arcs(path):
    path = Path(path)
    text = lzma.open(path, "rt").read() if path.suffix == ".xz" else path.read_text()
    library = groups(text, 0, len(text))
    if not library or library[0][0] != "library":
        raise SystemExit(f"compare_liberty: {path} holds no library group")
    templates = {}
    for kind, name, start, end in groups(text, library[0][2], library[0][3]):
        if kind == "lu_table_template":
            templates[name] = (index_of(text, start, end, "index_1"), index_of(text, start, end, "index_2"),
                               attribute(text, start, end, "variable_1"), attribute(text, start, end, "variable_2"))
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
                    for table_kind, template, table_start, table_end in groups(text, sub_start, sub_end):
                        if table_kind not in TABLES:
                            continue
                        values = re.search(r"values\s*\(([^;]*)\)\s*;", text[table_start:table_end], re.S)
                        if not values:
                            raise SystemExit(f"compare_liberty: {path}: {name} {timing_type} {table_kind} has no values")
                        first, second, variable_1, variable_2 = templates.get(template, (None, None, None, None))
                        first = index_of(text, table_start, table_end, "index_1") or first
                        second = index_of(text, table_start, table_end, "index_2") or second
                        load_axis = [variable_1, variable_2].index(LOAD) if LOAD in (variable_1, variable_2) else None
                        found[(name, related, timing_type, table_kind)] = Table(first, second, numbers(values.group(1)),
                                                                                load_axis)

    walk(cells[0][2], cells[0][3], "")
    return pins, found


class Table:
    """A table of one or two indices, read anywhere by linear interpolation."""

    def __init__(self, first, second, values, load_axis=None):
        self.first = first or [0.0]
        self.second = second or [0.0]
        self.load_axis = load_axis
        if len(values) != len(self.first) * len(self.second):
            raise SystemExit(f"compare_liberty: a table of {len(values)} values on "
                             f"{len(self.first)} x {len(self.second)} indices")
        self.values = values

    def covers(self, a, b):
        return self.first[0] <= a <= self.first[-1] and self.second[0] <= b <= self.second[-1]

    def points(self):
        return [(a, b) for a in self.first for b in self.second]

    def at(self, a, b):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            k = 0
            while k < len(axis) - 2 and value > axis[k + 1]:
                k += 1
            return k, k + 1, (value - axis[k]) / (axis[k + 1] - axis[k])

        i0, i1, u = bracket(self.first, a)
        j0, j1, v = bracket(self.second, b)
        width = len(self.second)
        corner = lambda i, j: self.values[i * width + j]  # noqa: E731
        return ((1 - u) * ((1 - v) * corner(i0, j0) + v * corner(i0, j1))
                + u * ((1 - v) * corner(i1, j0) + v * corner(i1, j1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=10, help="largest differences to list")
    parser.add_argument("--unit", default="ps", help="the models' time unit, for the listing")
    parser.add_argument("--max-load", type=float,
                        help="read tables with a load axis only up to this output net capacitance")
    parser.add_argument("--new-arc", action="append", default=[], metavar="PIN:RELATED",
                        help="an arc that the second model must have and the first lacks")
    args = parser.parse_args()
    expected = set()
    for item in args.new_arc:
        pin, colon, related = item.partition(":")
        if not colon or not pin or not related:
            raise SystemExit(f"compare_liberty: --new-arc {item} is not PIN:RELATED")
        expected.add((pin, related))

    first_pins, first = arcs(args.first)
    second_pins, second = arcs(args.second)
    failed = False
    for label, missing in (("only in the first", first_pins - second_pins), ("only in the second", second_pins - first_pins)):
        if missing:
            print(f"pins {label}: {' '.join(sorted(missing)[:10])} ({len(missing)})")
            failed = True
    # Arcs that a release adds on purpose are named; each must be there, in
    # the second model only.
    added = {key for key in second.keys() - first.keys() if key[:2] in expected}
    for pin, related in sorted(expected):
        if not any(key[:2] == (pin, related) for key in added):
            print(f"new arc {related} to {pin} is not only in the second")
            failed = True
    if added:
        print(f"new arcs: {len(added)} tables, {', '.join(f'{related} to {pin}' for pin, related in sorted({key[:2] for key in added}))}")
    for label, missing in (("only in the first", first.keys() - second.keys()), ("only in the second", second.keys() - first.keys() - added)):
        if missing:
            print(f"arcs {label}: {len(missing)}, for example {sorted(missing)[0]}")
            failed = True

    # The writer chooses the index points of each arc, so both tables are read
    # at the points of either that lie inside the other's range, and never
    # beyond it.
    differences = []
    disjoint = 0
    for key in sorted(first.keys() & second.keys()):
        a, b = first[key], second[key]
        points = [point for point in a.points() if b.covers(*point)]
        points += [point for point in b.points() if a.covers(*point)]
        if args.max_load is not None and a.load_axis is not None:
            points = [point for point in points if point[a.load_axis] <= args.max_load]
        if not points:
            disjoint += 1
            continue
        differences.append((max(abs(a.at(*point) - b.at(*point)) for point in points), key))
    differences.sort(reverse=True)
    changed = [item for item in differences if item[0] > 0]
    limit = "" if args.max_load is None else f", loads up to {args.max_load:g}"
    print(f"{len(first_pins)} pins, {len(differences) + disjoint} arc tables in both, {len(changed)} differ{limit}, "
          f"{disjoint} without common index points")
    if differences:
        print(f"largest difference {differences[0][0]:.4g} {args.unit}")
    for difference, (pin, related, timing_type, table) in changed[:args.show]:
        print(f"  {difference:.4g} {args.unit}  {pin} from {related} {timing_type} {table}")
    print("COMPARISON FAIL" if failed else "COMPARISON PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
