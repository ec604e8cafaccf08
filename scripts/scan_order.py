#!/usr/bin/env python3
"""Scan chain order of a flat netlist, against a base netlist and its insertions"""

import argparse
import collections
import os
import re
import sys

KIT = "sky130_fd_sc_hd__"
PARTITIONS = {"matcher"}
MACROS = {"sky130_sram_1kbyte_1rw1r_32x256_8"}

SCAN_FLOP = re.compile(r"s(e)?df[a-z]*")
PLAIN_FLOP = re.compile(r"e?df[a-z]*")
BUFFER = re.compile(r"buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*")
KIT_CELL = re.compile(r"([a-z0-9]+(?:_[a-z][a-z0-9]*)*)_([0-9]+)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
    | (?P<symbol>[()\[\]{},;.:=\#])
    | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
CONSTANT = "constant"


class NetlistError(Exception):
    pass


class Cell:
    __slots__ = ("name", "type", "kind", "pins", "spans", "position")

    def __init__(self, name, cell_type, position):
        self.name = name
        self.type = cell_type
        self.kind = "other"
        self.pins = {}
        self.spans = {}
        self.position = position

    def outputs(self):
        if self.kind == "flop":
            return [self.pins[pin] for pin in ("Q", "Q_N") if isinstance(self.pins.get(pin), str)]
        if self.kind == "partition":
            return [self.pins["scan_out"]] if isinstance(self.pins["scan_out"], str) else []
        return []


def verilog_name(name):
    """A net or instance name as it is written in a netlist."""
    if SIMPLE_NAME.fullmatch(name):
        return name
    return "\\" + name + " "


# Netlist reader
class Netlist:
    def __init__(self, path, partitions=PARTITIONS, macros=MACROS):
        self.path = path
        self.partitions = partitions
        self.macros = macros
        try:
            with open(path) as netlist_file:
                self.text = netlist_file.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.scalars = set()
        self.cells = {}
        self.assigns = []
        self.tokenize()
        self.parse()
        self.connect()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def error(self, position, message):
        raise NetlistError(f"{self.path} line {self.line(position)}: {message}")

    def tokenize(self):
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other" and self.text.startswith("/*", match.start()):
                self.error(match.start(), "a comment is never closed")
            if kind == "other":
                self.error(match.start(), f"cannot read the character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0

    # Token stream
    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        if token[0] != "end":
            self.index += 1
        return token

    def expect(self, text):
        kind, value, position = self.take()
        if value != text or kind not in ("symbol", "word"):
            self.error(position, f"expected '{text}', found '{value or 'the end of the file'}'")
        return position

    def identifier(self):
        kind, value, position = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "word":
            return value
        self.error(position, f"expected a name, found '{value or 'the end of the file'}'")

    def number(self):
        kind, value, position = self.take()
        if kind != "number" or not value.isdigit():
            self.error(position, f"expected an index, found '{value or 'the end of the file'}'")
        return int(value)

    def range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    # Statements
    def parse(self):
        self.expect("module")
        self.module = self.identifier()
        self.expect("(")
        if self.peek()[1] != ")":
            self.identifier()
            while self.peek()[1] == ",":
                self.take()
                self.identifier()
        self.expect(")")
        self.expect(";")

        while True:
            kind, value, position = self.peek()
            if kind == "word" and value == "endmodule":
                self.take()
                self.end_position = position
                break
            if kind == "word" and value in DIRECTIONS + ("wire",):
                self.declaration()
            elif kind == "word" and value == "assign":
                self.assignment()
            elif kind in ("word", "escaped"):
                self.instance()
            elif kind == "end":
                self.error(position, "the file ends before endmodule")
            else:
                self.error(position, f"cannot read a statement that starts with '{value}'")

        kind, value, position = self.peek()
        if kind != "end":
            self.error(position, f"'{value}' after endmodule, which a flat netlist does not have")
        for name in self.scalars:
            bus, bracket, bit = name.partition("[")
            if bracket and bus in self.vectors and bit[:-1].isdigit() and int(bit[:-1]) in self.vectors[bus]:
                raise NetlistError(f"{self.path}: {name} is declared as a net of its own and as a bit of a bus")

    def declaration(self):
        keyword = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            high, low = self.range()
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            position = self.peek()[2]
            name = self.identifier()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if bits is None:
                self.scalars.add(name)
            else:
                self.vectors[name] = bits
            if keyword == "input":
                self.inputs.update(names)
            elif keyword in ("output", "inout"):
                self.outputs.update(names)
            if self.peek()[1] != ",":
                break
            self.take()
        self.expect(";")

    def assignment(self):
        position = self.take()[2]
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if not isinstance(target, str) or not (isinstance(source, str) or source == CONSTANT):
            self.error(position, "cannot read an assign of more than one bit")
        self.assigns.append((target, source))

    def expression(self):
        """A connection: one net as a name, a constant, or a tuple for a bus."""
        kind, value, position = self.peek()
        if value == "{":
            self.take()
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concatenation", parts)
        if kind == "number":
            self.take()
            return CONSTANT
        name = self.identifier()
        if self.peek()[1] != "[":
            if name in self.vectors:
                return ("bus", name)
            return name
        self.take()
        high = self.number()
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
            self.expect("]")
            return ("bus", name, high, low)
        self.expect("]")
        return f"{name}[{high}]"

    def instance(self):
        type_position = self.peek()[2]
        cell_type = self.identifier()
        if self.peek()[1] == "#":
            self.error(self.peek()[2], f"cannot read the parameters of a {cell_type}")
        name = self.identifier()
        if self.peek()[1] != "(":
            self.error(type_position, f"cannot read the statement that starts with '{cell_type} {name}'")
        if name in self.cells:
            self.error(type_position, f"instance {name} is there twice")
        cell = Cell(name, cell_type, type_position)
        self.expect("(")
        if self.peek()[1] != ")":
            while True:
                kind, value, position = self.peek()
                if value != ".":
                    self.error(position, f"cannot read the connection '{value}' of {name}, only .PIN(NET) is read")
                self.take()
                pin = self.identifier()
                self.expect("(")
                start = self.peek()[2]
                value = None if self.peek()[1] == ")" else self.expression()
                end = self.expect(")")
                if pin in cell.pins:
                    self.error(position, f"pin {pin} of {name} is connected twice")
                cell.pins[pin] = value
                cell.spans[pin] = (start, end)
                if self.peek()[1] != ",":
                    break
                self.take()
        self.expect(")")
        self.expect(";")
        self.classify(cell, type_position)
        self.cells[name] = cell

    def classify(self, cell, position):
        if cell.type in self.partitions:
            cell.kind = "partition"
            self.require(cell, ("scan_in", "scan_out"), position)
            return
        if cell.type in self.macros:
            return
        match = KIT_CELL.fullmatch(cell.type[len(KIT):]) if cell.type.startswith(KIT) else None
        if not match:
            self.error(position, f"cell type {cell.type} of {cell.name} is neither a kit cell nor a known macro")
        function = match.group(1)
        if SCAN_FLOP.fullmatch(function):
            cell.kind = "flop"
            self.require(cell, ("SCD", "SCE"), position)
            if "Q" not in cell.pins and "Q_N" not in cell.pins:
                self.error(position, f"scan flop {cell.name} has neither Q nor Q_N")
        elif PLAIN_FLOP.fullmatch(function):
            cell.kind = "plain"
        elif BUFFER.fullmatch(function):
            cell.kind = "buffer"
            self.require(cell, ("A", "X"), position)
            if set(cell.pins) != {"A", "X"}:
                self.error(position, f"buffer {cell.name} has pins {', '.join(sorted(cell.pins))}")
        elif "SCD" in cell.pins:
            self.error(position, f"{cell.name} ({cell.type}) has a scan data pin but is no known scan flop")

    def require(self, cell, pins, position):
        for pin in pins:
            if pin not in cell.pins:
                self.error(position, f"{cell.name} ({cell.type}) has no {pin} pin")
        for pin in pins + ("Q", "Q_N"):
            value = cell.pins.get(pin)
            if not (value is None or value == CONSTANT or isinstance(value, str)):
                self.error(position, f"pin {pin} of {cell.name} is connected to more than one bit")

    # Connectivity
    def connect(self):
        self.scan_loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for net in self.inputs:
            self.drivers[net].append(f"port {net}")
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if isinstance(net, str):
                    self.loads[net].append((cell, pin))
            scan_input = {"flop": "SCD", "partition": "scan_in", "buffer": "A"}.get(cell.kind)
            if scan_input and isinstance(cell.pins[scan_input], str):
                self.scan_loads[cell.pins[scan_input]].append((cell, scan_input))
            output_pins = {"flop": ("Q", "Q_N"), "partition": ("scan_out",), "buffer": ("X",)}.get(cell.kind, ())
            for pin in output_pins:
                if isinstance(cell.pins.get(pin), str):
                    self.drivers[cell.pins[pin]].append(f"{cell.name}/{pin}")
        for target, source in self.assigns:
            self.drivers[target].append(f"assign {target}")
            if isinstance(source, str):
                self.scan_loads[source].append((("assign", target), "assign"))

    def flops(self, kind="flop"):
        return [cell for cell in self.cells.values() if cell.kind == kind]

    def follow(self, nets):
        """Scan inputs and scan_out ports reached from nets through buffers."""
        ends = []
        problems = []
        queue = collections.deque((net, ()) for net in nets)
        seen = set(nets)
        while queue:
            net, buffers = queue.popleft()
            if len(self.drivers.get(net, ())) > 1:
                problems.append(f"net {net} has {len(self.drivers[net])} drivers ({', '.join(self.drivers[net])})")
            if net in self.outputs and net.startswith("scan_out["):
                ends.append((net, net, buffers))
            for cell, pin in self.scan_loads.get(net, ()):
                if pin == "assign":
                    following = cell[1]
                elif cell.kind == "buffer":
                    following = cell.pins["X"]
                else:
                    ends.append((cell, net, buffers))
                    continue
                if not isinstance(following, str):
                    continue
                if following in seen:
                    problems.append(f"net {following} loops back through buffers")
                    continue
                seen.add(following)
                queue.append((following, buffers + ((cell, pin),)))
        return ends, problems


# Chains
def end_name(end):
    target = end[0]
    if isinstance(target, str):
        return f"port {target}"
    pin = "SCD" if target.kind == "flop" else "scan_in"
    return f"{target.name}/{pin}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.path = []
        self.problems = []
        self.past_fork = 0
        self.complete = False

    def names(self):
        return [cell.name for cell in self.elements]

    def counts(self):
        flops = sum(cell.kind == "flop" for cell in self.elements)
        partitions = [cell.name for cell in self.elements if cell.kind == "partition"]
        text = f"{flops} flop{'' if flops == 1 else 's'}"
        if partitions:
            text += f" and partition{'s' if len(partitions) > 1 else ''} {', '.join(partitions)}"
        return text


def trace(netlist):
    """Every chain from scan_in[N] to scan_out[N], and the problems off the chains."""
    problems = []
    indices = sorted(int(name[8:-1]) for name in netlist.inputs if re.fullmatch(r"scan_in\[[0-9]+\]", name))
    if not indices:
        problems.append(f"{netlist.path} has no scan_in bus")
    chains = {}
    owner = {}
    past_fork = set()
    for index in indices:
        chain = Chain(index)
        chains[index] = chain
        if f"scan_out[{index}]" not in netlist.outputs:
            chain.problems.append(f"there is no scan_out[{index}] port")
            continue
        nets = [f"scan_in[{index}]"]
        last = f"port scan_in[{index}]"
        last_cell = None
        on_chain = set()
        while True:
            ends, path_problems = netlist.follow(nets)
            chain.problems.extend(f"after {last}, {text}" for text in path_problems)
            if not ends:
                sinks = sorted({f"{cell.name}/{pin}" for net in nets for cell, pin in netlist.loads.get(net, ())
                                if cell is not last_cell})
                shown = ", ".join(sinks[:4]) + (", ..." if len(sinks) > 4 else "") if sinks else "nothing"
                chain.problems.append(f"stops after {last}: {' and '.join(nets) or 'no output'} "
                                      f"reaches no scan input (it goes to {shown})")
                break
            if len(ends) > 1:
                chain.problems.append(f"fork after {last}: {ends[0][1]} feeds "
                                      f"{' and '.join(end_name(end) for end in ends)}")
                chain.past_fork = flood(netlist, ends, past_fork, owner)
                break
            target, net, buffers = ends[0]
            chain.path.extend(cell for cell, pin in buffers if pin != "assign")
            if isinstance(target, str):
                if target == f"scan_out[{index}]":
                    chain.complete = True
                else:
                    chain.problems.append(f"after {last}, the chain reaches {target} instead of scan_out[{index}]")
                break
            if target.name in on_chain:
                chain.problems.append(f"loop: {last} feeds {target.name}, which is already on the chain")
                break
            if target.name in owner:
                chain.problems.append(f"after {last}, the chain joins chain {owner[target.name]} at {target.name}")
                break
            on_chain.add(target.name)
            owner[target.name] = index
            chain.elements.append(target)
            chain.path.append(target)
            last = target.name
            last_cell = target
            nets = target.outputs()
        if chain.problems:
            chain.complete = False

    problems.extend(unchained(netlist, owner, past_fork))
    return chains, problems


def flood(netlist, ends, past_fork, owner):
    """Marks every flop past a fork, so that it is reported with the fork only."""
    count = 0
    queue = collections.deque(end[0] for end in ends if not isinstance(end[0], str))
    while queue:
        cell = queue.popleft()
        if cell.name in past_fork or cell.name in owner:
            continue
        past_fork.add(cell.name)
        count += cell.kind == "flop"
        following, _ = netlist.follow(cell.outputs())
        queue.extend(end[0] for end in following if not isinstance(end[0], str))
    return count


def unchained(netlist, owner, past_fork):
    problems = []
    left = [cell for cell in netlist.cells.values()
            if cell.kind in ("flop", "partition") and cell.name not in owner and cell.name not in past_fork]

    # Rings among the flops that no chain reaches
    walked = set()
    for first in left:
        if first.name in walked:
            continue
        sequence = []
        position = {}
        cell = first
        while cell is not None and cell.name not in walked:
            walked.add(cell.name)
            position[cell.name] = len(sequence)
            sequence.append(cell)
            ends, _ = netlist.follow(cell.outputs())
            cells = [end[0] for end in ends if not isinstance(end[0], str)]
            back = [following for following in cells if following.name in position]
            if back:
                ring = sequence[position[back[0].name]:] + [back[0]]
                if len(ring) == 2:
                    problems.append(f"loop: {cell.name} feeds its own scan input and is on no chain")
                    break
                shown = " -> ".join(member.name for member in ring[:6])
                if len(ring) > 6:
                    shown += f" -> ... -> {ring[-1].name}"
                problems.append(f"loop: {len(ring) - 1} scan elements feed each other on no chain: {shown}")
                break
            cell = None
            if len(ends) == 1 and cells and cells[0].name not in owner and cells[0].name not in past_fork:
                cell = cells[0]

    flops = [cell.name for cell in left if cell.kind == "flop"]
    if flops:
        shown = ", ".join(flops[:5]) + (", ..." if len(flops) > 5 else "")
        problems.append(f"{len(flops)} scan flop{'s are' if len(flops) > 1 else ' is'} on no chain: {shown}")
    for cell in left:
        if cell.kind == "partition":
            problems.append(f"partition {cell.name} is on no chain")
    plain = [f"{cell.name} ({cell.type})" for cell in netlist.flops("plain")]
    if plain:
        shown = ", ".join(plain[:5]) + (", ..." if len(plain) > 5 else "")
        problems.append(f"{len(plain)} flop{'s have' if len(plain) > 1 else ' has'} no scan input: {shown}")
    return problems


# Insertions
INSERTION = re.compile(r"chain\s+([0-9]+)\s+after\s+(\S+)\s+insert((?:\s+\S+)+)\s*")


def read_insertions(path):
    try:
        with open(path) as insert_file:
            lines = insert_file.read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    insertions = []
    for number, text in enumerate(lines, 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        match = INSERTION.fullmatch(text.strip())
        if not match:
            raise NetlistError(f"{path} line {number}: cannot read '{text}', "
                               "expected 'chain N after INSTANCE insert INSTANCE ...'")
        names = match.group(3).split()
        if any(name.startswith("\\") for name in [match.group(2)] + names):
            raise NetlistError(f"{path} line {number}: instance names are written without the escape backslash")
        insertions.append((number, int(match.group(1)), match.group(2), names))
    return insertions


def expected_order(base_chains, base_cells, insertions, netlist):
    """The base chains with the insertions, and the problems with the insertions."""
    expected = {index: chain.names() for index, chain in base_chains.items()}
    inserted = {}
    problems = []
    for number, index, anchor, names in insertions:
        where = f"insertion line {number}"
        if index not in expected:
            problems.append(f"{where}: the base netlist has no chain {index}")
            continue
        order = expected[index]
        if anchor == f"scan_in[{index}]":
            position = 0
        elif anchor in order:
            position = order.index(anchor) + 1
        else:
            chains = [other for other, names_on in expected.items() if anchor in names_on]
            found = f"it is on chain {chains[0]}" if chains else "it is on no chain"
            problems.append(f"{where}: {anchor} is not on chain {index} ({found})")
            continue
        good = []
        for name in names:
            if name in base_cells:
                problems.append(f"{where}: {name} is in the base netlist already")
            elif name in inserted or name in good:
                problems.append(f"{where}: {name} is inserted twice")
            elif name not in netlist.cells or netlist.cells[name].kind != "flop":
                problems.append(f"{where}: {name} is no scan flop of {netlist.path}")
            else:
                good.append(name)
        order[position:position] = good
        for name in good:
            inserted[name] = (index, anchor)
    return expected, inserted, problems


def compare(found, expected):
    if found == expected:
        return None
    position = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
    here = found[position] if position < len(found) else "the chain's end"
    wanted = expected[position] if position < len(expected) else "the chain's end"
    missing = len(set(expected) - set(found))
    extra = len(set(found) - set(expected))
    return (f"element {position + 1} is {here} where {wanted} is expected "
            f"({len(found)} elements, {len(expected)} expected, {missing} missing, {extra} not expected)")


# Report
def write_chains(folder, chains, expected):
    os.makedirs(folder, exist_ok=True)
    for index, chain in chains.items():
        with open(os.path.join(folder, f"chain_{index}.txt"), "w") as order_file:
            order_file.writelines(name + "\n" for name in chain.names())
        with open(os.path.join(folder, f"chain_{index}_path.txt"), "w") as path_file:
            path_file.writelines(f"{cell.kind} {cell.name} {cell.type}\n" for cell in chain.path)
    for index, names in (expected or {}).items():
        with open(os.path.join(folder, f"expected_{index}.txt"), "w") as order_file:
            order_file.writelines(name + "\n" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a flat netlist from scan_in[N] to "
                                     "scan_out[N] and compares its order with a base netlist's.",
                                     epilog="Exit status: 0 PASS, 1 FAIL, 2 the check could not run.")
    parser.add_argument("netlist")
    parser.add_argument("--expect-from", metavar="BASE_NETLIST", help="netlist whose chain order is expected")
    parser.add_argument("--insert", metavar="FILE",
                        help="insertions into the base order, one line 'chain N after INSTANCE insert INSTANCE ...' each")
    parser.add_argument("--out", metavar="DIR", help="folder for the order of each chain")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL",
                        help="cell type of a partition, entered at scan_in and left at scan_out (matcher is known)")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL",
                        help="cell type of a macro outside the chains (the SRAM is known)")
    args = parser.parse_args()
    if args.insert and not args.expect_from:
        parser.error("--insert needs --expect-from")
    partitions = PARTITIONS | set(args.partition)
    macros = MACROS | set(args.macro)

    try:
        netlist = Netlist(args.netlist, partitions, macros)
        chains, problems = trace(netlist)
        expected = None
        if args.expect_from:
            base = Netlist(args.expect_from, partitions, macros)
            base_chains, base_problems = trace(base)
            base_problems += [f"chain {chain.index}: {'; '.join(chain.problems)}"
                              for chain in base_chains.values() if not chain.complete]
            if base_problems:
                raise NetlistError(f"the chains of the base netlist {args.expect_from} do not trace: "
                                   + "; ".join(base_problems))
            insertions = read_insertions(args.insert) if args.insert else []
    except NetlistError as error:
        print(f"FAIL scan order: could not run: {error}")
        print("scan order: FAIL")
        return 2

    inserted = {}
    if args.expect_from:
        expected, inserted, insert_problems = expected_order(base_chains, base.cells, insertions, netlist)
        problems += insert_problems
        for index in sorted(set(expected) - set(chains)):
            problems.append(f"chain {index} of the base netlist is not in {args.netlist}")
        for cell in netlist.flops():
            if cell.name not in base.cells and cell.name not in inserted:
                problems.append(f"scan flop {cell.name} is not in the base netlist and in no insertion")
        missing = [cell.name for cell in base.flops() if cell.name not in netlist.cells]
        if missing:
            problems.append(f"{len(missing)} scan flops of the base netlist are missing, such as {missing[0]}")

    failures = 0
    for index, chain in chains.items():
        chain_problems = list(chain.problems)
        if chain.past_fork:
            chain_problems.append(f"{chain.past_fork} flops lie past the fork")
        if expected is not None and index not in expected:
            chain_problems.append("the base netlist has no such chain")
        elif chain.complete and expected is not None:
            difference = compare(chain.names(), expected[index])
            if difference:
                chain_problems.append(f"order differs from the expected: {difference}")
        if chain_problems:
            failures += 1
            print(f"FAIL chain {index}: {'; '.join(chain_problems)}")
            continue
        text = f"PASS chain {index}: {chain.counts()} from scan_in[{index}] to scan_out[{index}]"
        if expected is not None:
            here = [name for name in chain.names() if name in inserted]
            text += ", order as expected"
            if here:
                text += f" with {len(here)} inserted"
        print(text)
    for problem in problems:
        failures += 1
        print(f"FAIL {problem}")

    if args.out:
        write_chains(args.out, chains, expected)
    flops = sum(len(chain.elements) for chain in chains.values())
    if failures:
        print(f"scan order: FAIL, {failures} failed")
        return 1
    print(f"scan order: PASS, {len(chains)} chains, {flops} scan elements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
