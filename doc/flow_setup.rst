Technology set-up for ASAP7 blocks
==================================

The technology set-up is what a new block on ASAP7 takes from Blansko-ATC before its first synthesis.
It holds four things: a don't-use list, a clock-cell list, per-layer wire values for placement and global-route estimates, and a setup and hold margin for each stage.
``make tech`` generates them from the installed kit into ``build/tech/`` at build time.
``make tech-handoff`` copies them into ``build/handoff/setup/`` for the next blocks.
Nothing of the kit is copied into the repository.

The set-up only removes cells or tightens rules.
The don't-use list and the clock-cell list take cells away from synthesis, repair and the clock tree.
The wire values change estimates only, before detailed routing.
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
* ``STAGE_MARGINS`` pointing at ``stage_margins.tcl``, read by the stage hooks.

A block outside this repository takes the files of ``build/handoff/setup/`` and sets the same variables.
A block whose wiring density differs much from the slice's should refit the scales on its own first routed layout (``make tech-fit FIT_DEF=... FIT_SPEF=... FIT_SOURCE=...``) and commit the result.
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
     - 499 of 500, median +2.3% (missed by one SRAM input at +8.2%)
     - ``make -f tools/slice.mk slice-correlation``
   * - Top, within 10% with the same values
     - 299 of 500, median +9.7% (missed)
     - ``make -f tools/top.mk top-correlation``
   * - Slice, endpoints meeting the 20 ps global-route margin that miss setup after extraction
     - 0 of 13,778
     - ``make -f tools/slice.mk slice-correlation``
   * - Top, the same
     - 0 of 13,322 (21 more below the margin, all meeting setup)
     - ``make -f tools/top.mk top-correlation``

The top misses because its long wires on M6 and M7 see about half the neighbour capacitance of the slice's wiring, so estimates made with slice-density values run high there.
``runs/correlation.rst`` gives the cause in full, the previous values' figures and the layouts measured.
