#!/usr/bin/env python3
# ============================================================================
# layout_faults.py  Faulty layout and report copies for the layout checks
# ============================================================================
"""Write a copy of a DEF, the parasitics, a routed timing summary, a stage
log or the abstract with one known fault, which the matching check must
reject:

  pin_side    s_axis_tvalid moves from the north edge to the south edge
              (check_floorplan.py, pin sides)
  slvt        every third LVT or RVT cell becomes its SLVT twin, a third of
              the cells against a cap of a quarter (slvt_share.py)
  crowd       every eighth logic cell moves into the west strip, between
              the core's west edge and the westmost SRAM (region_density.py)
  corridor    a net into the report stage gets 200 um of M6 wire along the
              middle of the pass-through pins' span (corridor_use.py)
  supply      the power net loses its connection to every cell's VDD pin
              (check_stage_reports.py, supply pins joined)
  slack       clk_core's hold slack in the routed summary becomes -1.0 ps
              (check_route.py)
  constraint  a stage log gets the timer's warning for a port that a
              constraint names and the design lacks (check_stage_reports.py,
              constraints matched)
  lef_pin     pt_in_data[0]'s pin shape in the abstract moves 0.1 um north
              of the layout's (check_views.tcl, pins)
  spare       the first spare group's NAND2 cells are taken out, as a repair
              step that removed them would (spare_cells.py)
  clock_via   the clock wire into pass-through output register
              u_pt_east.data_q[0] gets 200 kOhm in the SPEF, as a via left
              nearly open would (clock_insertion.py, port offset)

The input and the output may be the same file."""

import argparse
import re
import sys


def pin_side(text):
    """Put s_axis_tvalid's pin at the die's south edge, x unchanged."""
    pattern = re.compile(r"(- s_axis_tvalid \+ NET .*?\+ PLACED \( -?\d+ )(-?\d+)( \))", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("layout_faults: no placed pin s_axis_tvalid")
    low = re.search(r"DIEAREA \( -?\d+ (-?\d+) \)", text).group(1)
    print(f"layout_faults: s_axis_tvalid from y {match.group(2)} to y {int(low) + 42}")
    return text[:match.start(2)] + str(int(low) + 42) + text[match.end(2):]


def components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    return start, end


LOGIC = re.compile(r"^(\s*- \S+ )(\S+?)(_ASAP7_75t_)(L|R)( .*)$", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def slvt(text):
    start, end = components(text)
    count = [0, 0]

    def swap(match):
        count[0] += 1
        if match.group(2).startswith(PHYSICAL) or count[0] % 3:
            return match.group(0)
        count[1] += 1
        return match.group(1) + match.group(2) + match.group(3) + "SL" + match.group(5)

    body = LOGIC.sub(swap, text[start:end])
    print(f"layout_faults: {count[1]} of {count[0]} LVT and RVT cells made SLVT")
    return text[:start] + body + text[end:]


def crowd(text):
    start, end = components(text)
    body = text[start:end]
    macros = [int(x) for x in re.findall(r"u_macro \S+ \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)", body)]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if not macros or not rows:
        raise SystemExit("layout_faults: no SRAM or no row found")
    x = (min(int(r[0]) for r in rows) + min(macros)) // 2
    y = (min(int(r[1]) for r in rows) + max(int(r[1]) for r in rows)) // 2
    count = [0, 0]
    placed = re.compile(r"^(\s*- \S+ )(\S+)( \+ (?:SOURCE \S+ \+ )?PLACED \( )(-?\d+) (-?\d+)( \).*)$", re.M)

    def move(match):
        if match.group(2).startswith(PHYSICAL) or "_ASAP7_75t_" not in match.group(2):
            return match.group(0)
        count[0] += 1
        if count[0] % 8:
            return match.group(0)
        count[1] += 1
        return match.group(1) + match.group(2) + match.group(3) + f"{x} {y}" + match.group(6)

    body = placed.sub(move, body)
    print(f"layout_faults: {count[1]} of {count[0]} logic cells moved to ( {x} {y} )")
    return text[:start] + body + text[end:]


def corridor(text):
    heights = [int(y) for y in re.findall(
        r"- pt_in_\S+ \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text, re.S)]
    if not heights:
        raise SystemExit("layout_faults: no pass-through pins")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    y = (min(heights) + max(heights)) // 2
    start = text.index("\nNETS ")
    match = re.compile(r"\n\s*- (\S+) [^;+]*?\( u_report\.[^;]*?\+ ROUTED [^;]*?;", re.S).search(text, start)
    if not match:
        raise SystemExit("layout_faults: no routed net into u_report")
    x = 40 * units
    wire = f"\n      NEW M6 ( {x} {y} ) ( {x + 200 * units} * )"
    print(f"layout_faults: {match.group(1)} gets M6 from x {x} to {x + 200 * units} at y {y}")
    return text[:match.end() - 1] + wire + text[match.end() - 1:]


def supply(text):
    start = text.index("\nSPECIALNETS ")
    match = re.compile(r"(- VDD )\( PIN VDD \) \( \* VDD \)").search(text, start)
    if not match:
        raise SystemExit("layout_faults: no '( * VDD )' on the power net")
    print("layout_faults: VDD loses ( * VDD )")
    return text[:match.start()] + "- VDD ( PIN VDD )" + text[match.end():]


def slack(text):
    """The first clk_core line after the second Group header is hold."""
    second = [m.start() for m in re.finditer(r"^Group", text, re.M)]
    if len(second) < 2:
        raise SystemExit("layout_faults: no hold table")
    match = re.compile(r"^(clk_core\s+)(-?[\d.]+)$", re.M).search(text, second[1])
    if not match:
        raise SystemExit("layout_faults: no clk_core hold slack")
    print(f"layout_faults: clk_core hold slack {match.group(2)} -> -1.0")
    return text[:match.start(2)] + "-1.0".rjust(len(match.group(2))) + text[match.end(2):]


def constraint(text):
    print("layout_faults: stage log gets a warning for a missing port")
    line = "[WARNING STA-0366] port 'pt_in_data[600]' not found.\n"
    return text + ("" if text.endswith("\n") or not text else "\n") + line


def lef_pin(text):
    pattern = re.compile(r"(PIN pt_in_data\[0\]\n.*?RECT\s+)(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("layout_faults: no pin shape of pt_in_data[0] in the abstract")
    y1, y2 = float(match.group(3)) + 0.1, float(match.group(5)) + 0.1
    print(f"layout_faults: pt_in_data[0] from y {match.group(3)} to y {y1:.3f}")
    return (text[:match.start(2)] + f"{match.group(2)} {y1:.3f} {match.group(4)} {y2:.3f}"
            + text[match.end(5):])


def spare(text):
    start, end = components(text)
    body = text[start:end]
    first = re.search(r"^\s*- (spare_[a-z]+\d+(?:_\d+)?)_", body, re.M)
    if not first:
        raise SystemExit("layout_faults: no spare cell in the DEF")
    group = first.group(1)
    pattern = re.compile(r"^\s*- %s_nand2_\d+ .*?;\n" % re.escape(group), re.M | re.S)
    body, count = pattern.subn("", body)
    print(f"layout_faults: {count} NAND2 cells of spare group {group} taken out")
    return text[:start] + body + text[end:]


def clock_via(text):
    """One register is made late alone, so the mean of its interface hardly
    moves and only a check of each register finds it."""
    name = re.search(r"^\*(\d+) u_pt_east\\\.data_q\\\[0\\\]\S*$", text, re.M)
    if not name:
        raise SystemExit("layout_faults: no u_pt_east.data_q[0] in the SPEF's name map")
    pin = re.escape("*%s:CLK" % name.group(1))
    pattern = re.compile(r"^(\d+ (?:\S+ %s|%s \S+) )(\S+)$" % (pin, pin), re.M)
    match = None
    for found in pattern.finditer(text):
        # A coupling capacitor has the same four fields as a resistor.
        if text.rfind("\n*RES", 0, found.start()) > text.rfind("\n*CAP", 0, found.start()):
            match = found
            break
    if not match:
        raise SystemExit("layout_faults: no wire into u_pt_east.data_q[0]/CLK")
    print(f"layout_faults: u_pt_east.data_q[0]/CLK wire from {match.group(2)} to 200000 ohm")
    return text[:match.start(2)] + "200000" + text[match.end(2):]


FAULTS = {"pin_side": pin_side, "slvt": slvt, "crowd": crowd, "corridor": corridor,
          "supply": supply, "slack": slack, "constraint": constraint,
          "lef_pin": lef_pin, "spare": spare, "clock_via": clock_via}


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    text = FAULTS[args.fault](text)
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
