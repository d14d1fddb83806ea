#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry a wanted function, for a
metal-only ECO.

Every register output, input port and macro output gets random values in
many patterns at once, the combinational cells are evaluated from their
Liberty functions, and each net is compared with each wanted function and
its complement. A match is a candidate, not a proof; sign-off's equivalence
check proves the netlist after the ECO.

A wanted function is a Python expression over reg("NAME"), the true value of
the register whose instance name contains NAME, and port("NAME"), with the
operators &, | and ~, for example

  status_select_n='~(reg("u_regs.phase_addr[0]$") & reg("u_regs.phase_addr[1]$"))'
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

LIBRARY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class Bits(int):
    def __and__(self, other):
        return Bits(int(self) & int(other))

    def __or__(self, other):
        return Bits(int(self) | int(other))

    def __xor__(self, other):
        return Bits(int(self) ^ int(other))

    def __invert__(self):
        return Bits(MASK ^ int(self))


def liberty_functions(folder):
    functions = {}
    for path in sorted(folder.glob("*_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n  cell \("?(\w+)"?\) \{(.*?)(?=\n  cell \(|\Z)', text, re.S):
            for pin in re.finditer(r'pin \("?(\w+)"?\) \{(.*?)\n    \}', cell.group(2), re.S):
                function = re.search(r'function : "([^"]*)"', pin.group(2))
                if "direction : output" in pin.group(2) and function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_form(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text)


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def simulate(cells, functions, seed):
    rng = random.Random(seed)
    compiled = {master: {pin: compile(python_form(f), master + pin, "eval") for pin, f in outputs.items()}
                for master, outputs in functions.items()}
    values, drivers, registers = {}, {}, {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        if any("IQ" in f for f in outputs.values()):
            for pin in outputs:
                if pin in pins:
                    values[pins[pin]] = Bits(rng.getrandbits(PATTERNS))
                    registers[name] = Bits(~values[pins[pin]] if pin == "QN" else values[pins[pin]])
            continue
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = name

    def value(net):
        if net in values:
            return values[net]
        if net == "1'b0":
            return Bits(0)
        if net == "1'b1":
            return Bits(MASK)
        name = drivers.get(net)
        if name is None:
            values[net] = Bits(rng.getrandbits(PATTERNS))
            return values[net]
        master, pins = cells[name]
        inputs = {pin: value(net) for pin, net in pins.items() if pin not in functions[master]}
        for pin, code in compiled[master].items():
            if pin in pins:
                values[pins[pin]] = Bits(eval(code, {"v": inputs}) & MASK)
        return values[net]

    sys.setrecursionlimit(100000)
    for net in list(drivers):
        value(net)
    return values, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("wanted", nargs="+", help="NAME=EXPRESSION")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    values, registers = simulate(cells, liberty_functions(LIBRARY), args.seed)

    def reg(name):
        found = [register for register in registers if name in register]
        if len(found) != 1:
            raise SystemExit(f"reg({name!r}) matches {len(found)} registers")
        return registers[found[0]]

    def port(name):
        if name not in values:
            raise SystemExit(f"port({name!r}) is not a net of the netlist")
        return values[name]

    by_value = {}
    for net, bits in values.items():
        by_value.setdefault(int(bits), []).append(net)
    missing = 0
    for wanted in args.wanted:
        name, _, expression = wanted.partition("=")
        bits = eval(expression, {"reg": reg, "port": port})
        equal = sorted(by_value.get(int(bits), []))
        inverse = sorted(by_value.get(int(~bits), []))
        print(f"{name}: equal {', '.join(equal) or '-'}; inverted {', '.join(inverse) or '-'}")
        missing += not (equal or inverse)
    print(f"{len(args.wanted) - missing} of {len(args.wanted)} functions found in {PATTERNS} random patterns")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
