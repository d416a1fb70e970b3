#!/usr/bin/env python3
# DMA window fill-rate model

import argparse
import sys

BANKS = 9
ELEMENTS = 4608
FIFO_WORDS = 512
FABRIC_RATE = 100.0 / 120.0
BUBBLE_DELAY = 2


def corner_turn(rows, cols, lanes):
    """Busy banks of each vector pass of one corner turn.

    Columns of a rows x cols matrix are loaded lanes rows at a time (stride
    cols) and stored as rows of the transposed matrix (stride 1), load and
    store alternating. Output follows input in memory.
    """
    passes = []
    out_base = rows * cols
    for col in range(cols):
        for row in range(0, rows - lanes + 1, lanes):
            for base, stride in ((row * cols + col, cols), (out_base + col * rows + row, 1)):
                passes.append({(base + lane * stride) % ELEMENTS % BANKS for lane in range(lanes)})
    return passes


def run(passes, slots, cycles, dma_stride=1, dma_start=4096, rate_limited=False,
        steal_age=0, same_edge_refill=False):
    window = [[] for _ in range(BANKS)]
    next_word = 0
    fifo_words = 0.0 if rate_limited else float("inf")
    fabric_credit = 0.0
    written = 0
    vector_passes = 0
    fifo_peak = 0.0
    dropped = 0
    bubble_at = -1
    steal_quiet_until = -1

    for cycle in range(cycles):
        # Issue a vector pass unless a forced steal left this cycle empty
        if cycle == bubble_at:
            busy = set()
        else:
            busy = passes[vector_passes % len(passes)]
            vector_passes += 1
        occupied = [len(queue) for queue in window]

        # Serve each idle bank's oldest slot
        for bank in range(BANKS):
            if bank not in busy and window[bank]:
                window[bank].pop(0)
                written += 1

        # Request a bubble for a slot that has waited steal_age cycles
        if steal_age and cycle >= steal_quiet_until:
            oldest = min((queue[0] for queue in window if queue), default=cycle)
            if cycle - oldest >= steal_age:
                bubble_at = cycle + BUBBLE_DELAY
                steal_quiet_until = bubble_at + 1

        # Move at most one word from the FIFO head into its bank's slots, in
        # order. Without same-edge refill a slot freed in this cycle takes a
        # new word only from the next cycle on.
        if fifo_words >= 1.0:
            bank = (dma_start + next_word * dma_stride) % ELEMENTS % BANKS
            taken = len(window[bank]) if same_edge_refill else occupied[bank]
            if taken < slots:
                window[bank].append(cycle)
                next_word += 1
                fifo_words -= 1.0

        # Deliver fabric words at 100 MHz against the 120 MHz core clock
        if rate_limited:
            fabric_credit += FABRIC_RATE
            while fabric_credit >= 1.0:
                fabric_credit -= 1.0
                if fifo_words < FIFO_WORDS:
                    fifo_words += 1.0
                else:
                    dropped += 1
            fifo_peak = max(fifo_peak, fifo_words)

    return written / cycles, vector_passes / cycles, fifo_peak, dropped


def shapes_all(lanes):
    for rows in range(16, 129, lanes):
        for cols in range(8, 129):
            if cols % 3 and 512 <= rows * cols <= 2048:
                yield rows, cols


def main():
    parser = argparse.ArgumentParser(description="Fill rate of the DMA window under corner turns")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--need", type=float, default=0.83)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--same-edge-refill", action="store_true")
    args = parser.parse_args()
    refill = args.same_edge_refill
    lanes = args.lanes
    print(f"lanes {lanes}")

    # Power-of-two turns, as the range and Doppler transforms produce
    print("power-of-two corner turns, dma stride 1, fifo fed at 100 MHz")
    workload_worst = {}
    for slots in (1, 2):
        for rows, cols in ((64, 32), (32, 64), (128, 16), (16, 128), (64, 8), (128, 8)):
            passes = corner_turn(rows, cols, lanes)
            rate, _, _, _ = run(passes, slots, args.cycles, same_edge_refill=refill)
            _, _, peak, dropped = run(passes, slots, args.cycles, rate_limited=True,
                                      same_edge_refill=refill)
            verdict = "ok" if rate >= args.need and dropped == 0 else "short"
            print(f"  slots {slots}  turn {rows:3d} x {cols:<3d} (column stride mod 9 = {cols % 9})"
                  f"  {rate:.3f} words/cycle  fifo peak {peak:3.0f}  {verdict}")
            workload_worst[slots] = min(workload_worst.get(slots, 9.0), rate)

    # Every turn that fits beside a 512-word fill buffer
    print(f"all turns of 512 to 2048 elements, rows a multiple of {lanes}, row length not a multiple of 3")
    worst_shape = None
    for slots in (1, 2, 3):
        results = []
        for rows, cols in shapes_all(lanes):
            rate, _, _, _ = run(corner_turn(rows, cols, lanes), slots, args.cycles // 4, same_edge_refill=refill)
            results.append((rate, rows, cols))
        results.sort()
        short = sum(1 for rate, _, _ in results if rate < args.need)
        rate, rows, cols = results[0]
        print(f"  slots {slots}  {len(results)} turns, {short} below {args.need},"
              f" worst {rate:.3f} at {rows} x {cols}")
        if slots == 2:
            worst_shape = (rows, cols)

    # Forced steals on the worst turn with two slots
    rows, cols = worst_shape
    print(f"forced steals on the {rows} x {cols} turn with 2 slots")
    for age in (0, 64, 32, 16, 8):
        rate, vector, _, _ = run(corner_turn(rows, cols, lanes), 2, args.cycles, steal_age=age,
                                 same_edge_refill=refill)
        print(f"  STEAL_AGE {age:2d}  fill {rate:.3f} words/cycle  vector {vector:.3f} passes/cycle")

    print(f"RESULT workload slots=1 worst {workload_worst[1]:.3f},"
          f" slots=2 worst {workload_worst[2]:.3f}, need {args.need}")
    return 0 if workload_worst[2] >= args.need else 1


if __name__ == "__main__":
    sys.exit(main())
