Release 1.5: three slice mends and two flow gaps
================================================

Release 1.5 mends three faults of the slice RTL and two gaps of the flow, and lays both levels out anew in one run of ``make signoff`` (run 11, ``runs/records/release.rst``).
Release 1.4's ``CTRL.wc_off``, which was an ECO on the routed top of release 1.3, is now part of ``rtl/``; the ECO's scripts run at tag ``v1.4``.
Each mend has a case in the bench that fails on release 1.4's RTL (commit 8c2c640, release 1.4's patches applied to ``rtl/``) and passes now, and a make target that shows both (``make defect-case-walk-order``, ``defect-case-inv-sweep``, ``defect-case-drain-match``).
The figures below come from those targets on commit 155bd99 in the repository's own checkout, unless a line names another run.

Walk requests starved under a stream of misses
----------------------------------------------

The miss table's walk request register took the lowest entry that needed a walk, and a new miss allocates the lowest free entry.
When misses arrive faster than the walker takes requests, the low entries are freed and allocated again, and each overtakes a waiting higher entry for as long as the stream lasts.
An engine that streams new 4 KB pages behind one level-2 walk-cache entry, with 80 cycles of AXI latency, then left its oldest request unanswered until the stream stopped.
The request now leaves in round-robin order over the entries (``atc_round_robin`` in the slice), so a waiting entry is sent within ``MT_ENTRIES`` walk requests.

We looked at every other fixed-priority pick that a stream keeps busy.
The release of parked requests takes the lowest ready pool slot, but releases take response credit ahead of new requests, so the ready slots drain: bench trials with 1, 4 and 16 requests a page, ``rsp_ready`` at 20%, 50% and 100% and AXI latencies of 4 and 30 cycles gave worst waits of at most 285 cycles for streams of both 3,000 and 6,000 cycles.
Those trials were not kept and are no proof, and they did not finish at 80 cycles of latency.
The free-entry and free-slot picks hand out resources and serve no waiting request, the fill and response queues are first in, first out, and the walker's picks among slices, reads and fills were round-robin already.

Case ``walk_order`` of ``test=stream`` streams 3,200 cycles on channel 0 at 80 cycles of latency and bounds the worst wait at 362 cycles (``MT_ENTRIES`` + 1 walks ahead at 8 walks each 100 cycles, plus its own).

.. code-block:: text

   release 1.4: BENCH FAIL walk order: a request waited 3368 cycles in a 3200-cycle stream, bound 362 (cycle 4391)
   current: FIGURE walk_order_wait_max 272, BENCH PASS

The sweep visited all 256 sets
------------------------------

``INV_SWEEP`` stepped its set counter from 0 to 255 for every invalidation and used the candidate test only to gate the SRAM read, so every invalidation held lookups for about 263 cycles.
The sweep now takes the lowest candidate above the last swept set each cycle, by a find-next search over the 256 candidate bits (the range's sets and the sets with a large-page flag), and ends when none is left.
The flags are read live; installs stop at the invalidation and the drain lets the last one finish, and an assertion checks that no install reaches L1 during the sweep.

Case ``inv_sweep`` of ``test=inval`` measures each channel's run of ``req_ready`` low at idle slices against the specification's N + 7 cycles.
Its single-set invalidations lie in sets 00h, 11h and so on to ffh, since sign-off's mutants check in run 11 found an inverter of the candidate test that no invalidation in sets 00h and 40h reached (``tools/README.rst``, section Surviving mutants).

.. list-table:: ``req_ready`` low over one invalidation, cycles (case ``inv_sweep``, Verilator)
   :header-rows: 1

   * - Invalidation
     - Candidate sets
     - Release 1.4
     - Release 1.5
   * - 4 KB, only 4 KB pages cached
     - 1
     - 263
     - 8
   * - 16 KB, a 2 MB page outside the range's sets
     - 5
     - 263
     - 12
   * - 16 KB, a 2 MB page inside the range's sets
     - 4
     - 263
     - 11
   * - 2 MB, every set
     - 256
     - 263
     - 263

The search costs the slice about 1,450 cells at synthesis and takes out the 256-way read of the large-page flag (slice synthesis on the merged RTL: 25,810 cells against 24,177 for release 1.4 in the same set-up).
The placed slice stays under the floorplan check's 53%: 52.28% with this mend alone (``make check-floorplan-slice``, a trial build beside the repository) and 52.43% with all three in run 11.
In run 11 the slice's sign-off setup slack is +55.3 ps, against +82.9 ps in run 10; its worst path runs from ``rsp_ready`` into the response queue, not through the search.

A request in the drain started a second walk
--------------------------------------------

The L3 match let no stale entry take a request, also in an invalidation's drain.
A request B accepted before the invalidation, to the page of a request A whose walk was outstanding, then met A's entry already marked stale, allocated a second entry and walked the page again.
Each entry now has a ``drain_match`` bit, set by the invalidation on entries that were live and not stale, and on entries allocated while it runs, and cleared by a faulting fill; such an entry still matches while the slice is in its drain.
An entry made stale by a fault or by an earlier invalidation never matches.
The slice pipeline's Murphi model has the rule, checks that no second walk starts, and keeps release 1.4's rule as the old-rule variant ``OLD_DRAIN_RULE``, which fails on its counterexample (76 states in ``make model`` on b4333be).

Case ``drain_match`` of ``test=inval`` sends A, a hit and B to one page on channel 1 with A's leaf read held, with the invalidation queued 0 to 12 cycles before A, and counts the reads of the page's leaf word.

.. list-table:: Reads of page P's leaf word (case ``drain_match``, ``make defect-case-drain-match`` on 5eadf67)
   :header-rows: 1

   * - Invalidation before A, cycles
     - Release 1.4
     - Release 1.5
   * - 0 to 2
     - 2 (B taken 2 cycles after A)
     - 1
   * - 3
     - 2 (B taken 2 cycles after A)
     - 2 (B taken after the invalidation, so it walks again)
   * - 4
     - 2 (B taken after the invalidation)
     - 2 (the same)
   * - 5 to 12
     - 1
     - 1

Where B is taken relative to the invalidation depends on the bench's timing before the case, so the window moves by a cycle with the runs ahead of it; the case's expectation follows how many cycles after A B was taken.

Flow gaps
---------

CI proved the top's synthesis netlist, not the placed one, while the top's placement hooks change its connectivity (scan swap and stitching, pass-through buffers, the slices' reset root and the DMA wire repeaters).
``make eqcheck-top-place`` now proves the placed top against the RTL with the slices as black boxes and ``scan_en`` held at 0, and CI runs it; ``eqcheck-top-place-bad`` inverts one output buffer and must fail.
In a trial on the placed top, the proof took 62 s on three threads, the bad input failed in 4 s, and a pass-through repeater made an inverter and the slices' reset root made a buffer were each found in under 4 s.

The top's floorplan step now repairs with the placement row of the stage margins (40 ps setup), as the slice's does.
The repair changed no cell in a trial with and without the row: every scan flop is swapped in before it and hangs on the one unbuffered ``scan_en`` net, whose -8,992 ps the repair cannot mend, and the other register inputs had +127.9 ps.
So the row is applied but the top's floorplan repair has nothing it can do at this placement.

What went unchecked
-------------------

* The slice-only forms of the first fault (``MT_ENTRIES`` = 8, walker period 2 to 10 cycles) were not rebuilt; only the top's bench covers the mend.
* A stale entry whose fill is dropped in the drain, with no parked request holding it, can be freed before a later request of the drain reaches L3; that request then walks again, as in release 1.4. No case reaches it.
* Offsets 5 to 12 of ``drain_match`` lie after the window today and check less; they stay in case the crossing's delay changes.
