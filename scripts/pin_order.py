#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Pass-through pin order from the final DEF
# ============================================================================

import argparse
import pathlib
import re
import sys

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DATA_BITS = 512


def read_pins(path):
    """Die box and {name: (layer, box)} of the DEF's pins, in DEF units."""
    die = None
    dbu = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as text:
        for line in text:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    words = " ".join(statement)
                    statement = []
                    name = words.split()[1].replace("\\", "")
                    place = PLACEMENT.search(words)
                    layer = LAYER.search(words)
                    if place and layer:
                        pins[name] = (layer.group(1), pin_box(place, layer))
    if dbu is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA before the pins")
    return dbu, die, pins


def pin_box(place, layer):
    """The pin shape placed on the die, for the orientations that keep it upright or turn it by 90 degrees."""
    x, y = int(place.group(1)), int(place.group(2))
    x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
    orient = place.group(3)
    if orient in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def edge_of(box, die):
    left, bottom, right, top = die
    if box[0] == left:
        return "west"
    if box[2] == right:
        return "east"
    if box[1] == bottom:
        return "south"
    if box[3] == top:
        return "north"
    return "inside"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser(description="Write and check the pass-through pin order.")
    parser.add_argument("def_file")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    dbu, die, pins = read_pins(args.def_file)
    sides = {"pt_in": "west", "pt_out": "east"}
    columns = {}
    faults = []
    for prefix, side in sides.items():
        names = [name for name in pins if name.startswith(prefix + "_")]
        names.sort(key=lambda name: centre(pins[name][1])[1])
        columns[prefix] = names
        for name in names:
            edge = edge_of(pins[name][1], die)
            if edge != side:
                faults.append(f"{name} is on the {edge} edge, not {side}")

    # The interface document fixes valid first, then the data bits upwards.
    for prefix, names in columns.items():
        expected = [prefix + "_valid"] + [f"{prefix}_data[{bit}]" for bit in range(DATA_BITS)]
        if names != expected:
            first = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                         min(len(names), len(expected)))
            found = names[first] if first < len(names) else "nothing"
            want = expected[first] if first < len(expected) else "nothing"
            faults.append(f"{prefix} pin {first} from the south is {found}, not {want}")

    # Pin i from the south on the west edge must face pin i on the east.
    west = columns["pt_in"]
    east = columns["pt_out"]
    for position, (in_name, out_name) in enumerate(zip(west, east)):
        if in_name.replace("pt_in_", "", 1) != out_name.replace("pt_out_", "", 1):
            faults.append(f"position {position}: {in_name} faces {out_name}")
        in_y = centre(pins[in_name][1])[1]
        out_y = centre(pins[out_name][1])[1]
        if in_y != out_y:
            faults.append(f"{in_name} at y {in_y / dbu:.3f} but {out_name} at y {out_y / dbu:.3f}")
        if pins[in_name][0] != pins[out_name][0]:
            faults.append(f"{in_name} on {pins[in_name][0]} but {out_name} on {pins[out_name][0]}")
    if len(west) != len(east):
        faults.append(f"{len(west)} pt_in pins against {len(east)} pt_out pins")

    lines = [f"# Pass-through pins of {pathlib.Path(args.def_file).name}, south to north, in um",
             f"{'name':<20} {'edge':<5} {'layer':<5} {'x':>9} {'y':>9}"]
    for prefix in sides:
        for name in columns[prefix]:
            layer, box = pins[name]
            x, y = centre(box)
            lines.append(f"{name:<20} {edge_of(box, die):<5} {layer:<5} {x / dbu:9.3f} {y / dbu:9.3f}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"pin_order: {len(faults)} fault(s) in {args.def_file}")
        sys.exit(1)
    print(f"pin_order: {len(west)} pins on each edge, same order and heights, "
          f"y {centre(pins[west[0]][1])[1] / dbu:.3f} to {centre(pins[west[-1]][1])[1] / dbu:.3f} um")


if __name__ == "__main__":
    main()
