Static IR drop of the top: grid, bumps and sign-off's slice load
================================================================

The top's share of the static drop is 1.5% of 0.7 V, 10.50 mV on each rail.

State of the committed grid
---------------------------

* The whole sign-off of the release run of commit 57ffe86 (via stacks of 6 cut rows, the 12-row stacks below withdrawn for rule M6.W.2) reads 14.3 mV VDD (2.04%) at ``u_slice3`` and 10.9 mV VSS (1.55%) at ``u_slice0``, both at the slices' centre nodes (``runs/records/release.rst``).
* ``signoff run signoff/atc_top.toml --only ir`` on the same layouts, run again with signoff 1.6d (421 s), reads the same figures.
* The same check on the layouts of run 4 (commit 1026b47), run again on 2026-12-24 with signoff 1.6d (``--only ir --out build/so_top_ir_retry6 -j 4``, 386 s), reads the same figures.
* The whole sign-off of run 7 (commit 3672c2c, ``runs/records/release.rst``) reads the same figures.
* The same check on the layouts of run 7, run again on 2026-12-24 at 17:56 UTC with signoff 1.6d (``--only ir --out build/so_top_ir_retry8 -j 4``, 448 s), reads the same figures: 2.0367% VDD at ``u_slice3`` (236.85, 82.08) um and 1.5517% VSS at ``u_slice0`` (82.434, 234.355) um.
* M8 straps at a 3 um pitch passed sign-off's ``ir`` and broke the deck's rule M8.S.8; they were withdrawn (``runs/records/top_grid_m8_pitch.rst``).
* The 'tool:' row ``atc_top:ir`` stays open; the stand-in, ``make check-ir``, passes.

The sections below record the grid study that led to the committed grid.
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
