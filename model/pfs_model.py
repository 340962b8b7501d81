import math
from collections import namedtuple
from fractions import Fraction

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
BITREV2 = (0, 2, 1, 3)
ACCUMULATOR_WORDS = 1024
PROFILE_WORDS = 7 + 4 * ACCUMULATOR_WORDS

Pair = namedtuple('Pair', 'x y cycle x_cycle y_cycle')
SampleStream = namedtuple('SampleStream', 'pairs start pps_cycles alternation_errors zero_pairs carry held')
Subint = namedtuple('Subint', 'words fold_clamped det_clamped')


# integer helpers

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def round_half_away(value):
    exact = Fraction(value)
    magnitude = math.floor(abs(exact) + Fraction(1, 2))
    return magnitude if exact >= 0 else -magnitude


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2(value):
    return value.bit_length() - 1


# sample input

def sample_input(bus):
    # bus holds one (valid, pol, pps, i, q) tuple per sclk cycle from the end of reset
    pairs = []
    pps_cycles = []
    start = None
    held = None
    missing = 0
    alternation_errors = 0
    zero_pairs = 0

    for cycle, (valid, pol, pps, i, q) in enumerate(bus):
        if valid and pps:
            pps_cycles.append(cycle)

        if start is None:
            if valid and pol == 0:
                start = cycle
                held = ((i, q), cycle)
            continue

        if valid and pol == 0:
            if held is not None:
                missing += 1
                alternation_errors += 1
            held = ((i, q), cycle)
        elif valid:
            if held is not None:
                pairs.append(Pair(held[0], (i, q), cycle, held[1], cycle))
                held = None
            else:
                missing += 1
                alternation_errors += 1
        else:
            missing += 1

        if missing == 2:
            missing = 0
            zero_pairs += 1
            pairs.append(Pair((0, 0), (0, 0), cycle, None, None))

    return SampleStream(pairs, start, pps_cycles, alternation_errors, zero_pairs, missing, held is not None)


def blocks(pairs, channels):
    count = len(pairs) // channels
    return [pairs[m * channels:(m + 1) * channels] for m in range(count)]


def spectrum_zero_block(pairs, channels, pps_cycle):
    for m, block in enumerate(blocks(pairs, channels)):
        if block[0].cycle > pps_cycle:
            return m
    return None


# filter bank

def prototype(channels):
    taps = 4 * channels
    window = [0.54 - 0.46 * math.cos(2 * math.pi * n / (taps - 1)) for n in range(taps)]
    shape = []
    for n in range(taps):
        x = (n - (taps - 1) / 2) / channels
        shape.append(math.sin(math.pi * x) / (math.pi * x))
    g = [window[n] * shape[n] for n in range(taps)]
    peak = max(g)
    return [round_half_away(2047 * g[n] / peak) for n in range(taps)]


def filter_bank(blocks_of_one_pol, channels):
    h = prototype(channels)
    output = []
    for m in range(len(blocks_of_one_pol)):
        block = []
        for n in range(channels):
            re = 0
            im = 0
            for t in range(4):
                if m - t < 0:
                    continue
                x = blocks_of_one_pol[m - t][n]
                re += h[(3 - t) * channels + n] * x[0]
                im += h[(3 - t) * channels + n] * x[1]
            block.append((sat(re >> 8, 12), sat(im >> 8, 12)))
        output.append(block)
    return output


# fft

def twiddle(e, size):
    angle = 2 * math.pi * e / size
    return (round_half_away(16384 * math.cos(angle)), round_half_away(-16384 * math.sin(angle)))


def _butterfly(data, size, span, shift, rotate):
    output = list(data)
    for base in range(0, len(data), size):
        group = data[base:base + size]
        if rotate:
            # exact -j product, one bit wider than the stage input
            group = group[:3 * size // 4] + [(im, -re) for re, im in group[3 * size // 4:]]
        for j in range(size):
            if (j // span) % 2:
                continue
            ar, ai = group[j]
            br, bi = group[j + span]
            output[base + j] = (sat((ar + br) >> shift, 16), sat((ai + bi) >> shift, 16))
            output[base + j + span] = (sat((ar - br) >> shift, 16), sat((ai - bi) >> shift, 16))
    return output


def _rotate(data, size):
    quarter = size // 4
    output = []
    for position, (ar, ai) in enumerate(data):
        q, r = divmod(position % size, quarter)
        wr, wi = twiddle(r * BITREV2[q], size)
        output.append((sat((ar * wr - ai * wi) >> 14, 16), sat((ar * wi + ai * wr) >> 14, 16)))
    return output


def fft(values, channels, fft_shift):
    stages = log2(channels)
    data = [tuple(value) for value in values]
    size = channels
    for stage in range(stages):
        shift = (fft_shift >> stage) & 1
        if stage % 2 == 0:
            data = _butterfly(data, size, size // 2, shift, False)
        else:
            data = _butterfly(data, size, size // 4, shift, True)
            if stage < stages - 1:
                data = _rotate(data, size)
            size //= 4
    return data


def slot_bin(p, channels):
    return bitrev(p, log2(channels))


# detector

def stokes_values(x, y):
    xr, xi = x
    yr, yi = y
    return (xr * xr + xi * xi + yr * yr + yi * yi,
            xr * xr + xi * xi - yr * yr - yi * yi,
            2 * (xr * yr + xi * yi),
            2 * (xi * yr - xr * yi))


def detect(x, y, det_shift):
    return tuple(sat(value >> det_shift, 24) for value in stokes_values(x, y))


def detect_clamps(x, y, det_shift):
    flags = 0
    for s, value in enumerate(stokes_values(x, y)):
        if sat(value >> det_shift, 24) != value >> det_shift:
            flags |= 1 << s
    return flags


def spectrum_blocks(pairs, channels, fft_shift):
    stream = blocks(pairs, channels)
    x_filtered = filter_bank([[pair.x for pair in block] for block in stream], channels)
    y_filtered = filter_bank([[pair.y for pair in block] for block in stream], channels)
    result = []
    for m in range(len(stream)):
        x_spectrum = fft(x_filtered[m], channels, fft_shift)
        y_spectrum = fft(y_filtered[m], channels, fft_shift)
        result.append(list(zip(x_spectrum, y_spectrum)))
    return result


def stokes_blocks(pairs, channels, fft_shift, det_shift):
    return [[detect(x, y, det_shift) for x, y in block] for block in spectrum_blocks(pairs, channels, fft_shift)]


# predictor

def predictor_step(state):
    phase, diff1, diff2, diff3 = state
    return ((phase + (diff1 >> 8)) & MASK64,
            wrap(diff1 + (diff2 >> 24), 64),
            wrap(diff2 + (diff3 >> 32), 64),
            diff3)


def predictor_state(phase, diff1, diff2, diff3):
    return (phase & MASK64, wrap(diff1, 64), wrap(diff2, 64), wrap(diff3, 64))


def taylor_registers(coefficients, spectrum_period):
    # coefficients in turns and seconds, exact (int or Fraction), lowest order first
    def phase(n):
        t = n * spectrum_period
        return sum(c * t ** k for k, c in enumerate(coefficients))

    start = [phase(n) for n in range(4)]
    differences = [start[1] - start[0],
                   start[2] - 2 * start[1] + start[0],
                   start[3] - 3 * start[2] + 3 * start[1] - start[0]]
    return (round_half_away(start[0] * 2 ** 64) & MASK64,
            round_half_away(differences[0] * 2 ** 72),
            round_half_away(differences[1] * 2 ** 96),
            round_half_away(differences[2] * 2 ** 128))


def bins(phase, offsets, channels):
    bits = log2(ACCUMULATOR_WORDS // channels)
    top = phase >> 32
    return [((top - offset) & MASK32) >> (32 - bits) for offset in offsets]


def bin_table(state, offsets, channels, count):
    table = []
    for _ in range(count):
        table.append(bins(state[0], offsets, channels))
        state = predictor_step(state)
    return table


# fold

def fold_flagged(stokes_by_count, clamps_by_count, bins_by_count, first, length, channels):
    words = [[0] * ACCUMULATOR_WORDS for _ in range(4)]
    fold_clamped = 0
    det_clamped = 0
    for n in range(first, first + length):
        for p in range(channels):
            address = bins_by_count[n][p] * channels + p
            det_clamped |= clamps_by_count[n][p]
            for s in range(4):
                total = words[s][address] + stokes_by_count[n][p][s]
                if sat(total, 32) != total:
                    fold_clamped |= 1 << s
                words[s][address] = sat(total, 32)
    return Subint(words, fold_clamped, det_clamped)


def fold(stokes_by_count, bins_by_count, first, length, channels):
    clamps = [[0] * channels for _ in stokes_by_count]
    return fold_flagged(stokes_by_count, clamps, bins_by_count, first, length, channels).words


def fold_subint(pairs, spectrum_zero, state, offsets, channels, first, length, fft_shift, det_shift):
    # state is the phase model loaded at count 0
    spectra = spectrum_blocks(pairs, channels, fft_shift)[spectrum_zero:]
    stokes = [[detect(x, y, det_shift) for x, y in block] for block in spectra]
    clamps = [[detect_clamps(x, y, det_shift) for x, y in block] for block in spectra]
    table = bin_table(state, offsets, channels, first + length)
    return fold_flagged(stokes, clamps, table, first, length, channels)


# outbound packets

def profile_packet(number, first, fft_shift, det_shift, folded, skipped, alternation_errors, zero_pairs,
                   words, truncated_after=None, fold_clamped=0, det_clamped=0):
    packet = [(0x1 << 28) | (number & 0xFFFFFF),
              first & MASK32,
              ((first >> 32) & 0xFFFF) | ((fft_shift & 0xFF) << 16) | ((det_shift & 0x1F) << 24),
              (folded & 0xFFFFFF) | ((fold_clamped & 0xF) << 24) | ((det_clamped & 0xF) << 28),
              min(skipped, MASK32),
              min(alternation_errors, MASK32),
              min(zero_pairs, MASK32)]
    for address in range(ACCUMULATOR_WORDS):
        for s in range(4):
            packet.append(words[s][address] & MASK32)
    truncated = 0
    if truncated_after is not None:
        packet = packet[:truncated_after]
        truncated = 1
    packet.append((0xF << 28) | (truncated << 27) | len(packet))
    return packet


def status_packet(counter, armed, running, waiting, valid, reason, rejected, bad_packets, lost=0):
    return [0x2 << 28,
            counter & MASK32,
            ((counter >> 32) & 0xFFFF) | (armed << 16) | (running << 17) | (waiting << 18) | (valid << 19)
            | ((reason & 0xF) << 20) | (min(rejected, 0xFF) << 24),
            min(bad_packets, 0xFFFF) | ((lost & 1) << 16)]


# inbound packets

def register_words(value, count):
    return [(value >> (16 * k)) & 0xFFFF for k in range(count)]


def write_packet(address, data):
    return [(0x1 << 12) | (address & 0xFFF)] + list(data)


def commit_packet(load_phase, load_scales, arm, count):
    flags = load_phase | (load_scales << 1) | (arm << 2)
    return [(0x2 << 12) | flags] + register_words(count, 3)


def status_request():
    return [0x3 << 12]
