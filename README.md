# chinook

chinook recovers standard-cell leakage on a routed, extracted ASAP7 block. It moves cells up a threshold flavor, downsizes drivers that repair left oversized, and removes buffers and hold cells that the real wires made needless. It applies the edits through OpenROAD's legalizer and router, extracts again, and writes a change list that replays, the updated block, and a report of what pinned every cell it left. A C++ engine (`engine/`) decides the edits, and a Tcl layer (`tcl/chinook/`, launcher `bin/chinook`) runs inside OpenROAD.

The project also holds its test block, a vector unit of about 48,000 cells (`rtl/vecunit/`), taken through the stock OpenROAD-flow-scripts flow (`flow/`), and a reduced one-lane version that CI runs end to end.

## Build and test

The test command is:

    make test

It builds the engine (CMake, C++17, zlib), runs the stock flow on the reduced vector unit, and runs every test with ctest through `tests/run_tests.sh`, which fails on any failure that `tests/known_misses.tsv` does not list and on a listed test that passes. The stock run is kept under `build/stock/` (or `$STOCK_CACHE`) in a folder named by a hash of every input's content and the tool versions, so it is redone when an input changes and never because of a date. If ctest fails and leaves no list of failed tests, `tests/run_tests.sh` fails too, because no failure can then be held to the list. `make test-unit` runs the tests that need no block. The fault tests plant each live row of `tests/faults/faults.tsv` in a copy of the repository and fail unless the row's check catches it. `make faults` runs them alone, and `make faults-draw KIND=engine COUNT=1` draws more rows (chinook tests, section "Planted faults"). CI runs `.ci/run`, which installs the packages, keeps the reduced block's stock run under `/var/cache/chinook-eco/stock` and its null ECO under `/var/cache/chinook-eco/null_eco`, and calls `make test`. It prints the machine's core count and load average when it starts and ends, because the suite's time depends on what else runs on the machine.

`make test` replays the end-to-end run's change list only up to its route line (`bin/chinook replay -stop route`, ctest `replay_reduced`), and compares the placed netlist, placement and nets with the run's own placed state before its detailed route, so the batch is routed once. `precheck_reduced_replay` does the same with the check test's list, whose batch is kept. `make replay-reduced` runs the full replay with its detailed route and extraction (ctest `replay_reduced_routed`) on the run that `make test` left. `make held-failure-reduced` runs two runs whose held route meets a pin that it cannot reach (chinook tests, section "Block tests"), which `make test` leaves out because the router takes minutes to give up on such a pin. `make test` also leaves out signoff's DRC, LVS and equivalence check of the reduced result, because they would take CI past its 20-minute aim (known issues, "CI time"). `make decks-reduced` runs them (ctest `e2e_reduced_decks`) on the result that `make test` left, on a GDS streamed from the result's database by the stock flow's `do-gds` target.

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

With every core of the machine, CI took 423 s on 2feaa55 with both caches hit and 1,014 s on f6bf3f7 with both empty. Where the time goes is in known issues, "CI time".

OpenROAD, OpenSTA, Yosys, Verilator, KLayout, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) and signoff must be on the machine.

To use the tool on a block, start with the user guide's chapter "A first run". It builds the engine, routes the reduced block, takes it through `bin/chinook check`, `run`, `judge`, `null_eco` and `replay`, and judges the result with signoff and OpenSTA as a release is judged (its figures come from cc17a47).

Other targets: `make stock-full` runs the stock flow on the full vector unit, `make start-full` adds its start record (`scripts/start_record.sh`), `make recover-full` runs the tool on it with flavor swaps only and `make recover-full-all` with every edit after measuring the null ECO (`scripts/recover_full.py`, judged as `e2e_reduced` and `e2e_reduced_decks` are), and `make full` rebuilds every full-size result from committed files.

## Documents

| document | content |
|---|---|
| doc/chinook.rst | user guide and specification of the tool: a first run on the reduced block, setup, commands, the run, outputs and the pinning report, bars, timing model, trades, guards and margins, errors |
| doc/formats.rst | setup, export, change list, pinning report, run record and violations table formats |
| doc/design_review.rst | the design review table and the test or run that covers each row |
| doc/vecunit.rst | the vector unit's block specification |
| runs/ | run records: clock calibration, start records, recovery runs |

## Status

Figures below name the commit and run they come from. Runs are recorded under `runs/`.

### Met

| what | figure | commit and run |
|---|---|---|
| full-size run with every edit on the frozen start (run 10) | 62 structural edits kept after one held reroute (1 of 661 hold buffers and 18 other buffers removed, 43 drivers downsized) and 7,322 flavor moves (934 FAx1 and HAxp5, 3 registers); standard-cell leakage at TT 102.93 to 66.75 uW by signoff's instance table (35.2%; 146.79 to 92.40 uW, 37.1%, by the tool's figure); setup WNS and TNS no worse beyond the null ECO's noise in any of the six scenes by signoff and OpenSTA (func_SS WNS -99.65 to -99.12 ps, TNS -18,978.05 to -18,950.74 ps; half_SS WNS -32.12 to -32.07 ps, TNS -4,028.22 to -4,028.80 ps against 3.03 ps of noise); no hold, slew or capacitance violation added by endpoint and pin; cell area 6,198.82 to 6,196.54 um2; signoff placement, routing, frozen, drc, lvs and equiv pass; 21.3 minutes of tool steps, about 17 without the held route, beside the reduced block's tests | a26c6ec, `make recover-full-all` on stock run 96194104, `runs/vecunit/recovery.md`, run 10 |
| full-size null ECO with the held route (run 10, 124 nets of the structural plan) | WNS noise 0.0121 ps and TNS noise 90.27 ps at func_SS, 0.0136 ps and 3.03 ps at half_SS, at most 0.0023 ps at TT and FF; largest endpoint change 21.85 ps, within the full block's reroute guard of 23 ps; 305 s | a26c6ec, run 10, `runs/vecunit/recovery.md` |
| full-size run, flavor swaps only (run 2) | standard-cell leakage at TT 99.92 to 69.20 uW by signoff's instance table (30.8%; 146.03 to 103.66 uW, 29.0%, by the tool's own figure), setup WNS and TNS no worse in any of the six scenes by signoff and OpenSTA (func_SS WNS -119.83 to -110.63 ps, half_SS -48.81 to -42.43 ps), no hold, slew or capacitance violation added, cell area unchanged at 6,201.18 um2, signoff placement, routing and frozen comparison pass | ecdbf74, `scripts/recover_full.py --edits swap` on stock run 490c10e8; the same swaps and figures from run 4 (db74233, every edit, structural batch dropped), judged there with the area bar too; `runs/vecunit/recovery.md`, runs 2 and 4 |
| full-size result judged with every bar and signoff's drc, lvs and equiv (run 8, on the candidate start of calibration run 6, structural batch dropped) | standard-cell leakage at TT 89.02 to 56.81 uW by signoff's instance table (36.2%; 133.52 to 82.61 uW, 38.1%, by the tool's figure), setup WNS and TNS better in both SS scenes by signoff and OpenSTA (func_SS WNS -57.96 to -57.35 ps, half_SS -34.56 to -34.53 ps) and unchanged elsewhere, no hold, slew or capacitance violation added in any scene, cell area unchanged at 6,187.59 um2, signoff placement, routing, drc, lvs and equiv pass; frozen failed only on a pending row meant for the start (fixed in c25bed3, not judged again) | e160955, `make recover-full-all` on stock run 5b91b7e9, `runs/vecunit/recovery.md`, run 8 |
| the tool's start figures against signoff's on the same layout | equal in every scene to 0.01 ps (func_SS WNS -119.83 ps, half_SS -48.81 ps, TT 30.61 ps, FF 69.90 ps); the tool's start TNS also equals the start record's `report_tns` | ecdbf74, run 2 |
| full-size null ECO (785 nets of the structural plan rerouted, no cell changed) | WNS noise 0.77 ps and TNS noise 112.8 ps at func_SS, 0.15 ps and 1.17 ps at half_SS, at most 0.0003 ps at TT and FF; largest endpoint change 11.52 ps (func_FF), which sets the full block's reroute guard to 12 ps | ecdbf74, run 3, `runs/vecunit/recovery.md` section "Null ECO (run 3)" |
| full-size engine error, round 1 of run 2 (6,313 swaps) | largest optimistic error 8.56 ps of setup at SS, within the 11 ps swap guard that run 1's 10.93 ps set | ecdbf74, `scripts/engine_error.py` on run 2 |
| engine and setup tests on the code that lands, with the review rows U1 to U10 and H1 to H7 fixed | 74 of 78 engine tests pass (the four that fail assert the T2, T9 and T10 rules that rows U2, U7 and U8 replaced, and are listed misses), every setup test passes, and every block test passes but `noise_reroute_guard_from_record` (asserts the reroute guard rule that row H6 replaced) and `precheck_reduced_dropped`, both listed misses; the held-route failure tests `held_route_released_run` and `held_route_blocked_run` run outside CI under `make held-failure-reduced` (1,179 s on 2edb455) | 2feaa55, `.ci/run` from a fresh clone (423 s) |
| engine tests (60, written from the user guide and not from the code: review cases R1 to R3, R8, R10, N1 to N4, trades with rows T2, T6, T9 and T10, mend, chained and sibling buffer removals, the bounds of merged and downsized nets with rows S10 and S11 and run 4's two typed-in nets, the structural guard and margins, register swaps on the clock side, FAx1 arcs, the CRPR bound and the early delay at the effective load, pinning rules) and the four setup-include tests that stop in the setup reader | all 60 engine tests and all four setup tests pass on f03d1b2, with planted faults F1 and F2 caught in the same run; on 26f81fb `engine_pinning_trade_passing_block` was the one miss (known issue "trades, review rows T2, T6, T9 and T10") | f03d1b2, `ctest -LE block`; 26f81fb, `make test` |
| reduced end-to-end run (`e2e_reduced_run`, `e2e_reduced`) | `e2e_reduced` passes: standard-cell leakage at TT 29.34 to 23.05 uW by signoff's instance table (21.4%; 32.48 to 24.31 uW, 25.2%, by the tool's figure), every other bar met in all six scenes by signoff and OpenSTA (func_SS WNS -56.38 to -55.41 ps, TNS -7,050.12 to -7,043.83 ps; half_SS -55.37 to -55.31 ps; no hold, slew or capacitance violation added; cell area 802.56 to 802.25 um2), signoff's placement, routing and frozen checks pass. The structural batch of 5 edits was kept with the held route, where the whole-block route of 26f81fb and 0abb462 dropped it on the rerun noise, and signoff's placement, routing, drc, lvs and equiv pass on this result | aecfa46, `make test`, and signoff by hand on a GDS streamed as `make decks-reduced` does; `runs/vecunit_reduced/held_route.md` |
| held route of edits (reduced block) | null ECO of the structural plan's 10 nets: WNS noise 0.0012 ps and TNS noise 0.27 ps at func_SS and none in the other five scenes, against 0.0481 ps and 58.93 ps (and up to 0.2151 ps of WNS elsewhere) with the whole-block route; 41 s from the edits to the routed database against 256 s; every net outside the batch keeps its DEF entry, where the whole-block route moved 15, the clock roots among them | aecfa46, `bin/chinook null_eco` with `threads 4` and ctest `held_route_reduced`, `runs/vecunit_reduced/held_route.md` |
| replay of the reduced end-to-end run's change list in a fresh session on the start database | identical netlist and placement for the 1,047 swaps of f6f8554, whose structural batch was dropped, and again on e932275; a list with structural edits and its route line last replayed identically on ef129ea (12 edits, 1,146 swaps); on e932275 the check test's list (20 edits to its route line, 1,139 swaps) replayed to the route gave the run's placed netlist, placement and 26 nets, and the routed replay of that list gave the run's block (166 s) | f6f8554, ef129ea and e932275, ctest `replay_reduced` and `precheck_reduced_replay`, and `bin/chinook replay` by hand |
| reduced block, flavor swaps only, with FAx1 and HAxp5 swapped | the tool's leakage at TT 32.48 to 24.68 uW (24.0%, against 25.33 uW and 22.0% on d5f64a5), every verdict of the run record passes in all six scenes, FAx1 in SL 78 to 35; the open sessions' last round equals the run's fresh judgement at every endpoint and limit pin (largest difference 0.0000 ps), and the change list (1,276 swaps) replays to an identical netlist and placement; not judged by signoff | 1faf6b8, `bin/chinook run` on the reduced setup with `edits swap` and `threads 3`, `runs/vecunit_reduced/output_arcs.md` |
| a swap of one SLVT FAx1 and one SLVT HAxp5 in an open scene session against a fresh session on the swapped database and the same SPEF | every arc of both cells and every endpoint slack equal within 0.01 ps (largest difference 0.0000 ps); the Tcl layer of d5f64a5 fails it (`_8640_` CON to SN 27.96 ps open, 33.71 ps fresh) | c3421f1 and 55516d1, ctest `tcl_swap_output_arcs` |
| engine test of a swapped FAx1 whose SN arrival comes through CON | setup slacks within 0.01 ps of the retimed circuit at every corner, and `recover` moves the FAx1 out of SLVT; the engine of d5f64a5 fails it | 045c69e and 55516d1, ctest `engine_output_arc_swap` |
| bad-input tests (missing Liberty corner, foreign SPEF, unplaced cell for check and for run, SDC without a clock, SDC object removed, setup includes that repeat a file, set the root or carry a bad line), the divider's clock gate classed untouchable (R9), and the noise-file rules (a structural run without a record, a reroute guard below the record's largest endpoint change, records short of rows, a batch over the record's nets, the guard taken from the record) | all pass, input database unchanged; from 86643de the guard is taken from the record only with `route block` (design review row H6), so `noise_reroute_guard_from_record` is a listed miss | f6f8554, `make test` |
| signoff's DRC, LVS and equivalence check on the reduced result (`e2e_reduced_decks`) | all pass; drc 440 s, lvs 56 s and equiv 36 s side by side, 457 s in all with four jobs; each was seen to fail once on a bad copy of a result (a cell of another function, a destroyed wire, a strip shorting a pin to VSS, a stub below M2's width), chinook tests, section "End to end" | c14c83c, `make decks-reduced` on stock run c1fa1a97 |
| planted faults F1 (mend's endpoint-only setup judgement), F2 (Liberty reader), F3 (Tcl input checks), F4 (reduced block's half.sdc) | each caught by its check | 3102a39, `make faults` |
| full-size start (frozen) | routed and extracted; setup miss at SS 99.65 ps for core_clk (7.6% of 1305 ps) and 32.12 ps for io_clk (7.4% of 435 ps, ports included), 64.9% utilization by signoff, 56,046 placed cells, 146.79 uW at TT by the tool (91% in SLVT cells), 661 hold buffers, the divided-clock buffer's supplies connected; placement picture | stock run 96194104 from the sources and settings frozen in 7b06447, `runs/vecunit/start.md` |
| vector unit clock calibration | core_clk 1305 ps and io_clk 435 ps give the routed start misses at SS of 7.6% and 7.4% of the periods, inside the 5 to 10% range for each clock | 7b06447, calibration run 8, `runs/vecunit/calibration.md` |
| reduced start | 5,978 cells, 2 SRAMs, setup miss at SS 56.4 ps (7.9% of 710 ps), 32.48 uW at TT by OpenSTA, the same on the flow with the supply connection | stock runs 09178b6a and c1fa1a97, `runs/vecunit_reduced/start.md` |
| bench, coverage and mutants (12 runs: both modes, stalls, each reset alone, resets in traffic, drifting clocks, workload) | full block: 12 of 12 runs, 100% of lines and branches, 30 of 30 and 20 of 20 mutants caught; reduced block: 12 of 12, 100%, 28 of 30 and 20 of 20 (the two survivors change no output of a one-lane block) | 68d8cb9, `signoff run signoff/NAME.toml --only design,bench,coverage,mutants` |
| whole signoff run on the frozen start, with `--record` | 23 checks pass, grid and ir (drop 0.80%) among them with DRC, LVS, equivalence, gate simulation, bench, coverage, mutants, crossings, power and routing; open, each in signoff/pending: slack (the designed miss), electrical and clocks (the stock flow's slew) and frozen (the start is its own start); `runs/signoff.csv` rows `vecunit-start` | `signoff run signoff/vecunit.toml --record` on stock run 96194104 at 5a451dc, `runs/vecunit/start.md` |
| whole signoff run on the first start, with `--record` (history) | 21 checks pass, DRC, LVS, equivalence, rtl, gate simulation, bench, coverage, mutants, crossings, power and routing among them; open, each in signoff/pending: slack (the designed miss), electrical and clocks (the stock flow's slew), grid and ir (next section) and frozen (the start is its own start); `runs/signoff.csv` written by signoff | `signoff run signoff/vecunit.toml --record` on stock run 490c10e8 with the configuration of 2e15cfd |
| signoff's crossings check on both starts (Gray pointers, the core reset's crossing into the interface domain, FIFO words) | 8 of 8 items on each | 83f94ea, `signoff run signoff/NAME.toml --only crossings` |
| signoff's sdc, constrained, exceptions, corners, parasitics and placement checks on the full start | pass | stock run 490c10e8, `scripts/start_record.sh vecunit` |

Every full-size figure above but those of runs 8 and 10, the null ECO of run 10 and the frozen start comes from the first start (stock run 490c10e8), built from the block's sources and settings as frozen at b07fe2c. From 58c763a the flow connects the divided-clock buffer's supplies, and the full block's core, halos and clocks follow the calibration of a corrected start (known issue "corrected full-size start"), so `make stock-full` builds the frozen start of 7b06447 (stock run 96194104) and no longer the first start. The reduced block's flow changed only by the supply connection, and its stock run c1fa1a97 gives the figures of 09178b6a. The signoff configurations gained their `[frozen]` start and `[[crossing]]` entries after b07fe2c (b619161, 83f94ea), and the bench (`tb/`) was made stricter as well (68d8cb9, b3f3c01).

### Known issues

Every missed target, failing test and part not yet built, with its reason.

| item | state and reason |
|---|---|
| corrected full-size start | Frozen in 7b06447 (core_clk 1305 ps, io_clk 435 ps, CORE_UTILIZATION 62 with 2 um SRAM halos, the divided-clock buffer's supplies connected), `runs/vecunit/start.md` and calibration run 8. The whole signoff run with `--record` passes grid and ir on it (met table). The tool was developed, and every full-size figure but runs 7 and 8 measured, on the first start (stock run 490c10e8, 58.0% utilization, core_clk 1300 ps and io_clk 410 ps, whose io_clk miss of 10.4% was outside the range), built from the same RTL with the settings of b07fe2c, whose records are kept in `runs/vecunit/first_start.md` and the calibration record. |
| full-size run with every edit | Met by run 10 (met table). Runs 4 and 8 dropped their batches on the whole-block route's noise, and run 9 (the held route before its fix) kept its batch and met every bar but signoff's routing check, which found four corner-spacing violations against held nets' patches that the router had not been shown (design review row H2, fixed in a26c6ec). The structural batch is small: one of 661 hold buffers was removed, because the 23 ps reroute guard, set by one setup endpoint of the null ECO, is added to every hold target as well, and 105 hold buffers lie in the cones that the reroute guard keeps free (`worst_cone`). A reroute guard for hold taken from the null ECO's hold changes alone is not built. The engine's error on run 10's structural batch was not measured, so the structural guard and margins still come from run 4 on the first start (`runs/vecunit/recovery.md`, runs 9 and 10). |
| full-size time | Run 10 (a26c6ec, every edit) took 1,277 s of tool steps, 21.3 minutes, against the aim of 40, of which about 250 s were the held route's session, at a load average of 5 to 16 on 15 cores beside the reduced block's tests of one branch: 131 s for the input checks, the sessions and the start export, 97 s for the plan and the check before the route, 362 s for the structural step, 10 s for the mend, 596 s for four rounds of flavor recovery and 81 s for outputs and judgement. No run has been timed on an idle machine. Run 6 (6c57736, flavor swaps only) took 41.7 minutes at a load average of 29 to 43 (`runs/vecunit/recovery.md`, runs 5, 6 and 10). |
| SDC read before the parasitics, before ecdbf74 | The scene sessions read the SDC before the SPEF, so the port budgets that the SDC takes from the tree's clock arrival lacked the wires. Run 1 on the full block (18b3d0f) cut leakage by 39.2% by signoff but made half_SS WNS 1.96 ps worse by signoff at `rsp_data[3]`, which the tool saw 7.5 ps better. Fixed in ecdbf74; every figure above comes from ecdbf74 or later. |
| full-size cell count | 56,177 standard cells in the routed start (signoff's placement count), 17% over the about 48,000 aimed. The synthesized netlist had 47,402 cells, and the tree, repair and 985 hold buffers added the rest. The logic was not cut to hit the figure. |
| trades, review rows T2, T6, T9 and T10 | Built and tested. The user guide specifies them (ab910d6, sections "Trades" and "The run", step 5): the scene-level undo ranked by the slack each swap took from losing endpoints (8b55885), buyers chosen by each scene's shortfall (2595dc9), failing endpoints held by their scene's WNS and TNS in every round after one that kept a trade (dc978cb, `review --traded`), and the pinning kinds `trade_wns`, `trade_tns` and `trade_buyer` (6fe9705). Seven engine tests written from that text alone cover them; six fail on the engine of 2f6a50f, and all seven pass from 64d6f8a. `engine_pinning_trade_passing_block` failed on 888ec17, where a seller still blocked by a passing endpoint inside the swap guard was reported with its own failing endpoint. From 64d6f8a the row names the passing endpoint that blocks it, as the user guide says. `engine_trade_buyer_lifts_wns` passes on 2f6a50f too, so it does not show that its rule was built. The clock-side share of T2's ranking figure and T2's second pass have no test. From 7c7b3a8 rows U2, U7 and U8 replace T2's ranking, widen T9's exemption and add `trade_open`, so `engine_review_undo_ranks_by_loss`, `engine_review_undo_untaken_last`, `engine_review_traded_plain_round` and `engine_pinning_trade_kinds` are listed misses (known issue "review rows U1 to U10"). |
| FAx1 and HAxp5 at full size | From c3421f1 a scene session makes a swapped cell with an arc between two outputs again and reads its nets' parasitics back, because OpenSTA's `replace_cell` keeps the old master's CON to SN arc, and from 1faf6b8 the engine swaps FAx1 and HAxp5 like any other master. The reduced block gained 2 points of leakage with swaps only (table above). On the full block run 10 moved 934 FAx1 and HAxp5 cells, which saved 17.64 uW by the engine's Liberty reading, 32% of the run's saving; the cost of the remake is inside the round times of run 10 and was not timed apart, and no full-size run without these swaps was made for comparison. HAxp5 in SL still keeps its flavor (`no_swap_master`, 85 cells on the reduced block), because HAxp5 in L matches the flow's dont-use list and no start cell uses it, so SL has no LVT neighbor, and a swap over two flavors is not built. `runs/vecunit_reduced/output_arcs.md` |
| leakage measure | The tool sums Liberty leakage without the workload's switching state, signoff's instance table uses it: the full start reads 146.03 uW to the tool and 99.92 uW to signoff, and run 2 saved 29.0% by the tool's figure and 30.8% by signoff's. |
| reduced end-to-end leakage | Met (table above) from f510173, where the reduced swap guard came back to 4 ps. With the held route the structural batch is kept (aecfa46, 21.4% by signoff), but its 5 edits save little, so the bar still rests mostly on recovery, 1.4 points above it. |
| rerun noise | One null ECO understates what a structural reroute moves near the worst endpoints. On the reduced block the null ECO of the batch's 10 nets leaves func_SS WNS 0.0481 ps worse at `alu_out[3]`, and the batch's own reroute left it 0.0483 ps worse, 0.0002 ps beyond the noise, through an endpoint whose region holds no edit, so the whole batch of 5 was dropped (26f81fb in `make test`, and 0abb462). On the full block run 7 broke half_SS WNS by 0.015 ps and TNS by 0.94 ps beyond the null ECO's noise at the io_clk ports, where the plan makes no edit. From ef129ea the plan keeps out of the cones of endpoints within the reroute guard of a failing scene's WNS, and from 306ea6f a failing item drops only the edits in its region, but an item with no edit in its region drops the whole batch, because routing the same batch again would not move it. The null ECO is one sample of the router's noise, and the batch's reroute is another. On the full block the null ECO moved 3,336 of 3,354 setup endpoints at SS, so the ECO's detailed route changes wires well beyond the ripped-up nets. From 9e93544 the route holds every net outside the batch (setup `route held`, the default). On the reduced block the same 10-net null ECO then moved func_SS WNS by 0.0012 ps and TNS by 0.27 ps and left the other scenes unchanged, and the end-to-end run kept its batch of 5 (aecfa46, `runs/vecunit_reduced/held_route.md`). The held route still changes the coupling of the batch's neighbours (109 nets' extracted capacitance on the reduced block), At full size (runs 9 and 10) the held route's null ECO moved func_SS WNS by 0.0121 ps and half_SS by 0.0136 ps, against 0.77 and 0.15 ps with the whole-block route, and the batch of 62 edits was kept, but one endpoint moved by 21.85 ps through a rerouted net that found fewer free tracks, so the reroute guard grew from 12 to 23 ps and the plan from 97 to 62 edits. Coupling to a merged net also reaches held nets that no item's region holds (design review row H5, open): in the end-to-end run of aecfa46 held net `_2166_` gained 0.37 fF of coupling to merged net `_0518_`, and two endpoints behind it lost 2.77 ps at func_SS and half_SS where the engine predicted no change, so the same loss at failing endpoints would drop the whole batch. |
| chained buffers | The plan removes no two buffers in series and no second buffer on an input net whose removal keeps its output net for a port. Two buffers on one input net can now both go (the older rule refused 26 of 170 removals on the full block); this was not run at full size. The pinning report names such kept buffers with the rule `shared_net`. |
| routing time of edits | With the held route (from 9e93544) the reduced block's 10-net null ECO took 41 s from the edits to the routed database, 34 s of it in the router, and the end-to-end run's structural step 43 s in all. On the full block the held route of run 10's 62 edits took 158 s in the router with 12 threads and its null ECO of 124 nets 237 s, against 53.5 minutes for the whole-block route of run 3's null ECO. The whole-block route (`route block`) is as follows. The ECO's detailed route runs over the whole block: 8 to 11 minutes with six threads on the reduced block (its pin access alone about 3) and 53.5 minutes with 12 threads for the full block's null ECO, whatever the number of touched nets. On e932275 at a load average of about 20 the end-to-end run's route took 164 s with six threads (pin access 40 s, the first two passes 64 s and 61 s), so the minutes above came from a more loaded machine. From a414e09 `make test` replays to the route line only, so CI routes each of its two batches once, twice when the null ECO is measured. `-no_pin_access` would save the pin access step but leaves a resized cell with its old master's access points. The DRT-1231 retry is written and has never triggered. The held route's release of a held net has run only in `held_route_released_run`, on a copy of the start made to need it. Routing is outside the tool's time aim. |
| engine: one slack per pin | The export gives each pin its worst slack; an endpoint that is not a pin's worst can be mispredicted by about 3 ps. The budget bound and the swap guard keep plain swaps safe. OpenSTA can also give a side input the CRPR credit of the path it joins (7.16 ps too much at `_8264_/B` on the reduced block). From c6299e5 the export gives each pin's slack without credit (`crpr_S.tsv`), and the engine places an arc by an input slack no higher than that plus the credit at the common clock pin of the input's own launching and capturing registers, which takes the reduced block's largest optimistic setup error on the same swaps from 6.55 to 3.61 ps (`runs/vecunit_reduced/crpr_error.md`). The full block has not been run with it. |
| check before the detailed route | Built (75f2ceb, 306ea6f, 600bfaa) and run only on the reduced block. In `make test` on f6f8554 the test run with structural guard and margins at 0 (ctest `precheck_reduced_run`) kept all 19 planned edits through the check and its one reroute, every bar of its own judgement passed, and the tool's leakage figure fell 29.6%; signoff did not judge it. Its test `precheck_reduced_dropped` is a listed miss, because that setting made the check drop nothing. On an earlier run the check dropped 2 of 12 planned edits whose merged nets cost failing func_SS endpoints 0.19 and 0.79 ps in the checked state; those two were never routed, so whether the losses were real is not measured (`runs/vecunit_reduced/structural_check.md`). No run has yet kept a batch after a second attempt, and none has run the check at full size. The choices the text left open (merged nets alone estimated, 0.001 ps tolerance, the whole batch dropped where no edit lies in any item's region) are in the user guide. |
| register swaps | Registers are free from 06e4c9a, and their swaps are charged on the clock side (bb90e6e). Only the 20 registers on the leaf of the port budgets' reference pin stay untouchable on the reduced block (`clock_leaf`). The reduced block's swap-only run moved 2 of its 57 SLVT registers, because one swap from SL to L charges about 0.03 ps to every check on its leaf and 14 of the 18 leaves with an SLVT register capture checks that fail at SS. Without the charge, round 1 would take 21 registers. No register with recovery or removal checks was swapped, so those own checks have no measured error (`runs/vecunit_reduced/registers.md`). On the full block run 10 moved 3 registers (0.13 uW by the engine's Liberty reading), and run 9's pinning report classes 16 cells `clock_leaf`. No full-size run without register swaps was made for comparison. |
| reduced swap guard | The swap-only run of 06e4c9a had a largest optimistic engine error of 7.16 ps of setup at func_SS (`alu_out[0]`), which set the reduced guard to 8 ps from f40c248. On stock run c1fa1a97 the code of 2f6a50f gave 6.55 ps of setup (`cross_low_high[2]/D`, a side input credited with another path's CRPR) and 4.91 ps of removal (`remaining[0]/RESETN`, a swapped inverter's early delay taken at its total load instead of its effective load). Both are fixed (80e0fe4, c6299e5), the largest optimistic error on the same swaps is 3.61 ps, and the reduced guard is 4 ps again (`runs/vecunit_reduced/crpr_error.md`). The 2.91 ps hold error on a swapped register's own check (`entries[0][24]/D`) was not traced. |
| signoff grid and ir on the full start | The first start (stock run 490c10e8) leaves `u_clkdiv_buf`'s supply pins on no net, because the buffer is dont-touch and `global_connect` skips it (ODB-0383), so signoff's grid and ir fail on it and on every result of the tool built from it (LVS passes from the GDS). From 58c763a the flow clears the mark around the grid step and checks the pins after it (`flow/common/pre_pdn.tcl`, `post_pdn.tcl`). The reduced block's stock run of that flow (c1fa1a97) gives the same timing and leakage figures as before; grid and ir have not been run on it. The full-size candidates of that flow (calibration runs 6 and 7) are routed, but grid and ir were run on none of them. |
| stock start faults | The stock flow leaves slew violations (1,446 pins at SS on the full block, 47 on the reduced one) and 7 clock pins over the 60 ps clock slew limit at TT on the full block. They stand in signoff/pending with the designed setup miss; the tool must add none. On the reduced block the result of db74233 has none left at SS, so signoff's pending row for them fails on that result as a row with nothing under it. |
| bench and judgement coverage | DRC, LVS, equivalence and gate simulation passed on the full start in the whole signoff run. DRC, LVS and equivalence pass on the reduced result (met table), but outside CI, under `make decks-reduced`, because they would take `make test` past its aim. `scripts/recover_full.py` judges them in every full-size judgement from e273f1f, and they passed on the results of runs 8 and 10. Gate simulation was run on no result of the tool. signoff's DRC runs the deck on 36 of the reduced die's 49 windows, drawn with a bias towards dense wiring, so an edit in the other 13 is not checked by the deck; the routing check and LVS cover the whole die. They were not run on f6f8554. |
| CI time | `make test CORES=6 TEST_JOBS=6` took 1,086 s on e932275 with both caches hit, at a load average of 10 to 26 on 15 cores, and 1,278 s on a414e09 with the null-ECO cache empty. On 5e1d1d7 `make test` took 1,658 s with the null-ECO cache empty at a load average of 7 to 29, and then `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone at another path took 1,073 s for `make test` with both caches hit, at a load average of 4 to 10 (end-to-end run 317 s, check test's run 282 s). So the 20-minute aim is met with six cores, by 127 s at that load and by 114 s at a load of about 20 (e932275), and it can be missed on a busier machine. Before 5e1d1d7 the check test's null ECO was keyed on its setup variant with the checkout's path in it, so every fresh clone measured it again (1,277 s for a clone of e099b61), and the earlier figures from a fresh clone may have measured it too. With every core (15) and both caches hit, `.ci/run` from a fresh clone of 2feaa55 took 423 s for `make test` (117 passed, the six listed misses failed) at a load average of 0.1 to 5.5; With every core and both caches empty, `make test` in a fresh clone of f6bf3f7 took 1,014 s, the reduced block's stock run about 9.5 minutes of it, with the same 117 passes and six listed misses. With six cores every test that starts scene sessions runs alone, so the time is close to the sum of the tests (1,179 s). In the run with both caches hit the end-to-end run took 367 s (227 s of it in the structural step and its route), the check test's run 319 s, the judgement of the start 78 s and of the result 72 s, the nine fault tests 124 s, and the other 66 tests 215 s in all. The replay to the route line took 1.3 s and the check test's 3.7 s, where the routed replay of the check test's batch took 166 s by hand. The end-to-end batch was dropped on this stock run, so its list has no route line and the old routed replay would have been short as well. The same suite took 2,377 s on c14c83c at a load of about 17, with the end-to-end run at 895 s, and that run's code has not changed since, so most of the drop comes from a less loaded router and not from the changes of a414e09. The judgement of the start (`e2e_reduced_start`) reads nothing of the run and starts beside it where ten or more cores are free, which shortens the chain only when CI runs with more than six. The faults rebuild little: the engine baseline's whole build and tests took 17 s and each engine row 5 to 8 s, so nothing was changed there. signoff's DRC, LVS and equivalence check of the reduced result (457 s with four jobs on c14c83c) stay in `make decks-reduced`, because they would take the suite past 20 minutes. On 26f81fb `make test` took 1,887 s with both null ECOs measured, at a load average of 17 to 26 beside three full-size stock flows and a full-size run (the end-to-end run 675 s with its null ECO, the check test's run 802 s), and its four planted-fault tests failed because commits were made in the checkout during the run ("the checkout changed after the baseline"); `make faults` alone then passed on the unchanged checkout. On aecfa46, with the held route, `make test CORES=4 TEST_JOBS=4` took 967 s with both null ECOs measured at a load average of 7 to 12. The end-to-end run took 203 s with its null ECO, the check test's run 235 s, and the new test `held_route_reduced` 78 s. On 3490037 `make test CORES=4 TEST_JOBS=4` took 1,070 s with both null ECOs measured, at a load average of 3 to 8. 117 tests passed and the six listed misses failed. The end-to-end run took 219 s, the check test's run 239 s and `held_route_reduced` 85 s, and the tests added for review rows H1, H3, H4 and H6 took 64 s together. |
| engine tests of structural edits | Fifteen engine tests hold the engine to the bounds of merged and downsized nets (review rows S10 and S11 among them), the structural guard and margins, the double margin behind a driver that the mend cannot make faster, two removals on one input net and the pinning rules, all written from the user guide alone. The six added for S10, S11 and the guard rule of a passing endpoint fail on the engine of 2f6a50f where they can (four of six), and all pass on the engine of 0a44dbd. `engine_register_charge_once` and `engine_guard_structural_failing_gain` pass on 2f6a50f as well, so they show no fault there. `engine_run4_ao21` passes only within the 18% structural margin that run 4's batch itself set. `engine_guard_not_target` passes from 0a44dbd, because the plan keeps removals and downsizes off a passing endpoint that starts within the structural and reroute guards, even for a predicted gain. |
| stopping rule of recovery | Recovery stopped after a round that saved less than 2% of what all rounds saved (from 6c57736), which gave up 0.12 uW on each block and ignored whether the leakage bar was met (design review row U10). From f4feeb5 the rule stops recovery only where the tool's own saving after the round is at least the 20% bar plus the leakage margin (`margin leakage`, 4 points by default), and rounds otherwise go on to the fifth. On the reduced block (02aaa65) the fifth round was small at a saving of 25.5%, so the held-back branch did not run there, and no run has yet gone on for it. The full block has not been run with it, so the time that extra rounds cost against the 40-minute aim is not measured. |
| review rows U1 to U10 | A design review of the trade fixes (T2, T6, T9, T10) and the stopping rule found ten faults, each with a concrete case, and the user guide specifies the fix of each ("The run", step 5, "Trades" and "Guards, margins and budgets"). All ten are built: fixed recovery limits (the lower of the start and the mended state, no tolerance) in `recover` and `review` with `--mended`, and a second scene-level undo on the timed state before a round breaks a bar (870997a, 7c7b3a8, f4feeb5; U1); a scene-level undo over all short scenes ranked by leakage per ps of useful give-back (U2), buyers of undone sellers moved back and reported `roundN.trade.unsold`, with a kept trade counted only where a seller stays (U3), a group undo for reconvergent sellers (U4), the exemption of endpoints already below target before the round (U7), `trade_open` with `--stopped` and the 0.0001 ps scene tie (U8, U9) in 7c7b3a8 and f4feeb5; buyer gains counted at the short endpoints (U5) and taken in the state of the trade so far (U6) in 870997a and 0b523f7; the held-back 2% rule (U10) in f4feeb5. The gain of U6 is taken from each buyer's own slack change per endpoint, applied at the endpoint's slack in the trade so far, because a full prediction of every buyer took the engine 34 of its 37 s in a round of the reduced block; the user guide says so. Eighteen engine tests and the setup test `setup_margin_leakage`, written from the user guide alone before the code, cover the rows (`doc/design_review.rst` names them); sixteen of them and the setup test failed on the engine of 9d7cbae, before the fixes. Four older engine tests assert the rules that rows U2, U7 and U8 replaced and are listed misses: `engine_review_undo_ranks_by_loss` and `engine_review_undo_untaken_last` (the T2 order), `engine_review_traded_plain_round` (the exemption only after a kept trade) and `engine_pinning_trade_kinds` (a seller that fits keeps its setup row). On the reduced block (02aaa65) no review undid a swap and no round needed the second pass, so the scene-level undo, the group undo and the move back of buyers ran only in a hand-made check: with recover and the first review given a copy of the start export whose SS failing slacks were 0.5 ps lower, the second pass undid 69 swaps and moved 12 of 28 unsold buyers back, predicted a pass, and the timed state still missed half_SS TNS by 0.41 ps, so the round broke a bar and the block went back to the start. The full block has not been run with any of it. |
| structural bounds, review row S11 | Built in fa530be, with engine tests `engine_edited_slew_swap_rule` and `engine_edited_wire_behind_slower_driver`. Run 7 used it at full size, but its result was not judged, so its effect on the engine's error at full size is not measured. `engine_run4_ao21` still shows the slew bound 55 ps short of what OpenSTA read on a net the router laid longer than the two old nets, because the ln 2 rule moves arrivals and not slews, and on that net the removed buffer's ratio already gives more than the swap rule. |
| held route, review rows H1 to H7 | Rows H1 to H4, H6 and H7 are built (32fc81b, 86643de, 4564950, 0068c32 with 3b29cef, be917d4, fdb9995) and covered by the tests that `doc/design_review.rst` names, and each test was seen to fail on the code before its fix. H5, the coupling of held nets to merged nets outside every item's region, is open (known issue "rerun noise"). Under `route held` the record no longer lowers the reroute guard (H6), so `noise_reroute_guard_from_record`, which asserts the old rule, is a listed miss. The run-level tests of H4 and H7 are left out of `make test` and run under `make held-failure-reduced`, because a held route that meets a pin it cannot clear runs every pass of the router before it gives up, about 10 minutes with four threads on the reduced block. Run alone by hand with `threads 4`, the run of `held_route_released_run` took 728 s (its structural step 579 s) and that of `held_route_blocked_run` 837 s (its failed first structural step 621 s, the second 70 s); the blocked run kept the other 4 edits and passed its own judgement. In three hand-made blockages of a batch pin by held wires the router never stopped with DRT-1231. It found an access point and left a short with the held net, so the DRT-1231 release rule of H3 is tested only on router messages that the test writes. Nothing of this was run at full size. |
| load-store unit, ninth lane | Not started; they belong to later releases. |
| flow workaround | With two corners loaded the flow's power recovery calls `report_power` without a corner and stops (STA-0103); `flow/common/pre_grt.tcl` names the first corner for it. |
