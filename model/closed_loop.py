# Closed-loop calibration model

from dataclasses import dataclass, field
import math

import numpy as np

import imd3cal_model as model

BAND = 0.2
HISTORY = model.LAGS + 1
THRESH_LOOP = tuple(k << 17 for k in range(1, 8))
ACQUISITION_ITERATIONS = 12
STEP_ACQUIRE = 0x3F12
STEP_TRACK = 0x1812


@dataclass
class LoopConfig:
    """Transmit chain, observation path and register settings of one loop.

    The thresholds T_k = k * 2^17 are programmed in the engine and in the
    DAC datapath alike. At the default backoff every segment holds samples
    in every capture, segment 7 (magnitude 958 and above at 12 bits) about
    6% of them. The reset thresholds, k * 2^20, leave segments 4 to 7 to
    samples whose magnitude exceeds the full scale of one axis.

    The loop starts from the reset set. For the first 12 iterations STEP is
    0x3F12 (mu0 = 18, mu = 63), which holds the cubic set while G settles.
    STEP is then 0x1812 (mu = 24). Started together, the cubic set would
    first absorb the large linear error of a path at 90 or 180 degrees,
    because within one segment phi is nearly a multiple of x, and would then
    take hundreds of iterations to give it back. With the reset STEP
    (mu = 30) the cubic set moves 64 times more slowly than with mu = 24.
    """

    phase_deg: float = 0.0
    gain: float = 0.8
    lag: int = 37
    a3: complex = -0.12 + 0.05j
    b3: complex = 0.04 - 0.03j
    backoff_db: float = 11.0
    noise_lsb: float = 4.0
    thresholds: tuple = THRESH_LOOP
    step: int = STEP_TRACK
    acquisition: tuple = (ACQUISITION_ITERATIONS, STEP_ACQUIRE)
    auto_lag: bool = True
    lag_floor: int = model.LAG_FLOOR_RESET
    seed: int = 1

    @property
    def target_gain(self):
        value = 16384 * self.gain * np.exp(1j * math.radians(self.phase_deg))
        return complex(round(value.real), round(value.imag))

    @property
    def target_tap0(self):
        return -32768 * self.a3

    @property
    def target_tap1(self):
        return -32768 * self.b3


def stimulus(rng, count, backoff_db):
    """Band-limited complex Gaussian samples, 16 bits, backoff_db below full scale.

    White noise has its FFT bins outside +/-0.2 of the sample rate zeroed,
    and is scaled so that its RMS magnitude is backoff_db below 32,768
    (11 dB by default, about 577 at the lane's 12-bit scale), then rounded
    and saturated to 16 bits. Every capture gets a fresh signal.
    """
    size = 1 << int(math.ceil(math.log2(count)))
    white = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    spectrum = np.fft.fft(white)
    spectrum[np.abs(np.fft.fftfreq(size)) > BAND] = 0
    signal = np.fft.ifft(spectrum)[:count]
    signal *= 32768 * 10 ** (-backoff_db / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))
    return to_pairs(signal)


def to_pairs(signal):
    pairs = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1).astype(np.int64)
    return model.sat(pairs, 16)


def complex_product(a, b):
    return np.stack([
        a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1],
        a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0],
    ], axis=-1)


def dac_datapath(x16, coefs, thresholds):
    """DAC input u16 for transmit samples x16 under a set of 17 (I, Q) pairs.

    The DAC datapath receives the same 16-bit samples as the engine's
    transmit tap and forms x, the segment g and phi with the lane's own
    arithmetic and thresholds. Coefficient 0 is not applied. For I and Q::

        d[s]   = c[1 + g[s]] * phi[s] + c[9 + g[s-1]] * phi[s-1]
        u16[s] = sat_16(x16[s] + ((d[s] + 2^9) >>> 10))

    with complex products and the coefficients as signed 16-bit integers.
    The shift of 10 is the coefficients' 14 fraction bits less the 4 bits
    between the lane's 12-bit samples and the 16-bit stream, so a
    coefficient of 16,384 adds phi at the lane's scale. The first sample
    has no predecessor.
    """
    lane = model.front_end(x16, x16, (0, 0), thresholds)
    coef = np.array(coefs, dtype=np.int64)

    # tap 0 from this sample, tap 1 from the previous one
    correction = complex_product(coef[1 + lane.segment], lane.phi)
    correction[1:] += complex_product(coef[9 + lane.segment[:-1]], lane.phi[:-1])
    return model.sat(x16 + ((correction + (1 << 9)) >> 10), 16)


def power_amplifier(u16, a3, b3):
    """Normalized output of a third-order memory polynomial.

    With v = u16 / 32768, w[s] = v[s] + a3 v[s] |v[s]|^2 + b3 v[s-1] |v[s-1]|^2.
    Since phi is about 1024 v |v|^2, the set that cancels it has
    c[1..8] = -2^15 a3 and c[9..16] = -2^15 b3, moved a few percent by the
    fifth-order products of the correction and the amplifier.
    """
    v = (u16[:, 0] + 1j * u16[:, 1]) / 32768
    cubic = v * np.abs(v) ** 2
    w = v + a3 * cubic
    w[1:] += b3 * cubic[:-1]
    return w


def observe(w, config, rng):
    """Observation samples sat_16(round(32768 gain exp(j phase) w + noise)).

    The noise is Gaussian with noise_lsb RMS on each of I and Q. The gain
    then converges to G = 16384 gain exp(j phase).
    """
    path = config.gain * np.exp(1j * math.radians(config.phase_deg))
    noise = config.noise_lsb * (rng.standard_normal(w.size) + 1j * rng.standard_normal(w.size))
    return to_pairs(32768 * path * w + noise)


def capture(config, coefs, rng):
    """Transmit and observation words of one capture, observation lag samples late."""
    x16 = stimulus(rng, HISTORY + model.SAMPLES, config.backoff_db)
    u16 = dac_datapath(x16, coefs, config.thresholds)
    y16 = observe(power_amplifier(u16, config.a3, config.b3), config, rng)
    tx = x16[HISTORY:]
    obs = y16[HISTORY - config.lag:HISTORY - config.lag + model.SAMPLES]
    return model.samples_to_words(tx), model.samples_to_words(obs)


def error_ratio_db(tx_words, obs_words, lag, gain, thresholds):
    """Power of the lane error e over that of x, in dB."""
    count = model.SAMPLES - lag
    x_raw = model.words_to_samples(tx_words)[:count]
    y_raw = model.words_to_samples(obs_words)[lag:]
    lane = model.front_end(x_raw, y_raw, gain, thresholds)
    error = np.sum(lane.error.astype(float) ** 2)
    reference = np.sum(lane.x.astype(float) ** 2)
    return 10 * math.log10(max(error, 1.0) / reference)


def segment_counts(tx_words, thresholds):
    x_raw = model.words_to_samples(tx_words)
    lane = model.front_end(x_raw, x_raw, (0, 0), thresholds)
    return np.bincount(lane.segment, minlength=8)


def unrotated_update(coefs, sums, mu0, mu, gain_sign):
    """Update without the conj(G) rotation, kept to show that it diverges.

    With gain_sign = -1 the gain also moves against its correlation,
    G - rnd(R_0, mu0). Every cubic coefficient is c - rnd(R_k, mu - 14),
    which drops conj(G) but keeps the step that it has at unit gain.
    """
    new = []
    for k in range(model.COEFS):
        shift = mu0 if k == 0 else max(mu - 14, 0)
        sign = gain_sign if k == 0 else -1
        new.append(tuple(model.sat(int(c) + sign * model.rnd(int(r), shift), model.COEF_BITS)
                         for c, r in zip(coefs[k], sums[k])))
    return new


@dataclass
class LoopRecord:
    coefs: list
    error_db: float
    lag_used: int
    segments: np.ndarray


@dataclass
class LoopRun:
    config: LoopConfig
    records: list = field(default_factory=list)

    @property
    def final(self):
        return self.records[-1].coefs

    def gain_error(self):
        gain_i, gain_q = self.final[0]
        return abs(complex(gain_i, gain_q) - self.config.target_gain) / abs(self.config.target_gain)

    def tap_error(self, index, target):
        c_i, c_q = self.final[index]
        return abs(complex(c_i, c_q) - target) / abs(target)


def step_at(config, iteration):
    count, step = config.acquisition
    return step if iteration < count else config.step


def run_loop(config, iterations, update=None):
    """Iterations from the reset set, each applying the set sent by the one before.

    A record's error ratio is that of its own capture, before its update.
    """
    rng = np.random.default_rng(config.seed)
    regs = model.Registers(lag=0 if config.auto_lag else config.lag,
                           auto_lag=config.auto_lag, lag_floor=config.lag_floor,
                           thresholds=config.thresholds)
    coefs = model.coef_words_to_pairs(model.COEF_RESET)
    run = LoopRun(config)
    for iteration in range(iterations):
        regs.step = step_at(config, iteration)
        regs.coefs = tuple(model.join_pair(i, q) for i, q in coefs)
        tx, obs = capture(config, coefs, rng)
        result = model.run_iteration(tx, obs, regs)
        error_db = error_ratio_db(tx, obs, result.lag_used, coefs[0], config.thresholds)
        segments = segment_counts(tx, config.thresholds)
        if update is None:
            coefs = result.coefs
        else:
            coefs = update(coefs, result.sums, regs.mu0, regs.mu)
        run.records.append(LoopRecord(coefs, error_db, result.lag_used, segments))
    return run
