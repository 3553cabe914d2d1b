Post-route ECO keeps the routed layout's setup slack
====================================================

The top's ECO stage took its own slow-corner setup figure from +93.2 ps to +6.0 ps in the release run of commit 57ffe86.
Flat timing across the slice boundary then read +5.9 ps at SS func (``u_walker.fill_ppn[24]`` to ``u_slice1/fill_ppn_q[24]``).
The cause is the ECO's design-rule repair, which buffers without regard to timing; setup repair after it aimed only at the route row's 5 ps.
The ECO now aims setup repair at the worst setup slack the routed layout had before it, less 1 ps, at most ``ECO_SETUP_KEEP`` (100 ps).
On the same routed layouts the top's ECO ends at +88.5 ps and flat timing across the boundary reads +88.4 ps at SS func.

Run
---

Build folder ``build-eco5``: a copy of the release run's ``flow_slice``, ``flow_top``, ``tech``, ``syn_slice`` and ``syn_top`` (commit 57ffe86, ``runs/records/release.rst``).
Commands, four threads:

.. code-block:: text

   make top-eco THREADS=4 TOP_THREADS=4 -o build/flow_slice/eco/eco.done \
     -o build/flow_slice/views/atc_slice.lef -o build/flow_slice/views/atc_slice_SS.lib \
     -o build/flow_slice/views/atc_slice_FF.lib -o build/flow_slice/views/atc_slice_TT.lib \
     -o build/flow_slice/results/asap7/atc_slice/base/6_final.gds
   make flat-timing
   make top-correlation
   make slice-eco THREADS=4

The ``-o`` options keep the slice's layout and views of the release run, so only the top's ECO ran, on the release run's ``6_1_fill.odb``.
The top's ECO took 39 s.

Diagnosis
---------

The path was read on both databases by ``make top-eco-path`` (``flow/common/path_compare.tcl``) in the flow's own session (``6_1_fill.odb`` with the ECO's ``eco_before.spef``; ``6_final.odb`` with ``6_final.spef``), slow corner.

.. list-table::
   :header-rows: 1

   * - Path ``u_walker.fill_ppn[24]`` to ``u_slice1/fill_ppn[24]``
     - Before the ECO
     - After the ECO (57ffe86)
   * - Stage ``load_slew11202``
     - ``BUFx3_ASAP7_75t_L``, 33.0 fF, 65.1 ps
     - ``BUFx2_ASAP7_75t_L``, 9.7 fF, 56.6 ps
   * - Stage ``max_length21494``
     - none
     - ``BUFx2_ASAP7_75t_R``, 24.2 fF, 201.5 ps slew, 100.6 ps
   * - Input slew at ``rebuffer8250/A``
     - 235.6 ps
     - 243.3 ps
   * - Arrival at ``u_slice1/fill_ppn[24]``
     - 1,473.3 ps
     - 1,561.0 ps
   * - Slack
     - +93.2 ps
     - +6.0 ps

The ECO log shows the order:

* ``repair_design -slew_margin 15`` found 40 slew violations against the limit less 15%, 57 long wires, 2 nets ahead of set or reset pins and 108 nets into or over the slices that its crosstalk criteria want sharper (RSZ-0034, RSZ-0037, RSZ-9970, RSZ-9972). It inserted 154 buffers in 152 nets and resized 113 cells. Before it, the routed layout had 10 slew violations against the limits themselves.
* ``repair_timing -setup_margin 5`` then found 2 endpoints under 5 ps (-3.3 ps against the margin, ``u_slice0/fill_ppn[16]``), resized one cell and stopped at +20.0 ps on its estimate.
* Extraction after the incremental route read +6.0 ps: 14 ps less than the estimate on the rerouted nets.

Setup repair never saw the 87 ps lost between +93.2 ps and +20 ps, because the route row's margin is 5 ps.

Fix
---

``flow/common/eco.tcl``: before ``repair_design``, the worst setup slack of every corner is read on the extracted layout.
``repair_timing`` gets ``-setup_margin`` of that figure less 1 ps, capped by ``ECO_SETUP_KEEP`` (``tools/eco.mk``, 100 ps), and never below the route row's 5 ps.
Endpoints that the ECO did not slow stand at or above that figure already, so setup repair works only on what ``repair_design`` slowed.
The hold margin stays the route row's 5 ps.
``ECO_SETUP_KEEP`` is part of the ECO's input stamp.

Result
------

From ``build/flow_top/eco/eco_report.txt`` and ``build/flow_slice/eco/eco_report.txt`` of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of 57ffe86
     - ECO with setup kept
   * - Top: setup aim
     - 5 ps
     - 92.2 ps
   * - Top: endpoints under the aim after ``repair_design``
     - 2
     - 27
   * - Top: cells added, resized, moved
     - 233, 120, 5
     - 233, 136, 7
   * - Top: nets rerouted
     - 584
     - 603
   * - Top: slow setup after
     - +6.0 ps
     - +88.5 ps
   * - Top: slow and fast hold after
     - +30.6 ps, +10.6 ps
     - +30.5 ps, +10.6 ps
   * - Top: slew, capacitance, fanout violations after
     - 0, 0, 0
     - 0, 0, 0
   * - Flat SS func setup across the boundary (``make flat-timing``)
     - +5.9 ps
     - +88.4 ps
   * - Flat SS func hold across the boundary
     - +78.3 ps
     - +79.3 ps
   * - Flat FF func hold across the boundary
     - +36.0 ps
     - +36.7 ps
   * - Top estimate against extraction within 10% (``make top-correlation``)
     - 491 of 500
     - 497 of 500
   * - Slice: setup aim, slow setup after
     - 5 ps, +77.4 ps
     - 76.4 ps, +77.4 ps

Every flat-timing session passed, at SS and FF, func and shift.
At the slice nothing fell under the aim, and the ECO changed what it changed before (56 hold buffers, 17 resized cells).

Open
----

The three endpoints outside 10% at the top (``u_slice6/inv_addr[25]`` and ``u_slice7/inv_addr[25]`` at -11.4%, ``u_slice1/fill_ppn[27]`` at -11.1%) lie on nets that the ECO's ``repair_design`` buffered after global route (``max_length21485`` and ``load_slew21475`` on the path to ``u_slice6/inv_addr[25]``, 149.9 ps slack after the ECO), so the estimate and the extraction time different buffering.
These paths keep more slack than the aim, and setup repair leaves them.
No whole sign-off ran on this layout; the release run on the commit that carries the fix gives the sign-off figures.
