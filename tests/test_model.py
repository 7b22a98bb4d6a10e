"""Self-test of the reference model."""

import contextlib
import io
import pathlib
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pdaf_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def run_case(name):
    with open(CASES / name, encoding="ascii") as handle:
        return model.run_case(handle.readlines())


def pd_row(tag, beats):
    return model.Row(tag, list(beats))


def flat_row(tag, left, right, beats=model.ROW_BEATS):
    return pd_row(tag, model.flat_beats(left, right)[:1] * beats)


def minima(band, edge="clamp"):
    return [model.minimum(curve) for curve in band.curves(edge)]


class BinTest(unittest.TestCase):
    def test_lanes_and_black_level(self):
        data = model.beat_word([100, 2000, 40, 4095])
        self.assertEqual(model.beat_samples(data), [100, 2000, 40, 4095])
        self.assertEqual(model.beat_bins(data, 0), (140, 6095))
        self.assertEqual(model.beat_bins(data, 64), (36 + 0, 1936 + 4031))

    def test_each_sample_clamps_alone(self):
        data = model.beat_word([10, 0, 500, 0])
        self.assertEqual(model.beat_bins(data, 100), (400, 0))
        self.assertEqual(model.beat_bins(data, 4095), (0, 0))

    def test_bin_is_13_bits(self):
        left, right = model.beat_bins(model.beat_word([4095] * 4), 0)
        self.assertEqual(left, 8190)
        self.assertEqual(right.bit_length(), 13)


class RowTest(unittest.TestCase):
    def test_row_ends_at_valid_low_and_tag_change(self):
        cycles = [model.Cycle(True, 1, 5)] * 3 + [model.Cycle(False)]
        cycles += [model.Cycle(True, 1, 6)] * 2 + [model.Cycle(True, 3, 7)] * 4
        cycles += [model.Cycle(True, 0, 8)]
        rows = model.split_rows(cycles)
        self.assertEqual([(row.tag, len(row.beats)) for row in rows], [(1, 3), (1, 2), (3, 4), (0, 1)])

    def test_data_while_invalid_is_ignored(self):
        cycles = [model.Cycle(True, 1, 5), model.Cycle(False, 1, 9), model.Cycle(True, 1, 6)]
        self.assertEqual([row.beats for row in model.split_rows(cycles)], [[5], [6]])

    def test_only_exactly_1024_beats_is_used(self):
        engine = model.Engine()
        engine.write_register("band_rows", 1)
        engine.enable()
        engine.rows([flat_row(3, 10, 10, 1023), flat_row(1, 10, 10, 1025), flat_row(1, 10, 10)])
        self.assertEqual(engine.counters()["rows_discarded"], 2)
        self.assertEqual(engine.counters()["rows_accepted"], 1)

    def test_image_and_reserved_rows_are_dropped_uncounted(self):
        engine = model.Engine()
        engine.write_register("band_rows", 1)
        engine.enable()
        engine.rows([flat_row(3, 10, 10), flat_row(0, 10, 10), flat_row(2, 10, 10), flat_row(1, 10, 10)])
        self.assertEqual(len(engine.bands), 2)
        counters = engine.counters()
        self.assertEqual((counters["rows_dropped"], counters["rows_discarded"]), (0, 0))

    def test_rows_before_frame_start_are_dropped(self):
        engine = model.Engine()
        engine.enable()
        engine.rows([flat_row(1, 10, 10), flat_row(1, 10, 10), flat_row(3, 10, 10)])
        self.assertEqual(engine.counters()["rows_dropped"], 2)
        self.assertEqual(engine.core.open_rows, 1)

    def test_rows_while_disabled_are_not_counted(self):
        engine = model.Engine()
        engine.rows([flat_row(1, 10, 10), flat_row(3, 10, 10)])
        self.assertEqual(engine.counters(), {"rows_accepted": 0, "bands": 0, "rows_dropped": 0,
                                             "rows_discarded": 0})

    def test_row_started_while_request_busy_is_dropped(self):
        engine = model.Engine()
        engine.write_register("band_rows", 1)
        engine.enable()
        busy = flat_row(1, 10, 10)
        busy.request_busy = True
        engine.rows([flat_row(3, 10, 10), busy, flat_row(1, 10, 10)])
        self.assertEqual(engine.counters()["rows_dropped"], 1)
        self.assertEqual(len(engine.bands), 2)

    def test_input_counters_stop_at_limit(self):
        engine = model.Engine()
        engine.enable()
        engine.input.rows_dropped = 0xFFFE
        engine.input.rows_discarded = 0xFFFE
        engine.rows([flat_row(1, 10, 10)] * 3)
        engine.rows([flat_row(3, 10, 10)] + [flat_row(1, 10, 10, beats=1)] * 3)
        counters = engine.counters()
        self.assertEqual((counters["rows_dropped"], counters["rows_discarded"]), (0xFFFF, 0xFFFF))


class GainTest(unittest.TestCase):
    def test_format_2_10_truncates(self):
        self.assertEqual(model.compensate([1000, 1000, 1000, 3], [1024, 1536, 1, 341]), [1000, 1500, 0, 0])
        self.assertEqual(model.compensate([1001], [1535]), [(1001 * 1535) >> 10])

    def test_largest_product_fits_15_bits(self):
        self.assertEqual(model.compensate([8190], [4095]), [32752])
        self.assertEqual((32752).bit_length(), 15)

    def test_gain_word_packing(self):
        left = list(range(model.BINS))
        right = [4095 - value for value in left]
        words = model.gain_words(left, right)
        self.assertEqual(words[0], (0 | 1 << 12, 4095 | 4094 << 12))
        self.assertEqual(words[511], (1022 | 1023 << 12, 3073 | 3072 << 12))

        core = model.Core()
        for word, (low, high) in enumerate(words):
            core.write_gains(word, low, high)
        self.assertEqual((core.left_gains, core.right_gains), (left, right))


class SumTest(unittest.TestCase):
    def test_band_of_255_rows_fits_24_bits(self):
        sums = [0] * 2
        for _ in range(255):
            sums = model.add_row(sums, [32752, 0])
        self.assertEqual(sums, [8351760, 0])
        self.assertLess(sums[0], 1 << 24)

    def test_accumulator_word_layout(self):
        sums = [0] * model.BINS
        sums[6] = 0x123456
        sums[7] = 0xABCDEF
        self.assertEqual(model.accumulator_words(sums)[3], 0xABCDEF123456)


class CurveTest(unittest.TestCase):
    def test_sad_with_end_bins(self):
        left = [5] * model.BINS
        right = list(range(model.BINS))
        curve = model.window_curve(left, right, 0)
        at_minus_16 = sum(abs(5 - max(index - 16, 0)) for index in range(128))
        self.assertEqual(curve[0], at_minus_16)
        curve = model.window_curve(left, right, 7)
        at_plus_15 = sum(abs(5 - min(index + 15, 1023)) for index in range(896, 1024))
        self.assertEqual(curve[31], at_plus_15)

    def test_zero_fill_differs_only_beyond_ends(self):
        left = [7] * model.BINS
        right = [9] * model.BINS
        clamp = model.curves(left, right)
        zero = model.curves(left, right, "zero")
        self.assertEqual(clamp[1:7], zero[1:7])
        self.assertEqual(zero[0][0], 112 * 2 + 16 * 7)
        self.assertEqual(clamp[0][0], 128 * 2)

    def test_tie_goes_to_most_negative_shift(self):
        self.assertEqual(model.minimum([9] * 32), (9, -16))
        curve = [9] * 32
        curve[20] = 3
        curve[25] = 3
        self.assertEqual(model.minimum(curve), (3, 4))

    def test_known_disparity(self):
        engine = run_case("disparity.txt")
        self.assertEqual(len(engine.bands), 1)
        band = engine.bands[0]
        self.assertGreater(min(band.left), 15500)
        self.assertLess(max(band.left), 16500)

        self.assertEqual([shift for _, shift in minima(band)], [-6] * 8)

        # Zero fill puts six whole bin levels into shift -6 of window 0.
        zero = minima(band, "zero")
        self.assertNotEqual(zero[0][1], -6)
        self.assertEqual([shift for _, shift in zero[1:]], [-6] * 7)

    def test_dark_right_phase_at_255_rows(self):
        engine = run_case("dark_right_255.txt")
        self.assertEqual(len(engine.bands), 1)
        band = engine.bands[0]
        self.assertEqual(band.rows, 255)

        words = band.words()
        for window in range(model.WINDOWS):
            value = words[1 + 34 * window + 32]
            self.assertEqual(value, 128 * 8351760)
            self.assertEqual(value.bit_length(), 30)
            self.assertEqual(words[1 + 34 * window + 33], 0xFFFFFFF0)


class BandTest(unittest.TestCase):
    def test_bands_of_16_16_8(self):
        engine = run_case("bands_16_16_8.txt")
        headers = [model.decode_header(band.header()) for band in engine.bands]
        self.assertEqual([header["rows"] for header in headers], [16, 16, 8])
        self.assertEqual([header["number"] for header in headers], [0, 1, 2])
        self.assertEqual([header["frame"] for header in headers], [0, 0, 0])
        self.assertEqual([header["frame_end"] for header in headers], [False, False, True])
        self.assertEqual(len(engine.words()), 3 * 273)

        # Rows beyond FRAME_ROWS are ordinary rows of the same frame.
        self.assertEqual(engine.core.open_rows, 3)
        self.assertEqual(engine.core.number, 3)

    def test_last_row_discarded_closes_band(self):
        engine = run_case("last_row_discarded.txt")
        headers = [model.decode_header(band.header()) for band in engine.bands]
        self.assertEqual(headers[0], {"rows": 9, "number": 0, "frame": 0, "frame_end": True})
        self.assertEqual(headers[1], {"rows": 10, "number": 0, "frame": 1, "frame_end": True})
        self.assertEqual(engine.counters()["rows_discarded"], 1)

    def test_last_row_dropped_closes_band(self):
        engine = model.Engine()
        engine.write_register("frame_rows", 3)
        engine.enable()
        busy = flat_row(1, 10, 10)
        busy.request_busy = True
        engine.rows([flat_row(3, 10, 10), flat_row(1, 10, 10), busy])
        self.assertEqual([(band.rows, band.frame_end) for band in engine.bands], [(2, True)])

    def test_close_request_with_nothing_open_streams_nothing(self):
        engine = model.Engine()
        engine.write_register("band_rows", 2)
        engine.write_register("frame_rows", 3)
        engine.enable()
        engine.rows([flat_row(3, 10, 10), flat_row(1, 10, 10), flat_row(1, 10, 10, 5)])
        self.assertEqual([(band.rows, band.frame_end) for band in engine.bands], [(2, False)])

    def test_frame_start_closes_before_adding(self):
        engine = model.Engine()
        engine.enable()
        engine.rows([flat_row(3, 10, 10)] + [flat_row(1, 10, 10)] * 4 + [flat_row(3, 20, 20)])
        self.assertEqual(len(engine.bands), 1)
        header = model.decode_header(engine.bands[0].header())
        self.assertEqual(header, {"rows": 5, "number": 0, "frame": 0, "frame_end": False})
        self.assertEqual((engine.core.frame, engine.core.number, engine.core.open_rows), (1, 0, 1))

    def test_lost_frame_start_row_still_splits_frames(self):
        engine = model.Engine()
        engine.write_register("band_rows", 8)
        engine.enable()
        rows = [flat_row(3, 10, 10)] + [flat_row(1, 10, 10)] * 2
        rows += [flat_row(3, 10, 10, 700), flat_row(1, 30, 30)]
        engine.rows(rows)
        self.assertEqual([(band.rows, band.frame) for band in engine.bands], [(3, 0)])
        self.assertEqual((engine.core.frame, engine.core.open_rows), (1, 1))

    def test_band_rows_zero_acts_as_one(self):
        engine = model.Engine()
        engine.write_register("band_rows", 0)
        engine.enable()
        engine.rows([flat_row(3, 10, 10), flat_row(1, 10, 10)])
        self.assertEqual([band.rows for band in engine.bands], [1, 1])
        self.assertEqual([band.number for band in engine.bands], [0, 1])

    def test_frame_rows_zero_flags_no_row(self):
        engine = model.Engine()
        engine.write_register("band_rows", 3)
        engine.write_register("frame_rows", 0)
        engine.enable()
        engine.rows([flat_row(3, 10, 10)] + [flat_row(1, 10, 10)] * 4)
        self.assertEqual([(band.rows, band.frame_end) for band in engine.bands], [(3, False)])
        self.assertEqual(engine.core.open_rows, 2)

    def test_frame_rows_one(self):
        engine = model.Engine()
        engine.write_register("frame_rows", 1)
        engine.enable()
        engine.rows([flat_row(3, 10, 10), flat_row(1, 10, 10), flat_row(3, 10, 10)])
        self.assertEqual([(band.rows, band.frame, band.frame_end) for band in engine.bands],
                         [(1, 0, True), (1, 0, False), (1, 1, True)])
        self.assertEqual(engine.core.open_rows, 0)

    def test_row_rules_case(self):
        engine = run_case("row_rules.txt")
        self.assertEqual([(band.frame, band.number, band.rows) for band in engine.bands],
                         [(0, 0, 1), (0, 1, 1), (1, 0, 1), (1, 1, 1)])
        self.assertEqual(engine.counters(), {"rows_accepted": 4, "bands": 4, "rows_dropped": 2,
                                             "rows_discarded": 2})


class EnableTest(unittest.TestCase):
    def test_configuration_is_held_while_enabled(self):
        engine = model.Engine()
        engine.enable()
        self.assertFalse(engine.write_register("band_rows", 2))
        self.assertFalse(engine.write_gain_word(0, 0, 0))
        self.assertTrue(engine.gain_refused)
        self.assertEqual(engine.core.band_rows, 8)
        self.assertEqual(engine.core.left_gains[0], model.UNITY_GAIN)

    def test_open_band_is_lost_at_disable(self):
        engine = model.Engine()
        engine.write_register("band_rows", 2)
        engine.enable()
        engine.rows([flat_row(3, 10, 10)] * 3)
        engine.disable()
        engine.enable()
        engine.rows([flat_row(1, 10, 10), flat_row(3, 10, 10)])
        self.assertEqual([(band.rows, band.frame) for band in engine.bands], [(1, 0), (1, 1)])
        self.assertEqual(engine.core.frame, 0)


class StreamTest(unittest.TestCase):
    def test_header_fields(self):
        self.assertEqual(model.header_word(8, 2, 5, True), 0x01050208)
        self.assertEqual(model.header_word(255, 256 + 3, 300, False), 0x002C03FF)

    def test_word_order(self):
        left = [(index * 37) % 1000 for index in range(model.BINS)]
        right = [(index * 53) % 900 for index in range(model.BINS)]
        band = model.Band(4, 1, 2, False, left, right)
        words = band.words()
        self.assertEqual(len(words), 273)
        self.assertEqual(words[0], model.header_word(4, 1, 2, False))
        curves = band.curves()
        for window in range(model.WINDOWS):
            value, shift = model.minimum(curves[window])
            for index, shift_value in enumerate(model.SHIFTS):
                self.assertEqual(words[1 + 34 * window + shift_value + 16], curves[window][index])
            self.assertEqual(words[1 + 34 * window + 32], value)
            self.assertEqual(words[1 + 34 * window + 33], shift & 0xFFFFFFFF)

    def test_stream_words_of_accepted_rows(self):
        rows = [flat_row(3, 100, 90), flat_row(1, 100, 90)]
        words = model.stream_words(rows, band_rows=2)
        self.assertEqual(words[0], model.header_word(2, 0, 0, False))
        self.assertEqual(words[1], 128 * 2 * 2 * 10)

    def test_command_line(self):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            model.main([str(CASES / "last_row_discarded.txt")])
        printed = [int(line, 16) for line in output.getvalue().split()]
        self.assertEqual(printed, run_case("last_row_discarded.txt").words())


if __name__ == "__main__":
    unittest.main()
