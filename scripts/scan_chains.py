#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import re
import sys

from gate_netlist import Netlist, NetlistError, cell_directions

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
STITCH_LINE = re.compile(r"scan: chain (\d+) on (\w+), (\d+) flops")


class ChainError(Exception):
    pass


def stage(netlist, instance):
    """Input and output pin and inversion of a buffer or inverter, else None."""
    if instance == "assign":
        return None
    cell = netlist.cell(instance)
    if BUFFER.match(cell):
        return "A", "X", False
    if INVERTER.match(cell):
        return "A", "Y", True
    return None


def scan_successors(netlist, net, inverted, seen):
    """Scan inputs and scan outputs that a net reaches through buffers."""
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if instance == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, inverted))
        elif instance == "assign":
            found.extend(scan_successors(netlist, pin, inverted, seen))
        elif pin == "SCD":
            found.append((instance, "SCD", inverted))
        else:
            passing = stage(netlist, instance)
            if passing and pin == passing[0]:
                output = netlist.net(instance, passing[1])
                if output is None or output in seen:
                    continue
                seen.add(output)
                found.extend(scan_successors(netlist, output, inverted ^ passing[2], seen))
    return found


def clock_port(netlist, instance):
    """Top clock port behind a flop's clock pin."""
    net = netlist.net(instance, "CLK")
    for _ in range(64):
        if net is None:
            return None
        kind, where = netlist.driver.get(net, (None, None))
        if kind is None:
            return None
        if kind == "port":
            return re.sub(r"\[\d+\]$", "", where)
        if kind == "assign":
            net = where
            continue
        cell = netlist.cell(kind)
        if CLOCK_GATE.match(cell):
            net = netlist.net(kind, "CLK")
        elif stage(netlist, kind):
            net = netlist.net(kind, "A")
        else:
            return None
    return None


def trace(netlist, chains):
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    if not scan_flops:
        raise ChainError("no scan flops (no instance has an SCD pin)")
    visited = set()
    results = []
    for index in range(chains):
        start = f"scan_in[{index}]"
        if netlist.ports.get("scan_in") != "input" or start not in netlist.loads:
            raise ChainError(f"chain {index}: {start} is missing or drives nothing")
        print(f"scan_chains: tracing chain {index}")
        net = start
        inverted = False
        flops = []
        clocks = set()
        while True:
            successors = scan_successors(netlist, net, inverted, {net})
            if len(successors) != 1:
                names = ", ".join(f"{where}.{pin}" for where, pin, _ in successors) or "nothing"
                last = flops[-1] if flops else start
                raise ChainError(f"chain {index}: after {last} the chain reaches {names}, "
                                 "where exactly one scan input or scan output was expected")
            where, pin, inverted = successors[0]
            if where == "port":
                if pin != f"scan_out[{index}]":
                    raise ChainError(f"chain {index}: starts on {start} but ends on {pin}")
                break
            if where in visited:
                raise ChainError(f"chain {index}: {where} is reached twice")
            if where not in scan_flops:
                raise ChainError(f"chain {index}: {where} has an SCD pin but no scan flop")
            visited.add(where)
            flops.append(where)
            clocks.add(clock_port(netlist, where))
            net = netlist.net(where, "Q")
            if net is None:
                raise ChainError(f"chain {index}: {where} has no Q net")
        if not flops:
            raise ChainError(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
        if len(clocks) != 1 or None in clocks:
            raise ChainError(f"chain {index}: flops on clocks {sorted(str(clock) for clock in clocks)}")
        results.append({"index": index, "length": len(flops), "inverted": inverted,
                        "clock": clocks.pop(), "first": flops[0], "last": flops[-1],
                        "flops": flops})
        print(f"scan_chains: chain {index} on {results[-1]['clock']}, {len(flops)} flops, "
              f"{'inverting' if inverted else 'not inverting'}, ends on {flops[-1]}")
    missing = sorted(scan_flops - visited)
    if missing:
        raise ChainError(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    return results


def compare_stitching(results, path):
    """Hold the traced chains to the lengths and clocks that the stitching step reported."""
    reported = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.search(line)
            if match:
                reported[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if len(reported) != len(results):
        raise ChainError(f"the stitching report {path} lists {len(reported)} chains, the netlist has {len(results)}")
    for chain in results:
        clock, length = reported[chain["index"]]
        if (clock, length) != (chain["clock"], chain["length"]):
            raise ChainError(f"chain {chain['index']}: the stitching report gives {length} flops on {clock}, "
                             f"the netlist {chain['length']} on {chain['clock']}")
    print(f"scan_chains: all {len(results)} chains agree with {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--stitch-log", help="placement log with the stitching step's chain lines")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--plusargs", help="write the lengths and inversions here as simulator plusargs")
    args = parser.parse_args()

    try:
        print(f"scan_chains: reading {args.netlist}")
        netlist = Netlist(args.netlist, cell_directions(args.models))
        results = trace(netlist, args.chains)
        if args.stitch_log:
            compare_stitching(results, args.stitch_log)
    except (ChainError, NetlistError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"netlist": args.netlist, "chains": results}, handle, indent=2)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in results:
                handle.write(f"+chain_length_{chain['index']}={chain['length']}\n")
                handle.write(f"+chain_inverted_{chain['index']}={int(chain['inverted'])}\n")
    total = sum(chain["length"] for chain in results)
    print(f"scan_chains: PASS {len(results)} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
