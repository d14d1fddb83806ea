#!/usr/bin/env python3
"""Deliberate test bug for the utilization check: the lane's routed DEF gets
an outline half as wide again with the same cells. The die and every row
that reaches the core's east edge grow by the same width, so the lane falls
below its 56% target. It rewrites the built DEF, so it runs only in
sign-off's copy of the project and its build."""
import re
import sys
from pathlib import Path

BUILT = Path("build/ktex_lane/final.def")
ROW = re.compile(r"^(ROW \S+ \S+ )(\d+)( \d+ \S+ DO )(\d+)( BY 1 STEP )(\d+)( 0 ;)$", re.M)

text = BUILT.read_text()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
rows = ROW.findall(text)
if not die or not rows:
    sys.exit(f"no die area or no rows in {BUILT}")
step = int(rows[0][5])
east = max(int(row[1]) + int(row[3]) * step for row in rows)
# whole sites, so the rows stay on the site grid
growth = int(die.group(1)) // 2 // step * step


def widen(match):
    x, count = int(match.group(2)), int(match.group(4))
    if x + count * step == east:
        count += growth // step
    return f"{match.group(1)}{x}{match.group(3)}{count}{match.group(5)}{step}{match.group(7)}"


text = text[:die.start()] + f"DIEAREA ( 0 0 ) ( {int(die.group(1)) + growth} {die.group(2)} ) ;" + text[die.end():]
text = ROW.sub(widen, text)

# a new file in place of the built one, never written through a link
damaged = BUILT.with_name(BUILT.name + ".fault")
damaged.write_text(text)
damaged.replace(BUILT)
print(f"{BUILT}: outline {int(die.group(1)) + growth} x {die.group(2)} database units")
