#!/usr/bin/env python3
"""Picture of a metal-only ECO: the region of a level's GDS around the
change, with the metal and vias that the ECO added in red over the
unchanged routing in grey. The top cell's own shapes are compared layer by
layer, as scripts/layout_delta.py does.
Usage: eco_picture.py BEFORE.gds AFTER.gds OUT.png [--margin 2]
"""

import argparse
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

ROUTING = [(20, 0), (21, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0)]


def own_shapes(layout, cell, layer):
    """The cell's own shapes on a layer, with the vias that it places."""
    index = layout.find_layer(*layer)
    region = db.Region(cell.shapes(index)) if index is not None else db.Region()
    if index is not None:
        for inst in cell.each_inst():
            if inst.cell.name.startswith("VIA"):
                region += db.Region(inst.cell.shapes(index)).transformed(inst.cplx_trans)
    return region


def save_temporary(layout):
    path = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
    layout.write(path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=2.0, help="um around the change")
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    top_before, top_after = before.top_cell(), after.top_cell()

    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell(top_after.name)
    kept = picture.layer(1, 0)
    added = picture.layer(2, 0)
    change = db.Box()
    for layer in ROUTING:
        old = own_shapes(before, top_before, layer)
        new = own_shapes(after, top_after, layer)
        top.shapes(kept).insert(new & old)
        top.shapes(added).insert(new - old)
        delta = new ^ old
        if not delta.is_empty():
            change += delta.bbox()
    if change.empty():
        print("FAIL: the two layouts have the same routing")
        return 1

    area = change.to_dtype(picture.dbu).enlarged(args.margin, args.margin)
    clip = db.Region(area.to_itype(picture.dbu))
    for index in (kept, added):
        region = db.Region(top.shapes(index)) & clip
        top.shapes(index).clear()
        top.shapes(index).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(save_temporary(picture), True)
    view.max_hier()
    colours = {1: 0xb0b0b0, 2: 0xd01010}
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current()
        colour = colours[node.source_layer]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        nodes.next()
    view.zoom_box(area)
    view.save_image(args.out, 1000, int(1000 * area.height() / area.width()))
    print(f"{args.out}: {area} um, the ECO's metal and vias in red")
    return 0


if __name__ == "__main__":
    sys.exit(main())
