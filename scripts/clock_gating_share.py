#!/usr/bin/env python3
# ============================================================================
# clock_gating_share.py  Share of clock-gated flops by unit
# ============================================================================
"""Trace the clock pin of every flop of a flat netlist back through buffers
and inverters to a clock gate output or a clock port, and count the flops
behind a gate by unit. A unit is the top-level instance that a flop's name
starts with, and flops of the top module itself count as 'top'. SRAM macros
are listed apart. Any statement that cannot be read, and any clock pin that
cannot be traced to a gate or an input port, fails the script."""

import argparse
import re
import sys
from collections import defaultdict

# Every flop and latch master of the kit has its clock on CLK
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def tokens_of(text):
    """Tokens with their line numbers. Escaped names lose the backslash."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 30]))
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or \
                (kind is not None and token[0] != kind):
            wanted = repr(value) if value is not None else (kind or "more text")
            raise NetlistError("line %d: expected %s, found %r" % (token[2], wanted, token[1]))
        self.index += 1
        return token

    def at(self, value):
        kind, text, line = self.peek()
        return text == value and kind in ("symbol", "name")


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.net_pins = defaultdict(list)
        self.aliases = {}


def parse_range(parser):
    parser.take("[")
    high = int(parser.take(kind="number")[1])
    parser.take(":")
    low = int(parser.take(kind="number")[1])
    parser.take("]")
    return high, low


def bits_of(netlist, name, index=None):
    if index is not None:
        return ["%s[%d]" % (name, index)]
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def parse_expression(parser, netlist):
    """Bits of a connection, most significant first. Constants give None."""
    token = parser.peek()
    if token[1] == "{" and token[0] == "symbol":
        parser.take("{")
        bits = parse_expression(parser, netlist)
        while parser.at(","):
            parser.take(",")
            bits += parse_expression(parser, netlist)
        parser.take("}")
        return bits
    if token[0] == "number":
        parser.take()
        return [None]
    name = parser.take(kind="name")[1]
    if parser.at("["):
        parser.take("[")
        high = int(parser.take(kind="number")[1])
        if parser.at(":"):
            parser.take(":")
            low = int(parser.take(kind="number")[1])
            parser.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        parser.take("]")
        return bits_of(netlist, name, high)
    return bits_of(netlist, name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(str(error))
    parser = Parser(tokens_of(text))
    netlist = Netlist()

    # Header
    parser.take("module")
    netlist.module = parser.take(kind="name")[1]
    if parser.at("("):
        parser.take("(")
        while not parser.at(")"):
            parser.take(kind="name")
            if not parser.at(")"):
                parser.take(",")
        parser.take(")")
    parser.take(";")

    # Declarations, assigns and instances
    while not parser.at("endmodule"):
        token = parser.take(kind="name")
        keyword = token[1]
        if keyword in ("input", "output", "inout", "wire"):
            width = parse_range(parser) if parser.at("[") else None
            while True:
                name = parser.take(kind="name")[1]
                if width is not None:
                    netlist.widths[name] = width
                for bit in bits_of(netlist, name):
                    if keyword == "input":
                        netlist.inputs.add(bit)
                    elif keyword == "output":
                        netlist.outputs.add(bit)
                if not parser.at(","):
                    break
                parser.take(",")
            parser.take(";")
        elif keyword == "assign":
            left = parse_expression(parser, netlist)
            parser.take("=")
            right = parse_expression(parser, netlist)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError("line %d: assign of %d bits from %d" % (token[2], len(left), len(right)))
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif keyword == "module":
            raise NetlistError("line %d: a second module, the netlist is not flat" % token[2])
        else:
            master = keyword
            if parser.at("#"):
                raise NetlistError("line %d: parameters on instance of %s" % (token[2], master))
            inst = parser.take(kind="name")[1]
            if inst in netlist.masters:
                raise NetlistError("line %d: instance %s given twice" % (token[2], inst))
            netlist.masters[inst] = master
            parser.take("(")
            while not parser.at(")"):
                parser.take(".")
                pin = parser.take(kind="name")[1]
                parser.take("(")
                bits = [] if parser.at(")") else parse_expression(parser, netlist)
                parser.take(")")
                netlist.pins[inst][pin] = bits
                for bit in bits:
                    if bit is not None:
                        netlist.net_pins[bit].append((inst, pin))
                if not parser.at(")"):
                    parser.take(",")
            parser.take(")")
            parser.take(";")
    parser.take("endmodule")
    if parser.peek()[0] != "end":
        token = parser.peek()
        raise NetlistError("line %d: text after endmodule (%r)" % (token[2], token[1]))
    if not netlist.masters:
        raise NetlistError("no instances in module %s" % netlist.module)
    return netlist


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

def clock_net(netlist, inst, pin):
    bits = netlist.pins[inst].get(pin)
    if not bits:
        raise NetlistError("%s (%s) has no net on %s" % (inst, netlist.masters[inst], pin))
    if len(bits) != 1 or bits[0] is None:
        raise NetlistError("%s (%s) has a constant or a bus on %s" % (inst, netlist.masters[inst], pin))
    return bits[0]


def driver_of(netlist, net):
    drivers = [(inst, pin) for inst, pin in netlist.net_pins.get(net, ())
               if pin in OUTPUT_PINS]
    if len(drivers) > 1:
        raise NetlistError("net %s has %d drivers" % (net, len(drivers)))
    return drivers[0] if drivers else None


def trace_clock(netlist, inst, pin):
    """Return ('gate', name) or ('port', name) for the source of a clock
    pin, seen through buffers, inverters and assigns."""
    net = clock_net(netlist, inst, pin)
    path = [inst]
    seen = set()
    while True:
        if net in seen:
            raise NetlistError("clock of %s runs in a loop at net %s" % (inst, net))
        seen.add(net)
        driver = driver_of(netlist, net)
        if driver is None:
            if net in netlist.aliases:
                net = netlist.aliases[net]
                if net is None:
                    raise NetlistError("clock of %s is tied to a constant" % inst)
                continue
            if net in netlist.inputs:
                return "port", net
            raise NetlistError("clock of %s: net %s has no driver (path %s)" % (inst, net, " <- ".join(path)))
        source, source_pin = driver
        master = netlist.masters[source]
        path.append(source)
        if CLOCK_GATE.match(master) and source_pin == "GCLK":
            return "gate", source
        if (BUFFER.match(master) or INVERTER.match(master)) and source_pin == "Y":
            net = clock_net(netlist, source, "A")
            continue
        raise NetlistError("clock of %s passes through %s (%s, pin %s), which is no buffer, "
                           "inverter or clock gate" % (inst, source, master, source_pin))


def root_of(netlist, inst, pin, gate_roots):
    """Clock port at the end of a clock pin's path, behind any gates."""
    kind, name = trace_clock(netlist, inst, pin)
    gates = []
    while kind == "gate":
        gates.append(name)
        if name not in gate_roots:
            gate_roots[name] = trace_clock(netlist, name, "CLK")
        kind, name = gate_roots[name]
        if len(gates) > len(netlist.masters):
            raise NetlistError("clock gates of %s form a loop" % inst)
    return gates, name


def unit_of(inst):
    head = re.split(r"[./]", inst, 1)
    return head[0] if len(head) > 1 else "top"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", help="also write the table to this file")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        units = defaultdict(lambda: {"flops": 0, "gated": 0, "gates": set(), "clocks": set()})
        macros = []
        gate_roots = {}
        for inst in sorted(netlist.masters):
            master = netlist.masters[inst]
            if FLOP.match(master):
                gates, port = root_of(netlist, inst, "CLK", gate_roots)
                unit = units[unit_of(inst)]
                unit["flops"] += 1
                unit["clocks"].add(port)
                if gates:
                    unit["gated"] += 1
                    unit["gates"].add(gates[0])
            elif MACRO.match(master):
                gates, port = root_of(netlist, inst, "clk", gate_roots)
                macros.append((inst, master, gates[0] if gates else "-", port))
            elif CLOCK_GATE.match(master):
                if inst not in gate_roots:
                    gate_roots[inst] = trace_clock(netlist, inst, "CLK")
            elif any(pin in ("CLK", "clk") for pin in netlist.pins[inst]):
                raise NetlistError("%s (%s) has a clock pin but is no known flop, gate or macro" % (inst, master))
    except NetlistError as error:
        print("clock_gating_share: FAIL  %s: %s" % (args.netlist, error), file=sys.stderr)
        return 1

    if not units:
        print("clock_gating_share: FAIL  %s: no flops found" % args.netlist, file=sys.stderr)
        return 1

    lines = ["Clock gating of %s (module %s)" % (args.netlist, netlist.module), ""]
    rule = "-" * 78
    heading = "%-14s %8s %8s %8s %6s  %s" % ("unit", "flops", "gated", "share", "gates", "clocks")
    lines += [heading, rule]
    used_gates = set()
    total_flops = total_gated = 0
    order = sorted(name for name in units if name != "top") + (["top"] if "top" in units else [])
    for name in order:
        unit = units[name]
        total_flops += unit["flops"]
        total_gated += unit["gated"]
        used_gates |= unit["gates"]
        lines.append("%-14s %8d %8d %7.1f%% %6d  %s" % (
            name, unit["flops"], unit["gated"], 100.0 * unit["gated"] / unit["flops"],
            len(unit["gates"]), " ".join(sorted(unit["clocks"]))))
    lines.append(rule)
    lines.append("%-14s %8d %8d %7.1f%% %6d" % (
        "total", total_flops, total_gated, 100.0 * total_gated / total_flops, len(used_gates)))
    lines.append("")
    lines.append("Gates are the distinct clock gates in front of a unit's flops. A flop")
    lines.append("counts as gated when its clock pin reaches a gate output through")
    lines.append("buffers and inverters alone.")

    # SRAM macros
    lines += ["", "%-22s %-18s %-26s %s" % ("macro", "master", "clock gate", "clock"), rule]
    for inst, master, gate, port in macros:
        lines.append("%-22s %-18s %-26s %s" % (inst, master, gate, port))
    macro_gates = {macro[2] for macro in macros} - {"-"}
    lines.append(rule)
    lines.append("%d macros, %d behind a gate; %d clock gates in the netlist, %d of them in front of flops, %d only in front of macros" % (
        len(macros), sum(1 for macro in macros if macro[2] != "-"), len(gate_roots),
        len(used_gates), len(macro_gates - used_gates)))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
