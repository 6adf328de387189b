# Vector unit with nine lanes: recovery at full size

Each run below is a stage of `scripts/full_block.py vecunit9` on the frozen start (stock run b1417392, bb1e32f), with the block's setup `tests/cases/vecunit9/setup.tcl`, judged by `bin/chinook judge -signoff` with signoff's drc, lvs and equiv on a GDS streamed from the result. The machine was shared with two stock flows of the load-store unit and other jobs (load average 15 to 20).

## Swaps only (d1723b9, stage key 63a1c9bd)

![placement by flavor after the swaps: SLVT red, LVT amber, RVT green, SRAMs grey](swap_placement.png)

Recovery made 7,977, 1,795 and 251 swaps in three rounds (22 undone by the scene-level undo) and stopped when round 3 saved less than 2% of the total. The change list holds 10,045 swaps. The same run on the code before d1723b9, whose sessions returned a flavor map with masters missing, made the same swaps in each round and saved the same leakage by the tool's figure.

| bar, after extraction | start | result | verdict |
|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 101.79 uW | 62.48 uW, 38.6% lower (bar 20%) | met |
| leakage by flavor, SLVT / LVT / RVT | 90.54 / 5.93 / 5.32 uW | 52.02 / 4.62 / 5.84 uW | |
| setup WNS and TNS, func_SS | -89.13 ps, -17,113.50 ps | -88.94 ps, -17,097.06 ps | met |
| setup WNS and TNS, half_SS | -34.86 ps, -2,150.57 ps | -34.79 ps, -2,142.26 ps | met |
| setup at TT and FF, both modes (worst slack) | 49.49 and 92.09 ps | 49.51 and 92.11 ps | met |
| hold, slew and capacitance violations added, six scenes | | none (slew pins at SS 2,156 to 2,097) | met |
| cell area | 7,020.50 um2 | 7,020.50 um2 | met |
| signoff placement, routing, frozen, drc, lvs, equiv | | pass | met |
| tool time (aim 40 minutes) | | 16.6 minutes: inputs 91 s, start 97 s, rounds 245, 325 and 132 s, outputs 29 s, judgement 75 s | met |

By the tool's own figure leakage fell from 148.27 to 88.63 uW (40.2%). The judgement took 1,558 s, of which signoff took 459 s on the start and 481 s on the result, OpenSTA 221 s and the decks 397 s. The whole stage took 2,586 s with a peak of 8.7 GB. Gate simulation and the replay of this result were not run.

## Every edit, first attempt (d1723b9, stage key 1e1c0ab2): stopped by the kernel for lack of memory

The stage measured the null ECO of the structural plan (133 removals, 100 of them hold buffers, and 75 downsizes on 424 nets) in 615 s with a peak of 15.9 GB, and it gave the same figures as the first run of release 1.0 (func_SS WNS 0.0333 ps and TNS 3.37 ps, largest endpoint change 19.70 ps, largest hold change 4.51 ps). The run then planned the same 208 edits, and the check before the route dropped three hold buffers on one SRAM input:

    chinook: check 1 before the route: 208 edits, 133 nets estimated, 2 items missed, 3 edits in their regions, 122.588 s (29.688 s to estimate)
    chinook: check 2 before the route: 205 edits, 130 nets estimated, 0 items missed, 0 edits in their regions, 104.382 s (17.265 s to estimate)

`hold16126`, `hold16127` and `hold16140` were dropped for `u_vecunit.g_pair[4].u_ob/wd_in[8]` at func_FF, whose hold slack the estimate put at 21.20 ps against the 22 ps of the structural and reroute hold guards. This is the first full-size run in which the check dropped edits and kept the rest.

The held route of the remaining 205 edits was then killed by the kernel at 13.2 GB, 60% into its first pass, while two stock flows of the load-store unit were in their detailed routes (about 9 GB each) beside it:

    chinook: failed: session route_structural stopped: ... Completing 60% with 94 violations. | elapsed time = 00:01:02, memory = 12452.06 (MB).
    Out of memory: Killed process 15554 (openroad.bin) total-vm:13932364kB, anon-rss:13191156kB

This is the overlap that review row L5 warns of, and the stage was started beside the two routes by hand, against the rule that a vector unit's six-session run does not share the machine with other detailed routes. No figure of this attempt is kept beyond those above. The stage is run again alone.

## Every edit, second attempt (e4e8897, stage key d9008664): the machine stopped during its judgement

The stage was run again with no other vector-unit route or six-session run beside it. Its figures below were read from the stage's logs while it ran. The machine stopped while `bin/chinook judge -signoff` was judging the result, and the stage folder was lost with it, so the result was never judged and no bar is claimed from it.

The null ECO took 893 s and gave the same figures as before (func_SS WNS 0.0333 ps and TNS 3.37 ps, largest endpoint change 19.70 ps, largest hold change 4.51 ps). In the first attempt of the run, the check before the route again dropped the three hold buffers on `g_pair[4].u_ob/wd_in[8]` (21.20 ps against 22 ps at func_FF), and the held route of the rest took 1,471 s at a peak of 16.0 GB, releasing one held net (`_041363_`). The mend then found func_SS WNS at -89.1681 ps against the start's -89.1323 ps with 0.0333 ps of noise, so it reverted 35 edits and the run planned again. In the second attempt the check dropped one more edit (a slew check on `_089378_/A`), the held route of the other 169 edits took 1,090 s, and the mend passed. Recovery then made 7,940, 1,893 and 266 swaps in three rounds.

| figure, from the run's own log | start | result |
|---|---|---|
| standard-cell leakage at TT, the tool's figure | 148.27 uW | 88.04 uW, 40.6% lower |
| removals | | 74 hold buffers and 32 other buffers |
| downsizes | | 63 |
| cell area | 7,020.50 um2 | 7,011.39 um2 |
| run time | | 3,904 s, of which about 32.6 minutes were tool steps other than the two held routes |

The tool's figure ran 2 points above signoff's on the swaps-only run, so this result would have been expected near 38% by signoff. The release run of `scripts/full_block.py vecunit9` repeats the stage on the same code.
