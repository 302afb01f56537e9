#!/usr/bin/env python3
"""Sums up scripts/crosstalk_bound.tcl: for the worst endpoints of a level
as sign-off reads the wires (coupling grounded, factor 1), their slack with
the coupling read at a Miller factor of 2 for setup and 0 for hold.

    crosstalk_bound.py --nominal SETUP_1.tsv --bounded SETUP_2.tsv --kind setup --count 200
"""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: not 'endpoint<TAB>slack'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--bounded", required=True)
    parser.add_argument("--kind", required=True, choices=("setup", "hold"))
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        nominal, bounded = read(args.nominal), read(args.bounded)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1
    worst = sorted(nominal, key=nominal.get)[:args.count]
    missing = [end for end in worst if end not in bounded]
    if missing:
        print(f"FAIL {args.label}: {len(missing)} of the worst {len(worst)} endpoints are not in the bounded list, "
              f"such as {missing[0]}")
        return 1
    shifts = sorted((bounded[end] - nominal[end], end) for end in worst)
    worst_bounded = min(worst, key=lambda end: bounded[end])
    factor = 2 if args.kind == "setup" else 0
    print(f"{args.label} {args.kind}: worst {len(worst)} endpoints, nominal {nominal[worst[0]]:.1f} to "
          f"{nominal[worst[-1]]:.1f} ps; with Miller factor {factor}: worst {bounded[worst_bounded]:.1f} ps at "
          f"{worst_bounded} (nominal {nominal[worst_bounded]:.1f}), change {shifts[0][0]:+.1f} to {shifts[-1][0]:+.1f} ps, "
          f"{sum(1 for end in worst if bounded[end] < 0)} below 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
