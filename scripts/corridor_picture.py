#!/usr/bin/env python3
# ============================================================================
# corridor_picture.py  Picture of the M6 wires: pass-through and other nets
# ============================================================================
"""Draw every M6 wire of a routed DEF into a PNG, the pass-through's (its
nets and their chains of flow-added buffers) in blue and every other
net's in red, over the SRAM outlines in grey and the corridor's edges in
yellow. One pixel is 0.1 um. Other-net wire is drawn last, so that none
hides under the bus."""

import argparse
import re
import struct
import sys
import zlib

import numpy

import layout_db

SEGMENT = re.compile(r"(?:NEW|ROUTED)\s+M6\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)"
                     r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
COLOURS = {"bus": (40, 110, 255), "other": (255, 40, 40), "macro": (90, 90, 90),
           "edge": (230, 200, 0), "die": (255, 255, 255)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = [int(y) for y in re.findall(
        r"- pt_in_\S+ \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text, re.S)]
    if not units or not die or not pins:
        print("corridor_picture: no units, die area or pass-through pins in %s" % args.def_file,
              file=sys.stderr)
        return 1
    units = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    scale = args.scale / units
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def box(xa, ya, xb, yb, colour, fill=True):
        ca, cb = sorted((int((xa - x0) * scale), int((xb - x0) * scale)))
        ra, rb = sorted((height - 1 - int((ya - y0) * scale), height - 1 - int((yb - y0) * scale)))
        ca, ra = max(ca, 0), max(ra, 0)
        cb, rb = min(cb, width - 1), min(rb, height - 1)
        if fill:
            image[ra:rb + 1, ca:cb + 1] = colour
        else:
            image[ra, ca:cb + 1] = colour
            image[rb, ca:cb + 1] = colour
            image[ra:rb + 1, ca] = colour
            image[ra:rb + 1, cb] = colour

    box(x0, y0, x1, y1, COLOURS["die"], fill=False)
    design = layout_db.Design(args.def_file)
    masters = layout_db.read_lef_masters()
    for comp in design.components.values():
        master = masters.get(comp.master)
        if master is None or not master.cls.startswith("BLOCK"):
            continue
        bx0, by0, bx1, by1 = layout_db.box_of(comp, masters)
        box(bx0 * units, by0 * units, bx1 * units, by1 * units, COLOURS["macro"])

    ends = layout_db.chain_ends(text)
    wires = {"bus": [], "other": []}
    for name, block in layout_db.def_net_blocks(text):
        is_pass = any(inst == "PIN" and pin.startswith(("pt_in_", "pt_out_")) or
                      inst.startswith(("u_pt_west.", "u_pt_east.")) for inst, pin in ends[name])
        for xa, ya, xb, yb in SEGMENT.findall(block):
            xa, ya = int(xa), int(ya)
            xb = xa if xb == "*" else int(xb)
            yb = ya if yb == "*" else int(yb)
            wires["bus" if is_pass else "other"].append((xa, ya, xb, yb))
    for kind in ("bus", "other"):
        for xa, ya, xb, yb in wires[kind]:
            box(xa, ya, xb, yb, COLOURS[kind])
    for y in (min(pins), max(pins)):
        box(x0, y, x1, y, COLOURS["edge"])
    write_png(args.png, image)
    print("corridor_picture: %s, %d x %d pixels, %d bus and %d other M6 wires" % (
        args.png, width, height, len(wires["bus"]), len(wires["other"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
