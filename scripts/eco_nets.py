#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry a wanted function, for a
metal-only ECO.

Every register output, input port and macro output gets random values in
many patterns at once, the combinational cells are evaluated from their
Liberty functions, and each net is compared with each wanted function and
its complement. A match over the random patterns is then
checked over every value of the inputs of both cones (the net's and the
wanted function's), where they are at most 22 signals, and reported as
proved; a match that could not be enumerated stays a candidate. Sign-off's
equivalence check proves the netlist after the ECO in any case.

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


class Netlist:
    """The combinational cells between register outputs, ports and macro
    outputs, which are the sources."""

    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.compiled = {master: {pin: compile(python_form(f), master + pin, "eval") for pin, f in outputs.items()}
                         for master, outputs in functions.items()}
        self.drivers = {}
        self.register_nets = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin in outputs:
                if pin not in pins:
                    continue
                if any("IQ" in f for f in outputs.values()):
                    self.register_nets[name] = (pins[pin], pin == "QN")
                else:
                    self.drivers[pins[pin]] = name
        self.sources = {net for net, _ in self.register_nets.values()}

    def cone(self, net):
        """The source nets that a net depends on."""
        found, seen, todo = set(), set(), [net]
        while todo:
            net = todo.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            name = self.drivers.get(net)
            if name is None or net in self.sources:
                found.add(net)
                continue
            master, pins = self.cells[name]
            todo += [other for pin, other in pins.items() if pin not in self.functions[master]]
        return found

    def simulate(self, source_values, width):
        """Every net's value, given each source's; an unlisted source is 0."""
        mask = (1 << width) - 1
        values = dict(source_values)

        def value(net):
            if net in values:
                return values[net]
            if net == "1'b1":
                return Bits(mask)
            name = self.drivers.get(net)
            if name is None or net in self.sources:
                values[net] = Bits(0)
                return values[net]
            master, pins = self.cells[name]
            inputs = {pin: value(other) for pin, other in pins.items() if pin not in self.functions[master]}
            for pin, code in self.compiled[master].items():
                if pin in pins:
                    values[pins[pin]] = Bits(eval(code, {"v": inputs}) & mask)
            return values[net]

        sys.setrecursionlimit(100000)
        for net in list(self.drivers):
            value(net)
        return values


def exhaustive(sources):
    """Source values that together take every combination, one per bit."""
    width = 1 << len(sources)
    values = {}
    for index, net in enumerate(sorted(sources)):
        period = 1 << index
        word = 0
        for start in range(period, width, 2 * period):
            word |= ((1 << period) - 1) << start
        values[net] = Bits(word)
    return values, width


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--require", action="append", default=[], metavar="NAME=NET",
                        help="fail unless NET is proved to carry NAME or its complement")
    parser.add_argument("wanted", nargs="+", help="NAME=EXPRESSION")
    args = parser.parse_args()
    required = dict(item.split("=", 1) for item in args.require)
    proved = set()

    netlist = Netlist(read_netlist(args.netlist), liberty_functions(LIBRARY))
    undriven = {net for _, pins in netlist.cells.values() for net in pins.values() if net not in netlist.drivers}
    rng = random.Random(args.seed)
    random_values = {net: Bits(rng.getrandbits(PATTERNS)) for net in (netlist.sources | undriven) - {"1'b0", "1'b1"}}

    def evaluate(values, expression, width):
        global MASK
        MASK = (1 << width) - 1
        nets = netlist.simulate(values, width)
        used = set()

        def reg(name):
            found = [register for register in netlist.register_nets if name in register]
            if len(found) != 1:
                raise SystemExit(f"reg({name!r}) matches {len(found)} registers")
            net, inverted = netlist.register_nets[found[0]]
            used.add(net)
            return Bits(~nets[net] if inverted else nets[net])

        def port(name):
            if name not in nets:
                raise SystemExit(f"port({name!r}) is not a net of the netlist")
            used.add(name)
            return nets[name]

        return eval(expression, {"reg": reg, "port": port}), nets, used

    missing = 0
    for wanted in args.wanted:
        name, _, expression = wanted.partition("=")
        bits, nets, used = evaluate(random_values, expression, PATTERNS)
        by_value = {}
        for net, value in nets.items():
            by_value.setdefault(int(value), []).append(net)
        matches = [(net, False) for net in by_value.get(int(bits), [])] + \
                  [(net, True) for net in by_value.get(int(~bits), [])]
        if not matches:
            print(f"{name}: no net")
            missing += 1
            continue
        for net, inverted in sorted(matches):
            sources = netlist.cone(net) | used
            relation = "inverted" if inverted else "equal"
            if len(sources) > 22:
                print(f"{name}: {relation} {net} (candidate, {len(sources)} inputs)")
                continue
            values, width = exhaustive(sources)
            wanted_bits, exact, _ = evaluate(values, expression, width)
            target = ~wanted_bits if inverted else wanted_bits
            verdict = "proved" if int(exact[net]) == int(target) else "REFUTED"
            if verdict == "proved":
                proved.add((name, net))
            print(f"{name}: {relation} {net} ({verdict} over all {width} values of {len(sources)} inputs)")
    print(f"{len(args.wanted) - missing} of {len(args.wanted)} functions found")
    unproved = [f"{name}={net}" for name, net in required.items() if (name, net) not in proved]
    for item in unproved:
        print(f"FAIL: {item} is not proved")
    return 1 if missing or unproved else 0


if __name__ == "__main__":
    sys.exit(main())
