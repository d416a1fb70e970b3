#!/usr/bin/env python3
"""Write the simulator's file list from design.json."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", action="store_true", help="add the testbench files after the RTL")
    parser.add_argument("--extra", action="append", default=[], help="another file, such as cell models")
    parser.add_argument("--output", "-o", default="-")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    lines = []
    for folder in design.get("inc") or []:
        lines.append(f"+incdir+{folder}")
    lines.extend(design["files"])
    if args.bench:
        bench = design["bench"]
        for folder in bench.get("inc") or []:
            lines.append(f"+incdir+{folder}")
        lines.extend(bench["files"])
    lines.extend(args.extra)

    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
