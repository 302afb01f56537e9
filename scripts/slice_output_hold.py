#!/usr/bin/env python3
"""Sums up the reports of scripts/slice_output_hold.tcl: for every path from
a slice's sample or moment output into a top register, the slice's clock
pin arrival, the slice's output arc, the top's wire and gates with and
without the hold buffers, the capture register's clock arrival and the hold
slack, and what the slack would be without the hold buffers.

    slice_output_hold.py FOLDER [FOLDER ...]    one folder a corner
"""
import re
import statistics
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(\S+) \((\S+)\)")


def parse(text):
    paths = []
    for block in text.split("Startpoint:")[1:]:
        data, _, capture = block.partition("data arrival time")
        launch = arc = arrival = capture_clock = hold_time = slack = None
        hold_delay = 0.0
        hold_cells = 0
        for line in data.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            delay, time, pin, cell = float(match[1]), float(match[2]), match[3], match[4]
            if cell == "iqc_slice" and pin.endswith("/clk"):
                launch = time
            elif cell == "iqc_slice":
                arc = delay
            elif launch is not None and arc is not None and pin.split("/")[0].startswith("hold"):
                hold_delay += delay
                hold_cells += 1
            arrival = time
        for line in capture.splitlines():
            match = LINE.match(line)
            if match and match[3].endswith("/CLK"):
                capture_clock = float(match[2])
            if "library hold time" in line:
                hold_time = float(line.split()[0])
            if "slack" in line:
                slack = float(line.split()[0])
        if None in (launch, arc, arrival, capture_clock, hold_time, slack):
            raise ValueError("a path was not read: " + block.splitlines()[0])
        paths.append(dict(launch=launch, arc=arc, top=arrival - launch - arc, hold_delay=hold_delay,
                          hold_cells=hold_cells, capture=capture_clock, hold_time=hold_time, slack=slack,
                          bare=slack - hold_delay))
    return paths


def main(folders):
    if not folders:
        sys.exit(__doc__)
    status = 0
    for folder in map(Path, folders):
        files = sorted(folder.glob("slice*_*.rpt"))
        if len(files) != 16:
            print(f"FAIL {folder}: {len(files)} reports, not 16")
            status = 1
            continue
        print(f"{folder.name}: mean over the paths of each kind, ps")
        print(f"  {'kind':8s} {'paths':>5s} {'slice clk':>9s} {'arc':>6s} {'top wire':>8s} {'hold bufs':>9s} "
              f"{'buf ps':>6s} {'capture':>7s} {'hold':>5s} {'slack':>6s} {'w/o bufs':>8s} {'<0 w/o':>6s}")
        for kind in ("samples", "moments"):
            paths = []
            for path in files:
                if path.name.endswith(f"_{kind}.rpt"):
                    paths += parse(path.read_text())
            mean = lambda key: statistics.mean(p[key] for p in paths)
            short = sum(1 for p in paths if p["bare"] < 0)
            print(f"  {kind:8s} {len(paths):5d} {mean('launch'):9.1f} {mean('arc'):6.1f} "
                  f"{mean('top') - mean('hold_delay'):8.1f} {sum(p['hold_cells'] for p in paths):9d} "
                  f"{mean('hold_delay'):6.1f} {mean('capture'):7.1f} {mean('hold_time'):5.1f} {mean('slack'):6.1f} "
                  f"{mean('bare'):8.1f} {short:6d}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
