import random
import unittest

import pcs_model as model


def random_codeword(generator):
    return model.encode([generator.randrange(model.FIELD_SIZE) for _ in range(model.K)])


def corrupt(codeword, errors):
    received = list(codeword)
    for position, error in errors.items():
        received[position] ^= error
    return received


class Code(unittest.TestCase):
    def test_field(self):
        self.assertEqual(model.EXP[10], 0x009)
        self.assertEqual(model.EXP[1023], 1)
        self.assertEqual(len(set(model.EXP[:1023])), 1023)

    def test_encoder_gives_zero_syndromes(self):
        generator = random.Random(2)
        for _ in range(3):
            codeword = random_codeword(generator)
            self.assertEqual(model.syndromes(codeword), [0] * model.PARITY)

    def test_systematic(self):
        message = list(range(model.K))
        self.assertEqual(model.encode(message)[:model.K], message)

    def test_error_syndromes_match_codeword(self):
        generator = random.Random(3)
        errors = model.random_errors(generator, 7)
        received = corrupt(random_codeword(generator), errors)
        self.assertEqual(model.syndromes(received), model.error_syndromes(errors))

    def test_degree_equals_error_count_up_to_15(self):
        generator = random.Random(4)
        codeword = random_codeword(generator)
        for count in range(16):
            errors = model.random_errors(generator, count)
            self.assertEqual(model.degree(corrupt(codeword, errors)), count)

    def test_degree_over_15_errors_is_mostly_15(self):
        generator = random.Random(5)
        lengths = [model.berlekamp_massey(model.error_syndromes(model.random_errors(generator, count)))[1]
                   for count in (16, 20, 40, 200) for _ in range(50)]
        self.assertGreaterEqual(lengths.count(15), 190)
        self.assertTrue(all(length >= 15 for length in lengths))

    def test_reformulated_length_equals_berlekamp_massey(self):
        generator = random.Random(8)
        for count in (0, 1, 2, 7, 15, 16, 23, 40):
            for _ in range(10):
                syndrome = model.error_syndromes(model.random_errors(generator, count))
                self.assertEqual(model.reformulated_length(syndrome), model.berlekamp_massey(syndrome)[1])

    def test_decoder_corrects_15(self):
        generator = random.Random(6)
        codeword = random_codeword(generator)
        received = corrupt(codeword, model.random_errors(generator, 15))
        self.assertEqual(model.decode(received), codeword)


class Status(unittest.TestCase):
    def setUp(self):
        generator = random.Random(7)
        data = [generator.randrange(model.FIELD_SIZE) for _ in range(model.K - 7)]
        self.sent = model.marker_codeword(data)

    def test_marker_layout(self):
        pattern = 0
        for k, symbol in enumerate(self.sent[:6]):
            pattern |= symbol << (10 * k)
        self.assertEqual(pattern, model.MARKER_PATTERN)
        self.assertEqual(self.sent[model.STATUS_SYMBOL], 0)

    def test_patch_keeps_codeword(self):
        for status in range(4):
            transmitted = model.insert_status(self.sent, status)
            self.assertEqual(model.syndromes(transmitted), [0] * model.PARITY)
            self.assertEqual(transmitted[model.STATUS_SYMBOL], status)
            changed = [index for index in range(model.N) if transmitted[index] != self.sent[index]]
            self.assertTrue(all(index == 6 or index >= model.K for index in changed))

    def test_link_error_in_status_symbol(self):
        status = model.status_value(degraded=True, locked=True)
        received = corrupt(self.sent, {model.STATUS_SYMBOL: 0x002, 300: 0x1A5})
        transmitted = model.insert_status(received, status)
        self.assertEqual(model.degree(transmitted), 2)
        decoded = model.decode(transmitted)
        self.assertEqual(decoded, model.insert_status(self.sent, status))
        self.assertEqual(decoded[model.STATUS_SYMBOL], status)


class Lane(unittest.TestCase):
    def test_words_and_alignment(self):
        symbols = list(range(100))
        words = model.words_from_symbols(symbols, slip=0)
        self.assertEqual(model.symbols_from_word(words[1]), list(range(10, 20)))
        slipped = model.words_from_symbols(symbols, slip=30)
        self.assertEqual(model.symbols_from_word(slipped[0]), list(range(3, 13)))

        # marker at symbol 47, slip of 37 bits: the window offset is 433 mod 100 = 33,
        # so the aligned word starts 20 bits (two symbols) ahead of the marker
        self.assertEqual(model.aligned_offset(470, 37), 5)

    def test_crossbar(self):
        words = list(range(8))
        self.assertEqual(model.crossbar(0xFAC688, words), words)
        self.assertEqual(model.crossbar(0, words), [0] * 8)


class ElasticBuffer(unittest.TestCase):
    PHASES = [index / 40 + 0.0125 for index in range(40)]

    def test_fill_at_every_read_is_half_the_depth(self):
        for depth in range(6, 13):
            for phase in self.PHASES:
                reads = model.ElasticBuffer(depth, phase).reads(200)
                self.assertGreater(len(reads), 150)
                self.assertEqual({fill for _, _, fill in reads}, {depth // 2}, (depth, phase))

    def test_fill_is_the_synchronized_fill_plus_one(self):
        reads = model.ElasticBuffer(8, 0.3).reads(50)
        self.assertTrue(all(fill == synchronized + 1 for _, synchronized, fill in reads))
        self.assertEqual(reads[0][1], model.buffer_threshold(8))

    def test_late_capture_adds_one_word(self):
        for depth in (6, 8, 12):
            for phase in (0.96, 0.99):
                reads = model.ElasticBuffer(depth, phase, window=0.05, late=True).reads(100)
                self.assertEqual({fill for _, _, fill in reads}, {depth // 2 + 1})
            reads = model.ElasticBuffer(depth, 0.9, window=0.05, late=True).reads(100)
            self.assertEqual({fill for _, _, fill in reads}, {depth // 2})

    def test_threshold_table(self):
        # depth: threshold, highest accepted S, fill at the first read, drift accepted below and above
        table = {6: (2, 3, 3, 1, 1), 7: (2, 4, 3, 1, 2), 8: (3, 5, 4, 2, 2), 9: (3, 6, 4, 2, 3),
                 10: (4, 7, 5, 3, 3), 11: (4, 8, 5, 3, 4), 12: (5, 9, 6, 4, 4)}
        for depth, row in table.items():
            threshold = model.buffer_threshold(depth)
            highest = model.buffer_highest(depth)
            fill = model.ElasticBuffer(depth, 0.5).reads(20)[0][2]
            self.assertEqual((threshold, highest, fill, threshold - 1, highest - threshold), row)


class Monitors(unittest.TestCase):
    def test_ser_equal_thresholds(self):
        monitor = model.SerMonitor(window=2, activate=5, deactivate=5)
        monitor.result(2)
        monitor.result(3)
        self.assertTrue(monitor.flag)
        monitor.result(5)
        monitor.result(0)
        self.assertFalse(monitor.flag)
        self.assertEqual(monitor.last_sum, 5)

    def test_ser_uncorrectable_weight_and_zero_window(self):
        monitor = model.SerMonitor(window=1, activate=16, deactivate=0, weight=16)
        monitor.result(16)
        self.assertTrue(monitor.flag)
        monitor.set_window(0)
        self.assertFalse(monitor.flag)
        monitor.result(16)
        self.assertFalse(monitor.flag)

    def test_histogram_slots(self):
        histogram = model.Histogram(slot_length=2)
        for length in (3, 0, 16, 15, 3):
            histogram.result(length)
        self.assertEqual(histogram.slot, 2)
        self.assertEqual(histogram.counters[0][3], 1)
        self.assertEqual(histogram.counters[1][0], 1)
        self.assertEqual(histogram.counters[1][15], 1)
        self.assertEqual(histogram.counters[2][3], 1)

    def test_histogram_shorter_length(self):
        # two slots of three, then a write of 2 after either the eighth or the ninth result:
        # the ninth result completes a slot of three, so the later write leaves the lane a slot behind
        slots = []
        for change in (8, 9):
            histogram = model.Histogram(slot_length=3)
            for index in range(10):
                if index == change:
                    histogram.set_slot_length(2)
                histogram.result(1)
            slots.append((histogram.slot, histogram.count))
        self.assertEqual(slots, [(4, 0), (3, 1)])

        histogram = model.Histogram(slot_length=3)
        histogram.result(1)
        histogram.set_slot_length(2)
        self.assertEqual((histogram.slot, histogram.count), (0, 1))
        histogram.result(1)
        self.assertEqual((histogram.slot, histogram.count), (1, 0))
        histogram.set_slot_length(0)
        for _ in range(5):
            histogram.result(1)
        self.assertEqual(histogram.slot, 1)


if __name__ == "__main__":
    unittest.main()
