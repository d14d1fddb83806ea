#!/usr/bin/env python3
"""Where two GDS files of one level differ: the layers, the area and the
10 um DRC windows that hold the difference.

The top cell's own shapes are compared layer by layer, and its instances by
cell, place and orientation. Subcells (the partitions, the standard cells and
the vias' cells) are taken as equal when their names are, so the partitions'
own GDS must be shown equal on their own (scripts/layout_digest.py).
Usage: layout_delta.py BEFORE.gds AFTER.gds [--columns 23 --rows 19]
"""

import argparse
import collections
import sys

import klayout.db as db


def instances(cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        found[(inst.cell.name, str(inst.dcplx_trans))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=19)
    parser.add_argument("--halo", type=float, default=0.6, help="um that a window's clip reaches past its tile")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    if top_before.name != top_after.name:
        print(f"FAIL: top cells {top_before.name} and {top_after.name}")
        return 1
    die = top_before.dbbox()
    tile_w = die.width() / args.columns
    tile_h = die.height() / args.rows

    changed = []
    layers = {(info.layer, info.datatype) for layout in layouts for info in
              (layout.get_info(index) for index in layout.layer_indexes())}
    for layer in sorted(layers):
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(*layer)
            shapes = db.Region(top.shapes(index)) if index is not None else db.Region()
            regions.append(shapes)
        delta = regions[0] ^ regions[1]
        if not delta.is_empty():
            box = delta.bbox().to_dtype(before.dbu)
            changed.append(box)
            print(f"layer {layer[0]}/{layer[1]}: {delta.area() * before.dbu ** 2:.3f} um2 differ within {box}")

    lost = instances(top_before) - instances(top_after)
    gained = instances(top_after) - instances(top_before)
    kinds = collections.Counter(name for name, _ in (lost + gained).elements())
    for name, count in sorted(kinds.items()):
        print(f"instances of {name}: {count} differ")
    for (name, trans), count in (lost + gained).items():
        cell = after.cell(name) or before.cell(name)
        changed.append(cell.dbbox().transformed(db.DCplxTrans.from_s(trans)))
    others = [name for name in kinds if not name.startswith("VIA")]
    if others:
        print(f"FAIL: instances other than vias differ: {', '.join(sorted(others))}")

    tiles = set()
    for box in changed:
        for column in range(int((box.left - args.halo) // tile_w), int((box.right + args.halo) // tile_w) + 1):
            for row in range(int((box.bottom - args.halo) // tile_h), int((box.top + args.halo) // tile_h) + 1):
                tiles.add((column, row))
    print(f"windows that hold a difference ({tile_w:.3f} x {tile_h:.3f} um tiles, column and row from the "
          f"south-west): {' '.join(f'{c},{r}' for c, r in sorted(tiles))}")
    return 1 if others else 0


if __name__ == "__main__":
    sys.exit(main())
