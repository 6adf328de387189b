#!/usr/bin/env python3
# Whole-die DRC comparison on the reduced vector unit

import json
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import DESIGN, Block, Failure, check, openroad_script, read_table, run, say  # noqa: E402

try:
    import klayout.db as db
except ImportError:
    db = None

JOBS = 2
COMPARE_TIMEOUT = 5400

# The planted shape: 12 nm wide on M3, under the rule's 18 nm, drawn as a stripe of VSS.
PLANT_LAYER = "M3"
PLANT_WIDTH_UM = 0.012
PLANT_LENGTH_UM = 0.4
PLANT_RULE = "M3.W.1"

# A kit via on M6 as the router lays it, and the same cut in a taller M6 wire. Only the
# second breaks V5.M6.AUX.2 as the rule is worded, while the deck's shipped line flags both.
VIA_RULE = "V5.M6.AUX.2"
VIA_SHIPPED = "V5.M6.AUX.2 as shipped"
VIA_WIRE_UM = 0.032
VIA_TALL_UM = 0.048
VIA_REACH_UM = 0.2
VIA_LAYERS = (45, 50, 55, 60, 65, 70)

# A legal M7 wire 24 um long ending 0.5 um below the die's top edge, so that the screen's box
# around it must be clipped and split.
LONG_LAYERS = (65, 70, 75)
LONG_WIDTH_UM = 0.032
LONG_LENGTH_UM = 24.0
LONG_GAP_UM = 0.5
SCREEN_HALO_UM = 1.0
SCREEN_PIECE_UM = 10.0

# the deck's two via lines as shipped
SHIPPED_LINES = {
    "V5.M6.AUX.2": 'v5.not_interacting(m6.enclosing(v5, 1.dbu, projection, two_opposite_sides_allowed)'
                   '.edges.with_angle(90)).output("V5.M6.AUX.2"',
    "V7.M8.AUX.2": 'v7.not_interacting(m8.enclosing(v7, 1.dbu, projection, two_opposite_sides_allowed)'
                   '.edges.with_angle(90)).output("V7.M8.AUX.2"',
}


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


# the deck's via rules and the screen

def reduced_summary(options):
    return summary(os.path.join(options.work, "drc_compare_reduced", "compare"))


def read_layout(gds):
    if db is None:
        raise Failure(f"{sys.executable} has no klayout module")
    if not os.path.isfile(gds):
        raise Failure(f"the GDS {gds} that drc_compare_reduced streamed is missing")
    layout = db.Layout()
    layout.read(gds)
    return layout


def clear_place(layout, layers, half_width, half_height, centres):
    """The first centre whose box holds no shape of the given GDS layers."""
    top = layout.cell(DESIGN)
    busy = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in layers:
            busy.insert(db.Region(top.begin_shapes_rec(index)))
    for x, y in centres:
        box = db.DBox(x - half_width, y - half_height, x + half_width, y + half_height).to_itype(layout.dbu)
        if busy.interacting(db.Region(box)).is_empty():
            return x, y
    raise Failure(f"no place of the GDS is clear of layers {layers}")


def around_centre(layout, step=0.5, inset=3.0):
    """Points of a grid over the die, nearest to its centre first."""
    outline = layout.cell(DESIGN).dbbox()
    columns = int((outline.width() - 2 * inset) / step)
    lines = int((outline.height() - 2 * inset) / step)
    points = [(outline.left + inset + i * step, outline.bottom + inset + j * step)
              for i in range(columns + 1) for j in range(lines + 1)]
    centre = outline.center()
    return sorted(points, key=lambda point: (point[0] - centre.x) ** 2 + (point[1] - centre.y) ** 2)


NEAREST_TRACK = """
proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} { set best $value }
    }
    return $best
}
"""


def via_copy(block, source, name, place, m6_width):
    """A copy of the source with a VIA56 on VSS at the M5 and M6 tracks nearest the place, an M5
    wire of the kit's width and an M6 wire of the given width running through it."""
    folder = block.fresh(os.path.join(block.work, name))
    target = os.path.join(folder, f"{DESIGN}.odb")
    lines = openroad_script(block, name, f"""
read_db {{{source}}}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
{NEAREST_TRACK}
set x [nearest [[$block findTrackGrid $m5] getGridX] [expr {{round({place[0]} * $units)}}]]
set y [nearest [[$block findTrackGrid $m6] getGridY] [expr {{round({place[1]} * $units)}}]]
set reach [expr {{round({VIA_REACH_UM} * $units)}}]
set m5_half [expr {{[$m5 getWidth] / 2}}]
set m6_half [expr {{round({m6_width} * $units / 2)}}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [$tech findVia VIA56] $x $y STRIPE
odb::dbSBox_create $wire $m5 [expr {{$x - $m5_half}}] [expr {{$y - $reach}}] [expr {{$x + $m5_half}}] \\
    [expr {{$y + $reach}}] STRIPE
odb::dbSBox_create $wire $m6 [expr {{$x - $reach}}] [expr {{$y - $m6_half}}] [expr {{$x + $reach}}] \\
    [expr {{$y + $m6_half}}] STRIPE
puts "planted [expr {{double($x) / $units}}] [expr {{double($y) / $units}}]"
write_db {{{target}}}
""")
    planted = next((line.split()[1:] for line in lines if line.startswith("planted ")), None)
    if planted is None:
        raise Failure(f"the {name} script gave no place")
    return target, tuple(map(float, planted))


def planted_via(options, block, name, m6_width):
    """A copy of the end-to-end result with a via in a spot that the result leaves clear from V4 to M7,
    and the box of its V5 cut."""
    layout = read_layout(reduced_summary(options).get("result_gds", ""))
    clear = clear_place(layout, VIA_LAYERS, 1.5, 1.5, around_centre(layout))
    copy, (x, y) = via_copy(block, result_database(options), name, clear, m6_width)
    say(f"  VIA56 on a {m6_width * 1000:.0f} nm M6 wire planted at ({x:.4f}, {y:.4f})")
    return copy, (x - 0.012, y - 0.016, x + 0.012, y + 0.016)


def rows_at(rows, change, rule, box, halo=0.005):
    x1, y1, x2, y2 = box
    return [row for row in rows if row["change"] == change and row["rule"] == rule
            and float(row["x1_um"]) <= x2 + halo and float(row["x2_um"]) >= x1 - halo
            and float(row["y1_um"]) <= y2 + halo and float(row["y2_um"]) >= y1 - halo]


def drc_compare_via_waived(options):
    block = Block(options, "drc_compare_via_waived")
    block.fresh()
    copy, cut = planted_via(options, block, "via", VIA_WIRE_UM)
    code, lines, out = compare(block, copy, "compare")
    rows = read_table(os.path.join(out, "markers.tsv"))
    figures = summary(out)
    for row in rows:
        say(f"  {row['change']} {row['rule']} at ({row['x1_um']}, {row['y1_um']}) to ({row['x2_um']}, {row['y2_um']})")
    waived = figures.get("waived", {}).get(VIA_SHIPPED, {})
    check(code == 0, f"a via as the router lays it fails nothing (exit {code})")
    check(rows_at(rows, "waived", VIA_SHIPPED, cut), f"markers.tsv holds a waived {VIA_SHIPPED} marker on the cut")
    check(not [row for row in rows if row["change"] == "added"], "markers.tsv holds no added marker")
    check(not rows_at(rows, "added", VIA_RULE, cut), f"{VIA_RULE} as worded passes the cut")
    check(figures["markers"]["added"] == 0, f"summary.json counts no added marker ({figures['markers']['added']})")
    check(waived.get("added", 0) >= 1 and isinstance(waived.get("reason"), str) and waived["reason"].strip(),
          f"summary.json gives {VIA_SHIPPED} a reason and its added markers ({waived})")
    check(figures["by_rule"].get(VIA_SHIPPED, {}).get("start", 0) > 0,
          f"the start's V5 cuts are still counted under {VIA_SHIPPED}")
    check(any(VIA_SHIPPED in line and "waived" in line for line in lines),
          f"the printed lines name {VIA_SHIPPED} as waived")
    check(any("PASS:" in line and "waived" in line for line in lines) and not any("FAIL:" in line for line in lines),
          "the verdict is a pass that mentions the waived markers")


def drc_compare_via_as_worded(options):
    block = Block(options, "drc_compare_via_as_worded")
    block.fresh()
    copy, cut = planted_via(options, block, "via", VIA_TALL_UM)
    code, lines, out = compare(block, copy, "compare")
    rows = read_table(os.path.join(out, "markers.tsv"))
    figures = summary(out)
    added = [row for row in rows if row["change"] == "added"]
    for row in rows:
        say(f"  {row['change']} {row['rule']} at ({row['x1_um']}, {row['y1_um']}) to ({row['x2_um']}, {row['y2_um']})")
    check(code == 1, f"a cut inside a {VIA_TALL_UM * 1000:.0f} nm M6 wire fails the comparison (exit {code})")
    check(rows_at(rows, "added", VIA_RULE, cut), f"markers.tsv holds an added {VIA_RULE} marker on the cut")
    check(rows_at(rows, "waived", VIA_SHIPPED, cut), f"markers.tsv holds a waived {VIA_SHIPPED} marker on the cut")
    check(figures["markers"]["added"] == len(added),
          f"summary.json counts the {len(added)} added rows and not the waived ones ({figures['markers']['added']})")
    check(any(f"FAIL: the result adds {len(added)} marker" in line for line in lines),
          f"the verdict names {len(added)} added markers")


def screen_windows(out):
    path = os.path.join(out, "windows.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    with open(path) as stream:
        if len([line for line in stream if line.strip()]) < 2:
            return []
    return [tuple(float(row[name]) for name in ("x1_um", "y1_um", "x2_um", "y2_um")) for row in read_table(path)]


def inside(box, outer, slack=0.001):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def drc_compare_screen_planted(options):
    """The M3 stripe of drc_compare_reduced_planted drawn on a copy of the start, so that the stripe is
    the only difference and the screen's one box is known."""
    block = Block(options, "drc_compare_screen_planted")
    block.fresh()
    copy, (x, y) = planted_copy(block, block.database)
    say(f"  {PLANT_LAYER} stripe of {PLANT_WIDTH_UM} um planted on the start at ({x:.4f}, {y:.4f})")
    code, lines, out = compare(block, copy, "compare", ["--screen"])
    rows = read_table(os.path.join(out, "markers.tsv"))
    figures = summary(out)
    boxes = screen_windows(out)
    for box in boxes:
        say(f"  window ({box[0]:.4f}, {box[1]:.4f}) to ({box[2]:.4f}, {box[3]:.4f})")
    stripe = (x, y - PLANT_WIDTH_UM / 2, x + PLANT_LENGTH_UM, y + PLANT_WIDTH_UM / 2)
    halo = (stripe[0] - SCREEN_HALO_UM, stripe[1] - SCREEN_HALO_UM, stripe[2] + SCREEN_HALO_UM,
            stripe[3] + SCREEN_HALO_UM)
    planted = rows_at(rows, "added", PLANT_RULE, stripe)
    whole = reduced_summary(options)["windows"]
    check(code == 1, f"the screen fails the planted copy (exit {code})")
    check(planted, f"an added {PLANT_RULE} marker lies on the planted stripe")
    check(figures.get("mode") == "screen", f"summary.json says mode screen ({figures.get('mode')})")
    check(figures["windows"] == len(boxes) == 1,
          f"one window around the stripe ({figures['windows']} in summary.json, {len(boxes)} in windows.tsv,"
          f" {whole} over the whole die)")
    check(all(inside(box, halo) for box in boxes) and all(inside(stripe, box) for box in boxes),
          "the window holds the stripe and lies within 1 um of it")
    check(any(inside((float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"])), box)
              for row in planted for box in boxes), f"the {PLANT_RULE} marker lies in the window")


def long_copy(block, source, x):
    """A copy of the source with an M7 wire of VSS on the track nearest x, ending below the die's top."""
    folder = block.fresh(os.path.join(block.work, "long"))
    target = os.path.join(folder, f"{DESIGN}.odb")
    lines = openroad_script(block, "long", f"""
read_db {{{source}}}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
{NEAREST_TRACK}
set x [nearest [[$block findTrackGrid $m7] getGridX] [expr {{round({x} * $units)}}]]
set die [$block getDieArea]
set top [expr {{[$die yMax] - round({LONG_GAP_UM} * $units)}}]
set bottom [expr {{$top - round({LONG_LENGTH_UM} * $units)}}]
set half [expr {{round({LONG_WIDTH_UM} * $units / 2)}}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire $m7 [expr {{$x - $half}}] $bottom [expr {{$x + $half}}] $top STRIPE
puts "planted [expr {{double($x - $half) / $units}}] [expr {{double($bottom) / $units}}]\\
 [expr {{double($x + $half) / $units}}] [expr {{double($top) / $units}}]\\
 [expr {{double([$die xMin]) / $units}}] [expr {{double([$die yMin]) / $units}}]\\
 [expr {{double([$die xMax]) / $units}}] [expr {{double([$die yMax]) / $units}}]"
write_db {{{target}}}
""")
    planted = next((line.split()[1:] for line in lines if line.startswith("planted ")), None)
    if planted is None:
        raise Failure("the long script gave no place")
    values = tuple(map(float, planted))
    return target, values[:4], values[4:]


def drc_compare_screen_split(options):
    """A legal wire whose box reaches past the die and runs longer than a window: the screen's windows
    must cover the box clipped to the die, each at most 10 um a side."""
    block = Block(options, "drc_compare_screen_split")
    block.fresh()
    layout = read_layout(reduced_summary(options).get("start_gds", ""))
    outline = layout.cell(DESIGN).dbbox()
    middle = outline.top - LONG_GAP_UM - LONG_LENGTH_UM / 2
    clear = clear_place(layout, LONG_LAYERS, 1.5, LONG_LENGTH_UM / 2 + 1.5,
                        sorted(((outline.left + 3 + 0.5 * i, middle) for i in range(int(outline.width() - 6) * 2)),
                               key=lambda point: abs(point[0] - outline.center().x)))
    copy, wire, die = long_copy(block, block.database, clear[0])
    say(f"  M7 wire planted from ({wire[0]:.4f}, {wire[1]:.4f}) to ({wire[2]:.4f}, {wire[3]:.4f}) in die {die}")
    code, lines, out = compare(block, copy, "compare", ["--screen"])
    rows = read_table(os.path.join(out, "markers.tsv"))
    figures = summary(out)
    boxes = screen_windows(out)
    for box in boxes:
        say(f"  window ({box[0]:.4f}, {box[1]:.4f}) to ({box[2]:.4f}, {box[3]:.4f}),"
            f" {box[2] - box[0]:.4f} by {box[3] - box[1]:.4f} um")
    expected = (max(wire[0] - SCREEN_HALO_UM, die[0]), max(wire[1] - SCREEN_HALO_UM, die[1]),
                min(wire[2] + SCREEN_HALO_UM, die[2]), min(wire[3] + SCREEN_HALO_UM, die[3]))
    nanometre = 0.001
    covered = db.Region()
    for box in boxes:
        covered.insert(db.DBox(*box).to_itype(nanometre))
    missed = db.Region(db.DBox(*expected).enlarged(-nanometre).to_itype(nanometre)) - covered
    check(code == 0 and not [row for row in rows if row["change"] == "added"],
          f"the legal wire adds no marker (exit {code})")
    check(figures.get("mode") == "screen", f"summary.json says mode screen ({figures.get('mode')})")
    check(figures["windows"] == len(boxes) >= 3,
          f"the {expected[3] - expected[1]:.3f} um box is split ({figures['windows']} windows in summary.json,"
          f" {len(boxes)} in windows.tsv)")
    check(all(box[2] - box[0] <= SCREEN_PIECE_UM + nanometre and box[3] - box[1] <= SCREEN_PIECE_UM + nanometre
              for box in boxes), f"no window is larger than {SCREEN_PIECE_UM:g} um a side")
    check(all(inside(box, expected) for box in boxes), "every window lies within the wire's box clipped to the die")
    check(missed.is_empty(), f"the windows cover the wire's box clipped to the die ({missed.area() * 1e-6:.4f} um2 left)")


def drc_compare_screen_unchanged(options):
    """A copy of the start screened with klayout refusing every deck run: nothing differs, so no deck
    may run."""
    block = Block(options, "drc_compare_screen_unchanged")
    block.fresh()
    folder = block.fresh(os.path.join(block.work, "copy"))
    copy = os.path.join(folder, f"{DESIGN}.odb")
    shutil.copyfile(block.database, copy)
    real = shutil.which("klayout")
    check(real is not None, "klayout is on PATH")
    tools = os.path.join(block.work, "tools")
    os.makedirs(tools)
    with open(os.path.join(tools, "klayout"), "w") as stream:
        stream.write(f'#!/bin/sh\nfor word in "$@"; do\n    case $word in *.drc) echo "deck run refused"; exit 3 ;; esac\n'
                     f'done\nexec {real} "$@"\n')
    os.chmod(os.path.join(tools, "klayout"), 0o755)
    code, lines, out = compare(block, copy, "compare", ["--screen"],
                               environment={"PATH": tools + os.pathsep + os.environ["PATH"]})
    figures = summary(out)
    check(code == 0, f"the screen passes a copy of the start (exit {code})")
    check(figures.get("mode") == "screen", f"summary.json says mode screen ({figures.get('mode')})")
    check(figures["windows"] == 0 and not screen_windows(out),
          f"no window is checked ({figures['windows']} in summary.json)")
    check(figures["markers"]["added"] == 0, "no marker is added")
    check(any("PASS:" in line for line in lines), "the verdict is a pass")


def flow_copy(block, deck_text):
    """FLOW_HOME as links to the flow's own files, except for a deck with the given text."""
    source = os.environ["FLOW_HOME"]
    target = os.path.join(block.work, "flow")
    shutil.rmtree(target, ignore_errors=True)
    for part in ("platforms", "asap7", "drc", "asap7.lydrc"):
        os.makedirs(target, exist_ok=True)
        for name in os.listdir(source):
            if name != part:
                os.symlink(os.path.join(source, name), os.path.join(target, name))
        source, target = os.path.join(source, part), os.path.join(target, part)
    with open(target, "w") as stream:
        stream.write(deck_text)
    return os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(target))))


def bad_input_drc_compare_deck_line_changed(options):
    """A flow deck whose via line was changed or doubled is never corrected silently. Each window gets
    a tiny time-out, so that a comparison that misses the change stops at its first window with
    another message instead of checking the die."""
    block = Block(options, "bad_input_drc_compare_deck_line_changed")
    block.fresh()
    with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "drc", "asap7.lydrc")) as stream:
        shipped = stream.read()
    for rule, line in SHIPPED_LINES.items():
        check(shipped.count(line) == 1, f"the flow's deck holds the shipped {rule} line once")
    whole_v5 = next(text for text in shipped.splitlines() if SHIPPED_LINES["V5.M6.AUX.2"] in text)
    cases = {
        "v5_edited": ("V5.M6.AUX.2", shipped.replace(SHIPPED_LINES["V5.M6.AUX.2"],
                                                     SHIPPED_LINES["V5.M6.AUX.2"].replace("(90)", "(0)"))),
        "v7_edited": ("V7.M8.AUX.2", shipped.replace(SHIPPED_LINES["V7.M8.AUX.2"],
                                                     SHIPPED_LINES["V7.M8.AUX.2"].replace("(90)", "(0)"))),
        "v5_twice": ("V5.M6.AUX.2", shipped.replace(whole_v5, whole_v5 + "\n" + whole_v5)),
    }
    cache_folder = os.path.join(block.work, "cache")
    for case, (rule, text) in cases.items():
        flow = flow_copy(block, text)
        code, lines, out = compare(block, result_database(options), f"compare_{case}", ["--window-minutes", "0.02"],
                                   environment={"FLOW_HOME": flow}, cache_folder=cache_folder)
        errors = [line for line in lines if "error:" in line]
        check(code == 2 and not os.path.isdir(out), f"{case}: exit 2 and no tables (exit {code})")
        check(any("CANNOT RUN" in line for line in lines), f"{case}: the comparison says it cannot run")
        check(any(rule in line or "asap7.lydrc" in line for line in errors),
              f"{case}: the error names the deck or {rule} ({errors[-1:] or 'no error line'})")


TESTS = {
    "drc_compare_reduced": drc_compare_reduced,
    "drc_compare_reduced_planted": drc_compare_reduced_planted,
    "bad_input_drc_compare_deck_stops": bad_input_drc_compare_deck_stops,
    "bad_input_drc_compare_window_time_out": bad_input_drc_compare_window_time_out,
    "bad_input_drc_compare_report_unreadable": bad_input_drc_compare_report_unreadable,
    "bad_input_drc_compare_pin_shapes": bad_input_drc_compare_pin_shapes,
    "drc_compare_via_waived": drc_compare_via_waived,
    "drc_compare_via_as_worded": drc_compare_via_as_worded,
    "drc_compare_screen_planted": drc_compare_screen_planted,
    "drc_compare_screen_split": drc_compare_screen_split,
    "drc_compare_screen_unchanged": drc_compare_screen_unchanged,
    "bad_input_drc_compare_deck_line_changed": bad_input_drc_compare_deck_line_changed,
}

if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
