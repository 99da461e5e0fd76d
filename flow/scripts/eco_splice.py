"""Test-enable ECO: cut the gates' old test-enable nets off their drivers, and
splice the routed jumpers into the start DEF.

    eco_splice.py cut --start START.def --plan PLAN --cut-def CUT.def --jumpers JUMPERS
    eco_splice.py splice --start START.def --plan PLAN --routed ROUTED.def --out OUT.def --report REPORT

Each gate's old test-enable net joins the scan_en net that its jumper lands
on, and keeps all of its wiring but the lowest part of the stack on the old
driver's pin (V1 to V2). The driver keeps its pin on a net of its own, with
no wiring.
"""

import argparse
import re
import sys

SHORT_WIRE = 500
SHORT_JUMPER = 1500
SOURCE_REACH = 20000
VIA = re.compile(r"^VIA(\d)(\d)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Failed(Exception):
    pass


def read_plan(path):
    nets = []
    landings = []
    with open(path) as file:
        for line in file:
            if not line.strip():
                continue
            words = tcl_list(line)
            entry = dict(zip(words[0::2], words[1::2]))
            if "landing" in entry:
                entry["landing"] = tuple(tcl_list(entry["landing"]))
                entry["center"] = [int(value) for value in tcl_list(entry["center"])]
                entry["box"] = [int(value) for value in tcl_list(entry["box"])]
                entry["delays"] = int(entry["delays"])
                landings.append(entry)
                continue
            for key in ("net", "driver", "driver_box", "loads"):
                if key not in entry:
                    raise Failed(f"plan line without {key}: {line.strip()}")
            entry["driver"] = tuple(tcl_list(entry["driver"]))
            entry["driver_box"] = [int(value) for value in tcl_list(entry["driver_box"])]
            entry["sources"] = tcl_list(entry.get("sources", ""))
            nets.append(entry)
    if not nets or not landings:
        raise Failed(f"{path} lists no test-enable net or no landing")
    return nets, landings


def tcl_list(text):
    """Split a Tcl list as puts writes it (braces and backslashes)."""
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if end >= len(text):
                    raise Failed(f"unbalanced braces in plan: {text}")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[position + 1:end - 1])
            position = end
        else:
            end = position
            word = ""
            while end < len(text) and not text[end].isspace():
                if text[end] == "\\" and end + 1 < len(text):
                    word += text[end + 1]
                    end += 2
                else:
                    word += text[end]
                    end += 1
            words.append(word)
            position = end
    return words


def def_name(name):
    """A pin name as DEF writes it, with brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# NETS section

def split_nets(lines):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise Failed("no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        match = re.match(r"^\s+-\s+(\S+)", lines[index])
        if match:
            current = match.group(1)
            order.append(current)
            entries[current] = []
        if current is None:
            raise Failed(f"line {index + 1} outside a net")
        entries[current].append(lines[index])
    return start, end, order, entries


def parse_net(text_lines):
    """Header (connections and properties) and routing statements of one net."""
    text = " ".join(line.strip() for line in text_lines)
    if not text.endswith(";"):
        raise Failed(f"net entry does not end with ';': {text[:80]}")
    text = text[:-1].strip()
    parts = re.split(r"\+\s+ROUTED\s+", text, maxsplit=1)
    header = parts[0].strip()
    statements = []
    if len(parts) == 2:
        body = parts[1]
        tail = re.search(r"\s\+\s+(?!SHAPE)\w+.*$", body)
        if tail:
            raise Failed(f"properties after the routing are not handled: {tail.group(0)[:60]}")
        statements = [statement.strip() for statement in re.split(r"\s+NEW\s+", " " + body) if statement.strip()]
    return header, statements


def parse_statement(statement):
    words = statement.split()
    layer = words[0]
    rest = " ".join(word for word in words[1:] if word != "TAPER")
    if re.search(r"\bMASK\b|\bVIRTUAL\b|\bSTYLE\b|\bTAPERRULE\b", rest):
        raise Failed(f"routing statement not handled: {statement}")
    points = []
    last = None
    for match in POINT.finditer(rest):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
    tail = POINT.sub(" ", rest).split()
    via = None
    rect = None
    if tail[:1] == ["RECT"]:
        rect = rest[rest.index("RECT"):]
    elif len(tail) == 1:
        via = tail[0]
    elif tail:
        raise Failed(f"routing statement not handled: {statement}")
    if not points:
        raise Failed(f"routing statement without points: {statement}")
    return {"layer": layer, "points": points, "via": via, "rect": rect, "text": statement}


def via_layers(element):
    name = element["via"]
    match = VIA.match(name)
    if match:
        return f"M{match.group(1)}", f"M{match.group(2)}"
    match = re.match(r"^via(\d)_(\d)", name)
    if match:
        return f"M{match.group(1)}", f"M{match.group(2)}"
    raise Failed(f"via {name} not understood")


def nodes_of(element):
    if element["via"]:
        bottom, top = via_layers(element)
        x, y = element["points"][-1]
        return [(bottom, x, y), (top, x, y)]
    if element["rect"]:
        return [(element["layer"], *element["points"][0])]
    return [(element["layer"], *point) for point in element["points"]]


def on_segment(node, element):
    if element["via"] or element["rect"] or node[0] != element["layer"]:
        return False
    _, x, y = node
    for (x0, y0), (x1, y1) in zip(element["points"], element["points"][1:]):
        if x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1):
            return True
        if y0 == y1 == y and min(x0, x1) <= x <= max(x0, x1):
            return True
    return False


def wire_length(element):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(element["points"], element["points"][1:]))


def cut_driver(statements, box, end_layer):
    """Statements kept and cut, and the open end that the jumper must reach.

    The cut takes the via on the driver's pin and the short M2 wires behind
    it, up to the first via, branch or M2 wire longer than SHORT_WIRE. With
    the end on M3 it takes the first V2 via as well.
    """
    elements = [parse_statement(statement) for statement in statements]
    x0, y0, x1, y1 = box
    removed = set()
    node = None
    for index, element in enumerate(elements):
        if element["via"] and via_layers(element)[0] == "M1":
            x, y = element["points"][-1]
            if x0 <= x <= x1 and y0 <= y <= y1:
                if node is not None:
                    raise Failed(f"more than one via on the driver's pin {box}")
                removed.add(index)
                node = nodes_of(element)[1]
        elif element["layer"] == "M1" and not element["via"]:
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in element["points"]):
                raise Failed("an M1 wire on the driver's pin is not handled")
    if node is None:
        raise Failed(f"no via found on the driver's pin {box}")

    while node[0] == "M2":
        attached = [index for index, element in enumerate(elements)
                    if index not in removed and (node in nodes_of(element) or on_segment(node, element))]
        others = [index for index in attached if not elements[index]["rect"]]
        if not others:
            raise Failed(f"the cut leaves no wire at {node}")
        if len(others) > 1:
            break
        element = elements[others[0]]
        if element["via"] and end_layer == "M2":
            break
        if not element["via"] and (wire_length(element) >= SHORT_WIRE or node not in nodes_of(element)):
            break
        removed.update(attached)
        node = next(other for other in nodes_of(element) if other != node)

    kept = [statement for index, statement in enumerate(statements) if index not in removed]
    return kept, [statements[index] for index in sorted(removed)], node


def write_net(name, header_connections, properties, statements):
    lines = [f"    - {name} {header_connections} {properties}".rstrip()]
    if statements:
        lines.append(f"      + ROUTED {statements[0]}")
        lines.extend(f"      NEW {statement}" for statement in statements[1:])
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def split_header(header):
    match = re.match(r"^-\s+(\S+)\s*((?:\(\s*[^()]*\)\s*)*)(.*)$", header)
    if not match:
        raise Failed(f"net header not understood: {header[:80]}")
    return match.group(1), match.group(2).strip(), match.group(3).strip()


def distance(landing, x, y):
    return abs(landing["center"][0] - x) + abs(landing["center"][1] - y)


def nearest(landings, x, y):
    return min(landings, key=lambda item: distance(item, x, y))


def plan_cut(routing, box, landings, sources):
    """The cut, landing and routing layer of one net.

    The landing is a pin of the scan_en net that fed the old driver's cone
    where one lies within SOURCE_REACH, else of a scan_en net within that
    reach behind the fewest hold delay cells, else the nearest. The jumper
    runs on M2 alone where such a pin on the open end's track lies within
    SHORT_JUMPER, so that a straight M2 wire reaches it. Otherwise the cut
    takes one V2 via more where it can, and the jumper may use M3.
    """
    kept, removed, node = cut_driver(routing, box, "M2")
    layer, x, y = node
    near = [item for item in landings if item["scan_net"] in sources and distance(item, x, y) <= SOURCE_REACH]
    if not near:
        reach = [item for item in landings if distance(item, x, y) <= SOURCE_REACH]
        if reach:
            fewest = min(item["delays"] for item in reach)
            near = [item for item in reach if item["delays"] == fewest]
    choices = near or landings
    level = [item for item in choices if item["box"][1] <= y <= item["box"][3] and distance(item, x, y) <= SHORT_JUMPER]
    if layer == "M2" and level:
        return kept, removed, node, nearest(level, x, y), "M2"
    kept, removed, node = cut_driver(routing, box, "M3")
    return kept, removed, node, nearest(choices, *node[1:]), "M3"


def net_parts(entries, name):
    if name not in entries:
        raise Failed(f"net {name} not found")
    if "SPECIAL" in "".join(entries[name]):
        raise Failed(f"special wiring on {name} is not handled")
    header, routing = parse_net(entries[name])
    _, connections, properties = split_header(header)
    return connections, properties, routing


def driver_and_loads(entry, connections):
    driver = f"( {def_name(entry['driver'][0])} {entry['driver'][1]} )"
    if driver not in connections:
        raise Failed(f"{driver} is not on {entry['net']}")
    loads = " ".join(load.strip() + " )" for load in connections.replace(driver, " ").split(")") if load.strip())
    return driver, loads


def write_def(path, lines, start, end, order, entries):
    with open(path, "w") as file:
        file.writelines(lines[:start + 1])
        for name in order:
            file.writelines(entries[name])
        file.writelines(lines[end:])


def cut(args):
    nets, landings = read_plan(args.plan)
    lines = open(args.start).read().splitlines(keepends=True)
    start, end, order, entries = split_nets(lines)
    jumpers = []
    for entry in nets:
        connections, properties, routing = net_parts(entries, entry["net"])
        driver, loads = driver_and_loads(entry, connections)
        kept, removed, node, landing, route_layer = plan_cut(routing, entry["driver_box"], landings, entry["sources"])
        layer, x, y = node
        entries[entry["net"]] = write_net(entry["net"], loads, properties, kept)
        half = 9
        jumpers.append(f"net {entry['net']} scan_net {landing['scan_net']} "
                       f"landing {{{landing['landing'][0]} {landing['landing'][1]}}} "
                       f"route_layer {route_layer} end_layer {layer} end_box {{{x - half} {y - half} {x + half} {y + half}}}\n")
        print(f"{entry['net']}: cut {len(removed)} statements off {' '.join(entry['driver'])}, open end {layer} "
              f"({x / 1000:.3f}, {y / 1000:.3f}); landing {' '.join(landing['landing'])} on {landing['scan_net']}, "
              f"{distance(landing, x, y) / 1000:.3f} um away")
    write_def(args.cut_def, lines, start, end, order, entries)
    with open(args.jumpers, "w") as file:
        file.writelines(jumpers)


def splice(args):
    nets, _ = read_plan(args.plan)
    lines = open(args.start).read().splitlines(keepends=True)
    start, end, order, entries = split_nets(lines)
    _, _, _, routed_entries = split_nets(open(args.routed).read().splitlines(keepends=True))
    jumper_plan = [dict(zip(words[0::2], words[1::2])) for words in
                   (tcl_list(line) for line in open(args.jumpers) if line.strip())]

    report = []
    for index, (entry, jumper) in enumerate(zip(nets, jumper_plan)):
        test_net, scan_net = entry["net"], jumper["scan_net"]
        if jumper["net"] != test_net:
            raise Failed(f"jumper file out of step with the plan at {test_net}")
        connections, test_properties, routing = net_parts(entries, test_net)
        scan_connections, scan_properties, scan_routing = net_parts(entries, scan_net)
        _, _, jumper_routing = net_parts(routed_entries, f"eco_jumper_{index}")
        if not jumper_routing:
            raise Failed(f"eco_jumper_{index} was not routed")
        driver, loads = driver_and_loads(entry, connections)
        kept, removed, node = cut_driver(routing, entry["driver_box"], jumper["route_layer"])

        entries[scan_net] = write_net(scan_net, f"{scan_connections} {loads}", scan_properties,
                                      scan_routing + kept + jumper_routing)
        entries[test_net] = write_net(test_net, driver, test_properties, [])
        report.append(f"{test_net}: loads {loads} join {scan_net}; driver {' '.join(entry['driver'])} cut off "
                      f"({'; '.join(removed)}); jumper from {jumper['landing']} to {node[0]} "
                      f"({node[1] / 1000:.3f}, {node[2] / 1000:.3f}): {'; '.join(jumper_routing)}")

    write_def(args.out, lines, start, end, order, entries)
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--start", required=True)
    cut_parser.add_argument("--plan", required=True)
    cut_parser.add_argument("--cut-def", required=True)
    cut_parser.add_argument("--jumpers", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--start", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--jumpers", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    {"cut": cut, "splice": splice}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        sys.exit(1)
