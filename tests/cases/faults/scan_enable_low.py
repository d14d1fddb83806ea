#!/usr/bin/env python3
"""Deliberate test bug for the scan shift check: one scan flop of the lane
has its scan enable tied low in a copy of the routed netlist, so its chain
no longer shifts through it, although the chain's wiring still traces."""
import re
import sys
from pathlib import Path

SOURCE = Path("build/ktex_lane/final.v")
DAMAGED = Path("build/faults/ktex_lane_final.v")

text = SOURCE.read_text()
flop = re.search(r"^\s*SDF\w+\s+(\S+)\s*\(.*?\);", text, re.S | re.M)
if not flop or ".SE(" not in flop.group(0):
    sys.exit(f"no scan flop with a scan enable in {SOURCE}")
broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0), count=1)
DAMAGED.parent.mkdir(parents=True, exist_ok=True)
DAMAGED.write_text(text[:flop.start()] + broken + text[flop.end():])
print(f"{DAMAGED}: {flop.group(1)} has SE tied low")
