# OpenROAD sessions

namespace eval chinook::session {
    variable workers {}
    variable folder ""
    variable timeout_s 7200
    variable marker "#chinook-end"
}

proc chinook::session::openroad_command {script} {
    return [list openroad -no_splash -no_init -exit $script]
}

proc chinook::session::set_folder {path} {
    variable folder
    file mkdir $path
    set folder $path
}

# Start a session that reads commands from its standard input until it is stopped.
proc chinook::session::start {name directory} {
    variable workers
    variable folder
    set serve [file join $chinook::home serve.tcl]
    set log [file join $folder $name.log]
    set previous [pwd]
    cd $directory
    set channel [open "|[openroad_command $serve] 2>@1" r+]
    cd $previous
    fconfigure $channel -blocking 0 -buffering line -encoding utf-8
    set log_channel [open $log w]
    dict set workers $name [dict create channel $channel log $log log_channel $log_channel \
        state idle reply {} parts {} pid [pid $channel]]
    fileevent $channel readable [list chinook::session::readable $name]
    return $name
}

proc chinook::session::readable {name} {
    variable workers
    set channel [dict get $workers $name channel]
    set log_channel [dict get $workers $name log_channel]
    while {[gets $channel line] >= 0} {
        if {[string match "#chinook-part *" $line]} {
            set parts [dict get $workers $name parts]
            append parts [string range $line [string length "#chinook-part "] end]
            dict set workers $name parts $parts
        } elseif {[string match "#chinook-reply *" $line]} {
            set code [lindex [split $line] 1]
            set text [dict get $workers $name parts]
            append text [string range $line [expr {[string length "#chinook-reply $code "]}] end]
            dict set workers $name parts {}
            set text [string map {\\n \n \\r \r \\\\ \\} $text]
            dict set workers $name reply [list $code $text]
            dict set workers $name state done
            set ::chinook::session::event $name
        } else {
            puts $log_channel $line
        }
    }
    if {[eof $channel]} {
        fileevent $channel readable {}
        flush $log_channel
        if {[dict get $workers $name state] eq "busy"} {
            dict set workers $name reply [list 1 "session $name ended: [tail [dict get $workers $name log]]"]
        }
        dict set workers $name state dead
        set ::chinook::session::event $name
    }
}

proc chinook::session::tail {path} {
    if {[catch {open $path} channel]} {
        return ""
    }
    set lines [lrange [split [string trim [read $channel]] \n] end-5 end]
    close $channel
    return [join $lines " | "]
}

proc chinook::session::send {name script} {
    variable workers
    variable marker
    if {[dict get $workers $name state] eq "dead"} {
        chinook::fail "session $name is not running: [tail [dict get $workers $name log]]"
    }
    set channel [dict get $workers $name channel]
    puts $channel $script
    puts $channel $marker
    flush $channel
    dict set workers $name state busy
}

# Wait for every named session to answer, and raise the first error among them.
proc chinook::session::wait {names} {
    variable workers
    variable timeout_s
    set deadline [expr {[clock seconds] + $timeout_s}]
    while 1 {
        set pending {}
        foreach name $names {
            if {[dict get $workers $name state] eq "busy"} {
                lappend pending $name
            }
        }
        if {![llength $pending]} {
            break
        }
        if {[clock seconds] > $deadline} {
            chinook::fail "sessions [join $pending {, }] gave no answer within $timeout_s s"
        }
        set timer [after 1000 {set ::chinook::session::event tick}]
        vwait ::chinook::session::event
        after cancel $timer
    }

    set results {}
    foreach name $names {
        lassign [dict get $workers $name reply] code text
        if {[dict get $workers $name state] ne "dead"} {
            dict set workers $name state idle
        }
        if {$code == 2} {
            return -code error -errorcode {CHINOOK INPUT} $text
        }
        if {$code != 0} {
            chinook::fail "session $name: $text"
        }
        dict set results $name $text
    }
    return $results
}

proc chinook::session::call {name script} {
    send $name $script
    return [dict get [wait [list $name]] $name]
}

proc chinook::session::broadcast {names script} {
    foreach name $names {
        send $name $script
    }
    return [wait $names]
}

proc chinook::session::names {} {
    variable workers
    return [dict keys $workers]
}

proc chinook::session::pid_of {name} {
    variable workers
    return [dict get $workers $name pid]
}

proc chinook::session::stop {name} {
    variable workers
    if {![dict exists $workers $name]} {
        return
    }
    set channel [dict get $workers $name channel]
    catch {fileevent $channel readable {}}
    catch {fconfigure $channel -blocking 1}
    catch {close $channel w}
    catch {
        while {[gets $channel line] >= 0} {
            puts [dict get $workers $name log_channel] $line
        }
    }
    catch {close $channel}
    catch {close [dict get $workers $name log_channel]}
    set workers [dict remove $workers $name]
}

proc chinook::session::stop_all {} {
    foreach name [names] {
        stop $name
    }
}

proc chinook::session::write_script {name body} {
    variable folder
    set script [file join $folder $name.tcl]
    set channel [open $script w]
    puts $channel [list lappend auto_path [file dirname $chinook::home]]
    puts $channel "package require chinook"
    puts $channel "set ::chinook::session::code \[catch {\n$body\n} ::chinook::session::message ::chinook::session::options\]"
    puts $channel {chinook::session::finish_once}
    close $channel
    return $script
}

# Run one script in a fresh session of its own, wait for it and return its peak memory in MB.
proc chinook::session::once {name directory body} {
    variable folder
    set script [write_script $name $body]
    set log [file join $folder $name.log]
    set previous [pwd]
    cd $directory
    set code [catch {exec {*}[openroad_command $script] > $log 2>@1} message]
    cd $previous
    return [once_result $name $log $code $message]
}

proc chinook::session::once_result {name log code message} {
    set peak 0
    set error_line ""
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^#chinook-peak (\d+)} $line -> value]} {
            set peak $value
        } elseif {[regexp {^#chinook-error (\d) (.*)$} $line -> error_code text]} {
            set error_line [list $error_code [string map {\\n \n \\r \r \\\\ \\} $text]]
        }
    }
    close $channel
    if {[llength $error_line]} {
        lassign $error_line error_code text
        if {$error_code == 2} {
            return -code error -errorcode {CHINOOK INPUT} $text
        }
        chinook::fail "session $name: $text (log [file tail $log])"
    }
    if {$code} {
        chinook::fail "session $name stopped: [tail $log]"
    }
    return $peak
}

# Start several fresh sessions side by side and wait for them all.
proc chinook::session::once_parallel {jobs} {
    variable folder
    set running {}
    foreach {name directory body} $jobs {
        set script [write_script $name $body]
        set log [file join $folder $name.log]
        set previous [pwd]
        cd $directory
        set pipe [open "|[openroad_command $script] >& $log" w]
        cd $previous
        lappend running $name $pipe $log
    }
    set peaks {}
    set failures {}
    foreach {name pipe log} $running {
        set code [catch {close $pipe} message]
        if {[catch {once_result $name $log $code $message} result options]} {
            lappend failures [list $options $result]
        } else {
            dict set peaks $name $result
        }
    }
    if {[llength $failures]} {
        lassign [lindex $failures 0] options result
        return -options $options $result
    }
    return $peaks
}

# child side

proc chinook::session::encode {text} {
    return [string map {\\ \\\\ \n \\n \r \\r} $text]
}

proc chinook::session::error_code {options} {
    if {[dict exists $options -errorcode] && [dict get $options -errorcode] eq {CHINOOK INPUT}} {
        return 2
    }
    return 1
}

proc chinook::session::finish_once {} {
    variable code
    variable message
    variable options
    if {$code == 1} {
        set text $message
        if {[error_code $options] != 2} {
            append text "\n[dict get $options -errorinfo]"
        }
        puts "#chinook-error [error_code $options] [encode $text]"
    }
    puts "#chinook-peak [chinook::peak_mb]"
    flush stdout
    exit [expr {$code == 1}]
}

proc chinook::session::serve {} {
    variable marker
    fconfigure stdin -buffering line -encoding utf-8
    fconfigure stdout -buffering line
    set script ""
    while {[gets stdin line] >= 0} {
        if {$line ne $marker} {
            append script $line \n
            continue
        }
        set code [catch {uplevel #0 $script} result options]
        set script ""
        if {$code == 1} {
            set code [error_code $options]
            if {$code != 2} {
                append result "\n[dict get $options -errorinfo]"
            }
        } elseif {$code != 0} {
            set code 0
        }

        # Send the reply in lines of 1,000 characters at most. The standard output of openroad
        # writes up to 12 bytes twice wherever a line crosses its 4,096-byte buffer, so a long
        # reply would arrive with names changed. Each line is flushed, so none ever shares the buffer.
        flush stdout
        set text [encode $result]
        set piece 1000
        for {set start 0} {[string length $text] - $start > $piece} {incr start $piece} {
            puts "#chinook-part [string range $text $start [expr {$start + $piece - 1}]]"
            flush stdout
        }
        puts "#chinook-reply $code [string range $text $start end]"
        flush stdout
    }
}
