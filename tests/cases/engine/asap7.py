# ASAP7 tables and a small timer

import copy
import gzip
import hashlib
import math
import os
import re

FLAVORS = ["SLVT", "LVT", "RVT"]
SUFFIX = {"SLVT": "SL", "LVT": "L", "RVT": "R"}
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
MODE = "func"
DERATE_EARLY = 0.95
DERATE_LATE = 1.05
UNCERTAINTY_SETUP = 20.0
UNCERTAINTY_HOLD = 5.0
CLOCK_SLEW = 15.0
SLEW_LIMIT_DEFAULT = 320.0
LN9 = math.log(9.0)
UNITS = "time=ps cap=fF length=um power=pW res=ohm"


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SystemExit("make_cases: FLOW_HOME is not set")
    return home


LIBERTY_RELEASES = {"INVBUF": "220122.lib.gz", "SEQ": "220123.lib", "AO": "211120.lib.gz", "SIMPLE": "211120.lib.gz"}


def liberty_files(flavor, corner, kinds=("INVBUF", "SEQ")):
    """Paths as the manifest writes them, unexpanded."""
    return [f"$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{kind}_{flavor}_{corner}_nldm_{LIBERTY_RELEASES[kind]}"
            for kind in kinds]


def master_name(base, flavor):
    return f"{base}_ASAP7_75t_{SUFFIX[flavor]}"


def split_master(name):
    base, _, suffix = name.rpartition("_ASAP7_75t_")
    flavor = {value: key for key, value in SUFFIX.items()}[suffix]
    return base, flavor


# Liberty reading

TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    group = {"attrs": {}, "complex": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2].strip('"')
            group["attrs"][name] = value
            position += 3
            continue
        if following != "(":
            raise ValueError(f"liberty: unexpected {following!r} after {name}")
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"] = name
            child["args"] = arguments
            group["groups"].append(child)
        else:
            group["complex"][name] = arguments
    return group, position


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, group):
        self.index1 = numbers(group["complex"]["index_1"][0])
        second = group["complex"].get("index_2")
        self.index2 = numbers(second[0]) if second else None
        self.values = [numbers(row) for row in group["complex"]["values"]]

    @staticmethod
    def bracket(axis, value):
        low = 0
        while low < len(axis) - 2 and value > axis[low + 1]:
            low += 1
        return low, (value - axis[low]) / (axis[low + 1] - axis[low])

    def __call__(self, first, second=None):
        i, fraction1 = self.bracket(self.index1, first)
        if self.index2 is None:
            row = self.values[0]
            return row[i] + fraction1 * (row[i + 1] - row[i])
        j, fraction2 = self.bracket(self.index2, second)
        v00 = self.values[i][j]
        v01 = self.values[i][j + 1]
        v10 = self.values[i + 1][j]
        v11 = self.values[i + 1][j + 1]
        low = v00 + fraction2 * (v01 - v00)
        high = v10 + fraction2 * (v11 - v10)
        return low + fraction1 * (high - low)


class Master:
    def __init__(self, group, default_max_transition):
        self.name = group["args"][0]
        self.area = float(group["attrs"]["area"])
        self.leakage = None
        states = []
        for child in group["groups"]:
            if child["type"] != "leakage_power":
                continue
            if child["attrs"].get("related_pg_pin", "VDD") != "VDD":
                continue
            value = float(child["attrs"]["value"])
            if "when" in child["attrs"]:
                states.append(value)
            else:
                self.leakage = value
        if self.leakage is None:
            self.leakage = sum(states) / len(states) if states else float(group["attrs"].get("cell_leakage_power", 0))
        self.pins = {}
        self.arcs = []
        self.checks = []
        for pin in group["groups"]:
            if pin["type"] != "pin":
                continue
            name = pin["args"][0]
            attrs = pin["attrs"]
            self.pins[name] = {
                "direction": "in" if attrs["direction"] == "input" else "out",
                "cap": float(attrs.get("capacitance", 0)),
                "max_transition": float(attrs.get("max_transition", default_max_transition)),
                "max_capacitance": float(attrs["max_capacitance"]) if "max_capacitance" in attrs else None,
                "function": attrs.get("function"),
            }
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                kind = timing["attrs"].get("timing_type", "combinational")
                tables = {child["type"]: Table(child) for child in timing["groups"]}
                related = timing["attrs"]["related_pin"]
                # A combinational_rise or _fall group has the tables of one output transition only
                if kind in ("combinational", "combinational_rise", "combinational_fall", "rising_edge"):
                    self.arcs.append({
                        "from": related, "to": name, "type": kind,
                        "sense": timing["attrs"].get("timing_sense", "non_unate"),
                        "tables": tables,
                    })
                elif kind in CHECK_KINDS:
                    self.checks.append({"pin": name, "clock": related, "type": kind, "tables": tables})

    def is_buffer(self):
        inputs = [name for name, pin in self.pins.items() if pin["direction"] == "in"]
        outputs = [pin for pin in self.pins.values() if pin["direction"] == "out"]
        return len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"] == inputs[0]


CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "recovery_rising": "recovery",
               "removal_rising": "removal"}
LATE_CHECKS = ("setup", "recovery")


class Library:
    """Every master of the INVBUF files and the named registers, per flavor and corner.

    extra names further cells by Liberty kind ({"AO": ["AO21x1"]}); only those cells of the other
    files are read, and the manifest names every file they come from.
    """

    def __init__(self, extra=None, registers=("DFFHQNx1",)):
        self.cells = {}
        self.picked = {"SEQ": list(registers)}
        for kind, names in (extra or {}).items():
            self.picked.setdefault(kind, [])
            self.picked[kind] += [name for name in names if name not in self.picked[kind]]
        self.kinds = ["INVBUF", "SEQ"] + sorted(kind for kind in self.picked if kind not in ("INVBUF", "SEQ"))
        home = flow_home()
        for corner, _ in CORNERS:
            self.cells[corner] = {}
            for flavor in FLAVORS:
                for kind, path in zip(self.kinds, liberty_files(flavor, corner, self.kinds)):
                    real = path.replace("$FLOW_HOME", home)
                    opener = gzip.open if real.endswith(".gz") else open
                    with opener(real, "rt") as stream:
                        text = stream.read()
                    if kind in self.picked:
                        text = self.only_cells(text, [master_name(base, flavor) for base in self.picked[kind]])
                    self.read(text, corner)
        self.footprints, self.sizes = read_lef(home, self.cells["TT"].keys())

    def files(self, flavor, corner):
        return liberty_files(flavor, corner, self.kinds)

    @staticmethod
    def only_cells(text, names):
        header_end = text.index("  cell (")
        bodies = []
        for name in names:
            start = text.index(f"cell ({name})")
            end = text.find("\n  cell (", start)
            if end < 0:
                end = text.rindex("}")
            bodies.append(text[start:end])
        return text[:header_end] + "\n  ".join(bodies) + "\n}\n"

    def read(self, text, corner):
        tokens = tokenize(text)
        library, _ = parse_group(tokens[5:], 0)
        default_max = float(library["attrs"].get("default_max_transition", SLEW_LIMIT_DEFAULT))
        for group in library["groups"]:
            if group["type"] == "cell":
                master = Master(group, default_max)
                self.cells[corner][master.name] = master

    def master(self, corner, name):
        return self.cells[corner][name]


def read_lef(home, names):
    footprints = {}
    sizes = {}
    wanted = set(names)
    for suffix in ("R", "L", "SL"):
        path = f"{home}/platforms/asap7/lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef"
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            if name not in wanted:
                continue
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            shapes = []
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
                if "USE SIGNAL" in pin.group(2):
                    rects = sorted(re.findall(r"RECT ([^;]+);", pin.group(2)))
                    shapes.append(pin.group(1) + ":" + "|".join(rect.strip() for rect in rects))
            key = size.group(0) + ";" + ";".join(sorted(shapes))
            footprints[name] = hashlib.sha1(key.encode()).hexdigest()[:12]
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return footprints, sizes


# Circuit and timer

class Circuit:
    def __init__(self, design, period):
        self.design = design
        self.period = period
        self.instances = {}
        self.nets = {}
        self.outputs = {}
        self.latency = {}
        self.clock_port = "core_clk"
        self.classes = {}
        self.reasons = {}
        self.clock_buffers = {}
        self.leaf_of = {}
        self.status = {}
        self.clock_slew = {corner: CLOCK_SLEW for corner, _ in CORNERS}
        self.degrade = False
        self.crpr = False

    def add(self, name, base, flavor, x, y, latency=20.0):
        self.instances[name] = {"master": master_name(base, flavor), "x": x, "y": y}
        if base.startswith("DFF"):
            self.latency[name] = latency

    def clock_buffer(self, name, base, x, y, latency=10.0):
        """An untouchable buffer on the clock root, whose input sees this ideal latency."""
        self.instances[name] = {"master": master_name(base, "RVT"), "x": x, "y": y}
        self.clock_buffers[name] = latency
        self.classes[name] = "untouchable"
        self.reasons[name] = "clock"

    def leaf(self, name, buffer, registers, cap=2.0, res=100.0):
        """A leaf clock net from a clock buffer to the clock pins of these registers, timed as a wire."""
        for register in registers:
            self.leaf_of[register] = name
        self.nets[name] = {"driver": f"{buffer}/Y", "sinks": [f"{register}/CLK" for register in registers],
                           "cap": cap, "res": res, "adjust": 0.0, "clock": True, "leaf": True}

    def clock_cell(self, name, base, x, y):
        """An untouchable RVT clock cell inside the tree, below the root buffers."""
        self.instances[name] = {"master": master_name(base, "RVT"), "x": x, "y": y}
        self.classes[name] = "untouchable"
        self.reasons[name] = "clock"

    def clock_wire(self, name, driver, sinks, cap=2.0, res=100.0):
        """A clock net between cells of the tree, timed as a wire like a leaf."""
        self.nets[name] = {"driver": driver, "sinks": list(sinks), "cap": cap, "res": res, "adjust": 0.0,
                           "clock": True, "leaf": True}

    def net(self, name, driver, sinks, cap=0.5, res=20.0, adjust=0.0, trunk=False, shielded=False, waveform=1.0):
        """adjust is extra wire delay in ps before derating, as a reroute leaves it.

        A trunk net has its sinks together at the far end of one wire, so each sees the whole
        resistance and every pin. A shielded net shows its driver an effective capacitance.
        waveform scales the slew reported at the driver pin, as OpenSTA's driver waveform on a
        resistive net exceeds the table slew.
        """
        self.nets[name] = {"driver": driver, "sinks": list(sinks), "cap": cap, "res": res, "adjust": adjust}
        if trunk:
            self.nets[name]["trunk"] = True
        if shielded:
            self.nets[name]["shielded"] = True
        if waveform != 1.0:
            self.nets[name]["waveform"] = waveform

    def output(self, port, x, y, delay_max=0.0, delay_min=0.0, load=4.0):
        self.outputs[port] = {"x": x, "y": y, "max": delay_max, "min": delay_min, "load": load}

    def copy(self):
        return copy.deepcopy(self)

    def swap(self, instance, flavor):
        base, _ = split_master(self.instances[instance]["master"])
        old = self.instances[instance]["master"]
        self.instances[instance]["master"] = master_name(base, flavor)
        return old, self.instances[instance]["master"]

    def clock_net(self):
        registers = sorted(name for name in self.instances if name in self.latency and name not in self.leaf_of)
        sinks = [f"{name}/CLK" for name in registers] + [f"{name}/A" for name in sorted(self.clock_buffers)]
        self.nets[self.clock_port] = {
            "driver": self.clock_port, "sinks": sinks,
            "cap": 2.0, "res": 0.0, "adjust": 0.0, "clock": True,
        }

    def pin_position(self, pin):
        if "/" not in pin:
            if pin in self.outputs:
                return self.outputs[pin]["x"], self.outputs[pin]["y"]
            return 0.0, 0.0
        instance, name = pin.split("/")
        place = self.instances[instance]
        offset = {"A": 0.05, "D": 0.1, "CLK": 0.3, "Y": 0.15, "QN": 0.9}.get(name, 0.1)
        return round(place["x"] + offset, 4), round(place["y"] + 0.135, 4)

    def class_of(self, library, name):
        if name in self.classes:
            return self.classes[name]
        master = library.master("TT", self.instances[name]["master"])
        return "buffer" if master.is_buffer() else "free"


class Timing:
    """Arrival, required and slew of every pin in one scene."""

    def __init__(self, circuit, library, corner):
        self.circuit = circuit
        self.corner = corner
        self.cells = library.cells[corner]
        self.sink_net = {}
        self.driver_net = {}
        for name, net in circuit.nets.items():
            self.driver_net[net["driver"]] = name
            for sink in net["sinks"]:
                self.sink_net[sink] = name
        self.load = {}
        for name, net in circuit.nets.items():
            self.load[net["driver"]] = net["cap"] + sum(self.pin_cap(sink) for sink in net["sinks"])
        self.run()

    def master(self, instance):
        return self.cells[self.circuit.instances[instance]["master"]]

    def pin_cap(self, pin):
        if "/" not in pin:
            return self.circuit.outputs[pin]["load"]
        instance, name = pin.split("/")
        return self.master(instance).pins[name]["cap"]

    def elmore(self, net, sink):
        """Elmore delay of the wire alone, before derating."""
        data = self.circuit.nets[net]
        if data.get("trunk"):
            pins = sum(self.pin_cap(pin) for pin in data["sinks"])
            return data["res"] * (data["cap"] / 2 + pins) / 1000.0
        return data["res"] * (data["cap"] / 2 + self.pin_cap(sink)) / 1000.0

    def wire_delay(self, net, sink):
        """Elmore delay of a star or trunk net with its detours, before derating."""
        data = self.circuit.nets[net]
        if data.get("clock") and not data.get("leaf"):
            instance = sink.split("/")[0]
            if instance in self.circuit.clock_buffers:
                return self.circuit.clock_buffers[instance]
            return self.circuit.latency[instance]
        detour = data.get("sink_adjust", {}).get(sink, 0.0)
        return self.elmore(net, sink) + data["adjust"] + detour

    def sink_slew(self, net, sink, slew):
        """Slew at a sink from its driver's (PERI: the ramp and the wire's step response in quadrature)."""
        if not self.circuit.degrade or self.circuit.nets[net].get("clock"):
            return dict(slew)
        step = LN9 * self.elmore(net, sink)
        return {edge: math.sqrt(value ** 2 + step ** 2) for edge, value in slew.items()}

    def effective_cap(self, net, table, slew_in):
        """One-pole effective capacitance of a pi model with half the wire at each end.

        The ramp time is the output slew over 0.8 (10 to 90%), iterated with the table until it settles.
        """
        data = self.circuit.nets[net]
        near = data["cap"] / 2
        far = data["cap"] / 2 + sum(self.pin_cap(pin) for pin in data["sinks"])
        tau = data["res"] * far / 1000.0
        ceff = near + far
        for _ in range(50):
            ramp = table(slew_in, ceff) / 0.8
            shielding = tau / ramp * (1 - math.exp(-ramp / tau)) if tau > 0 else 0.0
            ceff = (ceff + near + far * (1 - shielding)) / 2
        return ceff

    def run(self):
        circuit = self.circuit
        self.arrival = {}
        self.slew = {}
        self.arcs = []
        order = self.order()
        for pin in order:
            if pin == circuit.clock_port:
                self.arrival[pin] = {"rise_late": 0.0, "fall_late": circuit.period / 2,
                                     "rise_early": 0.0, "fall_early": circuit.period / 2}
                clock_slew = circuit.clock_slew[self.corner]
                self.slew[pin] = {"rise": clock_slew, "fall": clock_slew}
                continue
            if pin in self.sink_net:
                net = self.sink_net[pin]
                driver = circuit.nets[net]["driver"]
                delay = self.wire_delay(net, pin)
                if circuit.nets[net].get("clock") and not circuit.nets[net].get("leaf"):
                    self.arrival[pin] = {key: value + delay for key, value in self.arrival[driver].items()}
                else:
                    self.arrival[pin] = {key: value + delay * (DERATE_LATE if key.endswith("late") else DERATE_EARLY)
                                         for key, value in self.arrival[driver].items()}
                self.slew[pin] = self.sink_slew(net, pin, self.slew[driver])
                continue
            instance, name = pin.split("/")
            master = self.master(instance)
            load = self.load.get(pin, 0.0)
            driven = self.driver_net.get(pin)
            shielded = driven is not None and circuit.nets[driven].get("shielded")
            arrival = {"rise_late": None, "fall_late": None, "rise_early": None, "fall_early": None}
            slew = {"rise": 0.0, "fall": 0.0}
            for arc in master.arcs:
                if arc["to"] != name:
                    continue
                source = f"{instance}/{arc['from']}"
                if source not in self.sink_net and source not in self.driver_net:
                    continue
                record = {"instance": instance, "from": arc["from"], "to": name, "sense": arc["sense"]}
                for out in ("rise", "fall"):
                    if "cell_" + out not in arc["tables"]:
                        continue
                    if arc["type"] == "rising_edge":
                        inputs = ["rise"]
                    elif arc["sense"] == "positive_unate":
                        inputs = [out]
                    elif arc["sense"] == "negative_unate":
                        inputs = ["fall" if out == "rise" else "rise"]
                    else:
                        inputs = ["rise", "fall"]
                    worst = max(inputs, key=lambda edge: self.arrival[source][edge + "_late"])
                    seen = load
                    if shielded:
                        seen = self.effective_cap(driven, arc["tables"][out + "_transition"], self.slew[source][worst])
                    delay = arc["tables"]["cell_" + out](self.slew[source][worst], seen)
                    transition = arc["tables"][out + "_transition"](self.slew[source][worst], seen)
                    record[f"delay_{out}_late"] = delay * DERATE_LATE
                    record[f"delay_{out}_early"] = delay * DERATE_EARLY
                    record[f"slew_{out}"] = transition
                    record[f"input_{out}"] = worst
                    late = self.arrival[source][worst + "_late"] + delay * DERATE_LATE
                    early = min(self.arrival[source][edge + "_early"] for edge in inputs) + delay * DERATE_EARLY
                    if arrival[out + "_late"] is None or late > arrival[out + "_late"]:
                        arrival[out + "_late"] = late
                    if arrival[out + "_early"] is None or early < arrival[out + "_early"]:
                        arrival[out + "_early"] = early
                    slew[out] = max(slew[out], transition)
                self.arcs.append(record)
            self.arrival[pin] = arrival
            if driven is not None and "waveform" in circuit.nets[driven]:
                slew = {edge: value * circuit.nets[driven]["waveform"] for edge, value in slew.items()}
            self.slew[pin] = slew
        self.endpoints = self.checks()
        self.required(order)
        if circuit.crpr:
            self.apply_crpr(order)

    def order(self):
        """Pins in forward order: driver before net sinks, cell inputs before outputs."""
        circuit = self.circuit
        pins = {circuit.clock_port}
        edges = {}
        for net in circuit.nets.values():
            pins.add(net["driver"])
            for sink in net["sinks"]:
                pins.add(sink)
                edges.setdefault(net["driver"], []).append(sink)
        for instance in circuit.instances:
            for arc in self.master(instance).arcs:
                source = f"{instance}/{arc['from']}"
                target = f"{instance}/{arc['to']}"
                if target not in self.driver_net or (source not in self.sink_net and source not in self.driver_net):
                    continue
                pins.update((source, target))
                edges.setdefault(source, []).append(target)
        indegree = {pin: 0 for pin in pins}
        for source, targets in edges.items():
            for target in targets:
                indegree[target] += 1
        ready = sorted(pin for pin, count in indegree.items() if count == 0)
        order = []
        while ready:
            pin = ready.pop(0)
            order.append(pin)
            for target in edges.get(pin, []):
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if len(order) != len(pins):
            raise ValueError("timer: loop in circuit")
        self.edges = edges
        return order

    def checks(self):
        circuit = self.circuit
        endpoints = []
        self.required_at = {}
        for instance in sorted(circuit.instances):
            master = self.master(instance)
            # Take the largest constraint where a pin has several groups of one kind (conditional ones).
            groups = {}
            for check in master.checks:
                groups.setdefault((check["pin"], CHECK_KINDS[check["type"]]), []).append(check["tables"])
            for (name, kind), tables in groups.items():
                pin = f"{instance}/{name}"
                if pin not in self.arrival:
                    continue
                setup = kind in LATE_CHECKS
                edges = [edge for edge in ("rise", "fall") if any(edge + "_constraint" in table for table in tables)]
                # A register on a leaf takes its propagated clock, the early edge for setup and the late
                # one for hold. No case has a path between two registers of one leaf, so no CRPR is due.
                clock_pin = f"{instance}/CLK"
                if instance in circuit.leaf_of:
                    latency = self.arrival[clock_pin]["rise_early" if setup else "rise_late"]
                else:
                    latency = circuit.latency[instance]
                clock_slew = self.slew[clock_pin]["rise"] if clock_pin in self.slew else circuit.clock_slew[self.corner]
                required = {}
                for edge in edges:
                    constraint = max(table[edge + "_constraint"](self.slew[pin][edge], clock_slew)
                                     for table in tables if edge + "_constraint" in table)
                    if setup:
                        required[edge] = circuit.period + latency - constraint - UNCERTAINTY_SETUP
                    else:
                        required[edge] = latency + constraint + UNCERTAINTY_HOLD
                view = "late" if setup else "early"
                for edge in edges:
                    self.required_at[(pin, f"{edge}_{view}")] = required[edge]
                if setup:
                    slack = min(required[edge] - self.arrival[pin][edge + "_late"] for edge in edges)
                else:
                    slack = min(self.arrival[pin][edge + "_early"] - required[edge] for edge in edges)
                endpoints.append({"pin": pin, "check": kind, "slack": slack})
        for port, data in sorted(circuit.outputs.items()):
            if port not in self.arrival:
                continue
            for edge in ("rise", "fall"):
                self.required_at[(port, f"{edge}_late")] = circuit.period - data["max"]
                self.required_at[(port, f"{edge}_early")] = -data["min"]
            setup = min(circuit.period - data["max"] - self.arrival[port][edge + "_late"] for edge in ("rise", "fall"))
            hold = min(self.arrival[port][edge + "_early"] + data["min"] for edge in ("rise", "fall"))
            endpoints.append({"pin": port, "check": "setup", "slack": setup})
            endpoints.append({"pin": port, "check": "hold", "slack": hold})
        return endpoints

    def required(self, order):
        circuit = self.circuit
        required = {pin: {} for pin in order}
        for (pin, key), value in self.required_at.items():
            required[pin][key] = value
        arcs_into = {}
        for record in self.arcs:
            arcs_into.setdefault(f"{record['instance']}/{record['to']}", []).append(record)
        for pin in reversed(order):
            if pin == circuit.clock_port:
                continue
            # Push this pin's required times to its fanin.
            if pin in self.sink_net:
                net = self.sink_net[pin]
                driver = circuit.nets[net]["driver"]
                if circuit.nets[net].get("clock"):
                    continue
                delay = self.wire_delay(net, pin)
                for key, value in required[pin].items():
                    factor = DERATE_LATE if key.endswith("late") else DERATE_EARLY
                    shifted = value - delay * factor
                    self.merge(required[driver], key, shifted)
                continue
            for record in arcs_into.get(pin, []):
                source = f"{record['instance']}/{record['from']}"
                for out in ("rise", "fall"):
                    if record["sense"] == "positive_unate":
                        inputs = [out]
                    elif record["sense"] == "negative_unate":
                        inputs = ["fall" if out == "rise" else "rise"]
                    else:
                        inputs = ["rise"] if source.endswith("/CLK") else ["rise", "fall"]
                    for view in ("late", "early"):
                        key = f"{out}_{view}"
                        if key not in required[pin] or f"delay_{out}_{view}" not in record:
                            continue
                        value = required[pin][key] - record[f"delay_{out}_{view}"]
                        for edge in inputs:
                            self.merge(required[source], f"{edge}_{view}", value)
        self.required_times = required

    # CRPR

    def clock_path(self, register):
        """Pins from the clock port to the register's clock pin, through nets and single-input clock cells."""
        pin = f"{register}/CLK"
        path = [pin]
        while pin != self.circuit.clock_port:
            if pin in self.sink_net:
                pin = self.circuit.nets[self.sink_net[pin]]["driver"]
            else:
                instance = pin.split("/")[0]
                inputs = [name for name, data in self.master(instance).pins.items() if data["direction"] == "in"]
                if len(inputs) != 1:
                    raise ValueError(f"timer: clock cell {instance} has {len(inputs)} inputs")
                pin = f"{instance}/{inputs[0]}"
            path.append(pin)
        return path[::-1]

    def parting_pin(self, first, second):
        """The last pin that the clock paths of two registers share (the clock pin itself for one register)."""
        common = None
        for one, other in zip(self.clock_path(first), self.clock_path(second)):
            if one != other:
                break
            common = one
        return common

    def credit(self, launch, capture, edge="rise"):
        pin = self.parting_pin(launch, capture)
        return self.arrival[pin][f"{edge}_late"] - self.arrival[pin][f"{edge}_early"]

    def tag_arrivals(self, launch, order):
        """Arrivals of the paths from one launch register alone, with the delays of the merged graph."""
        circuit = self.circuit
        start = f"{launch}/QN"
        tagged = {start: dict(self.arrival[start])}
        arcs_into = {}
        for record in self.arcs:
            arcs_into.setdefault(f"{record['instance']}/{record['to']}", []).append(record)
        for pin in order[order.index(start) + 1:]:
            if pin in self.sink_net:
                net = self.sink_net[pin]
                driver = circuit.nets[net]["driver"]
                if driver not in tagged or circuit.nets[net].get("clock"):
                    continue
                delay = self.wire_delay(net, pin)
                tagged[pin] = {key: value + delay * (DERATE_LATE if key.endswith("late") else DERATE_EARLY)
                               for key, value in tagged[driver].items()}
                continue
            arrival = {}
            for record in arcs_into.get(pin, []):
                source = f"{record['instance']}/{record['from']}"
                if source not in tagged or source.endswith("/CLK"):
                    continue
                for out in ("rise", "fall"):
                    if f"delay_{out}_late" not in record:
                        continue
                    if record["sense"] == "positive_unate":
                        inputs = [out]
                    elif record["sense"] == "negative_unate":
                        inputs = ["fall" if out == "rise" else "rise"]
                    else:
                        inputs = ["rise", "fall"]
                    late = max(tagged[source][edge + "_late"] for edge in inputs) + record[f"delay_{out}_late"]
                    early = min(tagged[source][edge + "_early"] for edge in inputs) + record[f"delay_{out}_early"]
                    arrival[out + "_late"] = max(arrival.get(out + "_late", late), late)
                    arrival[out + "_early"] = min(arrival.get(out + "_early", early), early)
            if arrival:
                tagged[pin] = arrival
        return tagged

    def apply_crpr(self, order):
        """Give every check the CRPR credit of the path with the latest (setup) or earliest (hold) arrival, and
        time the required times of its whole fanin cone behind that credit, as OpenSTA does where two launch
        registers meet. The plain figures are kept as the slacks without CRPR, and a check whose worst path is
        not the one it takes the credit of is listed in hidden."""
        circuit = self.circuit
        self.plain_required = {pin: dict(values) for pin, values in self.required_times.items()}
        launches = sorted(name for name in circuit.instances
                          if name in circuit.latency and f"{name}/QN" in self.arrival)
        tags = {name: self.tag_arrivals(name, order) for name in launches}
        self.path_slacks = {}
        self.hidden = []
        credited = {}
        for (pin, key), value in sorted(self.required_at.items()):
            if "/" not in pin:
                continue
            capture = pin.split("/")[0]
            view = key.split("_")[1]
            reaching = {name: tagged[pin][key] for name, tagged in tags.items() if key in tagged.get(pin, {})}
            if not reaching:
                continue
            pick = max if view == "late" else min
            dominant = pick(reaching, key=reaching.get)
            for name, arrival in reaching.items():
                credit = self.credit(name, capture)
                slack = value + credit - arrival if view == "late" else arrival - value + credit
                self.path_slacks[(pin, key, name)] = slack
            credit = self.credit(dominant, capture)
            credited[(pin, key)] = value + credit if view == "late" else value - credit
        self.required_at.update(credited)
        self.required(order)
        for endpoint in self.endpoints:
            pin, setup = endpoint["pin"], endpoint["check"] in LATE_CHECKS
            view = "late" if setup else "early"
            slacks = [self.required_at[(pin, f"{edge}_{view}")] - self.arrival[pin][f"{edge}_{view}"]
                      for edge in ("rise", "fall") if (pin, f"{edge}_{view}") in self.required_at]
            endpoint["slack"] = min(slacks) if setup else min(-value for value in slacks)
            worst = min((slack for (name, key, _), slack in self.path_slacks.items()
                         if name == pin and key.endswith(view)), default=endpoint["slack"])
            if worst < endpoint["slack"] - 1e-9:
                self.hidden.append((pin, endpoint["check"], endpoint["slack"] - worst))

    def plain_slack(self, pin, key):
        """A pin's slack without CRPR credit, or None where it reaches no endpoint in that view."""
        required = self.plain_required.get(pin, {}).get(key)
        if required is None:
            return None
        arrival = self.arrival[pin][key]
        return required - arrival if key.endswith("late") else arrival - required

    @staticmethod
    def merge(table, key, value):
        if key.endswith("late"):
            table[key] = min(table.get(key, value), value)
        else:
            table[key] = max(table.get(key, value), value)

    def limits(self):
        """(pin, kind, value, limit) for every pin with a slew or capacitance limit."""
        rows = []
        for pin in sorted(self.arrival):
            if pin == self.circuit.clock_port or "/" not in pin:
                continue
            instance, name = pin.split("/")
            data = self.master(instance).pins[name]
            slew = max(self.slew[pin].values())
            rows.append((pin, "slew", slew, data["max_transition"]))
            if data["direction"] == "out" and data["max_capacitance"] is not None:
                rows.append((pin, "cap", self.load.get(pin, 0.0), data["max_capacitance"]))
        return rows

    def slack(self, pin, check):
        for endpoint in self.endpoints:
            if endpoint["pin"] == pin and endpoint["check"] == check:
                return endpoint["slack"]
        raise KeyError((pin, check))

    def tns(self):
        return sum(min(0.0, item["slack"]) for item in self.endpoints if item["check"] == "setup")

    def wns(self):
        return min(item["slack"] for item in self.endpoints if item["check"] == "setup")


def scene_name(corner):
    return f"{MODE}_{corner}"


def time_all(circuit, library):
    return {scene_name(corner): Timing(circuit, library, corner) for corner, _ in CORNERS}
