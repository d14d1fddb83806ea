#!/usr/bin/env python3
"""SRAM power from a sign-off power run: 3 mW per 256-word SRAM, 4 mW per 1R1W."""
import csv
import re
import sys

LIMITS_MW = {
    "fakeram_256x64": 3.0,
    "fakeram7_256x32": 3.0,
    "fakeregfile_128x64": 4.0,
}
SCALE_TO_MW = {"w": 1000.0, "mw": 1.0, "uw": 0.001, "nw": 1e-6}


def power_column(header):
    """Index and scale to mW of the column of total power per instance."""
    ranked = []
    for index, name in enumerate(header):
        match = re.fullmatch(r"(?:total_?)?(?:power)?_?\(?(w|mw|uw|nw)\)?", name.strip().lower())
        if match and ("total" in name.lower() or "power" in name.lower()):
            ranked.append((0 if "total" in name.lower() else 1, index, SCALE_TO_MW[match.group(1)]))
    if not ranked:
        return None, None
    _, index, scale = min(ranked)
    return index, scale


def check(path):
    try:
        with open(path, newline="") as text:
            rows = list(csv.reader(text, delimiter="\t"))
    except OSError:
        print(f"FAULT: {path} is missing; the SRAM power check needs a sign-off power run of that level, copied by make signoff-results")
        return 1
    if len(rows) < 2:
        print(f"FAULT: {path} holds no instances")
        return 1
    header, body = rows[0], rows[1:]
    power, scale = power_column(header)
    if power is None:
        print(f"FAULT: {path}: no column of total power with a unit among {header}")
        return 1
    faults = 0
    found = 0
    for row in body:
        master = next((cell for cell in row if cell in LIMITS_MW), None)
        if master is None:
            continue
        found += 1
        name = row[0]
        milliwatts = float(row[power]) * scale
        limit = LIMITS_MW[master]
        verdict = "ok" if milliwatts <= limit else "FAULT"
        print(f"{verdict}: {name} ({master}) {milliwatts:.3f} mW, limit {limit:.0f} mW")
        faults += verdict == "FAULT"
    if not found:
        print(f"FAULT: {path} names no SRAM ({', '.join(LIMITS_MW)})")
        return 1
    return faults


def main(paths):
    if not paths:
        print("usage: check_sram_power.py build/results/LEVEL/instances.tsv ...")
        return 1
    faults = sum(check(path) for path in paths)
    print(f"SRAM power check: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
