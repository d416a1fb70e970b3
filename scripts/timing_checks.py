#!/usr/bin/env python3
"""Judge the timing check violations of a simulation with delays

A violation passes only where the design expects one:
  - on a synchronizer's first stage (an instance named first_stage or
    sync_first_stage), whose data or reset comes from another clock or from
    a port with no clock, at any time;
  - as a setup miss on a scan flop while the chains shift (before the time
    that the bench prints as 'shift ends at'). In shift every scan flop
    takes its scan input, which comes from the same clock's chain, but the
    cell model checks its functional data input too, whose logic may start
    in another clock domain; all clocks pulse together in shift.
Every other violation fails, and so does a report or log that cannot be
read, or a count that differs between them.
"""

import argparse
import re
import sys
from collections import Counter

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
FIRST_STAGE = re.compile(r"\.(sync_)?first_stage(\[\d+\])?(\$\S*)?$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SHIFT_END = re.compile(r"^exit: shift ends at ([0-9.]+) ns$", re.M)
SUMMARY = re.compile(r"^\[tchk\] timing checks \([^)]*unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the simulator's timing check report")
    parser.add_argument("--log", required=True, help="the simulation's log")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    def fail(message):
        print(f"{args.label}: {message}")
        print(f"{args.label}: FAIL")
        sys.exit(1)

    try:
        log = open(args.log).read()
        lines = open(args.report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}")
    shift = SHIFT_END.search(log)
    summary = SUMMARY.findall(log)
    if not shift:
        fail(f"no 'shift ends at' line in {args.log}")
    if len(summary) != 1:
        fail(f"{len(summary)} timing check summaries in {args.log}, one expected")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{args.report} has no report header")
    shift_end_ps = float(shift.group(1)) * 1000.0

    allowed = Counter()
    missed = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"unreadable line in {args.report}: {line}")
        try:
            time_ps = float(fields[0])
        except ValueError:
            fail(f"unreadable time in {args.report}: {line}")
        instance, cell, check = fields[1], fields[2], fields[3]
        if FIRST_STAGE.search(instance):
            allowed["synchronizer first stage"] += 1
        elif SCAN_FLOP.match(cell) and check == "$setup" and time_ps < shift_end_ps:
            allowed["scan flop setup in shift"] += 1
        else:
            missed.append(fields)
    rows = len(lines) - 1
    if int(summary[0][0]) != rows:
        fail(f"the log counts {summary[0][0]} violations, the report holds {rows}")

    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(allowed.items())) or "none"
    print(f"{args.label}: {rows} timing check violations, shift ends at {shift.group(1)} ns; expected: {kinds}")
    for fields in missed[:10]:
        print(f"{args.label}: MISS {fields[3]} at {float(fields[0]) / 1000.0:.3f} ns on {fields[1]} ({fields[2]}), "
              f"short by {fields[7]} ps")
    if missed:
        fail(f"{len(missed)} violations outside synchronizer first stages and shift")
    print(f"{args.label}: PASS")


if __name__ == "__main__":
    main()
