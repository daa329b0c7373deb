#!/usr/bin/env python3
# ============================================================================
# band_m6_users.py  Who uses east-west M6 over the macro band
# ============================================================================
"""Read a routed DEF and report the M6 wire that runs over the SRAMs of
the macro band, by net and by the pair of units that each net joins. A
unit is the first part of an instance name (u_lane0, u_ant_mem2, ...);
pins are reported as PIN. Buffers and inverters that the flow added are
looked through, so a net is named by the units at the ends of its chain.
The corridor is the span of the pt_in_ pins in
height. The report shows which nets need east-west M6 over the macros,
where they go, and how much of it lies inside the corridor."""

import argparse
import collections
import re
import sys

import layout_db

SEGMENT = re.compile(r"(?:NEW|ROUTED)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)"
                     r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.M)


def unit_of(inst):
    if inst == "PIN":
        return "PIN"
    head = inst.split(".", 1)[0].replace("\\", "")
    if "." not in inst and head.startswith("_"):
        # gates of the flat synthesis carry no hierarchy either
        return "gates"
    if "." not in inst:
        # cells added by the flow carry no hierarchy
        for prefix in ("clkbuf", "CTS", "fanout_split", "hold", "rebuffer", "split", "wire",
                       "max_cap", "max_length", "max_slew", "input", "output", "sram_clk",
                       "scan", "TAP", "PHY"):
            if head.startswith(prefix):
                return "flow:" + prefix
        return "flow:other"
    return re.sub(r"\$.*", "", head)


def intervals_union(intervals):
    total = 0.0
    last = None
    for low, high in sorted(intervals):
        if last is None or low > last[1]:
            if last:
                total += last[1] - last[0]
            last = [low, high]
        else:
            last[1] = max(last[1], high)
    if last:
        total += last[1] - last[0]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--top", type=int, default=25, help="unit pairs to list")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = layout_db.read_lef_masters()

    comps = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y, orient in COMPONENT.findall(comps):
        info = masters.get(master)
        if info is None:
            print("band_m6_users: master %s of %s not in the kit's LEFs" % (master, name), file=sys.stderr)
            return 1
        if info.cls.startswith("BLOCK"):
            x, y = int(x), int(y)
            macros.append((x, y, x + int(info.width * units), y + int(info.height * units)))
    if not macros:
        print("band_m6_users: no macros in %s" % args.def_file, file=sys.stderr)
        return 1
    band_bottom = min(m[1] for m in macros)
    band_top = max(m[3] for m in macros)

    pin_heights = [int(y) for y in re.findall(
        r"- pt_in_\S+ \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text, re.S)]
    if not pin_heights:
        print("band_m6_users: no pass-through pins in %s" % args.def_file, file=sys.stderr)
        return 1
    corridor = (min(pin_heights), max(pin_heights))

    ends = layout_db.chain_ends(text)

    by_pair = collections.Counter()
    pair_nets = collections.Counter()
    by_net = {}
    in_corridor = collections.Counter()
    rows = collections.Counter()
    pass_length = 0.0
    parsed = 0
    for name, block in layout_db.def_net_blocks(text):
        parsed += 1
        pins = ends[name]
        is_pass = any(inst == "PIN" and pin.startswith(("pt_in_", "pt_out_")) or
                      inst.startswith(("u_pt_west.", "u_pt_east.")) for inst, pin in pins)
        over = []
        inside = 0.0
        for layer, x1, y1, x2, y2 in SEGMENT.findall(block):
            if layer != args.layer:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 != y2:
                continue
            low, high = min(x1, x2), max(x1, x2)
            for mx1, my1, mx2, my2 in macros:
                if my1 <= y1 <= my2 and high > mx1 and low < mx2:
                    piece = (max(low, mx1), min(high, mx2))
                    over.append(piece)
                    if corridor[0] <= y1 <= corridor[1]:
                        inside += (piece[1] - piece[0]) / units
                    rows[(y1 - band_bottom) * 10 // (band_top - band_bottom)] += (piece[1] - piece[0]) / units
        if not over:
            continue
        length = intervals_union(over) / units
        if is_pass:
            pass_length += length
            continue
        pair = " - ".join(sorted(set(unit_of(inst) for inst, _ in pins)))
        by_pair[pair] += length
        pair_nets[pair] += 1
        by_net[name] = (length, pair)
        in_corridor[pair] += inside
    if parsed == 0:
        print("band_m6_users: no nets parsed", file=sys.stderr)
        return 1

    other = sum(by_pair.values())
    print("macro band y %.1f to %.1f um, corridor y %.1f to %.1f um, %d macros" % (
        band_bottom / units, band_top / units, corridor[0] / units, corridor[1] / units, len(macros)))
    print("%s over the macros: pass-through %.0f um, other nets %.0f um in %d nets" % (
        args.layer, pass_length, other, len(by_net)))
    print("\nother nets by the units they join (um over macros, of it in the corridor)")
    for pair, length in by_pair.most_common(args.top):
        print("  %9.0f  %9.0f  %5d nets  %s" % (length, in_corridor[pair], pair_nets[pair], pair))
    print("\n%s wire over the macros by tenth of the band's height, south first" % args.layer)
    for tenth in range(10):
        print("  %d  %9.0f um" % (tenth, rows[tenth]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
