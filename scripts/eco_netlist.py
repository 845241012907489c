#!/usr/bin/env python3
# Netlist plan of a functional ECO

import argparse
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CONST0 = "$const0"
CONST1 = "$const1"
CONSTX = "$constx"
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Inputs that can be swapped without changing a cell's function, as groups of
# pin tuples. Tuples in one group can trade places, and so can pins in a tuple.
SYMMETRY = {
    "and2": [[("A",), ("B",)]], "and3": [[("A",), ("B",), ("C",)]],
    "and4": [[("A",), ("B",), ("C",), ("D",)]],
    "nand2": [[("A",), ("B",)]], "nand3": [[("A",), ("B",), ("C",)]],
    "nand4": [[("A",), ("B",), ("C",), ("D",)]],
    "or2": [[("A",), ("B",)]], "or3": [[("A",), ("B",), ("C",)]],
    "or4": [[("A",), ("B",), ("C",), ("D",)]],
    "nor2": [[("A",), ("B",)]], "nor3": [[("A",), ("B",), ("C",)]],
    "nor4": [[("A",), ("B",), ("C",), ("D",)]],
    "xor2": [[("A",), ("B",)]], "xnor2": [[("A",), ("B",)]],
    "nand3b": [[("B",), ("C",)]], "nor3b": [[("B",), ("C",)]],
    "a21o": [[("A1",), ("A2",)]], "a21oi": [[("A1",), ("A2",)]],
    "o21ai": [[("A1",), ("A2",)]],
    "a22oi": [[("A1", "A2"), ("B1", "B2")]],
    "a221oi": [[("A1", "A2"), ("B1", "B2")]],
}


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# Liberty pin directions

def read_liberty_pins(paths, functions=None):
    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus|test_cell|ff|latch|statetable|timing|internal_power)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                match = header.match(line)
                opened = line.count("{")
                closed = line.count("}")
                if match:
                    kind, name = match.groups()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, {})
                    opened -= 1
                elif "direction" in line and stack and stack[-1][0] in ("pin", "bus"):
                    owner = [entry for entry in stack if entry[0] in ("cell", "test_cell")]
                    if owner and owner[-1][0] == "cell" and len(stack) >= 2 and stack[-2][0] == "cell":
                        direction = line.split(":")[1].strip().rstrip(";").strip().strip("\"")
                        cell[stack[-1][1]] = direction
                elif functions is not None and re.match(r"\s*function\s*:", line) and stack and stack[-1][0] == "pin" \
                        and len(stack) >= 2 and stack[-2][0] == "cell":
                    text = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    functions.setdefault(stack[-2][1], {})[stack[-1][1]] = text
                for _ in range(opened):
                    stack.append(("", ""))
                for _ in range(closed):
                    if stack:
                        stack.pop()
    return cells


def load_library(paths):
    functions = {}
    return Library(read_liberty_pins(paths, functions), functions)


def default_liberty_paths(masters=()):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    paths = [os.path.join(root, STDCELL_LIB)]
    for master in sorted(set(masters)):
        if master.startswith("RM_IHPSG13"):
            paths.append(os.path.join(root, SRAM_LIB_DIR, f"{master}_typ_1p20V_25C.lib"))
    return paths


class Library:
    def __init__(self, cells, functions=None):
        self.cells = cells
        self.functions = functions or {}
        self.compiled = {}

    def evaluator(self, master, pin):
        entry = self.compiled.get((master, pin))
        if entry is None:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                fail(f"pin {pin} of {master} has no function in the Liberty file")
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            entry = (names, eval(f"lambda {', '.join(names)}: {body}"))
            self.compiled[(master, pin)] = entry
        return entry

    def direction(self, master, pin):
        pins = self.cells.get(master)
        if pins is None:
            fail(f"cell {master} is in no Liberty file")
        if pin in pins:
            return pins[pin]
        bus = pin.split("[")[0]
        if bus in pins:
            return pins[bus]
        fail(f"pin {pin} of {master} is in no Liberty file")

    def outputs(self, master):
        return [pin for pin, direction in self.cells.get(master, {}).items() if direction == "output"]


def cell_kind(master):
    if master.startswith("$buf"):
        return "buffer"
    if not master.startswith("sg13g2_"):
        return "state"
    base = function_of(master)
    if base.startswith(("buf", "dlygate")):
        return "buffer"
    if base in ("tiehi", "tielo"):
        return "tie"
    if base.startswith(("dfr", "sdf", "dl", "slgcp", "lgcp")):
        return "state"
    if base.startswith(("fill", "decap", "antenna", "sighold")):
        return "passive"
    return "logic"


def function_of(master):
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_\d+$", "", name)


def base_name(name):
    return SUFFIX.sub("", name.replace("\\", ""))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"unreadable Verilog near {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        fail(f"unreadable Verilog near {text[position:position + 60]!r}")
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(32))]
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    radix = {"b": 2, "h": 16, "o": 8, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if radix == 10:
        value = int(digits)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[radix]
    bits = []
    for digit in digits:
        if digit in "xz":
            bits.extend([CONSTX] * per_digit)
        else:
            value = int(digit, radix)
            bits.extend(CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(per_digit)))
    bits = [CONST0] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def add_instance(self, name, master, pins):
        if name in self.instances:
            fail(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def index(self, library):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None or net.startswith("$const"):
                    continue
                if master.startswith("$buf"):
                    direction = "output" if pin == "X" else "input"
                else:
                    direction = library.direction(master, pin)
                if direction == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers: {self.drivers[net]} and {(name, pin)}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        return self


def read_verilog(path, top=None):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    netlist = Netlist()
    widths = {}
    count = len(tokens)
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            fail(f"{path}: expected {value!r}, found {tokens[position][1]!r}")
        position += 1

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "number":
            position += 1
            return constant_bits(value)
        if kind != "name":
            fail(f"{path}: unexpected {value!r} in an expression")
        position += 1
        if position < count and tokens[position][1] == "[":
            position += 1
            high = int(tokens[position][1])
            position += 1
            low = high
            if tokens[position][1] == ":":
                low = int(tokens[position + 1][1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in widths:
            high, low = widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    assigns = 0
    while position < count:
        kind, value = tokens[position]
        if value == "module":
            name = tokens[position + 1][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
            if top and name != top:
                fail(f"{path}: module {name} is not {top}")
            continue
        if value == "endmodule":
            position += 1
            continue
        if value in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position][1] == "[":
                span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while True:
                name = tokens[position][1]
                position += 1
                if span:
                    widths[name] = span
                if value != "wire":
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        for bit in range(span[0], span[1] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = value
                    else:
                        netlist.ports[name] = value
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if value == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                right = ([CONST0] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                netlist.add_instance(f"$assign{assigns}", "$buf", {"A": source, "X": target})
                assigns += 1
            continue
        if kind == "name":
            master = value
            name = tokens[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = [] if tokens[position][1] == ")" else expression()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.add_instance(name, master, pins)
            continue
        fail(f"{path}: unexpected {value!r}")
    return netlist


# Structural keys

class Hasher:
    def __init__(self, library):
        self.library = library
        self.table = {}

    def intern(self, item):
        key = self.table.get(item)
        if key is None:
            key = self.table[item] = len(self.table)
        return key

    def keys(self, netlist, aliases=None):
        aliases = aliases or {}
        keys = {CONST0: self.intern(("const", 0)), CONST1: self.intern(("const", 1))}
        library = self.library

        def leaf(net):
            driver = netlist.drivers.get(net)
            if driver is None:
                if net == CONSTX:
                    return self.intern(("undriven", "x"))
                return self.intern(("undriven", net))
            name, pin = driver
            if name == "port":
                return self.intern(("port", pin))
            master, pins = netlist.instances[name]
            kind = cell_kind(master)
            if kind == "state":
                register = base_name(name)
                return self.intern(("state", aliases.get(register, register), pin))
            if kind == "tie":
                return self.intern(("const", 1 if function_of(master) == "tiehi" else 0))
            return None

        for start in list(netlist.drivers) + list(netlist.loads):
            if start in keys:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                key = leaf(net)
                if key is not None:
                    keys[net] = key
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                master, pins = netlist.instances[name]
                inputs = {}
                waiting = False
                for input_pin, input_net in pins.items():
                    if input_pin == pin or input_net is None:
                        continue
                    if library_direction(library, master, input_pin) != "input":
                        continue
                    if input_net in keys:
                        inputs[input_pin] = keys[input_net]
                    else:
                        if input_net in stack:
                            fail(f"combinational loop through {name}")
                        stack.append(input_net)
                        waiting = True
                if waiting:
                    continue
                stack.pop()
                if cell_kind(master) == "buffer":
                    keys[net] = inputs["A"]
                    continue
                keys[net] = self.intern(canonical(function_of(master), pin, inputs))
        return keys


class Simulator:
    """Random patterns on the shared leaves, so equal words flag candidate equal nets."""

    def __init__(self, library, width=4096, seed=12, patterns=()):
        self.library = library
        self.width = width
        self.patterns = list(patterns)
        self.mask = (1 << (width + len(self.patterns))) - 1
        self.seed = seed

    def leaf_word(self, leaf):
        word = self.random_word(leaf)
        name = leaf_name(leaf)
        for index, pattern in enumerate(self.patterns):
            if pattern.get(name):
                word |= 1 << (self.width + index)
        return word

    def random_word(self, leaf):
        generator = random.Random(f"{self.seed}:{leaf}")
        quarter = self.width // 4
        parts = [
            generator.getrandbits(quarter),
            generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter),
            generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter),
            generator.getrandbits(quarter),
        ]
        word = 0
        for part in parts:
            word = word << quarter | part
        return word

    def words(self, netlist, aliases=None):
        aliases = aliases or {}
        words = {CONST0: 0, CONST1: self.mask}
        library = self.library

        def leaf(net):
            driver = netlist.drivers.get(net)
            if driver is None:
                return self.leaf_word(("undriven", id(netlist), net))
            name, pin = driver
            if name == "port":
                return self.leaf_word(("port", pin))
            master, pins = netlist.instances[name]
            kind = cell_kind(master)
            if kind == "state":
                register = base_name(name)
                return self.leaf_word(("state", aliases.get(register, register), pin))
            if kind == "tie":
                return self.mask if function_of(master) == "tiehi" else 0
            return None

        for start in list(netlist.drivers) + list(netlist.loads):
            if start in words:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in words:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    words[net] = value
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                master, pins = netlist.instances[name]
                if master.startswith("$buf"):
                    names, function = ["A"], lambda A: A
                else:
                    names, function = library.evaluator(master, pin)
                waiting = False
                arguments = []
                for input_pin in names:
                    input_net = pins.get(input_pin)
                    if input_net is None:
                        input_net = CONSTX
                    if input_net in words:
                        arguments.append(words[input_net])
                    elif input_net == CONSTX:
                        words[CONSTX] = self.leaf_word(("undriven", "x"))
                        arguments.append(words[CONSTX])
                    else:
                        if input_net in stack:
                            fail(f"combinational loop through {name}")
                        stack.append(input_net)
                        waiting = True
                if waiting:
                    continue
                stack.pop()
                words[net] = function(*arguments) & self.mask
        return words


def leaf_name(leaf):
    if leaf[0] == "port":
        return f"port/{leaf[1]}"
    if leaf[0] == "state":
        return f"{leaf[1]}/{leaf[2]}"
    return None


def library_direction(library, master, pin):
    if master.startswith("$buf"):
        return "output" if pin == "X" else "input"
    return library.direction(master, pin)


def canonical(function, output, inputs):
    groups = SYMMETRY.get(function, [])
    used = set()
    parts = []
    for group in groups:
        members = []
        for pins in group:
            members.append(tuple(sorted(inputs.get(pin, -1) for pin in pins)))
            used.update(pins)
        parts.append(tuple(sorted(members)))
    fixed = tuple(sorted((pin, key) for pin, key in inputs.items() if pin not in used))
    return ("cell", function, output, fixed, tuple(parts))


# Sinks: state element inputs and output ports

def sinks(netlist, library, aliases=None):
    aliases = aliases or {}
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if cell_kind(master) != "state":
            continue
        register = base_name(name)
        register = aliases.get(register, register)
        for pin, net in pins.items():
            if pin in ("SCD", "SCE") and master.startswith("sg13g2_sdf"):
                continue
            if library_direction(library, master, pin) == "input":
                found[(register, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def registers(netlist, aliases=None):
    aliases = aliases or {}
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if cell_kind(master) == "state":
            register = base_name(name)
            register = aliases.get(register, register)
            if register in found:
                fail(f"two state elements are named {register}")
            found[register] = name
    return found


def pair_registers(old, new, library=None):
    """Pair the registers that synthesis merged under another name of the group."""
    old_registers = registers(old)
    new_registers = registers(new)
    only_old = {register: old_registers[register] for register in set(old_registers) - set(new_registers)}
    only_new = {register: new_registers[register] for register in set(new_registers) - set(old_registers)}
    by_output = {}
    for register, name in only_old.items():
        master, pins = old.instances[name]
        by_output[(function_of(master), pins.get("Q"))] = register
    aliases = {}
    for register, name in sorted(only_new.items()):
        master, pins = new.instances[name]
        match = by_output.pop((function_of(master), pins.get("Q")), None)
        if match is not None and pins.get("Q"):
            aliases[register] = match
    if library is None or len(aliases) == len(only_new):
        return aliases

    # Net names differ after layout, so pair the rest by their next state in simulation.
    simulator = Simulator(library)
    old_words = simulator.words(old)
    while len(aliases) < len(only_new):
        new_words = simulator.words(new, aliases)
        by_state = defaultdict(list)
        for register, name in only_old.items():
            if register in aliases.values():
                continue
            pins = old.instances[name][1]
            by_state[(old_words.get(pins.get("D")), old_words.get(pins.get("RESET_B")))].append(register)
        found = 0
        for register, name in sorted(only_new.items()):
            if register in aliases:
                continue
            pins = new.instances[name][1]
            candidates = by_state.get((new_words.get(pins.get("D")), new_words.get(pins.get("RESET_B"))), [])
            if len(candidates) == 1:
                aliases[register] = candidates.pop()
                found += 1
        if not found:
            break
    return aliases


# Database dump

class Database:
    def __init__(self, dump):
        self.source = dump.get("source")
        self.instances = dump["instances"]
        self.ports = dump["ports"]
        self.net_types = dump["nets"]
        self.by_base = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, record in self.instances.items():
            if record["type"] == "BLOCK" or cell_kind(record["master"]) == "state":
                self.by_base[base_name(name)] = name
            for pin, (net, direction) in record["pins"].items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin_net(self, instance, pin):
        record = self.instances.get(instance)
        if record is None or pin not in record["pins"]:
            return None
        return record["pins"][pin][0]

    def port_buffer(self, port):
        if port not in self.ports:
            fail(f"port {port} is not in the database")
        net = self.ports[port][0]
        loads = self.loads.get(net, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master = self.instances[name]["master"]
            if cell_kind(master) == "buffer":
                return self.instances[name]["pins"]["X"][0]
        if not loads:
            return None
        fail(f"port {port} drives {len(loads)} loads and no single port buffer")

    def scan_enable(self):
        net = self.port_buffer("scan_en")
        if net is None:
            fail("scan_en has no port buffer")
        return net


# Plan

class Planner:
    def __init__(self, old, new, database, library, patterns=()):
        self.patterns = patterns
        self.old = old
        self.new = new
        self.database = database
        self.library = library
        self.hasher = Hasher(library)
        self.cells = []
        self.flops = []
        self.reconnections = []
        self.mapped = {}
        self.cell_count = 0
        self.net_count = 0
        self.simulated_matches = 0

    def new_net(self):
        name = f"eco_net_{self.net_count}"
        self.net_count += 1
        return name

    def new_cell(self, master, pins, reason):
        name = f"eco_cell_{self.cell_count}"
        self.cell_count += 1
        self.cells.append({"name": name, "master": master, "pins": pins, "for": reason})
        return name

    def compare(self):
        self.aliases = pair_registers(self.old, self.new)
        for register, match in sorted(self.aliases.items()):
            print(f"eco_netlist: {register} of the new netlist is {match} of the old one", flush=True)
        self.old_keys = self.hasher.keys(self.old)
        self.new_keys = self.hasher.keys(self.new, self.aliases)
        self.simulator = Simulator(self.library, patterns=self.patterns)
        self.old_words = self.simulator.words(self.old)
        self.new_words = self.simulator.words(self.new, self.aliases)
        old_sinks = sinks(self.old, self.library)
        new_sinks = sinks(self.new, self.library, self.aliases)
        self.old_registers = registers(self.old)
        self.new_registers = registers(self.new, self.aliases)
        changed = {}
        self.simulated_equal = 0
        for sink, net in sorted(new_sinks.items()):
            owner, pin = sink
            if owner != "port" and owner not in self.old_registers:
                continue
            if sink not in old_sinks:
                fail(f"pin {pin} of {owner} is new on an existing element")
            if self.old_keys.get(old_sinks[sink]) == self.new_keys.get(net):
                continue
            if self.old_words.get(old_sinks[sink]) == self.new_words.get(net):
                self.simulated_equal += 1
                continue
            changed.setdefault(owner, []).append(pin)
        added = sorted(set(self.new_registers) - set(self.old_registers))
        removed = sorted(set(self.old_registers) - set(self.new_registers))
        if removed:
            fail(f"state elements are gone from the new netlist: {', '.join(removed[:10])}")
        self.changed = changed
        self.added = added
        print(f"eco_netlist: {len(changed)} elements or ports changed, {len(added)} new, "
              f"{self.simulated_equal} pins equal in simulation only", flush=True)

    def index_old(self):
        # Prefer the logic gate that makes a value over the buffers that copy it.
        self.old_by_key = defaultdict(list)
        for net, (name, pin) in self.old.drivers.items():
            if name == "port":
                continue
            master, _ = self.old.instances[name]
            if cell_kind(master) in ("logic", "buffer"):
                rank = 0 if cell_kind(master) == "logic" else 1
                self.old_by_key[self.old_keys[net]].append((rank, name, pin))
        for candidates in self.old_by_key.values():
            candidates.sort()
        self.old_by_word = {}
        for key, candidates in self.old_by_key.items():
            for rank, name, pin in candidates:
                word = self.old_words[self.old.instances[name][1][pin]]
                if self.trusted(word):
                    self.old_by_word.setdefault(word, []).append((rank, name, pin))
        for candidates in self.old_by_word.values():
            candidates.sort()

    def trusted(self, word):
        # A word that is all zeros or all ones may be a rare event, not a constant.
        return word != 0 and word != self.simulator.mask

    def map_net(self, net, reason):
        key = self.new_keys[net]
        if key in self.mapped:
            return self.mapped[key]
        result = self.map_key(net, key, reason)
        self.mapped[key] = result
        return result

    def map_key(self, net, key, reason):
        item = self._item(key)
        if item[0] == "const":
            tie = "sg13g2_tiehi" if item[1] else "sg13g2_tielo"
            return {"const": item[1], "master": tie}
        if item[0] == "port":
            buffered = self.database.port_buffer(item[1])
            if buffered is None:
                output = self.new_net()
                self.new_cell("sg13g2_buf_4", {"A": {"port": item[1]}, "X": output}, reason)
                return output
            return buffered
        if item[0] == "undriven":
            fail(f"net {net} of the new netlist has no driver")
        if item[0] == "state":
            register, pin = item[1], item[2]
            if register in self.old_registers:
                instance = self.database.by_base.get(register)
                target = self.database.pin_net(instance, pin) if instance else None
                if target is None:
                    fail(f"{register} pin {pin} has no net in the database")
                return target
            if register in self.flop_outputs and pin == "Q":
                return self.flop_outputs[register]
            fail(f"new state element {register} pin {pin} cannot be made by the ECO")
        for _, name, pin in self.old_by_key.get(key, []):
            target = self.database.pin_net(name, pin)
            if target is not None:
                return target
        word = self.new_words[net]
        if self.trusted(word):
            for _, name, pin in self.old_by_word.get(word, []):
                target = self.database.pin_net(name, pin)
                if target is not None:
                    self.simulated_matches += 1
                    return target
            for _, name, pin in self.old_by_word.get(word ^ self.simulator.mask, []):
                target = self.database.pin_net(name, pin)
                if target is not None:
                    self.simulated_matches += 1
                    output = self.new_net()
                    self.new_cell("sg13g2_inv_1", {"A": target, "Y": output}, reason)
                    return output
        name, pin = self.new.drivers[net]
        master, pins = self.new.instances[name]
        kind = cell_kind(master)
        if kind == "buffer":
            return self.map_net(pins["A"], reason)
        if kind != "logic":
            fail(f"net {net} is driven by {master} {name}, which the ECO cannot make")
        connections = {}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin or input_net is None:
                continue
            connections[input_pin] = self.map_net(input_net, reason)
        output = self.new_net()
        connections[pin] = output
        for other_pin in self.library.outputs(master):
            if other_pin != pin and pins.get(other_pin):
                fail(f"{master} {name} has two outputs in use")
        self.new_cell(master, connections, reason)
        return output

    def _item(self, key):
        if not hasattr(self, "_items") or len(self._items) != len(self.hasher.table):
            self._items = {value: item for item, value in self.hasher.table.items()}
        return self._items[key]

    def plan(self):
        self.compare()
        self.index_old()
        self.flop_outputs = {}
        for register in self.added:
            name = self.new_registers[register]
            master, pins = self.new.instances[name]
            if function_of(master) not in ("dfrbpq", "dfrbp"):
                fail(f"new state element {name} is a {master}, not a flop")
            self.flop_outputs[register] = self.new_net()
        for register in self.added:
            name = self.new_registers[register]
            master, pins = self.new.instances[name]
            clock = self._item(self.new_keys[pins["CLK"]])
            self.flops.append({
                "name": database_name(name),
                "master": SCAN_FLOP,
                "pins": {
                    "D": self.map_net(pins["D"], register),
                    "RESET_B": self.map_net(pins["RESET_B"], register),
                    "Q": self.flop_outputs[register],
                    "SCE": {"scan_enable": True},
                },
                "clock": describe(clock),
            })
        for owner, pins in sorted(self.changed.items()):
            for pin in pins:
                if owner == "port":
                    self.reconnect_port(pin)
                    continue
                if pin == "CLK" or pin == "GCLK":
                    fail(f"the clock of {owner} changed, which the ECO cannot patch")
                instance = self.database.by_base.get(owner)
                if instance is None:
                    fail(f"{owner} is not in the database")
                name = self.new_registers[owner]
                net = self.new.instances[name][1][pin]
                target = self.map_net(net, owner)
                if self.database.pin_net(instance, pin) != target:
                    self.reconnections.append({"instance": instance, "pin": pin, "net": target})
        self.resolve_constants()

    def reconnect_port(self, port):
        target = self.map_net(port, port)
        port_net = self.database.ports[port][0]
        driver = self.database.drivers.get(port_net)
        if driver is None:
            fail(f"output port {port} has no driver in the database")
        name, pin = driver
        record = self.database.instances[name]
        if cell_kind(record["master"]) == "buffer":
            self.reconnections.append({"instance": name, "pin": "A", "net": target})
        else:
            fail(f"output port {port} is driven by {name} without a port buffer")

    def resolve_constants(self):
        # Give each constant input its own tie cell, as the flow's tie repair does.
        for entry in self.cells + self.flops:
            for pin, target in list(entry["pins"].items()):
                if isinstance(target, dict) and "const" in target:
                    output = self.new_net()
                    tie_pin = "L_HI" if target["const"] else "L_LO"
                    self.new_cell(target["master"], {tie_pin: output}, entry["name"])
                    entry["pins"][pin] = output
        for entry in self.reconnections:
            target = entry["net"]
            if isinstance(target, dict) and "const" in target:
                output = self.new_net()
                tie_pin = "L_HI" if target["const"] else "L_LO"
                self.new_cell(target["master"], {tie_pin: output}, entry["instance"])
                entry["net"] = output

    def sweep_estimate(self):
        connections = defaultdict(set)
        instance_pins = {}
        for name, record in self.database.instances.items():
            instance_pins[name] = dict(record["pins"])
        for entry in self.reconnections:
            instance_pins[entry["instance"]][entry["pin"]] = [entry["net"], "INPUT"]
        for name, pins in instance_pins.items():
            for pin, (net, direction) in pins.items():
                if net and direction != "OUTPUT":
                    connections[net].add((name, pin))
        for entry in self.cells + self.flops:
            for pin, target in entry["pins"].items():
                if isinstance(target, str):
                    connections[target].add((entry["name"], pin))
        port_nets = {net for net, direction in self.database.ports.values() if direction == "OUTPUT"}
        drivers = {}
        for name, pins in instance_pins.items():
            for pin, (net, direction) in pins.items():
                if net and direction == "OUTPUT":
                    drivers[net] = name
        removed = []
        gone = set()
        work = sorted(instance_pins)
        while work:
            name = work.pop()
            if name in gone:
                continue
            record = self.database.instances[name]
            if not sweepable(record, self.database):
                continue
            outputs = [net for net, direction in instance_pins[name].values() if direction == "OUTPUT"]
            if any(net and (connections[net] or net in port_nets) for net in outputs):
                continue
            gone.add(name)
            removed.append({"name": name, "master": record["master"]})
            for pin, (net, direction) in instance_pins[name].items():
                if net and direction != "OUTPUT":
                    connections[net].discard((name, pin))
                    if net in drivers:
                        work.append(drivers[net])
        return removed


def sweepable(record, database):
    if record["type"] != "CORE":
        return False
    kind = cell_kind(record["master"])
    if kind not in ("logic", "buffer", "tie"):
        return False
    for net, direction in record["pins"].values():
        if net and database.net_types.get(net) == "CLOCK":
            return False
    return True


def describe(item):
    if item[0] == "port":
        return {"port": item[1]}
    if item[0] == "state":
        return {"element": item[1], "pin": item[2]}
    return {"logic": True}


def summary(planner, removed):
    added = defaultdict(int)
    for entry in planner.cells + planner.flops:
        added[entry["master"]] += 1
    changed_nets = set()
    for entry in planner.reconnections:
        changed_nets.add(entry["net"])
        old = planner.database.pin_net(entry["instance"], entry["pin"])
        if old:
            changed_nets.add(old)
    for entry in planner.cells + planner.flops:
        for target in entry["pins"].values():
            if isinstance(target, str):
                changed_nets.add(target)
    return {
        "cells_added": dict(sorted(added.items())),
        "cells_added_total": sum(added.values()),
        "cells_removed_estimate": len(removed),
        "nets_changed_estimate": len(changed_nets),
    }


def main():
    parser = argparse.ArgumentParser(description="Plan the netlist part of a functional ECO.")
    parser.add_argument("--old", required=True, help="synthesis netlist of the signed-off release")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--dump", required=True, help="JSON dump of the signed-off database")
    parser.add_argument("--plan", required=True, help="plan to write")
    parser.add_argument("--liberty", nargs="*", help="Liberty files for pin directions")
    parser.add_argument("--patterns", nargs="*", default=[],
                        help="counterexamples of earlier proofs, added to the random patterns")
    arguments = parser.parse_args()

    try:
        return plan_eco(arguments)
    except EcoError as error:
        print(f"eco_netlist: FAIL {error}", file=sys.stderr)
        return 1


def plan_eco(arguments):
    start = time.time()
    old = read_verilog(arguments.old)
    new = read_verilog(arguments.new)
    print(f"eco_netlist: read {len(old.instances)} and {len(new.instances)} instances "
          f"in {time.time() - start:.1f} s", flush=True)
    with open(arguments.dump) as stream:
        database = Database(json.load(stream))
    masters = {master for master, _ in old.instances.values()} | {master for master, _ in new.instances.values()}
    library = load_library(arguments.liberty or default_liberty_paths(masters))
    old.index(library)
    new.index(library)

    patterns = []
    for path in arguments.patterns:
        with open(path) as stream:
            patterns.extend(json.load(stream))
    planner = Planner(old, new, database, library, patterns)
    planner.plan()
    removed = planner.sweep_estimate()
    result = {
        "old_netlist": arguments.old,
        "new_netlist": arguments.new,
        "database": database.source,
        "scan_enable": database.scan_enable(),
        "changed": [{"element": owner, "pins": pins} for owner, pins in sorted(planner.changed.items())],
        "new_registers": planner.flops,
        "new_cells": planner.cells,
        "reconnections": planner.reconnections,
        "estimate": summary(planner, removed),
        "removed_estimate": removed,
    }
    with open(arguments.plan, "w") as stream:
        json.dump(result, stream, indent=1)
    estimate = result["estimate"]
    print(f"eco_netlist: {len(planner.changed)} changed, {len(planner.flops)} new flops, "
          f"{len(planner.cells)} new cells, {len(planner.reconnections)} reconnections, "
          f"about {estimate['cells_removed_estimate']} removed, in {time.time() - start:.1f} s", flush=True)
    print(f"eco_netlist: wrote {arguments.plan}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
