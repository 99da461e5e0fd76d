#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF or a netlist, against the specification's limit.

    python3 scripts/check_slvt.py vpu_lane_group build/vpu_lane_group/8_placed.def
    python3 scripts/check_slvt.py vpu_top build/vpu_top/8_placed.def \\
        --part vpu_lane_group=build/vpu_lane_group/8_placed.def --part vpu_permute=build/vpu_permute/8_placed.def
"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

LIMIT_PCT = 32.0

KIT_CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


# Instances of a DEF or a netlist, as {instance: master}

def read_def(path, level):
    text = path.read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != level:
        raise Unreadable(f"{path} holds design {design.group(1) if design else '(none)'}, not {level}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    instances = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M))
    if len(instances) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components, {len(instances)} were read")
    return instances


def read_netlist(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+\\?{re.escape(level)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path} has no module {level}")
    instances = {}
    for statement in module.group(1).split(";")[1:]:
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            if statement.strip() and statement.split()[0] not in KEYWORDS:
                raise Unreadable(f"{path}: unparsed statement '{statement.strip()[:60]}'")
            continue
        if match.group(1) in KEYWORDS:
            continue
        instances[match.group(2)] = match.group(1).lstrip("\\")
    return instances


def read_instances(path, level):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    if path.suffix == ".def":
        return read_def(path, level)
    if path.suffix in (".v", ".sv"):
        return read_netlist(path, level)
    raise Unreadable(f"{path} is neither a DEF nor a Verilog netlist")


# Cells by threshold flavour

def count(level, files, macros, levels, seen=()):
    """Flavour counts of the level with every partition instance expanded; each level's own counts go into levels."""
    if level in seen:
        raise Unreadable(f"{level} contains itself")
    own = collections.Counter()
    expanded = collections.Counter()
    unknown = collections.Counter()
    for master in read_instances(files[level], level).values():
        kit = KIT_CELL.match(master)
        if kit:
            if not PHYSICAL.match(master):
                own[kit.group(1)] += 1
        elif master in files:
            expanded[master] += 1
        elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            unknown[master] += 1
    if unknown:
        listed = ", ".join(f"{name} ({number})" for name, number in sorted(unknown.items()))
        raise Unreadable(f"{level} contains {listed}, which is not a kit cell, a listed macro or a given partition")
    levels[level] = (own, expanded)
    whole = collections.Counter(own)
    for part, copies in expanded.items():
        for flavour, number in count(part, files, macros, levels, seen + (level,)).items():
            whole[flavour] += copies * number
    return whole


def share(counts):
    cells = sum(counts.values())
    if cells == 0:
        raise Unreadable("no standard cells counted")
    return counts["SL"], cells, 100.0 * counts["SL"] / cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("file", help="placed or routed DEF, or netlist, of the level")
    parser.add_argument("--part", action="append", default=[], metavar="MODULE=FILE",
                        help="a partition's DEF or netlist, counted once for each of its instances")
    parser.add_argument("--macro", action="append", default=None, metavar="PATTERN",
                        help="masters that are hard macros and count no cells (default fakeram_*)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    files = {args.level: args.file}
    for entry in args.part:
        module, _, path = entry.partition("=")
        if not path:
            parser.error(f"--part {entry}: give MODULE=FILE")
        files[module] = path
    macros = args.macro or ["fakeram_*"]

    try:
        levels = {}
        whole = count(args.level, files, macros, levels)
        missing = sorted(set(files) - set(levels))
        if missing:
            raise Unreadable(f"{args.level} has no instance of {', '.join(missing)}")
        own, expanded = levels[args.level]
        slvt, cells, percent = share(own)
        line = f"SLVT {args.level}: {slvt} of {cells} cells, {percent:.1f}%"
        worst = percent
        if expanded:
            parts = []
            for part in sorted(set(levels) - {args.level}):
                part_percent = share(levels[part][0])[2]
                parts.append(f"{part} {part_percent:.1f}%")
                worst = max(worst, part_percent)
            unit_slvt, unit_cells, unit_percent = share(whole)
            copies = ", ".join(f"{number} x {name}" for name, number in sorted(expanded.items()))
            line += f"; {', '.join(parts)}; whole unit with {copies}: {unit_slvt} of {unit_cells} cells, {unit_percent:.1f}%"
            worst = max(worst, unit_percent)
    except (Unreadable, OSError) as error:
        print(f"SLVT {args.level}: FAIL, {error}")
        return 1

    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"{line} (limit {args.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
