#!/usr/bin/env python3
# Repair moves in the stock flow settings

import argparse
import glob
import os
import re
import sys

TEST = "stock_settings_repair_moves"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STOCK_SCRIPT = "flow/stock.sh"

# Each of these drops one move from the flow's repair_timing_helper when it is set to 1.
SWITCHES = ("SKIP_BUFFER_REMOVAL", "SKIP_PIN_SWAP", "SKIP_GATE_CLONING", "SKIP_LAST_GASP", "SKIP_VT_SWAP",
            "SKIP_CRIT_VT_SWAP")

# Any value fails, not only 1, because how the helper reads the value is ORFS's and may change.
# A name inside $( ) or ${ } is a reference, and a longer name ending in a switch is another variable.
NAMES = "|".join(SWITCHES)
ASSIGNMENT = re.compile(rf"(?<![\w$])(?<!\$\()(?<!\$\{{)(?P<name>{NAMES})\s*(?::{{1,3}}|[?+!])?=")
DEFINE = re.compile(rf"^\s*(?:(?:override|export|private)\s+)*define\s+(?P<name>{NAMES})(?!\w)")
INCLUDE = re.compile(r"^\s*(?:-include|sinclude|include)\s+(?P<paths>.*)$")


def say(text):
    print(text, flush=True)


def relative(root, path):
    path = os.path.abspath(path)
    inside = os.path.commonpath([root, path]) == root
    return os.path.relpath(path, root) if inside else path


def make_lines(text):
    """Logical lines of a makefile with comments removed, each with the number of its first line."""
    lines = []
    pending, first = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append((first, strip_make_comment(pending + line)))
        pending = ""
    if pending:
        lines.append((first, strip_make_comment(pending)))
    return lines


def strip_make_comment(line):
    for match in re.finditer("#", line):
        before = line[:match.start()]
        if (len(before) - len(before.rstrip("\\"))) % 2 == 0:
            return before
    return line


def strip_shell_comment(line):
    quote = None
    i = 0
    while i < len(line):
        char = line[i]
        if char == "\\" and quote != "'":
            i += 2
            continue
        if quote:
            if char == quote:
                quote = None
        elif char in "'\"":
            quote = char
        elif char == "#" and (i == 0 or line[i - 1].isspace()):
            return line[:i]
        i += 1
    return line


def assignments(line):
    found = [match.group("name") for match in ASSIGNMENT.finditer(line)]
    define = DEFINE.match(line)
    if define:
        found.append(define.group("name"))
    return list(dict.fromkeys(found))


class Settings:
    def __init__(self, root):
        self.root = root
        self.findings = {}
        self.problems = []
        self.files = set()

    def found(self, path, number, name, line, reader):
        key = (relative(self.root, path), number, name)
        self.findings.setdefault(key, (line.strip(), []))[1].append(reader)

    def read(self, path, where):
        try:
            with open(path) as stream:
                return stream.read()
        except (OSError, UnicodeDecodeError) as error:
            reason = getattr(error, "strerror", None) or error
            self.problems.append(f"{where} {relative(self.root, path)} cannot be read ({reason})")
            return None

    def makefile(self, path, block, seen, where):
        """Scan one makefile of a block and every file that it includes."""
        path = os.path.abspath(path)
        if path in seen:
            return
        seen.append(path)
        text = self.read(path, where)
        if text is None:
            return
        self.files.add(path)
        name = relative(self.root, path)
        for number, line in make_lines(text):
            for switch in assignments(line):
                self.found(path, number, switch, line, block)
            include = INCLUDE.match(line)
            if include:
                for target in include.group("paths").split():
                    self.include(target, block, seen, f"{name}:{number}: include")

    def include(self, target, block, seen, where):
        # Resolve from the root, because the flow runs from there.
        if "$" in target:
            self.problems.append(f"{where} {target} cannot be resolved")
            return
        pattern = os.path.join(self.root, target)
        if any(char in target for char in "*?["):
            paths = sorted(glob.glob(pattern))
            if not paths:
                self.problems.append(f"{where} {target} matches no file")
            for path in paths:
                self.makefile(path, block, seen, where)
            return
        self.makefile(pattern, block, seen, where)

    def stock_script(self):
        """Scan the stock run's make command line and its environment."""
        path = os.path.join(self.root, STOCK_SCRIPT)
        text = self.read(path, "stock run:")
        if text is None:
            return
        self.files.add(path)
        for number, line in enumerate(text.splitlines(), 1):
            for switch in assignments(strip_shell_comment(line)):
                self.found(path, number, switch, line, None)


def check_tree(root):
    settings = Settings(root)

    # List the blocks
    configs = sorted(path for path in glob.glob(os.path.join(root, "flow", "*", "config.mk"))
                     if os.path.basename(os.path.dirname(path)) != "common")
    if not configs:
        settings.problems.append(f"no block configuration flow/*/config.mk under {root}")

    # Read each block with its includes
    for config in configs:
        block = os.path.basename(os.path.dirname(config))
        seen = []
        settings.makefile(config, block, seen, f"block {block}:")
        say(f"  block {block}: {', '.join(relative(root, path) for path in seen)}")

    # Read the stock run's command line
    say(f"  make command line: {STOCK_SCRIPT}")
    settings.stock_script()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="tree that holds flow/ (this checkout by default)")
    options = parser.parse_args()
    root = os.path.abspath(options.root)
    say(f"{TEST}: tree {root}")
    say(f"  switches: {' '.join(SWITCHES)}")

    settings = check_tree(root)

    # Report every switch and every file that could not be read
    for (path, number, name), (line, readers) in sorted(settings.findings.items()):
        if readers == [None]:
            where = "on the stock run's command line"
        else:
            where = f"read by {', '.join(dict.fromkeys(readers))}"
        say(f"  FAIL: {path}:{number}: sets {name} ({line}), {where}")
    for problem in settings.problems:
        say(f"  FAIL: {problem}")
    reasons = []
    if settings.findings:
        reasons.append(f"settings that turn off a repair_timing move: {len(settings.findings)}")
    if settings.problems:
        reasons.append(f"inputs missing or unreadable: {len(settings.problems)}")
    if reasons:
        say(f"FAIL {TEST}: {', '.join(reasons)}")
        return 1
    say(f"  ok: no switch is set in {len(settings.files)} files")
    say(f"PASS {TEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
