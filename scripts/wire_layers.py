#!/usr/bin/env python3
# =============================================================================
# wire_layers.py
# Nets and masks that a metal revision changed
# =============================================================================

"""Compare the routed wires of two DEFs of one design, net by net, and list
the nets whose wiring changed and the layers on which their wires or vias
changed. Cells are compared too: a metal revision changes none. A DEF that
can't be read, or one without NETS or COMPONENTS, fails."""

import argparse
import re
import sys
from collections import Counter, defaultdict

LAYER = re.compile(r"^(M\d+|V\d+)$")


def read(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in sections and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                name = words[1]
                text = [line.strip()]
            else:
                text.append(line.strip())
            if line.rstrip().endswith(";") and name is not None:
                sections[section][name] = " ".join(text)
                name = None
    for key in ("COMPONENTS", "NETS"):
        if not sections[key]:
            sys.exit(f"FAIL {path}: no {key} section")
    return sections


def segments(text):
    """Routed segments of a net by layer: each ROUTED or NEW item, with its
    points, and the vias that it places, keyed by the layer they touch."""
    by_layer = defaultdict(Counter)
    items = re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]
    for item in items:
        words = item.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        by_layer[layer][" ".join(words)] += 1
        for word in words[1:]:
            # VIAab joins Ma and Mb through cut layer Va.
            match = re.match(r"^VIA(\d)(\d)", word)
            if match:
                by_layer["V" + match.group(1)][" ".join(words)] += 1
    return by_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", nargs="*", default=[], help="layers whose wires and vias must not change")
    arguments = parser.parse_args()

    start = read(arguments.start)
    final = read(arguments.final)
    moved = [name for name in set(start["COMPONENTS"]) | set(final["COMPONENTS"])
             if start["COMPONENTS"].get(name) != final["COMPONENTS"].get(name)]
    changed_nets = []
    layers = Counter()
    for section in ("NETS", "SPECIALNETS"):
        for name in sorted(set(start[section]) | set(final[section])):
            before = start[section].get(name, "")
            after = final[section].get(name, "")
            if before == after:
                continue
            changed_nets.append(name)
            a, b = segments(before), segments(after)
            for layer in set(a) | set(b):
                if a.get(layer, Counter()) != b.get(layer, Counter()):
                    layers[layer] += 1

    print(f"Cells changed, added or removed: {len(moved)}{' (' + ', '.join(sorted(moved)[:5]) + ')' if moved else ''}")
    print(f"Nets whose wiring changed: {len(changed_nets)}")
    for name in changed_nets:
        print(f"  {name}")
    print("Layers with changed wires or vias: " + (", ".join(f"{layer} ({count} nets)" for layer, count in sorted(layers.items())) or "none"))
    broken = [layer for layer in arguments.held if layers.get(layer)]
    held = ", ".join(arguments.held) or "none named"
    if moved or broken:
        print(f"FAIL masks: {len(moved)} cells changed; held layers changed: {', '.join(broken) or 'none'}")
        sys.exit(1)
    print(f"PASS masks: no cell changed; held layers unchanged: {held}")


if __name__ == "__main__":
    main()
