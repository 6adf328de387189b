# Reduced vector unit, flavor swaps only, for measuring the engine error

root ../../..
design vecunit_reduced
database build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb

mode func flow/vecunit_reduced/func.sdc
mode half flow/vecunit_reduced/half.sdc

include ../asap7.tcl

# Keep the 4 ps guard that the swap guard is judged against, so that each round's error is
# measured on the swaps that guard admits.
guard swap 4
guard reroute 10
margin slew 2
margin cap 2
threads 4
edits swap
