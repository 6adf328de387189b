# Vector unit with FAx1 and HAxp5 kept in their flavor

root ../../..
design vecunit
database build/stock-vecunit/results/asap7/vecunit/base/6_final.odb

mode func flow/vecunit/func.sdc
mode half flow/vecunit/half.sdc

include ../asap7.tcl

# Keep FAx1 and HAxp5 where the flow left them, to measure what their swaps save.
dont_use FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R HAxp5_ASAP7_75t_L HAxp5_ASAP7_75t_R

# Swap guard and margins of the full block's own setup
guard swap 11
margin slew 2
margin cap 2
threads 12
