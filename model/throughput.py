#!/usr/bin/env python3
"""Cycle estimate of sustained throughput on the all-ambiguous workload."""

import math

PAIRS_PER_ROW = 64
ROWS = 8
TILES = 8
SAMPLES = 32

# Swap timing in core cycles. DRAIN covers the I, E1, E2, R and C stages after the
# last issue cycle, REQUEST the fill_req flop, the spine register to the store, the
# store's grant register and the spine register back. The store grants one four-cycle
# swap at a time. FILL is what the last tile waits beyond its own four-cycle slot:
# fill beats arrive from t+6 to t+9 after its grant and the pair starts at t+10.
# FLUSH_TAIL is the last evict beat and pair_flushed, two cycles beyond the slot.
DRAIN = 5
REQUEST = 4
SWAP = 4
FILL = 6
FLUSH_TAIL = 2


def issue_cycles(lanes):
    return math.ceil(SAMPLES / lanes)


def row_change(tiles=TILES):
    return DRAIN + REQUEST + tiles * SWAP + FILL


def screen_tile_change():
    # the end entry evicts every tile, then the next screen tile's first row fills
    flush = DRAIN + REQUEST + TILES * SWAP + FLUSH_TAIL
    first_fill = REQUEST + TILES * SWAP + FILL
    return flush + first_fill


def workload_cycles(lanes):
    issue = ROWS * PAIRS_PER_ROW * issue_cycles(lanes)
    return issue + (ROWS - 1) * row_change() + screen_tile_change()


def split_cycles(lanes):
    # Dispatch keeps submission order, so one half of the tiles starts its 64 pairs
    # only when the other half has two pairs left in its slots.
    half_fill = REQUEST + (TILES // 2) * SWAP + FILL
    dispatch_latency = 2
    per_half = (PAIRS_PER_ROW - 2) * issue_cycles(lanes) + half_fill + dispatch_latency
    return ROWS * 2 * per_half + DRAIN + REQUEST + TILES * SWAP + FLUSH_TAIL


def percent(cycles, lanes):
    tests = ROWS * TILES * PAIRS_PER_ROW * SAMPLES
    return 100.0 * tests / (cycles * TILES * lanes)


def main():
    print("row change %d cycles, screen tile change %d cycles" % (row_change(), screen_tile_change()))
    print()
    print("LANES  cycles/pair  workload cycles  workload %  split cycles  split %")
    for lanes in (3, 4, 5):
        workload = workload_cycles(lanes)
        split = split_cycles(lanes)
        print("%5d  %11d  %15d  %10.1f  %12d  %7.1f"
              % (lanes, issue_cycles(lanes), workload, percent(workload, lanes), split, percent(split, lanes)))
    print()
    print("target: %.1f %% of peak on the workload" % (100.0 * 7 / 8))
    return 0


if __name__ == "__main__":
    main()
