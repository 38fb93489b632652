# IMD3 calibration engine reference model

from dataclasses import dataclass, field

import numpy as np

BANKS = 6
CAPTURE_WORDS = 3072
SAMPLES = 2 * CAPTURE_WORDS
BANK_WORDS = CAPTURE_WORDS // BANKS
SRAM_WORDS = BANK_WORDS // 2
SLOTS = 2 * BANKS
COEFS = 17
LAGS = 64

LANE_BITS = 12
LANE_ACC_BITS = 36
SUM_BITS = 38
LAG_ACC_BITS = 14
COEF_BITS = 16

STEP_RESET = 0x1E12
LAG_FLOOR_RESET = 0x0800
THRESH_RESET = tuple(k << 20 for k in range(1, 8))
COEF_RESET = (0x4000,) + (0,) * (COEFS - 1)


def tap_delay(lanes):
    return 2 if lanes == 2 else 3


def ring_stages(lanes):
    return 2 // lanes


# Fixed-point helpers

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def mul_conj(a, b):
    """a·conj(b) for integer arrays whose last axis holds I and Q."""
    real = a[..., 0] * b[..., 0] + a[..., 1] * b[..., 1]
    imag = a[..., 1] * b[..., 0] - a[..., 0] * b[..., 1]
    return np.stack([real, imag], axis=-1)


# Word and sample packing

def split_pair(words32):
    words32 = np.asarray(words32, dtype=np.int64)
    return np.stack([wrap(words32 & 0xFFFF, 16), wrap((words32 >> 16) & 0xFFFF, 16)], axis=-1)


def join_pair(i_value, q_value):
    return ((int(q_value) & 0xFFFF) << 16) | (int(i_value) & 0xFFFF)


def words_to_samples(words):
    """Sample 2n from bits 31:0 and 2n+1 from bits 63:32 of word n, as (I, Q) rows."""
    words = np.asarray(words, dtype=np.uint64)
    low = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    high = (words >> np.uint64(32)).astype(np.int64)
    return split_pair(np.stack([low, high], axis=1).reshape(-1))


def samples_to_words(samples):
    samples = np.asarray(samples, dtype=np.int64)
    halves = (samples[:, 0] & 0xFFFF) | ((samples[:, 1] & 0xFFFF) << 16)
    halves = halves.reshape(-1, 2).astype(np.uint64)
    return halves[:, 0] | (halves[:, 1] << np.uint64(32))


def coef_words_to_pairs(words):
    return [tuple(int(v) for v in split_pair(w)) for w in words]


# Lane front end

@dataclass
class FrontEnd:
    x: np.ndarray
    phi: np.ndarray
    segment: np.ndarray
    error: np.ndarray


def round_sample(raw):
    return sat((raw + 8) >> 4, LANE_BITS)


def segment_of(power, thresholds):
    segment = np.zeros(power.shape, dtype=np.int64)
    for threshold in thresholds:
        segment += power >= threshold
    return segment


def front_end(x_raw, y_raw, gain, thresholds):
    x = round_sample(np.asarray(x_raw, dtype=np.int64))
    y = round_sample(np.asarray(y_raw, dtype=np.int64))

    # power, segment and cubic reference
    power = x[..., 0] ** 2 + x[..., 1] ** 2
    segment = segment_of(power, thresholds)
    power_rounded = (power + 1024) >> 11
    phi = sat((x * power_rounded[..., None] + 2048) >> 12, LANE_BITS)

    # linear estimate and error
    gain_i, gain_q = gain
    estimate = np.stack([
        (gain_i * x[..., 0] - gain_q * x[..., 1] + 8192) >> 14,
        (gain_i * x[..., 1] + gain_q * x[..., 0] + 8192) >> 14,
    ], axis=-1)
    error = sat(y - estimate, LANE_BITS)
    return FrontEnd(x, phi, segment, error)


# Correlation in sample order

def correlate_samples(tx_words, obs_words, lag, gain, thresholds):
    """R_0..R_16 as a (17, 2) array, taking samples s = 0..6143 in order."""
    x_raw = words_to_samples(tx_words)
    y_raw = words_to_samples(obs_words)
    count = SAMPLES - lag
    lane = front_end(x_raw[:count], y_raw[lag:], gain, thresholds)

    sums = np.zeros((COEFS, 2), dtype=np.int64)
    sums[0] = mul_conj(lane.error, lane.x).sum(axis=0)
    np.add.at(sums, 1 + lane.segment, mul_conj(lane.error, lane.phi))
    np.add.at(sums, 9 + lane.segment[:-1], mul_conj(lane.error[1:], lane.phi[:-1]))
    return wrap(sums, SUM_BITS)


# Correlation in the hardware partition

@dataclass
class PartitionSums:
    lanes: np.ndarray
    banks: np.ndarray
    total: np.ndarray


def load_banks(tx_words, obs_words):
    """Capture writer: word n to bank n mod 6, bank word w = n div 6, SRAM w mod 2, address w div 2."""
    n = np.arange(CAPTURE_WORDS)
    bank = n % BANKS
    word = n // BANKS
    ref = np.zeros((BANKS, 2, SRAM_WORDS), dtype=np.uint64)
    obs = np.zeros((BANKS, 2, SRAM_WORDS), dtype=np.uint64)
    ref[bank, word % 2, word // 2] = np.asarray(tx_words, dtype=np.uint64)
    obs[bank, word % 2, word // 2] = np.asarray(obs_words, dtype=np.uint64)
    return ref, obs


def read_bank_word(sram, bank, word):
    """Read bank words from ref0/ref1 or obs0/obs1, low valid beyond bank word 511."""
    valid = word < BANK_WORDS
    safe = np.where(valid, word, 0)
    data = sram[bank, safe % 2, safe // 2]
    return np.where(valid, data, np.uint64(0)), valid


def half_of(words, half):
    half = np.asarray(half, dtype=np.uint64)
    return ((words >> (np.uint64(32) * half)) & np.uint64(0xFFFFFFFF)).astype(np.int64)


def correlate_partition(tx_words, obs_words, lag, gain, thresholds, lanes,
                        delay=None, link_stages=None):
    """R_0..R_16 through six banks of LANES lanes, the crossbar and the memory-tap ring."""
    if delay is None:
        delay = tap_delay(lanes)
    if link_stages is None:
        link_stages = ring_stages(lanes)
    ref, obs = load_banks(tx_words, obs_words)
    rotation = lag % SLOTS
    base = lag // SLOTS
    cycles = 1024 // lanes

    # read schedule
    cycle = np.arange(cycles)
    if lanes == 2:
        ref_word = cycle
        half = None
    else:
        ref_word = cycle // 2
        half = cycle % 2

    # observation reads, one word per half of every bank
    slot_data = np.zeros((cycles, SLOTS), dtype=np.int64)
    slot_valid = np.zeros((cycles, SLOTS), dtype=bool)
    for bank in range(BANKS):
        for part in range(2):
            slot = 2 * bank + part
            word = ref_word + base + (1 if slot < rotation else 0)
            data, valid = read_bank_word(obs, bank, word)
            slot_data[:, slot] = half_of(data, part)
            slot_valid[:, slot] = valid

    # crossbar rotation by r
    order = (np.arange(SLOTS) + rotation) % SLOTS
    xb_data = slot_data[:, order]
    xb_valid = slot_valid[:, order]

    # lane front ends
    stages = []
    for bank in range(BANKS):
        ref_data, _ = read_bank_word(ref, bank, ref_word)
        bank_lanes = []
        for lane in range(lanes):
            part = lane if lanes == 2 else half
            slot = 2 * bank + part
            x_raw = split_pair(half_of(ref_data, part))
            y_raw = split_pair(xb_data[cycle, slot])
            result = front_end(x_raw, y_raw, gain, thresholds)
            bank_lanes.append((result, xb_valid[cycle, slot]))
        stages.append(bank_lanes)

    # tap_out of every bank, padded so that reads outside the correlation are empty
    pad = 8
    tap_phi = np.zeros((BANKS, cycles + 2 * pad, 2), dtype=np.int64)
    tap_segment = np.zeros((BANKS, cycles + 2 * pad), dtype=np.int64)
    tap_valid = np.zeros((BANKS, cycles + 2 * pad), dtype=bool)
    for bank in range(BANKS):
        last, _ = stages[bank][lanes - 1]
        tap_phi[bank, pad:pad + cycles] = last.phi
        tap_segment[bank, pad:pad + cycles] = last.segment
        tap_valid[bank, pad:pad + cycles] = True

    # accumulate each lane
    lane_sums = np.zeros((BANKS, lanes, COEFS, 2), dtype=np.int64)
    for bank in range(BANKS):
        for lane in range(lanes):
            result, valid = stages[bank][lane]
            acc = lane_sums[bank, lane]
            acc[0] = (mul_conj(result.error, result.x) * valid[:, None]).sum(axis=0)
            np.add.at(acc, 1 + result.segment, mul_conj(result.error, result.phi) * valid[:, None])

            # predecessor of every sample this lane takes
            if lane == 1:
                first, _ = stages[bank][0]
                pred_phi = first.phi
                pred_segment = first.segment
                pred_valid = np.ones(cycles, dtype=bool)
            else:
                # own tap-0 terms are delayed to meet tap_in, two pin registers behind tap_out
                source = BANKS - 1 if bank == 0 else bank - 1
                extra = link_stages if bank == 0 else 0
                index = cycle + delay - 2 - extra + pad
                pred_phi = tap_phi[source, index]
                pred_segment = tap_segment[source, index]
                pred_valid = tap_valid[source, index]
                if lanes == 1:
                    # upper half of a word follows the lane's own previous sample
                    upper = half == 1
                    previous = np.maximum(cycle - 1, 0)
                    pred_phi = np.where(upper[:, None], result.phi[previous], pred_phi)
                    pred_segment = np.where(upper, result.segment[previous], pred_segment)
                    pred_valid = np.where(upper, True, pred_valid)

            terms = mul_conj(result.error, pred_phi) * (valid & pred_valid)[:, None]
            np.add.at(acc, 9 + pred_segment, terms)
    lane_sums = wrap(lane_sums, LANE_ACC_BITS)

    # acc_out per bank and the sum over banks
    bank_sums = wrap(lane_sums.sum(axis=1), LANE_ACC_BITS)
    total = wrap(bank_sums.sum(axis=0), SUM_BITS)
    return PartitionSums(lane_sums, bank_sums, total)


# Lag search

def sign_of(samples):
    return np.where(samples < 0, -1, 1).astype(np.int64)


def lag_magnitudes(tx_words, obs_words):
    """M_0..M_63 from the 14-bit sign correlators over even observation samples."""
    x_sign = sign_of(words_to_samples(tx_words))
    y_sign = sign_of(words_to_samples(obs_words))
    even = np.arange(0, SAMPLES, 2)
    magnitudes = np.zeros(LAGS, dtype=np.int64)
    for lag in range(LAGS):
        t = even[even >= lag]
        acc = wrap(mul_conj(y_sign[t], x_sign[t - lag]).sum(axis=0), LAG_ACC_BITS)
        magnitudes[lag] = abs(int(acc[0])) + abs(int(acc[1]))
    return magnitudes


def lag_search(tx_words, obs_words):
    magnitudes = lag_magnitudes(tx_words, obs_words)

    # argmax returns the first maximum, which is the smaller lag on a tie
    best = int(np.argmax(magnitudes))
    return best, int(magnitudes[best])


# LMS update

def update_arguments(coefs, sums, mu0, mu):
    """Arguments of sat_16 for both parts of every new coefficient, before the saturation."""
    gain_i, gain_q = (int(v) for v in coefs[0])
    r0_i, r0_q = (int(v) for v in sums[0])
    arguments = [(gain_i + rnd(r0_i, mu0), gain_q + rnd(r0_q, mu0))]
    for k in range(1, COEFS):
        r_i, r_q = (int(v) for v in sums[k])
        p_i = gain_i * r_i + gain_q * r_q
        p_q = gain_i * r_q - gain_q * r_i
        c_i, c_q = (int(v) for v in coefs[k])
        arguments.append((c_i - rnd(p_i, mu), c_q - rnd(p_q, mu)))
    return arguments


def clipped(value):
    return sat(value, COEF_BITS) != value


def update_with_mask(coefs, sums, mu0, mu):
    """New set and its clip mask, whose bit k is set when either part of coefficient k clipped."""
    arguments = update_arguments(coefs, sums, mu0, mu)
    new = [(sat(i, COEF_BITS), sat(q, COEF_BITS)) for i, q in arguments]
    mask = 0
    for k, (i, q) in enumerate(arguments):
        if clipped(i) or clipped(q):
            mask |= 1 << k
    return new, mask


def update(coefs, sums, mu0, mu):
    """New set of 17 (I, Q) pairs from the set and R_0..R_16 sampled for the correlation."""
    return update_with_mask(coefs, sums, mu0, mu)[0]


# Whole iteration

@dataclass
class Registers:
    lag: int = 0
    auto_lag: bool = False
    lag_floor: int = LAG_FLOOR_RESET
    thresholds: tuple = THRESH_RESET
    step: int = STEP_RESET
    coefs: tuple = COEF_RESET

    @property
    def mu0(self):
        return self.step & 0x3F

    @property
    def mu(self):
        return (self.step >> 8) & 0x3F


@dataclass
class IterationResult:
    best_lag: int
    magnitude: int
    from_search: bool
    lag_used: int
    sums: list = field(default_factory=list)
    coefs: list = field(default_factory=list)
    clip_mask: int = 0

    @property
    def lag_result(self):
        return (int(self.from_search) << 31) | (self.magnitude << 8) | self.best_lag

    @property
    def coef_words(self):
        return [join_pair(i, q) for i, q in self.coefs]


def run_iteration(tx_words, obs_words, regs, view="samples", lanes=2):
    """One capture's lag decision, correlation and update, as the coefficient port sends it."""
    best, magnitude = lag_search(tx_words, obs_words)
    from_search = bool(regs.auto_lag) and magnitude > (regs.lag_floor & 0x7FFF)
    lag_used = best if from_search else regs.lag & 0x3F

    thresholds = [t & 0xFFFFFF for t in regs.thresholds]
    coefs = coef_words_to_pairs(regs.coefs)
    if view == "samples":
        sums = correlate_samples(tx_words, obs_words, lag_used, coefs[0], thresholds)
    else:
        sums = correlate_partition(tx_words, obs_words, lag_used, coefs[0], thresholds, lanes).total

    new, mask = update_with_mask(coefs, sums, regs.mu0, regs.mu)
    return IterationResult(best, magnitude, from_search, lag_used,
                           [tuple(int(v) for v in row) for row in sums], new, mask)


# Saturation status

SATURATED_BITS = (1 << COEFS) - 1
IRQ_DONE = 0x1
IRQ_ABANDON = 0x2
IRQ_SATURATE = 0x4


@dataclass
class SaturationStatus:
    """SATURATED and the IRQ_STATUS bits that a commit sets, as software reads them."""
    saturated: int = 0
    irq_status: int = 0

    def commit(self, mask):
        self.saturated |= mask & SATURATED_BITS
        self.irq_status |= IRQ_DONE
        if mask & SATURATED_BITS:
            self.irq_status |= IRQ_SATURATE

    def clear_saturated(self, data, strobes=0xF):
        self.saturated &= ~(data & byte_mask(strobes))

    def clear_irq(self, data, strobes=0xF):
        self.irq_status &= ~(data & byte_mask(strobes) & 0x7)

    def reset(self):
        self.saturated = 0
        self.irq_status = 0


def byte_mask(strobes):
    return sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)


# Identification and abandon count (1.4)

ID_REVISION = 2
ABANDONS_MAX = 0xFFFF


def id_value(lanes):
    return (0x1D3C << 16) | (lanes << 8) | (ID_REVISION << 4) | BANKS


@dataclass
class AbandonCount:
    """ABANDONS and IRQ_STATUS.ABANDON, as software reads them."""
    count: int = 0
    irq_status: int = 0

    def abandon(self):
        if self.count != ABANDONS_MAX:
            self.count += 1
        self.irq_status |= IRQ_ABANDON

    def clear_irq(self, data, strobes=0xF):
        self.irq_status &= ~(data & byte_mask(strobes) & 0x7)

    def reset(self):
        self.count = 0
        self.irq_status = 0
