Integration notes
=================

Blansko-ATC is one hard block, ``atc_top``, which contains eight hardened ``atc_slice`` partitions.
It translates addresses for eight DMA engines, takes ATS invalidations from the PCIe controller, reads page tables over an AXI4 read master, and carries a 576-bit bus from the PCIe controller to the NoC.
The interface gives the ports and their behaviour.
These notes give what the chip around the block must provide, and where each figure comes from.
The runs that the figures name are listed in section Runs at the end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - ``func``
     - ``shift``
     - Uncertainty setup / hold
     - Relation
   * - ``clk``
     - south
     - 800 MHz (1.250 ns)
     - 100 MHz (10.0 ns)
     - 35 ps / 8 ps
     - core clock
   * - ``msg_clk``
     - west
     - 500 MHz (2.000 ns)
     - 100 MHz (10.0 ns)
     - 60 ps / 8 ps
     - asynchronous to ``clk``

Periods and uncertainties are those of the block's constraints (``constraints/atc_top.sdc``).
Both clocks must run at their ``func`` frequencies whenever a port is in use.
A reset counts toward its minimum length only while both clocks run, because the block empties the FIFOs between the clocks with edges of both.
A clock may stop while a reset is low; the FIFOs then empty once it runs again.
``msg_clk`` times only the ``ats_inv_*`` and ``ats_cpl_*`` ports and ``ats_core_reset``; ``clk`` times every other port.
The block has no divided or generated clock at its ports.
Each clock port is timed with a ``BUFx4_ASAP7_75t_R`` driving it.

The block's own trees give these mean clock arrivals, as sign-off's helper ``mean_clock_arrival`` computes them from the clock port (run L, ``make top-clock-report``, ``build/flow_top/clock_report_SS.txt`` and ``_FF.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``clk``
     - 603.4 ps
     - 341.6 ps
   * - ``msg_clk``
     - 102.9 ps
     - 55.1 ps

Port budgets count from these mean arrivals (section Port timing budgets).

Resets
------

The block has one reset for each clock domain, both active low, both with asynchronous assertion.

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

Each reset input is bounded, not timed to a clock edge: ``rst_n`` reaches its synchronizers within one ``clk`` period, ``msg_rst_n`` within one ``msg_clk`` period, and neither has a hold check (``constraints/atc_top.sdc``, section Asynchronous resets).

AXI slave
---------

The block only reads, with single 8-byte beats (``arlen`` = 0, ``arsize`` = 3, ``arburst`` = INCR).
At most eight reads are outstanding, one for each ``arid`` (3 bits).
Beats of different IDs may return in any order.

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
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 35: ``msg_clk``)
     - a fifth of the period
     - a fifth of the period

Hold is checked at the FF corner with a minimum external delay of 0 ps.
``scan_en`` is held by case analysis: 0 in ``func``, 1 in ``shift``.

Outline and pin map
-------------------

The outline is 628.884 x 316.440 um, long side east-west (``DIEAREA`` of ``build/flow_top/atc_top_final.def``, run L).
The slice is 142.56 x 140.40 um (its abstract, ``build/handoff/atc_slice/atc_slice.lef``, run H).
Signals are routed on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` of ``flow/atc_top/config.mk``), and M8 and M9 carry the supply only.

The pin map below is written by ``tools/handoff/pin_map.py`` from the top's final DEF, as ``build/handoff/pins/atc_top.txt`` (run H).
It lists 2,842 signal pins, every one on an edge.
The script that places them is ``flow/atc_top/floorplan.tcl``.
Positions run west to east on the north and south edges, south to north on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports, position along the edge
     - Neighbour
   * - North
     - 1,312
     - M7
     - ``dma0_*`` to ``dma7_*``, 164 pins each, in slice order west to east (table below)
     - the eight DMA engines
   * - West
     - 667
     - M6
     - ``pt_in[575:0]`` in two halves; between them ``ats_inv_*``, ``msg_clk``, ``msg_rst_n``, ``ats_cpl_*`` and ``ats_core_reset``
     - the PCIe controller
   * - East
     - 789
     - M6
     - ``pt_out[575:0]`` at the same heights as ``pt_in``; between them ``m_axi_*``, 213 pins at 130.320 to 186.064 um
     - the NoC
   * - South
     - 75
     - M7
     - ``scan_in[35:0]`` and ``scan_out[35:0]`` in five groups (section Scan); ``scan_en`` (313.232 um), ``clk`` (314.256 um) and ``rst_n`` (315.344 um) under the middle channel
     - clock, reset and test

Each DMA port group sits above its slice's column: slice k is in column k/2 (column 0 at the west), in the north row when k is even.

.. list-table::
   :header-rows: 1

   * - Ports
     - x on the north edge
   * - ``dma0_*``
     - 11.856 to 82.704 um
   * - ``dma1_*``
     - 83.152 to 154.000 um
   * - ``dma2_*``
     - 166.096 to 236.944 um
   * - ``dma3_*``
     - 237.392 to 308.240 um
   * - ``dma4_*``
     - 320.336 to 391.184 um
   * - ``dma5_*``
     - 391.632 to 462.480 um
   * - ``dma6_*``
     - 474.576 to 545.424 um
   * - ``dma7_*``
     - 545.808 to 616.656 um

``build/handoff/pins/atc_top.txt`` gives every bus with its bit count, direction and span.
The pin map is generated from the layout at every ``make handoff``; a moved pin shows there, and the table above is then out of date.

Timing views
------------

``make handoff`` writes one Liberty view of each level for each corner, and the SDC of each mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit libraries
     - Supply, temperature
     - Views
   * - SS
     - ``*_SS_*``
     - 0.63 V, 100 C
     - ``atc_top_SS.lib``, ``atc_slice_SS.lib``, SPEF ``*_SS.spef``
   * - TT
     - ``*_TT_*``
     - 0.70 V, 25 C
     - ``atc_top_TT.lib``, ``atc_slice_TT.lib``, SPEF ``*_TT.spef``
   * - FF
     - ``*_FF_*``
     - 0.77 V, 0 C
     - ``atc_top_FF.lib``, ``atc_slice_FF.lib``, SPEF ``*_FF.spef``

Supply and temperature are the views' ``nom_voltage`` and ``nom_temperature``.
The kit has one extraction rule set, which the SPEF of every corner is extracted with: the three SPEF files of a level differ only in their date line (run H).
The kit has one timing view of ``fakeram_256x128``, which every corner reads; the constraints derate it by 10%, early and late.

The Liberty views hold the ``func`` mode.
``shift`` is given by its SDC (``atc_top_shift.sdc``, ``atc_slice_shift.sdc``).
Setup is judged at SS, hold at FF and TT.

Each view is written in a session that loads one corner only, from an SDC without ``set_driving_cell``.
With several corners loaded, every view would get the slow corner's clock-to-output.
With the clock port's driving cell, every arc would count that cell's delay, about 25 ps on ASAP7 (sign-off's notes on levels).
``make handoff`` checks both from each session's log (``build/handoff/view_sessions.txt``: 6 sessions, 6 pass, run H).
The clock-to-output of the views, first table entry (least clock slew and load), ``build/handoff/clock_to_output.txt`` (run H):

.. list-table::
   :header-rows: 1

   * - View
     - SS
     - TT
     - FF
   * - ``atc_top``, ``dma0_rsp_valid``
     - 1016.6 ps
     - 725.6 ps
     - 560.0 ps
   * - ``atc_top``, ``m_axi_arvalid``
     - 792.7 ps
     - 557.5 ps
     - 424.3 ps
   * - ``atc_top``, latest output (``scan_out[20]``)
     - 1109.2 ps
     - 784.6 ps
     - 602.3 ps
   * - ``atc_top``, earliest output (early arc, ``ats_cpl_itag[0]``)
     - 257.6 ps
     - 175.8 ps
     - 128.5 ps
   * - ``atc_slice``, ``rsp_valid``
     - 590.9 ps
     - 406.8 ps
     - 305.0 ps

The FF view's clock-to-output is 55% of the SS view's at ``dma0_rsp_valid`` and 52% at the slice's ``rsp_valid``.
The values include the block's clock tree from the port, since the views set no source latency.

The hand-off slice views are timed with the hand-off's own extraction.
The top's layout and sign-off read the slice views of the layout flow, timed with the flow's extraction.
At SS the flow's views are 0.8 to 13.7 ps later over the 212 slice outputs (``rsp_valid``: 596.0 against 590.9 ps), at FF -0.4 to 5.5 ps (run H against ``build/flow_slice/views/``, run L).

Power
-----

Supply current per rail
~~~~~~~~~~~~~~~~~~~~~~~

The block has one supply rail, ``VDD``, and one ground rail, ``VSS``; each carries the same current.
Power is at TT, 0.70 V, 25 C, on the testbench's workload run (``+test=workload``).

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Current per rail
     - Run
   * - Top's own cells
     - 13.624 mW
     - 19.5 mA
     - run P
   * - One slice, ``u_slice0`` under the top's workload
     - 26.593 mW (SRAMs 21.147 mW)
     - 38.0 mA
     - run S
   * - Eight slices, each at ``u_slice0``'s figure (estimate)
     - 212.74 mW
     - 303.9 mA
     - run S
   * - Block (estimate)
     - 226.37 mW
     - 323.4 mA
     - runs P and S

Current is power divided by 0.70 V.
Sign-off's power figure of the top counts its own cells only: run P gives each ``atc_slice`` instance 0 W (``build/so_power/power/instances.tsv``), and its note reads "the power of atc_slice is only what Liberty and power.macro_mw state".
Sign-off measures one slice copy, ``u_slice0``; the other seven are taken at its figure, and they are not measured.
Leakage is 0.017 mW at the top and 0.522 mW a slice at TT.

Bump map
~~~~~~~~

The bumps are generated, not drawn.
``flow/atc_top/geometry.tcl`` sets the rule (procedures ``atc_bump_columns`` and ``atc_bump_rows``), ``flow/atc_top/pdn.tcl`` puts the M9 straps under each bump column, and ``flow/atc_top/bump_sources.tcl`` (``make -f tools/top.mk top-power-sources``) writes the supply points under each bump into ``flow/atc_top/power_sources.toml`` for sign-off.
The rule:

* bumps of 16 um on M9;
* columns 25 um apart that alternate ``VDD`` and ``VSS``, centred on the die's width, so each rail's bumps stand 50 um apart in x;
* rows 50 um apart, centred on the die's height; the ``VSS`` rows 25 um above the ``VDD`` rows (specification, section Power and IR drop);
* five M9 straps of 2 um under each column, 4.5 um apart, of that column's rail only.

On the 628.884 x 316.440 um die the rule gives 25 columns from x = 14.442 um to 614.442 um, ``VDD`` first and last, 7 ``VDD`` rows from y = 8.220 um to 308.220 um, and 6 ``VSS`` rows from y = 33.220 um to 283.220 um.
That is 91 ``VDD`` and 72 ``VSS`` bumps, as the header of ``flow/atc_top/power_sources.toml`` records.
The ``VSS`` columns end at x = 589.442 um, 25 um before the last ``VDD`` column.
A new outline or a new bump rule changes these figures; the generator and its output are the reference, not this section.

IR drop shares
~~~~~~~~~~~~~~

The static IR drop limit is 2% of the supply for each rail, from the bumps to the cells, shared between the levels (specification, section Power and IR drop).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Grid
     - Measured
   * - Top
     - 1.5%
     - M8/M9 mesh from the bumps to the via stacks on each slice's M5 straps
     - 1.283% VDD (8.98 mV), 0.887% VSS (6.21 mV), run 14
   * - Slice
     - 0.5%
     - M5 straps of 0.12 um, one of each rail every 2.7 um, to the M1 rails
     - 0.096% (0.673 mV VDD), run 14
   * - Package and bumps
     - not part of the 2%
     - the chip's
     - not measured

The drop in the package and the bumps is the chip's, outside the 2%.

Scan
----

The block has 36 scan chains, shifted at 100 MHz with ``scan_en`` = 1, both resets high and both clocks running.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The flop counts are those of the stitch step's log (run L: ``build/flow_slice/logs/asap7/atc_slice/base/3_1_place_gp_skip_io.log`` and ``build/flow_top/logs/asap7/atc_top/base/3_3_place_gp.log``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Ports on the south edge
   * - 0 to 31: slice k has chains 4k to 4k+3
     - 1,635
     - ``clk``
     - under slice k's column: x 60.688 to 105.232 um (slices 0, 1), 214.864 to 259.472 um (2, 3), 369.104 to 413.648 um (4, 5), 523.344 to 567.888 um (6, 7)
   * - 32, 33, 34 (top)
     - 1,386, 1,386, 1,384
     - ``clk``
     - under the middle channel, x 309.008 to 319.568 um, beside ``clk``, ``rst_n`` and ``scan_en``
   * - 35 (top)
     - 335
     - ``msg_clk``
     - the same group

The longest chain, 1,635 flops, shifts in 16.35 us at 100 MHz.
``scan_en`` must be 0 in functional operation.
The synchronizers are on no chain, so ``rst_n`` and ``msg_rst_n`` are held high during shift.
``scan_en`` and ``scan_in`` are timed in ``shift``, and the budgets give the tester a fifth of the period on each side.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final layouts into ``build/handoff/``, and reads each one back with the tool that consumes it.
From an empty build folder it first runs the layout steps of both levels, the post-route ECO stages included (run C).
Software can tell release 1.3 from later releases by writing ``CTRL`` bit 1 and reading it back (``doc/interface.rst``, section Configuration registers).
``build/handoff/MANIFEST.txt`` lists each view with its size, SHA-256 and the run and commit that built it.
Nothing generated is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``atc_top``
     - ``atc_slice``
     - Read back by
   * - GDS
     - the top with the eight slices merged (``atc_top.gds``)
     - ``atc_slice.gds``
     - KLayout: one top cell, no empty cell but the SRAM abstract, extent against the LEF outline
   * - LEF
     - abstract: outline, pins, blockages on M1 to M9 (``atc_top.lef``)
     - ``atc_slice.lef``
     - OpenROAD, with each corner's Liberty: a block of that name, the same signal pins in both
   * - Liberty
     - ``atc_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``atc_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the same session as the LEF
   * - Netlist
     - routed Verilog, scan stitched (``atc_top.v``), slices as instances of ``atc_slice``
     - ``atc_slice.v``
     - OpenSTA: linked on the corner's libraries, with that corner's SPEF read; every loaded driver annotated
   * - SPEF
     - ``atc_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the same for the slice
     - the same session as the netlist
   * - SDC
     - ``atc_top_func.sdc``, ``atc_top_shift.sdc``
     - ``atc_slice_func.sdc``, ``atc_slice_shift.sdc``
     - OpenSTA: read on the linked netlist at SS, no unmatched name

Run H made 18 read-backs, and each passed.
``make handoff-cases`` gives each read-back and check a bad input, and each of the 10 cases failed as it must (run H).
The hand-off also carries the flow set-up for the next blocks (``build/handoff/setup/``), described in Technology set-up for ASAP7 blocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Commit, time
   * - L
     - the layout steps of ``make signoff`` (``LAYOUT_STEPS`` in ``tools/release.mk``) at ``THREADS=3 TOP_THREADS=3``, from an empty build folder
     - 2f0c353, 2026-12-23 21:26 to 21:35 UTC
   * - H
     - ``make handoff`` and ``make handoff-cases`` at ``HANDOFF_THREADS=3``, from an empty ``build/handoff``, on the layouts of run L
     - 87b2dc2, 2026-12-23 22:02 UTC; the commit changes only ``tools/handoff.mk`` and ``tools/handoff/``, so the layouts of run L stand
   * - P
     - ``signoff run signoff/atc_top.toml --only power --out build/so_power -j 3`` on the layouts of run L: power passes, SIGNOFF PARTIAL
     - 2f0c353, 2026-12-23 21:46 UTC
   * - C
     - ``make handoff`` and ``make handoff-cases`` from an empty build folder, layouts included: 10 min 31 s to the manifest; every view, pin map, check result and set-up file byte for byte that of run H, but the SPEF files' date line; the final DEFs byte for byte those of run L; the 10 cases fail as they must
     - 19a31ab, 2026-12-23 22:12 to 22:24 UTC
   * - S
     - the whole sign-off of ``atc_slice``: SIGNOFF PASS; its final DEF is byte for byte that of run L
     - 2f0c353, started 2026-12-23 21:17 UTC
   * - 9
     - ``make signoff`` from a fresh clone with an empty build folder, with the slice's M5 straps at 2.7 um: both levels SIGNOFF PASS (``runs/records/release.rst``, run 9). Only the IR shares above come from it; the other figures of these notes are those of the runs named with them
     - 3c70b39, 2026-12-25 02:06 to 03:42 UTC
   * - 14
     - ``make signoff`` on the layouts of release 1.6, which run 13 built from a fresh clone with an empty build folder on d6bfd06: both levels SIGNOFF PASS (``runs/records/release.rst``, runs 13 and 14); then ``make handoff`` (132 manifest lines) and ``make handoff-cases`` (10 of 10 fail as they must) on those layouts. Only the IR shares above come from it; the other figures of these notes are those of the runs named with them, on earlier layouts
     - 732c4d0, 2026-12-26 02:51 to 04:04 UTC
