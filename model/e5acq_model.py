"""Bit-exact transaction-level model of the e5acq engine."""

from dataclasses import dataclass, field

import numpy as np

DEFAULT_HYPOTHESES = 75
MAX_HYPOTHESES = 110

# Packet types
STATUS = 0xA0
READ = 0xA1
ERROR = 0xA2
EVENT = 0xA3
RESULT = 0xA4
DWELL = 0xA5
TRACE = 0xA6

TYPE_NAMES = {EVENT: "EVENT", RESULT: "RESULT", DWELL: "DWELL", TRACE: "TRACE"}

EVENT_DONE = 0
EVENT_GAP = 1
EVENT_ABORT = 2

# Command opcodes
OP_WRITE = 0x01
OP_READ = 0x02
OP_START = 0x03
OP_ABORT = 0x04
OP_STATUS = 0x05

ERR_OPCODE = 1
ERR_EMPTY_WRITE = 2
ERR_ADDRESS = 3
ERR_RANGE = 4
ERR_BUSY = 5

# Configuration registers: address -> (name, bits, reset value, low, high)
REGISTERS = {
    0x00: ("carrier_a", 32, 0, None, None),
    0x01: ("carrier_b", 32, 0, None, None),
    0x02: ("code_rate", 32, 0x80000000, 0x7EB851EC, 0x8147AE14),
    0x03: ("epoch_len", 14, 10230, 128, 16383),
    0x04: ("search_offset", 15, 0, 0, 32767),
    0x05: ("dwell", 7, 1, 1, 64),
    0x06: ("windows", 5, 20, 1, 20),
    0x07: ("det_threshold", 32, 0x00100000, None, None),
    0x08: ("pm_threshold", 16, 0x0100, None, None),
    0x09: ("hist_shift", 4, 4, 0, 12),
    0x0A: ("bm_shift", 4, 6, 0, 15),
    0x0B: ("debug", 15, 0, None, None),
    0x10: ("seed_ai1", 14, 0x3FFF, None, None),
    0x11: ("seed_ai2", 14, 0x3FFF, None, None),
    0x12: ("seed_aq1", 14, 0x3FFF, None, None),
    0x13: ("seed_aq2", 14, 0x3FFF, None, None),
    0x14: ("seed_bi1", 14, 0x3FFF, None, None),
    0x15: ("seed_bi2", 14, 0x3FFF, None, None),
    0x16: ("seed_bq1", 14, 0x3FFF, None, None),
    0x17: ("seed_bq2", 14, 0x3FFF, None, None),
}
for _word in range(4):
    REGISTERS[0x20 + _word] = ("pilot_a%d" % _word, 32, 0, None, None)
    REGISTERS[0x24 + _word] = ("pilot_b%d" % _word, 32, 0, None, None)
HYPOTHESES_ADDRESS = 0x30

# Rotator angles (0x4000 is a quarter turn) and gain correction
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81)
GAIN_NUMERATOR = 39

# Code generators, in the order E5a-I, E5a-Q, E5b-I, E5b-Q
CODE_TAPS = (
    (0x20A1, 0x28D8),
    (0x20A1, 0x28D8),
    (0x3408, 0x2992),
    (0x3408, 0x2331),
)

# Data secondary codes, sent from the most significant bit
DATA_SECONDARY = ((0x842E9, 20), (0xE, 4))

MAX_CANDIDATES = 8
WINDOW_MS = 100
PILOT_LENGTH = 100
METRIC_STEP_LIMIT = 5


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_signed(array, bits):
    half = 1 << (bits - 1)
    return ((array + half) & ((1 << bits) - 1)) - half


# Rotator

def rotate(i_samples, q_samples, carrier, first_sample=0):
    """Rotate 4-bit samples by -phi(n) as the mixer does, for n from first_sample."""
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    n = np.arange(first_sample, first_sample + i_samples.size, dtype=np.int64)
    phase = (n * (carrier & 0xFFFFFFFF)) & 0xFFFFFFFF
    return rotate_phase(i_samples, q_samples, phase >> 16)


def rotate_phase(i_samples, q_samples, angle):
    """Rotate by -angle, with angle the 16-bit phase phi[31:16]."""
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64)
    shifted = angle + 0x2000
    quadrant = (shifted >> 14) & 3
    residual = (shifted & 0x3FFF) - 0x2000

    # Quarter turns
    x0 = i_samples * 64
    y0 = q_samples * 64
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x0, y0, -x0], -y0)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y0, -x0, -y0], x0)

    # Micro-rotations
    z = -residual
    for step, step_angle in enumerate(CORDIC_ANGLES):
        dx = y >> step
        dy = x >> step
        positive = z >= 0
        x = np.where(positive, x - dx, x + dx)
        y = np.where(positive, y + dy, y - dy)
        z = np.where(positive, z - step_angle, z + step_angle)

    # Gain removal
    x_out = np.clip((x * GAIN_NUMERATOR + 2048) >> 12, -15, 15)
    y_out = np.clip((y * GAIN_NUMERATOR + 2048) >> 12, -15, 15)
    return x_out, y_out


# Codes

def lfsr_bits(start, taps, length):
    register = start & 0x3FFF
    bits = np.empty(length, dtype=np.int8)
    for chip in range(length):
        bits[chip] = register >> 13
        feedback = bin(register & taps).count("1") & 1
        register = ((register << 1) & 0x3FFF) | feedback
    return bits


def primary_codes(seeds, epoch_len):
    """Chips (+1/-1) of one epoch for the four codes, shape (4, epoch_len)."""
    codes = np.empty((4, epoch_len), dtype=np.int8)
    for code, (taps_1, taps_2) in enumerate(CODE_TAPS):
        bits = lfsr_bits(seeds[2 * code], taps_1, epoch_len) ^ lfsr_bits(seeds[2 * code + 1], taps_2, epoch_len)
        codes[code] = 1 - 2 * bits
    return codes


def chip_count(generator_sample, code_rate):
    """Code NCO carries after the given number of generator samples (floor for negatives)."""
    return (np.asarray(generator_sample, dtype=np.int64) * code_rate) >> 32


def epoch_starts(code_rate, epoch_len, count):
    """Generator sample of the epoch flag of epochs 0 .. count - 1."""
    epochs = np.arange(count, dtype=np.int64)
    return ((epochs * epoch_len) << 32) // code_rate + (((epochs * epoch_len) << 32) % code_rate != 0)


def secondary_chips(value, length):
    bits = np.array([(value >> (length - 1 - chip)) & 1 for chip in range(length)], dtype=np.int64)
    return 1 - 2 * bits


def pilot_chips(words):
    bits = np.array([(words[chip // 32] >> (chip % 32)) & 1 for chip in range(PILOT_LENGTH)], dtype=np.int64)
    return 1 - 2 * bits


# Configuration

@dataclass
class Config:
    carrier_a: int = 0
    carrier_b: int = 0
    code_rate: int = 0x80000000
    epoch_len: int = 10230
    search_offset: int = 0
    dwell: int = 1
    windows: int = 20
    det_threshold: int = 0x00100000
    pm_threshold: int = 0x0100
    hist_shift: int = 4
    bm_shift: int = 6
    debug: int = 0
    seeds: tuple = (0x3FFF,) * 8
    pilot_a: tuple = (0, 0, 0, 0)
    pilot_b: tuple = (0, 0, 0, 0)

    @classmethod
    def from_registers(cls, registers):
        values = {}
        for address, (name, _, _, _, _) in REGISTERS.items():
            if not name.startswith(("seed_", "pilot_")):
                values[name] = registers[address]
        values["seeds"] = tuple(registers[0x10 + index] for index in range(8))
        values["pilot_a"] = tuple(registers[0x20 + index] for index in range(4))
        values["pilot_b"] = tuple(registers[0x24 + index] for index in range(4))
        return cls(**values)

    def register_writes(self):
        """(address, value) pairs that load this configuration."""
        writes = []
        for address, (name, _, _, _, _) in sorted(REGISTERS.items()):
            if name.startswith("seed_"):
                value = self.seeds[address - 0x10]
            elif name.startswith("pilot_a"):
                value = self.pilot_a[address - 0x20]
            elif name.startswith("pilot_b"):
                value = self.pilot_b[address - 0x24]
            else:
                value = getattr(self, name)
            writes.append((address, value))
        return writes

    @property
    def dwell_reports(self):
        return bool(self.debug & 1)

    @property
    def trace_hypothesis(self):
        return (self.debug >> 8) & 0x7F if self.debug & 2 else None

    @property
    def pm_threshold_signed(self):
        return to_signed(self.pm_threshold, 16)


def write_packets(config):
    """WRITE packets (header and data words) for every register of config, one per address block."""
    writes = config.register_writes()
    words = []
    run = []
    for address, value in writes + [(None, None)]:
        if run and address != run[-1][0] + 1:
            words.append((OP_WRITE << 24) | (run[0][0] << 16) | (len(run) << 8))
            words.extend(v & 0xFFFFFFFF for _, v in run)
            run = []
        if address is not None:
            run.append((address, value))
    return words


# Packets

def event_packet(code):
    return (EVENT << 24) | (code << 8),


def dwell_packet(dwell_index, hypothesis, dwell_sum):
    return (DWELL << 24) | (1 << 16) | ((dwell_index & 0xFF) << 8) | hypothesis, dwell_sum & 0xFFFFFFFF


def trace_packet(number, hypothesis, values):
    packed = 0
    for index, value in enumerate(values):
        packed |= (int(value) & 0xFFFFF) << (20 * index)
    words = tuple((packed >> (32 * index)) & 0xFFFFFFFF for index in range(5))
    return ((TRACE << 24) | (5 << 16) | ((number & 0xFF) << 8) | hypothesis,) + words


def result_packet(window, candidate, hypothesis, phase, sign_a, sign_b, metric_a, metric_b, dwell_sum):
    word_1 = hypothesis | (phase << 16) | (sign_a << 24) | (sign_b << 25)
    return ((RESULT << 24) | (4 << 16) | (window << 8) | candidate,
            word_1, metric_a & 0xFFFFFFFF, metric_b & 0xFFFFFFFF, dwell_sum & 0xFFFFFFFF)


def error_packet(code, detail):
    return (ERROR << 24) | (code << 8) | (detail & 0xFF),


@dataclass(order=True)
class Packet:
    time: int
    rank: int
    words: tuple = field(compare=False)

    @property
    def kind(self):
        return self.words[0] >> 24


# Order of packet types made at the same sample
RANK = {TRACE: 0, DWELL: 1, RESULT: 2, EVENT: 3}


# Correlation

def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    fields = [(words >> shift) & 0xF for shift in (0, 4, 8, 12)]
    return [field_value - ((field_value & 8) << 1) for field_value in fields]


@dataclass
class Dumps:
    """Counted dumps of one run: values[k, m - 1] is dump m of hypothesis k."""
    values: np.ndarray
    counts: np.ndarray
    times: np.ndarray
    starts: np.ndarray

    def power(self):
        return ((self.values.astype(np.int64) >> 8) ** 2).sum(axis=-1)


def correlate(config, samples, hypotheses):
    """All counted dumps that the given run samples produce."""
    total = len(samples)
    i_a, q_a, i_b, q_b = split_samples(samples)
    x_a, y_a = rotate(i_a, q_a, config.carrier_a)
    x_b, y_b = rotate(i_b, q_b, config.carrier_b)
    rotated = np.stack([x_a, y_a, x_a, y_a, x_b, y_b, x_b, y_b]).astype(np.int16)

    # Generator chips and epoch flags in generator time
    offset = config.search_offset
    span = max(total - offset, 0)
    epochs = int(chip_count(span, config.code_rate) // config.epoch_len) + 2
    starts = epoch_starts(config.code_rate, config.epoch_len, epochs)
    codes = primary_codes(config.seeds, config.epoch_len)
    chip_index = chip_count(np.arange(span), config.code_rate) % config.epoch_len
    chips = codes[:, chip_index][[0, 0, 1, 1, 2, 2, 3, 3]].astype(np.int16)

    # Hypothesis k meets generator sample s at run sample offset + k + s
    counts = np.zeros(hypotheses, dtype=np.int64)
    for hypothesis in range(hypotheses):
        available = total - offset - hypothesis
        counts[hypothesis] = max(int(np.searchsorted(starts, available, side="left")) - 1, 0)
    values = np.zeros((hypotheses, max(int(counts.max()), 1), 8), dtype=np.int32)
    for hypothesis in range(hypotheses):
        count = counts[hypothesis]
        if count == 0:
            continue
        length = starts[count]
        first = offset + hypothesis
        products = chips[:, :length] * rotated[:, first:first + length]
        values[hypothesis, :count] = np.add.reduceat(products, starts[:count], axis=1, dtype=np.int32).T

    times = offset + np.arange(hypotheses)[:, None] + starts[None, 1:values.shape[1] + 1]
    return Dumps(values=values, counts=counts, times=times, starts=starts)


# Path-metric engine

@dataclass
class WindowBest:
    window: int
    phase: np.ndarray
    sign: np.ndarray
    metric: np.ndarray
    metrics: np.ndarray


def history_bytes(values, hist_shift):
    """Per sideband (DI, DQ, PI, PQ) bytes, shape (..., 2, 4), from dump values (..., 8)."""
    shifted = np.clip(values.astype(np.int64) >> hist_shift, -128, 127)
    return shifted.reshape(values.shape[:-1] + (2, 4))


class PathMetrics:
    """Metrics of all candidates and both sidebands over the 100 pilot phases."""

    def __init__(self, config, candidates):
        self.config = config
        self.metrics = np.zeros((candidates, 2, PILOT_LENGTH, 2), dtype=np.int64)
        self.previous = None
        self.millisecond = 0
        self.phases = np.arange(PILOT_LENGTH)
        self.pilot = np.stack([pilot_chips(config.pilot_a), pilot_chips(config.pilot_b)])
        self.data = [secondary_chips(value, length) for value, length in DATA_SECONDARY]
        self.lengths = np.array([length for _, length in DATA_SECONDARY])

    def chips(self, index):
        pilot = np.stack([self.pilot[side][index % PILOT_LENGTH] for side in range(2)])
        data = np.stack([self.data[side][index % self.lengths[side]] for side in range(2)])
        return pilot, data

    def terms(self, bytes_now):
        """Branch terms a, b and c of every candidate, sideband and phase for the next millisecond, and
        the boundary flags of each sideband and phase."""
        config = self.config
        data_i, data_q, pilot_i, pilot_q = (bytes_now[..., field_index] for field_index in range(4))
        if self.previous is None:
            term_pp = np.zeros_like(pilot_i)
            term_dd = np.zeros_like(pilot_i)
        else:
            prior = self.previous
            term_pp = pilot_i * prior[..., 2] + pilot_q * prior[..., 3]
            term_dd = data_i * prior[..., 0] + data_q * prior[..., 1]
        term_dp = pilot_q * data_i - pilot_i * data_q
        limit = METRIC_STEP_LIMIT
        branch_a = np.clip(term_pp >> config.bm_shift, -limit, limit)[..., None]
        branch_b = np.clip(term_dd >> config.bm_shift, -limit, limit)[..., None]
        branch_c = np.clip(term_dp >> config.bm_shift, -limit, limit)[..., None]

        index = self.millisecond + self.phases
        pilot_now, data_now = self.chips(index)
        pilot_before, data_before = self.chips(index - 1)
        a = pilot_now * pilot_before * branch_a
        b = data_now * data_before * branch_b
        c = pilot_now * data_now * branch_c
        boundary = ((index[None, :] % self.lengths[:, None]) == 0) & (self.millisecond > 0)
        return a, b, c, boundary

    def step(self, bytes_now):
        """One millisecond for every candidate: bytes_now has shape (candidates, 2, 4)."""
        a, b, c, boundary = self.terms(bytes_now)
        plus = self.metrics[..., 0]
        minus = self.metrics[..., 1]
        plus_next = np.where(boundary, np.maximum(plus + b, minus - b), plus + b) + a + c
        minus_next = np.where(boundary, np.maximum(minus + b, plus - b), minus + b) + a - c
        self.metrics = wrap_signed(np.stack([plus_next, minus_next], axis=-1), 16)

        self.previous = bytes_now
        self.millisecond += 1

    def best(self, window):
        plus = self.metrics[..., 0]
        minus = self.metrics[..., 1]
        sign = (minus > plus).astype(np.int64)
        value = np.maximum(plus, minus)
        phase = np.argmax(value, axis=-1)
        metric = np.take_along_axis(value, phase[..., None], axis=-1)[..., 0]
        chosen_sign = np.take_along_axis(sign, phase[..., None], axis=-1)[..., 0]
        return WindowBest(window, phase, chosen_sign, metric, self.metrics.copy())


# Run

@dataclass
class Run:
    """Everything one run produced, with the packets in model order."""
    config: Config
    hypotheses: int
    dumps: Dumps
    packets: list = field(default_factory=list)
    dwell_sums: list = field(default_factory=list)
    selecting_dwell: int = None
    candidates: list = field(default_factory=list)
    candidate_sums: list = field(default_factory=list)
    collect_first: int = None
    history: np.ndarray = None
    windows: list = field(default_factory=list)
    ended: bool = False
    end_time: int = None

    def stream(self, kind):
        return [packet.words for packet in self.packets if packet.kind == kind]


def select_candidates(sums, threshold):
    order = np.lexsort((np.arange(sums.size), -sums))
    passing = [int(k) for k in order if sums[k] >= threshold]
    return passing[:MAX_CANDIDATES]


def run_once(config, samples, hypotheses=DEFAULT_HYPOTHESES, unscanned=(), late=()):
    """One run from START (or a restart) over the samples it reads; no end event for an unfinished run.

    The dwells listed in unscanned closed while the scan of an earlier dwell was held up by a waiting
    command reply, so they give no DWELL packets and no selection. The scans of the dwells listed in
    late were held up until the epoch after their dwell had ended, so they give their DWELL packets
    but select nothing.
    """
    samples = np.asarray(samples, dtype=np.int64)
    dumps = correlate(config, samples, hypotheses)
    run = Run(config=config, hypotheses=hypotheses, dumps=dumps)
    power = dumps.power()
    offset = config.search_offset
    starts = dumps.starts

    # Search
    dwell = config.dwell
    dwell_index = 0
    while True:
        last = (dwell_index + 1) * dwell
        if last > dumps.counts[hypotheses - 1]:
            break
        if dwell_index in unscanned:
            dwell_index += 1
            continue
        done = offset + hypotheses - 1 + int(starts[last])
        sums = power[:, last - dwell:last].sum(axis=1) & 0xFFFFFFFF
        run.dwell_sums.append(sums)
        if config.dwell_reports:
            for hypothesis in range(hypotheses):
                run.packets.append(Packet(done, RANK[DWELL], dwell_packet(dwell_index, hypothesis, int(sums[hypothesis]))))
        chosen = select_candidates(sums, config.det_threshold)
        if chosen and dwell_index not in late:
            run.selecting_dwell = dwell_index
            run.candidates = chosen
            run.candidate_sums = [int(sums[k]) for k in chosen]
            break
        dwell_index += 1

    # Collection
    last_traced = None
    if run.candidates:
        first = (run.selecting_dwell + 1) * dwell + 2
        run.collect_first = first
        last_traced = first + WINDOW_MS * config.windows - 1
        engine = PathMetrics(config, len(run.candidates))
        reported = set()
        latest = max(run.candidates)
        available = int(dumps.counts[latest]) - first + 1
        milliseconds = max(min(available, WINDOW_MS * config.windows), 0)
        numbers = first + np.arange(milliseconds)
        run.history = history_bytes(dumps.values[run.candidates][:, numbers - 1], config.hist_shift)
        for window in range(milliseconds // WINDOW_MS):
            for millisecond in range(window * WINDOW_MS, (window + 1) * WINDOW_MS):
                engine.step(run.history[:, millisecond])
            best = engine.best(window)
            run.windows.append(best)
            done = offset + latest + int(starts[first + (window + 1) * WINDOW_MS - 1])
            for candidate, hypothesis in enumerate(run.candidates):
                if candidate in reported:
                    continue
                agree = best.phase[candidate, 0] == best.phase[candidate, 1]
                strong = min(best.metric[candidate]) >= config.pm_threshold_signed
                if agree and strong:
                    reported.add(candidate)
                    packet = result_packet(window, candidate, hypothesis, int(best.phase[candidate, 0]),
                                           int(best.sign[candidate, 0]), int(best.sign[candidate, 1]),
                                           int(best.metric[candidate, 0]), int(best.metric[candidate, 1]),
                                           run.candidate_sums[candidate])
                    run.packets.append(Packet(done, RANK[RESULT], packet))
            if window == config.windows - 1:
                run.ended = True
                run.end_time = done

    # Traces stop at the last collected millisecond, because later dumps would
    # depend on how long the engine takes over the last window
    traced = config.trace_hypothesis
    if traced is not None and traced < hypotheses:
        count = int(dumps.counts[traced])
        if last_traced is not None:
            count = min(count, last_traced)
        for number in range(1, count + 1):
            packet = trace_packet(number, traced, dumps.values[traced, number - 1])
            run.packets.append(Packet(int(dumps.times[traced, number - 1]), RANK[TRACE], packet))

    # The closing event follows every result and trace of the run
    if run.ended:
        run.end_time = max([run.end_time] + [packet.time for packet in run.packets])
        run.packets.append(Packet(run.end_time, RANK[EVENT], event_packet(EVENT_DONE)))
    run.packets.sort()
    return run


class Engine:
    """Command decoder, configuration registers and runs over a sample stream."""

    def __init__(self, hypotheses=DEFAULT_HYPOTHESES):
        self.hypotheses = hypotheses
        self.reset()

    def reset(self):
        self.registers = {address: entry[2] for address, entry in REGISTERS.items()}
        self.samples_read = 0
        self.gaps = 0
        self.command_errors = 0
        self.dwells = 0
        self.active = False
        self.runs = []

    @property
    def config(self):
        return Config.from_registers(self.registers)

    def write(self, address, value):
        """Write one register; returns the error code or None."""
        if address not in REGISTERS:
            return ERR_ADDRESS
        _, bits, _, low, high = REGISTERS[address]
        value &= (1 << bits) - 1
        if low is not None and not low <= value <= high:
            return ERR_RANGE
        self.registers[address] = value
        return None

    def read(self, address):
        if address == HYPOTHESES_ADDRESS:
            return self.hypotheses
        return self.registers.get(address)

    def status_words(self):
        """STATUS words 1 to 6 after the last run. Word 7 (pm_cycles) depends on the RTL's timing, so a
        STATUS reply carries None in its place."""
        word_1 = 0
        if self.runs and self.active:
            last = self.runs[-1]
            state = 2 if last.candidates else 1
            word_1 = state | ((len(last.windows) & 0x1F) << 8) | (len(last.candidates) << 16)
        return (word_1, self.samples_read & 0xFFFFFFFF, self.gaps, 0, self.command_errors, self.dwells)

    def execute(self, words):
        """Decode a command stream; returns the reply packets, and records START and ABORT."""
        replies = []

        def reply(packet):
            if packet[0] >> 24 == ERROR:
                self.command_errors += 1
            replies.append(packet)

        words = list(words)
        position = 0
        while position < len(words):
            header = words[position]
            position += 1
            opcode = header >> 24
            if opcode == OP_WRITE:
                address = (header >> 16) & 0xFF
                count = (header >> 8) & 0xFF
                if count == 0:
                    reply(error_packet(ERR_EMPTY_WRITE, opcode))
                for index in range(count):
                    target = (address + index) & 0xFF
                    error = self.write(target, words[position + index])
                    if error is not None:
                        reply(error_packet(error, target))
                position += count
            elif opcode == OP_READ:
                address = (header >> 16) & 0xFF
                value = self.read(address)
                if value is None:
                    reply(error_packet(ERR_ADDRESS, address))
                else:
                    reply(((READ << 24) | (1 << 16) | address, value))
            elif opcode == OP_START:
                if self.active:
                    reply(error_packet(ERR_BUSY, opcode))
                else:
                    self.active = True
            elif opcode == OP_ABORT:
                # The EVENT of an aborted run is made by run(abort=True)
                self.active = False
            elif opcode == OP_STATUS:
                reply(((STATUS << 24) | (7 << 16),) + self.status_words() + (None,))
            else:
                reply(error_packet(ERR_OPCODE, opcode))
        return replies

    def run(self, samples, gaps=(), abort=False, unscanned=(), late=()):
        """A run from START over the samples, restarted at each gap position; abort after the last sample.
        unscanned and late list dwells of the first run that are left unscanned or scanned too late to
        select (see run_once)."""
        config = self.config
        samples = np.asarray(samples, dtype=np.int64)
        self.samples_read += len(samples)
        bounds = sorted(set(int(gap) for gap in gaps if 0 < gap < len(samples)))
        self.gaps += len(bounds)
        edges = [0] + bounds + [len(samples)]
        packets = []
        runs = []
        for begin, end in zip(edges[:-1], edges[1:]):
            first = begin == 0
            run = run_once(config, samples[begin:end], self.hypotheses, unscanned if first else (),
                           late if first else ())
            runs.append(run)
            packets.extend(Packet(packet.time + begin, packet.rank, packet.words) for packet in run.packets)
            self.dwells = len(run.dwell_sums)
            if run.ended:
                break
            if end < len(samples):
                packets.append(Packet(end, RANK[EVENT], event_packet(EVENT_GAP)))
        active = not runs[-1].ended
        if active and abort:
            packets.append(Packet(len(samples), RANK[EVENT], event_packet(EVENT_ABORT)))
            active = False
        self.active = active
        self.runs = runs
        return packets
