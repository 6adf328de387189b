# Vector unit with nine lanes, as the stock flow leaves it

root ../../..
design vecunit9
database build/stock-vecunit9/results/asap7/vecunit9/base/6_final.odb

mode func flow/vecunit9/func.sdc
mode half flow/vecunit9/half.sdc

include ../asap7.tcl

# The nine-lane block is the eight-lane RTL with one more lane, so it starts from the eight-lane
# block's guards and margins, whose derivations name the eight-lane runs. Its own null ECO then
# bounds the reroute guards, and the setup refuses to run where that record exceeds them.
# The swap guard is the largest optimistic error measured on this block, rounded up to a whole ps:
# 10.93 ps of setup at func_SS over round 1 of the first full-size run (Vector unit: recovery
# at full size, section "Run 1: the SDC was read before the parasitics").
guard swap 11
# The reroute guard must cover the full block's null ECO. With the held route on the frozen start the
# largest endpoint change was 22.04 ps at half_SS, through one rerouted net into
# g_lane[1].u_lane.cross_high_low[9] (Vector unit: recovery at full size, section "Run 9").
guard reroute 23
margin slew 2
margin cap 2
# The structural guard and margins cover the largest errors on run 4's structural batch, which is
# their calibration data (Vector unit: recovery at full size, section "Engine error on run 4's
# structural batch").
guard structural 21
margin structural_slew 18
margin structural_cap 9
# Hold and removal checks carry their own guards. Run 4's batch had a largest optimistic hold error of
# 14.05 ps and run 10's 2.56 ps. The held null ECO of the plan that these guards give moved a hold
# check by 6.40 ps (Vector unit: recovery at full size, section "Run 11").
guard structural_hold 15
guard reroute_hold 7
# The ECO's detailed route covers the whole block, so this block takes more threads.
threads 12

# Judge each held route with the flow's deck where the layout changed, and drop the edits behind
# any marker that it adds.
rule_check python3 scripts/drc_compare.py --design vecunit9 --screen --jobs 12
