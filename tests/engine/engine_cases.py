#!/usr/bin/env python3
# Engine command-line tests

import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys

SUFFIXES = ("_SL", "_L", "_R")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def check(condition, text):
    if not condition:
        raise Failure(text)
    say(f"  ok: {text}")


FAILED = []


def expect(condition, text):
    """Record a check and go on, so that one run shows every check of the test."""
    if condition:
        say(f"  ok: {text}")
    else:
        say(f"  FAILED: {text}")
        FAILED.append(text)


def read_table(path):
    """Rows of a tab-separated table as dicts, skipping the format line."""
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise Failure(f"{path} has no header")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}: record {number} has {len(fields)} fields, header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_expect(case):
    return read_table(os.path.join(case, "expect.tsv"))


def flavor(master):
    for suffix in SUFFIXES:
        if master.endswith(suffix):
            return suffix[1:]
    raise Failure(f"master {master} has no flavor suffix")


class Runner:
    def __init__(self, engine, cases, work):
        self.engine = engine
        self.cases = cases
        self.work = work

    def case(self, name):
        folder = os.path.join(self.cases, name)
        if not os.path.isdir(folder):
            raise Failure(f"case folder {folder} is missing")
        return folder

    def out(self, name):
        return os.path.join(self.work, name)

    def run(self, *arguments):
        command = [self.engine] + [str(item) for item in arguments]
        say("run: " + " ".join(command))
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except FileNotFoundError:
            raise Failure(f"engine {self.engine} not found (build the chinook-engine target)")
        except subprocess.TimeoutExpired:
            raise Failure("engine ran past 300 s")
        for line in result.stdout.splitlines():
            say(f"  stdout: {line}")
        for line in result.stderr.splitlines():
            say(f"  stderr: {line}")
        say(f"  exit {result.returncode}")
        if result.returncode < 0:
            raise Failure(f"engine died with signal {-result.returncode}")
        return result

    def edits(self, path):
        return [row for row in read_table(path) if row.get("edit") not in (None, "route")]


def edits_of(edits, instance, kinds=("swap", "resize", "remove")):
    return [row for row in edits if row["instance"] == instance and row["edit"] in kinds]


def final_master(edits, instance, start):
    master = start
    for row in edits:
        if row["instance"] != instance:
            continue
        if row["old"] != master:
            raise Failure(f"{row['edit']} of {instance} expects {row['old']}, the instance holds {master}")
        master = row["new"]
    return master


def scene_lines(stdout, scenes):
    lines = {}
    for line in stdout.splitlines():
        for scene in scenes:
            if re.search(rf"(^|\W){re.escape(scene)}(\W|$)", line):
                lines[scene] = line
    return lines


def new_hold_count(line):
    """Read the new hold violation count from one scene line of review.

    The line is either labelled or the bare columns scene, WNS, TNS, new hold, new slew, new cap.
    """
    fields = line.split()
    if len(fields) == 6 and all(re.match(r"^[-+]?\d+(\.\d+)?$", field) for field in fields[1:]):
        return int(float(fields[3]))
    patterns = [
        r"new[_ -]?hold[_ -]?(?:violations?|viol)?\s*[=:]?\s*(\d+)",
        r"hold[_ -]?(?:violations?|viol)[_ -]?(?:new|added)\s*[=:]?\s*(\d+)",
        r"(?:new|added)\s+hold\s+(?:violations?)?\s*[=:]?\s*(\d+)",
    ]
    for pattern in patterns:
        match = re.search(pattern, line, re.I)
        if match:
            return int(match.group(1))
    raise Failure(f"no new hold count in review line: {line}")


# tests

def liberty_reader(runner):
    case = runner.case("liberty_reader")
    predicted = runner.out("predicted.tsv")
    result = runner.run("predict", "--export", f"{case}/export", "--changes", f"{case}/changes.tsv", "--out", predicted)
    check(result.returncode == 0, "predict exits 0")
    table = {(row["scene"], row["pin"], row["check"]): float(row["slack"]) for row in read_table(predicted)}
    for row in read_expect(case):
        key = (row["scene"], row["pin"], row["check"])
        expected = float(row["value"])
        if key not in table:
            raise Failure(f"predict gives no slack for {' '.join(key)}")
        error = table[key] - expected
        check(abs(error) <= 0.1, f"{' '.join(key)}: predicted {table[key]:.4f}, tables give {expected:.4f}")


def output_arc_swap(runner):
    case = runner.case("output_arc_swap")
    export = f"{case}/export"

    say("predict the swap of the FAx1")
    predicted = runner.out("predicted.tsv")
    result = runner.run("predict", "--export", export, "--changes", f"{case}/changes.tsv", "--out", predicted)
    check(result.returncode == 0, "predict exits 0")
    table = {(row["scene"], row["pin"], row["check"]): float(row["slack"]) for row in read_table(predicted)}
    for row in read_expect(case):
        key = (row["scene"], row["pin"], row["check"])
        expected = float(row["value"])
        if key not in table:
            raise Failure(f"predict gives no slack for {' '.join(key)}")
        error = table[key] - expected
        text = f"{' '.join(key)}: predicted {table[key]:.4f}, tables give {expected:.4f}"
        # The early view may fall short of a hold gain, never overstate it.
        if key[2] == "hold":
            check(error <= 0.1, text)
        else:
            check(abs(error) <= 0.1, text)

    say("recover on the start")
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", export, "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = edits_of(runner.edits(out), "u_fa")
    check(edits and flavor(final_master(edits, "u_fa", "FAx1_ASAP7_75t_SL")) != "SL",
          f"u_fa leaves SLVT ({' '.join(row['new'] for row in edits) or 'no swap'})")


def bad_export(runner, name):
    case = runner.case(name)
    expect = read_expect(case)[0]
    table, line = expect["pin"], int(float(expect["value"]))
    out = runner.out("plan.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out)
    check(result.returncode == 2, "bad input exits 2")
    errors = [text for text in result.stderr.splitlines() if text.startswith("chinook-engine: error: ")]
    check(len(errors) == 1, "exactly one error line on stderr")
    message = errors[0]
    check(table in message, f"error names {table}")
    check(re.search(rf"(line\s*{line}\b|:{line}(:|\s|$))", message) is not None, f"error names line {line}")


def guard_not_target(runner):
    case = runner.case("guard_not_target")
    export = f"{case}/export"
    guarded = ("u_a1", "u_a2")

    say("recover on the start")
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", export, "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    for name in guarded:
        check(not edits_of(edits, name), f"{name} on the +1.2 ps path is left alone")
    check(edits_of(edits, "u_b1", ("swap",)), "u_b1 on the path with room is swapped")

    say("joint plan on the start")
    out = runner.out("plan.tsv")
    result = runner.run("plan", "--export", export, "--out", out)
    check(result.returncode == 0, "plan exits 0")
    edits = runner.edits(out)
    for name in guarded:
        check(not edits_of(edits, name), f"plan leaves {name} alone")

    say("mend with nothing changed")
    out = runner.out("mend.tsv")
    result = runner.run("mend", "--start", export, "--after", export, "--noise", f"{case}/noise.tsv", "--out", out)
    check(result.returncode == 0, "mend exits 0")
    check(not runner.edits(out), "mend makes no edit")

    say("review of an empty round")
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", export, "--before", export, "--after", export,
                        "--changes", f"{case}/empty_changes.tsv", "--out", out)
    check(result.returncode == 0, "review exits 0")
    check(not runner.edits(out), "review undoes nothing")


def round_blames_only_new(runner):
    case = runner.case("round_blames_only_new")
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    check(not runner.edits(out), "review undoes nothing for u_capture_e/D, broken before the round")
    check(result.returncode == 0, "review predicts a pass")


def slew_margin(runner):
    case = runner.case("slew_margin")
    values = {row["item"]: float(row["value"]) for row in read_expect(case) if row["item"] != "slack"}
    say(f"u_drv/Y at SS: SLVT {values['slew_slvt']:.1f} ps, LVT {values['slew_lvt']:.1f} ps, bar {values['bar']:.1f} ps")
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", f"{case}/export", "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    check(not edits_of(edits, "u_drv"), "u_drv is not swapped into the slew margin")
    check(edits_of(edits, "u_free", ("swap",)), "u_free is swapped")


def removal_hold_lower_bound(runner):
    case = runner.case("removal_hold_lower_bound")
    values = {row["item"]: float(row["value"]) for row in read_expect(case) if row["item"] != "slack"}
    say(f"u_capture/D hold at FF: start {values['hold_start']:.2f}, summed wire {values['hold_upper']:.2f},"
        f" direct wire {values['hold_lower']:.2f} ps")
    out = runner.out("structural.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    edits = runner.edits(out)
    check(not [row for row in edits if row["edit"] == "swap"], "no swap in the structural plan")
    check(not edits_of(edits, "u_hold", ("remove",)), "hold buffer u_hold is kept")
    check(edits_of(edits, "u_spare", ("remove",)), "buffer u_spare with room is removed")


def plan_chained_buffers(runner):
    case = runner.case("plan_chained_buffers")
    export = f"{case}/export"
    chain = [row["pin"] for row in read_expect(case) if row["item"] == "buffer"]
    nets = {row["name"] for row in read_table(f"{export}/nets.tsv")}
    ends = {}
    for row in read_table(f"{export}/pins.tsv"):
        if "/" in row["pin"]:
            ends.setdefault(row["pin"].split("/")[0], {})[row["direction"]] = row["net"]
    say(f"buffers in series: {' -> '.join(chain)}, each with room to be removed alone")

    out = runner.out("structural.tsv")
    result = runner.run("plan", "--export", export, "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    removals = [row for row in runner.edits(out) if row["edit"] == "remove"]
    removed = [row["instance"] for row in removals]
    say(f"  removed: {' '.join(removed) or 'none'}")
    check(set(removed) & set(chain), "at least one buffer of the chain is removed")

    # Check pairs of removed buffers by their nets in the export
    for first, second in itertools.combinations(removed, 2):
        shared = set(ends.get(first, {}).values()) & set(ends.get(second, {}).values())
        check(not shared, f"{first} and {second} share no net"
              + (f" (both on {','.join(sorted(shared))})" if shared else ""))

    # Check each row's nets against the export
    claimed = {}
    for row in removals:
        name = row["instance"]
        fields = row["nets"].split(",")
        check(len(fields) == 3, f"remove of {name} names three nets ({row['nets']})")
        check(all(net in nets for net in fields), f"remove of {name} names only nets of the export")
        for net in set(fields):
            check(net not in claimed, f"{net} is named by the remove of {name} alone"
                  + (f", not also by {claimed[net]}" if net in claimed else ""))
            claimed[net] = name
        wanted = (ends.get(name, {}).get("in"), ends.get(name, {}).get("out"))
        check(tuple(fields[:2]) == wanted and fields[2] in wanted,
              f"remove of {name} names its input and output nets {','.join(map(str, wanted))} and keeps one of them")


def joint_plan_prefers_swap(runner):
    case = runner.case("joint_plan_prefers_swap")
    expect = read_expect(case)
    blocking = [row["value"] for row in expect if row["item"] == "blocking"]
    ratios = {row["item"]: float(row["value"]) for row in expect if row["item"].startswith("saved_per_ps")}
    say(f"u_big at SS: swap {ratios['saved_per_ps_swap']:.1f} nW/ps, downsize {ratios['saved_per_ps_downsize']:.1f} nW/ps")
    start = "BUFx12f_ASAP7_75t_SL"

    def blocked(edits):
        for row in edits_of(edits, "u_big", ("resize",)):
            base = row["new"].split("_ASAP7_75t_")[0]
            if base in blocking:
                return row["new"]
        return None

    out = runner.out("plan.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out)
    check(result.returncode == 0, "plan exits 0")
    edits = runner.edits(out)
    master = final_master(edits, "u_big", start)
    check(flavor(master) != "SL", f"u_big leaves SLVT (ends as {master})")
    check(blocked(edits) is None, "plan takes no downsize of u_big that leaves no room for its swap")

    out = runner.out("structural.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    check(blocked(runner.edits(out)) is None, "structural plan takes no such downsize either")


def tns_limit_per_scene(runner):
    case = runner.case("tns_limit_per_scene")
    expect = read_expect(case)
    slacks = {}
    for row in expect:
        if row["check"] == "setup" and row["item"] in ("start", "before", "after"):
            slacks.setdefault(row["item"], {})[(row["scene"], row["pin"])] = float(row["value"])
    cell_of = {row["pin"]: row["value"] for row in expect if row["item"] == "swapped"}
    round_edits = {row["instance"]: row for row in read_table(f"{case}/changes.tsv")}

    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    undo = runner.edits(out)
    check(undo, "review undoes some swaps")
    undone = set()
    for row in undo:
        original = round_edits.get(row["instance"])
        wanted = original["old"] if original else "a swap of this round"
        check(original is not None and row["edit"] == "swap" and row["new"] == wanted,
              f"undo of {row['instance']} swaps it back to {wanted}")
        undone.add(row["instance"])
    say(f"{len(undone)} of {len(round_edits)} swaps undone, exit {result.returncode}")

    # Rebuild each scene's TNS with the undone swaps back at their before slacks.
    scenes = sorted({scene for scene, _ in slacks["after"]})
    for scene in scenes:
        totals = {}
        for state in ("start", "before"):
            totals[state] = sum(min(0.0, value) for (name, _), value in slacks[state].items() if name == scene)
        tns = 0.0
        for (name, pin), value in slacks["after"].items():
            if name == scene:
                if cell_of.get(pin) in undone:
                    value = slacks["before"][(name, pin)]
                tns += min(0.0, value)
        limit = min(totals["start"], totals["before"])
        check(tns >= limit - 0.1, f"{scene}: TNS with the undo {tns:.2f} ps, start {totals['start']:.2f},"
              f" before the round {totals['before']:.2f}")


def hold_mended_without_noise_exemption(runner):
    case = runner.case("hold_mended_without_noise_exemption")
    out = runner.out("mend.tsv")
    result = runner.run("mend", "--start", f"{case}/start", "--after", f"{case}/after",
                        "--noise", f"{case}/noise.tsv", "--out", out)
    edits = runner.edits(out)
    mended = edits_of(edits, "u_h1", ("swap", "resize"))
    check(mended, "mend edits u_h1 on the hold path of u_capture/D")
    for row in mended:
        check(flavor(row["new"]) in ("L", "R") and row["edit"] == "swap", f"u_h1 moves to a slower flavor ({row['new']})")
    check(result.returncode == 0, "mend exits 0")


def new_violation_by_endpoint(runner):
    case = runner.case("new_violation_by_endpoint")
    expected = {row["scene"]: int(float(row["value"])) for row in read_expect(case) if row["item"] == "new_hold"}
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/before", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    lines = scene_lines(result.stdout, expected)
    for scene, count in sorted(expected.items()):
        if scene not in lines:
            raise Failure(f"review prints no line for {scene}")
        check(new_hold_count(lines[scene]) == count, f"{scene}: {count} new hold violation(s) reported")
    check(result.returncode == 1, "review exits 1")


def undo_includes_sibling_loads(runner):
    case = runner.case("undo_includes_sibling_loads")
    expect = [row for row in read_expect(case) if row["item"] == "undo"][0]
    out = runner.out("undo.tsv")
    runner.run("review", "--start", f"{case}/before", "--before", f"{case}/before", "--after", f"{case}/after",
               "--changes", f"{case}/changes.tsv", "--out", out)
    undo = edits_of(runner.edits(out), "u_x", ("swap",))
    check(undo and undo[-1]["new"] == expect["value"], f"undo swaps u_x back to {expect['value']}")


# trades

# Slacks are written with four decimals, so a sum over a few endpoints can drift by this much.
ROUNDING = 0.001


def one_flavor_apart(row):
    old, new = flavor(row["old"]), flavor(row["new"])
    order = [suffix[1:] for suffix in SUFFIXES]
    same_cell = row["old"][:-len(old)] == row["new"][:-len(new)]
    return same_cell and abs(order.index(old) - order.index(new)) == 1


def manifest_scenes(export):
    rows = read_table(os.path.join(export, "manifest.tsv"))
    scenes = [row["value"].split(",")[0] for row in rows if row["key"] == "scene"]
    if not scenes:
        raise Failure(f"{export}/manifest.tsv names no scene")
    guard = [float(row["value"]) for row in rows if row["key"] == "guard_swap"]
    if len(guard) != 1:
        raise Failure(f"{export}/manifest.tsv has no single guard_swap")
    return scenes, guard[0]


def export_slacks(export):
    scenes, _ = manifest_scenes(export)
    slacks = {}
    for scene in scenes:
        for row in read_table(os.path.join(export, f"endpoints_{scene}.tsv")):
            key = (scene, row["pin"], row["check"])
            slacks[key] = min(slacks.get(key, float(row["slack"])), float(row["slack"]))
    return slacks


def predicted_slacks(runner, export, changes):
    out = runner.out("predicted.tsv")
    result = runner.run("predict", "--export", export, "--changes", changes, "--out", out)
    check(result.returncode == 0, "predict exits 0")
    return {(row["scene"], row["pin"], row["check"]): float(row["slack"]) for row in read_table(out)}


def setup_figures(slacks, scene, pins):
    values = []
    for pin in pins:
        if (scene, pin, "setup") not in slacks:
            raise Failure(f"no setup slack for {pin} in {scene}")
        values.append(slacks[(scene, pin, "setup")])
    return min(values), sum(min(0.0, value) for value in values)


def check_scene_figures(runner, export, changes):
    """Predicted WNS and TNS of every scene after the changes, against the export."""
    start = export_slacks(export)
    predicted = predicted_slacks(runner, export, changes)
    scenes, guard = manifest_scenes(export)
    for scene in scenes:
        pins = sorted(pin for name, pin, kind in start if name == scene and kind == "setup")
        wns, tns = setup_figures(start, scene, pins)
        new_wns, new_tns = setup_figures(predicted, scene, pins)
        check(new_wns >= wns - ROUNDING and new_tns >= tns - ROUNDING,
              f"{scene}: predicted WNS {wns:.3f} -> {new_wns:.3f}, TNS {tns:.3f} -> {new_tns:.3f}, neither worse")
    return start, predicted, guard


def check_hold_guard(start, predicted, guard):
    for (scene, pin, kind), slack in sorted(start.items()):
        if kind != "hold":
            continue
        if (scene, pin, kind) not in predicted:
            raise Failure(f"predict gives no hold slack for {pin} in {scene}")
        value = predicted[(scene, pin, kind)]
        floor = min(slack, guard)
        if value < floor - ROUNDING:
            check(False, f"{scene} {pin} hold: predicted {value:.3f} ps, below {floor:.3f} ps")
    say(f"  ok: every hold endpoint keeps min(start, {guard:g} ps) in the prediction")


def recover_round(runner, case):
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", f"{case}/export", "--round", 1, "--out", out, "--trade-seconds", 60)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    trades = [row for row in edits if row["step"] == "round1.trade"]
    say(f"  {len(edits)} edits, {len(trades)} of them in step round1.trade")
    for row in trades:
        check(row["edit"] == "swap" and one_flavor_apart(row),
              f"trade {row['instance']} {row['old']} -> {row['new']} is a swap of one flavor")
    return out, edits, trades


def say_trade_figures(expect):
    values = {(row["item"], row["scene"]): float(row["value"]) for row in expect
              if row["item"] in ("saved", "spent", "seller_cost", "buyer_gain")}
    say(f"  at TT the seller saves {values[('saved', 'func_TT')] / 1000:.2f} nW,"
        f" each buyer costs {values[('spent', 'func_TT')] / 1000:.2f} nW")
    say(f"  at SS the seller costs {values[('seller_cost', 'func_SS')]:.2f} ps of TNS,"
        f" the buyers can gain {values[('buyer_gain', 'func_SS')]:.2f} ps")


def trade_roles(expect):
    """The seller as (instance, start master, traded master), and the buyers likewise."""
    def role(name):
        to = {row["pin"]: row["value"] for row in expect if row["item"] == f"{name}_to"}
        return [(row["pin"], row["value"], to.get(row["pin"])) for row in expect if row["item"] == name]
    sellers, buyers = role("seller"), role("buyer")
    if len(sellers) != 1 or not buyers or None in [item[2] for item in sellers + buyers]:
        raise Failure("expect.tsv does not name one seller and its buyers with their masters")
    return sellers[0], buyers


def trade_buys_tns(runner):
    case = runner.case("trade_buys_tns")
    expect = read_expect(case)
    (seller, seller_from, seller_to), buyers = trade_roles(expect)
    say_trade_figures(expect)

    out, edits, trades = recover_round(runner, case)
    plain = [row for row in edits if row["step"] != "round1.trade"]
    check(not edits_of(plain, seller), f"plain recovery leaves {seller} alone, it has no budget")
    sold = edits_of(trades, seller, ("swap",))
    check(sold and sold[0]["old"] == seller_from and sold[0]["new"] == seller_to,
          f"{seller} swaps {seller_from} -> {seller_to} in step round1.trade")
    check(final_master(edits, seller, seller_from) == seller_to, f"{seller} ends one flavor up")
    for buyer, buyer_from, buyer_to in buyers:
        bought = edits_of(trades, buyer, ("swap",))
        check(bought and bought[0]["old"] == buyer_from and bought[0]["new"] == buyer_to,
              f"{buyer} swaps {buyer_from} -> {buyer_to} in step round1.trade")
        check(final_master(edits, buyer, buyer_from) == buyer_to, f"{buyer} ends one flavor faster, its TNS is spent")

    start, predicted, guard = check_scene_figures(runner, f"{case}/export", out)
    check_hold_guard(start, predicted, guard)


def no_trade(runner, name, reason):
    """recover must leave the seller where it is, and every buyer too."""
    case = runner.case(name)
    expect = read_expect(case)
    (seller, _, _), buyers = trade_roles(expect)
    say_trade_figures(expect)
    say(f"  the trade of {seller} must be refused: {reason}")

    out, edits, trades = recover_round(runner, case)
    check(not edits_of(trades, seller), f"no round1.trade swap of {seller}")
    check(not edits_of(edits, seller), f"no swap of {seller} in any step")
    check_scene_figures(runner, f"{case}/export", out)
    for buyer, buyer_from, _ in buyers:
        check(final_master(edits, buyer, buyer_from) == buyer_from,
              f"{buyer} ends at {buyer_from}, no seller spends its TNS")


def trade_refused_passing_endpoint(runner):
    no_trade(runner, "trade_refused_passing_endpoint",
             "its slowdown reaches u_capture_pass/D, which passes at SS by less than the swap guard")


def trade_refused_below_wns(runner):
    no_trade(runner, "trade_refused_below_wns", "its slowdown takes u_capture_sell/D below the WNS at SS")


def trade_tns_factor(runner):
    no_trade(runner, "trade_tns_factor", "the only buyer gains more than its TNS cost but less than 1.25 times it")


def trade_four_buyers(runner):
    no_trade(runner, "trade_four_buyers", "four buyers gain less than its TNS cost, and six would be needed")


def trade_refused_hold(runner):
    case = runner.case("trade_refused_hold")
    expect = read_expect(case)
    _, buyers = trade_roles(expect)
    hold = [row for row in expect if row["item"] == "hold_start"]
    if len(buyers) != 1 or len(hold) != 1:
        raise Failure("expect.tsv gives no single buyer and hold_start")
    buyer, buyer_from, _ = buyers[0]
    say_trade_figures(expect)
    say(f"  {hold[0]['pin']} holds {float(hold[0]['value']):.2f} ps at {hold[0]['scene']},"
        f" and {buyer} bought takes it below 0")

    out, edits, trades = recover_round(runner, case)
    check(not edits_of(trades, buyer), f"no round1.trade swap of {buyer}")
    check(final_master(edits, buyer, buyer_from) == buyer_from, f"{buyer} ends at {buyer_from}")
    start, predicted, guard = check_scene_figures(runner, f"{case}/export", out)
    check_hold_guard(start, predicted, guard)


def review_round(runner, case):
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/before", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    return result, runner.edits(out)


def review_trade_keeps_failing_endpoint(runner):
    case = runner.case("review_trade_keeps_failing_endpoint")
    expect = read_expect(case)
    for row in expect:
        if row["item"] == "worse":
            start = [item["value"] for item in expect if item["item"] == "before" and item["pin"] == row["pin"]
                     and item["scene"] == row["scene"] and item["check"] == "setup"]
            say(f"  {row['pin']} at SS: {float(start[0]):.2f} -> {float(row['value']):.2f} ps in the round")
    for row in expect:
        if row["item"] in ("tns_undone", "wns_undone") and row["pin"] == "-":
            before = [item for item in expect if item["item"] == row["item"].replace("undone", "before")
                      and item["scene"] == row["scene"]]
            say(f"  {row['scene']} {row['item'][:3].upper()}: {float(before[0]['value']):.2f}"
                f" -> {float(row['value']):.2f} ps")
    result, undo = review_round(runner, case)
    check(not undo, "review undoes nothing, the scene WNS and TNS held")
    check(result.returncode == 0, "review exits 0")


def check_review_undo(runner, name):
    """review must undo exactly the swaps that expect.tsv names, and the state with the undo must pass."""
    case = runner.case(name)
    expect = read_expect(case)
    round_edits = {row["instance"]: row for row in read_table(f"{case}/changes.tsv")}
    wanted = [(row["pin"], row["value"]) for row in expect if row["item"] == "undo"]
    kept = [row["pin"] for row in expect if row["item"] == "keep"]
    if not wanted or not kept:
        raise Failure("expect.tsv names no undo or no kept swap")

    result, undo = review_round(runner, case)
    undone = set()
    for row in undo:
        original = round_edits.get(row["instance"])
        back = original["old"] if original else "a swap of this round"
        check(original is not None and row["edit"] == "swap" and row["new"] == back and row["step"] == "undo",
              f"undo of {row['instance']} swaps it back to {back} in step undo")
        undone.add(row["instance"])
    for instance, master in wanted:
        check(instance in undone, f"{instance} is swapped back to {master}")
    for instance in kept:
        check(instance not in undone, f"{instance} is kept")

    # Look up the table figures of the state with this undo.
    label = ",".join(sorted(undone)) or "-"
    figures = {(row["item"], row["scene"]): float(row["value"]) for row in expect if row["pin"] == label
               and row["item"] in ("tns_undone", "wns_undone", "new_hold_undone")}
    before = {(row["item"], row["scene"]): float(row["value"]) for row in expect
              if row["item"] in ("tns_before", "wns_before")}
    scenes = sorted({scene for _, scene in figures})
    if not scenes:
        raise Failure(f"expect.tsv has no figures for the undo {label}")
    for scene in scenes:
        for item in ("tns_undone", "wns_undone", "new_hold_undone", "tns_before", "wns_before"):
            if (item, scene) not in figures and (item, scene) not in before:
                raise Failure(f"expect.tsv has no {item} for {scene}")
    for scene in scenes:
        tns, wns = figures[("tns_undone", scene)], figures[("wns_undone", scene)]
        check(tns >= before[("tns_before", scene)] - ROUNDING and wns >= before[("wns_before", scene)] - ROUNDING,
              f"{scene} with the undo: WNS {wns:.3f}, TNS {tns:.3f}, neither worse than before the round")
        check(figures[("new_hold_undone", scene)] == 0, f"{scene} with the undo: no new hold violation")
    check(result.returncode == 0, "review exits 0")


def review_trade_undoes_hold(runner):
    say("  u_buy_b broke u_capture_hold_b/D at FF: it must go back, buyer or not, and nothing else")
    check_review_undo(runner, "review_trade_undoes_hold")


def review_trade_tns_spares_buyer(runner):
    case = runner.case("review_trade_tns_spares_buyer")
    for row in read_expect(case):
        if row["item"] == "value":
            say(f"  {row['pin']} saves {float(row['value']) / 1000:.2f} nW per ps lost at SS")
    say("  the round lost TNS at SS: the less valuable seller goes back first, the buyer never")
    check_review_undo(runner, "review_trade_tns_spares_buyer")


# trades: buyers by shortfall, the scene-level undo, later rounds and the pinning kinds

def trade_buyer_for_short_scene(runner):
    case = runner.case("trade_buyer_for_short_scene")
    expect_rows = read_expect(case)
    (seller, seller_from, seller_to), buyers = trade_roles(expect_rows)
    passed = [(row["pin"], row["value"]) for row in expect_rows if row["item"] == "passed"]
    figures = {(row["item"], row["scene"], row["pin"]): float(row["value"]) for row in expect_rows
               if row["item"] in ("seller_cost", "gain", "spent")}
    for scene in ("func_SS", "func_TT"):
        cost = figures[("seller_cost", scene, seller)]
        say(f"  {scene}: {seller} costs {cost:.2f} ps of TNS, short by {1.25 * cost:.2f} ps after the seller")
    for name in [buyer for buyer, _, _ in buyers] + [name for name, _ in passed]:
        gains = {scene: figures[("gain", scene, name)] for scene in ("func_SS", "func_TT", "func_FF")}
        price = figures[("spent", "func_TT", name)]
        say(f"  {name}: {price / 1000:.2f} nW for " + ", ".join(f"{gain:.2f}" for gain in gains.values())
            + f" ps at SS, TT, FF ({price / sum(gains.values()):.0f} pW/ps summed)")

    out, edits, trades = recover_round(runner, case)
    sold = edits_of(trades, seller, ("swap",))
    expect(sold and sold[0]["old"] == seller_from and sold[0]["new"] == seller_to,
           f"{seller} swaps {seller_from} -> {seller_to} in step round1.trade")
    expect(final_master(edits, seller, seller_from) == seller_to, f"{seller} ends one flavor up")
    for buyer, buyer_from, buyer_to in buyers:
        bought = edits_of(trades, buyer, ("swap",))
        expect(bought and bought[0]["old"] == buyer_from and bought[0]["new"] == buyer_to,
               f"{buyer}, the only buyer with gain at TT, swaps {buyer_from} -> {buyer_to} in step round1.trade")
        expect(final_master(edits, buyer, buyer_from) == buyer_to, f"{buyer} ends one flavor faster")
    for name, master in passed:
        expect(final_master(edits, name, master) == master,
               f"{name} ends at {master}, it gains at SS only and SS fits once the TT buyer is taken")
    start, predicted, guard = check_scene_figures(runner, f"{case}/export", out)
    check_hold_guard(start, predicted, guard)


def trade_buyer_lifts_wns(runner):
    case = runner.case("trade_buyer_lifts_wns")
    expect_rows = read_expect(case)
    (seller, seller_from, seller_to), buyers = trade_roles(expect_rows)
    slacks = {row["item"]: float(row["value"]) for row in expect_rows
              if row["scene"] == "func_SS" and row["item"] in ("start", "sold", "bought", "traded")}
    end = [row["pin"] for row in expect_rows if row["item"] == "start"][0]
    say(f"  {end} holds the WNS at SS at {slacks['start']:.2f} ps: {seller} alone takes it to {slacks['sold']:.2f} ps,"
        f" below the WNS limit plus the guard, and with {buyers[0][0]} it ends at {slacks['traded']:.2f} ps")

    out, edits, trades = recover_round(runner, case)
    sold = edits_of(trades, seller, ("swap",))
    expect(sold and sold[0]["old"] == seller_from and sold[0]["new"] == seller_to,
           f"{seller} swaps {seller_from} -> {seller_to} in step round1.trade")
    expect(final_master(edits, seller, seller_from) == seller_to, f"{seller} ends one flavor up")
    for buyer, buyer_from, buyer_to in buyers:
        bought = edits_of(trades, buyer, ("swap",))
        expect(bought and bought[0]["old"] == buyer_from and bought[0]["new"] == buyer_to,
               f"{buyer} swaps {buyer_from} -> {buyer_to} in step round1.trade, its gain counts in full while SS is"
               f" short by WNS")
        expect(final_master(edits, buyer, buyer_from) == buyer_to, f"{buyer} ends one flavor faster")
    start, predicted, guard = check_scene_figures(runner, f"{case}/export", out)
    check_hold_guard(start, predicted, guard)

def review_undo_ranks_by_loss(runner):
    case = runner.case("review_undo_ranks_by_loss")
    for row in read_expect(case):
        if row["item"] == "taken":
            say(f"  {row['pin']} takes {float(row['value']):.2f} ps from its failing endpoint at SS")
        if row["item"] == "value":
            say(f"  {row['pin']} saves {float(row['value']) / 1000:.2f} nW per ps lost at SS")
    say("  the round lost TNS at SS: the seller took the most slack from the endpoints that lost it, so it goes back"
        " first and alone, ahead of the plain swap that saves less per ps")
    check_review_undo(runner, "review_undo_ranks_by_loss")


def review_undo_untaken_last(runner):
    case = runner.case("review_undo_untaken_last")
    for row in read_expect(case):
        if row["item"] == "figure":
            say(f"  {row['pin']} took {float(row['value']):.2f} ps from the endpoints that lost slack at SS")
        if row["item"] == "value":
            say(f"  {row['pin']} saves {float(row['value']) / 1000:.2f} nW per ps of TNS that its undo wins back")
    say("  u_plain_behind sits behind the buyer, whose endpoints gained in the round, so it took nothing and goes"
        " back only after the swaps that did, however little it saves")
    check_review_undo(runner, "review_undo_untaken_last")

def review_traded_plain_round(runner):
    case = runner.case("review_traded_plain_round")
    rows = read_expect(case)
    slacks = {row["item"]: float(row["value"]) for row in rows if row["item"] in ("start", "before", "after")}
    figures = {(row["item"], row["scene"]): float(row["value"]) for row in rows if row["item"][:4] in ("tns_", "wns_")}
    undo = [row for row in rows if row["item"] == "undo"]
    if len(undo) != 1 or len(slacks) != 3:
        raise Failure("expect.tsv does not give one undo and the endpoint's three slacks")
    relay, back = undo[0]["pin"], undo[0]["value"]
    say(f"  u_capture_sell/D at SS: start {slacks['start']:.2f}, after the trade of round 1 {slacks['before']:.2f},"
        f" after {relay} in round 2 {slacks['after']:.2f} ps")
    for scene in sorted({scene for _, scene in figures}):
        say(f"  {scene}: TNS start {figures[('tns_start', scene)]:.2f}, before {figures[('tns_before', scene)]:.2f},"
            f" after {figures[('tns_after', scene)]:.2f}; WNS {figures[('wns_before', scene)]:.2f}"
            f" -> {figures[('wns_after', scene)]:.2f}")

    def review(name, *flags):
        out = runner.out(name)
        result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after",
                            f"{case}/after", "--changes", f"{case}/changes.tsv", "--out", out, *flags)
        edits = runner.edits(out) if result.returncode != 2 else []
        return result, edits

    say("review as a round before any kept trade: the endpoint is held to its start slack")
    result, edits = review("undo_plain.tsv")
    back_swaps = edits_of(edits, relay, ("swap",))
    expect(back_swaps and back_swaps[-1]["new"] == back and back_swaps[-1]["step"] == "undo",
           f"without --traded, {relay} is swapped back to {back} in step undo")
    expect(result.returncode == 0, f"without --traded, review exits 0 (exit {result.returncode})")

    say("review with --traded: the endpoint is held by its scene's WNS and TNS only")
    result, edits = review("undo_traded.tsv", "--traded")
    expect(result.returncode != 2, "review accepts --traded")
    expect(result.returncode != 2 and not edits, "with --traded, review undoes nothing"
           + (f" (undoes {', '.join(row['instance'] for row in edits)})" if edits else ""))
    expect(result.returncode == 0, f"with --traded, review exits 0 (exit {result.returncode})")


def pinning_rows(runner, name, export, *options):
    out = runner.out(name)
    result = runner.run("pinning", "--export", export, *options, "--out", out)
    check(result.returncode == 0, "pinning exits 0")
    rows = {}
    for row in read_table(out):
        rows.setdefault(row["instance"], []).append(row)
    return rows


def one_row(rows, name, source):
    found = rows.get(name, [])
    if len(found) != 1:
        expect(False, f"{source}: {name} has one record ({len(found)} found)")
        return None
    row = found[0]
    say(f"  {source}: {name} {row['kind']} {row['scene']} {row['startpoint']} {row['endpoint']}"
        f" slack {row['slack']} target {row['target']} rule {row['rule']}")
    return row


def near(text, value, tolerance):
    try:
        return abs(float(text) - value) <= tolerance
    except ValueError:
        return False


def pinning_trade_kinds(runner):
    case = runner.case("pinning_trade_kinds")
    final = f"{case}/final"
    changes = f"{case}/changes.tsv"
    wanted = {}
    for row in read_expect(case):
        wanted.setdefault((row["item"], row["pin"]), {}).setdefault(row["check"], []).append((row["scene"], row["value"]))

    def figure(kind, name, field):
        return wanted[(kind, name)][field][0]

    # trade_tns: the traded seller again, judged alone against the final state's TNS
    tns_scene, tns_slack = figure("trade_tns", "u_sell_a", "slack")
    tns_target = float(figure("trade_tns", "u_sell_a", "target")[1])
    say(f"  u_sell_a (LVT) to RVT costs {float(figure('trade_tns', 'u_sell_a', 'cost')[1]):.2f} ps of TNS at SS:"
        f" TNS {tns_target:.2f} -> {float(tns_slack):.2f} ps with the 1.25 factor")
    wns_scene, wns_slack = figure("trade_wns", "u_sell_b", "slack")
    wns_target = float(figure("trade_wns", "u_sell_b", "target")[1])
    wns_end = figure("trade_wns", "u_sell_b", "endpoint")[1]
    wns_start = figure("trade_wns", "u_sell_b", "startpoint")[1]
    say(f"  u_sell_b (SLVT) to LVT takes {wns_end} to {float(wns_slack):.2f} ps at SS, WNS limit plus guard"
        f" {wns_target:.2f} ps")

    say("pinning of the final state with the change list")
    rows = pinning_rows(runner, "pinning.tsv", final, "--changes", changes)
    source = "--changes"
    row = one_row(rows, "u_sell_a", source)
    if row:
        expect(row["kind"] == "trade_tns" and row["scene"] == tns_scene,
               f"{source}: u_sell_a is trade_tns at {tns_scene} ({row['kind']} at {row['scene']})")
        expect(near(row["slack"], float(tns_slack), 0.5) and near(row["target"], tns_target, ROUNDING * 20),
               f"{source}: u_sell_a slack {row['slack']} within 0.5 ps of {float(tns_slack):.2f},"
               f" target {row['target']} equal to the TNS {tns_target:.3f}")
        expect(row["endpoint"] == "-" and row["startpoint"] == "-" and row["rule"] == "-",
               f"{source}: u_sell_a leaves startpoint, endpoint and rule as -")
    row = one_row(rows, "u_sell_b", source)
    if row:
        expect(row["kind"] == "trade_wns" and row["scene"] == wns_scene and row["endpoint"] == wns_end
               and row["startpoint"] == wns_start,
               f"{source}: u_sell_b is trade_wns at {wns_scene} from {wns_start} to {wns_end}"
               f" ({row['kind']} at {row['scene']}, {row['startpoint']} to {row['endpoint']})")
        expect(near(row["slack"], float(wns_slack), 0.5) and near(row["target"], wns_target, ROUNDING),
               f"{source}: u_sell_b slack {row['slack']} within 0.5 ps of {float(wns_slack):.2f},"
               f" target {row['target']} equal to {wns_target:.2f}")
    row = one_row(rows, "u_buy_a", source)
    if row:
        ends = [value for _, value in wanted[("trade_buyer", "u_buy_a")]["endpoint"]]
        scene, slack = figure("trade_buyer", "u_buy_a", "slack")
        expect(row["kind"] == "trade_buyer" and row["rule"] == "round1.trade",
               f"{source}: u_buy_a is trade_buyer with rule round1.trade ({row['kind']}, {row['rule']})")
        expect(row["scene"] == scene and row["endpoint"] in ends and near(row["slack"], float(slack), 0.5),
               f"{source}: u_buy_a names its own path at {scene} into one of {', '.join(ends)} at about"
               f" {float(slack):.2f} ps")
    row = one_row(rows, "u_sell_c", source)
    if row:
        expect(row["kind"] == "setup" and row["scene"] == "func_SS",
               f"{source}: u_sell_c, blocked by a passing endpoint, keeps its setup row at func_SS"
               f" ({row['kind']} at {row['scene']}, endpoint {row['endpoint']})")

    say("pinning with the start, whose TNS leaves the traded seller room")
    rows = pinning_rows(runner, "pinning_start.tsv", final, "--changes", changes, "--start", f"{case}/start")
    source = "--start"
    row = one_row(rows, "u_sell_a", source)
    if row:
        expect(row["kind"] == "setup", f"{source}: u_sell_a fits as a seller and keeps its setup row ({row['kind']})")
    row = one_row(rows, "u_sell_b", source)
    if row:
        expect(row["kind"] == "trade_wns", f"{source}: u_sell_b is still trade_wns ({row['kind']})")

    say("pinning without the change list knows no buyer")
    rows = pinning_rows(runner, "pinning_plain.tsv", final)
    row = one_row(rows, "u_buy_a", "no --changes")
    if row:
        expect(row["kind"] != "trade_buyer", f"no --changes: u_buy_a is not trade_buyer ({row['kind']})")



def pinning_trade_passing_block(runner):
    case = runner.case("pinning_trade_kinds")
    wanted = {row["check"]: row["value"] for row in read_expect(case) if row["item"] == "setup" and row["pin"] == "u_sell_c"}
    if set(wanted) != {"endpoint", "slack"}:
        raise Failure("expect.tsv gives no endpoint and slack for u_sell_c")
    passing, slack = wanted["endpoint"], float(wanted["slack"])
    say(f"  u_sell_c fails at its own endpoint, which a trade may slow, and also drives {passing} at {slack:.2f} ps,"
        f" inside the 2 ps swap guard, which blocks it as a seller")
    rows = pinning_rows(runner, "pinning.tsv", f"{case}/final", "--changes", f"{case}/changes.tsv")
    row = one_row(rows, "u_sell_c", "--changes")
    if row is None:
        raise Failure("no single record for u_sell_c")
    check(row["kind"] == "setup" and row["scene"] == "func_SS", f"u_sell_c has a setup row at func_SS ({row['kind']} at {row['scene']})")
    check(row["endpoint"] == passing and near(row["slack"], slack, 0.1),
          f"the row names the passing endpoint that blocks the trade, {passing} at {slack:.2f} ps"
          f" ({row['endpoint']} at {row['slack']})")

# mends beside a setup path

FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def mend_figures(expect):
    """Free cells with their start masters, and the tabulated slacks of every flavor mix."""
    free = {row["pin"]: row["value"] for row in expect if row["item"] == "free"}
    states = {}
    for row in expect:
        if row["item"].startswith("state:"):
            label = row["item"][len("state:"):]
            states.setdefault(label, {})[(row["scene"], row["pin"], row["check"])] = float(row["value"])
    reference = {state: {(row["scene"], row["pin"], row["check"]): float(row["value"])
                         for row in expect if row["item"] == state} for state in ("start", "after")}
    if not free or not states or not reference["start"] or not reference["after"]:
        raise Failure("expect.tsv gives no free cells, state table, start or after slacks")
    return free, states, reference


def mended_state(edits, free, states):
    """The tabulated slacks of the flavor mix that mend's edits leave."""
    for row in edits:
        check(row["edit"] == "swap" and row["step"] == "mend",
              f"{row['edit']} of {row['instance']} is a flavor swap in step mend")
        check(row["instance"] in free, f"{row['instance']} is a free cell of the case")
    mix = []
    for instance, start in sorted(free.items()):
        master = final_master(edits, instance, start)
        check(master[:-len(flavor(master))] == start[:-len(flavor(start))],
              f"{instance} keeps its cell ({start} -> {master})")
        mix.append(f"{instance}={FLAVOR_NAMES[flavor(master)]}")
    label = ",".join(mix)
    if label not in states:
        raise Failure(f"expect.tsv has no figures for {label}")
    say(f"  mended state: {label}")
    return states[label]


def check_not_broken(mended, reference, what, checks):
    broken = [key for key, slack in sorted(reference.items())
              if key[2] in checks and slack >= 0 and mended[key] < 0]
    for scene, pin, kind in broken:
        say(f"  {scene} {pin} {kind}: {reference[(scene, pin, kind)]:.3f} {what}, {mended[(scene, pin, kind)]:.3f} mended")
    check(not broken, f"no {'/'.join(checks)} endpoint that passes {what} fails in the mended state")


def run_mend(runner, case):
    out = runner.out("mend.tsv")
    result = runner.run("mend", "--start", f"{case}/start", "--after", f"{case}/after",
                        "--noise", f"{case}/noise.tsv", "--out", out)
    check(result.returncode in (0, 1), "mend exits 0 or 1")
    return result, runner.edits(out)


def mend_hold_spares_setup_path(runner):
    case = runner.case("mend_hold_spares_setup_path")
    free, states, reference = mend_figures(read_expect(case))
    say("  u_capture_hold/D fails hold at FF after the reroute, and u_share and u_short both lie on its path;"
        " u_share also drives u_capture_setup/D, which passes setup at SS inside the swap guard")
    result, edits = run_mend(runner, case)
    check(not edits_of(edits, "u_share"), "u_share, whose slower flavor breaks u_capture_setup/D, is not swapped")
    check(flavor(final_master(edits, "u_short", free["u_short"])) in ("L", "R"), "u_short ends in a slower flavor")
    mended = mended_state(edits, free, states)
    check_not_broken(mended, reference["start"], "at the start", ("setup", "hold"))
    check(result.returncode == 0, "mend exits 0")


def mend_hold_refused_by_setup(runner):
    case = runner.case("mend_hold_refused_by_setup")
    free, states, reference = mend_figures(read_expect(case))
    say("  u_capture_hold/D fails hold at FF after the reroute behind u_share alone, and every slower flavor"
        " of u_share breaks u_capture_setup/D at SS, so mend cannot mend it")
    result, edits = run_mend(runner, case)
    check(not edits_of(edits, "u_share"), "u_share is not swapped")
    mended = mended_state(edits, free, states)
    check_not_broken(mended, reference["start"], "at the start", ("setup",))
    check_not_broken(mended, reference["after"], "after the reroute", ("hold",))


def plan_spares_worst_cones(runner):
    case = runner.case("plan_spares_worst_cones")
    export = f"{case}/export"
    expect = read_expect(case)
    manifest = {}
    for row in read_table(f"{export}/manifest.tsv"):
        manifest.setdefault(row["key"], row["value"])
    guard = float(manifest["guard_reroute"])

    # Read setup slacks from the export
    setup = {}
    for scene in ("func_SS", "func_TT", "func_FF"):
        setup[scene] = {row["pin"]: float(row["slack"]) for row in read_table(f"{export}/endpoints_{scene}.tsv")
                        if row["check"] == "setup"}
    check(min(setup["func_TT"].values()) >= 0 and min(setup["func_FF"].values()) >= 0,
          "func_TT and func_FF pass setup at the start")
    slacks = setup["func_SS"]
    wns = min(slacks.values())
    edge = wns + guard
    check(wns < 0, f"func_SS fails at the start, WNS {wns:.2f} ps")
    say(f"reroute guard {guard:g} ps: cones of endpoints at or below {edge:.2f} ps are held")

    # Check each role against the rule, so the case cannot drift from it
    roles = [(row["item"], row["pin"], row["check"], row["value"]) for row in expect
             if row["item"] in ("held", "edited", "shown")]
    ends = sorted({end for _, _, _, end in roles})
    for end in ends:
        held = [kind for kind, _, _, pin in roles if pin == end and kind == "held"]
        say(f"  {end}: {slacks[end]:.2f} ps, {slacks[end] - wns:.2f} ps above the WNS")
        if held:
            check(slacks[end] <= edge, f"{end} lies within the guard of the WNS")
        else:
            check(slacks[end] > edge, f"{end} lies beyond the guard of the WNS")
    near = [slacks[end] - edge for end in ends if abs(slacks[end] - edge) <= 0.5]
    check(any(-0.5 <= offset < 0 for offset in near) and any(0 < offset <= 0.5 for offset in near),
          "one failing endpoint lies just inside the guard and one just outside")

    out = runner.out("structural.tsv")
    result = runner.run("plan", "--export", export, "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    edits = runner.edits(out)
    check(not [row for row in edits if row["edit"] == "swap"], "no swap in the structural plan")
    for row in edits:
        say(f"  {row['edit']} {row['instance']} {row['old']} -> {row['new']}")

    # Check the held cones and side loads, then the edits outside the guard
    structural = ("remove", "resize")
    for kind, name, place, end in roles:
        what = f"{name} ({'side load on the cone' if place == 'side' else 'cone'} of {end},"
        what += f" {slacks[end] - wns:.2f} ps above the WNS)"
        made = edits_of(edits, name, structural)
        if kind == "held":
            check(not made, f"{what} is neither removed nor downsized")
        elif kind == "edited":
            check(made, f"{what} is removed or downsized")
        else:
            say(f"  {what}: {made[0]['edit'] + ' to ' + made[0]['new'] if made else 'left alone'}")


# register swaps

def untouchable_instances(export):
    return {row["name"] for row in read_table(f"{export}/instances.tsv") if row["class"] == "untouchable"}


def register_masters(export):
    return {row["name"]: row["master"] for row in read_table(f"{export}/instances.tsv")}


def roles(expect):
    found = {}
    for row in expect:
        if row["item"] in ("made", "refused"):
            found.setdefault(row["item"], []).append(row["pin"])
    if not found.get("made") or not found.get("refused"):
        raise Failure("expect.tsv names no register to swap or none to refuse")
    return found


def show_charges(expect):
    for row in expect:
        if row["item"] == "charge":
            say(f"  {row['pin']} to {row['check']}: clock-side charge {float(row['value']):.4f} ps at {row['scene']}")


def check_register_round(runner, case, edits, export):
    """Made registers leave SLVT, refused ones keep it, and no untouchable instance is edited."""
    expect = read_expect(case)
    found = roles(expect)
    masters = register_masters(export)
    for row in edits:
        check(row["instance"] not in untouchable_instances(export), f"{row['instance']} may be edited ({row['edit']})")
    for name in found["refused"]:
        master = final_master(edits, name, masters[name])
        check(master == masters[name], f"{name} keeps {masters[name]} (ends as {master})")
    for name in found["made"]:
        master = final_master(edits, name, masters[name])
        check(flavor(master) in ("L", "R") and master[:-len(flavor(master))] == masters[name][:-2],
              f"{name} moves to a less leaky flavor of its master ({masters[name]} -> {master})")


def register_recover(runner, name, start=False):
    case = runner.case(name)
    export = f"{case}/export"
    show_charges(read_expect(case))
    out = runner.out("recover.tsv")
    arguments = ["recover", "--export", export, "--round", 1, "--out", out]
    if start:
        arguments += ["--start", f"{case}/start"]
    result = runner.run(*arguments)
    check(result.returncode == 0, "recover exits 0")
    check_register_round(runner, case, runner.edits(out), export)


def own_check_pinned(runner, name, kind, scene):
    """The pinning report gives each refused register the scene and its own check that held it."""
    case = runner.case(name)
    out = runner.out("pinning.tsv")
    result = runner.run("pinning", "--export", f"{case}/export", "--out", out)
    check(result.returncode == 0, "pinning exits 0")
    rows = read_table(out)
    for row in read_expect(case):
        if row["item"] != "refused":
            continue
        pinned = [item for item in rows if item["instance"] == row["pin"]]
        check(len(pinned) == 1, f"pinning has one record for {row['pin']}")
        found = pinned[0]
        check(found["kind"] == kind and found["scene"] == scene and found["endpoint"] == row["value"],
              f"{row['pin']} is pinned by its own check {row['value']} ({kind} at {scene}):"
              f" {found['kind']} at {found['scene']}, endpoint {found['endpoint']}")


def register_clock_hold_sibling(runner):
    case = runner.case("register_clock_hold_sibling")
    for row in read_expect(case):
        if row["item"] in ("made", "refused"):
            hold = [item for item in read_expect(case) if item["item"] == "slack" and item["scene"] == "func_FF"
                    and item["pin"] == row["value"] and item["check"] == "hold"][0]
            say(f"  {row['pin']}: its sibling launches into {row['value']} at {float(hold['value']):.4f} ps of hold"
                f" at FF, so the swap is {row['item']}")
    register_recover(runner, "register_clock_hold_sibling")


def register_own_setup(runner):
    case = runner.case("register_own_setup")
    for row in read_expect(case):
        if row["item"] == "constraint_loss":
            say(f"  {row['pin']}: the {row['check']} constraint table takes {float(row['value']):.3f} ps of setup at SS")
    register_recover(runner, "register_own_setup")
    own_check_pinned(runner, "register_own_setup", "setup", "func_SS")


def register_own_removal(runner):
    case = runner.case("register_own_removal")
    for row in read_expect(case):
        if row["item"] == "constraint_loss":
            say(f"  {row['pin']}: the {row['check']} constraint table takes {float(row['value']):.3f} ps of removal at FF")
    register_recover(runner, "register_own_removal")
    # The report has no removal kind, and removal counts with hold as in the run record.
    own_check_pinned(runner, "register_own_removal", "hold", "func_FF")


def register_clock_tolerance(runner):
    say("  each register has one sibling on its leaf that fails setup at SS; the tolerance is 0.05 ps")
    register_recover(runner, "register_clock_tolerance", start=True)


def register_clock_tns(runner):
    case = runner.case("register_clock_tns")
    for row in read_expect(case):
        if row["item"] == "tns_room":
            say(f"  func_SS TNS room against the start: {float(row['value']):.4f} ps")
        if row["item"] == "failing_siblings":
            say(f"  {row['pin']}: {int(float(row['value']))} failing sibling(s) on its leaf")
    register_recover(runner, "register_clock_tns", start=True)


def review_register_leaf(runner):
    case = runner.case("review_register_leaf")
    expect = read_expect(case)
    undo = [row for row in expect if row["item"] == "undo"][0]
    kept = [row["pin"] for row in expect if row["item"] == "keep"]
    broken = [row for row in expect if row["item"] == "broken"][0]
    say(f"  {broken['pin']} goes to {float(broken['value']):.4f} ps of setup at SS after {undo['pin']},"
        f" a register on its leaf clock net, moved to LVT")
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    edits = runner.edits(out)
    back = edits_of(edits, undo["pin"], ("swap",))
    check(back and back[-1]["new"] == undo["value"] and back[-1]["step"] == "undo",
          f"undo swaps {undo['pin']} back to {undo['value']} in step undo")
    for name in kept:
        check(not edits_of(edits, name), f"{name} is kept")
    check(result.returncode == 0, "review exits 0")


def pinning_resized_then_swapped(runner):
    case = runner.case("pinning_resized_then_swapped")
    expect = [row for row in read_expect(case) if row["item"] == "reported"][0]
    say(f"  {expect['pin']} is downsized in step structural and moved to LVT in round1, ending as {expect['value']}")
    out = runner.out("pinning.tsv")
    result = runner.run("pinning", "--export", f"{case}/final", "--changes", f"{case}/changes.tsv",
                        "--start", f"{case}/start", "--out", out)
    check(result.returncode == 0, "pinning exits 0")
    rows = [row for row in read_table(out) if row["instance"] == expect["pin"]]
    check(len(rows) == 1 and rows[0]["master"] == expect["value"],
          f"{expect['pin']} has one record with its final master {expect['value']}")


# structural edits under the user guide's bounds

# A predicted slew may differ from the table figure by the export's rounding to four decimals and
# the engine's own interpolation, which stay well within this.
SLEW_TOLERANCE = 0.5


def figures_of(expect_rows, item):
    return {(row["scene"], row["pin"]): float(row["value"]) for row in expect_rows if row["item"] == item}


def one_figure(expect_rows, item):
    values = [float(row["value"]) for row in expect_rows if row["item"] == item]
    if len(values) != 1:
        raise Failure(f"expect.tsv has {len(values)} rows of {item}, not one")
    return values[0]


def bound_windows(expect_rows):
    """The bound of each pin with the range of the readings that the user guide allows."""
    spec, low, high = (figures_of(expect_rows, item) for item in ("bound", "bound_low", "bound_high"))
    if not spec or set(spec) != set(low) or set(spec) != set(high):
        raise Failure("expect.tsv gives no bound, or a bound without its range")
    return {key: (spec[key], low[key], high[key]) for key in spec}


def slew_limits(export, scene):
    return {row["pin"]: float(row["limit"]) for row in read_table(os.path.join(export, f"limits_{scene}.tsv"))
            if row["kind"] == "slew"}


def predicted_values(runner, export, changes):
    """Predicted slews (limit less slack) and endpoint slacks after the changes."""
    out = runner.out("predicted.tsv")
    result = runner.run("predict", "--export", export, "--changes", changes, "--out", out)
    check(result.returncode == 0, "predict exits 0")
    rows = read_table(out)
    limits = {}
    slews, slacks = {}, {}
    for row in rows:
        scene, pin, kind, slack = row["scene"], row["pin"], row["check"], float(row["slack"])
        if kind == "slew":
            if scene not in limits:
                limits[scene] = slew_limits(export, scene)
            if pin not in limits[scene]:
                raise Failure(f"predict gives a slew slack for {pin} in {scene}, which has no limit in the export")
            value = limits[scene][pin] - slack
            slews[(scene, pin)] = max(slews.get((scene, pin), value), value)
        else:
            key = (scene, pin, kind)
            slacks[key] = min(slacks.get(key, slack), slack)
    return slews, slacks


def check_slews(slews, windows, what):
    for key, (spec, low, high) in sorted(windows.items()):
        if key not in slews:
            expect(False, f"predict gives a slew for {key[1]} in {key[0]}")
            continue
        value = slews[key]
        expect(low - SLEW_TOLERANCE <= value <= high + SLEW_TOLERANCE,
               f"{key[0]} {key[1]} {what}: predicted slew {value:.2f} ps, bound {spec:.2f} ps"
               f" (readings {low:.2f} to {high:.2f}, tolerance {SLEW_TOLERANCE} ps)")


def structural_plan(runner, export, name="structural.tsv"):
    out = runner.out(name)
    result = runner.run("plan", "--export", export, "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    edits = runner.edits(out)
    check(not [row for row in edits if row["edit"] == "swap"], "no swap in the structural plan")
    for row in edits:
        say(f"  {row['edit']} {row['instance']} {row['old']} -> {row['new']} {row['nets']}")
    return edits


def removed(edits, instance):
    return bool(edits_of(edits, instance, ("remove",)))


def merged_slew_bound(runner):
    case = runner.case("merged_slew_bound")
    rows = read_expect(case)
    bar = one_figure(rows, "bar")
    windows = bound_windows(rows)
    kept = figures_of(rows, "kept_wire")
    for (scene, pin), (spec, _, _) in sorted(windows.items()):
        if (scene, pin) in kept:
            say(f"  {pin} at SS without u_buf: bound {spec:.1f} ps, kept wire {kept[(scene, pin)]:.1f} ps,"
                f" bar {bar:.1f} ps")

    edits = structural_plan(runner, f"{case}/export")
    expect(not removed(edits, "u_buf"), "u_buf is kept, its sinks on n_b end above the bar under the bound")

    slews, _ = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_slews(slews, windows, "without u_buf")


def setup_windows(expect_rows):
    spec, low, high = (figures_of(expect_rows, item) for item in ("setup", "setup_low", "setup_high"))
    if not spec or set(spec) != set(low) or set(spec) != set(high):
        raise Failure("expect.tsv gives no setup figure, or one without its range")
    return {key: (spec[key], low[key], high[key]) for key in spec}


def check_setup(slacks, windows, what):
    for (scene, pin), (spec, low, high) in sorted(windows.items()):
        key = (scene, pin, "setup")
        if key not in slacks:
            expect(False, f"predict gives a setup slack for {pin} in {scene}")
            continue
        value = slacks[key]
        expect(low - SLEW_TOLERANCE <= value <= high + SLEW_TOLERANCE,
               f"{scene} {pin} {what}: predicted setup slack {value:.2f} ps, user guide {spec:.2f} ps"
               f" (readings {low:.2f} to {high:.2f}, tolerance {SLEW_TOLERANCE} ps)")


def downsize_full_load(runner):
    case = runner.case("downsize_full_load")
    rows = read_expect(case)
    bar = one_figure(rows, "bar")
    full, effective = one_figure(rows, "full_load"), one_figure(rows, "effective_load")
    refused = [row["value"] for row in rows if row["item"] == "refused"]
    target = [row["value"] for row in rows if row["item"] == "predicted"]
    if not refused or len(target) != 1:
        raise Failure("expect.tsv names no refused downsize, or not one predicted downsize")
    windows = bound_windows(rows)
    moved = figures_of(rows, "moved")
    say(f"  u_drv (RVT BUFx12f) sees {effective:.1f} of its {full:.1f} fF at SS; bar {bar:.1f} ps")
    for (scene, pin), (spec, _, _) in sorted(windows.items()):
        if (scene, pin) in moved:
            say(f"  {pin} after {target[0]}: bound {spec:.1f} ps, exported slew moved by the table difference"
                f" {moved[(scene, pin)]:.1f} ps")

    edits = structural_plan(runner, f"{case}/export")
    made = edits_of(edits, "u_drv", ("resize",))
    masters = [row["new"] for row in made]
    say(f"  u_drv: {', '.join(masters) if masters else 'not downsized'}")
    expect(not set(masters) & set(refused),
           f"u_drv takes no downsize whose sinks break the bar under the bound ({', '.join(refused)})")

    slews, slacks = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_slews(slews, windows, f"with u_drv at {target[0]}")
    check_setup(slacks, setup_windows(rows), f"with u_drv at {target[0]}")


def run4_figures(rows):
    read = figures_of(rows, "read")
    before = figures_of(rows, "engine_run4")
    wire = {(row["pin"], row["check"]): float(row["value"]) for row in rows if row["item"] == "routed_wire"}
    if not read or not before or not wire:
        raise Failure("expect.tsv lacks the figures read in run 4")
    return read, before, wire


def run4_read_lane(runner):
    case = runner.case("run4_read_lane")
    rows = read_expect(case)
    bar, margin = one_figure(rows, "bar"), one_figure(rows, "margin")
    read, before, wire = run4_figures(rows)
    windows = bound_windows(rows)
    driver = [pin for _, pin in before][0]
    say(f"  run 4 removed place9927; the untouchable register then drove 13 loads over"
        f" {wire[('_000135_', 'cap')]:.1f} fF and {wire[('_000135_', 'res')] / 1000:.2f} kOhm")
    say(f"  its QN read {read[('func_SS', driver)]:.1f} ps at SS against {before[('func_SS', driver)]:.1f} ps"
        f" predicted, limit 320 ps; bar {bar:.1f} ps with twice the {margin:g}% structural margin")

    edits = structural_plan(runner, f"{case}/export")
    expect(not removed(edits, "place9927"), "place9927 is kept, its sinks break the bar of an untouchable driver under the bound")

    slews, _ = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_slews(slews, windows, "without place9927")
    for key, value in sorted(read.items()):
        if key in slews:
            say(f"  {key[1]}: read {value:.1f} ps in run 4, predicted {slews[key]:.1f} ps")


def run4_ao21(runner):
    case = runner.case("run4_ao21")
    rows = read_expect(case)
    margin = one_figure(rows, "margin")
    read, before, wire = run4_figures(rows)
    windows = bound_windows(rows)
    say(f"  run 4 removed place7786; the route gave _051204_ {wire[('_051204_', 'cap')]:.1f} fF and"
        f" {wire[('_051204_', 'res')] / 1000:.2f} kOhm, more than the two old nets joined")

    slews, _ = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_slews(slews, windows, "without place7786")

    # A prediction may fall short of the routed reading by the structural margin, a share of the
    # limit, because that is what the plan keeps below the limit for the engine's error.
    limits = slew_limits(f"{case}/export", "func_SS")
    for key, value in sorted(read.items()):
        floor = value - margin / 100 * limits[key[1]]
        predicted = slews.get(key)
        expect(predicted is not None and predicted >= floor,
               f"{key[1]}: predicted {predicted if predicted is None else round(predicted, 1)} ps, read {value:.1f} ps"
               f" in run 4, at least {floor:.1f} ps needed ({margin:g}% of the {limits[key[1]]:g} ps limit short at most)")


def decided_removals(expect_rows):
    made = {row["pin"]: row["value"] for row in expect_rows if row["item"] == "removed"}
    kept = {row["pin"]: row["value"] for row in expect_rows if row["item"] == "kept"}
    if not made and not kept:
        raise Failure("expect.tsv names no removal to make or to refuse")
    return made, kept


def check_removals(edits, made, kept, why=""):
    for name, reason in sorted(made.items()):
        expect(removed(edits, name), f"{name} ({reason}) is removed{why}")
    for name, reason in sorted(kept.items()):
        expect(not removed(edits, name), f"{name} ({reason}) is kept{why}")


def worst_bound(windows, tag):
    return max(spec for (_, pin), (spec, _, _) in windows.items() if f"_{tag}_" in pin)


def double_structural_margin(runner):
    case = runner.case("double_structural_margin")
    rows = read_expect(case)
    single, double = one_figure(rows, "bar"), one_figure(rows, "double_bar")
    windows = bound_windows(rows)
    made, kept = decided_removals(rows)
    for name in sorted({**made, **kept}):
        say(f"  {name}: worst sink {worst_bound(windows, name.split('_')[-1]):.1f} ps under the bound,"
            f" bars {single:.1f} and {double:.1f} ps")
    check_removals(structural_plan(runner, f"{case}/export"), made, kept)


def manifest_settings(export):
    keys = ("guard_swap", "guard_reroute", "guard_structural", "guard_structural_hold", "guard_reroute_hold",
            "margin_slew", "margin_structural_slew")
    rows = read_table(os.path.join(export, "manifest.tsv"))
    return {row["key"]: row["value"] for row in rows if row["key"] in keys}


def manifest_structural_settings(runner):
    case = runner.case("manifest_structural_settings")
    rows = read_expect(case)
    exports = sorted({row["scene"] for row in rows if row["item"] in ("removed", "kept")})
    if not exports:
        raise Failure("expect.tsv names no export")
    say(f"  slew bars {one_figure(rows, 'bar'):.1f} and {one_figure(rows, 'larger_bar'):.1f} ps at SS,"
        f" hold targets {one_figure(rows, 'hold_target'):g} and {one_figure(rows, 'larger_hold_target'):g} ps at FF")
    for (scene, pin), value in sorted(figures_of(rows, "hold").items()):
        say(f"  {pin} at {scene} without u_buf_hold: {value:.2f} ps")
    for export in exports:
        settings = manifest_settings(f"{case}/{export}")
        say(f"{export}: " + ", ".join(f"{key} {value}" for key, value in sorted(settings.items())))
        made = {row["pin"]: row["value"] for row in rows if row["item"] == "removed" and row["scene"] == export}
        kept = {row["pin"]: row["value"] for row in rows if row["item"] == "kept" and row["scene"] == export}
        check_removals(structural_plan(runner, f"{case}/{export}", f"{export}.tsv"), made, kept, f" in {export}")


def hold_windows(expect_rows):
    spec, low, high = (figures_of(expect_rows, item) for item in ("hold", "hold_low", "hold_high"))
    if not spec or set(spec) != set(low) or set(spec) != set(high):
        raise Failure("expect.tsv gives no hold figure, or one without its range")
    return {key: (spec[key], low[key], high[key]) for key in spec}


def check_hold(slacks, windows, what):
    for (scene, pin), (spec, low, high) in sorted(windows.items()):
        key = (scene, pin, "hold")
        if key not in slacks:
            expect(False, f"predict gives a hold slack for {pin} in {scene}")
            continue
        value = slacks[key]
        expect(low - SLEW_TOLERANCE <= value <= high + SLEW_TOLERANCE,
               f"{scene} {pin} {what}: predicted hold slack {value:.2f} ps, direct-wire bound {spec:.2f} ps"
               f" (readings {low:.2f} to {high:.2f}, tolerance {SLEW_TOLERANCE} ps)")


def removal_setup_and_hold(runner):
    case = runner.case("removal_setup_and_hold")
    rows = read_expect(case)
    targets = {row["check"]: float(row["value"]) for row in rows if row["item"] == "target"}
    setup, hold = setup_windows(rows), hold_windows(rows)
    direct, summed = figures_of(rows, "setup_direct"), figures_of(rows, "hold_summed")
    made, kept = decided_removals(rows)
    for name in sorted({**made, **kept}):
        tag = name.split("_")[-1]
        setup_key, hold_key = ("func_SS", f"u_setup_{tag}/D"), ("func_FF", f"u_hold_{tag}/D")
        say(f"  {name}: setup {setup[setup_key][1]:.2f} to {setup[setup_key][2]:.2f} ps at SS with the summed wire"
            f" ({direct[setup_key]:.2f} direct), hold {hold[hold_key][1]:.2f} to {hold[hold_key][2]:.2f} ps at FF with"
            f" the direct wire ({summed[hold_key]:.2f} summed); targets {targets['setup']:g} and {targets['hold']:g} ps")
    check_removals(structural_plan(runner, f"{case}/export"), made, kept)

    _, slacks = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_setup(slacks, setup, "with all three removed")
    check_hold(slacks, hold, "with all three removed")


def two_buffers_one_input(runner):
    case = runner.case("two_buffers_one_input")
    rows = read_expect(case)
    bar = one_figure(rows, "bar")
    windows = bound_windows(rows)
    added = one_figure(rows, "added_wire")
    worst = max(spec for (_, pin), (spec, _, _) in windows.items() if "capture" in pin)
    say(f"  u_one_pair and u_two_pair share n_a_pair: both removed, every sink gets {added:.2f} ps of added wire"
        f" and reaches {worst:.1f} ps at SS, bar {bar:.1f} ps (untouchable driver)")
    say("  u_two_port drives out_port; u_one_tight and u_two_tight fit the bar one at a time and break it together")

    edits = structural_plan(runner, f"{case}/export")
    for name in [row["pin"] for row in rows if row["item"] == "removed"]:
        expect(removed(edits, name), f"{name} is removed")
    for row in [row for row in rows if row["item"] == "one_of"]:
        names = row["pin"].split(",")
        made = [name for name in names if removed(edits, name)]
        expect(len(made) == 1, f"exactly one of {' and '.join(names)} is removed ({row['value']}), removed: {', '.join(made) or 'none'}")

    # Check the kept nets
    nets = {}
    for item in read_table(f"{case}/export/pins.tsv"):
        if "/" in item["pin"]:
            nets.setdefault(item["pin"].split("/")[0], {})[item["direction"]] = item["net"]
    port_nets = {item["name"] for item in read_table(f"{case}/export/nets.tsv")
                 if any("/" not in sink for sink in item["sinks"].split(","))}
    for row in [row for row in edits if row["edit"] == "remove"]:
        fields = row["nets"].split(",")
        own = nets.get(row["instance"], {})
        kept = own.get("out") if own.get("out") in port_nets else own.get("in")
        expect(fields == [own.get("in"), own.get("out"), kept],
               f"remove of {row['instance']} names {row['nets']}, wanted {own.get('in')},{own.get('out')},{kept}")

    slews, _ = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_slews(slews, windows, "with u_one_pair and u_two_pair removed")

    # Check what the pinning names for the buffer kept of each pair
    report = runner.out("pinning.tsv")
    result = runner.run("pinning", "--export", f"{case}/export", "--changes", runner.out("structural.tsv"),
                        "--out", report)
    check(result.returncode == 0, "pinning exits 0")
    pinned = {row["instance"]: row for row in read_table(report)}
    wanted = {"port": ("rule", "shared_net"), "tight": ("slew", "-")}
    for tag, (kind, rule) in wanted.items():
        for name in (f"u_one_{tag}", f"u_two_{tag}"):
            if removed(edits, name):
                continue
            row = pinned.get(name)
            found = f"{row['kind']} {row['scene']} {row['endpoint']} {row['rule']}" if row else "no row"
            expect(row is not None and row["kind"] == kind and (kind != "rule" or row["rule"] == rule),
                   f"kept {name} is reported as {kind}" + (f" {rule}" if kind == "rule" else "") + f" ({found})")


PINNING_RULES = ("shared_net", "worst_cone", "locked")
PINNING_LIMITS = ("setup", "hold", "slew", "cap")


def check_pinning(report, buffers, kept, wanted, source):
    """Every kept buffer has a path and scene or a rule of the user guide, and the wanted one where named."""
    rows = {}
    for row in read_table(report):
        rows.setdefault(row["instance"], []).append(row)
    for name in sorted(kept):
        found = rows.get(name, [])
        if not found:
            expect(False, f"{source}: kept buffer {name} has a row")
            continue
        row = found[0]
        if row["kind"] == "rule":
            expect(row["rule"] in PINNING_RULES, f"{source}: {name} is kept by rule {row['rule']}, one of {', '.join(PINNING_RULES)}")
        else:
            expect(row["kind"] in PINNING_LIMITS and row["scene"] != "-" and row["endpoint"] != "-",
                   f"{source}: {name} is pinned by {row['kind']} in {row['scene']} at {row['endpoint']}")
        if name in wanted:
            kind, scene, endpoint = wanted[name]
            if kind in PINNING_RULES:
                expect(row["kind"] == "rule" and row["rule"] == kind, f"{source}: {name} has rule {kind}"
                       f" (report: {row['kind']} {row['rule']})")
            else:
                expect(row["kind"] == kind and row["scene"] == scene and endpoint in ("-", row["endpoint"]),
                       f"{source}: {name} is pinned by {kind} in {scene}" + (f" at {endpoint}" if endpoint != "-" else "")
                       + f" (report: {row['kind']} {row['scene']} {row['endpoint']})")
    for name in sorted(set(rows) & (buffers - kept)):
        say(f"  {source}: {name} is removed and reported as {rows[name][0]['kind']} {rows[name][0]['rule']}")


def pinning_kept_buffers(runner):
    case = runner.case("pinning_kept_buffers")
    export = f"{case}/export"
    rows = read_expect(case)
    wanted = {}
    for row in rows:
        if row["item"] == "pinned":
            wanted[row["pin"]] = (row["check"], row["scene"], row["value"])
        elif row["item"] == "rule":
            for name in row["pin"].split(","):
                wanted[name] = (row["value"], "-", "-")
    buffers = {row["name"] for row in read_table(f"{export}/instances.tsv") if row["class"] == "buffer"}
    for name, (kind, scene, endpoint) in sorted(wanted.items()):
        say(f"  {name}: {kind}" + (f" in {scene}" if scene != "-" else "") + (f" at {endpoint}" if endpoint != "-" else ""))

    out, report = runner.out("structural.tsv"), runner.out("plan_pinning.tsv")
    result = runner.run("plan", "--export", export, "--out", out, "--structural-only", "--pinning", report)
    check(result.returncode == 0, "plan --structural-only --pinning exits 0")
    edits = runner.edits(out)
    gone = {row["instance"] for row in edits if row["edit"] == "remove"}
    say(f"  removed: {', '.join(sorted(gone)) or 'none'}")
    series = [name for name in ("u_series_1", "u_series_2") if name in gone]
    expect(len(series) == 1, "one buffer of the series pair is removed")
    for name in series:
        wanted.pop(name, None)
    for name in ("u_buf_setup", "u_buf_hold", "u_buf_slew", "u_locked", "u_worst_buf"):
        expect(name not in gone, f"{name} is kept")
    kept = buffers - gone
    check_pinning(report, buffers, kept, wanted, "plan --pinning")

    report = runner.out("pinning.tsv")
    result = runner.run("pinning", "--export", export, "--changes", out, "--out", report)
    check(result.returncode == 0, "pinning exits 0")
    check_pinning(report, buffers, kept, wanted, "pinning --changes")


# edited drivers: swap rule, wires behind a slower driver, merged hold

def edited_slew_swap_rule(runner):
    case = runner.case("edited_slew_swap_rule")
    rows = read_expect(case)
    bars = {row["pin"]: float(row["value"]) for row in rows if row["item"] == "bar"}
    ratio, swap = figures_of(rows, "ratio_rule"), figures_of(rows, "swap_rule")
    refused = [row["value"] for row in rows if row["item"] == "refused"]
    target = [row["value"] for row in rows if row["item"] == "predicted"]
    if not refused or len(target) != 1 or set(bars) != {"u_drv_down", "u_drv_merge"}:
        raise Failure("expect.tsv names no refused downsize, not one predicted downsize or not both bars")
    for (scene, pin) in sorted(ratio):
        say(f"  {pin} at SS after its edit: ratio rule {ratio[(scene, pin)]:.1f} ps, swap rule {swap[(scene, pin)]:.1f} ps,"
            f" bar {bars[pin.split('/')[0]]:.1f} ps")

    edits = structural_plan(runner, f"{case}/export")
    masters = [row["new"] for row in edits_of(edits, "u_drv_down", ("resize",))]
    say(f"  u_drv_down: {', '.join(masters) if masters else 'not downsized'}")
    expect(not set(masters) & set(refused),
           f"u_drv_down takes no downsize whose sinks break the bar under the swap rule ({', '.join(refused)})")
    expect(not removed(edits, "u_buf_merge"), "u_buf_merge is kept, its sinks break twice the margin under the swap rule")

    slews, _ = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_slews(slews, bound_windows(rows), f"with u_drv_down at {target[0]} and u_buf_merge removed")


def edited_wire_behind_slower_driver(runner):
    case = runner.case("edited_wire_behind_slower_driver")
    rows = read_expect(case)
    target = one_figure(rows, "target")
    windows = setup_windows(rows)
    exported = figures_of(rows, "exported_wire")
    predicted = [row["value"] for row in rows if row["item"] == "predicted"]
    if len(predicted) != 1:
        raise Failure("expect.tsv names not one predicted downsize")
    for key, (spec, low, high) in sorted(windows.items()):
        say(f"  {key[1]} at SS: setup {low:.2f} to {high:.2f} ps with the wires divided by ln 2,"
            f" {exported[key]:.2f} ps with the exported wires; target {target:g} ps")

    edits = structural_plan(runner, f"{case}/export")
    expect(not removed(edits, "u_buf_wire"), "u_buf_wire is kept, u_setup_wire/D misses its target with the wires divided")
    masters = [row["new"] for row in edits_of(edits, "u_drv_dn", ("resize",))]
    expect(not masters, f"u_drv_dn is not downsized, u_setup_dn/D misses its target with its wire divided"
           f" ({', '.join(masters) or 'none'})")

    _, slacks = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_setup(slacks, windows, f"with u_buf_wire removed and u_drv_dn at {predicted[0]}")


def merged_hold_input_sinks(runner):
    case = runner.case("merged_hold_input_sinks")
    rows = read_expect(case)
    target = one_figure(rows, "target")
    windows = hold_windows(rows)
    wired = figures_of(rows, "exported_wire")
    for key, (spec, low, high) in sorted(windows.items()):
        say(f"  {key[1]} at FF without u_buf: hold {low:.2f} to {high:.2f} ps with no wire delay,"
            f" {wired[key]:.2f} ps with its exported early wire; target {target:g} ps")

    edits = structural_plan(runner, f"{case}/export")
    expect(not removed(edits, "u_buf"), "u_buf is kept, u_side/D on the kept input net misses its hold target")

    _, slacks = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_hold(slacks, windows, "with u_buf removed")


def guard_structural_passing(runner):
    case = runner.case("guard_structural_passing")
    export = f"{case}/export"
    rows = read_expect(case)
    guards = one_figure(rows, "guards")
    slacks = {(row["scene"], row["pin"], row["check"]): float(row["value"]) for row in rows if row["item"] == "slack"}
    roles = [(row["item"], row["scene"], row["pin"], row["check"], row["value"]) for row in rows
             if row["item"] in ("held", "edited")]
    if not roles:
        raise Failure("expect.tsv names no cell to hold or edit")

    # Check each role against the rule, so the case cannot drift from it
    for kind, scene, name, check, end in roles:
        slack = slacks[(scene, end, check)]
        say(f"  {name}: {end} passes {check} in {scene} by {slack:.2f} ps, guards {guards:g} ps")
        fits = 0 <= slack < guards if kind == "held" else slack >= guards
        if not fits:
            raise Failure(f"{end} at {slack:.2f} ps does not fit the role {kind}")

    edits = structural_plan(runner, export)
    for kind, scene, name, check, end in roles:
        made = edits_of(edits, name, ("remove", "resize"))
        what = f"{name}, whose edit gains {check} at {end}"
        if kind == "held":
            expect(not made, f"{what} inside the guards, is neither removed nor downsized")
        else:
            expect(made, f"{what} beyond the guards, is removed or downsized")



def guard_structural_failing_gain(runner):
    case = runner.case("guard_structural_failing")
    export = f"{case}/export"
    rows = read_expect(case)
    guards = one_figure(rows, "guards")
    reroute = float(manifest_settings(export)["guard_reroute"])
    setup = {row["pin"]: float(row["slack"]) for row in read_table(f"{export}/endpoints_func_SS.tsv")
             if row["check"] == "setup"}
    wns = min(setup.values())
    low, high = figures_of(rows, "gain_low"), figures_of(rows, "gain_high")
    roles = [(row["item"], row["pin"], row["value"]) for row in rows if row["item"] in ("held", "edited")]
    if not roles:
        raise Failure("expect.tsv names no cell to hold or edit")

    # Check each role against the rule, so the case cannot drift from it
    for kind, name, end in roles:
        gain = (low[("func_SS", end)], high[("func_SS", end)])
        say(f"  {name}: {end} fails setup in func_SS by {-setup[end]:.2f} ps, {setup[end] - wns:.2f} ps above the WNS;"
            f" its removal gains {gain[0]:.2f} to {gain[1]:.2f} ps, guards {guards:g} ps")
        fits = setup[end] < 0 and setup[end] - wns > reroute
        fits = fits and (gain[1] < guards if kind == "held" else gain[0] >= guards)
        if not fits:
            raise Failure(f"{end} does not fit the role {kind}")

    edits = structural_plan(runner, export)
    for kind, name, end in roles:
        made = edits_of(edits, name, ("remove", "resize"))
        if kind == "held":
            expect(not made, f"{name}, whose removal gains less than the guards at the failing {end}, is neither removed"
                   f" nor downsized")
        else:
            expect(made, f"{name}, whose removal gains more than the guards at the failing {end}, is removed or downsized")

def hold_guard_case(runner, checks):
    """The case's guards by export, and each export's decision on the cells whose edits reach these checks."""
    case = runner.case("guard_structural_hold")
    rows = read_expect(case)
    guards = {(row["scene"], row["check"]): float(row["value"]) for row in rows if row["item"] == "guards"}
    decided = {}
    for row in rows:
        if row["item"] in ("held", "edited") and row["check"] in checks:
            decided.setdefault(row["scene"], {})[row["pin"]] = row["item"]
    if not decided:
        raise Failure(f"expect.tsv names no cell on a {' or '.join(checks)} path")

    # Hold the case to the rule: without the hold keys the hold guards are the structural and reroute guards
    for export in sorted(decided):
        settings = {key: float(value) for key, value in manifest_settings(f"{case}/{export}").items()}
        setup = settings["guard_structural"] + settings["guard_reroute"]
        hold = (settings.get("guard_structural_hold", settings["guard_structural"])
                + settings.get("guard_reroute_hold", settings["guard_reroute"]))
        say(f"{export}: " + ", ".join(f"{key} {value:g}" for key, value in sorted(settings.items()))
            + f"; setup targets keep {setup:g} ps, hold targets {hold:g} ps")
        if (setup, hold) != (guards.get((export, "setup")), guards.get((export, "hold"))):
            raise Failure(f"{export}: the manifest gives guards of {setup:g} and {hold:g} ps, expect.tsv"
                          f" {guards.get((export, 'setup'))} and {guards.get((export, 'hold'))}")
    return case, rows, guards, decided


def check_hold_guard_plan(runner, case, export, roles):
    """Plan the structural edits of one export with its pinning report, and hold each cell to its role."""
    out, report = runner.out(f"{export}.tsv"), runner.out(f"{export}_pinning.tsv")
    result = runner.run("plan", "--export", f"{case}/{export}", "--out", out, "--structural-only", "--pinning", report)
    check(result.returncode == 0, f"plan --structural-only --pinning on {export} exits 0")
    edits = runner.edits(out)
    for row in edits:
        say(f"  {row['edit']} {row['instance']} {row['old']} -> {row['new']}")
    for name, role in sorted(roles.items()):
        made = edits_of(edits, name, ("remove", "resize"))
        if role == "held":
            expect(not made, f"{export}: {name} is neither removed nor downsized")
        else:
            expect(made, f"{export}: {name} is removed or downsized")
    rows = {}
    for row in read_table(report):
        rows.setdefault(row["instance"], []).append(row)
    return rows


def guard_structural_hold(runner):
    case, rows, guards, decided = hold_guard_case(runner, ("hold",))
    windows = hold_windows(rows)

    say("predict the removal of u_buf_hb")
    _, slacks = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    check_hold(slacks, windows, "without u_buf_hb")
    for (scene, pin), _ in sorted(windows.items()):
        value = slacks.get((scene, pin, "hold"))
        expect(value is not None and guards[("export_hold", "hold")] <= value < guards[("export", "hold")],
               f"{pin} keeps {value} ps of hold in {scene}, between the hold guards"
               f" ({guards[('export_hold', 'hold')]:g} ps) and the setup guards ({guards[('export', 'hold')]:g} ps)")

    for export, roles in sorted(decided.items()):
        say(f"structural plan on {export}")
        report = check_hold_guard_plan(runner, case, export, roles)

        # A hold buffer kept by its hold target is reported with the check that pinned it
        if roles.get("u_buf_hb") == "held":
            row = one_row(report, "u_buf_hb", f"{export} pinning")
            sinks = {pin for _, pin in windows}
            expect(row is not None and row["kind"] == "hold" and row["scene"] == "func_FF"
                   and row["endpoint"] in sinks,
                   f"{export}: u_buf_hb is pinned by hold in func_FF at one of {', '.join(sorted(sinks))}")


def guard_structural_hold_setup(runner):
    case, rows, guards, decided = hold_guard_case(runner, ("setup",))
    slacks = {(row["scene"], row["pin"], row["check"]): float(row["value"]) for row in rows if row["item"] == "slack"}

    # The downsize of u_hold_mid shows that the export's hold keys are read at all, because without them the
    # setup paths below would pass on any engine that ignores the keys
    witness = {row["scene"]: row["item"] for row in rows if row["pin"] == "u_hold_mid" and row["item"] in ("held", "edited")}
    if witness.get("export_hold") != "edited":
        raise Failure("expect.tsv does not let u_hold_mid be downsized under the hold keys")
    for export, roles in sorted(decided.items()):
        for name, role in sorted(roles.items()):
            end = f"u_capture_{name[2:]}/D"
            say(f"  {export}: {name} on the path to {end}, setup {slacks[('func_SS', end, 'setup')]:.2f} ps at func_SS,"
                f" setup guards {guards[(export, 'setup')]:g} ps, hold guards {guards[(export, 'hold')]:g} ps: {role}")
    if len({tuple(sorted(roles.items())) for roles in decided.values()}) != 1:
        raise Failure("expect.tsv gives the setup paths other roles in the two exports")

    for export, roles in sorted(decided.items()):
        say(f"structural plan on {export}")
        report = check_hold_guard_plan(runner, case, export, {**roles, "u_hold_mid": witness[export]})

        # A buffer kept by a setup target is reported with the check that pinned it
        for name in sorted(name for name, role in roles.items() if role == "held" and name.startswith("u_setup")):
            row = one_row(report, name, f"{export} pinning")
            end = f"u_capture_{name[2:]}/D"
            expect(row is not None and row["kind"] == "setup" and row["scene"] == "func_SS" and row["endpoint"] == end,
                   f"{export}: {name} is pinned by setup in func_SS at {end}")


# Each charge is a table lookup and a product, so the prediction should match it to the export's rounding.
CHARGE_TOLERANCE = 0.05


def register_charge_once(runner):
    case = runner.case("register_charge_once")
    rows = read_expect(case)
    charges = {row["scene"]: float(row["value"]) for row in rows if row["item"] == "charge"}
    roles = {row["pin"]: row["value"] for row in rows if row["item"] == "role"}
    wanted = {(row["scene"], row["pin"], row["check"]): float(row["value"]) for row in rows if row["item"] == "charged"}
    slacks = {(row["scene"], row["pin"], row["check"]): float(row["value"]) for row in rows if row["item"] == "slack"}
    if not charges or not wanted:
        raise Failure("expect.tsv gives no charge")
    for scene, value in sorted(charges.items()):
        say(f"  {scene}: u_reg_w_1 and u_reg_w_2 to RVT on n_clk_w charge {value:.4f} ps once")

    _, predicted = predicted_values(runner, f"{case}/export", f"{case}/changes.tsv")
    for key, value in sorted(wanted.items()):
        scene, pin, kind = key
        if key not in predicted:
            expect(False, f"predict gives a {kind} slack for {pin} in {scene}")
            continue
        taken = slacks[key] - predicted[key]
        expect(abs(predicted[key] - value) <= CHARGE_TOLERANCE,
               f"{scene} {pin} {kind} ({roles[pin]}): predicted {predicted[key]:.4f} ps, export {slacks[key]:.4f}"
               f" less one charge {value:.4f} ps; charged {taken:.4f} ps, {taken / charges[scene]:.2f} times the bound")

    # Both swaps fit when the leaf is charged once
    export = f"{case}/export"
    decisive = [row for row in rows if row["item"] == "decisive"][0]
    scene, guard = decisive["scene"], float(manifest_settings(export)["guard_swap"])
    say(f"  {decisive['pin']} {decisive['check']} at {scene}: {float(decisive['value']):.4f} ps, the {guard:g} ps guard"
        f" plus {(float(decisive['value']) - guard) / charges[scene]:.2f} times the charge of both swaps")
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", export, "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    masters = register_masters(export)
    for row in rows:
        if row["item"] != "made":
            continue
        master = final_master(edits, row["pin"], masters[row["pin"]])
        expect(master == row["value"], f"{row['pin']} moves from {masters[row['pin']]} to {row['value']} (ends as {master})")

# CRPR credit and the early delay of a swapped cell

def crpr_side_path(runner):
    case = runner.case("crpr_side_path")
    rows = read_expect(case)
    figures = {(row["item"], row["pin"], row["check"]): float(row["value"]) for row in rows
               if row["item"] not in ("refused", "made")}
    smallest = [row for row in rows if row["item"] == "smallest_credit"][0]
    _, guard = manifest_scenes(f"{case}/export")
    say(f"func_SS: smallest credit {float(smallest['value']):.3f} ps at {smallest['pin']}")
    for name in ("u_x", "u_z"):
        pin = f"{name}/Y"
        say(f"  {pin}: exported {figures[('exported', pin, 'setup')]:.3f}, without CRPR"
            f" {figures[('without_crpr', pin, 'setup')]:.3f}, bounded {figures[('bounded', pin, 'setup')]:.3f} ps;"
            f" LVT costs {figures[('cost', name, 'LVT')]:.3f} ps, the guard is {guard:g} ps")

    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", f"{case}/export", "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    taken = edits_of(edits, "u_x")
    expect(not taken, "u_x is not swapped, its own path gets the root's credit and not leaf a's"
           + (f" (swapped to {taken[-1]['new']})" if taken else ""))
    moved = edits_of(edits, "u_z", ("swap",))
    expect(moved and flavor(final_master(edits, "u_z", "BUFx2_ASAP7_75t_SL")) != "SL",
           f"u_z leaves SLVT with the smallest credit ({' '.join(row['new'] for row in moved) or 'no swap'})")

    say("predict the swap of u_x to LVT")
    predicted = predicted_slacks(runner, f"{case}/export", f"{case}/changes.tsv")
    key = ("func_SS", "u_cap/D", "setup")
    if key not in predicted:
        raise Failure("predict gives no setup slack for u_cap/D in func_SS")
    wanted = figures[("after_swap", "u_cap/D", "setup")]
    expect(predicted[key] <= wanted + 0.1,
           f"u_cap/D at func_SS: predicted {predicted[key]:.4f} ps, no more than 0.1 ps above {wanted:.4f} ps,"
           f" the path from u_l2 with its own credit of {figures[('own_credit', 'u_cap/D', 'u_l2')]:.3f} ps")


def crpr_mend_hold_side_path(runner):
    case = runner.case("crpr_mend_hold_side_path")
    rows = read_expect(case)
    free, states, reference = mend_figures(rows)
    figures = {(row["item"], row["pin"], row["check"]): float(row["value"]) for row in rows
               if not row["item"].startswith("state:") and row["item"] not in ("start", "after", "free")}
    say("  u_set/D loses 3 ps of setup at func_SS in the reroute. u_y in SLVT mends it at the lowest cost, and"
        f" drops the path from u_l2 into u_cap/D by {figures[('drop', 'u_cap/D', 'hold')]:.3f} ps of hold at FF")
    say(f"  u_y/Y at func_FF: hold {figures[('exported', 'u_y/Y', 'hold')]:.3f} ps exported with the credit of leaf a,"
        f" {figures[('bounded', 'u_y/Y', 'hold')]:.3f} ps under the bound")
    result, edits = run_mend(runner, case)
    taken = edits_of(edits, "u_y")
    expect(not taken, "u_y is not swapped, its faster flavor breaks the hold of its own path into u_cap/D"
           + (f" (swapped to {taken[-1]['new']})" if taken else ""))
    mended = mended_state(edits, free, states)
    broken = [key for key, slack in sorted(reference["start"].items())
              if key[2] == "hold" and slack >= 0 and mended[key] < 0]
    for scene, pin, kind in broken:
        say(f"  {scene} {pin} {kind}: {reference['start'][(scene, pin, kind)]:.3f} at the start,"
            f" {mended[(scene, pin, kind)]:.3f} mended")
    expect(not broken, "no hold endpoint that passes at the start fails on any path in the mended state")
    noise = [abs(float(row["result"]) - float(row["start"])) for row in read_table(f"{case}/noise.tsv")
             if row["item"] == "wns" and row["scene"] == "func_SS"]
    if len(noise) != 1:
        raise Failure(f"{case}/noise.tsv has no single wns row for func_SS")
    key = ("func_SS", "u_set/D", "setup")
    expect(mended[key] >= -noise[0], f"u_set/D at func_SS: {mended[key]:.3f} ps mended, within the {noise[0]:g} ps"
           f" noise of the start's WNS of 0")
    expect(result.returncode == 0, "mend exits 0")


def swap_early_effective_load(runner):
    case = runner.case("swap_early_effective_load")
    rows = read_expect(case)
    for row in rows:
        if row["item"] == "effective_load":
            say(f"  {row['scene']} u_drv/Y {row['check']}: effective load {float(row['value']):.2f} fF")
    predicted = predicted_slacks(runner, f"{case}/export", f"{case}/changes.tsv")
    total = {(row["scene"], row["pin"]): float(row["value"]) for row in rows if row["item"] == "hold_total_load"}
    for row in rows:
        if row["item"] != "slack":
            continue
        key = (row["scene"], row["pin"], row["check"])
        if key not in predicted:
            raise Failure(f"predict gives no slack for {' '.join(key)}")
        wanted = float(row["value"])
        text = f"{' '.join(key)}: predicted {predicted[key]:.4f}, the tables give {wanted:.4f}"
        if row["check"] == "hold":
            text += f" ({total[key[:2]]:.4f} at the total load)"
        expect(abs(predicted[key] - wanted) <= 0.1, text)


# recovery limits, the scene-level undo, trade buyers and the trade pinning kinds

# A recovery limit holds exactly. The tables give every figure to four decimals, so only the binary
# rounding of their sums is allowed.
EXACT = 1e-6


def undo_expectations(rows):
    wanted = [(row["pin"], row["value"]) for row in rows if row["item"] == "undo"]
    kept = [row["pin"] for row in rows if row["item"] == "keep"]
    limits = {(row["scene"], row["item"][len("limit_"):]): float(row["value"]) for row in rows
              if row["item"] in ("limit_wns", "limit_tns")}
    table = {}
    for row in rows:
        if row["item"] in ("wns_undone", "tns_undone"):
            table[(row["pin"], row["scene"], row["item"][:3])] = float(row["value"])
    if not limits or not table:
        raise Failure("expect.tsv gives no limits or no figures of the undone states")
    return wanted, kept, limits, table


def review_undo(runner, name, *flags):
    """Run review on the case's start, before and after states and check its undo against expect.tsv.

    Every undo line must swap a swap of the round back, the expected swaps must be undone and the kept ones
    kept, and the state with exactly the undone swaps must hold every scene's recovery limits.
    """
    case = runner.case(name)
    rows = read_expect(case)
    wanted, kept, limits, table = undo_expectations(rows)
    round_rows = {row["instance"]: row for row in read_table(f"{case}/changes.tsv")}
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out, *flags)
    if result.returncode == 2:
        raise Failure("review refuses the case as bad input")
    undo = runner.edits(out)
    undone = []
    for row in undo:
        original = round_rows.get(row["instance"])
        back = original["old"] if original else "a swap of this round"
        expect(original is not None and row["edit"] == "swap" and row["new"] == back and row["step"] == "undo",
               f"undo of {row['instance']} swaps it back to {back} in step undo")
        undone.append(row["instance"])
    say(f"  undone: {', '.join(undone) or 'nothing'}")
    for instance, master in wanted:
        expect(instance in undone, f"{instance} is swapped back to {master}")
    for instance in kept:
        expect(instance not in undone, f"{instance} is kept")

    label = ",".join(sorted(set(undone))) or "-"
    for scene in sorted({scene for scene, _ in limits}):
        if (label, scene, "wns") not in table:
            expect(False, f"{scene}: expect.tsv has no figures with {label} undone")
            continue
        wns, tns = table[(label, scene, "wns")], table[(label, scene, "tns")]
        expect(wns >= limits[(scene, "wns")] - EXACT and tns >= limits[(scene, "tns")] - EXACT,
               f"{scene} with {label} undone: WNS {wns:.4f} against {limits[(scene, 'wns')]:.4f},"
               f" TNS {tns:.4f} against {limits[(scene, 'tns')]:.4f}")
    expect(result.returncode == 0, f"review exits 0 (exit {result.returncode})")
    return undo, rows


def review_undo_no_tolerance(runner):
    say("  round 2 trades and leaves func_SS TNS at -7050.1290 ps, 0.0073 ps below the start's -7050.1217 ps;"
        " the undo must go on until the limit holds exactly")
    review_undo(runner, "review_undo_no_tolerance")


def review_undo_wns_no_tolerance(runner):
    say("  the traded seller takes its endpoint to -40.0050 ps, 0.005 ps below the WNS limit of func_SS")
    review_undo(runner, "review_undo_wns_no_tolerance")


def review_limit_from_start(runner):
    say("  round 2 gives func_SS back part of what the reroute gained, and stays above the start's TNS;"
        " the limit is the start's and not the state before the round, so nothing goes back")
    undo, _ = review_undo(runner, "review_limit_from_start")
    expect(not undo, "review undoes nothing")

def say_takes(rows):
    saved = {row["pin"]: float(row["value"]) for row in rows if row["item"] == "saved"}
    for row in rows:
        if row["item"] == "take":
            name = row["pin"]
            extra = f", saves {saved[name] / 1000:.2f} nW at TT" if name in saved and row["scene"] == "func_SS" else ""
            say(f"  {name} took {float(row['value']):.2f} ps at {row['scene']}{extra}")
    for row in rows:
        if row["item"] == "short":
            say(f"  {row['scene']} ends {float(row['value']):.2f} ps short of its TNS limit")


def review_undo_cheapest_giveback(runner):
    rows = read_expect(runner.case("review_undo_cheapest_giveback"))
    say_takes(rows)
    say("  undoing u_inv gives back more than the scene lacks at 9.2 nW, u_sell at 73.6 nW: u_inv goes back alone")
    review_undo(runner, "review_undo_cheapest_giveback")


def review_undo_all_short_scenes(runner):
    rows = read_expect(runner.case("review_undo_all_short_scenes"))
    say_takes(rows)
    say("  only u_inv took slack at func_TT, and undoing it holds both short scenes, so u_sell stays")
    review_undo(runner, "review_undo_all_short_scenes")


def review_undo_ranks_again(runner):
    rows = read_expect(runner.case("review_undo_ranks_again"))
    say_takes(rows)
    say("  u_inv goes back first; with 0.4 ps left u_wide closes the scene at less leakage per ps than u_sell")
    review_undo(runner, "review_undo_ranks_again")


def review_undo_moves_buyers_back(runner):
    say("  u_sell (BUFx12f, SL to L) was paid for by u_buy_1 and u_buy_2 (BUFx4, L to SL) and costs more than"
        " predicted: the undo takes it back, and then its buyers, the later one first")
    undo, rows = review_undo(runner, "review_undo_moves_buyers_back")
    order = [row["instance"] for row in undo]
    for row in rows:
        if row["item"] == "first":
            later, earlier = row["pin"], row["value"]
            expect(later in order and earlier in order and order.index(later) < order.index(earlier),
                   f"{later} goes back before {earlier} ({', '.join(order) or 'no undo'})")


def review_undo_keeps_needed_buyer(runner):
    rows = read_expect(runner.case("review_undo_keeps_needed_buyer"))
    for row in rows:
        if row["item"] == "short":
            say(f"  func_SS ends {float(row['value']):.2f} ps short; u_sell goes back and leaves it 2.0 ps above its"
                " limit, room for one buyer of 1.5 ps to go back and not two")
    review_undo(runner, "review_undo_keeps_needed_buyer")


def pinning_buyer_unsold(runner):
    case = runner.case("review_undo_keeps_needed_buyer")
    wanted = [row for row in read_expect(case) if row["item"] == "unsold"]
    if len(wanted) != 1:
        raise Failure("expect.tsv names no buyer left unsold")
    buyer, rule = wanted[0]["pin"], wanted[0]["value"]
    say(f"  the change list undoes u_sell and moves u_buy_2 back, and leaves {buyer} in SL without its seller")
    rows = pinning_rows(runner, "pinning.tsv", f"{case}/final", "--changes", f"{case}/final_changes.tsv",
                        "--start", f"{case}/start")
    row = one_row(rows, buyer, "--changes")
    if row:
        expect(row["kind"] == "trade_buyer" and row["rule"] == rule,
               f"{buyer} is trade_buyer with rule {rule} ({row['kind']}, {row['rule']})")
    row = one_row(rows, "u_buy_2", "--changes")
    if row:
        expect(row["kind"] != "trade_buyer", f"u_buy_2, moved back by an undo, is no trade_buyer ({row['kind']})")


def review_undo_group_tie(runner):
    rows = read_expect(runner.case("review_undo_group_tie"))
    slacks = {row["item"]: float(row["value"]) for row in rows if row["item"].startswith("slack_")}
    say(f"  u_capture_e/D is reached through both inputs of u_join: {slacks['slack_before']:.4f} ->"
        f" {slacks['slack_after']:.4f} ps with u_sell_a and u_sell_b moved to L, and the branches tie after the"
        " round, so neither undo alone wins anything back")
    say_takes(rows)
    review_undo(runner, "review_undo_group_tie")

def recover_trades(runner, case, *options):
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", f"{case}/export", "--round", 1, "--out", out, "--trade-seconds", 60,
                        *options)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    trades = [row for row in edits if row["step"] == "round1.trade"]
    say(f"  {len(edits)} edits, {len(trades)} of them in step round1.trade")
    for row in trades:
        expect(row["edit"] == "swap" and one_flavor_apart(row),
               f"trade {row['instance']} {row['old']} -> {row['new']} is a swap of one flavor")
    return out, edits, trades


def expect_moved(edits, trades, name, start, wanted, why):
    moved = edits_of(trades, name, ("swap",))
    final = final_master(edits, name, start)
    expect(moved and moved[0]["old"] == start and final == wanted,
           f"{name} moves {start} -> {wanted} in step round1.trade, {why} (ends as {final})")


def trade_buyer_at_wns_endpoint(runner):
    case = runner.case("trade_buyer_at_wns_endpoint")
    rows = read_expect(case)
    slacks = {row["check"]: float(row["value"]) for row in rows if row["item"] == "slack"}
    end = [row["pin"] for row in rows if row["item"] == "slack"][0]
    floor = [float(row["value"]) for row in rows if row["item"] == "wns_floor"][0]
    say(f"  func_SS WNS limit -56.3848 ps and swap guard 4 ps: {end} at {slacks['start']:.4f} falls to"
        f" {slacks['sold']:.4f} with u_sell in L, below {floor:.4f}, and u_feed in SL lifts it to {slacks['bought']:.4f}")
    say("  four NAND2xp33 buyers gain TNS at 352 pW per ps on other endpoints, which a scene short by WNS does not need")
    (seller, seller_from, seller_to), buyers = trade_roles(rows)
    passed = [(row["pin"], row["value"]) for row in rows if row["item"] == "passed"]

    out, edits, trades = recover_trades(runner, case, "--start", f"{case}/start")
    expect_moved(edits, trades, seller, seller_from, seller_to, "traded")
    for buyer, buyer_from, buyer_to in buyers:
        expect_moved(edits, trades, buyer, buyer_from, buyer_to, "bought for its gain at the endpoint short by WNS")
    for name, master in passed:
        expect(final_master(edits, name, master) == master, f"{name} ends at {master}")

    predicted = predicted_slacks(runner, f"{case}/export", out)
    start = export_slacks(f"{case}/start")
    expect(predicted.get(("func_SS", end, "setup"), -1e9) >= floor,
           f"{end} predicted at {predicted.get(('func_SS', end, 'setup'), float('nan')):.4f} ps, at or above {floor:.4f}")
    limits = {(row["scene"], row["item"][len("limit_"):]): float(row["value"]) for row in rows
              if row["item"].startswith("limit_")}
    scenes, guard = manifest_scenes(f"{case}/export")
    for scene in scenes:
        pins = sorted(pin for name, pin, kind in start if name == scene and kind == "setup")
        wns, tns = setup_figures(predicted, scene, pins)
        expect(wns >= min(0.0, limits[(scene, "wns")]) - ROUNDING and tns >= limits[(scene, "tns")] - ROUNDING,
               f"{scene}: predicted WNS {wns:.4f} and TNS {tns:.4f} at or above the start's"
               f" {limits[(scene, 'wns')]:.4f} and {limits[(scene, 'tns')]:.4f}")
    check_hold_guard(export_slacks(f"{case}/export"), predicted, guard)


def series_rows(rows):
    sellers = [(row["pin"], row["value"]) for row in rows if row["item"] == "seller"]
    series = [(row["pin"], row["value"]) for row in rows if row["item"] == "series"]
    others = [(row["pin"], row["value"]) for row in rows if row["item"] == "buyer"]
    for row in rows:
        if row["item"] == "cost":
            say(f"  {row['pin']} costs {float(row['value']):.2f} ps of TNS at func_SS, which leaves it"
                f" {1.25 * float(row['value']):.2f} ps short")
    figures = {row["item"]: float(row["value"]) for row in rows if row["item"].startswith("gain_")}
    say(f"  u_nand_1..3 lie in series: each alone gains {figures['gain_alone']:.2f} ps, all three"
        f" {figures['gain_joint']:.2f} ps" + (f"; each BUFx4 buyer gains {figures['gain_other']:.2f} ps elsewhere"
                                            if others else ""))
    return sellers, series, others


def series_outcome(runner, name, traded):
    case = runner.case(name)
    sellers, series, others = series_rows(read_expect(case))
    out, edits, trades = recover_trades(runner, case)
    for seller, master in sellers:
        final = final_master(edits, seller, master)
        if traded:
            expect_moved(edits, trades, seller, master, master.replace("_SL", "_L"), "traded")
        else:
            expect(final == master, f"{seller} ends at {master}, refused ({final})")
    bought = [cell for cell, master in series if final_master(edits, cell, master) != master]
    if traded:
        expect(len(bought) <= 1, f"at most one NAND2xp33 of the series ends in L ({', '.join(bought) or 'none'})")
    else:
        expect(not bought, f"no NAND2xp33 of the series ends in L ({', '.join(bought) or 'none'})")
    for cell, master in others:
        final = final_master(edits, cell, master)
        expect(final != master, f"{cell} is bought ({final})")
    start, predicted, guard = check_scene_figures(runner, f"{case}/export", out)
    check_hold_guard(start, predicted, guard)


def trade_buyers_predicted_together(runner):
    say("  after the first NAND2 the others gain nothing more, so the BUFx4 buyers must pay for u_sell")
    series_outcome(runner, "trade_buyers_predicted_together", True)


def trade_series_buyers_refused(runner):
    say("  the series gains 1.0 ps together, far short of the seller's cost, and no other buyer exists")
    series_outcome(runner, "trade_series_buyers_refused", False)


def say_rerouted(rows):
    slacks = {row["item"]: float(row["value"]) for row in rows if row["item"] in ("start", "before", "after", "target")}
    say(f"  u_capture_e/D at func_SS: start {slacks['start']:.2f}, after the reroute {slacks['before']:.2f},"
        f" after the round {slacks['after']:.2f} ps; its target is {slacks['target']:.2f} ps")


def review_rerouted_passing_endpoint(runner):
    say_rerouted(read_expect(runner.case("review_rerouted_passing_endpoint")))
    say("  the endpoint passed at the start and the reroute left it failing; with func_SS above its limits,"
        " the round keeps u_x")
    undo, _ = review_undo(runner, "review_rerouted_passing_endpoint", "--traded")
    expect(not undo, "review undoes nothing")


def review_rerouted_failing_endpoint(runner):
    say_rerouted(read_expect(runner.case("review_rerouted_failing_endpoint")))
    say("  the endpoint failed at the start and the reroute left it below that; in a round before any kept"
        " trade it still answers to func_SS alone")
    undo, _ = review_undo(runner, "review_rerouted_failing_endpoint")
    expect(not undo, "review undoes nothing")


def expect_trade_row(rows, name, source, kind, rule=None, scene=None, slack=None, target=None):
    row = one_row(rows, name, source)
    if not row:
        return
    text = f"{source}: {name} is {kind}"
    good = row["kind"] == kind
    if rule is not None:
        text += f" with rule {rule}"
        good = good and row["rule"] == rule
    if scene is not None:
        text += f" at {scene}"
        good = good and row["scene"] == scene
    expect(good, text + f" ({row['kind']}, rule {row['rule']}, {row['scene']})")
    if slack is not None:
        expect(near(row["slack"], slack, 0.2), f"{source}: {name} slack {row['slack']} within 0.2 ps of {slack:.4f}")
    if target is not None:
        expect(near(row["target"], target, ROUNDING), f"{source}: {name} target {row['target']} equal to {target:.4f}")


def pinning_trade_open(runner):
    case = runner.case("pinning_trade_open")
    rows = read_expect(case)
    limit = [float(row["value"]) for row in rows if row["item"] == "limit_tns" and row["scene"] == "func_SS"][0]
    slack = {row["pin"]: float(row["value"]) for row in rows if row["item"] == "slack"}
    for row in rows:
        if row["item"] == "cost":
            say(f"  {row['pin']} costs {float(row['value']):.2f} ps of TNS at func_SS ({1.25 * float(row['value']):.2f}"
                f" with the factor) against 2.0 ps of room over the start's {limit:.4f} ps")
    options = ["--changes", f"{case}/changes.tsv", "--start", f"{case}/start", "--mended", f"{case}/mended"]

    say("pinning after recovery stopped by the 2% rule")
    report = pinning_rows(runner, "pinning.tsv", f"{case}/final", *options, "--stopped", "small_round")
    expect_trade_row(report, "u_open", "small_round", "trade_open", "small_round", "func_SS", slack["u_open"], limit)
    expect_trade_row(report, "u_undone", "small_round", "trade_open", "undone", "func_SS")
    expect_trade_row(report, "u_tight", "small_round", "trade_tns", None, "func_SS", slack["u_tight"], limit)

    say("pinning without the reason recovery stopped")
    report = pinning_rows(runner, "pinning_plain.tsv", f"{case}/final", *options)
    expect_trade_row(report, "u_open", "no --stopped", "trade_open", "-", "func_SS")
    expect_trade_row(report, "u_undone", "no --stopped", "trade_open", "undone", "func_SS")


def pinning_trade_open_mended(runner):
    case = runner.case("pinning_trade_open_mended")
    rows = read_expect(case)
    figures = {(row["item"], row["scene"]): float(row["value"]) for row in rows if row["item"].endswith("_tns")}
    slack = [float(row["value"]) for row in rows if row["item"] == "slack"][0]
    cost = [float(row["value"]) for row in rows if row["item"] == "cost"][0]
    say(f"  func_SS TNS: start {figures[('start_tns', 'func_SS')]:.4f}, mended {figures[('mended_tns', 'func_SS')]:.4f},"
        f" reported state {slack + 1.25 * cost:.4f} ps; u_mid costs {1.25 * cost:.4f} ps with the factor")

    say("pinning with the mended state as --mended: the limit is the mended TNS")
    report = pinning_rows(runner, "pinning.tsv", f"{case}/final", "--start", f"{case}/start", "--mended",
                          f"{case}/mended", "--stopped", "round_limit")
    expect_trade_row(report, "u_mid", "--mended", "trade_open", "round_limit", "func_SS", slack,
                     figures[("mended_tns", "func_SS")])

    say("pinning with the start as --mended: the limit is the start's TNS")
    report = pinning_rows(runner, "pinning_start.tsv", f"{case}/final", "--start", f"{case}/start", "--mended",
                          f"{case}/start", "--stopped", "round_limit")
    expect_trade_row(report, "u_mid", "start as --mended", "trade_tns", None, "func_SS", slack,
                     figures[("start_tns", "func_SS")])


def pinning_scene_ties(runner):
    case = runner.case("pinning_scene_ties")
    kinds = {row["pin"]: row["check"] for row in read_expect(case) if row["item"] == "kind"}
    say("  func and half share their tables, so each seller falls equally far in func_SS and half_SS; the row"
        " goes to the first SS scene of the export")
    orders = (("func_first", "func_SS"), ("half_first", "half_SS"))
    for order, first in orders:
        say(f"pinning of the export with {first.split('_')[0]} listed first, without --start")
        report = pinning_rows(runner, f"pinning_{order}.tsv", f"{case}/final_{order}")
        expect_trade_row(report, "u_tie_tns", order, "trade_tns", None, first)
        expect_trade_row(report, "u_tie_wns", order, "trade_wns", None, first)
        expect_trade_row(report, "u_tie_open", order, "trade_tns", None, first)
    for order, first in orders:
        say(f"pinning of the export with {first.split('_')[0]} listed first, with the start as --start and --mended")
        start = f"{case}/start_{order}"
        report = pinning_rows(runner, f"pinning_{order}_start.tsv", f"{case}/final_{order}", "--start", start,
                              "--mended", start)
        for name in ("u_tie_tns", "u_tie_wns", "u_tie_open"):
            expect_trade_row(report, name, f"{order} --start", kinds[name], None, first)


# coupling of held nets after the held route (row H5)

COUPLED_ITEMS = ["execute2/D", "product_low[0]/D"]
LEAF_ITEM = "u_lc_dst/D"


def item_list(runner, case, pins, name):
    """The case's item list cut down to these pins, in this order."""
    with open(f"{case}/items.tsv") as stream:
        lines = stream.read().splitlines()
    records = {line.split("\t")[1]: line for line in lines[2:]}
    missing = [pin for pin in pins if pin not in records]
    if missing:
        raise Failure(f"{case}/items.tsv has no item {missing[0]}")
    path = runner.out(name)
    with open(path, "w") as stream:
        stream.write("\n".join(lines[:2] + [records[pin] for pin in pins]) + "\n")
    return path


def region_dropped(runner, case, pins, extraction, label):
    """Run region on the start netlist, with the routed nets and this extraction of the route where one is named."""
    items = item_list(runner, case, pins, f"items_{label}.tsv")
    out = runner.out(f"dropped_{label}.tsv")
    arguments = ["region", "--export", f"{case}/start", "--changes", f"{case}/batch.tsv", "--items", items,
                 "--rule", "reverted", "--out", out]
    if extraction:
        arguments += ["--routed", f"{case}/routed.tsv", "--spef", f"{case}/{extraction}.spef"]
    result = runner.run(*arguments)
    check(result.returncode == 0, "region exits 0")
    rows = read_table(out)
    say(f"  dropped: {' '.join(row['instance'] + ' (' + row['pin'] + ')' for row in rows) or 'nothing'}")
    return {row["instance"]: row for row in rows}


def expect_dropped(dropped, instance, pin, edit):
    row = dropped.get(instance)
    expect(row is not None, f"the {edit} of {instance} lies in the region of {pin}")
    if row is None:
        return
    expect(row["pin"] == pin and row["scene"] == "func_SS" and row["check"] == "setup",
           f"its row names the item {pin} at func_SS ({row['pin']} {row['scene']} {row['check']})")
    expect(row["rule"] == "reverted" and row["edit"] == edit, f"its row has the rule reverted and the edit {edit}"
           f" ({row['rule']}, {row['edit']})")


def region_coupled_removal(runner):
    case = runner.case("held_coupling")
    say("  held net _2166_ feeds product_low[0]/D and, through u_execute_buf, execute2/D. The route of the"
        " merged net _0518_ (the removal of place944, which lies in neither cone) left it a coupling"
        " capacitor to _2166_")

    say("region of both endpoints with the routed extraction")
    dropped = region_dropped(runner, case, COUPLED_ITEMS, "after", "both")
    expect_dropped(dropped, "place944", "execute2/D", "remove")
    if "place944" in dropped:
        expect(dropped["place944"]["nets"] == "_0518_,net943,_0518_",
               f"the row keeps the nets of the batch's line ({dropped['place944']['nets']})")

    say("region of product_low[0]/D alone, whose own input net is _2166_")
    dropped = region_dropped(runner, case, ["product_low[0]/D"], "after", "product")
    expect_dropped(dropped, "place944", "product_low[0]/D", "remove")


def region_coupled_capture_clock(runner):
    case = runner.case("held_coupling")
    say("  u_lc_dst is clocked by clknet_leaf_lc, and the route of n_dc_b, the output net of the downsized"
        " u_down_clk, left it a coupling capacitor to that leaf. The data cone of u_lc_dst/D couples to nothing")
    dropped = region_dropped(runner, case, [LEAF_ITEM], "after", "leaf")
    expect_dropped(dropped, "u_down_clk", LEAF_ITEM, "resize")


def region_uncoupled_edits_kept(runner):
    case = runner.case("held_coupling")
    say("  after the route the merged net n_far_a of u_far couples only to n_other, outside every item's"
        " region. The nets of the downsized u_down couple to nothing")
    dropped = region_dropped(runner, case, COUPLED_ITEMS + [LEAF_ITEM], "after", "all")
    for instance in ("u_far", "u_down"):
        expect(instance not in dropped, f"{instance} lies in no region")
    expect(set(dropped) <= {"place944", "u_down_clk"},
           f"no other edit lies in a region ({' '.join(sorted(dropped)) or 'none'})")
    if "u_down_clk" in dropped:
        expect(dropped["u_down_clk"]["pin"] == LEAF_ITEM,
               f"u_down_clk is held by {LEAF_ITEM} alone ({dropped['u_down_clk']['pin']})")

    say("an extraction in which _2166_ gained the same coupling to the held net n_lc instead of _0518_")
    dropped = region_dropped(runner, case, COUPLED_ITEMS, "after_held", "held")
    expect(not dropped, "no edit lies in the region of either endpoint")

    say("the check before the route, which has no routed extraction")
    dropped = region_dropped(runner, case, COUPLED_ITEMS + [LEAF_ITEM], None, "before_route")
    expect(not dropped, "no edit lies in any region on the start netlist alone")


def coupled_mend(runner, extraction):
    case = runner.case("held_coupling")
    out = runner.out("mend.tsv")
    result = runner.run("mend", "--start", f"{case}/start", "--after", f"{case}/after", "--noise", f"{case}/noise.tsv",
                        "--routed", f"{case}/routed.tsv", "--spef", f"{case}/{extraction}.spef", "--out", out)
    check(result.returncode in (0, 1), "mend exits 0 or 1")
    return case, result, runner.edits(out)


def mend_coupled_endpoint(runner):
    free, states, reference = mend_figures(read_expect(runner.case("held_coupling")))
    key = ("func_SS", "execute2/D", "setup")
    say(f"  execute2/D went from {reference['start'][key]:.2f} to {reference['after'][key]:.2f} ps at func_SS,"
        " within the null ECO's 3 ps, and its cone holds _2166_, which couples to the merged net _0518_")
    _, result, edits = coupled_mend(runner, "after")
    check(edits, "mend swaps a cell on the path of execute2/D")
    mended = mended_state(edits, free, states)
    check(mended[key] >= reference["start"][key] - 0.1,
          f"execute2/D keeps its start slack at func_SS ({mended[key]:.3f} against {reference['start'][key]:.3f})")
    check_not_broken(mended, reference["start"], "at the start", ("setup", "hold"))
    check(result.returncode == 0, "mend exits 0")


def mend_held_coupling_exempt(runner):
    say("  the same loss at execute2/D, with _2166_ coupled to the held net n_lc and to no net of the batch")
    _, _, edits = coupled_mend(runner, "after_held")
    swaps = " ".join(row["instance"] for row in edits) or "no swap"
    expect(not edits, f"mend leaves execute2/D to the noise ({swaps})")


TESTS = {
    "engine_liberty_reader": liberty_reader,
    "engine_export_rejects_bad_version": lambda runner: bad_export(runner, "export_rejects_bad_version"),
    "engine_export_rejects_bad_unit": lambda runner: bad_export(runner, "export_rejects_bad_unit"),
    "engine_export_rejects_bad_field_count": lambda runner: bad_export(runner, "export_rejects_bad_field_count"),
    "engine_guard_not_target": guard_not_target,
    "engine_round_blames_only_new": round_blames_only_new,
    "engine_slew_margin": slew_margin,
    "engine_removal_hold_lower_bound": removal_hold_lower_bound,
    "engine_plan_chained_buffers": plan_chained_buffers,
    "engine_joint_plan_prefers_swap": joint_plan_prefers_swap,
    "engine_tns_limit_per_scene": tns_limit_per_scene,
    "engine_hold_mended_without_noise_exemption": hold_mended_without_noise_exemption,
    "engine_new_violation_by_endpoint": new_violation_by_endpoint,
    "engine_undo_includes_sibling_loads": undo_includes_sibling_loads,
    "engine_trade_buys_tns": trade_buys_tns,
    "engine_trade_refused_passing_endpoint": trade_refused_passing_endpoint,
    "engine_trade_refused_hold": trade_refused_hold,
    "engine_trade_refused_below_wns": trade_refused_below_wns,
    "engine_trade_tns_factor": trade_tns_factor,
    "engine_trade_four_buyers": trade_four_buyers,
    "engine_review_trade_keeps_failing_endpoint": review_trade_keeps_failing_endpoint,
    "engine_review_trade_undoes_hold": review_trade_undoes_hold,
    "engine_review_trade_tns_spares_buyer": review_trade_tns_spares_buyer,
    "engine_trade_buyer_for_short_scene": trade_buyer_for_short_scene,
    "engine_trade_buyer_lifts_wns": trade_buyer_lifts_wns,
    "engine_review_undo_ranks_by_loss": review_undo_ranks_by_loss,
    "engine_review_undo_untaken_last": review_undo_untaken_last,
    "engine_review_traded_plain_round": review_traded_plain_round,
    "engine_pinning_trade_kinds": pinning_trade_kinds,
    "engine_pinning_trade_passing_block": pinning_trade_passing_block,
    "engine_mend_hold_spares_setup_path": mend_hold_spares_setup_path,
    "engine_mend_hold_refused_by_setup": mend_hold_refused_by_setup,
    "engine_plan_spares_worst_cones": plan_spares_worst_cones,
    "engine_register_clock_hold_sibling": register_clock_hold_sibling,
    "engine_register_own_setup": register_own_setup,
    "engine_register_own_removal": register_own_removal,
    "engine_register_clock_tolerance": register_clock_tolerance,
    "engine_register_clock_tns": register_clock_tns,
    "engine_review_register_leaf": review_register_leaf,
    "engine_pinning_resized_then_swapped": pinning_resized_then_swapped,
    "engine_merged_slew_bound": merged_slew_bound,
    "engine_downsize_full_load": downsize_full_load,
    "engine_run4_read_lane": run4_read_lane,
    "engine_run4_ao21": run4_ao21,
    "engine_double_structural_margin": double_structural_margin,
    "engine_manifest_structural_settings": manifest_structural_settings,
    "engine_removal_setup_and_hold": removal_setup_and_hold,
    "engine_two_buffers_one_input": two_buffers_one_input,
    "engine_pinning_kept_buffers": pinning_kept_buffers,
    "engine_edited_slew_swap_rule": edited_slew_swap_rule,
    "engine_edited_wire_behind_slower_driver": edited_wire_behind_slower_driver,
    "engine_merged_hold_input_sinks": merged_hold_input_sinks,
    "engine_guard_structural_passing": guard_structural_passing,
    "engine_guard_structural_failing_gain": guard_structural_failing_gain,
    "engine_guard_structural_hold": guard_structural_hold,
    "engine_guard_structural_hold_setup": guard_structural_hold_setup,
    "engine_register_charge_once": register_charge_once,
    "engine_output_arc_swap": output_arc_swap,
    "engine_crpr_side_path": crpr_side_path,
    "engine_crpr_mend_hold_side_path": crpr_mend_hold_side_path,
    "engine_swap_early_effective_load": swap_early_effective_load,
    "engine_export_rejects_bad_crpr_version": lambda runner: bad_export(runner, "export_rejects_bad_crpr_version"),
    "engine_review_undo_no_tolerance": review_undo_no_tolerance,
    "engine_review_undo_wns_no_tolerance": review_undo_wns_no_tolerance,
    "engine_review_limit_from_start": review_limit_from_start,
    "engine_review_undo_cheapest_giveback": review_undo_cheapest_giveback,
    "engine_review_undo_all_short_scenes": review_undo_all_short_scenes,
    "engine_review_undo_ranks_again": review_undo_ranks_again,
    "engine_review_undo_moves_buyers_back": review_undo_moves_buyers_back,
    "engine_review_undo_keeps_needed_buyer": review_undo_keeps_needed_buyer,
    "engine_pinning_buyer_unsold": pinning_buyer_unsold,
    "engine_review_undo_group_tie": review_undo_group_tie,
    "engine_trade_buyer_at_wns_endpoint": trade_buyer_at_wns_endpoint,
    "engine_trade_buyers_predicted_together": trade_buyers_predicted_together,
    "engine_trade_series_buyers_refused": trade_series_buyers_refused,
    "engine_review_rerouted_passing_endpoint": review_rerouted_passing_endpoint,
    "engine_review_rerouted_failing_endpoint": review_rerouted_failing_endpoint,
    "engine_pinning_trade_open": pinning_trade_open,
    "engine_pinning_trade_open_mended": pinning_trade_open_mended,
    "engine_pinning_scene_ties": pinning_scene_ties,
    "engine_region_coupled_removal": region_coupled_removal,
    "engine_region_coupled_capture_clock": region_coupled_capture_clock,
    "engine_region_uncoupled_edits_kept": region_uncoupled_edits_kept,
    "engine_mend_coupled_endpoint": mend_coupled_endpoint,
    "engine_mend_held_coupling_exempt": mend_held_coupling_exempt,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--engine", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = os.path.join(options.work, options.test)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    say(f"{options.test}: engine {options.engine}")
    try:
        if not os.environ.get("FLOW_HOME"):
            raise Failure("FLOW_HOME is not set, so the manifests' Liberty paths cannot be read")
        TESTS[options.test](Runner(options.engine, options.cases, work))
        if FAILED:
            raise Failure(f"{len(FAILED)} check(s) failed, the first: {FAILED[0]}")
    except Failure as failure:
        say(f"FAIL {options.test}: {failure}")
        return 1
    say(f"PASS {options.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
