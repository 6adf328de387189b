#!/usr/bin/env python3
# Edit counts, leakage and step times of one run
#
# usage: scripts/run_summary.py OUT [--start-def DEF]
# OUT is the folder that `chinook run -out` wrote. With the start's DEF the buffers of the start are
# counted too, so that removals can be read against them. Prints Markdown tables for a run record.

import argparse
import collections
import os
import re
import sys

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
ADDER = re.compile(r"^(FAx1|HAxp5)_")
BUFFER = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"run_summary: {message}", file=sys.stderr)
    sys.exit(1)


def flavor(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        fail(f"master {master} has no ASAP7 flavor suffix")
    return FLAVORS[match.group(1)]


def read_table(path, kind):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(f"#chinook {kind} 1"):
        fail(f"{path} is not a chinook {kind} table")
    header = lines[1].split("\t")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def kind(instance):
    if instance.startswith("hold"):
        return "hold"
    if instance.startswith(("clkbuf", "clkload")):
        return "clock"
    return "other"


def start_buffers(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and BUFFER.match(match.group(2)):
                    counts[kind(match.group(1))] += 1
    if not counts:
        fail(f"{path} has no buffers in its COMPONENTS")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--start-def")
    arguments = parser.parse_args()
    changes = read_table(os.path.join(arguments.out, "changes.tsv"), "changes")
    record = read_table(os.path.join(arguments.out, "record.tsv"), "record")

    # net flavor moves, an undone swap cancelling its swap
    first = {}
    last = {}
    removed = collections.Counter()
    resized = 0
    for row in changes:
        edit = row["edit"]
        if edit == "swap":
            first.setdefault(row["instance"], row["old"])
            last[row["instance"]] = row["new"]
        elif edit == "remove":
            removed[kind(row["instance"])] += 1
        elif edit == "resize":
            resized += 1
    moves = collections.Counter()
    groups = collections.Counter()
    for instance, old in first.items():
        new = last[instance]
        if old == new:
            continue
        moves[(flavor(old), flavor(new))] += 1
        if REGISTER.match(old):
            groups["registers"] += 1
        elif ADDER.match(old):
            groups["FAx1 and HAxp5"] += 1
        else:
            groups["other cells"] += 1

    # edits
    starts = start_buffers(arguments.start_def) if arguments.start_def else {}
    print("| edit | count | buffers of that kind at the start |")
    print("|---|---|---|")
    print(f"| hold buffers removed | {removed['hold']} | {starts.get('hold', 'not counted')} |")
    print(f"| other buffers removed | {removed['other']} | {starts.get('other', 'not counted')} |")
    if removed["clock"]:
        fail(f"{removed['clock']} clock-tree buffers removed")
    print(f"| drivers downsized | {resized} | |")
    for group in ("other cells", "registers", "FAx1 and HAxp5"):
        print(f"| flavor moves, {group} | {groups[group]} | |")
    print()
    print("| from | to | cells |")
    print("|---|---|---|")
    for (old, new), count in sorted(moves.items()):
        print(f"| {old} | {new} | {count} |")
    print()

    # leakage by flavor
    figures = {(row["item"], row["scene"]): row for row in record}
    print("| flavor | cells at the start | leakage at the start (uW) | cells in the result | leakage in the result (uW) |")
    print("|---|---|---|---|---|")
    for name in ("SLVT", "LVT", "RVT"):
        cells = [row for (item, _), row in figures.items() if item == f"cells_{name}"]
        leakage = [row for (item, _), row in figures.items() if item == f"leakage_{name}"]
        if not cells or not leakage:
            fail(f"record has no cells_{name} or leakage_{name}")
        print(f"| {name} | {cells[0]['start']} | {float(leakage[0]['start']) / 1e6:.2f} | {cells[0]['result']} | "
              f"{float(leakage[0]['result']) / 1e6:.2f} |")
    total = [row for (item, _), row in figures.items() if item == "leakage"]
    if not total:
        fail("record has no leakage")
    start = float(total[0]["start"])
    result = float(total[0]["result"])
    print(f"| total | | {start / 1e6:.2f} | | {result / 1e6:.2f} ({100 * (start - result) / start:.1f}% less) |")
    print()

    # steps
    print("| step | time (s) | peak (MB) |")
    print("|---|---|---|")
    seconds = 0.0
    for row in record:
        if row["item"].startswith("step_seconds_"):
            step = row["item"][len("step_seconds_"):]
            peak = figures.get((f"step_peak_mb_{step}", row["scene"]), {}).get("result", "-")
            print(f"| {step} | {float(row['result']):.0f} | {peak} |")
            seconds += float(row["result"])
    print(f"| all steps | {seconds:.0f} | |")


if __name__ == "__main__":
    main()
