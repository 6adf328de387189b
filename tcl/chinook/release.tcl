# Release judgement by signoff and OpenSTA

package require json

namespace eval chinook::release {
    variable start_checks {timing power placement routing}
    variable result_checks {placement routing frozen}
    variable deck_checks {drc lvs equiv}

    # signoff gives slacks in ns with six decimals and OpenSTA prints four, so figures that agree to
    # 0.001 ps are equal.
    variable tolerance 0.001
    variable report_count 100000000
}

# child processes

proc chinook::release::tool {name} {
    if {[auto_execok $name] eq ""} {
        chinook::input_error $name tool "is not on PATH"
    }
}

# Wrap a command so that it stops after the session time-out and leaves its peak memory in KB.
proc chinook::release::wrapped {peak_file command} {
    return [list /usr/bin/time -f %M -o $peak_file timeout -k 60 $chinook::session::timeout_s {*}$command]
}

# The peak files of every child go into the work folder.
proc chinook::release::peak_file {log} {
    return [file join $chinook::session::folder [file tail $log].peak]
}

proc chinook::release::peak_of {peak_file} {
    set peak 0
    catch {
        set channel [open $peak_file]
        foreach line [split [read $channel] \n] {
            if {[string is integer -strict [string trim $line]]} {
                set peak [expr {[string trim $line] / 1024}]
            }
        }
        close $channel
    }
    return $peak
}

proc chinook::release::status_of {code options} {
    if {!$code} {
        return 0
    }
    set errorcode [dict get $options -errorcode]
    switch -- [lindex $errorcode 0] {
        CHILDSTATUS {
            return [lindex $errorcode 2]
        }
        CHILDKILLED {
            return 128
        }
    }
    return -1
}

# Run one command in a folder with its output in a log, and return its exit code and peak memory.
proc chinook::release::child {directory log command} {
    set peak_file [peak_file $log]
    set previous [pwd]
    cd $directory
    set code [catch {exec {*}[wrapped $peak_file $command] > $log 2>@1} message options]
    cd $previous
    set status [status_of $code $options]
    if {$status < 0} {
        chinook::input_error [lindex $command 0] tool "did not start: $message"
    }
    return [list $status [peak_of $peak_file]]
}

# Run commands side by side, at most COUNT at a time. Each job is a name, a log and a command, and
# the exit code and peak memory of each name are returned.
proc chinook::release::children {directory count jobs} {
    set waiting $jobs
    set running {}
    set results [dict create]
    while {[llength $waiting] || [llength $running]} {
        while {[llength $waiting] && [llength $running] / 3 < $count} {
            set waiting [lassign $waiting name log command]
            set previous [pwd]
            cd $directory
            set pipe [open "|[wrapped [peak_file $log] $command] >& [list $log]" w]
            cd $previous
            lappend running $name $pipe $log
        }
        set running [lassign $running name pipe log]
        set code [catch {close $pipe} message options]
        dict set results $name [list [status_of $code $options] [peak_of [peak_file $log]]]
    }
    return $results
}

# signoff

proc chinook::release::read_report {path} {
    if {![file readable $path]} {
        chinook::input_error $path report "signoff wrote no report"
    }
    set channel [open $path]
    fconfigure $channel -encoding utf-8
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        chinook::input_error $path report "is no JSON: $report"
    }
    foreach key {figures checks} {
        if {![dict exists $report $key]} {
            chinook::input_error $path $key "section missing"
        }
    }
    return $report
}

# Run signoff on one configuration and return its report. signoff reports a failed check in the
# report, so only a run that leaves no report, or an unreadable configuration, stops the judgement.
proc chinook::release::signoff {setup config folder defines checks jobs} {
    set command [list signoff run $config]
    foreach define $defines {
        lappend command -D $define
    }
    lappend command -j $jobs --only [join $checks ,] --out $folder
    file delete -force $folder
    set log $folder.log
    chinook::say "signoff [file tail $folder]: [join $checks ,]"
    lassign [child [dict get $setup root] $log $command] status peak
    if {$status == 2} {
        chinook::input_error $config signoff "cannot be read: [chinook::session::tail $log]"
    }
    if {$status ni {0 1}} {
        chinook::input_error $log signoff "stopped with code $status: [chinook::session::tail $log]"
    }
    set report [read_report [file join $folder report.json]]
    foreach name $checks {
        if {$name ni {timing}} {
            check_status $report [file join $folder report.json] $name
        }
    }
    return [list $report $peak]
}

proc chinook::release::check_status {report path name} {
    if {![dict exists $report checks $name status]} {
        chinook::input_error $path "checks $name" "section missing"
    }
    return [dict get $report checks $name status]
}

# A configuration that ignored a -D define would judge another layout, so each variable that the
# judgement sets must be what the configuration reads.
proc chinook::release::config_variables {config names} {
    set channel [open $config]
    set text [read $channel]
    close $channel
    foreach name $names {
        if {[llength [regexp -all -inline -line "^$name\\s*=\\s*\"\\\$$name\"\\s*\$" $text]] != 1} {
            chinook::input_error $config $name "needs exactly one line $name = \"\$$name\", so that the judged\
                layout is the one signoff reads"
        }
    }
}

proc chinook::release::figure {report path key} {
    if {![dict exists $report figures $key]} {
        chinook::input_error $path "figures $key" "missing"
    }
    set value [dict get $report figures $key]
    if {![string is double -strict $value]} {
        chinook::input_error $path "figures $key" "is no number: $value"
    }
    return $value
}

# Standard-cell leakage in pW from signoff's power instance table, by flavor. Macros are left out.
# A cell in no Liberty of the setup must leak nothing (tap, fill and decap cells).
proc chinook::release::leakage {setup folder cells} {
    set path [file join $folder power instances.tsv]
    if {![file readable $path]} {
        chinook::input_error $path power "signoff wrote no instance table"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set columns [split [lindex $lines 0] \t]
    set cell_column [lsearch -exact $columns cell]
    set leakage_column [lsearch -exact $columns leakage_w]
    if {$cell_column < 0 || $leakage_column < 0} {
        chinook::input_error $path "line 1" "has no cell and leakage_w columns"
    }
    set figures [dict create leakage 0.0]
    foreach flavor [dict get $setup flavors] {
        dict set figures leakage_$flavor 0.0
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
            chinook::input_error $path "line $number" "has [llength $fields] fields, not [llength $columns]"
        }
        set cell [lindex $fields $cell_column]
        set value [lindex $fields $leakage_column]
        if {![string is double -strict $value]} {
            chinook::input_error $path "line $number" "leakage of $cell is no number: $value"
        }
        set power [expr {$value * 1e12}]
        if {[dict exists $cells $cell]} {
            set flavor [dict get $cells $cell]
            if {$flavor eq "macro"} {
                continue
            }
            dict set figures leakage_$flavor [expr {[dict get $figures leakage_$flavor] + $power}]
        } elseif {$power != 0} {
            chinook::input_error $path "line $number" "$cell leaks [chinook::number $power] pW, and no Liberty\
                of the setup defines it"
        }
        dict set figures leakage [expr {[dict get $figures leakage] + $power}]
    }
    return $figures
}

# GDS of the block, streamed by the stock flow's own do-gds target from a DEF written afresh,
# because signoff's drc and lvs hold the GDS to the database.
proc chinook::release::stream_gds {setup flow database folder} {
    tool klayout
    if {![info exists ::env(FLOW_HOME)]} {
        chinook::input_error FLOW_HOME decks "is not set, and the GDS is streamed by the stock flow"
    }
    set makefile [file join $::env(FLOW_HOME) Makefile]
    if {![file readable $makefile]} {
        chinook::input_error $makefile decks "the stock flow's Makefile cannot be read"
    }
    file delete -force $folder
    file mkdir $folder
    set flow_command [list make -f $makefile DESIGN_CONFIG=$flow WORK_HOME=$folder FLOW_VARIANT=result]
    set root [dict get $setup root]

    # ask the flow for its folders
    set log [file join $folder variables.log]
    lassign [child $root $log [concat $flow_command {print-RESULTS_DIR print-LOG_DIR print-GDS_FINAL_FILE}]] \
        status peak
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach name {RESULTS_DIR LOG_DIR GDS_FINAL_FILE} {
        if {$status || ![regexp -line "^$name: (\\S+)\$" $text -> value]} {
            chinook::input_error $flow decks "the flow gives no $name (see $log)"
        }
        set folder_of($name) $value
    }
    file mkdir $folder_of(RESULTS_DIR) $folder_of(LOG_DIR)

    # write the DEF and stream it
    set def [file join $folder_of(RESULTS_DIR) 6_final.def]
    set session_peak [chinook::session::once write_def $root [list read_db $database]\n[list write_def $def]]
    set log [file join $folder gds.log]
    lassign [child $root $log [concat $flow_command do-gds]] status stream_peak
    set gds $folder_of(GDS_FINAL_FILE)
    if {$status || ![file exists $gds] || [file size $gds] == 0} {
        chinook::input_error $log decks "the GDS was not streamed (exit $status): [chinook::session::tail $log]"
    }
    return [list $gds [expr {max($session_peak, $stream_peak)}]]
}

# OpenSTA

proc chinook::release::sta_script {setup signoff_folder mode corner folder typical} {
    set design [dict get $setup design]
    set netlist [file join $signoff_folder layout final.v]
    set spef [file join $signoff_folder parasitics $corner.spef]
    foreach path [list $netlist $spef] {
        if {![file readable $path]} {
            chinook::input_error $path "OpenSTA ${mode}_$corner" "signoff wrote no netlist or SPEF for it"
        }
    }
    set script {}

    # Liberty, each library marked with its flavor at the typical corner
    if {$typical} {
        lappend script "set cells \[open [list [file join $folder cells.tsv]] w\]"
        lappend script {proc read_marked {file flavor} {
    global cells
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty $file
    foreach library [lmap library [get_libs -quiet *] {get_name $library}] {
        if {$library ni $before} {
            foreach cell [get_lib_cells $library/*] {
                puts $cells "[get_name $cell]\t$flavor"
            }
        }
    }
}}
    }
    foreach flavor [dict get $setup flavors] {
        foreach file [dict get $setup liberty $flavor,$corner] {
            lappend script [expr {$typical ? [list read_marked $file $flavor] : [list read_liberty $file]}]
        }
    }
    if {[dict exists $setup macro_liberty $corner]} {
        foreach file [dict get $setup macro_liberty $corner] {
            lappend script [expr {$typical ? [list read_marked $file macro] : [list read_liberty $file]}]
        }
    }
    if {$typical} {
        lappend script {close $cells}
    }

    # netlist, parasitics and constraints as signoff wrote and read them
    lappend script [list read_verilog $netlist] [list link_design $design] [list read_spef $spef]
    lappend script "set ::clock_tree_built 1"
    foreach file [dict get $setup modes $mode] {
        lappend script [list read_sdc $file]
    }
    lappend script {set_propagated_clock [all_clocks]}
    lappend script {set_cmd_units -time ps -capacitance fF}

    # reports
    variable report_count
    set totals [file join $folder totals.rpt]
    lappend script "report_tns -digits 4 > [list $totals]"
    lappend script "report_wns -digits 4 >> [list $totals]"
    lappend script "report_worst_slack -max -digits 4 >> [list $totals]"
    lappend script "report_worst_slack -min -digits 4 >> [list $totals]"
    lappend script "report_checks -path_delay min -group_path_count $report_count -endpoint_path_count 1\
        -format end -digits 4 > [list [file join $folder hold.rpt]]"
    lappend script "report_check_types -max_slew -max_capacitance -max_count $report_count -no_line_splits\
        -digits 4 > [list [file join $folder limits.rpt]]"
    lappend script {puts "#chinook-done"}
    return [join $script \n]\n
}

# Time every scene of each side (a name and its signoff folder) in fresh OpenSTA sessions.
proc chinook::release::time_scenes {setup sides out work jobs} {
    set sessions {}
    foreach {side signoff_folder} $sides {
        foreach scene [chinook::setup::scenes $setup] {
            lassign $scene name mode corner role
            set folder [file join $out sta ${side}_$name]
            file delete -force $folder
            file mkdir $folder
            set script [file join $work sta_${side}_$name.tcl]
            set channel [open $script w]
            puts -nonewline $channel [sta_script $setup $signoff_folder $mode $corner $folder \
                [expr {$role eq "typical"}]]
            close $channel
            lappend sessions ${side}_$name [file join $work sta_${side}_$name.log] \
                [list sta -no_splash -exit $script]
        }
    }
    chinook::say "OpenSTA: [expr {[llength $sessions] / 3}] sessions, $jobs at a time"
    set results [children [dict get $setup root] $jobs $sessions]
    set peak 0
    foreach {name log command} $sessions {
        lassign [dict get $results $name] status session_peak
        set peak [expr {max($peak, $session_peak)}]
        set done 0
        if {[file readable $log]} {
            set channel [open $log]
            set done [expr {[string first "#chinook-done" [read $channel]] >= 0}]
            close $channel
        }
        if {$status || !$done} {
            chinook::input_error $log "OpenSTA $name" "stopped with code $status before its reports:\
                [chinook::session::tail $log]"
        }
    }
    return $peak
}

# Parse one scene's reports. Every line must be understood, so a report that OpenSTA words
# differently stops the judgement rather than losing its pins.
proc chinook::release::read_scene {folder} {
    set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
    set figures [dict create]
    set checks [dict create]

    # totals
    set path [file join $folder totals.rpt]
    foreach {line text} [report_lines $path] {
        if {[regexp "^(tns|wns) max ($number)\$" $text -> item value]} {
            dict set figures $item $value
        } elseif {[regexp "^worst slack (max|min) ($number)\$" $text -> view value]} {
            dict set figures [expr {$view eq "max" ? "setup_slack" : "hold_slack"}] $value
        } else {
            unparsed $path $line $text
        }
    }
    foreach item {wns tns setup_slack hold_slack} {
        if {![dict exists $figures $item]} {
            chinook::input_error $path $item "missing"
        }
    }

    # hold and removal by endpoint
    set path [file join $folder hold.rpt]
    set check ""
    foreach {line text} [report_lines $path] {
        if {[regexp {^min_delay/hold group (.+)$} $text -> group]} {
            set check [expr {$group eq "asynchronous" ? "removal" : "hold"}]
        } elseif {[regexp {^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$} $text]} {
            continue
        } elseif {$check ne "" && [regexp "^(\\S+) \\(\\S+\\)\\s+$number\\s+$number\\s+($number) \\((MET|VIOLATED)\\)\$" \
                $text -> pin slack]} {
            worst checks $pin,$check $slack
        } else {
            unparsed $path $line $text
        }
    }

    # slew and capacitance by pin
    set path [file join $folder limits.rpt]
    set kind ""
    foreach {line text} [report_lines $path] {
        if {$text eq "max slew"} {
            set kind slew
        } elseif {$text eq "max capacitance"} {
            set kind cap
        } elseif {[regexp {^(Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} $text]} {
            continue
        } elseif {$kind ne "" && [regexp "^(\\S+)\\s+$number\\s+$number\\s+($number) \\((MET|VIOLATED)\\)\$" \
                $text -> pin slack]} {
            worst checks $pin,$kind $slack
        } else {
            unparsed $path $line $text
        }
    }

    foreach item {hold slew cap} {
        dict set figures ${item}_violations 0
    }
    dict for {key slack} $checks {
        set kind [lindex [split $key ,] end]
        if {$slack < 0} {
            dict incr figures [expr {$kind eq "removal" ? "hold" : $kind}]_violations
        }
    }
    return [list $figures $checks]
}

proc chinook::release::report_lines {path} {
    if {![file readable $path]} {
        chinook::input_error $path report "OpenSTA wrote no report"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set result {}
    set number 0
    foreach text $lines {
        incr number
        set text [string trim $text]
        if {$text ne ""} {
            lappend result $number $text
        }
    }
    return $result
}

proc chinook::release::unparsed {path line text} {
    chinook::input_error $path "line $line" "cannot be read: $text"
}

proc chinook::release::worst {dictionary_name key slack} {
    upvar $dictionary_name dictionary
    if {![dict exists $dictionary $key] || $slack < [dict get $dictionary $key]} {
        dict set dictionary $key $slack
    }
}

# Cell flavors from the typical sessions' Liberty marks
proc chinook::release::read_cells {setup out side} {
    set cells [dict create]
    foreach scene [chinook::setup::scenes $setup] {
        lassign $scene name mode corner role
        if {$role ne "typical"} {
            continue
        }
        set path [file join $out sta ${side}_$name cells.tsv]
        if {![file readable $path]} {
            chinook::input_error $path cells "OpenSTA wrote no flavors of the typical Liberty"
        }
        set channel [open $path]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] cell flavor
            if {[dict exists $cells $cell] && [dict get $cells $cell] ne $flavor} {
                chinook::input_error [dict get $setup file] "liberty $flavor" "$cell is defined for\
                    [dict get $cells $cell] as well"
            }
            dict set cells $cell $flavor
        }
        close $channel
        return $cells
    }
}

# one side

proc chinook::release::sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# The start is kept with the database and configuration it was judged from, so that a later
# judgement can take it with -start only where both are the same.
proc chinook::release::write_start {path setup config} {
    set database [dict get $setup database]
    chinook::table::write $path record start {item value} [list [list database $database] \
        [list database_sha256 [sha256 $database]] [list signoff $config]]
}

proc chinook::release::earlier_start {setup folder config} {
    set path [file join $folder start.tsv]
    set values [dict create]
    foreach row [chinook::table::read $path record start {item value}] {
        dict set values {*}$row
    }
    foreach item {database_sha256 signoff} {
        if {![dict exists $values $item]} {
            chinook::input_error $path $item "missing"
        }
    }
    set database [dict get $setup database]
    if {[dict get $values database_sha256] ne [sha256 $database]} {
        chinook::input_error $path database "the start was judged from another database than $database"
    }
    if {[dict get $values signoff] ne $config} {
        chinook::input_error $path signoff "the start was judged with [dict get $values signoff], not $config"
    }
    set signoff_folder [file join $folder signoff_start]
    set report [read_report [file join $signoff_folder report.json]]
    foreach scene [chinook::setup::scenes $setup] {
        set name [lindex $scene 0]
        foreach file {totals.rpt hold.rpt limits.rpt} {
            set report_path [file join $folder sta start_$name $file]
            if {![file readable $report_path]} {
                chinook::input_error $report_path "start $name" "the earlier judgement has no OpenSTA report"
            }
        }
    }
    return [list $signoff_folder $report]
}

# the judgement

proc chinook::release::judge {setup block run out config start flow} {
    variable start_checks
    variable result_checks
    variable deck_checks
    variable tolerance
    set ::chinook::steps {}
    set design [dict get $setup design]
    set database [dict get $setup database]
    set result_database [file join $block $design.odb]

    # inputs
    set problems [chinook::check::files $setup]
    foreach {path item} [list $result_database block $config signoff] {
        chinook::check::readable problems $path $item
    }
    if {$flow ne ""} {
        chinook::check::readable problems $flow decks
    }
    chinook::check::raise $problems
    foreach name {signoff sta timeout} {
        tool $name
    }
    config_variables $config [expr {$flow eq "" ? {odb start} : {odb start gds}}]
    set noise [chinook::read_noise $setup]
    if {[dict get $setup noise] eq ""} {
        chinook::say "the setup names no noise file, so the setup bar allows no rerun noise"
    }
    set scenes [chinook::setup::scenes $setup]
    set jobs [expr {min([dict get $setup threads], [llength $scenes])}]

    file mkdir $out
    set work [file join $out work]
    chinook::session::set_folder $work

    # signoff on the start, or the start of an earlier judgement
    if {$start eq ""} {
        chinook::step_begin signoff_start
        set start_folder [file join $out signoff_start]
        lassign [signoff $setup $config $start_folder [list odb=$database] $start_checks $jobs] start_report peak
        chinook::step_end [list $peak]
    } else {
        lassign [earlier_start $setup $start $config] start_folder start_report
        chinook::say "start judged in $start"
    }

    # signoff on the result, with its frozen comparison against the start
    chinook::step_begin signoff_result
    set result_folder [file join $out signoff_result]
    lassign [signoff $setup $config $result_folder [list odb=$result_database start=$database role=result] \
        [concat {timing power} $result_checks] $jobs] result_report peak
    chinook::step_end [list $peak]

    # OpenSTA on signoff's parasitics
    chinook::step_begin sta
    set sides [list result $result_folder]
    if {$start eq ""} {
        set sides [concat [list start $start_folder] $sides]
    }
    set peak [time_scenes $setup $sides $out $work $jobs]
    set start_sta [expr {$start eq "" ? [file join $out sta] : [file join $start sta]}]
    set start_figures [dict create]
    set start_pins [dict create]
    set result_figures [dict create]
    set result_pins [dict create]
    foreach scene $scenes {
        set name [lindex $scene 0]
        lassign [read_scene [file join $start_sta start_$name]] figures pins
        dict set start_figures $name $figures
        dict set start_pins $name $pins
        lassign [read_scene [file join $out sta result_$name]] figures pins
        dict set result_figures $name $figures
        dict set result_pins $name $pins
    }
    set cells [read_cells $setup $out result]
    chinook::step_end [list $peak]

    # drc, lvs and equiv on a streamed GDS
    if {$flow ne ""} {
        chinook::step_begin decks
        lassign [stream_gds $setup $flow $result_database [file join $work gds]] gds stream_peak
        set decks_folder [file join $out signoff_decks]
        lassign [signoff $setup $config $decks_folder \
            [list odb=$result_database gds=$gds start=$database role=result] $deck_checks $jobs] decks_report peak
        chinook::step_end [list $peak $stream_peak]
    }

    # bars of every scene
    set failures {}
    set rows {}
    set start_path [file join $start_folder report.json]
    set result_path [file join $result_folder report.json]
    foreach scene $scenes {
        set name [lindex $scene 0]
        set before [dict get $start_figures $name]
        set after [dict get $result_figures $name]
        set wns_noise [expr {[dict exists $noise wns_noise,$name] ? [dict get $noise wns_noise,$name] : 0}]
        set tns_noise [expr {[dict exists $noise tns_noise,$name] ? [dict get $noise tns_noise,$name] : 0}]

        # setup by OpenSTA and by signoff
        set signoff_start [expr {min(0.0, 1e3 * [figure $start_report $start_path setup_slack_${name}_ns])}]
        set signoff_result [expr {min(0.0, 1e3 * [figure $result_report $result_path setup_slack_${name}_ns])}]
        foreach {item label start_value result_value allowance} [list \
                wns "setup WNS by OpenSTA" [dict get $before wns] [dict get $after wns] $wns_noise \
                tns "setup TNS by OpenSTA" [dict get $before tns] [dict get $after tns] $tns_noise \
                signoff_wns "setup WNS by signoff" $signoff_start $signoff_result $wns_noise] {
            set limit [expr {min(0.0, $start_value) - $allowance}]
            set verdict [expr {$result_value >= $limit - $tolerance ? "pass" : "fail"}]
            if {$verdict eq "fail"} {
                lappend failures "$label in $name: [chinook::number $result_value] ps against start\
                    [chinook::number $start_value] ps and noise [chinook::number $allowance] ps"
            }
            lappend rows [list $item $name [chinook::number $start_value] [chinook::number $result_value] \
                [chinook::number $limit] $verdict]
        }
        foreach item {setup_slack hold_slack} {
            lappend rows [list $item $name [dict get $before $item] [dict get $after $item] - -]
        }

        # hold, slew and capacitance by pin
        set added [dict create hold {} slew {} cap {}]
        set pins_before [dict get $start_pins $name]
        dict for {key slack} [dict get $result_pins $name] {
            lassign [split $key ,] pin check
            if {$slack >= 0 || ([dict exists $pins_before $key] && [dict get $pins_before $key] < 0)} {
                continue
            }
            dict lappend added [expr {$check eq "removal" ? "hold" : $check}] $pin
        }
        foreach {kind item} {hold hold_violations slew slew_violations cap cap_violations} {
            set pins [dict get $added $kind]
            set verdict [expr {[llength $pins] ? "fail" : "pass"}]
            if {[llength $pins]} {
                lappend failures "$kind in $name: [llength $pins] violations added by OpenSTA (first\
                    [lindex [lsort $pins] 0])"
            }
            lappend rows [list $item $name [dict get $before $item] [dict get $after $item] 0 $verdict]
        }
    }

    # leakage and area
    set typical [chinook::setup::typical $setup]
    set start_leakage [leakage $setup $start_folder $cells]
    set result_leakage [leakage $setup $result_folder $cells]
    set before [dict get $start_leakage leakage]
    set after [dict get $result_leakage leakage]
    set limit [expr {$chinook::leakage_bar * $before}]
    set verdict [expr {$after <= $limit ? "pass" : "fail"}]
    if {$verdict eq "fail"} {
        lappend failures "standard-cell leakage at $typical: [chinook::number $after] pW against start\
            [chinook::number $before] pW, [format %.1f [expr {100 * (1 - $after / $before)}]]% lower where\
            [format %.0f [expr {100 * (1 - $chinook::leakage_bar)}]]% is needed"
    }
    lappend rows [list leakage $typical [chinook::number $before] [chinook::number $after] \
        [chinook::number $limit] $verdict]
    foreach flavor [dict get $setup flavors] {
        lappend rows [list leakage_$flavor $typical [chinook::number [dict get $start_leakage leakage_$flavor]] \
            [chinook::number [dict get $result_leakage leakage_$flavor]] - -]
    }
    set before [figure $start_report $start_path cell_area_um2]
    set after [figure $result_report $result_path cell_area_um2]
    set verdict [expr {$after <= $before + 1e-6 ? "pass" : "fail"}]
    if {$verdict eq "fail"} {
        lappend failures "cell area: [chinook::number $after] um2 against start [chinook::number $before] um2"
    }
    lappend rows [list cell_area - [chinook::number $before] [chinook::number $after] [chinook::number $before] $verdict]

    # signoff's own checks
    set checked [list $result_report $result_path $result_checks]
    if {$flow ne ""} {
        lappend checked $decks_report [file join $decks_folder report.json] $deck_checks
    }
    foreach {report path names} $checked {
        foreach name $names {
            set status [check_status $report $path $name]
            set start_status -
            if {$name in $start_checks} {
                set start_status [check_status $start_report $start_path $name]
            }
            set verdict [expr {$status eq "pass" ? "pass" : "fail"}]
            if {$verdict eq "fail"} {
                lappend failures "signoff $name on the result: $status"
            }
            lappend rows [list signoff_$name - $start_status $status pass $verdict]
        }
    }

    # outputs
    if {$run ne ""} {
        lappend rows {*}[chinook::run_structural_rows $run]
    }
    lappend rows {*}[chinook::step_rows]

    # The start record is written with the record, because a folder with start.tsv serves a later
    # -start, and a judgement that stopped on bad input must leave none.
    if {$start eq ""} {
        write_start [file join $out start.tsv] $setup $config
    }
    chinook::write_record [file join $out record.tsv] $rows
    chinook::write_violations [file join $out violations.tsv] \
        [chinook::violation_rows $start_pins $result_pins $rows]
    foreach row $rows {
        lassign $row item name before after limit verdict
        if {[string match step_* $item]} {
            continue
        }
        set text "$item $name: start $before, result $after"
        if {$verdict ne "-"} {
            append text ", limit $limit, $verdict"
        }
        chinook::say $text
    }
    if {[llength $failures]} {
        chinook::bar_failed [join $failures "\nchinook: bar failed: "]
    }
}
