Closure runs: reset changes, outline, ECO stage, rule-based estimate
====================================================================

Two runs of ``make signoff`` in the build folder of the repository.
The first stopped early; the second is the one the README's figures come from.

Run 1, commit de70574 (stopped)
-------------------------------

Inputs: the slice reset register and ``msg_rst_n`` (RTL), the 53% outline of both levels, the post-route ECO stage, the kit's extraction rules for the global-route estimate.

* ``atc_slice``: SIGNOFF PASS, setup +70.8 ps, hold +14.0 ps.
* ``atc_top``: gatesim failed 0 of 24. From random and all-ones starts the RTL slices inside the gate-level top fired the miss table's assertions ("pool slot holds a freed entry", "fill queue overflow") at the first ``clk`` edge, before ``local_rst_n`` had taken the reset. ir was open. The run was stopped during drc.
* The checks beside the sign-offs failed: the slice floorplan check wanted the SRAM row on the core edge, the top's pin check did not know ``msg_rst_n``, and the IR case needed the sign-off power files that it ran before. ``make cell-report`` failed once; run again alone, it passed, and the cause was not found.
* Decided: the slice submodules' assertions also wait for the slice's ``rst_n`` pin (commit 24117b4, assertions only; the synthesized netlist is unchanged and no layout was rebuilt); ``signoff run --only gatesim`` on the top then passed 24 of 24. The floorplan checks follow the outline (385122c). ``make signoff`` runs the IR stand-in and its case after the sign-offs (282450f).

Run 2, commit d0f1c0e
---------------------

Log: ``build/logs/release_4.log``; checks: ``build/logs/release_checks.log``. Layout stages were not rerun: their inputs were unchanged since run 1.

* ``atc_slice``: SIGNOFF PASS. Setup +70.8 ps, hold +14.0 ps, die 20,015 um2, utilization 52.77%, IR 0.318%, mutants 27 of 30 and 20 of 20.
* ``atc_top``: SIGNOFF FAIL. 27 checks pass. ir is open (15.9 mV VDD, 2.27%; 17.8 mV VSS, 2.55%; share 1.5%). drc fails on 48 M4.S.2 markers in the slice copies (``signoff/pending``). Setup +62.5 ps, hold +10.4 ps, die 199,004 um2, mutants 27 of 30 and 19 of 20.
* Own checks: every check and bad-input case passes (floorplan, SLVT share, four-state reset from each reset, scan flush of both levels, flat timing, IR stand-in, review cases, equivalence and its bad inputs).
* Flat timing across the slice boundary: SS func +30.8 ps setup, +77.7 ps hold; FF func +412.2 ps and +35.4 ps (``runs/flat_timing.txt``). The old reset path read -21.9 ps.
* Post-route ECO: slice 38 cells added, 13 resized, 102 nets rerouted, slow setup +65.1 ps unchanged; top 624 cells added (hold padding and 18 slew repairs), 33 resized, 1,277 nets rerouted, slow setup +71.9 to +30.9 ps by the stage's own extraction.
* Estimate against extraction: slice 500 of 500 within 8%; top 496 of 500 within 10%. The four top misses (``u_slice0/1`` ``fill_ppn`` bits, -11.9% to -12.3%) run through slew buffers that the ECO stage added after global route (``load_slew22637``, ``load_slew22649`` on the ``fill_ppn[21]`` spine), so the estimate and the extraction time different netlists there.
* CI (``.ci/run`` from a fresh clone, empty HOME, four cores pinned beside this run): passes in 1,369 s, over the 1,200 s aim.
