Reset path to dma1_req_ready: flat timing against the slice views
==================================================================

Flat timing at SS in func mode reads -21.9 ps on the path from ``u_core_reset_sync.rst_n_sync`` through ``u_slice1/rst_n`` and ``u_slice1/req_ready`` to ``dma1_req_ready``.
The same path through the slice's timing view reads +57.2 ps.
The 79.1 ps between them is not in the path.
The data arrival differs by 0.7 ps.
The required time differs by 78.5 ps, because the output delay of ``dma1_req_ready`` counts from a different register in each session.

The layouts are the final layouts of ``make signoff`` (slice 6_final of 2026-12-23 07:59 UTC, top 6_final of 08:16 UTC), the ones behind ``runs/flat_timing.txt``.
The slice's combinational path from ``rst_n`` to ``req_ready`` (``req_ready = req_ready_q && rst_n``) is being replaced by a register, so this record explains the old path.

Reports
-------

The slacks come from ``make flat-timing`` (``checks/flat_timing.tcl``), which writes both sessions' reports into ``build/checks2/flat/``::

    flat_timing_SS_func.txt        -21.9  u_core_reset_sync.rst_n_sync$_DFF_PN0_/QN -> dma1_req_ready  (across; slice pins: u_slice1/rst_n, u_slice1/req_ready)
    flat_timing_SS_func_views.txt  flat -21.9  views 57.2  views - flat 79.1

Those reports hold slacks only.
The stage figures below come from full path reports of the same two sessions, made with the same inputs (the kit's SS libraries of every threshold and the SRAM's, the top's and the slice's ``6_final.v`` and ``6_final.spef``, each slice copy's parasitics read with ``read_spef -path``, ``constraints/atc_top.sdc`` in func mode, clocks propagated).
The views session reads ``build/flow_slice/views/atc_slice_SS.lib`` in place of the slice netlist and its parasitics.
Each session ran these lines after the design and constraints were read::

    puts "mean clock arrival clk: [mean_clock_arrival clk]"
    report_checks -path_delay max -from [get_pins {u_core_reset_sync.rst_n_sync$_DFF_PN0_/CLK}] \
      -through [get_pins u_slice1/rst_n] -through [get_pins u_slice1/req_ready] -to [get_ports dma1_req_ready] \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2

Both reproduce the check's slacks exactly (-21.94 ps and +57.19 ps).

Stage by stage
--------------

Times are in ps from the launching clock edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flat
     - Views
     - Views less flat
   * - Clock to ``u_core_reset_sync.rst_n_sync/CLK``
     - 645.79
     - 645.79
     - 0.00
   * - Top reset spine to ``u_slice1/rst_n``
     - 1023.25
     - 1023.19
     - -0.06
   * - ``rst_n`` to ``req_ready`` inside the slice, with the wire to ``output3938/A``
     - 136.37
     - 136.40
     - +0.03
   * - ``output3938`` (BUFx2) and the wire to the port
     - 106.61
     - 105.96
     - -0.65
   * - Data arrival at ``dma1_req_ready``
     - 1266.23
     - 1265.55
     - -0.68
   * - Reference register of the output delay
     - ``u_slice7/u_miss_table.g_entry[4].pasid_q[3]``
     - ``u_walker.g_slot[6].entry[3]``
     -
   * - Its clock arrival, early
     - 514.86
     - 549.46
     - +34.60
   * - Clock reconvergence credit
     - 14.43
     - 58.28
     - +43.85
   * - Required time (period 1250, uncertainty 35, output delay 500)
     - 1244.29
     - 1322.74
     - +78.45
   * - Slack
     - -21.94
     - +57.19
     - +79.13

The view's arc
--------------

The view's combinational arc from ``rst_n`` to ``req_ready`` reads 116.61 ps, at an input slew of 21.17 ps and a load of 22.82 fF.
Both lie inside its tables (slew index 20 to 40 ps, load index 11.52 to 23.04 fF), so nothing is extrapolated.
In the flat netlist the same stretch is four cells: ``hold4368`` (BUFx2, 30.81 ps), ``input285`` (BUFx6f, 30.45 ps), ``_13325_`` (AND2x4, 29.48 ps) and ``output434`` (BUFx12f, 22.12 ps), 114.50 ps with their wires.
The view ends at the slice's pin, and the flat path ends at ``output434/Y``, so the slice's own output wire falls on the other side of the split.
The top wire to ``output3938/A`` reads 19.80 ps through the view and 21.88 ps flat.
From ``rst_n`` to ``output3938/A`` the two agree within 0.03 ps.
The view's output slew (33.93 ps at the pin) leaves 66.05 ps at ``output3938/A`` against 70.22 ps flat, which takes 0.65 ps off that buffer.

Clock port, driving cell and parasitics
---------------------------------------

The views are written from the slice's constraints without ``set_driving_cell`` (``flow/atc_slice/write_views.tcl``), so no arc carries the clock port's driver.
This path does not pass the slice's clock pin at all: it starts at a top register and ends at a top port.
The clock port therefore adds nothing here.
The view was written from the same ``6_final.spef`` that the flat session reads for each slice copy.
The parasitics inside the slice add nothing beyond the 0.7 ps above.

Mean clock arrival of the port budget
-------------------------------------

The top's constraints set the output delay with ``at_mean_arrival clk``.
That procedure takes the mean over every register's clock pin, midway between early and late latency, and names the register nearest to it as the reference pin.
In the flat session every slice flop is a register of the design, and the mean is 556.79 ps.
In the views session the slices' flops are inside a timing view, and the mean is 592.09 ps.
The registers picked differ: one inside ``u_slice7`` flat, one in the walker through the views.

The picked register decides two terms of the required time.
Its early clock arrival is 34.60 ps later through the views.
Its clock path also shares more of the launching register's path there: the walker register branches off at ``clkbuf_leaf_4_clk`` (470.72 ps), next to ``u_core_reset_sync``, while the slice register branches off at ``clkbuf_1_0_0_clk`` (117.11 ps).
The common path earns 58.28 ps of reconvergence credit through the views and 14.43 ps flat.
Together they make 78.45 ps of the 79.13 ps.

Result
------

The slice view is exact on this path to within 0.7 ps.
The gap is the port budget's reference point, which moves with the set of registers a session can see, and with how much clock path the chosen register shares with the launch.
The flat figure of -21.9 ps is the same path against a register whose clock arrives 34.6 ps earlier, with 43.9 ps less credit.
Sign-off of the top reads the slices as views and picks its reference over every corner it loads.
``signoff run signoff/atc_top.toml --only slack`` on the same layouts (230 s) reads +90.0 ps on this path, the worst setup slack of the top.
Its output delay counts from ``u_walker.g_slot[7].vpn[26]$_DFF_P_/CLK``, a third register (``build/signoff_corr/top/timing/func/SS/setup.rpt``).

Not done: the other seven ``dma*_req_ready`` paths and the hold gap of 34.5 ps on the ``dma3`` inputs in the same reports were not broken down.
They show the same views-less-flat difference for every slice (78.4 to 79.9 ps on setup), which points to the same reference register, but no path report of them was read.
