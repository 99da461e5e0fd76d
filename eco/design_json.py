#!/usr/bin/env python3
"""Writes a design JSON whose rtl/ paths name the ECO's patched copy of the RTL."""

import argparse
import json
import sys
from pathlib import Path


def retarget(value, rtl, found):
    if isinstance(value, dict):
        return {key: retarget(entry, rtl, found) for key, entry in value.items()}
    if isinstance(value, list):
        return [retarget(entry, rtl, found) for entry in value]
    if isinstance(value, str) and (value == "rtl" or value.startswith("rtl/")):
        path = rtl + value[len("rtl"):]
        found.append(path)
        return path
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON of the release")
    parser.add_argument("output", help="design JSON to write")
    parser.add_argument("--rtl", required=True, help="folder of the patched copy, in place of rtl")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    found = []
    patched = retarget(design, args.rtl.rstrip("/"), found)

    # A design JSON with no RTL path, or a path that the copy lacks, means the copy is stale
    if not found:
        sys.exit(f"{args.design}: names no file under rtl/")
    missing = [path for path in found if not Path(path).exists()]
    if missing:
        sys.exit(f"{args.design}: the patched copy lacks {', '.join(missing)}")

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".new")
    partial.write_text(json.dumps(patched, indent=2) + "\n")
    partial.replace(output)
    print(f"{output}: {len(found)} paths under {args.rtl}")


if __name__ == "__main__":
    main()
