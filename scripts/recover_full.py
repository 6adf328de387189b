#!/usr/bin/env python3
# The tool on a full-size block, judged as a release is judged
#
# usage: scripts/recover_full.py [--design NAME] [--work DIR] [--edits swap|all]
# With --edits swap (the default) the run makes flavor swaps only, so it needs no reroute and no
# null ECO; with --edits all it measures the null ECO first (or takes it from its cache). Every bar is judged
# by `chinook judge -signoff`, together with signoff's drc, lvs and equiv on a GDS streamed from the result.

import argparse
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "block"))
import block_tests as tests  # noqa: E402

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="vecunit")
    parser.add_argument("--work", help="default build/recover-DESIGN")
    parser.add_argument("--edits", choices=("swap", "all"), default="swap")
    parser.add_argument("--setup", help="default tests/cases/DESIGN/setup.tcl")
    parser.add_argument("--noise", help="take this null-ECO record instead of measuring one (with --edits all)")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the output that an earlier run left in WORK, without running the tool")
    parser.add_argument("--database", help="default build/stock-DESIGN/results/asap7/DESIGN/base/6_final.odb")
    arguments = parser.parse_args()
    design = arguments.design
    arguments.work = arguments.work or os.path.join(ROOT, "build", f"recover-{design}")
    arguments.setup = arguments.setup or os.path.join(ROOT, "tests", "cases", design, "setup.tcl")
    arguments.database = arguments.database or os.path.join(ROOT, "build", f"stock-{design}", "results", "asap7",
                                                            design, "base", "6_final.odb")
    tests.set_design(design)
    options = argparse.Namespace(root=ROOT, setup=arguments.setup, database=arguments.database,
                                 work=os.path.abspath(arguments.work))
    os.makedirs(options.work, exist_ok=True)
    clock = time.time()
    try:
        block = tests.Block(options, "judge" if arguments.judge_only else "recover")
        block.fresh()

        out = os.path.join(options.work, "output")
        if arguments.judge_only:
            setup = os.path.join(options.work, "recover", "setup_swaps.tcl" if arguments.edits == "swap"
                                 else "setup_noise.tcl")
            tests.check(os.path.isfile(setup) and os.path.isdir(out), f"an earlier run left {setup} and {out}")
        else:
            # swaps only need no reroute, so the setup names no noise file
            if arguments.edits == "swap":
                commands = [words for words in block.commands if words[0] not in ("edits", "noise")]
                commands.append(["edits", "swap"])
                setup = block.variant("setup_swaps.tcl", commands)
            elif arguments.noise:
                record = os.path.abspath(arguments.noise)
                tests.check(os.path.isfile(record), f"null-ECO record {record} exists")
                commands = [words for words in block.commands if words[0] != "noise"] + [["noise", record]]
                setup = block.variant("setup_noise.tcl", commands)
            else:
                setup = tests.null_eco.measure_noise(block)
            out = block.fresh("output")
            code, _ = block.chinook("run", setup, "-out", out, timeout=4 * 3600, log="run.log")
            tests.check(code == 0, "chinook run exits 0")
            for name in ("changes.tsv", "pinning.tsv", "record.tsv", f"block/{design}.odb", f"block/{design}.def",
                         f"block/{design}.v"):
                tests.check(os.path.isfile(os.path.join(out, name)), f"{name} written")
            block.database_unchanged()

        # judge start and result with signoff and a fresh OpenSTA on its parasitics, and the result's GDS
        # and netlist with signoff's decks and equivalence check
        judgement = os.path.join(options.work, "judgement")
        code, _ = block.chinook("judge", setup, "-block", out, "-out", judgement,
                                "-signoff", os.path.join(ROOT, "signoff", f"{design}.toml"),
                                "-decks", os.path.join(ROOT, "flow", design, "config.mk"),
                                timeout=6 * 3600, log="judge.log")
        tests.check(code == 0, f"chinook judge -signoff passes every bar (record {judgement}/record.tsv)")
    except tests.Failure as error:
        tests.say(f"FAIL recover_full: {error} ({time.time() - clock:.0f} s)")
        return 1
    tests.say(f"PASS recover_full ({time.time() - clock:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
