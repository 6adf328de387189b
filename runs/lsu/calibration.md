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

Three candidate pairs around those figures, started together at 13:02 with four threads each, beside the nine-lane vector unit's route:

| run | core_clk (ps) | mem_clk (ps) | stock key |
|---|---|---|---|
| A | 1350 | 830 | daf6f595 |
| B | 1400 | 860 | 7757c4ad |
| C | 1450 | 890 | 688cb959 |
