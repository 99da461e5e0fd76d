#!/usr/bin/env python3
"""One SPEF of the flat design, from the top's SPEF and each partition's, joined at the partition pins.

    python3 scripts/flat_spef_merge.py --top build/vpu_top/final.spef \\
        --part vpu_lane_group=build/vpu_lane_group/final.spef --part vpu_permute=build/vpu_permute/final.spef \\
        --out build/checks/flat/flat.spef --summary build/checks/flat/flat_spef.json
"""

import argparse
import itertools
import json
import pathlib
import sys
import time

# Placeholders for the instance, filled in for each placement of a partition
PREFIX = "\x00"
INSTANCE = "\x01"
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class Failed(Exception):
    pass


class Spef:
    """Header, name map and ports of one SPEF, and the line where its nets begin."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = {}
        self.header_lines = []
        self.first_net = 0
        section = "header"
        with open(path) as lines:
            for line in lines:
                if line.startswith("*D_NET") or line.startswith("*R_NET"):
                    break
                self.first_net += 1
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith(("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE")):
                    section = "other"
                fields = line.split()
                if not fields:
                    continue
                if section == "header":
                    if fields[0] == "*PROGRAM":
                        line = '*PROGRAM "flat_spef_merge.py"'
                    self.header_lines.append(line.rstrip("\n"))
                    self.header[fields[0]] = " ".join(fields[1:])
                elif section == "names":
                    self.names[fields[0]] = fields[1]
                elif section == "ports":
                    self.ports[fields[0]] = fields[1]
        self.delimiter = self.header.get("*DELIMITER", ":")
        self.divider = self.header.get("*DIVIDER", "/")

    def nets(self):
        """Each net as its name, total capacitance and the lines of its sections."""
        net = None
        section = None
        lines = open(self.path)
        for number, line in enumerate(itertools.islice(lines, self.first_net, None), self.first_net + 1):
            line = line.rstrip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": fields[1], "cap": float(fields[2]), "*CONN": [], "*CAP": [], "*RES": []}
                section = None
            elif net is None:
                raise Failed(f"{self.path} line {number}: {line.split()[0]} outside a *D_NET, only *D_NET is read")
            elif line in ("*CONN", "*CAP", "*RES"):
                section = line
            elif line == "*END":
                yield net
                net = None
            elif section is None or line.startswith("*INDUC"):
                raise Failed(f"{self.path} line {number}: unread line {line!r}")
            else:
                net[section].append(line.split())
        lines.close()
        if net is not None:
            raise Failed(f"{self.path}: net {net['name']} has no *END")


def check_header(top, part):
    for key in HEADER_KEYS:
        if top.header.get(key) != part.header.get(key):
            raise Failed(f"{part.path} has {key} {part.header.get(key)}, the top's SPEF {top.header.get(key)}")


def template(part, on_ports):
    """Each net of a partition that reaches no port, as text with PREFIX before every name and
    INSTANCE for the instance's own name at its pins. Nets on a port go into on_ports instead."""
    delimiter = part.delimiter

    def name(token):
        return PREFIX + part.names.get(token, token)

    def node(token):
        if token in part.ports:
            return f"{INSTANCE}{delimiter}{token}"
        head, mark, tail = token.rpartition(delimiter)
        if not mark:
            if part.names.get(token, token) in part.ports:
                return f"{INSTANCE}{delimiter}{part.names[token]}"
            return name(token)
        return f"{name(head)}{delimiter}{tail}"

    for net in part.nets():
        own = name(net["name"])
        conn = []
        ports = []
        for fields in net["*CONN"]:
            if fields[0] == "*P":
                ports.append(part.names.get(fields[1], fields[1]))
            conn.append([fields[0], node(fields[1]), *fields[2:]])
        caps = [[fields[0], *map(node, fields[1:-1]), fields[-1]] for fields in net["*CAP"]]
        resistors = [[fields[0], node(fields[1]), node(fields[2]), fields[3]] for fields in net["*RES"]]
        if ports:
            record = {"name": own, "cap": net["cap"], "ports": ports, "conn": conn, "caps": caps,
                      "res": resistors}
            for port in ports:
                on_ports[port] = record
            continue
        yield "".join([f"*D_NET {own} {net['cap']:g}\n*CONN\n",
                       *(" ".join(fields) + "\n" for fields in conn), "*CAP\n",
                       *(" ".join(fields) + "\n" for fields in caps), "*RES\n",
                       *(" ".join(fields) + "\n" for fields in resistors), "*END\n\n"])


def grounded(caps, own):
    """Coupling capacitors to ground at the net's own node, as the timer does by default (factor 1)."""
    result = []
    for fields in caps:
        if len(fields) == 3:
            result.append(fields[1:])
            continue
        for node in fields[1:3]:
            if node in own:
                result.append([node, fields[3]])
    return result


def own_nodes(record, net_name, delimiter):
    nodes = {fields[1] for fields in record["conn"]}
    for fields in record["res"]:
        nodes.update(fields[1:3])
    for fields in record["caps"]:
        if len(fields) == 3:
            nodes.add(fields[1])
    nodes.update(node for fields in record["caps"] for node in fields[1:-1]
                 if node.rpartition(delimiter)[0] == net_name)
    return nodes


def cell_of(fields):
    """Cell name of a *CONN entry, after its *D."""
    return fields[fields.index("*D") + 1] if "*D" in fields[:-1] else None


def placed(text, prefix, token):
    return text.replace(PREFIX, prefix).replace(INSTANCE, token)


def write_net(out, name, cap, conn, caps, resistors):
    out.write(f"*D_NET {name} {cap:g}\n*CONN\n")
    out.write("".join(" ".join(fields) + "\n" for fields in conn))
    out.write("*CAP\n")
    out.write("".join(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(caps, 1)))
    out.write("*RES\n")
    out.write("".join(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(resistors, 1)))
    out.write("*END\n\n")


def connected(pins, resistors):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in resistors:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins}) <= 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--part", action="append", default=[], metavar="LEVEL=SPEF",
                        help="a partition's SPEF, used for every instance of it")
    parser.add_argument("--levels", nargs="*", default=[],
                        help="partition levels without a SPEF, whose instances are counted as bare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    start = time.monotonic()

    try:
        top = Spef(pathlib.Path(args.top))
        parts = {}
        for entry in args.part:
            level, _, path = entry.partition("=")
            parts[level] = Spef(pathlib.Path(path))
            check_header(top, parts[level])

        # Instances of each partition, from the cell names of the top's connections
        delimiter = top.delimiter
        levels = set(parts) | set(args.levels)
        instances = {}
        tokens = {}
        with open(top.path) as lines:
            for line in lines:
                if not line.startswith("*I "):
                    continue
                fields = line.split()
                if cell_of(fields) in levels:
                    token = fields[1].rpartition(delimiter)[0]
                    instances.setdefault(top.names.get(token, token), fields[-1])
                    tokens[top.names.get(token, token)] = token
        missing = sorted(levels - set(instances.values()))
        if missing:
            raise Failed(f"the top's SPEF connects to no instance of {', '.join(missing)}")

        out = open(args.out, "w")
        out.write("\n".join(top.header_lines) + "\n\n")
        if top.names:
            out.write("*NAME_MAP\n" + "".join(f"{index} {name}\n" for index, name in top.names.items()) + "\n")
        if top.ports:
            out.write("*PORTS\n" + "".join(f"{port} {direction}\n" for port, direction in top.ports.items()) + "\n")

        # Nets inside each partition, once an instance
        on_ports = {}
        for level, part in parts.items():
            placements = [(instance + part.divider, tokens[instance])
                          for instance in sorted(name for name, cell in instances.items() if cell == level)]
            level_ports = {}
            for text in template(part, level_ports):
                for prefix, token in placements:
                    out.write(text.replace(PREFIX, prefix).replace(INSTANCE, token))
            for prefix, token in placements:
                for port, record in level_ports.items():
                    on_ports[(token, port)] = (prefix, record)

        # Nets of the top, each joined with the partitions' nets at its partition pins
        counts = {"crossing nets": 0, "partition pins joined": 0, "without driver side": 0,
                  "without receiver side": 0, "without top side": 0, "not connected through": 0}
        bare_instances = {tokens[name] for name, cell in instances.items() if cell not in parts}
        used = set()
        lacking = []
        for net in top.nets():
            pins = []
            for fields in net["*CONN"]:
                head, _, port = fields[1].rpartition(delimiter)
                if fields[0] == "*I" and (head in bare_instances or (head, port) in on_ports
                                          or cell_of(fields) in levels):
                    pins.append((head, port, fields[2]))
            if not pins:
                write_net(out, net["name"], net["cap"], net["*CONN"], [fields[1:] for fields in net["*CAP"]],
                          [fields[1:] for fields in net["*RES"]])
                continue

            counts["crossing nets"] += 1
            conn = list(net["*CONN"])
            caps = [fields[1:] for fields in net["*CAP"]]
            resistors = [fields[1:] for fields in net["*RES"]]
            total = net["cap"]
            sides = []
            for head, port, direction in pins:
                found = on_ports.get((head, port))
                if found is None:
                    side = "without driver side" if direction == "O" else "without receiver side"
                    counts[side] += 1
                    sides.append(side)
                    continue
                prefix, record = found
                used.add((head, port))
                counts["partition pins joined"] += 1
                if len(record["ports"]) > 1:
                    raise Failed(f"{placed(record['name'], prefix, head)} joins the ports "
                                 f"{', '.join(record['ports'])} of one partition, which a merged net can't hold")
                own = {placed(node, prefix, head) for node in own_nodes(record, record["name"], delimiter)}
                conn += [[fields[0], placed(fields[1], prefix, head), *fields[2:]] for fields in record["conn"]
                         if fields[0] != "*P"]
                caps += grounded([[placed(field, prefix, head) for field in fields] for fields in record["caps"]],
                                 own)
                resistors += [[placed(fields[1], prefix, head), placed(fields[2], prefix, head), fields[3]]
                              for fields in record["res"]]
                total += record["cap"]
            pin_nodes = [fields[1] for fields in conn if fields[0] in ("*I", "*P")]
            if not sides and not connected(pin_nodes, [fields[:2] for fields in resistors]):
                counts["not connected through"] += 1
                sides.append("not connected through")
            if sides:
                lacking.append(f"{top.names.get(net['name'], net['name'])} ({', '.join(sides)})")

            write_net(out, net["name"], total, conn, caps, resistors)

        # Partition nets on a pin that no net of the top reaches keep their own name
        for (head, port), (prefix, record) in sorted(on_ports.items()):
            if (head, port) in used:
                continue
            counts["without top side"] += 1
            lacking.append(f"{prefix}{port} (without top side)")
            write_net(out, placed(record["name"], prefix, head), record["cap"],
                      [["*I" if fields[0] == "*P" else fields[0], placed(fields[1], prefix, head), *fields[2:]]
                       for fields in record["conn"]],
                      [[placed(field, prefix, head) for field in fields[1:]] for fields in record["caps"]],
                      [[placed(field, prefix, head) for field in fields[1:]] for fields in record["res"]])
        out.close()
    except (Failed, OSError) as error:
        print(f"SPEF merge: FAIL, {error}")
        return 1

    counts["crossing nets"] += counts["without top side"]
    counts["lacking a side"] = len(lacking)
    summary = {"instances": instances, "counts": counts, "lacking": lacking,
               "seconds": round(time.monotonic() - start, 1)}
    pathlib.Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"SPEF merge: {counts['crossing nets']} nets across partition pins, {counts['partition pins joined']} "
          f"partition pins joined, {counts['lacking a side']} nets lacking a side, in {summary['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
