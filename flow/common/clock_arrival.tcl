# Mean clock arrival helpers from the signoff installation

# Follow the signoff launcher's links to its own folder, so no install path is written here.
if {[info commands at_mean_arrival] eq ""} {
    set launcher [lindex [auto_execok signoff] 0]
    if {$launcher eq ""} {
        error "clock_arrival.tcl: the signoff command is not on PATH, and its sdc.tcl gives at_mean_arrival"
    }
    while {[file type $launcher] eq "link"} {
        set launcher [file join [file dirname $launcher] [file readlink $launcher]]
    }
    source [file join [file dirname [file dirname $launcher]] sdc.tcl]
    unset launcher
}
