# Figures of one scene of a routed block

# Runs in a fresh openroad from the repository root, one corner loaded. The environment gives
# SCENE (MODE_CORNER), SCENE_DB, SCENE_SPEF, SCENE_SDC and SCENE_LIBS (space-separated lists),
# and SCENE_OUT, a tsv of item and value. Times are in ps.
set scene $::env(SCENE)
read_db $::env(SCENE_DB)
foreach lib $::env(SCENE_LIBS) { read_liberty $lib }
read_spef $::env(SCENE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SCENE_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

set out [open $::env(SCENE_OUT) w]
puts $out "#chinook record 1 scene time=ps cap=fF length=um power=pW res=ohm"
puts $out "item\tvalue"
proc put {item value} { puts $::out "$item\t$value"; puts "scene_report: $::scene $item $value" }

# setup and hold
put wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
put tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
put setup_violations [sta::endpoint_violation_count max]
put hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
put hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
put hold_violations [sta::endpoint_violation_count min]

# limits
put slew_violations [sta::max_slew_violation_count]
put cap_violations [sta::max_capacitance_violation_count]
put fanout_violations [sta::max_fanout_violation_count]

# clock skew at the registers, setup view
set skew_file $::env(SCENE_OUT).skew
report_clock_skew -setup -digits 2 > $skew_file
set skew_text [read [set channel [open $skew_file]]]
close $channel
if {![regexp {(-?[0-9.]+)\s+setup skew} $skew_text -> skew]} {
    error "scene_report: no setup skew in report_clock_skew for $scene"
}
put clock_skew [format %.2f $skew]

close $out
