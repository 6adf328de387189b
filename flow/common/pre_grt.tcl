# Name a corner for the stock power recovery's reports

# recover_power_helper calls report_power without a corner, which stops the flow when two corners
# are loaded (STA-0103). Report the first corner there; explicit calls keep their own.
if {[info commands ::flow_report_power] eq ""} {
    rename ::report_power ::flow_report_power
    proc ::report_power {args} {
        if {"-corner" ni $args && "-scene" ni $args} {
            set args [linsert $args 0 -corner [lindex $::env(CORNERS) 0]]
        }
        ::flow_report_power {*}$args
    }
}

# Keep the hold repair off the outputs of full and half adders

# The ASAP7 Liberty of FAx1 and HAxp5 has timing arcs from the CON output to the SN output. The hold
# repair takes SN for a load of the net on CON, and its buffer insertion then stops with ODB-1200
# (OpenROAD issue 10213). The setup repair runs first with every net free, and the hold repair after
# it with the CON nets marked dont_touch. The adders themselves stay free, because a net whose loads
# are all dont_touch stops the hold repair too (RSZ-3009). The marks are cleared after the repair.
if {[info commands ::flow_repair_timing] eq ""} {
    rename ::repair_timing ::flow_repair_timing
    proc ::repair_timing {args} {
        if {"-setup" in $args || "-hold" in $args || "-recover_power" in $args} {
            return [::flow_repair_timing {*}$args]
        }
        ::flow_repair_timing -setup {*}$args
        set marked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match {FAx1_*} [[$inst getMaster] getName]]
                    && ![string match {HAxp5_*} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm CON] getNet]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend marked $net
            }
        }
        puts "pre_grt: hold repair with [llength $marked] adder CON nets marked dont_touch"
        ::flow_repair_timing -hold {*}$args
        foreach net $marked {
            $net setDoNotTouch 0
        }
    }
}
