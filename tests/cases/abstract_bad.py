#!/usr/bin/env python3
"""Bad case for the abstract routing check"""

# A copy of the abstract with vec_req_wdata[100] moved 40 um into the block,
# under the Metal3 obstruction, and a Metal2 obstruction drawn across the
# keep-out. planted.txt lists the misses that the check must report.

import argparse
import re
import sys
from pathlib import Path

PIN = "vec_req_wdata[100]"
SHIFT = 40.0
KEEPOUT_OBSTRUCTION = "     RECT  80 2325.04 120 2525.04 ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lef = Path(args.lef).read_text()
    bad = Path(args.output)
    bad.mkdir(parents=True, exist_ok=True)

    # Move the pin under the obstruction
    pin = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", lef, re.M | re.S)
    rects = re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0)) if pin else []
    if len(rects) != 1 or float(rects[0][0]) != 0.0:
        sys.exit(f"abstract bad case: {PIN} is not one shape on the west edge")
    x0, y0, x1, y1 = map(float, rects[0])
    moved = re.sub(r"RECT\s+[\d.]+ [\d.]+ [\d.]+ [\d.]+ ;",
                   f"RECT  {x0 + SHIFT:g} {y0:g} {x1 + SHIFT:g} {y1:g} ;", pin.group(0))
    lef = lef[:pin.start()] + moved + lef[pin.end():]
    print(f"abstract bad case: {PIN} moved from x {x0:g} to {x0 + SHIFT:g}")

    # Draw an obstruction across the keep-out
    obstructions = lef.find("\n  OBS\n")
    metal2 = re.compile(r"^    LAYER Metal2 ;\n", re.M).search(lef, obstructions)
    if obstructions < 0 or not metal2:
        sys.exit("abstract bad case: no Metal2 obstruction to add to")
    lef = lef[:metal2.end()] + KEEPOUT_OBSTRUCTION + lef[metal2.end():]
    print("abstract bad case: Metal2 obstruction drawn at x 80 to 120 across the keep-out")

    (bad / "vmem.lef").write_text(lef)
    (bad / "planted.txt").write_text("pins/reached\nkeepout/pins\nkeepout/low\n")


if __name__ == "__main__":
    main()
