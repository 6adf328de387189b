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


TESTS = {
    "held_route_reduced": held_route_reduced,
}

if __name__ == "__main__":
    sys.exit(block_tests.main(TESTS))
