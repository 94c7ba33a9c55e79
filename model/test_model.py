"""Unit tests of the reference model against plain re-computations."""

import dataclasses
import importlib.util
import math
import os
import time

import numpy as np
import pytest

import e5acq_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
_spec = importlib.util.spec_from_file_location("e5acq_signal", os.path.join(HERE, "signal.py"))
test_signal = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(test_signal)

FULL_SCALE = [(7, 7), (7, -8), (-8, 7), (-8, -8), (7, 0), (0, -8)]


# Plain re-implementations

def plain_rotate(i, q, angle):
    """Scalar rotator, written out step by step from the interface specification."""
    shifted = angle + 0x2000
    quadrant = (shifted >> 14) % 4
    residual = (shifted % 0x4000) - 0x2000
    x, y = i * 64, q * 64
    for _ in range(quadrant):
        x, y = y, -x
    z = -residual
    table = [8192, 4836, 2555, 1297, 651, 326, 163, 81]
    for step in range(8):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - table[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + table[step]
    limit = lambda value: max(-15, min(15, value))
    return limit((x * 39 + 2048) >> 12), limit((y * 39 + 2048) >> 12)


def plain_code(octal_1, octal_2, seed_1, seed_2, length):
    """Chips from bit lists, with the taps taken from the octal feedback polynomials."""
    def register_bits(octal, seed):
        polynomial = int(octal, 8)
        taps = [position - 1 for position in range(1, 15) if polynomial >> position & 1]
        state = [(seed >> bit) & 1 for bit in range(14)]
        out = []
        for _ in range(length):
            out.append(state[13])
            feedback = sum(state[tap] for tap in taps) % 2
            state = [feedback] + state[:13]
        return out
    first = register_bits(octal_1, seed_1)
    second = register_bits(octal_2, seed_2)
    return [1 if a == b else -1 for a, b in zip(first, second)]


def plain_code_nco(code_rate, epoch_len, samples):
    """Chip index and epoch flag per generator sample, by stepping the fraction."""
    fraction = 0
    chip = 0
    out = []
    previous_chip = None
    for _ in range(samples):
        out.append((chip, chip == 0 and previous_chip != 0))
        previous_chip = chip
        fraction += code_rate
        if fraction >= 1 << 32:
            fraction -= 1 << 32
            chip += 1
            if chip == epoch_len:
                chip = 0
    return out


# Scenario of one satellite

@dataclasses.dataclass
class Scenario:
    config: model.Config
    satellite: object
    samples: np.ndarray
    hypothesis: int
    hypotheses: int

    def expected_phase(self, run):
        return (run.collect_first - 1 + self.satellite.first_chip) % model.PILOT_LENGTH

    def expected_sign(self, run, side, millisecond):
        index = run.collect_first - 1 + millisecond + self.satellite.first_chip
        length = model.DATA_SECONDARY[side][1]
        return int(self.satellite.symbols[side][index // length] < 0)


def make_scenario(windows, amplitude, hypotheses=20, hypothesis=7, noise=2.0, seed=1, **fields):
    rng = np.random.default_rng(seed)
    carrier_a, carrier_b, code_rate = test_signal.doppler_words(1200.0)
    config = model.Config(carrier_a=carrier_a, carrier_b=carrier_b, code_rate=code_rate, epoch_len=128,
                          search_offset=300, dwell=1, windows=windows,
                          seeds=(0x3FFF, 0x1234, 0x3FFF, 0x0ACE, 0x3FFF, 0x2F01, 0x3FFF, 0x15B3),
                          pilot_a=test_signal.random_pilot(rng), pilot_b=test_signal.random_pilot(rng))
    config = dataclasses.replace(config, **fields)
    epochs = 2 * config.dwell + 2 + 100 * windows + 3
    first_chip = 150
    last = first_chip + epochs + 1
    symbols = (np.resize([1, 1, -1, 1, -1, -1, -1], last // 20 + 1), np.resize([1, -1, -1, 1, 1], last // 4 + 1))
    satellite = test_signal.Satellite(delay=config.search_offset + hypothesis, carrier=(carrier_a, carrier_b),
                                      phase=(0.4, 2.1), amplitude=amplitude, first_chip=first_chip,
                                      symbols=symbols, pilot=(config.pilot_a, config.pilot_b))
    starts = model.epoch_starts(config.code_rate, config.epoch_len, epochs + 1)
    total = config.search_offset + hypotheses + int(starts[epochs])
    samples = test_signal.generate(config, total, [satellite], noise=noise, seed=seed + 1)

    # Only the true hypothesis passes the detection threshold
    probe = model.run_once(dataclasses.replace(config, det_threshold=0xFFFFFFFF), samples, hypotheses)
    sums = probe.dwell_sums[0]
    others = np.delete(sums, hypothesis)
    assert sums[hypothesis] > others.max()
    config = dataclasses.replace(config, det_threshold=int(others.max()) + 1)
    return Scenario(config, satellite, samples, hypothesis, hypotheses)


# Rotator

def test_rotator_full_scale_every_quadrant():
    angles = np.arange(0, 65536, 7)
    for i, q in FULL_SCALE:
        x, y = model.rotate_phase(np.full(angles.size, i), np.full(angles.size, q), angles)
        for index in range(0, angles.size, 97):
            assert (x[index], y[index]) == plain_rotate(i, q, int(angles[index]))

        # Against an ideal rotation with the CORDIC gain and the 39/64 correction
        gain = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(8)) * 39 / 64
        turn = np.exp(-2j * np.pi * angles / 65536)
        ideal = (i + 1j * q) * turn * gain
        assert np.max(np.abs(x - ideal.real)) < 0.8
        assert np.max(np.abs(y - ideal.imag)) < 0.8


def test_rotator_quadrant_axes():
    # (7, 0) turned back by 0, 90, 180 and 270 degrees
    expected = {0x0000: (7, 0), 0x4000: (0, -7), 0x8000: (-7, 0), 0xC000: (0, 7)}
    for angle, result in expected.items():
        x, y = model.rotate_phase([7], [0], [angle])
        assert (int(x[0]), int(y[0])) == result


def test_rotator_gain_bound():
    angles = np.arange(65536)
    largest = 0
    for i, q in FULL_SCALE[:4]:
        x, y = model.rotate_phase(np.full(angles.size, i), np.full(angles.size, q), angles)
        largest = max(largest, int(np.abs(x).max()), int(np.abs(y).max()))

    # |(-8, -8)| x 1.6468 x 39/64 is 11.35, so 11 is the largest output and the
    # saturation at 15 is never reached by a valid sample
    assert largest == 11


def test_carrier_phase_per_sample():
    rng = np.random.default_rng(3)
    i, q = rng.integers(-8, 8, (2, 3000))
    for carrier in (0x12345678, 0xFFFD0000, 0x00008001):
        x, y = model.rotate(i, q, carrier, first_sample=1 << 20)
        for offset in range(i.size):
            phase = (((1 << 20) + offset) * carrier) % (1 << 32)
            assert (x[offset], y[offset]) == plain_rotate(int(i[offset]), int(q[offset]), phase >> 16)


# Codes

def test_lfsr_first_chips():
    seeds = (0x3FFF, 0x1A2B, 0x2C3D, 0x0F0F, 0x3FFF, 0x2001, 0x1111, 0x3EEE)
    polynomials = (("40503", "50661"), ("40503", "50661"), ("64021", "51445"), ("64021", "43143"))
    codes = model.primary_codes(seeds, 200)
    for code, (octal_1, octal_2) in enumerate(polynomials):
        expected = plain_code(octal_1, octal_2, seeds[2 * code], seeds[2 * code + 1], 200)
        assert codes[code].tolist() == expected


def test_code_nco_chips_and_flags():
    for code_rate, epoch_len in ((0x7EB851EC, 128), (0x80000000, 130), (0x8147AE14, 129)):
        samples = 2000
        stepped = plain_code_nco(code_rate, epoch_len, samples)
        chips = model.chip_count(np.arange(samples), code_rate) % epoch_len
        assert chips.tolist() == [chip for chip, _ in stepped]
        flags = [sample for sample, (_, flag) in enumerate(stepped) if flag]
        starts = model.epoch_starts(code_rate, epoch_len, len(flags))
        assert starts.tolist() == flags


# Dumps and priming

def brute_force_dump(config, samples, hypothesis, number):
    """Dump number m of one hypothesis, summed sample by sample."""
    codes = model.primary_codes(config.seeds, config.epoch_len)
    stepped = plain_code_nco(config.code_rate, config.epoch_len, len(samples))
    flags = [sample for sample, (_, flag) in enumerate(stepped) if flag]
    i_a, q_a, i_b, q_b = model.split_samples(samples)
    x_a, y_a = model.rotate(i_a, q_a, config.carrier_a)
    x_b, y_b = model.rotate(i_b, q_b, config.carrier_b)
    values = [0] * 8
    for generator in range(flags[number - 1], flags[number]):
        n = config.search_offset + hypothesis + generator
        chip = stepped[generator][0]
        a_i, a_q, b_i, b_q = (int(codes[code, chip]) for code in range(4))
        products = (a_i * x_a[n], a_i * y_a[n], a_q * x_a[n], a_q * y_a[n],
                    b_i * x_b[n], b_i * y_b[n], b_q * x_b[n], b_q * y_b[n])
        values = [total + int(product) for total, product in zip(values, products)]
    return values


def test_first_dump_after_start_is_one_epoch():
    scenario = make_scenario(1, (3.0, 3.0))
    traced = scenario.hypothesis + 2
    config = dataclasses.replace(scenario.config, debug=0x0002 | (traced << 8))
    run = model.run_once(config, scenario.samples[:4000], scenario.hypotheses)
    traces = run.stream(model.TRACE)
    assert [(words[0] >> 8) & 0xFF for words in traces][:3] == [1, 2, 3]
    assert run.dumps.values[traced, 0].tolist() == brute_force_dump(config, scenario.samples, traced, 1)
    assert traces[0] == model.trace_packet(1, traced, brute_force_dump(config, scenario.samples, traced, 1))


def test_first_dump_after_restart_is_discarded():
    first = make_scenario(1, (3.0, 3.0), hypothesis=4, seed=11)
    second = make_scenario(1, (3.0, 3.0), hypothesis=15, seed=12)
    config = dataclasses.replace(first.config, debug=0x0002 | (4 << 8), det_threshold=0xFFFFFFFF)
    gap = 2345
    samples = np.concatenate([first.samples[:gap], second.samples[:3000]])
    engine = model.Engine(first.hypotheses)
    engine.registers.update(dict(config.register_writes()))
    packets = engine.run(samples, gaps=[gap])

    before = [packet for packet in packets if packet.time < gap]
    after = [packet for packet in packets if packet.time > gap]
    assert [packet.words for packet in packets if packet.time == gap] == [model.event_packet(model.EVENT_GAP)]
    assert before and after

    # The restarted run numbers its dumps from 1, and dump 1 holds only samples after the gap
    restart = after[0].words
    assert (restart[0] >> 8) & 0xFF == 1
    assert restart == model.trace_packet(1, 4, brute_force_dump(config, samples[gap:], 4, 1))
    fresh = model.run_once(config, samples[gap:], first.hypotheses)
    assert [packet.words for packet in after] == [packet.words for packet in fresh.packets]


# Search

def test_selection_order_and_ties():
    sums = np.array([5, 9, 9, 1, 12, 9, 3, 9, 9, 9, 9, 9, 0])
    assert model.select_candidates(sums, 4) == [4, 1, 2, 5, 7, 8, 9, 10]
    assert model.select_candidates(sums, 13) == []
    assert model.select_candidates(sums, 12) == [4]


def test_dwell_sums_and_reports():
    scenario = make_scenario(1, (3.0, 3.0))
    config = dataclasses.replace(scenario.config, dwell=3, det_threshold=0xFFFFFFFF, debug=0x0001)
    run = model.run_once(config, scenario.samples[:5000], scenario.hypotheses)
    power = run.dumps.power()
    values = run.dumps.values.astype(np.int64)
    assert power[3, 1] == sum((int(value) // 256) ** 2 for value in values[3, 1])
    assert run.dwell_sums[1].tolist() == power[:, 3:6].sum(axis=1).tolist()
    reports = run.stream(model.DWELL)
    assert len(reports) == len(run.dwell_sums) * scenario.hypotheses
    assert reports[scenario.hypotheses + 2] == ((0xA5 << 24) | (1 << 16) | (1 << 8) | 2, int(run.dwell_sums[1][2]))


def test_unscanned_dwell():
    scenario = make_scenario(1, (3.0, 3.0))
    config = dataclasses.replace(scenario.config, det_threshold=0xFFFFFFFF, debug=0x0001)
    samples = scenario.samples[:5000]
    plain = model.run_once(config, samples, scenario.hypotheses)
    held = model.run_once(config, samples, scenario.hypotheses, unscanned=(1,))
    reports = plain.stream(model.DWELL)
    assert len(plain.dwell_sums) >= 3
    assert held.stream(model.DWELL) == reports[:scenario.hypotheses] + reports[2 * scenario.hypotheses:]
    assert [sums.tolist() for sums in held.dwell_sums] == [plain.dwell_sums[0].tolist()] + [
        sums.tolist() for sums in plain.dwell_sums[2:]]

    # The selection moves on to the dwell after the unscanned one
    config = dataclasses.replace(config, det_threshold=int(scenario.config.det_threshold))
    first = model.run_once(config, samples, scenario.hypotheses)
    later = model.run_once(config, samples, scenario.hypotheses, unscanned=(first.selecting_dwell,))
    assert later.selecting_dwell == first.selecting_dwell + 1
    assert later.collect_first == first.collect_first + config.dwell


def test_late_selection():
    scenario = make_scenario(1, (3.0, 3.0), debug=0x0001)
    config = scenario.config
    samples = scenario.samples
    hypotheses = scenario.hypotheses
    plain = model.run_once(config, samples, hypotheses)
    assert plain.selecting_dwell == 0

    # Dwell 0 reports but selects nothing, dwell 1 goes unscanned and dwell 2 selects
    late = model.run_once(config, samples, hypotheses, unscanned=(1,), late=(0,))
    every = model.run_once(dataclasses.replace(config, det_threshold=0xFFFFFFFF), samples, hypotheses).dwell_sums
    dwell_indices = [(words[0] >> 8) & 0xFF for words in late.stream(model.DWELL)]
    assert dwell_indices == [0] * hypotheses + [2] * hypotheses
    assert [sums.tolist() for sums in late.dwell_sums] == [every[0].tolist(), every[2].tolist()]
    assert late.selecting_dwell == 2
    assert late.candidates == model.select_candidates(every[2], config.det_threshold)
    assert late.candidates[0] == scenario.hypothesis
    assert late.collect_first == plain.collect_first + 2 * config.dwell

    # The path metrics start from the later first millisecond
    result = [words for words in late.stream(model.RESULT) if words[1] & 0x7F == scenario.hypothesis]
    assert len(result) == 1 and (result[0][1] >> 16) & 0x7F == scenario.expected_phase(late)

    # A late dwell that selects nothing anyway changes nothing
    quiet = dataclasses.replace(config, det_threshold=0xFFFFFFFF)
    quiet_late = model.run_once(quiet, samples, hypotheses, late=(0, 1))
    quiet_plain = model.run_once(quiet, samples, hypotheses)
    assert quiet_late.stream(model.DWELL) == quiet_plain.stream(model.DWELL)
    assert len(quiet_late.dwell_sums) > 2 and quiet_late.selecting_dwell is None


# Path metrics

def test_data_sign_states_follow_data():
    scenario = make_scenario(3, (3.0, 2.0), bm_shift=7)
    run = model.run_once(scenario.config, scenario.samples, scenario.hypotheses)
    assert run.candidates == [scenario.hypothesis]
    phase = scenario.expected_phase(run)
    for best in run.windows:
        last = (best.window + 1) * model.WINDOW_MS - 1
        for side in range(2):
            assert best.phase[0, side] == phase
            plus, minus = best.metrics[0, side, phase]
            assert plus != minus
            assert best.sign[0, side] == scenario.expected_sign(run, side, last)

    # The reported signs match the data of the window's last millisecond
    (result,) = run.stream(model.RESULT)
    window = (result[0] >> 8) & 0xFF
    last = (window + 1) * model.WINDOW_MS - 1
    assert (result[1] >> 16) & 0x7F == phase
    assert (result[1] >> 24) & 1 == scenario.expected_sign(run, 0, last)
    assert (result[1] >> 25) & 1 == scenario.expected_sign(run, 1, last)


def test_metric_update_by_hand():
    config = model.Config(pilot_a=(0b110, 0, 0, 0), pilot_b=(0, 0, 0, 0), bm_shift=2)
    engine = model.PathMetrics(config, 1)
    first = np.array([[[40, -8, 4, 36], [10, 10, -10, 10]]])
    second = np.array([[[-40, 8, -4, -36], [10, 10, -10, 10]]])
    engine.step(first)
    engine.step(second)

    # E5a, phase 0, millisecond 1: pilot chips 0 and 1 are +1 and -1, data chips -1 and +1
    term_pp = (-4 * 4 + -36 * 36) >> 2
    term_dd = (-40 * 40 + 8 * -8) >> 2
    term_dp_0 = (36 * 40 - 4 * -8) >> 2
    term_dp_1 = (-36 * -40 - -4 * 8) >> 2
    a = 1 * -1 * max(-5, min(5, term_pp))
    b = 1 * -1 * max(-5, min(5, term_dd))
    c_0 = 1 * -1 * max(-5, min(5, term_dp_0))
    c_1 = -1 * 1 * max(-5, min(5, term_dp_1))
    assert engine.metrics[0, 0, 0].tolist() == [c_0 + a + b + c_1, -c_0 + a + b - c_1]


def plain_metrics(history, config):
    """Path metrics of one candidate, phase by phase with scalar arithmetic."""
    pilots = [model.pilot_chips(config.pilot_a), model.pilot_chips(config.pilot_b)]
    secondary = [(0x842E9, 20), (0xE, 4)]
    metrics = np.zeros((2, 100, 2), dtype=np.int64)
    limit = lambda value: max(-5, min(5, value))
    for side in range(2):
        value, length = secondary[side]
        data = [-1 if value >> (length - 1 - chip) & 1 else 1 for chip in range(length)]
        for phase in range(100):
            plus = minus = 0
            for millisecond in range(len(history)):
                d_i, d_q, p_i, p_q = (int(byte) for byte in history[millisecond][side])
                if millisecond == 0:
                    term_pp = term_dd = 0
                else:
                    d_i0, d_q0, p_i0, p_q0 = (int(byte) for byte in history[millisecond - 1][side])
                    term_pp = p_i * p_i0 + p_q * p_q0
                    term_dd = d_i * d_i0 + d_q * d_q0
                term_dp = p_q * d_i - p_i * d_q
                index = millisecond + phase
                pilot_now = pilots[side][index % 100]
                pilot_before = pilots[side][(index - 1) % 100]
                a = pilot_now * pilot_before * limit(term_pp >> config.bm_shift)
                b = data[index % length] * data[(index - 1) % length] * limit(term_dd >> config.bm_shift)
                c = pilot_now * data[index % length] * limit(term_dp >> config.bm_shift)
                if index % length == 0 and millisecond > 0:
                    plus, minus = (max(plus + b, minus - b) + a + c, max(minus + b, plus - b) + a - c)
                else:
                    plus, minus = plus + a + b + c, minus + a + b - c
            metrics[side, phase] = plus, minus
    return metrics


def test_metrics_against_plain_loop():
    rng = np.random.default_rng(9)
    config = model.Config(pilot_a=test_signal.random_pilot(rng), pilot_b=test_signal.random_pilot(rng), bm_shift=5)
    history = rng.integers(-128, 128, (45, 2, 4))
    engine = model.PathMetrics(config, 1)
    for millisecond in range(len(history)):
        engine.step(history[None, millisecond])
    assert engine.metrics[0].tolist() == plain_metrics(history, config).tolist()


def test_terms_give_each_step():
    rng = np.random.default_rng(12)
    config = model.Config(pilot_a=test_signal.random_pilot(rng), pilot_b=test_signal.random_pilot(rng), bm_shift=4)
    history = rng.integers(-60, 60, (30, 2, 2, 4))
    engine = model.PathMetrics(config, 2)
    for millisecond in range(len(history)):
        a, b, c, boundary = engine.terms(history[millisecond])
        plus, minus = engine.metrics[..., 0].copy(), engine.metrics[..., 1].copy()
        engine.step(history[millisecond])
        assert np.abs(np.stack([a, b, c])).max() <= model.METRIC_STEP_LIMIT
        plus_next = np.where(boundary, np.maximum(plus + b, minus - b), plus + b) + a + c
        minus_next = np.where(boundary, np.maximum(minus + b, plus - b), minus + b) + a - c
        assert (engine.metrics[..., 0] == plus_next).all() and (engine.metrics[..., 1] == minus_next).all()


def test_data_scale_changes_data_alone():
    rng = np.random.default_rng(13)
    config = model.Config(epoch_len=128, pilot_a=test_signal.random_pilot(rng), pilot_b=test_signal.random_pilot(rng))
    symbols = (np.resize([1, -1, -1], 40), np.resize([1, 1, -1], 40))
    full = test_signal.Satellite(delay=40, amplitude=(2.0, 3.0), first_chip=100, symbols=symbols,
                                 pilot=(config.pilot_a, config.pilot_b))
    quiet = dataclasses.replace(full, data_scale=(0.5, 0.0))
    for scale, plain, scaled in zip((0.5, 0.0), test_signal.baseband(full, config, 3000),
                                    test_signal.baseband(quiet, config, 3000)):
        assert np.allclose(scaled.real, scale * plain.real)
        assert np.allclose(scaled.imag, plain.imag)
        assert np.abs(plain.imag).min() > 0


def test_best_ties_go_to_lower_phase_then_plus():
    engine = model.PathMetrics(model.Config(), 1)
    engine.metrics[0, 0, :, :] = -50
    engine.metrics[0, 0, 9] = (30, 70)
    engine.metrics[0, 0, 4] = (70, 10)
    engine.metrics[0, 1, :, :] = -50
    engine.metrics[0, 1, 6] = (20, 20)
    engine.metrics[0, 1, 8] = (20, 20)
    best = engine.best(0)
    assert (best.phase[0, 0], best.sign[0, 0], best.metric[0, 0]) == (4, 0, 70)
    assert (best.phase[0, 1], best.sign[0, 1], best.metric[0, 1]) == (6, 0, 20)


def test_strong_candidate_twenty_windows():
    scenario = make_scenario(20, (3.0, 3.0), hypotheses=110, hypothesis=60, seed=5)
    begin = time.monotonic()
    run = model.run_once(scenario.config, scenario.samples, scenario.hypotheses)
    assert time.monotonic() - begin < 30
    assert len(run.windows) == 20 and run.ended
    phase = scenario.expected_phase(run)
    previous = np.zeros(2)
    for best in run.windows:
        assert best.phase[0].tolist() == [phase, phase]
        assert np.all(np.abs(best.metrics) <= 30000)
        assert np.all(best.metric[0] > previous + 1000)
        previous = best.metric[0]

        # Every losing phase stays far behind the true epoch
        losing = np.delete(best.metrics[0].max(axis=-1), phase, axis=-1).max(axis=-1)
        assert np.all(losing < 0.6 * best.metric[0])
    assert np.all(run.windows[-1].metric[0] > 25000)
    assert np.all(run.windows[-1].metric[0] - losing > 10000)
    (result,) = run.stream(model.RESULT)
    assert result[1] & 0x7F == scenario.hypothesis and (result[1] >> 16) & 0x7F == phase


def test_unequal_sidebands_twenty_windows():
    scenario = make_scenario(20, (3.0, 1.1), hypothesis=12, seed=7, bm_shift=7, pm_threshold=2500)
    run = model.run_once(scenario.config, scenario.samples, scenario.hypotheses)
    phase = scenario.expected_phase(run)
    final = run.windows[-1].metric[0]
    assert final[0] > 2 * final[1]
    assert run.windows[-1].phase[0].tolist() == [phase, phase]

    # E5b reaches the threshold windows after E5a; the candidate is reported then, once
    (result,) = run.stream(model.RESULT)
    window = (result[0] >> 8) & 0xFF
    assert window >= 2
    assert model.to_signed(result[2], 32) >= 2500 and model.to_signed(result[3], 32) >= 2500
    assert run.windows[window - 1].metric[0, 1] < 2500
    assert (result[1] >> 16) & 0x7F == phase
    assert model.event_packet(model.EVENT_DONE) == run.packets[-1].words


# Packets and registers

def test_trace_packing():
    values = [1, -1, 0x7FFFF, -0x80000, 5, 0, -2, 3]
    words = model.trace_packet(300, 17, values)
    packed = sum(word << (32 * index) for index, word in enumerate(words[1:]))
    assert words[0] == 0xA6052C11
    for index, value in enumerate(values):
        assert model.to_signed(packed >> (20 * index), 20) == value


def test_registers_reset_and_ranges():
    engine = model.Engine(hypotheses=90)
    assert engine.read(0x02) == 0x80000000 and engine.read(0x03) == 10230 and engine.read(0x06) == 20
    assert engine.read(0x30) == 90
    replies = engine.execute([0x01030300, 127, 16384, 0x4080])
    assert replies == [model.error_packet(4, 0x03), model.error_packet(4, 0x05)]
    assert engine.read(0x03) == 10230 and engine.read(0x04) == 16384 and engine.read(0x05) == 1
    replies = engine.execute([0x01050100, 0x80, 0x01300100, 1, 0x011F0100, 1, 0x01000000, 0x09000000])
    assert replies == [model.error_packet(4, 0x05), model.error_packet(3, 0x30), model.error_packet(3, 0x1F),
                       model.error_packet(2, 0x01), model.error_packet(1, 0x09)]
    assert engine.execute([0x02300000]) == [((0xA1 << 24) | (1 << 16) | 0x30, 90)]
    assert engine.execute([0x01100100, 0xFFFFFFFF]) == [] and engine.read(0x10) == 0x3FFF
    assert engine.command_errors == 7


@pytest.mark.parametrize("register, good, bad", [
    (0x02, (0x7EB851EC, 0x8147AE14), (0x7EB851EB, 0x8147AE15)),
    (0x05, (1, 64), (0, 65)),
    (0x06, (1, 20), (0, 21)),
    (0x09, (0, 12), (13, 15)),
])
def test_register_limits(register, good, bad):
    engine = model.Engine()
    for value in good:
        assert engine.write(register, value) is None and engine.read(register) == value
    for value in bad:
        assert engine.write(register, value) == model.ERR_RANGE and engine.read(register) == good[-1]


def test_abort_start_and_status():
    scenario = make_scenario(1, (3.0, 3.0))
    engine = model.Engine(scenario.hypotheses)
    assert engine.execute(model.write_packets(scenario.config)) == []
    assert engine.execute([0x03000000]) == []
    assert engine.execute([0x03000000]) == [model.error_packet(model.ERR_BUSY, 0x03)]

    # Aborted in collection: EVENT code 2 is the run's last packet and its only event
    packets = engine.run(scenario.samples[:3000], abort=True)
    assert [packet.words for packet in packets if packet.kind == model.EVENT] == [model.event_packet(2)]
    assert packets[-1].words == model.event_packet(2)
    status = engine.execute([0x05000000])[0]
    assert status[:7] == (0xA0070000, 0, 3000, 0, 0, 1, 1)

    # A run that ends by itself sends EVENT code 0 and nothing after it
    engine.execute([0x03000000])
    packets = engine.run(scenario.samples, abort=True)
    assert [packet.words for packet in packets if packet.kind == model.EVENT] == [model.event_packet(0)]
    assert packets[-1].words == model.event_packet(0)
