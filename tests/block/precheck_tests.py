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
}


if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
