"""Copy of the cmap RTL for the open prover, with clock gates made enables.

The prover steps every register on one clock, so a register behind a
ktex_clock_gate would load in every cycle. The copy gives each block on a
gated clock the gate's own condition instead: the gate opens on its enable
or in reset, and scan_en is held at 0 in the proofs. The gates that clock
the SRAM macros stay, since the macros are black boxes there.

python3 tests/proofs/ungate.py OUT_DIR FILE...
"""
import re
import sys
from pathlib import Path

GATE = re.compile(r"ktex_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def gate_conditions(text):
    conditions = {}
    for match in GATE.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        conditions[pins["gated_clk"]] = (pins["clk"], f"({pins['enable']}) || !{pins['rst_n']}")
    return conditions


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    changed = 0
    for name in sys.argv[2:]:
        text = Path(name).read_text()
        for clock, (base, condition) in gate_conditions(text).items():
            header = f"always_ff @(posedge {clock}) begin"
            count = text.count(header)
            if count == 0:
                continue
            text = text.replace(header, f"always_ff @(posedge {base}) if ({condition}) begin")
            changed += count
        if re.search(r"@\(posedge \w+_clock\)", text):
            sys.exit(f"ungate.py: {name} keeps a block on a gated clock")
        (out_dir / Path(name).name).write_text(text)
    print(f"ungate.py: {changed} blocks moved from gated clocks to enables")


if __name__ == "__main__":
    main()
