#!/usr/bin/env python3
# Static IR drop estimate of the power grid

import argparse
import sys

import numpy as np

# Sheet resistances from the kit's technology LEF, ohm per square
TOPMETAL1_OHM_SQ = 0.021
METAL5_OHM_SQ = 0.103

# Workload energy per event from the slow-corner macro Liberty, pJ
BANK_READ_PJ = 55.88
BANK_WRITE_PJ = 66.28
FIFO_READ_PJ = 29.17
FIFO_WRITE_PJ = 35.05


def workload_power_mw(cells_mw, lanes):
    core_mhz = 120.0
    fabric_mhz = 100.0
    fill_per_cycle = fabric_mhz / core_mhz

    # Corner turns alternate loads and stores, one pass per cycle
    banks = (lanes * (BANK_READ_PJ + BANK_WRITE_PJ) / 2 + fill_per_cycle * BANK_WRITE_PJ) * core_mhz * 1e-3

    # Both FIFO halves are written on the fabric side and read on the core side
    fifo = 2 * (FIFO_WRITE_PJ + FIFO_READ_PJ) * fabric_mhz * 1e-3

    return {"banks": banks, "fifo": fifo, "cells, clock and wires": cells_mw}


class Grid:
    def __init__(self, args, rail):
        self.step = args.step
        self.cols = int(round(args.die_width / self.step))
        self.rows = int(round(args.die_height / self.step))
        self.rail = rail
        self.args = args

    def build(self, straps_tm1, straps_m5, bars):
        args = self.args
        rows, cols = self.rows, self.cols
        tm1_fraction = args.tm1_width / args.tm1_pitch
        m5_fraction = args.m5_width / args.m5_pitch

        # Conductance between neighbouring nodes equals the sheet conductance
        gx = np.zeros((rows, cols - 1))
        gy = np.zeros((rows - 1, cols))
        if straps_tm1:
            gy += tm1_fraction / TOPMETAL1_OHM_SQ
        if straps_m5:
            gx += m5_fraction / METAL5_OHM_SQ

        # Row 0 is the south edge. A rail's straps cross the other rail's
        # bar on Metal5 jumpers wherever that bar lies inside its own.
        bar_rows = max(1, int(round(args.bar_width / self.step)))
        outer_south = list(range(0, bar_rows))
        inner_south = list(range(bar_rows, 2 * bar_rows))
        outer_north = list(range(rows - bar_rows, rows))
        inner_north = list(range(rows - 2 * bar_rows, rows - bar_rows))
        vdd_outer_south = args.vdd_outer == "both"
        if self.rail == "VDD":
            own = outer_north + (outer_south if vdd_outer_south else inner_south)
        else:
            own = inner_north + (inner_south if vdd_outer_south else outer_south)
        other = [row for row in outer_north + inner_north + outer_south + inner_south if row not in own]
        self.own_bar_rows = {"north": [r for r in own if r >= rows // 2],
                             "south": [r for r in own if r < rows // 2]}
        if bars:
            for row in own:
                gx[row, :] += 1.0 / TOPMETAL1_OHM_SQ
            for row in other:
                if row < rows - 1:
                    gy[row, :] = tm1_fraction / METAL5_OHM_SQ if straps_tm1 else 0.0
                if row > 0:
                    gy[row - 1, :] = tm1_fraction / METAL5_OHM_SQ if straps_tm1 else 0.0
        self.gx, self.gy = gx, gy

        # Current is drawn evenly over the core, never in the keep-out
        load = np.ones((rows, cols))
        side = int(round(args.core_margin / self.step))
        edge = int(round(args.edge_margin / self.step))
        if edge:
            load[:edge, :] = 0
            load[-edge:, :] = 0
        if side:
            load[:, :side] = 0
            load[:, -side:] = 0
        keepout = int(round(args.keepout / self.step))
        if keepout:
            load[rows - keepout:, :keepout] = 0
        self.load = load / load.sum() * args.current

        # Taps are held at the ideal supply
        offset = args.vss_offset if self.rail == "VSS" else 0.0
        fixed = np.zeros((rows, cols), dtype=bool)
        half = max(1, int(round(args.tap_width / self.step / 2)))
        for edge, fractions in (("north", args.north_taps), ("south", args.south_taps)):
            if bars:
                tap_rows = self.own_bar_rows[edge]
            else:
                tap_rows = [rows - 1] if edge == "north" else [0]
            for fraction in fractions:
                col = int(round((fraction * args.die_width + offset) / self.step))
                fixed[tap_rows[0]:tap_rows[-1] + 1, max(0, col - half):col + half] = True
        self.fixed = fixed

    def solve(self):
        # Direct block-tridiagonal elimination, one block per grid row
        rows, cols = self.rows, self.cols
        fixed = self.fixed
        free_x = ~(fixed[:, :-1] | fixed[:, 1:])
        free_y = ~(fixed[:-1, :] | fixed[1:, :])
        diagonal = np.zeros((rows, cols))
        diagonal[:, :-1] += self.gx
        diagonal[:, 1:] += self.gx
        diagonal[:-1, :] += self.gy
        diagonal[1:, :] += self.gy
        diagonal[fixed] = 1.0
        coupling_x = np.where(free_x, -self.gx, 0.0)
        coupling_y = np.where(free_y, -self.gy, 0.0)
        rhs = np.where(fixed, 0.0, self.load)

        inverses = []
        reduced = []
        previous_inverse = None
        previous_rhs = None
        for row in range(rows):
            block = np.diag(diagonal[row])
            index = np.arange(cols - 1)
            block[index, index + 1] = coupling_x[row]
            block[index + 1, index] = coupling_x[row]
            vector = rhs[row].copy()
            if row > 0:
                link = coupling_y[row - 1]
                block -= link[:, None] * previous_inverse * link[None, :]
                vector -= link * (previous_inverse @ previous_rhs)
            previous_inverse = np.linalg.inv(block)
            previous_rhs = vector
            inverses.append(previous_inverse)
            reduced.append(vector)

        drop = np.zeros((rows, cols))
        drop[-1] = inverses[-1] @ reduced[-1]
        for row in range(rows - 2, -1, -1):
            drop[row] = inverses[row] @ (reduced[row] - coupling_y[row] * drop[row + 1])
        return drop


def main():
    parser = argparse.ArgumentParser(description="2-D static IR drop of the block's grid from its ten supply taps")
    parser.add_argument("--die-width", type=float, default=1867.04)
    parser.add_argument("--die-height", type=float, default=2521.26)
    parser.add_argument("--core-margin", type=float, default=10.0, help="die margin at the west and east edges")
    parser.add_argument("--edge-margin", type=float, default=60.48, help="die margin at the north and south edges")
    parser.add_argument("--keepout", type=float, default=200.0)
    parser.add_argument("--north-taps", type=float, nargs="+", default=[0.2, 0.5, 0.8])
    parser.add_argument("--south-taps", type=float, nargs="+", default=[0.35, 0.65])
    parser.add_argument("--vss-offset", type=float, default=40.0)
    parser.add_argument("--tap-width", type=float, default=10.0)
    parser.add_argument("--tm1-width", type=float, default=6.0)
    parser.add_argument("--tm1-pitch", type=float, default=75.6)
    parser.add_argument("--m5-width", type=float, default=2.0)
    parser.add_argument("--m5-pitch", type=float, default=25.2)
    parser.add_argument("--bar-width", type=float, default=20.0)
    parser.add_argument("--vdd-outer", choices=("both", "north"), default="both",
                        help="edges at which the VDD bar is the outer one")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--cells-mw", type=float, default=50.0)
    parser.add_argument("--supply", type=float, default=1.08)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--step", type=float, default=10.0)
    args = parser.parse_args()

    # Workload power and rail current
    parts = workload_power_mw(args.cells_mw, args.lanes)
    power_mw = sum(parts.values())
    args.current = power_mw * 1e-3 / args.supply
    for name, value in parts.items():
        print(f"power {name:24s} {value:6.1f} mW")
    print(f"power total {power_mw:.1f} mW, {args.current * 1e3:.1f} mA per rail at {args.supply} V")
    print(f"grid {args.die_width:.0f} x {args.die_height:.0f} um, step {args.step} um;"
          f" TopMetal1 {args.tm1_width}/{args.tm1_pitch} um, Metal5 {args.m5_width}/{args.m5_pitch} um,"
          f" bars {args.bar_width} um")

    variants = (
        ("straps, taps as points", True, True, False),
        ("straps and edge bars", True, True, True),
    )
    worst_plan = 0.0
    for label, straps_tm1, straps_m5, bars in variants:
        for rail in ("VDD", "VSS"):
            grid = Grid(args, rail)
            grid.build(straps_tm1, straps_m5, bars)
            drop = grid.solve()
            row, col = np.unravel_index(np.argmax(drop), drop.shape)
            worst = drop[row, col]
            pct = 100.0 * worst / args.supply
            print(f"{label:28s} {rail}  worst {worst * 1e3:6.2f} mV = {pct:5.2f} %"
                  f"  at x {col * args.step:5.0f} y {row * args.step:5.0f} um")
            if bars:
                worst_plan = max(worst_plan, pct)

    verdict = "PASS" if worst_plan <= args.limit_pct else "FAIL"
    print(f"RESULT worst drop {worst_plan:.2f} % against {args.limit_pct} %: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
