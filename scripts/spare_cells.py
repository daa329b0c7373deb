#!/usr/bin/env python3
# ============================================================================
# spare_cells.py  Spare cell groups, their use and their reach
# ============================================================================
"""Find the spare cells of a DEF by their names (spare_GROUP_KIND_INDEX),
count the placed cells with and without them, give their area and the
utilization with and without them, and measure how far any point of the
standard-cell area outside the pass-through strips lies from the centre
of a complete group. Fails when no spare is found, when a group lacks a
cell of the composition in flow/settings.tcl, or when the distance
exceeds --max-distance."""

import argparse
import math
import re
import sys

import layout_db

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_([a-z]+\d+(?:_\d+)?)_([a-z0-9]+?)(?:_(\d+))?$")
OUTPUTS = {"Y", "H", "QN"}


def group_composition(path):
    text = open(path).read()
    body = re.search(r"^set spare_group \{\n(.*?)^\}", text, re.S | re.M)
    if not body:
        raise SystemExit("spare_cells: no spare_group in %s" % path)
    kinds = {}
    for kind, master, count in re.findall(r"\{(\w+)\s+(\S+)\s+(\d+)\}", body.group(1)):
        kinds[kind] = (master, int(count))
    tie = re.search(r"^set spare_tie_low\s+(\S+)", text, re.M)
    kinds["tielo"] = (tie.group(1), 1)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--max-distance", type=float, default=None,
                        help="largest distance in um from the standard-cell area to a complete group")
    parser.add_argument("--step", type=float, default=1.0, help="sampling step in um (1.0)")
    args = parser.parse_args()

    kinds = group_composition(args.settings)
    masters = layout_db.read_lef_masters()
    design = layout_db.Design(args.def_file, nets=True)

    # Cells and area
    cells = spares = 0
    cell_area = spare_area = macro_area = 0.0
    groups = {}
    for comp in design.components.values():
        master = masters.get(comp.master)
        if master is None:
            print("spare_cells: FAIL  no LEF size for %s (%s)" % (comp.name, comp.master))
            return 1
        area = master.width * master.height
        if master.cls.startswith("BLOCK"):
            macro_area += area
            continue
        if PHYSICAL.match(comp.master):
            if comp.master.startswith("TAPCELL"):
                cell_area += area
            continue
        cell_area += area
        cells += 1
        match = SPARE.match(comp.name)
        if match:
            spares += 1
            spare_area += area
            groups.setdefault(match.group(1), []).append((match.group(2), comp))

    if spares == 0:
        print("spare_cells: FAIL  no spare cell in %s" % args.def_file)
        return 1
    x1, y1, x2, y2 = layout_db.core_box(design, masters)
    core_area = (x2 - x1) * (y2 - y1)

    # Groups, complete and in use
    failed = False
    centres = []
    used = []
    pins_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    for tag in sorted(groups):
        found = {}
        for kind, comp in groups[tag]:
            found[kind] = found.get(kind, 0) + 1
            connected = pins_of.get(comp.name, {})
            tie_net = "spare_%s_lo" % tag
            if kind == "ff":
                if connected.get("D") != tie_net:
                    used.append((comp.name, "D", connected.get("D")))
            elif kind != "tielo":
                for pin in OUTPUTS & set(connected):
                    used.append((comp.name, pin, connected[pin]))
        missing = [kind for kind, (_, count) in kinds.items() if found.get(kind, 0) < count]
        if missing:
            print("FAIL  group %s lacks %s" % (tag, ", ".join(missing)))
            failed = True
            continue
        xs, ys = [], []
        for _, comp in groups[tag]:
            box = layout_db.box_of(comp, masters)
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
        centres.append((tag, sum(xs) / len(xs), sum(ys) / len(ys)))

    # Reach over the row area, clear of macros, hard blockages and the
    # pass-through strips, which hold no group
    keep_out = list(design.blockages)
    for comp in design.components.values():
        master = masters[comp.master]
        if master.cls.startswith("BLOCK"):
            keep_out.append(layout_db.box_of(comp, masters))
    halo = float(layout_db.read_settings(args.settings).get("halo_pin_side", 0.0))
    macros = [box for box in keep_out[len(design.blockages):]]
    if macros:
        band_left = min(box[0] for box in macros) - halo
        band_right = max(box[2] for box in macros) + halo
        keep_out.append((x1, y1, band_left, y2))
        keep_out.append((band_right, y1, x2, y2))
    worst = (0.0, None, None)
    rows = sorted(set((r[1], r[0], r[2]) for r in design.rows))
    for row_y, row_x1, row_x2 in rows[::max(1, int(round(args.step / 0.27)))]:
        y = row_y + 0.135
        x = row_x1 + args.step / 2
        while x < row_x2:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in keep_out):
                nearest = min(math.hypot(x - cx, y - cy) for _, cx, cy in centres) if centres else float("inf")
                if nearest > worst[0]:
                    worst = (nearest, x, y)
            x += args.step

    print("spare_cells: %s" % args.def_file)
    print("  placed cells            %7d" % cells)
    print("  spare cells             %7d  (%.2f%% of placed cells)" % (spares, 100.0 * spares / cells))
    print("  placed cells, no spares %7d" % (cells - spares))
    print("  spare groups            %7d  complete %d" % (len(groups), len(centres)))
    print("  spare area              %9.1f um2  (%.2f%% of standard-cell area)" % (spare_area, 100.0 * spare_area / cell_area))
    print("  utilization             %8.2f%%  with spares" % (100.0 * (cell_area + macro_area) / core_area))
    print("  utilization             %8.2f%%  without spares" % (100.0 * (cell_area - spare_area + macro_area) / core_area))
    print("  farthest point          %8.1f um from a complete group, at (%.1f, %.1f)" % worst)
    print("  spare cells in use      %7d" % len(used))
    for name, pin, net in used:
        print("    %-28s %-3s %s" % (name, pin, net))
    if args.max_distance is not None and worst[0] > args.max_distance:
        print("FAIL  a point of the standard-cell area is %.1f um from a complete group (limit %.1f)"
              % (worst[0], args.max_distance))
        failed = True
    print("%s  spare cells" % ("FAIL" if failed else "ok"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
