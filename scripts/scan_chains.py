#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a netlist or DEF
# ============================================================================
"""Trace every scan chain from its scan_in port through SI pins, buffers and
inverters to its scan_out port, and list each chain's flops in order.

The check fails when a chain does not reach its own scan_out, when a net
feeds two SI pins, when a chain mixes clocks, or when a scan flop is on no
chain. --table writes one line per chain (length, inversion parity, clock)
for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
FEEDTHROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CHAINS = 16
CORE_CHAINS = 15


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.master = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.ports = {}

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.loads[net].append((inst, pin))


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_verilog(path):
    design = Design()
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    alias = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            alias[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, inst, connections = match.groups()
        inst = net_name(inst)
        design.master[inst] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", connections):
            design.connect(inst, pin, net_name(net))

    # Port bits keep their names; an assign joins two names of one net.
    for left, right in alias.items():
        for load in design.loads.pop(left, []):
            design.loads[right].append(load)
            design.pins[load[0]][load[1]] = right
        design.ports[left] = right
    return design


def read_def(path):
    design = Design()
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and not statement:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "COMPONENTS":
            design.master[words[1].replace("\\", "")] = words[2]
        else:
            net = words[1].replace("\\", "")
            connections = " ".join(words[2:]).split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                inst = inst.replace("\\", "")
                if inst == "PIN":
                    design.ports[pin.replace("\\", "")] = net
                else:
                    design.connect(inst, pin, net)
    return design


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def port_net(design, name):
    return design.ports.get(name, name)


def next_stops(design, net, port_nets, inverted=0, seen=None):
    """SI pins and scan_out ports reached from a net through buffers and
    inverters, each with the inversions on the way."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    stops = []
    if net in port_nets:
        stops.append(("port", port_nets[net], inverted))
    for inst, pin in design.loads.get(net, []):
        master = design.master.get(inst, "")
        if SCAN_FLOP.match(master) and pin == "SI":
            stops.append(("flop", inst, inverted))
        elif FEEDTHROUGH.match(master) and pin == "A":
            out = design.pins[inst].get("Y")
            if out:
                step = 1 if INVERTING.match(master) else 0
                stops += next_stops(design, out, port_nets, inverted ^ step, seen)
    return stops


def clock_root(design, inst, clock_ports):
    net = design.pins[inst].get("CLK")
    for _ in range(32):
        if net in clock_ports:
            return clock_ports[net]
        driver = design.driver.get(net)
        if driver is None:
            return None
        cell, pin = driver
        master = design.master[cell]
        if CLOCK_GATE.match(master):
            net = design.pins[cell].get("CLK")
        elif FEEDTHROUGH.match(master):
            net = design.pins[cell].get("A")
        else:
            return None
    return None


def trace(design):
    out_pins = {"QN", "Q", "Y", "GCLK", "CON", "SN"}
    design.driver = {}
    for inst, pins in design.pins.items():
        for pin, net in pins.items():
            if pin in out_pins:
                design.driver[net] = (inst, pin)
    clock_ports = {port_net(design, name): name for name in ("clk_core", "clk_ring")}
    out_ports = {port_net(design, f"scan_out[{chain}]"): f"scan_out[{chain}]"
                 for chain in range(CHAINS)}

    chains = []
    errors = []
    for chain in range(CHAINS):
        net = port_net(design, f"scan_in[{chain}]")
        flops = []
        si_parity = []
        parity = 0
        end = None
        while True:
            stops = next_stops(design, net, out_ports)
            if flops:
                stops = [stop for stop in stops if stop[:2] != ("flop", flops[-1])]
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                names = ", ".join(stop[1] for stop in stops) or "nothing"
                errors.append(f"chain {chain}: after {where} the scan path reaches {names}")
                break
            kind, name, inverted = stops[0]
            parity ^= inverted
            if kind == "port":
                end = name
                break
            if name in flops:
                errors.append(f"chain {chain}: loops back to {name}")
                break
            flops.append(name)
            si_parity.append(parity)
            parity ^= 1
            net = design.pins[name].get("QN") or design.pins[name].get("Q")
        if end is not None and end != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: ends at {end}")
        clocks = {clock_root(design, flop, clock_ports) for flop in flops}
        want = "clk_core" if chain < CORE_CHAINS else "clk_ring"
        if clocks != {want}:
            errors.append(f"chain {chain}: clocks {sorted(map(str, clocks))}, expected {want}")
        chains.append((chain, flops, parity, want, si_parity))

    on_chain = {flop for _, flops, *_ in chains for flop in flops}
    scan_flops = {inst for inst, master in design.master.items() if SCAN_FLOP.match(master)}
    missing = sorted(scan_flops - on_chain)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains, errors, len(scan_flops)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--table", help="chain table for the shift testbench")
    parser.add_argument("--order", help="every chain's flops in shift order")
    parser.add_argument("--ones", help="per chain, the bits that load every register with 1")
    args = parser.parse_args()

    design = read_def(args.layout) if args.layout.endswith(".def") else read_verilog(args.layout)
    chains, errors, scan_flops = trace(design)

    print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'parity':>6}  first / last")
    for chain, flops, parity, clock, _ in chains:
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        print(f"{chain:>5}  {clock:<8}  {len(flops):>5}  {parity:>6}  {ends}")
    print(f"scan flops {scan_flops}, on chains {sum(len(c[1]) for c in chains)}")

    if args.table:
        with open(args.table, "w") as out:
            for chain, flops, parity, clock, _ in chains:
                out.write(f"{chain} {len(flops)} {parity} {int(clock == 'clk_ring')}\n")
    if args.order:
        with open(args.order, "w") as out:
            for chain, flops, *_ in chains:
                for position, flop in enumerate(flops):
                    out.write(f"{chain} {position} {flop}\n")
    if args.ones:
        # A scan flop takes the value at its SI as its register value, so
        # the bit shifted in for position p is 1 through the chain's
        # inversions up to that SI. The first bit in goes furthest.
        with open(args.ones, "w") as out:
            for chain, flops, _, _, si_parity in chains:
                bits = "".join(str(1 ^ si_parity[position])
                               for position in reversed(range(len(flops))))
                out.write(f"{chain} {len(flops)} {bits or '-'}\n")

    for error in errors:
        print("ERROR " + error)
    print("SCAN CHAINS " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
