#!/usr/bin/env python3
# ============================================================================
# check_cell_models.py  Generated cell models against the kit's RVT models
# ============================================================================
"""Compare every combinational cell that a netlist uses, in its RVT form,
between the models written by liberty_cells.py and the platform's RVT
Verilog, over all input values in the simulator. LVT and SLVT models
come from the same functions, so the RVT comparison stands for them."""

import argparse
import os
import re
import shlex
import subprocess
import sys

SKIP = re.compile(r"^(SDF|DFF|ICG|TAPCELL|DHL|DLL)")


def modules(text):
    found = {}
    for match in re.finditer(r"module (\w+) \((.*?)\);(.*?)endmodule", text, re.S):
        found[match.group(1)] = (match.group(2), match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", help="generated cell models")
    parser.add_argument("netlist")
    parser.add_argument("--kit", nargs="+", required=True, help="the platform's RVT models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs a testbench, followed by its top module and sources")
    args = parser.parse_args()

    generated = modules(open(args.models).read())
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s", open(args.netlist).read(), re.M))

    # Each generated model is renamed, so both sit in one simulation.
    copies = ["`timescale 1ps/1ps"]
    bench = ["`timescale 1ps/1ps", "module models_tb;", "  integer errors = 0;"]
    compared = []
    for base in sorted(used):
        cell = base + "_ASAP7_75t_R"
        if SKIP.match(base) or cell not in generated:
            continue
        ports, body = generated[cell]
        inputs = re.findall(r"input (\w+)", ports)
        outputs = re.findall(r"output (\w+)", ports)
        if not inputs or not outputs:
            continue
        index = len(compared)
        copies.append(f"module {cell}_generated ({ports});{body}endmodule")
        bench.append(f"  reg [{len(inputs) - 1}:0] in{index};")
        for out in outputs:
            bench.append(f"  wire kit{index}_{out}, own{index}_{out};")
        for prefix, module in (("kit", cell), ("own", cell + "_generated")):
            pins = [f".{pin}(in{index}[{bit}])" for bit, pin in enumerate(inputs)]
            pins += [f".{out}({prefix}{index}_{out})" for out in outputs]
            bench.append(f"  {module} {prefix}{index} ({', '.join(pins)});")
        differ = " || ".join(f"kit{index}_{out} !== own{index}_{out}" for out in outputs)
        bench += [
            "  initial",
            f"    for (int value = 0; value < {2 ** len(inputs)}; value++) begin",
            f"      in{index} = value;",
            "      #1;",
            f"      if ({differ}) begin",
            f"        $display(\"ERROR {cell} differs at inputs %b\", in{index});",
            "        errors++;",
            "      end",
            "    end",
        ]
        compared.append(cell)
    bench += [
        "  initial begin",
        "    #100000;",
        f"    $display(\"%0d of {len(compared)} cells differ\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]

    os.makedirs(args.work, exist_ok=True)
    copy_file = os.path.join(args.work, "generated.v")
    bench_file = os.path.join(args.work, "models_tb.sv")
    with open(copy_file, "w") as out:
        out.write("\n".join(copies) + "\n")
    with open(bench_file, "w") as out:
        out.write("\n".join(bench) + "\n")
    # The simulator runs in the work folder, so every source is given whole
    command = shlex.split(args.simulator)
    if not command:
        print("CELL MODELS FAIL (no simulator command)")
        return 1
    sources = [os.path.abspath(path) for path in [bench_file, copy_file] + args.kit]
    try:
        run = subprocess.run(command + ["models_tb"] + sources, cwd=args.work,
                             capture_output=True, text=True)
    except OSError as error:
        print(f"CELL MODELS FAIL ({error})")
        return 1
    result = run.stdout
    summary = f"of {len(compared)} cells differ"
    if run.returncode != 0 or summary not in result:
        print("\n".join((run.stdout + run.stderr).splitlines()[-10:]))
        print("CELL MODELS FAIL (the comparison did not run to its end)")
        return 1
    errors = [line for line in result.splitlines() if line.startswith("ERROR")]
    for line in errors[:20]:
        print(line)
    print(f"cell models: {len(compared)} combinational cells compared, "
          f"{len(errors)} input values differ")
    print("CELL MODELS " + ("FAIL" if errors or not compared else "PASS"))
    return 1 if errors or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
