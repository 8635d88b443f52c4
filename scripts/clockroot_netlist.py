#!/usr/bin/env python3
# =============================================================================
# clockroot_netlist.py
# Release 1.4.1 netlist with the release 1.5 root muxes
# =============================================================================

# Each root mux of the release 1.4.1 netlist is an AO22 with its select
# inverter. The AO22 is replaced by the three NAND2 cells of the release
# 1.5 mux module, with the same instance paths and pin roles, and every
# other line is kept as it is.

import argparse
import re
import sys

MUXES = ["u_test_mux_0", "u_test_mux_1", "u_test_mux_2", "u_test_mux_3",
         "u_func_mux_0", "u_func_mux_1", "u_func_mux_2", "u_func_mux_3", "u_ctrl_mux"]


def fail(message):
    print(f"FAIL netlist {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Replace the AO22 root muxes of a netlist by NAND2 muxes")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cell = re.compile(r"  AO22x2_ASAP7_75t_R \\u_clocks\.(\w+)\.u_clock_and_or  \((.*?)\);\n", re.S)
    found = {}

    def replace(match):
        mux = match.group(1)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        if set(pins) != {"Y", "A1", "A2", "B1", "B2"}:
            fail(f"u_clocks.{mux}.u_clock_and_or has pins {sorted(pins)}")
        found[mux] = pins
        path = f"u_clocks.{mux}"
        clk1 = f"\\{path}.clk1_gated_n "
        clk0 = f"\\{path}.clk0_gated_n "
        return (f"  NAND2x1_ASAP7_75t_R \\{path}.u_clk1_nand  (\n"
                f"    .Y({clk1}),\n    .A({pins['A1']}),\n    .B({pins['A2']})\n  );\n"
                f"  NAND2x1_ASAP7_75t_R \\{path}.u_clk0_nand  (\n"
                f"    .Y({clk0}),\n    .A({pins['B1']}),\n    .B({pins['B2']})\n  );\n"
                f"  NAND2x2_ASAP7_75t_R \\{path}.u_output_nand  (\n"
                f"    .Y({pins['Y']}),\n    .A({clk1}),\n    .B({clk0})\n  );\n")

    text = cell.sub(replace, text)
    if sorted(found) != sorted(MUXES):
        fail(f"found AO22 muxes {sorted(found)}, wanted {sorted(MUXES)}")

    # The select inverter must drive B2, as in the mux module.
    for mux, pins in found.items():
        inverter = re.search(rf"INVx1_ASAP7_75t_R \\u_clocks\.{mux}\.u_select_inverter  \(\s*\.Y\(([^()]*)\),\s*\.A\(([^()]*)\)", text)
        if not inverter or inverter.group(1).strip() != pins["B2"].strip() or inverter.group(2).strip() != pins["A2"].strip():
            fail(f"u_clocks.{mux}: the select inverter does not drive B2 from A2")

    wires = "".join(f"  wire \\u_clocks.{mux}.clk1_gated_n ;\n  wire \\u_clocks.{mux}.clk0_gated_n ;\n" for mux in MUXES)
    module = re.search(r"^module mxu\s*\(.*?\);\n", text, re.S | re.M)
    if not module:
        fail("no module mxu")
    text = text[:module.end()] + wires + text[module.end():]
    open(arguments.output, "w").write(text)
    print(f"Root muxes replaced: {len(found)}, each AO22 by three NAND2 cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
