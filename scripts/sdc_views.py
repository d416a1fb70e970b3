#!/usr/bin/env python3
"""Constraint views that stand alone"""

import argparse
import re
import sys
from pathlib import Path

COMMON_SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (vmem_common\.tcl)\]\n", re.M)
ARRIVAL_SOURCE = re.compile(r"^(# [^\n]*\n)?source /opt/signoff/sdc\.tcl\n", re.M)
REFERENCE = re.compile(r"^set (\w+)_outside \[at_mean_arrival (\w+)\]\n", re.M)
PORT_DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+)_outside -(max|min) (\S+) (.+)$", re.M)
LEFT_OVER = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|_outside\b|/opt/signoff|\[file |\[info ")


def fail(message):
    sys.exit(f"sdc views: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode-sdc", required=True, help="constraints of one mode, which source the common file")
    parser.add_argument("--output", required=True, help="template with the arrival of every clock at 0")
    args = parser.parse_args()
    mode_file = Path(args.mode_sdc)
    text = mode_file.read_text()

    # Write the common file in place of its source line
    found = COMMON_SOURCE.findall(text)
    if len(found) != 1:
        fail(f"{mode_file} sources vmem_common.tcl {len(found)} times, not once")
    common = (mode_file.parent / found[0]).read_text().split("\n", 1)[1].lstrip("\n")
    text = COMMON_SOURCE.sub(lambda match: common, text)

    # Name each clock's reference and the clock that it stands for
    clocks = {}
    for prefix, clock in REFERENCE.findall(text):
        clocks[prefix] = clock
    if not clocks:
        fail(f"{mode_file} refers no port to a clock arrival")
    text = REFERENCE.sub("", text)

    # Put the arrival numbers where the arrival procedure was read
    lines = ["# Mean clock arrival at the registers, late and early, in ns"]
    for clock in clocks.values():
        lines.append(f"set {clock}_late 0.0")
        lines.append(f"set {clock}_early 0.0")
    if len(ARRIVAL_SOURCE.findall(text)) != 1:
        fail(f"{mode_file} does not read the arrival procedure exactly once")
    text = ARRIVAL_SOURCE.sub(lambda match: "\n".join(lines) + "\n", text)

    # Refer every port delay to its clock
    # The timer takes a reference pin's late arrival for a -max input delay
    # and its early arrival for a -min one. At an output the capture is
    # counted from the reference pin, so the arrival comes off the delay.
    def refer(match):
        direction, prefix, side, value, ports = match.groups()
        if prefix not in clocks:
            fail(f"a port delay refers to {prefix}_outside, which no clock sets")
        clock = clocks[prefix]
        if direction == "input":
            delay = f"${clock}_{'late' if side == 'max' else 'early'} + {value}"
        else:
            delay = f"{value} - ${clock}_{'early' if side == 'max' else 'late'}"
        return f"set_{direction}_delay -clock {clock} -{side} [expr {{{delay}}}] {ports}"

    text, count = PORT_DELAY.subn(refer, text)
    left = sorted({match.group(0) for match in LEFT_OVER.finditer(text)})
    if left:
        fail(f"the view of {mode_file} still holds {', '.join(left)}")
    Path(args.output).write_text(text)
    print(f"sdc views: {count} port delays on {', '.join(clocks.values())} written to {args.output}")


if __name__ == "__main__":
    main()
