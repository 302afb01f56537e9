#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
RESET_GATES = ("out_valid", "pkt_out_valid", "pkt_in_ready")


class Failure(Exception):
    pass


def corner_files(values, option):
    files = {}
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator or corner not in CORNERS:
            raise Failure(f"{option} takes CORNER=PATH with CORNER one of {', '.join(CORNERS)}, not {value}")
        files[corner] = Path(path)
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# REPORT PARSING
def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


def parse_result(path, mode):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    result = {"black_boxes": [], "worst": {}, "violators": {}, "crossings": [], "reset_gates": {}}
    lines = path.read_text().splitlines()
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "black_box" and len(fields) == 4:
            result["black_boxes"].append(fields[1:])
        elif kind in ("empty_boxes", "slices", "lockups") and len(fields) == 2:
            result[kind] = int(number(fields[1], where))
        elif kind == "registers" and len(fields) == 3:
            result["registers"] = (int(number(fields[1], where)), int(number(fields[2], where)))
        elif kind == "worst" and fields[1:2] and fields[1] in SIDES:
            result["worst"][fields[1]] = path_fields(fields[2:], where)
        elif kind == "violators" and len(fields) == 3 and fields[1] in SIDES:
            result["violators"][fields[1]] = int(number(fields[2], where))
        elif kind == "crossing" and len(fields) >= 4 and fields[1] in SIDES:
            result["crossings"].append((fields[2], fields[1], path_fields(fields[3:], where)))
        elif kind == "reset_gate" and len(fields) >= 3 and fields[1] in RESET_GATES:
            result["reset_gates"][fields[1]] = path_fields(fields[2:], where)
        elif kind == "done" and len(fields) == 1 and count == len(lines):
            result["done"] = True
        else:
            raise Failure(f"{where}: cannot read {line!r}")

    for key in ("done", "empty_boxes", "slices"):
        if key not in result:
            raise Failure(f"{path}: no {key} line, so the session stopped early")
    for side in SIDES:
        if side not in result["worst"] or side not in result["violators"]:
            raise Failure(f"{path}: no worst {side} or violator count")
    if mode in ("shift", "capture"):
        pairs = {f"scan_clk{a}>scan_clk{b}" for a in range(4) for b in range(4) if a != b}
        pairs |= {"registers>lockups", "lockups>registers"}
        if "lockups" not in result:
            raise Failure(f"{path}: no lockup count")
    else:
        pairs = {"top>slice", "slice>top"}
        if "registers" not in result:
            raise Failure(f"{path}: no register counts")
        if set(result["reset_gates"]) != set(RESET_GATES):
            raise Failure(f"{path}: reset gates {sorted(result['reset_gates'])}, expected {list(RESET_GATES)}")
    found = collections.Counter(label for label, side, _ in result["crossings"])
    if set(found) != pairs or set(found.values()) != {2}:
        raise Failure(f"{path}: crossing table has {sorted(found)}, expected {sorted(pairs)}")
    return result


def path_fields(fields, where):
    if fields == ["none"]:
        return None
    if len(fields) != 3:
        raise Failure(f"{where}: a path needs slack, start and end")
    return (number(fields[0], where), fields[1], fields[2])


def report_slacks(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    slacks = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            slack = number(match.group(1), path)
            if (slack < 0) != (match.group(2) == "VIOLATED") and slack != 0:
                raise Failure(f"{path}: slack {slack} is marked {match.group(2)}")
            slacks.append(slack)
        elif "slack" in line and "(" in line:
            raise Failure(f"{path}: cannot read {line!r}")
    return slacks


def parse_annotation(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    text = path.read_text()
    counts = {}
    for key, pattern in (("none", r"^Found (\d+) unannotated drivers\.$"),
                         ("partial", r"^Found (\d+) partially unannotated drivers\.$")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise Failure(f"{path}: no count of {key} annotated drivers")
        counts[key] = int(match.group(1))
    return counts


def parse_unconstrained(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        return []
    match = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", lines[0])
    if not match:
        raise Failure(f"{path}: cannot read {lines[0]!r}")
    names = [line.strip() for line in lines[1:]]
    if len(names) != int(match.group(1)):
        raise Failure(f"{path}: counts {match.group(1)} endpoints and lists {len(names)}")
    return names


SLICE_INSTANCE = re.compile(r"u_slice\d+")
SLICE_INSIDE = re.compile(r"u_slice\d+/")


# Each net of a SPEF with its capacitance in fF, summed as the timer sums it
# with couplings to ground, and its connections.
def read_spef_parts(path):
    names, scale, delimiter = {}, None, ":"
    net = cap = conns = None
    section = None
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Failure(f"{path}:{count}: cannot read {line.strip()!r}")
                scale = number(fields[1], f"{path}:{count}") * units[fields[2].upper()]
            elif key == "*DELIMITER" and len(fields) == 2:
                delimiter = fields[1]
            elif key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
            elif key == "*D_NET":
                if scale is None:
                    raise Failure(f"{path}: no *C_UNIT before the first net")
                net, cap, conns, section = resolve(fields[1], names, delimiter), 0.0, [], None
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*INDUC"):
                section = None
            elif key == "*END":
                if net is None:
                    raise Failure(f"{path}:{count}: *END outside a net")
                yield net, cap * scale, conns
                net = None
            elif section == "names" and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key in ("*P", "*I"):
                conns.append((key[1], resolve(fields[1], names, delimiter)))
            elif section == "cap" and len(fields) in (3, 4):
                cap += number(fields[-1], f"{path}:{count}")
    if net is not None:
        raise Failure(f"{path}: net {net} has no *END")


def resolve(name, names, delimiter):
    if name.startswith("*"):
        head, separator, tail = name.partition(delimiter)
        name = names.get(head, head) + separator + tail
    instance, separator, pin = name.rpartition(delimiter)
    return f"{instance}/{pin}" if separator else name


def spef_boundary(top_spef, slice_spef):
    top_parts, overlaps = [], []
    if top_spef is not None:
        for net, cap, conns in read_spef_parts(top_spef):
            pins = []
            for kind, name in conns:
                instance, _, pin = name.rpartition("/")
                if kind == "I" and SLICE_INSTANCE.fullmatch(instance):
                    pins.append((instance, pin))
                elif kind == "I" and SLICE_INSIDE.match(name):
                    overlaps.append(f"{net} reaches {name}")
            if pins:
                top_parts.append((net, cap, pins))
    slice_parts = [(net, cap, [name for kind, name in conns if kind == "P"])
                   for net, cap, conns in read_spef_parts(slice_spef)]
    slice_parts = [part for part in slice_parts if part[2]]
    if not slice_parts:
        raise Failure(f"{slice_spef}: no net reaches a slice port")
    if overlaps:
        raise Failure(f"{top_spef}: {len(overlaps)} nets of the top hold wire inside a slice, "
                      f"which the slice's SPEF holds too: {', '.join(overlaps[:3])}")
    return top_parts, slice_parts


def boundary_loads(top_parts, slice_parts, instances, top_nets):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    caps = collections.defaultdict(float)
    levels = collections.defaultdict(set)
    for net, cap, pins in top_parts:
        caps[("top", net)] += cap
        for instance, pin in pins:
            parent[find(("top", net))] = find(("pin", instance, pin))
            levels[f"{instance}/{pin}"].add("top")
    for instance in instances:
        for net, cap, ports in slice_parts:
            caps[("slice", instance, net)] += cap
            for port in ports:
                parent[find(("slice", instance, net))] = find(("pin", instance, port))
                levels[f"{instance}/{port}"].add("slice")
    for pin, net in top_nets.items():
        parent[find(("pin", *pin.split("/")))] = find(("net", net))
    totals = collections.defaultdict(float)
    for node, cap in caps.items():
        totals[find(node)] += cap
    return {pin: totals[find(("pin", *pin.split("/")))] for pin in levels}, levels


# Each slice pin's wire load, its top net, and whether that net reaches a pin
# outside the slice, which a net of the top's SPEF must then hold.
def parse_boundary(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    loads, top_nets, outside, pin, section = {}, {}, set(), None, None
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Pin "):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path}:{count}: cannot read {line!r}")
            if pin is not None and pin not in loads:
                raise Failure(f"{path}:{count}: no wire capacitance for {pin}")
            pin, section = fields[1], None
            if fields[2] != "-":
                top_nets[pin] = fields[2]
        elif pin is None:
            raise Failure(f"{path}:{count}: {line!r} comes before any pin")
        elif line.startswith(" Wire capacitance:"):
            loads[pin] = [number(value, f"{path}:{count}") for value in line.split(":", 1)[1].strip().split("-")]
        elif line in ("Driver pins", "Load pins"):
            section = "pins"
        elif not line.strip() or not line.startswith(" "):
            section = None
        elif section == "pins" and not line.split()[0].startswith(pin.split("/")[0] + "/"):
            outside.add(pin)
    if pin is not None and pin not in loads:
        raise Failure(f"{path}: no wire capacitance for {pin}")
    if not loads:
        raise Failure(f"{path}: no slice pin was reported")
    return loads, top_nets, outside


def check_boundary(path, top_parts, slice_parts, with_top):
    loads, top_nets, outside = parse_boundary(path)
    instances = {pin.split("/")[0] for pin in loads} | {instance for _, _, pins in top_parts for instance, _ in pins}
    expected, levels = boundary_loads(top_parts, slice_parts, sorted(instances), top_nets)
    problems = []
    for pin in sorted(set(expected) | set(loads)):
        if pin not in loads:
            problems.append(f"{pin} was not reported")
        elif "slice" not in levels[pin]:
            problems.append(f"{pin} has no net in the slice's SPEF")
        elif with_top and pin in outside and "top" not in levels[pin]:
            problems.append(f"{pin} has no net in the top's SPEF")
        else:
            wrong = [wire for wire in loads[pin] if abs(wire - expected[pin]) > 1e-4 + 1e-5 * expected[pin]]
            if wrong:
                change = "more" if wrong[0] > expected[pin] else "less"
                problems.append(f"{pin} carries {wrong[0]:.6f} fF of wire, {change} than the "
                                f"{expected[pin]:.6f} fF of its parts")
    if problems:
        raise Failure(f"{len(problems)} of {len(expected)} slice pins are not annotated once by each level: "
                      + "; ".join(problems[:4]))
    return len(loads)


def parse_budgets(path, mode):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    text = path.read_text()
    for command in ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load",
                    "set_case_analysis", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"):
        if not re.search(rf"^{command}\b", text, re.M):
            raise Failure(f"{path}: no {command}, so the written constraints are incomplete")
    pins = collections.defaultdict(set)
    for clock, pin in re.findall(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", text):
        pins[clock].add(pin)
    clocks = {"tck", "scan_clk0"} if mode in ("shift", "capture") else {"tck", "clk"}
    if set(pins) != clocks or any(len(found) != 1 for found in pins.values()):
        raise Failure(f"{path}: budgets count from {dict(pins)}, expected one reference pin for each of {sorted(clocks)}")
    return {clock: found.pop() for clock, found in pins.items()}


def endpoint_kind(name):
    level = re.match(r"(u_slice\d+)/", name)
    pin = re.sub(r"\[\d+\]$", "[*]", name.rsplit("/", 1)[-1])
    return ("slices" if level else "top", pin if "/" in name else f"port {pin}")


# SESSIONS
def clean(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        if stale.is_file():
            stale.unlink()


def run_tool(command, environment, log, timeout, name):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{name} timed out after {timeout} s, see {log}") from None
    seconds = time.monotonic() - start
    if status != 0:
        tail = "\n".join(log.read_text().splitlines()[-5:])
        raise Failure(f"{name} ended with status {status}, see {log}\n{tail}")
    errors = [line for line in log.read_text().splitlines() if re.search(r"\[ERROR|^Error", line)]
    if errors:
        raise Failure(errors[0])
    return seconds


# The top is timed alone with each slice as its Liberty view, as sign-off
# times it, so that at_mean_arrival counts from the top's own registers.
# This runs in OpenROAD's timer with the LEFs read, because the router's
# clock arrivals differ by tenths of a picosecond and pick other registers,
# and because the slice's LEF marks it as a block, which the mean leaves out.
def run_budgets(args, mode, corner, inputs, folder):
    clean(folder)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder.resolve()),
                       FLAT_LIB_DIR=str(inputs["lib_dir"].resolve()),
                       FLAT_SRAM_LIB=str(inputs["sram_lib"].resolve()),
                       FLAT_SLICE_LIB=str(inputs["slice_lib"][corner].resolve()),
                       FLAT_LEFS=" ".join(str(path.resolve()) for path in inputs["lefs"]),
                       FLAT_TOP_NETLIST=str(inputs["top_netlist"].resolve()),
                       FLAT_TOP_SPEF=str(inputs["top_spef"][corner].resolve()) if inputs["top_spef"] else "",
                       FLAT_SDC=str(inputs["sdc"].resolve()))
    command = shlex.split(args.budget_sta) + [str(args.budget_script.resolve())]
    run_tool(command, environment, folder / "session.log", args.timeout, "budget session")
    return parse_budgets(folder / "budgets.sdc", mode)


def run_session(args, mode, corner, inputs, folder, sdc, boundary):
    clean(folder)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder.resolve()),
                       FLAT_LIB_DIR=str(inputs["lib_dir"].resolve()),
                       FLAT_SRAM_LIB=str(inputs["sram_lib"].resolve()),
                       FLAT_TOP_NETLIST=str(inputs["top_netlist"].resolve()),
                       FLAT_SLICE_NETLIST=str(inputs["slice_netlist"].resolve()),
                       FLAT_SLICE_SPEF=str(inputs["slice_spef"][corner].resolve()),
                       FLAT_TOP_SPEF=str(inputs["top_spef"][corner].resolve()) if inputs["top_spef"] else "",
                       FLAT_SDC=str(sdc.resolve()))
    command = shlex.split(args.router) + [str(args.script.resolve())]
    seconds = run_tool(command, environment, folder / "session.log", args.timeout, "flat session")
    missing = [line for line in (folder / "session.log").read_text().splitlines() if re.search(r"not found", line)]
    if missing:
        raise Failure(f"flat session: {missing[0]}")

    result = parse_result(folder / "result.tsv", mode)
    result["seconds"] = seconds
    result["annotation"] = parse_annotation(folder / "annotation.rpt")
    result["unconstrained"] = parse_unconstrained(folder / "unconstrained.rpt")
    result["boundary"] = check_boundary(folder / "boundary.rpt", *boundary, with_top=bool(inputs["top_spef"]))
    for side in SIDES:
        slacks = report_slacks(folder / f"{side}.rpt")
        worst = result["worst"][side]
        if worst is None and slacks:
            raise Failure(f"{side}.rpt has paths but no worst {side} path was found")
        if worst is not None and (not slacks or abs(min(slacks) - worst[0]) > 0.11):
            raise Failure(f"worst {side} slack {worst[0]} is not the worst in {side}.rpt")
    return result


def judge(mode, corner, result):
    problems = []
    if result["slices"] != 8:
        problems.append(f"{result['slices']} slices linked, not 8")
    for instance, cell, pins in result["black_boxes"]:
        problems.append(f"black box {instance} ({cell}) with {pins} connected pins")
    for side in SIDES:
        worst = result["worst"][side]
        if worst is None:
            problems.append(f"no {side} path was timed")
        elif worst[0] < 0:
            problems.append(f"{side} slack {worst[0]:.1f} ps, {result['violators'][side]} endpoints")
    for label, side, path in result["crossings"]:
        if path is not None and path[0] < 0:
            problems.append(f"{label} {side} slack {path[0]:.1f} ps")
    for port, path in result["reset_gates"].items():
        if path is None:
            problems.append(f"no path from rst_n through the synchroniser's set to {port}")
        elif path[0] < 0:
            problems.append(f"rst_n to {port} slack {path[0]:.1f} ps")
    return [f"{mode} {corner}: {problem}" for problem in problems]


# SUMMARY
def cell(path):
    return "-" if path is None else f"{path[0]:.1f}"


def write_summary(out, inputs, estimate, references, results, problems, failures):
    lines = ["Flat timing of carpo_iqc with every slice linked as its gate netlist", ""]
    if estimate:
        lines += ["ESTIMATE: the top's wires were not extracted (no top SPEF), so top nets",
                  "carry pin loads only. This run is no sign-off pass.", ""]
    lines += ["Inputs:"]
    for key in ("top_netlist", "slice_netlist", "sdc", "sram_lib"):
        lines.append(f"  {key}: {inputs[key]} ({digest(inputs[key])})")
    period = os.environ.get("IQC_PERIOD")
    lines.append(f"  core period: {period + ' ps (IQC_PERIOD)' if period else 'the SDC default'}")
    for key in ("slice_spef", "slice_lib", "top_spef"):
        for corner, path in sorted(inputs[key].items()):
            lines.append(f"  {key} {corner}: {path} ({digest(path)})")
    lines += ["  SRAM paths use the typical-only fakeram7_64x256 view at every corner,",
              "  derated 0.90 early and 1.10 late as in the slice's sign-off.",
              "  Each mode and corner reads the constraints written by a session of the top",
              "  alone with the slices as Liberty views (budgets/budgets.sdc), so the port",
              "  budgets count from the same reference pins as in sign-off. Each net at",
              "  a slice pin carries the top's wire up to the pin and the slice's wire",
              "  from it, once each, as checked against both SPEFs (boundary.rpt).", ""]

    lines.append(f"{'mode':8} {'corner':6} reference pins of the port budgets")
    for (mode, corner), pins in references.items():
        for clock, pin in sorted(pins.items()):
            lines.append(f"{mode:8} {corner:6} {clock:9} {pin}")
    lines.append("")

    lines.append(f"{'mode':8} {'corner':6} {'setup ps':>9} {'viol':>5} {'hold ps':>9} {'viol':>5} "
                 f"{'unconstr':>8} {'no RC':>6} {'time s':>6}")
    for (mode, corner), result in results.items():
        lines.append(f"{mode:8} {corner:6} {cell(result['worst']['setup']):>9} {result['violators']['setup']:>5} "
                     f"{cell(result['worst']['hold']):>9} {result['violators']['hold']:>5} "
                     f"{len(result['unconstrained']):>8} {result['annotation']['none']:>6} {result['seconds']:>6.0f}")
    for (mode, corner), message in failures.items():
        lines.append(f"{mode:8} {corner:6} FAILED: {message.splitlines()[0]}")
    lines.append("")

    for (mode, corner), result in results.items():
        lines.append(f"{mode} {corner}")
        for side in SIDES:
            path = result["worst"][side]
            if path:
                lines.append(f"  worst {side:5} {path[0]:9.1f}  {path[1]} -> {path[2]}")
        lines.append(f"  {'crossing':22} {'setup ps':>9} {'hold ps':>9}  worst setup path")
        rows = collections.OrderedDict()
        for label, side, path in result["crossings"]:
            rows.setdefault(label, {})[side] = path
        for label, sides in rows.items():
            setup = sides["setup"]
            where = f"{setup[1]} -> {setup[2]}" if setup else "no path"
            lines.append(f"  {label:22} {cell(setup):>9} {cell(sides['hold']):>9}  {where}")
        for label, sides in rows.items():
            hold = sides["hold"]
            if hold:
                lines.append(f"  hold {label:17} {hold[1]} -> {hold[2]}")
        for port, path in result["reset_gates"].items():
            where = f"{path[1]} -> {path[2]}" if path else "no path"
            lines.append(f"  {'rst_n>' + port:22} {cell(path):>9} {'-':>9}  {where}, through the set")
        kinds = collections.Counter(endpoint_kind(name) for name in result["unconstrained"])
        lines.append(f"  unconstrained endpoints: {len(result['unconstrained'])} "
                     f"(listed in {out / f'{mode}_{corner}' / 'unconstrained.rpt'})")
        for (level, pin), count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"    {count:6}  {level} {pin}")
        lines.append(f"  drivers without parasitics: {result['annotation']['none']}, "
                     f"in part: {result['annotation']['partial']}; empty boxes: {result['empty_boxes']}")
        lines.append(f"  slice pins whose net carries each level's part once: {result['boundary']}")
        lines.append("")

    if problems or failures:
        lines.append("FAIL")
        lines += [f"  {problem}" for problem in problems]
        lines += [f"  {mode} {corner}: {message.splitlines()[0]}" for (mode, corner), message in failures.items()]
    elif estimate:
        lines.append("ESTIMATE: no negative slack, top wires not extracted")
    else:
        lines.append("PASS")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every slice linked as gates.")
    parser.add_argument("--router", default=os.environ.get("ROUTER"), help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--script", type=Path, default=Path(__file__).with_name("flat_timing.tcl"))
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--no-top-spef", action="store_true", help="development only: the top's wires are not extracted")
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--slice-spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--slice-lib", action="append", default=[], metavar="CORNER=PATH",
                        help="the slice's Liberty view for the budget session")
    parser.add_argument("--lef", action="append", type=Path, default=[],
                        help="technology, cell, SRAM and slice LEFs for the budget session, technology first")
    parser.add_argument("--budget-sta", default=os.environ.get("BUDGET_STA"),
                        help="command that runs a Tcl script in sign-off's static timer")
    parser.add_argument("--budget-script", type=Path, default=Path(__file__).with_name("flat_budgets.tcl"))
    parser.add_argument("--jobs", type=int, default=4, help="budget sessions at once")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--sram-lib", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--timeout", type=int, default=600, help="seconds per session")
    args = parser.parse_args()

    try:
        if not args.router:
            raise Failure("no router command: give --router or set ROUTER")
        if not args.budget_sta:
            raise Failure("no timer command: give --budget-sta or set BUDGET_STA")
        if not args.lef:
            raise Failure("no LEF: give --lef for the technology, the cells and the slice")
        modes = args.modes.split(",")
        corners = args.corners.split(",")
        if set(modes) - set(MODES) or set(corners) - set(CORNERS):
            raise Failure(f"modes must be among {MODES} and corners among {CORNERS}")
        inputs = {"top_netlist": args.top_netlist, "slice_netlist": args.slice_netlist, "sdc": args.sdc,
                  "sram_lib": args.sram_lib, "lib_dir": args.lib_dir,
                  "lefs": args.lef,
                  "slice_spef": corner_files(args.slice_spef, "--slice-spef"),
                  "slice_lib": corner_files(args.slice_lib, "--slice-lib"),
                  "top_spef": corner_files(args.top_spef, "--top-spef")}
        if args.no_top_spef and inputs["top_spef"]:
            raise Failure("--no-top-spef and --top-spef exclude each other")
        files = [inputs[key] for key in ("top_netlist", "slice_netlist", "sdc", "sram_lib")] + [args.script, args.budget_script]
        files += args.lef
        missing = [str(path) for path in files if not path.is_file()]
        if not args.lib_dir.is_dir():
            missing.append(str(args.lib_dir))
        for key, option in (("slice_spef", "--slice-spef"), ("slice_lib", "--slice-lib"), ("top_spef", "--top-spef")):
            if key == "top_spef" and args.no_top_spef:
                continue
            for corner in corners:
                path = inputs[key].get(corner)
                if path is None:
                    missing.append(f"{option} {corner}=...")
                elif not path.is_file():
                    missing.append(str(path))
        if missing:
            raise Failure("missing input: " + ", ".join(missing))
    except Failure as failure:
        print(f"flat timing: FAIL: {failure}", file=sys.stderr)
        return 1

    if args.no_top_spef:
        print("flat timing: the top's wires were not extracted, so every result is an estimate")
    args.out.mkdir(parents=True, exist_ok=True)
    results, failures, problems, references = {}, {}, [], {}

    # BOUNDARY NETS
    pairs = [(mode, corner) for mode in modes for corner in corners]
    boundaries = {}
    for corner in corners:
        try:
            boundaries[corner] = spef_boundary(inputs["top_spef"].get(corner), inputs["slice_spef"][corner])
        except Failure as failure:
            print(f"flat timing: {corner}: FAILED: {failure}", file=sys.stderr)
            for mode in modes:
                failures[(mode, corner)] = str(failure)
    pairs_left = [pair for pair in pairs if pair not in failures]

    # BUDGETS
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {pair: pool.submit(run_budgets, args, *pair, inputs, args.out / f"{pair[0]}_{pair[1]}" / "budgets")
                for pair in pairs_left}
        for (mode, corner), job in jobs.items():
            try:
                references[(mode, corner)] = job.result()
            except Failure as failure:
                failures[(mode, corner)] = str(failure)
                print(f"flat timing: {mode} {corner}: FAILED: {failure}", file=sys.stderr)

    # FLAT SESSIONS
    for mode, corner in pairs:
        if (mode, corner) in failures:
            continue
        try:
            folder = args.out / f"{mode}_{corner}"
            result = run_session(args, mode, corner, inputs, folder, folder / "budgets" / "budgets.sdc",
                                 boundaries[corner])
        except Failure as failure:
            failures[(mode, corner)] = str(failure)
            print(f"flat timing: {mode} {corner}: FAILED: {failure}", file=sys.stderr)
            continue
        results[(mode, corner)] = result
        problems += judge(mode, corner, result)
        print(f"flat timing: {mode} {corner}: setup {cell(result['worst']['setup'])} ps, "
              f"hold {cell(result['worst']['hold'])} ps, {result['seconds']:.0f} s", flush=True)

    lines = write_summary(args.out, inputs, args.no_top_spef, references, results, problems, failures)
    print("\n".join(lines))
    return 1 if problems or failures else 0


if __name__ == "__main__":
    sys.exit(main())
