# Load-store unit, as the stock flow leaves it

root ../../..
design lsu
database build/stock-lsu/results/asap7/lsu/base/6_final.odb

mode func flow/lsu/func.sdc

include ../asap7.tcl

# The first run takes the vector unit's guards and margins as they stand, whose derivations name the
# vector unit's runs, because no engine error has been measured on this block yet. Its own null ECO
# then bounds the reroute guards, and the setup refuses to run where that record exceeds them.
guard swap 11
guard reroute 23
margin slew 2
margin cap 2
guard structural 21
margin structural_slew 18
margin structural_cap 9
guard structural_hold 15
guard reroute_hold 7
threads 8
