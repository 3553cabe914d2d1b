Parking pool and miss table one place short
===========================================

The first top bench found that a slice took 39 of its 40 pool slots and 19 of its 20 miss-table entries.
The bench's ``pool`` run expects every slot and entry to be usable, as the specification's Credits section gives.
Commit 574f60c corrects the free-entry and free-slot picks and the credit, and all twelve runs pass.

Failing runs
------------

The top bench in Verilator, twelve runs selected by ``+test=NAME``.

* Commit 953f79b: 11 of 12 runs pass (12 runs in 3.8 s); ``pool`` fails at 39 of 40 slots and 19 of 20 entries (message of 953f79b).
* Commit 39f07c4, with the tests for the first draw's surviving mutants: 11 of 12 pass (6.1 s); ``pool`` fails on capacity 39 and 19 against 40 and 20 (message of 39f07c4).

The same failure in sign-off's ``bench`` check, log ``so_t7.log`` (07:35 UTC, commit not recorded):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 99 s
           fail run/test=pool: BENCH FAIL pool: channel 0 took 39 requests before its first response, expected 40 (cycle 1625),
                after: POOL channel 7: 19 requests taken before the first response, 866 cycles refused

Diagnosis
---------

The free-entry and free-slot picks left out the entry or slot offered the cycle before, even when it had not been taken.
The last free entry or slot was then offered only every other cycle.
``req_ready`` kept one place spare to cover that, so one entry and one slot were never used (message of 574f60c).

Fix
---

Commit 574f60c leaves the offered pick out only when it is taken.
``req_ready`` now needs one free place beyond the requests in flight.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 953f79b, 39f07c4
     - 574f60c
   * - Pool slots a slice takes
     - 39 of 40
     - 40 of 40
   * - Miss-table entries a slice takes
     - 19 of 20
     - 20 of 20
   * - Top bench runs passing
     - 11 of 12
     - 12 of 12

On 574f60c the runs ``pool``, ``stream``, ``random`` and ``rsp_stall`` also pass on three seeds each (message of 574f60c).
Commit 64a7e95 makes the ``inval`` run check that no miss-table entry is lost, and all twelve runs pass on 574f60c in 7.6 s (message of 64a7e95).
The RTL freeze is declared at 574f60c.
