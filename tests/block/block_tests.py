#!/usr/bin/env python3
# Tcl-layer tests on the reduced vector unit

import argparse
import concurrent.futures
import fnmatch
import glob
import json
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_common  # noqa: E402
import null_eco  # noqa: E402
from block_common import (FILE_ARGUMENTS, Block, Failure, absolute, check, corner_with_role, mode_files,  # noqa: E402
                          read_setup, read_table, run, say, sha256)

DESIGN = block_common.DESIGN


def set_design(name):
    """Judge another configuration of the block (the full vector unit, say)."""
    global DESIGN
    DESIGN = block_common.DESIGN = name


def expect_error(lines, code, file_part, items):
    """A 'chinook: error: FILE: ITEM: reason' line that names the file and every item."""
    check(code == 2, "check exits 2")
    errors = [line for line in lines if line.startswith("chinook: error: ")]
    check(errors, "an error line 'chinook: error: ...' is printed")
    for message in errors:
        parts = message[len("chinook: error: "):].split(": ", 2)
        if len(parts) == 3 and file_part in parts[0] and all(item in message for item in items):
            say(f"  ok: error names {file_part} and {' '.join(items) or 'an item'} ({message})")
            return
    raise Failure(f"no error line names {file_part} and {' '.join(items)}")


def bad_input_missing_liberty_corner(options):
    block = Block(options, "bad_input_missing_liberty_corner")
    block.fresh()
    fast = corner_with_role(block.commands, "fast")
    kept = [words for words in block.commands
            if not (words[0] == "liberty" and words[1] == "LVT" and words[2] == fast)]
    check(len(kept) < len(block.commands), f"setup names LVT Liberty at {fast}, now dropped")
    setup = block.variant("missing_liberty_corner.tcl", kept)
    code, lines = block.chinook("check", setup)
    expect_error(lines, code, "missing_liberty_corner.tcl", ["LVT", fast])
    block.database_unchanged()


def bad_input_missing_engine(options):
    block = Block(options, "bad_input_missing_engine")
    block.fresh()
    commands = [words for words in block.commands if words[0] not in ("edits", "noise")] + [["edits", "swap"]]
    setup = block.variant("swap.tcl", commands)
    out = os.path.join(block.work, "out")
    missing = os.path.join(block.work, "no-engine", "chinook-engine")
    say(f"run with CHINOOK_ENGINE={missing}: it must stop before any session opens")
    os.environ["CHINOOK_ENGINE"] = missing
    began = time.monotonic()
    try:
        code, lines = block.chinook("run", setup, "-out", out, timeout=600)
    finally:
        del os.environ["CHINOOK_ENGINE"]
    expect_error(lines, code, missing, ["engine"])
    check(time.monotonic() - began < 60, "stops within 60 s, before the scene sessions")
    check(not os.path.exists(out), f"nothing written at {out}")
    block.database_unchanged()


def bad_input_foreign_spef(options):
    block = Block(options, "bad_input_foreign_spef")
    block.fresh()
    spef = os.path.join(options.root, "tests", "cases", "bad_input", "foreign.spef")
    commands = [words for words in block.commands if words[0] != "spef"]
    commands += [["spef", words[1], spef] for words in block.commands if words[0] == "corner"]
    setup = block.variant("foreign_spef.tcl", commands)
    code, lines = block.chinook("check", setup)
    expect_error(lines, code, "foreign.spef", [])
    block.database_unchanged()


def unplaced_copy(block):
    """A copy of the start database with one standard cell unplaced: its path, sha256 and the cell's name."""
    copy = os.path.join(block.work, "unplaced.odb")
    script = os.path.join(block.work, "unplace.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_db {{{block.database}}}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    if {{[$master getType] ne "CORE"}} continue
    if {{[regexp {{^(TAPCELL|FILLER|DECAP|TIE)}} [$master getName]]}} continue
    $inst setPlacementStatus UNPLACED
    puts "unplaced: [$inst getName]"
    break
}}
write_db {{{copy}}}
""")
    code, lines = run(["openroad", "-no_splash", "-no_init", "-exit", script],
                      os.path.join(block.work, "unplace.log"), 600, block.work)
    names = [line.split("unplaced: ", 1)[1] for line in lines if line.startswith("unplaced: ")]
    check(code == 0 and names and os.path.isfile(copy), "database copy with one cell unplaced is written")
    return copy, sha256(copy), names[0]


def bad_input_unplaced_cell(options):
    block = Block(options, "bad_input_unplaced_cell")
    block.fresh()
    copy, copy_sum, name = unplaced_copy(block)
    commands = [["database", copy] if words[0] == "database" else words for words in block.commands]
    setup = block.variant("unplaced_cell.tcl", commands)
    code, lines = block.chinook("check", setup)
    expect_error(lines, code, "unplaced.odb", [name])
    block.database_unchanged((copy, copy_sum))


def bad_input_run_unplaced_cell(options):
    """run checks the layout in its extraction session before it extracts, and leaves no SPEF or output."""
    block = Block(options, "bad_input_run_unplaced_cell")
    block.fresh()
    copy, copy_sum, name = unplaced_copy(block)
    commands = [["database", copy] if words[0] == "database" else words
                for words in block.commands if words[0] not in ("edits", "noise", "spef")]
    commands.append(["edits", "swap"])
    setup = block.variant("run_unplaced_cell.tcl", commands)
    out = os.path.join(block.work, "out")
    code, lines = block.chinook("run", setup, "-out", out, log="run.log")
    expect_error(lines, code, "unplaced.odb", [name])
    check(any(line.startswith("chinook: extracting") for line in lines), "the run reached its extraction session")
    spefs = glob.glob(os.path.join(out, "**", "*.spef"), recursive=True)
    check(not spefs, f"no SPEF left under {out} ({' '.join(spefs)})")
    found = [item for item in RUN_OUTPUTS if os.path.exists(os.path.join(out, item))]
    check(not found, f"no run output under {out} ({' '.join(found)})")
    block.database_unchanged((copy, copy_sum))


def bad_input_sdc_no_clock(options):
    block = Block(options, "bad_input_sdc_no_clock")
    block.fresh()
    mode, _ = mode_files(block.commands)
    sdc = os.path.join(block.work, "no_clock.sdc")
    with open(sdc, "w") as stream:
        stream.write("set_timing_derate -early 0.95\nset_timing_derate -late 1.05\nset_load 4 [all_outputs]\n")
    commands = [["mode", mode, sdc] if words[0] == "mode" and words[1] == mode else words for words in block.commands]
    setup = block.variant("sdc_no_clock.tcl", commands)
    code, lines = block.chinook("check", setup)
    expect_error(lines, code, "no_clock.sdc", [mode, "clock"])
    block.database_unchanged()


def bad_input_sdc_object_removed(options):
    block = Block(options, "bad_input_sdc_object_removed")
    block.fresh()
    mode, files = mode_files(block.commands)
    sdc = os.path.join(block.work, "missing_object.sdc")
    with open(sdc, "w") as stream:
        for path in files:
            with open(absolute(path, block.base).replace("$FLOW_HOME", os.environ["FLOW_HOME"])) as source:
                stream.write(source.read().rstrip("\n") + "\n")
        stream.write("set_false_path -to [get_pins u_chinook_missing/D]\n")
    commands = [["mode", mode, sdc] if words[0] == "mode" and words[1] == mode else words for words in block.commands]
    setup = block.variant("sdc_object_removed.tcl", commands)
    code, lines = block.chinook("check", setup)
    expect_error(lines, code, "missing_object.sdc", ["u_chinook_missing"])
    block.database_unchanged()


def tcl_divider_gate_untouchable(options):
    block = Block(options, "tcl_divider_gate_untouchable")
    block.fresh()
    out = os.path.join(block.work, "export")
    code, _ = block.chinook("export", block.setup, "-out", out)
    check(code == 0, "export exits 0")
    rows = read_table(os.path.join(out, "instances.tsv"))
    for pattern in ("*u_clkdiv", "*u_clkdiv_buf", "*u_clkmux*"):
        matches = [row for row in rows if fnmatch.fnmatchcase(row["name"], pattern)]
        check(matches, f"{pattern} matches {len(matches)} instance(s)")
        for row in matches:
            check(row["class"] == "untouchable", f"{row['name']} is untouchable ({row['reason']})")
    block.database_unchanged()



# swaps inside a scene session

def openroad_script(block, name, text, timeout=1800):
    """Run a Tcl script in openroad with the package loaded; it must print its last line 'done'."""
    script = os.path.join(block.work, f"{name}.tcl")
    with open(script, "w") as stream:
        stream.write(f"lappend auto_path {{{os.path.join(block.root, 'tcl')}}}\npackage require chinook\n")
        stream.write(text)
        stream.write("puts done\n")
    code, lines = run(["openroad", "-no_splash", "-no_init", "-exit", script],
                      os.path.join(block.work, f"{name}.log"), timeout, block.base)
    if code != 0 or not lines or lines[-1] != "done":
        raise Failure(f"{name}.tcl failed (exit {code}), see {os.path.join(block.work, name + '.log')}")
    return lines


def arc_rows(folder, scene, instances):
    rows = {}
    for row in read_table(os.path.join(folder, f"arcs_{scene}.tsv")):
        if row["instance"] in instances:
            rows[(row["instance"], row["from"], row["to"])] = row
    return rows


def tcl_swap_output_arcs(options):
    """One FAx1 and one HAxp5 swapped in an open session are timed as a fresh session times them."""
    block = Block(options, "tcl_swap_output_arcs")
    block.fresh()
    mode, _ = mode_files(block.commands)
    corner = corner_with_role(block.commands, "slow")
    scene = f"{mode}_{corner}"
    spef = os.path.join(block.work, "start.spef")
    swapped = os.path.join(block.work, "swapped.odb")
    folders = {name: os.path.join(block.work, name) for name in ("start", "open", "fresh")}

    # extract the start and pick the SLVT cells
    lines = openroad_script(block, "extract", f"""set setup [chinook::setup::read {{{block.setup}}}]
eval [chinook::edit::extract_body $setup {{{block.database}}} {{{spef}}}]
set names {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    lappend names [list [chinook::plain [$inst getName]] [[$inst getMaster] getName]]
}}
foreach family {{FAx1 HAxp5}} {{
    foreach item [lsort -index 0 $names] {{
        lassign $item name master
        if {{$master eq "${{family}}_ASAP7_75t_SL"}} {{
            puts "swap: $name $master ${{family}}_ASAP7_75t_L"
            break
        }}
    }}
}}
""")
    swaps = [line.split()[1:] for line in lines if line.startswith("swap: ")]
    check(len(swaps) == 2 and os.path.isfile(spef), "start extracted, one SLVT FAx1 and one SLVT HAxp5 found: "
          + ", ".join(f"{name} ({old})" for name, old, _ in swaps))
    instances = {name for name, _, _ in swaps}
    edits = " ".join(f"{name} {new}" for name, _, new in swaps)
    for folder in folders.values():
        os.makedirs(folder)

    # time the swaps in an open session and in a fresh one on the swapped database
    load = f"chinook::scene::load {{{block.setup}}} {scene} {mode} {corner}"
    open_text = f"""{load} {{{block.database}}} {{{spef}}}
chinook::scene::export {{{folders['start']}}}
chinook::scene::swap {{{edits}}}
chinook::scene::export {{{folders['open']}}}
"""
    swap_text = f"read_db {{{block.database}}}\n"
    for name, _, new in swaps:
        swap_text += f"[chinook::find_inst {{{name}}}] swapMaster [[ord::get_db] findMaster {new}]\n"
    swap_text += f"write_db {{{swapped}}}\n"
    openroad_script(block, "open_session", open_text)
    openroad_script(block, "swap_database", swap_text)
    openroad_script(block, "fresh_session", f"{load} {{{swapped}}} {{{spef}}}\n"
                    f"chinook::scene::export {{{folders['fresh']}}}\n")

    # compare every arc of the swapped cells, the arcs between two outputs first
    start, opened, fresh = (arc_rows(folders[name], scene, instances) for name in ("start", "open", "fresh"))
    check(set(opened) == set(fresh) and fresh, f"both sessions export the same {len(fresh)} arcs of the swapped cells")
    columns = ("delay_rise_late", "delay_fall_late", "delay_rise_early", "delay_fall_early")
    outputs = [key for key in sorted(fresh) if key[1] == "CON"]
    check(len(outputs) == 2, "each swapped cell has an arc from CON to SN")
    for key in outputs + [key for key in sorted(fresh) if key not in outputs]:
        for column in columns:
            value_open, value_fresh, value_start = opened[key][column], fresh[key][column], start[key][column]
            text = (f"{key[0]} {key[1]} to {key[2]} {column}: open session {value_open} ps, fresh {value_fresh} ps"
                    f" (start {value_start} ps)")
            if "-" in (value_open, value_fresh):
                if value_open != value_fresh:
                    raise Failure(text)
                continue
            if abs(float(value_open) - float(value_fresh)) > 0.01:
                raise Failure(text)
            if key in outputs:
                say(f"  ok: {text}")
    for key in outputs:
        change = abs(float(fresh[key]["delay_fall_late"]) - float(start[key]["delay_fall_late"]))
        check(change > 0.5, f"{key[0]} CON to SN late fall delay moves {change:.2f} ps with the swap")

    # compare every endpoint
    def slacks(name):
        return {(row["pin"], row["check"]): row["slack"]
                for row in read_table(os.path.join(folders[name], f"endpoints_{scene}.tsv"))}

    opened, fresh = slacks("open"), slacks("fresh")
    check(set(opened) == set(fresh), f"both sessions export the same {len(fresh)} endpoints")
    worst = max(((abs(float(opened[key]) - float(fresh[key])), key) for key in fresh
                 if "-" not in (opened[key], fresh[key])), default=(0.0, None))
    check(worst[0] <= 0.01, f"every endpoint slack of the open session within 0.01 ps of the fresh one"
          f" (largest difference {worst[0]:.4f} ps at {worst[1]})")
    block.database_unchanged()


# end to end

def record_noise(commands, base):
    """Per-scene setup allowance from the setup's null-ECO record; none without one."""
    noise = {}
    for words in commands:
        if words[0] == "noise":
            path = absolute(words[1], base)
            for row in read_table(path):
                if row["item"] in ("wns", "tns") and row["start"] != "-" and row["result"] != "-":
                    noise[(row["scene"], row["item"])] = abs(float(row["result"]) - float(row["start"]))
    return noise


def signoff(block, config, out, defines=(), groups=("timing", "power", "placement", "routing"), jobs=4):
    options = [word for define in defines for word in ("-D", define)]
    code, lines = run(["signoff", "run", config, *options, "-j", str(jobs), "--only", ",".join(groups),
                       "--out", out], os.path.join(block.work, os.path.basename(out) + ".log"), 7200, block.root)
    report = os.path.join(out, "report.json")
    if not os.path.isfile(report):
        raise Failure(f"signoff wrote no {report}")
    with open(report) as stream:
        return code, json.load(stream)


def figures(report):
    """Every number in a signoff report, by its path of keys."""
    found = {}

    def walk(node, path):
        if isinstance(node, dict):
            for key, value in node.items():
                walk(value, path + [str(key)])
        elif isinstance(node, list):
            for index, value in enumerate(node):
                label = value.get("name", index) if isinstance(value, dict) else index
                walk(value, path + [str(label)])
        elif isinstance(node, (int, float)) and not isinstance(node, bool):
            found["/".join(path)] = float(node)

    walk(report, [])
    return found


def check_verdict(report, name):
    """Verdict of one signoff check, wherever the report keeps it."""
    found = []

    def walk(node):
        if isinstance(node, dict):
            if node.get("name") == name or node.get("check") == name:
                for key in ("verdict", "status", "result"):
                    if isinstance(node.get(key), str):
                        found.append(node[key].lower())
            for key, value in node.items():
                if key == name and isinstance(value, dict):
                    for field in ("verdict", "status", "result"):
                        if isinstance(value.get(field), str):
                            found.append(value[field].lower())
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(report)
    if not found:
        raise Failure(f"signoff report names no verdict for {name}")
    return "pass" if all(verdict in ("pass", "passed", "ok") for verdict in found) else ",".join(found)


def macro_cells(config):
    """The cells that the signoff configuration names as macros."""
    with open(config) as stream:
        names = re.findall(r'(?ms)^\[\[macro\]\]\s*\nname\s*=\s*"([^"]+)"', stream.read())
    if not names:
        raise Failure(f"{config} names no [[macro]]")
    return set(names)


def leakage(signoff_out, macros):
    """Standard-cell leakage in mW from signoff's power instance table, the SRAMs left out."""
    path = os.path.join(signoff_out, "power", "instances.tsv")
    rows = read_table(path)
    if not rows or "leakage_w" not in rows[0] or "cell" not in rows[0]:
        raise Failure(f"{path} has no cell and leakage_w columns")
    total = 0.0
    for row in rows:
        if row["cell"] in macros:
            continue
        try:
            total += float(row["leakage_w"])
        except ValueError:
            raise Failure(f"{path}: leakage of {row.get('instance')} is not a number: {row['leakage_w']}")
    return total * 1e3


def sta_scene(block, signoff_out, mode, corner, log_name, quiet=False):
    """TNS and the hold, slew and capacitance violators of one scene from signoff's SPEF."""
    spefs = sorted(glob.glob(os.path.join(signoff_out, "**", f"*{corner}*.spef"), recursive=True)) or \
        sorted(glob.glob(os.path.join(signoff_out, "**", "*.spef"), recursive=True))
    netlists = sorted(glob.glob(os.path.join(signoff_out, "**", f"{DESIGN}*.v"), recursive=True)) or \
        sorted(glob.glob(os.path.join(signoff_out, "**", "*.v"), recursive=True))
    netlists = [path for path in netlists if not path.endswith(".pg.v")]
    if not spefs or not netlists:
        raise Failure(f"no SPEF or netlist from signoff under {signoff_out}")
    liberty = []
    for words in block.commands:
        if (words[0] == "liberty" and words[2] == corner) or (words[0] == "macro_liberty" and words[1] == corner):
            first = FILE_ARGUMENTS[words[0]]
            liberty += [absolute(word, block.base) for word in words[first:]]
    sdc = next(words[2:] for words in block.commands if words[0] == "mode" and words[1] == mode)
    liberty = [os.path.expandvars(path) for path in liberty]
    script = os.path.join(block.work, f"{log_name}.tcl")
    with open(script, "w") as stream:
        for path in liberty:
            stream.write(f"read_liberty {path}\n")
        stream.write(f"read_verilog {netlists[0]}\nlink_design {DESIGN}\n")
        stream.write(f"read_spef {spefs[0]}\n")
        # The SDC sets its port budgets from the built tree only when told that the tree exists.
        stream.write("set ::clock_tree_built 1\n")
        for path in sdc:
            stream.write(f"read_sdc {os.path.expandvars(absolute(path, block.base))}\n")
        stream.write("set_propagated_clock [all_clocks]\n")
        stream.write("report_tns -digits 4\nreport_wns -digits 4\n")
        stream.write("report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1"
                     " -slack_max 0 -format end\n")
        stream.write("report_check_types -max_slew -max_capacitance -violators\n")
    code, lines = run(["sta", "-no_splash", "-exit", script], os.path.join(block.work, f"{log_name}.log"), 1800,
                      block.base, quiet)
    if code != 0:
        raise Failure(f"OpenSTA failed on {mode} {corner}")
    totals = {}
    violators = set()
    section = None
    for line in lines:
        fields = line.split()
        # OpenSTA prints "tns max -12.3400" where older builds left out the path type.
        if len(fields) in (2, 3) and fields[0] in ("tns", "wns") and fields[1:-1] in ([], ["max"]):
            totals[fields[0]] = float(fields[-1])
        elif line.startswith("min_delay/hold"):
            section = "hold"
        elif line.startswith("max slew"):
            section = "slew"
        elif line.startswith("max capacitance"):
            section = "cap"
        elif line.rstrip().endswith("(VIOLATED)") and section:
            violators.add(f"{section} {fields[0]}")
    if set(totals) != {"tns", "wns"}:
        raise Failure(f"OpenSTA printed no TNS or WNS for {mode} {corner}")
    return totals, violators


RUN_OUTPUTS = ("changes.tsv", "pinning.tsv", "record.tsv", "violations.tsv", f"block/{DESIGN}.odb",
               f"block/{DESIGN}.def", f"block/{DESIGN}.v")

VIOLATIONS_FORMAT = "#chinook record 1 pins time=ps cap=fF length=um power=pW res=ohm"
VIOLATION_KINDS = {"hold": ("hold", "removal"), "slew": ("slew",), "cap": ("cap",)}


def slack(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: {text} is no slack")


def violations_agree(out):
    """violations.tsv lists what the record counts: each scene's misses at the start and in the result for
    every hold, slew and capacitance check, the added ones marked fail exactly where the record fails the bar,
    and a WNS and TNS row for every scene that fails setup at the start or in the result or fails its bar."""
    path = os.path.join(out, "violations.tsv")
    with open(path) as stream:
        check(stream.readline().rstrip("\n") == VIOLATIONS_FORMAT, "violations.tsv has the pin-list format line")
    rows = read_table(path)
    check(not rows or list(rows[0]) == ["scene", "pin", "check", "start", "result", "verdict"],
          "violations.tsv has the pin-list columns")
    record = {(row["item"], row["scene"]): row for row in read_table(os.path.join(out, "record.tsv"))}
    scenes = sorted({scene for item, scene in record if item == "wns"})
    check(scenes, f"record.tsv gives the scenes ({', '.join(scenes)})")
    for row in rows:
        if row["scene"] not in scenes:
            raise Failure(f"{path}: scene {row['scene']} is not in the record")
        start, result = slack(row["start"], path), slack(row["result"], path)
        missed_start = start is not None and start < 0
        missed_result = result is not None and result < 0
        if row["check"] not in ("wns", "tns", "hold", "removal", "slew", "cap"):
            raise Failure(f"{path}: unknown check {row['check']}")
        if row["check"] not in ("wns", "tns") and not (missed_start or missed_result):
            raise Failure(f"{path}: {row['scene']} {row['pin']} {row['check']} misses at neither end")
        if row["check"] not in ("wns", "tns") and row["verdict"] != ("fail" if missed_result and not missed_start
                                                                     else "-"):
            raise Failure(f"{path}: {row['scene']} {row['pin']} {row['check']} has verdict {row['verdict']}")
    for scene in scenes:
        for kind, checks in VIOLATION_KINDS.items():
            mine = [row for row in rows if row["scene"] == scene and row["check"] in checks]
            counted = record[(f"{kind}_violations", scene)]
            at_start = sum(1 for row in mine if row["start"] != "-" and float(row["start"]) < 0)
            at_result = sum(1 for row in mine if row["result"] != "-" and float(row["result"]) < 0)
            added = any(row["verdict"] == "fail" for row in mine)
            check(at_start == int(counted["start"]) and at_result == int(counted["result"])
                  and added == (counted["verdict"] == "fail"),
                  f"{scene} {kind}: {at_start} misses at the start and {at_result} in the result, against "
                  f"{counted['start']} and {counted['result']} in the record, verdict {counted['verdict']}")
        for item in ("wns", "tns"):
            counted = record[(item, scene)]
            mine = [row for row in rows if row["scene"] == scene and row["check"] == item]
            expected = float(counted["start"]) < 0 or float(counted["result"]) < 0 or counted["verdict"] == "fail"
            check(len(mine) == (1 if expected else 0) and all(
                (row["start"], row["result"], row["verdict"] == "fail") ==
                (counted["start"], counted["result"], counted["verdict"] == "fail") for row in mine),
                f"{scene} {item}: {'one row' if expected else 'no row'} as the record has it")


# share of the rounds' saving below which a round ends recovery (chinook user guide, "The run", step 5)
ROUND_SHARE = 0.02
# A small round stops recovery only where the tool's own saving has reached the 20% bar plus the
# leakage margin, 4 points by default, which the block tests' setup keeps.
LEAKAGE_NEEDED = 24.0
HELD_LINE = re.compile(r"^chinook: round (\d+) saved less than 2% of the leakage that recovery has saved, but the saving"
                       r" of (\S+)% is below the bar and margin, so recovery goes on$")
ROUND_LINE = re.compile(r"^chinook: round (\d+): \d+ swaps, \d+ undone, (\S+) pW saved \((\S+) pW in all rounds\),"
                        r" (\d+) bars failed$")


def rounds_follow_stop_rule(lines):
    """Recovery goes on after a round exactly when that round kept a swap, broke no bar and saved at
    least ROUND_SHARE of all rounds' saving or left the saving below LEAKAGE_NEEDED, up to five rounds."""
    started = [int(match.group(1)) for match in (re.match(r"^chinook: step round(\d+)$", line) for line in lines)
               if match]
    check(started, "the run log shows at least one round")
    ended = {}
    for line in lines:
        match = ROUND_LINE.match(line)
        if match:
            ended[int(match.group(1))] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    held = {}
    for line in lines:
        match = HELD_LINE.match(line)
        if match:
            held[int(match.group(1))] = float(match.group(2))
    for number in started[:-1]:
        check(number in ended, f"round {number} reports its saving")
    for number, saving in sorted(held.items()):
        check(saving < LEAKAGE_NEEDED, f"round {number} holds the 2% rule back at a saving of {saving:g}%,"
              f" below {LEAKAGE_NEEDED:g}%")
    for number, (saved, recovered, failed) in sorted(ended.items()):
        kept = not any(line == f"chinook: round {number} kept no swap" for line in lines)
        small = saved < ROUND_SHARE * recovered
        goes_on = number < 5 and failed == 0 and kept and (not small or number in held)
        check(goes_on == (number + 1 in started),
              f"round {number} saved {saved:g} of {recovered:g} pW, so recovery {'goes on' if goes_on else 'stops'}")


def e2e_reduced_run(options):
    block = Block(options, "e2e_reduced_run")
    block.fresh()
    setup = null_eco.measure_noise(block)
    out = block.fresh("e2e_output")
    code, lines = block.chinook("run", setup, "-out", out, timeout=10800, log="run.log")
    check(code == 0, "chinook run exits 0")
    for name in RUN_OUTPUTS:
        check(os.path.isfile(os.path.join(out, name)), f"{name} written")
    violations_agree(out)
    rounds_follow_stop_rule(lines)
    block.database_unchanged()


def e2e_reduced_start(options):
    block = Block(options, "e2e_reduced_start")
    block.fresh()
    judge_start(block)


def e2e_reduced(options):
    block = Block(options, "e2e_reduced")
    block.fresh()
    out = os.path.join(options.work, "e2e_output")
    setup = os.path.join(options.work, "e2e_reduced_run", "setup_noise.tcl")
    for path in [setup] + [os.path.join(out, name) for name in RUN_OUTPUTS]:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing: e2e_reduced_run must run first")
    start = os.path.join(options.work, "e2e_reduced_start")
    figures = {}
    failures = judge_result(block, setup, os.path.join(out, "block", f"{DESIGN}.odb"), decks=False, start=start,
                            figures=figures)

    # keep the figures for the comparison with the tool's own release judgement
    with open(os.path.join(block.work, JUDGEMENT_FIGURES), "w") as stream:
        json.dump(figures, stream, indent=1)
    say(f"  figures kept in {os.path.join(block.work, JUDGEMENT_FIGURES)}")
    if failures:
        raise Failure("; ".join(failures))


def e2e_reduced_decks(options):
    block = Block(options, "e2e_reduced_decks")
    block.fresh()
    result = os.path.join(options.work, "e2e_output", "block", f"{DESIGN}.odb")
    if not os.path.isfile(result):
        raise Failure(f"{result} is missing: e2e_reduced_run must run first")
    failures = judge_decks(block, result)
    if failures:
        raise Failure("; ".join(failures))


SIGNOFF_RESULT_GROUPS = ("placement", "routing", "frozen")
SIGNOFF_JOBS = 4
SIGNOFF_DECKS = ("drc", "lvs", "equiv")


def stream_gds(block, odb, folder):
    """GDS of a routed database, streamed by the stock flow's own do-gds target from a DEF of that database.

    The DEF is written afresh, because signoff's drc and lvs hold the GDS to the database."""
    config = os.path.join("flow", DESIGN, "config.mk")
    if not os.path.isfile(os.path.join(block.root, config)):
        raise Failure(f"{config} is missing, and the GDS is streamed with its settings")
    if shutil.which("klayout") is None:
        raise Failure("klayout is not on PATH")
    flow = os.path.join(os.environ["FLOW_HOME"], "Makefile")
    if not os.path.isfile(flow):
        raise Failure(f"{flow} is missing")
    shutil.rmtree(folder, ignore_errors=True)
    results = os.path.join(folder, "results", "asap7", DESIGN, "result")
    os.makedirs(results)
    os.makedirs(os.path.join(folder, "logs", "asap7", DESIGN, "result"))

    # write the DEF
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_def {{{results}/6_final.def}}\n")
    code, _ = run(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(folder, "write_def.log"),
                  1800, folder)
    check(code == 0 and os.path.isfile(os.path.join(results, "6_final.def")), "DEF written from the database")

    # stream it as the stock run does
    code, _ = run(["make", "-f", flow, f"DESIGN_CONFIG={config}", f"WORK_HOME={folder}", "FLOW_VARIANT=result",
                   "do-gds"], os.path.join(folder, "gds.log"), 3600, block.root)
    gds = os.path.join(results, "6_final.gds")
    check(code == 0 and os.path.isfile(gds) and os.path.getsize(gds) > 0, f"GDS streamed to {gds}")
    return gds


def signoff_config(block):
    """The block's signoff configuration, which must take the judged layout and its start from variables."""
    config = os.path.join(block.root, "signoff", f"{DESIGN}.toml")
    if not os.path.isfile(config):
        raise Failure(f"{config} is missing")
    with open(config) as stream:
        text = stream.read()
    for name in ("odb", "gds"):
        if len(re.findall(rf'(?m)^{name}\s*=\s*"\${name}"$', text)) != 1:
            raise Failure(f"{config} has no single [files] {name} entry taken from the {name} variable")
    if not re.search(r'(?m)^synth\s*=\s*"[^"$]+"$', text):
        raise Failure(f"{config} names no synthesized netlist in [files] synth, which equiv compares with")
    if not re.search(r'(?m)^start\s*=\s*"\$start"$', text):
        raise Failure(f"{config} has no [frozen] start taken from the start variable")
    return config


def judge_decks(block, result_odb):
    """signoff's drc, lvs and equiv on a written block and a GDS streamed from it; the failed checks are returned."""
    config = signoff_config(block)
    gds = stream_gds(block, result_odb, os.path.join(block.work, "gds"))
    _, report = signoff(block, config, os.path.join(block.work, "signoff_decks"), [f"odb={result_odb}", f"gds={gds}", "role=result"],
                        SIGNOFF_DECKS, SIGNOFF_JOBS)
    failures = []
    for group in SIGNOFF_DECKS:
        verdict = check_verdict(report, group)
        say(f"  {'ok' if verdict == 'pass' else 'FAIL'}: signoff {group} passes on the result ({verdict})")
        if verdict != "pass":
            failures.append(f"signoff {group} passes on the result ({verdict})")
    return failures


def time_scenes(block, sides):
    """OpenSTA's totals and violators of every scene for each side (a name and its signoff folder), four
    sessions at a time."""
    modes = [words[1] for words in block.commands if words[0] == "mode"]
    corners = [words[1] for words in block.commands if words[0] == "corner"]
    sessions = {(side, mode, corner): (out, mode, corner, f"sta_{side}_{mode}_{corner}")
                for side, out in sides.items() for mode in modes for corner in corners}
    with concurrent.futures.ThreadPoolExecutor(max_workers=SIGNOFF_JOBS) as pool:
        futures = {key: pool.submit(sta_scene, block, *arguments, quiet=True) for key, arguments in sessions.items()}
        return {key: future.result() for key, future in futures.items()}


START_TIMING = "start_timing.json"
# Figures of judge_result, by item: the signoff folders of both sides, signoff's verdicts on the result,
# leakage (mW) and cell area (um2) at both ends, and for each scene signoff's WNS, OpenSTA's WNS and TNS
# (ps), the rerun noise and the hold, slew and capacitance violators at both ends.
JUDGEMENT_FIGURES = "judgement.json"


def judge_start(block):
    """signoff's timing and power of the stock start and OpenSTA's figures of its scenes, kept in the block's
    folder for judge_result. The start depends on no run, so it can be judged beside one."""
    config = signoff_config(block)
    start_out = os.path.join(block.work, "signoff_start")
    _, report = signoff(block, config, start_out, jobs=SIGNOFF_JOBS)
    timed = time_scenes(block, {"start": start_out})
    rows = [{"mode": mode, "corner": corner, "totals": totals, "violators": sorted(violators)}
            for (_, mode, corner), (totals, violators) in sorted(timed.items())]
    with open(os.path.join(block.work, START_TIMING), "w") as stream:
        json.dump(rows, stream, indent=1)
    for row in rows:
        say(f"  start {row['mode']}_{row['corner']}: OpenSTA WNS {row['totals']['wns']:.2f} ps,"
            f" TNS {row['totals']['tns']:.2f} ps, {len(row['violators'])} hold, slew or capacitance violators")
    return start_out, report, timed


def read_start(folder):
    """The start's signoff folder, report and OpenSTA figures that judge_start left in folder."""
    start_out = os.path.join(folder, "signoff_start")
    timing = os.path.join(folder, START_TIMING)
    report_path = os.path.join(start_out, "report.json")
    for path in (report_path, timing):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing: e2e_reduced_start must run first")
    with open(report_path) as stream:
        report = json.load(stream)
    with open(timing) as stream:
        rows = json.load(stream)
    timed = {("start", row["mode"], row["corner"]): (row["totals"], set(row["violators"])) for row in rows}
    return start_out, report, timed


def judge_result(block, setup, result_odb, decks=True, start=None, figures=None):
    """Every bar of a written block against its start, judged by signoff and by OpenSTA on signoff's SPEF.

    Start and result are judged alike, the result by setting the configuration's odb variable. Every bar is
    judged even after one fails, so a leakage miss never hides a timing fault; the failed bars are returned.
    decks=False leaves out drc, lvs and equiv, which judge_decks then judges on its own. start names the
    folder of a judge_start made beforehand; without it the start is judged here. A dict given as figures
    is filled with every figure that the bars were judged on (see JUDGEMENT_FIGURES)."""
    if figures is None:
        figures = {}
    config = signoff_config(block)
    result_out = os.path.join(block.work, "signoff_result")
    if start:
        start_out, start_report, start_timed = read_start(start)
        say(f"  start judged in {start}")
    else:
        start_out = os.path.join(block.work, "signoff_start")
        _, start_report = signoff(block, config, start_out, jobs=SIGNOFF_JOBS)
        start_timed = None

    # frozen compares the result with the stock start, so only the result's run has it
    _, result_report = signoff(block, config, result_out, [f"odb={result_odb}", "role=result"],
                               ("timing", "power") + SIGNOFF_RESULT_GROUPS, SIGNOFF_JOBS)
    failures = []

    def bar(met, text):
        say(f"  {'ok' if met else 'FAIL'}: {text}")
        if not met:
            failures.append(text)

    figures.update(start_out=start_out, result_out=result_out, signoff={}, scenes={})
    for group in SIGNOFF_RESULT_GROUPS:
        verdict = check_verdict(result_report, group)
        figures["signoff"][group] = verdict
        bar(verdict == "pass", f"signoff {group} passes on the result ({verdict})")

    macros = macro_cells(config)
    before, after = leakage(start_out, macros), leakage(result_out, macros)
    figures["leakage_mw"] = {"start": before, "result": after}
    bar(after <= 0.8 * before, f"standard-cell leakage at TT {before:.6f} mW at the start, {after:.6f} mW in the"
        f" result ({100 * (1 - after / before):.1f}% lower, at least 20% needed)")
    start_figures, result_figures = start_report.get("figures", {}), result_report.get("figures", {})
    for figures_of in (start_figures, result_figures):
        if not isinstance(figures_of.get("cell_area_um2"), (int, float)):
            raise Failure("a signoff report gives no cell_area_um2")
    figures["cell_area_um2"] = {"start": start_figures["cell_area_um2"], "result": result_figures["cell_area_um2"]}
    bar(result_figures["cell_area_um2"] <= start_figures["cell_area_um2"] + 1e-6,
        f"cell area {start_figures['cell_area_um2']:.2f} um2 at the start, {result_figures['cell_area_um2']:.2f} um2"
        f" in the result")

    noise = record_noise(read_setup(setup), block.base)
    modes = [words[1] for words in block.commands if words[0] == "mode"]
    corners = [words[1] for words in block.commands if words[0] == "corner"]

    # time start and result in every scene
    if start_timed is None:
        timed = time_scenes(block, {"start": start_out, "result": result_out})
    else:
        timed = dict(start_timed)
        timed.update(time_scenes(block, {"result": result_out}))
    for mode in modes:
        for corner in corners:
            if ("start", mode, corner) not in timed:
                raise Failure(f"the start has no OpenSTA figures for {mode} {corner}")

    for mode in modes:
        for corner in corners:
            scene = f"{mode}_{corner}"
            key = f"setup_slack_{scene}_ns"
            if key not in start_figures or key not in result_figures:
                raise Failure(f"a signoff report gives no {key}")
            # WNS is the worst negative slack, zero where every endpoint passes, as OpenSTA's report_wns gives it
            allowance = noise.get((scene, "wns"), 0.0)
            start_wns, result_wns = (min(0.0, 1e3 * figures_of[key]) for figures_of in (start_figures, result_figures))
            bar(result_wns >= start_wns - allowance - 1e-3,
                f"{scene}: signoff setup WNS {result_wns:.2f} ps against start {start_wns:.2f} ps,"
                f" noise {allowance:.2f} ps")
            start_totals, start_bad = timed[("start", mode, corner)]
            result_totals, result_bad = timed[("result", mode, corner)]
            figures["scenes"][scene] = {
                "signoff_wns": {"start": start_wns, "result": result_wns},
                "wns": {"start": start_totals["wns"], "result": result_totals["wns"]},
                "tns": {"start": start_totals["tns"], "result": result_totals["tns"]},
                "noise": {item: noise.get((scene, item), 0.0) for item in ("wns", "tns")},
                "violators": {"start": sorted(start_bad), "result": sorted(result_bad)}}
            for item in ("wns", "tns"):
                allowance = noise.get((scene, item), 0.0)
                bar(result_totals[item] >= start_totals[item] - allowance - 1e-3,
                    f"{scene}: OpenSTA {item.upper()} {result_totals[item]:.2f} ps against start"
                    f" {start_totals[item]:.2f} ps, noise {allowance:.2f} ps")
            added = sorted(result_bad - start_bad)
            bar(not added, f"{scene}: no added hold, slew or capacitance violation ({' '.join(added[:5])})")
    if decks:
        failures += judge_decks(block, result_odb)
    return failures


def section(path, start, end):
    with open(path) as stream:
        text = stream.read()
    begin = text.find(start)
    if begin < 0:
        raise Failure(f"{path} has no {start}")
    return text[begin:text.index(end, begin)]


def netlist(path):
    with open(path) as stream:
        return [line for line in stream if line.strip() and not line.lstrip().startswith("//")]


def same_block(run_block, replay_block):
    check(netlist(f"{run_block}/{DESIGN}.v") == netlist(f"{replay_block}/{DESIGN}.v"), "netlists identical")
    check(section(f"{run_block}/{DESIGN}.def", "COMPONENTS", "END COMPONENTS") ==
          section(f"{replay_block}/{DESIGN}.def", "COMPONENTS", "END COMPONENTS"), "placement identical")


def names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def replay_to_route(block, run_out, run_test):
    """A run's change list replayed up to its route line in a fresh session, against the run's own placed
    state before its detailed route, and the later swaps on top of it against the run's written block."""
    changes = os.path.join(run_out, "changes.tsv")
    if not os.path.isfile(changes):
        raise Failure(f"{changes} is missing: {run_test} must run first")
    written = [folder for folder in ("block", "rejected") if os.path.isfile(os.path.join(run_out, folder, f"{DESIGN}.v"))]
    check(len(written) == 1, f"the run wrote one block ({' '.join(written) or 'none'})")
    routed = any(row["edit"] == "route" for row in read_table(changes))
    out = os.path.join(block.work, "replay")
    arguments = ["replay", block.setup, "-changes", changes, "-out", out, "-stop", "route"]

    # The second attempt, where there was one, made the batch that the list keeps.
    placed = None
    if routed:
        attempts = sorted(glob.glob(os.path.join(run_out, "work", "structural*", f"{DESIGN}.placed.odb")))
        check(attempts, f"the run kept its placed state ({' '.join(attempts)})")
        placed = attempts[-1]
        arguments += ["-compare", placed]
    say(f"change list {'with' if routed else 'without'} a route line")
    code, lines = block.chinook(*arguments, timeout=1800, log="replay.log")
    check(code == 0, "replay -stop route exits 0")

    if routed:
        check(any(line.startswith("chinook: netlist and placement equal") for line in lines),
              f"placed netlist and placement equal those of {placed}")
        prefix = placed[:-len(".odb")]
        run_nets = names(f"{prefix}.nets") | names(prefix[:-len(".placed")] + ".reroute")
        replay_nets = names(os.path.join(out, "placed", f"{DESIGN}.nets"))
        check(run_nets == replay_nets, f"the replay leaves the same {len(replay_nets)} nets to the detailed route"
              f" ({len(run_nets ^ replay_nets)} differ)")
    same_block(os.path.join(run_out, written[0]), os.path.join(out, "block"))
    block.database_unchanged()


def replay_reduced(options):
    block = Block(options, "replay_reduced")
    block.fresh()
    replay_to_route(block, os.path.join(options.work, "e2e_output"), "e2e_reduced_run")


def replay_reduced_routed(options):
    block = Block(options, "replay_reduced_routed")
    block.fresh()
    run_out = os.path.join(options.work, "e2e_output")
    changes = os.path.join(run_out, "changes.tsv")
    if not os.path.isfile(changes):
        raise Failure(f"{changes} is missing: e2e_reduced_run must run first")
    out = os.path.join(block.work, "replay")
    code, _ = block.chinook("replay", block.setup, "-changes", changes, "-out", out, timeout=5400, log="replay.log")
    check(code == 0, "replay exits 0")
    same_block(os.path.join(run_out, "block"), os.path.join(out, "block"))
    block.database_unchanged()


TESTS = {
    "bad_input_missing_liberty_corner": bad_input_missing_liberty_corner,
    "bad_input_missing_engine": bad_input_missing_engine,
    "bad_input_foreign_spef": bad_input_foreign_spef,
    "bad_input_unplaced_cell": bad_input_unplaced_cell,
    "bad_input_run_unplaced_cell": bad_input_run_unplaced_cell,
    "bad_input_sdc_no_clock": bad_input_sdc_no_clock,
    "bad_input_sdc_object_removed": bad_input_sdc_object_removed,
    "tcl_divider_gate_untouchable": tcl_divider_gate_untouchable,
    "tcl_swap_output_arcs": tcl_swap_output_arcs,
    "e2e_reduced_run": e2e_reduced_run,
    "e2e_reduced_start": e2e_reduced_start,
    "e2e_reduced": e2e_reduced,
    "e2e_reduced_decks": e2e_reduced_decks,
    "replay_reduced": replay_reduced,
    "replay_reduced_routed": replay_reduced_routed,
}


def main(tests=None):
    tests = tests or TESTS
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(tests))
    parser.add_argument("--root", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    for name in ("root", "setup", "database", "work"):
        setattr(options, name, os.path.abspath(getattr(options, name)))
    os.makedirs(options.work, exist_ok=True)
    say(f"{options.test}: setup {options.setup}")
    try:
        tests[options.test](options)
    except Failure as failure:
        say(f"FAIL {options.test}: {failure}")
        return 1
    say(f"PASS {options.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
