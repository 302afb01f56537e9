#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

SIDES = ("north", "south", "east", "west", "inside")
EDGE_UM = 1.0
MATCH_UM = 0.002
DETAILS = 12

Shape = collections.namedtuple("Shape", "layer box")


class Failure(Exception):
    pass


class View:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.shapes = collections.defaultdict(list)
        self.supplies = set()
        self.problems = []

    def signals(self):
        return set(self.directions) - self.supplies


def side_of(box, outline):
    width, height = outline
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"north": abs(height - y), "south": abs(y), "east": abs(width - x), "west": abs(x)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


def placement(view, pin, outline):
    return sorted({(side_of(shape.box, outline), shape.layer) for shape in view.shapes[pin]})


# LEF
def read_lef(path, cell):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        raise Failure(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: MACRO {cell} has no SIZE")
    view = View("LEF", path)
    outline = (float(size.group(1)), float(size.group(2)))
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
    if not blocks:
        raise Failure(f"{path}: MACRO {cell} has no PIN")
    for name, block in blocks:
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", block, re.M)
        if not direction:
            raise Failure(f"{path}: pin {name} has no DIRECTION")
        view.directions[name] = direction.group(1).lower()
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", block, re.M):
            view.supplies.add(name)
        layer = None
        for line in block.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) != 5:
                    raise Failure(f"{path}: pin {name}: cannot read {line.strip()!r}")
                view.shapes[name].append(Shape(layer, tuple(float(value) for value in fields[1:])))
            elif fields[:1] in (["POLYGON"], ["VIA"]):
                raise Failure(f"{path}: pin {name}: {fields[0]} shapes are not read")
        if not view.shapes[name]:
            raise Failure(f"{path}: pin {name} has no shape")
    return view, outline


# DEF
DEF_ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
               "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_def(path):
    view = View("DEF", path)
    scale = outline = None
    entries = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Failure(f"{path}: cannot read {line.strip()!r}")
                outline = numbers
            elif line.startswith("PINS "):
                text = []
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                entries = " ".join(text).split(";")
                break
    if scale is None or outline is None:
        raise Failure(f"{path}: no UNITS or DIEAREA before the pins")
    if not entries:
        raise Failure(f"{path}: no PINS section")
    for entry in entries:
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Failure(f"{path}: cannot read pin entry {entry.strip()[:60]!r}")
        name = tokens[1]
        layers = []
        for index, token in enumerate(tokens):
            if token == "DIRECTION":
                view.directions[name] = tokens[index + 1].lower()
            elif token == "USE" and tokens[index + 1] in ("POWER", "GROUND"):
                view.supplies.add(name)
            elif token == "LAYER":
                layers.append((tokens[index + 1], [float(value) for value in tokens[index + 2:index + 6]]))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = float(tokens[index + 1]), float(tokens[index + 2]), tokens[index + 3]
                if orient not in DEF_ORIENTS or not layers:
                    raise Failure(f"{path}: pin {name}: cannot place {orient} without a layer")
                a, b, c, d = DEF_ORIENTS[orient]
                for layer, (x0, y0, x1, y1) in layers:
                    xs = (a * x0 + b * y0, a * x1 + b * y1)
                    ys = (c * x0 + d * y0, c * x1 + d * y1)
                    box = ((x + min(xs) - outline[0]) / scale, (y + min(ys) - outline[1]) / scale,
                           (x + max(xs) - outline[0]) / scale, (y + max(ys) - outline[1]) / scale)
                    view.shapes[name].append(Shape(layer, box))
                layers = []
        if name not in view.directions or not view.shapes[name]:
            raise Failure(f"{path}: pin {name} has no direction or no placed shape")
    return view, ((outline[2] - outline[0]) / scale, (outline[3] - outline[1]) / scale)


# GDS
def gds_layers(path):
    names = {}
    text = path.read_text()
    for number, datatype, layer, purpose in re.findall(
            r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(pin|label)\s*</name>", text):
        names[(int(number), int(datatype))] = (layer, purpose)
    if not names:
        raise Failure(f"{path}: no pin or label layers")
    return names


def read_gds(path, cell, layer_names, outline):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Failure(f"{path}: this Python ({sys.executable}) has no klayout module") from None
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path}: {error}") from None
    top = layout.cell(cell)
    if top is None:
        raise Failure(f"{path}: no cell {cell}")
    view = View("GDS", path)
    pins = collections.defaultdict(list)
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer, purpose = layer_names.get((info.layer, info.datatype), (None, None))
        if purpose == "pin":
            pins[layer] += [shape.dbbox() for shape in top.shapes(index).each()]
        elif purpose == "label":
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    continue
                labels += 1
                text = shape.dtext
                view.shapes[text.string].append(Shape(layer, (text.x, text.y, text.x, text.y)))
    if not labels:
        raise Failure(f"{path}: cell {cell} has no pin label")
    for name, shapes in view.shapes.items():
        for shape in shapes:
            if not any(within(shape.box, (box.left, box.bottom, box.right, box.top)) for box in pins[shape.layer]):
                view.problems.append(f"label {name} at ({shape.box[0]:.3f}, {shape.box[1]:.3f}) on {shape.layer} "
                                     f"sits on no pin shape")
    return view


# NETLISTS
def read_verilog(path, cell, name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(cell)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Failure(f"{path}: no module {cell}")
    view = View(name, path)
    header = {port.strip() for port in module.group(1).split(",") if port.strip()}
    declared = set()
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", module.group(2), re.M):
        for port in (part.strip() for part in names.split(",")):
            declared.add(port)
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    view.directions[f"{port}[{bit}]"] = kind
            else:
                view.directions[port] = kind
    if header != declared:
        raise Failure(f"{path}: ports {sorted(header ^ declared)[:5]} are in the header or the declarations only")
    view.supplies = {port for port, kind in view.directions.items() if kind == "inout" and port in ("VDD", "VSS")}
    return view


# LIBERTY
def read_liberty(path, cell):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        raise Failure(f"{path}: no cell {cell}")
    view = View(f"Liberty {path.stem.rsplit('_', 1)[-1]}", path)
    groups, bus_direction = [], {}
    tokens = re.finditer(r'\b(pin|pg_pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|\bdirection\s*:\s*(\w+)|\bpg_type\s*:\s*(\w+)|[{}]',
                         text[start.end():])
    for token in tokens:
        if token.group(0) == "{" or token.group(1):
            groups.append((token.group(1), token.group(2)) if token.group(1) else (None, None))
        elif token.group(0) == "}":
            if not groups:
                break
            groups.pop()
        elif groups and groups[-1][0]:
            kind, name = groups[-1]
            if token.group(3) and kind == "bus":
                bus_direction[name] = token.group(3)
            elif token.group(3):
                view.directions[name] = token.group(3)
            elif token.group(4) and kind == "pg_pin":
                view.directions[name] = "inout"
                view.supplies.add(name)
    for name, direction in bus_direction.items():
        for pin in [pin for pin in view.directions if pin.startswith(name + "[")]:
            view.directions.setdefault(pin, direction)
    if not view.directions:
        raise Failure(f"{path}: cell {cell} has no pin")
    return view


# PIN ORDER
def read_pin_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or {"position", "pin", "direction"} - set(rows[0]):
        raise Failure(f"{path}: no position, pin and direction columns")
    rows.sort(key=lambda row: int(row["position"]))
    if [int(row["position"]) for row in rows] != list(range(len(rows))):
        raise Failure(f"{path}: positions are not 0 to {len(rows) - 1}")
    return [(row["pin"], row["direction"]) for row in rows]


def check_order(view, order, outline):
    north = [(min(shape.box[0] for shape in shapes), pin) for pin, shapes in view.shapes.items()
             if any(side_of(shape.box, outline) == "north" for shape in shapes)]
    found = [pin for _, pin in sorted(north)]
    wanted = [pin for pin, _ in order]
    if found != wanted:
        first = next((index for index, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
        view.problems.append(f"north edge holds {len(found)} pins, the order table {len(wanted)}; first difference at "
                             f"position {first}: {found[first] if first < len(found) else 'none'} "
                             f"where the table has {wanted[first] if first < len(wanted) else 'none'}")
    for pin, direction in order:
        if view.directions.get(pin, direction) != direction:
            view.problems.append(f"{pin} is an {view.directions[pin]} here and an {direction} in the order table")


# COMPARISON
def within(point, box):
    return box[0] - MATCH_UM <= point[0] <= box[2] + MATCH_UM and box[1] - MATCH_UM <= point[1] <= box[3] + MATCH_UM


def compare(reference, view, outline, physical):
    wanted = set(reference.directions) if view.supplies or view.name == "GDS" else reference.signals()
    found = set(view.shapes) if view.name == "GDS" else set(view.directions)
    for pin in sorted(wanted - found):
        view.problems.append(f"{pin} is missing")
    for pin in sorted(found - wanted):
        view.problems.append(f"{pin} is not in the LEF")
    for pin in sorted(wanted & found):
        if view.name != "GDS" and view.directions[pin] != reference.directions[pin]:
            view.problems.append(f"{pin} is an {view.directions[pin]}, the LEF has {reference.directions[pin]}")
        if not physical:
            continue
        shapes, lef_shapes = view.shapes[pin], reference.shapes[pin]
        here, there = placement(view, pin, outline), placement(reference, pin, outline)
        if view.name == "GDS":
            for shape in shapes:
                if not any(lef.layer == shape.layer and within(shape.box, lef.box) for lef in lef_shapes):
                    view.problems.append(f"label {pin} at ({shape.box[0]:.3f}, {shape.box[1]:.3f}) on {shape.layer} "
                                         f"is on none of the LEF's shapes of the pin")
            # A supply needs a label on one of its shapes only, a signal on each.
            if pin not in reference.supplies and (len(shapes) != len(lef_shapes) or here != there):
                view.problems.append(f"{pin} has {len(shapes)} labels at {here}, the LEF {len(lef_shapes)} shapes at {there}")
        elif here != there:
            view.problems.append(f"{pin} is at {here}, the LEF has {there}")
        elif len(shapes) != len(lef_shapes) or not all(
                any(shape.layer == lef.layer and all(abs(a - b) <= MATCH_UM for a, b in zip(shape.box, lef.box))
                    for lef in lef_shapes) for shape in shapes):
            view.problems.append(f"{pin} has other shapes than in the LEF")


def summary_row(view, outline, physical, supplies):
    pins = set(view.shapes if view.name == "GDS" else view.directions)
    signals = pins - supplies
    sides = collections.Counter()
    layers = collections.Counter()
    for pin in signals if physical else ():
        for side, layer in placement(view, pin, outline):
            sides[side] += 1
            layers[layer] += 1
    return [view.name, str(len(signals)), str(len(pins & supplies)),
            *(str(sides[side]) if physical else "-" for side in SIDES),
            " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())) or "-",
            str(len(view.problems))]


def main():
    parser = argparse.ArgumentParser(description="Compare a block's hand-off views with each other and the layout.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--layer-map", type=Path, help="KLayout layer properties naming the pin and label layers",
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--netlist", type=Path, required=True, help="the logical netlist")
    parser.add_argument("--pg-netlist", type=Path, help="the physical netlist, with supplies")
    parser.add_argument("--lib", type=Path, action="append", default=[], required=True)
    parser.add_argument("--pin-order", type=Path, help="north-edge pins west to east")
    args = parser.parse_args()

    views, failures = [], []
    try:
        reference, outline = read_lef(args.lef, args.cell)
    except (Failure, OSError, ValueError) as failure:
        print(f"view check: FAIL: {failure}", file=sys.stderr)
        return 1

    readers = [("GDS", lambda: read_gds(args.gds, args.cell, gds_layers(args.layer_map), outline))]
    if args.def_file:
        readers.append(("DEF", lambda: read_def(args.def_file)))
    readers.append(("netlist", lambda: read_verilog(args.netlist, args.cell, "netlist")))
    if args.pg_netlist:
        readers.append(("PG netlist", lambda: read_verilog(args.pg_netlist, args.cell, "PG netlist")))
    readers += [(f"Liberty {lib}", lambda lib=lib: read_liberty(lib, args.cell)) for lib in args.lib]

    physical = {"LEF", "GDS", "DEF"}
    for name, reader in readers:
        try:
            view = reader()
        except (Failure, OSError, ValueError) as failure:
            failures.append(f"{name}: {failure}")
            continue
        if name == "DEF":
            view, def_outline = view
            if any(abs(a - b) > MATCH_UM for a, b in zip(def_outline, outline)):
                view.problems.append(f"die is {def_outline[0]} by {def_outline[1]}, the LEF has {outline[0]} by {outline[1]}")
        if name == "PG netlist" and not view.supplies:
            view.problems.append("no supply port")
        compare(reference, view, outline, view.name in physical)
        views.append(view)

    if args.pin_order:
        try:
            order = read_pin_order(args.pin_order)
        except (Failure, OSError, ValueError) as failure:
            failures.append(f"pin order: {failure}")
        else:
            for view in [reference] + views:
                if view.name in physical:
                    check_order(view, order, outline)

    header = ["view", "signals", "supplies", *SIDES, "layers", "problems"]
    rows = [summary_row(view, outline, view.name in physical, reference.supplies) for view in [reference] + views]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print(f"Views of {args.cell}")
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    for view in [reference] + views:
        for problem in view.problems[:DETAILS]:
            print(f"{view.name}: {problem}  ({view.path})")
        if len(view.problems) > DETAILS:
            print(f"{view.name}: and {len(view.problems) - DETAILS} more")
    for failure in failures:
        print(f"cannot read {failure}")
    bad = failures or any(view.problems for view in [reference] + views)
    print("FAIL" if bad else "PASS")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
