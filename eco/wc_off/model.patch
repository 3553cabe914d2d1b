--- a/model/atc_model.py
+++ b/model/atc_model.py
@@ -162,7 +162,7 @@
         return other
 
 
-Registers = namedtuple("Registers", "enable pt_base")
+Registers = namedtuple("Registers", "enable pt_base wc_off", defaults=(0,))
 
 ENTRY_PRESENT = 1 << 0
 ENTRY_WRITABLE = 1 << 1
@@ -255,8 +255,9 @@
             self.result = WalkResult(CAUSE_CONTEXT, None)
             return
 
-        # Start from the deepest cached level
-        cached = walk_cache.lookup(pasid, self.va)
+        # Start from the deepest cached level, or with wc_off from the PASID table, inserting nothing
+        self.no_insert = bool(registers.wc_off)
+        cached = None if registers.wc_off else walk_cache.lookup(pasid, self.va)
         if cached is None:
             self.level = 5
             self.address = (registers.pt_base + pasid * 8) & PA_MASK
@@ -589,6 +590,7 @@
         self.walk_cache = WalkCache()
         self.walker = Walker(self.slave)
         self.enable = 0
+        self.wc_off = 0
         self.pt_base = 0
         self.axi_attr = 0
         self.counters = {REG_CNT_WALKS: 0, REG_CNT_WALK_FAULTS: 0, REG_CNT_WC_HITS: 0, REG_CNT_INVALIDATIONS: 0}
@@ -601,7 +603,7 @@
             self.slave.reset()
 
     def registers(self):
-        return Registers(self.enable, self.pt_base)
+        return Registers(self.enable, self.pt_base, self.wc_off)
 
     # Configuration
 
@@ -612,7 +614,8 @@
         if index == REG_CTRL:
             if write:
                 self.enable = data & 1
-            value = self.enable
+                self.wc_off = (data >> 1) & 1
+            value = self.enable | (self.wc_off << 1)
         elif index == REG_PT_BASE:
             if write:
                 self.pt_base = data & PT_BASE_MASK
@@ -624,6 +627,9 @@
         elif index == REG_WC_FLUSH:
             if write:
                 self.walk_cache.flush()
+                for walk in self.walker.slots:
+                    if walk is not None:
+                        walk.no_insert = True
             value = 0
         elif index in self.counters:
             if write:
--- a/model/test_atc_model.py
+++ b/model/test_atc_model.py
@@ -77,6 +77,26 @@
     return unit.take(slice_id)
 
 
+def walk_addresses(memory, pasid, va, pt_base=PT_BASE):
+    """Entry addresses of a full walk, from the PASID-table entry down to the leaf."""
+    addresses = [pt_base + pasid * 8]
+    data, _ = memory.read(addresses[0])
+    for level in range(4, 0, -1):
+        addresses.append((data & m.PT_BASE_MASK) | (m.level_index(va, level) << 3))
+        data, _ = memory.read(addresses[-1])
+        if level == 1 or (level in (2, 3) and data & m.ENTRY_PAGE_SIZE):
+            break
+    return addresses
+
+
+def record_reads(unit):
+    """Addresses that the slave is asked for, in order."""
+    reads = []
+    original = unit.slave.read
+    unit.slave.read = lambda arid, address: (reads.append(address), original(arid, address))
+    return reads
+
+
 def covers(addr, s, va, size):
     """The overlap test of one range against one cached entry."""
     return m.range_product(addr, s).overlaps(m.page_product(va, size))
@@ -312,6 +332,150 @@
         self.assertEqual(configure(unit, m.REG_WC_FLUSH, 1).pa, 0)
         self.assertEqual(unit.walk_cache.entries, [])
 
+    def test_wc_off_reads_every_level(self):
+        unit, tables = new_unit()
+        tables.map(PASID_A, 0x1000, 0x2000)
+        tables.map(PASID_A, 0x2000, 0x3000, writable=False)
+        tables.map(PASID_A, 0x4060_0000, 0x7_0000_0000, m.SIZE_2M)
+        tables.map(PASID_A, 0x80_4000_0000, 0x3_C000_0000, m.SIZE_1G)
+        access(unit, 0x1000)
+        entries = list(unit.walk_cache.entries)
+        hits = unit.counters[m.REG_CNT_WC_HITS]
+        configure(unit, m.REG_CTRL, 3)
+        reads = record_reads(unit)
+
+        # Under a cached level-2 entry: all five reads, and the permission of every level
+        self.assertEqual(access(unit, 0x2000, kind=m.TYPE_WRITE).cause, m.CAUSE_PERMISSION)
+        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x2000))
+        self.assertEqual(len(reads), 5)
+
+        # Large pages end at their leaf
+        del reads[:]
+        self.assertEqual(access(unit, 0x4061_2345).pa, 0x7_0001_2345)
+        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x4061_2345))
+        self.assertEqual(len(reads), 4)
+        del reads[:]
+        self.assertEqual(access(unit, 0x80_4000_0000).size, m.SIZE_1G)
+        self.assertEqual(len(reads), 3)
+
+        self.assertEqual(unit.counters[m.REG_CNT_WC_HITS], hits)
+        self.assertEqual(unit.walk_cache.entries, entries)
+
+    def test_wc_off_keeps_entries_for_later_walks(self):
+        unit, tables = new_unit()
+        for va in (0x1000, 0x2000, 0x80_0000_0000, 0x80_0000_1000):
+            tables.map(PASID_A, va, 0x10_0000 + va)
+        access(unit, 0x1000)
+        configure(unit, m.REG_CTRL, 3)
+        access(unit, 0x80_0000_0000)
+        configure(unit, m.REG_CTRL, 1)
+        hits = unit.counters[m.REG_CNT_WC_HITS]
+        reads = record_reads(unit)
+
+        # The level-2 entry cached before the bit was set; only the PASID-table entry for the
+        # region walked while it was set
+        self.assertEqual(access(unit, 0x2000).pa, 0x10_2000)
+        self.assertEqual(len(reads), 1)
+        del reads[:]
+        self.assertEqual(access(unit, 0x80_0000_1000).pa, 0x80_0010_1000)
+        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x80_0000_1000)[1:])
+        self.assertEqual(unit.counters[m.REG_CNT_WC_HITS], hits + 2)
+
+    def test_wc_off_invalidation_and_flush_still_drop(self):
+        unit, tables = new_unit()
+        tables.map(PASID_A, 0x1000, 0x2000)
+        tables.map(PASID_B, 0x1000, 0x3000)
+        tables.map(PASID_B, 0x2000, 0x4000)
+        access(unit, 0x1000, PASID_A)
+        access(unit, 0x1000, PASID_B)
+        configure(unit, m.REG_CTRL, 3)
+        unit.invalidate(0x1, 0, PASID_A, False, 1)
+        self.assertEqual(set(entry.pasid for entry in unit.walk_cache.entries), {PASID_B})
+        configure(unit, m.REG_WC_FLUSH, 1)
+        self.assertEqual(unit.walk_cache.entries, [])
+        configure(unit, m.REG_CTRL, 1)
+        reads = record_reads(unit)
+        self.assertEqual(access(unit, 0x2000, PASID_B).pa, 0x4000)
+        self.assertEqual(len(reads), 5)
+
+    def test_wc_off_with_translation_disabled(self):
+        unit, tables = new_unit()
+        tables.map(PASID_A, 0x1000, 0x2000)
+        configure(unit, m.REG_CTRL, 2)
+        self.assertEqual(access(unit, 0x1000).cause, m.CAUSE_CONTEXT)
+        self.assertEqual(unit.slave.outstanding, [])
+
+    def test_wc_off_walk_held_across_invalidation(self):
+        unit, tables = new_unit()
+        tables.map(PASID_A, 0x1000, 0x2000)
+        configure(unit, m.REG_CTRL, 3)
+        unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
+        unit.start_walks()
+        unit.answer_read(0)
+        unit.answer_read(0)
+        self.assertEqual(len(unit.slave.outstanding), 1)
+
+        # New tables under the level-4 entry and an invalidation, then the bit cleared while
+        # the level-3 read is still out
+        level_4 = tables.root(PASID_A) | (m.level_index(0x1000, 4) << 3)
+        unit.memory.write(level_4, m.table_entry(tables.allocate()))
+        tables.map(PASID_A, 0x2000, 0x5000)
+        unit.invalidate(0x1, 0, PASID_A, False, 2)
+        configure(unit, m.REG_CTRL, 1)
+        unit.run()
+        self.assertEqual(unit.take(0).pa, 0x2000)
+        self.assertEqual(unit.completions, [2])
+        self.assertEqual(unit.walk_cache.entries, [])
+
+        reads = record_reads(unit)
+        self.assertEqual(access(unit, 0x2000).pa, 0x5000)
+        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x2000))
+
+    def test_walks_in_flight_at_flush_insert_nothing(self):
+        for wc_off in (1, 0):
+            with self.subTest(wc_off=wc_off):
+                unit, tables = new_unit()
+                tables.map(PASID_A, 0x1000, 0x2000)
+                tables.map(PASID_A, 0x2000, 0x3000)
+                configure(unit, m.REG_CTRL, 1 | (wc_off << 1))
+                unit.request(0, 0x1000, PASID_A, m.TYPE_READ, 1)
+                unit.start_walks()
+                unit.answer_read(0)
+                unit.answer_read(0)
+                configure(unit, m.REG_WC_FLUSH, 1)
+                configure(unit, m.REG_CTRL, 1)
+                unit.run()
+                self.assertEqual(unit.take(0).pa, 0x2000)
+                self.assertEqual(unit.walk_cache.entries, [])
+                reads = record_reads(unit)
+                self.assertEqual(access(unit, 0x2000).pa, 0x3000)
+                self.assertEqual(len(reads), 5)
+
+    def test_pt_base_keeps_walk_cache(self):
+        unit, tables = new_unit()
+        other_base = 0x100_0000
+        other = Tables(unit.memory, other_base)
+        for va in (0x1000, 0x2000, 0x3000, 0x4000):
+            tables.map(PASID_A, va, 0x10_0000 + va)
+            other.map(PASID_A, va, 0x20_0000 + va)
+        access(unit, 0x1000)
+        configure(unit, m.REG_CTRL, 3)
+        configure(unit, m.REG_PT_BASE, other_base)
+        reads = record_reads(unit)
+        self.assertEqual(access(unit, 0x2000).pa, 0x20_2000)
+        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x2000, other_base))
+
+        # Without WC_FLUSH the level-2 entry of the old table still serves
+        configure(unit, m.REG_CTRL, 1)
+        del reads[:]
+        self.assertEqual(access(unit, 0x3000).pa, 0x10_3000)
+        self.assertEqual(len(reads), 1)
+
+        configure(unit, m.REG_WC_FLUSH, 1)
+        del reads[:]
+        self.assertEqual(access(unit, 0x4000).pa, 0x20_4000)
+        self.assertEqual(reads, walk_addresses(unit.memory, PASID_A, 0x4000, other_base))
+
 
 class OrderingTest(unittest.TestCase):
     def test_completion_waits_for_earlier_requests(self):
@@ -432,6 +596,17 @@
         self.assertEqual(unit.take(1).cause, m.CAUSE_CONFIG)
         self.assertEqual(configure(unit, m.REG_CTRL).pa, 1)
 
+    def test_ctrl_wc_off(self):
+        unit, _ = new_unit()
+        self.assertEqual(configure(unit, m.REG_CTRL, 0xFFFF_FFFF_FFFF_FFFE).pa, 2)
+        self.assertEqual((unit.enable, unit.wc_off), (0, 1))
+        self.assertEqual(configure(unit, m.REG_CTRL).pa, 2)
+        self.assertEqual(configure(unit, m.REG_CTRL, 3).pa, 3)
+        self.assertEqual(configure(unit, m.REG_CTRL, 0x8000_0000_0000_0001).pa, 1)
+        configure(unit, m.REG_CTRL, 2)
+        unit.reset()
+        self.assertEqual(configure(unit, m.REG_CTRL).pa, 0)
+
 
 def main():
     suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
