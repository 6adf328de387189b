# Load-store unit: engine error and the block's own guards

The load-store setup took the eight-lane vector unit's guards and margins for its first runs. This record measures them on the block's own full-size run with every edit, stage `all` of `scripts/full_block.py lsu` (key f2914fa26126fdd2, which the tool files of 0f945af and stock run 3c3d59c1574742a5 give, 2,093 s). That run planned 20 removals and 5 downsizes, dropped one removal in the check before the route, routed the other 24 edits (19 hold buffers removed, 5 drivers downsized, 50 nets) once with the held route, mended nothing and made four rounds of swaps. Its judgement passed every bar. Nothing was run again. Every figure below was read from the run's own files under `build/full/lsu/all/recover/`:

| file | what it holds |
|---|---|
| `output/work/export/start`, `structural`, `round1` to `round4` | OpenSTA's exports of the start, of the state after the structural route and extraction, and after each round |
| `output/work/round1.tsv` to `round4.tsv` | each round's swaps, trades included (3,794, 535, 134 and 67) |
| `output/changes.tsv`, rows `structural` | the kept batch, which is `output/work/plan.tsv` less the removal of hold7879 in `output/work/dropped.tsv` |
| `output/work/precheck/1_2` | the second check before the route, made on the kept batch |
| `recover/null_eco/noise.tsv`, `noise_endpoints.tsv` | the held null ECO of the plan's 52 nets |

The engine was built from eaac8b0 (`make engine CORES=2`, 28 s), whose engine sources are those of 0f945af. Each round was predicted from the export it started from. The mend made no swap and no round undid one, so round 1 starts from `structural` and round N from round N-1:

    scripts/engine_error.py build/cmake/engine/chinook-engine output/work/export/structural \
        output/work/round1.tsv output/work/export/round1 OUT/round1 --threads 2
    scripts/engine_error.py build/cmake/engine/chinook-engine output/work/export/start \
        output/changes.tsv output/work/export/structural OUT/structural --edits remove,resize --threads 2
    scripts/precheck_error.py output/work 1_2
    scripts/unreached_change.py output/work/export/start OUT/structural/predicted.tsv output/work/export/structural

Rounds 2 to 4 ran as round 1 did. The five `engine_error.py` calls took 13 to 16 s each (74 s in all, 0.5 GB peak), `precheck_error.py` 4 s and `unreached_change.py` 1.4 s, at two threads beside other jobs on the machine. An error is the engine's slack above OpenSTA's, or OpenSTA's slew or load above the engine's, so a positive error is optimistic. `chinook-engine predict` of an empty change list on the start export gave all 28,365 endpoint slacks of that export exactly (7 s), so an endpoint counts as reached where the batch's prediction moves it by more than 0.0001 ps.

## Swap rounds

Largest optimistic errors over the three scenes:

| round | swaps | setup (ps) | hold (ps) | slew (ps, % of limit) | capacitance (% of limit) |
|---|---|---|---|---|---|
| 1 | 3,794 | 10.38, func_TT, `u_issue.issue_request[96]/D` | 2.76, func_SS, `u_issue.issue_request[101]/D` | 6.66, 2.08%, func_TT, `place6091/Y` | 0.04% |
| 2 | 535 | 2.08, func_SS, `u_issue.issue_request[105]/D` | 2.24, func_TT, `u_issue.skid_request[103]/D` | 7.36, 2.30%, func_FF, `place5962/Y` | 0.04% |
| 3 | 134 | 0.11, func_SS | 0.30, func_SS | 1.32, 0.41%, func_FF | 0.04% |
| 4 | 67 | 0.20, func_FF | 0.55, func_SS | 0.93, 0.29%, func_FF | 0.04% |

`issue_request[96]/D` was predicted at 296.74 ps and read 286.36 ps, far from failing. Both slew figures sit on BUFx6f drivers moved from LVT to RVT. At func_FF `place5962/Y` went from 37.73 to 50.72 ps, where the engine predicted 43.36 ps, so it took 57% of the change.

## Structural batch

| source | setup (ps) | hold (ps) | slew | capacitance |
|---|---|---|---|---|
| engine, `engine_error.py` | 0.43, func_SS, `u_load_queue.entry_word[0][21]/D` | 0.87, func_SS, `u_load_queue.entry_word[0][5]/D` | 2.03 ps, 0.63% of 320 ps, func_SS, `place7529/A` | 0.35% of 46.08 fF, func_SS, `u_buffer_control.merging[6]/QN` |
| check before the route, `precheck_error.py` | 0.25, func_SS, `u_answer_queue.second_valid/D` | 1.46, func_SS, `u_response_fifo.entries[3][154]/D` | 2.52 ps at `_25992_/Y`, 0.46% of 320 ps at `_34430_/B`, func_SS | 0.26 fF at `_34407_/Y`, 0.43% of 46.08 fF at `_25992_/Y`, func_TT |

    engine_error: func_SS setup: 4737 items, optimistic 0.43, p99 optimistic 0.12, max 28.37, p99 3.21, pessimistic 28.37
    engine_error: func_SS hold: 4718 items, optimistic 0.87, p99 optimistic 0.33, max 11.51, p99 0.83, pessimistic 11.51
    hold	241 moved	optimistic 1.46 (func_SS u_response_fifo.entries[3][154]$_DFFE_PP_/D)	pessimistic 1.84 (func_SS u_data_buffer[2]/wd_in[8])

The largest setup and hold errors are on endpoints that no edit reaches, so they are the route's own changes. On the edited nets the worst slew error was 0.28 ps (`error_by_net.tsv`).

## Reroute

The held null ECO of 52 nets moved func_SS by 0.0684 ps of WNS and 513.85 ps of TNS. Its largest endpoint change was 6.33 ps (func_FF, `u_issue.issue_request[84]/D`) and its largest hold change 0.70 ps (func_SS, `u_data_buffer[1]/we_in`). After the structural route the endpoints that no edit reaches (4,545 to 4,547 setup and 4,507 to 4,512 hold endpoints of 4,737 and 4,718 in each scene) moved as follows:

    scene	check	reached	unreached	largest_change	largest_loss
    func_FF	setup	192	4545	0.5635	0.0997
    func_FF	hold	206	4512	0.3066	0.2780
    func_SS	setup	190	4547	1.3504	0.4349
    func_SS	hold	206	4512	0.6522	0.6522
    func_TT	setup	190	4547	0.8281	0.2108
    func_TT	hold	211	4507	0.4310	0.3539

The 1.35 ps is a gain at `u_load_queue.entry_state[16]/D`. The largest hold change is a loss of 0.65 ps at `u_load_queue.entry_index[61]/D`.

## Guards against the setup

By the rules of the chinook user guide ("Guards, margins and budgets"):

| setup line | measured | needs | setup before | setup after |
|---|---|---|---|---|
| `guard swap` | 10.38 ps | 11 | 11 | 11 |
| `margin slew` | 2.30% of the limit | 3 (2.25% by *e* / (1 + *e*)) | 2 | 3 |
| `margin cap` | 0.04% | 2, the starting value | 2 | 2 |
| `guard structural` | 1.46 ps | 2 | 21 | 21 |
| `guard structural_hold` | 1.46 ps | 2 | 15 | 15 |
| `margin structural_slew` | 0.63% | 1 | 18 | 18 |
| `margin structural_cap` | 0.43% | 1 | 9 | 9 |
| `guard reroute` | 1.35 ps after the route, floor 6.33 ps from the null ECO | 7 | 23 | 23 |
| `guard reroute_hold` | 0.70 ps in the null ECO, 0.65 ps after the route | 1 | 7 | 7 |

Only the swap slew margin was short, so it goes from 2 to 3% and the other lines stay as they were. The swap guard is met with 0.62 ps to spare. The change alters which swaps every run chooses, so the run measured here no longer shows what the setup gives, and the full-size run with every edit must be made again.

`bin/chinook check tests/cases/lsu/setup.tcl` with the new margin passed every input check in 3 scenes in 26 s (0.65 GB) and exited 0.

## Not measured

- The structural figures rest on one small batch of 19 hold-buffer removals and 5 downsizes. It has no merged net that the router laid longer than its two old nets, the case that set the vector unit's structural margins. No other routed batch of this block exists to check them against.
- The first check before the route (`precheck/1_1`, 25 edits) was not compared, because its batch was never routed.
- Swap slew errors were not split by how close a pin lies to its limit. The margin follows the guide's rule, which takes the largest share over every pin.
- The engine's error on the swaps of the release 1.0 tool's first run (`runs/lsu/first_run.md`) was not measured.
