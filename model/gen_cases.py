#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/NAME/ from the reference model."""

import argparse
import dataclasses
import importlib.util
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

import e5acq_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# A stream ends this many samples after the last dump it must produce, so the
# rotator and bank pipelines can flush while no later dump is reached.
FLUSH_SAMPLES = 128

# info.hex word 4: the testbench sends ABORT once the first stream has been sent
ABORT_AFTER_STREAM = 1

# Code delay of hypothesis 0 in the restart, metrics and stale cases. The generator idles for this
# many samples at every start, so a short delay saves simulation time in the runs that send these
# streams over and over. The workload keeps its random delay of thousands of samples.
SHORT_OFFSET = 300


def load_signal():
    """Load signal.py by path, because its name is also a standard module that pytest imports first."""
    spec = importlib.util.spec_from_file_location("e5acq_signal", os.path.join(HERE, "signal.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


test_signal = load_signal()


class CaseError(Exception):
    pass


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, int(word)))


def engine_for(config, hypotheses):
    """Engine configured through its own command decoder, as the testbench will do it."""
    engine = model.Engine(hypotheses)
    commands = model.write_packets(config)
    replies = engine.execute(commands)
    if replies:
        raise CaseError("configuration rejected: %s" % [hex(word) for reply in replies for word in reply])
    if engine.config != config:
        raise CaseError("command words do not load the intended configuration")
    return engine, commands


def stream_end(config, last_number):
    """Sample count that holds dump last_number of every hypothesis and no later dump, for any H."""
    starts = model.epoch_starts(config.code_rate, config.epoch_len, last_number + 2)
    last_dump = config.search_offset + model.MAX_HYPOTHESES - 1 + int(starts[last_number])
    next_dump = config.search_offset + int(starts[last_number + 1])
    end = last_dump + 1 + FLUSH_SAMPLES
    if end > next_dump:
        raise CaseError("epoch too short for the flush margin")
    return end


def collection_end(config, selecting_dwell):
    last = (selecting_dwell + 1) * config.dwell + 2 + model.WINDOW_MS * config.windows - 1
    return stream_end(config, last)


def random_seeds(rng):
    """Register 1 all ones and a random register 2 per code, as the Galileo codes are built."""
    seeds = []
    for _ in range(4):
        seeds += [0x3FFF, int(rng.integers(1, 0x4000))]
    return tuple(seeds)


def random_symbols(rng, satellite_epochs, first_chip):
    count = first_chip + satellite_epochs + 2
    return (1 - 2 * rng.integers(0, 2, count // 20 + 2), 1 - 2 * rng.integers(0, 2, count // 4 + 2))


def dwell_threshold(sums, wanted):
    """Threshold half-way between the wanted hypotheses and the strongest other one."""
    others = np.delete(sums, wanted)
    low = int(min(sums[wanted]))
    high = int(others.max())
    if low <= high:
        raise CaseError("wanted hypotheses %s do not stand out (min %d, other max %d)" % (wanted, low, high))
    return (low + high + 1) // 2


def search_sums(config, samples, hypotheses):
    probe = dataclasses.replace(config, det_threshold=0xFFFFFFFF, debug=0)
    return model.run_once(probe, samples, hypotheses).dwell_sums


def satellite(config, rng, hypothesis, amplitude, epochs):
    carrier = (config.carrier_a, config.carrier_b)
    first_chip = int(rng.integers(100, 200))
    return test_signal.Satellite(
        delay=config.search_offset + hypothesis,
        carrier=carrier,
        phase=tuple(rng.uniform(-np.pi, np.pi, 2)),
        amplitude=amplitude,
        first_chip=first_chip,
        symbols=random_symbols(rng, epochs, first_chip),
        pilot=(config.pilot_a, config.pilot_b),
    )


def base_config(rng, range_rate, **fields):
    carrier_a, carrier_b, code_rate = test_signal.doppler_words(range_rate)
    config = model.Config(
        carrier_a=carrier_a,
        carrier_b=carrier_b,
        code_rate=code_rate,
        epoch_len=128,
        search_offset=int(rng.integers(0, 20000)),
        seeds=random_seeds(rng),
        pilot_a=test_signal.random_pilot(rng),
        pilot_b=test_signal.random_pilot(rng),
    )
    return dataclasses.replace(config, **fields)


def expect_words(packets):
    return [word for packet in packets for word in packet.words]


def kinds(packets):
    counts = {}
    for packet in packets:
        name = model.TYPE_NAMES.get(packet.kind, hex(packet.kind))
        counts[name] = counts.get(name, 0) + 1
    return counts


# Cases

def case_workload(hypotheses):
    rng = np.random.default_rng(101)
    true_hypothesis = 23
    config = base_config(rng, -1850.0, dwell=2, windows=2, debug=0x0003 | (true_hypothesis << 8))
    epochs = 2 * config.dwell + 2 + 200 + 2
    total = collection_end(config, 0)
    sky = [satellite(config, rng, true_hypothesis, (4.0, 3.5), epochs + 20)]
    samples = test_signal.generate(config, total, sky, noise=2.0, seed=102)

    sums = search_sums(config, samples, hypotheses)[0]
    wanted = [true_hypothesis - 1, true_hypothesis, true_hypothesis + 1]
    config = dataclasses.replace(config, det_threshold=dwell_threshold(sums, wanted))
    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples)
    run = engine.runs[-1]
    if sorted(run.candidates) != wanted or run.selecting_dwell != 0:
        raise CaseError("workload selected %s in dwell %s" % (run.candidates, run.selecting_dwell))
    if not run.stream(model.RESULT) or not run.ended:
        raise CaseError("workload has no result")
    return dict(commands=commands, samples=samples, expect=packets, run=run)


def case_restart(hypotheses):
    rng = np.random.default_rng(201)
    config = base_config(rng, 730.0, search_offset=SHORT_OFFSET, dwell=1, windows=1, debug=0x0001)
    epochs = 2 * config.dwell + 2 + 100 + 2
    total = collection_end(config, 0)
    first = [satellite(config, rng, 8, (4.0, 4.0), epochs + 20)]
    second = [satellite(config, rng, 41, (4.0, 4.0), epochs + 20)]
    samples = test_signal.generate(config, total, first, noise=2.0, seed=202)
    samples2 = test_signal.generate(config, total, second, noise=2.0, seed=203)

    sums_1 = search_sums(config, samples, hypotheses)[0]
    sums_2 = search_sums(config, samples2, hypotheses)[0]
    threshold = max(dwell_threshold(sums_1, [7, 8, 9]), dwell_threshold(sums_2, [40, 41, 42]))
    config = dataclasses.replace(config, det_threshold=threshold, debug=0x0003 | (41 << 8))
    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples)
    if not engine.runs[-1].ended or 8 not in engine.runs[-1].candidates:
        raise CaseError("restart: first stream does not find its satellite")
    engine_2, _ = engine_for(config, hypotheses)
    packets_2 = engine_2.run(samples2)
    run = engine_2.runs[-1]
    if 41 not in run.candidates or not run.stream(model.RESULT):
        raise CaseError("restart: second stream does not find its satellite")

    # The same run without its first sample, for an ADC reset whose first sample after the release is discarded
    engine_3, _ = engine_for(config, hypotheses)
    packets_3 = engine_3.run(samples2[1:])
    if not engine_3.runs[-1].ended or expect_words(packets_3) == expect_words(packets_2):
        raise CaseError("restart: the run without its first sample does not differ")
    return dict(commands=commands, samples=samples, expect=packets, samples2=samples2, expect2=packets_2,
                expect2_late=packets_3, run=run)


def case_metrics(hypotheses):
    rng = np.random.default_rng(301)
    true_hypothesis = 31
    config = base_config(rng, 2400.0, search_offset=SHORT_OFFSET, dwell=2, windows=2, bm_shift=8,
                         pm_threshold=0x7FFF, debug=0x0001)
    epochs = 2 * config.dwell + 2 + 200 + 2
    total = collection_end(config, 0)
    sky = [satellite(config, rng, true_hypothesis, (4.0, 1.6), epochs + 20)]
    samples = test_signal.generate(config, total, sky, noise=1.8, seed=302)

    sums = search_sums(config, samples, hypotheses)[0]
    wanted = [true_hypothesis - 1, true_hypothesis, true_hypothesis + 1]
    config = dataclasses.replace(config, det_threshold=dwell_threshold(sums, wanted))

    # Threshold reached by the weaker E5b only in window 1
    probe = model.run_once(config, samples, hypotheses)
    candidate = probe.candidates.index(true_hypothesis)
    e5b = [int(window.metric[candidate, 1]) for window in probe.windows]
    e5a = [int(window.metric[candidate, 0]) for window in probe.windows]
    threshold = (e5b[0] + e5b[1]) // 2
    if not (e5b[0] < threshold <= e5a[0] and 2 * e5a[-1] > 3 * e5b[-1]):
        raise CaseError("metrics: sidebands not unequal enough (E5a %s, E5b %s)" % (e5a, e5b))
    config = dataclasses.replace(config, pm_threshold=threshold)

    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples)
    run = engine.runs[-1]
    results = [words for words in run.stream(model.RESULT) if words[1] & 0x7F == true_hypothesis]
    if len(results) != 1 or (results[0][0] >> 8) & 0xFF != 1:
        raise CaseError("metrics: true hypothesis not reported in window 1")
    return dict(commands=commands, samples=samples, expect=packets, run=run)


def full_scale(chips):
    return np.where(chips > 0, 7, -8)


def code_pattern(config, total, delay):
    """Full-scale samples that follow the four codes of one code delay."""
    codes = model.primary_codes(config.seeds, config.epoch_len)
    count = model.chip_count(np.arange(total) - delay, config.code_rate)
    chips = codes[:, count % config.epoch_len]
    return test_signal.pack(*(full_scale(chips[code]) for code in range(4)))


def case_fullscale(hypotheses):
    rng = np.random.default_rng(401)
    traced = 3

    # 32 dumps of 2,048 samples pass every value of phi[31:16] once on each sideband
    config = base_config(rng, 0.0, carrier_a=0x00010000, carrier_b=0xFFFD0000, code_rate=0x80000000,
                         epoch_len=1024, search_offset=0, dwell=32, det_threshold=0xFFFFFFFF,
                         debug=0x0003 | (traced << 8))
    total = stream_end(config, config.dwell)
    samples = code_pattern(config, total, traced)
    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples, abort=True)
    run = engine.runs[-1]
    if len(run.stream(model.TRACE)) != config.dwell or len(run.dwell_sums) != 1:
        raise CaseError("fullscale: wrong number of traces or dwells")
    return dict(commands=commands, samples=samples, expect=packets, run=run, value=ABORT_AFTER_STREAM)


def case_max_epoch(hypotheses):
    rng = np.random.default_rng(501)
    config = base_config(rng, 0.0, carrier_a=0, carrier_b=0, code_rate=0x80000000, epoch_len=16383,
                         search_offset=0, dwell=1, windows=1, debug=0x0003)
    total = stream_end(config, 1)
    samples = code_pattern(config, total, 0)
    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples, abort=True)
    run = engine.runs[-1]
    if len(run.stream(model.TRACE)) != 1 or run.candidates[:1] != [0]:
        raise CaseError("max_epoch: hypothesis 0 not traced or not selected")
    return dict(commands=commands, samples=samples, expect=packets, run=run, value=ABORT_AFTER_STREAM)


def case_stale(hypotheses):
    rng = np.random.default_rng(601)
    first_hypothesis = 12
    second_hypothesis = 37
    config = base_config(rng, -320.0, search_offset=SHORT_OFFSET, dwell=1, windows=1,
                         debug=0x0003 | (first_hypothesis << 8))
    epochs = 2 * config.dwell + 2 + 100 + 2
    total = collection_end(config, 0)
    first = [satellite(config, rng, first_hypothesis, (4.0, 4.0), epochs + 20)]
    second = [satellite(config, rng, second_hypothesis, (4.0, 4.0), epochs + 20)]

    # The first stream stops half-way through the epoch after dump 5
    starts = model.epoch_starts(config.code_rate, config.epoch_len, 8)
    cut = config.search_offset + int(starts[5] + starts[6]) // 2
    samples = test_signal.generate(config, cut, first, noise=2.0, seed=602)
    samples2 = test_signal.generate(config, total, second, noise=2.0, seed=603)

    sums_1 = search_sums(config, samples, hypotheses)[0]
    sums_2 = search_sums(config, samples2, hypotheses)[0]
    wanted_1 = [first_hypothesis + step for step in (-1, 0, 1)]
    wanted_2 = [second_hypothesis + step for step in (-1, 0, 1)]
    threshold = max(dwell_threshold(sums_1, wanted_1), dwell_threshold(sums_2, wanted_2))
    config = dataclasses.replace(config, det_threshold=threshold)
    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples, abort=True)
    engine_2, _ = engine_for(config, hypotheses)
    packets_2 = engine_2.run(samples2)
    run = engine_2.runs[-1]
    if second_hypothesis not in run.candidates or first_hypothesis in run.candidates:
        raise CaseError("stale: second run selected %s" % run.candidates)
    return dict(commands=commands, samples=samples, expect=packets, samples2=samples2, expect2=packets_2,
                run=run, value=ABORT_AFTER_STREAM)


def close_decisions(config, run, candidate, side, phase):
    """Symbol boundaries of one phase in window 0 whose add-compare-select is decided by two or less,
    with a data term b of odd value. The engine's units compare against twice b, so these are the
    decisions that a wrong low bit of b turns."""
    engine = model.PathMetrics(config, len(run.candidates))
    count = 0
    for millisecond in range(model.WINDOW_MS):
        bytes_now = run.history[:, millisecond]
        _, term_b, _, boundary = engine.terms(bytes_now)
        plus, minus = (int(value) for value in engine.metrics[candidate, side, phase])
        b = int(term_b[candidate, side, phase])
        if boundary[side, phase] and b % 2 and min(abs(plus - minus + 2 * b), abs(minus - plus + 2 * b)) <= 2:
            count += 1
        engine.step(bytes_now)
    return count


def case_candidates(hypotheses):
    rng = np.random.default_rng(701)
    quiet_dwells = 2
    config = base_config(rng, 900.0, search_offset=int(rng.integers(200, 400)), dwell=1, windows=1, hist_shift=4,
                         bm_shift=8, debug=0x0001)
    epochs = 2 * config.dwell + 2 + 100 + quiet_dwells + 120

    # Eight satellites whose epoch phases fall on different pm_acs units (phase mod 25),
    # the last one with a weak E5a
    spots = [3, 9, 15, 21, 27, 33, 39, 45]
    phases = [29, 5, 61, 89, 52, 33, 19, 74]
    amplitudes = [(1.7, 1.4), (2.5, 2.4), (2.4, 2.5), (2.3, 2.3), (2.2, 2.2), (2.1, 2.2), (2.0, 2.1), (1.2, 2.6)]
    collect_first = (quiet_dwells + 1) * config.dwell + 2
    sky = []
    for hypothesis, phase, amplitude in zip(spots, phases, amplitudes):
        source = satellite(config, rng, hypothesis, amplitude, epochs)
        source.first_chip = 100 + (phase - collect_first + 1) % 100
        sky.append(source)

    # The satellite at 9, on the unit of phase 5, sends almost no E5b data. Its E5b terms b and c
    # then stay near zero, and its metrics meet symbol boundaries close to ties.
    tie_spot = 9
    sky[spots.index(tie_spot)].data_scale = (1.0, 0.08)

    # Noise alone until the epoch of dwell quiet_dwells, so that the first dwells select nothing
    total = collection_end(config, quiet_dwells)
    samples = test_signal.generate(config, total, sky, noise=1.0, seed=702)
    noise_only = test_signal.generate(config, total, [], noise=1.0, seed=703)
    starts = model.epoch_starts(config.code_rate, config.epoch_len, quiet_dwells + 1)
    quiet_end = config.search_offset + int(starts[quiet_dwells])
    samples[:quiet_end] = noise_only[:quiet_end]

    # Detection threshold above every noise dwell, with more than eight hypotheses passing
    sums = search_sums(config, samples, hypotheses)
    noise_max = max(int(dwell_sums.max()) for dwell_sums in sums[:quiet_dwells])
    ranked = sorted((int(value) for value in sums[quiet_dwells]), reverse=True)
    if ranked[8] <= noise_max or sorted(np.argsort(-sums[quiet_dwells], kind="stable")[:8]) != spots:
        raise CaseError("candidates: satellites do not stand out (ranked %s, noise %d)" % (ranked[:10], noise_max))
    config = dataclasses.replace(config, det_threshold=noise_max + 1)

    # Path-metric threshold one above the weak E5a, so that any rise of that metric reports it
    probe = model.run_once(config, samples, hypotheses)
    weak = probe.candidates.index(spots[-1])
    metrics = probe.windows[0].metric
    others = [int(metrics[index, side]) for index in range(8) if index != weak for side in range(2)]
    if not int(metrics[weak, 0]) < min(others) or int(metrics[weak, 1]) < min(others):
        raise CaseError("candidates: weak E5a does not fall between the metrics (%s)" % metrics.tolist())
    config = dataclasses.replace(config, pm_threshold=int(metrics[weak, 0]) + 1)

    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples)
    run = engine.runs[-1]
    reported = sorted(words[1] & 0x7F for words in run.stream(model.RESULT))
    found = sorted((words[1] >> 16) & 0x7F for words in run.stream(model.RESULT))
    if run.selecting_dwell != quiet_dwells or reported != spots[:-1] or found != sorted(phases[:-1]) or not run.ended:
        raise CaseError("candidates: dwell %s, reported %s at phases %s" % (run.selecting_dwell, reported, found))
    close = close_decisions(config, run, run.candidates.index(tie_spot), 1, phases[spots.index(tie_spot)])
    if close < 4:
        raise CaseError("candidates: %d close E5b decisions on the path of the satellite at %d" % (close, tie_spot))
    return dict(commands=commands, samples=samples, expect=packets, run=run)


def case_held(hypotheses):
    rng = np.random.default_rng(801)
    quiet_dwells = 1
    hypothesis = 52
    config = base_config(rng, -1300.0, search_offset=int(rng.integers(200, 400)), dwell=1, windows=1, debug=0x0001)
    epochs = 2 * config.dwell + 2 + 100 + quiet_dwells + 120

    # Noise alone in dwell 0, so that its scan selects nothing, and a satellite from dwell 1 on.
    # The stream runs long enough for a selection as late as dwell 3.
    total = collection_end(config, quiet_dwells + 2)
    sky = [satellite(config, rng, hypothesis, (3.0, 3.0), epochs)]
    samples = test_signal.generate(config, total, sky, noise=2.0, seed=802)
    noise_only = test_signal.generate(config, total, [], noise=2.0, seed=803)
    starts = model.epoch_starts(config.code_rate, config.epoch_len, quiet_dwells + 5)
    quiet_end = config.search_offset + int(starts[quiet_dwells])
    samples[:quiet_end] = noise_only[:quiet_end]

    # Threshold that selects the same three hypotheses in dwells 1 to 3
    sums = search_sums(config, samples, hypotheses)
    wanted = [hypothesis - 1, hypothesis, hypothesis + 1]
    threshold = max(dwell_threshold(sums[dwell], wanted) for dwell in (1, 2, 3))
    if threshold <= int(sums[0].max()):
        raise CaseError("held: dwell 0 passes the threshold")
    for dwell in (1, 2, 3):
        if sorted(model.select_candidates(sums[dwell], threshold)) != wanted:
            raise CaseError("held: dwell %d does not select %s alone" % (dwell, wanted))
    config = dataclasses.replace(config, det_threshold=threshold)

    # A reply held from before dwell 0 closes until after dwell 1 closes leaves dwell 1 unscanned
    engine, commands = engine_for(config, hypotheses)
    packets = engine.run(samples, unscanned=(1,))
    run = engine.runs[-1]

    # Held from before dwell 1 closes until after dwell 2 has closed, the scan of dwell 1 ends after
    # the epoch that collection would skip, so its selection is dropped and dwell 2 goes unscanned
    engine_late, _ = engine_for(config, hypotheses)
    packets_late = engine_late.run(samples, unscanned=(2,), late=(1,))
    run_late = engine_late.runs[-1]

    engine_plain, _ = engine_for(config, hypotheses)
    packets_plain = engine_plain.run(samples)
    plain = engine_plain.runs[-1]
    for name, selected, dwell in (("plain", plain, 1), ("held", run, 2), ("late", run_late, 3)):
        if selected.selecting_dwell != dwell or sorted(selected.candidates) != wanted:
            raise CaseError("held: %s run selects %s in dwell %s" % (name, selected.candidates,
                                                                     selected.selecting_dwell))
        if not selected.stream(model.RESULT) or not selected.ended:
            raise CaseError("held: %s run has no result" % name)

    # Run samples at which the holds start and end, near the close of a dwell
    closes = [config.search_offset + hypotheses - 1 + int(starts[dwell + 1]) for dwell in range(4)]
    hold = (closes[0] - 100, closes[1] + 40)
    if hold[1] + 100 > config.search_offset + int(starts[3]):
        raise CaseError("held: no room between the close of dwell 1 and the next dump")
    hold_select = (closes[1] - 100, closes[2] + 20)
    if hold_select[1] + 150 > closes[3]:
        raise CaseError("held: the late scan of dwell 1 runs into the close of dwell 3")

    # First dump of epoch 3, the epoch that collection skips after dwell 1
    skipped = config.search_offset + int(starts[3])
    return dict(commands=commands, samples=samples, expect=packets, expect2=packets_plain,
                expect3=packets_late, run=run, hold=hold, hold_select=hold_select, skipped=skipped)


CASES = {
    "workload": case_workload,
    "restart": case_restart,
    "metrics": case_metrics,
    "fullscale": case_fullscale,
    "max_epoch": case_max_epoch,
    "stale": case_stale,
    "candidates": case_candidates,
    "held": case_held,
}


def write_case(root, name, case, hypotheses):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    for stale_file in ("samples2.hex", "expect2.hex", "expect2_late.hex", "expect3.hex"):
        path = os.path.join(folder, stale_file)
        if os.path.exists(path):
            os.remove(path)
    expect = expect_words(case["expect"])
    if not expect:
        raise CaseError("%s: empty expect stream" % name)
    info = [0] * 16
    info[0] = len(case["samples"])
    info[1] = len(expect)
    info[2] = hypotheses
    info[3] = len(case["commands"])
    info[4] = case.get("value", 0)
    write_hex(os.path.join(folder, "commands.hex"), case["commands"], 8)
    write_hex(os.path.join(folder, "samples.hex"), case["samples"], 4)
    write_hex(os.path.join(folder, "expect.hex"), expect, 8)
    if "samples2" in case:
        info[6] = len(case["samples2"])
        write_hex(os.path.join(folder, "samples2.hex"), case["samples2"], 4)
    if "expect2" in case:
        expect2 = expect_words(case["expect2"])
        info[7] = len(expect2)
        write_hex(os.path.join(folder, "expect2.hex"), expect2, 8)
    if "expect2_late" in case:
        expect2_late = expect_words(case["expect2_late"])
        info[8] = len(expect2_late)
        write_hex(os.path.join(folder, "expect2_late.hex"), expect2_late, 8)
    if "hold" in case:
        info[9], info[10] = case["hold"]
        info[11], info[12] = case["hold_select"]
        info[14] = case["skipped"]
    if "expect3" in case:
        expect3 = expect_words(case["expect3"])
        info[13] = len(expect3)
        write_hex(os.path.join(folder, "expect3.hex"), expect3, 8)
    write_hex(os.path.join(folder, "info.hex"), info, 8)
    summary = "%-10s samples %6d  expect %5d %s" % (name, info[0], info[1], kinds(case["expect"]))
    if "samples2" in case:
        summary += "\n%-10s samples2 %5d  expect2 %4d %s" % ("", info[6], info[7], kinds(case["expect2"]))
    elif "expect2" in case:
        summary += "\n%-10s expect2 %5d %s" % ("", info[7], kinds(case["expect2"]))
    if "expect3" in case:
        summary += "\n%-10s expect3 %5d %s" % ("", info[13], kinds(case["expect3"]))
    return summary


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hypotheses", type=int, default=model.DEFAULT_HYPOTHESES,
                        help="H, five per correlator lane (default %(default)s)")
    parser.add_argument("--output", default=CASES_DIR, help="folder of the case folders (default tests/cases)")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="cases to write (default all): %s" % ", ".join(CASES))
    options = parser.parse_args(arguments)
    if not 50 <= options.hypotheses <= 110 or options.hypotheses % 5:
        parser.error("H must be a multiple of 5 from 50 to 110")
    unknown = sorted(set(options.cases) - set(CASES))
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    for name in options.cases or list(CASES):
        try:
            print(write_case(options.output, name, CASES[name](options.hypotheses), options.hypotheses))
        except CaseError as error:
            print("%s: %s" % (name, error), file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
