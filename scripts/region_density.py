#!/usr/bin/env python3
# ============================================================================
# region_density.py  Placement density of each floorplan region
# ============================================================================
"""Split the core into the floorplan's regions, found from the macro
columns of a DEF, and fail when the standard cells of any region cover more
than the specification's share of its free area (area outside macros and
their placement blockages). A cell counts in the region of its centre.

With --unit, it also prints where a unit's named cells land: their area
by region, as a share of all of them. A unit is an instance path prefix
such as u_zctrl.g_lane[0]. Synthesis keeps the hierarchical name on the
flops and leaves most logic cells without one (_1234_), and the layout
stages add repair and clock buffers without one, so the figure follows a
unit's registers."""

import argparse
import re
import sys

import layout_db

# Fill and decap cells are physical only and leave a region free for logic.
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
MACRO = re.compile(r"^(u_bank_[ab][0-3]|u_pow_mem|u_ant_mem[0-3])[./]u_macro$")


def regions(design, masters):
    cx1, cy1, cx2, cy2 = layout_db.core_box(design, masters)
    boxes = {}
    for comp in design.components.values():
        match = MACRO.match(comp.name)
        if match and comp.x is not None:
            boxes[match.group(1)] = layout_db.box_of(comp, masters)
    need = ["u_bank_a0", "u_bank_a3", "u_pow_mem", "u_ant_mem0", "u_ant_mem1", "u_ant_mem2", "u_ant_mem3"]
    missing = [w for w in need if w not in boxes]
    if missing:
        raise SystemExit("region_density: macros missing: " + " ".join(missing))
    band_bottom = min(b[1] for b in boxes.values())
    west = min(b[0] for b in boxes.values())
    east = max(b[2] for b in boxes.values())
    split = (boxes["u_ant_mem2"][2] + boxes["u_ant_mem3"][0]) / 2
    return [
        ("west strip",              (cx1, cy1, west, cy2)),
        ("transform block",         (west, band_bottom, boxes["u_bank_a3"][2], cy2)),
        ("power profile",           (boxes["u_bank_a3"][2], band_bottom, boxes["u_pow_mem"][2], cy2)),
        ("lane channel 0",          (boxes["u_ant_mem0"][0], band_bottom, boxes["u_ant_mem1"][2], cy2)),
        ("stream gap",              (boxes["u_ant_mem1"][2], band_bottom, boxes["u_ant_mem2"][0], cy2)),
        ("lane channel 1",          (boxes["u_ant_mem2"][0], band_bottom, boxes["u_ant_mem3"][2], cy2)),
        ("south band west",         (west, cy1, boxes["u_pow_mem"][2], band_bottom)),
        ("south band centre",       (boxes["u_pow_mem"][2], cy1, split, band_bottom)),
        ("south band east",         (split, cy1, east, band_bottom)),
        ("east strip",              (east, cy1, cx2, cy2)),
    ], list(boxes.values()) + design.blockages


def clipped(box, region):
    x1 = max(box[0], region[0])
    y1 = max(box[1], region[1])
    x2 = min(box[2], region[2])
    y2 = min(box[3], region[3])
    return max(0.0, x2 - x1) * max(0.0, y2 - y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=0.65, help="largest density (0.65)")
    parser.add_argument("--unit", action="append", default=[],
                        help="instance path prefix whose cells are reported by region")
    args = parser.parse_args()

    masters = layout_db.read_lef_masters()
    design = layout_db.Design(args.def_file)
    table, taken = regions(design, masters)

    used = [0.0] * len(table)
    counted = 0
    unit_used = {unit: [0.0] * len(table) for unit in args.unit}
    for comp in design.components.values():
        if comp.x is None or masters[comp.master].cls.startswith("BLOCK"):
            continue
        if PHYSICAL.match(comp.master):
            continue
        box = layout_db.box_of(comp, masters)
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        for index, (_, region) in enumerate(table):
            if region[0] <= cx < region[2] and region[1] <= cy < region[3]:
                used[index] += (box[2] - box[0]) * (box[3] - box[1])
                counted += 1
                name = comp.name.replace("\\", "")
                for unit in args.unit:
                    if name.startswith(unit + "."):
                        unit_used[unit][index] += (box[2] - box[0]) * (box[3] - box[1])
                break

    failed = 0
    print("%-5s %-18s %8s %9s %9s %8s" % ("", "region", "width", "free um2", "cells um2", "density"))
    for (name, region), area in zip(table, used):
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(clipped(b, region) for b in taken)
        density = area / free if free > 0 else 0.0
        verdict = "ok" if density <= args.limit else "FAIL"
        failed += density > args.limit
        print("%-5s %-18s %8.1f %9.0f %9.0f %7.1f%%" % (verdict, name, region[2] - region[0], free, area, 100 * density))
    print("region_density: %d cells in %d regions, %d over %.0f%%" % (counted, len(table), failed, 100 * args.limit))
    for unit in args.unit:
        total = sum(unit_used[unit])
        if total == 0:
            print("region_density: unit %s has no placed cell" % unit)
            failed += 1
            continue
        shares = ["%s %.1f%%" % (name, 100 * area / total)
                  for (name, _), area in zip(table, unit_used[unit]) if area >= 0.005 * total]
        print("unit %-22s %7.0f um2: %s" % (unit, total, ", ".join(shares)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
