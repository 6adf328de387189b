#!/usr/bin/env python3
# Reset domains of port registers and SRAM pins

import argparse
import glob
import gzip
import math
import os
import re
import sys

# Load-store unit: valid and ready bits, and the owed count, each cleared by its own port's input alone
LSU = {
    "clocks": {"core": "core_clk", "memory": "mem_clk"},
    "resets": {"core": "core_rst_n", "memory": "mem_rst_n"},
    "cleared": [
        ("issue", "core", "iss_ready", "u_issue.iss_ready", "iss_ready"),
        ("load answer", "core", "ld_valid", "u_answer_queue.ld_valid", "ld_valid"),
        ("memory request", "memory", "mreq_valid", "u_memory_side.mreq_valid", "mreq_valid"),
        ("memory response", "memory", "mrsp_ready", "u_memory_side.mrsp_ready", "mrsp_ready"),
        ("memory side", "memory", "owed count", "u_memory_side.owed", None),
    ],
    "fields": [
        ("load answer", "core", ["ld_tag", "ld_data"]),
        ("memory request", "memory", ["mreq_write", "mreq_addr", "mreq_wdata", "mreq_wmask"]),
    ],
    "cones": False,
    "srams": False,
}

# Vector unit: both streams on io_clk, and the SRAMs on the core clock
VECUNIT = {
    "clocks": {"core": "core_clk", "interface": "io_clk"},
    "resets": {"core": "core_rst_n", "interface": "io_rst_n"},
    "cleared": [
        ("command", "interface", "cmd_ready", "u_port.cmd_ready", "cmd_ready"),
        ("response", "interface", "rsp_valid", "u_port.rsp_valid", "rsp_valid"),
    ],
    "fields": [
        ("response", "interface", ["rsp_data"]),
    ],
    "cones": True,
    "srams": True,
}

# Design and register prefix by the netlist's module
DESIGNS = {
    "lsu": (LSU, ""),
    "vecunit": (VECUNIT, ""),
    "vecunit9": (VECUNIT, "u_vecunit."),
    "vecunit_reduced": (VECUNIT, "u_vecunit."),
}

MACRO = "fakeram7_"
SRAM_PINS = ("ce_in", "we_in", "addr_in", "wd_in")
FEW = 3

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class Unreadable(Exception):
    pass


def say(text):
    print(text, flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.sequential = False
        self.trees = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def tree(self, pin):
        """The parsed function of an output pin, or of the next state for pin None."""
        if pin not in self.trees:
            text = self.state.get("next_state") if pin is None else self.functions.get(pin)
            if not text:
                raise Unreadable(f"{self.name} has no function for {pin or 'its next state'}")
            try:
                self.trees[pin] = parse_function(text)
            except Unreadable as error:
                raise Unreadable(f"{self.name}: {error}")
        return self.trees[pin]


def normal(expression):
    """A Liberty expression without blanks and outer parentheses, with A' written as !A."""
    text = re.sub(r"\s+", "", expression)
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"!\1", text)
    while True:
        if text.startswith("!(") and text.endswith(")") and balanced(text[2:-1]):
            text = "!" + text[2:-1]
        elif text.startswith("(") and text.endswith(")") and balanced(text[1:-1]):
            text = text[1:-1]
        else:
            return text


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def literal(expression):
    """(name, inverted) for a bare or negated name, else None."""
    match = re.fullmatch(r"(!?)([A-Za-z_][A-Za-z0-9_]*)", normal(expression))
    return (match.group(2), match.group(1) == "!") if match else None


# Three-valued evaluation of Liberty functions, with None for unknown

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])\b|([!'*&+|^()]))")


def parse_function(text):
    """A Liberty function as a tree of ("name", pin), ("constant", value), ("not", tree) and
    ("and" | "or" | "xor", [trees]). Juxtaposed operands are ANDed."""
    tokens = []
    position = 0
    while text[position:].strip():
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"cannot read the function {text!r} at {text[position:].strip()!r}")
        name, constant, mark = match.groups()
        tokens.append(("name", name) if name else ("constant", int(constant)) if constant else ("mark", mark))
        position = match.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take(value):
        nonlocal position
        if peek() != ("mark", value):
            raise Unreadable(f"cannot read the function {text!r}: expected {value!r}")
        position += 1

    def starts_operand():
        kind, value = peek()
        return kind in ("name", "constant") or value in ("(", "!")

    def sum_of():
        terms = [product_of()]
        while peek() in (("mark", "+"), ("mark", "|")):
            take(peek()[1])
            terms.append(product_of())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product_of():
        factors = [xor_of()]
        while peek() in (("mark", "*"), ("mark", "&")) or starts_operand():
            if not starts_operand():
                take(peek()[1])
            factors.append(xor_of())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor_of():
        operands = [unary()]
        while peek() == ("mark", "^"):
            take("^")
            operands.append(unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def unary():
        nonlocal position
        if peek() == ("mark", "!"):
            take("!")
            return ("not", unary())
        kind, value = peek()
        if kind in ("name", "constant"):
            position += 1
            tree = (kind, value)
        elif value == "(":
            take("(")
            tree = sum_of()
            take(")")
        else:
            raise Unreadable(f"cannot read the function {text!r}: unexpected {value or 'end'!r}")
        while peek() == ("mark", "'"):
            take("'")
            tree = ("not", tree)
        return tree

    tree = sum_of()
    if position != len(tokens):
        raise Unreadable(f"cannot read the function {text!r}: {peek()[1]!r} left over")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    if tree[0] == "not":
        return names_in(tree[1])
    return set().union(*(names_in(item) for item in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values.get(tree[1])
    if kind == "constant":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return 0 if 0 in results else None if None in results else 1
    if kind == "or":
        return 1 if 1 in results else None if None in results else 0
    return None if None in results else sum(results) % 2


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    header = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clear|preset|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;?")
    depth = 0
    cell = None
    cell_depth = pin = pin_depth = state_depth = None
    try:
        with opener(path, "rt") as stream:
            for line in stream:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name) if name in wanted else None
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin, pin_depth = name.strip(), depth
                    elif cell is not None and kind == "ff":
                        names = [part.strip() for part in name.split(",")]
                        cell.state = {"vars": names}
                        cell.sequential = True
                        state_depth = depth
                    elif cell is not None:
                        cell.sequential = True
                elif cell is not None:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if state_depth is not None and key in ("clear", "preset", "clocked_on", "next_state"):
                            cell.state[key] = value
                        elif pin is not None and key == "direction":
                            cell.directions[pin] = value
                        elif pin is not None and key == "function":
                            cell.functions[pin] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if state_depth is not None and depth <= state_depth:
                    state_depth = None
                if cell is not None and depth <= cell_depth:
                    cells[cell.name] = cell
                    cell = None
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read Liberty {path}: {error}")
    if depth != 0:
        raise Unreadable(f"Liberty {path} ends inside a group")


def liberty_files(types, extra):
    """The SS Liberty of every flavor that the netlist uses, and the Liberty of each macro."""
    files = list(extra)
    home = os.environ.get("FLOW_HOME")
    if not home:
        if files:
            return files
        raise Unreadable("FLOW_HOME is not set and no --liberty was given")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    flavors = {match.group(1) for match in (re.search(r"_ASAP7_75t_(SL|L|R)$", name) for name in types) if match}
    for suffix in sorted(flavors):
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{FLAVORS[suffix]}_SS_nldm_2*.lib*")))
            if not found:
                raise Unreadable(f"no {group} {FLAVORS[suffix]} SS Liberty in {folder}")
            files.append(found[0])
    for name in sorted(types):
        macro = os.path.join(folder, f"{name}.lib")
        if not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and os.path.isfile(macro):
            files.append(macro)
    return files


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens_of(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        # Leave an escaped name cut at the backslash to the end-of-file error
        if not match and text[position:].strip() == "\\":
            break
        if not match:
            raise Unreadable(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise Unreadable(f"line {line}: unsized constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size) for digit in digits)
    bits = bits[-width:].rjust(width, "0")
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read netlist {path}: {error}")
    try:
        return parse_netlist(path, text)
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")


def parse_netlist(path, text):
    tokens = tokens_of(text)
    netlist = Netlist(path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise Unreadable("the file ends before endmodule")
        return tokens[position]

    def take(value=None):
        nonlocal position
        token = peek()
        if value is not None and token[1] != value:
            raise Unreadable(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        position += 1
        return token

    def number():
        token = take()
        if token[0] != "number" or not token[1].isdigit():
            raise Unreadable(f"line {token[2]}: expected a number, found {token[1]!r}")
        return int(token[1])

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            result = expression()
            while peek()[1] == ",":
                take(",")
                result += expression()
            take("}")
            return result
        token = take()
        if token[0] == "number":
            return constant_bits(token[1], token[2])
        if token[0] != "name":
            raise Unreadable(f"line {token[2]}: cannot read {token[1]!r} in a connection")
        name = token[1]
        if peek()[1] != "[":
            return netlist.bits(name)
        take("[")
        high = number()
        low = high
        if peek()[1] == ":":
            take(":")
            low = number()
        take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(kind):
        msb = lsb = None
        if peek()[1] == "[":
            take("[")
            msb = number()
            take(":")
            lsb = number()
            take("]")
        while True:
            token = take()
            if token[0] != "name":
                raise Unreadable(f"line {token[2]}: expected a name in a {kind} declaration")
            if msb is not None:
                netlist.widths[token[1]] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                netlist.ports[token[1]] = kind
            if take()[1] == ";":
                return

    while peek()[1] != "module":
        take()
    take("module")
    netlist.top = take()[1]
    while take()[1] != ";":
        pass

    while True:
        token = take()
        word, line = token[1], token[2]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            declaration(word)
        elif word == "assign":
            target = expression()
            take("=")
            value = expression()
            take(";")
            if len(target) != len(value):
                raise Unreadable(f"line {line}: assign of {len(value)} bits to {len(target)}")
            for left, right in zip(target, value):
                netlist.aliases.setdefault(left, []).append(right)
        elif token[0] == "name":
            kind = word
            if peek()[1] == "#":
                raise Unreadable(f"line {line}: parameters on instance of {kind} are not supported")
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                if peek()[1] != ".":
                    raise Unreadable(f"line {peek()[2]}: connection by position in {name} is not supported")
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise Unreadable(f"line {line}: instance {name} appears twice")
            netlist.instances[name] = (kind, pins)
        else:
            raise Unreadable(f"line {line}: cannot read {word!r}")
    while position < len(tokens):
        if take()[1] == "module":
            raise Unreadable("more than one module, so the netlist is not flat")
    return netlist


def connect(netlist, cells):
    # Physical cells without connections (taps, fillers) need no Liberty.
    missing = sorted({kind for kind, pins in netlist.instances.values() if kind not in cells and pins})
    if missing:
        raise Unreadable("cells not in the Liberty: " + ", ".join(missing))
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(name):
                netlist.drivers.setdefault(bit, []).append(("port", name))
    for name, (kind, pins) in netlist.instances.items():
        if not pins:
            continue
        cell = cells[kind]
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise Unreadable(f"instance {name}: {kind} has no pin {pin}")
            if direction == "output":
                for bit in bits:
                    netlist.drivers.setdefault(bit, []).append(("pin", name, pin))
    for bit, values in netlist.aliases.items():
        for value in values:
            netlist.drivers.setdefault(bit, []).append(("alias", value))


# Tracing

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.reached = {}

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def follow(self, net):
        """Walk back through buffers, inverters and assigns to the first other driver.

        Returns (kind, what, inverted) with kind port, constant, pin, undriven or loop."""
        inverted = False
        seen = set()
        while True:
            if net is None:
                return "undriven", "an open pin", inverted
            if net.startswith("'"):
                return "constant", net[1:], inverted
            if net in seen:
                return "loop", net, inverted
            seen.add(net)
            drivers = self.netlist.drivers.get(net, [])
            if not drivers:
                return "undriven", net, inverted
            if len(drivers) > 1:
                raise Unreadable(f"net {net} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                return "port", driver[1], inverted
            if driver[0] == "alias":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            cell = self.cell(instance)
            function = normal(cell.functions.get(pin, ""))
            if function in ("0", "1"):
                return "constant", function, inverted
            inputs = cell.inputs()
            if cell.sequential or len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0]):
                return "pin", (instance, pin), inverted
            inverted ^= function.startswith("!")
            net = self.net(instance, inputs[0])

    def clock(self, instance):
        cell = self.cell(instance)
        found = literal(cell.state.get("clocked_on", ""))
        if not found:
            return None
        kind, what, _ = self.follow(self.net(instance, found[0]))
        return what if kind == "port" else None

    def controls(self, instance):
        """Each asynchronous control of a flop: (pin, active level, state it forces, net)."""
        cell = self.cell(instance)
        result = []
        for key, state in (("clear", 0), ("preset", 1)):
            if cell.state is None or key not in cell.state:
                continue
            found = literal(cell.state[key])
            if not found:
                raise Unreadable(f"{cell.name}: cannot read its {key} {cell.state[key]!r}")
            pin, inverted = found
            result.append((pin, 0 if inverted else 1, state, self.net(instance, pin)))
        return result

    def active(self, instance):
        """The controls that are not tied to their inactive level, and a fault for any tied active."""
        live = []
        for pin, level, state, net in self.controls(instance):
            kind, what, inverted = self.follow(net)
            if kind == "constant" and what in "01":
                if int(what) ^ inverted == level:
                    return live, f"{instance} pin {pin} is tied active"
                continue
            live.append((pin, level, state, net))
        return live, None

    def output_state(self, instance, pin, value):
        """The first state variable's value for which the flop's output pin reads value."""
        cell = self.cell(instance)
        found = literal(cell.functions.get(pin, ""))
        names = cell.state["vars"]
        if not found or found[0] not in names:
            return None
        flip = found[1] ^ (names.index(found[0]) == 1)
        return value ^ flip

    def root(self, net, level, stages, depth=0):
        """Trace the net that must be at level to assert a clear, through buffers, inverters and
        synchronizer flops, to the pin or other driver that asserts it."""
        kind, what, inverted = self.follow(net)
        level ^= inverted
        if kind == "port":
            return ("port", what, level)
        if kind == "constant":
            return ("constant", what, level)
        if kind != "pin":
            return (kind, what, level)
        instance, pin = what
        cell = self.cell(instance)
        if cell.state is None or depth > 8:
            return ("cell", f"{instance} ({cell.name})", level)
        state = self.output_state(instance, pin, level)
        live, fault = self.active(instance)
        if state is None or fault:
            return ("cell", fault or f"{instance} pin {pin}", level)
        forcing = [control for control in live if control[2] == state]
        if len(live) != 1:
            return ("cell", f"{instance} ({cell.name}) with {len(live)} live asynchronous controls", level)
        if not forcing:
            return ("cell", f"{instance} pin {pin}, which its reset drives inactive", level)
        stages.append(instance)
        _, control_level, _, control_net = forcing[0]
        return self.root(control_net, control_level, stages, depth + 1)

    def synchronizer(self, instance):
        """Flops in the synchronizer chain ending at instance, and a fault if it is not one."""
        chain = [instance]
        clock = self.clock(instance)
        while True:
            data = literal(self.cell(chain[-1]).state.get("next_state", ""))
            if not data:
                return chain, f"{chain[-1]} has a next state that is not one pin"
            kind, what, _ = self.follow(self.net(chain[-1], data[0]))
            if kind == "constant":
                return chain, None
            if kind != "pin" or self.cell(what[0]).state is None:
                return chain, f"{chain[-1]} is fed by {what if kind != 'pin' else what[0]}, not a constant or flop"
            if self.clock(what[0]) != clock:
                return chain, f"{what[0]} is not clocked by {clock}"
            if what[0] in chain or len(chain) > 8:
                return chain, f"{what[0]} closes a loop"
            chain.append(what[0])

    def clock_name(self, instance):
        found = literal(self.cell(instance).state.get("clocked_on", ""))
        if not found:
            return "no clock pin"
        kind, what, _ = self.follow(self.net(instance, found[0]))
        if kind == "pin":
            return f"the output of {what[0]}"
        return what if kind == "port" else f"{kind} {what}"

    def origin(self, net):
        """The driver of a net behind any assigns: (port, name), (constant, value), (pin, (instance,
        pin)) or (undriven, net)."""
        seen = set()
        while True:
            if net is None:
                return "undriven", "an open pin"
            if net.startswith("'"):
                return "constant", net[1:]
            if net in seen:
                raise Unreadable(f"net {net} is assigned from itself")
            seen.add(net)
            drivers = self.netlist.drivers.get(net, [])
            if not drivers:
                return "undriven", net
            if len(drivers) > 1:
                raise Unreadable(f"net {net} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                return "port", driver[1]
            if driver[0] != "alias":
                return "pin", (driver[1], driver[2])
            net = driver[1]

    def role(self, instance):
        kind = self.netlist.instances[instance][0]
        cell = self.cells[kind]
        if kind.startswith(MACRO):
            return "macro"
        return "flop" if cell.state is not None or cell.sequential else "gate"

    def gate_inputs(self, instance, pin):
        """The parsed function of a gate's output pin and the net on each pin that it reads."""
        cell = self.cell(instance)
        tree = cell.tree(pin)
        nets = {}
        for name in names_in(tree):
            if cell.directions.get(name) != "input":
                raise Unreadable(f"{cell.name}: the function of {pin} reads {name}, which is not an input")
            nets[name] = self.net(instance, name)
        return tree, nets

    def flop_output(self, instance, pin, state):
        """The value on a flop's output pin while its first state variable holds state."""
        cell = self.cell(instance)
        names = cell.state["vars"]
        values = {names[0]: state}
        if len(names) > 1:
            values[names[1]] = 1 - state
        return evaluate(cell.tree(pin), values)

    def reset_ports(self, net):
        """Input ports that can drive a net through logic and through the asynchronous controls of
        the flops met on the way."""
        if net in self.reached:
            return self.reached[net]
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind, what = self.origin(current)
            if kind == "port":
                found.add(what)
            if kind != "pin":
                continue
            instance, pin = what
            role = self.role(instance)
            if role == "gate":
                stack += self.gate_inputs(instance, pin)[1].values()
            elif role == "flop":
                stack += [control[3] for control in self.active(instance)[0]]
        self.reached[net] = found
        return found

    def resets(self, instance):
        """Each live asynchronous control of a flop, with the state it forces and the ports that
        can assert it."""
        return [(pin, state, self.reset_ports(net)) for pin, _, state, net in self.active(instance)[0]]


class Cone:
    """The logic behind some nets, back to flop and macro outputs, ports and constants."""

    def __init__(self, tracer, nets):
        self.tracer = tracer
        self.nodes = {}
        self.order = []
        for net in nets:
            self.add(net)
        self.keys = {node[1] for node in self.nodes.values() if node[0] == "source"}

        # Count the gates to each source, so that the nearest are named first
        self.depth = {}
        level = dict.fromkeys(nets, 0)
        queue = list(level)
        for net in queue:
            node = self.nodes[net]
            if node[0] == "source":
                self.depth.setdefault(node[1], level[net])
            elif node[0] == "gate":
                for input_net in node[2].values():
                    if input_net not in level:
                        level[input_net] = level[net] + 1
                        queue.append(input_net)

    def add(self, root):
        stack = [(root, False)]
        open_nets = set()
        while stack:
            net, done = stack.pop()
            if done:
                open_nets.discard(net)
                self.order.append(net)
                continue
            if net in open_nets:
                raise Unreadable(f"net {net} closes a loop of logic")
            if net in self.nodes:
                continue
            kind, what = self.tracer.origin(net)
            if kind == "constant":
                node = ("constant", int(what) if what in ("0", "1") else None)
            elif kind == "port":
                node = ("source", ("port", what))
            elif kind == "undriven":
                node = ("source", ("undriven", what))
            elif self.tracer.role(what[0]) != "gate":
                node = ("source", (self.tracer.role(what[0]), what[0], what[1]))
            else:
                tree, inputs = self.tracer.gate_inputs(*what)
                open_nets.add(net)
                stack.append((net, True))
                stack += [(input_net, False) for input_net in inputs.values()]
                node = ("gate", tree, inputs)
            self.nodes[net] = node
            if node[0] != "gate":
                self.order.append(net)

    def flops(self):
        """The flops of the cone, nearest first."""
        nearest = {}
        for key, depth in self.depth.items():
            if key[0] == "flop":
                nearest[key[1]] = min(depth, nearest.get(key[1], depth))
        return by_depth(nearest)

    def evaluate(self, forced):
        """Every net's value with the given sources forced and the others unknown."""
        values = {}
        for net in self.order:
            node = self.nodes[net]
            if node[0] == "constant":
                values[net] = node[1]
            elif node[0] == "source":
                values[net] = forced.get(node[1])
            else:
                values[net] = evaluate(node[1], {name: values.get(input_net) for name, input_net in node[2].items()})
        return values

    def in_reset(self, instance, state):
        """Forced values of a flop's output pins in the cone while it holds state."""
        return {key: self.tracer.flop_output(instance, key[2], state) for key in self.keys
                if key[0] == "flop" and key[1] == instance}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def by_depth(depths):
    """Names ordered by their depth and then by name, with indices in numeric order."""
    return sorted(depths, key=lambda name: (depths[name], natural(name)))


def base_name(instance):
    return instance.split("$", 1)[0]


def register_bits(tracer, register):
    """The flops of a register by bit. Tie cells that the flow names after their flop are left out."""
    pattern = re.compile(re.escape(register) + r"(\[(\d+)\])?$")
    found = {}
    for instance in tracer.netlist.instances:
        match = pattern.match(base_name(instance))
        if match and tracer.cell(instance).state is not None:
            index = int(match.group(2)) if match.group(2) else None
            found.setdefault(index, []).append(instance)
    return found


def check_cleared(tracer, design, domain, register, bits, output):
    """Faults of one cleared register, and the rows of its synchronizer and source."""
    faults = []
    found = register_bits(tracer, register)
    wanted = list(range(bits)) if bits > 1 else [None]
    for index in wanted:
        if index not in found:
            faults.append(f"{register}{'' if index is None else f'[{index}]'} is missing")
    extra = sorted(set(found) - set(wanted), key=lambda index: -1 if index is None else index)
    if extra:
        faults.append(f"{register} has bits not expected: {extra}")
    instances = [instance for index in wanted for instance in found.get(index, [])]

    clock = design["clocks"][domain]
    pin = design["resets"][domain]
    sources = set()
    synchronizers = set()
    for instance in instances:
        if tracer.clock(instance) != clock:
            faults.append(f"{instance} is clocked by {tracer.clock_name(instance)}, not {clock}")
        live, fault = tracer.active(instance)
        if fault:
            faults.append(fault)
        if len(live) != 1:
            faults.append(f"{instance} has {len(live)} live asynchronous controls, not one")
            continue
        control_pin, control_level, _, control_net = live[0]
        stages = []
        kind, what, level = tracer.root(control_net, control_level, stages)
        sources.add(what if kind == "port" else f"{kind} {what}")
        if kind != "port":
            fault = f"{instance} pin {control_pin} is cleared by {kind} {what}"
            asserting = sorted(tracer.reset_ports(control_net) & set(design["resets"].values()))
            if asserting:
                fault += f", which {' and '.join(asserting)} can assert"
            faults.append(fault)
        elif what != pin:
            faults.append(f"{instance} pin {control_pin} is cleared from {what}, not {pin}")
        elif level != 0:
            faults.append(f"{instance} pin {control_pin} is asserted while {what} is high")
        if kind == "port" and not stages:
            faults.append(f"{instance} pin {control_pin} reaches {what} through no synchronizer")
        for stage in stages:
            chain, fault = tracer.synchronizer(stage)
            synchronizers.add(f"{base_name(stage)} ({len(chain)} flops)")
            if fault:
                faults.append(fault)
            elif len(chain) < 2:
                faults.append(f"synchronizer {base_name(stage)} has {len(chain)} flop")
            for flop in chain:
                if tracer.clock(flop) != clock:
                    faults.append(f"synchronizer flop {flop} is clocked by {tracer.clock_name(flop)}, not {clock}")
                flop_live, flop_fault = tracer.active(flop)
                if flop_fault or len(flop_live) != 1:
                    faults.append(flop_fault or f"synchronizer flop {flop} has {len(flop_live)} live controls")
                    continue
                flop_kind, flop_what, flop_level = tracer.root(flop_live[0][3], flop_live[0][1], [])
                if (flop_kind, flop_what, flop_level) != ("port", pin, 0):
                    faults.append(f"synchronizer flop {flop} is reset by {flop_kind} {flop_what}, not {pin} low")

    if output is not None:
        kind, what, inverted = tracer.follow(output)
        if kind != "pin" or base_name(what[0]) != register:
            faults.append(f"output {output} is not driven by {register}")
        elif instances:
            state = tracer.output_state(what[0], what[1], int(inverted))
            live, _ = tracer.active(what[0])
            if state is None or [control[2] for control in live] != [state]:
                faults.append(f"{what[0]} does not drive {output} low while cleared")
    return (faults, len(instances), ", ".join(sorted(synchronizers)) or "-", ", ".join(sorted(sources)) or "-",
            instances)


def check_fields(tracer, design, domain, port):
    """Faults of the flops that drive one output port, which no reset may clear."""
    netlist = tracer.netlist
    clock = design["clocks"][domain]
    if netlist.ports.get(port) != "output":
        return [f"output {port} is missing"], 0, 0, "-", []
    faults = []
    sources = set()
    flops = tied = 0
    instances = []
    for bit in netlist.bits(port):
        kind, what, _ = tracer.follow(bit)
        if kind == "constant":
            tied += 1
            continue
        if kind != "pin" or tracer.cell(what[0]).state is None:
            faults.append(f"output {bit} is driven by {what if kind != 'pin' else what[0]}, not a flop")
            continue
        flops += 1
        instance = what[0]
        instances.append((bit, instance))
        if tracer.clock(instance) != clock:
            faults.append(f"{instance} is clocked by {tracer.clock_name(instance)}, not {clock}")
        live, fault = tracer.active(instance)
        if fault:
            faults.append(fault)
        for control_pin, control_level, _, control_net in live:
            kind, source, _ = tracer.root(control_net, control_level, [])
            sources.add(source)
            faults.append(f"{instance} pin {control_pin} is cleared from {kind} {source}")
    return faults, flops, tied, ", ".join(sorted(sources)) or "none", instances


def few(items):
    items = list(items)
    if len(items) <= FEW:
        return ", ".join(items)
    return f"{', '.join(items[:FEW])} and {len(items) - FEW} more"


def nearest(found):
    """Names from (name, depth) pairs, nearest first, each once."""
    depths = {}
    for name, depth in found:
        depths[name] = min(depth, depths.get(name, depth))
    return by_depth(depths)


def bit_names(pin, width, indices):
    """Bits of a pin or port, with each run of neighbouring bits as one range."""
    if width == 1:
        return [pin]
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return [f"{pin}[{high}]" if high == low else f"{pin}[{high}:{low}]" for high, low in runs]


def scenarios(tracer, cone, resets):
    """Each way in which a reset forces a source of the cone: a flop with a live asynchronous control
    in the state that the control forces, or a reset input at 0. Gives (name, forced values, ports
    that can assert it, depth), nearest first."""
    found = []
    for instance in cone.flops():
        depth = min(depth for key, depth in cone.depth.items() if key[0] == "flop" and key[1] == instance)
        for _, state, ports in tracer.resets(instance):
            found.append((base_name(instance), cone.in_reset(instance, state), ports, depth))
    for key, depth in cone.depth.items():
        if key[0] == "port" and key[1] in resets:
            found.append((key[1], {key: 0}, {key[1]}, depth))
    return sorted(found, key=lambda item: (item[3], natural(item[0])))


def data_cone(tracer, instance):
    """A flop's next-state function, the net on each pin it reads, and the cone behind them."""
    tree = tracer.cell(instance).tree(None)
    nets = {name: tracer.net(instance, name) for name in names_in(tree)}
    return tree, nets, Cone(tracer, nets.values())


def check_idle_cone(tracer, design, domain, instances):
    """Faults of a cleared register whose data input a reset of another input must force to the
    cleared value."""
    others = {pin for name, pin in design["resets"].items() if name != domain}
    faults = []
    for instance in instances:
        live, _ = tracer.active(instance)
        if len(live) != 1:
            continue
        tree, nets, cone = data_cone(tracer, instance)
        judged = 0
        failing = []
        for name, forced, ports, depth in scenarios(tracer, cone, others):
            if not ports & others:
                continue
            judged += 1
            values = cone.evaluate(forced)
            if evaluate(tree, {pin: values.get(net) for pin, net in nets.items()}) != live[0][2]:
                failing.append((name, depth))
        if failing:
            faults.append(f"{base_name(instance)}: its data input is not forced to the cleared value by "
                          f"{len(failing)} of {judged} sources that {' and '.join(sorted(others))} can reset, "
                          f"each alone: {few(nearest(failing))}")
    return faults


def check_field_cones(tracer, design, domain, port, instances):
    """Faults of the port flops whose data cone holds a source that a reset of another input forces."""
    others = {pin for name, pin in design["resets"].items() if name != domain}
    indices = []
    found = []
    for bit, instance in instances:
        _, _, cone = data_cone(tracer, instance)
        sources = [(name, depth) for name, _, ports, depth in scenarios(tracer, cone, others) if ports & others]
        if sources:
            match = re.search(r"\[(\d+)\]$", bit)
            indices.append(int(match.group(1)) if match else 0)
            found += sources
    if not indices:
        return []
    names = nearest(found)
    width = len(tracer.netlist.bits(port))
    return [f"{few(bit_names(port, width, indices))}: the data cone{'' if len(indices) == 1 else 's'} hold"
            f"{'s' if len(indices) == 1 else ''} {len(names)} source{'' if len(names) == 1 else 's'} that "
            f"{' and '.join(sorted(others))} can reset: {few(names)}"]


def check_output_cone(tracer, design, domain, port):
    """Faults of the bits of an output that leave logic rather than a flop, named by the sources that a
    reset of another input forces through that logic."""
    others = {pin for name, pin in design["resets"].items() if name != domain}
    if tracer.netlist.ports.get(port) != "output":
        return []
    bits = tracer.netlist.bits(port)
    indices = []
    found = []
    for offset, bit in enumerate(bits):
        kind, what, _ = tracer.follow(bit)
        if kind != "pin" or tracer.cell(what[0]).state is not None:
            continue
        cone = Cone(tracer, [bit])
        sources = [(name, depth) for name, _, ports, depth in scenarios(tracer, cone, others) if ports & others]
        if sources:
            indices.append(len(bits) - 1 - offset)
            found += sources
    if not indices:
        return []
    names = nearest(found)
    return [f"{few(bit_names(port, len(bits), indices))} follow{'s' if len(indices) == 1 else ''} through logic "
            f"{len(names)} source{'' if len(names) == 1 else 's'} that {' and '.join(sorted(others))} can reset "
            f"at any instant: {few(names)}"]


def check_sram(tracer, design, macro):
    """Faults and rows of one SRAM macro's input pins."""
    resets = set(design["resets"].values())
    cell = tracer.cell(macro)
    connections = tracer.netlist.instances[macro][1]
    pins = sorted((pin for pin in cell.inputs() if pin != "clk"),
                  key=lambda pin: (SRAM_PINS.index(pin) if pin in SRAM_PINS else len(SRAM_PINS), pin))
    rows = []
    faults = []
    for pin in pins:
        nets = connections.get(pin, [])
        if not nets:
            faults.append(f"{macro} {pin} is not connected")
            rows.append([macro, pin, 0, "-", "-", "-", "FAIL"])
            continue
        width = len(nets)
        pin_faults = []
        flops = set()
        cleared = set()
        closers = []
        reset_bits = []
        reset_sources = []
        for offset, net in enumerate(nets):
            name = bit_names(pin, width, [width - 1 - offset])[0]
            cone = Cone(tracer, [net])
            flops.update(cone.flops())
            cleared.update(instance for instance in cone.flops() if tracer.active(instance)[0])
            found = scenarios(tracer, cone, resets)

            # Data, address and write enable: no reset at all
            if pin != "ce_in":
                if found:
                    reset_bits.append(offset)
                    reset_sources += [(source, depth) for source, _, _, depth in found]
                continue

            # Enable: every reset closes it, and one of them is a reset of both inputs
            forcing = []
            failing = []
            for source, forced, asserting, depth in found:
                if cone.evaluate(forced)[net] == 0:
                    forcing.append((source, depth, asserting))
                else:
                    failing.append((source, depth))
            both = [(source, depth) for source, depth, asserting in forcing if asserting >= resets]
            closers += both
            if failing:
                alone = "source alone" if len(failing) == 1 else "sources, each alone"
                pin_faults.append(f"{macro} {name} is not forced low by the reset of {len(failing)} {alone}: "
                                  f"{few(nearest(failing))}")
            if not forcing:
                pin_faults.append(f"{macro}: no reset forces {name} low")
            elif not both:
                pin_faults.append(f"{macro}: {name} is forced low by no source that "
                                  f"{' and '.join(sorted(resets))} both reset, only by "
                                  f"{few(nearest((source, depth) for source, depth, _ in forcing))}")

        if reset_bits:
            names = nearest(reset_sources)
            bits = bit_names(pin, width, [width - 1 - offset for offset in reset_bits])
            pin_faults.append(f"{macro} {few(bits)} follow{'s' if len(reset_bits) == 1 else ''} {len(names)} "
                              f"asynchronously reset source{'' if len(names) == 1 else 's'}: {few(names)}")
        rows.append([macro, pin, width, len(flops), len(cleared), few(nearest(closers)) or "-",
                     "FAIL" if pin_faults else "ok"])
        faults += pin_faults
    return rows, faults


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Trace the asynchronous clears behind the port registers of "
                                     "the load-store unit or the vector unit, and behind the vector unit's "
                                     "SRAM pins, to the reset inputs on a flat gate-level netlist.")
    parser.add_argument("netlist", help="flat gate-level netlist of lsu, vecunit, vecunit9 or vecunit_reduced "
                        "(the stock flow's 1_2_yosys.v)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file to read besides the ASAP7 SS files that FLOW_HOME gives")
    parser.add_argument("--lb-depth", type=int, default=8,
                        help="LB_DEPTH of an lsu netlist, which sets the owed count's width")
    parser.add_argument("--rules", choices=("all", "ports", "srams"), default="all",
                        help="judge the port registers, the SRAM pins or both")
    options = parser.parse_args()
    if options.lb_depth < 1:
        parser.error("--lb-depth must be at least 1")

    try:
        say(f"reset_domains: reading {options.netlist}")
        netlist = read_netlist(options.netlist)
        if netlist.top not in DESIGNS:
            raise Unreadable(f"the netlist's module is {netlist.top}, not one of {', '.join(DESIGNS)}")
        design, prefix = DESIGNS[netlist.top]
        if options.rules == "srams" and not design["srams"]:
            raise Unreadable(f"{netlist.top} has no SRAM rules")
        types = {kind for kind, _ in netlist.instances.values()}
        say(f"reset_domains: {len(netlist.instances)} instances of {len(types)} cells")
        cells = {}
        for path in liberty_files(types, options.liberty):
            say(f"reset_domains: reading Liberty {os.path.basename(path)}")
            read_liberty(path, types, cells)
        connect(netlist, cells)

        # Parse every function now, so that an operator not understood stops the check
        for kind in types & set(cells):
            cell = cells[kind]
            for pin in cell.functions:
                cell.tree(pin)
            if cell.state is not None and "next_state" in cell.state:
                cell.tree(None)

        tracer = Tracer(netlist, cells)
        clocks = design["clocks"]

        # Port registers
        rows = []
        faults = []
        if options.rules in ("all", "ports"):
            say(f"reset_domains: checking the port registers of {netlist.top}")
            owed_bits = math.ceil(math.log2(options.lb_depth + 1))
            for port, domain, label, register, output in design["cleared"]:
                bits = owed_bits if output is None else 1
                found, count, synchronizer, source, instances = check_cleared(tracer, design, domain,
                                                                              prefix + register, bits, output)
                if design["cones"] and output in ("cmd_ready", "rsp_valid"):
                    found += check_idle_cone(tracer, design, domain, instances)
                if design["cones"] and output is not None:
                    found += check_output_cone(tracer, design, domain, output)
                rows.append([port, label, f"{count}/{bits}", clocks[domain], synchronizer, source,
                             "FAIL" if found else "ok"])
                faults += found
            for port, domain, outputs in design["fields"]:
                for output in outputs:
                    found, flops, tied, source, instances = check_fields(tracer, design, domain, output)
                    if design["cones"]:
                        found += check_field_cones(tracer, design, domain, output, instances)
                        found += check_output_cone(tracer, design, domain, output)
                    note = f"{flops}" + (f", {tied} tied" if tied else "")
                    rows.append([port, output, note, clocks[domain], "-", source, "FAIL" if found else "ok"])
                    faults += found
            listed = ({output for *_, output in design["cleared"] if output}
                      | {name for *_, outputs in design["fields"] for name in outputs})
            for name, direction in sorted(netlist.ports.items()):
                if direction != "input" and name not in listed:
                    faults.append(f"output {name} is not a listed port register")

        # SRAM pins
        sram_rows = []
        if design["srams"] and options.rules in ("all", "srams"):
            macros = sorted(name for name, (kind, _) in netlist.instances.items() if kind.startswith(MACRO))
            say(f"reset_domains: tracing the input pins of {len(macros)} SRAMs")
            if not macros:
                faults.append(f"the netlist has no {MACRO}* macro")
            for macro in macros:
                found_rows, found = check_sram(tracer, design, macro)
                sram_rows += found_rows
                faults += found
    except Unreadable as error:
        say(f"reset_domains: ERROR {error}")
        return 2

    if rows:
        say("")
        say(table(rows, ["Port", "Register", "Bits", "Clock", "Synchronizer", "Cleared from", "Result"]))
    if sram_rows:
        say("")
        say(table(sram_rows, ["SRAM", "Pins", "Bits", "Cone flops", "Asynchronous", "Closed by", "Result"]))
    say("")
    for fault in faults:
        say(f"reset_domains: FAIL {fault}")
    count = f"{len(faults)} fault{'' if len(faults) == 1 else 's'}"
    say(f"reset_domains: {'FAIL' if faults else 'PASS'} ({count}) on {options.netlist}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
