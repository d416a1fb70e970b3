#!/usr/bin/env python3
"""Fill rules split by layer group"""

import argparse
import json
import sys

LOWER = ["Metal1", "Metal2", "Metal3"]
UPPER = ["Metal4", "Metal5", "TopMetal1"]

# Tighter fill on Metal2 to Metal5
# The platform's rules place only 5 x 2 um shapes 1.0 um from any wire,
# which leaves Metal2 and Metal3 under the kit's 35% minimum over the
# routed band. Smaller shapes down to the kit's 1 um minimum width, 0.6 um
# apart and 0.5 um from wires (the kit asks for 0.42), fill the gaps.
DENSE = ["Metal2", "Metal3", "Metal4", "Metal5"]
LONG_SIDES = [5.0, 3.0, 2.0, 1.0]
SHORT_SIDES = [2.0, 1.0]
SPACE_TO_FILL = 0.6
SPACE_TO_WIRES = 0.5


def tighten(rule):
    shapes = rule["non-opc"]
    wide = shapes["width"][0] > shapes["height"][0]
    shapes["width"] = list(LONG_SIDES if wide else SHORT_SIDES)
    shapes["height"] = list(SHORT_SIDES if wide else LONG_SIDES)
    shapes["space_to_fill"] = SPACE_TO_FILL
    shapes["space_to_non_fill"] = SPACE_TO_WIRES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the platform's fill rules")
    parser.add_argument("--lower", required=True, help="output for Metal1 to Metal3")
    parser.add_argument("--upper", required=True, help="output for Metal4 to TopMetal1")
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)

    # Keep TopMetal2 out, since it belongs to the chip
    for names, path in ((LOWER, args.lower), (UPPER, args.upper)):
        missing = [name for name in names if name not in rules["layers"]]
        if missing:
            sys.exit(f"fill rules: no rules for {', '.join(missing)}")
        part = dict(rules)
        part["layers"] = {name: json.loads(json.dumps(rules["layers"][name])) for name in names}
        for name in names:
            if name in DENSE:
                tighten(part["layers"][name])
        with open(path, "w") as handle:
            json.dump(part, handle, indent=2)
        print(f"fill rules: {', '.join(names)} in {path}")


if __name__ == "__main__":
    main()
