# Reduced vector unit: start record

The reduced vector unit (one lane, 16-bit elements, two SRAMs) at core_clk 710 ps and io_clk 410 ps, routed by the stock flow from commit eddde8a with stock run key f1e00e8bc44a234c, and recorded by `scripts/start_record.sh vecunit_reduced`: signoff's timing and placement checks, then one fresh openroad session per scene on signoff's own parasitics. Leakage is standard cells only, at TT. The setup miss at SS is 8.2% of the core period. The 109 slew violations at SS are the stock flow's own (reset and enable nets of the FIFO entries), and stay as the start.

| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |
|---|---|---|---|---|---|---|---|
| func_SS | -58.19 | -6029.68 | 18.19 | 0 | 109 | 0 | 63.31 |
| func_TT | 38.02 | 0.00 | 13.01 | 0 | 0 | 0 | 54.50 |
| func_FF | 76.37 | 0.00 | 3.90 | 0 | 0 | 0 | 50.35 |
| half_SS | -30.38 | -3712.65 | 18.19 | 0 | 109 | 0 | 20.00 |
| half_TT | 38.02 | 0.00 | 13.01 | 0 | 0 | 0 | 20.00 |
| half_FF | 76.37 | 0.00 | 3.90 | 0 | 0 | 0 | 20.00 |

| flavor | cells | leakage at TT (pW) |
|---|---|---|
| SLVT | 1840 | 29700691.6 |
| LVT | 373 | 501179.6 |
| RVT | 3716 | 636960.7 |
| total | | 30838831.9 |
| every cell off the clock network at RVT | | 1231480.9 |

Cell area 791.140 um2, 197 hold buffers.

| stage | seconds | peak MB |
|---|---|---|
| 1_1_yosys_canonicalize | 3 | 94 |
| 1_2_yosys | 17 | 167 |
| 1_synth | 24 | 676 |
| 2_1_floorplan | 78 | 711 |
| 2_2_floorplan_macro | 74 | 699 |
| 2_3_floorplan_tapcell | 21 | 669 |
| 2_4_floorplan_pdn | 21 | 678 |
| 3_1_place_gp_skip_io | 24 | 679 |
| 3_2_place_iop | 26 | 674 |
| 3_3_place_gp | 49 | 850 |
| 3_4_place_resized | 27 | 709 |
| 3_5_place_dp | 22 | 703 |
| 4_1_cts | 197 | 862 |
| 5_1_grt | 426 | 930 |
| 5_2_route | 990 | 4759 |
| 5_3_fillcell | 24 | 698 |
| 6_1_fill | 22 | 683 |
| 6_1_merge | 6 | 413 |
| 6_report | 49 | 911 |

signoff placed 5,929 cells (fill, decap and taps left out) at 44% utilization, which the 42 um register-file SRAM sets for this small core. The half-mode skew column reads 20.00 ps in every corner, which looks like a parse of the wrong clock's line in report_clock_skew and is not yet checked.
