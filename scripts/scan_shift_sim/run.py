#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist in Verilator.

    python3 scripts/scan_shift_sim/run.py vpu_lane_group build/vpu_lane_group/8_placed.v \\
        build/vpu_lane_group/scan_chains.txt
    python3 scripts/scan_shift_sim/run.py vpu_top build/vpu_top/8_placed.v build/vpu_top/scan_chains.txt \\
        --part vpu_lane_group build/vpu_lane_group/8_placed.v build/vpu_lane_group/scan_chains.txt \\
        --part vpu_permute build/vpu_permute/8_placed.v build/vpu_permute/scan_chains.txt
"""

import argparse
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"
SRAM_MODELS = [ROOT / "tb" / "models" / "fakeram_256x64.sv", ROOT / "tb" / "models" / "fakeram_256x128.sv"]
THREADS = 4
TIMEOUT_S = 3600

# Bits shifted through every chain beyond the longest chain's length
PATTERN_BITS = 256

# Ports held during shift; every other input is tied low
CLOCK_PORTS = {"clk", "hclk"}
HELD_PORTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}

REPEATER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CHAIN_LINE = re.compile(r"^scan_in\[(\d+)\]\s+->\s+scan_out\[(\d+)\]\s+(\S+)\s+([HL])\s+(\d+) flops")


class Failed(Exception):
    pass


# Structural Verilog

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failed(f"unreadable Verilog near '{text[position:position + 40]}'")
            return found
        found.append(match.group(1))
        position = match.end()


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bit names of a signal, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_expression(items, module):
    """Bits of a connection: a net, a bit or part select, a constant or a concatenation."""
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise Failed(f"{module.name}: unclosed concatenation")
        bits, part, depth = [], [], 0
        for item in items[1:-1]:
            depth += {"{": 1, "}": -1}.get(item, 0)
            if item == "," and depth == 0:
                bits += parse_expression(part, module)
                part = []
            else:
                part.append(item)
        return bits + parse_expression(part, module)
    if re.match(r"\d+'", items[0]):
        constant = re.match(r"(\d+)'[bB]([01]+)$", items[0])
        if not constant:
            raise Failed(f"{module.name}: constant {items[0]} is not binary")
        width, value = constant.groups()
        return [f"1'b{bit}" for bit in value.zfill(int(width))]
    name = name_of(items[0])
    if len(items) == 1:
        return module.bits(name)
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return [f"{name}[{items[2]}]"]
    if len(items) == 6 and items[1] == "[" and items[3] == ":" and items[5] == "]":
        high, low = int(items[2]), int(items[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise Failed(f"{module.name}: unparsed connection {' '.join(items)}")


def parse_statement(items, module):
    keyword = items[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = items[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for item in rest:
            if item == ",":
                continue
            name = name_of(item)
            if span:
                module.ranges[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equal = items.index("=")
        left = parse_expression(items[1:equal], module)
        right = parse_expression(items[equal + 1:], module)
        if len(left) != len(right):
            raise Failed(f"{module.name}: assign of unequal widths")
        module.aliases += zip(left, right)
        return
    if len(items) >= 3 and items[2] == "(":
        cell, instance = name_of(items[0]), name_of(items[1])
        connections = {}
        body = items[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise Failed(f"{module.name}: instance {instance} has a connection by order")
            pin = name_of(body[index + 1])
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            connections[pin] = parse_expression(body[index + 3:end], module)
            index = end + 1
        module.instances.append((cell, instance, connections))
        return
    raise Failed(f"{module.name}: unparsed statement {' '.join(items[:6])}")


def read_netlist(path):
    items = tokens(pathlib.Path(path).read_text())
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            raise Failed(f"{path}: expected a module, found {items[index]}")
        module = Module(name_of(items[index + 1]))
        end = items.index(";", index)
        module.ports = [name_of(item) for item in items[index + 3:end - 1] if item != ","]
        index = end + 1
        statement = []
        while items[index] != "endmodule":
            statement.append(items[index])
            if items[index] == ";":
                parse_statement(statement[:-1], module)
                statement = []
            index += 1
        modules[module.name] = module
        index += 1
    return modules


# Chains

class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.instances = {module.name: {instance: (cell, connections)
                                        for cell, instance, connections in module.instances}
                          for module in modules.values()}
        self.loads = {}
        for module in modules.values():
            loads = {}
            for cell, instance, connections in module.instances:
                for pin, bits in connections.items():
                    for offset, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((cell, instance, pin, offset, len(bits)))
            for left, right in module.aliases:
                loads.setdefault(right, []).append(("=", left, None, 0, 1))
                loads.setdefault(left, []).append(("=", right, None, 0, 1))
            self.loads[module.name] = loads

    def port_bit(self, module, port, index):
        bits = self.modules[module].bits(port)
        if len(bits) == 1:
            return bits[0]
        high, low = self.modules[module].ranges[port]
        return bits[high - index] if high >= low else bits[index - high]

    def bit_index(self, module, port, offset, width):
        high, low = self.modules[module].ranges.get(port, (0, 0))
        return high - offset if high >= low else high + offset

    def next_stop(self, module, net, inverted):
        """The chain's next stop from a net, through repeaters and inverters and assigns."""
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            bit, odd = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if re.match(r"scan_out\[\d+\]$|scan_out$", bit) and self.modules[module].directions.get("scan_out") == "output":
                stops.append(("out", bit, odd))
            for cell, instance, pin, offset, width in self.loads[module].get(bit, []):
                if cell == "=":
                    pending.append((instance, odd))
                elif pin == "A" and (REPEATER.match(cell) or INVERTER.match(cell)):
                    output = self.output_of(module, instance, "Y")
                    pending.append((output, odd ^ bool(INVERTER.match(cell))))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    stops.append(("flop", instance, odd))
                elif pin == "scan_in" and cell in self.modules:
                    stops.append(("part", (cell, instance, self.bit_index(cell, pin, offset, width)), odd))
        if len(stops) != 1:
            raise Failed(f"{module}: net {net} leads to {len(stops)} chain stops"
                         + (f" ({', '.join(str(stop[1]) for stop in stops[:4])})" if stops else ""))
        return stops[0]

    def output_of(self, module, instance, pin):
        cell, connections = self.instances[module][instance]
        if not connections.get(pin):
            raise Failed(f"{module}: {instance} has no {pin} connection")
        return connections[pin][0]

    def port_net(self, module, instance, port, index):
        cell, connections = self.instances[module][instance]
        bits = connections.get(port, [])
        high, low = self.modules[cell].ranges.get(port, (0, 0))
        offset = high - index if high >= low else index - high
        if offset >= len(bits):
            raise Failed(f"{module}: {instance}.{port}[{index}] is not connected")
        return bits[offset]

    def trace(self, module, index, depth=0):
        """Flops, inversion parity, scan_out index and partition segments of the chain from scan_in[index]."""
        if depth > 4:
            raise Failed(f"{module}: partitions nest too deep")
        net = self.port_bit(module, "scan_in", index)
        flops, odd, segments = 0, False, []
        for _ in range(100000):
            kind, where, odd = self.next_stop(module, net, odd)
            if kind == "out":
                return flops, odd, int(re.search(r"\[(\d+)\]", where).group(1)), segments
            if kind == "flop":
                flops += 1
                odd = not odd
                net = self.output_of(module, where, "QN")
            else:
                cell, instance, part_index = where
                part_flops, part_odd, part_out, _ = self.trace(cell, part_index, depth + 1)
                if part_out != part_index:
                    raise Failed(f"{instance}: scan_in[{part_index}] ends at scan_out[{part_out}]")
                segments.append((cell, instance, part_index))
                flops += part_flops
                odd ^= part_odd
                net = self.port_net(module, instance, "scan_out", part_out)
        raise Failed(f"{module}: chain from scan_in[{index}] does not end")


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise Failed(f"{path}: unparsed line '{line[:60]}'")
        if match.group(4) != "H":
            raise Failed(f"{path}: chain {match.group(1)} shifts on the falling edge, which the bench does not drive")
        chains[int(match.group(1))] = (int(match.group(2)), int(match.group(5)))
    if not chains:
        raise Failed(f"{path} lists no chain")
    return chains


# Cell models

ICG_TEMPLATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(out):
    """Models of the kit's slow-corner cells from their Liberty, and of the clock gates that Yosys leaves out."""
    models = out / "cells.v"
    if models.is_file():
        return models
    out.mkdir(parents=True, exist_ok=True)
    work = pathlib.Path(tempfile.mkdtemp(dir=out))
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise Failed(f"no {group} {flavour} SS Liberty in {lib_dir}")
            plain = work / found[-1].name.removesuffix(".gz")
            opener = gzip.open if found[-1].suffix == ".gz" else open
            with opener(found[-1], "rt") as source:
                plain.write_text(source.read())
            libs.append(plain)
    modelled = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs) + f"write_verilog -noattr {modelled}\n"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0:
        raise Failed(f"Yosys could not model the cells: {result.stderr.strip()[-200:]}")
    gates = []
    for lib in libs:
        cells = re.split(r"^\s*cell\s*\(\s*(\w+)\s*\)", lib.read_text(), flags=re.M)
        for name, body in zip(cells[1::2], cells[2::2]):
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not kind:
                continue
            if kind.group(1) != "latch_posedge_precontrol":
                raise Failed(f"{name} is a {kind.group(1)} clock gate, which has no model here")
            gates.append(ICG_TEMPLATE.format(name=name))
    (work / "cells.v").write_text(modelled.read_text() + "\n" + "\n".join(gates))
    (work / "cells.v").replace(models)
    shutil.rmtree(work)
    return models


# Bench top

def physical_cells(modules):
    """Empty modules for the tap, fill and decap cells, which have no Liberty view."""
    masters = {}
    for module in modules.values():
        for cell, instance, connections in module.instances:
            if PHYSICAL.match(cell):
                if any(connections.values()):
                    raise Failed(f"{module.name}: physical cell {instance} ({cell}) has connections")
                masters[cell] = True
    return "".join(f"module {cell};\nendmodule\n" for cell in sorted(masters))


def wrapper(module, width):
    lines = [f"module scan_shift_dut (input clock, input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);",
             f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port in HELD_PORTS:
            connections.append(f".{port}(1'b{HELD_PORTS[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append("    " + ",\n    ".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the chain list that scan stitching wrote")
    parser.add_argument("--part", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="a partition's netlist and chain list")
    parser.add_argument("--out", help="default build/checks/LEVEL/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build" / "checks" / args.level / "scan_shift").resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        for path in [args.netlist, args.chains] + [file for part in args.part for file in part[1:]] + SRAM_MODELS:
            if not pathlib.Path(path).is_file():
                raise Failed(f"{path} does not exist")
        for tool in ("yosys", "verilator"):
            if not shutil.which(tool):
                raise Failed(f"{tool} is not installed")

        inputs = [pathlib.Path(path) for path in [args.netlist, args.chains] + [file for part in args.part for file in part[1:]]]
        before = [(path.stat().st_size, path.stat().st_mtime_ns) for path in inputs]

        # Chains from the netlists, against the chain lists
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise Failed(f"{args.netlist} has no module {args.level}")
        lists = {args.level: read_chains(args.chains)}
        netlists = [pathlib.Path(args.netlist).resolve()]
        for module, netlist, chains in args.part:
            part_modules = read_netlist(netlist)
            if module not in part_modules:
                raise Failed(f"{netlist} has no module {module}")
            modules.update(part_modules)
            lists[module] = read_chains(chains)
            netlists.append(pathlib.Path(netlist).resolve())
        netlist = Netlist(modules)
        top = modules[args.level]
        if "scan_in" not in top.directions or "scan_out" not in top.directions:
            raise Failed(f"{args.level} has no scan_in or scan_out port")
        width = len(top.bits("scan_in"))

        table = []
        total = 0
        for index in range(width):
            flops, odd, end, segments = netlist.trace(args.level, index)
            listed = 0
            for cell, instance, part_index in segments:
                if part_index not in lists.get(cell, {}):
                    raise Failed(f"{instance}: chain {part_index} is not in the chain list of {cell}")
                listed += lists[cell][part_index][1]
            own = lists[args.level].get(index)
            if own:
                if own[0] != end:
                    raise Failed(f"scan_in[{index}] ends at scan_out[{end}], the chain list says scan_out[{own[0]}]")
                listed += own[1]
            elif not segments:
                raise Failed(f"scan_in[{index}] carries a chain that no list names")
            if flops != listed:
                raise Failed(f"scan_in[{index}] passes {flops} flops in the netlist, the chain lists give {listed}")
            table.append((index, end, flops, int(odd)))
            total += flops
        for index in lists[args.level]:
            if index >= width:
                raise Failed(f"chain {index} of the list is beyond scan_in[{width - 1}:0]")

        # Bench
        (out / "chains.txt").write_text("".join(f"{index} {end} {flops} {odd}\n" for index, end, flops, odd in table))
        (out / "scan_shift_dut.sv").write_text(wrapper(top, width) + physical_cells(modules))
        cycles = max(flops for _, _, flops, _ in table) + PATTERN_BITS
        models = cell_models(ROOT / "build" / "checks" / "cell_models")
        build = out / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--build-jobs", str(THREADS), "-O1", "--top-module", "scan_shift_tb", "-Mdir", str(build),
                   f"-GWIDTH={width}", f"-GCYCLES={cycles}", str(models), *map(str, SRAM_MODELS),
                   *map(str, netlists), str(out / "scan_shift_dut.sv"), str(BENCH)]
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        if result.returncode != 0:
            error = re.search(r"^%Error.*$", (out / "build.log").read_text(), re.M)
            raise Failed(f"Verilator could not build the bench: {error.group(0) if error else 'see ' + str(out / 'build.log')}")
        with open(out / "sim.log", "w") as log:
            result = subprocess.run([str(build / "Vscan_shift_tb"), f"+chains={out / 'chains.txt'}",
                                     f"+seed={args.seed}"], stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        text = (out / "sim.log").read_text()
        summary = re.search(r"^scan shift: (\d+) bits checked, (\d+) wrong$", text, re.M)
        if not summary:
            raise Failed(f"the simulation gave no summary (exit {result.returncode}), see {out / 'sim.log'}")
        checked, wrong = int(summary.group(1)), int(summary.group(2))
        after = [(path.stat().st_size, path.stat().st_mtime_ns) for path in inputs]
        changed = [str(path) for path, old, new in zip(inputs, before, after) if old != new]
        if changed:
            raise Failed(f"{', '.join(changed)} changed during the run")
        verdict = "PASS" if result.returncode == 0 and wrong == 0 and checked > 0 else "FAIL"
    except (Failed, subprocess.TimeoutExpired) as error:
        print(f"Scan shift {args.level}: FAIL, {error}")
        return 1

    print(f"Scan shift {args.level}: {len(table)} chains, {total} flops, {checked} bits checked at the scan outputs, "
          f"{wrong} wrong {verdict}")
    if wrong:
        for line in re.findall(r"^wrong bit.*$", text, re.M)[:5]:
            print(f"    {line}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
