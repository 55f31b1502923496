import dataclasses
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hsu_model as hm  # noqa: E402


def empty():
    return np.zeros((hm.ROWS, hm.PHI_BINS), dtype=np.int64)


def tables(width=None, threshold=None):
    result = hm.Tables.defaults()
    if width is not None:
        result.width = [width] * hm.ROWS
    if threshold is not None:
        result.threshold = [threshold] * hm.ROWS
    return result


class Kernel(unittest.TestCase):

    def test_single_peak_default_width(self):
        # w = 2, N = 819: S(50) = 64000, S(49) = 32000, S(48) = 16000
        # f = 400, 200, 100 and g(10, 50) = (2 * 400 + 2) >> 2 = 200
        hist = empty()
        hist[10, 50] = 1000
        result = hm.smooth_and_search(hist, tables(threshold=100))
        self.assertEqual(list(result.f[10, 46:55]), [0, 0, 100, 200, 400, 200, 100, 0, 0])
        self.assertEqual(result.g[10, 50], 200)
        self.assertEqual(result.g[9, 50], 100)
        self.assertEqual(result.maxima, [(150, 10, 50, 200)])
        self.assertEqual(hm.smooth_and_search(hist, tables()).maxima, [])

    def test_single_peak_queue_timing(self):
        # decided in step 12 * 12 + 50 // 8 = 150, leaves in step 151, seed_last alone in step 431
        hist = empty()
        hist[10, 50] = 1000
        result = hm.smooth_and_search(hist, tables(width=0))
        self.assertEqual(result.g[10, 50], 500)
        self.assertEqual([(b.step, b.records, b.last) for b in result.beats],
                         [(151, [(10, 50, 500)], False), (431, [], True)])
        self.assertEqual(hm.record_value(10, 50, 500), (500 << 13) | (50 << 6) | 10)

    def test_ties(self):
        # equal pair in phi: the earlier bin wins, the later one is not a maximum
        hist = empty()
        hist[5, 20] = hist[5, 21] = 1000
        # equal pair in r/z: g(20, 40) = g(21, 40) = (2000 + 1000 + 2) >> 2 = 750
        hist[20, 40] = hist[21, 40] = 1000
        result = hm.smooth_and_search(hist, tables(width=0))
        self.assertEqual(result.g[5, 20], result.g[5, 21])
        self.assertEqual(result.g[20, 40], 750)
        self.assertEqual(result.g[21, 40], 750)
        self.assertEqual([m[1:] for m in result.maxima], [(5, 20, 500), (20, 40, 750)])

    def test_threshold_is_inclusive(self):
        hist = empty()
        hist[7, 30] = 511     # g = 256
        hist[7, 60] = 510     # g = 255
        result = hm.smooth_and_search(hist, tables(width=0))
        self.assertEqual([m[1:] for m in result.maxima], [(7, 30, 256)])

    def test_saturation(self):
        # S = 65535 * 190 at w = 6, times 4095, is far above 2^16 << 17
        hist = np.full((hm.ROWS, hm.PHI_BINS), hm.BIN_MAX, dtype=np.int64)
        wide = tables(width=6)
        wide.norm[6] = 4095
        f = hm.phi_smooth(hist, wide)
        self.assertTrue((f == hm.BIN_MAX).all())
        # w = 0 with N = 2048 is exact unity, also at full scale
        self.assertTrue((hm.phi_smooth(hist, tables(width=0)) == hm.BIN_MAX).all())
        # rows outside count as zero: (0 + 2 * 65535 + 65535 + 2) >> 2 = 49151
        g = hm.rz_smooth(f)
        self.assertEqual(g[0, 0], 49151)
        self.assertEqual(g[1, 0], 65535)

    def test_queue_overflow(self):
        # eight maxima in each of steps 420, 421 and 422: 2 are lost in 421 and 6 in 422
        maxima = []
        for step in (420, 421, 422):
            for phi in range(0, 16, 2):
                maxima.append((step, 33, 8 * (step - 420) + phi // 2, 1000))
        beats, lost = hm.queue_beats(maxima)
        self.assertEqual(lost, 8)
        self.assertEqual(sum(len(b.records) for b in beats), 16)
        self.assertEqual(beats[0].step, 421)
        self.assertEqual(beats[-2].step, 428)
        self.assertEqual((beats[-1].step, beats[-1].records, beats[-1].last), (431, [], True))


class Direct(unittest.TestCase):

    def test_against_loops(self):
        # the same rules written bin by bin
        rng = np.random.default_rng(7)
        hist = rng.integers(0, 65536, size=(hm.ROWS, hm.PHI_BINS)) * (rng.random((hm.ROWS, hm.PHI_BINS)) < 0.3)
        table = hm.Tables([int(w) for w in rng.integers(0, 7, hm.ROWS)], [int(n) for n in rng.integers(0, 4096, 7)],
                          [int(t) for t in rng.integers(0, 30000, hm.ROWS)])

        def x(r, p):
            return int(hist[r, p]) if 0 <= p < hm.PHI_BINS else 0

        f = [[0] * hm.PHI_BINS for _ in range(hm.ROWS)]
        for r in range(hm.ROWS):
            w = table.width[r]
            for p in range(hm.PHI_BINS):
                s = sum(x(r, p + k) * 2 ** (6 - abs(k)) for k in range(-w, w + 1))
                f[r][p] = min(65535, (s * table.norm[w] + 2 ** 16) >> 17)

        def fv(r, p):
            return f[r][p] if 0 <= r < hm.ROWS else 0

        g = [[(fv(r - 1, p) + 2 * fv(r, p) + fv(r + 1, p) + 2) >> 2 for p in range(hm.PHI_BINS)] for r in range(hm.ROWS)]

        def gv(r, p):
            return g[r][p] if 0 <= r < hm.ROWS and 0 <= p < hm.PHI_BINS else 0

        found = []
        for r in range(hm.ROWS):
            for p in range(hm.PHI_BINS):
                c = g[r][p]
                if (c >= table.threshold[r] and all(c > gv(r + dr, p + dp) for dr, dp in hm.EARLIER)
                        and all(c >= gv(r + dr, p + dp) for dr, dp in hm.LATER)):
                    found.append((12 * min(r + 2, 35) + p // 8, r, p, c))
        result = hm.smooth_and_search(hist, table)
        self.assertEqual(result.f.tolist(), f)
        self.assertEqual(result.g.tolist(), g)
        self.assertEqual(result.maxima, sorted(found))


class Registers(unittest.TestCase):

    def test_map(self):
        table = hm.Tables.defaults()
        counters = hm.Counters()
        self.assertEqual(hm.register_write(table, counters, 0x0005, 7), 6)
        self.assertEqual(hm.register_write(table, counters, 0x0041, 0xFFFFFFFF), 0xFFF)
        self.assertEqual(hm.register_write(table, counters, 0x0080, 0x12345678), 0x5678)
        self.assertEqual(hm.register_write(table, counters, hm.ADDR_CONFIG, 3), 8)
        self.assertEqual(hm.register_read(table, counters, 0x0046), 690)
        self.assertEqual(hm.register_read(table, counters, 0x0105), 0)
        counters.add("stray", 70000)
        self.assertEqual(hm.register_read(table, counters, hm.ADDR_STRAY), 0xFFFF)


class CounterClear(unittest.TestCase):

    def test_write_clears_and_reads_zero(self):
        table = hm.Tables.defaults()
        counters = hm.Counters(events=5, dropped=6, stray=7, seeds_lost=8)
        self.assertEqual(hm.register_write(table, counters, hm.ADDR_DROPPED, 0x1234), 0)
        self.assertEqual(hm.register_write(table, counters, hm.ADDR_CONFIG, 0), 8)
        self.assertEqual(dataclasses.astuple(counters), (5, 0, 7, 8))
        for addr in (hm.ADDR_EVENTS, hm.ADDR_STRAY, hm.ADDR_SEEDS_LOST):
            self.assertEqual(hm.register_write(table, counters, addr, 0xFFFFFFFF), 0)
        self.assertEqual(dataclasses.astuple(counters), (0, 0, 0, 0))
        self.assertEqual(table.key(), hm.Tables.defaults().key())

    def test_clear_takes_the_place_of_its_edge_count(self):
        counts = [(edge, "stray", 4) for edge in range(100, 120)]
        self.assertEqual(hm.counter_value(counts, "stray", 119), 80)
        clears = [("stray", 110)]
        self.assertEqual(hm.counter_value(counts, "stray", 110, clears), 0)
        self.assertEqual(hm.counter_value(counts, "stray", 111, clears), 4)
        self.assertEqual(hm.counter_value(counts, "stray", 130, clears), 36)
        # a read before the clear, and other counters, are not affected
        self.assertEqual(hm.counter_value(counts, "stray", 109, clears), 40)
        self.assertEqual(hm.counter_value(counts + [(105, "dropped", 1)], "dropped", 130, clears), 1)

    def test_saturated_counter_clears(self):
        counts = [(edge, "stray", 4) for edge in range(1, 16500)]
        self.assertEqual(hm.counter_value(counts, "stray", 16400), hm.COUNTER_MAX)
        clears = [("stray", 16450)]
        self.assertEqual(hm.counter_value(counts, "stray", 16450, clears), 0)
        self.assertEqual(hm.counter_value(counts, "stray", 16451, clears), 4)
        self.assertEqual(hm.counter_value(counts, "stray", 20000, clears), 4 * 49)

    def test_held_back_access(self):
        starts = (1000, 1576)
        self.assertEqual(hm.access_edge(999, starts), 999)
        for edge in (1000, 1020, 1040):
            self.assertEqual(hm.access_edge(edge, starts), 1041)
        self.assertEqual(hm.access_edge(1041, starts), 1041)
        self.assertEqual(hm.access_edge(1600, starts), 1617)

    def test_pending_across_core_reset(self):
        # reset sampled low from edge 200, released at a = 212
        resets = [(200, 212)]
        self.assertEqual(hm.access_edge(201, (), resets), 201)
        self.assertEqual(hm.access_edge(202, (), resets), 257)
        self.assertEqual(hm.access_edge(240, (), resets), 257)
        self.assertEqual(hm.access_edge(257, (), resets), 257)
        counts = [(edge, "stray", 4) for edge in range(150, 300)]
        # counts from a + 2 on survive the reset, and the clear at a + 45 takes them
        self.assertEqual(hm.counter_value(counts, "stray", 201, (), resets), 4 * 52)
        self.assertEqual(hm.counter_value(counts, "stray", 212, (), resets), 0)
        self.assertEqual(hm.counter_value(counts, "stray", 257, (), resets), 4 * 44)
        clears = [("stray", 257)]
        self.assertEqual(hm.counter_value(counts, "stray", 299, clears, resets), 4 * 42)

    def stimulus(self):
        stimulus = hm.Stimulus()
        stimulus.idle(16, level=0)
        content = stimulus.add_content(np.full((4, hm.EVENT_WORDS, hm.WORD_BINS), 100, dtype=np.int64))
        return stimulus, content

    def test_count_edges(self):
        # A from edge 20, strays at 460 and 461, B cut at 500 by C's first words
        stimulus, content = self.stimulus()
        for start, count in ((20, hm.EVENT_WORDS), (490, 10), (500, hm.EVENT_WORDS)):
            for link in range(4):
                for k in range(count):
                    stimulus.place(start + k, link, hm.LinkWord(k == 0, content, k))
        stimulus.place(460, 2, hm.LinkWord(False, content, 7))
        for link in (0, 3):
            stimulus.place(461, link, hm.LinkWord(False, content, 8))
        stimulus.idle(100)
        timeline = hm.check_variants(stimulus)
        a, b, c = timeline.events
        self.assertEqual(sorted(timeline.counts), [(a.r0, "events", 1), (462, "stray", 1), (463, "stray", 1),
                                                   (463, "stray", 1), (503, "dropped", 1), (c.r0, "events", 1)])
        self.assertEqual(hm.counter_value(timeline.counts, "stray", 463, [("stray", 463)]), 0)
        self.assertEqual(hm.counter_value(timeline.counts, "stray", 463, [("stray", 462)]), 2)

    def test_overrun_counts_at_word_431(self):
        # three events 432 edges apart at six lanes: the third is an overrun
        stimulus, content = self.stimulus()
        for index in range(3):
            for link in range(4):
                for k in range(hm.EVENT_WORDS):
                    stimulus.place(20 + 432 * index + k, link, hm.LinkWord(k == 0, content, k))
        stimulus.idle(1500)
        timeline = hm.check_variants(stimulus, 6)
        third = timeline.events[2]
        self.assertEqual(third.reason, "overrun")
        self.assertEqual([c for c in timeline.counts if c[1] == "dropped"], [(third.t431 + 5, "dropped", 1)])

    def test_lost_maxima_count_edges(self):
        # eight maxima in each of steps 420, 421 and 422: 2 are lost in 421 and 6 in 422
        maxima = []
        for step in (420, 421, 422):
            for phi in range(0, 16, 2):
                maxima.append((step, 33, 8 * (step - 420) + phi // 2, 1000))
        beats, losses = hm.queue_steps(maxima)
        self.assertEqual(losses, {421: 2, 422: 6})
        result = hm.EventResult(None, None, maxima, beats, 8, losses)
        self.assertEqual(hm.lost_counts(1000, result), [(1434, 2), (1435, 6)])


class Links(unittest.TestCase):

    def stimulus(self):
        stimulus = hm.Stimulus()
        stimulus.idle(16, level=0)
        flat = np.full((4, hm.EVENT_WORDS, hm.WORD_BINS), 30000, dtype=np.int64)
        return stimulus, stimulus.add_content(flat)

    def send(self, stimulus, content, start, count=hm.EVENT_WORDS):
        for link in range(4):
            for k in range(count):
                stimulus.place(start + k, link, hm.LinkWord(k == 0, content, k))

    def test_dropped_event(self):
        # A at edges 20..451, B cut after ten words by C's first marker at 462
        stimulus, content = self.stimulus()
        self.send(stimulus, content, 20)
        self.send(stimulus, content, 452, count=10)
        self.send(stimulus, content, 462)
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        a, b, c = timeline.events
        self.assertEqual((a.t431, a.w431, a.r0, a.d), (451, 455, 456, 0))
        self.assertEqual((b.status, b.reason, b.drop_edge), ("marked", "early first", 462))
        self.assertEqual(c.r0, 462 + 431 + 4 + 1)
        self.assertEqual([k for k, _ in timeline.stream_items()], ["restart", "read", "marker", "read"])
        counters = timeline.segments[-1]["counters"]
        self.assertEqual((counters.events, counters.dropped, counters.stray), (2, 1, 0))
        # four links of 30000 saturate in the merge
        self.assertTrue((timeline.histogram(a) == hm.BIN_MAX).all())

    def test_skew_four_drops_and_strays(self):
        # link 3 stops for four edges after word 9: counts 14 against 10 after edge 33
        stimulus, content = self.stimulus()
        for link in range(4):
            for k in range(hm.EVENT_WORDS):
                edge = 20 + k + (4 if link == 3 and k >= 10 else 0)
                stimulus.place(edge, link, hm.LinkWord(k == 0, content, k))
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        (event,) = timeline.events
        self.assertEqual((event.reason, event.drop_edge), ("skew", 33))
        self.assertEqual(len(timeline.strays), 3 * (hm.EVENT_WORDS - 14) + hm.EVENT_WORDS - 10)

    def test_words_in_reset_are_ignored(self):
        stimulus, content = self.stimulus()
        stimulus.edge(words=[hm.LinkWord(False, content, 1)] * 4)     # edge 17 = a
        stimulus.edge(words=[hm.LinkWord(True, content, 0)] * 4)      # edge 18 = a + 1
        self.send(stimulus, content, 19)
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        (event,) = timeline.events
        self.assertEqual((event.open_edge, event.r0, len(timeline.strays)), (19, 19 + 431 + 5, 0))

    def place(self, stimulus, content, link, edges, first=True):
        for k, edge in enumerate(edges):
            stimulus.place(edge, link, hm.LinkWord(first and k == 0, content, k))

    def test_one_word_event_in_skew_tail(self):
        # Link 0 leads A by three and slips a one-word event X in at 452. Its next first word at 453
        # finds X open, so A, still short of word 431, is dropped and X goes with it. Links 1 to 3
        # send word 431 at 454 as a stray and join B at 455, when u is 3, 1, 1, 1.
        stimulus, content = self.stimulus()
        self.place(stimulus, content, 0, range(20, 452))
        self.place(stimulus, content, 0, [452])
        self.place(stimulus, content, 0, range(453, 885))
        for link in (1, 2, 3):
            self.place(stimulus, content, link, range(23, 455))
            self.place(stimulus, content, link, range(455, 887))
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        a, b = timeline.events
        self.assertEqual((a.status, a.reason, a.drop_edge), ("marked", "early first", 453))
        self.assertEqual((b.open_edge, b.t0, b.t431, b.r0, b.d), (453, 455, 886, 891, 0))
        self.assertEqual(timeline.strays, [(454, 1), (454, 2), (454, 3)])
        self.assertEqual([k for k, _ in timeline.stream_items()], ["restart", "marker", "read"])
        counters = timeline.segments[-1]["counters"]
        self.assertEqual((counters.events, counters.dropped, counters.stray), (1, 1, 3))

    def test_first_word_at_skew_drop(self):
        # Link 0 leads by three, link 2 misses edge 452. At 452 u is 433, 430, 429, 430, so A is
        # dropped, and link 0's first word of B at that edge opens B. Links 1 and 3 send A's words
        # 430 and 431 and link 2 its words 429 and 430 as strays, then all three join B at 455.
        stimulus, content = self.stimulus()
        self.place(stimulus, content, 0, range(20, 452))
        self.place(stimulus, content, 0, range(452, 884))
        for link in (1, 3):
            self.place(stimulus, content, link, range(23, 455))
        self.place(stimulus, content, 2, list(range(23, 452)) + [453, 454])
        for link in (1, 2, 3):
            self.place(stimulus, content, link, range(455, 887))
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        a, b = timeline.events
        self.assertEqual((a.reason, a.drop_edge), ("skew", 452))
        self.assertEqual((b.open_edge, b.t0, b.t431, b.r0), (452, 455, 886, 891))
        self.assertEqual(b.times[0][:2], [452, 453])
        self.assertEqual(len(timeline.strays), 6)
        self.assertEqual(timeline.counters.dropped, 1)

    def test_first_word_at_early_first_drop(self):
        # Link 0 cuts A at word 10 (edge 30) and goes on with B. The other links' word 10 at 30 is
        # cut with A, word 11 at 31 is stray, and they join B at 32 with link 0 two words ahead.
        stimulus, content = self.stimulus()
        self.place(stimulus, content, 0, range(20, 30))
        self.place(stimulus, content, 0, range(30, 462))
        for link in (1, 2, 3):
            self.place(stimulus, content, link, range(20, 32))
            self.place(stimulus, content, link, range(32, 464))
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        a, b = timeline.events
        self.assertEqual((a.reason, a.drop_edge, b.open_edge, b.t0, b.r0), ("early first", 30, 30, 32, 468))
        self.assertEqual(timeline.strays, [(31, 1), (31, 2), (31, 3)])

    def test_kept_first_word_counts(self):
        # As above, but the other links join B at 34. The kept first word counts in u, so at 33
        # u is 4, 0, 0, 0 and B is dropped too. Link 0's later words of B are then stray.
        stimulus, content = self.stimulus()
        self.place(stimulus, content, 0, range(20, 30))
        self.place(stimulus, content, 0, range(30, 462))
        for link in (1, 2, 3):
            self.place(stimulus, content, link, range(20, 34))
            self.place(stimulus, content, link, range(34, 466))
        stimulus.idle(50)
        timeline = hm.check_variants(stimulus)
        a, b = timeline.events[:2]
        self.assertEqual((a.drop_edge, b.open_edge, b.reason, b.drop_edge), (30, 30, "skew", 33))
        self.assertEqual(timeline.strays[:3], [(31, 1), (31, 2), (31, 3)])

    def test_pending_markers_saturate(self):
        # A reads from 456 to 887. First words on link 0 in n edges from 460 drop n - 1 one-word
        # events, and the last of them opens B on every link. The store keeps at most 255 markers,
        # which go out from 888, ahead of B. Further drops are counted and give no marker.
        for edges, unmarked in ((256, 0), (257, 1), (300, 44)):
            stimulus, content = self.stimulus()
            self.send(stimulus, content, 20)
            for edge in range(460, 459 + edges):
                stimulus.place(edge, 0, hm.LinkWord(True, content, 0))
            self.send(stimulus, content, 459 + edges)
            stimulus.idle(50)
            timeline = hm.check_variants(stimulus)
            statuses = [e.status for e in timeline.events]
            self.assertEqual((statuses.count("marked"), statuses.count("unmarked")), (255, unmarked))
            kinds = [k for k, _ in timeline.stream_items()]
            self.assertEqual(kinds, ["restart", "read"] + ["marker"] * 255 + ["read"])
            markers = [e.marker_edge for e in timeline.events if e.status == "marked"]
            self.assertEqual((markers[0], markers[-1]), (888, 1142))
            counters = timeline.segments[-1]["counters"]
            self.assertEqual((counters.events, counters.dropped), (2, edges - 1))

    def leading_one_word_event(self, lead, following):
        # Link 0 leads A by lead words and slips a one-word event X in at 452. Its first word of B
        # at 453 drops X, and events then follow at the full rate, link 0 leading by lead - 1.
        stimulus, content = self.stimulus()
        self.place(stimulus, content, 0, range(20, 452))
        self.place(stimulus, content, 0, [452])
        for link in (1, 2, 3):
            self.place(stimulus, content, link, range(20 + lead, 452 + lead))
        for index in range(following):
            start = 453 + 432 * index
            self.place(stimulus, content, 0, range(start, start + 432))
            for link in (1, 2, 3):
                self.place(stimulus, content, link, range(start + lead - 1, start + lead + 431))
        stimulus.idle(50)
        return hm.check_variants(stimulus)

    def test_drop_at_word_431(self):
        # Lead 2: X's early first at 453 comes at the edge that samples A's word 431 on links 1 to 3.
        # Words sampled at the drop edge are discarded, so A is dropped and X is cut without a count.
        # B opens at 453 on link 0 and at 454 elsewhere: W431 889, read from 890 with d = 0.
        timeline = self.leading_one_word_event(2, 1)
        a, b = timeline.events
        self.assertEqual((a.status, a.reason, a.drop_edge, a.t431), ("marked", "early first", 453, None))
        self.assertEqual((b.open_edge, b.t0, b.t431, b.r0, b.d), (453, 454, 885, 890, 0))
        self.assertEqual([k for k, _ in timeline.stream_items()], ["restart", "marker", "read"])
        counters = timeline.segments[-1]["counters"]
        self.assertEqual((counters.events, counters.dropped, counters.stray), (1, 1, 0))

    def test_full_rate_after_drop_at_word_431(self):
        # With A dropped there is no marker to make up, so the full rate that follows keeps its
        # margin of zero edges and no event overruns.
        timeline = self.leading_one_word_event(2, 4)
        a, b, c, d, e = timeline.events
        self.assertEqual(a.status, "marked")
        self.assertEqual([event.status for event in (b, c, d, e)], ["read"] * 4)
        self.assertEqual((d.margin, e.margin), (0, 0))
        counters = timeline.segments[-1]["counters"]
        self.assertEqual((counters.events, counters.dropped), (4, 1))

    def test_overrun_after_one_word_event_at_lead_one(self):
        # Lead 1: A is merged whole at 452, and at 453 every link sends a first word of B, which
        # drops X and opens B on all four links. A reads 457 to 888, X's marker goes at 889 and B
        # reads from 890. C takes A's buffer at 889 with no margin and reads from 1322, so D's
        # word 0, written at 1321, is an overrun.
        timeline = self.leading_one_word_event(1, 3)
        a, x, b, c, d = timeline.events
        self.assertEqual((a.t431, a.r0, x.drop_edge, x.t0, x.count), (452, 457, 453, None, [1, 0, 0, 0]))
        self.assertEqual((b.open_edge, b.t0, b.r0, b.d), (453, 453, 890, 1))
        self.assertEqual((c.w0, c.margin, c.r0), (889, 0, 1322))
        self.assertEqual((d.reason, d.drop_edge), ("overrun", 1321))


class SixLanes(unittest.TestCase):

    def test_read_schedule(self):
        # three reads, then a beat without one; each row is 12 words in 16 beats
        self.assertEqual((hm.row_beats(6), hm.event_beats(6)), (16, 576))
        self.assertEqual([hm.read_beat(k, 6) for k in (0, 1, 2, 3, 11, 12, 431)], [0, 1, 2, 4, 14, 16, 574])
        self.assertEqual([hm.read_beat(12 * row, 6) for row in range(36)], [16 * row for row in range(36)])
        self.assertEqual(len({hm.read_beat(k, 6) for k in range(hm.EVENT_WORDS)}), hm.EVENT_WORDS)
        self.assertEqual((hm.free_edge(1000, 6), hm.free_edge(1000, 8)), (1575, 1432))
        self.assertEqual([hm.read_beat(k) for k in (0, 3, 431)], [0, 3, 431])
        with self.assertRaises(ValueError):
            hm.event_beats(12)

    def test_dependency_read_near_step(self):
        # The last word a bin depends on is read up to two beats after the step that decides it at
        # six lanes (bin 17 needs word 3, read in beat 4 of the row), and up to one at eight.
        for lanes, spread in ((6, {-1, 0, 1, 2}), (8, {0, 1})):
            found = {hm.read_beat(hm.dependency_word(row, phi), lanes) - hm.decide_step(row, phi, lanes)
                     for row in range(hm.ROWS) for phi in range(hm.PHI_BINS)}
            self.assertEqual(found, spread)
        self.assertEqual(hm.read_beat(hm.dependency_word(0, 17), 6) - hm.decide_step(0, 17, 6), 2)

    def test_single_peak_queue_timing(self):
        # decided in step 16 * 12 + 50 // 6 = 200, leaves in step 201, seed_last alone in step 575
        hist = empty()
        hist[10, 50] = 1000
        result = hm.smooth_and_search(hist, tables(width=0), 6)
        self.assertEqual(result.maxima, [(200, 10, 50, 500)])
        self.assertEqual([(b.step, b.records, b.last) for b in result.beats],
                         [(201, [(10, 50, 500)], False), (575, [], True)])
        self.assertEqual([(b.step, b.last) for b in hm.queue_beats([], 6)[0]], [(575, True)])

    def test_tail_rows_interleave(self):
        # rows 33 to 35 are all decided while row 35 streams, in steps 560 to 575
        self.assertEqual([hm.decide_step(row, 95, 6) for row in (32, 33, 34, 35)], [559, 575, 575, 575])
        self.assertEqual([hm.decide_step(row, 0, 6) for row in (31, 33)], [528, 560])

    def test_queue_overflow(self):
        # six maxima in each of steps 560, 561 and 562: the queue holds 6, 10 and then 12, so 2 are lost
        maxima = [(step, 33, 6 * (step - 560) + phi, 1000) for step in (560, 561, 562) for phi in range(6)]
        beats, lost = hm.queue_beats(maxima, 6)
        self.assertEqual(lost, 2)
        self.assertEqual(sum(len(b.records) for b in beats), 16)
        self.assertEqual((beats[0].step, beats[-2].step), (561, 568))
        self.assertEqual((beats[-1].step, beats[-1].records, beats[-1].last), (575, [], True))

    def test_config(self):
        table = hm.Tables.defaults()
        self.assertEqual(hm.register_write(table, hm.Counters(), hm.ADDR_CONFIG, 8, 6), 6)

    def timeline(self, starts):
        stimulus = hm.Stimulus()
        stimulus.idle(16, level=0)
        content = stimulus.add_content(np.full((4, hm.EVENT_WORDS, hm.WORD_BINS), 100, dtype=np.int64))
        for start in starts:
            for link in range(4):
                for k in range(hm.EVENT_WORDS):
                    stimulus.place(start + k, link, hm.LinkWord(k == 0, content, k))
        stimulus.idle(1500)
        return hm.check_variants(stimulus, 6)

    def test_full_rate(self):
        # first words 576 apart: read back to back, and a buffer has been free 145 edges at word 0
        events = self.timeline([20 + 576 * index for index in range(5)]).events
        self.assertEqual([e.status for e in events], ["read"] * 5)
        self.assertEqual([e.r0 for e in events], [456 + 576 * index for index in range(5)])
        self.assertEqual([e.margin for e in events[2:]], [145, 145, 145])

    def test_word_rate_overruns(self):
        # first words 432 apart: B waits for A's read, C finds no buffer at W_0 = 888
        a, b, c = self.timeline([20, 452, 884]).events
        self.assertEqual((a.r0, b.r0, b.d), (456, 1032, 0))
        self.assertEqual((c.reason, c.drop_edge), ("overrun", 888))

    def test_buffer_free_edge(self):
        # A reads from 456, so its buffer is free from 456 + 574 + 1 = 1031
        a, b, c = self.timeline([20, 452, 1027]).events
        self.assertEqual((c.status, c.w0, c.margin, c.r0), ("read", 1031, 0, 1608))
        a, b, c = self.timeline([20, 452, 1026]).events
        self.assertEqual((c.reason, c.drop_edge), ("overrun", 1030))

    def test_marker_hold_then_overrun(self):
        # A reads from 457 after a lead of one. X, a one-word event on link 0 at 452, is dropped by
        # B's first words at 453, and its marker at 1033 holds B's read start to 1034. C takes A's
        # buffer in the edge it is freed, and D, 576 edges after C, misses B's buffer by that edge.
        stimulus = hm.Stimulus()
        stimulus.idle(16, level=0)
        content = stimulus.add_content(np.full((4, hm.EVENT_WORDS, hm.WORD_BINS), 100, dtype=np.int64))
        for link in range(4):
            for k in range(hm.EVENT_WORDS):
                stimulus.place(20 + k + (link > 0), link, hm.LinkWord(k == 0, content, k))
                for start in (453, 1028, 1604):
                    stimulus.place(start + k, link, hm.LinkWord(k == 0, content, k))
        stimulus.place(452, 0, hm.LinkWord(True, content, 0))
        stimulus.idle(1500)
        a, x, b, c, d = hm.check_variants(stimulus, 6).events
        self.assertEqual((a.r0, x.status, x.marker_edge), (457, "marked", 1033))
        self.assertEqual((b.r0, b.d), (1034, 1))
        self.assertEqual((c.w0, c.margin, c.r0), (1032, 0, 1610))
        self.assertEqual((d.reason, d.drop_edge), ("overrun", 1608))

    def test_held_train_overrun(self):
        # A stray first word on link 0 in each gap of a full-rate train opens a one-word event that
        # the next first words drop, so read start n is held n edges. The buffer that event n + 2
        # takes has then been free 145 - n edges, and event 148, the 149th, is the first overrun.
        stimulus = hm.Stimulus()
        stimulus.idle(16, level=0)
        content = stimulus.add_content(np.full((4, hm.EVENT_WORDS, hm.WORD_BINS), 100, dtype=np.int64))
        for index in range(150):
            start = 20 + 576 * index
            for link in range(4):
                for k in range(hm.EVENT_WORDS):
                    stimulus.place(start + k, link, hm.LinkWord(k == 0, content, k))
            if index < 149:
                stimulus.place(start + 500, 0, hm.LinkWord(True, content, 0))
        stimulus.idle(1500)
        timeline = hm.check_variants(stimulus, 6)
        train = [e for e in timeline.events if e.count[1]]
        held = [e.r0 - e.w431 - 1 for e in train[:148]]
        self.assertEqual(held, list(range(148)))
        self.assertEqual([e.d for e in train[1:148]], [1] * 147)
        self.assertEqual([e.margin for e in train[2:148]], [145 - n for n in range(146)])
        for n in range(2, 149):
            self.assertEqual(train[n].reason == "overrun", held[n - 2] > 145)
        self.assertEqual((train[148].reason, train[148].drop_edge), ("overrun", train[148].t0 + hm.WRITE_DELAY))
        self.assertEqual(train[149].status, "read")
        counters = timeline.segments[-1]["counters"]
        self.assertEqual((counters.events, counters.dropped), (149, 150))


if __name__ == "__main__":
    unittest.main()
