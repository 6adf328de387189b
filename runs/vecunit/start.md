# Vector unit: start record

The vector unit at core_clk 1320 ps and io_clk 530 ps, routed by the stock flow from the RTL of 18878d3 and the flow of efc3d6b (stock run key 8d5ecb48a4294bf8), and recorded by `scripts/full_block.py vecunit --only stock start` (start stage key 25adcf7d, 552 s): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty included. The stock repair ran with every move on. The start of the same RTL and periods whose stock repair ran without buffer removal is recorded in `start_9aa617fa.md`, the start at the earlier periods in `start_bffe7bf8.md`, and that of the RTL before 53c8302, on which every eight-lane result up to 51b70e2 was made, in `start_96194104.md`.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -121.64 | -31227.23 | 19.47 | 0 | 1523 | 0 | 113.31 |
| func_TT | 56.78 | 0.00 | 14.35 | 0 | 463 | 0 | 101.20 |
| func_FF | 108.58 | 0.00 | 4.40 | 0 | 92 | 1 | 94.71 |
| half_SS | -39.34 | -6325.26 | 19.47 | 0 | 1523 | 0 | 113.31 |
| half_TT | 56.78 | 0.00 | 14.35 | 0 | 463 | 0 | 101.20 |
| half_FF | 108.58 | 0.00 | 4.40 | 0 | 92 | 1 | 94.71 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1320 | -121.64 | 9.2% |
| func_SS | io_clk | 530 | -39.34 | 7.4% |
| half_SS | core_clk | 1320 | 1193.45 | met |
| half_SS | core_div2 | 2640 | 1198.36 | met |
| half_SS | io_clk | 530 | -39.34 | 7.4% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 7108 | 98754060.6 |
| LVT | 4181 | 5663645.6 |
| RVT | 44786 | 5823446.4 |
| total | | 110241152.6 |
| every cell off the clock network at RVT | | 8510207.3 |

Cell area 6238.826 um2, 771 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 2 | 94 |
| 1_2_yosys | 141 | 406 |
| 1_synth | 18 | 796 |
| 2_1_floorplan | 315 | 936 |
| 2_2_floorplan_macro | 128 | 891 |
| 2_3_floorplan_tapcell | 17 | 715 |
| 2_4_floorplan_pdn | 22 | 779 |
| 3_1_place_gp_skip_io | 37 | 824 |
| 3_2_place_iop | 18 | 750 |
| 3_3_place_gp | 194 | 1505 |
| 3_4_place_resized | 40 | 1010 |
| 3_5_place_dp | 35 | 981 |
| 4_1_cts | 685 | 1652 |
| 5_1_grt | 1540 | 2233 |
| 5_2_route | 2214 | 15961 |
| 5_3_fillcell | 17 | 905 |
| 6_1_fill | 12 | 811 |
| 6_1_merge | 11 | 643 |
| 6_report | 144 | 2152 |

The stock run took 5,604 s on seven cores beside the nine-lane and reduced stock flows and CI, 3,773 s of it in routing at 15.6 GB. signoff placed 56,075 cells (fill, decap and taps left out) at 64.3% utilization. The synthesized netlist is byte-identical to that of 9aa617fa.

## Setup miss and what the stock flow leaves

core_clk misses at SS by 9.2% of its period and io_clk by 7.4%, both inside the designed 5 to 10%, so the periods of calibration run 10 stand. signoff names the worst paths: core_clk from `u_sequencer.execute` to `g_lane[7].u_lane.alu_out[12]` (886 of 3,358 endpoints miss) and io_clk from the input `cmd_valid` to the command FIFO's entries (`u_cmd_fifo.entries[2][28]`, 304 endpoints miss). The stock hold repairs inserted 771 buffers, 582 after the clock tree and 189 after global route.

| figure | 9aa617fa (repair without buffer removal) | 8d5ecb48 (every move) |
|---|---|---|
| setup WNS at func_SS, core_clk | -123.90 ps (9.4%) | -121.64 ps (9.2%) |
| setup TNS at func_SS | -23,794.95 ps | -31,227.23 ps |
| setup WNS at half_SS, io_clk | -37.64 ps (7.1%) | -39.34 ps (7.4%) |
| setup TNS at half_SS | -2,855.64 ps | -6,325.26 ps |
| slew pins over 320 ps at SS, TT, FF | 1,550, 361, 72 | 1,523, 463, 92 |
| capacitance pins over the limit | 1 at FF | 1 at FF |
| register clock pins over 60 ps at TT | 5 (up to 100.0 ps) | 5 (up to 99.8 ps) |
| cell area | 6,243.7 um2 | 6,238.8 um2 |
| hold buffers | 777 | 771 |
| leakage at TT, tool's figure | 110.62 uW | 110.24 uW |

The floorplan stage's setup repair ends on the same line in both runs (-128.002 ps, 6,997 cells resized), because its unbuffer move removed nothing there. The repair after the tree removed 18 buffers and the repair after global route 15, and each ended near its figure without the move (-76.93 against -76.92 ps after the tree, -129.27 against -129.42 ps at global route). The routed WNS moved by under 2 ps on either clock, while the TNS at SS grew by 7,432 ps in func and 3,470 ps in half, and 133 more endpoints miss in func (886 against 753). The move gives no better routed result on this block, but it belongs to the stock repair, which the start must use whole.

The slew pins at SS lie mostly on the sequencer's stage enables (`operand_load` 499, `execute` 400) and on the core domain's reset net (85), counted by the driver behind buffers and inverters. The capacitance pin is `_077485_/Y`, an INVx1 on the `execute` enable (47.66 fF at FF against 46.08 fF). All stand in `signoff/pending` with the designed setup miss, and the tool must add none.

## Whole signoff run

`signoff run signoff/vecunit.toml -j 4 --record` took about 15 minutes beside the nine-lane stock flow and start stage, and wrote the start's figures to `runs/signoff.csv`. drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, grid, ir and routing pass, 23 checks in all. slack, electrical (the slew pins and the capacitance pin at FF) and clocks are open on the rows of `signoff/pending`, which were written from the start stage's checks before the run, and frozen is open because the start is its own start.

    OPEN  slack        46 of 48 items passed
            fail setup/func/SS: -0.12164 ns (at least 0), u_sequencer.execute$_SDFF_PN0_/Q to g_lane[7].u_lane.alu_out[12]$_SDFFCE_PN0P_/D; 886 of 3358 endpoints miss, by 31.23 ns in all
            fail setup/half/SS: -0.039341 ns (at least 0), cmd_valid to u_cmd_fifo.entries[2][28]$_DFFE_PP_/D; 304 of 3358 endpoints miss, by 6.325 ns in all
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 99.798 ps (at most 60), g_lane[0].u_lane.accumulator[31]$_SDFFE_PN0P_/CLK; 5 of 2733 pins over
