"""ORGANZA-ICR reference model"""

from dataclasses import dataclass, field

import numpy as np

FRAME_BITS = 1536
FRAME_SAMPLES = 3072
FRAME_WORDS = 768
PAYLOAD_BITS = 1024
LANE1_FIRST_BIT = 784
LANE1_WARMUP_BIT = 752
LANE0_LAST_SAMPLE = 1567
WINDOW = 32
CIRCULANT = 128

S_M = 11
K_T1 = 4
K_T = 2
K_D = 2
D_MIN = 4096

PULSE = (1, 2, 4, 5, 4, 2, 1)

BASE_MATRIX = (
    (93, 14, 54, 9, -1, 22, 111, 107, 0, -1, -1, -1),
    (17, 61, 23, 108, 15, 31, -1, -1, 0, 0, -1, -1),
    (57, 15, 101, -1, 12, -1, 56, 11, -1, 0, 0, -1),
    (34, -1, -1, 74, 107, 36, 30, 78, -1, -1, 0, 0),
)

INTERFERER = 0
DESIRED = 1

RESET_PASSES = 4
RESET_SEED = (64, 0)

METRIC_MASK = 1023


# Integer helpers

def sat(x, width):
    limit = (1 << (width - 1)) - 1
    return -limit if x < -limit else limit if x > limit else x


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def wrap10(x):
    return x & METRIC_MASK


def signed10(x):
    x &= METRIC_MASK
    return x - 1024 if x & 512 else x


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def sat_array(x, width):
    limit = (1 << (width - 1)) - 1
    return np.clip(x, -limit, limit)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Code

def circulants(block_row):
    """(block column, shift) of the nonzero circulants of a block row, in column order."""
    return [(column, shift) for column, shift in enumerate(BASE_MATRIX[block_row]) if shift >= 0]


def syndrome(bits):
    bits = np.asarray(bits, dtype=np.int64) & 1
    rows = []
    for block_row in range(4):
        check = np.zeros(CIRCULANT, dtype=np.int64)
        for column, shift in circulants(block_row):
            check ^= np.roll(bits[column * CIRCULANT:(column + 1) * CIRCULANT], -shift)
        rows.append(check)
    return np.concatenate(rows)


def encode(payload):
    payload = np.asarray(payload, dtype=np.int64) & 1
    assert payload.size == PAYLOAD_BITS
    bits = np.zeros(FRAME_BITS, dtype=np.int64)
    bits[:PAYLOAD_BITS] = payload

    # solve the staircase one block row at a time
    previous = np.zeros(CIRCULANT, dtype=np.int64)
    for block_row in range(4):
        check = previous.copy()
        for column, shift in circulants(block_row):
            if column < 8:
                check ^= np.roll(bits[column * CIRCULANT:(column + 1) * CIRCULANT], -shift)
        bits[(8 + block_row) * CIRCULANT:(9 + block_row) * CIRCULANT] = check
        previous = check
    return bits


def code_properties():
    """Circulants per block row, 4-cycles found and whether the parity part is a staircase."""
    per_row = [len(circulants(row)) for row in range(4)]
    cycles = []
    for first in range(4):
        for second in range(first + 1, 4):
            shared = [c for c in range(12) if BASE_MATRIX[first][c] >= 0 and BASE_MATRIX[second][c] >= 0]
            for i, left in enumerate(shared):
                for right in shared[i + 1:]:
                    difference = (BASE_MATRIX[first][left] - BASE_MATRIX[first][right]
                                  + BASE_MATRIX[second][right] - BASE_MATRIX[second][left])
                    if difference % CIRCULANT == 0:
                        cycles.append((first, second, left, right))
    staircase = True
    for row in range(4):
        expected = [0 if c == 8 + row or (row > 0 and c == 7 + row) else -1 for c in range(8, 12)]
        staircase = staircase and list(BASE_MATRIX[row][8:]) == expected
    return {"per_row": per_row, "four_cycles": cycles, "staircase": staircase}


# Signal rebuild and transmitter

def rebuild(soft):
    """Rebuilt samples (I, Q) of 3,072 samples from 1,536 soft values."""
    soft = np.asarray(soft, dtype=np.int64)
    rotation = np.arange(FRAME_BITS) % 4
    rail_i = np.where(rotation == 0, soft, np.where(rotation == 2, -soft, 0))
    rail_q = np.where(rotation == 1, soft, np.where(rotation == 3, -soft, 0))
    impulses_i = np.zeros(FRAME_SAMPLES + 6, dtype=np.int64)
    impulses_q = np.zeros(FRAME_SAMPLES + 6, dtype=np.int64)
    impulses_i[3:3 + FRAME_SAMPLES:2] = rail_i
    impulses_q[3:3 + FRAME_SAMPLES:2] = rail_q
    pulse = np.array(PULSE, dtype=np.int64)
    rebuilt_i = np.convolve(impulses_i, pulse)[6:6 + FRAME_SAMPLES]
    rebuilt_q = np.convolve(impulses_q, pulse)[6:6 + FRAME_SAMPLES]
    return rebuilt_i, rebuilt_q


def modulate(bits):
    return rebuild(7 * (1 - 2 * (np.asarray(bits, dtype=np.int64) & 1)))


def channel(signals, noise_sigma, rng):
    """Sum of (bits, complex gain) signals plus noise, rounded to 8-bit I and Q."""
    total = np.zeros(FRAME_SAMPLES, dtype=complex)
    for bits, gain in signals:
        rebuilt_i, rebuilt_q = modulate(bits)
        total += gain * (rebuilt_i + 1j * rebuilt_q) / 64
    total += noise_sigma * (rng.standard_normal(FRAME_SAMPLES) + 1j * rng.standard_normal(FRAME_SAMPLES))
    sample_i = np.clip(np.rint(total.real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.rint(total.imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


def gain_components(magnitude, degrees):
    angle = np.deg2rad(degrees)
    return complex(magnitude * np.cos(angle), magnitude * np.sin(angle))


# Workload signal levels
WORKLOAD_DESIRED_GAIN = gain_components(100, 20)
WORKLOAD_INTERFERER_GAIN = gain_components(80, 110)
WORKLOAD_NOISE_SIGMA = 16.0


# Frame store packing

def sample_beat(sample_i, sample_q):
    return (int(sample_i) & 0xFF) | ((int(sample_q) & 0xFF) << 8)


def unpack_beat(data):
    return to_signed(data, 8), to_signed(data >> 8, 8)


def frame_words(sample_i, sample_q):
    words = []
    for word in range(FRAME_WORDS):
        value = 0
        for q in range(4):
            k = 4 * word + q
            value |= sample_beat(sample_i[k], sample_q[k]) << (16 * q)
        words.append(value)
    return words


# Detector

def isi_coefficient(gain):
    gain_r, gain_i = gain
    return min(15, (21 * (gain_r * gain_r + gain_i * gain_i)) >> (S_M + 4))


def cleaned_samples(sample_i, sample_q, other_soft, gain_other):
    """Samples with the other signal cancelled, and its rebuilt samples (zero when off)."""
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    if other_soft is None:
        zero = np.zeros(FRAME_SAMPLES, dtype=np.int64)
        return sample_i.copy(), sample_q.copy(), zero, zero.copy()
    rebuilt_i, rebuilt_q = rebuild(other_soft)
    gain_r, gain_i = gain_other
    clean_i = sat_array(sample_i - ((gain_r * rebuilt_i - gain_i * rebuilt_q) >> 6), 9)
    clean_q = sat_array(sample_q - ((gain_r * rebuilt_q + gain_i * rebuilt_i) >> 6), 9)
    return clean_i, clean_q, rebuilt_i, rebuilt_q


def matched_filter(clean_i, clean_q):
    """Derotated matched-filter outputs X (real, imaginary) of every bit."""
    padded_i = np.concatenate([np.zeros(3, np.int64), clean_i, np.zeros(3, np.int64)])
    padded_q = np.concatenate([np.zeros(3, np.int64), clean_q, np.zeros(3, np.int64)])
    z_i = np.zeros(FRAME_BITS, dtype=np.int64)
    z_q = np.zeros(FRAME_BITS, dtype=np.int64)
    for tap, weight in enumerate(PULSE):
        z_i += weight * padded_i[tap:tap + FRAME_SAMPLES:2]
        z_q += weight * padded_q[tap:tap + FRAME_SAMPLES:2]
    rotation = np.arange(FRAME_BITS) % 4
    x_r = np.select([rotation == 0, rotation == 1, rotation == 2], [z_i, z_q, -z_i], -z_q)
    x_i = np.select([rotation == 0, rotation == 1, rotation == 2], [z_q, -z_i, -z_q], z_i)
    return x_r, x_i


def branch_inputs(x_r, x_i, gain_self, apriori):
    gain_r, gain_i = gain_self
    metric = sat_array((gain_r * x_r + gain_i * x_i) >> S_M, 7)
    branch = sat_array(metric + np.asarray(apriori, dtype=np.int64), 7)
    return metric, branch


def correlation(sample_i, sample_q, rebuilt_i, rebuilt_q, first, last):
    part = slice(first, last + 1)
    r_i = np.asarray(sample_i[part], dtype=np.int64)
    r_q = np.asarray(sample_q[part], dtype=np.int64)
    s_i = rebuilt_i[part]
    s_q = rebuilt_q[part]
    return (int(np.sum(r_i * s_i + r_q * s_q)),
            int(np.sum(r_q * s_i - r_i * s_q)),
            int(np.sum(s_i * s_i + s_q * s_q)))


def _select(p, q):
    # keep p unless signed10(p - q) is negative
    return q if (p - q) & 512 else p


def _forward(alpha, g00, g01, g10, g11):
    a0, a1, a2, a3 = alpha
    m = METRIC_MASK
    return (_select((a0 + g00) & m, (a1 + g01) & m),
            _select((a2 + g00) & m, (a3 + g01) & m),
            _select((a0 + g10) & m, (a1 + g11) & m),
            _select((a2 + g10) & m, (a3 + g11) & m))


def _backward(beta, g00, g01, g10, g11):
    b0, b1, b2, b3 = beta
    m = METRIC_MASK
    return (_select((g00 + b0) & m, (g10 + b2) & m),
            _select((g01 + b0) & m, (g11 + b2) & m),
            _select((g00 + b1) & m, (g10 + b3) & m),
            _select((g01 + b1) & m, (g11 + b3) & m))


def normalize(metrics):
    """Stored form of a metric set: wrap10(m(s) - m(0)) for s = 1, 2, 3."""
    return tuple(wrap10(metrics[s] - metrics[0]) for s in (1, 2, 3))


def pack_metric_set(stored):
    return stored[0] | (stored[1] << 10) | (stored[2] << 20)


ZERO_SET = (0, 0, 0)


def lane_windows(lane):
    if lane == 0:
        first, end = 0, LANE1_FIRST_BIT
    else:
        first, end = LANE1_FIRST_BIT, FRAME_BITS
    return [(start, min(start + WINDOW, end)) for start in range(first, end, WINDOW)]


def lane_samples(lane):
    return (0, LANE0_LAST_SAMPLE) if lane == 0 else (LANE0_LAST_SAMPLE + 1, FRAME_SAMPLES - 1)


@dataclass
class LaneResult:
    lane: int
    first_bit: int
    llr: list
    output: list
    metric: list
    branch: list
    correlation: tuple
    saved: list
    handoff: tuple = None


def detect_lane(lane, kind, first_pass, branch, isi, saved, apriori=None, correlation_sums=(0, 0, 0)):
    """Run one lane's trellis.

    branch holds u for all 1,536 bits, apriori the L^a of all bits (desired
    detection only). saved holds the lane's stored sets (25 for lane 0, the
    last being lane 1's handoff of the previous pass, and 24 for lane 1).
    Returns the per-bit LLR and output of the lane's own bits, the stored sets
    for the next pass and, for lane 1, the normalized beta at bit 784.
    """
    windows = lane_windows(lane)
    start = 0 if lane == 0 else LANE1_WARMUP_BIT
    end = windows[-1][1]
    c = isi
    soft_shift = K_T1 if first_pass else K_T

    # forward recursion
    alphas = [None] * (end - start + 1)
    alpha = (0, 0, 0, 0)
    alphas[0] = alpha
    for n in range(start, end):
        u = int(branch[n])
        alpha = _forward(alpha, u + c, u - c, -u - c, -u + c)
        alphas[n + 1 - start] = alpha

    # backward recursion per window
    first_bit = windows[0][0]
    llr = [0] * (end - first_bit)
    output = [0] * (end - first_bit)
    saved_out = [ZERO_SET] * len(windows)
    handoff = None
    for w, (window_first, window_end) in enumerate(windows):
        if lane == 1 and w == len(windows) - 1:
            stored = ZERO_SET
        else:
            stored = saved[w]
        beta = (0,) + tuple(stored)
        for n in range(window_end - 1, window_first - 1, -1):
            u = int(branch[n])
            g00, g01, g10, g11 = u + c, u - c, -u - c, -u + c
            alpha = alphas[n - start]
            a0 = 0
            a1 = signed10(alpha[1] - alpha[0])
            a2 = signed10(alpha[2] - alpha[0])
            a3 = signed10(alpha[3] - alpha[0])
            b0 = 0
            b1 = signed10(beta[1] - beta[0])
            b2 = signed10(beta[2] - beta[0])
            b3 = signed10(beta[3] - beta[0])
            zero = max(a0 + g00 + b0, a1 + g01 + b0, a2 + g00 + b1, a3 + g01 + b1)
            one = max(a0 + g10 + b2, a1 + g11 + b2, a2 + g10 + b3, a3 + g11 + b3)
            value = zero - one
            llr[n - first_bit] = value
            if kind == INTERFERER:
                output[n - first_bit] = clamp(value >> soft_shift, -7, 7)
            else:
                output[n - first_bit] = sat((value - 2 * int(apriori[n])) >> 1, 6)
            beta = _backward(beta, g00, g01, g10, g11)
        if w > 0:
            saved_out[w - 1] = normalize(beta)
        elif lane == 1:
            handoff = normalize(beta)

    return LaneResult(lane=lane, first_bit=first_bit, llr=llr, output=output,
                      metric=None, branch=None, correlation=correlation_sums,
                      saved=saved_out, handoff=handoff)


def zero_saved():
    return {0: [ZERO_SET] * 25, 1: [ZERO_SET] * 24}


@dataclass
class Detection:
    kind: int
    llr: list
    output: list
    metric: np.ndarray
    branch: np.ndarray
    isi: int
    correlation: tuple
    lanes: list
    saved: dict
    gain_other: tuple


def divide_gain(correlation_sums, gain):
    numerator_r, numerator_i, energy = correlation_sums
    if energy < D_MIN:
        return gain
    return (sat(trunc_div(64 * numerator_r, energy), 8),
            sat(trunc_div(64 * numerator_i, energy), 8))


def detect(kind, first_pass, sample_i, sample_q, gain_self, gain_other, other_soft, apriori, saved):
    """One detection over both lanes.

    other_soft is None when cancellation is off. saved is the stored-set
    state of this kind of detection from the previous pass (zero_saved() in
    pass 1). The returned gain_other is the other signal's gain after the
    estimate (unchanged when cancellation is off or the energy is too low).
    """
    if apriori is None:
        apriori = np.zeros(FRAME_BITS, dtype=np.int64)
    apriori = np.asarray(apriori, dtype=np.int64)
    clean_i, clean_q, rebuilt_i, rebuilt_q = cleaned_samples(sample_i, sample_q, other_soft, gain_other)
    x_r, x_i = matched_filter(clean_i, clean_q)
    metric, branch = branch_inputs(x_r, x_i, gain_self, apriori)
    isi = isi_coefficient(gain_self)
    branch_list = branch.tolist()
    apriori_list = apriori.tolist()

    lanes = []
    for lane in (0, 1):
        if other_soft is None:
            sums = (0, 0, 0)
        else:
            sums = correlation(sample_i, sample_q, rebuilt_i, rebuilt_q, *lane_samples(lane))
        result = detect_lane(lane, kind, first_pass, branch_list, isi, saved[lane], apriori_list, sums)
        result.metric = metric[result.first_bit:result.first_bit + len(result.llr)]
        result.branch = branch[result.first_bit:result.first_bit + len(result.llr)]
        lanes.append(result)

    # hand lane 1's first-window beta to lane 0 for the next pass
    saved_next = {0: list(lanes[0].saved), 1: list(lanes[1].saved)}
    saved_next[0][-1] = lanes[1].handoff

    total = tuple(a + b for a, b in zip(lanes[0].correlation, lanes[1].correlation))
    gain_next = divide_gain(total, gain_other) if other_soft is not None else gain_other
    return Detection(kind=kind, llr=lanes[0].llr + lanes[1].llr, output=lanes[0].output + lanes[1].output,
                     metric=metric, branch=branch, isi=isi, correlation=total, lanes=lanes,
                     saved=saved_next, gain_other=gain_next)


# Decoder

@dataclass
class DecodeResult:
    app: list
    unsatisfied: list
    messages: list


def _row_indices():
    indices = []
    for block_row in range(4):
        rows = np.arange(CIRCULANT)
        indices.append([column * CIRCULANT + (rows + shift) % CIRCULANT
                        for column, shift in circulants(block_row)])
    return indices


ROW_INDICES = _row_indices()


def decode(channel_llr, iterations=2):
    """Layered min-sum from the channel LLRs; the APP LLRs after every iteration."""
    app = np.asarray(channel_llr, dtype=np.int64).copy()
    messages = [np.zeros((8, CIRCULANT), dtype=np.int64) for _ in range(4)]
    history = []
    unsatisfied = []
    message_history = []
    for _ in range(iterations):
        odd_rows = 0
        for block_row in range(4):
            index = np.array(ROW_INDICES[block_row])
            values = sat_array(app[index] - messages[block_row], 8)
            negative = values < 0
            parity = np.bitwise_xor.reduce(negative, axis=0)
            magnitude = np.abs(values)
            lowest = np.argmin(magnitude, axis=0)
            columns = np.arange(CIRCULANT)
            first_min = magnitude[lowest, columns]
            masked = magnitude.copy()
            masked[lowest, columns] = 1 << 20
            second_min = masked.min(axis=0)
            chosen = np.where(np.arange(8)[:, None] == lowest[None, :], second_min[None, :], first_min[None, :])
            size = np.clip(chosen - 1, 0, 31)
            new = np.where(parity[None, :] != negative, -size, size)
            app[index] = sat_array(values + new, 8)
            messages[block_row] = new
            odd_rows += int(np.sum(parity))
        history.append(app.copy())
        unsatisfied.append(odd_rows)
        message_history.append([m.copy() for m in messages])
    return DecodeResult(app=history, unsatisfied=unsatisfied, messages=message_history)


def app_word(app, column, j):
    """The 16 LLRs of a-posteriori word (c, j) in entry order m = 0 to 15."""
    return [int(app[CIRCULANT * column + j + 8 * m]) for m in range(16)]


def app_macro_words(app):
    """Contents of the four a-posteriori macros, address 8c + j, 96 words each."""
    macros = [[0] * 96 for _ in range(4)]
    for column in range(12):
        for j in range(8):
            values = app_word(app, column, j)
            for macro in range(4):
                word = 0
                for slot, m in enumerate(range(macro, 16, 4)):
                    word |= (values[m] & 0xFF) << (8 * slot)
                macros[macro][8 * column + j] = word
    return macros


def message_word(messages, block_row, group):
    """The 96-bit words of block row r, row group g, one per circulant i."""
    words = []
    for i in range(8):
        value = 0
        for k in range(16):
            value |= (int(messages[block_row][i][group + 8 * k]) & 0x3F) << (6 * k)
        words.append(value)
    return words


def extrinsic_words(extrinsic, soft):
    words = []
    for word in range(FRAME_BITS // 6):
        value = 0
        for q in range(6):
            n = 6 * word + q
            value |= (int(extrinsic[n]) & 0x3F) << (10 * q)
            value |= (int(soft[n]) & 0xF) << (10 * q + 6)
        words.append(value)
    return words


# Frame

@dataclass
class Config:
    passes: int = RESET_PASSES
    interferer: bool = True
    seed_desired: tuple = RESET_SEED
    seed_interferer: tuple = RESET_SEED


@dataclass
class PassRecord:
    interferer: Detection
    desired: Detection
    decoder: DecodeResult
    gain_desired: tuple
    gain_interferer: tuple


@dataclass
class FrameResult:
    payload: np.ndarray
    unsatisfied: int
    gain_desired: tuple
    gain_interferer: tuple
    passes: list = field(default_factory=list)
    first_satisfied: int = 0


def first_satisfied_pass(records):
    """The first pass (1 to 4) whose second decoder iteration left no check unsatisfied, else 0"""
    for number, record in enumerate(records, start=1):
        if record.decoder.unsatisfied[1] == 0:
            return number
    return 0


def process_frame(sample_i, sample_q, passes, interferer, gain_desired, gain_interferer):
    app = np.zeros(FRAME_BITS, dtype=np.int64)
    extrinsic = np.zeros(FRAME_BITS, dtype=np.int64)
    soft_interferer = None
    saved = {INTERFERER: zero_saved(), DESIRED: zero_saved()}
    records = []
    unsatisfied = 0
    for index in range(passes):
        first = index == 0

        # interferer detection
        interferer_detection = None
        if interferer:
            soft_desired = None if first else np.clip(app >> K_D, -7, 7)
            interferer_detection = detect(INTERFERER, first, sample_i, sample_q, gain_interferer, gain_desired,
                                          soft_desired, None, saved[INTERFERER])
            saved[INTERFERER] = interferer_detection.saved
            gain_desired = interferer_detection.gain_other
            soft_interferer = np.array(interferer_detection.output, dtype=np.int64)

        # desired detection
        apriori = np.zeros(FRAME_BITS, dtype=np.int64) if first else sat_array(app - extrinsic, 6)
        desired_detection = detect(DESIRED, first, sample_i, sample_q, gain_desired, gain_interferer,
                                   soft_interferer if interferer else None, apriori, saved[DESIRED])
        saved[DESIRED] = desired_detection.saved
        if not first:
            gain_interferer = desired_detection.gain_other
        extrinsic = np.array(desired_detection.output, dtype=np.int64)

        # two decoder iterations
        decoded = decode(extrinsic, 2)
        app = decoded.app[-1]
        unsatisfied = decoded.unsatisfied[-1]
        records.append(PassRecord(interferer_detection, desired_detection, decoded, gain_desired, gain_interferer))

    payload = (app[:PAYLOAD_BITS] < 0).astype(np.int64)
    return FrameResult(payload=payload, unsatisfied=unsatisfied, gain_desired=gain_desired,
                       gain_interferer=gain_interferer, passes=records,
                       first_satisfied=first_satisfied_pass(records))


# Output packets

def gain_byte(gain):
    return (gain[0] & 0xFF) | ((gain[1] & 0xFF) << 8)


def output_packets(result, frame_number, passes, interferer, dropped):
    words = []
    for w in range(32):
        value = 0
        for i in range(32):
            value |= int(result.payload[32 * w + i]) << i
        words.append((0, int(w == 31), value))
    status0 = ((frame_number & 0xFFFF) | (passes << 16) | (int(interferer) << 19) | (result.unsatisfied << 20)
               | (int(result.unsatisfied == 0) << 30))
    status1 = min(dropped, 0xFFFF) | (result.first_satisfied << 16)
    status2 = gain_byte(result.gain_desired) | (gain_byte(result.gain_interferer) << 16)
    words += [(1, 0, status0), (1, 0, status1), (1, 0, status2), (1, 1, 0)]
    return words


# Receiver

@dataclass
class Beat:
    user: int
    last: int
    data: int


SAMPLE_RESET = "sample_reset"
CORE_RESET = "core_reset"


class Receiver:
    """Packet parser and frame sequencer over an input stream of beats and reset markers.

    A dropped packet is counted in the status packet of the next frame that is
    accepted, so the count follows the input order.
    """

    def __init__(self, keep_frames=False):
        self.keep_frames = keep_frames
        self.outputs = []
        self.frames = []
        self.core_reset(marker=False)

    def core_reset(self, marker=True):
        self.config = Config()
        self.new_config = True
        self.gain_desired = RESET_SEED
        self.gain_interferer = RESET_SEED
        self.frame_number = 0
        self.dropped = 0
        self.packet = []
        if marker:
            self.outputs.append(CORE_RESET)

    def sample_reset(self):
        if self.packet:
            self.drop()
        self.packet = []

    def drop(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def beat(self, user, last, data):
        self.packet.append(Beat(user, last, data))
        if last:
            packet = self.packet
            self.packet = []
            self.finish(packet)

    def finish(self, packet):
        users = {beat.user for beat in packet}
        if len(users) != 1:
            self.drop()
        elif packet[0].user:
            passes = packet[0].data & 7 if len(packet) == 3 else 0
            if passes < 1 or passes > 4:
                self.drop()
            else:
                self.config = Config(passes=passes, interferer=bool(packet[0].data >> 3 & 1),
                                     seed_desired=unpack_beat(packet[1].data),
                                     seed_interferer=unpack_beat(packet[2].data))
                self.new_config = True
        elif len(packet) != FRAME_SAMPLES:
            self.drop()
        else:
            samples = [unpack_beat(beat.data) for beat in packet]
            self.run_frame(np.array([s[0] for s in samples], dtype=np.int64),
                           np.array([s[1] for s in samples], dtype=np.int64))

    def run_frame(self, sample_i, sample_q):
        config = self.config
        if self.new_config:
            self.gain_desired = config.seed_desired
            self.gain_interferer = config.seed_interferer
            self.new_config = False
        result = process_frame(sample_i, sample_q, config.passes, config.interferer,
                               self.gain_desired, self.gain_interferer)
        self.gain_desired = result.gain_desired
        self.gain_interferer = result.gain_interferer
        self.outputs += output_packets(result, self.frame_number, config.passes, config.interferer, self.dropped)
        if self.keep_frames:
            self.frames.append(result)
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.dropped = 0

    def run(self, stream):
        for entry in stream:
            if entry == SAMPLE_RESET:
                self.sample_reset()
            elif entry == CORE_RESET:
                self.core_reset()
            else:
                self.beat(*entry)
        return self.outputs


# Stream helpers

def config_packet(passes, interferer, seed_desired, seed_interferer):
    return [(1, 0, (passes & 7) | (int(interferer) << 3)),
            (1, 0, (seed_desired[0] & 0xFF) | ((seed_desired[1] & 0xFF) << 8)),
            (1, 1, (seed_interferer[0] & 0xFF) | ((seed_interferer[1] & 0xFF) << 8))]


def sample_packet(sample_i, sample_q):
    count = len(sample_i)
    return [(0, int(k == count - 1), sample_beat(sample_i[k], sample_q[k])) for k in range(count)]
