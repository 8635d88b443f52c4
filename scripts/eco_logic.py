#!/usr/bin/env python3
# =============================================================================
# eco_logic.py
# Logic change between two synthesized netlists
# =============================================================================

"""Derive a functional ECO from the frozen and the patched netlist.

Both netlists come from the same synthesis script, which keeps register
names but restructures logic far from a change. A sink (a register, macro
or clock gate input, or an output port) is unchanged where both netlists
give it the same values in a random simulation with the same register,
port and macro values. A changed sink is driven from a layout net whose
fan-in cone has the same structure in the frozen netlist and the same
values in the layout, where one exists, and otherwise from new cells copied
from the patched netlist. The sign-off equivalence check proves the result.
"""

import argparse
import gzip
import json
import re
import sys
from collections import Counter

sys.setrecursionlimit(100000)


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: cells with pin-to-net maps, and ports."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                for name in self.declared(words[1]):
                    (self.inputs if words[0] == "input" else self.outputs).add(name)
            elif words[0] in ("wire", "inout"):
                continue
            elif words[0] == "assign":
                target, value = (unescape(side.strip()) for side in words[1].split("=", 1))
                self.loads.setdefault(value, []).append(("assign", target))
            else:
                self.add_cell(statement, directions)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))

    @staticmethod
    def statements(body):
        statement = []
        for line in body.splitlines():
            line = line.strip()
            if not line:
                continue
            statement.append(line)
            if line.endswith(";"):
                yield " ".join(statement)[:-1]
                statement = []

    @staticmethod
    def declared(text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            step = 1 if high >= low else -1
            return [f"{unescape(name.strip())}[{bit}]" for name in names.split(",")
                    for bit in range(low, high + step, step)]
        return [unescape(name.strip()) for name in text.split(",")]

    def add_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"{self.path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in directions:
            raise SystemExit(f"{self.path}: no LEF pins for {master} ({name})")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", connections):
            if nets.startswith("{"):
                members = [unescape(net.strip()) for net in nets[1:-1].split(",")]
                for bit, net in enumerate(reversed(members)):
                    pins[f"{pin}[{bit}]"] = net
            elif nets:
                pins[pin] = unescape(nets)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"{self.path}: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in self.driver:
                    raise SystemExit(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------

def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_leaf(master):
    return is_register(master) or master.startswith("fake") or master.startswith("DLL")


def function(master):
    """A cell's logic function, without its drive strength and threshold."""
    return re.sub(r"(x\d+p?\d*|xp\d+)?(f)?_ASAP7_75t_(L|R|SL|SRAM)$", "", master)


class Signatures:
    """Interned structural signatures, shared by both netlists."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist, directions):
        signature = {}

        def of_net(net):
            if net in signature:
                return signature[net]
            driver = netlist.driver.get(net)
            if driver is None:
                value = self.intern(("undriven", net))
            elif driver[0] == "port":
                value = self.intern(("port", net))
            else:
                name, pin = driver
                master, pins = netlist.cells[name]
                if is_leaf(master):
                    value = self.intern(("leaf", name, pin))
                elif function(master) == "BUF":
                    value = of_net(pins["A"])
                else:
                    signature[net] = None
                    inputs = tuple(sorted((input_pin, of_net(input_net)) for input_pin, input_net in pins.items()
                                          if directions[master].get(input_pin) != "OUTPUT"))
                    value = self.intern(("cell", function(master), pin, inputs))
            signature[net] = value
            return value

        for net in list(netlist.driver) + list(netlist.loads):
            of_net(net)
        return signature


class Simulation:
    """Bit-parallel values of every net under one shared random assignment."""

    def __init__(self, patterns, seed):
        import random
        self.random = random.Random(seed)
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.leaf_values = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = self.random.getrandbits(self.width)
        return self.leaf_values[key]

    def of_netlist(self, netlist, directions, functions):
        values = {}

        def of_net(net):
            if net in values:
                return values[net]
            driver = netlist.driver.get(net)
            if driver is None:
                value = 0
            elif driver[0] == "port":
                value = self.leaf(("port", net))
            else:
                name, pin = driver
                master, pins = netlist.cells[name]
                if master.startswith("TIELO"):
                    value = 0
                elif master.startswith("TIEHI"):
                    value = self.mask
                elif is_leaf(master) or master.startswith("ICG"):
                    value = self.leaf(("leaf", name, pin))
                else:
                    key = (master, pin)
                    if key not in self.compiled:
                        expression = functions.get(master, {}).get(pin)
                        if expression is None:
                            raise SystemExit(f"no Liberty function for {master}/{pin}")
                        self.compiled[key] = compile(expression, key[0], "eval")
                    scope = {input_pin: of_net(input_net) for input_pin, input_net in pins.items()
                             if directions[master].get(input_pin) != "OUTPUT"}
                    value = eval(self.compiled[key], {}, scope) & self.mask
            values[net] = value
            return value

        for net in list(netlist.driver) + list(netlist.loads):
            of_net(net)
        return values


def sinks(netlist, directions):
    """Every input pin of a register, macro or kept cell, and every output port."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_leaf(master) and not master.startswith("ICG"):
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                result[(name, pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    frozen = Netlist(arguments.frozen, directions)
    patched = Netlist(arguments.patched, directions)
    layout = Netlist(arguments.layout, directions)

    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        raise SystemExit("the ports differ, which no ECO of this kind may change")

    signatures = Signatures()
    frozen_signature = signatures.of_netlist(frozen, directions)
    patched_signature = signatures.of_netlist(patched, directions)

    # Both netlists and the layout are simulated with the same random values
    # on registers, ports and macro outputs.
    functions = read_functions(arguments.liberty)
    simulation = Simulation(arguments.patterns, 1)
    frozen_values = simulation.of_netlist(frozen, directions, functions)
    patched_values = simulation.of_netlist(patched, directions, functions)

    # A layout net carries a frozen signature where its name survived the
    # flow and the layout gives it the same values as the frozen netlist.
    # The repair may have rebuilt a named net with other logic, and a name
    # alone once gave an inverted reset.
    layout_values = simulation.of_netlist(layout, directions, functions)
    layout_net_of = {}
    for net, value in frozen_signature.items():
        if value is None or value in layout_net_of or net not in layout_values:
            continue
        if layout_values[net] == frozen_values[net]:
            layout_net_of[value] = net

    frozen_registers = {name for name, (master, _) in frozen.cells.items() if is_register(master)}
    patched_registers = {name for name, (master, _) in patched.cells.items() if is_register(master)}
    added = sorted(patched_registers - frozen_registers)
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        raise SystemExit(f"registers removed by the patch, which the layout script keeps: {removed[:5]}")
    missing = [name for name in frozen_registers & patched_registers if name not in layout.cells]
    if missing:
        raise SystemExit(f"registers missing from the layout: {missing[:5]}")
    for name, (master, _) in patched.cells.items():
        if not is_register(master) and is_leaf(master) and name not in frozen.cells:
            raise SystemExit(f"new macro or latch {name}, which this script does not place")

    frozen_sinks = sinks(frozen, directions)
    patched_sinks = sinks(patched, directions)

    cells = {}
    nets = {}

    def new_name(kind, name):
        return f"{arguments.prefix}_{kind}_" + re.sub(r"[^A-Za-z0-9_]", "_", name)

    def behind_port_buffer(net):
        """An input port's loads sit behind its port buffer in the layout."""
        loads = layout.loads.get(net, [])
        if net in layout.inputs and len(loads) == 1 and loads[0][0] != "port":
            master, pins = layout.cells[loads[0][0]]
            if master.startswith("BUF"):
                return pins["Y"]
        return net

    def source(net):
        """The layout net that carries the patched net's function."""
        value = patched_signature[net]
        if value in layout_net_of:
            return behind_port_buffer(layout_net_of[value])
        driver = patched.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in layout.cells and is_leaf(patched.cells[driver[0]][0]):
            return layout.cells[driver[0]][1][driver[1]]
        if net in nets:
            return nets[net]
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"patched net {net} has no source in the layout")
        name, pin = driver
        master, pins = patched.cells[name]
        if is_register(master):
            if name not in added:
                raise SystemExit(f"register {name} is in the layout but its output {net} is not")
        elif is_leaf(master):
            raise SystemExit(f"output {net} of {name} has no source in the layout")
        layout_net = new_name("net", net)
        nets[net] = layout_net
        if name not in cells:
            cells[name] = {"name": new_name("cell", name) if not is_register(master) else name,
                           "master": master, "register": is_register(master), "pins": {}}
            for cell_pin, cell_net in pins.items():
                if directions[master].get(cell_pin) == "OUTPUT":
                    continue
                cells[name]["pins"][cell_pin] = source(cell_net)
        cells[name]["pins"][pin] = layout_net
        return layout_net

    rewired = []
    for sink, net in sorted(patched_sinks.items()):
        owner, pin = sink
        if owner in added:
            continue
        if sink in frozen_sinks and frozen_values[frozen_sinks[sink]] == patched_values[net]:
            continue
        if owner == "port":
            raise SystemExit(f"output port {pin} has new logic, which the layout script does not rewire")
        if owner not in layout.cells:
            raise SystemExit(f"changed sink {owner}/{pin} is not in the layout")
        rewired.append({"instance": owner, "pin": pin, "net": source(net)})

    # New registers are built with their own cones.
    for name in added:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                source(net)

    for name in added:
        if name not in cells:
            raise SystemExit(f"new register {name} drives nothing")
        for pin, net in patched.cells[name][1].items():
            if directions[patched.cells[name][0]].get(pin) != "OUTPUT" and pin not in cells[name]["pins"]:
                cells[name]["pins"][pin] = source(net)

    result = {
        "prefix": arguments.prefix,
        "frozen": arguments.frozen,
        "patched": arguments.patched,
        "layout": arguments.layout,
        "registers_added": added,
        "registers_removed": removed,
        "registers_rewired": sorted({entry["instance"] for entry in rewired if entry["instance"] != "port"}),
        "cells": list(cells.values()),
        "rewire": rewired,
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)

    # The layout script reads the same change as plain records.
    with open(re.sub(r"\.json$", "", arguments.output) + ".txt", "w") as handle:
        handle.write(f"# Generated by scripts/eco_logic.py from {arguments.patched}\n")
        handle.write(f"prefix {arguments.prefix}\n")
        for cell in result["cells"]:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"cell {cell['name']} {cell['master']} {int(cell['register'])} {pins}\n")
        for entry in rewired:
            handle.write(f"rewire {entry['instance']} {entry['pin']} {entry['net']}\n")

    counts = Counter(cell["master"] for cell in cells.values())
    print(f"Frozen netlist: {len(frozen.cells)} cells, {len(frozen_registers)} registers")
    print(f"Patched netlist: {len(patched.cells)} cells, {len(patched_registers)} registers")
    print(f"Registers added: {len(added)}, removed: {len(removed)}, "
          f"kept with a new fan-in: {len(result['registers_rewired'])}")
    print(f"Sinks rewired: {len(rewired)}")
    print(f"Cells added: {len(cells)} ({sum(1 for cell in cells.values() if cell['register'])} registers)")
    for master, count in counts.most_common():
        print(f"  {master:28s} {count}")
    for entry in rewired:
        print(f"Rewired {entry['instance']}/{entry['pin']} -> {entry['net']}")


if __name__ == "__main__":
    main()
