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
# 92.16 fF limit of a BUFx2 output (stock run acc00a80d10f8100, the same layout as da92fa4c). The
# check before the route must then drop the removal of rebuffer1130 and keep the other four edits of
# the plan, the removal of place704 and the downsizes of place727, place791 and place805.
#
# The plan reaches rebuffer1130 only with a structural guard of 3 ps or less. Its removal gains 13.88 ps
# at u_vecunit.u_cmd_fifo.write_gray[0]$_DFFE_PN0P_/D, which fails at func_SS and half_SS, and a gain
# there must clear the structural and reroute guards together, 14 ps where the structural guard takes
# the swap guard. The structural hold guard follows it to 3 ps and adds no edit.
#
# The removal hangs net1129 and its two loads on rebuffer1652/Y, which drives 1.19 fF at the start at
# FF. The buffer is LVT, so the single margin applies. The engine keeps the extracted wire of both nets
# and predicts 2.009 fF, so the plan keeps the removal. The check takes the merged net from the estimate
# of its new global route, which adds 0.85 fF where the engine adds 0.82 fF, and reads 2.04 fF. The two
# fall on either side of the line for any margin from 97.79 to 97.81. At TT and SS the check reads
# 1.86 and 1.74 fF, below the line.
#
# The removal of place704 moves rebuffer1424/Y from 0.71 to 1.19 fF and the downsizes raise no load,
# so all four stay below the line. None lies in the region of rebuffer1652/Y.
#
# The line also keeps the downsize of place811 out of the plan, because it raises the load of _7696_/Y,
# which drives 11.19 fF. Routed with the batch, that downsize adds a slew violation of 0.03 ps at
# u_vecunit.u_rsp_fifo.write_gray[1]$_DFFE_PN0P_/RESETN and sends step 3 round again. The removals of
# place678 and rebuffer1426 load SLVT drivers, which keep twice the margin and so take no added load.
margin structural_cap 97.8
guard structural 3
