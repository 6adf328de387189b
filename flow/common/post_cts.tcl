# Hang the SRAM clock pins on the register tree, then repair timing on the built tree

proc tree_root_of {net} {
    # climb through the tree's buffers and inverters to the net the tree was built on
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return $net }
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

# leaf nets that clock registers, by the net their tree grew from
set block [ord::get_db_block]
set leaf_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $leaf_nets [$net getName]]} { continue }
        dict set leaf_nets [$net getName] [list $net [[tree_root_of $net] getName]]
    }
}

# connect each SRAM to the nearest leaf of its own tree
dict for {inst_name root_name} $::sram_clock_nets {
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    set pin_box [$inst getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name entry} $leaf_nets {
        lassign $entry net root
        if {$root ne $root_name || [$net getFirstOutput] eq "NULL"} { continue }
        set driver [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs([$driver xMin] - $pin_x) + abs([$driver yMin] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "post_cts: no leaf of the tree on $root_name for $inst_name" }
    $clock_pin connect $best
    puts "post_cts: $inst_name/clk on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

# The flow unsets SDC_FILE by this stage, so the hook reads the mode SDC under its own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
