#!/usr/bin/env python3
# ============================================================================
# schedule.py  Estimated measurement cycles for each lane count
# ============================================================================

import argparse
import math
import sys

ELEMENTS = 816
ANTENNAS = 4
SYMBOL = ANTENNAS * ELEMENTS
PASSES = 10
PASS_CYCLES = 256
PASS_DRAIN = 10
POWER_WORDS = 256
POWER_LATENCY = 8
WINDOW_WORDS_MAX = 129
DETECTOR_LATENCY = 12
CORDIC_AND_REPORT = 100
DELAYS = 32
SEARCH_BASE = 95
FINAL_COLLECT = 10            # collection of the final pass's sums
LIMIT = 47000


# ----------------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------------

def ifft_cycles():
    return ANTENNAS * PASSES * (PASS_CYCLES + PASS_DRAIN)


def power_cycles():
    # Antenna 0 writes without reading, the others read and write each power word.
    # Every antenna but the last hides its power pass behind the next first pass.
    first_pass = PASS_CYCLES + PASS_DRAIN
    exposed = 0
    for antenna in range(ANTENNAS):
        accesses = POWER_WORDS * (1 if antenna == 0 else 2) + POWER_LATENCY
        exposed += accesses if antenna == ANTENNAS - 1 else max(0, accesses - first_pass)
    return exposed


def detector_cycles():
    return WINDOW_WORDS_MAX + POWER_WORDS + 2 + DETECTOR_LATENCY


def refinement_cycles(lanes):
    return math.ceil(DELAYS / lanes) * SYMBOL + math.ceil(ANTENNAS / lanes) * ELEMENTS


def search_cycles(lanes):
    # The last round's 32 powers are compared one a cycle.
    return SEARCH_BASE + lanes


def zoom_cycles(lanes):
    return refinement_cycles(lanes) + search_cycles(lanes) + FINAL_COLLECT


def phases(lanes):
    return {"ingest": ELEMENTS,
            "ifft": ifft_cycles(),
            "power": power_cycles(),
            "detector": detector_cycles(),
            "refinement": refinement_cycles(lanes),
            "search": search_cycles(lanes),
            "collect": FINAL_COLLECT,
            "cordic": CORDIC_AND_REPORT}


def measurement_cycles(lanes):
    return sum(phases(lanes).values())


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(lane_counts):
    header = (f"{'LANES':>5} {'ingest':>7} {'IFFT':>7} {'power':>6} {'detect':>6} "
              f"{'zoom':>7} {'CORDIC':>6} {'total':>7} {'margin':>7}")
    lines = ["Estimated cycles per measurement (clk_core), from the planned phases.",
             "This is an estimate. The figure measured on the RTL is the one that counts.",
             "",
             header]
    for lanes in lane_counts:
        p = phases(lanes)
        total = measurement_cycles(lanes)
        lines.append(f"{lanes:>5} {p['ingest']:>7} {p['ifft']:>7} {p['power']:>6} "
                     f"{p['detector']:>6} {zoom_cycles(lanes):>7} {p['cordic']:>6} "
                     f"{total:>7} {LIMIT - total:>7}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the estimated schedule")
    parser.add_argument("--lanes", type=int, nargs="*", default=list(range(2, 9)))
    args = parser.parse_args()
    print(table(args.lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
