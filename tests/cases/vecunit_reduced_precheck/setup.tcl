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

# Hold every load that a removal or downsize raises to 29.2% of its limit, which is 13.46 fF of the
# 46.08 fF limit at FF (stock run e3eacd9b). The check before the route must then drop the removal of
# place1279 and keep the other two edits of the plan, the downsize of place1026 and the removal of
# hold1735.
#
# The removal hangs net1278 and its 18 loads on execute3$_DFF_PN0_/QN, which drives 0.68 fF at the
# start. The flop is RVT, so the single margin applies. The engine keeps the extracted wire of both
# nets and predicts 13.15 fF, so the plan keeps the removal. The check takes the merged net from the
# estimate of its new global route, which comes out 0.58 fF above the engine, and reads 13.73 fF. The
# two fall on either side of the line for any margin from 70.3 to 71.4.
#
# The removal of hold1735 moves _4696_/Y from 2.38 to 2.51 fF and the downsize raises no load, so both
# stay far below the line. Neither lies in the region of the flop's pin, which holds place1279 as a load
# of its net _0207_.
margin structural_cap 70.8
