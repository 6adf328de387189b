# Load-store unit: recovery at full size

The current tool was run on the frozen start (stock run 3c3d59c1) by `scripts/full_block.py lsu`, with the block's setup `tests/cases/lsu/setup.tcl`. Each result was judged by `bin/chinook judge -signoff signoff/lsu.toml -decks flow/lsu/config.mk`: signoff and OpenSTA on start and result in all three scenes, violations added by endpoint and pin, leakage by signoff's instance table, area, and signoff's drc, lvs and equiv on a GDS streamed from the result. The machine was shared with the nine-lane vector unit's every-edit run and with signoff runs (load average 9 to 23).

The figures below come from e4e8897 (stage keys 3a7e3a98 for swaps only and 2c98fac6 for every edit), whose setup has the block's own swap slew margin of 3% (engine error record of the load-store unit). The first runs of the stage on 0f945af, with the vector unit's 2%, gave the same every-edit result and a swaps-only result 0.01 uW higher. Their engine error set the margin.

![placement of the every-edit result by flavor: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](all_placement.png)

## Results

| bar, after extraction | start | swaps only | every edit | verdict |
|---|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table (uW) | 56.72 | 36.31 (36.0% lower) | 36.29 (36.0% lower) | met (bar 20%) |
| of it in SLVT, LVT and RVT cells (uW) | 49.33, 3.89, 3.49 | 28.81, 3.79, 3.71 | 28.89, 3.68, 3.72 | |
| func_SS setup WNS by signoff and OpenSTA (ps) | -77.95 | -66.76 | -66.64 | met |
| func_SS setup TNS by OpenSTA (ps) | -63,927.76 | -63,909.54 | -63,749.11 | met |
| worst setup slack at func_TT and func_FF (ps) | 112.20, 201.98 | 112.20, 201.99 | 112.30, 201.99 | met |
| worst hold slack at func_SS, func_TT and func_FF (ps) | 13.99, 8.73, 6.04 | 13.99, 8.73, 6.04 | 13.99, 8.73, 6.04 | |
| hold, slew and capacitance violations added, three scenes | | none | none | met |
| cell area (um2) | 3,686.39 | 3,686.39 | 3,684.91 | met |
| signoff placement, routing, frozen, drc, lvs and equiv | | pass | pass | met |
| tool time, reroutes excluded (aim 40 minutes) | | 7.8 minutes | 12.1 minutes, held route counted in | met |

The stock flow's 441 slew pins at func_SS and 122 at func_TT and the two capacitance pins that OpenSTA counts at func_FF stay in both results, one slew pin cleared in each. By the tool's own figure leakage fell from 50.59 uW to 31.43 uW with swaps only and to 31.41 uW with every edit (37.9% both), so signoff's saving lies 1.9 points below the tool's on this block.

## Swaps only

The run took 467 s of tool steps: inputs 42 s, start 52 s, four rounds of 3,864, 515, 116 and 48 swaps (139, 65, 60 and 53 s), none undone, and outputs and judgement 57 s. Round 4 saved 1.1% of what the rounds had saved, so recovery stopped. SLVT cells went from 3,408 to 1,754, and RVT cells from 20,056 to 21,661. The stage took 1,289 s with its judgement (816 s, peak 5.5 GB).

## Every edit

The null ECO of the structural plan's 52 nets took 222 s with the held route. It moved func_SS WNS by 0.0684 ps and TNS by 513.85 ps, func_TT WNS by 0.1002 ps and func_FF WNS by 0.0005 ps. Its largest endpoint change was 6.33 ps (func_FF) and its largest hold change 0.70 ps (func_SS), below the setup's reroute guards of 23 and 7 ps. The run's setup limits are the start less this noise.

The plan held 20 removals, all hold buffers, and 5 downsizes. The check before the route found the hold check of `u_response_fifo.entries[0][179]/D` at func_FF missed, 21.72 ps against 22 ps of hold guards, and dropped the one removal in its region. The other 24 edits were routed at once with the held route, and the mend made no swap. Recovery made 3,794, 535, 134 and 67 swaps in four rounds, none undone. The run removed 19 of the start's 904 hold buffers and no other buffer, and downsized 5 drivers.

| step | seconds | peak MB |
|---|---|---|
| inputs | 31.9 | 733 |
| start | 39.5 | 1,079 |
| plan | 3.5 | 1,079 |
| check before the route | 90.9 | 1,180 |
| structural (edits, held route, extraction) | 237.5 | 5,907 |
| mend | 4.8 | 1,089 |
| rounds 1 to 4 | 140.4, 58.6, 41.5, 40.2 | 1,299 |
| outputs | 9.5 | 666 |
| judgement | 25.1 | 849 |
| total | 723.3 | 5,907 |

The stage took 1,716 s with the null ECO and its judgement (679 s), at 5.9 GB. The change list equals the one of the release 1.0 tool's first run on this block byte for byte (first-run record), so neither the fixes since release 1.0 nor the 3% slew margin changed the every-edit result on this block.

## Gate simulation, whole-die DRC and replay

signoff's gate simulation passed on the every-edit result (stage gatesim, 24 of 24 items, 41 s).

The replay stage replayed the change list in a fresh session on the start (25 structural edits with the held route, then 4,530 swaps, 113 s), and the replayed block's netlist, placement and routed nets equal the run's, with the stock database unchanged. Judged afresh in the tool's sessions, every scene figure of its record equals the run's (stage replay, 172 s at 5.8 GB). On 0f945af the same stage had failed after a replay that itself passed, because the run's setup named its null-ECO record under the every-edit stage's partial folder, which the stage renames when it ends. 957ea96 gives the replay the record where it lies. A second attempt on 957ea96 failed on the run's netlist, because a new every-edit stage had started and deleted the folder it was reading; stages of one block must not run over each other's inputs, and that overlap was made by hand.

The whole-die DRC comparison of this result against the start (stage drc) did not finish on e4e8897, because the machine stopped with 20 of the result's 82 windows run. It ran to the end on 0dda0a6 (key 5a6cd176, the same as before, 1,086 s with five jobs, 0.5 GB) and failed. The deck ran on all 100 windows of the start and on the 82 windows whose shapes the result changed, and the result adds 4 markers and loses 2:

    drc_compare: 258 rules on 100 windows, 82 of them changed in the result; markers: start 25635, result 25637, added 4, gone 2
    drc_compare:   M4.S.5: start 668, result 666, added 0, gone 2
    drc_compare:   V5.M6.AUX.2: start 1497, result 1501, added 4, gone 0
    drc_compare: FAIL: the result adds 4 markers

V5.M6.AUX.2 asks that a V5 via be exactly as wide as the M6 wire across its length, a rule that the router does not hold and that the stock route breaks 1,497 times on this start, so signoff's DRC leaves it unjudged. Every added marker lies on a V5 via of a net that the structural batch's held route rerouted: two on `net8868`, driven by `rebuffer8869` (downsized from BUFx3 to BUFx2), and two on `_08234_`, driven by `place5764` (downsized from BUFx5 to BUFx3). The swaps change no wire. So this result fails the whole-die DRC judgement through its held route. `scripts/full_block.py` stops at a failed stage, so gate simulation and the replay of the 0dda0a6 result were run after it with `--only gatesim replay`, and both passed again (65 s, and 262 s at 5.7 GB).

## Release 2.0 code (20b79ad)

The block was run again with `make full-lsu CORES=6` in a clone of 20b79ad, whose setup names the rule check (`runs/drc_via_rule.md`) and whose comparison checks V5.M6.AUX.2 as the rule reads. The stock stage was taken from its content-keyed folder, built in the same clone from an empty build folder on 0dda0a6 (stock key 3c3d59c1, unchanged since), and every later stage ran anew beside the nine-lane stages at a load average of 7 to 19.

| stage | key | time | peak | verdict |
|---|---|---|---|---|
| start | c36f9948 | 223 s | 0.9 GB | pass |
| swap | cf370250 | 1,739 s | 5.5 GB | pass |
| all | 4e5bbf8f | 2,127 s | 5.8 GB | pass |
| drc | 939f7032 | 706 s | 0.4 GB | pass |
| gatesim | 5ec43973 | 69 s | 0.9 GB | pass |
| replay | 3f3a2805 | 258 s | 5.7 GB | pass |

Every figure of the results table above came out the same: 36.31 uW with swaps only and 36.29 uW with every edit by signoff's instance table, func_SS WNS -66.64 ps and TNS -63,749.11 ps, area 3,684.91 um2, no violation added, signoff placement, routing, frozen, drc, lvs and equiv passing. The plan kept the same 19 hold-buffer removals and 5 downsizes after one held route. The tool's steps took 555 s with swaps only and 806 s with every edit, the held route and the rule check counted in.

The rule check screened the held route's 31 boxes in 24 s and found no marker added. Its window reports were already in the build's DRC cache from an earlier stopped run of the same route, whose screen took 260 s with six jobs (8.4 s of XOR, 1,231 s of deck time). The whole-die comparison passed:

    drc_compare: 260 rules on 100 windows, 82 of them changed in the result, deck 3468.8 s; markers: start 25635, result 25637, added 0, waived 4, gone 2
    drc_compare:   V5.M6.AUX.2 as shipped: start 1497, result 1501, added 0, waived 4, gone 0
    drc_compare: PASS: the result adds no marker that fails (4 waived)

The four waived markers are those of 0dda0a6 above, the V5 cuts of the M6 wires of `net8868` and `_08234_`, and the rule as worded finds none on either side. Gate simulation passed 24 of 24 items, and the replay gave the run's netlist, placement, routed nets and every judged figure (`PASS replay_full`).
