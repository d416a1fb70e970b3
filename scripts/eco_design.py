#!/usr/bin/env python3
"""Write the design description of the patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/, tb/ and model/")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every copied file at the patched folder
    def moved(path):
        copy = os.path.join(args.source, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco-design: {copy} is missing from the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco-design: {len(design['files'])} design and {len(design['bench']['files'])} bench files under {args.source}")


if __name__ == "__main__":
    main()
