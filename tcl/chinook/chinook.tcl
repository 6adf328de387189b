# chinook package

package provide chinook 1.0

namespace eval chinook {
    variable home [file dirname [file normalize [info script]]]
    variable units "time=ps cap=fF length=um power=pW res=ohm"
    variable version 1
}

foreach part {setup table session scene design edit check structural run release} {
    source [file join $chinook::home $part.tcl]
}

# messages and errors

proc chinook::say {message} {
    puts "chinook: $message"
    flush stdout
}

# Bad input exits 2, a failed check or bar exits 1.
proc chinook::input_error {file item reason} {
    return -code error -errorcode {CHINOOK INPUT} "$file: $item: $reason"
}

proc chinook::fail {message} {
    return -code error -errorcode {CHINOOK FAIL} $message
}

proc chinook::bar_failed {message} {
    return -code error -errorcode {CHINOOK BAR} $message
}

# numbers

proc chinook::number {value} {
    if {$value eq "-" || $value eq ""} {
        return -
    }
    if {![string is double -strict $value] || [string match -nocase *inf* $value] \
            || [string match -nocase *nan* $value]} {
        return -
    }
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    if {$text eq "-0" || $text eq ""} {
        set text 0
    }
    return $text
}

proc chinook::peak_mb {} {
    set peak 0
    catch {
        set channel [open /proc/self/status]
        foreach line [split [read $channel] \n] {
            if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} {
                set peak [expr {$kilobytes / 1024}]
            }
        }
        close $channel
    }
    return $peak
}

proc chinook::temporary {name} {
    set folder [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    return [file join $folder chinook-[pid]-$name]
}

# options

# Values are file names unless their option is in WORDS.
proc chinook::options {arguments allowed {words {}}} {
    set result [dict create]
    while {[llength $arguments]} {
        set arguments [lassign $arguments key]
        if {[string index $key 0] ne "-" || [lsearch -exact $allowed $key] < 0} {
            input_error command $key "unknown option (allowed: [join $allowed {, }])"
        }
        if {![llength $arguments]} {
            input_error command $key "needs a value"
        }
        set arguments [lassign $arguments value]
        if {$key in $words} {
            dict set result [string range $key 1 end] $value
        } else {
            dict set result [string range $key 1 end] [file normalize $value]
        }
    }
    return $result
}

proc chinook::require_option {options name command} {
    if {![dict exists $options $name]} {
        input_error command $command "-$name is required"
    }
    return [dict get $options $name]
}

# commands

proc chinook::option_value {options name {default ""}} {
    if {[dict exists $options $name]} {
        return [dict get $options $name]
    }
    return $default
}

proc chinook::check {setup_file} {
    set setup [setup::read $setup_file]
    if {[dict get $setup noise] ne ""} {
        set setup [noise_rules $setup]
    }
    check_all $setup
}

proc chinook::run {setup_file args} {
    set options [options $args {-out}]
    run_setup [setup::read $setup_file] [require_option $options out run]
}

proc chinook::export {setup_file args} {
    set options [options $args {-out -changes}]
    export_setup [setup::read $setup_file] [require_option $options out export] \
        [option_value $options changes]
}

proc chinook::replay {setup_file args} {
    set options [options $args {-changes -out -compare -stop} {-stop}]
    replay_setup [setup::read $setup_file] [require_option $options changes replay] \
        [require_option $options out replay] [option_value $options compare] [option_value $options stop]
}

proc chinook::null_eco {setup_file args} {
    set options [options $args {-nets -out}]
    null_eco_setup [setup::read $setup_file] [require_option $options nets null_eco] \
        [require_option $options out null_eco]
}

proc chinook::same_folder {first second} {
    if {![file isdirectory $first] || ![file isdirectory $second]} {
        return [expr {$first eq $second}]
    }
    file stat $first first_stat
    file stat $second second_stat
    return [expr {$first_stat(dev) == $second_stat(dev) && $first_stat(ino) == $second_stat(ino)}]
}

# An earlier judgement in -out is removed before any input is checked, so that a judgement that
# stops on bad input leaves no record that could be taken for its own. A folder that the judgement
# reads is refused first, because clearing it would destroy an input.
proc chinook::clear_judgement {out block start} {
    foreach {folder item} [list $block block $start start] {
        if {$folder ne "" && [same_folder $folder $out]} {
            input_error $folder $item "must be another folder than -out"
        }
    }
    foreach name {record.tsv violations.tsv start.tsv work sta signoff_start signoff_result signoff_decks
            signoff_start.log signoff_result.log signoff_decks.log} {
        file delete -force [file join $out $name]
    }
}

proc chinook::judge_command {setup_file args} {
    set options [options $args {-block -out -signoff -start -decks}]
    set out [require_option $options out judge]
    clear_judgement $out [option_value $options block] [option_value $options start]
    set setup [setup::read $setup_file]
    lassign [judged_block $setup [require_option $options block judge]] block run
    if {![dict exists $options signoff]} {
        foreach name {start decks} {
            if {[dict exists $options $name]} {
                input_error command -$name "needs -signoff"
            }
        }
        judge_setup $setup $block $out $run
        return
    }
    release::judge $setup $block $run $out [dict get $options signoff] [option_value $options start] \
        [option_value $options decks]
}

# entry point

proc chinook::main {args} {
    set started [clock milliseconds]
    set code [catch {
        set args [lassign $args command setup_file]
        if {$command ni {check run judge export replay null_eco}} {
            input_error command $command "unknown command"
        }
        if {$setup_file eq ""} {
            input_error command $command "no setup file given"
        }

        # chinook::judge compares figures, so the command has a name of its own.
        set procedure [expr {$command eq "judge" ? "judge_command" : $command}]
        $procedure $setup_file {*}$args
    } message options]
    catch {session::stop_all}

    if {$code == 0} {
        say "$command done in [expr {([clock milliseconds] - $started) / 1000}] s"
        return 0
    }
    switch -- [dict get $options -errorcode] {
        {CHINOOK INPUT} {
            puts stderr "chinook: error: $message"
            return 2
        }
        {CHINOOK BAR} {
            puts stderr "chinook: bar failed: $message"
            return 1
        }
        {CHINOOK FAIL} {
            puts stderr "chinook: failed: $message"
            return 1
        }
        default {
            puts stderr "chinook: internal error: $message"
            puts stderr [dict get $options -errorinfo]
            return 1
        }
    }
}

# OpenDB keeps escapes in some names, and the tables never do.
proc chinook::plain {name} {
    return [string map {\\ {}} $name]
}

proc chinook::escaped_forms {name} {
    return [list $name [regsub -all {([\[\]])} $name {\\\1}] [regsub -all {([\[\]/])} $name {\\\1}]]
}

proc chinook::find_inst {name} {
    set block [ord::get_db_block]
    foreach form [escaped_forms $name] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc chinook::find_net {name} {
    set block [ord::get_db_block]
    foreach form [escaped_forms $name] {
        set net [$block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}
