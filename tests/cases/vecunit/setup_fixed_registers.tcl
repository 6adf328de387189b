# Vector unit with its registers kept in their flavor

root ../../..
design vecunit
database build/stock-vecunit/results/asap7/vecunit/base/6_final.odb

mode func flow/vecunit/func.sdc
mode half flow/vecunit/half.sdc

include ../asap7.tcl

# Keep every register where the flow left it, to measure what register swaps save.
dont_use DFF*_ASAP7_75t_L DFF*_ASAP7_75t_R

# Swap guard and margins of the full block's own setup
guard swap 11
margin slew 2
margin cap 2
threads 12
