#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_sim.py : scan shift simulation of one netlist level
# -----------------------------------------------------------------------------
import argparse
import os
import re
import signal
import subprocess
import sys
import time

BENCH_DIR = os.path.dirname(os.path.abspath(__file__))
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_VT = "_75t_R"
GENERATED = "// Written by tb/scan/scan_sim.py"

# Every flop output moves 10 ps after its clock edge, so that the edge has
# reached every flop through the zero-delay clock tree and clock gates first.
CLOCK_TO_OUTPUT_NS = 0.01


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path} ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' but read '{token}' at token {position}")
        position += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(token)
        take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = take()
                    if token != "wire":
                        module.direction[name] = token
                    if span is not None:
                        module.ranges[name] = span
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(token, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
    return modules


# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------
class Library:
    def __init__(self, kit_dir, macro_files, partitions):
        self.pins = {}
        self.widths = {}
        self.kind = {}
        for file_name in KIT_FILES:
            path = os.path.join(kit_dir, file_name)
            if not os.path.isfile(path):
                raise CheckError(f"cell model {path} is missing")
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
                name, body = match.group(1), match.group(3)
                pins = {}
                for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                    for pin in declaration.group(2).split(","):
                        pins[pin.strip()] = declaration.group(1)
                self.pins[name] = pins
                function = body.split("// Timing")[0]
                primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
                inputs = [pin for pin, direction in pins.items() if direction == "input"]
                if file_name.startswith("asap7sc7p5t_SEQ"):
                    self.kind[name] = "gate" if name.startswith("ICG") else "flop"
                elif len(inputs) == 1 and len(pins) == 2 and primitives in (["buf"], ["not"]):
                    self.kind[name] = "buffer" if primitives == ["buf"] else "inverter"
                else:
                    self.kind[name] = "logic"
        for path in macro_files:
            with open(path) as handle:
                text = handle.read()
            name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", text):
                pins[declaration.group(5)] = declaration.group(1)
                if declaration.group(2):
                    self.widths[(name, declaration.group(5))] = (int(declaration.group(3)), int(declaration.group(4)))
            self.pins[name] = pins
            self.kind[name] = "macro"
        for module in partitions.values():
            self.pins[module.name] = dict(module.direction)
            for port, span in module.ranges.items():
                if port in module.direction:
                    self.widths[(module.name, port)] = span
            self.kind[module.name] = "partition"

    def kit_name(self, cell):
        if cell in self.pins:
            return cell
        match = re.match(r"(.*)_75t_[A-Z]+$", cell)
        if match and match.group(1) + KIT_VT in self.pins:
            return match.group(1) + KIT_VT
        raise CheckError(f"cell {cell} has no simulation model")

    def pin_bits(self, cell, pin, count):
        span = self.widths.get((cell, pin))
        if span is None:
            return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.source = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.through = []
        self.fault = None


class Level:
    def __init__(self, module, library, partitions, chain_count):
        self.module = module
        self.library = library
        self.partitions = partitions
        self.driver = {}
        self.alias = {}
        self.chains = []
        self.faults = []
        self.flop_total = 0
        self.flop_count = 0

        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", bit)
        for instance in module.instances:
            kit = library.kit_name(instance.cell)
            for pin, bits in instance.pins.items():
                direction = library.pins[kit].get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                if direction != "output":
                    continue
                for pin_bit, net in zip(library.pin_bits(kit, pin, len(bits)), bits):
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin_bit)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.alias[net] = source

        ports = module.bits("scan_out") if "scan_out" in module.direction else []
        if len(ports) == 0:
            raise CheckError(f"{module.name} has no scan_out port, so no chain is found")
        if len(ports) != chain_count:
            self.faults.append(f"{len(ports)} scan_out bits, planned {chain_count} chains")
        for index in range(len(ports)):
            self.chains.append(self.trace(index))

        owner = {}
        for chain in self.chains:
            for flop in chain.flops:
                if flop in owner:
                    chain.fault = chain.fault or f"flop {flop} is also on chain {owner[flop]}"
                owner[flop] = chain.index
            if chain.fault is None and chain.source != chain.index:
                chain.fault = f"starts at scan_in[{chain.source}], planned scan_in[{chain.index}]"
            if chain.fault is None and chain.length == 0:
                chain.fault = "holds no flop"
        own_flops = [instance.name for instance in module.instances
                     if library.kind[library.kit_name(instance.cell)] == "flop"]
        missing = [flop for flop in own_flops if flop not in owner]
        if missing:
            self.faults.append(f"{len(missing)} of {len(own_flops)} flops are on no chain, e.g. {missing[0]}")
        self.flop_total = len(own_flops)
        self.flop_count = len(own_flops) - len(missing)
        used = set()
        for instance in module.instances:
            if library.kind.get(instance.cell) == "partition":
                partition = partitions[instance.cell]
                self.flop_total += partition.flop_total
                self.flop_count += partition.flop_count
                used.add(instance.cell)
        for name in sorted(used):
            self.faults += [f"{name}: {fault}" for fault in partitions[name].faults]

    # Walk back from scan_out through buffers, inverters, scan flops and
    # partitions' chains to the scan_in port.
    def trace(self, index):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            while net in self.alias:
                net = self.alias[net]
            if net in seen:
                chain.fault = f"loop through net {net}"
                return chain
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                chain.fault = f"net {net} is undriven"
                return chain
            instance, pin = driver
            if instance == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match is None:
                    chain.fault = f"reaches input port {pin}"
                    return chain
                chain.source = int(match.group(1))
                return chain
            kind = self.library.kind[self.library.kit_name(instance.cell)]
            if kind in ("buffer", "inverter"):
                chain.inversions += kind == "inverter"
                inputs = [bits for name, bits in instance.pins.items() if name != pin]
                if len(inputs) != 1 or len(inputs[0]) != 1:
                    chain.fault = f"{instance.cell} {instance.name} has no input"
                    return chain
                net = inputs[0][0]
            elif kind == "flop" and pin == "QN" and "SI" in self.library.pins[self.library.kit_name(instance.cell)]:
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(instance.name)
                if not instance.pins.get("SI"):
                    chain.fault = f"flop {instance.name} has its SI pin open"
                    return chain
                net = instance.pins["SI"][0]
            elif kind == "partition" and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = self.partitions[instance.cell].chains[int(pin[9:-1])]
                if inner.fault is not None:
                    chain.fault = f"{instance.name} chain {inner.index}: {inner.fault}"
                    return chain
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.flops += [f"{instance.name}/{flop}" for flop in inner.flops]
                chain.through.insert(0, f"{instance.name} chain {inner.index}")
                bits = instance.pins.get("scan_in", [])
                names = self.library.pin_bits(instance.cell, "scan_in", len(bits))
                if len(bits) != len(names) or f"scan_in[{inner.source}]" not in names:
                    chain.fault = f"{instance.name} scan_in[{inner.source}] is open"
                    return chain
                net = bits[names.index(f"scan_in[{inner.source}]")]
            else:
                chain.fault = f"reaches pin {pin} of {instance.cell} {instance.name}"
                return chain


# -----------------------------------------------------------------------------
# Simulation files
# -----------------------------------------------------------------------------
def write_netlist_copy(source, target, flop_cells, cut=None):
    with open(source) as handle:
        text = handle.read()
    if flop_cells:
        pattern = r"^(\s*)(" + "|".join(re.escape(cell) for cell in sorted(flop_cells)) + r")(\s)"
        text = re.sub(pattern, r"\1\2_timed\3", text, flags=re.M)
    if cut is not None:
        instance, pin = cut
        statement = re.compile(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(.*?\);", re.S | re.M)
        match = statement.search(text)
        if match is None:
            raise CheckError(f"instance {instance} not found in {source}")
        opened, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()])*\)", f".{pin}()", match.group(0))
        if count != 1:
            raise CheckError(f"pin {pin} of {instance} not found in {source}")
        text = text[:match.start()] + opened + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


def write_cells(path, library, cells):
    lines = [GENERATED, "`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        kit = library.kit_name(cell)
        flop = library.kind[kit] == "flop"
        if kit == cell and not flop:
            continue
        pins = list(library.pins[kit])
        name = cell + "_timed" if flop else cell
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {library.pins[kit][pin]} {pin};")
        connections = []
        for pin in pins:
            if flop and library.pins[kit][pin] == "output":
                lines.append(f"  wire cell_{pin};")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = cell_{pin};")
                connections.append(f".{pin}(cell_{pin})")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {kit} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_level(path, level, cycles, period_ns, clocks, resets):
    chains = level.chains
    lengths = ", ".join(f"32'd{chain.length}" for chain in reversed(chains))
    parity = "".join(str(chain.inversions % 2) for chain in reversed(chains))
    lines = [GENERATED,
             f"localparam integer CHAINS    = {len(chains)};",
             f"localparam integer CYCLES    = {cycles};",
             f"localparam real    PERIOD_NS = {period_ns};",
             f"localparam [32*CHAINS-1:0] LENGTHS = {{{lengths}}};",
             f"localparam [CHAINS-1:0]    PARITY  = {len(chains)}'b{parity};"]
    with open(os.path.join(path, "scan_level.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    module = level.module
    for port in clocks + resets + ["scan_en", "scan_in", "scan_out"]:
        if port not in module.direction:
            raise CheckError(f"{module.name} has no port {port}")
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in resets:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_en":
            connections.append(f".{port}(scan_enable)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_data_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_data_out)")
        elif direction == "input":
            connections.append(f".{port}({len(module.bits(port))}'d0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(path, "scan_dut.svh"), "w") as handle:
        handle.write(f"{GENERATED}\n{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def run(command, log, seconds, what):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            code = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} ran past {seconds} s, log in {log}")
    if code != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-3:]
        raise CheckError(f"{what} failed with code {code}, log in {log}: " + " | ".join(tail))


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one netlist level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST")
    parser.add_argument("--chains", type=int, required=True, help="planned chains at this level")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--resets", default="rst_n", help="active-low resets, held high")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--cut", help="file naming one scan link to open in a copy of the netlist")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--compile-seconds", type=int, default=1200)
    parser.add_argument("--run-seconds", type=int, default=2400)
    args = parser.parse_args()

    begin = time.time()
    os.makedirs(args.out, exist_ok=True)
    kit_dir = os.path.join(args.flow_home, "platforms", "asap7", "verilog", "stdcell")
    cut = None
    try:
        # Partitions first, from their own netlists
        partitions = {}
        partition_files = {}
        for entry in args.partition:
            name, path = entry.split("=", 1)
            if not os.path.isfile(path):
                raise CheckError(f"netlist {path} of partition {name} is missing")
            modules = read_netlist(path)
            if name not in modules:
                raise CheckError(f"{path} holds no module {name}")
            partitions[name] = modules[name]
            partition_files[name] = path
        library = Library(kit_dir, args.macro, partitions)
        partition_levels = {}
        for name, module in partitions.items():
            partition_levels[name] = Level(module, library, {}, args.partition_chains)

        netlist = args.netlist
        if not os.path.isfile(netlist):
            raise CheckError(f"netlist {netlist} is missing")
        modules = read_netlist(netlist)
        if args.level not in modules:
            raise CheckError(f"{netlist} holds no module {args.level}")

        # Open one scan link in a run-time copy
        if args.cut:
            cut = read_cut(args.cut)
            intact = Level(modules[args.level], library, partition_levels, args.chains)
            if cut["chain"] >= len(intact.chains) or intact.chains[cut["chain"]].fault is not None \
                    or not 1 <= cut["flop"] <= intact.chains[cut["chain"]].length:
                raise CheckError(f"chain {cut['chain']} has no flop {cut['flop']} to cut")
            flop = list(reversed(intact.chains[cut["chain"]].flops))[cut["flop"] - 1]
            print(f"cut: pin {cut['pin']} of flop {cut['flop']} on chain {cut['chain']} ({flop}) is opened")
            cut_netlist = os.path.join(args.out, f"{args.level}_cut.v")
            write_netlist_copy(netlist, cut_netlist, [], (flop, cut["pin"]))
            netlist = cut_netlist
            modules = read_netlist(netlist)

        level = Level(modules[args.level], library, partition_levels, args.chains)

        # Simulation sources
        cells = set()
        for module in [modules[args.level]] + list(partitions.values()):
            cells.update(instance.cell for instance in module.instances
                         if library.kind.get(instance.cell) not in ("macro", "partition"))
        flop_cells = {cell for cell in cells if library.kind[library.kit_name(cell)] == "flop"}
        sources = [os.path.join(args.out, "cells.v")]
        write_cells(sources[0], library, cells)
        for name, path in [(args.level, netlist)] + list(partition_files.items()):
            copy = os.path.join(args.out, f"{name}.v")
            write_netlist_copy(path, copy, flop_cells)
            sources.append(copy)
        longest = max(chain.length for chain in level.chains)
        cycles = 2 * longest + 8
        write_level(args.out, level, cycles, args.period_ns, args.clocks.split(","), args.resets.split(","))

        # Compile and shift
        bench = os.path.join(BENCH_DIR, "scan_tb.sv")
        kit_models = [os.path.join(kit_dir, file_name) for file_name in KIT_FILES]
        if args.simulator == "icarus":
            program = os.path.join(args.out, "scan_tb.vvp")
            command = ["iverilog", "-g2012", "-o", program, "-s", "scan_tb", "-I", args.out] \
                + sources + args.macro + [bench]
            for path in kit_models:
                command += ["-l", path]
            execute = ["vvp", "-n", program]
        else:
            object_dir = os.path.join(args.out, "obj")
            # The C++ is compiled without optimization, which halves the
            # tile's build time and keeps its shift run near two minutes.
            command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-SPECIFYIGN", "--top-module", "scan_tb", "-I" + args.out, "--Mdir", object_dir,
                       "-j", str(args.jobs), "--output-split", "20000",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources + args.macro + [bench]
            for path in kit_models:
                command += ["-v", path]
            execute = [os.path.join(object_dir, "Vscan_tb")]
        compile_begin = time.time()
        run(command, os.path.join(args.out, "compile.log"), args.compile_seconds, args.simulator)
        compile_seconds = time.time() - compile_begin
        shift_begin = time.time()
        run(execute, os.path.join(args.out, "shift.log"), args.run_seconds, "the shift run")
        shift_seconds = time.time() - shift_begin
        results = read_results(os.path.join(args.out, "shift.log"), len(level.chains))
    except CheckError as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1

    # Report
    print(f"{args.level}: {netlist}, {len(level.chains)} chains, {cycles} shift cycles at {args.period_ns:g} ns, "
          f"{args.simulator} compile {compile_seconds:.0f} s, shift {shift_seconds:.0f} s")
    print(f"{'chain':<6} {'ports':<26} {'length':>7} {'inversions':>11} {'checked':>8} {'mismatches':>11} {'toggles':>8}  result")
    failed = []
    for chain in level.chains:
        checked, mismatches, first, toggles = results[chain.index]
        problems = []
        if chain.fault is not None:
            problems.append(chain.fault)
        if mismatches > 0:
            problems.append(f"simulation: {mismatches} mismatches from cycle {first}")
        if toggles == 0:
            problems.append("simulation: scan_out never toggles")
        if checked == 0:
            problems.append("simulation: nothing checked")
        result = "PASS" if not problems else "FAIL"
        if problems:
            failed.append((chain.index, problems))
        ports = f"scan_in[{chain.index}] > scan_out[{chain.index}]"
        notes = "; ".join(chain.through + problems)
        print(f"{chain.index:<6} {ports:<26} {chain.length:>7} {chain.inversions:>11} {checked:>8} {mismatches:>11} "
              f"{toggles:>8}  {result}  {notes}".rstrip())
    for fault in level.faults:
        print(f"level: {fault}")
    elapsed = time.time() - begin
    passed = not failed and not level.faults
    print(f"SCAN {'PASS' if passed else 'FAIL'} {args.level}: {len(level.chains) - len(failed)} of {len(level.chains)} chains, "
          f"{level.flop_count} of {level.flop_total} flops on chains, {elapsed:.0f} s")

    if cut is not None:
        expected = cut["chain"]
        failed_chains = [index for index, _ in failed]
        simulated = [index for index, problems in failed if any(p.startswith("simulation") for p in problems)]
        if failed_chains == [expected] and simulated == [expected]:
            print(f"SCAN CUT PASS {args.level}: the simulation fails on chain {expected} and on no other")
            return 0
        print(f"SCAN CUT FAIL {args.level}: expected a simulation failure on chain {expected} alone, "
              f"but chains {failed_chains} failed, {simulated} in simulation")
        return 1
    return 0 if passed else 1


def read_cut(path):
    if not os.path.isfile(path):
        raise CheckError(f"cut description {path} is missing")
    fields = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            key, value = line.split(None, 1)
            fields[key] = value.strip()
    try:
        return {"chain": int(fields["chain"]), "flop": int(fields["flop"]), "pin": fields["pin"]}
    except (KeyError, ValueError):
        raise CheckError(f"{path} needs lines 'chain N', 'flop N' and 'pin NAME'")


def read_results(log, chain_count):
    results = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCANSIM chain (\d+) checked (\d+) mismatches (\d+) first (-?\d+) toggles (\d+)", line)
            if match:
                values = [int(value) for value in match.groups()]
                results[values[0]] = tuple(values[1:])
            elif line.startswith("SCANSIM end"):
                finished = True
            elif line.startswith("SCANSIM timeout"):
                raise CheckError(f"the bench timed out, log in {log}")
    if not finished or sorted(results) != list(range(chain_count)):
        raise CheckError(f"the bench did not report every chain, log in {log}")
    return results


if __name__ == "__main__":
    sys.exit(main())
