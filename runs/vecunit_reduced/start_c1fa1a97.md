# Reduced vector unit: start record of stock run c1fa1a97

This start was built from the vector unit's RTL before 53c8302, whose SRAM pins and output pins could follow an asynchronous clear between clock edges. It is the start of every reduced result and CI run up to 51b70e2, and its figures stay as they were measured on it. The start of the current RTL is in `start.md`.

The reduced vector unit (one lane, 16-bit elements, two SRAMs) at core_clk 710 ps and io_clk 410 ps, as CI builds it (stock run key c1fa1a977600b042, the flow of 58c763a, whose only change for this block is the divided-clock buffer's supply connection; stock run 09178b6aedc04b43 of b07fe2c's flow gave the same figures), recorded by `scripts/start_record.sh vecunit_reduced`: signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The setup miss at SS is 56.4 ps, 7.9% of the core period. The 47 slew violations at SS are the stock flow's own (reset and enable nets of the FIFO entries) and stay as the start. The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty included.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_c1fa1a97_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -56.38 | -7050.12 | 14.76 | 0 | 47 | 0 | 65.23 |
| func_TT | 25.76 | 0.00 | 11.98 | 0 | 0 | 0 | 57.81 |
| func_FF | 65.16 | 0.00 | 4.88 | 0 | 0 | 0 | 53.77 |
| half_SS | -55.37 | -6034.53 | 14.76 | 0 | 47 | 0 | 65.23 |
| half_TT | 25.76 | 0.00 | 11.98 | 0 | 0 | 0 | 57.81 |
| half_FF | 65.16 | 0.00 | 4.88 | 0 | 0 | 0 | 53.77 |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 1737 | 31227494.9 |
| LVT | 431 | 606352.5 |
| RVT | 3810 | 647862.0 |
| total | | 32481709.4 |
| every cell off the clock network at RVT | | 1298695.6 |

Cell area 802.556 um2, 156 hold buffers.

signoff placed 5,978 cells (fill, decap and taps left out) at 44% utilization, which the 42 um register-file SRAM sets for this small core.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 2 | 95 |
| 1_2_yosys | 15 | 166 |
| 1_synth | 28 | 675 |
| 2_1_floorplan | 124 | 710 |
| 2_2_floorplan_macro | 174 | 702 |
| 2_3_floorplan_tapcell | 29 | 668 |
| 2_4_floorplan_pdn | 33 | 677 |
| 3_1_place_gp_skip_io | 38 | 679 |
| 3_2_place_iop | 29 | 673 |
| 3_3_place_gp | 66 | 927 |
| 3_4_place_resized | 36 | 802 |
| 3_5_place_dp | 29 | 703 |
| 4_1_cts | 159 | 785 |
| 5_1_grt | 471 | 927 |
| 5_2_route | 1109 | 3278 |
| 5_3_fillcell | 26 | 698 |
| 6_1_fill | 22 | 683 |
| 6_1_merge | 6 | 414 |
| 6_report | 58 | 914 |


The earlier start of stock run f1e00e8b (commit eddde8a), on which the first recovery runs were developed, missed by 58.2 ps and had 109 slew violations at SS. Its half-mode skew read 20.00 ps at every corner because the record took the first clock of `report_clock_skew`, the divider's own clock. The record now takes the largest.

## Stock run c1fa1a97 (flow of 58c763a)

`scripts/start_record.sh vecunit_reduced` on stock run c1fa1a977600b042 gave every figure of the tables above again, to the last digit: WNS -56.38 ps at func_SS and -55.37 ps at half_SS, 32.48 uW at TT, 802.556 um2 of cells, 156 hold buffers. The new record also gives each clock's miss at SS, ports included:

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 710 | -56.38 | 7.9% |
| func_SS | io_clk | 410 | -55.37 | 13.5% |
| half_SS | core_div2 | 1420 | 653.62 | met |
| half_SS | io_clk | 410 | -55.37 | 13.5% |

The io_clk miss of the reduced block lies above the 5 to 10% that the test blocks are specified at. The reduced block is the CI configuration and not one of the two test blocks, so its clocks were not recalibrated.

During that stock run a second copy of the flow, started by mistake on the same folder, rewrote the clock-tree stage's log and `4_1_cts.odb` while the route stage was starting. The rewritten database was byte for byte the one the route stage had read. The clock-tree stage and everything after it were then run again in a separate folder with three cores: the netlist (`6_final.v`) and the global-route repair's figures were identical, and the routed layout differed only as detailed routing does with another thread count. The cached run was kept.
