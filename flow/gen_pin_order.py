#!/usr/bin/env python3
import argparse
import csv
import sys

SAMPLES = 32
IN_WIDTH = 7
OUT_WIDTH = 8


def pin_order():
    rows = [("in_valid", "input", "", "", ""), ("out_valid", "output", "", "", "")]
    for plane in range(OUT_WIDTH):
        if plane < IN_WIDTH:
            for sample in range(SAMPLES):
                for tributary in ("i", "q"):
                    rows.append((f"in_{tributary}[{IN_WIDTH * sample + plane}]", "input", plane, sample, tributary.upper()))
        for sample in range(SAMPLES):
            for tributary in ("i", "q"):
                rows.append((f"out_{tributary}[{OUT_WIDTH * sample + plane}]", "output", plane, sample, tributary.upper()))
    return rows


def main():
    parser = argparse.ArgumentParser(description="West-to-east order of the north-edge pins")
    parser.add_argument("output", nargs="?", default="-")
    args = parser.parse_args()
    stream = sys.stdout if args.output == "-" else open(args.output, "w", newline="")
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["position", "pin", "direction", "bit_plane", "sample", "tributary"])
    for position, row in enumerate(pin_order()):
        writer.writerow([position, *row])
    return 0


if __name__ == "__main__":
    sys.exit(main())
