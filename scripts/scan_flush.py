#!/usr/bin/env python3
# Scan chain flush of a gate-level netlist

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
MEMORIES = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
CLOCK_PERIOD_NS = 40
MIN_COMPARED = 256

started = time.monotonic()


def report(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = COMMENTS.sub(" ", text)
    return TOKEN.findall(text)


def read_modules(path, modules):
    text = Path(path).read_text()
    tokens = tokens_of(text)
    position = 0
    count = len(tokens)

    def skip_statement(index):
        while index < count and tokens[index] != ";":
            index += 1
        return index + 1

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                if tokens[position] not in "(,":
                    module.ports.append(tokens[position])
                position += 1
        position = skip_statement(position)
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                position = read_declaration(tokens, position, module)
            elif word == "assign":
                end = skip_statement(position)
                statement = tokens[position + 1:end - 1]
                equal = statement.index("=")
                module.assigns.append((statement[:equal], statement[equal + 1:]))
                position = end
            elif word in ("specify", "function", "task", "always", "initial", "generate", "primitive"):
                raise NetlistError(f"{path}: '{word}' in module {module.name} is no netlist")
            elif re.match(r"[A-Za-z_\\]", word) and position + 2 < count and (tokens[position + 2] == "(" or tokens[position + 1] == "#"):
                position = read_instance(tokens, position, module, path)
            else:
                position = skip_statement(position)
        modules[module.name] = module
        position += 1


def read_declaration(tokens, position, module):
    direction = tokens[position]
    position += 1
    while tokens[position] in ("wire", "reg", "logic", "signed", "tri"):
        position += 1
    bus = None
    if tokens[position] == "[":
        bus = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    while tokens[position] != ";":
        name = tokens[position]
        if name != ",":
            if bus:
                module.ranges[name] = bus
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
        position += 1
    return position + 1


def read_instance(tokens, position, module, path):
    cell = tokens[position]
    position += 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = tokens[position]
    position += 2
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            depth = 1
            start = position
            while depth:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                position += 1
            pins[pin] = tokens[start:position - 1]
        elif tokens[position] == ",":
            position += 1
        else:
            raise NetlistError(f"{path}: instance {name} of {cell} connects pins by order")
    module.instances.append((cell, name, pins))
    return position + 2


def bits_of(expression, module):
    """Expand a connection into bit names, most significant first."""
    bits = []
    index = 0
    items = [token for token in expression if token not in "{},"]
    while index < len(items):
        token = items[index]
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join("x" * 4 if digit in "xX" else f"{int(digit, 16):04b}" for digit in digits)
            else:
                text = f"{int(digits):b}"
            width = int(width) if width else len(text)
            text = text.rjust(width, "0")[-width:]
            bits.extend(f"'{bit.lower()}" for bit in text)
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            first = int(items[index + 2])
            if items[index + 3] == ":":
                last = int(items[index + 4])
                step = -1 if first >= last else 1
                bits.extend(f"{token}[{bit}]" for bit in range(first, last + step, step))
                index += 6
            else:
                bits.append(f"{token}[{first}]")
                index += 4
            continue
        if token in module.ranges:
            first, last = module.ranges[token]
            step = -1 if first >= last else 1
            bits.extend(f"{token}[{bit}]" for bit in range(first, last + step, step))
        else:
            bits.append(token)
        index += 1
    return bits


def pin_bits(pin, width_range):
    if width_range is None:
        return [pin]
    first, last = width_range
    step = -1 if first >= last else 1
    return [f"{pin}[{bit}]" for bit in range(first, last + step, step)]


# Chain tracing

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.connections = {}
        self.traces = {}

    def module_drivers(self, name):
        if name in self.drivers:
            return self.drivers[name], self.connections[name]
        module = self.modules[name]
        drivers = {}
        connections = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in pin_bits(port, module.ranges.get(port)):
                    drivers[bit] = ("port", bit)
        for lhs, rhs in module.assigns:
            left = bits_of(lhs, module)
            right = bits_of(rhs, module)
            if len(left) != len(right):
                raise NetlistError(f"{name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        for cell, instance, pins in module.instances:
            master = self.modules.get(cell)
            if master is None:
                raise NetlistError(f"{name}: no model gives the pins of {cell} ({instance})")
            bit_map = {}
            for pin, expression in pins.items():
                if pin not in master.directions:
                    raise NetlistError(f"{name}: {cell} has no pin {pin} ({instance})")
                nets = bits_of(expression, module)
                names = pin_bits(pin, master.ranges.get(pin))
                if not nets:
                    continue
                if len(nets) != len(names):
                    raise NetlistError(f"{name}: {instance}.{pin} takes {len(names)} bits, given {len(nets)}")
                for pin_bit, net in zip(names, nets):
                    bit_map[pin_bit] = net
                    if master.directions[pin] == "output":
                        drivers[net] = ("cell", cell, instance, pin_bit)
            connections[instance] = bit_map
        self.drivers[name] = drivers
        self.connections[name] = connections
        return drivers, connections

    def trace(self, module_name, net):
        """Walk back from a net through scan flops to an input port of the module."""
        key = (module_name, net)
        if key in self.traces:
            return self.traces[key]
        drivers, connections = self.module_drivers(module_name)
        flops = []
        inverted = False
        seen = set()
        while True:
            if net.startswith("'"):
                raise NetlistError(f"{module_name}: chain reaches the constant {net[1:]}")
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module_name}: chain reaches the undriven net {net}")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, instance, pin = driver
            if instance in seen:
                raise NetlistError(f"{module_name}: chain loops at {instance}")
            seen.add(instance)
            bit_map = connections[instance]
            if SCAN_FLOPS.match(cell) and pin in ("Q", "Q_N"):
                flops.append(instance)
                inverted ^= pin == "Q_N"
                net = bit_map.get("SCD")
                if net is None:
                    raise NetlistError(f"{module_name}: scan input of {instance} is open")
            elif BUFFERS.match(cell):
                net = bit_map["A"]
            elif cell.startswith("sg13g2_and2_") and instance.startswith("scan_out_gate_"):
                net = bit_map["A"]
            elif INVERTERS.match(cell):
                inverted = not inverted
                net = bit_map["A"]
            elif cell in self.modules and self.modules[cell].instances:
                inner_port, inner_flops, inner_inverted = self.trace(cell, pin)
                flops.extend(f"{instance}/{flop}" for flop in inner_flops)
                inverted ^= inner_inverted
                net = bit_map.get(inner_port)
                if net is None:
                    raise NetlistError(f"{module_name}: {instance}.{inner_port} is open")
            else:
                raise NetlistError(f"{module_name}: chain reaches {cell} {instance}.{pin}")
        result = (net, flops, inverted)
        self.traces[key] = result
        return result

    def scan_flops(self, module_name, prefix=""):
        found = []
        for cell, instance, _ in self.modules[module_name].instances:
            if SCAN_FLOPS.match(cell):
                found.append(prefix + instance)
            elif cell in self.modules and self.modules[cell].instances:
                found.extend(self.scan_flops(cell, f"{prefix}{instance}/"))
        return found


# Bench

def write_bench(path, module, chains, cycles, pattern_file, samples_file, clocks, resets):
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "module scan_flush_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [{chains - 1}:0] pattern [CYCLES];")
    lines.append("  int samples;")
    lines.append("")
    connections = []
    for port in module.ports:
        width = module.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append("  // Hold shift mode with the resets released")
    for port in module.ports:
        if module.directions[port] != "input" or port == "scan_in":
            continue
        if port in clocks:
            value = "clock"
        elif port in resets or port in ("scan_en", "test_mode"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"  assign {port} = {value};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{CLOCK_PERIOD_NS // 2} clock = ~clock;")
    lines.append("")
    lines.append("  // Sample before each shift edge, then drive the next bit")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    samples = $fopen(\"{samples_file}\", \"w\");")
    lines.append("    scan_in = '0;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      #{CLOCK_PERIOD_NS // 4};")
    lines.append("      $fwrite(samples, \"%b\\n\", scan_out);")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(posedge clock);")
    lines.append("    end")
    lines.append("    $fclose(samples);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise NetlistError(f"{command[0]} ended with status {status}, log {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clocks", default="core_clk,reg_clk")
    parser.add_argument("--resets", default="core_rst_n,reg_rst_n")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its blocks")
    options = parser.parse_args()

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    memory_models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cell_library = platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    clock_gate_model = Path(__file__).resolve().parent.parent / "tb" / "clock_gate_cell.sv"

    # Build cell models and pin lists from the Liberty views
    report(f"building cell models from {cell_library.name}")
    memory_libraries = " ".join(f"read_liberty -lib {platform}/lib/{memory}_typ_1p20V_25C.lib;" for memory in MEMORIES)
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {cell_library}; write_verilog -noattr {out}/cells.v; design -reset; "
         f"read_liberty -lib {cell_library}; {memory_libraries} write_verilog -noattr -blackboxes {out}/pins.v"],
        out / "cells.log")

    # Read the netlists and trace each chain back from its scan output
    modules = {}
    read_modules(out / "pins.v", modules)
    for netlist in options.netlists:
        report(f"reading {netlist}")
        if not Path(netlist).is_file():
            raise NetlistError(f"no netlist at {netlist}")
        read_modules(netlist, modules)
    if options.top not in modules:
        raise NetlistError(f"no module {options.top} in the netlists")
    top = modules[options.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.directions:
            raise NetlistError(f"{options.top} has no port {port}")
    design = Design(modules, options.top)
    outputs = pin_bits("scan_out", top.ranges.get("scan_out"))
    chains = len(outputs)
    all_flops = design.scan_flops(options.top)
    report(f"{options.top}: {len(all_flops)} scan flops, {chains} chains")

    traced = {}
    failures = []
    failed_chains = set()
    for chain in range(chains):
        try:
            start, flops, inverted = design.trace(options.top, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                raise NetlistError(f"chain starts at {start}")
            traced[chain] = (flops, inverted)
            report(f"chain {chain}: traced {len(flops)} flops{', inverting' if inverted else ''}")
        except NetlistError as error:
            failures.append(f"chain {chain}: {error}")
            failed_chains.add(chain)
            report(f"chain {chain}: FAIL trace, {error}")

    on_chains = [flop for flops, _ in traced.values() for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        failures.append("a scan flop lies on two chains")
    left_out = sorted(set(all_flops) - set(on_chains))
    if left_out and len(traced) == chains:
        failures.append(f"{len(left_out)} scan flops lie on no chain, first {left_out[0]}")
    report(f"{len(on_chains)} of {len(all_flops)} scan flops on traced chains")

    # Write the pattern: 0011, then random bits, long enough for the longest chain
    longest = max((len(flops) for flops, _ in traced.values()), default=0)
    if len(traced) < chains:
        longest = max(longest, len(all_flops))
    cycles = longest + MIN_COMPARED
    generator = random.Random(options.seed)
    streams = [[0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(cycles - 4)] for _ in range(chains)]
    pattern_file = out / "pattern.mem"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Compile the bench with the cell and memory models
    bench = out / "scan_flush_tb.sv"
    samples_file = out / "samples.txt"
    write_bench(bench, top, chains, cycles, pattern_file, samples_file,
                options.clocks.split(","), options.resets.split(","))
    report(f"compiling {len(options.netlists)} netlists with the cell models, {cycles} shift cycles")
    sources = [str(out / "cells.v"), str(clock_gate_model)]
    sources += [str(memory_models / f"{memory}.v") for memory in MEMORIES]
    sources += [str(memory_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [str(Path(netlist).resolve()) for netlist in options.netlists] + [str(bench)]
    run(["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_flush_tb", "-Mdir", str(out / "obj"), "--build-jobs", str(options.threads),
         "-CFLAGS", "-O1", "-o", "scan_flush"] + sources,
        out / "compile.log")

    # Shift from two random start states, so that a bit that hangs on state shows
    results = {}
    for run_seed in (1, 2):
        report(f"shifting from random start state {run_seed}")
        samples_file.unlink(missing_ok=True)
        run([str(out / "obj" / "scan_flush"), f"+verilator+seed+{run_seed}", "+verilator+rand+reset+2"],
            out / f"run_{run_seed}.log")
        if not samples_file.is_file():
            raise NetlistError("the bench wrote no samples")
        lines = samples_file.read_text().split()
        if len(lines) != cycles or any(len(line) != chains for line in lines):
            raise NetlistError(f"the bench wrote {len(lines)} samples of {cycles}")
        results[run_seed] = lines

    # Find where each pattern emerges and compare with the traced length
    for chain in range(chains):
        column = chains - 1 - chain
        expected = len(traced[chain][0]) if chain in traced else None
        flip = 1 if chain in traced and traced[chain][1] else 0
        sent = [str(bit ^ flip) for bit in streams[chain]]
        verdicts = []
        for run_seed, lines in results.items():
            seen = [line[column] for line in lines]
            unknown = sum(1 for bit in seen if bit not in "01")
            delay = None
            for candidate in range(0, cycles - 64):
                if all(seen[cycle + candidate] == sent[cycle] for cycle in range(cycles - candidate)):
                    delay = candidate
                    break
            verdicts.append((run_seed, delay, unknown))
        delays = {delay for _, delay, _ in verdicts}
        unknowns = sum(unknown for _, _, unknown in verdicts)
        if None in delays:
            text = f"chain {chain}: FAIL pattern never emerges at scan_out[{chain}], length cannot be determined"
        elif len(delays) > 1:
            text = f"chain {chain}: FAIL pattern emerges after {sorted(delays)} cycles from different start states"
        elif unknowns:
            text = f"chain {chain}: FAIL {unknowns} unknown bits at scan_out[{chain}]"
        elif expected is None:
            text = f"chain {chain}: FAIL pattern emerges after {delays.pop()} cycles, chain not traced"
        elif delays != {expected}:
            text = f"chain {chain}: FAIL pattern emerges after {delays.pop()} cycles, {expected} flops traced"
        else:
            text = f"chain {chain}: pass, length {expected}, {cycles - expected} bits compared twice"
        if "FAIL" in text:
            failures.append(text)
            failed_chains.add(chain)
        report(text)

    # Summarize
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{chains - len(failed_chains)} passed, {len(failed_chains)} failed")
    if failures:
        print(f"SCAN FLUSH FAIL {options.top}")
        return 1
    print(f"SCAN FLUSH PASS {options.top}: {chains} chains, {len(on_chains)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"FAIL {error}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
