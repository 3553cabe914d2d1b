Walker pipelined after the top placement at -122.5 ps
======================================================

The top placement at commit f5e9a79 missed setup in ``func`` by 122.5 ps, with -616.3 ps in total.
Every failing endpoint lay in the walker.
The RTL change of commit 1159aeb added register stages to the walker, and the top placement then met setup with +56.0 ps.

Failing run
-----------

``make -f tools/top.mk top-place`` and ``top-place-report`` on the 142.56 um slice views, scan flops in place, SS corner, placement parasitics, ideal clocks.
The report is ``runs/atc_top_place_paths.txt`` as committed in f5e9a79:

.. code-block:: text

   mode func
   worst slack max -122.5
   tns max -616.3
   worst slack min 5.2
   u_walker.result_duplicate$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1184.5 1307.0 -122.5 (VIOLATED)
   u_walker.lookup_table[32]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1166.3 1206.7  -40.4 (VIOLATED)
   dma1_req_ready (output)               715.0  741.7  -26.7 (VIOLATED)

The worst path started at ``u_axi_port.data_slot[0]`` in the east margin and ended at ``u_walker.result_duplicate``.
It left the AXI read data through five buffers, reached the walker at 457 ps, and spent 850 ps more in the walk-cache duplicate compare of the same cycle.
The next nine endpoints were ``u_walker.lookup_table`` bits, the walk-cache lookup of one cycle.
The shift mode met.

Diagnosis
---------

The AXI read data is registered in the east margin and the walker sits in the central channel.
The wire to the walker and the compare against the sixteen walk-cache entries shared one 1,250 ps cycle.
The walker logic on the path took 850 ps of it, so buffering the wire could not close the path.

Fix
---

Commit 1159aeb pipelines the walker:

* AXI read data is registered at the walker.
* The read request is registered on its way out.
* The walk-cache lookup takes two cycles.
* Walk-cache inserts come from a register stage.
* Counter increments are registered.

The top bench's twelve runs pass on this RTL (message of 1159aeb).

Result
------

``make -f tools/top.mk top-place-report`` on the pipelined walker, ``runs/atc_top_place_paths.txt`` as committed in ed84706.

.. list-table::
   :header-rows: 1

   * - Figure
     - f5e9a79
     - 1159aeb (report in ed84706)
   * - Worst setup slack, func, SS
     - -122.5 ps
     - +56.0 ps
   * - Total negative slack, func
     - -616.3 ps
     - 0.0 ps
   * - Worst hold slack, ideal clocks
     - +5.2 ps
     - +5.2 ps

Not recorded: the cell count and utilization of either placement, and the walker's added register count.
The dma1_req_ready path (-26.7 ps here) is the reset path that flat timing still reports (specification, Review findings, L5).
