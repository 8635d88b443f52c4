#!/usr/bin/env python3
# =============================================================================
# spare_change.py
# Metal-only logic change mapped onto spare cells
# =============================================================================

"""Derive a metal-only logic change and map it onto the spare islands.

The frozen and the patched netlist are compared as scripts/eco_logic.py
compares them. Each changed sink, and the data input of each new register,
is then rebuilt from layout nets with the few spare gate types of the
islands, and each new register takes a free spare flop of its clock.
"""

import argparse
import gzip
import json
import math
import re
import sys
import traceback
from collections import Counter

from eco_logic import (Netlist, Signatures, Simulation, function, is_leaf, is_register, read_functions,
                       read_pin_directions, sinks)


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_centres(def_path, sizes):
    """Cell centres in um from the COMPONENTS section of a DEF."""
    centres = {}
    units = None
    inside = False
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement)
            statement = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if units is None or not centres:
        raise Failure(f"{def_path}: no placed components")
    return centres


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# -----------------------------------------------------------------------------
# Spare gate forms
# -----------------------------------------------------------------------------

# Truth tables over four inputs, input i being bit i of the pattern index.
FULL = 0xFFFF
VARIABLES = (0xAAAA, 0xCCCC, 0xF0F0, 0xFF00)
GATE_PINS = {
    "INV": ("A",), "NAND2": ("A", "B"), "NOR2": ("A", "B"), "AND2": ("A", "B"), "OR2": ("A", "B"),
    "XOR2": ("A", "B"), "AOI22": ("A1", "A2", "B1", "B2"), "OAI22": ("A1", "A2", "B1", "B2"),
}
MAX_GATES = 3


def gate_value(kind, operands, mask):
    if kind == "INV":
        return ~operands[0] & mask
    first, second = operands[0], operands[1]
    if kind == "NAND2":
        return ~(first & second) & mask
    if kind == "NOR2":
        return ~(first | second) & mask
    if kind == "AND2":
        return first & second
    if kind == "OR2":
        return first | second
    if kind == "XOR2":
        return first ^ second
    if kind == "AOI22":
        return ~(first & second | operands[2] & operands[3]) & mask
    if kind == "OAI22":
        return ~((first | second) & (operands[2] | operands[3])) & mask
    raise ValueError(kind)


def gate_forms():
    """Smallest tree of spare gates for every function of up to three gates.

    A form is ("var", i), ("const", v) or (kind, operand forms). Constant
    operands come from the island's own tie nets and cost nothing.
    """
    best = {0: (0, ("const", 0)), FULL: (0, ("const", 1))}
    for index, value in enumerate(VARIABLES):
        best[value] = (0, ("var", index))
    by_cost = {0: {table: form for table, (_, form) in best.items()}}
    products = {}
    sums = {}

    def pairs(total):
        for cost in range(total + 1):
            for first, first_form in by_cost[cost].items():
                for second, second_form in by_cost[total - cost].items():
                    yield first, first_form, second, second_form

    for cost in range(1, MAX_GATES + 1):
        found = {}

        def add(table, form):
            if table not in best and table not in found:
                found[table] = form

        for first, form in by_cost[cost - 1].items():
            add(~first & FULL, ("INV", form))
        products[cost - 1] = {}
        sums[cost - 1] = {}
        for first, first_form, second, second_form in pairs(cost - 1):
            for kind in ("NAND2", "NOR2", "AND2", "OR2", "XOR2"):
                add(gate_value(kind, (first, second), FULL), (kind, first_form, second_form))
            products[cost - 1].setdefault(first & second, (first_form, second_form))
            sums[cost - 1].setdefault(first | second, (first_form, second_form))
        for cost_first in range(cost):
            for first, first_forms in products[cost_first].items():
                for second, second_forms in products[cost - 1 - cost_first].items():
                    add(~(first | second) & FULL, ("AOI22", *first_forms, *second_forms))
            for first, first_forms in sums[cost_first].items():
                for second, second_forms in sums[cost - 1 - cost_first].items():
                    add(~(first & second) & FULL, ("OAI22", *first_forms, *second_forms))
        by_cost[cost] = found
        for table, form in found.items():
            best[table] = (cost, form)
    return best


def widen(table, inputs):
    """A table over fewer than four inputs, repeated over the unused ones."""
    width = 1 << inputs
    while width < 16:
        table |= table << width
        width *= 2
    return table


def flip(table, index):
    result = 0
    for minterm in range(16):
        if table >> minterm & 1:
            result |= 1 << (minterm ^ (1 << index))
    return result


# -----------------------------------------------------------------------------
# Exact cone values
# -----------------------------------------------------------------------------

# Leaf counts up to which a derived function, and a rebuilt sink cone in the
# search for changes, are judged over every pattern.
EXACT_LIMIT = 20
SINK_LIMIT = 16

# The functional mode, as the equivalence check holds it. The layout's scan
# outputs follow the chains only in test mode.
FUNCTIONAL_ZERO = ("scan_en", "test_mode")


def column(index, count):
    """Value of leaf index over all 2**count patterns of count leaves."""
    patterns = 1 << count
    if index < 3:
        byte = (0xAA, 0xCC, 0xF0)[index]
        data = bytes([byte]) * max(1, patterns // 8)
    else:
        block = (1 << index) // 8
        data = (b"\x00" * block + b"\xff" * block) * (patterns // (2 * block * 8))
    return int.from_bytes(data, "little") & ((1 << patterns) - 1)


class Cones:
    """Leaf sets and exact values of single cones of one netlist."""

    def __init__(self, netlist, directions, functions, renamed=None):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.renamed = renamed or {}
        self.compiled = {}
        self.leaf_cache = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return None if net in FUNCTIONAL_ZERO else ("port", net)
        master = self.netlist.cells[driver[0]][0]
        if master.startswith("TIE"):
            return None
        if is_leaf(master) or master.startswith("ICG"):
            key = ("leaf", driver[0], driver[1])
            return self.renamed.get(key, key)
        return False

    def inputs(self, net):
        name, _ = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        return [(pin, input_net) for pin, input_net in pins.items()
                if self.directions[master].get(pin) != "OUTPUT"]

    def leaves(self, net):
        if net in self.leaf_cache:
            return self.leaf_cache[net]
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is None:
                continue
            if key is not False:
                found.add(key)
                continue
            stack.extend(input_net for _, input_net in self.inputs(current))
        self.leaf_cache[net] = found
        return found

    def value(self, net, assignment, mask, memo):
        if net in memo:
            return memo[net]
        key = self.leaf_key(net)
        if key is None:
            driver = self.netlist.driver.get(net)
            result = mask if driver and driver[0] != "port" and self.netlist.cells[driver[0]][0].startswith("TIEHI") else 0
        elif key is not False:
            result = assignment[key]
        else:
            name, pin = self.netlist.driver[net]
            master = self.netlist.cells[name][0]
            if (master, pin) not in self.compiled:
                expression = self.functions.get(master, {}).get(pin)
                if expression is None:
                    raise Failure(f"no Liberty function for {master}/{pin}")
                self.compiled[(master, pin)] = compile(expression, master, "eval")
            scope = {pin_name: self.value(input_net, assignment, mask, memo)
                     for pin_name, input_net in self.inputs(net)}
            result = eval(self.compiled[(master, pin)], {}, scope) & mask
        memo[net] = result
        return result


# -----------------------------------------------------------------------------
# Derivation
# -----------------------------------------------------------------------------

def draw_leaves(simulation, netlists, directions):
    """Random leaf values drawn in name order, so that a run repeats."""
    for port in FUNCTIONAL_ZERO:
        simulation.leaf_values[("port", port)] = 0
    keys = set()
    for netlist in netlists:
        keys.update(("port", port) for port in netlist.inputs)
        for name, (master, pins) in netlist.cells.items():
            if is_leaf(master) or master.startswith("ICG"):
                keys.update(("leaf", name, pin) for pin, net in pins.items()
                            if directions[master].get(pin) == "OUTPUT")
    for key in sorted(keys):
        simulation.leaf(key)


class Entry:
    """A candidate input of a new function: layout nets of one value."""

    def __init__(self, value, mask, nets=(), inverted_nets=(), signal=None, node=None):
        self.value = value
        self.inverse = ~value & mask
        self.nets = list(nets)
        self.inverted_nets = list(inverted_nets)
        self.signal = signal
        self.node = node

    @property
    def name(self):
        if self.nets or self.inverted_nets:
            return min(self.nets + self.inverted_nets)
        return self.node or self.signal[1]


class Deriver:
    def __init__(self, arguments, directions, functions, frozen, patched, layout, centres):
        self.directions = directions
        self.functions = functions
        self.frozen = frozen
        self.patched = patched
        self.layout = layout
        self.centres = centres
        self.forms = gate_forms()
        self.simulation = Simulation(arguments.patterns, 1)
        draw_leaves(self.simulation, (frozen, patched, layout), directions)
        self.mask = self.simulation.mask
        self.frozen_values = self.simulation.of_netlist(frozen, directions, functions)
        self.patched_values = self.simulation.of_netlist(patched, directions, functions)
        self.layout_values = self.simulation.of_netlist(layout, directions, functions)
        self.patched_cones = Cones(patched, directions, functions)
        self.layout_cones = Cones(layout, directions, functions)
        self.new_registers = {}
        self.memo = {}

    def usable(self, net):
        driver = self.layout.driver.get(net)
        if driver is None:
            return False
        if driver[0] == "port":
            return True
        master = self.layout.cells[driver[0]][0]
        return not driver[0].startswith("spare_") and not master.startswith("TIE")

    # Signals ----------------------------------------------------------------

    def register_signal(self, name):
        """Value of the spare flop output that holds a new register."""
        master, pins = self.patched.cells[name]
        outputs = [pin for pin in pins if self.directions[master].get(pin) == "OUTPUT"]
        # The spare flop gives QN alone, which carries the value of the
        # patched register's own QN.
        if outputs != ["QN"]:
            raise Failure(f"new register {name} has outputs {outputs}, and a spare flop gives QN alone")
        return self.simulation.leaf(("leaf", name, "QN"))

    # Candidate inputs -------------------------------------------------------

    def closure(self, leaves):
        """Layout nets computed from the given leaves alone."""
        inside = set()
        pending = {}
        queue = []
        for key in leaves:
            if key[0] == "port":
                net = key[1]
            elif key[1] in self.layout.cells:
                net = self.layout.cells[key[1]][1].get(key[2])
            else:
                continue
            if net:
                queue.append(net)
        while queue:
            net = queue.pop()
            if net in inside:
                continue
            inside.add(net)
            for name, pin in self.layout.loads.get(net, []):
                if name in ("port", "assign"):
                    continue
                master, pins = self.layout.cells[name]
                if is_leaf(master) or master.startswith("ICG"):
                    continue
                if name not in pending:
                    pending[name] = {input_net for input_pin, input_net in pins.items()
                                     if self.directions[master].get(input_pin) != "OUTPUT"
                                     and self.layout_cones.leaf_key(input_net) is not None}
                pending[name].discard(net)
                if not pending[name]:
                    for output_pin, output_net in pins.items():
                        if self.directions[master].get(output_pin) == "OUTPUT":
                            queue.append(output_net)
        return inside

    def context(self, net, forced_nets):
        """Values in which one function is derived: every pattern of its
        leaves where they are few, else the random patterns."""
        leaves = set(self.patched_cones.leaves(net))
        for name in forced_nets:
            leaves |= self.layout_cones.leaves(name)
        context = {"leaves": leaves, "exact": len(leaves) <= EXACT_LIMIT}
        if context["exact"]:
            ordered = sorted(leaves)
            mask = (1 << (1 << len(ordered))) - 1
            assignment = {leaf: column(index, len(ordered)) for index, leaf in enumerate(ordered)}
            layout_memo, patched_memo = {}, {}
            context["layout"] = lambda name: self.layout_cones.value(name, assignment, mask, layout_memo)
            context["patched"] = lambda name: self.patched_cones.value(name, assignment, mask, patched_memo)
            context["flop"] = lambda register: assignment[("leaf", register, "QN")]
        else:
            mask = self.mask
            context["layout"] = lambda name: self.layout_values[name]
            context["patched"] = lambda name: self.patched_values[name]
            context["flop"] = lambda register: self.new_registers[register]
        context["mask"] = mask
        return context

    def pool(self, net, context):
        """Layout nets, the new register and inner nets of the patched cone
        that may feed the function of a patched net."""
        mask = context["mask"]
        target = context["patched"](net)
        groups = {}
        direct = []
        for layout_net in sorted(self.closure(context["leaves"])):
            if not self.usable(layout_net):
                continue
            value = context["layout"](layout_net)
            if value == target:
                direct.append(layout_net)
            if value in (0, mask, target):
                continue
            canonical = min(value, ~value & mask)
            entry = groups.setdefault(canonical, Entry(canonical, mask))
            (entry.nets if value == canonical else entry.inverted_nets).append(layout_net)
        entries = []
        for entry in groups.values():
            if not entry.nets:
                entry = Entry(entry.inverse, mask, nets=entry.inverted_nets)
            entries.append(entry)
        for name in sorted(self.new_registers):
            if ("leaf", name, "QN") in context["leaves"]:
                entries.append(Entry(context["flop"](name), mask, signal=("flop", name)))
        nodes = []
        for inner in sorted(self.cone_nets(net)):
            if inner == net or self.patched_cones.leaf_key(inner) is not False:
                continue
            value = context["patched"](inner)
            if value not in (0, mask, target, ~target & mask):
                nodes.append(Entry(value, mask, node=inner))
        return direct, entries, nodes

    def cone_nets(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.patched_cones.leaf_key(current) is False:
                stack.extend(input_net for _, input_net in self.patched_cones.inputs(current))
        return seen

    # Support search ---------------------------------------------------------

    def impurity(self, target, entries, mask):
        cubes = [mask]
        for entry in entries:
            cubes = self.refine(cubes, entry)
        total = 0
        for cube in cubes:
            ones = cube & target
            if ones and ones != cube:
                total += cube.bit_count()
        return total

    def cheapest_form(self, table, unseen, entries):
        """Cheapest gate form over the entries, with unseen patterns taken
        either way and each input in either polarity where nets of both exist."""
        count = len(entries)
        free = [minterm for minterm in range(1 << count) if unseen >> minterm & 1][:6]
        flippable = [index for index, entry in enumerate(entries) if entry.inverted_nets]
        best = None
        for choice in range(1 << len(free)):
            filled = table
            for bit, minterm in enumerate(free):
                if choice >> bit & 1:
                    filled |= 1 << minterm
            wide = widen(filled, count)
            for flips in range(1 << len(flippable)):
                flipped = wide
                polarity = [False] * count
                for bit, index in enumerate(flippable):
                    if flips >> bit & 1:
                        flipped = flip(flipped, index)
                        polarity[index] = True
                found = self.forms.get(flipped)
                # An exclusive OR is the largest spare gate, so it is taken
                # only where it saves a gate.
                if found and (best is None or (found[0], str(found[1]).count("XOR2")) < best[3]):
                    best = (found[0], found[1], polarity, (found[0], str(found[1]).count("XOR2")))
        return best

    def refine(self, cubes, entry):
        return [cube & entry.inverse for cube in cubes] + [cube & entry.value for cube in cubes]

    def purity(self, target, cubes):
        """Truth table and unseen patterns of target over the cubes, or None."""
        table = 0
        unseen = 0
        for minterm, cube in enumerate(cubes):
            if cube == 0:
                unseen |= 1 << minterm
            elif cube & target == cube:
                table |= 1 << minterm
            elif cube & target:
                return None
        return table, unseen

    def supports(self, target, forced, entries, mask):
        """Smallest valid input sets: two added inputs from the whole pool,
        three from the best ranked, four by a beam."""
        room = 4 - len(forced)
        found = []
        if room < 0:
            return found
        base = [mask]
        for entry in forced:
            base = self.refine(base, entry)
        ranked = sorted(entries, key=lambda entry: (self.impurity(target, forced + [entry], mask), entry.name))
        smallest = []

        def consider(chosen, cubes):
            result = self.purity(target, cubes)
            if result is None:
                return
            names = frozenset(entry.name for entry in chosen)
            if any(earlier <= names for earlier in smallest):
                return
            smallest.append(names)
            found.append((chosen, result))

        consider(list(forced), base)
        wide = ranked[:300]
        for first_index, first in enumerate(wide):
            if room < 1:
                break
            first_cubes = self.refine(base, first)
            consider(forced + [first], first_cubes)
            if room < 2:
                continue
            for second in wide[first_index + 1:]:
                consider(forced + [first, second], self.refine(first_cubes, second))
        if room >= 3:
            close = ranked[:60]
            for first_index, first in enumerate(close):
                first_cubes = self.refine(base, first)
                for second_index in range(first_index + 1, len(close)):
                    second_cubes = self.refine(first_cubes, close[second_index])
                    for third in close[second_index + 1:]:
                        consider(forced + [first, close[second_index], third], self.refine(second_cubes, third))
        if room >= 4:
            beam = [[entry] for entry in ranked[:12]]
            for size in range(2, room + 1):
                grown = {}
                for chosen in beam:
                    for entry in ranked[:60]:
                        if entry not in chosen:
                            grown.setdefault(frozenset(item.name for item in chosen + [entry]), chosen + [entry])
                beam = sorted(grown.values(), key=lambda chosen: (self.impurity(target, forced + chosen, mask),
                                                                   sorted(item.name for item in chosen)))[:12]
                if size >= 4:
                    for chosen in beam:
                        cubes = base
                        for entry in chosen:
                            cubes = self.refine(cubes, entry)
                        consider(forced + chosen, cubes)
        return found

    def implement(self, net, forced_nets=(), depth=0):
        """Ways to build the patched net's function from layout nets, cheapest first."""
        key = (net, tuple(forced_nets))
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = []

        # Rare decodes leave patterns unseen in a random run, so a function
        # is derived over every pattern of its leaves where they are few,
        # and only patterns that cannot occur stay open.
        context = self.context(net, forced_nets)
        mask = context["mask"]
        target = context["patched"](net)
        direct, entries, nodes = self.pool(net, context)
        solutions = []
        if direct:
            solutions.append({"cost": 0, "form": ("var", 0), "inputs": [Entry(target, mask, nets=direct)],
                              "polarity": [False], "exact": context["exact"], "xor": 0})
        forced = [Entry(context["layout"](name), mask, nets=[name]) for name in forced_nets]
        # The new register's output is an input wherever the cone reads it.
        forced += [entry for entry in entries if entry.signal]
        taken = {entry.value for entry in forced} | {entry.inverse for entry in forced}
        plain = [entry for entry in entries if not entry.signal and entry.value not in taken]

        def collect(candidates, needs_node):
            for chosen, (table, unseen) in self.supports(target, forced, candidates, mask):
                if needs_node and not any(entry.node for entry in chosen):
                    continue
                form = self.cheapest_form(table, unseen, chosen)
                if form:
                    cost = form[0] + sum(entry.cost for entry in chosen if entry.node)
                    solutions.append({"cost": cost, "form": form[1], "inputs": chosen, "polarity": form[2],
                                      "exact": context["exact"], "xor": str(form[1]).count("XOR2")})

        collect(plain, False)
        if (not solutions or min(item["cost"] for item in solutions) > 2) and depth < 3:
            # Inner nets of the patched cone that the layout lacks are built
            # first and then used as inputs.
            ready = []
            for node in nodes:
                inner = self.implement(node.node, (), depth + 1)
                if inner and inner[0]["cost"] > 0:
                    node.cost = inner[0]["cost"]
                    node.solutions = inner
                    ready.append(node)
            collect(plain + ready, True)
        solutions.sort(key=lambda item: (item["cost"], not item["exact"], item["xor"], len(item["inputs"])))
        self.memo[key] = solutions[:40]
        return self.memo[key]

    # Plans ------------------------------------------------------------------

    def resolve(self, solution, place):
        """A solution with each input on one net: the one driven nearest the place."""

        def gap(net):
            driver = self.layout.driver.get(net)
            if driver and driver[0] in self.centres:
                return (distance(self.centres[driver[0]], place), net)
            return (1e9, net)

        inputs = []
        for index, entry in enumerate(solution["inputs"]):
            if entry.signal:
                inputs.append(entry.signal)
            elif entry.node:
                inputs.append(("plan", self.resolve(entry.solutions[0], place)))
            else:
                nets = entry.inverted_nets if solution["polarity"][index] else entry.nets
                inputs.append(("net", min(nets, key=gap)))
        return {"form": solution["form"], "inputs": inputs, "cost": solution["cost"]}

    def plan_leaves(self, plan):
        leaves = set()
        for signal in plan["inputs"]:
            if signal[0] == "net":
                leaves |= self.layout_cones.leaves(signal[1])
            elif signal[0] == "flop":
                leaves.add(("leaf", signal[1], "QN"))
            else:
                leaves |= self.plan_leaves(signal[1])
        return leaves

    def plan_value(self, plan, assignment, mask, memo):
        values = []
        for signal in plan["inputs"]:
            if signal[0] == "net":
                values.append(self.layout_cones.value(signal[1], assignment, mask, memo))
            elif signal[0] == "flop":
                values.append(assignment[("leaf", signal[1], "QN")])
            else:
                values.append(self.plan_value(signal[1], assignment, mask, memo))

        def evaluate(form):
            if form[0] == "var":
                return values[form[1]]
            if form[0] == "const":
                return mask if form[1] else 0
            return gate_value(form[0], [evaluate(operand) for operand in form[1:]], mask)
        return evaluate(plan["form"])

    def choose(self, net, solutions, place):
        """The cheapest solution that is exact over its leaves, where they are
        few enough for every pattern, else the cheapest one."""
        for solution in solutions:
            plan = self.resolve(solution, place)
            leaves = sorted(self.patched_cones.leaves(net) | self.plan_leaves(plan))
            if len(leaves) > EXACT_LIMIT:
                return plan, f"{len(leaves)} leaves, random patterns only"
            mask = (1 << (1 << len(leaves))) - 1
            assignment = {key: column(index, len(leaves)) for index, key in enumerate(leaves)}
            layout_memo = {}
            if self.patched_cones.value(net, assignment, mask, {}) == self.plan_value(plan, assignment, mask, layout_memo):
                return plan, f"exact over {len(leaves)} leaves"
        return None, "no solution exact over its leaves"


# -----------------------------------------------------------------------------
# Spare islands
# -----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_([a-z])(\d+)_([a-z]+\d*)$")


def clock_root(netlist, functions, net):
    """Walks back through buffers, inverters and delay cells to the root net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net
        master, pins = netlist.cells[driver[0]]
        expression = re.sub(r"[\s()]", "", functions.get(master, {}).get(driver[1], ""))
        if expression not in ("A", "~A") or "A" not in pins:
            return net
        net = pins["A"]
    return net


class Islands:
    def __init__(self, layout, directions, centres):
        self.layout = layout
        self.cells = {}
        for name, (master, pins) in layout.cells.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            zone, index, suffix = match.groups()
            island = f"{zone}{index}"
            one, zero = f"spare_{island}_one", f"spare_{island}_zero"
            inputs = {pin: net for pin, net in pins.items() if directions[master].get(pin) != "OUTPUT"}
            outputs = {pin: net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"}
            if suffix.startswith("flop"):
                free = pins.get("D") == zero
            elif suffix.startswith("tie"):
                free = False
            else:
                free = (all(net in (one, zero) for net in inputs.values())
                        and all(not layout.loads.get(net) for net in outputs.values()))
            if name not in centres:
                raise Failure(f"spare {name} has no place in the DEF")
            self.cells[name] = {"name": name, "master": master, "island": island, "zone": zone,
                                "suffix": suffix, "free": free, "pins": pins, "centre": centres[name],
                                "one": one, "zero": zero}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", help="netlist of the layout with spare islands")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--flop-zones", default="c", help="island zones that may hold new registers")
    parser.add_argument("--estimate-flops", type=int)
    parser.add_argument("--estimate-gates", type=int)
    parser.add_argument("--output", help="change file, JSON, with a text twin beside it")
    parser.add_argument("--edited", help="netlist written from the edited layout, to check against the change")
    parser.add_argument("--change", help="change file that the edited layout took")
    parser.add_argument("--proof-netlist", help="copy of the edited netlist for the equivalence check")
    arguments = parser.parse_args()
    if arguments.edited:
        needed = ["change"]
    else:
        needed = ["frozen", "layout", "def_file", "estimate_flops", "estimate_gates", "output"]
    absent = [name for name in needed if getattr(arguments, name) is None]
    if absent:
        print("FAIL missing " + ", ".join("--" + name.replace("_file", "").replace("_", "-") for name in absent))
        sys.exit(1)
    try:
        if arguments.edited:
            check_written(arguments)
        else:
            run(arguments)
    except (Failure, SystemExit) as failure:
        if isinstance(failure, SystemExit) and failure.code in (0, None):
            raise
        print(f"FAIL {failure}")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FAIL internal error of the derivation")
        sys.exit(1)


def run(arguments):
    directions = read_pin_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    centres = read_centres(arguments.def_file, read_sizes(arguments.lef))
    frozen = Netlist(arguments.frozen, directions)
    patched = Netlist(arguments.patched, directions)
    layout = Netlist(arguments.layout, directions)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        raise Failure("the ports differ, which a metal-only change cannot follow")

    deriver = Deriver(arguments, directions, functions, frozen, patched, layout, centres)

    # Registers ----------------------------------------------------------------

    frozen_registers = {name for name, (master, _) in frozen.cells.items() if is_register(master)}
    patched_registers = {name for name, (master, _) in patched.cells.items() if is_register(master)}
    added = sorted(patched_registers - frozen_registers)
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        raise Failure(f"registers removed by the patch, which the spare change keeps: {removed[:5]}")
    missing = [name for name in frozen_registers if name not in layout.cells]
    if missing:
        raise Failure(f"registers missing from the layout: {missing[:5]}")
    for name, (master, _) in patched.cells.items():
        if not is_register(master) and is_leaf(master) and name not in frozen.cells:
            raise Failure(f"new macro or latch {name}, which no spare can hold")
    for name in added:
        deriver.new_registers[name] = deriver.register_signal(name)

    # Changed sinks ------------------------------------------------------------

    frozen_sinks = sinks(frozen, directions)
    patched_sinks = sinks(patched, directions)

    # A change behind a rare decode can hide from the random patterns, so a
    # sink whose cone was rebuilt is also compared over every pattern of its
    # leaves where they are few.
    signatures = Signatures()
    frozen_signature = signatures.of_netlist(frozen, directions)
    patched_signature = signatures.of_netlist(patched, directions)
    frozen_cones = Cones(frozen, directions, functions)
    exhaustive = 0
    found_late = []

    def changed(sink, net):
        nonlocal exhaustive
        if sink not in frozen_sinks:
            return True
        frozen_net = frozen_sinks[sink]
        if deriver.frozen_values[frozen_net] != deriver.patched_values[net]:
            return True
        if frozen_signature[frozen_net] == patched_signature[net]:
            return False
        leaves = sorted(frozen_cones.leaves(frozen_net) | deriver.patched_cones.leaves(net))
        if len(leaves) > SINK_LIMIT:
            return False
        exhaustive += 1
        mask = (1 << (1 << len(leaves))) - 1
        assignment = {key: column(index, len(leaves)) for index, key in enumerate(leaves)}
        if frozen_cones.value(frozen_net, assignment, mask, {}) != deriver.patched_cones.value(net, assignment, mask, {}):
            found_late.append(f"{sink[0]}/{sink[1]}")
            return True
        return False

    targets = []
    for sink, net in sorted(patched_sinks.items()):
        owner, pin = sink
        if owner in added or not changed(sink, net):
            continue
        if owner == "port":
            raise Failure(f"output port {pin} has new logic, which this change does not rewire")
        if owner not in layout.cells or pin not in layout.cells[owner][1]:
            raise Failure(f"changed sink {owner}/{pin} is not in the layout")
        targets.append({"sink": (owner, pin), "net": net, "old": layout.cells[owner][1][pin]})
    for name in added:
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT" or pin == "CLK":
                continue
            targets.append({"sink": (name, pin), "net": net, "old": None})
    print(f"Frozen netlist: {len(frozen.cells)} cells, {len(frozen_registers)} registers")
    print(f"Patched netlist: {len(patched.cells)} cells, {len(patched_registers)} registers")
    print(f"Layout netlist: {len(layout.cells)} cells")
    print(f"Registers added: {len(added)} ({', '.join(added)}), removed: {len(removed)}")
    print(f"Changed sinks: {sum(1 for target in targets if target['old'])}, "
          f"{exhaustive} rebuilt cones compared over every pattern, "
          f"{len(found_late)} changes found only there {found_late[:4]}")

    # Spare flops --------------------------------------------------------------

    islands = Islands(layout, directions, centres)
    zones = set(arguments.flop_zones)
    flop_of = {}
    for name in added:
        # The clock root is the one that the registers beside it in the
        # patched netlist reach in the layout.
        clock = patched.cells[name][1].get("CLK")
        roots = Counter(clock_root(layout, functions, layout.cells[other][1]["CLK"])
                        for other, pin in patched.loads.get(clock, [])
                        if pin == "CLK" and other != name and other in layout.cells)
        if not roots or roots.most_common(1)[0][1] * 2 <= sum(roots.values()):
            raise Failure(f"clock of new register {name} has no clear root in the layout: {dict(roots)}")
        root = roots.most_common(1)[0][0]
        free = [cell for cell in islands.cells.values()
                if cell["suffix"].startswith("flop") and cell["zone"] in zones and cell["free"]
                and cell["master"].startswith("SDF")
                and clock_root(layout, functions, cell["pins"].get("CLK")) == root]
        if not free:
            raise Failure(f"no free spare flop of zone {arguments.flop_zones} on clock root {root} for {name}")
        flop_of[name] = {"root": root, "free": free}

    # The flop of a new register goes nearest to the sinks that change.
    anchors = [centres[target["sink"][0]] for target in targets if target["old"] and target["sink"][0] in centres]
    placed = {}
    for name, data in flop_of.items():
        best = min(data["free"], key=lambda cell: (sum(distance(cell["centre"], point) for point in anchors),
                                                   cell["name"]))
        data["cell"] = best
        placed[("flop", name)] = best["centre"]
        best["free"] = False

    # Functions ----------------------------------------------------------------

    # Each sink takes the cheapest form that is exact over its own leaves,
    # or the cheapest one where it has too many leaves for every pattern.
    for target in targets:
        owner = target["sink"][0]
        solutions = []
        if target["old"]:
            solutions += deriver.implement(target["net"], (target["old"],))
        solutions += deriver.implement(target["net"])
        solutions.sort(key=lambda item: (item["cost"], not item["exact"], item["xor"], len(item["inputs"])))
        if not solutions:
            raise Failure(f"no form of spare gates, at most {MAX_GATES} a step, for {owner}/{target['sink'][1]}")
        place = flop_of[owner]["cell"]["centre"] if owner in flop_of else centres[owner]
        target["plan"], target["exact"] = deriver.choose(target["net"], solutions, place)
        if target["plan"] is None:
            raise Failure(f"{owner}/{target['sink'][1]}: {target['exact']}")

    # Building ---------------------------------------------------------------

    gates = {}
    order = []

    def instantiate(form, inputs):
        if form[0] == "var":
            return inputs[form[1]]
        if form[0] == "const":
            return ("const", form[1])
        operands = [instantiate(operand, inputs) for operand in form[1:]]
        if form[0] in ("AOI22", "OAI22"):
            pairs = sorted([tuple(sorted(operands[:2])), tuple(sorted(operands[2:]))])
            operands = [*pairs[0], *pairs[1]]
        elif form[0] != "INV":
            operands = sorted(operands)
        key = (form[0], tuple(operands))
        if key not in gates:
            gates[key] = {"kind": form[0], "inputs": operands, "id": len(gates)}
            order.append(key)
        return ("gate", gates[key]["id"])

    def build(plan):
        inputs = [build(signal[1]) if signal[0] == "plan" else signal for signal in plan["inputs"]]
        return instantiate(plan["form"], inputs)

    sink_signal = {target["sink"]: build(target["plan"]) for target in targets}

    # Spare assignment -----------------------------------------------------------

    loads_of = {}
    for key in order:
        for signal in gates[key]["inputs"]:
            loads_of.setdefault(signal, []).append(("gate", gates[key]["id"]))
    for sink, signal in sink_signal.items():
        loads_of.setdefault(signal, []).append(("sink", sink))

    def net_points(net):
        points = []
        driver = layout.driver.get(net)
        for name, _ in ([driver] if driver else []) + layout.loads.get(net, []):
            if name not in ("port", "assign") and name in centres:
                points.append(centres[name])
        return points

    def point_of(signal):
        if signal[0] == "net":
            return net_points(signal[1])
        if signal[0] == "sink":
            owner = signal[1][0]
            if owner in flop_of:
                return [flop_of[owner]["cell"]["centre"]]
            return [centres[owner]] if owner in centres else []
        if signal in placed:
            return [placed[signal]]
        return []

    def spread(gate, centre):
        total = 0.0
        for signal in gate["inputs"] + loads_of.get(("gate", gate["id"]), []):
            points = point_of(signal)
            if points:
                total += min(distance(centre, point) for point in points)
        return total

    assignment = {}
    for _ in range(3):
        for key in reversed(order):
            gate = gates[key]
            if gate["id"] in assignment:
                islands.cells[assignment[gate["id"]]]["free"] = True
                del placed[("gate", gate["id"])]
            free = [cell for cell in islands.cells.values()
                    if cell["free"] and function(cell["master"]) == gate["kind"]]
            if not free:
                raise Failure(f"no free spare {gate['kind']} left for the change")
            best = min(free, key=lambda cell: (spread(gate, cell["centre"]), cell["name"]))
            assignment[gate["id"]] = best["name"]
            best["free"] = False
            placed[("gate", gate["id"])] = best["centre"]

    # Two gates of one kind trade spares where that shortens their wires.
    improved = True
    while improved:
        improved = False
        for first_key in order:
            for second_key in order:
                first, second = gates[first_key], gates[second_key]
                if first["id"] >= second["id"] or first["kind"] != second["kind"]:
                    continue
                first_cell = islands.cells[assignment[first["id"]]]
                second_cell = islands.cells[assignment[second["id"]]]
                before = spread(first, first_cell["centre"]) + spread(second, second_cell["centre"])
                placed[("gate", first["id"])], placed[("gate", second["id"])] = second_cell["centre"], first_cell["centre"]
                after = spread(first, second_cell["centre"]) + spread(second, first_cell["centre"])
                if after < before - 0.01:
                    assignment[first["id"]], assignment[second["id"]] = second_cell["name"], first_cell["name"]
                    improved = True
                else:
                    placed[("gate", first["id"])], placed[("gate", second["id"])] = first_cell["centre"], second_cell["centre"]
    total = sum(spread(gates[key], placed[("gate", gates[key]["id"])]) for key in order)

    # Connections ----------------------------------------------------------------

    flop_net = {}
    for name, data in flop_of.items():
        cell = data["cell"]
        flop_net[name] = cell["pins"].get("QN")
        if not flop_net[name]:
            raise Failure(f"spare flop {cell['name']} has no net on QN")

    def gate_output_net(gate_id):
        cell = islands.cells[assignment[gate_id]]
        existing = cell["pins"].get("Y")
        return existing if existing else f"{arguments.prefix}_{cell['name']}_y"

    def net_name(signal, cell):
        if signal[0] == "net":
            return signal[1], "existing"
        if signal[0] == "flop":
            return flop_net[signal[1]], "flop"
        if signal[0] == "const":
            return (cell["one"] if signal[1] else cell["zero"]), "tie"
        return gate_output_net(signal[1]), "new"

    spares = []
    new_nets = []
    for key in order:
        gate = gates[key]
        cell = islands.cells[assignment[gate["id"]]]
        record = {"instance": cell["name"], "master": cell["master"], "island": cell["island"],
                  "function": gate["kind"], "pins": []}
        for pin, signal in zip(GATE_PINS[gate["kind"]], gate["inputs"]):
            net, kind = net_name(signal, cell)
            points = point_of(signal)
            record["pins"].append({"pin": pin, "net": net, "kind": kind, "old": cell["pins"].get(pin),
                                   "distance": round(min((distance(cell["centre"], point) for point in points),
                                                         default=0.0), 2)})
        output = gate_output_net(gate["id"])
        if output not in new_nets and not cell["pins"].get("Y"):
            new_nets.append(output)
        points = [point for load in loads_of.get(("gate", gate["id"]), []) for point in point_of(load)]
        record["pins"].append({"pin": "Y", "net": output, "kind": "new", "old": cell["pins"].get("Y"),
                               "distance": round(max((distance(cell["centre"], point) for point in points),
                                                     default=0.0), 2)})
        spares.append(record)

    def sink_net(signal):
        if signal[0] == "net":
            return signal[1]
        if signal[0] == "flop":
            return flop_net[signal[1]]
        if signal[0] == "gate":
            return gate_output_net(signal[1])
        raise Failure("a sink would be tied to a constant, which the change does not do")

    rewires = []
    flops = []
    for target in targets:
        owner, pin = target["sink"]
        net = sink_net(sink_signal[target["sink"]])
        if owner in flop_of:
            cell = flop_of[owner]["cell"]
            points = point_of(sink_signal[target["sink"]])
            flops.append({"instance": cell["name"], "master": cell["master"], "island": cell["island"],
                          "register": owner, "pin": pin, "net": net, "old": cell["pins"].get(pin),
                          "clock_root": flop_of[owner]["root"], "qn": flop_net[owner],
                          "distance": round(min((distance(cell["centre"], point) for point in points),
                                                default=0.0), 2)})
        else:
            rewires.append({"instance": owner, "pin": pin, "net": net, "old": target["old"]})

    # Nets that gain or lose a pin
    touched = set()
    for record in spares:
        for pin in record["pins"]:
            if pin["net"] != pin["old"]:
                touched.update(net for net in (pin["net"], pin["old"]) if net)
    for record in flops:
        touched.update((record["net"], record["old"]))
    for record in rewires:
        touched.update((record["net"], record["old"]))

    # Checks -----------------------------------------------------------------------

    edited = edited_netlist(layout, directions, spares, flops, rewires)
    exact = check_edited(deriver.simulation, deriver.patched_values, patched, edited, directions, functions,
                         flops, rewires)

    # Files --------------------------------------------------------------------------

    masters = Counter(record["master"] for record in spares)
    masters.update(record["master"] for record in flops)
    result = {
        "prefix": arguments.prefix,
        "frozen": arguments.frozen,
        "patched": arguments.patched,
        "layout": arguments.layout,
        "estimate": {"flops": arguments.estimate_flops, "gates": arguments.estimate_gates},
        "derived": {"flops": len(flops), "gates": len(spares), "masters": dict(sorted(masters.items()))},
        "registers_added": added,
        "flops": flops,
        "spares": spares,
        "rewire": rewires,
        "new_nets": sorted(new_nets),
        "touched_nets": sorted(touched),
        "exact": exact,
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    write_text(re.sub(r"\.json$", "", arguments.output) + ".txt", arguments, result)

    # Log ------------------------------------------------------------------------------

    print(f"Estimate: flops {arguments.estimate_flops}, gates {arguments.estimate_gates}")
    print(f"Derived: flops {len(flops)}, gates {len(spares)}")
    for master, count in sorted(masters.items()):
        print(f"  {master:28s} {count}")
    for record in flops:
        print(f"Flop {record['register']} on {record['instance']} (island {record['island']}, "
              f"clock root {record['clock_root']}): D <- {record['net']}, QN {record['qn']}, "
              f"{record['distance']} um from its D source")
    for record in spares:
        pins = ", ".join(f"{pin['pin']} {pin['net']} ({pin['distance']} um)" for pin in record["pins"])
        print(f"Spare {record['instance']} {record['function']} (island {record['island']}): {pins}")
    for record in rewires:
        print(f"Rewired {record['instance']}/{record['pin']}: {record['old']} -> {record['net']}")
    print(f"New nets: {len(new_nets)}, nets whose pins change: {len(touched)}")
    print(f"Pin distances of the spare gates, summed: {total:.1f} um")
    difference = len(spares) - arguments.estimate_gates
    print(f"Estimate against derived: flops {arguments.estimate_flops} / {len(flops)}, "
          f"gates {arguments.estimate_gates} / {len(spares)} ({difference:+d})")
    print("PASS spare change mapped and simulated equal")


def edited_netlist(layout, directions, spares, flops, rewires):
    """The layout netlist with the change applied, for the simulations."""
    edited = Netlist.__new__(Netlist)
    edited.path = layout.path + " (edited)"
    edited.inputs = set(layout.inputs)
    edited.outputs = set(layout.outputs)
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    for record in spares:
        for pin in record["pins"]:
            edited.cells[record["instance"]][1][pin["pin"]] = pin["net"]
    for record in flops:
        edited.cells[record["instance"]][1][record["pin"]] = record["net"]
    for record in rewires:
        if edited.cells[record["instance"]][1].get(record["pin"]) != record["old"]:
            raise Failure(f"{record['instance']}/{record['pin']} is not on {record['old']}")
        edited.cells[record["instance"]][1][record["pin"]] = record["net"]
    edited.driver = {port: ("port", port) for port in edited.inputs}
    edited.loads = {}
    for name, (master, pins) in edited.cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in edited.driver:
                    raise Failure(f"the change gives net {net} two drivers")
                edited.driver[net] = (name, pin)
            else:
                edited.loads.setdefault(net, []).append((name, pin))
    for net, loads in layout.loads.items():
        for load in loads:
            if load[0] in ("port", "assign"):
                edited.loads.setdefault(net, []).append(load)
    return edited


def check_edited(simulation, patched_values, patched, edited, directions, functions, flops, rewires):
    """Every sink of the patched netlist against the edited layout in the
    random patterns, and each changed sink over every pattern of its leaves
    where they are few enough."""
    renamed = {("leaf", record["instance"], "QN"): ("leaf", record["register"], "QN") for record in flops}
    for layout_key, patched_key in renamed.items():
        simulation.leaf_values[layout_key] = simulation.leaf(patched_key)
    values = simulation.of_netlist(edited, directions, functions)
    spare_of = {record["register"]: record["instance"] for record in flops}
    compared = 0
    differing = []
    for (owner, pin), net in sorted(sinks(patched, directions).items()):
        if owner in spare_of and pin == "CLK":
            continue
        if owner == "port":
            edited_net = pin if pin in edited.outputs else None
        else:
            edited_net = edited.cells.get(spare_of.get(owner, owner), (None, {}))[1].get(pin)
        if edited_net is None:
            if owner in spare_of:
                raise Failure(f"new register {owner} has no {pin} in the edited layout")
            continue
        compared += 1
        if values.get(edited_net, 0) != patched_values[net]:
            differing.append(f"{owner}/{pin}")
    print(f"Random simulation, {simulation.width} patterns: {compared} sinks compared, {len(differing)} differ")
    if differing:
        raise Failure(f"edited layout differs from the patched netlist at {len(differing)} sinks: {differing[:6]}")

    lines = []
    patched_cones = Cones(patched, directions, functions)
    edited_cones = Cones(edited, directions, functions, renamed)
    changed = [(record["register"], record["pin"], record["instance"]) for record in flops]
    changed += [(record["instance"], record["pin"], record["instance"]) for record in rewires]
    for owner, pin, instance in changed:
        patched_net = patched.cells[owner][1][pin]
        edited_net = edited.cells[instance][1][pin]
        leaves = sorted(patched_cones.leaves(patched_net) | edited_cones.leaves(edited_net))
        if len(leaves) > EXACT_LIMIT:
            lines.append(f"Exact check of {owner}/{pin}: {len(leaves)} leaves, random simulation only")
            continue
        mask = (1 << (1 << len(leaves))) - 1
        assignment = {key: column(index, len(leaves)) for index, key in enumerate(leaves)}
        if patched_cones.value(patched_net, assignment, mask, {}) != edited_cones.value(edited_net, assignment, mask, {}):
            raise Failure(f"{owner}/{pin} differs from the patched netlist over its {len(leaves)} leaves")
        lines.append(f"Exact check of {owner}/{pin}: equal over all {1 << len(leaves)} patterns of {len(leaves)} leaves")
    for line in lines:
        print(line)
    return lines


def check_written(arguments):
    """A netlist written from the edited layout against the patched netlist."""
    directions = read_pin_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    patched = Netlist(arguments.patched, directions)
    edited = Netlist(arguments.edited, directions)
    with open(arguments.change) as handle:
        change = json.load(handle)

    # The written netlist must hold the change as the derivation gave it.
    for record in change["spares"]:
        for pin in record["pins"]:
            found = edited.cells.get(record["instance"], (None, {}))[1].get(pin["pin"])
            if found != pin["net"]:
                raise Failure(f"{record['instance']}/{pin['pin']} is on {found}, the change gives {pin['net']}")
    for record in change["flops"] + change["rewire"]:
        found = edited.cells.get(record["instance"], (None, {}))[1].get(record["pin"])
        if found != record["net"]:
            raise Failure(f"{record['instance']}/{record['pin']} is on {found}, the change gives {record['net']}")
    print(f"Edited netlist: {len(edited.cells)} cells, the {len(change['spares'])} spare gates, "
          f"{len(change['flops'])} flops and {len(change['rewire'])} sinks of the change in place")

    simulation = Simulation(arguments.patterns, 1)
    draw_leaves(simulation, (patched,), directions)
    patched_values = simulation.of_netlist(patched, directions, functions)
    check_edited(simulation, patched_values, patched, edited, directions, functions, change["flops"], change["rewire"])

    # The equivalence check pairs registers by name first, and finds no
    # pairing at all while a new register sits in a flop named as a spare.
    # Its copy of the netlist gives each such flop the register's name.
    if arguments.proof_netlist:
        with open(arguments.edited) as handle:
            netlist_text = handle.read()
        for record in change["flops"]:
            netlist_text, count = re.subn(rf"^(\s*\S+\s+){re.escape(record['instance'])}(\s*\()",
                                          lambda match: f"{match.group(1)}\\{record['register']} {match.group(2)}",
                                          netlist_text, count=1, flags=re.M)
            if count != 1:
                raise Failure(f"{arguments.edited}: no instance {record['instance']} to rename")
        with open(arguments.proof_netlist, "w") as handle:
            handle.write(netlist_text)
        print(f"Netlist for the equivalence check: {arguments.proof_netlist}, "
              f"{len(change['flops'])} spare flops named after their registers")
    print("PASS edited layout netlist simulated equal to the patched netlist")


def write_text(path, arguments, result):
    width = max([len(pin["net"]) for record in result["spares"] for pin in record["pins"]] + [24])
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/spare_change.py from {arguments.patched}\n")
        handle.write(f"prefix {arguments.prefix}\n")
        handle.write("\n# New nets\n")
        for net in result["new_nets"]:
            handle.write(f"net {net}\n")
        handle.write("\n# Spare flops: instance master pin net old_net distance_um\n")
        for record in result["flops"]:
            handle.write(f"flop  {record['instance']:16s} {record['master']:20s} {record['pin']:3s} "
                         f"{record['net']:{width}s} {record['old']:16s} {record['distance']:6.2f}\n")
        handle.write("\n# Spare gates: instance master pin net old_net distance_um\n")
        for record in result["spares"]:
            for pin in record["pins"]:
                handle.write(f"spare {record['instance']:16s} {record['master']:20s} {pin['pin']:3s} "
                             f"{pin['net']:{width}s} {pin['old'] or '-':16s} {pin['distance']:6.2f}\n")
        handle.write("\n# Rewired sinks: instance pin net old_net\n")
        for record in result["rewire"]:
            handle.write(f"rewire {record['instance']} {record['pin']} {record['net']} {record['old']}\n")
        handle.write("\n# Nets whose pins change\n")
        for net in result["touched_nets"]:
            handle.write(f"touched {net}\n")


if __name__ == "__main__":
    main()
