#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan, pin and scan rules on a saved layout
# ============================================================================
"""Hold a floorplanned or placed DEF and the flow's settings to the
floorplan and scan targets. Prints one line a rule and exits 1 if any
fails."""

import argparse
import re
import sys
import tomllib

import layout_db

MACRO_NAME = re.compile(r"^(u_bank_[ab][0-3]|u_pow_mem|u_ant_mem[0-3])[./]u_macro$")
WRAPPERS = ["u_bank_a%d" % i for i in range(4)] + ["u_bank_b%d" % i for i in range(4)] + \
           ["u_pow_mem"] + ["u_ant_mem%d" % i for i in range(4)]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_ORDER = ["valid"] + ["data[%d]" % bit for bit in range(512)]
EDGE_OF = [("pt_in_", "west"), ("pt_out_", "east"), ("s_axis_", "north"),
           ("m_axis_", "south"), ("ring_", "south"), ("scan_", "south"),
           ("clk_", "south"), ("rst_", "south")]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Macro columns from west to east and the way their pins face: transform
# banks as two facing pairs, the power profile facing its channel, and the
# antenna buffers in two facing pairs around the lane channels.
BAND = [(("u_bank_a0", "u_bank_b0"), "MY"), (("u_bank_a1", "u_bank_b1"), "R0"),
        (("u_bank_a2", "u_bank_b2"), "MY"), (("u_bank_a3", "u_bank_b3"), "R0"),
        (("u_pow_mem",), "R0"),
        (("u_ant_mem0",), "MY"), (("u_ant_mem1",), "R0"),
        (("u_ant_mem2",), "MY"), (("u_ant_mem3",), "R0")]


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print("%-5s %-22s %s" % ("ok" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(pin, die):
    x1, y1, x2, y2 = die
    near = {"west": abs(pin.x - x1), "east": abs(x2 - pin.x),
            "south": abs(pin.y - y1), "north": abs(y2 - pin.y)}
    return min(near, key=near.get)


def check_outline(report, design, settings):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    aspect = width / height
    report.rule("outline", abs(aspect - settings["aspect"]) < 0.005 and width > height,
                "die %.3f x %.3f um, %.4f:1, long side east-west" % (width, height, aspect))


def check_utilization(report, design, masters, settings):
    cx1, cy1, cx2, cy2 = layout_db.core_box(design, masters)
    core = (cx2 - cx1) * (cy2 - cy1)
    cells = taps = macros = 0.0
    for comp in design.components.values():
        master = masters[comp.master]
        area = master.width * master.height
        if master.cls.startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in master.cls or comp.master.startswith("TAPCELL"):
            taps += area
        elif not comp.master.startswith(PHYSICAL):
            cells += area
    share = (cells + taps + macros) / core
    target = settings["target_util"]
    tolerance = settings["util_tolerance"]
    report.rule("utilization", abs(share - target) <= tolerance,
                "%.1f%% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f), target %.0f%% +- %.0f" %
                (100 * share, core, cells, taps, macros, 100 * target, 100 * tolerance))


def check_macros(report, design, masters, settings):
    cx1, cy1, cx2, cy2 = layout_db.core_box(design, masters)
    found = {}
    for comp in design.components.values():
        if masters[comp.master].cls.startswith("BLOCK"):
            match = MACRO_NAME.match(comp.name)
            report.rule("macro name", bool(match), comp.name)
            if match:
                found[match.group(1)] = comp
    missing = [w for w in WRAPPERS if w not in found]
    report.rule("macro count", not missing and len(found) == 13,
                "%d of 13 macros%s" % (len(found), (", missing " + " ".join(missing)) if missing else ""))
    boxes = {}
    bad_orient = []
    loose = []
    outside = []
    for wrapper, comp in sorted(found.items()):
        orient = layout_db.DEF_ORIENTS.get(comp.orient, comp.orient)
        if orient not in ("R0", "MY"):
            bad_orient.append("%s %s" % (wrapper, orient))
        if comp.status not in ("FIXED", "FIRM"):
            loose.append(wrapper)
        box = layout_db.box_of(comp, masters)
        boxes[wrapper] = box
        if box[0] < cx1 - 1e-6 or box[2] > cx2 + 1e-6 or box[1] < cy1 - 1e-6 or box[3] > cy2 + 1e-6:
            outside.append(wrapper)
    report.rule("macro orientation", not bad_orient, "R0 or MY only" + ("; " + ", ".join(bad_orient) if bad_orient else ""))
    report.rule("macro fixed", not loose, "placed FIXED or FIRM" + ("; " + ", ".join(loose) if loose else ""))
    report.rule("macro inside core", not outside, ", ".join(outside) or "all 13")
    grid = settings["macro_grid"]
    band_top = max(b[3] for b in boxes.values()) if boxes else 0
    stack_gap = settings.get("macro_stack_gap", 0.0)
    flush = [w for w, b in boxes.items() if cy2 - b[3] >= grid - 1e-6 and not
             any(abs(b[3] + stack_gap - other[1]) < 1e-3 and abs(other[0] - b[0]) < 1e-3
                 for other in boxes.values())]
    report.rule("macro band north", not flush and cy2 - band_top < grid,
                "band top %.3f um, core top %.3f um" % (band_top, cy2) + ("; not flush: " + ", ".join(flush) if flush else ""))
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.rule("macro overlap", not clash, ", ".join("%s/%s" % pair for pair in clash) or "none")
    columns = {}
    for wrapper, box in boxes.items():
        columns.setdefault(round(box[0], 3), set()).add(wrapper)
    order = [columns[x] for x in sorted(columns)]
    facing = {w: layout_db.DEF_ORIENTS.get(found[w].orient) for w in found}
    expected = [set(c) for c, _ in BAND]
    wrong = [w for column, orient in BAND for w in column if facing.get(w) != orient]
    report.rule("macro band order", order == expected and not wrong,
                " | ".join(" ".join(sorted(c)) for c in order) + ("; facing wrong: " + ", ".join(wrong) if wrong else ""))
    return found, boxes


def check_keepouts(report, design, masters, settings, found, boxes):
    halo_pin = settings["halo_pin_side"]
    halo_other = settings["halo_other_side"]
    keepouts = []
    for wrapper, comp in found.items():
        x1, y1, x2, y2 = boxes[wrapper]
        pins_west = layout_db.DEF_ORIENTS.get(comp.orient) == "R0"
        keepouts.append((wrapper, (x1 - (halo_pin if pins_west else halo_other), y1 - halo_other,
                                   x2 + (halo_other if pins_west else halo_pin), y2 + halo_other)))
    intruders = []
    for comp in design.components.values():
        if comp.x is None or masters[comp.master].cls.startswith("BLOCK"):
            continue
        box = layout_db.box_of(comp, masters)
        for wrapper, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append("%s in %s" % (comp.name, wrapper))
                break
    report.rule("keep-outs", not intruders,
                "%.1f um on the pin edge, %.1f um elsewhere; %d cells inside%s" %
                (halo_pin, halo_other, len(intruders), (": " + ", ".join(intruders[:5])) if intruders else ""))


def check_pins(report, design, settings):
    unplaced = [p.name for p in design.pins.values() if p.x is None]
    report.rule("pins placed", not unplaced, "%d pins%s" % (len(design.pins), (", unplaced " + " ".join(unplaced[:5])) if unplaced else ""))
    wrong = []
    for pin in design.pins.values():
        if pin.x is None or pin.net in ("VDD", "VSS"):
            continue
        for prefix, edge in EDGE_OF:
            if pin.name.startswith(prefix):
                if pin_edge(pin, design.die) != edge:
                    wrong.append("%s on %s" % (pin.name, pin_edge(pin, design.die)))
                break
        else:
            wrong.append("%s has no side" % pin.name)
    report.rule("pin sides", not wrong, "; ".join(wrong[:6]) or "every port on its interface's edge")

    heights = {}
    for prefix in ("pt_in_", "pt_out_"):
        pins = [design.pins.get(prefix + bit) for bit in PASS_ORDER]
        if any(p is None or p.y is None for p in pins):
            report.rule("pass-through order", False, "%s pins missing" % prefix)
            return None
        ys = [p.y for p in pins]
        layers = {p.layer for p in pins}
        ordered = all(b > a for a, b in zip(ys, ys[1:]))
        report.rule("pass-through order", ordered and layers == {settings["pass_layer"]},
                    "%s valid, data[0..511] south to north on %s, %.3f to %.3f um" %
                    (prefix, "/".join(sorted(layers)), ys[0], ys[-1]))
        heights[prefix] = ys
    same = all(abs(a - b) < 1e-6 for a, b in zip(heights["pt_in_"], heights["pt_out_"]))
    report.rule("pass-through mirror", same, "pt_in_ and pt_out_ bits at equal heights" if same else "heights differ")
    return heights["pt_in_"][0], heights["pt_in_"][-1]


def check_layers(report, design, settings, limits, corridor):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    signal_top = settings["signal_layers"].split("-")[1]
    report.rule("signal layers", LAYER_ORDER.index(signal_top) <= LAYER_ORDER.index(top)
                and settings["top_signal"] == top,
                "flow routes signals on %s, limit %s" % (settings["signal_layers"], top))
    high = [p.name for p in design.pins.values() if p.layer and p.net not in ("VDD", "VSS")
            and LAYER_ORDER.index(p.layer) > LAYER_ORDER.index(top)]
    report.rule("signal pin layers", not high, ", ".join(high[:5]) or "all at or below %s" % top)
    supply_layers = sorted({s[1] for s in design.special if s[7] is None}, key=LAYER_ORDER.index)
    over = [l for l in supply_layers if LAYER_ORDER.index(l) > LAYER_ORDER.index(top_supply)]
    report.rule("supply layers", not over and top_supply in supply_layers,
                "grid on %s, top %s" % (" ".join(supply_layers), top_supply))
    supply_pins = {p.layer for p in design.pins.values() if p.net in ("VDD", "VSS")}
    report.rule("supply pins", supply_pins == {top_supply}, "on %s" % " ".join(sorted(supply_pins)))
    if corridor is None:
        return
    # The grid's M6 straps cross the corridor, because the static drop limit
    # needs them there. Each strap with its spacing on both sides takes
    # tracks from the pass-through, and their share of the corridor's
    # height is bounded by the settings.
    low, high_y = corridor
    spacing = settings["m6_spacing"]
    straps = set()
    for net, layer, width, x1, y1, x2, y2, via in design.special:
        if via is not None or layer != "M6" or y1 != y2:
            continue
        if low <= y1 <= high_y:
            straps.add((net, round(y1, 4), width))
    taken = sum(width + 2 * spacing for _, _, width in straps)
    share = taken / max(high_y - low, 1e-9)
    limit = settings["corridor_supply_share"]
    report.rule("pass-through corridor", share <= limit,
                "supply M6 straps take %.1f%% of %.3f to %.3f um, at most %.0f%%" % (
                    100 * share, low, high_y, 100 * limit))


def check_scan(report, design):
    flops = [c for c in design.components.values() if re.match(r"^(DFF|SDF)", c.master)]
    plain = [c.name for c in flops if not c.master.startswith("SDF")]
    report.rule("scan flops", not plain and flops, "%d flops, %d without scan%s" %
                (len(flops), len(plain), (": " + ", ".join(plain[:4])) if plain else ""))
    if not design.nets:
        return
    pins_of = {}
    for net, terms in design.nets.items():
        for comp, pin in terms:
            pins_of[(comp, pin)] = net
    scan_flops = {c.name for c in flops if c.master.startswith("SDF")}

    # scan_en reaches every SE through buffers and inverter pairs
    followers = {c.name: c.master.startswith(("INV", "CKINV")) for c in design.components.values()
                 if re.match(r"^(BUF|HB|INV|CKINV)", c.master)}
    driver_of = {}
    for net, terms in design.nets.items():
        for comp, pin in terms:
            if pin in ("Y", "QN", "GCLK") and comp in design.components:
                driver_of[net] = (comp, pin)
    reached = set()
    inverted = set()
    frontier = [("scan_en", False)]
    seen = set()
    while frontier:
        net, odd = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for comp, pin in design.nets.get(net, []):
            if pin == "SE":
                (inverted if odd else reached).add(comp)
            elif comp in followers and pin == "A":
                out = pins_of.get((comp, "Y"))
                if out:
                    frontier.append((out, odd != followers[comp]))
    missing = scan_flops - reached
    report.rule("scan enable", not missing, "%d of %d SE pins on the scan_en tree, %d inverted" %
                (len(scan_flops) - len(missing), len(scan_flops), len(inverted)))

    def source_flop(net):
        for _ in range(1000):
            comp, pin = driver_of.get(net, (None, None))
            if comp is None:
                return None
            if pin == "QN":
                return comp
            if comp not in followers:
                return None
            net = pins_of.get((comp, "A"))
        return None

    own = [f for f in scan_flops if source_flop(pins_of.get((f, "SI"))) == f]
    if len(own) == len(scan_flops):
        report.rule("scan chains", True, "not stitched yet: every SI reads its own QN")
        return
    chained = {}
    problems = []
    def next_stage(net):
        """SI pins and scan outputs that a net reaches through buffers."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in design.nets.get(current, []):
                if comp == "PIN" and pin.startswith("scan_out"):
                    found.append(pin)
                elif pin == "SI" and comp in scan_flops:
                    found.append(comp)
                elif pin == "A" and comp in followers:
                    out = pins_of.get((comp, "Y"))
                    if out:
                        frontier.append(out)
        return found

    for chain in range(16):
        net = "scan_in[%d]" % chain
        count = 0
        end = None
        for _ in range(len(scan_flops) + 1):
            stages = next_stage(net)
            if len(stages) != 1:
                problems.append("chain %d forks or stops after %d flops (%s)" % (chain, count, " ".join(stages[:3]) or "nothing"))
                break
            stage = stages[0]
            if stage.startswith("scan_out"):
                end = stage
                break
            if stage in chained:
                problems.append("%s in chains %d and %d" % (stage, chained[stage], chain))
                break
            chained[stage] = chain
            count += 1
            net = pins_of.get((stage, "QN"))
        if end is not None and end != "scan_out[%d]" % chain:
            problems.append("chain %d ends at %s" % (chain, end))
    def clock_of(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(64):
            ports = [pin for comp, pin in design.nets.get(net, []) if comp == "PIN"]
            if ports:
                return ports[0]
            comp, pin = driver_of.get(net, (None, None))
            if comp is None:
                return None
            master = design.components[comp].master
            net = pins_of.get((comp, "CLK" if master.startswith("ICG") else "A"))
        return None

    for flop, chain in chained.items():
        clock = clock_of(flop)
        if clock != ("clk_ring" if chain == 15 else "clk_core"):
            problems.append("%s of chain %d on %s" % (flop, chain, clock))
    unchained = scan_flops - set(chained)
    report.rule("scan chains", not problems and not unchained,
                "%d flops in 16 chains, 0 to 14 on clk_core and 15 on clk_ring, %d outside%s" % (len(chained), len(unchained),
                                                         ("; " + "; ".join(problems[:4])) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--settings", action="append",
                        help="settings file, repeated for a grade's own after the base's (flow/settings.tcl)")
    parser.add_argument("--limits", default="signoff/srspm.limits.toml")
    args = parser.parse_args()

    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        settings.update(layout_db.read_settings(path))
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters = layout_db.read_lef_masters()
    design = layout_db.Design(args.def_file, nets=True)
    report = Report()

    check_outline(report, design, settings)
    check_utilization(report, design, masters, settings)
    found, boxes = check_macros(report, design, masters, settings)
    check_keepouts(report, design, masters, settings, found, boxes)
    corridor = check_pins(report, design, settings)
    check_layers(report, design, settings, limits, corridor)
    check_scan(report, design)
    if args.stage == "place":
        unplaced = [c.name for c in design.components.values() if c.x is None]
        report.rule("all placed", not unplaced, "%d unplaced" % len(unplaced))

    print("check_floorplan: %s, %d rule(s) failed" % (args.def_file, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
