# Reduced vector unit: held route

The detailed route of step 3 used to run over the whole block. TritonRoute then ripped up and routed again wherever it found a violation, neighbours and clock trunks included, so a null ECO with no cell changed still moved most endpoints, and the check after the reroute dropped whole batches on that noise (README known issues "rerun noise" and "routing time of edits"). From 9e93544 the route session makes every net outside the batch a special net whose wire is copied into special wires of the same shapes, routes only the batch, and then gives each held net its own wire and guides back (user guide, "The run", step 3). The whole-block route stays available as `route block`.

All figures come from stock run c1fa1a97 and the tool of aecfa46, on a machine of 15 cores shared with other block runs (load average 7 to 19).

## Null ECO

Both null ECOs rerouted the 10 nets of the structural plan (4 removals and the downsize of place1026, as in the user guide's first run), with `bin/chinook null_eco` on a copy of the committed setup with `threads 4`, once as it stands and once with `route block`, one after the other. The held route's record:

    wns_noise   func_SS  -  0.0012
    tns_noise   func_SS  -  0.2651
    endpoint_noise  func_SS  -  1.7154
    rerouted_nets   -  -  10
    route           -  -  held
    route_seconds   -  -  40.963

| figure | held route | block route |
|---|---|---|
| func_SS WNS / TNS noise | 0.0012 / 0.27 ps | 0.0481 / 58.93 ps |
| half_SS WNS / TNS noise | 0 / 0 ps | 0.2151 / 60.75 ps |
| func_TT and half_TT WNS noise | 0 ps | 0.1837 ps |
| func_FF and half_FF WNS noise | 0 ps | 0.1044 ps |
| TT and FF TNS noise | 0 | 0 |
| largest endpoint change (func_SS) | 1.7154 ps | 0.7805 ps |
| setup endpoints moved at func_SS (of 841) | 420 | 712 |
| checks moved by more than 0.01 ps at func_SS (of 2,097) | 209 | 998 |
| nets whose extracted capacitance changed (of 6,271) | 109 | 196 |
| held nets whose DEF entry changed | 0 | 15 |
| edits to routed database (`route_seconds`) | 41.0 s | 255.8 s |
| detailed router, elapsed / processor time | 34 s / 113 s | 206 s / 680 s |
| peak memory of the step | 1,962 MB | 3,161 MB |

With the held route the nets that move are the 10 rerouted nets and about 100 neighbours whose coupling to them changed. The whole-block route also moved the roots and trunks of both clocks (`clknet_0_core_clk`, `core_clk`, `delaynet_0_core_clk` to `_5_` and their like), and that shift reaches every endpoint, which is where its TNS noise came from. The held route's largest endpoint change is larger (1.72 ps at `product_low[4]`, which passes by 198 ps), so its record sets the reroute guard to 2 ps where the block route's sets 1 ps, both far below the committed 10 ps. Its cause was not traced. The router's first passes still sweep every routing tile, 12 to 15 s each here, so most of the held route's time is the sweep and not the batch.

## Held nets and the router's result

`held_route_reduced` replays the same 5 edits through the held route and compares DEFs of the stock database and the result. All 6,403 nets outside the 10 batch nets kept their `NETS` entry, the `SPECIALNETS` section was unchanged, every kept batch net was routed, the router's report held no violation, and signoff's `routing` check passed. The same comparison on the replay of the same batch with `route block` named 15 held nets, and on a copy of the held result with one coordinate moved by one unit it named that net alone.

The first held route on the session's own database crashed in `dbITerm::setAccessPoint` when the router wrote its access points back over those stored by the stock route. The route session now clears the stored access points first, and the router finds them again (416 unique instance patterns, under a second).

## End to end

In `make test` the end-to-end run (`e2e_reduced_run`, committed setup, `threads 6`) measured the held null ECO (cache miss, because the key now names the route) and kept its whole structural batch, which 26f81fb and 0abb462 had dropped on the rerun noise:

    chinook: the structural batch of 5 edits rips up 10 nets, the null ECO 10
    chinook: step structural took 42.645 s, peak 2347 MB
    chinook: run done in 131 s

Its record has `structural_batch_dropped` 0, and recovery then made 1,126 swaps in four rounds. `e2e_reduced` judged it with signoff and fresh OpenSTA sessions:

| bar | start | result | verdict |
|---|---|---|---|
| leakage at TT (signoff) | 29.34 uW | 23.05 uW (21.4% lower) | pass |
| leakage at TT (tool) | 32.48 uW | 24.31 uW (25.2% lower) | pass |
| func_SS WNS / TNS | -56.38 / -7050.12 ps | -55.41 / -7043.83 ps | pass |
| half_SS WNS / TNS | -55.37 / -6034.53 ps | -55.31 / -6034.13 ps | pass |
| TT and FF, both modes | 0 | 0 | pass |
| hold, slew and capacitance, six scenes | | none added | pass |
| cell area | 802.56 um2 | 802.25 um2 | pass |
| signoff placement, routing, frozen | | | pass |

The check test's run (`precheck_reduced_run`, structural guard and margins at 0) also kept its batch of 10 structural edits, with a held null ECO of 22 nets that moved func_SS by 0.0333 ps of WNS and 0.80 ps of TNS.

The end-to-end result was then streamed to GDS as `make decks-reduced` does (a DEF from the database and the stock flow's `do-gds`), and judged with

    signoff run signoff/vecunit_reduced.toml -D odb=... -D gds=... -D role=result -j 4 \
        --only placement,routing,drc,lvs,equiv --out build/signoff-held

    PASS  placement    4 of 4 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 19 s
    PASS  lvs          7 of 7 items passed, 30 s
    PASS  routing      4 of 4 items passed, 31 s
    PASS  drc          3 of 3 items passed, 216 s

The deck ran on 36 of the die's 49 windows. Taken from the M2 and M3 extents of the window files, every wire of the 6 routed nets lies inside a checked window.

`make test CORES=4 TEST_JOBS=4` on aecfa46 took 967 s (ctest 965 s) with the stock run cached and both null ECOs measured, at a load average of 7 to 12: 99 tests passed and `precheck_reduced_dropped` failed as listed in `tests/known_misses.tsv`. `held_route_reduced` took 78 s of it, and `e2e_reduced_run` 203 s against 367 s on e932275.

## Not run or not seen

- The release of a held net has not happened on this block. No DRT-1231 and no violation naming a held net occurred in any held route here, so that path and its three attempts are untested.
- Nothing was run at full size. The full block's 785-net null ECO and a structural run there with the held route are still to come.
- `make replay-reduced` (the routed replay) and the ctest `e2e_reduced_decks` were not run. The decks were run by hand as above.
- The result keeps access points only where the held route's router found them, for the pins of the routed nets. Nothing in the tool or signoff reads them, but a later whole-block route of such a database finds them again.
