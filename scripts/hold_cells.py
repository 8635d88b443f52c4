#!/usr/bin/env python3
# =============================================================================
# hold_cells.py
# Hold cells of a layout netlist by class
# =============================================================================

"""Count the hold cells of a layout netlist by the path that they pad.

A hold cell is a buffer that hold repair inserted (instance name hold<N>).
Each is traced back through buffers and inverters to the start of its path
and forward through them to the pins that it feeds. A path from an input port takes
the class of its port, a path into an output port or a macro pin the class
of that pin, a path into scan inputs alone is a shift path, and the rest are
paths between registers. A cell that can't be traced fails the count.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_logic import Netlist, read_pin_directions  # noqa: E402

MACRO_KINDS = {
    "fakeram_256x64": "operand A",
    "fakeram7_256x32": "operand B",
    "fakeregfile_64x64": "accumulator",
}

PORT_CLASSES = [
    (re.compile(r"ring_in_"), "ring inputs"),
    (re.compile(r"s_axis_t(data|valid|last)"), "load stream inputs"),
]

HOLD_NAME = re.compile(r"hold(\d+)$")
DEPTH = 256


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def passes(master):
    return master.startswith(("BUF", "HB", "INV"))


def path_start(netlist, name):
    """Input port at the start of a chain of buffers and inverters, else None."""
    for _ in range(DEPTH):
        master, pins = netlist.cells[name]
        net = pins.get("A")
        if net is None:
            raise ValueError(f"{name} ({master}) has no input net")
        driver = netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} in front of {name} has no driver")
        if driver[0] == "port":
            return driver[1]
        if not passes(netlist.cells[driver[0]][0]):
            return None
        name = driver[0]
    raise ValueError(f"buffer chain in front of {name} is longer than {DEPTH}")


def path_ends(netlist, name):
    """Pins and ports that a chain of buffers and inverters feeds, as (cell, pin) pairs."""
    ends = []
    queue = [name]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = netlist.cells[current]
        net = pins.get("Y")
        if net is None:
            raise ValueError(f"{current} ({master}) has no output net")
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                ends.append(load)
            elif load[0] == "assign":
                ends.append(("port", load[1]))
            elif passes(netlist.cells[load[0]][0]) and load[1] == "A":
                queue.append(load[0])
            else:
                ends.append(load)
    if not ends:
        raise ValueError(f"{name} feeds no pin")
    return ends


def pin_class(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def classify(netlist, name):
    port = path_start(netlist, name)
    ends = path_ends(netlist, name)
    if port is not None:
        for pattern, label in PORT_CLASSES:
            if pattern.match(port):
                return label, ends
        return "other ports", ends
    if any(end[0] == "port" for end in ends):
        return "other ports", ends
    for cell, pin in ends:
        kind = MACRO_KINDS.get(netlist.cells[cell][0])
        if kind:
            return f"macro {kind} {pin_class(pin)}", ends
    if all(pin == "SI" for _, pin in ends):
        return "scan paths", ends
    return "register to register", ends


def read_stage(argument):
    label, path = argument.split("=", 1)
    with open(path) as handle:
        return label, {line.split()[0] for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", action="append", default=[],
                        help="STEP=FILE: instance names after a step, in flow order")
    parser.add_argument("--split", action="append", default=[],
                        help="STEP=NAME:COUNT,...: cells first seen after STEP, split in name order")
    parser.add_argument("--ends", help="file for the class and the end pins of each cell")
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-class", action="append", default=[], help="CLASS=COUNT")
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    sizes = read_sizes(arguments.lef)
    netlist = Netlist(arguments.netlist, directions)

    holds = sorted((name for name in netlist.cells if HOLD_NAME.match(name)),
                   key=lambda name: int(HOLD_NAME.match(name).group(1)))
    if not holds:
        print(f"FAIL no hold cells in {arguments.netlist}")
        return 1

    # Step that put each cell in
    stages = [read_stage(argument) for argument in arguments.stage]
    step_of = {}
    for name in holds:
        step_of[name] = next((label for label, names in stages if name in names), "layout")
    for argument in arguments.split:
        label, parts = argument.split("=", 1)
        members = [name for name in holds if step_of[name] == label]
        counts = [(part.split(":")[0], int(part.split(":")[1])) for part in parts.split(",")]
        if sum(count for _, count in counts) != len(members):
            print(f"FAIL split of {label}: {sum(count for _, count in counts)} cells named, {len(members)} found")
            return 1
        index = 0
        for step, count in counts:
            for name in members[index:index + count]:
                step_of[name] = step
            index += count

    # Classes
    failures = []
    classes = Counter()
    areas = Counter()
    steps = defaultdict(Counter)
    ends_file = open(arguments.ends, "w") if arguments.ends else None
    for name in holds:
        master = netlist.cells[name][0]
        try:
            label, ends = classify(netlist, name)
        except (ValueError, KeyError) as error:
            failures.append(f"FAIL unclassified {name}: {error}")
            continue
        if master not in sizes:
            failures.append(f"FAIL no size for {master} ({name})")
            continue
        classes[label] += 1
        areas[label] += sizes[master]
        steps[label][step_of[name]] += 1
        if ends_file:
            for cell, pin in ends:
                print(f"{name}\t{label}\t{step_of[name]}\t{cell}\t{pin}", file=ends_file)
    if ends_file:
        ends_file.close()

    step_names = [label for label, _ in stages]
    for argument in arguments.split:
        label, parts = argument.split("=", 1)
        index = step_names.index(label) if label in step_names else len(step_names)
        step_names[index:index + 1] = [part.split(":")[0] for part in parts.split(",")]
    if "layout" in {step for counter in steps.values() for step in counter}:
        step_names.append("layout")

    print(f"Hold cells of {arguments.netlist}: {sum(classes.values())}, "
          f"{sum(areas.values()):.1f} um2")
    header = f"{'class':38s} {'cells':>6s} {'um2':>8s}"
    if stages:
        header += "".join(f" {step:>12s}" for step in step_names)
    print(header)
    for label in sorted(classes, key=lambda label: -classes[label]):
        line = f"{label:38s} {classes[label]:6d} {areas[label]:8.1f}"
        if stages:
            line += "".join(f" {steps[label][step]:12d}" for step in step_names)
        print(line)

    # Limits
    total = sum(classes.values())
    if arguments.max_total is not None and total > arguments.max_total:
        failures.append(f"FAIL total {total} hold cells, at most {arguments.max_total}")
    for argument in arguments.max_class:
        label, count = argument.rsplit("=", 1)
        if label not in classes and label not in [pattern[1] for pattern in PORT_CLASSES]:
            failures.append(f"FAIL no class {label}")
        elif classes[label] > int(count):
            failures.append(f"FAIL {label} {classes[label]} hold cells, at most {count}")

    for failure in failures[:40]:
        print(failure)
    if failures:
        print(f"HOLD CELLS FAIL ({len(failures)} failures)")
        return 1
    print("HOLD CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
