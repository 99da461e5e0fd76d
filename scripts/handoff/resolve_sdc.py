#!/usr/bin/env python3
"""Self-contained SDC of one level and mode, from the constraints that write_sdc.tcl wrote back at each corner."""

import argparse
import csv
import fnmatch
import pathlib
import re
import sys
import tkinter

TAG = "\x01"
OBJECT_KINDS = ["ports", "pins", "clocks", "cells", "nets", "lib_cells", "lib_pins"]

CLOCKS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_clock_latency", "set_clock_transition"}
MODES = {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"}
ENVIRONMENT = {"set_driving_cell", "set_load", "set_input_transition", "set_fanout_load"}
DERATES = {"set_timing_derate"}
DELAYS = {"set_input_delay", "set_output_delay"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense",
              "set_data_check", "set_clock_gating_check"}
RULES = {"set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "set_max_area"}
PER_PORT = DELAYS | ENVIRONMENT
OBJECT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                  "-rise_through", "-fall_through", "-clock", "-group", "-source", "-master_clock"}
REASONED = MODES | EXCEPTIONS


class Failure(Exception):
    pass


def is_number(word):
    return re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", word) is not None


# Reading the timer's SDC

def read_commands(path):
    """Every command of a write_sdc file, as (name, [argument]); object queries come back tagged."""
    tcl = tkinter.Tcl()
    commands = []
    tcl.createcommand("record", lambda *words: commands.append((words[0], list(words[1:]))))
    for kind in OBJECT_KINDS:
        tcl.eval(f"proc get_{kind} {{args}} {{ lmap name [lindex $args end] {{ string cat \"{TAG}{kind}{TAG}\" $name }} }}")
    tcl.eval("rename unknown {}")
    tcl.eval("proc unknown {args} { record {*}$args }")
    tcl.eval(f"source {{{path}}}")
    return tcl, commands


def objects(tcl, word):
    """[(kind, name)] if the argument is a list of tagged objects, else None."""
    if TAG not in word:
        return None
    found = []
    for element in tcl.splitlist(word):
        if not element.startswith(TAG):
            raise Failure(f"cannot read the object list '{word}'")
        _, kind, name = element.split(TAG)
        found.append((kind, name))
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def buses(names, ports):
    """Names in natural order, with every bus whose bits are all present written as BUS[*]."""
    bits = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[\d+\]", port)
        bits.setdefault(match.group(1) if match else port, set()).add(port)
    chosen = set(names)
    written = []
    for name in sorted(chosen, key=natural):
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        if match and match.group(1) in bits and bits[match.group(1)] <= chosen and len(bits[match.group(1)]) > 1:
            pattern = match.group(1) + "[*]"
            if pattern not in written:
                written.append(pattern)
        else:
            written.append(name)
    return written


def render_objects(found, ports=()):
    kinds = [kind for kind, _ in found]
    if len(set(kinds)) == 1:
        names = [name for _, name in found]
        if kinds[0] == "ports" and ports:
            names = buses(names, ports)
        return f"[get_{kinds[0]} {{{' '.join(names)}}}]"
    return "[list " + " ".join(f"[get_{kind} {{{name}}}]" for kind, name in found) + "]"


def render(tcl, name, arguments, found=None, ports=(), width=100):
    """One command; found, if given, is an object list that follows the arguments."""
    words = [name]
    for argument in arguments:
        listed = objects(tcl, argument)
        if listed is not None:
            words.append(render_objects(listed))
        elif re.fullmatch(r"[-\w.]+", argument):
            words.append(argument)
        else:
            words.append("{" + argument + "}")
    if found is not None:
        words.append(render_objects(found, ports))
    line = " ".join(words)
    if len(line) <= width:
        return line

    # Long port lists go on continuation lines
    lines = []
    current = ""
    for token in line.split(" "):
        if current and len(current) + len(token) + 3 > width:
            lines.append(current + " \\")
            current = "    " + token
        else:
            current = f"{current} {token}" if current else token
    lines.append(current)
    return "\n".join(lines)


# Reasons in the committed SDC

def source_commands(path):
    """Commands of the committed SDC that can carry a reason, with the comment block right above each."""
    lines = pathlib.Path(path).read_text().splitlines()
    found = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in REASONED | DERATES:
            continue
        comment = []
        above = index - 1
        while above >= 0 and lines[above].strip().startswith("#"):
            comment.insert(0, lines[above].strip())
            above -= 1
        found.append((words[0], line.strip(), comment))
    return found


def source_shape(text):
    """(case value, bare flags, [(flag, kind, pattern)]) of a committed command line."""
    tokens = re.findall(r"\[[^\]]*\]|\{[^}]*\}|\S+", text)[1:]
    return shape([(token, query(token)) for token in tokens])


def query(token):
    match = re.fullmatch(r"\[get_(\w+)\s+(.*)\]", token)
    if not match:
        return None
    return [(match.group(1), name) for name in match.group(2).strip("{}\"").split()]


def written_shape(tcl, arguments):
    return shape([(argument, objects(tcl, argument)) for argument in arguments])


def shape(tokens):
    value = None
    flags = set()
    pairs = []
    flag = ""
    for position, (token, found) in enumerate(tokens):
        if found is not None:
            pairs += [(flag, kind, name) for kind, name in found]
            flag = ""
        elif token in OBJECT_OPTIONS:
            flag = token
        elif token.startswith("-") and not is_number(token):
            flags.add(token)
        elif position == 0:
            value = token
    return value, flags, pairs


def matches(committed, written, name):
    value, flags, pairs = committed
    written_value, written_flags, written_pairs = written
    if flags != written_flags or len(pairs) != len(written_pairs):
        return False
    if name == "set_case_analysis" and float(value) != float(written_value):
        return False
    for (flag, kind, pattern), (written_flag, written_kind, written_name) in zip(sorted(pairs), sorted(written_pairs)):
        if flag != written_flag or kind != written_kind:
            return False
        if not fnmatch.fnmatchcase(written_name, pattern.replace("[", "[[]")):
            return False
    return True


def reason_of(tcl, name, arguments, committed):
    """The comment above the committed command that this written one came from."""
    written = written_shape(tcl, arguments)
    reasons = {tuple(comment) for command, text, comment in committed
               if command == name and matches(source_shape(text), written, name)}
    reasons.discard(())
    if len(reasons) > 1:
        raise Failure(f"{name} {' '.join(arguments)}: the committed SDC gives it more than one reason")
    return list(reasons.pop()) if reasons else []


# Reference pins

def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["clock"] in arrivals:
                raise Failure(f"{path}: clock {row['clock']} counts from two reference pins")
            arrivals[row["clock"]] = row
    return arrivals


def strip_reference(tcl, arguments):
    """The arguments without -reference_pin, and the clock that the reference pin stood for."""
    if "-reference_pin" not in arguments:
        return arguments, None
    at = arguments.index("-reference_pin")
    clock = objects(tcl, arguments[arguments.index("-clock") + 1])[0][1]
    return arguments[:at] + arguments[at + 2:], clock


def comparable(tcl, commands):
    return [(name, strip_reference(tcl, arguments)[0]) for name, arguments in commands]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the committed SDC")
    parser.add_argument("--source-name", help="how the header names it")
    parser.add_argument("--written", nargs=3, metavar=("SLOW", "TYPICAL", "FAST"), required=True,
                        help="what write_sdc.tcl wrote at each corner, without the .sdc and .tsv suffix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = dict(zip(["slow", "typical", "fast"], args.written))
    sessions = {corner: read_commands(f"{prefix}.sdc") for corner, prefix in corners.items()}
    arrivals = {corner: read_arrivals(f"{prefix}.tsv") for corner, prefix in corners.items()}
    tcl, commands = sessions["slow"]
    for corner in ["typical", "fast"]:
        other_tcl, other = sessions[corner]
        if comparable(tcl, commands) != comparable(other_tcl, other):
            raise Failure(f"the constraints written at the {corner} corner differ from the slow corner's")
    committed = source_commands(args.source)
    ports = pathlib.Path(f"{corners['slow']}.ports").read_text().split()

    # Setup budgets resolve at the slow corner and hold budgets at the fast one, where each is signed off
    resolve = {"-max": ("slow", "late_ps"), "-min": ("fast", "early_ps")}

    sections = {key: [] for key in ["clocks", "modes", "environment", "derates", "delays", "exceptions", "rules"]}
    grouped = {}
    for name, arguments in commands:
        if name in {"current_design", "set_units"}:
            continue
        arguments, clock = strip_reference(tcl, arguments)
        label = []
        if clock is not None:
            sides = [side for side in ("-max", "-min") if side in arguments]
            if len(sides) != 1:
                raise Failure(f"{render(tcl, name, arguments)}: one figure cannot stand for both -min and -max")
            side = sides[0]
            corner, column = resolve[side]
            if clock not in arrivals[corner]:
                raise Failure(f"no arrival of {clock} at the {corner} corner")
            arrival = float(arrivals[corner][clock][column])
            budget = float(arguments[0])
            sign = 1 if name == "set_input_delay" else -1
            arguments = [f"{budget + sign * arrival:.3f}"] + arguments[1:]
            label = [f"# {clock} {side}: budget {budget:g} {'+' if sign > 0 else '-'} "
                     f"{column.split('_')[0]} arrival {arrival:.3f} at {corner}"]
        if name in PER_PORT:
            key = (name, tuple(arguments[:-1]))
            if key not in grouped:
                grouped[key] = (label, [])
                sections["delays" if name in DELAYS else "environment"].append(key)
            grouped[key][1].extend(objects(tcl, arguments[-1]))
            continue
        reason = reason_of(tcl, name, arguments, committed) if name in REASONED | DERATES else []
        if name in REASONED and not reason:
            raise Failure(f"{render(tcl, name, arguments)}: no reason stands above it in {args.source}")
        line = render(tcl, name, arguments)
        if name in CLOCKS:
            sections["clocks"].append(line)
        elif name in MODES:
            sections["modes"].append("\n".join(reason + [line]))
        elif name in DERATES:
            sections["derates"].append("\n".join(reason + [line]))
        elif name in EXCEPTIONS:
            sections["exceptions"].append("\n".join(reason + [line]))
        elif name in RULES:
            sections["rules"].append(line)
        else:
            raise Failure(f"{name}: a command that this script does not place")

    def flush(keys):
        blocks = []
        for key in keys:
            label, found = grouped[key]
            name, arguments = key
            blocks.append("\n".join(label + [render(tcl, name, list(arguments), found, ports)]))
        return blocks

    # Clock gates whose test enable the mode holds at 1 through scan_en
    gates = pathlib.Path(f"{corners['slow']}.gates").read_text().split()
    held = any(name == "set_case_analysis" and arguments[0] == "1"
               and {found for _, found in objects(tcl, arguments[-1]) or []} & {"scan_en"}
               for name, arguments in commands)
    gate_lines = []
    if held and gates:
        gate_lines = ["# Clock gates",
                      "# scan_en holds each gate's test enable at 1 in this mode, and a timer that sees",
                      "# it held at 1 passes no rising edge through the gate, so every register behind the gate would",
                      "# be left unclocked. The gates are open in this mode and their clock arc is the same with the",
                      "# test enable timed at 0, so it is timed at 0 here and the registers behind each gate are timed.",
                      "set_case_analysis 0 [get_pins {" + " ".join(f"{gate}/SE" for gate in sorted(gates, key=natural)) + "}]",
                      ""]

    source = args.source_name or args.source
    out = [f"# {args.level}, mode {args.mode}: the signed-off constraints with every value resolved. "
           f"Generated by scripts/handoff/resolve_sdc.py",
           f"# from {source}, as the timer read it on the final layout (scripts/handoff/write_sdc.tcl).",
           "# Times in ps, capacitances in fF, as in the ASAP7 cell libraries.",
           "set_units -time ps -capacitance fF",
           f"current_design {args.level}", ""]

    out += ["# Clocks, propagated through the built trees"] + sections["clocks"] + [""]
    if sections["modes"]:
        out += ["# Mode"] + "\n".join(sections["modes"]).splitlines() + [""]
    out += gate_lines
    out += ["# Drivers and loads"] + flush(sections["environment"]) + [""]
    out += ["# On-chip variation"] + sections["derates"] + [""]

    if sections["delays"]:
        out += ["# Port budgets",
                "# The budgets count from the mean clock arrival at this level's registers. The sign-off set each",
                "# one with -reference_pin on the clock pin of the register nearest that mean. Here that pin's",
                "# propagated arrival, timed on the final netlist and SPEF of this hand-off, is added to each input",
                "# delay and subtracted from each output delay: the late arrival at the slow corner for -max and",
                "# the early arrival at the fast corner for -min.",
                "#",
                f"# {'clock':8}{'corner':9}{'early':>10}{'late':>10}  reference pin"]
        clocks = sorted({clock for corner in arrivals.values() for clock in corner})
        for clock in clocks:
            for corner in ["slow", "typical", "fast"]:
                row = arrivals[corner][clock]
                out.append(f"# {clock:8}{corner:9}{float(row['early_ps']):10.3f}{float(row['late_ps']):10.3f}  {row['pin']}")
        out += ["#",
                "# The figures are exact only at those corners. Setup at the fast corner reads the inputs",
                "# pessimistic and the outputs optimistic by the difference of the late arrivals, and hold at the",
                "# slow corner reads them so by the difference of the early arrivals:"]
        for clock in clocks:
            setup = float(arrivals["slow"][clock]["late_ps"]) - float(arrivals["fast"][clock]["late_ps"])
            hold = float(arrivals["slow"][clock]["early_ps"]) - float(arrivals["fast"][clock]["early_ps"])
            out.append(f"# {clock} {setup:.3f} ps in setup at fast, {hold:.3f} ps in hold at slow.")
        out.append("# To time another corner exactly, put that corner's arrival into each figure.")
        out += [""]
        for block in flush(sections["delays"]):
            out += block.splitlines() + [""]

    if sections["exceptions"]:
        out += ["# Exceptions"]
        for block in sections["exceptions"]:
            out += block.splitlines() + [""]
    if sections["rules"]:
        out += ["# Design rules"] + sections["rules"] + [""]

    text = "\n".join(out).rstrip("\n") + "\n"
    for word in ["source", "env(", "at_mean_arrival", "mean_clock_arrival", "reference_pin"]:
        body = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
        if word in body:
            raise Failure(f"the resolved SDC still holds '{word}'")
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    try:
        main()
    except (Failure, tkinter.TclError, OSError, KeyError, ValueError) as error:
        sys.exit(f"resolve_sdc: {error}")
