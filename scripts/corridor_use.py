#!/usr/bin/env python3
# ============================================================================
# corridor_use.py  Nets on the pass-through corridor's M6 tracks
# ============================================================================
"""Report which nets have M6 wire inside the pass-through corridor, taken
as the span of the pt_in_ pins in height, across the die. A net belongs to
the pass-through if its chain of flow-added buffers ends on a pass-through
port or stage. With --guides, the global routes are judged instead of the
wires: each guide box counts with the share of its height inside the
corridor."""

import argparse
import re
import sys

import layout_db

SEGMENT = re.compile(r"(?:NEW|ROUTED)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")

def read_guides(path):
    """Global route guides by net: lists of (x1, y1, x2, y2, layer) in DBU."""
    guides = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in ("(", ")"):
            name = words[0]
            guides[name] = []
        elif len(words) == 5 and name is not None:
            guides[name].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return guides


def guide_length(boxes, layer, bottom, top, left, right, units):
    """Track length that a net's guides claim inside the corridor: each box's
    width, times the share of its height that lies in the corridor."""
    length = 0.0
    for x1, y1, x2, y2, box_layer in boxes:
        if box_layer != layer or y2 <= y1:
            continue
        share = max(0, min(y2, top) - max(y1, bottom)) / float(y2 - y1)
        width = max(0, min(x2, right) - max(x1, left))
        length += share * width / units
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--max-other", type=float, default=None,
                        help="largest share of other nets' wire, in percent, that passes")
    parser.add_argument("--list", default=None,
                        help="write the names of the other nets on the corridor to this file")
    parser.add_argument("--guides", default=None,
                        help="judge the global routes in this guide file instead of the DEF's wires")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    pin_heights = [int(y) for y in re.findall(
        r"- pt_in_\S+ \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text, re.S)]
    die = re.search(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text)
    if not pin_heights or not die:
        print("corridor_use: no pass-through pins or die area found", file=sys.stderr)
        return 1
    bottom, top = min(pin_heights), max(pin_heights)
    left, right = int(die.group(1)), int(die.group(2))

    guides = None
    if args.guides:
        guides = read_guides(args.guides)
        if not guides:
            print("corridor_use: no guides in %s" % args.guides, file=sys.stderr)
            return 1
    ends = layout_db.chain_ends(text)
    pass_length = 0.0
    others = {}
    pass_nets = 0
    for name, block in layout_db.def_net_blocks(text):
        # A net is the pass-through's if its buffer chain ends on a
        # pass-through port or stage; repair buffers on the bus are looked
        # through
        is_pass = any(inst == "PIN" and pin.startswith(("pt_in_", "pt_out_")) or
                      inst.startswith(("u_pt_west.", "u_pt_east.")) for inst, pin in ends[name])
        if guides is not None:
            length = guide_length(guides.get(name, ()), args.layer, bottom, top, left, right, units)
            if length == 0.0:
                continue
            if is_pass:
                pass_nets += 1
                pass_length += length
            else:
                others[name] = length
            continue
        length = 0.0
        for layer, x1, y1, x2, y2 in SEGMENT.findall(block):
            if layer != args.layer:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if not (bottom <= y1 <= top and bottom <= y2 <= top):
                continue
            low, high = max(min(x1, x2), left), min(max(x1, x2), right)
            if high > low:
                length += (high - low) / units
        if length == 0.0:
            continue
        if is_pass:
            pass_nets += 1
            pass_length += length
        else:
            others[name] = length

    total_other = sum(others.values())
    if args.list:
        with open(args.list, "w") as out:
            for name in sorted(others):
                out.write(name + "\n")
    print("corridor  %s x %.1f to %.1f um, y %.1f to %.1f um" % (
        args.layer, left / units, right / units, bottom / units, top / units))
    print("pass-through nets on it  %5d  %9.1f um" % (pass_nets, pass_length))
    print("other nets on it         %5d  %9.1f um  (%.1f%% of the corridor wire)" % (
        len(others), total_other, 100.0 * total_other / max(total_other + pass_length, 1e-9)))
    for name, length in sorted(others.items(), key=lambda item: -item[1])[:20]:
        print("    %-40s %8.1f um" % (name, length))
    if args.max_other is None:
        return 0
    share = 100.0 * total_other / max(total_other + pass_length, 1e-9)
    verdict = "PASS" if share <= args.max_other else "FAIL"
    print("corridor_use: %s, other nets %.1f%% of the corridor wire, at most %.1f%%" % (
        verdict, share, args.max_other))
    return 0 if verdict == "PASS" else 1

if __name__ == "__main__":
    sys.exit(main())
