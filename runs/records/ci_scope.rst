CI's scope and time
===================

CI (``.ci/run``, then ``make test``, which runs ``tools/test.sh``) took 1,371 s on commit 6b07aee, against an aim of 1,200 s.
It built both levels to GDS and ran every own check, its bad inputs and every equivalence check.
The test command now keeps to CI's scope (Requirements, Verification and sign-off): the function groups, each level through placement with its early sign-off, the floorplan and scan-target check, and the equivalence of the placement netlists.
Timed from a fresh clone on the same three cores, CI went from 2,522 s to 1,555 s, and every step passes.

Method
------

Each run is ``bash .ci/run`` in a fresh clone of branch ``records``, with ``CI=true``, no standard input, an empty home folder, an empty build folder, and a copy of the locked limits beside the clone, as CI has them.
Each run was held to three cores (12 to 14) by CPU affinity, since the machine was shared.
The run of 1,371 s was on the whole machine, so its step times are shorter than those below; its log is ``ci_run2.log``.

.. list-table:: Steps, seconds, three cores
   :header-rows: 1

   * - Step
     - Before: 7572b1d
     - After: 776e611
     - Change
   * - ``model-test``
     - 0
     - 0
     -
   * - ``slice-function``: lock, design, bench, coverage, mutants
     - 311
     - 584, beside the layout steps
     - bench left out: it is the top's bench, whose twelve runs ``top-function`` makes
   * - ``top-function``: lock, design, bench, coverage, mutants
     - 1,203
     - 1,549, beside the layout steps
     -
   * - ``reset-x``
     - 0
     - 1
     -
   * - ``review-cases``
     - 118
     - not run
     - the bench on the review cases' old rules, outside CI's scope; ``make review-cases``
   * - ``slice-place``, ``slice-floorplan-targets``, equivalence of the placed slice
     - 31, 0, 13
     - 91, 0, 33
     -
   * - ``slice-early`` on the placed DEF
     - 112
     - 338
     -
   * - ``top-synth`` (slice as a black box), ``top-early`` on that netlist
     - 3, 66
     - not run
     - the top is placed instead
   * - ``slice-final`` with ``slice-views``; ``slice-views`` after
     - 81
     - 136
     - kept for the views that the top's placement reads
   * - ``top-final`` with ``top-place``; ``top-place`` after
     - 271
     - 75
     - the top's clock tree, routing and GDS left to ``make signoff``
   * - ``top-floorplan-targets``
     - 0
     - 1
     -
   * - ``top-early`` on the placed DEF
     - not run
     - 157
     - new: the top's constraints and taps on its placement, with the slice's timing view
   * - equivalence of the top's synthesis netlist on the slice views
     - not run
     - 6
     - new: the netlist that the top's placement reads
   * - ``vt-share``, ``scan-flush-slice``, ``scan-flush-top``
     - 1, 4, 6
     - not run
     - checks of the final layouts; ``make signoff``
   * - ``flat-timing`` (listed miss), ``ir-drop`` (listed miss)
     - 76, 11
     - not run
     - checks of the final layouts; ``make signoff``
   * - ``check-cases``, equivalence of every netlist, equivalence on bad netlists
     - 43, 73, 94
     - not run
     - bad inputs and final-netlist equivalence; ``make signoff``
   * - Whole run, with packages
     - 2,522
     - 1,555
     -

Before: 20 passed, 2 listed misses, 0 failed (log ``before/ci.log`` of the build folder).
After: 13 passed, 0 listed misses, 0 failed (``after/ci.log``).

The function sign-offs run in the background beside the layout steps, which ended 838 s after the start.
On three cores the two lanes share the cores, so each step reads longer than alone; the whole run is ``top-function``'s 1,549 s and 6 s of packages and set-up.
Most of ``top-function`` is the mutants check, whose groups run together: it ended at 1,201 s of the step's 1,203 s before.

Scope
-----

* Kept: lock, design, bench, coverage and mutants of ``atc_top``; lock, design, coverage and mutants of ``atc_slice``; the four-state reset check; both levels through placement; ``check-floorplan-slice`` and ``check-floorplan-top``; ``signoff run --early`` on each level's placed DEF; the equivalence of the placed slice.
* Added: the top's placement and its early sign-off on the placed DEF, which now reads the slice's timing view; before, the early run read the top's netlist with the slice as a black box, and paths into the slice were not judged (``constrained``: 12 of 12 items before, 19 of 19 now).
* For the top, no make target proves the placed netlist; the equivalence target of the top's synthesis netlist on the slice views proves the netlist that placement starts from (the equivalence targets are listed in ``tools/README.rst``).
* Left to ``make signoff``: builds to GDS, the SLVT share, scan flush, flat timing, the IR check, the checks' bad inputs and the equivalence of the other netlists. The review cases' target, ``make review-cases``, is not part of ``make signoff``.
* The slice's views need its final layout, so CI still runs the slice's clock tree, routing and final stages; only the top stops at placement.

Not measured: CI on the whole machine after the change.
The top's placement figures in the flow's metrics come from the SDC's ``flow`` mode, in which ``scan_en`` is left free at the functional clocks; they read -206.2 ps at detailed placement, where ``make top-place-report`` reads the ``func`` mode (+33.1 ps on 9d1e829, ``runs/atc_top_place_paths.txt``).
