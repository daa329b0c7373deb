#!/usr/bin/env python3
# ============================================================================
# netlist_faults.py  Faulty netlist copies for the netlist checks
# ============================================================================
"""Write a copy of a netlist with one known fault, which the matching check
must reject:

  chain   one flop's SI is taken from the flop two places back, so the
          chain skips a flop (scan-shift)
  xloop   the flop behind m_axis_tvalid takes its own output as D, so it
          toggles from an unknown start forever (xprop)
  delay   pt_out_valid gets one more flop, three cycles port to port
          (pass-latency)"""

import argparse
import re
import sys

import scan_chains


def instance_span(text, name):
    """Start and end of one instance statement, found by its name."""
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
    start = text.find(" " + escaped)
    while start >= 0 and text[start + 1 + len(escaped)] not in " (":
        start = text.find(" " + escaped, start + 1)
    if start < 0:
        raise SystemExit(f"netlist_faults: no instance {name}")
    end = text.index(");", start) + 2
    return start, end


def reconnect(text, inst, pin, net):
    start, end = instance_span(text, inst)
    statement = text[start:end]
    target = net if re.fullmatch(r"[\w\[\]]+", net) else "\\" + net + " "
    changed, count = re.subn(r"\.%s\((\\\S+\s|[^()]+)\)" % pin, f".{pin}({target})", statement)
    if count != 1:
        raise SystemExit(f"netlist_faults: {inst} has no pin {pin}")
    return text[:start] + changed + text[end:]


def driver_flop(design, net):
    """The flop behind a net, through buffers."""
    for _ in range(16):
        driver = design.driver.get(net)
        if driver is None:
            raise SystemExit(f"netlist_faults: nothing drives {net}")
        inst, pin = driver
        master = design.master[inst]
        if scan_chains.SCAN_FLOP.match(master):
            return inst
        net = design.pins[inst]["A"]
    raise SystemExit(f"netlist_faults: no flop behind {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=["chain", "xloop", "delay"])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    text = open(args.netlist).read()
    design = scan_chains.read_verilog(args.netlist)
    chains, errors, _ = scan_chains.trace(design)
    if errors:
        raise SystemExit("netlist_faults: the input netlist's chains are already broken")

    if args.fault == "chain":
        flops = chains[args.chain][1]
        middle = len(flops) // 2
        source = design.pins[flops[middle - 2]]["QN"]
        text = reconnect(text, flops[middle], "SI", source)
        print(f"netlist_faults: chain {args.chain} skips {flops[middle - 1]}")

    elif args.fault == "xloop":
        flop = driver_flop(design, scan_chains.port_net(design, "m_axis_tvalid"))
        text = reconnect(text, flop, "D", design.pins[flop]["QN"])
        print(f"netlist_faults: {flop} takes its own output")

    else:
        port = scan_chains.port_net(design, "pt_out_valid")
        inst, pin = design.driver[port]
        text = reconnect(text, inst, pin, "fault_late")
        added = (
            " wire fault_late;\n wire fault_late_n;\n"
            " INVx1_ASAP7_75t_R fault_inv (.A(fault_late), .Y(fault_late_n));\n"
            " SDFHx1_ASAP7_75t_R fault_flop (.CLK(clk_core), .D(fault_late_n), .SE(1'b0),"
            f" .SI(1'b0), .QN({port}));\n"
        )
        end = text.rindex("endmodule")
        text = text[:end] + added + text[end:]
        print(f"netlist_faults: pt_out_valid one cycle later, behind {inst}")

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
