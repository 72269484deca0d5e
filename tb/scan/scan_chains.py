#!/usr/bin/env python3
# Scan chain tracer

import argparse
import gzip
import json
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

BUFFER_CELL = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


# Read the modules of a structural netlist or a cell library
class Parser:
    def __init__(self, path, library=False):
        self.path = path
        self.library = library
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            self.text = channel.read()
        self.tokens = tokenize(self.text, path)
        self.index = 0

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead]
        return ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                self.fail("unexpected end of file")
            self.index += 1
        self.take(";")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                found.append(self.module())
            else:
                self.index += 1
        return found

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind == "escaped":
            return "\\" + value[1:]
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                    continue
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                name = self.identifier()
                if name not in module.ports:
                    module.ports.append(name)
            self.take(")")
        self.take(";")
        if self.library:
            return self.model_ports(module)
        while True:
            kind, value, _, _ = self.peek()
            if kind == "end":
                self.fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.wire(module)
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.skip_statement()

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def declaration(self, module, ansi=False):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            module.directions[name] = direction
            module.ranges[name] = bits
            if ansi and name not in module.ports:
                module.ports.append(name)
            if self.peek()[1] == "," and not ansi:
                self.take(",")
                continue
            if ansi and self.peek()[1] == "," and self.peek(1)[0] in ("name", "escaped") \
                    and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            break
        if not ansi:
            self.take(";")

    def wire(self, module):
        self.take()
        while self.peek()[1] == "signed":
            self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            if bits is not None:
                module.ranges.setdefault(name, bits)
            if self.peek()[1] == "=":
                while self.peek()[1] not in (",", ";"):
                    self.take()
            if self.peek()[1] == ",":
                self.take(",")
                continue
            break
        self.take(";")

    # Models hold behaviour, of which only the port declarations matter here
    def model_ports(self, module):
        lone = {"begin", "end", "else", "endcase", "join", "endfunction", "endtask",
                "endspecify", "endtable", "endgenerate", "endprimitive"}
        while True:
            kind, value, _, _ = self.peek()
            if kind == "end":
                self.fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module)
            elif value in ("function", "task"):
                while self.peek()[1] != "end" + value:
                    if self.peek()[0] == "end":
                        self.fail(f"no end{value}")
                    self.index += 1
                self.take()
            elif value in lone:
                self.take()
            else:
                self.skip_statement()

    def expression(self, module):
        start = self.peek()[2]
        bits = self.expression_bits(module)
        end = self.tokens[self.index - 1][3]
        return bits, (start, end)

    # Expand an expression into its bit nets, most significant first
    def expression_bits(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression_bits(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if value == ")":
            return []
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        bits = module.ranges.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression_bits(module)
            self.take("=")
            right = self.expression_bits(module)
            if len(left) != len(right):
                self.fail("assign with unequal widths")
            module.assigns.extend(zip(left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameterised instances are not expected in a netlist")
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits, span = self.expression(module)
            self.take(")")
            if bits:
                instance.pins[pin] = bits
            instance.spans[pin] = span
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(value):
    if "'" not in value:
        return ["1'b" + bit for bit in format(int(value), "032b")]
    width, body = value.split("'")
    base = body[0].lower()
    digits = body[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4
                       for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


def port_bits(module, port):
    bits = module.ranges.get(port)
    if bits is None:
        return [port]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def output_pins(master):
    return {name for name, direction in master.directions.items() if direction == "output"}


# Trace the chains of one module, using the chains already found in the
# modules that it instantiates
class ChainTracer:
    def __init__(self, module, library, design, scan_in, scan_out, enable):
        self.module = module
        self.library = library
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.enable = enable
        self.errors = []
        self.driver = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for instance in module.instances:
            master = self.master(instance)
            outputs = output_pins(master)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    master_bits = port_bits(master, pin)
                    for master_bit, net in zip(master_bits, bits):
                        self.set_driver(net, ("pin", instance, master_bit))
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in port_bits(module, port):
                    self.set_driver(bit, ("port", bit))
        for left, right in module.assigns:
            self.set_driver(left, ("assign", right))

    def master(self, instance):
        if instance.master in self.design:
            return self.design[instance.master]
        if instance.master in self.library:
            return self.library[instance.master]
        raise NetlistError(f"{self.module.name}: no model of cell {instance.master} "
                           f"(instance {instance.name})")

    def is_scan_flop(self, instance):
        master = self.library.get(instance.master)
        return master is not None and "SI" in master.directions

    # Give an unconnected pin a net of its own, which nothing drives
    def net(self, instance, pin):
        bits = instance.pins.get(pin) or [f"unconnected {instance.name}/{pin}"]
        return bits[0]

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.driver and self.driver[net] != driver:
            self.errors.append(f"net {net} has two drivers")
        self.driver[net] = driver

    # Follow a net back through buffers, inverters and assigns to what drives it
    def source(self, net):
        inversions = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            _, instance, pin = driver
            if BUFFER_CELL.match(instance.master) or INVERTER_CELL.match(instance.master):
                if INVERTER_CELL.match(instance.master):
                    inversions += 1
                net = self.net(instance, "A")
                continue
            if self.is_scan_flop(instance) and pin == "QN":
                return ("flop", instance.name), inversions
            if instance.master in self.design:
                return ("block", instance.name, pin), inversions
            return ("logic", instance.name, instance.master, pin), inversions
        raise NetlistError(f"{self.module.name}: a loop of buffers drives {net}")

    # Follow a clock pin back to its port, through buffers and clock gates
    def clock_port(self, net):
        for _ in range(64):
            found, _ = self.source(net)
            if found[0] == "port":
                return found[1]
            if found[0] == "logic" and CLOCK_GATE_CELL.match(found[2]):
                net = self.net(self.instances[found[1]], "CLK")
                continue
            return None
        return None

    def trace(self):
        module = self.module
        flops = [instance for instance in module.instances if self.is_scan_flop(instance)]
        gates = [instance for instance in module.instances
                 if CLOCK_GATE_CELL.match(instance.master)]
        blocks = [instance for instance in module.instances if instance.master in self.design]
        enable_bits = port_bits(module, self.enable) if self.enable in module.directions else []
        if len(enable_bits) != 1:
            raise NetlistError(f"{module.name}: no scan enable port {self.enable}")
        enable_port = enable_bits[0]

        # Check every scan and test enable
        for instance in flops + gates:
            found, inversions = self.source(self.net(instance, "SE"))
            if found != ("port", enable_port) or inversions % 2:
                self.errors.append(f"{instance.name} ({instance.master}): SE comes from "
                                   f"{describe(found)}, not {enable_port}")
        for block in blocks:
            found, inversions = self.source(self.net(block, self.enable))
            if found != ("port", enable_port) or inversions % 2:
                self.errors.append(f"{block.name}: {self.enable} comes from {describe(found)}")

        # Find what feeds every link: SI pins, block chain inputs, chain outputs
        successors = {}
        feeders = []
        for flop in flops:
            feeders.append((self.net(flop, "SI"), ("flop", flop)))
        for block in blocks:
            for chain in self.design[block.master].chains:
                index = port_bits(self.design[block.master], self.scan_in).index(chain["input"])
                bits = block.pins.get(self.scan_in, [])
                net = bits[index] if index < len(bits) else f"unconnected {block.name}/{chain['input']}"
                feeders.append((net, ("block", block, chain)))
        outputs = port_bits(module, self.scan_out)
        for output in outputs:
            feeders.append((output, ("output", output)))
        for net, sink in feeders:
            found, inversions = self.source(net)
            if found[0] in ("constant", "undriven", "logic"):
                self.errors.append(f"{sink_name(sink)} is fed by {describe(found)}")
                continue
            successors.setdefault(found, []).append((sink, inversions))

        # Walk each chain from its input port
        chained = set()
        chains = []
        for position, scan_input in enumerate(port_bits(module, self.scan_in)):
            scan_output = outputs[position] if position < len(outputs) else None
            number = re.search(r"\[(\d+)\]$", scan_input)
            chain = {"index": int(number.group(1)) if number else 0,
                     "input": scan_input, "output": None, "length": 0, "inversions": 0,
                     "elements": [], "clocks": set()}
            current = ("port", scan_input)
            while True:
                following = successors.get(current, [])
                if len(following) > 1:
                    names = ", ".join(sink_name(sink) for sink, _ in following)
                    self.errors.append(f"chain {scan_input}: {describe(current)} feeds "
                                       f"{len(following)} links ({names})")
                    break
                if not following:
                    self.errors.append(f"chain {scan_input} ends at {describe(current)} "
                                       f"and reaches no scan output")
                    break
                sink, inversions = following[0]
                chain["inversions"] += inversions
                if sink[0] == "output":
                    chain["output"] = sink[1]
                    break
                if sink[0] == "flop":
                    flop = sink[1]
                    if flop.name in chained:
                        self.errors.append(f"chain {scan_input} loops at {flop.name}")
                        break
                    chained.add(flop.name)
                    chain["length"] += 1
                    chain["inversions"] += 1
                    chain["elements"].append({"flop": flop.name, "master": flop.master})
                    clock = self.clock_port(self.net(flop, "CLK"))
                    chain["clocks"].add(clock)
                    current = ("flop", flop.name)
                    continue
                _, block, inner = sink
                if (block.name, inner["input"]) in chained:
                    self.errors.append(f"chain {scan_input} loops at {block.name}")
                    break
                chained.add((block.name, inner["input"]))
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                chain["elements"].append({"block": block.name, "master": block.master,
                                          "input": inner["input"], "output": inner["output"],
                                          "length": inner["length"]})
                chain["clocks"].add(self.clock_port(self.net(block, inner["clock"])))
                current = ("block", block.name, inner["output"])
            if chain["output"] is not None and chain["length"] == 0:
                self.errors.append(f"chain {scan_input} holds no flop")
            if chain["output"] is not None and chain["output"] != scan_output:
                self.errors.append(f"chain {scan_input} ends at {chain['output']}, "
                                   f"not {scan_output}")
            if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                names = ", ".join(sorted(str(clock) for clock in chain["clocks"]))
                self.errors.append(f"chain {scan_input} is clocked by {names or 'nothing'}, "
                                   f"not by one clock port")
            chain["clock"] = sorted(str(clock) for clock in chain["clocks"])[0] \
                if chain["clocks"] else "none"
            del chain["clocks"]
            chains.append(chain)

        # Every scan flop must sit on a chain
        unchained = [flop.name for flop in flops if flop.name not in chained]
        if unchained:
            self.errors.append(f"{len(unchained)} scan flops are on no chain, first "
                               f"{', '.join(unchained[:5])}")
        for block in blocks:
            for inner in self.design[block.master].chains:
                if (block.name, inner["input"]) not in chained:
                    self.errors.append(f"{block.name} chain {inner['input']} is on no chain")
        chains.sort(key=lambda chain: chain["index"])
        plain = [instance for instance in module.instances
                 if instance.master in self.library and not self.is_scan_flop(instance)
                 and any(direction == "input" and pin in ("CLK", "clk")
                         for pin, direction in self.library[instance.master].directions.items())
                 and not CLOCK_GATE_CELL.match(instance.master)
                 and not instance.master.startswith("fake")]
        return chains, flops, gates, plain


def describe(found):
    kind = found[0]
    if kind == "port":
        return f"port {found[1]}"
    if kind == "flop":
        return f"flop {found[1]}"
    if kind == "block":
        return f"{found[1]}/{found[2]}"
    if kind == "constant":
        return f"constant {found[1]}"
    if kind == "undriven":
        return f"undriven net {found[1]}"
    return f"{found[2]} {found[1]}/{found[3]}"


def sink_name(sink):
    if sink[0] == "flop":
        return f"{sink[1].name}/SI"
    if sink[0] == "block":
        return f"{sink[1].name}/{sink[2]['input']}"
    return f"port {sink[1]}"


def read_modules(paths, library=False):
    modules = {}
    for path in paths:
        for module in Parser(path, library).modules():
            modules[module.name] = module
    return modules


def write_reports(out_dir, top, chains, flops, gates, plain, netlists):
    os.makedirs(out_dir, exist_ok=True)

    # Chain list
    with open(os.path.join(out_dir, "chains.txt"), "w") as channel:
        channel.write(f"# Scan chains of {top.name}, traced from {', '.join(netlists)}\n")
        channel.write("# Generated by tb/scan/scan_chains.py\n\n")
        channel.write(f"{'chain':<6} {'input':<12} {'output':<12} {'clock':<10} "
                      f"{'length':>7} {'inverting':>10}\n")
        for chain in chains:
            channel.write(f"{chain['index']:<6} {chain['input']:<12} {str(chain['output']):<12} "
                          f"{chain['clock']:<10} {chain['length']:>7} "
                          f"{'yes' if chain['inversions'] % 2 else 'no':>10}\n")
        channel.write(f"\n{len(flops)} scan flops and {len(gates)} clock gates in {top.name}, "
                      f"{len(plain)} flops without a scan input\n")
        for instance in plain:
            channel.write(f"  not scanned: {instance.name} ({instance.master})\n")
        for chain in chains:
            channel.write(f"\nchain {chain['index']}: {chain['input']} to {chain['output']} "
                          f"on {chain['clock']}\n")
            for position, element in enumerate(chain["elements"]):
                if "flop" in element:
                    channel.write(f"  {position:6d} {element['flop']}\n")
                else:
                    channel.write(f"  {position:6d} {element['block']} {element['input']} to "
                                  f"{element['output']}, {element['length']} flops\n")

    # Chain order for the fault injection
    with open(os.path.join(out_dir, "chains.json"), "w") as channel:
        json.dump({"top": top.name, "chains": chains}, channel, indent=1)

    # Chain data for the testbench
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as channel:
        channel.write(f"// Scan chains of {top.name}\n// Generated by tb/scan/scan_chains.py\n\n")
        channel.write(f"localparam int SCAN_CHAINS = {len(chains)};\n\n")
        for name, field in (("chain_length", "length"), ("chain_inverts", "inversions"),
                            ("chain_on_ring_clock", "clock")):
            kind = "int" if field == "length" else "bit"
            channel.write(f"function automatic {kind} {name}(input int chain);\n")
            channel.write("  case (chain)\n")
            for chain in chains:
                if field == "length":
                    value = chain["length"]
                elif field == "inversions":
                    value = chain["inversions"] % 2
                else:
                    value = int(chain["clock"] == "ring_clk")
                channel.write(f"    {chain['index']}: {name} = {value};\n")
            channel.write(f"    default: {name} = 0;\n  endcase\nendfunction\n\n")


# Instantiate the level with its functional inputs at zero
def write_instance(out_dir, top):
    wired = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_enable", "scan_in", "scan_out"}
    missing = wired - set(top.ports)
    if missing:
        raise NetlistError(f"{top.name} has no port {', '.join(sorted(missing))}")
    lines = [f"// Instance of {top.name} for the scan flush",
             "// Generated by tb/scan/scan_chains.py", "", f"{top.name} dut ("]
    connections = []
    for port in top.ports:
        if port in wired:
            connections.append(f"  .{port}({port})")
        elif top.directions[port] == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as channel:
        channel.write("\n".join(lines) + "\n")


def trace_command(arguments):

    # Read the cell models and the netlists
    library = read_modules(arguments.library, library=True)
    design = read_modules(arguments.netlist)
    if arguments.top not in design:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    for name in design:
        library.pop(name, None)

    # Trace the blocks first, then the level that instantiates them
    order = []

    def visit(name):
        if name in order:
            return
        for instance in design[name].instances:
            if instance.master in design:
                visit(instance.master)
        order.append(name)

    visit(arguments.top)

    # Trace each level
    failed = False
    for name in order:
        module = design[name]
        tracer = ChainTracer(module, library, design, arguments.scan_in, arguments.scan_out,
                             arguments.enable)
        chains, flops, gates, plain = tracer.trace()
        module.chains = chains
        print(f"scan_chains: {name}: {len(flops)} scan flops, {len(gates)} clock gates, "
              f"{len(plain)} flops without a scan input")
        for chain in chains:
            print(f"scan_chains: {name} chain {chain['index']}: {chain['input']} to "
                  f"{chain['output']} on {chain['clock']}, {chain['length']} flops, "
                  f"{'inverting' if chain['inversions'] % 2 else 'not inverting'}")
        for error in tracer.errors[:50]:
            print(f"scan_chains: ERROR: {name}: {error}")
        if len(tracer.errors) > 50:
            print(f"scan_chains: ERROR: {name}: {len(tracer.errors) - 50} more errors")
        if tracer.errors:
            failed = True
        if name != arguments.top:
            continue

        # Write the chain list, and the chain data and instance for the bench
        for chain in chains:
            if chain["clock"] not in ("clk", "ring_clk"):
                print(f"scan_chains: ERROR: chain {chain['input']} shifts on {chain['clock']}, "
                      f"and the bench clocks only clk and ring_clk")
                failed = True
        write_reports(arguments.out, module, chains, flops, gates, plain, arguments.netlist)
        write_instance(arguments.out, module)
    if failed:
        print("scan_chains: FAIL")
        return 1
    print(f"scan_chains: PASS, chains written to {arguments.out}")
    return 0


# Break one link of a chain in a copy of the netlist
def break_command(arguments):
    with open(arguments.chains) as channel:
        traced = json.load(channel)
    parser = Parser(arguments.netlist)
    modules = {module.name: module for module in parser.modules()}
    top = modules[traced["top"]]
    instances = {instance.name: instance for instance in top.instances}

    # Take the middle of the longest run of local flops
    best = None
    for chain in traced["chains"]:
        run = []
        for element in chain["elements"] + [{}]:
            if "flop" in element:
                run.append(element["flop"])
                continue
            if len(run) >= 3 and (best is None or len(run) > len(best[1])):
                best = (chain, list(run))
            run = []
    if best is None:
        raise NetlistError("no chain has three flops in a row to break")
    chain, run = best
    middle = len(run) // 2
    before, target, after = run[middle - 1], run[middle], run[middle + 1]
    text = parser.text
    if arguments.mode == "skip":
        # Feed the next flop from the same net as the target, so that the target
        # drops out of the chain and the chain is one flop shorter
        start, end = instances[after].spans["SI"]
        replacement = text[slice(*instances[target].spans["SI"])]
        print(f"scan_chains: fault: {after}/SI now takes the input of {target}, "
              f"which drops out of chain {chain['index']} (after {before})")
    else:
        start, end = instances[target].spans["SI"]
        replacement = "1'b0"
        print(f"scan_chains: fault: {target}/SI of chain {chain['index']} tied to 0")
    with open(arguments.out, "w") as channel:
        channel.write(text[:start] + replacement + text[end:])
    with open(arguments.out + ".fault", "w") as channel:
        channel.write(json.dumps({"chain": chain["index"], "mode": arguments.mode,
                                  "flop": target if arguments.mode == "tie" else after}) + "\n")
    return 0


# Name each of the kit's clock gates after the hand-written model
def gates_command(arguments):
    names = set()
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and "clock_gating_integrated_cell" in line:
                    names.add(cell)
    if not names:
        raise NetlistError("no integrated clock gate in the Liberty files")
    with open(arguments.out, "w") as channel:
        channel.write("// Clock gate cells of the kit, each the model scan_clock_gate\n")
        channel.write("// Generated by tb/scan/scan_chains.py\n")
        for name in sorted(names):
            channel.write(f"\nmodule {name} (CLK, ENA, SE, GCLK);\n"
                          "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n\n"
                          "  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                          "\nendmodule\n")
    print(f"scan_chains: {len(names)} clock gate cells written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace and break scan chains of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--library", action="append", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--scan-in", default="scan_in")
    trace.add_argument("--scan-out", default="scan_out")
    trace.add_argument("--enable", default="scan_enable")

    fault = commands.add_parser("break")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--chains", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--mode", choices=("skip", "tie"), default="skip")

    gates = commands.add_parser("gates")
    gates.add_argument("--liberty", action="append", required=True)
    gates.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace_command(arguments)
        if arguments.command == "break":
            return break_command(arguments)
        return gates_command(arguments)
    except NetlistError as error:
        print(f"scan_chains: ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
