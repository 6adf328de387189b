# Table files

namespace eval chinook::table {}

proc chinook::table::create {path format table columns} {
    set channel [open $path w]
    fconfigure $channel -encoding utf-8 -translation lf -buffersize 1048576
    puts $channel "#chinook $format $chinook::version $table $chinook::units"
    puts $channel [join $columns \t]
    return $channel
}

proc chinook::table::write {path format table columns rows} {
    set channel [create $path $format $table $columns]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# Read a table and return its records as lists, after checking the format line and every width.
proc chinook::table::read {path format table {columns {}}} {
    if {![file readable $path]} {
        chinook::input_error $path $table "cannot be read"
    }
    set channel [open $path]
    fconfigure $channel -encoding utf-8
    set lines [split [string trimright [::read $channel] \n] \n]
    close $channel

    set header [lindex $lines 0]
    set expected "#chinook $format $chinook::version $table $chinook::units"
    if {$header ne $expected} {
        chinook::input_error $path "line 1" "format line is not '$expected'"
    }
    set names [split [lindex $lines 1] \t]
    if {[llength $columns] && $names ne $columns} {
        chinook::input_error $path "line 2" "columns are not '[join $columns { }]'"
    }
    set width [llength $names]
    set rows {}
    set number 2
    foreach line [lrange $lines 2 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != $width} {
            chinook::input_error $path "line $number" "has [llength $fields] fields, not $width"
        }
        lappend rows $fields
    }
    return $rows
}
