#!/usr/bin/env python3
"""Sorts the setup endpoints that flow/scripts/path_classes.tcl lists into classes by cause."""
import argparse
import csv
import re
import sys

# Checked in order; the first class whose pattern matches "startpoint > endpoint" takes the path
CLASSES = [
    ("AHB crossing", r"u_ahb|u_regs|u_crossing|hclk"),
    ("SRAM read side", r"u_macro/\w+ >"),
    ("partition crossings and port paths", r"(^[^/>]+ >)|(> [^/]+$)"),
    ("SRAM pin side and gate enables", r"> \S*(u_macro/|u_clock_gate\S*/ENA|pin_\w+_q)"),
    ("BIST", r"u_mbist|bist_|fail_q"),
    ("clock gate enables", r"> \S*/ENA$"),
    ("multiply and reduction", r"u_mont_mul"),
    ("modular add, subtract and halving", r"u_lane\d"),
    ("network stages", r"u_network"),
    ("sequencer and address control", r"."),
]
OTHER = "other"


def classify(startpoint, endpoint):
    text = f"{startpoint} > {endpoint}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return OTHER


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("paths", help="CSV of failing endpoints")
    options = parser.parse_args()

    try:
        with open(options.paths, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"path_classes: {error}")
    expected = {"endpoint", "startpoint", "slack_ps", "depth", "span_um", "route_um"}
    if rows and not expected <= set(rows[0]):
        sys.exit(f"path_classes: {options.paths} lacks columns {sorted(expected - set(rows[0]))}")

    classes = {}
    for number, row in enumerate(rows, start=2):
        try:
            slack = float(row["slack_ps"])
            depth = int(row["depth"])
            span = float(row["span_um"])
            route = float(row["route_um"])
        except (TypeError, ValueError):
            sys.exit(f"path_classes: {options.paths} line {number} is not understood: {row}")
        name = classify(row["startpoint"], row["endpoint"])
        entry = classes.setdefault(name, {"count": 0, "failing": 0, "worst": None})
        entry["count"] += 1
        entry["failing"] += slack < 0
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, depth, span, route, row["startpoint"], row["endpoint"])

    failing = sum(entry["failing"] for entry in classes.values())
    print(f"{options.level}: {failing} failing endpoints, {len(rows)} listed")
    order = [name for name, _ in CLASSES] + [OTHER]
    for name in order:
        if name not in classes:
            continue
        entry = classes[name]
        slack, depth, span, route, start, end = entry["worst"]
        print(f"  {name}: {entry['failing']} failing of {entry['count']}, worst {slack:.1f} ps, depth {depth}, "
              f"span {span:.0f} um, routed along {route:.0f} um, {start} to {end}")


if __name__ == "__main__":
    main()
