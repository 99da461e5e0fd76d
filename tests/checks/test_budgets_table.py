"""The budgets table against the input and output delays that each level's SDC sets in each mode."""

import copy
import csv
import os
import pathlib
import re
import tkinter

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "flow" / "constraints" / "budgets.csv"
LEVELS = ["vpu_lane_group", "vpu_permute", "vpu_top"]
MODES = ["func", "mbist", "shift"]
COLUMNS = ["level", "ports", "direction", "mode", "min_ps", "max_ps", "clock", "reason"]

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")

# Commands of the SDC that set nothing the table holds
IGNORED = ["set_cmd_units", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
           "set_timing_derate", "get_lib_cells", "set_max_delay", "set_false_path"]


def read_ports(level):
    """{bit name: direction} of a level's RTL port list."""
    text = (ROOT / "rtl" / f"{level}.sv").read_text()
    header = text[text.index(f"module {level}"):]
    header = header[:header.index(");")]
    ports = {}
    for line in header.splitlines():
        if not re.match(r"^\s*(input|output)\b", line):
            continue
        match = PORT.match(line)
        assert match, f"{level}: cannot read the port line '{line.strip()}'"
        direction, msb, lsb, name, _ = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
    return ports


def glob(pattern):
    """An SDC name pattern: * and ? are wildcards, brackets are literal, and NAME[HIGH:LOW] is a bit range."""
    ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", pattern)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        bits = "|".join(str(bit) for bit in range(min(high, low), max(high, low) + 1))
        return re.compile(re.escape(name) + rf"\[({bits})\]")
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def select(ports, patterns, direction=None):
    chosen = []
    for pattern in patterns:
        regex = glob(pattern)
        chosen += [name for name, way in ports.items()
                   if regex.fullmatch(name) and direction in (None, way) and name not in chosen]
    return chosen


def sdc_delays(level, mode, ports):
    """{(port, direction, side): (value in ps, clock)} as the level's SDC sets them in the mode."""
    tcl = tkinter.Tcl()
    delays = {}
    clocks = {}

    def flatten(word):
        names = []
        for element in tcl.splitlist(word):
            inner = tcl.splitlist(element)
            names += [element] if len(inner) == 1 and inner[0] == element else flatten(element)
        return names

    def get_ports(*words):
        words = list(words)
        direction = None
        if "-filter" in words:
            at = words.index("-filter")
            match = re.fullmatch(r"\s*direction\s*==\s*(input|output)\s*", words[at + 1])
            assert match, f"{level}: unknown filter '{words[at + 1]}'"
            direction = match.group(1)
            del words[at:at + 2]
        assert len(words) == 1, f"{level}: get_ports {words}"
        return tuple(select(ports, tcl.splitlist(words[0]), direction))

    def all_ports(direction, *words):
        names = [name for name, way in ports.items() if way == direction]
        if "-no_clocks" in words:
            names = [name for name in names if name not in clocks.values()]
        return tuple(names)

    def create_clock(*words):
        words = list(words)
        name = words[words.index("-name") + 1]
        clocks[name] = flatten(words[-1])[0]

    def delay(direction):
        def record(*words):
            words = list(words)
            clock = None
            sides = ["min", "max"]
            values = []
            index = 0
            while index < len(words) - 1:
                word = words[index]
                if word == "-clock":
                    clock = words[index + 1]
                    index += 1
                elif word in ("-min", "-max"):
                    sides = [word[1:]]
                elif word == "-add_delay":
                    pass
                else:
                    values.append(float(word))
                index += 1
            assert len(values) == 1 and clock in clocks, f"{level}: cannot read set_{direction}_delay {words}"
            for port in flatten(words[-1]):
                for side in sides:
                    delays[(port, direction, side)] = (values[0], clock)
        return record

    def source(path):
        assert path == "/opt/signoff/sdc.tcl", f"{level}: sources {path}"

    tcl.eval("rename unknown {}")
    for name in IGNORED:
        tcl.createcommand(name, lambda *words: "")
    tcl.createcommand("get_ports", get_ports)
    tcl.createcommand("all_inputs", lambda *words: all_ports("input", *words))
    tcl.createcommand("all_outputs", lambda *words: all_ports("output", *words))
    tcl.createcommand("all_clocks", lambda *words: tuple(clocks))
    tcl.createcommand("get_clocks", lambda pattern: tuple(name for name in clocks if glob(pattern).fullmatch(name)))
    tcl.createcommand("create_clock", create_clock)
    tcl.createcommand("at_mean_arrival", lambda clock: ("-clock", clock))
    tcl.createcommand("set_input_delay", delay("input"))
    tcl.createcommand("set_output_delay", delay("output"))
    tcl.createcommand("source", source)
    tcl.eval("array unset ::env TIMING_VIEW")
    tcl.eval(f"set ::env(SIGNOFF_MODE) {mode}")
    tcl.eval((ROOT / "flow" / "constraints" / f"{level}.sdc").read_text())
    return delays


def read_table(path=TABLE):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        assert reader.fieldnames == COLUMNS, f"columns {reader.fieldnames}"
        return list(reader)


def disagreements(rows, level, mode, ports, delays):
    """Every place where the table and the SDC differ, for one level and mode."""
    found = []
    covered = {}
    for row in rows:
        if row["level"] != level or row["mode"] != mode:
            continue
        direction = row["direction"]
        patterns = row["ports"].split()
        chosen = select(ports, patterns, direction)
        if not chosen:
            found.append(f"{level} {mode}: '{row['ports']}' ({direction}) matches no port")
        for port in chosen:
            if (port, direction) in covered:
                found.append(f"{level} {mode}: {port} is in two rows")
            covered[(port, direction)] = row
            for side in ["min", "max"]:
                want = (float(row[f"{side}_ps"]), row["clock"])
                have = delays.get((port, direction, side))
                if have != want:
                    found.append(f"{level} {mode}: {port} {direction} -{side} is {have} in the SDC and {want} in the table")
    for port, direction, side in delays:
        if (port, direction) not in covered:
            found.append(f"{level} {mode}: {port} has an {direction} delay in the SDC and no row in the table")
    return found


@pytest.fixture(scope="module")
def timed():
    # The interpreter's env array is the process environment
    saved = {name: os.environ.get(name) for name in ["SIGNOFF_MODE", "TIMING_VIEW"]}
    result = {}
    for level in LEVELS:
        ports = read_ports(level)
        for mode in MODES:
            result[(level, mode)] = (ports, sdc_delays(level, mode, ports))
    for name, value in saved.items():
        if value is None:
            os.environ.pop(name, None)
        else:
            os.environ[name] = value
    return result


# Agreement

@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("level", LEVELS)
def test_table_matches_sdc(timed, level, mode):
    ports, delays = timed[(level, mode)]
    assert delays, f"{level} {mode}: the SDC sets no port delay"
    assert disagreements(read_table(), level, mode, ports, delays) == []


def test_every_row_has_a_known_level_mode_and_clock():
    for row in read_table():
        assert row["level"] in LEVELS and row["mode"] in MODES and row["direction"] in ("input", "output"), row
        assert row["clock"] in ("clk", "hclk") and row["reason"].strip(), row


# Bad tables

def test_wrong_value_is_caught(timed):
    rows = read_table()
    wrong = copy.deepcopy(rows)
    row = next(row for row in wrong if row["level"] == "vpu_lane_group" and row["ports"] == "xfer_in_*")
    row["max_ps"] = "310"
    ports, delays = timed[("vpu_lane_group", row["mode"])]
    found = disagreements(wrong, "vpu_lane_group", row["mode"], ports, delays)
    assert found and all("xfer_in_data" in line and "-max" in line for line in found)


def test_wrong_clock_and_missing_row_are_caught(timed):
    rows = read_table()
    wrong = copy.deepcopy(rows)
    row = next(row for row in wrong if row["level"] == "vpu_top" and row["ports"] == "scan_in[48]"
               and row["mode"] == "func")
    row["clock"] = "clk"
    wrong = [other for other in wrong if not (other["level"] == "vpu_top" and other["mode"] == "func"
                                               and other["ports"].startswith("hreadyout"))]
    ports, delays = timed[("vpu_top", "func")]
    found = disagreements(wrong, "vpu_top", "func", ports, delays)
    assert any("scan_in[48]" in line for line in found)
    assert any("hrdata[0] has an output delay" in line for line in found)
