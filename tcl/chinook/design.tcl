# Design tables and classes

namespace eval chinook::design {}

proc chinook::design::microns {value} {
    variable dbu
    return [chinook::number [expr {double($value) / $dbu}]]
}

# Hash the size and every signal pin's shapes, so flavors of one layout share a footprint.
proc chinook::design::footprint {master} {
    set text "[$master getWidth] [$master getHeight]"
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
                lappend shapes "$layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        lappend pins "[$mterm getName] [$mterm getIoType] [lsort $shapes]"
    }
    append text " " [lsort $pins]
    return [format %08x [zlib crc32 $text]][format %04x [expr {[string length $text] & 0xffff}]]
}

proc chinook::design::signal_terms {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Number of signal nets on the pins of the given instances.
proc chinook::design::instance_nets {instances} {
    set nets [dict create]
    foreach name $instances {
        set inst [chinook::find_inst $name]
        if {$inst eq "NULL"} {
            chinook::fail "instance_nets: no instance $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict size $nets]
}

# Sum the wire capacitance and resistance of every net in a SPEF file. Every export of a layout
# reads its one SPEF, so the sums are kept for the file as it was read.
proc chinook::design::read_spef_totals {path} {
    variable spef_totals
    if {$path eq ""} {
        return [dict create]
    }
    file stat $path status
    set key [list [file normalize $path] $status(size) $status(mtime)]
    if {![info exists spef_totals] || [lindex $spef_totals 0] ne $key} {
        set spef_totals [list $key [sum_spef $path]]
    }
    return [lindex $spef_totals 1]
}

proc chinook::design::sum_spef {path} {
    set totals [dict create]
    set channel [open $path]
    set cap_scale 1.0
    set res_scale 1.0
    set names [dict create]
    set net ""
    set section ""
    while {[gets $channel line] >= 0} {
        set first [lindex [split $line] 0]
        switch -- $first {
            *C_UNIT {
                lassign $line - value unit
                set cap_scale [expr {$value * [dict get {FF 1.0 PF 1000.0 NF 1e6 F 1e15} [string toupper $unit]]}]
            }
            *R_UNIT {
                lassign $line - value unit
                set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
            }
            *D_NET {
                set words [regexp -all -inline {\S+} $line]
                set net [lindex $words 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                } else {
                    set net [regsub -all {\\(.)} $net {\1}]
                }
                dict set totals $net [list [expr {[lindex $words 2] * $cap_scale}] 0.0]
                set section ""
            }
            *RES {
                set section res
            }
            *CAP - *CONN - *END {
                set section ""
            }
            default {
                if {$section eq "res" && $net ne ""} {
                    set words [regexp -all -inline {\S+} $line]
                    if {[llength $words] >= 4} {
                        lassign [dict get $totals $net] cap res
                        dict set totals $net [list $cap [expr {$res + [lindex $words 3] * $res_scale}]]
                    }
                } elseif {[string match {\**} $first] && $section eq "" && $net eq ""} {
                    set words [regexp -all -inline {\S+} $line]
                    if {[llength $words] == 2 && [string is integer -strict [string range $first 1 end]]} {
                        dict set names $first [regsub -all {\\(.)} [lindex $words 1] {\1}]
                    }
                }
            }
        }
    }
    close $channel
    return $totals
}

# Net names of a SPEF file, for the input check.
proc chinook::design::spef_net_names {path} {
    set names [dict create]
    set map [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex [regexp -all -inline {\S+} $line] 1]
            if {[dict exists $map $net]} {
                set net [dict get $map $net]
            } else {
                set net [regsub -all {\\(.)} $net {\1}]
            }
            dict set names $net 1
        } elseif {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set map $index [regsub -all {\\(.)} $name {\1}]
        }
    }
    close $channel
    return $names
}

# Classes over every mode, with the first reason that applies.
proc chinook::design::classes {setup object_files} {
    set block [ord::get_db_block]
    set reasons [dict create]
    set net_flags [dict create]
    set reference_pins {}

    foreach file $object_files {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            lassign [split $line \t] kind name reason
            if {$kind eq "pin" && $reason eq "reference"} {
                lappend reference_pins $name
            } elseif {$kind eq "instance"} {
                dict lappend reasons $name $reason
            } elseif {$kind eq "net"} {
                if {$reason eq "sdc"} {
                    set net [chinook::find_net $name]
                    if {$net ne "NULL"} {
                        foreach iterm [$net getITerms] {
                            if {[$iterm getIoType] eq "OUTPUT"} {
                                dict lappend reasons [chinook::plain [[$iterm getInst] getName]] sdc
                            }
                        }
                    }
                } else {
                    dict set net_flags $name $reason 1
                }
            }
        }
        close $channel
    }

    # dont-touch objects, macros and ports
    set patterns [dict get $setup dont_touch_nets]
    foreach net [$block getNets] {
        set name [chinook::plain [$net getName]]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set dont_touch [$net isDoNotTouch]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set dont_touch 1
            }
        }
        set macro 0
        foreach iterm [$net getITerms] {
            if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
                set macro 1
            }
        }
        set port [expr {[llength [$net getBTerms]] > 0}]
        if {$dont_touch} {
            dict set net_flags $name dont_touch 1
        }
        if {$macro} {
            dict set net_flags $name macro 1
        }
        if {[$net isSpecial]} {
            dict set net_flags $name special 1
        }
        if {$dont_touch || $macro || $port} {
            foreach iterm [$net getITerms] {
                set inst_name [chinook::plain [[$iterm getInst] getName]]
                if {$dont_touch} {
                    dict lappend reasons $inst_name dont_touch
                }
                if {$macro} {
                    dict lappend reasons $inst_name macro_boundary
                }
                if {$port} {
                    dict lappend reasons $inst_name port_buffer
                }
            }
        }
    }
    set patterns [dict get $setup dont_touch_instances]
    foreach inst [$block getInsts] {
        set name [chinook::plain [$inst getName]]
        set master [$inst getMaster]
        set dont_touch [$inst isDoNotTouch]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set dont_touch 1
            }
        }
        if {$dont_touch} {
            dict lappend reasons $name dont_touch
        }
        if {[string match BLOCK* [$master getType]]} {
            dict lappend reasons $name macro
        }
    }

    # physical cells
    set physical [dict create]
    set footprints [dict create]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set master_name [$master getName]
            set cell [sta::find_liberty_cell $master_name]
            if {$cell eq "NULL" || $cell eq "" || [$master getType] ne "CORE" \
                    || ![llength [signal_terms $master INPUT]] \
                    || ![llength [signal_terms $master OUTPUT]]} {
                dict set physical $master_name 1
            }
            dict lappend footprints [footprint $master] $master_name
        }
    }

    # Keep the registers on the leaf of a port budget's reference pin or of a generated clock's source
    # register, because their swaps would move the budgets and the generated clock.
    set register_clock [dict create]
    foreach pin [all_registers -clock_pins] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && $port ne ""} {
            dict set register_clock [chinook::plain [sta::get_full_name [$pin instance]]] [$port name]
        }
    }
    set leaf_pins $reference_pins
    dict for {name found} $reasons {
        if {"clock_source" in $found && [dict exists $register_clock $name]} {
            lappend leaf_pins $name/[dict get $register_clock $name]
        }
    }
    foreach pin_name [lsort -unique $leaf_pins] {
        set inst [chinook::find_inst [file dirname $pin_name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            chinook::fail "classes: clock pin $pin_name is on no net of the database"
        }
        foreach sink [[$iterm getNet] getITerms] {
            set sink_name [chinook::plain [[$sink getInst] getName]]
            if {[dict exists $register_clock $sink_name]
                    && [dict get $register_clock $sink_name] eq [[$sink getMTerm] getName]} {
                dict lappend reasons $sink_name clock_leaf
            }
        }
    }

    # class and reason
    set order {clock clock_source sdc macro macro_boundary dont_touch port_buffer physical clock_leaf}
    set result [dict create]
    foreach inst [$block getInsts] {
        set name [chinook::plain [$inst getName]]
        set master_name [[$inst getMaster] getName]
        set found {}
        if {[dict exists $reasons $name]} {
            set found [dict get $reasons $name]
        }
        if {[dict exists $physical $master_name]} {
            lappend found physical
        }
        set reason ""
        foreach candidate $order {
            if {$candidate in $found} {
                set reason $candidate
                break
            }
        }
        if {$reason ne ""} {
            dict set result $name [list untouchable $reason]
        } else {
            set cell [sta::find_liberty_cell $master_name]
            if {[$cell is_buffer]} {
                dict set result $name [list buffer -]
            } else {
                dict set result $name [list free -]
            }
        }
    }
    return [list $result $net_flags $footprints]
}

proc chinook::design::pin_cap {master_name port_name} {
    variable pin_caps
    set key $master_name/$port_name
    if {![info exists pin_caps($key)]} {
        set pin_caps($key) -
        set cell [sta::find_liberty_cell $master_name]
        if {$cell ne "NULL" && $cell ne ""} {
            set port [$cell find_liberty_port $port_name]
            if {$port ne "NULL" && $port ne ""} {
                set pin_caps($key) [sta::get_property $port capacitance]
            }
        }
    }
    return $pin_caps($key)
}

proc chinook::design::dont_use {setup master_name} {
    foreach pattern [dict get $setup dont_use] {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Footprint of every master, found once a session since its libraries never change.
proc chinook::design::master_footprints {} {
    variable footprint_of
    if {![info exists footprint_of]} {
        set footprint_of [dict create]
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                dict set footprint_of [$master getName] [footprint $master]
            }
        }
    }
    return $footprint_of
}

# A key that a swap leaves alone and any other netlist or parasitics change alters.
proc chinook::design::layout_key {block spef object_files} {
    set footprint_of [master_footprints]
    set text {}
    foreach inst [$block getInsts] {
        append text [$inst getName] " " [dict get $footprint_of [[$inst getMaster] getName]] \n
    }
    set objects 0
    foreach file $object_files {
        set channel [open $file]
        set objects [zlib crc32 [read $channel] $objects]
        close $channel
    }
    set spef_key -
    if {$spef ne ""} {
        file stat $spef status
        set spef_key [list [file normalize $spef] $status(size) $status(mtime)]
    }
    return [list [llength [$block getNets]] [zlib crc32 $text] $objects $spef_key]
}

# Classes, the nets table and the pins without their capacitance, for one layout.
proc chinook::design::layout_tables {setup block spef object_files} {
    lassign [classes $setup $object_files] classes net_flags footprints
    set totals [read_spef_totals $spef]
    set net_lines {}
    set pin_rows {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [chinook::plain [$net getName]]
        set driver -
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            set inst_name [chinook::plain [$inst getName]]
            set pin_name "$inst_name/[$mterm getName]"
            set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "out" : "in"}]
            if {$direction eq "out"} {
                set driver $pin_name
            } else {
                lappend sinks $pin_name
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend pin_rows [join [list $pin_name $name $direction [microns $x] [microns $y]] \t] \
                $inst_name [$mterm getName]
        }
        foreach bterm [$net getBTerms] {
            set pin_name [chinook::plain [$bterm getName]]
            set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
            if {$direction eq "in"} {
                set driver $pin_name
            } else {
                lappend sinks $pin_name
            }
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} {
                set x 0
                set y 0
            }
            lappend pin_rows [join [list $pin_name $name $direction [microns $x] [microns $y]] \t] - -
        }
        set flags {}
        if {[dict exists $net_flags $name]} {
            set flags [lsort [dict keys [dict get $net_flags $name]]]
        }
        set wire_cap -
        set wire_res -
        if {[dict exists $totals $name]} {
            lassign [dict get $totals $name] wire_cap wire_res
        }
        append net_lines [join [list $name $driver [expr {[llength $sinks] ? [join $sinks ,] : "-"}] \
            [expr {[llength $flags] ? [join $flags ,] : "-"}] [chinook::number $wire_cap] \
            [chinook::number $wire_res]] \t] \n
    }
    return [dict create classes $classes footprints $footprints net_lines $net_lines pin_rows $pin_rows]
}

# Write masters, instances, nets and pins from the typical-corner session. Swaps keep every class,
# net and pin position, so these are found once a layout, and later exports of it write the masters
# and pin capacitances again.
proc chinook::design::export {setup folder spef object_files} {
    variable dbu
    variable layout
    set started [clock milliseconds]
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set key [layout_key $block $spef $object_files]
    if {![info exists layout] || [dict get $layout key] ne $key} {
        set layout [layout_tables $setup $block $spef $object_files]
        dict set layout key $key
        set found "found"
    } else {
        set found "kept"
    }
    set classes [dict get $layout classes]

    # masters, leaving out the flow's dont-use masters that no instance uses, so no edit picks one
    set master_of [dict create]
    set used [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        dict set master_of [chinook::plain [$inst getName]] $master_name
        dict set used $master_name 1
    }
    set rows {}
    dict for {footprint names} [dict get $layout footprints] {
        foreach master_name $names {
            if {![dict exists $used $master_name] && [dont_use $setup $master_name]} {
                continue
            }
            set master [[ord::get_db] findMaster $master_name]
            lappend rows [list $master_name [microns [$master getWidth]] [microns [$master getHeight]] \
                $footprint [$master getType]]
        }
    }
    chinook::table::write [file join $folder masters.tsv] export masters \
        {name width height footprint lef_class} [lsort -index 0 $rows]

    # instances
    set table [chinook::table::create [file join $folder instances.tsv] export instances \
        {name master x y orient status class reason}]
    foreach inst [$block getInsts] {
        set name [chinook::plain [$inst getName]]
        lassign [$inst getOrigin] x y
        lassign [dict get $classes $name] class reason
        puts $table [join [list $name [dict get $master_of $name] [microns $x] [microns $y] \
            [$inst getOrient] [$inst getPlacementStatus] $class $reason] \t]
    }
    close $table

    # nets and pins
    set nets [chinook::table::create [file join $folder nets.tsv] export nets \
        {name driver sinks flags wire_cap wire_res}]
    puts -nonewline $nets [dict get $layout net_lines]
    close $nets
    set pins [chinook::table::create [file join $folder pins.tsv] export pins \
        {pin net direction x y cap}]
    foreach {text inst_name mterm_name} [dict get $layout pin_rows] {
        if {$inst_name eq "-"} {
            puts $pins $text\t-
        } else {
            puts $pins $text\t[chinook::number [pin_cap [dict get $master_of $inst_name] $mterm_name]]
        }
    }
    close $pins
    chinook::say "design tables took [expr {([clock milliseconds] - $started) / 1000.0}] s, layout tables $found"
    return [expr {([clock milliseconds] - $started) / 1000.0}]
}

proc chinook::design::write_manifest {setup folder state tables} {
    set rows [list [list design [dict get $setup design]] [list state $state] \
        [list flavors [join [dict get $setup flavors] ,]]]
    foreach scene [chinook::setup::scenes $setup] {
        lappend rows [list scene [join $scene ,]]
    }
    dict for {key files} [dict get $setup liberty] {
        foreach file $files {
            lappend rows [list liberty $key,$file]
        }
    }
    dict for {corner files} [dict get $setup macro_liberty] {
        foreach file $files {
            lappend rows [list macro_liberty $corner,$file]
        }
    }
    foreach key {guard_swap guard_reroute guard_structural guard_structural_hold guard_reroute_hold margin_slew margin_cap margin_structural_slew
            margin_structural_cap} {
        lappend rows [list $key [dict get $setup $key]]
    }
    foreach table $tables {
        lappend rows [list table $table]
    }
    chinook::table::write [file join $folder manifest.tsv] export manifest {key value} $rows
}
