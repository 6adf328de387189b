# chinook command driver

lappend auto_path [file dirname [file dirname [file normalize [info script]]]]
package require chinook

set arguments {}
for {set index 0} {$index < $::env(CHINOOK_ARGC)} {incr index} {
    lappend arguments $::env(CHINOOK_ARG$index)
}
exit [chinook::main {*}$arguments]
