#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import shutil
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "SLVT", "RVT"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests/models/ICGx1_ASAP7_75t_R.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.sv")))

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SHIFT_PERIOD_NS = 10
MIN_WINDOW = 64
SEED = 2026

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>/\*.*?\*/|//[^\n]*)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;:.=#])|(?P<other>.)",
    re.S,
)


class NetlistError(Exception):
    pass


def say(message):
    print("scan_flush: " + message, flush=True)


# Structural netlist

class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.parent = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def tokenize(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unparsed character {match.group()!r}")
        tokens.append(match.group())
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()

        # Drop the escape of a name that needs none, since both spellings name one net
        if token.startswith("\\"):
            plain = token[1:]
            return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.path}: expected a name, found {token!r} near token {self.position}")
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.path}: unexpected {self.peek()!r} outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.port_order.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            elif keyword in ("reg", "parameter", "localparam", "always", "initial", "specify", "generate", "function"):
                raise NetlistError(f"{self.path}: {module.name} holds a {keyword!r}, which a gate netlist has not")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                break

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: {module.name} assigns {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if not target.startswith("'"):
                module.aliases.append((target, source))

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: {module.name} sets parameters of a {master}")
        name = self.name()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))

    # Expand an expression to its bits, most significant first; constants become '0, '1 or 'x
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
            if re.search(r"[xXzZ?]", digits):
                return ["'x"] * int(width or 32)
            number = int(digits.replace("_", ""), radix)
            return ["'" + str((number >> bit) & 1) for bit in reversed(range(int(width or 32)))]
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


# Chain tracing

class Trace:
    def __init__(self, length=0, parity=0, end=None, clocks=None, error=None):
        self.length = length
        self.parity = parity
        self.end = end
        self.clocks = clocks or set()
        self.error = error


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.inputs = {}
        self.block_ports = {}
        self.traces = {}
        self.clock_roots = {}

    def index(self, module):
        if module.name in self.loads:
            return
        for target, source in module.aliases:
            module.join(target, source)
        loads = {}
        drivers = {}
        block_ports = {}
        for instance in module.instances:

            # map the port bits of a hardened block to nets
            block = self.modules.get(instance.master)
            if block is not None:
                mapping = {}
                for pin, bits in instance.connections.items():
                    port_bits = block.bits(pin)

                    # Take a bus bit connected on its own, as in .\scan_in[0] (net)
                    single = re.fullmatch(r"\\(\w+)\[\d+\]", pin)
                    if single and single.group(1) in block.ranges:
                        port_bits = [pin[1:]]
                        pin = single.group(1)
                    if pin not in block.ports:
                        raise NetlistError(f"{module.name}: {instance.name} connects {pin}, which {block.name} has not")
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for "
                                           f"{len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        mapping[port_bit] = module.find(net)
                        if block.ports.get(pin) == "input":
                            loads.setdefault(module.find(net), []).append((instance, port_bit))
                        else:
                            drivers[module.find(net)] = (instance, port_bit)
                block_ports[instance.name] = mapping
                continue

            # sort the pins of a cell into drivers and loads
            for pin, bits in instance.connections.items():
                for net in bits:
                    net = module.find(net)
                    if pin in ("Y", "QN", "GCLK"):
                        drivers[net] = (instance, pin)
                    else:
                        loads.setdefault(net, []).append((instance, pin))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.block_ports[module.name] = block_ports

        # name the nets of the module's own ports
        self.outputs[module.name] = {}
        self.inputs[module.name] = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                table = self.outputs if direction == "output" else self.inputs
                table[module.name][module.find(bit)] = bit

    def pin_net(self, module, instance, pin):
        bits = instance.connections.get(pin, [])
        return module.find(bits[0]) if bits else None

    # Scan inputs and outputs that a net reaches through buffers and inverters
    def reach(self, module, start):
        found = []
        seen = {start}
        queue = [(start, 0)]
        while queue:
            net, parity = queue.pop()
            port = self.outputs[module.name].get(net, "")
            if port.startswith(SCAN_OUT + "["):
                found.append(("port", port, parity))
            for instance, pin in self.loads[module.name].get(net, []):
                if instance.master in self.modules:
                    if pin.startswith(SCAN_IN + "["):
                        found.append(("block", (instance, pin), parity))
                elif SCAN_FLOP.match(instance.master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    output = self.pin_net(module, instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ bool(INVERTER.match(instance.master))))
        return found

    # Input port behind a clock net, through the tree's buffers and gates
    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        root = "unknown"
        for _ in range(200):
            if net in self.inputs[module.name]:
                root = self.inputs[module.name][net].split("[")[0]
                break
            driver = self.drivers[module.name].get(net)
            if driver is None:
                break
            instance, pin = driver
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = self.pin_net(module, instance, "A")
            elif CLOCK_GATE.match(instance.master):
                net = self.pin_net(module, instance, "CLK")
            else:
                root = f"a {instance.master} output"
                break
        self.clock_roots[key] = root
        return root

    # Follow one chain from a scan input to the output port that it leaves on
    def trace(self, module, port_bit):
        key = (module.name, port_bit)
        if key in self.traces:
            return self.traces[key]
        self.index(module)
        result = Trace()
        net = module.find(port_bit)
        last = port_bit
        visited = set()
        while True:
            found = self.reach(module, net)
            if not found:
                result.error = f"{last} drives no scan input or scan output (after {result.length} flops)"
                break
            if len(found) > 1:
                names = ", ".join(self.describe(kind, item) for kind, item, _ in found[:4])
                result.error = f"{last} reaches {len(found)} scan inputs or outputs: {names}"
                break
            kind, item, parity = found[0]
            result.parity ^= parity
            if kind == "port":
                result.end = item
                break
            if kind == "flop":
                if item.name in visited:
                    result.error = f"flop {item.name} is reached twice"
                    break
                visited.add(item.name)
                result.length += 1
                result.parity ^= 1
                result.clocks.add(self.clock_root(module, self.pin_net(module, item, "CLK")))
                last = item.name
                net = self.pin_net(module, item, "QN")
                continue
            instance, pin = item
            block = self.modules[instance.master]
            inner = self.trace(block, pin)
            if inner.error is not None:
                result.error = f"in {instance.name}: {inner.error}"
                break
            result.length += inner.length
            result.parity ^= inner.parity
            ports = self.block_ports[module.name][instance.name]
            for clock in inner.clocks:
                if clock in block.ports:
                    result.clocks.add(self.clock_root(module, ports[block.bits(clock)[0]]))
                else:
                    result.clocks.add(clock)
            last = f"{instance.name}/{inner.end}"
            net = ports.get(inner.end)
            if net is None:
                result.error = f"{last} is not connected"
                break
        self.traces[key] = result
        return result

    def describe(self, kind, item):
        if kind == "port":
            return item
        if kind == "flop":
            return item.name
        return f"{item[0].name}/{item[1]}"

    # Scan flops below a module, hardened blocks included
    def count_flops(self, module):
        scan = plain = 0
        for instance in module.instances:
            block = self.modules.get(instance.master)
            if block is not None:
                inner_scan, inner_plain = self.count_flops(block)
                scan += inner_scan
                plain += inner_plain
            elif SCAN_FLOP.match(instance.master):
                scan += 1
            elif PLAIN_FLOP.match(instance.master):
                plain += 1
        return scan, plain


# Simulation files

def write_cell_models(out):
    libraries = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            matches = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not matches:
                raise NetlistError(f"no {group} {flavour} Liberty file in {LIBERTY_DIR}")
            libraries.append(matches[0])
    models = os.path.join(out, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    log = os.path.join(out, "cells.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", commands + f"write_verilog -noattr {models}"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not write the cell models, see {log}")
    with open(models) as file:
        names = set(re.findall(r"^module\s+(\S+?)\s*\(", file.read(), re.M))
    return models, names


def write_stubs(out, modules, known):
    missing = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in known:
                missing.setdefault(instance.master, []).append(instance)
    stubs = os.path.join(out, "physical_cells.v")
    with open(stubs, "w") as file:
        file.write("// Physical-only cells, generated by scripts/scan_flush.py\n\n")
        for master, instances in sorted(missing.items()):
            if any(instance.connections for instance in instances):
                raise NetlistError(f"no simulation model for {master} ({instances[0].name})")
            file.write(f"module {master};\nendmodule\n\n")
    return stubs, sorted(missing)


def write_testbench(out, top, chains, clocks, cycles, stimulus, response):
    lines = [
        f"// Scan shift of {top.name}, generated by scripts/scan_flush.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
    ]
    for port in top.port_order:
        direction = top.ports[port]
        width = len(top.bits(port))
        declared = f"[{width - 1}:0] " if port in top.ranges else ""
        if direction == "input":
            lines.append(f"  logic {declared}{port} = '0;")
        else:
            lines.append(f"  wire  {declared}{port};")
    lines += [
        "",
        f"  logic [{chains - 1}:0] pattern [{cycles}];",
        "  integer response;",
        "",
    ]

    # Delay each further clock by a quarter period, so that no two shift edges coincide
    for number, clock in enumerate(clocks):
        lines.append("  initial begin")
        if number:
            lines.append(f"    #{number * SHIFT_PERIOD_NS / 4:.2f};")
        lines += [
            f"    forever #{SHIFT_PERIOD_NS / 2:.2f} {clock} = ~{clock};",
            "  end",
            "",
        ]
    connections = ",\n".join(f"    .{port}({port})" for port in top.port_order)
    lines += [
        f"  {top.name} dut (",
        connections,
        "  );",
        "",
        "  // Sample each output before the cycle's edges, then present the next bit",
        "  initial begin",
        "    scan_en = 1'b1;",
        f'    $readmemb("{stimulus}", pattern);',
        f'    response = $fopen("{response}", "w");',
        "    #1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        '      $fwrite(response, "%b\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS};",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(out, "scan_flush_tb.sv")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return path


def run_logged(command, log, cwd=None):
    with open(log, "w") as file:
        return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd).returncode


def pack(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


# Delays and polarities at which a chain's output repeats its input
def matches(inputs, outputs, cycles):
    source = pack(inputs)
    sink = pack(outputs)
    found = []
    for delay in range(cycles - MIN_WINDOW + 1):
        window = cycles - delay
        mask = (1 << window) - 1
        difference = ((sink >> delay) ^ source) & mask
        if difference == 0:
            found.append((delay, 0))
        elif difference == mask:
            found.append((delay, 1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    parser.add_argument("netlists", nargs="+", help="top netlist, then the netlists of its hardened blocks")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    try:
        # read the netlists
        modules = {}
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise NetlistError(f"netlist {path} does not exist")
            say(f"reading {path}")
            for name, module in Parser(path).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        top = modules[arguments.top]
        for port in ("scan_en", SCAN_IN, SCAN_OUT):
            if port not in top.ports:
                raise NetlistError(f"{top.name} has no port {port}")
        chains = len(top.bits(SCAN_IN))
        if chains != arguments.chains or len(top.bits(SCAN_OUT)) != chains:
            raise NetlistError(f"{top.name} has {chains} scan inputs and {len(top.bits(SCAN_OUT))} scan outputs, "
                               f"expected {arguments.chains}")

        # trace every chain through the netlist
        design = Design(modules)
        scan_flops, plain_flops = design.count_flops(top)
        say(f"{top.name}: {scan_flops} scan flops, {plain_flops} other flops, {chains} chains")
        traces = [design.trace(top, f"{SCAN_IN}[{chain}]") for chain in range(chains)]
        on_chains = 0
        for chain, trace in enumerate(traces):
            if trace.error is None and trace.end != f"scan_out[{chain}]":
                trace.error = f"leaves on {trace.end}"
            if trace.error is None and len(trace.clocks) > 1:
                trace.error = f"mixes flops of {', '.join(sorted(trace.clocks))}"
            if trace.error is None:
                on_chains += trace.length
                polarity = "inverting" if trace.parity else "non-inverting"
                say(f"chain {chain:2d}: {trace.length} flops on {', '.join(sorted(trace.clocks))}, {polarity}")
            else:
                say(f"chain {chain:2d}: broken, {trace.error}")

        # build the simulation
        models, known = write_cell_models(out)
        say(f"cell models from the kit's Liberty: {len(known)} cells")
        known |= {"ICGx1_ASAP7_75t_R"} | set(modules)
        for path in MACRO_MODELS:
            with open(path) as file:
                known |= set(re.findall(r"^module\s+(\w+)", file.read(), re.M))
        stubs, physical = write_stubs(out, modules, known)
        if physical:
            families = sorted({re.sub(r"x\w*_ASAP7_75t_\w+$|_ASAP7_75t_\w+$", "", name) for name in physical})
            say(f"{len(physical)} physical-only cells without function, given empty models: {', '.join(families)}")
        clocks = [port for port in top.port_order if top.ports[port] == "input" and port.endswith("clk")]
        longest = max([trace.length for trace in traces] + [(scan_flops + chains - 1) // chains, 1])
        cycles = 2 * longest + 200
        stimulus = os.path.join(out, "stimulus.txt")
        response = os.path.join(out, "response.txt")
        generator = random.Random(SEED)
        pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
        with open(stimulus, "w") as file:
            for row in pattern:
                file.write("".join(str(bit) for bit in reversed(row)) + "\n")
        testbench = write_testbench(out, top, chains, clocks, cycles, stimulus, response)
        blocks = sorted(name for name in modules if name != top.name)
        built = top.name + "".join(f" with {name} as a library" for name in blocks)
        say(f"building {built} in Verilator for {cycles} shift cycles of {', '.join(clocks)} at "
            f"{1000 // SHIFT_PERIOD_NS} MHz")
        build_started = time.time()
        objects = os.path.join(out, "obj")

        # Build from an empty folder: on the objects of an earlier build, Verilator's hierarchical build once failed
        # on a precompiled header and, started again, went on starting itself until it was stopped
        shutil.rmtree(objects, ignore_errors=True)

        # Compile the model without optimization: it cuts the build by two minutes and costs a second of shifting.
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_flush_tb", "--Mdir", objects,
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-o", "scan_flush", testbench, models, stubs, CLOCK_GATE_MODEL] + MACRO_MODELS
        command += [os.path.abspath(path) for path in arguments.netlists]

        # Build each hardened block once, as its own library, because a flat build converts each copy on its own.
        if blocks:
            configuration = os.path.join(out, "blocks.vlt")
            with open(configuration, "w") as file:
                file.write("`verilator_config\n")
                file.writelines(f'hier_block -module "{name}"\n' for name in blocks)
            command += ["--hierarchical", configuration]
        log = os.path.join(out, "verilator.log")
        if run_logged(command, log) != 0:
            raise NetlistError(f"Verilator build failed, see {log}")
        say(f"built in {time.time() - build_started:.0f} s")

        # shift the pattern through
        say("shifting")
        if os.path.exists(response):
            os.remove(response)
        log = os.path.join(out, "run.log")
        if run_logged([os.path.join(objects, "scan_flush")], log, cwd=out) != 0:
            raise NetlistError(f"simulation failed, see {log}")
        with open(response) as file:
            rows = [line.strip() for line in file if line.strip()]
        if len(rows) != cycles or any(len(row) != chains or set(row) - {"0", "1"} for row in rows):
            raise NetlistError(f"{response} has {len(rows)} rows, expected {cycles} of {chains} known bits")
    except NetlistError as error:
        say(f"FAIL: {error}")
        return 1

    # compare each output with its input
    failed = 0
    for chain, trace in enumerate(traces):
        inputs = [row[chain] for row in pattern]
        outputs = [int(row[chains - 1 - chain]) for row in rows]
        found = matches(inputs, outputs, cycles)
        if trace.error is None and (trace.length, trace.parity) in found:
            polarity = ", inverted" if trace.parity else ""
            say(f"chain {chain:2d}: pass, scan_out[{chain}] repeats scan_in[{chain}] after {trace.length} cycles"
                f"{polarity}")
            continue
        failed += 1
        if found:
            seen = ", ".join(f"{delay} cycles {'inverted' if parity else 'as shifted in'}"
                             for delay, parity in found[:3])
            observed = f"scan_out[{chain}] repeats scan_in[{chain}] after {seen}"
        else:
            observed = (f"scan_out[{chain}] never repeats scan_in[{chain}] at any delay up to "
                        f"{cycles - MIN_WINDOW} cycles")
        expected = f"expected after {trace.length} cycles {'inverted' if trace.parity else 'as shifted in'}"
        say(f"chain {chain:2d}: FAIL, {trace.error or expected}; {observed}")

    unchained = scan_flops - on_chains
    if unchained:
        say(f"FAIL: {unchained} of {scan_flops} scan flops are on no complete chain")
    if plain_flops:
        say(f"FAIL: {plain_flops} flops have no scan input")
    summary = f"{chains} chains, {on_chains} flops, {time.time() - started:.0f} s"
    if failed or unchained or plain_flops:
        say(f"FAIL: {failed} of {chains} chains broken ({summary})")
        return 1
    say(f"PASS: every chain shifts ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
