#!/usr/bin/env python3
# ============================================================================
# liberty_cells.py  Verilog cell models from Liberty functions
# ============================================================================
"""Write a zero-delay Verilog model of every cell in the given Liberty files,
from each cell's pin functions and its ff, latch or statetable group.

The models are four-state aware. A flop whose clock rises from or to an
unknown value keeps its state only where the new state equals it, and goes
unknown otherwise, so an unknown gated clock cannot pass for a reset edge.
Clocks are taken to start low, so the first clean edge of a clock that
starts at 0 is a real edge. In two-state simulators the unknown branch
never runs."""

import argparse
import itertools
import re
import sys

OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,\s*"?([^",)]*)"?)?\s*\)\s*\{')
ATTR = re.compile(r'^\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')
KEEP = {"library", "cell", "pin", "ff", "latch", "statetable", "bus", "bundle"}


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attrs = {}
        self.groups = []


def read_liberty(path):
    """Keep only the groups that carry function. Timing and power tables
    are skipped line by line, which keeps a 20 MB file to a few seconds."""
    top = Group("library", [])
    stack = [top]
    pending = ""
    with open(path) as handle:
        for line in handle:
            if pending:
                line = pending + line
                pending = ""
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1] + " "
                continue
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            line = re.sub(r"/\*.*?\*/", "", line)
            match = OPEN.match(line)
            if match:
                names = [name for name in match.group(2, 3) if name]
                group = Group(match.group(1), names)
                if stack[-1] is not None and match.group(1) in KEEP:
                    stack[-1].groups.append(group)
                    stack.append(group)
                else:
                    stack.append(None)
                line = line[match.end():]
            match = ATTR.match(line)
            if match and stack[-1] is not None:
                value = match.group(2)
                if value.startswith('"'):
                    value = value[1:-1]
                stack[-1].attrs[match.group(1)] = value
            for _ in range(line.count("}")):
                stack.pop()
    return top


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------

def expression(text):
    """Liberty boolean syntax to Verilog."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    out = text.replace("!", "~").replace("*", "&").replace("+", "|")
    out = re.sub(r"(\w+)'", r"(~\1)", out)
    out = re.sub(r"\b(\w+)\s+(?=[\w(~])", r"\1 & ", out)
    return "(" + out + ")"


def hold_or_x(state, value):
    return f"(({state}) === ({value}) ? ({state}) : 1'bx)"


# ----------------------------------------------------------------------------
# Cell bodies
# ----------------------------------------------------------------------------

def flop_body(group):
    state, state_bar = group.names[0], group.names[1]
    clock = group.attrs["clocked_on"].strip()
    falling = clock.startswith("!")
    clock_net = clock.lstrip("!").strip("() ")
    next_state = expression(group.attrs["next_state"])
    clear = group.attrs.get("clear")
    preset = group.attrs.get("preset")
    before, after = ("1'b1", "1'b0") if falling else ("1'b0", "1'b1")
    edge = "negedge" if falling else "posedge"
    lines = [
        f"  reg {state};",
        f"  reg clock_was_{before[-1]} = 1'b1;",
        f"  wire {state_bar} = ~{state};",
        f"  wire next_value = {next_state};",
        "",
        f"  always @({'posedge' if falling else 'negedge'} {clock_net})",
        f"    clock_was_{before[-1]} = ({clock_net} === {before});",
        "",
        f"  always @({edge} {clock_net}) begin",
        f"    if (clock_was_{before[-1]} === 1'b1 && {clock_net} === {after})",
        f"      {state} <= next_value;",
        "    else",
        f"      {state} <= {hold_or_x(state, 'next_value')};",
        f"    clock_was_{before[-1]} = 1'b0;",
        "  end",
    ]
    if clear or preset:
        lines += ["", "  always @(*) begin"]
        if clear:
            lines += [f"    if ({expression(clear)} === 1'b1) {state} = 1'b0;"]
        if preset:
            lines += [f"    if ({expression(preset)} === 1'b1) {state} = 1'b1;"]
        lines += ["  end"]
    return lines


def latch_body(group):
    state, state_bar = group.names[0], group.names[1]
    enable = expression(group.attrs["enable"])
    data = expression(group.attrs["data_in"])
    return [
        f"  reg {state};",
        f"  wire {state_bar} = ~{state};",
        f"  wire open_now = {enable};",
        f"  wire data_now = {data};",
        "",
        "  always @(*)",
        "    if (open_now === 1'b1)",
        f"      {state} = data_now;",
        "    else if (open_now !== 1'b0)",
        f"      {state} = {hold_or_x(state, 'data_now')};",
    ]


def statetable_body(group, cell_name):
    inputs = group.names[0].split()
    nodes = group.names[1].split()
    if len(nodes) != 1:
        raise SystemExit(f"{cell_name}: statetable with {len(nodes)} nodes")
    node = nodes[0]
    rows = []
    for row in group.attrs["table"].split(","):
        fields = [part.split() for part in row.split(":")]
        rows.append((fields[0], fields[2][0]))

    # Resolve every four-state input combination at generation time: an
    # unknown input matches both levels, and the node is known only where
    # all matching rows agree.
    cases = []
    for combo in itertools.product("01x", repeat=len(inputs)):
        results = set()
        for levels, result in rows:
            if all(level == "-" or value == "x" or (level == "H") == (value == "1")
                   for level, value in zip(levels, combo)):
                results.add(result)
        results = {"1" if r == "H" else "0" if r == "L" else r for r in results}
        if not results:
            action = "1'bx"
        elif results == {"N"}:
            continue
        elif len(results) == 1:
            action = "1'b" + results.pop()
        elif len(results) == 2 and "N" in results:
            value = "1'b" + (results - {"N"}).pop()
            action = hold_or_x(node, value)
        else:
            action = "1'bx"
        cases.append((combo, action))

    width = len(inputs)
    lines = [
        f"  reg {node};",
        "",
        f"  always @({' or '.join(inputs)})",
        f"    case ({{{', '.join(inputs)}}})",
    ]
    for combo, action in cases:
        lines.append(f"      {width}'b{''.join(combo)}: {node} = {action};")
    lines += ["      default: ;", "    endcase"]
    return lines


def cell_module(cell):
    pins = [group for group in cell.groups if group.kind == "pin"]
    ports = []
    assigns = []
    internal = set()
    for pin in pins:
        direction = pin.attrs.get("direction", "")
        name = pin.names[0]
        if direction == "internal":
            internal.add(name)
            continue
        if direction not in ("input", "output", "inout"):
            continue
        ports.append((direction, name))
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if direction == "output" and function:
            assigns.append(f"  assign {name} = {expression(function)};")
        elif direction == "output":
            return None
    body = []
    for group in cell.groups:
        if group.kind == "ff":
            body += flop_body(group)
        elif group.kind == "latch":
            body += latch_body(group)
        elif group.kind == "statetable":
            body += statetable_body(group, cell.names[0])
    header = ",\n".join(f"  {direction} {name}" for direction, name in ports)
    lines = [f"module {cell.names[0]} (", header, ");", ""]
    if body:
        lines += body + [""]
    lines += assigns + ["", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="cell LEFs, whose cells without a Liberty view (taps, "
                             "fillers) become empty modules")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    written = {}
    skipped = []
    for path in args.liberty:
        library = read_liberty(path)
        cells = [cell for lib in library.groups for cell in lib.groups]
        for cell in cells:
            if cell.kind != "cell" or cell.names[0] in written:
                continue
            text = cell_module(cell)
            if text is None:
                skipped.append(cell.names[0])
                continue
            written[cell.names[0]] = text

    with open(args.output, "w") as out:
        out.write("// " + "=" * 76 + "\n")
        out.write(f"// {args.output.split('/')[-1]}  Cell models generated by "
                  "scripts/liberty_cells.py\n")
        out.write("// " + "=" * 76 + "\n\n")
        out.write("// Generated from the Liberty functions; do not edit.\n\n")
        out.write("`timescale 1ps/1ps\n\n")
        for name in sorted(written):
            out.write(written[name] + "\n")
        physical = []
        for path in args.lef:
            physical += re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M)
        for name in sorted(set(physical) - set(written)):
            out.write(f"module {name} ();\nendmodule\n\n")
    print(f"liberty_cells: {len(written)} cells written, {len(skipped)} without "
          f"functions skipped ({' '.join(skipped[:6])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
