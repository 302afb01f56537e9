#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SLICE_MODULE = "iqc_slice"
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
TIMED_SUFFIX = "_timed"
TIMED_DELAY_NS = 0.01


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.ranges.get(port, (None, None))
        return bit_names(port, msb, lsb)


def read_netlist(path):
    """Returns the modules of a flat structural netlist by name."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        tokens = TOKEN.findall(body)
        if "module" not in tokens:
            continue
        tokens = tokens[tokens.index("module"):]
        module = Module(tokens[1])
        statements = split_statements(tokens[2:])
        header = statements.pop(0)
        module.ports = [t for t in header if t not in "(),"]
        for statement in statements:
            parse_statement(module, statement)
        modules[module.name] = module
    return modules


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    return statements


def parse_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        msb = lsb = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if head != "wire":
                module.direction[name] = head
            if msb is not None:
                module.ranges[name] = (msb, lsb)
        return
    if head == "assign":
        equal = statement.index("=")
        module.assigns.append((statement[1:equal], statement[equal + 1:]))
        return
    cell = head
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    name = statement[position].lstrip("\\")
    connections = {}
    tokens = statement[position + 2:-1]
    index = 0
    while index < len(tokens):
        if tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            connections[pin] = tokens[start + 1:end]
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, name, connections))


def expression_bits(module, tokens):
    """Bits of an expression, most significant first. Constants become None."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            index += 1
            continue
        name = token.lstrip("\\")
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                bits.extend(bit_names(name, int(tokens[index + 2]), int(tokens[index + 4])))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        msb, lsb = module.ranges.get(name, (None, None))
        bits.extend(bit_names(name, msb, lsb))
        index += 1
    return bits


def kit_directions(model_dir):
    """Pin directions and declarations of the kit's RVT cells, by base name."""
    cells = {}
    for file_name in sorted(os.listdir(model_dir)):
        if not file_name.endswith(".v"):
            continue
        with open(os.path.join(model_dir, file_name)) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            base, _, header, body = match.groups()
            ports = [p.strip() for p in (header or "").split(",") if p.strip()]
            direction = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", body):
                for pin in declaration.group(2).split(","):
                    direction[pin.split()[-1]] = declaration.group(1)
            cells[base] = (ports, direction)
    return cells


def model_directions(path):
    """Pin directions and widths of a behavioural model with an ANSI header."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    module = Module(re.search(r"\bmodule\s+(\w+)", text).group(1))
    header = text[text.index(") (") + 3:] if ") (" in text else text
    header = header[:header.index(");")]
    for match in DIRECTION.finditer(header):
        kind, _, msb, lsb, name = match.groups()
        name = name.strip().rstrip(",").strip()
        module.direction[name] = kind
        module.ports.append(name)
        if msb is not None:
            module.ranges[name] = (int(msb), int(lsb))
    return module


# CELL FLAVOURS
# The kit's models have no delay with their specify blocks off. Behind a clock
# tree of buffers, a register that sees its clock a few delta cycles late can
# then take its neighbour's new value, so the timed copies delay every register
# and latch output by 10 ps, far below any clock period here.
def wrapper(cell, base, ports, direction, timed):
    name = cell + (TIMED_SUFFIX if timed else "")
    if not ports:
        return [f"module {name};", "endmodule", ""]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {direction[pin]} {pin};")
    outputs = [pin for pin in ports if direction[pin] == "output"]
    inner = {pin: (f"{pin}_cell" if timed and pin in outputs else pin) for pin in ports}
    if timed:
        lines += [f"  wire {inner[pin]};" for pin in outputs]
    binding = ", ".join(f".{pin}({inner[pin]})" for pin in ports)
    lines.append(f"  {base}_ASAP7_75t_R u_cell ({binding});")
    if timed:
        lines += [f"  assign #({TIMED_DELAY_NS}) {pin} = {inner[pin]};" for pin in outputs]
    lines += ["endmodule", ""]
    return lines


def write_flavours(args):
    kit = kit_directions(args.models)
    used = set()
    for path in args.netlists:
        with open(path) as handle:
            for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M):
                used.add(match.group(1))
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        base, flavour = KIT_CELL.match(cell).groups()
        if base not in kit:
            sys.exit(f"gate_netlist: no RVT model for {cell}")
        ports, direction = kit[base]
        if flavour != "R":
            lines += wrapper(cell, base, ports, direction, False)
        if args.timed and REGISTER.match(base):
            lines += wrapper(cell, base, ports, direction, True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    if args.timed:
        os.makedirs(args.timed, exist_ok=True)
        pattern = re.compile(r"^(\s*)((?:SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(?:R|L|SL))(\s)", re.M)
        for index, path in enumerate(args.netlists):
            with open(path) as handle:
                text = pattern.sub(lambda m: m.group(1) + m.group(2) + TIMED_SUFFIX + m.group(3), handle.read())
            with open(os.path.join(args.timed, f"{index}_{os.path.basename(path)}"), "w") as handle:
                handle.write(text)
    print(f"{len(used)} kit cells, wrappers in {args.output}")


# CONNECTIVITY
class Graph:
    """Drivers of every net of one module, with assigns folded into aliases."""

    def __init__(self, module, kit, library):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.alias[target] = source
        self.driver = {}
        self.pins = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.port_bits(port):
                    self.driver[bit] = ("port", bit, None)
        for cell, name, connections in module.instances:
            pins = {}
            for pin, tokens in connections.items():
                bits = expression_bits(module, tokens)
                direction, names = pin_bits(cell, pin, kit, library)
                for pin_bit, net in zip(names[-len(bits):] if bits else [], bits):
                    pins[pin_bit] = net
                    if direction == "output" and net is not None:
                        self.driver[net] = ("cell", name, pin_bit)
            self.pins[name] = (cell, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, net):
        net = self.resolve(net)
        if net not in self.driver:
            raise ChainError(f"net {net} in {self.module.name} has no driver")
        return self.driver[net]


class ChainError(Exception):
    pass


def pin_bits(cell, pin, kit, library):
    if cell in library:
        module = library[cell]
        return module.direction.get(pin, "input"), module.port_bits(pin)
    match = KIT_CELL.match(cell)
    if match and match.group(1) in kit:
        return kit[match.group(1)][1].get(pin, "input"), [pin]
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "input", [pin]
    raise ChainError(f"unknown cell {cell}")


def base_of(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else cell


def clock_group(graph, net):
    """Phase group of a clock net: the scan clock behind its clock mux."""
    for _ in range(64):
        kind, name, pin = graph.source(net)
        if kind == "port":
            found = re.fullmatch(r"scan_clk(\d)", name)
            return int(found.group(1)) if found else None
        cell, pins = graph.pins[name]
        base = base_of(cell)
        if base.startswith(("BUF", "HB", "INV", "CKINV")):
            net = pins["A"]
        elif base.startswith("ICG"):
            net = pins["CLK"]
        elif base.startswith("AO22"):
            # a clock mux passes clk on A1 and the group's scan clock on B1,
            # which reaches it through the port's buffer
            for port in ("scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"):
                if from_port(graph, pins["B1"], port):
                    return int(port[-1])
            return None
        else:
            return None
    return None


def from_port(graph, net, port):
    """True when net is the port itself, or the port through buffers and an
    even number of inverters (INV or CKINV), which repair may put in pairs."""
    inverted = False
    for _ in range(64):
        kind, name, _ = graph.source(net)
        if kind == "port":
            return name == port and not inverted
        cell, pins = graph.pins[name]
        base = base_of(cell)
        if base.startswith(("INV", "CKINV")):
            inverted = not inverted
        elif not base.startswith(("BUF", "HB")):
            return False
        net = pins["A"]
    return False


def trace_segment(graph, net, stop_port, on_slice):
    """Walks backward from net to an input port whose name starts with stop_port.

    Returns the port bit reached and the path as a list of steps, nearest the
    output first: ("flop", name, clock net), ("inv", name), ("lockup", name,
    clock net) or whatever on_slice returns for a slice instance.
    """
    steps = []
    while True:
        kind, name, pin = graph.source(net)
        if kind == "port":
            if not name.startswith(stop_port):
                raise ChainError(f"chain reaches port {name}")
            return name, steps
        cell, pins = graph.pins[name]
        base = base_of(cell)
        if base.startswith("SDFH"):
            steps.append(("flop", name, pins["CLK"]))
            net = pins["SI"]
        elif base.startswith(("INV", "CKINV")):
            steps.append(("inv", name))
            net = pins["A"]
        elif base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith("DLL"):
            steps.append(("lockup", name, pins["CLK"]))
            net = pins["D"]
        elif base.startswith("AND2") and from_port(graph, pins["B"], "test_mode"):
            # test_mode gates scan_out, and passes the chain in test
            net = pins["A"]
        elif base.startswith("AND2") and from_port(graph, pins["A"], "test_mode"):
            net = pins["B"]
        elif base.startswith("AND2") and from_port(graph, pins["B"], "scan_en"):
            # scan_en gates slice 0's entry, and passes the chain while shifting
            net = pins["A"]
        elif cell == SLICE_MODULE:
            step, net = on_slice(name, pin, pins)
            steps.append(step)
        else:
            raise ChainError(f"{cell} {name} drives the chain from {pin}")


def slice_chains(slice_graph):
    chains = {}
    for bit in slice_graph.module.port_bits("scan_out"):
        try:
            start, steps = trace_segment(slice_graph, bit, "scan_in", None)
        except ChainError as error:
            chains[bit] = (None, 0, 0, str(error))
            continue
        flops = sum(1 for step in steps if step[0] == "flop")
        inverters = sum(1 for step in steps if step[0] == "inv")
        chains[bit] = (start, flops, (flops + inverters) % 2, "")
    return chains


def trace_chains(args):
    kit = kit_directions(args.models)
    library = {}
    if args.sram:
        sram = model_directions(args.sram)
        library[sram.name] = sram
    slice_module = read_netlist(args.slice)[SLICE_MODULE]
    library[SLICE_MODULE] = slice_module
    top_module = read_netlist(args.top)[args.top_name]
    slice_graph = Graph(slice_module, kit, library)
    top_graph = Graph(top_module, kit, library)
    inner = slice_chains(slice_graph)

    lines = []
    failures = 0
    plusargs = []
    for bit in reversed(top_module.port_bits("scan_out")):
        chain = int(re.search(r"\[(\d+)\]", bit).group(1))
        problems = []

        def on_slice(instance, pin, pins):
            start, flops, parity, error = inner[pin]
            if start is None:
                raise ChainError(f"slice {pin}: {error}")
            return ("slice", instance, flops, parity, pin, pins["clk"]), pins[start]

        try:
            start, steps = trace_segment(top_graph, bit, "scan_in", on_slice)
        except ChainError as error:
            lines.append(f"chain {chain}: FAIL cannot trace: {error}")
            plusargs += [f"+length{chain}=-1", f"+parity{chain}=0"]
            failures += 1
            continue
        steps.reverse()
        if start != f"scan_in[{chain}]":
            problems.append(f"starts at {start}")

        # SEGMENTS IN SHIFT ORDER
        segments = []
        top_flops = 0
        top_groups = set()
        inversion = 0
        length = 0
        for step in steps:
            if step[0] == "flop":
                top_flops += 1
                top_groups.add(clock_group(top_graph, step[2]))
                if segments and segments[-1][0] != "top":
                    problems.append(f"top flop {step[1]} after {segments[-1][1]}")
                if not segments or segments[-1][0] != "top":
                    segments.append(["top", "top", 0, None])
                segments[-1][2] += 1
                length += 1
                inversion ^= 1
            elif step[0] == "inv":
                inversion ^= 1
            elif step[0] == "lockup":
                segments.append(["lockup", step[1], 0, clock_group(top_graph, step[2])])
            else:
                _, instance, flops, parity, pin, clock = step
                if pin != f"scan_out[{chain}]":
                    problems.append(f"{instance} leaves on {pin}")
                segments.append(["slice", instance, flops, clock_group(top_graph, clock)])
                inversion ^= parity
                length += flops
        if top_flops:
            if top_groups != {0}:
                problems.append(f"top flops on groups {sorted(top_groups, key=str)}")
            for segment in segments:
                if segment[0] == "top":
                    segment[3] = 0

        # ORDER, GROUPS AND LOCKUPS
        slices = [s[1] for s in segments if s[0] == "slice"]
        expected = [f"u_slice{index}" for index in range(8)]
        if slices != expected:
            problems.append(f"slice order {' '.join(slices)}")
        previous = None
        pending_lockups = []
        for segment in segments:
            if segment[0] == "lockup":
                pending_lockups.append(segment)
                continue
            group = segment[3]
            if group is None:
                problems.append(f"{segment[1]} has no scan clock")
            elif previous is not None and previous[3] is not None:
                if group < previous[3]:
                    problems.append(f"{previous[1]} (group {previous[3]}) to {segment[1]} (group {group})")
                wanted = 1 if group > previous[3] else 0
                if len(pending_lockups) != wanted:
                    problems.append(f"{len(pending_lockups)} lockups from {previous[1]} to {segment[1]}")
                for lockup in pending_lockups:
                    if lockup[3] != previous[3]:
                        problems.append(f"lockup {lockup[1]} on group {lockup[3]} after group {previous[3]}")
            pending_lockups = []
            previous = segment
        if pending_lockups:
            problems.append("lockup at the chain end")

        layout = " ".join(
            f"{s[1]}:{s[2]}" if s[0] != "lockup" else f"[{s[1]}:g{s[3]}]" for s in segments
        )
        status = "FAIL " + "; ".join(problems) if problems else "ok"
        lines.append(f"chain {chain}: length {length} parity {inversion} lockups "
                     f"{sum(1 for s in segments if s[0] == 'lockup')} {status}")
        lines.append(f"  {layout}")
        plusargs += [f"+length{chain}={length}", f"+parity{chain}={inversion}"]
        failures += bool(problems)

    for bit, (start, flops, parity, error) in sorted(inner.items()):
        if start is None:
            lines.append(f"slice {bit}: {error}")
        else:
            lines.append(f"slice {bit} <- {start}: {flops} flops, parity {parity}")
    print("\n".join(lines))
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--models", required=True)
    cells.add_argument("--output", required=True)
    cells.add_argument("--timed")
    cells.add_argument("netlists", nargs="+")
    chains = commands.add_parser("chains")
    chains.add_argument("--models", required=True)
    chains.add_argument("--top", required=True)
    chains.add_argument("--top-name", default="carpo_iqc")
    chains.add_argument("--slice", required=True)
    chains.add_argument("--sram")
    chains.add_argument("--plusargs")
    args = parser.parse_args()
    if args.command == "cells":
        write_flavours(args)
        return 0
    return trace_chains(args)


if __name__ == "__main__":
    sys.exit(main())
