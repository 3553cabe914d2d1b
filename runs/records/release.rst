Closure and release runs of commits 68a3c73 and 57ffe86
=======================================================

Three runs of ``make signoff`` in a fresh clone of the repository, each with an empty build folder at the start.
The clone stood beside the repository's own checkout, so that sign-off's ``lock`` compared the locked limits.
The third is the one the README's figures come from.

Inputs since the closure record (``runs/records/closure.rst``)
--------------------------------------------------------------

* The slice's M5 straps kept off the SRAMs' pin edges (``runs/records/sram_pin_vias.rst``).
* The reset rules of findings F1 to F17: a four-phase handshake between the FIFO sides, ``rst_n`` into ``msg_clk`` through a reset synchronizer, ``ats_inv_ready``, ``ats_cpl_valid`` and ``m_axi_arvalid`` low at the assertion of their reset, the new output ``ats_core_reset`` (``doc/design_review.rst``).
* The top's grid: five 2 um M9 straps under each bump column, VSS bumps offset 25 um in x and y (``runs/ir.rst``).
* Sign-off's crossing entry of the FIFO pointers lists the handshake's clears under ``gated_by``.
* The top's ``repair_design`` aims 15% below the slew limit (``SLEW_MARGIN``).
* Bench cases for the reset findings and for slice survivor 22; ``make reset-random``; ``make mutant-proofs``.

Run 1, commit 68a3c73
---------------------

Log: ``release_5.log`` beside the build folder; it ended at 01:03 UTC after 79 minutes.

* ``atc_slice``: SIGNOFF PASS. Setup +79.4 ps, hold +12.0 ps, die 20,015 um2, synthesis 24,173 cells, power 26.56 mW, mutants 28 of 30 and 20 of 20.
* ``atc_top``: SIGNOFF FAIL, 27 checks pass. Setup +83.3 ps, hold +10.5 ps, synthesis 17,173 cells, die 199,004 um2, power 226.47 mW.

  * drc failed on 1,503 markers of M6.W.2 (largest M6 width, 0.64 um) in the 404 windows drawn. Cause: the via stacks over the slices had 12 cut rows, and their M6 landings grew taller than 0.64 um. The grid change had been judged by ``--only ir`` and global route alone; drc was not run on it.
  * ir was open on the pending row: 12.8 mV VDD (1.83%) at ``u_slice5``; VSS within the share.
* Every own check and bad-input case passed (``release_checks.log``).
* Fix (commit 23c94ce): the stacks over the slices return to 6 cut rows, as in the channels. The pending row ``atc_top:ir`` covers both rails from commit 57ffe86, since fewer cut rows raise the stacks' share of the drop on both.

Run 2, commit 57ffe86 (stopped)
-------------------------------

The top was rebuilt in the same build folder, and its whole sign-off started.
Beside it, ``make handoff THREADS=3`` and the own checks ran in the same folder as two more make calls.
The thread count is part of the slice's floorplan stamp, so both calls rebuilt the slice at once, under the running sign-off: the slice's final netlist went missing, and its GDS and views changed during the run.
The sign-off's ir then read 2 of 2 items passing, because a slice whose GDS no longer matched its sign-off run drew no power.
The run was stopped at 01:20 UTC, and nothing of it is used.
Decided: ``make handoff`` runs only after ``make signoff``, at its thread count, and no other make call shares a build folder with a running sign-off.

Run 3, commit 57ffe86
---------------------

Log: ``release_7.log`` beside the build folder; own checks in ``build/logs/release_checks.log``. It started at 01:21 UTC on an empty build folder and took 80 minutes.

* ``atc_slice``: SIGNOFF PASS, 28 checks. Setup +79.4 ps, hold +12.0 ps, die 20,015 um2 at 52.68%, synthesis 24,173 cells, power 26.56 mW, IR 2.02 mV (0.289%), mutants 28 of 30 and 20 of 20.
* ``atc_top``: SIGNOFF OPEN, 28 checks pass. Setup +60.1 ps, hold +10.6 ps, synthesis 17,173 cells, die 199,004 um2, power 225.81 mW, mutants 28 of 30 and 19 of 20. drc passes in 404 of 2,016 windows.
* ir is open on the pending row ``atc_top:ir``: 14.3 mV VDD (2.04%) at ``u_slice3`` and 10.9 mV VSS (1.55%) at ``u_slice0``, both at the slices' centre nodes; 5.93 and 5.70 mV of these lie on the slice's own M5 strap under sign-off's centre load (``runs/ir.rst``).
* Every own check and bad-input case passed, among them ``reset-random``, ``mutant-cases`` and ``mutant-proofs``. The IR stand-in: top 0.592% VDD and 0.572% VSS, sums 0.842% and 0.846%.
* Flat timing: SS func +5.9 ps setup and +78.3 ps hold across the boundary; FF func +36.0 ps hold (``runs/flat_timing.txt``).
* The top's ECO stage took its own setup figure from +93.2 ps to +6.0 ps while adding 233 cells; sign-off reads +60.1 ps. The estimate against extraction is 491 of 500 within 10% at the top, 500 of 500 within 8% at the slice.
* CI (``.ci/run``, fresh clone of 57ffe86, empty HOME, four pinned cores beside this run): 15 of 15 steps pass in 1,497 s.

Hand-off
--------

``make handoff`` ran after run 3 in the same clone and build folder, at the same thread count (02:47 to 02:52 UTC, 4 minutes; ``handoff_7.log`` beside the build folder). Its manifest names commit 57ffe86 with the run's generated ``runs/`` files as uncommitted changes, lists 126 lines of views and read-backs, and every read-back and one-corner view session passes. ``make handoff-cases`` was not run on these layouts.

Not run
-------

* ``signoff run --release`` at either level: the top's open row fails the release bars, and no time was left for a second whole run of each level.
* Release 1.0 is not tagged, since the design is not signed off.
