Runs
====

``runs/runs.csv`` holds one row for each run that decided something, failed runs included.
Each row names the record that explains the run: a file under ``runs/records/``, ``runs/mt_entries.rst``, ``runs/atc_slice_outline.rst``, or a sign-off excerpt.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1

Columns
-------

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``date``
     - UTC end of the run where a log gives it, else the time of the commit that reports it
   * - ``commit``
     - the commit the run started on; "not recorded" where the log does not name it
   * - ``level``
     - ``atc_slice``, ``atc_top``, or ``atc_top_wc_off`` for the ECO of release 1.4 on the top
   * - ``stage``
     - the last stage reached: synthesis, RTL bench, placement, clock tree, global route, detailed route, final, or sign-off; "sign-off of the routed top (CHECKS)" for a run of some checks only
   * - ``verdict``
     - sign-off's verdict with its failing checks, or the result of the own check or bench that the run is about
   * - ``wns_ps``, ``tns_ps``, ``hold_ps``
     - worst setup slack, total negative setup slack and worst hold slack in ps: sign-off's over every mode and corner where the run includes ``slack``, else the flow's at the stage reached (placement figures are at SS with ideal clocks)
   * - ``grt_overflow``
     - tracks over the adjusted capacity after the global route's last pass (the last ``GRT-9010`` line of ``5_1_grt.log``)
   * - ``drc_router``
     - the router's markers after its last pass (``5_2_route``)
   * - ``drc_deck``
     - sign-off's deck violations beyond the rules that stock blocks break too
   * - ``die_um2``, ``cell_um2``, ``util_pct``
     - die area, standard-cell area, and cells, taps and SRAMs over the core in percent
   * - ``from``
     - the log, report or commit message that the figures come from
   * - ``record``
     - the record of the run

A figure that no log or message gives is written "not recorded".
"n/a" marks a figure that the run's stage does not have, and "not run" a check that the run left out.
The logs named in ``from`` stay in the build folders and are not committed.

Adding a row
------------

``flow/common/run_row.py`` prints a row from a flow's work folder, a sign-off run's folder, or both.
Sign-off's figures win where both give one.
A missing folder, a missing ``report.json`` or an unreadable metrics file stops it with exit 1.

.. code-block:: text

   python3 flow/common/run_row.py --commit 914394a --level atc_top \
     --flow build/flow_top --signoff build/signoff/atc_top \
     --record runs/signoff_atc_top.txt >> runs/runs.csv

At the top, the flow's own figures come from the SDC's ``flow`` mode, in which ``scan_en`` is left free at the functional clocks, so its placement rows read lower than ``make top-place-report`` in ``func`` (``runs/atc_top_place_paths.txt``).

``--stage placement`` takes the flow's figures at that stage for a run that went further, such as an early sign-off on the placed DEF.
``--header`` prints the header line first.
The rows of commits 9d1e829 (``atc_slice``) and 914394a (``atc_top``) were written by this command from ``build/flow_slice``, ``build/flow_top`` and the last sign-off reports under ``build/signoff``; the other rows were typed from the logs and messages named in ``from``.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``runs/mt_entries.rst``
     - ``MT_ENTRIES`` is 20, the value nearest 24,000 slice cells at the first synthesis
   * - ``runs/atc_slice_outline.rst``
     - slice core 140.40 x 140.40 um, from 57.51% to 51.69% utilization at placement
   * - ``runs/records/walker_pipeline.rst``
     - register stages in the walker: top placement from -122.5 ps to +56.0 ps
   * - ``runs/records/pool_credit.rst``
     - free-entry and free-slot picks and the credit: 40 of 40 pool slots and 20 of 20 entries
   * - ``runs/records/dma_pins.rst``
     - slice DMA pins at 0.42 to 0.92 of the edge: 216 ps of slew to none over 200 ps
   * - ``runs/records/m6_via_stacks.rst``
     - M5-to-M8 via stacks at most 6 cut rows: 1,843 M6.W.2 markers to 0
   * - ``runs/records/top_grid_ir.rst``
     - M8 straps 2.0 um at a 6 um pitch: VDD drop 2.86% to 2.36%, still over 2%
   * - ``runs/records/port_buffer.rst``
     - the 40 fF load on the slice's DMA outputs alone: ``port_buffers`` passes
   * - ``runs/records/ci_scope.rst``
     - CI keeps to the function groups and each level through placement: 2,522 s to 1,555 s on three cores
   * - ``runs/records/closure.rst``
     - closure runs of both levels to sign-off
   * - ``runs/records/sram_pin_vias.rst``
     - the slice's SRAMs clear of its M5 straps: 48 M4.S.2 markers at the top to 0
   * - ``runs/records/eco_setup_keep.rst``
     - the ECO's setup repair aims at the routed layout's worst setup: top ECO +6.0 ps to +88.5 ps
   * - ``runs/records/top_grid_m8_pitch.rst``
     - M8 straps at a 3 um pitch withdrawn: sign-off's ir passed, M8.S.8 failed (891 markers)
   * - ``runs/records/f18_local_reset.rst``
     - routed timing of the slice's ``local_rst_n`` at SS and FF: setup +142.5 ps, hold +42.6 ps
   * - ``runs/records/top_post_grt_repair.rst``
     - a second design-rule and timing repair after the top's global route withdrawn: setup +88.5 ps to +22.5 ps, correlation 497 to 492 of 500
   * - ``runs/records/top_grt_design_repair.rst``
     - attempts 2 to 4 at the top's correlation target, withdrawn (493, 494 and 492 of 500); causes of the misses; the ECO without noise cures reads 500 of 500 (probe, not kept)
   * - ``runs/records/release.rst``
     - release runs of ``make signoff`` from an empty build folder
