chinook user guide
==================

chinook lowers the standard-cell leakage of a block that the stock flow has already routed and extracted, and gives up no timing in any mode at any corner to do it. It moves cells to a less leaky threshold flavor, downsizes drivers that repair left oversized, and removes buffers and hold cells that the routed wires no longer need. The tool chooses each edit itself. It applies the edits with OpenROAD's legalizer and router, extracts the block again, and times the result in fresh processes before it hands you anything.

The tool has two parts. The Tcl package ``chinook`` runs inside ``openroad``. It loads the routed database with the Liberty of each flavor at each corner, the SDC of each mode and the parasitics, exports what the engine needs as text, and applies the edits that come back. The C++ engine ``chinook-engine`` reads the export and the Liberty files, chooses the edits and writes them as an ordered change list. You normally drive both through the launcher ``bin/chinook``.

The file formats named in this guide (setup, export, change list, pinning report, run record, violations table) are given in the chapter "Data formats". If you have not run the tool before, start with "A first run", which takes the reduced vector unit from the stock flow to a judged result.

A first run
-----------

This chapter takes the reduced vector unit from the stock flow's routed result to a judged result. The reduced block has one lane of the vector unit, 5,978 cells and two SRAMs, so a run with flavor swaps alone takes about two minutes. Every figure below comes from stock run c1fa1a97 and the tool of commit cc17a47, run by hand from a fresh clone with an empty home folder and ``threads 4``, beside other jobs on a 15-core machine (load average 9 to 14), unless another commit is named.

You need OpenROAD, OpenSTA, Yosys, KLayout and OpenROAD-flow-scripts with its asap7 platform, with ``FLOW_HOME`` set to the flow folder. The judgement of a release also needs signoff. Run every command below from the root of your checkout.

Build and route
~~~~~~~~~~~~~~~

Build the engine first::

    make engine CORES=4

It took 19 s in an empty build folder. ``make engine`` without ``CORES`` builds with every core of the machine. The launcher looks for the engine at ``build/cmake/engine/chinook-engine``, and the environment variable ``CHINOOK_ENGINE`` can name another binary.

The tool starts from a block that the stock flow has routed. For the reduced vector unit the project's own flow makes it::

    make stock-reduced CORES=4

This runs ``flow/stock.sh vecunit_reduced`` and leaves the routed database at ``build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb``. The run is kept in a folder named by a hash of its inputs, under ``build/stock/`` or ``$STOCK_CACHE``, and is not redone while no input changes. Set ``STOCK_CACHE`` to a shared folder if other checkouts on the machine have already routed the block. Here stock run c1fa1a97 was found in that cache, and ``make stock-reduced`` printed ``stock: vecunit_reduced key c1fa1a977600b042 in build/stock-vecunit_reduced``, then ``stock: synth already done`` and the same for the other seven stages, and returned in under a second. The stages of that cached run had taken 839 s by their stamps, 529 s of it in the route. This database is the start of every run below. The tool reads it and never writes it.

Write a setup
~~~~~~~~~~~~~

The setup of the reduced block is committed as ``tests/cases/vecunit_reduced/setup.tcl``, and it includes the corners, Liberty, extraction and routing of the kit from ``tests/cases/asap7.tcl``. Copy it to the root of your checkout, so that the root is the setup's own folder::

    sed -e '/^root /d' -e 's|^include \.\./asap7\.tcl|include tests/cases/asap7.tcl|' \
        -e 's/^threads 6/threads 4/' tests/cases/vecunit_reduced/setup.tcl > reduced.tcl

The committed file names its root as ``../../..``, and an included file may not set a root, so you cannot include it from a setup of your own. Keep your copy at the root, or give it a ``root`` line, because its paths count from its own folder. ``threads`` sets the router's threads and the engine's. The six scene sessions run side by side whatever it is. The copy keeps the committed swap guard of 4 ps and reroute guard of 10 ps, and it names no ``route``, so edits take the held route. "Setup" describes every command. The setups that this chapter writes at the root are not ignored by git, so delete them when you are done.

Check the inputs before anything else::

    bin/chinook check reduced.tcl

It runs every input check of "Errors" in six scene sessions without parasitics, prints ``chinook: inputs passed every check in 6 scenes`` and ``chinook: check done in 13 s``, and exits 0. It writes nothing. A check that fails prints one line that names the file and the item and exits 2.

Run flavor swaps
~~~~~~~~~~~~~~~~

A run whose edits are flavor swaps alone routes nothing, so it needs no measure of the rerun noise. Make it your first run::

    (cat reduced.tcl; echo "edits swap") > reduced_swap.tcl
    bin/chinook run reduced_swap.tcl -out build/first/swap

The run prints each step as it starts and ends, with its time and peak memory, and each recovery round with its swaps, its undone swaps and the leakage it saved::

    chinook: step inputs
    chinook: extracting 6_final.odb
    chinook: inputs passed every check in 6 scenes
    chinook: step inputs took 17.422 s, peak 466 MB
    ...
    chinook: start func_SS: wns -56.3848 tns -7050.1217 hold_wns 14.7626 hold_tns 0 hold_violations 0 slew_violations 47 cap_violations 0
    ...
    chinook: round 1: 846 swaps, 0 undone, 7119545.5097 pW saved (7119545.5097 pW in all rounds), 0 bars failed
    ...
    chinook: round 4: 17 swaps, 0 undone, 72215.9016 pW saved (8466972.4159 pW in all rounds), 0 bars failed
    chinook: step round4 took 16.638 s, peak 591 MB
    chinook: round 4 saved less than 2% of the leakage that recovery has saved, so recovery stops
    ...
    chinook: step judgement took 16.026 s, peak 483 MB
    chinook: leakage 32481709.3751 pW at start, 24014736.9592 pW now
    chinook: run done in 125 s

It exited 0 after 125 s, four rounds and a judgement of the written block in fresh sessions. Round 4 saved 0.85% of what the rounds had saved, below the 2% rule, and the tool's saving of 26.1% was above the 20% bar plus the leakage margin (4 points on cc17a47, 5 in the setup from the release, which stops it at the same round), so recovery stopped there. Exit 0 means that the tool's own judgement passed every bar in all six scenes. The record ``build/first/swap/record.tsv`` gives the start and the result:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Start
     - Result
     - Verdict
   * - func_SS setup WNS (ps)
     - -56.38
     - -55.74
     - pass
   * - func_SS setup TNS (ps)
     - -7,050.12
     - -7,042.33
     - pass
   * - half_SS setup WNS (ps)
     - -55.37
     - -55.31
     - pass
   * - half_SS setup TNS (ps)
     - -6,034.53
     - -6,033.98
     - pass
   * - slew violations at func_SS and half_SS
     - 47 each
     - 0
     - pass
   * - hold and capacitance violations, every scene
     - 0
     - 0
     - pass
   * - leakage at TT (uW)
     - 32.48
     - 24.01 (26.1% less)
     - pass
   * - cells in SLVT, LVT, RVT
     - 1,737, 431, 3,810
     - 1,159, 535, 4,284
     - -
   * - cell area (um2)
     - 802.56
     - 802.56
     - pass

The TT and FF scenes of both modes pass setup at the start and in the result. The change list ``changes.tsv`` holds 1,172 swaps: 745 in the four rounds and 427 in their trades (step ``roundN.trade``). The round lines of the log count both. No swap was undone. The leakage is the tool's own sum of Liberty leakage, which leaves out the switching state that signoff's power table uses, so signoff reads a different saving on the same block (known issue "leakage measure" in the README). "Judge a release" below gives signoff's figure for the run with every edit.

``violations.tsv`` lists every check that misses at either end. Here it holds 98 records: the 47 slew limit pins of each SS scene that miss at the start and pass in the result, and the setup WNS and TNS of func_SS and half_SS, which fail at both ends. Each has the verdict ``-``. A record with the verdict ``fail`` is a violation that the run added, or a setup figure of a scene beyond its limit, and the run then exits 1.

Judge the result again
~~~~~~~~~~~~~~~~~~~~~~

``judge`` times the start and a written block in fresh sessions from their files alone and compares them by the bars, as the last step of a run does. Name the run's output folder, and it judges the block in ``block/`` (or in ``rejected/``, where the run failed a bar)::

    bin/chinook judge reduced_swap.tcl -block build/first/swap -out build/first/swap_judged

It extracts the start again where the setup names no SPEF, takes the setup bar's allowance from the setup's noise file (it prints ``chinook: the setup names no noise file, so the setup bar allows no rerun noise`` here), prints each verdict (``chinook: wns func_SS: start -56.3848, result -55.7403, limit -56.3848, pass`` and a line for each other bar), and writes ``record.tsv`` and ``violations.tsv`` under ``-out``. The figures of this section come from 740b076 and stock run e3eacd9b, whose ``6_final.odb`` is byte for byte that of c1fa1a97. On that commit the swap-only run above gave the same figures as on cc17a47 and took 91 s. ``judge`` took 20 s on its result and exited 0. Its violations table equals the run's, and so does every row of its record but the steps. The record of ``judge`` has the times of its own two steps (``start`` and ``judgement``), and it carries the run's eight ``structural_`` rows, which are all 0 in a run of swaps alone. Where ``-block`` names the block folder itself (``build/first/swap/block``), the record has no structural rows.

To see a bar fail, judge a copy of the result with ``_8097_`` (an OR5x1 on the worst path of func_SS, left in SLVT by the run) moved to RVT. A swap keeps every net, so the copy can keep the result's SPEF files::

    mkdir build/first/swap_r8097
    cp build/first/swap/block/*.spef build/first/swap_r8097/
    cat > build/first/r8097.tcl <<'END'
    read_db build/first/swap/block/vecunit_reduced.odb
    [[ord::get_db_block] findInst _8097_] swapMaster [[ord::get_db] findMaster OR5x1_ASAP7_75t_R]
    write_db build/first/swap_r8097/vecunit_reduced.odb
    END
    openroad -no_init -exit build/first/r8097.tcl
    bin/chinook judge reduced_swap.tcl -block build/first/swap_r8097 -out build/first/swap_r8097_judged

It took 21 s and exited 1 with::

    chinook: bar failed: setup WNS in func_SS: -85.5049 ps against start -56.3848 ps and noise 0 ps
    chinook: bar failed: setup TNS in func_SS: -7072.0919 ps against start -7050.1217 ps and noise 0 ps

and the two records of func_SS in its violations table have the verdict ``fail``. You can judge a block in ``rejected/`` in the same way.

Run every edit
~~~~~~~~~~~~~~

Removals and downsizes are rerouted, and the router can move wires that no edit touched, so a run with them needs the rerun noise of the block (see "The run" and "Guards, margins and budgets", "Reroute guard and rerun noise"). You measure it once a block with a null ECO on the nets that the structural plan would rip up. Export the start, plan the structural edits, list the nets on every pin of each planned removal and downsize, and reroute those nets with no cell changed::

    bin/chinook export reduced.tcl -out build/first/start
    build/cmake/engine/chinook-engine plan --export build/first/start --out build/first/plan.tsv \
        --structural-only --threads 4
    awk -F'\t' 'FNR == NR { if ($2 == "remove" || $2 == "resize") edited[$3] = 1; next }
        FNR > 2 && $2 != "-" { instance = $1; sub(/\/[^\/]*$/, "", instance); if (instance in edited) print $2 }' \
        build/first/plan.tsv build/first/start/pins.tsv | sort -u > build/first/nets.txt
    bin/chinook null_eco reduced.tcl -nets build/first/nets.txt -out build/first/null_eco

The export took 21 s and the plan 2 s. The plan's first line gives a swap guard and a structural guard of 14 ps, because with ``--structural-only`` the setup's swap guard of 4 ps is raised by the reroute guard of 10 ps. It gives 14 ps on hold targets as well (``14 ps on hold``), because the setup has no ``structural_hold`` or ``reroute_hold`` guard, so they take the structural and reroute guards. The plan held 4 removals (one of them the hold buffer ``hold1735``) and one downsize on 10 nets::

    plan: 4 removals (1750.9 pW), 1 downsizes (670.8 pW) and 406 swaps (2863650.5 pW) in the joint plan, 5 lines written

The block tests keep the null ECO's record under ``$NOISE_CACHE`` and take it from there while nothing that the null ECO reads changes (chinook tests, section "Block tests"). ``null_eco`` itself keeps no cache and measures every time it is called. Then name the record in the setup and run::

    (cat reduced.tcl; echo "noise build/first/null_eco/noise.tsv") > reduced_all.tcl
    bin/chinook run reduced_all.tcl -out build/first/all

The null ECO rerouted the 10 nets with the held route in 80 s, 62 s of it in the reroute step and 44 s of that in the router (``route_seconds`` in its record). It moved func_SS WNS by 0.0012 ps and TNS by 2.17 ps, both upward, and nothing in the other five scenes. Its largest endpoint change was 1.73 ps, at func_SS, below the setup's reroute guard of 10 ps. Its largest change of a hold or removal check was 1.31 ps, also at func_SS (the record's ``endpoint_noise_hold`` rows), below the reroute hold guard, which is the same 10 ps here. The run took 218 s and exited 0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What happened
   * - inputs, start, plan
     - 26 s. The plan held the same 5 edits on 10 nets, and the log says ``the structural batch of 5 edits rips up 10 nets, the null ECO 10``.
   * - check before the route
     - 19 s. No item missed and no edit was dropped.
   * - structural
     - 70 s: edits, legalization, the held route of the batch (39 s in the detailed router by its log ``work/route_structural.log``), extraction and the six sessions loaded again.
   * - mend
     - 2.3 s. The state passed every bar, and the mend made no swap.
   * - recovery
     - 78 s for four rounds, which made 1,172 swaps, 744 in the rounds and 428 in their trades. Round 4 saved 0.80% of what the rounds had saved, and the tool's saving of 26.1% was above the bar and the leakage margin, so recovery stopped.
   * - outputs, judgement
     - 5.8 s and 12.9 s. Every bar of the tool's own judgement passed.

The change list holds the 5 structural edits, one ``route`` line and the 1,172 swaps. The record counts one structural attempt and no dropped edit (``structural_attempts`` 1, ``structural_batch_dropped`` 0). Its setup limits of func_SS are the start less the noise (WNS -56.3860 ps, TNS -7,052.2961 ps), so they are lower than those of the swap-only run. The tool's leakage fell from 32.48 to 24.00 uW (26.1%), with 1,156, 542 and 4,276 cells in SLVT, LVT and RVT, and the cell area from 802.56 to 802.25 um2. The 5 structural edits save little (2.4 nW planned), so the saving comes almost entirely from the swaps. The block test ``e2e_reduced_run`` runs the same commands with the committed setup (``threads 6``). It was not run on cc17a47 for this chapter.

Because the change list has a ``route`` line, a replay (section "Replay") applies the edits up to it to the start database, routes and extracts them as the run did, and then applies the swaps::

    bin/chinook replay reduced_all.tcl -changes build/first/all/changes.tsv -out build/first/replay -compare build/first/all

It replayed the 6 edits with routing and the 1,172 swaps in 50 s, printed ``netlist and placement equal those of`` the run's database and exited 0. With ``-stop route`` the replay stops before the detailed route, and ``-compare`` then names the run's placed database::

    bin/chinook replay reduced_all.tcl -changes build/first/all/changes.tsv -out build/first/replay_stop -stop route \
        -compare build/first/all/work/structural/vecunit_reduced.placed.odb

This replay took 3 s and exited 0 with the same message.

Judge a release
~~~~~~~~~~~~~~~

The run's own judgement and plain ``judge`` use the tool's sessions. A release is judged by signoff and OpenSTA in fresh processes, by the rules of "Bars", and ``judge -signoff`` makes that judgement. Give it the block's signoff configuration and, for signoff's DRC, LVS and equivalence check, the stock flow's configuration, with which it streams the GDS::

    bin/chinook judge reduced_all.tcl -block build/first/all -out build/first/release \
        -signoff signoff/vecunit_reduced.toml -decks flow/vecunit_reduced/config.mk

signoff runs on the start and then on the result, the result with its frozen comparison against the start and with ``-D role=result``, which names its run ``vecunit_reduced-result`` so that a pending row can name the start alone. OpenSTA then times each side in every scene on signoff's SPEF, and the last step streams the GDS and runs signoff's ``drc``, ``lvs`` and ``equiv`` on it. The figures of this section come from 740b076 and stock run e3eacd9b. On that commit the null ECO and the run with every edit of "Run every edit" took 57 s and 146 s and gave the same 5 structural edits and the same leakage by the tool's figure (24.00 uW) as on cc17a47. The judgement took 447 s and exited 0. Its four steps took 73 s, 90 s, 36 s and 247 s, 240 s of the last in signoff's DRC, at a load average of 11 to 30 beside other jobs on the 15-core machine. Each step is printed as a run prints it, and then one line for each row of the record::

    chinook: wns func_SS: start -56.3848, result -55.7396, limit -56.386, pass
    chinook: tns func_SS: start -7050.1226, result -7041.0229, limit -7052.297, pass
    chinook: signoff_wns func_SS: start -56.385, result -55.74, limit -56.3862, pass
    chinook: setup_slack func_SS: start -56.3848, result -55.7396
    chinook: hold_slack func_SS: start 14.7626, result 17.2912
    chinook: hold_violations func_SS: start 0, result 0, limit 0, pass
    ...
    chinook: leakage TT: start 29339334.4347, result 22915538.0537, limit 23471467.5477, pass
    ...
    chinook: signoff_equiv -: start -, result pass, limit pass, pass
    chinook: structural_attempts -: start -, result 1
    ...
    chinook: judge done in 447 s

Every bar of a release was met. The record ``build/first/release/record.tsv`` gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bar
     - Start
     - Result
     - Verdict
   * - standard-cell leakage at TT by signoff (uW)
     - 29.34
     - 22.92 (21.9% less)
     - pass
   * - of it in SLVT, LVT and RVT cells (uW)
     - 28.33, 0.43, 0.58
     - 21.63, 0.66, 0.63
     - -
   * - func_SS setup WNS by signoff (ps)
     - -56.385
     - -55.740
     - pass
   * - half_SS setup WNS by signoff (ps)
     - -55.374
     - -55.313
     - pass
   * - func_SS setup WNS and TNS by OpenSTA (ps)
     - -56.38, -7,050.12
     - -55.74, -7,041.02
     - pass
   * - half_SS setup WNS and TNS by OpenSTA (ps)
     - -55.37, -6,034.53
     - -55.31, -6,033.98
     - pass
   * - hold, slew and capacitance pins added by OpenSTA, every scene
     - -
     - none (the 47 slew pins of each SS scene cleared)
     - pass
   * - cell area by signoff (um2)
     - 802.56
     - 802.25
     - pass
   * - signoff placement, routing, frozen, drc, lvs and equiv
     - -
     - pass
     - pass

The limits of func_SS are the start less the noise file's ``wns_noise`` and ``tns_noise`` (0.0012 ps and 2.17 ps). The TT and FF scenes pass setup at both ends, so their WNS and TNS read 0 at both ends. Their worst slacks show what the run took: setup slack went from 25.76 to 25.82 ps at TT and from 65.16 to 65.20 ps at FF, and hold slack from 11.98 to 13.77 ps at TT and from 4.88 to 4.97 ps at FF, alike in both modes. signoff's setup WNS equals the tool's own to 0.0004 ps in every scene, and OpenSTA's WNS and TNS equal it to 0.002 ps. signoff's leakage saving is smaller than the tool's 26.1% (known issue "leakage measure"), but it meets the 20% bar with 1.9 points to spare. Because ``-block`` names the run's output folder, the record ends with the run's structural rows: one attempt, no dropped edit, one hold buffer (``hold1735``) and three other buffers removed and one driver downsized. ``violations.tsv`` holds the same 98 records by scene, pin and check as the run's own, each with the verdict ``-``, with the slacks that OpenSTA gives on signoff's SPEF.

signoff's own summary line of the result, in ``build/first/release/signoff_result.log``, reads ``SIGNOFF FAIL vecunit_reduced-result`` with ``slack`` and ``electrical`` failed, where the start reads ``SIGNOFF PARTIAL vecunit_reduced-start`` with both open. The result cleared two misses of the stock start that stand as pending rows in the configuration, the 47 slew pins of each SS scene and the reset recovery path into the sequencer at func_SS (5.8 ps at the start), and signoff fails a pending row with nothing under it::

    fail pending/slew/*/SS: nothing fails under the pending row vecunit_reduced:electrical:slew/*/SS: remove the row
    fail pending/recovery/func/SS: nothing fails under the pending row vecunit_reduced:slack:recovery/func/SS: remove the row

The designed setup miss at SS stays open in both runs. None of this is a bar of a release (known issue "stock start faults" in the README), and the judgement reads only the checks that "Bars" names.

The start depends on no result, so a judgement of another result can take it from this one with ``-start`` and leaves out the start's signoff run. ``start.tsv`` in ``build/first/release`` records the start's database content and the configuration, and both must match::

    bin/chinook judge reduced_swap.tcl -block build/first/swap -out build/first/swap_release \
        -signoff signoff/vecunit_reduced.toml -start build/first/release

This judged the swap-only result in 127 s and exited 0, with 22.94 uW of leakage by signoff (21.8% less) and the cell area unchanged. The same command on ``build/first/swap_r8097`` took 91 s and exited 1 with::

    chinook: bar failed: setup WNS by OpenSTA in func_SS: -85.5049 ps against start -56.3848 ps and noise 0 ps
    chinook: bar failed: setup TNS by OpenSTA in func_SS: -7072.0923 ps against start -7050.1226 ps and noise 0 ps
    chinook: bar failed: setup WNS by signoff in func_SS: -85.505 ps against start -56.385 ps and noise 0 ps

The block tests keep an independent judgement of their own in Python (``e2e_reduced``, chinook tests, section "Block tests"), which judges the end-to-end run's result by the same rules with signoff and OpenSTA.

Once a block of your own runs, measure the engine's error on it and set the guards and margins from that error, as "Guards, margins and budgets" derives them. The reduced block's swap guard of 4 ps was set in that way.

Compare DRC over the whole die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff's ``drc`` runs the flow's KLayout deck on 36 of the reduced die's 49 windows of 10 um and on 40 of the full die's 196, drawn towards dense wiring, and it does not judge the markers of the rules that stock blocks break too. An edit outside those windows, or a new marker in one of those rules, is therefore not seen there. ``scripts/drc_compare.py`` closes both gaps by checking the result against its start::

    export DRC_CACHE=/path/outside/the/checkout
    scripts/drc_compare.py --design vecunit_reduced \
        --start build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb \
        --result build/first/all/block/vecunit_reduced.odb --out build/first/drc_compare --jobs 2

Both databases are prepared by the same commands. Each is written as DEF in a fresh ``openroad`` session and streamed by the stock flow's ``do-gds`` target with ``flow/DESIGN/config.mk``, as ``judge -decks`` streams a result. The two GDS must hold the same pin shapes, because the ports are frozen and a difference could only come from the streaming. The die is then cut into windows of 10 um, as signoff cuts it, and every window of both sides is checked, not a sample. A window takes every shape that comes within 0.6 um of it whole, so that no cut edge reads as a fault, counts pin shapes as metal, and adds the tap cell nearest to it for the latch-up rule. The flow's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, with its tiling and its eight threads taken out) runs on each window, ``--jobs`` windows at a time. A marker belongs to every window that it touches. The markers of the two sides are matched by rule and exact geometry, in every rule of the deck, including the rules that signoff leaves unjudged.

Two rules of the flow's deck are corrected in the copy that runs. V5.M6.AUX.2 and V7.M8.AUX.2 require a V5 (V7) cut to be exactly as wide as the M6 (M8) wire, measured across the wire. The kit's technology LEF makes M6 and M8 horizontal, so the flush edges of a correct cut are its horizontal ones. The deck keeps only the vertical ones (``with_angle(90)``), which is right for V4.M5.AUX.2 and V6.M7.AUX.2 on the vertical M5 and M7 but not here. The shipped check therefore passes a V5 cut only inside a vertical M6 strip exactly 24 nm wide. It flags every VIA56 (cut 24 by 32 nm) that the router lays on a 32 nm M6 wire, 1,497 times on the load-store start, and a result gets one more marker for each V5 cut that it adds. The copy checks both rules on the horizontal edges (``with_angle(0)``) under their own names. It also keeps each shipped line under the name ``V5.M6.AUX.2 as shipped`` (``V7.M8.AUX.2 as shipped``), whose markers are counted and compared like any other rule's, but whose added markers are waived and never fail the comparison. Both shipped lines must be found in the flow's deck exactly once, so a deck that has changed is never corrected silently.

The GDS of a database is kept in ``DRC_CACHE`` (or ``--cache``, by default ``build/drc_cache``) under the sha256 of, in this order, the database, the write and stream commands, the block's flow settings, the platform's GDS, LEF and KLayout files, the stock flow's stream scripts and the versions of ``openroad`` and ``klayout``. Each window's deck report is kept under the sha256 of the deck copy and of the window's shapes, sorted. A rerun on the same databases therefore runs no deck, and neither does a window whose shapes another comparison has already checked. Expect most windows of a result with swaps to change, because a swap changes the threshold layer of its cell. The output folder is written as ``OUT.partial`` and renamed when the comparison is complete:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``markers.tsv``
     - Every marker that the result adds (``added``), adds in a waived rule (``waived``) or loses (``gone``): rule, box in um, window, the layers on which start and result differ within 0.5 um of the marker, named as the deck names them (``M3``, ``SLVT``), and up to six logic cells at it (fill, tap and decap cells left out).
   * - ``windows.tsv``
     - Each window (each box with ``--screen``): its box, whether its shapes changed, the markers of both sides, and the deck's time on it in seconds (``kept`` for a report taken from the cache).
   * - ``summary.json``
     - The mode (``whole die`` or ``screen``), the markers of both sides, added, waived and gone, in total and by rule (the added count under ``markers`` takes only the markers that fail), each waived rule with its reason and added markers (``waived``), the pin-shape count, the two GDS files, the tool versions, the deck's time and the time taken. With ``--screen`` it also holds the screen's figures (``screen``): polygons and layers that differ, boxes and the XOR's time.

The command prints every added, waived and gone marker and the reason of each waived rule. It exits 0 when the result adds no marker outside the waived rules and 1 when it adds any, with ``FAIL: the result adds N markers``. It exits 2, prints ``CANNOT RUN`` and writes no tables when the comparison cannot be made: a database, tool or the deck is missing, a shipped V5.M6.AUX.2 or V7.M8.AUX.2 line is not found exactly once in the deck, a GDS is not streamed, the two GDS differ in pin shapes or outline, the deck stops or runs past ``--window-minutes`` (30 by default) on a window, a report is missing, unreadable or of another cell, or two windows declare different rules.

To trace an added marker, read its layers column first. A marker whose own layer is listed lies at a shape that the result changed, so look for the edit of the cells named beside it in the change list. A marker with ``-`` lies where both sides have the same shapes within 0.5 um, so look at the window's other changes and at the streaming before you charge it to an edit. A gone marker is listed for the same reading and never fails the comparison.

The platform's SRAM macros have no layout (their GDS cells are empty stubs), so their pins are not drawn on either side. A wire that ends on an SRAM pin is then checked without the pin's metal, and a fault against that metal is not seen. signoff's ``drc`` draws the pins of such black boxes and leaves out the markers that lie within a pin on its own layer, and ``lvs`` traces every net to its SRAM pin.

The figures of this section come from 0d6599e and stock run e3eacd9b, from ``make drc-compare-reduced CORES=2`` with an empty ``DRC_CACHE`` on the result that ``e2e_reduced_run`` left (five structural edits and 1,172 swaps), at a load average of 10 to 18 on the 15-core machine. The stock start holds 10,576 markers in 13 rules, every one of them a rule that signoff leaves unjudged (4,502 in ``V4.M5.AUX.2`` and 1,863 in ``V2.M3.AUX.2``, in the via arrays of the supply grid). The deck ran on the start's 49 windows and on the 36 windows of the result whose shapes changed, 1,569 s of deck time in all, and the comparison took 833 s with two jobs and exited 0 with no marker added and none gone. As a check of the windows, the same deck was run once on the start's whole die, cut as a single window by the script's own functions from a scratch script that is not committed. It took 1,141 s on one thread and gave the same 10,576 markers, equal in rule and geometry to those of the 49 windows. A copy of the result with a VSS stripe 12 nm wide and 0.4 um long drawn on M3 in the middle of the core took 57 s, because only the stripe's window held new shapes, and exited 1 with::

    drc_compare:   M3.W.1: start 0, result 2, added 2, gone 0
    drc_compare:   added  M3.W.1  31.6170  31.5840  31.8600  31.5960  24  M3  _4925_ (NAND2x1_ASAP7_75t_R),...
    drc_compare:   added  M3.W.1  31.8780  31.5840  32.0170  31.5960  24  M3  _4925_ (NAND2x1_ASAP7_75t_R),...
    drc_compare: FAIL: the result adds 2 markers

The stripe reads as two markers because an M3 wire 18 nm wide crosses it, and M3 in the layers column ties both to the changed shape. The lines above are those of 7c512f5, which names the layers as the deck does, and which gave the same markers in 27 s with every window already checked. ``make drc-compare-reduced`` runs these two comparisons and four that cannot run (chinook tests, section "Block tests") on the result that ``make test`` left. On a full-size block ``scripts/full_block.py`` runs the comparison of the result with every edit against the stock start as stage ``drc``.

On the load-store unit (stock run 3c3d59c1) the comparison of 0dda0a6's result with every edit ran with f3f9a8a's corrected deck and four jobs on the die's 100 windows, 82 of them changed. It took 1,682 s (6,228 s of deck time) and exited 0. The start holds 25,635 markers, of which 1,497 are ``V5.M6.AUX.2 as shipped``, and the corrected V5.M6.AUX.2 gives none on either side. The four markers that the shipped check adds are waived, and two M4.S.5 markers are gone::

    drc_compare:   V5.M6.AUX.2 as shipped: start 1497, result 1501, added 0, waived 4, gone 0
    drc_compare:   waived  V5.M6.AUX.2 as shipped  29.0880  61.2480  29.1120  61.2800  63  M2,V1,V2,M3,...
    drc_compare:   waived  V5.M6.AUX.2 as shipped  31.2000  61.2480  31.2240  61.2800  63  GCUT,ACTIVE,...
    drc_compare:   waived  V5.M6.AUX.2 as shipped  35.0880  65.0240  35.1120  65.0560  63  M2,V2,M3,...
    drc_compare:   waived  V5.M6.AUX.2 as shipped  38.4960  65.0240  38.5200  65.0560  64  M4,V4,M5,V5,M6  ...
    drc_compare: PASS: the result adds no marker that fails (4 waived)

Screen mode
^^^^^^^^^^^

With ``--screen`` the deck runs only where the two GDS differ, which is quick enough to judge a held route inside a run. Every drawn layer, and every pin layer that counts as metal, is compared flat over the whole die by an XOR. The box of each polygon of the XOR is grown by 1.0 um, boxes that overlap are merged until none do, and a box larger than 10 um in either direction is split evenly into pieces of at most 10 um. Each piece is shrunk to the grown boxes that it holds, because a merged box around a long rerouted net is mostly empty and the deck's time grows with the area. The boxes, clipped to the die, are the windows of both sides, cut with the same 0.6 um margin and nearest tap as the windows of the whole die, and their markers are matched in the same way. When no shape differs, no deck runs, the command exits 0, and ``summary.json`` reports 0 windows. Streaming, the pin-shape check, the caches, the waived rules and the exit codes do not change with the mode. The whole-die comparison stays the default and is the release judgement::

    scripts/drc_compare.py --design lsu --start build/stock-lsu/results/asap7/lsu/base/6_final.odb \
        --result build/full/lsu/all/recover/output/work/structural/lsu.odb --out build/full/lsu/screen \
        --jobs 5 --screen

A flat XOR of the load-store die takes about a minute on one core. The script therefore computes it only where the sides can differ: at the top cell's instances that one side holds alone (found by KLayout's ``LayoutDiff``), at every instance of a cell that the two GDS hold with different content, and at the top-level wires and vias that differ. Elsewhere both sides hold the same shapes by construction. On the load-store structural route both ways give the same 2,301 polygons on the same 18 layers, and on the result with every edit the same 6,116.

The deck's time dominates the screen, at about 0.4 s for each square micron of window with its margin. The figures below come from 995c818 on the 15-core machine with five jobs, at a load average of 15 to 20 from other work. The planted copy is the load-store structural route with a VSS stripe 12 nm wide and 0.4 um long on M3 and a VIA56 inside an M6 rectangle 48 nm tall, drawn where no M5 or M6 lies within 0.4 um. Its windows near the edits had been checked by the run before it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 14 12 20

   * - Result against the stock start
     - Boxes
     - XOR
     - Deck time
     - Wall time
     - Verdict
   * - Load-store structural route (24 edits, no swaps)
     - 31
     - 3.5 s
     - 1,232 s
     - 288 s
     - exit 0, 4 waived, 2 gone
   * - The same with planted faults
     - 30
     - 4.1 s
     - 678 s
     - 206 s
     - exit 1, 6 added
   * - Nine-lane first held route (about 290 rerouted nets)
     - 116
     - 16.2 s
     - 5,683 s
     - 1,327 s
     - exit 1, 8 added, 78 waived, 32 gone

The planted copy failed with the stripe's five M3.W.1 markers and one V5.M6.AUX.2 marker at the via, whose shipped form is waived::

    drc_compare:   added  V5.M6.AUX.2  42.6760  48.7520  42.7000  48.7840  11  M2,V1,V2,M3,V3,M4,M5,V5,M6  ...
    drc_compare:   waived  V5.M6.AUX.2 as shipped  42.6760  48.7520  42.7000  48.7840  11  M2,V1,V2,M3,...
    drc_compare: FAIL: the result adds 6 markers

A copy of the flow whose deck has line 431 already turned to ``with_angle(0)`` stops at once::

    drc_compare: error: the flow's deck .../platforms/asap7/drc/asap7.lydrc holds the shipped V5.M6.AUX.2 line 0 times, not once, so it cannot be corrected
    drc_compare: CANNOT RUN: no verdict

The nine-lane route is the first held route of 0dda0a6's release run (``work/structural`` against stock run b1417392, the run also holds a second one). Its eight added markers are four M4.S.5 and four V1.S.4, and they have not been traced. The whole-die comparison of that run's final result also added four V1.S.4 markers. On a block of that size the screen took 22 minutes with five jobs, nearly all of it in the deck.

The load-store start screened against itself found no difference in 6 s, ran no deck and exited 0.

A new block or a netlist drop
-----------------------------

The tool reads a block through its setup alone, so a new block needs a frozen start, a signoff configuration and a setup of its own, and no change of code. A netlist drop (new RTL for a block the tool already runs on) needs the same, because every record of the old start describes a database that no longer exists.

Rebuild and record the start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route the new netlist with the block's stock flow, and check that each clock still misses setup at SS by the share of its period that your start is meant to have. If a clock falls outside, set that clock's period again and route once more. The nine-lane vector unit kept the eight-lane periods at first, and its io_clk missed by 11.4%, so io_clk alone went from 435 to 450 ps and the second route missed by 7.7% (calibration record of the nine-lane block, runs 1 and 2).

Then record the start (``scripts/full_block.py DESIGN --only stock start``), run signoff on it with ``--record``, and give every check that stays open a row of ``signoff/pending`` with its reason. Expect names to move. In the nine-lane netlist synthesis kept two FIFO pointer registers under their binary name instead of their Gray name, and signoff's ``crossings`` failed on four unlisted crossings until the configuration listed them (start record of the nine-lane block). Freeze the sources and settings in a commit before the tool runs on the block.

Write the setup
~~~~~~~~~~~~~~~

The setup names the design, the database and one ``mode`` line for each mode, with the SDC files that the stock flow reads for that mode (``SDC_FILE`` in the flow's ``config.mk``). Leave out a file that an SDC sources itself, such as ``flow/lsu/constraints.tcl``, because the sessions run in the setup's root and the SDC reads it there as the flow does. Name each mode as the block's signoff configuration names it (its ``[[mode]]`` tables), and keep the corners of ``tests/cases/asap7.tcl``, because ``judge -signoff`` reads signoff's slack and SPEF of each scene by these names. A block with one mode, such as the load-store unit, has three scenes, one for each corner, and every step, bar and record then covers those three.

The database is the stock run's ``6_final.odb``. ``flow/stock.sh DESIGN`` keeps the run under ``build/stock/`` or ``$STOCK_CACHE`` and links ``build/stock-DESIGN`` to it, as ``make stock-reduced`` does for the reduced block, and the committed setups and signoff configurations read the start through that link. Where the frozen start was routed in another checkout, link ``build/stock-DESIGN`` to its run folder instead of routing it again. For the load-store unit that is the folder of stock run 3c3d59c1574742a5.

Keep your setup at the root of your checkout as in "A first run" and include the kit's file by its path from there (``include tests/cases/asap7.tcl``). The committed setups sit two folders down, so they set ``root ../../..`` and include ``../asap7.tcl``, and you cannot include them from your own. The load-store unit's flow reads the kit's Liberty as the vector unit's does, so the kit's file serves it unchanged. It names the Liberty of both fakeram SRAMs at every corner, although the load-store unit uses ``fakeram7_128x64`` alone, and the check accepts that. A setup for the load-store unit at the root, ``lsu.tcl``, reads::

    # Load-store unit, as the stock flow leaves it

    design lsu
    database build/stock-lsu/results/asap7/lsu/base/6_final.odb

    mode func flow/lsu/func.sdc

    include tests/cases/asap7.tcl

    # No guard or margin has been measured on this block, so it takes those of the eight-lane vector unit
    # (tests/cases/vecunit/setup.tcl).
    guard swap 11
    guard reroute 23
    margin slew 2
    margin cap 2
    guard structural 21
    margin structural_slew 18
    margin structural_cap 9
    guard structural_hold 15
    guard reroute_hold 7
    threads 3

It sets what the committed ``tests/cases/lsu/setup.tcl`` set for the block's first runs, except that it has no ``root`` line, includes the kit's file by its path from the root and takes ``threads 3`` (8 there).

Guards and margins come from measurements of the block itself ("Guards, margins and budgets"). Before its first run a block has none, so take those of a block that has been measured and say so in the setup. The nine-lane setup takes the eight-lane vector unit's. The load-store setup took them until its first full-size run with every edit was measured, which raised its swap slew margin to 3% and left the other lines as they were ("Guards, margins and budgets"). Both leave the leakage margin at its default of 4 points until a judged result of the block gives its own. The null ECO then bounds the reroute guards from below: a run refuses a noise record whose largest endpoint change exceeds the setup's reroute guard, or whose largest hold change exceeds its reroute hold guard. On the nine-lane start the null ECO of the first run's plan (424 nets) moved one endpoint by 19.70 ps and one hold check by 4.51 ps, within the eight-lane guards of 23 and 7 ps (first run of the nine-lane block).

Check the setup with ``bin/chinook check`` before anything else. With the load-store unit's frozen start linked as above, ``bin/chinook check lsu.tcl`` passed every input check in 3 scenes in 15 s and exited 0 (4d81812, load average 13 to 15 on the 15-core machine). The same file with ``include ../asap7.tcl`` stopped at once with exit 2 and the message that the included file cannot be read, because an include counts from the including file's folder.

First run on the block
~~~~~~~~~~~~~~~~~~~~~~

Make the first run with flavor swaps alone, as in "A first run", because it needs no null ECO, and judge its result as a release is judged. ``-decks`` adds the GDS stream and signoff's DRC, LVS and equivalence check. You may run them apart, but a judgement without them does not judge a release. On the load-store unit the commands were these (4d81812, stock run 3c3d59c1574742a5)::

    (cat lsu.tcl; echo "edits swap") > lsu_swap.tcl
    bin/chinook run lsu_swap.tcl -out build/first/swap
    sed 's/^threads 3$/threads 2/' lsu_swap.tcl > lsu_judge.tcl
    bin/chinook judge lsu_judge.tcl -block build/first/swap -out build/first/release -signoff signoff/lsu.toml

The judgement's setup differs in ``threads`` alone, so that signoff ran with ``-j 2``. The run exited 0 after 510 s with a peak of 1.3 GB. Its four rounds made 3,864, 515, 114 and 39 swaps, trades included, and none was undone. Round 4 saved 1.0% of what the rounds had saved, so recovery stopped there. The change list holds 4,532 swaps, and by the tool's own figure the leakage fell from 50.59 to 31.44 uW (37.9%). The judgement exited 0 after 761 s, of which signoff took 318 s on the start and 345 s on the result and OpenSTA 95 s, with a peak of 5.6 GB. Both ran at a load average of 8 to 18 beside other jobs on the 15-core machine. Its record gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bar
     - Start
     - Result
     - Verdict
   * - standard-cell leakage at TT by signoff (uW)
     - 56.72
     - 36.32 (36.0% less)
     - pass
   * - of it in SLVT, LVT and RVT cells (uW)
     - 49.33, 3.89, 3.49
     - 28.82, 3.80, 3.71
     - -
   * - func_SS setup WNS by signoff (ps)
     - -77.950
     - -66.761
     - pass
   * - func_SS setup WNS and TNS by OpenSTA (ps)
     - -77.95, -63,927.76
     - -66.76, -63,915.18
     - pass
   * - worst setup slack at func_TT and func_FF (ps)
     - 112.20, 201.98
     - 112.20, 201.99
     - pass
   * - hold, slew and capacitance pins added by OpenSTA, three scenes
     - -
     - none
     - pass
   * - cell area by signoff (um2)
     - 3,686.39
     - 3,686.39
     - pass
   * - signoff placement, routing and frozen
     - -
     - pass
     - pass

The stock flow's slew and capacitance pins stay in ``violations.tsv`` with the verdict ``-``: 441 slew pins at func_SS, 122 at func_TT at the start and 121 in the result, and 2 capacitance pins at func_FF by OpenSTA, where signoff counts 1. signoff ends ``SIGNOFF PARTIAL`` for both sides, with ``slack`` and ``electrical`` open on the pending rows of the load-store unit. On this block signoff reads more leakage than the tool (56.72 against 50.59 uW at the start), where it reads less on the vector unit, and its saving lies 1.9 points below the tool's, within the default leakage margin of 4 points. The judgement ran without ``-decks``, so signoff's DRC, LVS and equivalence check of this result are not part of it.

Measure again after a drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

These records belong to one start and must be measured again on the new one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record
     - How
   * - start record and signoff's record
     - ``scripts/full_block.py DESIGN --only stock start`` and ``signoff run CONFIG --record``
   * - pending rows
     - one for each check that the new start leaves open, with its own figure
   * - null ECO
     - ``bin/chinook null_eco`` on the nets of the new plan ("Run every edit"), or let ``scripts/recover_full.py --edits all`` measure it
   * - engine error
     - ``scripts/engine_error.py`` on the rounds and the structural batch of the first run with every edit, ``scripts/precheck_error.py`` on its check before the route and ``scripts/unreached_change.py`` on its route, and the guards and margins set again where a figure exceeds them
   * - leakage margin
     - signoff's saving against the tool's on the first judged result


How the tool sees a block
-------------------------

A scene is one mode at one corner and is named ``MODE_CORNER`` (``func_SS``). The vector unit has the modes ``func`` and ``half`` and the corners SS, TT and FF, so six scenes, and the load-store unit has the mode ``func`` alone, so three. Each scene is timed in an ``openroad`` process of its own with one corner's Liberty and parasitics loaded, because OpenSTA mixes generated-clock latencies between corners that share a session. These processes run side by side. Each hands its results back to the tool unchanged whatever their length, in short lines, because openroad's standard output writes up to 12 bytes twice where a long line crosses its 4,096-byte buffer. Setup, hold, slew and capacitance are checked in every scene.

Each instance is in one of three classes:

* free, which can be swapped to another flavor or downsized
* buffer (one input and an identity function, delay cells included), which can also be removed
* untouchable, which no edit changes

Untouchable covers the clock network of every mode as the timer traces it, including the source path of each generated clock (the divider's register, the gate after it and the clock mux). It also covers every object that any SDC names, every cell with a pin on a net that reaches a macro pin, dont-touch nets with their drivers and loads, port buffers, and tie, tap, fill and decap cells. The class is taken over all modes together, because a cell that carries a clock in one mode can look idle in the other.

A register is free like any other cell, although its clock pin's capacitance differs between flavors (on ASAP7 by 0.026 to 0.041 fF between SL and R for the flops of the vector unit), so a swap changes the load on its leaf clock net. The engine times that change on the clock side, as described in "Timing model", subsection "Registers". The tree's own cells stay untouchable, and so does every register on a leaf clock net that also clocks an SDC reference pin (the port budgets' ``-reference_pin``) or the source register of a generated clock (reason ``clock_leaf``), because a shift there would move clocks and budgets that the engine does not carry. The reference pins are read from each mode's SDC as its session writes it back, and a register is held where either mode names its leaf.

The engine groups masters into families of one function and pin set. A master's flavor is the flavor of the Liberty file it comes from, never a guess from its name, and its size is its area. A flavor swap is only made between masters with the same LEF footprint (size and pin shapes), so it needs no routing. On ASAP7 the L, R and SL cells of one function and size share their layout. Any other change of master is a resize, which only ever makes a cell smaller and keeps its origin, so the cell fits inside its old place.

A swap is applied inside the open scene sessions with OpenSTA's ``replace_cell``, which keeps the timing graph and the parasitics. ``replace_cell`` gives the new master's arcs to every edge that starts at an input pin, but an edge between two outputs keeps the old master's arc. On ASAP7 FAx1 and HAxp5 have such an arc (CON to SN). In the block test ``tcl_swap_output_arcs`` on the reduced vector unit, the sessions of d5f64a5 read 27.96 ps of late rise delay on it for an FAx1 moved from SL to L, where a fresh session read 33.71 ps. The session therefore deletes each swapped cell with an arc that starts at an output, makes it again with the new master at the same origin and orientation and on the same nets, and reads the parasitics of those nets back from its SPEF, because OpenSTA drops the parasitics of a net whose pins change. The session then times these cells as a fresh session does, and the engine swaps them like any other master. A master without a neighbor flavor of its footprint among the export's masters is not swapped, and the pinning report gives it the rule ``no_swap_master``. A dont-use master that no cell of the start uses is left out of the export, so a flavor twin of a used master can be held this way. The platform's pattern ``*xp*`` matched HAxp5, whose cells the flow's repair moves to SLVT, so ``tests/cases/asap7.tcl`` names the other xp families instead and leaves HAxp5 free. NAND2x1p5 and NOR2x1p5 in SL are still held by ``*x1p*``.

Setup
-----

You describe the block in a setup file. It is a Tcl file with one command a line, read in a safe interpreter, and a line may continue on the next after a backslash. Paths count from the root, which is the setup file's own folder unless ``root`` names another, and every OpenROAD session of the run works in that folder, so SDC files that source other files by relative path read what the flow read. ``$FLOW_HOME`` and ``$PDK_ROOT`` are expanded. The exact syntax of each command is given in the chapter "Data formats", section "Setup file".

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - What you give
   * - ``design``
     - The top module. Required.
   * - ``database``
     - The routed and extracted start (``6_final.odb`` of the stock flow). The netlist is taken from it, and it is read and never written. Required.
   * - ``mode``
     - One line for each mode, with its SDC files in reading order. At least one is required. Give every mode that signoff judges, because a cell is untouchable when it carries a clock in any of them.
   * - ``corner``
     - One line for each corner with its role: exactly one ``typical`` corner, at least one ``slow`` and at least one ``fast``. Leakage is measured at the typical corner.
   * - ``flavors``
     - The threshold flavors from the most to the least leaky (``SLVT LVT RVT`` on ASAP7). Required.
   * - ``liberty``
     - The cell Liberty of one flavor at one corner. Every flavor needs it at every corner, and no master may be defined in two files of one flavor and corner. Gzipped files are read directly.
   * - ``macro_liberty``
     - The macro Liberty at one corner. A macro with one view, such as the kit's fakeram SRAMs, is named at every corner.
   * - ``extraction``
     - The OpenRCX rules (``-rules``) and, with ``-layer_rc``, a Tcl file of ``set_layer_rc`` commands sourced before extraction, as the flow sources its own. Required, because the edited layout is always extracted again.
   * - ``spef``
     - The start's SPEF of one corner, for every corner or for none. Without it the tool extracts the start once with the rules above, as the walk-through of "A first run" does.
   * - ``routing``
     - The signal and clock routing layers and the global-route capacity adjustment that the router uses for edits. Give the flow's own settings (``-signal M2-M7 -clock M4-M7 -adjustment 0.25`` for the vector unit), so that rerouted nets use the layers the stock route used.
   * - ``route``
     - ``held`` (the default) routes only the edited nets and holds every other net's wires exactly. ``block`` routes the whole block as the stock route did, which moves wires that no edit touched, and is kept for comparison ("The run", step 3). The null ECO must be measured with the same route.
   * - ``rule_check``
     - A command that judges the routed layout of step 3 against the start, such as ``python3 scripts/drc_compare.py --design vecunit --screen --jobs 6``, which runs the flow's deck where the layout changed ("Compare DRC over the whole die"). The edits behind any marker that it adds are dropped ("The run", step 3). Without it, the route is judged by the router's own rules only.
   * - ``dont_touch``
     - Nets or instances (glob patterns) that no edit may change, besides those that the tool finds itself ("How the tool sees a block").
   * - ``dont_use``
     - Masters (glob patterns) that no edit may introduce. Give the flow's dont-use list. A master that an instance already uses stays available to that instance.
   * - ``guard``
     - ``swap``, ``reroute``, ``structural``, ``structural_hold`` or ``reroute_hold`` and a value in ps. They default to 2, 10, the swap guard, the structural guard and the reroute guard. A reroute guard that you give must not be below the noise file's largest endpoint change, nor a reroute hold guard below its largest hold change. Where you give none, ``route held`` keeps the default and ``route block`` takes the noise file's largest endpoint change rounded up to a whole ps. Either way the guard is never below that change. "Guards, margins and budgets" derives each from measured errors.
   * - ``margin``
     - ``slew``, ``cap``, ``structural_slew`` or ``structural_cap`` and a percentage of the limit. They default to 2, 2 and twice the swap margins. ``leakage`` and a number of percentage points of the start's leakage sets the leakage margin (4 by default).
   * - ``noise``
     - The null ECO's ``noise.tsv``. ``run`` requires it when the edits include ``resize`` or ``remove``. Its changes of WNS and TNS are the setup bar's allowance, and ``check`` judges it where the setup names it.
   * - ``edits``
     - Any of ``swap``, ``resize`` and ``remove``. All three by default. A run of swaps alone reroutes nothing and needs no noise file.
   * - ``threads``
     - Router threads and engine threads (6 by default). The scene sessions run side by side whatever the figure. ``judge -signoff`` gives signoff the lower of this figure and the number of scenes as ``-j`` and runs as many OpenSTA sessions at once, so lower it in the setup that you judge with where signoff must take fewer cores.
   * - ``root``
     - The folder that paths count from, relative to the setup file's folder. Only the top file may set it.
   * - ``include``
     - Another setup file, read in place and named relative to the file that includes it. Its paths count from the same root. A file that sets ``root`` cannot be included, and a file may not include itself.

The committed setups are ``tests/cases/vecunit_reduced/setup.tcl`` for the reduced block and ``tests/cases/vecunit/setup.tcl`` for the full one. Both include ``tests/cases/asap7.tcl``, which holds the corners, flavors, Liberty, extraction, routing and dont-use list of the kit as the vector unit's flow uses them. The reduced block's setup reads, without the comments on its swap guard and leakage margin::

    # Reduced vector unit, as the stock flow leaves it

    root ../../..
    design vecunit_reduced
    database build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb

    mode func flow/vecunit_reduced/func.sdc
    mode half flow/vecunit_reduced/half.sdc

    include ../asap7.tcl

    guard swap 4
    guard reroute 10
    margin slew 2
    margin cap 2
    margin leakage 5
    threads 6

For a block of your own, copy ``tests/cases/asap7.tcl`` beside your setup and change its Liberty lines to the files that your flow reads. The kit ships two ``SIMPLE_RVT_FF`` files (``211120`` and ``250407``). You must name only one of them, because both define the same cells, and the tool stops on a master that two files of one flavor and corner define.

Commands
--------

The launcher takes a command and a setup, starts ``openroad`` with the package on its path, and runs the command::

    bin/chinook COMMAND SETUP [options]

Inside your own ``openroad`` session you can do the same with ``tcl/`` on ``auto_path``, ``package require chinook`` and a call such as ``chinook::run SETUP -out DIR``.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Command
     - Options
     - What it does
   * - ``check``
     -
     - Runs every input check and writes nothing.
   * - ``run``
     - ``-out DIR``
     - The whole run. Writes ``changes.tsv``, ``pinning.tsv``, ``record.tsv``, ``violations.tsv`` and ``block/`` under ``DIR``, or ``rejected/`` instead of ``block/`` where a setup, hold, slew or capacitance bar fails.
   * - ``judge``
     - ``-block DIR -out DIR`` [``-signoff CONFIG`` [``-start DIR``] [``-decks FLOW_CONFIG``]]
     - Times the start and the block in ``-block`` in fresh sessions, judges the block by the bars, and writes ``record.tsv`` and ``violations.tsv`` under ``-out``. Exits 1 where the run would have, and records the leakage and area verdicts without failing on them. ``-block`` names a folder with ``DESIGN.odb`` and its SPEF files (a run's ``block/`` or ``rejected/``) or a run's output folder, whose block is taken from ``block/`` or ``rejected/`` and whose ``structural_`` rows the record then carries. With ``-signoff`` it makes the judgement of a release instead, by signoff and OpenSTA with the configuration CONFIG, and exits 1 where any bar fails, leakage and area included ("Bars", section "Release judgement"). ``-start`` takes the start from an earlier release judgement, and ``-decks`` adds signoff's DRC, LVS and equivalence check on a GDS streamed with the stock flow's configuration FLOW_CONFIG. Once it has read its command line, and before it checks any input, ``judge`` removes the record, violations table, start record and signoff, OpenSTA and work folders of an earlier judgement from ``-out``, so a judgement that stops leaves no record there but keeps its own logs. ``-out`` must therefore be neither the ``-block`` nor the ``-start`` folder.
   * - ``export``
     - ``-out DIR`` [``-changes FILE``]
     - Exports the start, or the start with the change list applied, as an export folder for the engine.
   * - ``replay``
     - ``-changes FILE -out DIR`` [``-stop route``] [``-compare DIR|FILE``]
     - Applies a change list to the start database in a fresh session, with the same legalize, route and extract steps, and writes ``DIR/block/``. With ``-stop route`` it stops before the detailed route (section "Replay"). With ``-compare`` it compares the netlist and placement with those of a run's output folder and exits 1 where they differ. Judge the replayed block with ``judge``.
   * - ``null_eco``
     - ``-nets FILE -out DIR``
     - Rips up and reroutes the listed nets (one a line) with no cell changed, extracts, and writes the rerun noise as ``DIR/noise.tsv`` and the change of each endpoint as ``DIR/noise_endpoints.tsv``.

The engine can also be run by hand on an export folder, which is how you inspect a plan or measure the engine's error. Its binary is ``build/cmake/engine/chinook-engine``. ``chinook-engine SUBCOMMAND --help`` prints the usage of a subcommand on stdout and exits 0, and ``chinook-engine --help`` prints that of every subcommand. A command line that the engine cannot read (an unknown subcommand or option, a missing or repeated option, an option without its value) prints the error and the usage on stderr and exits 2.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Subcommand
     - Options
     - What it does
   * - ``plan``
     - ``--export DIR --out CHANGES`` [``--pinning FILE``] [``--structural-only``] [``--threads N``]
     - Plans removals, downsizes and flavor swaps together, ordered by leakage saved per ps of budget used. Removals and downsizes carry the structural guard and the reroute guard and the structural margins, swaps the swap guard and margins. With ``--structural-only`` it writes only the removals and downsizes, and the swaps that it plans beside them carry the reroute guard as well.
   * - ``recover``
     - ``--export DIR --round N --out CHANGES`` [``--start DIR``] [``--mended DIR``] [``--exclude FILE``] [``--trade-seconds S``]
     - One batch of flavor swaps on the current state, with the swap guard, as step ``roundN``, then the round's trades as step ``roundN.trade``, failing when they run past S seconds (default 600). Each scene's WNS and TNS are held to the recovery limits of step 5 of "The run", the lower of ``--start`` and ``--mended``, and the current state stands in for either of them that is not given. Instances listed in the exclude file (one a line) are not swapped in this round.
   * - ``review``
     - ``--start DIR --before DIR --after DIR --changes ROUND_CHANGES --out UNDO`` [``--mended DIR``] [``--traded``] [``--scene-only``]
     - Compares the state after a round with the state before it and with the start, and writes the swap-backs (step ``undo``) for the round's swaps that must be undone. The limits are those of ``recover``, with the state before the round standing in for ``--mended``. ``--traded`` holds failing endpoints by their scene's WNS and TNS only, as in every round after one that kept a traded swap (section "Trades"). ``--scene-only`` runs the scene-level undo and the move back of buyers alone, as the second pass on the timed state does, and the change list may then end with the first pass's ``undo`` lines, which the after-state must show. Prints one line for each scene with WNS, TNS and the new hold, slew and capacitance violations.
   * - ``mend``
     - ``--start DIR --after DIR --noise FILE --out CHANGES`` [``--routed ROUTED --spef SPEF``]
     - After the structural reroute, writes the flavor edits that mend only what breaks a bar. With the routed nets of a held route and the SPEF of its extraction, an endpoint whose cone or capturing register has a routed net or a net coupled to one gets no setup exemption ("The run", step 4).
   * - ``predict``
     - ``--export DIR --changes CHANGES --out PREDICTED``
     - Writes the predicted slack (columns ``scene``, ``pin``, ``check``, ``slack``) of every endpoint and limit pin in every scene after the changes.
   * - ``pinning``
     - ``--export DIR`` [``--changes CHANGES``] [``--start DIR``] [``--mended DIR``] [``--stopped RULE``] [``--dropped DROPPED``] ``--out PINNING``
     - Writes the pinning report for the state. The rules that kept buffers from removal are taken from the start export where ``--start`` is given, with the removals of the change list, and from the export itself otherwise. A removal that names a buffer missing from that export is an input error. Each buffer whose removal is listed in the dropped-edits file gets the rule, scene and item of that row. ``--mended`` and ``--stopped`` set the limits and the rule of the trade kinds ("Trades").
   * - ``region``
     - ``--export DIR --changes CHANGES --items ITEMS --rule RULE --out DROPPED`` [``--routed ROUTED --spef SPEF``]
     - Takes the region of each item on the export's netlist (its fanin cone, every load of every net in that cone and the capturing register), and writes each edit of the change list that lies in a region as a dropped edit with the rule given and the first item whose region holds it. With the routed nets of a held route and the SPEF of its extraction, a region also holds each edit whose routed net is a net of the cone or of the capturing register's pins or is coupled to one ("The run", step 4). A routed net missing from the SPEF, a coupling node on no net of the SPEF and a routed net whose instance is no edit of the change list are input errors.

Both programs use the same exit codes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 0
     - Success. For ``review``, the state after the round with the undo applied is predicted to pass.
   * - 1
     - A check failed: a bar in the judgement of ``run`` or ``judge``, a replay that differs from the run, or a ``review`` whose state still fails with the undo applied.
   * - 2
     - Bad or unsupported input. One line ``chinook: error: FILE: ITEM: reason`` (``chinook-engine: error: ...`` from the engine) is printed on stderr, and no output is written.

The run
-------

Before the first run on a block you must measure the rerun noise. Export the start, plan the structural edits with ``chinook-engine plan --structural-only``, list the nets on every pin of each instance the plan removes or resizes, and give that list to ``null_eco``. The record it writes is the setup's noise file. "A first run", section "Run every edit", gives the commands. Measure again when a run's structural batch rips up more nets than the null ECO did. The run checks this before it routes and stops with exit 2 if so. With ``route block``, a setup that leaves the reroute guard to the record plans with the default 10 ps before the first measurement and with the record's figure after it, which is usually lower and gives a larger batch, so such a setup needs a second null ECO, measured with the first record in the setup. With ``route held`` the record never lowers the guard, so one null ECO does. ``export`` and ``check`` apply the guard's rules as ``run`` does.

A run then goes through six steps.

**1. Inputs.** Every input check in "Errors" runs before any output is written. The first failure stops the run. When the setup names no SPEF, the start layout is extracted once in a session of its own, because ASAP7 has one rule set for SS, TT and FF, and that session checks placement and routing before it extracts. The scene sessions are then opened with the parasitics and check the constraints and clocks. Each session reads the SPEF before the SDC, so the port budgets that the SDC takes from the tree's clock arrival see the extracted wires. The sessions stay open, so the start is recorded without loading them again. If a check in them fails, the extracted SPEF is deleted again. ``check`` opens the sessions without parasitics and extracts nothing.

**2. Start.** The start is recorded in the open sessions. The record holds WNS, TNS and hold WNS of each scene, leakage at TT by flavor and cell area. The hold slack of every endpoint and the slack of every slew and capacitance limit pin in each scene are kept as well, so that the result can be compared with the start by endpoint and by pin. The record also holds the flavor mix (``cells_FLAVOR``) and the leakage of each flavor (``leakage_FLAVOR``).

**3. Joint plan and structural edits.** The engine plans removals, downsizes and swaps together, so that a downsize never takes slack that a swap would use better. Only the removals and downsizes of that plan are committed in this step, in one batch, with both guards on every target. No two buffers in series are removed in one batch, because the first removal merges the net between them into its neighbor and the second edit would name a net that is gone. Two buffers on one input net can both be removed, except where one of them feeds a port (see "Structural edits"). In a scene that fails at the start, no removal or downsize is made in the fanin cone of a setup endpoint whose slack lies within the reroute guard of the scene's WNS, nor on any load of a net in that cone. The setup bar allows such a scene only its rerun noise, a few hundredths of a ps on the reduced vector unit, which is far below the engine's error on a structural edit and its reroute. The structural targets carry the structural guard and the reroute guard on setup and hold, and the structural margins on slew and capacitance (see "Guards, margins and budgets"). A removal or downsize that raises the slew or load of a pin whose driver the mend could not make faster (a port, an untouchable driver, or a master with no faster flavor, such as one already in the most leaky flavor) must keep twice the structural margin there, because a violation on that pin could only be cleared by routing the block again without the edit.

The Tcl layer loads the stock global-route guides into the router, edits the netlist inside an incremental global route, legalizes with every other cell locked, fills the gaps, and routes the touched nets globally with their wires destroyed. The guides must be in the router before the first edit, because the router takes up a net again only where an edit reconnects it while the incremental route is open. Destroying a net's wires does not mark it, so edits made before the guides are loaded leave every merged net on the guide of its old input net, whose route then misses the pins the net gained (EST-0026 in the estimate). A downsized cell keeps its pins in the same global-route cells, so its nets are not routed globally again and keep their stock guides for the detailed route.

**Check before the detailed route.** The batch is then checked against a better estimate than the engine's. A session of its own loads the start as the route session does, estimates the parasitics of every net from the stock guides of the unedited start, then applies the edits, legalizes, routes the touched nets globally again and estimates them once more (``estimate_parasitics -global_routing``). Its log is ``work/estimate_A_N.log`` for check N of attempt A. Each scene session times the start with the first estimate on the nets whose wires the edits change and the start's extraction on every other net, then applies the batch's netlist edits through OpenDB, takes the second estimate and times the scene again. The difference of the two timings, added to the start's extracted figures, is the checked state, so the estimate's own error on an unedited net does not count as an effect of the edits.

The nets taken from the estimate are the input and output nets of every removed buffer, which become one merged net, and the nets of any cell that the legalizer moved. The nets of a downsized cell keep the start's extraction in both timings, so the check sees the new master on the wire that the cell really drives. Their estimate would come from the unchanged stock guide, and an estimate from a guide overstates the wire capacitance of most nets against the extraction, so the new master would be timed against a heavier wire than the router lays again on the same guide. The estimate of the unedited start does not depend on the batch, so it is made once a run. Each scene reads only the nets it needs with a plain ``read_spef``, which replaces those nets and keeps every other net's parasitics. After each read the sessions check OpenSTA's annotation report: the number of drivers without parasitics must equal the start's, and no driver may be partially annotated, or the run fails, because a net missing from the file would be timed on part of its network.

The checked state is held to the engine's own rules by endpoint and by pin. A setup or hold endpoint that an edit reaches must keep its target (its start slack where it fails at the start, else 0) plus the structural and reroute guards, or lose nothing where it was already below that at the start. A loss below 0.001 ps counts as nothing, because the slacks are written with four decimals. A slew or capacitance limit pin whose value rises must stay the structural margin below its limit, or twice that where its driver cannot be made faster (a port, an untouchable cell or a cell already in the most leaky flavor). Its value is the start's extracted value plus the difference of the two estimates, and its limit is the one of the edited state, because a downsized driver has limits of its own. An item that misses drops every edit in its region, taken on the start netlist: its fanin cone, every load of every net in that cone (the limit pin's own net included) and the capturing register. A removal counts as in the region when its input or output net is. The sessions then undo the batch's netlist edits through OpenDB (a removed buffer is created again with its name and master and its pins and loads are connected back, and a downsized cell gets its old master), read the start's extraction of the touched nets again and time the scene once more. Every endpoint and limit pin must then read its start slack within 0.001 ps, and where one does not, the sessions are loaded again from the start. The estimate session starts again from the start database with the rest of the batch, and the check is repeated, three times at most. After the third check the edits behind the items that still miss are dropped and the rest goes on. An item that misses with no edit in its region is left to the mend. The dropped edits are listed in ``work/prechecked_out.tsv`` with the scene and item that dropped each, and the null-ECO rule on the number of ripped-up nets is applied to the batch that goes on.

The batch that passes is routed in detail with every other net held as it is. A place session applies the edits with the same order of guides and edits, legalizes, routes the touched nets globally and writes the placed database as ``work/structuralS/DESIGN.placed.odb`` (S is empty for the first attempt and ``_2`` for the second), with the nets that it leaves to the router in ``DESIGN.placed.nets``. A route session then reads that database and makes every other signal net a special net, whose wire becomes special wires of exactly the same shapes: its segments and vias from the path walk, and its patches (DEF ``RECT``), which the path walk skips, from the wire's decoder. A patch missing from the copy would look like free track to the router, which could then lay another net across it and make a short that its own report does not show. The detailed router routes only the nets of the batch and takes the special wires as fixed shapes. Afterwards each held net gets its own wire and guides back, so its wiring, patches and vias are those of the start, and the power grid and the clock nets with their non-default rules are not touched. The wire type FIXED and a dont_touch mark would not do this, because the router still moves such wires, and FIXED wires stall it. The route session clears the access points that the database stores and lets the router find them again, because with most nets special it sees other unique instances than the stock route did and crashes when it writes their access points over the stored ones (``dbITerm::setAccessPoint``). The router's own DRC report is ``DESIGN.drc``.

A held net can stop the router in two ways. A pin of the batch may find no access point because held wires cover it (DRT-1231), and then every held net is released that has a shape reaching into the pin's box grown by the spacing of the shape's layer, on the pin's lowest routing layer or the two above it, or a via between them. Or the router may end with violations that name held nets, and then those nets are released. A net of the clock network in any mode (as the scene sessions trace it), a dont_touch net of the setup or the database, a net that reaches a macro pin and a net with a non-default rule are never released, because the engine predicts none of their rerouting and a released clock leaf would move the clock arrival of every register on it. A released net loses its wires and is routed with the batch in a fresh route session, and it goes into the change list as a ``reroute`` edit. This is done three times at most. The null ECO's noise covers only the nets that it rerouted, so after the route the batch's ripped-up nets and the released nets together must be no more than the record's ``rerouted_nets`` and ``reroute_extra_nets`` together. A batch above that is dropped as a whole (rule ``batch_dropped``) and recovery starts from the start layout. The nets released are in ``DESIGN.reroute``, and ``DESIGN.released`` gives each of them with the pins and nets of the batch that its release named.

A held route fails where the router stops on anything but DRT-1231, where a DRT-1231 pin has no held net near it that may be released, where a violation names no held net that may be released (two nets of the batch, or a net of the batch and a special net), or where held nets still stop it after three releases. With every other net held, the router cannot move a neighbour to clear such a violation, as the route of the whole block could. The structural edits that own what the failure names are then dropped (rule ``route_blocked``, listed in ``work/route_blocked.tsv``), and step 3 runs again from the start database with the rest. An edit owns a pin of its own instance and every pin and net on a net of that instance in the start export, which includes the merged net of a removal. A failure in the second attempt, or one that names no edit, drops the whole batch (rule ``batch_dropped``, with the named pin or net and the check ``route`` as its item), and recovery starts from the start layout. The router holds the rules of the technology LEF, not every rule of the kit's deck, and the stock route itself breaks some of the deck's rules thousands of times (``V1.S.4``, ``M4.S.5``). A rerouted net can therefore add a deck marker that the router never sees. Where the setup names a ``rule_check``, the tool runs it on the routed database against the start before extraction, and treats added markers like a failed held route. In a fresh session it names every net of the route with a wire or via within 0.05 um of a marker, and every downsized cell whose outline comes that close. The edits that own those nets (as in ``work/structuralS/routed.tsv``) and cells are dropped with the rule ``route_blocked`` and the check ``drc`` (listed in ``work/rule_blocked.tsv``), and step 3 runs again from the start with the rest. A marker that names no edit, or markers after the second attempt, drop the whole batch. The check's output is ``work/structuralS/DESIGN.rule_check/`` with its log beside it, and a check that exits other than 0 or 1, or exits 1 without readable added rows in ``markers.tsv``, stops the run with exit 1. The run record counts the checks, their markers and their seconds. The null ECO, the replay and ``export -changes`` route without the check, because they reproduce routes.

The router runs every pass before it gives up on a violation, and on the reduced block with four threads such a failed attempt of step 3 took 621 s where its second attempt took 70 s. The database and DEF are written directly after routing, because extraction drops the router's patches. Extraction then runs in a session of its own, and no output is ever written from a session that extracted.

On the reduced vector unit the null ECO of the structural plan's 10 nets took 41 s from the edits to the routed database with the held route (34 s of it in the router), against 256 s with the route of the whole block, and it left func_SS WNS 0.0012 ps and TNS 0.27 ps from the start where the whole-block route moved them by 0.0481 ps and 58.9 ps (run record "Reduced vector unit: held route"). The router's first passes still sweep every routing tile, so most of its time is the tile sweep and not the batch.

The setup line ``route block`` keeps the older route of the whole block for comparison. One route session edits, legalizes, destroys the touched nets' wires and runs the detailed router over the whole block, which may move any wire. If it stops on DRT-1231 on a net that was not touched, that net's wires are destroyed as well, the route runs again in the same session, and the net goes into the change list as a ``reroute`` edit. This route takes about as long whatever the batch. The router first finds the pin access of every unique instance and then sweeps every routing tile of the block, ripping up and routing again wherever it finds a violation, in its first two passes. On the reduced vector unit a batch of 40 touched nets took 8 minutes with four threads: 1.7 minutes of pin access, 3.1 and 3.0 minutes for the first two passes and 1.9 minutes for the two passes that cleared the last violations. The same batch routed with four and with six threads gave identical wires, so you can shorten the route with the setup's ``threads`` without changing its result. The option ``-no_pin_access`` is not used. It would save the pin access, but a resized cell keeps the access points that the stock route found for its old master. The placed database is written by the route session before its detailed route, under the same names as above.

The router's passes are shown in ``work/route_*.log``, and the edits of the held route in ``work/place_*.log``. The null ECO and its record depend on the route, so a record carries the route it was measured with (``route`` row) and ``run`` refuses a record of the other route.

**4. Mend.** The scene sessions load the new layout and parasitics, and only what breaks a bar is mended. For setup this is a scene whose WNS or TNS fell by more than the rerun noise. An endpoint with no edit in its fanin cone that moved no more than the null ECO's largest endpoint change is left alone for setup, unless the held route laid a net beside it (see below). Hold, slew and capacitance have no such exemption, so every added violation of these is mended. Setup is mended with a faster flavor on the path, hold with a slower flavor on the short path and slew with a faster flavor of the driver. None of these needs routing. The mend must clear every added violation and every setup loss beyond the noise within its time budget.

Where an item is left that the mend cannot clear, the structural edits in its region (as in the check before the route) are dropped, and step 3 runs again from the start database with the rest of the batch and without the first mend's swaps. The block is thus routed once from the start, so the null ECO's figures still hold for it. The items are taken from the mended state as the sessions time it. A hold, slew or capacitance bar gives every pin that it adds. A setup WNS bar gives every endpoint below the scene's WNS limit, and a setup TNS bar gives the endpoints with the largest losses against their targets, as many as account for the scene's TNS beyond its limit. Where no structural edit lies in the regions of the items, a second attempt would route the same batch again, so the whole batch is dropped at once. The run record counts the attempts, and ``work/reverted.tsv`` lists each dropped edit with the item behind it. Step 3 runs twice at most. Where the state after the second attempt still breaks a bar, the whole structural batch is dropped (it is kept in ``work/dropped_structural.tsv``) and flavor recovery starts from the start layout, which passes every bar by definition and needs no route. Every dropped edit, whichever rule dropped it, is also written to ``work/dropped.tsv``, from which the pinning report names the rule behind each buffer kept. The reroute moves nets that no edit touched, so a bar it breaks cannot always be traced to one edit. On the reduced vector unit the half_SS WNS fell by 0.018 ps through a tree net outside the batch, against a measured rerun noise of 0.0033 ps.

With the held route these regions also follow the new wires. A held net keeps its wire but not its coupling, and a routed net laid beside it changes its capacitance where the engine predicts no change. On the reduced vector unit the held net ``_2166_`` gained 0.37 fF of coupling to the merged net ``_0518_`` of the removed ``place944``, and two endpoints behind it lost 2.77 ps of setup with no edit in their cones (design review, row H5). Each net that the route laid belongs to the edit behind it: the merged net to its removal, every net of a downsized cell to its downsize, and a released net to the edits that own a pin or net that its release named, or to every edit of the batch where the release named none. An item's region then also holds every edit with a routed net that is a net of the item's fanin cone or of its capturing register's pins, or that has a coupling capacitor above 0 fF to such a net in the routed extraction (``DESIGN.spef``). The register's pins include its clock pin, so an edit whose net runs beside a clock leaf lies in the region of every register on that leaf. The same nets end the setup exemption of the mend: an endpoint whose cone or capturing register has a routed net, or a net coupled to one, is mended as if an edit lay in its cone. The routed nets and their edits are written to ``work/structuralS/routed.tsv``. The check before the route has no routed extraction, so its regions keep to the cone. With ``route block`` any net may move, and the regions and the exemption keep to the cone as well.

**5. Flavor recovery.** On the final wires the engine plans swaps again, in order of leakage saved per ps over all scenes, with the swap guard. Each batch is applied inside the open scene sessions, which need no new parasitics because a swap keeps the layout (a remade cell with an arc between two outputs reads its own nets' parasitics again, see "How the tool sees a block").

Each scene has a setup WNS limit and a TNS limit that stay fixed for the whole of recovery. Each is the lower of the scene's figure at the start and its figure in the state after the mend, as the sessions time them. The mended state passed the setup bar, so these limits are never below it, and in a run of swaps alone they are the start's own figures. A swap is chosen, a trade fits and the scene-level undo stops only where the predicted WNS and TNS are at or above these limits, with no tolerance. The engine allows only 10\ :sup:`-6` ps, because sums of the same four-decimal slacks taken in another order differ in their last bits. Rounds never take their limits from the state before the round, because that would let each round sink a little further.

A round is then reviewed against the state just before it. An endpoint's target is 0 where it passes at the start and its start slack where it fails. Where an endpoint or limit pin got worse in the round and broke its target, the round's swaps are undone in a region around it. The region is the item's fanin cone, all loads of every net in that cone (the limit pin's own net included), and the capturing register. A setup endpoint is held by its scene's WNS and TNS only, and never undoes anything by itself, in two cases:

* it is already below its target in the state before the round, whatever left it there (the reroute, the mend or an earlier round)
* it failed at the start, and the round trades or comes after a round that kept a traded swap (see "Trades")

A scene whose predicted WNS or TNS lies below its limit after the undos around broken items has more swaps undone by the scene-level undo below. The state after the review's undos is then exported and timed in the sessions. Where some scene's timed WNS or TNS still lies below its limit, the scene-level undo runs once more on that timed state, and the result is exported and timed again. This second pass is ``review --scene-only`` on the timed export with the round's batch and the first pass's ``undo`` lines, and its state is kept in ``work/export/roundN_undone2``. A round whose timed state then has a scene below a limit, or fails a hold, slew or capacitance bar, breaks a bar. Swaps undone in one round are excluded from the next.

Recovery stops after five rounds, after a round that keeps no swap or breaks a bar, or after a small round. A round is small where its kept swaps saved less than 2% of the leakage that all rounds so far have saved (that round included). The saving of a round is the leakage of its swapped cells at the typical corner before the round less their leakage after the undo, as OpenSTA gives it. The 2% rule applies only where the state after the round already has at least the leakage bar plus the leakage margin ("Guards, margins and budgets") of saving, as the sessions measure it at the typical corner against the start. Below that a small round does not stop recovery, and the log says so (``round N saved less than 2% ..., but the saving of P% is below the bar and margin, so recovery goes on``). The block then returns to the last state that passed, which is the last state at or above every scene's limits with no added hold, slew or capacitance violation.

The 2% rule is there because a round after the first small one usually saves little more and takes as long as any other round. On the full vector unit (run record "Vector unit: recovery at full size", runs 5 and 6) round 3 saved 1.2% of what rounds 1 to 3 saved, and rounds 4 and 5 then took 9 minutes to save 0.12 uW of the 42.4 uW. The rule compares leakage only and never the time a round took, so a run stops after the same round however loaded the machine is. It is held back while the bar is not safely met, because the leakage is a bar and the time only an aim. In run 2 on the full vector unit (ecdbf74) round 3 saved 1.27% of the 40.96 uW of rounds 1 to 3, and round 4 still saved 0.38 uW, 73% as much. A run that goes on for this reason can pass the 40-minute aim, and the record's step times show by how much.

The scene-level undo runs after the undos around broken items, on the state that they leave, and serves every short scene at once. A scene is short where its predicted WNS or TNS lies below its limit. Its WNS shortfall and TNS shortfall are each limit less the figure, or 0 where the figure is at or above the limit. The candidates are the round's swaps still in place that moved a cell to a less leaky flavor and lie in the region of a short scene's failing setup endpoints, taken below 0 in a scene short by TNS and below the WNS limit in a scene short by WNS. A buyer (a swap of the round to a more leaky flavor) is never a candidate, because undoing a faster flavor gives back no slack. For each candidate the engine predicts the state with that swap undone. Its useful give-back is the sum, over the short scenes, of the TNS that the undo wins back up to the scene's TNS shortfall and the WNS that it wins back up to the scene's WNS shortfall. A register swap's give-back includes the clock-side charge that its undo returns.

The next undo is the candidate with the least leakage saved per ps of useful give-back. Equal ratios go by the larger useful give-back, and then by the order of the cells in the export. A candidate is skipped where its useful give-back is at most 0.0001 ps, or where its undo would lower some scene's predicted WNS or TNS by more than 0.0001 ps, because a faster cell loads its driver more and can slow a side path. After each undo every candidate is predicted again in the new state and ranked again, and the undo stops as soon as no scene is short.

Where a scene is still short and every candidate is skipped, the undo tries candidates in groups. A losing endpoint is a failing setup endpoint of a short scene (below 0, or below the WNS limit in a scene short by WNS) whose predicted slack lies more than 0.0001 ps below its slack before the round, and its loss is the difference. The losing endpoints are taken in order of loss, largest first, then by the lower slack, then by the order of the pins in the export. For the first of them with candidates in its fanin cone, those candidates are predicted undone together. The cone is taken as the review's region of the endpoint (its fanin cone, every load of a net in it and the registers on the leaves of its registers), because a side load or a clock-side charge can cost the endpoint as well. The group is undone as one undo where it passes the skip rules above, and the single ranking then resumes. Otherwise the next losing endpoint is tried, and where none gives a group that passes, the undo stops with the scene still short. Two sellers on reconvergent branches that tie at one endpoint each give nothing back alone, and they are undone together in this way.

When the undo has stopped, the buyers of every seller that it took are moved back where they can be, and so are the buyers of a seller undone around a broken item, since its trade is gone as well. A trade is the run of consecutive ``roundN.trade`` lines in the round's batch that ends with its seller, and its other lines are its buyers. The trades of a round follow each other without a break, so each trade is taken as its seller's line (a swap to a less leaky flavor) with the buyer lines right before it. The buyers are tried latest trade first and, within a trade, latest buyer first. Each moves back to its old master where the predicted state leaves no scene short and keeps the swap guard and margins for hold, slew, capacitance and passing setup endpoints, as in the move back of unspent buyers in the trade step. A buyer moved back is written to the undo list like any other undo.

Each round ends with trades, described under "Trades" below. A trade moves up a cell that a failing endpoint pins and pays the setup TNS it costs with a faster flavor elsewhere on failing paths.

**6. Judgement.** The written block is timed in fresh OpenSTA processes from the files alone and compared with the start by the rules of "Bars". If a setup, hold, slew or capacitance bar fails in any scene, the run exits with 1 and names the bar, the block is written to ``DIR/rejected/`` rather than ``DIR/block/``, and the record shows the failing verdict.

Swaps come last because they keep the footprint. They need no routing and are checked on the final wires, so the one reroute of step 3 serves the whole run and anything that reroute costs is paid back with flavors. Where the mend sends step 3 round again, the second attempt replaces the first, so the block is still routed once from the start.

Outputs
-------

A run writes these under ``-out``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``changes.tsv``
     - The change list. Every edit in order of application with its precondition. ``replay`` applies it to the start database in a fresh session and must give an identical netlist and placement, and figures equal to the run's within the rerun noise.
   * - ``block/``
     - The routed block as ``DESIGN.odb``, ``DESIGN.def``, ``DESIGN.v`` and one ``DESIGN_CORNER.spef`` for each corner. Where the judgement fails a bar, the same files are in ``rejected/`` instead, and ``block/`` is not written.
   * - ``pinning.tsv``
     - For every cell left below the least leaky flavor and every buffer or hold cell kept, the scene and path (or limit pin) that pinned it, or the rule that excluded it.
   * - ``record.tsv``
     - Start and result figures of each scene with their verdicts, leakage by flavor, cell area, and the time and peak memory of each step.
   * - ``violations.tsv``
     - Every endpoint or pin that misses a hold, removal, slew or capacitance check in the start or the result, by scene, with both slacks, and the setup WNS and TNS of each scene that fails setup at either end or fails its setup bar. A record with the verdict ``fail`` is a violation that the run added or a setup figure that broke its bar.
   * - ``work/``
     - The run's working files: the engine's log ``engine.log``, the export of every state under ``export/``, each round's batch and undo, the dropped-edit files of "The run", the router's logs ``route_*.log`` and each session's log. You need none of them to use the result, and a new run into the same folder deletes them.

Reading the record
~~~~~~~~~~~~~~~~~~

Each scene has the items ``wns``, ``tns``, ``hold_wns``, ``hold_tns``, ``hold_violations``, ``slew_violations`` and ``cap_violations``. The verdict is ``pass`` or ``fail`` for a bar and ``-`` for a figure that is only recorded. For ``wns`` and ``tns`` the ``limit`` column is the start figure, or 0 where the start passes, less the scene's rerun noise, and the result may not fall below it. The counts of violations are shown for orientation only, because the bar is judged by pin. A result with fewer violations than the start can still fail, where one pin is cleared and another broken, and ``violations.tsv`` then names the broken pin with the verdict ``fail``. The leakage limit is 80% of the start, and the area limit is the start's area. These two verdicts are recorded but do not fail the run, because a result that saves less than the bar is still a correct block. A run exits 1 and writes ``rejected/`` only for a setup, hold, slew or capacitance bar. The step times are the tool's own time. The route's time is part of the structural step, so take it from ``work/route_*.log`` when you compare a run with the time budget ("Guards, margins and budgets", "Time budget").

Reading the pinning report
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pinning report explains what the run left. Every record names an instance with its master and flavor and says why it is not in the least leaky flavor, or why a buffer was not removed. ``kind`` says which:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Meaning and what to look at
   * - ``setup``
     - A setup path pinned the cell in ``scene``, from ``startpoint`` to ``endpoint``. ``slack`` is the endpoint's slack in the result and ``target`` the slack it had to keep. Where the two are equal, the endpoint failed at the start and the cell sits on its worst path, so it has no budget left. Where the slack is above the target, the cell's next flavor would have taken the endpoint below the target plus the swap guard.
   * - ``hold``
     - As for setup, for a hold or removal check. For a buffer the figures are those of the endpoint that its removal would break, and its slack can be large, because a removal takes the whole buffer delay and adds the structural and reroute guards.
   * - ``slew``, ``cap``
     - A limit pinned the cell. ``endpoint`` is the limit pin, ``slack`` its distance below the limit (ps or fF) and ``target`` the margin that had to be kept.
   * - ``trade_wns``, ``trade_tns``, ``trade_buyer``, ``trade_open``
     - A trade refused the cell as a seller, kept it as a buyer, or would still take it as a seller (``trade_open``), as "Trades" describes. A ``trade_open`` record shows recovery stopping with budget left, and its ``rule`` says why.
   * - ``rule``
     - A class or rule excluded the cell, named in ``rule``: an untouchable reason of "How the tool sees a block" (``clock``, ``clock_source``, ``clock_leaf``, ``sdc``, ``macro``, ``macro_boundary``, ``dont_touch``, ``port_buffer``, ``physical``), a rule of the structural plan (``shared_net``, ``worst_cone``, ``locked``), ``no_swap_master`` for a master without a neighbor flavor of its footprint, or the rule of a dropped structural edit (``prechecked``, ``reverted``, ``route_blocked``, ``batch_dropped``) with the scene and item that dropped it.

On the reduced block most records are of kind ``rule``. In the swap-only run of "A first run", as made on cc17a47, the report holds 14,013 records, and 12,156 of them are rules. 11,517 are ``physical`` (tap, fill and decap cells), 427 are other untouchable cells and 209 are buffers kept by ``worst_cone``. 3 are SLVT NAND2x1p5 and NOR2x1p5 cells kept by ``no_swap_master``, because their LVT masters match the dont-use pattern ``*x1p*_ASAP7*``. The other 1,857 records are these:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Kind
     - Records
     - Cells
   * - ``trade_tns``
     - 679
     - SLVT and LVT sellers whose TNS cost would leave a scene below its limit, 648 of them at half_SS
   * - ``setup``
     - 669
     - 508 SLVT and LVT cells pinned by endpoints that pass at the start (495 at func_SS), and 161 RVT buffers whose removal a setup path refused, 114 of them at endpoints that fail at the start
   * - ``trade_wns``
     - 252
     - sellers that would slow an endpoint below the WNS limit plus the swap guard, 217 of them at func_SS
   * - ``trade_open``
     - 122
     - sellers that would still fit, each with the rule ``small_round``
   * - ``hold``
     - 65
     - RVT BUFx2 buffers whose removal a hold check refused, 64 of them at func_FF and half_FF
   * - ``trade_buyer``
     - 53
     - buyers of kept trades
   * - ``slew``
     - 17
     - RVT buffers whose removal a slew limit at func_SS refused

A cell whose swap up is blocked only at endpoints that fail at the start is reported as a seller with a trade kind ("Trades"), so no SLVT or LVT cell has a setup record with a failing endpoint. Count the setup records by scene and endpoint to see which endpoints pin the most cells::

    awk -F'\t' 'NR > 2 && $4 == "setup" { print $5, $7 }' build/first/swap/pinning.tsv | sort | uniq -c | sort -rn | head

Here ``alu_out[12]`` of the lane pins 103 cells at func_SS and ``product_low[12]`` 86. A run with swaps alone still reports the buffers that it kept by the rules of the structural plan (209 ``worst_cone`` records here), because each buffer's removal is tried in the final state whatever edits the setup allows.

What a record asks of you depends on its kind. A cell pinned by a failing setup endpoint is released only by more setup slack at that endpoint, which the stock flow must give. A cell pinned by a passing endpoint, a hold check or a limit within a few ps of its target points at the guard or margin, which "Guards, margins and budgets" sets from measured error and never by hand. A rule names a class that you set yourself (``dont_touch``, the SDC's objects) or a limit of the tool that the README lists among its known issues.

Replay
~~~~~~

``replay`` applies the edits up to the change list's last ``route`` line in a route session as the run did, routes and extracts, and then applies the swaps after that line. A list without a ``route`` line is made of swaps only, which are applied to the start database. With ``-compare`` the replay reads the netlist and placement of its block and of the block under the named folder, or of the named database, and fails on any difference.

The detailed route takes most of a replay's time and repeats the run's own route. ``-stop route`` therefore stops the replay before it: the edits up to the ``route`` line are legalized and routed globally as in the run, the placed database is written as ``DIR/placed/DESIGN.odb`` with the nets left to the detailed route in ``DIR/placed/DESIGN.nets``, and the later swaps are applied to that database and written to ``DIR/block/`` without parasitics. That block is not routed, and you must not judge it. With ``-compare`` a replay that stopped is compared in its placed state, normally against the run's ``work/structuralS/DESIGN.placed.odb``. A list without a ``route`` line replays as without the option, but no parasitics are extracted.

Bars
----

A release is judged in fresh processes by signoff and OpenSTA, never by the run itself. ``judge -signoff`` makes that judgement, as "Release judgement" below describes. signoff runs on the start and on the result with the block's own configuration, the result with its frozen comparison against the start. signoff gives the setup slack of each scene, the cell area and leakage from its power instance table. TNS, the hold slack of each endpoint and the slack of each slew and capacitance limit pin come from a fresh OpenSTA session on the SPEF that signoff extracted, one for each scene. With ``-decks`` signoff's ``drc`` and ``lvs`` read a GDS of the result, which the judgement streams from a DEF of the written database with the stock flow's own ``do-gds`` target, as the stock run streams its ``6_final.gds``, and ``equiv`` compares the result's netlist with the stock run's synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Bar
     - Figure
     - Passes when
   * - Leakage
     - Standard-cell leakage at TT. SRAMs are left out because their models carry no real power data.
     - The result is at least 20% below the stock routed result.
   * - Setup
     - WNS and TNS in each scene (six on the vector unit, three on the load-store unit). WNS is the worst negative slack, zero where every setup endpoint of the scene passes, as OpenSTA's ``report_wns`` gives it, and TNS the sum of the negative slacks.
     - Neither is worse than the start by more than that scene's rerun noise.
   * - Hold, slew and capacitance
     - Slack of each hold and removal endpoint and of each slew and capacitance limit pin, in each scene.
     - No endpoint or pin that meets its check at the start misses it in the result. There is no rerun-noise exemption.
   * - Cell area
     - Total standard-cell area.
     - The result is not larger than the start.

The third bar is judged by endpoint and by pin, never by a count or by hold WNS. A block can keep its hold WNS and its violation count while one endpoint is cleared and another broken. The signoff checks of placement, routing, DRC, LVS, equivalence and the frozen comparison (ports, logic and clock tree unchanged, placement unchanged except the cells the change list names) must pass as well. Because signoff's DRC checks a sample of windows and leaves the rules that stock blocks break unjudged, the result must also add no marker to the start over the whole die ("A first run", section "Compare DRC over the whole die"). ``judge`` does not run that comparison, and ``scripts/full_block.py`` runs it on every full-size result with every edit.

Release judgement
~~~~~~~~~~~~~~~~~

``judge`` with ``-signoff`` judges the block in ``-block`` against the setup's start by every bar above::

    bin/chinook judge SETUP -block DIR -out DIR -signoff CONFIG [-start DIR] [-decks FLOW_CONFIG]

``CONFIG`` is the block's signoff configuration. It must take the judged layout from the variable ``odb`` and the frozen start from the variable ``start``, each by exactly one line ``odb = "$odb"`` and ``start = "$start"``, and with ``-decks`` the GDS from ``gds`` by a line ``gds = "$gds"``, because a configuration that ignored a ``-D`` would judge another layout. ``FLOW_CONFIG`` is the stock flow's ``config.mk`` of the block, which streams the GDS. signoff, OpenSTA and the stream run in the setup's root, so the root must be the folder that the configuration counts its paths from (the root of your checkout for the committed setups). Every signoff run takes ``-j N``, where N is the lower of the setup's ``threads`` and the number of scenes, and at most N OpenSTA sessions run at once. A process that runs for more than two hours is stopped and counts as one that cannot run.

The judgement runs these steps in order, each named in the record:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - What runs
   * - ``signoff_start``
     - ``signoff run CONFIG -D odb=DATABASE -j N --only timing,power,placement,routing --out OUT/signoff_start``, where DATABASE is the setup's ``database``. ``OUT/start.tsv`` (chapter "Data formats", section "Start record") is written with the record at the end. With ``-start DIR`` nothing runs, and the start of the earlier judgement in DIR is read instead: its ``start.tsv``, which must name a database of the same content and the same configuration, ``signoff_start/`` and the OpenSTA reports ``sta/start_SCENE/``. DIR must not be the ``-out`` folder.
   * - ``signoff_result``
     - ``signoff run CONFIG -D odb=BLOCK -D start=DATABASE -D role=result -j N --only timing,power,placement,routing,frozen --out OUT/signoff_result``, where BLOCK is ``DESIGN.odb`` of the block.
   * - ``sta``
     - One ``sta`` process for each scene of each side that signoff ran. It reads the corner's Liberty of every flavor and the macro Liberty as the setup names them, ``layout/final.v`` and ``parasitics/CORNER.spef`` from the side's signoff folder, and the mode's SDC files with ``clock_tree_built`` set, propagates every clock and writes ``totals.rpt`` (``report_tns``, ``report_wns``, ``report_worst_slack -max`` and ``-min``), ``hold.rpt`` (``report_checks -path_delay min -format end`` over every endpoint) and ``limits.rpt`` (``report_check_types -max_slew -max_capacitance`` over every pin) into ``OUT/sta/SIDE_SCENE/``, in ps and fF. The typical scenes also write ``cells.tsv``, the flavor of every cell that the typical Liberty defines.
   * - ``decks``
     - With ``-decks`` only. The block's database is written as DEF in a fresh ``openroad`` session, ``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=FLOW_CONFIG WORK_HOME=OUT/work/gds FLOW_VARIANT=result do-gds`` streams it, and ``signoff run CONFIG -D odb=BLOCK -D gds=GDS -D start=DATABASE -D role=result -j N --only drc,lvs,equiv --out OUT/signoff_decks`` checks it.

Every bar is then judged, and a bar that fails never keeps the others from being judged:

* the setup WNS of each scene by OpenSTA and by signoff (its ``setup_slack_SCENE_ns``, taken as 0 where it is positive), and the TNS of each scene by OpenSTA, none of them more than the scene's rerun noise below the start's figure. The noise is the setup's noise file's ``wns_noise`` and ``tns_noise``, or 0 without a noise file. A result within 0.001 ps of its limit passes, because signoff gives slacks in ns with six decimals.
* every hold and removal endpoint of ``hold.rpt`` and every slew and capacitance pin of ``limits.rpt`` in each scene. An endpoint or pin fails where its slack is negative in the result and it was not negative at the start or had no slack there. An endpoint of the group ``asynchronous`` is a removal check, and any other a hold check.
* the standard-cell leakage, the sum of ``leakage_w`` over signoff's ``power/instances.tsv`` of each run without the cells that the setup's ``macro_liberty`` defines, at most 80% of the start's. A cell's flavor is that of the typical Liberty which defines it, as the OpenSTA session read it, and a cell that no Liberty of the setup defines (tap, fill and decap cells) must leak nothing.
* the cell area, signoff's ``cell_area_um2``, not above the start's.
* signoff's ``placement``, ``routing`` and ``frozen`` checks on the result, and with ``-decks`` its ``drc``, ``lvs`` and ``equiv``, each with the status ``pass``.

The worst setup and hold slack of each scene at both ends are recorded as well (``setup_slack`` and ``hold_slack``). Where a scene passes setup its WNS is 0 at both ends, so the worst slack shows the margin that the run took.

The command writes ``record.tsv`` and ``violations.tsv`` under ``-out`` ("Data formats", sections "Release record" and "Pin lists") and keeps the signoff folders and OpenSTA reports beside them. It prints each step, then one line for each record row other than a step, ``chinook: ITEM SCENE: start S, result R`` followed by ``, limit L, VERDICT`` for a bar. It exits 0 where every bar passes. Where a bar fails it prints ``chinook: bar failed: ...`` on stderr for each one, with the figure, the start and the noise, and exits 1. Bad input exits 2 with one line ``chinook: error: FILE: ITEM: reason``, and the record, violations table and start record are not written. A check that cannot run is bad input in this sense and never passes:

* a setup file, the block's database, the configuration or the flow configuration is missing, or ``signoff``, ``sta``, ``timeout`` or (with ``-decks``) ``klayout`` is not on ``PATH``
* the configuration lacks one of its variable lines, or signoff exits with 2 (a configuration it cannot read) or with any code but 0 and 1
* a signoff run leaves no ``report.json``, or the report is no JSON or lacks its ``figures`` or ``checks`` section, a figure that the judgement reads or the status of a check that it ran, or such a figure is no number
* signoff wrote no ``layout/final.v``, no SPEF for a corner or no ``power/instances.tsv``, or a row of that table has a leakage that is no number or the wrong field count
* an OpenSTA session stops or ends before its reports, a report is missing, or a line of a report cannot be read
* a cell with leakage is defined by no Liberty of the setup, or a cell is defined by the typical Liberty of two flavors
* the flow gives no result folder, or the GDS is not streamed
* ``-start`` or ``-decks`` without ``-signoff``, or a ``-start`` folder that lacks a file named above or whose ``start.tsv`` names another database content or configuration
* an ``-out`` folder that is the ``-block`` or the ``-start`` folder, which is left as it is

Timing model
------------

The engine never times the block from scratch. It starts from OpenSTA's arrivals, slacks, slews and arc delays in each scene and adds only the change that an edit makes. A swapped cell gets, on each arc, the difference between the new and old masters' Liberty tables at the exported input slew and load. A change of input capacitance reaches the driver upstream in the same way. Changes travel forward through the fanout, scene by scene, until they fall below 0.1 ps, and the scene's derates scale every difference.

Each arc into a gate is placed by the slack of its input pin rather than by its arrival, because a pin's latest arrival and its worst slack often come from different paths (a crossing under ``set_max_delay -ignore_clock_latency`` beside a same-clock path). A side input then lands below the gate's arrival by the extra slack it has, and a slowdown on it reaches the output only once that slack is used up.

A pin's budget is its slack against the targets of the endpoints in its fanout. Because the export gives one slack per pin, the engine cannot tell which endpoint a side path feeds. Two paths of one clock from different launch registers can differ by 9 ps of CRPR credit at the same endpoint. The budget is therefore the pin's worst slack plus the smallest relaxation of any endpoint in its fanout, where the relaxation of an endpoint that fails at the start is its start slack taken as positive, and that of a passing endpoint is 0. This is a lower bound for every endpoint downstream. A pin whose fanout holds a passing endpoint keeps its plain slack as its budget.

**CRPR credit.** OpenSTA can give a pin's slack the CRPR credit of another path than the pin's own. Where two paths of one clock from different launch registers meet, the required time at a side input can carry the larger credit of the path it joins. On the reduced vector unit at func_SS, ``_8264_/B`` read 315.04 ps of setup slack with the 36.92 ps credit of the path from ``operand_a[1]`` into ``cross_low_high[2]/D``, while its own path from ``u_sequencer.execute`` gets 29.76 ps and had about 7 ps less. When a round slowed that path, the endpoint fell 6.55 ps below the engine's prediction. The export therefore also gives each pin's slack in each view and transition with CRPR switched off (``crpr_S.tsv``, chapter "Data formats"). That slack is exact, and every path's own credit can only raise it.

The smallest credit that a path through a pin can get, *m*, is found on the clock network of the export. The engine traces the clock pin of every register and macro back to its clock source, through net drivers and cell arcs. At a cell output with several inputs it follows the input whose late arrival plus the late arc delay is largest. The launching registers of a pin are those whose clock-to-output arcs reach it through data arcs and nets, and its capturing registers are those of the checks in its fanout. Their common clock pin is the pin where all their traced clock paths meet, and *m* is the late arrival less the early arrival there, the smaller of rise and fall. Every pair of a launching and a capturing register parts at or below that pin, and a credit only grows along a clock path, so no path through the pin gets less. *m* is 0 where the pin is reached from an input port, where a check in its fanout has no clock pin (an output port), or where the traced paths do not meet (two clock sources). On the reduced vector unit at func_SS, *m* of ``_8264_/B`` is the credit at ``clkbuf_0_u_vecunit.core_clock/Y`` (29.76 ps), where the core clock tree first branches.

Where an arc is placed by the slack of its input, the engine takes that slack, in each view and transition, as the lower of the exported slack and the slack without CRPR plus *m*. Every other use of a slack keeps the exported one: the output's own slack, the bound that the worst slack puts on a budget, and the required times from which ``predict`` and the review move an endpoint. Budgets and targets still pass through the placed arcs. A side input thus lands no further below the output than its own paths allow, so a slowdown on it reaches the output no later than in OpenSTA, and a gain on the worst input is cut off by the other inputs no later either. Applying the bound to every pin was tried and is wrong: an endpoint's exported slack, which comes from whole paths, was then moved by a change taken on bounded slacks, which reads the path with the larger credit as the worst and misses a loss on the other, and on the same swaps such an engine read 9.40 ps of setup and 10.59 ps of hold above OpenSTA. An export without ``crpr_S.tsv`` leaves every slack as exported, which holds for the hand-written exports of the engine tests, whose timer gives no credit.

**Early delay of a swapped cell.** The exported delay of an arc comes from OpenSTA's effective capacitance, which on a long wire lies well below the exported total load. The table difference at the total load then overstates the early delay that a move to a slower flavor adds, and with it the hold and removal slack after the swap. In round 3 of the reduced block's swap-only run the SS early delay of ``_8529_`` (INVx6, L to R, 65.0 fF) rose by 11.6 ps, and the difference at the total load gave 17.2 ps. The engine therefore finds, for each arc and output transition, the load at which the old master's early table at the exported input slew gives the exported early delay (divided by the cell derate), between 0 and the total load. In the early view an arc moves by the lower of the table differences at that load and at the total load. The late view keeps the difference at the total load, which a slower master only makes more pessimistic.

Slew is handled with two exceptions that you would not expect from the tables alone:

* OpenSTA reports the slew of the driver waveform, which on weak outputs such as the SN pin of HAxp5 is up to half again the table value and grows faster than it. A slew increase is scaled by the square of the ratio of the exported slew to the table slew (between 1 and 4).
* The slew and capacitance limits of a swapped pin are the new master's. Where a Liberty pin has no limit of its own, the library default applies, as in OpenSTA. On ASAP7 the ``default_max_transition`` is 4,000 ps in the SL and L libraries and 320 ps in R, so a swap of HAxp5 to R tightens the SN limit.

Registers
~~~~~~~~~

A register swap changes the register's own timing and, through its clock pin, the clock of every register on its leaf net.

Its own timing is timed as for any swap: its clock-to-output arcs by the table difference, and each of its setup, hold, recovery and removal checks by the new master's constraint table less the old master's at the exported data, reset and clock slews. These checks count as reached by the swap, so each must keep its budget with the swap guard, and the pinning report names them. The swap guard must be measured again on a run with register swaps, over recovery and removal endpoints as well.

The clock side is small. A swap from SL to R lowers a DFFHQx4 clock pin by about 0.03 fF, which moves the BUFx24 driver of a 15 fF leaf net by about 0.01 ps at SS, below the 0.1 ps at which the engine stops carrying a change. The engine therefore does not carry it through the graph. It sums the clock-pin change of every register swap on one leaf net in the batch and bounds the shift of the leaf's clock arrival by the driver's table difference at the new load plus wire_res of the leaf net times the summed change, with the scene's derates. Recovery lowers the clock-pin capacitance, so the clock arrives earlier, which costs setup at capture and hold at launch. A mend or a buyer raises it and costs the opposite. The bound is charged in full to every check whose launching or capturing register sits on that leaf, whatever the direction the path would really see, since CRPR cancels only the driver's share between two registers of one leaf and a path under ``-ignore_clock_latency`` sees none of it. A passing check must keep its budget with the swap guard after the charge. A failing check may take the charge where it stays within the clock tolerance of 0.05 ps, and the charges of every failing check are added to its scene's TNS, which must stay within its limit as for any other swap. A register swap that would charge more is refused.

A register's clock pin is the pin that its Liberty edge and constraint arcs start from, and its leaf is the clock net on that pin. A check is captured on a leaf where its pin belongs to a register of the leaf, and launched there where it lies in the fanout of such a register's outputs, traced through combinational arcs and never into a clock net. A check counts as failing when every record of its view on the pin fails at the start, and the clock tolerance holds for the sum of the charges of all its leaves. The bound takes the larger of the scene's early and late derates, because one bound serves both views. Where a swap raises the leaf's load (a mend or a buyer), the driver's load and the slew of every pin on the leaf must also stay within the swap margins, with the slew change taken from the driver's tables.

In the review of a round, the region of an item includes, besides its fanin cone, the loads of every net in it and the capturing register, every register on the leaf clock net of the capturing register and of each launching register in the cone. The scene-level undo ranks register swaps by their summed clock-side charge as well as their setup loss.

The review counts the round's register swaps as already charged on their leaves, so undoing one gives its share of the leaf's bound back to every check on the leaf. That give-back is part of the TNS an undo wins, which is how the scene-level undo ranks register swaps by their charge. ``predict`` charges the register swaps of its change list in the same way, so the engine error measured with it includes the charges.

Structural edits
~~~~~~~~~~~~~~~~

A removal or a downsize changes a net's wire as well as its driver, so the engine times it on bounds taken from the extracted RC of every net involved. The export gives each net's total wire capacitance and resistance (``wire_cap``, ``wire_res``). Below, buffer B is removed, its input net *a* is driven by D and its output net *b* drives B's loads. ``load`` is the exported total load of an output pin, and kOhm times fF gives ps.

* The load of D for setup, slew and capacitance is load(D) less B's input pin plus load(B.Y), with the pin capacitances of the scene's corner.
* An edited driver (D after a merge, or a downsized cell) is timed in the setup view on the new master's own tables at its full new load. Its late arc delay is the larger of the exported delay moved by the table difference and the table value at the full load, both with the scene's cell derate. The exported figures come from OpenSTA's effective capacitance, which a weaker driver sees closer to the full load, so a difference of two table values taken at the full load understates the change. Its late slew is the larger of the ratio rule and the swap rule below.
* Merging adds the capacitance of *b* at the point where B's input was. Every sink of *a* gets a late wire delay of at most its exported wire delay plus wire_res(a) times load(B.Y), the added wire delay, which takes the scene's late net derate. A sink of *b* gets the exported wire delay of *a* to B's input, plus the added wire delay, plus its exported wire delay of *b* from B's output. The total resistance of *a* bounds the resistance of any path through it, so these are upper bounds where the router's new net is no longer than the two old ones joined at B.
* Where the late slew of the edited driver rises above its exported slew, the exported wire delays in the late arrival of its sinks are divided by ln 2 (see "Wire delay behind a slower driver" below).
* The slew at a sink of a merged net is the new slew of D, plus the exported slew degradation along the old path (the sink's slew less its driver's, on *a*, and on *b* as well for a sink of *b*, each taken as 0 where negative), plus ln 9 times the added wire delay.
* Hold takes the lower bound: D sees the pins of the merged net and no wire, since the new route may take any layer and the export gives no capacitance per um that bounds it from below. Every sink of the merged net, the sinks of *a* as well as those of *b*, takes no wire delay in the early view, because no resistance per um bounds the new route's delay from below. Its early arrival is therefore D's early arrival of the same transition. The early view of an edited driver keeps the exported figures moved by the table difference, at the pins of the merged net for D. The sinks of a downsized cell keep their exported early wire delays, because its net is not routed again.
* Two buffers on one input net can both be removed, each adding its output load at its own input pin and wire_res(a) times the sum of both output loads on every sink. Two buffers in series are never removed in one batch. A removal whose output net feeds a port keeps the output net's name and moves D's pins onto it, so no second buffer on the same input net is removed with it.

**Slew of an edited driver.** The late slew is taken for rise and fall separately, each output transition from its own figures, at the scene's corner:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Figure
     - Meaning
   * - *S*
     - The exported slew of the driver's output pin.
   * - *T*\ :sub:`old`
     - The old master's table slew at the exported input slews and the exported load of the pin. For D after a merge the old master is D's own master.
   * - *T*\ :sub:`new`
     - The new master's table slew at the input slews of the edited state and the full new load (for D, the load of the first rule above). The input slews of the edited state are the exported ones moved by any change upstream, such as the one that the smaller input pin of a downsized cell gives its own driver.
   * - *r*
     - *S* / *T*\ :sub:`old`.

A table slew is the largest value of the output transition tables over the cell's timing arcs into the pin, each arc looked up at the slew of the input transition that launches that output transition (the same one for a positive unate arc, the other for a negative unate arc, the larger of the two for a non-unate arc, and the slew of the clock edge for a register's clock-to-output arc).

* The ratio rule gives *T*\ :sub:`new` times the larger of 1 and *r*. For D after a merge, *r* in this rule is the largest of D's own *r* and the *r* of each removed buffer's output pin (its exported slew over B's table slew at its exported input slews and load(B.Y)), because D now drives the buffer's wire, and on a long resistive wire OpenSTA's slew stands further above the table slew than at D's short input net.
* The swap rule is the rule of a flavor swap given above: *S* plus (*T*\ :sub:`new` - *T*\ :sub:`old`) times *k*. Where *T*\ :sub:`new` is above *T*\ :sub:`old`, *k* is *r* squared, clamped between 1 and 4, and otherwise *k* is 1. It always takes the driver's own *r*.

For example, a driver with *S* = 60 ps and *T*\ :sub:`old` = 50 ps (*r* = 1.2) whose table slew rises to *T*\ :sub:`new` = 150 ps gets 180 ps by the ratio rule and 60 + 100 x 1.44 = 204 ps by the swap rule, so its late slew is 204 ps.

**Wire delay behind a slower driver.** An exported wire delay is the sink's exported late arrival less the exported late arrival of the net's driver, for one transition, and it already carries the scene's late net derate. OpenSTA gives it as the delay between the 50% points of a wave with the old slew, which lies below the Elmore delay of the wire once the driver's ramp is slower. Where the new late slew of an edited driver is above *S* for a transition, every exported wire delay that enters the late arrival of a sink of its net for that transition is taken as that delay divided by ln 2 (1.4427 times). For a sink of *a* that is its own wire delay on *a*, and for a sink of *b* both the wire delay of *a* to B's input and its own wire delay on *b*, each divided on its own. The sinks of a downsized cell's net take the same rule on their exported wire delays. A wire delay of zero or less is kept as exported. The added wire delay is an Elmore figure already and is not divided, and the slew at a sink does not change with this rule. Where the new slew is not above *S*, the exported wire delays are kept. The early view never takes this rule.

The pinning report names, for every buffer kept, the path and scene that pinned it, or the rule that kept it (``shared_net`` for a buffer in series with one removed or on the input net of a removal that feeds a port, ``worst_cone`` for a cell in the cone of an endpoint near its scene's WNS, ``locked`` for a locked cell). A buffer at the least leaky flavor is given ``locked`` or ``worst_cone`` first, because the plan never tries it. Otherwise its removal is tried in the final state with the structural guard, and the path or limit pin that blocks it is named. A buffer that nothing blocks gets ``shared_net`` where that rule applies, and the path with the least budget through it where not. A buffer below the least leaky flavor is reported for its flavor, like any other cell. A buffer whose removal the check before the route dropped, or a mend attempt dropped, is reported with the scene and item that dropped it (rules ``prechecked`` and ``reverted``), one dropped by a failed held route with the pin or net that the failure named (rule ``route_blocked``), and where the whole batch was dropped, with the first failing item of the bar that dropped it (rule ``batch_dropped``).

These figures only choose and review edits. OpenSTA decides whether an edit stands.

Trades
------

A cell on the worst path into an endpoint that fails at the start has no budget, so plain recovery leaves it at its flavor. On the reduced vector unit this pinned most of the leakage. After five rounds of plain recovery 1,084 of the 1,361 SLVT cells left sat on such paths, and the run reached 15.2% by its own measure (e2e_reduced of the landing before trades, README known issues). The setup bar, however, is a scene's WNS and TNS and not each failing endpoint's own slack. A trade uses that freedom in two steps:

1. A pinned cell moves up a flavor (the seller). It may slow failing endpoints. Its predicted TNS cost, taken 1.25 times to cover the engine's error, must fit in each scene's TNS above its recovery limit ("The run", step 5). Every endpoint that the trade slows must stay at least the swap guard above the scene's WNS limit, whether the scene fails or not.
2. Where the TNS does not fit, faster flavors are bought. A buyer is a cell on a path that fails setup that moves one flavor faster (more leaky) and gains setup TNS. Its gain in each scene is the TNS gain predicted for it in the state of the trade so far, which holds the round's committed trades, the seller and the buyers already taken. The engine predicts it from the buyer's own slack change at each endpoint, found in the committed state and found again after each committed trade that moves one of those endpoints, applied at the endpoint's slack in the trade so far, and it predicts the buyer that it takes in full. Predicting every buyer in full for every seller took the engine 34 s of its 37 s in round 3 of the reduced block's swap-only run (7c7b3a8), where this takes 1.8 s. A buyer can serve a seller only where its leakage cost per ps of gain, taken 1.25 times, is below the seller's leakage saved per ps of TNS cost, with gain and cost each summed over the scenes. The buyers' gain counts 1/1.25 times in each scene, and the trade is kept only when 1.25 times the buyers' leakage is below the seller's saving. Buyers are chosen one at a time, four at most for one seller, for the scenes that are still short.

Each scene must fit on its own, so buyers are ranked by the shortfall that each scene has left. After the seller and after each buyer, the trade so far is predicted in every scene, and every remaining buyer's gain is predicted again in that state, because the gains of two buyers on one path do not add (the TNS gain of an endpoint stops at 0). A scene is short by TNS where its TNS with the trade (the seller's cost taken 1.25 times, the buyers' gain 1/1.25 times) lies below its TNS limit, and its TNS shortfall is that difference. A scene is short by WNS where an endpoint that the trade slows lies below the WNS limit plus the swap guard, and each such endpoint's shortfall is the WNS limit plus the guard less its slack. A buyer's useful gain is the sum, over the short scenes, of two terms:

* in a scene short by TNS, its TNS gain there divided by 1.25, taken at most the TNS shortfall
* in a scene short by WNS, the least of its gains at the endpoints below the WNS limit plus the guard, divided by 1.25 and taken at most the largest of their shortfalls

A buyer's gain at endpoints that are not below the WNS limit plus the guard therefore counts only where its scene is also short by TNS. The next buyer is the one with the least leakage cost per ps of useful gain. Ties go by cost per ps of gain summed over the scenes, then by the order of the cells in the export. A buyer with no useful gain is never taken, so a buyer that gains only in scenes that already fit, or only away from the endpoints that hold a scene short by WNS, is passed over however cheap its gain. Whether the trade fits is judged on the prediction of the whole trade, never on the sum of the buyers' own gains. A buyer whose trial breaks a guard is passed over for that seller. Buying stops when every scene fits, when four buyers are taken, or when no buyer that can serve the seller has useful gain left.

A trade is judged and committed as one edit, the buyers with their seller. A seller that does not fit after its fourth buyer is refused, and none of its buyers is kept. A buyer serves one trade only. Sellers go in order of leakage saved per ps of TNS cost. After the last seller, buyers whose TNS went unspent are moved back, latest first, where the move back passes the same checks. Trades always run to the last seller, so the result does not depend on the machine's load. A round whose trades run past ``--trade-seconds`` (600 s by default) fails instead. Every other rule of a swap still holds in a trade. A pin whose fanout holds an endpoint that passes at the start keeps the swap guard against that endpoint, and hold, slew and capacitance keep their guard and margins in every scene. Only failing endpoints lose their own target. Trades are cheap where a small RVT or LVT cell on a shared path buys the TNS for several large SLVT cells on its branches, as in the example of "Multiple threshold voltage assignment", section "Examples", where gates on both paths cost slack on both.

Traded swaps carry the step ``roundN.trade`` in the change list. In the review of a round with trades, and of every round after one that kept a traded swap, a setup endpoint that failed at the start and got worse undoes nothing by itself, whichever swap of the round slowed it. The round is then held by the scene's WNS and TNS through the scene-level undo of step 5. That undo takes back first the swaps that save the least leakage per ps of slack they return to the short scenes, so a seller whose slowdown cost the TNS goes back where it is the cheapest way to close the shortfall, and a small one goes back before a large one that returns more than the scene lacks. It never takes a buyer as such, because undoing a faster flavor gives back no slack, but the buyers of every seller that it takes are moved back afterwards where the scenes and guards allow. After the undos around broken items, every scene's WNS and TNS are held again, whatever caused the undo, so a buyer undone for hold, slew, capacitance or a passing endpoint takes sellers back with it. A round whose state breaks a bar ends recovery, and the block returns to the last state that passed, because the next round's limits would be taken from a failing state. Hold, slew, capacitance and passing setup endpoints are reviewed as before, and around them every swap of the round is undone, buyers included.

A round has kept a traded swap when at least one of its sellers is still in place after its review. A buyer left in place after its seller was undone does not count. From then on the exemption holds in every later round, whether or not that round trades, and the run gives ``chinook-engine review`` the flag ``--traded`` for those rounds. The other choice, to hold failing endpoints to their start slack again in a round without trades, can undo a round that is good for every scene. An endpoint that an earlier trade left below its start slack (at -25 ps with a start slack of -20 ps) already misses that target in the state before the round. A loss of a hundredth of a ps there, from the side load of a plain swap or the engine's rounding, would then undo every swap of the round in its region, although the scene's WNS and TNS hold. The endpoint cannot regain its start slack without undoing the trade, so the same would threaten every later round. With the exemption, whatever a later round costs such an endpoint is still taken back by the scene-level undo wherever it costs the scene's WNS or TNS.

The pinning report has four kinds of row for trades, whose columns are given in the chapter "Data formats", section "Pinning report". A cell whose last line in the change list is a ``roundN.trade`` swap to a more leaky flavor is a buyer and gets the kind ``trade_buyer``, whatever its swap up would meet. Its rule is the step of its swap. Where the seller of its trade (the last line of the same run of ``roundN.trade`` lines) has a later ``undo`` line, the trade is gone, and the rule is the step followed by ``.unsold``. Buyers are known only from the change list, so the report names them only when ``pinning`` is given ``--changes``. Every other cell below the least leaky flavor whose swap up is blocked by a setup path is tried once more as a seller in the reported state, alone and without buyers, by the rules of step 1 above. Its TNS and WNS limits are the recovery limits of step 5 of "The run", the lower of the start's figures and those of the state after the mend, which the run gives ``pinning`` as ``--start`` and ``--mended``. Without them each limit is the state's own figure, and where only one of them is given, the state stands in for the other. Where that swap is still blocked (by a passing endpoint, hold, slew or capacitance), the row names that block as for any other cell. A setup block is then named by the tightest path from the blocking pin into an endpoint that passes at the start, because the failing endpoints on the same pin are exempt under these rules. Where an endpoint that it slows would lie below the WNS limit plus the swap guard in some scene, the kind is ``trade_wns``. Otherwise, where its TNS cost taken 1.25 times would leave some scene's TNS below its limit, the kind is ``trade_tns``. For either kind the scene is the one furthest below, and scenes within 0.0001 ps of each other are a tie that goes to the first in the export's order of scenes. Without ``--start`` no failing scene has room, and func_SS and half_SS share the SS Liberty and parasitics, so such ties are common. The report searches for no buyers, so a seller that buyers could still pay for is reported as ``trade_tns`` as well.

A seller that would fit in every scene is a cell that recovery left with budget, and it gets the kind ``trade_open``. Its ``rule`` says what left it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Meaning
   * - ``undone``
     - The cell's last line in the change list is an ``undo``, so an undo excluded it from every later round.
   * - ``round_limit``
     - Recovery ran its five rounds, and the fifth met none of the rules below.
   * - ``small_round``
     - Recovery stopped after a small round by the 2% rule.
   * - ``no_kept_swap``
     - Recovery stopped after a round that kept no swap.
   * - ``bar_broken``
     - Recovery stopped after a round that broke a bar, and the block went back to an earlier state.

The run gives ``pinning`` the reason that recovery stopped with ``--stopped RULE``, and without it a cell that is not ``undone`` gets the rule ``-``. ``undone`` is taken first. Whatever the rule, ``scene`` is the scene with the least TNS room after the seller's cost taken 1.25 times (ties as above), ``slack`` that scene's predicted TNS with the cost and ``target`` its TNS limit. Only the scenes whose TNS the seller lowers are compared, because a scene that passes setup has no room at all and would name itself on every row. Such a cell is not pinned by its failing endpoint, and a later round or a longer run could still have moved it.

This departs from the architecture, which keeps each failing endpoint at its start slack. The bars are met either way, and without trades the leakage bar was out of reach on a block whose stock repair left most of its SLVT cells on failing paths.

Guards, margins and budgets
---------------------------

The engine predicts an edit's effect from OpenSTA's figures and its own table lookups, and the router changes wires it never edited. Two guards and two margins cover these errors when edits are chosen. They are never applied when a result is judged.

**Swap guard.** A swap is chosen only when every pin it reaches keeps at least the swap guard of budget in every scene. It starts at 2 ps. After a measured run it is set to the largest optimistic difference (the engine's predicted slack above OpenSTA's) over all setup and hold endpoints in all scenes, rounded up to a whole ps. Pessimistic differences do not count, because they only cost recovery. To measure it, run ``chinook-engine predict --export BEFORE --changes work/roundN.tsv`` for each round of a run, where BEFORE is the export the round started from (``start``, or the previous ``roundN_undone2``, ``roundN_undone`` or ``roundN``), and compare the predicted slacks with ``endpoints_S.tsv`` in ``work/export/roundN``. On the reduced vector unit (both modes, swaps only, registers free, c6299e5) the largest optimistic difference over four rounds was 3.61 ps of setup at half_SS, so its setup uses a guard of 4 ps (run record "Reduced vector unit: CRPR credit and the swap guard"). Before the engine bounded a side input's CRPR credit, such a run had given 7.16 ps of setup at func_SS (06e4c9a, run record "Reduced vector unit: register swaps") and a guard of 8 ps.

**Slew and capacitance margins.** The engine keeps each predicted slew and load at least the margin below its limit. If the engine underestimates by a fraction *e*, a margin *m* holds when (1 - *m*)(1 + *e*) is at most 1, that is when *m* is at least *e* / (1 + *e*). In the case that set the first value, an LVT INVx2 driving 44 fF was predicted at 318 ps against a 320 ps limit and read 322 ps in OpenSTA. That is *e* = 1.3%, which needs *m* of at least 1.3%, so both margins start at 2%. With 2% the engine stops at 313.6 ps, which reads at most 317.7 ps. Each margin is then set from the measured largest relative error over limit pins, with the formula above, rounded up to a whole percent. On the reduced vector unit the largest slew underestimate, measured as for the swap guard, was 6.2 ps at SS on the net of an HAxp5 SN pin. That is 1.9% of the 320 ps limit and needs 2% by the formula above. The largest capacitance underestimate was 0.04% of its limit. Both margins therefore stay at 2%.

On the load-store unit the swap guard and both margins come from the four rounds of its full-size run with every edit (stage ``all`` of ``scripts/full_block.py lsu`` on 0f945af, stock run 3c3d59c1574742a5). Round 1 was predicted from ``work/export/structural``, because the mend made no swap, and each later round from the export of the round before. The largest optimistic difference was 10.38 ps of setup at func_TT in round 1 (``u_issue.issue_request[96]/D``), so the guard is 11 ps, which the setup already gave. The largest slew underestimate was 7.36 ps at func_FF in round 2 on ``place5962/Y``, a BUFx6f moved from LVT to RVT. That is 2.30% of the 320 ps limit and needs 2.25% by the formula above, which the 2% taken from the vector unit did not cover, so the block's setup gives ``margin slew 3``. The largest capacitance underestimate was 0.04% of its limit, and the capacitance margin stays at 2% (run record "Load-store unit: engine error and the block's own guards", section "Swap rounds").

**Structural guard and margins.** A removal or downsize is chosen with the structural guard plus the reroute guard on every setup target it reaches, with the structural hold guard plus the reroute hold guard on every hold target (below), and with the structural margins on slew and capacitance. They are set in the setup with ``guard structural PS``, ``margin structural_slew PERCENT`` and ``margin structural_cap PERCENT``, and default to the swap guard and to twice the slew and capacitance margins. Each is set from the error measured on a full-size run of structural edits, the engine's prediction and the pre-route estimate each against the extraction after the route. The guard is the largest optimistic setup or hold error rounded up to a whole ps, as for the swap guard. A structural margin is the largest underestimate of a slew or load taken as a share of the limit, rounded up to a whole percent. The swap rule *m* at least *e* / (1 + *e*) takes *e* as a share of the predicted value, which a structural edit's error is not: run 4's _096482_/Y was predicted at 153.7 ps and read 224.8 ps, an error of 22.2% of the 320 ps limit and of 46% of the prediction.

A removal or downsize may not reach a setup or hold endpoint that passes at the start with less slack than the structural and reroute guards of its check together, even where the engine predicts a gain there. The slack is the one in the export that the engine reads (the start, for the plan), and an endpoint is reached when the edit changes its predicted slack in that view at all. A predicted gain from a removal is within the engine's structural error (21 ps at full size), and after the reroute it can turn into a loss that makes the endpoint fail. An endpoint that fails at the start may still be reached. It loses nothing, and a predicted gain there must leave it at least both guards above its start slack, because the setup bar holds a failing endpoint through its scene's WNS and TNS, and the endpoints near the WNS are kept out of reach by step 3 of "The run". Swaps keep the rule of the swap guard, under which a pin already below the guard may gain but loses nothing. The plan and the pinning report's trial removals apply the same structural rules.

On the full vector unit these figures were set on the batch of run 4 (132 removals and 223 downsizes), which is therefore their calibration data. A later full-size run is their independent check. The engine of bf98fb2 predicted the batch from run 4's start export, and the prediction was compared with OpenSTA's export of the routed and extracted batch::

    scripts/engine_error.py build/cmake/engine/chinook-engine work/export/start work/dropped_structural.tsv \
        work/export/structural OUT --edits remove,resize

The largest optimistic error over setup and hold endpoints was 20.96 ps of setup at func_SS and half_SS, so the structural guard is 21 ps. The largest slew underestimate was 54.95 ps at SS on ``_096482_/Y``, 17.2% of its 320 ps limit, so the structural slew margin is 18%. The largest capacitance underestimate was 3.86 fF on ``_075833_/Y``, 8.4% of its 46.08 fF limit, so the structural capacitance margin is 9%. Both pins drive a net merged by a removal that the router laid 37% and 26% longer than the two old nets joined, beyond what the bounds of "Structural edits" assume. The worst slew error on a net that no edit touched was 40.5 ps (12.7% of the limit), so much of these margins pays for the reroute rather than for the engine. The reroute is also covered by the reroute guard, which is added to the structural guard, so setup and hold targets carry it twice. The pre-route estimate was not measured at full size. The full block's setup gives ``guard structural 21``, ``margin structural_slew 18`` and ``margin structural_cap 9`` (run record "Vector unit: recovery at full size", section "Engine error on run 4's structural batch").

**Hold guards of structural edits.** Hold and removal checks carry guards of their own, because the errors that set the structural and reroute guards come from setup paths at SS, while a hold check sees the fast corner's short paths. The structural hold guard (``guard structural_hold``) is the largest optimistic hold or removal error of a measured structural batch, rounded up to a whole ps. The reroute hold guard (``guard reroute_hold``) is the null ECO's largest change of a hold or removal check, rounded up to a whole ps (the record's ``endpoint_noise_hold`` rows). It may not be given below that change, and a record written before those rows bounds it by its largest change of any check. Without either line both take the structural and reroute guards, which is the rule of earlier releases. Swaps in the structural batch carry the swap guard plus the reroute hold guard on hold targets, and the check before the detailed route applies the hold forms to hold and removal items.

On the full vector unit run 4's batch had a largest optimistic hold error of 14.05 ps (func_SS, engine of bf98fb2, whole-block route) and run 10's batch one of 2.56 ps (func_FF, held route), so the structural hold guard is 15 ps. Run 10's held null ECO moved no hold check by more than 3.88 ps (``g_pair[0].u_ob/wd_in[6]`` at func_TT), but the plan that the hold guards free reroutes more nets (194 against 124), and its own held null ECO moved a hold check by 6.40 ps at func_TT, which refused a reroute hold guard of 4 ps (run 11). The reroute hold guard is therefore 7 ps, and a hold target of a removal keeps 22 ps, where it kept 44 ps before. The setup guards stay, because the same null ECO moved one setup endpoint by 21.85 ps and run 10's batch had a largest optimistic setup error of 24.25 ps (both at ``g_lane[1].u_lane.cross_high_low``), which the 44 ps of setup guards cover. With 44 ps on hold targets run 10 removed 1 of the block's 661 hold buffers, and its pinning report holds 228 of them by a hold check, at a median slack of 22.1 ps in the result (run record "Vector unit: recovery at full size", section "Engine error on run 10's structural batch").

On the load-store unit the run with every edit of 0f945af kept a batch of 19 hold-buffer removals and 5 downsizes on 50 nets after one held route. The batch is the ``structural`` rows of the run's ``changes.tsv``, which are ``work/plan.tsv`` less the removal in ``work/dropped.tsv``. ``scripts/engine_error.py`` predicted it from ``work/export/start`` and compared it with ``work/export/structural``, and ``scripts/precheck_error.py`` compared the second check before the route (``work/precheck/1_2``) with the same export. The largest optimistic errors were 0.43 ps of setup and 0.87 ps of hold for the engine, and 0.25 ps and 1.46 ps for the pre-route estimate (``u_response_fifo.entries[3][154]/D`` at func_SS), all on endpoints that no edit reaches. They give a structural guard and a structural hold guard of 2 ps each. The largest slew underestimate was 0.63% of its limit (the engine at ``place7529/A``, func_SS) and the largest load underestimate 0.43% (the estimate at ``_25992_/Y``, func_TT), so each structural margin would be 1%. The setup's 21 and 15 ps and its 18% and 9% cover these figures, and they stay. Note that the batch holds no merged net that the router laid longer than its two old nets, the case that set the vector unit's figures, so a larger batch on this block may need more (run record "Load-store unit: engine error and the block's own guards", section "Structural batch").

**Reroute guard and rerun noise.** These come from the null ECO. The rerun noise of a scene is the change of its WNS and of its TNS in that run, and it is the allowance of the setup bar. The reroute guard is the largest change of any endpoint's slack in any scene, rounded up to a whole ps. It is added to the swap guard for the structural edits of step 3, which must survive a reroute and the engine's error together. The null ECO is measured once a block, and again when a batch rips up more nets than the measured one. On the full vector unit a null ECO of 785 nets with the whole-block route moved func_SS by 0.77 ps of WNS and 112.8 ps of TNS, half_SS by 0.15 ps and 1.17 ps, and one endpoint by up to 11.52 ps (func_FF), which gave a reroute guard of 12 ps (run record "Vector unit: recovery at full size", section "Null ECO (run 3)").

With the held route the record bounds the guard only from below. Its null ECO routes the old nets again where they lay, so its endpoint changes come from those routes and from the coupling of their held neighbours. A structural batch routes merged nets that the null ECO never laid, and they change the coupling of other neighbours. On the reduced vector unit the held null ECO of the plan's 10 nets moved no endpoint by more than 1.72 ps (``product_low[4]/D`` at func_SS), a guard of 2 ps. The end-to-end batch of the same plan (aecfa46) moved endpoints that no edit reaches by up to 3.58 ps at func_SS, at the same endpoint through ``_0262_``, which lost 0.20 fF of coupling to the merged output net of the removed ``place949``. The reroute guard of the held route is therefore the largest change of an endpoint that no edit reaches after a structural run's route, rounded up to a whole ps, 4 ps on the reduced block, and the setup must carry it. Where the setup gives none, the default of 10 ps stands. The record's largest endpoint change stays a floor: a given guard below it is refused, and where it lies above the default, it is rounded up and replaces the default. The reduced block's setup gives 10 ps, above both figures. The full block's setup gives 23 ps, from its held null ECO on the frozen start (22.04 ps at half_SS), because no structural run with the held route has been made at full size.

On the load-store unit the held null ECO of the plan's 52 nets moved no endpoint by more than 6.33 ps (``u_issue.issue_request[84]/D`` at func_FF) and no hold check by more than 0.70 ps (``u_data_buffer[1]/we_in`` at func_SS), floors of 7 and 1 ps. After the structural route of the run above, the endpoints that no edit reaches moved by at most 1.35 ps (a gain at ``u_load_queue.entry_state[16]/D``, func_SS), and the hold checks among them by at most 0.65 ps. ``scripts/unreached_change.py`` gives these figures from the start export, the engine's prediction of the batch and the export after the route. The reroute guard therefore needs 7 ps and the reroute hold guard 1 ps, and the setup's 23 and 7 ps cover both (run record "Load-store unit: engine error and the block's own guards", section "Reroute").

**Leakage margin.** The tool measures leakage in its own sessions, and signoff's figure of the same result can be lower. On the reduced block signoff read 21.9% where the tool read 26.1% ("A first run", cc17a47), a shortfall of 4.2 points, on the full block 37.2% against 39.7% in run 11, 2.5 points (known issue "leakage measure"), and on the load-store unit 36.0% against 37.9% with swaps only, 1.9 points ("A new block or a netlist drop", 4d81812). The 2% rule of step 5 stops recovery only where the tool's own saving is at least the 20% bar plus this margin, so that a run which may miss the bar by signoff's measure keeps its last rounds. The margin is the largest shortfall of signoff's saving against the tool's recorded on the block, rounded up to a whole point, so the reduced block's setup gives 5 points. The default is 4, which covers the full block. Set it with ``margin leakage POINTS``. It only holds back the 2% rule, and never a limit of timing.

**Time budget.** The tool's own time must stay under 40 minutes a block. Routing, the null ECO and signoff's judgement of a release are not counted.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Budget (min)
     - Measured (min)
   * - Input checks, one extraction, six sessions loaded and exported
     - 6
     - 2.1 (62 s and 61 s, run 7); 10.0 (318 s and 280 s, run 6)
   * - Joint plan in the engine
     - 3
     - 0.2 (13 s, run 7); 0.7 (40 s, run 4)
   * - Edits, legalization, fill, supply connection, database written
     - 3
     - about 3 besides the 45-minute route (run 4)
   * - Extraction of the new layout, sessions reloaded
     - 6
     - in the row above (extraction 30 s, run 4)
   * - Check before the detailed route, three at most (reference and edited timing in the six sessions)
     - 5
     - 3.6 (216 s, two checks of 101 s and 79 s, run 7); reduced block 1.6 (two checks, 48.6 s and 33.8 s)
   * - Mend
     - 2
     - 0.6 (33 s, run 7, one engine call and its export); 13.2 in run 4 (793 s), of which the engine's 12 minutes take 28 s from 053a3b6
   * - Flavor recovery, rounds in open sessions
     - 5
     - 25.0 (626, 470 and 404 s for three rounds, run 6)
   * - Outputs written, judgement in fresh sessions
     - 6
     - 6.6 (53 s and 340 s, run 6)
   * - Second attempt of step 3 where the mend sends it round (edits, check, extraction, sessions reloaded, mend)
     - 11
     - not measured
   * - Total
     - 36 (47 with a second attempt)
     - 41.7 for run 6 (swaps only)

A run whose mend sends step 3 round again exceeds the 40-minute aim by its budget, so the structural margins are set to make that rare. Each figure must be measured on the full vector unit in its first end-to-end run. A step that runs over is redesigned rather than its budget moved. The runs named in the table are those of the run record "Vector unit: recovery at full size": run 6 (swaps only, 6c57736) for every step that it has, run 4 (every edit, db74233) for the structural steps, and run 7 (every edit, 56f3159, on the candidate start of calibration run 6 at a load average of 17 to 24, stopped in its second attempt) where it reached a step. The mend's engine was timed again on run 4's exports. Run 6 ran at a load average of 29 to 43 on 15 cores, beside three stock flows of the full block and the reduced block's tests. The same work in a session took it 2.0 to 2.5 times as long as in run 5 (swaps only, 65410ad, the commit before these changes), which ran an hour earlier at a load average of 16 to 31 and took 39.9 minutes with five rounds. On the reduced block, run back to back at one load, 65410ad took 532 s and 6c57736 took 303 s (1,016 and 590 s of processor time). No run has been made on an idle machine, so no total above shows whether the 40 minutes are met. Six sessions at about 3 GB each fit in 48 GB beside a route. The check's row gives the reduced block's run on 600bfaa (ctest ``e2e_reduced_run``), since run 4 had no check before the route. An estimate session took 19.3 s of its first check and 11.2 s of its second, and most of the rest was timing the two states in the six sessions, judging them in the run's own process and undoing the edits.

**Why mends must be few.** At TT an ASAP7 INVx1 leaks 49 pW in RVT, 486 pW in LVT and 5,064 pW in SLVT. A block of 48,000 cells with 3% in SLVT and 10% in LVT leaks about 11.7 uW, three fifths of it in the SLVT cells. The 20% bar is then 2.3 uW, which is about 500 swaps from SLVT to LVT. A mend from LVT to SLVT costs about 4.6 nW, so some 500 mends would cancel the whole bar. This is why step 4 mends only what breaks a bar and leaves reroute noise alone for setup.

Errors
------

Bad or unsupported input stops the tool with exit 2 and one message that names the file and the item. No output is written, and the input database is never changed. ``check`` runs the same checks as ``run``, so run it after every change of the setup or the block. The message reads ``chinook: error: FILE: ITEM: reason``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Check
     - Named in the message
     - What to do
   * - The setup has an unknown command, a wrong argument count or a number that does not parse.
     - setup file, line
     - Correct the line against "Data formats", section "Setup file". An included file is named itself, with its own line.
   * - A file named in the setup is missing or unreadable.
     - the path as the setup resolved it, and the setup item that names it (``database``, ``mode func``)
     - Paths count from the root, not from your shell's folder. Check ``root``, ``FLOW_HOME``, and that the stock run has finished (``build/stock-DESIGN`` points at it).
   * - ``run`` finds no executable engine (``CHINOOK_ENGINE``, or ``build/cmake/engine/chinook-engine`` in the checkout).
     - the first path looked for, ``engine``
     - Build it with ``make engine``, or point ``CHINOOK_ENGINE`` at your build.
   * - The corners are not exactly one typical with at least one slow and one fast.
     - setup file, ``corner``
     - Give each corner its ``-role``.
   * - A flavor has no Liberty at some corner, or a Liberty line names an unknown flavor or corner.
     - setup file, flavor and corner
     - Add the missing ``liberty`` line, or declare the flavor in ``flavors`` and the corner with ``corner`` first.
   * - A master is defined in two Liberty files of one flavor and corner.
     - both Liberty files, the master
     - Name one of the two files (on ASAP7, one of the two ``SIMPLE_RVT_FF`` files).
   * - A master of the database is in no family, or lacks a view at some flavor and corner.
     - database, the master
     - Add the Liberty file that defines the master at that flavor and corner. A macro needs ``macro_liberty`` at every corner.
   * - A given reroute guard is below the noise file's largest endpoint change, a given reroute hold guard is below its largest hold change, ``run`` has no noise file while the edits include ``resize`` or ``remove``, the noise file lacks its ``endpoint_noise`` or ``rerouted_nets`` rows, or it was measured with the other route than the setup's (a record without a ``route`` row counts as ``block``).
     - setup file, ``guard`` or ``noise``
     - Measure the null ECO as "A first run" shows, with the setup's own ``route``, name its ``noise.tsv``, and raise the reroute guard to at least its largest endpoint change or leave the guard out. For a first look, a run with ``edits swap`` needs no noise file.
   * - A cell is not placed.
     - database, the instance
     - The database is not a finished route. Give the stock flow's ``6_final.odb``.
   * - A signal net is not routed.
     - database, the net
     - As above.
   * - A SPEF does not name the layout's nets.
     - SPEF file, the first missing net
     - The SPEF belongs to another layout. Extract the database again, or leave out ``spef`` and let the tool extract.
   * - An SDC creates no clock.
     - SDC file, the mode
     - Name the SDC files of the mode in the order the flow reads them, the one with ``create_clock`` included.
   * - An SDC object matches nothing, or reading an SDC gives any warning.
     - SDC file, the object or warning
     - Correct the SDC so that it reads cleanly on the routed netlist. The tool accepts no warning, because a constraint that matches nothing would leave paths untimed.
   * - A register is unclocked in some scene.
     - the scene, the instance
     - Constrain its clock in that mode, or find why the clock does not reach it (a case value, a missing generated clock).
   * - An export or change list has an unknown format, version or unit, or a record with the wrong field count.
     - the file, the line
     - The file was edited by hand or written by another version of the tool. Write it again with this version.
   * - A change list edit fails its precondition on replay.
     - change list, the line and instance
     - Replay a change list only on the start database of the run that wrote it, with the same setup.
   * - ``judge -signoff`` cannot make a check of the release judgement: a tool is missing, signoff or OpenSTA stops or leaves a report without a section, figure or status that the judgement reads, a report line cannot be read, or ``-start`` names a start of another database or configuration.
     - the report, log or configuration and the item (``figures setup_slack_func_SS_ns``, ``line 12``)
     - "Bars", section "Release judgement", lists every case. Read the named log under ``-out`` (signoff's ``signoff_*.log``, OpenSTA's ``work/sta_SIDE_SCENE.log``). A report that OpenSTA or signoff words differently from the forms that the judgement reads stops it on purpose, so that no pin is lost.
   * - The structural batch rips up more nets than the null ECO of the noise file did (checked in step 3, before routing).
     - noise file, ``rerouted_nets``
     - Measure the null ECO again on the nets of this batch (see "The run") and name the new record.

The SDC checks and the clock check are run again at the judgement, because a removed cell can leave an SDC object matching nothing.

A check that fails after the inputs passed exits 1. No input is changed in this case either.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Message
     - Meaning and what to do
   * - ``chinook: bar failed: ...``
     - The judgement failed a bar, named with its scene, figure and limit. After ``run`` the block is in ``rejected/``. After ``run`` and ``judge`` alike the record has the ``fail`` verdict and ``violations.tsv`` the failing pins, and ``judge -signoff`` names every bar that failed, leakage and area included. Send the record, the violations table and the change list to the tool's owners, because every edit was chosen to pass. Do not use the block.
   * - ``chinook: failed: no state passed every bar in all scenes``
     - Even the start failed its own judgement, so the sessions time the start differently from one load to the next. The change list tried is in ``work/attempted_changes.tsv``.
   * - ``chinook: failed: held route: ...``
     - The held route of ``null_eco``, ``replay`` or ``export -changes`` did not finish, for one of the reasons of "The run", step 3 (the router's report is ``DESIGN.drc`` beside the routed database under ``work/``). ``run`` drops the edits behind such a failure and goes on. The start is unchanged. A replay routes the nets that the run released as ``reroute`` edits, so a replay that fails here does not reproduce the run. Send the change list and the route logs to the tool's owners.
   * - ``chinook: failed: rule check '...' cannot judge DESIGN.odb ...``
     - The setup's ``rule_check`` exited with another code than 0 or 1, or exited 1 without readable ``added`` rows in ``markers.tsv``, so the held route of step 3 has no verdict. Its log is named (``work/structuralS/DESIGN.rule_check.log``). Nothing is written, and the start is unchanged. Mend the command or its inputs and run again.
   * - ``chinook: failed: replay differs from ...``
     - ``replay -compare`` found a netlist or placement different from the run's. The first difference and their number are given.
   * - ``chinook: failed: no chinook-engine found``
     - Build the engine (``make engine``), or set ``CHINOOK_ENGINE``.
   * - ``chinook: failed: engine ... stopped with code N``
     - The engine crashed. Its log is ``work/engine.log``.
   * - ``chinook: internal error: ...``
     - An error in the tool, printed with the Tcl stack. The session logs are under ``work/``.

The launcher itself exits 2 with ``chinook: error: openroad is not on PATH`` when it cannot start OpenROAD.

Background
----------

Flavor assignment under timing is NP-hard, and on a single chain of gates it is a knapsack problem ("Multiple threshold voltage assignment", sections "Definition" and "Reductions"). The engine therefore takes edits in the greedy knapsack order of leakage saved per ps of budget, and the timer checks each batch. A sequential method that swaps first and downsizes afterwards, each under a feasibility check, is described in "ECE 260B Mini Project 2 Report", section 1.1 "Design Methodology". The joint plan of step 3 differs from it on purpose. The control of slew and capacitance violations during discrete gate sizing is discussed in the thesis chapter on discrete gate sizing by Lagrangian relaxation (in Portuguese), Algorithm 6 and Figure 14.
