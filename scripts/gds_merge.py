#!/usr/bin/env python3
# ============================================================================
# gds_merge.py  Final DEF merged with the cell layouts into GDS
# ============================================================================
"""Stream a routed DEF to GDS with KLayout, taking the standard cells from
the kit's GDS files and the macros from their LEF views."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_out")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="fakeram", help="name prefix of cells that may stay without layout")
    args = parser.parse_args()

    # The technology's reader settings, with every path absolute, since
    # the .lyt counts its LEF paths from the DEF's folder and a missed LEF
    # loses the vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that no GDS held
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            missing.append(cell.name)
    unexpected = sorted(name for name in missing if not name.startswith(args.allow_empty))
    via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name)
    print("gds_merge: %d cells, %d via cells, %d without layout" % (layout.cells(), via_cells, len(missing)))
    if unexpected:
        print("gds_merge: no layout for " + " ".join(unexpected[:20]), file=sys.stderr)
        return 1
    if via_cells == 0:
        print("gds_merge: no via cells, so the vias were lost", file=sys.stderr)
        return 1

    layout.write(args.gds_out)
    print("gds_merge: wrote %s, top cell %s" % (args.gds_out, top.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
