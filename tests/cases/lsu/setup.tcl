# Load-store unit, as the stock flow leaves it

root ../../..
design lsu
database build/stock-lsu/results/asap7/lsu/base/6_final.odb

mode func flow/lsu/func.sdc

include ../asap7.tcl

# Guards and margins were measured on this block's full-size run with every edit (0f945af), as the
# chinook user guide derives them in "Guards, margins and budgets". The swap slew margin is 3% because
# a swap read 2.30% of the slew limit above its prediction. Every other line keeps the vector unit's
# value, which covers the block's own figure.
guard swap 11
guard reroute 23
margin slew 3
margin cap 2
guard structural 21
margin structural_slew 18
margin structural_cap 9
guard structural_hold 15
guard reroute_hold 7
threads 8

# Judge each held route with the flow's deck where the layout changed, and drop the edits behind
# any marker that it adds.
rule_check python3 scripts/drc_compare.py --design lsu --screen --jobs 6
