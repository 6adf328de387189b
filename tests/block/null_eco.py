# Null ECO of the reduced block, kept by the content of its inputs

import glob
import hashlib
import os
import re
import shutil
import subprocess

import block_common as common
from block_common import FILE_ARGUMENTS, Failure, absolute, check, engine_binary, read_table, run, say, sha256

NOISE_FILES = ("nets.txt", "noise.tsv", "noise_endpoints.tsv")


def sourced_files(path, base):
    """Files that a Tcl or SDC file sources by a plain path, followed to the end."""
    found = []
    pending = [path]
    while pending:
        current = pending.pop()
        with open(current, errors="replace") as stream:
            for line in stream:
                match = re.match(r"\s*source\s+(\S+)", line)
                if not match or re.search(r"[\[$]", match.group(1)):
                    continue
                name = os.path.expandvars(absolute(match.group(1), base))
                if not os.path.isfile(name):
                    raise Failure(f"{current} sources {match.group(1)}, which is missing")
                if name not in found:
                    found.append(name)
                    pending.append(name)
    return found


def signoff_sdc():
    """The signoff installation's sdc.tcl, found as flow/common/clock_arrival.tcl finds it."""
    launcher = shutil.which("signoff")
    if launcher is None:
        raise Failure("signoff is not on PATH")
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(launcher))), "sdc.tcl")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing, and the SDC sources it")
    return path


def tool_lines():
    """OpenROAD as it runs (its version and the executable behind the launcher) and the C++ compiler."""
    lines = []
    probe = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "/dev/stdin"],
                           input="puts \"executable [info nameofexecutable]\"\n", capture_output=True, text=True,
                           timeout=600)
    executable = [line.split(" ", 1)[1] for line in probe.stdout.splitlines() if line.startswith("executable ")]
    if probe.returncode != 0 or not executable or not os.path.isfile(executable[0]):
        raise Failure(f"cannot find the openroad executable (exit {probe.returncode}): {probe.stderr.strip()}")
    version = subprocess.run(["openroad", "-version"], capture_output=True, text=True, timeout=600)
    if version.returncode != 0 or not version.stdout.strip():
        raise Failure("openroad -version printed no version")
    lines.append(f"openroad {version.stdout.strip().splitlines()[0]}")
    lines.append(f"openroad launcher {sha256(shutil.which('openroad'))}")
    lines.append(f"openroad executable {sha256(executable[0])}")
    compiler = subprocess.run(["c++", "--version"], capture_output=True, text=True, timeout=600)
    if compiler.returncode != 0:
        raise Failure("c++ --version failed")
    lines.append(f"c++ {compiler.stdout.splitlines()[0]}")
    return lines


def setup_digest(path, root):
    """sha256 of a setup file with the checkout's root written as ROOT, because a setup variant that a
    test writes names every file by its absolute path."""
    with open(path, "rb") as stream:
        text = stream.read()
    text = re.sub(re.escape(root.encode()) + rb"(?=/|\s|$)", b"ROOT", text, flags=re.MULTILINE)
    return hashlib.sha256(text).hexdigest()


def noise_key(block):
    """Key of the null ECO from the content of everything it reads, and the manifest behind it."""
    digests = {}

    # Name repository files by their relative path, so every checkout of one commit gets one key.
    def add(label, path):
        if not os.path.isfile(path):
            raise Failure(f"null ECO input {path} is missing")
        real = os.path.realpath(path)
        if real in digests:
            return
        name = os.path.abspath(path)
        if name.startswith(block.root + os.sep):
            name = os.path.relpath(name, block.root)
        digest = setup_digest(path, block.root) if label in ("setup", "setup include") else sha256(path)
        digests[real] = f"{label} {'-' if label == 'database' else name} {digest}"

    # stock block, setup and every file the setup names
    add("database", block.database)
    add("setup", block.setup)
    for path in block.included:
        add("setup include", path)
    for words in block.commands:
        first = FILE_ARGUMENTS.get(words[0])
        if first is None or words[0] == "root":
            continue
        for word in words[first:]:
            if not word.startswith("-"):
                path = os.path.expandvars(absolute(word, block.base))
                add(words[0], path)
                if words[0] in ("mode", "extraction"):
                    for sourced in sourced_files(path, block.base):
                        add(f"{words[0]} source", sourced)

    # The SDC sources this file by a computed path, which sourced_files does not follow.
    add("mode source", signoff_sdc())

    # tool code: Tcl layer, launcher, engine sources and this script
    code = [os.path.join(block.root, "bin", "chinook"), os.path.abspath(__file__), os.path.abspath(common.__file__),
            os.path.join(block.root, "CMakeLists.txt")]
    code += glob.glob(os.path.join(block.root, "tcl", "chinook", "*"))
    for folder, _, names in os.walk(os.path.join(block.root, "engine")):
        code += [os.path.join(folder, name) for name in names]
    if os.environ.get("CHINOOK_ENGINE"):
        code.append(os.path.abspath(os.environ["CHINOOK_ENGINE"]))
    for path in sorted(code):
        add("code", path)

    # The route mode decides how far the reroute reaches, so it is named even where the setup leaves it out.
    route = next((words[1] for words in block.commands if words[0] == "route"), "held")
    lines = sorted(digests.values()) + [f"route {route}"] + tool_lines()
    key = hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]
    return key, lines


def check_noise_record(block, record):
    """Every scene of the setup has exactly one number for each kind of noise."""
    rows = read_table(record)
    scenes = [f"{mode[1]}_{corner[1]}" for mode in block.commands if mode[0] == "mode"
              for corner in block.commands if corner[0] == "corner"]
    for scene in scenes:
        for item in ("wns_noise", "tns_noise", "endpoint_noise"):
            values = [row["result"] for row in rows if row["item"] == item and row["scene"] == scene]
            if len(values) != 1 or not re.fullmatch(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", values[0]):
                raise Failure(f"{record}: no single number for {item} in {scene} ({' '.join(values) or 'none'})")
    for row in rows:
        if row["item"] in ("wns_noise", "tns_noise", "endpoint_noise", "reroute_extra_nets"):
            say(f"  null ECO {row['item']} {row['scene']}: {row['result']}")
    say(f"  ok: {record} has the noise of all {len(scenes)} scenes")


def noise_cache(block):
    return os.environ.get("NOISE_CACHE") or os.path.join(block.root, "build", "null_eco")


def measure_noise(block):
    """Null ECO on the nets of the structural plan, or its cached result for the same inputs.

    Returns a setup variant that names the record."""
    key, manifest = noise_key(block)
    cached = os.path.join(noise_cache(block), common.DESIGN, key)
    null_eco = os.path.join(block.work, "null_eco")
    say(f"null ECO key {key} over {len(manifest)} inputs")

    if os.path.isdir(cached):
        say(f"null ECO: cache hit, taking the record from {cached}")
        os.makedirs(null_eco)
        for name in NOISE_FILES:
            if not os.path.isfile(os.path.join(cached, name)):
                raise Failure(f"cached null ECO {cached} has no {name}")
            shutil.copy(os.path.join(cached, name), null_eco)
        check_noise_record(block, os.path.join(null_eco, "noise.tsv"))
    else:
        say(f"null ECO: cache miss in {noise_cache(block)}, measuring")
        run_null_eco(block, null_eco)
        check_noise_record(block, os.path.join(null_eco, "noise.tsv"))

        # Store under a temporary name and rename, so a reader never sees a half-written entry.
        partial = f"{cached}.partial-{os.getpid()}"
        shutil.rmtree(partial, ignore_errors=True)
        os.makedirs(partial)
        for name in NOISE_FILES:
            shutil.copy(os.path.join(null_eco, name), partial)
        with open(os.path.join(partial, "key.txt"), "w") as stream:
            stream.write("".join(line + "\n" for line in manifest))
        try:
            os.rename(partial, cached)
            say(f"null ECO stored in {cached}")
        except OSError:
            shutil.rmtree(partial, ignore_errors=True)
            say(f"null ECO: {cached} was stored meanwhile, keeping that one")

    # The noise is a property of this stock block, so it goes into a scratch setup and never the committed one.
    record = os.path.join(null_eco, "noise.tsv")
    commands = [words for words in block.commands if words[0] != "noise"] + [["noise", record]]
    return block.variant("setup_noise.tcl", commands)


def run_null_eco(block, null_eco):
    """Export the start, plan the structural edits and reroute their nets with no cell changed."""
    engine = engine_binary(block.root)

    # export the start
    export = os.path.join(block.work, "export_start")
    code, _ = block.chinook("export", block.setup, "-out", export, log="export.log")
    check(code == 0, "export of the start exits 0")

    # plan the structural edits
    threads = next((words[1] for words in block.commands if words[0] == "threads"), "6")
    plan = os.path.join(block.work, "plan.tsv")
    code, _ = run([engine, "plan", "--export", export, "--out", plan, "--structural-only", "--threads", threads],
                  os.path.join(block.work, "plan.log"), 1800, block.root)
    check(code == 0, "structural plan exits 0")

    # Keep only the edit kinds the setup allows, as the run does.
    allowed = next((words[1:] for words in block.commands if words[0] == "edits"), ["swap", "resize", "remove"])
    touched = {row["instance"] for row in read_table(plan)
               if row["edit"] in ("remove", "resize") and row["edit"] in allowed}
    say(f"structural plan: {len(touched)} instances removed or resized")

    # list the nets on their pins
    nets = set()
    for row in read_table(os.path.join(export, "pins.tsv")):
        instance, slash, _ = row["pin"].rpartition("/")
        if slash and instance in touched and row["net"] != "-":
            nets.add(row["net"])
    check(nets, f"{len(nets)} nets on the pins of the planned edits")
    nets_file = os.path.join(block.work, "null_eco_nets.txt")
    with open(nets_file, "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(nets)))

    # reroute them with no cell changed
    code, _ = block.chinook("null_eco", block.setup, "-nets", nets_file, "-out", null_eco, timeout=5400,
                            log="null_eco.log")
    check(code == 0, "null ECO exits 0")
    shutil.copy(nets_file, os.path.join(null_eco, "nets.txt"))
