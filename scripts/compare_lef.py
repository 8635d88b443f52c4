#!/usr/bin/env python3
# =============================================================================
# compare_lef.py
# Pins and outline of two block abstracts
# =============================================================================

"""Compare the outline and pins of two abstracts of one block.

The class, origin, size and every pin (direction, use, layers and shapes)
must be equal. Obstructions may differ. Exits 1 on any difference, on a
missing macro or on a line inside a pin that it cannot read.
"""

import argparse
import sys


def read_abstract(path, macro):
    outline = {}
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif pin is None:
                if words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
                    outline[words[0]] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][words[0]] = words[1]
            elif words[0] == "PORT" or words[0] == "END":
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                              "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA"):
                continue
            else:
                raise SystemExit(f"{path}:{number}: unread line in pin {pin}: {line.strip()}")
    if not outline:
        raise SystemExit(f"{path}: no macro {macro}")
    for entry in pins.values():
        entry["shapes"].sort()
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    reference_outline, reference_pins = read_abstract(arguments.reference, arguments.macro)
    candidate_outline, candidate_pins = read_abstract(arguments.candidate, arguments.macro)

    failures = 0
    for key in sorted(set(reference_outline) | set(candidate_outline)):
        if reference_outline.get(key) != candidate_outline.get(key):
            print(f"FAIL outline {key}: {reference_outline.get(key)} against {candidate_outline.get(key)}")
            failures += 1
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins or name not in reference_pins:
            print(f"FAIL pin {name}: only in {'the reference' if name in reference_pins else 'the candidate'}")
            failures += 1
        elif reference_pins[name] != candidate_pins[name]:
            print(f"FAIL pin {name}: {reference_pins[name]} against {candidate_pins[name]}")
            failures += 1
    shapes = sum(len(entry["shapes"]) for entry in reference_pins.values())
    print(f"LEF compared: size {reference_outline.get('SIZE')}, {len(reference_pins)} pins, {shapes} pin shapes")
    if failures:
        print(f"LEF COMPARE FAIL: {failures} differences")
        sys.exit(1)
    print("LEF COMPARE PASS")


if __name__ == "__main__":
    main()
