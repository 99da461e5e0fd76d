#!/usr/bin/env python3
"""Hold a placed DEF and the flow's floorplan settings to the floorplan and
scan targets: outline, utilization, keep-outs, pin sides and order, macro
orientation and spacing, scan chains and routing layers.

    python3 scripts/check_floorplan.py --level vpu_lane_group --def build/vpu_lane_group/8_placed.def

Every miss is printed, and any miss, or an input that cannot be read, ends
with a non-zero exit."""

import argparse
import fnmatch
import math
import os
import pathlib
import re
import sys
import tkinter
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Targets of the specification
CHAIN_LIMIT = 700
STARTING_UTILIZATION = {"vpu_lane_group": 62.0, "vpu_permute": 49.0}
TOP_ASPECT = 1.5
TOP_CHANNEL_MAX = 10.0
TAPPED_ROW_MIN = 14.0

# How far placed utilization may rise above the starting figure through
# taps, scan and repair before the outline has to be looked at again
UTILIZATION_GROWTH = 12.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


# Inputs

def read_settings(level, path):
    tcl = tkinter.Tcl()
    tcl.eval(f"cd {{{ROOT}}}")
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise Unreadable(f"settings {path}: {error}")
    return tcl


def setting(tcl, name):
    try:
        return tcl.eval(f"set {name}")
    except tkinter.TclError:
        raise Unreadable(f"the floorplan settings have no '{name}'")


def read_lefs(paths):
    """Macros of the LEF files: class, size and, for blocks, pin centres."""
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            pins = []
            if kind.group(1) == "BLOCK":
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                        continue
                    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                    if rect:
                        x0, y0, x1, y1 = map(float, rect.groups())
                        pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            macros[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
                            "pins": pins}
    return macros


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    return [s.strip() for s in re.split(r";\s*$", body, flags=re.M) if s.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "routed_layers": set()}
    parts = sections(text)

    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "origin": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None}

    for statement in statements(parts["PINS"]):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layers": sorted({layer[0] for layer in layers}),
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None}

    for statement in statements(parts["NETS"]):
        name = statement.split()[1]
        body = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["routed_layers"].add(layer)

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", parts["SPECIALNETS"]):
        design["special_layers"].add(layer)
    return design


# Geometry

def box(component, macros):
    """Outline of a placed component in microns."""
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def pin_edge(master, orient):
    """The edge of a placed block that holds its signal pins."""
    width, height = master["size"]
    pins = master["pins"]
    if not pins:
        return None
    gaps = {"west": max(x for x, _ in pins), "east": max(width - x for x, _ in pins),
            "south": max(y for _, y in pins), "north": max(height - y for _, y in pins)}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        return None
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
             "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    if orient not in flips:
        raise Unreadable(f"orientation {orient} of a block is not handled")
    return flips[orient].get(edge, edge)


DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# Checks

class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")

    def note(self, text):
        print(f"     {text}")


def check_outline(report, level, tcl, design):
    width, height = map(float, tcl.splitlist(setting(tcl, "die_size")))
    x0, y0, x1, y1 = design["die"]
    if abs(x1 - x0 - width) > 0.001 or abs(y1 - y0 - height) > 0.001:
        report.miss(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, the settings give {width:.3f} x {height:.3f}")
    report.note(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um")
    if level == "vpu_top":
        aspect = (x1 - x0) / (y1 - y0)
        report.note(f"aspect {aspect:.3f}")
        if abs(aspect - TOP_ASPECT) > 0.03:
            report.miss(f"the top's aspect is {aspect:.3f}, not 3:2 with the long edge north")


def core_box(tcl, design):
    margin_x, margin_y = map(float, tcl.splitlist(setting(tcl, "core_margin")))
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)


def check_utilization(report, level, tcl, design, macros, core):
    cells = macro_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} of {name}")
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not PHYSICAL.match(component["master"]):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macro_area) / core_area
    report.note(f"utilization {utilization:.1f}% (cells {cells:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if level not in STARTING_UTILIZATION:
        return
    target = STARTING_UTILIZATION[level]
    setting_value = 100.0 * float(setting(tcl, "target_utilization"))
    if abs(setting_value - target) > 0.01:
        report.miss(f"the settings start at {setting_value:.1f}% utilization, the specification at {target:.0f}%")
    if utilization < target - 1.0:
        report.miss(f"utilization {utilization:.1f}% is under the starting {target:.0f}%: the outline is too large")
    if utilization > target + UTILIZATION_GROWTH:
        report.miss(f"utilization {utilization:.1f}% is over {target + UTILIZATION_GROWTH:.0f}%: the outline is too small")


def check_placed(report, design, macros, core, tcl):
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    if unplaced:
        report.miss(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    halo = float(setting(tcl, "macro_halo"))
    blocks = [(name, box(c, macros)) for name, c in design["components"].items()
              if macros[c["master"]]["class"] == "BLOCK" and c["origin"]]
    keepouts = [tuple(map(float, tcl.splitlist(k))) for k in tcl.splitlist(setting(tcl, "keepouts"))]
    intruders = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"] == "BLOCK" or not component["origin"] or PHYSICAL.match(component["master"]):
            continue
        outline = box(component, macros)
        if outline[0] < core[0] - 1e-6 or outline[1] < core[1] - 1e-6 or outline[2] > core[2] + 1e-6 or outline[3] > core[3] + 1e-6:
            intruders.append(f"{name} outside the core")
        for block, area in blocks:
            grown = (area[0] - halo, area[1] - halo, area[2] + halo, area[3] + halo)
            if overlap(outline, grown):
                intruders.append(f"{name} within the halo of {block}")
        for keepout in keepouts:
            if overlap(outline, keepout):
                intruders.append(f"{name} in the keep-out {keepout}")
    if intruders:
        report.miss(f"{len(intruders)} cells break a keep-out or halo, such as {intruders[0]}")
    report.note(f"{len(keepouts)} keep-outs and a macro halo of {halo} um checked")


def macro_owner(name, owners):
    for owner in owners:
        if re.search(rf"(^|[./]){re.escape(owner)}([./]|$)", name.replace("\\", "")):
            return owner
    return None


def check_macros(report, level, tcl, design, macros, core):
    places = tcl.splitlist(setting(tcl, "macro_places"))
    wanted = {owner: tcl.splitlist(place) for owner, place in zip(places[0::2], places[1::2])}
    blocks = {name: c for name, c in design["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    found = set()
    outlines = {}
    for name, component in blocks.items():
        owner = macro_owner(name, wanted)
        if owner is None:
            report.miss(f"macro {name} has no place in the settings")
            continue
        found.add(owner)
        if component["status"] not in ("FIXED", "PLACED", "COVER") or not component["origin"]:
            report.miss(f"macro {name} is not placed")
            continue
        x, y, orient = wanted[owner]
        if component["orient"] != DEF_ORIENT.get(orient):
            report.miss(f"macro {name} is {component['orient']}, the settings give {orient}")
        if abs(component["origin"][0] - float(x)) > 0.05 or abs(component["origin"][1] - float(y)) > 0.05:
            report.miss(f"macro {name} stands at {component['origin']}, the settings give ({x}, {y})")
        outlines[name] = box(component, macros)
    for owner in set(wanted) - found:
        report.miss(f"no macro found under {owner}")

    names = sorted(outlines)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(outlines[a], outlines[b]):
                report.miss(f"macros {a} and {b} overlap")

    halo = float(setting(tcl, "macro_halo"))
    if level == "vpu_top":
        check_channels(report, outlines, core)
        return

    # Rows beside a macro: between its vertical sides and the next macro or the
    # core edge there is either no room at all or a tapped row piece
    for name in names:
        a = outlines[name]
        edge = pin_edge(macros[blocks[name]["master"]], blocks[name]["orient"])
        for side in ("west", "east"):
            limit = core[0] if side == "west" else core[2]
            gap = a[0] - limit if side == "west" else limit - a[2]
            neighbour = "the core edge"
            rows = gap - halo
            for other in names:
                b = outlines[other]
                if other == name or b[1] >= a[3] - 1e-6 or a[1] >= b[3] - 1e-6:
                    continue
                distance = a[0] - b[2] if side == "west" else b[0] - a[2]
                if -1e-6 <= distance < gap:
                    gap, neighbour, rows = distance, other, distance - 2 * halo
            if side == edge and gap < TAPPED_ROW_MIN:
                report.miss(f"the pins of {name} face {neighbour} across {gap:.2f} um, under {TAPPED_ROW_MIN} um")
            if gap > 0.001 and rows < TAPPED_ROW_MIN:
                report.miss(f"{name} leaves {rows:.2f} um of rows towards {neighbour} on its {side}, too short for taps")
        report.note(f"macro {name} {blocks[name]['orient']}, pins {edge}")


def check_channels(report, outlines, core):
    """Plain channels between partitions, and between partitions and the core
    edge, stay within the specification's width."""
    names = sorted(outlines)
    for name in names:
        a = outlines[name]
        east = [(outlines[o][0] - a[2], o) for o in names
                if o != name and outlines[o][1] < a[3] - 1e-6 and a[1] < outlines[o][3] - 1e-6
                and outlines[o][0] >= a[2] - 1e-6]
        north = [(outlines[o][1] - a[3], o) for o in names
                 if o != name and outlines[o][0] < a[2] - 1e-6 and a[0] < outlines[o][2] - 1e-6
                 and outlines[o][1] >= a[3] - 1e-6]
        for neighbours in (east, north):
            if neighbours:
                gap, other = min(neighbours)
                if gap > TOP_CHANNEL_MAX:
                    report.miss(f"channel of {gap:.2f} um between {name} and {other}")
    report.note(f"{len(names)} partitions, channels at most {TOP_CHANNEL_MAX} um")


def read_pin_order(path):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}: cannot read '{line}'")
        rows.append((fields[0], fields[1], fields[2], float(fields[3])))
    return rows


def pin_side(location, die):
    x, y = location
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pins(report, tcl, design):
    rows = read_pin_order(ROOT / setting(tcl, "pin_order_file"))
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {port for _, port, _, _ in rows}
    for name in sorted(set(signal_pins) - listed):
        report.miss(f"pin {name} is not in the pin order")
    for name in sorted(listed - set(signal_pins)):
        report.miss(f"the pin order names {name}, which the DEF has not")

    by_edge = {}
    wrong = []
    for edge, port, layer, offset in rows:
        pin = signal_pins.get(port)
        if pin is None:
            continue
        if pin["location"] is None:
            wrong.append(f"{port} is not placed")
            continue
        side = pin_side(pin["location"], design["die"])
        if side != edge:
            wrong.append(f"{port} on the {side} edge, not {edge}")
        if layer not in pin["layers"]:
            wrong.append(f"{port} on {pin['layers']}, not {layer}")
        along = pin["location"][1] if edge in ("east", "west") else pin["location"][0]
        if abs(along - offset) > 0.1:
            wrong.append(f"{port} at {along:.3f} um along its edge, not {offset:.3f}")
        by_edge.setdefault(edge, []).append((port, along, offset))
    if wrong:
        report.miss(f"{len(wrong)} pins off their side, layer or place, such as {wrong[0]}")
    for edge, pins in by_edge.items():
        placed = [port for port, _, _ in sorted(pins, key=lambda p: p[1])]
        planned = [port for port, _, _ in sorted(pins, key=lambda p: p[2])]
        if placed != planned:
            first = next(i for i, (a, b) in enumerate(zip(placed, planned)) if a != b)
            report.miss(f"the {edge} pins leave the pin order at {placed[first]}")
    report.note("pins: " + ", ".join(f"{len(p)} {e}" for e, p in sorted(by_edge.items())))


def check_layers(report, level, tcl, design, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    if not top_layer or not supply_layer:
        raise Unreadable("the sign-off limits name no top_layer or top_supply_layer")
    if setting(tcl, "max_routing_layer") != top_layer:
        report.miss(f"the settings route up to {setting(tcl, 'max_routing_layer')}, the limit is {top_layer}")
    if setting(tcl, "supply_pin_layer") != supply_layer:
        report.miss(f"the settings put supply pins on {setting(tcl, 'supply_pin_layer')}, the limit is {supply_layer}")
    top_index = LAYER_ORDER.index(top_layer)
    supply_index = LAYER_ORDER.index(supply_layer)
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            index = LAYER_ORDER.index(layer)
            if pin["use"] in ("POWER", "GROUND"):
                if layer != supply_layer:
                    report.miss(f"supply pin {name} has a shape on {layer}, not {supply_layer}")
            elif index > top_index:
                report.miss(f"pin {name} is on {layer}, above {top_layer}")
    for layer in design["routed_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index:
            report.miss(f"signal wiring on {layer}, above {top_layer}")
    for layer in design["special_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > supply_index:
            report.miss(f"supply wiring on {layer}, above {supply_layer}")
    report.note(f"layers: signals up to {top_layer}, supplies up to {supply_layer}, "
                f"supply wiring on {', '.join(sorted(design['special_layers'])) or 'nothing'}")


def check_chains(report, tcl, design, macros):
    components = design["components"]
    blocks = {name for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    loads = {}
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets[pin] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
        for instance, pin in connections:
            if instance != "PIN" and (pin in ("QN", "Q", "Y", "GCLK")):
                drivers[net] = (instance, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                net_of[(instance, pin)] = net

    def master(instance):
        return components[instance]["master"]

    def clock_domain(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for instance, pin in design["nets"][net] if instance == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            if CLOCK_GATE.match(master(instance)):
                net = net_of.get((instance, "CLK"))
            elif REPEATER.match(master(instance)):
                net = net_of.get((instance, "A"))
            else:
                return None
        return None

    def next_stops(net):
        """Scan inputs and ports that a net reaches through repeaters."""
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("PIN", pin))
                elif pin == "SI" or (instance in blocks and pin.startswith("scan_in[")):
                    stops.append((instance, pin))
                elif REPEATER.match(master(instance)) and pin == "A":
                    output = net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return stops

    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    never_last = setting(tcl, "scan_never_last")
    chained = set()
    longest = 0
    chains = 0
    for port in sorted(design["pins"], key=lambda p: (len(p), p)):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = match.group(1)
        net = pin_nets.get(port)
        stops = next_stops(net) if net else []
        flops = []
        domains = set()
        while True:
            if len(stops) != 1:
                report.miss(f"chain from {port} forks or stops after {len(flops)} flops ({len(stops)} next stops)")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    report.miss(f"chain from {port} ends at {pin}")
                break
            if instance not in scan_flops:
                # A partition's own chain passes through it at the top
                report.note(f"chain from {port} enters {instance}/{pin}")
                flops = None
                break
            if instance in chained or instance in flops:
                report.miss(f"chain from {port} meets {instance} a second time")
                break
            flops.append(instance)
            domains.add(clock_domain(instance))
            stops = next_stops(net_of.get((instance, "QN")))
        if flops is None:
            continue
        chains += 1
        chained.update(flops)
        longest = max(longest, len(flops))
        if len(flops) > CHAIN_LIMIT:
            report.miss(f"chain from {port} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        if None in domains or len(domains) > 1:
            report.miss(f"chain from {port} mixes or loses clock domains: {sorted(str(d) for d in domains)}")
        if flops and never_last and fnmatch.fnmatchcase(flops[-1], never_last):
            report.miss(f"chain from {port} ends on {flops[-1]}, a synchronizer's first stage")
        report.note(f"chain {port}: {len(flops)} flops on {', '.join(sorted(str(d) for d in domains))}")
    left = scan_flops - chained
    if left:
        report.miss(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    if chains == 0 and scan_flops:
        report.miss("no chain found")
    report.note(f"{chains} chains, {len(scan_flops)} scan flops, the longest {longest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="floorplan settings (flow/floorplan/LEVEL.tcl)")
    parser.add_argument("--limits", help="sign-off limits (signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as partition abstracts")
    args = parser.parse_args()

    settings = args.settings or ROOT / "flow" / "floorplan" / f"{args.level}.tcl"
    limits_file = args.limits or ROOT / "signoff" / f"{args.level}.limits.toml"
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "fakeram_256x64.lef", platform / "fakeram_256x128.lef"] + args.lef
    if args.level == "vpu_top" and not args.lef:
        lefs += [ROOT / "build" / p / f"{p}.lef" for p in ("vpu_lane_group", "vpu_permute")]

    report = Report()
    try:
        tcl = read_settings(args.level, settings)
        limits = tomllib.loads(pathlib.Path(limits_file).read_text())
        macros = read_lefs(lefs)
        design = read_def(args.def_file)
        print(f"{args.level}: {args.def_file}")
        core = core_box(tcl, design)
        check_outline(report, args.level, tcl, design)
        check_utilization(report, args.level, tcl, design, macros, core)
        check_placed(report, design, macros, core, tcl)
        check_macros(report, args.level, tcl, design, macros, core)
        check_pins(report, tcl, design)
        check_layers(report, args.level, tcl, design, limits)
        check_chains(report, tcl, design, macros)
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR the check cannot run: {error}")
        return 2
    if report.misses:
        print(f"{args.level}: FAIL, {len(report.misses)} misses")
        return 1
    print(f"{args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
