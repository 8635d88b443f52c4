#!/usr/bin/env python3
# =============================================================================
# check_root_arcs.py
# Conditional timing arcs on the clock root paths
# =============================================================================

"""Check that no cell between the clock ports and the group clocks has a
conditional timing arc into its output.

The netlist is traced forward from the clock ports through combinational
cells, stopping at sequential cells and macros, and back from the output of
each functional mux. Every cell in both cones is looked up in the Liberty of
its own threshold at each corner, and each timing group from an input pin to
the output on the path must have no `when`. A missing library, port or mux,
or a netlist statement on the traced nets that can't be read, fails the
check.
"""

import argparse
import gzip
import re
import sys
from bisect import bisect_right
from collections import defaultdict

CLOCK_PORTS = ["core_clk", "ctrl_clk", "test_clk"]
GROUP_MUXES = ["u_clocks.u_func_mux_0", "u_clocks.u_func_mux_1", "u_clocks.u_func_mux_2",
               "u_clocks.u_func_mux_3", "u_clocks.u_ctrl_mux"]
CORNERS = ["SS", "TT", "FF"]

CELL_THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
LIBRARY_THRESHOLD = re.compile(r"_(SLVT|LVT|RVT)_")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[{}();:,]|[^\s{}();:,"]+', re.S)
CELL_START = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', re.M)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_group(tokens, position, kind, arguments):
    group = Group(kind, arguments)
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # The kit leaves out the semicolon after some values (area).
            value = tokens[position + 2]
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            group.attributes[name] = value.strip('"')
        elif following == "(":
            position += 2
            words = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    words.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, words)
                group.children.append(child)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise CheckError(f"unexpected '{token}' in group {kind}")
    raise CheckError(f"group {kind} is not closed")


class Cell:
    def __init__(self, name, group, path):
        self.name = name
        self.path = path
        self.sequential = bool(SEQUENTIAL_GROUPS & {child.kind for child in group.children}) \
            or "clock_gating_integrated_cell" in group.attributes
        self.directions = {}
        self.arcs = defaultdict(list)
        for pin in group.groups("pin"):
            for pin_name in pin.arguments:
                self.directions[pin_name] = pin.attributes.get("direction", "")
                for timing in pin.groups("timing"):
                    related = timing.attributes.get("related_pin", "").split()
                    for source in related:
                        self.arcs[pin_name].append((source, timing.attributes.get("timing_type", "combinational"),
                                                    timing.attributes.get("when")))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


class Library:
    """Cells of one corner, parsed on first use."""

    def __init__(self, paths):
        self.blocks = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = list(CELL_START.finditer(text))
            threshold = LIBRARY_THRESHOLD.search(path.rsplit("/", 1)[-1])
            for index, match in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                key = (match.group(1), threshold.group(1) if threshold else None)
                self.blocks.setdefault(key, (path, text, match.end(), end))
        self.cells = {}

    def cell(self, master, threshold):
        key = (master, threshold)
        if key in self.cells:
            return self.cells[key]
        block = self.blocks.get(key)
        if block is None:
            self.cells[key] = None
            return None
        path, text, start, end = block
        tokens = [token for token in LIBERTY_TOKEN.findall(text, start, end)
                  if not token.startswith("/*") and not token.startswith("\\")]
        try:
            group, _ = parse_group(tokens, 0, "cell", [master])
            cell = Cell(master, group, path)
        except (CheckError, IndexError) as error:
            raise CheckError(f"{master} in {path} unreadable: {error}") from error
        if not cell.outputs():
            raise CheckError(f"{master} in {path} has no output pin")
        self.cells[key] = cell
        return cell


def cell_threshold(master):
    match = CELL_SUFFIX.search(master)
    return CELL_THRESHOLDS[match.group(1)] if match else None


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|[A-Za-z_][A-Za-z0-9_$]*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Statement:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        newlines = [index for index, character in enumerate(text) if character == "\n"]
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.unparsed = []
        self.parent = {}
        found = False
        module = None
        statement = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            token = match.group(0)
            if token.startswith(("//", "/*", "(*")):
                continue
            if not statement:
                line = bisect_right(newlines, match.start()) + 1
            if token == "endmodule":
                module = None
                statement = []
                continue
            if module is None and token == "module":
                module = ""
                statement = [token]
                continue
            statement.append(token)
            if token == ";":
                if module == "" and statement[0] == "module":
                    module = statement[1].lstrip("\\")
                    found = found or module == top
                elif module == top:
                    self.read_statement(Statement(statement, line))
                statement = []
        if not found:
            raise CheckError(f"module {top} not found in {path}")

    # Nets joined by assign statements share one name.
    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def read_statement(self, statement):
        tokens = statement.tokens
        try:
            if tokens[0] in DECLARATIONS:
                self.read_declaration(tokens)
            elif tokens[0] == "assign":
                self.read_assign(tokens)
            elif re.match(r"^\\?[A-Za-z_]", tokens[0]) and len(tokens) > 2:
                self.read_instance(tokens)
            else:
                raise CheckError("unknown statement")
        except (CheckError, IndexError, ValueError) as error:
            self.unparsed.append((statement, str(error)))

    def read_declaration(self, tokens):
        kind = tokens[0]
        position = 1
        width = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise CheckError("range")
            width = (msb, lsb)
            position += 5
        names = [token.lstrip("\\") for token in tokens[position:-1] if token != ","]
        if not names or any(not re.match(r"^[^\[\]:;]+$", name) for name in names):
            raise CheckError("declaration")
        for name in names:
            if width:
                self.buses[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits(self, tokens):
        """Net bits of an expression; None stands for a constant bit."""
        if not tokens:
            return []
        if tokens[0] == "{" and tokens[-1] == "}":
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        if len(tokens) == 1 and re.match(r"^\d*'", tokens[0]):
            size = tokens[0].split("'")[0]
            return [None] * (int(size) if size else 1)
        name = tokens[0].lstrip("\\")
        if len(tokens) == 1:
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = 1 if lsb >= msb else -1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = 1 if lsb >= msb else -1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise CheckError("expression " + " ".join(tokens))

    def read_assign(self, tokens):
        equal = tokens.index("=")
        left = self.bits(tokens[1:equal])
        right = self.bits(tokens[equal + 1:-1])
        if len(left) != len(right):
            raise CheckError("assign widths differ")
        for target, source in zip(left, right):
            if target is None:
                raise CheckError("assign to a constant")
            if source is not None:
                self.join(target, source)

    def read_instance(self, tokens):
        master = tokens[0].lstrip("\\")
        position = 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += tokens[position] == "("
                depth -= tokens[position] == ")"
                position += 1
                if depth == 0:
                    break
        name = tokens[position].lstrip("\\")
        if tokens[position + 1] != "(" or tokens[-2] != ")" or tokens[-1] != ";":
            raise CheckError("instance")
        body = tokens[position + 2:-2]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise CheckError("positional connection")
            pin = body[index + 1].lstrip("\\")
            depth, end = 0, index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.bits(body[index + 3:end])
            index = end + 1
        self.instances[name] = (master, pins)


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, structure, macros):
        self.netlist = netlist
        self.structure = structure
        self.macros = macros
        self.connections = defaultdict(list)
        self.pin_nets = {}
        self.failures = []
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                nets = [netlist.find(bit) for bit in bits if bit is not None]
                self.pin_nets[(name, pin)] = nets
                for net in nets:
                    self.connections[net].append((name, pin))

    def direction(self, name, pin):
        return self.structure(self.netlist.instances[name][0]).directions.get(pin, "")

    def kind(self, name):
        master = self.netlist.instances[name][0]
        if master in self.macros:
            return "macro"
        cell = self.structure(master)
        if cell is None:
            return "unknown"
        return "sequential" if cell.sequential else "combinational"

    def net_of(self, name, pin):
        nets = self.pin_nets.get((name, pin), [])
        if len(nets) > 1:
            raise CheckError(f"{name} pin {pin} has {len(nets)} bits")
        return nets[0] if nets else None

    def missing(self, name):
        master = self.netlist.instances[name][0]
        self.failures.append(f"FAIL liberty {master} not found ({name})")

    def forward(self, start):
        nets, cells = {start}, set()
        queue = [start]
        while queue:
            net = queue.pop()
            for name, pin in self.connections[net]:
                kind = self.kind(name)
                if kind == "unknown":
                    self.missing(name)
                if kind != "combinational" or name in cells or self.direction(name, pin) != "input":
                    continue
                cells.add(name)
                master = self.netlist.instances[name][0]
                for output in self.structure(master).outputs():
                    target = self.net_of(name, output)
                    if target and target not in nets:
                        nets.add(target)
                        queue.append(target)
        return nets, cells

    def backward(self, ends):
        nets, cells = set(ends), set()
        queue = list(ends)
        while queue:
            net = queue.pop()
            for name, pin in self.connections[net]:
                kind = self.kind(name)
                if kind == "unknown":
                    self.missing(name)
                if kind != "combinational" or name in cells or self.direction(name, pin) != "output":
                    continue
                cells.add(name)
                master = self.netlist.instances[name][0]
                for source in self.structure(master).inputs():
                    target = self.net_of(name, source)
                    if target and target not in nets:
                        nets.add(target)
                        queue.append(target)
        return nets, cells

    def mux_output(self, prefix):
        members = {name for name in self.netlist.instances if name.startswith(prefix + ".")}
        if not members:
            raise CheckError(f"no cell named {prefix}.*")
        outputs = set()
        for name in members:
            master = self.netlist.instances[name][0]
            cell = self.structure(master)
            if cell is None:
                raise CheckError(f"no Liberty for {master} ({name})")
            for pin in cell.outputs():
                net = self.net_of(name, pin)
                if net is None:
                    continue
                outside = any(load not in members for load, _ in self.connections[net])
                if outside or self.netlist.ports.get(net) == "output":
                    outputs.add(net)
        if len(outputs) != 1:
            raise CheckError(f"{len(outputs)} nets leave {prefix} ({' '.join(sorted(outputs))})")
        return outputs.pop()


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def identifiers(statement):
    return {token.lstrip("\\") for token in statement.tokens if re.match(r"^\\?[A-Za-z_]", token)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mxu")
    parser.add_argument("--corner", nargs="+", action="append", default=[], metavar=("NAME", "LIBERTY"),
                        help="a corner name followed by its standard cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=CLOCK_PORTS)
    parser.add_argument("--muxes", nargs="+", default=GROUP_MUXES)
    arguments = parser.parse_args()

    failures = []

    # Libraries
    libraries = {}
    for corner in arguments.corner:
        if len(corner) < 2:
            failures.append(f"FAIL liberty corner {corner[0]} has no files")
            continue
        try:
            libraries[corner[0]] = Library(corner[1:])
        except (OSError, EOFError) as error:
            failures.append(f"FAIL liberty {corner[0]} unreadable: {error}")
    for corner in CORNERS:
        if corner not in libraries and not any(line.startswith(f"FAIL liberty {corner}") for line in failures):
            failures.append(f"FAIL liberty corner {corner} not given")
    macros = set()
    for path in arguments.macro_liberty:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                macros.update(match.group(1) for match in CELL_START.finditer(handle.read()))
        except OSError as error:
            failures.append(f"FAIL liberty macro {path} unreadable: {error}")
    if failures:
        print("\n".join(failures))
        print("FAIL root arcs, libraries missing")
        return 1

    structures = {}
    unreadable = []

    def structure(master):
        if master not in structures:
            structures[master] = None
            threshold = cell_threshold(master)
            if threshold and master not in macros:
                for corner in CORNERS:
                    try:
                        cell = libraries[corner].cell(master, threshold)
                    except CheckError as error:
                        unreadable.append(f"FAIL liberty {error}")
                        cell = None
                    if cell is not None:
                        structures[master] = cell
                        break
        return structures[master]

    # Netlist and cones
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, UnicodeDecodeError, CheckError) as error:
        print(f"FAIL netlist {arguments.netlist}: {error}")
        print("FAIL root arcs, netlist not read")
        return 1
    design = Design(netlist, structure, macros)
    print(f"Netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(netlist.unparsed)} statements unread")

    ends = {}
    for prefix in arguments.muxes:
        try:
            ends[prefix] = design.mux_output(prefix)
        except CheckError as error:
            failures.append(f"FAIL mux {prefix} not found: {error}")

    forward_nets, forward_cells, reached = set(), set(), {}
    for port in arguments.clocks:
        if netlist.ports.get(port) != "input":
            failures.append(f"FAIL port {port} not found as an input of {arguments.top}")
            continue
        nets, cells = design.forward(netlist.find(port))
        forward_nets |= nets
        forward_cells |= cells
        reached[port] = [prefix for prefix, net in ends.items() if net in nets]
        if not reached[port]:
            failures.append(f"FAIL port {port} reaches no group clock")
    backward_nets, backward_cells = design.backward(set(ends.values()))
    path_cells = sorted(forward_cells & backward_cells)
    failures.extend(sorted(set(design.failures + unreadable)))

    # A statement that could not be read fails the check where it names a
    # traced net or a clock root cell, since a connection may be missing.
    traced = forward_nets | backward_nets
    for statement, reason in netlist.unparsed:
        names = identifiers(statement)
        if names & traced or any(name.startswith("u_clocks.") for name in names):
            failures.append(f"FAIL netlist line {statement.line} unread ({reason}): "
                            f"{' '.join(statement.tokens)[:100]}")

    # Arcs at each corner
    print()
    print("Cells between the clock ports and the group clocks")
    print(f"{'instance':<46} {'master':<22} {'arcs':<24} " + " ".join(f"{corner:<16}" for corner in CORNERS))
    faults = 0
    for name in path_cells:
        master, _ = netlist.instances[name]
        threshold = cell_threshold(master)
        outputs = [pin for pin in structure(master).outputs() if design.net_of(name, pin) in backward_nets]
        on_path = [pin for pin in structure(master).inputs() if design.net_of(name, pin) in forward_nets]
        columns, conditional_corners, arcs_text = [], [], ""
        for corner in CORNERS:
            try:
                cell = libraries[corner].cell(master, threshold)
            except CheckError as error:
                failures.append(f"FAIL liberty {error}")
                cell = None
            if cell is None:
                failures.append(f"FAIL liberty {master} not found at {corner} ({threshold}, {name})")
                columns.append("no Liberty")
                continue
            arcs = [(source, output, when) for output in outputs for source, _, when in cell.arcs[output]
                    if cell.directions.get(source) == "input"]
            conditional = [arc for arc in arcs if arc[2]]
            arcs_text = " ".join(sorted({f"{source}->{output}" for source, output, _ in arcs}))
            for pin in on_path:
                for output in outputs:
                    if not any(source == pin and target == output for source, target, _ in arcs):
                        failures.append(f"FAIL arcs {name} {master} no arc {pin}->{output} at {corner}")
            if conditional:
                conditional_corners.append(corner)
                columns.append(f"{len(conditional)} of {len(arcs)} when")
            else:
                columns.append(f"{len(arcs)} plain")
        if conditional_corners:
            faults += 1
            failures.append(f"FAIL arcs {name} {master} conditional at {' '.join(conditional_corners)}")
        print(f"{name:<46} {master:<22} {arcs_text:<24} " + " ".join(f"{column:<16}" for column in columns))

    # Verdict
    print()
    for port, prefixes in reached.items():
        if prefixes:
            print(f"PASS port {port} reaches {' '.join(prefix.split('.')[-1] for prefix in prefixes)}")
    for prefix, net in ends.items():
        print(f"PASS mux {prefix} output {net}")
    if not path_cells:
        failures.append("FAIL arcs no cell found between the clock ports and the group clocks")
    if failures:
        print("\n".join(dict.fromkeys(failures)))
        print(f"FAIL root arcs, {faults} of {len(path_cells)} cells with conditional arcs, "
              f"{len(dict.fromkeys(failures))} failures")
        return 1
    print(f"PASS arcs {len(path_cells)} cells, no conditional arc at {' '.join(CORNERS)}")
    print("PASS root arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
