"""Flat gate-level netlist reader"""

import os
import re

# An unset PDK_ROOT leaves relative paths, which then fail to open.
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")

CONSTANTS = ("1'b0", "1'b1")

PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;()]*);")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def number_bits(literal):
    """Bits of a sized literal, most significant first, as constant net names."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        width = 32
    else:
        width = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise NetlistError(f"unknown bits in literal {literal}")
        value = int(digits, base)
    return [CONSTANTS[(value >> bit) & 1] for bit in reversed(range(width))]


def read_port_widths(path):
    """Port directions and widths of every module in a Verilog model file."""
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        body = match.group(2)
        for decl in PORT_DECLARATION.finditer(body):
            direction = decl.group(1)
            width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 1
            msb = int(decl.group(3)) if decl.group(2) else None
            lsb = int(decl.group(4)) if decl.group(2) else None
            for name in decl.group(5).split(","):
                name = name.strip()
                if name:
                    ports[name] = (direction, width, msb, lsb)
        modules[match.group(1)] = ports
    return modules


def kit_cells():
    """Port tables of the kit's standard cells and SRAM macros."""
    cells = read_port_widths(CELL_MODELS)
    for name in sorted(os.listdir(SRAM_MODELS)):
        if name.startswith("RM_IHPSG13_") and name.endswith(".v"):
            cells.update(read_port_widths(os.path.join(SRAM_MODELS, name)))
    return cells


class Netlist:
    """One flat module: ports, instances and the nets that join them.

    Every net is a single bit, named "name" or "name[i]". Assigns merge nets, so the
    name that a net goes by is the one that find() returns.
    """

    def __init__(self, path, cells, top=None):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        self._parse(open(path).read(), top)
        self._connect()

    # net aliases
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def _merge(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # keep constants and ports as the name of a merged net
        if right in CONSTANTS or (right.split("[")[0] in self.ports and left not in CONSTANTS):
            left, right = right, left
        self.alias[right] = left

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    # parser
    def _parse(self, text, top):
        stream = list(tokens(text))
        position = 0
        found = False
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "module":
                name = stream[position + 1][1]
                end = position
                while not (stream[end][0] == "name" and stream[end][1] == "endmodule"):
                    end += 1
                if top is None or name == top:
                    if found:
                        raise NetlistError(f"{self.path} holds more than one module; name the top")
                    self.top = name
                    self._module(stream[position + 2:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise NetlistError(f"{self.path} has no module {top or ''}".rstrip())

    def _module(self, stream):
        # skip the port list in the header
        position = 0
        if stream[0][1] == "(":
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(stream[position][1], 0)
                position += 1
                if depth == 0:
                    break
        while stream[position][1] != ";":
            position += 1
        position += 1
        statement = []
        for kind, value in stream[position:]:
            statement.append((kind, value))
            if kind == "symbol" and value == ";":
                self._statement(statement[:-1])
                statement = []
        if statement:
            raise NetlistError(f"{self.path}: unterminated statement {statement[:5]}")

    def _range(self, stream, position):
        if position < len(stream) and stream[position][1] == "[":
            msb = int(stream[position + 1][1])
            if stream[position + 2][1] != ":":
                raise NetlistError(f"{self.path}: unexpected range {stream[position:position + 5]}")
            lsb = int(stream[position + 3][1])
            return msb, lsb, position + 5
        return None, None, position

    def _statement(self, stream):
        if not stream:
            return
        keyword = stream[0][1]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position = 1
            if stream[position][1] in ("wire", "reg", "logic"):
                position += 1
            msb, lsb, position = self._range(stream, position)
            names = [value for kind, value in stream[position:] if kind in ("name", "escaped")]
            for name in names:
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = (keyword, msb, lsb)
                if msb is not None:
                    self.vectors[name] = (msb, lsb)
                if keyword == "supply0":
                    self._merge("1'b0", name)
                if keyword == "supply1":
                    self._merge("1'b1", name)
            return
        if keyword == "assign":
            split = [i for i, token in enumerate(stream) if token[1] == "="]
            if len(split) != 1:
                raise NetlistError(f"{self.path}: cannot read assign {stream[:8]}")
            left = self._bits(stream[1:split[0]])
            right = self._bits(stream[split[0] + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for lbit, rbit in zip(left, right):
                self._merge(rbit, lbit)
            return
        if keyword in ("timescale", "parameter", "localparam", "defparam"):
            raise NetlistError(f"{self.path}: unexpected {keyword} in a flat netlist")
        # cell instance
        cell = keyword
        name = stream[1][1]
        if stream[2][1] != "(":
            raise NetlistError(f"{self.path}: cannot read statement at {cell} {name}")
        if cell not in self.cells:
            raise NetlistError(f"{self.path}: instance {name} of unknown cell {cell}")
        pins = {}
        position = 3
        while position < len(stream) - 1:
            if stream[position][1] == ",":
                position += 1
                continue
            if stream[position][1] != ".":
                raise NetlistError(f"{self.path}: {name} connects pins by position")
            pin = stream[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                depth += {"(": 1, ")": -1}.get(stream[end][1], 0)
                end += 1
                if depth == 0:
                    break
            bits = self._bits(stream[start + 1:end - 1])
            if pin not in self.cells[cell]:
                raise NetlistError(f"{self.path}: {cell} has no pin {pin} ({name})")
            direction, width, msb, lsb = self.cells[cell][pin]
            if not bits:
                position = end
                continue
            if len(bits) != width:
                raise NetlistError(f"{self.path}: {name}.{pin} takes {width} bits, gets {len(bits)}")
            if msb is None:
                pins[pin] = bits[0]
            else:
                step = -1 if msb >= lsb else 1
                for index, bit in zip(range(msb, lsb + step, step), bits):
                    pins[f"{pin}[{index}]"] = bit
            position = end
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def _bits(self, stream):
        """Net bits of an expression, most significant first."""
        if not stream:
            return []
        if stream[0][1] == "{":
            if stream[-1][1] != "}":
                raise NetlistError(f"{self.path}: cannot read {stream[:6]}")
            bits = []
            depth = 0
            part = []
            for token in stream[1:-1]:
                if token[1] in "{[":
                    depth += 1
                elif token[1] in "}]":
                    depth -= 1
                if token[1] == "," and depth == 0:
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part)
        kind, value = stream[0]
        if kind == "number":
            if len(stream) != 1:
                raise NetlistError(f"{self.path}: cannot read {stream}")
            return number_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: cannot read {stream}")
        if len(stream) == 1:
            if value in self.vectors:
                msb, lsb = self.vectors[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            return [value]
        if stream[1][1] == "[":
            if len(stream) == 4:
                return [f"{value}[{int(stream[2][1])}]"]
            if len(stream) == 6 and stream[3][1] == ":":
                msb, lsb = int(stream[2][1]), int(stream[4][1])
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        raise NetlistError(f"{self.path}: cannot read {stream}")

    # connectivity
    def _connect(self):
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if self.cells[cell][pin.split("[")[0]][0] == "output":
                    if net in CONSTANTS:
                        raise NetlistError(f"{self.path}: output {name}/{pin} drives a constant")
                    if net in self.drivers:
                        other = self.drivers[net]
                        raise NetlistError(f"{self.path}: net {net} has two drivers, {other} and {(name, pin)}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, msb, lsb) in self.ports.items():
            for bit in self.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, ("", bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit))


def read_liberty_cells(path):
    """Per cell: output pin functions, input pins, and the kind of storage if any."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        body = text[match.end():position]
        storage = None
        for kind in ("ff", "latch", "statetable", "clock_gating_integrated_cell"):
            if re.search(rf"\b{kind}\s*[(:]", body):
                storage = kind
                break
        functions = {}
        inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth = 1
            position = pin.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[position], 0)
                position += 1
            pin_body = body[pin.end():position]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            direction = direction.group(1) if direction else None
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction == "output" and function:
                functions[pin.group(1)] = function.group(1)
            elif direction == "input" and pin.group(1) not in inputs:
                inputs.append(pin.group(1))
        cells[name] = {"storage": storage, "functions": functions, "inputs": inputs}
    return cells


EXPRESSION = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([!()&|^*+'01]))")


def compile_function(text):
    """A Liberty function as a Python callable over a dict of 0/1 pin values."""
    items = []
    position = 0
    while text[position:].strip():
        match = EXPRESSION.match(text, position)
        if not match:
            raise NetlistError(f"cannot read Liberty function {text!r}")
        items.append(match.group(1) or match.group(2))
        position = match.end()
    items.append(None)
    cursor = [0]

    def peek():
        return items[cursor[0]]

    def take():
        cursor[0] += 1
        return items[cursor[0] - 1]

    # precedence, loosest first: OR, XOR, AND (also by juxtaposition), NOT
    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else (lambda v, t=terms: int(any(term(v) for term in t)))

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else (lambda v, t=terms: sum(term(v) for term in t) & 1)

    def parse_and():
        terms = [parse_not()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else (lambda v, t=terms: int(all(term(v) for term in t)))

    def parse_not():
        if peek() == "!":
            take()
            inner = parse_not()
            return lambda v, i=inner: 1 - i(v)
        item = take()
        if item == "(":
            inner = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {text!r}")
        elif item in ("0", "1"):
            inner = (lambda v, c=int(item): c)
        elif item and (item[0].isalpha() or item[0] == "_"):
            inner = (lambda v, n=item: v[n])
        else:
            raise NetlistError(f"cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            inner = (lambda v, i=inner: 1 - i(v))
        return inner

    function = parse_or()
    if peek() is not None:
        raise NetlistError(f"cannot read Liberty function {text!r}")
    return function


def tie_pin(text, instance, pin, value):
    """Netlist text with one pin of one instance reconnected to a constant."""
    header = re.search(r"(?:\\" + re.escape(instance) + r"\s|\b" + re.escape(instance) + r"\b)\s*\(", text)
    if not header:
        raise NetlistError(f"cannot find instance {instance}")
    end = text.index(";", header.end())
    body, count = re.subn(r"\." + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}(1'b{value})", text[header.end():end])
    if count != 1:
        raise NetlistError(f"{instance} has {count} connections of pin {pin}")
    return text[:header.end()] + body + text[end:]


def flop_cells(netlist, library):
    return {cell for cell, _ in netlist.instances.values()
            if library.get(cell, {}).get("storage") == "ff"}


def write_delayed_copy(netlist, flops, work, delay="0.1"):
    """Copy of the netlist for Icarus, with every flop output delayed.

    The kit's flops switch in zero time, so a flop behind a deeper clock tree branch would
    take its neighbour's new value in the same time step.
    """
    cells = netlist.cells
    wrappers = []
    for cell in sorted(flops):
        ports = cells[cell]
        decls = []
        connections = []
        assigns = []
        for pin, (direction, width, msb, lsb) in ports.items():
            if width != 1:
                raise NetlistError(f"flop {cell} has a bus pin {pin}")
            decls.append(f"  {direction} {pin};")
            if direction == "output":
                decls.append(f"  wire {pin}_undelayed;")
                connections.append(f".{pin}({pin}_undelayed)")
                assigns.append(f"  assign #{delay} {pin} = {pin}_undelayed;")
            else:
                connections.append(f".{pin}({pin})")
        wrappers.append(f"module {cell}_delayed ({', '.join(ports)});\n" + "\n".join(decls) + "\n"
                        f"  {cell} kit_cell ({', '.join(connections)});\n" + "\n".join(assigns) + "\nendmodule\n")
    with open(os.path.join(work, "delayed_flops.v"), "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n" + "\n".join(wrappers))

    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(flops)) + r")(\s+\S)", re.M)
    text, count = pattern.subn(r"\1\2_delayed\3", open(netlist.path).read())
    expected = sum(1 for cell, _ in netlist.instances.values() if cell in flops)
    if count != expected:
        raise NetlistError(f"renamed {count} flop instances in the netlist copy, expected {expected}")
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    import sys
    if len(sys.argv) != 4 or sys.argv[1] != "delayed":
        sys.exit("usage: gate_netlist.py delayed NETLIST WORK")
    try:
        library = read_liberty_cells(CELL_LIBERTY)
        netlist = Netlist(sys.argv[2], kit_cells(), top="bpe")
        write_delayed_copy(netlist, flop_cells(netlist, library), sys.argv[3])
    except (NetlistError, OSError) as error:
        sys.exit(f"gate_netlist: {error}")
    print(f"gate_netlist: {len(netlist.instances)} instances, flop outputs delayed, in {sys.argv[3]}")
