#!/usr/bin/env python3
# Whole-die DRC comparison on the reduced vector unit

import json
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import DESIGN, Block, Failure, check, openroad_script, read_table, run, say  # noqa: E402

JOBS = 2
COMPARE_TIMEOUT = 5400

# The planted shape: 12 nm wide on M3, under the rule's 18 nm, drawn as a stripe of VSS.
PLANT_LAYER = "M3"
PLANT_WIDTH_UM = 0.012
PLANT_LENGTH_UM = 0.4
PLANT_RULE = "M3.W.1"


def cache(block):
    return os.environ.get("DRC_CACHE") or os.path.join(block.root, "build", "drc_cache")


def result_database(options):
    path = os.path.join(options.work, "e2e_output", "block", f"{DESIGN}.odb")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing: e2e_reduced_run must run first")
    return path


def compare(block, result, name, extra=(), environment=None, cache_folder=None):
    """Run scripts/drc_compare.py of the start against a result: (exit code, output lines, out folder)."""
    out = os.path.join(block.work, name)
    command = [sys.executable, os.path.join(block.root, "scripts", "drc_compare.py"), "--design", DESIGN,
               "--start", block.database, "--result", result, "--out", out, "--jobs", str(JOBS),
               "--cache", cache_folder or cache(block)] + list(extra)
    saved = dict(os.environ)
    os.environ.update(environment or {})
    try:
        code, lines = run(command, os.path.join(block.work, f"{name}.log"), COMPARE_TIMEOUT, block.root)
    finally:
        os.environ.clear()
        os.environ.update(saved)
    return code, lines, out


def summary(out):
    path = os.path.join(out, "summary.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    with open(path) as stream:
        return json.load(stream)


def drc_compare_reduced(options):
    block = Block(options, "drc_compare_reduced")
    block.fresh()
    code, lines, out = compare(block, result_database(options), "compare")
    figures = summary(out)["markers"]
    added = [row for row in read_table(os.path.join(out, "markers.tsv")) if row["change"] == "added"]
    for row in added:
        say(f"  added {row['rule']} at ({row['x1_um']}, {row['y1_um']}) to ({row['x2_um']}, {row['y2_um']}),"
            f" window {row['window']}, changed layers {row['layers_changed_within_0.5um']}")
    check(summary(out)["windows"] == 49, "the deck ran on all 49 windows of the reduced die")
    check(code == 0 and figures["added"] == 0 and not added,
          f"the end-to-end result adds no marker (exit {code}, {figures['added']} added, {figures['gone']} gone,"
          f" {figures['start']} at the start)")


def planted_copy(block, source):
    """A copy of the result with one narrow M3 stripe on VSS in the middle of the core."""
    folder = block.fresh(os.path.join(block.work, "planted"))
    target = os.path.join(folder, f"{DESIGN}.odb")
    lines = openroad_script(block, "plant", f"""
read_db {{{source}}}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {{([$core xMin] + [$core xMax]) / 2}}]
set y [expr {{([$core yMin] + [$core yMax]) / 2}}]
set half [expr {{round({PLANT_WIDTH_UM} * $units / 2)}}]
set length [expr {{round({PLANT_LENGTH_UM} * $units)}}]
set layer [[ord::get_db_tech] findLayer {PLANT_LAYER}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire $layer $x [expr {{$y - $half}}] [expr {{$x + $length}}] [expr {{$y + $half}}] STRIPE
puts "planted [expr {{double($x) / $units}}] [expr {{double($y) / $units}}]"
write_db {{{target}}}
""")
    planted = next((line.split()[1:] for line in lines if line.startswith("planted ")), None)
    if planted is None:
        raise Failure("the planting script gave no place")
    return target, tuple(map(float, planted))


def drc_compare_reduced_planted(options):
    block = Block(options, "drc_compare_reduced_planted")
    block.fresh()
    copy, (x, y) = planted_copy(block, result_database(options))
    say(f"  {PLANT_LAYER} stripe of {PLANT_WIDTH_UM} um planted at ({x:.4f}, {y:.4f})")
    code, lines, out = compare(block, copy, "compare")
    rows = read_table(os.path.join(out, "markers.tsv"))
    planted = [row for row in rows if row["change"] == "added" and row["rule"] == PLANT_RULE
               and float(row["x1_um"]) <= x + PLANT_LENGTH_UM and float(row["x2_um"]) >= x
               and float(row["y1_um"]) <= y + PLANT_WIDTH_UM and float(row["y2_um"]) >= y - PLANT_WIDTH_UM]
    check(code == 1, f"the comparison fails on the planted copy (exit {code})")
    check(planted, f"an added {PLANT_RULE} marker lies on the planted stripe")
    check(any(PLANT_RULE in line for line in lines if line.startswith("drc_compare:   added")),
          f"the printed table names {PLANT_RULE}")


def bad_input_drc_compare_deck_stops(options):
    """A deck that stops early, one that leaves no report and one that leaves a report of another cell
    give no verdict. klayout is replaced by a script on PATH that reports the real version."""
    block = Block(options, "bad_input_drc_compare_deck_stops")
    block.fresh()
    real = shutil.which("klayout")
    check(real is not None, "klayout is on PATH")
    empty = os.path.join(block.work, "cache")
    shutil.copytree(os.path.join(cache(block), "gds"), os.path.join(empty, "gds"))
    cases = {
        "stops": "exit 1",
        "no_report": 'echo "DECK FINISHED"; exit 0',
        "other_cell": 'for word in "$@"; do case $word in report_file=*) report=${word#report_file=} ;; esac; done\n'
                      'printf \'<report-database><top-cell>OTHER</top-cell><categories/><items/></report-database>\''
                      ' > "$report"\necho "DECK FINISHED"',
    }
    for case, body in cases.items():
        tools = os.path.join(block.work, f"tools_{case}")
        os.makedirs(tools)
        with open(os.path.join(tools, "klayout"), "w") as stream:
            stream.write(f'#!/bin/sh\n[ "$1" = -v ] && exec {real} -v\n{body}\n')
        os.chmod(os.path.join(tools, "klayout"), 0o755)
        shutil.rmtree(os.path.join(empty, "windows"), ignore_errors=True)
        code, lines, out = compare(block, result_database(options), f"compare_{case}",
                                   environment={"PATH": tools + os.pathsep + os.environ["PATH"]}, cache_folder=empty)
        check(code == 2 and not os.path.isdir(out), f"{case}: exit 2 and no tables (exit {code})")
        check(any("CANNOT RUN" in line for line in lines), f"{case}: the comparison says it cannot run")


def bad_input_drc_compare_window_time_out(options):
    block = Block(options, "bad_input_drc_compare_window_time_out")
    block.fresh()
    empty = os.path.join(block.work, "cache")
    shutil.copytree(os.path.join(cache(block), "gds"), os.path.join(empty, "gds"))
    code, lines, out = compare(block, result_database(options), "compare", ["--window-minutes", "0.02"],
                               cache_folder=empty)
    check(code == 2 and not os.path.isdir(out), f"a window past its time-out gives exit 2 and no tables (exit {code})")
    check(any("ran past" in line for line in lines), "the comparison names the time-out")


def bad_input_drc_compare_report_unreadable(options):
    """A kept deck report cut short is no report: the comparison stops instead of reading fewer markers."""
    block = Block(options, "bad_input_drc_compare_report_unreadable")
    block.fresh()
    kept = os.path.join(cache(block), "windows")
    copy = os.path.join(block.work, "cache")
    for folder in ("gds", "windows", "deck"):
        shutil.copytree(os.path.join(cache(block), folder), os.path.join(copy, folder))
    reports = sorted(name for name in os.listdir(kept) if name.endswith(".lyrdb"))
    check(reports, f"{kept} holds deck reports of an earlier comparison")
    for name in reports:
        path = os.path.join(copy, "windows", name)
        text = open(path).read()
        with open(path, "w") as stream:
            stream.write(text[:len(text) // 2])
    code, lines, out = compare(block, result_database(options), "compare", cache_folder=copy)
    check(code == 2 and not os.path.isdir(out), f"cut reports give exit 2 and no tables (exit {code})")
    check(any("no readable report" in line for line in lines), "the comparison names the unreadable report")


def bad_input_drc_compare_pin_shapes(options):
    """A result whose GDS holds one more pin shape than the start's cannot be compared, because its
    markers could come from the streaming."""
    block = Block(options, "bad_input_drc_compare_pin_shapes")
    block.fresh()
    folder = block.fresh(os.path.join(block.work, "pinned"))
    copy = os.path.join(folder, f"{DESIGN}.odb")
    openroad_script(block, "pin", f"""
read_db {{{result_database(options)}}}
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm VSS] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {{[$box yMax] - [$box yMin]}}]
odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {{[$box yMin] - 2 * $height}}] [$box xMax] \
    [expr {{[$box yMax] - 2 * $height}}]
write_db {{{copy}}}
""")
    code, lines, out = compare(block, copy, "compare")
    check(code == 2 and not os.path.isdir(out), f"a GDS with another pin shape gives exit 2 and no tables (exit {code})")
    check(any("different pin shapes" in line for line in lines), "the comparison names the pin shapes")


TESTS = {
    "drc_compare_reduced": drc_compare_reduced,
    "drc_compare_reduced_planted": drc_compare_reduced_planted,
    "bad_input_drc_compare_deck_stops": bad_input_drc_compare_deck_stops,
    "bad_input_drc_compare_window_time_out": bad_input_drc_compare_window_time_out,
    "bad_input_drc_compare_report_unreadable": bad_input_drc_compare_report_unreadable,
    "bad_input_drc_compare_pin_shapes": bad_input_drc_compare_pin_shapes,
}

if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
