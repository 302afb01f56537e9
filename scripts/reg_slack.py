#!/usr/bin/env python3
"""Worst setup slack register to register, per mode and corner, from the
timing tables of a sign-off run (timing/MODE/CORNER/sta.tsv).

Sign-off's worst setup figure counts every endpoint: ports, the lockup
latches, which borrow time and so stand at 0 ps, and the asynchronous
controls. This script takes only the 'setup' checks whose start is a
register's clock pin or a hardened block's output pin, and whose end is a
register's data pin or a hardened block's input pin; latches are neither.
It also gives the worst port path and the worst latch endpoint, for the
record.

    reg_slack.py --run build/signoff/carpo_iqc --corner SS [--min-ps 15]

With --min-ps, it fails if any mode's register-to-register slack is below
that figure. A missing table, a mode with no register-to-register path or a
line it cannot read also fail.
"""
import argparse
import os
import sys

MODES = ("func", "shift", "capture", "mbist")


def instance_of(pin):
    """The instance of a pin name 'inst/PIN', or None for a port."""
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def read_table(path):
    registers, macros, latches, rows = set(), set(), set(), []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "register":
                if len(fields) < 2:
                    raise ValueError(f"{path}:{number}: register line without a pin")
                registers.add(instance_of(fields[1]))
            elif kind == "macro_pin":
                if len(fields) != 2 or instance_of(fields[1]) is None:
                    raise ValueError(f"{path}:{number}: macro_pin line not read")
                macros.add(instance_of(fields[1]))
            elif kind == "slack":
                if len(fields) != 7:
                    raise ValueError(f"{path}:{number}: slack line with {len(fields)} fields, not 7")
                _, delay, check, _, slack, end, start = fields
                try:
                    slack = float(slack)
                except ValueError:
                    raise ValueError(f"{path}:{number}: slack '{slack}' is not a number")
                if delay == "max":
                    rows.append((check, slack, end, start))
                    if check == "latch setup":
                        latches.add(instance_of(end))
    if not rows:
        raise ValueError(f"{path}: no setup slack lines")
    if not registers:
        raise ValueError(f"{path}: no register lines")
    return registers - latches, macros, latches, rows


def worst(rows, keep):
    found = None
    for row in rows:
        if keep(row) and (found is None or row[1] < found[1]):
            found = row
    return found


def summarise(path):
    registers, macros, latches, rows = read_table(path)
    sequential = registers | macros

    def reg_to_reg(row):
        check, _, end, start = row
        return (check == "setup" and instance_of(start) in sequential
                and instance_of(end) in sequential)

    def port_path(row):
        check, _, end, start = row
        return check in ("setup", "output setup") and (instance_of(start) is None or instance_of(end) is None)

    return {
        "reg": worst(rows, reg_to_reg),
        "port": worst(rows, port_path),
        "latch": worst(rows, lambda row: row[0] == "latch setup"),
        "all": worst(rows, lambda row: True),
        "latches": len(latches),
    }


def describe(row):
    if row is None:
        return "none"
    check, slack, end, start = row
    return f"{1000 * slack:7.1f} ps  {start} -> {end} ({check})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run", required=True, help="a sign-off run folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--min-ps", type=float, help="fail below this register-to-register slack")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()

    status = 0
    name = os.path.basename(os.path.normpath(args.run))
    print(f"Setup at {args.corner} in the sign-off run {name}")
    for mode in args.modes:
        path = os.path.join(args.run, "timing", mode, args.corner, "sta.tsv")
        if not os.path.isfile(path):
            print(f"FAIL {mode}: {path} is missing")
            status = 1
            continue
        try:
            result = summarise(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {mode}: {error}")
            status = 1
            continue
        print(f"{mode}")
        print(f"  register to register {describe(result['reg'])}")
        print(f"  any endpoint         {describe(result['all'])}")
        print(f"  port paths           {describe(result['port'])}")
        print(f"  lockup latches ({result['latches']})  {describe(result['latch'])}")
        if result["reg"] is None:
            print(f"FAIL {mode}: no register-to-register path")
            status = 1
        elif args.min_ps is not None and 1000 * result["reg"][1] < args.min_ps:
            print(f"FAIL {mode}: register to register {1000 * result['reg'][1]:.1f} ps, under {args.min_ps:g} ps")
            status = 1
    if args.min_ps is not None and status == 0:
        print(f"PASS register to register at least {args.min_ps:g} ps in every mode")
    return status


if __name__ == "__main__":
    sys.exit(main())
