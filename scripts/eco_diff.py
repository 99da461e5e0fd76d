#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEFs of one level.

    python3 scripts/eco_diff.py build/vpu_lane_group/final.def build/eco/vpu_lane_group/final.def

Prints the cells added, removed, resized and moved, the nets whose pins or
wiring changed, and for each layer the shapes taken out and put in. Exits 1
if a cell changed, or if the DEFs can't be read.
"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s+-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        raise SystemExit(f"eco_diff: no {name} section")
    return lines[start + 1:end]


def components(lines):
    cells = {}
    for line in section(lines, "COMPONENTS"):
        match = COMPONENT.match(line)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif line.strip().startswith("-"):
            raise SystemExit(f"eco_diff: component line not understood: {line.strip()[:80]}")
    return cells


def nets(lines):
    entries = {}
    current = None
    for line in section(lines, "NETS"):
        match = re.match(r"^\s+-\s+(\S+)", line)
        if match:
            current = match.group(1)
            entries[current] = []
        entries[current].append(line.strip())
    parsed = {}
    for name, text in entries.items():
        text = " ".join(text).rstrip(";").strip()
        parts = re.split(r"\+\s+ROUTED\s+", text, maxsplit=1)
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0]))
        shapes = collections.Counter()
        if len(parts) == 2:
            for statement in re.split(r"\s+NEW\s+", " " + parts[1]):
                if statement.strip():
                    shapes[normalize(statement)] += 1
        parsed[name] = (pins, shapes)
    return parsed


def normalize(statement):
    """A routing statement with '*' resolved, so that equal shapes compare equal."""
    words = statement.split()
    last = None
    points = []
    for match in POINT.finditer(statement):
        x = last[0] if match.group(1) == "*" else match.group(1)
        y = last[1] if match.group(2) == "*" else match.group(2)
        last = (x, y)
        points.append(f"({x} {y}{' ' + match.group(3) if match.group(3) else ''})")
    tail = POINT.sub(" ", statement).split()[1:]
    return " ".join([words[0]] + points + tail)


def layers_of(statement):
    words = statement.split()
    layer = words[0]
    via = re.match(r"^VIA(\d)(\d)", words[-1])
    if via:
        return {f"V{via.group(1)}", f"M{via.group(1)}", f"M{via.group(2)}"}
    return {layer}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start_lines = open(args.start).read().splitlines()
    final_lines = open(args.final).read().splitlines()
    start_cells, final_cells = components(start_lines), components(final_lines)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1:] != final_cells[name][1:])

    start_nets, final_nets = nets(start_lines), nets(final_lines)
    changed = []
    start_shapes = collections.Counter()
    final_shapes = collections.Counter()
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, (frozenset(), collections.Counter()))
        after = final_nets.get(name, (frozenset(), collections.Counter()))
        start_shapes.update(before[1])
        final_shapes.update(after[1])
        if before != after:
            changed.append((name, len(before[0] ^ after[0]), sum((before[1] - after[1]).values()),
                            sum((after[1] - before[1]).values())))

    # Wiring that only changed its net is the same metal
    out_layers = collections.Counter()
    in_layers = collections.Counter()
    for statement, count in (start_shapes - final_shapes).items():
        for layer in layers_of(statement):
            out_layers[layer] += count
    for statement, count in (final_shapes - start_shapes).items():
        for layer in layers_of(statement):
            in_layers[layer] += count

    print(f"cells: {len(start_cells)} before, {len(final_cells)} after; added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}")
    for name, pins, taken, put in changed:
        print(f"net {name}: {pins} pins changed, {taken} shapes left it, {put} joined it")
    touched = sorted(set(out_layers) | set(in_layers), key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    print("layers touched (wires and vias with a shape on the layer, taken out / put in):")
    for layer in touched:
        print(f"  {layer}: {out_layers[layer]} / {in_layers[layer]}")
    print(f"nets changed: {len(changed)}; layers touched: {' '.join(touched) or 'none'}")
    if added or removed or resized or moved:
        sys.exit(1)


if __name__ == "__main__":
    main()
