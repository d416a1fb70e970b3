#!/usr/bin/env python3
"""Macro pin nets seen by scan capture"""

import argparse
import sys
from collections import Counter

from gate_netlist import Netlist, NetlistError, cell_directions
from netlist_patch import MACRO_PREFIX, fanout_flops

WATCHED_PINS = ("A_DIN", "A_BM", "A_ADDR", "B_DIN", "B_BM", "B_ADDR")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models, for pin directions")
    parser.add_argument("--list", action="store_true", help="also name every net that is not seen")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_directions(args.models))
    except (OSError, NetlistError) as error:
        print(f"pin_observation: FAIL {error}")
        return 1

    # Sort each pin net of each macro input bus
    totals, unseen, tied = Counter(), Counter(), Counter()
    missing = []
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        if not cell.startswith(MACRO_PREFIX):
            continue
        kind = "bank" if "_1P_" in cell else "FIFO"
        for pin in WATCHED_PINS:
            nets = pins.get(pin, [])
            for index, net in enumerate(nets):
                key = (kind, pin)
                totals[key] += 1
                driver = netlist.driver.get(net)
                if net.startswith("1'b") or (driver and driver[0] not in ("port", "assign")
                                             and netlist.cell(driver[0]) in TIE_CELLS):
                    tied[key] += 1
                elif not fanout_flops(netlist, net, capture_only=True):
                    unseen[key] += 1
                    missing.append(f"{instance}/{pin}[{len(nets) - 1 - index}] {net}")

    if not totals:
        print("pin_observation: FAIL no macro input pins found")
        return 1

    # Report
    print(f"pin_observation: {args.netlist}")
    print(f"{'macros':8} {'pins':7} {'nets':>5} {'tied':>5} {'not seen':>9}")
    for kind, pin in sorted(totals):
        key = (kind, pin)
        print(f"{kind:8} {pin:7} {totals[key]:5d} {tied[key]:5d} {unseen[key]:9d}")
    if args.list:
        for line in missing:
            print(f"not seen: {line}")
    print(f"pin_observation: {sum(unseen.values())} of {sum(totals.values()) - sum(tied.values())} "
          f"driven pin nets reach no scan flop's D pin; {sum(tied.values())} are tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
