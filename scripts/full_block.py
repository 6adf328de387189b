#!/usr/bin/env python3
# Full-size results of one block, stage by stage
#
# usage: scripts/full_block.py DESIGN [--cores N] [--only STAGE ...]
# Each stage writes under build/full/DESIGN/STAGE.partial and renames it to STAGE when it ends, with
# a key.txt of the content it was made from. A stage whose folder holds the current key is taken as
# done, so a stopped run resumes at the stage it was in, and a changed input redoes its stage and
# every stage after it. build/full/DESIGN/stages.tsv gets each stage's time and peak memory.

import argparse
import contextlib
import fcntl
import hashlib
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("stock", "start", "swap", "all", "drc", "gatesim", "replay")

# Stages of the vector units that take 9 to 19 GB (a detailed route or six timing sessions). Two of
# them at once run the 48 GB machine out of memory, so they take one lock, and a second full_block.py
# of the other vector unit waits for it.
HEAVY_DESIGNS = ("vecunit", "vecunit9")
HEAVY_STAGES = ("stock", "swap", "all", "replay")

# Files of the tool and its judgement. The block's own sources and flow settings reach the later
# stages through the stock run's key.
TOOL_FOLDERS = ("bin/", "engine/", "tcl/", "scripts/", "tests/block/", "tests/cases/asap7.tcl", "CMakeLists.txt")


def say(text):
    print(f"full_block: {text}", flush=True)


def digest_files(paths):
    total = hashlib.sha256()
    for path in sorted(paths):
        total.update(path.encode() + b"\0")
        with open(os.path.join(ROOT, path), "rb") as stream:
            total.update(hashlib.sha256(stream.read()).digest())
    return total.hexdigest()


def tool_digest(design):
    listed = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    own = (f"tests/cases/{design}/", f"signoff/{design}.", f"designs/{design}.json", "signoff/pending")
    paths = [path for path in listed.stdout.splitlines()
             if path.startswith(TOOL_FOLDERS + own) and os.path.isfile(os.path.join(ROOT, path))]
    if not paths:
        raise SystemExit("full_block: git lists no file of the tool")
    return digest_files(paths)


@contextlib.contextmanager
def heavy(design, stage):
    """Hold the lock of the heavy stages while a vector unit runs one."""
    if design not in HEAVY_DESIGNS or stage not in HEAVY_STAGES:
        yield
        return
    path = os.path.join(ROOT, "build", "full", "heavy.lock")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a+") as stream:
        try:
            fcntl.flock(stream, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            stream.seek(0)
            say(f"{design} {stage} waits for {stream.read().strip() or 'another heavy stage'}")
            fcntl.flock(stream, fcntl.LOCK_EX)
        stream.seek(0)
        stream.truncate()
        stream.write(f"{design} {stage} (pid {os.getpid()})\n")
        stream.flush()
        try:
            yield
        finally:
            stream.seek(0)
            stream.truncate()
            fcntl.flock(stream, fcntl.LOCK_UN)


def stock_key(design):
    link = os.path.join(ROOT, "build", f"stock-{design}")
    if not os.path.islink(link):
        raise SystemExit(f"full_block: {link} is missing after the stock stage")
    return os.path.basename(os.readlink(link))


def stock_peak(design):
    """Largest peak memory in kB of the stock run's stages, as flow/stock.sh records them."""
    link = os.path.join(ROOT, "build", f"stock-{design}")
    peaks = [0]
    for name in os.listdir(link) if os.path.isdir(link) else []:
        if name.startswith("memory."):
            words = open(os.path.join(link, name)).read().split()
            peaks.append(int(words[-1]) if words and words[-1].isdigit() else 0)
    return max(peaks)


class Block:
    def __init__(self, design, cores):
        self.design = design
        self.cores = cores
        self.folder = os.path.join(ROOT, "build", "full", design)
        os.makedirs(self.folder, exist_ok=True)
        self.setup = os.path.join(ROOT, "tests", "cases", design, "setup.tcl")
        self.results = os.path.join(ROOT, "build", f"stock-{design}", "results", "asap7", design, "base")
        self.keys = {}

    def path(self, stage, *parts):
        return os.path.join(self.folder, stage, *parts)

    def key(self, stage):
        if stage not in self.keys:
            before = STAGES[STAGES.index(stage) - 1]
            text = f"{stage} {self.key(before) if before != 'stock' else stock_key(self.design)} {tool_digest(self.design)}"
            self.keys[stage] = hashlib.sha256(text.encode()).hexdigest()[:16]
        return self.keys[stage]

    def done(self, stage):
        key_file = self.path(stage, "key.txt")
        return os.path.isfile(key_file) and open(key_file).read().strip() == self.key(stage)

    def run(self, stage, commands):
        """Run a stage's commands in its partial folder, and rename the folder once every command passed."""
        if self.done(stage):
            say(f"{self.design} {stage} already done (key {self.key(stage)})")
            return
        with heavy(self.design, stage):
            self.run_commands(stage, commands)

    def run_commands(self, stage, commands):
        final, partial = self.path(stage), self.path(stage) + ".partial"
        shutil.rmtree(final, ignore_errors=True)
        shutil.rmtree(partial, ignore_errors=True)
        os.makedirs(partial)
        say(f"{self.design} {stage} started {time.strftime('%H:%M:%S', time.gmtime())} (key {self.key(stage)})")
        start, peak = time.time(), 0
        for number, command in enumerate(commands(partial)):
            log = os.path.join(partial, f"command{number}.log")
            memory = os.path.join(partial, f"command{number}.memory")
            with open(log, "w") as stream:
                code = subprocess.call(["/usr/bin/time", "-f", "%M", "-o", memory] + command, cwd=ROOT,
                                       stdout=stream, stderr=subprocess.STDOUT)
            if os.path.isfile(memory):
                lines = open(memory).read().split()
                peak = max(peak, int(lines[-1]) if lines and lines[-1].isdigit() else 0)
            if code != 0:
                self.record(stage, "fail", time.time() - start, peak)
                raise SystemExit(f"full_block: {self.design} {stage} failed (exit {code}), see {log}")
        with open(os.path.join(partial, "key.txt"), "w") as stream:
            stream.write(self.key(stage) + "\n")
        shutil.rmtree(final, ignore_errors=True)
        os.rename(partial, final)
        self.record(stage, "pass", time.time() - start, peak)

    def record(self, stage, verdict, seconds, peak):
        path = os.path.join(self.folder, "stages.tsv")
        new = not os.path.isfile(path)
        with open(path, "a") as stream:
            if new:
                stream.write("stage\tkey\tverdict\tseconds\tpeak_mb\tfinished\n")
            key = self.keys.get(stage, "-")
            stream.write(f"{stage}\t{key}\t{verdict}\t{seconds:.0f}\t{peak // 1024}\t"
                         f"{time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())}\n")
        say(f"{self.design} {stage} {verdict} in {seconds:.0f} s, peak {peak // 1024} MB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--cores", type=int, default=os.cpu_count())
    parser.add_argument("--only", nargs="+", choices=STAGES, help="run these stages (their inputs must be done)")
    arguments = parser.parse_args()
    block = Block(arguments.design, arguments.cores)
    design = block.design
    wanted = arguments.only or STAGES
    recover = [sys.executable, "scripts/recover_full.py", "--design", design]
    result = block.path("all", "recover", "output", "block", f"{design}.odb")

    # stock flow, kept by flow/stock.sh under its own key
    if "stock" in wanted:
        # A finished stock run is only checked by its key, so it takes no lock.
        link = os.path.join(ROOT, "build", f"stock-{design}")
        finished = os.path.isfile(os.path.join(link, "stamp.gds"))
        with heavy(design, "stock" if not finished else "checked"):
            start, status = time.time(), subprocess.call(["flow/stock.sh", design, str(block.cores)], cwd=ROOT)
        block.record("stock", "pass" if status == 0 else "fail", time.time() - start, stock_peak(design))
        if status != 0:
            raise SystemExit(f"full_block: {design} stock flow failed")
    block.keys["stock"] = stock_key(design)

    stages = {
        "start": lambda out: [["scripts/start_record.sh", design, os.path.join(block.results, "6_final.odb"), out]],
        "swap": lambda out: [recover + ["--edits", "swap", "--work", os.path.join(out, "recover")]],
        "all": lambda out: [recover + ["--edits", "all", "--work", os.path.join(out, "recover")]],
        "drc": lambda out: [[sys.executable, "scripts/drc_compare.py", "--design", design, "--start",
                             os.path.join(block.results, "6_final.odb"), "--result", result, "--out",
                             os.path.join(out, "compare"), "--jobs", str(block.cores)]],
        "gatesim": lambda out: [["signoff", "run", f"signoff/{design}.toml", "--only", "gatesim", "-D",
                                 f"odb={result}", "-D", "role=result", "--out", os.path.join(out, "signoff")]],
        "replay": lambda out: [[sys.executable, "scripts/replay_full.py", "--design", design, "--run",
                                block.path("all", "recover", "output"), "--setup",
                                block.path("all", "recover", "recover", "setup_noise.tcl"), "--noise",
                                block.path("all", "recover", "recover", "null_eco", "noise.tsv"), "--work", out]],
    }
    for stage in STAGES[1:]:
        if stage in wanted:
            block.run(stage, stages[stage])
    say(f"{design}: every stage asked for is done")


if __name__ == "__main__":
    main()
