#!/usr/bin/env python3
import argparse
import contextlib
import glob
import io
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SLVT_LIMIT_PCT = 32.0
SRAM = check_floorplan.SRAM
SRAMS_PER_SLICE = 2
SRAM_FUNC_MW = 0.4
IR_LIMIT_MV = 19.0
IR_MARGIN = 1.25
LEVELS = ("iqc_slice", "carpo_iqc")
LOADS = (("func", ""), ("shift", "_shift"))
FINAL_DEFS = ("build/iqc_slice/final.def", "build/carpo_iqc/final.def")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL_DEFINITION = ("cells counted: standard-cell instances (masters ending _ASAP7_75t_R, _L or _SL) "
                   "less the physical-only FILLER*, DECAP* and TAPCELL* masters; macros are not counted")


class Unreadable(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, figure, value, limit, passed, source):
        verdict = "INFO" if passed is None else "PASS" if passed else "FAIL"
        self.rows.append((figure, value, limit, verdict, str(source)))

    def fail(self, figure, source, reason):
        self.rows.append((figure, "not read", "", "FAIL", str(source)))
        self.notes.append(f"FAIL: {figure}: {reason}")

    def failed(self):
        return any(row[3] == "FAIL" for row in self.rows)

    def text(self):
        header = ("figure", "value", "limit", "verdict", "source")
        widths = [max(len(row[column]) for row in [header] + self.rows) for column in range(5)]
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in [header] + self.rows]
        lines += self.notes
        lines.append("results: " + ("FAIL" if self.failed() else "PASS"))
        return "\n".join(lines) + "\n"


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not a finite number")
    return value


# SIGN-OFF CONFIGURATIONS AND REPORTS
def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value
    return into


def read_signoff_config(path):
    config = read_signoff_file(Path(path))
    config.setdefault("name", "main" if Path(path).stem == "signoff" else Path(path).stem)
    return config


def read_signoff_file(path):
    try:
        with opened(path) as stream:
            own = tomllib.loads(stream.read())
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    config = {}
    for include in own.get("include", []):
        merge(config, read_signoff_file(ROOT / include))
    return merge(config, {key: value for key, value in own.items() if key != "include"})


def read_report(folder, name):
    path = Path(folder) / "report.json"
    try:
        with opened(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(report, dict) or report.get("name") != name:
        raise Unreadable(f"{path} is not the report of the run {name}")
    return report


def figure_of(report, name, path):
    if name not in report.get("figures", {}):
        raise Unreadable(f"{path} has no figure {name}")
    return number(report["figures"][name], f"{path} figure {name}")


def power_mode(report, path):
    items = report.get("checks", {}).get("power", {}).get("items", [])
    for item in items:
        if item.get("name") == "total":
            match = re.search(r"\bmode (\w+)", item.get("text", ""))
            if match:
                return match.group(1)
    raise Unreadable(f"{path} states no power mode (no power item 'total' naming one)")


# SLVT SHARE
def count_cells(path):
    declared = None
    statements = 0
    cells = 0
    slvt = 0
    macros = {}
    inside = False
    with opened(path) as stream:
        for number_of_line, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS" and not inside:
                if len(words) < 2 or not words[1].isdigit():
                    raise Unreadable(f"{path}:{number_of_line}: cannot read the component count")
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            elif inside and words[0] == "-":
                if len(words) < 3 or words[2] in ("+", ";"):
                    raise Unreadable(f"{path}:{number_of_line}: a component without a master")
                statements += 1
                master = words[2]
                if STANDARD_CELL.search(master):
                    if not PHYSICAL_ONLY.match(master):
                        cells += 1
                        slvt += master.endswith("_SL")
                else:
                    macros[master] = macros.get(master, 0) + 1
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if inside:
        raise Unreadable(f"{path} ends inside its COMPONENTS section")
    if statements != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {statements}")
    if cells == 0:
        raise Unreadable(f"{path} holds no standard cell")
    return cells, slvt, macros


def design_name(path):
    with opened(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                return words[1]
    return Path(path).parent.name


def check_slvt(args, table):
    for path in args.defs or FINAL_DEFS:
        try:
            figure = f"SLVT share, {design_name(path)}"
        except Unreadable:
            figure = f"SLVT share, {Path(path).parent.name}"
        try:
            cells, slvt, macros = count_cells(path)
        except Unreadable as error:
            table.fail(figure, path, error)
            continue
        share = 100 * slvt / cells
        table.add(figure, f"{share:.1f}% ({slvt:,} of {cells:,})", f"at most {SLVT_LIMIT_PCT:g}%",
                  share <= SLVT_LIMIT_PCT, path)
        if macros:
            listed = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
            table.notes.append(f"{path}: not counted: {listed}")
    table.notes.append(CELL_DEFINITION)


# UTILIZATION
def check_utilization(args, table):
    lef_dir = args.lef_dir or (os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
                               if "FLOW_HOME" in os.environ else None)
    try:
        if lef_dir is None:
            raise Unreadable("FLOW_HOME is not set and no --lef-dir is given, so the LEF sizes are not known")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "*.lef"))) + args.lef
        if not lefs:
            raise Unreadable(f"no LEF in {lef_dir}")
        for path in lefs + [args.config, args.def_file]:
            opened(path).close()
        sizes = check_floorplan.read_lef_sizes(lefs)
        settings = check_floorplan.read_config(args.config)
        design = check_floorplan.read_def(args.def_file)

        # The floorplan check prints both measures and judges the rest of the
        # floorplan too. Only its area faults bear on these figures.
        printed = io.StringIO()
        with contextlib.redirect_stdout(printed):
            faults = check_floorplan.check_slice(design, settings, sizes, argparse.Namespace(report=None, routed=True))
        gaps = [fault for fault in faults if fault.startswith("no LEF size") or fault.endswith("is not placed")]
        if gaps:
            raise Unreadable(f"the cell area is incomplete: {gaps[0]}" + (f" and {len(gaps) - 1} more" if len(gaps) > 1 else ""))
        match = re.search(r"^utilisation\s+([\d.]+)% by the plan's measure, ([\d.]+)% as sign-off counts",
                          printed.getvalue(), re.M)
        if not match:
            raise Unreadable("the floorplan check printed no utilisation line")
        target = number(settings.get("SLICE_UTILIZATION"), f"{args.config} SLICE_UTILIZATION")
        band = number(settings.get("SLICE_UTILIZATION_BAND"), f"{args.config} SLICE_UTILIZATION_BAND")
    except Unreadable as error:
        table.fail("utilization, plan's measure", args.def_file, error)
        return
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        table.fail("utilization, plan's measure", args.def_file, f"cannot read the layout ({type(error).__name__}: {error})")
        return
    plan, signoff = float(match.group(1)), float(match.group(2))
    table.add("utilization, plan's measure", f"{plan:.1f}%", f"{target - band:g}% to {target + band:g}%",
              target - band <= plan <= target + band, args.def_file)
    table.add("utilization, sign-off's measure", f"{signoff:.1f}%", "none", None, args.def_file)
    if args.report:
        try:
            report = read_report(Path(args.report).parent, args.run_name or design_name(args.def_file))
            reported = figure_of(report, "utilisation_pct", args.report)
        except Unreadable as error:
            table.fail("utilization, sign-off report", args.report, error)
            return
        table.add("utilization, sign-off report", f"{reported:.1f}%", "none", None, args.report)
    table.notes.append("plan's measure: cells, buffers, clock tree and taps over the core less the SRAMs and "
                       "their halos; sign-off's: the same cells and the SRAMs over the whole core")


# SRAM POWER
def read_instances(path):
    with opened(path) as stream:
        lines = stream.read().splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{index}: {len(fields)} fields, not {len(header)}")
        rows.append((fields[0], fields[1], number(fields[5], f"{path}:{index}")))
    return rows


def check_sram_power(args, table):
    figure = "SRAM power in func"
    try:
        config = read_signoff_config(args.config)
        name = config["name"]
        folder = Path(args.runs) / name
        source = folder / "power" / "instances.tsv"
        report = read_report(folder, name)
        mode = power_mode(report, folder / "report.json")
        if mode != "func":
            raise Unreadable(f"the run {name} measured power in {mode}, not func")
        rows = read_instances(source)
        added = config.get("power", {}).get("macro_mw", {}).get(SRAM, 0.0)
        added = number(added, f"{args.config} power.macro_mw.{SRAM}")
        srams = [(instance, watts * 1e3) for instance, cell, watts in rows if cell == SRAM]
        if len(srams) != args.count:
            raise Unreadable(f"{source} lists {len(srams)} {SRAM} instances, not {args.count}")

        # The run's power_mw holds the added macro power. Comparing it with the
        # listed sum shows whether the instance list holds that power too.
        listed = sum(watts for _, _, watts in rows) * 1e3
        total = figure_of(report, "power_mw", folder / "report.json")
        if math.isclose(listed + added * len(srams), total, rel_tol=1e-4):
            extra = added
        elif math.isclose(listed, total, rel_tol=1e-4):
            extra = 0.0
        else:
            raise Unreadable(f"the instance list sums to {listed:.4f} mW, and neither that nor that plus "
                             f"{added:g} mW per SRAM is the run's power_mw of {total:.4f} mW")
    except Unreadable as error:
        table.fail(figure, args.config, error)
        return
    for instance, listed_mw in srams:
        sram_total = listed_mw + extra
        table.add(f"SRAM power, {instance}", f"{sram_total:.3f} mW ({listed_mw:.3f} listed + {extra:g} added)",
                  f"at least {SRAM_FUNC_MW:g} mW", sram_total >= SRAM_FUNC_MW - 5e-7, source)
    if extra:
        table.notes.append(f"{source} lists each SRAM's Liberty power only; sign-off adds power.macro_mw "
                           f"({added:g} mW per {SRAM}, {args.config}) after writing it, so the total is listed + added")
    else:
        table.notes.append(f"{source} holds the whole SRAM power, so nothing is added to it")


# STATIC IR
def rail_drops(report, path):
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            match = re.search(r"\b([\d.]+(?:e[+-]?\d+)?) mV\b", item.get("text", ""))
            if not match:
                raise Unreadable(f"{path}: cannot read the drop in {item.get('text', '')!r}")
            drops[name[5:]] = number(match.group(1), f"{path} {name}")
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            raise Unreadable(f"{path} has no drop for {rail}")
    worst = figure_of(report, "ir_drop_mv", path)
    if abs(max(drops.values()) - worst) > 0.006 * worst + 1e-6:
        raise Unreadable(f"{path}: the rails' drops {drops} do not agree with ir_drop_mv {worst}")
    return drops


def check_ir(args, table):
    levels = args.levels or LEVELS
    for load, suffix in LOADS:
        drops = {}
        sources = []
        broken = False
        for level in levels:
            source = Path(args.config_dir) / f"{level}{suffix}.toml"
            try:
                name = read_signoff_config(source)["name"]
                folder = Path(args.runs) / name
                source = folder / "report.json"
                sources.append(str(source))
                report = read_report(folder, name)
                mode = power_mode(report, folder / "report.json")
                if mode != load:
                    raise Unreadable(f"the run {name} measured power in {mode}, not {load}")
                for rail, value in sorted(rail_drops(report, source).items()):
                    drops.setdefault(rail, []).append(value)
                    table.add(f"IR, {load} load, {level}, {rail}", f"{value:.3g} mV", "", None, source)
            except Unreadable as error:
                table.fail(f"IR, {load} load, {level}", source, error)
                broken = True
        if broken:
            continue
        for rail, values in sorted(drops.items()):
            if len(values) != len(levels):
                table.fail(f"IR, {load} load, {rail}", ", ".join(sources), f"{rail} is not analysed at every level")
                continue
            scaled = IR_MARGIN * sum(values)
            parts = " + ".join(f"{value:.3g}" for value in values)
            table.add(f"IR, {load} load, {rail}", f"{scaled:.2f} mV ({IR_MARGIN:g} x ({parts}))",
                      f"at most {IR_LIMIT_MV:g} mV", scaled <= IR_LIMIT_MV, ", ".join(sources))
    table.notes.append(f"IR: {IR_MARGIN:g} x the sum of the levels' worst static drops per rail, "
                       f"levels {' + '.join(levels)}, from the drop items of each run's report")
    check_macro_power(args, table, levels)


# The top's shift-load run is given each slice's power by hand, which must be
# the power of the slice's own shift-load run.
MACRO_POWER_TOLERANCE = 0.02


def check_macro_power(args, table, levels):
    for level in levels:
        source = Path(args.config_dir) / f"{level}{LOADS[1][1]}.toml"
        try:
            given = read_signoff_config(source).get("power", {}).get("macro_mw", {})
        except Unreadable as error:
            table.fail(f"macro power, {level}", source, error)
            continue
        for macro, value in sorted(given.items()):
            label = f"macro power, {level}, {macro}"
            try:
                stated = number(value, f"{source} power.macro_mw.{macro}")
                name = read_signoff_config(Path(args.config_dir) / f"{macro}{LOADS[1][1]}.toml")["name"]
                folder = Path(args.runs) / name
                measured = figure_of(read_report(folder, name), "power_mw", folder / "report.json")
            except Unreadable as error:
                table.fail(label, source, error)
                continue
            table.add(label, f"{stated:g} mW given, {measured:.3g} mW measured",
                      f"within {MACRO_POWER_TOLERANCE:.0%}", abs(stated - measured) <= MACRO_POWER_TOLERANCE * measured,
                      f"{source}, {folder / 'report.json'}")


# SHIFT-LOAD POWER
# From release 1.2 on, the block must draw no more than release 1.1 under the
# shift load, in both speed grades of 1.3, since shift runs at 250 MHz in
# both. The
# shift-load run measures only power and IR, so sign-off cannot judge a goal
# on it, and the figure is judged here.
SHIFT_POWER_MW = 54.50


def check_shift_power(args, table):
    figure = "shift-load power, block"
    try:
        name = read_signoff_config(args.config)["name"]
        folder = Path(args.runs) / name
        report = read_report(folder, name)
        mode = power_mode(report, folder / "report.json")
        if mode != "shift":
            raise Unreadable(f"the run {name} measured power in {mode}, not shift")
        measured = figure_of(report, "power_mw", folder / "report.json")
    except (Unreadable, KeyError) as error:
        table.fail(figure, args.config, error)
        return
    table.add(figure, f"{measured:.2f} mW", f"at most {args.limit:.2f} mW", measured <= args.limit,
              folder / "report.json")


# COMMAND LINE
def build_parser():
    parser = argparse.ArgumentParser(description="Project checks on the final layouts and sign-off results")
    parser.add_argument("--out", help="also write the table to this file")
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="SLVT share of the standard cells in each DEF")
    slvt.add_argument("--def", dest="defs", action="append", help="DEF to count (default: both final DEFs)")

    utilization = commands.add_parser("utilization", help="slice utilization by the plan's and sign-off's measures")
    utilization.add_argument("--def", dest="def_file", default="build/iqc_slice/final.def")
    utilization.add_argument("--config", default="flow/iqc_slice/config.mk")
    utilization.add_argument("--lef-dir", help="platform LEF folder (default: $FLOW_HOME/platforms/asap7/lef)")
    utilization.add_argument("--lef", action="append", default=[])
    utilization.add_argument("--report", help="sign-off report.json whose utilisation_pct is shown alongside")
    utilization.add_argument("--run-name", help="name of that sign-off run (default: the DEF's design)")

    sram = commands.add_parser("sram-power", help="power of each SRAM in the slice's func run")
    sram.add_argument("--config", default="signoff/iqc_slice.toml")
    sram.add_argument("--runs", default="build/signoff")
    sram.add_argument("--count", type=int, default=SRAMS_PER_SLICE)

    ir = commands.add_parser("ir", help="static IR of both levels added, under both loads")
    ir.add_argument("--config-dir", default="signoff")
    ir.add_argument("--runs", default="build/signoff")
    ir.add_argument("--level", dest="levels", action="append", help="level in the sum (default: both)")

    shift = commands.add_parser("shift-power", help="the block's power under the shift load")
    shift.add_argument("--config", default="signoff/carpo_iqc_shift.toml")
    shift.add_argument("--runs", default="build/signoff")
    shift.add_argument("--limit", type=float, default=SHIFT_POWER_MW)

    everything = commands.add_parser("all", help="every check on the default files")
    everything.add_argument("--top-def", default=FINAL_DEFS[1], help="the top's final DEF")
    everything.add_argument("--top-level", default=LEVELS[1],
                            help="stem of the top's sign-off configurations, for example carpo_iqc")
    everything.add_argument("--slice-level", default=LEVELS[0],
                            help="stem of the slice's sign-off configurations, for example iqc_slice_1200")
    return parser


CHECKS = {"slvt": check_slvt, "utilization": check_utilization, "sram-power": check_sram_power, "ir": check_ir,
          "shift-power": check_shift_power}


def main():
    parser = build_parser()
    args = parser.parse_args()
    table = Table()
    if args.command == "all":
        extras = {
            "slvt": ["--def", FINAL_DEFS[0], "--def", args.top_def],
            "utilization": ["--report", f"build/signoff/{args.slice_level}/report.json", "--run-name", args.slice_level],
            "sram-power": ["--config", f"signoff/{args.slice_level}.toml"],
            "ir": ["--level", args.slice_level, "--level", args.top_level],
            "shift-power": ["--config", f"signoff/{args.top_level}{LOADS[1][1]}.toml"],
        }
        for command, check in CHECKS.items():
            check(parser.parse_args([command] + extras.get(command, [])), table)
    else:
        CHECKS[args.command](args, table)
    text = table.text()
    sys.stdout.write(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if table.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
