# Vector unit with nine lanes: start record

The nine-lane vector unit at core_clk 1305 ps and io_clk 490 ps, routed by the stock flow from the RTL of 18878d3 and the flow of efc3d6b (stock run key e24012aa2f7ffe2b), and recorded by `scripts/full_block.py vecunit9 --only stock start` (start stage key 07797c0c, 362 s): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The stock repair ran with every move on. The start of the same RTL and periods whose stock repair ran without buffer removal is recorded in `start_9d48a7af.md` (its figures equal those of 662bd88b), the start at io_clk 450 ps in `start_e46fb2fc.md`, and that of the RTL before 53c8302, on which every nine-lane result up to 51b70e2 was made, in `start_b1417392.md`.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -124.43 | -21404.25 | 9.39 | 0 | 1842 | 1 | 111.38 |
| func_TT | 38.15 | 0.00 | 5.07 | 0 | 260 | 1 | 99.72 |
| func_FF | 86.04 | 0.00 | 2.63 | 0 | 30 | 1 | 93.55 |
| half_SS | -48.75 | -7334.73 | 9.39 | 0 | 1842 | 1 | 111.38 |
| half_TT | 38.15 | 0.00 | 5.07 | 0 | 260 | 1 | 99.72 |
| half_FF | 86.04 | 0.00 | 2.63 | 0 | 30 | 1 | 93.55 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1305 | -124.43 | 9.5% |
| func_SS | io_clk | 490 | -48.75 | 9.9% |
| half_SS | core_clk | 1305 | 1175.19 | met |
| half_SS | core_div2 | 2610 | 1180.57 | met |
| half_SS | io_clk | 490 | -48.75 | 9.9% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 9219 | 125821072.5 |
| LVT | 4816 | 6393737.0 |
| RVT | 48191 | 6297936.8 |
| total | | 138512746.2 |
| every cell off the clock network at RVT | | 9175350.7 |

Cell area 6898.090 um2, 758 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 1 | 95 |
| 1_2_yosys | 148 | 466 |
| 1_synth | 15 | 810 |
| 2_1_floorplan | 352 | 963 |
| 2_2_floorplan_macro | 166 | 942 |
| 2_3_floorplan_tapcell | 16 | 720 |
| 2_4_floorplan_pdn | 17 | 790 |
| 3_1_place_gp_skip_io | 37 | 837 |
| 3_2_place_iop | 13 | 758 |
| 3_3_place_gp | 201 | 1487 |
| 3_4_place_resized | 41 | 1045 |
| 3_5_place_dp | 41 | 1014 |
| 4_1_cts | 1109 | 1665 |
| 5_1_grt | 2045 | 2388 |
| 5_2_route | 2734 | 17034 |
| 5_3_fillcell | 14 | 930 |
| 6_1_fill | 12 | 825 |
| 6_1_merge | 7 | 669 |
| 6_report | 130 | 2322 |

The stock run took 7,115 s on six cores beside the eight-lane and reduced stock flows and CI, 4,796 s of it in routing at 16.6 GB. signoff placed 62,226 cells (fill, decap and taps left out) at 64.5% utilization. The synthesized netlist is byte-identical to that of 9d48a7af, so the crossings configuration's `_120528_` still names the merged top bit of the command FIFO's read pointer.

## Setup miss and what the stock flow leaves

core_clk misses at SS by 9.5% of its period and io_clk by 9.9%, both inside the designed 5 to 10%, so the periods of calibration run 3 stand. io_clk lies 0.1 point inside the aim's edge. signoff names the worst paths: core_clk from `u_sequencer.funct[1]` to `g_lane[7].u_lane.accumulator[4]` (736 of 3,697 endpoints miss) and io_clk from the input `cmd_valid` to `u_cmd_fifo.entries[0][19]` (327 endpoints miss). The stock hold repairs inserted 600 buffers after the clock tree and 160 after global route, and the start holds 758 hold buffers.

| figure | 9d48a7af (repair without buffer removal) | e24012aa (every move) |
|---|---|---|
| setup WNS at func_SS, core_clk | -77.63 ps (5.9%) | -124.43 ps (9.5%) |
| setup TNS at func_SS | -9,265.75 ps | -21,404.25 ps |
| setup WNS at half_SS, io_clk | -28.11 ps (5.7%) | -48.75 ps (9.9%) |
| setup TNS at half_SS | -1,643.25 ps | -7,334.73 ps |
| slew pins over 320 ps at SS, TT, FF | 1,872, 287, 53 | 1,842, 260, 30 |
| capacitance pins over the limit | 1 | 1 |
| register clock pins over 60 ps at TT | 1 (160.3 ps) | 1 (159.5 ps) |
| cell area | 6,905.2 um2 | 6,898.1 um2 |
| hold buffers | 755 | 758 |
| leakage at TT, tool's figure | 142.53 uW | 138.51 uW |

The floorplan stage's setup repair ends on the same line in both runs (-127.823 ps, 7,853 cells resized), because its unbuffer move removed nothing there. The repair after the tree removed 26 buffers and ended at the same -49.36 ps, and the repair after global route removed 53 and ended at -100.71 ps against -101.69 ps without the move. The routed result then missed by 46.8 ps more on core_clk and 20.6 ps more on io_clk, and 311 more func endpoints miss. The repair's estimate at global route did not foretell that, as on the eight-lane block, where the routed WNS moved by under 2 ps.

The slew pins at SS lie mostly on the sequencer's stage enables (`execute` 539, `operand_load` 453, `use_scalar` 201) and on the core domain's reset net (181), counted by the driver behind buffers and inverters. The one capacitance pin is `_087714_/Y`, an OR3x1 with 17 loads (48.21 fF at SS, 48.91 fF at TT and 49.95 fF at FF against 46.08 fF), and the one clock pin is that of `g_lane[7].u_lane.accumulator[5]` (159.5 ps at TT). All stand in `signoff/pending`, and the tool must add none.

## Whole signoff run

`signoff run signoff/vecunit9.toml -j 3 --record` took about 24 minutes beside the two every-edit stages, and wrote the start's figures to `runs/signoff.csv`. drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power, grid, ir and routing pass, 23 checks in all. slack, electrical (the slew pins and the capacitance pin) and clocks are open on the rows of `signoff/pending`, which were written from the start stage's checks before the run, and frozen is open because the start is its own start.

    OPEN  slack        46 of 48 items passed
            fail setup/func/SS: -0.12443 ns (at least 0), u_vecunit.u_sequencer.funct[1]$_SDFFE_PN0P_/Q to u_vecunit.g_lane[7].u_lane.accumulator[4]$_SDFFE_PN0P_/D; 736 of 3697 endpoints miss, by 21.4 ns in all
            fail setup/half/SS: -0.048751 ns (at least 0), cmd_valid to u_vecunit.u_cmd_fifo.entries[0][19]$_DFFE_PP_/D; 327 of 3697 endpoints miss, by 7.335 ns in all
