#!/usr/bin/env python3
"""Fill rules split by layer group"""

import argparse
import json
import sys

LOWER = ["Metal1", "Metal2", "Metal3"]
UPPER = ["Metal4", "Metal5", "TopMetal1"]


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
        part["layers"] = {name: rules["layers"][name] for name in names}
        with open(path, "w") as handle:
            json.dump(part, handle, indent=2)
        print(f"fill rules: {', '.join(names)} in {path}")


if __name__ == "__main__":
    main()
