"""Deneb-DLT reference model checks"""

import unittest

import dlt_model as dm


def address(page, line=0):
    return (page << 6) | line


def page_of(bank, set_index, tag):
    return (tag << 10) | (set_index << 2) | bank


class AddressTest(unittest.TestCase):
    def test_four_bank_split(self):
        tracker = dm.Tracker(banks=4)
        page = page_of(2, 0x5A, 0x2_1234)
        self.assertEqual(tracker.address_map.split(address(page, 17)), (2, 0x5A, 0x2_1234, 17))

    def test_three_bank_page_rebuild(self):
        address_map = dm.AddressMap(3)
        for page in (0, 1, 2, 3, 0x3FF, 0x400, 0x0ABC_DEF1, (1 << 28) - 1):
            bank, set_index, tag, _ = address_map.split(address(page))
            self.assertEqual(bank, page % 3)
            self.assertEqual(address_map.page(bank, set_index, tag), page)


class EventTest(unittest.TestCase):
    def setUp(self):
        self.tracker = dm.Tracker(banks=4)

    def test_miss_allocates_and_hit_merges(self):
        page = page_of(1, 3, 7)
        miss = self.tracker.event(address(page, 5), write=True)
        hit = self.tracker.event(address(page, 9), write=True)
        read = self.tracker.event(address(page, 9), write=False)
        way = self.tracker.banks[1].table[3][miss.way]
        self.assertFalse(miss.hit)
        self.assertTrue(hit.hit and read.hit)
        self.assertEqual(way.mask, (1 << 5) | (1 << 9))
        self.assertEqual((way.write_count, way.read_count), (2, 1))
        self.assertEqual(self.tracker.read_register(dm.HITS), 2)
        self.assertEqual(self.tracker.read_register(dm.MISSES), 1)

    def test_read_miss_allocates_clean(self):
        result = self.tracker.event(address(page_of(0, 0, 1), 4), write=False)
        way = self.tracker.banks[0].table[0][result.way]
        self.assertEqual((way.write_count, way.read_count, way.mask), (0, 1, 0))

    def test_counters_saturate_at_63(self):
        page = page_of(0, 1, 1)
        for _ in range(70):
            self.tracker.event(address(page), write=True)
        self.assertEqual(self.tracker.banks[0].table[1][0].write_count, 63)

    def test_decay_halves_counters(self):
        page = page_of(0, 1, 1)
        for _ in range(5):
            self.tracker.event(address(page), write=True)
        for _ in range(3):
            self.tracker.event(address(page), write=False)
        self.tracker.decay(0, 1)
        way = self.tracker.banks[0].table[1][0]
        self.assertEqual((way.write_count, way.read_count), (2, 1))

    def test_victim_order(self):
        bank = self.tracker.banks[0]
        ways = bank.table[2]
        counts = [(3, 0), (1, 5), (1, 2), (1, 2)]
        for number, (write_count, read_count) in enumerate(counts):
            ways[number] = dm.Way(True, 10 + number, write_count, read_count, 0)

        # lowest write count, then lowest read count, then lowest way
        self.assertEqual(dm.choose_victim(ways), 2)
        ways[0].valid = False
        self.assertEqual(dm.choose_victim(ways), 0)

    def test_eviction_of_dirty_victim_only(self):
        pages = [page_of(3, 4, tag) for tag in range(6)]
        for page in pages[:4]:
            self.tracker.event(address(page, 1), write=False)
        self.tracker.event(address(pages[0], 2), write=True)

        # the clean ways have the lower write count
        clean = self.tracker.event(address(pages[4], 0), write=False)
        self.assertEqual(clean.flushes, [])

        # now the dirty way has it
        for page in (pages[4], pages[2], pages[3]):
            self.tracker.event(address(page), write=True)
            self.tracker.event(address(page), write=True)
        dirty = self.tracker.event(address(pages[5], 0), write=True)
        self.assertEqual(dirty.flushes, [dm.FlushRecord(3, pages[0], 1 << 2)])
        self.assertEqual(self.tracker.read_register(dm.EVICTIONS), 1)


class ScanTest(unittest.TestCase):
    def setUp(self):
        self.tracker = dm.Tracker(banks=4)

        # cold threshold 1, hot threshold 2
        self.tracker.write_register(dm.THRESHOLDS, 0x0201)

    def test_snapshot_clears_and_later_write_stays_dirty(self):
        page = page_of(2, 9, 5)
        self.tracker.event(address(page, 3), write=True)
        scan = self.tracker.scan(2, 9)
        self.assertEqual(scan.flushes, [dm.FlushRecord(2, page, 1 << 3)])
        self.assertEqual(self.tracker.resident_mask(address(page)), 0)
        self.tracker.event(address(page, 3), write=True)
        self.assertEqual(self.tracker.resident_mask(address(page)), 1 << 3)

    def test_warm_way_is_not_snapshot(self):
        page = page_of(2, 9, 5)
        self.tracker.event(address(page, 3), write=True)
        self.tracker.event(address(page, 4), write=True)
        self.assertEqual(self.tracker.scan(2, 9).flushes, [])

    def test_eviction_after_snapshot_carries_new_bits_only(self):
        pages = [page_of(1, 0, tag) for tag in range(5)]
        self.tracker.event(address(pages[0], 1), write=True)
        self.tracker.scan(1, 0)
        self.tracker.event(address(pages[0], 2), write=True)
        for page in pages[1:4]:
            for _ in range(3):
                self.tracker.event(address(page), write=True)
        evict = self.tracker.event(address(pages[4]), write=False)
        self.assertEqual(evict.flushes, [dm.FlushRecord(1, pages[0], 1 << 2)])
        flushes, _ = self.tracker.drain()
        self.assertEqual([record.mask for record in flushes], [1 << 1, 1 << 2])

    def test_hot_ways_are_hinted_in_way_order(self):
        pages = [page_of(0, 7, tag) for tag in (4, 8)]
        for page in pages:
            self.tracker.event(address(page), write=False)
            self.tracker.event(address(page), write=False)
        scan = self.tracker.scan(0, 7)
        self.assertEqual([hint.page for hint in scan.hints], pages)

    def test_scan_needs_room_for_four_records(self):
        bank = self.tracker.banks[0]
        bank.flush_fifo.append(dm.FlushRecord(0, 0, 1))
        with self.assertRaises(dm.RecordFifoFull):
            self.tracker.scan(0, 0)
        self.tracker.event(address(page_of(0, 0, 1)), write=True)

    def test_full_hint_fifo_drops_and_counts(self):
        for tag in range(6):
            page = page_of(0, tag, 1)
            self.tracker.event(address(page), write=False)
            self.tracker.event(address(page), write=False)
        drops = sum(self.tracker.scan(0, tag).dropped_hints for tag in range(6))
        self.assertEqual(drops, 2)
        self.assertEqual(self.tracker.read_register(dm.HINT_DROPS), 2)
        self.assertEqual(len(self.tracker.banks[0].hint_fifo), 4)

    def test_scan_ops_of_a_bank_keep_their_gap(self):
        # A request that arrives soon after a delayed scan op waits for the gap; another bank's
        # request does not.
        self.tracker.scan_request(1)
        self.assertEqual(len(self.tracker.scan_waiting()), 1)
        self.tracker.tick(4)
        self.tracker.scan_request(1)
        self.tracker.scan_request(2)
        self.assertEqual([op.bank for op in self.tracker.scan_waiting()], [2])
        self.tracker.tick(self.tracker.scan_gap - 5)
        self.assertEqual(self.tracker.scan_waiting(), [])
        self.tracker.tick(1)
        self.assertEqual([op.bank for op in self.tracker.scan_waiting()], [1])
        self.assertEqual(self.tracker.banks[1].scan_pointer, 2)


class EastTest(unittest.TestCase):
    def test_round_robin_keeps_bank_order(self):
        tracker = dm.Tracker(banks=4)
        for bank in (0, 0, 2):
            fifo = tracker.banks[bank].flush_fifo
            fifo.append(dm.FlushRecord(bank, len(fifo), 1))
        flushes, _ = tracker.drain()
        self.assertEqual([(r.bank, r.page) for r in flushes], [(0, 0), (2, 0), (0, 1)])
        self.assertEqual(tracker.read_register(dm.FLUSHES), 3)

    def test_flush_queue_holds_four(self):
        tracker = dm.Tracker(banks=4)
        for bank in range(4):
            for page in range(2):
                tracker.banks[bank].flush_fifo.append(dm.FlushRecord(bank, page, 1))
        for _ in range(6):
            tracker.transfer()
        self.assertEqual(len(tracker.flush_queue), 4)

    def test_priority_bit_passes_on_contest(self):
        tracker = dm.Tracker(banks=4)
        self.assertEqual([tracker.contest(1) for _ in range(3)], [0, 1, 0])
        self.assertEqual(tracker.contest(2), 0)


class RegisterTest(unittest.TestCase):
    def setUp(self):
        self.tracker = dm.Tracker(banks=3)

    def test_reset_values(self):
        expected = {0x00: 0, 0x01: 0x10000, 0x02: 0x400, 0x03: 0x1001, 0x04: 0x301}
        for index, value in expected.items():
            self.assertEqual(self.tracker.read_register(index), value, hex(index))

    def test_undefined_bits_and_unmapped_addresses_read_zero(self):
        self.tracker.write_register(dm.THRESHOLDS, 0xFFFF_FFFF)
        self.tracker.write_register(0x20, 0x1234)
        self.assertEqual(self.tracker.read_register(dm.THRESHOLDS), 0x3F3F)
        self.assertEqual(self.tracker.read_register(0x20), 0)

    def test_interval_minimums(self):
        self.tracker.write_register(dm.DECAY_INTERVAL, 5)
        self.tracker.write_register(dm.SCAN_INTERVAL, 10)
        self.assertEqual(self.tracker.read_register(dm.SCAN_INTERVAL), 10)
        self.assertEqual(self.tracker.decay_interval, 1024)
        self.assertEqual(self.tracker.scan_interval, 96)

    def test_ring_frames_to_other_nodes_pass(self):
        self.assertEqual(self.tracker.ring_frame(True, 0x4300, 0x1), 0x1)
        self.assertEqual(self.tracker.read_register(dm.CTRL), 0)
        self.tracker.ring_frame(True, 0x4400, 0x1)
        self.assertEqual(self.tracker.ring_frame(False, 0x4400, 0xAB), 1)

    def test_core_reset_keeps_configuration(self):
        self.tracker.write_register(dm.CTRL, 1)
        self.tracker.event(address(5, 1), write=True)
        self.tracker.core_reset()
        self.assertEqual(self.tracker.read_register(dm.CTRL), 1)
        self.assertEqual(self.tracker.read_register(dm.EVENTS), 0)
        self.assertEqual(self.tracker.resident_mask(address(5)), 0)

    def test_ring_reset_keeps_table(self):
        self.tracker.write_register(dm.CTRL, 1)
        self.tracker.event(address(5, 1), write=True)
        self.tracker.ring_reset()
        self.assertFalse(self.tracker.enable)
        self.assertEqual(self.tracker.resident_mask(address(5)), 1 << 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
