#!/usr/bin/env python3
"""Setup and hold of scan_en at the shift clock, at every clock gate's and scan flop's select pin.

    python3 scripts/scan_en_timing.py build --out build/checks/scan_en
"""

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import pathlib
import re
import sys
import textwrap
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import Failed, merge, run, stamps  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
THREADS = 4
SESSIONS = 2
CORNERS = ("ss", "ff")
KINDS = {"gate": "clock gate SE", "flop": "scan flop SE"}
SEQ_LIB = "asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"
ICG_WHEN = re.compile(r'(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
LINE = re.compile(r"^Scan enable (budget|pins|unreached|group|one-sided|annotation|unannotated|done): (.*)$")
FIELD = re.compile(r"^(\w+)=(\S+)$")
NUMBERS = ("period", "setup_slack", "setup_port", "setup_latency", "setup_library", "hold_slack", "hold_port",
           "hold_latency", "hold_library", "arrival_min", "arrival_max", "min", "max")
KEYS = {
    "budget": {"clock", "min", "max", "reference"},
    "pins": {"level", "kind", "found", "unreached"},
    "unreached": {"level", "kind", "pin", "value"},
    "one-sided": {"level", "kind", "clock"},
    "group": {"level", "kind", "clock", "setup_pins", "hold_pins", *[f"{check}_{name}" for check in ("setup", "hold")
              for name in ("slack", "endpoint", "port", "latency", "library")], "period", "arrival_min", "arrival_max"},
    "annotation": {"bare", "partial"},
}


def sequential_views(out, platform):
    """The kit's sequential views with the state condition taken off each clock gate's falling arc.

    The stock views give CLK to GCLK of an ICG once under the condition ENA + !ENA * SE and once
    without. Where SE is held at 1 the timer keeps the conditional arc, which only falls, and drops
    the plain one with GCLK's rising edge, so every register behind the gate goes unclocked. The
    sign-off runs' own copies of these views differ from the kit's in the same lines."""
    folder = out / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        for vt in ("RVT", "LVT", "SLVT"):
            name = SEQ_LIB.format(vt=vt, tag=corner.upper())
            source = platform / "lib" / "NLDM" / name
            if not source.is_file():
                raise Failed(f"{source} does not exist")
            text = source.read_text()
            gates = len(re.findall(r"^\s*cell \(ICG", text, re.M))
            text, taken = ICG_WHEN.subn(r"\1", text)
            if not gates or taken != gates:
                raise Failed(f"{source}: took the condition off {taken} clock gate arcs, for {gates} gates")
            (folder / name).write_text(text)
    return folder


def timing_ports(path):
    """[[timing.port]] entries of a configuration and the files that it includes, in order."""
    if not path.is_file():
        raise Failed(f"{path} does not exist")
    settings = tomllib.loads(path.read_text())
    included = settings.get("include", [])
    ports = []
    for name in [included] if isinstance(included, str) else included:
        ports += timing_ports(ROOT / name)
    return ports + settings.get("timing", {}).get("port", [])


def partition_budget(level):
    """scan_en's shift budget of a partition in ps, from its sign-off configuration."""
    path = ROOT / "signoff" / f"{level}.toml"
    for port in timing_ports(path):
        if "shift" not in port.get("modes", ["shift"]) or "input_ns" not in port:
            continue
        if any(fnmatch.fnmatchcase("scan_en", name) for name in port["name"]):
            low, high = port["input_ns"]
            return round(low * 1000, 1), round(high * 1000, 1)
    raise Failed(f"{path} gives scan_en no input budget in shift")


def parse(text, log, levels):
    """Budget, pin counts and groups of one session, or the reason it measured nothing."""
    result = {"budget": None, "groups": [], "annotation": None, "done": False}
    found = set()
    problems = []
    for line in text.splitlines():
        if not line.startswith("Scan enable"):
            continue
        match = LINE.match(line)
        if not match:
            raise Failed(f"unparsed line in {log}: {line}")
        kind, rest = match.groups()
        if kind == "done":
            result["done"] = True
            continue
        if kind == "unannotated":
            continue
        pairs = [FIELD.match(word) for word in rest.split()]
        fields = dict(pair.groups() for pair in pairs if pair)
        if None in pairs or set(fields) != KEYS[kind]:
            raise Failed(f"unparsed line in {log}: {line}")
        try:
            fields.update({key: float(value) for key, value in fields.items() if key in NUMBERS})
        except ValueError:
            raise Failed(f"unparsed line in {log}: {line}")
        if kind == "budget":
            result["budget"] = {**fields, "min": fields["min"] + 0.0, "max": fields["max"] + 0.0}
        elif kind == "pins":
            found.add((fields["level"], fields["kind"]))
            if fields["unreached"] != "0":
                problems.append(f"{fields['unreached']} of {fields['found']} {KINDS[fields['kind']]} pins of "
                                f"{fields['level']} have no timed path from scan_en")
        elif kind == "unreached":
            constant = f" (constant {fields['value']})" if fields["value"] in ("0", "1") else ""
            problems.append(f"no path to {fields['pin']}{constant}")
        elif kind == "one-sided":
            problems.append(f"{KINDS[fields['kind']]} pins of {fields['level']} on {fields['clock']} have setup or "
                            "hold paths only")
        elif kind == "group":
            result["groups"].append(fields)
        elif kind == "annotation":
            result["annotation"] = fields
            if fields["bare"] != "0" or fields["partial"] != "0":
                problems.append(f"{fields['bare']} loaded drivers without parasitics and {fields['partial']} "
                                "partly annotated")
    if not result["done"]:
        raise Failed(f"the session stopped before its end, see {log}")
    if result["budget"] is None or result["annotation"] is None:
        raise Failed(f"no budget or annotation line in {log}")
    for level in levels:
        for kind in KINDS:
            if (level, kind) not in found:
                problems.append(f"{level} has no {KINDS[kind]} pin")
    if problems:
        raise Failed("; ".join(problems[:12]))
    return result


def derive(group, budget):
    """What the worst paths of a group ask of scan_en, in ps."""
    setup = group["setup_slack"]
    hold = group["hold_slack"]
    return {
        "hold_miss": max(0.0, -hold),
        "earliest_switch": group["hold_port"] - hold,
        "settle_before_edge": group["period"] - group["setup_port"] - setup,
        "min_delay_needed": budget["min"] - hold,
        "max_delay_allowed": budget["max"] + setup,
    }


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="folder with LEVEL/final.v and LEVEL/final.spef for every level")
    parser.add_argument("--top", default="vpu_top")
    parser.add_argument("--part", action="append", default=None, help="default vpu_lane_group and vpu_permute")
    parser.add_argument("--out", required=True)
    parser.add_argument("--free-test-mode", action="store_true",
                        help="leave test_mode free instead of at 1, for gates that take scan_en through an OR "
                             "with test_mode")
    args = parser.parse_args()
    parts = args.part or ["vpu_lane_group", "vpu_permute"]
    layout = pathlib.Path(args.layout).resolve()
    out = pathlib.Path(args.out).resolve()
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    started = time.monotonic()

    try:
        # Inputs of every level
        netlists = {}
        spefs = {}
        sdcs = {}
        for level in [*parts, args.top]:
            netlists[level] = layout / level / "final.v"
            spefs[level] = layout / level / "final.spef"
            sdcs[level] = ROOT / "flow" / "constraints" / f"{level}.sdc"
            for path in (netlists[level], spefs[level], sdcs[level]):
                if not path.is_file():
                    raise Failed(f"{path} does not exist")
        expected = {level: partition_budget(level) for level in parts}
        inputs = [*netlists.values(), *spefs.values(), *sdcs.values()]
        before = stamps(inputs)

        out.mkdir(parents=True, exist_ok=True)
        seq_dir = sequential_views(out, platform)

        # One network a net across the partition pins
        flat = out / "flat"
        flat.mkdir(exist_ok=True)
        summary = merge(args.top, {level: spefs[level] for level in [args.top, *parts]}, [], flat / "flat.spef", flat)
        if summary["counts"]["lacking a side"]:
            raise Failed(f"{summary['counts']['lacking a side']} nets across partition pins lack a side in the "
                         f"merged SPEF, see {flat / 'flat_spef.json'}")
        instances = {}
        for instance, level in summary["instances"].items():
            instances.setdefault(level, []).append(instance)

        # Sessions: each partition alone and the unit flat, at each corner
        sessions = {}
        for corner in CORNERS:
            sessions[f"flat_{corner}"] = {
                "LEVEL": args.top, "CORNER": corner, "SDC_FILE": str(sdcs[args.top]),
                "NETLISTS": " ".join(str(netlists[level]) for level in [*parts, args.top]),
                "SPEF_FILE": str(flat / "flat.spef"),
                "INSTANCES": " ".join(f"{level} {{{' '.join(sorted(names))}}}"
                                      for level, names in sorted(instances.items()))}
        for corner in CORNERS:
            for level in parts:
                sessions[f"{level}_{corner}"] = {
                    "LEVEL": level, "CORNER": corner, "SDC_FILE": str(sdcs[level]), "NETLISTS": str(netlists[level]),
                    "SPEF_FILE": str(spefs[level]), "INSTANCES": ""}
        common = {"REPORT_DIR": str(out), "PLATFORM_DIR": str(platform), "SEQ_LIB_DIR": str(seq_dir),
                  "FREE_TEST_MODE": "1" if args.free_test_mode else "0"}
        threads = str(max(1, THREADS // SESSIONS))
        pool = concurrent.futures.ThreadPoolExecutor(SESSIONS)
        try:
            runs = {}
            for name, env in sessions.items():
                runs[name] = pool.submit(run, ["sta", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                               str(ROOT / "scripts" / "scan_en_timing.tcl")],
                                         {**common, **env, "RUN": name}, out / f"{name}.log")
            results = {}
            for name, job in runs.items():
                levels = [args.top, *parts] if name.startswith("flat_") else [sessions[name]["LEVEL"]]
                try:
                    results[name] = parse(job.result(), out / f"{name}.log", levels)
                except Failed as error:
                    raise Failed(f"{name}: {error}")
        finally:
            pool.shutdown(cancel_futures=True)

        # Partition budgets as the sign-off configuration gives them
        for name, result in results.items():
            level = sessions[name]["LEVEL"]
            budget = result["budget"]
            if level in expected and (abs(budget["min"] - expected[level][0]) > 0.1
                                      or abs(budget["max"] - expected[level][1]) > 0.1):
                raise Failed(f"{name}: scan_en is timed at [{budget['min']}, {budget['max']}] ps, the sign-off "
                             f"configuration of {level} gives [{expected[level][0]}, {expected[level][1]}] ps")

        changed = [str(path) for path, stamp in stamps(inputs).items() if before[path] != stamp]
        if changed:
            raise Failed(f"{', '.join(changed)} changed during the run")
    except Failed as error:
        print(f"Scan enable timing: FAIL, {error}")
        return 1

    # The figures are a record, so a negative slack never fails the run
    seconds = time.monotonic() - started
    rows = grouped(results)
    write_csv(out / "scan_en_timing.csv", rows)
    found = windows(rows)
    write_report(out / "scan_en_timing.txt", rows, found, args, layout, seconds)

    # Printed summary: every level's gates and flops, then the window over both corners
    lines = {}
    for row in rows:
        key = (row["run"], row["corner"], row["level"])
        name = f"{row['kind']}s" if row["kind"] == "gate" else f"flops on {row['clock']}"
        lines.setdefault(key, []).append(f"{name} setup {row['setup_slack']:.1f} hold {row['hold_slack']:.1f}")
    for (run_kind, corner, level), parts_of_line in lines.items():
        print(f"Scan enable timing {run_kind} {corner} {level}: {', '.join(parts_of_line)} ps")
    for window in found:
        if window["corner"] == "SS and FF":
            print(f"Scan enable timing: {window_line(window)}")
    print(f"Scan enable timing: report {out / 'scan_en_timing.txt'}, {len(results)} sessions in {seconds:.0f} s")
    return 0


def grouped(results):
    rows = []
    for name, result in results.items():
        run_kind, corner = name.rsplit("_", 1)
        for group in result["groups"]:
            rows.append({"run": "flat" if run_kind == "flat" else "alone", "corner": corner.upper(),
                         "budget": result["budget"], **group, **derive(group, result["budget"])})
    rows.sort(key=lambda row: (row["run"] != "alone", row["corner"] != "SS", row["level"], row["kind"], row["clock"]))
    return rows


def write_csv(path, rows):
    columns = ["run", "corner", "level", "kind", "clock", "setup_pins", "setup_slack", "setup_endpoint", "hold_slack",
               "hold_endpoint", "arrival_min", "arrival_max", "hold_miss", "earliest_switch", "settle_before_edge"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([column if column in ("run", "corner", "level", "kind", "clock", "setup_endpoint",
                                              "hold_endpoint") else
                         "pins" if column == "setup_pins" else f"{column}_ps" for column in columns])
        for row in rows:
            writer.writerow([f"{row[column]:.1f}" if isinstance(row[column], float) else row[column]
                             for column in columns])


def windows(rows):
    """The window that scan_en must keep at a pin, over every group that it reaches there."""
    found = []
    for run_kind in ("alone", "flat"):
        chosen = [row for row in rows if row["run"] == run_kind]
        places = sorted({row["level"] for row in chosen}) if run_kind == "alone" else ["unit"]
        for corner in ("SS", "FF", "SS and FF"):
            for place in places:
                for clock in sorted({row["clock"] for row in chosen}):
                    group = [row for row in chosen if row["clock"] == clock and place in (row["level"], "unit")
                             and row["corner"] in corner]
                    if not group:
                        continue
                    found.append({
                        "run": run_kind, "corner": corner, "place": place, "clock": clock,
                        "budget": group[0]["budget"],
                        "hold_miss": max(row["hold_miss"] for row in group),
                        "earliest_switch": max(row["earliest_switch"] for row in group),
                        "settle_before_edge": max(row["settle_before_edge"] for row in group),
                        "min_delay_needed": max(row["min_delay_needed"] for row in group),
                        "max_delay_allowed": min(row["max_delay_allowed"] for row in group)})
    return found


def window_line(window):
    where = "the unit's pin" if window["place"] == "unit" else f"the pin of {window['place']}"
    budget = window["budget"]["min"]
    verdict = (f"misses hold by {window['hold_miss']:.1f} ps at the {budget:.0f} ps minimum" if window["hold_miss"]
               else f"meets hold at the {budget:.0f} ps minimum")
    return (f"{window['run']} {window['corner']}, scan_en at {where} on {window['clock']}: {verdict}. It must "
            f"switch no earlier than {window['earliest_switch']:.1f} ps after the rising edge of {window['clock']} "
            f"at that pin and settle {window['settle_before_edge']:.1f} ps before the next one (input delay from "
            f"the mean clock arrival at least {window['min_delay_needed']:.1f} ps and at most "
            f"{window['max_delay_allowed']:.1f} ps).")


def write_report(path, rows, found, args, layout, seconds):
    header = ["run", "corner", "level", "select pins", "clock", "pins", "setup", "hold", "arrival min",
              "arrival max", "hold miss", "switch after", "settle before"]
    body = [[row["run"], row["corner"], row["level"], KINDS[row["kind"]], row["clock"], int(row["setup_pins"]),
             f"{row['setup_slack']:.1f}", f"{row['hold_slack']:.1f}", f"{row['arrival_min']:.1f}",
             f"{row['arrival_max']:.1f}", f"{row['hold_miss']:.1f}", f"{row['earliest_switch']:.1f}",
             f"{row['settle_before_edge']:.1f}"] for row in rows]
    ends = [[row["run"], row["corner"], row["level"], row["kind"], row["clock"], row["setup_endpoint"],
             f"{row['setup_latency']:.1f}", row["hold_endpoint"], f"{row['hold_latency']:.1f}"] for row in rows]
    budgets = sorted({(row["run"], row["level"] if row["run"] == "alone" else "unit", row["corner"],
                       row["budget"]["clock"], row["budget"]["min"], row["budget"]["max"],
                       row["budget"]["reference"]) for row in rows})
    test_mode = "left free (--free-test-mode)" if args.free_test_mode else "held at 1"
    intro = textwrap.fill(
        f"Each partition alone and the unit flat, at SS and FF, one corner a session, with the routed SPEF of "
        f"every level and the shift constraints of flow/constraints, with scan_en free and test_mode {test_mode}. "
        f"Times are in ps. Arrivals and switch times count from the rising edge of the clock at the pin of the "
        f"partition (alone) or of the unit (flat), and input delays from each corner's own mean clock arrival. "
        f"On a clock gate the slacks are its latch's setup and hold against the gate's CLK pin.", 100)
    text = f"""scan_en timing at the shift clock

Layouts: {layout}
Written by scripts/scan_en_timing.py in {seconds:.0f} s.

{intro}

Budgets (input delay of scan_en from the mean clock arrival)

{table([list(entry) for entry in budgets], ["run", "level", "corner", "clock", "min", "max", "reference register"])}

Worst slack and arrival range by group

{table(body, header)}

Worst endpoints and the clock latency at each

{table(ends, ["run", "corner", "level", "kind", "clock", "setup endpoint", "clock", "hold endpoint", "clock"])}

What scan_en must do

""" + "\n".join(textwrap.fill(window_line(window), 100, initial_indent="* ", subsequent_indent="  ")
              for window in found) + """

The worst paths are written out in full in RUN.LEVEL.KIND.CLOCK.txt beside this report, and
each session's log is RUN.log.
"""
    path.write_text(text)


if __name__ == "__main__":
    sys.exit(main())
