#!/usr/bin/env python3
# =============================================================================
# grade_design.py
# Design description with the clock periods of a speed grade
# =============================================================================

"""Copy a design description and set the period and target of the named
clocks. A clock that the description does not have fails the copy."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for argument in arguments.clock:
        port, period = argument.split("=", 1)
        if port not in clocks:
            print(f"FAIL no clock {port} in {arguments.design}")
            return 1
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("Clocks: " + ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
