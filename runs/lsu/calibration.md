# Load-store unit: clock calibration

The clocks are set so that the stock routed result misses setup at SS by 5 to 10% of each period, core_clk and mem_clk apart. Each run below is `flow/stock.sh lsu` on the RTL of 2d1b512 with only the periods in `flow/lsu/func.sdc` changed, and the figures come from its logs.

## Probe: core_clk 1000 ps, mem_clk 1000 ps (stopped after the floorplan)

The floorplan's repair ended far from the period on core_clk:

    final |       0 |    3350 |        0 |      0 |   679 |    +0.8% | -547.293 |  -304453.8 |  -715737.8 |   1642 | u_buffer_control.fetching\[3\]$_DFF_PN0_/D

OpenSTA on the floorplan database, with ideal clocks and no wires, gave the worst paths of each clock:

| clock | worst endpoint | arrival (ps) | slack (ps) |
|---|---|---|---|
| core_clk | `u_buffer_control.fetching[3]` | 1482 | -536.5 |
| core_clk | `u_request_fifo.entries[3][51]` | 1494 | -533.3 |
| mem_clk | `u_memory_side.mrsp_ready` | 925 | +42.7 |

The core path runs from the load queue's lookup through the slot comparison into the slot's fetching bit and the request push, so the longest core path is about 1,540 ps with setup and uncertainty. On the vector unit the routed miss came out about 3% of the path shorter than the floorplan's figure (calibration record of the vector unit, runs 3 and 4), which puts the routed core path near 1,500 ps, and a period of 1,400 ps misses by about 7%. The mem_clk path into `mrsp_ready` compares the synchronized read pointer with the write pointer, about 955 ps with setup and uncertainty, so about 930 ps routed and 860 ps for a 7.5% miss.

## Runs A, B and C, side by side

Three candidate pairs around those figures, started together with four threads each, beside the nine-lane vector unit's route:

| run | core_clk (ps) | mem_clk (ps) | stock key |
|---|---|---|---|
| A | 1350 | 830 | daf6f595 |
| B | 1400 | 860 | 7757c4ad |
| C | 1450 | 890 | 688cb959 |

Each run took 2.6 to 2.9 hours on four threads beside the other jobs, about half of it in the route stage (detailed route 39 minutes, 9.0 GB at its peak). `signoff run signoff/lsu.toml --only timing` in each run's own checkout gave the worst setup slack at func_SS, which is split here by the capturing clock from signoff's `sta.tsv` (SRAM pins count as core_clk):

| run | core_clk (ps) | worst core_clk slack (ps) | miss | mem_clk (ps) | worst mem_clk slack (ps) | miss |
|---|---|---|---|---|---|---|
| A | 1350 | -213.6 | 15.8% | 830 | -127.9 | 15.4% |
| B | 1400 | -208.7 | 14.9% | 860 | -120.6 | 14.0% |
| C | 1450 | -244.8 | 16.9% | 890 | -70.2 | 7.9% |

The miss on core_clk did not shrink as the period grew, because the worst path is not the one the probe found. It starts at the issue port (`iss_base[1]` to `u_issue.issue_request[106]` in runs B and C), whose input budget is 40% of the period, and runs through the address adder's carry chain of FAx1 and HAxp5 cells into the load queue lookup. Only 60% of the period is left for it, so a longer period buys it 0.6 ps a ps. In run C the path takes 1,046 ps from the input pin to the register, and with setup, uncertainty and the clock tree's skew its slack is 0.6 P - 1,115 ps. A miss of 7.5% of P then needs 0.6 P - 1115 = -0.075 P, so P = 1115 / 0.675 = 1,652 ps, and run B's slack (0.6 P - 1,049 ps) gives 1,554 ps. The register paths found by the probe (run A, `u_store_queue.store_head[1]` to `u_issue.issue_request[57]`, 1,564 ps) would meet there.

The worst mem_clk paths also start at ports (`mrsp_valid` into `u_memory_side.mrsp_ready` and the response FIFO, `mreq_ready` into the request head), with the same 40% budget, and their slack is 0.6 P less 604 to 636 ps, so a miss of 7.5% needs 895 to 942 ps. Run C's mem_clk at 890 ps lies in the aim.

These runs were made on 2d1b512, before the store queue's tail write was rewritten (14090b1). The new module is proved equal to the old, and the block counts 84 fewer cells flat, but the start must come from the committed RTL, so the periods are tried again on it.

## Runs D, E and F on 14090b1, side by side

| run | core_clk (ps) | mem_clk (ps) | stock key |
|---|---|---|---|
| D | 1550 | 890 | ce508d1b |
| E | 1600 | 910 | 8f9b5936 |
| F | 1650 | 930 | e3015de1 |

Runs D and E finished after about two hours each, and run F was stopped in its global route to free its cores for the next pair, because E had already met timing at a shorter period.

| run | core_clk (ps) | worst core_clk slack (ps) | miss | mem_clk (ps) | worst mem_clk slack (ps) | miss |
|---|---|---|---|---|---|---|
| D | 1550 | -38.2 | 2.5% | 890 | -45.3 | 5.1% |
| E | 1600 | +20.6 | met | 910 | +1.0 | met |

The linear reading of runs A to C did not hold. The flow's repair closed the input paths of the issue port at these periods, and D's worst core_clk path is now a register path, `u_load_queue.load_head[0]` to the request FIFO's `entries[1][33]`, which needs 1,588 ps. E met both clocks. The repair steps give up on a path that is far out of reach and close one that is near, so the miss is not a smooth function of the period between 1,450 ps (16.9%) and 1,550 ps (2.5%). If D's register path stays as it is, 1,500 ps misses by 88 ps (5.9%), and 1,475 ps by 113 ps (7.7%). mem_clk at 890 ps missed by 7.9% in run C and 5.1% in run D, inside the aim both times but near its lower edge in D, so the next pair keeps 890 ps in one run and tries 875 ps in the other.

## Runs G and H on 14090b1, side by side

| run | core_clk (ps) | mem_clk (ps) | stock key |
|---|---|---|---|
| G | 1500 | 890 | bcad4de1 |
| H | 1475 | 875 | 788d0801 |

Run G finished after two hours. It met neither aim: at 1500 ps core_clk missed by 29.4 ps (2.0%), on a register path from `u_store_queue.store_head[1]` into the store queue's own entries, and at 890 ps mem_clk by 25.1 ps (2.8%), on the input `mrsp_valid` into the response FIFO. 817 of 4,314 endpoints miss. With D and G the stock repair ends within 40 ps of the period on both clocks wherever it can reach, while at 1,450 ps and below (runs A to C) it left the issue port's input paths more than 200 ps short, so the aim of 5 to 10% lies in a narrow band of core_clk periods between 1,450 and 1,500 ps, if anywhere. mem_clk gave 7.9%, 5.1% and 2.8% at 890 ps in runs C, D and G, so at one period its miss moves with the rest of the block by more than the aim's width.

Run H finished after 2.2 hours. At 1475 ps core_clk missed by 111.2 ps (7.5%), inside the aim, on the same register path into the store queue's entries, and mem_clk at 875 ps missed by 108.0 ps (12.3%), outside it, on `mrsp_valid` into the response FIFO. 2,663 of 4,314 endpoints miss, so here the repair stopped short across the block, as in runs A to C.

| run | core_clk (ps) | worst core_clk slack (ps) | miss | mem_clk (ps) | worst mem_clk slack (ps) | miss |
|---|---|---|---|---|---|---|
| G | 1500 | -29.4 | 2.0% | 890 | -25.1 | 2.8% |
| H | 1475 | -111.2 | 7.5% | 875 | -108.0 | 12.3% |

core_clk keeps 1475 ps. mem_clk alone is set again. H's mem_clk path needs 633 ps (0.6 × 875 + 108) after its input budget, so a 7.5% miss needs 633 / 0.675 = 938 ps if the path stays as it is, while run E met mem_clk at 910 ps with the repair reaching it. The next runs pair core_clk 1475 ps with mem_clk 900, 920 and 940 ps side by side.

## Runs I, J and K on 14090b1, side by side

| run | core_clk (ps) | mem_clk (ps) | stock key |
|---|---|---|---|
| I | 1475 | 900 | 3c3d59c1 |
| J | 1475 | 920 | 3838cae0 |
| K | 1475 | 940 | ee76012e |

The three runs started together with four threads each, beside the nine-lane vector unit's stock flow, and took 2.1 to 2.3 hours (clock tree stage with its repair 56 to 59 minutes, route stage 49 to 71 minutes at 8.5 to 8.7 GB). `signoff run signoff/lsu.toml --only timing` in each run's checkout, split by capturing clock as before:

| run | core_clk (ps) | worst core_clk slack (ps) | miss | mem_clk (ps) | worst mem_clk slack (ps) | miss |
|---|---|---|---|---|---|---|
| I | 1475 | -78.0 | 5.3% | 900 | -48.3 | 5.4% |
| J | 1475 | -46.7 | 3.2% | 920 | -72.4 | 7.9% |
| K | 1475 | -72.2 | 4.9% | 940 | -61.4 | 6.5% |

At one core_clk period the core miss moved from 7.5% (run H) to 3.2% as mem_clk alone changed, so the repair's end point, not the period, sets most of the figure, and the worst core path changed in each run: `u_load_queue.load_head[0]` to the buffer control's `slot_line[1][8]` in run I, `u_store_queue.store_head[0]` into the store queue's masks in run J, and the response FIFO's read pointer into the data buffer's write data in run K. The worst mem_clk path stays the input `mrsp_valid` into the response FIFO. Every output meets setup at SS (worst 289.7 ps in run I, `mreq_valid`).

Run I is the only pair inside the aim on both clocks, so the start is run I: core_clk 1475 ps and mem_clk 900 ps. At these periods T<sub>mem</sub> is 0.61 T<sub>core</sub>, so stores drain at one every second core cycle with the request FIFO keeping up, and a stream of misses is limited by the data-buffer port to one miss per 2 T<sub>core</sub>, against one line per 1.36 T<sub>core</sub> for the response FIFO in RTL and 1.76 T<sub>core</sub> in silicon (document "Load-store unit", section "FIFOs").
