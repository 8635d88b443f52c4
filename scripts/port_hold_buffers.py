#!/usr/bin/env python3
# =============================================================================
# port_hold_buffers.py
# Hold cells beside input port buffers sized for hold
# =============================================================================

"""Count the input port buffers of a layout netlist that were sized to hold
buffers of the kit, by the class of their port, and print them beside the
hold cell count that hold_cells.py wrote for the same netlist, with the sum
of both. A table that can't be read, a netlist without port buffers or a
port without a class fails the count."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_logic import Netlist, read_pin_directions  # noqa: E402

PORT_CLASSES = [
    (re.compile(r"ring_in_"), "ring inputs"),
    (re.compile(r"s_axis_t(data|valid|last)"), "load stream inputs"),
    (re.compile(r"(s_axil_|m_axis_tready|scan_in)"), "other ports"),
]

SKIPPED_PORTS = {"core_clk", "ctrl_clk", "test_clk", "core_rst_n", "ctrl_rst_n", "test_mode", "scan_en"}
HOLD_NAME = re.compile(r"hold\d+$")
DEPTH = 64


def single_load(netlist, net):
    loads = [load for load in netlist.loads.get(net, []) if load[0] not in ("port", "assign")]
    return loads[0] if len(loads) == 1 else None


def port_buffer(netlist, port):
    net = port
    for _ in range(DEPTH):
        load = single_load(netlist, net)
        if load is None or load[1] != "A":
            return None
        cell = load[0]
        master, pins = netlist.cells[cell]
        if not master.startswith(("BUF", "HB")):
            return None
        if not HOLD_NAME.match(cell):
            return cell
        net = pins.get("Y")
    return None


def port_class(port):
    for pattern, label in PORT_CLASSES:
        if pattern.match(port):
            return label
    return None


def read_hold_table(path):
    counts = {}
    verdict = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[2:]:
        if line.startswith("HOLD CELLS "):
            verdict = line
            break
        if line.startswith("FAIL"):
            continue
        match = re.match(r"^(\S.*?)\s+(\d+)\s+([\d.]+)(\s|$)", line)
        if not match:
            sys.exit(f"FAIL {path}: unreadable line: {line}")
        counts[match.group(1)] = int(match.group(2))
    if verdict is None:
        sys.exit(f"FAIL {path}: no verdict line")
    return counts, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-table", required=True, help="output of hold_cells.py for the same netlist")
    arguments = parser.parse_args()

    holds, verdict = read_hold_table(arguments.hold_table)
    netlist = Netlist(arguments.netlist, read_pin_directions(arguments.lef))

    # A port buffer is the one buffer on an input port's net, as the port
    # sizing found it. Hold repair may have put its own cells between the two.
    buffers = Counter()
    sized = Counter()
    failures = []
    for port in sorted(netlist.inputs - SKIPPED_PORTS):
        buffer = port_buffer(netlist, port)
        if buffer is None:
            continue
        label = port_class(port)
        if label is None:
            failures.append(f"FAIL no class for port {port}")
            continue
        buffers[label] += 1
        if netlist.cells[buffer][0].startswith("HB"):
            sized[label] += 1
    if not buffers:
        failures.append(f"FAIL no input port buffers in {arguments.netlist}")

    labels = sorted(set(holds) | set(sized), key=lambda label: -(holds.get(label, 0) + sized.get(label, 0)))
    print(f"Hold cells and input port buffers sized for hold of {arguments.netlist}")
    print(f"{'class':38s} {'hold cells':>10s} {'sized port buffers':>19s} {'both':>6s}")
    for label in labels:
        print(f"{label:38s} {holds.get(label, 0):10d} {sized.get(label, 0):19d} "
              f"{holds.get(label, 0) + sized.get(label, 0):6d}")
    total_holds = sum(holds.values())
    total_sized = sum(sized.values())
    print(f"{'all':38s} {total_holds:10d} {total_sized:19d} {total_holds + total_sized:6d}")
    print(f"Input port buffers: {sum(buffers.values())}, {total_sized} of them hold buffers of the kit")
    print(f"Hold cell count: {verdict}")

    for failure in failures:
        print(failure)
    if failures:
        print("PORT HOLD BUFFERS FAIL")
        return 1
    print("PORT HOLD BUFFERS LISTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
