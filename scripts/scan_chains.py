#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Cells, Netlist, Parser, clean, scan_bits  # noqa: E402

SPARE = re.compile(r"(^|[./])spare_")
COLUMNS = ("chain", "position", "kind", "instance", "cell", "clock", "edge", "entry", "exit", "length",
           "sense", "spare")


def fail(text):
    print(f"scan chains: {text}")
    print("SCAN CHAINS FAIL")
    sys.exit(1)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_module(path, name):
    if not path.is_file():
        fail(f"no netlist {path}")
    try:
        modules = Parser(path.read_text()).modules()
    except ValueError as error:
        fail(f"{path}: {error}")
    if name not in modules:
        fail(f"{path} has no module {name}")
    return modules[name]


# A flop, a lockup latch or a whole chain of a block, as it stands in a chain. link is the
# inversion of the wiring from the element before, own the inversion through the element.
class Element:
    def __init__(self, kind, name, cell, entry, exit, length, own):
        self.kind = kind
        self.name = name
        self.cell = cell
        self.entry = entry
        self.exit = exit
        self.length = length
        self.own = own
        self.link = 0
        self.clock = "-"
        self.edge = "-"
        self.sense = 0
        self.position = 0
        self.spare = kind == "flop" and bool(SPARE.search(name))
        self.rows = []              # a block chain's own rows


class Chain:
    def __init__(self, index, start, end):
        self.index = index
        self.start = start
        self.end = end
        self.elements = []
        self.out_link = 0

    @property
    def length(self):
        return sum(element.length for element in self.elements)

    def sense(self):
        if not self.elements:
            return self.out_link
        last = self.elements[-1]
        return last.sense ^ last.own ^ self.out_link


# BLOCK TABLES
# The chains of a hardened block, read back from the table that its own run wrote.
class BlockTable:
    def __init__(self, cell, path, netlist):
        self.cell = cell
        self.path = path
        if not path.is_file():
            fail(f"no scan chain table {path} of {cell}; run its level first")
        self.digest = digest(path)
        header = {}
        summary = []
        rows = []
        columns = None
        in_summary = False
        for line in path.read_text().splitlines():
            if line.startswith("#"):
                fields = line[1:].split()
                if fields[:2] == ["chain", "scan_in"]:
                    in_summary = True
                elif in_summary and fields and fields[0].isdigit():
                    summary.append(fields)
                else:
                    in_summary = False
                    if fields:
                        header[fields[0]] = fields[1:]
                continue
            fields = line.split()
            if not fields:
                continue
            if columns is None:
                columns = fields
                continue
            rows.append(dict(zip(columns, fields)))
        if header.get("level", [None])[0] != cell:
            fail(f"{path} is not the table of {cell}")
        recorded = header.get("netlist", [None, None, None])
        if recorded[-1] != digest(netlist):
            fail(f"{path} was traced from another netlist than {netlist}; run its level again")
        self.chains = {}            # exit pin -> (entry pin, length, sense, rows)
        for fields in summary:
            index, entry, exit, length = int(fields[0]), fields[1], fields[2], int(fields[3])
            members = [row for row in rows if int(row["chain"]) == index]
            flops = sum(row["kind"] == "flop" for row in members)
            if flops != length:
                fail(f"{path}: chain {index} lists {flops} flops for a length of {length}")
            self.chains[exit] = (entry, length, int(fields[-1] == "inverting"), members)
        if not self.chains:
            fail(f"{path} lists no chains")


# TRACING
# Each chain is walked back from its scan output: through buffers and inverters to the pin that
# drives the net, then from a flop's Q to its scan data input, from a latch's Q to its D, or
# from a block's scan output to the scan input of the same block chain.
def walk(design, index, start, end, tables, errors):
    chain = Chain(index, start, end)
    net = design.port_bit(end)
    parity = 0
    after = None
    found = []
    seen_nets = set()
    seen = set()

    def broken(text):
        errors.append(f"chain {index}: broken after {len(found)} elements from {end}, {text}")
        return None

    while True:
        if net in seen_nets:
            errors.append(f"chain {index}: loops back to net {clean(net)}")
            return None
        seen_nets.add(net)
        if net in design.inputs:
            if design.inputs[net] != start:
                errors.append(f"chain {index}: {end} traces back to {design.inputs[net]}, not {start}")
                return None
            break
        if net.startswith("1'b"):
            return broken(f"at a constant {net[3:]}")
        driver = design.drivers.get(net)
        if driver is None:
            return broken(f"at the undriven net {clean(net)}")
        cell, name, pin, pins = driver
        kind = design.kind(cell)
        if kind in ("buffer", "inverter"):
            source = pins.get(design.cells.input(cell))
            if not source:
                return broken(f"at {clean(name)}, whose input is open")
            parity ^= kind == "inverter"
            net = design.root(source[0])
            continue

        if kind == "scan_flop" and pin in design.cells.outputs[cell]:
            element = Element("flop", clean(name), cell, "SCD", pin, 1, design.cells.outputs[cell][pin])
            entry = pins.get("SCD")
        elif kind == "latch" and pin in design.cells.outputs[cell]:
            data_pin = design.cells.latch[cell][0]
            element = Element("latch", clean(name), cell, data_pin, pin, 0, design.cells.outputs[cell][pin])
            entry = pins.get(data_pin)
        elif kind == "block" and cell in tables and pin in tables[cell].chains:
            entry_pin, length, sense, rows = tables[cell].chains[pin]
            element = Element("segment", clean(name), cell, entry_pin, pin, length, sense)
            element.rows = rows
            net_in = design.connection(name, entry_pin)
            entry = [net_in] if net_in else None
        elif kind == "block":
            return broken(f"at {clean(name)}/{pin}, where no chain of {cell} ends")
        else:
            return broken(f"at {clean(name)}/{pin} ({kind} {cell})")

        key = (element.name, element.exit)
        if key in seen:
            errors.append(f"chain {index}: loops back to {element.name}")
            return None
        seen.add(key)
        if after is None:
            chain.out_link = parity
        else:
            after.link = parity
        found.append(element)
        if not entry:
            return broken(f"at {element.name}/{element.entry}, which is open")
        after = element
        parity = 0
        net = design.root(entry[0])

    if after is not None:
        after.link = parity
    else:
        chain.out_link = parity
    chain.elements = found[::-1]
    return chain


def entry_of(element):
    if element.kind == "segment":
        return ("block", element.name, element.entry)
    return (element.kind, element.name)


# Every net that leaves a chain's scan input or an element must reach no scan input but the
# next element's, so that no flop is passed by and no chain forks. Black boxes (the SRAMs) take
# only functional data here.
def check_fanout(design, chain, outputs, errors):
    sources = [(chain.start, design.port_bit(chain.start))]
    for element in chain.elements:
        if element.kind == "segment":
            net = design.connection(element.name, element.exit)
            sources.append((f"{element.name}/{element.exit}", net))
        else:
            _, pins = (design.flops if element.kind == "flop" else design.latches)[design.raw_names[element.name]]
            sources.append((f"{element.name}/{element.exit}", design.root(pins[element.exit][0])))
    targets = [("port", chain.end)] + [entry_of(element) for element in chain.elements]
    targets = targets[1:] + targets[:1]
    for (where, net), expected in zip(sources, targets):
        reached = []
        for kind, name, _, pin in design.reached([(net, 0)], outputs):
            if kind == "block":
                reached.append(("block", clean(name), pin))
            elif kind in ("flop", "latch"):
                reached.append((kind, clean(name)))
            elif kind == "port":
                reached.append((kind, name))
        if reached != [expected]:
            names = ", ".join("/".join(item[1:]) for item in reached[:4])
            errors.append(f"chain {chain.index}: {where} feeds {len(reached)} scan inputs ({names}), "
                          f"where only {'/'.join(expected[1:])} follows it")


def clock_of(design, net):
    if net is None:
        return "open", 0
    source, parity = design.clock_source(net)
    return source_name(source), parity


def source_name(source):
    kind, value = source
    return value if kind == "port" else f"{kind.replace(' ', '_')}:{value}"


def describe(design, chain):
    position = 0
    sense = 0
    for element in chain.elements:
        sense ^= element.link
        element.sense = sense
        element.position = position
        if element.kind == "segment":
            clocks = set()
            for row in element.rows:
                if row["kind"] != "flop":
                    continue
                clock, parity = clock_of(design, design.connection(design.raw_names[element.name], row["clock"]))
                edge = row["edge"] if not parity else {"rise": "fall", "fall": "rise"}[row["edge"]]
                clocks.add((clock, edge))
            element.clock, element.edge = clocks.pop() if len(clocks) == 1 else ("mixed", "mixed")
        else:
            member = design.member(element.kind, design.raw_names[element.name])
            element.clock = source_name(member.source)
            if element.kind == "flop":
                element.edge = "fall" if member.phase else "rise"
            else:
                element.edge = "high" if member.phase else "low"
        sense ^= element.own
        position += element.length


# CHECKS
def check_coverage(design, chains, tables, errors):
    owner = {}
    used = {}
    for chain in chains:
        for element in chain.elements:
            if element.kind == "flop":
                owner.setdefault(element.name, []).append(chain.index)
            elif element.kind == "segment":
                used.setdefault((element.name, element.exit), []).append(chain.index)
    missing = sorted(clean(name) for name in design.flops if clean(name) not in owner)
    if missing:
        errors.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
    shared = sorted(name for name, where in owner.items() if len(where) > 1)
    if shared:
        errors.append(f"{len(shared)} flops on several chains, such as {shared[0]}")
    if design.plain_flops:
        errors.append(f"{len(design.plain_flops)} flops without a scan input, such as {clean(design.plain_flops[0])}")
    for instance, (cell, _) in sorted(design.instances.items()):
        if cell not in tables:
            errors.append(f"{clean(instance)} is a {cell}, whose scan chain table is not given")
            continue
        for exit, (entry, _, _, _) in sorted(tables[cell].chains.items()):
            where = used.get((clean(instance), exit), [])
            if len(where) != 1:
                errors.append(f"the {cell} chain {clean(instance)}/{entry}-{exit} is on "
                              f"{len(where)} chains of {design.module.name}")


# The enable of every scan flop, and of every block, comes from the scan enable port without
# inversion.
def check_enable(design, enable, errors):
    wrong = []
    for name, (_, pins) in design.flops.items():
        source, parity = clock_of(design, design.root(pins["SCE"][0]) if pins.get("SCE") else None)
        if (source, parity) != (enable, 0):
            wrong.append(f"{clean(name)}/SCE ({'inverted ' if parity else ''}{source})")
    for name in design.instances:
        source, parity = clock_of(design, design.connection(name, enable))
        if (source, parity) != (enable, 0):
            wrong.append(f"{clean(name)}/{enable} ({'inverted ' if parity else ''}{source})")
    if wrong:
        errors.append(f"{len(wrong)} scan enables not driven from {enable}, such as {wrong[0]}")


# The same chains as the scan shift check traces them forward, element by element, so that the
# table and the simulated chains cannot differ.
def cross_check(design, blocks, chains, scan_in, scan_out, errors):
    for block in blocks.values():
        found, _ = block.trace(scan_bits(block.module, design.scan_in_port),
                               scan_bits(block.module, design.scan_out_port))
        block.segments = {chain.start: chain for chain in found}
    forward, _ = design.trace(scan_in, scan_out)
    for chain, other in zip(chains, forward):
        ours = []
        for element in chain.elements:
            if element.kind == "segment":
                ours.extend((row["kind"], f"{element.name}/{row['instance']}") for row in element.rows)
            else:
                ours.append((element.kind, element.name))
        theirs = [(member.kind, member.name) for member in other.members]
        if ours != theirs or not other.complete:
            differ = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]),
                          min(len(ours), len(theirs)))
            errors.append(f"chain {chain.index}: the scan shift check traces {other.length} flops "
                          f"({'complete' if other.complete else 'incomplete'}), this walk "
                          f"{sum(kind == 'flop' for kind, _ in ours)}; they part at element {differ}")


# BAD INPUT
# The scan data pin of a flop in the middle of chain 0 is moved to the net of the flop before
# it, which the chain then passes by.
def insert_bad(path, module, chains, out):
    elements = chains[0].elements
    pairs = [(before, after) for before, after in zip(elements, elements[1:])
             if before.kind == after.kind == "flop"]
    if not pairs:
        fail("--insert-bad: chain 0 has no two flops in a row")
    before, after = pairs[len(pairs) // 2]
    text = path.read_text()
    bodies = {}
    for cell, name, _ in module.instances:
        if clean(name) in (before.name, after.name):
            match = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
            if match is None:
                fail(f"--insert-bad: {clean(name)} not found in {path}")
            bodies[clean(name)] = match
    source = re.search(r"\.SCD\(([^()]*)\)", bodies[before.name].group(1))
    if source is None:
        fail(f"--insert-bad: {before.name} has no scan data pin")
    target = bodies[after.name]
    body, count = re.subn(r"\.SCD\([^()]*\)", lambda _: f".SCD({source.group(1)})", target.group(1))
    if count != 1:
        fail(f"--insert-bad: {after.name} has {count} scan data pins")
    bad = out.parent / f"{path.stem}_bad.v"
    bad.write_text(text[:target.start(1)] + body + text[target.end(1):])
    print(f"bad input: {after.name}/SCD moved to the scan data net of {before.name} "
          f"({source.group(1).strip()}), in {bad}")
    return bad


# REPORT
def report(design, chains, tables, netlist, enable, out):
    level = design.module.name
    lines = [f"# Scan chains of {level}, traced from its routed netlist",
             f"# level {level}",
             f"# netlist {netlist.name} sha256 {digest(netlist)}",
             f"# scan_enable {enable} high",
             f"# position 0 is the flop next to {design.scan_in_port}, and a lockup latch shares the position of "
             "the flop after it",
             "# sense is inverted where a flop holds the complement of the bit shifted in"]
    for cell, table in sorted(tables.items()):
        lines.append(f"# segment rows stand for a {cell} chain from its entry to its exit pin, listed in "
                     f"{cell}.scan_chains.rpt (sha256 {table.digest})")
    lines.append("#")
    summary = [("chain", "scan_in", "scan_out", "length", "flops", "segments", "latches", "spares", "sense")]
    for chain in chains:
        kinds = [element.kind for element in chain.elements]
        spares = sum(element.spare for element in chain.elements) + sum(
            row["spare"] == "spare" for element in chain.elements for row in element.rows)
        summary.append((chain.index, chain.start, chain.end, chain.length, kinds.count("flop"),
                        kinds.count("segment"), kinds.count("latch"), spares,
                        "inverting" if chain.sense() else "direct"))
    lines += ["# " + line for line in table_lines(summary)]
    lines.append("#")
    rows = [COLUMNS]
    for chain in chains:
        for element in chain.elements:
            rows.append((chain.index, element.position, element.kind, element.name, element.cell,
                         element.clock, element.edge, element.entry, element.exit, element.length,
                         "inverted" if element.sense else "direct", "spare" if element.spare else "-"))
    lines += table_lines(rows)
    out.write_text("\n".join(lines) + "\n")


def table_lines(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def trace(module, cells, blocks, tables, args):
    design = Netlist(module, cells, blocks, args.scan_in_port, args.scan_out_port)
    design.raw_names = {clean(name): name for name in [*design.flops, *design.latches, *design.instances]}
    errors = []
    for port in (args.scan_in_port, args.scan_out_port, args.scan_enable):
        if module.direction.get(port) is None:
            fail(f"{module.name} has no port {port}")
    scan_in = scan_bits(module, args.scan_in_port)
    scan_out = scan_bits(module, args.scan_out_port)
    if len(scan_in) != len(scan_out) or len(scan_in) != args.chains:
        fail(f"{module.name} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
             f"{args.chains} chains expected")

    chains = []
    for index, (start, end) in enumerate(zip(scan_in, scan_out)):
        chain = walk(design, index, start, end, tables, errors)
        if chain is not None:
            chains.append(chain)
    outputs = {design.port_bit(name): name for name in scan_out}
    for chain in chains:
        check_fanout(design, chain, outputs, errors)
        describe(design, chain)
    check_coverage(design, chains, tables, errors)
    check_enable(design, args.scan_enable, errors)
    if len(chains) == args.chains:
        cross_check(design, blocks, chains, scan_in, scan_out, errors)
    return design, chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:TABLE",
                        help="hardened block, its routed netlist and its own scan chain table")
    parser.add_argument("--cells", required=True, nargs="+", help="kit cell models")
    parser.add_argument("--out", required=True, help="scan chain table to write")
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--insert-bad", action="store_true",
                        help="trace a copy of the netlist with one scan data pin moved, which must fail")
    args = parser.parse_args()

    for path in args.cells:
        if not Path(path).is_file():
            fail(f"no cell models {path}")
    cells = Cells("\n".join(Path(path).read_text() for path in args.cells))
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)

    blocks = {}
    tables = {}
    for entry in args.block:
        name, _, paths = entry.partition("=")
        netlist_path, _, table_path = paths.partition(":")
        if not table_path:
            fail(f"--block {entry}: expected MODULE=NETLIST:TABLE")
        block_module = read_module(Path(netlist_path), name)
        blocks[name] = Netlist(block_module, cells, {}, args.scan_in_port, args.scan_out_port)
        tables[name] = BlockTable(name, Path(table_path), Path(netlist_path))

    netlist = Path(args.netlist)
    module = read_module(netlist, args.top)
    design, chains, errors = trace(module, cells, blocks, tables, args)
    if args.insert_bad:
        if errors:
            for error in errors:
                print(f"structure: {error}")
            fail(f"--insert-bad: {netlist} fails before the change")
        netlist = insert_bad(netlist, module, chains, out)
        module = read_module(netlist, args.top)
        design, chains, errors = trace(module, cells, blocks, tables, args)

    print(f"netlist {netlist}: {len(design.flops)} scan flops of {args.top}, {len(chains)} chains traced")
    for chain in chains:
        segments = [element for element in chain.elements if element.kind == "segment"]
        inside = ", ".join(f"{element.length} in {element.name} {element.entry}-{element.exit}"
                           for element in segments)
        own = chain.length - sum(element.length for element in segments)
        split = f" ({inside}, {own} of {args.top})" if segments else ""
        print(f"chain {chain.index}: {chain.start} -> {chain.end}, {chain.length} flops{split}")
    if errors:
        for error in errors:
            print(f"structure: {error}")
        print("SCAN CHAINS FAIL")
        return 1
    report(design, chains, tables, netlist, args.scan_enable, out)
    print(f"table {out}: {sum(chain.length for chain in chains)} flops on {len(chains)} chains")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
