#!/usr/bin/env python3
# =============================================================================
# hold_budget.py
# Hold cell and port buffer budget of release 1.5
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL budget {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no table {path} ({error.strerror})")
    in_table = False
    for line in lines:
        if line.startswith("class "):
            in_table = True
            continue
        if not in_table:
            continue
        match = re.match(r"^(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+)$", line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.strip():
            in_table = False
    for name in ("ring inputs", "all"):
        if name not in rows:
            fail(f"no row '{name}' in {path}")
    return rows


def spare_hold_buffers(path):
    pattern = re.compile(r"^\s*(\w+)\s+\\?(port_buffer_s_axil_\w+)\s*\(")
    found = {}
    try:
        for line in open(path):
            match = pattern.match(line)
            if match:
                found[match.group(2)] = match.group(1)
    except OSError as error:
        fail(f"no netlist {path} ({error.strerror})")
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the hold cells and input port buffers sized for hold against their budget")
    parser.add_argument("--table", required=True, help="output of port_hold_buffers.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-port-buffers", type=int, required=True)
    parser.add_argument("--max-ring", type=int, required=True)
    parser.add_argument("--max-total", type=int, required=True)
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    spares = spare_hold_buffers(arguments.netlist)
    if not spares:
        fail(f"no spare port buffer in {arguments.netlist}")
    spare_held = sorted(name for name, master in spares.items() if master.startswith("HB"))

    hold_cells, sized = rows["all"]
    ring = rows["ring inputs"][1]
    functional = sized - len(spare_held)
    total = hold_cells + functional

    print(f"Spare port buffers: {len(spares)}, {len(spare_held)} on a hold buffer master (listed apart)")
    print(f"Input port buffers sized for hold: {functional} besides the spares, {ring} of them on the ring inputs")
    print(f"Hold cells: {hold_cells}, with the sized port buffers {total}")
    results = [
        ("port buffers", functional <= arguments.max_port_buffers, f"{functional}, at most {arguments.max_port_buffers}"),
        ("ring inputs", ring <= arguments.max_ring, f"{ring}, at most {arguments.max_ring}"),
        ("total", total <= arguments.max_total, f"{hold_cells} + {functional} = {total}, at most {arguments.max_total}"),
    ]
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} budget {name} {text}")
    passed = all(result[1] for result in results)
    print(f"HOLD BUDGET {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
