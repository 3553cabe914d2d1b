Technology set-up for ASAP7 blocks
==================================

The technology set-up is what a new block on ASAP7 takes from Blansko-ATC before its first synthesis.
It holds five things: a don't-use list, a clock-cell list, per-layer wire values for placement estimates, a setup and hold margin for each stage, and the step that has global-route estimates follow the kit's extraction rules.
``make tech`` generates them from the installed kit into ``build/tech/`` at build time.
``make tech-handoff`` copies them into ``build/handoff/setup/`` for the next blocks.
Nothing of the kit is copied into the repository.

The set-up only removes cells or tightens rules.
The don't-use list and the clock-cell list take cells away from synthesis, repair and the clock tree.
The wire values and the estimate step change estimates only, before detailed routing.
Extraction, sign-off timing and the design-rule decks read the kit's own rules unchanged.
The margins make repair aim above zero slack.

Files
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/setup/``
     - Content
     - Made from
   * - ``dont_use.txt``
     - each barred cell with its reason, one a line
     - the kit's SS Liberty files, RVT, LVT and SLVT
   * - ``clock_cells.txt``
     - clock tree buffers and clock inverters
     - the same Liberty files, RVT only
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` for M1 to M7 and the vias, ``set_wire_rc`` for signal and clock wires
     - the kit's OpenRCX rules, the platform's ``setRC.tcl``, and two scales committed in ``flow/tech/layer_rc_fitted.tcl``
   * - ``stage_margins.txt``, ``stage_margins.tcl``
     - setup and hold margin of each stage, as a table and as Tcl variables
     - ``flow/tech/stage_margins.txt``
   * - ``tech.mk``
     - the lists as make variables: ``TECH_DONT_USE_LAYOUT``, ``TECH_DONT_USE_SYNTH``, ``TECH_CLOCK_BUFFERS``, ``TECH_CLOCK_INVERTERS``
     - the same lists
   * - ``estimate_rules.tcl``
     - the global-route estimate step: sources the files named in ``ESTIMATE_FIRST``, then names the platform's ``rcx_patterns.rules`` for every later estimate
     - ``tools/estimate_rules.tcl``; the rules file is named from ``PLATFORM_DIR`` at run time

Cell lists
----------

``flow/tech/make_tech.py`` reads every cell of the kit's SS libraries (606 cells over three thresholds) and bars a cell by its name.
It bars 264 cells everywhere and 12 more in synthesis only.

.. list-table::
   :header-rows: 1

   * - Cells
     - Barred
     - Reason
   * - fractional drives (``xp``, ``x1p``)
     - everywhere
     - the kit bars them to ease congestion
   * - ``DFFHQx4``, ``DFFLQx4``
     - everywhere
     - no scan twin
   * - ``DFFASRHQN``
     - everywhere (the top keeps ``DFFASRHQNx1`` for its two reset synchronizers)
     - asynchronous set and reset, no scan twin
   * - ``DFFLQN``, ``SDFL``
     - everywhere
     - falling-edge flops; every register is clocked on the rising edge
   * - ``DHL``, ``DLL``
     - everywhere
     - latches; one clock needs no lock-up latch
   * - ``ICG`` other than ``ICGx1``
     - everywhere
     - clock gates come from the RTL wrapper only
   * - ``SDFH``
     - synthesis only
     - scan flops are placed by the scan swap after the floorplan

The clock-cell list holds the RVT buffers ``BUFx4`` to ``BUFx16f`` (9 cells) and the ``CKINVDC`` clock inverters (10 cells).
The slice gives the buffers to the tree builder as ``CTS_BUF_LIST`` and the top as ``-buf_list`` in ``CTS_ARGS``.

Wire values
-----------

These values serve synthesis, placement and clock-tree estimates, and the hand-off's per-layer RC.
Global-route estimates do not use them (section Global-route estimate).
Each routing layer's capacitance and resistance per um is the kit's OpenRCX rule times a scale.
The rule is that of a wire between two neighbours at minimum spacing, over the layer below and under the layer above (``rcx_patterns.rules``, tables ``Metal N OVER N-1 UNDER N+1`` and ``RESOVER``).
There is one scale for capacitance (0.7992) and one for resistance (0.9699), fitted to the extraction of the slice's final layout by ``make tech-fit``.
The fit takes 8,649 signal nets and sets each net's extracted total against its wire length on each layer, weighted by the rule, with a term a via for pin access.
The median capacitance error per net is 8.8%, against 8.9% for a free fit of one value per layer.

The slice routes M2 to M5 only, so M6 and M7 rest on the rule and the scales.
M1 (not a routing layer) and the vias keep the platform's values.
Placement estimates use the mean of M2 to M5 for signal wires and of M4 and M5 for clock wires.

The committed file ``flow/tech/layer_rc_fitted.tcl`` records the scales and the values.
At every build, ``make_tech.py`` recomputes each value from the installed rules and the recorded scales, and stops if they differ by more than 0.1% or if a routing layer has no value.
A changed rules file in the kit therefore stops the build instead of handing on stale values.

Global-route estimate
---------------------

A block's global-route stage, and every estimate after it before extraction, follows the kit's OpenRCX rules: the platform's ``rcx_patterns.rules``, the file that extraction uses.
The flow calls one step for this, ``tools/estimate_rules.tcl``, in three places:

* in the global-route stage, as the stage's pre-route hook (``PRE_GLOBAL_ROUTE_TCL``), with the block's own global-route hook in ``ESTIMATE_FIRST``; ``tools/slice.mk`` and ``tools/top.mk`` pass both on the flow's command line;
* in timing reports of global route and later stages, as ``LAYER_RC``, with ``build/tech/layer_rc.tcl`` in ``ESTIMATE_FIRST``;
* in the correlation targets' estimate, the same way.

The step sources the files of ``ESTIMATE_FIRST`` and then names the rules.
The order matters: a wire-value command after the rules, from a file outside the platform folder, puts estimates back on the per-layer values.
The step is not used before global route, because the rules change placement estimates too.

The rules are used because the per-layer values derived on the slice did not hold at the top.
Those values carry the slice's neighbour density to every layer.
The top's long wires on M6 and M7 see about half that neighbour capacitance (a fitted scale of 0.45 against the slice's 0.80).
With those values the top's estimate ran high, 299 of its 500 worst endpoints within 10%.
The rules follow each wire's own neighbours, as extraction does, and hold at both levels without refitting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Per-layer values at global route
     - Kit's rules at global route
   * - Slice, 500 worst setup endpoints within 8% of extraction
     - 499 of 500, median +2.3%
     - 500 of 500, median +0.3%, most +3.2%
   * - Top, within 10%, not refitted
     - 299 of 500, median +9.7%
     - 500 of 500, median +0.5%, most +5.8%
   * - Top, launching clock latency at ``u_core_reset_sync.rst_n_sync/CLK``
     - 777.9 ps against 645.8 ps extracted
     - 647.2 ps against 645.8 ps

Both columns time the same final layouts of ``make signoff`` (``make -f tools/slice.mk slice-correlation``, ``make -f tools/top.mk top-correlation``).

A block outside this repository takes ``estimate_rules.tcl`` from ``build/handoff/setup/`` and sources it in the same places, with ``PLATFORM_DIR`` set to its platform folder.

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

Repair at a stage aims at that slack (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``, set by ``flow/common/stage_margins.tcl``).
The placement and tree margins cover the wire estimate, and the route margins cover extraction and crosstalk.

Using the set-up
----------------

A block in this repository includes ``flow/tech/tech.mk``, which builds ``build/tech/`` whenever the kit's files or the set-up's sources change.
In its flow settings it then names:

* ``DONT_USE_CELLS = $(TECH_DONT_USE_LAYOUT)`` on make's command line, since the platform overwrites it, and ``TECH_DONT_USE_SYNTH`` in synthesis;
* ``LAYER_PARASITICS_FILE`` pointing at ``layer_rc.tcl``;
* the clock buffers for the tree builder;
* ``STAGE_MARGINS`` pointing at ``stage_margins.tcl``, read by the stage hooks;
* ``PRE_GLOBAL_ROUTE_TCL`` pointing at ``estimate_rules.tcl``, with its own global-route hook in ``ESTIMATE_FIRST``.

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
   * - Scales fitted on the slice, capacitance and resistance
     - 0.7992 and 0.9699, median error 8.8% per net
     - ``make tech-fit`` on the slice's final layout of ``make signoff``
   * - Slice, global-route estimate within 8% of extraction, 500 worst setup endpoints
     - 500 of 500, median +0.3%, least -2.8%, most +3.2% (met)
     - ``make -f tools/slice.mk slice-correlation``, 2026-12-23 16:00 UTC
   * - Top, within 10% with the same set-up, not refitted
     - 500 of 500, median +0.5%, least -2.2%, most +5.8% (met)
     - ``make -f tools/top.mk top-correlation``, 2026-12-23 16:00 UTC
   * - Slice, endpoints meeting the 20 ps global-route margin that miss setup after extraction
     - 0 of 13,778 (none below the margin)
     - ``make -f tools/slice.mk slice-correlation``
   * - Top, the same
     - 0 of 13,341 (2 more below the margin, both meeting setup)
     - ``make -f tools/top.mk top-correlation``
   * - Slice, worst setup slack at the end of global route, from the same clock-tree layout
     - +14.5 ps with the rules, +3.0 ps with the per-layer values; 403 and 657 hold buffers
     - ``make -f tools/slice.mk slice-grt THREADS=2``, and the same stage without the rules
   * - Top, the same, from the copied top's clock-tree layout
     - +22.0 ps with the rules, -1.1 ps as copied (previous values)
     - the top's global-route stage with the rules, run apart from the flow's folder

The correlation figures time the final layouts of ``make signoff``, which were repaired against the previous values.
No layout of either level has yet been routed and extracted with the rules at global route.
``runs/correlation.rst`` gives the per-layer values' figures, the cause of their top miss, the repair figures in full and the layouts measured.
