#!/usr/bin/env python3
"""Changed registers and their fan-in cones between two synthesized netlists.

The released netlist and the one synthesized from the patched RTL are
compared by register name. A register is new when the released netlist lacks
it, and changed when its data cone in the new netlist reaches a new
register. The cones of the changed registers, traced in the new netlist back
to register outputs, ports and macro pins, are written as a Tcl file that the
layout ECO reads.
"""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$")


# LIBERTY
def pin_directions(lib_files):
    directions = defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# NETLIST
def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [strip_name(part) for part in text[1:-1].split(",")]
    return [strip_name(text)]


def read_netlist(path):
    """Instances as name -> (master, [(pin, bit, net)]) and the top's ports."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement + ";")
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind in ("input", "output", "inout"):
                for name in names.split(","):
                    name = strip_name(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: assign statements are not handled: {statement[:80]}")
            raise SystemExit(f"eco_cones: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = []
        for pin, nets in CONNECTION.findall(connections.strip()):
            bits = split_bits(nets)
            width = len(bits)
            for index, net in enumerate(bits):
                bit = width - 1 - index if width > 1 else None
                pins.append((pin, bit, net))
        instances[strip_name(name)] = (master, pins)
    return instances, ports


def pin_name(pin, bit):
    return pin if bit is None else f"{pin}[{bit}]"


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, bit, net in pins:
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin_name(pin, bit))
                else:
                    self.loads[net].append((name, pin_name(pin, bit)))

    def direction(self, master, pin):
        if master in self.directions:
            if pin not in self.directions[master]:
                raise SystemExit(f"eco_cones: {master} has no pin {pin} in the Liberty files")
            return self.directions[master][pin]
        raise SystemExit(f"eco_cones: no Liberty view of {master}")

    def is_leaf(self, name):
        master = self.instances[name][0]
        return master not in self.directions or SEQUENTIAL.match(master) is not None or \
            master.startswith("fakeram") or master == "iqc_slice"

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if SEQUENTIAL.match(master)}


# CONES
def data_sinks(netlist, name):
    master, pins = netlist.instances[name]
    for pin, bit, net in pins:
        if netlist.direction(master, pin) != "output" and pin not in ("CLK", "CK", "GCLK"):
            yield pin_name(pin, bit), net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib-dir", required=True, help="the kit's Liberty folder, whose SS views are read")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libs = sorted(str(path) for path in Path(args.lib_dir).glob("asap7sc7p5t_*_SS_*.lib*"))
    if not libs:
        raise SystemExit(f"eco_cones: no SS Liberty file in {args.lib_dir}")
    directions = pin_directions(libs + args.macro_lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        raise SystemExit(f"eco_cones: registers dropped by the patch are not handled: {dropped[:5]}")
    if not added:
        raise SystemExit("eco_cones: the patched netlist has no new register")

    # A net depends on the patch when its cone reaches a new register.
    memo = {}

    def reaches_new(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in memo:
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                memo[current] = False
                continue
            instance = driver[0]
            if new.is_leaf(instance):
                memo[current] = instance in added
                continue
            inputs = [n for _, n in data_sinks(new, instance)]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            memo[current] = any(memo[n] for n in inputs)
        return memo[net]

    sinks = []
    for name in sorted(new.instances):
        if not new.is_leaf(name):
            continue
        for pin, net in data_sinks(new, name):
            if name in added or reaches_new(net):
                sinks.append((name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and reaches_new(port):
            raise SystemExit(f"eco_cones: output port {port} depends on the patch, not handled")

    # Cone cells and the leaves they read
    cells = {}
    leaves = {}
    stack = [net for _, _, net in sinks]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} has no driver in the patched netlist")
        if driver[0] == "port":
            leaves[net] = ("port", driver[1])
            continue
        instance, pin = driver
        if new.is_leaf(instance):
            leaves[net] = ("new" if instance in added else "pin", instance, pin)
            continue
        cells[instance] = new.instances[instance]
        for _, input_net in data_sinks(new, instance):
            stack.append(input_net)

    # Clock of each new register, by the old registers on the same clock net
    clocks = {}
    for name in added:
        master, pins = new.instances[name]
        clock_net = next(net for pin, _, net in pins if pin == "CLK")
        partners = sorted(n for n, p in new.loads[clock_net] if n in old_registers and p == "CLK")
        if not partners:
            raise SystemExit(f"eco_cones: no released register shares the clock of {name}")
        clocks[name] = partners

    changed = sorted({name for name, _, _ in sinks if name not in added})
    write_tcl(args.tcl, new, added, changed, sinks, cells, leaves, clocks)
    with open(args.report, "w") as report:
        report.write(f"released registers {len(old_registers)}, patched {len(new_registers)}\n")
        report.write(f"new registers {len(added)}: {' '.join(added)}\n")
        report.write(f"changed registers {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write(f"changed data pins {len(sinks)}\n")
        report.write(f"cone cells {len(cells)}\n")
        report.write(f"cone leaves {len(leaves)}\n")
        by_master = defaultdict(int)
        for master, _ in cells.values():
            by_master[master] += 1
        for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
            report.write(f"  {count:5d} {master}\n")
    print(f"new registers {len(added)}, changed registers {len(changed)}, cone cells {len(cells)}, "
          f"leaves {len(leaves)}")


# TCL DATA
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, new, added, changed, sinks, cells, leaves, clocks):
    lines = ["# Generated by scripts/eco_cones.py from the released and the patched netlist."]
    lines.append("set eco_new_registers {")
    for name in added:
        master, pins = new.instances[name]
        connections = " ".join(f"{pin_name(pin, bit)} {tcl_word(net)}" for pin, bit, net in pins)
        partners = " ".join(tcl_word(db_name(n)) for n in clocks[name])
        lines.append(f"  {{{tcl_word(db_name(name))} {master} {{{connections}}} {{{partners}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        lines.append(f"  {tcl_word(db_name(name))}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for name, pin, net in sinks:
        lines.append(f"  {{{tcl_word(db_name(name))} {pin} {tcl_word(net)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cells):
        master, pins = cells[name]
        connections = " ".join(f"{pin_name(pin, bit)} {tcl_word(net)}" for pin, bit, net in pins)
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net in sorted(leaves):
        leaf = leaves[net]
        if leaf[0] == "port":
            lines.append(f"  {{{tcl_word(net)} port {tcl_word(leaf[1])} {{}}}}")
        else:
            lines.append(f"  {{{tcl_word(net)} {leaf[0]} {tcl_word(db_name(leaf[1]))} {leaf[2]}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
