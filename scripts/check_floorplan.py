#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import os
import re
import sys

NORTH_PREFIXES = ("smp_", "cor_")
SRAM = "fakeram7_64x256"
CHAINS = 4
BALANCE = 0.05
SCAN_CELL = re.compile(r"^SDFH")
SKIPPED_CELLS = re.compile(r"^(FILLER|DECAP)")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set()}
    section = None
    pin = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            x, y, count = int(words[3]), int(words[4]), int(words[7])
            step = int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            design["components"][words[1]] = (words[2], place)
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                design["pins"][pin] = {"layers": set(), "place": None, "ports": 0}
            if "+ PORT" in line and pin:
                design["pins"][pin]["ports"] += 1
            match = re.search(r"LAYER (\w+)", line)
            if match and pin:
                design["pins"][pin]["layers"].add(match.group(1))
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin]["place"] = (int(match.group(2)), int(match.group(3)))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                design["nets"][net] = []
            for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", line):
                design["nets"][net].append((instance, terminal))
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", line))
    return design


def unescape(name):
    return name.replace("\\", "")


def follow_chains(design, faults, end_terminal, label):
    terminal_net = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            terminal_net[terminal] = net
    masters = {name: master for name, (master, _) in design["components"].items()}

    # Repair may put buffers or inverter pairs on a chain net, so the next link
    # is looked for through them.
    def next_links(net, end):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, terminal in design["nets"].get(current, []):
                if terminal == "SI" or (instance, terminal) == end:
                    found.append((instance, terminal))
                elif terminal == "A" and BUFFER_CELL.match(masters.get(instance, "")):
                    output = terminal_net.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    chains = []
    for chain in range(CHAINS):
        end = end_terminal(chain)
        net = terminal_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        seen = set()
        while net is not None:
            links = next_links(net, end)
            if end in links:
                if len(links) > 1:
                    faults.append(f"{label} {chain} forks before its end at net {net}")
                break
            if len(links) != 1 or links[0][0] in seen:
                faults.append(f"{label} {chain} breaks after {len(order)} flops at net {net}")
                break
            seen.add(links[0][0])
            order.append(links[0][0])
            net = terminal_net.get((links[0][0], "QN"))
        else:
            faults.append(f"{label} {chain} does not reach {end[0]}/{end[1]}")
        chains.append(order)
    return chains


def trace_chains(design, faults):
    chains = follow_chains(design, faults, lambda chain: ("PIN", f"scan_out[{chain}]"), "chain")
    scan_flops = {name for name, (master, _) in design["components"].items() if SCAN_CELL.match(master)}
    stitched = set().union(*chains) if chains else set()
    missing = scan_flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {unescape(sorted(missing)[0])}")
    for chain, order in enumerate(chains):
        if order and "sync" in unescape(order[-1]).lower():
            faults.append(f"chain {chain} ends on the synchroniser flop {unescape(order[-1])}")
    return chains


def trace_top_chains(design, faults):
    return follow_chains(design, faults, lambda chain: (f"u_scan_gate_c{chain}.u_cell", "A"), "top chain")


def check_slice(design, settings, sizes, args):
    faults = []
    dbu = design["dbu"]
    die = design["die"]

    # FLOW SETTINGS
    if settings.get("MAX_ROUTING_LAYER") != "M6":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M6")
    if settings.get("CORNERS", "").split() != ["slow", "fast"]:
        faults.append("CORNERS is not slow fast")
    if "DFFHQx4_*" not in settings.get("SLICE_DONT_USE_CELLS", "").split():
        faults.append("DFFHQx4 is not barred")

    # CORE AND MACROS
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + round(0.27 * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    halo = float(settings.get("MACRO_ROWS_HALO_X", "2")) * dbu
    macros = []
    cell_area = 0.0
    tap_area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            continue
        if place is None:
            faults.append(f"{unescape(name)} is not placed")
            continue
        width, height = sizes[master]
        if master == SRAM:
            macros.append((name, place, round(width * dbu), round(height * dbu)))
        elif master.startswith("TAPCELL"):
            tap_area += width * height
        elif not SKIPPED_CELLS.match(master):
            cell_area += width * height
    if len(macros) != 2:
        faults.append(f"{len(macros)} SRAMs, not two")
    keepout = 0.0
    for name, (x, y, orient), width, height in macros:
        if orient != "N":
            faults.append(f"{name} is oriented {orient}, so its pins do not face west")
        if core[2] - (x + width) > round(0.054 * dbu) or y < core[1]:
            faults.append(f"{name} is not flush with the core's east edge")
        east = min(x + width + halo, core[2])
        south = max(y - halo, core[1])
        keepout += (east - (x - halo)) * (y + height + halo - south) / dbu ** 2
        for row_x0, row_y, row_x1 in design["rows"]:
            if row_y < y + height + halo and row_y + round(0.27 * dbu) > y - halo and row_x1 > x - halo and row_x0 < x + width + halo:
                faults.append(f"a row enters the halo of {name} at y {row_y / dbu:.3f}")
                break
    if len(macros) == 2:
        (_, (x0, y0, _), w0, h0), (_, (x1, y1, _), w1, h1) = macros
        if x0 != x1 or abs(abs(y1 - y0) - h0) > round(0.5 * dbu) or min(y0, y1) - core[1] > round(0.27 * dbu):
            faults.append("the SRAMs are not stacked in the south-east corner")
        stacked = (max(x0 + w0, x1 + w1) - min(x0, x1) + halo) * (max(y0 + h0, y1 + h1) - min(y0, y1) + halo)
        keepout = stacked / dbu ** 2
    macro_area = sum(width * height for _, _, width, height in macros) / dbu ** 2

    # UTILISATION
    # The routed slice must land within the band around the target. Before
    # the tree and repair the cells are fewer, so a placed slice is only held
    # below the band's top.
    target = float(settings.get("SLICE_UTILIZATION", "52"))
    band = float(settings.get("SLICE_UTILIZATION_BAND", "1"))
    plan_utilization = 100 * (cell_area + tap_area) / (core_area - keepout)
    signoff_utilization = 100 * (cell_area + tap_area + macro_area) / core_area
    low = target - band if getattr(args, "routed", False) else 0.0
    if not low <= plan_utilization <= target + band:
        faults.append(f"utilisation {plan_utilization:.1f}% by the plan's measure is outside "
                      f"{low:g}% to {target + band:g}%")

    # PINS
    for pin, data in design["pins"].items():
        if pin in ("VDD", "VSS"):
            if data["layers"] - {"M6"}:
                faults.append(f"supply pin {pin} lies on {sorted(data['layers'])}")
            continue
        if data["place"] is None:
            faults.append(f"pin {pin} is not placed")
            continue
        x, y = data["place"]
        side = "north" if y >= die[3] - dbu else "south" if y <= die[1] + dbu else "west or east"
        wanted = "north" if pin.startswith(NORTH_PREFIXES) else "south"
        if side != wanted:
            faults.append(f"pin {pin} is on the {side} edge, not the {wanted}")
        if any(int(layer[1:]) > 6 for layer in data["layers"] if layer.startswith("M")):
            faults.append(f"pin {pin} lies above M6")

    # SUPPLY LAYERS
    high = sorted(layer for layer in design["special_layers"] if layer.startswith("M") and int(layer[1:]) > 6)
    if high:
        faults.append(f"the grid uses {high}")

    # SCAN CHAINS
    chains = trace_chains(design, faults)
    lengths = [len(chain) for chain in chains]
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, not {CHAINS}")
    elif max(lengths) == 0 or (max(lengths) - min(lengths)) / max(lengths) > BALANCE:
        faults.append(f"chain lengths {lengths} differ by more than {BALANCE:.0%}")

    # REPORT
    cells = sum(1 for master, _ in design["components"].values() if not SKIPPED_CELLS.match(master))
    logic = sum(1 for master, _ in design["components"].values()
                if not SKIPPED_CELLS.match(master) and not master.startswith("TAPCELL") and master != SRAM)
    print(f"die               {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um")
    print(f"core              {core_area:.1f} um2, SRAM keep-out {keepout:.1f} um2")
    print(f"instances         {cells}, of which {logic} logic cells")
    print(f"cell area         {cell_area:.1f} um2, taps {tap_area:.1f} um2, SRAMs {macro_area:.1f} um2")
    print(f"utilisation       {plan_utilization:.1f}% by the plan's measure, {signoff_utilization:.1f}% as sign-off counts")
    print(f"scan chains       {lengths}")
    if args.report:
        for line in open(args.report):
            if re.match(r"^(wns|tns) ", line):
                print(f"{line.split()[0]} at SS       {line.split()[-1]} ps")
    return faults


def check_top(design, settings, sizes, args):
    faults = []
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]

    # FLOW SETTINGS
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("CORNERS", "").split() != ["slow", "fast"]:
        faults.append("CORNERS is not slow fast")
    for layer in ("M7", "M8", "M9"):
        if layer not in design["special_layers"]:
            faults.append(f"the grid has no {layer} straps")

    # OUTLINE
    if abs(width / height - 2.0) > 0.01:
        faults.append(f"the die is {width:.1f} x {height:.1f} um, not 2:1")

    # SLICES
    slices = []
    for name, (master, place) in design["components"].items():
        if master == "iqc_slice":
            if place is None:
                faults.append(f"{name} is not placed")
                continue
            slices.append((int(re.sub(r"\D", "", name)), place[0] / dbu, place[1] / dbu, place[2]))
    slices.sort()
    slice_width, slice_height = sizes["iqc_slice"]
    if [index for index, *_ in slices] != list(range(8)):
        faults.append(f"slices {[index for index, *_ in slices]} are not u_slice0 to u_slice7")
    channels = []
    for (index, x, y, orient), (_, next_x, next_y, _) in zip(slices, slices[1:] + [(None, die[2], None, None)]):
        if orient != "N":
            faults.append(f"u_slice{index} is oriented {orient}")
        if next_y is not None and next_y != y:
            faults.append(f"u_slice{index} and the next slice are not in one row")
        channels.append(next_x - x - slice_width)
    if channels and max(channels) > float(settings.get("TOP_CHANNEL_LIMIT", "12")):
        faults.append(f"a channel of {max(channels):.2f} um is wider than the limit")
    if channels and min(channels) < 0:
        faults.append("slices overlap")
    bands = {}
    if slices:
        bands = {"north band": die[3] - slices[0][2] - slice_height, "south band": slices[0][2] - die[1],
                 "west column": slices[0][1] - die[0]}
        for band, planned in (("north band", "TOP_NORTH_BAND"), ("south band", "TOP_SOUTH_BAND"),
                              ("west column", "TOP_WEST_COLUMN")):
            if abs(bands[band] - float(settings[planned])) > 2.0:
                faults.append(f"the {band} is {bands[band]:.1f} um, not about {settings[planned]} um")

    # BUMPS
    pitch = float(settings.get("TOP_BUMP_PITCH", "50"))
    half_pad = float(settings.get("TOP_BUMP_PAD", "16")) / 2
    columns = int((width - pitch / 2 - half_pad) // pitch) + 1
    rows = int((height - pitch / 2 - half_pad) // pitch) + 1
    bumps = {"VDD": 0, "VSS": 0}
    for i in range(columns):
        for j in range(rows):
            bumps["VSS" if (i + j) % 2 else "VDD"] += 1
    for net, count in bumps.items():
        data = design["pins"].get(net, {"layers": set(), "ports": 0})
        if data["layers"] != {"M9"} or data["ports"] < count:
            faults.append(f"{net} has {data['ports']} pins on {sorted(data['layers'])}, not one on M9 at each of its {count} bumps")

    # PINS
    order = [row[1] for row in csv.reader(open(args.pin_order))][1:]
    north = []
    for pin, data in design["pins"].items():
        if pin in ("VDD", "VSS") or data["place"] is None:
            if pin not in ("VDD", "VSS"):
                faults.append(f"pin {pin} is not placed")
            continue
        x, y = data["place"]
        if y >= design["die"][3] - dbu:
            side = "north"
            north.append((x, pin))
        elif y <= design["die"][1] + dbu:
            side = "south"
        elif x <= design["die"][0] + dbu:
            side = "west"
        else:
            side = "east"
        wanted = "north" if pin in order else "south" if re.fullmatch(r"clk|scan_clk\d", pin) else "west"
        if side != wanted:
            faults.append(f"pin {pin} is on the {side} edge, not the {wanted}")
    if [pin for _, pin in sorted(north)] != order:
        faults.append("the north pins are not in the order of the pin table")

    # SCAN CHAINS
    # Once placed, each chain runs from its scan input through the top's own
    # flops into slice 0, and only the flops named in the settings stay plain.
    lengths = []
    if args.chains:
        chains = trace_top_chains(design, faults)
        lengths = [len(chain) for chain in chains]
        if max(lengths) == 0 or (max(lengths) - min(lengths)) / max(lengths) > BALANCE:
            faults.append(f"top chain lengths {lengths} differ by more than {BALANCE:.0%}")
        stitched = set().union(*chains)
        scan_flops = {name for name, (master, _) in design["components"].items() if SCAN_CELL.match(master)}
        if scan_flops - stitched:
            faults.append(f"{len(scan_flops - stitched)} top scan flops on no chain, such as "
                          f"{unescape(sorted(scan_flops - stitched)[0])}")
        plain_patterns = settings.get("SCAN_PLAIN_FLOPS", "").split()
        for name, (master, _) in design["components"].items():
            if master.startswith("DFF") and not any(fnmatch.fnmatchcase(unescape(name), pattern)
                                                    for pattern in plain_patterns):
                faults.append(f"{unescape(name)} is a plain flop outside the listed exceptions")
        for chain, order in enumerate(chains):
            if order and "sync" in unescape(order[-1]).lower():
                faults.append(f"top chain {chain} ends on the synchroniser flop {unescape(order[-1])}")

    print(f"die               {width:.3f} x {height:.3f} um")
    print(f"channels          {min(channels):.3f} to {max(channels):.3f} um" if channels else "channels          none")
    for band, value in bands.items():
        print(f"{band:17s} {value:.1f} um")
    print(f"north pins        {len(north)} in table order")
    print(f"supply bumps      {bumps['VDD']} VDD, {bumps['VSS']} VSS")
    if lengths:
        print(f"top scan chains   {lengths}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("slice", "top"), default="slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-order")
    parser.add_argument("--report")
    parser.add_argument("--chains", action="store_true", help="trace the top's scan chains (placed top)")
    parser.add_argument("--routed", action="store_true", help="judge the slice's utilisation as a routed layout")
    args = parser.parse_args()

    settings = read_config(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + args.lef)
    design = read_def(args.def_file)
    check = check_slice if args.level == "slice" else check_top
    faults = check(design, settings, sizes, args)
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan and scan targets:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
