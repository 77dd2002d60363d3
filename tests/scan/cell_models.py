#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

# yosys leaves out the integrated clock gates, whose Liberty view is a state table, so they get this model
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
"""


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def clock_gates(path):
    names = []
    cell = None
    with open_liberty(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?latch_posedge", line):
                names.append(cell)
                cell = None
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    gates = []
    for library in args.libraries:
        if not os.path.exists(library):
            sys.exit(f"FAIL cell models: no Liberty file {library}")
        gates += clock_gates(library)
    if not gates:
        sys.exit("FAIL cell models: the libraries hold no clock gate")

    # logic cells, flops and latches
    with tempfile.TemporaryDirectory() as work:
        logic = os.path.join(work, "logic.v")
        commands = [f"read_liberty -ignore_miss_func {library}" for library in args.libraries]
        commands.append(f"write_verilog -noattr {logic}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(logic):
            sys.exit(f"{result.stdout}{result.stderr}FAIL cell models: yosys failed")
        with open(logic) as text:
            models = text.read()

    made = set(re.findall(r"^module\s+(\w+)", models, re.M))
    gates = [name for name in dict.fromkeys(gates) if name not in made]
    with open(args.output, "w") as out:
        out.write(models)
        for name in gates:
            out.write("\n" + CLOCK_GATE.format(name=name))
    print(f"cell_models: {len(made)} cells from Liberty, {len(gates)} clock gates")


if __name__ == "__main__":
    main()
