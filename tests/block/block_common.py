# Shared helpers of the block tests

import hashlib
import os
import re
import shutil
import signal
import subprocess
import threading

DESIGN = "vecunit_reduced"
FILE_ARGUMENTS = {"database": 1, "root": 1, "spef": 2, "extraction": 1, "mode": 2, "liberty": 3, "macro_liberty": 2,
                  "noise": 1}


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def check(condition, text):
    if not condition:
        raise Failure(text)
    say(f"  ok: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, timeout, cwd, quiet=False):
    """Run a command, echo its output as it comes (unless quiet), and keep it in a log."""
    say("run: " + " ".join(str(item) for item in command))
    lines = []
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen([str(item) for item in command], cwd=cwd, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, start_new_session=True)
        except FileNotFoundError as error:
            raise Failure(f"cannot start {command[0]}: {error}")
        # Kill on a timer, because a hung command prints nothing and the read below would never end.
        expired = threading.Event()

        def expire():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                if not quiet:
                    say(f"  | {line.rstrip()}")
            process.wait()
        finally:
            timer.cancel()
        if expired.is_set():
            raise Failure(f"{command[0]} ran past {timeout} s")
    say(f"  exit {process.returncode}{f' ({log})' if quiet else ''}")
    return process.returncode, lines


def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}: record with {len(fields)} fields under a header of {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


# setup files

def tcl_words(command):
    words = []
    position = 0
    while position < len(command):
        if command[position].isspace():
            position += 1
            continue
        if command[position] == "{":
            depth, end = 1, position + 1
            while depth:
                if end >= len(command):
                    raise Failure(f"unbalanced brace in setup line: {command}")
                depth += {"{": 1, "}": -1}.get(command[end], 0)
                end += 1
            words.append(command[position + 1:end - 1])
            position = end
        elif command[position] == '"':
            end = command.index('"', position + 1)
            words.append(command[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(command) and not command[end].isspace():
                end += 1
            words.append(command[position:end])
            position = end
    return words


def read_setup(path, included=None):
    """Commands of a setup as word lists, with continuation lines joined, comments dropped and
    included files read in place. Each included file is appended to the list given."""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        if line.strip() and not line.strip().startswith("#"):
            words = tcl_words(line.strip())
            if words[0] == "include":
                nested = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(path)),
                                                       os.path.expandvars(words[1])))
                if included is not None:
                    included.append(nested)
                commands.extend(read_setup(nested, included))
            else:
                commands.append(words)
    return commands


def absolute(word, folder):
    if word.startswith(("/", "$FLOW_HOME", "$PDK_ROOT", "${FLOW_HOME}", "${PDK_ROOT}")):
        return word
    return os.path.normpath(os.path.join(folder, word))


def root_folder(commands, setup_folder):
    """Folder that setup paths are relative to: the setup's own, unless root names another."""
    for words in commands:
        if words[0] == "root":
            return absolute(words[1], setup_folder)
    return setup_folder


def write_setup(path, commands, setup_folder):
    base = root_folder(commands, setup_folder)
    with open(path, "w") as stream:
        for words in commands:
            first = FILE_ARGUMENTS.get(words[0])
            if first is not None:
                folder = setup_folder if words[0] == "root" else base
                words = words[:first] + [word if word.startswith("-") else absolute(word, folder)
                                         for word in words[first:]]
            # Brace a glob with a character class, which Tcl would otherwise run as a command.
            stream.write(" ".join("{" + word + "}" if re.search(r"[\s\[\]]", word) or not word else word
                                  for word in words) + "\n")


def corner_with_role(commands, role):
    for words in commands:
        if words[0] == "corner" and "-role" in words and words[words.index("-role") + 1] == role:
            return words[1]
    raise Failure(f"the setup has no {role} corner")


def mode_files(commands):
    for words in commands:
        if words[0] == "mode":
            return words[1], words[2:]
    raise Failure("the setup has no mode")


# fixtures

class Block:
    def __init__(self, options, name):
        self.root = options.root
        self.setup = options.setup
        self.database = options.database
        self.work = os.path.join(options.work, name)
        self.work_root = options.work
        for label, path in (("setup", self.setup), ("stock database", self.database)):
            if not os.path.isfile(path):
                raise Failure(f"{label} {path} is missing (setup: written with the Tcl layer;"
                              f" database: flow/stock.sh {DESIGN})")
        self.launcher = os.path.join(self.root, "bin", "chinook")
        if not os.access(self.launcher, os.X_OK):
            raise Failure(f"launcher {self.launcher} is missing or not executable")
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        if not os.environ.get("FLOW_HOME"):
            raise Failure("FLOW_HOME is not set")
        self.included = []
        self.commands = read_setup(self.setup, self.included)
        self.setup_folder = os.path.dirname(os.path.abspath(self.setup))
        self.base = root_folder(self.commands, self.setup_folder)
        self.database_sum = sha256(self.database)

    def fresh(self, name=None):
        folder = os.path.join(self.work_root, name) if name else self.work
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        return folder

    def chinook(self, *arguments, timeout=1800, log="chinook.log"):
        return run([self.launcher] + list(arguments), os.path.join(self.work, log), timeout, self.root)

    def variant(self, name, commands):
        path = os.path.join(self.work, name)
        write_setup(path, commands, self.setup_folder)
        say(f"setup variant {path}")
        return path

    def database_unchanged(self, extra=None):
        check(sha256(self.database) == self.database_sum, "stock database unchanged (sha256)")
        if extra:
            path, digest = extra
            check(sha256(path) == digest, f"{os.path.basename(path)} unchanged (sha256)")


def engine_binary(root):
    """The engine as the launcher finds it: CHINOOK_ENGINE first, then the usual build folders."""
    if os.environ.get("CHINOOK_ENGINE"):
        candidates = [os.path.abspath(os.environ["CHINOOK_ENGINE"])]
    else:
        candidates = [os.path.join(root, "build", "cmake", "engine", "chinook-engine"),
                      os.path.join(root, "build", "engine-dev", "engine", "chinook-engine")]
    for path in candidates:
        if os.access(path, os.X_OK):
            return path
    raise Failure("no chinook-engine found (looked for " + ", ".join(candidates) + ")")
