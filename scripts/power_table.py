#!/usr/bin/env python3
"""Power of the workload and of the idle unit, per level and for the whole unit.

    python3 scripts/power_table.py FOLDER [FOLDER ...]

Each FOLDER holds the sign-off power runs LEVEL-WINDOW/report.json, for the levels vpu_lane_group,
vpu_permute and vpu_top and the windows workload and idle. With two folders a last table compares
the unit's figures of the second against the first.
"""

import argparse
import csv
import json
import pathlib
import sys

LEVELS = ("vpu_lane_group", "vpu_permute", "vpu_top")
PARTITIONS = ("vpu_lane_group", "vpu_permute")
WINDOWS = ("workload", "idle")
PARTS = ("power", "clock", "sequential", "combinational", "macro")
WINDOW_FIGURES = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
LABELS = {"vpu_lane_group": "lane group (each)", "vpu_permute": "permute partition", "vpu_top": "top (own cells)"}


class Failed(Exception):
    pass


def printed_figures(log):
    figures = {}
    for line in log.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    return figures


def read_run(folder, level, window):
    run = folder / f"{level}-{window}"
    report_path = run / "report.json"
    if not report_path.is_file():
        raise Failed(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        status = None if check is None else check.get("status")
        raise Failed(f"{report_path}: the power check did not pass (status {status})")
    figures = {}
    for part in PARTS + ("workload",):
        name = "power_mw" if part == "power" else ("workload_ns" if part == "workload" else f"{part}_power_mw")
        entry = check.get("figures", {}).get(name)
        if entry is None or entry.get("value") is None:
            raise Failed(f"{report_path}: no figure {name}")
        figures[part] = float(entry["value"])

    # The window must be the one asked for, since the run picks it from a plusarg
    log = run / "activity" / "run.log"
    if not log.is_file():
        raise Failed(f"{log} is missing, so the window can't be confirmed")
    printed = printed_figures(log)
    start_name, end_name = WINDOW_FIGURES[window]
    for name in (start_name, end_name, "power_from_ns", "power_to_ns"):
        if name not in printed:
            raise Failed(f"{log}: no FIGURE {name}")
    if printed["power_from_ns"] != printed[start_name] or printed["power_to_ns"] != printed[end_name]:
        raise Failed(f"{log}: the power window is not the {window} window")
    length = printed[end_name] - printed[start_name]
    if abs(length - figures["workload"]) > 0.01 * length:
        raise Failed(f"{report_path}: workload_ns is {figures['workload']:.1f}, the {window} window is {length:.1f} ns")
    figures["run"] = str(run)
    return figures


def count_instances(folder, window, cell):
    table = folder / f"vpu_top-{window}" / "power" / "instances.tsv"
    if not table.is_file():
        raise Failed(f"{table} is missing")
    with table.open() as handle:
        return sum(1 for row in csv.DictReader(handle, delimiter="\t") if row["cell"] == cell)


def unit_figures(folder):
    rows = {}
    for window in WINDOWS:
        runs = {level: read_run(folder, level, window) for level in LEVELS}

        # The top counts the partitions as macros, so its own cells are the rest
        top = dict(runs["vpu_top"])
        top["power"] -= top["macro"]
        top["macro"] = 0.0
        runs["vpu_top"] = top

        counts = {cell: count_instances(folder, window, cell) for cell in PARTITIONS}
        unit = {part: runs["vpu_top"][part] + sum(counts[cell] * runs[cell][part] for cell in PARTITIONS)
                for part in PARTS}
        unit["workload"] = runs["vpu_top"]["workload"]
        rows[window] = (runs, counts, unit)
    return rows


def print_table(folder, rows):
    print(f"Power in mW, typical corner, from {folder}")
    header = f"{'window':<9} {'level':<34} {'total':>8} {'clock':>8} {'sequential':>11} {'combinational':>14} {'SRAM':>8}"
    print(header)
    print("-" * len(header))
    for window in WINDOWS:
        runs, counts, unit = rows[window]
        for level in LEVELS:
            figures = runs[level]
            print(f"{window:<9} {LABELS[level]:<34} {figures['power']:8.2f} {figures['clock']:8.2f} "
                  f"{figures['sequential']:11.2f} {figures['combinational']:14.2f} {figures['macro']:8.2f}")
        print(f"{window:<9} {'whole unit':<34} {unit['power']:8.2f} {unit['clock']:8.2f} "
              f"{unit['sequential']:11.2f} {unit['combinational']:14.2f} {unit['macro']:8.2f}")
    print()
    for window in WINDOWS:
        _, counts, _ = rows[window]
        parts = " + ".join(f"{counts[cell]} x {cell}" for cell in PARTITIONS)
        print(f"  {window} unit: top's own cells + {parts}")
    for window in WINDOWS:
        runs, _, _ = rows[window]
        for level in LEVELS:
            print(f"  {window:<9} {level:<15} {runs[level]['workload']:9.1f} ns  {runs[level]['run']}")
    print()


def print_change(first, second, before, after):
    print(f"Unit power in mW, {second} (after) against {first} (before)")
    header = f"{'window':<9} {'figure':<14} {'before':>9} {'after':>9} {'change':>8}"
    print(header)
    print("-" * len(header))
    for window in WINDOWS:
        for part in PARTS:
            old = before[window][2][part]
            new = after[window][2][part]
            change = f"{100.0 * (new - old) / old:+7.1f}%" if old else "     n/a"
            name = "total" if part == "power" else ("SRAM" if part == "macro" else part)
            print(f"{window:<9} {name:<14} {old:9.2f} {new:9.2f} {change:>8}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    options = parser.parse_args()
    try:
        tables = [unit_figures(folder) for folder in options.folders]
    except Failed as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        return 1
    for folder, rows in zip(options.folders, tables):
        print_table(folder, rows)
    if len(tables) == 2:
        print_change(options.folders[0], options.folders[1], tables[0], tables[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
