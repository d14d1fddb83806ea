#!/usr/bin/env python3
"""File list of the top's four-state reset simulation."""
import argparse
import json
import sys
from pathlib import Path

# The bench goes first, so that its time unit holds for the RTL after it.
BENCH = "scripts/four_state.sv"
MODELS = ["macros/cells/ICGx1_ASAP7_75t_R.sv", "macros/cells/INVx1_ASAP7_75t_R.sv",
          "macros/cells/AO22x1_ASAP7_75t_R.sv", "macros/sram/fakeram_256x64.sv",
          "macros/sram/fakeram7_256x32.sv", "macros/sram/fakeregfile_128x64.sv",
          "tb/ktex_sensor_stim.sv", "macros/tdsensor/tdsensor.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/ktex_top.json")
    parser.add_argument("--rtl", default="", help="folder that stands in for rtl/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = []
    for name in [BENCH] + design["files"] + MODELS:
        path = Path(name)
        if args.rtl and path.parts[0] == "rtl":
            path = Path(args.rtl) / path.name
        if not path.is_file():
            print(f"FAIL: {path} is missing")
            return 1
        files.append(str(path.resolve()))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
