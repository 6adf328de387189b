# Vector unit: start record

The vector unit at core_clk 1320 ps and io_clk 530 ps, routed by the stock flow from the RTL of 18878d3 and the flow of 2f7797f (stock run key 9aa617fa47f65693, calibration record, run 10), and recorded by `scripts/full_block.py vecunit --only stock start` (start stage key fe0d9dfb): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty included. The start of the same RTL at the earlier periods is recorded in `start_bffe7bf8.md`, and that of the RTL before 53c8302, on which every eight-lane result up to 51b70e2 was made, in `start_96194104.md`. On a new machine with an empty build folder, flow/stock.sh rebuilt the start under the same key (9aa617fa, six cores beside the nine-lane stock flow and CI, route 4,404 s at 15.9 GB), and `scripts/full_block.py vecunit --only stock start` recorded it again (start stage key 9e3b6c5f, 488 s): every table of this record came out the same to the last digit. The stage times below are those of the first run.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_9aa617fa_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -123.90 | -23794.95 | 19.42 | 0 | 1550 | 0 | 115.22 |
| func_TT | 58.11 | 0.00 | 14.27 | 0 | 361 | 0 | 103.01 |
| func_FF | 111.56 | 0.00 | 5.45 | 0 | 72 | 1 | 96.46 |
| half_SS | -37.64 | -2855.64 | 19.42 | 0 | 1550 | 0 | 115.22 |
| half_TT | 58.11 | 0.00 | 14.27 | 0 | 361 | 0 | 103.01 |
| half_FF | 111.56 | 0.00 | 5.45 | 0 | 72 | 1 | 96.46 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1320 | -123.90 | 9.4% |
| func_SS | io_clk | 530 | -37.64 | 7.1% |
| half_SS | core_clk | 1320 | 1193.22 | met |
| half_SS | core_div2 | 2640 | 1196.10 | met |
| half_SS | io_clk | 530 | -37.64 | 7.1% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 7087 | 99139952.1 |
| LVT | 4180 | 5650694.6 |
| RVT | 44851 | 5833078.5 |
| total | | 110623725.2 |
| every cell off the clock network at RVT | | 8522095.7 |

Cell area 6243.739 um2, 777 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 1 | 95 |
| 1_2_yosys | 145 | 411 |
| 1_synth | 15 | 796 |
| 2_1_floorplan | 341 | 936 |
| 2_2_floorplan_macro | 147 | 891 |
| 2_3_floorplan_tapcell | 14 | 715 |
| 2_4_floorplan_pdn | 14 | 779 |
| 3_1_place_gp_skip_io | 40 | 824 |
| 3_2_place_iop | 13 | 749 |
| 3_3_place_gp | 207 | 1505 |
| 3_4_place_resized | 49 | 1010 |
| 3_5_place_dp | 50 | 981 |
| 4_1_cts | 915 | 1650 |
| 5_1_grt | 3099 | 2186 |
| 5_2_route | 3645 | 15270 |
| 5_3_fillcell | 18 | 905 |
| 6_1_fill | 14 | 811 |
| 6_1_merge | 13 | 643 |
| 6_report | 161 | 2156 |


The global-route stage was paused for 24 minutes (calibration record, run 10), so its 3,099 s include the pause. signoff placed 56,118 cells (fill, decap and taps left out) at 64.4% utilization. The synthesized netlist has 54,070 cells by signoff's count and is byte-identical to that of bffe7bf8.

## Setup miss and what the stock flow leaves

core_clk misses at SS by 9.4% of its period and io_clk by 7.1%, both inside the designed 5 to 10%. signoff names the worst paths: core_clk from `u_sequencer.execute` to `g_lane[7].u_lane.alu_out[12]` (753 of 3,358 endpoints miss) and io_clk from `u_rsp_fifo.read_binary[0]` to the port register `u_port.rsp_data[7]` (201 endpoints miss). The stock hold repairs inserted 777 buffers, 583 after the clock tree and 194 after global route.

| figure | bffe7bf8 (1305 ps, 435 ps) | 9aa617fa (1320 ps, 530 ps) |
|---|---|---|
| setup WNS at func_SS, core_clk | -116.63 ps (8.9%) | -123.90 ps (9.4%) |
| setup WNS at half_SS, io_clk | -72.98 ps (16.8%) | -37.64 ps (7.1%) |
| slew pins over 320 ps at SS, TT, FF | 1,678, 159, 9 | 1,550, 361, 72 |
| capacitance pins over the limit | 0 | 1 at FF |
| register clock pins over 60 ps at TT | 10 | 5 (up to 100.0 ps) |
| cell area | 6,476.6 um2 | 6,243.7 um2 |
| hold buffers | 3,261 | 777 |
| leakage at TT, tool's figure | 124.33 uW | 110.62 uW |

The slew pins at SS lie mostly on the sequencer's stage enables (`operand_load` 563, `execute` 372) and on the core domain's reset net (85), counted by the driver behind buffers and inverters. The capacitance pin is `_077485_/Y`, an INVx1 on the `execute` enable (47.38 fF at FF against 46.08 fF). All stand in `signoff/pending` with the designed setup miss, and the tool must add none.

## Whole signoff run

`signoff run signoff/vecunit.toml -j 4 --record` took 1,043 s beside the nine-lane block's replay stage and wrote the start's figures to `runs/signoff.csv`. drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, grid, ir and routing pass, 23 checks in all, and the bench passes at the new periods. slack and clocks were open on the rows of the earlier start, and electrical failed on the capacitance pin at FF, which had no row. The rows were written again from the run, and `signoff run signoff/vecunit.toml --only slack,electrical,clocks` then left all three open on them. frozen is open as well, because the start is its own start.
