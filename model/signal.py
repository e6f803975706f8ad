"""Foulard-HDM test signal"""

import cmath
import random
from dataclasses import dataclass

import numpy as np

from . import foulard

# transmitter
SAMPLES_PER_SYMBOL = 4
OUTER_RING = 24.0
INNER_RING = 12.0
PHASE_STEPS = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}
ROLL_OFF = 0.35
PULSE_HALF_SPAN = 8

# channel
JONES_ANGLE = 0.7
JONES_PHASE = 1.1


@dataclass(frozen=True)
class Channel:
    precursor: complex
    postcursor: complex
    noise: float


# The strong channel gives the equalizer work. The offset cases get the mild
# one, because acquisition at 0.12 of the symbol rate has under 2 degrees of
# margin and the strong channel's phase noise stalls it.
STRONG = Channel(0.15 * cmath.exp(-0.8j), 0.25 * cmath.exp(0.4j), 1.0)
MILD = Channel(0.04 * cmath.exp(-0.8j), 0.08 * cmath.exp(0.4j), 1.0)
CHANNELS = {"strong": STRONG, "mild": MILD, "none": None}

# Seeds of the noise lie this far above the seeds of the symbols.
NOISE_SEED = 1 << 20

# The on-time sample of symbol k leaves the half-band filter as complex
# sample 2k, which the filter centres on ADC sample 4k - 3.
FIRST_CENTRE = -3

# Symbols drawn ahead of data word 0, so that the pulse tails are complete.
LEADING_SYMBOLS = PULSE_HALF_SPAN + 1


def draw_bits(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(3) for _ in range(count)]


def draw_symbols(bits):
    values = np.empty(len(bits), dtype=complex)
    quarter = 0
    for k, symbol_bits in enumerate(bits):
        quarter = (quarter + PHASE_STEPS[symbol_bits & 3]) % 4
        amplitude = OUTER_RING if symbol_bits & 4 else INNER_RING
        values[k] = amplitude * np.exp(1j * np.pi * (0.25 + 0.5 * quarter))
    return values


def raised_cosine(offsets):
    t = offsets / SAMPLES_PER_SYMBOL
    pulse = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    pulse[~singular] /= denominator[~singular]
    pulse[singular] = np.pi / 4 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return pulse


def offset_profile(n, sample_count, offset_start, offset_end):
    """Offset in turns per symbol at ADC sample n, linear over the data."""
    ramp = np.clip(n / max(sample_count - 1, 1), 0.0, 1.0)
    return offset_start + (offset_end - offset_start) * ramp


def offset_phase(sample_count, margin, offset_start, offset_end):
    """Carrier phase in radians for samples -margin to sample_count + margin."""
    n = np.arange(-margin, sample_count + margin)
    per_symbol = offset_profile(n, sample_count, offset_start, offset_end)
    turns = np.cumsum(per_symbol / SAMPLES_PER_SYMBOL)
    turns -= turns[margin]
    return 2.0 * np.pi * turns


def apply_channel(baseband, channel):
    """Add one symbol of pre-cursor and one of post-cursor to the waveform."""
    if channel is None:
        return baseband
    shifted = np.zeros_like(baseband)
    shifted[SAMPLES_PER_SYMBOL:] = baseband[:-SAMPLES_PER_SYMBOL]
    result = baseband + channel.postcursor * shifted
    shifted = np.zeros_like(baseband)
    shifted[:-SAMPLES_PER_SYMBOL] = baseband[SAMPLES_PER_SYMBOL:]
    return result + channel.precursor * shifted


def adc_noise(sample_count, seed, channel):
    """Return the noise of polarizations X and Y, one row a sample."""
    if channel is None or not channel.noise:
        return np.zeros((sample_count, 2))

    # Draw X and Y in turn, so that a shorter stream is a prefix of a longer one.
    generator = random.Random(NOISE_SEED + seed)
    return np.array([generator.gauss(0.0, channel.noise) for _ in range(2 * sample_count)]).reshape(sample_count, 2)


def adc_samples(word_count, seed, offset_start=0.0, offset_end=None, channel=None):
    """Return the 6-bit ADC samples of polarizations X and Y for word_count data words."""
    if offset_end is None:
        offset_end = offset_start
    sample_count = 32 * word_count
    span = PULSE_HALF_SPAN * SAMPLES_PER_SYMBOL
    margin = LEADING_SYMBOLS * SAMPLES_PER_SYMBOL

    # place the symbols and shape them
    symbol_count = sample_count // SAMPLES_PER_SYMBOL + 2 * LEADING_SYMBOLS
    values = draw_symbols(draw_bits(symbol_count, seed))
    impulses = np.zeros(sample_count + 2 * margin, dtype=complex)
    positions = FIRST_CENTRE + SAMPLES_PER_SYMBOL * (np.arange(symbol_count) - LEADING_SYMBOLS) + margin
    inside = (positions >= 0) & (positions < impulses.size)
    impulses[positions[inside]] = values[inside]
    taps = raised_cosine(np.arange(-span, span + 1, dtype=float))
    baseband = np.convolve(impulses, taps)[span:span + impulses.size]
    baseband = apply_channel(baseband, channel)

    # rotate by the offset and split over the polarizations
    baseband *= np.exp(1j * offset_phase(sample_count, margin, offset_start, offset_end))
    baseband = baseband[margin:margin + sample_count]
    x_field = np.cos(JONES_ANGLE) * baseband
    y_field = np.sin(JONES_ANGLE) * np.exp(1j * JONES_PHASE) * baseband

    # place on the fs/4 IF, add noise and quantize
    quarter = np.arange(sample_count) % 4
    noise = adc_noise(sample_count, seed, channel)
    streams = []
    for index, polarization in enumerate((x_field, y_field)):
        real = np.choose(quarter, [polarization.real, -polarization.imag, -polarization.real, polarization.imag])
        real = real + noise[:, index]
        streams.append(np.clip(np.rint(real), -32, 31).astype(int).tolist())
    return streams


def data_words(word_count, seed, offset_start=0.0, offset_end=None, channel=None):
    x_stream, y_stream = adc_samples(word_count, seed, offset_start, offset_end, channel)
    words = []
    for w in range(word_count):
        lanes = []
        for stream in (x_stream, y_stream):
            lanes.append(foulard.pack_lane(stream[32 * w:32 * w + 16]))
            lanes.append(foulard.pack_lane(stream[32 * w + 16:32 * w + 32]))
        words.append(tuple(lanes))
    assert not foulard.is_training_word(words[0])
    return words


def adc_stream(word_count, seed, offset_start=0.0, offset_end=None, channel=None, training_periods=8):
    """Return the lane words of a whole case, training first."""
    return foulard.training_words(training_periods) + data_words(word_count, seed, offset_start, offset_end, channel)
