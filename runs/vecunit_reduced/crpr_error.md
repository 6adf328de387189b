# Reduced vector unit: CRPR credit and the swap guard

The swap-only run of the reduced block was made again on stock run c1fa1a97, and each round's prediction was compared with OpenSTA's export after the round. The largest optimistic setup error was a CRPR credit that OpenSTA gives a side input from the path it joins, and the largest removal error came from the early delay of a swapped inverter at its total load. Both are fixed, in c6299e5 and 80e0fe4, and the largest optimistic error over every check is now 3.61 ps, so the reduced setup's swap guard is 4 ps again.

## Runs

Each run uses `tests/cases/vecunit_reduced_swap/setup.tcl`, a copy of the reduced setup with `edits swap`, `threads 4` and the 4 ps guard that the engine error is judged against:

    bin/chinook run tests/cases/vecunit_reduced_swap/setup.tcl -out build/run1

| run | code | rounds: swaps (undone) | leakage at TT (uW) | bars passed |
|---|---|---|---|---|
| run 1 | 2f6a50f | 848 (96), 286, 34, 11 | 32.48 to 24.63 (24.2%) | 32 of 32 |
| run 5 | 80e0fe4 | the swaps of run 1 | 32.48 to 24.63 (24.2%) | 32 of 32 |
| run 8 | c6299e5 | 827, 238, 41, 30 (none undone) | 32.48 to 24.45 (24.7%) | 32 of 32 |

Each run took 70 to 110 s on a lightly loaded machine. Run 5 chose exactly the swaps of run 1, because its change reaches only the early view, which a move to a slower flavor improves.

Each state of run 1 (start, `round1`, `round1_undone`, `round2` to `round4`) was exported again with the Tcl layer of c6299e5 (`bin/chinook export SETUP -out DIR -changes FILE`, with the change list up to that state), and each engine predicted each round's own swaps (`work/roundN.tsv`) from the export the round started from:

    scripts/engine_error.py ENGINE BEFORE build/run1/work/roundN.tsv AFTER OUT --threads 4

The engine of 2f6a50f gives the same errors on these exports as on the run's own.

## Setup: CRPR credit of another path

The largest optimistic setup error of 2f6a50f was 6.55 ps at func_SS in round 1, on `u_vecunit.g_lane[0].u_lane.cross_low_high[2]$_DFFE_PP_/D` (predicted 276.87 ps, read 270.32 ps). `report_checks -path_delay max -format full_clock_expanded` in a scene session before and after the round:

    before  Startpoint: u_vecunit.g_lane[0].u_lane.operand_a[1]$_DFFE_PP_
                   36.919  946.207   clock reconvergence pessimism
                          260.803   slack (MET)
    after   Startpoint: u_vecunit.u_sequencer.execute$_DFF_PN0_
                   29.761  939.048   clock reconvergence pessimism
                          270.320   slack (MET)

The round moved `place1282` and `place1281` (BUFx3, on the path from `execute`) to slower flavors and sped up the path from `operand_a[1]`. The two paths meet at `_8264_`. OpenSTA's slack of the side input `_8264_/B` is 315.04 ps with CRPR on and 278.12 ps after `sta::set_crpr_enabled 0`, so it carries the 36.92 ps credit of the `operand_a[1]` path, while the path from `execute` gets only 29.76 ps, the credit at `clkbuf_0_u_vecunit.core_clock/Y`. The export gave the engine the pin's slack, which is right for the pin and 7.16 ps too high for the path behind the side input. The earlier 7.16 ps error at `alu_out[0]` (06e4c9a) has the same form, and it reads 2.12 ps on this run.

## Removal: early delay at the total load

The largest optimistic removal error of 2f6a50f was 4.91 ps at func_SS in round 3, on `u_vecunit.u_sequencer.remaining[0]$_DFFE_PN0P_/RESETN` (predicted 97.86 ps, read 92.96 ps). `report_checks -path_delay min` before and after:

    before  56.222  136.120   40.120  361.351 ^ _8529_/Y (INVx6_ASAP7_75t_L)
                              -29.761  240.738   clock reconvergence pessimism
                               47.001  287.739   library removal time
                                        86.477   slack (MET)
    after   56.222  163.606   51.719  371.886 ^ _8529_/Y (INVx6_ASAP7_75t_R)
                              -29.761  240.738   clock reconvergence pessimism
                               51.132  291.870   library removal time
                                        92.959   slack (MET)

The credit did not change. The engine moved the early arrival at `RESETN` by 16.32 ps against the 10.61 ps that OpenSTA read, because it took the INVx6's table difference at the exported 65.0 fF (17.2 ps on the arc), while OpenSTA's delay comes from an effective capacitance well below it (11.6 ps). The removal time's rise with the data slew (4.13 ps) was predicted as 4.93 ps.

## Fix

From 80e0fe4 an arc's early delay moves by the smaller of the table differences at the load that gives the exported early delay and at the total load (user guide, "Timing model", "Early delay of a swapped cell"). On the same round `remaining[0]/RESETN` is predicted at 90.46 ps against the 92.96 ps read.

From c6299e5 the export gives each pin's slack with CRPR switched off (`crpr_S.tsv`), and where the engine places an arc by the slack of its input, it takes that slack no higher than the slack without credit plus the credit at the common clock pin of the input's launching and capturing registers (29.76 ps at `_8264_/B`). Every other use of a slack keeps the exported one (user guide, "Timing model", "CRPR credit"). The export of a scene takes about 1 s more on this block.

Two other forms were tried and dropped. 54626b1 bounded every pin's slack, budgets and endpoint moves included. It fixed `cross_low_high[2]/D` but read other endpoints too high, because it moved an endpoint's exported slack by a change taken on bounded slacks. An engine that predicted every endpoint from bounded slacks alone (not committed) was safe on these swaps (3.61 ps of setup, 0.42 ps of removal), but pessimistic by up to the whole credit (p99 44 ps of setup and 48 ps of hold at func_SS in round 1), and in a run its review undid 419 of round 1's 729 swaps and the run saved 7.4%.

## Largest optimistic errors

Over rounds 1 to 4 of run 1 and all six scenes, in ps (predicted less read):

| check | 2f6a50f | 80e0fe4 | 54626b1, every pin bounded | c6299e5 |
|---|---|---|---|---|
| setup | 6.55, `cross_low_high[2]/D`, func_SS, round 1 | 6.55, the same | 9.40, `u_sequencer.address[6]/D`, func_SS, round 1 | 3.61, `combined[15]/D`, func_SS and half_SS, round 1 |
| recovery | 0.50, `u_sequencer.remaining[5]/RESETN`, half_FF, round 1 | 0.50, the same | 0.50, the same | 0.50, the same |
| hold | 2.91, `u_rsp_fifo.entries[0][24]/D`, half_SS, round 3 | 2.91, the same | 10.59, `u_sequencer.data[4]/D`, half_SS, round 1 | 2.91, `u_rsp_fifo.entries[0][24]/D`, half_SS, round 3 |
| removal | 4.91, `u_sequencer.remaining[0]/RESETN`, func_SS, round 3 | 0.42, `u_sequencer.remaining[4]/RESETN`, half_FF, round 2 | 0.42, the same | 0.42, the same |

The pessimistic side grew with the bound: the largest pessimistic setup error at func_SS in round 1 went from 42.22 to 55.88 ps (p99 14.90 to 18.37 ps).

On run 8's own rounds, with c6299e5's own exports, the largest optimistic errors are 3.61 ps of setup (`combined[15]/D`, func_SS and half_SS, round 1), 0.50 ps of recovery, 2.92 ps of hold (`entries[0][24]/D`, half_SS, round 4) and 0.42 ps of removal. `combined[15]/D` was predicted at 4.09 ps of setup at func_SS and read 0.47 ps, so it stayed passing, held by the 4 ps guard. By the rule of the user guide ("Guards, margins and budgets", "Swap guard") the reduced setup's guard is 4 ps from f510173.

## End-to-end test

`tests/run_tests.sh build/cmake -R 'e2e_reduced_run|e2e_reduced$'` on f510173 (the 4 ps guard), with `STOCK_CACHE` and `NOISE_CACHE` set and the setup's `threads` set to 4 for the run (not committed), passed both tests: `e2e_reduced_run` in 605 s and `e2e_reduced` in 154 s. The null-ECO cache missed, because the tool's code changed, and the null ECO of 14 nets was measured again (240 s; WNS noise 0.05 ps at func_SS and 0.20 ps at half_SS). The structural batch (6 removals and a downsize, 14 nets) was kept after one attempt, and four rounds of recovery made 1,176 swaps with 1 undone. The judgement by signoff and by OpenSTA on signoff's SPEF:

    ok: signoff placement passes on the result (pass)
    ok: signoff routing passes on the result (pass)
    ok: signoff frozen passes on the result (pass)
    ok: standard-cell leakage at TT 0.029339 mW at the start, 0.022565 mW in the result (23.1% lower, at least 20% needed)
    ok: cell area 802.56 um2 at the start, 802.10 um2 in the result
    ok: func_SS: signoff setup WNS -55.41 ps against start -56.38 ps, noise 0.05 ps
    ok: func_SS: OpenSTA TNS -7049.16 ps against start -7050.12 ps, noise 58.80 ps
    ok: half_SS: signoff setup WNS -55.12 ps against start -55.37 ps, noise 0.20 ps
    ok: half_SS: OpenSTA TNS -6033.10 ps against start -6034.53 ps, noise 60.63 ps

Every scene passed every bar, with no hold, slew or capacitance violation added (24 verdicts in the six scenes, all `ok`). The tool's own figure is 32.48 to 23.89 uW (26.5%). `e2e_reduced` leaves `tests/known_misses.tsv`.

The two tests were run again on 0bebb5c (the loop guard of the clock trace) in the same way and passed with the same swaps, structural batch and figures (678 s and 166 s). 0bebb5c also gives the errors of c6299e5 in the table on run 1's swaps, and its swap-only run (run 9) equals run 8.

An earlier run of the two tests on 80e0fe4 (8 ps guard, no CRPR bound) dropped its structural batch again and saved 22.4% by the tool's figure, and its judgement was stopped when the bound was taken up, so it has no signoff figure.

## Commits

| commit | change |
|---|---|
| 1119647 | specification of a bound on every pin's slack with the scene's smallest credit, and of the early delay at the effective load |
| 54626b1 | `crpr_S.tsv`, the bound on every pin's slack with the credit of its common clock pin, the early delay |
| 3830abf | specification follows 54626b1 |
| 80e0fe4 | the bound and `crpr_S.tsv` taken out, the early delay kept |
| 0c7ed9a | specification follows 80e0fe4 |
| c6299e5 | `crpr_S.tsv` again, the bound on a side input's slack where arcs are placed |
| f510173 | the reduced setup's swap guard back to 4 ps |
| 8d7cfb3 | specification follows c6299e5 and f510173 |
| 0bebb5c | the clock trace ends at a loop in the clock network |


## Not run or not checked

- The 2.91 ps hold error on `entries[0][24]/D`, a swapped register's own check, was not traced.
- The bound assumes that OpenSTA gives no credit to a path launched from an input port or captured at an output port, and that a credit only grows along a clock path (true with this block's derates at every stage). Neither was checked against OpenSTA beyond the paths traced here.
- The engine tests were not extended, and none of them has a credit, since their timer gives none.
- The full vector unit was not run, so its 11 ps swap guard was not measured again.
- signoff's drc, lvs and equiv (`make decks-reduced`) and the replay test were not run on this code.
