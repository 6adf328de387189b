#!/usr/bin/env python3
# Stage bookkeeping of the stock flow and the full-size stages

import argparse
import fcntl
import glob
import importlib.util
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from block_common import Failure, check, read_table, run, say  # noqa: E402

THIS = os.path.abspath(__file__)
DESIGN = "scratch"
TIMEOUT = 60

# ORFS targets of each stock stage, in the order that flow/stock.sh runs them
STOCK_STAGES = {
    "synth": ["do-yosys-canonicalize", "do-yosys"],
    "database": ["do-1_synth"],
    "floorplan": ["do-floorplan"],
    "place": ["do-place"],
    "cts": ["do-cts"],
    "route": ["do-route"],
    "finish": ["do-finish"],
    "gds": ["do-gds"],
}
FULL_STAGES = ("start", "swap", "all", "drc", "gatesim", "replay")

# Longest wait for a stage command to begin or a run to end in the lock test, and the time that a
# waiting run is watched to show that it has not begun.
LOCK_WAIT = 15
LOCK_WATCH = 2

# A fake stage command holds this much memory, so that its peak shows in stages.tsv.
BALLAST_MB = 96

FAKE_MAKEFILE = """\
# fake ORFS flow of the stage tests
here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TARGETS := {targets}

.PHONY: $(TARGETS)
$(TARGETS):
\t@$(here)step.sh $@ $(WORK_HOME)
"""

# STAGE_STOP=TARGET:kill kills the whole process group, stock.sh included, after the target has
# written part of its result. TARGET:fail exits 3 at the same point.
FAKE_STEP = """\
#!/usr/bin/env bash
set -eu
target=$1
work=$2
echo "$target" >> "$STAGE_CALLS"
mkdir -p "$work/results"
echo "$target begin" > "$work/results/$target.txt"
case ${STAGE_STOP:-} in
    "$target:kill") kill -KILL 0 ;;
    "$target:fail") exit 3 ;;
esac
echo "$target end" >> "$work/results/$target.txt"
"""

VERSIONS = {"openroad": "fake OpenROAD 1.0", "yosys": "fake Yosys 1.0"}
FAKE_TOOL = """\
#!/bin/sh
cat "$(dirname "$0")/$(basename "$0").version"
"""


def stock_targets(*stages):
    return [target for stage in stages for target in STOCK_STAGES[stage]]


def stages_from(first, stages):
    return list(stages)[list(stages).index(first):]


def stages_to(last, stages):
    return list(stages)[:list(stages).index(last) + 1]


def ran(calls):
    return ", ".join(calls) or "nothing"


def write(path, text, mode=None):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)
    if mode:
        os.chmod(path, mode)


def append(path, text):
    with open(path, "a") as stream:
        stream.write(text)


def git(tree, *arguments):
    result = subprocess.run(["git", "-C", tree] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} in {tree} failed: {result.stderr.strip()}")
    return result.stdout


class Tree:
    """A clone of the checkout, uncommitted files included, in the test's own folder."""

    def __init__(self, options, name):
        self.work = os.path.join(options.work, name)
        shutil.rmtree(self.work, ignore_errors=True)
        os.makedirs(self.work)
        self.path = os.path.join(self.work, "tree")
        self.calls_log = os.path.join(self.work, "calls.log")
        write(self.calls_log, "")
        os.environ["STAGE_CALLS"] = self.calls_log
        self.runs = 0

        # Clone the checkout and lay its uncommitted files over the clone, so the code under test is the
        # checkout's as it stands.
        if shutil.which("git") is None:
            raise Failure("git is not on PATH")
        head = git(options.root, "rev-parse", "HEAD").strip()
        say(f"clone {options.root} at {head[:12]} to {self.path}")
        git(options.root, "clone", "--quiet", "--no-checkout", options.root, self.path)
        git(self.path, "checkout", "--quiet", "--detach", head)
        listed = (git(options.root, "diff", "-z", "--name-only", "HEAD")
                  + git(options.root, "ls-files", "-z", "--others", "--exclude-standard"))
        changed = sorted({relative for relative in listed.split("\0") if relative})
        for relative in changed:
            source, target = os.path.join(options.root, relative), os.path.join(self.path, relative)
            if os.path.isfile(source):
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy2(source, target)
            elif os.path.isfile(target):
                os.remove(target)
        say(f"  uncommitted files laid over the clone: {len(changed)}")

    def file(self, relative):
        return os.path.join(self.path, relative)

    def calls(self):
        with open(self.calls_log) as stream:
            return [line.strip() for line in stream if line.strip()]

    def launch(self, command, stop):
        self.runs += 1
        log = os.path.join(self.work, f"run{self.runs}.log")
        if stop:
            say(f"  STAGE_STOP={stop}")
        return run(["env", f"STAGE_STOP={stop}"] + command, log, TIMEOUT, self.path)


# stock flow

class StockTree(Tree):
    """The clone with a scratch configuration, a fake FLOW_HOME and fake openroad and yosys."""

    def __init__(self, options, name):
        super().__init__(options, name)
        for tool in ("/usr/bin/time", "/usr/bin/env"):
            if not os.access(tool, os.X_OK):
                raise Failure(f"{tool} is missing")

        # Write the fake flow.
        home = os.path.join(self.work, "flow_home")
        targets = " ".join(stock_targets(*STOCK_STAGES))
        write(os.path.join(home, "Makefile"), FAKE_MAKEFILE.format(targets=targets))
        write(os.path.join(home, "step.sh"), FAKE_STEP, 0o755)
        write(os.path.join(home, "scripts", "flow.tcl"), "# fake flow script\n")
        write(os.path.join(home, "scripts", "variables.mk"), "# fake flow settings\n")
        os.environ["FLOW_HOME"] = home

        # Put tools first on PATH that print a version from a file next to them.
        self.tools = os.path.join(self.work, "tools")
        for tool, version in VERSIONS.items():
            write(os.path.join(self.tools, tool), FAKE_TOOL, 0o755)
            self.set_version(tool, version)
        os.environ["PATH"] = self.tools + os.pathsep + os.environ["PATH"]
        os.environ.pop("STOCK_CACHE", None)

        # Write the scratch configuration and its one source outside its folder.
        write(self.file(f"flow/{DESIGN}/config.mk"),
              f"# scratch block of the stage tests\nexport DESIGN_NAME = {DESIGN}\n"
              f"export DESIGN_NICKNAME = {DESIGN}\nexport SDC_FILE = flow/{DESIGN}/func.sdc\n"
              f"export VERILOG_FILES = rtl/{DESIGN}/{DESIGN}.sv\n")
        write(self.file(f"flow/{DESIGN}/func.sdc"),
              "set core_period 500\ncreate_clock -name core_clk -period $core_period [get_ports clk]\n")
        write(self.file(f"flow/{DESIGN}/inputs"), f"# sources of the scratch block\nrtl/{DESIGN}/*.sv\n")
        write(self.file(f"rtl/{DESIGN}/{DESIGN}.sv"),
              f"module {DESIGN} (input logic clk, input logic a, output logic y);\n"
              "  always_ff @(posedge clk) y <= a;\nendmodule\n")
        say(f"scratch configuration flow/{DESIGN} with source rtl/{DESIGN}/{DESIGN}.sv, FLOW_HOME {home}")

    def set_version(self, tool, version):
        write(os.path.join(self.tools, f"{tool}.version"), version + "\n")

    def stock(self, stop=""):
        """Run flow/stock.sh and return its exit code, its key and the targets it ran."""
        before = len(self.calls())
        code, lines = self.launch(["flow/stock.sh", DESIGN, "1"], stop)
        keys = [found.group(1) for line in lines
                for found in [re.match(rf"stock: {DESIGN} key ([0-9a-f]+) in ", line)] if found]
        return code, keys[0] if keys else None, self.calls()[before:]

    def run_folder(self, key):
        return self.file(os.path.join("build", "stock", DESIGN, key))

    def stamped(self, key):
        return [stage for stage in STOCK_STAGES if os.path.isfile(os.path.join(self.run_folder(key), f"stamp.{stage}"))]

    def check_finished(self, code, key, calls, expected, text):
        check(code == 0, f"{text}: stock.sh exits 0 (exit {code})")
        check(calls == expected, f"{text}: ran {ran(expected)} (ran {ran(calls)})")
        check(self.stamped(key) == list(STOCK_STAGES), f"{text}: every stage has its stamp")


def stage_stock_key(options):
    tree = StockTree(options, "stage_stock_key")

    say("first run of the scratch configuration")
    code, first, calls = tree.stock()
    check(first is not None, f"stock.sh prints its key ({first})")
    tree.check_finished(code, first, calls, stock_targets(*STOCK_STAGES), "first run")
    link = tree.file(f"build/stock-{DESIGN}")
    check(os.path.islink(link) and os.path.realpath(link) == os.path.realpath(tree.run_folder(first)),
          f"build/stock-{DESIGN} names build/stock/{DESIGN}/{first}")

    say("every file under flow/ and rtl/ given a date a day later, content unchanged")
    for path in glob.glob(tree.file("flow/**"), recursive=True) + glob.glob(tree.file("rtl/**"), recursive=True):
        if os.path.isfile(path):
            moved = os.stat(path).st_mtime + 86400
            os.utime(path, (moved, moved))
    code, key, calls = tree.stock()
    check(code == 0 and key == first, f"same key {first} (exit {code}, key {key})")
    check(calls == [], f"no stage is redone (ran {ran(calls)})")

    say("a source of another block, which the input list does not name, given new content")
    others = sorted(path for path in glob.glob(tree.file("rtl/**/*.sv"), recursive=True)
                    if not path.startswith(tree.file(f"rtl/{DESIGN}/")))
    if not others:
        raise Failure("the checkout has no source of another block under rtl/")
    append(others[0], "// changed by the stage tests\n")
    code, key, calls = tree.stock()
    check(code == 0 and key == first, f"{os.path.relpath(others[0], tree.path)} leaves the key at {first} (key {key})")
    check(calls == [], f"no stage is redone (ran {ran(calls)})")

    # inputs given new content, then their own content again
    seen = {first}
    for label, relative in (("the configuration's own config.mk", f"flow/{DESIGN}/config.mk"),
                            ("the source that the input list names", f"rtl/{DESIGN}/{DESIGN}.sv")):
        path = tree.file(relative)
        with open(path) as stream:
            original = stream.read()
        say(f"{label} ({relative}) given one more comment line")
        append(path, ("// " if path.endswith(".sv") else "# ") + "changed by the stage tests\n")
        code, key, calls = tree.stock()
        check(key is not None and key not in seen, f"a new key ({key})")
        seen.add(key)
        tree.check_finished(code, key, calls, stock_targets(*STOCK_STAGES), "new key")
        check(os.path.realpath(link) == os.path.realpath(tree.run_folder(key)), f"build/stock-{DESIGN} names {key}")

        say(f"{relative} given its own content back")
        write(path, original)
        code, key, calls = tree.stock()
        check(code == 0 and key == first, f"the first key {first} again (key {key})")
        check(calls == [], f"no stage is redone (ran {ran(calls)})")

    for tool, version in VERSIONS.items():
        say(f"{tool} reports another version")
        tree.set_version(tool, version.replace("1.0", "2.0"))
        code, key, calls = tree.stock()
        check(key is not None and key not in seen, f"a new key ({key})")
        seen.add(key)
        tree.check_finished(code, key, calls, stock_targets(*STOCK_STAGES), "new key")
        tree.set_version(tool, version)
        code, key, calls = tree.stock()
        check(code == 0 and key == first and calls == [], f"the old version gives the first key back (key {key})")

    say(f"flow/{DESIGN}/inputs removed")
    os.remove(tree.file(f"flow/{DESIGN}/inputs"))
    code, key, calls = tree.stock()
    check(code == 2, f"stock.sh exits 2 (exit {code})")
    check(calls == [], f"no stage runs (ran {ran(calls)})")


def stage_stock_resume(options):
    tree = StockTree(options, "stage_stock_resume")

    say("a run killed with SIGKILL in place, after place has written part of its result")
    code, key, calls = tree.stock("do-place:kill")
    check(code == -signal.SIGKILL, f"stock.sh dies of SIGKILL (exit {code})")
    check(calls == stock_targets(*stages_to("place", STOCK_STAGES)), f"ran synth to place ({ran(calls)})")
    check(tree.stamped(key) == ["synth", "database", "floorplan"],
          f"stamps of synth, database and floorplan only ({', '.join(tree.stamped(key)) or 'none'})")

    say("the next run resumes at place")
    code, again, calls = tree.stock()
    check(again == key, f"same key {key} (key {again})")
    tree.check_finished(code, key, calls, stock_targets(*stages_from("place", STOCK_STAGES)), "resumed run")
    with open(os.path.join(tree.run_folder(key), "results", "do-place.txt")) as stream:
        result = stream.read()
    check(result == "do-place begin\ndo-place end\n", "place's result is whole")

    say("a run of the finished configuration")
    code, again, calls = tree.stock()
    check(code == 0 and again == key, f"exit 0 with key {key} (exit {code}, key {again})")
    check(calls == [], f"no stage is redone (ran {ran(calls)})")

    say("a new key, and route fails after writing part of its result")
    append(tree.file(f"flow/{DESIGN}/config.mk"), "# changed by the stage tests\n")
    code, failed, calls = tree.stock("do-route:fail")
    check(failed is not None and failed != key, f"a new key ({failed})")
    check(code > 0, f"stock.sh exits non-zero (exit {code})")
    check(calls == stock_targets(*stages_to("route", STOCK_STAGES)), f"ran synth to route ({ran(calls)})")
    check(tree.stamped(failed) == ["synth", "database", "floorplan", "place", "cts"],
          f"stamps of synth to cts only ({', '.join(tree.stamped(failed))})")

    say("the next run redoes route")
    code, again, calls = tree.stock()
    check(again == failed, f"same key {failed} (key {again})")
    tree.check_finished(code, failed, calls, stock_targets(*stages_from("route", STOCK_STAGES)), "resumed run")


def stage_stock_void(options):
    tree = StockTree(options, "stage_stock_void")

    say("a finished run")
    code, key, calls = tree.stock()
    tree.check_finished(code, key, calls, stock_targets(*STOCK_STAGES), "first run")
    folder = tree.run_folder(key)

    say("place's stamp removed, so place is redone")
    os.remove(os.path.join(folder, "stamp.place"))
    code, again, calls = tree.stock()
    check(again == key, f"same key {key} (key {again})")
    tree.check_finished(code, key, calls, stock_targets(*stages_from("place", STOCK_STAGES)),
                        "place and every later stage")

    say("floorplan's stamp removed, and its redo killed with SIGKILL midway")
    os.remove(os.path.join(folder, "stamp.floorplan"))
    code, again, calls = tree.stock("do-floorplan:kill")
    check(code == -signal.SIGKILL, f"stock.sh dies of SIGKILL (exit {code})")
    check(calls == ["do-floorplan"], f"ran floorplan alone ({ran(calls)})")
    check(tree.stamped(key) == ["synth", "database"],
          f"the stamps of place to gds are void ({', '.join(tree.stamped(key))} left)")

    say("the next run")
    code, again, calls = tree.stock()
    tree.check_finished(code, key, calls, stock_targets(*stages_from("floorplan", STOCK_STAGES)),
                        "floorplan and every later stage")


# full-size stages

class FullTree(Tree):
    """The clone with a scratch block of its own setup and a stock run link."""

    def __init__(self, options, name):
        super().__init__(options, name)
        if not os.access("/usr/bin/time", os.X_OK):
            raise Failure("/usr/bin/time is missing")
        self.setup = f"tests/cases/{DESIGN}/setup.tcl"
        write(self.file(self.setup), f"# scratch block of the stage tests\ndesign {DESIGN}\n")
        git(self.path, "add", self.setup)
        self.folder = self.file(os.path.join("build", "full", DESIGN))
        self.link_stock("0123456789abcdef")

    def link_stock(self, key, design=DESIGN):
        folder = self.file(os.path.join("build", "stock", design, key))
        os.makedirs(folder, exist_ok=True)
        link = self.file(f"build/stock-{design}")
        if os.path.islink(link):
            os.remove(link)
        os.symlink(folder, link)
        say(f"build/stock-{design} names stock run {key}")

    def full(self, stop="", commands=1):
        """Run every full-size stage after stock through Block, and return the exit code and the commands run."""
        before = len(self.calls())
        code, _ = self.launch([sys.executable, THIS, "drive", self.path, DESIGN, str(commands)] + list(FULL_STAGES),
                               stop)
        return code, self.calls()[before:]

    def final(self, stage):
        return os.path.isdir(os.path.join(self.folder, stage))

    def key(self, stage):
        path = os.path.join(self.folder, stage, "key.txt")
        if not os.path.isfile(path):
            return None
        with open(path) as stream:
            return stream.read().strip() or None

    def keys(self):
        return {stage: self.key(stage) for stage in FULL_STAGES}


def full_calls(stages, commands=1):
    return [f"{stage} {number}" for stage in stages for number in range(1, commands + 1)]


def check_done(tree, code, calls, stages, text):
    check(code == 0, f"{text}: exit 0 (exit {code})")
    check(calls == full_calls(stages), f"{text}: ran {ran(full_calls(stages))} (ran {ran(calls)})")
    missing = [stage for stage in FULL_STAGES if tree.key(stage) is None]
    check(not missing, f"{text}: every stage has a final folder with its key ({', '.join(missing) or 'none'} missing)")


def stage_full_resume(options):
    tree = FullTree(options, "stage_full_resume")

    say("a run killed with SIGKILL in swap, after its command has written part of its result")
    code, calls = tree.full("swap:1:kill")
    check(code == -signal.SIGKILL, f"the run dies of SIGKILL (exit {code})")
    check(calls == full_calls(["start", "swap"]), f"ran start and swap ({ran(calls)})")
    check(tree.key("start") is not None, "start has its final folder and key")
    left = [stage for stage in FULL_STAGES[1:] if tree.final(stage)]
    check(not left, f"swap and every later stage have no final folder ({', '.join(left) or 'none'})")
    check(os.path.isdir(os.path.join(tree.folder, "swap.partial")), "swap's part result is in swap.partial")
    start = tree.key("start")

    say("the next run resumes at swap")
    code, calls = tree.full()
    check_done(tree, code, calls, FULL_STAGES[1:], "resumed run")
    check(tree.key("start") == start, "start keeps its key")
    swap = os.path.join(tree.folder, "swap")
    check(not os.path.exists(os.path.join(swap, "killed.txt")), "nothing of the killed command is in swap")
    with open(os.path.join(swap, "result1.txt")) as stream:
        check(stream.read() == "swap 1 begin\nswap 1 end\n", "swap's result is whole")

    say("stages.tsv")
    rows = read_table(os.path.join(tree.folder, "stages.tsv"))
    for stage in FULL_STAGES:
        passed = [row for row in rows if row.get("stage") == stage and row.get("verdict") == "pass"]
        check(len(passed) == 1, f"{stage}: one passing row ({len(passed)})")
        seconds, peak = passed[0].get("seconds", ""), passed[0].get("peak_mb", "")
        check(re.fullmatch(r"[0-9.]+", seconds) and re.fullmatch(r"[0-9]+", peak) and int(peak) >= BALLAST_MB,
              f"{stage}: {seconds} s and a peak of {peak} MB, at least the {BALLAST_MB} MB that its command held")

    say("a run with every stage done")
    keys = tree.keys()
    code, calls = tree.full()
    check(code == 0, f"exit 0 (exit {code})")
    check(calls == [], f"no stage is redone (ran {ran(calls)})")
    check(tree.keys() == keys, "every stage keeps its key")


def stage_full_key(options):
    tree = FullTree(options, "stage_full_key")

    say("a finished run")
    code, calls = tree.full()
    check_done(tree, code, calls, FULL_STAGES, "first run")
    first = tree.keys()

    say(f"{tree.setup} and scripts/full_block.py given a date a day later, content unchanged")
    for relative in (tree.setup, "scripts/full_block.py"):
        moved = os.stat(tree.file(relative)).st_mtime + 86400
        os.utime(tree.file(relative), (moved, moved))
    code, calls = tree.full()
    check(code == 0 and calls == [], f"no stage is redone (exit {code}, ran {ran(calls)})")
    check(tree.keys() == first, "every stage keeps its key")

    say(f"{tree.setup} given one more line, and the run killed with SIGKILL in all")
    append(tree.file(tree.setup), "# changed by the stage tests\n")
    code, calls = tree.full("all:1:kill")
    check(calls == full_calls(["start", "swap", "all"]), f"start and swap are redone and all is begun ({ran(calls)})")
    check(code == -signal.SIGKILL, f"the run dies of SIGKILL (exit {code})")
    check(all(tree.key(stage) not in (None, first[stage]) for stage in ("start", "swap")),
          "start and swap hold new keys")

    say("the next run")
    code, calls = tree.full()
    check_done(tree, code, calls, FULL_STAGES[2:], "all and every later stage redone")
    second = tree.keys()
    check(all(second[stage] != first[stage] for stage in FULL_STAGES), "every stage holds a new key")

    say("another stock run key")
    tree.link_stock("fedcba9876543210")
    code, calls = tree.full()
    check_done(tree, code, calls, FULL_STAGES, "every stage redone")
    third = tree.keys()
    check(all(third[stage] != second[stage] for stage in FULL_STAGES), "every stage holds a new key")

    say("tests/cases/asap7.tcl, a file of the tool, given one more comment line")
    append(tree.file("tests/cases/asap7.tcl"), "# changed by the stage tests\n")
    code, calls = tree.full()
    check_done(tree, code, calls, FULL_STAGES, "every stage redone")
    check(all(tree.key(stage) != third[stage] for stage in FULL_STAGES), "every stage holds a new key")


def stage_full_failure(options):
    tree = FullTree(options, "stage_full_failure")

    say("stages of two commands each, and the second command of swap exits 3")
    code, calls = tree.full("swap:2:fail", commands=2)
    check(code > 0, f"the run exits non-zero (exit {code})")
    check(calls == full_calls(["start", "swap"], 2), f"ran start and swap ({ran(calls)})")
    check(tree.key("start") is not None, "start has its final folder and key")
    left = [stage for stage in FULL_STAGES[1:] if tree.final(stage)]
    check(not left, f"swap and every later stage have no final folder ({', '.join(left) or 'none'})")
    rows = read_table(os.path.join(tree.folder, "stages.tsv"))
    check(not [row for row in rows if row.get("stage") == "swap" and row.get("verdict") == "pass"],
          "stages.tsv has no passing row of swap")

    say("the next run without the fault")
    code, calls = tree.full(commands=2)
    check(code == 0, f"exit 0 (exit {code})")
    check(calls == full_calls(FULL_STAGES[1:], 2), f"ran swap to replay ({ran(calls)})")
    missing = [stage for stage in FULL_STAGES if tree.key(stage) is None]
    check(not missing, f"every stage has a final folder with its key ({', '.join(missing) or 'none'} missing)")


class Driver:
    """A run of chosen stages of one block through Block, started in the background."""

    def __init__(self, tree, design, stages, hold=None):
        self.name = f"{design} {' '.join(stages)}"
        self.log = os.path.join(tree.work, f"{design}-{'-'.join(stages)}.log")
        environment = dict(os.environ)
        if hold:
            environment["STAGE_HOLD"] = hold
        command = [sys.executable, THIS, "drive", tree.path, design, "1"] + list(stages)
        say(f"start: {' '.join(command)}{f' (held until {os.path.basename(hold)} exists)' if hold else ''}")
        with open(self.log, "w") as stream:
            self.process = subprocess.Popen(command, cwd=tree.path, stdout=stream, stderr=subprocess.STDOUT,
                                            env=environment, start_new_session=True)
        self.pid = self.process.pid
        self.shown = False

    def output(self):
        with open(self.log) as stream:
            return stream.read()

    def running(self):
        return self.process.poll() is None

    def wait(self, seconds=LOCK_WAIT):
        """Exit code, or None if the run has not ended within the time given."""
        try:
            code = self.process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
        self.show()
        return code

    def show(self):
        for line in self.output().splitlines():
            say(f"  | {self.name}: {line}")
        self.shown = True

    def kill(self):
        try:
            os.killpg(self.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        self.process.wait()
        self.show()


def until(condition, seconds=LOCK_WAIT):
    deadline = time.monotonic() + seconds
    while not condition():
        if time.monotonic() > deadline:
            return False
        time.sleep(0.05)
    return True


def stage_full_heavy_lock(options):
    tree = FullTree(options, "stage_full_heavy_lock")
    for design in ("vecunit", "vecunit9", "lsu"):
        tree.link_stock("0123456789abcdef", design)
    lock = tree.file("build/full/heavy.lock")
    events = os.path.join(tree.work, "events.log")
    write(events, "")
    os.environ["STAGE_EVENTS"] = events
    gates = [os.path.join(tree.work, f"gate{number}") for number in (1, 2)]
    drivers = []

    def happened():
        with open(events) as stream:
            return [line.strip() for line in stream if line.strip()]

    def lock_text():
        if not os.path.isfile(lock):
            raise Failure("build/full/heavy.lock does not exist")
        with open(lock) as stream:
            return stream.read()

    # Try both kinds of lock, because flock and fcntl record locks do not see each other.
    def locked():
        with open(lock, "r+") as stream:
            for method in (fcntl.flock, fcntl.lockf):
                try:
                    method(stream, fcntl.LOCK_EX | fcntl.LOCK_NB)
                except OSError:
                    return True
                method(stream, fcntl.LOCK_UN)
        return False

    def check_holder(driver, design, stage):
        text = lock_text()
        named = all(re.search(rf"\b{word}\b", text) for word in (design, stage, str(driver.pid)))
        check(named, f"heavy.lock names {design}, {stage} and pid {driver.pid} ({text.strip() or 'empty'})")
        check(locked(), "heavy.lock is locked against this process")

    def check_free():
        text = lock_text()
        check(text == "", f"heavy.lock is empty ({len(text)} bytes)")
        check(not locked(), "heavy.lock is not locked")

    def start(*arguments, **keywords):
        drivers.append(Driver(tree, *arguments, **keywords))
        return drivers[-1]

    try:
        say("vecunit all begins its command and is held there")
        holder = start("vecunit", ["all"], hold=gates[0])
        check(until(lambda: "vecunit all 1 begin" in happened()), "vecunit all has begun its command")

        say("every stage of lsu while vecunit all holds the lock")
        other = start("lsu", FULL_STAGES)
        code = other.wait()
        check(code == 0, f"lsu runs start to replay and exits 0 within {LOCK_WAIT} s (exit {code})")
        check("waits" not in other.output(), "lsu prints no wait")
        check(holder.running() and "vecunit all 1 end" not in happened(), "vecunit all still holds the lock")

        say("vecunit drc while vecunit all holds the lock")
        other = start("vecunit", ["drc"])
        code = other.wait()
        check(code == 0, f"vecunit drc runs and exits 0 within {LOCK_WAIT} s (exit {code})")
        check("waits" not in other.output(), "vecunit drc prints no wait")
        check(holder.running(), "vecunit all still holds the lock")

        say("vecunit9 swap while vecunit all holds the lock")
        waiter = start("vecunit9", ["swap"])
        message = f"full_block: vecunit9 swap waits for vecunit all (pid {holder.pid})"
        check(until(lambda: message in waiter.output()), f"vecunit9 prints '{message}'")
        time.sleep(LOCK_WATCH)
        check(waiter.running() and "vecunit9 swap 1 begin" not in happened(),
              f"vecunit9 swap has not begun its command {LOCK_WATCH} s later")
        check_holder(holder, "vecunit", "all")

        say("vecunit all released from its command")
        write(gates[0], "")
        code = holder.wait()
        check(code == 0, f"vecunit all exits 0 (exit {code})")
        code = waiter.wait()
        check(code == 0, f"vecunit9 swap runs and exits 0 (exit {code})")
        order = happened()
        check({"vecunit all 1 end", "vecunit9 swap 1 begin"} <= set(order)
              and order.index("vecunit9 swap 1 begin") > order.index("vecunit all 1 end"),
              "vecunit9 swap began its command after vecunit all ended its own")
        check(os.path.isfile(tree.file("build/full/vecunit/all/key.txt"))
              and os.path.isfile(tree.file("build/full/vecunit9/swap/key.txt")),
              "vecunit all and vecunit9 swap have their final folders")
        check_free()

        say("vecunit replay holds the lock and vecunit9 all waits for it")
        holder = start("vecunit", ["replay"], hold=gates[1])
        check(until(lambda: "vecunit replay 1 begin" in happened()), "vecunit replay has begun its command")
        check_holder(holder, "vecunit", "replay")
        waiter = start("vecunit9", ["all"])
        message = f"full_block: vecunit9 all waits for vecunit replay (pid {holder.pid})"
        check(until(lambda: message in waiter.output()), f"vecunit9 prints '{message}'")
        time.sleep(LOCK_WATCH)
        check(waiter.running() and "vecunit9 all 1 begin" not in happened(),
              f"vecunit9 all has not begun its command {LOCK_WATCH} s later")

        say("vecunit replay killed with SIGKILL, its command included")
        holder.kill()
        check(holder.process.returncode == -signal.SIGKILL, f"vecunit replay dies of SIGKILL "
              f"(exit {holder.process.returncode})")
        code = waiter.wait()
        check(code == 0, f"vecunit9 all runs and exits 0 within {LOCK_WAIT} s (exit {code})")
        order = happened()
        check("vecunit9 all 1 begin" in order and "vecunit replay 1 end" not in order,
              "vecunit9 all ran its command and vecunit replay never ended its own")
        check_free()
    finally:
        for driver in drivers:
            if driver.running():
                say(f"stop: {driver.name} (pid {driver.pid})")
                driver.kill()
            elif not driver.shown:
                driver.show()
        for gate in gates:
            write(gate, "")
        os.environ.pop("STAGE_EVENTS", None)


# driver and stage command of the full-size tests, each in a process of its own

def drive(tree, design, commands, stages):
    spec = importlib.util.spec_from_file_location("full_block", os.path.join(tree, "scripts", "full_block.py"))
    full_block = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(full_block)
    block = full_block.Block(design, 1)
    for stage in stages:
        block.run(stage, lambda out, stage=stage: [[sys.executable, THIS, "step", design, stage, str(number), out]
                                                   for number in range(1, commands + 1)])
    return 0


# STAGE_EVENTS names a log that every command of every run appends its begin and end to, in the
# order they happen. A command waits after its begin until the file that STAGE_HOLD names exists.
def step(design, stage, number, out):
    append(os.environ["STAGE_CALLS"], f"{stage} {number}\n")
    events = os.environ.get("STAGE_EVENTS")
    if events:
        append(events, f"{design} {stage} {number} begin\n")
    hold = os.environ.get("STAGE_HOLD")
    if hold:
        deadline = time.monotonic() + TIMEOUT
        while not os.path.exists(hold):
            if time.monotonic() > deadline:
                return 4
            time.sleep(0.05)
    ballast = b"\1" * (BALLAST_MB << 20)
    result = os.path.join(out, f"result{number}.txt")
    write(result, f"{stage} {number} begin\n")
    stop = os.environ.get("STAGE_STOP", "")
    if stop == f"{stage}:{number}:kill":
        write(os.path.join(out, "killed.txt"), "")
        os.killpg(os.getpgrp(), signal.SIGKILL)
    if stop == f"{stage}:{number}:fail":
        return 3
    append(result, f"{stage} {number} end\n")
    del ballast
    if events:
        append(events, f"{design} {stage} {number} end\n")
    return 0


TESTS = {
    "stage_stock_key": stage_stock_key,
    "stage_stock_resume": stage_stock_resume,
    "stage_stock_void": stage_stock_void,
    "stage_full_resume": stage_full_resume,
    "stage_full_key": stage_full_key,
    "stage_full_failure": stage_full_failure,
    "stage_full_heavy_lock": stage_full_heavy_lock,
}


def main():
    if sys.argv[1:2] == ["drive"]:
        return drive(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5:])
    if sys.argv[1:2] == ["step"]:
        return step(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    options.root = os.path.abspath(options.root)
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    say(f"{options.test}: checkout {options.root}")
    try:
        TESTS[options.test](options)
    except Failure as failure:
        say(f"FAIL {options.test}: {failure}")
        return 1
    say(f"PASS {options.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
