Top: three more attempts at the correlation target (withdrawn), and the causes of the misses
============================================================================================

The top's global-route estimate meets 497 of 500 endpoints within 10% of extraction on the final layouts, against the requirement of 500 (``runs/correlation.rst``, section Final layouts).
This record holds the second, third and fourth attempts at the target, after the first in ``runs/records/top_post_grt_repair.rst``.
All three were withdrawn.
It also records what the runs showed of the misses' causes, and a probe that confirms the cause that remains.

Runs
----

Both attempts start from run 7's layouts of commit 3672c2c (``runs/records/release.rst``).
Each build folder is a copy of run 7's ``flow_top``, ``flow_slice``, ``syn_top``, ``syn_slice`` and ``tech``, in a worktree of commit 23c60f5, whose layout sources equal 3672c2c's.
The global-route stamp was removed, so ``make top-eco top-correlation`` (``TOP_THREADS`` 6) reran the top from its global-route stage on run 7's clock tree; no stamp of an earlier stage changed.
The hook ``flow/atc_top/post_grt_design.tcl`` was given as ``POST_GLOBAL_ROUTE_TCL`` on the command line and is not kept.
It runs at the end of the global-route stage, after the stage's own ``repair_design`` and ``repair_timing``:

.. code-block:: text

   set ::env(SLEW_MARGIN) $::env(POST_GRT_SLEW_MARGIN)   ;# attempt 3 only
   estimate_parasitics -global_routing
   global_route -start_incremental
   repair_design_helper
   detailed_placement
   global_route -end_incremental
   estimate_parasitics -global_routing

Each run, from the global-route stage to the correlation, took 2 to 3 minutes on 24 December 2026 (18:09 and 18:13 UTC).

Attempt 2: design-rule repair after the timing repair, slew margin 15%
-------------------------------------------------------------------------

Reason: the global-route stage writes its database with no design-rule pass after its timing repair.
On run 7's ``5_1_grt.odb`` the post-route ECO's ``repair_design`` then finds 40 slew violations against the limit less 15%, 57 long wires and 108 nets into or over the slices that need sharper edges, and inserts 154 buffers after the estimate is taken (``build/flow_top/eco/eco.log`` of run 7).
The first attempt ran ``repair_design`` and ``repair_timing`` a second time; this one runs ``repair_design`` alone, so that no second timing repair sizes cells for area.

Attempt 3: the same, slew margin 25%
------------------------------------

Reason: the estimate reads some slews lower than extraction.
On run 7's layouts, the slew at each of the 81,281 cell and slice input pins, estimate (``5_1_grt.odb``) against extraction of the routed layout before the ECO (``eco_before.spef``), SS, has a median ratio of 0.99 and a 90th percentile of 1.07 to 1.11 at estimated slews from 100 ps up.
A margin of 25% at global route covers that spread inside the ECO's 15%, so that the ECO should find no design-rule work.

Results
-------

.. list-table:: Top, slow corner, from ``build/flow_top/eco/eco_report.txt``, ``grt.log`` and ``make top-correlation``
   :header-rows: 1

   * - Figure
     - Run 7 (3672c2c)
     - Attempt 2, margin 15%
     - Attempt 3, margin 25%
   * - Hook's ``repair_design``: buffers inserted, cells resized
     - none
     - 237, 244
     - 355, 305
   * - Worst setup on the estimate at the end of global route
     - +93.3 ps
     - +13.4 ps
     - -18.9 ps
   * - Global-route overflow, tracks (last ``GRT-9010``)
     - 339
     - 306
     - 490
   * - Router DRC after detailed route
     - 0
     - 0
     - 0
   * - Setup before the ECO
     - +93.2 ps
     - +49.0 ps
     - +21.2 ps
   * - ECO's ``repair_design``: slew violations found, buffers inserted, cells resized
     - 40, 154, 113
     - 40, 124, 87
     - 34, 98, 67
   * - Setup after the ECO
     - +88.5 ps
     - +45.8 ps
     - +21.8 ps
   * - Fast hold after the ECO
     - +10.6 ps
     - +13.2 ps
     - +10.6 ps
   * - 500 worst endpoints within 10%
     - 497 (least -11.4%)
     - 493 (least -12.6%)
     - 494 (least -12.7%)
   * - Endpoints below the 20 ps margin at global route, and of them meeting setup after extraction
     - 0
     - 1, 1
     - 5, 5

Attempt 2 misses at ``fill_ppn[23]``, ``fill_ppn[27]``, ``fill_ppn[22]`` and ``fill_x`` of slices 0 and 1 (-10.8% to -12.6%).
Attempt 3 misses at ``fill_size[1]``, ``fill_ppn[27]`` and ``fill_ppn[35]`` of slices 0 and 1 (-10.5% to -12.7%).
Neither run's sign-off was run.
Both cost routed setup: the extra buffering of the hook slowed the paths it touched, and the ECO still found as much design-rule work as before.
Both hooks were withdrawn; the flow keeps the global-route stage of run 7.

Causes of the misses
--------------------

Two causes were found, each on run 7's layouts.

The ECO's design-rule repair sizes drivers down where it buffers.
Of the 136 cells that run 7's ECO resized, 108 became smaller and 12 larger; ``repair_design`` resized 113 of them.
On the path to ``u_slice6/inv_addr[25]``, one of run 7's misses, the ECO changed ``rebuffer8467`` from BUFx3 RVT to BUFx2 LVT and ``rebuffer8464`` from BUFx3 to BUFx2, and inserted ``load_slew21475`` and ``max_length21485``.
In attempt 2 the path to ``u_slice1/fill_ppn[23]`` went from 1,266.3 ps estimated to 1,448.4 ps extracted: the ECO changed ``rebuffer8247`` from BUFx5 to BUFx2 and ``load_slew11201`` from BUFx8 to BUFx2, and inserted ``load_slew21699`` and ``load_slew21715``.
Such paths keep more setup slack than the ECO's setup repair aims at, so no later step restores them: run 7's misses have 149.9 ps and more against an aim of 92.2 ps, attempt 2's 64.0 ps and more against 48.0 ps, attempt 3's 32.8 ps and more against 20.2 ps.
``-match_cell_footprint`` does not limit this: the kit's Liberty has no footprints, and a rerun of run 7's ECO with ``MATCH_CELL_FOOTPRINT=1`` gave the same 233 cells added and 136 resized.

The global-route estimate does not follow the global routes of most nets at slice pins.
``make top-estimate-wires`` (``runs/atc_top_estimate_wires.txt``, made on a copy of run 7's build folder whose ECO had been run again with the same report) compares each net's wire capacitance at global route with its placement estimate and with extraction.
On run 7's layouts, 2,138 of the 3,515 nets with a slice pin have a global-route figure equal to their placement figure, although every one of them has guides; of the 35,837 other nets, 106 do.
Such a net with a detour is estimated as if it ran straight: ``_2650_``, from ``u_slice2/mreq_vpn[17]`` to a buffer 21 um away, has 130 um of guides on M6 and M7 and extracts at 17.9 fF against 4.13 fF estimated.
Extracted over estimated wire capacitance has a 90th percentile of 1.31 on these nets and 1.16 on slice nets estimated from their routes; 22 of the former and 2 of the latter extract at over twice their estimate.
The nets into the three run-7 misses (``net10284`` to ``inv_addr[25]`` of slices 6 and 7, ``net8271`` to ``fill_ppn[27]`` of slice 1) are among them, with 72 um and 98 um of guides against 70 um and 50 um of pin box.
Neither a fresh ``global_route`` in the laypnr run that reads the database, ``pin_access`` before the estimate, nor ``set_estimate_model openroad`` changed this.
Counted by slice pin, the estimate leaves out the routes at 1,842 of the 2,024 pins of the four slices placed mirrored (MX, the north row) and at 827 of the 2,024 pins of the four in R0 (a laypnr run on ``5_1_grt.odb`` of run 7 that listed each slice pin's net).
The estimate is laypnr's own; the flow sets no option that selects it.
The global-route stage's repair reads the same estimate, so it does not see these detours either, and the ECO repairs them on extraction.

Attempt 4: the north row one placement row lower
-------------------------------------------------

Reason: the second cause above.
In ``5_1_grt.odb`` the global-route guides lie on a grid of 0.57 um gcells from the die origin.
The north row's interface pins start at the row's lower edge, y 164.16 um, which is a line of that grid (288 gcells).
The guide that reaches such a pin ends on the line and only touches the pin's shape (``u_slice2/mreq_vpn[17]``: pin from y 164.160 um, guide to y 164.160 um), and the estimate then leaves the net's routes out.
The south row's pins end at y 152.28 um, inside a gcell, and their guides overlap them.
A net that reaches a north-row pin is estimated without its routes whatever its other pins, so broadcast nets to both rows lose their routes too.

Change, in a worktree of commit 1d067ec: ``flow/atc_top/geometry.tcl`` moves the north row down one placement row (0.27 um) where its lower edge falls on that grid.
The central channel narrows from 11.88 um to 11.61 um and the die from 628.884 x 316.440 um to 628.884 x 316.170 um (198,834 um2); margins stay 11.88 um.
``make top-eco top-correlation top-estimate-wires`` (``TOP_THREADS`` 6) rebuilt the top from its floorplan on run 7's slice views, on a copy of run 7's build folder, on 24 December 2026 at 19:35 UTC.

.. list-table:: Top, slow corner
   :header-rows: 1

   * - Figure
     - Run 7 (3672c2c)
     - Attempt 4
   * - Nets with a slice pin estimated from their routes (``make top-estimate-wires``)
     - 1,377 of 3,515
     - 2,983 of 3,518
   * - Global-route overflow, tracks (last ``GRT-9010``)
     - 339
     - 554
   * - Router DRC after detailed route
     - 0
     - 0
   * - Setup before the ECO; slew violations against the limit
     - +93.2 ps; 10
     - +105.9 ps; 0
   * - ECO's ``repair_design``: slew violations against the limit less 15%, long wires, nets into or over blocks that need sharper edges, buffers inserted
     - 40, 57, 108, 154
     - 17, 42, 77, 98
   * - ECO: cells added, resized
     - 233, 136
     - 138, 84
   * - Setup after the ECO; fast hold after the ECO
     - +88.5 ps; +10.6 ps
     - +96.4 ps; +13.3 ps
   * - 500 worst endpoints within 10%
     - 497 (least -11.4%)
     - 492 (least -17.4%)

The estimate now follows the routes of the slice nets; the 535 slice nets still left out have under 0.5 fF of wire each.
The misses are the reset synchronizer ``u_core_reset_message_sync`` (``stage1`` and ``rst_n_sync`` at ``RESETN``, -17.4%) and ``fill_ppn[39]``, ``fill_ppn[0]`` and ``fill_ppn[33]`` of slices 0 and 1 (-10.5% to -15.8%).
On the path to ``u_slice1/fill_ppn[39]`` the ECO inserted ``max_length23437``, ``load_slew23446`` and ``load_slew23455`` and changed ``load_slew11163``, ``rebuffer8354`` and ``rebuffer10263`` from BUFx3 to BUFx2: 1,241.4 ps estimated, 1,474.4 ps extracted, 122.5 ps of slack left.
On the path from ``rst_n`` to ``stage1`` it changed ``rebuffer7565`` and ``load_slew16728`` from BUFx12f to BUFx2 and inserted ``load_slew23457``, ``load_slew23395`` and ``load_slew23396``.
The change was not adopted: the target reads lower, global-route overflow rises by 215 tracks, and the die, the bump map and every top figure would move.
Its sign-off was not run.

Probe: the ECO without its noise cures
--------------------------------------

laypnr's ``repair_design`` also buffers nets against crosstalk: long wires, nets into or over hardened blocks that need sharper edges, and nets ahead of set or reset pins (``RSZ-0037``, ``RSZ-9972``, ``RSZ-9970``); no limit of the specification asks for these, and sign-off has no noise check.
On extraction the ECO finds these from the wires' coupling, which the global-route estimate does not have.
To confirm that they cause the misses that remain, run 7's ECO was run once more with ``set_signoff_parts -noise_cures 0`` ahead of its ``repair_design``, in a worktree copy of ``flow/common/eco.tcl`` (not kept), on run 7's layouts (24 December 2026, 19:46 UTC).
Its ``repair_design`` then found the 38 slew violations against the limit less 15% and no noise cures, inserted 38 buffers and resized 6 cells; the ECO added 117 cells and resized 16, and ended at +90.3 ps setup and +10.6 ps fast hold.
The correlation read 500 of 500 within 10% (median -0.5%, least -9.5%, most +6.2%).
So the global-route estimate meets the target on run 7's layouts, and the misses are the paths that the ECO's noise cures rebuffer and size down after the estimate.
The flow keeps the noise cures: turning a protection off to meet a measurement would weaken the design.
The target stays missed at 497 of 500 with this cause.
