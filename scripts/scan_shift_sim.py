#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py
# Testbench and delays for the scan shift simulation
# =============================================================================

import argparse
import os
import random
import sys

from sim_netlist import map_netlist

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Delay per step of the test clock delay line, in ps, where no measured table
# is given.
STEP_ESTIMATES = {"TT": 200.0, "SS": 290.0, "FF": 140.0}

# Every register output changes this long after its clock edge, while clock
# buffers, gates and muxes keep zero delay. Each group's registers then take
# their clock at one instant, and only the delay line separates the groups.
CLOCK_TO_OUTPUT_PS = 30

# scan_in changes this long after the rising test_clk edge, less than the
# first tap, so a chain head on a later tap without its lockup latch would
# take the new bit one cycle early.
INPUT_DELAY_NS = 0.1
SAMPLE_DELAY_NS = 3.5
PERIOD_NS = 4.0
SETTLE_CYCLES = 4
CHAIN_COUNT = 16

SEQUENTIAL_PATHS = [
    ("SDFH", ["(posedge CLK) QN"]),
    ("DFFHQN", ["(posedge CLK) QN"]),
    ("DFFLQN", ["(negedge CLK) QN"]),
    ("DLL", ["D Q", "(negedge CLK) Q"]),
]


def fail(message):
    sys.exit(f"scan_shift_sim: {message}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or not all(f.isdigit() for f in fields[:2] + fields[3:]):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                fail(f"{path}:{number}: position {position} out of order")
            entries.append((fields[2], int(fields[4])))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def read_steps(path, corner):
    if not path or not os.path.exists(path):
        step = STEP_ESTIMATES[corner]
        return [step, step, step], "estimate"
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == corner:
                taps = [float(value) for value in fields[1:4]]
                return [taps[0], taps[1] - taps[0], taps[2] - taps[1]], path
    fail(f"{path}: no row for corner {corner}")


# -----------------------------------------------------------------------------
# Delays
# -----------------------------------------------------------------------------

# Instance names hold dots, so the divider is a slash.
def write_sdf(path, cells, steps):
    used = sorted(set(cells.values()))
    lines = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "mxu")', ' (DIVIDER /)', ' (TIMESCALE 1ps)']
    for cell in used:
        for prefix, paths in SEQUENTIAL_PATHS:
            if cell.startswith(prefix):
                arcs = " ".join(f"(IOPATH {arc} ({CLOCK_TO_OUTPUT_PS}) ({CLOCK_TO_OUTPUT_PS}))" for arc in paths)
                lines.append(f' (CELL (CELLTYPE "{cell}_ASAP7_75t_R") (INSTANCE *)')
                lines.append(f'  (DELAY (ABSOLUTE {arcs})))')

    # The whole step sits on the first buffer of each delay stage.
    for stage, step in enumerate(steps, 1):
        name = f"u_clocks.u_delay_{stage}.u_delay_cell_0"
        if name not in cells:
            fail(f"no delay line cell {name} in the netlist")
        delay = round(step)
        lines.append(f' (CELL (CELLTYPE "{cells[name]}_ASAP7_75t_R") (INSTANCE {name})')
        lines.append(f'  (DELAY (ABSOLUTE (IOPATH A Y ({delay}) ({delay})))))')
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def chain_summary(chains, cells):
    lengths, inversions = [], []
    for chain in range(CHAIN_COUNT):
        flops = 0
        for name, _ in chains[chain]:
            cell = cells.get(name)
            if cell is None:
                fail(f"chain {chain}: {name} is not in the netlist")
            if cell.startswith("SDFH"):
                flops += 1
            elif not cell.startswith("DLL"):
                fail(f"chain {chain}: {name} is a {cell}, neither scan flop nor lockup latch")
        lengths.append(flops)
        inversions.append(chains[chain][-1][1])
    return lengths, inversions


TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};
  localparam integer BITS   = {bits};

  reg         test_clk = 1'b0;
  reg  [15:0] scan_in  = 16'd0;
{declarations}

  mxu dut (
{connections}
  );

  always #{half_period} test_clk = ~test_clk;

  reg [CYCLES-1:0] pattern  [0:CHAINS-1];
  integer          length   [0:CHAINS-1];
  reg              inverted [0:CHAINS-1];

  initial begin
{tables}
  end

  integer cycle;
  integer chain;
  integer checked = 0;
  integer errors  = 0;
  reg     expected;

  initial begin
    $sdf_annotate("{sdf}", dut);
    repeat ({settle}) @(posedge test_clk);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge test_clk);
      #{input_delay};
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];

      #{sample_delay};
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle - length[chain] < BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("MISMATCH chain %0d bit %0d: scan_out %b, expected %b",
                       chain, cycle - length[chain], scan_out[chain], expected);
          end
        end
      end
    end

    if (errors == 0 && checked == CHAINS * BITS)
      $display("SCAN SHIFT PASS: %0d bits through %0d chains", checked, CHAINS);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
"""


def write_testbench(path, ports, lengths, inversions, margin, seed, sdf):
    bits = max(lengths) + margin
    cycles = bits + max(lengths)
    generator = random.Random(seed)

    held = {"test_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "ctrl_rst_n": "1'b1"}
    declarations, connections = [], []
    for direction, width, name in ports:
        width = width.strip() + " " if width else ""
        if direction == "input" and name not in ("test_clk", "scan_in"):
            value = held.get(name, "'0")
            declarations.append(f"  wire {width}{name} = {value};")
        elif direction == "output":
            declarations.append(f"  wire {width}{name};")
        connections.append(f"    .{name} ({name})")

    tables = []
    for chain in range(CHAIN_COUNT):
        tables.append(f"    pattern[{chain}]  = {cycles}'h{generator.getrandbits(cycles):x};")
        tables.append(f"    length[{chain}]   = {lengths[chain]};")
        tables.append(f"    inverted[{chain}] = 1'b{inversions[chain]};")

    text = TESTBENCH.format(chains=CHAIN_COUNT, cycles=cycles, bits=bits,
                            declarations="\n".join(declarations),
                            connections=",\n".join(connections),
                            half_period=PERIOD_NS / 2, tables="\n".join(tables), sdf=sdf,
                            settle=SETTLE_CYCLES, input_delay=INPUT_DELAY_NS,
                            sample_delay=round(SAMPLE_DELAY_NS - INPUT_DELAY_NS, 3))
    with open(path, "w") as handle:
        handle.write(text)
    return bits, cycles


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the scan shift testbench, netlist copy and delays.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", choices=sorted(STEP_ESTIMATES), default="TT")
    parser.add_argument("--measured", default="")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    steps, source = read_steps(args.measured, args.corner)
    cells, ports = map_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    lengths, inversions = chain_summary(chains, cells)
    sdf = os.path.abspath(os.path.join(args.out, "scan_shift.sdf"))
    write_sdf(sdf, cells, steps)
    bits, cycles = write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), ports, lengths,
                                   inversions, args.margin, args.seed, sdf)

    taps = [sum(steps[:index]) for index in range(1, 4)]
    print(f"Corner {args.corner}: taps {taps[0]:.0f}, {taps[1]:.0f}, {taps[2]:.0f} ps ({source})")
    print(f"Chains: {min(lengths)} to {max(lengths)} flops, {bits} bits each over {cycles} cycles")


if __name__ == "__main__":
    main()
