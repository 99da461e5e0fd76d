#!/usr/bin/env python3
"""Hand-off check: reads the collected views in fresh OpenROAD and OpenSTA sessions.

    python3 scripts/handoff_check/check.py --handoff build/handoff --layout build \\
        --level vpu_lane_group --level vpu_permute --level vpu_top --top vpu_top \\
        --macro vpu_lane_group=fakeram_256x64 --macro vpu_permute=fakeram_256x128
"""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
TIMEOUT_S = 1200
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "mbist", "shift")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The view may show at most this much more slack than the netlist (optimism), and at most this
# much less (pessimism): the hold and the setup uncertainty. The reasons are in the integration
# notes, section Hand-off check.
OPTIMISM_PS = 8.0
PESSIMISM_PS = 27.0

# Layers that a level routes on, and so must be obstructed in its abstract
ROUTING_LAYERS = {"partition": [f"M{index}" for index in range(1, 7)], "top": [f"M{index}" for index in range(1, 8)]}


class Failed(Exception):
    pass


def tool(command, env, log):
    """Runs one session with its own log; a crash, a time-out or a missing result is a failure."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {TIMEOUT_S} s, see {log}")
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0:
        error = re.search(r"^(Error.*|\[ERROR.*)$", text, re.M)
        raise Failed(f"{command[0]} stopped with exit {result.returncode}: "
                     f"{error.group(1) if error else 'see ' + str(log)}")
    return text


def sta(script, env, log):
    return tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / script)], env, log)


def between(text, begin, end):
    """Lines that a session printed between two of its marks."""
    match = re.search(rf"^MARK {re.escape(begin)}\n(.*?)^MARK {re.escape(end)}$", text, re.M | re.S)
    if match is None:
        raise Failed(f"the log lacks the marks {begin} and {end}")
    return [line for line in match.group(1).splitlines() if line.strip()]


def results(path):
    lines = pathlib.Path(path).read_text().splitlines() if pathlib.Path(path).is_file() else []
    if not lines or lines[-1] != "done":
        raise Failed(f"{path} ends before its last line")
    return [line.split() for line in lines[:-1]]


def short(items, count=3):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# Manifest

def check_manifest(handoff):
    manifest = handoff / "MANIFEST.tsv"
    if not manifest.is_file():
        raise Failed(f"{manifest} does not exist")
    rows = [(number, line.split("\t")) for number, line in enumerate(manifest.read_text().splitlines(), 1)
            if line.strip() and not line.startswith("#")]
    if not rows or not {"path", "sha256"} <= set(rows[0][1]):
        raise Failed(f"{manifest} has no header row with the columns path and sha256")
    header = rows[0][1]
    listed = {}
    for number, fields in rows[1:]:
        if len(fields) != len(header):
            raise Failed(f"{manifest} line {number} has {len(fields)} fields, not {len(header)}")
        path = fields[header.index("path")]
        digest = fields[header.index("sha256")]
        if not re.fullmatch(r"[0-9a-f]{64}", digest):
            raise Failed(f"{manifest} line {number} has no SHA-256 sum")
        listed[path] = digest

    present = {str(path.relative_to(handoff)) for path in handoff.rglob("*")
               if path.is_file() and path != manifest}
    missing = sorted(set(listed) - present)
    unlisted = sorted(present - set(listed))
    wrong = []
    for name in sorted(set(listed) & present):
        digest = hashlib.sha256()
        with open(handoff / name, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != listed[name]:
            wrong.append(name)
    faults = [f"{len(wrong)} sums differ ({short(wrong)})" if wrong else "",
              f"{len(missing)} listed files missing ({short(missing)})" if missing else "",
              f"{len(unlisted)} files not listed ({short(unlisted)})" if unlisted else ""]
    faults = [fault for fault in faults if fault]
    figure = f"{len(listed)} files, {'; '.join(faults) if faults else 'every sum matches'}"
    return figure, not faults


# Abstract against the layout

def def_pins(def_file):
    """Outline and pin shapes of a DEF, in um, read up to the end of its PINS section."""
    scale = 1000.0
    outline = None
    pins = {}
    name = None
    shapes = []
    placed = None

    def close_port():
        if name is not None and placed is not None:
            x, y, orient = placed
            for layer, x1, y1, x2, y2 in shapes:
                if orient in ("N", "FN"):
                    box = (x + x1, y + y1, x + x2, y + y2) if orient == "N" else (x - x2, y + y1, x - x1, y + y2)
                elif orient in ("S", "FS"):
                    box = (x - x2, y - y2, x - x1, y - y1) if orient == "S" else (x + x1, y - y2, x + x2, y - y1)
                elif orient in ("E", "FE"):
                    box = (x + y1, y - x2, x + y2, y - x1) if orient == "E" else (x + y1, y + x1, x + y2, y + x2)
                else:
                    box = (x - y2, y + x1, x - y1, y + x2) if orient == "W" else (x - y2, y - x2, x - y1, y - x1)
                pins.setdefault(name, []).append((layer, *(value / scale for value in box)))

    in_pins = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                outline = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                close_port()
                break
            elif in_pins:
                if words[0] == "-":
                    close_port()
                    name, shapes, placed = words[1], [], None
                    pins.setdefault(name, [])
                if "PORT" in words:
                    close_port()
                    shapes, placed = [], None
                if "LAYER" in words:
                    numbers = [float(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                    shapes.append((words[words.index("LAYER") + 1], *numbers[:4]))
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        placed = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
    if outline is None:
        raise Failed(f"{def_file} has no DIEAREA")
    if not in_pins:
        raise Failed(f"{def_file} has no PINS section")
    return outline, pins


def sides(shapes, width, height):
    """Edges that a pin's shapes touch: N, S, E, W, or 'inside' for a pin that touches none."""
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(x1) < 5e-4:
            found.add("W")
        if abs(x2 - width) < 5e-4:
            found.add("E")
        if abs(y1) < 5e-4:
            found.add("S")
        if abs(y2 - height) < 5e-4:
            found.add("N")
    return "".join(sorted(found)) or "inside"


def covered(boxes, width, height):
    """True where the union of the boxes covers the whole outline."""
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2]) if 0 < value < width]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3]) if 0 < value < height]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def check_lef(level, kind, lef, def_file, tech_lef, out):
    for path in (lef, def_file, tech_lef):
        if not path.is_file():
            raise Failed(f"{path} does not exist")
    dump = out / f"{level}.lef.txt"
    text = tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "lef_dump.tcl")],
                {"LEVEL": level, "TECH_LEF": str(tech_lef), "LEF_FILE": str(lef), "DUMP_FILE": str(dump)},
                out / f"{level}.lef.log")
    messages = [line for line in text.splitlines() if re.match(r"^\[(WARNING|ERROR)", line)]

    size = None
    abstract = {}
    obstructions = {}
    for words in (line.split() for line in dump.read_text().splitlines()):
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and words[4] != "none":
            abstract.setdefault(words[1], []).append((words[4], *map(float, words[5:9])))
        elif words[0] == "pin":
            abstract.setdefault(words[1], [])
        elif words[0] == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))
    if size is None:
        raise Failed(f"OpenROAD wrote no outline of {level}")

    outline, layout = def_pins(def_file)
    faults = []
    if any(abs(a - b) > 5e-4 for a, b in zip(size, outline)):
        faults.append(f"outline {size[0]:.3f} x {size[1]:.3f} um against {outline[0]:.3f} x {outline[1]:.3f} in the DEF")
    missing = sorted(set(layout) - set(abstract))
    extra = sorted(set(abstract) - set(layout))
    if missing:
        faults.append(f"{len(missing)} DEF pins missing ({short(missing)})")
    if extra:
        faults.append(f"{len(extra)} pins not in the DEF ({short(extra)})")
    layers = []
    moved = []
    for name in sorted(set(layout) & set(abstract)):
        if {shape[0] for shape in layout[name]} != {shape[0] for shape in abstract[name]}:
            layers.append(name)
        if sides(layout[name], *outline) != sides(abstract[name], *size):
            moved.append(name)
    if layers:
        faults.append(f"{len(layers)} pins on other layers ({short(layers)})")
    if moved:
        faults.append(f"{len(moved)} pins on another side ({short(moved)})")
    open_layers = [layer for layer in ROUTING_LAYERS[kind] if not covered(obstructions.get(layer, []), *size)]
    if open_layers:
        faults.append(f"obstructions leave {', '.join(open_layers)} open")
    if messages:
        faults.append(f"{len(messages)} messages on reading ({messages[0]})")
    routed = ROUTING_LAYERS[kind]
    figure = (f"outline {size[0]:.3f} x {size[1]:.3f} um, {len(abstract)} pins, "
              f"obstructions {routed[0]} to {routed[-1]}, " + ("; ".join(faults) if faults else "equal to the DEF"))
    return figure, not faults


# Liberty against the netlist

def netlist_ports(rows):
    return {words[1]: (words[2], int(words[3]), tuple(words[4:])) for words in rows if words[0] == "port"}


def check_liberty(level, libs, ports, out):
    for path in libs:
        if not path.is_file():
            raise Failed(f"{path} does not exist")
    lines = []
    for lib in libs:
        # One session a file, because OpenSTA holds every later corner's cell to the first one's pins
        result = out / f"{lib.stem}.pins.txt"
        text = sta("liberty_pins.tcl", {"LEVEL": level, "LIB_FILES": str(lib), "RESULT_FILE": str(result)},
                   out / f"{lib.stem}.pins.log")
        rows = results(result)
        messages = between(text, f"read begin {lib}", f"read end {lib}")
        if any(words[0] == "missing" and words[1] == str(lib) for words in rows):
            lines.append((lib, f"has no cell {level}", False))
            continue
        pins = {words[2]: (words[3], int(words[4]), tuple(words[5:])) for words in rows
                if words[0] == "pin" and words[1] == str(lib)}
        faults = []
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing:
            faults.append(f"{len(missing)} netlist ports missing ({short(missing)})")
        if extra:
            faults.append(f"{len(extra)} pins not in the netlist ({short(extra)})")
        direction = sorted(name for name in set(pins) & set(ports) if pins[name][0] != ports[name][0])
        width = sorted(name for name in set(pins) & set(ports)
                       if pins[name][1:] != ports[name][1:] and name not in direction)
        if direction:
            faults.append(f"{len(direction)} with another direction ({short(direction)})")
        if width:
            faults.append(f"{len(width)} with other bits ({short(width)})")
        if messages:
            faults.append(f"{len(messages)} messages on reading ({messages[0]})")
        bits = sum(value[1] for value in pins.values())
        figure = f"{len(pins)} ports ({bits} bits), " + ("; ".join(faults) if faults else "equal to the netlist's ports")
        lines.append((lib, figure, not faults))
    return lines


# Netlist, parasitics and constraints

def reference_pins(sdc):
    found = re.findall(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]+)\}|([^\s\]]+))\s*\]", sdc.read_text())
    return sorted({braced or bare for braced, bare in found})


def run_netlist(level, mode, corner, files, extra_libs, out, platform, port_slacks):
    tag = f"{level}.{mode}.{corner}"
    result = out / f"{tag}.txt"
    env = {"LEVEL": level, "CORNER": corner, "PLATFORM_DIR": platform, "NETLIST": str(files["v"]),
           "SPEF_FILE": str(files["spef"]), "SDC_FILE": str(files[mode]), "RESULT_FILE": str(result),
           "EXTRA_LIBS": " ".join(map(str, extra_libs)), "PORT_SLACKS": "1" if port_slacks else "0",
           "REFERENCE_PINS": " ".join("{" + pin + "}" for pin in reference_pins(files[mode]))}
    text = sta("netlist_timing.tcl", env, out / f"{tag}.log")
    return text, results(result)


HOLD_PARTS = (("input_delay", "input delay"), ("launch_clock", "launch clock"), ("data_path", "data path"),
              ("capture_clock", "capture clock"), ("crpr", "CRPR"), ("uncertainty", "uncertainty"),
              ("hold_time", "hold time"), ("output_delay", "output delay"))


def hold_path(rows):
    """The worst hold path as the session reported it, with the parts of its slack in ps."""
    found = [words for words in rows if words[0] == "hold_path"]
    if len(found) != 1 or len(found[0]) % 2 != 1:
        raise Failed("the session gave no report of the worst hold path")
    start, end, *pairs = found[0][1:]
    parts = dict(zip(pairs[0::2], pairs[1::2]))
    needed = ("launch_edge", "launch_clock", "input_delay", "arrival", "capture_clock", "required")
    if any(parts.get(name, "none") == "none" for name in needed):
        raise Failed(f"the report of the worst hold path ({start} to {end}) lacks a part of its slack")
    values = {name: float(value) for name, value in parts.items() if value != "none"}
    values["data_path"] = (values["arrival"] - values["launch_edge"] - values["launch_clock"]
                           - values["input_delay"])
    shown = [f"{label} {values[name]:.2f}" for name, label in HOLD_PARTS
             if name == "data_path" or abs(values.get(name, 0.0)) >= 0.005]
    return f"worst hold from {start} to {end}: " + ", ".join(shown)


def judge_netlist(sdc, text, rows):
    faults = []
    boxes = []
    for line in between(text, "link begin", "link end"):
        match = re.search(r"module (\S+) not found", line)
        if match and PHYSICAL.match(match.group(1)):
            boxes.append(match.group(1))
        else:
            faults.append(f"link: {line.strip()}")
    if not any(words[0] == "linked" for words in rows):
        faults.append("the netlist did not link")

    source = sdc.read_text()
    if re.search(r"^\s*source\b|\benv\(", source, re.M):
        faults.append("the SDC reads another file or the environment")
    # A mode that holds the clock gates' test enable gets it timed at 0 by the SDC's "Clock gates"
    # block, since the timer passes no rising edge through a gate whose test enable is held at 1.
    # The timer then warns that the constant differs on exactly those pins, and only there.
    overridden = set()
    for block in re.findall(r"^# Clock gates\n(?:#.*\n)*set_case_analysis 0 \[get_pins \{([^}]*)\}\]", source, re.M):
        overridden.update(block.split())

    def expected(line):
        match = re.search(r"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+?)\.?$",
                          line.strip())
        return match is not None and match.group(1) in overridden

    sdc_messages = [line for line in between(text, "sdc begin", "sdc end") if not expected(line)]
    if sdc_messages:
        faults.append(f"{len(sdc_messages)} SDC messages ({sdc_messages[0].strip()})")

    setup_messages = [line for line in between(text, "check_setup begin", "check_setup end")
                      if not line.startswith(" ") and not expected(line)]
    if setup_messages:
        faults.append("; ".join(line.strip().removeprefix("Warning: ") for line in setup_messages))
    undelayed = [words[1] for words in rows if words[0] == "undelayed" and words[3] != "1"]
    if undelayed:
        faults.append(f"{len(undelayed)} ports with no budget or path constraint ({short(undelayed)})")

    one_sided = [words[1] for words in rows if words[0] == "one_sided"]
    if one_sided:
        faults.append(f"{len(one_sided)} outputs timed for setup or hold only ({short(one_sided)})")

    annotation = between(text, "annotation begin", "annotation end")
    counts = [int(match.group(1)) for match in (re.match(r"Found (\d+)", line) for line in annotation) if match]
    if len(counts) != 2:
        raise Failed("report_parasitic_annotation gave no counts")
    unannotated = [words for words in rows if words[0] == "unannotated"]
    loaded = [words[1] for words in unannotated if words[2] != "0"]
    if counts[1]:
        faults.append(f"{counts[1]} partially annotated drivers")
    if loaded or len(unannotated) != counts[0]:
        faults.append(f"{len(loaded)} unannotated drivers with loads ({short(loaded)})")
    worst = {words[1]: words[2] for words in rows if words[0] == "worst"}
    setup = worst.get("max", "none")
    hold = worst.get("min", "none")
    if setup == "none" and hold == "none":
        faults.append("no constrained path")
    figure = (f"{len(loaded)} unannotated nets ({len(unannotated) - len(loaded)} drivers without load left out), "
              f"setup {setup} ps, hold {hold} ps")
    if hold != "none":
        try:
            figure += f" ({hold_path(rows)})"
        except Failed as error:
            faults.append(str(error))
    if boxes:
        figure += f", {len(set(boxes))} physical cell types unlinked"
    return figure + (", " + "; ".join(faults) if faults else ", complete"), not faults


# The top's view in a wrapper

def write_wrapper(top, ports, path):
    declarations = []
    for name, (direction, width, bits) in ports.items():
        span = ""
        if bits != (name,):
            first = int(re.search(r"\[(\d+)\]$", bits[0]).group(1))
            last = int(re.search(r"\[(\d+)\]$", bits[-1]).group(1))
            span = f"[{first}:{last}] "
        declarations.append(f"  {direction} {span}{name};")
    lines = [f"module {top}_wrapper ({', '.join(ports)});", *declarations,
             f"  {top} u_unit ({', '.join(f'.{name}({name})' for name in ports)});", "endmodule", ""]
    path.write_text("\n".join(lines))


def slacks(rows):
    return {(words[1], words[2]): words[3] for words in rows if words[0] == "slack"}


def check_wrapper(top, corner, lib, sdc, ports, rows, out, platform):
    wrapper = out / f"{top}_wrapper.v"
    write_wrapper(top, ports, wrapper)
    latency = " ".join("{" + words[1] + "} {" + words[3] + " " + words[4] + "}"
                       for words in rows if words[0] == "reference" and len(words) == 5)
    missing = [words[1] for words in rows if words[0] == "reference" and words[2] == "missing"]
    if missing:
        raise Failed(f"the SDC counts from {short(missing)}, which the netlist lacks")
    result = out / f"{top}.wrapper.{corner}.txt"
    sta("wrapper_timing.tcl", {"CORNER": corner, "PLATFORM_DIR": platform, "LIB_FILE": str(lib),
                               "WRAPPER": str(wrapper), "WRAPPER_TOP": f"{top}_wrapper", "SDC_FILE": str(sdc),
                               "LATENCY": latency, "RESULT_FILE": str(result)},
        out / f"{top}.wrapper.{corner}.log")
    view = slacks(results(result))
    netlist = slacks(rows)
    free = {words[1] for words in rows if words[0] == "undelayed"}
    compared = 0
    worst = (0.0, "")
    outside = []
    lost = []
    for key in sorted(set(view) | set(netlist)):
        if key[0] in free:
            continue
        label = f"{key[0]} {'setup' if key[1] == 'max' else 'hold'}"
        theirs = netlist.get(key, "none")
        ours = view.get(key, "none")
        if theirs == "none" and ours == "none":
            continue
        if theirs == "none" or ours == "none":
            lost.append(label)
            continue
        compared += 1
        difference = float(ours) - float(theirs)
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
            outside.append(label)
    faults = []
    if outside:
        faults.append(f"{len(outside)} outside ({short(outside)})")
    if lost:
        faults.append(f"{len(lost)} timed on one side only ({short(lost)})")
    if compared == 0:
        faults.append("no port slack to compare")
    figure = (f"{compared} port slacks, view minus netlist at most {worst[0]:+.2f} ps ({worst[1] or 'none'}), "
              f"tolerance +{OPTIMISM_PS:g} / -{PESSIMISM_PS:g} ps")
    return figure + ("; " + "; ".join(faults) if faults else ""), not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--layout", default="build", help="folder of the levels' final.def")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="LEVEL=NAME",
                        help="an SRAM that a level contains, read from the kit")
    parser.add_argument("--out", default="build/handoff_check/run")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff).resolve()
    layout = pathlib.Path(args.layout).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = str(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    tech_lef = pathlib.Path(platform) / "lef" / "asap7_tech_1x_201209.lef"
    macros = {}
    for entry in args.macro:
        level, _, name = entry.partition("=")
        macros.setdefault(level, []).append(pathlib.Path(platform) / "lib" / "NLDM" / f"{name}.lib")
    partitions = [level for level in args.level if level != args.top]

    def files(level):
        folder = handoff / level
        found = {"v": folder / f"{level}.v", "spef": folder / f"{level}.spef", "lef": folder / f"{level}.lef"}
        found.update({mode: folder / f"{level}_{mode}.sdc" for mode in MODES})
        found.update({corner: folder / f"{level}_{corner}.lib" for corner in CORNERS})
        return found

    def extra_libs(level, corner):
        if level == args.top:
            return [files(partition)[corner] for partition in partitions]
        return macros.get(level, [])

    lines = []
    passed = True

    def report(name, work):
        nonlocal passed
        try:
            figure, good = work()
        except Failed as error:
            figure, good = f"cannot run: {error}", False
        passed = passed and good
        lines.append(f"Hand-off {name}: {figure} {'PASS' if good else 'FAIL'}")
        print(lines[-1], flush=True)

    report("manifest", lambda: check_manifest(handoff))

    # Netlist sessions, two at a time: every mode at the slow corner, and the top's functional mode
    # at the other corners for the wrapper comparison
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level in args.level:
            for mode in MODES:
                for corner in CORNERS if (level == args.top and mode == "func") else ("slow",):
                    missing = [path for path in (files(level)["v"], files(level)["spef"], files(level)[mode],
                                                 *extra_libs(level, corner)) if not path.is_file()]
                    if missing:
                        jobs[(level, mode, corner)] = Failed(f"{short(map(str, missing))} missing")
                        continue
                    jobs[(level, mode, corner)] = pool.submit(
                        run_netlist, level, mode, corner, files(level), extra_libs(level, corner), out, platform,
                        level == args.top and mode == "func")

        def session(key):
            job = jobs[key]
            if isinstance(job, Failed):
                raise job
            try:
                return job.result()
            except Failed:
                raise
            except Exception as error:
                raise Failed(f"{type(error).__name__}: {error}")

        for level in args.level:
            kind = "top" if level == args.top else "partition"
            report(f"LEF {level}", lambda: check_lef(level, kind, files(level)["lef"], layout / level / "final.def",
                                                    tech_lef, out))

        # The Liberty pins are held to the ports that the functional session read from the netlist
        for level in args.level:
            try:
                ports = netlist_ports(session((level, "func", "slow"))[1])
                verdicts = check_liberty(level, [files(level)[corner] for corner in CORNERS], ports, out)
            except Failed as error:
                verdicts = [(pathlib.Path(level), f"cannot run: {error}", False)]
            for lib, figure, good in verdicts:
                report(f"Liberty {lib.name}", lambda: (figure, good))

        for level in args.level:
            for mode in MODES:
                report(f"netlist {level} {mode}",
                       lambda: judge_netlist(files(level)[mode], *session((level, mode, "slow"))))

        for corner in CORNERS:
            def wrapper():
                rows = session((args.top, "func", corner))[1]
                return check_wrapper(args.top, corner, files(args.top)[corner], files(args.top)["func"],
                                     netlist_ports(rows), rows, out, platform)
            report(f"wrapper {args.top} {corner} func", wrapper)

    failed = sum(1 for line in lines if line.endswith(" FAIL"))
    print(f"Hand-off check: {len(lines) - failed} of {len(lines)} items pass {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
