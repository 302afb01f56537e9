import collections
import csv
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import count_cells  # noqa: E402

DUMP_SCRIPT = Path(__file__).resolve().parent / "dump_layout.tcl"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|iqc_slice)")
TRANSPARENT = re.compile(r"^(BUF|HB)")
REPAIR_CLASSES = ("setup-repair buffers", "design-repair buffers", "hold buffers", "port buffers")


class Failure(Exception):
    pass


# LAYOUT DUMPS
# A database is read once by the router and its dump is kept in the work
# folder with a key of the database's path, size and date, so that a changed
# database is always read again.
def dump_layout(router, database, work, nets=False):
    database = Path(database)
    if not database.is_file():
        raise Failure(f"{database}: no such database")
    stat = database.stat()
    key = f"{database.resolve()} {stat.st_size} {stat.st_mtime_ns} {int(nets)}\n"
    tag = hashlib.sha1(key.encode()).hexdigest()[:12]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{database.stem}_{tag}.tsv"
    keyfile = out.with_suffix(".key")
    if out.is_file() and keyfile.is_file() and keyfile.read_text() == key:
        return out
    environment = dict(os.environ, DUMP_DB=str(database), DUMP_OUT=str(out), DUMP_NETS="1" if nets else "0")
    command = shlex.split(router) + [str(DUMP_SCRIPT)]
    log = out.with_suffix(".log")
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        raise Failure(f"{database}: the router could not dump it (exit {result.returncode}, see {log})")
    keyfile.write_text(key)
    return out


class Layout:
    def __init__(self):
        self.dbu = None
        self.instances = {}
        self.nets = {}


def read_dump(path):
    layout = Layout()
    net = None
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "I" and len(fields) == 8:
                    name = fields[1].replace("\\", "")
                    layout.instances[name] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]),
                                              int(fields[6]))
                elif kind == "N" and len(fields) == 3:
                    net = fields[1].replace("\\", "")
                    layout.nets[net] = []
                elif kind == "T" and len(fields) == 6 and net is not None:
                    layout.nets[net].append((fields[1].replace("\\", ""), fields[2], fields[3],
                                             int(fields[4]), int(fields[5])))
                elif kind == "B" and len(fields) == 5 and net is not None:
                    layout.nets[net].append((None, fields[1].replace("\\", ""), fields[2], int(fields[3]),
                                             int(fields[4])))
                elif kind == "U" and len(fields) == 2:
                    layout.dbu = int(fields[1])
                elif kind == "E" and len(fields) == 1:
                    finished = True
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    if not finished or layout.dbu is None or not layout.instances:
        raise Failure(f"{path}: the dump is incomplete")
    return layout


# CLASSES
# The flow's own name rules decide the class. The two kinds that the rules
# put under setup repair but that are not buffers stay apart: resized cells
# get a class of their own.
CLASS_NAMES = {
    "logic": "logic",
    "scan": "scan flops",
    "clock tree": "clock tree",
    "setup repair": "setup-repair buffers",
    "design repair": "design-repair buffers",
    "hold buffers": "hold buffers",
    "port buffers": "port buffers",
    "macros": "macros",
}
CLASS_ORDER = ("logic", "scan flops", "clock tree", "setup-repair buffers", "design-repair buffers",
               "hold buffers", "port buffers", "resized", "macros")


def read_synth_masters(path):
    try:
        return count_cells.read_masters(path)
    except count_cells.Failure as failure:
        raise Failure(str(failure))


def classify(name, master, synth_masters):
    for group, label, rule in count_cells.RULES:
        if rule(name, master):
            break
    else:
        raise Failure(f"{name} ({master}) matches no class rule of count_cells.py")
    if group in ("taps", "other physical") and label != "tie cells":
        return None, label
    if label == "tie cells":
        return "logic", label
    if group == "logic" and synth_masters.get(name, master) != master:
        return "resized", "resized"
    return CLASS_NAMES[group], label


def family(master):
    return re.sub(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$", "", master)


# UNITS
# The top's units are groups of its RTL instances. Every instance of
# rtl/carpo_iqc.sv must fall in exactly one group, so that a new module
# cannot go uncounted.
TOP_UNITS = [
    ("input capture and distribution", [r"u_input_capture", r"u_distribute"]),
    ("output return", [r"u_output_return"]),
    ("moment sum", [r"u_moment_sum"]),
    ("broadcast", [r"u_broadcast", r"u_block_counter"]),
    ("solver", [r"u_solver"]),
    ("packet and registers", [r"u_packet", r"u_regs"]),
    ("TAP and test", [r"u_tap", r"u_test_sync", r"u_reset_sync", r"u_reset_pipe", r"u_lockup_c\d+_g\d+",
                      r"u_scan_gate_c\d+"]),
    ("clock trees", [r"u_clock_mux\d+"]),
    ("slices", [r"u_slice\d+"]),
]
TOP_PORT_UNITS = [
    (r"(in_valid|in_i|in_q)\b", "input capture and distribution"),
    (r"(out_valid|out_i|out_q)\b", "output return"),
    (r"pkt_", "packet and registers"),
    (r"(tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in|scan_out|rst_n)\b", "TAP and test"),
    (r"(clk|scan_clk\d)\b", "clock trees"),
]
SLICE_MODULE_UNITS = {
    "iqc_fir_lane": "FIR lanes",
    "iqc_coef_bank": "coefficient bank",
    "iqc_moment_acc": "moment accumulators",
    "iqc_window": "window",
    "iqc_bist": "BIST",
    "iqc_sram": "SRAM wrappers",
}
SLICE_OWN_UNIT = "slice registers"
TEST_UNIT = "TAP and test"
CLOCK_UNIT = "clock trees"
SHARED_UNIT = "shared"


def rtl_instances(path):
    text = Path(path).read_text()
    found = re.findall(r"^\s*(iqc_\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M | re.S)
    if not found:
        raise Failure(f"{path}: no module instance found")
    return found


class Units:
    def __init__(self, level, rtl):
        self.level = level
        self.patterns = []
        instances = rtl_instances(rtl)
        if level == "top":
            for module, instance in instances:
                unit = next((unit for unit, patterns in TOP_UNITS
                             if any(re.fullmatch(pattern, instance) for pattern in patterns)), None)
                if unit is None:
                    raise Failure(f"{rtl}: the instance {instance} ({module}) belongs to no unit of the top")
                self.patterns.append((instance, unit))
        else:
            for module, instance in instances:
                self.patterns.append((instance, SLICE_MODULE_UNITS.get(module, module)))

    # A cell named by the RTL belongs to the unit of its first instance name.
    def of_name(self, name):
        head = name.split(".")[0]
        for instance, unit in self.patterns:
            if head == instance:
                return unit
        return None

    def of_port(self, port):
        if self.level != "top":
            return None
        for pattern, unit in TOP_PORT_UNITS:
            if re.match(pattern, port):
                return unit
        return None


# NETLIST GRAPH
class Graph:
    def __init__(self, layout):
        self.layout = layout
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for net, pins in layout.nets.items():
            drivers = []
            loads = []
            for pin in pins:
                instance, name, direction = pin[0], pin[1], pin[2]
                if instance is None:
                    (drivers if direction == "INPUT" else loads).append(pin)
                else:
                    self.net_of[(instance, name)] = net
                    if direction == "OUTPUT":
                        drivers.append(pin)
                        self.outputs[instance].append(name)
                    elif direction == "INPUT":
                        loads.append(pin)
                        self.inputs[instance].append(name)
                    else:
                        raise Failure(f"net {net}: pin {instance}/{name} is {direction}")
            if len(drivers) > 1:
                raise Failure(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None
            self.loads[net] = loads

    def master(self, instance):
        return self.layout.instances[instance][0]

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.master(instance)))


# CONES
# Each combinational cell gets the set of boundary pins that its fan-out
# reaches and the set of boundary pins that feed its fan-in. A boundary pin
# is a pin of a register, latch, clock gate, macro or slice, or a port. The
# sets hold tags, not pins, so that they stay small on wide cones.
def propagate(graph, tag_of_end, forward):
    memo = {}
    busy = set()

    def visit(instance):
        if instance in memo:
            return memo[instance]
        if instance in busy:
            return frozenset()
        busy.add(instance)
        tags = set()
        pins = graph.outputs[instance] if forward else graph.inputs[instance]
        for pin in pins:
            net = graph.net_of.get((instance, pin))
            if net is None:
                continue
            ends = graph.loads[net] if forward else [graph.driver[net]] if graph.driver[net] else []
            for end in ends:
                other, name = end[0], end[1]
                if other is None or graph.sequential(other):
                    tag = tag_of_end(end)
                    if tag is not None:
                        tags.add(tag)
                else:
                    tags |= visit(other)
        busy.discard(instance)
        memo[instance] = frozenset(tags)
        return memo[instance]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    return visit


def boundary_unit(graph, units, end):
    instance, pin = end[0], end[1]
    if instance is None:
        return ("port", units.of_port(pin))
    master = graph.master(instance)
    if master == "iqc_slice":
        return ("slice", None)
    unit = units.of_name(instance)
    if unit is None and units.level == "slice" and not instance.startswith("u_"):
        unit = SLICE_OWN_UNIT
    return ("register", unit)


# The unit of a combinational cell:
#   1. the one unit of the registers that its fan-out cone reaches;
#   2. with no register there, the one unit of the ports it reaches and the
#      registers and ports of its fan-in cone;
#   3. with several units in the fan-out, the one unit that is also in its
#      fan-in cone;
#   otherwise it stays shared.
def assign_units(graph, units, cells):
    fanout = propagate(graph, lambda end: boundary_unit(graph, units, end), forward=True)
    fanin = propagate(graph, lambda end: boundary_unit(graph, units, end), forward=False)
    result = {}
    for name in cells:
        out_tags = fanout(name)
        in_tags = fanin(name)
        registers_out = {unit for kind, unit in out_tags if kind == "register" and unit}
        if len(registers_out) == 1:
            result[name] = (next(iter(registers_out)), "fan-out")
            continue
        registers_in = {unit for kind, unit in in_tags if kind in ("register", "port") and unit}
        if not registers_out:
            ports_out = {unit for kind, unit in out_tags if kind == "port" and unit}
            candidates = ports_out | registers_in
            if len(candidates) == 1:
                result[name] = (next(iter(candidates)), "fan-in")
            elif ports_out and len(ports_out) == 1:
                result[name] = (next(iter(ports_out)), "port")
            else:
                result[name] = (SHARED_UNIT, "ambiguous")
            continue
        both = registers_out & registers_in
        if len(both) == 1:
            result[name] = (next(iter(both)), "fan-out and fan-in")
        else:
            result[name] = (SHARED_UNIT, "ambiguous")
    return result


def attribute_level(layout, level, rtl, synth_masters):
    units = Units(level, rtl)
    graph = Graph(layout)
    rows = {}
    pending = []
    for name, (master, width, height, x, y) in layout.instances.items():
        if master == "iqc_slice":
            continue
        cell_class, kind = classify(name, master, synth_masters)
        if cell_class is None:
            continue
        area = width * height / layout.dbu ** 2
        unit = None
        rule = "name"
        if cell_class == "clock tree":
            unit, rule = CLOCK_UNIT, "clock tree"
        elif kind in ("scan-enable tree",):
            unit = TEST_UNIT
        elif master.startswith("fakeram"):
            unit = units.of_name(name)
        elif graph.sequential(name) or master.startswith(("TIEHI", "TIELO")) or re.fullmatch(r"(u_\w+\.)*u_\w+", name):
            unit = units.of_name(name)
            if unit is None and level == "slice":
                unit = SLICE_OWN_UNIT
        if unit is None:
            pending.append(name)
        rows[name] = {"level": level, "instance": name, "master": master, "area_um2": area,
                      "class": cell_class, "kind": kind, "unit": unit, "rule": rule,
                      "x_um": x / layout.dbu, "y_um": y / layout.dbu}
    for name, (unit, rule) in assign_units(graph, units, pending).items():
        rows[name]["unit"] = unit
        rows[name]["rule"] = rule
    missing = [name for name, row in rows.items() if row["unit"] is None]
    if missing:
        raise Failure(f"{level}: {len(missing)} named cells belong to no unit, such as {missing[0]}")
    return rows, graph, units


CELL_FIELDS = ["level", "instance", "master", "area_um2", "class", "kind", "unit", "rule", "x_um", "y_um"]


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value)
                             for key, value in row.items()})


def read_cells(path):
    rows = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != CELL_FIELDS:
                raise Failure(f"{path}: the header is not {','.join(CELL_FIELDS)}")
            for number, row in enumerate(reader, 2):
                try:
                    row["area_um2"] = float(row["area_um2"])
                except (TypeError, ValueError):
                    raise Failure(f"{path}:{number}: cannot read the area {row.get('area_um2')!r}")
                if row["class"] not in CLASS_ORDER:
                    raise Failure(f"{path}:{number}: unknown class {row['class']!r}")
                rows[(row["level"], row["instance"])] = row
    except OSError as error:
        raise Failure(str(error))
    if not rows:
        raise Failure(f"{path}: no cell")
    return rows


# TABLES
def table(title, row_labels, column_labels, value, number="{:,.0f}", total=True):
    width = max([len(label) for label in row_labels] + [len(title), 12])
    columns = list(column_labels) + (["total"] if total else [])
    widths = [max(len(label), 9) for label in columns]
    lines = [f"{title:{width}s}  " + "  ".join(f"{label:>{size}s}" for label, size in zip(columns, widths))]
    sums = collections.Counter()
    for row in row_labels:
        values = [value(row, column) for column in column_labels]
        if total:
            values.append(sum(values))
        for column, item in zip(columns, values):
            sums[column] += item
        lines.append(f"{row:{width}s}  " + "  ".join(f"{number.format(item):>{size}s}"
                                                    for item, size in zip(values, widths)))
    if total:
        lines.append(f"{'total':{width}s}  " + "  ".join(f"{number.format(sums[column]):>{size}s}"
                                                      for column, size in zip(columns, widths)))
    return "\n".join(lines)
