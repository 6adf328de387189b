#!/usr/bin/env python3
# Rerun noise of a null ECO
#
# usage: scripts/noise_spread.py NULL_ECO_DIR
# Prints each scene's WNS and TNS change and the spread of its endpoint changes, from the
# null ECO's noise.tsv and noise_endpoints.tsv, as Markdown tables for a run record.

import os
import sys


def read_table(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if len(lines) < 2:
        sys.exit(f"noise_spread: {path} has no rows")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"noise_spread: {path} line {number} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/noise_spread.py NULL_ECO_DIR")
    folder = sys.argv[1]
    record = read_table(os.path.join(folder, "noise.tsv"))
    endpoints = read_table(os.path.join(folder, "noise_endpoints.tsv"))

    # scene totals
    totals = {}
    for row in record:
        if row["item"] in ("wns", "tns"):
            totals.setdefault(row["scene"], {})[row["item"]] = (float(row["start"]), float(row["result"]))
    if not totals:
        sys.exit("noise_spread: noise.tsv has no wns or tns rows")
    print("| scene | WNS start (ps) | WNS after (ps) | TNS start (ps) | TNS after (ps) |")
    print("|---|---|---|---|---|")
    for scene, figures in totals.items():
        if set(figures) != {"wns", "tns"}:
            sys.exit(f"noise_spread: {scene} lacks its wns or tns row")
        print(f"| {scene} | {figures['wns'][0]:.2f} | {figures['wns'][1]:.2f} | {figures['tns'][0]:.2f}"
              f" | {figures['tns'][1]:.2f} |")

    # endpoint spread
    changes = {}
    for row in endpoints:
        changes.setdefault((row["scene"], row["check"]), []).append(float(row["change"]))
    print()
    print("| scene | check | endpoints | moved | p50 abs (ps) | p99 abs (ps) | max abs (ps) | worst loss (ps) |")
    print("|---|---|---|---|---|---|---|---|")
    for (scene, check), values in changes.items():
        sizes = [abs(value) for value in values]
        moved = sum(1 for size in sizes if size > 1e-4)
        print(f"| {scene} | {check} | {len(values)} | {moved} | {percentile(sizes, 0.5):.4f}"
              f" | {percentile(sizes, 0.99):.4f} | {max(sizes):.4f} | {min(0.0, min(values)):.4f} |")


if __name__ == "__main__":
    main()
