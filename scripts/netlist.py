# -----------------------------------------------------------------------------
# netlist.py
# Gate-level netlist and Liberty readers for own checks
# -----------------------------------------------------------------------------
import os
import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pin = None
        self.is_flop = False
        self.gate_output = None
        self.gate_clock = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def is_clock_gate(self):
        return self.gate_output is not None

    @property
    def is_inverting(self):
        return self.is_repeater and self.functions[self.outputs[0]].replace(" ", "").startswith("!")

    # A buffer, inverter or delay cell: one input, one output that is that
    # input or its complement
    @property
    def is_repeater(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        source = self.inputs[0]
        return function in (source, f"!{source}", f"{source}'", f"!({source})")


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path=CELL_LIBERTY):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = name
                elif kind == "ff" and cell is not None:
                    cell.is_flop = True
            elif "{" in line:
                stack.extend(["other"] * line.count("{"))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack and stack[-1] == "pin" and pin is not None and len(stack) == 3:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output = pin
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = pin
                    elif stack and stack[-1] == "ff" and key == "clocked_on":
                        cell.clock_pin = value.strip("()! ")
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
    if not cells:
        raise NetlistError(f"{path}: no cells read")
    return cells


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(32))]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(
            digit * per_digit if digit in "xz?" else format(int(digit, base), f"0{per_digit}b")
            for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.declaration(module)
                    continue
                if value == ",":
                    self.take()
                    continue
                module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
                self.take(";")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"{module.name}: '{value}' has no place in a gate-level netlist")
            else:
                self.instance(module)

    # Port and net declarations, in the header or the body
    def declaration(self, module):
        direction = self.take()
        if direction in ("wire", "reg", "tri", "supply0", "supply1"):
            direction = None
        elif self.peek()[1] in ("wire", "reg"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] != ",":
                return
            kind, value = self.peek(1)
            if value in ("input", "output", "inout"):
                return
            self.take(",")

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))


def read_verilog(path):
    text = Path(path).read_text()
    parser = Parser(text)
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module read")
    return modules


# -----------------------------------------------------------------------------
# Connectivity of one flat module
# -----------------------------------------------------------------------------
class Design:
    """Nets of one module whose instances are library cells or blocks whose
    ports are known. Assignments join nets."""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.parent = {}
        self.port_names = {bit for bit, direction in module.port_bits()}
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"{module.name}: assignment of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.join(left, right)

        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for bit, direction in module.port_bits():
            net = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            if instance.master not in cells and instance.master not in self.blocks:
                self.unknown.add(instance.master)
                continue
            for pin, bit in self.pin_bits(instance):
                direction = self.direction(instance, pin)
                if direction is None:
                    continue
                net = self.find(bit)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Constants and ports keep their names as the net's name
        if is_constant(left) or left in self.port_names:
            left, right = right, left
        self.parent[left] = right

    # One (pin, bit) pair per connected bit; bus pins of blocks are split by
    # the block's own port ranges
    def pin_bits(self, instance):
        block = self.blocks.get(instance.master)
        for pin, bits in instance.connections.items():
            if block is not None and pin in block.ranges:
                names = block.bits(pin)
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}: {len(bits)} bits on {pin} of {len(names)}")
                for name, bit in zip(names, bits):
                    yield name, bit
            elif len(bits) == 1:
                yield pin, bits[0]
            elif bits:
                raise NetlistError(f"{instance.name} ({instance.master}): {len(bits)} bits on pin {pin}")

    def direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is not None:
            return cell.pins.get(pin)
        block = self.blocks.get(instance.master)
        if block is not None:
            return block.directions.get(re.sub(r"\[\d+\]$", "", pin))
        return None

    def cell(self, instance):
        return self.cells.get(instance.master)

    def net_of(self, instance, pin):
        for name, bit in self.pin_bits(instance):
            if name == pin:
                return self.find(bit)
        return None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"no module {name}; the netlist holds {', '.join(sorted(modules))}")
        return modules[name]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(m.name for m in tops))}")
    return tops[0]


# -----------------------------------------------------------------------------
# Netlists of placed databases
# -----------------------------------------------------------------------------
def netlist_of(path, work, libs=(), name=None):
    """A Verilog netlist stays as it is; a database is written out by
    scripts/write_netlist.tcl into work first, as NAME.v."""
    path = Path(path)
    if path.suffix != ".odb":
        return path
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    name = name or path.stem
    netlist = work / (name + ".v")
    environment = dict(os.environ, NETLIST_DB=str(path.resolve()), NETLIST_OUT=str(netlist),
                       NETLIST_LIBS=" ".join(str(lib) for lib in libs))
    environment.pop("NETLIST_SPEF", None)
    log = work / (name + ".log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/write_netlist.tcl"], cwd=PROJECT,
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        raise NetlistError(f"openroad could not write the netlist of {path} (see {log})")
    return netlist
