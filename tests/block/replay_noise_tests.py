#!/usr/bin/env python3
# Full-size replay with the run's null-ECO record moved

import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_common import write_setup  # noqa: E402
from block_tests import DESIGN, Block, Failure, check, read_setup, run, say, sha256  # noqa: E402


def replay_full(block, name, setup, run_out, noise=None):
    """scripts/replay_full.py on a run's output folder, with its output lines and not its command lines."""
    command = [sys.executable, os.path.join(block.root, "scripts", "replay_full.py"), "--design", DESIGN,
               "--run", run_out, "--setup", setup, "--database", block.database,
               "--work", os.path.join(block.work, name)]
    if noise:
        command += ["--noise", noise]
    code, lines = run(command, os.path.join(block.work, f"{name}.log"), 5400, block.root)
    return code, [line for line in lines if not line.startswith("run: ")]


def naming(lines, path):
    """Lines that name a path as given or with its links resolved, as the Tcl layer prints it."""
    return [line for line in lines if path in line or os.path.realpath(path) in line]


def replay_full_noise_reduced(options):
    block = Block(options, "replay_full_noise_reduced")
    block.fresh()
    run_out = os.path.join(options.work, "e2e_output")
    run_work = os.path.join(options.work, "e2e_reduced_run")
    run_setup = os.path.join(run_work, "setup_noise.tcl")
    run_record = os.path.join(run_work, "null_eco", "noise.tsv")
    inputs = [os.path.join(run_out, "changes.tsv"), os.path.join(run_out, "record.tsv"),
              os.path.join(run_out, "block", f"{DESIGN}.odb"), run_setup, run_record]
    for path in inputs:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing: e2e_reduced_run must run first")
    sums = {path: sha256(path) for path in inputs}
    check([words[1:] for words in read_setup(run_setup) if words[0] == "noise"] == [[run_record]],
          f"the run's setup names its record {run_record}")

    # Lay the copy out as a stage of scripts/full_block.py does: written under STAGE.partial, with a
    # setup that names its record there, and renamed to STAGE when the stage ends.
    partial = os.path.join(block.work, "all.partial")
    shutil.copytree(run_out, os.path.join(partial, "output"))
    shutil.copytree(os.path.dirname(run_record), os.path.join(partial, "recover", "null_eco"))
    partial_record = os.path.join(partial, "recover", "null_eco", "noise.tsv")
    commands = [words for words in read_setup(run_setup) if words[0] != "noise"] + [["noise", partial_record]]
    write_setup(os.path.join(partial, "recover", "setup_noise.tcl"), commands, block.setup_folder)
    say(f"run copied to {partial}")

    stage = os.path.join(block.work, "all")
    os.rename(partial, stage)
    say(f"renamed to {stage}")
    setup = os.path.join(stage, "recover", "setup_noise.tcl")
    record = os.path.join(stage, "recover", "null_eco", "noise.tsv")
    output = os.path.join(stage, "output")
    named = [words[1:] for words in read_setup(setup) if words[0] == "noise"]
    check(named == [[partial_record]] and not os.path.exists(partial_record),
          f"the stage's setup names {partial_record}, which no longer exists")
    check(os.path.isfile(record), f"the record lies at {record}")

    # a record that is not there
    say("replay with --noise naming no file")
    absent = os.path.join(stage, "recover", "null_eco", "absent.tsv")
    code, lines = replay_full(block, "replay_absent", setup, output, noise=absent)
    check(code != 0, f"replay_full.py exits non-zero ({code})")
    check(naming(lines, absent), f"its output names {absent} ({' / '.join(naming(lines, absent)) or 'no line'})")
    check(not os.path.exists(os.path.join(block.work, "replay_absent", "replay", "replayed")),
          "it stops before the replay")

    # the stage's own setup
    say("replay without --noise")
    code, lines = replay_full(block, "replay_setup", setup, output)
    check(code != 0, f"replay_full.py exits non-zero ({code})")
    check(naming(lines, partial_record),
          f"its output names the missing record ({' / '.join(naming(lines, partial_record)) or 'no line'})")

    # the record where it lies now
    say("replay with --noise naming the moved record")
    code, lines = replay_full(block, "replay_noise", setup, output, noise=record)
    check(code == 0, "replay_full.py exits 0")
    check(any(line.startswith("PASS replay_full") for line in lines), "it prints PASS replay_full")
    variant = os.path.join(block.work, "replay_noise", "replay", "setup_replay.tcl")
    check([words[1:] for words in read_setup(variant) if words[0] == "noise"] == [[record]],
          f"its setup {variant} names {record}")

    for path, digest in sums.items():
        check(sha256(path) == digest, f"{os.path.relpath(path, options.work)} of the run unchanged (sha256)")
    block.database_unchanged()


TESTS = {
    "replay_full_noise_reduced": replay_full_noise_reduced,
}


if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
