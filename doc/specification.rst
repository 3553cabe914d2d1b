Specification
=============

Blansko-ATC is a PCIe ATS address translation cache for eight DMA engines, built on ASAP7 for an 800 MHz core clock.
Each engine has its own slice (``atc_slice``), which holds a 4-way, 256-set cache of translations in four ``fakeram_256x128`` SRAMs.
The top (``atc_top``) holds a shared page-table walker with a 16-entry walk cache, the invalidation controller, the configuration registers, and a 576-bit bus of another block that passes through in two register stages.
The slice is laid out once and placed eight times.
The port list, the formats seen at the ports and the register map are given in the interface, and this document does not repeat them.
The customer's targets are in the requirements, section Targets.

The planned size is 24,000 cells for each slice and 16,000 cells for the top, 208,000 placed cells and 32 SRAMs in all.
No synthesis, layout or simulation has run yet.
Every size, delay and power figure in this document is a planned figure and an estimate until a named run measures it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Hardened partition
     - ``atc_slice``, eight instances ``u_slice0`` to ``u_slice7`` in the top
   * - Top
     - ``atc_top``
   * - Sign-off configurations
     - ``signoff/atc_slice.toml``, ``signoff/atc_top.toml``
   * - Locked limits
     - ``signoff/atc_slice.limits.toml``, ``signoff/atc_top.limits.toml``
   * - Design files
     - ``designs/atc_slice.json``, ``designs/atc_top.json``
   * - Sizing parameter
     - ``MT_ENTRIES``, miss-table entries per slice: 20 (planned 16, range 8 to 24)
   * - Shared RTL
     - ``atc_pkg`` (encodings), ``atc_sram`` (SRAM wrapper), ``atc_clock_gate`` (clock gate wrapper), ``atc_sync`` (two-flop synchronizer), ``atc_reset_sync`` (reset synchronizer)

``MT_ENTRIES`` is set after the first synthesis to bring the slice nearest 24,000 cells, within the range that the requirements, section Estimates, accept.
The slice has no parameter override at the top, so the value is the default in ``atc_slice``.
The first synthesis gave 22,461 cells at 16 and 24,012 at 20, so ``MT_ENTRIES`` is 20: 40 pool slots and 20 fill-queue places (record in ``runs/mt_entries.rst``).

Slice
-----

A slice accepts one lookup a cycle on its request channel and returns one response a cycle on its response channel.
A hit is answered from the cache in a fixed pipeline.
A miss goes to the miss table, which merges misses to one 4 KB page into one walk and parks the requests until the walk's result (the fill) arrives.
The slice number comes from the strap pins ``slice_id[2:0]``, which the top ties.

Pipeline
~~~~~~~~

Every slice port is registered at the slice edge.
A request passes five stages.
Nothing after R0 can stall, so a request that leaves R0 always reaches the output three cycles later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle after the request handshake
     - Work
   * - R0
     - 1 (2 from the skid buffer)
     - Input register and a one-entry skid buffer behind the registered ``req_ready``. Canonical check (VA[63:48] equal to VA[47], types 0 to 2 only). Type 3 decode.
   * - L1
     - 2
     - The set index VA[19:12] goes to the four SRAMs, which latch it at the end of the cycle. The set's four valid bits and its large-page flag are read from flops.
   * - L2
     - 3
     - The lookup cycle: SRAM data out, masked four-way compare, way select, physical address and permission check.
   * - L3
     - 4
     - Miss-table compare-and-allocate for a miss. A hit or a fault passes through.
   * - Output
     - 4
     - The response is written into the 8-entry response FIFO at the end of L3. ``rsp_valid`` rises at that edge when the FIFO was empty.

Hit latency is therefore 4 cycles from the request handshake to ``rsp_valid``, and 5 cycles when the request waited one cycle in the skid buffer.
The skid buffer fills when R0 holds its request for a slot (section Fills and slots) while ``req_ready`` is still high.
A full skid buffer takes ``req_ready`` low.

A non-canonical request of type 0 to 2 is marked at R0 and passes L1 to L3 without a lookup.
It leaves with cause 3 (non-canonical) and starts no walk.

Entry format
~~~~~~~~~~~~

One cache entry is one 128-bit SRAM word.
The RTL follows this table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - [27:0]
     - tag
     - VA[47:20]
   * - [47:28]
     - PASID
     - the PASID of the translation
   * - [87:48]
     - PPN
     - PA[51:12], as the walk returned it
   * - [89:88]
     - size
     - 0 is 4 KB, 1 is 2 MB, 2 is 1 GB
   * - [90]
     - W
     - write permission
   * - [91]
     - X
     - execute permission (the complement of the walk's XD)
   * - [127:92]
     - zero
     - written as 0

The valid bits (256 sets by 4 ways) are flops, not part of the word, because reset does not clear the SRAM and the sweep clears single ways without an SRAM write.
Read permission is implied by a valid entry.
VA[19:12] is the set index and is not stored.

Lookup match
~~~~~~~~~~~~

The cache holds pages of 4 KB, 2 MB and 1 GB in the same sets.
An entry and an address are compared as products over {0, 1, \*}, where \* marks a don't-care position (the reference on implicit prime computation, section 2).
A 4 KB entry cares about every tag position.
A 2 MB entry has a don't-care at VA[20], and a 1 GB entry at VA[29:20].
The request address is a product with no don't-care, and a way matches when the address lies in the entry's product.

.. list-table::
   :header-rows: 1

   * - Way ``w`` matches when
   * - its valid bit is set
   * - word PASID equals the request's ``pasid``
   * - (tag XOR VA[47:20]) AND mask(size) is zero, with mask clearing bit 0 for 2 MB and bits 9:0 for 1 GB

The lowest-numbered way that matches wins.
Two ways can hold overlapping entries (a 2 MB entry and a 4 KB entry, or the same 2 MB page installed twice), and both give the same answer unless the page tables changed without an invalidation.
A 2 MB entry sits in the set of the 4 KB page that missed, so it answers only addresses with that set index.
A request to another 4 KB part of the same 2 MB page misses in its own set and walks again.

The physical address is formed from the PPN and the request's VA as the interface, section DMA request and response ports, gives.
The permission check at L2 faults a write (type 1) to an entry without W and an execute (type 2) of an entry without X, with cause 2.

Miss table and parking pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss table has ``MT_ENTRIES`` entries.
The parking pool has 2 x ``MT_ENTRIES`` slots.
Both are flops.

.. list-table:: Miss-table entry
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - state
     - 2
     - free, walking, filled, installed
   * - stale
     - 1
     - takes no new requests
   * - drain match
     - 1
     - made stale by the current invalidation, so it still takes requests in the drain
   * - PASID
     - 20
     - from the allocating request
   * - VPN
     - 36
     - VA[47:12] of the allocating request
   * - result
     - 47
     - PPN (40), size (2), W, X, cause (3, zero for a good walk)

.. list-table:: Parking-pool slot
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     - the slot holds a request
   * - entry
     - 5
     - miss-table entry index
   * - id
     - 8
     - request ``id``
   * - offset
     - 12
     - VA[11:0]
   * - type
     - 2
     - access type

At L3 a miss compares its PASID and VA[47:12] (56 bits) with every live entry.
On a match it takes a free pool slot with that entry's index.
Without a match it takes a free entry and a free slot, the entry goes to walking, and the slice raises a walk request on ``mreq_*`` with the entry index.
All of this is done in one cycle, and the entry and the slot are flops written at the end of L3.
A request at L3 in the next cycle therefore sees the entry just allocated, so back-to-back misses to one page never start two walks.
Parked requests share the entry's VA[47:12], so the slot keeps only VA[11:0].

The walk request is a register in front of ``mreq_*``, loaded whenever it is empty or the walker takes it.
Entries that wait for a walk are sent in round-robin order of their index.
After entry ``i`` the next request goes to the first waiting entry above ``i``, wrapping round to entry 0, so an entry is sent within ``MT_ENTRIES`` walk requests of its allocation.
A stream of misses to new pages can allocate entries faster than the walker takes walk requests (eight walks at a time, each as long as its AXI reads).
With a fixed lowest-first order, entries freed and allocated again would then pass a waiting higher entry for as long as the stream lasts.

An entry matches at L3 when it is not free and not stale.
During an invalidation's drain an entry also matches when its drain match bit is set.
The bit is set for every live entry that is not yet stale when the invalidation marks the entries, and for every entry allocated in the drain.
A faulting fill clears it, and the next invalidation clears it in every entry that is already stale, so an entry stale from a fault or from an earlier invalidation never matches.
An entry is matched in every live state, so a request that reads the SRAM just before its page is installed still finds the entry and parks on it.

Credits
~~~~~~~

L3 cannot stall, because the SRAM data of a lookup is gone after L2.
A request that reaches L3 must therefore always find a free entry, a free pool slot and a free response FIFO place, whatever it turns out to need.
The slice reserves them at the port with ``req_ready``.

Let ``pending`` be the number of requests held in the skid buffer and in R0 to L3, and ``free`` the free count of one resource.
For the response FIFO, ``free`` leaves out places reserved for releases and configuration answers.
One place is always kept for a configuration answer, so with ``rsp_ready`` low a slice accepts at most seven hits.
The value of ``req_ready`` for the next cycle is 1 only when, for the miss table, the pool and the response FIFO alike::

    free - pending - req_ready >= 1

and no slot, invalidation, configuration access or reset holds it low.
The term ``req_ready`` counts the request that can be accepted at the coming edge, and the 1 counts the request that the new value lets in.
With this rule ``free >= pending + req_ready`` holds in every cycle, so every request in flight has its resource.
All terms come from flops, so the rule has no path from ``req_valid``.

Example, one 4 KB page streamed one request a cycle from an empty slice while its walk is outstanding (``MT_ENTRIES`` = 16, 32 slots).
Request ``i`` is accepted at edge ``i`` and takes its slot at edge ``i`` + 4.
The first allocates the entry and every request parks.

.. list-table::
   :header-rows: 1

   * - Cycle after edge
     - Slots taken
     - Free slots
     - Pending
     - ``req_ready`` now
     - ``req_ready`` next
   * - 29
     - 25
     - 7
     - 4
     - 1
     - 1 (7 - 4 - 1 = 2)
   * - 30
     - 26
     - 6
     - 4
     - 1
     - 1 (6 - 4 - 1 = 1)
   * - 31
     - 27
     - 5
     - 4
     - 1
     - 0 (5 - 4 - 1 = 0)
   * - 32
     - 28
     - 4
     - 4
     - 0
     - 0
   * - 36
     - 32
     - 0
     - 0
     - 0
     - 0

Requests 1 to 32 are accepted and request 33 waits at the port until the fill releases slots.
In the same way a stream of misses to distinct pages is held after the 16th page, and request 17 waits until an entry is freed.
With ``rsp_ready`` high and every request a hit, the FIFO holds at most two responses, 6 of 8 places stay free, and the rule keeps ``req_ready`` high, so a slice takes one request a cycle.

Fills and slots
~~~~~~~~~~~~~~~

The fill bus has no ready.
A fill with the slice's number is written into its miss-table entry on arrival, and the entry goes to filled.
The entry index joins the fill queue, which has ``MT_ENTRIES`` places.
Each entry has at most one walk, so the queue cannot overflow.

The slice takes the fill queue in order.
For each entry it first installs the result in the cache, unless the entry is stale or its walk faulted.
It then releases the entry's parked requests one at a time.

* Install: the way is the first invalid way of the set (VA[19:12] of the entry), else the slice's rotating victim (a 2-bit counter).
  The SRAM word, the valid bit and, for a 2 MB or 1 GB page, the set's large-page flag are written in one cycle. The entry goes to installed.
* Release: one pool slot with the entry's index is read, its response is formed from the entry's result and the slot's offset, id and type (with the permission check), and written into the response FIFO.
  The slot is then free.

The SRAM has one port, and the response FIFO one write port.
The slice makes room for each install and each release by holding R0 for one cycle and holding ``req_ready`` low for one cycle.
The empty cycle that results passes L1 (where the install writes the SRAM) and the output (where the release writes the FIFO).
A release starts only when the response FIFO has a free place beyond those the credit rule holds, and that place is reserved for it.
An install and its releases cost the lookups 1 + n cycles for n parked requests.

Entry lifetime
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or the entry is retired
     - a miss at L3 allocates it
   * - walking
     - allocated, walk requested
     - its fill arrives
   * - filled
     - the fill is written into the entry
     - the install is written, or at once for a stale or faulted entry
   * - installed
     - the SRAM word is written (or the install is skipped)
     - retired

An entry is retired only when every lookup that read the SRAM before the install has passed L3 (two cycles after the write) and no pool slot holds its index.
A request that read the set just before the write misses, finds the entry still live at L3, parks, and is released with the stored result.
While an invalidation drains, an entry whose drain match bit is set is not freed, whether its install was written or skipped.
A request of the drain can reach L3 after such an entry's fill and the release of its last parked request, and it must still park on the entry rather than walk the page again.
The entry cannot be reused for another page while any slot still points to it.

Faults
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Found in
   * - 1 not present, 4 context, 5 bus error
     - the walker, delivered by the fill
   * - 2 permission
     - L2 for a hit, the release for a parked request
   * - 3 non-canonical
     - R0
   * - 6 configuration
     - R0 on slices 1 to 7, the top's registers on slice 0

Faults are not cached.
A fill with ``fill_fault`` set answers the parked requests with its cause and marks its entry stale, so the entry takes no further requests and is retired once its slots are released.
The next request to that page allocates a new entry and walks again.
Without this, a stream of retries would keep parking on the faulted entry and keep it live, and a page that the host maps later would fault for as long as the retries continue.

Invalidation in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The top broadcasts an invalidation as a one-cycle pulse on ``inv_valid`` with the range, the PASID, ``inv_global`` and the sequence bit ``inv_seq``.
The slice then runs these steps.

#. It holds ``req_ready`` low, so no lookup is accepted until step 5.
   Because ``req_ready`` is registered, it falls one cycle after the registered ``inv_valid``, and a request accepted at that edge counts as accepted before the invalidation.
#. It marks stale every live miss-table entry: walking, filled and installed, including an entry whose fill arrives in the same cycle.
   An entry allocated during the drain is stale from its allocation.
#. It drains the skid buffer and R0 to L3, and on slice 0 waits for a configuration answer in progress to reach the response FIFO.
   A request in the drain was accepted before the invalidation, so it still parks on the entry of its page that this invalidation made stale or that an earlier request of the drain allocated, and its page is walked once.
   An install whose slot is already in the pipeline completes its SRAM write here.
#. It sweeps the cache. Each candidate set (section Overlap test) is read from the SRAM, and every valid way that overlaps the range is cleared.
   The large-page flag of the set is cleared when no valid large-page way is left in it.
#. It accepts lookups again and pulses ``inv_done`` with ``inv_done_seq`` equal to ``inv_seq``.

After step 5 a stale entry matches no request.
A stale entry's fill is still written into the entry and released to its parked requests, which were accepted before the invalidation.
No install starts for a stale entry.
The slice pulses ``inv_drained`` with ``inv_drained_seq`` equal to ``inv_seq`` when no entry marked stale by this invalidation is left and every response that was in the response FIFO at step 5, or that a stale entry released, has been taken by the DMA engine.
Each response FIFO place carries a flag for this.
Both pulses can come in either order.

Marking every live entry stale, not only those that overlap the range, is deliberate.
It covers an installed entry whose SRAM copy the sweep clears but whose stored result could still answer a later request at L3, and a result received before the invalidation but not yet installed, which would otherwise be written after the sweep.
The cost is a new walk for pages whose walk was in progress.

Overlap test
~~~~~~~~~~~~

A range and an entry are products over VA[63:12] (the reference on implicit prime computation, section 2).

* Range: with ``inv_s`` = 0 every position is cared for. With ``inv_s`` = 1 the don't-care positions are 12 up to and including the lowest zero of ``inv_addr[63:12]``. The mask of don't-cares is ``x XOR (x + 1)`` for ``x`` = ``inv_addr[63:12]``, which also gives the whole space when ``x`` has no zero.
* Entry: VA[47:20] is the tag, VA[19:12] the set index, and VA[63:48] equals VA[47]. Its don't-care positions are its page offset, VA[20:12] for 2 MB and VA[29:12] for 1 GB.

The two overlap when no position that both care about differs.
The way is cleared when they overlap and its PASID equals ``inv_pasid``, or ``inv_global`` is set.

Example: ``inv_addr[63:12]`` = 0x0_0000_7F00_07FF with ``inv_s`` = 1 has its lowest zero at VA[23], so VA[23:12] are don't-cares and the range is the 16 MB from 0x7F0_0000_0000.
A 4 KB entry for VA 0x7F0_0012_3000 overlaps it.
A 2 MB entry for VA 0x7F0_0120_0000 (VA[24] = 1) does not, and a 1 GB entry for VA 0x7F0_0000_0000 does.

Candidate sets are those whose index lies in the range's product restricted to VA[19:12], and those whose large-page flag is set.
A 4 KB entry can only overlap the range in a set of the first kind, because its set index is cared for.
A large entry can sit in any set, which is what the flag tracks.
The sweep issues one set a cycle, the lowest candidate above the set it issued last, found by a search over the 256 candidate bits within the cycle.
It ends at the first cycle that finds no candidate left, and the SRAM read and the overlap test follow in L1 to L3.
The flags are read as the sweep goes.
No install starts once the invalidation has arrived, and the drain lets the last one finish, so only the sweep itself changes a flag, and only in a set it has passed.

With N candidate sets, ``inv_done`` rises N + 4 cycles after the last drain cycle and ``req_ready`` one cycle later.
At an idle slice the drain takes one cycle, and ``req_ready`` is low for N + 7 cycles: one with the registered ``inv_valid``, one of drain, N that issue sets, one that finds no candidate left, two in which the last set passes L2 and L3, one in which the empty pipeline ends the sweep, and one to register ``req_ready``.
For example, a 4 KB invalidation with no large page in the slice has one candidate set and reopens lookups 6 cycles after the drain, so ``req_ready`` of an idle slice is low for 8 cycles (10 ns).
A range of 1 MB or more has all 256 sets and reopens lookups 261 cycles after the drain (263 cycles of ``req_ready`` low at an idle slice, 329 ns at 800 MHz).

Configuration requests
~~~~~~~~~~~~~~~~~~~~~~

A request of type 3 is a configuration access.
``pasid[19]`` = 1 writes, ``pasid[7:0]`` is the register index, and ``va[63:0]`` is the write data.
The canonical check does not apply to type 3, so write data with VA[47] set or VA[63:48] nonzero is passed on unchanged.
On slices 1 to 7 (by ``slice_id``) a type 3 request faults with cause 6 at R0.

On slice 0 the access closes lookups from R0, like an invalidation.
At L3 the slice pulses ``cfg_valid`` with ``cfg_write``, ``cfg_index`` and ``cfg_wdata`` and keeps the request's ``id``.
The top answers with exactly one ``cfg_rvalid`` pulse carrying ``cfg_rdata[51:0]`` and ``cfg_rfault``.
The answer waits until the response FIFO has a place, goes out as a response (``pa`` = ``cfg_rdata``, cause 6 when ``cfg_rfault``), and lookups reopen.
Configuration accesses therefore complete one at a time and in order.

Top
---

Walker
~~~~~~

The walker has eight walk slots.
It takes walk requests from the eight slices round-robin, one a cycle, into a free slot.
Each walk request passes one register stage in the central channel before the walker.

.. list-table:: Walk slot
   :header-rows: 1

   * - Field
     - Bits
   * - busy, no-insert
     - 2
   * - PASID, VA[47:12]
     - 20 + 36
   * - slice, entry
     - 3 + 5
   * - level (PASID table, 4, 3, 2, 1)
     - 3
   * - table address PA[51:12]
     - 40
   * - W (AND so far), XD (OR so far)
     - 2

A walk first searches the walk cache and starts from the deepest entry that matches, with that entry's table address, W and XD.
Without a match it starts at the PASID table.
With ``CTRL.wc_off`` = 1 the search matches nothing, so the walk starts at the PASID table and reads every level down to its leaf.
The walk cache samples ``wc_off`` in the first cycle of its two-cycle lookup.
With ``CTRL.enable`` = 0 a walk ends at once with cause 4 and no read.
Each step issues one AXI read of one 8-byte entry, with ``arid`` equal to the slot number, so each slot has at most one read outstanding.
The entry is taken from ``rdata[63:0]`` or ``rdata[127:64]`` by ``araddr[3]``, which the slot keeps.
The walk step formats, the leaf rule and the permission rule are given in the interface, section Page-table formats.

A walk ends with a fill on the fill bus: ``fill_slice``, ``fill_entry``, the leaf's PPN, size, ``fill_w`` (the AND of W over levels 4 to the leaf) and ``fill_x`` (the complement of the OR of XD), or ``fill_fault`` with cause 1, 4 or 5.
One fill goes out a cycle.
Walks that end in the same cycle leave round-robin, and the others wait in their slots.
The fill passes one register stage in the central channel and reaches all eight slices, and each slice takes the fills with its own number.

``CNT_WALKS`` counts every walk that a slot takes, including one that ends at once with cause 4.
``CNT_WALK_FAULTS`` counts fills with ``fill_fault`` set, and ``CNT_WC_HITS`` walks that started from a walk-cache entry.
A walk with ``CTRL.enable`` = 0 or with ``CTRL.wc_off`` = 1 starts from no entry, so ``CNT_WC_HITS`` does not count it.

Walk cache
~~~~~~~~~~

The walk cache has 16 fully associative entries of {valid, PASID, level, VA prefix, table address, W, XD}.
It holds PASID-table entries (no prefix) and non-leaf entries of levels 4 (VA[47:39]), 3 (VA[47:30]) and 2 (VA[47:21]).
W is the AND and XD the OR of those bits over every level down to the entry's own, because permissions combine across levels.
A walk that starts from a level-2 entry therefore gets the write and execute limits of levels 4 and 3 as well.

A present non-leaf entry read by a walk is inserted unless the slot is marked no-insert, an equal entry is present, or ``CTRL.wc_off`` is 1 in the cycle in which the read's result is formed.
The entry goes to the first invalid place, else to a rotating victim.
An invalidation drops every entry of its PASID (every entry when ``global`` is set) and marks no-insert every walk that started before it, in a slot or still in the walker's start stages, whether the walk searched the walk cache or passed it by with ``wc_off`` set.
A write to ``WC_FLUSH`` does the same for all entries.
So a walk that started before an invalidation or a flush inserts nothing, even when ``wc_off`` returns to 0 before its reads come back.
An insertion in the cycle of a drop is suppressed.

Invalidation controller
~~~~~~~~~~~~~~~~~~~~~~~

``ats_inv_*`` writes into a 4-deep asynchronous FIFO (Gray pointers, ``atc_sync`` synchronizers), and completions leave through a second 4-deep asynchronous FIFO to ``ats_cpl_*``.
Both FIFOs sit in the west margin.
The controller in the ``clk`` domain runs one invalidation at a time.

#. It takes the next invalidation from the FIFO.
#. It toggles the sequence bit, clears its sixteen sticky flags (``inv_done`` and ``inv_drained`` for each slice), drops the walk-cache entries of the PASID and marks the walks in progress no-insert.
#. It broadcasts the pulse with ``inv_seq`` through one register stage in the central channel.
#. It sets a flag for each ``inv_done`` or ``inv_drained`` pulse whose sequence bit equals the current one.
#. When all sixteen flags are set and the completion FIFO has a place, it writes ``itag`` into it, counts the completion in ``CNT_INVALIDATIONS``, and returns to step 1.

A slice's ``inv_drained`` comes only after the fills of all the entries that the invalidation marked stale, which are every entry live when it reached the slice and every entry allocated during the drain.
With the no-insert marking, no walk that started earlier can write a slice cache or the walk cache once the completion goes out.
The pulses carry the sequence bit and the flags are cleared at each broadcast, so no signal left over from one invalidation can complete the next.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers and their fields are given in the interface, section Configuration registers.
They sit in the central channel beside the walker.
``cfg_*`` from slice 0 passes one register stage each way in the central channel.
The register block answers each access in the cycle after it arrives, with the value after the access or with ``cfg_rfault`` for an undefined index or a write to a read-only register.
A change of ``PT_BASE``, ``CTRL.enable`` or ``CTRL.wc_off`` applies to walks that start after the write, because the walker reads them at the start of a walk.
``wc_off`` is one more register on the settings clock gate beside ``enable``.
A change of ``PT_BASE`` leaves the walk cache as it is, so its PASID-table entries still point into the old table until software writes ``WC_FLUSH``.
``cfg_rvalid`` of slices 1 to 7 is tied to 0.

Pass-through
~~~~~~~~~~~~

``pt_in[575:0]`` is registered in the west margin and again in the east margin, and the second register drives ``pt_out[575:0]``.
The bus has no reset and no enable.
The wires between the two registers cross the die on M6, about 580 um, in one cycle, with repeaters in the three vertical channels.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty setup / hold
     - Drives
   * - ``clk``
     - 800 MHz (1,250 ps)
     - 100 MHz (10.0 ns)
     - 35 ps / 8 ps
     - the slices and every top flop but the message side of the two FIFOs
   * - ``msg_clk``
     - 500 MHz (2,000 ps), asynchronous to ``clk``
     - 100 MHz (10.0 ns)
     - 60 ps / 8 ps
     - the write side of the invalidation FIFO, the read side of the completion FIFO

SDC clock names equal the port names.
In ``shift`` mode ``scan_en`` = 1.
In ``func`` mode ``scan_en`` = 0 is set by case analysis.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The only crossings are the two asynchronous FIFOs, the two reset inputs and the two synchronizers of the FIFO resets (section Resets).
Every path between ``clk`` and ``msg_clk`` flops gets ``set_max_delay -ignore_clock_latency`` of 1,250 ps, one period of the faster clock, and ``set_false_path -hold``.
The bound keeps the skew between Gray pointer bits under one period of the faster clock, and the FIFO data is stable for at least two destination cycles before the pointer that publishes it arrives.
``rst_n`` and ``msg_rst_n`` are asynchronous inputs.
Each gets a bound of one period of its own clock from the pin to its synchronizers, and no hold check.

Resets
~~~~~~

Each clock domain has its own reset input, active low and asynchronous at the top's pin.
``rst_n`` (south edge) resets the ``clk`` domain and ``msg_rst_n`` (west edge, from the PCIe controller) the ``msg_clk`` domain.
The ports' behaviour at each reset is given in the interface, section Clocks and resets.
This section gives the structure behind it.

.. list-table:: Reset synchronizers in the top
   :header-rows: 1

   * - Instance
     - Module, clock
     - Input
     - Output and use
   * - ``u_core_reset_sync``
     - ``atc_reset_sync``, ``clk``
     - ``rst_n``
     - ``core_rst_n``: every ``clk`` register of the top, each slice's ``rst_n``, the ``clk`` side of the FIFO handshake, and ``m_axi_arvalid`` and ``m_axi_rready`` at once
   * - ``u_message_reset_sync``
     - ``atc_reset_sync``, ``msg_clk``
     - ``msg_rst_n``
     - ``message_rst_n``: with ``message_core_rst_n``, closes the ``msg_clk`` side of both FIFOs
   * - ``u_core_reset_message_sync``
     - ``atc_reset_sync``, ``msg_clk``
     - ``rst_n``
     - ``message_core_rst_n``: ``rst_n`` seen in the ``msg_clk`` domain; resets the handshake's ``msg_clk`` registers and drives ``ats_core_reset``
   * - ``u_fifo_core_sync``
     - ``atc_sync``, ``clk``
     - ``message_fifo_request``
     - ``core_fifo_open``: opens the ``clk`` side of both FIFOs
   * - ``u_fifo_message_sync``
     - ``atc_sync``, ``msg_clk``
     - ``core_fifo_open``
     - ``message_fifo_ack``: the ``clk`` side's state, seen in ``msg_clk``

An ``atc_reset_sync`` asserts its output at once and releases it on the second rising edge of its clock.
Its two flops are the only ones with an asynchronous reset, because no ASAP7 scan flop has one.
An assertion that reaches their reset pins is caught however short it is, and the output stays low until the second edge after the input rises.
An ``atc_sync`` is a plain two-flop synchronizer, so it asserts and releases on its clock's edges.
Every other flop resets synchronously.

An output of ``atc_reset_sync`` falls asynchronously and reaches flops that reset synchronously.
Such a flop resets at the first edge after the fall, or one edge later when the fall lands in its setup window, and its reset holds from then on.
These are reset-domain crossings inside one clock domain, not clock-domain crossings, and sign-off's crossing check does not judge them.
They are safe because the reset stays low for at least one more edge, so every register that saw it late resets at that edge.
The bench asserts ``rst_n`` at five phases of the ``clk`` period (case ``reset_assert_phase``).

Slices
^^^^^^

``core_rst_n`` reaches each slice's ``rst_n`` pin through a buffer spine along the central channel.
The slice's ``rst_n`` asserts asynchronously, when ``core_rst_n`` falls, and releases on a ``clk`` edge.
The slice registers it once in ``local_rst_n``, placed beside its DMA ports, and every register of the slice resets on ``local_rst_n``.
``local_rst_n`` takes the assertion as the first stage of a synchronizer does: at the edge after the fall it is low, or it resolves to either value and is low one edge later.
``req_ready`` is ``req_ready_q`` AND ``local_rst_n``, and ``rsp_valid`` is the response queue's output register AND ``local_rst_n``.
Both therefore fall one ``clk`` edge after the assertion reaches the slice, and the slice's logic resets at the edge after that.
A request transferred at the edge where ``req_ready`` falls enters a slice that is not yet in reset, and the reset discards it one edge later.
No transfer is accepted at an edge where the slice's logic is in reset.
The slice leaves reset one ``clk`` edge after the top's ``clk`` logic.
``req_ready_q`` is computed first at that edge, so ``req_ready`` rises one edge later, at ``clk`` edge 4 after ``rst_n`` rises.

The reset spine ends at ``local_rst_n``, so it is a register-to-register path of one ``clk`` period.
``local_rst_n`` drives the DMA port gates and the reset of every slice register in the same period.
The layout's repair builds its buffer tree, and no copy of the register is made.
The paths into slice registers have the ``clk`` period less setup; the paths to ``req_ready`` and ``rsp_valid`` have the output budget of the slice's constraints (700 ps), required at 807.75 ps at SS.
Sign-off's slack check times both at every corner.
The placed slice read +454.5 ps from ``rst_n`` to ``local_rst_n`` and +258.0 ps from ``local_rst_n`` to ``req_ready`` (finding L5).
The routed slice of the release run of commit 57ffe86 reads +303.5 ps into ``local_rst_n``, +147.6 ps to ``req_ready`` and +142.5 ps to ``rsp_valid`` at SS, and hold +42.6 ps at FF at worst (``runs/records/f18_local_reset.rst``).
Before this register the spine ran through the slice's AND gate to the DMA port within the port's 500 ps budget, and flat timing read -21.9 ps on that path (finding L5).
``m_axi_rready`` is still ``core_rst_n`` itself, a path inside the top, and ``m_axi_arvalid`` is its address register AND ``core_rst_n``, so both fall at once.

FIFO resets
^^^^^^^^^^^

Either reset empties both asynchronous FIFOs, on both sides.
Each side is first closed, so that its handshakes stop, and its pointers are reset only while the other side is closed.
A pointer that jumps to zero changes several Gray bits at once, and the other side must not sample it while it is open.
The two sides follow a four-phase handshake of ``message_fifo_request`` (``msg_clk``) and its acknowledge ``message_fifo_ack``, which is ``core_fifo_open`` seen in ``msg_clk``.

- ``message_fifo_open`` is ``message_rst_n`` AND ``message_core_rst_n``. It falls at once at either reset.
- The ``msg_clk`` side is open while ``message_fifo_open`` and ``message_fifo_request`` are both high. Closed, it holds ``ats_inv_ready`` and ``ats_cpl_valid`` low, and clears the completion register behind ``ats_cpl_valid``.
- ``message_fifo_request`` changes only at an edge where it equals ``message_fifo_ack``, and then takes the value of ``message_fifo_open``. It is the one signal that crosses to ``clk``.
- ``core_fifo_open`` is ``message_fifo_request`` seen in ``clk``. It opens the ``clk`` side, and while it is low the ``clk`` side's pointers and synchronizers reset. The invalidation FIFO then shows no word to the controller, and the completion FIFO takes none.
- The ``msg_clk`` side's pointers and synchronizers reset while ``message_fifo_request`` and ``message_fifo_ack`` are both low, that is once the ``clk`` side has been seen closed after the request fell.

After ``msg_rst_n`` the request falls only once the ``clk`` side has acknowledged the last opening, so a reset that comes soon after a release still waits for the ``clk`` side to close before the ``msg_clk`` side's pointers jump (finding F1).
An assertion of any length holds ``message_fifo_open`` low for at least one ``msg_clk`` edge, and ``message_fifo_close`` keeps it until the request has fallen, so the ``msg_clk`` side stays closed until the handshake has run and a short reset empties both FIFOs too (finding F2).
A ``msg_clk`` that stops during the reset holds the handshake where it is; the ``msg_clk`` side stays closed and resumes the handshake when the clock runs again.
Two assertions in the RTL check the rule in every simulation: at a ``msg_clk`` edge where the ``msg_clk`` side's pointers reset, ``core_fifo_open`` is low, and at a ``clk`` edge where ``core_fifo_open`` falls, the ``msg_clk`` side is closed.

``rst_n`` resets both sides at once instead.
``message_core_rst_n`` closes the ``msg_clk`` side at once and resets the request and the acknowledge, and ``core_rst_n`` resets ``core_fifo_open``.
Both paths from the pin are bounded by one ``clk`` period (1.25 ns), so the two sides reset within one period of each other. A value that the ``clk`` side's first stage samples in between leaves the second stage only at the edge where the ``clk`` side closes, and the ``msg_clk`` side's synchronizers are already in reset when the ``clk`` side's pointers jump.
The ``clk`` domain is in reset itself, so no logic there acts on the ``clk`` side's change.

On release, the ``msg_clk`` side opens first, with its pointers at zero, at ``msg_clk`` edge 3 after the later rise, and the ``clk`` side opens two or three ``clk`` edges later.
An invalidation written in between waits in the FIFO.

Invalidation controller
^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` resets the controller with the rest of the ``clk`` domain, so an invalidation in progress stops, and the slices and the walk cache are cleared with it.
``core_fifo_open`` falls at ``clk`` edge 1 or 2 after the assertion, so the invalidation FIFO's ``clk`` side pops no word after that edge.
``ats_core_reset`` is NOT ``message_core_rst_n``, and tells the PCIe controller that every invalidation without a completion is lost.

At ``msg_rst_n`` alone the controller keeps running.
When ``core_fifo_open`` is low while an invalidation is in progress, the controller sets ``completion_drop``.
That invalidation then runs to its end in the slices and the walk cache, and the controller finishes it without writing a completion.
Until ``core_fifo_open`` falls, the controller can take the invalidation at the head of the FIFO, which then also runs without a completion.
``CNT_INVALIDATIONS`` counts completions written into the completion FIFO.
A dropped one is not counted, and one written before the assertion and discarded by it is counted.

Minimum lengths
^^^^^^^^^^^^^^^

A two-flop synchronizer passes a change in at most three periods of its clock: up to one period to its first sampling edge, one more when that edge falls within the setup window, and one for the second flop.
The minimum lengths follow from the longest chain that each reset must pass before every register it clears has reset and the FIFO handshake is back at rest.
Each chain starts at the pin, with the bound of the constraints from the pin to the reset synchronizers.
Below, T\ :sub:`c` is the longest ``clk`` period and T\ :sub:`m` the longest ``msg_clk`` period; at the ``func`` frequencies they are 1.25 ns and 2.0 ns.

.. list-table:: ``msg_rst_n`` alone, from its assertion, worst start: the request has just risen after a release
   :header-rows: 1

   * - Step
     - Periods
     - Latest (ns)
   * - Pin to ``u_message_reset_sync``, the constraints' bound
     - 1 T\ :sub:`m`
     - 2.0
   * - ``u_fifo_core_sync`` opens the ``clk`` side for the earlier request
     - 3 T\ :sub:`c`
     - 5.75
   * - ``u_fifo_message_sync`` acknowledges it
     - 3 T\ :sub:`m`
     - 11.75
   * - ``message_fifo_request`` falls
     - 1 T\ :sub:`m`
     - 13.75
   * - ``u_fifo_core_sync`` closes the ``clk`` side, its pointers reset one ``clk`` period later
     - 3 T\ :sub:`c`
     - 17.5
   * - ``u_fifo_message_sync`` shows the ``clk`` side closed
     - 3 T\ :sub:`m`
     - 23.5
   * - ``msg_clk`` side pointers reset
     - 1 T\ :sub:`m`
     - 25.5

The chain is 9 T\ :sub:`m` + 6 T\ :sub:`c`, 25.5 ns.
From the usual start, with the handshake at rest, the first two steps drop out, the request falls within 2 T\ :sub:`m` of the pin bound (setup window included), and the chain is 7 T\ :sub:`m` + 3 T\ :sub:`c`, 17.75 ns.
The minimum length of ``msg_rst_n`` is 26 ns (13 ``msg_clk`` periods), which leaves 0.5 ns beyond the worst chain.

.. list-table:: ``rst_n`` alone, from its assertion
   :header-rows: 1

   * - Step
     - Periods
     - Latest (ns)
   * - Pin to both reset synchronizers, the constraints' bound
     - 1 T\ :sub:`c`
     - 1.25
   * - ``msg_clk`` side's pointers, request and acknowledge reset, setup window included
     - 2 T\ :sub:`m`
     - 5.25
   * - ``clk`` registers of the top, ``core_fifo_open`` and ``local_rst_n`` reset, setup window included
     - 2 T\ :sub:`c`
     - 3.75
   * - Slice registers and the ``clk`` side's pointers reset
     - 1 T\ :sub:`c`
     - 5.0

The chain is 1 T\ :sub:`c` + 2 T\ :sub:`m`, 5.25 ns.
The minimum length of ``rst_n`` is 24 ns, which leaves 18.75 ns beyond the chain, for the DMA engines and for the AXI slave's discard of outstanding reads, which must also end before ``rst_n`` rises (integration notes).

When both resets are low together, ``rst_n`` resets the handshake and both sides directly, so everything is reset 5.25 ns after the assertion of ``rst_n``, or at the end of the chain of ``msg_rst_n`` when that comes first.
Both minimum lengths still apply.
A clock slower than its ``func`` frequency lengthens each chain by the count of its periods above; the minimum lengths then grow in the same proportion.

Start state
^^^^^^^^^^^

``rst_n`` alone resets every control register of both domains: the ``msg_clk`` side of the FIFOs, the handshake and the completion register follow through ``message_core_rst_n``.
So a reset of ``rst_n`` at its minimum length brings the block to its reset state from any start state.
The outputs that ``core_rst_n`` and ``message_core_rst_n`` gate (``ats_inv_ready``, ``ats_cpl_valid``, ``ats_core_reset``, ``m_axi_arvalid``, ``m_axi_rready``) take their reset values at the assertion, with no clock edge, because the reset synchronizers' flops reset asynchronously.
At power-up both clocks must run for the minimum length of ``rst_n`` before it rises.
The SRAM contents, the FIFO words, the pass-through bus and the data registers that a valid bit qualifies are not reset.
These are the registers behind the payload outputs that the interface lists as unknown after reset.
``msg_rst_n`` alone resets the ``msg_clk`` domain and both FIFOs, but not the ``clk`` domain.
The run ``make reset-random`` starts the RTL from random register values and checks these outputs from the assertion on (case ``reset_power_up_random``).

Scan
----

Each slice has four scan chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top has four chains of its own.

.. list-table::
   :header-rows: 1

   * - Top port bits
     - Chains
     - Flops (estimate)
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, k = 0 to 7
     - slice k, chains 0 to 3
     - about 1,350 each
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - top, ``clk`` flops
     - about 1,600 each
   * - ``scan_in[35]``, ``scan_out[35]``
     - top, ``msg_clk`` flops
     - about 350

Each chain holds flops of one clock only, so no chain crosses between clocks.
A chain never ends on a synchronizer's first stage.
The synchronizer flops (``atc_reset_sync`` and ``atc_sync``) are not on a chain, and ``rst_n`` and ``msg_rst_n`` are held high during shift.
Each slice's ``local_rst_n`` is an ordinary scan flop.
Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``atc_clock_gate``, with SE on ``scan_en``.
The scan ports stand in the RTL of both levels, with the outputs tied low until the chains are stitched.
The flops are swapped for scan flops after the floorplan and stitched by location after a first global placement.
``scan_en`` gets a buffer tree at each level.
At 100 MHz the longest chain (about 1,600 flops) shifts in about 16 us.

Clock gates cover the groups that load rarely and whose enable is not on the longest path: the response FIFO places, the fill result fields of the miss table, the walk slots, the walk-cache entries and the configuration registers.
The miss table's allocated fields and the pool slots load through enables in the data path, because their enable is the end of the L3 compare-and-allocate path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro
     - ``fakeram_256x128``, 32 in all, four a slice, one a way
   * - Size
     - 16.72 x 84.0 um, pins on the left edge on M4
   * - Clock to output
     - 218 ps
   * - Setup, hold
     - 50 ps, 50 ps
   * - Views
     - one for every corner, derated by 10%
   * - Switching inputs
     - 102 a macro (8 address, ``ce_in``, ``we_in``, 92 data), 408 a slice

Data bits [127:92] are tied to zero, so only 92 data inputs switch.
The kit's model of ``fakeram_256x128`` ORs each write into the old word and starts at X.
The project's own model of the macro overwrites the word, with the same ports, and every RTL and netlist simulation uses it.
With the kit's model, a page that refills the way of another page would become the OR of both words and never match again.
The walk cache, miss tables, pools and FIFOs are flops.

Floorplan
---------

.. list-table:: Die
   :header-rows: 1

   * - Direction
     - Sum
     - Total
   * - East-west
     - 12 + 4 x 133 + 3 x 12 + 12
     - 592 um
   * - North-south
     - 12 + 133 + 12 + 133 + 12
     - 302 um

The die is about 592 x 302 um (2:1, long side east-west), and every channel and margin is 12 um wide.
The outline is set from the measured cell area at the first full pass and then frozen.
Slice k sits in column k/2 (integer division), in the north row when k is even.

.. list-table:: Slice placement (die coordinates of the lower left corner, um)
   :header-rows: 1

   * - Slices
     - x
     - y
     - Orientation
   * - 0, 2, 4, 6
     - 12, 157, 302, 447
     - 157
     - MX
   * - 1, 3, 5, 7
     - 12, 157, 302, 447
     - 12
     - R0

The slice is laid out with its interface edge north.
The north row is mirrored about X, so every slice's interface edge faces the central channel (y 145 to 157).

Inside the slice
~~~~~~~~~~~~~~~~

The slice die is 142.56 x 142.56 um, with a 140.40 x 140.40 um core 1.08 um inside it.
The four SRAMs stand in a row along the south edge, away from the interface, in two mirrored pairs.
In each pair the west SRAM is turned (R180) and the east one flipped (MX), so that both pin edges face a shared channel of 20 um that holds that pair's part of the compare.
Both are upside down, so the read-data pins lie at the top of the channel, next to the logic above the SRAMs.

.. list-table:: SRAMs (slice coordinates, um, from the final layout of ``make -f tools/slice.mk slice-final``)
   :header-rows: 1

   * - Way
     - x
     - y
     - Orientation
     - Pins face
   * - 0
     - 12.253 to 28.973
     - 1.08 to 85.08
     - R180
     - east
   * - 1
     - 48.973 to 65.693
     - 1.08 to 85.08
     - MX
     - west
   * - 2
     - 76.867 to 93.587
     - 1.08 to 85.08
     - R180
     - east
   * - 3
     - 113.587 to 130.307
     - 1.08 to 85.08
     - MX
     - west

The way select, the physical address and L3 sit above the SRAMs.
The miss table, the pool and the response FIFO sit between them and the interface edge, in the 56 um above the SRAMs.
All 506 signal pins of the slice are on the interface edge, on M5, 0.084 um long, at a step of two M5 tracks (0.096 um), from x = 19.296 to 138.912 um.
The top reaches them on M5 from the central channel: an M6 blockage 1 um wide over each interface edge keeps M6 via pads off the pins.

Top channels
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Central channel, middle
     - walker, walk cache, invalidation controller, configuration registers, the fill and invalidation broadcast stage, the walk-request stages
   * - West margin
     - both asynchronous FIFOs and their synchronizers, the reset synchronizers, the first pass-through stage
   * - East margin
     - the AXI interface flops, the second pass-through stage
   * - Vertical channels
     - pass-through repeaters, DMA wire repeaters where needed

The row segments in the vertical channels and in the west and east margins are 12 um long.
The stock tap step places no tap in a segment under 14 um beside a macro, so the floorplan script finds every row segment by a query of the rows and puts taps in each.
The walker group holds about 3,300 flops and 4,000 other cells, about 1,600 um² (estimate), so it spans about 270 um of the central channel at 50% density.

The top's pins follow the data flow.
The north edge holds the DMA ports, the west edge the ATS ports, ``msg_clk`` and ``pt_in``, the east edge ``pt_out`` and the AXI master, and the south edge the clock, reset and scan pins.
The integration notes list them.
DMA ports leave the north edge above their slice's column, slice 2c on the west half of column c and slice 2c+1 on the east half.
They reach the slice over the north-row slice on M7.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1 to M5
     - signals and supply, straps on M5
     - signals and supply in the channels
   * - M6, M7
     - none
     - signals (pass-through on M6, DMA wires on M7), via stacks from M8 to the slices' M5 straps
   * - M8, M9
     - none
     - supply mesh only, bumps on M9

Clocking plan
-------------

``clk`` enters at the middle of the south edge and rises in the middle vertical channel to the central channel.
There it branches east and west to the four points where the clock pins of each column's two slices face each other, and to the margins.
Each slice's clock pin is fed early by the slice's own insertion delay (planned 250 ps, an estimate), so the slice's flops and the top's flops share one mean arrival.
``msg_clk`` enters on the west edge and feeds only the west margin.

Inside the slice the tree is built to the flops.
The SRAM clock pins are taken off the tree before the clock tree step and hung on a branch that arrives ahead of the flops that launch their inputs.
The plan asked for about 60 ps of advance.
The final slice layout of ``make signoff`` on commit 9d1e829 measures less, by ``make -f tools/slice.mk slice-clock-report`` (``runs/clock_reports.txt``).
The advance is the SRAM clock pin's arrival against the mean arrival of the 102 flops that launch that SRAM's shortest input paths, with extracted wires in ``func`` mode.

.. list-table:: SRAM clock advance and hold on the SRAM inputs, final slice layout of 9d1e829
   :header-rows: 1

   * - Corner
     - Advance, ways 0 to 3
     - Worst hold slack on the 138 inputs of each SRAM, ways 0 to 3
   * - SS
     - 22.7, 45.9, 39.1, 38.8 ps
     - 172.3, 195.2, 198.4, 201.5 ps
   * - TT
     - 11.7, 20.7, 14.5, 14.2 ps
     - 92.5, 100.7, 105.5, 107.6 ps
   * - FF
     - 6.2, 8.8, 3.4, 3.0 ps
     - 48.2, 50.0, 55.4, 55.3 ps

The TT figures come from ``build/flow_slice/clock_report_TT.txt`` of the same run; ``runs/clock_reports.txt`` keeps SS and FF.
The hold slack is the timer's, with the SRAM view's hold time and the SDC's 8 ps hold uncertainty.

* SRAM input hold: the least margin is 48.2 ps, at FF on way 0. Eight hold buffers stand ahead of SRAM inputs, against 2,286 in the whole slice, so the inputs need no delay chains. A branch 60 ps late instead would need 50 + 60 + 8 = 118 ps of delay on each of the 408 inputs at FF.
* ``rd_out`` hold: the plan's 136 ps of margin took 60 ps of advance from the fastest output (218 ps less 10%, 196 ps). With less advance the output arrives later against its capture flops, so that margin grows. Sign-off's hold check of the slice passes at every corner.
* Setup: the read starts 22.7 to 45.9 ps earlier in the lookup cycle at SS, not the planned 60 ps, and the SRAM inputs give up the same amount on paths that are short. The setup figures in the Timing budget below keep the plan's 60 ps. The slice's sign-off on 9d1e829 meets setup with +64.2 ps at SS (``runs/signoff_atc_slice.txt``).

Timing budget
-------------

All figures are at SS, 0.63 V, 100 C with 5% OCV, and are planned estimates until the runs named in section Review findings measure them.

.. list-table:: One ``clk`` cycle
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -35
   * - Flop setup
     - -30
   * - Left for clock to output, logic and wire
     - 1,185

.. list-table:: Lookup cycle (L2)
   :header-rows: 1

   * - Item
     - ps
   * - SRAM clock to output, 218 + 10% derate - 60 early branch
     - 180
   * - Masked compare
     - 150
   * - Way select and physical address
     - 150
   * - Wire
     - 100
   * - Total
     - 580
   * - Margin to 1,185
     - 605

.. list-table:: Miss-table compare-and-allocate (L3, ``MT_ENTRIES`` = 24)
   :header-rows: 1

   * - Item
     - ps
   * - Clock to output
     - 50
   * - 56-bit compare against 24 entries
     - 120
   * - Live and stale qualification, any-match
     - 90
   * - Entry and slot choice, load enables of one entry and one slot
     - 130
   * - Load multiplexer
     - 30
   * - Wire
     - 200
   * - Total
     - 620
   * - Margin to 1,185
     - 565

The free-entry and free-slot choices depend only on flops, so they run beside the compare and are not in series with it.
The compare-and-allocate is the longest planned path in the slice.
The SRAM inputs have 1,250 - 60 - 50 - 35 = 1,105 ps from their launch flops, and those flops sit beside the pins.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every path between the top's logic and a slice runs flop to flop.
A near port meets a top register in the channel beside the slice's interface edge.
A broadcast port meets one in the middle of the central channel, up to 300 um away, where fills and invalidations take their one register stage before they fan out.
The DMA ports meet the top's pins, with no top register between.
The budgets below are the slice SDC's port delays, counted from the mean clock arrival at the registers.
The top gets the rest of the period, and each level applies the 35 ps uncertainty in its own check.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Delay outside the slice
     - Left inside the slice
   * - Near: ``mreq_*``, ``cfg_*``
     - 500 ps (40%), in and out
     - 715 ps
   * - Broadcast: ``fill_*``, ``inv_*``, ``rst_n``, ``slice_id``, ``scan_*``
     - 700 ps (56%), in and out
     - 515 ps
   * - DMA inputs: ``req_*``, ``rsp_ready``
     - 650 ps (52%)
     - 565 ps
   * - DMA outputs: ``rsp_*``, ``req_ready``
     - 700 ps (56%)
     - 515 ps

The top side of a near port needs about 180 ps (clock to output, up to 140 um of wire, 30 ps of skew between the levels), and of a broadcast port about 430 ps (300 um of repeated wire on M6 and M7 and the fan-out to eight slices).
The DMA budgets are the top port budgets of the integration notes plus 200 ps for the wire from the north edge to the slice pin (about 150 um on M7).
The slice side of every port is a port buffer, up to 130 um of wire and the port register, about 200 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT cells.
Repair may use SLVT only on paths that miss, and SLVT cells stay at or below 35% of the cells at each level.
The project's own check counts them on the routed netlist.

Area
----

.. list-table:: Slice core at 53% utilization (cells, taps and SRAMs over the core)
   :header-rows: 1

   * - Item
     - um²
   * - Core, 133 x 133 um
     - 17,689
   * - At 53%
     - 9,375
   * - SRAMs, 4 x 16.72 x 84.0 um
     - 5,618
   * - Left for cells and taps
     - 3,757
   * - Taps, about 4,000 of 0.029 um² (estimate)
     - 120
   * - Left for cells
     - 3,637

The slice's flops are counted from the plan at ``MT_ENTRIES`` = 16, the planned value; the synthesized slice at 20 has 6,539 registers.
The measured area replaced this estimate: the slice core is 140.40 x 140.40 um (``runs/atc_slice_outline.rst``).

.. list-table:: Slice flops (estimate)
   :header-rows: 1

   * - Group
     - Flops
   * - Valid bits and large-page flags, 256 x (4 + 1)
     - 1,280
   * - Miss table, 16 x 106
     - 1,696
   * - Parking pool, 32 x 28
     - 896
   * - Response FIFO, 8 x 66
     - 528
   * - Pipeline R0 to L3 and skid buffer
     - 490
   * - Port registers, fill queue, configuration and control
     - 540
   * - Total
     - 5,430

As scan flops (``SDFHx1_ASAP7_75t_R``, 0.3645 um²) they take 1,979 um².
That leaves 1,658 um² for about 18,600 other cells, 0.089 um² each, about the size of a ``NAND2x1_ASAP7_75t_R`` (0.0875 um²).
The plan is tight.
Each 100 um² of cells over the budget adds 0.7 um to the slice side (100 / (0.53 x 2 x 133)), and 2.8 um to the die's width.
The valid-bit flops and the miss table are the largest groups, and ``MT_ENTRIES`` moves the slice by about 400 cells an entry (162 flops with their load multiplexers and a 56-bit compare).

The top has 37,272 um² outside the slices (178,784 um² of die less 8 x 17,689 um²).
Its 16,000 cells (about 5,100 flops, 1,152 of them in the pass-through) take about 2,800 um² (estimate).
Its channels are limited by routing, not by cell area.

Power and IR drop
-----------------

The static IR drop limit is 2% per rail in total, shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 2%
     - Grid
   * - Top
     - 1.5%
     - M8/M9 mesh from the bumps to the via stacks on each slice's M5 straps: five 2 um M9 straps under each bump column, stacks of 6 cut rows
   * - Slice
     - 0.5%
     - M5 straps of 0.12 um, one of each rail every 2.7 um, to the M1 rails

Each SRAM is assumed to draw 3 mW, 96 mW for the 32.
The planned power density is 1.1 to 1.65 W/mm² (an estimate), about 0.20 to 0.30 W over the 0.179 mm² die.
Bumps of 16 um sit on M9 at a 50 um pitch for each rail, with the VSS grid offset by 25 um in x and y from the VDD grid.
Each bump is given to the analysis as points along the M9 straps of its rail under its pad, never as one point and never as all straps.
A single point per bump concentrates the current and reads 1.8 to 2.8% at the top (estimate), over the top's share.

Flow and correlation
--------------------

The flow is OpenROAD-flow-scripts with the project's own Tcl hooks for the floorplan and macro placement, the power grid, scan swap and stitch, the clock tree and repair.
The slice is laid out first.
The top reads its abstract and timing views, one corner a session.
Flat timing across the levels is checked by the project's own script.

The technology set-up is generated from the installed kit at build time and only removes cells or tightens rules.
It carries a don't-use list, a clock-cell list, per-layer RC for placement and global-route estimates fitted to OpenRCX extraction, and a setup and hold margin for each stage.
Its targets are the requirements, section Flow bring-up.

.. list-table::
   :header-rows: 1

   * - Correlation target
     - Limit
   * - Slice, 500 worst setup paths, global-route estimate against extracted delay
     - within 8%
   * - Top, same layer values without refitting
     - within 10%
   * - Final run, endpoints meeting their stage margin at global route
     - every one meets setup at sign-off

Verification
------------

The self-checking top-level testbench is written from this specification and the interface by an engineer other than the RTL's author.
Its runs are named by their plusargs.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - sustained hits on all eight slices, measures hits per cycle, hit latency and pass-through latency, gives the activity for power
   * - ``test=refill``
     - one way refilled with several pages, every lookup checked against the reference model
   * - ``test=stream``
     - one page streamed across its fill cycle, every response checked; case ``walk_order``: an engine streams misses to new pages behind one walk-cache entry for 3,200 cycles at 80 cycles of AXI latency, and its longest wait must stay within ``MT_ENTRIES`` + 1 walks of the walk rate
   * - ``test=pool``
     - slow memory, one page past the pool size and more distinct pages than ``MT_ENTRIES``
   * - ``test=rsp_stall``
     - ``rsp_ready`` held low while ``MT_ENTRIES`` walks finish
   * - ``test=walkcache``
     - W = 0 and XD = 1 at upper levels, walks of neighbouring pages through the walk cache, and ``CTRL.wc_off``: every read of each walk from the PASID-table entry down, ``CNT_WC_HITS``, walk-cache hits again once the bit is cleared, and writes of the bit with walks in flight
   * - ``test=inval``
     - invalidations during queued fills, parked requests, installed entries with parked requests and ``rsp_ready`` low, back to back; case ``inv_sweep``: the cycles of ``req_ready`` low at idle slices for one, four, five and 256 candidate sets, the single sets at 00h, 11h and so on to ffh; case ``drain_match``: a request in an invalidation's drain to a page whose walk is outstanding, with the invalidation 0 to 12 cycles before the first request, walks the page once; case ``drain_drop``: a request taken at the edge at which the invalidation reaches the slice, just as the fill of its page's entry releases the entry's one parked request, waits in the skid buffer and reaches L3 after the entry's install is dropped, and must still park on the entry and take its result, so the page walks once (the fill against the invalidation over 8 by 7 offsets, a request taken after the sweep walking again)
   * - ``test=faults``
     - every fault cause, at each level of the walk
   * - ``test=config``
     - every register, undefined indices, writes to read-only registers, write data with VA[47] set
   * - ``test=reset``
     - both resets together at their minimum lengths, in mid-traffic, with AXI reads outstanding, and an access in the first cycle after reset; then five cases with ``msg_rst_n`` driven apart from ``rst_n``: ``core_traffic`` (``rst_n`` alone in mid-traffic with walks outstanding and invalidations accepted; T1, T5), ``message_traffic`` (``msg_rst_n`` alone in mid-traffic; T6, T9), ``first_access`` (a DMA request and an invalidation in the first cycle after each reset; T8), ``minimum`` (24 ns and 26 ns, alone, together, in both orders, and each asserted in ``clk`` cycles 0 to 5 of the other's release; T3, T4, F16), ``crossing`` (each reset alone swept over the first 12 ns after an invalidation is accepted and the last 12 ns before its completion; T7); then seven cases of findings F1 to F15: ``reset_reassert_release`` (each reset again in each 2 ns of the first 16 ns after a reopening; F1, F3), ``reset_short_pulse`` (resets of 2.5 to 12.5 ns, a short ``msg_rst_n`` just after a reopening, ``msg_clk`` held during ``msg_rst_n``; F2), ``reset_message_cpl_edge`` (completions held with ``ats_cpl_ready`` low at each reset, and ``CNT_INVALIDATIONS``; F4, F12, F15), ``reset_core_inv_window`` (invalidations offered without pause at ``rst_n``, resent on ``ats_core_reset``; F5, F6), ``reset_core_axi_edge`` (a read address held at ``rst_n``; F8), ``reset_assert_phase`` (``rst_n`` at five phases of the ``clk`` period; F9), ``reset_message_head_word`` (invalidations waiting at ``msg_rst_n``; F7, F11). The start from an unknown state is the four-state reset check's (``make check-reset-x``), and the start from random register values is ``make reset-random`` (F13), not this run's
   * - ``test=retry``
     - a faulting page retried without pause, then mapped
   * - ``test=random``
     - random traffic, invalidations and configuration accesses against the reference model

Assertions in the slice RTL check that no pool slot outlives its entry (R2), that L3 always finds an entry and a slot (R3), and that no fill is dropped (R4).
An assertion in the top checks that each completion follows the done and drained pulses of every slice for its sequence bit (R7).

Review findings
---------------

Each finding of the design review is settled in this plan and held by a run.
A finding stays open until that run shows it.
Findings L1 to L6 were turned up later by the runs themselves.
Findings T1 to T9 come from working the reset cases through the split resets; ``test=reset`` shows them in its five reset cases. Findings F1 to F18 come from an independent review of the reset rules; the design review gives each one's fix and the run that shows it, and the table below their state.
Findings W1 to W5 come from an independent review of the ``wc_off`` change; their bench states are from sign-off's bench check in run 11 (``runs/records/release.rst``).
The bench states are from the twelve top runs in Verilator on the RTL of commit 574f60c, those of T1 to T9 and F1 to F18 from sign-off's bench check on the RTL of commit adc8271; the layout states from the runs named in the README.

.. list-table::
   :header-rows: 1

   * - Finding
     - Settled in
     - Shown by
     - State
   * - R1 kit SRAM model ORs writes
     - Memories
     - ``test=refill``
     - shown: passes
   * - R2 lookup parks after the release
     - Entry lifetime
     - ``test=stream``, slice assertion on pool slots
     - shown: passes, assertion holds
   * - R3 full pool or miss table at L3
     - Credits
     - ``test=pool``, slice assertion on L3 resources
     - shown: passes with 40 slots and 20 entries taken, assertion holds (L1)
   * - R4 fill queue overflow
     - Fills and slots
     - ``test=rsp_stall``, slice assertion on fills
     - shown: passes, assertion holds
   * - R5 walk cache lost upper W and XD
     - Walk cache
     - ``test=walkcache``
     - shown: passes
   * - R6 fill installed after the sweep
     - Invalidation in the slice
     - ``test=inval``
     - shown: passes
   * - R7 leftover done and drained levels
     - Invalidation controller
     - ``test=inval``, top assertion on completions
     - shown: passes, assertion holds
   * - R8 late SRAM clock branch
     - Clocking plan
     - ``make -f tools/slice.mk slice-clock-report``: SRAM pin latencies, hold slack at FF on SRAM inputs, hold-buffer count
     - shown: SRAM clocks 22.7 to 45.9 ps ahead of their launching flops at SS and 3.0 to 8.8 ps at FF, hold slack on SRAM inputs at least 48.2 ps at FF, 8 hold buffers ahead of SRAM inputs (``runs/clock_reports.txt``); the plan's 60 ps is not reached
   * - R9 slice too small for 53%
     - Area
     - ``make check-floorplan-slice``: utilization of cells, taps and SRAMs over the core
     - shown: 51.81% on the 140.40 um core
   * - R10 no taps in channel rows
     - Top channels
     - ``make check-floorplan-top`` (row_taps), sign-off placement check
     - shown: 5,444 of 5,444 row segments hold a tap
   * - R11 one source point per bump
     - Power and IR drop
     - ``signoff`` ir at both levels, ``make check-ir`` for the sum per rail
     - shown: sources stand along the M9 straps under each pad; sign-off's ir of run 9 (commit 3c70b39) reads 1.267% VDD and 0.876% VSS at the top and 0.088% at the slice; the stand-in's sums per rail read 0.556% VDD and 0.748% VSS
   * - E1 installed entry with parked requests survives an invalidation
     - Invalidation in the slice
     - ``test=inval``
     - shown: passes
   * - E2 AXI reads outstanding at reset return to new walks
     - Resets
     - ``test=reset``
     - shown: passes with an AXI slave that is reset with the block, as the integration notes require
   * - E3 retries keep a faulted entry live
     - Faults
     - ``test=retry``
     - shown: passes
   * - E4 canonical check rejects configuration write data
     - Configuration requests
     - ``test=config``
     - shown: passes
   * - L1 the last free miss-table entry or pool slot was offered only every other cycle, so ``req_ready`` kept one place spare
     - Credits
     - ``test=pool``
     - fixed in commit 574f60c: the offered pick is left out only when it is taken
   * - L2 DMA pins packed at the least step made top wires of up to 330 um and slice-pin slews over 200 ps
     - Inside the slice
     - sign-off electrical check of the top
     - fixed: DMA pins spread over half the slice edge, south-row wires run 11 um sideways
   * - L3 shift paths between walk-cache entries on different clock gates missed hold at FF
     - Scan
     - sign-off slack check of the top
     - fixed: chains keep the flops of one clock net together
   * - L4 M5-to-M8 via stacks left M6 pads over the 0.64 um width limit (M6.W.2)
     - Power and IR drop
     - sign-off drc check of the top
     - fixed: stacks of at most 6 cut rows
   * - L5 the reset path through each slice's ``req_ready`` to the DMA ports reads -21.9 ps in flat timing at SS against +57.2 ps through the slice views
     - Slice port budgets
     - ``make flat-timing``
     - fixed in RTL by the slice's reset register ``local_rst_n`` (section Resets), so the spine ends at a register. Placed slice at SS with ideal clocks: ``rst_n`` to ``local_rst_n`` +454.5 ps, ``local_rst_n`` to ``req_ready`` +258.0 ps. Placed top on the new slice views: spine to the slices' ``rst_n`` +607.0 ps worst, ``dma<k>_req_ready`` +190.7 ps worst, each from a slice register. Flat timing of a routed top is not rerun yet
   * - L6 sign-off's drop analysis loads each slice at its centre: 72% of a slice's current enters through the two of its 24 via rows nearest its centre row
     - Power and IR drop
     - ``signoff`` ir of the top
     - fixed: the slice's M5 supply straps stand at a 2.7 um pitch, which halves each strap's and each stack's current; sign-off's ir of the top reads 1.267% VDD and 0.876% VSS (run 9 of ``make signoff``, commit 3c70b39), and the row is removed from ``signoff/pending``
   * - T1 completion waiting at ``rst_n`` alone
     - Resets, interface section Clocks and resets
     - ``test=reset``, cases ``core_traffic`` and ``reset_message_cpl_edge``
     - shown: a completion on offer is dropped at the assertion (F4), also one held on ``ats_cpl_*`` with ``ats_cpl_ready`` low
   * - T2 ``msg_clk`` stopped during ``msg_rst_n``
     - FIFO resets, integration notes
     - ``test=reset``, case ``reset_short_pulse``
     - shown: the handshake holds while ``msg_clk`` stops and the FIFOs empty once it runs (F2)
   * - T3 reset runs shorter than the minimum
     - Minimum lengths
     - ``test=reset``, case ``minimum``; ``make check-reset-x``
     - shown: 24 ns and 26 ns in every reset run, and the four-state check from each reset
   * - T4 a reset during the other domain's release
     - Resets
     - ``test=reset``, case ``minimum``
     - shown
   * - T5 request transferred at the edge where ``req_ready`` falls
     - Slices
     - ``test=reset``, case ``core_traffic``
     - shown
   * - T6 outcome of queued and running invalidations at ``msg_rst_n``
     - Invalidation controller (resets)
     - ``test=reset``, case ``message_traffic``
     - shown; ``CNT_INVALIDATIONS`` after dropped completions is checked in case ``reset_message_cpl_edge`` (F12)
   * - T7 reset in each cycle of a crossing
     - FIFO resets
     - ``test=reset``, case ``crossing``
     - shown
   * - T8 access in the first cycle after each reset
     - Slices, interface section Clocks and resets
     - ``test=reset``, case ``first_access``
     - shown
   * - T9 ``msg_rst_n`` in mid-traffic
     - Resets
     - ``test=reset``, case ``message_traffic``
     - shown
   * - F1 reset soon after a release resets a pointer the other side samples
     - FIFO resets
     - ``test=reset``, case ``reset_reassert_release``, RTL assertion on pointer resets
     - shown: passes; the assertion fails on the RTL of 2f0c353
   * - F2 short reset or stopped ``msg_clk`` leaves pointers unreset
     - FIFO resets
     - ``test=reset``, case ``reset_short_pulse``
     - shown: passes; 37 stale completions on 2f0c353
   * - F3 minimum length leaves out the pin bound and a stage
     - Minimum lengths
     - ``test=reset``, case ``reset_minimum_late``
     - shown: 26 ns from the worst start meets the release table
   * - F4 completion sent after ``msg_rst_n``
     - FIFO resets
     - ``test=reset``, case ``reset_message_cpl_edge``
     - shown: passes; fails on 2f0c353
   * - F5 invalidations accepted after ``rst_n``
     - Resets
     - ``test=reset``, case ``reset_core_inv_window``
     - shown: passes; fails on 2f0c353
   * - F6 no port tells the controller of ``rst_n``
     - Invalidation controller (resets), interface
     - ``test=reset``, case ``reset_core_inv_window`` (``ats_core_reset``)
     - shown: passes
   * - F7 PCIe events not mapped to the resets
     - interface section Clocks and resets
     - ``test=reset``, case ``reset_message_head_word``
     - shown
   * - F8 read address transferred after ``rst_n``
     - Slices
     - ``test=reset``, case ``reset_core_axi_edge``
     - shown: passes; fails on 2f0c353
   * - F9 asynchronous assertion into synchronous resets
     - Resets
     - ``test=reset``, case ``reset_assert_phase``
     - shown; sign-off's crossing check does not judge reset-domain crossings
   * - F10 edge n+1 unreachable without delays
     - interface section Clocks and resets
     - case ``reset_sync_late`` (``make sync-late-cases``, not a sign-off run)
     - shown: a bench force models the late resolution of the core reset synchronizer's first stage; the ``clk`` ports follow edge n+1, the ``msg_clk`` ports edge n; fails on an edge-n expectation
   * - F11 head word runs at ``msg_rst_n``
     - Invalidation controller (resets), interface
     - ``test=reset``, case ``reset_message_head_word``
     - shown
   * - F12 ``CNT_INVALIDATIONS`` wording
     - Invalidation controller (resets), interface
     - ``test=reset``, case ``reset_message_cpl_edge``
     - shown: two dropped completions counted
   * - F13 outputs from a random start
     - Start state
     - ``make reset-random``
     - shown: 8 of 8 runs pass; 3 of 4 draws fail on 2f0c353
   * - F14 unset registers and unknown payload outputs
     - Start state, interface
     - ``make check-reset-x``
     - shown for the 57 control outputs; payload outputs listed, not checked
   * - F15 valid-hold and one-response rules at a reset
     - interface
     - ``test=reset``, case ``reset_message_cpl_edge``
     - shown
   * - F16 both resets together
     - Minimum lengths, interface
     - ``test=reset``, case ``minimum``
     - shown
   * - F17 first invalidation after a reset
     - FIFO resets, interface
     - ``test=reset``, case ``first_access``
     - shown for the transfer edge; the latency to the controller is derived
   * - F18 fan-out of ``local_rst_n``
     - Slices
     - ``test=reset``, case ``first_access``; sign-off's slack check; ``make -f tools/checks.mk local-reset-timing``
     - closed on the routed slice of 57ffe86: one register, a tree of 35 buffers and 104 inverters in 9 levels; worst setup +142.5 ps (``rsp_valid``, SS), worst hold +42.6 ps (a register's ``D``, FF)
   * - W1 walk in flight with ``wc_off`` at an invalidation
     - Walk cache, interface
     - ``test=walkcache``, case ``wc_off_inval_in_flight``
     - shown: passes, fails on a copy without the no-insert marking
   * - W2 walk in flight with ``wc_off`` at a flush
     - Walk cache, interface
     - ``test=walkcache``, case ``wc_off_flush_in_flight``
     - shown: passes, fails on the same copy
   * - W3 specification without ``wc_off``
     - Walker, Walk cache, Configuration registers
     - ``test=walkcache``, case ``walk_cache_off``
     - shown: passes, fails on release 1.3's RTL
   * - W4 ``PT_BASE`` and the walk cache
     - Configuration registers, interface
     - ``test=walkcache``, case ``wc_off_pt_base``
     - shown: passes, fails on a copy that ignores the flush
   * - W5 insert rule with a write in flight
     - interface
     - ``test=walkcache``, cases ``walk_cache_off`` and ``walk_cache_off_in_flight``
     - shown: passes
