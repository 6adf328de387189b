# Vector unit with nine lanes: start record

The nine-lane vector unit at core_clk 1305 ps and io_clk 490 ps, routed by the stock flow from the RTL of 18878d3 and the flow of 2f7797f (stock run key 9d48a7af58be3542), and recorded by `scripts/full_block.py vecunit9 --only stock start` (start stage key 5edd0fa6): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The run's inputs differ from those of stock run 662bd88b (calibration record, run 3) only in the first line of `flow/vecunit9/inputs`, a comment, and every table below, made again from 9d48a7af, equals that of 662bd88b to the last digit; the stage times below are 9d48a7af's, run on six cores beside the eight-lane stock flow and CI. The start of the same RTL at io_clk 450 ps is recorded in `start_e46fb2fc.md`, and that of the RTL before 53c8302, on which every nine-lane result up to 51b70e2 was made, in `start_b1417392.md`.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_9d48a7af_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -77.63 | -9265.75 | 8.95 | 0 | 1872 | 1 | 111.21 |
| func_TT | 49.50 | 0.00 | 4.68 | 0 | 287 | 1 | 99.34 |
| func_FF | 91.85 | 0.00 | 2.28 | 0 | 53 | 1 | 93.01 |
| half_SS | -28.11 | -1643.25 | 8.95 | 0 | 1872 | 1 | 111.21 |
| half_TT | 49.50 | 0.00 | 4.68 | 0 | 287 | 1 | 99.34 |
| half_FF | 91.85 | 0.00 | 2.28 | 0 | 53 | 1 | 93.01 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1305 | -77.63 | 5.9% |
| func_SS | io_clk | 490 | -28.11 | 5.7% |
| half_SS | core_clk | 1305 | 1175.26 | met |
| half_SS | core_div2 | 2610 | 1227.37 | met |
| half_SS | io_clk | 490 | -28.11 | 5.7% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 9484 | 129894083.1 |
| LVT | 4801 | 6362912.9 |
| RVT | 48014 | 6276650.1 |
| total | | 142533646.1 |
| every cell off the clock network at RVT | | 9192413.0 |

Cell area 6905.248 um2, 755 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 2 | 95 |
| 1_2_yosys | 193 | 465 |
| 1_synth | 21 | 810 |
| 2_1_floorplan | 363 | 963 |
| 2_2_floorplan_macro | 191 | 944 |
| 2_3_floorplan_tapcell | 18 | 720 |
| 2_4_floorplan_pdn | 20 | 790 |
| 3_1_place_gp_skip_io | 50 | 838 |
| 3_2_place_iop | 16 | 757 |
| 3_3_place_gp | 232 | 1487 |
| 3_4_place_resized | 53 | 1045 |
| 3_5_place_dp | 55 | 1014 |
| 4_1_cts | 1078 | 1665 |
| 5_1_grt | 1707 | 2393 |
| 5_2_route | 3343 | 17352 |
| 5_3_fillcell | 21 | 930 |
| 6_1_fill | 16 | 826 |
| 6_1_merge | 13 | 669 |
| 6_report | 169 | 2338 |


signoff placed 62,299 cells (fill, decap and taps left out) at 64.5% utilization.

## Setup miss and what the stock flow leaves

core_clk misses at SS by 5.9% of its period and io_clk by 5.7%, both inside the designed 5 to 10%. signoff names the worst paths: core_clk from `u_sequencer.funct[1]` to `g_lane[2].u_lane.accumulator[10]` (425 of 3,697 endpoints miss) and io_clk from the input `cmd_valid` to `u_cmd_fifo.entries[0][19]` (107 endpoints miss). No output misses. The stock hold repairs inserted 755 buffers, 599 after the clock tree and 156 after global route.

| figure | e46fb2fc (io_clk 450 ps) | 662bd88b and 9d48a7af (io_clk 490 ps) |
|---|---|---|
| setup WNS at func_SS, core_clk | -105.51 ps (8.1%) | -77.63 ps (5.9%) |
| setup WNS at half_SS, io_clk | -60.30 ps (13.4%) | -28.11 ps (5.7%) |
| slew pins over 320 ps at SS, TT, FF | 1,191, 72, 20 | 1,872, 287, 53 |
| capacitance pins over the limit | 1 | 1 |
| register clock pins over 60 ps at TT | 3 (up to 68.9 ps) | 1 (160.3 ps) |
| cell area | 6,878.8 um2 | 6,905.2 um2 |
| hold buffers | 945 | 755 |
| leakage at TT, tool's figure | 141.75 uW | 142.53 uW |

The slew pins at SS lie mostly on the sequencer's stage enables (`execute` 551, `operand_load` 439, `use_scalar` 201) and on the core domain's reset net (196), counted by the driver behind buffers and inverters. The one capacitance pin is `_087714_/Y`, an OR3x1 with 17 loads (49.67 fF at SS and 51.41 fF at FF against 46.08 fF), and the one clock pin is that of `g_lane[7].u_lane.accumulator[5]`, placed 21 um across and 26 um up from its leaf buffer `clkbuf_leaf_118_u_vecunit.core_clock`, so its wire gives it 160.3 ps at TT. All stand in `signoff/pending`, and the tool must add none.

## Whole signoff run

On stock run 662bd88b, `signoff run signoff/vecunit9.toml -j 4 --record` took 1,207 s beside the tool's swaps-only run on that start and two stock flows, and wrote the start's figures to `runs/signoff.csv`. drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, grid, ir and routing pass, 23 checks in all. The crossings configuration still names the merged top bit of the command FIFO's read pointer `_120528_`, since the synthesized netlist is the same as that of e46fb2fc. The run left slack, electrical and clocks open on the rows of the earlier start, whose figures no longer held. The rows were written again from it, and `signoff run signoff/vecunit9.toml --only slack,electrical,clocks` then left all three open on them. frozen is open as well, because the start is its own start.

On stock run 9d48a7af, `signoff run signoff/vecunit9.toml -j 4 --record` took 1,639 s beside the eight-lane every-edit stage and the nine-lane start stage, and gave the same verdicts: 23 checks pass, slack, electrical and clocks are open on the rows above and frozen is open. The 14 figures it wrote to `runs/signoff.csv` equal those of 662bd88b, so the file did not change.
