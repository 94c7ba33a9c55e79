"""Test signal of Galileo E5a and E5b as the engine's ADC delivers it."""

from dataclasses import dataclass, field

import numpy as np

import e5acq_model as model

SAMPLE_RATE = 20.46e6
E5A_FREQUENCY = 1176.45e6
E5B_FREQUENCY = 1207.14e6
LIGHT_SPEED = 299792458.0


def carrier_word(frequency):
    """NCO word for a carrier offset in Hz (negative offsets wrap)."""
    return int(round(frequency / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


def doppler_words(range_rate):
    """Carrier words of E5a and E5b and the code rate word for a range rate in m/s."""
    scale = -range_rate / LIGHT_SPEED
    code_rate = int(round(2 ** 31 * (1 + scale)))
    return carrier_word(E5A_FREQUENCY * scale), carrier_word(E5B_FREQUENCY * scale), code_rate


def random_pilot(rng):
    """Four register words holding a random 100-chip pilot secondary code."""
    bits = rng.integers(0, 2, model.PILOT_LENGTH)
    words = [0, 0, 0, 0]
    for chip, bit in enumerate(bits):
        words[chip // 32] |= int(bit) << (chip % 32)
    return tuple(words)


@dataclass
class Satellite:
    """One satellite: code delay in run samples, and per sideband (E5a, E5b) the carrier and data.
    data_scale sets the data component's amplitude as a share of the pilot's."""
    delay: int
    carrier: tuple = (0, 0)
    phase: tuple = (0.0, 0.0)
    amplitude: tuple = (2.0, 2.0)
    first_chip: int = 0
    symbols: tuple = field(default_factory=lambda: (np.ones(1, dtype=np.int64), np.ones(1, dtype=np.int64)))
    pilot: tuple = ((0, 0, 0, 0), (0, 0, 0, 0))
    data_scale: tuple = (1.0, 1.0)


def baseband(satellite, config, total):
    """Complex E5a and E5b components of one satellite for run samples 0 .. total - 1."""
    codes = model.primary_codes(config.seeds, config.epoch_len).astype(np.int64)
    generator = np.arange(total, dtype=np.int64) - satellite.delay
    count = model.chip_count(generator, config.code_rate)
    chip = count % config.epoch_len
    epoch = count // config.epoch_len
    secondary_index = epoch + satellite.first_chip
    if secondary_index.min() < 0:
        raise ValueError("first_chip too small for the delay: secondary index below zero")
    sample = np.arange(total, dtype=np.int64)

    components = []
    for side in range(2):
        value, length = model.DATA_SECONDARY[side]
        data_secondary = model.secondary_chips(value, length)
        symbols = np.asarray(satellite.symbols[side], dtype=np.int64)
        data = symbols[secondary_index // length] * data_secondary[secondary_index % length] * satellite.data_scale[side]
        pilot = model.pilot_chips(satellite.pilot[side])[secondary_index % model.PILOT_LENGTH]

        # Pilot a quarter cycle ahead of the data
        signal = data * codes[2 * side, chip] + 1j * pilot * codes[2 * side + 1, chip]
        phase = (sample * satellite.carrier[side]) & 0xFFFFFFFF
        angle = 2 * np.pi * phase / 2 ** 32 + satellite.phase[side]
        components.append(satellite.amplitude[side] * signal * np.exp(1j * angle))
    return components


def quantize(value):
    return np.clip(np.round(value), -8, 7).astype(np.int64)


def pack(i_a, q_a, i_b, q_b):
    fields = [(np.asarray(part, dtype=np.int64) & 0xF) << shift for part, shift in ((i_a, 0), (q_a, 4), (i_b, 8), (q_b, 12))]
    return fields[0] | fields[1] | fields[2] | fields[3]


def generate(config, total, satellites, noise=1.0, seed=0):
    """16-bit sample words (E5a I, E5a Q, E5b I, E5b Q from bit 0) of the satellites in Gaussian noise."""
    rng = np.random.default_rng(seed)
    sidebands = [np.zeros(total, dtype=np.complex128) for _ in range(2)]
    for satellite in satellites:
        for side, component in enumerate(baseband(satellite, config, total)):
            sidebands[side] += component
    parts = []
    for side in range(2):
        noisy = sidebands[side] + noise * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
        parts += [quantize(noisy.real), quantize(noisy.imag)]
    return pack(*parts)
