#!/usr/bin/env python3
# ============================================================================
# check_banks.py  Exhaustive bank conflict check of the IFFT
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from srspm_model import POINTS, PASSES, address_of, bank_of, bit_reverse, pass_span


def low_bits_bank(n):
    return n & 3


MAPPINGS = {"design": bank_of, "low-bits": low_bits_bank}


# ----------------------------------------------------------------------------
# Access groups
# ----------------------------------------------------------------------------

def partner_bit(pass_index):
    return 1 if pass_index == PASSES - 1 else 0


def cycle_groups(pass_index):
    span = pass_span(pass_index)
    partner = 1 << partner_bit(pass_index)
    groups = []
    for n in range(POINTS):
        if n & span or n & partner:
            continue
        other = n ^ partner
        groups.append(((n, n + span), (other, other + span)))
    return groups


def natural_read_groups():
    return [tuple(bit_reverse(4 * w + i) for i in range(4)) for w in range(POINTS // 4)]


def antenna_words_of(group):
    return sorted({position // 4 for pair in group for position in pair})


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def bank_conflicts(positions, bank):
    banks = [bank(n) for n in positions]
    return len(set(banks)) != len(banks)


def check_pass(pass_index, bank):
    faults = []
    span = pass_span(pass_index)
    seen = []
    for group in cycle_groups(pass_index):
        positions = [n for pair in group for n in pair]
        seen += positions
        for low, high in group:
            if low & span or high != low + span:
                faults.append(f"pass {pass_index}: ({low}, {high}) is no butterfly")
        if bank_conflicts(positions, bank):
            faults.append(f"pass {pass_index}: positions {positions} share a bank "
                          f"{[bank(n) for n in positions]}")
        if pass_index == 0:
            words = antenna_words_of(group)
            if len(words) != 2 or words[1] != words[0] + 128:
                faults.append(f"pass 0: group {group} reads antenna words {words}")
    if sorted(seen) != list(range(POINTS)):
        faults.append(f"pass {pass_index}: groups do not cover every position once")
    return faults


def check_natural_read(bank):
    faults = []
    for w, positions in enumerate(natural_read_groups()):
        if bank_conflicts(positions, bank):
            faults.append(f"bins {4 * w}..{4 * w + 3}: positions {list(positions)} "
                          f"share a bank {[bank(n) for n in positions]}")
    return faults


def check_addresses(bank):
    locations = {(bank(n), address_of(n)) for n in range(POINTS)}
    faults = []
    if len(locations) != POINTS:
        faults.append(f"only {len(locations)} distinct bank and address pairs")
    if any(not 0 <= address_of(n) < 256 for n in range(POINTS)):
        faults.append("address outside 0..255")
    return faults


def check_mapping(bank):
    results = [(f"pass {p}", check_pass(p, bank)) for p in range(PASSES)]
    results.append(("natural read", check_natural_read(bank)))
    results.append(("addresses", check_addresses(bank)))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check the IFFT bank mapping")
    parser.add_argument("--mapping", choices=sorted(MAPPINGS), default="design",
                        help="bank mapping to check (low-bits is a known bad one)")
    args = parser.parse_args()
    results = check_mapping(MAPPINGS[args.mapping])
    failed = 0
    print(f"{'Access':<14} {'Groups':>6}  Result")
    for name, faults in results:
        groups = (len(cycle_groups(int(name.split()[1]))) if name.startswith("pass")
                  else POINTS // 4 if name == "natural read" else POINTS)
        print(f"{name:<14} {groups:>6}  {'pass' if not faults else f'{len(faults)} faults'}")
        for fault in faults[:3]:
            print(f"    {fault}")
        failed += bool(faults)
    print(f"mapping {args.mapping}: {'conflict free' if not failed else 'FAILED'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
