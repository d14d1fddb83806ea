#!/usr/bin/env python3
"""Deliberate test bug for the SRAM power check: in the cmap's sign-off power
report (as copied out of sign-off's folder), bank 0's data SRAM draws as if its clock were never gated (1.345 pJ
an edge, two edges a cycle at 1.125 GHz, so 3.03 mW on top of its leakage),
above the 3 mW limit. It rewrites the built report, so it runs only in
sign-off's copy of the project and its build."""
import csv
import sys
from pathlib import Path

BUILT = Path("build/results/ktex_cmap/instances.tsv")
INSTANCE = "g_bank[0].u_bank.u_data.u_macro"
UNGATED_W = 1.345e-12 * 2 * 1.125e9

with BUILT.open(newline="") as text:
    rows = list(csv.reader(text, delimiter="\t"))
header = rows[0]
internal, total = header.index("internal_w"), header.index("total_w")
raised = None
for row in rows[1:]:
    if row[0] == INSTANCE:
        row[internal] = repr(UNGATED_W)
        raised = sum(float(row[header.index(name)]) for name in ("internal_w", "switching_w", "leakage_w"))
        row[total] = repr(raised)
if raised is None:
    sys.exit(f"no {INSTANCE} in {BUILT}")

# a new file in place of the built one, never written through a link
damaged = BUILT.with_name(BUILT.name + ".fault")
with damaged.open("w", newline="") as text:
    csv.writer(text, delimiter="\t", lineterminator="\n").writerows(rows)
damaged.replace(BUILT)
print(f"{BUILT}: {INSTANCE} at {1000 * raised:.3f} mW")
