# CI time

`make test` is the suite that CI runs through `.ci/run`. Its time depends on the cores it gets, on what else runs on the machine, and on whether the reduced block's stock run and its two null ECOs come from their caches. This record keeps every measurement, oldest first. The README gives the latest.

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

With every core of the machine, CI took 423 s on 2feaa55 with both caches hit and 1,014 s on f6bf3f7 with both empty. Where the time goes is in known issues, "CI time".

## Where the time goes

`make test CORES=6 TEST_JOBS=6` took 1,086 s on e932275 with both caches hit, at a load average of 10 to 26 on 15 cores, and 1,278 s on a414e09 with the null-ECO cache empty. On 5e1d1d7 `make test` took 1,658 s with the null-ECO cache empty at a load average of 7 to 29, and then `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone at another path took 1,073 s for `make test` with both caches hit, at a load average of 4 to 10 (end-to-end run 317 s, check test's run 282 s). So the 20-minute aim is met with six cores, by 127 s at that load and by 114 s at a load of about 20 (e932275), and it can be missed on a busier machine. Before 5e1d1d7 the check test's null ECO was keyed on its setup variant with the checkout's path in it, so every fresh clone measured it again (1,277 s for a clone of e099b61), and the earlier figures from a fresh clone may have measured it too. With every core (15) and both caches hit, `.ci/run` from a fresh clone of 2feaa55 took 423 s for `make test` (117 passed, the six listed misses failed) at a load average of 0.1 to 5.5; With every core and both caches empty, `make test` in a fresh clone of f6bf3f7 took 1,014 s, the reduced block's stock run about 9.5 minutes of it, with the same 117 passes and six listed misses. With six cores every test that starts scene sessions runs alone, so the time is close to the sum of the tests (1,179 s). In the run with both caches hit the end-to-end run took 367 s (227 s of it in the structural step and its route), the check test's run 319 s, the judgement of the start 78 s and of the result 72 s, the nine fault tests 124 s, and the other 66 tests 215 s in all. The replay to the route line took 1.3 s and the check test's 3.7 s, where the routed replay of the check test's batch took 166 s by hand. The end-to-end batch was dropped on this stock run, so its list has no route line and the old routed replay would have been short as well. The same suite took 2,377 s on c14c83c at a load of about 17, with the end-to-end run at 895 s, and that run's code has not changed since, so most of the drop comes from a less loaded router and not from the changes of a414e09. The judgement of the start (`e2e_reduced_start`) reads nothing of the run and starts beside it where ten or more cores are free, which shortens the chain only when CI runs with more than six. The faults rebuild little: the engine baseline's whole build and tests took 17 s and each engine row 5 to 8 s, so nothing was changed there. signoff's DRC, LVS and equivalence check of the reduced result (457 s with four jobs on c14c83c) stay in `make decks-reduced`, because they would take the suite past 20 minutes. On 26f81fb `make test` took 1,887 s with both null ECOs measured, at a load average of 17 to 26 beside three full-size stock flows and a full-size run (the end-to-end run 675 s with its null ECO, the check test's run 802 s), and its four planted-fault tests failed because commits were made in the checkout during the run ("the checkout changed after the baseline"); `make faults` alone then passed on the unchanged checkout. On aecfa46, with the held route, `make test CORES=4 TEST_JOBS=4` took 967 s with both null ECOs measured at a load average of 7 to 12. The end-to-end run took 203 s with its null ECO, the check test's run 235 s, and the new test `held_route_reduced` 78 s. On 3490037 `make test CORES=4 TEST_JOBS=4` took 1,070 s with both null ECOs measured, at a load average of 3 to 8. 117 tests passed and the six listed misses failed. The end-to-end run took 219 s, the check test's run 239 s and `held_route_reduced` 85 s, and the tests added for review rows H1, H3, H4 and H6 took 64 s together.
