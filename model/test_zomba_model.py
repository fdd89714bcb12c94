import math
import random
import unittest

from zomba_model import (DMAX, DMIN, ZombaModel, advance, carrier_phase, cordic, fd_coeff, field_delay,
                         field_phase, field_rate_gain, pack_iq, tap_bank_address, unpack_iq)


def single_path_model(delay, gain, phase, freq=0, rate=0, phase_rate=0):
    """A model with path 0 live on carrier 0 and every other path silent."""
    model = ZombaModel()
    for p in range(16):
        model.write_path(p, 0, field_delay(delay if p == 0 else DMIN))
        model.write_path(p, 1, field_rate_gain(rate if p == 0 else 0, gain if p == 0 else 0))
        model.write_path(p, 2, field_phase(phase if p == 0 else 0, phase_rate if p == 0 else 0))
    model.write_enable(0x01)
    model.write_freq(0, freq)
    model.request_commit()
    return model


def run_carrier0(model, inputs):
    outputs = []
    for word in inputs:
        outputs.append(model.strobe([word] + [0] * 7)[0])
    return outputs


def matches_pure_delay(inputs, outputs, m):
    for n, word in enumerate(outputs):
        expected = inputs[n - m] if n - m >= 0 else 0
        if word != expected:
            return False
    return True


def small_inputs(count, seed):
    generator = random.Random(seed)
    return [pack_iq(generator.randrange(-8192, 8192), generator.randrange(-8192, 8192)) for _ in range(count)]


class ArithmeticTest(unittest.TestCase):

    def test_cordic_against_floating_point(self):
        # Tolerance 4 LSB of s2.15: 18 iterations leave about 1e-5 rad and the rounding adds up to 3 LSB.
        generator = random.Random(1)
        worst = 0.0
        for _ in range(5000):
            theta = generator.randrange(1 << 24)
            gain = generator.randrange(1 << 16)
            c_i, c_q = cordic(theta, gain)
            angle = 2 * math.pi * theta / (1 << 24)
            ideal = gain / 32768.0 * complex(math.cos(angle), math.sin(angle))
            worst = max(worst, abs(complex(c_i, c_q) / 32768.0 - ideal))
        self.assertLess(worst, 4.0 / 32768)

    def test_lagrange_coefficients(self):
        # Sum within 3 LSB of 1.0 and each coefficient within 2^-15 of the exact Lagrange weight.
        for frac in range(0, 1 << 16, 7):
            h_m2, h_m1, h_0, h_p1 = fd_coeff(frac, 4)
            self.assertLessEqual(abs(h_m2 + h_m1 + h_0 + h_p1 - 65536), 3)
            f = frac / 65536.0
            exact = [-f * (1 + f) * (1 - f) / 6, f * (1 + f) * (2 - f) / 2,
                     (1 + f) * (1 - f) * (2 - f) / 2, -f * (1 - f) * (2 - f) / 6]
            for value, ideal in zip((h_m2, h_m1, h_0, h_p1), exact):
                self.assertLess(abs(value / 65536.0 - ideal), 2.0 ** -15)
        for taps in (2, 3):
            for frac in range(0, 1 << 16, 97):
                self.assertLessEqual(abs(sum(fd_coeff(frac, taps)) - 65536), 2)

    def test_carrier_phase_bound(self):
        # The quantized carrier phase stays within 2^-16 turn of f times the exact delay.
        generator = random.Random(2)
        for _ in range(3000):
            freq = generator.randrange(-(1 << 33), 1 << 33)
            delay = generator.randrange(DMIN, DMAX)
            broadcast, _, _ = advance((field_delay(delay), 0, 0))
            theta = carrier_phase(freq, broadcast["delay"], 0)
            ideal = (freq * delay / 2.0 ** 62) % 1.0
            error = (theta / 2.0 ** 24 - ideal + 0.5) % 1.0 - 0.5
            self.assertLess(abs(error), 2.0 ** -16)

    def test_advance_clamps_without_wrap(self):
        _, written, clamped = advance((field_delay(DMAX - 5), field_rate_gain(1000, 0), 0))
        self.assertEqual(written[0], DMAX)
        self.assertTrue(clamped)
        _, written, clamped = advance((field_delay(DMIN + 5), field_rate_gain(-1000, 0), 0))
        self.assertEqual(written[0], DMIN)
        self.assertTrue(clamped)
        broadcast, _, clamped = advance((field_delay(1023 << 36), 0, 0))
        self.assertEqual(broadcast["delay"] >> 26, 1021)
        self.assertTrue(clamped)
        _, _, clamped = advance((field_delay(500 << 36), field_rate_gain(-1000, 0), 0))
        self.assertFalse(clamped)

    def test_four_consecutive_samples_in_four_banks(self):
        for n in range(0, 3000, 13):
            for m in range(2, 1022, 37):
                banks = [tap_bank_address(n, m, j)[0] for j in range(4)]
                self.assertEqual(sorted(banks), [0, 1, 2, 3])
                for j in range(4):
                    t = n - m - 2 + j
                    self.assertEqual(tap_bank_address(n, m, j), (t % 4, (t // 4) % 256))


class ModelTest(unittest.TestCase):

    def test_pure_delay_is_exact(self):
        # Unit gain at phase zero has C = (32768, 1), which is exact for samples below 2^14.
        inputs = small_inputs(1200, 3)
        for m in (2, 3, 4, 5, 517, 1021):
            outputs = run_carrier0(single_path_model(m << 36, 32768, 0), inputs)
            self.assertTrue(matches_pure_delay(inputs, outputs, m), "delay %d" % m)

    def test_wrong_delay_is_caught(self):
        inputs = small_inputs(200, 4)
        outputs = run_carrier0(single_path_model(7 << 36, 32768, 0), inputs)
        self.assertFalse(matches_pure_delay(inputs, outputs, 8))
        outputs[150] ^= 1
        self.assertFalse(matches_pure_delay(inputs, outputs, 7))

    def test_quarter_turn_rotation(self):
        inputs = small_inputs(100, 5)
        outputs = run_carrier0(single_path_model(4 << 36, 32768, 1 << 26), inputs)
        for n in range(4, 100):
            s_i, s_q = unpack_iq(inputs[n - 4])
            self.assertEqual(unpack_iq(outputs[n]), (-s_q, s_i))

    def test_carrier_offset_rotates_by_f_times_delay(self):
        # An offset of 1/8 turn per sample at delay 6 rotates by 6/8 turn, that is -1/4 turn.
        inputs = small_inputs(50, 6)
        outputs = run_carrier0(single_path_model(6 << 36, 32768, 0, freq=1 << 23), inputs)
        for n in range(6, 50):
            s_i, s_q = unpack_iq(inputs[n - 6])
            self.assertEqual(unpack_iq(outputs[n]), (s_q, -s_i))

    def test_unwritten_history_reads_zero(self):
        model = single_path_model(10 << 36, 32768, 0)
        outputs = run_carrier0(model, [pack_iq(1000, -1000)] * 20)
        self.assertEqual(outputs[:10], [0] * 10)
        self.assertEqual(outputs[10], pack_iq(1000, -1000))

    def test_commit_switches_page_at_the_strobe(self):
        model = single_path_model(3 << 36, 32768, 0, rate=1 << 30 >> 4)
        inputs = small_inputs(40, 7)
        run_carrier0(model, inputs[:20])
        self.assertEqual(model.active_page, 1)
        self.assertEqual(model.read_path(1, 0, 0), (3 << 36) + 20 * (1 << 26))
        model.write_enable(0x00)
        model.request_commit()
        self.assertIsNone(model.strobe([0] * 8)[0])
        self.assertEqual(model.active_page, 0)

    def test_commit_across_core_reset_takes_its_own_page(self):
        model = single_path_model(3 << 36, 32768, 0)
        run_carrier0(model, small_inputs(4, 3))
        self.assertEqual(model.active_page, 1)
        for p in range(16):
            model.write_path(p, 0, field_delay((5 if p == 0 else 2) << 36))
            model.write_path(p, 1, field_rate_gain(0, 32768 if p == 0 else 0))
            model.write_path(p, 2, field_phase(0, 0))
        model.request_commit()
        model.core_reset()
        self.assertEqual(model.active_page, 0)
        model.strobe([0] * 8)
        self.assertEqual(model.active_page, 0)
        self.assertEqual(model.read_path(0, 0, 0), field_delay(5 << 36))


class FlagTest(unittest.TestCase):

    def test_saturation_counts_only_written_outputs(self):
        # Gain 65535 is nearly 2.0, so that an input of 20000 saturates at the output.
        model = single_path_model(2 << 36, 65535, 0)
        loud = pack_iq(20000, -20000)
        quiet = pack_iq(100, -100)
        for word in [quiet] * 4 + [loud] * 6:
            model.strobe([word] + [0] * 7)
        self.assertEqual(model.saturate, 0x01)
        self.assertEqual(model.overflow, 0x00)

        model.saturate = 0
        for _ in range(6):
            model.strobe([loud] + [0] * 7, dropped_mask=0x01)
            self.assertEqual(model.period_saturated, 0x01)
        self.assertEqual(model.saturate, 0x00)
        self.assertEqual(model.overflow, 0x01)

        model.overflow = 0
        model.strobe([loud] + [0] * 7)
        self.assertEqual(model.saturate, 0x01)
        self.assertEqual(model.overflow, 0x00)

    def test_dropped_quiet_output_sets_overflow_alone(self):
        model = single_path_model(2 << 36, 32768, 0)
        for _ in range(5):
            model.strobe([pack_iq(100, -100)] + [0] * 7, dropped_mask=0x01)
        self.assertEqual((model.overflow, model.saturate, model.period_saturated), (0x01, 0x00, 0x00))

    def test_disabled_carrier_drops_nothing(self):
        model = single_path_model(2 << 36, 32768, 0)
        model.strobe([pack_iq(100, -100)] * 8, dropped_mask=0xFE)
        self.assertEqual(model.overflow, 0x00)


if __name__ == "__main__":
    unittest.main()
