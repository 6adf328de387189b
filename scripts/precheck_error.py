#!/usr/bin/env python3
# Error of the check before the route against the routed extraction
"""Compares the checked state of one check (work/precheck/A_N) with the export after the detailed route.

The checked state is the start's slack plus the difference of the edited and reference timings, taken for
every endpoint and limit pin whose timing the edits moved. A positive error is optimistic: a slack above
the routed one, or a slew or load below it. The routed export also holds the reroute's own noise."""
import argparse
import os
import sys

ENDPOINT_CHECKS = ("setup", "hold", "recovery", "removal")


def read_state(path):
    """Slack and limit of every endpoint and limit pin of a scene's checks file."""
    state = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}: line {number} has {len(fields)} fields, not 4")
            pin, check, third, slack = fields
            limit = None if check in ENDPOINT_CHECKS else float(third)
            key = (pin, check)
            if key not in state or state[key][0] > float(slack):
                state[key] = (float(slack), limit)
    return state


def read_table(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    header = lines[1].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[2:]]


def scenes_of(export):
    return [row["value"].split(",")[0] for row in read_table(os.path.join(export, "manifest.tsv"))
            if row["key"] == "scene"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="the run's work folder")
    parser.add_argument("check", help="the check's folder under work/precheck, such as 1_2")
    parser.add_argument("--routed", default="export/structural", help="export after the route, under work")
    options = parser.parse_args()
    checked = os.path.join(options.work, "precheck", options.check)
    routed_export = os.path.join(options.work, options.routed)

    worst = {}
    for scene in scenes_of(routed_export):
        print(f"precheck_error: {scene}", file=sys.stderr)
        start = read_state(os.path.join(options.work, "start", f"checks_{scene}.tsv"))
        reference = read_state(os.path.join(checked, f"reference_{scene}.tsv"))
        edited = read_state(os.path.join(checked, f"edited_{scene}.tsv"))

        # routed slacks, and values with limits
        routed = {}
        for row in read_table(os.path.join(routed_export, f"endpoints_{scene}.tsv")):
            key = (row["pin"], row["check"])
            routed[key] = min(routed.get(key, float("inf")), float(row["slack"]))
        for row in read_table(os.path.join(routed_export, f"limits_{scene}.tsv")):
            if row["kind"] in ("slew", "cap"):
                routed[(row["pin"], row["kind"])] = float(row["value"])

        for key, (start_slack, start_limit) in start.items():
            if key[1] == "fanout" or key not in edited or key not in routed:
                continue
            reference_slack, reference_limit = reference[key]
            edited_slack, edited_limit = edited[key]
            if abs(edited_slack - reference_slack) < 1e-4:
                continue
            if start_limit is None:
                error = start_slack + edited_slack - reference_slack - routed[key]
                group = "setup" if key[1] in ("setup", "recovery") else "hold"
            else:
                value = (start_limit - start_slack) + (edited_limit - edited_slack) - (reference_limit - reference_slack)
                error = routed[key] - value
                group = key[1]
            entry = worst.setdefault(group, {"count": 0, "optimistic": (-float("inf"), ""),
                                             "pessimistic": (float("inf"), ""), "share": (0.0, "")})
            entry["count"] += 1
            if start_limit and error / start_limit > entry["share"][0]:
                entry["share"] = (error / start_limit, f"{scene} {key[0]}, limit {start_limit:.2f}")
            if error > entry["optimistic"][0]:
                entry["optimistic"] = (error, f"{scene} {key[0]}")
            if error < entry["pessimistic"][0]:
                entry["pessimistic"] = (error, f"{scene} {key[0]}")

    for group in ("setup", "hold", "slew", "cap"):
        if group not in worst:
            continue
        entry = worst[group]
        share = ""
        if group in ("slew", "cap"):
            share = f"\toptimistic share {100.0 * entry['share'][0]:.2f}% ({entry['share'][1]})"
        print(f"{group}\t{entry['count']} moved\toptimistic {entry['optimistic'][0]:.2f} ({entry['optimistic'][1]})"
              f"\tpessimistic {-entry['pessimistic'][0]:.2f} ({entry['pessimistic'][1]}){share}")


if __name__ == "__main__":
    main()
