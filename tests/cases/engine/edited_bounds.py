# Late slew of an edited driver and the wires behind it

import math

from asap7 import DERATE_LATE, LN9
from bounds import EDGES, Nets, driver_arcs, input_change, output_ratio, setup_slack

LN2 = math.log(2.0)


def launching_slew(timing, instance, arc, out, shifts=None):
    """Slew of the input transition that launches this output transition, moved by an upstream change."""
    source = f"{instance}/{arc['from']}"
    if arc["type"] == "rising_edge":
        edges = ["rise"]
    elif arc["sense"] == "positive_unate":
        edges = [out]
    elif arc["sense"] == "negative_unate":
        edges = ["fall" if out == "rise" else "rise"]
    else:
        edges = ["rise", "fall"]
    moved = (shifts or {}).get(source, {})
    exported = max(timing.slew[source][edge] for edge in edges)
    edited = max(timing.slew[source][edge] + moved.get(edge, (0.0, 0.0))[1] for edge in edges)
    return exported, edited


def late_driver(timing, pin, master, load, shifts=None, ratios=None):
    """Late arc delay, arrival and slew of an edited driver at its full new load, per output transition.

    The slew is the larger of the ratio rule and the swap rule. ratios lists, per transition, the
    exported-to-table slew ratios of the removed buffers' outputs, which only the ratio rule takes.
    """
    arcs, instance = driver_arcs(timing, pin)
    new_arcs = {(arc["from"], arc["to"]): arc for arc in master.arcs}
    exported_load = timing.load[pin]
    records = {record["from"]: record for record in timing.arcs
               if record["instance"] == instance and record["to"] == pin.split("/")[1]}
    result = {}
    for out in EDGES:
        table_old, table_new, arrivals = [], [], []
        for arc in arcs:
            if arc["from"] not in records or "cell_" + out not in arc["tables"]:
                continue
            record = records[arc["from"]]
            new_arc = new_arcs[(arc["from"], arc["to"])]
            exported_in, edited_in = launching_slew(timing, instance, arc, out, shifts)
            table_old.append(arc["tables"][out + "_transition"](exported_in, exported_load))
            table_new.append(new_arc["tables"][out + "_transition"](edited_in, load))

            # delay, the larger of the moved exported delay and the table at the full load
            source = f"{instance}/{arc['from']}"
            edge_in = record[f"input_{out}"]
            shift_arrival = (shifts or {}).get(source, {}).get(edge_in, (0.0, 0.0))[0]
            slew_in = timing.slew[source][edge_in]
            moved_in = slew_in + (shifts or {}).get(source, {}).get(edge_in, (0.0, 0.0))[1]
            old_full = arc["tables"]["cell_" + out](slew_in, load)
            new_full = new_arc["tables"]["cell_" + out](moved_in, load)
            moved = record[f"delay_{out}_late"] + DERATE_LATE * (new_full - old_full)
            delay = max(moved, DERATE_LATE * new_full)
            arrivals.append(timing.arrival[source][edge_in + "_late"] + shift_arrival + delay)

        exported = timing.slew[pin][out]
        old, new = max(table_old), max(table_new)
        own = exported / old
        ratio_rule = new * max([1.0, own] + (ratios or {}).get(out, []))
        factor = min(4.0, max(1.0, own * own)) if new > old else 1.0
        swap_rule = exported + (new - old) * factor
        slew = max(ratio_rule, swap_rule)
        result[out] = {"exported": exported, "table_old": old, "table_new": new, "ratio": own,
                       "ratio_rule": ratio_rule, "swap_rule": swap_rule, "slew": slew,
                       "rose": slew > exported, "arrival": max(arrivals)}
    return result


def behind(wire, rose):
    """An exported wire delay as the late arrival takes it behind a driver whose slew rose."""
    return {edge: wire[edge] / LN2 if rose[edge] and wire[edge] > 0 else wire[edge] for edge in EDGES}


def late_removal(timing, buffers, derate_added=True, typical=None, divide=True):
    """Late arrival and slew at every sink of the merged net once these buffers on one input net go.

    Without divide the exported wire delays are kept, as an engine without the ln 2 rule takes them.
    """
    if isinstance(buffers, str):
        buffers = [buffers]
    nets = Nets(timing)
    circuit = timing.circuit
    net_a = nets.input_net(f"{buffers[0]}/A")
    driver = circuit.nets[net_a]["driver"]
    outputs = sum(timing.load[f"{buffer}/Y"] for buffer in buffers)
    inputs = sum((typical or timing).pin_cap(f"{buffer}/A") for buffer in buffers)
    added = circuit.nets[net_a]["res"] * outputs / 1000.0 * (DERATE_LATE if derate_added else 1.0)
    load = timing.load[driver] - inputs + outputs
    ratios = {out: [output_ratio(timing, buffer)[out] for buffer in buffers] for out in EDGES}
    edited = late_driver(timing, driver, timing.master(driver.split("/")[0]), load, ratios=ratios)
    rose = {edge: edited[edge]["rose"] and divide for edge in EDGES}

    sinks = {}
    for sink in circuit.nets[net_a]["sinks"]:
        if sink.split("/")[0] in buffers:
            continue
        wire = behind(nets.wire(net_a, sink), rose)
        sinks[sink] = {"side": "a", "wire": {edge: wire[edge] + added for edge in EDGES},
                       "degradation": nets.degradation(net_a, sink)}
    for buffer in buffers:
        to_buffer = behind(nets.wire(net_a, f"{buffer}/A"), rose)
        through = nets.degradation(net_a, f"{buffer}/A")
        net_b = nets.driven(f"{buffer}/Y")
        for sink in circuit.nets[net_b]["sinks"]:
            own = behind(nets.wire(net_b, sink), rose)
            degradation = nets.degradation(net_b, sink)
            sinks[sink] = {"side": "b", "wire": {edge: to_buffer[edge] + added + own[edge] for edge in EDGES},
                           "degradation": {edge: through[edge] + degradation[edge] for edge in EDGES}}
    for data in sinks.values():
        data["slew"] = {edge: edited[edge]["slew"] + data["degradation"][edge] + LN9 * added for edge in EDGES}
        data["arrival"] = {edge: edited[edge]["arrival"] + data["wire"][edge] for edge in EDGES}
    return {"driver": driver, "load": load, "added": added, "edited": edited, "sinks": sinks}


def late_downsize(timing, instance, master_name, library_cells, follow_slew=True, divide=True):
    """Late arrival and slew of a downsized driver's sinks on its unchanged net.

    follow_slew lets the upstream slew change from the smaller input pin reach the new master's tables.
    """
    nets = Nets(timing)
    master = library_cells[master_name]
    output = [name for name, pin in master.pins.items() if pin["direction"] == "out"][0]
    pin = f"{instance}/{output}"
    net = nets.driven(pin)
    shifts = {}
    for name, data in master.pins.items():
        source = f"{instance}/{name}"
        if data["direction"] == "in" and source in timing.sink_net:
            shifts.update(input_change(timing, source, data["cap"] - timing.pin_cap(source)))
    if not follow_slew:
        shifts = {source: {edge: (change[0], 0.0) for edge, change in moves.items()} for source, moves in shifts.items()}
    edited = late_driver(timing, pin, master, timing.load[pin], shifts)
    rose = {edge: edited[edge]["rose"] and divide for edge in EDGES}
    sinks = {}
    for sink in timing.circuit.nets[net]["sinks"]:
        wire = behind(nets.wire(net, sink), rose)
        degradation = nets.degradation(net, sink)
        sinks[sink] = {"slew": {edge: edited[edge]["slew"] + degradation[edge] for edge in EDGES},
                       "arrival": {edge: edited[edge]["arrival"] + wire[edge] for edge in EDGES},
                       "wire": wire}
    return {"driver": pin, "net": net, "edited": edited, "sinks": sinks}


def window(values):
    return {"spec": values[0], "low": min(values), "high": max(values), "values": values}


def removal_figures(timing, buffers, typical):
    """Slew of the driver and every sink, and setup slack of every register sink, under each reading.

    The readings are those of the other structural cases: the net derate on the added wire delay or
    not, the removed input pins at the scene's corner or at TT, rise and fall added before or after
    the larger is taken, and the setup constraint at the new slew or as exported.
    """
    slews, slacks = {}, {}
    for derate_added in (True, False):
        for pins in (None, typical):
            bound = late_removal(timing, buffers, derate_added, pins)
            edited = bound["edited"]
            driver_slew = max(edited[edge]["slew"] for edge in EDGES)
            slews.setdefault(bound["driver"], []).append(driver_slew)
            for sink, data in bound["sinks"].items():
                combined = driver_slew + max(data["degradation"].values()) + LN9 * bound["added"]
                slews.setdefault(sink, []).extend([max(data["slew"].values()), combined])
                if is_data_pin(timing, sink):
                    for new_slew in (None, data["slew"]):
                        slacks.setdefault(sink, []).append(setup_slack(timing, sink, data["arrival"], new_slew))
    return {pin: window(values) for pin, values in slews.items()}, {pin: window(values) for pin, values in slacks.items()}


def downsize_figures(timing, instance, master_name, library_cells):
    """Slews of the driver and its sinks and setup slacks of its register sinks under each reading."""
    slews, slacks = {}, {}
    for follow_slew in (True, False):
        bound = late_downsize(timing, instance, master_name, library_cells, follow_slew)
        slews.setdefault(bound["driver"], []).append(max(item["slew"] for item in bound["edited"].values()))
        for sink, data in bound["sinks"].items():
            slews.setdefault(sink, []).append(max(data["slew"].values()))
            if is_data_pin(timing, sink):
                for new_slew in (None, data["slew"]):
                    slacks.setdefault(sink, []).append(setup_slack(timing, sink, data["arrival"], new_slew))
    return {pin: window(values) for pin, values in slews.items()}, {pin: window(values) for pin, values in slacks.items()}


def is_data_pin(timing, pin):
    if "/" not in pin:
        return False
    instance, name = pin.split("/")
    return any(check["pin"] == name and check["type"] == "setup_rising" for check in timing.master(instance).checks)
