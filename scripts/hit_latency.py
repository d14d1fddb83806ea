#!/usr/bin/env python3
"""Bench runs against the hit latency bound: file list, verdict and sweep summary."""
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


# 0: bound met; 1: bound missed and nothing else failed; 2: no verdict.
# Also returns the run's worst latency where it has a verdict.
def verdict(name, log, status):
    if not log.is_file():
        return 2, None, f"{name}: FAIL, no log {log}"
    if status is None:
        return 2, None, f"{name}: FAIL, the run did not finish; see {log}"
    lines = log.read_text(errors="replace").splitlines()
    misses = [m for m in map(MISS.match, lines) if m]
    others = [m.group(1) for m in map(OTHER.match, lines) if m and not MISS.match(m.group(0))]
    worst = [int(m.group(1)) for m in map(WORST.match, lines) if m]
    passed = "BENCH PASS" in lines
    ended = passed or any(line.startswith("BENCH FAIL with") for line in lines)

    if others:
        return 2, None, f"{name}: FAIL, another check failed: {others[0]}"
    if not ended or len(worst) != 1:
        return 2, None, f"{name}: FAIL, the run ended without a verdict (exit {status}); see {log}"
    if misses:
        quad, cycle, cycles = misses[0].groups()
        return 1, worst[0], (f"{name}: MISS, worst {worst[0]} cycles; first over the bound: all-hit quad {quad} "
                             f"accepted at cycle {cycle}, {cycles} cycles; {len(misses)} over in all")
    if passed and status == 0 and worst[0] <= BOUND:
        return 0, worst[0], f"{name}: met, worst {worst[0]} cycles"
    return 2, None, f"{name}: FAIL, exit {status} with worst {worst[0]} cycles and no miss reported; see {log}"


def judge(args):
    code, _, message = verdict(args.case, Path(args.log), args.status)
    print(message)
    return code


# Every (kind, seed) of a sweep leaves KIND-SEED.log and KIND-SEED.status,
# the simulator's exit code, in one folder. A missing status file means the
# run was cut short.
def sweep(args):
    folder = Path(args.dir)
    kinds = args.kinds.split()
    seeds = [int(seed) for seed in args.seeds.split()]
    if not kinds or not seeds:
        print("hit latency sweep: FAIL, no run kinds or no seeds given")
        return 2
    rows = []
    notes = []
    over = 0
    undecided = 0
    for kind in kinds:
        worst = None
        worst_seed = None
        at_worst = 0
        kind_over = 0
        kind_undecided = 0
        for seed in seeds:
            run = f"{kind}-{seed}"
            status_file = folder / f"{run}.status"
            status = None
            if status_file.is_file():
                text = status_file.read_text().strip()
                status = int(text) if text.lstrip("-").isdigit() else None
            code, latency, message = verdict(f"{kind} +seed={seed}", folder / f"{run}.log", status)
            if code == 2:
                kind_undecided += 1
                notes.append(message)
                continue
            if code == 1:
                kind_over += 1
                notes.append(message)
            if worst is None or latency > worst:
                worst, worst_seed, at_worst = latency, seed, 1
            elif latency == worst:
                at_worst += 1
        over += kind_over
        undecided += kind_undecided
        rows.append((kind, len(seeds), "-" if worst is None else worst, "-" if worst is None else worst_seed,
                     at_worst, kind_over, kind_undecided))

    header = ("run kind", "runs", "worst", "seed", "seeds at worst", "over", "no verdict")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    table = ["  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    seed_text = f"seeds {seeds[0]} to {seeds[-1]}" if seeds == list(range(seeds[0], seeds[-1] + 1)) else \
        "seeds " + " ".join(map(str, seeds))
    total = len(kinds) * len(seeds)
    ending = (f"hit latency sweep: {total} runs over {seed_text}, bound {BOUND} cycles: "
              f"{over} over the bound, {undecided} without a verdict")
    text = "\n".join(table + [""] + notes + ([""] if notes else []) + [ending]) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if undecided:
        return 2
    return 1 if over else 0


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
    p = sub.add_parser("sweep")
    p.add_argument("--dir", required=True)
    p.add_argument("--kinds", required=True)
    p.add_argument("--seeds", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"files": files, "judge": judge, "sweep": sweep}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
