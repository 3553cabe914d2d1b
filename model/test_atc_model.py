"""Unit tests of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atc_model as m  # noqa: E402

PT_BASE = 0x10_0000
PASID_A = 5
PASID_B = 9


class Tables:
    """Builds a PASID table and page tables in host memory."""

    def __init__(self, memory, pt_base=PT_BASE):
        self.memory = memory
        self.pt_base = pt_base
        self.next_table = pt_base + 0x10_0000
        self.roots = {}

    def allocate(self):
        address = self.next_table
        self.next_table += 0x1000
        return address

    def root(self, pasid):
        if pasid not in self.roots:
            self.roots[pasid] = self.allocate()
            self.memory.write(self.pt_base + pasid * 8, m.table_entry(self.roots[pasid]))
        return self.roots[pasid]

    def map(self, pasid, va, pa, size=m.SIZE_4K, writable=True, execute_disable=False, upper=None):
        """Map one page; upper gives (writable, execute_disable) per upper level."""
        upper = upper or {}
        leaf_level = {m.SIZE_4K: 1, m.SIZE_2M: 2, m.SIZE_1G: 3}[size]
        table = self.root(pasid)
        for level in range(4, leaf_level, -1):
            address = table | (m.level_index(va, level) << 3)
            word, _ = self.memory.read(address)
            bits = upper.get(level, (True, False))
            if word & m.ENTRY_PRESENT:
                next_table = word & m.PT_BASE_MASK
            else:
                next_table = self.allocate()
            self.memory.write(address, m.table_entry(next_table, writable=bits[0], execute_disable=bits[1]))
            table = next_table
        address = table | (m.level_index(va, leaf_level) << 3)
        self.memory.write(address, m.table_entry(pa, writable=writable, execute_disable=execute_disable,
                                                 page_size=leaf_level > 1))
        return address


def new_unit(mt_entries=m.MT_ENTRIES):
    memory = m.Memory()
    unit = m.Atc(memory, mt_entries)
    tables = Tables(memory)
    tables.root(PASID_A)
    configure(unit, m.REG_PT_BASE, PT_BASE)
    configure(unit, m.REG_CTRL, 1)
    return unit, tables


def configure(unit, index, data=None):
    pasid = index if data is None else index | (1 << m.CFG_WRITE_BIT)
    unit.request(0, data or 0, pasid, m.TYPE_CONFIG, 0xC0)
    return unit.take(0)


def access(unit, va, pasid=PASID_A, kind=m.TYPE_READ, slice_id=0, request_id=1):
    """One request run to its response."""
    assert unit.request(slice_id, va, pasid, kind, request_id)
    unit.run()
    return unit.take(slice_id)


def walk_addresses(memory, pasid, va, pt_base=PT_BASE):
    """Entry addresses of a full walk, from the PASID-table entry down to the leaf."""
    addresses = [pt_base + pasid * 8]
    data, _ = memory.read(addresses[0])
    for level in range(4, 0, -1):
        addresses.append((data & m.PT_BASE_MASK) | (m.level_index(va, level) << 3))
        data, _ = memory.read(addresses[-1])
        if level == 1 or (level in (2, 3) and data & m.ENTRY_PAGE_SIZE):
            break
    return addresses


def record_reads(unit):
    """Addresses that the slave is asked for, in order."""
    reads = []
    original = unit.slave.read
    unit.slave.read = lambda arid, address: (reads.append(address), original(arid, address))
    return reads


def covers(addr, s, va, size):
    """The overlap test of one range against one cached entry."""
    return m.range_product(addr, s).overlaps(m.page_product(va, size))


class OverlapTest(unittest.TestCase):
    def test_single_page_each_size(self):
        va = 0x7F0_1234_5000
        addr = va >> 12
        self.assertTrue(covers(addr, 0, va, m.SIZE_4K))
        self.assertFalse(covers(addr + 1, 0, va, m.SIZE_4K))
        self.assertTrue(covers(addr + 0x1FF - (addr & 0x1FF), 0, va, m.SIZE_2M))
        self.assertFalse(covers((addr | 0x1FF) + 1, 0, va, m.SIZE_2M))
        self.assertTrue(covers(addr ^ 0x3FFFF, 0, va, m.SIZE_1G))
        self.assertFalse(covers(addr ^ 0x40000, 0, va, m.SIZE_1G))

    def test_range_example(self):
        # 16 MB from 0x7F0_0000_0000 to 0x7F0_00FF_FFFF
        addr = 0x0_0000_7F00_07FF
        self.assertTrue(covers(addr, 1, 0x7F0_0000_0000, m.SIZE_4K))
        self.assertTrue(covers(addr, 1, 0x7F0_00FF_F000, m.SIZE_4K))
        self.assertFalse(covers(addr, 1, 0x7F0_0100_0000, m.SIZE_4K))
        self.assertFalse(covers(addr, 1, 0x7EF_FFFF_F000, m.SIZE_4K))
        self.assertTrue(covers(addr, 1, 0x7F0_00E0_0000, m.SIZE_2M))
        self.assertFalse(covers(addr, 1, 0x7F0_0100_0000, m.SIZE_2M))
        self.assertTrue(covers(addr, 1, 0x7F0_0000_0000, m.SIZE_1G))
        self.assertFalse(covers(addr, 1, 0x7F0_4000_0000, m.SIZE_1G))

    def test_s_zero_and_s_one(self):
        # Lowest zero at bit 12: s = 1 covers 8 KB, s = 0 one page
        addr = 0x2468
        self.assertTrue(covers(addr, 0, addr << 12, m.SIZE_4K))
        self.assertFalse(covers(addr, 0, (addr + 1) << 12, m.SIZE_4K))
        self.assertTrue(covers(addr, 1, (addr + 1) << 12, m.SIZE_4K))
        self.assertFalse(covers(addr, 1, (addr + 2) << 12, m.SIZE_4K))
        self.assertFalse(covers(addr, 1, (addr - 1) << 12, m.SIZE_4K))

        # Lowest zero at bit 13: 16 KB from 0x2468
        addr = 0x2469
        self.assertTrue(covers(addr, 1, 0x2468 << 12, m.SIZE_4K))
        self.assertTrue(covers(addr, 1, 0x246B << 12, m.SIZE_4K))
        self.assertFalse(covers(addr, 1, 0x246C << 12, m.SIZE_4K))
        self.assertFalse(covers(addr, 0, 0x2468 << 12, m.SIZE_4K))

    def test_all_ones(self):
        ones = (1 << 52) - 1
        high_page = 0xFFFF_FFFF_FFFF_F000
        self.assertTrue(covers(ones, 1, 0x0, m.SIZE_4K))
        self.assertTrue(covers(ones, 1, high_page, m.SIZE_1G))
        self.assertTrue(covers(ones, 0, high_page & ((1 << 48) - 1), m.SIZE_4K))
        self.assertTrue(covers(ones, 0, 0xFFFF_C000_0000, m.SIZE_1G))
        self.assertFalse(covers(ones, 0, 0x7FFF_FFFF_F000, m.SIZE_4K))

    def test_non_canonical_range(self):
        # VA[48] set, VA[47] clear: no canonical entry lies there
        addr = (1 << 36) | 0x7F00
        self.assertFalse(covers(addr, 0, 0x7F0_0000, m.SIZE_4K))
        self.assertFalse(covers(addr, 0, 0x0, m.SIZE_1G))

    def test_slice_drops_by_pasid(self):
        unit, tables = new_unit()
        va = 0x4000_0000
        tables.map(PASID_A, va, 0x8000_0000)
        tables.map(PASID_B, va, 0x9000_0000)
        access(unit, va, PASID_A)
        access(unit, va, PASID_B)
        unit.invalidate(va >> 12, 0, PASID_A, False, 1)
        self.assertIsNone(unit.slices[0].lookup(PASID_A, va))
        self.assertIsNotNone(unit.slices[0].lookup(PASID_B, va))
        unit.invalidate(va >> 12, 0, PASID_A, True, 2)
        self.assertIsNone(unit.slices[0].lookup(PASID_B, va))
        self.assertEqual(unit.completions, [1, 2])

    def test_slice_drops_large_entry_from_small_range(self):
        unit, tables = new_unit()
        va = 0x2_4000_0000
        tables.map(PASID_A, va, 0x1_0000_0000, m.SIZE_1G)
        response = access(unit, va + 0x1234_5678)
        self.assertEqual(response.size, m.SIZE_1G)
        unit.invalidate((va + 0x3000_0000) >> 12, 0, PASID_A, False, 1)
        self.assertIsNone(unit.slices[0].lookup(PASID_A, va + 0x1234_5678))


class TranslationTest(unittest.TestCase):
    def test_physical_address_each_size(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1234_5000, 0xA_BCDE_F000)
        tables.map(PASID_A, 0x4020_0000, 0x7_0040_0000, m.SIZE_2M)
        tables.map(PASID_A, 0x80_0000_0000, 0x3_C000_0000, m.SIZE_1G)
        self.assertEqual(access(unit, 0x1234_5ABC).pa, 0xA_BCDE_FABC)
        self.assertEqual(access(unit, 0x4021_2345).pa, 0x7_0041_2345)
        response = access(unit, 0x80_2345_6789)
        self.assertEqual((response.pa, response.size), (0x3_E345_6789, m.SIZE_1G))

        # Leaf bits below the page size are ignored
        tables.map(PASID_A, 0x8060_0000, 0x5_00C0_0000 | 0x1F_F000, m.SIZE_2M)
        self.assertEqual(access(unit, 0x8061_2345).pa, 0x5_00C1_2345)

    def test_expected_matches_walk(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x4020_0000, 0x7_0040_0000, m.SIZE_2M, writable=False)
        expected = m.translate(unit.memory, unit.registers(), PASID_A, 0x4021_2345, m.TYPE_READ)
        self.assertEqual(access(unit, 0x4021_2345, request_id=0), expected)

    def test_masked_match_hits_large_page(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x4020_0000, 0x7_0040_0000, m.SIZE_2M)
        access(unit, 0x4020_3000)
        walks = unit.counters[m.REG_CNT_WALKS]
        # Same set, VA[20] differs: the masked tag matches
        response = access(unit, 0x4030_3000)
        self.assertEqual(response.pa, 0x7_0050_3000)
        self.assertEqual(unit.counters[m.REG_CNT_WALKS], walks)

    def test_lowest_way_wins(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x4000_0000, 0x7_0000_0000, m.SIZE_2M)
        access(unit, 0x4000_5000)

        # A 4 KB entry of the same page beside the 2 MB entry; both match
        slice_ = unit.slices[0]
        small = m.CacheEntry(m.field(0x4000_5000, 47, 20), PASID_A, m.Translation(0x9_0000_0, m.SIZE_4K, True, True))
        slice_.ways[5][1] = small
        self.assertEqual(slice_.lookup(PASID_A, 0x4000_5000).translation.size, m.SIZE_2M)
        slice_.ways[5][0], slice_.ways[5][1] = small, slice_.ways[5][0]
        self.assertEqual(slice_.lookup(PASID_A, 0x4000_5000).translation.size, m.SIZE_4K)

    def test_merge_one_page(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x5000, 0x77_7000)
        for request_id in range(4):
            unit.request(0, 0x5000 + request_id * 8, PASID_A, m.TYPE_READ, request_id)
        unit.run()
        self.assertEqual(unit.counters[m.REG_CNT_WALKS], 1)
        self.assertEqual(sorted(r.pa for r in unit.take_all(0)), [0x77_7000 + 8 * i for i in range(4)])

    def test_pages_of_one_large_page_walk_apart(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x4000_0000, 0x7_0000_0000, m.SIZE_2M)
        unit.request(0, 0x4000_1000, PASID_A, m.TYPE_READ, 1)
        unit.request(0, 0x4000_2000, PASID_A, m.TYPE_READ, 2)
        unit.run()
        self.assertEqual(unit.counters[m.REG_CNT_WALKS], 2)

    def test_victim(self):
        unit, tables = new_unit()
        pages = [0x3000 + (k << 20) for k in range(6)]
        for k, va in enumerate(pages):
            tables.map(PASID_A, va, 0x100_0000 + (k << 12))
            access(unit, va)
        ways = unit.slices[0].ways[3]
        # Ways filled in order, then the rotating victim replaces way 0 and way 1
        self.assertEqual([w.tag for w in ways], [m.field(pages[i], 47, 20) for i in (4, 5, 2, 3)])

    def test_fault_causes(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000, writable=False, execute_disable=True)
        self.assertEqual(access(unit, 0x1000, kind=m.TYPE_WRITE).cause, m.CAUSE_PERMISSION)
        self.assertEqual(access(unit, 0x1000, kind=m.TYPE_EXEC).cause, m.CAUSE_PERMISSION)
        self.assertFalse(access(unit, 0x1000).fault)
        self.assertEqual(access(unit, 0x9000).cause, m.CAUSE_NOT_PRESENT)
        self.assertEqual(access(unit, 0x1000, pasid=PASID_B).cause, m.CAUSE_CONTEXT)
        walks = unit.counters[m.REG_CNT_WALKS]
        response = access(unit, 0x8000_0000_0000)
        self.assertEqual(response, m.fault_response(1, m.CAUSE_NON_CANONICAL))
        self.assertEqual(unit.counters[m.REG_CNT_WALKS], walks)

    def test_bus_error(self):
        unit, tables = new_unit()
        leaf = tables.map(PASID_A, 0x1000, 0x2000)
        unit.memory.bus_errors.add(leaf)
        self.assertEqual(access(unit, 0x1000).cause, m.CAUSE_BUS_ERROR)
        self.assertEqual(unit.counters[m.REG_CNT_WALK_FAULTS], 1)

    def test_disabled(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        access(unit, 0x1000)
        configure(unit, m.REG_CTRL, 0)
        self.assertFalse(access(unit, 0x1000).fault)
        self.assertEqual(access(unit, 0x5000).cause, m.CAUSE_CONTEXT)
        self.assertEqual(unit.slave.outstanding, [])

    def test_fault_not_cached(self):
        unit, tables = new_unit()
        self.assertEqual(access(unit, 0x1000).cause, m.CAUSE_NOT_PRESENT)
        tables.map(PASID_A, 0x1000, 0x2000)
        self.assertEqual(access(unit, 0x1000).pa, 0x2000)


class WalkCacheTest(unittest.TestCase):
    def test_review_r5_combined_permissions(self):
        # Level 3 has W = 0 and XD = 1; pages A and A + 4 KB share the level-1 table
        unit, tables = new_unit()
        page_a = 0x40_0020_0000
        upper = {3: (False, True)}
        tables.map(PASID_A, page_a, 0x1_0000, upper=upper)
        tables.map(PASID_A, page_a + 0x1000, 0x2_0000, upper=upper)
        self.assertEqual(access(unit, page_a, kind=m.TYPE_WRITE).cause, m.CAUSE_PERMISSION)
        hits = unit.counters[m.REG_CNT_WC_HITS]
        self.assertEqual(access(unit, page_a + 0x1000, kind=m.TYPE_WRITE).cause, m.CAUSE_PERMISSION)
        self.assertEqual(unit.counters[m.REG_CNT_WC_HITS], hits + 1)
        self.assertEqual(access(unit, page_a + 0x1000, kind=m.TYPE_EXEC).cause, m.CAUSE_PERMISSION)

    def test_walk_starts_from_deepest_entry(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x10_0000_0000)
        tables.map(PASID_A, 0x2000, 0x10_0000_1000)
        access(unit, 0x1000)
        reads = []
        original = unit.slave.read
        unit.slave.read = lambda arid, address: (reads.append(address), original(arid, address))
        access(unit, 0x2000)
        self.assertEqual(len(reads), 1)

    def test_invalidation_drops_pasid_and_in_flight_walks_insert_nothing(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        tables.map(PASID_B, 0x1000, 0x3000)
        access(unit, 0x1000, PASID_A)
        access(unit, 0x1000, PASID_B)
        unit.request(0, 0x1000_0000, PASID_A, m.TYPE_READ, 7)
        unit.start_walks()
        unit.invalidate(0x1, 0, PASID_A, False, 3)
        unit.run()
        pasids = set(entry.pasid for entry in unit.walk_cache.entries)
        self.assertEqual(pasids, {PASID_B})

    def test_flush(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        access(unit, 0x1000)
        self.assertEqual(configure(unit, m.REG_WC_FLUSH, 1).pa, 0)
        self.assertEqual(unit.walk_cache.entries, [])

    def test_wc_off_reads_every_level(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        tables.map(PASID_A, 0x2000, 0x3000, writable=False)
        tables.map(PASID_A, 0x4060_0000, 0x7_0000_0000, m.SIZE_2M)
        tables.map(PASID_A, 0x80_4000_0000, 0x3_C000_0000, m.SIZE_1G)
        access(unit, 0x1000)
        entries = list(unit.walk_cache.entries)
        hits = unit.counters[m.REG_CNT_WC_HITS]
        configure(unit, m.REG_CTRL, 3)
        reads = record_reads(unit)

        # Under a cached level-2 entry: all five reads, and the permission of every level
        self.assertEqual(access(unit, 0x2000, kind=m.TYPE_WRITE).cause, m.CAUSE_PERMISSION)
        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x2000))
        self.assertEqual(len(reads), 5)

        # Large pages end at their leaf
        del reads[:]
        self.assertEqual(access(unit, 0x4061_2345).pa, 0x7_0001_2345)
        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x4061_2345))
        self.assertEqual(len(reads), 4)
        del reads[:]
        self.assertEqual(access(unit, 0x80_4000_0000).size, m.SIZE_1G)
        self.assertEqual(len(reads), 3)

        self.assertEqual(unit.counters[m.REG_CNT_WC_HITS], hits)
        self.assertEqual(unit.walk_cache.entries, entries)

    def test_wc_off_keeps_entries_for_later_walks(self):
        unit, tables = new_unit()
        for va in (0x1000, 0x2000, 0x80_0000_0000, 0x80_0000_1000):
            tables.map(PASID_A, va, 0x10_0000 + va)
        access(unit, 0x1000)
        configure(unit, m.REG_CTRL, 3)
        access(unit, 0x80_0000_0000)
        configure(unit, m.REG_CTRL, 1)
        hits = unit.counters[m.REG_CNT_WC_HITS]
        reads = record_reads(unit)

        # The level-2 entry cached before the bit was set; only the PASID-table entry for the
        # region walked while it was set
        self.assertEqual(access(unit, 0x2000).pa, 0x10_2000)
        self.assertEqual(len(reads), 1)
        del reads[:]
        self.assertEqual(access(unit, 0x80_0000_1000).pa, 0x80_0010_1000)
        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x80_0000_1000)[1:])
        self.assertEqual(unit.counters[m.REG_CNT_WC_HITS], hits + 2)

    def test_wc_off_invalidation_and_flush_still_drop(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        tables.map(PASID_B, 0x1000, 0x3000)
        tables.map(PASID_B, 0x2000, 0x4000)
        access(unit, 0x1000, PASID_A)
        access(unit, 0x1000, PASID_B)
        configure(unit, m.REG_CTRL, 3)
        unit.invalidate(0x1, 0, PASID_A, False, 1)
        self.assertEqual(set(entry.pasid for entry in unit.walk_cache.entries), {PASID_B})
        configure(unit, m.REG_WC_FLUSH, 1)
        self.assertEqual(unit.walk_cache.entries, [])
        configure(unit, m.REG_CTRL, 1)
        reads = record_reads(unit)
        self.assertEqual(access(unit, 0x2000, PASID_B).pa, 0x4000)
        self.assertEqual(len(reads), 5)

    def test_wc_off_with_translation_disabled(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        configure(unit, m.REG_CTRL, 2)
        self.assertEqual(access(unit, 0x1000).cause, m.CAUSE_CONTEXT)
        self.assertEqual(unit.slave.outstanding, [])

    def test_wc_off_walk_held_across_invalidation(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        configure(unit, m.REG_CTRL, 3)
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
        unit.start_walks()
        unit.answer_read(0)
        unit.answer_read(0)
        self.assertEqual(len(unit.slave.outstanding), 1)

        # New tables under the level-4 entry and an invalidation, then the bit cleared while
        # the level-3 read is still out
        level_4 = tables.root(PASID_A) | (m.level_index(0x1000, 4) << 3)
        unit.memory.write(level_4, m.table_entry(tables.allocate()))
        tables.map(PASID_A, 0x2000, 0x5000)
        unit.invalidate(0x1, 0, PASID_A, False, 2)
        configure(unit, m.REG_CTRL, 1)
        unit.run()
        self.assertEqual(unit.take(0).pa, 0x2000)
        self.assertEqual(unit.completions, [2])
        self.assertEqual(unit.walk_cache.entries, [])

        reads = record_reads(unit)
        self.assertEqual(access(unit, 0x2000).pa, 0x5000)
        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x2000))

    def test_walks_in_flight_at_flush_insert_nothing(self):
        for wc_off in (1, 0):
            with self.subTest(wc_off=wc_off):
                unit, tables = new_unit()
                tables.map(PASID_A, 0x1000, 0x2000)
                tables.map(PASID_A, 0x2000, 0x3000)
                configure(unit, m.REG_CTRL, 1 | (wc_off << 1))
                unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
                unit.start_walks()
                unit.answer_read(0)
                unit.answer_read(0)
                configure(unit, m.REG_WC_FLUSH, 1)
                configure(unit, m.REG_CTRL, 1)
                unit.run()
                self.assertEqual(unit.take(0).pa, 0x2000)
                self.assertEqual(unit.walk_cache.entries, [])
                reads = record_reads(unit)
                self.assertEqual(access(unit, 0x2000).pa, 0x3000)
                self.assertEqual(len(reads), 5)

    def test_pt_base_keeps_walk_cache(self):
        unit, tables = new_unit()
        other_base = 0x100_0000
        other = Tables(unit.memory, other_base)
        for va in (0x1000, 0x2000, 0x3000, 0x4000):
            tables.map(PASID_A, va, 0x10_0000 + va)
            other.map(PASID_A, va, 0x20_0000 + va)
        access(unit, 0x1000)
        configure(unit, m.REG_CTRL, 3)
        configure(unit, m.REG_PT_BASE, other_base)
        reads = record_reads(unit)
        self.assertEqual(access(unit, 0x2000).pa, 0x20_2000)
        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x2000, other_base))

        # Without WC_FLUSH the level-2 entry of the old table still serves
        configure(unit, m.REG_CTRL, 1)
        del reads[:]
        self.assertEqual(access(unit, 0x3000).pa, 0x10_3000)
        self.assertEqual(len(reads), 1)

        configure(unit, m.REG_WC_FLUSH, 1)
        del reads[:]
        self.assertEqual(access(unit, 0x4000).pa, 0x20_4000)
        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x4000, other_base))


class OrderingTest(unittest.TestCase):
    def test_completion_waits_for_earlier_requests(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        tables.map(PASID_A, 0x7000, 0x8000)
        access(unit, 0x7000)
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
        unit.invalidate(0x55, 0, PASID_A, False, 4)
        self.assertEqual(unit.completions, [])

        # A later hit taken first does not complete it
        unit.request(0, 0x7000, PASID_A, m.TYPE_READ, 2)
        unit.slices[0].responses.reverse()
        self.assertEqual(unit.take(0).id, 2)
        self.assertEqual(unit.completions, [])

        # The earlier walk fills, its response is taken, then the completion
        unit.run()
        self.assertEqual(unit.completions, [])
        self.assertEqual(unit.take(0).id, 1)
        unit.try_complete()
        self.assertEqual(unit.completions, [4])

    def test_completions_in_order_one_at_a_time(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
        # One in progress and four in the input FIFO
        for itag in (1, 2, 3, 4, 5):
            self.assertTrue(unit.invalidate(itag, 0, PASID_A, False, itag))
        self.assertEqual(unit.current.message.itag, 1)
        self.assertFalse(unit.invalidate(9, 0, PASID_A, False, 9))
        unit.run()
        self.assertEqual(unit.completions, [])
        unit.take_all(0)
        self.assertEqual(unit.completions, [1, 2, 3, 4, 5])

    def test_legal_results_around_an_invalidation(self):
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        history = m.History(unit.memory, unit.registers())
        before = access(unit, 0x1000)
        tables.map(PASID_A, 0x1000, 0x5000)
        history.change(unit.memory, unit.registers())
        self.assertEqual(len(history.legal(PASID_A, 0x1000, m.TYPE_READ)), 2)
        self.assertIn(before._replace(id=None), history.legal(PASID_A, 0x1000, m.TYPE_READ))
        unit.invalidate(0x1, 0, PASID_A, False, 1)
        history.invalidated(0x1, 0, PASID_A, False)
        after = access(unit, 0x1000)
        self.assertEqual(history.legal(PASID_A, 0x1000, m.TYPE_READ), {after._replace(id=None)})
        self.assertNotIn(before._replace(id=None), history.legal(PASID_A, 0x1000, m.TYPE_READ))


class ExtraCaseTest(unittest.TestCase):
    def test_installed_entry_with_parked_requests_is_stale(self):
        # Extra case 1: the entry is written, its requests still parked
        unit, tables = new_unit()
        tables.map(PASID_A, 0x1000, 0x2000)
        slice_ = unit.slices[0]
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
        unit.run(settle=False)
        slice_.install()
        tables.map(PASID_A, 0x1000, 0x5000)
        unit.invalidate(0x1, 0, PASID_A, False, 1)
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 2)
        unit.run()
        responses = {r.id: r.pa for r in unit.take_all(0)}
        self.assertEqual(responses, {1: 0x2000, 2: 0x5000})
        self.assertEqual(unit.completions, [1])

    def test_axi_reads_outstanding_at_reset(self):
        # Extra case 2: the slave must be reset with the block
        for reset_slave in (True, False):
            unit, tables = new_unit()
            tables.map(PASID_A, 0x1000, 0x2000)
            tables.map(PASID_A, 0x40_0000_0000, 0x9000)
            unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
            unit.start_walks()
            unit.reset(reset_slave=reset_slave)
            configure(unit, m.REG_PT_BASE, PT_BASE)
            configure(unit, m.REG_CTRL, 1)
            response = access(unit, 0x40_0000_0000, request_id=2)
            expected = m.translate(unit.memory, unit.registers(), PASID_A, 0x40_0000_0000, m.TYPE_READ)
            self.assertEqual(response == expected._replace(id=2), reset_slave)

    def test_retries_do_not_keep_a_faulted_entry(self):
        # Extra case 3: the faulting fill marks the entry stale
        unit, tables = new_unit()
        slice_ = unit.slices[0]
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
        unit.run(settle=False)
        tables.map(PASID_A, 0x1000, 0x2000)
        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 2)
        unit.run()
        responses = {r.id: r for r in unit.take_all(0)}
        self.assertEqual(responses[1].cause, m.CAUSE_NOT_PRESENT)
        self.assertEqual(responses[2].pa, 0x2000)
        self.assertEqual(slice_.miss_table, [None] * m.MT_ENTRIES)

    def test_configuration_write_with_non_canonical_data(self):
        # Extra case 4: no canonical check on type 3
        unit, _ = new_unit()
        response = configure(unit, m.REG_PT_BASE, 0xFFF0_8000_1234_5678)
        self.assertFalse(response.fault)
        self.assertEqual(response.pa, 0x8000_1234_5000)
        self.assertEqual(unit.pt_base, 0x8000_1234_5000)


class ConfigurationTest(unittest.TestCase):
    def test_registers(self):
        unit, _ = new_unit()
        self.assertEqual(configure(unit, m.REG_CTRL).pa, 1)
        self.assertEqual(configure(unit, m.REG_AXI_ATTR, 0xFFF).pa, 0x7F)
        self.assertEqual(configure(unit, m.REG_CNT_WALKS, 5).cause, m.CAUSE_CONFIG)
        self.assertEqual(configure(unit, 0x04).cause, m.CAUSE_CONFIG)
        unit.request(1, 0, m.REG_CTRL, m.TYPE_CONFIG, 3)
        self.assertEqual(unit.take(1).cause, m.CAUSE_CONFIG)
        self.assertEqual(configure(unit, m.REG_CTRL).pa, 1)

    def test_ctrl_wc_off(self):
        unit, _ = new_unit()
        self.assertEqual(configure(unit, m.REG_CTRL, 0xFFFF_FFFF_FFFF_FFFE).pa, 2)
        self.assertEqual((unit.enable, unit.wc_off), (0, 1))
        self.assertEqual(configure(unit, m.REG_CTRL).pa, 2)
        self.assertEqual(configure(unit, m.REG_CTRL, 3).pa, 3)
        self.assertEqual(configure(unit, m.REG_CTRL, 0x8000_0000_0000_0001).pa, 1)
        configure(unit, m.REG_CTRL, 2)
        unit.reset()
        self.assertEqual(configure(unit, m.REG_CTRL).pa, 0)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    if len(sys.argv) > 1:
        suite = unittest.defaultTestLoader.loadTestsFromNames(sys.argv[1:], sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
