# Edits, routing and extraction

namespace eval chinook::edit {
    variable columns {step edit instance old new x y orient nets}
    variable kept {}
    variable release_none 0
}

proc chinook::edit::read_changes {path} {
    variable columns
    return [chinook::table::read $path changes list $columns]
}

proc chinook::edit::write_changes {path rows} {
    variable columns
    chinook::table::write $path changes list $columns $rows
}

# Extraction runs in a session of its own, so the router's patches are never lost from a database
# that is written later.
proc chinook::edit::extract_body {setup database spef {checks ""}} {
    set body [list read_db $database]\n
    append body $checks\n
    if {[dict get $setup layer_rc] ne ""} {
        # The layer file gives values in the Liberty units, which exist only once a library is read.
        set typical [chinook::setup::typical $setup]
        set library [lindex [dict get $setup liberty [lindex [dict get $setup flavors] 0],$typical] 0]
        append body [list read_liberty $library]\n
        append body [list source [dict get $setup layer_rc]]\n
    }
    append body "define_process_corner -ext_model_index 0 X\n"
    append body [list extract_parasitics -ext_model_file [dict get $setup rules]]\n
    append body [list write_spef $spef]\n
    return $body
}

proc chinook::edit::extract {setup name database spef {checks ""}} {
    chinook::say "extracting [file tail $database]"
    return [chinook::session::once $name [dict get $setup root] [extract_body $setup $database $spef $checks]]
}

# Held route of a placed database in fresh sessions. A held net that stops the router is released
# and routed with the rest in the next attempt, three times at most, and the released nets are written
# to EXTRA_FILE. OUT_PREFIX.released gives each released net with the pins and nets of the batch that
# its release named. Returns the peak memory of the sessions and the failure, empty where the route
# finished. A failure is its reason and the pins and nets of the batch that it names, each as a pin
# (or -) and its net.
proc chinook::edit::route_held {setup placed_prefix out_prefix extra_file name keep_file} {
    set released {}
    set causes {}
    set peak 0
    set failure {}
    set blocked_file $out_prefix.blocked
    for {set attempt 1} {1} {incr attempt} {
        file delete $blocked_file
        set session [expr {$attempt == 1 ? $name : "${name}_$attempt"}]
        set body [list chinook::edit::held_session [dict get $setup file] $placed_prefix $out_prefix $released \
            $blocked_file $keep_file]
        set peak [expr {max($peak, [chinook::session::once $session [dict get $setup root] $body])}]
        if {![file exists $blocked_file]} {
            break
        }
        lassign [read_blockage $blocked_file] blocking names reason
        if {$reason eq "" && $attempt > 3} {
            set reason "still blocked by [llength $blocking] held nets after three releases"
        }
        if {$reason ne ""} {
            chinook::say "held route failed: $reason"
            set failure [list $reason $names]
            break
        }
        chinook::say "held route: releasing [llength $blocking] held nets that block it ([join $blocking {, }])"
        lappend released {*}$blocking
        foreach net $blocking {
            if {![llength $names]} {
                lappend causes "$net\t-\t-"
            }
            foreach pair $names {
                lappend causes [join [concat [list $net] $pair] \t]
            }
        }
    }
    write_names $extra_file $released
    write_names $out_prefix.released $causes
    return [list $peak $failure]
}

# Held nets to release, the batch's pins and nets, and the reason of a failure from a blockage file.
proc chinook::edit::read_blockage {path} {
    set blocking {}
    set names {}
    set reason ""
    foreach line [read_names $path] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            release {
                lappend blocking [lindex $fields 1]
            }
            batch {
                lappend names [lrange $fields 1 2]
            }
            fail {
                set reason [lindex $fields 1]
            }
            default {
                chinook::fail "$path: unknown line $line"
            }
        }
    }
    return [list $blocking $names $reason]
}

proc chinook::edit::write_blockage {path blocking names reason} {
    set lines {}
    foreach name $blocking {
        lappend lines "release\t$name"
    }
    foreach pair [lsort -unique $names] {
        lappend lines "batch\t[join $pair \t]"
    }
    if {$reason ne ""} {
        lappend lines "fail\t$reason"
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# session side

proc chinook::edit::dbu {value} {
    return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc chinook::edit::find_inst {instance} {
    set inst [chinook::find_inst $instance]
    if {$inst eq "NULL"} {
        precondition $instance "no such instance"
    }
    return $inst
}

proc chinook::edit::find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        precondition $name "no such master"
    }
    return $master
}

proc chinook::edit::signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [chinook::plain [$net getName]]
        }
    }
    return $nets
}

proc chinook::edit::precondition {item reason} {
    chinook::input_error "change list" $item $reason
}

# Check one edit's precondition and apply it, and return the nets whose wires must be redone.
proc chinook::edit::apply_one {row} {
    lassign $row step edit instance old new x y orient nets
    set block [ord::get_db_block]
    switch -- $edit {
        swap {
            set inst [find_inst $instance]
            set master [$inst getMaster]
            if {[$master getName] ne $old} {
                precondition $instance "swap: master is [$master getName], not $old"
            }
            set target [find_master $new]
            if {[chinook::design::footprint $master] ne [chinook::design::footprint $target]} {
                precondition $instance "swap: $old and $new differ in footprint"
            }
            $inst swapMaster $target
            return {}
        }
        resize {
            set inst [find_inst $instance]
            set master [$inst getMaster]
            if {[$master getName] ne $old} {
                precondition $instance "resize: master is [$master getName], not $old"
            }
            set target [find_master $new]
            if {[$target getWidth] > [$master getWidth] || [$target getHeight] != [$master getHeight]} {
                precondition $instance "resize: $new does not fit inside $old"
            }
            lassign [$inst getOrigin] old_x old_y
            $inst swapMaster $target
            if {$x ne "-" && $y ne "-"} {
                $inst setOrigin [dbu $x] [dbu $y]
            } else {
                $inst setOrigin $old_x $old_y
            }
            if {$orient ne "-"} {
                $inst setOrient $orient
            }
            return [signal_nets $inst]
        }
        remove {
            set inst [find_inst $instance]
            if {[[$inst getMaster] getName] ne $old} {
                precondition $instance "remove: master is [[$inst getMaster] getName], not $old"
            }
            lassign [split $nets ,] input_name output_name kept_name
            set input [chinook::find_net $input_name]
            set output [chinook::find_net $output_name]
            if {$input eq "NULL" || $output eq "NULL" || $kept_name ni [list $input_name $output_name]} {
                precondition $instance "remove: nets $nets do not match"
            }
            set ins {}
            set outs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend outs [chinook::plain [$net getName]]
                } else {
                    lappend ins [chinook::plain [$net getName]]
                }
            }
            if {$ins ne [list $input_name] || $outs ne [list $output_name]} {
                precondition $instance "remove: not a buffer from $input_name to $output_name"
            }
            set kept [chinook::find_net $kept_name]
            set dropped [expr {$kept_name eq $input_name ? $output : $input}]
            if {[llength [$dropped getBTerms]]} {
                precondition $instance "remove: net [$dropped getName] is a port net"
            }
            odb::dbInst_destroy $inst
            foreach iterm [$dropped getITerms] {
                $iterm disconnect
                $iterm connect $kept
            }
            set wire [$dropped getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            odb::dbNet_destroy $dropped
            return [list $kept_name]
        }
        reroute {
            set names {}
            foreach name [split $nets ,] {
                if {[chinook::find_net $name] eq "NULL"} {
                    precondition $name "reroute: no such net"
                }
                lappend names $name
            }
            return $names
        }
        route {
            return {}
        }
        default {
            precondition $edit "unknown edit"
        }
    }
}

proc chinook::edit::destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [chinook::find_net $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc chinook::edit::filler_masters {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]]} {
            lappend names [$master getName]
        }
    }
    return [lsort -unique $names]
}

proc chinook::edit::physical_masters {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend names [$master getName]
        }
    }
    return [lsort -unique $names]
}

# Apply a change list in a fresh session: edit, legalize the edited cells alone, fill the gaps,
# route the touched nets again and write database, DEF and netlist. Returns the extra reroute nets.
# The placed state before the detailed route is kept, so that a replay can be compared with it
# without routing the batch again.
proc chinook::edit::route_session {setup_file database rows out_prefix extra_file {placed_prefix ""}} {
    route_load $setup_file $database
    lassign [route_edit $rows] touched
    if {$placed_prefix ne ""} {
        write_placed $placed_prefix $touched
    }
    route_finish $out_prefix $extra_file
}

# Edits up to the detailed route, for a replay that stops there.
proc chinook::edit::place_session {setup_file database rows placed_prefix} {
    route_load $setup_file $database
    lassign [route_edit $rows] touched
    write_placed $placed_prefix $touched
    return [chinook::peak_mb]
}

# Write the placed database and the nets left for the detailed route.
proc chinook::edit::write_placed {prefix nets} {
    write_db $prefix.odb
    write_names $prefix.nets $nets
}

# Read the start for routing edits, with the stock guides in the global router. To estimate
# parasitics the session reads the Liberty, and it can write the unedited start's estimate.
proc chinook::edit::route_load {setup_file database {estimate 0} {reference_spef ""}} {
    set setup [chinook::setup::read $setup_file]
    set_thread_count [dict get $setup threads]
    if {$estimate} {
        estimate_liberty $setup
    }
    read_db $database
    if {$estimate && [dict get $setup layer_rc] ne ""} {
        source [dict get $setup layer_rc]
    }
    routing_layers $setup

    # Load the guides before any edit, so that the incremental global route sees the nets that the
    # edits reconnect. Edits made before it leave merged nets on stale guides.
    if {![grt::have_routes]} {
        chinook::fail "$database holds no global route guides"
    }
    if {$reference_spef ne ""} {
        estimate $reference_spef *
    }
    return [chinook::peak_mb]
}

proc chinook::edit::routing_layers {setup} {
    if {[dict get $setup routing_signal] ne ""} {
        set_routing_layers -signal [dict get $setup routing_signal]
    }
    if {[dict get $setup routing_clock] ne ""} {
        set_routing_layers -clock [dict get $setup routing_clock]
    }
    if {[dict get $setup routing_adjustment] ne "" && [dict get $setup routing_signal] ne ""} {
        set_global_routing_layer_adjustment [dict get $setup routing_signal] \
            [dict get $setup routing_adjustment]
    }
}

# The estimate needs the cells for its drivers and loads, and set_layer_rc needs the Liberty units.
proc chinook::edit::estimate_liberty {setup} {
    set typical [chinook::setup::typical $setup]
    foreach flavor [dict get $setup flavors] {
        foreach file [dict get $setup liberty $flavor,$typical] {
            read_liberty $file
        }
    }
    if {[dict exists $setup macro_liberty $typical]} {
        foreach file [dict get $setup macro_liberty $typical] {
            read_liberty $file
        }
    }
}

# Write the parasitics that the global route gives every net, and fail where a net that will be
# read from the file (any net for *) misses a route to one of its pins.
proc chinook::edit::estimate {spef needed} {
    utl::teeStringBegin
    set code [catch {estimate_parasitics -global_routing -spef_file $spef} message]
    set log [utl::teeStringEnd]
    if {$code} {
        chinook::fail "estimate_parasitics: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {EST-0026.* in net (\S+?)\.?$} $line -> net]
                && ($needed eq "*" || [chinook::plain $net] in $needed)} {
            chinook::fail "estimate of [file tail $spef]: $line"
        }
    }
}

# Edit inside an incremental global route, legalize with every other cell locked and fill the gaps.
# Returns the nets to route again and the nets whose wires the edits changed (merged nets and the
# nets of cells that the legalizer moved). With an estimate file the global route's parasitics
# are written after the edits.
proc chinook::edit::route_edit {rows {edited_spef ""}} {
    set block [ord::get_db_block]
    set fillers [filler_masters]
    global_route -start_incremental

    # apply edits
    set touched {}
    set changed {}
    set edited [dict create]
    foreach row $rows {
        lassign $row step edit instance old new x y orient nets
        lappend touched {*}[apply_one $row]
        if {$edit eq "resize"} {
            dict set edited $instance [[find_inst $instance] getLocation]
        } elseif {$edit eq "remove"} {
            lappend changed [lindex [split $nets ,] 2]
        }
    }
    set touched [lsort -unique $touched]
    chinook::say "applied [llength $rows] edits, [llength $touched] nets to route again"

    # Lock every other cell, so the legalizer can move only the resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [chinook::plain [$inst getName]]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[llength $fillers]} {
        filler_placement $fillers
    }
    check_placement
    dict for {instance location} $edited {
        set inst [find_inst $instance]
        if {[$inst getLocation] ne $location} {
            lappend changed {*}[signal_nets $inst]
        }
    }
    set changed [lsort -unique $changed]

    destroy_wires $touched
    global_route -end_incremental
    if {$edited_spef ne ""} {
        estimate $edited_spef $changed
    }
    return [list $touched $changed]
}

# Route the edited nets in detail and write database, DEF and netlist.
proc chinook::edit::route_finish {out_prefix extra_file} {
    set extra {}
    set attempt 0
    while 1 {
        incr attempt
        utl::teeStringBegin
        set code [catch {detailed_route -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$code} {
            break
        }
        set nets [blocked_nets "$log\n$message"]
        if {![llength $nets] || $attempt > 3} {
            chinook::fail "detailed route stopped: $message"
        }
        chinook::say "DRT-1231 on [llength $nets] nets, destroying their wires and routing again"
        lappend extra {*}$nets
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
    }
    global_connect

    # write
    write_db $out_prefix.odb
    write_def $out_prefix.def
    write_verilog -remove_cells [physical_masters] $out_prefix.v
    write_names $extra_file $extra
    return [chinook::peak_mb]
}

# Net names from the router's DRT-1231 messages.
proc chinook::edit::blocked_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s,;:'"]+} $line] {
            set net [chinook::find_net $word]
            if {$net eq "NULL"} {
                set inst [chinook::find_inst [file dirname $word]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [file tail $word]]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [chinook::plain [$net getName]]
            }
        }
    }
    return [lsort -unique $nets]
}

# held route

# Route the nets that the edits left without wires, and the nets released so far, while every other
# net keeps its wires exactly. The session starts from the placed database that place_session wrote.
# Where the router stops or leaves violations, the blockage goes to BLOCKED_FILE and nothing else is
# written. KEEP_FILE names the nets of the clock network, which are never released, or is - where no
# net may be released.
proc chinook::edit::held_session {setup_file placed_prefix out_prefix released blocked_file keep_file} {
    set setup [chinook::setup::read $setup_file]
    set_thread_count [dict get $setup threads]
    read_db $placed_prefix.odb
    routing_layers $setup
    clear_access_points
    keep_nets $setup $keep_file

    # hold every other net
    destroy_wires $released
    set routed [dict create]
    foreach name [concat [read_names $placed_prefix.nets] $released] {
        dict set routed $name 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $routed [chinook::plain [$net getName]]]} {
            lappend held [hold_net $net]
        }
    }
    chinook::say "held route of [dict size $routed] nets, [llength $held] nets held"

    # route
    set report $out_prefix.drc
    file delete $report
    utl::teeStringBegin
    set code [catch {detailed_route -verbose 1 -output_drc $report} message]
    set log [utl::teeStringEnd]
    if {$code} {
        lassign [release_for_pins $held "$log\n$message"] blocking names stuck
        if {![llength $names]} {
            write_blockage $blocked_file {} {} "detailed route stopped: [string map {\n { }} $message]"
        } elseif {[llength $stuck]} {
            write_blockage $blocked_file {} $stuck \
                "DRT-1231 on [llength $stuck] pins with no held net near them that may be released"
        } else {
            chinook::say "DRT-1231 on [llength $names] pins, [llength $blocking] held nets near them"
            write_blockage $blocked_file $blocking $names ""
        }
        return [chinook::peak_mb]
    }
    lassign [release_for_violations $held $routed $report] violations blocking names stuck
    if {$violations} {
        if {[llength $stuck] || ![llength $blocking]} {
            set reason "detailed route left $violations violations that no held net may be released for"
            write_blockage $blocked_file {} $stuck "$reason ([file tail $report])"
        } else {
            chinook::say "$violations violations left, [llength $blocking] held nets in them"
            write_blockage $blocked_file $blocking $names ""
        }
        return [chinook::peak_mb]
    }

    # release and write
    foreach item $held {
        release_net $item
    }
    global_connect
    write_db $out_prefix.odb
    write_def $out_prefix.def
    write_verilog -remove_cells [physical_masters] $out_prefix.v
    return [chinook::peak_mb]
}

# Drop every access point, so that the router finds them afresh. With most nets special the router
# sees other unique instances than the stock route did, and it crashes in dbITerm::setAccessPoint when
# it writes their access points over the stored ones.
proc chinook::edit::clear_access_points {} {
    set block [ord::get_db_block]
    set top 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        set top [expr {max($top, [$inst getPinAccessIdx])}]
    }
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            for {set index 0} {$index <= $top} {incr index} {
                $master clearPinAccess $index
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach point [$bpin getAccessPoints] {
                odb::dbAccessPoint_destroy $point
            }
        }
    }
}

# Give a net's shapes to the router as special wires, and put its wire and guides aside, because
# the router rewrites every wire that is attached and refuses the guide of a net that it does not
# route. A special wire of shape type NONE is read with the layer's end extension added, so the
# copies are marked COREWIRE to keep them the size of the shapes.
proc chinook::edit::hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $special $via [$point getX] [$point getY] COREWIRE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
                        [$box yMax] COREWIRE
                }
            }
        }
        hold_patches $wire $special
        $wire detach
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    return [list $net $wire $guides]
}

# Copy the patches (DEF RECT) of a wire, which the path walk skips. A patch is stored as four offsets
# from the last point of its path, in the opcode that the decoder reports and the three after it.
proc chinook::edit::hold_patches {wire special} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            set offsets {}
            for {set next $index} {$next < $index + 4} {incr next} {
                lappend offsets [$wire getData $next]
            }
            lassign $offsets x1 y1 x2 y2
            odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                [expr {$y + $y2}] COREWIRE
        }
    }
}

proc chinook::edit::release_net {item} {
    lassign $item net wire guides
    $net destroySWires
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    foreach fields $guides {
        lassign $fields layer via_layer box congested terminal jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $terminal
        $guide setIsJumper $jumper
    }
}

# Nets that a held route never releases besides those that the database marks: the clock network as
# the timer traces it (KEEP_FILE) and the setup's dont_touch nets. With KEEP_FILE - nothing is released.
proc chinook::edit::keep_nets {setup keep_file} {
    variable kept [dict create]
    variable release_none [expr {$keep_file eq "-"}]
    if {$keep_file ni {- ""}} {
        foreach name [read_names $keep_file] {
            dict set kept [chinook::plain $name] 1
        }
    }
    set patterns [dict get $setup dont_touch_nets]
    if {[llength $patterns]} {
        foreach net [[ord::get_db_block] getNets] {
            set name [chinook::plain [$net getName]]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    dict set kept $name 1
                }
            }
        }
    }
}

# A held net may be released unless it carries a clock, a dont_touch mark or a rule of its own, or
# reaches a macro pin, because the engine predicts the rerouting of none of them.
proc chinook::edit::releasable {net} {
    variable kept
    variable release_none
    if {$release_none || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch]
            || [dict exists $kept [chinook::plain [$net getName]]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
            return 0
        }
    }
    return 1
}

# Held nets to release for the pins of the router's DRT-1231 messages, each pin with its net, and the
# pins that no release can clear.
proc chinook::edit::release_for_pins {held text} {
    set blocking {}
    set names {}
    set stuck {}
    foreach pin [blocked_pins $text] {
        lassign $pin name net box level
        lappend names [list $name $net]
        set found {}
        if {$box ne ""} {
            set found [nets_near_pin $held $box $level]
        }
        if {![llength $found]} {
            lappend stuck [list $name $net]
        }
        lappend blocking {*}$found
    }
    return [list [lsort -unique $blocking] $names $stuck]
}

# Held nets to release for the violations that the router left, the routed nets in them, and the
# routed nets in violations that name no held net that may be released.
proc chinook::edit::release_for_violations {held routed report} {
    set held_names [dict create]
    foreach item $held {
        set net [lindex $item 0]
        if {[releasable $net]} {
            dict set held_names [chinook::plain [$net getName]] 1
        }
    }
    set violations [drc_violations $report]
    set blocking {}
    set names {}
    set stuck {}
    foreach nets $violations {
        set found {}
        set batch {}
        foreach name $nets {
            if {[dict exists $held_names $name]} {
                lappend found $name
            } elseif {[dict exists $routed $name]} {
                lappend batch [list - $name]
            }
        }
        lappend names {*}$batch
        if {[llength $found]} {
            lappend blocking {*}$found
        } else {
            lappend stuck {*}$batch
        }
    }
    return [list [llength $violations] [lsort -unique $blocking] [lsort -unique $names] [lsort -unique $stuck]]
}

# Pins named in the router's DRT-1231 messages, each with its net, its box and the lowest routing
# level of its shapes.
proc chinook::edit::blocked_pins {text} {
    set block [ord::get_db_block]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {DRT-1231.*Pin (\S+) does not have access point} $line -> name]} {
            continue
        }
        set net -
        set box ""
        set layers {}
        if {[string match PIN/* $name]} {
            set bterm [$block findBTerm [string range $name 4 end]]
            if {$bterm ne "NULL"} {
                set box [$bterm getBBox]
                set net_object [$bterm getNet]
                foreach bpin [$bterm getBPins] {
                    foreach pin_box [$bpin getBoxes] {
                        lappend layers [$pin_box getTechLayer]
                    }
                }
            }
        } else {
            set slash [string last / $name]
            set inst [chinook::find_inst [string range $name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
            if {$iterm ne "NULL"} {
                set box [$iterm getBBox]
                set net_object [$iterm getNet]
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach shape [$mpin getGeometry] {
                        lappend layers [$shape getTechLayer]
                    }
                }
            }
        }
        if {$box ne "" && $net_object ne "NULL"} {
            set net [chinook::plain [$net_object getName]]
        }
        set level 1
        set levels {}
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
                lappend levels [$layer getRoutingLevel]
            }
        }
        if {[llength $levels]} {
            set level [tcl::mathfunc::min {*}$levels]
        }
        lappend pins [list [chinook::plain $name] $net $box $level]
    }
    return $pins
}

# Held nets that may be released with a shape on the pin's lowest routing layer or the two above it,
# or a via between them, that reaches into the pin's box grown by the spacing of the shape's layer.
# The access to the pin is made there, and a shape further off leaves it free.
proc chinook::edit::nets_near_pin {held box level} {
    set names {}
    foreach item $held {
        set net [lindex $item 0]
        if {![releasable $net]} {
            continue
        }
        set near 0
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$sbox getTechLayer]]
                }
                set shape_level [[lindex $layers 0] getRoutingLevel]
                if {$shape_level < $level || $shape_level > $level + 2} {
                    continue
                }
                set space 0
                foreach layer $layers {
                    set space [expr {max($space, [$layer getSpacing])}]
                }
                if {[$sbox xMin] < [$box xMax] + $space && [$sbox xMax] > [$box xMin] - $space
                        && [$sbox yMin] < [$box yMax] + $space && [$sbox yMax] > [$box yMin] - $space} {
                    set near 1
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            lappend names [chinook::plain [$net getName]]
        }
    }
    return [lsort -unique $names]
}

# The nets named in each violation of the router's DRC report.
proc chinook::edit::drc_violations {path} {
    if {![file exists $path]} {
        chinook::fail "detailed route wrote no DRC report [file tail $path]"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set violations {}
    set nets {}
    set open 0
    foreach line [split $text \n] {
        if {[regexp {^\s*violation type:} $line]} {
            if {$open} {
                lappend violations [lsort -unique $nets]
            }
            set nets {}
            set open 1
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend nets [chinook::plain $name]
        }
    }
    if {$open} {
        lappend violations [lsort -unique $nets]
    }
    return $violations
}

proc chinook::edit::read_names {path} {
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $channel
    return $names
}

proc chinook::edit::write_names {path names} {
    set channel [open $path w]
    puts $channel [join [lsort -unique $names] \n]
    close $channel
}

# Swaps only, written from a session that never extracted.
proc chinook::edit::write_session {database rows out_prefix} {
    read_db $database
    foreach row $rows {
        lassign $row step edit
        if {$edit ne "swap"} {
            chinook::fail "write: only swaps may follow the route, not $edit"
        }
        apply_one $row
    }
    write_db $out_prefix.odb
    write_def $out_prefix.def
    write_verilog -remove_cells [physical_masters] $out_prefix.v
}
