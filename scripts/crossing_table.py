#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ("shift", "capture")
CORNERS = ("SS", "FF")
CHAINS = range(4)
ENTERED_GROUPS = (1, 2, 3)
SIDES = (("max", "setup"), ("min", "hold"))
SEGMENTS = ("into", "out")
SCAN_PERIOD_PS = 4000.0

# The flat session of scripts/flat_timing.tcl, and then the worst path into
# each lockup's D and out through its Q, for either delay.
QUERY = r"""
source $::env(CROSSING_FLAT_SCRIPT)
set table [open $::env(FLAT_OUT)/lockups.tsv w]
puts $table "period\t[get_property [get_clocks scan_clk0] period]"
set lockups [lsort [lmap cell [get_cells u_lockup_c*] {get_full_name $cell}]]
puts $table "lockups\t[llength $lockups]"
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_property $clock full_name]
}
foreach lockup $lockups {
  foreach {segment option pin} {into -to D out -through Q} {
    foreach delay {max min} {
      set paths [find_timing_paths $option [get_pins $lockup/$pin] -path_delay $delay -sort_by_slack]
      if {![llength $paths]} {
        puts $table [join [list path $lockup $segment $delay none] \t]
        continue
      }
      set path [lindex $paths 0]
      puts $table [join [list path $lockup $segment $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
        [get_full_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]] \t]
    }
  }
}
puts $table done
close $table
"""


class Failure(Exception):
    pass


def expected_crossings():
    for chain in CHAINS:
        for group in ENTERED_GROUPS:
            yield {"chain": chain, "group": group, "lockup": f"u_lockup_c{chain}_g{group}.u_cell",
                   "from_slice": 2 * group - 1, "to_slice": 2 * group,
                   "launch": f"scan_clk{group - 1}", "capture": f"scan_clk{group}"}


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: {text!r} is not a finite number")
    return value


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})") from None


# FLAT SESSIONS
def run_sessions(args):
    flat = Path(args.flat)
    inputs = flat / "inputs"
    query = Path(args.out) / "lockups.tcl"
    query.parent.mkdir(parents=True, exist_ok=True)
    query.write_text(QUERY)
    for mode in MODES:
        for corner in CORNERS:
            folder = Path(args.out) / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            budgets = flat / f"{mode}_{corner}" / "budgets" / "budgets.sdc"
            needed = [inputs / "top.v", inputs / "slice.v", inputs / f"top_{corner}.spef",
                      inputs / f"slice_{corner}.spef", budgets, Path(args.sram_lib)]
            for path in needed:
                if not path.is_file():
                    raise Failure(f"{path} is missing; run the flat timing first")
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder.resolve()),
                               FLAT_LIB_DIR=str(Path(args.lib_dir).resolve()),
                               FLAT_SRAM_LIB=str(Path(args.sram_lib).resolve()),
                               FLAT_TOP_NETLIST=str((inputs / "top.v").resolve()),
                               FLAT_SLICE_NETLIST=str((inputs / "slice.v").resolve()),
                               FLAT_SLICE_SPEF=str((inputs / f"slice_{corner}.spef").resolve()),
                               FLAT_TOP_SPEF=str((inputs / f"top_{corner}.spef").resolve()),
                               FLAT_SDC=str(budgets.resolve()),
                               CROSSING_FLAT_SCRIPT=str(ROOT / "scripts" / "flat_timing.tcl"))
            (folder / "lockups.tsv").unlink(missing_ok=True)
            log = folder / "session.log"
            with open(log, "w") as handle:
                try:
                    status = subprocess.run(shlex.split(args.router) + [str(query.resolve())], env=environment,
                                            stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    raise Failure(f"{mode} {corner}: the flat session timed out after {args.timeout} s") from None
            text = log.read_text()
            errors = [line for line in text.splitlines() if re.search(r"\[ERROR|^Error|not found", line)]
            if status != 0 or errors:
                raise Failure(f"{mode} {corner}: the flat session failed (status {status}), see {log}"
                              + (f": {errors[0]}" if errors else ""))


def read_flat(path):
    lines = read_lines(path)
    if not lines or lines[-1] != "done":
        raise Failure(f"{path} does not end with done, so the session stopped early")
    scale = None
    count = None
    paths = {}
    for index, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        where = f"{path}:{index}"
        if fields[0] == "period" and len(fields) == 2:
            period = number(fields[1], where)
            if math.isclose(period, SCAN_PERIOD_PS):
                scale = 1.0
            elif math.isclose(period, SCAN_PERIOD_PS / 1000):
                scale = 1000.0
            else:
                raise Failure(f"{where}: scan_clk0 has a period of {period}, neither 4 ns nor 4000 ps")
        elif fields[0] == "lockups" and len(fields) == 2:
            count = int(number(fields[1], where))
        elif fields[0] == "path" and len(fields) == 5 and fields[4] == "none":
            paths[(fields[1], fields[2], fields[3])] = None
        elif fields[0] == "path" and len(fields) == 9:
            lockup, segment, delay = fields[1:4]
            if segment not in SEGMENTS or delay not in ("max", "min"):
                raise Failure(f"{where}: unknown segment or delay in {line!r}")
            paths[(lockup, segment, delay)] = {"slack": number(fields[4], where), "start": fields[5],
                                               "start_clock": fields[6], "end": fields[7], "end_clock": fields[8]}
        else:
            raise Failure(f"{where}: cannot read {line!r}")
    if scale is None or count is None:
        raise Failure(f"{path} states no scan period or lockup count")
    for entry in paths.values():
        if entry:
            entry["slack"] *= scale
    return count, paths


# SIGN-OFF REPORTS
# Sign-off times the top with each slice as its Liberty view, so a crossing
# ends at the slice pins there.
def read_signoff(path):
    slacks = {}
    for index, line in enumerate(read_lines(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Failure(f"{path}:{index}: {len(fields)} fields in a slack line, not 7")
        slacks[(fields[1], fields[5], fields[6])] = number(fields[4], f"{path}:{index}") * 1000.0
    if not slacks:
        raise Failure(f"{path} holds no slack")
    return slacks


def signoff_slack(slacks, delay, end, start, where):
    if (delay, end, start) not in slacks:
        raise Failure(f"{where} has no {delay} path from {start} to {end}")
    return slacks[(delay, end, start)]


# TABLE
def check_path(entry, crossing, segment, where):
    lockup = crossing["lockup"]
    if entry is None:
        raise Failure(f"{where}: no path {'into' if segment == 'into' else 'out of'} {lockup}")
    if segment == "into":
        slice_pin, register = entry["start"], f"u_slice{crossing['from_slice']}/"
        clocks = (crossing["launch"], crossing["launch"])
    else:
        slice_pin, register = entry["end"], f"u_slice{crossing['to_slice']}/"
        clocks = (crossing["launch"], crossing["capture"])
    if not slice_pin.startswith(register):
        raise Failure(f"{where}: the path {segment} {lockup} runs {entry['start']} to {entry['end']}, "
                      f"not through {register.rstrip('/')}")
    if (entry["start_clock"], entry["end_clock"]) != clocks:
        raise Failure(f"{where}: the path {segment} {lockup} is clocked {entry['start_clock']} to "
                      f"{entry['end_clock']}, not {clocks[0]} to {clocks[1]}")
    return slice_pin


def build_rows(args):
    flat = {}
    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.out) / f"{mode}_{corner}" / "lockups.tsv"
            count, paths = read_flat(path)
            if count != len(list(expected_crossings())):
                raise Failure(f"{path}: {count} lockups, not {len(list(expected_crossings()))}")
            flat[(mode, corner)] = (path, paths)
            signoff[(mode, corner)] = (Path(args.signoff) / mode / corner / "sta.tsv",
                                       read_signoff(Path(args.signoff) / mode / corner / "sta.tsv"))
    rows = []
    for crossing in expected_crossings():
        lockup = crossing["lockup"]
        chain = crossing["chain"]
        for segment in SEGMENTS:
            for mode in MODES:
                figures = {}
                register = None
                for corner in CORNERS:
                    path, paths = flat[(mode, corner)]
                    for delay, check in SIDES:
                        entry = paths.get((lockup, segment, delay))
                        pin = check_path(entry, crossing, segment, f"{path} ({delay})")
                        if delay == "max" and corner == "SS":
                            register = pin
                        figures[(check, corner)] = entry["slack"]
                    where, slacks = signoff[(mode, corner)]
                    if segment == "into":
                        start, end = f"u_slice{crossing['from_slice']}/scan_out[{chain}]", f"{lockup}/D"
                    else:
                        start, end = f"{lockup}/Q", f"u_slice{crossing['to_slice']}/scan_in[{chain}]"
                    for delay, check in SIDES:
                        figures[("signoff " + check, corner)] = signoff_slack(slacks, delay, end, start, where)
                clocks = (crossing["launch"], crossing["launch"] if segment == "into" else crossing["capture"])
                rows.append((str(chain), f"{crossing['from_slice']} to {crossing['to_slice']}",
                             lockup.split(".")[0], "flop to latch" if segment == "into" else "latch to flop",
                             register, mode, *clocks,
                             *(f"{figures[(check, corner)]:.1f}" for check in ("setup", "hold") for corner in CORNERS),
                             f"{figures[('signoff setup', 'SS')]:.1f}", f"{figures[('signoff hold', 'FF')]:.1f}"))
    return rows


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Setup and hold at every phase-group crossing of the scan chains")
    parser.add_argument("--signoff", default="build/signoff/carpo_iqc/timing", help="sign-off's timing folder")
    parser.add_argument("--out", required=True, help="folder of the flat sessions' lockups.tsv")
    parser.add_argument("--router", help="timer command; when given, the flat sessions run first")
    parser.add_argument("--flat", default="build/flat", help="flat timing folder with inputs/ and the budgets")
    parser.add_argument("--lib-dir")
    parser.add_argument("--sram-lib")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    try:
        if args.router:
            if not args.lib_dir or not args.sram_lib:
                raise Failure("--router needs --lib-dir and --sram-lib")
            run_sessions(args)
        rows = build_rows(args)
    except Failure as error:
        print(f"crossing_table: {error}", file=sys.stderr)
        return 1
    header = ("chain", "slices", "lockup", "path", "slice flop", "mode", "launch", "capture",
              "setup SS", "setup FF", "hold SS", "hold FF", "sign-off setup SS", "sign-off hold FF")
    text = rst_table(header, rows)
    (Path(args.out) / "crossings.rst").write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
