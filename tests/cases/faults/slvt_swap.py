#!/usr/bin/env python3
"""Deliberate test bug for the SLVT check: in a copy of the cmap's routed
DEF, RVT and LVT cells are swapped to their SLVT twins, in DEF order, until
SLVT is 40% of the standard cells, above the 35% limit."""
import re
import sys
from pathlib import Path

SOURCE = Path("build/ktex_cmap/final.def")
DAMAGED = Path("build/faults/ktex_cmap_final.def")
SHARE = 0.40
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(R|L|SL)( .*)$")

lines = SOURCE.read_text().split("\n")
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS")))
end = lines.index("END COMPONENTS")
logic = []
for index in range(start + 1, end):
    match = CELL.match(lines[index])
    if match and not match.group(2).startswith(PHYSICAL):
        logic.append((index, match))
wanted = int(SHARE * len(logic)) + 1 - sum(match.group(3) == "SL" for _, match in logic)
if wanted <= 0:
    sys.exit(f"{SOURCE} is already at {SHARE:.0%} SLVT")
swapped = 0
for index, match in logic:
    if swapped == wanted:
        break
    if match.group(3) != "SL":
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
        swapped += 1
DAMAGED.parent.mkdir(parents=True, exist_ok=True)
DAMAGED.write_text("\n".join(lines))
print(f"{DAMAGED}: {swapped} of {len(logic)} cells swapped to SLVT")
