# Vector unit: start record of stock run 96194104

This start was built from the vector unit's RTL before 53c8302, whose SRAM pins and output pins could follow an asynchronous clear between clock edges. It is the start of every eight-lane result up to 51b70e2, and its figures stay as they were measured on it. The start of the current RTL is in `start.md`.

The vector unit at core_clk 1305 ps and io_clk 435 ps, routed by the stock flow (stock run key 961941045b845eaf, frozen in 7b06447, clock calibration record, run 8) and recorded by `scripts/start_record.sh vecunit`: signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. It was the start of every full-size result from 7b06447 to 51b70e2. The tool was developed on an earlier start of the same RTL (stock run 490c10e8, at 58.0% utilization with core_clk 1300 ps and io_clk 410 ps), whose record is kept as the first start's record.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_96194104_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -99.65 | -18,978.05 | 3.77 | 0 | 1,295 | 0 | 105.16 |
| func_TT | 42.19 | 0.00 | 5.31 | 0 | 276 | 0 | 94.63 |
| func_FF | 79.66 | 0.00 | 5.58 | 0 | 13 | 0 | 88.82 |
| half_SS | -32.12 | -4,028.22 | 3.77 | 0 | 1,295 | 0 | 105.16 |
| half_TT | 42.19 | 0.00 | 5.31 | 0 | 276 | 0 | 94.63 |
| half_FF | 79.66 | 0.00 | 5.58 | 0 | 13 | 0 | 88.82 |

Each clock misses setup at SS by 5 to 10% of its own period, ports included:

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1305 | -99.65 | 7.6% |
| func_SS | io_clk | 435 | -32.12 | 7.4% |
| half_SS | core_clk | 1305 | 1,181.20 | met |
| half_SS | core_div2 | 2610 | 1,205.35 | met |
| half_SS | io_clk | 435 | -32.12 | 7.4% |

signoff names the worst paths: core_clk from `u_sequencer.funct[1]` to `g_lane[1].u_lane.combined[8]` (745 of 3,320 endpoints miss at func_SS), io_clk from the input `cmd_valid` to `u_cmd_fifo.entries[0][14]` and, among the outputs, from `u_rsp_fifo.read_binary[0]` to `rsp_data[24]` (-30.1 ps, 33 of 34 output endpoints miss).

| flavor | cells | leakage at TT (uW) |
|---|---|---|
| SLVT | 9,178 | 133.90 |
| LVT | 4,191 | 6.83 |
| RVT | 42,677 | 6.06 |
| total | 56,046 | 146.79 |
| every cell off the clock network at RVT | | 9.14 |

Cell area is 6,198.8 um2 in a core of 16,206.5 um2, so signoff's utilization is 64.9% with 4,253.6 um2 of SRAM. The stock flow inserted 661 hold buffers. The block has 56,046 placed standard cells, 17% over the 48,000 aimed (README known issues). As on the first start, nine tenths of the leakage sits in SLVT cells, and 20% of the tool's figure is 29.4 uW.

## signoff on the start

    OPEN  slack
            fail setup/func/SS: -0.099646 ns (at least 0), u_sequencer.funct[1]$_DFFE_PN0P_/QN to g_lane[1].u_lane.combined[8]$_DFFE_PP_/D; 745 of 3320 endpoints miss, by 18.24 ns in all
            fail output_setup/func/SS: -0.030052 ns (at least 0), u_rsp_fifo.read_binary[0]$_DFFE_PN0P_/QN to rsp_data[24]; 33 of 34 endpoints miss, by 0.7362 ns in all
            fail setup/half/SS: -0.032122 ns (at least 0), cmd_valid to u_cmd_fifo.entries[0][14]$_DFFE_PP_/D; 224 of 3320 endpoints miss, by 3.292 ns in all
    OPEN  electrical
            fail slew/func/SS: 1295 pins over; worst place9368/A 0.5902 ns (at most 0.32)
            fail slew/func/TT: 276 pins over; worst _076815_/B 0.3907 ns (at most 0.32)
            fail slew/func/FF: 13 pins over; worst _077121_/B 0.3247 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 63.713 ps (at most 60), g_lane[7].u_lane.alu_out[6]$_SDFFCE_PN0P_/CLK; 2 of 2694 pins over
    PASS  sdc, placement and the other timing checks

The setup misses are the designed ones. The slew violations and the two clock pins over 60 ps are the stock flow's own and stay in the start; the tool must add none. They stand in signoff/pending.

## Stage times

From the stock run's logs. The route stage was run twice: its first detailed route was stopped by the kernel for lack of memory (clock calibration record, run 7), and the figure below is the second, started from the kept global-route database.

| stage | seconds | peak MB |
|---|---|---|
| 1_2_yosys | 117 | 414 |
| 2_1_floorplan | 305 | 938 |
| 2_2_floorplan_macro | 450 | 889 |
| 3_3_place_gp | 299 | 1,503 |
| 4_1_cts | 990 | 1,672 |
| 5_1_grt | 1,653 | 2,168 |
| 5_2_route | 1,481 | 18,984 |
| 6_report | 107 | 2,132 |
| all stages | 5,600 | |

## Whole signoff run with `--record`

`signoff run signoff/vecunit.toml --record -j 4` on the rebuilt stock run 96194104 (the same key and the same figures as the first build of this start) took 828 s. Twenty-three checks pass, grid and ir among them (drop 0.80%, 5.6 mV), with drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings, power and routing. Four are open, each on a row of `signoff/pending`: slack (the designed miss), electrical (the stock flow's 1,295, 276 and 13 slew pins), clocks (2 register clock pins at 63.7 ps against 60 ps at TT), and frozen (the start is its own start).

    OPEN  frozen       0 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        44 of 48 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       14 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN vecunit-start (not signed off): 23 passed; open: frozen, slack, clocks, electrical

The run's 14 figures are the `vecunit-start` rows of `runs/signoff.csv`. That file was reverted in the checkout by mistake after the run wrote it, and the rows were put back from the same run's `report.json`, with the rounding that signoff writes.
