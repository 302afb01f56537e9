#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as netlist  # noqa: E402

CHAINS = 4
GROUPS = 4
SCAN_PERIOD_NS = 4
TRACE_LINE = re.compile(r"^chain (\d+): length (\d+) parity (\d) lockups (\d+) (.*)$")
SHIFT_LINE = re.compile(r"^chain (\d+): (PASS|FAIL) length (-?\d+) parity (\d)(?:, (\d+) bits checked)?")
PLACED = re.compile(r"u_lockup_c\d_g\d\.u_cell|u_clock_mux\d\.u_cell|u_slice\d")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# INPUTS
def read_trace(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = TRACE_LINE.match(line.strip())
            if match:
                chain, length, parity, lockups, status = match.groups()
                chains[int(chain)] = (int(length), int(parity), int(lockups), status)
    return chains


def read_shift_log(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = SHIFT_LINE.match(line.strip())
            if match:
                chain, verdict, length, parity, bits = match.groups()
                chains[int(chain)] = (verdict, int(length), int(parity), int(bits or 0))
    return chains


def read_components(path, wanted):
    """Master, place in um and orientation of the named components."""
    scale = None
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if wanted(name):
                    found[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                   match.group(5))
    if scale is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    return found


# CHAINS IN THE NETLISTS
def slice_orders(graph):
    """Register order of each slice chain, scan_in first, by scan_out bit."""
    orders = {}
    for bit in graph.module.port_bits("scan_out"):
        start, steps = netlist.trace_segment(graph, bit, "scan_in", None)
        steps.reverse()
        orders[bit] = (start, [step[1] for step in steps if step[0] == "flop"],
                       sum(1 for step in steps if step[0] in ("flop", "inv")) % 2)
    return orders


def top_chain(graph, inner, chain):
    def on_slice(instance, pin, pins):
        start, _, _ = inner[pin]
        return ("slice", instance, pin, pins["clk"]), pins[start]

    start, steps = netlist.trace_segment(graph, f"scan_out[{chain}]", "scan_in", on_slice)
    if start != f"scan_in[{chain}]":
        raise Failure(f"chain {chain} starts at {start}")
    steps.reverse()

    segments = []
    parity = 0
    for step in steps:
        kind = step[0]
        if kind == "flop":
            if not segments or segments[-1]["kind"] != "top":
                segments.append({"kind": "top", "name": "top", "registers": [], "clock": step[2]})
            segments[-1]["registers"].append(step[1])
            parity ^= 1
        elif kind == "inv":
            parity ^= 1
        elif kind == "lockup":
            segments.append({"kind": "lockup", "name": step[1], "registers": [], "clock": step[2]})
        else:
            _, instance, pin, clock = step
            if pin != f"scan_out[{chain}]":
                raise Failure(f"chain {chain} leaves {instance} on {pin}")
            _, registers, inner_parity = inner[pin]
            segments.append({"kind": "slice", "name": instance, "clock": clock,
                             "registers": [f"{instance}/{name}" for name in registers]})
            parity ^= inner_parity
    for segment in segments:
        segment["group"] = netlist.clock_group(graph, segment["clock"])
        if segment["group"] is None:
            raise Failure(f"chain {chain}: {segment['name']} is on no scan clock")
    return segments, parity


def check_order(chain, segments):
    slices = [segment["name"] for segment in segments if segment["kind"] == "slice"]
    if slices != [f"u_slice{index}" for index in range(8)]:
        raise Failure(f"chain {chain} passes the slices as {' '.join(slices)}")
    previous = None
    lockups = []
    for segment in segments:
        if segment["kind"] == "lockup":
            lockups.append(segment)
            continue
        if previous is not None:
            if segment["group"] < previous["group"]:
                raise Failure(f"chain {chain} falls from group {previous['group']} to {segment['group']} "
                              f"at {segment['name']}")
            wanted = 1 if segment["group"] > previous["group"] else 0
            if len(lockups) != wanted:
                raise Failure(f"chain {chain} has {len(lockups)} lockups between {previous['name']} and "
                              f"{segment['name']}")
            for lockup in lockups:
                if lockup["group"] != previous["group"]:
                    raise Failure(f"{lockup['name']} is clocked by group {lockup['group']}, "
                                  f"after group {previous['group']}")
                if lockup["name"] != f"u_lockup_c{chain}_g{segment['group']}.u_cell":
                    raise Failure(f"chain {chain} enters group {segment['group']} through {lockup['name']}")
        lockups = []
        previous = segment
    if lockups:
        raise Failure(f"chain {chain} ends on a lockup")


# DESCRIPTION
def describe(args):
    kit = netlist.kit_directions(args.models)
    library = {}
    if args.sram:
        sram = netlist.model_directions(args.sram)
        library[sram.name] = sram
    slice_module = netlist.read_netlist(args.slice)[netlist.SLICE_MODULE]
    library[netlist.SLICE_MODULE] = slice_module
    modules = netlist.read_netlist(args.top)
    if args.top_name not in modules:
        raise Failure(f"{args.top}: no module {args.top_name}")
    top_graph = netlist.Graph(modules[args.top_name], kit, library)
    inner = slice_orders(netlist.Graph(slice_module, kit, library))

    traced = read_trace(args.trace)
    shifted = read_shift_log(args.shift_log)
    placed = read_components(args.def_file, PLACED.fullmatch)

    chains = []
    for chain in range(CHAINS):
        segments, parity = top_chain(top_graph, inner, chain)
        check_order(chain, segments)
        length = sum(len(segment["registers"]) for segment in segments)
        if chain not in traced:
            raise Failure(f"{args.trace} has no line for chain {chain}")
        trace_length, trace_parity, _, status = traced[chain]
        if status != "ok" or (trace_length, trace_parity) != (length, parity):
            raise Failure(f"chain {chain}: the trace says length {trace_length} parity {trace_parity} {status}, "
                          f"the netlists give length {length} parity {parity}")
        if chain not in shifted:
            raise Failure(f"{args.shift_log} has no result for chain {chain}")
        verdict, shift_length, shift_parity, bits = shifted[chain]
        if verdict != "PASS" or (shift_length, shift_parity) != (length, parity):
            raise Failure(f"chain {chain}: the shift simulation says {verdict} length {shift_length} "
                          f"parity {shift_parity}, the netlists give length {length} parity {parity}")
        for segment in segments:
            if segment["kind"] != "top" and segment["name"] not in placed:
                raise Failure(f"{args.def_file} does not place {segment['name']}")
        chains.append((chain, segments, length, parity, bits))

    lockups = [segment for _, segments, *_ in chains for segment in segments if segment["kind"] == "lockup"]
    if len(lockups) != CHAINS * (GROUPS - 1):
        raise Failure(f"{len(lockups)} lockups on the chains, {CHAINS * (GROUPS - 1)} expected")

    lines = []
    say = lines.append
    say("Scan chains of carpo_iqc")
    say("")
    say(f"top netlist    {args.top} sha256 {sha256(args.top)}")
    say(f"slice netlist  {args.slice} sha256 {sha256(args.slice)}")
    say(f"layout         {args.def_file}")
    say(f"scan trace     {args.trace}")
    say(f"shift run      {args.shift_log}")
    say("")
    say("Shift: test_mode 1, scan_en 1. Capture: test_mode 1, scan_en 0. Each scan clock")
    say(f"has a period of {SCAN_PERIOD_NS} ns and scan_clkN rises at N ns, so every shift and the capture")
    say("pulse the clocks in the order " + ", ".join(f"scan_clk{group}" for group in range(GROUPS)) + ".")
    say("Positions count from 1 at scan_in. Each shift cycle moves every bit one position")
    say("towards scan_out, which the register in the last position drives. Polarity is that")
    say("of scan_out against scan_in, since every scan flop passes its bit on inverted.")
    say("")

    say("CHAINS")
    say(f"{'chain':<6} {'scan-in':<11} {'scan-out':<12} {'length':>6}  {'polarity':<9} shift run")
    for chain, _, length, parity, bits in chains:
        say(f"{chain:<6} {f'scan_in[{chain}]':<11} {f'scan_out[{chain}]':<12} {length:>6}  "
            f"{'inverted' if parity else 'true':<9} PASS, {bits} bits checked")
    say("")

    say("PHASE GROUPS")
    say(f"{'group':<6} {'scan clock':<11} {'rises at':<9} {'clock mux':<18} {'mux at (um)':<18} members")
    for group in range(GROUPS):
        members = sorted({segment["name"] for _, segments, *_ in chains for segment in segments
                          if segment["kind"] != "lockup" and segment["group"] == group})
        mux = f"u_clock_mux{group}.u_cell"
        where = f"({placed[mux][1]:.3f}, {placed[mux][2]:.3f})" if mux in placed else "not placed"
        say(f"{group:<6} {f'scan_clk{group}':<11} {f'{group} ns':<9} {mux:<18} {where:<18} {' '.join(members)}")
    say("")

    say("LOCKUPS")
    say("Each latch is clocked by the launching group's tree and is open while that clock is low.")
    say(f"{'latch':<22} {'cell':<18} {'chain':<6} {'after':<9} {'before':<9} {'clock':<10} {'at (um)':<20} orient")
    for chain, segments, *_ in chains:
        for index, segment in enumerate(segments):
            if segment["kind"] != "lockup":
                continue
            master, x, y, orient = placed[segment["name"]]
            clock = f"scan_clk{segment['group']}"
            where = f"({x:.3f}, {y:.3f})"
            say(f"{segment['name']:<22} {master:<18} {chain:<6} {segments[index - 1]['name']:<9} "
                f"{segments[index + 1]['name']:<9} {clock:<10} {where:<20} {orient}")
    say("")

    say("SEGMENTS")
    for chain, segments, *_ in chains:
        position = 1
        say(f"chain {chain}")
        for segment in segments:
            count = len(segment["registers"])
            if segment["kind"] == "lockup":
                say(f"  lockup   {segment['name']}, no position")
                continue
            say(f"  {position:>5}-{position + count - 1:<5} {segment['name']:<9} {count:>5} registers, "
                f"group {segment['group']}, scan_clk{segment['group']}")
            position += count
    say("")

    say("REGISTER ORDER")
    say("chain position group register")
    for chain, segments, *_ in chains:
        position = 1
        for segment in segments:
            if segment["kind"] == "lockup":
                say(f"{chain} - {segment['group']} {segment['name']} (lockup)")
                continue
            for register in segment["registers"]:
                say(f"{chain} {position} {segment['group']} {register}")
                position += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for chain, _, length, parity, _ in chains:
        print(f"chain {chain}: length {length} parity {parity}")
    print(f"{len(lockups)} lockups, description in {args.output}")


def main():
    parser = argparse.ArgumentParser(description="Describe the top-level scan chains for ATPG.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--top-name", default="carpo_iqc")
    parser.add_argument("--slice", required=True, help="the slice's final netlist")
    parser.add_argument("--trace", required=True, help="the scan simulation's chain trace")
    parser.add_argument("--shift-log", required=True, help="the scan simulation's log")
    parser.add_argument("--models", required=True, help="the kit's cell models")
    parser.add_argument("--sram", help="the SRAM model")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        describe(args)
    except (Failure, netlist.ChainError, OSError, KeyError) as error:
        print(f"chain description: FAIL: {error}", file=sys.stderr)
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
