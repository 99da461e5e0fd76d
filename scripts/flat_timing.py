#!/usr/bin/env python3
"""Flat setup and hold timing of the top with its partitions, in OpenSTA.

    python3 scripts/flat_timing.py vpu_top \\
        --netlist vpu_top=build/vpu_top/8_placed.v --def vpu_top=build/vpu_top/8_placed.def \\
        --netlist vpu_lane_group=build/vpu_lane_group/8_placed.v --def vpu_lane_group=build/vpu_lane_group/8_placed.def \\
        --netlist vpu_permute=build/vpu_permute/8_placed.v --def vpu_permute=build/vpu_permute/8_placed.def \\
        --lef build/vpu_lane_group/vpu_lane_group.lef --lef build/vpu_permute/vpu_permute.lef
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
THREADS = 4
TIMEOUT_S = 3600
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failed(Exception):
    pass


def pairs(entries, option):
    found = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if not path:
            raise Failed(f"{option} {entry}: give LEVEL=FILE")
        path = pathlib.Path(path)
        if not path.is_file():
            raise Failed(f"{path} does not exist")
        found[level] = path.resolve()
    return found


def stamps(paths):
    return {path: (path.stat().st_size, path.stat().st_mtime_ns) for path in paths}


def run(command, env, log):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {TIMEOUT_S} s, see {log}")
    text = log.read_text()
    if result.returncode != 0:
        error = re.search(r"^(Error.*|\[ERROR.*)$", text, re.M)
        raise Failed(f"{command[0]} stopped with exit {result.returncode}: "
                     f"{error.group(1) if error else 'no error message, see ' + str(log)}")
    return text


def estimate(level, def_file, lefs, out, platform):
    """Placement estimate of a level's wires, written as SPEF by OpenROAD."""
    spef = out / f"{level}.estimated.spef"
    env = {"LEVEL": level, "DEF_FILE": str(def_file), "SPEF_FILE": str(spef), "PLATFORM_DIR": platform,
           "EXTRA_LEFS": " ".join(str(lef) for lef in lefs)}
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
         str(ROOT / "scripts" / "flat_timing_parasitics.tcl")], env, out / f"{level}.parasitics.log")
    if not spef.is_file():
        raise Failed(f"OpenROAD wrote no {spef}")
    return spef


def merge(top, parasitics, bare, merged, out):
    """The merged SPEF of the flat design, and the merge's counts."""
    summary = out / "flat_spef.json"
    command = [sys.executable, str(ROOT / "scripts" / "flat_spef_merge.py"), "--top", str(parasitics[top]),
               "--out", str(merged), "--summary", str(summary)]
    for level in parasitics:
        if level != top:
            command += ["--part", f"{level}={parasitics[level]}"]
    if bare:
        command += ["--levels", *bare]
    log = out / "flat_spef.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    text = log.read_text().strip()
    if result.returncode != 0 or not text.startswith("SPEF merge: "):
        raise Failed(text.removeprefix("SPEF merge: FAIL, ") if text.startswith("SPEF merge: FAIL")
                     else f"the SPEF merge stopped with exit {result.returncode}, see {log}")
    return json.loads(summary.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="extracted parasitics of a level, read for each of its instances")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="placed layout of a level without a SPEF, whose wires are estimated")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the partitions, for the top's DEF")
    parser.add_argument("--sdc", help="default flow/constraints/TOP.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--out", help="default build/checks/flat")
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build" / "checks" / "flat").resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = str(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")

    try:
        netlists = pairs(args.netlist, "--netlist")
        spefs = pairs(args.spef, "--spef")
        defs = pairs(args.defs, "--def")
        lefs = [pathlib.Path(lef).resolve() for lef in args.lef]
        for lef in lefs:
            if not lef.is_file():
                raise Failed(f"{lef} does not exist")
        sdc = pathlib.Path(args.sdc or ROOT / "flow" / "constraints" / f"{args.top}.sdc").resolve()
        if not sdc.is_file():
            raise Failed(f"{sdc} does not exist")
        if args.top not in netlists:
            raise Failed(f"no netlist of {args.top}")

        inputs = [*netlists.values(), *spefs.values(), *defs.values(), *lefs, sdc]
        before = stamps(inputs)

        # Parasitics of every level: extracted where given, else estimated from the placement. A
        # partition without either is timed without its wires, and every net across its pins fails.
        if args.top not in spefs and args.top not in defs:
            raise Failed(f"{args.top} has neither a SPEF nor a DEF")
        parasitics = {}
        for level in netlists:
            if level in spefs:
                parasitics[level] = spefs[level]
            elif level in defs:
                parasitics[level] = estimate(level, defs[level], lefs, out, platform)
        bare = sorted(set(netlists) - set(parasitics))
        estimated = sorted(set(parasitics) - set(spefs))
        extracted = set(spefs) >= set(netlists)
        if extracted:
            source = "extracted parasitics, propagated clocks"
        elif not spefs and not bare:
            source = "placement estimates, ideal clocks"
        else:
            kinds = [(f"extracted parasitics of {', '.join(sorted(spefs))}", spefs),
                     (f"placement estimates of {', '.join(estimated)}", estimated),
                     (f"no parasitics for {', '.join(bare)}", bare)]
            source = ", ".join(text for text, levels in kinds if levels) + ", ideal clocks"

        # One network a net, joined at the partition pins
        merged = out / "flat.spef"
        summary = merge(args.top, parasitics, bare, merged, out)
        crossing = summary["counts"]["crossing nets"]
        lacking = summary["counts"]["lacking a side"]
        instances = {}
        for instance, level in summary["instances"].items():
            instances.setdefault(level, []).append(instance)

        # Every mode at once, the threads shared out between them
        threads = str(max(1, THREADS // len(args.modes)))
        env = {"TOP": args.top, "REPORT_DIR": str(out), "PLATFORM_DIR": platform, "SDC_FILE": str(sdc),
               "PROPAGATED": "1" if extracted else "0",
               "NETLISTS": " ".join(str(netlists[level]) for level in netlists if level != args.top)
               + f" {netlists[args.top]}",
               "SPEF_FILE": str(merged),
               "INSTANCES": " ".join(f"{level} {{{' '.join(sorted(names))}}}"
                                     for level, names in sorted(instances.items()))}
        with concurrent.futures.ThreadPoolExecutor(len(args.modes)) as pool:
            runs = {mode: pool.submit(run, ["sta", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                            str(ROOT / "scripts" / "flat_timing.tcl")],
                                      {**env, "MODE": mode}, out / f"{mode}.log")
                    for mode in args.modes}

        results = []
        verdict = "PASS"
        for mode in args.modes:
            text = runs[mode].result()
            missing = sorted(set(re.findall(r"module (\S+) not found", text)))
            missing = [module for module in missing if not PHYSICAL.match(module)]
            if missing:
                raise Failed(f"{', '.join(missing)} has neither a netlist nor a Liberty view")
            annotation = re.search(rf"^Flat {mode}: annotation, (\d+) loaded drivers without parasitics, "
                                   rf"(\d+) drivers partly annotated$", text, re.M)
            slacks = re.search(rf"^Flat {mode}: (setup SS .*)$", text, re.M)
            partitions = re.search(rf"^Flat {mode}: partitions (.*)$", text, re.M)
            if not annotation or not slacks or not partitions:
                raise Failed(f"no result of mode {mode} in {out / (mode + '.log')}")
            if int(annotation.group(1)):
                verdict = "FAIL"
                results.append(f"{mode} {annotation.group(1)} loaded drivers without parasitics")
            if int(annotation.group(2)):
                verdict = "FAIL"
                results.append(f"{mode} {annotation.group(2)} drivers partly annotated")
            if re.search(r" -\d", slacks.group(1)):
                verdict = "FAIL"
            results.append(f"{mode} {slacks.group(1)}")
        changed = [str(path) for path, stamp in stamps(inputs).items() if before[path] != stamp]
        if changed:
            raise Failed(f"{', '.join(changed)} changed during the run")
    except Failed as error:
        print(f"Flat timing {args.top}: FAIL, {error}")
        return 1

    if lacking:
        verdict = "FAIL"
    print(f"Flat timing {args.top} with {partitions.group(1)} ({source}): {'; '.join(results)}; "
          f"{lacking} of {crossing} nets across partition pins lack a side {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
