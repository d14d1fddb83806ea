#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, at most 35%."""
import re
import sys

LIMIT = 0.35
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    """Cell names of a DEF's components or of a netlist's instances."""
    with open(path) as text:
        lines = text.read().splitlines()
    if path.endswith(".def"):
        start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
        end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
        lines = [line for line in lines[start + 1:end] if line.lstrip().startswith("- ")]
        pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    else:
        pattern = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s")
    found = []
    for line in lines:
        match = pattern.match(line)
        if match:
            found.append(match.group(1))
    return found


def main(paths):
    if not paths:
        print("usage: check_slvt.py LEVEL_DEF_OR_NETLIST ...")
        return 1
    faults = 0
    for path in paths:
        try:
            cells = [name for name in masters(path) if not name.startswith(PHYSICAL)]
        except (OSError, StopIteration) as error:
            print(f"FAULT: {path}: cannot read its cells ({error})")
            faults += 1
            continue
        counts = {}
        for name in cells:
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        total = sum(counts.values())
        if not total:
            print(f"FAULT: {path}: no standard cells")
            faults += 1
            continue
        share = counts.get("SL", 0) / total
        mix = ", ".join(f"{vt}VT {100 * counts.get(key, 0) / total:.1f}%"
                        for key, vt in (("R", "R"), ("L", "L"), ("SL", "SL")))
        print(f"{path}: {total} cells, {mix}")
        if share > LIMIT:
            print(f"FAULT: {path}: SLVT is {100 * share:.1f}% of the cells, above {100 * LIMIT:.0f}%")
            faults += 1
    print(f"SLVT check: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
