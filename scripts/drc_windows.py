#!/usr/bin/env python3
"""Count the distinct DRC windows covered by several sign-off draws.

Each draw keeps its clipped windows as drc/windowN.gds. A window is known by
the extent of its shapes on every layer, so one clip drawn twice counts once.
Usage: drc_windows.py DRAW_FOLDER... (each holding drc/window*.gds)
"""
import hashlib
import sys
from pathlib import Path

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            extents.append(f"{info.layer}/{info.datatype}:{box.left:.3f},{box.bottom:.3f},{box.right:.3f},{box.top:.3f}")
    if not extents:
        raise SystemExit(f"{path}: no shapes, so the window can't be placed")
    return hashlib.sha1(";".join(sorted(extents)).encode()).hexdigest()


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    seen = set()
    for folder in folders:
        windows = sorted(Path(folder, "drc").glob("window*.gds"))
        if not windows:
            raise SystemExit(f"{folder}: no drc/window*.gds")
        keys = {window_key(path) for path in windows}
        new = len(keys - seen)
        seen |= keys
        print(f"{folder}: {len(windows)} windows, {len(keys)} distinct, {new} new")
    print(f"distinct windows in all: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])
