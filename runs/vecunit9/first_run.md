# Vector unit with nine lanes: first run of the release 1.0 tool

The release 1.0 tool (tag `v1.0`, ebcb971) was run unchanged on the frozen nine-lane start (stock run b1417392, bb1e32f) with the block's own setup, `tests/cases/vecunit9/setup.tcl`. The checkout held main's bb1e32f with `bin/`, `engine/`, `tcl/` and `CMakeLists.txt` taken from `v1.0`. The steps are those of the release 1.0 user guide ("A first run", "Run every edit"), with the setup copied to the root as the guide shows: `check`, `export`, `chinook-engine plan --structural-only`, the nets on every pin of each planned removal and downsize, `null_eco` on those nets, and `run` with the null ECO's record named in the setup. The machine was shared with three stock flows of the load-store unit and the end of the eight-lane stock flow (load average 18 to 29).

## Steps

| step | wall time | peak memory | result |
|---|---|---|---|
| `check` | 26 s | 1.0 GB | every input check passed in 6 scenes |
| `export` | 216 s | 2.1 GB | start exported |
| `plan --structural-only` | 38 s | 1.5 GB | 133 removals (100 of them hold buffers), 75 downsizes, on 424 nets |
| `null_eco` | 612 s | 16.6 GB | 424 nets rerouted with the held route in 426 s of router time |
| `run` | 206 s | | exit 1 in the check before the route |

The null ECO moved func_SS WNS by 0.0333 ps and TNS by 3.37 ps, and half_SS WNS by 0.0015 ps and TNS by 0.21 ps. Its largest endpoint change was 19.70 ps at func_SS, below the setup's reroute guard of 23 ps, and its largest hold change 4.51 ps, below the reroute hold guard of 7 ps, so the setup's guards held for this block and the run accepted the record.

The run's plan was the same joint plan (133 removals, 75 downsizes and 5,604 swaps, swap guard 34 ps and structural guard 44 ps with the reroute guard added). After the inputs (71 s), the start (89 s) and the plan (12 s), the check before the route stopped:

    chinook: step precheck
    chinook: failed: .../all/work/precheck/reference_full.spef has no parasitics for 1 nets (first net16t16266)

No net of that name is in the start's netlist, the plan or any SPEF that the run wrote, so the check asked the estimate of the unedited start for a net that only its edited session held. The run wrote no block, change list or record, so nothing could be judged, and no leakage, timing or area figure exists for this run. The name came from the session layer, not from the block. A session hands its result back as one line on openroad's standard output, and that channel writes up to 12 bytes twice wherever a line crosses its 4,096-byte buffer. The estimate's reply (about 4.8 KB) crossed it inside the list of changed nets, so `net16266 net16270` arrived as `net16266 net16t16266 net16270`. The same fault dropped 166 of the 606 masters from recovery's flavor map in every run of release 1.0, which recovery reads to tell whether a round kept a trade. It was fixed in the tool in d1723b9, where a session sends its reply in flushed lines of 1,000 characters at most. The estimate of this run's check, repeated alone on its plan with the fix, took the 133 kept nets of the removals and cut all three of its SPEF files. The block and its setup were not changed.
