#!/usr/bin/env python3
# Edit counts, leakage and step times of one run
#
# usage: scripts/run_summary.py OUT [--start-def DEF] [--setup SETUP]
# OUT is the folder that `chinook run -out` wrote. With the start's DEF the buffers of the start are
# counted too, so that removals can be read against them, and with the setup the leakage that each
# group of flavor moves saved is taken from its typical corner's Liberty as the engine reads it. The
# run's own leakage figures come from OpenSTA, which weighs the states by activity, so the groups
# need not add up to the run's saving.
# Prints Markdown tables for a run record.

import argparse
import collections
import gzip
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


def typical_liberty(setup):
    """Liberty files of the typical corner named by a setup and the files it includes."""
    text = []

    def read(path):
        with open(path) as handle:
            for line in handle.read().replace("\\\n", " ").splitlines():
                words = line.split()
                if words and words[0] == "include":
                    read(os.path.join(os.path.dirname(path), words[1]))
                text.append(words)

    read(setup)
    typical = [words[1] for words in text if words[:1] == ["corner"] and "typical" in words]
    if len(typical) != 1:
        fail(f"{setup} names no single typical corner")
    files = []
    for words in text:
        if words[:1] == ["liberty"] and len(words) > 3 and words[2] == typical[0]:
            files += [os.path.expandvars(word) for word in words[3:]]
    if not files:
        fail(f"{setup} names no Liberty at {typical[0]}")
    return files


def leakage_by_master(files):
    """Cell leakage in pW: cell_leakage_power, else the unconditional groups, else the mean of the states."""
    leakage = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit or unit.group(1) not in ("pW", "nW"):
            fail(f"{path}: no leakage_power_unit in pW or nW")
        scale = 1.0 if unit.group(1) == "pW" else 1000.0
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for body in cells:
            name = body.split(")", 1)[0].strip().strip('"')
            total = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if total:
                leakage[name] = float(total.group(1)) * scale
                continue
            plain = []
            states = collections.defaultdict(float)
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, flags=re.S):
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", group.group(1))
                if not value:
                    fail(f"{path}: leakage_power of {name} without a value")
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                if when:
                    states[when.group(1).replace(" ", "")] += float(value.group(1))
                else:
                    plain.append(float(value.group(1)))
            if plain:
                leakage[name] = sum(plain) * scale
            elif states:
                leakage[name] = sum(states.values()) / len(states) * scale
    if not leakage:
        fail("no cell leakage read")
    return leakage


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
    parser.add_argument("--setup")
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
    leakage = leakage_by_master(typical_liberty(arguments.setup)) if arguments.setup else None
    moves = collections.Counter()
    groups = collections.Counter()
    saved = collections.Counter()
    for instance, old in first.items():
        new = last[instance]
        if old == new:
            continue
        moves[(flavor(old), flavor(new))] += 1
        group = "registers" if REGISTER.match(old) else "FAx1 and HAxp5" if ADDER.match(old) else "other cells"
        groups[group] += 1
        if leakage is not None:
            if old not in leakage or new not in leakage:
                fail(f"no typical leakage for {old} or {new}")
            saved[group] += leakage[old] - leakage[new]

    # edits
    starts = start_buffers(arguments.start_def) if arguments.start_def else {}
    print("| edit | count | buffers of that kind at the start | leakage saved at the typical corner by the engine's Liberty reading (uW) |")
    print("|---|---|---|---|")
    print(f"| hold buffers removed | {removed['hold']} | {starts.get('hold', 'not counted')} | |")
    print(f"| other buffers removed | {removed['other']} | {starts.get('other', 'not counted')} | |")
    if removed["clock"]:
        fail(f"{removed['clock']} clock-tree buffers removed")
    print(f"| drivers downsized | {resized} | | |")
    for group in ("other cells", "registers", "FAx1 and HAxp5"):
        figure = f"{saved[group] / 1e6:.2f}" if leakage is not None else "not computed"
        print(f"| flavor moves, {group} | {groups[group]} | | {figure} |")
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
