M8 straps of the top grid against static IR drop
================================================

Four sign-off runs of the routed top measured the static drop on three grids.
Wider M8 straps with via stacks cut to 6 rows read worse than the first grid.
A 6 um strap pitch then took the drop from 2.86% to 2.36% on VDD.
Every run stays over the 2% limit, and the item stands open in ``signoff/pending`` with a reason that starts with 'tool:'.

Runs
----

Each run is sign-off's ``ir`` check on the routed top, fed at the 1,456 VDD and 1,344 VSS points of ``flow/atc_top/power_sources.toml``.
Each slice copy is loaded with the power of a slice run: 26.45 mW in the first three runs, 26.54 mW (the slice's ``power_mw`` in ``runs/signoff.csv``) in the last.
In the runs of ``so_t8.log`` and ``so_t9.log`` the 26.45 mW was given by hand in a scratch copy of the configuration, since no slice run of that layout existed (message of 08716b5).

.. list-table::
   :header-rows: 1

   * - Grid
     - Run and log
     - Top power
     - VDD drop
     - VSS drop
   * - M8 1.6 um wide, 8 um pitch; via stacks without a row limit
     - first whole top sign-off, ``signoff_top_1.log``, commit not recorded
     - 225.04 mW
     - 2.5994% (18.2 mV at ``u_slice4``)
     - 2.4417% (17.1 mV at ``u_slice1``)
   * - M8 2.0 um wide, 8 um pitch; M5-to-M8 stacks at most 6 cut rows (1bbe5ff)
     - ``so_t8.log``, 07:45 UTC
     - 224.9 mW
     - 2.8597% (20 mV at ``u_slice4``)
     - 2.7777% (19.4 mV at ``u_slice1``)
   * - M8 2.0 um wide, 6 um pitch; stacks at most 6 cut rows (08716b5)
     - ``so_t9.log``, 08:09 UTC
     - 224.38 mW
     - 2.3587% (16.5 mV at ``u_slice5``)
     - 2.2989% (16.1 mV at ``u_slice0``)
   * - as above
     - whole sign-off on 914394a (``runs/signoff_atc_top.txt``)
     - 226.12 mW
     - 2.3667% (16.6 mV at ``u_slice5``)
     - 2.3066% (16.1 mV at ``u_slice0``)

Diagnosis
---------

The strap width went from 1.6 um to 2.0 um in the same commit that cut the via stacks to 6 rows for rule M6.W.2 (``runs/records/m6_via_stacks.rst``).
The drop rose from 2.60% to 2.86% on VDD across that commit.
The two changes were not measured apart, so the share of each in that rise is not known.

The worst drop lies at a slice's centre in every run.
Sign-off's analysis loads each hardened slice at its centre: in the run on 914394a, 72.0% to 72.7% of each slice's 38.0 mA enters through the two of its 24 via rows nearest its centre row, against 8.3% if spread evenly (``runs/ir_via_rows.txt``).

Decision
--------

Commit 08716b5 keeps 2.0 um straps and sets the pitch to 6 um (spacing 1.0 um), the best of the three grids.
The remaining excess is listed in ``signoff/pending`` as ``atc_top:ir``, with a 'tool:' reason on the centre load.
``make check-ir`` is the stand-in: its VSS sum of both levels reads 14.03 mV against 14.00 mV, and it fails.

Not done: a grid with wider straps and stacks of more rows, a run with the slice current spread over its area, and a count of the top's M6 and M7 tracks that each grid takes.
