Integration notes
=================

Blansko-ATC is one hard block, ``atc_top``, which contains eight hardened ``atc_slice`` partitions.
It translates addresses for eight DMA engines, takes ATS invalidations from the PCIe controller, reads page tables over an AXI4 read master, and carries a 576-bit bus from the PCIe controller to the NoC.
The ports and their behaviour are given in the interface.
These notes give what the chip around the block must provide.
The outline below is measured on the routed layout that ``make signoff`` builds; the views it makes are listed at the end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Uncertainty setup / hold
     - Relation
   * - ``clk``
     - 800 MHz (1.250 ns)
     - 100 MHz (10.0 ns)
     - 35 ps / 8 ps
     - core clock
   * - ``msg_clk``
     - 500 MHz (2.000 ns)
     - 100 MHz (10.0 ns)
     - 60 ps / 8 ps
     - asynchronous to ``clk``

Both clocks must run at their ``func`` frequencies whenever a port is in use.
A reset counts toward its minimum length only while both clocks run, because the block empties the FIFOs between the clocks with edges of both.
A clock may stop while a reset is low; the FIFOs then empty once it runs again.
``msg_clk`` times only the ``ats_inv_*`` and ``ats_cpl_*`` ports.
The block has no divided or generated clock at its ports.

Resets
------

The block has one reset for each clock domain, both active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Domain
     - Minimum low time
     - Driven by
   * - ``rst_n``
     - south
     - ``clk``: slices, walker, invalidation controller, registers, AXI port
     - 24 ns
     - the chip's reset, with the DMA engines and the AXI slave
   * - ``msg_rst_n``
     - west
     - ``msg_clk``: the ATS ports
     - 26 ns
     - the PCIe controller

The assertion of either reset may be asynchronous to both clocks, and the block synchronizes each release to its own clock.
Either reset alone also empties both FIFOs between the clocks.
The resets may be asserted alone or together, at any time, and each assertion must last its own minimum length with both clocks running.
At power-up ``rst_n`` must be asserted for its minimum length after both clocks run, because ``msg_rst_n`` alone does not reset the ``clk`` domain.
A conventional reset of the PCIe link resets the chip and asserts both resets.
A function-level reset of the function that owns the cache must assert ``rst_n``, because no cached translation may survive it.
During ``shift`` both must be held high.
The behaviour of the ports at each reset is given in the interface, section Clocks and resets, and the specification, section Resets, derives the minimum lengths.

The DMA engines and the AXI slave must be reset with ``rst_n``.
A request without a response at the assertion of ``rst_n`` gets none.

The PCIe controller is reset by ``msg_rst_n`` and not by ``rst_n``.
At a reset of either domain the block drops every invalidation whose completion has not been transferred on ``ats_cpl_*``, and sends no completion for it afterwards.
``ats_cpl_valid`` and ``ats_inv_ready`` fall at the assertion, asynchronously to ``msg_clk``, and a transfer that the controller saw at that edge counts as dropped.
``ats_core_reset`` is high from the assertion of ``rst_n`` until ``msg_clk`` edge 2 after it rises.
When the controller sees it high, it must send each invalidation without a completion again after ``ats_inv_ready`` rises, or complete it itself, since the cache is empty.
After ``msg_rst_n`` the controller is reset itself, and must send again each invalidation that it still needs.
A reset of ``msg_rst_n`` alone keeps every cached translation, and a reset of ``rst_n`` drops them all.

AXI slave
---------

The block only reads, with single 8-byte beats (``arlen`` = 0, ``arsize`` = 3, ``arburst`` = INCR).
At most eight reads are outstanding, one for each ``arid``.
Beats of different IDs may return in any order.
``m_axi_rready`` is high whenever the ``clk`` domain is out of reset.

The AXI slave must be reset with ``rst_n``, by the same reset or one that covers it.
It must discard every read that is outstanding on ``m_axi_*`` when ``rst_n`` is asserted, and return none of their beats after ``rst_n`` rises.
After reset the walker reuses the same ``arid`` values, and it would take an old beat as the answer to a new read.
``m_axi_rready`` is low from the assertion of ``rst_n`` until the second rising edge of ``clk`` after it rises.
``m_axi_arvalid`` falls at the assertion of ``rst_n`` without a transfer, together with the slave's own reset.
``msg_rst_n`` has no effect on the AXI port, and walks continue through it.

Port timing budgets
-------------------

The budgets are the external delays that the block's constraints assume, from the requirements, section Targets.
They count from the mean clock arrival at the block's registers, at SS, 0.63 V, 100 C with 5% OCV.
Each input is driven by a ``BUFx4_ASAP7_75t_R``, and each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``dma<k>_req_*``, ``dma<k>_rsp_*``
     - ``clk``
     - 450 ps
     - 500 ps
   * - ``pt_in``, ``pt_out``
     - ``clk``
     - 600 ps
     - 550 ps
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - 550 ps
   * - ``ats_inv_*``, ``ats_cpl_*``
     - ``msg_clk``
     - 900 ps
     - 900 ps

Hold is checked at the FF corner with a minimum external delay of 0 ps.
``scan_in``, ``scan_out`` and ``scan_en`` are timed in ``shift`` mode at 100 MHz.

Outline and pins
----------------

The outline is 628.884 x 320.760 um, long side east-west.
It follows from the slice's 142.56 x 142.56 um die, which the measured cell area at 53% utilization fixed, and from channels and margins of at most 12 um.
Signals are routed on M1 to M7, and M8 and M9 carry the supply only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - North
     - ``dma0_*`` to ``dma7_*``, in slice order west to east, each port above its slice's column
     - the eight DMA engines
   * - West
     - ``ats_inv_*``, ``ats_cpl_*``, ``ats_core_reset``, ``msg_clk``, ``msg_rst_n``, ``pt_in[575:0]``
     - the PCIe controller
   * - East
     - ``pt_out[575:0]``, ``m_axi_*``
     - the NoC
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - clock, reset and test

Slice k sits in column k/2 (integer division, column 0 at the west), in the north row when k is even.
``dma<2c>_*`` leave the north edge over the west half of column c and ``dma<2c+1>_*`` over its east half.

Power
-----

The block has one supply rail and one ground rail.
It takes them from bumps of 16 um on M9, at a 50 um pitch for each rail.
Its static IR drop limit is 2% of the supply for each rail, from the bumps to the cells, with 1.5% for the top's mesh and 0.5% inside each slice.
The drop outside the block (package and bumps) is not part of that limit.

Scan
----

The block has 36 scan chains, shifted at 100 MHz with ``scan_en`` = 1 and both clocks running.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 0 to 31 (slice k has chains 4k to 4k+3)
     - about 1,350 each (estimate)
     - ``clk``
   * - 32 to 34 (top)
     - about 1,600 each (estimate)
     - ``clk``
   * - 35 (top)
     - about 350 (estimate)
     - ``msg_clk``

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` must be 0 in functional operation.
The synchronizers are not on a chain, so ``rst_n`` and ``msg_rst_n`` are held high during shift.

Hand-off views
--------------

``make signoff`` builds the GDS, netlists and SPEF of both levels and the slice's LEF and Liberty views from a clean checkout.
The top's own LEF and Liberty views are not built yet: no make target writes them.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the top with the eight slices merged, and the slice alone
   * - LEF
     - abstract of the top (outline, pins, routing blockages on M1 to M9), and of the slice
   * - Liberty
     - timing model of the top and of the slice, one file for each corner (SS, TT, FF), written without the clock port's driving cell
   * - Netlist
     - Verilog of the routed top and the routed slice, with scan stitched
   * - SPEF
     - extracted parasitics of the top and the slice
   * - SDC
     - the top's constraints for ``func`` and ``shift``

The hand-off also carries the technology set-up that the layout was built with (the don't-use and clock-cell lists, the per-layer RC values and the stage margin table), for the next blocks on the same flow.
