#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import threading

ID_HIGH = 0x4E4C
ID_LOW = 0x01


def fail(message):
    print(f"FAIL netlist_depth: {message}")
    sys.exit(1)


# liberty
# per cell: its pins' directions, the functions of its outputs, and the
# state variables of a flip-flop with their next state
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{$')
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as file:
                text = file.read()
        except OSError as error:
            fail(f"can't read the liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("{", "{\n").replace("}", "\n}\n").replace(";", ";\n")
        stack = []
        cell = None
        pin = None
        for line in text.split("\n"):
            line = line.strip()
            if line == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
                continue
            if line.endswith("{"):
                match = GROUP.match(line)
                if not match:
                    fail(f"{path}: can't read the group '{line}'")
                kind, argument = match.groups()
                argument = argument.strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": None}
                    cells[argument] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {"direction": None, "function": None}
                        cell["pins"][argument] = pin
                    elif kind == "ff":
                        names = [name.strip().strip('"') for name in argument.split(",")]
                        if len(names) != 2:
                            fail(f"{path}: can't read the flip-flop '{line}'")
                        cell["state"] = {"names": names, "next": None}
                    elif kind in ("latch", "ff_bank", "latch_bank", "statetable"):
                        cell["state"] = {"names": [], "next": None, "opaque": True}
                continue
            if cell is None or len(stack) != 3 or ":" not in line:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            key, value = match.groups()
            if key in ("direction", "function") and stack[-1] == "pin" and pin is not None:
                pin[key] = value.strip()
            elif key == "next_state" and stack[-1] == "ff":
                cell["state"]["next"] = value.strip()
        if stack:
            fail(f"{path}: ends inside a group")
    if not cells:
        fail("no cell in the liberty files")
    return cells


# boolean functions of the liberty, in three values: 0, 1 and None for
# unknown
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&|+^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        terms = [and_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expression())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def and_expression():
        factors = [xor_expression()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(xor_expression())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor_expression():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = or_expression()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is not None and re.match(r"[A-Za-z_]", token):
            return ("name", token)
        raise ValueError(text)

    node = or_expression()
    if position != len(tokens):
        raise ValueError(text)
    return node


def evaluate_function(node, value_of):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "name":
        return value_of(node[1])
    if kind == "not":
        value = evaluate_function(node[1], value_of)
        return None if value is None else 1 - value
    if kind == "and":
        unknown = False
        for operand in node[1]:
            value = evaluate_function(operand, value_of)
            if value == 0:
                return 0
            unknown = unknown or value is None
        return None if unknown else 1
    if kind == "or":
        unknown = False
        for operand in node[1]:
            value = evaluate_function(operand, value_of)
            if value == 1:
                return 1
            unknown = unknown or value is None
        return None if unknown else 0
    result = 0
    for operand in node[1]:
        value = evaluate_function(operand, value_of)
        if value is None:
            return None
        result ^= value
    return result


# netlist
# one flat module: ports and wires with their ranges, assignments, and cell
# instances connected by name
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            fail(f"unparsed character {value!r} at line {line} of the netlist")
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
        digits = bin(int(text))[2:]
    else:
        width_text, base, digits = match.groups()
        digits = digits.replace("_", "").lower()
        bits_per = {"b": 1, "o": 3, "h": 4}.get(base.lower())
        if bits_per:
            expanded = ""
            for digit in digits:
                if digit in "xz?":
                    expanded += "x" * bits_per
                else:
                    expanded += bin(int(digit, 16))[2:].zfill(bits_per)
            digits = expanded
        else:
            digits = bin(int(digits))[2:]
        width = int(width_text) if width_text else max(32, len(digits))
    digits = digits[-width:].rjust(width, "x" if digits[:1] == "x" else "0")
    return [None if digit == "x" else int(digit) for digit in digits]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            fail(f"can't read the netlist {path}: {error}")
        self.path = path
        self.tokens = tokenize(text)
        self.position = 0
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            fail(f"the netlist {self.path} ends inside a statement")
        if expected is not None and token[1] != expected:
            fail(f"expected '{expected}' at line {token[2]} of {self.path}, found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        while self.peek()[0] is not None:
            kind, value, line = self.take()
            if value != "module":
                fail(f"unparsed text '{value}' at line {line} of {self.path}")
            if self.module is not None:
                fail(f"{self.path} holds more than one module, not a flat netlist")
            self.module = self.take()[1]
            self.skip_to(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if self.module is None:
            fail(f"no module in {self.path}")

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == symbol and depth == 0:
                return

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def statement(self):
        kind, value, line = self.peek()
        if value in ("input", "output", "inout", "wire", "reg", "tri"):
            self.take()
            if self.peek()[1] in ("wire", "reg"):
                self.take()
            bounds = self.range()
            while True:
                name = self.take()[1]
                self.ranges[name] = bounds
                separator = self.take()[1]
                if separator == ";":
                    return
                if separator != ",":
                    fail(f"unparsed declaration at line {line} of {self.path}")
        if value == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                fail(f"assignment of {len(right)} bits to {len(left)} at line {line} of {self.path}")
            self.assigns.extend(zip(left, right))
            return
        if kind == "name":
            master = self.take()[1]
            if self.peek()[1] == "#":
                fail(f"parameters on instance of {master} at line {line} of {self.path}")
            name = self.take()[1]
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            self.instances.append((master, name, pins))
            return
        fail(f"unparsed statement at line {line} of {self.path}: {value}")

    # bits of an expression, most significant first. A bit is a net name or
    # a constant of 0, 1 or None
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"unparsed concatenation at line {line} of {self.path}")
        if kind == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(value)]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                self.take("]")
            elif self.ranges.get(value):
                high, low = self.ranges[value]
            else:
                return [value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        fail(f"unparsed expression at line {line} of {self.path}: {value}")


def register_name(instance):
    return re.sub(r"\$[^.]*$", "", instance)


# drivers of every net bit, and the flip-flops by register name
class Circuit:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.functions = {}
        self.drivers = {}
        self.flops = {}
        self.doubled = set()
        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                info = cell["pins"].get(pin)
                if info is None:
                    fail(f"{name} connects {pin}, which {master} lacks")
                if info["direction"] == "output" and bits:
                    if len(bits) != 1:
                        fail(f"{name}/{pin} is connected to {len(bits)} bits")
                    self.claim(bits[0], ("cell", master, name, pins, pin))
            if cell["state"] is not None:
                register = register_name(name)
                if register in self.flops:
                    self.doubled.add(register)
                self.flops[register] = (master, name, pins)
        for left, right in netlist.assigns:
            self.claim(left, ("assign", right))

    def claim(self, bit, driver):
        if isinstance(bit, tuple):
            fail(f"a constant is driven by {driver}")
        if bit in self.drivers:
            fail(f"net {bit} has two drivers")
        self.drivers[bit] = driver

    def function(self, master, text):
        key = (master, text)
        if key not in self.functions:
            try:
                self.functions[key] = parse_function(text)
            except ValueError:
                fail(f"can't read the function '{text}' of {master}")
        return self.functions[key]


# three-valued evaluation of the circuit with some registers held
class Evaluator:
    def __init__(self, circuit, held):
        self.circuit = circuit
        self.cells = circuit.cells
        self.function = circuit.function
        self.drivers = circuit.drivers
        self.flops = circuit.flops
        self.held = held
        self.values = {}
        self.busy = set()
        for register in held:
            self.check(register)

    def check(self, register):
        if register not in self.flops:
            fail(f"no register {register} in the netlist")
        if register in self.circuit.doubled:
            fail(f"more than one cell holds register {register}")

    def bit(self, bit):
        if isinstance(bit, tuple):
            return bit[1]
        if bit in self.values:
            return self.values[bit]
        if bit in self.busy:
            return None
        self.busy.add(bit)
        value = self.drive(self.drivers.get(bit))
        self.busy.discard(bit)
        self.values[bit] = value
        return value

    def pin(self, pins, pin):
        bits = pins.get(pin)
        if not bits:
            return None
        return self.bit(bits[0])

    def drive(self, driver):
        if driver is None:
            return None
        if driver[0] == "assign":
            return self.bit(driver[1])
        _, master, name, pins, output = driver
        cell = self.cells[master]
        text = cell["pins"][output]["function"]
        if not text:
            return None
        state = cell["state"]
        held = self.held.get(register_name(name)) if state is not None else None

        def value_of(variable):
            if state is not None and variable in state["names"]:
                if held is None or state.get("opaque") or not state["next"]:
                    return None
                stored = evaluate_function(self.function(master, state["next"]),
                                           lambda pin: held if pin == "D" else None)
                if variable == state["names"][1] and stored is not None:
                    stored = 1 - stored
                return stored
            return self.pin(pins, variable)

        return evaluate_function(self.function(master, text), value_of)

    def next_value(self, register):
        self.check(register)
        master, name, pins = self.flops[register]
        if "D" not in pins:
            fail(f"{name} ({master}) has no D pin")
        return self.pin(pins, "D")


def run(arguments):
    netlist = Netlist(arguments.netlist)
    cells = read_liberty(arguments.liberty)
    masters = {master for master, _, _ in netlist.instances}
    unknown = sorted(master for master in masters if master not in cells)
    print(f"{netlist.path}: module {netlist.module}, {len(netlist.instances)} cells of {len(masters)} masters, "
          f"{len(unknown)} without a liberty view ({', '.join(unknown[:6])})")

    # coefficient weight registers of each lane
    pattern = re.compile(r"^lane\[(\d+)\]\.u_lane\.u_weight\.coefficient\[(\d+)\]\.weight\[(\d+)\]$")
    coefficients = {}
    for master, name, pins in netlist.instances:
        match = pattern.match(register_name(name))
        if match:
            cell = cells.get(master)
            if cell is None:
                fail(f"weight register {name} is a {master}, which no liberty file holds")
            if cell["state"] is None or cell["state"].get("opaque"):
                fail(f"weight register {name} is a {master}, no flip-flop")
            lane, coefficient, bit = (int(group) for group in match.groups())
            coefficients.setdefault(lane, {}).setdefault(coefficient, set()).add(bit)
    if sorted(coefficients) != [0, 1, 2, 3]:
        fail(f"weight registers in lanes {sorted(coefficients)}, not in each of 0 to 3")
    counts = set()
    for lane in sorted(coefficients):
        found = sorted(coefficients[lane])
        bits = sum(len(coefficients[lane][index]) for index in found)
        print(f"lane {lane}: {len(found)} coefficient weight registers, {bits} bits")
        if found != list(range(len(found))):
            fail(f"lane {lane} has weight registers of coefficients {found}, not 0 to {len(found) - 1}")
        counts.add(len(found))
    if len(counts) != 1:
        fail(f"the lanes hold {sorted(counts)} weight registers, not one count")
    terms = counts.pop()
    if (terms + 1) % 3:
        fail(f"{terms} weight registers a lane is no 3 DEPTH - 1 terms")
    weight_depth = (terms + 1) // 3

    # the ID register as the bus reads it
    # the read data register loads the register file's value at offset 0
    # while an access of a register is held, and loads zero in reset with no
    # acknowledge pending. Its D pins in the second case give each bit's
    # polarity, since synthesis may store a bit inverted
    reading = {"u_reset_sync.stage2": 0, "u_regs.access": 1, "u_regs.access_write": 0}
    for bit in (13, 11, 4, 3, 2):
        reading[f"u_regs.access_address[{bit}]"] = 0
    cleared = {"u_reset_sync.stage2": 1, "u_regs.bus_acknowledge": 0}
    circuit = Circuit(netlist, cells)
    read = Evaluator(circuit, reading)
    reset = Evaluator(circuit, cleared)
    value = 0
    for bit in range(32):
        register = f"u_regs.bus_read_data[{bit}]"
        loaded = read.next_value(register)
        zero = reset.next_value(register)
        if loaded is None or zero is None:
            fail(f"{register} takes an undecided value in the read of ID "
                 f"({'unknown' if loaded is None else loaded} at the read, {'unknown' if zero is None else zero} in reset)")
        value |= (loaded ^ zero) << bit
    print(f"ID reads 0x{value:08X}")
    if value >> 16 != ID_HIGH or value & 0xFF != ID_LOW:
        fail(f"the value read at offset 0 is 0x{value:08X}, not 0x{ID_HIGH:04X}xx{ID_LOW:02X}, so ID was not found")
    id_depth = (value >> 8) & 0xFF

    print(f"DEPTH {weight_depth} from {terms} weight registers a lane, DEPTH {id_depth} from ID bits 15:8")
    if weight_depth != id_depth:
        fail(f"the weight registers give DEPTH {weight_depth}, ID bits 15:8 give {id_depth}")
    if weight_depth != arguments.expect:
        fail(f"{netlist.path} is synthesized at DEPTH {weight_depth}, not {arguments.expect}")
    print(f"PASS netlist_depth: {netlist.path} at DEPTH {weight_depth}, {terms} weight registers in each of 4 lanes and ID 0x{value:08X}")


def main():
    parser = argparse.ArgumentParser(description="DEPTH of a synthesized netlist of nlc, read from its cells")
    parser.add_argument("--expect", type=int, required=True, help="DEPTH that the netlist must have")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="liberty files of the cells")
    arguments = parser.parse_args()

    # the read data's cones are walked depth first, deeper than Python's
    # default stack allows
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = {}

    def body():
        try:
            run(arguments)
            outcome["status"] = 0
        except SystemExit as exit:
            outcome["status"] = exit.code if isinstance(exit.code, int) else 1
        except Exception as error:
            print(f"FAIL netlist_depth: {type(error).__name__}: {error}")
            outcome["status"] = 1

    thread = threading.Thread(target=body)
    thread.start()
    thread.join()
    sys.exit(outcome.get("status", 1))


if __name__ == "__main__":
    main()
