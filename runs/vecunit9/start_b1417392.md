# Vector unit with nine lanes: start record of stock run b1417392

This start was built from the vector unit's RTL before 53c8302, whose SRAM pins and output pins could follow an asynchronous clear between clock edges. It is the start of every nine-lane result up to 51b70e2, and its figures stay as they were measured on it. The start of the current RTL is in `start.md`.

The nine-lane vector unit at core_clk 1305 ps and io_clk 450 ps, routed by the stock flow (stock run key b1417392b1aebe5c, calibration record, run 2) and recorded by `scripts/full_block.py vecunit9 --only stock start`: signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics (start stage key b04dfb4c). Leakage is standard cells only, at TT.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](start_b1417392_placement.png)

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -89.13 | -17,113.50 | 18.93 | 0 | 2,156 | 0 | 134.55 |
| func_TT | 49.49 | 0.00 | 10.76 | 0 | 134 | 0 | 122.70 |
| func_FF | 92.09 | 0.00 | 3.23 | 0 | 2 | 0 | 116.73 |
| half_SS | -34.86 | -2,150.57 | 18.93 | 0 | 2,156 | 0 | 134.55 |
| half_TT | 49.49 | 0.00 | 10.76 | 0 | 134 | 0 | 122.70 |
| half_FF | 92.09 | 0.00 | 3.23 | 0 | 2 | 0 | 116.73 |

Each clock misses setup at SS by 5 to 10% of its own period, ports included:

| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |
|---|---|---|---|---|
| func_SS | core_clk | 1305 | -89.13 | 6.8% |
| func_SS | io_clk | 450 | -34.86 | 7.7% |
| half_SS | core_clk | 1305 | 1,179.52 | met |
| half_SS | core_div2 | 2610 | 1,215.87 | met |
| half_SS | io_clk | 450 | -34.86 | 7.7% |

| flavor | cells | leakage at TT (uW) |
|---|---|---|
| SLVT | 9,112 | 132.78 |
| LVT | 5,150 | 8.50 |
| RVT | 49,672 | 6.99 |
| total | 63,934 | 148.27 |
| every cell off the clock network at RVT | | 10.53 |

Cell area is 7,020.5 um2 in a core of 18,488.4 um2, and signoff's utilization is 65.1%. The stock flow inserted 1,571 hold buffers, 1,284 after the tree and 289 at global route, against 661 on the eight-lane block. With 14 SRAMs the clock skew at the flops is 134.6 ps at SS, 122.7 at TT and 116.7 at FF (95 to 105 ps on the eight-lane start), and hold repair did not run out of buffers, which is the check of design review row R12. 20% of the tool's figure is 29.7 uW.

## signoff on the start

`signoff run signoff/vecunit9.toml --record -j 4` on stock run b1417392 took 2,034 s at a load average of 18 to 29 beside two stock flows. Twenty-three checks pass, among them drc (45 of the die's 225 windows), lvs, equiv, gatesim (24 of 24), bench (12 of 12 runs), coverage (249 of 249 lines, 129 of 129 branches), mutants (29 of 30 and 20 of 20), crossings, power (41.63 mW on the workload at TT), ir (drop 0.50% on VDD and 0.53% on VSS) and routing (72,580 nets, no open, short or violation). Four are open, each on a row of `signoff/pending`:

    OPEN  slack        44 of 48 items passed
            fail setup/func/SS: -0.089132 ns (at least 0), u_vecunit.u_sequencer.funct[4]$_DFFE_PN0P_/QN to u_vecunit.g_lane[6].u_rf/wd_in[15]; 581 of 3659 endpoints miss, by 16.88 ns in all
            fail output_setup/func/SS: -0.03486 ns (at least 0), u_vecunit.u_cmd_fifo.write_gray[0]$_DFFE_PN0P_/QN to cmd_ready; 25 of 34 endpoints miss, by 0.2294 ns in all
            fail setup/half/SS: -0.025479 ns (at least 0), u_vecunit.u_cmd_fifo.write_gray[0]$_DFFE_PN0P_/QN to u_vecunit.u_cmd_fifo.entries[1][21]$_DFFE_PP_/D; 127 of 3659 endpoints miss, by 1.921 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 2156 pins over; worst place11294/A 0.4983 ns (at most 0.32)
            fail slew/func/TT: 134 pins over; worst _079992_/A2 0.3693 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst _079992_/A2 0.3201 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 82.727 ps (at most 60), u_vecunit.g_lane[0].u_lane.executed[7]$_DFFE_PP_/CLK; 17 of 2950 pins over
    OPEN  frozen       the stock result is its own start

The setup misses are the designed ones. At half_SS signoff's worst path (-25.5 ps) is shorter than the start record's io_clk figure (-34.86 ps), because signoff lists the output `cmd_ready` apart. The slew violations and the 17 clock pins are the stock flow's own and stay in the start, and the tool must add none.

The first whole run failed `crossings` on four unlisted crossings, `u_cmd_fifo.read_binary[2]` and the like into the pointer synchronizers. A FIFO pointer's Gray top bit equals its binary top bit, and synthesis merged the two registers and kept the binary name in the nine-lane netlist, where the eight-lane netlist had kept the Gray name. `signoff/vecunit9.toml` lists the four bits as synchronized pointer bits, and the second run passed `crossings` (9 of 9). No source or setting of the start changed between the two runs.
