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
