# Vector unit with nine lanes: clock calibration

The nine-lane block is the eight-lane RTL with `LANES` set to nine (`rtl/vecunit/vecunit9.sv`), taken through the same flow settings at the eight-lane periods (core_clk 1305 ps, io_clk 435 ps). A clock whose stock miss at SS falls outside 5 to 10% of its period is calibrated again alone.

## Run 1: core_clk 1305 ps, io_clk 435 ps (stock run 30ce6f88, f14d8cf)

`flow/stock.sh vecunit9 10` on f14d8cf, with the route resumed once after the script was interrupted between stages (the stamps kept synthesis to the tree). Start record by `scripts/full_block.py vecunit9 --only start` on 57611a8.

| clock | worst setup slack at SS (ps) | share of period | worst endpoint |
|---|---|---|---|
| core_clk | -120.10 | 9.2% | `u_vecunit.g_lane[8].u_rf` from `u_sequencer.funct[3]` |
| io_clk | -49.42 | 11.4% | `u_vecunit.u_cmd_fifo.entries[3][12]` from `u_cmd_fifo.write_gray[1]` |

core_clk lies inside the aim. Its worst path now ends at the ninth lane's register file, which sits farthest from the sequencer. io_clk misses by 11.4%, against 7.4% on the eight-lane block (32.12 ps), because the command FIFO's write enable fans out to its 256 entry flops over a larger die. Utilization was 65.0% by signoff's figure, with 63,657 placed cells.

The worst io_clk path runs from register to register inside the io_clk domain, so its required time moves with the period and the path itself does not: its arrival plus setup and uncertainty is 435 + 49.42 = 484.4 ps. A period P then misses by 484.4 - P, and a miss of 5 to 10% of P needs P between 484.4 / 1.10 = 440.4 ps and 484.4 / 1.05 = 461.3 ps. The middle of the aim, 7.5%, gives 484.4 / 1.075 = 450.6 ps, so io_clk goes to 450 ps (a predicted miss of 34.4 ps, 7.6%). core_clk keeps 1305 ps. The repair steps will work to the new period, so the routed figure can differ, and run 2 decides.

R12 (design review, hold repair at the SRAM pins): hold repair after the tree inserted 1,277 buffers and ended with a hold WNS of +10.05 ps at the fast corner, and the global-route repair 106 more, so repair did not run out of buffers with 14 SRAMs. The start record counts 1,379 hold buffers (661 on the eight-lane block) and a clock skew at the flops of 149.9 ps at SS, 135.7 at TT and 127.9 at FF.

## Run 2: core_clk 1305 ps, io_clk 450 ps (stock run b1417392, 5e21da5)

The same settings with `flow/vecunit9/func.sdc` and `half.sdc` at 450 ps, beside three stock runs of the load-store unit. Start record by `scripts/full_block.py vecunit9 --only start` on f5a0141.

| clock | worst setup slack at SS (ps) | share of period |
|---|---|---|
| core_clk | -89.13 | 6.8% |
| io_clk | -34.86 | 7.7% |

Both clocks lie inside the aim, io_clk within 0.1 point of the predicted 7.6%, so run 2 gives the periods of the nine-lane start. core_clk moved from 9.2% to 6.8% although its period did not change, because the repair steps of one run do not give the same result as another's on a changed SDC. Utilization is 65.1% by signoff's figure with 63,934 placed cells, and the start reads 148.27 uW at TT by the tool's sum, 89.6% of it in SLVT cells, against 10.53 uW with every free cell at RVT. Hold repair placed 1,284 buffers after the tree and 289 at global route (1571 hold buffers in the start record), and the clock skew at the flops is 134.6 ps at SS, 122.7 at TT and 116.7 at FF (review row R12). The stock flow leaves 2,156 slew violations at SS, 134 at TT and 2 at FF.

Run 2 was the frozen start of the nine-lane block until the reset mend of 53c8302 and 18878d3 changed the RTL. Its start record, whole signoff run with `--record` and pending rows are in the start record (`runs/vecunit9/start_b1417392.md`).

## Run 3: io_clk 490 ps for the RTL of the reset mend (stock run 662bd88b, ea01f31)

Routed at the periods of run 2 from the RTL of 18878d3 (stock run e46fb2fc), core_clk missed by 105.51 ps (8.1%) and io_clk by 60.30 ps, 13.4% of 450 ps. The worst io_clk path now starts at the input `cmd_valid`, as on the eight-lane block (calibration record of the vector unit, run 9), so a period P misses by about 60.30 + 0.6 (450 - P) = 330.3 - 0.6 P ps. The middle of the aim, 7.5%, gives 330.3 / 0.675 = 489 ps, and io_clk goes to 490 ps (a predicted miss of 36.3 ps, 7.4%). core_clk keeps 1305 ps, and the synthesized netlist is byte-identical to that of e46fb2fc.

| clock | worst setup slack at SS (ps) | share of period |
|---|---|---|
| core_clk | -77.63 | 5.9% |
| io_clk | -28.11 | 5.7% |

Both clocks lie inside the aim, so run 3 is the start of the nine-lane block (start record). io_clk missed by 8 ps less than predicted, and core_clk moved from 8.1% to 5.9% with its period unchanged, as it did between runs 1 and 2. The stock run took 3,445 s to route, and its hold repairs inserted 755 buffers.

The first line of `flow/vecunit9/inputs`, a comment that the stock key reads, was then made to state the nine-lane periods, and the stock flow ran again as 9d48a7af from inputs otherwise the same. Its start record and signoff figures equal those of 662bd88b (start record), so the start of the nine-lane block is 9d48a7af, with run 3's figures.

## Run 4: the periods of run 3 with every stock repair move on (stock run e24012aa, efc3d6b)

Run 3 was routed with `SKIP_BUFFER_REMOVAL` set, which left the unbuffer move out of every stock `repair_timing`. With the switch removed the flow routed the same netlist at the periods of run 3 again.

| clock | worst setup slack at SS (ps) | share of period |
|---|---|---|
| core_clk | -124.43 | 9.5% |
| io_clk | -48.75 | 9.9% |

Both clocks lie inside the aim, io_clk 0.1 point inside its upper edge, so the periods stand and no candidate was routed. The repairs removed 26 buffers after the tree and 53 after global route, and the routed misses grew by 46.8 ps and 20.6 ps over run 3 with the same periods, although the repair at global route ended 1 ps better. The start record compares the two runs.
