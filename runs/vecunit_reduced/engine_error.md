# Reduced vector unit: engine error against OpenSTA

The engine's predicted slacks were compared with OpenSTA on the reduced vector unit, in mode func with swaps only, at SS, TT and FF. Two runs decided the changes below. The debug run of 2026-12-21 before the fixes kept 1,386 of round 1's 1,455 swaps and undid all 925 swaps of round 2. The debug run of 2026-12-21 after the fixes kept every round.

## Method

For each recovery round N, `chinook-engine predict` was run with the round's own swaps (`work/roundN.tsv`) on the export the round started from, and its slacks were compared with OpenSTA's export of the state after the round, before any undo. The run now keeps that export as `work/export/roundN` and writes the state after the undo to `work/export/roundN_undone`. For the earlier run, which had overwritten its round exports, the state after each round was rebuilt with `bin/chinook export SETUP -changes FILE` from its change list.

An error is the predicted slack less OpenSTA's, so a positive error is optimistic. Setup takes recovery with it and hold takes removal. Slew and capacitance are compared as limit slack. Every endpoint and limit pin was predicted except 31 slew and 31 capacitance pins in each scene, the outputs of clock load cells, which have no net in the export.

## Round 2 of the earlier run

Round 2 broke 14 SS setup endpoints `u_vecunit.u_sequencer.echo_data[*]`, each by 3.37 ps, where the engine had predicted no change. Both paths into `echo_data[20]` are core_clk paths, and they differ in launch register and in CRPR credit:

    Startpoint: u_vecunit.u_rsp_fifo.u_read_pointer_sync.data_out[2]$_DFF_PN0_
      46.80  802.04   clock reconvergence pessimism
             -54.89   slack (VIOLATED)                      (after round 1)

    Startpoint: u_vecunit.u_sequencer.remaining[0]$_DFFE_PN0P_
      37.63  792.88   clock reconvergence pessimism
             -58.26   slack (VIOLATED)                      (after round 2)

Round 2 moved `_8237_` and `_8255_` (HAxp5) from L to R and slowed the second path by 12.8 ps at `_5269_/Y`. That pin and `_5272_/Y` after it carry paths to other failing endpoints as well, and `_5272_/Y` has a worst slack of -77.96 ps. The engine bounded the budget of `_5269_/Y` by the relaxation of the endpoint of its own worst path, which failed by more at the start, so the slowdown fitted. The same path had only 9.4 ps of slack against the target of `echo_data[20]`, and 12.8 less 9.4 is the 3.37 ps that OpenSTA showed. A separate table per clock would not have told these paths apart, because both belong to core_clk. No format change was made.

The budget of a pin is now its worst slack plus the smallest relaxation of any endpoint in its fanout, which is a lower bound for every endpoint downstream. The prediction itself is unchanged, so on the same swaps the SS setup error is still 3.37 ps, but the engine no longer chooses such swaps.

The review undid all of round 2 because its own prediction has the same blind spot in the other direction. Undoing the swaps speeds a path that is not the worst at `_5272_/Y`, so the engine predicted no gain and kept undoing. With the budget fix no round of the later run broke an endpoint, and this path was not exercised again.

## Slew

The worst slew underestimates were all on nets driven by HAxp5 SN. OpenSTA reports the slew of the driver waveform there, which is half again the table value:

    Table value = 64.79
    Slew = 64.79
    Driver waveform slew = 94.00

The engine added the table difference to the exported slew, so a change from SL to L read +8.1 ps where OpenSTA gave +16.1 ps. A slew increase is now scaled by the square of the exported slew over the table slew, clamped between 1 and 4. A second fault hid behind it. The R library has non-unate timing groups for HAxp5 that L and SL lack, and an arc exported as non-unate was matched to those groups alone, so a move from L to R predicted the SN slew to fall by 9 ps. A non-unate arc now takes every group.

The FF slew error of 3,689 ps in round 2 was the SN limit. HAxp5 SN has no max_transition of its own, so the library default applies, which is 4,000 ps in SL and L and 320 ps in R. The Liberty reader ignored `default_max_transition` and kept the old limit after a swap to R. It now applies the default to every pin without a limit (and `default_max_capacitance` to outputs).

## Error before and after

Before is the engine at the start of this work on rounds 1 and 2 of the earlier run. After is the fixed engine on rounds 1 to 5 of the later run, whose swaps differ. Figures are in ps (fF for cap).

| Scene | Check | Before max | p99 | Optimistic | Pessimistic | After max | p99 | Optimistic | Pessimistic |
|---|---|---|---|---|---|---|---|---|---|
| func_SS | setup | 3.37 | 0.37 | 3.37 | 0.60 | 0.60 | 0.07 | 0.06 | 0.60 |
| func_SS | hold | 2.92 | 0.71 | 0.72 | 2.92 | 1.51 | 0.35 | 0.72 | 1.51 |
| func_SS | slew | 9.60 | 1.01 | 9.60 | 1.62 | 6.77 | 0.38 | 6.22 | 6.77 |
| func_SS | cap | 0.06 | 0.01 | 0.01 | 0.06 | 0.06 | 0.01 | 0.01 | 0.06 |
| func_TT | setup | 3.12 | 0.49 | 3.12 | 0.72 | 3.12 | 0.20 | 3.12 | 0.49 |
| func_TT | hold | 1.34 | 0.25 | 1.34 | 1.01 | 1.28 | 0.12 | 1.28 | 0.64 |
| func_TT | slew | 5.53 | 0.64 | 5.53 | 1.70 | 4.06 | 0.34 | 3.16 | 4.06 |
| func_TT | cap | 0.08 | 0.01 | 0.01 | 0.08 | 0.08 | 0.01 | 0.01 | 0.08 |
| func_FF | setup | 3.46 | 0.40 | 0.06 | 3.46 | 0.54 | 0.12 | 0.03 | 0.54 |
| func_FF | hold | 0.42 | 0.16 | 0.27 | 0.42 | 0.27 | 0.08 | 0.27 | 0.22 |
| func_FF | slew | 3,689 | 1.07 | 3,689 | 1.70 | 3.19 | 0.31 | 3.19 | 2.16 |
| func_FF | cap | 0.07 | 0.01 | 0.01 | 0.07 | 0.07 | 0.01 | 0.01 | 0.07 |

On the same swaps as before (rounds 1 and 2 of the earlier run) the fixed engine gives the same setup and hold errors and a worst optimistic slew error of 6.27 ps at SS, 3.16 ps at TT and 3.19 ps at FF.

The largest optimistic setup or hold error after the fixes is 3.12 ps, at TT on `echo_data[26]` in round 2, where the FIFO read paths of core_clk and io_clk share pins. The swap guard of `tests/cases/vecunit_reduced/setup.tcl` is therefore 4 ps. The largest slew underestimate is 6.22 ps, 1.9% of the 320 ps limit, which the 2% margin covers.

The pessimistic outliers of up to 18 ps that were reported for round 1 were not seen in either run. The largest pessimistic timing error was 3.46 ps before and 1.51 ps after.

## Rounds after the fixes

The debug setup keeps its guard of 2 ps. Leakage is OpenSTA's at TT after each step, from a session that replayed the change list.

| Round | Swaps | Undone | Leakage at TT (uW) | Step time (s) |
|---|---|---|---|---|
| start | | | 52.71 | |
| 1 | 1,242 | 9 | 39.36 | 47.4 |
| 2 | 845 | 0 | 37.70 | 39.3 |
| 3 | 140 | 0 | 37.28 | 38.8 |
| 4 | 25 | 0 | 37.24 | 31.8 |
| 5 | 11 | 0 | 37.22 | 33.1 |

The result is 29.4% below the start, against 28.5% before, and every bar passed in the judgement. SS WNS went from -340.36 to -340.20 ps and SS TNS from -41,394 to -41,358 ps, TT WNS from -97.19 to -97.06 ps, and FF was unchanged. No hold, slew or capacitance violation was added and cell area did not change. The other steps took 12.9 s (inputs), 22.9 s (start), 14.8 s (outputs) and 21.2 s (judgement), and the whole run 264 s.

The 9 swaps undone in round 1 came from one TT endpoint, `u_vecunit.u_cmd_fifo.entries[0][16]$_DFFE_PP_/D`, whose setup slack moved from -22.2004 to -22.2005 ps. The review counts a loss of one unit in the last exported digit as a break.

## Not run or not checked

- Mode half, resizes and removals were not run, because the debug setup has mode func and swaps only.
- The reduced setup in `tests/cases/vecunit_reduced/` with its new 4 ps guard was not run end to end, and the block tests were not run.
- The full vector unit was not run.
- The slew scaling is an empirical fit to HAxp5 and was checked only on this block.
- The prediction still cannot follow a path that is not the worst at a shared pin, so the engine's own endpoint figures (`predict`, and the WNS and TNS that `review` predicts after an undo) can be off by a few ps there.
