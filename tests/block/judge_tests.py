#!/usr/bin/env python3
# Release judgement of bin/chinook on the reduced vector unit

import gzip
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_common import (FILE_ARGUMENTS, Block, Failure, absolute, check, corner_with_role, read_setup,  # noqa: E402
                          read_table, run, say, sha256, write_setup)
from block_tests import (DESIGN, JUDGEMENT_FIGURES, RUN_OUTPUTS, macro_cells, record_noise,  # noqa: E402
                         violations_agree)

CONFIG = os.path.join("signoff", f"{DESIGN}.toml")

# Signoff and OpenSTA run with the setup's threads, so each judging setup carries the PROCESSORS that
# tests/CMakeLists.txt gives its test. The start's judgement takes two, so that it leaves room beside
# the end-to-end run for the check test's run.
START_JOBS = 2
RESULT_JOBS = 4
JUDGE_TIMEOUT = 3600

RECORD_FORMAT = "#chinook record 1 run time=ps cap=fF length=um power=pW res=ohm"
START_FORMAT = "#chinook record 1 start time=ps cap=fF length=um power=pW res=ohm"
PINS_FORMAT = "#chinook record 1 pins time=ps cap=fF length=um power=pW res=ohm"
RECORD_COLUMNS = ["item", "scene", "start", "result", "limit", "verdict"]
START_COLUMNS = ["item", "value"]
SCENE_ITEMS = ("wns", "tns", "signoff_wns", "setup_slack", "hold_slack", "hold_violations", "slew_violations",
               "cap_violations")
SETUP_ITEMS = ("wns", "tns", "signoff_wns")
SIGNOFF_ITEMS = ("signoff_placement", "signoff_routing", "signoff_frozen")
STRUCTURAL_ITEMS = ("structural_attempts", "structural_prechecked", "structural_reverted", "structural_route_blocked",
                    "structural_batch_dropped", "structural_removed_hold", "structural_removed_other",
                    "structural_downsized")
VIOLATION_CHECKS = {"hold_violations": ("hold", "removal"), "slew_violations": ("slew",),
                    "cap_violations": ("cap",)}
BAR_WORDING = {"wns": "setup WNS by OpenSTA", "tns": "setup TNS by OpenSTA", "signoff_wns": "setup WNS by signoff"}
OTHER_BAR_WORDS = {"hold_violations": "hold", "slew_violations": "slew", "cap_violations": "cap",
                   "leakage": "leakage", "cell_area": "area", "signoff_placement": "placement",
                   "signoff_routing": "routing", "signoff_frozen": "frozen"}

# The judgement passes a figure within 0.001 ps of its limit, because signoff gives slacks in ns with
# six decimals, so this is the resolution of every timing figure compared here.
SLACK_TOLERANCE = 0.001
# The record writes four decimals, so a limit derived from a rounded start can be off by a few in the
# last place.
ROUNDING = 0.0002
# Both judgements sum signoff's instance table of the same database. 1 pW is 3e-8 of the start's
# leakage and far below anything that a bar can resolve.
LEAKAGE_TOLERANCE = 1.0
AREA_TOLERANCE = 0.001

SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG|ASYNC)")
PATH_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((VIOLATED|MET)\)")


# setups and folders

def fixture_folder(options, test):
    return os.path.join(options.work, test, "release")


def judge_setup(block, source, name, jobs, database=None):
    """A copy of a setup with the given threads, and another database where one is given."""
    commands = []
    for words in read_setup(source):
        if words[0] == "threads":
            continue
        if words[0] == "database" and database:
            words = ["database", database]
        commands.append(words)
    commands.append(["threads", str(jobs)])
    path = os.path.join(block.work, name)
    write_setup(path, commands, os.path.dirname(os.path.abspath(source)))
    say(f"setup variant {path}")
    return path


def start_block(block):
    """A block folder that holds the stock start as DESIGN.odb."""
    folder = os.path.join(block.work, "start_block")
    os.makedirs(folder, exist_ok=True)
    os.symlink(block.database, os.path.join(folder, f"{DESIGN}.odb"))
    return folder


def judge(block, setup, block_folder, out, *extra, config=CONFIG, log="judge.log"):
    return block.chinook("judge", setup, "-block", block_folder, "-out", out, "-signoff", config, *extra,
                         timeout=JUDGE_TIMEOUT, log=log)


def stale_judgement(out):
    """A passing record, violations table and start record of an earlier judgement in out."""
    os.makedirs(out, exist_ok=True)
    files = {"record.tsv": [RECORD_FORMAT, RECORD_COLUMNS,
                            ["wns", "func_SS", "-56.3848", "-55.7396", "-56.386", "pass"]],
             "violations.tsv": [PINS_FORMAT, ["scene", "pin", "check", "start", "result", "verdict"]],
             "start.tsv": [START_FORMAT, START_COLUMNS, ["signoff", os.path.abspath(CONFIG)]]}
    for name, lines in files.items():
        with open(os.path.join(out, name), "w") as stream:
            stream.write(lines[0] + "\n" + "".join("\t".join(fields) + "\n" for fields in lines[1:]))
    say(f"stale record, violations table and start record written to {out}")


def no_record_left(out):
    found = [name for name in ("record.tsv", "violations.tsv", "start.tsv") if os.path.exists(os.path.join(out, name))]
    check(not found, f"no record, violations table or start record under {out} ({' '.join(found) or 'none'})")


def expect_judge_error(lines, code, file_part, items):
    """Exit 2 and a 'chinook: error: FILE: ITEM: reason' line whose file holds file_part and whose text, with
    every path taken out, names each item."""
    check(code == 2, f"judge exits 2 (exit {code})")
    for line in lines:
        if not line.startswith("chinook: error: "):
            continue
        parts = line[len("chinook: error: "):].split(": ", 1)
        if len(parts) < 2 or (file_part not in parts[0] and
                              os.path.realpath(parts[0]) != os.path.realpath(file_part)):
            continue
        text = " ".join(word for word in parts[1].split() if "/" not in word)
        if all(item in text for item in items):
            say(f"  ok: error names {file_part} and {' '.join(items) or 'no item'} ({line})")
            return
    raise Failure(f"no error line names {file_part} and {' '.join(items)}")


# one cell on the worst setup path, moved down a flavor

def worst_path(block, database, spef, mode, corner):
    """Instances on the worst setup path of one scene, each as (delay, instance, master), and its slack."""
    liberty = []
    for words in block.commands:
        if (words[0] == "liberty" and words[2] == corner) or (words[0] == "macro_liberty" and words[1] == corner):
            liberty += [os.path.expandvars(absolute(word, block.base)) for word in words[FILE_ARGUMENTS[words[0]]:]]
    sdc = next(words[2:] for words in block.commands if words[0] == "mode" and words[1] == mode)
    script = os.path.join(block.work, f"worst_path_{mode}_{corner}.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{database}}}\n")
        for path in liberty:
            stream.write(f"read_liberty {{{path}}}\n")
        stream.write(f"read_spef {{{spef}}}\n")
        # The SDC sets its port budgets from the built tree only when told that the tree exists.
        stream.write("set ::clock_tree_built 1\n")
        for path in sdc:
            stream.write(f"read_sdc {{{os.path.expandvars(absolute(path, block.base))}}}\n")
        stream.write("set_propagated_clock [all_clocks]\n")
        stream.write("report_checks -path_delay max -group_path_count 1 -format full -digits 4\n")
    code, lines = run(["openroad", "-no_splash", "-no_init", "-exit", script],
                      os.path.join(block.work, f"worst_path_{mode}_{corner}.log"), 1800, block.base, quiet=True)
    check(code == 0, f"OpenSTA reports the worst paths of {mode}_{corner}")

    # one path for each group; keep the worst
    paths, rows = [], []
    for line in lines:
        match = PATH_ROW.match(line)
        if match:
            rows.append((float(match.group(1)), match.group(2).replace("\\", ""), match.group(4)))
            continue
        match = SLACK_ROW.match(line)
        if match:
            paths.append((float(match.group(1)), rows))
            rows = []
    check(paths, f"{len(paths)} path groups reported in {mode}_{corner}")
    slack, rows = min(paths, key=lambda path: path[0])
    return rows, slack


def slow_copy(block, database, folder, mode, corner, spef):
    """A copy of a database with the slowest SLVT or LVT gate of a scene's worst path moved to RVT.

    Returns the copy, its sha256, the instance and both masters."""
    rows, slack = worst_path(block, database, spef, mode, corner)
    check(slack < 0, f"the worst path of {mode}_{corner} fails ({slack:.4f} ps)")
    candidates = [(delay, name, master) for delay, name, master in rows
                  if re.search(r"_SL?$", master) and not SEQUENTIAL.match(master)]
    check(candidates, f"the worst path of {mode}_{corner} has an SLVT or LVT gate")
    delay, name, master = max(candidates)
    slower = re.sub(r"_SL?$", "_R", master)
    say(f"  {name} ({master}, {delay:.2f} ps on the path) goes to {slower}")

    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, f"{DESIGN}.odb")
    script = os.path.join(block.work, "slow_copy.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_db {{{database}}}
set inst [[ord::get_db_block] findInst {{{name}}}]
set master [[ord::get_db] findMaster {slower}]
if {{$inst eq "NULL" || $master eq "NULL"}} {{
    error "no instance {name} or master {slower}"
}}
$inst swapMaster $master
write_db {{{copy}}}
""")
    code, _ = run(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(block.work, "slow_copy.log"),
                  600, block.work)
    check(code == 0 and os.path.isfile(copy), f"copy with {name} in {slower} written to {copy}")
    return copy, sha256(copy), name, master, slower


# record checks written from "Data formats", "Release record" and "Pin lists"

def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{what} is {text}, no number")


def record_rows(path, format_line, columns, kind):
    """Rows of a record file whose format line and columns are those of its kind."""
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    name = os.path.basename(path)
    with open(path) as stream:
        check(stream.readline().rstrip("\n") == format_line, f"{name} has the {kind}'s format line")
    rows = read_table(path)
    check(rows and list(rows[0]) == columns, f"{name} has the {kind}'s columns {' '.join(columns)}")
    return rows


def read_record(out):
    return record_rows(os.path.join(out, "record.tsv"), RECORD_FORMAT, RECORD_COLUMNS, "run record")


def scenes_of(commands):
    modes = [words[1] for words in commands if words[0] == "mode"]
    corners = [words[1] for words in commands if words[0] == "corner"]
    return [f"{mode}_{corner}" for mode in modes for corner in corners]


def flavors_of(commands):
    return next(words[1:] for words in commands if words[0] == "flavors")


def check_layout(rows, commands, structural, steps):
    """Rows in the order of the release record: eight for each scene, then leakage, area and signoff, then
    the run's structural rows where given, then the steps. Returns the rows by item and scene."""
    scenes = scenes_of(commands)
    typical = corner_with_role(commands, "typical")
    keys = [(row["item"], row["scene"]) for row in rows]
    check(len(set(keys)) == len(keys), f"{len(keys)} rows, no item and scene twice")

    position = 0
    for scene in scenes:
        group = keys[position:position + len(SCENE_ITEMS)]
        check(set(group) == {(item, scene) for item in SCENE_ITEMS},
              f"{scene}: its eight scene rows follow in the setup's order of modes and corners")
        position += len(SCENE_ITEMS)

    tail = [("leakage", typical)] + [(f"leakage_{flavor}", typical) for flavor in flavors_of(commands)]
    tail += [("cell_area", "-")] + [(item, "-") for item in SIGNOFF_ITEMS]
    group = keys[position:position + len(tail)]
    check(set(group) == set(tail), "leakage, leakage by flavor, area and signoff rows follow: "
          + ", ".join(item for item, _ in tail))
    position += len(tail)

    if structural:
        group = [item for item, _ in keys[position:position + len(STRUCTURAL_ITEMS)]]
        check(set(group) == set(STRUCTURAL_ITEMS), "the eight structural rows follow")
        position += len(STRUCTURAL_ITEMS)

    expected = {f"step_{kind}_{step}" for step in steps for kind in ("seconds", "peak_mb")}
    rest = [item for item, _ in keys[position:]]
    check(set(rest) == expected and len(rest) == len(expected),
          f"the record ends with the steps {', '.join(steps)} and nothing else ({' '.join(rest)})")
    for row in rows[position:]:
        check(number(row["result"], row["item"]) >= 0, f"{row['item']} {row['result']}")
    return {(row["item"], row["scene"]): row for row in rows}


def check_verdicts(record, commands, noise):
    """Every limit and verdict of the record worked again from its own start and result, the rerun noise and
    violations.tsv. Returns the rows that fail."""
    failing = []

    def verdict_of(row, passed):
        expected = "pass" if passed else "fail"
        check(row["verdict"] == expected, f"{row['item']} {row['scene']}: start {row['start']}, result"
              f" {row['result']}, limit {row['limit']}, {expected}")
        if not passed:
            failing.append(row)

    for scene in scenes_of(commands):
        for item in SETUP_ITEMS:
            row = record[(item, scene)]
            start, result = (number(row[side], f"{item} {scene} {side}") for side in ("start", "result"))
            allowance = noise.get((scene, "tns" if item == "tns" else "wns"), 0.0)
            if item != "tns":
                check(start <= 0 and result <= 0, f"{item} {scene} is 0 or negative at both ends")
            limit = number(row["limit"], f"{item} {scene} limit")
            check(abs(limit - (start - allowance)) <= ROUNDING,
                  f"{item} {scene}: limit {limit:g} ps is the start less the noise {allowance:.4f} ps")
            verdict_of(row, result >= limit - SLACK_TOLERANCE)
        for item in ("setup_slack", "hold_slack"):
            row = record[(item, scene)]
            check(row["limit"] == "-" and row["verdict"] == "-", f"{item} {scene} is only recorded")
            for side in ("start", "result"):
                number(row[side], f"{item} {scene} {side}")
        for side in ("start", "result"):
            worst = number(record[("setup_slack", scene)][side], "setup_slack")
            wns = number(record[("wns", scene)][side], "wns")
            check(abs(worst - wns) <= SLACK_TOLERANCE if wns < 0 else worst >= -SLACK_TOLERANCE,
                  f"{scene} {side}: worst setup slack {worst} agrees with WNS {wns}")
        for item in VIOLATION_CHECKS:
            row = record[(item, scene)]
            for side in ("start", "result"):
                check(re.fullmatch(r"\d+", row[side]) is not None, f"{item} {scene} {side} is a count ({row[side]})")
            check(row["limit"] == "0", f"{item} {scene} has the limit 0")
            if row["verdict"] == "fail":
                failing.append(row)

    typical = corner_with_role(commands, "typical")
    row = record[("leakage", typical)]
    start, result = number(row["start"], "leakage start"), number(row["result"], "leakage result")
    check(abs(number(row["limit"], "leakage limit") - 0.8 * start) <= 10 * ROUNDING,
          f"leakage limit {row['limit']} pW is 80% of the start ({start} pW)")
    verdict_of(row, result <= number(row["limit"], "leakage limit") + ROUNDING)
    for side in ("start", "result"):
        parts = [number(record[(f"leakage_{flavor}", typical)][side], f"leakage_{flavor}")
                 for flavor in flavors_of(commands)]
        total = number(record[("leakage", typical)][side], "leakage")
        check(abs(sum(parts) - total) <= len(parts) * ROUNDING,
              f"leakage by flavor adds up to the {side}'s {total} pW ({' + '.join(map(str, parts))})")
    for flavor in flavors_of(commands):
        row = record[(f"leakage_{flavor}", typical)]
        check(row["limit"] == "-" and row["verdict"] == "-", f"leakage_{flavor} is only recorded")

    row = record[("cell_area", "-")]
    start, result = number(row["start"], "cell_area start"), number(row["result"], "cell_area result")
    check(abs(number(row["limit"], "cell_area limit") - start) <= ROUNDING, "cell_area limit is the start")
    verdict_of(row, result <= start + ROUNDING)

    for item in SIGNOFF_ITEMS:
        row = record[(item, "-")]
        check(row["result"] in ("pass", "fail", "error") and row["limit"] == "pass",
              f"{item}: result {row['result']}, limit {row['limit']}")
        if item == "signoff_frozen":
            check(row["start"] == "-", "signoff_frozen has no start")
        verdict_of(row, row["result"] == "pass")
    return failing


def check_violation_verdicts(out, record, commands):
    """The hold, slew and capacitance verdicts fail exactly where violations.tsv adds a record."""
    violations_agree(out)
    rows = read_table(os.path.join(out, "violations.tsv"))
    for scene in scenes_of(commands):
        for item, checks in VIOLATION_CHECKS.items():
            added = [row["pin"] for row in rows if row["scene"] == scene and row["check"] in checks
                     and row["verdict"] == "fail"]
            check((record[(item, scene)]["verdict"] == "fail") == bool(added),
                  f"{item} {scene}: verdict {record[(item, scene)]['verdict']}, {len(added)} added records")
    return rows


def check_printed(lines, rows):
    """One line 'chinook: ITEM SCENE: start S, result R[, limit L, VERDICT]' for each row but the steps."""
    printed = {}
    for line in lines:
        match = re.match(r"^chinook: (\S+) (\S+): start (\S+), result (\S+?)(?:, limit (\S+), (\S+))?$", line)
        if match:
            printed.setdefault((match.group(1), match.group(2)), []).append(match.groups()[2:])
    for row in rows:
        if row["item"].startswith("step_"):
            continue
        key = (row["item"], row["scene"])
        found = printed.get(key, [])
        if len(found) != 1:
            raise Failure(f"{len(found)} printed lines for {key[0]} {key[1]}, one expected")
        shown = found[0]
        fields = [row["start"], row["result"]] + ([row["limit"], row["verdict"]] if shown[2] is not None else [])
        for text, value in zip(shown, fields):
            same = text == value
            if not same:
                try:
                    same = abs(float(text) - float(value)) <= ROUNDING
                except ValueError:
                    pass
            if not same:
                raise Failure(f"{key[0]} {key[1]} printed as {text} where the record has {value}")
        if (shown[2] is None) != (row["verdict"] == "-"):
            raise Failure(f"{key[0]} {key[1]}: limit and verdict printed only for a bar")
    say(f"  ok: one printed line agrees with each of the {sum(1 for row in rows if not row['item'].startswith('step_'))}"
        " rows that are not steps")


def check_bar_lines(lines, failing, noise):
    """One 'chinook: bar failed: ...' line for each failing row. The setup lines have the form that the user
    guide prints, with the record's figures and the noise."""
    bar_lines = [line[len("chinook: bar failed: "):] for line in lines if line.startswith("chinook: bar failed: ")]
    check(len(bar_lines) == len(failing), f"{len(bar_lines)} bar-failed lines for {len(failing)} failing rows")
    unused = list(bar_lines)
    for row in failing:
        item, scene = row["item"], row["scene"]
        if item in BAR_WORDING:
            prefix = f"{BAR_WORDING[item]} in {scene}: "
            found = [line for line in unused if line.startswith(prefix)]
            if len(found) != 1:
                raise Failure(f"no bar-failed line begins '{prefix}'")
            match = re.fullmatch(r"(\S+) ps against start (\S+) ps and noise (\S+) ps", found[0][len(prefix):])
            if not match:
                raise Failure(f"bar-failed line '{found[0]}' is not of the form 'R ps against start S ps and noise N ps'")
            allowance = noise.get((scene, "tns" if item == "tns" else "wns"), 0.0)
            for text, value in zip(match.groups(), (row["result"], row["start"], allowance)):
                if abs(float(text) - float(value)) > ROUNDING:
                    raise Failure(f"bar-failed line '{found[0]}' gives {text} where the record has {value}")
        else:
            words = [OTHER_BAR_WORDS[item]] + ([scene] if scene != "-" else [])
            found = [line for line in unused if all(word in line for word in words)]
            if not found:
                raise Failure(f"no bar-failed line names {' and '.join(words)}")
        unused.remove(found[0])
        say(f"  ok: bar failed: {found[0]}")


def check_start_record(out, block):
    """start.tsv names the setup's database, its content and the configuration as an absolute path."""
    rows = record_rows(os.path.join(out, "start.tsv"), START_FORMAT, START_COLUMNS, "start record")
    values = {row["item"]: row["value"] for row in rows}
    check(sorted(values) == ["database", "database_sha256", "signoff"] and len(rows) == 3,
          f"start.tsv holds database, database_sha256 and signoff ({' '.join(values)})")
    check(os.path.exists(values["database"]) and os.path.samefile(values["database"], block.database),
          f"start.tsv names the setup's database ({values['database']})")
    check(values["database_sha256"] == block.database_sum, "start.tsv gives the database's SHA-256")
    check(os.path.isabs(values["signoff"]) and os.path.samefile(values["signoff"], os.path.join(block.root, CONFIG)),
          f"start.tsv names the configuration by its absolute path ({values['signoff']})")


def check_reports(out, commands, sides):
    for side in sides:
        for scene in scenes_of(commands):
            folder = os.path.join(out, "sta", f"{side}_{scene}")
            missing = [name for name in ("totals.rpt", "hold.rpt", "limits.rpt")
                       if not os.path.isfile(os.path.join(folder, name))]
            if missing:
                raise Failure(f"{folder} lacks {' '.join(missing)}")
        check(os.path.isfile(os.path.join(out, f"signoff_{side}", "report.json")),
              f"signoff_{side}/report.json and the OpenSTA reports of every {side} scene are kept")


def check_structural(record, run_out):
    """The run's structural rows, in its order and with its counts, which its change list bears out."""
    run_rows = [row for row in read_table(os.path.join(run_out, "record.tsv")) if row["item"].startswith("structural_")]
    check(sorted(row["item"] for row in run_rows) == sorted(STRUCTURAL_ITEMS),
          f"the run's record has the eight structural rows ({len(run_rows)})")
    mine = [row for key, row in record.items() if key[0].startswith("structural_")]
    check([row["item"] for row in mine] == [row["item"] for row in run_rows], "the judgement keeps the run's order")
    for theirs, ours in zip(run_rows, mine):
        check(ours == theirs and all(ours[column] == "-" for column in ("scene", "start", "limit", "verdict")),
              f"{ours['item']}: {ours['result']}, as in the run's record")
    edits = read_table(os.path.join(run_out, "changes.tsv"))
    counts = {"structural_removed_hold": sum(1 for row in edits if row["edit"] == "remove"
                                             and row["instance"].startswith("hold")),
              "structural_removed_other": sum(1 for row in edits if row["edit"] == "remove"
                                              and not row["instance"].startswith("hold")),
              "structural_downsized": sum(1 for row in edits if row["edit"] == "resize")}
    for item, count in counts.items():
        check(int(record[(item, "-")]["result"]) == count, f"{item} {count}, as the change list has it")


# tests

def judge_signoff_bar_failed(options):
    """The stock start with its worst func_SS gate moved to RVT, judged with the start judged here too."""
    block = Block(options, "judge_signoff_bar_failed")
    block.fresh()
    setup = judge_setup(block, block.setup, "setup.tcl", START_JOBS)
    mode = next(words[1] for words in block.commands if words[0] == "mode")
    corner = corner_with_role(block.commands, "slow")
    scene = f"{mode}_{corner}"
    spef = os.path.join(os.path.dirname(block.database), "6_final.spef")
    if not os.path.isfile(spef):
        raise Failure(f"{spef} is missing: the stock run's own extraction finds the worst path")
    copy, copy_sum, name, master, slower = slow_copy(block, block.database, os.path.join(block.work, "slow"), mode,
                                                     corner, spef)

    out = fixture_folder(options, "judge_signoff_bar_failed")
    code, lines = judge(block, setup, os.path.dirname(copy), out)
    check(code == 1, f"judge exits 1 on {name} in {slower} (exit {code})")
    check(not any(line.startswith("chinook: error") for line in lines), "no error line")
    rows = read_record(out)
    record = check_layout(rows, block.commands, False, ("signoff_start", "signoff_result", "sta"))
    failing = check_verdicts(record, block.commands, {})
    check_violation_verdicts(out, record, block.commands)
    check_printed(lines, rows)
    check_bar_lines(lines, failing, {})

    # the bars that the slower gate must break
    for item in ("wns", "tns"):
        row = record[(item, scene)]
        check(row["verdict"] == "fail", f"{item} {scene} fails: {row['result']} ps against {row['start']} ps")
    violations = read_table(os.path.join(out, "violations.tsv"))
    for item in ("wns", "tns"):
        check(any(row["scene"] == scene and row["check"] == item and row["verdict"] == "fail" for row in violations),
              f"violations.tsv fails {item} of {scene}")

    # the start that the other judgements take with -start
    check_start_record(out, block)
    check_reports(out, block.commands, ("start", "result"))
    block.database_unchanged((copy, copy_sum))


def judge_signoff_reduced(options):
    """The end-to-end result, judged against the start of judge_signoff_bar_failed."""
    block = Block(options, "judge_signoff_reduced")
    block.fresh()
    run_out = os.path.join(options.work, "e2e_output")
    run_setup = os.path.join(options.work, "e2e_reduced_run", "setup_noise.tcl")
    start = fixture_folder(options, "judge_signoff_bar_failed")
    for path in [run_setup] + [os.path.join(run_out, name) for name in RUN_OUTPUTS]:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing: e2e_reduced_run must run first")
    if not os.path.isfile(os.path.join(start, "start.tsv")):
        raise Failure(f"{start}/start.tsv is missing: judge_signoff_bar_failed must run first")
    setup = judge_setup(block, run_setup, "setup.tcl", RESULT_JOBS)
    commands = read_setup(setup)
    noise = record_noise(commands, block.base)
    check(noise, f"the run's setup names its null ECO ({len(noise)} figures)")

    out = fixture_folder(options, "judge_signoff_reduced")
    code, lines = judge(block, setup, run_out, out, "-start", start)
    check(code == 0, f"judge exits 0 (exit {code})")
    check(not any(line.startswith(("chinook: error", "chinook: bar failed")) for line in lines),
          "no error or bar-failed line")
    rows = read_record(out)
    record = check_layout(rows, commands, True, ("signoff_result", "sta"))
    failing = check_verdicts(record, commands, noise)
    check(not failing, "every verdict passes")
    check_violation_verdicts(out, record, commands)
    check_printed(lines, rows)
    check_structural(record, run_out)
    check_reports(out, commands, ("result",))
    block.database_unchanged()


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            cells.update(re.findall(r'(?m)^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', stream.read()))
    return cells


def leakage_by_flavor(signoff_out, commands, base, macros):
    """Standard-cell leakage in pW of each flavor, the flavor of a cell being that of the typical Liberty that
    defines it."""
    typical = corner_with_role(commands, "typical")
    defined = {}
    for words in commands:
        if words[0] == "liberty" and words[2] == typical:
            paths = [os.path.expandvars(absolute(word, base)) for word in words[3:]]
            for cell in liberty_cells(paths):
                if cell in defined and defined[cell] != words[1]:
                    raise Failure(f"{cell} is defined by the typical Liberty of {defined[cell]} and {words[1]}")
                defined[cell] = words[1]
    totals = {flavor: 0.0 for flavor in flavors_of(commands)}
    path = os.path.join(signoff_out, "power", "instances.tsv")
    for row in read_table(path):
        if row["cell"] in macros:
            continue
        value = number(row["leakage_w"], f"{path}: leakage of {row['instance']}")
        if row["cell"] not in defined:
            if value != 0:
                raise Failure(f"{path}: {row['instance']} ({row['cell']}) leaks {value} W and no Liberty defines it")
            continue
        totals[defined[row["cell"]]] += value * 1e12
    return totals


def judge_signoff_agrees(options):
    """Every figure of the release record against the tests' own judgement of the same result."""
    block = Block(options, "judge_signoff_agrees")
    block.fresh()
    out = fixture_folder(options, "judge_signoff_reduced")
    figures_path = os.path.join(options.work, "e2e_reduced", JUDGEMENT_FIGURES)
    for path, test in ((os.path.join(out, "record.tsv"), "judge_signoff_reduced"), (figures_path, "e2e_reduced")):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing: {test} must run first")
    with open(figures_path) as stream:
        figures = json.load(stream)
    commands = read_setup(os.path.join(options.work, "judge_signoff_reduced", "setup.tcl"))
    record = {(row["item"], row["scene"]): row for row in read_record(out)}
    violations = read_table(os.path.join(out, "violations.tsv"))

    def agree(item, scene, side, mine, tolerance, unit):
        theirs = number(record[(item, scene)][side], f"{item} {scene} {side}")
        if abs(theirs - mine) > tolerance:
            raise Failure(f"{item} {scene} {side}: record {theirs} {unit}, tests' judgement {mine:.4f} {unit},"
                          f" beyond {tolerance} {unit}")
        return theirs

    # scenes
    check(sorted(figures["scenes"]) == sorted(scenes_of(commands)), "both judgements have the same six scenes")
    reports = {}
    for side in ("start", "result"):
        with open(os.path.join(figures[f"{side}_out"], "report.json")) as stream:
            reports[side] = json.load(stream)["figures"]
    for scene, judged in sorted(figures["scenes"].items()):
        for side in ("start", "result"):
            for item in SETUP_ITEMS:
                agree(item, scene, side, judged[item][side], SLACK_TOLERANCE, "ps")
            for item in ("setup", "hold"):
                agree(f"{item}_slack", scene, side, 1e3 * reports[side][f"{item}_slack_{scene}_ns"], SLACK_TOLERANCE,
                      "ps")
            for item, checks in VIOLATION_CHECKS.items():
                kind = item.split("_")[0]
                theirs = {row["pin"] for row in violations if row["scene"] == scene and row["check"] in checks
                          and row[side] != "-" and float(row[side]) < 0}
                mine = {name.split(" ", 1)[1] for name in judged["violators"][side] if name.startswith(kind + " ")}
                if theirs != mine:
                    raise Failure(f"{scene} {side} {kind}: {len(theirs)} pins in violations.tsv, {len(mine)} in the"
                                  f" tests' judgement ({' '.join(sorted(theirs ^ mine)[:5])})")
                check(int(record[(item, scene)][side]) == len(mine), f"{item} {scene} {side} {len(mine)}")
        for item, checks in VIOLATION_CHECKS.items():
            kind = item.split("_")[0]
            added = {row["pin"] for row in violations if row["scene"] == scene and row["check"] in checks
                     and row["verdict"] == "fail"}
            mine = {name.split(" ", 1)[1] for name in set(judged["violators"]["result"]) - set(judged["violators"]["start"])
                    if name.startswith(kind + " ")}
            if added != mine:
                raise Failure(f"{scene} {kind}: violations.tsv adds {sorted(added)[:5]}, the tests' judgement"
                              f" {sorted(mine)[:5]}")
        for item in SETUP_ITEMS:
            allowance = judged["noise"]["tns" if item == "tns" else "wns"]
            limit = number(record[(item, scene)]["limit"], f"{item} {scene} limit")
            if abs(limit - (judged[item]["start"] - allowance)) > SLACK_TOLERANCE:
                raise Failure(f"{item} {scene}: limit {limit} ps, the tests' start less the noise"
                              f" {judged[item]['start'] - allowance:.4f} ps")
        say(f"  ok: {scene}: WNS, TNS, signoff WNS, worst slacks, limits and violators at both ends agree")

    # leakage, area and signoff's checks
    typical = corner_with_role(commands, "typical")
    macros = macro_cells(os.path.join(block.root, CONFIG))
    for side in ("start", "result"):
        total = agree("leakage", typical, side, figures["leakage_mw"][side] * 1e9, LEAKAGE_TOLERANCE, "pW")
        split = leakage_by_flavor(figures[f"{side}_out"], commands, block.base, macros)
        for flavor, value in split.items():
            agree(f"leakage_{flavor}", typical, side, value, LEAKAGE_TOLERANCE, "pW")
        agree("cell_area", "-", side, figures["cell_area_um2"][side], AREA_TOLERANCE, "um2")
        say(f"  ok: {side}: leakage {total} pW, by flavor "
            + ", ".join(f"{flavor} {value:.4f}" for flavor, value in split.items())
            + f", area {figures['cell_area_um2'][side]} um2 agree")
    for group, verdict in figures["signoff"].items():
        check(record[(f"signoff_{group}", "-")]["result"] == verdict, f"signoff {group}: {verdict} in both")


def bad_input_judge_config_odb(options):
    """A configuration that names the layout itself instead of reading the odb variable."""
    block = Block(options, "bad_input_judge_config_odb")
    block.fresh()
    with open(os.path.join(block.root, CONFIG)) as stream:
        text = stream.read()
    fixed = os.path.relpath(block.database, block.root)
    text, count = re.subn(r'(?m)^odb\s*=\s*"\$odb"$', f'odb = "{fixed}"', text)
    check(count == 1, f"{CONFIG} reads the odb variable on one line, now {fixed}")
    config = os.path.join(block.work, "fixed_odb.toml")
    with open(config, "w") as stream:
        stream.write(text)
    out = os.path.join(block.work, "release")
    stale_judgement(out)
    code, lines = judge(block, block.setup, start_block(block), out, config=config)
    expect_judge_error(lines, code, "fixed_odb.toml", ["odb"])
    no_record_left(out)
    block.database_unchanged()


def bad_input_judge_config_missing(options):
    """A missing configuration, and a missing flow configuration for -decks."""
    block = Block(options, "bad_input_judge_config_missing")
    block.fresh()
    block_folder = start_block(block)
    config = os.path.join(block.work, "missing", f"{DESIGN}.toml")
    out = os.path.join(block.work, "release")
    stale_judgement(out)
    code, lines = judge(block, block.setup, block_folder, out, config=config)
    expect_judge_error(lines, code, config, [])
    no_record_left(out)

    say("a missing flow configuration for -decks")
    flow = os.path.join(block.work, "missing", "config.mk")
    out = os.path.join(block.work, "release_decks")
    stale_judgement(out)
    code, lines = judge(block, block.setup, block_folder, out, "-decks", flow, log="judge_decks.log")
    expect_judge_error(lines, code, flow, ["decks"])
    no_record_left(out)
    block.database_unchanged()


def bad_input_judge_start_other(options):
    """-start from a judgement of another database, and with the configuration at another path. -out on the
    -start folder or on a run's output folder, which must be refused and left whole."""
    block = Block(options, "bad_input_judge_start_other")
    block.fresh()
    start = fixture_folder(options, "judge_signoff_bar_failed")
    if not os.path.isfile(os.path.join(start, "start.tsv")):
        raise Failure(f"{start}/start.tsv is missing: judge_signoff_bar_failed must run first")
    start_sum = sha256(os.path.join(start, "start.tsv"))
    block_folder = start_block(block)

    # another database: a copy of the start with one gate moved to RVT
    say("a setup whose database is not the one that the start judgement read")
    mode = next(words[1] for words in block.commands if words[0] == "mode")
    corner = corner_with_role(block.commands, "slow")
    spef = os.path.join(os.path.dirname(block.database), "6_final.spef")
    copy, copy_sum, _, _, _ = slow_copy(block, block.database, os.path.join(block.work, "other"), mode, corner, spef)
    setup = judge_setup(block, block.setup, "other_database.tcl", START_JOBS, database=copy)
    out = os.path.join(block.work, "release_database")
    stale_judgement(out)
    code, lines = judge(block, setup, block_folder, out, "-start", start, log="judge_database.log")
    expect_judge_error(lines, code, "start.tsv", ["database"])
    no_record_left(out)

    # the same configuration at another path
    say("the configuration copied to another path")
    config = os.path.join(block.work, "elsewhere", f"{DESIGN}.toml")
    os.makedirs(os.path.dirname(config))
    shutil.copyfile(os.path.join(block.root, CONFIG), config)
    out = os.path.join(block.work, "release_config")
    stale_judgement(out)
    code, lines = judge(block, block.setup, block_folder, out, "-start", start, config=config, log="judge_config.log")
    expect_judge_error(lines, code, "start.tsv", ["signoff"])
    no_record_left(out)

    say("-out on the -start folder")
    record_sum = sha256(os.path.join(start, "record.tsv"))
    code, lines = judge(block, block.setup, block_folder, start, "-start", start, log="judge_out_start.log")
    expect_judge_error(lines, code, start, ["start", "-out"])
    check(sha256(os.path.join(start, "record.tsv")) == record_sum, "the start judgement's record.tsv is unchanged")
    check_reports(start, block.commands, ("start",))

    # A run's output folder is told by its record.tsv, so -out on it would clear the run's own record.
    say("-out on a run's output folder")
    run_folder = os.path.join(block.work, "run_output")
    stale_judgement(run_folder)
    os.makedirs(os.path.join(run_folder, "block"))
    os.symlink(block.database, os.path.join(run_folder, "block", f"{DESIGN}.odb"))
    kept = {name: sha256(os.path.join(run_folder, name)) for name in ("record.tsv", "violations.tsv", "start.tsv")}
    code, lines = judge(block, block.setup, run_folder, run_folder, log="judge_out_block.log")
    expect_judge_error(lines, code, run_folder, ["block", "-out"])
    check(all(sha256(os.path.join(run_folder, name)) == digest for name, digest in kept.items())
          and sorted(os.listdir(run_folder)) == sorted(list(kept) + ["block"]),
          f"{run_folder} is left as it was ({' '.join(sorted(os.listdir(run_folder)))})")

    check(sha256(os.path.join(start, "start.tsv")) == start_sum, "the start judgement's start.tsv is unchanged")
    block.database_unchanged((copy, copy_sum))


TESTS = {
    "judge_signoff_bar_failed": judge_signoff_bar_failed,
    "judge_signoff_reduced": judge_signoff_reduced,
    "judge_signoff_agrees": judge_signoff_agrees,
    "bad_input_judge_config_odb": bad_input_judge_config_odb,
    "bad_input_judge_config_missing": bad_input_judge_config_missing,
    "bad_input_judge_start_other": bad_input_judge_start_other,
}


if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
