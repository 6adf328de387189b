#!/usr/bin/env python3
# Runs whose held route meets a blocked pin

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import (DESIGN, Block, Failure, check, openroad_script, read_table, run,  # noqa: E402
                         say)
from block_common import engine_binary  # noqa: E402

STRUCTURAL = ("remove", "resize")

# The blocker covers the pin's box grown by this much (nm) on M2, which holds every via onto an M1 pin.
REACH = 90


def plan_batch(block):
    """Export the stock start and plan its structural edits, as the run will on the doctored copy."""
    export = os.path.join(block.work, "export_start")
    code, _ = block.chinook("export", block.setup, "-out", export, log="export.log")
    check(code == 0, "export of the start exits 0")
    plan = os.path.join(block.work, "plan.tsv")
    threads = next((words[1] for words in block.commands if words[0] == "threads"), "6")
    code, _ = run([engine_binary(block.root), "plan", "--export", export, "--out", plan, "--structural-only",
                   "--threads", threads], os.path.join(block.work, "plan.log"), 1800, block.root)
    check(code == 0, "structural plan exits 0")
    rows = [row for row in read_table(plan) if row["edit"] in STRUCTURAL]
    check(rows, f"the plan holds {len(rows)} removals and downsizes")
    pins = read_table(os.path.join(export, "pins.tsv"))
    edited = {row["instance"] for row in rows}
    planned = {row["net"] for row in pins if row["net"] != "-" and row["pin"].rpartition("/")[0] in edited}
    say(f"planned batch: {len(rows)} edits on {len(planned)} nets")
    return export, rows, pins, planned


def merged_sink(rows, pins):
    """The first removal and a load pin of its output net, which the merged net must reach."""
    for row in rows:
        if row["edit"] != "remove":
            continue
        input_net, output_net, kept = row["nets"].split(",")
        if kept != input_net:
            continue
        loads = sorted(pin["pin"] for pin in pins if pin["net"] == output_net and pin["direction"] == "in"
                       and pin["pin"].rpartition("/")[0] not in ("", row["instance"]))
        if loads:
            say(f"removal {row['instance']} merges {output_net} into {input_net}; blocked pin {loads[0]}")
            return row, loads[0]
    raise Failure("the plan holds no removal whose output net has a cell load")


def free_signal_net(export, pins, planned):
    """The first signal net by name that carries no flag in the export and is neither planned nor on a port."""
    flags = {row["name"]: row["flags"] for row in read_table(os.path.join(export, "nets.tsv"))}
    ported = {row["net"] for row in pins if "/" not in row["pin"]}
    return next(name for name in sorted(flags) if flags[name] == "-" and name not in planned and name not in ported)


def doctored_start(block, pin, blocker):
    """A copy of the stock database whose blocker net holds M2 segments on every track over the pin's box."""
    target = os.path.join(block.work, "doctored.odb")
    instance, _, terminal = pin.rpartition("/")
    openroad_script(block, "doctor", f"""
set blocker {{{blocker}}}
read_db {{{block.database}}}
set layer [[[ord::get_db] getTech] findLayer M2]
set iterm [[chinook::find_inst {{{instance}}}] findITerm {{{terminal}}}]
set box [$iterm getBBox]
set x1 [expr {{[$box xMin] - {REACH}}}]
set y1 [expr {{[$box yMin] - {REACH}}}]
set x2 [expr {{[$box xMax] + {REACH}}}]
set y2 [expr {{[$box yMax] + {REACH}}}]
set net [chinook::find_net $blocker]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
set half [expr {{[$layer getWidth] / 2}}]
for {{set y [expr {{$y1 + $half}}]}} {{$y <= $y2 - $half}} {{incr y [$layer getPitch]}} {{
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y
    $encoder addPoint $x2 $y
}}
$encoder end
puts "blocker [$net getName] $x1 $y1 $x2 $y2"
write_db {{{target}}}
""")
    return target


def noise_record(block, listed):
    """The committed held record with the given count of listed nets and none released."""
    source = os.path.join(block.root, "tests", "cases", "bad_input", "null_eco.tsv")
    target = os.path.join(block.work, "null_eco.tsv")
    with open(source) as stream:
        lines = stream.read().splitlines()
    written = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "rerouted_nets":
            fields[3] = str(listed)
        elif fields[0] == "reroute_extra_nets":
            fields[3] = "0"
        written.append("\t".join(fields))
    with open(target, "w") as stream:
        stream.write("\n".join(written) + "\n")
    return target


def run_doctored(block, database, record, extra=()):
    commands = [words for words in block.commands if words[0] not in ("database", "noise")]
    setup = block.variant("setup_doctored.tcl", commands + [["database", database], ["noise", record]] + list(extra))
    out = os.path.join(block.work, "out")
    code, lines = block.chinook("run", setup, "-out", out, timeout=10800, log="run.log")
    return code, lines, out


def same_plan(out, rows):
    run_plan = {(row["edit"], row["instance"]) for row in read_table(os.path.join(out, "work", "plan.tsv"))
                if row["edit"] in STRUCTURAL}
    check(run_plan == {(row["edit"], row["instance"]) for row in rows},
          f"the run planned the {len(rows)} edits of the stock start on the doctored copy")


def record_items(out):
    return {row["item"]: row["result"] for row in read_table(os.path.join(out, "record.tsv"))}


def held_route_released_run(options):
    """Row H4: a batch whose route releases a held net is dropped when the null ECO released none."""
    block = Block(options, "held_route_released_run")
    block.fresh()
    export, rows, pins, planned = plan_batch(block)
    _, pin = merged_sink(rows, pins)

    # Block the pin with a plain signal net, which the held route may release.
    blocker = free_signal_net(export, pins, planned)
    database = doctored_start(block, pin, blocker)
    record = noise_record(block, len(planned))
    say(f"record: {len(planned)} listed nets, none released; blocker {blocker}")

    code, lines, out = run_doctored(block, database, record)
    check(code == 0, f"the run exits 0 ({code})")
    check(os.path.isfile(os.path.join(out, "block", f"{DESIGN}.odb")), "the run wrote its block")
    same_plan(out, rows)
    items = record_items(out)
    check(items.get("structural_prechecked") == "0", "the check before the route dropped no edit")
    released = [line for line in lines if "held route: releasing" in line]
    check(any(blocker in line for line in released), f"the held route released {blocker}")

    # The whole batch goes, with the counts as its item.
    dropped = read_table(os.path.join(out, "work", "dropped.tsv"))
    check(len(dropped) == len(rows) and all(row["rule"] == "batch_dropped" for row in dropped),
          f"all {len(rows)} edits are dropped with the rule batch_dropped ({len(dropped)} rows)")
    counts = {(row["check"], row["target"]) for row in dropped}
    check(counts == {("nets", str(len(planned)))},
          f"each carries the item nets against the record's {len(planned)} nets ({counts})")
    check(all(int(row["slack"]) > len(planned) for row in dropped), "each names more routed nets than that")
    check(not any(row["edit"] == "route" for row in read_table(os.path.join(out, "changes.tsv"))),
          "the change list has no route line")
    block.database_unchanged()


def held_route_blocked_run(options):
    """Row H7: a held route that no release can clear drops the edits that own the pin and routes again."""
    block = Block(options, "held_route_blocked_run")
    block.fresh()
    export, rows, pins, planned = plan_batch(block)
    removal, pin = merged_sink(rows, pins)

    # The setup marks the blocking net dont_touch, so the held route may not release it. A power
    # rectangle would fail the legalizer's blocked-layer check (DPL-0010) before the route.
    blocker = free_signal_net(export, pins, planned)
    database = doctored_start(block, pin, blocker)
    record = noise_record(block, len(planned))
    say(f"blocker {blocker}, dont_touch in the setup")
    code, lines, out = run_doctored(block, database, record, [["dont_touch", "-nets", blocker]])
    check(code == 0, f"the run exits 0 ({code})")
    check(os.path.isfile(os.path.join(out, "block", f"{DESIGN}.odb")), "the run wrote its block")
    same_plan(out, rows)
    check(any("held route failed" in line for line in lines), "the first held route failed")

    # The removal goes with the rule route_blocked, and step 3 routes the rest again.
    dropped = read_table(os.path.join(out, "work", "dropped.tsv"))
    blocked = [row for row in dropped if row["rule"] == "route_blocked"]
    check(removal["instance"] in {row["instance"] for row in blocked},
          f"{removal['instance']} is dropped with the rule route_blocked ({len(blocked)} such rows)")
    check(all(row["check"] == "route" for row in blocked), "each route_blocked row has the check route")
    items = record_items(out)
    check(items.get("structural_attempts") == "2", f"step 3 ran twice ({items.get('structural_attempts')})")
    check(items.get("structural_route_blocked") == str(len(blocked)),
          f"the record counts {len(blocked)} route_blocked edits ({items.get('structural_route_blocked')})")
    second = os.path.join(out, "work", "structural_2", f"{DESIGN}.odb")
    check(os.path.isfile(second), "the second attempt routed its batch")
    block.database_unchanged()


TESTS = {
    "held_route_released_run": held_route_released_run,
    "held_route_blocked_run": held_route_blocked_run,
}

if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
