# Setup reader

namespace eval chinook::setup {
    variable commands {design database spef extraction mode corner flavors liberty macro_liberty
        dont_touch dont_use guard margin noise edits threads root routing route rule_check include}
}

proc chinook::setup::read {file} {
    variable commands
    variable current
    variable line

    set file [file normalize $file]
    if {![file readable $file]} {
        chinook::input_error $file setup "cannot be read"
    }
    set channel [open $file]
    set text [::read $channel]
    close $channel

    set current [dict create file $file folder [file dirname $file] root "" design "" database "" \
        spef {} rules "" layer_rc "" modes {} corners {} flavors {} liberty {} macro_liberty {} \
        dont_touch_nets {} dont_touch_instances {} dont_use {} guard_swap 2 guard_reroute 10 guard_reroute_given 0 \
        guard_structural "" guard_structural_hold "" guard_reroute_hold "" guard_reroute_hold_given 0 margin_slew 2 margin_cap 2 margin_structural_slew "" margin_structural_cap "" \
        margin_leakage 4 noise "" edits {swap resize remove} threads 6 routing_signal "" \
        routing_clock "" routing_adjustment "" route held rule_check {}]

    # Evaluate one command at a time in a safe interpreter, so errors carry the line number.
    variable interp [interp create -safe]
    variable including [list $file]
    variable formatted ""
    foreach name [$interp eval {info commands}] {
        if {$name ni {set list expr string concat join lindex llength if}} {
            $interp hide $name
        }
    }
    foreach variable_name {FLOW_HOME PDK_ROOT} {
        if {[info exists ::env($variable_name)]} {
            $interp eval [list set $variable_name $::env($variable_name)]
        }
    }
    foreach name $commands {
        $interp alias $name chinook::setup::command_$name
    }
    set code [catch {evaluate $file $text} message options]
    interp delete $interp
    if {$code} {
        return -options $options $message
    }

    resolve
    return $current
}

# Run a setup file's commands one at a time, so that an error names its file and line.
proc chinook::setup::evaluate {file text} {
    variable interp
    variable including
    variable line
    variable formatted
    set command ""
    set number 0
    set first 0
    foreach text_line [split $text \n] {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command $text_line \n
        if {![info complete $command]} {
            continue
        }
        if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
            set line $first
            if {[catch {$interp eval $command} message]} {
                # pass on an error that already names its file
                foreach named $including {
                    if {[string match "$named:*" $message]} {
                        set formatted $message
                    }
                }
                if {$message eq $formatted} {
                    error $message "" {CHINOOK INPUT}
                }
                set formatted "$file: line $first: $message"
                chinook::input_error $file "line $first" $message
            }
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        chinook::input_error $file "line $first" "unfinished command"
    }
}

# path handling

proc chinook::setup::expand {path} {
    foreach variable_name {FLOW_HOME PDK_ROOT} {
        foreach form [list "\${$variable_name}" "\$$variable_name"] {
            if {[string first $form $path] >= 0} {
                if {![info exists ::env($variable_name)]} {
                    error "$variable_name is not set in the environment"
                }
                set path [string map [list $form $::env($variable_name)] $path]
            }
        }
    }
    return $path
}

proc chinook::setup::resolve {} {
    variable current
    set file [dict get $current file]
    set folder [dict get $current folder]

    if {[dict get $current root] ne ""} {
        dict set current root [file normalize [file join $folder [dict get $current root]]]
    } else {
        dict set current root $folder
    }
    set base [dict get $current root]

    # default the structural figures from the swap figures, whatever order the lines came in
    if {[dict get $current guard_structural] eq ""} {
        dict set current guard_structural [dict get $current guard_swap]
    }
    if {[dict get $current guard_structural_hold] eq ""} {
        dict set current guard_structural_hold [dict get $current guard_structural]
    }
    if {[dict get $current guard_reroute_hold] eq ""} {
        dict set current guard_reroute_hold [dict get $current guard_reroute]
    }
    foreach kind {slew cap} {
        if {[dict get $current margin_structural_$kind] eq ""} {
            dict set current margin_structural_$kind [expr {2 * [dict get $current margin_$kind]}]
        }
    }

    foreach key {database rules layer_rc noise} {
        if {[dict get $current $key] ne ""} {
            dict set current $key [file normalize [file join $base [dict get $current $key]]]
        }
    }
    set spef {}
    dict for {corner path} [dict get $current spef] {
        dict set spef $corner [file normalize [file join $base $path]]
    }
    dict set current spef $spef
    set modes {}
    dict for {mode files} [dict get $current modes] {
        set paths {}
        foreach path $files {
            lappend paths [file normalize [file join $base $path]]
        }
        dict set modes $mode $paths
    }
    dict set current modes $modes
    set liberty {}
    dict for {key files} [dict get $current liberty] {
        set paths {}
        foreach path $files {
            lappend paths [file normalize [file join $base $path]]
        }
        dict set liberty $key $paths
    }
    dict set current liberty $liberty
    set macro {}
    dict for {corner files} [dict get $current macro_liberty] {
        set paths {}
        foreach path $files {
            lappend paths [file normalize [file join $base $path]]
        }
        dict set macro $corner $paths
    }
    dict set current macro_liberty $macro

    # required commands
    foreach {key command} {design design database database rules extraction} {
        if {[dict get $current $key] eq ""} {
            chinook::input_error $file $command "missing"
        }
    }
    if {![dict size [dict get $current modes]]} {
        chinook::input_error $file mode "no mode given"
    }
    if {![llength [dict get $current flavors]]} {
        chinook::input_error $file flavors "missing"
    }
    set roles {}
    dict for {corner role} [dict get $current corners] {
        dict lappend roles $role $corner
    }
    if {![dict exists $roles typical] || [llength [dict get $roles typical]] != 1} {
        chinook::input_error $file corner "exactly one typical corner is needed"
    }
    foreach role {slow fast} {
        if {![dict exists $roles $role]} {
            chinook::input_error $file corner "no $role corner"
        }
    }
    foreach corner [dict keys [dict get $current spef]] {
        if {![dict exists $current corners $corner]} {
            chinook::input_error $file "spef $corner" "unknown corner"
        }
    }
    dict for {key files} [dict get $current liberty] {
        lassign [split $key ,] flavor corner
        if {$flavor ni [dict get $current flavors]} {
            chinook::input_error $file "liberty $flavor" "unknown flavor"
        }
        if {![dict exists $current corners $corner]} {
            chinook::input_error $file "liberty $flavor $corner" "unknown corner"
        }
    }
    foreach corner [dict keys [dict get $current macro_liberty]] {
        if {![dict exists $current corners $corner]} {
            chinook::input_error $file "macro_liberty $corner" "unknown corner"
        }
    }
}

# setup commands

proc chinook::setup::arguments {name count usage arguments} {
    if {[llength $arguments] < $count} {
        error "$name needs $usage"
    }
}

proc chinook::setup::command_root {args} {
    variable current
    variable including
    arguments root 1 DIR $args
    if {[llength $including] > 1} {
        error "only the top setup file may set the root"
    }
    dict set current root [expand [lindex $args 0]]
}

# An included file shares the including setup's root, so its paths count from the same folder.
proc chinook::setup::command_include {args} {
    variable current
    variable including
    arguments include 1 FILE $args
    set parent [lindex $including end]
    set file [file normalize [file join [file dirname $parent] [expand [lindex $args 0]]]]
    if {$file in $including} {
        error "include of $file repeats a file that is being read"
    }
    if {![file readable $file]} {
        error "included file $file cannot be read"
    }
    set channel [open $file]
    set text [::read $channel]
    close $channel
    lappend including $file
    try {
        evaluate $file $text
    } finally {
        set including [lrange $including 0 end-1]
    }
}

proc chinook::setup::command_design {args} {
    variable current
    arguments design 1 NAME $args
    dict set current design [lindex $args 0]
}

proc chinook::setup::command_database {args} {
    variable current
    arguments database 1 FILE $args
    dict set current database [expand [lindex $args 0]]
}

proc chinook::setup::command_spef {args} {
    variable current
    arguments spef 2 "CORNER FILE" $args
    dict set current spef [lindex $args 0] [expand [lindex $args 1]]
}

proc chinook::setup::command_extraction {args} {
    variable current
    if {[llength $args] % 2} {
        error "extraction takes -rules FILE and -layer_rc FILE"
    }
    foreach {key value} $args {
        switch -- $key {
            -rules {dict set current rules [expand $value]}
            -layer_rc {dict set current layer_rc [expand $value]}
            default {error "extraction: unknown option $key"}
        }
    }
}

proc chinook::setup::command_routing {args} {
    variable current
    if {[llength $args] % 2 || ![llength $args]} {
        error "routing takes -signal LAYERS, -clock LAYERS and -adjustment FRACTION"
    }
    foreach {key value} $args {
        switch -- $key {
            -signal {dict set current routing_signal $value}
            -clock {dict set current routing_clock $value}
            -adjustment {
                if {![string is double -strict $value] || $value < 0 || $value >= 1} {
                    error "routing: -adjustment must be a fraction below 1"
                }
                dict set current routing_adjustment $value
            }
            default {error "routing: unknown option $key"}
        }
    }
}

proc chinook::setup::command_route {args} {
    variable current
    if {[llength $args] != 1 || [lindex $args 0] ni {held block}} {
        error "route needs held or block"
    }
    dict set current route [lindex $args 0]
}

proc chinook::setup::command_mode {args} {
    variable current
    arguments mode 2 "NAME FILE..." $args
    set files {}
    foreach path [lrange $args 1 end] {
        lappend files [expand $path]
    }
    dict set current modes [lindex $args 0] $files
}

proc chinook::setup::command_corner {args} {
    variable current
    if {[llength $args] != 3 || [lindex $args 1] ne "-role" \
            || [lindex $args 2] ni {slow typical fast}} {
        error "corner needs NAME -role slow|typical|fast"
    }
    dict set current corners [lindex $args 0] [lindex $args 2]
}

proc chinook::setup::command_flavors {args} {
    variable current
    arguments flavors 1 NAME... $args
    dict set current flavors $args
}

proc chinook::setup::command_liberty {args} {
    variable current
    arguments liberty 3 "FLAVOR CORNER FILE..." $args
    set key [lindex $args 0],[lindex $args 1]
    set files {}
    if {[dict exists $current liberty $key]} {
        set files [dict get $current liberty $key]
    }
    foreach path [lrange $args 2 end] {
        lappend files [expand $path]
    }
    dict set current liberty $key $files
}

proc chinook::setup::command_macro_liberty {args} {
    variable current
    arguments macro_liberty 2 "CORNER FILE..." $args
    set corner [lindex $args 0]
    set files {}
    if {[dict exists $current macro_liberty $corner]} {
        set files [dict get $current macro_liberty $corner]
    }
    foreach path [lrange $args 1 end] {
        lappend files [expand $path]
    }
    dict set current macro_liberty $corner $files
}

proc chinook::setup::command_dont_touch {args} {
    variable current
    arguments dont_touch 2 "-nets|-instances PATTERN..." $args
    switch -- [lindex $args 0] {
        -nets {dict lappend current dont_touch_nets {*}[lrange $args 1 end]}
        -instances {dict lappend current dont_touch_instances {*}[lrange $args 1 end]}
        default {error "dont_touch needs -nets or -instances"}
    }
}

proc chinook::setup::command_dont_use {args} {
    variable current
    arguments dont_use 1 "PATTERN..." $args
    dict lappend current dont_use {*}$args
}

proc chinook::setup::command_guard {args} {
    variable current
    if {[llength $args] != 2 || [lindex $args 0] ni {swap reroute structural structural_hold reroute_hold}
            || ![string is double -strict [lindex $args 1]] || [lindex $args 1] < 0} {
        error "guard needs swap|reroute|structural|structural_hold|reroute_hold PS"
    }
    dict set current guard_[lindex $args 0] [lindex $args 1]
    if {[lindex $args 0] in {reroute reroute_hold}} {
        dict set current guard_[lindex $args 0]_given 1
    }
}

proc chinook::setup::command_margin {args} {
    variable current
    if {[llength $args] != 2 || [lindex $args 0] ni {slew cap structural_slew structural_cap leakage}
            || ![string is double -strict [lindex $args 1]] || [lindex $args 1] < 0} {
        error "margin needs slew|cap|structural_slew|structural_cap PERCENT or leakage POINTS"
    }
    dict set current margin_[lindex $args 0] [lindex $args 1]
}

proc chinook::setup::command_noise {args} {
    variable current
    arguments noise 1 FILE $args
    dict set current noise [expand [lindex $args 0]]
}

proc chinook::setup::command_edits {args} {
    variable current
    foreach kind $args {
        if {$kind ni {swap resize remove}} {
            error "edits: unknown kind $kind"
        }
    }
    dict set current edits $args
}

proc chinook::setup::command_rule_check {args} {
    variable current
    if {![llength $args]} {
        error "rule_check needs a command"
    }
    set words {}
    foreach word $args {
        lappend words [expand $word]
    }
    dict set current rule_check $words
}

proc chinook::setup::command_threads {args} {
    variable current
    if {[llength $args] != 1 || ![string is integer -strict [lindex $args 0]] \
            || [lindex $args 0] < 1} {
        error "threads needs a positive count"
    }
    dict set current threads [lindex $args 0]
}

# queries

proc chinook::setup::scenes {setup} {
    set scenes {}
    dict for {mode files} [dict get $setup modes] {
        dict for {corner role} [dict get $setup corners] {
            lappend scenes [list ${mode}_$corner $mode $corner $role]
        }
    }
    return $scenes
}

proc chinook::setup::typical {setup} {
    dict for {corner role} [dict get $setup corners] {
        if {$role eq "typical"} {
            return $corner
        }
    }
}

proc chinook::setup::corner_liberty {setup corner} {
    set files {}
    foreach flavor [dict get $setup flavors] {
        if {[dict exists $setup liberty $flavor,$corner]} {
            lappend files {*}[dict get $setup liberty $flavor,$corner]
        }
    }
    if {[dict exists $setup macro_liberty $corner]} {
        lappend files {*}[dict get $setup macro_liberty $corner]
    }
    return $files
}
