# Vector unit: start record of stock run bffe7bf8

The vector unit at core_clk 1305 ps and io_clk 435 ps, routed by the stock flow from the RTL of 18878d3 and the flow of 2f7797f (stock run key bffe7bf8f9845fd0), and recorded by `scripts/full_block.py vecunit --only stock start` (start stage key fd3c6816): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty included. The start of the RTL before 53c8302, on which every eight-lane result up to 51b70e2 was made, is recorded in `start_96194104.md`. The tool never ran on this start. Its io_clk miss lay outside the range, so the periods were calibrated again (calibration record, runs 9 and 10).

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_bffe7bf8_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -116.63 | -25336.23 | 6.83 | 0 | 1678 | 0 | 206.51 |
| func_TT | 9.63 | 0.00 | 10.08 | 0 | 159 | 0 | 195.09 |
| func_FF | 51.47 | 0.00 | 8.97 | 0 | 9 | 0 | 189.03 |
| half_SS | -72.98 | -15421.28 | 6.83 | 0 | 1678 | 0 | 206.51 |
| half_TT | 9.63 | 0.00 | 10.08 | 0 | 159 | 0 | 195.09 |
| half_FF | 51.47 | 0.00 | 8.97 | 0 | 9 | 0 | 189.03 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1305 | -116.63 | 8.9% |
| func_SS | io_clk | 435 | -72.98 | 16.8% |
| half_SS | core_clk | 1305 | 1178.71 | met |
| half_SS | core_div2 | 2610 | 1188.37 | met |
| half_SS | io_clk | 435 | -72.98 | 16.8% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 7743 | 112025533.6 |
| LVT | 4660 | 6246209.2 |
| RVT | 46623 | 6053463.4 |
| total | | 124325206.3 |
| every cell off the clock network at RVT | | 8912967.1 |

Cell area 6476.582 um2, 3261 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 2 | 95 |
| 1_2_yosys | 135 | 398 |
| 1_synth | 14 | 797 |
| 2_1_floorplan | 316 | 937 |
| 2_2_floorplan_macro | 124 | 892 |
| 2_3_floorplan_tapcell | 14 | 714 |
| 2_4_floorplan_pdn | 15 | 778 |
| 3_1_place_gp_skip_io | 31 | 824 |
| 3_2_place_iop | 12 | 749 |
| 3_3_place_gp | 183 | 1509 |
| 3_4_place_resized | 44 | 1011 |
| 3_5_place_dp | 45 | 982 |
| 4_1_cts | 879 | 1656 |
| 5_1_grt | 1543 | 2198 |
| 5_2_route | 2775 | 19587 |
| 5_3_fillcell | 14 | 910 |
| 6_1_fill | 13 | 815 |
| 6_1_merge | 7 | 651 |
| 6_report | 129 | 2182 |

signoff placed 59,026 cells (fill, decap and taps left out) at 65.7% utilization.

## Setup miss and what changed

core_clk misses at SS by 8.9% of its period, inside the designed 5 to 10%, and io_clk by 16.8%, outside it. The periods were therefore calibrated again (calibration record, run 9). signoff names the worst paths: core_clk from `u_sequencer.writeback` to `g_lane[4].u_rf/wd_in[15]` (559 of 3,358 endpoints miss), through the register file's write data, and io_clk from the input `cmd_valid` to `u_cmd_fifo.entries[1][44]` (271 endpoints miss), whose write enable now passes the port register `cmd_ready` and a room check from the edge-cleared pointer copy. No output misses.

| figure | 96194104 (RTL before 53c8302) | bffe7bf8 |
|---|---|---|
| setup WNS at func_SS, core_clk | -99.65 ps (7.6%) | -116.63 ps (8.9%) |
| setup WNS at half_SS, io_clk | -32.12 ps (7.4%) | -72.98 ps (16.8%) |
| slew pins over 320 ps at SS, TT, FF | 1,295, 276, 13 | 1,678, 159, 9 |
| register clock pins over 60 ps at TT | 2 | 10 |
| cell area | 6,198.8 um2 | 6,476.6 um2 |
| hold buffers | 661 | 3,261 |
| leakage at TT, tool's figure | 146.79 uW | 124.33 uW |

The stock hold repairs inserted 3,261 buffers, 2,185 after the clock tree and 1,076 after global route, against 661 on the earlier start. The first hold repair after global route found 250 endpoints, the worst at `g_lane[6].u_rf/wd_in[31]` (-46.5 ps), so most of them guard the SRAMs' write data, but where the buffers sit was not traced further. The slew pins lie mostly on the lanes' stage enables (`execute` 416, `operand_load` 150) and on the core domain's reset net (236), which now reaches the clear term of every sequencer flop and the SRAM enable gates.

## Whole signoff run

`signoff run signoff/vecunit.toml -j 4 --record` took about 15 minutes beside the nine-lane block's run and wrote the start's figures to `runs/signoff.csv`. drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, grid, ir and routing pass. slack, electrical and clocks are open on their rows of `signoff/pending`, and so is frozen (the start is its own start). The run reported the old start's rows that no longer held (an output miss, the slew and clock pin counts), and the rows were written again from it. `signoff run signoff/vecunit.toml --only slack,electrical,clocks` then left all three open on them.

    OPEN  slack        46 of 49 items passed
            fail setup/func/SS: -0.11663 ns (at least 0), u_sequencer.writeback$_SDFF_PN0_/Q to g_lane[4].u_rf/wd_in[15]; 559 of 3358 endpoints miss, by 25.34 ns in all
            fail setup/half/SS: -0.072984 ns (at least 0), cmd_valid to u_cmd_fifo.entries[1][44]$_DFFE_PP_/D; 271 of 3358 endpoints miss, by 15.42 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1678 pins over; worst place8813/A 0.6782 ns (at most 0.32), _077681_/A2 0.6768 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 104.53 ps (at most 60), u_rsp_fifo.entries[2][2]$_DFFE_PP_/CLK; 10 of 2733 pins over

## Stock runs of the change

| key | sources | result |
|---|---|---|
| d5336729 | 53c8302 | stopped in the clock tree stage for the command FIFO's edge-cleared write side |
| e2e0028d | 18878d3 | stopped in the hold repair after global route: ODB-1200 on `_107111_/SN` |
| 559c02ab | 3106769 (`SKIP_BUFFER_REMOVAL`) | the same stop on the same pin |
| 1cffda34 | 8abb828 (hold repair with the adders and their CON nets dont_touch) | stopped at the first hold endpoint: RSZ-3009, no loads left on a net whose loads are all adders |
| bffe7bf8 | 2f7797f (hold repair with the adders' CON nets dont_touch) | this start; its stages before global route were taken from 559c02ab, whose inputs to them are the same |
