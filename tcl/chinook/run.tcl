# Commands: check, export, run, replay and null ECO

namespace eval chinook {
    variable steps {}
    variable step_started 0
    variable scene_list {}
    variable round_share 0.02
    variable leakage_bar 0.8
}

# step record

proc chinook::step_begin {name} {
    variable step_started
    variable step_name
    set step_name $name
    set step_started [clock milliseconds]
    say "step $name"
}

proc chinook::step_end {{extra_peaks {}}} {
    variable steps
    variable step_started
    variable step_name
    set seconds [expr {([clock milliseconds] - $step_started) / 1000.0}]
    set peak [peak_mb]
    foreach name [session::names] {
        catch {
            set worker_peak [session::call $name chinook::peak_mb]
            if {$worker_peak > $peak} {
                set peak $worker_peak
            }
        }
    }
    foreach value $extra_peaks {
        if {$value > $peak} {
            set peak $value
        }
    }
    lappend steps [list $step_name $seconds $peak]
    say "step $step_name took [number $seconds] s, peak [set peak] MB"
}

# engine

proc chinook::engine_path {} {
    if {[info exists ::env(CHINOOK_ENGINE)]} {
        set candidates [list $::env(CHINOOK_ENGINE)]
    } else {
        set root [file dirname [file dirname $chinook::home]]
        set candidates [list [file join $root build cmake engine chinook-engine] \
            [file join $root build engine-dev engine chinook-engine]]
    }
    foreach path $candidates {
        if {[file executable $path]} {
            return $path
        }
    }
    input_error [lindex $candidates 0] engine "no executable chinook-engine (looked for [join $candidates {, }])"
}

# Run the engine, and return its exit code when it is 0 or 1.
proc chinook::engine {log args} {
    set engine [engine_path]
    say "engine [lindex $args 0]"
    set code [catch {exec $engine {*}$args >> $log 2>@1} message options]
    if {!$code} {
        return 0
    }
    set status 1
    set errorcode [dict get $options -errorcode]
    if {[lindex $errorcode 0] eq "CHILDSTATUS"} {
        set status [lindex $errorcode 2]
    } else {
        fail "engine [lindex $args 0] did not run: $message"
    }
    if {$status == 1} {
        return 1
    }
    set reason [session::tail $log]
    if {$status == 2} {
        return -code error -errorcode {CHINOOK INPUT} "engine [lindex $args 0]: $reason"
    }
    fail "engine [lindex $args 0] stopped with code $status: $reason"
}

# scene sessions

proc chinook::open_scenes {setup database spef_of} {
    variable scene_list
    set scene_list [setup::scenes $setup]
    set setup_file [dict get $setup file]
    set names {}
    foreach scene $scene_list {
        lassign $scene name mode corner role
        session::start $name [dict get $setup root]
        set spef [expr {[dict exists $spef_of $corner] ? [dict get $spef_of $corner] : ""}]
        session::send $name [list chinook::scene::load $setup_file $name $mode $corner $database $spef]
        lappend names $name
    }
    session::wait $names
    return $names
}

proc chinook::scene_names {} {
    variable scene_list
    set names {}
    foreach scene $scene_list {
        lappend names [lindex $scene 0]
    }
    return $names
}

# The first mode's typical scene also exports the design tables and measures leakage.
proc chinook::design_scene {setup} {
    variable scene_list
    set typical [setup::typical $setup]
    foreach scene $scene_list {
        if {[lindex $scene 2] eq $typical} {
            return [lindex $scene 0]
        }
    }
}

proc chinook::mode_scenes {setup} {
    variable scene_list
    set typical [setup::typical $setup]
    set result {}
    foreach scene $scene_list {
        if {[lindex $scene 2] eq $typical} {
            lappend result [lindex $scene 0] [lindex $scene 1]
        }
    }
    return $result
}

# Run the input checks in the scene sessions and leave them open. Given a work folder, the
# sessions are loaded with the start's parasitics, extracted there after the layout checks when the
# setup names no SPEF, so a run loads them once. check loads them without parasitics.
proc chinook::check_inputs {setup {work ""}} {
    set problems [check::files $setup]
    check::raise $problems
    set database [dict get $setup database]
    set fingerprint [check::fingerprint $database]
    set spef_files [lsort -unique [dict values [dict get $setup spef]]]

    set spef ""
    set extracted 0
    if {$work ne ""} {
        set extracted [expr {![llength $spef_files]}]
        set spef [start_parasitics $setup $work 1]
    }
    set code [catch {
        if {$spef eq ""} {
            open_scenes $setup $database {}
        } else {
            start_scenes $setup $database $spef
        }
        foreach {name result} [session::broadcast [scene_names] chinook::check::scene_problems] {
            lappend problems {*}$result
        }

        # The extraction session checked the layout before it extracted.
        if {!$extracted} {
            lappend problems {*}[session::call [design_scene $setup] \
                [list chinook::check::design_problems $database $spef_files]]
        }

        if {[check::fingerprint $database] ne $fingerprint} {
            fail "$database changed while it was checked"
        }
        check::raise $problems
    } message options]
    if {$code} {
        if {$extracted} {
            file delete $spef
        }
        return -options $options $message
    }
    say "inputs passed every check in [llength [scene_names]] scenes"
    return $spef
}

proc chinook::check_all {setup} {
    set work [file join /tmp chinook-check-[pid]]
    session::set_folder $work
    set code [catch {check_inputs $setup} message options]
    session::stop_all
    file delete -force $work
    return -options $options $message
}

# export

# Each mode's objects table, written by one of its scene sessions. Returns the tables in mode order.
proc chinook::write_mode_objects {setup} {
    set objects {}
    set names {}
    foreach {name mode} [mode_scenes $setup] {
        set path [file join $session::folder objects_$mode.tsv]
        lappend objects $path
        lappend names $name
        session::send $name [list chinook::scene::mode_objects $path]
    }
    session::wait $names
    return $objects
}

# With a checks folder, each scene also writes its checks there, and the figures and checks of
# every scene are returned as scene_state returns them.
proc chinook::export_state {setup folder state {checks ""}} {
    file mkdir $folder
    set started [clock milliseconds]
    set objects [write_mode_objects $setup]

    variable current_spef
    set design [design_scene $setup]
    if {$checks ne ""} {
        file mkdir $checks
    }
    foreach name [scene_names] {
        set body [list chinook::scene::export $folder]
        if {$checks ne ""} {
            lappend body [file join $checks checks_$name.tsv]
        }
        if {$name eq $design} {
            set body "set figures \[$body\]\n[list chinook::design::export $setup $folder $current_spef $objects]\nset figures"
        }
        session::send $name $body
    }
    set replies [session::wait [scene_names]]

    set tables {masters.tsv instances.tsv nets.tsv pins.tsv}
    foreach name [scene_names] {
        foreach kind {timing arcs endpoints derates limits crpr} {
            lappend tables ${kind}_$name.tsv
        }
    }
    design::write_manifest $setup $folder $state $tables
    say "export $state took [number [expr {([clock milliseconds] - $started) / 1000.0}]] s"
    if {$checks ne ""} {
        return [scene_results $checks $replies]
    }
}

# Figures and checks of every scene, found once for both.
proc chinook::scene_state {folder} {
    file mkdir $folder
    foreach name [scene_names] {
        session::send $name [list chinook::scene::checks [file join $folder checks_$name.tsv]]
    }
    return [scene_results $folder [session::wait [scene_names]]]
}

proc chinook::scene_results {folder replies} {
    set figures [dict create]
    set checks [dict create]
    foreach name [scene_names] {
        dict set figures $name [dict get $replies $name]
        dict set checks $name [read_checks [file join $folder checks_$name.tsv]]
    }
    return [list $figures $checks]
}

proc chinook::start_scenes {setup database spef} {
    variable current_spef
    set current_spef $spef
    set spef_of {}
    dict for {corner role} [dict get $setup corners] {
        dict set spef_of $corner $spef
    }
    open_scenes $setup $database $spef_of
}

# With checked set, the extraction session runs the layout checks first and extracts only a
# layout that passes them.
proc chinook::start_parasitics {setup work {checked 0}} {
    set spef [dict get $setup spef]
    if {[dict size $spef]} {
        return [lindex [dict values $spef] 0]
    }
    set path [file join $work start [dict get $setup design].spef]
    file mkdir [file dirname $path]
    set database [dict get $setup database]
    set checks ""
    if {$checked} {
        set checks "chinook::check::raise \[[list chinook::check::design_problems $database {}]\]"
    }
    edit::extract $setup extract_start $database $path $checks
    return $path
}

proc chinook::export_setup {setup out changes} {
    if {[dict get $setup noise] ne ""} {
        set setup [noise_rules $setup]
    }
    set work [file join $out work]
    session::set_folder $work
    set spef [check_inputs $setup $work]
    variable current_spef $spef
    set state start
    if {$changes ne ""} {
        set rows [edit::read_changes $changes]
        set structural {}
        set swaps {}
        foreach row $rows {
            if {[lindex $row 1] eq "swap"} {
                lappend swaps $row
            } else {
                lappend structural $row
            }
        }
        if {[llength $structural]} {
            set prefix [file join $work structural [dict get $setup design]]
            apply_route $setup [dict get $setup database] $structural $prefix
            session::stop_all
            start_scenes $setup $prefix.odb $prefix.spef
        }
        apply_swaps $swaps
        set state structural
        foreach row $rows {
            if {[regexp {^(round\d+)(\.trade)?$} [lindex $row 0] -> round]} {
                set state $round
            }
        }
    }
    export_state $setup $out $state
}

# edits

proc chinook::apply_swaps {rows} {
    set edits {}
    foreach row $rows {
        lassign $row step edit instance old new
        if {$edit ne "swap"} {
            fail "only swaps can be applied inside the scene sessions, not $edit"
        }
        lappend edits $instance $new
    }
    if {[llength $edits]} {
        session::broadcast [scene_names] [list chinook::scene::swap $edits]
    }
    return [expr {[llength $edits] / 2}]
}

# Route edits in fresh sessions, then extract in another. Returns the extra nets that were rerouted,
# the peak memory, the seconds from the edits to the routed database and the held route's failure.
# A held route that fails leaves no database and is not extracted, and it stops the command unless
# the caller takes the failure. The held route releases no net of the clock network in KEEP_FILE,
# and none at all with KEEP_FILE -. The placed state before the detailed route is left beside the
# result (PREFIX.placed.odb).
#
# With CHECK, the setup's rule check judges the held route before extraction, and the added markers
# are returned after the failure, with the check's seconds, in place of an extracted database.
proc chinook::apply_route {setup database rows prefix {take_failure 0} {keep_file -} {check 0}} {
    file mkdir [file dirname $prefix]
    set folder [file tail [file dirname $prefix]]
    set extra_file $prefix.reroute
    set start [clock milliseconds]
    if {[dict get $setup route] eq "block"} {
        set body [list chinook::edit::route_session [dict get $setup file] $database $rows $prefix $extra_file \
            $prefix.placed]
        set peak [session::once route_$folder [dict get $setup root] $body]
    } else {
        set body [list chinook::edit::place_session [dict get $setup file] $database $rows $prefix.placed]
        set peak [session::once place_$folder [dict get $setup root] $body]
        lassign [edit::route_held $setup $prefix.placed $prefix $extra_file route_$folder $keep_file] \
            route_peak failure
        set peak [expr {max($peak, $route_peak)}]
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set extra [edit::read_names $extra_file]
    if {[info exists failure] && [llength $failure]} {
        if {!$take_failure} {
            fail "held route: [lindex $failure 0]"
        }
        return [list $extra $peak $seconds $failure]
    }

    # rule check of the routed layout
    set markers {}
    set check_seconds ""
    if {$check && [llength [dict get $setup rule_check]]} {
        set check_start [clock milliseconds]
        set markers [structural::rule_check $setup $prefix]
        set check_seconds [expr {([clock milliseconds] - $check_start) / 1000.0}]
        say "rule check: [llength $markers] markers added in [number $check_seconds] s"
        if {[llength $markers]} {
            return [list $extra $peak $seconds {} $markers $check_seconds]
        }
    }
    set extract_peak [edit::extract $setup extract_$folder $prefix.odb $prefix.spef]
    return [list $extra [expr {max($peak, $extract_peak)}] $seconds {} {} $check_seconds]
}

# Nets of the clock network in any mode, as the timer traces it in the open scene sessions.
proc chinook::write_clock_nets {setup path} {
    set nets {}
    foreach objects [write_mode_objects $setup] {
        set channel [open $objects]
        foreach line [split [read $channel] \n] {
            lassign [split $line \t] kind object reason
            if {$kind eq "net" && $reason eq "clock"} {
                lappend nets [plain $object]
            }
        }
        close $channel
    }
    set nets [lsort -unique $nets]
    edit::write_names $path $nets
    return [llength $nets]
}

# figures and bars

proc chinook::scene_figures {} {
    return [session::broadcast [scene_names] chinook::scene::figures]
}

proc chinook::read_checks {path} {
    set result [dict create]
    set channel [open $path]
    foreach line [split [string trimright [read $channel] \n] \n] {
        set fields [split $line \t]
        if {[llength $fields] == 4} {
            lassign $fields pin check clock slack
            if {$check in {setup hold recovery removal}} {
                dict set result $pin,$check $slack
            } else {
                dict set result $pin,$check [lindex $fields 3]
            }
        }
    }
    close $channel
    return $result
}

# The noise file's rules for a run: a run that may remove or resize needs one, and the null ECO's
# largest endpoint change rounded up is a floor of the reroute guard, its largest hold change one of
# the reroute hold guard. With the held route the setup's own guard stands above that floor, because
# the record samples only the routes of the old nets and the merged nets move endpoints further.
proc chinook::noise_rules {setup} {
    set file [dict get $setup file]
    set noise_file [dict get $setup noise]
    set structural [expr {"resize" in [dict get $setup edits] || "remove" in [dict get $setup edits]}]
    if {$noise_file eq ""} {
        if {$structural} {
            input_error $file noise "run needs the null ECO's record when the edits include resize or remove"
        }
        return $setup
    }
    lassign [noise_figures $file $noise_file [dict get $setup route]] endpoint nets extra hold_endpoint
    set needed [expr {int(ceil($endpoint - 1e-9))}]
    if {[dict get $setup guard_reroute_given]} {
        if {[dict get $setup guard_reroute] < $endpoint} {
            input_error $file guard "reroute guard [dict get $setup guard_reroute] ps is below the largest\
                endpoint change of the null ECO in $noise_file, [number $endpoint] ps"
        }
    } elseif {[dict get $setup route] eq "held" && [dict get $setup guard_reroute] >= $needed} {
        say "reroute guard [dict get $setup guard_reroute] ps by default, above the null ECO's largest\
            endpoint change of [number $endpoint] ps"
    } else {
        dict set setup guard_reroute $needed
        say "reroute guard $needed ps from the null ECO's largest endpoint change, [number $endpoint] ps"
    }
    if {[dict get $setup guard_reroute_hold_given]} {
        if {[dict get $setup guard_reroute_hold] < $hold_endpoint} {
            input_error $file guard "reroute hold guard [dict get $setup guard_reroute_hold] ps is below the\
                largest hold change of the null ECO in $noise_file, [number $hold_endpoint] ps"
        }
        say "reroute hold guard [dict get $setup guard_reroute_hold] ps, above the null ECO's largest hold\
            change of [number $hold_endpoint] ps"
    } else {
        dict set setup guard_reroute_hold [dict get $setup guard_reroute]
    }
    dict set setup noise_nets $nets
    dict set setup noise_extra_nets $extra
    return $setup
}

# Largest endpoint change over all scenes, the numbers of listed and released nets that the null ECO
# rerouted, and the largest change of a hold or removal check. A record measured with the other route
# mode is refused. The route row came with the held route, so a record without one was measured on the
# whole block. A record without hold rows bounds hold changes by its largest change of any check.
proc chinook::noise_figures {setup_file noise_file route} {
    set endpoint ""
    set hold_endpoint ""
    set nets ""
    set extra 0
    set measured ""
    foreach row [table::read $noise_file record run {item scene start result limit verdict}] {
        lassign $row item scene start result
        if {$item in {endpoint_noise endpoint_noise_hold}} {
            if {![string is double -strict $result]} {
                input_error $setup_file noise "$noise_file: $item of $scene is no number: $result"
            }
            set largest [expr {$item eq "endpoint_noise" ? "endpoint" : "hold_endpoint"}]
            if {[set $largest] eq "" || $result > [set $largest]} {
                set $largest $result
            }
        } elseif {$item eq "rerouted_nets"} {
            if {![string is integer -strict $result]} {
                input_error $setup_file noise "$noise_file: rerouted_nets is no count: $result"
            }
            set nets $result
        } elseif {$item eq "reroute_extra_nets"} {
            if {![string is integer -strict $result]} {
                input_error $setup_file noise "$noise_file: reroute_extra_nets is no count: $result"
            }
            set extra $result
        } elseif {$item eq "route"} {
            set measured $result
        }
    }
    if {$measured eq "" && $route ne "block"} {
        input_error $setup_file noise "$noise_file has no route row, so it was measured with the block route,\
            and the setup routes $route: measure the null ECO again"
    }
    if {$measured ne "" && $measured ne $route} {
        input_error $setup_file noise "$noise_file was measured with the $measured route and the setup\
            routes $route: measure the null ECO again"
    }
    if {$endpoint eq ""} {
        input_error $setup_file noise "$noise_file has no endpoint_noise row, so it is no null ECO's record"
    }
    if {$nets eq ""} {
        input_error $setup_file noise "$noise_file has no rerouted_nets row: measure the null ECO again"
    }
    if {$hold_endpoint eq ""} {
        set hold_endpoint $endpoint
    }
    return [list $endpoint $nets $extra $hold_endpoint]
}

# The item behind a batch whose route released more nets than the null ECO measured: the planned
# nets of the batch are held to the record's listed nets before the route, and with the released
# nets to the listed and released nets after it. Empty where the batch fits.
proc chinook::released_beyond_noise {setup planned released} {
    set routed [expr {$planned + $released}]
    set measured [expr {[dict get $setup noise_nets] + [dict get $setup noise_extra_nets]}]
    if {$routed <= $measured} {
        return {}
    }
    return [list - - nets $routed $measured]
}

# Record rows of the nets that a null ECO rerouted: the listed nets, and the held nets that the route
# released besides them.
proc chinook::null_eco_net_rows {listed released} {
    return [list [list rerouted_nets - - $listed - -] [list reroute_extra_nets - - $released - -]]
}

proc chinook::read_noise {setup} {
    set noise [dict create]
    if {[dict get $setup noise] eq ""} {
        return $noise
    }
    foreach row [table::read [dict get $setup noise] record run {item scene start result limit verdict}] {
        lassign $row item scene start result
        if {$item in {wns_noise tns_noise} && [string is double -strict $result]} {
            dict set noise $item,$scene $result
        }
    }
    return $noise
}

# Recovery limits of every scene, the lower of the start's setup WNS and TNS and those of the state
# that recovery begins from, and the limits that a state misses
proc chinook::recovery_limits {start_figures mended_figures} {
    set limits [dict create]
    foreach name [dict keys $start_figures] {
        foreach item {wns tns} {
            set start [expr {min(0.0, [dict get $start_figures $name $item])}]
            set mended [expr {min(0.0, [dict get $mended_figures $name $item])}]
            dict set limits $name $item [expr {min($start, $mended)}]
        }
    }
    return $limits
}

proc chinook::limit_failures {limits figures} {
    set failures {}
    dict for {name limit} $limits {
        foreach {item label} {wns "setup WNS" tns "setup TNS"} {
            set value [dict get $figures $name $item]
            if {min(0.0, $value) < [dict get $limit $item] - 1e-6} {
                lappend failures "$label in $name: [number $value] ps below its recovery limit\
                    [number [dict get $limit $item]] ps"
            }
        }
    }
    return $failures
}

# Judge a state against the start in every scene and return the bars it fails.
proc chinook::judge {setup start_figures result_figures start_checks result_checks noise} {
    set failures {}
    set rows {}
    foreach name [dict keys $start_figures] {
        set before [dict get $start_figures $name]
        set after [dict get $result_figures $name]
        set wns_noise [expr {[dict exists $noise wns_noise,$name] ? [dict get $noise wns_noise,$name] : 0}]
        set tns_noise [expr {[dict exists $noise tns_noise,$name] ? [dict get $noise tns_noise,$name] : 0}]
        foreach {item label limit_noise} [list wns "setup WNS" $wns_noise tns "setup TNS" $tns_noise] {
            set start [dict get $before $item]
            set result [dict get $after $item]
            set limit [expr {min($start, 0.0) - $limit_noise}]
            if {$start > 0} {
                set limit [expr {-$limit_noise}]
            }
            set verdict [expr {$result >= $limit - 1e-6 ? "pass" : "fail"}]
            if {$verdict eq "fail"} {
                lappend failures "$label in $name: [number $result] ps against start [number $start] ps and noise [number $limit_noise] ps"
            }
            lappend rows [list $item $name $start $result [number $limit] $verdict]
        }
        foreach item {hold_wns hold_tns} {
            lappend rows [list $item $name [dict get $before $item] [dict get $after $item] - -]
        }

        # Compare by pin, so a cured violation never hides a new one.
        set added [dict create hold 0 slew 0 cap 0]
        set first [dict create]
        set start_pins [dict get $start_checks $name]
        dict for {key slack} [dict get $result_checks $name] {
            lassign [split $key ,] pin check
            set kind [expr {$check eq "removal" ? "hold" : $check}]
            if {$kind ni {hold slew cap} || $slack >= 0} {
                continue
            }
            if {[dict exists $start_pins $key] && [dict get $start_pins $key] < 0} {
                continue
            }
            dict incr added $kind
            if {![dict exists $first $kind]} {
                dict set first $kind $pin
            }
        }
        foreach {kind item} {hold hold_violations slew slew_violations cap cap_violations} {
            set count [dict get $added $kind]
            set verdict [expr {$count ? "fail" : "pass"}]
            if {$count} {
                lappend failures "$kind in $name: $count violations added (first [dict get $first $kind])"
            }
            lappend rows [list $item $name [dict get $before $item] [dict get $after $item] 0 $verdict]
        }
    }
    return [list $failures $rows]
}

# Rows of the violations table: every hold, removal, slew and capacitance check that misses in the
# start or the result, and the setup WNS and TNS of every scene that fails at either end or fails its
# bar, each marked fail where the judgement fails it. Setup rows take their verdicts from the record rows of judge.
proc chinook::violation_rows {start_checks result_checks record_rows} {
    set rows {}
    foreach row $record_rows {
        lassign $row item name start result limit verdict
        if {$item in {wns tns} && ($start < 0 || $result < 0 || $verdict eq "fail")} {
            lappend rows [list $name - $item $start $result [expr {$verdict eq "fail" ? "fail" : "-"}]]
        }
    }
    foreach name [dict keys $start_checks] {
        set start_pins [dict get $start_checks $name]
        set result_pins [dict get $result_checks $name]
        set keys [lsort -unique [concat [dict keys $start_pins] [dict keys $result_pins]]]
        foreach key $keys {
            lassign [split $key ,] pin check
            if {$check ni {hold removal slew cap}} {
                continue
            }
            set start [expr {[dict exists $start_pins $key] ? [dict get $start_pins $key] : "-"}]
            set result [expr {[dict exists $result_pins $key] ? [dict get $result_pins $key] : "-"}]
            set missed_start [expr {$start ne "-" && $start < 0}]
            set missed_result [expr {$result ne "-" && $result < 0}]
            if {!$missed_start && !$missed_result} {
                continue
            }
            set verdict [expr {$missed_result && !$missed_start ? "fail" : "-"}]
            lappend rows [list $name $pin $check $start $result $verdict]
        }
    }
    return $rows
}

proc chinook::write_violations {path rows} {
    table::write $path record pins {scene pin check start result verdict} $rows
}

proc chinook::write_record {path rows} {
    table::write $path record run {item scene start result limit verdict} $rows
}

proc chinook::step_rows {} {
    variable steps
    set rows {}
    foreach step $steps {
        lassign $step name seconds peak
        lappend rows [list step_seconds_$name - - [number $seconds] - -]
        lappend rows [list step_peak_mb_$name - - $peak - -]
    }
    return $rows
}

proc chinook::leakage_rows {setup start result} {
    set rows {}
    foreach key [dict keys $start] {
        set verdict -
        set limit -
        if {$key eq "leakage"} {
            set limit [number [expr {$chinook::leakage_bar * [dict get $start leakage]}]]
            set verdict [expr {[dict get $result leakage] <= $limit ? "pass" : "fail"}]
        } elseif {$key eq "cell_area"} {
            set limit [dict get $start cell_area]
            set verdict [expr {[dict get $result cell_area] <= $limit + 1e-3 ? "pass" : "fail"}]
        }
        lappend rows [list $key [setup::typical $setup] [dict get $start $key] [dict get $result $key] $limit $verdict]
    }
    return $rows
}

proc chinook::write_scene_checks {folder} {
    file mkdir $folder
    set result [dict create]
    foreach name [scene_names] {
        session::send $name [list chinook::scene::write_checks [file join $folder checks_$name.tsv]]
    }
    session::wait [scene_names]
    foreach name [scene_names] {
        dict set result $name [read_checks [file join $folder checks_$name.tsv]]
    }
    return $result
}

# the run

proc chinook::run_setup {setup out} {
    variable steps {}
    set setup [noise_rules $setup]

    # Find the engine before any session starts, so that a missing build stops the run as bad input.
    engine_path
    file mkdir $out
    set work [file join $out work]
    file delete -force $work
    session::set_folder $work
    set log [file join $work engine.log]
    set design [dict get $setup design]
    set changes {}

    step_begin inputs
    set spef [check_inputs $setup $work]
    step_end

    # start
    step_begin start
    set start_spef $spef
    lassign [scene_state [file join $work start]] start_figures start_checks
    set start_leakage [session::call [design_scene $setup] chinook::scene::leakage]
    set start_export [file join $work export start]
    export_state $setup $start_export start
    step_end
    foreach {name figures} $start_figures {
        say "start $name: [join $figures { }]"
    }

    # structural edits
    set database [dict get $setup database]
    set current_export $start_export
    set noise [read_noise $setup]
    set allowed [dict get $setup edits]
    set dropped {}
    set attempts 0
    set failures {}
    set batch_item {}
    set rule_checks {}
    if {"resize" in $allowed || "remove" in $allowed} {
        step_begin plan
        set plan [file join $work plan.tsv]
        engine $log plan --export $start_export --out $plan --structural-only \
            --threads [dict get $setup threads]
        set structural {}
        foreach row [edit::read_changes $plan] {
            lassign $row step edit
            if {($edit eq "resize" && "resize" in $allowed) || ($edit eq "remove" && "remove" in $allowed)} {
                lappend structural $row
            }
        }
        step_end

        # The held route releases no net of the clock network.
        set clock_nets [file join $work clock_nets.txt]
        say "[write_clock_nets $setup $clock_nets] nets of the clock network stay held"

        # Step 3 runs twice at most, each time from the start database, so the block is routed once.
        while {[llength $structural] && $attempts < 2} {
            incr attempts
            set suffix [expr {$attempts == 1 ? "" : "_$attempts"}]
            if {$attempts > 1} {
                set changes {}
                set failures {}
                set database [dict get $setup database]
                set spef $start_spef
                set current_export $start_export
                session::stop_all
                start_scenes $setup $database $spef
            }

            step_begin precheck$suffix
            lassign [structural::precheck $setup $structural $work $start_export $start_spef $attempts] \
                structural prechecked batch_nets
            lappend dropped {*}$prechecked
            set prechecked_rows {}
            foreach row $dropped {
                if {[lindex $row 9] eq "prechecked"} {
                    lappend prechecked_rows $row
                }
            }
            structural::write_dropped [file join $work prechecked_out.tsv] $prechecked_rows
            step_end
            if {![llength $structural]} {
                say "the check before the route left no structural edit"
                break
            }

            # The rerun noise holds for a batch no larger than the null ECO's.
            if {$batch_nets > [dict get $setup noise_nets]} {
                input_error [dict get $setup noise] rerouted_nets "the structural batch rips up $batch_nets nets,\
                    more than the [dict get $setup noise_nets] of this null ECO: measure it again on this batch"
            }
            say "the structural batch of [llength $structural] edits rips up $batch_nets nets,\
                the null ECO [dict get $setup noise_nets]"

            step_begin structural$suffix
            set prefix [file join $work structural$suffix $design]
            set route_row [list structural route - - - - - - -]
            lassign [apply_route $setup [dict get $setup database] [concat $structural [list $route_row]] $prefix 1 \
                $clock_nets 1] extra peak seconds route_failure markers check_seconds
            if {$check_seconds ne ""} {
                lappend rule_checks [list $check_seconds [llength $markers]]
            }

            # A held route that fails drops the edits that own what it names and runs step 3 again, and a
            # second failure, or one that names no edit, drops the whole batch.
            if {[llength $route_failure]} {
                step_end [list $peak]
                lassign $route_failure reason names
                set blocked [structural::route_blocked $structural $names $start_export]
                if {$attempts == 2 || ![llength $blocked]} {
                    lassign [expr {[llength $names] ? [lindex $names 0] : {- -}}] pin net
                    set batch_item [list - [expr {$pin eq "-" ? $net : $pin}] route - -]
                    say "the held route failed ($reason), so the whole structural batch is dropped"
                    break
                }
                lappend dropped {*}$blocked
                structural::write_dropped [file join $work route_blocked.tsv] $blocked
                set structural [structural::without $structural $blocked]
                say "the held route failed ($reason); dropping [llength $blocked] structural edits that own what it\
                    names, and step 3 runs again with [llength $structural] edits"
                continue
            }

            # A route that adds rule-check markers drops the edits that own the nets and cells at them,
            # as a failed held route does.
            if {[llength $markers]} {
                step_end [list $peak]
                set blocked [structural::markers_blocked $setup $structural $markers $prefix $start_export \
                    $extra [file join $work structural$suffix]]
                set first [lindex $markers 0]
                say "the rule check finds [llength $markers] markers added by the route, the first\
                    [lindex $first 0] at [lindex $first 1] [lindex $first 2] um"
                if {$attempts == 2 || ![llength $blocked]} {
                    set batch_item [list - "[lindex $first 0]@[lindex $first 1],[lindex $first 2]" drc - -]
                    say "the whole structural batch is dropped"
                    break
                }
                lappend dropped {*}$blocked
                structural::write_dropped [file join $work rule_blocked.tsv] $blocked
                set structural [structural::without $structural $blocked]
                say "dropping [llength $blocked] structural edits that own the nets and cells at them, and step 3\
                    runs again with [llength $structural] edits"
                continue
            }

            # Nets released to the router were never part of the null ECO's noise.
            set batch_item [released_beyond_noise $setup $batch_nets [llength $extra]]
            if {[llength $batch_item]} {
                say "the structural route rerouted [lindex $batch_item 3] nets with the [llength $extra] it released,\
                    more than the [lindex $batch_item 4] that the null ECO rerouted"
                step_end [list $peak]
                break
            }

            # With the held route the nets beside the new routes count as touched by their edits.
            set routed {}
            if {[dict get $setup route] eq "held"} {
                set routed [list [structural::write_routed [file join $work structural$suffix routed.tsv] \
                    $structural $prefix $start_export] $prefix.spef]
            }
            set changes $structural
            if {[llength $extra]} {
                lappend changes [list structural reroute - - - - - - [join $extra ,]]
            }
            lappend changes $route_row
            set database $prefix.odb
            set spef $prefix.spef
            session::stop_all
            start_scenes $setup $database $spef
            set current_export [file join $work export structural$suffix]
            export_state $setup $current_export structural
            step_end [list $peak]

            step_begin mend$suffix
            set mend [file join $work mend$suffix.tsv]
            set noise_file [dict get $setup noise]
            set arguments [list mend --start $start_export --after $current_export --out $mend \
                --threads [dict get $setup threads]]
            if {$noise_file ne ""} {
                lappend arguments --noise $noise_file
            }
            if {[llength $routed]} {
                lappend arguments --routed [lindex $routed 0] --spef [lindex $routed 1]
            }
            engine $log {*}$arguments
            set mend_rows [edit::read_changes $mend]
            apply_swaps $mend_rows
            lappend changes {*}$mend_rows
            if {[llength $mend_rows]} {
                set current_export [file join $work export mend$suffix]
                export_state $setup $current_export mend
            }
            step_end

            set state_figures [scene_figures]
            set state_checks [write_scene_checks [file join $work state$suffix]]
            lassign [judge $setup $start_figures $state_figures $start_checks $state_checks $noise] failures
            if {![llength $failures]} {
                break
            }
            say "the state after structural attempt $attempts fails [llength $failures] bars"
            foreach failure [lrange $failures 0 2] {
                say "  $failure"
            }
            set items [structural::bar_items $start_figures $state_figures $start_checks $state_checks $noise]
            if {$attempts == 2} {
                break
            }

            # Drop the edits in the regions of the items that the mend left, and run step 3 again.
            set reverted [structural::region $setup $log $start_export $structural $items reverted \
                [file join $work revert] $routed]
            if {![llength $reverted]} {
                say "no structural edit lies in the region of the [llength $items] items left"
                break
            }
            lappend dropped {*}$reverted
            structural::write_dropped [file join $work reverted.tsv] $reverted
            set structural [structural::without $structural $reverted]
            say "dropping [llength $reverted] structural edits behind [llength $items] items; step 3 runs again\
                with [llength $structural] edits"
        }
    }

    # flavor recovery
    if {[llength $batch_item] || ([llength $failures] && [llength $changes])} {

        # Drop the whole structural batch and recover flavors on the start layout. A bar that the
        # reroute breaks on nets outside the batch cannot be traced to one edit, and the start
        # layout passes every bar by definition.
        say "dropping the [llength $structural] structural edits; recovery starts from the start layout"
        if {[llength $batch_item]} {
            set first $batch_item
        } else {
            set first [lindex $items 0]
        }
        if {![llength $first]} {
            set first [list - - - - -]
        }
        set batch_rows {}
        foreach row $structural {
            lappend batch_rows [concat $row batch_dropped $first]
        }
        structural::write_dropped [file join $work dropped_structural.tsv] $batch_rows
        lappend dropped {*}$batch_rows
        set changes {}
        set database [dict get $setup database]
        set spef $start_spef
        session::stop_all
        start_scenes $setup $database $spef
        set current_export $start_export
    }
    # The start's own figures stand for a state with no structural edit, reloaded or not.
    if {!$attempts || ![llength $changes]} {
        set state_figures $start_figures
        set state_checks $start_checks
        lassign [judge $setup $start_figures $state_figures $start_checks $state_checks $noise] failures
    }
    set passed [llength $changes]
    if {[llength $failures]} {
        say "the start state fails [llength $failures] bars against itself"
        foreach failure [lrange $failures 0 2] {
            say "  $failure"
        }
        set passed -1
    }
    set excluded {}
    set exclude_file [file join $work exclude.txt]
    set design_session [design_scene $setup]
    set recovered 0.0
    set traded 0
    set stopped ""

    # Recovery holds every scene to fixed limits, the lower of the start and the state it begins from.
    set mended_export $current_export
    set limits [recovery_limits $start_figures $state_figures]
    set flavor_of [session::call $design_session chinook::scene::flavor_map]
    set flavors [dict get $setup flavors]
    for {set round 1} {$round <= 5} {incr round} {
        step_begin round$round
        set batch [file join $work round$round.tsv]
        set arguments [list recover --export $current_export --start $start_export --mended $mended_export \
            --round $round --out $batch --threads [dict get $setup threads]]
        if {[llength $excluded]} {
            edit::write_names $exclude_file $excluded
            lappend arguments --exclude $exclude_file
        }
        engine $log {*}$arguments
        set rows [edit::read_changes $batch]
        if {![llength $rows]} {
            say "round $round has no swaps"
            set stopped no_kept_swap
            step_end
            break
        }
        set swapped {}
        foreach row $rows {
            lappend swapped [lindex $row 2]
        }
        set swapped [lsort -unique $swapped]
        set leakage_before [session::call $design_session [list chinook::scene::leakage_of $swapped]]
        apply_swaps $rows
        lappend changes {*}$rows

        # The round's export also gives the state's checks, which stand when the review undoes nothing.
        set before $current_export
        set after [file join $work export round$round]
        set checks_folder [file join $work round$round]
        lassign [export_state $setup $after round$round $checks_folder] state_figures state_checks
        # An endpoint that an earlier round's trade left below its start slack answers to its scene's
        # WNS and TNS in every later round as well.
        set undo [file join $work undo$round.tsv]
        set review [list review --start $start_export --mended $mended_export --before $before --after $after \
            --changes $batch --out $undo --threads [dict get $setup threads]]
        if {$traded} {
            lappend review --traded
        }
        engine $log {*}$review
        set undo_rows [edit::read_changes $undo]
        apply_swaps $undo_rows
        lappend changes {*}$undo_rows

        # Keep the round's own export for error measurement and export the state after the undo beside it.
        if {[llength $undo_rows]} {
            set after [file join $work export round${round}_undone]
            lassign [export_state $setup $after round${round}_undone $checks_folder] state_figures state_checks
        }

        # The prediction can miss what the sessions then time, so the scene-level undo runs once more
        # on the timed state before the round counts as breaking a bar.
        set short [limit_failures $limits $state_figures]
        if {[llength $short]} {
            say "round $round: the timed state is below [llength $short] limits after the review, so the\
                scene-level undo runs again"
            set reviewed [file join $work round${round}_reviewed.tsv]
            edit::write_changes $reviewed [concat $rows $undo_rows]
            set again [file join $work undo${round}_2.tsv]
            engine $log review --start $start_export --mended $mended_export --before $before --after $after \
                --changes $reviewed --out $again --scene-only --threads [dict get $setup threads]
            set again_rows [edit::read_changes $again]
            if {[llength $again_rows]} {
                apply_swaps $again_rows
                lappend changes {*}$again_rows
                lappend undo_rows {*}$again_rows
                set after [file join $work export round${round}_undone2]
                lassign [export_state $setup $after round${round}_undone $checks_folder] state_figures state_checks
            }
        }
        set current_export $after

        # A round keeps a trade only where one of its sellers, the traded swaps to a less leaky
        # flavor, is still in place.
        set undone {}
        foreach row $undo_rows {
            lappend excluded [lindex $row 2]
            lappend undone [lindex $row 2]
        }
        foreach row $rows {
            lassign $row step edit instance old new
            if {$step eq "round$round.trade" && $instance ni $undone && [dict exists $flavor_of $old]
                    && [dict exists $flavor_of $new] && [lsearch -exact $flavors [dict get $flavor_of $new]]
                    > [lsearch -exact $flavors [dict get $flavor_of $old]]} {
                set traded 1
            }
        }

        set saved [expr {$leakage_before - [session::call $design_session [list chinook::scene::leakage_of $swapped]]}]
        set recovered [expr {$recovered + $saved}]
        lassign [judge $setup $start_figures $state_figures $start_checks $state_checks $noise] failures
        lappend failures {*}[limit_failures $limits $state_figures]
        say "round $round: [llength $rows] swaps, [llength $undo_rows] undone, [number $saved] pW saved\
            ([number $recovered] pW in all rounds), [llength $failures] bars failed"
        foreach failure [lrange $failures 0 2] {
            say "  $failure"
        }
        if {![llength $failures]} {
            set passed [llength $changes]
        }
        step_end

        # Start no round from a state that breaks a bar, because its limits would then hold the
        # next round to that state.
        if {[llength $failures]} {
            say "round $round breaks a bar, so recovery stops"
            set stopped bar_broken
            break
        }
        if {[llength $undo_rows] >= [llength $rows]} {
            say "round $round kept no swap"
            set stopped no_kept_swap
            break
        }

        # Stop after a small round, but only once the saving is safely above the leakage bar. The
        # rule compares leakage alone, so a run stops after the same round on a loaded machine.
        if {$saved < $chinook::round_share * $recovered} {
            set share [number [expr {100 * $chinook::round_share}]]
            set start_total [dict get $start_leakage leakage]
            set now [dict get [session::call $design_session chinook::scene::leakage] leakage]
            set saving [expr {100.0 * ($start_total - $now) / $start_total}]
            set needed [expr {100.0 * (1.0 - $chinook::leakage_bar) + [dict get $setup margin_leakage]}]
            if {$saving >= $needed} {
                say "round $round saved less than $share% of the leakage that recovery has saved, so recovery stops"
                set stopped small_round
                break
            }
            say "round $round saved less than $share% of the leakage that recovery has saved, but the saving of\
                [format %.2f $saving]% is below the bar and margin, so recovery goes on"
        }
        if {$round == 5} {
            set stopped round_limit
        }
    }
    # Go back to the last state that passed in every scene.
    if {$passed < 0} {
        edit::write_changes [file join $work attempted_changes.tsv] $changes
        fail "no state passed every bar in all scenes: [lindex $failures 0]"
    }
    set final [lrange $changes 0 [expr {$passed - 1}]]
    set swaps_after_route {}
    foreach row $final {
        if {[lindex $row 1] eq "swap"} {
            lappend swaps_after_route $row
        }
    }

    # outputs
    step_begin outputs
    edit::write_changes [file join $out changes.tsv] $final
    set block [file join $out block]
    file delete -force $block [file join $out rejected] [file join $out violations.tsv]
    file mkdir $block
    set prefix [file join $block $design]
    set body [list chinook::edit::write_session $database $swaps_after_route $prefix]
    set peak [session::once write_block [dict get $setup root] $body]
    dict for {corner role} [dict get $setup corners] {
        file copy -force $spef [file join $block ${design}_$corner.spef]
    }
    if {[llength $final] != [llength $changes]} {
        say "returning to the state after [llength $final] edits"
        session::stop_all
        start_scenes $setup $prefix.odb $spef
        set current_export [file join $work export final]
        export_state $setup $current_export final
    }
    set dropped_file [file join $work dropped.tsv]
    structural::write_dropped $dropped_file $dropped
    set pinning [list pinning --export $current_export --start $start_export --mended $mended_export \
        --changes [file join $out changes.tsv] --dropped $dropped_file --out [file join $out pinning.tsv] \
        --threads [dict get $setup threads]]
    if {$stopped ne ""} {
        lappend pinning --stopped $stopped
    }
    engine $log {*}$pinning
    session::stop_all
    step_end [list $peak]

    # judgement
    step_begin judgement
    lassign [judge_files $setup $block $work] result_figures result_checks result_leakage peaks
    lassign [judge $setup $start_figures $result_figures $start_checks $result_checks $noise] failures rows
    step_end [dict values $peaks]

    lappend rows {*}[leakage_rows $setup $start_leakage $result_leakage]
    lappend rows [list structural_attempts - - $attempts - -]
    foreach rule {prechecked reverted route_blocked batch_dropped} {
        set count 0
        foreach row $dropped {
            if {[lindex $row 9] eq $rule} {
                incr count
            }
        }
        lappend rows [list structural_$rule - - $count - -]
    }
    if {[llength [dict get $setup rule_check]]} {
        set check_seconds 0
        set check_markers 0
        foreach check $rule_checks {
            lassign $check seconds markers
            set check_seconds [expr {$check_seconds + $seconds}]
            incr check_markers $markers
        }
        lappend rows [list rule_check_runs - - [llength $rule_checks] - -]
        lappend rows [list rule_check_markers - - $check_markers - -]
        lappend rows [list rule_check_seconds - - [number $check_seconds] - -]
    }
    lappend rows {*}[structural_edit_rows $final]
    lappend rows {*}[step_rows]
    write_record [file join $out record.tsv] $rows
    write_violations [file join $out violations.tsv] [violation_rows $start_checks $result_checks $rows]
    say "leakage [dict get $start_leakage leakage] pW at start, [dict get $result_leakage leakage] pW now"
    if {[llength $failures]} {
        file rename $block [file join $out rejected]
        say "the block fails [llength $failures] bars and is written to [file join $out rejected]"
        bar_failed [join $failures "\nchinook: bar failed: "]
    }
}

# Record rows of the removals and downsizes in a change list. The stock flow's hold repair names
# the buffers it inserts holdN, so those are counted apart.
proc chinook::structural_edit_rows {changes} {
    set counts [dict create removed_hold 0 removed_other 0 downsized 0]
    foreach row $changes {
        lassign $row step edit instance
        if {$edit eq "remove"} {
            dict incr counts [expr {[string match hold* $instance] ? "removed_hold" : "removed_other"}]
        } elseif {$edit eq "resize"} {
            dict incr counts downsized
        }
    }
    set rows {}
    dict for {name count} $counts {
        lappend rows [list structural_$name - - $count - -]
    }
    return $rows
}

# Time the written block in fresh sessions, from its files alone.
proc chinook::judge_files {setup block work} {
    set design [dict get $setup design]
    set spef_of {}
    dict for {corner role} [dict get $setup corners] {
        dict set spef_of $corner [file join $block ${design}_$corner.spef]
    }
    return [time_files $setup [file join $block $design.odb] $spef_of [file join $work judgement] judge]
}

# Figures, checks and leakage of a database and its SPEF of each corner, each scene in a fresh session.
proc chinook::time_files {setup database spef_of folder prefix} {
    set jobs {}
    file mkdir $folder
    set typical [setup::typical $setup]
    set leakage_scene ""
    foreach scene [setup::scenes $setup] {
        lassign $scene name mode corner role
        set body [list chinook::scene::load [dict get $setup file] $name $mode $corner \
            $database [dict get $spef_of $corner]]
        append body \n "set figures \[[list chinook::scene::checks [file join $folder checks_$name.tsv]]\]"
        append body \n "set channel \[open [list [file join $folder figures_$name.txt]] w\]"
        append body \n {puts $channel $figures}
        if {$corner eq $typical && $leakage_scene eq ""} {
            set leakage_scene $name
            append body \n {puts $channel [chinook::scene::leakage]}
        }
        append body \n {close $channel}
        lappend jobs ${prefix}_$name [dict get $setup root] $body
    }
    set peaks [session::once_parallel $jobs]
    set figures [dict create]
    set checks [dict create]
    set leakage {}
    foreach scene [setup::scenes $setup] {
        set name [lindex $scene 0]
        set channel [open [file join $folder figures_$name.txt]]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        dict set figures $name [lindex $lines 0]
        if {$name eq $leakage_scene} {
            set leakage [lindex $lines 1]
        }
        dict set checks $name [read_checks [file join $folder checks_$name.tsv]]
    }
    return [list $figures $checks $leakage $peaks]
}

# judge again

# The block of a judgement is a folder with the written block, or a run's output folder, whose
# block is in block/ or, where the run failed a bar, in rejected/. The block folder and the run
# folder (empty for a block folder) are returned.
proc chinook::judged_block {setup folder} {
    if {![file exists [file join $folder record.tsv]]} {
        return [list $folder ""]
    }
    set design [dict get $setup design]
    set found {}
    foreach name {block rejected} {
        if {[file exists [file join $folder $name $design.odb]]} {
            lappend found [file join $folder $name]
        }
    }
    if {[llength $found] != 1} {
        input_error $folder block "a run's output folder must hold $design.odb in exactly one of block/ and\
            rejected/"
    }
    return [list [lindex $found 0] $folder]
}

# The structural rows of a run's record. A record written before the counts of removals and
# downsizes has them counted from the run's change list.
proc chinook::run_structural_rows {run} {
    set rows {}
    set items {}
    foreach row [table::read [file join $run record.tsv] record run {item scene start result limit verdict}] {
        if {[string match structural_* [lindex $row 0]]} {
            lappend rows $row
            lappend items [lindex $row 0]
        }
    }
    if {"structural_downsized" ni $items} {
        lappend rows {*}[structural_edit_rows [edit::read_changes [file join $run changes.tsv]]]
    }
    return $rows
}

# Judge a written block against the start from files alone, as the run's last step does.
proc chinook::judge_setup {setup block out {run ""}} {
    variable steps {}
    set design [dict get $setup design]
    set spef_of {}
    dict for {corner role} [dict get $setup corners] {
        dict set spef_of $corner [file join $block ${design}_$corner.spef]
    }
    set problems [check::files $setup]
    foreach path [concat [list [file join $block $design.odb]] [dict values $spef_of]] {
        if {![file readable $path]} {
            lappend problems "$path: block: cannot be read"
        }
    }
    check::raise $problems
    set noise [read_noise $setup]
    if {[dict get $setup noise] eq ""} {
        say "the setup names no noise file, so the setup bar allows no rerun noise"
    }

    file mkdir $out
    set work [file join $out work]
    file delete -force $work
    session::set_folder $work

    step_begin start
    set start_of {}
    if {[dict size [dict get $setup spef]]} {
        set start_of [dict get $setup spef]
    } else {
        set start_spef [start_parasitics $setup $work 1]
        dict for {corner role} [dict get $setup corners] {
            dict set start_of $corner $start_spef
        }
    }
    lassign [time_files $setup [dict get $setup database] $start_of [file join $work start] start] \
        start_figures start_checks start_leakage peaks
    step_end [dict values $peaks]

    step_begin judgement
    lassign [time_files $setup [file join $block $design.odb] $spef_of [file join $work judgement] judge] \
        result_figures result_checks result_leakage peaks
    lassign [judge $setup $start_figures $result_figures $start_checks $result_checks $noise] failures rows
    step_end [dict values $peaks]

    lappend rows {*}[leakage_rows $setup $start_leakage $result_leakage]
    if {$run ne ""} {
        lappend rows {*}[run_structural_rows $run]
    }
    lappend rows {*}[step_rows]
    write_record [file join $out record.tsv] $rows
    write_violations [file join $out violations.tsv] [violation_rows $start_checks $result_checks $rows]
    foreach row $rows {
        lassign $row item name start result limit verdict
        if {$verdict ne "-"} {
            say "$item $name: start $start, result $result, limit $limit, $verdict"
        }
    }
    if {[llength $failures]} {
        bar_failed [join $failures "\nchinook: bar failed: "]
    }
}

# replay

proc chinook::replay_setup {setup changes out compare stop} {
    if {$stop ni {"" route}} {
        input_error command -stop "unknown stop $stop (allowed: route)"
    }
    set code [catch {replay_list $setup $changes $out $compare $stop} message options]
    if {$code && [dict get $options -errorcode] eq {CHINOOK INPUT}} {
        regsub -all {change list: } $message "$changes: " message
    }
    return -options $options $message
}

proc chinook::replay_list {setup changes out compare stop} {
    set work [file join $out work]
    session::set_folder $work
    set rows [edit::read_changes $changes]
    set design [dict get $setup design]
    set block [file join $out block]
    file mkdir $block
    set prefix [file join $block $design]

    # Edits up to the last route line are applied with routing, the swaps after it without.
    set route_index -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {[lindex $rows $index 1] eq "route"} {
            set route_index $index
        }
    }
    set database [dict get $setup database]
    if {$route_index >= 0} {
        set routed [lrange $rows 0 $route_index]
        set reroute {}
        foreach row $routed {
            if {[lindex $row 1] eq "reroute"} {
                lappend reroute $row
            }
        }
        if {$stop eq "route"} {
            set placed [file join $out placed]
            file mkdir $placed
            set placed_prefix [file join $placed $design]
            say "replaying [llength $routed] edits up to the detailed route"
            session::once place [dict get $setup root] [list chinook::edit::place_session \
                [dict get $setup file] $database $routed $placed_prefix]
            set database $placed_prefix.odb
        } else {
            set structural_prefix [file join $work structural $design]
            say "replaying [llength $routed] edits with routing"
            apply_route $setup $database $routed $structural_prefix
            set database $structural_prefix.odb
            set spef $structural_prefix.spef
        }
    } elseif {$stop eq ""} {
        set spef [start_parasitics $setup $work]
    }
    set swaps [lrange $rows [expr {$route_index + 1}] end]
    say "replaying [llength $swaps] swaps"
    session::once write_block [dict get $setup root] [list chinook::edit::write_session $database $swaps $prefix]

    # A replay stopped at the route leaves an unrouted block, so no parasitics go with it.
    if {$stop eq ""} {
        dict for {corner role} [dict get $setup corners] {
            file copy -force $spef [file join $block ${design}_$corner.spef]
        }
    }

    # A replay that stopped at a route line is compared in its placed state.
    if {$compare ne ""} {
        set compared $prefix.odb
        if {$stop eq "route" && $route_index >= 0} {
            set compared $placed_prefix.odb
        }
        if {[file isfile $compare]} {
            set other $compare
        } else {
            set other [file join $compare block $design.odb]
            if {![file exists $other]} {
                set other [file join $compare $design.odb]
            }
        }
        set mine [file join $work snapshot_replay.txt]
        set theirs [file join $work snapshot_compare.txt]
        session::once_parallel [list snapshot_replay [dict get $setup root] \
            [list chinook::write_snapshot $compared $mine] \
            snapshot_compare [dict get $setup root] [list chinook::write_snapshot $other $theirs]]
        set differences [compare_snapshots $mine $theirs]
        if {$differences ne ""} {
            fail "replay differs from $other: [lindex [split $differences \n] 0] ([llength [split $differences \n]] differences)"
        }
        say "netlist and placement equal those of $other"
    }
}

proc chinook::netlist_snapshot {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections "[[$iterm getMTerm] getName]=[plain [$net getName]]"
            }
        }
        dict set result [plain [$inst getName]] [list [[$inst getMaster] getName] [$inst getOrigin] \
            [$inst getOrient] [lsort $connections]]
    }
    return $result
}

proc chinook::write_snapshot {database path} {
    read_db $database
    set channel [open $path w]
    puts $channel [netlist_snapshot]
    close $channel
}

# Compare netlist and placement of two snapshots.
proc chinook::compare_snapshots {first second} {
    foreach path [list $first $second] variable_name {one two} {
        set channel [open $path]
        set $variable_name [read $channel]
        close $channel
    }
    set differences {}
    dict for {name value} $one {
        if {![dict exists $two $name]} {
            lappend differences "$name only in the replay"
        } elseif {[dict get $two $name] ne $value} {
            lappend differences "$name differs: $value against [dict get $two $name]"
        }
    }
    dict for {name value} $two {
        if {![dict exists $one $name]} {
            lappend differences "$name missing from the replay"
        }
    }
    return [join $differences \n]
}

# null ECO

proc chinook::null_eco_setup {setup nets_file out} {
    variable steps {}
    set work [file join $out work]
    file mkdir $out
    session::set_folder $work
    set channel [open $nets_file]
    set nets {}
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            lappend nets $name
        }
    }
    close $channel
    if {![llength $nets]} {
        input_error $nets_file nets "no net given"
    }

    step_begin inputs
    set spef [check_inputs $setup $work]
    step_end

    step_begin start
    set start_figures [scene_figures]
    set start_checks [write_scene_checks [file join $work start]]
    set clock_nets [file join $work clock_nets.txt]
    write_clock_nets $setup $clock_nets
    session::stop_all
    step_end

    step_begin reroute
    set prefix [file join $work reroute [dict get $setup design]]
    set rows [list [list null reroute - - - - - - [join $nets ,]] [list null route - - - - - - -]]
    lassign [apply_route $setup [dict get $setup database] $rows $prefix 0 $clock_nets] extra peak route_seconds
    start_scenes $setup $prefix.odb $prefix.spef
    set after_figures [scene_figures]
    set after_checks [write_scene_checks [file join $work after]]
    session::stop_all
    step_end [list $peak]

    set rows {}
    foreach name [dict keys $start_figures] {
        foreach item {wns tns} {
            set before [dict get $start_figures $name $item]
            set after [dict get $after_figures $name $item]
            lappend rows [list $item $name $before $after - -]
            lappend rows [list ${item}_noise $name - [number [expr {abs($after - $before)}]] - -]
        }
    }
    set endpoint_rows {}
    foreach name [dict keys $start_checks] {
        set worst 0.0
        set worst_hold 0.0
        dict for {key slack} [dict get $start_checks $name] {
            lassign [split $key ,] pin check
            if {$check ni {setup hold recovery removal} || ![dict exists $after_checks $name $key]} {
                continue
            }
            set after [dict get $after_checks $name $key]
            set change [expr {$after - $slack}]
            set worst [expr {max($worst, abs($change))}]
            if {$check in {hold removal}} {
                set worst_hold [expr {max($worst_hold, abs($change))}]
            }
            lappend endpoint_rows [list $name $pin $check $slack $after [number $change]]
        }
        lappend rows [list endpoint_noise $name - [number $worst] - -]
        lappend rows [list endpoint_noise_hold $name - [number $worst_hold] - -]
    }
    lappend rows {*}[null_eco_net_rows [llength $nets] [llength $extra]]
    lappend rows [list route - - [dict get $setup route] - -]
    lappend rows [list route_seconds - - [number $route_seconds] - -]
    lappend rows {*}[step_rows]
    write_record [file join $out noise.tsv] $rows
    table::write [file join $out noise_endpoints.tsv] record endpoints \
        {scene pin check start result change} $endpoint_rows
}
