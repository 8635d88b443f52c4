#!/usr/bin/env python3
# =============================================================================
# mode_change_sim.py
# Netlist, delays and probes for the mode change simulation
# =============================================================================

import argparse
import os
import re
import sys

from sim_netlist import map_netlist

CELL_START = "\n (CELL\n"
CELLTYPE_PATTERN = re.compile(r'\(CELLTYPE "([^"]*)"\)')
INSTANCE_PATTERN = re.compile(r"\(INSTANCE (\S+)\)")
WIRE_PATTERN = re.compile(r"^\s*\(INTERCONNECT \S+ (\S+) (.*)\)\s*$")
NONZERO = re.compile(r"[1-9]")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")
GROUP_CLOCKS = {"u_func_mux_0": 0, "u_func_mux_1": 1, "u_func_mux_2": 2, "u_func_mux_3": 3, "u_ctrl_mux": 4}


def fail(message):
    sys.exit(f"mode_change_sim: {message}")


# -----------------------------------------------------------------------------
# Delays
# -----------------------------------------------------------------------------

# Kit cells are simulated as their RVT twins, so their cell types follow.
# The macro models carry no specify block, and the clock root passes no
# macro, so the macros' cell entries are left out and counted. A wire of
# zero delay into a macro pin is left out too, because the simulator counts
# it as not applied although it changes nothing.
def map_sdf(source, target, top):
    with open(source) as handle:
        text = handle.read()
    blocks = text.split(CELL_START)
    if len(blocks) < 2:
        fail(f"{source}: no cell entries")
    kept, dropped, macros = [blocks[0]], {}, set()
    last = blocks[-1]
    closing = last[last.rstrip().rfind("\n"):]
    blocks[-1] = last[:len(last) - len(closing)]
    for block in blocks[1:]:
        match = CELLTYPE_PATTERN.search(block)
        if not match:
            fail(f"{source}: cell entry without a cell type")
        cell = match.group(1)
        if KIT_SUFFIX.search(cell):
            block = block.replace(match.group(0), f'(CELLTYPE "{KIT_SUFFIX.sub("_ASAP7_75t_R", cell)}")', 1)
        elif cell != top:
            dropped[cell] = dropped.get(cell, 0) + 1
            instance = INSTANCE_PATTERN.search(block)
            if not instance:
                fail(f"{source}: {cell} entry without an instance")
            macros.add(instance.group(1))
            continue
        kept.append(block)

    wires = 0
    for index in range(1, len(kept)):
        if CELLTYPE_PATTERN.search(kept[index]).group(1) != top:
            continue
        lines = []
        for line in kept[index].split("\n"):
            wire = WIRE_PATTERN.match(line)
            if wire and wire.group(1).rpartition("/")[0] in macros and not NONZERO.search(wire.group(2)):
                wires += 1
            else:
                lines.append(line)
        kept[index] = "\n".join(lines)
    if wires:
        dropped["zero delay wire into a macro pin"] = wires
    with open(target, "w") as handle:
        handle.write(CELL_START.join(kept) + closing)
    return len(kept) - 1, dropped


# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

def pin_reference(instance, pin, cells):
    if instance not in cells:
        fail(f"probe {instance} is not in the netlist")
    return f"dut.\\{instance} .{pin}"


def write_probes(source, target, cells, sdf):
    taps, clocks = [], {}
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "tap" and fields[1] in "0123":
                taps.append((int(fields[1]), pin_reference(fields[2], fields[3], cells)))
            elif len(fields) == 5 and fields[0] == "clock" and fields[2] in GROUP_CLOCKS:
                clocks[GROUP_CLOCKS[fields[2]]] = pin_reference(fields[3], fields[4], cells)
            else:
                fail(f"{source}:{number}: unparsed line: {line.strip()}")
    if sorted({group for group, _ in taps}) != [0, 1, 2, 3]:
        fail(f"{source}: taps of groups {sorted({group for group, _ in taps})}, expected 0 to 3")
    if sorted(clocks) != list(range(5)):
        fail(f"{source}: {len(clocks)} group clocks, expected 5")

    lines = [f'`define MODE_CHANGE_SDF "{sdf}"', "",
             f"localparam int TAP_PINS = {len(taps)};",
             "localparam int TAP_GROUP [TAP_PINS] = '{" + ", ".join(str(group) for group, _ in taps) + "};",
             "wire [TAP_PINS-1:0] tap_pin;", ""]
    lines += [f"assign tap_pin[{index}] = {reference} ;" for index, (_, reference) in enumerate(taps)]
    lines.append("")
    lines += [f"assign group_clock[{index}] = {clocks[index]} ;" for index in range(5)]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return taps


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the netlist copy, delays and probes of the mode change run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--probes", required=True)
    parser.add_argument("--top", default="mxu")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cells, _ = map_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    sdf = os.path.abspath(os.path.join(args.out, "mode_change.sdf"))
    entries, dropped = map_sdf(args.sdf, sdf, args.top)
    taps = write_probes(args.probes, os.path.join(args.out, "mode_change_probes.svh"), cells, sdf)

    print(f"Netlist: {len(cells)} cells; delays: {entries} cell entries")
    for cell, count in sorted(dropped.items()):
        print(f"Delays left out: {count} {cell}")
    print(f"Tap probes: {len(taps)}")


if __name__ == "__main__":
    main()
