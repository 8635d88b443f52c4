#!/usr/bin/env python3
# =============================================================================
# threshold_mix.py
# Standard cells and leakage by threshold voltage
# =============================================================================

"""Count the standard cells of a sign-off power run by threshold voltage,
with their leakage in the run's window. Fill, decap and tap cells and the
macros are left out. A row that can't be read or a cell without a known
threshold fails the count."""

import argparse
import csv
import re
import sys
from collections import Counter

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fake)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    cells = Counter()
    leakage = Counter()
    failures = []
    with open(arguments.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                master = row["cell"]
                watts = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                failures.append(f"FAIL unreadable row {row}")
                continue
            if SKIPPED.match(master):
                continue
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not match:
                failures.append(f"FAIL no threshold for {master} ({row['instance']})")
                continue
            cells[THRESHOLDS[match.group(1)]] += 1
            leakage[THRESHOLDS[match.group(1)]] += watts
    total_cells = sum(cells.values())
    total_leakage = sum(leakage.values())
    if total_cells == 0:
        failures.append(f"FAIL no standard cells in {arguments.instances}")

    if total_cells:
        print(f"Threshold mix {arguments.title}".rstrip())
        print(f"{'threshold':10s} {'cells':>7s} {'share':>7s} {'leakage uW':>11s} {'share':>7s}")
        for name in ("RVT", "LVT", "SLVT"):
            leak_share = 100.0 * leakage[name] / total_leakage if total_leakage else 0.0
            print(f"{name:10s} {cells[name]:7d} {100.0 * cells[name] / total_cells:6.1f}% "
                  f"{leakage[name] * 1e6:11.2f} {leak_share:6.1f}%")
        print(f"{'all':10s} {total_cells:7d} {'':7s} {total_leakage * 1e6:11.2f}")
    for failure in failures[:20]:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
