#!/usr/bin/env python3
"""Access duty and SRAM power of every macro in the partitions, from the sign-off power runs.

    python3 scripts/macro_duty.py FOLDER [--window workload]
"""

import argparse
import csv
import json
import pathlib
import re
import sys

PARTITIONS = {"vpu_lane_group": 4, "vpu_permute": 1}
CLOCK = "clk"
CLOCK_PIN = "clk"
ENABLE_PIN = "ce_in"

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENERGY_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9}
VOLT_SCALE = {"mV": 1e-3, "V": 1.0}
POWER_SCALE = {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


class Failed(Exception):
    pass


def read_activity(path):
    if not path.is_file():
        raise Failed(f"{path} is missing")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue

        # The loop that applies the table to the pins ends the file
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        if match is None:
            raise Failed(f"{path}:{number}: unparsed line: {line[:80]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def block(text, head, path):
    """Body of the first Liberty group HEAD(...) { ... } in TEXT."""
    match = re.search(head + r"\s*\([^)]*\)\s*\{", text)
    if match is None:
        raise Failed(f"{path}: no group {head.replace(chr(92), '')}")
    depth = 1
    for index in range(match.end(), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise Failed(f"{path}: group {head} is not closed")


def table_mean(body, group, path):
    values = re.search(r"values\s*\(\s*\"([^\"]+)\"", block(body, group, path))
    if values is None:
        raise Failed(f"{path}: {group} of pin {CLOCK_PIN} has no values")
    numbers = [float(value) for value in values.group(1).split(",")]
    return sum(numbers) / len(numbers)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    cell_match = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if cell_match is None:
        raise Failed(f"{path}: no cell")
    cell = block(text, r"\bcell", path)

    # Internal energy is in voltage_unit x capacitive_load_unit
    volt = re.search(r'voltage_unit\s*:\s*"1(mV|V)"', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*([fpn])f\s*\)", text)
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1(nW|uW|mW|W)"', text)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", cell)
    if volt is None or load is None or leakage_unit is None or leakage is None:
        raise Failed(f"{path}: no voltage_unit, capacitive_load_unit, leakage_power_unit or cell_leakage_power")
    energy_scale = VOLT_SCALE[volt.group(1)] * ENERGY_SCALE[load.group(1)]

    power = block(pin_body(cell, CLOCK_PIN, path), r"\binternal_power", path)
    return {
        "cell": cell_match.group(1),
        "rise_j": table_mean(power, r"\brise_power", path) * energy_scale,
        "fall_j": table_mean(power, r"\bfall_power", path) * energy_scale,
        "leakage_w": float(leakage.group(1)) * POWER_SCALE[leakage_unit.group(1)],
        "path": path,
    }


def pin_body(cell, pin, path):
    match = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{", cell)
    if match is None:
        raise Failed(f"{path}: no pin {pin}")
    return block(cell[match.start():], r"\bpin", path)


def read_instances(path):
    if not path.is_file():
        raise Failed(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise Failed(f"{path}: no instance table")
    return rows


def read_macro_added(run):
    report = run / "report.json"
    if not report.is_file():
        raise Failed(f"{report} is missing")
    figures = json.loads(report.read_text()).get("checks", {}).get("power", {}).get("figures", {})
    entry = figures.get("macro_power_mw")
    if entry is None or entry.get("value") is None:
        raise Failed(f"{report}: no figure macro_power_mw")
    return float(entry["value"])


def partition_duty(folder, partition, window):
    run = folder / f"{partition}-{window}"
    activity = read_activity(run / "activity" / "activity.tcl")
    libraries = sorted((run / "power").glob("macro*.lib"))
    if not libraries:
        raise Failed(f"{run / 'power'}: no macro*.lib")
    models = {model["cell"]: model for model in map(read_liberty, libraries)}
    if CLOCK not in activity:
        raise Failed(f"{run / 'activity' / 'activity.tcl'}: no activity on the clock port {CLOCK}")
    clock_density = activity[CLOCK][0]
    if clock_density <= 0:
        raise Failed(f"{run / 'activity' / 'activity.tcl'}: the clock port {CLOCK} does not toggle")

    macros = []
    for row in read_instances(run / "power" / "instances.tsv"):
        model = models.get(row["cell"])
        if model is None:
            continue
        pins = {}
        for pin in (ENABLE_PIN, CLOCK_PIN):
            name = f"{row['instance']}.{pin}"
            if name not in activity:
                raise Failed(f"{run / 'activity' / 'activity.tcl'}: no activity on {name}")
            pins[pin] = activity[name]
        edge_j = model["rise_j"] + model["fall_j"]
        duty = pins[ENABLE_PIN][1]
        macros.append({
            "instance": row["instance"],
            "cell": row["cell"],
            "duty": duty,
            "clocked": pins[CLOCK_PIN][0] / clock_density,
            # Each clock cycle that reaches the macro charges one rising and one falling edge
            "as_clocked_mw": 1e3 * (edge_j * pins[CLOCK_PIN][0] / 2 + model["leakage_w"]),
            "gated_mw": 1e3 * (edge_j * clock_density / 2 * duty + model["leakage_w"]),
            "measured_mw": 1e3 * float(row["total_w"]),
        })
    if not macros:
        raise Failed(f"{run / 'power' / 'instances.tsv'}: no instance of {', '.join(sorted(models))}")
    added = read_macro_added(run) - sum(macro["measured_mw"] for macro in macros)
    return run, models, clock_density, macros, added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--window", default="workload")
    options = parser.parse_args()
    try:
        partitions = {name: partition_duty(options.folder, name, options.window) for name in PARTITIONS}
    except Failed as error:
        print(f"macro_duty: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"SRAM access duty and power over the {options.window} window, from {options.folder}")
    print("duty: ce_in high; clocked: clk edges at the macro over those at the clock port; power in mW")
    header = (f"{'partition':<15} {'instance':<32} {'cell':<16} {'duty':>7} {'clocked':>8} "
              f"{'as clocked':>11} {'measured':>9} {'gated on ce_in':>15}")
    print(header)
    print("-" * len(header))
    unit = {"as_clocked_mw": 0.0, "measured_mw": 0.0, "gated_mw": 0.0, "added": 0.0}
    for name, (run, models, clock_density, macros, added) in partitions.items():
        sums = {key: sum(macro[key] for macro in macros) for key in ("as_clocked_mw", "measured_mw", "gated_mw")}
        for macro in macros:
            print(f"{name:<15} {macro['instance']:<32} {macro['cell']:<16} {100 * macro['duty']:6.1f}% "
                  f"{100 * macro['clocked']:7.1f}% {macro['as_clocked_mw']:11.3f} {macro['measured_mw']:9.3f} "
                  f"{macro['gated_mw']:15.3f}")
        print(f"{name:<15} {'sum of ' + str(len(macros)) + ' macros':<32} {'':<16} {'':>7} {'':>8} "
              f"{sums['as_clocked_mw']:11.3f} {sums['measured_mw']:9.3f} {sums['gated_mw']:15.3f}")
        for key in sums:
            unit[key] += PARTITIONS[name] * sums[key]
        unit["added"] += PARTITIONS[name] * added
    parts = " + ".join(f"{count} x {name}" for name, count in PARTITIONS.items())
    print(f"{'unit':<15} {parts:<49} {'':>7} {'':>8} {unit['as_clocked_mw']:11.3f} {unit['measured_mw']:9.3f} "
          f"{unit['gated_mw']:15.3f}")
    print()

    for name, (run, models, clock_density, macros, added) in partitions.items():
        for model in models.values():
            print(f"  {model['cell']}: {1e12 * model['rise_j']:.3f} pJ rising and {1e12 * model['fall_j']:.3f} pJ "
                  f"falling at {CLOCK_PIN}, {1e6 * model['leakage_w']:.1f} uW leakage ({model['path']})")
        print(f"  {name}: clock port {CLOCK} at {clock_density / 2e6:.1f} MHz; power.macro_mw adds "
              f"{added:.3f} mW to the partition's SRAM figure ({run / 'report.json'})")
    print(f"  unit SRAM with the power.macro_mw additions: measured {unit['measured_mw'] + unit['added']:.3f} mW, "
          f"gated on ce_in {unit['gated_mw'] + unit['added']:.3f} mW")
    print("  The predictions count the clock pin's energy and the leakage only. The signal pins' own energy and "
          "the output switching are in the measured figure alone.")
    print("  Every figure rests on the macros' typical-only Liberty and is an estimate.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
