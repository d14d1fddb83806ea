#!/usr/bin/env python3
"""Bench cases that miss the hit latency bound: file list and verdict."""
import argparse
import json
import re
import sys
from pathlib import Path

BOUND = 15
MODELS = ["macros/cells/ICGx1_ASAP7_75t_R.sv", "macros/cells/INVx1_ASAP7_75t_R.sv",
          "macros/cells/AO22x1_ASAP7_75t_R.sv", "macros/sram/fakeram_256x64.sv",
          "macros/sram/fakeram7_256x32.sv", "macros/sram/fakeregfile_128x64.sv",
          "macros/tdsensor/tdsensor.sv"]

MISS = re.compile(r"^BENCH FAIL at \d+ ps: all-hit quad (\d+) accepted at cycle (\d+) took (\d+) cycles")
OTHER = re.compile(r"^BENCH FAIL at \d+ ps: (.*)")
WORST = re.compile(r"^FIGURE hit_latency (\d+)$")


def files(args):
    design = json.loads(Path(args.design).read_text())
    names = design["files"] + MODELS + design["bench"]["files"]
    paths = []
    for name in names:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL: {path} is missing")
            return 1
        paths.append(str(path.resolve()))
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(paths) + "\n")
    return 0


# 0: bound met; 1: bound missed and nothing else failed; 2: no verdict
def judge(args):
    name = args.case
    log = Path(args.log)
    if not log.is_file():
        print(f"{name}: FAIL, no log {log}")
        return 2
    lines = log.read_text(errors="replace").splitlines()
    misses = [m for m in map(MISS.match, lines) if m]
    others = [m.group(1) for m in map(OTHER.match, lines) if m and not MISS.match(m.group(0))]
    worst = [int(m.group(1)) for m in map(WORST.match, lines) if m]
    passed = "BENCH PASS" in lines
    ended = passed or any(line.startswith("BENCH FAIL with") for line in lines)

    if others:
        print(f"{name}: FAIL, another check failed: {others[0]}")
        return 2
    if not ended or len(worst) != 1:
        print(f"{name}: FAIL, the run ended without a verdict (exit {args.status}); see {log}")
        return 2
    if misses:
        quad, cycle, cycles = misses[0].groups()
        print(f"{name}: MISS, worst {worst[0]} cycles; first over the bound: all-hit quad {quad} "
              f"accepted at cycle {cycle}, {cycles} cycles; {len(misses)} over in all")
        return 1
    if passed and args.status == 0 and worst[0] <= BOUND:
        print(f"{name}: met, worst {worst[0]} cycles")
        return 0
    print(f"{name}: FAIL, exit {args.status} with worst {worst[0]} cycles and no miss reported; see {log}")
    return 2


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("files")
    p.add_argument("--design", default="designs/ktex_top.json")
    p.add_argument("--out", required=True)
    p = sub.add_parser("judge")
    p.add_argument("--case", required=True)
    p.add_argument("--log", required=True)
    p.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    return files(args) if args.command == "files" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
