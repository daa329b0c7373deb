#!/usr/bin/env python3
# ============================================================================
# route_picture.py  Picture of signal wire density from a routed DEF
# ============================================================================
"""Draw the signal wire of a routed DEF as a heat map of wire length per
square bin, given as a share of the bin's routing tracks on the chosen
layers. SRAMs are drawn as outlines, spare cells as magenta boxes and the
overflowing gcells of a global route's congestion report as green squares."""

import argparse
import math
import re
import sys

import numpy

import layout_db
import picture

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                     r" (?:MASK \d+ )?\( (\*|-?\d+) (\*|-?\d+)")
OVERFLOW = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")

# Colour scale from no wire to full, after the inferno map
SCALE_POINTS = [(0.0, (0, 0, 4)), (0.2, (40, 11, 84)), (0.4, (101, 21, 110)),
                (0.6, (159, 42, 99)), (0.75, (212, 72, 66)), (0.87, (245, 125, 21)),
                (1.0, (252, 255, 164))]
LEVELS = 64

BACKGROUND = (0, 0, 0)
MACRO_EDGE = (0, 255, 255)
OVERFLOW_EDGE = (0, 255, 0)


def scale_colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(SCALE_POINTS, SCALE_POINTS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return SCALE_POINTS[-1][1]


def read_pitches(path):
    """Track pitch of each routing layer of a technology LEF, in um."""
    pitches = {}
    layer, direction, pitch = None, None, None
    for line in open(path):
        statement = ";" not in line
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and statement and layer is None:
            layer, direction, pitch = words[1], None, None
        elif layer is None:
            continue
        elif words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "PITCH" and pitch is None:
            pitch = [float(word) for word in words[1:3] if re.match(r"[\d.]+$", word)]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            if pitch and direction:
                pitches[layer] = pitch[-1] if direction == "HORIZONTAL" else pitch[0]
            layer = None
    return pitches


def spread(lines, starts, ends, bin_size, line_count, bin_count):
    """Length of the segments [start, end] on each line that falls in each
    bin along it. Returns an array of line_count by bin_count."""
    edges = numpy.arange(bin_count + 1, dtype=numpy.float64) * bin_size
    lengths = numpy.zeros((line_count, bin_count + 1))
    for points, sign in ((starts, 1.0), (ends, -1.0)):
        index = numpy.clip(numpy.floor(points / bin_size).astype(numpy.int64), 0, bin_count)
        flat = lines * (bin_count + 1) + index
        size = line_count * (bin_count + 1)
        count = numpy.bincount(flat, minlength=size).reshape(line_count, bin_count + 1)
        total = numpy.bincount(flat, weights=points, minlength=size).reshape(line_count, bin_count + 1)
        # Points below each edge, and their sum
        below = numpy.concatenate([numpy.zeros((line_count, 1)), numpy.cumsum(count, axis=1)[:, :-1]], axis=1)
        below_sum = numpy.concatenate([numpy.zeros((line_count, 1)), numpy.cumsum(total, axis=1)[:, :-1]], axis=1)
        lengths += sign * (edges * below - below_sum)
    return numpy.diff(lengths, axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=2.0, help="bin edge in um")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--top", type=float, default=50.0, help="track share at the top of the colour scale, in %%")
    parser.add_argument("--congestion", action="append", default=[], help="global route congestion report")
    parser.add_argument("--tech-lef", default=str(layout_db.platform_dir() / "lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    try:
        layout = picture.Layout(args.def_file)
    except picture.LayoutError as error:
        print("route_picture: %s" % error, file=sys.stderr)
        return 1
    layers = args.layers.split(",")
    pitches = read_pitches(args.tech_lef)
    missing = [layer for layer in layers if layer not in pitches]
    if missing:
        print("route_picture: no pitch for %s in %s" % (" ".join(missing), args.tech_lef), file=sys.stderr)
        return 1
    segments = [match for match in SEGMENT.findall(layout.nets_text) if match[0] in layers]
    if not segments:
        print("route_picture: no routed wire on %s in %s" % (args.layers, args.def_file), file=sys.stderr)
        return 1

    # Wire length per bin
    x_low, y_low, x_high, y_high = layout.die
    bin_size = args.bin * layout.dbu
    columns = math.ceil((x_high - x_low) / bin_size)
    rows = math.ceil((y_high - y_low) / bin_size)
    x1 = numpy.array([int(s[1]) for s in segments], dtype=numpy.float64) - x_low
    y1 = numpy.array([int(s[2]) for s in segments], dtype=numpy.float64) - y_low
    x2 = numpy.array([int(s[1]) if s[3] == "*" else int(s[3]) for s in segments], dtype=numpy.float64) - x_low
    y2 = numpy.array([int(s[2]) if s[4] == "*" else int(s[4]) for s in segments], dtype=numpy.float64) - y_low
    horizontal = y1 == y2
    vertical = (x1 == x2) & ~horizontal
    length = numpy.zeros((rows, columns))
    row_of = numpy.clip((y1[horizontal] // bin_size).astype(numpy.int64), 0, rows - 1)
    length += spread(row_of, numpy.minimum(x1[horizontal], x2[horizontal]),
                     numpy.maximum(x1[horizontal], x2[horizontal]), bin_size, rows, columns)
    column_of = numpy.clip((x1[vertical] // bin_size).astype(numpy.int64), 0, columns - 1)
    length += spread(column_of, numpy.minimum(y1[vertical], y2[vertical]),
                     numpy.maximum(y1[vertical], y2[vertical]), bin_size, columns, rows).T
    length /= layout.dbu
    tracks = args.bin * args.bin * sum(1.0 / pitches[layer] for layer in layers)
    share = 100.0 * length / tracks

    # Heat map, north up
    view = picture.View(layout, args.scale)
    legend_top = view.height + 12
    canvas = picture.Canvas(view.width, legend_top + 3 * (picture.LINE_HEIGHT * 2 + 2) + 8, BACKGROUND)
    lookup = numpy.array([canvas.colour(scale_colour(level / (LEVELS - 1))) for level in range(LEVELS)],
                         dtype=numpy.uint8)
    levels = numpy.clip(numpy.round(share / args.top * (LEVELS - 1)), 0, LEVELS - 1).astype(numpy.int64)
    bin_column = numpy.arange(view.width) / args.scale * layout.dbu // bin_size
    bin_row = (view.height - 1 - numpy.arange(view.height)) / args.scale * layout.dbu // bin_size
    bin_column = numpy.clip(bin_column.astype(numpy.int64), 0, columns - 1)
    bin_row = numpy.clip(bin_row.astype(numpy.int64), 0, rows - 1)
    canvas.pixels[:view.height] = lookup[levels[bin_row][:, bin_column]]

    # Macros, spares and overflow
    masters = layout_db.read_lef_masters()
    macros, spares = [], []
    for name, master_name, x, y, orient in layout.components:
        master = masters.get(master_name)
        if master is None:
            continue
        if master.cls.startswith("BLOCK"):
            macros.append(picture.component_box(layout, master, x, y, orient))
        elif name.startswith(picture.SPARE_PREFIX):
            spares.append(picture.component_box(layout, master, x, y, orient))
    picture.draw_macros(canvas, view, macros, MACRO_EDGE)
    picture.draw_spares(canvas, view, spares)
    overflows = 0
    for report in args.congestion:
        for box in OVERFLOW.findall(open(report).read()):
            left, bottom, right, top = (float(value) * layout.dbu for value in box)
            column = min(max(view.column((left + right) / 2), 4), view.width - 5)
            row = min(max(view.row((bottom + top) / 2), 4), view.height - 5)
            canvas.box(column - 4, row - 4, column + 4, row + 4, OVERFLOW_EDGE, fill=False)
            overflows += 1

    # Caption, colour bar and legend
    size = 2
    line = picture.LINE_HEIGHT * size + 2
    span = layers[0] if len(layers) == 1 else "%s-%s" % (layers[0], layers[-1])
    caption = "%s wire as a share of their tracks, %g um bins" % (span, args.bin)
    canvas.text(8, legend_top, caption, (230, 230, 230), size)
    bar_left, bar_width = 12, 400
    for col in range(bar_width):
        level = round(col / (bar_width - 1) * (LEVELS - 1))
        canvas.box(bar_left + col, legend_top + line, bar_left + col, legend_top + line + 6 * size,
                   scale_colour(level / (LEVELS - 1)))
    for step in range(6):
        label = "%g%%" % round(args.top * step / 5, 1)
        col = bar_left + round((bar_width - 1) * step / 5) - picture.text_width(label, size) // 2
        canvas.text(max(col, 0), legend_top + 2 * line, label, (230, 230, 230), size)
    picture.draw_legend(canvas, max(picture.text_width(caption, size), bar_width) + 60, legend_top,
                        [("SRAM macro", (None, MACRO_EDGE)),
                         ("spare cell", (picture.SPARE_FILL, picture.SPARE_EDGE)),
                         ("global route overflow", (None, OVERFLOW_EDGE))], size)
    canvas.save(args.png)

    layer_of = numpy.array([s[0] for s in segments])
    wire = (numpy.abs(x2 - x1) + numpy.abs(y2 - y1)) / layout.dbu
    used = share[length > 0]
    print("route_picture: %s, %d x %d pixels, %d segments" % (args.png, canvas.width, canvas.height, len(segments)))
    for layer in layers:
        print("  %-3s %10.0f um" % (layer, wire[layer_of == layer].sum()))
    print("  %d x %d bins of %g um, track share mean %.1f%%, 99th percentile %.1f%%, highest %.1f%%" % (
        columns, rows, args.bin, used.mean(), numpy.percentile(used, 99), used.max()))
    print("  %d overflowing gcells from %d congestion reports, %d spare cells" % (
        overflows, len(args.congestion), len(spares)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
