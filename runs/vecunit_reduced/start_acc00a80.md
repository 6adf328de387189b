# Reduced vector unit: start record

The reduced vector unit (one lane, 16-bit elements, two SRAMs) at core_clk 710 ps and io_clk 410 ps, as CI builds it from the RTL of 18878d3 and the flow of 2f7797f (stock run key acc00a80d10f8100), recorded by `scripts/full_block.py vecunit_reduced --only stock start` (start stage key 5847554a): signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty included. The start of the RTL before 53c8302 is recorded in `start_c1fa1a97.md`.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_acc00a80_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -99.08 | -21598.62 | 24.07 | 0 | 160 | 0 | 61.52 |
| func_TT | 0.09 | 0.00 | 15.39 | 0 | 0 | 0 | 53.09 |
| func_FF | 42.95 | 0.00 | 8.22 | 0 | 0 | 0 | 48.41 |
| half_SS | -80.96 | -17308.20 | 24.07 | 0 | 160 | 0 | 61.52 |
| half_TT | 0.09 | 0.00 | 15.39 | 0 | 0 | 0 | 53.09 |
| half_FF | 42.95 | 0.00 | 8.22 | 0 | 0 | 0 | 48.41 |

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 710 | -99.08 | 14.0% |
| func_SS | io_clk | 410 | -80.96 | 19.7% |
| half_SS | core_clk | 710 | 585.55 | met |
| half_SS | core_div2 | 1420 | 610.92 | met |
| half_SS | io_clk | 410 | -80.96 | 19.7% |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 1925 | 34684753.4 |
| LVT | 386 | 436610.0 |
| RVT | 3666 | 690433.7 |
| total | | 35811797.0 |
| every cell off the clock network at RVT | | 1271631.4 |

Cell area 827.663 um2, 169 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 2 | 95 |
| 1_2_yosys | 10 | 166 |
| 1_synth | 12 | 676 |
| 2_1_floorplan | 56 | 711 |
| 2_2_floorplan_macro | 36 | 703 |
| 2_3_floorplan_tapcell | 13 | 668 |
| 2_4_floorplan_pdn | 14 | 678 |
| 3_1_place_gp_skip_io | 13 | 679 |
| 3_2_place_iop | 12 | 673 |
| 3_3_place_gp | 30 | 850 |
| 3_4_place_resized | 17 | 709 |
| 3_5_place_dp | 16 | 703 |
| 4_1_cts | 128 | 773 |
| 5_1_grt | 242 | 933 |
| 5_2_route | 514 | 3420 |
| 5_3_fillcell | 13 | 700 |
| 6_1_fill | 11 | 683 |
| 6_1_merge | 4 | 414 |
| 6_report | 26 | 911 |

signoff placed 5,977 cells (fill, decap and taps left out) at 44.0% utilization.

## Whole signoff run

`signoff run signoff/vecunit_reduced.toml -j 3 --record` on da92fa4c took about 8 minutes beside two full-size stock flows and wrote the start's figures to `runs/signoff.csv`. Twenty-four checks pass, drc, lvs, equiv, gatesim, bench, coverage, mutants and crossings among them. Three are open, each on a row of `signoff/pending`: slack (the setup misses below), electrical (the 160 slew pins at SS) and frozen (the start is its own start).

    OPEN  slack        46 of 48 items passed
            fail setup/func/SS: -0.099085 ns (at least 0), u_vecunit.g_lane[0].u_lane.operand_a[0]$_DFFE_PP_/Q to u_vecunit.g_lane[0].u_lane.alu_out[7]$_SDFFCE_PN0P_/D; 402 of 845 endpoints miss, by 21.6 ns in all
            fail setup/half/SS: -0.080959 ns (at least 0), cmd_valid to u_vecunit.u_cmd_fifo.entries[1][29]$_DFFE_PP_/D; 264 of 845 endpoints miss, by 17.31 ns in all
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 160 pins over; worst _8212_/B 0.4256 ns (at most 0.32), _8200_/B 0.4256 ns (at most 0.32)
    PASS  mutants      2 of 2 items passed
            note: survivor 27 (all): rtl/vecunit/vecunit_sequencer.sv:178: u_vecunit.g_lane[0].u_lane.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_vecunit.u_sequencer.stage5_valid
            note: survivor 30 (all): rtl/vecunit/vecunit_sequencer.sv:75: 'lane[3:1] == 3'(p)' stuck at 1, in the logic of u_vecunit.u_sequencer.pair_select
            note: survivor 31 (all): rtl/vecunit/vecunit_sequencer.sv:263: the value after 'end else if (state == OB_READ || state == OB_WRITE) begin' stuck at 1, in the logic of u_vecunit.u_sequencer.ob_write

Survivor 27 leaves the element pipeline's valid bits uncleared by the reset. The SRAM enables stay closed while the core domain is in reset, and a stage still valid after it writes back an element of the interrupted command, which the specification already leaves undefined, so the bench cannot tell it apart. Survivors 30 and 31 lie in the operand buffer's port decode, which this change did not touch, and were not traced further.

The crossings check needed one change of its configuration: only the command FIFO's read pointer still shares its binary and Gray top bit in one flop, so the names of the three other pointers' binary top bits left the synchronizer entry.

## Against the start of the earlier RTL

| figure | c1fa1a97 (RTL before 53c8302) | acc00a80 (2f7797f) |
|---|---|---|
| setup WNS at func_SS, core_clk | -56.38 ps (7.9%) | -99.08 ps (14.0%) |
| setup WNS at half_SS, io_clk | -55.37 ps (13.5%) | -80.96 ps (19.7%) |
| slew pins over 320 ps at SS | 47 | 160 |
| hold buffers | 156 | 169 |
| cell area | 802.56 um2 | 827.66 um2 |
| leakage at TT, tool's figure | 32.48 uW | 35.81 uW |

The worst core_clk path is the lane's own execute stage (`operand_a[0]` to `alu_out[7]`), which the change does not touch, and the worst io_clk path runs from the input `cmd_valid` through the write enable to the command FIFO's entries, as before. The write enable now passes the port register `cmd_ready` and a room check from the edge-cleared pointer copy, and on this run the repair left it 25.6 ps worse. Of the 160 slew pins, 93 lie on the core domain's reset net, which now reaches the clear term of every sequencer flop and the SRAM enable gates, and 67 on the lane's stage enables (`execute` and `operand_load`), as in the earlier start. The misses lie outside the 5 to 10% that the full-size blocks are calibrated to, and this block's periods have not been calibrated again (README known issues).

## Stock runs of the change

| key | sources | result |
|---|---|---|
| 901840dc | 53c8302 | complete; superseded by the command FIFO's edge-cleared write side |
| e05ec5b9 | 18878d3 | complete: setup miss 101.7 ps (core_clk) and 77.4 ps (io_clk) at SS, 178 slew pins; superseded by the flow change below |
| da92fa4c | 3106769 (`SKIP_BUFFER_REMOVAL`, first set against the eight-lane block's ODB-1200) | complete; the figures above were first measured on it |
| bbd8dbab | 8abb828 (hold repair after global route with the adders and their CON nets kept) | complete, the same DEF and netlist as da92fa4c; superseded when the adders themselves were freed again |
| acc00a80 | 2f7797f (hold repair after global route with the adders' CON nets kept) | this start, with the stages before global route taken from da92fa4c, whose inputs to them are the same; its `6_final.def` and `6_final.v` are byte for byte those of da92fa4c, because its hold repair (15 endpoints, 23 buffers) touched no adder |
