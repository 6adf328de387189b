Data formats
============

chinook passes data between its Tcl layer and its engine as plain text, so that every step can be read, diffed and replayed by hand. This chapter gives the exact formats of the setup file, the export, the change list, the pinning report and the run record. The commands that write and read them are described in the user guide.

Common rules
------------

Every table is a UTF-8 text file with one record a line and fields separated by a single tab. The first line is the format line, the second the column names, and the rest are records::

    #chinook export 1 instances time=ps cap=fF length=um power=pW res=ohm
    name	master	x	y	orient	status	class	reason

The format line names the format (``export``, ``changes``, ``pinning``, ``record``), its version, the table and the units. A reader must reject a file whose format, version or unit it does not know, and must reject a record whose field count differs from the header. A missing value is written as ``-``. Numbers are written in C locale with at most four decimals. Instance, net and pin names are written as OpenDB gives them, without escapes. A pin is named ``INSTANCE/PIN``, and a top-level port by its bare name.

Version 1 uses the units ps, fF, um, pW and ohm, and no others.

Setup file
----------

The setup is a Tcl file that the Tcl layer reads in a safe interpreter, with one command a line. Paths are relative to the root folder unless absolute, and ``$FLOW_HOME`` and ``$PDK_ROOT`` are expanded. The root is the setup file's folder unless ``root`` names another, and every OpenROAD session runs in it, so SDC files that source other files by relative path read the same files as in the flow.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``design NAME``
     - top module
   * - ``database FILE``
     - the routed start database (.odb); it is read and never written
   * - ``spef CORNER FILE``
     - optional parasitics of the start layout for one corner; without it the tool extracts
   * - ``root DIR``
     - the folder that paths are taken from and sessions run in, relative to the setup file's folder
   * - ``include FILE``
     - reads another setup file in place, named relative to the file that includes it; its paths count from the same root, and it must not set ``root`` itself
   * - ``extraction -rules FILE [-layer_rc FILE]``
     - the OpenRCX rules used for every extraction, and a Tcl file of ``set_layer_rc`` commands sourced before it (the via resistances)
   * - ``routing -signal LAYERS -clock LAYERS [-adjustment FRACTION]``
     - the routing layers (``M2-M7``) and the global-route capacity adjustment used when edits are routed
   * - ``route held|block``
     - the detailed route of edits: only the edited nets with every other net held (``held``, the default), or the whole block (``block``)
   * - ``rule_check WORD...``
     - a command, run in the root folder, that judges each routed result of step 3 against the start; the tool appends ``--start FILE --result FILE --out DIR``, and the command exits 0 where nothing is added, 1 with the added markers in ``DIR/markers.tsv`` (columns ``change``, ``rule``, ``x1_um``, ``y1_um``, ``x2_um``, ``y2_um`` first, change ``added``), or with any other code where it cannot judge
   * - ``mode NAME FILE...``
     - the SDC files of one mode, in the order they are read
   * - ``corner NAME -role slow|typical|fast``
     - a corner; exactly one typical corner, at least one slow and one fast
   * - ``flavors NAME...``
     - the threshold flavors from the most to the least leaky (``SLVT LVT RVT``)
   * - ``liberty FLAVOR CORNER FILE...``
     - the Liberty files of one flavor at one corner (gzip allowed)
   * - ``macro_liberty CORNER FILE...``
     - Liberty files of macros at one corner
   * - ``dont_touch -nets PATTERN... | -instances PATTERN...``
     - objects that no edit may change, besides those the tool finds itself
   * - ``dont_use PATTERN...``
     - masters (glob patterns) that no edit may introduce, normally the flow's own dont-use list; a master an instance already uses stays available to it
   * - ``guard swap|reroute|structural|structural_hold|reroute_hold PS``
     - the guards, in ps (default 2 and 10, the swap guard for structural, and the structural and reroute guards for their hold forms)
   * - ``margin slew|cap|structural_slew|structural_cap PERCENT``
     - the margins kept below slew and capacitance limits by swaps (default 2 each) and by removals and downsizes (default twice the swap margins)
   * - ``margin leakage POINTS``
     - the leakage margin above the 20% bar, in percentage points of the start's leakage, below which the 2% rule does not stop recovery (default 4)
   * - ``noise FILE``
     - the null-ECO record whose per-scene WNS and TNS changes set the rerun noise
   * - ``edits swap resize remove``
     - the kinds of edit the run may make (default: all three)
   * - ``threads N``
     - worker processes and engine threads

A scene is a mode at a corner and is named ``MODE_CORNER`` (``func_SS``).

Export
------

The Tcl layer exports one folder per state of the block. The engine reads it with the Liberty files that the manifest names. A run keeps each recovery round in ``work/export/roundN`` as OpenSTA timed it before the review, and where the review undid swaps, the state after the undo in ``work/export/roundN_undone`` beside it. Where the scene-level undo ran a second time on the timed state, the state after that is ``work/export/roundN_undone2``, whose manifest also names the state ``round<N>_undone``. The next round starts from the last of them.

``manifest.tsv`` has the columns ``key`` and ``value`` and one record per item:

.. list-table::
   :header-rows: 1

   * - key
     - value
   * - ``design``
     - top module
   * - ``state``
     - ``start``, ``structural``, ``mend``, ``round<N>``, ``round<N>_undone`` or ``final``
   * - ``flavors``
     - comma-separated, most leaky first
   * - ``scene``
     - ``NAME,MODE,CORNER,ROLE``
   * - ``liberty``
     - ``FLAVOR,CORNER,FILE`` (one record per file)
   * - ``macro_liberty``
     - ``CORNER,FILE``
   * - ``guard_swap``, ``guard_reroute``, ``guard_structural``, ``guard_structural_hold``, ``guard_reroute_hold``
     - ps. An engine reading an export without the two hold keys takes the structural and reroute guards for them
   * - ``margin_slew``, ``margin_cap``, ``margin_structural_slew``, ``margin_structural_cap``
     - percent
   * - ``table``
     - the file name of each table below that is present

A file path in the manifest is absolute, relative to the export folder, or begins with ``$FLOW_HOME`` or ``$PDK_ROOT``, which the reader expands from the environment. Hand-written exports use the last two forms, so that they do not depend on one machine.

``masters.tsv``: ``name``, ``width``, ``height``, ``footprint``, ``lef_class``. The footprint is a hash of the LEF size and every signal pin's shapes, so two masters with the same footprint can be swapped without routing. Every master of the database is listed, used or not, because the engine picks swap and resize targets from this table.

``instances.tsv``: ``name``, ``master``, ``x``, ``y`` (origin in um), ``orient``, ``status`` (``PLACED``, ``FIRM``, ``LOCKED``), ``class`` (``free``, ``buffer``, ``untouchable``), ``reason``. The reason of an untouchable instance is one of ``clock``, ``clock_source``, ``sdc``, ``macro``, ``macro_boundary``, ``dont_touch``, ``port_buffer``, ``physical``, ``clock_leaf``.

``nets.tsv``: ``name``, ``driver``, ``sinks`` (comma-separated pins and ports), ``flags`` (comma-separated: ``clock``, ``dont_touch``, ``special``, ``macro``, or ``-``), ``wire_cap`` (fF, total extracted wire capacitance without pins), ``wire_res`` (ohm, total). Pin locations are in ``pins.tsv``.

``pins.tsv``: ``pin``, ``net``, ``direction`` (``in``, ``out``), ``x``, ``y`` (um), ``cap`` (fF, pin capacitance at the typical corner).

For each scene ``S``, ``timing_S.tsv`` has one record per pin: ``pin``, ``arr_rise_late``, ``arr_fall_late``, ``arr_rise_early``, ``arr_fall_early``, ``req_rise_late``, ``req_fall_late``, ``req_rise_early``, ``req_fall_early``, ``slew_rise``, ``slew_fall``, ``load`` (fF, total load on an output pin, else ``-``), ``max_slew``, ``max_cap`` (the tighter of Liberty and SDC, ``-`` where there is none), ``constant`` (``0``, ``1`` or ``-`` from case analysis). Late times are the setup view and early times the hold view, both with the scene's derates applied. A required time of ``-`` means that the pin reaches no endpoint in that view. The required time is the arrival plus the pin's worst slack for that transition (less the slack in the hold view), so the difference of the two is the pin's slack. Top-level ports are listed by their bare names. A pin has one arrival and one slack in each view, so where paths of two clocks, or two launch registers with different CRPR credit, pass one pin, the arrival and the slack can belong to different paths. The engine allows for this when it sets budgets (user guide, "Timing model").

``crpr_S.tsv``: ``pin``, ``slack_rise_late``, ``slack_fall_late``, ``slack_rise_early``, ``slack_fall_early``, the pin's worst slack in each view and transition with CRPR switched off in the scene session (``sta::set_crpr_enabled 0``), so without any CRPR credit, and ``-`` where the pin has no slack in that view. Only pins with at least one slack are listed. The session writes this table after every other table of the scene and then switches CRPR on again, so the other tables and every later timing keep their credit. The table is new in this version of the export and starts at version 1. The other tables keep version 1, because their columns are unchanged. The manifest lists the table where it is present, and an engine reading an export without it takes every pin's slack as it is (user guide, "Timing model").

``arcs_S.tsv``: ``instance``, ``from``, ``to``, ``delay_rise_late``, ``delay_fall_late``, ``delay_rise_early``, ``delay_fall_early``, ``sense``, where rise and fall name the output transition and the sense is ``positive_unate``, ``negative_unate`` or ``non_unate``. Every combinational and clock-to-output arc of every instance is exported, so the engine can build the whole timing graph from the arcs and the nets. A net's wire delay to each sink is the sink's arrival less the driver's. There is one record per input and output pin pair. Where OpenSTA has several arcs for a pair (a non-unate cell or conditional arcs), the late columns take the largest delay, the early columns the smallest, and the sense is ``non_unate`` unless every arc has the same sense. Asynchronous set and clear arcs are left out. Delays are OpenSTA's delay calculation multiplied by the scene's cell derates (the ``cell`` record of ``derates_S.tsv``), so they add up along a path as the arrival times do.

``endpoints_S.tsv``: ``pin``, ``check`` (``setup``, ``hold``, ``recovery``, ``removal``), ``clock``, ``slack``.

``derates_S.tsv``: ``kind`` (``cell``, ``net``), ``early``, ``late`` (factors, such as 0.95 and 1.05).

``limits_S.tsv``: ``pin``, ``kind`` (``slew``, ``cap``, ``fanout``), ``value``, ``limit``, ``slack``, for every pin with a limit at that scene, so that violations are compared by pin and never by count.

Change list
-----------

The change list is the ordered record of every edit, with its precondition. Replay applies it from the first line to the last on the start database.

::

    #chinook changes 1 list time=ps cap=fF length=um power=pW res=ohm
    step	edit	instance	old	new	x	y	orient	nets

.. list-table::
   :header-rows: 1

   * - edit
     - fields
     - precondition
   * - ``swap``
     - instance, old master, new master
     - the instance exists with the old master, and both masters have one footprint
   * - ``resize``
     - instance, old master, new master, x, y, orient
     - the instance exists with the old master; the new master fits inside the old one at its origin
   * - ``remove``
     - instance, old master, ``-``, ``-``, ``-``, ``-``, nets as ``INPUT_NET,OUTPUT_NET,KEPT_NET``
     - the instance exists with that master and is a buffer between the two nets
   * - ``reroute``
     - ``-`` in the instance and master fields, nets as a comma-separated list
     - the nets exist
   * - ``route``
     - every field ``-``
     - marks where the legalize, route and extract steps run

A removal connects the buffer's loads to the net that drives it, so ``KEPT_NET`` is ``INPUT_NET``. Where a port is among the loads, the driver's pins move to the output net instead, so that the port keeps its net name, and ``KEPT_NET`` is ``OUTPUT_NET``. Two buffers in series are never removed in one change list. Two buffers on one input net can both be removed, and both rows then name that net as ``INPUT_NET`` and ``KEPT_NET``, but a removal that keeps its ``OUTPUT_NET`` for a port has no second removal on its input net.

``step`` names the step of the run that made the edit (``structural``, ``mend``,  ``round1`` to ``round5``, ``round1.trade`` to ``round5.trade`` for the trades of a round, ``undo``). An undone swap is written as a second swap back to the old master, so the list stays a plain sequence.

Dropped edits
-------------

A structural edit that the run takes out of its batch is written with the rule, scene and item that dropped it::

    #chinook changes 1 dropped time=ps cap=fF length=um power=pW res=ohm
    step	edit	instance	old	new	x	y	orient	nets	rule	scene	pin	check	slack	target

The first nine columns are those of the change list, and the edit is ``remove`` or ``resize``. ``rule`` is ``prechecked`` (the check before the detailed route), ``reverted`` (an item that the mend could not clear), ``route_blocked`` (a held route that failed on a pin or net that the edit owns) or ``batch_dropped`` (the whole batch, after the second attempt, where no edit lay in a failing item's region or owned what a failed route named, or where the route rerouted more nets than the null ECO). ``pin`` and ``check`` name the item (``setup``, ``hold``, ``recovery``, ``removal``, ``slew`` or ``cap``), and ``slack`` and ``target`` are its slack in that check and the slack it had to keep. For a limit pin they are the limit less the value and the margin kept below the limit. A ``route_blocked`` edit carries ``-`` as its scene, the pin or net that the failure named as its pin, the check ``route`` and ``-`` as slack and target. A ``batch_dropped`` edit carries the first item of the first bar that failed, or that of a failed route in the form of ``route_blocked``. Where the route rerouted more nets than the null ECO, it carries the item ``-``, ``-``, ``nets``, the number of ripped-up and released nets and the number that the null ECO rerouted.

A run writes ``work/prechecked_out.tsv`` after each check before the route, ``work/reverted.tsv``, ``work/route_blocked.tsv`` and ``work/dropped_structural.tsv`` where their rules drop edits, and ``work/dropped.tsv`` with every dropped edit before it writes the pinning report, which reads that file.

The items whose regions ``chinook-engine region`` takes are a pin list of their own, with the same meaning of the last five columns::

    #chinook record 1 items time=ps cap=fF length=um power=pW res=ohm
    scene	pin	check	slack	target

The nets that a held route laid, which ``region`` and ``mend`` read with the SPEF of its extraction, are a table of their own::

    #chinook record 1 routed time=ps cap=fF length=um power=pW res=ohm
    net	instance

Each record gives a net that the route laid and the instance of the structural edit behind it: the kept net of a removal, every net of a downsized cell, and a released net once for each edit that owns a pin or net that its release named, or once for every edit of the batch where the release named none. A run writes it as ``work/structuralS/routed.tsv`` (S as for the structural folder) where the setup routes ``held``.

Pinning report
--------------

``pinning.tsv`` has one record for every free or buffer instance that is left below the least leaky flavor, every buffer that is kept, and every untouchable instance::

    #chinook pinning 1 report time=ps cap=fF length=um power=pW res=ohm
    instance	master	flavor	kind	scene	startpoint	endpoint	slack	target	rule

``kind`` is ``setup``, ``hold``, ``slew``, ``cap`` (a path or limit pinned it), ``trade_wns``, ``trade_tns``, ``trade_buyer``, ``trade_open`` (a trade refused or kept it, or would still take it, user guide, "Trades"), or ``rule`` (a class or a rule of the structural plan excluded it, named in ``rule``). The rules of the structural plan are ``shared_net``, ``worst_cone`` and ``locked`` (user guide, "Structural edits"). For a path, ``slack`` is the endpoint's slack in that scene and ``target`` the slack it had to keep; for a limit, ``endpoint`` is the limit pin and ``slack`` its margin. A buffer whose removal was dropped has the kind ``rule``, the rule of its dropped edit, and the scene, item pin, slack and target of that edit in ``scene``, ``endpoint``, ``slack`` and ``target``.

The trade kinds fill the columns as below. A column not named is ``-``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind
     - Columns
   * - ``trade_wns``
     - A cell refused as a seller for WNS. ``scene`` is the scene in which the endpoint that it slows lies furthest below the WNS limit plus the swap guard (scenes within 0.0001 ps are a tie, which goes to the first in the export's order of scenes), ``endpoint`` that endpoint and ``startpoint`` the start of the path through the cell's output to it. ``slack`` is the endpoint's predicted slack with the swap, and ``target`` the scene's WNS limit plus the swap guard.
   * - ``trade_tns``
     - A cell refused as a seller for TNS. ``scene`` is the scene whose TNS falls furthest below its limit, with ties as for ``trade_wns``, ``slack`` that scene's predicted TNS with the seller's cost taken 1.25 times, and ``target`` the scene's TNS limit.
   * - ``trade_buyer``
     - A cell moved to a faster flavor by a trade. ``rule`` is the step of its traded swap (``round2.trade``). ``scene``, ``startpoint``, ``endpoint``, ``slack`` and ``target`` name the setup path with the least budget through the cell's outputs in any scene, as for a ``setup`` row. A buyer left in place after its seller was undone has the step followed by ``.unsold`` (``round2.trade.unsold``).
   * - ``trade_open``
     - A cell that would fit as a seller, alone, in the reported state. ``rule`` is ``undone``, ``round_limit``, ``small_round``, ``no_kept_swap``, ``bar_broken`` or ``-`` (user guide, "Trades"). ``scene`` is the scene with the least TNS room after the seller's cost taken 1.25 times among the scenes whose TNS the seller lowers, with ties as for ``trade_wns``, ``slack`` that scene's predicted TNS with the cost, and ``target`` its TNS limit.

Run record
----------

``record.tsv`` holds the figures of the start and the result in each scene and the time and peak memory of each step. ``judge`` writes one in the same format, with the steps ``start`` and ``judgement``::

    #chinook record 1 run time=ps cap=fF length=um power=pW res=ohm
    item	scene	start	result	limit	verdict

For ``wns`` and ``tns`` the limit is the start figure, or 0 where the start passes, less the rerun noise of that scene. The hold, slew and capacitance verdicts compare pin by pin, and fail where a pin violates that did not violate at the start.

Items are ``wns``, ``tns``, ``hold_wns``, ``hold_tns``, ``hold_violations``, ``slew_violations``, ``cap_violations``, ``leakage`` (pW, per flavor as ``leakage_SLVT`` and in total, typical corner), ``cells_FLAVOR``, ``cell_area`` (um2), the structural items below, ``step_seconds_NAME`` and ``step_peak_mb_NAME``. ``verdict`` is ``pass``, ``fail`` or ``-`` for a figure that is only recorded.

The structural items have ``-`` in every column but ``result``, which holds a count:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Count
   * - ``structural_attempts``
     - times step 3 ran
   * - ``structural_prechecked``, ``structural_reverted``, ``structural_route_blocked``, ``structural_batch_dropped``
     - structural edits dropped by each rule (``route_blocked`` counts the edits behind rule-check markers too)
   * - ``rule_check_runs``, ``rule_check_markers``, ``rule_check_seconds``
     - with ``rule_check`` in the setup: the checks made, the markers that they found added, and their time in s, which the ``structural`` steps include
   * - ``structural_removed_hold``
     - ``remove`` edits of the change list whose instance name begins with ``hold``, the name that the stock flow's hold repair gives the buffers it inserts
   * - ``structural_removed_other``
     - every other ``remove`` edit of the change list
   * - ``structural_downsized``
     - ``resize`` edits of the change list

Where ``-block`` names a run's output folder, the record of ``judge`` carries every ``structural_`` row of the run's ``record.tsv`` after its own rows. A run record without ``structural_downsized`` was written before the last three items, and they are then counted from the run's ``changes.tsv``.

The verdicts of ``hold_violations``, ``slew_violations`` and ``cap_violations`` are ``fail`` whenever ``violations.tsv`` has an added record for that scene and check (``removal`` counts with ``hold``), whatever the counts.

The null ECO writes its record in the same format as ``noise.tsv`` (see "Null-ECO record").

Release record
~~~~~~~~~~~~~~

``judge -signoff`` writes its ``record.tsv`` in the run record format with the items below (user guide, "Bars", section "Release judgement"). Times are in ps, leakage in pW and area in um2. Numbers have at most four decimals.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Item
     - Scene
     - Start and result
     - Limit and verdict
   * - ``wns``
     - each scene
     - OpenSTA's ``report_wns``, 0 where every setup endpoint passes
     - the start less the scene's ``wns_noise``, pass where the result is at most 0.001 ps below it
   * - ``tns``
     - each scene
     - OpenSTA's ``report_tns``
     - the start less the scene's ``tns_noise``, judged as ``wns``
   * - ``signoff_wns``
     - each scene
     - signoff's ``setup_slack_SCENE_ns`` in ps, or 0 where it is positive
     - the start less the scene's ``wns_noise``, judged as ``wns``
   * - ``setup_slack``, ``hold_slack``
     - each scene
     - OpenSTA's worst setup slack (``report_worst_slack -max``) and worst hold slack (``-min``), positive where the scene passes
     - ``-``, ``-``
   * - ``hold_violations``, ``slew_violations``, ``cap_violations``
     - each scene
     - endpoints (hold and removal) and limit pins with a negative slack
     - 0, fail where ``violations.tsv`` has an added record of that scene and check
   * - ``leakage``
     - typical corner
     - standard-cell leakage from signoff's ``power/instances.tsv``, macros left out
     - 80% of the start, pass where the result is not above it
   * - ``leakage_FLAVOR``
     - typical corner
     - the part of ``leakage`` in cells of that flavor
     - ``-``, ``-``
   * - ``cell_area``
     - ``-``
     - signoff's ``cell_area_um2``
     - the start, pass where the result is not above it
   * - ``signoff_placement``, ``signoff_routing``
     - ``-``
     - signoff's status of the check in each run (``pass``, ``fail``)
     - ``pass``, pass where the result's status is ``pass``
   * - ``signoff_frozen``
     - ``-``
     - ``-`` and the result's status
     - as above
   * - ``signoff_drc``, ``signoff_lvs``, ``signoff_equiv``
     - ``-``
     - ``-`` and the status in the decks run, present with ``-decks`` only
     - as above

The scene rows come first, eight for each scene in the setup's order of modes and corners, then the leakage, area and signoff rows, then the structural rows where ``-block`` names a run's output folder, then the steps. The steps are ``signoff_start`` (left out with ``-start``), ``signoff_result``, ``sta`` and, with ``-decks``, ``decks``. A step's peak memory is the largest resident size of any process that it ran, as ``/usr/bin/time`` gives it, or of the tool itself. ``violations.tsv`` is the pin list below, taken from the OpenSTA reports, with pins named as OpenSTA prints them from signoff's netlist.

Start record
~~~~~~~~~~~~

``judge -signoff`` writes ``start.tsv`` beside the record when it judged the start itself. A later judgement takes that start with ``-start`` only where both values below match its own::

    #chinook record 1 start time=ps cap=fF length=um power=pW res=ohm
    item	value

The items are ``database`` (the start database as the setup resolved it), ``database_sha256`` (the SHA-256 of its content) and ``signoff`` (the configuration, as an absolute path). ``-start`` compares the content and the configuration's path, so a database reached by another path still matches.

Pin lists
---------

A pin list gives start and result slacks by endpoint or limit pin::

    #chinook record 1 pins time=ps cap=fF length=um power=pW res=ohm
    scene	pin	check	start	result	verdict

``check`` is ``setup``, ``hold``, ``recovery``, ``removal``, ``slew`` or ``cap``. For a limit, the slack is the limit less the value (ps for slew, fF for capacitance).

``violations.tsv``, which ``run`` and ``judge`` write beside the record, is a pin list of everything that misses a check in the start or the result. It has one record for every endpoint or pin that misses a ``hold``, ``removal``, ``slew`` or ``cap`` check in either, in each scene, with ``-`` for a slack that one side does not have (a pin of a removed buffer, say). ``verdict`` is ``fail`` for an added violation (met at the start, missed in the result) and ``-`` otherwise. A scene whose setup WNS is below 0 in the start or the result, or whose setup bar fails, also has two records with the pin ``-`` and the check ``wns`` and ``tns``, whose ``start`` and ``result`` are the scene's figures and whose ``verdict`` is ``fail`` where the setup bar fails them. The records of each scene's hold, slew and capacitance misses add up to the counts of ``hold_violations``, ``slew_violations`` and ``cap_violations`` in the record.

The engine's ``predict`` writes its predicted slacks in a pin list of its own, with the slack of every endpoint and limit pin after the changes (the worst one where a pin has several records of one check)::

    #chinook record 1 predicted time=ps cap=fF length=um power=pW res=ohm
    scene	pin	check	slack

Null-ECO record
---------------

The null ECO writes ``noise.tsv`` in the run record format. For each scene it gives ``wns`` and ``tns`` before (``start``) and after (``result``) the reroute, ``wns_noise`` and ``tns_noise`` as the absolute change in ``result``, ``endpoint_noise``, the largest change of any endpoint's slack, and ``endpoint_noise_hold``, the largest change of a hold or removal check's slack. ``rerouted_nets`` counts the listed nets, whose wires the null ECO destroyed and routed again, and ``reroute_extra_nets`` the nets that it rerouted besides them, after DRT-1231 with the block route or released because they stopped the held route. Records written before the two counts were split gave the sum in ``rerouted_nets``, so measure such a record again where its ``reroute_extra_nets`` is above 0. ``route`` is ``held`` or ``block``, the route that the record was measured with, and ``route_seconds`` the time from the edits to the routed database, extraction left out. ``run`` reads ``wns_noise`` and ``tns_noise`` as the setup bar's allowance, bounds the reroute guard from below with the largest ``endpoint_noise`` and the reroute hold guard with the largest ``endpoint_noise_hold``, or with the largest ``endpoint_noise`` in a record written before that row (user guide, "Guards, margins and budgets"), refuses a structural batch that rips up more nets than ``rerouted_nets``, drops a batch whose ripped-up and released nets together are more than ``rerouted_nets`` and ``reroute_extra_nets`` together, and refuses a record whose ``route`` differs from the setup's. The row came with the held route, so every record without it was measured on the whole block and is read as ``route block``. A setup with the held route therefore refuses it.

``noise_endpoints.tsv`` lists every endpoint's change::

    #chinook record 1 endpoints time=ps cap=fF length=um power=pW res=ohm
    scene	pin	check	start	result	change
