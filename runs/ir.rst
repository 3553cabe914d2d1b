Static IR drop of the top: grid, bumps and sign-off's slice load
================================================================

The top's share of the static drop is 1.5% of 0.7 V, 10.50 mV on each rail.

State of the committed grid
---------------------------

* The slice's M5 supply straps stand at a 2.7 um pitch, 0.12 um wide, 53 of each rail (commit 3c70b39; section Slice straps at a 2.7 um pitch). Before, 27 of each rail stood at a 5.4 um pitch.
* ``signoff run signoff/atc_top.toml --only ir --out build/so_top_ir_x1 -j 4`` (signoff 1.6d, 492 s) on the layouts of that change reads 8.87 mV VDD (1.2673%) at ``u_slice3`` (236.85, 82.08) um and 6.13 mV VSS (0.87571%) at ``u_slice0`` (82.434, 234.356) um, against 10.50 mV: PASS.
* The whole sign-off of run 9 (``make signoff`` on commit 3c70b39 in a fresh clone with an empty build folder, ``runs/records/release.rst``) reads the same figures, and ``atc_top`` is SIGNOFF PASS. Its final top DEF is byte-identical to that of the build above.
* The stand-in of run 9 reads 3.144 mV VDD (0.449%) and 4.454 mV VSS (0.636%) at the top, 0.751 mV and 0.781 mV at the slice, and passes (``runs/ir_drop.txt``).
* The row ``atc_top:ir`` is removed from ``signoff/pending``. The stand-in, ``make check-ir``, stays as an own check.

Until commit 3c70b39 the whole sign-off read 14.3 mV VDD (2.04%) at ``u_slice3`` and 10.9 mV VSS (1.55%) at ``u_slice0``, in runs 3, 4, 7 and 8, and again with signoff 1.6d on the layouts of runs 4 and 7 (``--only ir``, 386 s and 448 s).
M8 straps at a 3 um pitch passed sign-off's ``ir`` and broke the deck's rule M8.S.8; they were withdrawn (``runs/records/top_grid_m8_pitch.rst``).

Slice straps at a 2.7 um pitch
------------------------------

Sign-off loads each slice copy with its run's power, and that current enters each of the slice's M5 straps at the slice's centre height (section How sign-off loads a slice).
The attempt worked on the three largest terms of the path together: the slice's M5 strap, the M5-to-M8 via stacks, and the place of the stacks against the centre height.

Prediction
~~~~~~~~~~

Each variant was built and analysed before any layout run, on run 8's routed top (build folder ``build-release9``, commit e1c4997):

#. ``flow/atc_top/ir_variant_lef.py`` writes the slice abstract with the variant's straps (width and pitch; first strap, VSS-to-VDD step and height as built).
#. ``flow/atc_top/ir_variant.tcl`` reads the top's final DEF with that abstract, removes the signal wires and ports, removes the grid (``pdngen -ripup``) and builds it anew from a grid script.
   On the routed database the grid generator drops the bottom rail's VSS vias, which the flow's grid step keeps; the script leaves that rail and the cells of the bottom row out (600 cells: 566 fillers, 27 taps, 7 logic cells).
#. OpenROAD's drop analysis runs on the written database with the inputs that sign-off's ir step wrote for run 8 (``build/signoff/atc_top/ir/NET.tcl``: the kit's sheet and cut resistances, each instance's power, each slice at 26.56 mW, the 1,092 VDD and 864 VSS bump points).

On the committed grid this reads 14.3 mV VDD and 10.9 mV VSS, the whole sign-off's figures.
Each variant took about 4 minutes on two threads.

.. list-table:: Predicted worst drop at the top, mV
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - Committed grid (straps 0.12 um at 5.4 um)
     - 14.3
     - 10.9
   * - M8 at a 6.091 um pitch, offset 1.397 um: both rows' centre heights midway between a VDD and a VSS strap
     - 13.6
     - 11.2
   * - Straps 0.12 um at 2.7 um
     - 8.83
     - 6.09
   * - Straps 0.12 um at 2.7 um, M8 at 6.091 um as above
     - 8.57
     - 6.29
   * - Straps 0.12 um at 1.8 um
     - 6.84
     - not analysed
   * - Straps 0.24 um at 2.7 um
     - 6.10
     - 4.12
   * - Straps 0.48 um at 5.4 um
     - 7.80
     - not analysed

"Not analysed": the first version of the script left the bottom rail unconnected, and the analysis stopped on VSS (PSM-0069); those two variants were not run again.

The three items of the attempt:

#. A stack of each rail beside each row's centre height.
   The two rows' centre heights (82.08 and 234.356 um) differ by 152.276 um, 25 times 6.091 um, so an M8 pitch of 6.091 um puts both at the same phase.
   The grid generator centres each stack on its M8 strap, and two 2 um straps with 1 um between them leave each centre height 1.5 um from the nearest stack of each rail at best (now 0.92 to 2.08 um).
   Predicted gain: 0.26 mV VDD, a loss of 0.20 mV VSS with the 2.7 um straps. Not adopted.
   A grid of the slice's own M8 over each copy was not tried.
#. More cuts at each crossing through separate M6 landings.
   The grid generator gives a crossing one stack with one landing; separate landings would need a via generator of the project's own.
   Not tried: the denser straps halve each stack's current instead (V5 to V7 on the VDD path: 1.83 to 0.70 mV, table below).
#. Denser or wider straps.
   Every such variant passes both rails in the prediction.
   0.12 um at 2.7 um takes the least M5 of them and leaves 16% of the VDD share and 42% of the VSS share (prediction), so it was built.

Drop by layer
~~~~~~~~~~~~~

``flow/atc_top/ir_path.py`` on the predictions' branch currents (committed grid against 0.12 um at 2.7 um):

.. list-table:: Drop on the path to the worst slice node, mV
   :header-rows: 1

   * - Rail, pin
     - File
     - Path
     - Slice M5
     - V5 to V7
     - M8
     - V8
     - M9
   * - VDD ``u_slice3``, 5.4 um
     - 14.26
     - 13.07
     - 5.93
     - 1.91
     - 2.64
     - 0.12
     - 2.47
   * - VDD ``u_slice3``, 2.7 um
     - 8.83
     - 8.05
     - 2.70
     - 0.73
     - 2.25
     - 0.10
     - 2.27
   * - VSS ``u_slice0``, 5.4 um
     - 10.88
     - 9.76
     - 5.71
     - 3.31
     - 0.67
     - 0.04
     - 0.04
   * - VSS ``u_slice0``, 2.7 um
     - 6.09
     - 5.50
     - 3.08
     - 1.77
     - 0.55
     - 0.08
     - 0.02

The strap term falls to 45% and 54%, and the stacks to 38% and 53%.
M8 and M9 keep 4.5 mV of the VDD path; the bump pattern and the M8 straps are unchanged.

Cost
~~~~

Build folder ``build-x1``: a copy of run 8's build folder, in which the stamps ran again every stage whose inputs changed (the slice from its floorplan, the top from synthesis, since the slice's views changed), at the default thread counts (``make slice-place slice-final slice-eco slice-views``, ``make top-final top-eco``).

.. list-table:: Global route (``5_1_grt.log``), resources and the router's congestion total
   :header-rows: 1

   * - Layer
     - Run 8
     - Straps at 2.7 um
   * - Slice M3
     - 497,981; 24
     - 477,932; 121
   * - Slice M4
     - 376,642; 8
     - 359,738; 10
   * - Slice M5 (usage)
     - 490,000; 8 (16.90%)
     - 438,550; 90 (17.60%)
   * - Slice, tightest area
     - 111%, 1.1% of the die over 100%
     - 111%, 1.8% of the die over 100%
   * - Top M6
     - 3,551,500; 166
     - 3,476,508; 199
   * - Top M7
     - 3,645,485; 29
     - 3,627,283; 54
   * - Top, tightest area
     - 112%
     - 111%
   * - Slice, tracks over the adjusted capacity at the end (last GRT-9010)
     - 36 on 34 edges
     - 224 on 218 edges
   * - Top, the same
     - 339 on 329 edges
     - 631 on 601 edges

The slice's M5 loses 10.5% of its resources to the straps, and M3 and M4 4% and 4.5% to the M2-to-M5 via stacks.
The top's M6 loses 2.1% and M7 0.5% to the doubled stacks over the slices.
Every such edge still has free tracks (GRT-9010). Both levels route with no router violation.
The slice's ECO reads slow setup +66.3 ps and fast hold +13.2 ps (run 8: +77.4 and +12.2 ps); the top's ECO +73.6 ps and +13.8 ps (run 8: +88.5 and +10.6 ps).

Checks of build-x1
~~~~~~~~~~~~~~~~~~

* ``signoff run signoff/atc_slice.toml -j 6 --out build/signoff/atc_slice`` (17 min 47 s, not recorded): SIGNOFF PASS, 29 passed; setup +82.9 ps, hold +5.5 ps (FF, input ``req_va[9]``), power 26.705 mW, the slice's own drop 0.619 mV VSS (0.088%; run 8: 0.289%).
* ``--only ir`` of the top: 8.87 mV VDD, 6.13 mV VSS, PASS (above). The prediction was within 0.5% on both rails.
* ``signoff run signoff/atc_top.toml --only drc --out build/so_top_drc_x1 -j 12`` (48 min 24 s, beside run 9): PASS, 3 of 3 items, in 404 of the die's 2,016 windows; 231,495 markers in 16 rules that stock blocks break too are not judged.

The sections below record the earlier grid study: the M9 straps, the VSS bump offset and the 6-row stacks.
After the changes below, sign-off's ir reads 12.8 mV VDD (1.83%) at the centre node of ``u_slice5`` and 9.15 mV VSS (1.31%) at that of ``u_slice0``.
Every top cell is within the share in the same analysis: 3.83 mV VDD (0.55%) and 5.65 mV VSS (0.81%).
The stand-in, which loads each slice where its cells draw, passes at 2.885 mV VDD (0.412%) and 3.882 mV VSS (0.555%).
VDD stays over the share only at the slices' centre nodes, where sign-off injects each slice's current, so the ``tool:`` row in ``signoff/pending`` stays open on ``drop/VDD``.

Runs
----

* Layouts: ``make slice-eco slice-views top-eco top-power-sources top-congestion THREADS=4 TOP_THREADS=4``, build folder ``build-ir``.
* Sign-off: ``signoff run CONFIG --only ir --out build/so_top_ir_NAME -j 2`` (signoff 1.6d), one layout each.
* Slice power: sign-off takes a hardened slice's power from a slice report whose inputs hold the slice GDS's digest.
  The slice's whole sign-off of the same sources (SIGNOFF PASS, ``power_mw`` 26.593 mW) names GDS ``66e42866...``.
  This build's slice DEF is byte-identical to that run's (``f2e1f93c...``), but its GDS is not.
  The top run against ``signoff/atc_top.toml`` then loads the slices with nothing: 4.09 mV VDD, 3.61 mV VSS, PASS (``build/so_top_ir``).
  So every figure below comes from an uncommitted configuration that includes ``signoff/atc_top.toml`` and adds ``power.macro_mw.atc_slice = 26.593``, the slice run's own figure.
  With it the unchanged layout reads exactly the whole sign-off's figures (15.9 mV VDD, 17.8 mV VSS).
* Committed grid: a clean rebuild of commit 0c08795 gave the same top DEF as the run before it, and ``build/so_top_ir_final`` reads the same figures.
* Congestion: ``make top-congestion`` (``flow/atc_top/congestion.tcl``, global route of the placed top, now with ``-verbose`` for the table of each layer).
* Drop by layer: ``flow/atc_top/ir_path.py NET ir/NET.current.csv ir/NET.voltage.csv flow/atc_top/power_sources.toml TOP_DEF``.

How sign-off loads a slice
--------------------------

Sign-off 1.6d sets each slice instance's power to its run's 26.593 mW, 38.0 mA a rail.
In the run's branch currents, that current enters each of the slice's 27 M5 supply straps at the slice's centre height: y 82.08 um in the south row, 234.36 um in the north row.
The voltage file reports the slice at a node on one strap at that height, for example ``u_slice3`` at (236.85, 82.08) um.
In the VDD branch currents, each strap of ``u_slice3`` passes 1.2 to 1.7 mA into the M5-to-M6 vias.
Of its 38.0 mA, 72% enters through the two via rows beside the centre height (16.6 mA at y 80 um, 10.8 mA at y 86 um), against 8.7% if spread over its 23 rows.
In the slice the cells draw over the whole core.

Where the drop accrues
----------------------

``ir_path.py`` takes each branch's current times its resistance (the kit's sheet and cut resistances that sign-off sets, the grid's widths and cut counts), and sums it by layer on the least-drop path from a bump point to the pin.
Its totals are 84 to 94% of the VDD figures and 65 to 84% of the VSS figures.
The shares are approximate.

.. list-table:: Drop on the path to the worst slice node, mV
   :header-rows: 1

   * - Run
     - Pin, file's drop
     - Path total
     - Slice's M5 strap
     - V5 to V7 stack
     - M8
     - V8
     - M9
   * - Before, VDD
     - ``u_slice3``, 15.88
     - 14.86
     - 6.01
     - 1.83
     - 3.39
     - 0.11
     - 3.52
   * - After, VDD
     - ``u_slice5``, 12.81
     - 10.72
     - 5.12
     - 0.28
     - 2.66
     - 0.10
     - 2.56
   * - Before, VSS
     - ``u_slice7``, 17.84
     - 14.99
     - 4.36
     - 3.42
     - 0.14
     - 0.16
     - 6.92
   * - After, VSS
     - ``u_slice0``, 9.15
     - 6.46
     - 5.18
     - 0.52
     - 0.64
     - 0.09
     - 0.02

The slice's M5 strap term is the current of one strap running from the injection node to the nearest via stack, 1.9 um of 0.12 um M5 at about 0.9 mA.
It exists only under the centre load.
The top's own cells drop mostly in M2 and M5 near the cell.
Before the change the top's VSS drop at the margins came from the slices' current at the centre height: 12.98 mV at the east edge (``clkbuf_leaf_100_clk``, (628.1, 79.9) um) and 12.06 mV at the west edge, both at y 80 um.

Changes
-------

#. M9: five 2 um straps per bump column at a 4.5 um pitch, 10 um of M9 (was four of 1.6 um, 6.4 um).
   M9 is at most 2 um wide (kit rule M9.W.5).
   The grid generator drops every other 2 um strap at a 3 um or 4 um pitch: a first build with eight straps at 3 um kept four, a second with six at 4 um kept three.
   Each bump now feeds the three straps wholly under its pad, 12 points of 2 um.
#. Via stacks from M8 to the slices' M5 straps: 12 cut rows (was 6). The channels keep 6, where the top's signals are densest.
#. Bump rows: the VSS grid is offset by 25 um in x and y from the VDD grid, as the specification places it (Power and IR drop). The layout had the x offset only.
   VDD keeps 91 bumps in 13 columns and 7 rows (y 8.22 to 308.22 um), VSS has 72 in 12 columns and 6 rows (y 33.22 to 283.22 um, was 84 in 7 rows).
   Under sign-off's load the gain comes from the VSS rows at y 83.22 and 233.22 um, next to the slices' centre heights.
   The stand-in's figure is not split by change.

.. list-table:: Cost at global route and gain in sign-off's ir
   :header-rows: 1

   * - Grid
     - M6 resources (derated)
     - M6 / M7 overflow, tracks
     - Tightest area
     - VDD worst, mV
     - VSS worst, mV
     - Top cells VDD / VSS, mV
   * - Before
     - 3,551,500
     - 120 / 20
     - 111%
     - 15.9
     - 17.8
     - 4.84 / 12.98
   * - 12 rows in every stack, M9 four 2 um straps
     - 3,476,330
     - 553 / 88
     - 118%
     - 13.3
     - 12.3
     - 3.92 / 8.18
   * - 12 rows over the slices, M9 five 2 um straps
     - 3,490,116
     - 387 / 39
     - 116%
     - 12.8
     - 11.7
     - 3.83 / 7.57
   * - the same, VSS rows offset by 25 um (committed)
     - 3,490,116
     - 387 / 39
     - 116%
     - 12.8
     - 9.15
     - 3.83 / 5.65

All overflow at global route is against the adjusted capacity, and every such edge still has free tracks (GRT-9010).
M7 resources fall by 0.2%.
The M9 change moves no M6 or M7 resource.
The routed top of the committed grid has no router violation, and the ECO stage's own extraction reads slow setup +39.6 ps and hold +26.1 ps.

Bump rules
----------

A 26th column at 25 um needs a die 641 um wide (26 x 25 - 25 + 16), 202,838 um² against the 200,500 um² goal.
26 columns in 628.884 um need 24.5 um, 49 um per rail, under the required 50 um.
Both rails in every column, alternating by row, need M9 to change rail along a column, which the vertical straps under the columns cannot.
So the VDD columns still span x 14.44 to 614.44 um and the VSS columns 39.44 to 589.44 um.
The top cells at the east edge now read 4.54 mV VSS (was 12.98 mV) and 2.58 mV VDD.

Stand-in
--------

``make check-ir IR_SLICE_POWER=... IR_TOP_POWER=build/so_top_ir_final/power/instances.tsv`` with the slice sign-off's ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - Slice
     - 2.071 mV (0.296%)
     - 1.802 mV (0.257%)
   * - Top, before (runs of d0f1c0e)
     - 3.629 mV (0.518%)
     - 4.434 mV (0.633%)
   * - Top, after
     - 2.885 mV (0.412%)
     - 3.882 mV (0.555%)
   * - Sum, after
     - 4.956 mV (0.708%)
     - 5.684 mV (0.812%)

``make check-cases-ir`` passes: the check fails on both bad inputs.
The stand-in reads the grid from the database and the bumps from ``flow/atc_top/power_sources.toml``, so neither it nor its cases changed.
The same top run with each strap's power at the strap's middle (``tests/cases/ir_centre_loads.py``) reads 24.13 mV VDD and 19.01 mV VSS, so the place of the load alone moves the figure by a factor of about eight.
The stand-in's solver does not reproduce sign-off's figure under either load model.

Slice
-----

The slice's whole sign-off reads 2.23 mV VDD (0.318%) and 1.96 mV VSS (0.280%), within its 0.5%.
The slice's M5 is the largest term at the top only under the centre load, and ``flow/atc_slice`` is unchanged.

Not done
--------

* No whole sign-off, and no sign-off timing, routing or DRC, of the new grid.
* The figures are of a build at four threads. The lead's build at eight places the top differently.
* M6 and M7 straps over the slices were not tried: they take M6 tracks where the pass-through runs, and what is left over the share is the centre load.
* The stand-in's layer resistances are not those of sign-off's analysis, and were not changed.

Stacks of 6 cut rows over the slices (commit 23c94ce)
-----------------------------------------------------

The whole sign-off of commit 68a3c73 failed drc on 1,503 markers of M6.W.2: a stack of 12 cut rows lands on M6 in a shape taller than the deck's largest M6 width, 0.64 um.
The stacks over the slices are back to 6 cut rows, as in the channels; the M9 straps and the VSS bump offset stay.
The whole sign-off of commit 57ffe86 (``runs/records/release.rst``, run 3) reads 14.3 mV VDD (2.04%) at ``u_slice3`` (236.85, 82.08) um and 10.9 mV VSS (1.55%) at ``u_slice0`` (82.434, 234.355) um, both at the centre nodes where sign-off injects a slice's current, against 10.50 mV.
The pending row ``atc_top:ir`` covers both rails from commit 57ffe86.
``ir_path.py`` on that run's files (same command as above, on ``build/signoff/atc_top/ir``) puts 5.93 mV of ``u_slice3``'s 14.26 mV VDD on the slice's own M5 strap between the centre node and the nearest stack, and 5.70 mV of ``u_slice0``'s 10.86 mV VSS.
Without that segment, which exists only under sign-off's centre load, the paths read 8.3 mV VDD (1.19%) and 5.2 mV VSS (0.74%), within the share.
The stacks (V5 to V7) carry 2.1 mV VDD and 3.7 mV VSS, against 0.3 and 0.7 mV with 12 rows.
