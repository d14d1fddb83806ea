#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist, every chain end to end."""
import argparse
import json
import re
import sys
from pathlib import Path

MARGIN = 32
CLOCK_TO_Q_NS = 0.05
MODEL_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
MACRO_MODELS = {
    "fakeram_256x64": ["macros/sram/fakeram_256x64.sv"],
    "fakeram7_256x32": ["macros/sram/fakeram7_256x32.sv"],
    "fakeregfile_128x64": ["macros/sram/fakeregfile_128x64.sv"],
    "tdsensor": ["tb/ktex_sensor_stim.sv", "macros/tdsensor/tdsensor.sv"],
}

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\\]+)\s*;", re.M)
BUS = re.compile(r"^\s*(?:input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*([\w\\]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def read_netlist(path):
    """Ports, buses and instances of each module, with every pin's nets."""
    modules = {}
    for name, body in MODULE.findall(Path(path).read_text()):
        ports = {}
        for direction, high, low, port in PORT.findall(body):
            ports[port] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
        buses = {bus: (int(high), int(low)) for high, low, bus in BUS.findall(body)}
        instances = {}
        for master, instance, pins in INSTANCE.findall(body):
            if master in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            instances[instance] = (master, {pin: expand(nets, buses) for pin, nets in CONNECTION.findall(pins)})
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def count_flops(modules, name, memo):
    """Scan and plain flops below a module, its submodules included."""
    if name in memo:
        return memo[name]
    scan = plain = 0
    for master, connections in modules[name]["instances"].values():
        if master in modules:
            sub_scan, sub_plain = count_flops(modules, master, memo)
            scan += sub_scan
            plain += sub_plain
        elif master.startswith("SDF"):
            scan += 1
        elif master.startswith(("DFF", "ASYNC_DFF")):
            plain += 1
    memo[name] = (scan, plain)
    return memo[name]


def expand(expression, buses):
    """Nets of a connection, most significant bit first."""
    parts = expression.strip("{} \n").split(",") if expression.startswith("{") else [expression]
    nets = []
    for part in (part.strip() for part in parts):
        if part in buses:
            high, low = buses[part]
            step = -1 if high >= low else 1
            nets += [f"{part}[{bit}]" for bit in range(high, low + step, step)]
        elif part:
            nets.append(part.replace(" ", ""))
    return nets


def drivers_of(modules, name):
    """Driver of each net: instance, output pin and bit."""
    found = {}
    for instance, (master, connections) in modules[name]["instances"].items():
        for pin, nets in connections.items():
            if master in modules:
                if modules[master]["ports"][pin][0] != "output":
                    continue
            elif pin not in ("Y", "QN", "Q", "CON", "SN"):
                continue
            for bit, net in enumerate(reversed(nets)):
                found[net] = (instance, pin, bit)
    return found


def port_bit(net):
    """Port and bit of a net name such as scan_in[3]."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]|(\w+)", net)
    if not match:
        return None, 0
    return match.group(1) or match.group(3), int(match.group(2) or 0)


def trace(modules, name, net, memo):
    """Walk a chain back from a net to an input port of the module. Gives the
    port bit and each step's clock edge and inversion, in shift order."""
    key = (name, net)
    if key in memo:
        return memo[key]
    if "drivers" not in modules[name]:
        modules[name]["drivers"] = drivers_of(modules, name)
    drivers = modules[name]["drivers"]
    steps = []
    seen = set()
    while net in drivers:
        if net in seen:
            raise ValueError(f"{name}: the chain loops at {net}")
        seen.add(net)
        instance, pin, bit = drivers[net]
        master, connections = modules[name]["instances"][instance]
        if master in modules:
            inner_net = f"{pin}[{bit}]" if modules[master]["ports"][pin][1] > 1 else pin
            start, inner = trace(modules, master, inner_net, memo)
            steps += list(reversed(inner))
            port, port_index = port_bit(start)
            port_nets = connections[port]
            net = port_nets[len(port_nets) - 1 - port_index]
        elif master.startswith(("SDFH", "SDFL")):
            steps.append(("fall" if master.startswith("SDFL") else "rise", True))
            net = connections["SI"][0]
        elif master.startswith(("BUF", "HB")):
            net = connections["A"][0]
        elif master.startswith("INV"):
            steps.append((None, True))
            net = connections["A"][0]
        else:
            raise ValueError(f"{name}: {instance} ({master}) stands in the chain")
    if modules[name]["ports"].get(port_bit(net)[0], ("",))[0] != "input":
        raise ValueError(f"{name}: {net} has no driver")
    memo[key] = (net, list(reversed(steps)))
    return memo[key]


def expected_shift(steps):
    """Cycles from a bit driven a quarter period after a rising edge to its
    sample a quarter period after a later one, and the chain's inversion.
    Time counts in quarter periods, rising edges at 4n and falling at 4n+2."""
    time = 1
    inverted = False
    for edge, inverts in steps:
        inverted ^= inverts
        if edge == "rise":
            time = (time // 4 + 1) * 4
        elif edge == "fall":
            time = ((time - 2) // 4 + 1) * 4 + 2
    return (time - 1) // 4 + 1, int(inverted)


def write_cell_models(kit, out, wanted):
    """Kit models, with copies renamed for the LVT and SLVT masters they stand for."""
    text = ""
    for name in CELL_MODELS:
        text += (kit / name).read_text() + "\n"
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    copies = ""
    for suffix in SUFFIXES:
        if any(master.endswith(suffix) for master in wanted):
            copies += text.replace(MODEL_SUFFIX, suffix)
    missing = []
    for master in sorted(wanted):
        base = master
        for suffix in SUFFIXES:
            if master.endswith(suffix):
                base = master[:-len(suffix)] + MODEL_SUFFIX
        if base not in defined:
            missing.append(master)
    (out / "cells.v").write_text(text + copies)
    return missing


def write_delays(out, top, flops):
    """Clock to output delay of the flops, so that no flop of a deeper clock
    branch sees its neighbour's new value in a zero-delay run."""
    text = f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{top}")\n (TIMESCALE 1ns)\n'
    for master in sorted(flops):
        edge = "negedge" if master.startswith("SDFL") else "posedge"
        text += (f' (CELL (CELLTYPE "{master}") (INSTANCE *)\n'
                 f'  (DELAY (ABSOLUTE (IOPATH ({edge} CLK) QN ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS})))))\n')
    (out / "clock_to_q.sdf").write_text(text + ")\n")


BENCH = """`timescale 1ns/1ps
module scan_shift_tb;

  logic clock = 1'b0;
  logic [{last}:0] scan_in = '0;
  wire [{last}:0] scan_out;
{wires}
  always #5 clock = ~clock;

  // every clock at the shift rate and in phase, shift mode held
  {top} dut (
{connections}
  );

  initial $sdf_annotate("clock_to_q.sdf", dut);

  // One 32-bit Galois LFSR a chain. Each cycle, a quarter period after the
  // rising edge, the outputs are sampled and the next bits driven, so that
  // neither edge races them.
  logic [31:0] lfsr [0:{last}];
  logic [{last}:0] seen;
  integer stream;

  initial begin
    for (int k = 0; k <= {last}; k++) lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
    stream = $fopen("stream.txt", "w");
    repeat ({cycles}) begin
      @(posedge clock);
      #2.5;
      seen = scan_out;
      for (int k = 0; k <= {last}; k++) begin
        scan_in[k] = lfsr[k][0];
        lfsr[k] = {{1'b0, lfsr[k][31:1]}} ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
      end
      $fwrite(stream, "%b %b\\n", scan_in, seen);
    end
    $fclose(stream);
    $finish;
  end

endmodule
"""


def write_bench(out, top, ports, chains, cycles):
    wires = ""
    connections = []
    for name, (direction, width) in ports.items():
        if direction != "input" and name != "scan_out":
            wires += f"  wire [{width - 1}:0] {name};\n"
        if direction != "input" or name == "scan_in":
            value = name
        elif name.startswith("clk"):
            value = "clock"
        elif name in ("scan_en", "scan_mode") or name.startswith("rst_"):
            value = f"{width}'h" + format((1 << width) - 1, "x")
        else:
            value = f"{width}'h0"
        connections.append(f"    .{name}({value})")
    text = BENCH.format(last=chains - 1, wires=wires, top=top, connections=",\n".join(connections), cycles=cycles)
    (out / "scan_shift_tb.sv").write_text(text)


def chain_figures(modules, top, chains):
    """Each chain's shift in cycles, inversion and flop count from the netlist,
    or the fault that stops its trace."""
    figures = []
    memo = {}
    for chain in range(chains):
        try:
            start, steps = trace(modules, top, f"scan_out[{chain}]", memo)
        except ValueError as error:
            figures.append({"fault": str(error)})
            continue
        if start != f"scan_in[{chain}]":
            figures.append({"fault": f"the chain to scan_out[{chain}] starts at {start}"})
            continue
        delay, polarity = expected_shift(steps)
        flops = sum(1 for edge, inverts in steps if edge)
        figures.append({"delay": delay, "polarity": polarity, "flops": flops})
    return figures


def prepare(args):
    out = Path(args.work)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            print(f"FAIL: netlist {path} is missing")
            return 1
        modules.update(read_netlist(path))
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    ports = modules[args.top]["ports"]
    if "scan_in" not in ports or ports.get("scan_out", ("", 0))[1] != ports["scan_in"][1]:
        print(f"FAIL: {args.top} has no matching scan_in and scan_out")
        return 1
    chains = ports["scan_in"][1]

    wanted = set()
    for module in modules.values():
        wanted.update(master for master, pins in module["instances"].values() if master not in modules)
    cells = {master for master in wanted if master not in MACRO_MODELS}
    missing = write_cell_models(Path(args.kit), out, cells)
    if missing:
        print(f"FAIL: no model for {' '.join(missing)}")
        return 1

    # A chain whose trace fails still runs, on the bound of the whole level.
    figures = chain_figures(modules, args.top, chains)
    scan, plain = count_flops(modules, args.top, {})
    if all("delay" in figure for figure in figures):
        longest = max(figure["delay"] for figure in figures)
    else:
        longest = scan
    # load and unload the longest chain whole
    cycles = 2 * longest + MARGIN
    write_bench(out, args.top, ports, chains, cycles)
    write_delays(out, args.top, {master for master in cells if master.startswith("SDF")})

    root = Path(args.root).resolve()
    sources = [str(out.resolve() / "cells.v")]
    for macro in sorted(wanted & MACRO_MODELS.keys()):
        sources += [str(root / path) for path in MACRO_MODELS[macro]]
    sources += [str(Path(path).resolve()) for path in args.netlist]
    sources.append(str(out.resolve() / "scan_shift_tb.sv"))
    (out / "files.f").write_text("\n".join(sources) + "\n")
    expect = {"top": args.top, "scan_flops": scan, "plain_flops": plain, "cycles": cycles, "chains": figures}
    (out / "expect.json").write_text(json.dumps(expect, indent=1) + "\n")
    print(f"{args.top}: {chains} chains, {scan} scan flops, {plain} other flops, {cycles} shift cycles")
    return 0


def delay_of(inputs, outputs, limit):
    """Smallest delay and polarity under which the output repeats the input."""
    cycles = len(inputs)
    for delay in range(1, limit + 1):
        for polarity in (0, 1):
            if all(outputs[t] == (inputs[t - delay] ^ polarity) for t in range(delay, cycles)):
                return delay, polarity
    return None


def check(args):
    out = Path(args.work)
    stream = out / "stream.txt"
    if not stream.is_file():
        print(f"FAIL: {stream} is missing, the simulation did not run")
        return 1
    expect = json.loads((out / "expect.json").read_text())
    figures = expect["chains"]
    rows = [line.split() for line in stream.read_text().splitlines() if line.strip()]
    if len(rows) < expect["cycles"]:
        print(f"FAIL: {len(rows)} of {expect['cycles']} shift cycles recorded")
        return 1

    faults = 0
    traced = 0
    for chain, figure in enumerate(figures):
        bit = len(figures) - 1 - chain
        inputs = [int(row[0][bit]) for row in rows]
        outputs = [int(row[1][bit]) if row[1][bit] in "01" else None for row in rows]
        found = delay_of(inputs, outputs, len(rows) - MARGIN)
        seen = "no shift" if found is None else f"{found[0]} cycles, {'inverting' if found[1] else 'upright'}"
        if "fault" in figure:
            print(f"FAIL: chain {chain}: {figure['fault']} (simulated: {seen})")
            faults += 1
            continue
        traced += figure["flops"]
        wanted = f"{figure['delay']} cycles, {'inverting' if figure['polarity'] else 'upright'}"
        if found != (figure["delay"], figure["polarity"]):
            print(f"FAIL: chain {chain}: simulated {seen}, netlist {wanted}")
            faults += 1
            continue
        print(f"chain {chain}: {figure['flops']} flops, {wanted}")

    print(f"{traced} flops traced on the chains, {expect['scan_flops']} scan flops in the netlist")
    if expect["plain_flops"]:
        print(f"note: {expect['plain_flops']} flops without scan")
    if not faults and traced != expect["scan_flops"]:
        print("FAIL: the chains do not hold every scan flop")
        faults += 1
    print(f"{expect['top']} scan shift: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "check"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", default="")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
