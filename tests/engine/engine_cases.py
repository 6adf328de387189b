#!/usr/bin/env python3
# Engine command-line tests

import argparse
import os
import re
import shutil
import subprocess
import sys

SUFFIXES = ("_SL", "_L", "_R")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def check(condition, text):
    if not condition:
        raise Failure(text)
    say(f"  ok: {text}")


def read_table(path):
    """Rows of a tab-separated table as dicts, skipping the format line."""
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise Failure(f"{path} has no header")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}: record {number} has {len(fields)} fields, header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_expect(case):
    return read_table(os.path.join(case, "expect.tsv"))


def flavor(master):
    for suffix in SUFFIXES:
        if master.endswith(suffix):
            return suffix[1:]
    raise Failure(f"master {master} has no flavor suffix")


class Runner:
    def __init__(self, engine, cases, work):
        self.engine = engine
        self.cases = cases
        self.work = work

    def case(self, name):
        folder = os.path.join(self.cases, name)
        if not os.path.isdir(folder):
            raise Failure(f"case folder {folder} is missing")
        return folder

    def out(self, name):
        return os.path.join(self.work, name)

    def run(self, *arguments):
        command = [self.engine] + [str(item) for item in arguments]
        say("run: " + " ".join(command))
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except FileNotFoundError:
            raise Failure(f"engine {self.engine} not found (build the chinook-engine target)")
        except subprocess.TimeoutExpired:
            raise Failure("engine ran past 300 s")
        for line in result.stdout.splitlines():
            say(f"  stdout: {line}")
        for line in result.stderr.splitlines():
            say(f"  stderr: {line}")
        say(f"  exit {result.returncode}")
        if result.returncode < 0:
            raise Failure(f"engine died with signal {-result.returncode}")
        return result

    def edits(self, path):
        return [row for row in read_table(path) if row.get("edit") not in (None, "route")]


def edits_of(edits, instance, kinds=("swap", "resize", "remove")):
    return [row for row in edits if row["instance"] == instance and row["edit"] in kinds]


def final_master(edits, instance, start):
    master = start
    for row in edits:
        if row["instance"] != instance:
            continue
        if row["old"] != master:
            raise Failure(f"{row['edit']} of {instance} expects {row['old']}, the instance holds {master}")
        master = row["new"]
    return master


def scene_lines(stdout, scenes):
    lines = {}
    for line in stdout.splitlines():
        for scene in scenes:
            if re.search(rf"(^|\W){re.escape(scene)}(\W|$)", line):
                lines[scene] = line
    return lines


def new_hold_count(line):
    """Read the new hold violation count from one scene line of review.

    The line is either labelled or the bare columns scene, WNS, TNS, new hold, new slew, new cap.
    """
    fields = line.split()
    if len(fields) == 6 and all(re.match(r"^[-+]?\d+(\.\d+)?$", field) for field in fields[1:]):
        return int(float(fields[3]))
    patterns = [
        r"new[_ -]?hold[_ -]?(?:violations?|viol)?\s*[=:]?\s*(\d+)",
        r"hold[_ -]?(?:violations?|viol)[_ -]?(?:new|added)\s*[=:]?\s*(\d+)",
        r"(?:new|added)\s+hold\s+(?:violations?)?\s*[=:]?\s*(\d+)",
    ]
    for pattern in patterns:
        match = re.search(pattern, line, re.I)
        if match:
            return int(match.group(1))
    raise Failure(f"no new hold count in review line: {line}")


# tests

def liberty_reader(runner):
    case = runner.case("liberty_reader")
    predicted = runner.out("predicted.tsv")
    result = runner.run("predict", "--export", f"{case}/export", "--changes", f"{case}/changes.tsv", "--out", predicted)
    check(result.returncode == 0, "predict exits 0")
    table = {(row["scene"], row["pin"], row["check"]): float(row["slack"]) for row in read_table(predicted)}
    for row in read_expect(case):
        key = (row["scene"], row["pin"], row["check"])
        expected = float(row["value"])
        if key not in table:
            raise Failure(f"predict gives no slack for {' '.join(key)}")
        error = table[key] - expected
        check(abs(error) <= 0.1, f"{' '.join(key)}: predicted {table[key]:.4f}, tables give {expected:.4f}")


def bad_export(runner, name):
    case = runner.case(name)
    expect = read_expect(case)[0]
    table, line = expect["pin"], int(float(expect["value"]))
    out = runner.out("plan.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out)
    check(result.returncode == 2, "bad input exits 2")
    errors = [text for text in result.stderr.splitlines() if text.startswith("chinook-engine: error: ")]
    check(len(errors) == 1, "exactly one error line on stderr")
    message = errors[0]
    check(table in message, f"error names {table}")
    check(re.search(rf"(line\s*{line}\b|:{line}(:|\s|$))", message) is not None, f"error names line {line}")


def guard_not_target(runner):
    case = runner.case("guard_not_target")
    export = f"{case}/export"
    guarded = ("u_a1", "u_a2")

    say("recover on the start")
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", export, "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    for name in guarded:
        check(not edits_of(edits, name), f"{name} on the +1.2 ps path is left alone")
    check(edits_of(edits, "u_b1", ("swap",)), "u_b1 on the path with room is swapped")

    say("joint plan on the start")
    out = runner.out("plan.tsv")
    result = runner.run("plan", "--export", export, "--out", out)
    check(result.returncode == 0, "plan exits 0")
    edits = runner.edits(out)
    for name in guarded:
        check(not edits_of(edits, name), f"plan leaves {name} alone")

    say("mend with nothing changed")
    out = runner.out("mend.tsv")
    result = runner.run("mend", "--start", export, "--after", export, "--noise", f"{case}/noise.tsv", "--out", out)
    check(result.returncode == 0, "mend exits 0")
    check(not runner.edits(out), "mend makes no edit")

    say("review of an empty round")
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", export, "--before", export, "--after", export,
                        "--changes", f"{case}/empty_changes.tsv", "--out", out)
    check(result.returncode == 0, "review exits 0")
    check(not runner.edits(out), "review undoes nothing")


def round_blames_only_new(runner):
    case = runner.case("round_blames_only_new")
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    check(not runner.edits(out), "review undoes nothing for u_capture_e/D, broken before the round")
    check(result.returncode == 0, "review predicts a pass")


def slew_margin(runner):
    case = runner.case("slew_margin")
    values = {row["item"]: float(row["value"]) for row in read_expect(case) if row["item"] != "slack"}
    say(f"u_drv/Y at SS: SLVT {values['slew_slvt']:.1f} ps, LVT {values['slew_lvt']:.1f} ps, bar {values['bar']:.1f} ps")
    out = runner.out("recover.tsv")
    result = runner.run("recover", "--export", f"{case}/export", "--round", 1, "--out", out)
    check(result.returncode == 0, "recover exits 0")
    edits = runner.edits(out)
    check(not edits_of(edits, "u_drv"), "u_drv is not swapped into the slew margin")
    check(edits_of(edits, "u_free", ("swap",)), "u_free is swapped")


def removal_hold_lower_bound(runner):
    case = runner.case("removal_hold_lower_bound")
    values = {row["item"]: float(row["value"]) for row in read_expect(case) if row["item"] != "slack"}
    say(f"u_capture/D hold at FF: start {values['hold_start']:.2f}, summed wire {values['hold_upper']:.2f},"
        f" direct wire {values['hold_lower']:.2f} ps")
    out = runner.out("structural.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    edits = runner.edits(out)
    check(not [row for row in edits if row["edit"] == "swap"], "no swap in the structural plan")
    check(not edits_of(edits, "u_hold", ("remove",)), "hold buffer u_hold is kept")
    check(edits_of(edits, "u_spare", ("remove",)), "buffer u_spare with room is removed")


def joint_plan_prefers_swap(runner):
    case = runner.case("joint_plan_prefers_swap")
    expect = read_expect(case)
    blocking = [row["value"] for row in expect if row["item"] == "blocking"]
    ratios = {row["item"]: float(row["value"]) for row in expect if row["item"].startswith("saved_per_ps")}
    say(f"u_big at SS: swap {ratios['saved_per_ps_swap']:.1f} nW/ps, downsize {ratios['saved_per_ps_downsize']:.1f} nW/ps")
    start = "BUFx12f_ASAP7_75t_SL"

    def blocked(edits):
        for row in edits_of(edits, "u_big", ("resize",)):
            base = row["new"].split("_ASAP7_75t_")[0]
            if base in blocking:
                return row["new"]
        return None

    out = runner.out("plan.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out)
    check(result.returncode == 0, "plan exits 0")
    edits = runner.edits(out)
    master = final_master(edits, "u_big", start)
    check(flavor(master) != "SL", f"u_big leaves SLVT (ends as {master})")
    check(blocked(edits) is None, "plan takes no downsize of u_big that leaves no room for its swap")

    out = runner.out("structural.tsv")
    result = runner.run("plan", "--export", f"{case}/export", "--out", out, "--structural-only")
    check(result.returncode == 0, "plan --structural-only exits 0")
    check(blocked(runner.edits(out)) is None, "structural plan takes no such downsize either")


def tns_limit_per_scene(runner):
    case = runner.case("tns_limit_per_scene")
    expect = read_expect(case)
    slacks = {}
    for row in expect:
        if row["check"] == "setup" and row["item"] in ("start", "before", "after"):
            slacks.setdefault(row["item"], {})[(row["scene"], row["pin"])] = float(row["value"])
    cell_of = {row["pin"]: row["value"] for row in expect if row["item"] == "swapped"}
    round_edits = {row["instance"]: row for row in read_table(f"{case}/changes.tsv")}

    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/start", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    undo = runner.edits(out)
    check(undo, "review undoes some swaps")
    undone = set()
    for row in undo:
        original = round_edits.get(row["instance"])
        wanted = original["old"] if original else "a swap of this round"
        check(original is not None and row["edit"] == "swap" and row["new"] == wanted,
              f"undo of {row['instance']} swaps it back to {wanted}")
        undone.add(row["instance"])
    say(f"{len(undone)} of {len(round_edits)} swaps undone, exit {result.returncode}")

    # Rebuild each scene's TNS with the undone swaps back at their before slacks.
    scenes = sorted({scene for scene, _ in slacks["after"]})
    for scene in scenes:
        totals = {}
        for state in ("start", "before"):
            totals[state] = sum(min(0.0, value) for (name, _), value in slacks[state].items() if name == scene)
        tns = 0.0
        for (name, pin), value in slacks["after"].items():
            if name == scene:
                if cell_of.get(pin) in undone:
                    value = slacks["before"][(name, pin)]
                tns += min(0.0, value)
        limit = min(totals["start"], totals["before"])
        check(tns >= limit - 0.1, f"{scene}: TNS with the undo {tns:.2f} ps, start {totals['start']:.2f},"
              f" before the round {totals['before']:.2f}")


def hold_mended_without_noise_exemption(runner):
    case = runner.case("hold_mended_without_noise_exemption")
    out = runner.out("mend.tsv")
    result = runner.run("mend", "--start", f"{case}/start", "--after", f"{case}/after",
                        "--noise", f"{case}/noise.tsv", "--out", out)
    edits = runner.edits(out)
    mended = edits_of(edits, "u_h1", ("swap", "resize"))
    check(mended, "mend edits u_h1 on the hold path of u_capture/D")
    for row in mended:
        check(flavor(row["new"]) in ("L", "R") and row["edit"] == "swap", f"u_h1 moves to a slower flavor ({row['new']})")
    check(result.returncode == 0, "mend exits 0")


def new_violation_by_endpoint(runner):
    case = runner.case("new_violation_by_endpoint")
    expected = {row["scene"]: int(float(row["value"])) for row in read_expect(case) if row["item"] == "new_hold"}
    out = runner.out("undo.tsv")
    result = runner.run("review", "--start", f"{case}/before", "--before", f"{case}/before", "--after", f"{case}/after",
                        "--changes", f"{case}/changes.tsv", "--out", out)
    lines = scene_lines(result.stdout, expected)
    for scene, count in sorted(expected.items()):
        if scene not in lines:
            raise Failure(f"review prints no line for {scene}")
        check(new_hold_count(lines[scene]) == count, f"{scene}: {count} new hold violation(s) reported")
    check(result.returncode == 1, "review exits 1")


def undo_includes_sibling_loads(runner):
    case = runner.case("undo_includes_sibling_loads")
    expect = [row for row in read_expect(case) if row["item"] == "undo"][0]
    out = runner.out("undo.tsv")
    runner.run("review", "--start", f"{case}/before", "--before", f"{case}/before", "--after", f"{case}/after",
               "--changes", f"{case}/changes.tsv", "--out", out)
    undo = edits_of(runner.edits(out), "u_x", ("swap",))
    check(undo and undo[-1]["new"] == expect["value"], f"undo swaps u_x back to {expect['value']}")


TESTS = {
    "engine_liberty_reader": liberty_reader,
    "engine_export_rejects_bad_version": lambda runner: bad_export(runner, "export_rejects_bad_version"),
    "engine_export_rejects_bad_unit": lambda runner: bad_export(runner, "export_rejects_bad_unit"),
    "engine_export_rejects_bad_field_count": lambda runner: bad_export(runner, "export_rejects_bad_field_count"),
    "engine_guard_not_target": guard_not_target,
    "engine_round_blames_only_new": round_blames_only_new,
    "engine_slew_margin": slew_margin,
    "engine_removal_hold_lower_bound": removal_hold_lower_bound,
    "engine_joint_plan_prefers_swap": joint_plan_prefers_swap,
    "engine_tns_limit_per_scene": tns_limit_per_scene,
    "engine_hold_mended_without_noise_exemption": hold_mended_without_noise_exemption,
    "engine_new_violation_by_endpoint": new_violation_by_endpoint,
    "engine_undo_includes_sibling_loads": undo_includes_sibling_loads,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--engine", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = os.path.join(options.work, options.test)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    say(f"{options.test}: engine {options.engine}")
    try:
        if not os.environ.get("FLOW_HOME"):
            raise Failure("FLOW_HOME is not set, so the manifests' Liberty paths cannot be read")
        TESTS[options.test](Runner(options.engine, options.cases, work))
    except Failure as failure:
        say(f"FAIL {options.test}: {failure}")
        return 1
    say(f"PASS {options.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
