#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst paths of a sign-off timing report
# ============================================================================
"""Read a setup.rpt or hold.rpt that the sign-off command's timing check
writes (full paths with fan-out, capacitance, slew and delay columns) and
print, for each path of the chosen group, its start, end and slack, the
clock skew between capture and launch (with the reconvergence pessimism
given back), the clock-to-output delay, the summed wire delays (pin lines
of their own), and the arc after the launch that takes the most delay: a
cell arc with its load, or the wire into a pin. The table is reStructuredText."""

import argparse
import re
import sys

TO_PS = 1000.0

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def parse(path):
    text = open(path).read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split(None, 1)[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        kind = re.search(r"Path Type: (max|min)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack and kind):
            raise ValueError("unparsed path from %s in %s" % (start, path))
        lines = block.splitlines()
        arrival_at = [i for i, l in enumerate(lines) if "data arrival time" in l]
        if not arrival_at:
            raise ValueError("no data arrival time for %s in %s" % (start, path))
        launch = lines[:arrival_at[0]]
        capture = lines[arrival_at[0]:]
        rows = []
        for line in launch:
            match = LINE.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                rows.append((fanout, cap, float(slew), float(delay), float(time), pin, cell))
        clock_pin = [i for i, r in enumerate(rows) if r[5].endswith(("/CLK", "/CLK_IN", "/clk"))]
        start_row = clock_pin[0] if clock_pin else 0
        launch_clock = rows[start_row][4] if clock_pin else 0.0
        data = rows[start_row + 1:]
        clock_to_q = data[0][3] if data else 0.0
        wire = sum(row[3] for row in data if row[0] is None)
        worst = None
        for index, row in enumerate(data[1:]):
            fanout, cap, slew, delay, time, pin, cell = row
            if fanout is not None:
                what = "cell %s (%s), %s fF, fan-out %s" % (pin, cell, cap, fanout)
            else:
                what = "wire into %s" % pin
            if worst is None or delay > worst[0]:
                worst = (delay, what)
        capture_clock = None
        crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block)
        for line in capture:
            match = LINE.match(line)
            if match and match.group(7).endswith(("/CLK", "/CLK_IN", "/clk")):
                capture_clock = float(match.group(5))
        paths.append({
            "start": start, "end": end.group(1), "group": group.group(1).strip(),
            "type": kind.group(1), "rows": data,
            "slack": float(slack.group(1)), "launch": launch_clock,
            "capture": capture_clock, "stages": len(data), "worst": worst,
            "crpr": float(crpr.group(1)) if crpr else 0.0, "clock_to_q": clock_to_q, "wire": wire,
        })
    if not paths:
        raise ValueError("no paths in %s" % path)
    return paths


def bus_summary(report, paths):
    """One line of a bus's worst figures over every path in the report."""
    setup = [p for p in paths if p["type"] == "max"]
    hold = [p for p in paths if p["type"] == "min"]
    if not setup or not hold:
        print("worst_paths: %s lacks setup or hold paths" % report, file=sys.stderr)
        return 1
    rows = [row for p in setup for row in p["rows"]]
    slew = max(rows, key=lambda row: row[2])
    loads = [row for row in rows if row[1] is not None]
    cap = max(loads, key=lambda row: float(row[1]))
    print("bits %d  setup %+.1f ps (%s)  hold %+.1f ps (%s)  slew %.1f ps at %s  load %.1f fF at %s" % (
        len(setup), TO_PS * min(p["slack"] for p in setup), min(setup, key=lambda p: p["slack"])["end"],
        TO_PS * min(p["slack"] for p in hold), min(hold, key=lambda p: p["slack"])["end"],
        TO_PS * slew[2], slew[5], float(cap[1]), cap[5]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--group", default="clk_core")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--unit", choices=("ns", "ps"), default="ns",
                        help="time unit of the report: ns for the sign-off command's, ps for the flow's")
    parser.add_argument("--bus", action="store_true",
                        help="summarise a bus_report: worst setup and hold slack, slew and load over all paths")
    parser.add_argument("--period", type=float, default=None,
                        help="clock period in ns, to give the capture clock's arrival within its cycle")
    args = parser.parse_args()
    try:
        paths = [p for p in parse(args.report) if p["group"] == args.group]
    except ValueError as error:
        print("worst_paths: %s" % error, file=sys.stderr)
        return 1
    if not paths:
        print("worst_paths: no paths of group %s in %s" % (args.group, args.report), file=sys.stderr)
        return 1
    global TO_PS
    TO_PS = 1000.0 if args.unit == "ns" else 1.0
    if args.bus:
        return bus_summary(args.report, paths)
    paths.sort(key=lambda p: p["slack"])
    print("Paths of %s in %s, worst first; times in ps" % (args.group, args.report))
    print()
    for number, p in enumerate(paths[:args.count], 1):
        skew = "n/a"
        if p["capture"] is not None:
            capture = p["capture"] - (args.period or 0.0)
            skew = "%+.1f" % (TO_PS * (capture - p["launch"] + p["crpr"]))
        delay, what = p["worst"] if p["worst"] else (0.0, "none")
        print("%d. %s -> %s: slack %+.1f, skew %s after pessimism removal, %d data stages, "
              "clock to output %.1f, wires %.1f; largest later arc %.1f: %s" % (
                  number, p["start"], p["end"], TO_PS * p["slack"], skew, p["stages"],
                  TO_PS * p["clock_to_q"], TO_PS * p["wire"], TO_PS * delay, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
