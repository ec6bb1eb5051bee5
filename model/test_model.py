"""Hand-worked checks of the reference model."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hj_model
from hj_model import (ANY_LANE, KIND_COLD_MATCH, KIND_COLD_SPILL, KIND_HOT_MATCH, KIND_HOT_SPILL,
                      PASS_BUILD, PASS_NONE, PASS_PROBE, PASS_SKETCH)

SIZES = hj_model.read_package()

# keys whose H3 rows cancel, bits 0 12 30, 2 11 19, 4 9 13 and 6 15 29
NULL_KEYS = (0x40001001, 0x00080804, 0x00002210, 0x20008040)
KEY_A = 0x00000003
SAME_BUCKET = (KEY_A,) + tuple(KEY_A ^ null for null in NULL_KEYS)


def pack(tuples):
    tdata = 0
    tkeep = 0
    for index, item in enumerate(tuples):
        if item is not None:
            key, row = item
            tdata |= (row << 32 | key) << (64 * index)
            tkeep |= 0xFF << (8 * index)
    return tkeep, tdata


def feed(engine, tuser, keys, row_base):
    tuples = [(key, row_base + index) for index, key in enumerate(keys)]
    chunks = [tuples[start:start + 4] for start in range(0, len(tuples), 4)] or [[]]
    for number, chunk in enumerate(chunks):
        tkeep, tdata = pack(chunk)
        engine.beat(tuser, number == len(chunks) - 1, tkeep, tdata)


def lines(engine, pass_index):
    return [(result.kind, result.lane, result.key, result.build_row, result.probe_row)
            for result in engine.results if result.pass_index == pass_index]


class PackageTest(unittest.TestCase):
    def test_sizes(self):
        self.assertEqual(SIZES.sketch_entries, 4 * SIZES.hot_keys)
        self.assertEqual(SIZES.hot_min_reset, 2)
        self.assertEqual((SIZES.lanes, SIZES.buckets, SIZES.slots, SIZES.hot_entries), (8, 256, 4, 256))
        self.assertEqual(SIZES.h3_rows[0], 0x63A)
        self.assertEqual(SIZES.h3_rows[31], 0x72F)


class HashTest(unittest.TestCase):
    def setUp(self):
        self.hash = hj_model.Hash(SIZES)

    def test_interface_example(self):
        self.assertEqual(self.hash.value(0x00000003), 0x291)
        self.assertEqual(self.hash.lane(0x00000003), 1)
        self.assertEqual(self.hash.bucket(0x00000003), 82)

    def test_single_bits(self):
        self.assertEqual(self.hash.value(0), 0)
        self.assertEqual(self.hash.value(0x80000000), 0x72F)
        self.assertEqual(self.hash.lane(0x80000000), 7)
        self.assertEqual(self.hash.bucket(0x80000000), 0xE5)

    def test_cancelling_rows(self):
        for key in SAME_BUCKET:
            self.assertEqual(self.hash.value(key), 0x291)


class SketchTest(unittest.TestCase):
    def test_counts_errors_and_ties(self):
        sketch = hj_model.Sketch(3)
        for key in (10, 10, 11, 12):
            sketch.apply(key)
        self.assertEqual(sketch.entries(), [(10, 2, 0), (11, 1, 0), (12, 1, 0)])

        # entries 1 and 2 tie at count 1, so entry 1 goes
        sketch.apply(13)
        self.assertEqual(sketch.entries(), [(10, 2, 0), (13, 2, 1), (12, 1, 0)])
        sketch.apply(10)
        sketch.apply(14)
        self.assertEqual(sketch.entries(), [(10, 3, 0), (13, 2, 1), (14, 2, 1)])

        # all three at the smallest count 2 after one more hit, entry 1 goes
        sketch.apply(15)
        self.assertEqual(sketch.entries(), [(10, 3, 0), (15, 3, 2), (14, 2, 1)])

    def test_key_zero_is_a_key(self):
        sketch = hj_model.Sketch(2)
        for key in (0, 0, 5):
            sketch.apply(key)
        self.assertEqual(sketch.entries(), [(0, 2, 0), (5, 1, 0)])

    def test_freeze_rank_and_ties(self):
        sketch = hj_model.Sketch(4)
        for key in (1, 2, 2, 3, 3, 4, 4, 4):
            sketch.apply(key)
        runs = hj_model.freeze(sketch, hot_min=2, hot_keys=16, hot_entries=256)
        self.assertEqual(runs, [hj_model.HotRun(4, 0, 3), hj_model.HotRun(2, 3, 2),
                                hj_model.HotRun(3, 5, 2)])
        runs = hj_model.freeze(sketch, hot_min=2, hot_keys=2, hot_entries=256)
        self.assertEqual([run.key for run in runs], [4, 2])
        runs = hj_model.freeze(sketch, hot_min=3, hot_keys=16, hot_entries=256)
        self.assertEqual([run.key for run in runs], [4])

    def test_freeze_uses_count_less_error(self):
        sketch = hj_model.Sketch(2)
        for key in (1, 1, 2, 3, 3):
            sketch.apply(key)

        # entry 1 holds key 3 with count 3 and error 1
        self.assertEqual(sketch.entries(), [(1, 2, 0), (3, 3, 1)])
        runs = hj_model.freeze(sketch, hot_min=2, hot_keys=16, hot_entries=256)
        self.assertEqual(runs, [hj_model.HotRun(1, 0, 2), hj_model.HotRun(3, 2, 3)])

    def test_run_cut_at_table_end(self):
        sketch = hj_model.Sketch(4)
        for key, copies in ((7, 200), (8, 100), (9, 5)):
            for _ in range(copies):
                sketch.apply(key)
        runs = hj_model.freeze(sketch, hot_min=2, hot_keys=16, hot_entries=256)
        self.assertEqual(runs, [hj_model.HotRun(7, 0, 200), hj_model.HotRun(8, 200, 56)])

        for _ in range(100):
            sketch.apply(7)
        runs = hj_model.freeze(sketch, hot_min=2, hot_keys=16, hot_entries=256)
        self.assertEqual(runs, [hj_model.HotRun(7, 0, 256)])


class EngineTest(unittest.TestCase):
    def test_bucket_spill_and_probe(self):
        engine = hj_model.Engine()
        feed(engine, PASS_BUILD, SAME_BUCKET, 0x100)
        feed(engine, PASS_PROBE, [SAME_BUCKET[2], SAME_BUCKET[4], 0x12345678], 0x200)
        self.assertEqual(lines(engine, 0), [(KIND_COLD_SPILL, 1, SAME_BUCKET[4], 0x104, 0)])
        self.assertEqual(lines(engine, 1), [(KIND_COLD_MATCH, 1, SAME_BUCKET[2], 0x102, 0x200)])

    def test_cold_matches_in_slot_order(self):
        engine = hj_model.Engine()
        feed(engine, PASS_BUILD, [KEY_A, SAME_BUCKET[1], KEY_A], 0x100)
        feed(engine, PASS_PROBE, [KEY_A], 0x200)
        self.assertEqual(lines(engine, 1), [(KIND_COLD_MATCH, 1, KEY_A, 0x100, 0x200),
                                            (KIND_COLD_MATCH, 1, KEY_A, 0x102, 0x200)])

    def test_hot_run_and_hot_spill(self):
        engine = hj_model.Engine()
        feed(engine, PASS_SKETCH, [5, 5, 5, 6, 7], 0)
        self.assertEqual(engine.passes[0].hot_keys, 1)
        feed(engine, PASS_BUILD, [5, 6, 5, 5, 5], 0x100)
        feed(engine, PASS_PROBE, [5], 0x200)
        self.assertEqual(lines(engine, 1), [(KIND_HOT_SPILL, ANY_LANE, 5, 0x104, 0)])
        self.assertEqual(lines(engine, 2), [(KIND_HOT_MATCH, ANY_LANE, 5, row, 0x200)
                                            for row in (0x100, 0x102, 0x103)])

    def test_tkeep_check(self):
        engine = hj_model.Engine()
        tkeep, tdata = pack([(KEY_A, 1), (KEY_A, 2), (KEY_A, 3), (KEY_A, 4)])
        engine.beat(PASS_BUILD, 0, 0x80_00_0F_FF, tdata)
        engine.beat(PASS_BUILD, 1, 0x00_00_00_00, tdata)
        self.assertEqual(engine.tkeep_errors, 1)
        feed(engine, PASS_PROBE, [KEY_A], 0x200)
        self.assertEqual(lines(engine, 1), [(KIND_COLD_MATCH, 1, KEY_A, 1, 0x200)])

    def test_pass_type_three_and_empty_pass(self):
        engine = hj_model.Engine()
        feed(engine, PASS_NONE, [KEY_A], 0x100)
        feed(engine, PASS_BUILD, [], 0)
        feed(engine, PASS_PROBE, [KEY_A], 0x200)
        self.assertEqual([record.line() for record in engine.passes],
                         ["0 3 0 0", "1 1 0 0", "2 2 0 0"])

    def test_tuser_read_on_first_beat_only(self):
        engine = hj_model.Engine()
        tkeep, tdata = pack([(KEY_A, 1)])
        engine.beat(PASS_BUILD, 0, tkeep, tdata)
        engine.beat(PASS_PROBE, 1, tkeep, tdata)
        feed(engine, PASS_PROBE, [KEY_A], 0x200)
        self.assertEqual(len(lines(engine, 1)), 2)

    def test_sketch_clears_tables(self):
        engine = hj_model.Engine()
        feed(engine, PASS_BUILD, [KEY_A], 0x100)
        feed(engine, PASS_SKETCH, [], 0)
        feed(engine, PASS_PROBE, [KEY_A], 0x200)
        self.assertEqual(lines(engine, 2), [])

    def test_hot_min_taken_between_passes(self):
        engine = hj_model.Engine()
        tkeep, tdata = pack([(9, 0), (9, 0), (9, 0), (8, 0)])
        engine.beat(PASS_SKETCH, 0, tkeep, tdata)
        engine.write_hot_min(4)
        engine.beat(PASS_SKETCH, 1, tkeep, tdata)
        self.assertEqual([run.key for run in engine.runs], [9, 8])
        feed(engine, PASS_SKETCH, [9, 9, 9, 9, 9, 9, 8, 8], 0)
        self.assertEqual([run.key for run in engine.runs], [9])

    def test_build_cycle_bound(self):
        engine = hj_model.Engine()
        feed(engine, PASS_SKETCH, [5, 5], 0)
        feed(engine, PASS_BUILD, [5, KEY_A, SAME_BUCKET[1], 0x80000000, 5, 0x80000000], 0)
        self.assertEqual(engine.passes[1].build_cycle_bound, 1 + 2 + 1 + 1)


if __name__ == "__main__":
    unittest.main()
