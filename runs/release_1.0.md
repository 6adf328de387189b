# Release 1.0 run

The release run rebuilt every full-size result from committed files with `make full`, in a fresh clone of the release code with an empty build folder, and compared each figure with the README. It ran on this machine (15 cores, 48 GB) with `CORES=11` and an empty HOME:

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    env HOME=$(mktemp -d) make full CORES=11

## What ran, and when

| stage | commit | start (UTC) | time | notes |
|---|---|---|---|---|
| stock flow of the full vector unit (`make stock-full`, the first stage of `make full`) | 2a53650 | 02:11 | 83.6 min | from the empty build folder, key 961941045b845eaf |
| `make full`: engine build, start record, swaps-only run, run with every edit | cc17a47 | 04:01 | 98.4 min, exit 0 | the stock stages were found by their key and not run again |

The stock flow was started first, on the clone of 2a53650, while the last changes of the release were still being made, because it takes longer than all the rest. Its key hashes the content of every input of the flow and the tool versions, and cc17a47 gives the same key, so `make full` on cc17a47 took the stock run from the build folder by that key, as it would after a stop. The stock flow's inputs did not change between the two commits. The routed database is identical (sha256) to the one that every full-size figure of the README since 7b06447 was measured on, and the start record equals `runs/vecunit/start_96194104.md` in every figure but the stages' times.

The machine was shared. The reduced block's tests, two swap-only comparison runs and run 11 ran beside the stock flow, and a `make test`, `make decks-reduced` and a walk-through of the user guide on the reduced block beside `make full`. The load average was 2.0 to 14.2 during `make full`, sampled every five minutes.

## Figures against the README

| figure | README before the release | release run | difference |
|---|---|---|---|
| routed start (stock run 96194104) | setup miss at SS 99.65 ps (core_clk) and 32.12 ps (io_clk), 146.79 uW at TT by the tool, 661 hold buffers, cell area 6,198.82 um2 | the same; database identical by sha256 | none |
| swaps only: leakage at TT by signoff | not in the README on this start (run 2 on the first start) | 102.93 to 64.98 uW (36.9%) | new figure |
| swaps only: func_SS and half_SS WNS, TNS | | -98.73 ps, -18,939.25 ps; -32.04 ps, -4,025.88 ps | new figure |
| swaps only: other bars | | no hold, slew or capacitance violation added in six scenes, cell area unchanged, signoff placement, routing, frozen, drc, lvs and equiv pass | new figure |
| swaps only: tool steps | | 818 s (13.6 minutes) | new figure |
| every edit: null ECO of the plan's 201 nets | run 11: WNS noise 0.0107 ps, TNS noise 102.35 ps at func_SS; largest endpoint change 21.85 ps, largest hold change 6.40 ps | the same figures, 223 s in the router | none |
| every edit: edits kept | run 11: 99 structural edits (31 hold buffers, 18 other buffers, 50 downsizes) after one reroute, 1,265 FAx1 and HAxp5 rows, 6,384 other flavor moves, 2 registers | the same change list | none |
| every edit: leakage at TT by signoff | run 11: 102.93 to 64.59 uW (37.2%) | 64.59 uW (37.2%) | none |
| every edit: the tool's leakage figure | run 11: 146.79 to 88.58 uW (39.7%) | the same | none |
| every edit: func_SS WNS and TNS | run 11: -99.12 ps, -18,944.84 ps | the same | none |
| every edit: half_SS WNS and TNS | run 11: -32.01 ps, -4,026.56 ps | the same | none |
| every edit: hold, slew and capacitance violations added | none | none | none |
| every edit: cell area | 6,194.25 um2 | 6,194.25 um2 | none |
| every edit: signoff placement, routing, frozen, drc, lvs, equiv | pass | pass (drc 336 s, lvs 75 s, equiv 37 s) | none |
| every edit: tool steps | run 11: 1,893 s at a load of 7 to 21 | 1,451 s (24.2 minutes) at a load of 4 to 10 | 442 s less, the load |
| gate simulation of the result | run 11: pass, 24 of 24 items | pass, 24 of 24 items (176 s) | none |

The run with every edit repeated run 11 exactly. Run 11 ran on 4b733f5, which differs from cc17a47 only in the engine check before the sessions, tests and documents, and the tool's steps, the router and the extraction gave the same change list, null ECO and figures. The swaps-only run has no earlier figure on the frozen start, because the README's swaps-only figures came from the first start (run 2, 30.8% by signoff).

## Not run

- The whole signoff run with `--record` on the result. `make full` judges each result with the checks that bear on a changed layout (timing, power, placement, routing, frozen, drc, lvs, equiv), and gate simulation was run on the result by hand (`signoff run --only gatesim`).
- The reduced block's runs outside CI, `make held-failure-reduced` and `make replay-reduced`. `make test` and `make decks-reduced` ran on 73fd6e9, which carries the code of cc17a47 (README, "Met").
- The load-store unit and the vector unit with a ninth lane, which are not built.
- A run on an idle machine: every time above was taken beside other work.

## Stages of `make full`

| stage | time | result |
|---|---|---|
| engine build | under a minute | built |
| start record (`make start-full`) | about 7 minutes | equal to `runs/vecunit/start_96194104.md` |
| swaps only (`make recover-full`) | 2,261 s, of which 818 s were tool steps | every bar met |
| every edit (`make recover-full-all`) | 3,196 s: the plan and the null ECO, the run (1,451 s of tool steps) and the judgement with signoff's decks | every bar met |

![placement by flavor after the release run with every edit: SLVT red, LVT amber, RVT green, SRAMs grey, fill and taps light grey](vecunit/release_placement.png)

The picture was drawn by `scripts/placement_picture.py` from the result's database.
