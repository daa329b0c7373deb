#!/usr/bin/env python3
# ============================================================================
# port_skew.py  Clock arrival at the port registers, per corner
# ============================================================================
"""List the clock arrival at every register on a path from a data input
port or to a data output port, and its distance from the mean arrival at
all registers of the same clock, at each corner. The check fails when any
port register is further from the mean than the limit (30 ps).

The registers are found in the DEF by walking from each port through
combinational cells. Arrivals come from OpenROAD's timer on the DEF with
the given constraints and, where given, one SPEF per corner."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict

import scan_chains

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk"}
SKIP_PORTS = re.compile(r"^(clk_|rst_|scan_)")
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


def read_port_directions(def_file):
    ports = {}
    inside = False
    current = None
    for line in open(def_file):
        if line.startswith("PINS"):
            inside = True
            continue
        if inside and line.startswith("END PINS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
        match = re.search(r"DIRECTION\s+(\w+)", line)
        if match and current:
            ports[current] = match.group(1)
    return ports


def port_registers(def_file, lef_files):
    design = scan_chains.read_def(def_file)
    directions = read_directions(lef_files)
    port_dirs = read_port_directions(def_file)

    def direction(inst, pin):
        return directions.get(design.master[inst], {}).get(pin)

    drivers = defaultdict(list)
    for inst, pins in design.pins.items():
        for pin, net in pins.items():
            if direction(inst, pin) == "OUTPUT":
                drivers[net].append(inst)

    found = {}
    for port, net in design.ports.items():
        if SKIP_PORTS.match(port) or port_dirs.get(port) not in ("INPUT", "OUTPUT"):
            continue
        forward = port_dirs[port] == "INPUT"
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if forward:
                for inst, pin in design.loads.get(net, []):
                    master = design.master[inst]
                    if SEQUENTIAL.match(master):
                        if pin not in CLOCK_PINS:
                            found.setdefault(inst, port)
                    elif direction(inst, pin) == "INPUT":
                        todo += [out for name, out in design.pins[inst].items()
                                 if direction(inst, name) == "OUTPUT"]
            else:
                for inst in drivers.get(net, []):
                    if SEQUENTIAL.match(design.master[inst]):
                        found.setdefault(inst, port)
                    else:
                        todo += [into for name, into in design.pins[inst].items()
                                 if direction(inst, name) == "INPUT"]
    return found, design


# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

def corner_libs(lib_dir, corner):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in GROUPS:
            matches = sorted(name for name in os.listdir(lib_dir)
                             if name.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_")
                             and name.endswith(".lib"))
            if not matches:
                raise SystemExit(f"port_skew: no {group} {vt} {corner} library in {lib_dir}")
            files.append(os.path.join(lib_dir, matches[0]))
    files += [os.path.join(lib_dir, "fakeram_256x128.lib"),
              os.path.join(lib_dir, "fakeram7_256x32.lib")]
    return files


def arrival_script(args, corner, lef_files, spef):
    lines = [f"read_lef {path}" for path in lef_files]
    lines += [f"read_liberty {path}" for path in corner_libs(args.lib_dir, corner)]
    lines += [f"read_def {args.def_file}", f"read_sdc {args.sdc}"]
    if spef:
        lines.append(f"read_spef {spef}")
    if args.ideal:
        lines.append("unset_propagated_clock [all_clocks]")
    else:
        lines.append("set_propagated_clock [all_clocks]")
    for extra in args.extra_sdc:
        lines.append(f"read_sdc {extra}")
    # The capture clock delay of the worst path into each register is the
    # arrival that its checks use: ideal latency for an ideal clock, the
    # tree's delay for a propagated one.
    lines += [
        "set ends [find_timing_paths -to [all_registers -data_pins] "
        "-group_path_count 1000000 -endpoint_path_count 1]",
        "foreach end $ends {",
        "  set clock [$end target_clk]",
        "  if {$clock eq \"NULL\"} continue",
        "  puts \"ARRIVAL [get_name $clock] [get_full_name [[$end pin] instance]] "
        "[$end target_clk_delay]\"",
        "}",
    ]
    return "\n".join(lines) + "\n"


def arrivals(args, corner, lef_files, spef):
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, f"arrivals_{corner}.tcl")
    log = os.path.join(args.work, f"arrivals_{corner}.log")
    with open(script, "w") as out:
        out.write(arrival_script(args, corner, lef_files, spef))
    with open(log, "w") as out:
        status = subprocess.run([args.openroad, "-no_init", "-exit", "-threads", "1", script],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"port_skew: the timer failed at {corner}, see {log}")
    result = {}
    for line in open(log):
        if line.startswith("ARRIVAL "):
            _, clock, inst, seconds = line.split()
            arrival = float(seconds) * 1e12
            if inst not in result or arrival > result[inst][1]:
                result[inst] = (clock, arrival)
    if not result:
        raise SystemExit(f"port_skew: no register arrivals at {corner}, see {log}")
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE, or FILE for every corner")
    parser.add_argument("--extra-sdc", action="append", default=[],
                        help="constraints read after the SDC, such as trial latencies")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--limit", type=float, default=30.0, help="ps from the mean")
    parser.add_argument("--ideal", action="store_true", help="ideal clocks, before a tree")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/netcheck/port_skew")
    args = parser.parse_args()

    lef = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lef_files += [os.path.join(lef, name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]

    registers, _ = port_registers(args.def_file, lef_files)
    if not registers:
        raise SystemExit("port_skew: no port registers found")
    print(f"port registers: {len(registers)}")

    spefs = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        spefs[corner or "*"] = path

    failed = False
    print(f"{'corner':<6}  {'clock':<8}  {'mean ps':>8}  {'port regs':>9}  "
          f"{'worst ps':>8}  {'over':>4}  worst register")
    for corner in args.corners.split(","):
        spef = spefs.get(corner, spefs.get("*"))
        times = arrivals(args, corner, lef_files, spef)
        by_clock = defaultdict(list)
        for inst, (clock, arrival) in times.items():
            by_clock[clock].append(arrival)
        worst = {}
        over = defaultdict(int)
        for inst, port in sorted(registers.items()):
            if inst not in times:
                print(f"ERROR {corner}: no timed clock at {inst}, on a path of {port}")
                failed = True
                continue
            clock, arrival = times[inst]
            offset = arrival - statistics.fmean(by_clock[clock])
            if abs(offset) > args.limit:
                over[clock] += 1
                if over[clock] <= 5:
                    print(f"ERROR {corner}: {inst} ({port}) is {offset:+.1f} ps from the "
                          f"mean {clock} arrival")
                failed = True
            if clock not in worst or abs(offset) > abs(worst[clock][0]):
                worst[clock] = (offset, inst)
        for clock in sorted(worst):
            count = sum(1 for inst in registers if times.get(inst, ("",))[0] == clock)
            print(f"{corner:<6}  {clock:<8}  {statistics.fmean(by_clock[clock]):>8.1f}  "
                  f"{count:>9}  {worst[clock][0]:>+8.1f}  {over[clock]:>4}  {worst[clock][1]}")

    print(f"PORT SKEW {'FAIL' if failed else 'PASS'} (limit {args.limit:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
