# Vector unit: clock calibration runs

The clocks are set so that the stock routed result misses setup at SS by 5 to 10% of each period. Each run below is a stock run of `flow/stock.sh vecunit`, and the figures come from its logs.

## Run 1: core_clk 700 ps, io_clk 300 ps (stopped after floorplan)

The repair at floorplan ended far from the period:

    final |  0 |  7211 | 0 | 0 | 1073 | +0.4% | -1347.578 | -658121.0 | -654702.2 | 1217 | g_lane\[1\].u_lane.executed\[31\]$_SDFFCE_PN0P_/D

The worst endpoints are the lanes' execute registers, which take the 32 by 32 multiply in a single stage, so the core path was about 2 ns at SS. A block whose one path is three times longer than the rest gives neither the stock flow nor the tool a realistic timing profile, so the run was stopped and the multiply was given pipeline stages of its own. The synthesized count with the stock ORFS synthesis was 47,402 cells (with `SYNTH_ARGS = -noabc` and no adder map it had been 51,127, and that setting was dropped).

## Run 2: core_clk 900 ps, io_clk 300 ps (stopped after floorplan)

With the multiply pipelined, the floorplan repair ended at

    final |  0 |  8619 | 0 | 0 | 1152 | +0.4% | -562.614 | -288917.8 | -370789.4 | 1334 | g_lane\[7\].u_lane.alu_out\[6\]$_SDFFCE_PN0P_/D

so the longest core path was about 1,460 ps with ideal clocks, now through the ALU into alu_out (its leading-zero count and population count are long chains). On the reduced block the same path was 795 ps at floorplan and about 760 ps after the global-route repair, 4.4% shorter, which puts the full block's routed path near 1,400 ps. A period of 1,300 ps then misses by about 7.5%. The reduced block's io_clk paths (the command FIFO's write enable into its 256 entry flops) were about 440 ps after the global-route repair, so io_clk is set to 410 ps. The run was stopped to start run 3 at these periods.

## Run 3: core_clk 1300 ps, io_clk 410 ps (stopped during global route)

| stage | WNS at SS (ps) | share of core_clk | worst endpoint |
|---|---|---|---|
| floorplan repair | -157.0 | 12.1% | g_lane[2].u_lane.cross_high_low[15] |
| after the tree, repair done | -65.0 | 5.0% | g_lane[2].u_lane.product_low[31] |
| global route, repair and power recovery done | -118.2 | 9.1% | g_lane[2].u_lane.product_low[31] |

The tree's repair ran on placement parasitics, which read short here, and the global-route repair on the routes' own. The worst path is now the multiply's half-width product stage. Routed setup has come out 20 to 45 ps better than at global route on this kit, so the routed miss should land between 6 and 8% of the period. Hold repair after the tree inserted 646 buffers, with the SRAM clock pins hung on the register tree. The repairs after the tree and at global route took 35 and 40 minutes, most of the run.

The run was stopped during global route, because the bench then found a fault in the sequencer (a read with no command behind it never returned to idle), and the frozen start must come from the fixed RTL. Run 4 starts from the same settings and periods.

## Run 4: core_clk 1300 ps, io_clk 410 ps (the start)

Run 4 took the fixed sequencer (b07fe2c) through the whole flow at the periods of run 3. The routed result misses setup at SS by 119.8 ps, 9.2% of core_clk, inside the 5 to 10% aimed, so the periods stand and run 4 is the start (start record).

| stage | WNS at SS (ps) | share of core_clk |
|---|---|---|
| after the tree, repair done | -76.0 | 5.8% |
| global route, repair and power recovery done | -88.2 | 6.8% |
| routed and extracted (signoff) | -119.8 | 9.2% |

Setup came out 32 ps worse after detailed routing than at global route here, where the kit's closing notes had seen it come out better. The route stage was stopped once by the end of a session and resumed from its start, so its 5,031 s are the second attempt's.

## Run 5: utilization of about 65% (first attempt, 58c763a)

The start of run 4 sits at 58.0% by signoff's figure, below the 65% the block is specified at, and its io_clk misses by 10.4% (rsp_data[1] at -42.5 ps of 410 ps), just outside the 5 to 10% range. Run 5 raised CORE_UTILIZATION from 55 to 62, since the tree and repair add about 5% to the synthesized area, and kept PLACE_DENSITY at 0.62 and the 4 um SRAM halos. The divided-clock buffer's supplies are connected around the grid step in the same flow change. Four candidate clock pairs ran side by side with five cores each.

| candidate | core_clk, io_clk (ps) | outcome |
|---|---|---|
| 1 | 1300, 425 | after the tree -82.9 ps; global-route repair held at -174.3 ps (13.4%) after 2,830 iterations, stopped |
| 2 | 1330, 432 | macro placement failed (MPL-0040, no valid solution) |
| 3 | 1360, 440 | after the tree -72.9 ps; global-route repair ended at -195.4 ps (14.4%) on g_lane[6].u_lane.product_low[31], TNS -5,047 ps; routed on |
| 4 | 1320, 430 | global-route repair at -160.2 ps (12.1%) after 340 iterations, stopped |

The floorplan reads 64% (10,301 um2 of design in a 16,206 um2 core), as aimed. The cause of the miss is the SRAMs' share of the core. The twelve SRAMs take 4,254 um2 and, with their 4 um halos, 9,471 um2, so the 5,903 um2 of standard cells are packed into the remaining 6,736 um2 at 88%, against 67% in run 4's larger core. At global route every candidate started 270 to 345 ps short, against 141 ps in run 4, and repair could not bring the worst multiply path back. A longer period does not help here, as candidate 3 shows.

    1360 candidate, 5_1_grt:  final | 56 | 2373 | 308 | 11 | 1045 | +0.3% | -195.366 | -5046.7 | -3595.5 | 264 | g_lane\[6\].u_lane.product_low\[31\]$_DFFE_PP_/D
    run 4 (the first start):   0* | ... | -141.002 | ... ;  final | ... | -88.171

## Run 6: 2 um SRAM halos (second attempt, started from the first)

Run 6 keeps CORE_UTILIZATION 62 and halves the halos on the full block to 2 um (flow/vecunit/config.mk), which leaves the standard cells about 63% of the area beside the SRAMs, near run 4's figure. It runs at core_clk 1330 ps and io_clk 435 ps (stock key 5b91b7e9614784f9, the settings of c0b114b). The macros with their halos now take 6,670 um2 of the 16,206 um2 core, so the standard cells fill 62% of the rest.

| stage | WNS at SS (ps) | share of core_clk | worst endpoint |
|---|---|---|---|
| after the tree, repair done | -51.8 | 3.9% | rsp_data[5] (io_clk) |
| global route, repair and power recovery done | -66.6 | 5.0% | g_lane[7].u_lane.product_low[30] |

    5_1_grt:  final | 44 | 1753 | 211 | 13 | 1005 | +0.2% | -66.114 | -3749.8 | -7294.6 | 437 | g_lane\[7\].u_lane.product_low\[30\]$_DFFE_

Global route started from a far smaller miss than in run 5, as the halos were meant to give. The run was stopped twice by the end of a session and rebuilt from scratch, and each rebuild gave the same tree and global-route figures to the last digit, so the flow is deterministic at these settings.

The routed and extracted block (stock key 5b91b7e9, `scripts/start_record.sh vecunit` on it) reads:

| figure | run 6 | aimed |
|---|---|---|
| utilization by signoff | 64.8% (6,187.6 um2 of cells and 4,253.6 um2 of SRAM in a 16,206.5 um2 core) | about 65% |
| core_clk miss at SS (func_SS) | -57.96 ps, 4.4% of 1330 ps | 5 to 10% |
| io_clk miss at SS (func_SS and half_SS, output ports included) | -34.56 ps, 7.9% of 435 ps | 5 to 10% |
| standard cells, hold buffers | 56,034, 1,143 | |
| leakage at TT by OpenSTA | 133.52 uW (121.08 uW in 8,180 SLVT cells) | |

Setup came out 8 ps better after detailed routing than at global route here, where run 4 had lost 32 ps, so core_clk misses by less than the range. The stage times were far shorter than in the earlier runs (route 1,723 s, global route 1,089 s), with eleven cores and a load average of about 20 during the route. The utilization, the io_clk miss and the supply connection are as aimed, so run 7 keeps every setting of run 6 and only shortens core_clk.

## Run 7: core_clk 1300 and 1280 ps, io_clk 435 ps

The multiply path that sets the routed miss was about 1,388 ps at SS in run 6. If repair does no better at a shorter period, 1300 ps gives a miss of about 6.8% and 1280 ps about 8.4%. Both candidates run side by side with five cores each, with every other setting of run 6.

Neither candidate finished. The 1300 ps candidate (stock key c9443ce5) stopped in detailed placement after the placement repair, with nine of the repair's buffers (`place7716` to `place7829`) left without a legal site (DPL-0036). The 1280 ps candidate (stock key 1a90f326) reached -99.06 ps after the global-route repair (7.7% of its period, g_lane[6].u_lane.alu_out[10]), and then OpenROAD stopped in that stage's hold repair when it tried to buffer the SN pin of `_106139_`, an adder with two outputs (ODB-1200, "Load pin '_106139_/SN' is not connected to net"). Both are faults of the tools on one netlist rather than of the settings, so three more periods (1305, 1295 and 1285 ps) were started side by side with four cores each, since any of them would be expected to land in the range by the estimate above.

    1280 candidate, 5_1_grt:  final | 19 | 1620 | 186 | 12 | 617 | +0.2% | -99.058 | -11158.9 | -20739.7 | 665 | g_lane\[6\].u_lane.alu_out\[10\]$_SDFFCE_PN0P_/D
    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_106139_/SN' is not connected to net '_055470_'.

| candidate | stock key | after global-route repair (WNS at SS) | routed and extracted: core_clk, io_clk (start record) | outcome |
|---|---|---|---|---|
| 1305 ps | 96194104 | -97.66 ps (7.5%), g_lane[2].u_lane.product_low[30] | none | detailed route killed by the kernel for lack of memory (15.2 GB), with two other detailed routes and a full-size run of the tool on the machine |
| 1295 ps | 9ab863f3 | -126.36 ps (9.8%) | -137.55 ps (10.6%), -22.66 ps (5.2%) | core_clk above the range; 65.3% utilization by signoff |
| 1285 ps | 1bff26ac | -115.00 ps (8.9%), g_lane[2].u_lane.product_low[30] | -59.51 ps (4.6%), -31.36 ps (7.2%) | core_clk below the range |

The routed core_clk miss does not follow the period. At 1330 and 1285 ps it is 58 and 60 ps, 8 and 55 ps better than after the global-route repair, while at 1295 ps it is 138 ps, 11 ps worse. The detailed route, not the period, decides the last 50 ps here, so the periods of the range cannot be found by interpolation from global-route figures. The 1285 ps candidate has 65.1% utilization by signoff (6,255.5 um2 of cells, 56,725 placed cells), 831 hold buffers and 157.30 uW at TT, 91% of it in 9,564 SLVT cells, and io_clk sits inside the range in all three routed runs (7.9%, 5.2% and 7.2%). No candidate is frozen. The next candidates should be routed two at a time, so that each keeps its 15 GB, and their routed figures read before more are started.

A detailed route of the full block takes about 15 GB, so no more than two can share the machine's 48 GB with a run of the tool.

## Run 8: the 1305 ps candidate routed again (the start)

The 1305 ps candidate of run 7 had finished its global route before the kernel stopped its detailed route, and its stock run keeps every stage's database. Its detailed route was run again from the kept `5_1_grt.odb` with nine threads, followed by the flow's finish and GDS stages, with one other stock flow (a 1310 ps candidate, stopped once this one was read) on the machine. The detailed route took 1,481 s and 19.0 GB at its peak.

| candidate | stock key | after global-route repair (WNS at SS) | routed and extracted: core_clk, io_clk (start record) | utilization by signoff | outcome |
|---|---|---|---|---|---|
| 1305 ps | 96194104 | -97.66 ps (7.5%) | -99.65 ps (7.6%), -32.12 ps (7.4%) | 64.9% | both clocks in the range: frozen as the start |
| 1310 ps | ed19f7b7 | not reached | none | none | stopped in its route stage once the 1305 ps candidate was read |

The detailed route moved the worst core_clk path by only 2 ps here. The start is frozen at core_clk 1305 ps and io_clk 435 ps in 7b06447, and its record is `start_96194104.md`. It stayed the start until the reset mend of 53c8302 and 18878d3 changed the RTL.

## Run 9: io_clk 495 ps for the RTL of the reset mend (stock run a3e56b73, ea01f31)

The RTL of 53c8302 and 18878d3 put a port register and an edge-cleared room check in front of the command FIFO's write enable. Routed at the periods of run 8 (stock run bffe7bf8), core_clk still missed by 116.63 ps (8.9%), but io_clk missed by 72.98 ps, 16.8% of 435 ps. Its worst path now starts at the input `cmd_valid`, whose input delay is 40% of the period, and ends at `u_cmd_fifo.entries[1][44]`:

    0.1740    0.4080 ^ input external delay
    ...
              0.6918   data arrival time
              0.6188   data required time
             -0.0730   slack (VIOLATED)

A longer period P moves the required time by P and the arrival by 0.4 P, so the path misses by about 333.98 - 0.6 P ps. A miss of 5 to 10% of P needs P between 333.98 / 0.70 = 477 ps and 333.98 / 0.65 = 514 ps, and the middle of the aim, 7.5%, gives 333.98 / 0.675 = 495 ps. The worst register-to-register path of io_clk gains the whole period and stays behind the input path. core_clk keeps 1305 ps. Synthesis reads only the core period, and the new run's netlist is byte-identical to that of bffe7bf8, so the stages after it decide the result.

| clock | worst setup slack at SS (ps) | share of period |
|---|---|---|
| core_clk | -140.49 | 10.8% |
| io_clk | -61.63 | 12.5% |

Neither clock landed in the aim. The worst io_clk path is the same input path into `u_cmd_fifo.entries[3][44]`, but its data took 314.8 ps from the input port to the flop's D pin, against 284 ps at 435 ps, because the stock repair left one half adder of the room check at RVT and added a buffer after it. The repair steps worked less on a path that missed by less, so the 0.6 slope overstated what a longer period buys. core_clk moved from 8.9% to 10.8% with its period unchanged. Its worst path runs from `u_sequencer.funct[3]` into `g_lane[3].u_rf/wd_in[21]`, through an OR3x1 with a 364 ps delay at a slew violation and three hold buffers, and the global-route repair had already ended 21 ps worse than in bffe7bf8 (-148.59 ps against -127.68 ps). The stock hold repairs inserted 730 buffers, against 3,261 in bffe7bf8.

## Run 10: core_clk 1320 ps with io_clk at 495 and 530 ps, and 1380 ps with 530 ps

Run 9 showed that the routed core_clk miss no longer settles near the global-route figure. Its worst path now runs through the sequencer's stage enables, which fan out to every lane through chains of small buffers at slew violations, so their delay changes from run to run. The io_clk miss at 495 ps also shows that the stock repair, not the period alone, sets the input path. Three candidates were therefore started side by side, each from its own copy of the checkout with five cores: core_clk 1320 ps at io_clk 495 ps (started while run 9 was routing), and, once run 9 was read, 1320 ps at 530 ps and 1380 ps at 530 ps. Synthesis reads the core period, and at 1320 ps it gave a netlist byte-identical to that of run 9.

| candidate | stock key | after global-route repair (WNS at SS, core_clk) | routed and extracted: core_clk, io_clk (start record) | outcome |
|---|---|---|---|---|
| 1320 ps, 495 ps | 9aa16634 | -154.94 ps (11.7%), `g_lane[0].u_lane.product_low[31]` | -165.93 ps (12.6%), -41.47 ps (8.4%) | core_clk above the range |
| 1320 ps, 530 ps | 9aa617fa | -129.42 ps (9.8%), `g_lane[0].u_lane.product_low[31]` | -123.90 ps (9.4%), -37.64 ps (7.1%) | both clocks in the range: the start |
| 1380 ps, 530 ps | c9c7d32a | -92.39 ps (6.7%) | none | stopped in its detailed route once the 1320 ps, 530 ps candidate was read |

The first candidate's worst routed path starts at `u_sequencer.execute` and passes an inverter and five buffers (BUFx2 to BUFx5) of 123 to 248 ps each before the enable of `g_lane[4].u_lane.product_low[24]`. With the same netlist and core period, the second candidate missed by 42 ps less, and its io_clk missed by 7.1% where the first missed by 8.4% at a shorter period. The second candidate's global route was paused for 24 minutes while the first finished its detailed route, so that no more than two detailed routes shared the machine with the nine-lane every-edit stage, and the 3,099 s that its record gives for global route include the pause. Its start record is the start record of the vector unit. Utilization by signoff is 64.4% with 56,118 placed cells, and the stock hold repairs inserted 777 buffers.

## Run 11: the periods of run 10 with every stock repair move on (stock run 8d5ecb48, efc3d6b)

Runs 9 and 10 were routed with `SKIP_BUFFER_REMOVAL` set, which left the unbuffer move out of every stock `repair_timing`. With the switch removed the flow routed the same netlist at the periods of run 10 again.

| core_clk, io_clk | stock run | setup WNS at global route | routed miss at SS, core_clk and io_clk | verdict |
|---|---|---|---|---|
| 1320 ps, 530 ps | 8d5ecb48 | -129.27 ps (9.8%) | -121.64 ps (9.2%), -39.34 ps (7.4%) | both clocks in the range: the start |

Both clocks stay inside the aim, so the periods stand and no candidate was routed. The repair after the tree removed 18 buffers and the repair after global route 15. The start record compares the two runs.
