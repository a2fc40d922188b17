#!/usr/bin/env python3
"""Scan chain trace, cell models and shift check for scripts/scan_sim.sh."""
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

FLOP_DELAY_NS = 0.1
PERIOD_NS = 10


def die(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    sys.exit(2)


# Liberty expressions

class Expr:
    def __init__(self, op, args=(), name=None):
        self.op = op
        self.args = list(args)
        self.name = name

    def names(self):
        if self.op == "var":
            return {self.name}
        found = set()
        for arg in self.args:
            found |= arg.names()
        return found

    def eval(self, values):
        if self.op == "var":
            return values[self.name]
        if self.op == "const":
            return self.name
        results = [arg.eval(values) for arg in self.args]
        if self.op == "not":
            return 1 - results[0]
        if self.op == "and":
            return int(all(results))
        if self.op == "or":
            return int(any(results))
        if self.op == "xor":
            return results[0] ^ results[1]
        raise ValueError(self.op)

    def eval_unknown(self, values):
        """0, 1 or 'x', with x only where the known inputs leave it open."""
        open_names = [name for name in sorted(self.names()) if values[name] == "x"]
        results = set()
        for combination in range(1 << len(open_names)):
            filled = dict(values)
            filled.update({name: (combination >> bit) & 1 for bit, name in enumerate(open_names)})
            results.add(self.eval(filled))
        return results.pop() if len(results) == 1 else "x"

    def verilog(self, rename=None):
        if self.op == "var":
            return rename.get(self.name, self.name) if rename else self.name
        if self.op == "const":
            return f"1'b{self.name}"
        parts = [arg.verilog(rename) for arg in self.args]
        if self.op == "not":
            return f"~{parts[0]}"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[self.op]
        return "(" + joiner.join(parts) + ")"


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        terms = [and_expr()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expr())
        return terms[0] if len(terms) == 1 else Expr("or", terms)

    def and_expr():
        terms = [xor_expr()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in (")", "+", "|"):
                break
            terms.append(xor_expr())
        return terms[0] if len(terms) == 1 else Expr("and", terms)

    def xor_expr():
        left = unary()
        while peek() == "^":
            take()
            left = Expr("xor", [left, unary()])
        return left

    def unary():
        if peek() == "!":
            take()
            return Expr("not", [unary()])
        node = primary()
        while peek() == "'":
            take()
            node = Expr("not", [node])
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced parenthesis in {text!r}")
            return node
        if token in ("0", "1"):
            return Expr("const", name=int(token))
        if token and re.match(r"[A-Za-z_]", token):
            return Expr("var", name=token)
        raise ValueError(f"cannot parse {text!r}")

    node = or_expr()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return node


# Liberty groups

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+!\[\]&|*^\']+|[(){};,:]')
CONTINUATION = re.compile(r"\\[ \t\r]*\n")
TABLE = re.compile(r"\b(values|index_\d|curve_x|curve_y|points)\s*\([^()]*\)\s*;")


def parse_group(text):
    tokens = LIBERTY_TOKEN.findall(TABLE.sub("", CONTINUATION.sub(" ", text)))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                # one value, and the semicolon is optional at a line end
                group.attrs[name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(group_body(Group(name, args)))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    group.attrs[name] = args
            elif tokens[position] == ";":
                position += 1
            else:
                raise ValueError(f"Liberty: unexpected {tokens[position]!r} after {name!r}")
        return group

    if tokens[:1] != ["cell"] and tokens[:1] != ["type"]:
        raise ValueError("Liberty: a cell or type group was expected")
    position = 0
    root = Group("root", [])
    group_body(root)
    return root.groups[0]


def block_at(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise ValueError("Liberty: unterminated group")


def read_liberty(paths, wanted):
    cells = {}
    bus_types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*type\s*\(\s*(\w+)\s*\)", text, re.M):
            group = parse_group(block_at(text, match.start(0) + match.group(0).index("type")))
            bus_types[match.group(1)] = group
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = (parse_group(block_at(text, match.start(0) + match.group(0).index("cell"))), path)
    return cells, bus_types


class Cell:
    """Pins and behaviour of one Liberty cell."""

    def __init__(self, name, group, bus_types):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = None
        self.state = None
        self.clock = None
        self.next_state = None
        self.gate_function = None
        for pin in group.find("pin"):
            self.add_pin(pin.args[0], pin, None)
        for bus in group.find("bus"):
            bus_type = bus_types.get(bus.attrs.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"{name}: bus {bus.args[0]} has no type")
            self.add_pin(bus.args[0], bus, (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])))
        ffs = group.find("ff")
        latches = group.find("latch")
        tables = group.find("statetable")
        if ffs:
            self.setup_ff(ffs)
        elif latches:
            self.setup_latch(latches)
        elif tables:
            self.setup_clock_gate(group, tables)
        elif group.find("memory"):
            self.kind = "macro"
        elif not [pin for pin, (direction, _) in self.pins.items() if direction == "output"]:
            self.kind = "empty"
        else:
            for pin, (direction, _) in self.pins.items():
                if direction == "output" and pin not in self.functions:
                    raise ValueError(f"{name}: output {pin} has no function")
            self.kind = "comb"

    def add_pin(self, pin_name, group, bits):
        direction = group.attrs.get("direction")
        if direction == "internal":
            return
        if direction not in ("input", "output"):
            raise ValueError(f"{self.name}: pin {pin_name} is {direction}")
        self.pins[pin_name] = (direction, bits)
        function = group.attrs.get("function") or group.attrs.get("state_function")
        if function and direction == "output":
            self.functions[pin_name] = parse_function(function)

    def setup_ff(self, ffs):
        if len(ffs) != 1:
            raise ValueError(f"{self.name}: {len(ffs)} ff groups")
        ff = ffs[0]
        for unsupported in ("clear", "preset", "clear_preset_var1", "next_state_type"):
            if unsupported in ff.attrs:
                raise ValueError(f"{self.name}: ff with {unsupported} is not modelled")
        self.kind = "ff"
        self.state = ff.args
        self.clock = parse_function(ff.attrs["clocked_on"])
        self.next_state = parse_function(ff.attrs["next_state"])
        self.check_edge(self.clock)
        if self.next_state.names() & set(self.state):
            raise ValueError(f"{self.name}: next state reads the state")

    def setup_latch(self, latches):
        if len(latches) != 1:
            raise ValueError(f"{self.name}: {len(latches)} latch groups")
        latch = latches[0]
        for unsupported in ("clear", "preset"):
            if unsupported in latch.attrs:
                raise ValueError(f"{self.name}: latch with {unsupported} is not modelled")
        self.kind = "latch"
        self.state = latch.args
        self.clock = parse_function(latch.attrs["enable"])
        self.next_state = parse_function(latch.attrs["data_in"])
        self.check_edge(self.clock)

    def check_edge(self, clock):
        if not (clock.op == "var" or (clock.op == "not" and clock.args[0].op == "var")):
            raise ValueError(f"{self.name}: clock {clock.verilog()} is not a single pin")

    def setup_clock_gate(self, group, tables):
        # The kit's ICGs are latch_posedge_precontrol, so the table must read as
        # a latch open while CLK is low that takes ENA | SE. Anything else stops.
        if group.attrs.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise ValueError(f"{self.name}: statetable outside a posedge clock gate")
        inputs = tables[0].args[0].split()
        if sorted(inputs) != ["CLK", "ENA", "SE"]:
            raise ValueError(f"{self.name}: statetable inputs {inputs}")
        rows = [row.strip() for row in tables[0].attrs["table"].replace("\\", "").split(",")]
        for combination in range(8):
            values = {name: (combination >> bit) & 1 for bit, name in enumerate(inputs)}
            outputs = set()
            for row in rows:
                levels, _, result = [part.split() for part in row.split(":")]
                if all(level == "-" or (level == "H") == bool(values[name]) for level, name in zip(levels, inputs)):
                    outputs.add(result[0])
            expected = "N" if values["CLK"] else ("H" if values["ENA"] or values["SE"] else "L")
            if outputs != {expected}:
                raise ValueError(f"{self.name}: statetable row {values} gives {outputs}, not {expected}")
        self.kind = "icg"
        self.state = [tables[0].args[1].strip()]
        gate = [pin for pin in self.functions if pin != "IQ"]
        if len(gate) != 1:
            raise ValueError(f"{self.name}: clock gate with outputs {gate}")
        self.gate_function = self.functions[gate[0]]

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def output_value(self, pin, state):
        values = {self.state[0]: state}
        if len(self.state) > 1:
            values[self.state[1]] = 1 - state
        return self.functions[pin].eval(values)

    def pass_through(self):
        """+1 for a buffer, -1 for an inverter, else None."""
        if self.kind != "comb" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions[self.outputs()[0]]
        if function.names() != {source}:
            return None
        table = [function.eval({source: value}) for value in (0, 1)]
        return {(0, 1): 1, (1, 0): -1}.get(tuple(table))

    def scan_inversion(self, pin):
        """Inversion from SI to an output in shift, or None if SI does not reach it."""
        if self.kind != "ff" or "SI" not in self.pins or "SE" not in self.pins or pin not in self.functions:
            return None
        others = sorted(self.next_state.names() - {"SI", "SE"})
        seen = set()
        for shifted in (0, 1):
            for combination in range(1 << len(others)):
                values = {name: (combination >> bit) & 1 for bit, name in enumerate(others)}
                values.update(SI=shifted, SE=1)
                state = self.next_state.eval(values)
                seen.add(self.output_value(pin, state) ^ shifted)
        return seen.pop() if len(seen) == 1 else None

    def model(self):
        ports = list(self.pins)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for pin, (direction, bits) in self.pins.items():
            width = f"[{bits[0]}:{bits[1]}] " if bits else ""
            lines.append(f"  {direction} {width}{pin};")
        if self.kind == "comb":
            for pin in self.outputs():
                lines.append(f"  assign {pin} = {self.functions[pin].verilog()};")
        elif self.kind == "macro":
            # no function to model, and nothing in shift reads it
            for pin in self.outputs():
                lines.append(f"  assign {pin} = 'x;")
        elif self.kind in ("ff", "latch"):
            lines += self.sequential_model()
        elif self.kind == "icg":
            state = self.state[0]
            lines += [
                f"  reg {state};",
                "",
                f"  always @(CLK or ENA or SE)",
                f"    if (CLK === 1'b0)",
                f"      {state} = ENA | SE;",
                f"    else if (CLK !== 1'b1 && {state} !== (ENA | SE))",
                f"      {state} = 1'bx;",
                "",
                f"  assign {self.outputs()[0]} = {self.gate_function.verilog()};",
            ]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def sequential_model(self):
        state = self.state[0]
        clock = self.clock.args[0].name if self.clock.op == "not" else self.clock.name
        used = set()
        for pin in self.outputs():
            used |= self.functions[pin].names()
        if self.kind == "ff":
            # The primitive drives an output directly where that is the state.
            data = sorted(self.next_state.names())
            direct = [pin for pin in self.outputs()
                      if self.functions[pin].op == "var" and self.functions[pin].name == state]
            target = direct[0] if direct else state
            lines = [] if direct else [f"  wire {state};"]
            if len(self.state) > 1 and self.state[1] in used:
                lines.append(f"  wire {self.state[1]} = ~{target};")
            lines.append(f"  {self.primitive_name()} #{FLOP_DELAY_NS} state_flop ({target}, {clock}, {', '.join(data)});")
            for pin in self.outputs():
                if pin != target:
                    lines.append(f"  assign {pin} = {self.functions[pin].verilog({state: target})};")
            return lines

        # latch, open while its enable is active
        active = "1'b0" if self.clock.op == "not" else "1'b1"
        idle = "1'b1" if self.clock.op == "not" else "1'b0"
        lines = [f"  reg {state};"]
        if len(self.state) > 1 and self.state[1] in used:
            lines.append(f"  wire {self.state[1]} = ~{state};")
        lines += [
            f"  wire next_state = {self.next_state.verilog()};",
            "",
            f"  always @({clock} or next_state)",
            f"    if ({clock} === {active})",
            f"      {state} <= #{FLOP_DELAY_NS} next_state;",
            f"    else if ({clock} !== {idle} && {state} !== next_state)",
            f"      {state} <= #{FLOP_DELAY_NS} 1'bx;",
            "",
        ]
        for pin in self.outputs():
            lines.append(f"  assign {pin} = {self.functions[pin].verilog()};")
        return lines

    def primitive_name(self):
        return f"{self.name}_state"

    def primitive(self):
        """An edge-triggered UDP for the flop's state, X where the edge or the
        data leave it open. vvp ran the partition in half the time this way."""
        data = sorted(self.next_state.names())
        state = self.state[0]
        clock = self.clock.args[0].name if self.clock.op == "not" else self.clock.name
        active, idle = ("0", "1") if self.clock.op == "not" else ("1", "0")
        lines = [f"primitive {self.primitive_name()} ({state}, {clock}, {', '.join(data)});",
                 f"  output {state};", f"  reg {state};", f"  input {clock};"]
        lines += [f"  input {name};" for name in data]
        lines.append("  table")
        for combination in range(3 ** len(data)):
            values = ["01x"[(combination // 3 ** position) % 3] for position in range(len(data))]
            known = {name: (int(value) if value != "x" else "x") for name, value in zip(data, values)}
            result = self.next_state.eval_unknown(known)
            for edge in (f"({idle}{active})", f"(x{active})"):
                lines.append(f"    {edge} {' '.join(values)} : ? : {result};")
        lines.append(f"    ({idle}x) {' '.join('?' for _ in data)} : ? : x;")
        lines.append(f"    ({active}x) {' '.join('?' for _ in data)} : ? : x;")
        lines.append(f"    (?{idle}) {' '.join('?' for _ in data)} : ? : -;")
        for position in range(len(data)):
            row = ["?"] * len(data)
            row[position] = "*"
            lines.append(f"    ? {' '.join(row)} : ? : -;")
        lines.append("  endtable")
        lines.append("endprimitive")
        return "\n".join(lines) + "\n"


class EmptyCell(Cell):
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "empty"


# structural Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.wires = {}
        self.text = None
        self.path = None


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        token = escaped or word or number or other
        if token:
            tokens.append((token, match.start(), match.end()))
    return tokens


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    separator = " " if name.startswith("\\") else ""
    return [f"{name}{separator}[{index}]" for index in range(msb, lsb + step, step)]


def identifier(name):
    """A name or bit as Verilog text; escaped names end in a space."""
    if name.startswith("\\") and " [" not in name:
        return name + " "
    return name


def connection(bits):
    if len(bits) == 1:
        return identifier(bits[0])
    return "{" + ", ".join(identifier(bit) for bit in bits) + "}"


def parse_verilog(path):
    text = Path(path).read_text()
    tokens = tokenize(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][0] != value:
            raise ValueError(f"{path}: expected {value!r} at offset {tokens[position][1]}, found {tokens[position][0]!r}")
        position += 1

    def range_here():
        nonlocal position
        if tokens[position][0] != "[":
            return None
        msb = int(tokens[position + 1][0])
        if tokens[position + 2][0] == ":":
            lsb = int(tokens[position + 3][0])
            position += 5
        else:
            lsb = msb
            position += 3
        return (msb, lsb)

    def expression(module, wires):
        nonlocal position
        token = tokens[position][0]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module, wires)
                if tokens[position][0] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            size, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join("xxxx" if digit in "xX" else format(int(digit, 16), "04b") for digit in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(int(size), "0")[-int(size):]
            return [f"1'b{bit}" for bit in binary]
        position += 1
        name = token
        selected = range_here()
        if selected is None:
            return bits_of(name, wires.get(name))
        return bits_of(name, selected)

    while position < len(tokens):
        token = tokens[position][0]
        if token != "module":
            raise ValueError(f"{path}: unexpected {token!r} outside a module")
        position += 1
        module = Module(tokens[position][0])
        position += 1
        expect("(")
        while tokens[position][0] != ")":
            if tokens[position][0] != ",":
                module.ports.append(tokens[position][0])
            position += 1
        position += 1
        expect(";")
        wires = {}
        while tokens[position][0] != "endmodule":
            token = tokens[position][0]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = range_here()
                while tokens[position][0] != ";":
                    name = tokens[position][0]
                    if name != ",":
                        wires[name] = width
                        if token != "wire":
                            module.directions[name] = token
                            module.widths[name] = width
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression(module, wires)
                expect("=")
                right = expression(module, wires)
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(token, tokens[position + 1][0])
                position += 2
                expect("(")
                while tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][0]
                    position += 1
                    expect("(")
                    span_start = tokens[position][1]
                    if tokens[position][0] == ")":
                        bits = []
                    else:
                        bits = expression(module, wires)
                    instance.spans[pin] = (span_start, tokens[position][1])
                    instance.pins[pin] = bits
                    expect(")")
                position += 1
                expect(";")
                module.instances.append(instance)
        position += 1
        module.wires = wires
        module.text = text
        modules[module.name] = module
    return modules


# chain trace

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.port_traces = {}
        self.flop_counts = {}

    def pin_bits(self, instance):
        """Pin bit names of an instance, in the order its connection lists them."""
        if instance.cell in self.modules:
            module = self.modules[instance.cell]
            widths = module.widths
            directions = module.directions
        else:
            cell = self.cells[instance.cell]
            widths = {pin: bits for pin, (_, bits) in cell.pins.items()}
            directions = {pin: direction for pin, (direction, _) in cell.pins.items()}
        mapping = {}
        for pin, nets in instance.pins.items():
            if pin not in directions:
                raise ValueError(f"{instance.name} ({instance.cell}) has no pin {pin}")
            pin_bits = bits_of(pin, widths[pin])
            if nets and len(nets) != len(pin_bits):
                raise ValueError(f"{instance.name}.{pin}: {len(nets)} bits on a {len(pin_bits)}-bit pin")
            for pin_bit, net in zip(pin_bits, nets):
                mapping[pin_bit] = (directions[pin], net)
        return mapping

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        connections = {}

        def add(net, source):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise ValueError(f"{module_name}: net {net} has two drivers, {drivers[net]} and {source}")
            drivers[net] = source

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in bits_of(port, module.widths[port]):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for instance in module.instances:
            mapping = self.pin_bits(instance)
            connections[instance.name] = mapping
            for pin_bit, (direction, net) in mapping.items():
                if direction == "output":
                    add(net, ("pin", instance, pin_bit))
        self.drivers[module_name] = (drivers, connections)
        return self.drivers[module_name]

    def followed(self, instance):
        """Input pins whose values a shift depends on, or None for all of them."""
        if instance.cell in self.modules:
            return None
        cell = self.cells[instance.cell]
        if cell.kind in ("macro", "empty"):
            return set()
        if cell.kind == "ff" and "SI" in cell.pins and "SE" in cell.pins:
            return cell.clock.names() | {"SE", "SI"}
        return None

    def cone(self, module_name):
        """Instances and assigns in the fan-in of every clock, scan enable and
        scan data pin, of every other sequential input and of the outputs."""
        drivers, connections = self.driver_map(module_name)
        module = self.modules[module_name]
        kept = set()
        assigns = set()
        work = []

        def inputs(instance):
            followed = self.followed(instance)
            return [net for pin_bit, (direction, net) in connections[instance.name].items()
                    if direction == "input" and (followed is None or pin_bit.split("[")[0] in followed)]

        for port, direction in module.directions.items():
            if direction == "output":
                work += bits_of(port, module.widths[port])
        for instance in module.instances:
            sequential = instance.cell in self.modules or self.cells[instance.cell].kind in ("ff", "latch", "icg")
            if sequential:
                kept.add(instance.name)
                work += inputs(instance)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            source = drivers.get(net)
            if source is None or source[0] == "port":
                continue
            if source[0] == "assign":
                assigns.add(net)
                work.append(source[1])
                continue
            instance = source[1]
            if instance.name not in kept:
                kept.add(instance.name)
                work += inputs(instance)
        return kept, assigns

    def reduced_text(self, module_name):
        """The module with only its cone, scan flops' data pins left open."""
        module = self.modules[module_name]
        kept, assigns = self.cone(module_name)
        lines = [f"module {module.name} ({', '.join(identifier(port) for port in module.ports)});"]
        for name, width in module.wires.items():
            declaration = module.directions.get(name, "wire")
            span = f"[{width[0]}:{width[1]}] " if width else ""
            lines.append(f"  {declaration} {span}{identifier(name)};")
        for left, right in module.assigns:
            if left in assigns:
                lines.append(f"  assign {identifier(left)} = {identifier(right)};")
        for instance in module.instances:
            if instance.name not in kept:
                continue
            followed = self.followed(instance)
            pins = []
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if followed is not None and instance.cell not in self.modules:
                    direction = self.cells[instance.cell].pins[pin][0]
                    if direction == "input" and pin not in followed:
                        continue
                pins.append(f".{pin}({connection(bits)})")
            lines.append(f"  {instance.cell} {identifier(instance.name)} ({', '.join(pins)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n", len(kept), len(module.instances)

    def flops(self, module_name):
        if module_name not in self.flop_counts:
            count = 0
            for instance in self.modules[module_name].instances:
                if instance.cell in self.modules:
                    count += self.flops(instance.cell)
                elif self.cells[instance.cell].kind in ("ff", "latch"):
                    count += 1
            self.flop_counts[module_name] = count
        return self.flop_counts[module_name]

    def trace(self, module_name, net, path=""):
        """Walk back from a net to an input port bit.

        Returns (port bit, flops in order from the input, inversions) or
        raises TraceError where the walk stops.
        """
        drivers, connections = self.driver_map(module_name)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop at net {path}{net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise TraceError(f"tied to {net} at {path or 'the top'}")
            source = drivers.get(net)
            if source is None:
                raise TraceError(f"net {path}{net} has no driver")
            if source[0] == "port":
                flops.reverse()
                return source[1], flops, inversions
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin_bit = source
            mapping = connections[instance.name]
            if instance.cell in self.modules:
                key = (instance.cell, pin_bit)
                if key not in self.port_traces:
                    try:
                        self.port_traces[key] = self.trace(instance.cell, pin_bit)
                    except TraceError as error:
                        self.port_traces[key] = error
                result = self.port_traces[key]
                if isinstance(result, TraceError):
                    raise TraceError(f"inside {path}{instance.name}: {result}")
                port_bit, inner, inner_inversions = result
                flops += [f"{path}{instance.name}/{name}" for name in reversed(inner)]
                inversions += inner_inversions
                if port_bit not in mapping:
                    raise TraceError(f"{path}{instance.name}.{port_bit} is not connected")
                net = mapping[port_bit][1]
                continue
            cell = self.cells[instance.cell]
            through = cell.pass_through()
            if through is not None:
                inversions += through < 0
                net = mapping.get(cell.inputs()[0], (None, None))[1]
                if net is None:
                    raise TraceError(f"{path}{instance.name} ({instance.cell}) has no input")
                continue
            inversion = cell.scan_inversion(pin_bit)
            if inversion is not None:
                flops.append(f"{path}{instance.name}")
                inversions += inversion
                if "SI" not in mapping:
                    raise TraceError(f"{path}{instance.name}.SI is not connected")
                net = mapping["SI"][1]
                continue
            raise TraceError(f"stops at {path}{instance.name} ({instance.cell}) pin {pin_bit}")


class TraceError(Exception):
    pass


# failing inputs

def broken_text(design, top, chains, kind, chain_index):
    """The netlist text with one chain link broken, and what was broken."""
    chain = next((chain for chain in chains if chain["index"] == chain_index and chain["length"]), None)
    if chain is None:
        die(f"--break: chain {chain_index} was not traced")
    victim = chain["flops"][len(chain["flops"]) // 2]
    path, _, name = victim.rpartition("/")
    module = design.modules[top]
    for step in path.split("/") if path else []:
        module = design.modules[next(instance.cell for instance in module.instances if instance.name == step)]
    instance = next(instance for instance in module.instances if instance.name == name)
    pin, replacement = {"link": ("SI", ""), "enable": ("SE", "1'b0")}[kind]
    start, end = instance.spans[pin]
    text = module.text
    return module.path, text[:start] + replacement + text[end:], f"{victim}.{pin} set to ({replacement})"


# harness

def harness(top_module, clocks, ties, chains, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_sim_tb;", "", "  logic scan_clock = 1'b0;"]
    width = top_module.widths["scan_in"]
    out_width = top_module.widths["scan_out"]
    lines.append(f"  logic [{width[0]}:{width[1]}] scan_in = '0;")
    lines.append(f"  wire [{out_width[0]}:{out_width[1]}] scan_out;")
    lines.append("  integer shift;")
    lines.append("")
    connections = []
    for port in top_module.ports:
        direction = top_module.directions[port]
        if port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(scan_clock)")
        elif port in ties:
            connections.append(f".{port}({ties[port]})")
        else:
            connections.append(f".{port}('x)")
    lines.append("  // functional inputs stay unknown")
    lines.append(f"  {top_module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2} scan_clock = ~scan_clock;")
    lines.append("")
    lines.append("  // one pattern bit a chain on each falling edge, outputs sampled just before")
    for chain in chains:
        if chain["length"]:
            bits = patterns[chain["index"]]
            lines.append(f"  logic [{cycles - 1}:0] pattern_{chain['index']} = {cycles}'b{bits[::-1]};")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    for (shift = 0; shift <= " + str(cycles) + "; shift = shift + 1) begin")
    lines.append("      if (shift > 0)")
    lines.append("        @(negedge scan_clock);")
    lines.append('      $display("SHIFT %0d %b", shift, scan_out);')
    lines.append(f"      if (shift < {cycles}) begin")
    for chain in chains:
        if chain["length"]:
            lines.append(f"        scan_in[{chain['index']}] = pattern_{chain['index']}[shift];")
    lines.append("      end")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# commands

def read_netlists(paths):
    modules = {}
    for path, source in paths:
        for name, module in parse_verilog(source).items():
            module.path = path
            modules[name] = module
    return modules


def trace_chains(design, top):
    chains = []
    for out_bit in bits_of("scan_out", design.modules[top].widths["scan_out"]):
        index = int(out_bit[len("scan_out["):-1])
        chain = {"index": index, "length": 0, "inversion": 0, "flops": [], "error": None}
        try:
            port_bit, flops, inversions = design.trace(top, out_bit)
            if port_bit != f"scan_in[{index}]":
                raise TraceError(f"starts at {port_bit}, not scan_in[{index}]")
            if not flops:
                raise TraceError("holds no flop")
            chain.update(length=len(flops), inversion=inversions % 2, flops=flops)
        except TraceError as error:
            chain["error"] = str(error)
        chains.append(chain)
    return sorted(chains, key=lambda chain: chain["index"])


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = read_netlists([(path, path) for path in args.netlist])
    if args.top not in modules:
        die(f"module {args.top} is in none of the netlists")
    top = modules[args.top]
    for port in ("scan_in", "scan_out"):
        if top.widths.get(port) is None or top.widths[port][1] != 0:
            die(f"{args.top} has no bus port {port}[N:0]")

    # cell models
    wanted = set()
    for module in modules.values():
        wanted |= {instance.cell for instance in module.instances if instance.cell not in modules}
    groups, bus_types = read_liberty(args.liberty, wanted)
    # Cells without Liberty (taps, fillers) may only stand unconnected.
    physical = set(wanted - set(groups))
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in physical and any(instance.pins.values()):
                die(f"no Liberty for {instance.cell}, which {instance.name} connects")
    cells = {name: EmptyCell(name) for name in physical}
    for name, (group, path) in sorted(groups.items()):
        try:
            cells[name] = Cell(name, group, bus_types)
        except ValueError as error:
            die(f"{path}: {error}")
    with open(out / "cells.v", "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            if cells[name].kind == "ff":
                handle.write(cells[name].primitive())
            handle.write(cells[name].model())

    # chains
    design = Design(modules, cells)
    chains = trace_chains(design, args.top)
    sources = [(path, path) for path in args.netlist]
    broken = None
    if args.break_kind:
        path, text, broken = broken_text(design, args.top, chains, args.break_kind, args.break_chain)
        (out / "broken.v").write_text(text)
        sources = [(name, str(out / "broken.v") if name == path else source) for name, source in sources]
        design = Design(read_netlists(sources), cells)
        chains = trace_chains(design, args.top)
    chained = sum(chain["length"] for chain in chains)
    distinct = len({flop for chain in chains for flop in chain["flops"]})
    total = design.flops(args.top)

    # Only the fan-in of clocks, scan enables and scan data is simulated, and
    # scan flops' D pins are left open (unknown), which can only add X.
    if not args.full:
        netlist_sources = []
        kept_total = 0
        all_total = 0
        for number, (name, source) in enumerate(sources):
            texts = []
            for module_name, module in design.modules.items():
                if module.path == name:
                    text, kept, count = design.reduced_text(module_name)
                    texts.append(text)
                    kept_total += kept
                    all_total += count
            target = out / f"reduced_{number}.v"
            target.write_text("".join(texts))
            netlist_sources.append((name, str(target)))
        sources = netlist_sources
        print(f"simulated {kept_total} of {all_total} instances, the fan-in of clocks, scan enables and scan data")

    # harness
    longest = max([chain["length"] for chain in chains] + [1])
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    patterns = {chain["index"]: "".join(generator.choice("01") for _ in range(cycles)) for chain in chains}
    ties = dict(tie.split("=", 1) for tie in args.tie)
    for port in list(ties) + args.clock:
        if top.directions.get(port) != "input":
            die(f"{args.top} has no input {port}")
    (out / "scan_sim_tb.sv").write_text(harness(top, set(args.clock), ties, chains, cycles, patterns))
    files = [str(out / "cells.v")] + [source for _, source in sources] + [str(out / "scan_sim_tb.sv")]
    (out / "sources.f").write_text("+timescale+1ns/1ps\n" + "\n".join(files) + "\n")
    summary = {
        "top": args.top,
        "cycles": cycles,
        "flops": total,
        "chained": chained,
        "distinct": distinct,
        "broken": broken,
        "expect": args.expect,
        "chains": [dict(chain, pattern=patterns[chain["index"]]) for chain in chains],
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    kinds = {}
    for cell in cells.values():
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    print(f"{args.top}: {total} flops, {len(chains)} chains, {chained} flops on them")
    print("cell models: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for name in sorted(name for name, cell in cells.items() if cell.kind == "macro"):
        print(f"{name}: outputs modelled as unknown")
    if broken:
        print(f"failing input: {broken}")


def check(args):
    out = Path(args.out)
    summary = json.loads((out / "chains.json").read_text())
    samples = {}
    finished = False
    for line in (out / "sim.log").read_text().splitlines():
        parts = line.split()
        if parts[:2] == ["SHIFT", "DONE"]:
            finished = True
        elif parts[:1] == ["SHIFT"] and len(parts) == 3:
            samples[int(parts[1])] = parts[2]
    failures = 0
    if not finished or len(samples) != summary["cycles"] + 1:
        print(f"FAIL simulation ended after {len(samples)} of {summary['cycles'] + 1} samples")
        failures += 1
    expected_lengths = [int(value) for value in summary["expect"].split(",")] if summary["expect"] else None

    print(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'first known':>11}  {'mismatch':>8}  {'unknown':>7}  result")
    for chain in summary["chains"]:
        index = chain["index"]
        length = chain["length"]
        if chain["error"]:
            print(f"{index:>5}  {'-':>6}  {'-':>7}  {'-':>11}  {'-':>8}  {'-':>7}  FAIL cannot trace: {chain['error']}")
            failures += 1
            continue
        width = len(samples.get(0, ""))
        column = lambda shift: samples[shift][width - 1 - index] if shift in samples else "?"
        pattern = chain["pattern"]
        mismatches = 0
        unknown = 0
        first_known = None
        notes = []
        for shift in range(summary["cycles"] + 1):
            value = column(shift)
            if value in "01" and first_known is None:
                first_known = shift
            if shift < length:
                continue
            if value not in "01":
                unknown += 1
            elif int(value) != int(pattern[shift - length]) ^ chain["inversion"]:
                mismatches += 1
        if first_known is None:
            notes.append("no known bit at all")
        elif first_known != length:
            notes.append(f"first known bit at shift {first_known}, not {length}")
        if summary["cycles"] + 1 - length < 64:
            notes.append("fewer than 64 bits compared")
        if expected_lengths is not None and (index >= len(expected_lengths) or expected_lengths[index] != length):
            notes.append("length differs from the flow's log")
        passed = mismatches == 0 and unknown == 0 and not notes
        failures += not passed
        result = "PASS" if passed else "FAIL " + "; ".join(notes)
        shown = "never" if first_known is None else str(first_known)
        print(f"{index:>5}  {length:>6}  {chain['inversion']:>7}  {shown:>11}  {mismatches:>8}  {unknown:>7}  {result}")

    if summary["distinct"] != summary["chained"]:
        print(f"FAIL {summary['chained'] - summary['distinct']} flops sit on more than one chain")
        failures += 1
    if summary["chained"] != summary["flops"]:
        print(f"FAIL {summary['flops'] - summary['chained']} of {summary['flops']} flops are on no chain")
        failures += 1
    else:
        print(f"all {summary['flops']} flops are on a chain")
    print("SCAN SIM " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--liberty", action="append", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--clock", action="append", default=[], help="input driven by the scan clock")
    setup.add_argument("--tie", action="append", default=[], help="PORT=VALUE, for example scan_en=1'b1")
    setup.add_argument("--margin", type=int, default=256, help="pattern bits beyond the longest chain")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--expect", help="lengths from the flow's log, chain 0 first")
    setup.add_argument("--break", dest="break_kind", choices=["link", "enable"])
    setup.add_argument("--break-chain", type=int, default=0)
    setup.add_argument("--full", action="store_true", help="simulate every cell, not only the scan fan-in")
    verdict = commands.add_parser("check")
    verdict.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        # status 1 is kept for failed chains
        import traceback
        traceback.print_exc()
        sys.exit(2)
