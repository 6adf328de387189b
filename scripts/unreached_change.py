#!/usr/bin/env python3
# Endpoint change where no edit reaches
#
# usage: scripts/unreached_change.py BEFORE_EXPORT PREDICTED AFTER_EXPORT [--top N]
# PREDICTED is chinook-engine predict's table of the batch on BEFORE_EXPORT (engine_error.py keeps it as
# OUT/predicted.tsv). An endpoint is reached where the predicted slack differs from BEFORE_EXPORT's by more
# than 0.0001 ps. Every other endpoint's change from BEFORE_EXPORT to AFTER_EXPORT comes from the route.

import argparse
import os
import sys

GROUPS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
REACHED = 0.0001


def fail(message):
    sys.exit(f"unreached_change: {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if len(lines) < 2:
        fail(f"{path} has no rows")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=3):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: line {number}: {len(fields)} fields, {len(header)} expected")
        rows.append(dict(zip(header, fields)))
    return rows


def slack(path, row):
    try:
        return float(row["slack"])
    except (KeyError, ValueError):
        fail(f"{path}: slack '{row.get('slack')}' of {row.get('pin')} is not a number")


def endpoints(export, scene):
    """Worst slack per pin and check of a scene's endpoint table."""
    path = os.path.join(export, f"endpoints_{scene}.tsv")
    worst = {}
    for row in read_table(path):
        if row["check"] not in GROUPS:
            fail(f"{path}: unknown check '{row['check']}'")
        key = (row["pin"], row["check"])
        worst[key] = min(worst.get(key, float("inf")), slack(path, row))
    return worst


def main():
    parser = argparse.ArgumentParser(description="endpoint change where no edit reaches")
    parser.add_argument("before")
    parser.add_argument("predicted")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=10)
    options = parser.parse_args()

    # read the prediction
    predicted = {}
    for row in read_table(options.predicted):
        if row["check"] in GROUPS:
            predicted[(row["scene"], row["pin"], row["check"])] = slack(options.predicted, row)
    scenes = sorted({key[0] for key in predicted})
    if not scenes:
        fail(f"{options.predicted} has no endpoint")

    # compare each scene's endpoints
    summary = []
    items = []
    for scene in scenes:
        print(f"unreached_change: comparing {scene}", flush=True)
        before = endpoints(options.before, scene)
        after = endpoints(options.after, scene)
        counts = {group: [0, 0] for group in ("setup", "hold")}
        for key, start in before.items():
            pin, check = key
            if key not in after:
                fail(f"{scene} {pin} {check} is in {options.before} and not in {options.after}")
            if (scene, pin, check) not in predicted:
                fail(f"no prediction for {scene} {pin} {check}")
            group = GROUPS[check]
            if abs(predicted[(scene, pin, check)] - start) > REACHED:
                counts[group][0] += 1
                continue
            counts[group][1] += 1
            items.append((scene, group, check, pin, start, after[key], after[key] - start))
        for group, (reached, unreached) in counts.items():
            changes = [item[6] for item in items if item[0] == scene and item[1] == group]
            largest = max((abs(change) for change in changes), default=0.0)
            loss = max((-change for change in changes), default=0.0)
            summary.append((scene, group, reached, unreached, largest, max(0.0, loss)))

    # write the summary and the largest changes
    print("scene\tcheck\treached\tunreached\tlargest_change\tlargest_loss")
    for scene, group, reached, unreached, largest, loss in summary:
        print(f"{scene}\t{group}\t{reached}\t{unreached}\t{largest:.4f}\t{loss:.4f}")
    print()
    print("scene\tcheck\tpin\tbefore\tafter\tchange")
    items.sort(key=lambda item: -abs(item[6]))
    for scene, group, check, pin, start, end, change in items[:options.top]:
        print(f"{scene}\t{check}\t{pin}\t{start:.4f}\t{end:.4f}\t{change:.4f}")


if __name__ == "__main__":
    main()
