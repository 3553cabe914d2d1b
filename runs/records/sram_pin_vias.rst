M4 spacing at the SRAMs' pin edges
==================================

The whole sign-off of commit d0f1c0e failed ``atc_top`` drc on 48 M4.S.2 markers (M4 end-to-end spacing, 40 nm).
They lay at x 125.55, 279.78, 434.01 and 588.24 um, the same place in every slice copy, 113.9 um from the slice's west edge.
The slice's own drc had drawn 45 of its 225 windows, none of them there, and passed.

Cause
-----

Read from the slice's GDS of commit 2f0c353 (the kit's M4.S.2 rule alone, run by KLayout over the whole slice; 60 markers, all at x 113.881 to 113.918 um).

* Way 3's SRAM (``g_way[3].u_sram.u_ram``, MX) has its signal pins on its west edge at x 113.857 um. Its signal pins end 0.024 um inside that edge, and so do the router's M4 wires to them.
* A VSS strap on M5 (centre x 113.970 um) crossed the SRAM 0.053 um inside the edge. pdngen put an M4-to-M5 via on each of the SRAM's M4 supply pins under it, whose M4 (0.104 um wide) began at x 113.918 um.
* Each such via stood 0.037 um from the end of a signal wire beside it: 110 vias in all, found by the new ``sram_pin_vias`` item of the slice floorplan check on the old placed DEF.
* The outline of the closure runs moved the SRAM row and way 3's edge onto the strap; the post-route ECO was not the cause.

Fix (commit cf33e94)
--------------------

* ``flow/atc_slice/grid.tcl`` holds the M5 strap geometry for both ``pdn.tcl`` and ``macro_place.tcl``, and a band at each pin edge, from 0.06 um outside to 0.17 um inside, where no strap centre may lie.
* ``macro_place.tcl`` moves an SRAM by whole sites (0.054 um) to the nearest place clear of the band. Way 3 moved by -0.108 um, to x 113.749 um; its channel is 19.892 um.
* The slice floorplan check ``sram_pin_vias`` finds 0 of 20,634 M4 supply vias within 0.1 um of an SRAM's signal pins on the new layout, and fails on the bad case ``sram_pin_via`` (``make check-cases-slice``).
* The kit's M4.S.2 rule over the whole new slice GDS finds no marker.

Not run: the kit's whole deck over every window of the slice. It ran single-threaded for 25 minutes at one step and was stopped; sign-off's drc draws its windows.

Top drc on the fixed layout
---------------------------

``signoff run signoff/atc_top.toml --only drc -j 4 --out build/so_top_drc`` on the layouts of commit cf33e94 (ended 23:04 UTC, 72 minutes): the deck ran on 404 of the die's 2,016 windows and found no marker outside the rules that stock blocks break.
The only failing item was the stale pending row ``atc_top:drc:rule/M4.S.2`` ("nothing fails under the pending row"), which is removed.
