M6 pads of the supply via stacks over the width limit
=====================================================

The first whole sign-off of the routed top found 1,843 markers of rule M6.W.2 (vertical width of M6 at most 0.64 um).
Each marker was the M6 pad of a via stack from an M5 strap up to an M8 strap.
Commit 1bbe5ff limits those stacks to 6 cut rows, which makes each pad 0.454 um high.
The whole top sign-off on commit 914394a reads 0 deck violations.

Failing run
-----------

Whole sign-off of ``atc_top`` (``signoff run signoff/atc_top.toml``), log ``signoff_top_1.log``, ended 07:27 UTC after 4,374 s.
The log does not name its commit.
The committed grid script of that time (``flow/atc_top/pdn.tcl`` of 8b340cb) had M8 straps 1.6 um wide at an 8 um pitch, and no limit on the cut rows of a via stack.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4374 s
           fail rule/M6.W.2: 1843 of 'Max. vertical width of M6 : 640nm' at (313.50, 158.00) in atc_top,
                (318.90, 158.00) in atc_top, (313.69, 162.00) in atc_top and 1840 more; stock blocks have none
           note: the deck ran on 416 of the die's 2079 windows; --seed draws others
           note: 209430 markers lie in 17 rules that stock blocks break too, and are not judged

Diagnosis
---------

The grid script joins M5 to M8 with ``add_pdn_connect -layers {M5 M8}``.
Each stack's intermediate M6 pad took the full 1.6 um height of the M8 strap it lands on, against the 0.64 um limit (message of 1bbe5ff).

Fix
---

Commit 1bbe5ff adds ``-max_rows 6`` to both M5-to-M8 connections (the top grid and the slices' macro grid).
With 6 cut rows a pad is 0.454 um high.
The same commit widens the M8 straps from 1.6 um to 2.0 um; ``runs/records/top_grid_ir.rst`` follows the IR drop through that change.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First top sign-off (stacks unbounded)
     - Commit 914394a (6 rows at most)
   * - M6.W.2 markers
     - 1,843 (416 of 2,079 windows)
     - 0
   * - Deck violations beyond the stock rules
     - 1,843
     - 0 (``drc`` passes 3 of 3)
   * - Router violations
     - not recorded
     - 0

The sign-off of 914394a is ``runs/signoff_atc_top.txt``.
The first count covers the 416 of the die's 2,079 windows that the deck ran on; the markers in the other windows were not counted.
No deck result of the 8 um pitch grid of 1bbe5ff is recorded.
The first recorded deck run after the fix is that of ``make signoff`` on commit 9d1e829 (log ``release_2.log``), on the 6 um pitch grid of 08716b5: ``drc`` passes 3 of 3.
