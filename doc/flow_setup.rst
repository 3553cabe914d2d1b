Technology set-up for ASAP7 blocks
==================================

The technology set-up is what a new block on ASAP7 takes from Blansko-ATC before its first synthesis.
It holds a don't-use list, a clock-cell list, the per-layer RC of every routing layer for placement and global-route estimates, a setup and hold margin for each stage, and the step that has global-route estimates follow the kit's extraction rules.
``make tech`` generates the lists and the layer values from the installed kit, and the margins from the project's table, into ``build/tech/`` at build time.
``make tech-handoff`` copies them into ``build/handoff/setup/``.
``make handoff`` runs ``tech-handoff`` and adds the per-layer table of every routing layer and the values of the layers above the signal layers (target ``handoff-setup``).
Nothing of the kit is copied into the repository.
The figures below come from the runs named in section Runs at the end.

What the set-up may change
--------------------------

The set-up only removes cells or tightens rules.

* The don't-use list and the clock-cell list take cells away from synthesis, repair and the clock tree; they add none.
* The layer values and the estimate step change estimates only, before detailed routing.
* Extraction, sign-off timing and the design-rule decks read the kit's own rules, unchanged.
* The stage margins make repair aim above zero slack, never below it.
* M8 and M9 have no value in the platform's ``setRC.tcl``; the set-up gives them the kit's extraction rule, so an estimate on them counts a resistance and a capacitance where it counted none.

Files
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/setup/``
     - Content
     - Made from, at build time
   * - ``dont_use.txt``
     - each barred cell with its reason, one a line
     - the kit's SS Liberty files, RVT, LVT and SLVT
   * - ``clock_cells.txt``
     - clock tree buffers and clock inverters
     - the same Liberty files, RVT only
   * - ``tech.mk``
     - the lists as make variables: ``TECH_DONT_USE_LAYOUT``, ``TECH_DONT_USE_SYNTH``, ``TECH_CLOCK_BUFFERS``, ``TECH_CLOCK_INVERTERS``
     - the same lists
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` for M1 to M7 and the vias V1 to V8, ``set_wire_rc`` for signal and clock wires
     - the kit's OpenRCX rules, the platform's ``setRC.tcl``, and two scales committed in ``flow/tech/layer_rc_fitted.tcl``
   * - ``layer_rc_upper.tcl``
     - ``set_layer_rc`` for M8 and M9
     - the kit's OpenRCX rules, unscaled (``tools/handoff/layer_rc_table.py``)
   * - ``layer_rc_table.txt``
     - every routing layer of the technology LEF: its placement value and the rule that the global-route estimate follows
     - the technology LEF, ``layer_rc.tcl``, ``layer_rc_upper.tcl`` and the rules
   * - ``estimate_rules.tcl``
     - the global-route estimate step: sources the files named in ``ESTIMATE_FIRST``, then names the platform's ``rcx_patterns.rules`` for every later estimate
     - ``tools/estimate_rules.tcl``; the rules file is named from ``PLATFORM_DIR`` at run time
   * - ``stage_margins.txt``, ``stage_margins.tcl``
     - setup and hold margin of each stage, as a table and as Tcl variables
     - ``flow/tech/stage_margins.txt``

``flow/tech/tech.mk`` rebuilds ``build/tech/`` whenever the content of one of its inputs changes: ``flow/tech/make_tech.py``, the committed scales and margins, the platform's ``setRC.tcl`` and ``rcx_patterns.rules``, and the kit's SS Liberty files.
A changed kit therefore gives new lists and values at the next build.

Cell lists
----------

``flow/tech/make_tech.py`` reads every cell of the kit's SS libraries and bars a cell by its name.
Run T read 606 cells over three thresholds, barred 264 everywhere and 12 more in synthesis only.

.. list-table::
   :header-rows: 1

   * - Cells
     - Barred
     - Count
     - Reason
   * - fractional drives (``xp``, ``x1p``)
     - everywhere
     - 189
     - the kit bars them to ease congestion
   * - ``ICG`` other than ``ICGx1``
     - everywhere
     - 27
     - clock gates come from the RTL wrapper only
   * - ``DFFLQN``, ``SDFL``
     - everywhere
     - 21
     - falling-edge flops; every register is clocked on the rising edge
   * - ``DHL``, ``DLL``
     - everywhere
     - 18
     - latches; one clock needs no lock-up latch
   * - ``DFFHQx4``, ``DFFLQx4``
     - everywhere
     - 6
     - flops with a Q output and no scan twin
   * - ``DFFASRHQN``
     - everywhere (the top keeps ``DFFASRHQNx1`` for its two reset synchronizers)
     - 3
     - asynchronous set and reset, no scan twin
   * - ``SDFH``
     - synthesis only
     - 12
     - scan flops are placed by the scan swap after the floorplan

The clock-cell list holds the 9 RVT buffers ``BUFx4`` to ``BUFx16f`` and the 10 RVT ``CKINVDC`` clock inverters (run T).
The slice gives the buffers to the tree builder as ``CTS_BUF_LIST``, and the top as ``-buf_list`` in ``CTS_ARGS``.

Per-layer RC
------------

Every routing layer of the kit's technology LEF has a row in ``layer_rc_table.txt``.
Run H wrote this table; resistance in ohm/um, capacitance in fF/um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Placement estimate R, C
     - From
     - Rule at minimum spacing R, C (global-route estimate)
   * - M1
     - 70.42, 1e-10
     - the platform's ``setRC.tcl``
     - 31.29, 0.2051
   * - M2
     - 28.82, 0.1564
     - rule times the scales
     - 29.71, 0.1957
   * - M3
     - 30.35, 0.1612
     - rule times the scales
     - 31.29, 0.2018
   * - M4
     - 17.49, 0.1792
     - rule times the scales
     - 18.04, 0.2243
   * - M5
     - 18.42, 0.1812
     - rule times the scales
     - 18.99, 0.2267
   * - M6
     - 11.52, 0.1988
     - rule times the scales
     - 11.88, 0.2488
   * - M7
     - 12.13, 0.2201
     - rule times the scales
     - 12.51, 0.2754
   * - M8
     - 8.45, 0.2224
     - the rule (``layer_rc_upper.tcl``)
     - 8.45, 0.2224
   * - M9
     - 8.89, 0.2253
     - the rule (``layer_rc_upper.tcl``)
     - 8.89, 0.2253
   * - Pad
     - none
     - the kit's rule is zero
     - 0, 0

How each value is derived:

* The rule is that of a wire between two neighbours at minimum spacing, over the layer below and under the layer above (``rcx_patterns.rules``, tables ``Metal N OVER N-1 UNDER N+1`` and ``RESOVER 0``; for M1 ``OVER 0``, for Pad ``OVER 9``).
* M2 to M7 take the rule times one scale for capacitance (0.7992) and one for resistance (0.9699).
  ``make tech-fit`` fitted the scales to the extraction of the slice's final layout: 8,649 signal nets, each net's extracted total against its wire length on each layer, weighted by the rule, with a term a via for pin access.
  The median capacitance error per net is 8.8%, against 8.9% for a free fit of one value per layer.
* At every build, ``make_tech.py`` recomputes the value of M2 to M7 from the installed rules and the recorded scales, and stops if one differs by more than 0.1% or if one of these layers has no value.
  A changed rules file in the kit therefore stops the build, instead of handing on stale values.
* M1 (no signal routing) and the vias keep the platform's values.
* M8 and M9 carry the supply at both levels, and the platform gives them no value; they take the rule, unscaled.
  ``layer_rc_table.py`` fails when a layer other than M8 and M9 has no value in ``layer_rc.tcl``, or when a routing layer has no rule.
* Pad holds the bumps; the kit's rule gives it zero, and it has no value.

Placement and tree estimates use the per-layer values, with signal wires at the mean of M2 to M5 and clock wires at the mean of M4 and M5 (``set_wire_rc`` in ``layer_rc.tcl``).
The slice routes M2 to M5 only, so M6 and M7 rest on the rule and the slice's scales.

Global-route estimate
---------------------

A block's global-route stage, and every estimate after it before extraction, follows the kit's OpenRCX rules: the platform's ``rcx_patterns.rules``, the file that extraction uses.
The rule column of the table above is what that estimate reads for a wire with a neighbour at minimum spacing on each side; a sparser wire reads less.
The flow calls one step for this, ``tools/estimate_rules.tcl``, in three places:

* in the global-route stage, as the stage's pre-route hook (``PRE_GLOBAL_ROUTE_TCL``), with the block's own global-route hook in ``ESTIMATE_FIRST``; ``tools/slice.mk`` and ``tools/top.mk`` pass both on the flow's command line;
* in timing reports of global route and later stages, as ``LAYER_RC``, with ``build/tech/layer_rc.tcl`` in ``ESTIMATE_FIRST``;
* in the correlation targets' estimate, the same way.

The step sources the files of ``ESTIMATE_FIRST`` and then names the rules.
The order matters: a wire-value command after the rules, from a file outside the platform folder, puts estimates back on the per-layer values.
The step is not used before global route, because the rules change placement estimates too.

The rules are used because per-layer values fitted on the slice did not hold at the top: the top's long wires on M6 and M7 see about half the slice's neighbour capacitance.
The correlation document (Estimate against extraction, and the stage margins) gives those figures.

Stage margins
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - placement
     - 40
     - 0
   * - clock tree
     - 30
     - 15
   * - global route
     - 20
     - 10
   * - detailed route
     - 5
     - 5

The margins are the project's table, ``flow/tech/stage_margins.txt``, not the kit's.
``make_tech.py`` writes them into ``stage_margins.tcl`` at build time.
Repair at a stage aims at that slack (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``, set by ``flow/common/stage_margins.tcl``).
The placement and tree margins cover the wire estimate, and the route margins cover extraction and crosstalk.

Both levels set each row in a hook ahead of the repair that it governs:

* the placement row in the floorplan hook (``PRE_FLOORPLAN_TCL``), for the setup repair at the end of the floorplan step, since the placement step itself repairs only slew, capacitance and fanout;
* the clock tree row in ``POST_CTS_TCL``, which runs the repair after the tree itself;
* the global route row in the global-route hook, for the repair after global routing;
* the detailed route row in the ECO stage after routing, whose setup aim may be higher, because it keeps the setup slack that the routed layout already has.

At the top the floorplan step's repair applies its row but changes no cell: the top swaps in its scan flops before that repair, so every scan enable hangs on one unbuffered ``scan_en`` net that the repair cannot buffer, and the other register inputs met the row with +127.9 ps in a trial placement. The slice swaps its flops after the repair.

Using the set-up
----------------

A block in this repository includes ``flow/tech/tech.mk``.
In its flow settings it then names:

* ``DONT_USE_CELLS = $(TECH_DONT_USE_LAYOUT)`` on make's command line, since the platform overwrites it, and ``TECH_DONT_USE_SYNTH`` in synthesis;
* ``LAYER_PARASITICS_FILE`` pointing at ``layer_rc.tcl``, and, for a block that routes on M8 or M9, ``layer_rc_upper.tcl`` sourced after it;
* ``TECH_CLOCK_BUFFERS`` for the tree builder;
* ``STAGE_MARGINS`` pointing at ``stage_margins.tcl``, read by the stage hooks;
* ``PRE_GLOBAL_ROUTE_TCL`` pointing at ``estimate_rules.tcl``, with its own global-route hook in ``ESTIMATE_FIRST``, and ``PLATFORM_DIR`` set to its platform folder.

A block outside this repository takes the files of ``build/handoff/setup/`` and sets the same variables.
A block whose wiring density differs much from the slice's should refit the scales, which serve its placement estimates, on its own first routed layout (``make tech-fit FIT_DEF=... FIT_SPEF=... FIT_SOURCE=...``) and commit the result.
A new value reruns every stage of every level that reads it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cells read, barred everywhere, barred in synthesis only
     - 606, 264, 12
     - T
   * - Clock buffers, clock inverters
     - 9, 10
     - T
   * - Routing layers in the table; at the rule alone; without a value
     - 10 (M1 to M9, Pad); 2 (M8, M9); 1 (Pad)
     - H
   * - Scales fitted on the slice, capacitance and resistance
     - 0.7992 and 0.9699, median error 8.8% a net
     - ``make tech-fit``, recorded in ``flow/tech/layer_rc_fitted.tcl``
   * - Slice, global-route estimate against extraction, 500 worst setup endpoints, within 8%
     - 500 of 500; median +0.4%, least -1.4%, most +6.1% (met)
     - R, step ``slice-correlation``
   * - Top, within 10%, the same set-up, not refitted
     - 497 of 500; median -0.5%, least -11.4%, most +6.5% (not met)
     - R, step ``top-correlation``
   * - Slice, endpoints meeting the 20 ps global-route margin that miss setup after extraction
     - 0 of 13,780 (none below the margin)
     - R, step ``slice-correlation``
   * - Top, the same
     - 0 of 13,357 (none below the margin)
     - R, step ``top-correlation``
   * - Slice, sign-off worst slack after the 5 ps route margins
     - setup +79.4 ps, hold +12.0 ps
     - R

The three top endpoints outside 10% (``u_slice6/inv_addr[25]``, ``u_slice7/inv_addr[25]``, ``u_slice1/fill_ppn[27]``) have a global-route estimate 11.1 to 11.4% below extraction.
Their cause is buffers that the post-route ECO's ``repair_design`` added after global route (``runs/correlation.rst``, section Final layouts).
All three meet setup after extraction, the worst at +149.9 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Commit, time
   * - T
     - ``make tech-handoff``; its ``build/tech/`` files are byte for byte those of ``flow/tech/make_tech.py`` run again into a scratch folder, which printed the counts
     - 87b2dc2, 2026-12-23 22:02 UTC (as part of ``make handoff``) and 22:08 UTC
   * - H
     - ``make handoff`` (target ``handoff-setup``) and ``make handoff-cases``, whose case ``layer_missing`` fails on a ``layer_rc.tcl`` without M4
     - 87b2dc2, 2026-12-23 22:02 UTC
   * - L
     - the layout steps of ``make signoff`` (``LAYOUT_STEPS`` in ``tools/release.mk``) at ``THREADS=3 TOP_THREADS=3``, from an empty build folder, with ``make slice-correlation`` and ``make top-correlation``
     - 2f0c353, 2026-12-23 21:26 to 21:35 UTC
   * - C
     - ``make handoff`` and ``make handoff-cases`` from an empty build folder, layouts included: 10 min 31 s to the manifest; every view, pin map, check result and set-up file byte for byte that of run H, but the SPEF files' date line; the final DEFs byte for byte those of run L; the 10 cases fail as they must
     - 19a31ab, 2026-12-23 22:12 to 22:24 UTC
   * - S
     - the whole sign-off of ``atc_slice``: SIGNOFF PASS, on a final DEF byte for byte that of run L
     - 2f0c353, started 2026-12-23 21:17 UTC
   * - R
     - ``make signoff`` from an empty build folder in a fresh clone, at its default thread counts: run 4 of ``runs/records/release.rst``, with the correlation steps of ``LAYOUT_STEPS`` and the slice's whole sign-off (SIGNOFF PASS)
     - 1026b47, 2026-12-24 from 04:26 UTC
