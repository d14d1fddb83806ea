#!/usr/bin/env python3
"""Deliberate test bug for the SRAM power check: in a copy of the cmap's
power report, bank 0's data SRAM draws as if its clock were never gated
(1.345 pJ an edge, two edges a cycle at 1.125 GHz, 3.03 mW on top of the
SRAM's own leakage), which is above the 3 mW limit."""
import csv
import sys
from pathlib import Path

SOURCE = Path("build/signoff/ktex_cmap/power/instances.tsv")
DAMAGED = Path("build/faults/ktex_cmap_instances.tsv")
INSTANCE = "g_bank[0].u_bank.u_data.u_macro"
UNGATED_W = 1.345e-12 * 2 * 1.125e9

with SOURCE.open(newline="") as text:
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
    sys.exit(f"no {INSTANCE} in {SOURCE}")
DAMAGED.parent.mkdir(parents=True, exist_ok=True)
with DAMAGED.open("w", newline="") as text:
    csv.writer(text, delimiter="\t", lineterminator="\n").writerows(rows)
print(f"{DAMAGED}: {INSTANCE} at {1000 * raised:.3f} mW")
