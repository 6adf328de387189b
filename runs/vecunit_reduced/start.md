# Reduced vector unit: start record

The reduced vector unit (one lane, 16-bit elements, two SRAMs) at core_clk 710 ps and io_clk 410 ps, as CI builds it from the RTL of 18878d3 and the flow of efc3d6b (stock run key 69c04e10a32198f7), recorded by `scripts/full_block.py vecunit_reduced --only stock start` (start stage key 7ff3b04a, 70 s): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty included. The stock repair ran with every move on. The start of the same RTL whose stock repair ran without buffer removal is recorded in `start_acc00a80.md`, and the start of the RTL before 53c8302 in `start_c1fa1a97.md`.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -101.74 | -19620.06 | 23.14 | 0 | 178 | 0 | 61.59 |
| func_TT | 2.48 | 0.00 | 13.62 | 0 | 0 | 0 | 53.06 |
| func_FF | 46.56 | 0.00 | 7.56 | 0 | 0 | 0 | 48.40 |
| half_SS | -77.43 | -15420.81 | 23.14 | 0 | 178 | 0 | 61.59 |
| half_TT | 2.48 | 0.00 | 13.62 | 0 | 0 | 0 | 53.06 |
| half_FF | 46.56 | 0.00 | 7.56 | 0 | 0 | 0 | 48.40 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 710 | -101.74 | 14.3% |
| func_SS | io_clk | 410 | -77.43 | 18.9% |
| half_SS | core_clk | 710 | 585.54 | met |
| half_SS | core_div2 | 1420 | 608.26 | met |
| half_SS | io_clk | 410 | -77.43 | 18.9% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 1892 | 33722217.5 |
| LVT | 384 | 434193.3 |
| RVT | 3675 | 691752.7 |
| total | | 34848163.5 |
| every cell off the clock network at RVT | | 1262962.8 |

Cell area 823.930 um2, 168 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 1 | 96 |
| 1_2_yosys | 11 | 166 |
| 1_synth | 15 | 676 |
| 2_1_floorplan | 59 | 710 |
| 2_2_floorplan_macro | 38 | 702 |
| 2_3_floorplan_tapcell | 13 | 668 |
| 2_4_floorplan_pdn | 14 | 678 |
| 3_1_place_gp_skip_io | 14 | 680 |
| 3_2_place_iop | 17 | 673 |
| 3_3_place_gp | 36 | 850 |
| 3_4_place_resized | 18 | 708 |
| 3_5_place_dp | 15 | 703 |
| 4_1_cts | 161 | 773 |
| 5_1_grt | 314 | 933 |
| 5_2_route | 703 | 3119 |
| 5_3_fillcell | 16 | 700 |
| 6_1_fill | 13 | 683 |
| 6_1_merge | 3 | 414 |
| 6_report | 33 | 914 |

The stock run took 1,510 s on two cores beside the two full-size stock flows. signoff placed 5,951 cells (fill, decap and taps left out) at 43.9% utilization.

## Setup miss and what the stock flow leaves

core_clk misses at SS by 14.3% of its period and io_clk by 18.9%. The worst core_clk path is the lane's own execute stage (`operand_a[0]` to `alu_out[7]`, 402 of 845 endpoints miss), and the worst io_clk path runs from the input `cmd_valid` through the write enable to the command FIFO's entries (264 endpoints miss). Both misses lie outside the 5 to 10% that the full-size blocks are calibrated to, and this block's periods have not been calibrated (README known issues).

Of the 178 slew pins at SS, 111 lie on the core domain's reset net and 67 on the lane's stage enables (`execute` 43, `operand_load` 24), counted by the driver behind buffers and inverters. They stand in `signoff/pending` with the setup misses, and the tool must add none.

## Against the start without buffer removal

| figure | acc00a80 (repair without buffer removal) | 69c04e10 (every move) |
|---|---|---|
| setup WNS at func_SS, core_clk | -99.08 ps (14.0%) | -101.74 ps (14.3%) |
| setup WNS at half_SS, io_clk | -80.96 ps (19.7%) | -77.43 ps (18.9%) |
| setup TNS at func_SS | -21,598.62 ps | -19,620.06 ps |
| slew pins over 320 ps at SS | 160 | 178 |
| hold buffers | 169 | 168 |
| cell area | 827.66 um2 | 823.93 um2 |
| leakage at TT, tool's figure | 35.81 uW | 34.85 uW |

The floorplan stage's setup repair gives the same result in both runs (its final line reads -92.863 ps and 1,888 resized cells in each), because its unbuffer move removed nothing there. The repair after the tree removed 3 buffers and the repair after global route 30, and the routed start has 3.7 um2 less cell area and 0.96 uW less leakage by the tool's figure. The synthesized netlist is the same as that of acc00a80. These are the figures that stock run e05ec5b9 of 18878d3 gave before the flow's hold-repair wrapper (`start_acc00a80.md`, "Stock runs of the change"): the wrapper touched no adder here.

## Whole signoff run

`signoff run signoff/vecunit_reduced.toml -j 2 --record` took about 13 minutes beside the two full-size stock flows and CI, and wrote the start's figures to `runs/signoff.csv`. Twenty-four checks pass, drc, lvs, equiv, gatesim, bench, coverage, mutants and crossings among them. Three are open, each on a row of `signoff/pending`: slack (the setup misses above), electrical (the 178 slew pins at SS) and frozen (the start is its own start). The mutants check leaves the survivors 27, 30 and 31 of the earlier start.

    OPEN  slack        46 of 48 items passed
            fail setup/func/SS: -0.10174 ns (at least 0), u_vecunit.g_lane[0].u_lane.operand_a[0]$_DFFE_PP_/Q to u_vecunit.g_lane[0].u_lane.alu_out[7]$_SDFFCE_PN0P_/D; 402 of 845 endpoints miss, by 19.62 ns in all
            fail setup/half/SS: -0.077431 ns (at least 0), cmd_valid to u_vecunit.u_cmd_fifo.entries[0][54]$_DFFE_PP_/D; 264 of 845 endpoints miss, by 15.42 ns in all
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 178 pins over; worst _8212_/B 0.4278 ns (at most 0.32), _8200_/B 0.4278 ns (at most 0.32)
