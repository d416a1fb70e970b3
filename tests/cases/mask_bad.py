#!/usr/bin/env python3
"""Bad case for the mask difference check"""

# A copy of the routed layout with one logic cell moved east by one site.
# Its diffusion, poly and contacts move with it, so the check must fail and
# name those layers.

import argparse
import sys

import klayout.db as db

SITE = 0.48
SKIPPED = ("fill", "decap", "tap", "antenna")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        sys.exit(f"mask bad case: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask bad case: {args.gds} has no cell {args.top}")

    # Pick the logic cell nearest the south-west corner
    logic = [
        instance for instance in top.each_inst()
        if instance.cell.name.startswith("sg13g2_") and not any(word in instance.cell.name for word in SKIPPED)
    ]
    if not logic:
        sys.exit(f"mask bad case: no logic cell placed in {args.top}")
    chosen = min(logic, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))

    # Move it by one site
    before = chosen.dcplx_trans.disp
    chosen.transform(db.Trans(db.Vector(round(SITE / layout.dbu), 0)))
    print(f"mask bad case: {chosen.cell.name} moved from ({before.x:g}, {before.y:g}) by {SITE:g} um east")

    layout.write(args.output)
    print(f"mask bad case: wrote {args.output}")


if __name__ == "__main__":
    main()
