# Load-store unit: first run from the user guide

The load-store unit was taken through the user guide's chapters "A first run" (build, setup, check) and "A new block or a netlist drop" as written on 4d81812, with flavor swaps alone, on the frozen start (stock run 3c3d59c1574742a5, linked as `build/stock-lsu`, not routed again). The setup was written from the guide and compared with the committed `tests/cases/lsu/setup.tcl` only afterwards. Every command ran from the root of a fresh worktree of 4d81812 with an empty build folder, beside two tool runs and signoff jobs on the 15-core machine.

## Commands

| command | time | exit | load average (1 min) |
|---|---|---|---|
| `make engine CORES=2` | 30 s | 0 | 16.5 |
| `bin/chinook check lsu.tcl`, with `include ../asap7.tcl` as the chapter said | 0.2 s | 2 | 14.7 |
| `bin/chinook check lsu.tcl`, with `include tests/cases/asap7.tcl` | 16 s (15 s by the tool) | 0 | 13 to 15 |
| `bin/chinook run lsu_swap.tcl -out build/first/swap` | 511 s, peak 1.3 GB | 0 | 10 to 16 |
| `bin/chinook judge lsu_judge.tcl -block build/first/swap -out build/first/release -signoff signoff/lsu.toml` | 762 s, peak 5.6 GB | 0 | 8 to 18 |

`lsu_swap.tcl` is `lsu.tcl` with `edits swap` added, and `lsu_judge.tcl` is `lsu_swap.tcl` with `threads 2`, because the judgement gives signoff the lower of `threads` and the number of scenes as `-j` (`tcl/chinook/release.tcl`; the same figure made the judgement print `OpenSTA: 6 sessions, 2 at a time`). The first check failed with

    chinook: error: .../lsu.tcl: line 8: included file .../asap7.tcl cannot be read

because the chapter told the reader to include the kit's file as the committed setups do, while "A first run" keeps the setup at the root of the checkout, from which `../asap7.tcl` lies outside it.

The run made four rounds of 3,864, 515, 114 and 39 swaps, trades included, with none undone, and stopped when round 4 saved 1.0% of the rounds' total. Its steps took 40 s (inputs), 39 s (start), 179, 79, 63 and 49 s (rounds), 22 s (outputs) and 35 s (judgement), 8.5 minutes of tool time against the aim of 40. The change list holds 4,532 swaps. By the tool's figure leakage fell from 50.59 to 31.44 uW (37.9%), and the cells in SLVT, LVT and RVT went from 3,408, 3,076 and 20,056 to 1,755, 3,126 and 21,659. The judgement took 318 s for signoff on the start, 345 s on the result and 95 s for six OpenSTA sessions, two at a time.

## Result by the judgement

| bar, after extraction | start | result | verdict |
|---|---|---|---|
| standard-cell leakage at TT, signoff's instance table | 56.72 uW | 36.32 uW, 36.0% lower (bar 20%) | met |
| leakage by flavor, SLVT / LVT / RVT | 49.33 / 3.89 / 3.49 uW | 28.82 / 3.80 / 3.71 uW | |
| setup WNS and TNS, func_SS, OpenSTA | -77.95 ps, -63,927.76 ps | -66.76 ps, -63,915.18 ps | met |
| setup WNS, func_SS, signoff | -77.950 ps | -66.761 ps | met |
| setup WNS and TNS, func_TT and func_FF | 0 and 0 (worst slack 112.20 and 201.98 ps) | 0 and 0 (worst slack 112.20 and 201.99 ps) | met |
| hold, slew and capacitance pins added, three scenes | | none | met |
| cell area, signoff | 3,686.39 um2 | 3,686.39 um2 | met |
| signoff placement, routing, frozen | | pass | met |
| signoff drc, lvs, equiv | | not run | |

The setup bar allowed no rerun noise, because a swaps-only setup names no noise file. The violations table holds 567 records, all with the verdict `-`: the stock flow's 441 slew pins at func_SS, 122 at func_TT (121 in the result) and 2 capacitance pins at func_FF by OpenSTA, where signoff counts 1 (`_19370_/Y`), and the func_SS setup figures. Hold slack did not move in any scene (13.99, 8.73 and 6.04 ps). signoff ended `SIGNOFF PARTIAL` on both sides with `slack` and `electrical` open on the block's pending rows. signoff's saving lies 1.9 points below the tool's, within the default leakage margin of 4 points, although signoff reads more leakage than the tool on this block.

## Setup against the committed one

| line | written from the guide (`lsu.tcl` at the root) | `tests/cases/lsu/setup.tcl` | guide |
|---|---|---|---|
| `root` | none (the root is the file's folder) | `../../..` | "A first run" keeps the setup at the root |
| `include` | `tests/cases/asap7.tcl` | `../asap7.tcl` | said `../asap7.tcl`, which fails at the root |
| `design`, `database`, `mode func flow/lsu/func.sdc` | same | same | the database path and the SDC list had to be guessed |
| guards and margins | the eight-lane vector unit's nine lines | same nine lines | said to take a measured block's |
| `margin leakage` | none (default 4) | none | silent |
| `threads` | 3 | 8 | threads also sets signoff's `-j` in the judgement, stated only under "Release judgement" |

Apart from the folder and `threads`, the two files set the same values.

## The guide

What it got right: the engine build, the check and its messages, the swaps-only run and its output (step lines, round lines, the 2% rule, exit codes), the record and violations table, the judgement's steps and the rule that `-j` is the lower of `threads` and the number of scenes. The four commands run here behaved as the guide describes once the setup was right.

Where it was wrong, silent or written for the vector unit, and what had to be guessed:

- "Write the setup" said to include `../asap7.tcl` as the committed setups do, against "A first run", which keeps the setup at the root. Fixed: keep it at the root and include `tests/cases/asap7.tcl`.
- It asked for one `mode` line for each SDC file of the block. A mode line names a mode with its SDC files, and `flow/lsu/func.sdc` sources `flow/lsu/constraints.tcl` itself, so only the first was guessed to belong. Fixed: name the files of the flow's `SDC_FILE` and leave out what they source.
- It did not say that the mode and corner names must be those of the signoff configuration, which `judge -signoff` reads by scene name (`setup_slack_SCENE_ns`, `parasitics/CORNER.spef`). Fixed.
- It did not say where the database of a start frozen elsewhere comes from (the link `build/stock-DESIGN`, named only in the error table). Fixed.
- Its example was the committed setup, which cannot be included and needs the first run's edits to be copied. Fixed: the guide now shows the setup at the root and its two differences.
- It was silent on the leakage margin of a new block. The default of 4 was guessed from the eight-lane setup, which gives none. Fixed.
- Its check figure (15 s) came from a calibration run's database. Replaced by the frozen start's check above.
- It ended at the check, with nothing on the first run, its judgement or what a judgement without `-decks` leaves out. Added as "First run on the block" with the figures above.
- The run's sessions, the setup bar and `threads` were described with six scenes. Now they read for any number of scenes, and the `threads` row says how to keep signoff to fewer jobs.
- The leakage margin's derivation gained the load-store figure.

Left as found: `doc/formats.rst` describes `threads` as worker processes and engine threads, where the guide says router and engine threads. The README's known issue "load-store unit" still says that no start is frozen and the tool has not run on the block.

## Not run

signoff's drc, lvs and equiv (`-decks flow/lsu/config.mk`) were not run on this result and are run elsewhere, so this judgement is not that of a release. No null ECO, run with every edit, replay, gate simulation or engine-error measurement was made, and the guards and margins stay the eight-lane vector unit's. The stock flow was not run. `make test` was not run, because these commits change documents only.
