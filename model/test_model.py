import cmath
import filecmp
import itertools
import math
import os
import random
import tempfile
import unittest
from fractions import Fraction

import pfs_model as model

SCLK_HZ = 78125000
FAST_SCLK_HZ = 100000000
LIGHT_SPEED = 299792458


def pulsar_coefficients():
    # 1.6 ms period, 1e-20 s/s period derivative, seen with a line-of-sight acceleration of 40 m/s^2 and a
    # jerk of 0.0176 m/s^3 (a 4 h orbit of 1 light-second), starting at 0.3 turn
    frequency = 1 / Fraction('0.0016')
    spin_down = -Fraction('1e-20') * frequency * frequency
    acceleration = Fraction(40)
    jerk = Fraction('0.0176')
    return [Fraction(3, 10),
            frequency,
            (spin_down - frequency * acceleration / LIGHT_SPEED) / 2,
            (-frequency * jerk / LIGHT_SPEED - 2 * spin_down * acceleration / LIGHT_SPEED) / 6]


def dft(values):
    size = len(values)
    data = [complex(*value) for value in values]
    return [sum(data[n] * cmath.exp(-2j * math.pi * k * n / size) for n in range(size)) for k in range(size)]


def bus_cycle(tag):
    # tags: 'X3' is an X sample with value 3, 'Y3' a Y sample, '-' a gap
    if tag == '-':
        return (0, 0, 0, 0, 0)
    return (1, 0 if tag[0] == 'X' else 1, 0, int(tag[1:]), -int(tag[1:]))


def run_tags(tags):
    return model.sample_input([bus_cycle(tag) for tag in tags.split()])


def pair_values(stream):
    return [(pair.x[0], pair.y[0]) if pair.x_cycle is not None else 'zero' for pair in stream.pairs]


class SampleInputTest(unittest.TestCase):

    def test_lost_y(self):
        stream = run_tags('X0 Y0 X1 X2 Y2 X3 Y3')
        self.assertEqual(pair_values(stream), [(0, 0), (2, 2), (3, 3)])
        self.assertEqual((stream.alternation_errors, stream.zero_pairs, stream.carry), (1, 0, 1))

        stream = run_tags('X0 Y0 X1 X2 Y2 X3 Y3 - X4 Y4')
        self.assertEqual(pair_values(stream), [(0, 0), (2, 2), (3, 3), 'zero', (4, 4)])
        self.assertEqual(stream.pairs[3].cycle, 7)
        self.assertEqual(stream.carry, 0)

    def test_lost_x(self):
        stream = run_tags('X0 Y0 Y1 X2 Y2 X3 Y3')
        self.assertEqual(pair_values(stream), [(0, 0), (2, 2), (3, 3)])
        self.assertEqual((stream.alternation_errors, stream.zero_pairs, stream.carry), (1, 0, 1))

    def test_y_first_after_reset(self):
        stream = run_tags('- Y9 Y8 X0 Y0 X1 Y1')
        self.assertEqual(stream.start, 3)
        self.assertEqual(pair_values(stream), [(0, 0), (1, 1)])
        self.assertEqual((stream.alternation_errors, stream.zero_pairs, stream.carry), (0, 0, 0))

    def test_gaps(self):
        stream = run_tags('X0 Y0 - X1 Y1')
        self.assertEqual(pair_values(stream), [(0, 0), (1, 1)])
        self.assertEqual((stream.zero_pairs, stream.carry), (0, 1))

        stream = run_tags('X0 Y0 - - X1 Y1')
        self.assertEqual(pair_values(stream), [(0, 0), 'zero', (1, 1)])
        self.assertEqual((stream.zero_pairs, stream.carry), (1, 0))

        stream = run_tags('X0 Y0 - - - X1 Y1')
        self.assertEqual(pair_values(stream), [(0, 0), 'zero', (1, 1)])
        self.assertEqual((stream.zero_pairs, stream.carry), (1, 1))

        stream = run_tags('X0 Y0 - - - X1 Y1 - X2 Y2')
        self.assertEqual(pair_values(stream), [(0, 0), 'zero', (1, 1), 'zero', (2, 2)])
        self.assertEqual((stream.zero_pairs, stream.carry, stream.alternation_errors), (2, 0, 0))

    def test_gap_inside_pair(self):
        stream = run_tags('X0 - Y0 X1 Y1')
        self.assertEqual(pair_values(stream), [(0, 0), (1, 1)])
        self.assertEqual(stream.carry, 1)

        # the zero pair is inserted in the cycle that completes the count, ahead of the held X
        stream = run_tags('X0 - - Y0 X1 Y1')
        self.assertEqual(pair_values(stream), ['zero', (0, 0), (1, 1)])

    def test_x_stays_in_x_slots(self):
        generator = random.Random(7)
        for trial in range(200):
            bus = []
            for cycle in range(400):
                choice = generator.random()
                if choice < 0.1:
                    bus.append((0, generator.randrange(2), 0, 0, 0))
                elif choice < 0.15:
                    bus.append((1, generator.randrange(2), 0, cycle % 128, 0))
                else:
                    bus.append((1, cycle % 2, 0, cycle % 128, 0))
            stream = model.sample_input(bus)
            if stream.start is None:
                continue

            last_cycle = stream.start - 1
            for pair in stream.pairs:
                if pair.x_cycle is None:
                    continue
                self.assertEqual(bus[pair.x_cycle][1], 0)
                self.assertEqual(bus[pair.y_cycle][1], 1)
                self.assertLess(last_cycle, pair.x_cycle)
                self.assertLess(pair.x_cycle, pair.y_cycle)
                last_cycle = pair.y_cycle

            self.assertEqual(2 * len(stream.pairs) + stream.carry + stream.held, len(bus) - stream.start)

    def test_pps_and_spectrum_zero(self):
        bus = [bus_cycle('X1'), bus_cycle('Y1')] * 40
        bus[5] = (1, 1, 1, 1, -1)
        stream = model.sample_input(bus)
        self.assertEqual(stream.pps_cycles, [5])
        self.assertEqual(model.spectrum_zero_block(stream.pairs, 8, 5), 1)
        self.assertEqual(model.spectrum_zero_block(stream.pairs, 8, 0), 0)


class FilterBankTest(unittest.TestCase):

    def test_prototype(self):
        for channels in (16, 8):
            taps = model.prototype(channels)
            self.assertEqual(len(taps), 4 * channels)
            self.assertEqual(taps, taps[::-1])
            self.assertEqual(max(taps), 2047)

    def test_impulse(self):
        channels = 16
        taps = model.prototype(channels)
        stream = [[(0, 0)] * channels for _ in range(5)]
        stream[0][3] = (127, -128)
        output = model.filter_bank(stream, channels)
        for t in range(4):
            h = taps[(3 - t) * channels + 3]
            self.assertEqual(output[t][3], ((h * 127) >> 8, (h * -128) >> 8))
        self.assertEqual(output[4][3], (0, 0))
        self.assertEqual(output[1][2], (0, 0))


class FftTest(unittest.TestCase):

    def check_against_dft(self, channels, fft_shift, scale, bound, amplitude=1024):
        generator = random.Random(channels * 100 + fft_shift)
        bits = model.log2(channels)
        worst = 0.0
        for trial in range(300):
            values = [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
                      for _ in range(channels)]
            output = model.fft(values, channels, fft_shift)
            reference = dft(values)
            for p in range(channels):
                expected = reference[model.bitrev(p, bits)] / scale
                worst = max(worst, abs(output[p][0] - expected.real), abs(output[p][1] - expected.imag))
        self.assertLess(worst, bound)
        return worst

    def test_dft_zero_shift(self):
        # the only rounding at zero shift is the twiddle product: each component is off by less than
        # 1 + 4096 / 16384 (floor and table), summed over the C / 4 points combined after it
        for channels in (16, 8):
            bound = channels / 4 * (1 + 4096 / 16384)
            worst = self.check_against_dft(channels, 0, 1, bound)
            print(f'\nfft C={channels} shift=0: worst component error {worst:.3f} (bound {bound})')

    def test_dft_full_shift(self):
        for channels in (16, 8):
            # each shifted stage loses under one unit per part, and the twiddle under 1 + 1024 / 16384
            stages = model.log2(channels)
            bound = math.sqrt(2) * (stages + 1.07)
            worst = self.check_against_dft(channels, (1 << stages) - 1, channels, bound)
            print(f'\nfft C={channels} shift=all: worst component error {worst:.3f} (bound {bound:.2f})')

    def test_tone_position(self):
        for channels in (16, 8):
            bits = model.log2(channels)
            for k in range(channels):
                values = [(round(1000 * math.cos(2 * math.pi * k * n / channels)),
                           round(1000 * math.sin(2 * math.pi * k * n / channels))) for n in range(channels)]
                output = model.fft(values, channels, 0)
                power = [re * re + im * im for re, im in output]
                self.assertEqual(model.slot_bin(power.index(max(power)), channels), k)
                self.assertEqual(model.bitrev(power.index(max(power)), bits), k)

    def test_shift_position(self):
        # input on n = 0 and C/4 only: every sum is odd after stage 0, and no twiddle rounds
        for channels in (16, 8):
            bits = model.log2(channels)
            values = [(0, 0)] * channels
            values[0] = (1, 0)
            values[channels // 4] = (1, 0)
            exact = [(round(z.real), round(z.imag)) for z in dft(values)]
            output = model.fft(values, channels, 0)
            self.assertEqual(output, [exact[model.bitrev(p, bits)] for p in range(channels)])
            output = model.fft(values, channels, 1)
            self.assertEqual(output, [(0, 0)] * channels)
            output = model.fft(values, channels, 1 << (bits - 1))
            self.assertEqual(output, [(exact[model.bitrev(p, bits)][0] >> 1, exact[model.bitrev(p, bits)][1] >> 1)
                                      for p in range(channels)])

    def test_saturation(self):
        output = model.fft([(32767, -32768)] * 16, 16, 0)
        self.assertEqual(output[0], (32767, -32768))
        output = model.fft([(32767, -32768)] * 16, 16, 0xF)
        self.assertEqual(output[0], (32767, -32768))


class DetectorTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(model.detect((3, 4), (1, -2), 0), (30, 20, 2 * (3 - 8), 2 * (4 + 6)))
        self.assertEqual(model.detect((3, 4), (1, -2), 1), (15, 10, -5, 10))
        self.assertEqual(model.detect((-3, 0), (0, 0), 1), (4, 4, 0, 0))
        self.assertEqual(model.detect((32767, -32768), (-32768, -32768), 0), (8388607, -65535, 65536, 8388607))
        self.assertEqual(model.detect((32767, 0), (0, 32767), 0), (8388607, 0, 0, -8388608))

    def test_clamps_at_each_bound(self):
        # (x, y, shift, full-precision values, flags); U and V never exceed I, so they clamp only with I
        cases = [((2048, 0), (0, 2048), 0, (1 << 23, 0, 0, -(1 << 23)), 0b0001),
                 ((4095, 90), (8, 5), 1, (16777214, 16777036, 66420, -39510), 0b0000),
                 ((2048, 2048), (0, 0), 0, (1 << 23, 1 << 23, 0, 0), 0b0011),
                 ((2896, 43), (7, 3), 0, (8388723, 8388607, 40802, -16774), 0b0001),
                 ((0, 0), (2048, 2049), 0, (8392705, -8392705, 0, 0), 0b0011),
                 ((0, 0), (4096, 0), 1, (1 << 24, -(1 << 24), 0, 0), 0b0001),
                 ((0, 0), (4096, 1), 1, ((1 << 24) + 1, -(1 << 24) - 1, 0, 0), 0b0011),
                 ((2048, 0), (2048, 0), 0, (1 << 23, 0, 1 << 23, 0), 0b0101),
                 ((4096, 1), (2048, -1), 1, (20971522, 12582912, 16777214, 12288), 0b0001),
                 ((2049, 0), (-2048, 0), 0, (8392705, 4097, -8392704, 0), 0b0101),
                 ((0, 2048), (2049, 0), 0, (8392705, -4097, 0, 8392704), 0b1001),
                 ((1, 4096), (2048, 1), 1, (20971522, 12582912, 12288, 16777214), 0b0001),
                 ((2049, 0), (0, 2048), 0, (8392705, 4097, 0, -8392704), 0b1001)]
        for x, y, shift, values, flags in cases:
            with self.subTest(x=x, y=y, shift=shift):
                self.assertEqual(model.stokes_values(x, y), values)
                self.assertEqual(model.detect_clamps(x, y, shift), flags)
                delivered = model.detect(x, y, shift)
                for s in range(4):
                    clamped = delivered[s] != values[s] >> shift
                    self.assertEqual(clamped, bool(flags >> s & 1))

    def test_clamps_of_full_range(self):
        self.assertEqual(model.detect_clamps((-32768, -32768), (-32768, -32768), 0), 0b0101)
        self.assertEqual(model.detect_clamps((32767, 0), (16384, 16384), 0), 0b1111)
        self.assertEqual(model.detect_clamps((-32768, -32768), (-32768, -32768), 9), 0b0101)
        self.assertEqual(model.detect_clamps((-32768, -32768), (-32768, -32768), 10), 0)
        self.assertEqual(model.detect_clamps((-32768, -32768), (-32768, -32768), 31), 0)

    def test_i_never_negative(self):
        parts = (-32768, -32767, -1, 0, 1, 32767)
        for x in itertools.product(parts, repeat=2):
            for y in itertools.product(parts, repeat=2):
                value = model.stokes_values(x, y)[0]
                self.assertGreaterEqual(value, 0)
                for shift in (0, 1, 8, 9, 31):
                    self.assertGreaterEqual(model.detect(x, y, shift)[0], 0)
                    self.assertEqual(model.detect_clamps(x, y, shift) & 1, value >> shift >= 1 << 23)


class PredictorTest(unittest.TestCase):

    def test_step_rules(self):
        state = model.predictor_state(0, -1, 0, 0)
        self.assertEqual(model.predictor_step(state)[0], (1 << 64) - 1)

        state = model.predictor_state(5, 0x100, 0, 0)
        self.assertEqual(model.predictor_step(state)[0], 6)

        state = model.predictor_state(0, (1 << 63) - 1, 1 << 24, -(1 << 32))
        phase, diff1, diff2, diff3 = model.predictor_step(state)
        self.assertEqual((phase, diff1, diff2, diff3), ((1 << 55) - 1, -(1 << 63), (1 << 24) - 1, -(1 << 32)))

        state = model.predictor_state(0, 0, -1, -1)
        phase, diff1, diff2, diff3 = model.predictor_step(state)
        self.assertEqual((diff1, diff2), (-1, -2))

    def test_bins(self):
        self.assertEqual(model.bins(0, [0, 1, 0x04000000], 16), [0, 63, 63])
        self.assertEqual(model.bins(0x0400000000000000, [0, 1], 16), [1, 0])
        self.assertEqual(model.bins(0xFFFFFFFF00000000, [0xFFFFFFFF], 8), [0])
        self.assertEqual(model.bins(0x8000000000000000, [0], 8), [64])

    def one_second(self, channels, sclk_hz=SCLK_HZ):
        coefficients = pulsar_coefficients()
        period = Fraction(2 * channels, sclk_hz)

        def phase(n):
            t = n * period
            return sum(c * t ** k for k, c in enumerate(coefficients))

        registers = model.taylor_registers(coefficients, period)
        for value in registers[1:]:
            self.assertLess(abs(value), 1 << 63)
        self.assertNotEqual(registers[3] >> 32, 0)

        # floors of the three adds, which only ever lose
        def floor_bound(n):
            pairs = Fraction(n * (n - 1), 2)
            triples = Fraction(n * (n - 1) * (n - 2), 6)
            return n * Fraction(1, 2 ** 64) + pairs * Fraction(1, 2 ** 72) + triples * Fraction(1, 2 ** 96)

        # rounding of the exact polynomial to the register steps
        def rounding_bound(n):
            pairs = Fraction(n * (n - 1), 2)
            triples = Fraction(n * (n - 1) * (n - 2), 6)
            return (Fraction(1, 2 ** 65) + n * Fraction(1, 2 ** 73) + pairs * Fraction(1, 2 ** 97)
                    + triples * Fraction(1, 2 ** 129))

        def bound(n):
            return floor_bound(n) + rounding_bound(n)

        bins_count = model.ACCUMULATOR_WORDS // channels
        offsets = [0, 0x9E3779B9]
        spectra = sclk_hz // (2 * channels)
        self.assertTrue(spectra * period <= 1 < (spectra + 1) * period)
        state = model.predictor_state(*registers)
        worst = Fraction(0)
        edge_hits = 0
        for n in range(spectra + 1):
            if n % 4096 == 0 or n == spectra:
                exact = phase(n) % 1
                error = (Fraction(state[0], 2 ** 64) - exact + Fraction(1, 2)) % 1 - Fraction(1, 2)
                self.assertLessEqual(abs(error), bound(n))
                worst = max(worst, abs(error))
                for offset, value in zip(offsets, model.bins(state[0], offsets, channels)):
                    position = (exact - Fraction(offset, 2 ** 32)) % 1 * bins_count
                    if abs(position - round(position)) <= (bound(n) + Fraction(1, 2 ** 32)) * bins_count:
                        edge_hits += 1
                    else:
                        self.assertEqual(value, math.floor(position))
            state = model.predictor_step(state)

        limit = bound(spectra)
        self.assertLess(limit * bins_count, Fraction(1, 10 ** 6))
        print(f'\npredictor C={channels} sclk={sclk_hz / 1e6:g} MHz: {spectra} spectra, '
              f'worst error {float(worst * bins_count):.3e} bin ({float(worst):.3e} turn), '
              f'bound {float(limit * bins_count):.3e} bin, bins at an edge {edge_hits}')

    def test_one_second_16(self):
        self.one_second(16)

    def test_one_second_8(self):
        self.one_second(8)

    def test_one_second_16_at_100_mhz(self):
        self.one_second(16, FAST_SCLK_HZ)

    def test_one_second_8_at_100_mhz(self):
        self.one_second(8, FAST_SCLK_HZ)


class FoldTest(unittest.TestCase):

    def test_addresses_and_saturation(self):
        channels = 8
        stokes = [[(p + 1, -p, 2 * p, 1 << 30) for p in range(channels)] for _ in range(5)]
        table = [[(p + n) % 128 for p in range(channels)] for n in range(5)]
        words = model.fold(stokes, table, 1, 3, channels)
        for n in range(1, 4):
            for p in range(channels):
                address = ((p + n) % 128) * channels + p
                self.assertEqual(words[0][address], p + 1)
                self.assertEqual(words[1][address], -p)
                self.assertEqual(words[2][address], 2 * p)
        self.assertEqual(sum(1 for word in words[0] if word), 3 * channels)

        table = [[0] * channels for _ in range(5)]
        words = model.fold(stokes, table, 0, 5, channels)
        self.assertEqual(words[3][0], (1 << 31) - 1)
        self.assertEqual(words[0][1], 10)


def one_word(values, channels, s):
    # spectrum n puts values[n] on parameter s of slot 0 and nothing elsewhere
    stokes = []
    for value in values:
        spectrum = [(0, 0, 0, 0)] * channels
        vector = [0, 0, 0, 0]
        vector[s] = value
        spectrum[0] = tuple(vector)
        stokes.append(spectrum)
    return stokes


def detector_spectra(parts_by_count, det_shift):
    stokes = [[model.detect(x, y, det_shift) for x, y in spectrum] for spectrum in parts_by_count]
    clamps = [[model.detect_clamps(x, y, det_shift) for x, y in spectrum] for spectrum in parts_by_count]
    return stokes, clamps


class ClampFlagTest(unittest.TestCase):

    channels = 8

    def fold_one_word(self, values, s, length):
        stokes = one_word(values, self.channels, s)
        clamps = [[0] * self.channels for _ in values]
        table = [[0] * self.channels for _ in values]
        return model.fold_flagged(stokes, clamps, table, 0, length, self.channels)

    def test_fold_upper_bound(self):
        # 256 full-scale updates leave 255 below the bound
        values = [(1 << 23) - 1] * 256 + [255, 1, -5]
        for s in range(4):
            with self.subTest(s=s):
                result = self.fold_one_word(values, s, 256)
                self.assertEqual((result.words[s][0], result.fold_clamped), ((1 << 31) - 256, 0))
                result = self.fold_one_word(values, s, 257)
                self.assertEqual((result.words[s][0], result.fold_clamped), ((1 << 31) - 1, 0))
                result = self.fold_one_word(values, s, 258)
                self.assertEqual((result.words[s][0], result.fold_clamped), ((1 << 31) - 1, 1 << s))
                result = self.fold_one_word(values, s, 259)
                self.assertEqual((result.words[s][0], result.fold_clamped), ((1 << 31) - 6, 1 << s))
                self.assertEqual(result.det_clamped, 0)

    def test_fold_lower_bound(self):
        # I is never delivered negative, so only Q, U and V reach this bound
        values = [-(1 << 23)] * 256 + [-1, 7]
        for s in range(1, 4):
            with self.subTest(s=s):
                result = self.fold_one_word(values, s, 256)
                self.assertEqual((result.words[s][0], result.fold_clamped), (-(1 << 31), 0))
                result = self.fold_one_word(values, s, 257)
                self.assertEqual((result.words[s][0], result.fold_clamped), (-(1 << 31), 1 << s))
                result = self.fold_one_word(values, s, 258)
                self.assertEqual((result.words[s][0], result.fold_clamped), (-(1 << 31) + 7, 1 << s))

    def test_fold_i_stays_positive(self):
        parts = [((-32768, -32768), (-32768, -32768))] * self.channels
        stokes, clamps = detector_spectra([parts] * 300, 0)
        table = [[0] * self.channels for _ in stokes]
        result = model.fold_flagged(stokes, clamps, table, 0, 300, self.channels)
        self.assertEqual(result.words[0][0], (1 << 31) - 1)
        self.assertEqual((result.fold_clamped, result.det_clamped), (0b0101, 0b0101))
        self.assertTrue(all(word >= 0 for word in result.words[0]))

    def test_detector_flags_per_parameter(self):
        quiet = ((100, -20), (30, 40))
        loud = {0: ((2048, 0), (0, 2048)), 1: ((0, 0), (2048, 2049)), 2: ((2049, 0), (-2048, 0)),
                3: ((0, 2048), (2049, 0))}
        for s, flags in ((0, 0b0001), (1, 0b0011), (2, 0b0101), (3, 0b1001)):
            with self.subTest(s=s):
                spectra = [[quiet] * self.channels for _ in range(4)]
                spectra[2][5] = loud[s]
                stokes, clamps = detector_spectra(spectra, 0)
                table = [[0] * self.channels for _ in spectra]
                result = model.fold_flagged(stokes, clamps, table, 0, 4, self.channels)
                self.assertEqual((result.det_clamped, result.fold_clamped), (flags, 0))

    def test_last_folded_spectrum(self):
        quiet = ((100, -20), (30, 40))
        spectra = [[quiet] * self.channels for _ in range(6)]
        spectra[4][self.channels - 1] = ((2049, 0), (0, 2048))
        stokes, clamps = detector_spectra(spectra, 0)
        table = [[0] * self.channels for _ in spectra]
        result = model.fold_flagged(stokes, clamps, table, 1, 4, self.channels)
        self.assertEqual(result.det_clamped, 0b1001)
        result = model.fold_flagged(stokes, clamps, table, 0, 4, self.channels)
        self.assertEqual(result.det_clamped, 0)

        values = [(1 << 23) - 1] * 256 + [255, 1]
        stokes = one_word(values, self.channels, 2)
        clamps = [[0] * self.channels for _ in values]
        table = [[0] * self.channels for _ in values]
        self.assertEqual(model.fold_flagged(stokes, clamps, table, 0, 258, self.channels).fold_clamped, 0b0100)
        self.assertEqual(model.fold_flagged(stokes, clamps, table, 1, 257, self.channels).fold_clamped, 0)

    def test_clamps_outside_the_subint(self):
        # the spectra before the first and after the last, which arrive between sub-integrations or during a dump
        quiet = ((100, -20), (30, 40))
        loud = ((32767, 0), (16384, 16384))
        spectra = [[quiet] * self.channels for _ in range(8)]
        for n in (0, 1, 6, 7):
            spectra[n] = [loud] * self.channels
        stokes, clamps = detector_spectra(spectra, 0)
        self.assertEqual(clamps[0][0], 0b1111)
        table = [[0] * self.channels for _ in spectra]
        result = model.fold_flagged(stokes, clamps, table, 2, 4, self.channels)
        self.assertEqual((result.det_clamped, result.fold_clamped), (0, 0))
        self.assertEqual(result.words[0][0], 4 * stokes[2][0][0])

    def test_subint_after_clamped_subint(self):
        channels = self.channels
        pairs = []
        for k in range(24 * channels):
            amplitude = 120 if k < 4 * channels else 10
            tone = amplitude * cmath.exp(2j * math.pi * k / channels)
            sample = (round(tone.real), round(tone.imag))
            pairs.append(model.Pair(sample, (0, 0), 2 * k + 1, 2 * k, 2 * k + 1))
        state = model.predictor_state(0, 0, 0, 0)
        offsets = [0] * channels

        first = model.fold_subint(pairs, 0, state, offsets, channels, 0, 4, 0, 0)
        self.assertEqual((first.det_clamped, first.fold_clamped), (0b0011, 0))
        second = model.fold_subint(pairs, 0, state, offsets, channels, 10, 8, 0, 0)
        self.assertEqual((second.det_clamped, second.fold_clamped), (0, 0))
        self.assertNotEqual(second.words[0], [0] * model.ACCUMULATOR_WORDS)

        # a larger shift takes the same loud spectra clear of the detector's bound
        third = model.fold_subint(pairs, 0, state, offsets, channels, 0, 4, 0, 5)
        self.assertEqual((third.det_clamped, third.fold_clamped), (0, 0))

        packet = model.profile_packet(0, 0, 0, 0, 4, 0, 0, 0, first.words,
                                      fold_clamped=first.fold_clamped, det_clamped=first.det_clamped)
        self.assertEqual(packet[3], 0x30000004)
        packet = model.profile_packet(1, 10, 0, 0, 8, 6, 0, 0, second.words,
                                      fold_clamped=second.fold_clamped, det_clamped=second.det_clamped)
        self.assertEqual(packet[3], 8)


class PacketTest(unittest.TestCase):

    def test_profile(self):
        words = [[(s << 20) + a - 512 for a in range(1024)] for s in range(4)]
        packet = model.profile_packet(0x1234567, (0xABCD << 32) | 0x12345678, 0xA, 0x13, 1000, 5, 1 << 40, 2,
                                      words)
        self.assertEqual(len(packet), 4104)
        self.assertEqual(packet[0], 0x10234567)
        self.assertEqual(packet[1], 0x12345678)
        self.assertEqual(packet[2], 0x130AABCD)
        self.assertEqual(packet[3:7], [1000, 5, 0xFFFFFFFF, 2])

        flagged = model.profile_packet(0, 0, 0, 0, 0xFFFFFF, 0, 0, 0, words, fold_clamped=0b1010, det_clamped=0b0101)
        self.assertEqual(flagged[3], 0x5AFFFFFF)
        flagged = model.profile_packet(0, 0, 0, 0, 1, 0, 0, 0, words, fold_clamped=0b0001, det_clamped=0b1000)
        self.assertEqual(flagged[3], 0x81000001)
        cut = model.profile_packet(0, 0, 0, 0, 1, 0, 0, 0, words, truncated_after=5, det_clamped=0b0010)
        self.assertEqual(cut[3], 0x20000001)
        self.assertEqual(packet[7 + 4 * 3 + 2], (2 << 20) + 3 - 512)
        self.assertEqual(packet[7], (-512) & 0xFFFFFFFF)
        self.assertEqual(packet[-1], 0xF0000000 | 4103)

        cut = model.profile_packet(1, 0, 0, 0, 1, 0, 0, 0, words, truncated_after=100)
        self.assertEqual(len(cut), 101)
        self.assertEqual(cut[-1], 0xF8000000 | 100)

    def test_status(self):
        packet = model.status_packet((0x1234 << 32) | 0x89ABCDEF, 1, 0, 1, 1, 2, 300, 70000)
        self.assertEqual(packet, [0x20000000, 0x89ABCDEF, 0xFF2D1234, 0xFFFF])

        # lost-request flag, alone and beside a saturated bad-packet count
        flagged = model.status_packet(0, 0, 0, 0, 0, 0, 0, 0, lost=1)
        self.assertEqual(flagged, [0x20000000, 0, 0, 0x10000])
        flagged = model.status_packet(5, 0, 1, 0, 1, 1, 3, 70000, lost=1)
        self.assertEqual(flagged[3], 0x1FFFF)
        self.assertEqual(model.status_packet(5, 0, 1, 0, 1, 1, 3, 70000)[3], 0xFFFF)

    def test_inbound(self):
        self.assertEqual(model.write_packet(0x004, model.register_words(0x0123456789ABCDEF, 4)),
                         [0x1004, 0xCDEF, 0x89AB, 0x4567, 0x0123])
        self.assertEqual(model.commit_packet(1, 1, 1, 0x123456789ABC), [0x2007, 0x9ABC, 0x5678, 0x1234])
        self.assertEqual(model.status_request(), [0x3000])


class GoldenTest(unittest.TestCase):

    def test_files_match_model(self):
        import gen_golden

        for channels in (16, 8):
            with self.subTest(channels=channels), tempfile.TemporaryDirectory() as folder:
                gen_golden.main(channels, folder)
                committed = gen_golden.output_folder(channels)
                names = sorted(os.listdir(folder))
                self.assertEqual(names, sorted(os.listdir(committed)))
                match, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
                self.assertEqual((mismatch, errors), ([], []))


if __name__ == '__main__':
    unittest.main()
