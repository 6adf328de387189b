# chinook

chinook recovers standard-cell leakage on a routed, extracted ASAP7 block. It moves cells up a threshold flavor, downsizes drivers that repair left oversized, and removes buffers and hold cells that the real wires made needless. It applies the edits through OpenROAD's legalizer and router, extracts again, and writes a change list that replays, the updated block, and a report of what pinned every cell it left. A C++ engine (`engine/`) decides the edits, and a Tcl layer (`tcl/chinook/`, launcher `bin/chinook`) runs inside OpenROAD.

The project also holds its test block, a vector unit of about 48,000 cells (`rtl/vecunit/`), taken through the stock OpenROAD-flow-scripts flow (`flow/`), and a reduced one-lane version that CI runs end to end.

## Build and test

The test command is:

    make test

It builds the engine (CMake, C++17, zlib), runs the stock flow on the reduced vector unit, and runs every test with ctest through `tests/run_tests.sh`, which fails on any failure that `tests/known_misses.tsv` does not list and on a listed test that passes. The stock run is kept under `build/stock/` (or `$STOCK_CACHE`) in a folder named by a hash of every input's content and the tool versions, so it is redone when an input changes and never because of a date. If ctest fails and leaves no list of failed tests, `tests/run_tests.sh` fails too, because no failure can then be held to the list. `make test-unit` runs the tests that need no block. The fault tests plant each live row of `tests/faults/faults.tsv` in a copy of the repository and fail unless the row's check catches it. `make faults` runs them alone, and `make faults-draw KIND=engine COUNT=1` draws more rows (chinook tests, section "Planted faults"). CI runs `.ci/run`, which installs the packages, keeps the reduced block's stock run, its null ECOs and the DRC screen's GDS and window reports in cache folders outside the checkout (`STOCK_CACHE`, `NOISE_CACHE` and `DRC_CACHE`), and calls `make test`. It prints the machine's core count and load average when it starts and ends, because the suite's time depends on what else runs on the machine.

`make test` replays the end-to-end run's change list only up to its route line (`bin/chinook replay -stop route`, ctest `replay_reduced`), and compares the placed netlist, placement and nets with the run's own placed state before its detailed route, so the batch is routed once. `precheck_reduced_replay` does the same with the check test's list, whose batch is kept. `make replay-reduced` runs the full replay with its detailed route and extraction (ctest `replay_reduced_routed`) on the run that `make test` left, and `scripts/replay_full.py` on a copy of that run whose folder is renamed after the run, as a full-size stage is (ctest `replay_full_noise_reduced`). `make held-failure-reduced` runs two runs whose held route meets a pin that it cannot reach (chinook tests, section "Block tests"), which `make test` leaves out because the router takes minutes to give up on such a pin. `make rule-check-reduced` runs five runs whose setup names a stand-in rule check that adds a marker on a rerouted net or cannot be judged (chinook tests, section "Block tests"), and `make test` leaves them out as well, because each runs the tool up to or through step 3. `make test` also leaves out signoff's DRC, LVS and equivalence check of the reduced result, because they would take CI past its 20-minute aim. `make decks-reduced` runs them (ctest `e2e_reduced_decks`) on the result that `make test` left, on a GDS streamed from the result's database by the stock flow's `do-gds` target. `make drc-compare-reduced` runs the flow's DRC deck on every window of the die for the start and that result and fails on any marker that the result adds (`scripts/drc_compare.py`, ctest label `drc_compare`), and on a copy of the result with a planted M3 width fault, which must fail. Its further tests plant a via that the deck's shipped V5.M6.AUX.2 line flags and the rule as worded passes, and one that the rule as worded fails, and run the screen that the tool uses after its held route (`--screen`). Set `DRC_CACHE` to a folder outside the checkout, where it keeps its GDS and deck reports by content.

With every core of the machine (15) and an empty HOME, `nice -n 5 .ci/run` from a fresh clone of 2788cb0 took 817 s with both caches hit and 2,144 s with both empty, the reduced stock run 1,043 s of it, beside four stock flows at a load average of 13 to 31 (144 tests passed and the six listed misses failed in each). On a quiet machine a fresh clone of a3b08df took 528 s with both caches hit, and one of f6bf3f7 1,014 s with both empty. `runs/ci.md` keeps every measurement and where the time goes.

OpenROAD, OpenSTA, Yosys, Verilator, KLayout, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) and signoff must be on the machine.

To use the tool on a block, start with the user guide's chapter "A first run". It builds the engine, routes the reduced block, takes it through `bin/chinook check`, `run`, `judge`, `null_eco` and `replay`, and judges the result with signoff and OpenSTA as a release is judged, with `bin/chinook judge -signoff` (its figures come from cc17a47, and those of its two judgement sections from 740b076).

Other targets: `make stock-full` runs the stock flow on the full vector unit, `make start-full` adds its start record (`scripts/start_record.sh`), `make recover-full` runs the tool on it with flavor swaps only and `make recover-full-all` with every edit after measuring the null ECO (`scripts/recover_full.py`, judged by `bin/chinook judge` with signoff, OpenSTA and signoff's drc, lvs and equiv), and `make full` rebuilds every full-size result of the three blocks from committed files (`make -j3 full` runs them side by side, and the vector units' stock, swap, every-edit and replay stages then wait for each other under one lock).

## Documents

| document | content |
|---|---|
| doc/chinook.rst | user guide and specification of the tool: a first run on the reduced block, setup, commands, the run, outputs and the pinning report, bars, timing model, trades, guards and margins, errors |
| doc/formats.rst | setup, export, change list, pinning report, run record and violations table formats |
| doc/design_review.rst | the design review table and the test or run that covers each row |
| doc/vecunit.rst | the vector unit's block specification |
| runs/ | run records: clock calibration, start records, recovery runs, CI time (`runs/ci.md`) |

## Status

Figures below name the commit and run they come from. Runs are recorded under `runs/`.

### Vector-unit starts

The vector unit's RTL changed in 53c8302 and 18878d3 so that no SRAM pin and no output pin follows an asynchronous clear between clock edges (document "Vector unit", section "Resets"), and the reset-domain check (`make reset-domains-vecunit`, tests `reset_domains_vecunit_ports` and `reset_domains_vecunit_sram`) passes on all three builds and fails on the RTL before it. The starts of that RTL are routed by the stock flow of efc3d6b, whose repair runs with every move on (test `stock_settings_repair_moves`). The flow needs two changes for these netlists: the nine-lane macro placer's boundary weight (add0aff), and the hold repair after global route kept off the adders' CON nets (2f7797f) ("flow workarounds" below). The full blocks' periods come from their calibration records (the vector unit, runs 9 to 11; the nine-lane block, runs 3 and 4), and both blocks miss by 5 to 10% of each period on these starts.

| start, stock run | setup miss at SS, share of period | slew pins at SS | cell area | leakage at TT, tool's figure | whole signoff run | record |
|---|---|---|---|---|---|---|
| eight-lane, 8d5ecb48 (core_clk 1320 ps, io_clk 530 ps) | core_clk 121.64 ps (9.2%), io_clk 39.34 ps (7.4%) | 1,523 | 6,238.8 um2 | 110.24 uW | 23 checks pass, drc, lvs, equiv, gatesim, bench, coverage, mutants and crossings among them; slack, electrical (slew and one capacitance pin at FF), clocks and frozen open on their pending rows | `runs/vecunit/start.md` |
| nine-lane, e24012aa (core_clk 1305 ps, io_clk 490 ps) | core_clk 124.43 ps (9.5%), io_clk 48.75 ps (9.9%) | 1,842 | 6,898.1 um2 | 138.51 uW | 23 checks pass, drc, lvs, equiv, gatesim, bench, coverage, mutants and crossings among them; slack, electrical (slew and one capacitance pin), clocks and frozen open on their pending rows | `runs/vecunit9/start.md` |
| reduced, 69c04e10 (core_clk 710 ps, io_clk 410 ps) | core_clk 101.74 ps (14.3%), io_clk 77.43 ps (18.9%) | 178 | 823.9 um2 | 34.85 uW | 24 checks pass; slack, electrical and frozen open on their pending rows | `runs/vecunit_reduced/start.md` |

Every vector-unit figure in this README that names a commit before 53c8302 was measured on the earlier starts (eight-lane stock run 96194104, nine-lane b1417392, reduced c1fa1a97, recorded in `runs/vecunit/start_96194104.md`, `runs/vecunit9/start_b1417392.md` and `runs/vecunit_reduced/start_c1fa1a97.md`) and stays only as what was measured there. From 3106769 to efc3d6b the vector unit's stock repair ran without its unbuffer move (`SKIP_BUFFER_REMOVAL`), so the starts of that flow (eight-lane stock run 9aa617fa, nine-lane 662bd88b and 9d48a7af, reduced acc00a80, recorded in `runs/vecunit/start_9aa617fa.md`, `runs/vecunit9/start_9d48a7af.md` and `runs/vecunit_reduced/start_acc00a80.md`) did not meet the requirement that a start be the stock flow's best with its repair steps on. Every figure measured on them, in the section below and elsewhere in this README where it names those runs, stays only as what was measured there. The starts that the calibration replaced are recorded in `runs/vecunit/start_bffe7bf8.md` and `runs/vecunit9/start_e46fb2fc.md`.

On the nine-lane start of e24012aa the tool of 20b79ad, whose code and setups have not changed since, meets every bar with every edit (`scripts/full_block.py vecunit9`, stage all, on b5ac03c; `runs/vecunit9/recovery.md`, last section):

| bar on the nine-lane start, after extraction | start e24012aa | every edit | verdict |
|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 106.75 uW | 67.86 uW, 36.4% lower (bar 20%) | met |
| setup WNS and TNS, func_SS | -124.43 ps, -21,404.25 ps | -121.99 ps, -21,388.10 ps | met |
| setup WNS and TNS, half_SS | -48.75 ps, -7,334.73 ps | -42.89 ps, -6,949.90 ps | met |
| setup at TT and FF, both modes | no miss | no miss | met |
| hold, slew and capacitance violations added, six scenes | | none | met |
| cell area | 6,898.09 um2 | 6,894.43 um2 | met |
| signoff placement, routing, frozen, drc, lvs and equiv | | pass | met |
| tool time (aim 40 minutes, reroutes excluded) | | 72.6 minutes with both held routes and their rule checks counted in, 37.9 minutes with only the rule checks counted in, at a load average of 7 to 25 | not decided (known issues, "full-size tool time") |

The rule check dropped 3 edits after the first held route, and the tool kept 101 structural edits after the second (16 hold buffers and 15 other buffers removed, 70 drivers downsized), with 9,509 flavor swaps. On that result the whole-die DRC comparison adds no marker that fails over all 225 windows (88 waived in the deck's shipped V5.M6.AUX.2 line, 37 gone), signoff's gate simulation passes (24 of 24), and the routed replay of the change list in a fresh session gives the run's netlist, placement, routed nets and all 50 scene figures, so the start, every-edit, drc, gatesim and replay stages of `scripts/full_block.py vecunit9` have passed on this start. Its swaps-only stage has not run on it.

On the eight-lane start of 8d5ecb48 the same tool with swaps only meets every bar: 79.21 to 45.32 uW by signoff's instance table (42.8%), func_SS WNS -121.64 to -112.43 ps and TNS -31,227.23 to -31,167.54 ps, half_SS WNS -39.34 to -39.29 ps, no violation added, cell area unchanged, signoff's frozen, drc, lvs and equiv passing, in 20.0 minutes of tool steps (stage swap on b5ac03c, `runs/vecunit/recovery.md`, last section). Its every-edit stage was stopped by the kernel for lack of memory during its held route and has not run again, so no eight-lane result with structural edits exists on this start, and its drc, gatesim and replay stages have not run (known issues, "heavy-stage lock").

#### Results on the starts without buffer removal

On the nine-lane start of 662bd88b the tool of 20b79ad, whose code and setups have not changed since, met every bar with swaps only and with every edit (`scripts/full_block.py vecunit9`, `runs/vecunit9/recovery.md`, section "Start of the reset mend"):

| bar on the nine-lane start of 662bd88b, after extraction | start 662bd88b | swaps only | every edit | verdict |
|---|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 110.10 uW | 74.36 uW, 32.5% lower | 73.91 uW, 32.9% lower (bar 20%) | met |
| setup WNS and TNS, func_SS | -77.63 ps, -9,265.75 ps | -76.97 ps, -9,250.03 ps | -75.60 ps, -9,237.56 ps | met |
| setup WNS and TNS, half_SS | -28.11 ps, -1,643.25 ps | -28.10 ps, -1,643.25 ps | -28.10 ps, -1,643.21 ps | met |
| setup at TT and FF, both modes | no miss | no miss | no miss | met |
| hold, slew and capacitance violations added, six scenes | | none | none | met |
| cell area | 6,905.25 um2 | 6,905.25 um2 | 6,901.57 um2 | met |
| signoff placement, routing, frozen, drc, lvs and equiv | | pass | pass | met |
| tool time (aim 40 minutes, reroutes excluded) | | 15.2 minutes | 46.1 minutes with the held route and its rule check (12.9 minutes) counted in, at a load average of 12 to 20 | not decided (known issues, "full-size tool time") |

With every edit the tool kept its whole structural batch after one held route, whose rule check added no marker: 15 hold buffers and 15 other buffers removed and 67 drivers downsized, with 9,300 flavor swaps. On the every-edit result the whole-die DRC comparison adds no marker that fails (127 waived in the deck's shipped V5.M6.AUX.2 line, 51 gone), signoff's gate simulation passes, and the routed replay of the change list in a fresh session gives the run's netlist, placement, routed nets and all 50 scene figures, so every stage of `scripts/full_block.py vecunit9` passed on that start. On the start routed again as 9d48a7af, the every-edit stage (on bfe3557, with the same tool) repeated every figure of the table, kept the same 97 edits, and took 39.99 minutes of tool steps with the held route and its rule check counted in, at a lower load; its gate simulation passed (24 of 24) and its routed replay gave the run's netlist, placement, routed nets and 50 scene figures (`runs/vecunit9/recovery.md`, section "The start routed again"). Its swaps-only and whole-die DRC stages did not run on 9d48a7af. On the eight-lane start of 9aa617fa the same tool with swaps only met every bar: 79.29 to 47.44 uW by signoff's instance table (40.2%), func_SS WNS -123.90 to -117.35 ps and TNS -23,794.95 to -23,731.83 ps, half_SS WNS -37.64 to -36.91 ps, no violation added, cell area unchanged, signoff's frozen, drc, lvs and equiv passing, in 14.8 minutes of tool steps (`runs/vecunit/recovery.md`, section "Start of the reset mend: swaps only"). With every edit (stage all, on a5c0b26 after the start was rebuilt on a new machine) every bar was met with the same figures, but no structural edit was kept: the held route of the batch of 46 removals and 67 downsizes had to release two held nets, so it rerouted 226 nets where the null ECO had measured the noise of 224, and the tool dropped the whole batch by its rule `batch_dropped` and recovered from the start layout, making the swaps-only run's 8,432 swaps. That stage took 65.4 minutes of tool steps with the held route and its rule check (15.5 minutes) counted in (known issues, "held route beyond the null ECO" and "full-size tool time"). The whole-die DRC comparison of that result adds no marker over 196 windows, signoff's gate simulation passes, and the replay gives the run's netlist, placement, routed nets and 50 scene figures, so every stage of `scripts/full_block.py vecunit` passed on that start (`runs/vecunit/recovery.md`, section "Start of the reset mend: every edit").

### Release 1.0

Release 1.0 is commit ebcb971 (tag `v1.0`). Its code and settings are those of cc17a47, on which the release run was made, and the later commits add the run's record, documents and the reduced block's leakage margin of 5 points (a setup line that the full-size run does not read, `make test` passed with it on 73fd6e9). The release run (`runs/release_1.0.md`) rebuilt every full-size result with `make full` from a fresh clone and an empty build folder, and every figure equals the one recorded before it:

| bar on the full vector unit, after extraction | stock routed start | release result, every edit | verdict |
|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 102.93 uW | 64.59 uW, 37.2% lower (bar 20%) | met |
| setup WNS and TNS, func_SS | -99.65 ps, -18,978.05 ps | -99.12 ps, -18,944.84 ps | met |
| setup WNS and TNS, half_SS | -32.12 ps, -4,028.22 ps | -32.01 ps, -4,026.56 ps | met |
| setup at TT and FF, both modes | no miss | no miss | met |
| hold, slew and capacitance violations added, six scenes | | none | met |
| cell area | 6,198.82 um2 | 6,194.25 um2 | met |
| signoff placement, routing, frozen, drc, lvs, equiv and gate simulation | | pass | met |
| tool time, reroutes excluded (aim 40 minutes) | | 24.2 minutes of tool steps with the held route counted in, at a load average of 4 to 10 | met |

The tool removed 31 of the 661 hold buffers and 18 other buffers, downsized 50 drivers after one held reroute, and made 7,651 flavor moves (1,265 of them FAx1 and HAxp5). The swaps-only run of the same release reached 36.9% (64.98 uW) with every bar met. The load-store unit and the vector unit with a ninth lane belong to release 2.0 and are in progress (below).

### Toward release 2.0

Release 2.0 meets the bars on the load-store unit and on the vector unit after a ninth-lane netlist drop. The load-store unit's start is frozen in 0f945af. The nine-lane start was frozen in bb1e32f (stock run b1417392), and the nine-lane figures of this section were measured on it. The start of the current RTL and flow is e24012aa ("Vector-unit starts" above).

The load-store unit meets every bar with every edit on the current tool, judged by `bin/chinook judge -signoff` with signoff and OpenSTA in its three scenes (`runs/lsu/recovery.md`, run on e4e8897 by `scripts/full_block.py lsu`, and again with the same figures on release 2.0's code, 20b79ad, where the whole-die DRC comparison, gate simulation and replay pass as well):

| bar on the load-store unit, after extraction | frozen start | every edit | verdict |
|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 56.72 uW | 36.29 uW, 36.0% lower (bar 20%) | met |
| setup WNS and TNS, func_SS | -77.95 ps, -63,927.76 ps | -66.64 ps, -63,749.11 ps | met |
| setup at TT and FF | no miss | no miss | met |
| hold, slew and capacitance violations added, three scenes | | none | met |
| cell area | 3,686.39 um2 | 3,684.91 um2 | met |
| signoff placement, routing, frozen, drc, lvs, equiv and gate simulation | | pass | met |
| tool time, reroutes excluded (aim 40 minutes) | | 12.1 minutes with the held route counted in (13.4 minutes on 20b79ad with the route and its rule check) | met |

The run removed 19 of the start's 904 hold buffers and downsized 5 drivers after one held route, and the release 1.0 tool, run unchanged on the same start as the block's first run, gave the same change list and figures (`runs/lsu/first_run.md`). Swaps alone reached 36.31 uW (36.0%) in 7.8 minutes.

What has landed since release 1.0:

| what | commit |
|---|---|
| full-size target for each block (`make full-vecunit`, `full-vecunit9`, `full-lsu`; `make full` runs the three in turn): `scripts/full_block.py` runs stock flow, start record, swaps only, every edit, gate simulation and a routed replay, each stage in a partial folder renamed at its end and kept by the content of its inputs, with stage times and peak memory; six stage tests show that a stage stopped by SIGKILL is redone | 3e310b3, 57611a8 |
| release judgement as the tool's own command, `bin/chinook judge -signoff` (every scene by signoff and OpenSTA, violations added by pin, leakage by signoff's instance table and by flavor, area, structural rows, worst setup and hold slack at both ends), `chinook-engine SUBCOMMAND --help` | 740b076, tests 70a59f5 |
| review row H5 fixed (coupling of routed nets to an item's cone), with five engine tests written before the fix | c740f7a |
| cause of the null ECO's 21.85 ps endpoint and the decision to keep the reroute guard rule | a7f7cbf, `runs/vecunit/noise_endpoint.md` |
| nine-lane configuration (`vecunit9`, 51,578 cells flat, 14 SRAMs), its calibration (runs 1 and 2) and its frozen start: stock run b1417392 at core_clk 1305 ps and io_clk 450 ps, setup miss at SS 6.8% and 7.7% of the periods, 65.1% utilization, 63,934 cells, 148.27 uW at TT by the tool, 1,571 hold buffers; whole signoff run with `--record` open only on its pending rows (`runs/vecunit9/start_b1417392.md`) | f14d8cf, 5e21da5, 82ed208, bb1e32f |
| load-store unit: specification, its design review, RTL, bench, flow and signoff configuration | 2d1b512 |
| load-store unit: the store queue's tail write rewritten so that Verilator simulates Yosys's netlist of it as Icarus does (proved equal to the old module), after which signoff's bench, coverage and mutants pass (12 of 12 runs, 324 of 324 lines, 174 of 174 branches, 29 of 30 and 18 of 20 mutants) | 14090b1, 2ffa9b1 |
| load-store unit: ordering models (`make model`, five rumur runs, 605 s), the rules they needed in the specification, and their two counterexamples as bench sequences M1 and M2 | 2ffa9b1 |
| check before the route: a case on which it must drop one removal and keep the rest, and its test `precheck_reduced_drop_one` | f2d682d |
| first run of the release 1.0 tool on the nine-lane start, and the fix of the session fault that stopped it, with its tests | 721e6db, d1723b9, bfab68a |
| user guide: a new block or a netlist drop, with a one-mode setup | 721e6db |
| nine-lane vector unit, swaps only at full size: 38.6% by signoff, every bar met | 45254b2 |
| load-store unit: reset-domain check of review row LS1 on the synthesized netlist (`scripts/reset_domains.py`, test `reset_domains_lsu`), and bench sequences that catch the faults M1 and mutant 108 had let pass | e8cd2e3, 3ace5b3 |
| CI time on this machine with both caches hit (817 s) and empty (2,144 s), and the reduced block's checks outside CI passing on the current code | 722b8df |
| load-store unit: calibration runs I to K and the start frozen at core_clk 1475 ps and mem_clk 900 ps; start record (26,540 cells, 67.6% utilization, setup miss at SS 5.3% and 5.4% of the periods, 50.59 uW at TT by the tool, 904 hold buffers) and whole signoff run with `--record` open only on its pending rows (`runs/lsu/start.md`) | 0f945af, b6a93c1, 4d81812 |
| load-store unit: first run of the release 1.0 tool unchanged, every edit, every bar met (36.0% by signoff, 14.6 minutes of tool steps; `runs/lsu/first_run.md`) | 4869283 |
| user guide tried on the load-store unit from the guide alone, and corrected where it assumed the vector unit (`runs/lsu/new_user.md`) | eaac8b0 |
| whole-die DRC comparison of a result against its start by rule and place (`scripts/drc_compare.py`), its tests under `make drc-compare-reduced`, and stage drc of `scripts/full_block.py` on every result with every edit | 44aa234, c15a723, 08d2430 |
| the deck's V5.M6.AUX.2 and V7.M8.AUX.2 checked as their rules read, for the horizontal M6 and M8, with the shipped lines kept as waived rules that are counted but never fail, because the shipped lines flag every via that the router lays (`runs/drc_via_rule.md`); a screen mode that runs the deck only where two layouts differ; their tests under `make drc-compare-reduced` | f3f9a8a, 995c818, tests 93f42b1 |
| rule check of the held route: a setup's `rule_check` command (the project's setups name the screen) judges each routed result of step 3 before extraction, and the edits that own the nets and cells at any marker it adds are dropped before step 3 runs again; five tests under `make rule-check-reduced` | 01446b5, 6023c37, tests 370c0f3 and later |
| the full-size targets keep the overlap rule of review row L5 themselves: the vector units' stock, swap, every-edit and replay stages take one lock, and `make -j3 full` runs the three blocks side by side (stage test `stage_full_heavy_lock`) | 6ade548, ce70107 |
| vector unit: SRAM pins and output pins change only at clock edges across a reset of either input (the sequencer, accumulators and FIFO pointer copies cleared at edges, each SRAM enable gated last by the core domain's reset, `cmd_ready`, `rsp_valid` and `rsp_data` from port registers on `io_clk`), the specification's section "Resets", and the benches of all three builds passing | 53c8302, 18878d3, 42a247d |
| vector unit: reset-domain check of the SRAM pins and the port registers on the synthesized netlist (`scripts/reset_domains.py`, `make reset-domains-vecunit`, tests `reset_domains_vecunit_ports` and `reset_domains_vecunit_sram`, which fail on the RTL before 53c8302) | 591c46f, 18878d3 |
| block specifications: the load-store unit's data-buffer port limit on a stream of misses, a minimum width for each reset input, the nine-lane block's io_clk period, and the vector command's field bits, operand order, shift count, multiply-accumulate result, command FIFO exit, held response and withdrawn requests | 8c778b7, 3039ed5, 25632fc, 0496ef0 |

### Met

| what | figure | commit and run |
|---|---|---|
| full-size run with every edit and hold guards of their own (run 11) | 99 structural edits kept after one held reroute (31 of 661 hold buffers and 18 other buffers removed, 50 drivers downsized) and flavor moves of 6,384 other cells, 1,265 FAx1 and HAxp5 rows and 2 registers; standard-cell leakage at TT 102.93 to 64.59 uW by signoff's instance table (37.2%; 146.79 to 88.58 uW, 39.7%, by the tool's figure); setup WNS and TNS no worse beyond the null ECO's noise in any of the six scenes by signoff and OpenSTA (func_SS WNS -99.65 to -99.12 ps, TNS -18,978.05 to -18,944.84 ps; half_SS WNS -32.12 to -32.01 ps, TNS -4,028.22 to -4,026.56 ps); no hold, slew or capacitance violation added by endpoint and pin; cell area 6,198.82 to 6,194.25 um2; signoff placement, routing, frozen, drc, lvs and equiv pass; 31.6 minutes of tool steps at a load average of 7 to 21 | 4b733f5, `scripts/recover_full.py --edits all` on stock run 96194104, `runs/vecunit/recovery.md`, run 11 |
| full-size run with every edit, the setup guards on hold targets (run 10) | 62 structural edits (1 hold buffer), 35.2% by signoff (102.93 to 66.75 uW), every bar met with drc, lvs and equiv; 21.3 minutes of tool steps | a26c6ec, `make recover-full-all`, `runs/vecunit/recovery.md`, run 10 |
| what FAx1 and HAxp5 swaps gain (full block, swaps only) | with both kept in their flavor by the setup's dont-use list, 102.93 to 74.49 uW by signoff (27.6%), every bar met with drc, lvs and equiv, against 64.98 uW (36.9%) in the release's swaps-only run with both free: 9.51 uW, 9.2 points of the start | 4b733f5, `scripts/recover_full.py --edits swap --setup tests/cases/vecunit/setup_fixed_adders.tcl`, `runs/vecunit/recovery.md`, section "What FAx1, HAxp5 and register swaps gain" |
| what register swaps gain (full block, swaps only) | with every register held, 102.93 to 64.97 uW by signoff (36.9%), every bar met with drc, lvs and equiv, against 64.98 uW with registers free: no measurable gain | 4b733f5, `scripts/recover_full.py --edits swap --setup tests/cases/vecunit/setup_fixed_registers.tcl`, the same section |
| full-size null ECO with the held route (run 11, 201 nets of the structural plan) | WNS noise 0.0107 ps and TNS noise 102.35 ps at func_SS, 0.0134 ps and 0.06 ps at half_SS; largest endpoint change 21.85 ps (setup), largest hold change 6.40 ps, within the reroute guards of 23 and 7 ps | 4b733f5, run 11 |
| engine error on run 10's structural batch (62 edits, held route) | largest optimistic error 24.25 ps of setup at SS (`cross_high_low[8]`, beside the endpoint that the null ECO moved by 21.85 ps), 2.56 ps of hold, slew 11.4% and capacitance 2.4% of their limits, all within the guards and margins (44 ps setup, 18% and 9%) | 2a53650, `scripts/engine_error.py` on run 10's exports, `runs/vecunit/recovery.md` |
| tests on the code that lands | 123 of 129 tests in `make test` pass; the six that fail are the listed misses (known issues, "listed test misses"); the tests of the hold guards, written from the user guide before the code, failed on the code before it | 73fd6e9, `make test CORES=6 TEST_JOBS=6`, 1,240 s with both null ECOs measured beside the release run |
| reduced end-to-end run (`e2e_reduced_run`, `e2e_reduced`) | standard-cell leakage at TT 29.34 to 22.92 uW by signoff's instance table (21.9%; 32.48 to 24.00 uW, 26.1%, by the tool's figure), the structural batch of 5 edits kept after one held route, every other bar met in all six scenes by signoff and OpenSTA (func_SS WNS -56.38 to -55.74 ps, TNS -7,050.12 to -7,041.02 ps; half_SS WNS -55.37 to -55.31 ps; no hold, slew or capacitance violation added; cell area 802.56 to 802.25 um2), signoff placement, routing and frozen pass | cc17a47 and 73fd6e9 (the same tool figures), `make test` |
| held route of edits (reduced block) | null ECO of the structural plan's 10 nets: WNS noise 0.0012 ps at func_SS and none in the other five scenes, against 0.0481 ps with the whole-block route; every net outside the batch keeps its DEF entry | aecfa46, ctest `held_route_reduced`, `runs/vecunit_reduced/held_route.md` |
| replay of a change list in a fresh session on the start database | identical netlist, placement and nets to the route line (ctest `replay_reduced`, `precheck_reduced_replay`), and the routed replay of a batch gave the run's block | e932275 and later, `make test` and `make replay-reduced` |
| a swap of an SLVT FAx1 and HAxp5 in an open scene session against a fresh session | every arc and endpoint slack equal within 0.01 ps | c3421f1, ctest `tcl_swap_output_arcs` |
| bad-input tests | a missing Liberty corner, a foreign SPEF, an unplaced cell, an SDC without a clock or with an object removed, setup includes that repeat a file or set the root, noise files short of rows or measured with the other route, reroute guards below the record, and a missing engine: each stops with exit 2 and a message naming the file and item, and the database is unchanged | 73fd6e9, `make test` |
| signoff's DRC, LVS and equivalence check on the reduced result (`e2e_reduced_decks`) | all pass (200 s with four jobs); each was seen to fail once on a bad copy of a result (c14c83c) | 73fd6e9, `make decks-reduced` on the result of its `make test` |
| planted faults F1 to F4 | each caught by its check | 73fd6e9, `make test` |
| full-size start (frozen) | routed and extracted; setup miss at SS 99.65 ps for core_clk (7.6% of 1305 ps) and 32.12 ps for io_clk (7.4% of 435 ps), 64.9% utilization, 56,046 placed cells, 146.79 uW at TT by the tool (91% in SLVT cells), 661 hold buffers; rebuilt from committed files with the same database (sha256) for the release | stock run 96194104 from 7b06447, `runs/vecunit/start_96194104.md`; release run |
| vector unit clock calibration after the reset mend | eight-lane core_clk 1320 ps and io_clk 530 ps give start misses of 9.2% and 7.4% of the periods, nine-lane 1305 and 490 ps give 9.5% and 9.9%, with every stock repair move on | periods of f40061d and ea01f31, stock runs 8d5ecb48 and e24012aa of efc3d6b, `runs/vecunit/calibration.md` runs 10 and 11, `runs/vecunit9/calibration.md` runs 3 and 4 |
| vector unit clock calibration | core_clk 1305 ps and io_clk 435 ps give start misses of 7.6% and 7.4% of the periods | 7b06447, calibration run 8, `runs/vecunit/calibration.md` |
| whole signoff run on the frozen start, with `--record` | 23 checks pass, DRC, LVS, equivalence, gate simulation, bench, coverage, mutants, crossings, power, grid, ir and routing among them; open on their pending rows: slack (the designed miss), electrical and clocks (the stock flow's slew) and frozen (the start is its own start) | 5a451dc, `runs/vecunit/start_96194104.md` |
| bench, coverage and mutants | full block: 12 of 12 runs, 100% of lines and branches, 30 of 30 and 20 of 20 mutants caught | 68d8cb9 |
| reduced start | 5,978 cells, 2 SRAMs, setup miss at SS 56.4 ps (7.9% of 710 ps), 32.48 uW at TT | stock run c1fa1a97, `runs/vecunit_reduced/start_c1fa1a97.md` |

The tool was developed on a first full-size start (stock run 490c10e8, built from the settings of b07fe2c), whose records stay in `runs/vecunit/first_start.md` and runs 1 to 6 of `runs/vecunit/recovery.md`. The frozen start of 7b06447 corrected its io_clk miss and the divided-clock buffer's supplies.

### Known issues

Every missed target, failing test and part not yet built, with its reason.

| item | state and reason |
|---|---|
| load-store unit | Frozen in 0f945af at core_clk 1475 ps and mem_clk 900 ps after calibration runs A to K (`runs/lsu/calibration.md`): the stock repair either closes to within 40 ps of a period or stops far short, so the miss moved from 7.5% to 3.2% of core_clk as mem_clk alone changed, and run I was the only one of the ten judged pairs inside the aim on both clocks (5.3% and 5.4%). The start has 26,540 cells, against the about 25,000 aimed, at 67.6% utilization, against about 65%, and neither was tuned further. signoff reads more leakage than the tool on this block (56.72 against 50.59 uW at the start), so its saving lies 1.9 points below the tool's. Its first runs took the eight-lane vector unit's guards and margins. Measured on its own every-edit run, every figure lies within them but the swap slew margin, which goes to 3% (e4e8897, `runs/lsu/engine_error.md`), and the null ECO moved an endpoint by at most 6.33 ps and a hold check by 0.70 ps against guards of 23 and 7 ps. No tool change was made for this block, so no eight-lane rerun is owed for it. |
| vector-unit starts | The three starts were rebuilt by the stock flow of efc3d6b with every repair move on ("Vector-unit starts" above), and the two full blocks' misses stayed inside 5 to 10% of each period, so no clock was calibrated again. The nine-lane io_clk misses by 9.9%, 0.1 point inside the aim, and both nine-lane misses grew by 21 to 47 ps over the run without buffer removal at the same periods, so a rerun of that block can leave the aim. Each calibration candidate is a stock run of about 1.5 to 2 hours, because the worst core_clk paths pass the sequencer's stage enables, whose buffer chains the stock repair leaves at slew violations, so the routed miss moves by tens of ps between runs of one netlist and period (calibration records). The reduced start misses by 14.3% (core_clk) and 18.9% (io_clk), and its periods were never calibrated to the range. On the new starts the nine-lane block passed the start, every-edit, drc, gatesim and replay stages of `scripts/full_block.py`, and its swaps-only stage has not run. The eight-lane block passed the start and swaps-only stages, and its every-edit stage has not completed (known issue "heavy-stage lock"), nor have its drc, gatesim and replay stages run. The release run from a clean checkout has not been made on them, so release 2.0 is not named. |
| vector unit with a ninth lane | Frozen in bb1e32f (stock run b1417392), and rebuilt after the reset mend at io_clk 490 ps, now as stock run e24012aa ("Vector-unit starts" above); the other figures of this row were measured on b1417392. The release 1.0 tool's first run on it stopped in the check before the route (721e6db, `runs/vecunit9/first_run.md`): its check, export, plan and null ECO passed, and a net name corrupted by the session layer stopped the run, so no first-run result exists to judge. The fault is in the tool and fixed in d1723b9. With swaps only the tool of 45254b2 met every bar on it: 101.79 to 62.48 uW by signoff's instance table (38.6%), 16.6 minutes of tool steps (`runs/vecunit9/recovery.md`). With every edit on 0dda0a6 every bar was met: 101.79 to 62.01 uW (39.1%), 35.9 minutes of tool steps without the held routes (`runs/vecunit9/recovery.md`). Its whole-die DRC comparison failed (known issue above), and its gate simulation and replay did not run. The bench, coverage and mutants pass on the nine-lane RTL (whole signoff run of bb1e32f). |
| held route beyond the null ECO | The null ECO measures the noise of the nets that the structural batch rips up, and of the held nets that its own route releases. A batch whose held route releases more nets than that is dropped whole (`batch_dropped`, user guide, section on the held route), with no second attempt. On the eight-lane start of 9aa617fa, without buffer removal, the null ECO rerouted the batch's 224 nets and released none, and the batch's route released `_044966_` and `g_lane[4].u_lane.combined[2]`, which blocked it. All 113 edits (46 removals, 67 downsizes) were dropped for those two nets, after 38.9 minutes of structural step (a5c0b26, `runs/vecunit/recovery.md`, last section). The result still met every bar, by its swaps alone. The rule itself was not changed, since a batch kept beyond the measured noise would rest on nets whose rerouting no null ECO has timed. |
| full-size tool time | The aim is 40 minutes a block, reroutes excluded. The release run took 24.2 minutes of tool steps with every edit, the held route's structural step (350 s) counted in, at a load average of 4 to 10, and 13.6 minutes with swaps only. Run 11, the same work at a load of 7 to 21, took 31.6 minutes. No full-size run has been timed on an idle machine. On the nine-lane start of 662bd88b, swaps only took 15.2 minutes, and every edit 46.1 minutes with the held route and its rule check (12.9 minutes) counted in, at a load average of 12 to 20. The record does not split the route from the other 515 s of its structural step, so that run does not decide the aim. The same stage on the start routed again as 9d48a7af, with the same edits, took 39.99 minutes with the held route and its rule check counted in, and so met the aim, by 0.3 s. On the eight-lane start of 9aa617fa, swaps only took 14.8 minutes, and every edit 65.4 minutes with its structural step (2,333 s: the held route, its extraction and its rule check of 927 s) counted in, beside other runs for its first 50 minutes; the batch was then dropped. With the whole structural step left out it took 26.5 minutes, and with the rule check kept in and all of the step's other 1,406 s taken as the reroute, 42.0 minutes, so the aim is missed on that start if the rule check counts as tool time. On the nine-lane start of e24012aa, every edit took 72.6 minutes with two structural steps (2,953 s, of which the rule checks took 872 s) counted in, because the first rule check dropped 3 edits and step 3 ran again. With both structural steps left out it took 23.4 minutes, and with the rule checks kept in and all of the steps' other 2,081 s taken as reroute, 37.9 minutes, at a load average of 7 to 25. Those 2,081 s also hold each attempt's extraction and export (66 s of export each), which the record does not split from the route, so the aim is met there only if they count with the reroute. |
| hold-buffer removals | 31 of 661 hold buffers are removed (run 11). 138 stay pinned by their own hold check with the 22 ps of hold guards added to the buffer's delay, 272 sit on failing func_SS paths, where a removal's predicted gain must clear the 44 ps of setup guards, and 105 lie in the cones of the worst endpoints. The 21.85 ps endpoint that sets the reroute guard comes from one FAx1 sum net laid beside another rerouted net (`runs/vecunit/noise_endpoint.md`). A reroute guard per endpoint would free 15 hold buffers and at most 0.72 uW by the engine's plan on the release exports, and most of the 44 ps is the structural guard, so the rule stays; this was not confirmed by a routed run. |
| register swaps | Registers are free, and a swap is charged on its leaf clock net for launch and capture in every scene. Run 11 moved 2 of the block's 207 SLVT registers (0.09 uW by the engine's Liberty reading), because one swap charges every check on its leaf. On the reduced block 14 of the 18 leaves with an SLVT register hold capture checks that fail at SS (`runs/vecunit_reduced/registers.md`), and the full block was not counted. |
| FAx1 and HAxp5 | Both are swapped from c3421f1 and 1faf6b8. HAxp5 matched the platform's dont-use pattern `*xp*`, so no run before run 11 moved one; the kit setup now names the other xp families instead. The tool has no rule of its own for a dont-use master whose flavor twin the start uses, so 13 NAND2x1p5 and 8 NOR2x1p5 cells in SLVT (`*x1p*`) stay there with the rule `no_swap_master`. |
| leakage measure | The tool sums Liberty leakage without the workload's switching state, and signoff's instance table uses it: the full start reads 146.79 uW to the tool and 102.93 uW to signoff, and run 11 saved 39.7% by the tool's figure and 37.2% by signoff's. |
| rerun noise, review row H5 | Fixed in c740f7a: with the held route a bar item's region also holds every structural edit whose routed net is in or coupled to the item's cone, and the mend does not exempt such an endpoint (five engine tests written before the fix). It has not been run at full size, so the eight-lane results of release 1.0 are not yet shown on the code that carries it. Any coupling above zero counts, so a clock leaf can bring an edit into the region of every register on it. |
| load-store unit bench | The mutants check leaves two survivors of 30 and 20 (3ace5b3): a load-queue entry index left unreset, and slot 4's fetching term dropped from its in-use bit. Both leave the ports unchanged by k-induction proofs made with SymbiYosys on copies of the modules, and those proofs are not in the repository. Sequence B1 depends on the specification's cycle rules and would need new timing if the RTL's timing changed. |
| session replies before d1723b9 | openroad's standard output wrote up to 12 bytes twice where a session's reply line crossed its 4,096-byte buffer. Every run of release 1.0 read recovery's flavor map (about 15 KB) with 166 of its 606 masters missing, which recovery uses to tell whether a round kept a trade, so the release 1.0 figures were made by a tool that may have missed kept trades. They stand as measured. Its tests (`session_reply_sizes`, `session_flavor_map_reduced`, bfab68a) fail on the code before it. On the nine-lane start the swaps-only run made the same swaps in each round with and without the fix (7,977, 1,795 and 251). The eight-lane and reduced results have not been remeasured with it. |
| listed test misses | Eight tests fail and stay listed in `tests/known_misses.tsv`: `engine_review_undo_ranks_by_loss`, `engine_review_undo_untaken_last`, `engine_review_traded_plain_round` and `engine_pinning_trade_kinds` assert the trade rules of review rows T2, T9 and T10 that rows U2, U7 and U8 replaced; `noise_reroute_guard_from_record` asserts the reroute guard rule that row H6 replaced; `precheck_reduced_dropped` expects the check before the route to drop an edit with zero guards, and on this block it drops none. `rule_check_marker_dropped` and `rule_check_marker_every_attempt`, which `make rule-check-reduced` runs outside CI, place a stand-in marker on the wire that the reduced end-to-end run's held route laid for the removal of place944 on the start of acc00a80. On the start of 69c04e10 that batch removes rebuffer1319, place678 and place704, no rerouted net reaches the marker, so it names no edit, the whole batch is dropped and the check runs once. Their case is not yet rebuilt, because it lies in the tests that the full-size stages' keys read, and those stages were running. `precheck_reduced_route_line`, which expects the same zero-guard run to route its batch once, failed on the reduced start of acc00a80 and passes on the start of 69c04e10, so it left the list. |
| checks outside CI | `make decks-reduced` (signoff's DRC, LVS and equivalence of the reduced result), `make held-failure-reduced` (two held routes that meet a blocked pin) and `make replay-reduced` (the routed replays) are left out of `make test` to keep CI near twenty minutes, and so are `make drc-compare-reduced` (the whole-die DRC comparison of the reduced result and of a planted copy) and `make rule-check-reduced` (five runs with a stand-in rule check). On the reduced start of 69c04e10 each ran as `CORES=2 TEST_JOBS=2 nice make TARGET` on the results of the `.ci/run` of a fresh clone of 9bf49e2, beside the full-size stages at a load average of 7 to 25: `make replay-reduced` passed 2 of 2 in 193 s, `make decks-reduced` 1 of 1 in 202 s, `make drc-compare-reduced` 12 of 12 in 626 s, `make held-failure-reduced` 2 of 2 in 1,986 s, and `make rule-check-reduced` 3 of 5 in 614 s, its two marker tests failing on a case built for the earlier start ("listed test misses"). The DRT-1231 release of a held net is tested only on router messages that a test writes, because the router never stopped with DRT-1231 here. |
| gate simulation and full-size replay | `scripts/full_block.py` runs signoff's gate simulation (stage gatesim) and a routed replay of the change list in a fresh session (stage replay, `scripts/replay_full.py`) on every full-size result with every edit. Both passed on the load-store unit on e4e8897 and again on 20b79ad (24 of 24 items, and the replay gave the run's netlist, placement, routed nets and every judged figure, `runs/lsu/recovery.md`). The nine-lane results of 0dda0a6 and 20b79ad, on stock run b1417392, have not been through either stage. On the nine-lane start of 662bd88b both passed on the every-edit result of the tool of 20b79ad (`runs/vecunit9/recovery.md`, section "Start of the reset mend"). The eight-lane results of earlier starts have not been through either stage. On the eight-lane start of 9aa617fa both passed on the every-edit result, which holds swaps only (`runs/vecunit/recovery.md`, last section). The ctest `replay_full_noise_reduced` (`make replay-reduced`) covers the replay's fix of 957ea96 on a renamed copy of the reduced run. On the nine-lane start of e24012aa both passed on the every-edit result (`runs/vecunit9/recovery.md`, last section), and no eight-lane every-edit result exists on the start of 8d5ecb48. |
| DRC windows | signoff's DRC runs the deck on 36 of the reduced die's 49 windows and 40 of the full die's 196, chosen towards dense wiring, and does not judge the markers in the rules that stock blocks break too, so an edit outside those windows, or a new marker in one of those rules, is not seen by signoff. `scripts/drc_compare.py` stands in for both: it streams start and result by the same commands (DEF from the database, the stock flow's `do-gds`), refuses a pair whose pin shapes differ, runs the flow's deck on every window of the die for both, and fails on any marker that the result adds, in any rule (user guide, section "Compare DRC over the whole die"). On 0d6599e, `make drc-compare-reduced CORES=2` with an empty cache took 964 s: the reduced end-to-end result added none of the start's 10,576 markers and lost none (36 of 49 windows changed, 833 s), and a copy with a planted 12 nm M3 stripe failed with two M3.W.1 markers (57 s). The deck run once on the whole reduced die gave the same 10,576 markers as its 49 windows. `scripts/full_block.py` runs the comparison as stage drc on each result with every edit, and that stage has not run at full size. With the reduced end-to-end result linked in by hand as the every-edit result, `scripts/full_block.py vecunit_reduced --only drc` passed and renamed its folder (24 s, 973b5b4), and with the planted copy linked in it failed with exit 1 and kept `drc.partial`. An earlier comparison that did not land found 55 added markers on the release 1.0 result (49 in V5.M6.AUX.2, 2 each in M4.S.5, M5.S.5 and V1.S.4) between GDS prepared with 1,201 and 1,481 pin shapes. The script has not yet run on those eight-lane databases, so the 55 markers are not traced, and release 1.0's DRC verdict rests on signoff's windows until stage drc runs on it. On the nine-lane start (stock run b1417392), `scripts/drc_compare.py --design vecunit9` with the start as both sides and two jobs (7c512f5's script) ran the deck on all 225 windows of the die in 45 minutes beside other runs (5,007 s of deck time, at most 0.7 GB in one process) and found 47,335 markers in 17 rules, every one a rule that signoff leaves unjudged (5,820 of them in V5.M6.AUX.2). No nine-lane result has been compared yet. The committed preparation gave both reduced GDS the same 127 pin shapes, and the stock flow's own `6_final.gds` of the start holds as many top-level shapes on every layer as the script's stream of its `6_final.odb`. The routing check and LVS cover the whole die. Since f3f9a8a the comparison judges V5.M6.AUX.2 and V7.M8.AUX.2 as their rules read and waives the deck's shipped lines ("whole-die DRC of the results"), so the figures above that name V5.M6.AUX.2 count the shipped line. |
| stock start faults | The stock flow leaves slew violations on the starts of efc3d6b (1,523 pins at SS on the eight-lane block, 1,842 on the nine-lane block, 178 on the reduced one, most on the sequencer's stage enables and the core domain's reset net), register clock pins over the 60 ps clock slew limit at TT (5 and 1, the nine-lane one at 159.5 ps), and one capacitance violation on each full block (at FF only on the eight-lane block). They stand in signoff/pending with the setup misses, and the tool must add none. The starts of the RTL before 53c8302 had 1,295 and 2,156 slew pins, 2 and 17 clock pins and no capacitance violation. |
| engine error | The largest optimistic setup error on swaps is 3.61 ps on the reduced block (guard 4 ps) and 10.93 ps on the full block (guard 11 ps, run 1, before the CRPR bound of c6299e5, which the full block has not been measured with). A 2.91 ps hold error on a swapped register's own check (`entries[0][24]/D`, reduced block) was not traced. The slew bound of a merged net assumes a new net no longer than the two old ones, and `engine_run4_ao21` shows it 55 ps short where the router laid the net longer, which only the 18% structural slew margin covers. On the load-store unit's every-edit run (0f945af, `runs/lsu/engine_error.md`) the largest optimistic swap errors were 10.38 ps of setup (guard 11 ps) and a slew 2.30% of its limit above the prediction, so that block's swap slew margin is 3% (e4e8897). Its structural figures (at most 1.46 ps and 0.63% of a limit) rest on one small batch of 19 removals and 5 downsizes with no merged net laid longer than the old two, so they do not test the structural margins, which keep the vector unit's values. |
| whole-die DRC of the results | `scripts/drc_compare.py` failed both results with structural edits that it judged on 0dda0a6: the load-store unit's added 4 V5.M6.AUX.2 markers, the nine-lane unit's 44 V5.M6.AUX.2 and 4 V1.S.4. The flow's deck codes V5.M6.AUX.2 and V7.M8.AUX.2 for vertical metals while the kit's M6 and M8 are horizontal, so it flags every V5 cut that the router lays, in the start as in the result (`runs/drc_via_rule.md`). The comparison now judges both rules as they read and keeps the shipped lines as waived rules, counted and listed but never failing (f3f9a8a). That is a waiver of the deck as shipped, and it rests on the rule's text and the kit's LEF, not on a ruling of the kit's authors. V1.S.4, M4.S.5 and other rules that the router does not model remain, and the tool now screens each held route with the deck and drops the edits behind any marker that it adds (01446b5, 6023c37). On release 2.0's code (20b79ad) the load-store result passes the whole-die comparison with 4 waived markers and none added (`runs/lsu/recovery.md`). The nine-lane and eight-lane results of that code are listed under "full-size targets". The swaps-only results change no wire and are not compared, though a swap changes a cell's threshold layer. On the nine-lane start of 662bd88b the every-edit result added no marker that fails over all 225 windows (127 waived, 51 gone; `runs/vecunit9/recovery.md`). On the eight-lane start of 9aa617fa the every-edit result, whose structural batch was dropped, added, waived and lost no marker over all 196 windows (38,133 on each side; `runs/vecunit/recovery.md`). On the nine-lane start of e24012aa the every-edit result adds no marker that fails over all 225 windows (88 waived, 37 gone; `runs/vecunit9/recovery.md`). |
| full-size targets | Release 2.0's run was started in a clone of 20b79ad, and stopped with the session before it ended, with `make full-lsu` and `make full-vecunit9` side by side under the heavy-stage lock. The stock stages were taken from their content-keyed folders, which the same clone built from an empty build folder on 0dda0a6 (nine-lane 4,852 s at 18.7 GB, load-store 6,774 s at 8.8 GB, eight-lane 5,427 s at 18.8 GB, keys unchanged since). Load-store unit, every stage passed: start 223 s, swaps only 1,739 s at 5.5 GB, every edit 2,127 s at 5.8 GB, drc 706 s, gate simulation 69 s, replay 258 s at 5.7 GB. Nine-lane: start 503 s, swaps only 2,875 s at 8.7 GB. Its every-edit stage finished the tool's run (40.2% by the tool's figure) and was in signoff's judgement at the stop: the rule check found 8 markers after the first held route (4 M4.S.5, 4 V1.S.4) and dropped the 7 downsizes behind them, the second route passed the check, and its mended state missed func_SS WNS by 0.0354 ps beyond the null ECO's noise, so the whole structural batch was dropped and recovery went on from the start layout (`runs/vecunit9/recovery.md`, section "Release 2.0 code"). Its figures and its drc, gate simulation and replay stages are not yet measured on 20b79ad. Eight-lane: start 510 s on 20b79ad; its swap, every-edit, drc, gate simulation and replay stages have not run on release 2.0's code, so release 2.0 is not yet named. The eight-lane results of release 1.0 have therefore not been through the whole-die comparison, gate simulation as a stage, or the replay, and their 55 markers of an earlier comparison are not traced. On the starts without buffer removal (9aa617fa, 662bd88b and 9d48a7af), `scripts/full_block.py vecunit9` passed every stage on ea01f31's code, whose tool is that of 20b79ad: start 500 s, swaps only 2,476 s at 8.4 GB, every edit 5,406 s at 15.4 GB, drc 1,985 s, gate simulation 166 s and replay 639 s at 15.6 GB. Eight-lane, on the start of calibration run 10: start 467 s, swaps only 2,170 s at 7.4 GB, and on a new machine with the start rebuilt under the same key (a5c0b26, tool of 20b79ad): start 488 s, every edit 6,542 s at 14.6 GB, drc 1,421 s, gate simulation 116 s and replay 247 s at 1.4 GB, each passing. Nine-lane, on the start routed again as 9d48a7af (bfe3557, same tool): start 663 s, every edit 4,849 s at 15.6 GB, gate simulation 146 s, replay 595 s at 15.6 GB, each passing; its drc stage has not run there. On the starts of efc3d6b, with the tool of 20b79ad: nine-lane start 362 s, every edit 6,547 s at 17.0 GB in one process, drc 1,857 s, gate simulation 165 s and replay 636 s at 15.3 GB, each passing; eight-lane start 552 s, and its every edit stopped when the kernel ran out of memory (known issue "heavy-stage lock"). Eight-lane swaps only 2,601 s at 7.4 GB in one process, passing. |
| CI time | `make test` holds 154 of the 176 registered tests. On a new machine, `CORES=4 nice -n 5 .ci/run` from a fresh clone of 0dda0a6 with both caches empty took 2,532 s beside two stock flows (reduced stock run 851 s, ctest 1,663 s), with 144 passed and the six listed misses failed. `nice -n 5 .ci/run` from a fresh clone of 2788cb0 with every core, beside four stock flows, took 2,144 s with both caches empty (the reduced stock run 1,043 s of it) at a load average of 12.7 to 30.6, and 817 s from a second fresh clone with both caches hit at 12.9 to 26.5. Both passed with 144 tests passing and the six listed misses failing. So CI meets its 20-minute aim at this load when its caches are hit and takes 36 minutes when they are empty. With the caches hit its processes peaked at 10.1 GB (proportional set size). `make test-unit` passed on ac0d160 in 213 s (99 passed, the four listed engine misses failed). `runs/ci.md` keeps every measurement. aab0a48, whose end-to-end run screens its held route with the deck (73 s), took 2,748 s with `CORES=4 nice -n 5 .ci/run` from a fresh clone, the null-ECO and DRC caches missed for the new setup, beside the release stages at a load average of 11 to 12 (145 passed, the six listed misses failed; `make test` holds 151 of 173 registered tests). On cc22b74, whose reduced start is the one rebuilt after the reset mend (stock run acc00a80), `CORES=8 TEST_JOBS=8 .ci/run` from a fresh clone with the stock cache hit and the null ECOs measured by earlier runs on that start (their cache hits are not shown in the log) took 1,353 s and passed (146 passed, the seven listed misses failed; `runs/ci.md`). On c34ddd8, which changes only the full blocks' periods, records and documents, `CORES=6 TEST_JOBS=6 .ci/run` from a fresh clone took 1,852 s beside the eight-lane swaps-only stage and passed with the same counts. On a new machine with every cache empty, `CORES=3 TEST_JOBS=3 .ci/run` from a fresh clone of 0bb6b27 rebuilt the reduced start under its key acc00a80 and passed with the same counts in 4,560 s, beside the eight-lane and nine-lane stock flows. With those caches filled, `.ci/run` from a fresh clone of 8f8204b with every core on an idle machine passed with the same counts in 1,043 s, within the 20-minute aim. On the reduced start of 69c04e10 (efc3d6b), `CORES=4 TEST_JOBS=4 nice -n 5 .ci/run` from a fresh clone of 8fe172f passed with the stock cache hit in 2,155 s beside full-size stages at a load average of 9 to 15, with 148 passed and the six listed misses failed (`runs/ci.md`), so its time on an idle machine with every cache filled is not yet measured. |
| check before the route | `precheck_reduced_drop_one` covers the rule. Its case (`tests/cases/vecunit_reduced_precheck/setup.tcl`) lowers the structural guard to 3 ps, so that the plan reaches the removal of rebuffer1130, and sets a structural capacitance margin of 97.8%. On the reduced start of 69c04e10 the plan holds 8 edits, and the check drops that removal alone by its capacitance rule on rebuffer1675/Y at FF (2.04 fF by the check's estimate against a line of 2.0275 fF) and routes the other seven once (632b5d6). The case is narrow: on the start of acc00a80 the same removal put the same 2.04 fF on the buffer then named rebuffer1652, where the engine predicted 2.009 fF, so the two figures fell on either side of the line for margins from 97.79 to 97.81% only, and the check's figure lies one report step (0.01 fF) above the line. The engine's figure was not read again on the new start. The committed setup's guards give no such case. The case has no rule check line. At full size the check has missed no item (runs 10 and 11). `precheck_reduced_dropped`, with zero guards, still drops nothing and stays listed. |
| review rows U1 to U10 at full size | The scene-level undo ran in runs 10 and 11 (rounds with `_undone` states). The second pass on the timed state, the group undo and the move back of unsold buyers ran only in a hand-made check on the reduced block. |
| rule check | The screen costs about 0.4 s of one core per square micron of window (`runs/drc_via_rule.md`). A nine-lane batch changes about 7,500 um2 of the die in 116 boxes, so its screen took 1,327 s with five jobs at a load average of 15 to 20, and 643 s with the setup's twelve inside release 2.0's run, counted in the tool's structural step. A second attempt of step 3 screens again, with the unchanged windows' reports taken from the cache. The load-store screen took 260 s with an empty cache. A marker that no rerouted net and no downsized cell comes within 0.05 um of (one on the filler put into a removed buffer's gap, say) names no edit, and then the whole batch is dropped. The session that names the nets at the markers is not counted in `rule_check_seconds`. A drop by the rule check takes step 3's second attempt, so a mend failure after it drops the whole batch: on the nine-lane start of release 2.0's run no structural edit was kept for that reason, where 0dda0a6 kept 169. A screen judges the boxes around the changes, and the whole-die comparison of stage drc stays the release judgement. On the nine-lane start of 662bd88b the screen of a batch of 97 edits took 772 s, found no marker, and the batch was kept after one route. |
| error output | The guide says that `chinook: error:` and `chinook: failed:` lines go to stderr. OpenROAD passes the Tcl layer's stderr to stdout, so they reach the caller's stdout, where the tests look for them. |
| test harness | The export-and-plan steps are written three times in the block tests (`tests/block/held_failure_tests.py`, `held_route_tests.py` and `null_eco.py`). The release judgement is now `bin/chinook judge -signoff` (740b076), tested by six block tests against the tests' own Python judgement (70a59f5). |
| flow workarounds | With two corners loaded the flow's power recovery calls `report_power` without a corner and stops (STA-0103). `flow/common/pre_grt.tcl` names the first corner for it. The hold repair after global route stopped the eight-lane and nine-lane stock runs of the RTL of 18878d3 with ODB-1200: the ASAP7 Liberty of FAx1 and HAxp5 has timing arcs from CON to SN, and the repair's buffer insertion takes SN for a load of the CON net (OpenROAD issue 10213). `flow/common/pre_grt.tcl` therefore runs the setup repair of that stage first and the hold repair after it with the adders' CON nets marked dont_touch, cleared afterwards (2f7797f), so the stock hold repair never buffers a net that an adder drives from CON. Every other move of the stock repair is on, and `stock_settings_repair_moves` fails if a block's stock settings turn one of `repair_timing`'s moves off. The stock flow's floorplan repair leaves out its own last-gasp pass, as ORFS writes it. |
| heavy-stage lock | `scripts/full_block.py` keeps its heavy-stage lock in `build/full/heavy.lock` of its own checkout, so runs from two checkouts do not wait for each other. On b5ac03c the eight-lane and nine-lane every-edit stages ran at once from two worktrees, and the kernel killed the eight-lane held route for lack of memory (`runs/vecunit/recovery.md`, last section). The script also reads whether a stage is done before it waits for the lock, and does not read it again once the lock is taken. A second process that asked for the eight-lane swaps-only stage while the first ran it then started it again once the first had finished, and deleted the finished stage folder (2,693 s, passed) before it was stopped. The stage was run again. Neither fault was mended here. |
| full-size cell count | 56,075 placed cells in the eight-lane start (stock run 8d5ecb48, 64.3% utilization by signoff), 17% over the about 48,000 aimed. The synthesized netlist has 54,070 cells by signoff's count, and the tree, repair and 771 hold buffers added the rest. The logic was not cut to hit the figure. |
