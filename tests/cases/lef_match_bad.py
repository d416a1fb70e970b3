#!/usr/bin/env python3
"""Bad case for the abstract and pin order match"""

# A copy of the abstract and pin order with vec_req_wdata[100] moved 0.42 um
# along the west edge, the block 0.48 um wider, ring_out_valid turned into an
# input, core_clk marked as a clock pin, scan_en renamed, and two rows of the
# pin order swapped. planted.txt lists the misses that the check must report.

import argparse
import re
import shutil
import sys
from pathlib import Path

SHIFTED = "vec_req_wdata[100]"
SHIFT = 0.42
WIDER = 0.48


def pin_block(lef, pin, label):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", lef, re.M | re.S)
    if not match:
        sys.exit(f"lef match bad case: cannot plant {label}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    bad = Path(args.output)
    shutil.rmtree(bad, ignore_errors=True)
    bad.mkdir(parents=True)
    lef = (views / "vmem.lef").read_text()

    # Move one pin shape along its edge
    pin = pin_block(lef, SHIFTED, "lef/shapes")
    rects = re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0))
    if len(rects) != 1:
        sys.exit(f"lef match bad case: {SHIFTED} is not one shape")
    x0, y0, x1, y1 = map(float, rects[0])
    moved = re.sub(r"RECT\s+[\d.]+ [\d.]+ [\d.]+ [\d.]+ ;", f"RECT  {x0:g} {y0 + SHIFT:g} {x1:g} {y1 + SHIFT:g} ;", pin.group(0))
    lef = lef[:pin.start()] + moved + lef[pin.end():]
    print(f"lef match bad case: {SHIFTED} moved from y {y0:g} to {y0 + SHIFT:g}")

    # Widen the outline
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;$", lef, re.M)
    if not size:
        sys.exit("lef match bad case: cannot plant lef/outline")
    lef = lef[:size.start()] + f"  SIZE {float(size.group(1)) + WIDER:g} BY {size.group(2)} ;" + lef[size.end():]
    print(f"lef match bad case: SIZE {size.group(1)} widened by {WIDER:g}")

    # Turn an output and mark a clock
    for pin_name, old, new, label in (
        ("ring_out_valid", "    DIRECTION OUTPUT ;\n", "    DIRECTION INPUT ;\n", "lef/directions"),
        ("core_clk", "    USE SIGNAL ;\n", "    USE CLOCK ;\n", "lef/uses"),
    ):
        pin = pin_block(lef, pin_name, label)
        if pin.group(0).count(old) != 1:
            sys.exit(f"lef match bad case: cannot plant {label}")
        lef = lef[:pin.start()] + pin.group(0).replace(old, new) + lef[pin.end():]
        print(f"lef match bad case: {pin_name} changed to {new.strip().rstrip(' ;')}")

    # Rename a pin
    pin = pin_block(lef, "scan_en", "lef/pins")
    renamed = pin.group(0).replace("  PIN scan_en\n", "  PIN scan_enable\n").replace("  END scan_en\n", "  END scan_enable\n")
    lef = lef[:pin.start()] + renamed + lef[pin.end():]
    print("lef match bad case: scan_en renamed scan_enable")
    (bad / "vmem.lef").write_text(lef)

    # Swap two rows of the pin order
    rows = (views / "pin_order.csv").read_text().splitlines(keepends=True)
    if len(rows) < 12:
        sys.exit("lef match bad case: cannot plant pin_order/rows")
    rows[10], rows[11] = rows[11], rows[10]
    (bad / "pin_order.csv").write_text("".join(rows))
    print(f"lef match bad case: pin order rows of {rows[10].split(',')[0]} and {rows[11].split(',')[0]} swapped")

    (bad / "planted.txt").write_text("lef/shapes\nlef/outline\nlef/directions\nlef/uses\nlef/pins\npin_order/rows\n")


if __name__ == "__main__":
    main()
