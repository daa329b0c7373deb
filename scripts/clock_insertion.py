#!/usr/bin/env python3
# ============================================================================
# clock_insertion.py  Clock arrival tables by sink group
# ============================================================================
"""Tables of clock arrival by sink group, from the pin list that
flow/clock_insertion.tcl writes."""

import argparse
import sys
from collections import defaultdict

MAIN_CLOCK = "clk_core"


class PinListError(Exception):
    pass


def read_pins(path):
    header = ""
    sinks = []
    with open(path) as pin_list:
        for number, line in enumerate(pin_list, 1):
            if line.startswith("# clock_insertion:"):
                header = line[2:].strip()
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise PinListError("%s:%d: %d fields, not 6" % (path, number, len(fields)))
            kind, group, clock, early, late, pin = fields
            early, late = float(early), float(late)
            if early <= 0.0 or late < early:
                raise PinListError("%s:%d: arrival %.3f to %.3f at %s" % (path, number, early, late, pin))
            sinks.append({"kind": kind, "group": group, "clock": clock,
                          "early": early, "late": late, "time": (early + late) / 2, "pin": pin})
    if not header:
        raise PinListError("%s: no header line" % path)
    return header, sinks


def figures(times):
    return len(times), min(times), sum(times) / len(times), max(times)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

COLUMNS = [("Group", 40), ("Count", 6), ("Min", 7), ("Mean", 7), ("Max", 7),
           ("Spread", 7), ("To mean", 7), ("Gate", 7)]


def rule():
    return "  ".join("=" * width for _, width in COLUMNS)


def table(title, rows, reference):
    lines = [title, "", rule(),
             "  ".join(name.ljust(width) for name, width in COLUMNS).rstrip(), rule()]
    for name, times, gate, own_clock in rows:
        count, low, mean, high = figures(times)
        offset = round(mean - reference, 1) + 0.0
        cells = [name, "%d" % count, "%.1f" % low, "%.1f" % mean, "%.1f" % high,
                 "%.1f" % (high - low), "%+.1f" % offset if own_clock else "",
                 "" if gate is None else "%.1f" % gate]
        lines.append("  ".join(cell.ljust(width) for cell, (_, width) in zip(cells, COLUMNS)).rstrip())
    lines += [rule(), ""]
    return lines


def short_gate(name):
    return name[:-len(".u_icg")] if name.endswith(".u_icg") else name


def report(header, sinks):
    core = [s for s in sinks if s["clock"] == MAIN_CLOCK]
    flops = [s for s in core if s["kind"] in ("gated", "ungated")]
    srams = [s for s in core if s["kind"] == "sram"]
    gates = {s["group"]: s["time"] for s in core if s["kind"] == "gate"}
    if not flops or not srams or not gates:
        raise PinListError("%d %s flops, %d SRAM pins and %d gates: a list without each is no tree"
                           % (len(flops), MAIN_CLOCK, len(srams), len(gates)))
    mean = sum(s["time"] for s in flops) / len(flops)

    by_gate = defaultdict(list)
    by_unit = defaultdict(list)
    by_port = defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "gated" and sink["clock"] == MAIN_CLOCK:
            by_gate[sink["group"]].append(sink["time"])
        elif sink["kind"] == "ungated" and sink["clock"] == MAIN_CLOCK:
            unit = "spare flops" if sink["group"].startswith("spare_") else sink["group"]
            by_unit[unit].append(sink["time"])
        elif sink["kind"] == "port":
            by_port[(sink["group"], sink["clock"])].append(sink["time"])
    missing = sorted(set(gates) - set(by_gate))
    if missing:
        raise PinListError("no flops behind %s" % ", ".join(missing))

    early = min(s["early"] for s in flops)
    late = max(s["late"] for s in flops)
    lines = [header, "",
             "%s flops %d, mean %.1f ps. Early arrivals from %.1f ps, late ones to %.1f ps (%.1f ps apart)."
             % (MAIN_CLOCK, len(flops), mean, early, late, late - early),
             "Each figure is midway between early and late, in ps. To mean is against the mean of the flops.",
             ""]

    groups = [
        ("SRAM clock pins", [s["time"] for s in srams], None, True),
        ("Clock gate clock pins", list(gates.values()), None, True),
        ("Gated flops", [t for times in by_gate.values() for t in times], None, True),
        ("Ungated flops", [t for times in by_unit.values() for t in times], None, True),
        ("Port registers", [t for (_, clock), times in by_port.items() if clock == MAIN_CLOCK for t in times],
         None, True),
        ("All flops", [s["time"] for s in flops], None, True),
    ]
    lines += table("Sink groups of %s" % MAIN_CLOCK, groups, mean)

    sram_rows = [(s["group"], [s["time"]], None, True) for s in sorted(srams, key=lambda s: s["time"])]
    lines += table("SRAM clock pins", sram_rows, mean)

    gate_rows = [(short_gate(name), by_gate[name], gates[name], True)
                 for name in sorted(by_gate, key=lambda name: sum(by_gate[name]) / len(by_gate[name]))]
    lines += table("Flops behind each clock gate", gate_rows, mean)

    unit_rows = [(unit, times, None, True)
                 for unit, times in sorted(by_unit.items(), key=lambda item: sum(item[1]) / len(item[1]))]
    lines += table("Ungated flops by unit", unit_rows, mean)

    # Ring registers run on clk_ring, so they get no offset against the clk_core mean
    port_rows = [(interface if clock == MAIN_CLOCK else "%s (%s)" % (interface, clock), times, None,
                  clock == MAIN_CLOCK)
                 for (interface, clock), times in sorted(by_port.items(), key=lambda item: item[0][1] != MAIN_CLOCK)]
    lines += table("Port registers by interface", port_rows, mean)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="pin list written by flow/clock_insertion.tcl")
    parser.add_argument("-o", "--output", help="also write the tables to this file")
    args = parser.parse_args()
    try:
        text = report(*read_pins(args.pins))
    except (OSError, ValueError, PinListError) as error:
        print("clock_insertion: %s" % error, file=sys.stderr)
        return 1
    print(text)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
