Design review
=============

The plan in the specification was reviewed before any RTL was written.
The review worked concrete cases through it in three areas: ordinary operation, limits and errors and mode changes, and the budgets.
Findings R1 to R11 come from that round, and E1 to E4 from a second round on the settled plan.
Findings T1 to T9 come from working the reset cases through the specification after the single reset was split into one reset for each clock domain.
They were worked by the specification's author.
Findings F1 to F18 come from a review of the same reset rules by an engineer who had no part in them, working from the requirements, the plan and the specification alone; the second table lists them with their state.
Every finding of R, E and T is fixed in the specification, and no requirement was eased.
F1 to F18 are settled in the RTL or in the interface and specification as their rows give; the RTL changes are in commit adc8271, and each old-RTL figure is from ``test=reset`` or ``make reset-random`` run once on the RTL of 2f0c353 with ``ats_core_reset`` added for the bench.
A finding is closed when the test or run named here shows it, and the specification's review table keeps that state.

Severity is high when the case gives a wrong translation, loses a response, deadlocks, or leaves a target that the plan cannot meet.
It is medium when a target is missed but the layout or grid plan recovers it without a change of function.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The kit's ``fakeram_256x128`` model ORs each write into the old word and starts at X. Page Q refills the way that held page P, the word becomes P OR Q, Q misses forever and a third tag can hit with a merged address.
     - high
     - The project's own overwrite model of the macro, with the same ports, in every RTL and netlist simulation.
     - ``test=refill``
   * - R2
     - One page is streamed across its fill. A lookup reads the set the cycle before the install, matches the live entry at L3 and parks after the release list was formed. The entry is reused for another page and the request gets that page's address, or never returns.
     - high
     - The entry stores the fill's result, a match on a filled entry parks and is released from it, and the entry is retired only when no pool slot holds its index.
     - ``test=stream``, slice assertion that no pool slot outlives its entry
   * - R3
     - One 4 KB page streamed one request a cycle: request 33 finds 32 slots full. Or a 17th distinct page finds 16 entries walking. L3 cannot stall, so the request is lost or the slice deadlocks against the fill.
     - high
     - Credits at the port. ``req_ready`` is 1 only when each resource has at least one free place beyond the requests in the skid buffer and R0 to L3 and the one that can be accepted now.
     - ``test=pool``, slice assertion that L3 always finds an entry and a slot
   * - R4
     - ``rsp_ready`` low for 300 cycles with 16 pages walking. Fill 9 finds a fill queue of 8 full and is lost, its parked requests never return and the next invalidation never completes.
     - high
     - Each fill is written into its miss-table entry on arrival, and the queue holds entry indices with ``MT_ENTRIES`` places.
     - ``test=rsp_stall``, slice assertion that no fill is dropped
   * - R5
     - Level 3 has W = 0. The walk for page A faults a write and inserts the level-2 entry. The walk for A + 4 KB starts at level 2 and grants the write.
     - high
     - Walk-cache entries store W as the AND and XD as the OR over the levels down to their own.
     - ``test=walkcache``
   * - R6
     - A fill waits in the slice while the invalidation marks only walks outstanding. The sweep finds nothing, the fill installs the old translation, the completion goes out and a later lookup hits the old address.
     - high
     - The invalidation marks stale every live miss-table entry, including one whose fill arrives in the same cycle, and a stale entry is never installed.
     - ``test=inval``
   * - R7
     - Invalidation N leaves all sixteen done and drained signals high. For the four-cycle round trip of N+1 the controller still sees them and completes N+1 before any slice has swept.
     - high
     - ``inv_done`` and ``inv_drained`` are pulses carrying ``inv_seq``, collected into sticky flags that clear at each broadcast.
     - ``test=inval``, top assertion that each completion follows every slice's pulses for its sequence bit
   * - R8
     - An SRAM clock branch 60 ps late raises the input hold need at FF to 118 ps, about 2,500 hold buffers a slice in the pin channels.
     - medium
     - The SRAM clock pins hang on a branch about 60 ps early, so the inputs need no delay cells.
     - slice clock-tree run: SRAM pin latencies against the launching flops, hold slack at FF on SRAM inputs, hold-buffer count
   * - R9
     - A 126 x 126 um slice at 53% leaves 2,796 um² beside 5,618 um² of SRAM for 24,000 cells, 0.062 um² a logic cell, below the smallest usable cell.
     - high
     - Slice core about 133 x 133 um and die about 592 x 302 um, with the outline set from the measured area at the first full pass.
     - slice placement run: cells, taps and SRAMs over the core against 53%
   * - R10
     - Row segments in the 12 um channels and margins get no tap from the stock step, and about 4,000 top cells lie over 30 um from a tap.
     - medium
     - The floorplan script finds every row segment by a query and places a tap in each.
     - ``signoff run --early`` on the placed top, tap rule
   * - R11
     - At 1.1 to 1.65 W/mm², one source point per 50 um bump reads 1.8 to 2.8% at the top, over the 2% total with the slice's 0.5%.
     - medium
     - Each 16 um bump is given as points along the M9 straps of its rail under the pad.
     - ``signoff`` ir at both levels, the sum of the two drops per rail against 2%
   * - E1
     - An entry already installed, with requests still parked on it, survives an invalidation. The sweep clears its SRAM copy, but a later request matches the entry at L3 and gets the old translation.
     - high
     - The invalidation marks every live entry stale, installed entries included.
     - ``test=inval``
   * - E2
     - AXI reads outstanding at reset return their data after reset, and the walker, which reuses the same ``arid``, takes an old beat as the answer to a new walk.
     - high
     - No RTL change, because a beat carries nothing but its ID. The AXI slave must be reset with the block and discard every outstanding read before ``rst_n`` rises. The integration notes state the requirement.
     - ``test=reset``
   * - E3
     - Requests to a faulting page are retried without pause. Each parks on the faulted entry and keeps it live, so after the host maps the page the retries still fault.
     - high
     - A faulting fill marks its entry stale, so the next request allocates a new entry and walks again.
     - ``test=retry``
   * - E4
     - A configuration write with VA[47] set (a ``PT_BASE`` at or above 128 TB) fails the canonical check and faults with cause 3.
     - medium
     - The canonical check applies to types 0 to 2 only.
     - ``test=config``
   * - T1
     - ``rst_n`` alone while a completion waits in the completion FIFO or on ``ats_cpl_*``. The PCIe controller keeps running. The specification did not say whether that completion is still sent, so the controller could wait for it without end, or resend the invalidation and get two completions for one ``itag``.
     - high
     - A waiting completion is either transferred by ``msg_clk`` edge 3 after the assertion or dropped. A transferred one belongs to an invalidation that completed before the reset. The PCIe controller resends every invalidation whose completion it has not received, and no completion of an earlier one can follow the resend. Since F4 no completion is transferred after the assertion.
     - ``test=reset``, case ``core_traffic`` (five invalidations dropped, sent again and completed once each); a completion waiting on ``ats_cpl_*`` at the assertion is not driven there, since the bench's completion ready is always high in the reset cases
   * - T2
     - ``msg_clk`` stops while ``msg_rst_n`` is low, as a PCIe controller may do in its own reset. ``message_fifo_open_q`` never falls, the ``clk`` side of the FIFOs never closes, a completion written there survives, and the ``msg_clk`` side opens with pointers that were never reset and sends an old completion.
     - high
     - No RTL change. Both clocks must run at their ``func`` frequencies while either reset is low, for at least its minimum length. The interface and the integration notes state it. Superseded by F2: the FIFO handshake holds while a clock stops, and a reset counts toward its minimum only while both clocks run.
     - none in the bench, which cannot show a stopped clock to be safe; integration requirement
   * - T3
     - The bench and the four-state reset check hold reset for 16 ns, below the 24 ns minimum of ``rst_n``. The chain to the ``msg_clk`` pointer reset takes up to 19.75 ns, so those runs pass only because no synchronizer goes metastable in simulation, and they say nothing of the minimum.
     - high
     - Every reset run uses the specification's lengths: ``rst_n`` 24 ns and ``msg_rst_n`` 16 ns, alone and together. Since F3 the minimum of ``msg_rst_n`` is 26 ns.
     - ``test=reset``, case ``minimum``; ``make check-reset-x`` at 24 ns and 16 ns, from both resets, from ``rst_n`` alone and from ``msg_rst_n`` alone
   * - T4
     - ``rst_n`` is asserted one cycle after ``msg_rst_n`` rises, while the FIFOs are still opening. The specification did not say whether a reset may start during the other domain's release.
     - medium
     - A reset may be asserted at any time, also during the other domain's release, and each assertion must last its own minimum length. Every close signal is a chain of synchronizers that only follows its inputs, so a new assertion closes the FIFO sides again from any point of the release.
     - ``test=reset``, case ``minimum``, with the second reset at each of ``clk`` cycles 0 to 5 of the first one's release
   * - T5
     - ``rst_n`` alone in mid-traffic on the DMA ports, with walks outstanding on AXI. With the slice's reset register, ``req_ready`` can still be high at ``clk`` edge 1 after the assertion, where the old specification had it low at once.
     - medium
     - A request transferred at edge 1 enters a slice that is not yet in reset and is discarded one edge later, with no response. The DMA engines and the AXI slave are reset with ``rst_n``, and the AXI slave discards outstanding reads before ``rst_n`` rises (E2).
     - ``test=reset``, case ``core_traffic``
   * - T6
     - ``msg_rst_n`` alone with an invalidation queued, one in progress and a completion queued. Which queued invalidations the controller had taken is not seen at the ports, so a bench that expects each range kept or dropped fails either way.
     - medium
     - The specification gives the outcome for each place, says which of them a bench can see, and has the bench check only that no completion of an earlier invalidation appears, that every resent one completes, and that ``CNT_INVALIDATIONS`` does not count a dropped completion.
     - ``test=reset``, case ``message_traffic``; ``CNT_INVALIDATIONS`` after a dropped completion is not checked
   * - T7
     - A reset in each cycle of a FIFO transfer between the clocks: an invalidation word whose write pointer is in the ``clk`` synchronizer, and a completion whose pointer is in the ``msg_clk`` synchronizer.
     - medium
     - Each reset drops the transfer or lets it finish as the interface gives: an invalidation is discarded or runs without a completion, and a completion is transferred by ``msg_clk`` edge 3 of a ``rst_n`` assertion or dropped. No completion appears twice or for an unknown ``itag``, and nothing hangs.
     - ``test=reset``, case ``crossing``: each reset alone swept in ``clk`` and ``msg_clk`` steps over the first 12 ns after an invalidation is accepted and the last 12 ns before its completion
   * - T8
     - An access offered in the first cycle after each reset ends: a DMA request after ``rst_n`` and an invalidation after ``msg_rst_n`` and after ``rst_n``. The slices now leave reset one edge after the top.
     - low
     - ``dma<k>_req_ready`` rises at ``clk`` edge 4 after ``rst_n`` rises and ``ats_inv_ready`` at ``msg_clk`` edge 2. An offer held from the first cycle is accepted then and served as usual. Since F1 ``ats_inv_ready`` rises at ``msg_clk`` edge 3.
     - ``test=reset``, case ``first_access``
   * - T9
     - ``msg_rst_n`` alone in mid-traffic on the DMA ports, with walks outstanding on AXI and configuration accesses on slice 0.
     - medium
     - The ``clk`` domain is not reset: no request, response, walk or register value is lost, and hits continue.
     - ``test=reset``, case ``message_traffic``

Independent review of the reset rules
-------------------------------------

The reviewer read the requirements, the plan, and the interface and specification as committed in 5b7b473, and no RTL, bench or earlier review.
Every timeline was worked by hand; no simulation was run for the review.
Proposed tests are named as the reviewer named them; each is a case of ``test=reset`` or a make target, as its row gives.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - Id
     - Finding
     - Severity
     - State
     - Proposed test
   * - F1
     - A reset asserted within about 12 ns after the ``msg_clk`` side of the FIFOs reopens can reset the write pointer from Gray 11 to 00, two bits at once, while the ``clk`` side is still open and may sample it. A four-phase close handshake, or a stated minimum high time between assertions, is missing.
     - error
     - fixed in RTL (adc8271): a four-phase handshake of ``message_fifo_request`` and ``message_fifo_ack``, so the ``msg_clk`` side's pointers reset only after the ``clk`` side has been seen open and then closed. Shown by ``test=reset``, case ``reset_reassert_release``: each reset asserted again in each 2 ns of the first 16 ns after the reopening, with two words written there, and the RTL assertion that the ``msg_clk`` side's pointers reset only while ``core_fifo_open`` is low. On the RTL of 2f0c353 that assertion fails 3 times in this case and 3 times in case ``minimum``; the ports alone show no fault there, because a simulation without delays samples the two-bit change cleanly
     - ``reset_reassert_release``
   * - F2
     - A reset shorter than its minimum, or a ``msg_clk`` that stops during a reset, leaves the ``msg_clk`` pointers unreset, and stale words go out as completions with old ``itag`` values. The specification says only that the sides can fall out of step.
     - error
     - fixed in RTL (adc8271): ``rst_n`` reaches ``msg_clk`` through a reset synchronizer, ``msg_rst_n`` is held by the handshake and by ``message_fifo_close``, so an assertion of any length empties both sides. A stopped ``msg_clk`` delays the handshake only, and the minimum length counts while both clocks run (supersedes T2). Shown by case ``reset_short_pulse``: 2.5, 6.5 and 12.5 ns of each reset, a 2.5 ns ``msg_rst_n`` in each 2 ns of the first 8 ns after a reopening, ``msg_clk`` held 40 ns during ``msg_rst_n``, and ``msg_rst_n`` released while ``msg_clk`` is held. On 2f0c353 the case fails with 37 stale completions (21 with no invalidation outstanding, 16 with another ``itag``), and the RTL's pointer assertions fail 6 times
     - ``reset_short_pulse``
   * - F3
     - The ``msg_rst_n`` minimum leaves out the 2.0 ns bound from the pin to its synchronizer and one period of ``message_fifo_open_q``; corrected, the chain is 17.75 ns against the stated 16 ns. Lengths in ns also fail for a spread-spectrum ``msg_clk``.
     - error
     - fixed in the specification (Minimum lengths): the chain counts the pin bound and every stage in periods of each clock, 9 T\ :sub:`m` + 6 T\ :sub:`c` = 25.5 ns for ``msg_rst_n`` from the worst start of the new handshake and 1 T\ :sub:`c` + 2 T\ :sub:`m` = 5.25 ns for ``rst_n``. ``msg_rst_n`` minimum 26 ns, ``rst_n`` 24 ns. A slower clock lengthens each by the same count of periods. Shown by case ``reset_minimum_late`` (the sweep of ``reset_reassert_release``: the second reset at its minimum length from the worst start, with the port checks holding ``ats_inv_ready`` to ``msg_clk`` edge 3 after the rise). On 2f0c353 the case fails, but on the old table's edges, so that run shows no fault of the old length
     - ``reset_minimum_late``
   * - F4
     - ``ats_cpl_valid`` is low from ``msg_clk`` edge 1 after ``msg_rst_n``, so a completion can be transferred after the assertion, against the rule that none is sent.
     - error
     - fixed in RTL (adc8271): ``ats_cpl_valid`` is its register AND the ``msg_clk`` side's open state, low at once at either reset. Shown by case ``reset_message_cpl_edge``: completions held on ``ats_cpl_*`` and in the FIFO with ``ats_cpl_ready`` low at each reset, none sent later. On 2f0c353 ``ats_cpl_valid`` is still high at ``msg_clk`` edge 1 of ``msg_rst_n`` (1 port check) and of ``rst_n`` (3)
     - ``reset_message_cpl_edge``
   * - F5
     - ``ats_inv_ready`` stays high up to ``msg_clk`` edge 3 (6 ns) after ``rst_n`` falls, while the controller behind it is in reset; words accepted then are lost.
     - error
     - fixed in RTL (adc8271): ``u_core_reset_message_sync`` is a reset synchronizer, so ``ats_inv_ready`` is low at once at ``rst_n``. Shown by case ``reset_core_inv_window``: invalidations offered without pause at four phases of ``rst_n``. On 2f0c353, 8 port checks fail there with ``ats_inv_ready`` high at ``msg_clk`` edge 1
     - ``reset_core_inv_window``
   * - F6
     - After ``rst_n`` alone the PCIe controller must resend lost invalidations, but no port tells it that a reset happened, and a controller keeps no copy to replay.
     - error
     - fixed in RTL (adc8271): new output ``ats_core_reset``, high at once from the assertion of ``rst_n`` to ``msg_clk`` edge 2 after it rises; the interface states the controller's rule. Shown by case ``reset_core_inv_no_resend``: the controller model resends on ``ats_core_reset`` and each resent invalidation completes once. 2f0c353 has no such port; the old-RTL run took it as NOT of the old synchronizer, which rises late (10 port checks fail). The floorplan's pin list does not name the port yet
     - ``reset_core_inv_no_resend``
   * - F7
     - Which PCIe event (function-level reset, conventional reset) drives which reset is not stated.
     - gap
     - fixed in the interface and the integration notes: a conventional reset asserts both resets, a function-level reset must assert ``rst_n``, and ``msg_rst_n`` alone keeps the translations. Case ``reset_message_keeps``: a cached translation is a hit with no AXI read after ``msg_rst_n`` alone
     - ``reset_message_keeps``
   * - F8
     - ``m_axi_arvalid`` falls only at ``clk`` edge 1 after ``rst_n``, so a read address can be transferred in reset; a shared interconnect cannot reset one end alone.
     - error
     - fixed in RTL (adc8271): ``m_axi_arvalid`` is its register AND ``core_rst_n``, low at once. Shown by case ``reset_core_axi_edge``: a read address held with ``arready`` low at ``rst_n``. On 2f0c353 it fails with ``m_axi_arvalid`` high at ``clk`` edge 1. ``reset_core_axi_stale_beat`` is E2's case: ``make review-cases`` fails ``test=reset`` with ``+memory_keeps_reads``
     - ``reset_core_axi_edge``, ``reset_core_axi_stale_beat``
   * - F9
     - The slice's ``rst_n`` is called synchronous to ``clk`` but asserts asynchronously; the synchronous-reset flops that see it are not in the crossing list.
     - gap
     - fixed in the specification (Resets): the asynchronous fall of ``core_rst_n`` and of the slice's ``rst_n`` into synchronously reset flops is a reset-domain crossing inside the ``clk`` domain, safe because the reset holds one more edge; sign-off's crossing check does not judge it, so the crossing list does not name it. Case ``reset_assert_phase``: ``rst_n`` at five phases of the ``clk`` period, port checks hold
     - ``reset_assert_phase``
   * - F10
     - The "edge n+1" branch of the port tables cannot be reached in a zero-delay simulation.
     - gap
     - fixed in the interface: a simulation without delays shows edge n only, and the bench accepts n and n+1. Shown by case ``reset_sync_late`` (``make sync-late-cases``), an own check outside sign-off's runs: a bench force models a first stage of the core reset synchronizer that resolves one ``clk`` edge late, as a metastable capture settling to the old value. The force holds ``u_core_reset_sync.stage1`` at 0 over ``clk`` edge 1 after ``rst_n`` rises and releases it 0.1 ns later; the design is unchanged. ``dma0_req_ready`` then rises at ``clk`` edge 5 and ``m_axi_rready`` at edge 3, the "edge n+1" rows; ``ats_core_reset`` and ``ats_inv_ready``, through the ``msg_clk`` synchronizers, keep edge n (2 and 3). The case fails against an expectation of edge n only (``+reset_expect_edge_n``) and without the force
     - ``reset_sync_late``
   * - F11
     - At ``msg_rst_n`` the ``clk`` side stays open for up to 5.75 ns, so the controller can take the head word and run it; "discarded and has no effect" and "DMA ports not affected" are then false.
     - error
     - fixed in the interface: a waiting invalidation is discarded or run, one that runs only drops translations, and the DMA ports keep their function; the ``clk`` side closes within 9.75 ns, or 17.5 ns after a recent release. Shown by case ``reset_message_head_word``: none of the waiting invalidations completes, and a translation outside their ranges is still a hit
     - ``reset_message_head_word``
   * - F12
     - ``CNT_INVALIDATIONS`` counts completions written, some of which a reset drops, while the interface says completions sent.
     - wording
     - fixed in the interface: ``CNT_INVALIDATIONS`` counts completions written into the completion FIFO. Shown by case ``reset_message_counter``: two completions held and dropped by ``msg_rst_n`` are counted (2 before, 4 after)
     - ``reset_message_counter``
   * - F13
     - From a random start, ``ats_cpl_valid`` can send a random ``itag`` before ``msg_clk`` edge 3; requiring both clocks during any reset excludes the usual power-up order.
     - error
     - fixed in RTL (adc8271) and the interface: the outputs that the resets gate take their reset values at once from any start state, and at power-up the minimum of ``rst_n`` counts once both clocks run. Shown by ``make reset-random`` (four random draws, both resets and ``rst_n`` alone, 8 of 8 pass). On 2f0c353, 3 of 4 draws fail: ``ats_cpl_valid`` high for 3.3 ns before the first ``msg_clk`` edge (draw 1), ``m_axi_arvalid`` high (draws 2 and 4)
     - ``reset_power_up_random``
   * - F14
     - The interface and the specification disagree on which registers reset leaves unset; payload outputs can be unknown after reset and are not listed.
     - wording
     - fixed in the interface and the specification: both list the same registers left unset and the payload outputs unknown after reset. ``make check-reset-x`` checks the 57 control outputs, ``ats_core_reset`` added, 0 unknown in each of its three runs; payload outputs are not checked
     - ``reset_x_outputs``
   * - F15
     - The valid-hold and one-response rules of the port sections have no reset exceptions, and two sentences on responses at ``clk`` edge 1 contradict each other.
     - wording
     - fixed in the interface: the valid-hold and one-response rules name the reset exception, and a request whose response is not transferred by ``clk`` edge 1 of ``rst_n`` gets none. Case ``reset_valid_drop``: the controller model accepts ``ats_cpl_valid`` falling without a transfer only while a reset is low or ``ats_core_reset`` is high
     - ``reset_valid_drop``
   * - F16
     - For both resets together, "the earlier assertion counts" is undefined, and the chain named is wrong when ``rst_n`` falls first.
     - wording
     - fixed in the interface and the specification: each port takes the state of the first assertion and leaves reset as the later rise gives; the chain is given for each order. Case ``minimum`` (``reset_overlap_orders``) runs both orders and each reset in ``clk`` cycles 0 to 5 of the other's release
     - ``reset_overlap_orders``
   * - F17
     - The ``clk`` side opens one ``msg_clk`` period plus 2 or 3 ``clk`` edges after ``msg_rst_n`` rises, up to 5.75 ns, not "two or three ``clk`` edges".
     - wording
     - fixed in the interface: the ``clk`` side opens 2 or 3 ``clk`` edges, up to 3.75 ns, after the ``msg_clk`` side, and the first invalidation reaches the controller at most one ``clk`` cycle later than in normal operation. Case ``first_access`` checks the transfer at ``msg_clk`` edge 4 or 5 after each rise; the latency to the controller is derived, not measured
     - ``reset_first_inval_latency``
   * - F18
     - One ``local_rst_n`` flop drives both the DMA port gates and the reset of every slice register within one ``clk`` period; no duplicate, buffer tree or budget is stated.
     - gap
     - closed on the routed slice of 57ffe86 (release run, slice SIGNOFF PASS), the text fixed in the specification (Slices): one register ``local_rst_n$_DFF_P_``, no copy; the tree of its net holds 35 buffers and 104 inverters in 9 levels, 2,616 loads, largest slew 126.9 ps at SS. Paths from it in func mode, worst: ``req_ready`` and ``rsp_valid`` setup +142.5 ps (SS, ``rsp_valid``), hold +148.9 ps (FF, ``req_ready``); 2,454 register ``D`` pins setup +450.3 ps (SS), hold +42.6 ps (FF). ``make -f tools/checks.mk local-reset-timing``, whose session gives sign-off's worst setup and hold path of the slice at SS and FF within 0.01 ps. Case ``first_access`` (``reset_slice_release_edge``) checks ``req_ready`` at ``clk`` edge 4
     - ``reset_slice_release_edge``

Review of the release 1.4 change
--------------------------------

Findings W1 to W5 come from a review of the ``CTRL.wc_off`` change (release 1.4) by an engineer who had no part in it, working from the requirements, the specification and the interface alone, before the bench cases of the change were written.
The RTL of release 1.3 already marked every walk in a slot no-insert at an invalidation or a flush, whether it had searched the walk cache or not, so W1 and W2 are faults of the text; the specification and the interface now say what the RTL does, and a bench case holds each one.
W4 is older than the change: a ``PT_BASE`` write has never emptied the walk cache.
The ECO changes no behaviour beyond ``wc_off``, so the interface now states the rule, and a case shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - A walk starts with ``wc_off`` = 1, so it searches nothing, and its level-3 read is held. An invalidation of its PASID arrives, and the text marked no-insert only walks that had searched the walk cache. Software clears ``wc_off``, the read returns, and the walk inserts a level-2 entry of the old tables after the completion went out.
     - high
     - text: every walk in a slot or in the start stages is marked no-insert, searched or not (specification, section Walk cache; interface, section Configuration registers). The RTL did this already.
     - ``test=walkcache``, case ``wc_off_inval_in_flight``
   * - W2
     - The same walk is in flight at a write to ``WC_FLUSH`` while ``wc_off`` is 1, and inserts after the bit is cleared, so the cache is not empty as a user expects.
     - low
     - text: walks in flight at a flush insert nothing (interface, section Walk cache). The RTL did this already.
     - ``test=walkcache``, case ``wc_off_flush_in_flight``
   * - W3
     - The specification still said that every walk searches and inserts, and named only ``PT_BASE`` and ``enable`` as sampled at a walk's start, so RTL written from it would count ``CNT_WC_HITS`` with ``wc_off`` set.
     - medium
     - the specification's sections Walker, Walk cache and Configuration registers carry the bit, and the review table lists W1 to W5.
     - ``test=walkcache``, case ``walk_cache_off``
   * - W4
     - A PASID-table entry from base A is cached. Software sets ``wc_off``, writes ``PT_BASE`` = B and sees walks through B; after it clears ``wc_off``, walks of that PASID start from the cached entry of A again.
     - medium
     - text: a ``PT_BASE`` write does not empty the walk cache, and software writes ``WC_FLUSH`` after it (interface, section Configuration registers). No change of function, since release 1.4 changes nothing but ``wc_off``.
     - ``test=walkcache``, case ``wc_off_pt_base``
   * - W5
     - "No entry is inserted while the bit is 1" and "a walk in flight at the write may insert or not" disagree for a walk that starts with the bit at 0 and reads after it is set.
     - wording
     - text: an entry is inserted only while the bit is 0; for a walk in flight at the write, whether its entries go in is free. The interface also says when a walk counts as started after the write's response, that bits 63:2 of ``CTRL`` read 0, and that a walk with ``enable`` = 0 is not counted in ``CNT_WC_HITS``.
     - ``test=walkcache``, cases ``walk_cache_off`` (read-back of each bit pattern) and ``walk_cache_off_in_flight``
