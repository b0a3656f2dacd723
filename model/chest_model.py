"""Bit-exact reference model of the Coltsfoot-CHEST channel estimator."""

import math
import random

import numpy as np

FIELD_SAMPLES = 1024
PART_SAMPLES = 256
BEATS = 256
WINDOW_A = 224
WINDOW_B = 736
LAGS = 256
CHANNELS = 4
MAX_TAPS = 16
MAX_CAP = 24
ROW_SPAN = 32
ROW_ONE = 1 << 21
QUARTER_ONE = 1 << 15
BINS = 512
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
NODE = 0xC


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_half_up(value):
    return int(math.floor(value + 0.5))


# training field

def golay_pair():
    a = [1]
    b = [1]
    for _ in range(7):
        a, b = a + b, a + [-chip for chip in b]
    return a, b


def chip_parts():
    """Chips of parts A and B for transmit polarizations H (0) and V (1)."""
    a, b = golay_pair()
    part_a = [a, b[::-1]]
    part_b = [b, [-chip for chip in a[::-1]]]
    return part_a, part_b


def part_samples():
    """sA_t[m] and sB_t[m], two samples a chip, as arrays [t][m]."""
    part_a, part_b = chip_parts()
    sample_a = np.array([[part_a[t][m >> 1] for m in range(PART_SAMPLES)] for t in range(2)], dtype=np.int64)
    sample_b = np.array([[part_b[t][m >> 1] for m in range(PART_SAMPLES)] for t in range(2)], dtype=np.int64)
    return sample_a, sample_b


SAMPLE_A, SAMPLE_B = part_samples()


def training_field(t):
    """The 1024-sample field A' A B' B of transmit polarization t, real chips."""
    return np.concatenate([SAMPLE_A[t], SAMPLE_A[t], SAMPLE_B[t], SAMPLE_B[t]])


# channel

def transmit_signal(t, previous_payload, next_payload):
    """Complex transmit signal: previous payload, field, next payload.

    Returns (signal, offset), where signal[offset + n] is field sample n."""
    field = training_field(t).astype(np.complex128)
    signal = np.concatenate([previous_payload, field, next_payload])
    return signal, len(previous_payload)


def random_payload(rng, length):
    """QPSK payload symbols of unit amplitude per part."""
    real = np.array([rng.choice((-1, 1)) for _ in range(length)], dtype=np.float64)
    imag = np.array([rng.choice((-1, 1)) for _ in range(length)], dtype=np.float64)
    return real + 1j * imag


def receive_field(paths, payloads, noise=0.0, rng=None, pulse=None):
    """Received field of one receive polarization, as integer I and Q arrays.

    paths: list of (t, delay, gain) with gain complex in sample units.
    payloads: [(previous, next)] for t = 0 and 1.
    Each path is a linear delay of the transmitted signal, so samples outside the
    field (payload) enter the field whenever the delay leaves the cyclic range.
    pulse: optional dict {offset: complex coefficient} applied to every path."""
    signals = []
    offsets = []
    for t in range(2):
        signal, offset = transmit_signal(t, payloads[t][0], payloads[t][1])
        signals.append(signal)
        offsets.append(offset)
    if pulse is None:
        pulse = {0: 1.0}
    received = np.zeros(FIELD_SAMPLES, dtype=np.complex128)
    n = np.arange(FIELD_SAMPLES)
    for t, delay, gain in paths:
        for position, coefficient in pulse.items():
            index = offsets[t] + n - delay - position
            if index.min() < 0 or index.max() >= len(signals[t]):
                raise ValueError("payload too short for delay %d" % delay)
            received += gain * coefficient * signals[t][index]
    if noise > 0.0:
        received += rng_normal(rng, FIELD_SAMPLES, noise) + 1j * rng_normal(rng, FIELD_SAMPLES, noise)
    sample_i = np.clip(np.floor(received.real + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    sample_q = np.clip(np.floor(received.imag + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return sample_i, sample_q


def rng_normal(rng, count, sigma):
    return np.array([rng.gauss(0.0, sigma) for _ in range(count)])


def field_beats(sample_i, sample_q):
    """Pack a field into 256 beats of 96 bits."""
    beats = []
    for b in range(BEATS):
        word = 0
        for k in range(4):
            n = 4 * b + k
            sample = ((int(sample_q[n]) & 0xFFF) << 12) | (int(sample_i[n]) & 0xFFF)
            word |= sample << (24 * k)
        beats.append(word)
    return beats


def beats_field(beats):
    """Unpack 256 beats into sample I and Q arrays."""
    sample_i = np.zeros(FIELD_SAMPLES, dtype=np.int64)
    sample_q = np.zeros(FIELD_SAMPLES, dtype=np.int64)
    for b, word in enumerate(beats):
        for k in range(4):
            sample = (word >> (24 * k)) & 0xFFFFFF
            sample_i[4 * b + k] = signed(sample, 12)
            sample_q[4 * b + k] = signed(sample >> 12, 12)
    return sample_i, sample_q


# correlation

def correlation_matrix(t):
    """M[d, k] with corr(d) = M[d] . r(224..479) + N[d] . r(736..991)."""
    k = np.arange(PART_SAMPLES)
    d = np.arange(LAGS)[:, None]
    index = (WINDOW_A + k[None, :] - d) % PART_SAMPLES
    return SAMPLE_A[t][index], SAMPLE_B[t][index]


MATRICES = [correlation_matrix(t) for t in range(2)]


def correlate(sample_i, sample_q, t):
    """corr(d) for d = 0..255, as (I, Q) integer arrays."""
    matrix_a, matrix_b = MATRICES[t]
    window_a = slice(WINDOW_A, WINDOW_A + PART_SAMPLES)
    window_b = slice(WINDOW_B, WINDOW_B + PART_SAMPLES)
    corr_i = matrix_a @ sample_i[window_a] + matrix_b @ sample_i[window_b]
    corr_q = matrix_a @ sample_q[window_a] + matrix_b @ sample_q[window_b]
    for value in np.concatenate([corr_i, corr_q]):
        assert -(1 << 21) <= value < (1 << 21)
    return [int(v) for v in corr_i], [int(v) for v in corr_q]


def signed_lag(d):
    return d if d < 224 else d - 256


# tables

def pack_row_word(r_i, r_q):
    return ((r_q & 0x7FFFFF) << 23) | (r_i & 0x7FFFFF)


def unpack_row_word(word):
    return signed(word, 23), signed(word >> 23, 23)


def nominal_row():
    """Row table words for the chip sequences alone, address delta + 16."""
    words = [0] * ROW_SPAN
    words[16] = pack_row_word(ROW_ONE, 0)
    words[15] = pack_row_word(ROW_ONE >> 1, 0)
    words[17] = pack_row_word(ROW_ONE >> 1, 0)
    return words


def row_from_pulse(pulse):
    """Row table of a noise-free unit path through the stated pulse."""
    zero = np.zeros(300, dtype=np.complex128)
    # unscaled response, in floating point from the exact chips
    received = np.zeros(FIELD_SAMPLES, dtype=np.complex128)
    signal, offset = transmit_signal(0, zero, zero)
    n = np.arange(FIELD_SAMPLES)
    for position, coefficient in pulse.items():
        received += coefficient * signal[offset + n - position]
    matrix_a, matrix_b = MATRICES[0]
    response = matrix_a @ received[WINDOW_A:WINDOW_A + 256] + matrix_b @ received[WINDOW_B:WINDOW_B + 256]
    center = response[0]
    words = []
    for address in range(ROW_SPAN):
        delta = address - 16
        ratio = response[delta % LAGS] / center
        words.append(pack_row_word(round_half_up(ratio.real * ROW_ONE), round_half_up(ratio.imag * ROW_ONE)))
    return words


def nominal_quarter():
    """Quarter table words, C in bits 15:0 and S in bits 31:16."""
    words = []
    for a in range(256):
        c = round_half_up(QUARTER_ONE * math.cos(2 * math.pi * a / 1024))
        s = round_half_up(QUARTER_ONE * math.sin(2 * math.pi * a / 1024))
        words.append((s << 16) | c)
    return words


# settings

class Settings:
    def __init__(self, enable=1, threshold=0, cap=24, shift=11):
        self.enable = enable
        self.threshold = threshold & 0xFFFF
        self.cap = cap & 0x1F
        self.shift = shift & 0xF

    def word(self):
        return (self.enable << 31) | (self.shift << 24) | (self.cap << 16) | self.threshold

    def effective_cap(self):
        return min(self.cap, MAX_CAP)

    def __repr__(self):
        return "Settings(enable=%d, threshold=%d, cap=%d, shift=%d)" % (
            self.enable, self.threshold, self.cap, self.shift)


# matching pursuit

def magnitude(value_i, value_q):
    """m(d) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1), 24 bits unsigned."""
    large = max(abs(value_i), abs(value_q))
    small = min(abs(value_i), abs(value_q))
    return large + (small >> 1)


class PursuitResult:
    def __init__(self):
        self.slots = []
        self.iterations = 0
        self.stop = None
        self.selected = []
        self.residual_saturations = 0
        self.tap_saturations = 0


def pursue(corr_i, corr_q, row_words, settings, exact_select=False, exact_stop=False):
    """Thin one channel to at most 16 taps; slots hold [lag, value I, value Q].

    exact_select selects on I^2 + Q^2 and exact_stop compares the integer square
    root of I^2 + Q^2 with the threshold. The block does neither, and both are
    kept only to measure what m(d) costs (model/magnitude_cost.py)."""
    residual_i = list(corr_i)
    residual_q = list(corr_q)
    row = [unpack_row_word(word) for word in row_words]
    cap = settings.effective_cap()
    result = PursuitResult()
    while True:
        if result.iterations == cap:
            result.stop = "cap"
            break

        if exact_select:
            metrics = [residual_i[d] ** 2 + residual_q[d] ** 2 for d in range(LAGS)]
        else:
            metrics = [magnitude(residual_i[d], residual_q[d]) for d in range(LAGS)]
        chosen = metrics.index(max(metrics))
        g_i = residual_i[chosen]
        g_q = residual_q[chosen]
        if exact_stop:
            level = math.isqrt(g_i ** 2 + g_q ** 2)
        else:
            level = magnitude(g_i, g_q)

        if (level >> 8) < settings.threshold:
            result.stop = "threshold"
            break

        lags = [slot[0] for slot in result.slots]
        if chosen not in lags and len(result.slots) == MAX_TAPS:
            result.stop = "taps"
            break

        step_i = g_i >> settings.shift
        step_q = g_q >> settings.shift
        if chosen in lags:
            slot = result.slots[lags.index(chosen)]
        else:
            slot = [chosen, 0, 0]
            result.slots.append(slot)
        for part, step in ((1, step_i), (2, step_q)):
            total = slot[part] + step
            if total != saturate(total, 10):
                result.tap_saturations += 1
            slot[part] = saturate(total, 10)

        for address in range(ROW_SPAN):
            delta = address - 16
            j = (chosen + delta) % LAGS
            r_i, r_q = row[address]
            p_i = g_i * r_i - g_q * r_q
            p_q = g_i * r_q + g_q * r_i
            new_i = residual_i[j] - (p_i >> 21)
            new_q = residual_q[j] - (p_q >> 21)
            if new_i != saturate(new_i, 24) or new_q != saturate(new_q, 24):
                result.residual_saturations += 1
            residual_i[j] = saturate(new_i, 24)
            residual_q[j] = saturate(new_q, 24)

        result.selected.append(chosen)
        result.iterations += 1
    return result


def tap_slots(result):
    """All 16 slots, unused ones holding lag 0 and value 0."""
    slots = [tuple(slot) for slot in result.slots]
    while len(slots) < MAX_TAPS:
        slots.append((0, 0, 0))
    return slots


# rebuild

def rotation(quarter_words, phase):
    quadrant = (phase >> 8) & 3
    entry = quarter_words[phase & 0xFF]
    big_c = entry & 0xFFFF
    big_s = (entry >> 16) & 0xFFFF
    if quadrant == 0:
        return big_c, big_s
    if quadrant == 1:
        return -big_s, big_c
    if quadrant == 2:
        return -big_c, -big_s
    return big_s, -big_c


def rebuild(slots, quarter_words):
    """Bins k = -256..255 of one channel as (I, Q) pairs."""
    bins = []
    for k in range(-256, 256):
        sum_i = 0
        sum_q = 0
        for lag, value_i, value_q in slots:
            phase = (k * signed_lag(lag)) & 1023
            c, s = rotation(quarter_words, phase)
            sum_i += value_i * c + value_q * s
            sum_q += value_q * c - value_i * s
        bin_i = (sum_i + (1 << 14)) >> 15
        bin_q = (sum_q + (1 << 14)) >> 15
        assert -(1 << 15) <= bin_i < (1 << 15) and -(1 << 15) <= bin_q < (1 << 15)
        bins.append((bin_i, bin_q))
    return bins


def eq_words(channel_bins):
    """Pack four channels' bins into 512 equalizer words of 128 bits."""
    words = []
    for index in range(BINS):
        word = 0
        for p in range(CHANNELS):
            bin_i, bin_q = channel_bins[p][index]
            word |= (((bin_q & 0xFFFF) << 16) | (bin_i & 0xFFFF)) << (32 * p)
        words.append(word)
    return words


# whole block

class Estimate:
    def __init__(self, words, results, correlations):
        self.words = words
        self.results = results
        self.correlations = correlations


def estimate(field0, field1, row_words, quarter_words, settings):
    """One estimate from the two received fields, each (I, Q) sample arrays."""
    fields = [field0, field1]
    results = []
    correlations = []
    channel_bins = []
    for p in range(CHANNELS):
        rx, t = p >> 1, p & 1
        corr_i, corr_q = correlate(fields[rx][0], fields[rx][1], t)
        correlations.append((corr_i, corr_q))
        result = pursue(corr_i, corr_q, row_words, settings)
        results.append(result)
        channel_bins.append(rebuild(tap_slots(result), quarter_words))
    return Estimate(eq_words(channel_bins), results, correlations)


# capture and pairing

def capture_outcome(packet_lengths_with_tlast, after_reset=False):
    """Outcome of a beat stream at one capture.

    The stream is a list of (beats, tlast) runs, each ending either in tlast
    or running straight into the next.  Returns one entry per AXI packet:
    'field', 'dropped' (counted) or 'discarded' (not counted)."""
    outcomes = []
    discarding = after_reset
    beat = 0
    for length, tlast in packet_lengths_with_tlast:
        for _ in range(length):
            beat += 1
        if not tlast:
            continue
        if discarding:
            outcomes.append("discarded")
            discarding = False
        elif beat == BEATS:
            outcomes.append("field")
        else:
            outcomes.append("dropped")
        beat = 0
    return outcomes


# register ring

def ring_packet_out(packet, register_value=lambda address: 0):
    """Bytes that leave ring_out for one packet, and whether it is a drop."""
    header = packet[0]
    if header >> 4 != NODE:
        return list(packet), False
    if header in (0xC1, 0xC2) and len(packet) == 3:
        if header == 0xC1:
            return [0xC9, packet[1], packet[2]], False
        return [0xCA, packet[1], register_value(packet[1]) & 0xFF], False
    return list(packet), True


# self check

def self_check():
    a, b = golay_pair()
    for shift in range(1, 128):
        aperiodic = sum(a[m] * a[m + shift] for m in range(128 - shift))
        aperiodic += sum(b[m] * b[m + shift] for m in range(128 - shift))
        assert aperiodic == 0

    zero = np.zeros(300, dtype=np.complex128)
    payloads = [(zero, zero), (zero, zero)]
    row = nominal_row()
    for t in range(2):
        for delay in (-32, -1, 0, 1, 100, 223):
            field = receive_field([(t, delay, 3 + 2j)], payloads)
            unpacked = beats_field(field_beats(*field))
            assert (unpacked[0] == field[0]).all() and (unpacked[1] == field[1]).all()
            stored = delay % 256
            for t_other in range(2):
                corr_i, corr_q = correlate(field[0], field[1], t_other)
                for d in range(LAGS):
                    expected = 0
                    if t_other == t:
                        distance = (d - stored + 128) % 256 - 128
                        expected = {0: 512, 1: 256, -1: 256}.get(distance, 0)
                    assert corr_i[d] == 3 * expected and corr_q[d] == 2 * expected
    assert unpack_row_word(row[16]) == (ROW_ONE, 0)
    quarter = nominal_quarter()
    assert quarter[0] == 32768
    assert capture_outcome([(256, True), (100, True), (256, False), (256, True), (256, True)]) == [
        "field", "dropped", "dropped", "field"]
    assert capture_outcome([(40, True), (256, True)], after_reset=True) == ["discarded", "field"]
    assert ring_packet_out([0xC1, 0x02, 0x33]) == ([0xC9, 0x02, 0x33], False)
    assert ring_packet_out([0xC2, 0x00, 0x00], lambda address: 0xC5) == ([0xCA, 0x00, 0xC5], False)
    assert ring_packet_out([0xC1, 0x02]) == ([0xC1, 0x02], True)
    assert ring_packet_out([0x35, 0x02, 0x03]) == ([0x35, 0x02, 0x03], False)
    assert pursue([0] * 256, [0] * 256, row, Settings(threshold=0, cap=3)).selected == [0, 0, 0]
    assert magnitude(-7, 4) == 9 and magnitude(3, -(1 << 23)) == (1 << 23) + 1
    assert magnitude(-(1 << 23), -(1 << 23)) == 3 << 22
    ranked = [0] * 256
    ranked_q = [0] * 256
    ranked[3], ranked_q[3] = 100 << 8, 50 << 8
    ranked[7] = 118 << 8
    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1)).selected == [3]
    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1), exact_select=True).selected == [7]
    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1), exact_stop=True).stop == "threshold"
    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1), True, True).selected == [7]
    boundary = [0] * 256
    boundary[9] = 511 << 8
    assert pursue(boundary, [0] * 256, row, Settings(threshold=511, cap=1)).selected == [9]
    assert pursue(boundary, [0] * 256, row, Settings(threshold=512, cap=1)).stop == "threshold"
    return True


if __name__ == "__main__":
    self_check()
    print("chest_model: self check passed")
