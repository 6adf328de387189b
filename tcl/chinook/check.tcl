# Input checks

namespace eval chinook::check {}

proc chinook::check::readable {problems_var file item} {
    upvar $problems_var problems
    if {![file exists $file]} {
        lappend problems "$file: $item: missing"
    } elseif {![file readable $file] || [file isdirectory $file]} {
        lappend problems "$file: $item: cannot be read"
    }
}

proc chinook::check::files {setup} {
    set problems {}
    set file [dict get $setup file]
    readable problems [dict get $setup database] database
    readable problems [dict get $setup rules] "extraction rules"
    if {[dict get $setup layer_rc] ne ""} {
        readable problems [dict get $setup layer_rc] "layer resistances"
    }
    if {[dict get $setup noise] ne ""} {
        readable problems [dict get $setup noise] noise
    }
    dict for {mode files} [dict get $setup modes] {
        foreach sdc $files {
            readable problems $sdc "mode $mode"
        }
    }
    dict for {corner path} [dict get $setup spef] {
        readable problems $path "spef $corner"
    }
    foreach flavor [dict get $setup flavors] {
        dict for {corner role} [dict get $setup corners] {
            if {![dict exists $setup liberty $flavor,$corner]} {
                lappend problems "$file: liberty $flavor $corner: flavor $flavor has no Liberty at corner $corner"
                continue
            }
            foreach library [dict get $setup liberty $flavor,$corner] {
                readable problems $library "liberty $flavor $corner"
            }
        }
    }
    dict for {corner files} [dict get $setup macro_liberty] {
        foreach library $files {
            readable problems $library "macro_liberty $corner"
        }
    }
    set spef [dict get $setup spef]
    if {[dict size $spef] && [dict size $spef] != [dict size [dict get $setup corners]]} {
        lappend problems "$file: spef: give a SPEF for every corner or for none"
    }
    return $problems
}

proc chinook::check::fingerprint {path} {
    set channel [open $path rb]
    set crc 0
    while {![eof $channel]} {
        set crc [zlib crc32 [read $channel 4194304] $crc]
    }
    close $channel
    return "[file size $path] $crc"
}

# session side: checks of one scene

proc chinook::check::scene_problems {} {
    set problems {}
    set setup $chinook::scene::setup
    set mode $chinook::scene::mode
    set sdc [lindex [dict get $setup modes $mode] end]
    set pins [chinook::scene::unclocked]
    if {[llength $pins]} {
        set shown [lrange $pins 0 4]
        lappend problems "$sdc: [lindex $shown 0]: unclocked register in scene $chinook::scene::name ([llength $pins] pins: [join $shown {, }])"
    }

    # masters in no family
    set block [ord::get_db_block]
    set checked [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[dict exists $checked $master_name]} {
            continue
        }
        dict set checked $master_name 1
        if {![llength [chinook::design::signal_terms $master INPUT]] \
                && ![llength [chinook::design::signal_terms $master OUTPUT]]} {
            continue
        }
        set cell [sta::find_liberty_cell $master_name]
        if {$cell eq "NULL" || $cell eq ""} {
            lappend problems "[dict get $setup database]: $master_name: master in no family (no Liberty cell at corner $chinook::scene::corner)"
        }
    }
    return $problems
}

# session side: checks of the layout

proc chinook::check::design_problems {database spef_files} {
    set problems {}
    set block [ord::get_db_block]

    set unplaced {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced [chinook::plain [$inst getName]]
        }
    }
    if {[llength $unplaced]} {
        lappend problems "$database: [lindex $unplaced 0]: unplaced cell ([llength $unplaced] in all)"
    }

    set unrouted {}
    set routed [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$count < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [chinook::plain [$net getName]]
        } else {
            dict set routed [chinook::plain [$net getName]] 1
        }
    }
    if {[llength $unrouted]} {
        lappend problems "$database: [lindex $unrouted 0]: unrouted signal net ([llength $unrouted] in all)"
    }

    foreach spef $spef_files {
        set names [chinook::design::spef_net_names $spef]
        set missing {}
        dict for {name value} $routed {
            if {![dict exists $names $name]} {
                lappend missing $name
            }
        }
        set unknown {}
        dict for {name value} $names {
            if {[chinook::find_net $name] eq "NULL"} {
                lappend unknown $name
            }
        }
        if {[llength $missing]} {
            lappend problems "$spef: [lindex $missing 0]: net of the layout not in the SPEF ([llength $missing] in all)"
        }
        if {[llength $unknown]} {
            lappend problems "$spef: [lindex $unknown 0]: SPEF net not in the layout ([llength $unknown] in all)"
        }
    }
    return $problems
}

proc chinook::check::raise {problems} {
    if {[llength $problems]} {
        return -code error -errorcode {CHINOOK INPUT} [join [lsort -unique $problems] "\nchinook: error: "]
    }
}
