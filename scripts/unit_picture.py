#!/usr/bin/env python3
# ============================================================================
# unit_picture.py  Picture of the placed cells coloured by unit
# ============================================================================
"""Draw the standard cells of a placed or routed DEF into a PNG, each in the
colour of its unit, with the cells that the flow added in grey, the SRAMs
as outlines and the spare cells as magenta boxes on top."""

import argparse
import collections
import re
import sys

import numpy

import layout_db
import picture

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# First match wins, on the instance name without escapes
UNITS = [
    ("u_ifft",                   r"u_ifft\.",                        (230, 25, 75)),
    ("u_zctrl.g_lane[0]",        r"u_zctrl\.g_lane\[0\]\.",          (60, 180, 75)),
    ("u_zctrl.g_lane[1]",        r"u_zctrl\.g_lane\[1\]\.",          (255, 225, 25)),
    ("u_zctrl.g_lane[2]",        r"u_zctrl\.g_lane\[2\]\.",          (0, 150, 220)),
    ("u_zctrl.g_lane[3]",        r"u_zctrl\.g_lane\[3\]\.",          (245, 130, 48)),
    ("u_zctrl, other",           r"u_zctrl\.",                       (145, 30, 180)),
    ("u_pacc",                   r"u_pacc\.",                        (70, 240, 240)),
    ("u_det",                    r"u_det\.",                         (210, 245, 60)),
    ("u_cordic",                 r"u_cordic\.",                      (250, 190, 212)),
    ("u_corr",                   r"u_corr\.",                        (0, 128, 128)),
    ("u_seq",                    r"u_seq\.",                         (220, 190, 255)),
    ("u_ingest",                 r"u_ingest\.",                      (170, 110, 40)),
    ("u_ctrl",                   r"u_ctrl\.",                        (255, 250, 200)),
    ("u_report",                 r"u_report\.",                      (150, 0, 0)),
    ("u_ring_node, u_ring_regs", r"u_ring_(node|regs)\.",            (170, 255, 195)),
    ("u_cfg_xfer, u_res_xfer",   r"u_(cfg|res)_xfer\.",              (128, 128, 0)),
    ("u_pt_west",                r"u_pt_west\.",                     (255, 215, 180)),
    ("u_pt_east",                r"u_pt_east\.",                     (255, 255, 255)),
    ("SRAM wrappers",            r"u_(ant_mem\d+|pow_mem|bank_\w+)\.", (0, 0, 255)),
    ("other logic",              r"[^.]+\.",                        (190, 190, 190)),
]

BACKGROUND = (0, 0, 0)
FILL = (40, 40, 40)
FLOW = (115, 115, 115)
MACRO_EDGE = (255, 255, 255)

# Class indices of the raster, units from FIRST_UNIT on
EMPTY, FILLED, ADDED, LEFT_OVER = range(4)
FIRST_UNIT = 4

# The cone walk follows data alone
SKIPPED_PINS = {"CLK", "SE", "SI", "clk"}

# Synthesis leaves most combinational cells without a hierarchical name
# (_1234_). They and the logic gates that repair adds take the unit of the
# nearest flop or macro that they feed.
SYNTHESIZED = re.compile(r"_\d+_$")


def unit_of(name):
    plain = layout_db.unescape(name)
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, plain):
            return FIRST_UNIT + index
    return LEFT_OVER


# ----------------------------------------------------------------------------
# Cone walk
# ----------------------------------------------------------------------------

def claim_cones(nets, masters, kind, walkable):
    """Give each cell in `walkable` the unit of the nearest named cell or
    macro that it feeds, or failing that, of the nearest one feeding it."""
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins, is_clock in nets:
        if is_clock:
            continue
        for inst, pin in pins:
            if inst not in kind:
                continue
            if pin in masters[kind[inst][0]].outputs:
                drivers[net] = inst
                outputs[inst].append(net)
            elif pin not in SKIPPED_PINS:
                loads[net].append(inst)
                inputs[inst].append(net)

    seeds = [(inst, unit) for inst, (_, unit) in kind.items() if unit >= FIRST_UNIT]
    claimed = {}

    backward = collections.deque(seeds)
    while backward:
        inst, unit = backward.popleft()
        for net in inputs[inst]:
            driver = drivers.get(net)
            if driver in walkable and driver not in claimed:
                claimed[driver] = unit
                backward.append((driver, unit))

    forward = collections.deque(seeds + list(claimed.items()))
    while forward:
        inst, unit = forward.popleft()
        for net in outputs[inst]:
            for load in loads[net]:
                if load in walkable and load not in claimed:
                    claimed[load] = unit
                    forward.append((load, unit))
    return claimed


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--legend-size", type=int, default=2, help="legend text scale, 1 for a small picture")
    args = parser.parse_args()

    try:
        layout = picture.Layout(args.def_file)
    except picture.LayoutError as error:
        print("unit_picture: %s" % error, file=sys.stderr)
        return 1
    masters = layout_db.read_lef_masters()
    unknown = sorted(set(master for _, master, _, _, _ in layout.components if master not in masters))
    if unknown:
        print("unit_picture: masters not in the kit's LEFs: %s" % " ".join(unknown[:5]), file=sys.stderr)
        return 1

    # Cell classes
    placed = {name: (master_name, x, y, orient) for name, master_name, x, y, orient in layout.components}
    nets = [(net, pins, use == "CLOCK") for net, pins, use in layout.net_blocks()]
    clock_drivers = set()
    for net, pins, is_clock in nets:
        if is_clock:
            clock_drivers.update(inst for inst, pin in pins
                                 if inst in placed and pin in masters[placed[inst][0]].outputs)

    kind = {}
    macros, spares = [], []
    walkable = set()
    for name, (master_name, x, y, orient) in placed.items():
        master = masters[master_name]
        if master.cls.startswith("BLOCK"):
            macros.append(picture.component_box(layout, master, x, y, orient))
            kind[name] = (master_name, unit_of(name))
        elif name.startswith(picture.SPARE_PREFIX):
            spares.append(picture.component_box(layout, master, x, y, orient))
        elif master.cls.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            kind[name] = (master_name, FILLED)
        elif layout_db.FLOW_BUFFER.match(master_name) and name in clock_drivers:
            kind[name] = (master_name, ADDED)
        elif "." in name:
            kind[name] = (master_name, unit_of(name))
        elif SYNTHESIZED.match(name) or not layout_db.FLOW_BUFFER.match(master_name):
            kind[name] = (master_name, LEFT_OVER)
            walkable.add(name)
        else:
            kind[name] = (master_name, ADDED)
            walkable.add(name)

    claimed = claim_cones(nets, masters, kind, walkable)

    # Raster at four times the scale, then the most common class per pixel
    oversample = 4
    view = picture.View(layout, args.scale * oversample)
    classes = numpy.full((view.height, view.width), EMPTY, dtype=numpy.uint8)
    counts = collections.Counter()
    for name, (master_name, unit) in kind.items():
        if masters[master_name].cls.startswith("BLOCK"):
            continue
        if unit == LEFT_OVER:
            unit = claimed.get(name, LEFT_OVER)
        counts[unit] += 1
        _, x, y, orient = placed[name]
        x0, y0, x1, y1 = picture.component_box(layout, masters[master_name], x, y, orient)
        col0, col1 = view.column(x0), max(view.column(x1) - 1, view.column(x0))
        row0, row1 = view.row(y1) + 1, view.row(y0)
        classes[max(row0, 0):row1 + 1, max(col0, 0):col1 + 1] = unit

    height, width = view.height // oversample, view.width // oversample
    blocks = classes[:height * oversample, :width * oversample].reshape(height, oversample, width, oversample)
    best = numpy.zeros((height, width), dtype=numpy.uint8)
    best_count = numpy.zeros((height, width), dtype=numpy.int16)
    for unit in range(FIRST_UNIT + len(UNITS)):
        count = (blocks == unit).sum(axis=(1, 3), dtype=numpy.int16)
        better = count > best_count
        best[better] = unit
        best_count[better] = count[better]

    # Canvas: layout on top, legend under it
    legend_rows = 8
    legend_top = height + 12
    view = picture.View(layout, args.scale)
    legend_size = args.legend_size
    canvas = picture.Canvas(view.width, legend_top + legend_rows * (picture.LINE_HEIGHT * legend_size + 2) + 8,
                            BACKGROUND)
    colours = [BACKGROUND, FILL, FLOW, UNITS[-1][2]] + [rgb for _, _, rgb in UNITS]
    lookup = numpy.array([canvas.colour(rgb) for rgb in colours], dtype=numpy.uint8)
    canvas.pixels[:height, :width] = lookup[best]
    picture.draw_macros(canvas, view, macros, MACRO_EDGE)
    picture.draw_spares(canvas, view, spares)

    entries = [(label, rgb) for label, _, rgb in UNITS]
    entries += [("flow-added cells", FLOW), ("fill, taps", FILL),
                ("SRAM macro", (None, MACRO_EDGE)), ("spare cell", (picture.SPARE_FILL, picture.SPARE_EDGE))]
    column_width = width // 3
    for start in range(0, len(entries), legend_rows):
        picture.draw_legend(canvas, 8 + column_width * (start // legend_rows), legend_top,
                            entries[start:start + legend_rows], legend_size)
    canvas.save(args.png)

    print("unit_picture: %s, %d x %d pixels" % (args.png, canvas.width, canvas.height))
    labels = ["empty", "fill, taps", "flow-added", "unclaimed"] + [label for label, _, _ in UNITS]
    for unit in sorted(counts):
        print("  %-26s %7d cells" % (labels[unit], counts[unit]))
    print("  %-26s %7d cells" % ("spare", len(spares)))
    print("  %-26s %7d" % ("SRAM macros", len(macros)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
