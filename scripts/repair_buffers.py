#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import attribution as at  # noqa: E402

# STAGES
# Each database is the state after its step. 3_2_place_iop is the netlist
# before any repair, and the steps after 6_final (the functional ECO of a
# later release) are counted under the final layout.
BASE_STAGE = "3_2_place_iop"
STAGES = [
    ("3_3_place_gp", "global placement, timing-driven"),
    ("3_4_place_resized", "design repair after global placement"),
    ("3_5_place_dp", "setup repair, ideal clocks"),
    ("4_1_cts", "clock tree and its repairs"),
    ("5_1_grt", "repair after global routing"),
    ("5_2_route", "detailed route"),
    ("5_route", "routed hold ECO"),
    ("6_final", "final"),
]
AFTER_FINAL = "after 6_final"
REPAIR_LOGS = ["3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt"]
LOG_LINES = re.compile(r"RSZ-00(26|27|28|32|38|40|51|59)\]|RSZ-0(034|037|046|094)\]|RSZ-99(14|70|72)\]|"
                       r"GPL-(0107|1013)\]|FLW-010[578]\]|^repair_(timing|design)|^wns |^tns |^worst slack")

LONG_NET_UM = 100.0
PATH_KINDS = ["port to top register", "top register to slice", "slice to top register", "top register to port",
              "within a top unit", "between top units", "port to slice", "slice to port", "slice to slice",
              "reset or scan enable", "scan data", "clock", "unloaded"]

CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = re.compile(r"^(SI|scan_in(\[\d+\])?)$")
CONTROL_PINS = re.compile(r"^(SE|RESETN|SETN|rst_n|scan_en|test_mode)$")
CONTROL_PORTS = re.compile(r"^(rst_n|trst_n|scan_en|test_mode)$")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)(\[\d+\])?$")
CLOCK_PORTS = re.compile(r"^(clk|tck|scan_clk\d)$")
CONTROL_REGISTERS = re.compile(r"^u_reset_(sync|pipe)\.")
SCAN_CELLS = re.compile(r"^(u_lockup_|u_scan_gate_)")


# PIN TAGS
# A boundary pin is tagged with where it is (port, slice or top register),
# its unit and what it carries.
def end_tag(graph, units, pin):
    instance, name = pin[0], pin[1]
    if instance is None:
        if CLOCK_PORTS.match(name):
            category = "clock"
        elif SCAN_PORTS.match(name):
            category = "scan"
        elif CONTROL_PORTS.match(name):
            category = "control"
        else:
            category = "data"
        return ("port", units.of_port(name), category)
    master = graph.master(instance)
    if name in CLOCK_PINS or name == "GCLK":
        category = "clock"
    elif SCAN_CELLS.match(instance) or SCAN_PINS.match(name) or (master == "iqc_slice" and name.startswith("scan_")):
        category = "scan"
    elif CONTROL_PINS.match(name) or CONTROL_REGISTERS.match(instance):
        category = "control"
    else:
        category = "data"
    if master == "iqc_slice":
        return ("slice", None, category)
    return ("register", units.of_name(instance), category)


def transparent(graph, cells, instance):
    row = cells.get(("top", instance))
    return bool(row and row["class"] in at.REPAIR_CLASSES and at.TRANSPARENT.match(graph.master(instance)))


def original_net(graph, cells, buffer):
    # Up through the repair buffers to the true driver.
    current = buffer
    seen = set()
    while True:
        inputs = graph.inputs[current]
        net = graph.net_of.get((current, inputs[0])) if len(inputs) == 1 else None
        driver = graph.driver.get(net) if net else None
        if driver is None or driver[0] is None or not transparent(graph, cells, driver[0]) or driver[0] in seen:
            break
        seen.add(driver[0])
        current = driver[0]
    return net, driver


def sinks_below(graph, cells, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in graph.loads.get(current, []):
            if load[0] is not None and transparent(graph, cells, load[0]):
                for pin in graph.outputs[load[0]]:
                    below = graph.net_of.get((load[0], pin))
                    if below:
                        pending.append(below)
            else:
                found.append(load)
    return found


def path_kind(starts, ends):
    if not ends:
        return "unloaded"
    categories = {tag[2] for tag in ends}
    start_categories = {tag[2] for tag in starts}
    if "clock" in categories or "clock" in start_categories:
        return "clock"
    if categories == {"control"} or "control" in start_categories:
        return "reset or scan enable"
    if categories <= {"scan", "control"} or "scan" in start_categories:
        return "scan data"
    data_ends = [tag for tag in ends if tag[2] == "data"]
    data_starts = [tag for tag in starts if tag[2] == "data"] or list(starts)

    def place(tags):
        kinds = {tag[0] for tag in tags}
        for kind in ("slice", "port", "register"):
            if kind in kinds:
                return kind
        return "register"

    start, end = place(data_starts), place(data_ends)
    if start == "register" and end == "register":
        units = {tag[1] for tag in data_starts + data_ends if tag[0] == "register"}
        return "within a top unit" if len(units) <= 1 else "between top units"
    names = {"register": "top register", "port": "port", "slice": "slice"}
    return f"{names[start]} to {names[end]}"


def stage_of(name, master, stage_sets):
    # The newest run of stages back from the final layout in which the name
    # stands for a cell of the same function; the first of them added it.
    added = AFTER_FINAL
    for stage, instances in reversed(stage_sets):
        present = instances.get(name)
        if present is None or at.family(present) != at.family(master):
            break
        added = stage
    return added


def log_excerpt(path):
    lines = []
    for line in Path(path).read_text(errors="replace").splitlines():
        if LOG_LINES.search(line):
            lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="The top's repair buffers by path kind, stage and net length")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD Tcl script on a database")
    parser.add_argument("--layout", required=True, type=Path, help="routed top database")
    parser.add_argument("--cells", required=True, type=Path, help="cells.csv of attribute_cells.py for that layout")
    parser.add_argument("--top-rtl", required=True, type=Path, help="the top's RTL (rtl/carpo_iqc.sv)")
    parser.add_argument("--stages", required=True, type=Path, help="results folder with the stage databases")
    parser.add_argument("--logs", required=True, type=Path, help="logs folder of the same run")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        work = args.out / "dumps"
        cells = at.read_cells(args.cells)
        layout = at.read_dump(at.dump_layout(args.router, args.layout, work, nets=True))
        listed = {name for level, name in cells if level == "top"}
        placed = {name for name, (master, *_) in layout.instances.items() if master != "iqc_slice"}
        if not listed <= placed or len(listed) < 0.9 * len(placed & listed | listed):
            raise at.Failure(f"{args.cells} does not list the cells of {args.layout}")
        stage_sets = []
        for stage, _ in [(BASE_STAGE, "")] + STAGES:
            dump = at.read_dump(at.dump_layout(args.router, args.stages / f"{stage}.odb", work))
            stage_sets.append((stage, {name: values[0] for name, values in dump.instances.items()}))
        excerpts = {}
        for stage in REPAIR_LOGS:
            log = args.logs / f"{stage}.log"
            if not log.is_file():
                raise at.Failure(f"{log}: no such log")
            excerpts[stage] = log_excerpt(log)
    except (at.Failure, OSError) as failure:
        print(f"repair buffers: FAIL: {failure}", file=sys.stderr)
        return 1

    units = at.Units("top", args.top_rtl)
    graph = at.Graph(layout)
    fanout = at.propagate(graph, lambda pin: end_tag(graph, units, pin), forward=True)
    fanin = at.propagate(graph, lambda pin: end_tag(graph, units, pin), forward=False)

    def start_tags(driver):
        if driver is None:
            return frozenset()
        if driver[0] is None or graph.sequential(driver[0]):
            return frozenset([end_tag(graph, units, driver)])
        return fanin(driver[0])

    def end_tags(loads):
        tags = set()
        for load in loads:
            if load[0] is None or graph.sequential(load[0]):
                tags.add(end_tag(graph, units, load))
            else:
                tags |= fanout(load[0])
        return frozenset(tags)

    dbu = layout.dbu
    rows = []
    problems = []
    stage_names = [stage for stage, _ in STAGES] + [AFTER_FINAL]
    # Gates that setup repair rebuilt or cloned are not buffers and have no
    # net of their own to split, so they are only counted.
    gates = collections.Counter()
    for (level, name), cell in sorted(cells.items()):
        if level != "top" or cell["class"] not in at.REPAIR_CLASSES:
            continue
        master = graph.master(name)
        if not transparent(graph, cells, name):
            gates[(cell["class"], cell["kind"])] += 1
            continue
        net, driver = original_net(graph, cells, name)
        own = []
        for pin in graph.outputs[name]:
            below = graph.net_of.get((name, pin))
            if below:
                own += sinks_below(graph, cells, below)
        everything = sinks_below(graph, cells, net) if net else own
        kind = path_kind(start_tags(driver), end_tags(own))
        points = [pin[3:5] for pin in everything]
        if driver is not None:
            points.append(driver[3:5])
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        else:
            hpwl = 0.0
        farthest = 0.0
        if driver is not None and everything:
            farthest = max(abs(pin[3] - driver[3]) + abs(pin[4] - driver[4]) for pin in everything) / dbu
        stage = stage_of(name, master, stage_sets)
        first = dict(stage_sets).get(stage, {}).get(name, master)
        if driver is None:
            driver_name = "none"
        elif driver[0] is None:
            driver_name = f"port {driver[1]}"
        else:
            driver_name = f"{driver[0]}/{driver[1]}"
        rows.append({"instance": name, "master": master, "class": cell["class"], "kind": cell["kind"],
                     "unit": cell["unit"], "stage": stage, "path": kind, "driver": driver_name,
                     "sinks": len(everything), "own_sinks": len(own), "hpwl_um": hpwl, "farthest_um": farthest,
                     "area_um2": cell["area_um2"], "resized_later": "yes" if first != master else "no"})
    if not rows:
        problems.append("no repair buffer found")
    unknown = [row for row in rows if row["path"] not in PATH_KINDS]
    if unknown:
        problems.append(f"{len(unknown)} buffers on no known kind of path, such as {unknown[0]['instance']}")

    at.write_csv(args.out / "repair_buffers.csv", rows, list(rows[0]) if rows else ["instance"])

    text = [f"Repair buffers of {args.layout}: {len(rows):,d} cells, {sum(r['area_um2'] for r in rows):,.1f} um2"]
    for (name, kind), count in sorted(gates.items()):
        text.append(f"  not buffers, left out: {count:,d} {name} ({kind})")
    text.append("")
    kinds = [kind for kind in PATH_KINDS if any(row["path"] == kind for row in rows)]
    by_stage = collections.Counter((row["path"], row["stage"]) for row in rows)
    stages = [stage for stage in stage_names if any(row["stage"] == stage for row in rows)]
    text.append("Stage that added each buffer")
    for stage, label in STAGES + [(AFTER_FINAL, "later steps on the routed top")]:
        if stage in stages:
            text.append(f"  {stage:18s} {label}")
    text.append("")
    text.append(at.table("path kind x stage, cells", kinds, stages, lambda k, s: by_stage[(k, s)]))
    text.append("")
    by_class = collections.Counter((row["path"], row["class"]) for row in rows)
    classes = [name for name in at.REPAIR_CLASSES if any(row["class"] == name for row in rows)]
    text.append(at.table("path kind x class, cells", kinds, classes, lambda k, c: by_class[(k, c)]))
    text.append("")
    by_class_stage = collections.Counter((row["class"], row["stage"]) for row in rows)
    text.append(at.table("class x stage, cells", classes, stages, lambda c, s: by_class_stage[(c, s)]))
    text.append("")

    text.append(f"Net lengths of the original nets (driver to true sinks, buffers collapsed), um")
    header = (f"{'path kind':24s} {'cells':>7s} {'area':>8s} {'HPWL median':>12s} {'HPWL p90':>9s} "
              f"{'far median':>11s} {'far max':>8s} {f'far>{LONG_NET_UM:.0f}':>9s} {'sinks median':>13s}")
    text.append(header)
    for kind in kinds:
        selected = [row for row in rows if row["path"] == kind]
        hpwl = sorted(row["hpwl_um"] for row in selected)
        far = sorted(row["farthest_um"] for row in selected)
        long_count = sum(1 for value in far if value > LONG_NET_UM)
        text.append(f"{kind:24s} {len(selected):7,d} {sum(r['area_um2'] for r in selected):8.1f} "
                    f"{statistics.median(hpwl):12.1f} {hpwl[int(0.9 * (len(hpwl) - 1))]:9.1f} "
                    f"{statistics.median(far):11.1f} {far[-1]:8.1f} {long_count:9,d} "
                    f"{statistics.median(row['sinks'] for row in selected):13.0f}")
    text.append("")

    text.append(f"Buffers on nets whose farthest sink is over {LONG_NET_UM:.0f} um from the driver, by class and kind")
    long_rows = [row for row in rows if row["farthest_um"] > LONG_NET_UM]
    by_long = collections.Counter((row["path"], row["class"]) for row in long_rows)
    long_kinds = [kind for kind in kinds if any(row["path"] == kind for row in long_rows)]
    text.append(at.table("path kind x class, far > 100 um", long_kinds, classes, lambda k, c: by_long[(k, c)]))
    text.append("")

    by_unit = collections.Counter((row["unit"], row["path"]) for row in rows)
    unit_names = sorted({row["unit"] for row in rows}, key=lambda unit: -sum(1 for r in rows if r["unit"] == unit))
    text.append(at.table("unit x path kind, cells", unit_names, kinds, lambda u, k: by_unit[(u, k)]))
    text.append("")
    resized = sum(1 for row in rows if row["resized_later"] == "yes")
    text.append(f"Buffers whose size or threshold changed after the stage that added them: {resized:,d}")
    text.append("")

    # Names that a stage removed and gave again to a new buffer of the same
    # function are counted with the older stage; the logs' own counts show
    # how far that can go.
    text.append("Repair lines of the stage logs")
    for stage, lines in excerpts.items():
        text.append(f"  {stage}")
        for line in lines[:40]:
            text.append(f"    {line}")
    text.append("")
    for problem in problems:
        text.append(f"FAIL: {problem}")
    text.append("FAIL" if problems else "PASS")
    (args.out / "repair_buffers.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
