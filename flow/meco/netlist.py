"""Cell functions from Liberty, flat gate netlists and their bit-parallel simulation."""

import gzip
import random
import re


class LibertyError(Exception):
    pass


# function expressions
# Liberty's precedence is inversion, then XOR, then AND, then OR.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in {text!r}")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise LibertyError(f"cannot read {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f"cannot read {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(part) for part in tree[1:]))


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        inner = verilog_expression(tree[1], names)
        return inner[1:] if inner.startswith("~") else "~" + inner
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + verilog_expression(tree[1], names) + operator + verilog_expression(tree[2], names) + ")"


# Liberty cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.capacitance = {}
        self.gate_enables = []
        self.gate_tests = []
        self.state = None
        self.next_state = None
        self.latch = False

    @property
    def kind(self):
        if self.gate_enables:
            return "clock_gate"
        if self.latch:
            return "latch"
        if self.state:
            return "register"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        return "other"


CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
FLOP = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
LATCH = re.compile(r"^\s*latch\s*\(")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = pin = None
            pin_depth = flop_depth = None
            for line in stream:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                elif cell is not None and PIN.match(line):
                    pin = PIN.match(line).group(1)
                    pin_depth = depth
                elif cell is not None and FLOP.match(line):
                    cell.state = FLOP.match(line).groups()
                    flop_depth = depth
                elif cell is not None and LATCH.match(line):
                    cell.latch = True
                else:
                    match = ATTRIBUTE.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if flop_depth is not None and key == "next_state":
                            cell.next_state = parse_function(value)
                        elif pin is not None:
                            if key == "direction" and value.strip() == "input" and pin not in cell.inputs:
                                cell.inputs.append(pin)
                            elif key == "direction" and value.strip() == "output":
                                cell.outputs.setdefault(pin, None)
                            elif key == "function":
                                cell.outputs[pin] = parse_function(value)
                            elif key == "capacitance":
                                cell.capacitance[pin] = float(value)
                            elif key == "clock" and value.strip() == "true":
                                cell.clocks.add(pin)
                            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value.strip() == "true":
                                cell.gate_enables.append(pin)
                                if key == "clock_gate_test_pin":
                                    cell.gate_tests.append(pin)
                            elif key == "clock_gate_clock_pin" and value.strip() == "true":
                                cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if flop_depth is not None and depth <= flop_depth:
                    flop_depth = None
                if depth <= 1:
                    cell = None
    return cells


# gate netlists
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        modules = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                end = tokens.index("endmodule", index)
                modules.append((tokens[index + 1], index, end))
                index = end
            index += 1
        if not modules:
            raise ValueError(f"{path}: no module")
        chosen = [module for module in modules if top is None or module[0] == top]
        if len(chosen) != 1:
            raise ValueError(f"{path}: expected one module {top or ''}, found {[m[0] for m in modules]}")
        self.name, start, end = chosen[0]
        self._read_body(tokens[tokens.index(";", start) + 1:end])
        self.drivers = {}
        for port in self.inputs:
            self.drivers[port] = ("port", port)

    def _read_body(self, tokens):
        index = 0
        while index < len(tokens):
            statement_end = tokens.index(";", index)
            statement = tokens[index:statement_end]
            index = statement_end + 1
            if not statement:
                continue
            head = statement[0]
            if head in DECLARATIONS:
                bits = self._declared_bits(statement[1:])
                if head == "input":
                    self.inputs.extend(bits)
                elif head == "output":
                    self.outputs.extend(bits)
                elif head == "inout":
                    raise ValueError(f"{self.path}: inout ports are not handled")
            elif head == "assign":
                equals = statement.index("=")
                self.assigns.append((self._net(statement[1:equals]), self._net(statement[equals + 1:])))
            else:
                cell = head
                name = clean_name(statement[1])
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position] == ".":
                        pin = statement[position + 1]
                        close = position + 3
                        depth = 1
                        while depth:
                            if statement[close] == "(":
                                depth += 1
                            elif statement[close] == ")":
                                depth -= 1
                            close += 1
                        expression = statement[position + 3:close - 1]
                        if expression:
                            pins[pin] = self._net(expression)
                        position = close
                    else:
                        position += 1
                self.instances[name] = (cell, pins)

    def _declared_bits(self, words):
        low = high = None
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            words = words[close + 1:]
        bits = []
        for word in words:
            if word == ",":
                continue
            name = clean_name(word)
            if low is None:
                bits.append(name)
            else:
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
        return bits

    def _net(self, words):
        if len(words) == 1:
            word = words[0]
            if "'" in word:
                base, digits = word.split("'")[1][0].lower(), word.split("'")[1][1:].replace("_", "")
                return f"1'b{int(digits, {'b': 2, 'd': 10, 'h': 16}[base]) & 1}"
            return clean_name(word)
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{clean_name(words[0])}[{words[2]}]"
        raise ValueError(f"{self.path}: cannot read the net {' '.join(words)}")

    def link(self, cells):
        """Checks every cell against the library and records the driver of each net."""
        missing = sorted({cell for cell, _ in self.instances.values() if cell not in cells})
        if missing:
            raise LibertyError(f"{self.path}: no Liberty view of {', '.join(missing)}")
        for name, (cell_name, pins) in self.instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        for target, source in self.assigns:
            self.drivers[target] = ("assign", source)
        self.cells = cells


def clean_name(word):
    return word[1:] if word.startswith("\\") else word


def random_word(seed, name, width):
    return random.Random(f"{seed}/{name}").getrandbits(width)


class Simulation:
    """Every net of a netlist for one set of random register states and port values.

    A register's state is the value that its D pin took; cells that keep the complement
    (QN flops) are read through their own next-state function."""

    def __init__(self, netlist, width, seed, held):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        cells = netlist.cells
        values = {}
        for port in netlist.inputs:
            if port in held:
                values[port] = self.mask if held[port] else 0
            else:
                values[port] = random_word(seed, "port " + port, width)
        values["1'b0"] = 0
        values["1'b1"] = self.mask
        self.registers = {}
        self.clock_gates = {}
        logic = []
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            kind = cell.kind
            if kind == "register":
                inverted = register_polarity(cell)
                stored = random_word(seed, "register " + name, width)
                state = stored ^ (self.mask if inverted else 0)
                states = {cell.state[0]: state, cell.state[1]: state ^ self.mask}
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        values[pins[pin]] = evaluate(function, states, self.mask)
                self.registers[name] = (cell, pins, inverted)
            elif kind == "clock_gate":
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = 0
                self.clock_gates[name] = (cell, pins)
            elif kind == "logic":
                logic.append(name)
            else:
                raise LibertyError(f"{netlist.path}: {cell_name} of {name} is neither logic, register nor clock gate")
        self.values = values
        for name in self.order(logic):
            if name in netlist.instances:
                cell_name, pins = netlist.instances[name]
                cell = cells[cell_name]
                inputs = {pin: self.value(pins.get(pin)) for pin in cell.inputs}
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        values[pins[pin]] = evaluate(function, inputs, self.mask)
            else:
                target, source = name[1], name[2]
                values[target] = self.value(source)

    def value(self, net):
        if net is None:
            return 0
        return self.values.get(net, 0)

    def order(self, logic):
        netlist = self.netlist
        nodes = logic + [("assign", target, source) for target, source in netlist.assigns]
        waiting = {}
        dependants = {}
        for node in nodes:
            inputs = self.node_inputs(node)
            pending = [net for net in inputs if net not in self.values and net in netlist.drivers]
            waiting[node] = len(pending)
            for net in pending:
                dependants.setdefault(net, []).append(node)
        ready = [node for node in nodes if waiting[node] == 0]
        ordered = []
        while ready:
            node = ready.pop()
            ordered.append(node)
            for net in self.node_outputs(node):
                for other in dependants.get(net, []):
                    waiting[other] -= 1
                    if waiting[other] == 0:
                        ready.append(other)
        if len(ordered) != len(nodes):
            raise ValueError(f"{netlist.path}: combinational loop")
        return ordered

    def node_inputs(self, node):
        if isinstance(node, tuple):
            return [node[2]]
        cell_name, pins = self.netlist.instances[node]
        return [pins[pin] for pin in self.netlist.cells[cell_name].inputs if pin in pins]

    def node_outputs(self, node):
        if isinstance(node, tuple):
            return [node[1]]
        cell_name, pins = self.netlist.instances[node]
        return [pins[pin] for pin in self.netlist.cells[cell_name].outputs if pin in pins]

    def next_state(self, name, data=None):
        """The value that a register stores at the next edge, with D optionally replaced."""
        cell, pins, inverted = self.registers[name]
        inputs = {pin: self.value(pins.get(pin)) for pin in variables(cell.next_state)}
        if data is not None:
            inputs["D"] = data
        return evaluate(cell.next_state, inputs, self.mask) ^ (self.mask if inverted else 0)

    def gate_enable(self, name, data=None):
        cell, pins = self.clock_gates[name]
        enable = 0
        for pin in cell.gate_enables:
            if data is not None and pin not in cell.gate_tests:
                enable |= data
            else:
                enable |= self.value(pins.get(pin))
        return enable

    def points(self):
        """Next-state points: register inputs, clock gate enables and output ports."""
        points = {}
        for name in self.registers:
            points["register " + name] = self.next_state(name)
        for name in self.clock_gates:
            points["clock gate " + name] = self.gate_enable(name)
        for port in self.netlist.outputs:
            points["port " + port] = self.value(port)
        return points


def register_polarity(cell):
    """True where the cell stores the complement of D (D at 1, every other input at 0)."""
    if "D" not in cell.inputs:
        raise LibertyError(f"register cell {cell.name} has no D pin")
    inputs = {pin: 0 for pin in variables(cell.next_state)}
    inputs["D"] = 1
    return evaluate(cell.next_state, inputs, 1) == 0
