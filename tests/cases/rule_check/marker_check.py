#!/usr/bin/env python3
# Stand-in rule check of the block tests

import argparse
import glob
import json
import os
import shutil
import sys

RULE = "TEST.MARKER"
HEADER = ["change", "rule", "x1_um", "y1_um", "x2_um", "y2_um", "window"]
ANSWERS = ("first", "every", "exit_2", "no_box", "no_added")


def say(text):
    print(f"marker check: {text}", flush=True)


def write_markers(out, header, rows):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "markers.tsv"), "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")


def keep_call(calls, options):
    """Record what this call was given, and copy the routed database and its net lists for the test."""
    number = len(glob.glob(os.path.join(calls, "call_*.json"))) + 1
    folder = os.path.join(calls, f"call_{number}")
    os.makedirs(folder)
    result_folder = os.path.dirname(os.path.abspath(options.result))
    beside = sorted(os.listdir(result_folder)) if os.path.isdir(result_folder) else []
    if os.path.isfile(options.result):
        shutil.copy(options.result, folder)
    for name in beside:
        if name.endswith((".nets", ".reroute")) or name == "routed.tsv":
            shutil.copy(os.path.join(result_folder, name), folder)
    record = {"argv": sys.argv[1:], "cwd": os.getcwd(), "start_exists": os.path.isfile(options.start),
              "result_exists": os.path.isfile(options.result), "beside_result": beside, "answer": options.answer}
    with open(os.path.join(calls, f"call_{number}.json"), "w") as stream:
        json.dump(record, stream, indent=1)
    return number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--answer", required=True, choices=ANSWERS)
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--calls", required=True, help="folder that keeps a record of each call")
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    number = keep_call(options.calls, options)
    say(f"call {number}, answer {options.answer}, result {options.result}")
    box = [f"{float(value):.3f}" for value in options.box.split(",")]
    # A gone marker 2 um further along the same wire must never count as added.
    gone = [box[0], f"{float(box[1]) + 2:.3f}", box[2], f"{float(box[3]) + 2:.3f}"]
    added_row = ["added", RULE, *box, "0"]
    gone_row = ["gone", RULE, *gone, "0"]

    # answer as asked
    if options.answer == "exit_2":
        say("cannot read the layout, stopping with exit 2")
        return 2
    if options.answer == "no_box":
        write_markers(options.out, ["change", "rule", "x_um", "y_um", "window"], [["added", RULE, box[0], box[1], "0"]])
        say("1 marker added, written without its box")
        return 1
    if options.answer == "no_added":
        write_markers(options.out, HEADER, [gone_row])
        say("exit 1 with no added marker")
        return 1
    if options.answer == "every" or number == 1:
        write_markers(options.out, HEADER, [added_row, gone_row])
        say(f"1 marker added at {','.join(box)}")
        return 1
    write_markers(options.out, HEADER, [])
    say("no marker added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
