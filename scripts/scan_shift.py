#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def fail(text):
    print(f"scan shift: {text}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # names in header order
        self.direction = {}         # port -> input/output/inout
        self.ranges = {}            # port or wire -> (msb, lsb)
        self.instances = []         # (cell, name, {pin: [bits]})
        self.aliases = []           # (left bit, right bit) of assign statements


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise ValueError(f"{module.name}: ANSI headers are not read")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range()
                for name in self.names():
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def names(self):
        names = []
        while True:
            names.append(self.take())
            if self.take() == ";":
                return names

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Bits of an expression, most significant first.
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return [f"{token}[{index}]" for index in span_indices(msb, lsb)]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            return [f"{token}[{index}]" for index in span_indices(msb, lsb)]
        return [token]


def span_indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    if "'" not in token:
        return ["1'b" + bit for bit in format(int(token), "032b")]
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


def clean(name):
    return name[1:] if name.startswith("\\") else name


# KIT CELLS
# Pin directions and the kind of every cell, read from the kit's own models. A buffer or an
# inverter is a one-input cell whose function is a single buf or not primitive. A latch has one
# state element, a latch whose data and enable come straight from two pins and which alone
# drives the outputs; a clock gate ands its clock pin with a latch.
class Cells:
    def __init__(self, text):
        self.pins = {}
        self.kind = {}
        self.outputs = {}           # flop or latch -> {output pin: parity from the data}
        self.clock = {}             # flop or clock gate -> (clock pin, parity)
        self.latch = {}             # latch -> (data pin, enable pin, enable level that opens it)
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            function = body.split("specify")[0]
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", function, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            self.pins[name] = pins
            primitives = [(kind, [arg.strip() for arg in args.split(",")])
                          for kind, args in re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", function, re.M)]
            self.kind[name] = self.classify(name, pins, primitives, function)

    def classify(self, name, pins, primitives, function):
        inputs = {pin for pin, direction in pins.items() if direction == "input"}
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        driven = {args[0]: (kind, args[1:]) for kind, args in primitives}

        # Input pin or state output behind a signal, through buf and not.
        def source(signal):
            parity = 0
            for _ in range(16):
                if signal in inputs:
                    return signal, parity
                if signal.startswith("delayed_") and signal[8:] in inputs:
                    return signal[8:], parity
                kind, args = driven.get(signal, (None, []))
                if kind not in ("buf", "not") or len(args) != 1:
                    break
                parity ^= kind == "not"
                signal = args[0]
            return signal, parity

        names = [kind for kind, _ in primitives]
        states = [(kind, args) for kind, args in primitives if kind.startswith(("ihp_dff", "ihp_latch"))]
        if len(states) == 1 and len(states[0][1]) >= 4:
            state, args = states[0]
            clock_pin, clock_parity = source(args[2])
            data_pin, data_parity = source(args[3])
            stage = {}
            for pin in outputs:
                origin, parity = source(pin)
                if origin == args[0]:
                    stage[pin] = parity
            if state.startswith("ihp_dff"):
                self.clock[name] = (clock_pin, clock_parity)
                self.outputs[name] = stage
                return "scan_flop" if "SCD" in pins and stage else "flop"
            if len(stage) == len(outputs) and data_pin in inputs and clock_pin in inputs:
                self.latch[name] = (data_pin, clock_pin, 1 ^ clock_parity)
                self.outputs[name] = {pin: parity ^ data_parity for pin, parity in stage.items()}
                return "latch"
            for kind, terms in primitives:
                if kind == "and" and terms[0] in outputs:
                    sources = [source(term) for term in terms[1:]]
                    clocks = [pin for pin, parity in sources if pin in inputs and parity == 0]
                    if len(clocks) == 1 and any(pin == args[0] for pin, _ in sources):
                        self.clock[name] = (clocks[0], 0)
                        return "clock_gate"
            return "logic"
        if any(kind.startswith("ihp_dff") for kind in names):
            return "flop"
        if names == ["buf"] and len(pins) == 2:
            return "buffer"
        if names == ["not"] and len(pins) == 2:
            return "inverter"
        if names == ["buf"] and len(pins) == 1:
            return "tie1" if "1'b1" in function else "tie0"
        return "logic"

    def output(self, cell):
        return [pin for pin, direction in self.pins[cell].items() if direction == "output"][0]

    def input(self, cell):
        return [pin for pin, direction in self.pins[cell].items() if direction == "input"][0]


def port_bits(module, port):
    if port not in module.ranges:
        return [port]
    return [f"{port}[{index}]" for index in span_indices(*module.ranges[port])]


def scan_bits(module, port):
    return sorted(port_bits(module, port), key=lambda bit: int(bit.split("[")[1][:-1]) if "[" in bit else 0)


# A flop on a chain, or a latch passed on the way. The clock is the port behind its clock or
# enable pin; phase 1 means a flop that takes data on the falling edge of that clock, or a latch
# that is open while it is high.
class Member:
    __slots__ = ("kind", "name", "cell", "source", "phase")

    def __init__(self, kind, name, cell, source, phase):
        self.kind = kind
        self.name = name
        self.cell = cell
        self.source = source
        self.phase = phase

    def clock(self):
        kind, value = self.source
        return value if kind == "port" else f"{kind} {value}"

    def domain(self):
        return self.clock() + (" (falling edge)" if self.phase else "")

    def edge(self):
        return f"the {'falling' if self.phase else 'rising'} edge of {self.clock()}"

    def opening(self):
        return f"open while {self.clock()} is {'high' if self.phase else 'low'}"


class Chain:
    def __init__(self, index, start, out):
        self.index = index
        self.start = start
        self.out = out
        self.end = None
        self.members = []
        self.parity = 0
        self.blocks = []            # (instance, entry pin, exit pin, flops inside)
        self.complete = False

    @property
    def length(self):
        return sum(member.kind == "flop" for member in self.members)

    def flops(self):
        return [member for member in self.members if member.kind == "flop"]


# CHAIN TRACING
class Netlist:
    def __init__(self, module, cells, blocks, scan_in_port, scan_out_port):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.scan_in_port = scan_in_port
        self.scan_out_port = scan_out_port
        self.segments = {}
        self.clock_sources = {}
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        self.root = root

        self.inputs = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    self.inputs.setdefault(root(bit), bit)

        self.sinks = {}
        self.drivers = {}
        self.flops = {}
        self.latches = {}
        self.plain_flops = []
        self.instances = {}
        self.black_boxes = {}
        self.opaque = {}            # net -> black box pins on it
        for cell, name, pins in module.instances:
            if cell in blocks:
                self.instances[name] = (cell, pins)
                block = blocks[cell].module
                for pin, bits in pins.items():
                    direction = block.direction.get(pin)
                    for bit, pin_bit in zip(reversed(bits), reversed(port_bits(block, pin))):
                        if direction == "input":
                            self.sinks.setdefault(root(bit), []).append((cell, name, pin_bit, pins))
                        elif direction == "output":
                            self.drivers[root(bit)] = (cell, name, pin_bit, pins)
                continue
            if cell not in cells.pins:
                widths = self.black_boxes.setdefault(cell, {})
                for pin, bits in pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
                    for bit in bits:
                        self.opaque.setdefault(root(bit), []).append(f"{clean(name)}/{pin}")
                continue
            kind = cells.kind[cell]
            if kind == "scan_flop":
                self.flops[name] = (cell, pins)
            elif kind == "flop":
                self.plain_flops.append(name)
            elif kind == "latch":
                self.latches[name] = (cell, pins)
            for pin, bits in pins.items():
                if not bits:
                    continue
                if cells.pins[cell].get(pin) == "input":
                    self.sinks.setdefault(root(bits[0]), []).append((cell, name, pin, pins))
                else:
                    self.drivers[root(bits[0])] = (cell, name, pin, pins)

    def port_bit(self, name):
        base = name.split("[")[0]
        if base not in self.module.direction:
            return None
        return self.root(name)

    def kind(self, cell):
        return self.cells.kind.get(cell, "block" if cell in self.blocks else "black box")

    # Net inside the level on a block instance's pin bit.
    def connection(self, instance, pin_bit):
        cell, pins = self.instances[instance]
        pin = pin_bit.split("[")[0]
        for bit, name in zip(reversed(pins.get(pin, [])), reversed(port_bits(self.blocks[cell].module, pin))):
            if name == pin_bit:
                return self.root(bit)
        return None

    # Port behind a clock net, through buffers, inverters and clock gates.
    def clock_source(self, net):
        start = self.root(net)
        if start in self.clock_sources:
            return self.clock_sources[start]
        net = start
        parity = 0
        found = ("net", clean(net))
        for _ in range(256):
            if net in self.inputs:
                found = ("port", self.inputs[net])
                break
            if net.startswith("1'b"):
                found = ("constant", net[3:])
                break
            driver = self.drivers.get(net)
            if driver is None:
                found = ("undriven net", clean(net))
                break
            cell, name, pin, pins = driver
            kind = self.kind(cell)
            if kind in ("buffer", "inverter") and pins.get(self.cells.input(cell)):
                parity ^= kind == "inverter"
                net = self.root(pins[self.cells.input(cell)][0])
            elif kind == "clock_gate" and pins.get(self.cells.clock[cell][0]):
                net = self.root(pins[self.cells.clock[cell][0]][0])
            else:
                found = ("cell", f"{clean(name)}/{pin}")
                break
        self.clock_sources[start] = (found, parity)
        return found, parity

    def member(self, kind, name):
        cell, pins = (self.flops if kind == "flop" else self.latches)[name]
        if kind == "flop":
            pin, phase = self.cells.clock[cell]
        else:
            _, pin, phase = self.cells.latch[cell]
        if pins.get(pin):
            source, parity = self.clock_source(pins[pin][0])
        else:
            source, parity = ("open pin", f"{clean(name)}/{pin}"), 0
        return Member(kind, clean(name), cell, source, phase ^ parity)

    # A block's member seen from this level: its name under the instance, and its clock
    # followed out through the instance's pin.
    def lift(self, instance, member):
        kind, value = member.source
        prefix = clean(instance)
        if kind == "port":
            net = self.connection(instance, value)
            source, parity = self.clock_source(net) if net else (("open pin", f"{prefix}/{value}"), 0)
        else:
            source, parity = (kind, f"{prefix}/{value}"), 0
        return Member(member.kind, f"{prefix}/{member.name}", member.cell, source, member.phase ^ parity)

    def after(self, kind, name):
        cell, pins = (self.flops if kind == "flop" else self.latches)[name]
        return [(self.root(pins[pin][0]), parity) for pin, parity in self.cells.outputs[cell].items()
                if pins.get(pin)]

    def all_flops(self):
        names = [clean(name) for name in self.flops]
        for instance, (cell, _) in self.instances.items():
            names.extend(f"{clean(instance)}/{name}" for name in self.blocks[cell].all_flops())
        return names

    # Scan inputs reached from nets through buffers and inverters: scan data pins of flops,
    # data pins of latches, scan inputs of blocks, and chain outputs. Pins of black boxes are
    # listed too, to name them where a chain breaks.
    def reached(self, starts, outputs):
        found = []
        stack = list(starts)
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], parity, None))
            for pin in self.opaque.get(current, []):
                found.append(("black box", pin, parity, None))
            for cell, name, pin, pins in self.sinks.get(current, []):
                kind = self.kind(cell)
                if kind == "block":
                    if pin.split("[")[0] == self.scan_in_port:
                        found.append(("block", name, parity, pin))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", name, parity, None))
                elif kind == "latch" and pin == self.cells.latch[cell][0]:
                    found.append(("latch", name, parity, None))
                elif kind in ("buffer", "inverter"):
                    out = pins.get(self.cells.output(cell))
                    if out:
                        stack.append((self.root(out[0]), parity ^ (kind == "inverter")))
        return found

    def trace(self, scan_in, scan_out):
        outputs = {self.port_bit(name): name for name in scan_out}
        chains = []
        errors = []
        for index, start in enumerate(scan_in):
            chain = Chain(index, start, scan_out[index])
            starts = [(self.port_bit(start), 0)]
            seen = set()
            while True:
                found = self.reached(starts, outputs)
                steps = [item for item in found if item[0] in ("flop", "latch", "block")]
                ports = [item for item in found if item[0] == "port"]
                opaque = [item for item in found if item[0] == "black box"]
                where = clean(starts[0][0]) if starts else "an open output"
                if len(steps) > 1:
                    errors.append(f"chain {index}: {where} feeds {len(steps)} scan inputs "
                                  f"({', '.join(target(step) for step in steps[:3])})")
                    break
                if steps and ports:
                    errors.append(f"chain {index}: {where} feeds both {target(steps[0])} and {ports[0][1]}")
                    break
                if ports:
                    chain.end = ports[0][1]
                    chain.parity ^= ports[0][2]
                    chain.complete = chain.end == chain.out
                    if not chain.complete:
                        errors.append(f"chain {index}: ends at {chain.end}, not {chain.out}")
                    break
                if not steps:
                    into = f", which reaches only the black box pin {target(opaque[0])}" if opaque else ""
                    errors.append(f"chain {index}: broken after {chain.length} flops at {where}{into}")
                    break
                kind, name, parity, pin = steps[0]
                if (name, pin) in seen:
                    errors.append(f"chain {index}: loops back to {target(steps[0])}")
                    break
                seen.add((name, pin))
                chain.parity ^= parity
                if kind != "block":
                    chain.members.append(self.member(kind, name))
                    starts = self.after(kind, name)
                    continue
                cell, _ = self.instances[name]
                segment = self.blocks[cell].segments.get(pin)
                if segment is None or not segment.complete:
                    errors.append(f"chain {index}: enters {clean(name)} at {pin}, "
                                  f"where no whole chain of {cell} starts")
                    break
                chain.members.extend(self.lift(name, member) for member in segment.members)
                chain.parity ^= segment.parity
                chain.blocks.append((clean(name), pin, segment.end, segment.length))
                net = self.connection(name, segment.end)
                if net is None:
                    errors.append(f"chain {index}: leaves {clean(name)} at {segment.end}, which is open")
                    break
                starts = [(net, 0)]
            chains.append(chain)
        return chains, errors


def target(step):
    kind, name, _, pin = step
    return f"{clean(name)}/{pin}" if kind == "block" else clean(name)


# CHECKS
# Chains of one level: every scan flop of the level and of its blocks on exactly one chain, no
# flop without scan, and no chain ending on a flop that must not drive a scan output.
def check_structure(design, chains, tail_patterns):
    errors = []
    owner = {}
    for chain in chains:
        for member in chain.flops():
            owner.setdefault(member.name, []).append(chain.index)
    missing = sorted(set(design.all_flops()) - set(owner))
    shared = sorted(name for name, where in owner.items() if len(where) > 1)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if shared:
        errors.append(f"{len(shared)} scan flops on several chains, such as {shared[0]}")
    if design.plain_flops:
        errors.append(f"{len(design.plain_flops)} flops without scan, such as {clean(design.plain_flops[0])}")
    for chain in chains:
        flops = chain.flops()
        if not chain.complete or not flops:
            continue
        for pattern in tail_patterns:
            if fnmatch.fnmatchcase(flops[-1].name, pattern):
                errors.append(f"chain {chain.index}: ends on {flops[-1].name}, which matches '{pattern}'")
    return errors


# A change of clock between neighbouring flops needs a lockup latch between them, open in the
# phase after the launching edge.
def check_clocks(chain):
    errors = []
    notes = []
    previous = None
    latches = []
    for member in chain.members + [None]:
        if member is not None and member.kind == "latch":
            latches.append(member)
            continue
        before = previous.domain() if previous else "the scan input"
        after = member.domain() if member else "the scan output"
        changes = previous is not None and member is not None and \
            (previous.source, previous.phase) != (member.source, member.phase)
        if changes and not latches:
            errors.append(f"chain {chain.index}: clock changes from {before} to {after} between "
                          f"{previous.name} and {member.name} without a lockup latch")
        for latch in latches:
            notes.append(f"lockup latch {latch.name} ({latch.cell}) on chain {chain.index}: {before} -> {after}, "
                         f"{latch.opening()}, between "
                         f"{previous.name if previous else chain.start} and {member.name if member else chain.out}")
            if previous is None:
                continue
            if latch.source != previous.source or latch.phase != previous.phase:
                errors.append(f"chain {chain.index}: lockup latch {latch.name} is {latch.opening()}, but "
                              f"{previous.name} launches on {previous.edge()}, so the latch does not hold "
                              f"its bit over that edge")
            elif not changes:
                notes.append(f"  {latch.name} joins two flops of one clock")
        latches = []
        previous = member
    return errors, notes


def check_balance(chains, balance):
    lengths = [chain.length for chain in chains]
    longest, shortest = max(lengths), min(lengths)
    if longest - shortest > balance * longest:
        return [f"chain lengths from {shortest} to {longest} differ by {longest - shortest}, "
                f"more than {balance * 100:g}% of the longest ({balance * longest:.1f})"]
    return []


# HARNESS
def harness(module, chains, patterns, args):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam realtime PERIOD = {args.period_ns}ns;")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {max(2 * chain.length + args.extra for chain in chains)};")
    lines.append("")
    lines.append("  // DUT PORTS")
    for port in module.ports:
        msb, lsb = module.ranges.get(port, (0, 0))
        span = f"[{msb}:{lsb}] " if port in module.ranges else ""
        lines.append(f"  logic {span}{port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // CLOCKS")
    for clock in args.clock:
        lines.append(f"  initial begin {clock} = 1'b0; forever #(PERIOD / 2) {clock} = ~{clock}; end")
    lines.append("")
    lines.append("  // PATTERNS")
    for index, bits in enumerate(patterns):
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam bit [{len(bits) - 1}:0] PATTERN_{index} = {len(bits)}'b{text};")
    lines.append("")
    lines.append("  int errors [CHAINS];")
    lines.append("  int first_error [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("")
    lines.append("  initial begin")
    for port in module.ports:
        if module.direction.get(port) != "input" or port in args.clock:
            continue
        value = "'1" if port in args.high else "'0"
        lines.append(f"    {port} = {value};")
    for index in range(len(chains)):
        lines.append(f"    {args.scan_in_port}[{index}] = PATTERN_{index}[0];")
        lines.append(f"    errors[{index}] = 0; first_error[{index}] = -1; checked[{index}] = 0;")
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append(f"      @(posedge {args.clock[0]});")
    lines.append("      #(PERIOD / 4);")
    for index, chain in enumerate(chains):
        length = chain.length
        bits = len(patterns[index])
        sense = "~" if chain.parity else ""
        lines.append(f"      if (cycle >= {length} && cycle < {length + bits}) begin")
        lines.append(f"        checked[{index}]++;")
        lines.append(f"        if ({args.scan_out_port}[{index}] !== {sense}PATTERN_{index}[cycle - {length}]) begin")
        lines.append(f"          if (errors[{index}] == 0) first_error[{index}] = cycle;")
        lines.append(f"          errors[{index}]++;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      {args.scan_in_port}[{index}] = cycle < {bits} ? PATTERN_{index}[cycle] : 1'b0;")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append('      $display("SHIFT chain %0d checked %0d errors %0d first %0d", chain, checked[chain], '
                 "errors[chain], first_error[chain]);")
    lines.append('    $display("SHIFT done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Black boxes keep their pins as inputs, so their outputs float. In shift mode they reach
# only functional data inputs, which scan_en masks.
def stubs(black_boxes):
    text = []
    for cell, widths in sorted(black_boxes.items()):
        text.append(f"module {cell} ({', '.join(widths)});")
        for pin, width in widths.items():
            span = f"[{width - 1}:0] " if width > 1 else ""
            text.append(f"  input {span}{pin};")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


# Scan ports of a black box: how its inputs are driven and whether its outputs are loaded.
def summarize(design, bits, direction):
    if direction == "in":
        kinds = []
        for bit in bits:
            if bit.startswith("1'b"):
                kinds.append(bit[3:])
                continue
            driver = design.drivers.get(design.root(bit))
            kinds.append({"tie0": "0", "tie1": "1"}.get(design.kind(driver[0]) if driver else "", "driven"))
        return "tied " + "".join(kinds) if all(k in "01" for k in kinds) else "driven"
    loads = sum(len(design.sinks.get(design.root(bit), [])) for bit in bits if not bit.startswith("1'b"))
    ports = [bit for bit in bits if design.port_bit(bit) is not None]
    return "open" if loads == 0 and not ports else f"{loads} loads"


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    try:
        return Parser(path.read_text()).modules()
    except ValueError as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block whose own netlist is traced and simulated")
    parser.add_argument("--cells", required=True, nargs="+", help="kit cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--tail-exclude", action="append", default=[], metavar="PATTERN",
                        help="flops that must not drive a scan output")
    parser.add_argument("--balance", type=float, help="largest spread of chain lengths, as a share of the longest")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--extra", type=int, default=8, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--insert-bad", action="store_true",
                        help="simulate a copy of the netlist with one scan flop held in reset")
    args = parser.parse_args()

    for path in args.cells:
        if not Path(path).is_file():
            fail(f"no cell models {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = Cells("\n".join(Path(path).read_text() for path in args.cells))

    # Netlists
    netlist = Path(args.netlist)
    modules = read_netlist(netlist)
    if args.top not in modules:
        fail(f"{netlist} has no module {args.top}")
    defined = set(modules)
    sources = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry}: expected MODULE=NETLIST")
        found = read_netlist(Path(path))
        if name not in found:
            fail(f"{path} has no module {name}")
        defined |= set(found)
        sources[name] = (found[name], Path(path))

    # Blocks are built before the levels that hold them.
    built = {}

    def build(module, stack):
        used = {cell for cell, _, _ in module.instances if cell in sources}
        for cell in sorted(used - set(built)):
            if cell in stack:
                fail(f"block {cell} holds itself")
            built[cell] = build(sources[cell][0], stack | {cell})
        return Netlist(module, cells, {cell: built[cell] for cell in used}, args.scan_in_port, args.scan_out_port)

    module = modules[args.top]
    design = build(module, {args.top})
    errors = [f"block {name} is given but not used in {args.top}" for name in sources if name not in built]

    # Chain ports
    for port in (args.scan_in_port, args.scan_out_port):
        if module.direction.get(port) is None:
            fail(f"{args.top} has no port {port}")
    scan_in = scan_bits(module, args.scan_in_port)
    scan_out = scan_bits(module, args.scan_out_port)
    if len(scan_in) != len(scan_out):
        fail(f"{args.top} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    if args.chains is not None and len(scan_in) != args.chains:
        fail(f"{args.top} has {len(scan_in)} chains, {args.chains} expected")

    # Structure of each block, then of the level
    print(f"netlist {netlist}: {len(design.flops)} scan flops of {args.top}, {len(scan_in)} chains")
    for name, block in built.items():
        block_in = scan_bits(block.module, args.scan_in_port)
        block_out = scan_bits(block.module, args.scan_out_port)
        if len(block_in) != len(block_out) or not block_in:
            errors.append(f"block {name} has {len(block_in)} scan inputs and {len(block_out)} scan outputs")
            continue
        chains, found = block.trace(block_in, block_out)
        found += check_structure(block, chains, args.tail_exclude)
        errors.extend(f"block {name}: {error}" for error in found)
        block.segments = {chain.start: chain for chain in chains}
        users = sorted(clean(instance) for level in [design, *built.values()]
                       for instance, (cell, _) in level.instances.items() if cell == name)
        lengths = ", ".join(str(chain.length) for chain in chains)
        print(f"block {name} from {sources[name][1]}: {len(block.all_flops())} scan flops on {len(chains)} chains "
              f"of {lengths}, simulated in {', '.join(users) or 'no instance'}")

    chains, found = design.trace(scan_in, scan_out)
    errors += found + check_structure(design, chains, args.tail_exclude)
    notes = []
    for chain in chains:
        found, lines = check_clocks(chain)
        errors += found
        notes += lines
    if args.balance is not None and chains and all(chain.complete for chain in chains):
        errors += check_balance(chains, args.balance)

    black_boxes = {}
    for level in [design, *built.values()]:
        for cell, widths in level.black_boxes.items():
            merged = black_boxes.setdefault(cell, {})
            for pin, width in widths.items():
                merged[pin] = max(merged.get(pin, 0), width)
    for cell in sorted(black_boxes):
        holders = [name for name, level in [(args.top, design), *built.items()] if cell in level.black_boxes]
        if cell in defined:
            errors.append(f"{cell} is defined in a netlist but not given as a block")
        print(f"black box {cell} (in {', '.join(holders)}): not simulated")
        for other, name, pins in module.instances:
            if other != cell:
                continue
            summary = [f"{pin} {summarize(design, pins[pin], direction)}"
                       for pin, direction in (("scan_in", "in"), ("scan_out", "out")) if pin in pins]
            if summary:
                print(f"  {clean(name)}: {', '.join(summary)}")

    for chain in chains:
        inside = ", ".join(f"{length} in {instance} {entry_pin}-{exit_pin}"
                           for instance, entry_pin, exit_pin, length in chain.blocks)
        own = chain.length - sum(length for *_, length in chain.blocks)
        split = f" ({inside}, {own} of {args.top})" if chain.blocks else ""
        print(f"chain {chain.index}: {chain.start} -> {chain.out}, {chain.length} flops{split}")
    for line in notes:
        print(line)

    with open(out / "chains.txt", "w") as record:
        for chain in chains:
            record.write(f"chain {chain.index} {chain.start} {chain.out} {chain.length} "
                         f"{'inverting' if chain.parity else 'direct'}\n")
            for member in chain.members:
                if member.kind == "latch":
                    record.write(f"  latch {member.name} {member.opening()}\n")
                else:
                    record.write(f"  {member.name} {member.domain()}\n")
    if errors:
        for error in errors:
            print(f"structure: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # Simulation
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(chain.length + args.extra)] for chain in chains]
    (out / "scan_shift_tb.sv").write_text(harness(module, chains, patterns, args))
    (out / "black_boxes.v").write_text(stubs(black_boxes))
    block_files = sorted({str(sources[name][1]) for name in built})
    simulated = netlist
    if args.insert_bad:
        simulated = out / "bad_netlist.v"
        text = netlist.read_text()
        flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
        if not flops:
            fail(f"--insert-bad: no scan flop in {netlist}")
        flop = flops[len(flops) // 2]
        body, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b0)", flop.group(2))
        if count != 1:
            fail(f"--insert-bad: scan flop {flop.group(1)} has {count} reset pins")
        simulated.write_text(text[:flop.start(2)] + body + text[flop.end(2):])
        print(f"bad input: scan flop {flop.group(1)} held in reset in {simulated}")
    files = [*args.cells, str(simulated), *block_files, str(out / "black_boxes.v"), str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    command = [part.format(files=(out / "files.f").resolve(), top="scan_shift_tb")
               for part in shlex.split(args.simulator)]
    log = out / "simulation.log"
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    elapsed = time.monotonic() - started
    text = log.read_text()
    results = {int(m[0]): (int(m[1]), int(m[2]), int(m[3]))
               for m in re.findall(r"^SHIFT chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", text, re.M)}
    if result.returncode != 0 or "SHIFT done" not in text or len(results) != len(chains):
        for line in text.splitlines()[-20:]:
            print(line)
        fail(f"simulation ended with code {result.returncode}, log {log}")
    cycles = max(2 * chain.length + args.extra for chain in chains)
    print(f"simulation: {cycles} cycles of {args.period_ns:g} ns in {elapsed:.0f} s")

    passed = True
    for chain in chains:
        checked, wrong, first = results[chain.index]
        bits = len(patterns[chain.index])
        good = checked == bits and wrong == 0
        passed &= good
        detail = f"{bits} bits out unchanged after {chain.length} cycles" if good else \
            f"{wrong} of {bits} bits wrong, first at cycle {first}"
        sense = ", inverting" if chain.parity else ""
        print(f"chain {chain.index}: {chain.start} -> {chain.out}, {chain.length} flops{sense}, "
              f"{detail}: {'pass' if good else 'FAIL'}")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
