#!/usr/bin/env python3
"""Routed nets across each bank channel at a vertical cut"""

import argparse
import re
import sys

POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)")


def channels(text, macro_height):
    """Gaps between the bank macros of the column, and the one under bank 0."""
    banks = sorted(int(y) for y in re.findall(
        r"- g_bank\\\[\d\\\]\.u_bank\.u_sram\.u_macro \S+ \+ (?:FIXED|PLACED|FIRM) \( \d+ (\d+) \)", text))
    if len(banks) != 9:
        raise ValueError(f"found {len(banks)} bank macros, expected 9")
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+)", text, flags=re.M)]
    if not rows:
        raise ValueError("no rows")
    gaps = [(min(rows), banks[0])]
    for lower, upper in zip(banks, banks[1:]):
        if upper - lower > macro_height:
            gaps.append((lower + macro_height, upper))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-height", type=float, required=True, help="bank macro height in um")
    parser.add_argument("--cut", type=float, nargs="+", required=True, help="x of each cut in um")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    try:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        gaps = channels(text, round(args.macro_height * units))
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except (AttributeError, ValueError) as error:
        print(f"channel_cuts: FAIL {error}")
        return 1

    # Count each net once per channel where a horizontal wire spans the cut
    for cut_um in args.cut:
        cut = cut_um * units
        counts = [0] * len(gaps)
        for block in nets.split(";\n"):
            hit = set()
            for segment in SEGMENT.finditer(block):
                last_x = last_y = None
                for x, y in POINT.findall(segment.group(2)):
                    x = last_x if x == "*" else int(x)
                    y = last_y if y == "*" else int(y)
                    if last_x is not None and y == last_y and min(x, last_x) < cut < max(x, last_x):
                        hit.update(index for index, (low, high) in enumerate(gaps) if low <= y <= high)
                    last_x, last_y = x, y
            for index in hit:
                counts[index] += 1
        line = ", ".join(f"channel {index} ({(high - low) / units:.1f} um) {count}"
                         for index, ((low, high), count) in enumerate(zip(gaps, counts)))
        print(f"channel_cuts: x {cut_um:.1f} um: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
