date,commit,level,stage,verdict,wns_ps,tns_ps,hold_ps,grt_overflow,drc_router,drc_deck,die_um2,cell_um2,util_pct,from,record
2026-12-23 03:42,5a9296f,atc_slice,synthesis,MT_ENTRIES 16,3.0,not recorded,not recorded,n/a,n/a,not run,n/a,not recorded,n/a,runs/mt_entries.rst,runs/mt_entries.rst
2026-12-23 04:10,71a0340,atc_slice,synthesis,MT_ENTRIES 20,-18.0,not recorded,not recorded,n/a,n/a,not run,n/a,not recorded,n/a,runs/mt_entries.rst,runs/mt_entries.rst
2026-12-23 04:10,71a0340,atc_slice,synthesis,MT_ENTRIES 22,6.0,not recorded,not recorded,n/a,n/a,not run,n/a,not recorded,n/a,runs/mt_entries.rst,runs/mt_entries.rst
2026-12-23 04:10,71a0340,atc_slice,synthesis,MT_ENTRIES 23,1.0,not recorded,not recorded,n/a,n/a,not run,n/a,not recorded,n/a,runs/mt_entries.rst,runs/mt_entries.rst
2026-12-23 04:28,3da7b50,atc_slice,placement,utilization FAIL (own check),112.5,0.0,not recorded,n/a,n/a,not run,not recorded,4567.6,57.51,runs/atc_slice_place_paths.txt at 3da7b50; runs/atc_slice_outline.rst,runs/atc_slice_outline.rst
2026-12-23 04:51,f5e9a79,atc_top,placement,not run,-122.5,-616.3,5.2,n/a,n/a,not run,201720.8,not recorded,not recorded,runs/atc_top_place_paths.txt at f5e9a79,runs/records/walker_pipeline.rst
2026-12-23 05:05,cde16d2,atc_slice,placement,utilization PASS (own check),107.1,0.0,not recorded,n/a,n/a,not run,20323.4,not recorded,51.69,runs/atc_slice_place_paths.txt at cde16d2; runs/atc_slice_outline.rst,runs/atc_slice_outline.rst
2026-12-23 05:46,ed84706,atc_top,placement,not run,56.0,0.0,5.2,n/a,n/a,not run,201720.8,not recorded,not recorded,runs/atc_top_place_paths.txt at ed84706,runs/records/walker_pipeline.rst
2026-12-23 06:09,953f79b,atc_top,RTL bench,bench 11 of 12 (pool FAIL),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,message of 953f79b,runs/records/pool_credit.rst
2026-12-23 06:54,124d04b,atc_top,sign-off of the routed top (electrical slack clocks),PARTIAL,25.0,0.0,9.5,not recorded,not recorded,not run,not recorded,not recorded,not recorded,so_timing.log,runs/records/dma_pins.rst
2026-12-23 06:56,574f60c,atc_top,RTL bench,bench 12 of 12,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,message of 574f60c,runs/records/pool_credit.rst
2026-12-23 07:18,not recorded,atc_top,sign-off of the routed top (electrical slack ir clocks),FAIL (clocks electrical),27.8,0.0,5.8,not recorded,not recorded,not run,not recorded,not recorded,not recorded,so_t4.log,runs/records/dma_pins.rst
2026-12-23 07:23,not recorded,atc_top,sign-off of the routed top (power electrical ir),FAIL (electrical),not run,not run,not run,not recorded,not recorded,not run,not recorded,not recorded,not recorded,so_t6.log,runs/records/dma_pins.rst
2026-12-23 07:27,not recorded,atc_top,sign-off,FAIL (coverage mutants gatesim structure ir drc slack clocks electrical levels record),not recorded,not recorded,-3.4,not recorded,not recorded,1843,201720.8,5260.2,not recorded,signoff_top_1.log,runs/records/m6_via_stacks.rst runs/records/top_grid_ir.rst runs/records/dma_pins.rst
2026-12-23 07:35,not recorded,atc_top,sign-off of the routed top (bench power electrical slack ir),FAIL (bench),12.1,0.0,7.9,not recorded,not recorded,not run,not recorded,not recorded,not recorded,so_t7.log,runs/records/dma_pins.rst runs/records/pool_credit.rst
2026-12-23 07:45,1bbe5ff,atc_top,sign-off of the routed top (electrical slack power ir),FAIL (ir),55.9,0.0,11.1,not recorded,not recorded,not run,not recorded,not recorded,not recorded,so_t8.log; message of 1bbe5ff,runs/records/m6_via_stacks.rst runs/records/top_grid_ir.rst
2026-12-23 07:58,not recorded,atc_slice,"sign-off, stopped after equiv",FAIL (electrical),not recorded,0.0,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,release_1.log,runs/records/port_buffer.rst
2026-12-23 08:09,08716b5,atc_top,sign-off of the routed top (power ir),FAIL (ir),not run,not run,not run,not recorded,not recorded,not run,not recorded,not recorded,not recorded,so_t9.log; message of 08716b5,runs/records/top_grid_ir.rst
2026-12-23 08:43,9d1e829,atc_slice,sign-off,PASS,64.2,0.0,11.6,30,0,0,20323.4,4784.5,53.38,flow 6_report; sign-off report.json,runs/signoff_atc_slice.txt
2026-12-23 09:46,9d1e829,atc_top,sign-off,FAIL (ir),90.0,0.0,11.1,3058,0,0,201720.8,5361.5,83.46,release_2.log; flow 6_report,runs/signoff_atc_top.txt
2026-12-23 10:30,914394a,atc_top,sign-off,OPEN (ir),90.0,0.0,11.1,3058,0,0,201720.8,5361.5,83.46,flow 6_report; sign-off report.json,runs/signoff_atc_top.txt
2026-12-23 16:12,776e611,atc_slice,placement,PARTIAL,93.4,0.0,1.9,n/a,n/a,not run,20323.4,4594.5,51.81,flow 3_5_place_dp; sign-off report.json (CI early run),runs/records/ci_scope.rst
2026-12-23 16:18,776e611,atc_top,placement,PARTIAL,-206.2,-11516.3,-4.4,n/a,n/a,not run,201721.0,4561.4,82.86,flow 3_5_place_dp in the SDC's flow mode; sign-off report.json (CI early run),runs/records/ci_scope.rst
2026-12-23 18:55,d0f1c0e,atc_slice,sign-off,PASS,70.8,0.0,14.0,46,0,0,20015.4,4744.0,52.77,flow 6_report; sign-off report.json,runs/records/closure.rst
2026-12-23 19:57,d0f1c0e,atc_top,sign-off,FAIL (ir drc),62.5,0.0,10.4,836,0,48,199004.1,5089.8,83.22,flow 6_report; sign-off report.json,runs/records/closure.rst
2026-12-24 01:03,68a3c73,atc_slice,sign-off,PASS,79.4,0.0,12.0,not recorded,0,0,20015.4,4727.0,52.68,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-24 01:03,68a3c73,atc_top,sign-off,FAIL (drc M6.W.2; ir open),83.3,0.0,10.5,not recorded,0,1503,199004.1,5003.3,83.18,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-24 01:20,57ffe86,atc_top,sign-off (stopped),stopped: slice rebuilt under the run,not recorded,not recorded,not recorded,not recorded,not recorded,not run,199004.1,not recorded,not recorded,none,runs/records/release.rst
2026-12-24 02:41,57ffe86,atc_slice,sign-off,PASS,79.4,0.0,12.0,not recorded,0,0,20015.4,4727.0,52.68,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-24 02:41,57ffe86,atc_top,sign-off,OPEN (ir),60.1,0.0,10.6,not recorded,0,0,199004.1,4955.7,83.16,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-24 03:14,2f25d88,atc_top,post-route ECO on the release layouts of 57ffe86,setup kept: ECO +88.5 ps (was +6.0),88.5,0.0,10.6,not recorded,not recorded,not run,199004.1,not recorded,not recorded,eco_report.txt; make flat-timing,runs/records/eco_setup_keep.rst
2026-12-24 03:36,d2bddfe,atc_top,sign-off ir (--only) with M8 at a 3 um pitch,PASS (ir 1.439% VDD),not recorded,not recorded,not recorded,1350,0,not run,199004.1,not recorded,not recorded,sign-off report.json; grt.log,runs/records/top_grid_m8_pitch.rst
2026-12-24 03:54,d2bddfe (offset 2.0),atc_top,sign-off ir (--only) with M8 at a 3 um pitch,OPEN (ir 1.621% VDD),not recorded,not recorded,not recorded,not recorded,not recorded,not run,199004.1,not recorded,not recorded,sign-off report.json,runs/records/top_grid_m8_pitch.rst
2026-12-24 03:58,d2bddfe,atc_top,sign-off drc (--only) with M8 at a 3 um pitch,stopped: 891 M8.S.8 markers in 126 of 404 windows,127.9,0.0,4.9,1350,0,891,199004.1,not recorded,not recorded,sign-off drc reports; slack and electrical (--only),runs/records/top_grid_m8_pitch.rst
2026-12-24 05:05,1026b47,atc_slice,sign-off,PASS,79.4,0.0,12.0,not recorded,0,0,20015.4,4727.0,52.68,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-24 05:56,1026b47,atc_top,sign-off,OPEN (ir),110.8,0.0,10.6,346,0,0,199004.1,4955.7,83.16,flow 6_report; grt.log; sign-off report.json,runs/records/release.rst
2026-12-24 09:20,5f87dba,atc_top,post-route ECO with a second repair after global route,withdrawn: setup +22.5 ps (run 4 +88.5),22.5,0.0,12.2,not recorded,not recorded,not run,199004.1,not recorded,not recorded,eco_report.txt; make top-correlation,runs/records/top_post_grt_repair.rst
2026-12-24 10:48,0ed90dd,atc_slice,sign-off,PASS,79.4,0.0,12.0,not recorded,not recorded,0,20015.4,4727.0,52.68,release_9.log and the sign-off excerpts read on 2026-12-24 before the machine was replaced (both lost since),runs/records/release.rst
2026-12-24 10:48,0ed90dd,atc_top,sign-off,OPEN (ir),110.8,0.0,10.6,not recorded,not recorded,0,199004.1,4955.7,83.16,release_9.log and the sign-off excerpts read on 2026-12-24 before the machine was replaced (both lost since),runs/records/release.rst
2026-12-24 16:22,efc7413,atc_slice,sign-off (run cut off by a machine shut-down after sign-off),PASS,79.4,0.0,12.0,not recorded,not recorded,0,20015.4,4727.0,52.68,sign-off excerpt kept in the clone,runs/records/release.rst
2026-12-24 16:22,efc7413,atc_top,sign-off (run cut off by a machine shut-down after sign-off),OPEN (ir),110.8,0.0,10.6,not recorded,not recorded,0,199004.1,4955.7,83.16,sign-off excerpt kept in the clone,runs/records/release.rst
2026-12-24 14:59,3672c2c,atc_slice,sign-off,PASS,79.4,0.0,12.0,36,0,0,20015.4,4727.0,52.68,grt.log; sign-off report.json,runs/records/release.rst
2026-12-24 16:01,3672c2c,atc_top,sign-off,OPEN (ir),110.8,0.0,10.6,339,0,0,199004.1,4955.7,83.16,grt.log; sign-off report.json,runs/records/release.rst
2026-12-24 18:11,23c60f5,atc_top,post-route ECO with repair_design after the global-route stage's timing repair (slew margin 15%),withdrawn: setup +45.8 ps (run 7 +88.5); correlation 493 of 500,45.8,0.0,13.2,306,0,not run,199004.1,not recorded,not recorded,grt.log; eco_report.txt; make top-correlation,runs/records/top_grt_design_repair.rst
2026-12-24 18:16,23c60f5,atc_top,post-route ECO with repair_design after the global-route stage's timing repair (slew margin 25%),withdrawn: setup +21.8 ps (run 7 +88.5); correlation 494 of 500,21.8,0.0,10.6,490,0,not run,199004.1,not recorded,not recorded,grt.log; eco_report.txt; make top-correlation,runs/records/top_grt_design_repair.rst
2026-12-24 19:38,1d067ec,atc_top,to post-route ECO with the north row one placement row lower (die 628.884 x 316.170 um),not adopted: setup +96.4 ps (run 7 +88.5); correlation 492 of 500,96.4,0.0,13.3,554,0,not run,198834.3,not recorded,not recorded,grt.log; eco_report.txt; make top-correlation; make top-estimate-wires,runs/records/top_grt_design_repair.rst
2026-12-24 19:46,1d067ec,atc_top,post-route ECO of run 7 without noise cures (probe),not kept: setup +90.3 ps; correlation 500 of 500,90.3,0.0,10.6,339,0,not run,199004.1,not recorded,not recorded,eco_report.txt; make top-correlation,runs/records/top_grt_design_repair.rst
2026-12-24 20:26,e1c4997,atc_slice,sign-off,PASS,79.4,0.0,12.0,36,0,0,20015.4,4727.0,52.68,grt.log; sign-off report.json,runs/records/release.rst
2026-12-24 21:34,e1c4997,atc_top,sign-off,OPEN (ir),110.8,0.0,10.6,339,0,0,199004.1,4955.7,83.16,grt.log; sign-off report.json,runs/records/release.rst
2026-12-25 01:31,e1c4997 (run 8 layouts),atc_top,"IR prediction, grid rebuilt on run 8's routed top (ir_variant.tcl), slice straps 0.12 um at 2.7 um","predicted 8.83 mV VDD, 6.09 mV VSS",n/a,n/a,n/a,n/a,n/a,n/a,199004.1,n/a,n/a,scratch analysis on two threads,runs/ir.rst
2026-12-25 01:26,68f2632 + slice strap pitch 2.7 um (uncommitted; 3c70b39 differs in comments),atc_slice,to post-route ECO (build-x1),ECO setup +66.3 ps,66.3,0.0,13.2,224,0,not run,20015.4,not recorded,not recorded,eco_report.txt; 5_1_grt.log,runs/ir.rst
2026-12-25 01:37,68f2632 + slice strap pitch 2.7 um (uncommitted; 3c70b39 differs in comments),atc_top,to post-route ECO (build-x1),ECO setup +73.6 ps,73.6,0.0,13.8,631,0,not run,199004.1,not recorded,not recorded,eco_report.txt; 5_1_grt.log,runs/ir.rst
2026-12-25 01:50,68f2632 + slice strap pitch 2.7 um (uncommitted; 3c70b39 differs in comments),atc_slice,sign-off (not recorded),PASS,82.9,0.0,5.5,224,0,0,20015.4,4757.9,not recorded,sign-off report.json (build-x1),runs/ir.rst
2026-12-25 02:03,68f2632 + slice strap pitch 2.7 um (uncommitted; 3c70b39 differs in comments),atc_top,sign-off (ir),"PASS (8.87 mV VDD, 6.13 mV VSS)",not run,not run,not run,631,not run,not run,199004.1,not recorded,not recorded,sign-off report.json (build-x1),runs/ir.rst
2026-12-25 02:53,68f2632 + slice strap pitch 2.7 um (uncommitted; 3c70b39 differs in comments),atc_top,sign-off (drc),PASS,not run,not run,not run,631,0,0,199004.1,not recorded,not recorded,sign-off report.json (build-x1),runs/ir.rst
2026-12-25 02:36,3c70b39,atc_slice,sign-off,PASS,82.9,0.0,5.5,224,0,0,20015.4,4757.9,52.84,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-25 03:42,3c70b39,atc_top,sign-off,PASS,93.0,0.0,13.0,631,0,0,199004.1,4882.8,83.12,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-25 04:04,3c70b39,atc_slice,sign-off --release on run 9's layouts,PASS (29 checks; record 20 of 20),82.9,0.0,5.5,224,0,0,20015.4,4757.9,52.84,release_slice_13.log,runs/records/release.rst
2026-12-25 05:04,3c70b39,atc_top,sign-off --release on run 9's layouts,PASS (30 checks; record 21 of 21),93.0,0.0,13.0,631,0,0,199004.1,4882.8,83.12,release_top_13.log,runs/records/release.rst
2026-12-25 07:40,15ead0d (layout stage as in 4f06967),atc_top_wc_off,sign-off of the ECO's trial layout (placement macros grid routing slack clocks electrical sdc constrained exceptions),PASS (12 checks; antenna N/A),92.7,0.0,13.0,n/a,0,not run,199004.1,4885.3,not recorded,sign-off report.json (build-release10/eco_wc_off/so_layout),runs/records/eco_wc_off.rst
2026-12-25 08:27,15ead0d (layout stage as in 4f06967),atc_top_wc_off,sign-off of the ECO's trial layout (drc lvs),PASS (drc 3 of 3 in 404 of 2016 windows; lvs 7 of 7),not run,not run,not run,n/a,0,0,199004.1,4885.3,not recorded,sign-off report.json (build-release10/eco_wc_off/so_decks),runs/records/eco_wc_off.rst
2026-12-25 09:15,f41a4f8,atc_slice,sign-off,PASS,82.9,0.0,5.5,224,0,0,20015.4,4757.9,52.84,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-25 10:04,f41a4f8,atc_top,sign-off,PASS,93.0,0.0,13.0,631,0,0,199004.1,4882.8,83.12,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-25 10:54,f41a4f8,atc_top_wc_off,sign-off,PASS (30 checks; frozen 7 of 7; goals 9 of 9),92.7,0.0,13.0,n/a (no global-route stage),0,0,199004.1,4885.3,83.12,eco_report.txt; sign-off report.json,runs/records/eco_wc_off.rst
2026-12-25 11:56,f41a4f8,atc_top_wc_off,sign-off --release on run 10's layouts,PASS (31 checks; record 21 of 21),92.7,0.0,13.0,n/a (no global-route stage),0,0,199004.1,4885.3,83.12,release_eco_14.log,runs/records/release.rst
2026-12-25 22:46,"b4333be (layouts of run 11, 155bd99)",atc_slice,sign-off,PASS,55.3,0.0,13.5,959,0,0,20015.4,4943.5,53.77,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-25 23:31,"b4333be (layouts of run 11, 155bd99)",atc_top,sign-off,PASS,75.9,0.0,13.4,981,0,0,199004.1,4977.1,83.17,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-26 00:40,"b4333be (layouts of run 11, 155bd99)",atc_slice,sign-off --release,PASS,55.3,0.0,13.5,n/a,n/a,0,20015.4,4943.5,53.77,sign-off report.json,runs/records/release.rst
2026-12-26 00:24,"b4333be (layouts of run 11, 155bd99)",atc_top,sign-off --release,PASS,75.9,0.0,13.4,n/a,n/a,0,199004.1,4977.1,83.17,sign-off report.json,runs/records/release.rst
2026-12-26 01:57,d6bfd06,atc_slice,sign-off,PASS,138.0,0.0,13.0,1339,0,0,20015.4,4924.9,53.68,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-26 02:50,d6bfd06,atc_top,sign-off,PASS,106.8,0.0,12.8,859,0,0,199004.1,4980.3,83.17,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-26 03:08,"732c4d0 (layouts of run 13, d6bfd06)",atc_slice,sign-off,PASS,138.0,0.0,13.0,1339,0,0,20015.4,4924.9,53.68,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-26 03:58,"732c4d0 (layouts of run 13, d6bfd06)",atc_top,sign-off,PASS,106.8,0.0,12.8,859,0,0,199004.1,4980.3,83.17,flow 6_report; sign-off report.json,runs/records/release.rst
2026-12-26 04:57,"732c4d0 (layouts of run 13, d6bfd06)",atc_top,sign-off --release,PASS,106.8,0.0,12.8,n/a,n/a,0,199004.1,4980.3,83.17,sign-off report.json,runs/records/release.rst
2026-12-26 05:12,"732c4d0 (layouts of run 13, d6bfd06)",atc_slice,sign-off --release,PASS,138.0,0.0,13.0,n/a,n/a,0,20015.4,4924.9,53.68,sign-off report.json,runs/records/release.rst
