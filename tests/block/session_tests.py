#!/usr/bin/env python3
# Session replies

import argparse
import gzip
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from block_common import Block, Failure, absolute, check, run, say, tcl_words  # noqa: E402

# The reply text is built from these pieces, each behind a numbered net name so that no two stretches of
# it are alike. The pieces hold every character that the reply encoding or a Tcl list treats specially,
# and the session protocol's own line heads.
SAMPLE = r"""proc sample {size} {
    set pieces [list { } \\ \\n \[ \] \{ \} \n \t \" \$ {;} {#chinook-reply 0 } {#chinook-part } \\\\ \n\n \
        {u_lane[3]/a\[2\]} {set x [list {a b} c]} "\\\n" { trailing \\} \r \r\n \\r]
    set parts {}
    set length 0
    for {set index 0} {$length < $size} {incr index} {
        set part net$index[lindex $pieces [expr {$index % [llength $pieces]}]]
        lappend parts $part
        incr length [string length $part]
    }
    return [string range [join $parts ""] 0 [expr {$size - 1}]]
}
"""

DRIVER = r"""# Reply probe
lappend auto_path $tcl_folder
package require chinook
eval $sample

# Find the smallest result whose encoded text has at least the given length.
proc size_for {target} {
    set low 0
    set high $target
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[string length [chinook::session::encode [sample $middle]]] >= $target} {
            set high $middle
        } else {
            set low [expr {$middle + 1}]
        }
    }
    return $low
}

proc shown {text} {
    return [string map {\\ \\\\ \n \\n \t \\t \r \\r} $text]
}

# Print one line per reply: ok, or the first character at which it differs.
proc report {label size expected reply milliseconds} {
    set encoded [string length [chinook::session::encode $expected]]
    if {$reply eq $expected} {
        puts "reply $label: ok ($size characters, $encoded encoded, $milliseconds ms)"
        flush stdout
        return
    }
    set index 0
    set length [expr {min([string length $expected], [string length $reply])}]
    while {$index < $length && [string index $expected $index] eq [string index $reply $index]} {
        incr index
    }
    set window [expr {$index + 24}]
    puts "reply $label: differs ($size characters, $encoded encoded): [string length $reply] characters came\
        back, first difference at $index, expected \"[shown [string range $expected $index $window]]\"\
        got \"[shown [string range $reply $index $window]]\""
    flush stdout
}

chinook::session::set_folder $session_folder
chinook::session::start probe $session_folder
chinook::session::start second $session_folder
chinook::session::broadcast {probe second} $sample

# Sizes by encoded length, around the 1,000-character pieces and the 4,096-byte buffer. The reply line
# head "#chinook-reply 0 " is 17 bytes, so 4,079 encoded characters fill a line of 4,096.
set sizes {0 1 5 65536 1048576 1400000}
foreach target {999 1000 1001 1999 2000 2001 3000 4078 4079 4080 4095 4096 4097 4113 8192} {
    lappend sizes [size_for $target]
}
set sizes [lsort -integer -unique $sizes]
puts "sizes: $sizes"

# Take each size as a result.
foreach size $sizes {
    set expected [sample $size]
    set started [clock milliseconds]
    set reply [chinook::session::call probe [list sample $size]]
    report result_$size $size $expected $reply [expr {[clock milliseconds] - $started}]
}

# Take input errors, which the tool returns as they came, and a plain error with its trace.
foreach size [list [size_for 4096] 1048576] {
    set expected [sample $size]
    set started [clock milliseconds]
    set code [catch {chinook::session::call probe [list error [sample $size] {} {CHINOOK INPUT}]} reply options]
    set milliseconds [expr {[clock milliseconds] - $started}]
    set error_code [expr {[dict exists $options -errorcode] ? [dict get $options -errorcode] : "none"}]
    if {$code != 1 || $error_code ne {CHINOOK INPUT}} {
        puts "reply input_error_$size: differs (code $code, error code $error_code)"
    } else {
        report input_error_$size $size $expected $reply $milliseconds
    }
}
set size [size_for 8192]
set expected [sample $size]
set code [catch {chinook::session::call probe [list error [sample $size]]} reply]
set head "session probe: $expected\n"
if {$code != 1} {
    puts "reply error_$size: differs (no error raised)"
} else {
    report error_$size $size $head [string range $reply 0 [expr {[string length $head] - 1}]] 0
}

# Take two large results at once, read side by side.
set expected [sample 1048576]
set started [clock milliseconds]
set results [chinook::session::broadcast {probe second} {sample 1048576}]
set milliseconds [expr {[clock milliseconds] - $started}]
foreach name {probe second} {
    report both_$name 1048576 $expected [dict get $results $name] $milliseconds
}

chinook::session::stop_all
puts done
"""


def tcl_value(text):
    return "{" + text + "}"


def session_reply_sizes(options):
    """Replies from empty to 1.4 MB come back from a session as the tool's process builds them."""
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    tcl_folder = os.path.join(options.root, "tcl")
    if not os.path.isfile(os.path.join(tcl_folder, "chinook", "session.tcl")):
        raise Failure(f"{tcl_folder}/chinook/session.tcl is missing")
    work = os.path.join(options.work, "session_reply_sizes")
    shutil.rmtree(work, ignore_errors=True)
    sessions = os.path.join(work, "sessions")
    os.makedirs(sessions)

    # The driver runs in openroad, as bin/chinook runs the tool.
    driver = os.path.join(work, "driver.tcl")
    with open(driver, "w") as stream:
        stream.write(f"set tcl_folder {tcl_value(tcl_folder)}\n")
        stream.write(f"set session_folder {tcl_value(sessions)}\n")
        stream.write(f"set sample {tcl_value(SAMPLE)}\n")
        stream.write(DRIVER)
    code, lines = run(["openroad", "-no_splash", "-no_init", "-exit", driver], os.path.join(work, "driver.log"),
                      240, work)
    check(code == 0 and lines and lines[-1] == "done", f"the driver ends with done (exit {code})")

    # Every size and kind must have come back.
    sizes = [line for line in lines if line.startswith("sizes: ")]
    check(len(sizes) == 1, f"the driver names its sizes ({sizes[0] if sizes else 'none'})")
    sizes = [int(word) for word in sizes[0].split()[1:]]
    check(min(sizes) == 0 and max(sizes) >= 1 << 20, f"{len(sizes)} sizes from {min(sizes)} to {max(sizes)} characters")
    replies = {}
    for line in lines:
        match = re.match(r"reply (\S+): (ok|differs)", line)
        if match:
            replies[match.group(1)] = (match.group(2), line)
    labels = [f"result_{size}" for size in sizes]
    labels += [label for label in replies if label.startswith(("input_error_", "error_"))]
    labels += ["both_probe", "both_second"]
    missing = [label for label in labels if label not in replies]
    check(not missing and len([label for label in replies if "error" in label]) == 3,
          f"every reply is reported ({len(replies)}{', missing ' + ' '.join(missing) if missing else ''})")
    wrong = [replies[label][1] for label in labels if replies[label][0] != "ok"]
    if wrong:
        for line in wrong:
            say(f"  {line}")
        raise Failure(f"{len(wrong)} of {len(labels)} replies differ from the value built in the tool's process")
    say(f"  ok: all {len(labels)} replies equal the value built in the tool's process")


# flavor map of a scene session

MAP_DRIVER = r"""# Flavor map of the design scene
lappend auto_path $tcl_folder
package require chinook
set setup [chinook::setup::read $setup_file]
set chinook::scene_list [chinook::setup::scenes $setup]
set name [chinook::design_scene $setup]
lassign [lsearch -inline -index 0 $chinook::scene_list $name] name mode corner
puts "design scene $name (mode $mode, corner $corner)"
chinook::session::set_folder $session_folder
chinook::session::start $name [dict get $setup root]
set started [clock milliseconds]
chinook::session::call $name [list chinook::scene::load $setup_file $name $mode $corner $database {}]
puts "scene loaded in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Keep the reply as it came, so the test reads the words itself.
set reply [chinook::session::call $name chinook::scene::flavor_map]
chinook::session::stop_all
set channel [open $reply_file w]
fconfigure $channel -translation lf -encoding utf-8
puts -nonewline $channel $reply
close $channel
puts "corner $corner"
puts done
"""

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.MULTILINE)


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return LIBERTY_CELL.findall(stream.read())


def setup_flavor_map(block, corner):
    """Master to flavor from the setup's Liberty files of one corner, read as plain text."""
    flavors = {}
    for words in block.commands:
        if words[0] != "liberty" or words[2] != corner:
            continue
        flavor = words[1]
        for word in words[3:]:
            path = absolute(os.path.expandvars(word), block.base)
            if not os.path.isfile(path):
                raise Failure(f"Liberty file {path} of {flavor} at {corner} is missing")
            cells = liberty_cells(path)
            if not cells:
                raise Failure(f"no cell read from {path}")
            for cell in cells:
                if flavors.get(cell, flavor) != flavor:
                    raise Failure(f"{cell} is in the Liberty of {flavors[cell]} and {flavor} at {corner}")
                flavors[cell] = flavor
    return flavors


def session_flavor_map_reduced(options):
    """The design scene's flavor map holds exactly the masters of the setup's flavor Liberty, each with its flavor."""
    block = Block(options, "session_flavor_map_reduced")
    block.fresh()
    sessions = os.path.join(block.work, "sessions")
    os.makedirs(sessions)
    reply_file = os.path.join(block.work, "flavor_map.txt")
    driver = os.path.join(block.work, "driver.tcl")
    with open(driver, "w") as stream:
        for name, value in (("tcl_folder", os.path.join(block.root, "tcl")), ("session_folder", sessions),
                            ("setup_file", block.setup), ("database", block.database), ("reply_file", reply_file)):
            stream.write(f"set {name} {tcl_value(value)}\n")
        stream.write(MAP_DRIVER)
    began = time.monotonic()
    code, lines = run(["openroad", "-no_splash", "-no_init", "-exit", driver], os.path.join(block.work, "driver.log"),
                      500, block.work)
    check(code == 0 and lines and lines[-1] == "done" and os.path.isfile(reply_file),
          f"the design scene loads and hands back its flavor map ({time.monotonic() - began:.0f} s)")
    corner = [line.split()[1] for line in lines if line.startswith("corner ")][0]

    # read the map as Tcl list words
    with open(reply_file, encoding="utf-8", newline="") as stream:
        words = tcl_words(stream.read())
    # Take the words in pairs, later ones first as a Tcl dict does, so that a broken reply is still compared.
    say(f"the reply holds {len(words)} words")
    keys = words[0::2][:len(words) // 2]
    session_map = dict(zip(keys, words[1::2]))
    repeated = sorted({key for key in keys if keys.count(key) > 1})

    expected = setup_flavor_map(block, corner)
    counts = {}
    for flavor in expected.values():
        counts[flavor] = counts.get(flavor, 0) + 1
    say(f"the setup's Liberty at {corner} holds {len(expected)} masters: "
        + ", ".join(f"{count} {flavor}" for flavor, count in sorted(counts.items())))
    missing = sorted(set(expected) - set(session_map))
    extra = sorted(set(session_map) - set(expected))
    wrong = sorted(master for master in set(expected) & set(session_map) if expected[master] != session_map[master])
    for label, names in (("missing from the map", missing), ("not in the Liberty", extra),
                         ("with another flavor", wrong), ("given twice", repeated)):
        if names:
            say(f"  {len(names)} masters {label}, among them {' '.join(names[:6])}")
    check(len(words) % 2 == 0 and not (missing or extra or wrong or repeated),
          f"the map holds exactly the {len(expected)} masters, once each, with the flavor of their Liberty file"
          f" ({len(session_map)} in the reply)")
    block.database_unchanged()


TESTS = {
    "session_reply_sizes": session_reply_sizes,
    "session_flavor_map_reduced": session_flavor_map_reduced,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--setup")
    parser.add_argument("--database")
    options = parser.parse_args()
    for name in ("root", "work", "setup", "database"):
        if getattr(options, name):
            setattr(options, name, os.path.abspath(getattr(options, name)))
    if options.test == "session_flavor_map_reduced" and not (options.setup and options.database):
        parser.error("session_flavor_map_reduced needs --setup and --database")
    os.makedirs(options.work, exist_ok=True)
    say(f"{options.test}: checkout {options.root}")
    start = time.time()
    try:
        TESTS[options.test](options)
    except Failure as failure:
        say(f"FAIL {options.test}: {failure}")
        return 1
    say(f"PASS {options.test} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
