# Load-store unit: start record

The load-store unit at core_clk 1475 ps and mem_clk 900 ps, routed by the stock flow (stock run key 3c3d59c1574742a5, calibration record, run I) and recorded by `scripts/full_block.py lsu --only stock start` on 0f945af: signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics (start stage key e41347ff). The block has one mode, so it has three scenes. Leakage is standard cells only, at TT, by the tool's Liberty sum. This is the start of every load-store unit result. The sources and settings of the start were frozen in 0f945af, and b6a93c1 changed only the signoff configuration and its pending rows.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -77.95 | -63,927.76 | 13.99 | 0 | 441 | 0 | 103.46 |
| func_TT | 112.19 | 0.00 | 8.73 | 0 | 122 | 0 | 93.37 |
| func_FF | 201.98 | 0.00 | 6.04 | 0 | 0 | 1 | 87.47 |

Each clock misses setup at SS by 5 to 10% of its own period, ports included. Every output meets setup at SS.

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1475 | -77.95 | 5.3% |
| func_SS | mem_clk | 900 | -48.29 | 5.4% |

| flavor | cells | leakage at TT (uW) |
|---|---|---|
| SLVT | 3,408 | 43.31 |
| LVT | 3,076 | 3.70 |
| RVT | 20,056 | 3.58 |
| total | 26,540 | 50.59 |
| every cell off the clock network at RVT | | 5.81 |

Cell area is 3,686.4 um2 in a core of 8,161.7 um2, and signoff's utilization is 67.6%, against the aim of about 65%. The block holds 26,540 placed cells, against the about 25,000 aimed, and the synthesized netlist 23,277 cells. The stock flow inserted 904 hold buffers. SLVT cells are 13% of the cells and 86% of the leakage, and 20% of the tool's figure is 10.1 uW. signoff's instance table reads 56.72 uW for the same start (judgement of the swaps-only run), higher than the tool's sum, where on the vector unit it reads lower (known issue "leakage measure" in the README).

The stock run took 2.2 hours on four threads beside two other load-store unit runs and the nine-lane vector unit's stock flow. Its longest steps were the clock tree stage with its repair (3,553 s), global route (2,550 s) and detailed route (1,682 s at 8.5 GB).

## signoff on the start

`signoff run signoff/lsu.toml --record -j 3` on b6a93c1 took about 15 minutes at a load average of 15 to 23 beside two tool runs, and ended `SIGNOFF OPEN lsu-start`. Twenty-four checks pass, among them drc (36 of the die's 100 windows, with 11,971 markers in 16 rules that stock blocks break too not judged), lvs, equiv, gatesim (24 of 24), bench (16 of 16 items), coverage (324 of 324 lines, 174 of 174 branches), mutants (29 of 30 and 19 of 20), crossings (7 of 7), power (19.47 mW on the workload at TT), ir (drop 0.60% on VDD and 0.55% on VSS) and routing (27,160 signal nets, no open, short or violation). Three are open, each on a row of `signoff/pending`:

    OPEN  electrical   4 of 7 items passed
            fail slew/func/SS: 441 pins over; worst place6008/A 0.6679 ns (at most 0.32), place6011/A 0.6677 ns (at most 0.32)
            fail slew/func/TT: 122 pins over; worst place6008/A 0.4351 ns (at most 0.32), place6011/A 0.4348 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst _19370_/Y 47.08 fF (at most 46.08)
    OPEN  slack        23 of 24 items passed
            fail setup/func/SS: -0.07795 ns (at least 0), u_load_queue.load_head[0]$_DFFE_PN0P_/QN to u_buffer_control.slot_line[1][8]$_DFFE_PP_/D; 1787 of 4314 endpoints miss, by 63.93 ns in all
    OPEN  frozen       the stock result is its own start

The setup miss is the designed one. The slew and capacitance pins are the stock flow's own and stay in the start, and the tool must add none.

The first whole run, on 0f945af, failed slack, electrical and frozen, which had no pending rows yet, and two checks that the start's sources did not cause. `crossings` found the reset crossing entry naming `reset_sync2`, a flop that synthesis names after the synchronizer's output `reset_out_n`, and the response FIFO's read pointer top bit under its binary name, merged with the Gray top bit as on the nine-lane vector unit. `structure` found `mreq_addr[2:0]` constant, which the specification states (section "Ports"). b6a93c1 lists the three in `signoff/lsu.toml` and adds the pending rows, and a run of the failed checks alone, then the whole run above, passed them. No source or setting of the start changed between the runs.
