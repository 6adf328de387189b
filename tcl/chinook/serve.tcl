# Scene session loop

lappend auto_path [file dirname [file dirname [file normalize [info script]]]]
package require chinook
chinook::session::serve
