# Load-store unit: recovery at full size

The tool of 0f945af (the same tool files as main at b6a93c1) was run on the frozen start (stock run 3c3d59c1) by `scripts/full_block.py lsu --cores 4 --only stock start swap all gatesim replay`, with the block's setup `tests/cases/lsu/setup.tcl`, which takes the eight-lane vector unit's guards and margins. Each result was judged by `bin/chinook judge -signoff signoff/lsu.toml -decks flow/lsu/config.mk`: signoff and OpenSTA on start and result in all three scenes, violations added by endpoint and pin, leakage by signoff's instance table, area, and signoff's drc, lvs and equiv on a GDS streamed from the result. The machine was shared with the nine-lane vector unit's every-edit run, the release 1.0 tool's first run on this block and signoff runs (load average 15 to 23).

![placement of the every-edit result by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](all_placement.png)

## Results

| bar, after extraction | start | swaps only | every edit | verdict |
|---|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table (uW) | 56.72 | 36.32 (36.0% lower) | 36.29 (36.0% lower) | met (bar 20%) |
| of it in SLVT, LVT and RVT cells (uW) | 49.33, 3.89, 3.49 | 28.82, 3.80, 3.71 | 28.89, 3.68, 3.72 | |
| func_SS setup WNS by signoff and OpenSTA (ps) | -77.95 | -66.76 | -66.64 | met |
| func_SS setup TNS by OpenSTA (ps) | -63,927.76 | -63,915.18 | -63,749.11 | met |
| worst setup slack at func_TT and func_FF (ps) | 112.20, 201.98 | 112.20, 201.99 | 112.30, 201.99 | met |
| worst hold slack at func_SS, func_TT and func_FF (ps) | 13.99, 8.73, 6.04 | | 13.99, 8.73, 6.04 | |
| hold, slew and capacitance violations added, three scenes | | none | none | met |
| cell area (um2) | 3,686.39 | 3,686.39 | 3,684.91 | met |
| signoff placement, routing, frozen, drc, lvs and equiv | | pass | pass | met |
| signoff gate simulation | | | 24 of 24 items | met |
| tool time, reroutes excluded (aim 40 minutes) | | 9.1 minutes | 12.5 minutes, held route counted in | met |

The stock flow's 441 slew pins at func_SS and 122 at func_TT and the two capacitance pins that OpenSTA counts at func_FF stay in both results, one slew pin of func_SS cleared. By the tool's own figure leakage fell from 50.59 uW to 31.44 uW with swaps only and to 31.41 uW with every edit (37.9% both), so signoff's saving lies 1.9 points below the tool's on this block.

## Swaps only

The run took 547 s: inputs 36 s, start 51 s, four rounds of 3,864, 515, 114 and 39 swaps (188, 85, 68 and 61 s), none undone, and outputs and judgement 56 s. Round 4 saved 1.0% of what the rounds had saved, so recovery stopped. SLVT cells went from 3,408 to 1,755, and RVT cells from 20,056 to 21,659. The stage took 1,681 s with its judgement (1,132 s, peak 5.5 GB).

## Every edit

The null ECO of the structural plan's 52 nets (export 69 s, null ECO 307 s with the held route, 223 s of it in the router) moved func_SS WNS by 0.0684 ps and TNS by 513.85 ps, func_TT WNS by 0.1002 ps and func_FF WNS by 0.0005 ps. Its largest endpoint change was 6.33 ps (func_FF) and its largest hold change 0.70 ps (func_SS), below the setup's reroute guards of 23 and 7 ps. The run's setup limits are the start less this noise.

The plan held 20 removals, all hold buffers, and 5 downsizes. The check before the route found the hold check of `u_response_fifo.entries[0][179]/D` at func_FF missed, 21.72 ps against 22 ps of hold guards, and dropped the one removal in its region. The other 24 edits were routed at once with the held route, and the mend made no swap. Recovery made 3,794, 535, 134 and 67 swaps in four rounds, none undone. The run removed 19 of the start's 904 hold buffers and no other buffer, and downsized 5 drivers.

| step | seconds | peak MB |
|---|---|---|
| inputs | 39.9 | 733 |
| start | 52.5 | 1,079 |
| plan | 4.0 | 1,079 |
| check before the route | 83.6 | 1,183 |
| structural (edits, held route, extraction) | 199.9 | 5,801 |
| mend | 4.9 | 1,089 |
| rounds 1 to 4 | 137.2, 67.5, 51.6, 58.4 | 1,299 |
| outputs | 14.8 | 666 |
| judgement | 35.1 | 849 |
| total | 749.5 | 5,801 |

The stage took 2,093 s with the null ECO and its judgement, at 5.8 GB. The change list, the record and the leakage of each round equal those of the release 1.0 tool's first run on this block (first-run record) to the last digit, so the fixes since release 1.0 changed nothing on this block. The setup's vector-unit guards were kept, and this block's own engine error was not measured for this record.

## Gate simulation and replay

signoff's gate simulation passed on the every-edit result (24 of 24 items, 64 s). The replay stage failed on 0f945af after the replay itself had run: the run's setup named its null-ECO record under the stage's partial folder, which the stage renames when it ends, so the judgement of the replayed block stopped with the record missing. 957ea96 gives the replay the record where it lies, and the stage is run again on it.
