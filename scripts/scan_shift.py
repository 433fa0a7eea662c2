#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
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
# Pin directions and the kind of every cell, read from the kit's own models: a buffer or an
# inverter is a one-input cell whose function is a single buf or not primitive.
class Cells:
    def __init__(self, text):
        self.pins = {}
        self.kind = {}
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            function = body.split("specify")[0]
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", function, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            self.pins[name] = pins
            primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
            if "SCD" in pins and "Q" in pins:
                self.kind[name] = "scan_flop"
            elif any(p.startswith("ihp_dff") for p in primitives):
                self.kind[name] = "flop"
            elif primitives == ["buf"] and len(pins) == 2:
                self.kind[name] = "buffer"
            elif primitives == ["not"] and len(pins) == 2:
                self.kind[name] = "inverter"
            elif primitives == ["buf"] and len(pins) == 1:
                self.kind[name] = "tie1" if "1'b1" in function else "tie0"
            else:
                self.kind[name] = "logic"

    def output(self, cell):
        return [pin for pin, direction in self.pins[cell].items() if direction == "output"][0]


# CHAIN TRACING
class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        self.root = root

        self.sinks = {}
        self.drivers = {}
        self.flops = {}
        self.plain_flops = []
        self.black_boxes = {}
        for cell, name, pins in module.instances:
            if cell not in cells.pins:
                widths = self.black_boxes.setdefault(cell, {})
                for pin, bits in pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
                continue
            kind = cells.kind[cell]
            if kind == "scan_flop":
                self.flops[name] = (cell, pins)
            elif kind == "flop":
                self.plain_flops.append(name)
            for pin, bits in pins.items():
                if not bits:
                    continue
                if cells.pins[cell].get(pin) == "input":
                    self.sinks.setdefault(root(bits[0]), []).append((cell, name, pin, pins))
                else:
                    self.drivers[root(bits[0])] = cell

    def port_bit(self, name):
        base = name.split("[")[0]
        if base not in self.module.direction:
            return None
        return self.root(name)

    # Scan data pins and chain outputs reached from a net through buffers and inverters.
    def reached(self, net, outputs):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], parity))
            for cell, name, pin, pins in self.sinks.get(current, []):
                kind = self.cells.kind[cell]
                if kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", name, parity))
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
            members = []
            net = self.port_bit(start)
            parity = 0
            seen = set()
            while True:
                found = self.reached(net, outputs)
                flops = [item for item in found if item[0] == "flop"]
                ports = [item for item in found if item[0] == "port"]
                if len(flops) > 1:
                    errors.append(f"chain {index}: {clean(net)} feeds {len(flops)} scan data pins "
                                  f"({', '.join(clean(f[1]) for f in flops[:3])})")
                    break
                if flops and ports:
                    errors.append(f"chain {index}: {clean(net)} feeds both {clean(flops[0][1])} and {ports[0][1]}")
                    break
                if ports:
                    if ports[0][1] != scan_out[index]:
                        errors.append(f"chain {index}: ends at {ports[0][1]}, not {scan_out[index]}")
                    parity = ports[0][2] ^ parity
                    break
                if not flops:
                    errors.append(f"chain {index}: broken after {len(members)} flops at {clean(net)}")
                    break
                _, name, step_parity = flops[0]
                if name in seen:
                    errors.append(f"chain {index}: loops back to {clean(name)}")
                    break
                seen.add(name)
                members.append(name)
                parity ^= step_parity
                net = self.root(self.flops[name][1]["Q"][0])
            chains.append((members, parity))
        return chains, errors


# HARNESS
def harness(module, chains, patterns, args):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam realtime PERIOD = {args.period_ns}ns;")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {max(2 * len(m) + args.extra for m, _ in chains)};")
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
    for index, (members, _) in enumerate(chains):
        lines.append(f"    {args.scan_in_port}[{index}] = PATTERN_{index}[0];")
        lines.append(f"    errors[{index}] = 0; first_error[{index}] = -1; checked[{index}] = 0;")
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append(f"      @(posedge {args.clock[0]});")
    lines.append("      #(PERIOD / 4);")
    for index, (members, parity) in enumerate(chains):
        length = len(members)
        bits = len(patterns[index])
        sense = "~" if parity else ""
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
        kinds = [bit[3:] if bit.startswith("1'b") else
                 {"tie0": "0", "tie1": "1"}.get(design.cells.kind.get(design.drivers.get(design.root(bit)), ""), "driven")
                 for bit in bits]
        return "tied " + "".join(kinds) if all(k in "01" for k in kinds) else "driven"
    loads = sum(len(design.sinks.get(design.root(bit), [])) for bit in bits if not bit.startswith("1'b"))
    ports = [bit for bit in bits if design.port_bit(bit) is not None]
    return "open" if loads == 0 and not ports else f"{loads} loads"



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, nargs="+", help="kit cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--extra", type=int, default=8, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    for path in args.cells:
        if not Path(path).is_file():
            fail(f"no cell models {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        modules = Parser(netlist.read_text()).modules()
    except ValueError as error:
        fail(f"{netlist}: {error}")
    if args.top not in modules:
        fail(f"{netlist} has no module {args.top}")
    module = modules[args.top]
    cells = Cells("\n".join(Path(path).read_text() for path in args.cells))
    design = Netlist(module, cells)

    # Chain ports
    for port in (args.scan_in_port, args.scan_out_port):
        if module.direction.get(port) is None:
            fail(f"{args.top} has no port {port}")
    msb, lsb = module.ranges.get(args.scan_in_port, (0, 0))
    count = abs(msb - lsb) + 1
    if args.chains is not None and count != args.chains:
        fail(f"{args.top} has {count} chains, {args.chains} expected")
    scan_in = [f"{args.scan_in_port}[{index}]" for index in range(count)]
    scan_out = [f"{args.scan_out_port}[{index}]" for index in range(count)]

    # Structure
    chains, errors = design.trace(scan_in, scan_out)
    owner = {}
    for index, (members, _) in enumerate(chains):
        for name in members:
            owner.setdefault(name, []).append(index)
    missing = sorted(set(design.flops) - set(owner))
    shared = sorted(name for name, where in owner.items() if len(where) > 1)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {clean(missing[0])}")
    if shared:
        errors.append(f"{len(shared)} scan flops on several chains, such as {clean(shared[0])}")
    if design.plain_flops:
        errors.append(f"{len(design.plain_flops)} flops without scan, such as {clean(design.plain_flops[0])}")

    print(f"netlist {netlist}: {len(design.flops)} scan flops, {len(chains)} chains")
    for cell, widths in sorted(design.black_boxes.items()):
        names = sorted(clean(n) for c, n, _ in module.instances if c == cell)
        print(f"black box {cell} ({', '.join(names)}): not simulated")
        for cell_, name, pins in module.instances:
            if cell_ != cell:
                continue
            notes = [f"{pin} {summarize(design, pins[pin], direction)}"
                     for pin, direction in (("scan_in", "in"), ("scan_out", "out")) if pin in pins]
            if notes:
                print(f"  {clean(name)}: {', '.join(notes)}")

    with open(out / "chains.txt", "w") as record:
        for index, (members, parity) in enumerate(chains):
            record.write(f"chain {index} {scan_in[index]} {scan_out[index]} {len(members)} "
                         f"{'inverting' if parity else 'direct'}\n")
            for name in members:
                record.write(f"  {clean(name)}\n")
    if errors:
        for error in errors:
            print(f"structure: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # Simulation
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(len(members) + args.extra)] for members, _ in chains]
    (out / "scan_shift_tb.sv").write_text(harness(module, chains, patterns, args))
    (out / "black_boxes.v").write_text(stubs(design.black_boxes))
    files = [*args.cells, str(netlist), str(out / "black_boxes.v"), str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    command = [part.format(files=(out / "files.f").resolve(), top="scan_shift_tb")
               for part in shlex.split(args.simulator)]
    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    text = log.read_text()
    results = {int(m[0]): (int(m[1]), int(m[2]), int(m[3]))
               for m in re.findall(r"^SHIFT chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", text, re.M)}
    if result.returncode != 0 or "SHIFT done" not in text or len(results) != len(chains):
        for line in text.splitlines()[-20:]:
            print(line)
        fail(f"simulation ended with code {result.returncode}, log {log}")

    passed = True
    for index, (members, parity) in enumerate(chains):
        checked, wrong, first = results[index]
        bits = len(patterns[index])
        good = checked == bits and wrong == 0
        passed &= good
        detail = f"{bits} bits out unchanged after {len(members)} cycles" if good else \
            f"{wrong} of {bits} bits wrong, first at cycle {first}"
        sense = ", inverting" if parity else ""
        print(f"chain {index}: {scan_in[index]} -> {scan_out[index]}, {len(members)} flops{sense}, "
              f"{detail}: {'pass' if good else 'FAIL'}")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
