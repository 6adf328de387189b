chinook user guide
==================

chinook lowers the standard-cell leakage of a block that the stock flow has already routed and extracted, and gives up no timing in any mode at any corner to do it. It moves cells to a less leaky threshold flavor, downsizes drivers that repair left oversized, and removes buffers and hold cells that the routed wires no longer need. The tool chooses each edit itself. It applies the edits with OpenROAD's legalizer and router, extracts the block again, and times the result in fresh processes before it hands you anything.

The tool has two parts. The Tcl package ``chinook`` runs inside ``openroad``. It loads the routed database with the Liberty of each flavor at each corner, the SDC of each mode and the parasitics, exports what the engine needs as text, and applies the edits that come back. The C++ engine ``chinook-engine`` reads the export and the Liberty files, chooses the edits and writes them as an ordered change list. You normally drive both through the launcher ``bin/chinook``.

The file formats named in this guide (setup, export, change list, pinning report, run record) are given in the chapter "Data formats".

How the tool sees a block
-------------------------

A scene is one mode at one corner and is named ``MODE_CORNER`` (``func_SS``). The vector unit has the modes ``func`` and ``half`` and the corners SS, TT and FF, so six scenes. Each scene is timed in an ``openroad`` process of its own with one corner's Liberty and parasitics loaded, because OpenSTA mixes generated-clock latencies between corners that share a session. The six processes run side by side. Setup, hold, slew and capacitance are checked in all six scenes.

Each instance is in one of three classes:

* free, which can be swapped to another flavor or downsized
* buffer (one input and an identity function, delay cells included), which can also be removed
* untouchable, which no edit changes

Untouchable covers the clock network of every mode as the timer traces it, including the source path of each generated clock (the divider's register, the gate after it and the clock mux). It also covers every object that any SDC names, every cell with a pin on a net that reaches a macro pin, dont-touch nets with their drivers and loads, port buffers, and tie, tap, fill and decap cells. The class is taken over all modes together, because a cell that carries a clock in one mode can look idle in the other.

A register is free like any other cell, although its clock pin's capacitance differs between flavors (on ASAP7 by 0.026 to 0.041 fF between SL and R for the flops of the vector unit), so a swap changes the load on its leaf clock net. The engine times that change on the clock side, as described in "Timing model", subsection "Registers". The tree's own cells stay untouchable, and so does every register on a leaf clock net that also clocks an SDC reference pin (the port budgets' ``-reference_pin``) or the source register of a generated clock (reason ``clock_leaf``), because a shift there would move clocks and budgets that the engine does not carry. The reference pins are read from each mode's SDC as its session writes it back, and a register is held where either mode names its leaf.

The engine groups masters into families of one function and pin set. A master's flavor is the flavor of the Liberty file it comes from, never a guess from its name, and its size is its area. A flavor swap is only made between masters with the same LEF footprint (size and pin shapes), so it needs no routing. On ASAP7 the L, R and SL cells of one function and size share their layout. Any other change of master is a resize, which only ever makes a cell smaller and keeps its origin, so the cell fits inside its old place.

A swap is applied inside the open scene sessions with OpenSTA's ``replace_cell``, which keeps the timing graph and the parasitics. ``replace_cell`` gives the new master's arcs to every edge that starts at an input pin, but an edge between two outputs keeps the old master's arc. On ASAP7 FAx1 and HAxp5 have such an arc (CON to SN). In the block test ``tcl_swap_output_arcs`` on the reduced vector unit, the sessions of d5f64a5 read 27.96 ps of late rise delay on it for an FAx1 moved from SL to L, where a fresh session read 33.71 ps. The session therefore deletes each swapped cell with an arc that starts at an output, makes it again with the new master at the same origin and orientation and on the same nets, and reads the parasitics of those nets back from its SPEF, because OpenSTA drops the parasitics of a net whose pins change. The session then times these cells as a fresh session does, and the engine swaps them like any other master. A master without a neighbor flavor of its footprint among the export's masters is not swapped, and the pinning report gives it the rule ``no_swap_master``. HAxp5 in SL is such a master on the vector unit, because HAxp5 in L matches the flow's dont-use list and no cell of the start uses it.

Setup
-----

You describe the block in a setup file. It is a Tcl file with one command a line, and the commands are listed in the chapter "Data formats", section "Setup file".

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Input
     - Setup command
     - Notes
   * - Routed database
     - ``database``
     - The netlist is taken from it. It is read and never written.
   * - Constraints
     - ``mode``
     - One line for each mode, with its SDC files in reading order.
   * - Corners
     - ``corner``
     - Exactly one typical corner and at least one slow and one fast corner.
   * - Flavors
     - ``flavors``
     - Most leaky first.
   * - Cell Liberty
     - ``liberty``
     - Every flavor at every corner. Gzipped files are read directly.
   * - Macro Liberty
     - ``macro_liberty``
     - For each corner. A macro with one view is named at every corner.
   * - Parasitics
     - ``spef``, ``extraction``
     - SPEF of the start is optional. The extraction rules are always needed, because the edited layout is extracted again.
   * - Dont-touch lists
     - ``dont_touch``
     - Added to what the tool finds itself.
   * - Guards and margins
     - ``guard``, ``margin``, ``noise``
     - See "Guards, margins and budgets". ``run`` requires the noise file when the edits include ``resize`` or ``remove``. A run of swaps alone reroutes nothing and needs none.
   * - Edit kinds
     - ``edits``
     - Any of ``swap``, ``resize`` and ``remove``. All three by default.
   * - Threads
     - ``threads``
     - Worker processes and engine threads.

The reroute guard can be left out of the setup. It is then taken from the noise file as the largest endpoint change of the null ECO, rounded up to a whole picosecond. A reroute guard that you give must not be below that largest change. ``check`` judges the noise file only where the setup names one.

The setup below is for the vector unit, with the file placed at the root of the repository. The kit ships two ``SIMPLE_RVT_FF`` files (``211120`` and ``250407``). You must name only one of them, because both define the same cells.

::

    design vecunit
    database build/stock-vecunit/results/asap7/vecunit/base/6_final.odb
    extraction -rules $FLOW_HOME/platforms/asap7/rcx_patterns.rules

    mode func flow/vecunit/func.sdc
    mode half flow/vecunit/half.sdc

    corner SS -role slow
    corner TT -role typical
    corner FF -role fast

    flavors SLVT LVT RVT

    liberty SLVT SS \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    liberty SLVT TT \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz
    liberty SLVT FF \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz
    liberty LVT SS \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    liberty LVT TT \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
    liberty LVT FF \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
    liberty RVT SS \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    liberty RVT TT \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    liberty RVT FF \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz

    macro_liberty SS \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
    macro_liberty TT \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
    macro_liberty FF \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

    guard swap 2
    margin slew 2
    margin cap 2
    noise build/null_eco-vecunit/noise.tsv

    edits swap resize remove
    threads 6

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
     - The whole run. Writes ``changes.tsv``, ``pinning.tsv``, ``record.tsv``, ``violations.tsv`` and ``block/`` under ``DIR``.
   * - ``export``
     - ``-out DIR`` [``-changes FILE``]
     - Exports the start, or the start with the change list applied, as an export folder for the engine.
   * - ``replay``
     - ``-changes FILE -out DIR`` [``-stop route``] [``-compare DIR|FILE``]
     - Applies a change list to the start database in a fresh session, with the same legalize, route and extract steps, and writes ``DIR/block/`` and ``DIR/record.tsv``. With ``-stop route`` it stops before the detailed route (section "Replay").
   * - ``null_eco``
     - ``-nets FILE -out DIR``
     - Rips up and reroutes the listed nets (one a line) with no cell changed, extracts, and writes the rerun noise as ``DIR/noise.tsv`` and the change of each endpoint as ``DIR/noise_endpoints.tsv``.

The engine can also be run by hand on an export folder, which is how you inspect a plan or measure the engine's error. Its binary is ``build/cmake/engine/chinook-engine``.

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
     - ``--export DIR --round N --out CHANGES`` [``--start DIR``] [``--exclude FILE``] [``--trade-seconds S``]
     - One batch of flavor swaps on the current state, with the swap guard, as step ``roundN``, then the round's trades as step ``roundN.trade``, failing when they run past S seconds (default 600). With ``--start`` each scene's WNS and TNS are held to the lower of the start and the current state, as the review holds them, and without it to the current state. Instances listed in the exclude file (one a line) are not swapped in this round.
   * - ``review``
     - ``--start DIR --before DIR --after DIR --changes ROUND_CHANGES --out UNDO``
     - Compares the state after a round with the state before it and with the start, and writes the swap-backs (step ``undo``) for the round's swaps that must be undone. Prints one line for each scene with WNS, TNS and the new hold, slew and capacitance violations.
   * - ``mend``
     - ``--start DIR --after DIR --noise FILE --out CHANGES``
     - After the structural reroute, writes the flavor edits that mend only what breaks a bar.
   * - ``predict``
     - ``--export DIR --changes CHANGES --out PREDICTED``
     - Writes the predicted slack (columns ``scene``, ``pin``, ``check``, ``slack``) of every endpoint and limit pin in every scene after the changes.
   * - ``pinning``
     - ``--export DIR`` [``--changes CHANGES``] [``--start DIR``] [``--dropped DROPPED``] ``--out PINNING``
     - Writes the pinning report for the state. The rules that kept buffers from removal are taken from the start export where ``--start`` is given, with the removals of the change list, and from the export itself otherwise. A removal that names a buffer missing from that export is an input error. Each buffer whose removal is listed in the dropped-edits file gets the rule, scene and item of that row.
   * - ``region``
     - ``--export DIR --changes CHANGES --items ITEMS --rule RULE --out DROPPED``
     - Takes the region of each item on the export's netlist (its fanin cone, every load of every net in that cone and the capturing register), and writes each edit of the change list that lies in a region as a dropped edit with the rule given and the first item whose region holds it.

Both programs use the same exit codes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 0
     - Success. For ``review``, the state after the round with the undo applied is predicted to pass.
   * - 1
     - A check failed: a bar in the judgement of ``run``, a replay that differs from the run, or a ``review`` whose state still fails with the undo applied.
   * - 2
     - Bad or unsupported input. One line ``chinook: error: FILE: ITEM: reason`` (``chinook-engine: error: ...`` from the engine) is printed on stderr, and no output is written.

The run
-------

Before the first run on a block you must measure the rerun noise. Export the start, plan the structural edits with ``chinook-engine plan --structural-only``, list the nets on every pin of each instance the plan removes or resizes, and give that list to ``null_eco``. The record it writes is the setup's noise file. Measure again when a run's structural batch rips up more nets than the null ECO did. The run checks this before it routes and stops with exit 2 if so. A setup that leaves the reroute guard to the record plans with the default 10 ps before the first measurement and with the record's figure after it, which is usually lower and gives a larger batch, so such a setup needs a second null ECO, measured with the first record in the setup. ``export`` and ``check`` take the guard from the record as ``run`` does.

A run then goes through six steps.

**1. Inputs.** Every input check in "Errors" runs before any output is written. The first failure stops the run. When the setup names no SPEF, the start layout is extracted once in a session of its own, because ASAP7 has one rule set for SS, TT and FF, and that session checks placement and routing before it extracts. The six scene sessions are then opened with the parasitics and check the constraints and clocks. Each session reads the SPEF before the SDC, so the port budgets that the SDC takes from the tree's clock arrival see the extracted wires. The sessions stay open, so the start is recorded without loading them again. If a check in them fails, the extracted SPEF is deleted again. ``check`` opens the sessions without parasitics and extracts nothing.

**2. Start.** The start is recorded in the open sessions. The record holds WNS, TNS and hold WNS of each scene, leakage at TT by flavor and cell area. The hold slack of every endpoint and the slack of every slew and capacitance limit pin in each scene are kept as well, so that the result can be compared with the start by endpoint and by pin. The record also holds the flavor mix and the leakage that the block would have with every free cell at RVT, which is the ceiling of what recovery can reach.

**3. Joint plan and structural edits.** The engine plans removals, downsizes and swaps together, so that a downsize never takes slack that a swap would use better. Only the removals and downsizes of that plan are committed in this step, in one batch, with both guards on every target. No two buffers in series are removed in one batch, because the first removal merges the net between them into its neighbor and the second edit would name a net that is gone. Two buffers on one input net can both be removed, except where one of them feeds a port (see "Structural edits"). In a scene that fails at the start, no removal or downsize is made in the fanin cone of a setup endpoint whose slack lies within the reroute guard of the scene's WNS, nor on any load of a net in that cone. The setup bar allows such a scene only its rerun noise, a few hundredths of a ps on the reduced vector unit, which is far below the engine's error on a structural edit and its reroute. The structural targets carry the structural guard and the reroute guard on setup and hold, and the structural margins on slew and capacitance (see "Guards, margins and budgets"). A removal or downsize that raises the slew or load of a pin whose driver the mend could not make faster (a port, an untouchable driver, or a master with no faster flavor, such as one already in the most leaky flavor) must keep twice the structural margin there, because a violation on that pin could only be cleared by routing the block again without the edit.

The Tcl layer loads the stock global-route guides into the router, edits the netlist inside an incremental global route, legalizes with every other cell locked, fills the gaps, and routes the touched nets globally with their wires destroyed. The guides must be in the router before the first edit, because the router takes up a net again only where an edit reconnects it while the incremental route is open. Destroying a net's wires does not mark it, so edits made before the guides are loaded leave every merged net on the guide of its old input net, whose route then misses the pins the net gained (EST-0026 in the estimate). A downsized cell keeps its pins in the same global-route cells, so its nets are not routed globally again and keep their stock guides for the detailed route.

**Check before the detailed route.** The batch is then checked against a better estimate than the engine's. A session of its own loads the start as the route session does, estimates the parasitics of every net from the stock guides of the unedited start, then applies the edits, legalizes, routes the touched nets globally again and estimates them once more (``estimate_parasitics -global_routing``). Its log is ``work/estimate_A_N.log`` for check N of attempt A. Each scene session times the start with the first estimate on the nets whose wires the edits change and the start's extraction on every other net, then applies the batch's netlist edits through OpenDB, takes the second estimate and times the scene again. The difference of the two timings, added to the start's extracted figures, is the checked state, so the estimate's own error on an unedited net does not count as an effect of the edits.

The nets taken from the estimate are the input and output nets of every removed buffer, which become one merged net, and the nets of any cell that the legalizer moved. The nets of a downsized cell keep the start's extraction in both timings, so the check sees the new master on the wire that the cell really drives. Their estimate would come from the unchanged stock guide, and an estimate from a guide overstates the wire capacitance of most nets against the extraction, so the new master would be timed against a heavier wire than the router lays again on the same guide. The estimate of the unedited start does not depend on the batch, so it is made once a run. Each scene reads only the nets it needs with a plain ``read_spef``, which replaces those nets and keeps every other net's parasitics. After each read the sessions check OpenSTA's annotation report: the number of drivers without parasitics must equal the start's, and no driver may be partially annotated, or the run fails, because a net missing from the file would be timed on part of its network.

The checked state is held to the engine's own rules by endpoint and by pin. A setup or hold endpoint that an edit reaches must keep its target (its start slack where it fails at the start, else 0) plus the structural and reroute guards, or lose nothing where it was already below that at the start. A loss below 0.001 ps counts as nothing, because the slacks are written with four decimals. A slew or capacitance limit pin whose value rises must stay the structural margin below its limit, or twice that where its driver cannot be made faster (a port, an untouchable cell or a cell already in the most leaky flavor). Its value is the start's extracted value plus the difference of the two estimates, and its limit is the one of the edited state, because a downsized driver has limits of its own. An item that misses drops every edit in its region, taken on the start netlist: its fanin cone, every load of every net in that cone (the limit pin's own net included) and the capturing register. A removal counts as in the region when its input or output net is. The sessions then undo the batch's netlist edits through OpenDB (a removed buffer is created again with its name and master and its pins and loads are connected back, and a downsized cell gets its old master), read the start's extraction of the touched nets again and time the scene once more. Every endpoint and limit pin must then read its start slack within 0.001 ps, and where one does not, the sessions are loaded again from the start. The estimate session starts again from the start database with the rest of the batch, and the check is repeated, three times at most. After the third check the edits behind the items that still miss are dropped and the rest goes on. An item that misses with no edit in its region is left to the mend. The dropped edits are listed in ``work/prechecked_out.tsv`` with the scene and item that dropped each, and the null-ECO rule on the number of ripped-up nets is applied to the batch that goes on.

The batch that passes is routed in detail in a fresh route session, with the same order of guides and edits. If detailed routing stops on an inaccessible pin (DRT-1231) of a net that was not touched, that net's wires are destroyed as well, the route runs again, and the net goes into the change list as a ``reroute`` edit. The database and DEF are written directly after routing, because extraction drops the router's patches. Extraction then runs in a session of its own, and no output is ever written from a session that extracted.

The detailed route of step 3 covers the whole block, however small the batch. The router first finds the pin access of every unique instance and then sweeps every routing tile of the block in its first two passes, so its time hardly depends on the number of touched nets. On the reduced vector unit a batch of 40 touched nets took 8 minutes with four threads: 1.7 minutes of pin access, 3.1 and 3.0 minutes for the first two passes and 1.9 minutes for the two passes that cleared the last violations. The same batch routed with four and with six threads gave identical wires, so you can shorten the route with the setup's ``threads`` without changing its result. The option ``-no_pin_access`` is not used. It would save the pin access, but a resized cell keeps the access points that the stock route found for its old master. The router's passes are shown in ``work/route_*.log``. Before the detailed route, the route session writes the placed database as ``work/structuralS/DESIGN.placed.odb`` (S is empty for the first attempt and ``_2`` for the second) and the nets that it leaves to the router as ``DESIGN.placed.nets``. The nets that had to be routed again after DRT-1231 are in ``DESIGN.reroute``.

**4. Mend.** The six sessions load the new layout and parasitics, and only what breaks a bar is mended. For setup this is a scene whose WNS or TNS fell by more than the rerun noise. An endpoint with no edit in its fanin cone that moved no more than the null ECO's largest endpoint change is left alone for setup. Hold, slew and capacitance have no such exemption, so every added violation of these is mended. Setup is mended with a faster flavor on the path, hold with a slower flavor on the short path and slew with a faster flavor of the driver. None of these needs routing. The mend must clear every added violation and every setup loss beyond the noise within its time budget.

Where an item is left that the mend cannot clear, the structural edits in its region (as in the check before the route) are dropped, and step 3 runs again from the start database with the rest of the batch and without the first mend's swaps. The block is thus routed once from the start, so the null ECO's figures still hold for it. The items are taken from the mended state as the sessions time it. A hold, slew or capacitance bar gives every pin that it adds. A setup WNS bar gives every endpoint below the scene's WNS limit, and a setup TNS bar gives the endpoints with the largest losses against their targets, as many as account for the scene's TNS beyond its limit. Where no structural edit lies in the regions of the items, a second attempt would route the same batch again, so the whole batch is dropped at once. The run record counts the attempts, and ``work/reverted.tsv`` lists each dropped edit with the item behind it. Step 3 runs twice at most. Where the state after the second attempt still breaks a bar, the whole structural batch is dropped (it is kept in ``work/dropped_structural.tsv``) and flavor recovery starts from the start layout, which passes every bar by definition and needs no route. Every dropped edit, whichever rule dropped it, is also written to ``work/dropped.tsv``, from which the pinning report names the rule behind each buffer kept. The reroute moves nets that no edit touched, so a bar it breaks cannot always be traced to one edit. On the reduced vector unit the half_SS WNS fell by 0.018 ps through a tree net outside the batch, against a measured rerun noise of 0.0033 ps.

**5. Flavor recovery.** On the final wires the engine plans swaps again, in order of leakage saved per ps over all scenes, with the swap guard. Each batch is applied inside the six open sessions, which need no new parasitics because a swap keeps the layout (a remade cell with an arc between two outputs reads its own nets' parasitics again, see "How the tool sees a block"). A round is then reviewed against the state just before it. Where an endpoint or limit pin got worse in the round and broke its target, the round's swaps are undone in a region around it. The region is the item's fanin cone, all loads of every net in that cone (the limit pin's own net included), and the capturing register. Each scene's WNS and TNS are also held to the start, both when swaps are chosen and after each round. A scene that is worse after a round has the round's least valuable swaps (least leakage saved per ps of setup slack lost) undone until both figures hold. Where the reroute already left a scene worse than the start within the rerun noise, recovery may not make it any worse than it was after the mend. In a round with trades, a setup endpoint that failed at the start is held by its scene's WNS and TNS only (see "Trades"). Swaps undone in one round are excluded from the next. Recovery stops after five rounds, after a round that keeps no swap or breaks a bar, or after a round whose kept swaps saved less than 2% of the leakage that all rounds so far have saved (that round included). The saving of a round is the leakage of its swapped cells at the typical corner before the round less their leakage after the undo, as OpenSTA gives it. The block then returns to the last state that passed in all six scenes.

The 2% rule is there because a round after the first small one saves little more and takes as long as any other round. On the full vector unit (run record "Vector unit: recovery at full size", runs 5 and 6) round 3 saved 1.2% of what rounds 1 to 3 saved, and rounds 4 and 5 then took 9 minutes to save 0.12 uW of the 42.4 uW. The rule compares leakage only and never the time a round took, so a run stops after the same round however loaded the machine is.

Each round ends with trades, described under "Trades" below. A trade moves up a cell that a failing endpoint pins and pays the setup TNS it costs with a faster flavor elsewhere on failing paths.

**6. Judgement.** The written block is timed in fresh OpenSTA processes from the files alone and compared with the start by the rules of "Bars". If a bar fails, the run exits with 1 and names the bar, the block is written to ``DIR/rejected/`` rather than ``DIR/block/``, and the record shows the failing verdict.

Swaps come last because they keep the footprint. They need no routing and are checked on the final wires, so the one reroute of step 3 serves the whole run and anything that reroute costs is paid back with flavors. Where the mend sends step 3 round again, the second attempt replaces the first, so the block is still routed once from the start.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``changes.tsv``
     - The change list. Every edit in order of application with its precondition. ``replay`` applies it to the start database in a fresh session and must give an identical netlist and placement, and figures equal to the run's within the rerun noise.
   * - ``block/``
     - The routed block as ``DESIGN.odb``, ``DESIGN.def``, ``DESIGN.v`` and one ``DESIGN_CORNER.spef`` for each corner.
   * - ``pinning.tsv``
     - For every cell left below the least leaky flavor and every buffer or hold cell kept, the scene and path (or limit pin) that pinned it, or the rule that excluded it.
   * - ``record.tsv``
     - Start and result figures of each scene with their verdicts, leakage by flavor, cell area, and the time and peak memory of each step.
   * - ``violations.tsv``
     - Every endpoint or pin that misses a hold, removal, slew or capacitance check in the start or the result, by scene, with both slacks.

Replay
~~~~~~

``replay`` applies the edits up to the change list's last ``route`` line in a route session as the run did, routes and extracts, and then applies the swaps after that line. A list without a ``route`` line is made of swaps only, which are applied to the start database. With ``-compare`` the replay reads the netlist and placement of its block and of the block under the named folder, or of the named database, and fails on any difference.

The detailed route of the whole block takes most of a replay's time and repeats the run's own route. ``-stop route`` therefore stops the replay before it: the edits up to the ``route`` line are legalized and routed globally as in the run, the placed database is written as ``DIR/placed/DESIGN.odb`` with the nets left to the detailed route in ``DIR/placed/DESIGN.nets``, and the later swaps are applied to that database and written to ``DIR/block/`` without parasitics. That block is not routed, and you must not judge it. With ``-compare`` a replay that stopped is compared in its placed state, normally against the run's ``work/structuralS/DESIGN.placed.odb``. A list without a ``route`` line replays as without the option, but no parasitics are extracted.

Bars
----

A release is judged in fresh processes by signoff and OpenSTA, never by the run itself. signoff runs on the result with its own ``--out``, from a configuration whose frozen start is the stock database::

    signoff run signoff/NAME.toml --only timing,power,placement,routing,drc,lvs,equiv,frozen --out DIR

The ``drc`` and ``lvs`` checks read a GDS of the result, which the judgement streams from a DEF of the written database with the stock flow's own ``do-gds`` target, as the stock run streams its ``6_final.gds``. ``equiv`` compares the result's netlist with the stock run's synthesized netlist. The same timing and power checks run on the stock result. signoff gives WNS in each scene and leakage from its power instance table. TNS, the hold slack of each endpoint and the slack of each slew and capacitance limit pin come from a fresh OpenSTA session on the SPEF that signoff extracted, one scene at a time.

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
     - WNS and TNS in each of the six scenes. WNS is the worst negative slack, zero where every setup endpoint of the scene passes, as OpenSTA's ``report_wns`` gives it, and TNS the sum of the negative slacks.
     - Neither is worse than the start by more than that scene's rerun noise.
   * - Hold, slew and capacitance
     - Slack of each hold and removal endpoint and of each slew and capacitance limit pin, in each scene.
     - No endpoint or pin that meets its check at the start misses it in the result. There is no rerun-noise exemption.
   * - Cell area
     - Total standard-cell area.
     - The result is not larger than the start.

The third bar is judged by endpoint and by pin, never by a count or by hold WNS. A block can keep its hold WNS and its violation count while one endpoint is cleared and another broken. The signoff checks of placement, routing, DRC, LVS, equivalence and the frozen comparison (ports, logic and clock tree unchanged, placement unchanged except the cells the change list names) must pass as well.

Timing model
------------

The engine never times the block from scratch. It starts from OpenSTA's arrivals, slacks, slews and arc delays in each scene and adds only the change that an edit makes. A swapped cell gets, on each arc, the difference between the new and old masters' Liberty tables at the exported input slew and load. A change of input capacitance reaches the driver upstream in the same way. Changes travel forward through the fanout, scene by scene, until they fall below 0.1 ps, and the scene's derates scale every difference.

Each arc into a gate is placed by the slack of its input pin rather than by its arrival, because a pin's latest arrival and its worst slack often come from different paths (a crossing under ``set_max_delay -ignore_clock_latency`` beside a same-clock path). A side input then lands below the gate's arrival by the extra slack it has, and a slowdown on it reaches the output only once that slack is used up.

A pin's budget is its slack against the targets of the endpoints in its fanout. Because the export gives one slack per pin, the engine cannot tell which endpoint a side path feeds. Two paths of one clock from different launch registers can differ by 9 ps of CRPR credit at the same endpoint. The budget is therefore the pin's worst slack plus the smallest relaxation of any endpoint in its fanout, where the relaxation of an endpoint that fails at the start is its start slack taken as positive, and that of a passing endpoint is 0. This is a lower bound for every endpoint downstream. A pin whose fanout holds a passing endpoint keeps its plain slack as its budget.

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
* An edited driver (D after a merge, or a downsized cell) is timed in the setup view on the new master's own tables at its full new load. Its late arc delay is the larger of the exported delay moved by the table difference and the table value at the full load, both with the scene's cell derate. Its slew is the table slew at the full load times the ratio of the exported slew to the old master's table slew at the exported load, where that ratio is above 1. For D after a merge the ratio is the largest of its own and that of each removed buffer's output, because D now drives the buffer's wire, and on a long resistive wire OpenSTA's slew stands further above the table slew than at D's short input net. The exported figures come from OpenSTA's effective capacitance, which a weaker driver sees closer to the full load, so a difference of two table values taken at the full load understates the change.
* Merging adds the capacitance of *b* at the point where B's input was. Every sink of *a* gets a wire delay of at most its exported wire delay plus wire_res(a) times load(B.Y), with the scene's late net derate. A sink of *b* gets the exported wire delay of *a* to B's input, plus wire_res(a) times load(B.Y), plus its exported wire delay of *b* from B's output. The total resistance of *a* bounds the resistance of any path through it, so these are upper bounds where the router's new net is no longer than the two old ones joined at B.
* The slew at such a sink is the new slew of D, plus the exported slew degradation along the old path (the sink's slew less its driver's, on *a*, and on *b* as well for a sink of *b*, each taken as 0 where negative), plus ln 9 times the added wire delay above.
* Hold takes the lower bound, as before: D sees the pins of the merged net and no wire, since the new route may take any layer and the export gives no capacitance per um that bounds it from below. Each sink's own wire delay in the early view is taken as zero, because the router may lay the new net on any layer and no resistance per um bounds its delay from below. The early view of an edited driver keeps the exported figures moved by the table difference.
* Two buffers on one input net can both be removed, each adding its output load at its own input pin and wire_res(a) times the sum of both output loads on every sink. Two buffers in series are never removed in one batch. A removal whose output net feeds a port keeps the output net's name and moves D's pins onto it, so no second buffer on the same input net is removed with it.

The pinning report names, for every buffer kept, the path and scene that pinned it, or the rule that kept it (``shared_net`` for a buffer in series with one removed or on the input net of a removal that feeds a port, ``worst_cone`` for a cell in the cone of an endpoint near its scene's WNS, ``locked`` for a locked cell). A buffer at the least leaky flavor is given ``locked`` or ``worst_cone`` first, because the plan never tries it. Otherwise its removal is tried in the final state with the structural guard, and the path or limit pin that blocks it is named. A buffer that nothing blocks gets ``shared_net`` where that rule applies, and the path with the least budget through it where not. A buffer below the least leaky flavor is reported for its flavor, like any other cell. A buffer whose removal the check before the route dropped, or a mend attempt dropped, is reported with the scene and item that dropped it (rules ``prechecked`` and ``reverted``), and where the whole batch was dropped, with the first failing item of the bar that dropped it (rule ``batch_dropped``).

These figures only choose and review edits. OpenSTA decides whether an edit stands.

Trades
------

A cell on the worst path into an endpoint that fails at the start has no budget, so plain recovery leaves it at its flavor. On the reduced vector unit this pinned most of the leakage. After five rounds of plain recovery 1,084 of the 1,361 SLVT cells left sat on such paths, and the run reached 15.2% by its own measure (e2e_reduced of the landing before trades, README known issues). The setup bar, however, is a scene's WNS and TNS and not each failing endpoint's own slack. A trade uses that freedom in two steps:

1. A pinned cell moves up a flavor (the seller). It may slow failing endpoints. Its predicted TNS cost, taken 1.25 times to cover the engine's error, must fit in each scene's TNS above its limit, which is the lower of the scene's TNS at the start of the run and when the round began, as in the review. Every endpoint that the trade slows must stay at least the swap guard above the scene's WNS limit, taken the same way, whether the scene fails or not.
2. Where the TNS does not fit, faster flavors are bought. A buyer is a cell on a path that fails setup that moves one flavor faster (more leaky) and gains setup TNS. Buyers are tried in order of leakage cost per ps of TNS gained, four at most for one seller, and only while a buyer's cost per ps, taken 1.25 times, is below the seller's leakage saved per ps of TNS cost. The buyers' gain counts 1/1.25 times in each scene, and the trade is kept only when 1.25 times the buyers' leakage is below the seller's saving. Costs and gains per ps are summed over the scenes for ranking, and each scene must fit on its own.

A trade is judged and committed as one edit, the buyers with their seller. A seller that does not fit after its fourth buyer is refused, and none of its buyers is kept. A buyer serves one trade only. Sellers go in order of leakage saved per ps of TNS cost. After the last seller, buyers whose TNS went unspent are moved back, latest first, where the move back passes the same checks. Trades always run to the last seller, so the result does not depend on the machine's load. A round whose trades run past ``--trade-seconds`` (600 s by default) fails instead. Every other rule of a swap still holds in a trade. A pin whose fanout holds an endpoint that passes at the start keeps the swap guard against that endpoint, and hold, slew and capacitance keep their guard and margins in every scene. Only failing endpoints lose their own target. Trades are cheap where a small RVT or LVT cell on a shared path buys the TNS for several large SLVT cells on its branches, as in the example of "Multiple threshold voltage assignment", section "Examples", where gates on both paths cost slack on both.

Traded swaps carry the step ``roundN.trade`` in the change list. In the review of a round with trades, a setup endpoint that failed at the start and got worse undoes nothing by itself, whichever swap of the round slowed it. The round is then held by the scene's WNS and TNS, whose undo takes back the least valuable swaps first and never a buyer, because undoing a faster flavor gives back no slack. After the undos around broken items, every scene's WNS and TNS are held again, whatever caused the undo, so a buyer undone for hold, slew, capacitance or a passing endpoint takes sellers back with it. A round whose state breaks a bar ends recovery, and the block returns to the last state that passed, because the next round's limits would be taken from a failing state. Hold, slew, capacitance and passing setup endpoints are reviewed as before, and around them every swap of the round is undone, buyers included.

This departs from the architecture, which keeps each failing endpoint at its start slack. The bars are met either way, and without trades the leakage bar was out of reach on a block whose stock repair left most of its SLVT cells on failing paths.

Guards, margins and budgets
---------------------------

The engine predicts an edit's effect from OpenSTA's figures and its own table lookups, and the router changes wires it never edited. Two guards and two margins cover these errors when edits are chosen. They are never applied when a result is judged.

**Swap guard.** A swap is chosen only when every pin it reaches keeps at least the swap guard of budget in every scene. It starts at 2 ps. After a measured run it is set to the largest optimistic difference (the engine's predicted slack above OpenSTA's) over all setup and hold endpoints in all scenes, rounded up to a whole ps. Pessimistic differences do not count, because they only cost recovery. To measure it, run ``chinook-engine predict --export BEFORE --changes work/roundN.tsv`` for each round of a run, where BEFORE is the export the round started from (``start``, or the previous ``roundN_undone`` or ``roundN``), and compare the predicted slacks with ``endpoints_S.tsv`` in ``work/export/roundN``. On the reduced vector unit (both modes, swaps only, registers free) the largest optimistic difference over five rounds was 7.16 ps of setup at func_SS, so its setup uses a guard of 8 ps (run record "Reduced vector unit: register swaps"). An earlier run in mode func alone, with every register untouchable, had given 3.12 ps at TT and a guard of 4 ps.

**Slew and capacitance margins.** The engine keeps each predicted slew and load at least the margin below its limit. If the engine underestimates by a fraction *e*, a margin *m* holds when (1 - *m*)(1 + *e*) is at most 1, that is when *m* is at least *e* / (1 + *e*). In the case that set the first value, an LVT INVx2 driving 44 fF was predicted at 318 ps against a 320 ps limit and read 322 ps in OpenSTA. That is *e* = 1.3%, which needs *m* of at least 1.3%, so both margins start at 2%. With 2% the engine stops at 313.6 ps, which reads at most 317.7 ps. Each margin is then set from the measured largest relative error over limit pins, with the formula above, rounded up to a whole percent. On the reduced vector unit the largest slew underestimate, measured as for the swap guard, was 6.2 ps at SS on the net of an HAxp5 SN pin. That is 1.9% of the 320 ps limit and needs 2% by the formula above. The largest capacitance underestimate was 0.04% of its limit. Both margins therefore stay at 2%.

**Structural guard and margins.** A removal or downsize is chosen with the structural guard plus the reroute guard on every setup and hold target it reaches, and with the structural margins on slew and capacitance. They are set in the setup with ``guard structural PS``, ``margin structural_slew PERCENT`` and ``margin structural_cap PERCENT``, and default to the swap guard and to twice the slew and capacitance margins. Each is set from the error measured on a full-size run of structural edits, the engine's prediction and the pre-route estimate each against the extraction after the route. The guard is the largest optimistic setup or hold error rounded up to a whole ps, as for the swap guard. A structural margin is the largest underestimate of a slew or load taken as a share of the limit, rounded up to a whole percent. The swap rule *m* at least *e* / (1 + *e*) takes *e* as a share of the predicted value, which a structural edit's error is not: run 4's _096482_/Y was predicted at 153.7 ps and read 224.8 ps, an error of 22.2% of the 320 ps limit and of 46% of the prediction.

On the full vector unit these figures were set on the batch of run 4 (132 removals and 223 downsizes), which is therefore their calibration data. A later full-size run is their independent check. The engine of bf98fb2 predicted the batch from run 4's start export, and the prediction was compared with OpenSTA's export of the routed and extracted batch::

    scripts/engine_error.py build/cmake/engine/chinook-engine work/export/start work/dropped_structural.tsv \
        work/export/structural OUT --edits remove,resize

The largest optimistic error over setup and hold endpoints was 20.96 ps of setup at func_SS and half_SS, so the structural guard is 21 ps. The largest slew underestimate was 54.95 ps at SS on ``_096482_/Y``, 17.2% of its 320 ps limit, so the structural slew margin is 18%. The largest capacitance underestimate was 3.86 fF on ``_075833_/Y``, 8.4% of its 46.08 fF limit, so the structural capacitance margin is 9%. Both pins drive a net merged by a removal that the router laid 37% and 26% longer than the two old nets joined, beyond what the bounds of "Structural edits" assume. The worst slew error on a net that no edit touched was 40.5 ps (12.7% of the limit), so much of these margins pays for the reroute rather than for the engine. The reroute is also covered by the reroute guard, which is added to the structural guard, so setup and hold targets carry it twice. The pre-route estimate was not measured at full size. The full block's setup gives ``guard structural 21``, ``margin structural_slew 18`` and ``margin structural_cap 9`` (run record "Vector unit: recovery at full size", section "Engine error on run 4's structural batch").

**Reroute guard and rerun noise.** These come from the null ECO. The rerun noise of a scene is the change of its WNS and of its TNS in that run, and it is the allowance of the setup bar. The reroute guard is the largest change of any endpoint's slack in any scene, rounded up to a whole ps. It is added to the swap guard for the structural edits of step 3, which must survive a reroute and the engine's error together. The null ECO is measured once a block, and again when a batch rips up more nets than the measured one. On the full vector unit a null ECO of 785 nets moved func_SS by 0.77 ps of WNS and 112.8 ps of TNS, half_SS by 0.15 ps and 1.17 ps, and one endpoint by up to 11.52 ps (func_FF), so its setup gives a reroute guard of 12 ps (run record "Vector unit: recovery at full size", section "Null ECO (run 3)").

**Time budget.** The tool's own time must stay under 40 minutes a block. Routing, the null ECO and signoff's judgement of a release are not counted.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Budget (min)
     - Measured (min)
   * - Input checks, one extraction, six sessions loaded and exported
     - 6
     - 10.0 (318 s and 280 s, run 6)
   * - Joint plan in the engine
     - 3
     - 0.7 (40 s, run 4)
   * - Edits, legalization, fill, supply connection, database written
     - 3
     - about 3 besides the 45-minute route (run 4)
   * - Extraction of the new layout, sessions reloaded
     - 6
     - in the row above (extraction 30 s, run 4)
   * - Check before the detailed route, three at most (reference and edited timing in the six sessions)
     - 5
     - not measured at full size; reduced block 1.6 (two checks, 48.6 s and 33.8 s)
   * - Mend
     - 2
     - 13.2 (793 s, run 4), of which the engine's 12 minutes take 28 s from 053a3b6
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

A run whose mend sends step 3 round again exceeds the 40-minute aim by its budget, so the structural margins are set to make that rare. Each figure must be measured on the full vector unit in its first end-to-end run. A step that runs over is redesigned rather than its budget moved. The runs named in the table are those of the run record "Vector unit: recovery at full size": run 6 (swaps only, 6c57736) for every step that it has, and run 4 (every edit, db74233) for the structural steps. The mend's engine was timed again on run 4's exports. Run 6 ran at a load average of 29 to 43 on 15 cores, beside three stock flows of the full block and the reduced block's tests. The same work in a session took it 2.0 to 2.5 times as long as in run 5 (swaps only, 65410ad, the commit before these changes), which ran an hour earlier at a load average of 16 to 31 and took 39.9 minutes with five rounds. On the reduced block, run back to back at one load, 65410ad took 532 s and 6c57736 took 303 s (1,016 and 590 s of processor time). No run has been made on an idle machine, so no total above shows whether the 40 minutes are met. Six sessions at about 3 GB each fit in 48 GB beside a route. The check's row gives the reduced block's run on 600bfaa (ctest ``e2e_reduced_run``), since run 4 had no check before the route. An estimate session took 19.3 s of its first check and 11.2 s of its second, and most of the rest was timing the two states in the six sessions, judging them in the run's own process and undoing the edits.

**Why mends must be few.** At TT an ASAP7 INVx1 leaks 49 pW in RVT, 486 pW in LVT and 5,064 pW in SLVT. A block of 48,000 cells with 3% in SLVT and 10% in LVT leaks about 11.7 uW, three fifths of it in the SLVT cells. The 20% bar is then 2.3 uW, which is about 500 swaps from SLVT to LVT. A mend from LVT to SLVT costs about 4.6 nW, so some 500 mends would cancel the whole bar. This is why step 4 mends only what breaks a bar and leaves reroute noise alone for setup.

Errors
------

Bad or unsupported input stops the tool with exit 2 and one message that names the file and the item. No output is written, and the input database is never changed. ``check`` runs the same checks as ``run``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Named in the message
   * - The setup has an unknown command, a wrong argument count or a number that does not parse.
     - setup file, line
   * - A file named in the setup is missing or unreadable.
     - setup file, the path
   * - The corners are not exactly one typical with at least one slow and one fast.
     - setup file, ``corner``
   * - A flavor has no Liberty at some corner, or a Liberty line names an unknown flavor or corner.
     - setup file, flavor and corner
   * - A master is defined in two Liberty files of one flavor and corner.
     - both Liberty files, the master
   * - A master of the database is in no family, or lacks a view at some flavor and corner.
     - database, the master
   * - A given reroute guard is below the noise file's largest endpoint change, ``run`` has no noise file while the edits include ``resize`` or ``remove``, or the noise file lacks its ``endpoint_noise`` or ``rerouted_nets`` rows.
     - setup file, ``guard`` or ``noise``
   * - A cell is not placed.
     - database, the instance
   * - A signal net is not routed.
     - database, the net
   * - A SPEF does not name the layout's nets.
     - SPEF file, the first missing net
   * - An SDC creates no clock.
     - SDC file, the mode
   * - An SDC object matches nothing, or reading an SDC gives any warning.
     - SDC file, the object or warning
   * - A register is unclocked in some scene.
     - the scene, the instance
   * - An export or change list has an unknown format, version or unit, or a record with the wrong field count.
     - the file, the line
   * - A change list edit fails its precondition on replay.
     - change list, the line and instance
   * - The structural batch rips up more nets than the null ECO of the noise file did (checked in step 3, before routing).
     - noise file, ``rerouted_nets``

The SDC checks and the clock check are run again at the judgement, because a removed cell can leave an SDC object matching nothing.

Background
----------

Flavor assignment under timing is NP-hard, and on a single chain of gates it is a knapsack problem ("Multiple threshold voltage assignment", sections "Definition" and "Reductions"). The engine therefore takes edits in the greedy knapsack order of leakage saved per ps of budget, and the timer checks each batch. A sequential method that swaps first and downsizes afterwards, each under a feasibility check, is described in "ECE 260B Mini Project 2 Report", section 1.1 "Design Methodology". The joint plan of step 3 differs from it on purpose. The control of slew and capacitance violations during discrete gate sizing is discussed in the thesis chapter on discrete gate sizing by Lagrangian relaxation (in Portuguese), Algorithm 6 and Figure 14.
