#!/usr/bin/env python3
"""Layers on which two GDS files of one level differ, by XOR of the flattened shapes.

    python3 scripts/gds_xor.py build/vpu_lane_group/final.gds build/eco/vpu_lane_group/final.gds \\
        --names $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp

Prints each layer with its XOR's polygon count, area and bounding box, and the
count of layers that differ. Exits 1 if a layout can't be read.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if not path:
        return names
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).split()
            names[(int(source.group(1)), int(source.group(2)))] = label[0] if label else ""
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="KLayout layer properties file, for the layers' names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.names)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"gds_xor: {path} has no top cell")
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        sys.exit("gds_xor: the top cells differ")

    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    differ = []
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        if xor.is_empty():
            continue
        flat = xor.dup()
        flat.flatten()
        box = flat.bbox()
        dbu = layouts[0].dbu
        name = names.get((layer, datatype), "")
        differ.append(name or f"{layer}/{datatype}")
        print(f"{layer}/{datatype} {name}: {flat.count()} polygons, {flat.area() * dbu * dbu:.4f} um2, "
              f"within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    print(f"layers that differ: {len(differ)} of {len(keys)}: {' '.join(differ) or 'none'}")


if __name__ == "__main__":
    main()
