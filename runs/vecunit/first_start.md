# Vector unit: start record of the first start

This is the record of the first start (stock run 490c10e8), on which the tool was developed and every full-size figure of runs 1 to 6 of the recovery record was measured. A corrected start of the same RTL, with the utilization and clocks of the block's specification, is being calibrated (clock calibration record, runs 6 and 7) and is not frozen yet.

The vector unit at core_clk 1300 ps and io_clk 410 ps, routed by the stock flow from the block's frozen sources and settings (commit b07fe2c, stock run key 490c10e8f5489ccc, calibration run 4 in the clock calibration record), and recorded by `scripts/start_record.sh vecunit`: signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The setup miss at SS is 119.8 ps, 9.2% of the core period.

![placement by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](first_start_placement.png)

| scene | WNS (ps) | TNS (ps) | failing endpoints | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|---|
| func_SS | -119.83 | -31417.03 | see signoff below | 33.94 | 0 | 1446 | 0 | 125.92 |
| func_TT | 30.61 | 0.00 | 0 | 21.88 | 0 | 317 | 0 | 112.98 |
| func_FF | 69.90 | 0.00 | 0 | 4.30 | 0 | 37 | 0 | 105.64 |
| half_SS | -48.81 | -5706.69 | 292 | 33.94 | 0 | 1446 | 0 | 125.92 |
| half_TT | 30.61 | 0.00 | 0 | 21.88 | 0 | 317 | 0 | 112.98 |
| half_FF | 69.90 | 0.00 | 0 | 4.30 | 0 | 37 | 0 | 105.64 |

The skew column is the largest setup skew that `report_clock_skew` gives over the clocks of the scene, clock uncertainty (20 ps) included. signoff's own figure for the block is 55.7 ps of skew at the registers and 11.7 ps at the ports.

| flavor | cells | leakage at TT (uW) |
|---|---|---|
| SLVT | 9,037 | 133.46 |
| LVT | 3,946 | 6.46 |
| RVT | 43,194 | 6.11 |
| total | 56,177 | 146.03 |
| every cell off the clock network at RVT | | 9.05 |

Cell area is 6,201.2 um2 in a core of 18,268.7 um2 (signoff's utilization 58.0%, with 4,253.6 um2 of SRAM). The stock flow inserted 985 hold buffers. The routed block has 56,177 standard cells, 17% over the 48,000 aimed, and the logic was not cut to reach that figure (README known issues).

Nine tenths of the leakage sits in SLVT cells, because the stock repair turned the cells of every failing path to SLVT. The start leaks 146.0 uW, not the 11.7 uW that the architecture's leakage arithmetic assumed, and the 20% bar is 29.2 uW.

## signoff on the start

    FAIL  slack        44 of 48 items passed
            fail setup/func/SS: -0.11983 ns (at least 0), u_sequencer.funct[3]$_DFFE_PN0P_/QN to g_lane[5].u_lane.alu_out[31]$_SDFFCE_PN0P_/D; 806 of 3320 endpoints miss, by 30.44 ns in all
            fail setup/half/SS: -0.048805 ns (at least 0), u_core_reset_sync.reset_out_n$_DFF_PN0_/QN to u_core_alive_sync.data_sync1$_DFF_PN0_/D; 260 of 3320 endpoints miss, by 4.726 ns in all
            fail output_setup/func/SS: -0.042482 ns (at least 0), u_rsp_fifo.read_binary[0]$_DFFE_PN0P_/QN to rsp_data[1]; 32 of 34 endpoints miss
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1446 pins over; worst place8841/A 0.677 ns (at most 0.32)
            fail slew/func/TT: 317 pins over; worst place8841/A 0.4548 ns (at most 0.32)
            fail slew/func/FF: 37 pins over; worst place8841/A 0.3452 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 88.917 ps (at most 60), g_lane[5].u_lane.executed[30]$_DFFE_PP_/CLK; 7 of 2694 pins over
    PASS  placement, parasitics, corners, constrained, sdc, exceptions

The setup miss is the designed one. The slew violations and the seven clock pins over 60 ps are the stock flow's own and stay in the start; the tool must add none. They stand in signoff/pending.

## The tool's view of the same layout

The tool extracts the layout itself with the kit's rules and times each scene in its own session. Its start figures, from the start step of `make recover-full`, against the table above:

| scene | WNS tool (ps) | WNS signoff SPEF (ps) | TNS tool (ps) | TNS signoff SPEF (ps) | hold WNS tool (ps) | hold WNS signoff SPEF (ps) |
|---|---|---|---|---|---|---|
| func_SS | -119.83 | -119.83 | -32794.66 | -31417.03 | 40.33 | 33.94 |
| func_FF | 65.74 | 69.90 | 0 | 0 | 4.30 | 4.30 |
| half_SS | -48.81 | -48.81 | -7084.33 | -5706.69 | 40.33 | 33.94 |

WNS agrees at SS and hold WNS at FF. The TNS figures differ by 1,378 ps in both SS scenes and the SS hold WNS by 6.4 ps. The tool sums the worst slack of every endpoint and check (setup and recovery apart), while the record takes `report_tns` and `report_wns`, so the figures are not defined alike. The FF setup WNS differs by 4.2 ps. The cause was not looked into.

## Stage times

| stage | seconds | peak MB |
|---|---|---|
| 1_2_yosys | 268 | 405 |
| 2_1_floorplan | 595 | 938 |
| 2_2_floorplan_macro | 248 | 885 |
| 3_3_place_gp | 440 | 1519 |
| 4_1_cts | 1404 | 1672 |
| 5_1_grt | 4194 | 2168 |
| 5_2_route | 5031 | 19715 |
| 6_report | 208 | 2255 |
| eleven other stages, each under 100 s | 371 | |

The global route stage includes its timing repair and power recovery. The detailed route needed three optimization passes to clear 3,354 violations. Both ran beside other jobs on the machine.
