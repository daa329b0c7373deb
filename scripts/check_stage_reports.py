#!/usr/bin/env python3
# ============================================================================
# check_stage_reports.py  Constraint and supply faults in a stage's output
# ============================================================================
"""Fail a layout stage whose log shows a constraint that matched nothing,
or whose DEF leaves a supply pin of an instance off the supply nets."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Stage logs
# ----------------------------------------------------------------------------

# The timer warns when a constraint's object list comes out empty, and goes
# on without the constraint.
EMPTY_MATCH = re.compile(r"^\[WARNING (STA-\d+)\] (.*(?:not found|does nothing).*)$")
STAGE_ERROR = re.compile(r"^\[ERROR ([A-Z]+-\d+)\] (.*)$")


def check_logs(paths):
    faults = []
    for path in paths:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                match = EMPTY_MATCH.match(line) or STAGE_ERROR.match(line)
                if match:
                    faults.append(f"{path}:{number}: {match.group(1)} {match.group(2)}")
    return faults


# ----------------------------------------------------------------------------
# LEF supply pins
# ----------------------------------------------------------------------------

def supply_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "USE" and macro and pin and len(words) > 1:
                    use = words[1].rstrip(";")
                    if use in ("POWER", "GROUND"):
                        pins[macro][pin] = use
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return pins


# ----------------------------------------------------------------------------
# DEF components and supply nets
# ----------------------------------------------------------------------------

def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()

    components = []
    for statement in def_section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))

    connections = {"POWER": set(), "GROUND": set()}
    nets = {"POWER": [], "GROUND": []}
    for statement in def_section(text, "SPECIALNETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if not use or use.group(1) not in connections:
            continue
        nets[use.group(1)].append(words[1])
        head = statement.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                connections[use.group(1)].add((instance, pin))
    return components, connections, nets


def check_supplies(def_path, lef_paths):
    pins = supply_pins(lef_paths)
    components, connections, nets = read_def(def_path)
    faults = []
    for use in ("POWER", "GROUND"):
        if not nets[use]:
            faults.append(f"no special net with USE {use}")

    unknown = sorted({master for _, master in components if master not in pins})
    for master in unknown[:10]:
        faults.append(f"master {master} has no LEF among the inputs")

    checked = 0
    for instance, master in components:
        for pin, use in pins.get(master, {}).items():
            checked += 1
            if ("*", pin) in connections[use] or (instance, pin) in connections[use]:
                continue
            faults.append(f"{instance} ({master}) pin {pin} is on no {use.lower()} net")
    return faults, checked, len(components)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(rule, faults, detail, shown=10):
    if not faults:
        print(f"ok    {rule:<22} {detail}")
        return 0
    print(f"FAIL  {rule:<22} {len(faults)} found")
    for fault in faults[:shown]:
        print(f"        {fault}")
    if len(faults) > shown:
        print(f"        and {len(faults) - shown} more")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--log", nargs="+", required=True)
    args = parser.parse_args()

    failed = 0
    log_faults = check_logs(args.log)
    failed += report("constraints matched", log_faults,
                     f"no empty match or error in {len(args.log)} stage log(s)")

    supply_faults, checked, count = check_supplies(args.def_file, args.lef)
    failed += report("supply pins joined", supply_faults,
                     f"{checked} supply pins of {count} instances on a supply net")

    print(f"check_stage_reports: {args.def_file}, {failed} rule(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
