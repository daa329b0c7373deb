#!/usr/bin/env python3
# ============================================================================
# clock_insertion.py  Clock arrival tables by sink group
# ============================================================================
"""Tables of clock arrival by sink group, from the pin list that
flow/clock_insertion.tcl writes, or a check of every port register
against the mean arrival of its own clock's flops."""

import argparse
import re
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
    macro_gates = {s["group"].split(".")[0]: s["time"] for s in core if s["kind"] == "macro_gate"}
    strays = sorted(set(macro_gates) - set(s["group"] for s in srams))
    if strays:
        raise PinListError("macro clock gate of %s without its SRAM" % ", ".join(strays))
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

    groups = [("SRAM clock pins", [s["time"] for s in srams], None, True)]
    if macro_gates:
        groups.append(("SRAM clock gate clock pins", list(macro_gates.values()), None, True))
    groups += [
        ("Clock gate clock pins", list(gates.values()), None, True),
        ("Gated flops", [t for times in by_gate.values() for t in times], None, True),
        ("Ungated flops", [t for times in by_unit.values() for t in times], None, True),
        ("Port registers", [t for (_, clock), times in by_port.items() if clock == MAIN_CLOCK for t in times],
         None, True),
        ("All flops", [s["time"] for s in flops], None, True),
    ]
    lines += table("Sink groups of %s" % MAIN_CLOCK, groups, mean)

    # Gate is the arrival at the SRAM's macro clock gate, where it has one
    sram_rows = [(s["group"], [s["time"]], macro_gates.get(s["group"]), True)
                 for s in sorted(srams, key=lambda s: s["time"])]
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


# ----------------------------------------------------------------------------
# Port register offset
# ----------------------------------------------------------------------------

def port_offsets(header, sinks, limit):
    """Lines of the port offset check and whether every register is within
    the limit of its own clock's flop mean."""
    flops = defaultdict(list)
    ports = defaultdict(list)
    for sink in sinks:
        if sink["kind"] in ("gated", "ungated"):
            flops[sink["clock"]].append(sink["time"])
        elif sink["kind"] == "port":
            ports[(sink["group"], sink["clock"])].append(sink)
    if not ports:
        raise PinListError("no port registers")
    means = {clock: sum(times) / len(times) for clock, times in flops.items()}
    missing = sorted(set(clock for _, clock in ports) - set(means))
    if missing:
        raise PinListError("no flops of %s to take the mean of" % ", ".join(missing))

    corner = re.search(r"corner (\S+),", header)
    lines = ["Port registers against the mean of their clock's flops at %s, limit %.1f ps"
             % (corner.group(1) if corner else "an unnamed corner", limit),
             "Each arrival is midway between early and late, as in the tables.", ""]
    worst_of = defaultdict(float)
    failed_clocks = set()
    for (interface, clock), registers in sorted(ports.items(), key=lambda item: (item[0][1], item[0][0])):
        offsets = [(register["time"] - means[clock], register["pin"]) for register in registers]
        worst, pin = max(offsets, key=lambda item: abs(item[0]))
        values = [value for value, _ in offsets]
        passed = abs(worst) <= limit
        if not passed:
            failed_clocks.add(clock)
        worst_of[clock] = max(worst_of[clock], abs(worst))
        lines.append("%-4s  %-7s %-9s %4d registers %+6.1f to %+6.1f ps, worst %+6.1f ps at %s"
                     % ("PASS" if passed else "FAIL", interface, clock, len(registers),
                        min(values), max(values), worst, pin))

    lines.append("")
    for clock in sorted(worst_of):
        lines.append("%-4s  %-17s mean of %d flops %.1f ps, port registers within %.1f ps of it"
                     % ("FAIL" if clock in failed_clocks else "PASS", clock, len(flops[clock]),
                        means[clock], worst_of[clock]))
    return lines, not failed_clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="pin list written by flow/clock_insertion.tcl")
    parser.add_argument("-o", "--output", help="also write the printed text to this file")
    parser.add_argument("--max-port-offset", type=float, metavar="PS",
                        help="check every port register against its clock's flop mean instead of "
                             "printing the tables, and fail beyond this many ps")
    args = parser.parse_args()
    passed = True
    try:
        header, sinks = read_pins(args.pins)
        if args.max_port_offset is None:
            text = report(header, sinks)
        else:
            lines, passed = port_offsets(header, sinks, args.max_port_offset)
            text = "\n".join(lines + ["", "clock_insertion: port offset " + ("PASS" if passed else "FAIL")])
    except (OSError, ValueError, PinListError) as error:
        print("clock_insertion: %s" % error, file=sys.stderr)
        return 1
    print(text)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
