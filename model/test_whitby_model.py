import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import whitby_model as model


def beat_samples(index):
    return [((index * 37 + element * 11) % 200 - 100, (index * 23 + element * 29) % 200 - 100)
            for element in range(model.ELEMENTS)]


def stream(first, count, spacing=8, start_index=0):
    return [("beat", first + spacing * k, beat_samples(start_index + k)) for k in range(count)]


def user_setup(t, user, length=0, dwell=0, start=0, enable=1):
    base = model.ADDRESS_USERS + 0x10 * user
    return [("reg_write", t, base, enable),
            ("reg_write", t + 4, base + 4, length),
            ("reg_write", t + 8, base + 8, dwell),
            ("reg_write", t + 12, base + 12, start)]


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


class Arithmetic(unittest.TestCase):

    def test_seeds_match_recurrence(self):
        rng = random.Random(1)
        for _ in range(200):
            fields = (rng.randint(-2**16, 2**16), rng.randint(-2**12, 2**12), rng.randint(-2**8, 2**8),
                      rng.randrange(2**24), rng.randrange(2**24), rng.randint(-2**15, 2**15 - 1))
            entry = model.pack_entry(*fields)
            delay, step, curve, phase, phase_step, phase_curve = fields
            for p in range(model.PARTITIONS):
                for _ in range(8 * p):
                    delay, step = delay + step, step + curve
                    phase, phase_step = (phase + phase_step) % 2**24, (phase_step + phase_curve) % 2**24
                seed, saturated = model.seeds(entry, p)
                got = model.unpack_entry(seed)
                self.assertFalse(saturated)
                self.assertEqual(got[:2], (delay, step))
                self.assertEqual(got[3:5], (phase, phase_step))
                delay, step, curve, phase, phase_step, phase_curve = fields

    def test_seed_saturation(self):
        entry = model.pack_entry(2**23 - 1, 2**22, 0, 0, 0, 0)
        self.assertEqual(model.seeds(entry, 0)[1], False)
        seed, saturated = model.seeds(entry, 1)
        self.assertTrue(saturated)
        self.assertEqual(model.unpack_entry(seed)[0], 2**23 - 1)

    def test_farrow_mu_zero(self):
        rng = random.Random(2)
        for _ in range(500):
            points = [rng.randint(-128, 127) for _ in range(4)]
            self.assertEqual(model.farrow(*points, 0), 6 * points[1])

    def test_farrow_ramp(self):
        rng = random.Random(3)
        for _ in range(2000):
            slope = rng.randint(-40, 40)
            base = rng.randint(-128 + 120, 127 - 120)
            points = [base + slope * j for j in range(4)]
            mu = rng.randrange(1024)
            exact = 6 * (points[1] + slope * mu / 1024)
            self.assertTrue(exact - 1 < model.farrow(*points, mu) <= exact)

    def test_quarter_table(self):
        table = model.quarter_table()
        self.assertEqual((table[0], table[127]), (13, 2047))
        for q in range(512):
            angle = (q + 0.5) * 2 * math.pi / 512
            cosine, sine = model.rotation(q)
            self.assertEqual(cosine, round_away(2047 * math.cos(angle)))
            self.assertEqual(sine, round_away(2047 * math.sin(angle)))

    def test_combiner(self):
        self.assertEqual(model.combine([(100000, -100000)] * 4), (32767, -32768))
        self.assertEqual(model.combine([(4, -4), (0, 0), (0, -1), (0, 0)]), (1, -1))
        self.assertEqual(model.combine([(3, -4), (0, 0), (0, 0), (0, 0)]), (0, 0))

    def test_clamp_125_126(self):
        self.assertEqual(model.clamp_delay(125 << 16), (125 << 16, False))
        self.assertEqual(model.clamp_delay((125 << 16) + 1), (125 << 16, True))
        self.assertEqual(model.clamp_delay(126 << 16), (125 << 16, True))
        self.assertEqual(model.clamp_delay(-1), (0, True))

        rng = random.Random(4)
        words = [[rng.getrandbits(64) for _ in range(128)] for _ in range(8)]
        at_limit = model.lane_partial(model.pack_entry(125 << 16, 0, 0, 0, 0, 0), words, 300, 128)
        beyond = model.lane_partial(model.pack_entry(126 << 16, 0, 0, 0, 0, 0), words, 300, 128)
        self.assertEqual(at_limit[:2], beyond[:2])
        self.assertEqual((at_limit[2], beyond[2]), (False, True))


    def test_clamp_ignores_adds_past_last_element(self):
        # D(n0+8) saturates while the eight elements stay inside 0..125
        seed = model.pack_entry(7709476, -29369, 32767, 0, 0, 0)
        words = [[0] * 128 for _ in range(8)]
        self.assertEqual(model.lane_partial(seed, words, 300, 128)[2], False)
        seed = model.pack_entry(7709477, -29369, 32767, 0, 0, 0)
        self.assertEqual(model.lane_partial(seed, words, 300, 128)[2], True)


class Run(unittest.TestCase):

    def test_beat_spacing(self):
        out = model.WhitbyModel().run(stream(0, 2, spacing=7))
        self.assertEqual(out["dropped"], [7])
        self.assertEqual(out["registers_at"](40)["DROP_COUNT"], 1)
        out = model.WhitbyModel().run(stream(0, 2, spacing=8))
        self.assertEqual(out["accepted"], [(0, 0), (8, 1)])
        self.assertEqual(out["dropped"], [])

    def test_latency(self):
        out = model.WhitbyModel().run(stream(5, 3, spacing=11))
        self.assertEqual([edge for edge, beam in out["beams"]], [41, 52, 63])

    def test_masked_words_after_core_reset(self):
        entry = model.pack_entry(10 << 16, 0, 0, 0, 0, 0)
        events = [("table_write", 2, 0, 0, entry)] + stream(10, 140)
        reset, release = 1200, 1220
        events.append(("core_reset", reset, release))
        events += user_setup(release + 10, 0)
        events += stream(release + 40, 14, start_index=500)
        out = model.WhitbyModel().run(events)

        after = [beam[0] for edge, beam in out["beams"] if edge > release]
        self.assertEqual(len(after), 14)
        self.assertEqual(after[:11], [(0, 0)] * 11)
        self.assertNotEqual(after[11], (0, 0))

    def test_schedule_dwell_and_length(self):
        events = [("table_write", 2 + e, 0, e, model.pack_entry(0, 0, 0, e << 20, 0, 0)) for e in range(3)]
        events += user_setup(10, 0, length=2, dwell=1, start=2)
        events += stream(40, 10)
        out = model.WhitbyModel().run(events)
        visited = [entries[0] for edge, frame, entries in out["schedule"]]
        self.assertEqual(visited[:8], [None, 0, 0, 1, 1, 2, 2, 0])

    def test_start_in_past(self):
        events = [("table_write", 2, 1, 0, model.pack_entry(0, 0, 0, 0, 0, 0))]
        events += user_setup(10, 1, start=0, enable=0)
        events += stream(40, 12)
        events += user_setup(150, 1, start=3)
        events += stream(200, 3, start_index=12)
        out = model.WhitbyModel().run(events)
        active = [frame for edge, frame, entries in out["schedule"] if entries[1] is not None]
        self.assertEqual(active, [13, 14, 15])


    def test_beats_ignored_around_core_reset(self):
        events = [("beat", edge, beat_samples(edge)) for edge in (0, 8, 101, 102, 110, 125, 126, 130)]
        events.append(("core_reset", 100, 120))
        out = model.WhitbyModel().run(events)
        self.assertEqual(out["accepted"], [(0, 0), (8, 1), (101, 2), (126, 0)])
        self.assertEqual(out["ignored"], [102, 110, 125])
        self.assertEqual(out["dropped"], [130])
        self.assertEqual(out["registers_at"](200)["DROP_COUNT"], 1)

    def test_dwell_rule(self):
        events = [("table_write", 2 + e, 0, e, model.pack_entry(0, 0, 0, e << 20, 0, 0)) for e in range(2)]
        events += user_setup(10, 0, length=1, dwell=2, start=1)
        events += user_setup(10, 1, length=0, dwell=0, start=1)
        events.append(("table_write", 4, 1, 0, 0))
        out = model.WhitbyModel().run(events + stream(40, 9))
        visited = [entries[:2] for edge, frame, entries in out["schedule"]]
        self.assertEqual([entries[0] for entries in visited], [0, 0, 0, 1, 1, 1, 0, 0, 0])
        self.assertEqual([entries[1] for entries in visited], [0] * 9)

    def test_late_start(self):
        def status(start, extra=()):
            events = user_setup(10, 0, start=start) + [("table_write", 2, 0, 0, 0)] + stream(40, 8)
            return model.WhitbyModel().run(events + list(extra))["registers_at"](200)["STATUS"]
        self.assertEqual(status(3), 0)
        self.assertEqual(status(0), 8)
        self.assertEqual(status(0, [("status_clear", 150, 8)]), 0)
        self.assertEqual(status(0, [("core_reset", 120, 130)]), 0)

    def test_start_pending_across_core_reset(self):
        def active_frames(response):
            events = [("table_write", 2, 0, 0, 0)] + stream(40, 8)
            events += user_setup(60, 0, start=2)[:3]
            events.append(("reg_write", response, model.ADDRESS_USERS + 12, 2, 97))
            events.append(("core_reset", 100, 120))
            events += stream(126, 4, start_index=8)
            out = model.WhitbyModel().run(events)
            return [frame for edge, frame, entries in out["schedule"] if edge > 120 and entries[0] is not None]
        self.assertEqual(active_frames(105), [])
        self.assertEqual(active_frames(121), [])
        self.assertEqual(active_frames(122), [2, 3, 4])
        self.assertEqual(active_frames(130), [2, 3, 4])

    def test_start_served_at_core_reset_end(self):
        def run(handshake, response, start=1):
            events = [("table_write", 2, 0, 0, 0)] + stream(40, 8)
            events += user_setup(60, 0, start=2)[:3]
            events.append(("reg_write", response, model.ADDRESS_USERS + 12, start, handshake))
            events.append(("core_reset", 100, 120))
            events += stream(126, 4, start_index=8)
            return model.WhitbyModel().run(events)
        for handshake, response in ((97, 160), (100, 124), (101, 160), (118, 130)):
            out = run(handshake, response)
            active = [frame for edge, frame, entries in out["schedule"] if edge > 120 and entries[0] is not None]
            self.assertEqual(active, [1, 2, 3, 4])
            self.assertEqual(out["registers_at"](110)["USER_STATE"], 0)
            self.assertEqual(out["registers_at"](122)["USER_STATE"], 0)
            self.assertEqual(out["registers_at"](125)["USER_STATE"], 0x01)
            self.assertEqual(out["registers_at"](125)["STATUS"], 0)
            self.assertEqual(out["registers_at"](133)["USER_STATE"], 0x10)
        self.assertEqual(run(100, 160, start=0)["registers_at"](200)["STATUS"], 8)
        with self.assertRaises(ValueError):
            run(100, 110)

    def test_axi_reset_keeps_status(self):
        events = [("axi_reset", 100, 110)] + stream(40, 2, spacing=5)
        registers = model.WhitbyModel().run(events)["registers_at"](200)
        self.assertEqual((registers["STATUS"], registers["DROP_COUNT"]), (1, 1))

    def test_status_clear_edge(self):
        def drops(response):
            beats = [("beat", edge, beat_samples(edge)) for edge in (36, 40, 44, 49)]
            events = beats + [("status_clear", response, 1)]
            registers = model.WhitbyModel().run(events)["registers_at"](100)
            return registers["STATUS"], registers["DROP_COUNT"]
        self.assertEqual(drops(51), (1, 1))
        self.assertEqual(drops(54), (0, 0))
        for response in (52, 53):
            with self.assertRaises(model.AmbiguousScenario):
                drops(response)

    def test_clear_and_event_at_one_edge(self):
        timeline = model.Timeline()
        timeline.inc("DROP_COUNT", 20, 20)
        timeline.clear("DROP_COUNT", 20, 20)
        self.assertEqual(timeline.value("DROP_COUNT", [25]), (1, 1))

    def test_register_read_window(self):
        out = model.WhitbyModel().run(stream(0, 10))
        self.assertEqual(out["registers_at"](80)["FRAME"], 10)
        self.assertEqual(out["registers_between"](76, 90)["FRAME"], 10)
        with self.assertRaises(model.AmbiguousScenario):
            out["registers_between"](60, 80)


class Ambiguity(unittest.TestCase):

    def start_near_beat(self, response):
        events = user_setup(response - 12, 0, start=0) + [("table_write", 2, 0, 0, 0)]
        events += stream(200, 2)
        return model.WhitbyModel().run(events)

    def test_start_response_near_beat(self):
        self.start_near_beat(196)
        with self.assertRaises(model.AmbiguousScenario):
            self.start_near_beat(197)

    def test_table_write_near_read(self):
        def run(response):
            events = user_setup(10, 0, start=0) + [("table_write", 2, 0, 0, 0)]
            events += [("table_write", response, 0, 0, model.pack_entry(1 << 16, 0, 0, 0, 0, 0))]
            return model.WhitbyModel().run(events + stream(100, 3))
        run(98)
        run(104)
        for response in (99, 103):
            with self.assertRaises(model.AmbiguousScenario):
                run(response)

    def test_axi_reset_window(self):
        def run(beat):
            events = user_setup(10, 0, start=0) + [("table_write", 2, 0, 0, 0)]
            events += [("axi_reset", 100, 110)]
            return model.WhitbyModel().run(events + stream(40, 2) + stream(beat, 2, spacing=20))
        run(106)
        with self.assertRaises(model.AmbiguousScenario):
            run(105)

    def test_start_landing_window(self):
        def run(beat):
            events = [("table_write", 2, 0, 0, 0), ("reg_write", 10, model.ADDRESS_USERS, 1)]
            events.append(("reg_write", 300, model.ADDRESS_USERS + 12, 0, 250))
            out = model.WhitbyModel().run(events + stream(beat, 2))
            return out["schedule"][0][2][0]
        self.assertEqual(run(249), None)
        self.assertEqual(run(304), 0)
        for beat in (250, 303):
            with self.assertRaises(model.AmbiguousScenario):
                run(beat)

    def test_ctrl_read_when_arm_applies(self):
        events = [("table_write", 2, 0, 0, 0)] + user_setup(10, 0, start=4, enable=0)
        events.append(("reg_write", 60, model.ADDRESS_USERS, 1))
        out = model.WhitbyModel().run(events + stream(40, 6))
        self.assertEqual([entries[0] for edge, frame, entries in out["schedule"]], [None] * 3 + [0] * 3)

    def test_axi_reset_level_edges(self):
        def run(beat):
            events = user_setup(10, 0, start=0) + [("table_write", 2, 0, 0, 0)]
            events += [("axi_reset", 100, 110)] + user_setup(120, 0, start=0)
            out = model.WhitbyModel().run(events + stream(40, 2) + [("beat", beat, beat_samples(2))]
                                          + stream(200, 2, start_index=3))
            return [entries[0] for edge, frame, entries in out["schedule"]]
        self.assertEqual(run(103), [0, 0, 0, 0, 0])
        self.assertEqual(run(106), [0, 0, None, 0, 0])
        with self.assertRaises(model.AmbiguousScenario):
            run(104)

    def test_user_state_across_axi_reset(self):
        events = user_setup(10, 0, start=0) + [("table_write", 2, 0, 0, 0)]
        events += [("axi_reset", 100, 110)] + stream(40, 2) + [("beat", 103, beat_samples(2))]
        read = model.WhitbyModel().run(events)["registers_at"]
        self.assertEqual(read(90)["USER_STATE"], 0x10)
        self.assertEqual(read(130)["USER_STATE"], 0)
        with self.assertRaises(model.AmbiguousScenario):
            read(110)


if __name__ == "__main__":
    unittest.main()
