#!/usr/bin/env python3
"""Draw where the spare cell islands of a level lie, as a PNG picture.

Reads the level's routed DEF, the DEF of each hard block placed in it (so a
top shows its partitions' islands too) and the LEF files that give the
macros' sizes. The die is outlined in black, macros and blocks are drawn
grey, and each island as a red box around its cells (a port-row island of
the top in orange). The picture has no text; its caption goes with it.

Usage: spare_map.py --def LEVEL.def [--block NAME=BLOCK.def]... --lef F.lef...
                    --out PICTURE.png
"""
import argparse
import re
import struct
import zlib
from collections import defaultdict

SCALE = 4.0  # pixels per um
ISLAND = re.compile(r"^(spare_p?\d+)_")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_def(path):
    """Die area (um) and placed components: (name, master, x_um, y_um, orient)."""
    units = None
    die = None
    comps = []
    in_comps = False
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            nums = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            die = nums
        elif words[0] == "COMPONENTS":
            in_comps = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_comps = False
        elif in_comps:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                if match:
                    comps.append((match.group(1), match.group(2), float(match.group(3)),
                                  float(match.group(4)), match.group(5)))
                pending = ""
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    die = [value / units for value in die]
    comps = [(n, m, x / units, y / units, o) for n, m, x, y, o in comps]
    return die, comps


def islands(comps, sizes, dx=0.0, dy=0.0):
    """Bounding box (um) of each island, keyed by its prefix."""
    boxes = defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    for name, master, x, y, _ in comps:
        match = ISLAND.match(name)
        if not match:
            continue
        width, height = sizes.get(master, (1.0, 0.27))
        box = boxes[match.group(1)]
        box[0] = min(box[0], x + dx)
        box[1] = min(box[1], y + dy)
        box[2] = max(box[2], x + dx + width)
        box[3] = max(box[3], y + dy + height)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, comps = read_def(args.def_path)
    blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        blocks[name] = read_def(path)[1]

    width, height = die[2] - die[0], die[3] - die[1]
    margin = 10
    cols = int(width * SCALE) + 2 * margin
    rows = int(height * SCALE) + 2 * margin
    pixels = [bytearray(b"\xff\xff\xff" * cols) for _ in range(rows)]
    colours = {"black": (0, 0, 0), "edge": (136, 136, 136), "macro": (221, 221, 221),
               "inner": (187, 187, 187), "red": (220, 0, 0), "orange": (255, 150, 0)}

    def rect(x0, y0, x1, y1, colour, filled=True):
        # DEF y grows upwards, picture rows downwards
        c0 = margin + int((x0 - die[0]) * SCALE)
        c1 = max(c0 + 1, margin + int((x1 - die[0]) * SCALE))
        r0 = margin + int((die[3] - y1) * SCALE)
        r1 = max(r0 + 1, margin + int((die[3] - y0) * SCALE))
        value = bytes(colours[colour])
        for row in range(max(r0, 0), min(r1, rows)):
            for col in range(max(c0, 0), min(c1, cols)):
                if filled or row in (r0, r1 - 1) or col in (c0, c1 - 1):
                    pixels[row][3 * col:3 * col + 3] = value

    count = 0
    for name, master, x, y, orient in comps:
        if master in blocks or (master in sizes and not ISLAND.match(name) and sizes[master][0] > 5):
            w, h = sizes[master]
            if orient not in ("N", "FN", "S", "FS"):
                raise SystemExit(f"{name}: orientation {orient} is not drawn")
            rect(x, y, x + w, y + h, "macro")
            rect(x, y, x + w, y + h, "edge", filled=False)
            if master in blocks:
                if orient != "N":
                    raise SystemExit(f"{name}: a block placed {orient} is not drawn")
                for inner_name, inner_master, ix, iy, _ in blocks[master]:
                    if inner_master in sizes and sizes[inner_master][0] > 5 and not ISLAND.match(inner_name):
                        iw, ih = sizes[inner_master]
                        rect(x + ix, y + iy, x + ix + iw, y + iy + ih, "inner")
                for box in islands(blocks[master], sizes, x, y).values():
                    rect(box[0] - 0.75, box[1] - 0.75, box[2] + 0.75, box[3] + 0.75, "red")
                    count += 1
    for key, box in islands(comps, sizes).items():
        rect(box[0] - 0.75, box[1] - 0.75, box[2] + 0.75, box[3] + 0.75,
             "orange" if key.startswith("spare_p") else "red")
        count += 1
    rect(die[0], die[1], die[2], die[3], "black", filled=False)
    if count == 0:
        raise SystemExit("no spare island found")

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", cols, rows, 8, 2, 0, 0, 0))
           + chunk(b"tEXt", b"Comment\x00Generated by scripts/spare_map.py from the routed DEF")
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    with open(args.out, "wb") as handle:
        handle.write(png)
    print(f"{args.out}: {count} islands drawn")


if __name__ == "__main__":
    main()
