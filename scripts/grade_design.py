#!/usr/bin/env python3
"""Write a speed grade's design file: the given design JSON with the core
clock's period and target set to the grade's, and nothing else changed.

    grade_design.py design.json clk 0.833 > build/grade_1200/design.json
"""
import json
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: grade_design.py DESIGN_JSON CLOCK_PORT PERIOD_NS")
    path, port, period = argv[1], argv[2], float(argv[3])
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {path} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
