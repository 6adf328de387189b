Design review
=============

Before any design work, the plan of chinook was read against the requirements by reviewers who had no part in writing it. They worked concrete cases through it step by step, recomputed its budgets, and reported only the faults they could show with a failing case. Rows R1 to R12 come from that review. Rows N1 to N4 come from a second review of the fixed plan, and their fixes are now part of the specification in the chinook user guide. Any later change to the architecture gets the same review, and its rows are added here. Rows T1 to T10 come from the review of trades (chinook user guide, section "Trades"), which let failing endpoints answer to their scene's WNS and TNS. That review read the requirements, the architecture and the user guide, not the code. Rows S1 to S12 come from the review of the changed structural step (chinook user guide, "The run", steps 3 and 4, and "Timing model", subsection "Structural edits"), which read the requirements and those sections before the code was written. Rows G1 to G6 come from the review of register swaps (chinook user guide, "Timing model", subsection "Registers"), likewise before the code. Rows U1 to U10 come from a review of the fixes of rows T2, T6, T9 and T10 and of the stopping rule of recovery, which read the requirements and the user guide's sections "The run" (step 5), "Trades" and "Guards, margins and budgets" and its description of the pinning report, not the code. Rows H1 to H7 come from the review of the held route of step 3 (chinook user guide, "The run", steps 3 and 4, "Setup", "Guards, margins and budgets", "Replay" and "Errors"), which was made after the code and read it as well. Its cases were worked on the reduced block's stock run c1fa1a97 and on the end-to-end run and null ECO of aecfa46. Rows L1 to L5 and LS1 to LS11, in the sections at the end, come from the reviews of the load-store unit's plan and of its specification.

Each row names the test or run that covers it, by its name under ``tests/`` where it is a test. The last column gives its state at the commit named there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - A hold buffer is removed and the merged net is estimated as the sum of both wires, which overstates its delay. A hold slack of 26 ps at FF is predicted to fall to 12 ps and really falls to -0.3 ps. The mend step could only make cells faster, which makes hold worse.
     - high
     - Hold takes a lower bound of the merged wire (direct from driver to loads), and setup, slew and capacitance take the upper bound. The structural edits carry the swap guard as well as the reroute guard. Hold is mended with a slower flavor on the short path.
     - ``engine_removal_hold_lower_bound``
     - passes (engine test, commit bc1ab3c)
   * - R2
     - An endpoint at +1.2 ps with a 2 ps guard counts as missing its target before any edit. It is mended at a cost in leakage and blocks its cone in every round.
     - high
     - Targets are judged without guards. A passing endpoint must still pass and a failing one must keep its start slack. The guard only applies when edits are chosen, and a pin already below it loses no budget. A removal or downsize reaches no endpoint that passes at the start by less than the structural and reroute guards, even for a predicted gain (user guide, "Guards, margins and budgets").
     - ``engine_guard_not_target``
     - passes (engine test, commit 0a44dbd); from 6840558 to 0a44dbd the plan removed a buffer on the +1.2 ps path and the test was a listed miss
   * - R3
     - An endpoint at -48 ps on an all-SLVT path is moved to -48.6 ps by the reroute. Every round blames it on its own swaps and undoes all of them in the cone, and after five rounds no passing state is left.
     - high
     - Each round is compared with the state just before it, and only items that got worse in that round cause an undo. The block returns to the last state that passed in all six scenes.
     - ``engine_round_blames_only_new``
     - passes (engine test, commit bc1ab3c)
   * - R4
     - The mend step spends leakage on reroute noise that the bars allow. At about 4.6 nW a mend, a few hundred endpoints moved 3 to 7 ps by the router would use up the whole 2.3 uW of the bar.
     - high
     - Only what breaks a bar is mended. For setup, an endpoint with no edit in its cone that moved within the null ECO's change is left alone (narrowed by N2).
     - Mend list in the full-size run record
     - not run: no full-size run yet
   * - R5
     - Extraction drops the router's patches. Outputs written from the session that extracted lose them, and signoff's routing check finds new markers.
     - high
     - The database and DEF are written directly after routing. Extraction runs in a session of its own, and no output is written from a session that extracted.
     - ``e2e_reduced`` (signoff routing on the result)
     - the run passes its own judgement and signoff's placement and routing checks; the test fails on the leakage bar (commit 653aede)
   * - R6
     - The incremental route stops with DRT-1231 on a net that was not touched, as seen on ASAP7, and the run writes nothing.
     - medium
     - The wires of those nets are destroyed too and the route runs again. The nets go into the change list as a ``reroute`` edit, so replay does the same.
     - ``replay_reduced``, and the run record of any retry
     - passes: identical netlist and placement (commit 653aede); no DRT-1231 retry was needed
   * - R7
     - The tool's time does not close. Every round and extraction of the plan adds up to 41 to 49 minutes before outputs, and extracting each corner triples the work on a kit with one rule set.
     - high
     - The six scene sessions stay open and take swaps in place. One extraction serves SS, TT and FF, and the null ECO runs once a block outside the run. The budget comes to 31 minutes.
     - Step times in the full-size run record
     - not run: no full-size run yet
   * - R8
     - An LVT INVx2 driving 44 fF is predicted at 318 ps against a 320 ps slew limit and reads 322 ps in OpenSTA. No endpoint breaks, so the swap stays.
     - medium
     - The engine keeps a margin below each slew and capacitance limit (2% until measured). A limit break counts as a broken item in a round and its swaps are undone.
     - ``engine_slew_margin``
     - passes (engine test, commit bc1ab3c)
   * - R9
     - The gate after the clock divider carries the generated clock only in mode half. It looks idle in the func session and is removed first. The half SDC's generated clock then matches nothing, OpenSTA only warns, and the half scenes time nothing.
     - high
     - Untouchable is the union of every mode's clock network with the generated clocks' source paths, plus every object any SDC names. An SDC warning, an unmatched SDC object or an unclocked register in any scene is an error, at input and at judgement.
     - ``tcl_divider_gate_untouchable``, ``bad_input_sdc_object_removed``
     - both pass on the reduced block (commit 9ee5fec)
   * - R10
     - Structural edits chosen before swaps take shared slack. Downsizing an SLVT BUFx12f to BUFx6f (6.4 nW/ps) blocks its swap to LVT (15 nW/ps) and saves 41 nW instead of 74 nW.
     - medium
     - Removals, downsizes and swaps are planned together, and the structural step commits only the structural edits of that joint plan.
     - ``engine_joint_plan_prefers_swap``
     - passes (engine test, commit bc1ab3c)
   * - R11
     - CI takes 30 to 60 minutes with a stock flow of a reduced block that misses timing, the tool with its reroute, two signoff runs and the planted faults.
     - medium
     - The reduced block has about 5,000 cells and two SRAMs. Its stock result can be cached outside the checkout, keyed by the content of its inputs, and CI must pass within its limit with the cache empty.
     - CI times for a cache hit and a miss, recorded in the README
     - not measured in CI; locally 37 minutes of block tests on a cache hit and 44 more for the stock run on a miss (commit 653aede)
   * - R12
     - Each SRAM input needs about 50 ps of hold, so 12 SRAMs take thousands of hold buffers. With 14 SRAMs (a ninth lane) hold repair has been seen to stop with thousands of violations left.
     - medium
     - The stock flow hangs the SRAM clock pins on the register tree after CTS and estimates clock wires on M5. The cell counts include repair and hold buffers.
     - Start record of hold buffers and clock skew, and the ninth-lane run
     - 646 hold buffers after the tree in calibration run 3; start record and ninth lane not run
   * - N1
     - The reroute makes 200 endpoints 5 ps worse and 200 others 5 ps better. Recovery spends 3 ps of each gain, so every target is met and the scene's TNS ends 600 ps worse than the start.
     - high
     - Recovery holds each scene's WNS and TNS to the start, both when it chooses swaps and after each round. The least valuable swaps of the round are undone until both hold.
     - ``engine_tns_limit_per_scene``
     - passes (engine test, commit bc1ab3c)
   * - N2
     - An endpoint at +0.5 ps of hold at FF, with no edit in its cone, goes to -0.5 ps after the reroute. That is within the null ECO's 3 ps, so it is left alone, although the bar allows no added hold violation.
     - high
     - The noise exemption of the mend step applies to setup only. Every added hold, slew or capacitance violation is mended, and where flavors cannot mend it the structural edits that caused it are dropped.
     - ``engine_hold_mended_without_noise_exemption``
     - passes (engine test, commit bc1ab3c)
   * - N3
     - One endpoint fails hold by 5 ps at the start and still does. A second goes from +2 ps to -3 ps. Hold WNS is -5 ps in both states, so a comparison of WNS sees nothing.
     - high
     - The start and the result keep hold slack by endpoint and slew and capacitance slack by pin in every scene. The run's final comparison and the release judgement fail on any added violation.
     - ``engine_new_violation_by_endpoint``
     - passes (engine test, commit bc1ab3c)
   * - N4
     - Driver D feeds X and Y, and Y leads to endpoint E. X is swapped from SLVT to RVT, its input capacitance change slows D, and E breaks. X is not in E's fanin cone, so the undo misses it.
     - medium
     - The undo covers the round's swaps in the failing item's fanin cone, among all loads of every net in that cone (a limit pin's own net included), and at the capturing register.
     - ``engine_undo_includes_sibling_loads``
     - passes (engine test, commit bc1ab3c)
   * - T1
     - Trades. A seller is predicted to take an endpoint at -46.5 ps to -47.9 ps against a scene WNS of -48.0 ps and is kept, and with the measured optimistic error of 3.12 ps it reads -51.0 ps. The 1.25 factor covered the seller's TNS cost only, and a buyer predicted at +10 ps that gives +7 ps used up a seller's cover.
     - medium
     - An endpoint that a trade slows must stay the swap guard above the scene's WNS limit, and the buyers' gain counts 1/1.25 times.
     - Trade unit tests; reduced block's end-to-end run
     - fixed in 1234959; trade tests pass
   * - T2
     - Trades. The scene-level undo of a review takes back the least valuable swaps first, which can be plain swaps on other paths (400 LVT to RVT swaps of 437 pW each) before the trade that cost the TNS.
     - medium
     - The scene-level undo ranks the round's swaps by the slack each took from the losing endpoints (failing and worse than before the round), each endpoint counted at most to its loss, largest first. Swaps that took nothing follow in the old order (chinook user guide, "The run", step 5).
     - ``engine_review_undo_ranks_by_loss``, ``engine_review_undo_untaken_last``
     - built in 8b55885 and replaced by the ranking of row U2 in 7c7b3a8; both tests passed from 8b55885 to 0b523f7, assert the T2 order, and are listed misses from 7c7b3a8
   * - T3
     - Trades. The buyer rule bounded the price per ps, not the amount, so a BUFx12f bought for 74 nW could pay for an INVx1 seller that saves 4.6 nW.
     - medium
     - A trade is kept only when 1.25 times the buyers' leakage is below the seller's saving.
     - Trade unit tests
     - fixed in 1234959; trade tests pass
   * - T4
     - Trades. A limit of 300 s a round would add up to 25 minutes to the time budget.
     - medium
     - There is no time limit that shortens trades. The trades of one round took 7.7 s on the full vector unit and 1.8 s on the reduced block. ``--trade-seconds`` (600 s) only fails a run that hangs.
     - Step times in the run records
     - fixed in 1234959
   * - T5
     - Trades. A wall-clock stop made the result depend on the machine's load, so a recorded run and a release run from a clean checkout could differ.
     - medium
     - As T4: trades always run to the last seller, and a run that passes the limit fails instead of stopping early.
     - Replay and rerun of the reduced block
     - fixed in 1234959
   * - T6
     - Trades. A cost "per ps of TNS" over six scenes was not defined. A buyer that gains in func_SS only can be taken while half_SS stays short, and the seller is then refused.
     - medium
     - Buyers are chosen one at a time by leakage cost per ps of useful gain, their gain in the scenes still short, capped at each scene's shortfall. A buyer with no useful gain is never taken (chinook user guide, section "Trades").
     - ``engine_trade_buyer_for_short_scene``, ``engine_trade_buyer_lifts_wns``
     - built in 2595dc9; both tests pass, and the first fails on 2f6a50f; the second passes there too, so it does not show the rule
   * - T7
     - Trades. A buyer undone for hold at FF leaves its seller's TNS unpaid in func_SS, and a buyer undone for slew, capacitance or a passing endpoint was not covered by the text.
     - medium
     - After the undos around broken items, every scene's WNS and TNS are held again whatever the cause, which takes back sellers.
     - ``engine_review_trade_undoes_hold``
     - passes (engine test)
   * - T8
     - Trades. A round whose state breaks a bar by 1 ps starts the next round, whose limits are taken from that state, so five rounds can drift 5 ps past the bar.
     - high
     - Recovery stops after a round whose state breaks a bar, and the block returns to the last state that passed.
     - Reduced block's end-to-end run
     - fixed in 1234959
   * - T9
     - Trades. A round without trades after rounds with them holds failing endpoints to their start slack again, so an endpoint left at -25 ps with a target of -20 ps undoes that round's swaps around it.
     - medium
     - From the first round that keeps a traded swap, the exemption holds in every later round, with or without trades. Holding the endpoint to its start slack again would undo a good round for any loss at an endpoint that the earlier trade already left below that slack (chinook user guide, section "Trades").
     - ``engine_review_traded_plain_round``
     - built in dc978cb and widened by row U7 in 7c7b3a8; the test passed from dc978cb, and its first half, which wants an endpoint already below its start slack before the round to undo a swap, is a listed miss from 7c7b3a8; the run loop's ``--traded`` has run in no block test that kept a trade
   * - T10
     - Trades. The pinning report gives a seller refused for TNS the target of its endpoint, and has no kind for a buyer.
     - medium
     - Kinds trade_wns and trade_tns for a cell refused as a seller, judged alone in the reported state, and trade_buyer for a cell a trade moved faster, with the columns each fills (chinook user guide, section "Trades"; "Data formats", section "Pinning report").
     - ``engine_pinning_trade_kinds``, ``engine_pinning_trade_passing_block``
     - built in 6fe9705, and the seller's block fixed in 64d6f8a; the first passed until 0b523f7 and is a listed miss from 7c7b3a8, where a seller that fits with ``--start`` gets the kind trade_open of row U8; the second passes from 64d6f8a, where a seller still blocked by a passing endpoint names that endpoint (``u_capture_pass_c/D`` at 1 ps), and fails on 888ec17, which named the seller's own failing endpoint
   * - S1
     - A downsize reverted after the route needs an upsize at its origin, which the change list forbids, and the freed sites are held by fill.
     - high
     - A mend that cannot clear an item drops the edits behind it and runs step 3 again from the start database, so nothing is reverted in place and no upsize or restore edit exists.
     - Reduced block's end-to-end run; ``precheck_reduced_attempts``
     - built in 306ea6f; the reduced block's end-to-end run needs no second attempt, so nothing covers it yet
   * - S2
     - The drop region misses the edit behind an item: a removed hold buffer is no longer in the edited cone, and a removal on a sibling load of an untouchable register slows an endpoint outside its cone.
     - high
     - Regions are taken on the start netlist and include every load of every net in the cone and the capturing register. A removal counts when its input or output net is in the region.
     - None yet
     - built in 75f2ceb and 306ea6f; no test yet
   * - S3
     - The check before the route is stricter than the engine (12 ps above target for every reached endpoint) and looser on limit pins (one structural margin where the engine keeps two).
     - medium
     - The check applies the engine's rules: the structural and reroute guards, no loss where a pin is already below them, and twice the margin where the driver cannot be made faster.
     - None yet
     - built in 306ea6f; no test yet
   * - S4
     - The check counts the global-route estimate's own error on an unedited net as an effect of the edits.
     - medium
     - The sessions time a reference with the touched nets estimated from a global route of the unedited start, and the checked state is the start's extracted figures plus the difference of the two estimates.
     - None yet
     - built in 306ea6f; no test yet
   * - S5
     - The swap margin rule takes the error as a share of the prediction, while structural errors were measured as a share of the limit (22.2% for _096482_/Y, 46% of its prediction).
     - medium
     - A structural margin is the largest underestimate as a share of the limit, rounded up.
     - Engine error of run 4's structural batch (run record "Vector unit: recovery at full size"), ``engine_run4_ao21``
     - fixed in 105de35: structural margins 18% and 9% from run 4's batch
   * - S6
     - The three-check loop drops the whole batch for one item that no edit in its region caused.
     - medium
     - After the third check only the edits behind the remaining misses are dropped. An item with no edit in its region is left to the mend.
     - None yet
     - built in 306ea6f; no test yet
   * - S7
     - A second ECO route on top of the first moves endpoints twice, past the null ECO's guard and noise, and costs as much as a route from the start.
     - medium
     - The second attempt routes again from the start database, so the block is routed once and the null ECO's figures hold.
     - Reduced block's end-to-end run; ``precheck_reduced_route_line``
     - built in 306ea6f and 600bfaa; the reduced block's end-to-end run needs no second attempt, so nothing covers it yet
   * - S8
     - The time budget had no row for the check or a second attempt, and the worst case came to about 76 minutes.
     - medium
     - Rows added (5 and 11 minutes). A run with a second attempt exceeds the aim, so the margins are set to make it rare.
     - Step times in the full-size run record
     - open
   * - S9
     - The restore edit cannot undo a removal that kept its output net, and the texts disagreed on two buffers on one input net.
     - medium
     - The restore edit is gone with S1. The three texts now agree that two buffers on one input net can both go unless one keeps its output net.
     - ``engine_plan_chained_buffers``, ``engine_two_buffers_one_input``
     - text fixed in 105de35; the engine removes two buffers on one input net from 09eaa8e
   * - S10
     - Summing the direct wire of every sink overstates the hold-view load of a merged net by up to 8.5 times, which hides hold loss.
     - medium
     - The hold view carries the merged net's pins and no wire, and every sink of the merged net, the sinks of the kept input net included, takes no wire delay, since no capacitance or resistance per um bounds the new route from below.
     - ``engine_removal_hold_lower_bound``, ``engine_removal_setup_and_hold``, ``engine_merged_hold_input_sinks``
     - fixed in ad8bc93; all three pass, and ``engine_merged_hold_input_sinks`` (a sink of the kept input net) fails on 2f6a50f
   * - S11
     - The edited driver's slew is scaled by the ratio and not its square as for a swap, and the exported wire delay understates the Elmore delay when the driver's slew grows.
     - medium
     - The late slew of an edited driver is the larger of the ratio rule and the swap rule. Where it rises above the exported slew, each exported wire delay in a sink's late arrival is divided by ln 2. Hold keeps the lower bound.
     - ``engine_edited_slew_swap_rule``, ``engine_edited_wire_behind_slower_driver``, ``engine_downsize_full_load``
     - built in fa530be; all three pass, and each fails on 2f6a50f; run 7 at full size used it but was not judged
   * - S12
     - A buffer kept because the check, a mend attempt or a whole-batch drop took its removal out has no path or rule in the pinning report.
     - low
     - Rules prechecked, reverted and batch_dropped with the scene and item behind each.
     - ``precheck_reduced_drop_one`` (rule prechecked, on a case built for it), and ``precheck_reduced_dropped``, which stays a listed miss
     - built in 75f2ceb and 306ea6f; shown by ``precheck_reduced_drop_one``
   * - G1
     - A register swap changes the register's own setup, recovery and removal checks by the constraint tables (10.65 ps of setup at func_SS on accumulator[0], 7.1 ps of removal at FF on write_binary[1]/RESETN), which the text did not time and which exceed the 4 ps swap guard.
     - high
     - Each check of the swapped register is timed by the new master's constraint table less the old at the exported slews, counts as reached, and keeps its budget with the swap guard. The guard is measured again with register swaps and recovery and removal endpoints.
     - ``engine_register_own_setup``, ``engine_register_own_removal``
     - fixed: the engine times the register's own checks by the constraint tables, and both tests pass (e6967c0)
   * - G2
     - The clock-side change of one swap (about 0.01 ps) is below the engine's 0.1 ps threshold and never carried, while carrying it against the swap guard would refuse 174 of 236 registers for siblings that already fail.
     - medium
     - Clock-pin changes are summed per leaf in a batch, bounded at the driver with a wire term, charged to every check on the leaf, and judged against a clock tolerance of 0.05 ps for failing checks and their scene's TNS.
     - ``engine_register_clock_hold_sibling``, ``engine_register_clock_tolerance``, ``engine_register_clock_tns``
     - built in bb90e6e; the three tests pass (e6967c0)
   * - G3
     - The undo region misses a register swap on the capturing register's leaf (alu_out[30] at -2.30 ps reads -2.31 ps after a sibling's swap), so the review fails with its undo applied.
     - medium
     - The region includes every register on the leaf clock nets of the capturing register and of each launching register in the cone, and the scene-level undo ranks register swaps by their clock-side charge.
     - ``engine_review_register_leaf`` (the capturing register's leaf)
     - built in bb90e6e; ``engine_review_register_leaf`` passes (e6967c0); the scene-level ranking by clock-side charge has no test
   * - G4
     - The text overstated the clock-pin difference (0.026 to 0.041 fF, not a few tenths), gave only the later-clock direction, left out the wire term and claimed a cancellation that CRPR gives only for the driver's share.
     - low
     - Figures, direction and the wire term corrected, and the charge is taken in full whatever the direction.
     - Text, 64f77ad and later
     - fixed in text
   * - G5
     - A swap on the leaf of the port budgets' reference pin moves every port's budget (0.30 ps of TNS on 32 failing outputs), a crossing under -ignore_clock_latency sees no shift, and a divider register on a shared leaf would carry the shift into its generated clock.
     - low
     - Registers on the leaf of an SDC reference pin or a generated clock's source register stay untouchable (clock_leaf), and the charge is taken as a bound that such paths only meet.
     - None yet
     - built in 06e4c9a: registers on such leaves are classed clock_leaf
   * - G6
     - The export format still listed clock_pin_cap as an untouchable reason after the user guide dropped it.
     - low
     - The reason is now clock_leaf in both documents.
     - Text
     - fixed in text
   * - U1
     - Recovery, scene-level undo. The undo stops once a scene's WNS and TNS lie no more than 0.01 ps below their limits, and a trade fits with its scene up to 0.001 ps below, while the bar of a swaps-only run allows no loss at all (noise 0). Take the reduced block's swaps-only run of the user guide's "A first run" (func_SS TNS limit -7050.1217 ps). If its round 2, which has trades, ends at -7050.1290 ps, the undo does nothing and the round then breaks the bar, so recovery returns to round 1 and ends. Rounds 2 to 4 saved 1.23 of that run's 8.14 uW, so the tool's saving falls from 25.1% to 21.3%, and signoff read that run 3.8 points below the tool. Where the limit is taken from the state before the round, as the undo's skip rule and the trades take it, it can also sink 0.01 ps a round. A scene that the mend left 0.02 ps below the start, with 0.0481 ps of noise, then breaks the bar in round 3.
     - high
     - Each scene's WNS and TNS limits are fixed for the whole of recovery at the lower of the start and the state after the mend, so they are never below the bar and never sink from round to round. A swap is chosen, a trade fits and the scene-level undo stops only at or above these limits, with no tolerance. Where the timed state after the review still misses a limit, the scene-level undo runs once more on that timed state, and only then does the round break a bar (chinook user guide, "The run", step 5).
     - ``engine_review_undo_no_tolerance``, ``engine_review_undo_wns_no_tolerance``, ``engine_review_limit_from_start``
     - built in 870997a (recover), 7c7b3a8 (review) and f4feeb5 (the second pass of the run)
   * - U2
     - Trades, scene-level undo (T2). Swaps are undone in order of the slack they took, whatever they saved and however little the scene lacks. func_SS is 1.0 ps short of its TNS limit after a round. Seller S (BUFx12f from SL to L, 73,642 pW at TT) took 3.0 ps from its endpoint and seller P (INVx2 from SL to L, 9,201 pW) took 1.2 ps from another. S is undone first and gives back 73.6 nW, where undoing P alone would hold the scene for 9.2 nW. The text also gives no order of the scenes. Where half_SS is 1.0 ps short as well and only P took slack there (1.1 ps), taking func_SS first undoes both swaps (82.8 nW), and taking half_SS first undoes P alone, which then holds func_SS too.
     - medium
     - The scene-level undo serves all short scenes together. Its candidates are ranked by leakage saved per ps of useful give-back, the TNS and WNS that the undo wins back in each short scene capped at that scene's TNS and WNS shortfalls, then by the larger give-back and the export's order, and all are predicted and ranked again after each undo. In the row's case P is undone alone ("The run", step 5).
     - ``engine_review_undo_cheapest_giveback``, ``engine_review_undo_all_short_scenes``, ``engine_review_undo_ranks_again``
     - built in 7c7b3a8; ``engine_review_undo_ranks_by_loss`` and ``engine_review_undo_untaken_last`` now fail as they assert the T2 order
   * - U3
     - Trades, scene-level undo (T2, T7). The undo takes a seller back but never a buyer, and no rule moves that seller's buyers back. A BUFx12f from SL to L (73,642 pW) is paid for by two BUFx4 from L to SL (21,480 pW each, 1.25 times 42,960 pW being below the saving). The seller costs 3.0 ps where 1.2 ps were predicted, the buyers give the 1.5 ps predicted, and the scene, which had 0.3 ps of room, ends 1.2 ps short. The undo takes the seller, which leaves the scene 1.8 ps above its limit with both buyers still in SL, so the three cells leak 42,960 pW more than before the round. The round still counts as having kept a traded swap, the pinning report gives both buyers the kind trade_buyer for a trade that is gone, and the 2% rule counts the loss against the round.
     - medium
     - When the undo has stopped, the buyers of every seller that it took are moved back, latest trade and latest buyer first, where no scene is left short and the guards hold. A round has kept a traded swap only where one of its sellers stays, and a buyer left after its seller's undo is reported with the rule ``roundN.trade.unsold`` ("The run", step 5, and "Trades").
     - ``engine_review_undo_moves_buyers_back``, ``engine_review_undo_keeps_needed_buyer``, ``engine_pinning_buyer_unsold``
     - built in 7c7b3a8 (move back, ``roundN.trade.unsold``) and f4feeb5 (a kept trade needs a seller)
   * - U4
     - Trades, scene-level undo (T2). A swap's figure and its undo are predicted with that swap alone undone, so two sellers on reconvergent branches that tie at one endpoint cannot be undone. Endpoint E of func_SS, failing at the start, is reached through both inputs of a NAND2, each at -20.0000 ps. Seller S (INVx4 from SL to L) on one branch is predicted to cost 0.5 ps, and seller T on the other branch then costs nothing in the prediction, because E already waits for S's branch. OpenSTA slows each branch by 1.5 ps, E reads -21.5 ps, and the scene ends 0.8 ps short of its TNS limit after using 0.7 ps of room. Undoing either seller alone leaves E at -21.5 ps, so both figures are 0 and both are skipped as winning no TNS back. The state still misses, so recovery returns to the state before the round and ends.
     - medium
     - Where a scene is still short and every single undo is skipped, the candidates in the fanin cone of the losing endpoint with the largest loss (then lower slack, then the export's order) are predicted and undone together as one undo, trying the next losing endpoint where that group is skipped ("The run", step 5).
     - ``engine_review_undo_group_tie``
     - built in 7c7b3a8
   * - U5
     - Trades, buyers (T6). In a scene short by WNS a buyer's whole TNS gain counts as useful, wherever it falls. On the reduced block func_SS has a WNS limit of -56.3848 ps and a swap guard of 4 ps. Seller S (BUFx12f from SL to L, 73,642 pW) takes endpoint E from -51.0 to -53.0 ps, below -52.3848 ps, while its TNS cost fits. Buyer A (INVx2 from L to SL, 9,201 pW) on E's path would lift E to -52.0 ps. Four NAND2xp33 from R to L (254 pW each) that gain 0.9 ps of TNS each on other endpoints cost 352 pW per ps of useful gain against A's 11,501, so they are taken first. E stays at -53.0 ps, and S is refused with none of them kept, where S with A alone would have saved 64.4 nW.
     - medium
     - In a scene short by WNS a buyer's useful gain is its least gain over the endpoints below the WNS limit plus the swap guard, divided by 1.25 and capped at the largest of their shortfalls. Its TNS gain counts only where the scene is also short by TNS ("Trades").
     - ``engine_trade_buyer_at_wns_endpoint``
     - built in 870997a and 0b523f7
   * - U6
     - Trades, buyers (T6). A buyer's gain is predicted alone when the round's trades begin and then added to other buyers' gains, although the TNS gain of one endpoint stops at 0 and the round's earlier trades change it. func_SS is at its TNS limit, and seller S (BUFx4 from SL to L, 21,480 pW) is predicted to cost 1.6 ps, so the scene is 2.0 ps short. Three NAND2xp33 from R to L (254 pW each) lie in series on the path into an endpoint at -1.0 ps, and each alone lifts it past 0 for a gain of 1.0 ps, 0.8 ps after the factor. The three are credited with the whole 2.0 ps and the trade is kept, but together they gain 1.0 ps, so the scene ends 0.6 ps short before any engine error. If instead the trade so far is predicted afresh, the next buyers still rank by their gain of 1.0 ps alone, four are bought for a joint 1.0 ps, and S is refused, although buyers on other endpoints could have paid for it.
     - medium
     - Every remaining buyer's gain is predicted again in the state of the trade so far (the round's committed trades, the seller and the buyers already taken), buyers are ranked by that gain, and the fit is judged on the prediction of the whole trade. The fit was already judged on the joint prediction, so the fault lay in the ranking ("Trades").
     - ``engine_trade_buyers_predicted_together``, ``engine_trade_series_buyers_refused``
     - built in 870997a and 0b523f7, with the gain in the trade so far taken from each buyer's slack change per endpoint (user guide, "Trades")
   * - U7
     - Trades, exemption (T9). The exemption covers only endpoints that fail at the start, and only in rounds with trades or after a kept one, but the reroute also leaves endpoints below their targets. On the full vector unit an endpoint of func_SS at +0.40 ps at the start reads -0.35 ps after the structural route, with no edit in its cone. It moved less than the null ECO's 11.52 ps and func_SS TNS stays within its 112.8 ps of noise, so the mend leaves it. A side load below the engine's 0.1 ps cut-off can take 0.03 ps from it in any round, and every swap of that round in its region is then undone, buyers included, because it passed at the start. It cannot regain 0 without a mend, so this repeats in every round. An endpoint that fails at the start and that the reroute left below its start slack is caught in the same way in each round before the first kept trade.
     - medium
     - A setup endpoint that is below its target in the state before the round, whatever left it there, is held by its scene's WNS and TNS only, in every round. The exemption of T9 for endpoints that failed at the start stays as well ("The run", step 5).
     - ``engine_review_rerouted_passing_endpoint``, ``engine_review_rerouted_failing_endpoint``
     - built in 7c7b3a8; the first half of ``engine_review_traded_plain_round`` now fails as it asserts the T9 rule alone
   * - U8
     - Pinning report (T10). A cell that would fit as a seller in the reported state keeps its setup row, which the user guide's "Reading the pinning report" explains as a cell without budget that only more slack from the stock flow can release. In the case of U2 the last round's undo gives back 3.0 ps where func_SS lacked 1.0 ps, and recovery then ends by the 2% rule. An INVx4 in SL (18.4 nW to save) whose move to L costs 1.2 ps at func_SS (1.5 ps with the factor), and keeps every endpoint above the WNS limit plus the guard, fits in the 2.0 ps left, yet is reported as pinned by its failing endpoint. Recovery only stopped.
     - low
     - Such a cell gets the kind ``trade_open`` with the rule ``undone``, ``round_limit``, ``small_round``, ``no_kept_swap`` or ``bar_broken``, which the run passes to ``pinning`` as ``--stopped``. Its limits are the recovery limits, given as ``--start`` and ``--mended`` ("Trades").
     - ``engine_pinning_trade_open``, ``engine_pinning_trade_open_mended``
     - built in 7c7b3a8 (trade_open, ``--stopped``, ``--mended``) and f4feeb5 (the run passes both); ``engine_pinning_trade_kinds`` now fails as it wants the setup row
   * - U9
     - Pinning report (T10). The scene of a trade_tns row has no rule for a tie, while trade_wns takes the first scene in the export's order. Without ``--start`` each scene's TNS limit is its own TNS in the reported state, so no failing scene has room. A seller whose slowed endpoints fail in both func_SS and half_SS costs the same in both, because the two scenes share the SS Liberty and parasitics, so both fall equally far below and the row's scene is left to the engine's own order of work.
     - low
     - Scenes whose WNS margins or TNS shortfalls lie within 0.0001 ps of each other tie, and a tie goes to the first scene in the export's order, for ``trade_wns``, ``trade_tns`` and ``trade_open`` alike.
     - ``engine_pinning_scene_ties``
     - built in 7c7b3a8
   * - U10
     - Recovery, stopping rule. A round that saves less than 2% of all rounds' saving ends recovery whether or not the leakage bar is met, and the round after a small one does not always save less. In run 2 on the full vector unit (ecdbf74, run record "Vector unit: recovery at full size") round 3 saved 0.52 uW, 1.27% of the 40.96 uW of rounds 1 to 3, and round 4 saved 0.38 uW, 73% as much, with 77 of its 89 swaps traded. The rule would give up rounds 4 and 5 (0.41 uW, 0.28 points of the start's 146.03 uW). A block that stands at 19.8% by signoff after such a round then misses the 20% bar by less than those two rounds added.
     - medium
     - The 2% rule stops recovery only where the tool's own saving after the round is at least the 20% bar plus a leakage margin (``margin leakage``, 4 points by default from the 3.8-point shortfall of signoff against the tool on the reduced block), and otherwise rounds go on to the fifth. A run that then passes the 40-minute aim shows it in its step times, because the time is an aim and the leakage a bar ("Guards, margins and budgets").
     - ``setup_margin_leakage`` (the setup reader); the stopping rule itself is decided in the run and has no test without a block
     - built in f4feeb5; the stop-rule check of ``e2e_reduced_run`` follows it
   * - H1
     - Held route, null-ECO record. A record without a ``route`` row is taken as it is, but the row came with the held route, so every such record was measured with the whole-block route. The reduced block's block-route record of the structural plan's 10 nets has no such row (func_SS WNS noise 0.0481 ps, TNS noise 58.93 ps, largest endpoint change 0.78 ps). With a setup that names it and routes held, ``bin/chinook check`` on f1d323b passes and takes a reroute guard of 1 ps from it. A run would then allow func_SS to lose 58.93 ps of TNS, where the held route's own record of the same nets allows 0.27 ps, and at full size the record of run 3 would allow 112.8 ps. The same record with a ``route block`` row is refused.
     - high
     - A record without a ``route`` row is read as measured with ``route block``, so a held setup refuses it and asks for the null ECO again. The user guide's row for the noise file in "Errors" and the null-ECO record in "Data formats" say so.
     - ``bad_input_noise_without_route_row``
     - built in 32fc81b; the four test records that lacked the row name ``route held``
   * - H2
     - Held route, the router's view of held nets. A held net's special copy is made from the paths and vias of its wire, which is then detached for the route, so the wire's patches (DEF ``RECT``) are not in the copy. The reduced block's start has 8,418 patches on 4,029 of its 6,413 nets, and the path walk of ``hold_net`` gives its 40,930 segments and 54,001 vias and no patch. Net ``_0000_`` has an M2 patch from x = 33.934 to 33.957 um at its via at (33.957, 25.695) um, which reaches 9 nm past the via's M2 enclosure. The router sees those 9 nm as free track, so it may end another wire 18 nm from the enclosure (the M2 spacing) and 9 nm from the patch, and a wire laid across them shorts to it once the held wire is attached again. The router's report names no such violation, so no net is released, and the run's own judgement has no DRC. Only signoff's routing check of a release would find it. The end-to-end batch of aecfa46 has no shape within minimum spacing of another net's shape, so it was not hit.
     - medium
     - Copy every shape of a held net's wire into its special wires, patches included (the wire decoder's ``RECT`` at its point). ``held_route_reduced`` then requires, for every held net, that the special shapes cover exactly the shapes of its wire, and it must fail on a copy without patches.
     - ``held_route_reduced``
     - built in fdb9995
   * - H3
     - Held route, release on DRT-1231. A DRT-1231 on a batch pin releases every held net with a shape on M1 to M3, or a via between them, inside the pin's cell, whatever the net carries. For the end-to-end batch of aecfa46 (5 edits, 33 pins on their nets), a DRT-1231 on ``_8713_/SN``, the FAx1 output that drives merged net ``_0518_``, would release 9 held nets, the clock leaf ``clknet_leaf_5_u_vecunit.core_clock`` among them. Over all 33 pins the rule reaches 134 nets, five clock leaves among them. A released leaf is routed again with the batch and moves the clock arrival of every register on it. The engine predicts none of that, the held null ECO allows func_SS 0.0012 ps of WNS, and the whole-block route's null ECO, which moved clock nets, moved func_SS TNS by 58.93 ps. The rule also ignores the setup's ``dont_touch`` nets, nets that reach a macro pin and the 14 clock nets with a non-default rule.
     - medium
     - Never release a net of the clock network, a dont_touch net, a net that reaches a macro pin or a net with a non-default rule, and release only held nets with a shape inside the blocked pin's box grown by the layer's spacing. Where no such net is left, the structural edit that owns the pin is dropped (rule ``route_blocked``, in the dropped edits and the pinning report), and step 3 runs again from the start database without it, as for a reverted edit.
     - ``held_route_release_rule``
     - built in be917d4; the DRT-1231 rule is tested on router messages written by the test, because no held route here has ended in DRT-1231
   * - H4
     - Held route, net count of the noise record. The run compares the batch's planned nets with the record's ``rerouted_nets`` before the route, and nothing counts the nets released after it. In the case of H3 a DRT-1231 on ``_7884_/A1``, a load of ``net1025``, releases 14 held nets, so the batch of 10 nets reroutes 24 under a record of 10 with no error. The other way round, a null ECO whose route released 14 nets records 24 and then admits a planned batch of 24 nets, although it rerouted only 10 listed nets.
     - low
     - ``rerouted_nets`` counts the listed nets only and ``reroute_extra_nets`` the released ones. The run compares its planned nets with the first before the route, and after the route its planned and released nets with the sum of both. A batch above that sum is dropped as a whole (rule ``batch_dropped``), because no null ECO measured its noise.
     - ``noise_released_nets``, ``held_route_released_run`` (``make held-failure-reduced``)
     - built in 4564950
   * - H5
     - Held route, coupling of held nets. A held net keeps its wire but not its coupling, and the region of a bar item (its fanin cone, the loads of the cone's nets and the capturing register) never holds the edit whose net runs beside it. In the end-to-end run of aecfa46 held net ``_2166_`` gained 0.37 fF of coupling to merged net ``_0518_`` (the removal of ``place944``), which raised its capacitance by 7.2%, and ``execute2/D`` and ``product_low[0]/D`` behind it lost 2.77 ps of setup at func_SS and half_SS. The engine predicted no change there, and ``chinook-engine region`` finds no edit in either endpoint's region. In the null ECO of the same plan's 10 nets ``_2166_`` did not change, because the buffer still split ``_0518_`` from ``net943`` and their wires ran elsewhere, and 66 of the 159 held nets whose capacitance the batch's route changed had not changed in the null ECO. Both endpoints pass by more than 300 ps. The same loss at failing endpoints would break the setup bar, whose allowance is 0.27 ps of TNS, and with no edit in any item's region the whole batch would be dropped, which is the case the held route was built to avoid.
     - medium
     - With the held route, an item's region also holds every structural edit whose routed net (a merged net, a net of a downsized cell or a released net) has a coupling capacitor in the routed extraction to a net of the item's fanin cone or of its capturing register's pins, so the second attempt drops the edit behind the coupling. The mend's setup exemption does not apply to an endpoint whose cone holds such a net.
     - ``engine_region_coupled_removal``, ``engine_region_coupled_capture_clock``, ``engine_region_uncoupled_edits_kept``, ``engine_mend_coupled_endpoint``, ``engine_mend_held_coupling_exempt``
     - built in c740f7a; the routed nets and their edits are ``work/structuralS/routed.tsv``, and the exemption also ends for a coupled net on the capturing register's pins, as the region has it ("The run", step 4)
   * - H6
     - Held route, reroute guard from the record. With the held route the null ECO's largest endpoint change comes from the listed nets' new routes and their neighbours, and it grew from 0.78 ps with the whole-block route to 1.72 ps (``product_low[4]/D``), so a setup that leaves the guard to the record plans with 2 ps. The batch of the same plan in the end-to-end run moved endpoints that no edit reaches by up to 3.58 ps at func_SS (``product_low[4]/D``, through ``_0262_``, which lost 0.20 fF of coupling to ``net948``, the output net of the removed ``place949``) and 2.77 ps (H5). The record samples the routes of the old nets and not those of the merged nets, so it bounds neither. The committed reduced setup gives 10 ps and is covered, but "The run" describes leaving the guard to the record as the way to a larger batch.
     - medium
     - With ``route held`` the setup must give its reroute guard, and the record's largest change stays a floor that the given guard may not be under. The guard is set from the largest change that a structural run's route makes at endpoints that no edit reaches, 3.58 ps on the reduced block's end-to-end batch and so 4 ps. The advice to leave the guard to the record holds for ``route block`` only.
     - ``noise_reroute_guard_held``
     - built in 86643de as the smaller change of the two: under ``route held`` the setup's own guard, 10 ps by default, stands and the record's largest change rounded up is only its floor, so a setup without a guard keeps working; the rule and its derivation are in "Guards, margins and budgets". ``noise_reroute_guard_from_record`` asserts the replaced rule and is a listed miss
   * - H7
     - Held route, failure. A held route still stopped after three releases, a DRT-1231 with no held net inside the pin's cell, or a violation left between nets of the batch ends the run with exit 1 and no output. The start layout passes every bar and the swaps alone reach 24.0% by the tool's figure on the reduced block, yet the run gives neither, where every other batch that step 3 cannot keep is dropped and recovery goes on. With every other net held, the router can no longer move a neighbour to clear a violation between two batch nets, as the whole-block route could.
     - low
     - A held route that fails drops the structural edits whose pins or nets the failure names (rule ``route_blocked``) and runs step 3 again from the start database with the rest. A second failure drops the whole batch (rule ``batch_dropped``), and recovery starts from the start layout.
     - ``held_route_blocked_run`` (``make held-failure-reduced``)
     - built in 0068c32; the test's blocking net is named dont_touch (265a94c), so it also needs H3

Load-store unit plan
--------------------

The second release's additions to the plan (the load-store unit, the vector unit with a ninth lane and the full-size target for the three blocks) were read against the requirements and the whole plan by one reviewer who had no part in them, before any of them was designed. Rows L1 to L4 are now rules of the load-store unit's specification (document "Load-store unit"), and the directed sequences and model runs named here are those of its section "Verification", where their results are given.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - L1
     - Forwarding from the youngest older store that covers a load returns stale bytes. S0 writes bytes 0 to 3 of word A with a, the younger S1 writes bytes 0 and 1 with b, and a load of bytes 0 to 3 forwards from S0 and returns a,a,a,a instead of b,b,a,a. An S1 whose address is not known yet gives the same result. A model whose addresses hold one unit each cannot show it.
     - high
     - The deciding store is the youngest older store that overlaps the load or has no address. The load forwards only if that store covers it, and otherwise waits. The models give each address two bytes and accesses of two sizes.
     - Model runs ``lsu_messages_data`` and ``lsu_pipeline_data`` (the data each load returns), directed sequences L1 and M1 (a load entering at its store's commit, found by the pipeline model)
     - fixed in the specification
   * - L2
     - A waiting load reads a stale line. L0 misses on line A, the line returns and is held for L0, S0 writes part of A, L1 overlaps S0 in part and waits, S0 drains, and L1 then reads the held line from before S0. If L1 goes to memory instead, nothing keeps its read behind S0's write.
     - high
     - A held line serves the loads that fetched or joined it, and a drained store merges into every held line that it overlaps. Reads and writes reach memory through one ordered request FIFO. The models check that each line read holds every write accepted before it.
     - Model runs ``lsu_messages_data`` and ``lsu_pipeline_data`` (reads after writes at memory), directed sequences L2 and M2 (more loads than the load queue holds, each covered in part by one store, found by the models)
     - fixed in the specification
   * - L3
     - The single-port SRAMs with their one-cycle read had no schedule. S1 is written as it issues while S0 drains and a load forwards from S1, three accesses in one cycle. A fill and a load read meet in the same way at the data buffer, and the priority decides whether a stream of forwarding loads can hold back the drain.
     - high
     - The store-data SRAM serves the drain, then forwarding reads, then the issue write, which waits in the issue register. The data buffer takes fills before load reads. The pipeline model holds this schedule and the one-cycle read.
     - Model runs ``lsu_pipeline_data`` and ``lsu_pipeline_control`` (deadlock with every queue and FIFO full, and the covers of the port schedule), the three directed sequences L3
     - fixed in the specification
   * - L4
     - A reset of one domain alone corrupts the Gray FIFOs. With both pointers of a two-entry response FIFO at 2, a reset of the memory side sets the write pointer to 0, and the core side reads two old lines as new. A reset of the core side lets a new store overwrite entry 0 of the request FIFO while memory still takes the old entry 1 after it, so the last write to an address is the older one.
     - high
     - A reset of either input reaches the other domain through its reset synchronizer and resets both ends of every crossing FIFO at once. Each port stays not ready until both domains are out of reset, and requests in flight are dropped as the specification states. The messages model fires a reset of each input in any state. Row LS1 refines how such a reset reaches the ports.
     - Model runs ``lsu_messages_data`` and ``lsu_messages_control`` (a reset of either input in any state, which fail when a reset clears one end of the FIFOs only), the three directed sequences L4, random runs with each reset alone in mid-traffic
     - fixed in the specification
   * - L5
     - ``make full`` for three blocks does not fit one session, and its only rule on overlap lets memory run out. One block after another the stages take about seven hours against six. A vector unit's six sessions with its route of edits (about 20 GB) beside the other vector unit's detailed route (about 19 GB) and the load-store unit's stages leave no room in 48 GB, and a stop can leave a half-written result that the next run takes as done.
     - high
     - Each block has a full-size target of its own that finishes within one session, and ``make full`` runs the three. No two vector-unit routes or six-session runs overlap. Every stage writes under a temporary name and renames its results when it ends.
     - The release run's record of stage times and peak memory
     - targets built (3e310b3, 57611a8), with stage tests that a stopped stage is redone; the overlap rule is kept by the targets since 6ade548, whose lock makes a vector unit's stock, swap, every-edit and replay stages wait for the other's (stage test ``stage_full_heavy_lock``); before it an every-edit stage started beside two load-store stock routes was killed for lack of memory (nine-lane recovery record). In release 2.0's run on 20b79ad the nine-lane swaps-only stage held the lock while the load-store stages ran beside it, at peaks of 8.7 and 5.8 GB; the release run is not complete, so the row stays open

Load-store unit specification
-----------------------------

The load-store unit's specification (document "Load-store unit") was reviewed before any of its RTL, models or bench was written, by one reviewer who had no part in it and was given only the requirements, the architecture and the specification. The reviewer worked concrete cases through its rules and recomputed its rates and bounds. Nothing was run. Rows LS1 to LS11 give the faults found and the fixes now in the specification. The directed sequences that they name are those of the specification's section "Verification", where their results are given. T\ :sub:`core` and T\ :sub:`mem` are the two clock periods.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - LS1
     - A reset from one input reached the other domain's port pins asynchronously. The memory owes the reads of 0x8000 and 0x8020 and offers the first line with ``mrsp_ready`` high, and ``core_rst_n`` falls 20 ps before a ``mem_clk`` edge. ``mrsp_ready`` falls at that edge, so the memory and the owed count can see the handshake differently. If only the memory sees it, the drop count is one too high, the second line is dropped, the drop count stays at 1 and the next read is never sent. If only the owed count sees it, the second line fills the new load's slot and a load of 0x8040 returns 0xA7A6A5A4A3A2A1A0 instead of 0xC7C6C5C4C3C2C1C0. In the same way a request FIFO read pointer cleared just before an edge offers entry 0 again (a write of 1 to 0x7000 after the write of 2), and an answer-queue pointer cleared by ``mem_rst_n`` offers an answer already taken (tag 7).
     - high
     - Every output pin leaves a register of its port's clock. The valid and ready bits are cleared asynchronously only by the port's own input, and for the other input at the edges of the reset, so a transfer can still complete at edge 1 (edge 1 or 2 in silicon) and counts as one from before the reset. ``mreq_valid`` and ``ld_valid`` may fall without a handshake. The owed count counts the port registers' handshakes, and the drop count is loaded at every edge of a reset. A port register loads only unreset data chosen by flops that a reset clears at edges, so it takes a whole entry at edge 1, while the Gray pointers are still reset at both ends at once (row L4). ``iss_ready`` is a register, with a skid register in front of the issue register so that a request is still accepted every cycle. The reviewer proposed clearing the port registers through a two-flop synchronizer. They are cleared at the edges of the domain's own reset instead, because a register that loads at the instant of the reset samples a changing input in any case, and a later clear would let a short reset release the domain while a read from before it is still offered and the drop count is already fixed.
     - The three directed sequences LS1, and the reset-domain check on the synthesized netlist (``scripts/reset_domains.py``, block test ``reset_domains_lsu``), which is a script of its own because signoff's crossings check does not judge reset domains. The messages model resets both domains in one step, so it does not hold the window of a reset.
     - fixed in the specification; the reset-domain check passes on the stock synthesis of the RTL of bb1e32f
   * - LS2
     - ``mrsp_ready`` had no rule outside a reset, and the statement that the memory is never held was false. At T\ :sub:`mem` = T\ :sub:`core`/4, with eight reads owed and their lines returned back to back, the four response entries are written within about one core cycle, the core fills entry 0 about three core cycles later, and the freed entry reaches the memory side three ``mem_clk`` edges after that. With ``mrsp_ready`` high throughout, the fifth line overwrites entry 0 before it is filled and the write pointer runs five ahead. Equal periods fail the same way.
     - high
     - ``mrsp_ready`` is a register, set when both domains are out of reset and either the drop count is non-zero or the response FIFO has a free entry by its synchronized read pointer. Outside a reset it is low only while the FIFO is full, for at most 4 T\ :sub:`core` + 3 T\ :sub:`mem` at a time (5 T\ :sub:`core` + 4 T\ :sub:`mem` in silicon).
     - Directed sequence LS2, and the bench's check of the bound in every run
     - fixed in the specification
   * - LS3
     - Powering up with ``core_rst_n`` alone leaves the owed count unknown, because only ``mem_rst_n`` clears it. The drop count is loaded from it, and ``mreq_valid`` is unknown after the reset, which the bench's check of unknown outputs would find.
     - medium
     - ``mem_rst_n`` must be asserted at power-up, as the port table and the section on resets say. The bench's first reset asserts both inputs.
     - Directed sequence LS3 (power-up with ``mem_rst_n`` alone)
     - fixed in the specification
   * - LS4
     - The request fields were selected by the memory side's read pointer from entry flops written on ``core_clk``, so paths from ``core_clk`` reached the memory port's output pins, and the list of crossings did not name them. Declared asynchronous they go untimed, and otherwise they are timed at an arbitrary phase.
     - medium
     - The head request register holds the offered request in ``mem_clk`` flops, so the memory port's outputs leave ``mem_clk`` flops only. The section on clocks lists every crossing.
     - Signoff's crossings check on the stock result, which needs the crossings listed in the block's signoff configuration
     - fixed in the specification
   * - LS5
     - The rate claims held only for T\ :sub:`core`/3 < T\ :sub:`mem` < 5 T\ :sub:`core`/3. The crossing passes 4 entries per 3 T\ :sub:`core` + 3 T\ :sub:`mem`. At T\ :sub:`mem` = 2 T\ :sub:`core` that is 4 per 9 core cycles, below the drain's one store every two core cycles, and at T\ :sub:`mem` = T\ :sub:`core`/4 it is about 1.07 per core cycle, above one lookup a cycle. In silicon one edge more per synchronizer gives 4 T\ :sub:`core` + 4 T\ :sub:`mem`, exactly the drain's rate at equal periods.
     - medium
     - The rates are given as formulas of both periods, in RTL and in silicon, with the limit that binds in each range. The calibration record states which limit binds at the chosen periods.
     - The load-store unit's calibration record
     - fixed in the specification
   * - LS6
     - Neither the bench nor the models ever filled the data buffer, the fill-order queue or the response FIFO. With two lines and two slots, a load whose line has no slot always finds a free one. The random runs used two lines, so at most two of eight slots were in use and two reads owed, and the directed sequences had at most four lines live. The statement that the bench covers a load waiting for a slot was false.
     - medium
     - The random runs use LB_DEPTH + 2 lines and clock ratios down to T\ :sub:`mem` = T\ :sub:`core`/4. A directed sequence keeps every slot in use with ``ld_ready`` low. The messages model is also run with a single slot.
     - Directed sequence LS6, the random runs, ``model/lsu_messages.m`` with one slot
     - fixed in the specification
   * - LS7
     - Where the merge unit keeps the store's bytes was not stated. S0 commits in cycle c with a slot of its line in use, the drain reads S1 in the same cycle and holds it by the end of c + 1, and S0's merge writes at c + 2 or later. An RTL that takes the bytes from the drain register writes S1's bytes under S0's mask.
     - low
     - The merge unit takes the store's word, mask, slot and word index into registers of its own at the commit edge.
     - Directed sequence LS7, ``model/lsu_pipeline.m``
     - fixed in the specification
   * - LS8
     - The bound that ``iss_ready`` is low on the first four edges after a reset held only if the core side's synchronizer of the memory domain's reset state is held cleared by the core domain's own reset. Cleared by the raw input, a fast ``mem_clk`` releases it on edges 1 and 2, and a request is accepted at edge 3. The memory side is the same.
     - low
     - Each domain's synchronizer of the other's reset state is held cleared by its own domain's reset. The bounds are restated for the registered ``iss_ready`` (low on the first five edges, and a request accepted by edge max(6, 5 + floor(2 T\ :sub:`mem` / T\ :sub:`core`)) in RTL).
     - Directed sequence LS8, and the bench's check of the bounds after every reset
     - fixed in the specification
   * - LS9
     - The count of data-buffer SRAMs was argued as forced by the one-cycle fill, but the platform's ``fakeram7_64x256`` also writes a whole line in one cycle, which gives two SRAMs in the block.
     - low
     - Four ``fakeram7_128x64`` are a choice, made for their smaller area (1,444.6 um\ :sup:`2` against 1,556.1 um\ :sup:`2`), one macro type and room for deeper buffers, and five macros lie within the architecture's four to six.
     - Text
     - fixed in the specification
   * - LS10
     - The deadlock argument said that the merge unit is free within two data-buffer cycles, but a merge read ranks below fills and can wait behind several of them.
     - low
     - The bound is LB_DEPTH + 1 data-buffer cycles, because no load read of the data buffer starts while the merge read waits, so each other slot fills at most once before it.
     - ``model/lsu_pipeline.m`` (deadlock with every queue full)
     - fixed in the specification
   * - LS11
     - The stall of the issue write behind drain and forwarding reads had no numeric bound.
     - low
     - Each queued load makes one forwarding read at most and each queued store one drain read, so once the store queue has a free entry at most LQ_DEPTH + SQ_DEPTH - 1 cycles (31 with the defaults) pass before the write.
     - Directed sequence LS11
     - fixed in the specification
