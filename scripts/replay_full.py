#!/usr/bin/env python3
# Replay of a full-size run's change list in a fresh session, against the run's result
#
# usage: scripts/replay_full.py --design NAME --run DIR --setup SETUP --work DIR [--noise RECORD]
# DIR is the run's output folder. The replay starts from the stock database, routes and extracts as
# the run did, and must give the run's netlist, placement and routed nets; its block is then judged
# in fresh sessions and every figure of that record must equal the run's own within the setup's noise.

import argparse
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "block"))
import block_tests as tests  # noqa: E402


def record_figures(path):
    """Scene figures of a record.tsv, keyed by item and scene."""
    return {(row["item"], row["scene"]): row["result"] for row in tests.read_table(path)
            if row.get("scene", "-") != "-" and "result" in row}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--database", help="default build/stock-DESIGN/results/asap7/DESIGN/base/6_final.odb")
    parser.add_argument("--noise", help="the run's null-ECO record where it lies now, in place of the setup's")
    arguments = parser.parse_args()
    design = arguments.design
    tests.set_design(design)
    database = arguments.database or os.path.join(ROOT, "build", f"stock-{design}", "results", "asap7", design,
                                                  "base", "6_final.odb")
    options = argparse.Namespace(root=ROOT, setup=os.path.abspath(arguments.setup), database=database,
                                 work=os.path.abspath(arguments.work))
    os.makedirs(options.work, exist_ok=True)
    clock = time.time()
    try:
        block = tests.Block(options, "replay")
        block.fresh()

        # A run's setup names its noise record where the run wrote it, which a stage renames when it ends.
        if arguments.noise:
            record = os.path.abspath(arguments.noise)
            tests.check(os.path.isfile(record), f"null-ECO record {record} exists")
            commands = [words for words in block.commands if words[0] != "noise"] + [["noise", record]]
            block.setup = block.variant("setup_replay.tcl", commands)
        run_out = os.path.abspath(arguments.run)
        changes = os.path.join(run_out, "changes.tsv")
        tests.check(os.path.isfile(os.path.join(run_out, "block", f"{design}.odb")), "the run wrote its block")

        # replay with its detailed route and extraction
        out = os.path.join(block.work, "replayed")
        code, _ = block.chinook("replay", block.setup, "-changes", changes, "-out", out, timeout=4 * 3600,
                                log="replay.log")
        tests.check(code == 0, "replay exits 0")
        tests.same_block(os.path.join(run_out, "block"), os.path.join(out, "block"))
        run_nets = tests.section(os.path.join(run_out, "block", f"{design}.def"), "\nNETS", "END NETS")
        replay_nets = tests.section(os.path.join(out, "block", f"{design}.def"), "\nNETS", "END NETS")
        tests.check(run_nets == replay_nets, "routed nets identical")
        block.database_unchanged()

        # the replayed block judged afresh, against the run's own record
        judged = os.path.join(block.work, "judged")
        code, _ = block.chinook("judge", block.setup, "-block", os.path.join(out, "block"), "-out", judged,
                                timeout=4 * 3600, log="judge.log")
        tests.check(code == 0, "judge of the replayed block exits 0")
        noise = tests.record_noise(tests.read_setup(block.setup), block.base)
        run_figures = record_figures(os.path.join(run_out, "record.tsv"))
        replay_figures = record_figures(os.path.join(judged, "record.tsv"))
        tests.check(run_figures and set(run_figures) <= set(replay_figures),
                    f"the replay's record has every scene figure of the run's ({len(run_figures)})")
        for (item, scene), value in sorted(run_figures.items()):
            replayed = replay_figures[(item, scene)]
            allowance = noise.get((scene, item), 0.0) + 1e-3
            same = value == replayed
            if not same:
                try:
                    same = abs(float(value) - float(replayed)) <= allowance
                except ValueError:
                    same = False
            tests.check(same, f"{scene} {item}: replay {replayed}, run {value}")
    except tests.Failure as error:
        tests.say(f"FAIL replay_full: {error} ({time.time() - clock:.0f} s)")
        return 1
    tests.say(f"PASS replay_full ({time.time() - clock:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
