package ifneeded chinook 1.0 [list source [file join $dir chinook.tcl]]
