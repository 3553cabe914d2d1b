Post-route ECO stage of both levels
===================================

``make slice-eco`` and ``make top-eco`` repair a routed level and route the change incrementally.
``make signoff`` runs each level's ECO right after its final stage.
The slice's views, the top's flow and every check and sign-off after them read the ECO'd layout.

Interface
---------

* Rules: ``tools/eco.mk``. Script: ``flow/common/eco.tcl``, OpenROAD commands only, run in one session through OpenROAD-flow-scripts' ``run`` target with the level's ``config.mk``.
* Input: the final stage's routed and filled database, ``6_1_fill.odb``, with ``6_1_fill.sdc``.
* Output, under the final stage's names: ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds`` (at the top merged with the slice layout by the flow's ``do-gds``), and the sign-off DEF (``build/flow_slice/atc_slice_6_final.def``, ``build/flow_top/atc_top_final.def``).
* Report: ``build/flow_slice/eco/eco_report.txt`` and ``build/flow_top/eco/eco_report.txt``, written on every run, also when nothing changed.
* Stamp: ``build/flow_*/eco/inputs.sha`` holds the script, ``flow/common/stage_margins.tcl``, the level's ``config.mk``, ``build/tech/stage_margins.tcl``, ``6_1_fill.odb`` and the hold-buffer settings. The stage also runs again when the final stage has run since.

Steps
-----

#. Extraction with the platform's OpenRCX rules; the SPEF is read back once for each corner (``read_spef -corner slow``, ``-corner fast``). Slack and violations are counted at each corner.
#. ``remove_fillers``, then ``global_route -start_incremental``.
#. ``repair_design``: slew, capacitance and fanout.
#. ``repair_timing``: setup and hold at both corners. Hold uses the route row of the stage margin table (5 ps).
   Setup aims at the worst setup slack of the routed layout before the ECO, less 1 ps, at most ``ECO_SETUP_KEEP`` (100 ps), and at no less than the route row's 5 ps; section Setup kept gives the reason.
#. ``insert_buffer`` of one ``BUFx2_ASAP7_75t_R`` before each endpoint pin that still misses hold (slack under ``ECO_HOLD_LEFT``, 0 ps), where its setup slack is 30 ps or more. Ports are left to their budgets.
#. ``detailed_placement`` with every unchanged cell ``LOCKED``; the cells go back to ``PLACED`` after it. Only if that fails does placement run again with all cells free.
#. Cells added, removed, resized and moved are found by comparing the design before and after. Each net whose pins changed, or which reaches such a cell, loses its wires (``odb::dbWire_destroy``).
#. ``global_route -end_incremental`` and ``detailed_route`` with the flow's settings. A pin without access point (DRT-1231) has its net's wires destroyed too, and the route runs again, up to three times.
#. Up to three rounds of ``check_antennas``, ``repair_antennas`` and ``detailed_route``.
#. ``filler_placement``, ``global_connect``, ``check_placement``.
#. Database, DEF and netlist are written; then extraction, the SPEF, and slack and violations after.

Test run
--------

Build folder ``build-eco``, a copy of the routed layouts of both levels at commit 7572b1d.
These are the layouts of the whole sign-off runs recorded in ``runs/signoff_atc_slice.txt`` (commit 9d1e829) and ``runs/signoff_atc_top.txt`` (commit 914394a); their reports name these input hashes: the slice's ``atc_slice_6_final.def`` (SHA-256 ``df1cb317...``) and ``6_final.gds`` (``44292462...``), signed off PASS; the top's ``atc_top_final.def`` (``d497dedd...``), signed off OPEN on ``ir`` alone.
The ECO's inputs are the same files: ``6_1_fill.odb`` of each level has the same hash in both folders.

Commands, two threads each:

.. code-block:: text

   make slice-eco THREADS=2
   make top-eco THREADS=2 TOP_THREADS=2 \
     -o build/flow_slice/views/atc_slice.lef -o build/flow_slice/views/atc_slice_SS.lib \
     -o build/flow_slice/views/atc_slice_FF.lib -o build/flow_slice/views/atc_slice_TT.lib

The ``-o`` options keep the slice's views as they were, so the top's layout from floorplan to route is not redone.
The top's final stage ran again, because the slice's GDS had changed, and merged the ECO'd slice layout; the top's ECO followed it.
A second ``make slice-eco`` ran nothing.

The slice's stage took 21 s (stamp to ``eco.done``, 15:33:06 to 15:33:27 UTC), the top's 45 s.
Detailed routing took 1.8 s at the slice and 7.7 s at the top.

What changed
------------

From ``eco_report.txt`` of each level.

.. list-table::
   :header-rows: 1

   * - Item
     - atc_slice
     - atc_top
   * - Cells added
     - 101 (101 ``BUFx2_ASAP7_75t_R``, hold)
     - 34 (14 by ``repair_design`` in 12 nets, 20 hold)
   * - Cells removed
     - 0
     - 0
   * - Cells resized
     - 55 (51 ``BUFx2`` to ``BUFx4``)
     - 13
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 309
     - 75
   * - Router violations at the end
     - 0
     - 0
   * - Pin-access retries (DRT-1231)
     - 0
     - 0
   * - Hold buffers by ``insert_buffer``
     - 0
     - 0
   * - Antenna repair rounds
     - 0
     - 0

Slack in ps from the stage's own extraction, flow constraints (``6_1_fill.sdc``); failing endpoints and total negative slack were 0 in every row, before and after.
Slew, capacitance and fanout violations were 0 before and after at both levels.

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Before
     - After
   * - atc_slice, slow, setup
     - +35.5
     - +35.5
   * - atc_slice, slow, hold
     - +34.9
     - +38.1
   * - atc_slice, fast, setup
     - +121.8
     - +121.8
   * - atc_slice, fast, hold
     - +11.3
     - +13.3
   * - atc_top, slow, setup
     - +59.5
     - +59.6
   * - atc_top, slow, hold
     - +26.3
     - +26.3
   * - atc_top, fast, setup
     - +340.9
     - +340.9
   * - atc_top, fast, hold
     - +11.3
     - +11.3

Neither layout had a violation against the margins.
The change comes from ``repair_timing`` of the flow's place-and-route tool, which pads endpoints that meet hold by less than its own allowance for coupling and variation (RSZ-9495: 190 endpoints at the slice, 309 at the top), and from ``repair_design`` at the top, which buffered or resized nets by that tool's own crosstalk and edge criteria (RSZ-9970: 2 nets ahead of set or reset pins; RSZ-9972: 19 nets into or over the slices), not by the Liberty slew, capacitance or fanout limits.
A ``HOLD_SLACK_MARGIN`` just under 0 would leave the padding out; the stage keeps the flow's margin table as it is.

Sign-off of the ECO output
--------------------------

The slice, on the ECO's output (sign-off's input hashes: ``atc_slice_6_final.def`` ``0ec8a65e...``, ``6_final.gds`` ``47674caf...``):

.. code-block:: text

   signoff run signoff/atc_slice.toml --only routing,slack,drc,lvs,antenna -j 2 --out build/so-slice-eco
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 60 s
   PASS  slack        36 of 36 items passed, 411 s
   PASS  routing      6 of 6 items passed, 452 s
   PASS  drc          3 of 3 items passed, 1152 s
   SIGNOFF PARTIAL atc_slice (not signed off): 4 passed; not applicable: antenna; not run: (the other 29 checks)

Against the whole sign-off of the final stage's slice (``runs/signoff_atc_slice.txt``, PASS):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Final stage
     - After the ECO
   * - Setup slack, func, SS / TT / FF
     - +64.2 / +123.8 / +146.5 ps
     - +64.0 / +123.7 / +146.4 ps
   * - Hold slack, func, SS / TT / FF
     - +39.7 / +24.7 / +11.6 ps
     - +39.7 / +24.9 / +12.6 ps
   * - Signal nets (routing opens item)
     - 30,533
     - 30,634
   * - Wire length
     - 239,992 um
     - 240,065 um
   * - Router violations, shorts, opens
     - 0, 0, 0
     - 0, 0, 0
   * - DRC violations (stock markers not judged)
     - 0 (15,323)
     - 0 (15,321)
   * - LVS items
     - 7 of 7
     - 7 of 7

The DRC deck ran on 45 of the die's 225 windows, as sign-off draws them.
A second draw, ``signoff run signoff/atc_slice.toml --only drc --seed 2 -j 2 --out build/so-slice-eco-drc2``, on the GDS of the second default run (same DEF as above), passed too: 3 of 3 items, 0 violations, 15,154 stock markers not judged, 798 s, another 45 of the 225 windows.

The top, on the ECO's output (``atc_top_final.def`` ``5c33e0f9...``), with the slice's views written anew from the ECO'd slice by ``make slice-views THREADS=2`` after the top's ECO:

.. code-block:: text

   signoff run signoff/atc_top.toml --only routing,slack,antenna -j 2 --out build/so-top-eco
   N/A   antenna      the kit has no antenna rules
   PASS  slack        42 of 42 items passed, 366 s
   PASS  routing      6 of 6 items passed, 533 s
   SIGNOFF PARTIAL atc_top (not signed off): 2 passed; not applicable: antenna; not run: (the other 32 checks)

The top's layout was routed against the slice's earlier views (main build, final stage); sign-off timed it against the new ones.
Against the whole sign-off of the final stage's top (``runs/signoff_atc_top.txt``, OPEN on ``ir`` alone):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Final stage
     - After the ECO
   * - Setup slack, func, SS / TT / FF
     - +90.0 / +262.0 / +347.6 ps
     - +91.2 / +262.0 / +347.6 ps
   * - Hold slack, func, SS / TT / FF
     - +26.0 / +16.4 / +11.1 ps
     - +26.0 / +16.4 / +11.1 ps
   * - Signal nets (routing opens item)
     - 44,766
     - 44,800
   * - Wire length
     - 1,222,564 um
     - 1,222,305 um
   * - Router violations, shorts, opens
     - 0, 0, 0
     - 0, 0, 0

The insert_buffer step
----------------------

No endpoint missed hold after ``repair_timing`` at either level, so the step inserted nothing in the test.
``make slice-eco THREADS=2 ECO_HOLD_LEFT=15`` exercised it: 35 ``BUFx2_ASAP7_75t_R`` by ``insert_buffer`` on top of ``repair_timing``'s 101, no cell moved, 379 nets rerouted, 0 router violations, fast-corner hold +13.3 to +15.0 ps.
``make slice-eco THREADS=2`` then ran again on the default: its DEF, database, netlist and SPEF were byte for byte those of the first run, which sign-off checked.
The GDS differs in bytes only by the write time that KLayout puts into it (two writes of one layout a second apart differ in 4 bytes).

Not done
--------

* The top's ``drc`` and ``lvs`` did not run on the ECO output. The top's ``drc`` took 2,444 s at ``-j 6`` in the recorded whole run; at two threads it would not have ended in time for this record.
* The top's layout was not redone from floorplan on the new slice views. ``make signoff`` does that, since the top's floorplan stamp holds the views.
* The DRT-1231 retry and the unlocked ``detailed_placement`` fallback did not occur in any run, so those branches of ``flow/common/eco.tcl`` are untested.
* No equivalence check ran on the ECO'd netlists in this test; ``make signoff`` runs the final-netlist equivalence targets of both levels (tools/README.rst) on them.
* The slice's ``drc`` judged two draws of 45 of its 225 windows; the rest were not judged.

Found while testing
-------------------

* ``flow/tech/make_tech.py`` does not write the same ``tech.mk`` twice: three runs gave two different files, which differ in the order of clock buffers of equal drive (``BUFx4`` and ``BUFx4f``). ``tech.mk`` is an input of the synthesis and floorplan stamps, so a fresh ``build/tech`` can rerun every stage of both levels. The test copied the main build's ``build/tech`` instead.
