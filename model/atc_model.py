"""Reference model of the address translation cache, at transaction level.

The unit is stepped by events: requests, walker reads and beats, fills,
installations, releases, invalidations and responses taken. translate() gives
the expected result of a request from the tables alone, and History answers
which results are legal while the tables change around invalidations.
"""

from collections import namedtuple

# Access types
TYPE_READ = 0
TYPE_WRITE = 1
TYPE_EXEC = 2
TYPE_CONFIG = 3

# Page sizes
SIZE_4K = 0
SIZE_2M = 1
SIZE_1G = 2

# Fault causes
CAUSE_NONE = 0
CAUSE_NOT_PRESENT = 1
CAUSE_PERMISSION = 2
CAUSE_NON_CANONICAL = 3
CAUSE_CONTEXT = 4
CAUSE_BUS_ERROR = 5
CAUSE_CONFIG = 6

# Configuration registers
REG_CTRL = 0x00
REG_PT_BASE = 0x01
REG_AXI_ATTR = 0x02
REG_WC_FLUSH = 0x03
REG_CNT_WALKS = 0x08
REG_CNT_WALK_FAULTS = 0x09
REG_CNT_WC_HITS = 0x0A
REG_CNT_INVALIDATIONS = 0x0B
CFG_WRITE_BIT = 19

# Sizes
SLICES = 8
SETS = 256
WAYS = 4
WALK_SLOTS = 8
WALK_CACHE_ENTRIES = 16
MT_ENTRIES = 16
INV_FIFO_DEPTH = 4

PA_MASK = (1 << 52) - 1
PT_BASE_MASK = ((1 << 52) - 1) & ~0xFFF
COUNTER_MASK = (1 << 32) - 1

# Page offset width per size
OFFSET_BITS = {SIZE_4K: 12, SIZE_2M: 21, SIZE_1G: 30}


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def is_canonical(va):
    upper = field(va, 63, 48)
    return upper == (0xFFFF if field(va, 47, 47) else 0)


def sign_extend_48(va):
    va &= (1 << 48) - 1
    if va >> 47:
        va |= 0xFFFF << 48
    return va


# Products over VA[63:12] with don't-care positions

class Product:
    """A cube over VA[63:12]: positions in care must equal value."""

    def __init__(self, value, care):
        self.value = value & care
        self.care = care

    def overlaps(self, other):
        both = self.care & other.care
        return ((self.value ^ other.value) & both) == 0


ALL_POSITIONS = ((1 << 64) - 1) & ~0xFFF


def range_product(addr, s):
    """The invalidation range; addr is addr[63:12] as a number."""
    va = (addr << 12) & ((1 << 64) - 1)
    if not s:
        return Product(va, ALL_POSITIONS)
    for k in range(12, 64):
        if not (va >> k) & 1:
            care = ALL_POSITIONS & ~((1 << (k + 1)) - 1)
            return Product(va, care)
    return Product(0, 0)


def page_product(va, size):
    """A cached entry: its page, with VA[63:48] equal to VA[47]."""
    offset = OFFSET_BITS[size]
    care = ALL_POSITIONS & ~((1 << offset) - 1)
    return Product(sign_extend_48(va), care)


# Translations and walk results

Translation = namedtuple("Translation", "ppn size writable executable")
WalkResult = namedtuple("WalkResult", "cause translation")
Response = namedtuple("Response", "id pa size fault cause")


def fault_response(request_id, cause):
    return Response(request_id, 0, 0, True, cause)


def physical_address(translation, va):
    offset = OFFSET_BITS[translation.size]
    page = (translation.ppn << 12) >> offset << offset
    return (page | (va & ((1 << offset) - 1))) & PA_MASK


def respond_from(walk, request_id, va, access):
    """The response to one access from a walk's result."""
    if walk.cause != CAUSE_NONE:
        return fault_response(request_id, walk.cause)
    translation = walk.translation
    if access == TYPE_WRITE and not translation.writable:
        return fault_response(request_id, CAUSE_PERMISSION)
    if access == TYPE_EXEC and not translation.executable:
        return fault_response(request_id, CAUSE_PERMISSION)
    return Response(request_id, physical_address(translation, va), translation.size, False, CAUSE_NONE)


# Page-table memory

class Memory:
    """Host memory of 8-byte entries; listed addresses answer with a bus error."""

    def __init__(self):
        self.words = {}
        self.bus_errors = set()

    def write(self, address, value):
        self.words[address & ~7] = value & ((1 << 64) - 1)

    def read(self, address):
        address &= ~7
        if address in self.bus_errors:
            return 0, 2
        return self.words.get(address, 0), 0

    def copy(self):
        other = Memory()
        other.words = dict(self.words)
        other.bus_errors = set(self.bus_errors)
        return other


Registers = namedtuple("Registers", "enable pt_base wc_off", defaults=(0,))

ENTRY_PRESENT = 1 << 0
ENTRY_WRITABLE = 1 << 1
ENTRY_PAGE_SIZE = 1 << 7
ENTRY_EXECUTE_DISABLE = 1 << 63


def table_entry(address, present=True, writable=True, page_size=False, execute_disable=False):
    """Encode a page-table entry."""
    value = address & PT_BASE_MASK
    if present:
        value |= ENTRY_PRESENT
    if writable:
        value |= ENTRY_WRITABLE
    if page_size:
        value |= ENTRY_PAGE_SIZE
    if execute_disable:
        value |= ENTRY_EXECUTE_DISABLE
    return value


def level_index(va, level):
    low = 12 + 9 * (level - 1)
    return field(va, low + 8, low)


def level_prefix(va, level):
    """VA prefix that selects a walk-cache entry of this level (5 is the PASID table)."""
    if level == 5:
        return 0
    return field(va, 47, 12 + 9 * (level - 1))


# Walk cache

WalkCacheEntry = namedtuple("WalkCacheEntry", "pasid level prefix table writable execute_disable")


class WalkCache:
    """Upper-level entries: the PASID table (level 5) and levels 4 to 2.

    W is the AND and XD the OR of the bits of every level down to the entry's
    own. Replacement is oldest first, which only changes the reads on the bus.
    """

    def __init__(self, size=WALK_CACHE_ENTRIES):
        self.size = size
        self.entries = []

    def lookup(self, pasid, va):
        best = None
        for entry in self.entries:
            if entry.pasid == pasid and entry.prefix == level_prefix(va, entry.level):
                if best is None or entry.level < best.level:
                    best = entry
        return best

    def insert(self, entry):
        self.entries = [e for e in self.entries
                        if not (e.pasid == entry.pasid and e.level == entry.level and e.prefix == entry.prefix)]
        if len(self.entries) == self.size:
            self.entries.pop(0)
        self.entries.append(entry)

    def drop(self, pasid, global_):
        self.entries = [e for e in self.entries if not (global_ or e.pasid == pasid)]

    def flush(self):
        self.entries = []


# Walks

class Walk:
    """One walk in a walk slot: the next read, and the bits combined so far."""

    def __init__(self, slice_id, entry, pasid, vpn, registers, walk_cache):
        self.slice_id = slice_id
        self.entry = entry
        self.pasid = pasid
        self.va = sign_extend_48(vpn << 12)
        self.no_insert = False
        self.result = None
        self.cache_hit = False
        self.writable = True
        self.execute_disable = False

        # Translation disabled: context fault without a read
        if not registers.enable:
            self.result = WalkResult(CAUSE_CONTEXT, None)
            return

        # Start from the deepest cached level, or with wc_off from the PASID table, inserting nothing
        self.no_insert = bool(registers.wc_off)
        cached = None if registers.wc_off else walk_cache.lookup(pasid, self.va)
        if cached is None:
            self.level = 5
            self.address = (registers.pt_base + pasid * 8) & PA_MASK
        else:
            self.cache_hit = True
            self.level = cached.level - 1
            self.writable = cached.writable
            self.execute_disable = cached.execute_disable
            self.address = cached.table | (level_index(self.va, self.level) << 3)

    def beat(self, data, resp, walk_cache):
        """Take one read's entry; return the result when the walk ends."""
        if resp != 0:
            self.result = WalkResult(CAUSE_BUS_ERROR, None)
            return self.result

        # PASID-table entry
        if self.level == 5:
            if not data & ENTRY_PRESENT:
                self.result = WalkResult(CAUSE_CONTEXT, None)
                return self.result
            table = data & PT_BASE_MASK
            self.insert(walk_cache, 5, table)
            self.level = 4
            self.address = table | (level_index(self.va, 4) << 3)
            return None

        # Levels 4 to 1
        if not data & ENTRY_PRESENT:
            self.result = WalkResult(CAUSE_NOT_PRESENT, None)
            return self.result
        self.writable = self.writable and bool(data & ENTRY_WRITABLE)
        self.execute_disable = self.execute_disable or bool(data & ENTRY_EXECUTE_DISABLE)
        address = data & PT_BASE_MASK
        leaf = self.level == 1 or (self.level in (2, 3) and data & ENTRY_PAGE_SIZE)
        if leaf:
            size = {1: SIZE_4K, 2: SIZE_2M, 3: SIZE_1G}[self.level]
            ppn = (address >> OFFSET_BITS[size]) << (OFFSET_BITS[size] - 12)
            translation = Translation(ppn, size, self.writable, not self.execute_disable)
            self.result = WalkResult(CAUSE_NONE, translation)
            return self.result
        self.insert(walk_cache, self.level, address)
        self.level -= 1
        self.address = address | (level_index(self.va, self.level) << 3)
        return None

    def insert(self, walk_cache, level, table):
        if self.no_insert:
            return
        walk_cache.insert(WalkCacheEntry(self.pasid, level, level_prefix(self.va, level), table,
                                         self.writable, self.execute_disable))


def translate(memory, registers, pasid, va, access):
    """Expected response of a request from the tables alone, without caches."""
    if access != TYPE_CONFIG and not is_canonical(va):
        return fault_response(0, CAUSE_NON_CANONICAL)
    walk = Walk(0, 0, pasid, field(va, 47, 12), registers, WalkCache())
    while walk.result is None:
        data, resp = memory.read(walk.address)
        walk.beat(data, resp, WalkCache())
    return respond_from(walk.result, 0, va, access)


# AXI slave

class AxiSlave:
    """Read slave over the host memory; beats return in any order, read at answer time."""

    def __init__(self, memory):
        self.memory = memory
        self.outstanding = []

    def read(self, arid, araddr):
        self.outstanding.append((arid, araddr))

    def answer(self, index=0):
        arid, araddr = self.outstanding.pop(index)
        data, resp = self.memory.read(araddr)
        lane = 1 if araddr & 8 else 0
        rdata = data << (64 * lane)
        return arid, rdata, resp

    def reset(self):
        self.outstanding = []


class Walker:
    """Eight walk slots, one read outstanding per slot, arid equal to the slot."""

    def __init__(self, slave):
        self.slave = slave
        self.slots = [None] * WALK_SLOTS
        self.addresses = [None] * WALK_SLOTS
        self.next_slice = 0
        self.unexpected_beats = 0

    def free_slot(self):
        for slot, walk in enumerate(self.slots):
            if walk is None:
                return slot
        return None

    def issue(self, slot):
        walk = self.slots[slot]
        self.addresses[slot] = walk.address
        self.slave.read(slot, walk.address)

    def beat(self, rid, rdata, rresp, walk_cache):
        walk = self.slots[rid]
        # A beat for an idle slot is dropped; only a slave left out of reset sends one
        if walk is None:
            self.unexpected_beats += 1
            return None
        lane = 1 if self.addresses[rid] & 8 else 0
        data = field(rdata, 64 * lane + 63, 64 * lane)
        result = walk.beat(data, rresp, walk_cache)
        if result is None:
            self.issue(rid)
            return None
        self.slots[rid] = None
        self.addresses[rid] = None
        return walk


# Slice

class CacheEntry:
    def __init__(self, tag, pasid, translation):
        self.tag = tag
        self.pasid = pasid
        self.translation = translation

    def matches(self, pasid, va):
        if self.pasid != pasid:
            return False
        size = self.translation.size
        low = {SIZE_4K: 20, SIZE_2M: 21, SIZE_1G: 30}[size]
        return (self.tag >> (low - 20)) == field(va, 47, low)


class MissEntry:
    """Miss-table entry: walking, filled (result stored) or installed."""

    def __init__(self, pasid, vpn):
        self.pasid = pasid
        self.vpn = vpn
        self.state = "walking"
        self.stale = False
        self.result = None
        self.walk_started = False


Request = namedtuple("Request", "id va pasid type serial")


class Slice:
    def __init__(self, slice_id, mt_entries=MT_ENTRIES):
        self.slice_id = slice_id
        self.mt_entries = mt_entries
        self.pool_size = 2 * mt_entries
        self.reset()

    def reset(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.victim = 0
        self.miss_table = [None] * self.mt_entries
        self.pool = []
        self.responses = []
        self.install_queue = []
        self.walk_requests = []

    # Lookup

    def lookup(self, pasid, va):
        """Lowest matching way of the set, or None."""
        index = field(va, 19, 12)
        for entry in self.ways[index]:
            if entry is not None and entry.matches(pasid, va):
                return entry
        return None

    def respond(self, request, response):
        self.responses.append((request.serial, response))

    def outstanding(self):
        """Serials of the requests accepted and not yet taken."""
        serials = set(request.serial for _, request in self.pool)
        serials.update(serial for serial, _ in self.responses)
        return serials

    def can_accept(self):
        free = sum(1 for e in self.miss_table if e is None)
        return free >= 1 and len(self.pool) < self.pool_size

    def request(self, request):
        """A translation request of type 0 to 2, accepted and looked up."""
        if not is_canonical(request.va):
            self.respond(request, fault_response(request.id, CAUSE_NON_CANONICAL))
            return
        hit = self.lookup(request.pasid, request.va)
        if hit is not None:
            walk = WalkResult(CAUSE_NONE, hit.translation)
            self.respond(request, respond_from(walk, request.id, request.va, request.type))
            return

        # Miss table: park on a walking entry, answer from a filled one, or allocate
        vpn = field(request.va, 47, 12)
        for index, entry in enumerate(self.miss_table):
            if entry is None or entry.stale:
                continue
            if entry.pasid != request.pasid or entry.vpn != vpn:
                continue
            if entry.state == "walking":
                self.pool.append((index, request))
            else:
                self.respond(request, respond_from(entry.result, request.id, request.va, request.type))
            return
        index = self.miss_table.index(None)
        self.miss_table[index] = MissEntry(request.pasid, vpn)
        self.walk_requests.append(index)
        self.pool.append((index, request))

    # Fills, installation and release

    def fill(self, index, result):
        entry = self.miss_table[index]
        assert entry is not None and entry.state == "walking", "fill for an entry that is not walking"
        entry.state = "filled"
        entry.result = result
        if result.cause != CAUSE_NONE:
            entry.stale = True
        self.install_queue.append(index)

    def install(self):
        """Write the queue head into a way; stale and faulting results are not written."""
        index = self.install_queue.pop(0)
        entry = self.miss_table[index]
        if entry.stale:
            return
        translation = entry.result.translation
        set_index = entry.vpn & 0xFF
        ways = self.ways[set_index]
        if None in ways:
            way = ways.index(None)
        else:
            way = self.victim
            self.victim = (self.victim + 1) % WAYS
        tag = field(entry.vpn, 35, 8)
        ways[way] = CacheEntry(tag, entry.pasid, translation)
        entry.state = "installed"

    def releasable(self, index):
        entry = self.miss_table[index]
        return entry.state == "installed" or (entry.state == "filled" and entry.stale)

    def release(self):
        """Answer one parked request whose entry is installed, or filled and stale."""
        for position, (index, request) in enumerate(self.pool):
            if self.releasable(index):
                self.pool.pop(position)
                result = self.miss_table[index].result
                self.respond(request, respond_from(result, request.id, request.va, request.type))
                return True
        return False

    def free_entries(self):
        held = set(index for index, _ in self.pool)
        for index, entry in enumerate(self.miss_table):
            if entry is None or index in held or index in self.install_queue:
                continue
            if entry.state == "installed" or (entry.state == "filled" and entry.stale):
                self.miss_table[index] = None

    def settle(self):
        while self.install_queue:
            self.install()
        while self.release():
            pass
        self.free_entries()

    # Invalidation

    def invalidate(self, product, pasid, global_):
        """Mark every live entry stale, then drop every overlapping way."""
        for entry in self.miss_table:
            if entry is not None:
                entry.stale = True
        for set_index in range(SETS):
            for way in range(WAYS):
                entry = self.ways[set_index][way]
                if entry is None:
                    continue
                if not (global_ or entry.pasid == pasid):
                    continue
                va = (entry.tag << 20) | (set_index << 12)
                if page_product(va, entry.translation.size).overlaps(product):
                    self.ways[set_index][way] = None

    def stale_walking(self):
        return [i for i, e in enumerate(self.miss_table) if e is not None and e.stale and e.state == "walking"]


# The unit

Invalidation = namedtuple("Invalidation", "addr s pasid global_ itag")


class PendingInvalidation:
    def __init__(self, message, requests, walks):
        self.message = message
        self.requests = requests
        self.walks = walks


class Atc:
    """Eight slices, the walker and walk cache, the registers and the invalidation controller."""

    def __init__(self, memory=None, mt_entries=MT_ENTRIES):
        self.memory = memory if memory is not None else Memory()
        self.slave = AxiSlave(self.memory)
        self.mt_entries = mt_entries
        self.slices = [Slice(k, mt_entries) for k in range(SLICES)]
        self.reset(reset_slave=True)

    def reset(self, reset_slave=True):
        """rst_n: registers, walk cache, valid bits and miss tables clear."""
        for slice_ in self.slices:
            slice_.reset()
        self.walk_cache = WalkCache()
        self.walker = Walker(self.slave)
        self.enable = 0
        self.wc_off = 0
        self.pt_base = 0
        self.axi_attr = 0
        self.counters = {REG_CNT_WALKS: 0, REG_CNT_WALK_FAULTS: 0, REG_CNT_WC_HITS: 0, REG_CNT_INVALIDATIONS: 0}
        self.inv_fifo = []
        self.current = None
        self.completions = []
        self.serial = 0
        self.sequence = 0
        if reset_slave:
            self.slave.reset()

    def registers(self):
        return Registers(self.enable, self.pt_base, self.wc_off)

    # Configuration

    def configure(self, request):
        write = bool(field(request.pasid, CFG_WRITE_BIT, CFG_WRITE_BIT))
        index = field(request.pasid, 7, 0)
        data = request.va
        if index == REG_CTRL:
            if write:
                self.enable = data & 1
                self.wc_off = (data >> 1) & 1
            value = self.enable | (self.wc_off << 1)
        elif index == REG_PT_BASE:
            if write:
                self.pt_base = data & PT_BASE_MASK
            value = self.pt_base
        elif index == REG_AXI_ATTR:
            if write:
                self.axi_attr = data & 0x7F
            value = self.axi_attr
        elif index == REG_WC_FLUSH:
            if write:
                self.walk_cache.flush()
                for walk in self.walker.slots:
                    if walk is not None:
                        walk.no_insert = True
            value = 0
        elif index in self.counters:
            if write:
                return fault_response(request.id, CAUSE_CONFIG)
            value = self.counters[index]
        else:
            return fault_response(request.id, CAUSE_CONFIG)
        return Response(request.id, value & PA_MASK, 0, False, CAUSE_NONE)

    # Requests and responses

    def request(self, slice_id, va, pasid, access, request_id=0):
        """Offer a request; False when req_ready would be low."""
        slice_ = self.slices[slice_id]
        self.serial += 1
        request = Request(request_id, va, pasid, access, self.serial)
        if access == TYPE_CONFIG:
            if slice_id != 0:
                response = fault_response(request_id, CAUSE_CONFIG)
            else:
                response = self.configure(request)
            slice_.respond(request, response)
            return True
        if not slice_.can_accept():
            return False
        slice_.request(request)
        return True

    def take(self, slice_id):
        """The DMA engine takes the oldest response of a slice."""
        serial, response = self.slices[slice_id].responses.pop(0)
        if self.current is not None:
            self.current.requests[slice_id].discard(serial)
            self.try_complete()
        return response

    def take_all(self, slice_id):
        responses = []
        while self.slices[slice_id].responses:
            responses.append(self.take(slice_id))
        return responses

    # Walker steps

    def start_walks(self):
        """Round-robin over the slices' walk requests into free walk slots."""
        started = False
        for step in range(SLICES):
            slice_id = (self.walker.next_slice + step) % SLICES
            slice_ = self.slices[slice_id]
            if not slice_.walk_requests:
                continue
            slot = self.walker.free_slot()
            if slot is None:
                break
            index = slice_.walk_requests.pop(0)
            entry = slice_.miss_table[index]
            walk = Walk(slice_id, index, entry.pasid, entry.vpn, self.registers(), self.walk_cache)
            self.counters[REG_CNT_WALKS] = (self.counters[REG_CNT_WALKS] + 1) & COUNTER_MASK
            if walk.cache_hit:
                self.counters[REG_CNT_WC_HITS] = (self.counters[REG_CNT_WC_HITS] + 1) & COUNTER_MASK
            if walk.result is not None:
                self.deliver(walk)
            else:
                self.walker.slots[slot] = walk
                self.walker.issue(slot)
            self.walker.next_slice = (slice_id + 1) % SLICES
            started = True
        return started

    def answer_read(self, index=0):
        """The slave answers one outstanding read; a finished walk fills its slice."""
        rid, rdata, rresp = self.slave.answer(index)
        walk = self.walker.beat(rid, rdata, rresp, self.walk_cache)
        if walk is not None:
            self.deliver(walk)

    def deliver(self, walk):
        if walk.result.cause != CAUSE_NONE:
            self.counters[REG_CNT_WALK_FAULTS] = (self.counters[REG_CNT_WALK_FAULTS] + 1) & COUNTER_MASK
        self.slices[walk.slice_id].fill(walk.entry, walk.result)

    def run(self, settle=True):
        """Run every walk to its fill; with settle, install and release."""
        while True:
            progress = self.start_walks()
            while self.slave.outstanding:
                self.answer_read(0)
                progress = True
            if not progress:
                break
        if settle:
            for slice_ in self.slices:
                slice_.settle()
        self.try_complete()

    # Invalidations

    def invalidate(self, addr, s, pasid, global_, itag):
        """Offer an invalidation; False when the input FIFO is full."""
        if len(self.inv_fifo) == INV_FIFO_DEPTH:
            return False
        self.inv_fifo.append(Invalidation(addr, s, pasid, global_, itag))
        self.broadcast()
        return True

    def broadcast(self):
        """One invalidation at a time reaches every slice and the walk cache."""
        if self.current is not None or not self.inv_fifo:
            return
        message = self.inv_fifo.pop(0)
        self.sequence ^= 1
        product = range_product(message.addr, message.s)
        requests = []
        for slice_ in self.slices:
            requests.append(slice_.outstanding())
            slice_.invalidate(product, message.pasid, message.global_)
        self.walk_cache.drop(message.pasid, message.global_)
        walks = []
        for walk in self.walker.slots:
            if walk is not None:
                walk.no_insert = True
                walks.append(walk)
        self.current = PendingInvalidation(message, requests, walks)
        self.try_complete()

    def completion_allowed(self):
        """Every earlier request answered and taken, no earlier walk can fill."""
        pending = self.current
        if pending is None:
            return False
        if any(pending.requests):
            return False
        if any(walk in self.walker.slots for walk in pending.walks):
            return False
        for slice_ in self.slices:
            if slice_.stale_walking():
                return False
        return True

    def try_complete(self):
        while self.completion_allowed():
            self.completions.append(self.current.message.itag)
            self.counters[REG_CNT_INVALIDATIONS] = (self.counters[REG_CNT_INVALIDATIONS] + 1) & COUNTER_MASK
            self.current = None
            self.broadcast()


# Legal results while the tables change

class History:
    """Snapshots of the tables and the invalidations that followed them.

    A request accepted after an invalidation reached the slice may return the
    result of any snapshot from the one current when that invalidation was
    sent up to the one current when the request is answered.
    """

    def __init__(self, memory, registers):
        self.snapshots = [(memory.copy(), registers)]
        self.invalidations = []

    def change(self, memory, registers):
        self.snapshots.append((memory.copy(), registers))

    def invalidated(self, addr, s, pasid, global_):
        self.invalidations.append((range_product(addr, s), pasid, global_, len(self.snapshots) - 1))

    def floor(self, pasid, va, invalidations_seen):
        floor = 0
        for product, inv_pasid, global_, snapshot in self.invalidations[:invalidations_seen]:
            if not (global_ or inv_pasid == pasid):
                continue
            if product.overlaps(page_product(va, SIZE_4K)):
                floor = max(floor, snapshot)
        return floor

    def legal(self, pasid, va, access, invalidations_seen=None):
        if invalidations_seen is None:
            invalidations_seen = len(self.invalidations)
        results = set()
        for memory, registers in self.snapshots[self.floor(pasid, va, invalidations_seen):]:
            response = translate(memory, registers, pasid, va, access)
            results.add(response._replace(id=None))
        return results
