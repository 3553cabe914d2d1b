Closure and release runs of commits 68a3c73 to 732c4d0
=======================================================

Fourteen runs of ``make signoff`` in a fresh clone of the repository, each but the twelfth and the fourteenth with an empty build folder at the start.
The clone stood beside the repository's own checkout, so that sign-off's ``lock`` compared the locked limits.
Release 1.0 records the fourth run.
The seventh, on commit 3672c2c, is recorded by release 1.1.
The eighth, on commit e1c4997, gave the same figures, and release 1.2 records it.
The ninth, on commit 3c70b39, has the slice's M5 straps at 2.7 um; both levels are SIGNOFF PASS, and release 1.3 records it.
The tenth, on commit f41a4f8, rebuilds release 1.3 and adds the ``wc_off`` ECO of release 1.4 on its top; all three configurations are SIGNOFF PASS, and release 1.4 records it.
The eleventh, on commit 155bd99, lays both levels of release 1.5 out anew; the twelfth, on commit b4333be in the same clone and build folder, finds the layouts' inputs unchanged and runs every check and both whole sign-offs again, and release 1.5 records the two.
The thirteenth, on commit d6bfd06, lays both levels of release 1.6 out anew; the fourteenth, on commit 732c4d0 in the same clone and build folder, finds the layouts' inputs unchanged and runs every check and both whole sign-offs again, and the README's figures name the two.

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

Run 10, commit f41a4f8
----------------------

Inputs since run 9 that a layout step reads: none of release 1.3's. The ECO of release 1.4 is new: ``eco/wc_off/`` (patches, netlist edit, design file), ``mk/eco_source.mk``, ``tools/top_wc_off.mk``, ``flow/common/functional_eco.tcl``, ``flow/atc_top/eco_edit_netlist.tcl`` and ``flow/atc_top/draw_eco.tcl``, and ``signoff/atc_top_wc_off.toml``.
Also new: the correlation steps fail on a miss, ``make signoff`` lists the top's (``signoff/pending``, row ``atc_top_correlation``), and the top's and the ECO's sign-off run on eight cores (was six).
Log: ``release_14.log`` beside the build folder (``build-release11``); own checks in ``build/logs/release_checks.log``.
It started at 08:52:42 UTC on 2026-12-25 in a fresh clone with an empty build folder, took 122 min 3 s, and ended with exit status 0.
CI ran beside it on four pinned cores.

* Release 1.3 rebuilt: the final DEFs and netlists of both levels have run 9's SHA-256 (``make release-1.3-layouts``), and the sign-off figures of both levels equal run 9's but for the bench's simulation time.
* ``atc_slice``: SIGNOFF PASS, 28 checks (``runs/signoff_atc_slice.txt``), at 09:15 UTC. Setup +82.9 ps, hold +5.5 ps (FF, ``req_va[9]``).
* ``atc_top``: SIGNOFF PASS, 29 checks (``runs/signoff_atc_top.txt``), at 10:04 UTC, 49 minutes on eight cores. Setup +93.0 ps, hold +13.0 ps, drop 8.87 mV VDD and 6.13 mV VSS, drc 3 of 3 in 404 of 2,016 windows.
* ``atc_top_wc_off``: SIGNOFF PASS, 30 checks (``runs/signoff_atc_top_wc_off.txt``), at 10:54 UTC, 50 minutes. Setup +92.7 ps, hold +13.0 ps, ``frozen`` 7 of 7, goals 9 of 9 (26 cells added, none removed or moved, 460 nets rerouted), bench 16 of 16, coverage 100%, mutants 28 of 30 and 19 of 20, drc 3 of 3, 226.84 mW, drop 8.87 mV VDD and 6.13 mV VSS (``runs/records/eco_wc_off.rst``).
* ``top-correlation`` printed ``LISTED``: 494 of 500 within 10%, as in run 9; ``slice-correlation`` passed with 500 of 500.
* Every own check and bad-input case passed (``build/logs/release_checks.log``: 44 steps, no ``FAIL`` line), the ECO's proofs and their bad inputs, scan flush, flat timing and four-state reset check among them; after the sign-off runs, ``eco-wc-off-ir`` passed (sums 0.556% VDD and 0.748% VSS).
* ``runs/signoff.csv``, which the run rewrites, holds run 10's figures, the ECO's for the first time; the commit that records run 10 holds it.
* The technology stamp was written once.
* CI (``.ci/run``, fresh clone of f41a4f8, empty HOME, cores 11 to 14, from 08:53 UTC beside run 10): 16 of 16 steps pass in 1,392 s; the top's mutants check took 1,130 s and the ECO's lock, design and bench 101 s.

``make handoff`` ran after run 10 in the same clone and build folder (10:54 to 10:59 UTC; ``handoff_14.log``): the top's views come from the ECO's layout (``build/eco_wc_off/atc_top_wc_off.def``, ``.gds`` and its ``6_final.odb``), the manifest names commit f41a4f8 with the run's generated ``runs/`` files as uncommitted changes and lists 132 lines, and every read-back and each of the six one-corner view sessions passes.
``make handoff-cases`` (10:59 to 11:00 UTC, 41 s): each of its 10 cases fails as it must, and the target passes.

Release run of run 10
---------------------

``signoff run signoff/atc_top_wc_off.toml --release -j 8 --out build/signoff_release/atc_top_wc_off`` ran after ``make handoff-cases``, in the same clone and build folder; log ``release_eco_14.log`` beside the build folder.

* ``atc_top_wc_off``: SIGNOFF PASS, 31 checks, 56 minutes (11:00 to 11:56 UTC); ``record`` passes 21 of 21 items against the figures that run 10 wrote, ``frozen`` 7 of 7, drc 3 of 3.

The two levels of release 1.3 had their release runs with run 9, on the same layouts. Release 1.4 (tag ``v1.4``) is the commit that records run 10 and this release run. All three configurations are signed off; the top's correlation figure stays open as the README says.
Run 11, commit 155bd99
----------------------

Inputs since run 10 that a layout step reads: the slice's RTL (the walk order, the sweep and the drain match of release 1.5, ``runs/records/release_1_5.rst``), ``CTRL.wc_off`` folded into the RTL of both levels, and the placement row of the stage margins in the top's floorplan hook.
The ECO of release 1.4 is no longer built or signed off. New own checks: the three defect cases and ``eqcheck-top-place``.
Log: ``release_15.log`` beside the build folder (``build-release15``); own checks in ``build/logs/release_checks.log``.
It started at 21:04:19 UTC on 2026-12-25 in a fresh clone with an empty build folder and took 76 min 12 s.
Its driver script was stopped before the make call ended, so the exit status was not written; the log holds one ``FAIL`` line and one ``LISTED`` line.

* ``atc_slice``: SIGNOFF PASS, 28 checks. Setup +55.3 ps (SS, ``rsp_ready`` to the response queue), hold +13.5 ps (FF, between two pool-slot registers), mutants 28 of 30 and 20 of 20, drop 0.626 mV (0.089%).
* ``atc_top``: SIGNOFF PASS, 29 checks. Setup +75.9 ps, hold +13.4 ps (FF), drop 8.95 mV VDD (1.278%) and 6.19 mV VSS (0.884%), drc 3 of 3, mutants 29 of 30 and 20 of 20.
* The post-route ECO stages end at +51.5 ps (slice, 44 cells added) and +84.8 ps (top, 192 cells added) of the flow's own setup slack.
* ``top-correlation`` printed ``LISTED``: 492 of 500 within 10% (494 in runs 9 and 10); ``slice-correlation`` passed with 500 of 500.
* ``mutant-proofs`` failed: its black box of the miss table lacked the new ``drain`` port, so every proof stopped at elaboration. With the port (commit 13ddd68) straps 4 and 7 prove and strap 0 fails, as they must. Every other own check passed, the three defect cases, ``eqcheck-top-place`` and ``make mutant-cases`` (8 of 8) among them.
* Slice mutant 9 survived (an inverter of the sweep's candidate test); case ``inv_sweep`` was widened to catch it before run 12 (``tools/README.rst``, section Surviving mutants).
* CI (``.ci/run``, fresh clone of 155bd99, empty HOME, cores 11 to 14, beside run 11): 16 of 16 steps pass in 1,711 s; ``top-eqcheck-place`` took 70 s.

Run 12, commit b4333be
----------------------

Inputs since run 11: the bench (case ``inv_sweep`` over sets 00h to ffh), the stub of ``make mutant-proofs``, ``signoff/pending`` and documents; no layout step reads them.
The run went in the clone and build folder of run 11, after run 11's generated ``runs/`` files were set aside and the clone was moved to b4333be, so every layout step found its inputs unchanged and did nothing.
Log: ``release_16.log`` beside the build folder.
It started at 22:31:18 UTC, took 60 min 46 s and ended with exit status 2, from the two own checks below; the layout steps took no time.

* ``atc_slice``: SIGNOFF PASS, 28 checks; every figure as in run 11 but the bench's, mutants 29 of 30 and 20 of 20 (mutant 9 caught by ``test=inval``, mutant 2 the survivor).
* ``atc_top``: SIGNOFF PASS, 29 checks, with run 11's figures: setup +75.9 ps, hold +13.4 ps, drop 8.95 mV VDD and 6.19 mV VSS, mutants 29 of 30 and 20 of 20.
* ``top-correlation`` printed ``LISTED`` (492 of 500), ``slice-correlation`` passed.
* Own checks: ``mutant-proofs`` passed. ``defect-case-inv-sweep`` and ``defect-case-drain-match`` failed on their own expectations, which the widened case ``inv_sweep`` had outrun: the first counted 3 checks of the case where there are now 18, and on release 1.4 the second stopped at Verilator's error limit of 100, reached by ``inv_sweep``, before ``drain_match`` ran. Commit 5eadf67 mends both targets; run in a fresh clone of 5eadf67 (log ``defect_17.log`` beside the build folders), the three defect cases pass. Every other own check passed.
* Flow figures of the layouts: global-route overflow 959 at the slice and 981 at the top, against 224 and 631 in run 10; detailed routing left no marker at either level (``runs/runs.csv``).
* CI (``.ci/run``, fresh clone of b4333be, empty HOME, cores 11 to 14, beside run 12): 16 of 16 steps pass in 1,438 s.

``make handoff`` ran after run 12 in the same clone and build folder (23:32 to 23:37 UTC, ``handoff_16.log``): the manifest names commit b4333be with run 12's generated ``runs/`` files as uncommitted changes and lists 132 lines, and every read-back passes. ``make handoff-cases`` (47 s): each of its 10 cases fails as it must.

Release runs of run 12
----------------------

``signoff run signoff/atc_top.toml --release -j 8 --out build/signoff_release/atc_top`` ran after ``make handoff-cases``, in the same clone and build folder (log ``release_top_16.log``): SIGNOFF PASS, 30 checks, 47 min 25 s (23:37 to 00:25 UTC); ``record`` passes 22 of 22 items against the figures that run 12 wrote, drc 3 of 3.
``signoff run signoff/atc_slice.toml --release -j 8 --out build/signoff_release/atc_slice`` followed (log ``release_slice_16.log``): SIGNOFF PASS, 29 checks, 13 min 30 s (00:27 to 00:41 UTC on 2026-12-26); ``record`` passes 21 of 21 items.

Release 1.5 (tag ``v1.5``) is the commit that records runs 11 and 12 and these release runs. Both levels are signed off; the top's correlation figure stays open as the README says.

Run 13, commit d6bfd06
----------------------

Inputs since run 12 that a layout step reads: the slice's RTL, whose miss table keeps the entries that an invalidation's drain offers until the drain ends (``runs/records/release_1_6.rst``).
Log: ``run13.log`` beside the build folder (``build-release16``); own checks in ``build/logs/release_checks.log``.
It started at 01:32:48 UTC on 2026-12-26 in a fresh clone with an empty build folder, took 77 min 59 s and ended with exit status 2, from the one own check below; both levels were laid out in 10 minutes.

* ``atc_slice``: SIGNOFF PASS, 28 checks. Setup +138.0 ps (SS), hold +13.0 ps (FF), synthesis 25,834 cells, mutants 29 of 30 and 20 of 20 (survivor 2, the walk order's ``grant_valid``), drop 0.673 mV (0.096%).
* ``atc_top``: SIGNOFF PASS, 29 checks. Setup +106.8 ps, hold +12.8 ps (FF, between two ``answer_data`` registers of the configuration block), synthesis 17,209 cells, drop 8.98 mV VDD (1.283%, at ``u_slice3``) and 6.21 mV VSS (0.887%, at ``u_slice0``), mutants 29 of 30 and 20 of 20 (survivor 24, ``cfg_before_q`` of slice 7, which ``make mutant-proofs`` proves equivalent).
* The post-route ECO stages end at +113.8 ps (slice, 48 cells added, setup unchanged) and +83.2 ps (top, from +87.5 ps, 269 cells added) of the flow's own setup slack.
* ``top-correlation`` printed ``LISTED``: 498 of 500 within 10% (492 in run 11); the two misses, -12.4%, are ``fill_ppn[20]`` of slices 0 and 1, and both meet setup after extraction. ``slice-correlation`` passed with 500 of 500.
* Own checks: ``mutant-cases`` failed before it built a bench, since the copy of its case ``free_race`` looks for the ``free_now`` line, which the mend carries on to a second line. Commit 7186194 follows the line, and ``make mutant-cases`` then passed 8 of 8 in the repository's checkout. Every other own check passed, the three defect cases of release 1.5 among them.

Run 14, commit 732c4d0
----------------------

Inputs since run 13: the bench (case ``drain_drop``), the slice pipeline's Murphi model, ``tools/mutant_copy.py``, the defect case ``defect-case-drain-drop``, ``signoff/pending`` and documents; no layout step reads them.
The run went in the clone and build folder of run 13, after run 13's generated ``runs/`` files were set aside and the clone was moved to 732c4d0, so every layout step found its inputs unchanged and did nothing.
Log: ``run14.log`` beside the build folder.
It started at 02:51:05 UTC, took 67 min 58 s and ended with exit status 0; the layout steps took no time.

* ``atc_slice``: SIGNOFF PASS, 28 checks, with run 13's figures: setup +138.0 ps, hold +13.0 ps, drop 0.673 mV, mutants 29 of 30 and 20 of 20 (survivor 2).
* ``atc_top``: SIGNOFF PASS, 29 checks, with run 13's figures: setup +106.8 ps, hold +12.8 ps, drop 8.98 mV VDD and 6.21 mV VSS, drc 3 of 3, mutants 29 of 30 and 20 of 20 (survivor 24).
* ``top-correlation`` printed ``LISTED`` (498 of 500), ``slice-correlation`` passed.
* Own checks: every one passed, among them ``mutant-cases`` (8 of 8), ``mutant-proofs`` (straps 4 and 7 proved, strap 0 failed as it must), the three defect cases of release 1.5, and ``defect-case-drain-drop``, where release 1.5's RTL walks page P twice at 8 of 56 points and the RTL passes.
* Flow figures of the layouts: global-route overflow 1,339 at the slice and 859 at the top, against 959 and 981 in run 11; detailed routing left no marker at either level (``runs/runs.csv``).
* CI (``.ci/run``, fresh clone of 732c4d0, empty HOME, cores 11 to 14, beside run 14): 16 of 16 steps pass in 1,585 s.

``make handoff`` ran after run 14 in the same clone and build folder (03:59 to 04:04 UTC, ``handoff_18.log``): the manifest names commit 732c4d0 with run 14's generated ``runs/`` files as uncommitted changes and lists 132 lines, and every read-back passes. ``make handoff-cases`` (41 s): each of its 10 cases fails as it must.

Release runs of run 14
----------------------

``signoff run signoff/atc_top.toml --release -j 8 --out build/signoff_release/atc_top`` ran after ``make handoff-cases``, in the same clone and build folder (log ``release_top_18.log``): SIGNOFF PASS, 30 checks, 52 min 32 s (04:04 to 04:57 UTC); ``record`` passes 22 of 22 items against the figures that run 14 wrote, drc 3 of 3.
``signoff run signoff/atc_slice.toml --release -j 8 --out build/signoff_release/atc_slice`` followed (log ``release_slice_18.log``): SIGNOFF PASS, 29 checks, 14 min 56 s (04:57 to 05:12 UTC); ``record`` passes 21 of 21 items.

Release 1.6 (tag ``v1.6``) is the commit that records runs 13 and 14 and these release runs. Both levels are signed off; the top's correlation figure stays open as the README says.

Margins that fell in run 9
--------------------------

Run 9 (commit 3c70b39, build folder ``build-release10``) differs from run 8 (commit e1c4997, build folder ``build-release9``) only in the slice's M5 supply straps, now at a 2.7 um pitch.
Two margins fell, and both still pass: the slice's hold at FF went from +12.0 ps to +5.5 ps, and the top's setup at SS from +110.8 ps to +93.0 ps, with the top's post-route ECO ending at +73.6 ps (was +88.5 ps).
We found the worst path of each run in sign-off's own reports (``signoff/LEVEL/timing/func/CORNER/``: ``hold.rpt``, ``setup.rpt``, ``sta.tsv``) and then timed the same paths again in both runs.
For that we ran copies of sign-off's own ``sta.tcl`` (same database, SPEF, libraries and SDC) with ``openroad -threads 1`` in a scratch folder beside the build folders, with our reports in place of sign-off's.
They give sign-off's figures exactly (+5.5, +47.2, +93.0 and +110.8 ps below).

Slice hold at FF
~~~~~~~~~~~~~~~~

Every input budget of the slice is counted from the clock arrival of one register, the one nearest the mean arrival of all registers (``at_mean_arrival`` in sign-off's ``sdc.tcl``).
For hold, the input launches at that register's early arrival with a minimum delay of 0 and is caught at the capture register's late arrival, with no reconvergence credit.
So the hold margin of every input depends on which register is picked.

Sign-off's worst hold in run 9 is ``req_va[9]`` to ``r0_va[9]$_DFFE_PP_/D``.
In run 8 the same path read +47.2 ps, and the worst was a scan path (``l1_va[16]`` to ``l3_pa[18]/SI``, +12.0 ps).
Stage by stage, the path lost its two hold buffers:

.. list-table:: ``req_va[9]`` to ``r0_va[9]``, FF, ps (``hold.rpt`` and our session on sign-off's ``sta.tcl``, signoff/atc_slice)
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 9
   * - Reference register, chosen by sign-off
     - ``g_entry[4].ppn_q[16]``
     - ``g_slot[34].id_q[5]``
   * - Its early clock arrival (launch)
     - 136.1
     - 132.4
   * - Port ``req_va[9]``
     - 0.7
     - 0.7
   * - ``hold4756``, ``hold4757`` (BUFx4_ASAP7_75t_R)
     - 16.6, 16.5
     - none
   * - ``input282`` (BUFx2), ``_19416_`` (AO33x2), ``_19417_`` (AO21x1)
     - 14.6, 18.1, 12.3
     - 14.3, 17.8, 12.0
   * - Data path: cells, wires, total
     - 78.8, 0.9, 79.5
     - 44.8, 0.6, 45.3
   * - Late clock arrival at ``r0_va[9]`` (capture)
     - 152.8
     - 157.3
   * - Uncertainty, library hold time
     - 8.0, 7.6
     - 8.0, 6.9
   * - Slack
     - +47.2
     - +5.5

The wire of the input did not change: the pin stays at (77.676, 140.358) um on M5, and ``input282`` and ``r0_va[9]`` moved by less than 0.4 um.
The clocks cost 8.2 ps (launch 3.7 ps earlier, capture 4.5 ps later), and the missing buffers 33.3 ps.

The buffers are missing because the flow and sign-off count the inputs from different registers.
The flow picks its register once, in the hook after the clock tree (``post_cts.tcl`` sources the slice SDC with the tree built), on placement estimates and before the SRAM clock branches are attached.
Each later stage loads the SDC that the stage before it wrote, so the pick stays in ``4_cts.sdc`` through ``6_final.sdc``, and the hold repairs after the tree (15 ps margin), after global routing (10 ps) and in the ECO (5 ps) all count from it.
Sign-off picks again, on the routed and extracted layout.
In run 9 the two picks are far apart:

.. code-block:: text

   run 9, flow_slice/results/asap7/atc_slice/base/4_cts.sdc (and every later stage's SDC):
   set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_miss_table.g_entry[10].vpn_q[22]$_DFF_P_/CLK}] [get_ports {req_va[9]}]
   run 9, signoff/atc_slice/timing/func/FF/sta.tsv:
   nearest	clk,u_miss_table.g_slot[34].id_q[5]$_DFF_P_/CLK

.. list-table:: Reference registers on each run's final layout, FF, ps (our sessions on sign-off's ``sta.tcl``)
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Flow's register (from ``4_cts.sdc``)
     - ``g_slot[32].id_q[6]``
     - ``g_entry[10].vpn_q[22]``
   * - Its early arrival; sign-off's register's early arrival
     - 134.7; 136.1
     - 143.4; 132.4
   * - Flow's register against the mean of all registers (midway between early and late)
     - -1.0
     - +10.7
   * - ``req_va[9]`` to ``r0_va[9]``, counted from the flow's register
     - +45.7
     - +16.5
   * - The same, counted from sign-off's register
     - +47.2
     - +5.5
   * - Hold endpoints started by an input, worst, from the flow's register
     - +19.0
     - +16.5
   * - The same from sign-off's register; how many under 10 ps
     - +20.4; 0
     - +5.5; 117 of 1,033

So in run 9 the flow saw every input 11.0 ps safer than sign-off does, and its repair after the tree had no reason to buffer ``req_va[9]``.
The ECO's own figure shows the same blind spot: its fast hold reads +13.2 ps before and after in run 9 (+12.2 ps in run 8, ``flow_slice/eco/eco_report.txt``), while sign-off's fell.
The slice's clock report agrees that the inputs got fewer buffers: hold buffers ending at register data pins fell from 443 to 267 (``flow_slice/clock_report_FF.txt``).

We take this as a fault of the flow, with the straps only as the trigger.
The SDC and the hook both say that the port budgets follow the tree, yet the flow freezes the reference at the first tree and never picks again, so it repairs against budgets that sign-off does not check.
The denser straps gave the slice a different tree and different routing (path depth 6 to 8, was 7 to 8, ``4_1_cts.log``), and this time the flow's register ended 10.7 ps late of the mean, where in run 8 it stayed within 1 ps by chance.
Picking the register again on the routed layout before the ECO, or at each stage, would close the gap.
We did not change the flow for release 1.4: the frozen scripts must rebuild release 1.3's layouts byte for byte (``make release-1.3-layouts``), and the slice still passes with +5.5 ps. The fault stands open in the README for the next layout of the slice and for the next blocks that take this flow.

Top setup at SS
~~~~~~~~~~~~~~~

In run 8 the worst path was the DMA request of slice 4, ``dma4_req_valid`` to ``u_slice4/req_valid``, whose required time comes from the slice's SS view.
In run 9 that path gained 54.9 ps, and the worst is now a path inside the walker: the page-table base ``u_cfg_regs.table_base[12]`` through the address adder to ``u_walker.g_slot[0].address[38]``.
That path read +306.5 ps in run 8.

.. list-table:: The two paths, SS, ps (``setup.rpt``, ``sta.tsv`` and our sessions on sign-off's ``sta.tcl``, signoff/atc_top)
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 9
   * - **dma4_req_valid to u_slice4/req_valid**
     -
     -
   * - Reference register, late arrival (launch, plus 450 ps of budget)
     - ``u_walker.result_pasid[18]``, 634.3
     - ``u_walker.g_slot[4].vpn[35]``, 586.6
   * - Port and ``input2868`` (BUFx16f), cells; wires
     - 46.8; 33.9
     - 47.6; 23.8
   * - Early arrival at ``u_slice4/clk`` (capture)
     - 283.5
     - 259.3
   * - Setup of ``req_valid`` in the slice view (``atc_slice_SS.lib`` ``98db682d...``, run 9 ``25dcfa37...``)
     - 222.8
     - 200.7
   * - Slack
     - +110.8
     - +165.7
   * - **table_base[12] to g_slot[0].address[38]**
     -
     -
   * - Late arrival at ``table_base[12]`` (launch, behind ``u_settings_clock_gate``)
     - 643.2
     - 593.5
   * - Data path: cells, count, wires, total
     - 776.8, 21, 53.9, 831.1
     - 1,016.1, 28, 29.7, 1,045.9
   * - Early arrival at ``address[38]`` (capture, behind slot 0's ``u_walk_clock_gate``)
     - 556.7
     - 515.2
   * - Reconvergence credit; library setup time (SDFHx3, run 9 SDFHx1)
     - 27.1; 18.1
     - 34.9; 32.8
   * - Slack
     - +306.5
     - +93.0

The top's clock is faster in run 9: the mean arrival at its registers is 546.6 ps at sign-off (was 593.0), and 590.6 ps in the flow's report (was 637.9, ``flow_top/clock_report_SS.txt``), and the slices' clock pins see 287.5 to 298.1 ps (was 324.9 to 330.8).
The DMA input gains from that (its budget starts 47.7 ps earlier while the slice's clock pin moves 24.2 ps) and from the slice view, whose setup for ``req_valid`` fell 22.1 ps with the new slice.
The walker path loses 239.3 ps of cell delay in seven more cells.
Its clocks move together (skew and credit 16 ps better), its wires are 24 ps shorter, and the weaker capture register costs 14.7 ps.

The extra cells come from the top being built anew.
The slice's SS view and LEF are inputs of the top's synthesis (``syn_top/inputs.sha``), so the top was synthesized again (17,181 cells, now 17,242, ``syn_top/results.txt``), then placed, clocked and repaired again.
Timed in the synthesized netlists alone (ideal clock, no wires, each run's slice view), the path is 25 cells and 846.7 ps in run 8 and 29 cells and 858.8 ps in run 9, nearly the same.
The difference arises at the repair after the tree. In run 8 it rebuilt this cone, five OAI21 and OR2 cells (``remap11694`` to ``remap11714``) in place of nine (a MAJ, an AO21, two inverters and a chain of OR gates), and the path ended at 21 cells. In run 9 it rebuilt only two gates of it (``remap11517``, ``remap11579``), and the path ended at 28 cells.
Both sets of cells are in each run's ``4_cts.odb``.
The repair works to a margin and does not pursue slack above it. Its last figure after global routing was +93.3 ps on ``u_slice4/req_valid`` in run 8 and +86.8 ps on ``u_walker.g_slot[2].address[50]`` in run 9 (``5_1_grt.log``).

The ECO follows from that.
Its slow setup before the ECO is +78.9 ps (was +93.2 ps), it aims at 77.9 ps, its own repair ends with ``u_walker.g_slot[0].address[38]`` as the worst endpoint, and after the new route it reads +73.6 ps (``flow_top/eco/eco_report.txt``, ``eco.log``).
It ends 4.3 ps under its aim, as run 8 ended 3.7 ps under, and its extraction reads about 20 ps below sign-off's in both runs.
We see no fault of the flow here. The new slice views made a new top, every repair met its aim, and the worst path is now the walker's address adder instead of a slice input.

.. list-table:: Before and after, ps
   :header-rows: 1

   * - Margin
     - Run 8
     - Run 9
     - Report
   * - Slice hold, FF, worst
     - +12.0 (scan path)
     - +5.5 (``req_va[9]``)
     - signoff/atc_slice ``hold.rpt``
   * - Slice hold, ``req_va[9]`` to ``r0_va[9]``
     - +47.2
     - +5.5
     - signoff/atc_slice ``sta.tsv``
   * - Slice ECO, fast hold after
     - +12.2
     - +13.2
     - ``flow_slice/eco/eco_report.txt``
   * - Top setup, SS, worst
     - +110.8 (``dma4_req_valid``)
     - +93.0 (``table_base[12]``)
     - signoff/atc_top ``setup.rpt``
   * - Top ECO, slow setup before and after
     - +93.2, +88.5
     - +78.9, +73.6
     - ``flow_top/eco/eco_report.txt``

Not checked
~~~~~~~~~~~

* The flow's own view of ``req_va[9]`` at the tree stage (placement estimates, slow and fast corners) was not timed; we infer it from the register in ``4_cts.sdc`` and from sign-off's parasitics counted from that register.
* Why the flow's register drifted 10.7 ps off the mean was not split between the straps' effect on clock routing, the SRAM clock branches, the repairs and the gap between estimate and extraction.
* We did not find why the top's repair rebuilt the walker cone in run 8 and not in run 9, beyond the stage logs' counts (80 cones rebuilt, now 64), and the synthesized netlists were compared without wires.
* No fix was tried and no flow file was changed. TT, shift mode and the release runs were not looked at.
