#!/usr/bin/env python3
"""Close-up of a GDS window on the lowest wiring layers, for a before-and-after view of an ECO.

    $PYTHON_EXE scripts/eco_picture.py --gds build/eco/vpu_lane_group/final.gds \\
        --center 99.85 88.6 --span 3 --caption "..." --out doc/pictures/eco_lane_group_after.png
"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Layer, datatype, fill colour; the cuts are drawn on top of the metals
LAYERS = [
    ("M1", 19, 0, 0x9a9a9a),
    ("M2", 20, 0, 0x1f5fd0),
    ("M3", 30, 0, 0x2ca02c),
    ("V1", 21, 0, 0xd62728),
    ("V2", 25, 0, 0xff7f0e),
]


def frame_differences(view, index, layout, other_path, window):
    """Frame what differs from the other layout inside the window, on a layer of its own."""
    other = db.Layout()
    other.read(other_path)
    box = window.to_itype(layout.dbu)
    marks = db.Region()
    for _, layer, datatype, _ in LAYERS:
        regions = []
        for source in (layout, other):
            found = source.find_layer(layer, datatype)
            region = db.Region() if found is None else db.Region(source.top_cell().begin_shapes_rec_touching(found, box))
            regions.append(region & db.Region(box))
        marks += regions[0] ^ regions[1]
    target = layout.layer(240, 0)
    layout.top_cell().shapes(target).insert(marks.sized(10))
    properties = lay.LayerProperties()
    properties.source = f"240/0@{index + 1}"
    properties.name = "ECO"
    properties.frame_color = 0xd000d0
    properties.fill_color = 0xd000d0
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    print(f"differences in the window: {marks.count()} polygons")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--center", type=float, nargs=2, required=True, metavar=("X", "Y"), help="um")
    parser.add_argument("--span", type=float, default=3.0, help="width and height of the window, um")
    parser.add_argument("--size", type=int, default=600, help="pixels")
    parser.add_argument("--compare", help="the other GDS: shapes that differ from it are framed")
    parser.add_argument("--caption", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, colour in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name.startswith("V") else 5
        view.insert_layer(view.end_layers(), properties)

    x, y = args.center
    half = args.span / 2
    window = db.DBox(x - half, y - half, x + half, y + half)
    if args.compare:
        frame_differences(view, index, layout, args.compare, window)
    view.zoom_box(window)
    view.save_image(args.out, args.size, args.size)
    print(f"{args.out}: {args.gds}, window ({x - half:.3f}, {y - half:.3f}) to ({x + half:.3f}, {y + half:.3f}) um"
          f"{', ' + args.caption if args.caption else ''}")


if __name__ == "__main__":
    main()
