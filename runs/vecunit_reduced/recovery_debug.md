# Reduced vector unit: first flavor-recovery runs

These runs developed flavor recovery on a reduced vector unit routed by the stock flow before the lane's multiply was pipelined (core_clk 550 ps, io_clk 300 ps, stock run key 5228a514), in mode func only, with swaps only. The half mode was left out because that block had lost the divided clock's buffer in the flow's buffer removal, so its half SDC matched nothing; the flow now keeps the buffer. The database and SDC were frozen copies, so the runs compare with each other.

## Run 1: engine as first written

Round 1 chose 1,529 swaps. After OpenSTA retimed the round, SS TNS was 156 ps worse than the start and 31 failing endpoints at SS (33 at TT) had got worse, so the review undid 1,521 of them and the run saved almost nothing.

    review: func_SS has 31 items that got worse and break their target
    review: func_SS needed 1480 more undos for WNS and TNS
    review: 1521 of 1529 swaps undone, predicted fail

Every endpoint that broke was an rsp_data port. The export gives each pin its latest arrival over every clock and exception but its worst slack, and on the response FIFO's read logic the latest arrival comes from a core_clk path under the crossing's maximum delay while the worst slack comes from the io_clk read-pointer path. The engine picked each gate's input by arrival, so it never saw a slowdown on the path that set the slack (a swap that added 3.7 ps at one gate input was predicted to cost rsp_data[17] nothing and cost it 10.05 ps). The engine now places each arc by its input pin's slack, and carries changes below the 0.1 ps propagation cutoff at pins near or below the guard.

## Run 3: after the fix (engine commit 9943929)

| scene | WNS start (ps) | WNS result (ps) | TNS start (ps) | TNS result (ps) | new hold, slew, cap violations |
|---|---|---|---|---|---|
| func_SS | -340.36 | -339.96 | -41393.5 | -41369.6 | 0, 0, 0 |
| func_TT | -97.19 | -96.85 | -4475.1 | -4456.6 | 0, 0, 0 |
| func_FF | 10.65 | 10.65 | 0 | 0 | 0, 0, 0 |

| flavor | cells start | cells result | leakage at TT start (uW) | result (uW) |
|---|---|---|---|---|
| SLVT | 2,986 | 1,805 | 51.75 | 35.36 |
| LVT | 427 | 1,403 | 0.56 | 1.93 |
| RVT | 2,359 | 2,564 | 0.39 | 0.42 |
| total | | | 52.71 | 37.71 (-28.5%) |

Round 1 kept 1,386 of 1,455 swaps. Round 2 chose 925 swaps and the review undid all of them, because 14 echo_data endpoints at SS lost 3.37 ps where the engine predicted nothing: paths of the two clock domains share whole pin chains, and one slack per pin cannot tell them apart. Cell area was unchanged and the 56 slew violations at SS that the stock flow left stayed as they were. The run took 197 s (inputs 14.6, start 22.7, round 1 47.3, round 2 67.9, outputs 17.0, judgement 25.1).

Not checked in these runs: the half mode, structural edits, replay, and signoff's own judgement of the result.
