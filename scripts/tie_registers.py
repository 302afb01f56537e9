#!/usr/bin/env python3
"""Copy of a gate netlist with some registers taken out and tied.

Each named register instance is removed and the net on its inverted output
is tied to the complement of the value that the register is held at, so the
rest of the netlist sees the register's output as a constant.
"""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE=VALUE",
                        help="register instance (as in the netlist, without escape) and its held value")
    parser.add_argument("--new-registers", metavar="REPORT",
                        help="tie every new register that this report of scripts/eco_cones.py lists")
    parser.add_argument("--value", choices=("0", "1"), default="0", help="held value of the new registers")
    args = parser.parse_args()

    if args.new_registers:
        for line in Path(args.new_registers).read_text().splitlines():
            if line.startswith("new registers"):
                args.tie += [f"{name}={args.value}" for name in line.split(":", 1)[1].split()]
    if not args.tie:
        raise SystemExit("tie_registers: no register to tie")

    text = Path(args.netlist).read_text()
    ties = []
    for item in args.tie:
        name, value = item.rsplit("=", 1)
        if value not in ("0", "1"):
            raise SystemExit(f"tie_registers: value of {name} must be 0 or 1")
        escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
        pattern = re.compile(r"^\s*(\w+)\s+" + escaped + r"\s*\((.*?)\);\s*$", re.M | re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise SystemExit(f"tie_registers: {name} found {len(matches)} times")
        match = matches[0]
        if not re.match(r"(SDFH|DFFHQN)", match.group(1)):
            raise SystemExit(f"tie_registers: {name} is a {match.group(1)}, not a flop with an inverted output")
        output = re.search(r"\.QN\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(2))
        if not output:
            raise SystemExit(f"tie_registers: {name} has no QN connection")
        net = output.group(1).strip()
        text = text[:match.start()] + text[match.end():]
        # An escaped name ends at white space.
        ties.append(f"  assign {net} = 1'b{1 - int(value)};")

    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(ties) + "\n" + text[end:]
    Path(args.out).write_text(text)
    print(f"tied {len(ties)} registers")


if __name__ == "__main__":
    main()
