# Reduced vector unit, as the stock flow leaves it

root ../../..
design vecunit_reduced
database build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb

mode func flow/vecunit_reduced/func.sdc
mode half flow/vecunit_reduced/half.sdc

include ../asap7.tcl

# Set the swap guard from the largest optimistic engine error of the swap-only run with free registers
# (c6299e5, run record "Reduced vector unit: CRPR credit and the swap guard"): 3.61 ps of setup at
# half_SS in round 1.
guard swap 4
guard reroute 10
margin slew 2
margin cap 2
# Signoff's leakage saving fell 4.21 points short of the tool's on cc17a47 (user guide, "A first run").
margin leakage 5
threads 6

# Judge each held route with the flow's deck where the layout changed, and drop the edits behind
# any marker that it adds.
rule_check python3 scripts/drc_compare.py --design vecunit_reduced --screen --jobs 4
