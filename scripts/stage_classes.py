#!/usr/bin/env python3
# =============================================================================
# stage_classes.py
# Setup endpoints of the grade's plan, by unit and pipeline stage
# =============================================================================
"""Read the endpoint tables that stage_slack.tcl writes for one design timed
at 800 MHz and at 900 MHz, and list by class every endpoint that fails at
900 MHz or has less than --margin ps of slack at 800 MHz: its count, the
worst slack and the total negative slack at 900 MHz. With --near, the
endpoints within that many ps of failing at 900 MHz are listed as well. Every endpoint must
fall into a class; a line that can't be read or an endpoint without a class
fails the run."""

import argparse
import re
import sys

PORT_GROUPS = [
    ("load stream", re.compile(r"^s_axis_")),
    ("drain stream", re.compile(r"^m_axis_")),
    ("ring input", re.compile(r"^ring_in_")),
    ("ring output", re.compile(r"^ring_out_")),
    ("control", re.compile(r"^(s_axil_|irq)")),
    ("scan", re.compile(r"^(scan_|test_mode)")),
    ("reset", re.compile(r"^(core_rst_n|ctrl_rst_n)")),
]

ELEMENT_STAGES = [
    (re.compile(r"\.s1_acc"), "accumulator read-modify-write"),
    (re.compile(r"\.s1_"), "element stage 0, operand registers"),
    (re.compile(r"\.s2_"), "element stage 1, decode and product"),
    (re.compile(r"\.s3_"), "element stage 2, product normalization and order"),
    (re.compile(r"\.s4_"), "element stage 3, alignment and add"),
    (re.compile(r"\.s5_"), "element stage 4, normalization"),
    (re.compile(r"\.output_(result|valid)"), "element stage 5, rounding"),
]

UNITS = ["u_load", "u_feed", "u_sequencer", "u_drain", "u_csr", "u_clocks", "u_a_buffer", "u_b_buffer",
         "u_split", "u_core_reset_sync", "u_ctrl_reset_sync", "u_accumulator", "u_ring_in", "u_ring_out"]


def is_port(name):
    return "/" not in name


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.search(name):
            return group
    return None


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    match = re.search(r"u_element", name)
    if match:
        return "u_element"
    return None


def classify(end, start, end_clock, start_clock, end_cell):
    if end_cell.startswith("ICG"):
        return "clock gating checks"
    if is_port(start):
        group = port_group(start)
        return None if group is None else f"input port: {group}"
    if is_port(end):
        group = port_group(end)
        return None if group is None else f"output port: {group}"
    if "ctrl_clk" in (end_clock, start_clock):
        return "ctrl_clk paths"
    if ".u_macro/" in start:
        return "macro read: " + ("accumulators" if start.startswith("u_accumulator") else "operand buffers")
    if ".u_macro/" in end:
        return "macro inputs: " + ("accumulators" if end.startswith("u_accumulator") else "operand buffers")
    if end.startswith("u_ring_out") and start.startswith("u_ring_in"):
        return "ring span"
    if "u_element" in end:
        for pattern, name in ELEMENT_STAGES:
            if pattern.search(end):
                return name
        return None
    if end.startswith("u_accumulator"):
        return "accumulator read-modify-write"
    unit = unit_of(end)
    if unit is None and end.startswith("scan_lockup_"):
        return "scan lockup latches"
    return None if unit is None else f"other: {unit}"


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {path}:{number}: unreadable line: {line.rstrip()}")
            end, start, slack, end_clock, start_clock, end_cell = fields
            try:
                table[end] = (start, float(slack), end_clock, start_clock, end_cell)
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: unreadable slack: {slack}")
    if not table:
        sys.exit(f"FAIL {path}: no endpoints")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--at800", required=True, help="endpoint table timed at 800 MHz")
    parser.add_argument("--at900", required=True, help="endpoint table timed at 900 MHz")
    parser.add_argument("--below800", type=float, required=True,
                        help="ps below which the 800 MHz table is complete")
    parser.add_argument("--below900", type=float, required=True,
                        help="ps below which the 900 MHz table is complete")
    parser.add_argument("--margin", type=float, default=139.0, help="800 MHz slack margin, ps")
    parser.add_argument("--near", type=float, default=0.0, help="900 MHz slack below which an endpoint is near, ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    if args.below800 < args.margin or args.below900 < max(args.near, 0.0):
        sys.exit("FAIL the tables do not reach the margin")
    at800 = read_table(args.at800)
    at900 = read_table(args.at900)

    classes = {}
    failures = 0
    for end in sorted(set(at800) | set(at900)):
        slack800 = at800[end][1] if end in at800 else None
        slack900 = at900[end][1] if end in at900 else None
        failing = slack900 is not None and slack900 < 0
        narrow = slack800 is not None and slack800 < args.margin
        near = slack900 is not None and slack900 < args.near
        if not failing and not narrow and not near:
            continue
        if slack900 is None:
            # Below the margin at 800 MHz but not timed at 900 MHz within the
            # table's reach: the 900 MHz table must reach that far.
            print(f"FAIL {end}: {slack800:.1f} ps at 800 MHz, not in the 900 MHz table")
            failures += 1
            continue
        start, _, end_clock, start_clock, end_cell = at900[end]
        name = classify(end, start, end_clock, start_clock, end_cell)
        if name is None:
            print(f"FAIL unclassified endpoint {end} from {start}")
            failures += 1
            continue
        entry = classes.setdefault(name, {"fail": 0, "narrow": 0, "near": 0, "worst": None, "tns": 0.0, "worst800": None})
        if failing:
            entry["fail"] += 1
            entry["tns"] += slack900
        if near:
            entry["near"] += 1
        if narrow:
            entry["narrow"] += 1
            entry["worst800"] = slack800 if entry["worst800"] is None else min(entry["worst800"], slack800)
        entry["worst"] = slack900 if entry["worst"] is None else min(entry["worst"], slack900)

    print(f"Setup endpoints {args.title}".rstrip())
    print(f"{'class':<50} {'fail 900':>8} {'worst 900':>10} {'TNS 900':>10} {'<' + format(args.margin, '.0f') + ' at 800':>10} {'worst 800':>10} {'<' + format(args.near, '.0f') + ' at 900':>10}")
    totals = {"fail": 0, "narrow": 0, "near": 0, "tns": 0.0}
    for name in sorted(classes, key=lambda n: classes[n]["worst"]):
        entry = classes[name]
        worst800 = "-" if entry["worst800"] is None else f"{entry['worst800']:.1f}"
        print(f"{name:<50} {entry['fail']:>8} {entry['worst']:>10.1f} {entry['tns']:>10.1f} {entry['narrow']:>10} {worst800:>10} {entry['near']:>10}")
        for key in totals:
            totals[key] += entry[key]
    print(f"{'all classes':<50} {totals['fail']:>8} {'':>10} {totals['tns']:>10.1f} {totals['narrow']:>10} {'':>10} {totals['near']:>10}")
    if failures:
        print(f"FAIL {failures} endpoints")
        sys.exit(1)


if __name__ == "__main__":
    main()
