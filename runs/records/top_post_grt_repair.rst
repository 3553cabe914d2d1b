Top: design-rule repair after the global-route stage's timing repair (tried and withdrawn)
==========================================================================================

The top's three correlation misses (``runs/correlation.rst``, section Final layouts) run through buffers that the post-route ECO's ``repair_design`` adds after global route.
A hook after the global-route stage's own repairs (``POST_GLOBAL_ROUTE_TCL``) ran ``repair_design`` and ``repair_timing`` a second time on the global-route estimate, so that the buffering would stand before the estimate is taken.
It cost the routed top 66.0 ps of setup after the ECO (70.6 ps before it) and took the correlation from 497 to 492 of 500.
The hook was withdrawn; the flow keeps the global-route stage of commit 1026b47.

Cause found first
-----------------

The global-route stage runs ``repair_design``, then ``repair_timing`` (setup, then hold), and writes ``5_1_grt.odb`` with no design-rule pass after the timing repair.
On run 4's ``5_1_grt.odb`` (commit 1026b47), a ``repair_design`` with the stage's settings on the global-route estimate found 58 slew violations against the limit less ``SLEW_MARGIN``, 6 long wires and 420 nets into or over the slices with slow edges (RSZ-0034, RSZ-0037, RSZ-9972), and inserted 348 buffers.
That run was a diagnostic session on a copy of the build folder; its database was not written.
Run 4's ECO, on the routed layout, found 40, 57 and 108 of the same kinds and inserted 154 buffers.

Run
---

Build folder ``build-cor6``: a copy of run 4's ``flow_slice``, ``flow_top``, ``tech``, ``syn_slice`` and ``syn_top`` (commit 1026b47, ``runs/records/release.rst``), in a worktree of commit 5f87dba with the hook added.
``make top-eco top-correlation`` at the default thread counts reran the top from its floorplan on run 4's slice views; the slice's layout and views were not rebuilt.

The hook, ``flow/atc_top/post_grt.tcl`` (not kept):

.. code-block:: text

   estimate_parasitics -global_routing
   global_route -start_incremental
   repair_design_helper
   repair_timing_helper
   detailed_placement
   global_route -end_incremental
   estimate_parasitics -global_routing

Result
------

* The hook's ``repair_design``: 35 slew violations, 6 long wires, 290 nets with slow edges into or over the slices; 237 buffers inserted, 244 cells resized.
* Its ``repair_timing``: one endpoint under the 20 ps global-route margin (``m_axi_arvalid``, +13.1 ps); +85.9 ps after the first pass, then the final pass, which sizes every cell for slack and area together, ended at +32.6 ps with 1,065 buffers inserted and 2,059 cells resized.

.. list-table:: Top, slow corner, from ``build/flow_top/eco/eco_report.txt`` and ``make top-correlation``
   :header-rows: 1

   * - Figure
     - Run 4 (1026b47)
     - With the hook
   * - Setup before the ECO
     - +93.2 ps
     - +22.6 ps
   * - Setup after the ECO
     - +88.5 ps
     - +22.5 ps
   * - Fast hold after the ECO
     - +10.6 ps
     - +12.2 ps
   * - ECO: cells added, resized
     - 233, 136
     - 159, 68
   * - 500 worst endpoints within 10%
     - 497 (least -11.4%)
     - 492 (least -12.5%)

The eight misses with the hook are ``fill_ppn[23]`` and ``fill_ppn[17]`` of slices 0 and 1 and ``inv_pasid[3]`` and ``inv_pasid[19]`` of slices 6 and 7, all estimated low by 10.7% to 12.5%.
With the hook, 5 endpoints lie below the 20 ps margin at global route, and all 5 meet setup after extraction.
The routed top's drc, sign-off slack and electrical checks were not run with the hook.

The ECO, which repairs against extraction, still added 159 cells.
The loss of setup came in the global-route stage, from the hook's timing repair, not from the ECO.
