# Vector unit with nine lanes: start record of stock run e46fb2fc

The nine-lane vector unit at core_clk 1305 ps and io_clk 450 ps, routed by the stock flow from the RTL of 18878d3 and the flow of 2f7797f (stock run key e46fb2fc4b8cee13), and recorded by `scripts/full_block.py vecunit9 --only stock start` (start stage key 0efcc5fd): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The start of the RTL before 53c8302, on which every nine-lane result up to 51b70e2 was made, is recorded in `start_b1417392.md`. The tool never ran on this start. Its io_clk miss lay outside the range, so io_clk was calibrated again and the start was replaced by that of run 3 of the calibration record (stock run 662bd88b, `start.md`).

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_e46fb2fc_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -105.51 | -15765.19 | 31.96 | 0 | 1191 | 1 | 114.49 |
| func_TT | 22.84 | 0.00 | 17.82 | 0 | 72 | 1 | 104.92 |
| func_FF | 70.65 | 0.00 | 6.89 | 0 | 20 | 1 | 99.53 |
| half_SS | -60.30 | -5074.64 | 31.96 | 0 | 1191 | 1 | 114.49 |
| half_TT | 22.84 | 0.00 | 17.82 | 0 | 72 | 1 | 104.92 |
| half_FF | 70.65 | 0.00 | 6.89 | 0 | 20 | 1 | 99.53 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1305 | -105.51 | 8.1% |
| func_SS | io_clk | 450 | -60.30 | 13.4% |
| half_SS | core_clk | 1305 | 1177.88 | met |
| half_SS | core_div2 | 2610 | 1199.49 | met |
| half_SS | io_clk | 450 | -60.30 | 13.4% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 9456 | 129473120.4 |
| LVT | 4483 | 5998733.0 |
| RVT | 48045 | 6274290.5 |
| total | | 141746143.9 |
| every cell off the clock network at RVT | | 9036401.7 |

Cell area 6878.800 um2, 945 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 1 | 95 |
| 1_2_yosys | 152 | 459 |
| 1_synth | 14 | 810 |
| 2_1_floorplan | 350 | 963 |
| 2_2_floorplan_macro | 129 | 939 |
| 2_3_floorplan_tapcell | 11 | 720 |
| 2_4_floorplan_pdn | 12 | 792 |
| 3_1_place_gp_skip_io | 33 | 838 |
| 3_2_place_iop | 13 | 759 |
| 3_3_place_gp | 205 | 1572 |
| 3_4_place_resized | 46 | 1126 |
| 3_5_place_dp | 42 | 1096 |
| 4_1_cts | 1010 | 1735 |
| 5_1_grt | 1639 | 2380 |
| 5_2_route | 2639 | 17339 |
| 5_3_fillcell | 14 | 930 |
| 6_1_fill | 14 | 826 |
| 6_1_merge | 9 | 667 |
| 6_report | 132 | 2286 |

signoff placed 61,984 cells (fill, decap and taps left out) at 64.5% utilization.

## Setup miss and what changed

core_clk misses at SS by 8.1% of its period, inside the designed 5 to 10%, and io_clk by 13.4%, outside it. io_clk was therefore calibrated again (calibration record, run 3). signoff names the worst paths: core_clk from `u_sequencer.funct[0]` to `g_lane[0].u_rf/wd_in[9]` (580 of 3,697 endpoints miss) and io_clk from the input `cmd_valid` to `u_cmd_fifo.entries[2][11]` (209 endpoints miss), as on the eight-lane block. No output misses. The stock hold repairs inserted 945 buffers, 766 after the clock tree and 179 after global route.

| figure | b1417392 (RTL before 53c8302) | e46fb2fc |
|---|---|---|
| setup WNS at func_SS, core_clk | -89.13 ps (6.8%) | -105.51 ps (8.1%) |
| setup WNS at half_SS, io_clk | -34.86 ps (7.7%) | -60.30 ps (13.4%) |
| slew pins over 320 ps at SS | 2,156 | 1,191 |
| capacitance pins over the limit | 0 | 1 |
| register clock pins over 60 ps at TT | 17 | 3 |
| cell area | 7,020.5 um2 | 6,878.8 um2 |
| hold buffers | 1,571 | 945 |
| leakage at TT, tool's figure | 148.27 uW | 141.75 uW |

The floorplan needed one setting of its own: with the default boundary weight the macro placer left `g_lane[8].u_rf` in the middle of the core, 5.34 um from `g_lane[5].u_rf`, and the grid could not repair the 1.34 um channel between their halos (PDN-0179). With a boundary weight of 200 (add0aff) every SRAM sits at the core's edge.

The stock flow also leaves one capacitance violation, `_088043_/Y` (an inverter of lane 0's `operand_load`, 48.26 fF at SS and 51.11 fF at FF against 46.08 fF), which stands in `signoff/pending` with the 1,191, 72 and 20 slew pins at SS, TT and FF, most of them on the lanes' stage enables (`execute` 692, `operand_load` 104), and 3 register clock pins at up to 68.9 ps against 60 ps at TT.

## Whole signoff run

`signoff run signoff/vecunit9.toml -j 4 --record` took about 15 minutes beside the eight-lane block's run and wrote the start's figures to `runs/signoff.csv`. The crossings configuration names the merged top bit of the command FIFO's read pointer as `_120528_`, because this netlist leaves that flop without a register name. drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, grid, ir and routing pass, 23 checks in all. The run failed slack and electrical on the old start's rows (an output miss that no longer occurs, and no row for the capacitance pin); the rows were written again from it, and `signoff run signoff/vecunit9.toml --only slack,electrical,clocks` then left slack, electrical and clocks open on them.

## Stock runs of the change

| key | sources | result |
|---|---|---|
| 3bb70a85 | 53c8302 | stopped for the command FIFO's edge-cleared write side |
| da37c7b3 | 18878d3 | stopped in the floorplan's grid step (PDN-0179) |
| 443745ca | add0aff (boundary weight 200) | stopped for the flow change of 3106769 |
| 02236c0e | 3106769 (`SKIP_BUFFER_REMOVAL`) | stopped in the hold repair after global route: ODB-1200 on `_117991_/SN` |
| 8f394877 | 8abb828 | stopped for the change of 2f7797f before its hold repair |
| e46fb2fc | 2f7797f | this start; its stages before global route were taken from 02236c0e, whose inputs to them are the same |
