# Reference model tests

import functools
import pathlib
import shutil
import sys
import tempfile
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import closed_loop
import imd3cal_model as model
import make_cases

TESTS = []
RESIDUE_LAGS = [12 * (r % 5) + r for r in range(12)]
EDGE_LAGS = [0, 1, 11, 12, 13, 37, 63]
LOOP_ITERATIONS = 80
LOOP_GAIN_TOLERANCE = 0.02
LOOP_TAP_TOLERANCE = 0.25
LOOP_IMPROVEMENT_DB = 10.0
DIVERGE_ITERATIONS = 24


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def random_capture(seed):
    rng = np.random.default_rng(seed)
    tx = rng.integers(0, 1 << 64, model.CAPTURE_WORDS, dtype=np.uint64)
    obs = rng.integers(0, 1 << 64, model.CAPTURE_WORDS, dtype=np.uint64)
    gain = tuple(int(v) for v in rng.integers(-32768, 32768, 2))
    thresholds = sorted(int(v) for v in rng.integers(0, 1 << 23, 7))
    return tx, obs, gain, thresholds


def differing_rows(expected, actual):
    rows = np.nonzero((expected != actual).any(axis=1))[0]
    return [int(k) for k in rows]


# Sample order against the partition

def compare_views(seed, lags):
    tx, obs, gain, thresholds = random_capture(seed)
    for lag in lags:
        expected = model.correlate_samples(tx, obs, lag, gain, thresholds)
        banks = {}
        for lanes in (1, 2):
            result = model.correlate_partition(tx, obs, lag, gain, thresholds, lanes)
            rows = differing_rows(expected, result.total)
            check(not rows, f"lag {lag}, {lanes} lane(s): R differs at {rows}")
            banks[lanes] = result.banks
        check(np.array_equal(banks[1], banks[2]), f"lag {lag}: acc_out differs between lane counts")


@test
def views_agree_every_residue():
    compare_views(11, RESIDUE_LAGS)
    print(f"    lags {RESIDUE_LAGS} agree at 1 and 2 lanes")


@test
def views_agree_edge_lags():
    compare_views(12, EDGE_LAGS)
    print(f"    lags {EDGE_LAGS} agree at 1 and 2 lanes")


@test
def planted_ring_fault_is_caught():
    tx, obs, gain, thresholds = random_capture(13)
    lag = 5
    expected = model.correlate_samples(tx, obs, lag, gain, thresholds)

    # tap-0 delay of two cycles with one lane, the ring's known hazard
    wrong = model.correlate_partition(tx, obs, lag, gain, thresholds, lanes=1, delay=2).total
    rows = differing_rows(expected, wrong)
    check(rows == list(range(9, 17)), f"one lane, delay 2: differing rows {rows}, expected 9..16")

    # no extra register on the bank 5 to bank 0 link with two lanes
    wrong = model.correlate_partition(tx, obs, lag, gain, thresholds, lanes=2, link_stages=0).total
    rows = differing_rows(expected, wrong)
    check(rows == list(range(9, 17)), f"two lanes, no link register: differing rows {rows}")
    print("    both planted ring faults differ in R_9 to R_16 only")


# Full-scale samples

@test
def full_scale_saturates_into_segment_seven():
    x_raw = np.array([[32767, -32768]])
    y_raw = np.array([[-32768, 32767]])
    lane = model.front_end(x_raw, y_raw, (16384, 0), model.THRESH_RESET)
    check(lane.x.tolist() == [[2047, -2048]], f"rounded x {lane.x.tolist()}")
    check(lane.segment.tolist() == [7], f"segment {lane.segment.tolist()}")
    check(lane.phi.tolist() == [[2046, -2047]], f"phi {lane.phi.tolist()}")
    check(lane.error.tolist() == [[-2048, 2047]], f"error {lane.error.tolist()}")

    # whole capture of full-scale pairs through both views
    tx = model.samples_to_words(np.tile(x_raw, (model.SAMPLES, 1)))
    obs = model.samples_to_words(np.tile(y_raw, (model.SAMPLES, 1)))
    lag = 3
    count = model.SAMPLES - lag
    term = (-2048 * 2046 + 2047 * -2047, 2047 * 2046 - (-2048) * (-2047))
    expected = model.correlate_samples(tx, obs, lag, (16384, 0), model.THRESH_RESET)
    check(tuple(expected[8]) == (count * term[0], count * term[1]), f"R_8 {expected[8]}")
    check(tuple(expected[16]) == ((count - 1) * term[0], (count - 1) * term[1]), f"R_16 {expected[16]}")
    check(not expected[1:8].any() and not expected[9:16].any(), "segments 0 to 6 not empty")
    for lanes in (1, 2):
        total = model.correlate_partition(tx, obs, lag, (16384, 0), model.THRESH_RESET, lanes).total
        check(np.array_equal(total, expected), f"{lanes} lane(s) differ on full-scale capture")
    print(f"    R_8 = {tuple(int(v) for v in expected[8])}")


@test
def largest_sums_do_not_wrap():
    # e = x = (-2048, -2048) with G = 0 gives the largest product, 2^23, at every sample
    pairs = np.full((model.SAMPLES, 2), -32768)
    words = model.samples_to_words(pairs)
    expected = model.correlate_samples(words, words, 0, (0, 0), model.THRESH_RESET)
    check(tuple(expected[0]) == (model.SAMPLES << 23, 0), f"R_0 {expected[0]}")
    for lanes in (1, 2):
        result = model.correlate_partition(words, words, 0, (0, 0), model.THRESH_RESET, lanes)
        check(np.array_equal(result.total, expected), f"{lanes} lane(s): R differs")
        check(int(result.lanes[:, :, 0, 0].max()) == (1024 // lanes) << 23, f"{lanes} lane(s): lane sum")
        check(int(result.banks[:, 0, 0].max()) == 1 << 33, f"{lanes} lane(s): acc_out")
    print(f"    R_0 = {int(expected[0][0])}, acc_out 2^33 in every bank")


# Lag search

@test
def lag_search_finds_known_lag():
    rng = np.random.default_rng(21)
    source = rng.integers(-20000, 20000, (model.SAMPLES + 64, 2))
    for lag in (0, 1, 23, 37, 63):
        tx = model.samples_to_words(source[64:])
        delayed = source[64 - lag:64 - lag + model.SAMPLES]
        rotated = np.stack([-delayed[:, 1], delayed[:, 0]], axis=1)
        obs = model.samples_to_words(rotated)
        best, magnitude = model.lag_search(tx, obs)
        check(best == lag, f"lag {lag}: search gave {best} ({magnitude})")
    print("    lags 0, 1, 23, 37 and 63 found at 90 degrees")


def tie_capture():
    x_raw = np.full((model.SAMPLES, 2), 100)
    y_raw = np.full((model.SAMPLES, 2), 100)
    t = np.arange(model.SAMPLES)
    y_raw[(t < 10) | (t == 12)] = -100
    return model.samples_to_words(x_raw), model.samples_to_words(y_raw)


@test
def lag_tie_goes_to_smaller_lag():
    tx, obs = tie_capture()

    # lags 9, 10, 13 and 14 each sum 3065 sign pairs of +2 on both parts
    magnitudes = model.lag_magnitudes(tx, obs)
    tied = [int(v) for v in np.nonzero(magnitudes == magnitudes.max())[0]]
    check(tied == [9, 10, 13, 14], f"tied lags {tied}")
    check(int(magnitudes.max()) == 6130, f"magnitude {magnitudes.max()}")
    best, magnitude = model.lag_search(tx, obs)
    check(best == 9, f"best lag {best}")
    print(f"    tie between {tied} gives lag {best}, magnitude {magnitude}")


@test
def floor_must_be_exceeded():
    tx, obs = tie_capture()
    for floor, from_search, lag_used in ((6130, False, 5), (6129, True, 9)):
        regs = model.Registers(lag=5, auto_lag=True, lag_floor=floor)
        result = model.run_iteration(tx, obs, regs)
        check((result.from_search, result.lag_used) == (from_search, lag_used),
              f"floor {floor}: from search {result.from_search}, lag {result.lag_used}")
    regs = model.Registers(lag=5, auto_lag=False, lag_floor=0)
    check(model.run_iteration(tx, obs, regs).lag_used == 5, "search lag used in manual mode")
    print("    magnitude 6130 takes the search lag above a floor of 6129, not at 6130")


@test
def threshold_and_sign_boundaries():
    # power exactly at T_1 belongs to segment 1
    x_raw = np.array([[16384, 0], [16368, 0], [0, -16384]])
    lane = model.front_end(x_raw, np.zeros_like(x_raw), (0, 0), model.THRESH_RESET)
    check(lane.segment.tolist() == [1, 0, 1], f"segments {lane.segment.tolist()}")

    # a zero sample has sign +1 in the lag search
    signs = model.sign_of(np.array([0, 1, -1, 32767, -32768]))
    check(signs.tolist() == [1, 1, -1, 1, -1], f"signs {signs.tolist()}")
    print("    power at T_1 is in segment 1, sgn(0) is +1")


# Update

@test
def update_matches_hand_values():
    coefs = [(16384, -8192), (100, -200), (32760, -32760)] + [(7, -7)] * 14
    sums = [(1000000, -393216), (3, 5), (-1000, 1000)] + [(0, 0)] * 14

    # conj(G)·R_1 = (8192, 106496) and conj(G)·R_2 = (-24576000, 8192000)
    new = model.update(coefs, sums, 18, 13)
    check(new[0] == (16388, -8193), f"G' {new[0]}")
    check(new[1] == (99, -213), f"c_1' {new[1]}")
    check(new[2] == (32767, -32768), f"c_2' {new[2]}")
    check(all(pair == (7, -7) for pair in new[3:]), "c_3' to c_16' moved")

    # a step of zero adds the whole correlation
    new = model.update(coefs, sums, 0, 0)
    check(new[0] == (32767, -32768), f"G' with mu0 = 0 {new[0]}")
    check(new[1] == (-8092, -32768), f"c_1' with mu = 0 {new[1]}")
    print("    rounding, saturation and a zero step match")


# Clip mask

def rail_mask(coefs, sums, mu0, mu):
    """A wrong mask that also flags a result on the rail, for the tests to reject."""
    new = model.update(coefs, sums, mu0, mu)
    return sum(1 << k for k, pair in enumerate(new) if any(v in (32767, -32768) for v in pair))


@test
def clip_mask_marks_each_part_and_sign():
    # G, coefficient 8 and coefficient 16, each part beyond each rail by one
    base = [(1000, -1000)] + [(0, 0)] * 16
    sums = [(0, 0)] * model.COEFS
    for index in (0, 8, 16):
        for part in (0, 1):
            for sign in (1, -1):
                coefs = [list(pair) for pair in base]
                target = [0, 0]
                target[part] = 32768 if sign > 0 else -32769
                if index == 0:
                    # gain: G + R_0 with mu0 = 0
                    sums = [(0, 0)] * model.COEFS
                    sums[0] = tuple(t - c for t, c in zip(target, coefs[0]))
                    mu0, mu = 0, 63
                else:
                    # cubic: c - conj(G)·R with G = 1 and mu = 0
                    coefs[0] = [1, 0]
                    sums = [(0, 0)] * model.COEFS
                    sums[index] = tuple(-t for t in target)
                    mu0, mu = 63, 0
                new, mask = model.update_with_mask(coefs, sums, mu0, mu)
                check(mask == 1 << index, f"coefficient {index} part {part} sign {sign}: mask {mask:05x}")
                check(new[index][part] == (32767 if sign > 0 else -32768), f"coefficient {index}: {new[index]}")
    print("    G, c_8 and c_16 set their own bit alone for I and Q at both rails")


@test
def clip_mask_leaves_rail_values():
    # arguments of exactly 32767 and -32768 are results, not clips
    coefs = [(32767, -32768)] + [(32767, -32768)] * 16
    sums = [(0, 0)] * model.COEFS
    new, mask = model.update_with_mask(coefs, sums, 63, 63)
    check(new == coefs and mask == 0, f"rail values gave mask {mask:05x}")
    check(rail_mask(coefs, sums, 63, 63) == model.SATURATED_BITS, "the wrong mask was not told apart")

    # one step beyond in the update's own rounding: rnd(-3, 1) = -1
    coefs = [(32767, 0)] + [(0, 0)] * 16
    sums = [(3, 0)] + [(0, 0)] * 16
    check(model.update_with_mask(coefs, sums, 1, 63)[1] == 0x00001, "G + rnd(3, 1) = 32769 not a clip")
    sums = [(-3, 0)] + [(0, 0)] * 16
    check(model.update_with_mask(coefs, sums, 1, 63)[1] == 0, "G + rnd(-3, 1) = 32766 a clip")
    print("    results on the rail give no bit, one LSB beyond gives one")


@test
def iteration_returns_clip_mask():
    problems = []
    case = make_cases.CASES[-1]
    paths = {kind: make_cases.CASES_DIR / f"{case.name}_{kind}.hex" for kind in ("tx", "obs", "regs", "status")}
    tx = [int(line, 16) for line in make_cases.read_lines(paths["tx"])]
    obs = [int(line, 16) for line in make_cases.read_lines(paths["obs"])]
    writes = [(int(line[:8], 16), int(line[8:], 16)) for line in make_cases.read_lines(paths["regs"])]
    regs = make_cases.registers_from_writes(writes)
    result = model.run_iteration(tx, obs, regs)

    # the placed parts: on or inside the rail at 1, 4; beyond at 5, 8, 15, 16; G with mu0 = 0
    check(result.clip_mask == 0x18121, f"clip mask {result.clip_mask:05x}")
    for lanes in (1, 2):
        partition = model.run_iteration(tx, obs, regs, view="partition", lanes=lanes)
        if partition.clip_mask != result.clip_mask:
            problems.append(f"{lanes} lane(s): mask {partition.clip_mask:05x}")
    check(not problems, ", ".join(problems))
    coefs = model.coef_words_to_pairs(regs.coefs)
    wrong = rail_mask(coefs, result.sums, regs.mu0, regs.mu)
    check(wrong != result.clip_mask, "the case does not tell a rail value from a clip")
    print(f"    case {case.name}: mask {result.clip_mask:05x} in both views, a rail-value mask gives {wrong:05x}")


@test
def saturated_masks_add_up():
    flags = model.SaturationStatus()
    flags.commit(0x00101)
    flags.commit(0)
    check((flags.saturated, flags.irq_status) == (0x00101, 0x5), f"after a clean commit {flags}")

    # a coefficient write is no commit; a clear takes only the enabled bytes
    flags.commit(0x10000)
    flags.clear_saturated(0x1FFFF, strobes=0b0010)
    check(flags.saturated == 0x10001, f"after a byte-1 clear {flags.saturated:05x}")
    flags.clear_irq(0x4)
    flags.commit(0)
    check(flags.irq_status == 0x1, f"SATURATE set by a clean commit: {flags.irq_status:x}")
    flags.clear_saturated(0x10001)
    check(flags.saturated == 0, "clear left bits")
    flags.commit(0x1)
    flags.reset()
    check((flags.saturated, flags.irq_status) == (0, 0), "core reset left status")
    print("    masks add up over clean commits, clears honour the strobes")


# Abandon count and identification (1.4)

class WrappingCount(model.AbandonCount):
    """Release 1.3's count, which wraps at 2^16."""

    def abandon(self):
        self.count = (self.count + 1) & 0xFFFF
        self.irq_status |= model.IRQ_ABANDON


def abandon_faults(count):
    faults = []
    for n in range(1, model.ABANDONS_MAX + 1):
        count.abandon()
        if count.count != n:
            return [f"abandon {n} reads {count.count}"]
    for n in range(model.ABANDONS_MAX + 1, model.ABANDONS_MAX + 9):
        count.clear_irq(model.IRQ_ABANDON)
        if count.irq_status & model.IRQ_ABANDON:
            faults.append(f"ABANDON still set after its clear before abandon {n}")
        count.abandon()
        if count.count != model.ABANDONS_MAX:
            faults.append(f"abandon {n} reads {count.count}, not {model.ABANDONS_MAX}")
        if not count.irq_status & model.IRQ_ABANDON:
            faults.append(f"abandon {n} left ABANDON clear")
    count.reset()
    if (count.count, count.irq_status) != (0, 0):
        faults.append(f"core reset left count {count.count}, status {count.irq_status:x}")
    return faults


@test
def abandon_count_saturates():
    faults = abandon_faults(model.AbandonCount())
    check(not faults, "; ".join(faults))
    wrapped = abandon_faults(WrappingCount())
    check(wrapped == ["abandon 65536 reads 0, not 65535"] + [f"abandon {n} reads {n - 65536}, not 65535"
                                                          for n in range(65537, 65544)],
          f"a wrapping count gave {wrapped}")
    print(f"    the count holds at {model.ABANDONS_MAX} and ABANDON is set by every abandon; a wrapping count is found")


@test
def id_reads_revision_2():
    values = {lanes: model.id_value(lanes) for lanes in (1, 2)}
    check(values == {1: 0x1D3C0126, 2: 0x1D3C0226}, f"ID {values}")
    check((values[2] >> 4) & 0xF == model.ID_REVISION == 2, f"revision {(values[2] >> 4) & 0xF}")
    print(f"    ID reads {values[2]:08x} at two lanes, {values[1]:08x} at one")


# Whole iteration

@test
def iteration_views_agree():
    tx, obs, gain, thresholds = random_capture(31)
    regs = model.Registers(lag=37, auto_lag=False, thresholds=tuple(thresholds), step=0x1A10,
                           coefs=(model.join_pair(*gain),) + tuple(range(1, 17)))
    reference = model.run_iteration(tx, obs, regs)
    for lanes in (1, 2):
        result = model.run_iteration(tx, obs, regs, view="partition", lanes=lanes)
        check(result.coef_words == reference.coef_words, f"{lanes} lane(s): coefficient words differ")
    check(reference.lag_used == 37 and not reference.from_search, "programmed lag not used")
    print(f"    COEF0 word {reference.coef_words[0]:08x}, LAG_RESULT {reference.lag_result:08x}")


# Closed loop

def convergence_faults(run):
    config = run.config
    faults = []
    lags = sorted({record.lag_used for record in run.records})
    if lags != [config.lag]:
        faults.append(f"lags used {lags}")
    if min(int(record.segments.min()) for record in run.records) == 0:
        faults.append("a capture left a segment empty")

    # error as the cubic set starts to move, against the mean of the last five
    settled = run.records[closed_loop.ACQUISITION_ITERATIONS - 1].error_db
    final = float(np.mean([record.error_db for record in run.records[-5:]]))
    print(f"    error ratio {run.records[0].error_db:.1f} dB at start, {settled:.1f} dB "
          f"after acquisition, {final:.1f} dB after {len(run.records)} iterations")
    if final > settled - LOOP_IMPROVEMENT_DB:
        faults.append(f"error ratio improved by {settled - final:.1f} dB")

    gain_error = run.gain_error()
    tap0_error = run.tap_error(8, config.target_tap0)
    tap1_error = run.tap_error(16, config.target_tap1)
    print(f"    G {run.final[0]} against {config.target_gain}, segment 7 taps off by "
          f"{100 * tap0_error:.0f}% and {100 * tap1_error:.0f}%")
    if gain_error >= LOOP_GAIN_TOLERANCE:
        faults.append(f"G off by {100 * gain_error:.1f}%")
    if tap0_error >= LOOP_TAP_TOLERANCE:
        faults.append(f"tap 0 segment 7 off by {100 * tap0_error:.0f}%")
    if tap1_error >= LOOP_TAP_TOLERANCE:
        faults.append(f"tap 1 segment 7 off by {100 * tap1_error:.0f}%")
    return faults


def check_convergence(phase):
    run = closed_loop.run_loop(closed_loop.LoopConfig(phase_deg=phase), LOOP_ITERATIONS)
    faults = convergence_faults(run)
    check(not faults, ", ".join(faults))


@test
def loop_converges_at_0_degrees():
    check_convergence(0)


@test
def loop_converges_at_90_degrees():
    check_convergence(90)


@test
def loop_converges_at_180_degrees():
    check_convergence(180)


@test
def wrong_sign_update_diverges():
    update = functools.partial(closed_loop.unrotated_update, gain_sign=-1)
    for phase in (0, 90, 180):
        config = closed_loop.LoopConfig(phase_deg=phase)
        run = closed_loop.run_loop(config, LOOP_ITERATIONS, update=update)
        start = run.records[0].error_db
        end = run.records[-1].error_db
        print(f"    {phase} degrees: error ratio {start:.1f} dB to {end:.1f} dB, G {run.final[0]}")
        check(run.gain_error() > 1.0, f"{phase} degrees: G off by only {100 * run.gain_error():.0f}%")
        check(end > start, f"{phase} degrees: error ratio fell")

        # the convergence criteria must reject this run
        faults = convergence_faults(run)
        check(faults, f"{phase} degrees: convergence criteria passed a diverging loop")


@test
def unrotated_update_diverges_off_zero_degrees():
    update = functools.partial(closed_loop.unrotated_update, gain_sign=1)
    for phase in (90, 180):
        config = closed_loop.LoopConfig(phase_deg=phase)
        run = closed_loop.run_loop(config, DIVERGE_ITERATIONS, update=update)
        lowest = min(record.error_db for record in run.records)
        end = run.records[-1].error_db
        print(f"    {phase} degrees: error ratio down to {lowest:.1f} dB, then {end:.1f} dB")
        check(end > lowest + LOOP_IMPROVEMENT_DB, f"{phase} degrees: error ratio rose by {end - lowest:.1f} dB")


# Directed case files

@test
def case_files_match_model():
    problems = make_cases.check(make_cases.CASES_DIR)
    check(not problems, "; ".join(problems))

    # one altered coefficient word must be reported
    with tempfile.TemporaryDirectory() as folder:
        copy = pathlib.Path(folder)
        for path in make_cases.CASES_DIR.glob("*.hex"):
            shutil.copy(path, copy / path.name)
        name = f"{make_cases.CASES[0].name}_coef.hex"
        lines = (copy / name).read_text().splitlines()
        lines[-1] = f"{int(lines[-1], 16) ^ 1:08x}"
        (copy / name).write_text("\n".join(lines) + "\n")
        problems = make_cases.check(copy)
        check(len(problems) == 1, f"altered copy gave {problems}")
    print(f"    {len(make_cases.CASES)} cases match, an altered word is reported")


def main():
    passed = 0
    failed = 0
    start = time.time()
    for function in TESTS:
        print(f"{function.__name__} ...", flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print("  pass", flush=True)
    print(f"elapsed {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
