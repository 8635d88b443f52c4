#!/usr/bin/env python3
# =============================================================================
# sim_netlist.py
# Layout netlist copy for the kit's simulation models
# =============================================================================

import os
import re
import sys

# Kit models exist for the RVT cells only, and the thresholds share their
# functions, so LVT and SLVT cells are simulated as their RVT twins. Tap,
# filler and decap cells carry no logic and are dropped.
CELL_PATTERN = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(?:L|R|SL)(\s+)(\\\S+|\S+)", re.MULTILINE)
PHYSICAL_PATTERN = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n", re.MULTILINE)
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.MULTILINE)


def map_netlist(source, target):
    """Writes the copy and returns the cell of each instance and the ports."""
    with open(source) as handle:
        text = handle.read()
    text = PHYSICAL_PATTERN.sub("", text)
    cells = {}

    def to_rvt(match):
        indent, cell, space, name = match.groups()
        cells[name.lstrip("\\")] = cell
        return f"{indent}{cell}_ASAP7_75t_R{space}{name}"

    text = CELL_PATTERN.sub(to_rvt, text)
    ports = PORT_PATTERN.findall(text)
    if not cells or not ports:
        sys.exit(f"sim_netlist: {source}: no cells or ports found")
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    return cells, ports


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: sim_netlist.py NETLIST COPY")
    cells, ports = map_netlist(sys.argv[1], sys.argv[2])
    print(f"{sys.argv[2]}: {len(cells)} cells, {len(ports)} ports")
