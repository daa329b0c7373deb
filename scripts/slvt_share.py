#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of the placed standard cells
# ============================================================================
"""Count the standard cells of a DEF by threshold voltage and fail when SLVT
cells are more than the specification's share of all of them. Taps,
endcaps, fillers and decaps are physical only and are not counted."""

import argparse
import re
import sys

import layout_db

VT_OF = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT",
         "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def vt_of(master):
    for suffix, vt in VT_OF.items():
        if master.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--cap", type=float, default=0.25, help="largest SLVT share (0.25)")
    args = parser.parse_args()

    design = layout_db.Design(args.def_file)
    counts = {}
    for comp in design.components.values():
        if PHYSICAL.match(comp.master):
            continue
        vt = vt_of(comp.master)
        if vt is None:
            continue
        counts[vt] = counts.get(vt, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("slvt_share: no standard cells in %s" % args.def_file)
        return 1
    share = counts.get("SLVT", 0) / total
    detail = ", ".join("%s %d" % (vt, counts[vt]) for vt in sorted(counts))
    verdict = "ok" if share <= args.cap else "FAIL"
    print("%-5s slvt share %.2f%% of %d cells (%s), cap %.0f%%" % (verdict, 100 * share, total, detail, 100 * args.cap))
    return 0 if share <= args.cap else 1


if __name__ == "__main__":
    sys.exit(main())
