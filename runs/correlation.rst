Estimate against extraction, and the stage margins
===================================================

The requirements (Flow bring-up) ask for three measured results.
The slice's global-route estimate must lie within 8% of extraction at its 500 worst setup paths.
The same set-up, not refitted, must hold within 10% at the top.
Every endpoint that meets its stage margin at global route must also meet setup at sign-off.

Final layouts
-------------

Run 7 of ``runs/records/release.rst``: ``make signoff`` on commit 3672c2c in a fresh clone with an empty build folder.
Run 9 of the same record: ``make signoff`` on commit 3c70b39, whose slice has twice the M5 supply straps (``runs/ir.rst``); the committed ``runs/atc_slice_correlation.txt`` and ``runs/atc_top_correlation.txt`` are run 9's.
Its ``slice-correlation`` and ``top-correlation`` steps wrote ``runs/atc_slice_correlation.txt`` and ``runs/atc_top_correlation.txt`` on the final layouts, the post-route ECO included.
Run 4, on commit 1026b47 with the same layout sources, gave the same figures in every row below.
Endpoints are paired as section How endpoints are paired describes: each endpoint at the path group of its worst extracted slack, against the estimate's line of the same endpoint and group, compared on data arrival.

.. list-table::
   :header-rows: 1

   * - Result
     - Target
     - Run 7
     - Run 9 (slice straps at 2.7 um)
   * - Slice, 500 worst setup endpoints
     - within 8%
     - 500 of 500 (median +0.4%, least -1.4%, most +6.1%), met
     - 500 of 500 (median +0.4%, least -1.9%, most +5.0%), met
   * - Top, same set-up, not refitted
     - within 10%
     - 497 of 500 (median -0.5%, least -11.4%, most +6.5%), missed
     - 494 of 500 (median -1.2%, least -12.0%, most +5.2%), missed
   * - Slice, meet the 20 ps margin at global route
     - each meets setup after extraction
     - 13,780 of 13,780 meet it; all meet setup; none below the margin
     - the same
   * - Top, meet the 20 ps margin at global route
     - each meets setup after extraction
     - 13,357 of 13,357 meet it; all meet setup; none below the margin
     - the same
   * - Slice, extracted less global-route slack at the 500 worst
     - recorded
     - median +6.2 ps, least -19.4 ps, most +73.6 ps
     - median +7.2 ps, least -25.3 ps, most +64.2 ps
   * - Top, the same
     - recorded
     - median -12.1 ps, least -151.5 ps, most +82.1 ps
     - median -16.4 ps, least -168.9 ps, most +69.2 ps

Run 9's six top misses are ``inv_addr[15]`` of slices 6 and 7 (-12.0%), ``fill_slice[2]`` of slices 0 and 1 (-11.3%) and ``fill_slice[0]`` of slices 0 and 1 (-10.3%); all meet setup after extraction.
The paths to ``u_slice7/inv_addr[15]`` and ``u_slice1/fill_slice[2]`` run through ECO buffers added after global route (``max_length20472``, ``load_slew20497``; ``load_slew20471``, ``load_slew20526``) and through drivers that the ECO sized down (``make top-eco-path``, on build folder ``build-x1``, whose final top DEF is byte-identical to run 9's): 1,286.8 ps arrival before the ECO and 1,374.7 ps after, for ``inv_addr[15]``. The other four were not traced.
The slices stand where they stood in run 7, so the slice-pin nets meet the global-route grid as ``runs/atc_top_estimate_wires.txt`` records.

Run 7's three top misses are ``u_slice6/inv_addr[25]`` and ``u_slice7/inv_addr[25]`` (-11.4%) and ``u_slice1/fill_ppn[27]`` (-11.1%).
Their nets were buffered by the post-route ECO's ``repair_design`` after global route (on the path to ``u_slice6/inv_addr[25]``: ``load_slew21475`` and ``max_length21485``, read by ``make top-eco-path``), so the two stages time different buffering on them (``runs/records/eco_setup_keep.rst``).
All three meet setup after extraction, the worst at +149.9 ps.
In run 3 (commit 57ffe86), before the ECO kept the routed layout's setup slack, the top read 491 of 500, its misses through the same kind of ECO buffers.
The misses are paths that the post-route ECO's ``repair_design`` rebuffers against crosstalk on extraction (long wires, nets into or over the slices that need sharper edges), sizing drivers down as it buffers (108 of the 136 cells that run 7's ECO resized became smaller); their slack stays above the ECO's setup aim, so nothing restores them.
A probe confirms it: run 7's ECO run once more without these noise cures (``set_signoff_parts -noise_cures 0``) leaves 500 of 500 within 10% (least -9.5%) at +90.3 ps setup.
The flow keeps the noise cures, and the target stays missed (``runs/records/top_grt_design_repair.rst``, sections Causes of the misses and Probe).
A second cause was found and is not removed: the global-route estimate takes the placement estimate, not the global routes, for 2,138 of the 3,515 nets with a slice pin, since the north row's pins start on a line of the global-route grid and their guides only touch them (``runs/atc_top_estimate_wires.txt``, ``make top-estimate-wires``).
Four attempts were made and withdrawn (``runs/records/top_post_grt_repair.rst``, ``runs/records/top_grt_design_repair.rst``): a second design-rule and timing repair after global route (492 of 500, setup +22.5 ps); design-rule repair alone after the global-route stage's timing repair at slew margins of 15% (493, +45.8 ps) and 25% (494, +21.8 ps); and the north row one placement row lower, off the global-route grid (492, +96.4 ps, with 215 more tracks of global-route overflow).
Every endpoint meets the 20 ps margin at global route at both levels, so the third result holds with nothing below the margin to test.

The global-route estimate now follows the kit's OpenRCX rules (``rcx_patterns.rules`` of the platform), read by ``tools/estimate_rules.tcl`` after the layer values.
The per-layer values of ``flow/tech/layer_rc_fitted.tcl`` stay the placement estimate's values and the hand-off's per-layer RC.

.. list-table::
   :header-rows: 1

   * - Result
     - Target
     - Previous layer values
     - Layer values of 73bf606
     - Estimate now: kit's rules at global route
   * - Slice, 500 worst setup endpoints
     - within 8%
     - 500 of 500 (median +2.0%, most +6.1%)
     - 499 of 500 (median +2.3%, most +8.2%), missed by ``g_way[0].u_sram.u_ram/wd_in[59]``
     - 500 of 500 (median +0.3%, least -2.8%, most +3.2%), met
   * - Top, same set-up, not refitted
     - within 10%
     - 496 of 500 (median +4.7%, most +13.1%)
     - 299 of 500 (median +9.7%, most +23.8%), missed
     - 500 of 500 (median +0.5%, least -2.2%, most +5.8%), met
   * - Slice, meet the 20 ps margin at global route
     - each meets setup at sign-off
     - 13,778 of 13,778 meet it, all meet setup
     - 13,778 of 13,778 meet it, all meet setup
     - 13,778 of 13,778 meet it, all meet setup
   * - Top, meet the 20 ps margin at global route
     - each meets setup at sign-off
     - 13,341 of 13,343 meet it, all meet setup
     - 13,322 of 13,343 meet it, all meet setup
     - 13,341 of 13,343 meet it, all meet setup

The sections below record the study on earlier layouts (2026-12-23, 07:59 to 08:16 UTC), made before the flow had its post-route ECO stage.
The figures of the last column were in ``runs/atc_slice_correlation.txt`` and ``runs/atc_top_correlation.txt`` then; later runs rewrote both files.
They came from ``make -f tools/slice.mk slice-correlation`` and ``make -f tools/top.mk top-correlation``, run on 2026-12-23 at 16:00 UTC.
The estimate there is the one the flow's global-route stage makes: the layer values of ``build/tech/layer_rc.tcl`` (and at the top the clock wire values of ``flow/atc_top/clock_rc.tcl``), then the kit's rules.
The column before it used the layer values of commit 73bf606 alone, and the previous values are those of the set-up before that commit (M2 to M5 fitted on an earlier slice, M6 and M7 as the platform's ``setRC.tcl``).
All three sets were timed by the same scripts on the same layouts, which are the final layouts of ``make signoff`` copied into the build folder.
The slice's 5_1_grt.odb and 6_final.spef date from 2026-12-23 07:59 UTC and the top's from 08:15 and 08:16 UTC.
No stage was run again for the correlation.
The estimate is made afresh at global route on the saved 5_1_grt.odb with each set-up.
The layouts were repaired against the previous values, not against the estimate now.

With the kit's rules the requirement was met at both levels on those layouts.
The per-layer values themselves, used at global route, miss the top figure (299 of 500); the flow no longer uses them there.

The global-route estimate
-------------------------

The flow's global-route stage of each level runs the block's own hook and then ``tools/estimate_rules.tcl``, which names the kit's rules for every estimate that follows.
The rules are the platform's ``rcx_patterns.rules``, named from the platform folder at run time and never copied.
They are the same file that OpenRCX extracts 6_final.spef with, so the estimate and the extraction take their capacitance from one source.
Placement, clock-tree and synthesis estimates keep the per-layer values: the rules also change placement estimates, so no stage before global route reads them.
Under the rules, the per-layer values and the clock wire values no longer change the global-route estimate.
The top's estimate with and without ``flow/atc_top/clock_rc.tcl`` gives the same endpoint report.

The rules follow each wire's real neighbours, which the per-layer values cannot.
The per-layer values carry the slice's neighbour density (capacitance scale 0.80) to every layer, and the top's sparse M6 and M7 wiring fits a scale of 0.45 (section Top misses with the per-layer values).
With the rules, the launching clock's latency at ``u_core_reset_sync.rst_n_sync/CLK`` reads 647.2 ps at global route against 645.8 ps extracted (+0.2%); with the values of 73bf606 it read 777.9 ps (+20%).
The reset-spine endpoint ``u_slice0/rst_n`` reads 1082.3 ps against 1023.2 ps (+5.8%, was +23.8%).
The rest of its error is on the spine net: the estimate's load on ``slice_reset_root/Y`` is 47.74 fF against 42.88 fF extracted.
The slice's earlier miss, ``g_way[0].u_sram.u_ram/wd_in[59]``, reads +3.2% (was +8.2%).

How endpoints are paired
------------------------

Each target times one layout twice at SS in func mode, with ``constraints/atc_top.sdc`` or ``constraints/atc_slice.sdc`` and clocks propagated.
The first run uses the global-route estimate of 5_1_grt.odb and the second the OpenRCX SPEF of 6_final (``flow/common/report_endpoints.tcl``).
Each lists every setup endpoint, with one line for each path group that the endpoint ends a path in.
``flow/tech/correlate.py`` takes each endpoint at the path group of its worst extracted slack, and pairs it with the estimate's line of the same endpoint and the same group.
The 500 worst by extracted slack are compared on their data arrival time.
The arrival includes the launching clock's latency, which is estimated as well.

The earlier record (424 of 500 at the top) paired by endpoint name alone.
Of its 76 misses, 71 came from that.
An endpoint of ``u_inv_ctrl`` ends two paths.
One is the bounded crossing from the message-clock FIFO's storage (group ``path delay``, set by ``set_max_delay``).
The other is a core-clock path from the FIFO's write-pointer synchronizer (group ``clk``, from ``u_inv_fifo.u_write_gray_sync.sync_out[1]``).
The estimate listed 5,000 endpoints a group and the extraction 500, so the estimate's ``clk`` path met the extraction's ``path delay`` path.
At ``u_inv_ctrl.inv_pasid[15]``, that gave 1440.9 ps against 540.5 ps.
Paired within a group, the same endpoint reads 550.0 ps against 540.5 ps in ``path delay`` (+1.7%) and 1440.9 ps against 1344.4 ps in ``clk`` (+7.2%).
Both stages time the same netlist with the same buffers and clocks propagated alike.
The worst path of a pair can start at another register of the same group: the ``path delay`` path above starts at ``u_inv_fifo.words[1][21]`` at global route and at ``u_inv_fifo.words[3][21]`` after extraction.
The earlier record also took the first 500 lines of the report in group order, not the 500 worst.

The endpoint script now reads the constraints a second time once the parasitics are in.
The output and input delays count from the register that ``at_mean_arrival`` picks, and that pick needs the wire delays.
Read once before the parasitics, ``dma1_req_ready`` read 37.4 ps after extraction.
Read again, it reads 57.2 ps, the figure of the flat check's views session (``runs/flat_reset_path.rst``).

Layer values
------------

The per-layer values are the placement estimate's values and the hand-off's per-layer RC.
Every routing layer (M2 to M7) takes one derivation (commit 73bf606).
Its value is the kit's OpenRCX rule for a wire between two neighbours at minimum spacing, over the layer below and under the layer above, times one scale for capacitance and one for resistance.
The scales are fitted to the extraction of the slice's final layout, 8,649 signal nets of 5 um or more.
The fit is each net's SPEF total against its DEF wire length per layer weighted by the rule, plus a term a via (``flow/tech/fit_rc.py``, ``make tech-fit``).
The capacitance scale is 0.7992 and the resistance scale 0.9699.
The median capacitance error per net is 8.8%.
A free fit with one value for each of M2 to M5 gives 8.9%, so the rule's ratios between layers explain the slice as well as four free values do.
The slice routes nothing on M6 and M7, so their values rest on the rule and the scales alone.
``flow/tech/make_tech.py`` checks at build time that each committed value is the installed kit's rule times the recorded scales, and that every routing layer has one.

.. list-table:: Wire values, capacitance in fF/um and resistance in kohm/um
   :header-rows: 1

   * - Layer
     - Rule C
     - Previous C
     - C now
     - Slice free fit C
     - Top extraction fit C (not used)
     - Rule R
     - R now
   * - M2
     - 0.1957
     - 0.2203
     - 0.1564
     - 0.2220
     - 0.2036
     - 0.02971
     - 0.02882
   * - M3
     - 0.2018
     - 0.1392
     - 0.1612
     - 0.1599
     - 0.0474
     - 0.03129
     - 0.03035
   * - M4
     - 0.2243
     - 0.1867
     - 0.1792
     - 0.1712
     - 0.1053
     - 0.01804
     - 0.01749
   * - M5
     - 0.2267
     - 0.1437
     - 0.1812
     - 0.1715
     - 0.1522
     - 0.01899
     - 0.01842
   * - M6
     - 0.2488
     - 0.1761 (platform)
     - 0.1988
     - not routed
     - 0.1054
     - 0.01188
     - 0.01152
   * - M7
     - 0.2754
     - 0.1470 (platform)
     - 0.2201
     - not routed
     - 0.1333
     - 0.01251
     - 0.01213

Resistance follows the rule closely at both levels (scale 0.97 on the slice and 0.98 on the top's extraction).
Capacitance does not.
The last C column is a fit to the top's own extraction (17,694 nets), made only to find the cause, and used nowhere.
It gives the top a capacitance scale of 0.45 against the slice's 0.80.
M6 and M7 carry 72% of the top's signal wire, and its extraction finds fewer neighbours along them than the slice's M2 to M5 have.

Top misses with the per-layer values
------------------------------------

This section explains the 299 of 500 of the layer values of 73bf606, which the flow no longer uses at global route.

With the values of 73bf606, 201 of the 500 worst top endpoints lie outside 10%, all of them estimated high.
The cause is the wire.
The derived values carry the slice's neighbour density (capacitance scale 0.80) to every layer, M6 and M7 included (0.199 and 0.220 fF/um).
The top's own extraction fits a scale of 0.45, with M6 at 0.105 and M7 at 0.133 fF/um.
The launching clock's latency is estimated high for the same reason: at ``u_core_reset_sync.rst_n_sync/CLK`` it reads 777.9 ps against 645.8 ps extracted (+20%), and 719.0 ps (+11%) with the previous values.
The previous values met the top better because the platform's M6 and M7 values (0.176 and 0.147 fF/um) lie below the dense rule.
A per-layer set fitted at the slice's density overestimates the top's wire capacitance by the ratio of the two scales, about 1.8.
With per-layer values alone the requirement is missed, with those of 73bf606 and with the previous ones (496 of 500).

The five reset-spine endpoints (``u_slice0/rst_n``, ``u_slice1/rst_n``, ``dma0_req_ready``, ``dma1_req_ready``, ``dma2_req_ready``) were +10.4% to +13.1% with the previous values.
At ``u_slice0/rst_n`` the estimate was 73.2 ps high on the launching clock and 60.7 ps high on the data.
The data part is the path's global route, not the layer value.
The spine net ``slice_reset_spine`` is routed as 188.4 um (140.4 um on M6, 28.1 um on M7) with 40.65 fF extracted, which is 0.216 fF/um, above both the previous M6 value and that of 73bf606.
Its global-route guides in 5_1_grt.odb cover 181.3 um on M6 and 114.6 um on M7, so the route at that stage spans both layers over most of the run.
With the previous values, the estimate's load on ``slice_reset_root/Y`` is 48.54 fF against 42.88 fF extracted, and on ``slice_reset_column1_2305/Y`` 49.05 fF against 37.35 fF.
With the values of 73bf606, four of the five are among the 500 worst at +21.9% to +23.8%.
``dma2_req_ready`` (181.6 ps extracted) is no longer among the 500 worst.

Stage margins
-------------

The setup margin of the global-route stage is 20 ps (``flow/tech/stage_margins.txt``).
With the estimate now, every slice endpoint meets it, and every one meets setup after extraction.
The worst is ``req_ready``: 38.5 ps at global route, 35.6 ps extracted.
At the top 13,341 endpoints meet it and every one meets setup after extraction.
The 2 below it also meet setup after extraction: ``dma1_req_ready`` (-10.1 ps at global route, +57.2 ps extracted) and ``dma0_req_ready`` (+14.9 ps, +80.9 ps).
Their arrivals are within the limit (+5.5% each).
Their slack moves more than their arrival because an output's budget counts from the mean clock arrival, which is estimated too.
With the values of 73bf606, 21 were below the margin, and with the previous values the same 2 (-26.4 ps and +3.8 ps).
No endpoint misses setup after extraction, so no endpoint can fail the result.
The result holds on these layouts, but it has not been tested by a failing endpoint.

.. list-table:: Extracted less global-route slack at the 500 worst
   :header-rows: 1

   * - Level and estimate
     - Median
     - Least
     - Most
   * - Slice, kit's rules (now)
     - +1.6 ps
     - -34.9 ps
     - +39.6 ps
   * - Slice, values of 73bf606
     - +10.5 ps
     - -48.0 ps
     - +67.4 ps
   * - Top, kit's rules (now)
     - +7.6 ps
     - -48.4 ps
     - +67.2 ps
   * - Top, previous values
     - +19.0 ps
     - -61.7 ps
     - +89.8 ps
   * - Top, values of 73bf606
     - +60.2 ps
     - -9.1 ps
     - +162.8 ps

Each correlation file ends with the table of all 500: global-route slack, extracted slack, both arrivals and the error.
"After extraction" here means the endpoint script's session, which reads the flow's own SPEF at SS in func mode with the committed constraints.
It is not sign-off's run, which extracts afresh and loads every corner.
Sign-off's last whole runs read a worst setup slack of +64.2 ps at the slice and +90.0 ps at the top (``runs/signoff_atc_slice.txt``, ``runs/signoff_atc_top.txt``).
``signoff run signoff/atc_top.toml --only slack`` and ``signoff run signoff/atc_slice.toml --only slack`` on the layouts measured here read the same +90.0 ps (at ``dma1_req_ready``) and +64.2 ps (at ``u_miss_table.parked_count[16][5]``), and pass.
Every endpoint therefore meets setup at sign-off on these layouts, at every corner and in both modes, whatever its global-route slack.

This session's worst endpoints are output ports: +35.6 ps at ``req_ready`` and +57.2 ps at ``dma1_req_ready``.
An output's budget counts from the register that ``at_mean_arrival`` picks.
Sign-off picks that register over every corner it loads, and at the top it picks another one (``runs/flat_reset_path.rst``).
Register-to-register endpoints do not depend on that pick.
The slice's four worst of them read 1.8 to 6.4 ps better in sign-off than in this session (``u_miss_table.parked_count[16][5]``: +64.2 ps against +58.3 ps).

Repair at global route with the estimate now
--------------------------------------------

``make -f tools/slice.mk slice-grt THREADS=2`` ran the slice from synthesis through global route on 2026-12-23 at 16:01 UTC, with the layer values of 73bf606 through the clock tree and the kit's rules at global route.
It took 1 min 36 s.
The global-route stage then ran twice more, once after a one-line change of ``tools/estimate_rules.tcl`` and once after its undoing; each time only that stage reran, with the same figures.
Detailed route was not run, so this layout has no extraction and no correlation.
A control ran the global-route stage alone on the same 4_cts.odb without the rules, in a folder of its own.
The copied layout is the final layout measured above, made with the previous values throughout.

.. list-table:: Slice at the end of global route
   :header-rows: 1

   * - Figure
     - Copied layout (previous values)
     - This run (73bf606, rules at global route)
     - Control (73bf606, no rules)
   * - Worst setup slack, stage's own figures (``5_1_grt.json``)
     - +32.1 ps
     - +14.5 ps
     - +3.0 ps
   * - Setup TNS, the same
     - 0
     - 0
     - 0
   * - Worst hold slack, the same
     - +13.5 ps
     - +13.4 ps
     - +13.5 ps
   * - Hold buffers inserted at global route
     - 469
     - 403
     - 657
   * - Standard cells after global route
     - 33,693
     - 33,436
     - 34,059
   * - Worst setup slack after the setup repair, before the hold repair
     - +32.1 ps
     - +40.2 ps
     - +65.1 ps
   * - ``timing_5_1_grt.txt``, SS, func: worst setup slack on the kit's rules
     - +40.3 ps
     - +9.5 ps
     - -3.6 ps (TNS -3.6 ps)
   * - The same on the layer values of 73bf606
     - +38.2 ps
     - +2.4 ps
     - -15.9 ps (TNS -35.5 ps)
   * - The same, worst hold slack on the kit's rules
     - +34.8 ps
     - +32.9 ps
     - +35.0 ps

The stage's own figures come from the flow's report at the end of the stage, with the flow-mode constraints.
The ``timing_5_1_grt.txt`` rows come from ``flow/common/report_timing.tcl`` in func mode at SS, as ``make slice-grt`` writes it, run by hand on the other two layouts.
In this run the worst endpoints at the end are ``g_way[2].u_sram.u_ram/ce_in`` (+9.5 ps) and ``g_way[3].u_sram.u_ram/ce_in`` (+11.0 ps), on the SRAM clock branch that runs 58 ps ahead of the flops.
Both runs from 4_cts.odb end below the 20 ps setup margin: the setup repair reaches the margin, and the hold repair and the incremental route after it take the slack back down.
The rules end the stage 11.5 ps better than the layer values of 73bf606 (stage's figures), with 254 fewer hold buffers and 623 fewer cells.
The copied layout ends the stage 17.6 ps above this run, but its netlist and placement came from the previous values, so the two differ in more than the global-route estimate.

The same step was tried at the top, on the copied top's 4_cts.odb, in a folder of its own (2026-12-23, 16:04 UTC, 57 s, 2 threads).
The top's later stages were not run.

.. list-table:: Top at the end of global route, from the same 4_cts.odb
   :header-rows: 1

   * - Figure
     - Copied layout (previous values)
     - Kit's rules at global route
   * - Worst setup slack, stage's own figures
     - -1.1 ps (TNS -1.1 ps, at ``dma1_req_ready``)
     - +22.0 ps (TNS 0)
   * - Worst hold slack, the same
     - +10.6 ps
     - +12.8 ps
   * - Buffers inserted by the design repair at global route
     - 4,992
     - 2,658
   * - Hold buffers inserted at global route
     - 4,809
     - 4,235
   * - Standard cells after global route
     - 55,452
     - 52,568

Under the rules the top's design repair at global route inserts 2,658 buffers against 4,992.

A change of layer values or of the rules
----------------------------------------

``flow/tech/layer_rc_fitted.tcl`` is a flow input.
``make tech`` writes it into ``build/tech/layer_rc.tcl``, which is an input of synthesis and of the floorplan stamp at both levels.
A change therefore reruns every stage of the slice, its views, and then every stage of the top.
``tools/estimate_rules.tcl`` and the kit's ``rcx_patterns.rules`` are inputs of the global-route stamp of both levels.
A change of either reruns global route and every later stage, and nothing before it.
The layouts measured for the correlation were not rebuilt.

Rerunning
---------

``make -f tools/slice.mk slice-correlation`` and ``make -f tools/top.mk top-correlation`` time the layouts in the build folder as they stand, in under 10 s each, and rerun no stage.
They need the level's 5_1_grt.odb, 6_final.odb and 6_final.spef.
They write ``runs/atc_slice_correlation.txt`` and ``runs/atc_top_correlation.txt``, whose header names the layouts' dates, the layer values and the estimate used.
``make signoff`` runs both after the final layouts.
