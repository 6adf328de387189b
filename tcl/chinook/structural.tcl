# Structural batch checks and dropped edits

namespace eval chinook::structural {
    variable dropped_columns {step edit instance old new x y orient nets rule scene pin check slack target}
    variable item_columns {scene pin check slack target}
    variable tolerance 1e-3
}

# Guard and margins of removals and downsizes, defaulted where the setup reader gives none
proc chinook::structural::settings {setup} {
    set defaults [list guard_structural [dict get $setup guard_swap] \
        margin_structural_slew [expr {2 * [dict get $setup margin_slew]}] \
        margin_structural_cap [expr {2 * [dict get $setup margin_cap]}]]
    foreach {key value} $defaults {
        if {![dict exists $setup $key] || [dict get $setup $key] eq ""} {
            dict set setup $key $value
        }
    }

    # hold forms follow the setup forms
    foreach {key base} {guard_structural_hold guard_structural guard_reroute_hold guard_reroute} {
        if {![dict exists $setup $key] || [dict get $setup $key] eq ""} {
            dict set setup $key [dict get $setup $base]
        }
    }
    return $setup
}

proc chinook::structural::write_dropped {path rows} {
    variable dropped_columns
    chinook::table::write $path changes dropped $dropped_columns $rows
}

proc chinook::structural::read_dropped {path} {
    variable dropped_columns
    return [chinook::table::read $path changes dropped $dropped_columns]
}

# batch less dropped edits
proc chinook::structural::without {rows dropped} {
    set names [dict create]
    foreach row $dropped {
        dict set names [lindex $row 2] 1
    }
    set kept {}
    foreach row $rows {
        if {![dict exists $names [lindex $row 2]]} {
            lappend kept $row
        }
    }
    return $kept
}

# Edits that own the pins and nets that a failed held route names, as dropped rows: an edit owns a
# pin of its own instance and every pin and net on a net of that instance in the start export, the
# merged net of a removal included.
proc chinook::structural::route_blocked {rows names start_export} {
    set instances {}
    foreach row $rows {
        lappend instances [lindex $row 2]
    }
    set nets_of [export_instance_nets $start_export $instances]
    set blocked {}
    foreach row $rows {
        set instance [lindex $row 2]
        foreach name $names {
            lassign $name pin net
            set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {$owner eq $instance || $net in [dict get $nets_of $instance]} {
                lappend blocked [concat $row route_blocked - [expr {$pin eq "-" ? $net : $pin}] route - -]
                break
            }
        }
    }
    return $blocked
}

# Edits in the regions of items, on the start netlist. ROUTED names the routed-net table and the
# SPEF of the held route's extraction, whose edits join the regions of the nets beside them.
proc chinook::structural::region {setup log start_export rows items rule folder {routed {}}} {
    variable item_columns
    file mkdir $folder
    set batch [file join $folder batch.tsv]
    set items_file [file join $folder items.tsv]
    set out [file join $folder dropped.tsv]
    chinook::edit::write_changes $batch $rows
    chinook::table::write $items_file record items $item_columns $items
    set arguments [list region --export $start_export --changes $batch --items $items_file --rule $rule \
        --out $out --threads [dict get $setup threads]]
    if {[llength $routed]} {
        lappend arguments --routed [lindex $routed 0] --spef [lindex $routed 1]
    }
    chinook::engine $log {*}$arguments
    return [read_dropped $out]
}

# Nets that the held route laid for a batch, each with the edit behind it, written to PATH: the
# merged net of a removal, every net of a downsized cell, and each released net with the edits that
# own a pin or net that its release named, or with every edit where it named none.
proc chinook::structural::write_routed {path rows prefix start_export} {
    set instances {}
    foreach row $rows {
        lappend instances [lindex $row 2]
    }
    set nets_of [export_instance_nets $start_export $instances]
    set routed {}
    foreach row $rows {
        lassign $row step edit instance old new x y orient nets
        if {$edit eq "remove"} {
            lappend routed [list [lindex [split $nets ,] 2] $instance]
        } else {
            foreach net [lsort -unique [dict get $nets_of $instance]] {
                lappend routed [list $net $instance]
            }
        }
    }

    # released nets
    set causes [dict create]
    foreach line [chinook::edit::read_names $prefix.released] {
        lassign [split $line \t] net pin pin_net
        dict lappend causes $net [list $pin $pin_net]
    }
    dict for {net names} $causes {
        set owners {}
        foreach dropped [route_blocked $rows [lsearch -all -inline -not -exact $names {- -}] $start_export] {
            lappend owners [lindex $dropped 2]
        }
        if {![llength $owners]} {
            set owners $instances
        }
        foreach instance $owners {
            lappend routed [list $net $instance]
        }
    }
    chinook::table::write $path record routed {net instance} [lsort -unique $routed]
    return $path
}

# Items behind the bars that a state fails. A hold, slew or capacitance bar gives every pin it
# adds, a setup WNS bar every endpoint below the limit, and a setup TNS bar the endpoints with the
# largest losses against their targets until they account for the scene's excess over its limit.
proc chinook::structural::bar_items {start_figures state_figures start_checks state_checks noise} {
    variable tolerance
    set items {}
    foreach scene [dict keys $start_figures] {
        set before [dict get $start_figures $scene]
        set after [dict get $state_figures $scene]
        set start_pins [dict get $start_checks $scene]
        set limits [dict create]
        foreach item {wns tns} {
            set allowance 0.0
            if {[dict exists $noise ${item}_noise,$scene]} {
                set allowance [dict get $noise ${item}_noise,$scene]
            }
            dict set limits $item [expr {min([dict get $before $item], 0.0) - $allowance}]
        }

        # sort the scene's misses by bar
        set found [dict create wns {} tns {} hold {} slew {} cap {}]
        set losses {}
        dict for {key slack} [dict get $state_checks $scene] {
            lassign [split $key ,] pin check
            set start [expr {[dict exists $start_pins $key] ? [dict get $start_pins $key] : ""}]
            if {$check in {setup recovery}} {
                set target [expr {$start eq "" ? 0.0 : min($start, 0.0)}]
                if {$slack < $target - $tolerance} {
                    lappend losses [list [expr {$target - $slack}] $pin $check $slack $target]
                }
            } elseif {$check in {hold removal slew cap} && $slack < 0 && ($start eq "" || $start >= 0)} {
                set bar [expr {$check eq "removal" ? "hold" : $check}]
                dict lappend found $bar [list $scene $pin $check $slack 0]
            }
        }
        set losses [lsort -real -decreasing -index 0 $losses]
        set taken [dict create]
        if {[dict get $after wns] < [dict get $limits wns] - 1e-6} {
            foreach loss $losses {
                lassign $loss amount pin check slack target
                if {$slack < [dict get $limits wns]} {
                    dict lappend found wns [list $scene $pin $check $slack [chinook::number [dict get $limits wns]]]
                    dict set taken $pin,$check 1
                }
            }
        }
        set excess [expr {[dict get $limits tns] - [dict get $after tns]}]
        set sum 0.0
        foreach loss $losses {
            if {$sum >= $excess - 1e-6} {
                break
            }
            lassign $loss amount pin check slack target
            set sum [expr {$sum + $amount}]
            if {![dict exists $taken $pin,$check]} {
                dict lappend found tns [list $scene $pin $check $slack [chinook::number $target]]
            }
        }
        foreach bar {wns tns hold slew cap} {
            lappend items {*}[dict get $found $bar]
        }
    }
    return $items
}

# SPEF cut

# Copy a SPEF's header and name map with the named nets alone, and fail on a net it lacks.
proc chinook::structural::cut_spef {source names target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set first [string first "\n*D_NET " $text]
    if {$first < 0} {
        chinook::fail "$source has no *D_NET record"
    }

    # read the name map
    set map [dict create]
    set map_start [string first "\n*NAME_MAP" $text]
    if {$map_start >= 0 && $map_start < $first} {
        foreach line [split [string range $text $map_start $first] \n] {
            if {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
                dict set map $index [chinook::plain $name]
            }
        }
    }

    set wanted [dict create]
    foreach name $names {
        dict set wanted [chinook::plain $name] 1
    }
    set kept [dict create]
    set blocks {}
    set position [expr {$first + 1}]
    while {$position > 0} {
        set line_end [string first \n $text $position]
        set net [lindex [regexp -all -inline {\S+} [string range $text $position $line_end]] 1]
        set net [expr {[dict exists $map $net] ? [dict get $map $net] : [chinook::plain $net]}]
        set next [string first "\n*D_NET " $text $position]
        set stop [expr {$next < 0 ? [string length $text] : $next}]
        if {[dict exists $wanted $net]} {
            lappend blocks [string range $text $position $stop]
            dict set kept $net 1
        }
        set position [expr {$next < 0 ? 0 : $next + 1}]
    }
    set lacking {}
    foreach name [dict keys $wanted] {
        if {![dict exists $kept $name]} {
            lappend lacking $name
        }
    }
    if {[llength $lacking]} {
        chinook::fail "$source has no parasitics for [llength $lacking] nets (first [lindex $lacking 0])"
    }
    set channel [open $target w]
    puts -nonewline $channel [string range $text 0 $first]
    puts -nonewline $channel [join $blocks ""]
    close $channel
    return [dict size $kept]
}

# scene side

# drivers without and with partial parasitics
proc chinook::structural::annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        chinook::fail "report_parasitic_annotation gave no driver counts: [string trim $text]"
    }
    return [list $unannotated $partial]
}

# Read parasitics of some nets over the scene's own. Every other net keeps its parasitics, so the
# annotation must stay as complete as it was at the start.
proc chinook::structural::read_part {spef} {
    variable start_annotation
    if {![info exists start_annotation]} {
        set start_annotation [annotation]
    }
    read_spef $spef
    lassign [annotation] unannotated partial
    if {$unannotated != [lindex $start_annotation 0] || $partial != 0} {
        chinook::fail "after [file tail $spef]: $unannotated drivers without parasitics and $partial with part\
            of them, against [lindex $start_annotation 0] and 0 at the start"
    }
}

# time reference and edited states
proc chinook::structural::measure {rows reference_spef edited_spef folder} {
    set name $chinook::scene::name
    read_part $reference_spef
    chinook::scene::update
    chinook::scene::write_checks [file join $folder reference_$name.tsv]

    apply_batch $rows
    read_part $edited_spef
    chinook::scene::update
    chinook::scene::write_checks [file join $folder edited_$name.tsv]
}

# apply netlist edits with their undo
proc chinook::structural::apply_batch {rows} {
    variable undo {}
    foreach row $rows {
        lassign $row step edit instance old new x y orient nets
        set inst [chinook::edit::find_inst $instance]
        set place [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {$edit eq "resize"} {
            lappend undo [list resize [$inst getName] $old $place]
        } elseif {$edit eq "remove"} {
            set connections {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend connections [[$iterm getMTerm] getName] [$net getName]
                }
            }
            lassign [split $nets ,] input_name output_name kept_name
            set dropped [chinook::find_net [expr {$kept_name eq $input_name ? $output_name : $input_name}]]
            if {$dropped eq "NULL"} {
                chinook::edit::precondition $instance "remove: nets $nets do not match"
            }
            set moved {}
            foreach iterm [$dropped getITerms] {
                if {[[$iterm getInst] getName] ne [$inst getName]} {
                    lappend moved [[$iterm getInst] getName] [[$iterm getMTerm] getName]
                }
            }
            lappend undo [list remove [$inst getName] $old $place $connections [$dropped getName] \
                [$dropped getSigType] $moved]
        }
        chinook::edit::apply_one $row
    }
    return [llength $undo]
}

# Undo the batch in reverse order: a removed buffer comes back with its name, master, nets and
# loads, and a resized cell gets its old master.
proc chinook::structural::undo_batch {} {
    variable undo
    set block [ord::get_db_block]
    foreach entry [lreverse $undo] {
        set entry [lassign $entry edit instance master place]
        if {$edit eq "resize"} {
            set inst [$block findInst $instance]
            $inst swapMaster [chinook::edit::find_master $master]
        } else {
            lassign $entry connections net_name signal_type moved
            set net [odb::dbNet_create $block $net_name]
            $net setSigType $signal_type
            set inst [odb::dbInst_create $block [chinook::edit::find_master $master] $instance]
            foreach {term name} $connections {
                [$inst findITerm $term] connect [$block findNet $name]
            }
            foreach {owner term} $moved {
                set iterm [[$block findInst $owner] findITerm $term]
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign $place location orient status
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    set count [llength $undo]
    set undo {}
    return $count
}

# return to the start and time it
proc chinook::structural::restore {start_spef folder} {
    undo_batch
    read_part $start_spef
    chinook::scene::update
    chinook::scene::write_checks [file join $folder restored_$chinook::scene::name.tsv]
}

# driver instance and flavor of each pin's net, "-" for a port
proc chinook::structural::drivers {pins} {
    set flavors [chinook::scene::flavor_map]
    set block [ord::get_db_block]
    set result {}
    foreach name $pins {
        set net NULL
        set source NULL
        set inst [chinook::find_inst [file dirname $name]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [file tail $name]]
            if {$iterm eq "NULL"} {
                chinook::fail "drivers: no pin $name"
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                set source $inst
            } else {
                set net [$iterm getNet]
            }
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                chinook::fail "drivers: no pin or port $name"
            }
            set net [$bterm getNet]
        }
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set source [$iterm getInst]
                }
            }
        }
        set instance -
        set flavor -
        if {$source ne "NULL"} {
            set instance [chinook::plain [$source getName]]
            set master [[$source getMaster] getName]
            if {[dict exists $flavors $master]} {
                set flavor [dict get $flavors $master]
            }
        }
        lappend result $name $instance $flavor
    }
    return $result
}

# Signal nets on the pins of the given instances, from the start export. A design session's
# reply was found malformed on the full block's second attempt, so the count no longer rests on it.
proc chinook::structural::export_instance_nets {start_export instances} {
    set result [dict create]
    foreach name $instances {
        dict set result $name {}
    }
    foreach row [chinook::table::read [file join $start_export pins.tsv] export pins] {
        set pin [lindex $row 0]
        set net [lindex $row 1]
        set slash [string last / $pin]
        set instance [string range $pin 0 [expr {$slash - 1}]]
        if {$slash > 0 && $net ne "-" && [dict exists $result $instance]} {
            dict lappend result $instance $net
        }
    }
    dict for {name nets} $result {
        if {![llength $nets]} {
            chinook::fail "$start_export: no pin of edited instance $name in pins.tsv"
        }
    }
    return $result
}

# checks of one state

# slack and limit of every endpoint and limit pin
proc chinook::structural::read_state {path} {
    set result [dict create]
    set channel [open $path]
    set number 0
    foreach line [split [string trimright [read $channel] \n] \n] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            close $channel
            chinook::fail "$path: line $number has [llength $fields] fields, not 4"
        }
        lassign $fields pin check limit slack
        if {$check in {setup hold recovery removal}} {
            set limit -
        } elseif {$check ni {slew cap fanout}} {
            close $channel
            chinook::fail "$path: line $number: unknown check $check"
        }
        set key $pin\t$check
        if {![dict exists $result $key] || [lindex [dict get $result $key] 0] > $slack} {
            dict set result $key [list $slack $limit]
        }
    }
    close $channel
    return $result
}

# Judge the start's extracted figures plus the difference of the two estimates by the engine's
# rules. Returns the items that miss and the limit pins that miss only twice the margin.
proc chinook::structural::judge_scene {setup scene start reference edited removed} {
    variable tolerance
    set setup_guard [expr {[dict get $setup guard_structural] + [dict get $setup guard_reroute]}]
    set hold_guard [expr {[dict get $setup guard_structural_hold] + [dict get $setup guard_reroute_hold]}]
    set items {}
    set doubles {}
    dict for {key values} $start {
        lassign [split $key \t] pin check
        if {$check eq "fanout"} {
            continue
        }
        if {![dict exists $edited $key]} {
            if {[dict exists $removed [file dirname $pin]]} {
                continue
            }
            chinook::fail "check before the route: $scene $pin $check is missing from the edited state"
        }
        if {![dict exists $reference $key]} {
            chinook::fail "check before the route: $scene $pin $check is missing from the reference"
        }
        lassign $values start_slack start_limit
        set reference_slack [lindex [dict get $reference $key] 0]
        lassign [dict get $edited $key] edited_slack limit
        if {$limit eq "-"} {
            set guard [expr {$check in {hold removal} ? $hold_guard : $setup_guard}]
            set slack [expr {$start_slack + $edited_slack - $reference_slack}]
            set target [expr {$start_slack < 0 ? $start_slack : 0.0}]
            set needed [expr {min($start_slack, $target + $guard)}]
            if {$slack < $needed - $tolerance} {
                lappend items [list $scene $pin $check [chinook::number $slack] [chinook::number $needed]]
            }
            continue
        }

        # A limit pin is judged on its value, because a downsized driver has limits of its own.
        set reference_limit [lindex [dict get $reference $key] 1]
        set start_value [expr {$start_limit - $start_slack}]
        set value [expr {$start_value + ($limit - $edited_slack) - ($reference_limit - $reference_slack)}]
        if {$value <= $start_value + $tolerance} {
            continue
        }
        set margin [dict get $setup margin_structural_$check]
        set item [list $scene $pin $check [chinook::number [expr {$limit - $value}]] \
            [chinook::number [expr {$limit * $margin / 100.0}]]]
        if {$value > $limit * (1 - $margin / 100.0)} {
            lappend items $item
        } elseif {$value > $limit * (1 - 2 * $margin / 100.0)} {
            lset item 4 [chinook::number [expr {$limit * 2 * $margin / 100.0}]]
            lappend doubles $item
        }
    }
    dict for {key values} $edited {
        if {![dict exists $start $key] && [lindex [split $key \t] 1] ne "fanout"} {
            chinook::fail "check before the route: $scene [join [split $key \t] { }] is not in the start"
        }
    }
    return [list $items $doubles]
}

# differences of a restored scene from the start
proc chinook::structural::differences {start restored} {
    variable tolerance
    set count 0
    set first ""
    dict for {key values} $start {
        if {![dict exists $restored $key]} {
            incr count
        } else {
            lassign $values slack limit
            lassign [dict get $restored $key] other other_limit
            if {abs($slack - $other) > $tolerance || $limit ne $other_limit} {
                incr count
                if {$first eq ""} {
                    set first "[join [split $key \t] { }] $slack against $other"
                }
            }
        }
    }
    incr count [expr {[dict size $restored] - [dict size $start]}]
    return [list $count $first]
}

# the check

# Check the batch on global-route parasitics before the detailed route, three times at most.
# Returns the rows that go on, the dropped rows and the number of nets on the pins of the edited
# instances.
proc chinook::structural::precheck {setup rows work start_export start_spef attempt} {
    set setup [settings $setup]
    set log [file join $work engine.log]
    set folder [file join $work precheck]
    file mkdir $folder
    set names [chinook::scene_names]
    set design_scene [chinook::design_scene $setup]
    set most_leaky [lindex [dict get $setup flavors] 0]
    set classes [dict create]
    foreach row [chinook::table::read [file join $start_export instances.tsv] export instances] {
        dict set classes [lindex $row 0] [lindex $row 6]
    }
    set start_states [dict create]
    foreach name $names {
        dict set start_states $name [read_state [file join $work start checks_$name.tsv]]
    }
    set instances {}
    foreach row $rows {
        lappend instances [lindex $row 2]
    }
    set instance_nets [export_instance_nets $start_export $instances]

    # The reference estimate of the unedited start is the same for every check and attempt.
    set reference_full [file join $folder reference_full.spef]
    set load_reference [expr {[file exists $reference_full] ? "" : $reference_full}]
    set dropped {}
    set session ""
    for {set check 1} {$check <= 3 && [llength $rows]} {incr check} {
        set started [clock milliseconds]
        set here [file join $folder ${attempt}_$check]
        file mkdir $here

        # estimate the touched nets before and after the edits
        if {$session eq ""} {
            set session estimate_${attempt}_$check
            chinook::session::start $session [dict get $setup root]
            chinook::session::send $session [list chinook::edit::route_load [dict get $setup file] \
                [dict get $setup database] 1 $load_reference]
            set load_reference ""
        }
        chinook::session::wait [list $session]
        set edited_full [file join $here edited_full.spef]
        lassign [chinook::session::call $session [list chinook::edit::route_edit $rows $edited_full]] \
            touched changed
        chinook::session::stop $session
        set session ""
        set reference_nets $changed
        set restore_nets $touched
        foreach row $rows {
            lassign $row step edit instance old new x y orient nets
            if {$edit eq "remove"} {
                lassign [split $nets ,] input output
                lappend reference_nets $input $output
                lappend restore_nets $input $output
            }
        }
        set reference_nets [lsort -unique $reference_nets]
        set restore_nets [lsort -unique $restore_nets]
        cut_spef $reference_full $reference_nets [file join $here reference.spef]
        cut_spef $edited_full $changed [file join $here edited.spef]
        cut_spef $start_spef $restore_nets [file join $here start.spef]

        set estimate_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

        # time both in every scene
        chinook::session::broadcast $names [list chinook::structural::measure $rows \
            [file join $here reference.spef] [file join $here edited.spef] $here]
        set removed [dict create]
        foreach row $rows {
            if {[lindex $row 1] eq "remove"} {
                dict set removed [lindex $row 2] 1
            }
        }
        set items {}
        set doubles {}
        foreach name $names {
            lassign [judge_scene $setup $name [dict get $start_states $name] \
                [read_state [file join $here reference_$name.tsv]] \
                [read_state [file join $here edited_$name.tsv]] $removed] scene_items scene_doubles
            lappend items {*}$scene_items
            lappend doubles {*}$scene_doubles
        }

        # Twice the margin holds where the mend could not make the driver faster.
        if {[llength $doubles]} {
            set pins {}
            foreach item $doubles {
                lappend pins [lindex $item 1]
            }
            set drivers [chinook::session::call $design_scene \
                [list chinook::structural::drivers [lsort -unique $pins]]]
            set fixed [dict create]
            foreach {pin instance flavor} $drivers {
                if {$instance eq "-" || $flavor eq $most_leaky
                        || ([dict exists $classes $instance] && [dict get $classes $instance] eq "untouchable")} {
                    dict set fixed $pin 1
                }
            }
            foreach item $doubles {
                if {[dict exists $fixed [lindex $item 1]]} {
                    lappend items $item
                }
            }
        }

        set found {}
        if {[llength $items]} {
            set found [region $setup $log $start_export $rows $items prechecked [file join $here region]]
        }
        set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
        chinook::say "check $check before the route: [llength $rows] edits, [llength $changed] nets estimated,\
            [llength $items] items missed, [llength $found] edits in their regions, [chinook::number $seconds] s\
            ([chinook::number $estimate_seconds] s to estimate)"
        foreach item [lrange $items 0 4] {
            chinook::say "  missed: [join $item { }]"
        }
        if {![llength $found]} {
            break
        }
        lappend dropped {*}$found
        set rows [without $rows $found]

        # Load the next check's estimate session while the scenes undo the edits.
        if {$check < 3 && [llength $rows]} {
            set session estimate_${attempt}_[expr {$check + 1}]
            chinook::session::start $session [dict get $setup root]
            chinook::session::send $session [list chinook::edit::route_load [dict get $setup file] \
                [dict get $setup database] 1]
        }

        # Undo the edits in every scene and check that it times the start again, or load the
        # sessions afresh where it does not.
        if {$check < 3 || ![llength $rows]} {
            chinook::session::broadcast $names [list chinook::structural::restore [file join $here start.spef] $here]
            set differing 0
            foreach name $names {
                lassign [differences [dict get $start_states $name] \
                    [read_state [file join $here restored_$name.tsv]]] count first
                if {$count} {
                    chinook::say "  $name after the undo differs from the start in $count checks (first $first)"
                    incr differing
                }
            }
            if {$differing} {
                chinook::say "loading the scene sessions again from the start"
                foreach name $names {
                    chinook::session::stop $name
                }
                chinook::start_scenes $setup [dict get $setup database] $start_spef
            } else {
                chinook::say "  the undo times the start again in [llength $names] scenes"
            }
        }
    }

    set batch_nets [dict create]
    foreach row $rows {
        foreach net [dict get $instance_nets [lindex $row 2]] {
            dict set batch_nets $net 1
        }
    }
    return [list $rows $dropped [dict size $batch_nets]]
}

# rule check

# Run the setup's rule check on a routed database against the start. Returns the added markers as
# {rule x1 y1 x2 y2} in um, none where the check passes. A check that cannot judge stops the run.
proc chinook::structural::rule_check {setup prefix} {
    set out $prefix.rule_check
    set log $out.log
    set command [concat [dict get $setup rule_check] [list --start [dict get $setup database] \
        --result $prefix.odb --out $out]]
    set previous [pwd]
    cd [dict get $setup root]
    set code [catch {exec {*}$command > $log 2>@1} message options]
    cd $previous
    set status 0
    if {$code} {
        set error_code [dict get $options -errorcode]
        if {[lindex $error_code 0] eq "CHILDSTATUS"} {
            set status [lindex $error_code 2]
        } else {
            set status -1
        }
    }
    if {$status == 0} {
        return {}
    }
    set reason "rule check '[join [dict get $setup rule_check] { }]' cannot judge [file tail $prefix.odb] (exit $status,\
        log $log)"
    if {$status != 1} {
        chinook::fail $reason
    }

    # read the added markers
    set table [file join $out markers.tsv]
    if {![file readable $table]} {
        chinook::fail "$reason: it exits 1 and writes no [file tail $table]"
    }
    set channel [open $table]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lrange [split [lindex $lines 0] \t] 0 5] ne {change rule x1_um y1_um x2_um y2_um}} {
        chinook::fail "$reason: $table has no columns change, rule, x1_um, y1_um, x2_um, y2_um"
    }
    set markers {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        lassign [split $line \t] change rule x1 y1 x2 y2
        if {$change ne "added"} {
            continue
        }
        foreach value [list $x1 $y1 $x2 $y2] {
            if {![string is double -strict $value]} {
                chinook::fail "$reason: $table line $number has no box"
            }
        }
        lappend markers [list $rule $x1 $y1 $x2 $y2]
    }
    if {![llength $markers]} {
        chinook::fail "$reason: it exits 1 and $table lists no added marker"
    }
    return $markers
}

# Nets of the route and edited instances within 0.05 um of each marker, in a fresh session on the
# routed database. Writes one line a marker: the marker, its nets and its instances, tab-separated.
proc chinook::structural::at_markers {database nets instances markers out} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set reach [expr {round(0.05 * $dbu)}]
    set boxes {}
    foreach marker $markers {
        lassign $marker rule x1 y1 x2 y2
        lappend boxes [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
            [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
    }
    set found [lrepeat [llength $markers] {}]
    set placed [lrepeat [llength $markers] {}]

    # nets whose wires reach a marker
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach name [lsort -unique $nets] {
        set net [chinook::find_net $name]
        if {$net eq "NULL"} {
            chinook::fail "net $name of the route is not in $database"
        }
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set index 0
                foreach marker_box $boxes {
                    if {[overlap $box $marker_box] && $name ni [lindex $found $index]} {
                        lset found $index end+1 $name
                    }
                    incr index
                }
            }
        }
    }

    # edited instances whose outline reaches a marker
    foreach name $instances {
        set inst [chinook::find_inst $name]
        if {$inst eq "NULL"} {
            chinook::fail "downsized cell $name is not in $database"
        }
        set outline [$inst getBBox]
        set box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        set index 0
        foreach marker_box $boxes {
            if {[overlap $box $marker_box]} {
                lset placed $index end+1 $name
            }
            incr index
        }
    }

    set channel [open $out w]
    foreach marker $markers names $found cells $placed {
        puts $channel [join [list [join $marker " "] [join $names ,] [join $cells ,]] \t]
    }
    close $channel
    return [chinook::peak_mb]
}

proc chinook::structural::overlap {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Edits that own the nets and cells at added markers, as dropped rows with the rule route_blocked
# and the check drc. A net belongs to the edits of the routed-net table, a cell to its own edit.
proc chinook::structural::rule_blocked {rows at_file routed_file} {
    set owners [dict create]
    foreach row [chinook::table::read $routed_file record routed {net instance}] {
        lassign $row net instance
        dict lappend owners $net $instance
    }
    set named [dict create]
    foreach line [chinook::edit::read_names $at_file] {
        lassign [split $line \t] marker nets cells
        foreach net [split $nets ,] {
            if {[dict exists $owners $net]} {
                foreach instance [dict get $owners $net] {
                    if {![dict exists $named $instance]} {
                        dict set named $instance $net
                    }
                }
            }
        }
        foreach instance [split $cells ,] {
            if {![dict exists $named $instance]} {
                dict set named $instance $instance
            }
        }
    }
    set blocked {}
    foreach row $rows {
        set instance [lindex $row 2]
        if {[dict exists $named $instance]} {
            lappend blocked [concat $row route_blocked - [dict get $named $instance] drc - -]
        }
    }
    return $blocked
}

# Dropped rows for the edits behind added markers. FOLDER receives the marker table and, with the
# held route, the routed-net table that gives each net its edits.
proc chinook::structural::markers_blocked {setup rows markers prefix start_export extra folder} {
    set instances {}
    foreach row $rows {
        if {[lindex $row 1] eq "resize"} {
            lappend instances [lindex $row 2]
        }
    }
    set nets [concat [chinook::edit::read_names $prefix.placed.nets] $extra]
    set at_file [file join $folder at_markers.txt]
    set body [list chinook::structural::at_markers $prefix.odb $nets $instances $markers $at_file]
    chinook::session::once at_markers_[file tail $folder] [dict get $setup root] $body
    foreach line [chinook::edit::read_names $at_file] {
        lassign [split $line \t] marker names cells
        chinook::say "  marker $marker: nets [expr {$names eq "" ? "none" : $names}],\
            cells [expr {$cells eq "" ? "none" : $cells}]"
    }
    if {[dict get $setup route] eq "held"} {
        set routed_file [write_routed [file join $folder routed_check.tsv] $rows $prefix $start_export]
    } else {
        set routed {}
        foreach line [chinook::edit::read_names $at_file] {
            foreach net [split [lindex [split $line \t] 1] ,] {
                foreach dropped [route_blocked $rows [list [list - $net]] $start_export] {
                    lappend routed [list $net [lindex $dropped 2]]
                }
            }
        }
        set routed_file [file join $folder routed_check.tsv]
        chinook::table::write $routed_file record routed {net instance} $routed
    }
    return [rule_blocked $rows $at_file $routed_file]
}
