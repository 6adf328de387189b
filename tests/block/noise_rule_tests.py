#!/usr/bin/env python3
# Noise-file rules of run and check

import glob
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import Block, Failure, check, openroad_script, read_setup, read_table, say  # noqa: E402

RUN_OUTPUTS = ("changes.tsv", "pinning.tsv", "record.tsv", "violations.tsv", "block", "rejected")
# The held route edits and legalizes in a place session before its route sessions start.
ROUTE_LOGS = ("route_*.log", "place_*.log")


def noise_case(options, name):
    path = os.path.join(options.root, "tests", "cases", "bad_input", name)
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


def largest_endpoint_noise(path):
    values = [float(row["result"]) for row in read_table(path) if row["item"] == "endpoint_noise"]
    if not values:
        raise Failure(f"{path} has no endpoint_noise rows")
    return max(values)


def reroute_guard(commands, value):
    """Setup with its reroute guard set to value, or left out where value is None."""
    kept = [words for words in commands if words[:2] != ["guard", "reroute"]]
    return kept if value is None else kept + [["guard", "reroute", str(value)]]


def noise_line(commands, path):
    """Setup that names path as its noise file, or names none where path is None."""
    kept = [words for words in commands if words[0] != "noise"]
    return kept if path is None else kept + [["noise", path]]


def launch(block, arguments, log, timeout, stop=()):
    """Run the launcher and stop it early where it runs too long or writes a file matching stop.

    The launcher runs in a session of its own, so its scene sessions end with it."""
    command = [block.launcher] + [str(word) for word in arguments]
    say("run: " + " ".join(command))
    lines = []
    with open(os.path.join(block.work, log), "w") as stream:
        process = subprocess.Popen(command, cwd=block.root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)

        def echo():
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                say(f"  | {line.rstrip()}")

        reader = threading.Thread(target=echo, daemon=True)
        reader.start()
        began = time.monotonic()
        reason = None
        while process.poll() is None and reason is None:
            found = [path for pattern in stop for path in glob.glob(pattern, recursive=True)]
            if found:
                reason = f"wrote {found[0]} while it should already have stopped"
            elif time.monotonic() - began > timeout:
                reason = f"ran past {timeout} s"
            else:
                time.sleep(5)
        if reason:
            say(f"  stopping {arguments[0]}: {reason}")
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            reader.join(timeout=30)
            raise Failure(f"chinook {arguments[0]} {reason}")
        reader.join()
    say(f"  exit {process.returncode} after {time.monotonic() - began:.0f} s")
    return process.returncode, lines


def expect_named_error(lines, code, named_file, item, paths):
    """Exit 2 and a 'chinook: error: FILE: ITEM: reason' line whose FILE is named_file and whose text names item.

    Every path in paths is taken out of the text first, so a folder or file name never supplies the item."""
    check(code == 2, "exits 2")
    prefix = "chinook: error: "
    errors = [line for line in lines if line.startswith(prefix)]
    check(errors, "an error line 'chinook: error: ...' is printed")
    name = os.path.basename(named_file)
    word = re.compile(rf"(?<![\w.]){re.escape(item)}(?![\w.])")
    for message in errors:
        parts = message[len(prefix):].split(": ", 2)
        if len(parts) < 3 or name not in parts[0]:
            continue
        rest = ": ".join(parts[1:])
        for path in sorted(set(paths) | {os.path.realpath(path) for path in paths}, key=len, reverse=True):
            rest = rest.replace(path, "<path>")
        if word.search(rest):
            say(f"  ok: error names {name} and {item} ({message})")
            return
    raise Failure(f"no error line names {name} as its file and {item} after it")


def nothing_written(out):
    written = [os.path.join(folder, name) for folder, _, names in os.walk(out) for name in names]
    check(not written, f"nothing written under {out} ({' '.join(written[:3])})")


def no_run_outputs(out):
    found = [name for name in RUN_OUTPUTS if os.path.exists(os.path.join(out, name))]
    check(not found, f"no run output under {out} ({' '.join(found)})")
    databases = glob.glob(os.path.join(out, "block", "*.odb")) + glob.glob(os.path.join(out, "rejected", "*.odb"))
    check(not databases, f"no routed block database under {out} ({' '.join(databases)})")
    routes = [path for pattern in ROUTE_LOGS for path in glob.glob(os.path.join(out, "**", pattern), recursive=True)]
    check(not routes, f"no router log under {out}, so routing never started ({' '.join(routes[:3])})")


def route_started(out):
    return tuple(os.path.join(out, "**", pattern) for pattern in ROUTE_LOGS) + (os.path.join(out, "block", "*.odb"),)


def run_refused(block, setup, item, paths):
    """run stops on its input checks with an error that names the setup and item, and writes nothing."""
    out = os.path.join(block.work, "out")
    code, lines = launch(block, ["run", setup, "-out", out], "run.log", 1500, route_started(out))
    expect_named_error(lines, code, setup, item, paths)
    nothing_written(out)
    block.database_unchanged()


# input checks

def bad_input_run_without_noise(options):
    block = Block(options, "bad_input_run_without_noise")
    block.fresh()

    # default edits, which include resize and remove
    commands = [words for words in noise_line(block.commands, None) if words[0] != "edits"]
    setup = block.variant("setup_default_edits.tcl", commands)
    say("setup: edits left at their default (swap resize remove), no noise file")

    run_refused(block, setup, "noise", [block.root, setup])


def bad_input_reroute_guard_below_noise(options):
    block = Block(options, "bad_input_reroute_guard_below_noise")
    block.fresh()
    noise = noise_case(options, "null_eco.tsv")
    largest = largest_endpoint_noise(noise)
    guard = 4
    check(guard < largest, f"reroute guard {guard} ps is below the largest endpoint_noise {largest} ps")
    setup = block.variant("setup_low_reroute.tcl", reroute_guard(noise_line(block.commands, noise), guard))
    paths = [block.root, setup, noise]

    # check
    code, lines = launch(block, ["check", setup], "check.log", 1500)
    expect_named_error(lines, code, setup, "guard", paths)
    block.database_unchanged()

    # run
    run_refused(block, setup, "guard", paths)


def largest_hold_noise(path):
    values = [float(row["result"]) for row in read_table(path) if row["item"] == "endpoint_noise_hold"]
    return max(values) if values else None


def reroute_hold_guard(commands, value):
    kept = [words for words in commands if words[:2] != ["guard", "reroute_hold"]]
    return kept + [["guard", "reroute_hold", f"{value:g}"]]


def item_is(lines, named_file, item):
    """An error line whose ITEM field is exactly item, which a line error of the setup reader ('line N') is not."""
    prefix = "chinook: error: "
    name = os.path.basename(named_file)
    found = [line for line in lines if line.startswith(prefix)
             and len(line[len(prefix):].split(": ", 2)) == 3
             and name in line[len(prefix):].split(": ", 2)[0] and line[len(prefix):].split(": ", 2)[1] == item]
    check(found, f"the error's item is {item}, not a line of {name} ({' '.join(found[:1])})")


def reroute_hold_bound(options, name, record, bound_item, refused, accepted):
    """A reroute hold guard below the record's bound is refused by check and run, and one at the bound is taken.

    The guard that passes lies below the record's other figure where it has both, so only the bound decides."""
    block = Block(options, name)
    block.fresh()
    noise = noise_case(options, record)
    endpoint, hold = largest_endpoint_noise(noise), largest_hold_noise(noise)
    bound = hold if bound_item == "endpoint_noise_hold" else endpoint
    check(bound is not None, f"{record} has {bound_item} rows")
    if bound_item == "endpoint_noise":
        check(hold is None, f"{record} has no endpoint_noise_hold rows")
    say(f"{record}: largest endpoint_noise {endpoint} ps, largest endpoint_noise_hold {hold} ps")
    check(refused < bound <= accepted, f"reroute hold guard {refused:g} ps lies below the largest {bound_item}"
                                       f" {bound} ps, and {accepted:g} ps does not")
    if bound_item == "endpoint_noise_hold":
        check(accepted < endpoint, f"reroute hold guard {accepted:g} ps lies below the largest endpoint_noise {endpoint} ps")
    reroute = [float(words[2]) for words in block.commands if words[:2] == ["guard", "reroute"]]
    check(reroute and reroute[-1] >= endpoint, f"the setup's reroute guard {reroute[-1] if reroute else None} ps"
                                               f" is not below the largest endpoint_noise {endpoint} ps")

    # below the bound
    setup = block.variant("setup_low_reroute_hold.tcl", reroute_hold_guard(noise_line(block.commands, noise), refused))
    paths = [block.root, setup, noise]
    code, lines = launch(block, ["check", setup], "check_low.log", 1500)
    expect_named_error(lines, code, setup, "guard", paths)
    item_is(lines, setup, "guard")
    out = os.path.join(block.work, "out")
    code, lines = launch(block, ["run", setup, "-out", out], "run.log", 1500, route_started(out))
    expect_named_error(lines, code, setup, "guard", paths)
    item_is(lines, setup, "guard")
    nothing_written(out)

    # at the bound
    setup = block.variant("setup_reroute_hold.tcl", reroute_hold_guard(noise_line(block.commands, noise), accepted))
    code, lines = launch(block, ["check", setup], "check.log", 1500)
    errors = [line for line in lines if line.startswith("chinook: error: ")]
    check(code == 0 and not errors, f"check with reroute_hold {accepted:g} exits 0 with no error line"
                                    f" (exit {code}, {' '.join(errors[:1]) or 'no error'})")
    block.database_unchanged()


def bad_input_reroute_hold_below_noise(options):
    reroute_hold_bound(options, "bad_input_reroute_hold_below_noise", "null_eco_hold_rows.tsv", "endpoint_noise_hold",
                       0.5, 1)


def bad_input_reroute_hold_without_hold_rows(options):
    reroute_hold_bound(options, "bad_input_reroute_hold_without_hold_rows", "null_eco.tsv", "endpoint_noise", 4, 5)


def missing_rows(options, name, record, item):
    block = Block(options, name)
    block.fresh()
    noise = noise_case(options, record)
    rows = read_table(noise)
    check(rows and not any(row["item"] == item for row in rows), f"{record} has {len(rows)} rows and no {item}")
    setup = block.variant("setup_short_record.tcl", noise_line(block.commands, noise))
    code, lines = launch(block, ["check", setup], "check.log", 1500)
    expect_named_error(lines, code, setup, "noise", [block.root, setup, noise])
    block.database_unchanged()


def bad_input_noise_without_endpoint_rows(options):
    missing_rows(options, "bad_input_noise_without_endpoint_rows", "null_eco_no_endpoint_rows.tsv", "endpoint_noise")


def bad_input_noise_without_rerouted_nets(options):
    missing_rows(options, "bad_input_noise_without_rerouted_nets", "null_eco_no_net_count.tsv", "rerouted_nets")


def bad_input_noise_other_route(options):
    block = Block(options, "bad_input_noise_other_route")
    block.fresh()
    noise = noise_case(options, "null_eco_block_route.tsv")
    routes = [row["result"] for row in read_table(noise) if row["item"] == "route"]
    check(routes == ["block"], f"{os.path.basename(noise)} was measured with the block route")
    commands = [words for words in noise_line(block.commands, noise) if words[0] != "route"] + [["route", "held"]]
    setup = block.variant("setup_held_route.tcl", commands)
    code, lines = launch(block, ["check", setup], "check.log", 1500)
    expect_named_error(lines, code, setup, "noise", [block.root, setup, noise])
    check(any("block route" in line for line in lines), "the error names the record's route")
    block.database_unchanged()


def bad_input_noise_without_route_row(options):
    block = Block(options, "bad_input_noise_without_route_row")
    block.fresh()
    noise = noise_case(options, "null_eco_no_route_row.tsv")
    rows = read_table(noise)
    check(rows and not any(row["item"] == "route" for row in rows),
          f"{os.path.basename(noise)} has {len(rows)} rows and no route row")
    paths = [block.root, noise]

    # A record without the row was measured before the held route existed, so a held setup refuses it.
    held = [words for words in noise_line(block.commands, noise) if words[0] != "route"] + [["route", "held"]]
    setup = block.variant("setup_held_route.tcl", held)
    code, lines = launch(block, ["check", setup], "check_held.log", 1500)
    expect_named_error(lines, code, setup, "noise", paths + [setup])
    check(any("block route" in line for line in lines), "the error names the block route")

    # The same record passes a setup that routes the whole block.
    whole = [words for words in held if words[0] != "route"] + [["route", "block"]]
    setup = block.variant("setup_block_route.tcl", whole)
    code, lines = launch(block, ["check", setup], "check_block.log", 1500)
    check(code == 0, "check with route block exits 0")
    block.database_unchanged()


# step 3

def bad_input_structural_batch_exceeds_noise(options):
    block = Block(options, "bad_input_structural_batch_exceeds_noise")
    block.fresh()
    noise = noise_case(options, "null_eco_one_net.tsv")
    counts = [row["result"] for row in read_table(noise) if row["item"] == "rerouted_nets"]
    check(counts == ["1"], f"{os.path.basename(noise)} gives rerouted_nets 1")
    # Give no reroute guard, so noise_reroute_guard_from_record can read the guard that this run took.
    commands = reroute_guard(noise_line(block.commands, noise), None)
    check(not any(words[:2] == ["guard", "reroute"] for words in commands), "setup gives no reroute guard")
    setup = block.variant("setup_one_net.tcl", commands)
    say(f"reroute guard taken from the record's endpoint_noise of {largest_endpoint_noise(noise)} ps")

    # Input checks, start, export and plan run first, so this takes several minutes.
    out = os.path.join(block.work, "out")
    code, lines = launch(block, ["run", setup, "-out", out], "run.log", 4800, route_started(out))
    expect_named_error(lines, code, noise, "rerouted_nets", [block.root, setup, noise])
    no_run_outputs(out)
    block.database_unchanged()


# well-formed records

def noise_check_passes(options):
    block = Block(options, "noise_check_passes")
    block.fresh()
    noise = noise_case(options, "null_eco.tsv")
    guard = math.ceil(largest_endpoint_noise(noise))
    setup = block.variant("setup_record.tcl", reroute_guard(noise_line(block.commands, noise), guard))
    say(f"setup: reroute guard {guard} ps against the largest endpoint_noise {largest_endpoint_noise(noise)} ps")
    code, lines = launch(block, ["check", setup], "check.log", 1500)
    check(code == 0, "check exits 0")
    errors = [line for line in lines if line.startswith("chinook: error: ")]
    check(not errors, f"no error line ({' '.join(errors[:1])})")
    block.database_unchanged()


def manifest_guard(folder):
    values = [row["value"] for row in read_table(os.path.join(folder, "manifest.tsv")) if row["key"] == "guard_reroute"]
    check(len(values) == 1, f"{folder}/manifest.tsv has one guard_reroute ({' '.join(values)})")
    return float(values[0])


def noise_reroute_guard_from_record(options):
    block = Block(options, "noise_reroute_guard_from_record")
    block.fresh()
    noise = noise_case(options, "null_eco.tsv")
    largest = largest_endpoint_noise(noise)
    expected = math.ceil(largest)
    commands = reroute_guard(noise_line(block.commands, noise), None)
    check(not any(words[:2] == ["guard", "reroute"] for words in commands), "setup gives no reroute guard")
    setup = block.variant("setup_record_guard.tcl", commands)
    say(f"expected reroute guard: the largest endpoint_noise {largest} ps rounded up to {expected} ps")
    misses = []

    def guard_of(where, value):
        met = value == expected
        say(f"  {'ok' if met else 'FAIL'}: {where} carries a reroute guard of {value:g} ps ({expected} expected)")
        if not met:
            misses.append(f"{where} has guard_reroute {value:g}, not {expected}")

    # check
    code, _ = launch(block, ["check", setup], "check.log", 1500)
    check(code == 0, "check exits 0")

    # The one-net record stops a run before it routes, once its start export and plan are written.
    # bad_input_structural_batch_exceeds_noise makes that run with this setup and the one-net record.
    run_setup = os.path.join(options.work, "bad_input_structural_batch_exceeds_noise", "setup_one_net.tcl")
    start_export = os.path.join(options.work, "bad_input_structural_batch_exceeds_noise", "out", "work", "export",
                                "start")
    if not os.path.isfile(os.path.join(start_export, "manifest.tsv")):
        raise Failure(f"{start_export} has no manifest.tsv: bad_input_structural_batch_exceeds_noise must run first")
    one_net = noise_case(options, "null_eco_one_net.tsv")
    expected_setup = block.variant("setup_record_guard_run.tcl", noise_line(commands, one_net))
    check(os.path.isfile(run_setup) and read_setup(run_setup) == read_setup(expected_setup),
          f"{run_setup} is this setup with the one-net record")
    guard_of("the run's start export", manifest_guard(start_export))

    # export
    export = os.path.join(block.work, "export")
    code, _ = launch(block, ["export", setup, "-out", export], "export.log", 2400)
    check(code == 0, "export exits 0")
    guard_of("the export of the start", manifest_guard(export))

    block.database_unchanged()
    if misses:
        raise Failure("; ".join(misses))



def printed_guard(lines):
    """The reroute guard that the noise rules printed, or None."""
    found = [re.search(r"reroute guard (\d+(?:\.\d+)?) ps", line) for line in lines]
    found = [match for match in found if match]
    return float(found[-1].group(1)) if found else None


def record_copy(source, target, endpoint):
    """A copy of a record with the func_SS endpoint_noise set to endpoint."""
    with open(source) as stream:
        lines = stream.read().splitlines()
    written = []
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["endpoint_noise", "func_SS"]:
            fields[3] = f"{endpoint}"
        written.append("\t".join(fields))
    with open(target, "w") as stream:
        stream.write("\n".join(written) + "\n")
    return target


def noise_reroute_guard_held(options):
    """Under the held route a record never takes the reroute guard below the setup's own."""
    block = Block(options, "noise_reroute_guard_held")
    block.fresh()
    default = 10
    noise = noise_case(options, "null_eco.tsv")
    largest = largest_endpoint_noise(noise)
    check(largest < default,
          f"the record's largest endpoint_noise {largest} ps is below the default guard {default} ps")
    held = [words for words in reroute_guard(noise_line(block.commands, noise), None) if words[0] != "route"]
    held.append(["route", "held"])
    setup = block.variant("setup_held_guard.tcl", held)
    misses = []

    def guard_of(where, value, expected):
        met = value == expected
        say(f"  {'ok' if met else 'FAIL'}: {where} carries a reroute guard of {value} ps ({expected} expected)")
        if not met:
            misses.append(f"{where} has reroute guard {value}, not {expected}")

    # The default guard stands where the record lies below it.
    export = os.path.join(block.work, "export")
    code, lines = launch(block, ["export", setup, "-out", export], "export.log", 2400)
    check(code == 0, "export exits 0")
    guard_of("the export with the held record", manifest_guard(export), default)

    # A record above it raises the guard to its largest change rounded up.
    large = record_copy(noise, os.path.join(block.work, "null_eco_large.tsv"), 12.3)
    setup = block.variant("setup_held_large.tcl", noise_line(held, large))
    code, lines = launch(block, ["check", setup], "check_large.log", 1500)
    check(code == 0, "check with the larger record exits 0")
    guard_of("check with a held record of 12.3 ps", printed_guard(lines), 13)

    # The whole-block route still takes the guard from the record.
    block_record = noise_case(options, "null_eco_block_route.tsv")
    whole = [words for words in noise_line(held, block_record) if words[0] != "route"] + [["route", "block"]]
    setup = block.variant("setup_block_guard.tcl", whole)
    code, lines = launch(block, ["check", setup], "check_block.log", 1500)
    check(code == 0, "check with route block exits 0")
    guard_of("check with route block", printed_guard(lines), math.ceil(largest_endpoint_noise(block_record)))

    block.database_unchanged()
    if misses:
        raise Failure("; ".join(misses))



def noise_released_nets(options):
    """Released nets count apart from the listed ones, in the record and against a routed batch."""
    block = Block(options, "noise_released_nets")
    block.fresh()
    record = os.path.join(block.work, "null_eco_released.tsv")
    with open(noise_case(options, "null_eco.tsv")) as stream:
        rows = [line for line in stream.read().splitlines()
                if not line.startswith(("rerouted_nets\t", "reroute_extra_nets\t"))]
    rows += ["rerouted_nets\t-\t-\t10\t-\t-", "reroute_extra_nets\t-\t-\t14\t-\t-"]
    with open(record, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    say("record: 10 listed nets and 14 released ones")

    # Each case prints its name and what the Tcl layer returned.
    lines = openroad_script(block, "released_nets", f"""
lassign [chinook::noise_figures {{{block.setup}}} {{{record}}} held] endpoint listed released
puts "figures $listed $released"
set setup [dict create noise_nets $listed noise_extra_nets $released]
foreach {{planned extra}} {{10 14 10 15 24 0 25 0}} {{
    puts "batch $planned $extra [list [chinook::released_beyond_noise $setup $planned $extra]]"
}}
foreach row [chinook::null_eco_net_rows 10 0] {{
    puts "row [lindex $row 0] [lindex $row 3]"
}}
""")
    results = {}
    for line in lines:
        words = line.split(" ", 3)
        if words[0] == "figures":
            results["figures"] = words[1:3]
        elif words[0] == "batch":
            results[(words[1], words[2])] = words[3] if len(words) > 3 else ""
        elif words[0] == "row":
            results[words[1]] = words[2]
    check(results.get("figures") == ["10", "14"], f"the record reads as 10 listed and 14 released nets"
                                                  f" ({' '.join(results.get('figures', ['none']))})")
    check(results.get(("10", "14")) == "{}", "10 planned nets and 14 released ones fit the record")
    check(results.get(("10", "15")) == "{- - nets 25 24}",
          f"a 15th released net drops the batch with the item '- - nets 25 24' ({results.get(('10', '15'))})")
    check(results.get(("24", "0")) == "{}", "24 planned nets and none released fit after the route")
    check(results.get(("25", "0")) == "{- - nets 25 24}", "25 planned nets drop the batch")
    check(results.get("rerouted_nets") == "10" and results.get("reroute_extra_nets") == "0",
          "a null ECO of 10 listed nets with none released records both counts")


def noise_record_hold_rows(options):
    """The null ECO of the end-to-end run gives each scene the largest change of its hold and removal checks."""
    block = Block(options, "noise_record_hold_rows")
    block.fresh()
    folder = os.path.join(options.work, "e2e_reduced_run", "null_eco")
    record, endpoints = os.path.join(folder, "noise.tsv"), os.path.join(folder, "noise_endpoints.tsv")
    for path in (record, endpoints):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing: e2e_reduced_run must run first")
    rows = read_table(record)
    scenes = [f"{mode[1]}_{corner[1]}" for mode in block.commands if mode[0] == "mode"
              for corner in block.commands if corner[0] == "corner"]
    check(scenes, f"the setup gives {len(scenes)} scenes")

    # Largest change of a hold or removal check in each scene, from the endpoint list
    largest = {}
    for row in read_table(endpoints):
        if row["check"] in ("hold", "removal"):
            largest[row["scene"]] = max(largest.get(row["scene"], 0.0), abs(float(row["change"])))

    misses = []
    for scene in scenes:
        hold = [row["result"] for row in rows if row["item"] == "endpoint_noise_hold" and row["scene"] == scene]
        total = [row["result"] for row in rows if row["item"] == "endpoint_noise" and row["scene"] == scene]
        if len(hold) != 1 or len(total) != 1:
            misses.append(f"{scene} has {len(hold)} endpoint_noise_hold and {len(total)} endpoint_noise rows")
            say(f"  FAIL: {misses[-1]}")
            continue
        value, ceiling = float(hold[0]), float(total[0])
        listed = largest.get(scene)
        met = 0 <= value <= ceiling and listed is not None and abs(value - listed) <= 0.0001
        say(f"  {'ok' if met else 'FAIL'}: {scene} endpoint_noise_hold {value:g} ps, endpoint_noise {ceiling:g} ps,"
            f" largest hold or removal change in noise_endpoints.tsv {listed} ps")
        if not met:
            misses.append(f"{scene} endpoint_noise_hold {value:g} against endpoint_noise {ceiling:g} and {listed}")
    extra = [row["scene"] for row in rows if row["item"] == "endpoint_noise_hold" and row["scene"] not in scenes]
    if extra:
        misses.append(f"endpoint_noise_hold rows for scenes the setup lacks: {' '.join(extra)}")
    if misses:
        raise Failure("; ".join(misses))


TESTS = {
    "bad_input_run_without_noise": bad_input_run_without_noise,
    "bad_input_reroute_guard_below_noise": bad_input_reroute_guard_below_noise,
    "bad_input_noise_without_endpoint_rows": bad_input_noise_without_endpoint_rows,
    "bad_input_noise_without_rerouted_nets": bad_input_noise_without_rerouted_nets,
    "bad_input_noise_other_route": bad_input_noise_other_route,
    "bad_input_noise_without_route_row": bad_input_noise_without_route_row,
    "bad_input_structural_batch_exceeds_noise": bad_input_structural_batch_exceeds_noise,
    "noise_check_passes": noise_check_passes,
    "noise_reroute_guard_from_record": noise_reroute_guard_from_record,
    "noise_reroute_guard_held": noise_reroute_guard_held,
    "noise_released_nets": noise_released_nets,
    "bad_input_reroute_hold_below_noise": bad_input_reroute_hold_below_noise,
    "bad_input_reroute_hold_without_hold_rows": bad_input_reroute_hold_without_hold_rows,
    "noise_record_hold_rows": noise_record_hold_rows,
}


if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
