#!/usr/bin/env python3
"""Top-level harness around the block's timing model"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="block netlist whose module vmem gives the ports")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(r"^module vmem\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"model harness: no module vmem in {args.netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        sys.exit(f"model harness: module vmem in {args.netlist} declares no ports")

    # Wire every port of the block straight to a top port of the same name
    lines = [f"module vmem_harness ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append("  vmem u_block (" + ",\n    ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"model harness: {len(ports)} ports written to {args.output}")


if __name__ == "__main__":
    main()
