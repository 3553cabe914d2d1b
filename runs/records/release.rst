Closure and release runs of commits 68a3c73 to 3c70b39
=======================================================

Nine runs of ``make signoff`` in a fresh clone of the repository, each with an empty build folder at the start.
The clone stood beside the repository's own checkout, so that sign-off's ``lock`` compared the locked limits.
Release 1.0 records the fourth run.
The seventh, on commit 3672c2c, is recorded by release 1.1.
The eighth, on commit e1c4997, gave the same figures, and release 1.2 records it.
The ninth, on commit 3c70b39, has the slice's M5 straps at 2.7 um; both levels are SIGNOFF PASS, release 1.3 records it, and the README's figures name it.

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

Run 4, commit 1026b47
---------------------

Inputs since run 3:

* The post-route ECO aims setup repair at the routed layout's worst setup slack before it (``runs/records/eco_setup_keep.rst``).
* Bench cases ``retired_window`` (``test=pool``, slice survivor 20) and ``reset_sync_late`` (finding F10, own target ``make sync-late-cases``, which ``make signoff`` runs); the report ``make -f tools/checks.mk local-reset-timing`` (finding F18).
* No RTL, constraint or grid change: the grid with M8 at a 3 um pitch was tried and withdrawn before this run (``runs/records/top_grid_m8_pitch.rst``).

Log: ``release_8.log`` beside the build folder; own checks in ``build/logs/release_checks.log``. It started at 04:26 UTC on an empty build folder (``build-release4``) at the default thread counts and took 89 minutes.

* ``atc_slice``: SIGNOFF PASS, 28 checks. Setup +79.4 ps, hold +12.0 ps, die 20,015 um2 at 52.68%, synthesis 24,173 cells, power 26.56 mW, IR 2.02 mV (0.289%), mutants 29 of 30 and 20 of 20 (survivor 18, the free-versus-lookup race). drc passes in 45 of 225 windows.
* ``atc_top``: SIGNOFF OPEN, 28 checks pass. Setup +110.8 ps (``dma4_req_valid`` to ``u_slice4/req_valid``, SS), hold +10.6 ps, synthesis 17,173 cells, die 199,004 um2, power 225.81 mW, mutants 28 of 30 and 19 of 20 (survivors argued or proven equivalent, ``tools/README.rst``). drc passes in 404 of 2,016 windows.
* ir is open on the pending row ``atc_top:ir``, with the figures of run 3: 14.3 mV VDD (2.04%) at ``u_slice3`` and 10.9 mV VSS (1.55%) at ``u_slice0``. The stand-in reads as in run 3: top 0.592% VDD and 0.572% VSS, sums 0.842% and 0.846% (``runs/ir_drop.txt``).
* The top's ECO: setup aim 92.2 ps, 233 cells added, 136 resized, slow setup +93.2 ps before and +88.5 ps after, slews 10 before and 0 after (``build/flow_top/eco/eco_report.txt``). The slice's ECO changed nothing in its figures (setup +77.4 ps before and after).
* Flat timing: SS func +88.4 ps setup and +79.3 ps hold across the boundary; FF func +36.7 ps hold (``runs/flat_timing.txt``).
* Estimate against extraction: 500 of 500 within 8% at the slice, 497 of 500 within 10% at the top (``runs/correlation.rst``, section Final layouts).
* Every own check and bad-input case passed, ``sync-late-cases`` and ``mutant-cases`` (7 of 7) among them.
* Weakness seen in the log: the own checks run as make calls beside the layout steps in the same build folder. At ``signoff-slice`` two calls rewrote ``build/tech/inputs.sha`` at once (``mv: cannot stat 'build/tech/inputs.sha.new'``), and ``make_tech.py`` ran again. Its output was the same, so no stage ran again, and the sign-off reports name the same layouts as the flow's stamps.
* CI (``.ci/run``, fresh clone of df54635, empty HOME, four pinned cores, 04:06 to 04:29 UTC, its last 3 minutes beside run 4): 15 of 15 steps pass in 1,411 s; the top's mutants check took 1,150 s.
* CI on the run's own commit (fresh clone of 1026b47, empty HOME, four pinned cores, from 06:07 UTC beside ``make handoff`` and the release runs): 15 of 15 steps pass in 1,390 s; the top's mutants check took 1,137 s.

Hand-off of run 4
-----------------

``make handoff`` ran after run 4 in the same clone and build folder, at the default thread counts (06:07 to 06:11 UTC, 4 min 31 s; ``handoff_8.log`` beside the build folder).
Its manifest names commit 1026b473df7a with the run's generated ``runs/`` files as uncommitted changes and lists 132 lines of views and read-backs; every read-back and each of the six one-corner view sessions passes, with no FAIL in the log.
``make handoff-cases`` was not run on these layouts.

Release runs of run 4
---------------------

``signoff run CONFIG --release -j 6 --out build/signoff_release/NAME`` ran at each level after ``make handoff``, in the same clone and build folder, one at a time; logs ``release_slice_8.log`` and ``release_top_8.log`` beside the build folder.

* ``atc_slice``: SIGNOFF PASS, 29 checks, 16 minutes (06:13 to 06:29 UTC). The release adds the ``record`` check: the run's main figures lie within 2% of those that run 4 wrote to ``runs/signoff.csv`` (20 of 20 items pass). drc ran on 45 of 225 windows, as in the normal run.
* ``atc_top``: SIGNOFF FAIL, 29 checks pass, 65 minutes (06:29 to 07:34 UTC). Only ``ir`` fails: at a release the pending row does not hold it open, and the figures are those of the normal run (14.3 mV VDD, 10.9 mV VSS). ``record`` passes 21 of 21 items; drc passes in 404 of 2,016 windows, as in the normal run.

Not run after run 3
-------------------

* ``signoff run --release`` at either level: the top's open row fails the release bars, and no time was left for a second whole run of each level.
* Release 1.0 was not tagged on run 3.

Inputs since run 4
------------------

* ``mk/hash.mk`` writes each make call's new content stamp to a file of its own and renames it over the stamp only on a change (commit 5f87dba).
* Case ``free_race_window`` of ``test=pool`` for slice survivor 18, and its entry in ``make mutant-cases`` (commit 115c592).
* Records only: the withdrawn second repair after the top's global route (``runs/records/top_post_grt_repair.rst``) and the retry of ``ir`` on run 4's layouts (``runs/ir.rst``).
* No RTL, constraint, flow or grid change. The layouts of runs 5 to 7 give run 4's figures.

Run 5, commit 0ed90dd
---------------------

Log: ``release_9.log`` beside the build folder (``build-release6``); it ran from 09:27 to 10:48 UTC on 2026-12-24, 80 min 26 s, and ended with exit status 0.
Purpose: to see the stamp change of 5f87dba under ``make signoff``.

* ``atc_slice``: SIGNOFF PASS, 28 checks. Setup +79.4 ps, hold +12.0 ps, mutants 29 of 30 and 20 of 20.
* ``atc_top``: SIGNOFF OPEN on ``ir`` alone, 28 checks pass. Setup +110.8 ps, hold +10.6 ps, deck violations 0, power 225.81 mW, ``ir`` 2.0367% VDD.
* The top's ECO ended at +88.5 ps slow setup; the top estimate against extraction read 497 of 500 within 10% (least -11.4%).
* ``build/logs/release_checks.log`` held no second write of ``build/tech/inputs.sha``.

Run 6, commit efc7413 (cut off)
-------------------------------

Log: ``release_10.log`` beside the build folder (``build-release7``); it started at 10:36:54 UTC on 2026-12-24.
The machine was shut down after the whole sign-off of both levels.
Its build folder, its logs and the steps after sign-off (``make handoff``, the release runs) were lost.
The clone kept the excerpts that the run wrote into ``runs/``:

* ``atc_slice``: SIGNOFF PASS, mutants 30 of 30 and 20 of 20 (``mutants_percent`` 100.0), every other figure as in run 4.
* ``atc_top``: SIGNOFF OPEN on ``ir`` alone, every figure as in run 4.

Run 7, commit 3672c2c
---------------------

Log: ``release_11.log`` beside the build folder (``build-release8``); own checks in ``build/logs/release_checks.log``.
It started at 14:38:15 UTC on 2026-12-24 on an empty build folder at the default thread counts, took 83 min 33 s, and ended with exit status 0.

* ``atc_slice``: SIGNOFF PASS, 28 checks (``runs/signoff_atc_slice.txt``). Setup +79.4 ps, hold +12.0 ps, die 20,015 um2 at 52.68%, power 26.56 mW, IR 2.02 mV (0.289%), mutants 30 of 30 and 20 of 20. drc passes in 45 of 225 windows.
* ``atc_top``: SIGNOFF OPEN, 28 checks pass (``runs/signoff_atc_top.txt``). Setup +110.8 ps, hold +10.6 ps, die 199,004 um2, power 225.81 mW, mutants 28 of 30 and 19 of 20 (survivors argued or proven equivalent, ``tools/README.rst``). drc passes in 404 of 2,016 windows.
* ``ir`` is open on the pending row ``atc_top:ir``: 14.3 mV VDD (2.0367%) at ``u_slice3`` and 10.9 mV VSS (1.5517%) at ``u_slice0``, as in runs 3 and 4. The stand-in passes: top 0.592% VDD and 0.572% VSS, sums 0.842% and 0.846% (``runs/ir_drop.txt``).
* The top's ECO: 233 cells added, 136 resized, slow setup +93.2 ps before and +88.5 ps after (``build/flow_top/eco/eco_report.txt``).
* The top's global route ends with 339 tracks over the adjusted capacity (the last ``GRT-9010`` line of ``5_1_grt.log``). The first pass of the same log reads 346, the figure in run 4's row of ``runs/runs.csv``; run 4's log is not kept.
* Flat timing: SS func +88.4 ps setup and +79.3 ps hold across the boundary; FF func +36.7 ps hold (``runs/flat_timing.txt``).
* Estimate against extraction: 500 of 500 within 8% at the slice, 497 of 500 within 10% at the top, with the same three misses as run 4 (``runs/atc_top_correlation.txt``).
* Every own check and bad-input case passed (``build/logs/release_checks.log``: no ``FAIL`` line), ``mutant-cases`` (8 of 8), ``mutant-proofs``, ``sync-late-cases``, ``reset-random`` and ``check-cases-ir`` among them.
* ``build/tech/inputs.sha`` was written once, at the start; the log's one ``changed`` line is the first write of ``build/syn_top/ci/inputs.sha``.
* CI (``.ci/run``, fresh clone of 3672c2c, empty HOME, four pinned cores, 14:40 to 15:02 UTC, beside run 7): 15 of 15 steps pass in 1,345 s; the top's mutants check took 1,181 s.

Hand-off of run 7
-----------------

``make handoff`` ran after run 7 in the same clone and build folder, at the default thread counts (16:02 to 16:07 UTC, 4 min 54 s; ``handoff_11.log`` beside the build folder).
Its manifest names commit 3672c2c4d539 with the run's generated ``runs/`` files as uncommitted changes and lists 132 lines of views and read-backs.
Every read-back and each of the six one-corner view sessions passes, with no ``FAIL`` in the log.
``make handoff-cases`` then ran on the same views (16:07 to 16:08 UTC, 40 s): each of its 10 cases fails as it must, and the target passes.

Release runs of run 7
---------------------

``signoff run CONFIG --release -j 6 --out build/signoff_release/NAME`` ran at each level after ``make handoff`` and ``make handoff-cases``, in the same clone and build folder, one at a time; logs ``release_slice_11.log`` and ``release_top_11.log`` beside the build folder.

* ``atc_slice``: SIGNOFF PASS, 29 checks, 15 minutes (16:07 to 16:22 UTC). The release adds the ``record`` check: the run's main figures lie within 2% of those that run 7 wrote to ``runs/signoff.csv`` (20 of 20 items pass).
* ``atc_top``: SIGNOFF FAIL, 29 checks pass, 63 minutes (16:22 to 17:25 UTC). Only ``ir`` fails: at a release the pending row does not hold it open, and the figures are those of the normal run (14.3 mV VDD, 10.9 mV VSS). ``record`` passes 21 of 21 items; drc passes in 404 of 2,016 windows, as in the normal run.

Release 1.1 (tag ``v1.1``) is the commit that records run 7, with the row ``atc_top:ir`` open. The design is not signed off.
The tag ``v1.0`` on the record of run 4 was made again on the same commit, since this checkout held no tags.

Run 8, commit e1c4997
---------------------

Inputs since run 7 change no layout step: documents, run records, and the diagnostic target ``make top-estimate-wires`` (``runs/records/top_grt_design_repair.rst``), which ``make signoff`` does not run.
Log: ``release_12.log`` beside the build folder (``build-release9``); own checks in ``build/logs/release_checks.log``.
It started at 20:03:15 UTC on 2026-12-24 in a fresh clone with an empty build folder at the default thread counts, took 91 min 51 s, and ended with exit status 0.
CI ran beside it on four pinned cores.

* ``atc_slice``: SIGNOFF PASS, 28 checks (``runs/signoff_atc_slice.txt``), at 20:26 UTC. Every figure of the excerpt equals run 7's but the bench's run time.
* ``atc_top``: SIGNOFF OPEN, 28 checks pass, ``ir`` open on the row ``atc_top:ir`` (``runs/signoff_atc_top.txt``), at 21:34 UTC. Every figure of the excerpt equals run 7's but the bench's run time: setup +110.8 ps, hold +10.6 ps, 14.3 mV VDD (2.0367%) and 10.9 mV VSS (1.5517%).
* ``runs/signoff.csv``, which the run rewrites, came out unchanged.
* The top's final DEF (``build/flow_top/atc_top_final.def``) is byte-identical to run 7's; the final GDS files of both levels differ from run 7's in their bytes, which was not studied further.
* The top's ECO: 233 cells added, 136 resized, +93.2 ps before and +88.5 ps after; global route ends 339 tracks over the adjusted capacity; flat timing SS func +88.4 ps setup and +79.3 ps hold, FF func +36.7 ps hold; estimate against extraction 500 of 500 at the slice and 497 of 500 at the top, the same misses. Each as in run 7.
* Every own check and bad-input case passed (``build/logs/release_checks.log``: 34 steps, no ``FAIL`` line).
* Each content stamp was written once (16 first writes, no ``mv`` error).
* CI (``.ci/run``, fresh clone of e1c4997 beside a copy of the locked limits, empty HOME, cores 11 to 14, 20:10 to 20:34 UTC, beside run 8): 15 of 15 steps pass in 1,459 s; the top's mutants check took 1,196 s.

``make handoff`` ran after run 8 in the same clone and build folder (21:35 to 21:39 UTC, 4 min 34 s; ``handoff_12.log``): its manifest names commit e1c4997a77c2 with the run's generated ``runs/`` files as uncommitted changes, lists 132 lines, and every read-back and each of the six one-corner view sessions passes.
``make handoff-cases`` (21:39 to 21:40 UTC, 38 s): each of its 10 cases fails as it must, and the target passes.

Release runs of run 8
---------------------

``signoff run CONFIG --release -j 6 --out build/signoff_release/NAME`` ran at each level after ``make handoff-cases``, in the same clone and build folder, one at a time; logs ``release_slice_12.log`` and ``release_top_12.log`` beside the build folder.

* ``atc_slice``: SIGNOFF PASS, 29 checks, 17 minutes (21:40 to 21:57 UTC); ``record`` passes 20 of 20 items.
* ``atc_top``: SIGNOFF FAIL, 29 checks pass, 67 minutes (21:57 to 23:04 UTC). Only ``ir`` fails, at 14.3 mV VDD (2.0367%) and 10.9 mV VSS (1.5517%); ``record`` passes 21 of 21 items and drc 3 of 3.

Release 1.2 (tag ``v1.2``) is the commit that records run 8, with the row ``atc_top:ir`` open. The design is not signed off.

Run 9, commit 3c70b39
---------------------

Inputs since run 8 that a layout step reads: the slice's M5 supply straps at a 2.7 um pitch (``flow/atc_slice/grid.tcl``), and ``signoff/pending`` emptied (``runs/ir.rst``, section Slice straps at a 2.7 um pitch).
Also new: the top's pictures (``flow/common/draw_routed.tcl``, ``tools/top.mk``), the wording of ``checks/ir_sum.py``, and the prediction scripts ``flow/atc_top/ir_variant.tcl`` and ``flow/atc_top/ir_variant_lef.py``, which ``make signoff`` does not run.
Log: ``release_13.log`` beside the build folder (``build-release10``); own checks in ``build/logs/release_checks.log``.
It started at 02:06:58 UTC on 2026-12-25 in a fresh clone with an empty build folder at the default thread counts, took 95 min 55 s, and ended with exit status 0.
An ``--only drc`` run of the top on build folder ``build-x1`` and, for its first 26 minutes, CI ran beside it.

* ``atc_slice``: SIGNOFF PASS, 28 checks (``runs/signoff_atc_slice.txt``), at 02:36 UTC. Setup +82.9 ps, hold +5.5 ps (FF, input ``req_va[9]``), 26.71 mW, its own drop 0.619 mV VSS (0.088%), utilisation 52.84%, mutants 30 of 30 and 20 of 20.
* ``atc_top``: SIGNOFF PASS, 29 checks (``runs/signoff_atc_top.txt``), at 03:42 UTC. Setup +93.0 ps, hold +13.0 ps, 226.84 mW, drop 8.87 mV VDD (1.2673%) and 6.13 mV VSS (0.87571%), drc 3 of 3 in 404 of 2,016 windows, mutants 28 of 30 and 19 of 20, the same survivors as run 8.
* ``runs/signoff.csv``, which the run rewrites, holds run 9's figures; the commit that records run 9 holds it.
* The final DEFs of both levels are byte-identical to those of build folder ``build-x1`` (``runs/ir.rst``), built from the same sources with the old comments of ``flow/atc_slice/grid.tcl``.
* The top's ECO: 436 cells added, 446 resized, +78.9 ps before and +73.6 ps after, fast hold +13.8 ps; global route ends 631 tracks over the adjusted capacity; flat timing SS func +138.1 ps setup and +55.8 ps hold, FF func +27.8 ps hold; estimate against extraction 500 of 500 at the slice and 494 of 500 at the top (``runs/correlation.rst``).
* The stand-in (``make check-ir``): top 3.144 mV VDD and 4.454 mV VSS, slice 0.751 and 0.781 mV, sums 3.895 and 5.235 mV against 14.00 mV; it passes, and ``make check-cases-ir`` fails on both bad inputs as it must.
* Every own check and bad-input case passed (``build/logs/release_checks.log``: 34 steps, no ``FAIL`` line).
* Each content stamp was written once (16 first writes, no ``mv`` error).
* CI (``.ci/run``, fresh clone of 3c70b39, empty HOME, cores 11 to 14, from 02:07 UTC, beside run 9 and the ``--only drc`` run): 15 of 15 steps pass in 1,565 s; the top's mutants check took 1,213 s. No copy of the locked limits stood beside the clone.

``make handoff`` ran after run 9 in the same clone and build folder (03:42 to 03:47 UTC, 4 min 59 s; ``handoff_13.log``): its manifest names commit 3c70b391be08 with the run's generated ``runs/`` files as uncommitted changes, lists 132 lines, and every read-back and each of the six one-corner view sessions passes.
``make handoff-cases`` (03:47 to 03:48 UTC, 39 s): each of its 10 cases fails as it must, and the target passes.

Release runs of run 9
---------------------

``signoff run CONFIG --release -j 6 --out build/signoff_release/NAME`` ran at each level after ``make handoff-cases``, in the same clone and build folder, one at a time; logs ``release_slice_13.log`` and ``release_top_13.log`` beside the build folder.

* ``atc_slice``: SIGNOFF PASS, 29 checks, 16 minutes (03:48 to 04:04 UTC); ``record`` passes 20 of 20 items.
* ``atc_top``: SIGNOFF PASS, 30 checks, 60 minutes (04:04 to 05:04 UTC); ``ir`` passes at 8.87 mV VDD and 6.13 mV VSS, ``record`` 21 of 21 items, drc 3 of 3.

Release 1.3 (tag ``v1.3``) is the commit that records run 9 and these release runs. Both levels are signed off.

