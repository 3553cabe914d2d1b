Top grid: M8 at a 3 um pitch (tried and withdrawn)
==================================================

Straps of 0.96 um, one of each rail every 3 um with 0.54 um between, were tried in place of the 2 um straps every 6 um with 1 um between.
On the same sources, sign-off's ``ir`` at the top read 10.07 mV VDD (1.439%) and 8.50 mV VSS (1.21%) and passed, against 14.3 mV (2.04%) and 10.9 mV (1.55%) in the release run of commit 57ffe86.
The pass depended on where the VDD stacks stood against the slices' centre heights, where sign-off feeds each slice's whole current: at another offset the same pitch read 11.3 mV VDD (1.62%).
The grid breaks the deck's rule M8.S.8 (1 um between M8 edges of 1 um or longer): 891 markers in the first 126 of sign-off's 404 windows.
The technology LEF asks only 0.5 um beside wires under 1 um wide, so the flow's router and the grid generator accepted it.
The change was withdrawn; the top keeps the grid of 57ffe86, and ``atc_top:ir`` stays open on its 'tool:' row.

With 1 um between straps, a 3 um pitch leaves 0.5 um straps, half the M8 of each rail.
At a 6 um pitch the two slice rows' centre heights lie 2.28 um apart modulo the pitch, so no offset brings both rails within 1.14 um of both heights; the slice M5 term alone would then read about 3.3 mV VDD and 7.8 mV VSS at the worst copy (scaled from 5.93 mV over 2.08 um and 5.70 mV over 1.36 um in the release run).

Layout
------

The tried line of ``flow/atc_top/pdn.tcl`` (commit d2bddfe):

.. code-block:: text

   add_pdn_stripe -grid top -layer M8 -width 0.96 -spacing 0.54 -pitch 3.0 -offset 0.72 -starts_with POWER

* Width and spacing: the technology LEF's M8 spacing table asks 0.5 um beside a wire under 1 um wide, and 1.0 um beside one of 1 um or more. 0.96 um with 0.54 um fills a 3 um pitch of both rails.
* Offset: the VDD centres lie at 0.72 um + k x 3 um, 0.36 um from both slice rows' centre heights (82.08 um and 234.36 um); the VSS centres lie 1.14 um from them. The two heights differ by 152.28 um, 2.28 um more than a multiple of 3 um, so no offset puts one rail within 0.36 um of both.
* The via stacks kept ``-cut_pitch {0.34 0.08} -max_rows 6``; on 0.96 um of M8 they hold fewer rows, so their M6 landings were shorter than the 2 um straps' (rule M6.W.2 limits the landing to 0.64 um).

Runs
----

Build folder ``build-eco5``, a full rebuild of both levels at the default thread counts from the sources of commit d2bddfe (``make top-eco``; the slice's stages ran again first because the earlier ECO runs there used four threads).
The slice copies are loaded with the release run's slice power, 26.56 mW, through an uncommitted configuration that includes ``signoff/atc_top.toml`` and adds ``power.macro_mw.atc_slice = 26.56``; the build's slice had no sign-off report of its own, so ``signoff/atc_top.toml`` alone would load the slices with nothing (``runs/ir.rst``, section Runs).

* ``signoff run CONFIG --only ir --out build/so_ir_grid3 -j 4``: 436 s.
* ``make check-ir IR_SLICE_POWER=(release run's slice power/instances.tsv) IR_TOP_POWER=build/so_ir_grid3/power/instances.tsv``: the stand-in.
* ``flow/atc_top/ir_path.py`` on the run's ``ir/NET.current.csv`` and ``ir/NET.voltage.csv``: the drop by layer.
* ``make top-congestion`` (placed top) and the flow's own global route (``grt.log``): the cost on M6 and M7.
* ``signoff run signoff/atc_top.toml --only slack,electrical,routing,grid --out build/so_top_se_grid3 -j 2`` and ``--only drc --out build/so_top_drc_grid3 -j 7``.
* Offset study: the same sources with ``-offset 2.0`` in build folder ``build-off2`` (``make top-eco TOP_THREADS=4``, then the same ``--only ir``): 422 s.

Drop
----

.. list-table:: Sign-off's ``ir`` at the top, worst node of each rail
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8 2 um, 6 um pitch (release run of 57ffe86)
     - 14.3 mV (2.04%) at ``u_slice3``
     - 10.9 mV (1.55%) at ``u_slice0``
   * - M8 0.96 um, 3 um pitch, offset 2.0 um (``build-off2``)
     - 11.3 mV (1.62%) at ``u_slice4``
     - 7.69 mV (1.10%) at ``u_slice1``
   * - M8 0.96 um, 3 um pitch, offset 0.72 um (``build-eco5``)
     - 10.07 mV (1.439%) at ``u_slice4``
     - 8.50 mV (1.21%) at ``u_slice0``

At offset 0.72 um every slice copy reads 9.78 to 10.07 mV VDD and 8.27 to 8.50 mV VSS.
At offset 2.0 um the VDD stacks stand 1.36 um from the north row's centre height (0.92 um from the south row's).

.. list-table:: Drop on the path to the worst slice node by layer, mV (``ir_path.py``), offset 0.72 um
   :header-rows: 1

   * - Rail, pin
     - File
     - Path
     - Slice M5
     - V5 to V7
     - M8
     - V8
     - M9
   * - VDD, ``u_slice4``
     - 10.07
     - 8.88
     - 0.85
     - 1.13
     - 3.77
     - 0.13
     - 2.99
   * - VSS, ``u_slice0``
     - 8.50
     - 7.57
     - 4.15
     - 2.50
     - 0.73
     - 0.11
     - 0.07

On the old grid the slice's M5 strap carried 5.93 mV VDD and 5.70 mV VSS of the path (``runs/ir.rst``).
The narrower M8 straps carry more of the VDD path than the 2 um straps did (3.77 mV against 2.66 mV in the run of ``runs/ir.rst``), because a slice's current enters the top at a few stacks and spreads along the nearest straps.

.. list-table:: Stand-in, ``make check-ir`` (each slice loaded where its cells draw)
   :header-rows: 1

   * - Top share
     - VDD
     - VSS
   * - Release run of 57ffe86
     - 4.14 mV (0.592%)
     - 4.00 mV (0.572%)
   * - M8 0.96 um, 3 um pitch, offset 0.72 um
     - 2.879 mV (0.411%)
     - 3.803 mV (0.543%)

The stand-in's slice part did not run on this build: its slice layout differs from the release run's power file (105 fill cells without a row), and the check failed on that item alone.

Cost
----

.. list-table:: Global route, resources and overflow (tracks, against the adjusted capacity)
   :header-rows: 1

   * - Run
     - M6 resources
     - M6 overflow
     - M7 overflow
     - Total overflow
   * - ``make top-congestion``, release run (2 um M8)
     - 3,551,500
     - 158
     - 25
     - 311
   * - ``make top-congestion``, 3 um pitch
     - 3,454,794
     - 885
     - 50
     - 1,127
   * - Flow's global route (``5_1_grt``), release run
     - 3,551,500
     - 166
     - 29
     - 346
   * - Flow's global route, 3 um pitch
     - 3,454,794
     - 1,049
     - 48
     - 1,350

M6 loses 2.7% of its resources to the doubled stacks over the slices and channels.
The tightest area reads 113% of what detailed routing can fill (112% before), at the same place.
Detailed routing ended with 0 violations.
Setup before the ECO fell from +93.2 ps to +63.1 ps; the ECO, which keeps that figure (``runs/records/eco_setup_keep.rst``), ended at +98.1 ps slow setup and +13.6 ps fast hold.
It added 372 cells and resized 223 (233 and 136 on the old grid), and its own count left 2 slew violations.

DRC
---

``signoff run signoff/atc_top.toml --only drc --out build/so_top_drc_grid3 -j 7`` was stopped after 126 of its 404 windows, at 16 minutes.
The deck's reports of the finished windows held 891 markers of rule M8.S.8 between neighbouring M8 straps, for example the 0.54 um between y 157.20 um and 157.74 um across the whole die width.
The release run of 57ffe86 held one such marker in its 404 windows, and its drc passed.
The deck's rule goes by edge length: ``m8.space(1000.nm, projection).polygons.interacting(m8.edges.with_length(1000.nm..100.mm))``.

Other checks of the layout
--------------------------

``--only slack,electrical,routing,grid`` (564 s): slack, routing and grid passed.
Electrical failed on one slice pin, ``u_slice1/req_va[1]``, at 211.1 ps SS against 199.8 ps, in both modes and at every corner.
Slack read +127.9 ps setup (``dma4_req_valid`` to ``u_slice4/req_valid``, SS) and +4.9 ps hold (``scan_in[33]`` to a walk-cache register's ``SI``, FF).
