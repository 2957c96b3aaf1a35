# ----------------------------------------------------------------------
# test_shp_model.py   Unit tests of the reference model
# ----------------------------------------------------------------------

import bisect
import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import shp_model as shp
from shp_model import Cluster, NS


def clusters(*items):
    return [Cluster(ext, centroid, charge, order, 0)
            for order, (ext, centroid, charge) in enumerate(items)]


def fixed(t=8, q=16, entry=(0, 2047, True)):
    return lambda n, compare: (t, q, entry)


def pairs_of(p_stream, n_items, settings=None, depth=16, mode="lazy"):
    n_stream = [(n, 0) for n in clusters(*n_items)]
    pairs, overflow, retired = shp.run_pairer(p_stream, n_stream, settings or fixed(), depth, mode)
    return [(pair.n.ext, pair.p.ext) for pair in pairs], len(overflow)


class TimeTest(unittest.TestCase):
    def test_local_time_steps(self):
        self.assertEqual([shp.local_time(k) for k in range(7)], [0, 3, 6, 9, 12, 16, 19])
        self.assertEqual(shp.local_time(5119), 16380)
        self.assertEqual(shp.cycles_to_reach(16), 5)

    def test_extension_reaches_four_units_ahead(self):
        self.assertEqual(shp.extend_time(100, 104), 104)
        self.assertEqual(shp.extend_time(100, 105), 105 - 16384)
        self.assertEqual(shp.extend_time(16380, 0), 16384)
        self.assertEqual(shp.extend_time(16380, 3), 3)
        self.assertEqual(shp.extend_time(16384 + 5, 16380), 16380)
        self.assertEqual(shp.extend_time(20, 16374), -10)


class SorterTest(unittest.TestCase):
    def arrive(self, local, time, peak=None, charge=10):
        return (local, local if peak is None else peak, shp.cluster_word(time, 800, charge), 0)

    def test_late_limit_is_exact(self):
        drops = []
        accepted = shp.sort_side([self.arrive(1000, 840), self.arrive(1000, 839)],
                                 shp.P_DELAY, drops, "P")
        self.assertEqual([cluster.ext for cluster in accepted], [840])
        accepted = shp.sort_side([self.arrive(1000, 808), self.arrive(1000, 807)],
                                 shp.N_DELAY, drops, "N")
        self.assertEqual([cluster.ext for cluster in accepted], [808])
        self.assertEqual([name for name, _ in drops], ["P_LATE", "N_LATE"])

    def test_read_position_never_moves_back(self):
        drops = []
        accepted = shp.sort_side([self.arrive(997, 838, peak=1000), self.arrive(997, 840, peak=1000)],
                                 shp.P_DELAY, drops, "P")
        self.assertEqual([name for name, _ in drops], ["P_LATE"])
        self.assertEqual([cluster.ext for cluster in accepted], [840])

    def test_far_ahead_is_late(self):
        drops = []
        accepted = shp.sort_side([self.arrive(1000, 1004), self.arrive(1000, 1005),
                                  self.arrive(1000, 1400)], shp.P_DELAY, drops, "P")
        self.assertEqual([cluster.ext for cluster in accepted], [1004])
        self.assertEqual([name for name, _ in drops], ["P_LATE", "P_LATE"])

    def test_one_time_unit_has_no_limit(self):
        drops = []
        accepted = shp.sort_side([self.arrive(1000, 950, charge=index) for index in range(40)],
                                 shp.P_DELAY, drops, "P")
        self.assertEqual(drops, [])
        self.assertEqual([cluster.charge for cluster in accepted], list(range(40)))

    def test_previous_epoch_is_late_after_first_strobe(self):
        drops = []
        shp.sort_side([self.arrive(20, 16380)], shp.N_DELAY, drops, "N")
        self.assertEqual(drops[0][0], "N_LATE")

    def test_stable_time_order(self):
        drops = []
        accepted = shp.sort_side([self.arrive(1000, 960), self.arrive(1003, 950),
                                  self.arrive(1006, 960)], shp.P_DELAY, drops, "P")
        self.assertEqual([(c.ext, c.order) for c in accepted], [(950, 1), (960, 0), (960, 2)])


class PairerTest(unittest.TestCase):
    def test_time_limits_inclusive(self):
        p = clusters((92, 900, 10), (108, 901, 10), (109, 902, 10), (91, 903, 10))
        self.assertEqual(pairs_of(p, [(100, 200, 10)])[0], [(100, 92), (100, 108)])

    def test_charge_and_overlap_limits(self):
        p = clusters((100, 499, 10), (100, 500, 26), (100, 600, 27), (100, 601, 10))
        result, _ = pairs_of(p, [(100, 200, 10)], fixed(entry=(500, 600, True)))
        self.assertEqual(len(result), 1)
        result, _ = pairs_of(p, [(100, 200, 10)], fixed(entry=(0, 2047, False)))
        self.assertEqual(result, [])

    def test_oldest_entry_first(self):
        p = clusters((101, 900, 10), (99, 901, 10), (100, 902, 10))
        p.sort(key=lambda cluster: (cluster.ext, cluster.order))
        result, _ = pairs_of(p, [(100, 200, 10)])
        self.assertEqual([p_ext for _, p_ext in result], [99, 100, 101])

    def test_crowded_n_gets_every_pair_oldest_first(self):
        p = clusters(*[(100 + index // 4, 900 + index, 10) for index in range(20)])
        result, overflow = pairs_of(p, [(103, 200, 10)], depth=shp.WINDOW_DEPTH)
        self.assertEqual(overflow, 1)
        self.assertEqual(result, [(103, 100 + index // 4) for index in range(20)])

    def test_overflow_counts_p_clusters_of_any_charge(self):
        p = clusters(*[(100 + index, 900 + index, 10 if index < 3 else 90) for index in range(10)])
        result, overflow = pairs_of(p, [(104, 200, 10)], depth=shp.WINDOW_DEPTH)
        self.assertEqual((len(result), overflow), (3, 1))

    def test_depth_p_clusters_are_no_overflow(self):
        p = clusters(*[(100 + index, 900 + index, 10) for index in range(shp.WINDOW_DEPTH)])
        result, overflow = pairs_of(p, [(104, 200, 10)], depth=shp.WINDOW_DEPTH)
        self.assertEqual((len(result), overflow), (shp.WINDOW_DEPTH, 0))

    def test_each_crowded_n_counts_once(self):
        p = clusters(*[(100 + index // 2, 900 + index, 10) for index in range(24)])
        result, overflow = pairs_of(p, [(104, 200, 10), (105, 201, 10), (130, 202, 10)],
                                    depth=shp.WINDOW_DEPTH)
        self.assertEqual(overflow, 2)
        self.assertEqual(len(result), 48)

    def test_expired_entry_stays_expired_when_t_grows(self):
        p = clusters((100, 900, 10))
        settings = iter([(4, 16, (0, 2047, True)), (10, 16, (0, 2047, True))])
        result, _ = pairs_of(p, [(105, 200, 10), (106, 201, 10)],
                             lambda n, compare: next(settings))
        self.assertEqual(result, [])

    def test_entry_one_epoch_old_never_pairs(self):
        p = clusters((960, 900, 50))
        result, _ = pairs_of(p, [(16384 + 960, 200, 50)])
        self.assertEqual(result, [])

    def test_watermark_modes_agree_on_plain_traffic(self):
        p = clusters(*[(100 + 3 * index, 900, 10) for index in range(30)])
        items = [(101 + 7 * index, 200, 10) for index in range(10)]
        results = {mode: pairs_of(p, items, mode=mode)
                   for mode in ("lazy", "eager_previous", "eager_next")}
        self.assertEqual(len(set(map(str, results.values()))), 1)


class RunTest(unittest.TestCase):
    def small_case(self):
        builder = gen_cases.Builder("small", 11)
        for sensor in (0, 1):
            builder.write_table(sensor, 5, 100, 200)
        gen_cases.idle_strobes(builder, (2, 3), [100])
        streams = [gen_cases.Stream(builder, sensor, [100]) for sensor in (0, 1)]
        start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
        ext = streams[0].local(start)
        for sensor, offset in ((0, 0), (1, 0), (0, 40), (1, -30)):
            stream = streams[sensor]
            stream.new_n(ext + offset, 5, charge=40 + sensor, avoid=False)
            stream.place("p", ext + offset + 1, 150 + sensor, 40)
        builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, start + 200) // NS + 1000)
        return builder.finish()

    def test_merge_order(self):
        result = shp.run_case(self.small_case())
        order = [(record >> 62, (record >> 41) & 0x3FFF) for _, record in result.records]
        self.assertEqual(len(order), 4)
        self.assertEqual(order, sorted(order, key=lambda item: (item[1], item[0])))
        self.assertEqual([sensor for sensor, _ in order], [1, 0, 1, 0])

    def test_files_round_trip(self):
        case = self.small_case()
        result = shp.run_case(case)
        with tempfile.TemporaryDirectory() as directory:
            shp.write_case(case, result, directory)
            again = shp.run_case(shp.read_case(directory))
            self.assertEqual(again.records, result.records)
            self.assertEqual(shp.read_expected(directory), result.records)
            with open(os.path.join(directory, "fe0.hex")) as handle:
                self.assertIn("gen_cases.py", handle.readline())

    def test_pairs_issued_read(self):
        result = shp.run_case(self.small_case())
        read = [frame for frame in result.frames if frame.address == shp.TOP_PAIRS_ISSUED][0]
        self.assertEqual((read.check, read.low, read.high), (shp.CHECK_DATA, 4, 4))


class RealizabilityTest(unittest.TestCase):
    def start(self, builder):
        return builder.line_at(0, (builder.settled_ns() + 200) * NS)

    def finish(self, builder, last):
        builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, last) // NS + 2000)
        return builder.finish()

    def burst_case(self, doubles):
        builder = gen_cases.Builder("burst", 12)
        builder.write_table(0, 5, *gen_cases.P_RANGE)
        builder.write_param(0, 2, shp.DEFAULT_Q)
        gen_cases.idle_strobes(builder, (1, 2, 3), [100])
        stream = gen_cases.Stream(builder, 0, [100])
        start = self.start(builder)
        gen_cases.two_matches_per_n(stream, start, doubles, 5)
        return self.finish(builder, start + doubles + 2)

    def stretch_case(self, late):
        builder = gen_cases.Builder("stretch", 13)
        builder.write_table(0, 5, *gen_cases.P_RANGE)
        builder.write_param(0, 2, shp.DEFAULT_Q)
        gen_cases.idle_strobes(builder, (1,), [100 + late])
        gen_cases.idle_strobes(builder, (2, 3), [100])
        stream = gen_cases.Stream(builder, 0, [100])
        start = self.start(builder)
        gen_cases.one_match_per_n(stream, start, start + 60, 5)
        return self.finish(builder, start + 60)

    def test_short_burst_of_two_matches_is_taken(self):
        result = shp.run_case(self.burst_case(8))
        self.assertEqual(len(result.records), 18)
        self.assertEqual(result.margins["lag"], 8)

    def test_long_burst_of_two_matches_is_taken(self):
        result = shp.run_case(self.burst_case(24))
        self.assertEqual(len(result.records), 50)
        self.assertEqual(result.margins["lag"], 24)

    def test_crowded_full_rate_is_refused(self):
        """T = 15 at full rate puts about 10 p clusters within T of every n, so each n is
        taken in passes and the n sorter fills without a stall"""
        builder = gen_cases.Builder("crowd", 15)
        builder.write_table(0, 5, *gen_cases.P_RANGE)
        builder.write_param(0, 15, shp.DEFAULT_Q)
        gen_cases.idle_strobes(builder, (1, 2, 3), [100])
        stream = gen_cases.Stream(builder, 0, [100])
        start = self.start(builder)
        for k in range(start, start + 1100):
            stream.place("n", stream.local(k), 10, 20, k=k)
            stream.place("p", stream.local(k), 700, 90, k=k)
        with self.assertRaisesRegex(shp.AmbiguityError, "sorter may hold"):
            shp.run_case(self.finish(builder, start + 1100))

    def test_full_rate_behind_a_skewed_sensor_is_refused(self):
        result = shp.run_case(self.stretch_case(0))
        self.assertLessEqual(result.margins["backlog"], shp.OUTPUT_STORAGE - shp.BACKLOG_MARGIN)
        with self.assertRaisesRegex(shp.AmbiguityError, "pairer would stall"):
            shp.run_case(self.stretch_case(20))

    def test_crowded_window(self):
        builder = gen_cases.Builder("crowd", 14)
        stream = gen_cases.Stream(builder, 0, [100])
        for index in range(shp.WINDOW_DEPTH):
            stream.place("p", 1000 + 2 * index, 700, 10)
        self.assertTrue(stream.crowded(1000 + 2 * shp.DEFAULT_T))
        self.assertFalse(stream.crowded(1001 + 2 * shp.DEFAULT_T))


class ProbeTest(unittest.TestCase):
    def probe_case(self, pattern):
        builder = gen_cases.Builder("probe", 14)
        builder.write_table(0, 5, *gen_cases.P_RANGE)
        gen_cases.idle_strobes(builder, (1, 2, 3), [100])
        stream = gen_cases.Stream(builder, 0, [100])
        start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
        last = pattern(stream, start)
        builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, last) // NS + 3000)
        return shp.run_case(builder.finish())

    def test_equal_times_keep_arrival_order(self):
        result = self.probe_case(
            lambda stream, start: gen_cases.equal_time_probes(stream, start, 3, 5, 40, 0))
        step = shp.DEFAULT_Q // 2 + 2
        charges = [(record & 0x7F, (record >> 7) & 0x7F) for _, record in result.records]
        self.assertEqual(len(charges), 15)
        for block in range(3):
            n_charge, p_charge = charges[5 * block + 4]
            offsets = [(n - n_charge, p - p_charge) for n, p in charges[5 * block:5 * block + 5]]
            self.assertEqual(offsets, [(2 * step, step), (-2 * step, -step), (0, step),
                                       (0, -step), (0, 0)])

    def test_crowd_at_load_counts_once_per_repeat(self):
        def pattern(stream, start):
            gen_cases.crowd_at_load(stream, stream.local(start + 20), 5, repeats=3)
            return max(stream.builder.lines[0])
        result = self.probe_case(pattern)
        self.assertEqual(result.counters[0x00C], (3, 3))
        self.assertEqual(len(result.records), 3)


class PinReleaseTest(unittest.TestCase):
    core = shp.Clock(10000, 8000)

    def test_first_sampling_edge(self):
        # release edge 218 ns, request falls at 368 ns, partition register at 388 ns
        self.assertEqual(shp.pin_release_edges(self.core, shp.Clock(9997, 1300), 200 * NS), (41, 41))
        self.assertEqual(shp.pin_release_edges(self.core, shp.Clock(10000, 7000), 200 * NS), (41, 41))

    def test_close_edges_take_either(self):
        self.assertEqual(shp.pin_release_edges(self.core, shp.Clock(10000, 8500), 200 * NS), (40, 41))
        self.assertEqual(shp.pin_release_edges(self.core, shp.Clock(10000, 7600), 200 * NS), (40, 41))

    def test_strobe_before_the_edge_is_ignored(self):
        case = gen_cases.case_resets()
        model = shp.Model(case)
        low, high = model.pin_resets[2]
        for sensor in (0, 2, 3):
            release_low, _ = model.pin_release(sensor, low, high)
            edge = model.clocks[1 + sensor].first_edge_from(release_low)
            firsts = [session.strobes[0] for session in model.sessions(sensor)]
            self.assertTrue(case.lines[sensor][edge - 1].strobe)
            self.assertNotIn(edge - 1, firsts)


class StallTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.result = shp.run_case(gen_cases.case_stall())

    def test_first_clusters_of_each_side_are_certain(self):
        sensor_0 = [kind for kind, record in self.result.records if record >> 62 == 0]
        self.assertEqual(sensor_0.count(0), 1024)
        self.assertEqual(sensor_0[:1024], [0] * 1024)

    def test_full_drops_are_bounded(self):
        lines = gen_cases.STALL_LEAD + gen_cases.STALL_LINES
        sure = gen_cases.STALL_LINES - 1024 - shp.STALL_CONSUMPTION
        for address in (0x008, 0x00B):
            self.assertEqual(self.result.counters[address], (sure, lines - 1024))
        self.assertEqual(self.result.counters[0x007], (0, 0))
        self.assertEqual(self.result.counters[0x00A], (0, 0))
        self.assertEqual(self.result.counters[0x1008], (0, 0))

    def test_drops_are_judged_by_count(self):
        checks = {frame.address: frame.check for frame in self.result.frames}
        self.assertEqual(checks[0x008], shp.CHECK_DROPS)
        self.assertEqual(checks[0x00B], shp.CHECK_DROPS)


class EpochLimitTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case = gen_cases.case_epoch_limit()
        cls.result = shp.run_case(cls.case)

    def test_stage_fills_then_refuses(self):
        reads = [(frame.address, frame.low, frame.high) for frame in self.result.frames
                 if frame.address in (0x008, 0x00B)]
        refused = [(0x008, gen_cases.BURST_LINES - shp.P_SORT_DEPTH),
                   (0x00B, gen_cases.BURST_LINES - shp.N_SORT_DEPTH)]
        self.assertEqual([(address, low) for address, low, _ in reads[:2]], refused)
        self.assertEqual([low for _, low, high in reads], [high for _, low, high in reads])

    def test_every_burst_cluster_counts_once(self):
        for address in (0x008, 0x00B):
            self.assertEqual(self.result.counters[address],
                             (gen_cases.BURST_LINES, gen_cases.BURST_LINES))
        self.assertTrue(all(kind == 0 for kind, _ in self.result.records))

    def test_model_without_the_limit_counts_nothing(self):
        original = shp.Model.epoch_limit
        shp.Model.epoch_limit = lambda self, session, p, n, settings, events: (p, n)
        try:
            unlimited = shp.run_case(self.case)
        finally:
            shp.Model.epoch_limit = original
        self.assertEqual(unlimited.counters[0x008], (0, 0))
        self.assertEqual(unlimited.counters[0x00B], (0, 0))


def age_case(late_n=None):
    """up_ready low, a pair every second line beyond what the output path holds, then 20 n
    and 8 p clusters of one time unit; up_ready returns 1.7 epochs after them, and sparse
    traffic follows. late_n puts an n cluster with its partner that many units before the
    age limit at the return."""
    builder = gen_cases.Builder("age", 20)
    builder.write_table(0, 5, 0, 2047)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    strobes = [100 + gen_cases.EPOCH_LINES * index for index in range(4)]
    stream = gen_cases.Stream(builder, 0, strobes)
    builder.event(builder.line_time(0, start) // NS - 200, shp.READY_LOW)
    fill_end = start + 2800
    gen_cases.matched_lines(stream, start, fill_end, 5, step=2)
    time = stream.local(fill_end + 10)
    for index in range(20):
        stream.place("n", time, 10 + index % 2, 26 + index % 9, k=fill_end + 10 + index)
    for index in range(shp.WINDOW_DEPTH):
        stream.place("p", time, 100 + 200 * index, 30, k=fill_end + 10 + index)
    high_line = stream.line_for(time + 17 * shp.EPOCH_UNITS // 10)
    if late_n is not None:
        ext = stream.local(high_line) - shp.N_DELAY - shp.N_AGE_LIMIT + late_n
        stream.place("n", ext, 10, 100)
        stream.place("p", ext, 900, 100)
    builder.event(builder.line_time(0, high_line) // NS, shp.READY_HIGH)
    gen_cases.sparse(stream, high_line + 100, high_line + 500, 5, 4, 1.0)
    builder.read(0x008, builder.line_time(0, high_line + 500) // NS + 25000)
    builder.read(0x00B)
    return builder.finish(), time


class AgeLimitTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case, cls.time = age_case()
        cls.result = shp.run_case(cls.case)

    def n_times(self, kind=None):
        return [(record >> 41) & 0x3FFF for record_kind, record in self.result.records
                if kind is None or record_kind == kind]

    def test_held_n_clusters_are_dropped(self):
        self.assertNotIn(self.time % shp.EPOCH_UNITS, self.n_times())
        low, high = self.result.counters[0x00B]
        self.assertGreaterEqual(low, 20 + 100)
        self.assertLess(high - low, 250)

    def test_pairs_after_the_stall_are_required(self):
        after = [kind for kind, record in self.result.records
                 if (record >> 55) & 0x7F >= 2]
        self.assertGreater(len(after), 50)
        self.assertEqual(set(after), {0})

    def test_only_the_stop_is_uncertain(self):
        uncertain = self.n_times(1)
        self.assertEqual(len(uncertain), 1200 - 1024)
        self.assertTrue(all(time < self.time % shp.EPOCH_UNITS for time in uncertain))

    def test_p_clusters_outlive_their_partners(self):
        """the p clusters behind n clusters of one time unit, whose drops take a cycle each,
        stay held past their own limit and leave without a count"""
        self.assertEqual(self.result.counters[0x008], (0, 0))

    def test_timing_dependent_pair_is_refused(self):
        """an n cluster 200 units before the age limit as up_ready returns may be compared
        or dropped"""
        case, _ = age_case(late_n=200)
        with self.assertRaises(shp.StallAmbiguity) as caught:
            shp.run_case(case)
        clock = case.clocks[1]
        lines = [clock.first_edge_from(time) for _, _, time in caught.exception.clusters]
        self.assertEqual([side for _, side, _ in caught.exception.clusters], ["n"])
        self.assertEqual(case.lines[0][lines[0]].n_word & 0x7F, 100)

    def with_stall(self, low_ns, high_ns):
        case, _ = age_case()
        case.events += [(low_ns, shp.READY_LOW, 0), (high_ns, shp.READY_HIGH, 0)]
        case.events.sort(key=lambda event: event[0])
        return case

    def test_stall_apart_from_the_traffic_is_allowed(self):
        """a short stall before the first cluster leaves the stall past the age limit to
        its own rule"""
        result = shp.run_case(self.with_stall(1000, 2000))
        self.assertTrue(all(session.age_limited for session in result.sessions))
        self.assertEqual(result.records, self.result.records)

    def test_stall_in_the_same_traffic_is_refused(self):
        ready_high = [time for time, code, _ in self.case.events if code == shp.READY_HIGH][0]
        low_ns = ready_high + 3000
        with self.assertRaises(shp.AmbiguityError) as caught:
            shp.run_case(self.with_stall(low_ns, low_ns + 1000))
        self.assertIn("among other stalls", str(caught.exception))

    def test_epoch_limit_stall_keeps_its_rule(self):
        result = shp.run_case(gen_cases.case_epoch_limit())
        self.assertFalse(any(session.age_limited for session in result.sessions))

    def test_pairs_below_the_boundary_keep_their_epoch(self):
        """the pairs of n clusters below 2 epochs that wait in the sort stage behind expired
        heads end epoch 1, ahead of the pairs above the boundary"""
        result = shp.run_case(gen_cases.case_marker_order())
        self.assertTrue(all(session.age_limited for session in result.sessions))
        tail = [(kind, (record >> 55) & 0x7F, (record >> 41) & 0x3FFF)
                for kind, record in result.records[-15:]]
        below = [(0, 1, time - shp.EPOCH_UNITS) for time in gen_cases.MARKER_BELOW]
        above = [(0, 2, time - 2 * shp.EPOCH_UNITS) for time in gen_cases.MARKER_ABOVE]
        self.assertEqual(tail, below + above)
        low, _ = result.counters[0x00B]
        self.assertGreaterEqual(low, gen_cases.MARKER_EXPIRED)


class SkipTest(unittest.TestCase):
    """the p sorter's look-ahead past p clusters that no later n cluster can match"""

    def passes(self, exts):
        model = shp.Model(gen_cases.Builder("skip", 21).finish())
        session = shp.Session(0, 0, [100], None)
        clock = model.clocks[1]
        session.p_stream = [Cluster(ext, 500, 10, order, clock.edge(120))
                            for order, ext in enumerate(exts)]
        session.crowds = {}
        session.finish = {}
        times = model.p_sorter_passes(session, 1000 * shp.US)
        return [(time - clock.phase) // clock.period for time in times]

    def test_dead_backlog_is_passed_at_about_ten_per_cycle(self):
        passes = self.passes([1900] * 100)
        self.assertEqual(len(set(passes[7:39])), 1)
        self.assertEqual(passes[39] - passes[7], 3)
        self.assertLessEqual(passes[-1] - passes[0], 45)

    def test_failed_look_ahead_waits_for_32_deliveries(self):
        """the first read past the live clusters fails, so the next 32 are delivered one
        a cycle before the sorter reads again"""
        passes = self.passes([1900] * 20 + [2500] * 100)
        self.assertEqual(passes[20:52], list(range(passes[20], passes[20] + 32)))
        self.assertEqual(len(set(passes[52:84])), 1)

    def test_reported_p_backlog_drains_without_a_drop(self):
        result = shp.run_case(gen_cases.case_p_backlog())
        reads = [(frame.low, frame.high) for frame in result.frames if frame.address == 0x008]
        self.assertEqual(reads, [(0, 0)] * gen_cases.BACKLOG_BURSTS)
        self.assertEqual({kind for kind, _ in result.records}, {0})
        self.assertLess(result.margins["held"], shp.SORTER_CAPACITY - shp.CAPACITY_MARGIN)

    def test_dense_p_backlog_drains_without_a_drop(self):
        """n clusters on 30% of the lines between the bursts still let the backlog drain"""
        result = shp.run_case(gen_cases.case_p_backlog_dense())
        reads = [(frame.low, frame.high) for frame in result.frames if frame.address == 0x008]
        self.assertEqual(reads, [(0, 0)] * gen_cases.BACKLOG_BURSTS)
        self.assertEqual({kind for kind, _ in result.records}, {0})
        self.assertLess(result.margins["held"], shp.SORTER_CAPACITY - shp.CAPACITY_MARGIN)

    def check_rewind_rounds(self, result, sensor, offsets):
        """the first p cluster within T of each crowded n lies at its lap's offset in the p
        ring, and every read of P_FULL expects 0"""
        session = [session for session in result.sessions if session.sensor == sensor][0]
        exts = [p.ext for p in session.p_stream]
        addresses = [bisect.bisect_left(exts, n.ext - t) for n, _, _, t in session.schedule
                     if session.crowds[n.order] > shp.WINDOW_DEPTH]
        self.assertEqual(addresses, [lap * shp.SORTER_CAPACITY + offset
                                     for lap, offset in enumerate(offsets)])
        reads = [(frame.low, frame.high) for frame in result.frames
                 if frame.address == (sensor << 12) | 0x008]
        self.assertEqual(reads, [(0, 0)] * len(offsets))
        self.assertEqual({kind for kind, _ in result.records}, {0})

    def test_rewind_crowds_start_at_their_ring_offsets(self):
        result = shp.run_case(gen_cases.case_p_rewind_wrap())
        self.check_rewind_rounds(result, 0, gen_cases.REWIND_OFFSETS)

    def test_window_rewinds_on_sensor_1(self):
        """the rewind rounds of window lie on sensor 1, each taken in passes, beside the
        crowded n clusters of sensor 0"""
        result = shp.run_case(gen_cases.case_window())
        self.check_rewind_rounds(result, 1, gen_cases.WINDOW_REWIND_OFFSETS)
        rounds = len(gen_cases.WINDOW_REWIND_OFFSETS)
        self.assertEqual(result.counters[0x100C], (rounds, rounds))
        self.assertGreater(result.counters[0x00C][0], rounds)


class JudgementTest(unittest.TestCase):
    expected = [(0, 0x10), (1, 0x11), (0, 0x12), (1, 0x13)]

    def test_accepts_the_model_order(self):
        self.assertEqual(shp.judge_output(self.expected, [0x10, 0x11, 0x12, 0x13]), [])
        self.assertEqual(shp.judge_output(self.expected, [0x10, 0x12], drop_sum=2), [])

    def test_rejects_wrong_output(self):
        self.assertTrue(shp.judge_output(self.expected, [0x10, 0x12, 0x11]))
        self.assertTrue(shp.judge_output(self.expected, [0x10, 0x11, 0x13]))
        self.assertTrue(shp.judge_output(self.expected, [0x10, 0x11, 0x12, 0x13, 0x14]))
        self.assertTrue(shp.judge_output(self.expected, [0x10, 0x12], drop_sum=1))

    def test_catches_a_pairer_without_epoch_bits(self):
        """a pairer comparing 14-bit times pairs the entry left from the previous epoch"""
        case = gen_cases.case_epoch()
        result = shp.run_case(case)
        original = shp.run_pairer

        def short_compare(p_stream, n_stream, settings, depth, mode="lazy"):
            def wrap(cluster):
                return Cluster(cluster.ext % shp.EPOCH_UNITS, cluster.centroid, cluster.charge,
                               cluster.order, cluster.time)
            p_wrapped = [wrap(cluster) for cluster in p_stream]
            n_wrapped = [(wrap(n), compare) for n, compare in n_stream]
            pairs, overflow, retired = original(p_wrapped, n_wrapped, settings, depth, "lazy")
            for pair in pairs:
                pair.n = n_stream[[n.order for n, _ in n_wrapped].index(pair.n.order)][0]
                pair.p = [p for p in p_stream if p.order == pair.p.order][0]
            return pairs, overflow, retired

        shp.run_pairer = short_compare
        try:
            wrong = shp.run_case(case)
        finally:
            shp.run_pairer = original
        issued = [record for _, record in wrong.records]
        stale = [record for record in issued
                 if record >> 62 == 2 and (record >> 25) & 0x7FF == 900]
        self.assertEqual(len(stale), 1)
        self.assertNotIn(stale[0], [record for _, record in result.records])
        self.assertTrue(shp.judge_output(result.records, issued))


class CommittedCasesTest(unittest.TestCase):
    def test_committed_files_match_the_generator(self):
        directory = os.path.join(ROOT, "tests", "cases")
        for name, build in gen_cases.CASES.items():
            case = build()
            result = shp.run_case(case)
            with tempfile.TemporaryDirectory() as fresh:
                shp.write_case(case, result, fresh)
                for file_name in sorted(os.listdir(fresh)):
                    with open(os.path.join(fresh, file_name)) as handle:
                        written = handle.read()
                    with open(os.path.join(directory, name, file_name)) as handle:
                        committed = handle.read()
                    self.assertTrue(written == committed, f"{name}/{file_name} differs")


if __name__ == "__main__":
    unittest.main()
