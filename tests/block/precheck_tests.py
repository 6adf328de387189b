#!/usr/bin/env python3
# Check before the detailed route and the second attempt

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import DESIGN, Block, Failure, check, read_table, run, say  # noqa: E402

# The structural guard and both structural margins go to zero, so the joint plan takes edits up to the
# reroute guard and the limits themselves, and the engine's own error is left to the check.
TIGHT = [["guard", "structural", "0"], ["margin", "structural_slew", "0"], ["margin", "structural_cap", "0"]]
OUTPUT = "precheck_output"
STRUCTURAL = ("remove", "resize")


def tight_commands(commands):
    kept = [words for words in commands
            if words[:2] != ["guard", "structural"] and not (words[0] == "margin" and words[1].startswith("structural_"))]
    return kept + TIGHT


def scenes_of(commands):
    return [f"{mode[1]}_{corner[1]}" for mode in commands if mode[0] == "mode"
            for corner in commands if corner[0] == "corner"]


def precheck_reduced_run(options):
    block = Block(options, "precheck_reduced_run")
    block.fresh()
    tight = block.variant("setup_tight.tcl", tight_commands(block.commands))
    say("setup: " + ", ".join(" ".join(words) for words in TIGHT))

    # Measure the null ECO on the nets of the tight plan, because its batch rips up more nets than the
    # committed setup's.
    tight_options = argparse.Namespace(**vars(options))
    tight_options.setup = tight
    block = Block(tight_options, "precheck_reduced_run")
    setup = block_tests.null_eco.measure_noise(block)

    out = block.fresh(OUTPUT)
    code, _ = block.chinook("run", setup, "-out", out, timeout=10800, log="run.log")
    check(code in (0, 1), f"chinook run finishes with a judgement (exit {code}, 1 being a failed bar)")
    for name in ("changes.tsv", "pinning.tsv", "record.tsv"):
        check(os.path.isfile(os.path.join(out, name)), f"{name} written")
    written = [folder for folder in ("block", "rejected")
               if os.path.isfile(os.path.join(out, folder, f"{DESIGN}.v"))]
    check(len(written) == 1, f"one routed block written ({' '.join(written) or 'none'})")
    block.database_unchanged()


class Result:
    """The outputs of precheck_reduced_run."""

    def __init__(self, options, name):
        self.block = Block(options, name)
        self.block.fresh()
        self.out = os.path.join(options.work, OUTPUT)
        self.setup = os.path.join(options.work, "precheck_reduced_run", "setup_noise.tcl")
        for path in (self.setup, os.path.join(self.out, "changes.tsv"), os.path.join(self.out, "record.tsv")):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing: precheck_reduced_run must run first")
        self.commands = block_tests.read_setup(self.setup)
        self.scenes = scenes_of(self.commands)
        self.changes = read_table(os.path.join(self.out, "changes.tsv"))
        self.work = os.path.join(self.out, "work")

    def netlist(self):
        for folder in ("block", "rejected"):
            path = os.path.join(self.out, folder, f"{DESIGN}.v")
            if os.path.isfile(path):
                with open(path) as stream:
                    return stream.read()
        raise Failure(f"no {DESIGN}.v under {self.out}/block or rejected")

    def planned(self):
        """The structural edits that the engine plans on the run's start export."""
        export = os.path.join(self.work, "export", "start")
        if not os.path.isfile(os.path.join(export, "manifest.tsv")):
            raise Failure(f"{export} holds no start export")
        plan = os.path.join(self.block.work, "plan.tsv")
        code, _ = run([block_tests.block_common.engine_binary(self.block.root), "plan", "--export", export, "--out", plan,
                       "--structural-only"], os.path.join(self.block.work, "plan.log"), 1800, self.block.root)
        check(code == 0, "plan --structural-only on the run's start export exits 0")
        return {row["instance"]: row for row in read_table(plan) if row["edit"] in STRUCTURAL}


def master_in(netlist, instance):
    name = re.escape(instance)
    match = re.search(rf"(?m)^\s*(\S+)\s+\\?{name}\s*\(", netlist)
    return match.group(1) if match else None


def cell_of(master):
    return master.rsplit("_", 1)[0]


def column(header, names, table):
    for name in names:
        if name in header:
            return name
    raise Failure(f"{table} has no {' or '.join(names)} column (header: {' '.join(header)})")


def precheck_reduced_dropped(options):
    result = Result(options, "precheck_reduced_dropped")
    path = os.path.join(result.work, "prechecked_out.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written, so the check before the detailed route dropped nothing")
    rows = read_table(path)
    check(rows, f"prechecked_out.tsv lists {len(rows)} dropped edit(s)")
    header = list(rows[0])
    instance_key = column(header, ("instance",), "prechecked_out.tsv")
    scene_key = column(header, ("scene",), "prechecked_out.tsv")
    item_key = column(header, ("item", "pin", "endpoint"), "prechecked_out.tsv")

    planned = result.planned()
    say(f"the joint plan on the start export holds {len(planned)} removals and downsizes")
    routed = {row["instance"] for row in result.changes if row["edit"] in STRUCTURAL}
    netlist = result.netlist()
    pinning = read_table(os.path.join(result.out, "pinning.tsv"))
    prechecked = 0
    for row in rows:
        name, scene, item = row[instance_key], row[scene_key], row[item_key]
        say(f"{name}: dropped for {item} in {scene}")
        check(scene in result.scenes, f"{scene} is a scene of the setup")
        check(item not in ("", "-"), "an item is named")
        check(name in planned, f"{name} is a planned {planned.get(name, {}).get('edit', 'edit')}")
        edit = planned[name]
        check(name not in routed, f"the change list holds no removal or downsize of {name}")
        master = master_in(netlist, name)
        check(master is not None, f"{name} is still in the routed netlist")
        check(cell_of(master) == cell_of(edit["old"]), f"{name} keeps its cell ({edit['old']} planned, {master} routed)")

        records = [record for record in pinning if record["instance"] == name]
        rules = [record for record in records if record["kind"] == "rule"]
        for record in rules:
            say(f"  pinning: {record['kind']} {record['rule']} {record['scene']} {record['endpoint']}")
        if edit["edit"] == "remove" or rules:
            check(any(record["rule"] == "prechecked" and record["scene"] == scene and record["endpoint"] == item
                      for record in rules),
                  f"the pinning report gives {name} the rule prechecked with {scene} and {item}")
            prechecked += 1
        else:
            say(f"  {name} is reported for its flavor or path, as a kept cell below the least leaky flavor is")
    check(prechecked, f"{prechecked} dropped edit(s) carry the rule prechecked in the pinning report")


def attempts_item(records):
    found = [row for row in records if "attempt" in row["item"]]
    if len(found) != 1:
        raise Failure(f"record.tsv has {len(found)} items that count attempts"
                      f" ({' '.join(row['item'] for row in found) or 'none'})")
    row = found[0]
    if not re.fullmatch(r"\d+", row["result"]):
        raise Failure(f"record.tsv item {row['item']} gives no whole count in result ({row['result']})")
    return row["item"], int(row["result"])


def reverted_rows(result):
    path = os.path.join(result.work, "reverted.tsv")
    return read_table(path) if os.path.isfile(path) else []


def precheck_reduced_attempts(options):
    result = Result(options, "precheck_reduced_attempts")
    name, count = attempts_item(read_table(os.path.join(result.out, "record.tsv")))
    reverted = reverted_rows(result)
    say(f"record.tsv: {name} {count}; work/reverted.tsv lists {len(reverted)} edit(s)")
    check(count in (1, 2), f"step 3 ran once or twice ({count})")
    check((count == 2) == bool(reverted), "a second attempt is counted exactly when the mend reverted edits")


def precheck_reduced_route_line(options):
    result = Result(options, "precheck_reduced_route_line")
    routes = [index for index, row in enumerate(result.changes) if row["edit"] == "route"]
    structural = [index for index, row in enumerate(result.changes) if row["edit"] in STRUCTURAL]
    say(f"changes.tsv: {len(structural)} removals and downsizes, {len(routes)} route line(s)")
    check(len(routes) == 1, "the change list has exactly one route line")
    check(all(index < routes[0] for index in structural), "every removal and downsize comes before it")
    names = [result.changes[index]["instance"] for index in structural]
    check(len(names) == len(set(names)), "no instance has two structural edits")
    reverted = {row.get("instance") for row in reverted_rows(result)}
    again = sorted(reverted & set(names))
    check(not again, f"no edit that the mend reverted is in the change list ({' '.join(again)})")


# The case built for the check (its setup derives why the check must drop this removal alone)
CASE = os.path.join("tests", "cases", "vecunit_reduced_precheck", "setup.tcl")
CASE_OUTPUT = "precheck_case_output"
CASE_DROPPED = "rebuffer1130"
CASE_ITEM = ("rebuffer1675/Y", "cap")
CHECK_LINE = re.compile(r"^chinook: check (\d+) before the route: (\d+) edits, \d+ nets estimated, (\d+) items missed,"
                        r" (\d+) edits in their regions")
RECORD_COUNTS = {"structural_attempts": "1", "structural_prechecked": "1", "structural_reverted": "0",
                 "structural_route_blocked": "0", "structural_batch_dropped": "0"}


def precheck_reduced_drop_one(options):
    """The check drops the case's one removal, and the rest of the plan is routed once and judged."""
    case_options = argparse.Namespace(**vars(options))
    case_options.setup = os.path.join(options.root, CASE)
    block = Block(case_options, "precheck_reduced_drop_one")
    block.fresh()
    setup = block_tests.null_eco.measure_noise(block)
    out = block.fresh(CASE_OUTPUT)
    code, lines = block.chinook("run", setup, "-out", out, timeout=7200, log="run.log")
    check(code == 0, f"chinook run exits 0 ({code}), so its judgement passed every bar")
    check(os.path.isfile(os.path.join(out, "block", f"{DESIGN}.odb")), "the routed block is written")
    work = os.path.join(out, "work")

    # the plan and the two checks before the route
    plan = [row for row in read_table(os.path.join(work, "plan.tsv")) if row["edit"] in STRUCTURAL]
    planned = {row["instance"]: row for row in plan}
    say("plan: " + ", ".join(f"{row['edit']} {row['instance']}" for row in plan))
    check(CASE_DROPPED in planned and len(plan) > 1, f"the plan holds {CASE_DROPPED} and {len(plan) - 1} other edits")
    checks = [tuple(int(group) for group in match.groups())
              for match in (CHECK_LINE.match(line) for line in lines) if match]
    check([row[0] for row in checks] == [1, 2], f"the check before the route ran twice ({len(checks)} lines)")
    check(checks[0][1] == len(plan) and checks[0][2] > 0 and checks[0][3] == 1,
          f"check 1 holds the {len(plan)} edits and finds items with one edit in their regions")
    check(checks[1][1] == len(plan) - 1 and checks[1][2] == 0,
          f"check 2 holds the other {len(plan) - 1} edits and finds no item")

    # the dropped edit and its item
    dropped = read_table(os.path.join(work, "prechecked_out.tsv"))
    check(len(dropped) == 1, f"prechecked_out.tsv lists one edit ({len(dropped)})")
    row = dropped[0]
    say(f"{row['instance']}: dropped for {row['pin']} {row['check']} in {row['scene']}"
        f" ({row['slack']} against {row['target']})")
    check(row["instance"] == CASE_DROPPED and row["rule"] == "prechecked",
          f"the dropped edit is {CASE_DROPPED} with the rule prechecked")
    check((row["pin"], row["check"]) == CASE_ITEM, f"its item is {' '.join(CASE_ITEM)}")
    check(row["scene"] in scenes_of(block.commands), f"{row['scene']} is a scene of the setup")
    others = [entry["instance"] for entry in read_table(os.path.join(work, "dropped.tsv"))
              if entry["instance"] != CASE_DROPPED]
    check(not others, f"no other edit is dropped by any rule ({' '.join(others)})")
    check(not os.path.exists(os.path.join(work, "reverted.tsv")), "the mend reverted nothing")
    records = {entry["item"]: entry["result"] for entry in read_table(os.path.join(out, "record.tsv"))}
    for item, value in RECORD_COUNTS.items():
        check(records.get(item) == value, f"record.tsv {item} {records.get(item)}, expected {value}")

    # the pinning report
    rules = [entry for entry in read_table(os.path.join(out, "pinning.tsv"))
             if entry["instance"] == CASE_DROPPED and entry["kind"] == "rule"]
    check(any(entry["rule"] == "prechecked" and entry["scene"] == row["scene"] and entry["endpoint"] == row["pin"]
              for entry in rules),
          f"the pinning report gives {CASE_DROPPED} the rule prechecked with {row['scene']} and {row['pin']}")

    # the rest routed once
    changes = read_table(os.path.join(out, "changes.tsv"))
    routes = [index for index, entry in enumerate(changes) if entry["edit"] == "route"]
    positions = [index for index, entry in enumerate(changes) if entry["edit"] in STRUCTURAL]
    structural = [changes[index] for index in positions]
    check(len(routes) == 1, f"the change list has one route line ({len(routes)})")
    check(all(index < routes[0] for index in positions), "every removal and downsize comes before it")
    routed = {(entry["edit"], entry["instance"], entry["new"]) for entry in structural}
    kept = {(entry["edit"], entry["instance"], entry["new"]) for entry in plan if entry["instance"] != CASE_DROPPED}
    check(routed == kept, f"the change list holds the other {len(kept)} edits of the plan and no more")
    netlist = result_netlist(out)
    master = master_in(netlist, CASE_DROPPED)
    check(master is not None and cell_of(master) == cell_of(planned[CASE_DROPPED]["old"]),
          f"{CASE_DROPPED} keeps its cell in the routed netlist ({master})")
    for entry in plan:
        if entry["instance"] == CASE_DROPPED:
            continue
        found = master_in(netlist, entry["instance"])
        if entry["edit"] == "remove":
            check(found is None, f"{entry['instance']} is removed from the routed netlist")
        else:
            check(found is not None and cell_of(found) == cell_of(entry["new"]),
                  f"{entry['instance']} is downsized to {cell_of(entry['new'])} ({found})")

    # the judgement
    failed = [f"{entry['item']} {entry['scene']}" for entry in read_table(os.path.join(out, "record.tsv"))
              if entry["verdict"] == "fail"]
    check(not failed, f"no verdict of the record fails ({', '.join(failed)})")
    block.database_unchanged()


def result_netlist(out):
    path = os.path.join(out, "block", f"{DESIGN}.v")
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    with open(path) as stream:
        return stream.read()


def precheck_reduced_replay(options):
    """The run's batch is kept, so its change list replays a route line, which the end-to-end list may lack."""
    block = Block(options, "precheck_reduced_replay")
    block.fresh()
    block_tests.replay_to_route(block, os.path.join(options.work, OUTPUT), "precheck_reduced_run")


TESTS = {
    "precheck_reduced_run": precheck_reduced_run,
    "precheck_reduced_dropped": precheck_reduced_dropped,
    "precheck_reduced_attempts": precheck_reduced_attempts,
    "precheck_reduced_route_line": precheck_reduced_route_line,
    "precheck_reduced_replay": precheck_reduced_replay,
    "precheck_reduced_drop_one": precheck_reduced_drop_one,
}


if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
