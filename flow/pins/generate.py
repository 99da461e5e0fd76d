#!/usr/bin/env python3
"""Write the pin-order files of the levels from the RTL port lists and the
floorplan settings: python3 flow/pins/generate.py [LEVEL...]"""

import pathlib
import re
import sys
import tkinter

ROOT = pathlib.Path(__file__).resolve().parents[2]
PINS = ROOT / "flow" / "pins"
LEVELS = ["vpu_permute", "vpu_lane_group", "vpu_top"]

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


def read_ports(module):
    """Ports of a module in declaration order, as (name, [bit names])."""
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    header = text[text.index(f"module {module}"):]
    header = header[:header.index(");")]
    ports = []
    for line in header.splitlines():
        if not re.match(r"^\s*(input|output)\b", line):
            continue
        match = PORT.match(line)
        if not match:
            sys.exit(f"{module}: cannot read the port line '{line.strip()}'")
        _, msb, lsb, name, _ = match.groups()
        if msb is None:
            bits = [name]
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits = [f"{name}[{i}]" for i in range(low, high + 1)]
        ports.append((name, bits))
    return ports


def read_settings(level):
    """The floorplan settings of a level, as a Tcl interpreter that holds them."""
    tcl = tkinter.Tcl()
    tcl.eval(f"cd {{{ROOT}}}")
    tcl.eval(f"source flow/floorplan/{level}.tcl")
    return tcl


def number(tcl, expression):
    return float(tcl.eval(f"expr {{{expression}}}"))


def words(tcl, name):
    return tcl.splitlist(tcl.eval(f"set {name}"))


def bits_of(ports, pattern):
    selected = []
    for name, bits in ports:
        if re.fullmatch(pattern, name):
            selected.extend(bits)
    return selected


def interleave(first, second):
    if len(first) != len(second):
        sys.exit(f"cannot interleave {len(first)} with {len(second)} bits")
    return [bit for pair in zip(first, second) for bit in pair]


def coefficient_major(inputs, outputs, width=32):
    order = []
    for start in range(0, len(inputs), width):
        order += inputs[start:start + width] + outputs[start:start + width]
    return order


def control_bits(ports):
    """Ports in declaration order, each scan_in bit followed by its scan_out bit."""
    order = []
    scan_in = bits_of(ports, "scan_in")
    scan_out = bits_of(ports, "scan_out")
    for name, bits in ports:
        if name == "scan_in":
            order += interleave(scan_in, scan_out)
        elif name != "scan_out":
            order += bits
    return order


def spread(ports, layers, pitch, length, edge):
    """Ports centred along an edge at a pitch, the layers taken in turn."""
    start = (length - (len(ports) - 1) * pitch) / 2
    if start < 1.0:
        sys.exit(f"{len(ports)} pins at {pitch} um do not fit on an edge of {length} um")
    return [(edge, port, layers[i % len(layers)], start + i * pitch) for i, port in enumerate(ports)]


def lane_group_order(lane_group, permute):
    """Control at the north end, then the data bits in the order of the
    permute partition's group 0 ports."""
    partner = {"in": "xfer_out", "out": "xfer_in"}
    data = []
    for bit in interleave(bits_of(permute, "g0_in_.*"), bits_of(permute, "g0_out_.*")):
        direction, rest = re.fullmatch(r"g0_(in|out)_(.*)", bit).groups()
        data.append(f"{partner[direction]}_{rest}")
    control = [bit for bit in control_bits(lane_group) if not bit.startswith("xfer_")]
    return control + data


def lane_group_rows(lane_group, permute):
    tcl = read_settings("vpu_lane_group")
    top = number(tcl, "[lindex $die_size 1] - $margin_y - $pin_start")
    pitch = number(tcl, "$pin_pitch")
    layer = tcl.eval("set pin_layer")
    return [("east", port, layer, top - i * pitch)
            for i, port in enumerate(lane_group_order(lane_group, permute))]


def permute_rows(lane_group, permute):
    """Group pins level with their lane-group partners; the rest on the north
    edge, stream handshakes and the streams coefficient-major after the
    control ports."""
    tcl = read_settings("vpu_permute")
    partner_y = {port: y for _, port, _, y in lane_group_rows(lane_group, permute)}
    partners = dict(zip(*[iter(words(tcl, "partner_ports"))] * 2))
    offsets = dict(zip(*[iter(words(tcl, "partner_offsets"))] * 2))
    layer = tcl.eval("set pin_layer")
    rows = []
    for group in (0, 2, 1, 3):
        edge = "west" if group % 2 == 0 else "east"
        for port in interleave(bits_of(permute, f"g{group}_in_.*"), bits_of(permute, f"g{group}_out_.*")):
            direction, name = re.fullmatch(r"g\d_(in|out)_(.*)", port).groups()
            partner = f"{partners[direction]}_{name}"
            rows.append((edge, port, layer, partner_y[partner] + float(offsets[str(group)])))
    streams = coefficient_major(bits_of(permute, "limb_in_data"), bits_of(permute, "limb_out_data"))
    handshakes = [bit for bit in bits_of(permute, "limb_(in|out)_.*") if "_data" not in bit]
    control = [bit for bit in control_bits(permute) if not re.match(r"(g\d_(in|out)_|limb_(in|out)_)", bit)]
    rows += spread(control + handshakes + streams, words(tcl, "north_pin_layers"),
                   number(tcl, "$north_pin_pitch"), number(tcl, "[lindex $die_size 0]"), "north")
    return rows


def with_clock_pins(tcl, north):
    """The north clock ports put in between two coefficients, at the boundary
    nearest the settings' offset."""
    clocks = words(tcl, "north_clock_ports")
    if not clocks:
        return north
    pitch = number(tcl, "$north_pin_pitch")
    count = len(north) + len(clocks)
    start = (number(tcl, "[lindex $die_size 0]") - (count - 1) * pitch) / 2
    target = number(tcl, "$clock_pin_offset")
    firsts = {f"limb_in_data[{bit}]" for bit in range(0, 256, 32)}
    boundaries = [i for i, bit in enumerate(north) if bit in firsts]
    index = min(boundaries, key=lambda i: abs(start + i * pitch - target))
    return north[:index] + list(clocks) + north[index:]


def top_rows(top):
    """Command group, stream handshakes, then the stream bits coefficient
    major (coefficient 0's input and output bits first) on the north edge.
    The rest share the two stretches of the west edge that no partition
    covers: the strip and the channel between the lane groups."""
    tcl = read_settings("vpu_top")
    north = bits_of(top, "cmd_.*")
    north += [bit for bit in bits_of(top, "limb_(in|out)_.*") if "_data" not in bit]
    north += coefficient_major(bits_of(top, "limb_in_data"), bits_of(top, "limb_out_data"))
    north = with_clock_pins(tcl, north)
    rows = spread(north, words(tcl, "north_pin_layers"), number(tcl, "$north_pin_pitch"),
                  number(tcl, "[lindex $die_size 0]"), "north")

    west = [bit for bit in control_bits(top) if bit not in set(north)]
    step = number(tcl, "$west_pin_pitch")
    stretches = [(number(tcl, "[lindex $die_size 1] - $margin_y - 1.0"),
                  number(tcl, "[lindex $die_size 1] - $margin_y - $strip_depth + 0.5")),
                 (number(tcl, "$margin_y + $lane_group_h + $channel_y - 1.0"),
                  number(tcl, "$margin_y + $lane_group_h + 1.0"))]
    slots = []
    for high, low in stretches:
        y = high
        while y > low:
            slots.append(y)
            y -= step
    if len(slots) < len(west):
        sys.exit(f"vpu_top: {len(west)} west pins need more than {len(slots)} places")
    layers = words(tcl, "west_pin_layers")
    clocks = words(tcl, "west_clock_ports") if tcl.eval("info exists west_clock_ports") == "1" else []
    for index, clock in enumerate(clocks):
        target = number(tcl, "$clock_pin_offset")
        slot = min(slots, key=lambda y: abs(y - target))
        slots.remove(slot)
        west.remove(clock)
        rows.append(("west", clock, layers[index % len(layers)], slot))
    stride = len(slots) / len(west)
    rows += [("west", port, layers[i % len(layers)], slots[int(i * stride)]) for i, port in enumerate(west)]
    return rows


def write(level, ports, rows, source):
    listed = [port for _, port, _, _ in rows]
    every = {bit for _, bits in ports for bit in bits}
    if len(listed) != len(set(listed)) or set(listed) != every:
        missing = sorted(every - set(listed))[:5]
        extra = sorted(set(listed) - every)[:5]
        sys.exit(f"{level}: the pin order misses {missing}, has unknown {extra} or repeats a port")
    lines = [f"# Pin order of {level}: edge, port bit, layer and offset along the edge in um,",
             "# from the south end of a vertical edge or the west end of a horizontal one.",
             f"# Generated by flow/pins/generate.py from {source} and the floorplan settings; do not edit."]
    lines += [f"{edge} {port} {layer} {offset:.3f}" for edge, port, layer, offset in rows]
    (PINS / f"{level}.pins").write_text("\n".join(lines) + "\n")


def main():
    levels = sys.argv[1:] or LEVELS
    for level in levels:
        if level not in LEVELS:
            sys.exit(f"unknown level {level}")
    if {"vpu_permute", "vpu_lane_group"} & set(levels):
        permute = read_ports("vpu_permute")
        lane_group = read_ports("vpu_lane_group")
    if "vpu_permute" in levels:
        write("vpu_permute", permute, permute_rows(lane_group, permute), "rtl/vpu_permute.sv")
    if "vpu_lane_group" in levels:
        write("vpu_lane_group", lane_group, lane_group_rows(lane_group, permute),
              "rtl/vpu_lane_group.sv in the permute partition's order")
    if "vpu_top" in levels:
        top = read_ports("vpu_top")
        write("vpu_top", top, top_rows(top), "rtl/vpu_top.sv")


if __name__ == "__main__":
    main()
