#!/usr/bin/env python3
# Setup files: includes and settings

import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import Failure, check, read_setup, run, say  # noqa: E402

PREFIX = "chinook: error: "
GUARD_COMMANDS = ("guard", "margin", "threads", "noise", "edits")


class Setups:
    """The committed setup as word lists, and a scratch folder to write variants into."""

    def __init__(self, options, name):
        self.root = options.root
        self.launcher = os.path.join(self.root, "bin", "chinook")
        if not os.access(self.launcher, os.X_OK):
            raise Failure(f"launcher {self.launcher} is missing or not executable")
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        if not os.environ.get("FLOW_HOME"):
            raise Failure("FLOW_HOME is not set")
        if not os.path.isfile(options.setup):
            raise Failure(f"setup {options.setup} is missing")
        self.commands = read_setup(options.setup)
        if not any(words[0] == "root" for words in self.commands):
            raise Failure(f"{options.setup} sets no root, so its paths cannot be moved to a scratch folder")
        self.commands = [words for words in self.commands if words[0] != "root"]
        self.work = os.path.join(options.work, name)
        shutil.rmtree(self.work, ignore_errors=True)
        os.makedirs(self.work)

    def write(self, relative, lines):
        path = os.path.join(self.work, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write("".join(line + "\n" for line in lines))
        return path

    def check(self, setup, log, timeout=600):
        return run([self.launcher, "check", setup], os.path.join(self.work, log), timeout, self.root)


def line_of(words):
    return " ".join("{" + word + "}" if re.search(r"\s", word) or not word else word for word in words)


def split_setup(setups, folder, commands):
    """The same commands in three files: a top file with the root, the design and the database, a part
    with the modes and the ASAP7 lines under parts/, and the guards in parts/more/ that the part includes.

    Every path keeps its root-relative form, so a path in an included file that is taken from its own
    folder names a missing file."""
    top = [words for words in commands if words[0] in ("design", "database")]
    guards = [words for words in commands if words[0] in GUARD_COMMANDS]
    rest = [words for words in commands if words not in top and words not in guards]
    setups.write(f"{folder}/parts/more/guards.tcl", ["# guards and threads"] + [line_of(words) for words in guards])
    setups.write(f"{folder}/parts/block.tcl", ["# modes, corners and Liberty"] + [line_of(words) for words in rest]
                 + ["include more/guards.tcl"])
    return setups.write(f"{folder}/top.tcl", ["# top", f"root {setups.root}"] + [line_of(words) for words in top]
                        + ["", "include parts/block.tcl"])


def full_setup(setups, folder, commands):
    return setups.write(f"{folder}/full.tcl", ["# written out in full", f"root {setups.root}"]
                        + [line_of(words) for words in commands])


def errors(lines):
    return [line[len(PREFIX):] for line in lines if line.startswith(PREFIX)]


def normalized(messages, files):
    """Error messages with any of the given setup files named as SETUP."""
    names = sorted({name for path in files for name in (path, os.path.realpath(path))}, key=len, reverse=True)
    result = []
    for message in messages:
        for name in names:
            message = message.replace(name, "SETUP")
        result.append(message)
    return sorted(result)


def named_error(lines, code, path, items):
    """Exit 2 and a 'chinook: error: FILE: ...' line whose FILE is path and whose text names every item."""
    check(code == 2, "check exits 2")
    found = errors(lines)
    check(found, "an error line 'chinook: error: ...' is printed")
    names = {path, os.path.realpath(path)}
    for message in found:
        parts = message.split(": ", 1)
        rest = parts[1] if len(parts) == 2 else ""
        if parts[0] in names and all(re.search(item, rest) for item in items):
            say(f"  ok: error names {os.path.relpath(path, os.path.dirname(os.path.dirname(path)))} and"
                f" {', '.join(items)} ({PREFIX}{message})")
            return
    raise Failure(f"no error line names {path} as its file and {', '.join(items)}")


# same setup

def dropped_liberty(commands):
    fast = block_tests.corner_with_role(commands, "fast")
    kept = [words for words in commands if not (words[0] == "liberty" and words[1] == "LVT" and words[2] == fast)]
    if len(kept) == len(commands):
        raise Failure(f"the setup has no LVT Liberty at {fast}")
    return kept, fast


def setup_include_same_errors(options):
    setups = Setups(options, "setup_include_same_errors")
    commands, fast = dropped_liberty(setups.commands)
    say(f"both setups drop the LVT Liberty of {fast}, so check stops on the setup before it loads the block")
    full = full_setup(setups, "full", commands)
    top = split_setup(setups, "split", commands)
    parts = [top, os.path.join(setups.work, "split/parts/block.tcl"),
             os.path.join(setups.work, "split/parts/more/guards.tcl")]

    code_full, lines_full = setups.check(full, "check_full.log")
    code_split, lines_split = setups.check(top, "check_split.log")
    check(code_full == 2 and code_split == 2, f"both exit 2 ({code_full} in full, {code_split} with includes)")
    messages_full = normalized(errors(lines_full), [full])
    messages_split = normalized(errors(lines_split), parts)
    for message in messages_full:
        say(f"  full: {message}")
    for message in messages_split:
        say(f"  split: {message}")
    check(any("LVT" in message and fast in message for message in messages_full),
          f"the full setup fails on the LVT Liberty of {fast}")
    check(messages_full == messages_split, "the two setups give the same errors, setup file names aside")


def setup_include_passes_check(options):
    setups = Setups(options, "setup_include_passes_check")
    database = [words[1] for words in setups.commands if words[0] == "database"]
    path = database[0] if database else ""
    if not os.path.isabs(path):
        path = os.path.join(setups.root, path)
    if not os.path.isfile(path):
        raise Failure(f"stock database {path} is missing (flow/stock.sh {block_tests.DESIGN})")
    full = full_setup(setups, "full", setups.commands)
    top = split_setup(setups, "split", setups.commands)
    results = {}
    for label, setup in (("full", full), ("split", top)):
        code, lines = setups.check(setup, f"check_{label}.log", timeout=1800)
        passed = [line for line in lines if re.search(r"passed every check", line)]
        results[label] = (code, errors(lines), passed)
        check(code == 0 and not errors(lines), f"check of the {label} setup exits 0 with no error line")
    check(results["full"][2] == results["split"][2] and results["full"][2],
          f"both report the same pass ({' | '.join(results['split'][2])})")


# errors in included files

LINE_ERRORS = (
    ("unknown command", "frobnicate_setup 1"),
    ("wrong argument count", "guard swap"),
    ("number that does not parse", "threads six"),
)


def setup_include_error_names_file(options):
    setups = Setups(options, "setup_include_error_names_file")
    for number, (kind, bad) in enumerate(LINE_ERRORS, start=1):
        folder = f"case{number}"
        say(f"{kind}: '{bad}' on line 4 of parts/more/guards.tcl, two includes down")
        top = split_setup(setups, folder, setups.commands)
        guards = os.path.join(setups.work, folder, "parts", "more", "guards.tcl")
        with open(guards) as stream:
            lines = stream.read().splitlines()
        if len(lines) < 4:
            raise Failure(f"{guards} has fewer than 4 lines")
        lines.insert(3, bad)
        setups.write(os.path.relpath(guards, setups.work), lines)
        code, output = setups.check(top, f"check_{number}.log")
        named_error(output, code, guards, [r"\bline 4\b"])


def setup_include_repeat_refused(options):
    setups = Setups(options, "setup_include_repeat_refused")

    say("a file that includes itself")
    self_file = setups.write("self/top.tcl", ["# top", f"root {setups.root}", "include top.tcl"])
    code, output = setups.check(self_file, "check_self.log")
    named_error(output, code, self_file, [r"\bline 3\b", re.escape("top.tcl")])

    say("a part two includes down that includes the top file again")
    top = split_setup(setups, "cycle", setups.commands)
    guards = os.path.join(setups.work, "cycle", "parts", "more", "guards.tcl")
    with open(guards) as stream:
        lines = stream.read().splitlines()
    setups.write(os.path.relpath(guards, setups.work), lines + ["include ../../top.tcl"])
    code, output = setups.check(top, "check_cycle.log")
    named_error(output, code, guards, [rf"\bline {len(lines) + 1}\b", re.escape("top.tcl")])


def setup_include_sets_root(options):
    setups = Setups(options, "setup_include_sets_root")

    # Name a database that does not exist, so a root that is let through ends on that error at once
    # instead of loading the block.
    commands = [["database", "build/chinook-no-such-block.odb"] if words[0] == "database" else words
                for words in setups.commands]
    misses = []
    for label, root in (("another folder", os.path.dirname(setups.root)), ("the top file's root", setups.root)):
        folder = label.replace(" ", "_").replace("'", "")
        top = split_setup(setups, folder, commands)
        part = os.path.join(setups.work, folder, "parts", "block.tcl")
        with open(part) as stream:
            lines = stream.read().splitlines()
        say(f"parts/block.tcl sets root to {label} on its line 2")
        setups.write(os.path.relpath(part, setups.work), lines[:1] + [f"root {root}"] + lines[1:])
        code, output = setups.check(top, f"check_{folder}.log")
        found = [message for message in errors(output) if "block.tcl" in message and re.search(r"\broot\b", message)]
        met = code == 2 and found
        say(f"  {'ok' if met else 'FAIL'}: exit {code}, an error line names parts/block.tcl and root"
            f" ({' | '.join(errors(output)) or 'no error line'})")
        if not met:
            misses.append(f"root set to {label} in an included file is not refused")
    if misses:
        raise Failure("; ".join(misses))


# the leakage margin of the 2% rule

def setup_margin_leakage(options):
    setups = Setups(options, "setup_margin_leakage")
    commands, fast = dropped_liberty(setups.commands)

    say(f"margin leakage 4 with the LVT Liberty of {fast} dropped: check must stop on the Liberty alone")
    accepted = full_setup(setups, "accepted", commands + [["margin", "leakage", "4"]])
    code, lines = setups.check(accepted, "check_accepted.log")
    messages = errors(lines)
    for message in messages:
        say(f"  {message}")
    check(code == 2 and messages, f"check exits 2 with an error line (exit {code})")
    check(not any(re.search(r"\bmargin\b", message) for message in messages), "no error names the margin line")
    check(any("LVT" in message and fast in message for message in messages),
          f"an error names the LVT Liberty of {fast}")

    say("margin leakage with a word for its points")
    refused = full_setup(setups, "refused", setups.commands + [["margin", "leakage", "four"]])
    code, lines = setups.check(refused, "check_refused.log")
    named_error(lines, code, refused, [r"\bmargin\b"])


TESTS = {
    "setup_include_same_errors": setup_include_same_errors,
    "setup_include_passes_check": setup_include_passes_check,
    "setup_include_error_names_file": setup_include_error_names_file,
    "setup_include_repeat_refused": setup_include_repeat_refused,
    "setup_include_sets_root": setup_include_sets_root,
    "setup_margin_leakage": setup_margin_leakage,
}


if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
