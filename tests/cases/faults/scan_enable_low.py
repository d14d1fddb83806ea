#!/usr/bin/env python3
"""Deliberate test bug for the scan shift check: one scan flop of the lane's
routed netlist has its scan enable tied low, so its chain no longer shifts
through it, although the chain's wiring still traces. It rewrites the built
netlist, so it runs only in sign-off's copy of the project and its build."""
import re
import sys
from pathlib import Path

BUILT = Path("build/ktex_lane/final.v")

text = BUILT.read_text()
flop = re.search(r"^\s*SDF\w+\s+(\S+)\s*\(.*?\);", text, re.S | re.M)
if not flop or ".SE(" not in flop.group(0):
    sys.exit(f"no scan flop with a scan enable in {BUILT}")
broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0), count=1)

# A new file replaces the built one, so that a linked copy of the build is
# never written through.
damaged = BUILT.with_name(BUILT.name + ".fault")
damaged.write_text(text[:flop.start()] + broken + text[flop.end():])
damaged.replace(BUILT)
print(f"{BUILT}: {flop.group(1)} has SE tied low")
