"""Layout picture of a level's final GDS: placed cells, macros and signal routing."""

import argparse
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Drawing order, from the bottom up: (name, layer, datatype, colour). M1 and
# M2 are left out, since they lie mostly inside the rows and hide the cells.
# The macros cover the wires on M3 and M4, which they block anyway, and lie
# under the wires on M5 to M7, which may cross them. Layers 236 and 237 exist
# only in memory, for the macro outlines and the caption.
CELLS = ("cells", 100, 0, 0xb8ab88)
LOWER_WIRES = [
    ("M3", 30, 0, 0x1f5fd0),
    ("M4", 40, 0, 0x2ca02c),
]
MACRO = ("macro", 236, 0, 0x505050)
UPPER_WIRES = [
    ("M5", 50, 0, 0xe6851e),
    ("M6", 60, 0, 0xd62728),
    ("M7", 70, 0, 0x8e44ad),
]
OUTLINE = ("outline", 235, 0, 0x000000)
CAPTION = ("caption", 237, 0, 0x000000)

# Each pixel is drawn from 3 x 3 samples, so that a wire far below a pixel
# tints it rather than painting it over
OVERSAMPLING = 3

# Supply straps and the pads of their via stacks cover everything at this
# scale. They are dropped from the level cells by their width, since every
# signal wire has the layer's minimum width. Boxes go too: they are the
# router's patches, far below a pixel.
SIGNAL_WIDTH = {30: 0.018, 40: 0.024, 50: 0.024, 60: 0.032, 70: 0.032}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def git_commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def drop_supply(layout, cell):
    dropped = 0
    for layer, width in SIGNAL_WIDTH.items():
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        shapes = cell.shapes(index)
        doomed = []
        for shape in shapes.each():
            if not shape.is_path():
                doomed.append(shape)
            elif shape.path_dwidth > width + 0.001:
                doomed.append(shape)
        for shape in doomed:
            shapes.erase(shape)
        dropped += len(doomed)
    return dropped


def fingerprint(cell):
    layout = cell.layout()
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()
              if cell.shapes(index).size() > 0}
    return cell.dbbox(), children, shapes


def add_partitions(layout, paths):
    """Fill the partitions that the top holds as abstracts from their own GDS,
    and check the ones that it holds in full against it."""
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        partition = db.Layout()
        partition.read(path)
        name = partition.top_cell().name
        cell = layout.cell(name)
        if cell is None:
            print(f"error: the top holds no cell {name} of {path}")
            return False
        if cell.child_instances() == 0:
            # The kit's cells that the top already holds are kept, as in the
            # top's own GDS; the abstract is emptied first so that it is filled
            cell.clear()
            cell.ghost_cell = True
            layout.read(path, merge)
            print(f"{name}: abstract in the top, merged from {path}")
        elif fingerprint(cell) != fingerprint(partition.top_cell()):
            print(f"error: {name} in the top differs from {path} (outline, instances or shapes)")
            return False
        else:
            print(f"{name}: held in full by the top, same outline, instances and shapes as {path}")
    return True


def layer_node(name, layer, datatype, colour, fill=True, width=1):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{layer}/{datatype}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of the level")
    parser.add_argument("--partition-gds", nargs="*", default=[], help="final GDS of the partitions at the top")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF views of macros whose GDS cells are empty")
    parser.add_argument("--run", required=True, help="name of the layout run, for the caption")
    parser.add_argument("--commit", help="commit of the layouts, for the caption; HEAD if not given")
    parser.add_argument("--size", type=int, default=1200, help="longest side of the picture in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"read {args.gds}: top cell {top.name} in {time.time() - start:.1f} s")
    if not add_partitions(layout, args.partition_gds):
        return 1

    # Level cells: the top and the partitions it holds
    outline_layer = layout.layer(*OUTLINE[1:3])
    levels = [top] + [layout.cell(index) for index in top.each_child_cell()
                      if layout.cell(index).shapes(outline_layer).size() > 0]
    for cell in levels:
        print(f"{cell.name}: {cell.dbbox_per_layer(outline_layer)}, {drop_supply(layout, cell)} supply shapes dropped")

    # Macros: the kit has no GDS of them, so their LEF outline is drawn
    sizes = macro_sizes(args.macro_lef)
    macro_layer = layout.layer(*MACRO[1:3])
    for cell in layout.each_cell():
        if cell.name in sizes:
            if not cell.is_empty():
                print(f"error: macro {cell.name} has a layout of its own")
                return 1
            width, height = sizes[cell.name]
            cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))
    missing = [cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram_") and cell.is_empty()]
    if missing:
        print(f"error: no LEF size for the macros {', '.join(missing)}")
        return 1

    # Fillers are emptied, so that the cell fill shows where logic is placed.
    # Via cells go as well: a signal via's pads are far below a pixel, and the
    # supply via arrays would draw the straps' pads again.
    for cell in layout.each_cell():
        if re.match(r"FILLER|VIA_", cell.name):
            cell.clear()

    # Frame: the die, a margin and a caption strip under it, in pixels
    die = top.dbbox_per_layer(outline_layer)
    if die.empty():
        print(f"error: {top.name} has no outline on {OUTLINE[1]}/{OUTLINE[2]}")
        return 1
    margin = 8
    strip = 18
    scale = max(die.width() / (args.size - 2 * margin), die.height() / (args.size - 2 * margin - strip))
    frame = die.enlarged(margin * scale, margin * scale)
    frame = db.DBox(frame.left, frame.bottom - strip * scale, frame.right, frame.top)
    width = round(frame.width() / scale)
    height = round(frame.height() / scale)

    # Caption, 14 pixels high or less where the die is narrow
    commit = args.commit or git_commit()
    caption = f"{top.name}: layouts of {commit}, run {args.run}"
    text = db.TextGenerator.default_generator().text(caption, layout.dbu, 1.0)
    magnification = min(14 * scale / layout.dbu / text.bbox().height(), die.width() / layout.dbu / text.bbox().width())
    text = text.transformed(db.ICplxTrans(magnification))
    text.move(round(die.left / layout.dbu), round((die.bottom - margin * scale) / layout.dbu) - text.bbox().top)
    top.shapes(layout.layer(*CAPTION[1:3])).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "2")
    view.show_layout(layout, False)
    view.clear_layers()
    nodes = [layer_node(*CELLS)] + [layer_node(*wire) for wire in LOWER_WIRES] + [layer_node(*MACRO)]
    nodes += [layer_node(*wire) for wire in UPPER_WIRES]
    nodes += [layer_node(*OUTLINE, fill=False, width=2 * OVERSAMPLING), layer_node(*CAPTION)]
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(args.out, width, height, 0, OVERSAMPLING, 1, frame, False)
    print(f"wrote {args.out}: {width} x {height} px, caption '{caption}', {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
