# CI time

`make test` is the suite that CI runs through `.ci/run`. Its time depends on the cores it gets, on what else runs on the machine, and on whether the reduced block's stock run and the null ECOs of its tests come from their caches. This record keeps every measurement, oldest first. The README gives the latest.

The suite's time was measured on this machine (15 cores, shared with a full-size stock flow and other block runs) with six cores, the reduced stock run taken from its cache:

| commit | command | null-ECO cache | load average (1 min) | time |
|---|---|---|---|---|
| a414e09 | `make test CORES=6 TEST_JOBS=6` | empty, both null ECOs measured | 7 to 22 | 1,278 s |
| e932275 | `make test CORES=6 TEST_JOBS=6` | hit | 10 to 26 | 1,086 s |
| e099b61 | `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone | the check test's null ECO measured, because its key held the checkout's path | 6 to 23 | 1,277 s |
| 5e1d1d7 | `make test CORES=6 TEST_JOBS=6` | empty, both null ECOs measured | 7 to 29 | 1,658 s |
| 5e1d1d7 | `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone | hit | 4 to 10 | 1,073 s |
| 26f81fb | `make test CORES=6 TEST_JOBS=6` | empty, both null ECOs measured (the engine and the Tcl layer changed), beside three full-size stock flows and a full-size run | 17 to 26 | 1,887 s |
| 1dc8819 | `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone | stock hit, both null ECOs measured (the engine changed) | 8 to 20, beside two full-size stock flows | 1,628 s |
| aecfa46 | `make test CORES=4 TEST_JOBS=4` | stock hit, both null ECOs measured (the route joined their key) | 7 to 12 | 967 s |
| 02aaa65 | `make test CORES=4 TEST_JOBS=4` | stock hit, both null ECOs measured (the engine and the Tcl layer changed) | 13 to 14 where sampled | 1,549 s |
| 3490037 | `make test CORES=4 TEST_JOBS=4` | stock hit, both null ECOs measured (the Tcl layer changed) | 3 to 8 | 1,070 s |
| 2feaa55 | `.ci/run` from a fresh clone, every core (15, `CORES` and `TEST_JOBS` left to their defaults) | both hit | 0.1 to 5.5, nothing else at full size | 423 s |
| f6bf3f7 | `make test` in a fresh clone with an empty HOME, every core, `STOCK_CACHE` and `NOISE_CACHE` set to empty folders | both empty: the reduced stock run (about 9.5 minutes) and both null ECOs measured | 0 to 6.6 | 1,014 s |
| cc17a47 | `make test CORES=6 TEST_JOBS=6` with an empty HOME | stock hit, both null ECOs measured (the Tcl layer changed) | 12 to 21, beside two full-size runs | 1,482 s |
| 73fd6e9 | `make test CORES=6 TEST_JOBS=6` with an empty HOME | stock hit, both null ECOs measured (the reduced setup changed) | 4 to 10, beside the release's full-size run | 1,240 s |
| a3b08df | `.ci/run` from a fresh clone with an empty HOME, every core | both hit | 0.1 to 6.4 | 528 s |
| 2788cb0 | `nice -n 5 .ci/run` from a fresh clone, every core | both empty: the reduced stock run and three null ECOs measured | 12.7 to 30.6, beside four stock flows | 2,144 s |
| 2788cb0 | `nice -n 5 .ci/run` from a second fresh clone, every core | both hit | 12.9 to 26.5, beside four stock flows | 817 s |

With every core of an otherwise quiet machine, CI took 423 s on 2feaa55 with both caches hit and 1,014 s on f6bf3f7 with both empty. Beside four stock flows it took 817 s and 2,144 s on 2788cb0 (below). The README's known issues give the latest figures under "CI time".

## Where the time goes

`make test CORES=6 TEST_JOBS=6` took 1,086 s on e932275 with both caches hit, at a load average of 10 to 26 on 15 cores, and 1,278 s on a414e09 with the null-ECO cache empty. On 5e1d1d7 `make test` took 1,658 s with the null-ECO cache empty at a load average of 7 to 29, and then `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone at another path took 1,073 s for `make test` with both caches hit, at a load average of 4 to 10 (end-to-end run 317 s, check test's run 282 s). So the 20-minute aim is met with six cores, by 127 s at that load and by 114 s at a load of about 20 (e932275), and it can be missed on a busier machine. Before 5e1d1d7 the check test's null ECO was keyed on its setup variant with the checkout's path in it, so every fresh clone measured it again (1,277 s for a clone of e099b61), and the earlier figures from a fresh clone may have measured it too. With every core (15) and both caches hit, `.ci/run` from a fresh clone of 2feaa55 took 423 s for `make test` (117 passed, the six listed misses failed) at a load average of 0.1 to 5.5; With every core and both caches empty, `make test` in a fresh clone of f6bf3f7 took 1,014 s, the reduced block's stock run about 9.5 minutes of it, with the same 117 passes and six listed misses. With six cores every test that starts scene sessions runs alone, so the time is close to the sum of the tests (1,179 s). In the run with both caches hit the end-to-end run took 367 s (227 s of it in the structural step and its route), the check test's run 319 s, the judgement of the start 78 s and of the result 72 s, the nine fault tests 124 s, and the other 66 tests 215 s in all. The replay to the route line took 1.3 s and the check test's 3.7 s, where the routed replay of the check test's batch took 166 s by hand. The end-to-end batch was dropped on this stock run, so its list has no route line and the old routed replay would have been short as well. The same suite took 2,377 s on c14c83c at a load of about 17, with the end-to-end run at 895 s, and that run's code has not changed since, so most of the drop comes from a less loaded router and not from the changes of a414e09. The judgement of the start (`e2e_reduced_start`) reads nothing of the run and starts beside it where ten or more cores are free, which shortens the chain only when CI runs with more than six. The faults rebuild little: the engine baseline's whole build and tests took 17 s and each engine row 5 to 8 s, so nothing was changed there. signoff's DRC, LVS and equivalence check of the reduced result (457 s with four jobs on c14c83c) stay in `make decks-reduced`, because they would take the suite past 20 minutes. On 26f81fb `make test` took 1,887 s with both null ECOs measured, at a load average of 17 to 26 beside three full-size stock flows and a full-size run (the end-to-end run 675 s with its null ECO, the check test's run 802 s), and its four planted-fault tests failed because commits were made in the checkout during the run ("the checkout changed after the baseline"); `make faults` alone then passed on the unchanged checkout. On aecfa46, with the held route, `make test CORES=4 TEST_JOBS=4` took 967 s with both null ECOs measured at a load average of 7 to 12. The end-to-end run took 203 s with its null ECO, the check test's run 235 s, and the new test `held_route_reduced` 78 s. On 3490037 `make test CORES=4 TEST_JOBS=4` took 1,070 s with both null ECOs measured, at a load average of 3 to 8. 117 tests passed and the six listed misses failed. The end-to-end run took 219 s, the check test's run 239 s and `held_route_reduced` 85 s, and the tests added for review rows H1, H3, H4 and H6 took 64 s together.

## 2788cb0 beside four stock flows

Two fresh clones of 2788cb0 ran `.ci/run` as root, one after the other, each under `nice -n 5` with every core (`CORES` and `TEST_JOBS` left to their defaults, 15) and the empty HOME that the script sets. The stock and null-ECO caches had never been filled on this machine, so the first clone measured the reduced stock run and the three null ECOs that the suite keeps (the end-to-end run's, the check test's and `precheck_reduced_drop_one`'s), and the second took all four from the caches. Three load-store stock flows and the nine-lane stock flow ran beside both runs. The load average below therefore includes the suite's own load. It is the 1-minute figure that `.ci/run` prints at its start and end, and the range of samples taken every 10 to 15 s.

| clone | caches | `make test` | load average at start and end | load average, sampled | tests |
|---|---|---|---|---|---|
| first | both empty | 2,144 s | 12.7 and 17.7 | 12.7 to 30.6 | 144 passed, the six listed misses failed |
| second | both hit | 817 s | 12.9 and 21.1 | 12.9 to 26.5 | 144 passed, the six listed misses failed |

Both runs passed. Every failure was a listed miss with its listed reason, and no listed test passed, for example:

    FAIL noise_reroute_guard_from_record: the run's start export has guard_reroute 10, not 5; the export of the start has guard_reroute 10, not 5
    tests: 144 passed, 6 failed
    ci: done in 817 s, load average 21.08 22.75 22.72

With both caches hit the suite meets its 20-minute aim at this load, by 383 s. The end-to-end run took 204 s, the check test's run 231 s, `judge_signoff_bar_failed` 319 s, `precheck_reduced_drop_one` 204 s and `held_route_reduced` 121 s, and ctest 807 s in all. With both caches empty the suite took 36 minutes. The reduced stock run took 1,043 s of it (about 9.5 minutes on f6bf3f7 with the machine otherwise idle), 649 s of that in the detailed route at a peak of 6.2 GB, and ctest took 1,086 s, with the end-to-end run at 389 s and the check test's run at 398 s, each measuring its null ECO.

The suite's process tree was sampled for memory as well. With both caches hit it peaked at 10.1 GB of proportional set size (10.7 GB resident). With both empty it peaked at 12.7 GB of summed resident memory, which counts shared pages once for each process, and the proportional size was not sampled. A CI run with every core should therefore be counted at about 10 GB when full-size runs are placed beside it.

### Checks outside CI

The three targets that `make test` leaves out then ran one after another in the second clone, on the results that its `make test` had left. Each was run as `CORES=5 TEST_JOBS=5 taskset -c 10-14 nice -n 5 make TARGET` with an empty HOME and `STOCK_CACHE` and `NOISE_CACHE` set as `.ci/run` sets them, so the stock run came from the cache. The `taskset` holds the tests to five cores, because the block setup asks for six threads. The load average was 15.8 to 21.6 where sampled, beside the same four stock flows.

| command | tests | time | load average at start and end | result |
|---|---|---|---|---|
| `make replay-reduced` | `replay_reduced_routed` | 47 s | 15.8 and 17.2 | 1 passed |
| `make held-failure-reduced` | `held_route_released_run` (769 s), `held_route_blocked_run` (904 s) | 1,676 s | 17.2 and 19.3 | 2 passed |
| `make decks-reduced` | `e2e_reduced_decks` | 251 s | 19.3 and 20.9 | 1 passed |

These are the first runs of the routed replay and the held-failure tests since the hold guards. The end-to-end change list held five structural edits and a `route` line, so the routed replay repeated the held route before its 1,172 swaps:

    chinook: replaying 6 edits with routing
    chinook: replaying 1172 swaps
    chinook: replay done in 44 s

In `held_route_released_run` the held route released the blocking net and rerouted one net more than the null ECO, so the batch was dropped. In `held_route_blocked_run` the held route failed, one edit was dropped and the other four were routed on the second attempt:

    chinook: held route: releasing 1 held nets that block it (_0000_)
    chinook: the structural route rerouted 11 nets with the 1 it released, more than the 10 that the null ECO rerouted
    chinook: held route failed: detailed route left 2 violations that no held net may be released for (vecunit_reduced.drc)
    chinook: the held route failed (detailed route left 2 violations that no held net may be released for (vecunit_reduced.drc)); dropping 1 structural edits that own what it names, and step 3 runs again with 4 edits

The structural step, in which the router works on the blocked pin until its last pass, took 601 s in the first test and 593 s in the second, at peaks of 4.5 and 4.8 GB, and the target's process tree peaked at 7.9 GB of proportional set size. signoff passed equiv (6 of 6 items, 19 s), lvs (7 of 7, 28 s) and drc (3 of 3, 241 s) on the result, with the deck on 36 of the die's 49 windows and 8,821 markers in the 13 rules that stock blocks break too left unjudged, as the README's known issues describe under "DRC windows".

`make test-unit` and the full-size targets were not run on 2788cb0.

## 0dda0a6 on a new machine

The machine was new, so both cache folders were empty. `CORES=4 TEST_JOBS=4 nice -n 5 .ci/run` ran from a fresh clone of 0dda0a6 with CI=true, beside the stock flows of the nine-lane vector unit (ten cores) and of the load-store unit (five cores), at a load average of 1.6 when it started and 11.6 when it ended.

| part | time |
|---|---|
| reduced stock run e3eacd9b (route 533 s at 3.7 GB) | 851 s |
| ctest, 150 tests on four jobs | 1,663 s |
| whole `.ci/run` | 2,532 s |

144 tests passed and the six listed misses failed. The four targets that `make test` leaves out then ran one after another in the same clone on the results that its `make test` had left, each as `CORES=3 TEST_JOBS=3 nice -n 5 make TARGET` with the cache folders of `.ci/run` and `DRC_CACHE` empty at first, beside the same two stock flows and, from 08:57, the nine-lane stage with every edit (load average 15 to 21):

| command | tests | time | result |
|---|---|---|---|
| `make replay-reduced` | `replay_reduced_routed` (39 s) | 44 s | 1 passed |
| `make decks-reduced` | `e2e_reduced_decks` | 209 s | 1 passed |
| `make drc-compare-reduced` | `drc_compare_reduced` (770 s), `drc_compare_reduced_planted` (62 s) and four bad-input tests | 915 s | 6 passed |
| `make held-failure-reduced` | `held_route_released_run` (651 s), `held_route_blocked_run` (735 s) | 1,389 s | 2 passed |

The test `replay_full_noise_reduced`, added after 0dda0a6 under `make replay-reduced`, was not in these runs. It passed alone in 142 to 148 s on three cores on stock run e3eacd9b.

## aab0a48, the rule check in the end-to-end run

aab0a48 adds the rule check to the reduced setup, so `e2e_reduced_run` runs the deck screen after its held route, and CI gets a `DRC_CACHE`. `CORES=4 nice -n 5 .ci/run` ran from a fresh clone with the stock cache hit and the null-ECO and DRC caches missed for the new setup, beside the load-store and nine-lane release stages (load average 11.8 at the start and 11.2 at the end).

| part | time |
|---|---|
| `e2e_reduced_run` | 452 s |
| ctest, 151 tests | 2,731 s |
| whole `.ci/run` | 2,748 s |

145 tests passed and the six listed misses failed. The screen of the end-to-end batch took 73 s of that run and added no marker. `make test` now holds 151 of 173 registered tests. With the caches hit and every core, this commit was not timed.

## The reset mend's reduced start

The vector unit's RTL and flow changed (53c8302 to 2f7797f), so CI's reduced start is stock run acc00a80, and every null ECO of the suite was measured again. Three runs of `.ci/run` in fresh clones, each beside the full-size stock flows or their signoff runs:

| commit | setting | caches | result |
|---|---|---|---|
| 51b70e2, on the interim start e05ec5b9 | `CORES=6 TEST_JOBS=6 nice -n 5` | stock hit, null ECOs missed | 145 passed; the six listed misses failed, and `held_route_release_rule` and `precheck_reduced_drop_one` failed |
| 04d298e, on acc00a80 | `CORES=6 TEST_JOBS=6 nice -n 5` | stock hit, most null ECOs missed | 146 passed; the six listed misses failed, and `precheck_reduced_route_line` failed; ctest 2,362 s at a load average of 15 to 17 |
| cc22b74, on acc00a80 | `CORES=8 TEST_JOBS=8` | stock hit; every null ECO of the suite had been measured on this start by the runs before, but the log of a passing test is not kept, so the null-ECO hits are not shown | passed: 146 passed and the seven listed misses failed; whole `.ci/run` 1,353 s, ending at a load average of 4.2, with the signoff runs of the full-size starts beside its first minutes |

`held_route_release_rule` expected the release to keep only the crossing clock leaf, and on the new start a second leaf lies near the pin (test fixed in f5369fc, and seen to fail with the clock clause taken out of the release rule). `precheck_reduced_drop_one` ran on a case built for the old start, which was rebuilt (bb83406). `precheck_reduced_route_line` fails because the zero-guard run drops its whole batch after its second structural attempt on this start, and it is listed (README known issues).

## The calibrated full starts

c34ddd8 changes the periods, signoff limits and bench settings of the two full blocks, their records and the README, and nothing that CI reads, so the reduced stock key (acc00a80) and the null ECOs stayed the same. `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone, with an empty HOME, took 1,852 s beside the eight-lane swaps-only stage (load average 8.5 at the start, 4.5 at the end) and passed: 146 passed and the seven listed misses failed. The commits after it change only runs/ and the README.

## A new machine with every cache empty

The machine was replaced after 1dfb6d4, so the stock, null-ECO and DRC caches and the build folder were empty. `CI=true CORES=3 TEST_JOBS=3 .ci/run` from a fresh clone of 0bb6b27 (which changes only the nine-lane stock run's input list) rebuilt the reduced stock run under the same key, acc00a80 (1,304 s: route 906 s at 3.5 GB), measured every null ECO of the suite again, and passed: 146 passed and the seven listed misses failed. The whole run took 4,560 s, ctest 3,103 s of it (`e2e_reduced_run` 628 s), beside the eight-lane and nine-lane stock flows on six cores each (load average 0.6 at the start, 15.6 at the end). It left the three caches filled for the runs after it.

`CI=true .ci/run` from a fresh clone of 8f8204b with every core and the three caches filled by the run above took 1,043 s on an otherwise idle machine (load average 0.3 at the start, 4.7 at the end) and passed: 146 passed and the seven listed misses failed. The commits after it change only runs/ and the README.

## The starts with every stock repair move on

efc3d6b turned buffer removal on again in the vector unit's stock repair, so CI's reduced start is stock run 69c04e10 and every null ECO of the suite was measured again. `CORES=3 TEST_JOBS=3 .ci/run` from a fresh clone of 9bf49e2, with the stock cache filled by a run of the same key beside it and the null ECOs missed, failed beside the two full-size stock flows: 147 passed, the six other listed misses failed, and two results differed from the list. ctest took 2,971 s.

- `precheck_reduced_drop_one` failed on the name of its item alone. The check dropped the removal of rebuffer1130 and kept the other seven edits, as the case wants, but for the load on rebuffer1675/Y, the same buffer under the name that the new repair gave it (rebuffer1652 before). The case's expected item and its setup's comment were written for the new start (632b5d6), and the test then passed in 1,070 s with the two tests of its fixture.
- `precheck_reduced_route_line` passed while listed: on this start the zero-guard run keeps its batch after its second structural attempt. It was taken off the list (632b5d6).

`CORES=4 TEST_JOBS=4 nice -n 5 .ci/run` from a fresh clone of 8fe172f, with the stock cache hit and the null ECOs of the changed check test measured anew, passed beside the nine-lane every-edit stage, the eight-lane swaps-only stage and the reduced block's checks outside CI: 148 passed and the six listed misses failed, in 2,155 s, at a load average of 8.7 at the start and 15.2 at the end.
