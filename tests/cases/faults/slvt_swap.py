#!/usr/bin/env python3
"""Deliberate test bug for the SLVT check: in the cmap's routed DEF, RVT and
LVT cells are swapped to their SLVT twins, in DEF order, until SLVT is 40%
of the standard cells, above the 35% limit. It rewrites the built DEF, so it
runs only in sign-off's copy of the project and its build."""
import re
import sys
from pathlib import Path

BUILT = Path("build/ktex_cmap/final.def")
SHARE = 0.40
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(R|L|SL)( .*)$")

lines = BUILT.read_text().split("\n")
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS")))
end = lines.index("END COMPONENTS")
logic = []
for index in range(start + 1, end):
    match = CELL.match(lines[index])
    if match and not match.group(2).startswith(PHYSICAL):
        logic.append((index, match))
wanted = int(SHARE * len(logic)) + 1 - sum(match.group(3) == "SL" for _, match in logic)
if wanted <= 0:
    sys.exit(f"{BUILT} is already at {SHARE:.0%} SLVT")
swapped = 0
for index, match in logic:
    if swapped == wanted:
        break
    if match.group(3) != "SL":
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
        swapped += 1

# a new file in place of the built one, never written through a link
damaged = BUILT.with_name(BUILT.name + ".fault")
damaged.write_text("\n".join(lines))
damaged.replace(BUILT)
print(f"{BUILT}: {swapped} of {len(logic)} cells swapped to SLVT")
