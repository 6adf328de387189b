# Load-store unit: first run of the release 1.0 tool

The release 1.0 tool (tag `v1.0`, ebcb971) was run unchanged on the frozen load-store unit start (stock run 3c3d59c1, 0f945af) with the block's own setup, `tests/cases/lsu/setup.tcl`. The checkout held 0f945af with `bin/`, `engine/`, `tcl/` and `CMakeLists.txt` taken from `v1.0`, and its engine was built from them. Two files that main added after the release stayed in the checkout (`engine/src/coupling.cpp` and `tcl/chinook/release.tcl`), and neither is built or sourced by the release's code. The steps are those of the release 1.0 user guide ("A first run", "Run every edit"), with the setup copied to the root as the guide shows: `check`, `export`, `chinook-engine plan --structural-only`, the nets on every pin of each planned removal and downsize, `null_eco` on those nets, and `run` with the null ECO's record named in the setup. The result was judged as a release is judged now, by `bin/chinook judge -signoff signoff/lsu.toml -decks flow/lsu/config.mk` of b6a93c1, and its gate simulation by `signoff run signoff/lsu.toml --only gatesim -D role=result`. The machine was shared with the current tool's runs on the load-store unit and the nine-lane vector unit and with signoff runs (load average 15 to 23).

## Steps

| step | wall time | peak memory | result |
|---|---|---|---|
| `check` | 20 s | 0.6 GB | every input check passed in 3 scenes |
| `export` | 59 s | 1.1 GB | start exported |
| `plan --structural-only` | 5 s | 0.6 GB | 20 removals, 5 downsizes and 1,495 swaps in the joint plan, on 52 nets |
| `null_eco` | 283 s | 6.0 GB | 52 nets rerouted with the held route in 194 s of router time |
| `run` | 874 s | 6.0 GB | exit 0 |

The release needed no change for a block with one mode, five SRAMs of another size and another name. The setup's three scenes were read from its one `mode` line, and the plan, the check before the route and the judgement ran on them.

The null ECO moved func_SS WNS by 0.0684 ps and TNS by 513.85 ps, func_TT WNS by 0.1002 ps and func_FF WNS by 0.0005 ps. Its largest endpoint change was 6.33 ps (func_FF) and its largest hold change 0.70 ps (func_SS), below the setup's reroute guards of 23 and 7 ps, so the vector unit's guards held for this block and the run accepted the record.

The run planned the same 20 removals and 5 downsizes. The check before the route found one hold check missed, `u_response_fifo.entries[0][179]/D` at func_FF, 21.72 ps against its guard of 22 ps, dropped the one removal in its region, and routed the other 24 edits at once with the held route (structural step 244 s, peak 5.8 GB). The mend made no swap, and recovery ran four rounds (3,794, 535, 134 and 67 swaps, none undone) and stopped when round 4 saved less than 2% of what the rounds had saved. Tool steps took 873 s in all, the held route's structural step included.

## Judgement

| bar, after extraction | start | result | verdict |
|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 56.72 uW | 36.29 uW, 36.0% lower (bar 20%) | met |
| func_SS setup WNS by signoff and OpenSTA | -77.95 ps | -66.64 ps | met |
| func_SS setup TNS by OpenSTA | -63,927.76 ps | -63,749.11 ps | met |
| func_TT and func_FF setup | no miss | no miss | met |
| hold, slew and capacitance violations added, three scenes | | none (one slew pin of func_SS cleared) | met |
| cell area | 3,686.39 um2 | 3,684.91 um2 | met |
| signoff placement, routing, frozen, drc, lvs and equiv | | pass | met |
| signoff gate simulation of the result | | 24 of 24 items (113 s) | met |
| tool time, reroutes excluded (aim 40 minutes) | | 14.6 minutes with the held route counted in | met |

The judgement took 1,065 s at 5.7 GB. Its worst setup and hold slacks are unchanged within 0.1 ps at TT and FF (setup 112.20 to 112.30 ps and 201.98 to 201.99 ps, hold 8.73 to 8.73 ps and 6.04 to 6.04 ps). The two capacitance pins that OpenSTA counts at func_FF are the start's own (signoff's electrical check lists one of them, the pending row). By the tool's figure leakage fell from 50.59 to 31.41 uW (37.9%), with 1,758, 3,034 and 21,729 cells in SLVT, LVT and RVT. All 19 removals are hold buffers of the 904 that the stock flow inserted.

The release 1.0 tool carries the session fault fixed in d1723b9 (known issue "session replies before d1723b9" in the README), which cut recovery's flavor map in every release 1.0 run. Here it did not stop the run, and what it cost this result was not measured.
