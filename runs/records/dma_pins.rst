Slice DMA pin positions against the 200 ps slew limit
=====================================================

The DMA wires run from the top's north pins to each slice's interface edge, and the south-row slices' wires cross the central channel and a north-row slice.
Sign-off's ``electrical`` check holds every slice pin of the routed top to the 200 ps slew limit at each corner.
Three pin arrangements were tried, and the third, at 0.42 to 0.92 of the edge (commit 16d9684), passes at every corner.

Runs
----

Each run is sign-off's ``electrical`` check on the routed top, as part of the run named.

.. list-table::
   :header-rows: 1

   * - Slice DMA pins
     - Run and log
     - Pins over the limit, SS
     - Worst slew, SS
   * - packed at the least pin step
     - first whole top sign-off, ``signoff_top_1.log``, commit not recorded
     - 546 (117 at TT, 34 at FF)
     - 391.7 ps at ``u_slice5/rsp_pa[14]``
   * - spread over the middle half of the edge (eaa4197)
     - ``so_timing.log``, 06:54 UTC (layout of 124d04b)
     - 0, 13 of 13 items pass
     - not recorded
   * - middle half, on a later layout
     - ``so_t4.log``, 07:18 UTC, commit not recorded
     - 4 (3 at TT, 2 at FF)
     - 216 ps at ``u_slice7/req_va[7]``
   * - an arrangement not recorded
     - ``so_t6.log``, 07:23 UTC, commit not recorded
     - 3 (1 at TT)
     - 205 ps at ``u_slice5/req_va[24]``
   * - 0.42 to 0.92 of the edge, every other port west of them (16d9684)
     - ``so_t7.log``, 07:35 UTC
     - 0, 13 of 13 items pass
     - not recorded
   * - as above
     - whole sign-off on 914394a (``runs/signoff_atc_top.txt``)
     - 0, 13 of 13 items pass
     - not recorded

Lines of ``so_t4.log``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 213 s
           fail slew/func/SS: 4 pins over; worst u_slice7/req_va[7] 0.216 ns (at most 0.1998), u_slice5/req_va[15] 0.212 ns (at most 0.1998)
           fail slew/func/FF: 2 pins over; worst u_slice7/req_va[7] 0.2073 ns (at most 0.1998), u_slice5/req_va[15] 0.2024 ns (at most 0.1998)

Diagnosis
---------

Packed at the least step, the DMA pins made wires of up to 330 um (message of eaa4197).
Spread over the middle half, the wires passed at 06:54 and failed at 07:18 on a later layout; what changed between the two layouts is not recorded.
With the pins centred, the south-row wires ran sideways on M4 in the central channel, and four south-row slice pins read up to 216 ps at SS (message of 16d9684).

Fix
---

Commit 16d9684 places the slice's DMA pins from 0.42 to 0.92 of the interface edge, with every other port west of them (``flow/atc_slice/pins.tcl``), and the top's DMA wires follow (``flow/atc_top/dma_wires.tcl``).
South-row DMA wires now run 11 um sideways, and north-row wires 60 um over their own slice.
The DMA input port buffers are BUFx16f.

Not recorded: the worst slew of each passing run, and the arrangement of the 07:23 run.
The run of ``so_t7.log`` failed its ``bench`` check on the pool run (``runs/records/pool_credit.rst``); its ``electrical`` and ``slack`` results stand apart from that.
Its ``ir`` pass counts no slice power (13.4 to 14.6 mW for the whole top in ``so_t6.log`` and ``so_t7.log``) and measures nothing.
