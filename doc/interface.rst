Interface
=========

Blansko-ATC translates device virtual addresses for eight DMA engines.
Each engine has its own slice with a 4-way, 256-set translation cache.
A shared walker at the top fetches page-table entries over an AXI4 read master.
This page gives what is seen at the ports and registers, in enough detail to verify the block from it.
The plan and its derivations are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.250 ns). Every port but the ATS ports is timed to it.
   * - ``msg_clk``
     - in
     - PCIe message clock, 500 MHz (2.000 ns), asynchronous to ``clk``. Times the ``ats_inv_*`` and ``ats_cpl_*`` ports.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous assertion. South edge.
   * - ``msg_rst_n``
     - in
     - Reset of the ``msg_clk`` domain, active low, asynchronous assertion. West edge, from the PCIe controller.
   * - ``ats_core_reset``
     - out
     - High while the ``clk`` domain is in reset: from the assertion of ``rst_n``, at once, to ``msg_clk`` edge 2 after it rises. Timed to ``msg_clk``. West edge, to the PCIe controller.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[35:0]``
     - in
     - Scan chain inputs. Chains 4k to 4k+3 are slice k's; chains 32 to 35 are the top's.
   * - ``scan_out[35:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``.

Each clock domain has its own reset.
``rst_n`` resets the ``clk`` domain: the slices, the walker and walk cache, the invalidation controller, the configuration registers and the AXI port.
``msg_rst_n`` resets the ``msg_clk`` domain, which holds only the ATS ports.
Either reset alone also empties both asynchronous FIFOs between the domains, the invalidation FIFO and the completion FIFO, on both sides.
The resets may be asserted alone or together, in any order, and at any time, also while the other domain is leaving reset.

A conventional reset of the PCIe link (cold, warm or hot reset) resets the chip, so it asserts both resets.
A function-level reset of the function that owns the cache must assert ``rst_n``, because it clears the function's ATS Enable bit and no cached translation may survive it.
``msg_rst_n`` alone is a reset of the PCIe controller's message logic that keeps the translations, and is never the only reset of a function-level reset.

Both inputs assert asynchronously, and the block releases each one on edges of the clocks it reaches.
Each assertion is caught by reset synchronizers, however short it is.
With both clocks running, a reset of any length empties both FIFOs on both sides, and no invalidation accepted before the assertion gets a completion after it.
After a reset shorter than its minimum the ports follow the tables below at the assertion, but ``ats_inv_ready`` can rise later than the tables give.
When ``msg_clk`` stops while ``msg_rst_n`` is low, the FIFOs empty once it runs again.
Each reset must be low for its minimum length while both clocks run at their ``func`` frequencies.
A clock may stop while a reset is low, and the minimum length then counts from the time it runs again.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Periods
   * - ``rst_n``
     - 24 ns
     - 19.2 of ``clk``, 12 of ``msg_clk``
   * - ``msg_rst_n``
     - 26 ns
     - 20.8 of ``clk``, 13 of ``msg_clk``

The specification, section Resets, derives both lengths as a count of periods of each clock.
A clock slower than its ``func`` frequency, for example one with spread spectrum, lengthens each reset by the same count of its longer periods.

At power-up ``rst_n`` must be asserted for at least its minimum length after both clocks run.
``msg_rst_n`` alone is not enough at power-up, because it does not reset the ``clk`` domain.
From any start state, while ``rst_n`` is low, ``ats_inv_ready``, ``ats_cpl_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are low and ``ats_core_reset`` is high, with no clock edge needed.
``dma<k>_req_ready`` and ``dma<k>_rsp_valid`` are low from ``clk`` edge 1.
``rst_n`` alone brings every register of both domains to its reset value from any start state, except the SRAM contents, the FIFO words, the pass-through bus and the data registers that a valid bit qualifies.
So every control output (each ready, each valid and ``ats_core_reset``) is known after reset.
The payload outputs stay unknown until their valid first rises: ``dma<k>_rsp_pa``, ``_size``, ``_fault``, ``_cause`` and ``_id``, ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arcache``, ``m_axi_arprot`` and ``ats_cpl_itag``.
``pt_out`` is unknown until two cycles of ``pt_in`` have passed.

In the tables below, edge n is the n-th rising edge of the named clock after the reset input changes.
An edge may be one later when the change falls within a synchronizer's setup window, so a rule that names edge n also holds at edge n+1.
A simulation without delays has no setup window and shows edge n only; a bench accepts both.
A reset "ends" when its input rises.
"At once" means without a clock edge, within the delay from the pin.

At a reset a valid may fall without a transfer, as the tables give, and the transfer that it offered is dropped.
This is the one exception to the rule that a valid holds until its transfer.

Ports at a reset of ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - At the assertion
     - After ``rst_n`` rises
   * - ``dma<k>_req_ready``
     - Low from ``clk`` edge 1. A request transferred at edge 1 is discarded with no response.
     - High from ``clk`` edge 4. A request offered from the first cycle on is held by the engine and accepted when ``req_ready`` rises.
   * - ``dma<k>_rsp_valid``
     - Low from ``clk`` edge 1. A response transferred at edge 1 is a correct response.
     - Low until a request is answered.
   * - ``m_axi_rready``
     - Low at once.
     - High from ``clk`` edge 2.
   * - ``m_axi_arvalid``
     - Low at once. A read address on offer is dropped.
     - Low until a walk starts.
   * - ``ats_inv_ready``
     - Low at once.
     - High from ``msg_clk`` edge 3.
   * - ``ats_cpl_valid``
     - Low at once. A completion on offer is dropped.
     - Low until an invalidation accepted after the reset completes.
   * - ``ats_core_reset``
     - High at once.
     - Low from ``msg_clk`` edge 2.

A reset of ``rst_n`` clears the registers, the walk cache, the valid bits and the miss tables, so no translation survives it.
The SRAM contents are not cleared: an entry is used only when its valid bit (a flop) is set.
The top's ``clk`` logic leaves reset at ``clk`` edge 2 after ``rst_n`` rises, and each slice at edge 3, one edge later, because each slice registers its reset beside its DMA port.

Every invalidation accepted on ``ats_inv_*`` whose completion has not been transferred on ``ats_cpl_*`` before the assertion is dropped, and no completion is ever sent for it.
This covers invalidations waiting in the invalidation FIFO, the one in progress, and completions waiting in the completion FIFO or on ``ats_cpl_*``.
The PCIe controller is not reset by ``rst_n``, and ``ats_core_reset`` tells it that these invalidations are lost.
When it sees ``ats_core_reset`` high, the controller must either send each of them again once ``ats_inv_ready`` is high, or complete each one itself, since no translation survives the reset.
A resent invalidation completes as usual.
The cache is empty after the reset, so a resent invalidation has nothing left to drop.

The DMA engines and the AXI slave must be reset with ``rst_n``.
A request whose response has not been transferred by ``clk`` edge 1 gets none.
The AXI slave must discard every read that is outstanding on ``m_axi_*`` at the assertion before ``rst_n`` rises, because the walker reuses the same ``arid`` values after reset and would take an old beat as the answer to a new read.

Ports at a reset of ``msg_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - At the assertion
     - After ``msg_rst_n`` rises
   * - ``ats_inv_ready``
     - Low at once.
     - High from ``msg_clk`` edge 3.
   * - ``ats_cpl_valid``
     - Low at once. A completion on offer is dropped.
     - Low until an invalidation accepted after the reset completes.
   * - ``ats_core_reset``
     - Not affected.
     - Not affected.
   * - DMA and AXI ports
     - Not affected. Translations stay cached, except those of an invalidation that runs at the reset, as below.
     - Not affected.

A reset of ``msg_rst_n`` keeps every cached translation, walk and DMA transfer.
Every invalidation accepted on ``ats_inv_*`` whose completion has not been transferred on ``ats_cpl_*`` before the assertion is dropped, and no completion is ever sent for it:

- An invalidation waiting in the invalidation FIFO is either discarded or run. The ``clk`` side of the FIFO closes up to 9.75 ns after the assertion, or up to 17.5 ns when the assertion comes within that time after the previous release (specification, section Resets). Until then the controller can take the invalidation at the head of the FIFO.
- An invalidation that runs, the one in progress at the assertion or one taken from the head, runs to its end: its range is dropped from the slices and the walk cache, but its completion is discarded.
- A completion waiting in the completion FIFO or on ``ats_cpl_*`` is discarded.

An invalidation only drops translations, so one that runs at the reset changes no response.
A later request to a dropped translation misses and walks again.
Which of the waiting invalidations ran is not seen at the ports.
A bench therefore checks that none of them gets a completion, and not which of their ranges were dropped.
The PCIe controller must send again each invalidation that it still needs, and the resent invalidation completes as usual.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When both resets are low at once, each port takes the state that the first assertion gives it in its table, and holds it while either reset is low.
The ``clk`` domain's ports and ``ats_core_reset`` leave reset as the table for ``rst_n`` gives, counted from the rise of ``rst_n``.
``ats_inv_ready`` rises at ``msg_clk`` edge 3 after the later of the two rises.
Each assertion must still last its own minimum length.

The first transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer may be offered in the first cycle after a domain leaves reset.
The port accepts it when its ready rises, as the tables above give, and it is served as in normal operation.
After either reset the ``msg_clk`` side of the FIFOs opens at ``msg_clk`` edge 3 and the ``clk`` side 2 or 3 ``clk`` edges later, up to 3.75 ns.
An invalidation accepted at ``msg_clk`` edge 4, the first possible one, therefore reaches the controller at most one ``clk`` cycle later than in normal operation.

DMA request and response ports
-------------------------------

One request channel and one response channel for each slice ``k`` (0 to 7), on the north edge in slice order.
Both are valid/ready channels: a transfer takes place at a rising edge of ``clk`` where valid and ready are both high.
A valid, once raised, holds with its payload until the transfer or a reset of ``rst_n`` (section Clocks and resets).

.. list-table:: Request channel ``dma<k>_req_``
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``valid``
     - in
     - A request is offered.
   * - ``ready``
     - out
     - The slice accepts a request. Registered.
   * - ``va[63:0]``
     - in
     - Virtual address; for type 3, the write data.
   * - ``pasid[19:0]``
     - in
     - Process address space ID; for type 3, the register access (see below).
   * - ``type[1:0]``
     - in
     - 0 read, 1 write, 2 execute, 3 configuration.
   * - ``id[7:0]``
     - in
     - Request tag, echoed on the response.

.. list-table:: Response channel ``dma<k>_rsp_``
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``valid``
     - out
     - A response is offered. Registered.
   * - ``ready``
     - in
     - The DMA engine takes the response.
   * - ``pa[51:0]``
     - out
     - Physical address; for type 3, the register's read data; 0 on every fault.
   * - ``size[1:0]``
     - out
     - Page size: 0 is 4 KB, 1 is 2 MB, 2 is 1 GB (0 on a fault and for type 3).
   * - ``fault``
     - out
     - The request failed; ``cause`` says why.
   * - ``cause[2:0]``
     - out
     - Fault cause (table below); 0 when ``fault`` is 0.
   * - ``id[7:0]``
     - out
     - The request's ``id``.

Every accepted request gets exactly one response, unless a reset of ``rst_n`` drops it (section Clocks and resets).
Responses return in any order.
Two requests with the same ``id`` may be outstanding; the engine must not rely on their order.

The physical address is formed from the page's physical page number (PPN, PA[51:12]) and the virtual address:

.. list-table::
   :header-rows: 1

   * - Size
     - ``pa``
   * - 4 KB
     - {PPN[51:12], VA[11:0]}
   * - 2 MB
     - {PPN[51:21], VA[20:0]}
   * - 1 GB
     - {PPN[51:30], VA[29:0]}

.. list-table:: Fault causes
   :header-rows: 1

   * - ``cause``
     - Name
     - Raised when
   * - 0
     - none
     - no fault
   * - 1
     - not present
     - a page-table entry on the walk has bit 0 clear
   * - 2
     - permission
     - a write to a page without W, or an execute of a page with XD
   * - 3
     - non-canonical
     - a type 0 to 2 request with VA[63:48] not all equal to VA[47]
   * - 4
     - context
     - translation disabled (``CTRL.enable`` = 0), or the PASID-table entry has bit 0 clear
   * - 5
     - bus error
     - an AXI read on the walk returned ``rresp`` other than OKAY
   * - 6
     - configuration
     - a type 3 request on a slice other than 0, an undefined register index, or a write to a read-only register

Reads need only a present page.
A non-canonical request faults in the slice and starts no walk.
Faults are not cached: the next request to the same page starts a new walk.

Hit latency is 4 cycles from the request handshake to ``rsp_valid`` when the request enters the pipeline directly, and 5 when it waits one cycle in the slice's input buffer; never more than 5.
With ``rsp_ready`` held high and every request a hit, each slice accepts and returns one request per cycle.
``req_ready`` falls for one cycle for each fill installed and each parked request released, and while an invalidation or a configuration access is in progress.

Requests that meet on one address
---------------------------------

- Requests to one 4 KB page that miss while a walk for that page is outstanding wait for that walk; no second walk starts.
  Their responses carry that walk's result.
  This holds for requests accepted before an invalidation too, while the slice drains them. A request accepted after an invalidation does not wait for a walk that was outstanding when the invalidation arrived, and starts its own.
- A request that misses on a page whose walk has finished, but whose entry is not yet written to the cache, takes the stored result.
- Requests to different 4 KB pages of one large page each start their own walk; each fill writes its own cache entry.
- A fill is written to the first way of the set whose valid bit is clear; when all four are valid, a per-slice victim pointer, which starts at way 0 after reset, names the way and then moves to the next way. Which way a fill takes changes only which later requests hit.
- Two cache ways can hold overlapping entries (a 2 MB and a 4 KB entry, say). The lowest-numbered way that matches wins.
- A walk that ends in a fault answers the requests waiting on it with that fault, and its miss-table entry takes no further requests.

AXI4 read master
----------------

On the east edge. Only the read address and read data channels exist; the block never writes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - Read address handshake. ``arvalid`` is registered.
   * - ``m_axi_arid[2:0]``
     - out
     - Walk slot number.
   * - ``m_axi_araddr[51:0]``
     - out
     - Byte address of one 8-byte page-table or PASID-table entry, 8-byte aligned.
   * - ``m_axi_arlen[7:0]``
     - out
     - Always 0 (one beat).
   * - ``m_axi_arsize[2:0]``
     - out
     - Always 3 (8 bytes).
   * - ``m_axi_arburst[1:0]``
     - out
     - Always 1 (INCR).
   * - ``m_axi_arcache[3:0]``
     - out
     - ``AXI_ATTR.cache``.
   * - ``m_axi_arprot[2:0]``
     - out
     - ``AXI_ATTR.prot``.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - Read data handshake. ``rready`` is high whenever the block is out of reset.
   * - ``m_axi_rid[2:0]``
     - in
     - Walk slot of the beat.
   * - ``m_axi_rdata[127:0]``
     - in
     - The entry is ``rdata[63:0]`` when ``araddr[3]`` was 0, else ``rdata[127:64]``.
   * - ``m_axi_rresp[1:0]``
     - in
     - Anything but 0 (OKAY) ends the walk with a bus error.
   * - ``m_axi_rlast``
     - in
     - Ignored; every read has one beat.

Each walk slot has at most one read outstanding, so at most eight reads are outstanding.
Beats of different IDs may return in any order.

Page-table formats
------------------

A walk for PASID ``p`` and virtual address VA reads, in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Entry address
     - Leaf when
   * - PASID table
     - ``PT_BASE`` + ``p`` x 8
     - never
   * - Level 4
     - {L4 table[51:12], VA[47:39], 3'b000}
     - never
   * - Level 3
     - {L3 table[51:12], VA[38:30], 3'b000}
     - bit 7 set: 1 GB page
   * - Level 2
     - {L2 table[51:12], VA[29:21], 3'b000}
     - bit 7 set: 2 MB page
   * - Level 1
     - {L1 table[51:12], VA[20:12], 3'b000}
     - always: 4 KB page

.. list-table:: Entry bits (PASID-table entry: bit 0 and bits 51:12 only)
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - present; when clear the walk ends: context fault for the PASID-table entry, not-present fault at levels 4 to 1
   * - 1
     - writable (W)
   * - 7
     - page size (PS), read at levels 3 and 2 only
   * - 51:12
     - next table address, or the page's PPN at a leaf (for 2 MB pages bits 20:12, and for 1 GB pages bits 29:12, are ignored)
   * - 63
     - execute disable (XD)

All other bits are ignored.
The page is writable only if W is set at every level from 4 to the leaf, and executable only if XD is clear at every level.
The walker never writes, so accessed and dirty bits are not updated.

Walk cache
~~~~~~~~~~

The walker keeps 16 upper-level entries: PASID-table entries and levels 4 to 2 (non-leaf).
Each holds the PASID, the level, the VA prefix that selected it (none, VA[47:39], VA[47:30] or VA[47:21]), the next table address, and the W and XD of every level down to its own.
A walk starts from the deepest cached entry that matches its PASID and VA, so fewer reads appear on the AXI port.
A write to ``WC_FLUSH`` empties it, and walks in flight at that moment insert nothing.
Which entry a new one replaces is free: the choice changes only how many reads appear on the AXI port.
An invalidation drops every entry of its PASID (every entry when ``global`` is set), and walks in flight at that moment insert nothing.

ATS invalidation ports
----------------------

On the west edge, timed to ``msg_clk``. Both are valid/ready channels.

.. list-table:: Invalidation request ``ats_inv_``
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``valid``, ``ready``
     - in, out
     - Handshake. ``ready`` is low while the 4-deep input FIFO is full and around either reset, as section Clocks and resets gives.
   * - ``addr[63:12]``
     - in
     - Untranslated address of the range.
   * - ``s``
     - in
     - Size: 0 is one 4 KB page; 1 gives the range by the lowest zero bit of ``addr``.
   * - ``pasid[19:0]``
     - in
     - The PASID whose translations are dropped.
   * - ``global``
     - in
     - Drop matching translations of every PASID.
   * - ``itag[4:0]``
     - in
     - Invalidation tag, returned on the completion.

.. list-table:: Completion ``ats_cpl_``
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``valid``, ``ready``
     - out, in
     - Handshake.
   * - ``itag[4:0]``
     - out
     - The completed invalidation's ``itag``.

The range is a product over VA[63:12] with don't-care positions (see the reference on implicit prime computation, section 2).
With ``s`` = 0 every position is cared for.
With ``s`` = 1, if bit ``k`` is the lowest zero of ``addr[63:12]``, positions 12 to ``k`` are don't-cares; with no zero, the range is the whole address space.
A cached entry is the product of its page: VA[63:48] equal to VA[47], and the positions of its page offset (below 12, 21 or 30) are don't-cares.
An entry is dropped when the two products overlap, that is, no position cared for by both differs, and its PASID equals ``pasid`` or ``global`` is set.
Example: ``addr[63:12]`` = 0x0_0000_7F00_07FF with ``s`` = 1 has its lowest zero at bit 23, so it covers the 16 MB from VA 0x7F0_0000_0000 to 0x7F0_00FF_FFFF.

Invalidations complete one at a time, in arrival order.
The port holds four invalidations in its input FIFO besides the one in progress, so a fifth waiting one holds ``ats_inv_ready`` low.
While ``ats_cpl_ready`` is low the block takes ten: four in the input FIFO, one in progress, four in the completion FIFO and one on ``ats_cpl_*``.
The completion goes out only when:

- every cached entry that overlaps the range is dropped in every slice,
- every request accepted by any slice before the invalidation reached it has had its response taken,
- no walk that started before the invalidation can still write a cache or the walk cache.

Requests accepted after the invalidation reached a slice see the new tables, provided the host changed them before it sent the invalidation.

Configuration registers
-----------------------

Registers are accessed by type 3 requests on ``dma0_req``.
``pasid[19]`` = 1 writes ``va`` to the register and 0 only reads it; ``pasid[7:0]`` is the register index; other PASID bits are ignored.
The response carries the register's value after the access in ``pa[51:0]``.
An access to an undefined index, or a write to a read-only register, faults with cause 6 and changes nothing.
A type 3 request on any other slice faults with cause 6.
The canonical check does not apply to type 3.
Slice 0 holds ``req_ready`` low while a configuration access is in progress, so accesses complete in order.
Bits outside a register's fields are ignored on a write and read 0 (for example ``PT_BASE`` bits 63:52 and ``AXI_ATTR`` bits 63:7).

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read/write
     - 0
     - bit 0 ``enable``: walks run; when 0 every walk ends in a context fault without a read. Bit 1 ``wc_off``: walks neither search nor fill the walk cache
   * - 0x01
     - ``PT_BASE``
     - read/write
     - 0
     - bits 51:12 the PASID table's base address; bits 11:0 read 0
   * - 0x02
     - ``AXI_ATTR``
     - read/write
     - 0
     - bits 3:0 ``cache`` (``arcache``), bits 6:4 ``prot`` (``arprot``)
   * - 0x03
     - ``WC_FLUSH``
     - write
     - 0
     - a write empties the walk cache; reads 0
   * - 0x08
     - ``CNT_WALKS``
     - read
     - 0
     - walks started, including those that end at once in a context fault (32 bits, wraps)
   * - 0x09
     - ``CNT_WALK_FAULTS``
     - read
     - 0
     - walks that ended in a fault (32 bits, wraps)
   * - 0x0A
     - ``CNT_WC_HITS``
     - read
     - 0
     - walks that started from a walk-cache entry (32 bits, wraps)
   * - 0x0B
     - ``CNT_INVALIDATIONS``
     - read
     - 0
     - completions written into the completion FIFO (32 bits, wraps); one that a reset of ``msg_rst_n`` discards later is counted, and one that the controller drops at such a reset is not

A change of ``PT_BASE``, ``enable`` or ``wc_off`` applies to walks that start after the write's response; cached translations stay until invalidated.
A read address first offered after the response to an ``AXI_ATTR`` write carries the new value.

Bit ``wc_off`` serves bring-up and failure analysis. With it set we see every read of every walk on the AXI port, so a walk-cache fault can be told from a page-table fault without a write to ``WC_FLUSH`` ahead of each walk.
While ``wc_off`` is 1, a walk that starts does not search the walk cache.
It reads the PASID-table entry and then levels 4 down to its leaf, as a walk that misses the walk cache does, and ``CNT_WC_HITS`` does not count it.
An entry is inserted only while the bit is 0.
The entries already held stay, an invalidation still drops entries of its PASID, and a write to ``WC_FLUSH`` still empties the cache, so walks that start after the bit returns to 0 find the entries that are left.
For example, with a 4 KB page behind a cached level-2 entry, a walk with ``wc_off`` = 0 reads one entry (level 1), and the same walk with ``wc_off`` = 1 reads five (PASID-table entry and levels 4 to 1).

A walk starts after the write's response when the request that caused it was accepted by a slice after the response to the ``CTRL`` write was transferred on ``dma0_rsp``.
For a walk that is in flight when the bit is written, whether its entries go in is free, since that changes only how many reads appear later.
A walk that is in flight at an invalidation or at a write to ``WC_FLUSH`` inserts nothing, also when ``wc_off`` returns to 0 before its reads come back.
Release 1.3 has no bit 1 (it reads 0), so software can tell it from later releases by writing the bit and reading it back.
A walk with ``enable`` = 0 ends without a read and is not counted in ``CNT_WC_HITS``, whatever ``wc_off`` holds.
A change of ``PT_BASE`` does not empty the walk cache, whose PASID-table entries then still point into the old table: software writes ``WC_FLUSH`` after it, or sets ``wc_off`` while it tries a new table.

Pass-through bus
----------------

``pt_out[575:0]`` equals ``pt_in[575:0]`` two ``clk`` cycles earlier.
The bus has no reset and no enable; its value after reset is undefined until two cycles of ``pt_in`` have passed.
``pt_in`` enters on the west edge, ``pt_out`` leaves on the east edge.

Slice ports
-----------

``atc_slice`` is laid out once and placed eight times.
Every slice port is registered inside the slice.
The top registers the walk, fill, invalidation and configuration signals once in its channel, so those paths run flop to flop.
The DMA ports run straight from the slice to the top's north pins.
``req_ready`` and ``rsp_valid`` each leave the slice from a register through one AND gate with the slice's reset register, so no path runs from the top's reset synchronizer to a DMA port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock; reset, synchronous to ``clk``, active low. The slice registers ``rst_n`` once beside its DMA ports, and its logic resets on that register, one ``clk`` edge after ``rst_n``.
   * - ``slice_id[2:0]``
     - in
     - Slice number, tied at the top.
   * - ``req_*``, ``rsp_*``
     - 
     - As ``dma<k>_req_*`` and ``dma<k>_rsp_*``.
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - Walk request handshake.
   * - ``mreq_pasid[19:0]``, ``mreq_vpn[35:0]``
     - out
     - PASID and VA[47:12] of the walk.
   * - ``mreq_entry[4:0]``
     - out
     - Miss-table entry that waits for the walk.
   * - ``fill_valid``
     - in
     - A walk result. No ready: the slice takes every fill with its number.
   * - ``fill_slice[2:0]``, ``fill_entry[4:0]``
     - in
     - Destination slice and miss-table entry.
   * - ``fill_ppn[39:0]``, ``fill_size[1:0]``
     - in
     - PA[51:12] and page size.
   * - ``fill_w``, ``fill_x``
     - in
     - Combined write and execute permission.
   * - ``fill_fault``, ``fill_cause[2:0]``
     - in
     - The walk failed, and why.
   * - ``inv_valid``
     - in
     - One-cycle pulse: an invalidation starts.
   * - ``inv_seq``
     - in
     - Sequence bit, toggled for each invalidation.
   * - ``inv_addr[63:12]``, ``inv_s``, ``inv_pasid[19:0]``, ``inv_global``
     - in
     - The range, as on ``ats_inv_*``; valid in the cycle of ``inv_valid`` only.
   * - ``inv_done``, ``inv_done_seq``
     - out
     - One-cycle pulse: the sweep is over and lookups are open again; with the invalidation's ``inv_seq``.
   * - ``inv_drained``, ``inv_drained_seq``
     - out
     - One-cycle pulse: every request accepted before the invalidation is answered and taken, and every walk outstanding then has filled; with ``inv_seq``.
   * - ``cfg_valid``
     - out
     - One-cycle pulse: a configuration access (slice 0 only).
   * - ``cfg_write``, ``cfg_index[7:0]``, ``cfg_wdata[63:0]``
     - out
     - Write flag, register index and write data.
   * - ``cfg_rvalid``
     - in
     - One-cycle pulse: the access's answer, exactly once for each ``cfg_valid``.
   * - ``cfg_rdata[51:0]``, ``cfg_rfault``
     - in
     - Read data; the access faulted (cause 6).
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan.

The top raises ``inv_valid`` only after ``inv_done`` and ``inv_drained`` of the previous invalidation, sends a fill only for an entry whose walk request it has taken, in a later cycle, and answers each ``cfg_valid`` with one ``cfg_rvalid``, in a later cycle.
