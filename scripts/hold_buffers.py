#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HOLD = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|iqc_slice|fakeram)")
OUTPUTS = ("Y", "CON", "SN")
DEPTH = 64

# PATH CLASSES
# A hold buffer is put on the path that it delays, so it is classed by the
# pin that its chain of buffers ends on.
CLASSES = [
    ("scan and lockups", [r"^u_lockup_", r"^u_scan_gate_", r"/scan_in\[", r"^PIN scan_", r"/SI$"]),
    ("sample inputs", [r"^u_input_capture\."]),
    ("distribution to the slices", [r"^u_distribute\.", r"^u_slice\d/smp_"]),
    ("return from the slices", [r"^u_output_return\.", r"^PIN out_"]),
    ("moments", [r"^u_moment_sum\."]),
    ("coefficients and solver", [r"^u_broadcast\.", r"^u_solver\.", r"^u_block_counter\.", r"^u_slice\d/coef_"]),
    ("packet and TAP", [r"^u_packet\.", r"^u_regs\.", r"^u_tap\.", r"^u_test_sync\.", r"^PIN (pkt_|tdo)",
                        r"^u_slice\d/bist_"]),
    ("reset", [r"^u_reset_", r"^u_slice\d/rst_n"]),
]


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                if current is not None:
                    connections = line.split(" + ")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                        nets[current].append((instance.replace("\\", ""), pin))
                    if " + " in line or line.lstrip().startswith("+"):
                        current = None
    if not masters or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return masters, nets


def classify(sink):
    for name, patterns in CLASSES:
        if any(re.search(pattern, sink) for pattern in patterns):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level by the class of path they delay")
    parser.add_argument("def_file")
    parser.add_argument("--list", action="store_true", help="print each buffer with the pin its chain ends on")
    args = parser.parse_args()
    try:
        masters, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"hold buffers not counted: {error}")
        return 1

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # The chain is followed through buffers and logic to the registers,
    # slice pins and ports that end it.
    def sinks(instance):
        found = []
        pending = [(instance, 0)]
        seen = set()
        while pending:
            current, depth = pending.pop()
            if current in seen or depth > DEPTH:
                continue
            seen.add(current)
            for output in OUTPUTS:
                net = net_of.get((current, output))
                for load, pin in nets.get(net, []):
                    if (load, pin) == (current, output):
                        continue
                    if load == "PIN":
                        found.append(f"PIN {pin}")
                    elif SEQUENTIAL.match(masters.get(load, "")):
                        found.append(f"{load}/{pin}")
                    elif pin not in OUTPUTS:
                        pending.append((load, depth + 1))
        return found

    counts = collections.Counter()
    buffers = [name for name in masters if HOLD.match(name)]
    for name in sorted(buffers):
        ends = sinks(name)
        if not ends:
            counts["unloaded"] += 1
            continue
        classes = sorted({classify(end) for end in ends})
        label = classes[0] if len(classes) == 1 else "shared by " + " and ".join(classes)
        counts[label] += 1
        if args.list:
            print(f"{name} {masters[name]} {label}: {' '.join(ends[:3])}")

    width = max([len(label) for label in counts] + [10])
    print(f"{'class of path':{width}s}  buffers")
    for label, count in counts.most_common():
        print(f"{label:{width}s}  {count:7d}")
    print(f"{'total':{width}s}  {len(buffers):7d}")
    unclassified = counts["other"] + counts["unloaded"]
    if unclassified:
        print(f"hold buffers: {unclassified} on no known class of path")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
