# Structural edit bounds

import math

from asap7 import DERATE_EARLY, DERATE_LATE, LN9, UNCERTAINTY_HOLD, UNCERTAINTY_SETUP

EDGES = ("rise", "fall")
LN2 = math.log(2.0)


def other(edge):
    return "fall" if edge == "rise" else "rise"


def input_edges(arc, out):
    if arc["type"] == "rising_edge":
        return ["rise"]
    if arc["sense"] == "positive_unate":
        return [out]
    if arc["sense"] == "negative_unate":
        return [other(out)]
    return ["rise", "fall"]


class Nets:
    """Which net drives and which nets load each pin of one scene's timing."""

    def __init__(self, timing):
        self.timing = timing
        self.circuit = timing.circuit

    def driven(self, pin):
        return self.timing.driver_net[pin]

    def input_net(self, pin):
        return self.timing.sink_net[pin]

    def wire(self, net, sink, view="late"):
        """Exported wire delay: the sink's arrival less its driver's, per transition."""
        driver = self.circuit.nets[net]["driver"]
        arrival = self.timing.arrival
        return {edge: arrival[sink][f"{edge}_{view}"] - arrival[driver][f"{edge}_{view}"] for edge in EDGES}

    def degradation(self, net, sink):
        driver = self.circuit.nets[net]["driver"]
        slew = self.timing.slew
        return {edge: max(0.0, slew[sink][edge] - slew[driver][edge]) for edge in EDGES}


def slower_wire(wire, edited):
    """Exported wire delays of one sink, divided by ln 2 for each transition whose driver slew rose."""
    return {edge: wire[edge] / LN2 if edited[edge]["slower"] and wire[edge] > 0 else wire[edge] for edge in EDGES}


def driver_arcs(timing, pin):
    instance, name = pin.split("/")
    master = timing.master(instance)
    return [arc for arc in master.arcs if arc["to"] == name], instance


def edited_driver(timing, pin, master, load, shifts=None, follow_slew=False, ratios=None):
    """Late delay and slew of an edited driver at its full new load.

    master is the new master (the old one for a merge). shifts gives, per input pin and transition,
    the change of arrival and slew that reaches the input from upstream, and follow_slew looks the
    new master's tables up at the shifted input slew. ratios gives, per output transition, the
    exported-to-table slew ratios of the removed buffers' outputs that a merged driver also takes.
    Returns per output transition the new late arc delay of the worst arc, the new slew and the
    new arrival.
    """
    arcs, instance = driver_arcs(timing, pin)
    new_arcs = {(arc["from"], arc["to"]): arc for arc in master.arcs}
    exported_load = timing.load[pin]
    records = {record["from"]: record for record in timing.arcs
               if record["instance"] == instance and record["to"] == pin.split("/")[1]}
    result = {}
    for out in EDGES:
        delays = []
        table_old = []
        table_new = []
        for arc in arcs:
            if arc["from"] not in records:
                continue
            source = f"{instance}/{arc['from']}"
            record = records[arc["from"]]
            edge_in = record[f"input_{out}"]
            shift_arrival, shift_slew = (shifts or {}).get(source, {}).get(edge_in, (0.0, 0.0))
            slew_in = timing.slew[source][edge_in]
            new_slew_in = slew_in + shift_slew if follow_slew else slew_in
            new_arc = new_arcs[(arc["from"], arc["to"])]
            old_full = arc["tables"]["cell_" + out](slew_in, load)
            new_full = new_arc["tables"]["cell_" + out](new_slew_in, load)
            exported = record[f"delay_{out}_late"]
            moved = exported + DERATE_LATE * (new_full - old_full)
            delays.append({"from": arc["from"], "exported": exported, "moved": moved,
                           "table": DERATE_LATE * new_full, "delay": max(moved, DERATE_LATE * new_full),
                           "arrival_in": timing.arrival[source][edge_in + "_late"] + shift_arrival})
            table_old.append(arc["tables"][out + "_transition"](slew_in, exported_load))
            table_new.append(new_arc["tables"][out + "_transition"](new_slew_in, load))
        exported_slew = timing.slew[pin][out]
        own = exported_slew / max(table_old)
        ratio = max([own] + (ratios or {}).get(out, []))
        ratio_slew = max(table_new) * max(1.0, ratio)
        increase = max(table_new) - max(table_old)
        swap_slew = exported_slew + increase * (min(4.0, max(1.0, own * own)) if increase > 0 else 1.0)
        slew = max(ratio_slew, swap_slew)
        worst = max(delays, key=lambda item: item["arrival_in"] + item["delay"])
        result[out] = {"delay": worst["delay"], "moved": worst["moved"], "table": worst["table"],
                       "old_table_slew": max(table_old), "ratio_slew": ratio_slew, "swap_slew": swap_slew,
                       "exported_slew": exported_slew, "slower": slew > exported_slew,
                       "exported": worst["exported"], "slew": slew, "ratio": ratio,
                       "table_slew": max(table_new), "arrival": worst["arrival_in"] + worst["delay"],
                       "old_arrival": timing.arrival[pin][out + "_late"]}
    return result


def output_ratio(timing, buffer):
    """Exported slew over table slew at a buffer's output, per transition."""
    arcs, instance = driver_arcs(timing, f"{buffer}/Y")
    load = timing.load[f"{buffer}/Y"]
    ratios = {}
    for out in EDGES:
        tables = [arc["tables"][out + "_transition"](timing.slew[f"{instance}/{arc['from']}"][edge], load)
                  for arc in arcs for edge in input_edges(arc, out)]
        ratios[out] = timing.slew[f"{buffer}/Y"][out] / max(tables)
    return ratios


def input_change(timing, pin, delta_cap):
    """Change of late arrival and slew at an input pin whose capacitance changes by delta_cap.

    The upstream driver is timed on its own tables at the changed load, as a swap is.
    """
    net = timing.sink_net[pin]
    driver = timing.circuit.nets[net]["driver"]
    arcs, instance = driver_arcs(timing, driver)
    load = timing.load[driver]
    records = {record["from"]: record for record in timing.arcs
               if record["instance"] == instance and record["to"] == driver.split("/")[1]}
    change = {}
    for out in EDGES:
        worst = None
        for arc in arcs:
            if arc["from"] not in records:
                continue
            source = f"{instance}/{arc['from']}"
            slew_in = timing.slew[source][records[arc["from"]][f"input_{out}"]]
            delay = DERATE_LATE * (arc["tables"]["cell_" + out](slew_in, load + delta_cap)
                                   - arc["tables"]["cell_" + out](slew_in, load))
            slew = (arc["tables"][out + "_transition"](slew_in, load + delta_cap)
                    - arc["tables"][out + "_transition"](slew_in, load))
            if worst is None or delay > worst[0]:
                worst = (delay, slew)
        change[out] = worst
    return {pin: change}


def removal(timing, buffers, derate_added=True, typical=None):
    """The user guide's upper bound of a merged net after the removal of buffers on one input net.

    Gives the driver's new load, slew and late arrival, and for every sink of the merged net its
    late arrival and slew. derate_added applies the net derate to the added wire delay, and typical
    (a Timing at TT) takes the removed input pins at the typical corner instead of the scene's.
    """
    if isinstance(buffers, str):
        buffers = [buffers]
    nets = Nets(timing)
    circuit = timing.circuit
    net_a = nets.input_net(f"{buffers[0]}/A")
    driver = circuit.nets[net_a]["driver"]
    outputs = sum(timing.load[f"{buffer}/Y"] for buffer in buffers)
    inputs = sum((typical or timing).pin_cap(f"{buffer}/A") for buffer in buffers)
    added = circuit.nets[net_a]["res"] * outputs / 1000.0
    late_added = added * (DERATE_LATE if derate_added else 1.0)
    load = timing.load[driver] - inputs + outputs
    ratios = {out: [output_ratio(timing, buffer)[out] for buffer in buffers] for out in EDGES}
    edited = edited_driver(timing, driver, timing.master(driver.split("/")[0]), load, ratios=ratios)
    sinks = {}
    for sink in circuit.nets[net_a]["sinks"]:
        if sink.split("/")[0] in buffers:
            continue
        wire = slower_wire(nets.wire(net_a, sink), edited)
        sinks[sink] = {"side": "a", "wire": {edge: wire[edge] + late_added for edge in EDGES},
                       "degradation": nets.degradation(net_a, sink)}
    for buffer in buffers:
        to_buffer = slower_wire(nets.wire(net_a, f"{buffer}/A"), edited)
        through = nets.degradation(net_a, f"{buffer}/A")
        net_b = nets.driven(f"{buffer}/Y")
        for sink in circuit.nets[net_b]["sinks"]:
            wire = slower_wire(nets.wire(net_b, sink), edited)
            degradation = nets.degradation(net_b, sink)
            sinks[sink] = {"side": "b", "buffer": buffer,
                           "wire": {edge: to_buffer[edge] + late_added + wire[edge] for edge in EDGES},
                           "degradation": {edge: through[edge] + degradation[edge] for edge in EDGES},
                           "own": degradation}
    for sink, data in sinks.items():
        data["slew"] = {edge: edited[edge]["slew"] + data["degradation"][edge] + LN9 * late_added for edge in EDGES}
        data["arrival"] = {edge: edited[edge]["arrival"] + data["wire"][edge] for edge in EDGES}
        data["old_arrival"] = {edge: timing.arrival[sink][edge + "_late"] for edge in EDGES}
        data["old_slew"] = dict(timing.slew[sink])
        # The engine before the user guide's bound kept each sink's own extracted wire.
        kept = data["own"] if data["side"] == "b" else data["degradation"]
        data["kept_wire_slew"] = max(edited[edge]["slew"] + kept[edge] for edge in EDGES)
    return {"driver": driver, "net_a": net_a, "load": load, "added": added, "late_added": late_added,
            "edited": edited, "sinks": sinks}


def removal_slews(timing, buffers, typical):
    """Slew at the driver and every sink of the merged net under each reading the text allows.

    The readings differ in whether the net derate scales the added wire delay (in the arrival and in
    the slew term), whether the removed
    input pins are taken at the scene's corner or at TT, and whether rise and fall are added up
    before or after the larger of the two is taken. spec is the first reading of each.
    """
    figures = {}
    for derate_added in (True, False):
        for pins in (None, typical):
            bound = removal(timing, buffers, derate_added, pins)
            edited = bound["edited"]
            readings = {bound["driver"]: [max(edited[edge]["slew"] for edge in EDGES)] * 2}
            for sink, data in bound["sinks"].items():
                per_edge = max(data["slew"].values())
                combined = max(edited[edge]["slew"] for edge in EDGES) + max(data["degradation"].values()) \
                    + LN9 * bound["late_added"]
                readings[sink] = [per_edge, combined]
            for pin, values in readings.items():
                entry = figures.setdefault(pin, {"spec": values[0], "values": []})
                entry["values"] += values
    for pin, entry in figures.items():
        entry["low"], entry["high"] = min(entry["values"]), max(entry["values"])
    return figures


def downsize(timing, instance, master_name, library_cells, follow_slew=False):
    """The user guide's figures for a downsized driver on its unchanged net.

    The smaller input pin reaches the upstream driver first, and follow_slew lets its slew change
    reach the downsized cell's own tables.
    """
    nets = Nets(timing)
    master = library_cells[master_name]
    outputs = [name for name, pin in master.pins.items() if pin["direction"] == "out"]
    pin = f"{instance}/{outputs[0]}"
    net = nets.driven(pin)
    load = timing.load[pin]
    shifts = {}
    for name, data in master.pins.items():
        source = f"{instance}/{name}"
        if data["direction"] == "in" and source in timing.sink_net:
            shifts.update(input_change(timing, source, data["cap"] - timing.pin_cap(source)))
    edited = edited_driver(timing, pin, master, load, shifts, follow_slew)
    sinks = {}
    for sink in timing.circuit.nets[net]["sinks"]:
        degradation = nets.degradation(net, sink)
        wire = slower_wire(nets.wire(net, sink), edited)
        sinks[sink] = {"slew": {edge: edited[edge]["slew"] + degradation[edge] for edge in EDGES},
                       "arrival": {edge: edited[edge]["arrival"] + wire[edge] for edge in EDGES},
                       "old_arrival": {edge: timing.arrival[sink][edge + "_late"] for edge in EDGES},
                       "old_slew": dict(timing.slew[sink]), "degradation": degradation}
        # The engine before the user guide's bound moved the exported slew by the table difference.
        sinks[sink]["moved_slew"] = max(timing.slew[sink][edge] + edited[edge]["table_slew"]
                                        - edited[edge]["old_table_slew"] for edge in EDGES)
    return {"driver": pin, "net": net, "load": load, "edited": edited, "sinks": sinks}


def downsize_figures(timing, instance, master_name, library_cells):
    """Slews of the driver and sinks and setup slacks of the sinks under each reading.

    The readings differ in whether the upstream slew change reaches the cell's tables and whether
    the setup constraint follows the new slew at the register.
    """
    slews, slacks = {}, {}
    for follow_slew in (False, True):
        bound = downsize(timing, instance, master_name, library_cells, follow_slew)
        edited = bound["edited"]
        values = {bound["driver"]: max(edited[edge]["slew"] for edge in EDGES)}
        for sink, data in bound["sinks"].items():
            values[sink] = max(data["slew"].values())
            for new_slew in (None, data["slew"]):
                slack = setup_slack(timing, sink, data["arrival"], new_slew)
                slacks.setdefault(sink, {"spec": slack, "values": []})["values"].append(slack)
        for pin, value in values.items():
            slews.setdefault(pin, {"spec": value, "values": []})["values"].append(value)
    for table in (slews, slacks):
        for entry in table.values():
            entry["low"], entry["high"] = min(entry["values"]), max(entry["values"])
    return slews, slacks


def setup_slack(timing, sink, arrival, slew=None):
    """Setup slack at a register D pin with these late arrivals, and the constraint at the new slew
    where slew is given."""
    instance, name = sink.split("/")
    master = timing.master(instance)
    clock_slew = timing.circuit.clock_slew[timing.corner]
    latency = timing.circuit.latency[instance]
    check = [item for item in master.checks if item["pin"] == name and item["type"] == "setup_rising"][0]
    worst = None
    for edge in EDGES:
        used = (slew or timing.slew[sink])[edge]
        constraint = check["tables"][edge + "_constraint"](used, clock_slew)
        required = timing.circuit.period + latency - constraint - UNCERTAINTY_SETUP
        value = required - arrival[edge]
        worst = value if worst is None else min(worst, value)
    return worst


def hold_slack(timing, sink, arrival, slew=None):
    instance, name = sink.split("/")
    master = timing.master(instance)
    clock_slew = timing.circuit.clock_slew[timing.corner]
    latency = timing.circuit.latency[instance]
    check = [item for item in master.checks if item["pin"] == name and item["type"] == "hold_rising"][0]
    worst = None
    for edge in EDGES:
        used = (slew or timing.slew[sink])[edge]
        constraint = check["tables"][edge + "_constraint"](used, clock_slew)
        value = arrival[edge] - (latency + constraint + UNCERTAINTY_HOLD)
        worst = value if worst is None else min(worst, value)
    return worst


def merged_hold(timing, buffers, cap_per_um, view="early", summed=False):
    """The user guide's lower bound in the hold view: D sees the merged net's pins and a wire of the
    half-perimeter of the box of D and every sink at cap_per_um, and keeps its exported early delay
    moved by the table difference. Each sink's wire delay is the smaller of its summed old wire
    delays and the direct wire from D, which the export gives no resistance for, so it is taken as
    0, or with summed as the summed old wire delays. The late view gives the same bound for setup."""
    if isinstance(buffers, str):
        buffers = [buffers]
    nets = Nets(timing)
    circuit = timing.circuit
    net_a = nets.input_net(f"{buffers[0]}/A")
    driver = circuit.nets[net_a]["driver"]
    sinks = [pin for pin in circuit.nets[net_a]["sinks"] if pin.split("/")[0] not in buffers]
    old_wire = {sink: nets.wire(net_a, sink, view) for sink in sinks}
    for buffer in buffers:
        net_b = nets.driven(f"{buffer}/Y")
        to_buffer = nets.wire(net_a, f"{buffer}/A", view)
        for sink in circuit.nets[net_b]["sinks"]:
            own = nets.wire(net_b, sink, view)
            old_wire[sink] = {edge: to_buffer[edge] + own[edge] for edge in EDGES}
            sinks.append(sink)
    places = [circuit.pin_position(pin) for pin in [driver] + sinks]
    xs, ys = [place[0] for place in places], [place[1] for place in places]
    wire = (max(xs) - min(xs) + max(ys) - min(ys)) * cap_per_um
    load = sum(timing.pin_cap(sink) for sink in sinks) + wire
    arcs, instance = driver_arcs(timing, driver)
    exported_load = timing.load[driver]
    records = {record["from"]: record for record in timing.arcs
               if record["instance"] == instance and record["to"] == driver.split("/")[1]}
    derate, pick = (DERATE_EARLY, min) if view == "early" else (DERATE_LATE, max)
    early = {}
    slew = {}
    for out in EDGES:
        best = None
        for arc in arcs:
            if arc["from"] not in records:
                continue
            source = f"{instance}/{arc['from']}"
            record = records[arc["from"]]
            for edge in input_edges(arc, out):
                slew_in = timing.slew[source][edge]
                change = arc["tables"]["cell_" + out](slew_in, load) - arc["tables"]["cell_" + out](slew_in, exported_load)
                value = timing.arrival[source][f"{edge}_{view}"] + record[f"delay_{out}_{view}"] + derate * change
                best = value if best is None else pick(best, value)
                slew[out] = min(slew.get(out, timing.slew[driver][out]),
                                timing.slew[driver][out] + arc["tables"][out + "_transition"](slew_in, load)
                                - arc["tables"][out + "_transition"](slew_in, exported_load))
        early[out] = best
    arrival = {}
    for sink in sinks:
        arrival[sink] = {edge: early[edge] + (old_wire[sink][edge] if summed else 0.0) for edge in EDGES}
    return {"driver": driver, "load": load, "wire_cap": wire, "slew": slew, "arrival": arrival}


def removal_setup(timing, buffers, typical):
    """Setup slack at every register sink of the merged net under each reading.

    The readings differ as for removal_slews, and in whether the setup constraint follows the new
    slew at the register.
    """
    figures = {}
    for derate_added in (True, False):
        for pins in (None, typical):
            bound = removal(timing, buffers, derate_added, pins)
            for sink, data in bound["sinks"].items():
                if not is_register_pin(timing, sink):
                    continue
                for new_slew in (None, data["slew"]):
                    slack = setup_slack(timing, sink, data["arrival"], new_slew)
                    figures.setdefault(sink, {"spec": slack, "values": []})["values"].append(slack)
    for entry in figures.values():
        entry["low"], entry["high"] = min(entry["values"]), max(entry["values"])
    return figures


def removal_hold(timing, buffers, cap_per_um, summed=False):
    """Hold slack at every register sink of the merged net under the lower bound, with the
    constraint at the exported slew and at the driver's slew at the lower-bound load."""
    figures = {}
    bound = merged_hold(timing, buffers, cap_per_um, summed=summed)
    for sink, arrival in bound["arrival"].items():
        if not is_register_pin(timing, sink):
            continue
        values = [hold_slack(timing, sink, arrival), hold_slack(timing, sink, arrival, bound["slew"])]
        figures[sink] = {"spec": values[0], "low": min(values), "high": max(values)}
    return figures


def is_register_pin(timing, pin):
    if "/" not in pin:
        return False
    instance, name = pin.split("/")
    return any(check["pin"] == name for check in timing.master(instance).checks)


def removal_hold_upper(timing, buffer):
    """Hold slack at the register sinks of the merged net if the hold view took the upper bound:
    the driver's early delay moved to the full new load and every wire kept with the added term."""
    nets = Nets(timing)
    circuit = timing.circuit
    net_a = nets.input_net(f"{buffer}/A")
    net_b = nets.driven(f"{buffer}/Y")
    driver = circuit.nets[net_a]["driver"]
    load = timing.load[driver] - timing.pin_cap(f"{buffer}/A") + timing.load[f"{buffer}/Y"]
    added = DERATE_EARLY * circuit.nets[net_a]["res"] * timing.load[f"{buffer}/Y"] / 1000.0
    arcs, instance = driver_arcs(timing, driver)
    records = {record["from"]: record for record in timing.arcs
               if record["instance"] == instance and record["to"] == driver.split("/")[1]}
    early = {}
    for out in EDGES:
        best = None
        for arc in arcs:
            if arc["from"] not in records:
                continue
            source = f"{instance}/{arc['from']}"
            for edge in input_edges(arc, out):
                slew_in = timing.slew[source][edge]
                change = arc["tables"]["cell_" + out](slew_in, load) - arc["tables"]["cell_" + out](slew_in, timing.load[driver])
                value = (timing.arrival[source][edge + "_early"] + records[arc["from"]][f"delay_{out}_early"]
                         + DERATE_EARLY * change)
                best = value if best is None else min(best, value)
        early[out] = best
    to_buffer = nets.wire(net_a, f"{buffer}/A", "early")
    figures = {}
    for sink in circuit.nets[net_b]["sinks"]:
        if not is_register_pin(timing, sink):
            continue
        wire = nets.wire(net_b, sink, "early")
        arrival = {edge: early[edge] + to_buffer[edge] + added + wire[edge] for edge in EDGES}
        figures[sink] = hold_slack(timing, sink, arrival)
    return figures
