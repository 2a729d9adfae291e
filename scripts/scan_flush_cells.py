#!/usr/bin/env python3
# ============================================================================
# scan_flush_cells.py  Kit cell models for netlist simulation
# ============================================================================

import argparse
import gzip
import re
import sys

# Yosys read_liberty skips clock_gating_integrated_cell groups. Every ICG of
# the kit is latch_posedge_precontrol: the latch is open while CLK is low.
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @(CLK or ENA or SE)
    if (!CLK)
      IQ <= ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="read_liberty output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.models) as handle:
        models = handle.read()
    defined = set(re.findall(r"^module (\S+)\(", models, re.M))

    # Clock gates
    gates = set()
    for path in arguments.liberty:
        with opened(path) as handle:
            gates.update(re.findall(r"^\s*cell \((ICG\w+)\)", handle.read(), re.M))
    output = [models]
    for name in sorted(gates - defined):
        output.append(CLOCK_GATE.format(name=name))
    defined |= gates

    # Physical cells
    empty = set()
    for path in arguments.lef:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            pins = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
            if pins <= {"VDD", "VSS"}:
                empty.add(name)
    for name in sorted(empty - defined):
        output.append("module %s();\nendmodule\n" % name)

    with open(arguments.output, "w") as handle:
        handle.write("".join(output))
    print("cells: %d models, %d clock gates, %d physical cells" % (len(defined - gates), len(gates), len(empty - defined)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
