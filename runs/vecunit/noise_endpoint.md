# Vector unit: the largest null-ECO change and a reroute guard per endpoint

Nothing in this record changes the engine, the Tcl layer or a setup. It reads the release run with every edit (cc17a47, `make recover-full-all`, the same change list and null ECO as run 11 of the run record "Vector unit: recovery at full size") and the earlier full-size runs 9 to 11 on the frozen start (stock run 96194104).

The full block's setup gives a reroute guard of 23 ps, so every setup target of a structural edit carries 44 ps with the structural guard of 21 ps. The 23 ps comes from one endpoint of the null ECO, `g_lane[1].u_lane.cross_high_low[9]$_DFFE_PP_/D`, which lost 21.85 ps at func_SS and half_SS, 20.90 ps at TT and 13.22 ps at FF. The next largest change is 7.22 ps at its neighbour `cross_high_low[8]`, and no other setup endpoint moved by more than 3.97 ps.

## Cause

Both endpoints are fed from FAx1 sum outputs (`_103005_/SN` and `_101914_/SN`, RVT) through the buffers `place7342` and `place7373`, which the structural plan removes. The null ECO therefore rips up both input nets, `_010801_` and `_005720_`, and routes them again with every other net held. The router laid the long M4 trunk of `_010801_` on the track next to the new trunk of `_005720_` (y = 127.836 and 127.788 um), parallel for 11.5 um between x = 15.885 and 27.405 um. In the start the two trunks were three and eight tracks apart over the same span. The wire length of `_010801_` did not change, and all of its added capacitance is coupling.

| net `_010801_` (`_103005_/SN` to `place7342/A`) | start | null ECO | edits routed |
|---|---|---|---|
| wire length (um) | 23.40 (M2 8.39, M3 2.74, M4 12.28) | 23.40 (M2 6.52, M3 2.74, M4 14.15) | 22.65, 21.12 of it on M6, merged with `net7341` |
| vias | 16 | 14 | 10 |
| wire resistance (ohm) | 839 | 782 | 438 |
| ground capacitance (fF) | 1.62 | 1.37 | 2.68 |
| coupling capacitance (fF) | 2.17 | 3.34 | 0.03 |
| of it to `_005720_` (fF) | 0.26 | 1.30 | 0.00 |
| of it to `g_lane[1].u_lane.operand_b[15]`, a held net (fF) | 0.54 | 1.33 | 0.00 |

The scene sessions read the SPEF with no coupling reduction factor, so OpenSTA counts each coupling capacitance at its full value to ground. The FAx1 SN output is a weak driver. Its SS table rises from 128.0 to 214.8 ps between 2.88 and 5.76 fF at an input slew of 20 ps, which is 30 ps per fF. The path at func_SS, by `report_checks -path_delay max -fields {slew cap input_pins fanout}` on the start database with the start SPEF and on the null ECO's database with its own SPEF:

    start     1    4.294  204.915  175.744 1481.344 v _103005_/SN (FAx1_ASAP7_75t_R)
                          204.981    1.981 1483.325 v place7342/A (BUFx2_ASAP7_75t_R)
              1    1.150   21.683   73.142 1556.467 v place7342/Y (BUFx2_ASAP7_75t_R)
                                           119.532   slack (MET)
    null ECO  1    5.211  166.067  202.495 1508.444 v _103005_/SN (FAx1_ASAP7_75t_R)
                          166.141    2.153 1510.597 v place7342/A (BUFx2_ASAP7_75t_R)
              1    1.144   20.331   68.400 1578.997 v place7342/Y (BUFx2_ASAP7_75t_R)
                                            97.682   slack (MET)

`report_dcalc` gives the effective load of the A to SN arc as 4.12 and 4.97 fF and its table delay as 167.4 and 192.9 ps, which the 5% late derate turns into the 26.75 ps seen in the path. The slew at `place7342/A` fell from 205 to 166 ps, so the buffer got 4.74 ps faster, and the data arrival rose by 22.26 ps in all. The required time rose by 0.41 ps with the capture clock, which leaves a loss of 21.85 ps. `cross_high_low[8]` is the same case on `_005720_`, whose load at `_101914_/SN` rose from 4.80 to 5.02 fF and its delay by 5.74 ps.

The real route of the edits laid both merged nets on M6, and the two endpoints then went opposite ways. `_010801_` lost almost all of its coupling, so `cross_high_low[9]` came out 49.28 ps above the engine's prediction. `_005720_` gained 2.57 fF of coupling to `operand_b[16]` and 1.40 fF to `alu_out[23]` (5.22 fF of wire against 4.36 fF for the two old nets), so `cross_high_low[8]` came out 24.25 ps below its prediction. That is the largest optimistic setup error of every batch routed with the held route (runs 9b, 10, 11 and the release run, by `scripts/engine_error.py`).

## Reach of the null ECO

A held net keeps its wires, so its parasitics change only through coupling to a rerouted net. The null ECO changed the total capacitance of 2,261 nets by at least 0.001 fF, 141 of them rerouted, and 50 of its 201 rerouted nets came back with a SPEF section identical to the start's. Each setup endpoint was classed by the nets in its data fanin cone (the clock network left out):

| data cone holds | setup endpoints | largest change (ps) | changes over 1 ps |
|---|---|---|---|
| a rerouted net | 654 | 21.85, then 7.22 | 13 |
| a held net whose coupling changed, and no rerouted net | 2,830 | 3.92 | 79 |
| no net whose parasitics changed | 342 | 0.14 | 0 |

The 0.14 ps of the last row comes from the clock tree (`core_clk` gained 0.26 fF of coupling to `_005720_`) and is the block's ordinary rerun noise.

## Repeated null ECOs

The held route is deterministic. Two null ECOs of the same 201 nets, one in run 11 and one in the release run, wrote byte-identical endpoint records, although their routes took 359 and 223 s on a differently loaded machine. The spread between records therefore comes from the nets that each reroutes and from changes of the route itself:

| records compared | nets | largest difference of a setup endpoint's change (ps) | of a hold check's (ps) |
|---|---|---|---|
| run 11 and the release run | the same 201 | 0 | 0 |
| runs 9b and 10, before and after the held nets' patches were copied | the same 124 | 0.16 | 0.30 |
| run 10 and the release run | 124 and 201 | 1.45 | 4.81 |
| run 9's first attempt and the release run | 194 and 201 | 2.72 | 4.83 |

The last two rows compare different nets, and their largest differences sit on endpoints that the nets of one record reach and those of the other do not (`g_lane[3].u_lane.combined[26]`, whose cone holds two nets that only run 9's plan rerouted, and `g_lane[2].u_lane.combined[5]`, which no rerouted net of either record reaches and which moved through coupling alone).

## Proposed rule

The reroute guard of a setup or recovery endpoint in a scene becomes its own change in the null ECO, rounded up to a whole ps, plus a margin of 2 ps, and never less than the ordinary rerun noise rounded up plus the margin:

    reroute guard = max(ceil(|own change|), ceil(0.14)) + 2 ps

On the release record this gives 3 ps to 3,734 of the 3,826 setup endpoints and 4 to 6 ps to 90 more, taking each endpoint's largest scene. `cross_high_low[8]` gets 10 ps at SS and `cross_high_low[9]` 24 ps at SS, 23 at TT and 16 at FF.

The margin covers the difference between the null ECO and the real route of a batch drawn from the same plan. On the four batches routed at full size, an endpoint that no edit reaches lost at most 0.39 ps more than its own null-ECO change (`g_lane[6].u_rf/addr_in[2]`, 0.46 ps against 0.07 ps). On the reduced block the batch moved `product_low[4]/D` by 3.58 ps where its null ECO had moved it by 1.72 ps, 1.86 ps more (user guide, "Guards, margins and budgets"), which sets the margin at 2 ps. A repeated null ECO adds nothing, as shown above.

| routed batch | edits | nets | largest optimistic setup error (ps) | largest error beyond the endpoint's own change (ps) | largest loss beyond own change where no edit reaches (ps) |
|---|---|---|---|---|---|
| run 9b (d47afe9) | 62 | 124 | 24.26 | 16.89 | 0.12 |
| run 10 (a26c6ec) | 62 | 124 | 24.25 | 17.04 | 0.13 |
| run 11 and the release run (4b733f5, cc17a47) | 99 | 201 | 24.25 | 17.04 | 0.39 |

An endpoint counts as reached where the engine's predicted slack differs from the start by more than 0.0001 ps. Every reached endpoint stayed within the structural guard plus its own guard. `cross_high_low[8]` read 24.25 ps below its prediction at SS against 21 + 10 ps, and no other reached endpoint read more than 0.43 ps below in any scene.

The structural guard must then cover the error on the edits' own nets by itself, and 24.25 ps is above 21 ps. `cross_high_low[8]` was covered only because its own null-ECO change was large. The guide's rule for the structural guard (the largest optimistic error of a measured batch, rounded up) gives 25 ps on these batches, and the rule above should go with `guard structural 25`.

## How the engine would apply it

The engine judges a pin against its budget, the slack of the worst path through it against targets propagated backward from the endpoints (`SceneTiming` builds `target` from each endpoint's required time plus its relaxation). A guard per endpoint cannot stay a scalar in `Guard`, because an intermediate pin must keep every endpoint downstream within that endpoint's own guard. The export would carry each setup endpoint's reroute guard, and the structural targets would be propagated from each endpoint's required time less its guard above the floor. The same amount must come off that endpoint's relaxation in the bound that caps each pin by its exported required time plus the smallest relaxation downstream, or the bound undoes the shift where paths reach failing endpoints. `Model::structuralGuard` then carries the structural guard plus the floor. Failing endpoints keep their rule, so a predicted gain there must exceed the structural guard plus that endpoint's own guard.

The per-endpoint targets apply to the plan's removals and downsizes, to the pinning report's trial removals and to the setup items of the check before the detailed route. The rule of `worstConeInstances` (cones of endpoints within the reroute guard of a failing scene's WNS) keeps the record's largest change, because the setup bar allows such a scene only its rerun noise. So does the mend's exemption of endpoints with no edit in their cone. Hold and removal checks keep `guard reroute_hold`. The setup's `guard reroute` would then give the floor, and the refusal of a guard below the record's largest change would apply to each endpoint's own figure instead.

A figure per endpoint holds only for the nets that the null ECO rerouted. The run now compares the batch's count of ripped-up nets with `rerouted_nets`, and with this rule it must check that every net of the batch is in the record's list, and plan no edit whose nets are not. The plan that the new guards give rips up nets that the release null ECO never laid, so a block needs a second null ECO on the new plan's nets, and a plan made with that record.

## Expected effect

The counts come from the engine of the release commit with one local change that is not committed. It lowers each setup endpoint's required time and relaxation by the endpoint's guard above the floor before the targets are propagated, and the manifest's other guards are moved so that each keeps its value. With the same 20 ps on every endpoint this variant reproduces the release plan line for line and the hold-buffer rows of the release pinning report. Lowering the exported required times alone did not, and gave 51 removals and 55 downsizes.

Plan of the release run's start export (`chinook-engine plan --structural-only`), where own means the rule above:

| setup guard of structural edits (ps) | setup guard of the joint plan's swaps (ps) | removals (hold buffers) | downsizes | leakage of the structural edits (nW) | nets ripped up | of them in the release null ECO |
|---|---|---|---|---|---|---|
| 21 + 23 (release) | 11 + 23 | 49 (31) | 50 | 74.1 | 201 | 201 |
| 21 + own | 11 + 23 | 155 (50) | 154 | 715.9 | 628 | 187 |
| 25 + own | 11 + 23 | 120 (43) | 119 | 374.0 | 491 | 192 |
| 21 + own | 11 + own | 78 (39) | 57 | 147.5 | 273 | 153 |
| 25 + own | 11 + own | 64 (28) | 54 | 141.2 | 239 | 148 |
| 21, no reroute guard | 11 + 23 | 168 (51) | 165 | 765.1 | | |

The joint plan's swaps are never committed in step 3 and serve only to reserve slack, but their guard decides the batch more than the structural guard does. Whether they should carry each endpoint's own guard is left open.

Removal trials of the pinning report in the release run's final state, for buffers at RVT (the 272 hold buffers that the report holds by setup include two below RVT, which are reported for their flavor):

| setup guard of structural edits (ps) | hold buffers held by setup | held by their hold check | `worst_cone` | nothing blocks | other buffers held by setup | held by hold | held by slew | nothing blocks |
|---|---|---|---|---|---|---|---|---|
| 21 + 23 (release) | 270 | 137 | 105 | 1 | 2,208 | 7 | 487 | 373 |
| 21 + own | 208 | 184 | 105 | 16 | 2,111 | 9 | 510 | 445 |
| 25 + own | 223 | 177 | 105 | 8 | 2,134 | 9 | 505 | 427 |
| 21, no reroute guard | 169 | 204 | 105 | 35 | 2,091 | 12 | 514 | 458 |

For 270 of the 272 hold buffers that the release report holds by setup, the named endpoint would carry 3 ps of reroute guard instead of 23 ps. Most of the 44 ps is the structural guard, though. Without any reroute guard 169 hold buffers stay held by setup, and of the 62 that the rule frees, 47 are then held by their own hold check (structural hold guard 15 ps plus reroute hold guard 7 ps). In leakage the gain is small. The largest plan under the rule saves 0.72 uW in structural edits against the 58.2 uW that the run saves in all (tool's figure).

## What could break the setup bar

- A batch net that the null ECO did not reroute. Its endpoints would get the floor without a measure, so the batch's nets must be a subset of the record's.
- A weak driver whose net the null ECO laid back unchanged (50 of the 201 nets here) and the real route lays longer or beside a new neighbour. Its endpoint has only the structural guard and 3 ps. At 30 ps per fF, 1 fF of new coupling costs about 30 ps, and an adjacent M4 run of 11.5 um gave 1.04 fF here. The largest error beyond an endpoint's own change seen so far is 17.04 ps, against 25 + 3 ps with the proposed guards.
- Only two distinct plans have been routed, and most of their edits are shared, so the margin of 2 ps rests on few batches and on the reduced block.
- An endpoint with a small own change can sit behind the same mechanism as `cross_high_low[9]`, since one null ECO is one sample of how the router lays a net. A bound from each rerouted net's driver sensitivity and its wire capacitance would not depend on that sample. It was not worked out.

## Decision

The rule does not change. The largest plan under guards per endpoint frees 15 hold buffers for removal and saves at most 0.72 uW more in structural edits, 0.7% of the start's 102.93 uW by signoff's figure, while it needs an engine change to the propagated targets, a check that every batch net is in the record, a second null ECO on up to 628 nets and a structural guard of 25 ps, and its 2 ps margin rests on two routed plans. Most of the 44 ps that holds the 272 hold buffers is the structural guard, which covers the engine's own error on the edits' nets (24.25 ps at `cross_high_low[8]`), so the reroute guard is not what holds them. The hold buffers stay in the known issues with this cause.

## Run needed

The estimate cannot be confirmed without a full-size run, and none was started. After the engine change, the run needs a null ECO of the new plan's nets (239 to 628 nets by the table above, with the held route, 223 s in the router for the release run's 201 nets), a plan with that record and a check that the batch's nets are all in it, and then `make recover-full-all` with the new guards and the judgement. That takes about 20 GB and 30 minutes besides the judgement, so it cannot run beside another full-size route.

## Not run or not checked

- No batch planned with guards per endpoint was routed or judged, and no null ECO of such a plan was measured. The counts of "Expected effect" are the engine's.
- The nets of the new plans outside the release null ECO were given the floor, since they have no measured change.
- Hold and removal checks were left out. Where no edit reaches, the real route moved hold checks by up to 1.45 ps beyond their own null-ECO change (`g_lane[0].u_lane.operand_b[7]`), so a hold rule of the same form would also need a margin of about 2 ps.
- The reduced block was not run with the rule.

Noticed and left alone: in the release run's final state the removal of 374 RVT buffers (one of them a hold buffer) passes every structural check, although the plan did not take them at the start. In the plan's own state 231 of them were held by a hold check. Whether the later flavor moves relaxed those checks was not traced.
