#!/usr/bin/env python3
"""Unit power over the workload, the idle tail and one March C- run, with the release 3.0 bounds.

    python3 scripts/power_table.py FOLDER [FOLDER ...]
    python3 scripts/power_table.py --no-bounds RELEASE FOLDER

Each FOLDER holds the sign-off power runs LEVEL-WINDOW/report.json of the levels vpu_lane_group,
vpu_permute and vpu_top and the windows workload, idle and mbist. The bounds are judged on the
last FOLDER, whose runs must have been simulated at the release's clock period. An earlier FOLDER
is taken at the period that its own bench printed. With two folders a last table compares the
second against the first.

The energy of one operation is an average-power estimate. We take the unit's power over the whole
workload window, which mixes transforms, multiply-accumulates and stream traffic, as the power
drawn during the operation. A forward NTT then costs that power times the bench's own forward NTT
cycle count (FIGURE ntt_forward_cycles of the top's workload run) times the clock period. One
multiply-accumulate coefficient costs that power divided by 8 coefficients per cycle times the
clock frequency.
"""

import argparse
import csv
import json
import pathlib
import re
import sys

LEVELS = ("vpu_lane_group", "vpu_permute", "vpu_top")
PARTITIONS = ("vpu_lane_group", "vpu_permute")
WINDOWS = ("workload", "idle", "mbist")
PARTS = ("power", "clock", "sequential", "combinational", "macro", "leakage")
LABELS = {"vpu_lane_group": "lane group (each)", "vpu_permute": "permute partition", "vpu_top": "top (own cells)"}
CLOCK_PERIOD_NS = 0.8
RELEASE = "3.0"
MAC_COEFFICIENTS_PER_CYCLE = 8

# Window of each run: the bench test it must come from and, for the workload and the idle tail,
# the FIGUREs that bound it. The March C- window is fixed in its configuration, so only its
# length is checked, against the bench's cycle count.
WINDOW_TESTS = {"workload": "workload", "idle": "workload", "mbist": "bist_fault"}
WINDOW_FIGURES = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# A fixed window that slid off the March C- run would keep its length, so each run must also see
# the partition's BIST mode input high over nearly all of it (10244 of the 10261 cycles).
BIST_MODE_PINS = {"vpu_lane_group": "bist_mode", "vpu_permute": "bist_mode", "vpu_top": "u_permute.bist_mode"}
BIST_MODE_SHARE = 0.99

# Bounds on the unit in mW. Release 3.0 keeps release 2.1's. Release 2.1 keeps release 2.0's workload figure and SRAM bound and
# stops the partitions' clocks when idle. Release 2.0 scales release 1.3's workload and idle bounds by 1.25/1.125,
# which keeps their energy per cycle. Its SRAM bound is 8 macros clocked at every edge at 1.25 GHz
# (8 x 3.49 mW) plus the 2.0 mW that the accounting gives the four 256x128.
WHAT = {
    "workload": "unit power over the workload",
    "idle": "unit power over the idle tail",
    "mbist": "unit SRAM power over the March C- run",
}
BOUNDS = {
    "3.0": (("workload", "power", 132.5), ("idle", "power", 15.0), ("mbist", "macro", 29.9)),
    "2.1": (("workload", "power", 132.5), ("idle", "power", 15.0), ("mbist", "macro", 29.9)),
    "2.0": (("workload", "power", 144.4), ("idle", "power", 33.3), ("mbist", "macro", 29.9)),
    "1.3": (("workload", "power", 130.0), ("idle", "power", 30.0), ("mbist", "macro", 27.3)),
}

# A restatement of an earlier release is shown against the bounds of its grade: 1.0 to 1.3 ran
# at 1.125 GHz under release 1.3's bounds, 2.0 and 2.1 at 1.25 GHz under their own
EARLIER_RELEASES = {"1.0": ("1.3", 0.889), "1.1": ("1.3", 0.889), "1.2": ("1.3", 0.889),
                    "1.3": ("1.3", 0.889), "2.0": ("2.0", 0.8), "2.1": ("2.1", 0.8)}


class Failed(Exception):
    pass


def printed_figures(log):
    figures = {}
    for line in log.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    return figures


def bench_test(log):
    match = re.search(r"^vpu_tb: test=(\S+)", log.read_text(), re.MULTILINE)
    if match is None:
        raise Failed(f"{log}: the bench did not print its test")
    return match.group(1)


def bench_period(log):
    match = re.search(r"^vpu_tb: test=\S+ .*\bclk=(\S+) ns", log.read_text(), re.MULTILINE)
    if match is None:
        raise Failed(f"{log}: the bench did not print its clock period")
    return float(match.group(1))


def static_probability(path, name):
    if not path.is_file():
        raise Failed(f"{path} is missing")
    quoted = name.replace("[", "\\[").replace("]", "\\]")
    match = re.search(rf'^set "::so::activity\({re.escape(quoted)}\)" \{{\S+ (\S+)\}}$', path.read_text(), re.MULTILINE)
    if match is None:
        raise Failed(f"{path}: no activity on {name}")
    return float(match.group(1))


def check_window(run, level, window, length_ns, period_ns):
    log = run / "activity" / "run.log"
    if not log.is_file():
        raise Failed(f"{log} is missing, so the window can't be confirmed")
    test = bench_test(log)
    if test != WINDOW_TESTS[window]:
        raise Failed(f"{log}: the {window} window needs test={WINDOW_TESTS[window]}, the run is test={test}")
    clock = bench_period(log)
    if abs(clock - period_ns) > 0.005 * period_ns:
        raise Failed(f"{log}: the bench ran clk at {clock:.3f} ns, and this table is for {period_ns:.3f} ns")
    printed = printed_figures(log)

    if window == "mbist":
        if "mbist_cycles" not in printed:
            raise Failed(f"{log}: no FIGURE mbist_cycles")
        expected = printed["mbist_cycles"] * period_ns
        if abs(length_ns - expected) > 0.01 * expected:
            raise Failed(f"{run}: workload_ns is {length_ns:.1f}, the March C- run is {printed['mbist_cycles']:.0f} "
                         f"cycles or {expected:.1f} ns")
        share = static_probability(run / "activity" / "activity.tcl", BIST_MODE_PINS[level])
        if share < BIST_MODE_SHARE:
            raise Failed(f"{run}: {BIST_MODE_PINS[level]} is high over {100 * share:.1f}% of the window, "
                         f"so it is not the March C- run")
        return

    start_name, end_name = WINDOW_FIGURES[window]
    for name in (start_name, end_name, "power_from_ns", "power_to_ns"):
        if name not in printed:
            raise Failed(f"{log}: no FIGURE {name}")
    if printed["power_from_ns"] != printed[start_name] or printed["power_to_ns"] != printed[end_name]:
        raise Failed(f"{log}: the power window is not the {window} window")
    expected = printed[end_name] - printed[start_name]
    if abs(length_ns - expected) > 0.01 * expected:
        raise Failed(f"{run}: workload_ns is {length_ns:.1f}, the {window} window is {expected:.1f} ns")


def read_run(folder, level, window, period_ns):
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
    check_window(run, level, window, figures["workload"], period_ns)
    figures["run"] = str(run)
    return figures


def count_instances(folder, window, cell):
    table = folder / f"vpu_top-{window}" / "power" / "instances.tsv"
    if not table.is_file():
        raise Failed(f"{table} is missing")
    with table.open() as handle:
        count = sum(1 for row in csv.DictReader(handle, delimiter="\t") if row["cell"] == cell)
    if count == 0:
        raise Failed(f"{table}: no instance of {cell}")
    return count


def folder_period(folder):
    log = folder / "vpu_top-workload" / "activity" / "run.log"
    if not log.is_file():
        raise Failed(f"{log} is missing, so the clock period of {folder} is not known")
    return bench_period(log)


def ntt_cycles(folder):
    log = folder / "vpu_top-workload" / "activity" / "run.log"
    if not log.is_file():
        raise Failed(f"{log} is missing")
    cycles = printed_figures(log).get("ntt_forward_cycles")
    if cycles is None:
        raise Failed(f"{log}: no FIGURE ntt_forward_cycles")
    return cycles


def unit_figures(folder, period_ns):
    rows = {}
    for window in WINDOWS:
        runs = {level: read_run(folder, level, window, period_ns) for level in LEVELS}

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


def print_table(folder, rows, period_ns, cycles):
    print(f"Power in mW, typical corner, clk at {period_ns:.3f} ns, from {folder}")
    print("SRAM figures rest on the macros' typical-only Liberty and are estimates.")
    print("Leakage is a share of the total, which counts it already.")
    header = (f"{'window':<9} {'level':<20} {'total':>8} {'SRAM':>8} {'logic':>8} {'clock':>8} "
              f"{'sequential':>11} {'combinational':>14} {'leakage':>8}")
    print(header)
    print("-" * len(header))
    for window in WINDOWS:
        runs, counts, unit = rows[window]
        for label, figures in [(LABELS[level], runs[level]) for level in LEVELS] + [("whole unit", unit)]:
            logic = figures["power"] - figures["macro"]
            print(f"{window:<9} {label:<20} {figures['power']:8.2f} {figures['macro']:8.2f} {logic:8.2f} "
                  f"{figures['clock']:8.2f} {figures['sequential']:11.2f} {figures['combinational']:14.2f} "
                  f"{figures['leakage']:8.3f}")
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

    power = rows["workload"][2]["power"]
    frequency = 1.0 / period_ns
    print(f"Energy per operation at {frequency:.3f} GHz, an average-power estimate from the unit's "
          f"{power:.2f} mW over the workload")
    print(f"  forward NTT, {cycles:.0f} cycles x {period_ns:.3f} ns: {power * cycles * period_ns / 1000.0:8.1f} nJ")
    print(f"  MAC, one coefficient at {MAC_COEFFICIENTS_PER_CYCLE} per cycle: "
          f"{power * period_ns / MAC_COEFFICIENTS_PER_CYCLE:8.2f} pJ")
    print()


def print_change(first, second, before, after):
    print(f"Unit power in mW, {second} (after) against {first} (before)")
    header = f"{'window':<9} {'figure':<14} {'before':>9} {'after':>9} {'change':>8}"
    print(header)
    print("-" * len(header))
    for window in WINDOWS:
        old_unit = before[window][2]
        new_unit = after[window][2]
        names = [("total", "power"), ("SRAM", "macro"), ("logic", None), ("clock", "clock"),
                 ("sequential", "sequential"), ("combinational", "combinational"), ("leakage", "leakage")]
        for name, part in names:
            if part is None:
                old = old_unit["power"] - old_unit["macro"]
                new = new_unit["power"] - new_unit["macro"]
            else:
                old = old_unit[part]
                new = new_unit[part]
            change = f"{100.0 * (new - old) / old:+7.1f}%" if old else "     n/a"
            print(f"{window:<9} {name:<14} {old:9.2f} {new:9.2f} {change:>8}")
    print()


def judge_bounds(folder, rows, skipped_for):
    if skipped_for is None:
        release = RELEASE
        print(f"Release {release} bounds on {folder}")
    else:
        release = EARLIER_RELEASES[skipped_for][0]
        print(f"Release {release} bounds on {folder}: NOT APPLIED, since these runs restate release {skipped_for}")
    over = []
    for window, part, bound in BOUNDS[release]:
        what = WHAT[window]
        value = rows[window][2][part]
        verdict = "PASS" if value <= bound else "FAIL"
        if skipped_for is not None:
            verdict = "over" if value > bound else "under"
        elif value > bound:
            over.append(f"{what} is {value:.2f} mW, the bound is {bound:.1f} mW")
        print(f"  {what:<40} {value:8.2f} mW, at most {bound:6.1f} mW  {verdict}")
    print()
    return over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--no-bounds", metavar="RELEASE",
                        help=f"restate an earlier release (1.0 to 1.3 at 0.889 ns, 2.0 and 2.1 at 0.8 ns) without the "
                             f"release {RELEASE} bounds")
    options = parser.parse_args()
    skipped_for = options.no_bounds
    if skipped_for is not None and skipped_for not in EARLIER_RELEASES:
        print(f"power_table: FAIL: --no-bounds names an earlier release than {RELEASE} (1.0 to 1.3, 2.0 or 2.1), "
              f"not {skipped_for}", file=sys.stderr)
        return 1
    last_period = CLOCK_PERIOD_NS if skipped_for is None else EARLIER_RELEASES[skipped_for][1]
    try:
        periods = [folder_period(folder) for folder in options.folders[:-1]] + [last_period]
        tables = [unit_figures(folder, period) for folder, period in zip(options.folders, periods)]
        cycles = [ntt_cycles(folder) for folder in options.folders]
    except Failed as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        return 1
    for folder, rows, period, count in zip(options.folders, tables, periods, cycles):
        print_table(folder, rows, period, count)
    if len(tables) == 2:
        print_change(options.folders[0], options.folders[1], tables[0], tables[1])
    over = judge_bounds(options.folders[-1], tables[-1], skipped_for)
    if over:
        for line in over:
            print(f"power_table: FAIL: {line}", file=sys.stderr)
        return 1
    if skipped_for is not None:
        print(f"power_table: bounds skipped for release {skipped_for}")
    else:
        print("power_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
