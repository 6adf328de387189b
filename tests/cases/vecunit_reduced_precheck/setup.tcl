# Reduced vector unit with one removal for the check before the route

root ../../..
design vecunit_reduced
database build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb

mode func flow/vecunit_reduced/func.sdc
mode half flow/vecunit_reduced/half.sdc

include ../asap7.tcl

# Guards and margins of the committed setup
guard swap 4
guard reroute 10
margin slew 2
margin cap 2
margin leakage 5
threads 6

# Hold every load that a removal or downsize raises to 2.2% of its limit, which is 2.0275 fF of the
# 92.16 fF limit of a BUFx2 output (stock run 69c04e10a32198f7). The plan then holds the removals of
# rebuffer1130 and place704 and the downsizes of place680, place727, place791, place805, place1105 and
# place1112, and the check before the route must drop the removal of rebuffer1130 alone.
#
# The structural guard is lowered to 3 ps, and the structural hold guard follows it, to bring the
# removal of rebuffer1130 into the plan.
#
# The removal hangs net1129 and its loads on rebuffer1675/Y. The engine keeps the extracted wire of
# both nets and predicts a load below the line, so the plan keeps the removal. The check takes the
# merged net from the estimate of its new global route and reads 2.04 fF at FF, 0.0125 fF over the
# line, so it drops the removal by its own rule. The other seven edits raise no load over the line
# and none lies in the region of rebuffer1675/Y.
margin structural_cap 97.8
guard structural 3
