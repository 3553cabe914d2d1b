Outline of both levels for the die-area goals
==============================================

The slice die is 142.56 x 140.40 um (20,015 um2) with a 142.02 x 139.86 um core.
The top die follows from it: 628.884 x 316.44 um (199,004 um2).
The locked goals are a slice die of 19,650 to 20,100 um2 with the core at 53% within about half a point, and a top die of at most 200,500 um2.
The old outlines, a 142.56 um square slice (20,323 um2) and a 628.884 x 320.760 um top (201,720 um2), both failed them.

Derivation
----------

The routed slice on RTL 574f60c held 10,521.4 um2 of cells, taps and SRAMs (sign-off's ``utilisation_pct`` 53.38% on the old 140.40 um core).
The 51.81% that the README gave is the placed figure, before the clock tree and repair.
At 53.0% the core needs 10,521.4 / 0.530 = 19,852 um2.
With the old 1.08 um margin the die would be about 20,460 um2, over the 20,100 um2 bound, so the margin is now 0.27 um (one row, five sites).
Die sides stay multiples of 2.16 um (site 0.054, row 0.27, M2 to M5 tracks 0.036 and 0.048), so the copies at the top, placed on that grid and mirrored about X, keep every track.
The die height goes from 142.56 to 140.40 um, and the width stays 142.56 um.
The core is then 142.02 x 139.86 um = 19,863 um2, which gives 52.97% on the old area.
The north-edge pins are 0.084 um deep, inside the 0.27 um margin.

The first run on this outline put the SRAM row on the core's bottom edge, 0.31 um above the die edge.
That closed the strip under the SRAMs through which M2 and M4 wires run from one pin channel to the next.
The chip enable of way 3 then ran round the SRAMs, and its last gate (``g_way[3].u_sram._043_``, OR2x2) read 286 ps; global route ended at -28.5 ps.
``flow/atc_slice/macro_place.tcl`` now places the SRAM row 1.08 um above the core's bottom edge, which restores the strip.

The top's geometry (``flow/atc_top/geometry.tcl``) is unchanged and measures the slice master.
Column pitch is 154.224 um (channels 11.664 um), row pitch 152.28 um (central channel 11.88 um), margins 11.664 um west, 11.88 um south and north, 11.988 um east.
The die is 628.884 x 316.44 um, 1.99:1.
The bump grid keeps 25 columns and 7 rows (91 VDD and 84 VSS bumps); ``flow/atc_top/power_sources.toml`` is regenerated for the lower die.
The west edge keeps its ATS group in 56 um beside the central channel, with room for one more pin (``msg_rst_n``).

Results
-------

Slice: ``make -f tools/slice.mk slice-final slice-views THREADS=4``, then ``signoff run signoff/atc_slice.toml --only goals,placement,routing,slack,power,ir --out build/so-slice -j 4`` (SIGNOFF PARTIAL, every check run passed).
Top: ``make -f tools/top.mk top-final top-power-sources TOP_THREADS=4``, then ``signoff run signoff/atc_top.toml --only goals,placement,routing,slack,power,ir --out build/so-ir -j 4``: placement, slack, routing pass, die 199,004 um2; goals stops on the bench figures, which that run does not make.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Die area
     - 20,323 um2
     - 20,015 um2
     - 201,721 um2
     - 199,004 um2
   * - Utilization, placed (flow)
     - 51.81%
     - 51.39%
     - n/a
     - n/a
   * - Utilization, final (sign-off for the slice)
     - 53.38%
     - 52.82%
     - n/a
     - n/a
   * - Setup slack, detailed placement (flow)
     - +93.4 ps
     - +106.7 ps
     - -206.2 ps
     - -239.8 ps
   * - Setup slack, global route (flow)
     - +32.1 ps
     - +47.0 ps
     - -1.1 ps
     - -49.6 ps
   * - Setup slack, final (flow)
     - +35.5 ps
     - +48.2 ps
     - +59.5 ps
     - +13.9 ps
   * - Setup and hold slack, sign-off
     - +64.2 ps, +11.6 ps
     - +72.2 ps, +10.2 ps
     - +90.0 ps, +11.1 ps
     - +25.1 ps, +9.7 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Placement slack at the top is taken with the port budgets before the clock tree, and was negative before too.
At the slice's global route 27 gcell edges exceed the adjusted capacity by 28 tracks, all with free tracks; the old run's report lists a similar count (30 edges).
The slice's placement picture (``build/flow_slice/atc_slice_3_place.png``) shows the SRAM row along the south edge, the two pin channels filled and the logic above.

The top's global-route slack fell from -1.1 ps to -49.6 ps.
The worst path runs from ``u_core_reset_sync.rst_n_sync`` to the reset pin of ``u_slice6``, the reset path of the flat-timing item in the README; repair leaves +13.9 ps at the final stage.
The top's die lost 4.32 um of height, and its reset tree (``flow/atc_top/slice_reset.tcl``) was not adjusted.
The top's placement picture and congestion map were not inspected.
