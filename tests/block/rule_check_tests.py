#!/usr/bin/env python3
# Runs whose held route meets a rule check of their own

import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
import null_eco  # noqa: E402
from block_tests import DESIGN, Block, Failure, check, openroad_script, read_setup, read_table, say  # noqa: E402

CHECKER = os.path.join("tests", "cases", "rule_check", "marker_check.py")
RULE = "TEST.MARKER"
STRUCTURAL = ("remove", "resize")

# The structural batch of the reduced block removes place944, which merges _0518_ and net943 into _0518_.
# In the held route of e2e_reduced_run the merged net's M3 wire runs at x = 32.265 um from y = 36.909 to
# 42.165 um, and this box lies on it.
REMOVAL = "place944"
MERGED_NET = "_0518_"
BOX = (32.255, 38.000, 32.275, 38.020)
REACH = 0.05

FIRST = os.path.join("work", "structural")
SECOND = os.path.join("work", "structural_2")
COUNT_LINE = re.compile(r"rule check: (\d+) markers? added in ([0-9.]+) s")


def checked_setup(block, answer):
    """The run's setup with the measured noise and the stand-in check, which keeps its calls in calls/."""
    noise_setup = null_eco.measure_noise(block)
    commands = [words for words in read_setup(noise_setup) if words[0] != "rule_check"]
    calls = os.path.join(block.work, "calls")
    os.makedirs(calls)
    line = ["rule_check", "python3", CHECKER, "--answer", answer, "--box", ",".join(f"{value:.3f}" for value in BOX),
            "--calls", calls]
    say("setup line: " + " ".join(line))
    return block.variant("setup_rule_check.tcl", commands + [line]), calls


def run_checked(block, setup, timeout):
    out = os.path.join(block.work, "out")
    code, lines = block.chinook("run", setup, "-out", out, timeout=timeout, log="run.log")
    return code, lines, out


def calls_made(calls):
    records = []
    for number in range(1, len(glob.glob(os.path.join(calls, "call_*.json"))) + 1):
        with open(os.path.join(calls, f"call_{number}.json")) as stream:
            records.append(json.load(stream))
    return records


def called_as(block, record, out, attempt):
    """One call of the check: from the root, with the start, the attempt's routed database and its folder
    appended, and before the attempt's extraction."""
    folder = os.path.join(out, attempt)
    expected = ["--start", os.path.realpath(block.database), "--result", os.path.join(folder, f"{DESIGN}.odb"),
                "--out", os.path.join(folder, f"{DESIGN}.rule_check")]
    given = record["argv"][-6:]
    resolved = [word if word.startswith("--") else os.path.realpath(os.path.join(record["cwd"], word))
                for word in given]
    check(resolved == [word if word.startswith("--") else os.path.realpath(word) for word in expected],
          f"the check of {attempt} is given {' '.join(given)}")
    check(os.path.realpath(record["cwd"]) == os.path.realpath(block.base), f"it runs in the root ({record['cwd']})")
    check(record["result_exists"] and record["start_exists"], "both databases exist when it runs")
    extracted = [name for name in record["beside_result"] if name.endswith(".spef")]
    check(not extracted, f"{attempt} is not yet extracted ({' '.join(extracted) or 'no SPEF'})")


def check_log(out, attempt, calls):
    path = os.path.join(out, attempt, f"{DESIGN}.rule_check.log")
    check(os.path.isfile(path), f"the check's log {os.path.relpath(path, out)} is kept")
    with open(path) as stream:
        text = stream.read()
    check(f"marker check: call {calls}," in text, f"it holds the output of call {calls}")


def counts_printed(lines):
    return [int(match.group(1)) for match in map(COUNT_LINE.search, lines) if match]


def structural_plan(out):
    rows = [row for row in read_table(os.path.join(out, "work", "plan.tsv")) if row["edit"] in STRUCTURAL]
    removal = [row for row in rows if row["instance"] == REMOVAL]
    check(len(removal) == 1 and removal[0]["edit"] == "remove" and removal[0]["nets"].split(",")[2] == MERGED_NET,
          f"the plan removes {REMOVAL} and keeps {MERGED_NET} ({len(rows)} removals and downsizes)")
    return rows


def named_at_marker(block, folder, rows):
    """The test's own naming of the marker: nets of the route with a wire or via within REACH of the box,
    and downsized cells whose outline is, in the copy of the database that the check was given."""
    odb = os.path.join(folder, f"{DESIGN}.odb")
    check(os.path.isfile(odb), "the check kept a copy of the routed database")
    nets = set()
    for path in glob.glob(os.path.join(folder, "*.nets")) + glob.glob(os.path.join(folder, "*.reroute")):
        with open(path) as stream:
            nets |= {line.strip() for line in stream if line.strip()}
    check(MERGED_NET in nets, f"{MERGED_NET} is among the {len(nets)} nets of the route")
    cells = sorted(row["instance"] for row in rows if row["edit"] == "resize")
    lines = openroad_script(block, "near_marker", f"""
read_db {{{odb}}}
set block [ord::get_db_block]
set unit [$block getDefUnits]
set low_x [expr {{round(({BOX[0]} - {REACH}) * $unit)}}]
set low_y [expr {{round(({BOX[1]} - {REACH}) * $unit)}}]
set high_x [expr {{round(({BOX[2]} + {REACH}) * $unit)}}]
set high_y [expr {{round(({BOX[3]} + {REACH}) * $unit)}}]
proc touches {{box}} {{
    global low_x low_y high_x high_y
    expr {{[$box xMin] <= $high_x && [$box xMax] >= $low_x && [$box yMin] <= $high_y && [$box yMax] >= $low_y}}
}}
foreach name {{{' '.join('{' + name + '}' for name in sorted(nets))}}} {{
    set net [chinook::find_net $name]
    if {{$net eq "NULL" || [$net getWire] eq "NULL"}} continue
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    set near 0
    while {{[$iterator getNextPath $path]}} {{
        while {{[$iterator getNextShape $path_shape]}} {{
            if {{[touches [[$path_shape cget -shape] getBox]]}} {{
                set near 1
            }}
        }}
    }}
    if {{$near}} {{
        puts "near net $name"
    }}
}}
foreach name {{{' '.join('{' + name + '}' for name in cells)}}} {{
    set inst [chinook::find_inst $name]
    if {{$inst ne "NULL" && [touches [$inst getBBox]]}} {{
        puts "near cell $name"
    }}
}}
""")
    found_nets = {line.split(" ", 2)[2] for line in lines if line.startswith("near net ")}
    found_cells = {line.split(" ", 2)[2] for line in lines if line.startswith("near cell ")}
    return found_nets, found_cells


def marker_premise(block, calls, rows):
    """The box must name the merged net alone, which the plan gives to the removal alone. A failure here
    means that the route moved and the box must follow it, not that the tool is wrong."""
    nets, cells = named_at_marker(block, os.path.join(calls, "call_1"), rows)
    check(nets == {MERGED_NET} and not cells, f"the box lies within {REACH} um of {MERGED_NET} and of no other net"
          f" or downsized cell of the first route ({' '.join(sorted(nets | cells)) or 'none'})")


def dropped_for_marker(out):
    """The removal that owns the merged net is dropped for the marker, and so is nothing else."""
    rows = [row for row in read_table(os.path.join(out, "work", "dropped.tsv")) if row["rule"] == "route_blocked"]
    check([(row["edit"], row["instance"], row["scene"], row["pin"], row["check"]) for row in rows]
          == [("remove", REMOVAL, "-", MERGED_NET, "drc")],
          f"{REMOVAL} alone is dropped with the rule route_blocked, pin {MERGED_NET} and check drc"
          f" ({' '.join(row['instance'] + ':' + row['pin'] + ':' + row['check'] for row in rows) or 'none'})")
    listed = [row for row in read_table(os.path.join(out, "work", "rule_blocked.tsv"))
              if row["rule"] == "route_blocked"]
    check([(row["instance"], row["pin"], row["check"]) for row in listed] == [(REMOVAL, MERGED_NET, "drc")],
          f"work/rule_blocked.tsv lists {REMOVAL} with the rule route_blocked ({len(listed)} such rows)")
    pinned = [row for row in read_table(os.path.join(out, "pinning.tsv")) if row["instance"] == REMOVAL]
    check(len(pinned) == 1 and (pinned[0]["kind"], pinned[0]["rule"], pinned[0]["endpoint"])
          == ("rule", "route_blocked", MERGED_NET),
          f"the pinning report keeps {REMOVAL} by the rule route_blocked at {MERGED_NET}"
          f" ({' '.join(' '.join(row.values()) for row in pinned) or 'no row'})")


def marker_named(lines):
    named = [line for line in lines if MERGED_NET in line and (RULE in line or f"{BOX[0]:.3f}" in line)]
    check(named, f"the run prints the marker with {MERGED_NET} ({named[0] if named else 'no line'})")


def record_items(out):
    return {row["item"]: row["result"] for row in read_table(os.path.join(out, "record.tsv"))}


def check_record(out, expected):
    items = record_items(out)
    for item, value in expected.items():
        check(items.get(item) == str(value), f"record {item} {items.get(item)}, {value} expected")
    seconds = items.get("rule_check_seconds", "")
    check(re.fullmatch(r"[0-9]+(\.[0-9]*)?", seconds) is not None, f"record rule_check_seconds {seconds or 'missing'}")


def block_written(out):
    check(os.path.isfile(os.path.join(out, "block", f"{DESIGN}.odb")), "the run wrote its block")


def rule_check_marker_dropped(options):
    """A marker on the merged net in the first attempt drops its removal, and the second attempt routes the rest."""
    block = Block(options, "rule_check_marker_dropped")
    block.fresh()
    setup, calls = checked_setup(block, "first")
    code, lines, out = run_checked(block, setup, 10800)
    check(code == 0, f"the run exits 0 ({code})")
    records = calls_made(calls)
    check(len(records) == 2, f"the check ran once after each attempt ({len(records)} calls)")
    rows = structural_plan(out)
    marker_premise(block, calls, rows)

    # Check each call and what it printed.
    called_as(block, records[0], out, FIRST)
    called_as(block, records[1], out, SECOND)
    check_log(out, FIRST, 1)
    check_log(out, SECOND, 2)
    check(counts_printed(lines) == [1, 0], f"the run prints 1 and then 0 markers added ({counts_printed(lines)})")
    marker_named(lines)

    # Drop the removal alone and route the rest again.
    block_written(out)
    dropped_for_marker(out)
    check(not any(row["rule"] == "batch_dropped" for row in read_table(os.path.join(out, "work", "dropped.tsv"))),
          "no edit is dropped with the rule batch_dropped")
    rest = {row["instance"] for row in rows if row["instance"] != REMOVAL}
    second = {row["instance"] for row in read_table(os.path.join(out, SECOND, "routed.tsv"))}
    check(second == rest, f"the second attempt routes the other {len(rest)} edits ({' '.join(sorted(second))})")

    # The mend may still revert an edit of the second attempt, which the change list then leaves out.
    changes = read_table(os.path.join(out, "changes.tsv"))
    kept = {row["instance"] for row in changes if row["step"] == "structural" and row["edit"] in STRUCTURAL}
    reverted = {row["instance"] for row in read_table(os.path.join(out, "work", "dropped.tsv"))
                if row["rule"] == "reverted"}
    check(kept | reverted == rest and not kept & reverted and any(row["edit"] == "route" for row in changes),
          f"the change list holds a route line and {len(kept)} of those edits, the mend reverted"
          f" {len(reverted)}")
    check_record(out, {"structural_attempts": 2, "structural_route_blocked": 1, "structural_batch_dropped": 0,
                       "rule_check_runs": 2, "rule_check_markers": 1})
    block.database_unchanged()


def rule_check_marker_every_attempt(options):
    """A marker after both attempts drops the whole batch, and recovery starts from the start layout."""
    block = Block(options, "rule_check_marker_every_attempt")
    block.fresh()
    setup, calls = checked_setup(block, "every")
    code, lines, out = run_checked(block, setup, 10800)
    check(code == 0, f"the run exits 0 ({code})")
    records = calls_made(calls)
    check(len(records) == 2, f"the check ran once after each attempt ({len(records)} calls)")
    rows = structural_plan(out)
    marker_premise(block, calls, rows)

    called_as(block, records[0], out, FIRST)
    called_as(block, records[1], out, SECOND)
    check_log(out, SECOND, 2)
    check(counts_printed(lines) == [1, 1], f"the run prints 1 marker added twice ({counts_printed(lines)})")

    # The removal goes first, then the rest of the batch with the marker as its item.
    block_written(out)
    dropped_for_marker(out)
    batch = [row for row in read_table(os.path.join(out, "work", "dropped.tsv")) if row["rule"] == "batch_dropped"]
    rest = {row["instance"] for row in rows if row["instance"] != REMOVAL}
    check({row["instance"] for row in batch} == rest and len(batch) == len(rest),
          f"the other {len(rest)} edits are dropped with the rule batch_dropped ({len(batch)} rows)")
    item = re.compile(rf"^{re.escape(RULE)}@-?[0-9.]+,-?[0-9.]+$")
    check(all(item.match(row["pin"]) and row["check"] == "drc" for row in batch),
          f"each carries the item {RULE}@X,Y with the check drc ({batch[0]['pin'] if batch else '-'})")
    changes = read_table(os.path.join(out, "changes.tsv"))
    check(not any(row["edit"] in STRUCTURAL + ("route", "reroute") for row in changes),
          "the change list has no removal, downsize, reroute or route line")
    swaps = [row for row in changes if row["edit"] == "swap"]
    check(swaps, f"flavor recovery from the start layout made {len(swaps)} swaps")
    check_record(out, {"structural_attempts": 2, "structural_route_blocked": 1,
                       "structural_batch_dropped": len(rest), "rule_check_runs": 2, "rule_check_markers": 2})
    block.database_unchanged()


def cannot_judge(options, name, answer):
    """A check whose answer cannot be judged stops the run after the first attempt, and no block is written."""
    block = Block(options, name)
    block.fresh()
    setup, calls = checked_setup(block, answer)
    code, lines, out = run_checked(block, setup, 7200)
    check(code == 1, f"the run exits 1 ({code})")
    log = os.path.join(FIRST, f"{DESIGN}.rule_check.log")
    # OpenROAD writes the Tcl layer's stderr to its standard output, so the line is looked for in the whole output.
    failed = [line for line in lines if line.startswith("chinook: failed: rule check")]
    check(failed and "cannot judge" in failed[0] and log in failed[0],
          f"the run says that the rule check cannot judge and names {log} ({failed[0] if failed else 'no line'})")
    records = calls_made(calls)
    check(len(records) == 1, f"the check ran once ({len(records)} calls)")
    called_as(block, records[0], out, FIRST)
    check_log(out, FIRST, 1)
    written = [folder for folder in ("block", "rejected") if os.path.exists(os.path.join(out, folder))]
    check(not written, f"no block is written ({' '.join(written) or 'none'})")
    block.database_unchanged()


def bad_input_rule_check_exit_2(options):
    cannot_judge(options, "bad_input_rule_check_exit_2", "exit_2")


def bad_input_rule_check_no_box(options):
    cannot_judge(options, "bad_input_rule_check_no_box", "no_box")


def bad_input_rule_check_no_added_row(options):
    cannot_judge(options, "bad_input_rule_check_no_added_row", "no_added")


TESTS = {
    "rule_check_marker_dropped": rule_check_marker_dropped,
    "rule_check_marker_every_attempt": rule_check_marker_every_attempt,
    "bad_input_rule_check_exit_2": bad_input_rule_check_exit_2,
    "bad_input_rule_check_no_box": bad_input_rule_check_no_box,
    "bad_input_rule_check_no_added_row": bad_input_rule_check_no_added_row,
}

if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
