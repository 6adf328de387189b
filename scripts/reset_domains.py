#!/usr/bin/env python3
# Reset domains of the load-store unit's port registers

import argparse
import glob
import gzip
import math
import os
import re
import sys

CLOCKS = {"core": "core_clk", "memory": "mem_clk"}
RESETS = {"core": "core_rst_n", "memory": "mem_rst_n"}

# Valid and ready bits, and the owed count, each cleared by its own port's input alone
CLEARED = [
    ("issue", "core", "iss_ready", "u_issue.iss_ready", "iss_ready"),
    ("load answer", "core", "ld_valid", "u_answer_queue.ld_valid", "ld_valid"),
    ("memory request", "memory", "mreq_valid", "u_memory_side.mreq_valid", "mreq_valid"),
    ("memory response", "memory", "mrsp_ready", "u_memory_side.mrsp_ready", "mrsp_ready"),
    ("memory side", "memory", "owed count", "u_memory_side.owed", None),
]

# Port register fields, never cleared
FIELDS = [
    ("load answer", "core", ["ld_tag", "ld_data"]),
    ("memory request", "memory", ["mreq_write", "mreq_addr", "mreq_wdata", "mreq_wmask"]),
]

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

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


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
            if key not in cell.state:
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


def check_cleared(tracer, domain, register, bits, output):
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

    clock = CLOCKS[domain]
    pin = RESETS[domain]
    sources = set()
    synchronizers = set()
    for instance in instances:
        if tracer.clock(instance) != clock:
            faults.append(f"{instance} is clocked by {tracer.clock(instance) or 'no clock pin'}, not {clock}")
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
            faults.append(f"{instance} pin {control_pin} is cleared by {kind} {what}")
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
                    faults.append(f"synchronizer flop {flop} is clocked by {tracer.clock(flop)}, not {clock}")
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
    return faults, len(instances), ", ".join(sorted(synchronizers)) or "-", ", ".join(sorted(sources)) or "-"


def check_fields(tracer, domain, port):
    """Faults of the flops that drive one output port, which no reset may clear."""
    netlist = tracer.netlist
    clock = CLOCKS[domain]
    if netlist.ports.get(port) != "output":
        return [f"output {port} is missing"], 0, 0, "-"
    faults = []
    sources = set()
    flops = tied = 0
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
        if tracer.clock(instance) != clock:
            faults.append(f"{instance} is clocked by {tracer.clock(instance)}, not {clock}")
        live, fault = tracer.active(instance)
        if fault:
            faults.append(fault)
        for control_pin, control_level, _, control_net in live:
            kind, source, _ = tracer.root(control_net, control_level, [])
            sources.add(source)
            faults.append(f"{instance} pin {control_pin} is cleared from {kind} {source}")
    return faults, flops, tied, ", ".join(sorted(sources)) or "none"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Trace the asynchronous clear of every port register of "
                                     "the load-store unit to its reset pin on a gate-level netlist.")
    parser.add_argument("netlist", help="flat gate-level netlist of lsu (the stock flow's 1_2_yosys.v)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file to read besides the ASAP7 SS files that FLOW_HOME gives")
    parser.add_argument("--lb-depth", type=int, default=8,
                        help="LB_DEPTH of the netlist, which sets the owed count's width")
    options = parser.parse_args()
    if options.lb_depth < 1:
        parser.error("--lb-depth must be at least 1")

    try:
        say(f"reset_domains: reading {options.netlist}")
        netlist = read_netlist(options.netlist)
        if netlist.top != "lsu":
            raise Unreadable(f"the netlist's module is {netlist.top}, not lsu")
        types = {kind for kind, _ in netlist.instances.values()}
        say(f"reset_domains: {len(netlist.instances)} instances of {len(types)} cells")
        cells = {}
        for path in liberty_files(types, options.liberty):
            say(f"reset_domains: reading Liberty {os.path.basename(path)}")
            read_liberty(path, types, cells)
        connect(netlist, cells)
        tracer = Tracer(netlist, cells)

        rows = []
        faults = []
        owed_bits = math.ceil(math.log2(options.lb_depth + 1))
        for port, domain, label, register, output in CLEARED:
            bits = owed_bits if output is None else 1
            found, count, synchronizer, source = check_cleared(tracer, domain, register, bits, output)
            rows.append([port, label, f"{count}/{bits}", CLOCKS[domain], synchronizer, source,
                         "FAIL" if found else "ok"])
            faults += found
        for port, domain, outputs in FIELDS:
            for output in outputs:
                found, flops, tied, source = check_fields(tracer, domain, output)
                note = f"{flops}" + (f", {tied} tied" if tied else "")
                rows.append([port, output, note, CLOCKS[domain], "-", source, "FAIL" if found else "ok"])
                faults += found
        listed = {output for *_, output in CLEARED if output} | {name for *_, outputs in FIELDS for name in outputs}
        for name, direction in sorted(netlist.ports.items()):
            if direction != "input" and name not in listed:
                faults.append(f"output {name} is not a listed port register")
    except Unreadable as error:
        say(f"reset_domains: ERROR {error}")
        return 2

    say("")
    say(table(rows, ["Port", "Register", "Bits", "Clock", "Synchronizer", "Cleared from", "Result"]))
    say("")
    for fault in faults:
        say(f"reset_domains: FAIL {fault}")
    count = f"{len(faults)} fault{'' if len(faults) == 1 else 's'}"
    say(f"reset_domains: {'FAIL' if faults else 'PASS'} ({count}) on {options.netlist}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
