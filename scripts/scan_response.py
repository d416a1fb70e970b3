#!/usr/bin/env python3
"""Scan capture response comparison"""

import argparse
import json
import re
import sys

LINE = re.compile(r"pattern (\d+) chain (\d+) ([01xz]+)$")


class ResponseError(Exception):
    pass


def read_response(path, chains, patterns):
    """Unloaded bits by pattern and chain, held to the chain lengths."""
    response = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.strip())
            if not match:
                raise ResponseError(f"{path} line {number} is not a response line")
            pattern, chain, bits = int(match.group(1)), int(match.group(2)), match.group(3)
            if chain >= len(chains) or len(bits) != chains[chain]["length"]:
                raise ResponseError(f"{path} line {number}: chain {chain} with {len(bits)} bits")
            if (pattern, chain) in response:
                raise ResponseError(f"{path} line {number}: pattern {pattern} chain {chain} twice")
            response[(pattern, chain)] = bits
    expected = {(pattern, chain) for pattern in range(1, patterns + 1) for chain in range(len(chains))}
    if set(response) != expected:
        raise ResponseError(f"{path} holds {len(response)} chain unloads, {len(expected)} expected")
    return response


def differences(reference, response):
    """Known bits of the reference that the response inverts, and bits that turn unknown."""
    flipped = []
    unknown = 0
    for key in sorted(reference):
        for position, (expected, seen) in enumerate(zip(reference[key], response[key])):
            if expected == seen:
                continue
            if expected in "01" and seen in "01":
                flipped.append((key[0], key[1], position, expected, seen))
            else:
                unknown += 1
    return flipped, unknown


def describe(name, flipped, unknown, chains, patterns):
    """One line on where a fault was first seen, or that it was not."""
    if not flipped:
        return f"{name}: not seen in {patterns} patterns ({unknown} bits differ only in unknowns)"
    pattern, chain, position, expected, seen = flipped[0]
    length = chains[chain]["length"]
    flop = chains[chain]["flops"][length - 1 - position]
    hits = len({item[0] for item in flipped})
    return (f"{name}: seen at pattern {pattern}, chain {chain} shift-out bit {position} of {length} "
            f"({flop}), {expected} expected and {seen} unloaded; {len(flipped)} bits in {hits} of "
            f"{patterns} patterns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chains as the tracer wrote them")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--good", required=True, help="response of the netlist")
    parser.add_argument("--repeat", required=True, help="response of a second run of the netlist")
    parser.add_argument("--fault", nargs=2, action="append", default=[], metavar=("NAME", "RESPONSE"),
                        help="response of a faulty copy, which must differ from the good one")
    parser.add_argument("--demo", nargs=3, action="append", default=[], metavar=("NAME", "REFERENCE", "RESPONSE"),
                        help="response compared with its own reference and only reported")
    args = parser.parse_args()

    failures = 0
    try:
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
        if any("flops" not in chain for chain in chains):
            raise ResponseError(f"{args.chains} does not list the flops of each chain")

        # Response of the netlist, twice
        good = read_response(args.good, chains, args.patterns)
        known = sum(bit in "01" for bits in good.values() for bit in bits)
        total = sum(len(bits) for bits in good.values())
        print(f"scan_response: {args.patterns} patterns, {total} bits unloaded, {known} known and "
              f"{total - known} unknown")
        if known == 0:
            raise ResponseError("the good response holds no known bit")
        repeat = read_response(args.repeat, chains, args.patterns)
        changed = [key for key in sorted(good) if good[key] != repeat[key]]
        if changed:
            print(f"scan_response: the second good run differs in {len(changed)} chain unloads, "
                  f"first at pattern {changed[0][0]} chain {changed[0][1]}")
            failures += 1
        else:
            print("scan_response: the second good run gave the same response")

        # Faults that the capture must see
        for name, path in args.fault:
            flipped, unknown = differences(good, read_response(path, chains, args.patterns))
            print("scan_response: " + describe(name, flipped, unknown, chains, args.patterns))
            if not flipped:
                failures += 1

        # Faults that are only reported
        for name, reference_path, path in args.demo:
            reference = read_response(reference_path, chains, args.patterns)
            flipped, unknown = differences(reference, read_response(path, chains, args.patterns))
            print("scan_response: demonstration " + describe(name, flipped, unknown, chains, args.patterns))
    except (KeyError, OSError, ValueError, ResponseError) as error:
        print(f"scan_response: FAIL {error}")
        return 1

    if failures:
        print(f"scan_response: FAIL {failures} of {len(args.fault) + 1} comparisons")
        return 1
    print(f"scan_response: PASS, every one of {len(args.fault)} faults seen and the good run repeated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
