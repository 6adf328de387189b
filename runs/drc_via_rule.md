# Whole-die DRC: the V5 via rule and the rule check of the held route

On 0dda0a6 the whole-die comparison (`scripts/drc_compare.py`, stage drc of `scripts/full_block.py`) failed both results with structural edits that it judged. The load-store result added 4 markers, all in V5.M6.AUX.2. The nine-lane result added 48, 44 of them in V5.M6.AUX.2 and 4 in V1.S.4. This record traces both kinds and gives the two changes that followed.

## V5.M6.AUX.2 flags every via that the router lays

The four load-store markers sit on the V5 cuts at both ends of two short M6 wires that the held route laid for `net8868` (behind the downsized `rebuffer8869`) and `_08234_` (behind the downsized `place5764`). Neither net used M6 in the start. The cuts are the kit's default via VIA56, which the technology LEF draws as M5 24 x 54 nm, V5 24 x 32 nm and M6 46 x 32 nm, on an M6 wire 32 nm wide.

The rule's text reads "V5 must exactly be the same width as M6 along the direction perpendicular to the M6 length". M6 is horizontal in the kit's LEF, so the cut's 32 nm side must equal the wire's 32 nm width, and VIA56 meets it. The flow's deck (`platforms/asap7/drc/asap7.lydrc` under the flow) codes the rule with `edges.with_angle(90)`, which keeps the vertical flush edges, as its lines for V4.M5.AUX.2 and V6.M7.AUX.2 do for the vertical M5 and M7. For the horizontal M4 the deck uses `with_angle(0)` (V3.M4.AUX.2). V7.M8.AUX.2 repeats the vertical form for the horizontal M8.

A scratch layout of four V5 cuts, checked with the deck's own line, confirmed the reading: a cut in a 32 nm M6 wire running through it, a cut at the end of such a wire and a lone VIA56 were all flagged, and only a cut inside a vertical M6 strip exactly 24 nm wide passed. That script was not committed. The committed tests `drc_compare_via_waived` and `drc_compare_via_as_worded` plant the first and a 48 nm wire into the reduced result.

So the start carries the marker on every V5 cut. The load-store start has 341 VIA56 cuts in its signal nets and 1,497 V5.M6.AUX.2 markers, the rest being cuts of the supply grid. On the reduced start the rule as worded finds 0 markers where the shipped line finds 595. Any result that adds a V5 cut adds a marker.

`scripts/drc_compare.py` now runs both lines (f3f9a8a). The rule as worded, with `with_angle(0)`, is compared and judged under the rule's own name. The shipped line is kept as `V5.M6.AUX.2 as shipped` (and `V7.M8.AUX.2 as shipped`), counted by rule and place, and reported as waived with its reason, never as added. The script refuses a deck in which either shipped line does not appear exactly once.

## V1.S.4 and the rule check

V1.S.4 limits the corner spacing of two V1 cuts of which one has a 5 nm M2 end cap. The router does not model it, and the nine-lane start breaks it 3,628 times. The nine-lane result added 4 and lost 1, so a reroute adds and removes such markers by chance. No setting of the router keeps them out.

The tool therefore judges its own route (01446b5). A setup may name a `rule_check` command, and the project's setups name `scripts/drc_compare.py --screen`. After each held route of step 3 and before extraction, the screen streams the routed database and the start alike, takes the XOR of every drawn layer, grows each difference by 1 um, and runs the deck on those boxes only, on both sides. Markers that the route adds drop the edits that own the nets and cells at them, and step 3 runs again with the rest (user guide, "The run", step 3).

| screen of a held route | boxes | XOR | deck | verdict |
|---|---|---|---|---|
| reduced block, 5 edits (stock run e3eacd9b, f3f9a8a's script) | 4 | 0.9 s | 130.5 s of deck time, 69 s in all with 4 jobs | no marker added |
| nine-lane block, the 169 edits of 0dda0a6's route (f3f9a8a's script, 12 jobs) | 116 | 63.1 s at a load average of 35 | stopped by hand after 70 of the start's 116 windows in 4 minutes | not judged |
| the same route (995c818's faster XOR, 5 jobs, load average 15 to 20) | 116 | 16.2 s | 5,683 s of deck time, 1,327 s in all | 8 markers added (4 M4.S.5, 4 V1.S.4), 78 waived, 32 gone |
| nine-lane block, the first held route of stage all of 20b79ad (12 jobs, inside the tool) | 116 | 11.6 s | 5,211 s of deck time, 643 s in all | 8 markers added (4 M4.S.5, 4 V1.S.4), 78 waived, 32 gone; 7 downsizes dropped |
| load-store block, the 24 edits of a stopped run's route (stage all of 825b252, 6 jobs) | 31 | 8.4 s | 1,231 s of deck time, 260 s in all | no marker added, 4 waived, 2 gone |

On the nine-lane route the boxes cover about 7,500 um2 with their margins, a third of the die, against 7,000 um2 with pieces of 5 um, so the 10 um pieces stay. The deck takes about 0.4 s of one core for each square micron, and the screen of the nine-lane batch took 643 s with twelve jobs inside the tool, counted in its structural step. So the same route that the whole-die comparison failed with 4 V1.S.4 markers also fails the screen, and the tool would drop the edits behind its 8 markers.

## Stub checks of the hook

On the reduced block (01446b5's tool) a stand-in check that reported one V1.S.4 marker on the M3 wire of the merged net `_0518_` on its first call made the run drop the removal of `place944` (rule `route_blocked`, check `drc`), route the other four edits once more and exit 0 at 24.02 uW by the tool's figure, against 24.00 uW with all five. A stand-in that exited 2 stopped the run with exit 1 at its first structural step. The committed tests of `make rule-check-reduced` hold these cases.
