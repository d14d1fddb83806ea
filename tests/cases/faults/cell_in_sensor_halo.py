#!/usr/bin/env python3
"""Deliberate test bug for the floorplan check: in the top's routed DEF, one
repair buffer is moved into the sensor's 4 um halo, just east of the sensor
in the horizontal channel. It rewrites the built DEF, so it runs only in
sign-off's copy of the project and its build."""
import re
import sys
from pathlib import Path

BUILT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/ktex_top/final.def")
SENSOR_LEF = Path("macros/tdsensor/tdsensor.lef")

text = BUILT.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", SENSOR_LEF.read_text()).groups())
sensor = re.search(r"^\s*- \S+ tdsensor \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
buffer = re.search(r"^(\s*- (?!clk)\S+ BUF\w+ .*?PLACED \( )(-?\d+) (-?\d+)( \))", text, re.M)
if not sensor or not buffer:
    sys.exit(f"no sensor or no placed buffer in {BUILT}")

# one site-aligned step east of the sensor, two rows above its south edge
x = int(sensor.group(1)) + int(width * units) + 1080
y = int(sensor.group(2)) + 2160
moved = f"{buffer.group(1)}{x} {y}{buffer.group(4)}"

# a new file in place of the built one, never written through a link
damaged = BUILT.with_name(BUILT.name + ".fault")
damaged.write_text(text[:buffer.start()] + moved + text[buffer.end():])
damaged.replace(BUILT)
print(f"{BUILT}: {buffer.group(0).split()[1]} moved to ({x / units:.3f}, {y / units:.3f}) um")
