# Scene sessions

namespace eval chinook::scene {
    variable setup {}
    variable name ""
    variable mode ""
    variable corner ""
    variable role ""
    variable derates {}
    variable parasitics ""
}

# Load one mode at one corner and fail on any warning from the SDC.
proc chinook::scene::load {setup_file scene_name scene_mode scene_corner database spef} {
    variable setup
    variable name
    variable mode
    variable corner
    variable role
    variable parasitics
    set setup [chinook::setup::read $setup_file]
    set name $scene_name
    set mode $scene_mode
    set corner $scene_corner
    set role [dict get $setup corners $corner]
    set started [clock milliseconds]

    variable library_flavor [dict create]
    foreach flavor [dict get $setup flavors] {
        foreach file [dict get $setup liberty $flavor,$corner] {
            set before [library_names]
            read_liberty $file
            foreach library [library_names] {
                if {$library ni $before} {
                    dict set library_flavor $library $flavor
                }
            }
        }
    }
    if {[dict exists $setup macro_liberty $corner]} {
        foreach file [dict get $setup macro_liberty $corner] {
            read_liberty $file
        }
    }
    set liberty_read [clock milliseconds]
    read_db $database
    set database_read [clock milliseconds]

    # Parasitics before constraints, as signoff reads them: an SDC that picks its port budgets'
    # reference pins by the tree's clock arrival must see the extracted wires.
    if {$spef ne ""} {
        read_spef $spef
    }
    set parasitics $spef
    set spef_read [clock milliseconds]
    read_sdc_checked
    propagate_clocks
    update
    read_derates
    chinook::say "loaded $name: Liberty [expr {($liberty_read - $started) / 1000.0}] s,\
        database [expr {($database_read - $liberty_read) / 1000.0}] s, SPEF [expr {($spef_read - $database_read) / 1000.0}] s,\
        SDC and timing [expr {([clock milliseconds] - $spef_read) / 1000.0}] s"
    return [chinook::peak_mb]
}

proc chinook::scene::read_sdc_checked {} {
    variable setup
    variable mode

    # The block is routed, so SDCs that give port budgets against the mean clock arrival must
    # see a built tree; without this they fall back to the ideal clock and hold fails at every input.
    set ::clock_tree_built 1
    foreach file [dict get $setup modes $mode] {
        utl::teeStringBegin
        set code [catch {read_sdc $file} message]
        set log [utl::teeStringEnd]
        foreach line [split $log \n] {
            if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> kind id text]} {
                chinook::input_error $file $id $text
            }
            if {[regexp {^(Warning|Error): (.*)$} $line -> kind text]} {
                chinook::input_error $file warning $text
            }
        }
        if {$code} {
            chinook::input_error $file sdc $message
        }
    }
    if {![llength [all_clocks]]} {
        chinook::input_error [lindex [dict get $setup modes $mode] end] "mode $mode" "no clock is defined"
    }
}

# Virtual clocks have no network to propagate.
proc chinook::scene::propagate_clocks {} {
    foreach clock [all_clocks] {
        if {[llength [$clock sources]]} {
            set_propagated_clock $clock
        }
    }
}

proc chinook::scene::update {} {
    sta::redirect_string_begin
    report_worst_slack -max
    report_worst_slack -min
    sta::redirect_string_end
}

# Register clock pins that no clock reaches.
proc chinook::scene::unclocked {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![sta::is_clock $pin]} {
            lappend pins [sta::get_full_name $pin]
        }
    }
    return $pins
}

# derates

proc chinook::scene::read_derates {} {
    variable derates
    set derates [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
    set file [chinook::temporary derates.sdc]
    write_sdc -no_timestamp $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    foreach line [split $text \n] {
        if {![regexp {^set_timing_derate\s+(.*)$} $line -> rest]} {
            continue
        }
        set words [regexp -all -inline {\S+} $rest]
        set value [lindex $words end]
        if {![string is double -strict $value]} {
            continue
        }
        set kinds {cell net}
        set sides {early late}
        foreach word [lrange $words 0 end-1] {
            switch -- $word {
                -cell_delay {set kinds cell}
                -net_delay {set kinds net}
                -early {set sides early}
                -late {set sides late}
                -clock - -data - -rise - -fall {}
                -cell_check {set kinds {}}
                default {set kinds {}}
            }
        }
        foreach kind $kinds {
            foreach side $sides {
                dict set derates $kind,$side $value
            }
        }
    }
}

# swaps

proc chinook::scene::swap {edits} {
    set remade {}
    foreach {instance master} $edits {
        set inst [sta::find_instance $instance]
        set cell [sta::find_liberty_cell $master]
        if {$inst eq "NULL" || $inst eq ""} {
            chinook::fail "swap: no instance $instance"
        }
        if {$cell eq "NULL" || $cell eq ""} {
            chinook::fail "swap: no Liberty cell $master"
        }
        replace_cell $inst $cell
        if {[output_arcs $inst]} {
            lappend remade $instance
        }
    }
    if {[llength $remade]} {
        remake $remade
    }
    update
    return [llength $edits]
}

# True where a timing arc of the instance starts at one of its outputs (FAx1 CON to SN)
proc chinook::scene::output_arcs {inst} {
    variable output_arc_cells
    set cell [[$inst liberty_cell] name]
    if {![info exists output_arc_cells($cell)]} {
        set output_arc_cells($cell) 0
        foreach edge [sta::instance_edges $inst] {
            if {[[$edge from_pin] is_driver] && ![sta::timing_role_is_check [$edge role]]} {
                set output_arc_cells($cell) 1
                break
            }
        }
    }
    return $output_arc_cells($cell)
}

# Make each instance again with its master, place and nets, then read the parasitics of those nets
# back. replace_cell keeps the old master's arcs between two outputs, so the session would time
# them with the old tables, and OpenSTA drops the parasitics of a net whose pins change.
proc chinook::scene::remake {instances} {
    variable parasitics
    set block [ord::get_db_block]
    set nets [dict create]
    foreach instance $instances {
        set inst [chinook::find_inst $instance]
        set name [$inst getName]
        set master [$inst getMaster]
        set module [$inst getModule]
        lassign [$inst getOrigin] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend connections [[$iterm getMTerm] getName] $net
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set nets [chinook::plain [$net getName]] 1
            }
        }

        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name 0 $module]
        $inst setOrient $orient
        $inst setOrigin $x $y
        $inst setPlacementStatus $status
        foreach {terminal net} $connections {
            [$inst findITerm $terminal] connect $net
        }
    }

    if {$parasitics ne ""} {
        set file [chinook::temporary remade.spef]
        write_spef_nets $parasitics [dict keys $nets] $file
        read_spef $file
        file delete $file
    }
}

# Copy the header of a SPEF file and the sections of the named nets into another file.
proc chinook::scene::write_spef_nets {path nets out} {
    variable spef_sections
    if {![info exists spef_sections] || [lindex $spef_sections 0] ne $path} {
        set spef_sections [list $path {*}[index_spef $path]]
    }
    lassign $spef_sections - header sections
    set input [open $path]
    fconfigure $input -translation binary
    set output [open $out w]
    fconfigure $output -translation binary
    puts -nonewline $output [read $input $header]
    foreach net $nets {
        if {[dict exists $sections $net]} {
            lassign [dict get $sections $net] start length
            seek $input $start
            puts -nonewline $output [read $input $length]
        }
    }
    close $input
    close $output
}

# Header length and the place of each net's section, by the net's plain name
proc chinook::scene::index_spef {path} {
    set channel [open $path]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel

    set header [expr {[string first "\n*D_NET " $text] + 1}]
    if {$header <= 0} {
        chinook::fail "$path has no *D_NET section"
    }
    set names [dict create]
    foreach {line index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)\s*$} [string range $text 0 $header]] {
        dict set names $index $name
    }

    set sections [dict create]
    set start $header
    while {$start > 0} {
        set finish [string first "\n*END" $text $start]
        if {$finish < 0} {
            chinook::fail "$path: a *D_NET section has no *END"
        }
        set finish [string first "\n" $text [expr {$finish + 1}]]
        if {$finish < 0} {
            set finish [expr {[string length $text] - 1}]
        }
        set key [lindex [regexp -inline {\S+} [string range $text [expr {$start + 7}] [expr {$start + 1000}]]] 0]
        if {[dict exists $names $key]} {
            set key [dict get $names $key]
        }
        dict set sections [regsub -all {\\(.)} $key {\1}] [list $start [expr {$finish + 1 - $start}]]
        set start [expr {[string first "\n*D_NET " $text $finish] + 1}]
    }
    return [list $header $sections]
}

# figures

proc chinook::scene::endpoints {} {
    set scenes [sta::scenes]
    set ends [sta::find_path_ends "NULL" {} "NULL" 0 $scenes min_max \
        $sta::group_path_count_max 1 1 0 [expr {-$sta::float_inf}] $sta::float_inf 0 {} \
        1 1 1 1 1 1]
    set worst [dict create]
    foreach end $ends {
        set role [$end check_role]
        if {[string match *setup* $role] || $role eq "max"} {
            set check setup
        } elseif {[string match *hold* $role] || $role eq "min"} {
            set check hold
        } elseif {[string match *recovery* $role]} {
            set check recovery
        } elseif {[string match *removal* $role]} {
            set check removal
        } else {
            set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        }
        set pin [sta::get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [sta::get_name $clock]}]
        set key $pin\t$check
        if {![dict exists $worst $key] || [lindex [dict get $worst $key] 1] > $slack} {
            dict set worst $key [list $clock_name $slack]
        }
    }
    set rows {}
    dict for {key value} $worst {
        lassign [split $key \t] pin check
        lassign $value clock slack
        lappend rows [list $pin $check $clock [chinook::number $slack]]
    }
    return $rows
}

proc chinook::scene::parse_checks {text kind} {
    set rows {}
    set tokens {}
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [lindex $words 0] in {Pin max} || [string match ---* [lindex $words 0]]} {
            continue
        }
        lappend tokens {*}$words
        if {[llength $tokens] >= 5} {
            lassign $tokens pin limit value slack
            if {[string is double -strict $limit] && [string is double -strict $slack]} {
                lappend rows [list $pin $kind $value $limit $slack]
            }
            set tokens {}
        }
    }
    return $rows
}

proc chinook::scene::limits {} {
    set scenes [sta::scenes]
    set count [expr {[sta::network_leaf_pin_count] + 1000}]
    sta::redirect_string_begin
    sta::report_slew_checks NULL $count 0 0 $scenes max
    set slew [sta::redirect_string_end]
    sta::redirect_string_begin
    sta::report_capacitance_checks NULL $count 0 0 $scenes max
    set cap [sta::redirect_string_end]
    sta::redirect_string_begin
    sta::report_fanout_checks NULL $count 0 0 $scenes max
    set fanout [sta::redirect_string_end]
    return [concat [parse_checks $slew slew] [parse_checks $cap cap] [parse_checks $fanout fanout]]
}

proc chinook::scene::figures {} {
    return [figures_of [endpoints] [limits]]
}

proc chinook::scene::figures_of {endpoint_rows limit_rows} {
    set figures [dict create wns 0 tns 0 hold_wns 0 hold_tns 0 hold_violations 0 \
        slew_violations 0 cap_violations 0]
    set setup_worst ""
    set hold_worst ""
    foreach row $endpoint_rows {
        lassign $row pin check clock slack
        if {$check in {setup recovery}} {
            if {$setup_worst eq "" || $slack < $setup_worst} {
                set setup_worst $slack
            }
            if {$slack < 0} {
                dict set figures tns [expr {[dict get $figures tns] + $slack}]
            }
        } else {
            if {$hold_worst eq "" || $slack < $hold_worst} {
                set hold_worst $slack
            }
            if {$slack < 0} {
                dict set figures hold_tns [expr {[dict get $figures hold_tns] + $slack}]
                dict incr figures hold_violations
            }
        }
    }
    dict set figures wns [expr {$setup_worst eq "" ? 0 : $setup_worst}]
    dict set figures hold_wns [expr {$hold_worst eq "" ? 0 : $hold_worst}]
    foreach row $limit_rows {
        lassign $row pin kind value limit slack
        if {$slack < 0 && $kind in {slew cap}} {
            dict incr figures ${kind}_violations
        }
    }
    foreach key {wns tns hold_wns hold_tns} {
        dict set figures $key [chinook::number [dict get $figures $key]]
    }
    return $figures
}

# Every endpoint and limit pin of the scene, for comparison by pin.
proc chinook::scene::write_checks {path} {
    write_check_rows $path [endpoints] [limits]
}

proc chinook::scene::write_check_rows {path endpoint_rows limit_rows} {
    set channel [open $path w]
    foreach row $endpoint_rows {
        puts $channel [join $row \t]
    }
    foreach row $limit_rows {
        lassign $row pin kind value limit slack
        puts $channel [join [list $pin $kind $limit $slack] \t]
    }
    close $channel
}

# Write the checks and return the figures, finding endpoints and limit pins once for both.
proc chinook::scene::checks {path} {
    set endpoint_rows [endpoints]
    set limit_rows [limits]
    write_check_rows $path $endpoint_rows $limit_rows
    return [figures_of $endpoint_rows $limit_rows]
}

# Leakage of the named instances at this corner.
proc chinook::scene::leakage_of {instances} {
    set scene [lindex [sta::scenes] 0]
    set total 0.0
    foreach name $instances {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL" || $inst eq ""} {
            chinook::fail "leakage: no instance $name"
        }
        set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2] * 1e12}]
    }
    return [chinook::number $total]
}

# scene export

proc chinook::scene::value {pin property} {
    set text [sta::pin_property $pin $property]
    if {$text eq "" || ![string is double -strict $text] || abs($text) > 1e20} {
        return -
    }
    return $text
}

# With a checks path, the export also writes the scene's checks and returns its figures.
# chinook::number for a value that is known to be a number or "-", without its parse checks,
# which took most of the time of a full block's pin timing table.
proc chinook::scene::decimal {value} {
    if {$value eq "-" || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        return -
    }
    set text [string trimright [string trimright [format %.4f $value] 0] .]
    if {$text eq "-0" || $text eq ""} {
        return 0
    }
    return $text
}

proc chinook::scene::export {folder {checks ""}} {
    variable name
    variable derates
    set started [clock milliseconds]
    set scenes [sta::scenes]
    set scene [lindex $scenes 0]

    # limits
    set limit_rows [limits]
    set table [chinook::table::create [file join $folder limits_$name.tsv] export limits \
        {pin kind value limit slack}]
    foreach row $limit_rows {
        lassign $row pin kind value limit slack
        puts $table [join $row \t]
        if {$kind eq "slew"} {
            set max_slew($pin) $limit
        } elseif {$kind eq "cap"} {
            set max_cap($pin) $limit
        }
    }
    close $table

    # endpoints
    set endpoint_rows [endpoints]
    chinook::table::write [file join $folder endpoints_$name.tsv] export endpoints \
        {pin check clock slack} $endpoint_rows
    if {$checks ne ""} {
        write_check_rows $checks $endpoint_rows $limit_rows
    }

    # derates
    set rows {}
    foreach kind {cell net} {
        lappend rows [list $kind [dict get $derates $kind,early] [dict get $derates $kind,late]]
    }
    chinook::table::write [file join $folder derates_$name.tsv] export derates {kind early late} $rows

    # pin timing
    set timing_started [clock milliseconds]
    set table [chinook::table::create [file join $folder timing_$name.tsv] export timing \
        {pin arr_rise_late arr_fall_late arr_rise_early arr_fall_early req_rise_late req_fall_late \
        req_rise_early req_fall_early slew_rise slew_fall load max_slew max_cap constant}]
    set pins [get_pins -hierarchical *]
    foreach port [get_ports *] {
        lappend pins [sta::get_port_pin $port]
    }
    foreach pin $pins {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set pin_name [sta::get_full_name $pin]
        set arrivals {}
        set requireds {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set arrival [value $pin arrival_${side}_$edge]
                set slack [value $pin slack_${side}_$edge]
                lappend arrivals [decimal $arrival]
                if {$arrival eq "-" || $slack eq "-"} {
                    lappend requireds -
                } elseif {$side eq "max"} {
                    lappend requireds [decimal [expr {$arrival + $slack}]]
                } else {
                    lappend requireds [decimal [expr {$arrival - $slack}]]
                }
            }
        }
        set slews [list [decimal [value $pin slew_max_rise]] [decimal [value $pin slew_max_fall]]]
        set load -
        if {[$pin is_driver]} {
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                set load [chinook::number [expr {[$net capacitance $scene max] * 1e15}]]
            }
        }
        set constant [sta::pin_logic_value $pin]
        if {$constant ni {0 1}} {
            set constant -
        }
        puts $table [join [list $pin_name {*}$arrivals {*}$requireds {*}$slews $load \
            [expr {[info exists max_slew($pin_name)] ? $max_slew($pin_name) : "-"}] \
            [expr {[info exists max_cap($pin_name)] ? $max_cap($pin_name) : "-"}] $constant] \t]
    }
    close $table

    # arcs
    set arcs_started [clock milliseconds]
    set late_derate [dict get $derates cell,late]
    set early_derate [dict get $derates cell,early]
    set table [chinook::table::create [file join $folder arcs_$name.tsv] export arcs \
        {instance from to delay_rise_late delay_fall_late delay_rise_early delay_fall_early sense}]
    foreach inst [sta::network_leaf_instances] {
        set arcs [dict create]
        foreach edge [sta::instance_edges $inst] {
            set role [$edge role]
            if {[sta::timing_role_is_check $role] || [string match -nocase *set/clr* $role]} {
                continue
            }
            set key [$edge from_pin]\t[$edge to_pin]
            set sense [$edge sense]
            if {$sense ni {positive_unate negative_unate}} {
                set sense non_unate
            }
            if {![dict exists $arcs $key]} {
                dict set arcs $key [list - - - - $sense]
            }
            lassign [dict get $arcs $key] rise_late fall_late rise_early fall_early old_sense
            if {$old_sense ne $sense} {
                set sense non_unate
            }
            foreach arc [$edge timing_arcs] {
                lassign [$edge arc_delays $arc] early late
                set early [expr {$early * 1e12 * $early_derate}]
                set late [expr {$late * 1e12 * $late_derate}]
                if {[$arc to_edge_name] eq "rise"} {
                    if {$rise_late eq "-" || $late > $rise_late} {set rise_late $late}
                    if {$rise_early eq "-" || $early < $rise_early} {set rise_early $early}
                } else {
                    if {$fall_late eq "-" || $late > $fall_late} {set fall_late $late}
                    if {$fall_early eq "-" || $early < $fall_early} {set fall_early $early}
                }
            }
            dict set arcs $key [list $rise_late $fall_late $rise_early $fall_early $sense]
        }
        if {![dict size $arcs]} {
            continue
        }
        set inst_name [sta::get_full_name $inst]
        set prefix_length [expr {[string length $inst_name] + 1}]
        dict for {key value} $arcs {
            lassign [split $key \t] from to
            lassign $value rise_late fall_late rise_early fall_early sense
            puts $table [join [list $inst_name \
                [string range [sta::get_full_name $from] $prefix_length end] \
                [string range [sta::get_full_name $to] $prefix_length end] \
                [decimal $rise_late] [decimal $fall_late] [decimal $rise_early] [decimal $fall_early] $sense] \t]
        }
    }
    close $table

    # slacks without CRPR credit
    set crpr_started [clock milliseconds]
    sta::set_crpr_enabled 0
    set table [chinook::table::create [file join $folder crpr_$name.tsv] export crpr \
        {pin slack_rise_late slack_fall_late slack_rise_early slack_fall_early}]
    foreach pin $pins {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set slacks {}
        set found 0
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [value $pin $property]
            if {$slack ne "-"} {
                set found 1
            }
            lappend slacks [decimal $slack]
        }
        if {$found} {
            puts $table [join [list [sta::get_full_name $pin] {*}$slacks] \t]
        }
    }
    close $table
    sta::set_crpr_enabled 1
    update
    set now [clock milliseconds]
    chinook::say "export of $name: checks [expr {($timing_started - $started) / 1000.0}] s,\
        pin timing [expr {($arcs_started - $timing_started) / 1000.0}] s, arcs [expr {($crpr_started - $arcs_started) / 1000.0}] s,\
        slacks without CRPR [expr {($now - $crpr_started) / 1000.0}] s"
    if {$checks ne ""} {
        return [figures_of $endpoint_rows $limit_rows]
    }
    return [expr {([clock milliseconds] - $started) / 1000.0}]
}

# mode objects for classes

proc chinook::scene::db_instance {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq "" || [$pin is_top_level_port]} {
        return ""
    }
    return [sta::get_full_name $inst]
}

# Write the instances that carry this mode's clocks, its generated clocks' source paths and the
# objects that its SDC names. A swap changes none of them and a structural edit loads the sessions
# again, so a session finds them once and writes the same rows at every later export.
proc chinook::scene::mode_objects {path} {
    variable objects_rows
    if {[info exists objects_rows]} {
        set channel [open $path w]
        puts -nonewline $channel $objects_rows
        close $channel
        return
    }
    find_mode_objects $path
    set channel [open $path]
    set objects_rows [read $channel]
    close $channel
}

proc chinook::scene::find_mode_objects {path} {
    set channel [open $path w]

    # clock network
    set clock_instances [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_driver] && [sta::is_clock $pin]} {
            set inst [db_instance $pin]
            if {$inst ne ""} {
                dict set clock_instances $inst 1
                puts $channel "instance\t$inst\tclock"
            }
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                puts $channel "net\t[sta::get_full_name $net]\tclock"
            }
        }
    }
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
            puts $channel "net\t[sta::get_full_name [$pin net]]\tclock"
        }
    }

    # generated clock sources
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        if {![$clock is_generated]} {
            continue
        }
        foreach source [$clock sources] {
            set start [db_instance $source]
            if {$start eq ""} {
                continue
            }
            set queue [list [list $start 0]]
            set seen [dict create $start 1]
            while {[llength $queue]} {
                set queue [lassign $queue item]
                lassign $item inst_name depth
                puts $channel "instance\t$inst_name\tclock_source"
                if {$depth >= 8} {
                    continue
                }
                set inst [chinook::find_inst $inst_name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    set net [$iterm getNet]
                    if {[$net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    foreach driver [$net getITerms] {
                        if {[$driver getIoType] ne "OUTPUT"} {
                            continue
                        }
                        set upstream [chinook::plain [[$driver getInst] getName]]
                        if {[dict exists $seen $upstream] || [dict exists $clock_instances $upstream]} {
                            continue
                        }
                        dict set seen $upstream 1
                        lappend queue [list $upstream [expr {$depth + 1}]]
                    }
                }
            }
        }
    }

    # objects named in the SDC
    set file [chinook::temporary objects.sdc]
    write_sdc -no_timestamp $file
    set sdc [open $file]
    set text [read $sdc]
    close $sdc
    file delete $file
    foreach {match kind names} [regexp -all -inline {\[get_(pins|cells|nets)\s+((?:\{[^\}]*\})|[^\]\s]+)} $text] {
        foreach item [lsort -unique [concat {*}$names]] {
            if {[string index $item 0] eq "-"} {
                continue
            }
            switch -- $kind {
                pins {
                    set inst [chinook::find_inst [file dirname $item]]
                    if {$inst ne "NULL"} {
                        puts $channel "instance\t[chinook::plain [$inst getName]]\tsdc"
                    }
                }
                cells {
                    puts $channel "instance\t$item\tsdc"
                }
                nets {
                    puts $channel "net\t$item\tsdc"
                }
            }
        }
    }

    # reference pins of the port budgets
    foreach {match names} [regexp -all -inline {\-reference_pin\s+\[get_pins\s+((?:\{[^\}]*\})|[^\]\s]+)\]} $text] {
        foreach item [lsort -unique [concat {*}$names]] {
            puts $channel "pin\t$item\treference"
        }
    }
    close $channel
}

# Flavor of every master, known by the Liberty file its cell comes from.
proc chinook::scene::library_names {} {
    set names {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend names [[$iterator next] name]
    }
    $iterator finish
    return $names
}

proc chinook::scene::flavor_map {} {
    variable library_flavor
    set flavors [dict create]
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        set library [$iterator next]
        set name [$library name]
        if {[dict exists $library_flavor $name]} {
            foreach cell [$library find_liberty_cells_matching * 0 0] {
                dict set flavors [$cell name] [dict get $library_flavor $name]
            }
        }
    }
    $iterator finish
    return $flavors
}

# Leakage by flavor, cell counts and standard-cell area.
proc chinook::scene::leakage {} {
    variable setup
    set flavors [flavor_map]
    set scene [lindex [sta::scenes] 0]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set figures [dict create leakage 0 cell_area 0]
    foreach flavor [dict get $setup flavors] {
        dict set figures leakage_$flavor 0
        dict set figures cells_$flavor 0
    }
    foreach inst [sta::network_leaf_instances] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || $cell eq ""} {
            continue
        }
        set master_name [$cell name]
        if {![dict exists $flavors $master_name]} {
            continue
        }
        set flavor [dict get $flavors $master_name]
        set power [lindex [sta::instance_power $inst $scene] 2]
        set leak [expr {$power * 1e12}]
        dict set figures leakage_$flavor [expr {[dict get $figures leakage_$flavor] + $leak}]
        dict set figures leakage [expr {[dict get $figures leakage] + $leak}]
        dict incr figures cells_$flavor
        set master [[ord::get_db] findMaster $master_name]
        dict set figures cell_area [expr {[dict get $figures cell_area] \
            + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    dict for {key value} $figures {
        dict set figures $key [chinook::number $value]
    }
    return $figures
}
