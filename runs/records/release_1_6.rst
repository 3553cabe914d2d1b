Release 1.6: the drain keeps the entries it offers
==================================================

Release 1.6 mends one case of the drain rule in the slice's miss table and lays both levels out anew (run 13, ``runs/records/release.rst``).
The case has a bench case that fails on release 1.5's RTL (tag ``v1.5``, commit 146af64) and passes now, and a make target that shows both (``make defect-case-drain-drop``).

A dropped install freed its entry in the drain
----------------------------------------------

Release 1.5 lets a request in an invalidation's drain park on the entry of its page that the invalidation made stale, so the page walks once.
It did not keep that entry for the drain.
When a stale entry's fill had arrived, its install was dropped at the head of the fill queue and the entry was retired at once, and ``free_now`` freed it as soon as no pool slot held its index.
A request taken before the invalidation could still be on its way to L3, in the skid buffer behind a release.
It then met no entry, allocated a second one and walked the page again.

The sequence on one slice, with edge n the edge at which the slice samples ``inv_valid``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - n-1
     - The fill of entry E (page P, no fault) is sampled, and a hit C is accepted into R0.
   * - n
     - E's one parked request A is released, so C waits in R0. Request B to P is accepted into the skid buffer.
   * - n+1
     - Every live entry is marked stale, E with its drain match bit. E's install has not started.
   * - n+2
     - The stale head of the fill queue is dropped and E is retired.
   * - n+4
     - E is free in release 1.5.
   * - n+5
     - B reaches L3 in the drain, and in release 1.5 allocates a second entry and a second walk.

Responses stayed correct, since B's own walk read the tables after the invalidation; the cost was one entry and one walk.
``free_now`` now also needs ``!(drain && drain_match[entry])``, so no entry that the current invalidation still offers is freed until the drain ends, whether its install was dropped or written.
B then parks on E and is released with E's result after the sweep.

We went through every other way such an entry could be freed or stop matching in the drain.
A faulting fill clears the drain match bit, as the specification asks.
No second invalidation can mark entries in the drain (an assertion of the slice checks it), keys are written only into free entries, parked requests are not released before the sweep, and the drain ends only with the skid buffer, R0 and L1 to L3 empty.
One edge case is left by design.
An installed, retired entry that no slot holds can be freed at the same edge that marks the entries stale, so the invalidation never offers it.
Its page is still in the SRAM, so a request of the drain hits it, unless the last install, which writes in that same cycle, takes its way.
The request then walks again, as after any eviction; the rule covers entries that the invalidation made stale, and this one was gone before it.

Bench case
----------

Case ``drain_drop`` of ``test=inval`` builds the sequence at the top on channel 2.
Page H is cached and request A to page P waits on P's held leaf word.
The engine then offers hits to H, request B to P and more hits, one a cycle.
The leaf word is let go 0 to 7 cycles after the stream is queued, and a 4 KB invalidation of P follows 0 to 6 cycles later, 56 points in all.
B's place comes from the channel's handshakes alone: the invalidation holds ``req_ready`` low for more than 4 cycles, and B taken before that gap was in the drain.
B in the drain must read P's leaf word once and take E's translation, and B taken after the sweep must walk again and take P's new mapping, since P is remapped once E has read the leaf word.

.. code-block:: text

   146af64: INVAL CASE drain_drop: fill 0, lead 3, B taken in the drain (handshake 7, gap after handshake 7), 2 reads of P's leaf word, expected 1
   146af64: BENCH FAIL drain_drop: page P walked 2 times with the leaf word let go at 0 and the invalidation 3 cycles later, B taken in the drain

.. list-table:: Case ``drain_drop``, 56 points (``make defect-case-drain-drop`` in run 14 on 732c4d0, the same on 45d7433)
   :header-rows: 1

   * - RTL
     - Points with B in the drain
     - Points with two walks for B in the drain
     - Result
   * - Release 1.5 (146af64)
     - 31
     - 8: (fill, lead) = (0,3), (2,2), (2,3), (3,3), (3,4), (5,3), (6,3), (6,4)
     - BENCH FAIL
   * - Release 1.6
     - 31
     - 0
     - BENCH PASS

Release 1.4's RTL fails the case at 30 of its 56 points, beside ``drain_match``.

Slice pipeline model
--------------------

The slice pipeline's Murphi model now checks the whole drain rule.
In the drain, a request that allocates an entry for a page fails the check when an entry of that page that the invalidation offers is live in any state, or was freed during this drain.
To reach the case, the model releases a parked request once its entry is filled, ahead of the install, and installs through the fill queue's head register, as the slice does.
The free rule keeps an offered entry until the drain ends, and the variant ``OLD_FREE_RULE`` with release 1.5's rule fails on the check.

.. list-table:: ``make model``, run by hand on 6acb47d
   :header-rows: 1

   * - Run
     - Result
     - States
   * - ``slice_pipeline``
     - pass
     - 268,345
   * - ``slice_pipeline_old_free_rule``
     - counterexample, second walk of a page in the drain
     - 3,531
   * - ``slice_pipeline_old_drain_rule``
     - counterexample, second walk of a page in the drain
     - 372

What went unchecked
-------------------

* The case hits its window only where the invalidation reaches slice 2 at exactly B's handshake edge. Its grid rests on two measured constants, 8 cycles from letting the leaf word go to E's fill at the slice and the two clocks lining up every 8 cycles at the bench's periods. A change of the walker's latency or of the crossing can move the window off the grid, and the case would then pass on a faulty RTL without saying so. ``make defect-case-drain-drop`` guards it, since it fails once release 1.5's RTL stops failing.
* The model has two ways and two pages, and no state of it evicts a way, so the installed part of its drain check is not exercised. With three entries it did not finish within 900 s.
* The model may release and install during the invalidation, which the slice holds off, so it checks a superset of the slice's schedules there.
