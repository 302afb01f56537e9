#!/usr/bin/env python3
import argparse
import bisect
import collections
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import attribution as at  # noqa: E402

TOLERANCE = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PIN_CLASS = "clock pins"


class Run:
    def __init__(self, folder, config):
        self.folder = Path(folder)
        self.rows = read_instances(self.folder / "power" / "instances.tsv")
        self.report = read_report(self.folder / "report.json")
        self.activity = self.folder / "activity" / "activity.tcl"
        self.added = {}
        if config:
            try:
                with open(config, "rb") as stream:
                    power = tomllib.load(stream).get("power", {})
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise at.Failure(f"{config}: {error}")
            for cell, value in power.get("macro_mw", {}).items():
                if not isinstance(value, (int, float)):
                    raise at.Failure(f"{config}: power.macro_mw.{cell} is not a number")
                self.added[cell] = float(value)

    def figure(self, name):
        value = self.report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise at.Failure(f"{self.folder}/report.json has no figure {name}")
        return float(value)


def read_instances(path):
    rows = []
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise at.Failure(f"{path}: the header is not {' '.join(HEADER)}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(HEADER):
                        raise ValueError
                    values = [float(field) for field in fields[2:]]
                    # A gate's internal power may read a little below zero
                    # where its tables give back charge, as one AND3 did.
                    if any(math.isnan(value) for value in values) or min(values[1:]) < 0 or values[0] < -1e-9:
                        raise ValueError
                except ValueError:
                    raise at.Failure(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
                internal, switching, leakage, total = values
                if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                    raise at.Failure(f"{path}:{number}: the parts do not add up to the total")
                rows.append((fields[0], fields[1], internal, switching, leakage))
    except OSError as error:
        raise at.Failure(str(error))
    if not rows:
        raise at.Failure(f"{path}: no instance")
    return rows


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise at.Failure(f"{path}: {error}")


# ACTIVITY
# Only the clock pins' toggle rates are needed from the run's activity file.
# The output rates find the flops that never change state, whose internal
# power is then the clock pin's alone and checks the estimate.
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\.(CLK|QN|Q)\)" \{(\S+) (\S+)\}$')


def read_clock_activity(path):
    rates = {}
    idle = set()
    try:
        with open(path) as stream:
            for line in stream:
                if not (".CLK)" in line or ".QN)" in line or ".Q)" in line):
                    continue
                match = ACTIVITY.match(line.strip())
                if not match:
                    raise at.Failure(f"{path}: cannot read {line.strip()[:80]!r}")
                name = match.group(1).replace("\\", "")
                rate = float(match.group(3))
                if match.group(2) == "CLK":
                    rates[name] = rate
                elif rate == 0:
                    idle.add(name)
    except (OSError, ValueError) as error:
        raise at.Failure(f"{path}: {error}")
    if not rates:
        raise at.Failure(f"{path}: no clock pin activity")
    return rates, idle


# LIBERTY
# The energy of a clock pin transition, from the CLK pin's internal power
# groups. The groups differ by state (when) and by the rail they charge
# (related_pg_pin); each rail's states are averaged with equal weight and
# the rails are added, as the timer adds them.
def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_clock_energy(paths, cells, slew):
    energies = {}
    for path in paths:
        try:
            text = open_text(path).read()
        except OSError as error:
            raise at.Failure(str(error))
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pin = re.search(r"\n\s*pin\s*\(\s*\"?CLK\"?\s*\)\s*\{", body)
            if not pin:
                continue
            following = re.search(r"\n\s*pin\s*\(", body[pin.end():])
            block = body[pin.end(): pin.end() + following.start() if following else len(body)]
            rails = collections.defaultdict(list)
            for group in re.split(r"\n\s*internal_power\s*\(\s*\)\s*\{", block)[1:]:
                rail = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", group)
                energy = 0.0
                for edge in ("rise_power", "fall_power"):
                    table = re.search(edge + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S)
                    if table:
                        energy += lookup(table.group(1), slew, path, cell)
                rails[rail.group(1) if rail else "VDD"].append(energy)
            if not rails:
                raise at.Failure(f"{path}: {cell} has no internal power on CLK")
            energies[cell] = sum(sum(values) / len(values) for values in rails.values())
    missing = sorted(set(cells) - set(energies))
    if missing:
        raise at.Failure(f"no Liberty file given has the clock pin power of {', '.join(missing[:5])}")
    return energies


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def lookup(body, slew, path, cell):
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        raise at.Failure(f"{path}: {cell} has a power table without values")
    data = numbers(values.group(1))
    index = re.search(r"index_1\s*\((.*?)\)\s*;", body, re.S)
    if not index:
        return data[0]
    points = numbers(index.group(1))
    if len(points) != len(data):
        raise at.Failure(f"{path}: {cell} has a power table that does not match its index")
    position = min(max(bisect.bisect_left(points, slew), 1), len(points) - 1)
    low, high = points[position - 1], points[position]
    share = (slew - low) / (high - low)
    return data[position - 1] + share * (data[position] - data[position - 1])


# POWER BY UNIT AND CLASS
def attribute(run, cells, level, energies, activity, energy_scale):
    rates, idle = activity
    checks = collections.defaultdict(list)
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    clock_pins = collections.Counter()
    physical = 0.0
    macros = collections.Counter()
    for name, cell, internal, switching, leakage in run.rows:
        if PHYSICAL.match(cell):
            physical += internal + switching + leakage
            continue
        row = cells.get((level, name))
        if row is None:
            if cell == "iqc_slice":
                macros[cell] += 1
                continue
            raise at.Failure(f"{run.folder}: {name} ({cell}) has no row in the cell table")
        if row["master"] != cell:
            raise at.Failure(f"{run.folder}: {name} is {cell} there and {row['master']} in the layout")
        key = (row["unit"], row["class"])
        if cell in energies and row["class"] != "clock tree":
            # The clock pin's share is taken out of the flop's internal power
            # and booked as a class of its own.
            rate = rates.get(name)
            if rate is None:
                raise at.Failure(f"{run.activity}: no clock activity for {name}")
            estimate = rate / 2 * energies[cell] * energy_scale
            if name in idle and rate > 0:
                checks[cell].append(internal / estimate)
            share = min(internal, estimate)
            internal -= share
            power[(row["unit"], CLOCK_PIN_CLASS)][0] += share
            clock_pins[cell] += 1
        if row["class"] == "macros":
            macros[cell] += 1
        entry = power[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
    return power, clock_pins, physical, macros, checks


def check_totals(run, name, added_macros):
    listed = [sum(row[index] for row in run.rows) * 1e3 for index in (2, 3, 4)]
    problems = []
    for value, figure in zip(listed, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        stated = run.figure(figure)
        if not math.isclose(value, stated, rel_tol=TOLERANCE, abs_tol=1e-6):
            problems.append(f"{name}: the instances' {figure[:-9]} power is {value:.4f} mW, "
                            f"the run's {figure} {stated:.4f} mW")
    total = sum(listed) + added_macros
    stated = run.figure("power_mw")
    if not math.isclose(total, stated, rel_tol=TOLERANCE):
        problems.append(f"{name}: the instances and macros add up to {total:.4f} mW, the run's power_mw is "
                        f"{stated:.4f} mW")
    return total, stated, problems


def main():
    parser = argparse.ArgumentParser(description="The block's power by level, unit and class from the sign-off runs")
    parser.add_argument("--cells", required=True, type=Path, help="cells.csv of attribute_cells.py")
    parser.add_argument("--top-run", required=True, type=Path, help="sign-off run folder of the top")
    parser.add_argument("--slice-run", required=True, type=Path, help="sign-off run folder of the slice")
    parser.add_argument("--top-config", type=Path, help="the top run's sign-off configuration (power.macro_mw)")
    parser.add_argument("--slice-config", type=Path, help="the slice run's sign-off configuration")
    parser.add_argument("--liberty", required=True, type=Path, nargs="+",
                        help="typical Liberty files of the sequential cells")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    problems = []
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        cells = at.read_cells(args.cells)
        top = Run(args.top_run, args.top_config)
        slice_run = Run(args.slice_run, args.slice_config)
        slew = top.figure("clock_slew_ps")
        period = top.figure("period_ns")
        masters = {row["master"] for row in cells.values() if at.SEQUENTIAL.match(row["master"])
                   and not row["master"].startswith(("fakeram", "ICG"))}
        energies = read_clock_energy(args.liberty, masters, slew)
        results = {}
        for level, run in (("top", top), ("slice", slice_run)):
            rates = read_clock_activity(run.activity)
            # Liberty energy is in fJ here: its units are fF and V.
            results[level] = attribute(run, cells, level, energies, rates, 1e-15)
        slice_total = slice_run.figure("power_mw")

        added = {}
        for level, run in (("top", top), ("slice", slice_run)):
            _, _, _, macros, _ = results[level]
            extra = 0.0
            for cell, count in macros.items():
                if cell in run.added:
                    extra += run.added[cell] * count
                elif cell == "iqc_slice":
                    extra += slice_total * count
            added[level] = extra
        checks = {}
        for level, run in (("top", top), ("slice", slice_run)):
            total, stated, found = check_totals(run, level, added[level])
            checks[level] = (total, stated)
            problems += found
        if results["top"][3].get("iqc_slice", 0) != args.slices:
            problems.append(f"the top's run lists {results['top'][3].get('iqc_slice', 0)} slices, not {args.slices}")
    except at.Failure as failure:
        print(f"attribute power: FAIL: {failure}", file=sys.stderr)
        return 1

    text = []
    text.append(f"Power of the functional workload (sign-off runs {args.top_run} and {args.slice_run})")
    for level in ("top", "slice"):
        total, stated = checks[level]
        text.append(f"  {level}: instances and added macro power {total:.3f} mW, run's power_mw {stated:.3f} mW, "
                    f"{100 * (total / stated - 1):+.3f}%")
    text.append("")

    records = []
    for level, scale in (("top", 1), ("slice", 1), ("slice x 8", args.slices)):
        power = results["top" if level == "top" else "slice"][0]
        for (unit, name), (internal, switching, leakage) in power.items():
            records.append({"level": level, "unit": unit, "class": name, "internal_mw": internal * 1e3 * scale,
                            "switching_mw": switching * 1e3 * scale, "leakage_mw": leakage * 1e3 * scale,
                            "total_mw": (internal + switching + leakage) * 1e3 * scale})
    sram_added = added["slice"]
    records.append({"level": "slice", "unit": "SRAM wrappers", "class": "macros, added by sign-off",
                    "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": sram_added})
    records.append({"level": "slice x 8", "unit": "SRAM wrappers", "class": "macros, added by sign-off",
                    "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": sram_added * args.slices})
    at.write_csv(args.out / "power.csv", records,
                 ["level", "unit", "class", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])

    classes = list(at.CLASS_ORDER) + [CLOCK_PIN_CLASS, "macros, added by sign-off"]
    level_totals = collections.Counter()
    for record in records:
        level_totals[record["level"]] += record["total_mw"]
    text.append(at.table("level, mW", ["top", "slice x 8"], ["power"], lambda l, c: level_totals[l],
                         number="{:,.3f}"))
    text.append("")
    added_parts = collections.Counter()
    for level, title in (("top", "Top"), ("slice", "Slice (one of eight)"), ("slice x 8", "Slices (eight)")):
        selected = [record for record in records if record["level"] == level]
        grid = collections.Counter()
        for record in selected:
            grid[(record["unit"], record["class"])] += record["total_mw"]
        units = sorted({record["unit"] for record in selected},
                       key=lambda unit: -sum(grid[(unit, name)] for name in classes))
        used = [name for name in classes if any(grid[(unit, name)] for unit in units)]
        text.append(f"{title}: power by unit and class, mW")
        text.append(at.table("unit", units, used, lambda u, c: grid[(u, c)], number="{:,.3f}"))
        text.append("")
        parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        for record in selected:
            for index, field in enumerate(("internal_mw", "switching_mw", "leakage_mw")):
                parts[record["class"]][index] += record[field]
        for record in selected:
            if record["class"] == "macros, added by sign-off":
                parts[record["class"]][0] += 0.0
                added_parts[(level, record["class"])] = record["total_mw"]
        text.append(f"{title}: power by class and kind, mW")
        kinds = ["internal", "switching", "leakage", "added"]
        text.append(at.table("class", [name for name in used if name in parts], kinds,
                             lambda c, k: (added_parts[(level, c)] if k == "added"
                                           else parts[c][kinds.index(k)]), number="{:,.3f}"))
        text.append("")

    text.append(f"Clock pin estimate: each flop's CLK internal energy from Liberty at the run's clock slew of "
                f"{slew:.1f} ps (period {period:.3f} ns), times half its clock pin's toggle rate in the run's "
                f"activity file")
    for cell, energy in sorted(energies.items()):
        counts = [results[level][1].get(cell, 0) for level in ("top", "slice")]
        if any(counts):
            text.append(f"  {cell:28s} {energy:6.3f} fJ a cycle, {counts[0]:6,d} in the top, {counts[1]:6,d} a slice")
    text.append("Check on the flops whose output never toggles in the run, so that their internal power is the "
                "clock pin's alone: their listed internal power over the estimate")
    for level in ("top", "slice"):
        for cell, ratios in sorted(results[level][4].items()):
            ratios.sort()
            text.append(f"  {level:6s} {cell:28s} {len(ratios):6,d} flops, ratio median {ratios[len(ratios) // 2]:.3f}, "
                        f"from {ratios[0]:.3f} to {ratios[-1]:.3f}")
    text.append("")
    for level in ("top", "slice"):
        physical = results[level][2]
        text.append(f"{level}: taps, fill and decaps {physical * 1e3:.4f} mW")
    for problem in problems:
        text.append(f"FAIL: {problem}")
    text.append("FAIL" if problems else "PASS")
    (args.out / "power.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
