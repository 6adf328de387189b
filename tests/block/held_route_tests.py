#!/usr/bin/env python3
# Held route of a structural batch

import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_tests  # noqa: E402
from block_tests import (DESIGN, Block, Failure, check, check_verdict, names, openroad_script,  # noqa: E402
                         read_table, run, say, signoff, signoff_config)
from block_common import engine_binary  # noqa: E402

STRUCTURAL = ("remove", "resize")


def def_sections(path):
    """The NETS entries of a DEF by plain net name, and its SPECIALNETS section as text."""
    with open(path) as stream:
        text = stream.read()
    sections = {}
    for name in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            raise Failure(f"{path} has no {name} section")
        sections[name] = match.group(1)
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", sections["NETS"]):
        entry = entry.strip()
        if entry.startswith("- "):
            nets[entry.split()[1].replace("\\", "")] = entry
    return nets, sections["SPECIALNETS"]


def held_differences(start, result, batch):
    """Nets outside the batch whose DEF entry differs between start and result, or is missing."""
    start_nets, start_special = def_sections(start)
    result_nets, result_special = def_sections(result)
    differing = sorted(name for name, entry in start_nets.items()
                       if name not in batch and result_nets.get(name) != entry)
    added = sorted(name for name in result_nets if name not in start_nets and name not in batch)
    return differing + added, start_special != result_special


def unrouted(result, batch):
    """Batch nets of the result whose DEF entry carries no routed wiring."""
    result_nets, _ = def_sections(result)
    return sorted(name for name in batch if name in result_nets and "+ ROUTED" not in result_nets[name])


def drc_violations(text):
    return len(re.findall(r"(?m)^\s*violation type:", text))


def disturbed_copy(source, target, batch):
    """A copy of a DEF with the first coordinate of one held net's wiring moved by one unit."""
    with open(source) as stream:
        text = stream.read()
    nets, _ = def_sections(source)
    for name, entry in sorted(nets.items()):
        if name in batch or "+ ROUTED" not in entry:
            continue
        moved = re.sub(r"\( (\d+) (\d+) \)", lambda match: f"( {int(match.group(1)) + 1} {match.group(2)} )",
                       entry, count=1)
        if moved != entry:
            with open(target, "w") as stream:
                stream.write(text.replace(entry, moved, 1))
            return name
    raise Failure(f"{source} has no routed net outside the batch to disturb")


SHAPES_SCRIPT = r"""
read_db $placed
write_def $def_file
set routed [dict create]
foreach name $batch {
    dict set routed $name 1
}
set channel [open $shapes_file w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [chinook::plain [$net getName]]]} {
        continue
    }
    chinook::edit::hold_net $net
    puts $channel "net [chinook::plain [$net getName]]"
    foreach special [$net getSWires] {
        foreach sbox [$special getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                puts $channel "via [$via getName] [$sbox getViaXY]"
            } else {
                puts $channel "box [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
            }
        }
    }
}
close $channel
"""


def def_wiring(entry):
    """Segments, vias and patches (RECT) of a DEF NETS entry, in absolute coordinates."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    segments, vias, patches = [], [], []
    layer, point, previous = None, None, None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, point, previous = tokens[index + 1], None, None
            index += 2
            continue
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(word) for word in tokens[index + 2:index + 6])
            patches.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            words = tokens[index + 1:close]
            x = point[0] if words[0] == "*" else int(words[0])
            y = point[1] if words[1] == "*" else int(words[1])
            previous, point = point, (x, y)
            if previous is not None:
                segments.append((layer, previous, point))
            index = close + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if layer is not None and point is not None and re.fullmatch(r"[A-Za-z_]\w*", token) and token != "VIRTUAL":
            vias.append((token, point[0], point[1]))
        index += 1
    return segments, vias, patches


def read_shapes(path):
    """Special shapes per net from the dump of SHAPES_SCRIPT."""
    shapes = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "net":
                current = shapes.setdefault(words[1], {"vias": [], "boxes": []})
            elif words[0] == "via":
                current["vias"].append((words[1], int(words[2]), int(words[3])))
            else:
                current["boxes"].append((words[1],) + tuple(int(word) for word in words[2:6]))
    return shapes


def shape_differences(nets, shapes):
    """Held nets whose special shapes are not exactly the segments, vias and patches of their wire."""
    differing = []
    for name, entry in sorted(nets.items()):
        if "+ ROUTED" not in entry:
            continue
        segments, vias, patches = def_wiring(entry)
        held = shapes.get(name, {"vias": [], "boxes": []})
        boxes = list(held["boxes"])
        problems = []
        if sorted(vias) != sorted(held["vias"]):
            problems.append("vias")
        for patch in patches:
            if patch in boxes:
                boxes.remove(patch)
            else:
                problems.append(f"patch {patch}")
        # Longest segments first, each to the smallest box that holds it, so a short segment never
        # takes the box of a long one that runs through the same point.
        segments.sort(key=lambda segment: -abs(segment[1][0] - segment[2][0]) - abs(segment[1][1] - segment[2][1]))
        for layer, start, end in segments:
            holding = [box for box in boxes if box[0] == layer and box[1] <= min(start[0], end[0])
                       and box[3] >= max(start[0], end[0]) and box[2] <= min(start[1], end[1])
                       and box[4] >= max(start[1], end[1])]
            found = min(holding, key=lambda box: (box[3] - box[1]) * (box[4] - box[2]), default=None)
            if found is None:
                problems.append(f"segment {layer} {start} {end}")
            else:
                boxes.remove(found)
        if boxes:
            problems.append(f"{len(boxes)} shapes more")
        if problems:
            differing.append(f"{name}: {problems[0]}")
    return differing


def held_route_reduced(options):
    block = Block(options, "held_route_reduced")
    block.fresh()
    modes = [words[1] for words in block.commands if words[0] == "route"]
    check(modes in ([], ["held"]), f"the setup routes edits with the held route ({' '.join(modes) or 'default'})")

    # export the start and plan a structural batch
    export = os.path.join(block.work, "export_start")
    code, _ = block.chinook("export", block.setup, "-out", export, log="export.log")
    check(code == 0, "export of the start exits 0")
    plan = os.path.join(block.work, "plan.tsv")
    threads = next((words[1] for words in block.commands if words[0] == "threads"), "6")
    code, _ = run([engine_binary(block.root), "plan", "--export", export, "--out", plan, "--structural-only",
                   "--threads", threads], os.path.join(block.work, "plan.log"), 1800, block.root)
    check(code == 0, "structural plan exits 0")
    rows = [row for row in read_table(plan) if row["edit"] in STRUCTURAL]
    check(rows, f"the plan holds {len(rows)} removals and downsizes")
    with open(plan) as stream:
        header = stream.readline()
    changes = os.path.join(block.work, "batch.tsv")
    columns = ("step", "edit", "instance", "old", "new", "x", "y", "orient", "nets")
    with open(changes, "w") as stream:
        stream.write(header)
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(row[column] for column in columns) + "\n")
        stream.write("\t".join(["structural", "route"] + ["-"] * 7) + "\n")

    # route the batch
    out = os.path.join(block.work, "replay")
    begin = time.time()
    code, lines = block.chinook("replay", block.setup, "-changes", changes, "-out", out, timeout=3600,
                                log="replay.log")
    check(code == 0, f"replay of the batch exits 0 ({time.time() - begin:.0f} s)")
    prefix = os.path.join(out, "work", "structural", DESIGN)
    route_log = os.path.join(out, "work", "route_structural.log")
    held_lines = []
    if os.path.isfile(route_log):
        with open(route_log) as stream:
            held_lines = [line.strip() for line in stream if "held route of" in line]
    check(held_lines, f"the detailed route ran held ({' | '.join(held_lines)})")

    # The batch is every net that the edits left to the router, every net released to it, and the
    # nets that the removals took away.
    batch = names(f"{prefix}.placed.nets") | names(f"{prefix}.reroute")
    for row in rows:
        if row["edit"] == "remove":
            batch |= set(row["nets"].split(","))
    say(f"batch of {len(rows)} edits on {len(batch)} nets: {' '.join(sorted(batch))}")

    # start and result wiring
    start = os.path.join(block.work, "start.def")
    openroad_script(block, "start_def", f"read_db {{{block.database}}}\nwrite_def {{{start}}}\n")
    result = f"{prefix}.def"
    start_nets, _ = def_sections(start)
    differing, special_changed = held_differences(start, result, batch)
    check(not differing, f"all {len(start_nets) - len(batch & set(start_nets))} nets outside the batch keep their"
                         f" start wiring ({' '.join(differing[:5])})")
    check(not special_changed, "the special nets (power grid) are unchanged")
    result_nets, _ = def_sections(result)
    missing = sorted(name for name in batch if name not in result_nets
                     and not any(row["edit"] == "remove" and name in row["nets"].split(",") for row in rows))
    check(not missing, f"every kept batch net is in the result ({' '.join(missing)})")
    bare = unrouted(result, batch)
    check(not bare, f"every batch net in the result is routed ({' '.join(bare)})")

    # The comparison must see a held net moved by one unit.
    disturbed = os.path.join(block.work, "disturbed.def")
    moved = disturbed_copy(result, disturbed, batch)
    differing, _ = held_differences(start, disturbed, batch)
    check(differing == [moved], f"a copy with held net {moved} moved by one unit fails the comparison")

    # Every held net must reach the router as exactly the shapes of its wire, patches included.
    placed_def = os.path.join(block.work, "placed.def")
    shapes_file = os.path.join(block.work, "held_shapes.txt")
    batch_words = " ".join("{" + name + "}" for name in sorted(batch))
    openroad_script(block, "held_shapes", f"set placed {{{prefix}.placed.odb}}\nset def_file {{{placed_def}}}\n"
                    f"set shapes_file {{{shapes_file}}}\nset batch [list {batch_words}]\n" + SHAPES_SCRIPT)
    placed_nets, _ = def_sections(placed_def)
    held_nets = {name: entry for name, entry in placed_nets.items() if name not in batch}
    shapes = read_shapes(shapes_file)
    counts = [def_wiring(entry) for entry in held_nets.values() if "+ ROUTED" in entry]
    patch_count = sum(len(patches) for _, _, patches in counts)
    say(f"held nets: {len(counts)} routed, {sum(len(segments) for segments, _, _ in counts)} segments,"
        f" {sum(len(vias) for _, vias, _ in counts)} vias, {patch_count} patches in the placed DEF")
    differing = shape_differences(held_nets, shapes)
    check(not differing, f"every held net's special shapes are the shapes of its wire ({' | '.join(differing[:3])})")
    check(patch_count > 0, "the held nets carry patches")

    # The comparison must see the patches missing.
    without = {}
    for name, entry in held_nets.items():
        if "+ ROUTED" in entry and name in shapes:
            patches = def_wiring(entry)[2]
            without[name] = {"vias": shapes[name]["vias"],
                             "boxes": [box for box in shapes[name]["boxes"] if box not in patches]}
    differing = shape_differences(held_nets, without)
    check(len(differing) == len({name for name, entry in held_nets.items()
                                 if "+ ROUTED" in entry and def_wiring(entry)[2]}),
          f"a copy of the shapes without patches fails on every net with a patch ({len(differing)} nets)")

    # router DRC
    report = f"{prefix}.drc"
    if not os.path.isfile(report):
        raise Failure(f"{report} was not written")
    with open(report) as stream:
        count = drc_violations(stream.read())
    check(count == 0, f"the router's DRC report holds no violation ({count})")
    check(drc_violations("violation type: Short\n\tsrcs: net:a net:b\n") == 1,
          "a report with one violation is counted")

    # no open or short by signoff
    config = signoff_config(block)
    _, report_json = signoff(block, config, os.path.join(block.work, "signoff_routing"),
                             [f"odb={prefix}.odb", "role=result"], ("routing",), 2)
    verdict = check_verdict(report_json, "routing")
    check(verdict == "pass", f"signoff routing passes on the result ({verdict})")
    block.database_unchanged()


RELEASE_SCRIPT = r"""
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]

# batch net: the first signal net by name with three cell pins, no port and no rule of its own
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3 && ![llength [$net getBTerms]]
            && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"} {
        set batch $net
        break
    }
}
foreach iterm [$batch getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        set pin $iterm
        break
    }
}
set pin_name [chinook::plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]
set box [$pin getBBox]
puts "batch [chinook::plain [$batch getName]] $pin_name"

# Cross the pin with M2 of a clock leaf, two signal nets and a net named dont_touch.
set others {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || $net eq $batch} {
        continue
    }
    if {![info exists clock] && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        set clock $net
    } elseif {[$net getSigType] eq "SIGNAL" && [llength $others] < 3 && ![llength [$net getBTerms]]} {
        lappend others $net
    }
}
lassign $others signal kept dont_touch
set y [expr {[$box yMin] + 9}]
foreach net [list $clock $signal $kept $dont_touch] {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m2 ROUTED
    $encoder addPoint [expr {[$box xMin] - 60}] $y
    $encoder addPoint [expr {[$box xMax] + 60}] $y
    $encoder end
    puts "crossing [chinook::plain [$net getName]] [$net getSigType]"
    incr y 36
}
puts "names clock [chinook::plain [$clock getName]] signal [chinook::plain [$signal getName]]\
    kept [chinook::plain [$kept getName]] dont_touch [chinook::plain [$dont_touch getName]]"

# hold every other net as the route session does
odb::dbWire_destroy [$batch getWire]
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ne $batch} {
        lappend held [chinook::edit::hold_net $net]
    }
}

# Held nets with a shape on M1 to M3 within a box grown by the shape's layer spacing
proc near {held box grow} {
    set names {}
    foreach item $held {
        set net [lindex $item 0]
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$sbox getTechLayer]]
                }
                set level [[lindex $layers 0] getRoutingLevel]
                if {$level < 1 || $level > 3} {
                    continue
                }
                set space 0
                if {$grow} {
                    foreach layer $layers {
                        set space [expr {max($space, [$layer getSpacing])}]
                    }
                }
                if {[$sbox xMin] < [$box xMax] + $space && [$sbox xMax] > [$box xMin] - $space
                        && [$sbox yMin] < [$box yMax] + $space && [$sbox yMax] > [$box yMin] - $space} {
                    lappend names [chinook::plain [$net getName]]
                }
            }
        }
    }
    return [lsort -unique $names]
}
puts "near_pin [near $held $box 1]"

# Near nets that the release rule keeps: a clock, a rule of their own or a macro pin
set near_names [near $held $box 1]
set kept_near {}
foreach net [$block getNets] {
    set name [chinook::plain [$net getName]]
    if {$name ni $near_names} {
        continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
        if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
            set macro 1
        }
    }
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || $macro} {
        lappend kept_near $name
    }
}
puts "near_kept $kept_near"
puts "near_cell [near $held [[$pin getInst] getBBox] 0]"

set text "\[ERROR DRT-1231\] Pin $pin_name does not have access point"
set result [chinook::edit::release_for_pins $held $text]
puts "pin_release [lindex $result 0]"
puts "pin_names [lindex $result 1]"

# violations of the batch net with a clock leaf, and with a signal net
set routed [dict create [chinook::plain [$batch getName]] 1]
foreach {case other} [list clock $clock signal $signal] {
    set report [file join $work $case.drc]
    set channel [open $report w]
    puts $channel "violation type: Short\n\tsrcs: net:[$batch getName] net:[$other getName]"
    puts $channel "\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2"
    close $channel
    set result [chinook::edit::release_for_violations $held $routed $report]
    puts "violation_$case [lindex $result 1] | [lindex $result 3]"
}

# nets that the timer or the setup keeps
set channel [open [file join $work clock_nets.txt] w]
puts $channel [chinook::plain [$kept getName]]
close $channel
set setup [dict create dont_touch_nets [list [chinook::plain [$dont_touch getName]]]]
chinook::edit::keep_nets $setup [file join $work clock_nets.txt]
set result [chinook::edit::release_for_pins $held $text]
puts "kept_release [lindex $result 0]"
set channel [open [file join $work clock_nets.txt] w]
puts $channel [join [near $held $box 1] \n]
close $channel
chinook::edit::keep_nets $setup [file join $work clock_nets.txt]
set result [chinook::edit::release_for_pins $held $text]
puts "all_kept_release [lindex $result 0] | [lindex $result 2]"
"""


def held_route_release_rule(options):
    """Row H3: what the held route releases for a blocked pin and for a violation."""
    block = Block(options, "held_route_release_rule")
    block.fresh()
    script = f"set database {{{block.database}}}\nset work {{{block.work}}}\n" + RELEASE_SCRIPT
    found = {}
    for line in openroad_script(block, "release", script):
        word, _, rest = line.partition(" ")
        found[word] = rest.strip()
    for word in ("batch", "names", "near_pin", "near_kept", "near_cell", "pin_release", "pin_names", "violation_clock",
                 "violation_signal", "kept_release", "all_kept_release"):
        if word not in found:
            raise Failure(f"the script printed no {word} line")
    net, pin = found["batch"].split()
    names = dict(zip(found["names"].split()[0::2], found["names"].split()[1::2]))
    near_pin = set(found["near_pin"].split())
    near_cell = set(found["near_cell"].split())
    say(f"pin {pin} of {net}: {len(near_pin)} held nets near the pin, {len(near_cell)} in its cell")
    check(names["clock"] in near_pin and names["signal"] in near_pin, "the crossing nets lie near the pin")
    check(near_pin < near_cell, "the cell holds nets that the pin's grown box does not reach")

    # DRT-1231: the held nets near the pin, never a clock leaf, a net with a rule of its own or a macro net
    near_kept = set(found["near_kept"].split())
    check(names["clock"] in near_kept, "the crossing clock leaf is among the near nets that the rule keeps")
    released = set(found["pin_release"].split())
    check(released == near_pin - near_kept,
          f"DRT-1231 releases the held nets near the pin but {' '.join(sorted(near_kept))} "
          f"({' '.join(sorted(released))})")
    check(found["pin_names"] == f"{{{pin} {net}}}",
          f"the failure would name the pin and its net ({found['pin_names']})")

    # violations
    blocking, _, named = found["violation_clock"].partition("|")
    check(not blocking.strip() and named.strip() == f"{{- {net}}}",
          f"a violation with the clock leaf releases nothing and names {net} ({found['violation_clock']})")
    blocking, _, named = found["violation_signal"].partition("|")
    check(blocking.strip() == names["signal"] and not named.strip(),
          f"a violation with a plain signal net releases it ({found['violation_signal']})")

    # nets that the timer or the setup keeps
    released = set(found["kept_release"].split())
    check(not released & {names["kept"], names["dont_touch"], names["clock"]},
          f"a net of the timer's clock network and a dont_touch net are not released ({' '.join(sorted(released))})")
    check(names["signal"] in released, f"{names['signal']} still is")
    blocking, _, stuck = found["all_kept_release"].partition("|")
    check(not blocking.strip() and stuck.strip() == f"{{{pin} {net}}}",
          f"with every near net kept the pin is left with nothing to release ({found['all_kept_release']})")
    block.database_unchanged()


TESTS = {
    "held_route_reduced": held_route_reduced,
    "held_route_release_rule": held_route_release_rule,
}

if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
