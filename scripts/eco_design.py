#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project root.

Sign-off reads every path of a design description from the project root,
so the files of the patched copy get the copy's folder in front, and the
testbench is told where the copy's cases are.
"""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(args.source)
    design = json.loads((root / "design.json").read_text())

    def moved(path):
        if not (root / path).exists():
            raise SystemExit(f"eco_design: {path} is not in the patched copy")
        return str(root / path)

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}/" for plusargs in bench["plusargs"]]
    for macro in design["macros"]:
        macro["model"] = moved(macro["model"])
    design["model"] = moved(design["model"])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
