#!/usr/bin/env python3
"""Deliberate test bug for the frozen check: in the ECO's routed DEF, the
spare cell that carries the new read data bit is moved one site east, as an
ECO that placed or legalized cells would do. It rewrites the built DEF, so it
runs only in sign-off's copy of the project and its build."""
import re
import sys
from pathlib import Path

BUILT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/ktex_top_eco13/final.def")
SPARE = "spare_02_ao22x1_0"
SITE = 54  # nm, one placement site

text = BUILT.read_text()
cell = re.search(rf"^(\s*- {SPARE} \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \))", text, re.M)
if not cell:
    sys.exit(f"no placed {SPARE} in {BUILT}")
moved = f"{cell.group(1)}{int(cell.group(2)) + SITE} {cell.group(3)}{cell.group(4)}"

# a new file in place of the built one, never written through a link
damaged = BUILT.with_name(BUILT.name + ".fault")
damaged.write_text(text[:cell.start()] + moved + text[cell.end():])
damaged.replace(BUILT)
print(f"{BUILT}: {SPARE} moved by {SITE} nm")
