#!/usr/bin/env python3
# =============================================================================
# power_classes.py
# Sign-off power of a layout by class of cell
# =============================================================================

"""Sum the per-instance power that a sign-off run wrote by class of cell.

The classes are the macros, the clock network (tree buffers, clock gates and
the clock muxes and delay line), the registers and latches, the hold cells
that hold repair inserted, the input port buffers that were sized to hold
buffers, and the remaining combinational cells. Leakage is summed apart.
The macro power that the sign-off configuration adds on top of the macros'
own Liberty power is given on the command line and added to the macros.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_NAMES = re.compile(r"(clkbuf_|macro_clock_buffer_|ring_clock_|port_clock_|"
                         r".*_delay_\d+$|.*_common_delay_\d+$|u_clocks\.|scan_enable_retime_delay)")
REGISTER_MASTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"hold\d+$")


def classify(name, master):
    if master.startswith("fake"):
        return "macros"
    if FILL_MASTERS.match(master):
        return None
    if HOLD_NAME.match(name):
        return "hold cells"
    if master.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock network"
    if REGISTER_MASTERS.match(master):
        return "registers"
    if master.startswith("HB"):
        return "port buffers sized for hold"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--macro-added-mw", type=float, default=0.0,
                        help="macro power that the configuration adds, in mW")
    parser.add_argument("--figure-mw", type=float, help="power_mw of the same run, to be matched")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    counts = defaultdict(int)
    with open(arguments.instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        print(f"FAIL {arguments.instances} has no power rows")
        return 1
    for row in rows:
        label = classify(row["instance"], row["cell"])
        if label is None:
            continue
        counts[label] += 1
        dynamic[label] += (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
        leakage[label] += float(row["leakage_w"]) * 1e3
    dynamic["macros"] += arguments.macro_added_mw

    total = sum(dynamic.values()) + sum(leakage.values())
    print(f"Power by class {arguments.title}: {total:.2f} mW")
    print(f"{'class':30s} {'cells':>7s} {'dynamic mW':>11s} {'share':>6s}")
    order = ["macros", "clock network", "registers", "combinational", "hold cells", "port buffers sized for hold"]
    for label in order:
        if label in counts:
            print(f"{label:30s} {counts[label]:7d} {dynamic[label]:11.3f} {100 * dynamic[label] / total:5.1f}%")
    print(f"{'leakage':30s} {'':7s} {sum(leakage.values()):11.3f} {100 * sum(leakage.values()) / total:5.1f}%")
    if arguments.figure_mw is not None and abs(total - arguments.figure_mw) > 0.01:
        print(f"FAIL classes sum to {total:.3f} mW, the run's figure is {arguments.figure_mw:.3f} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
