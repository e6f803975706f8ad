"""Test signal"""

import numpy as np
import pytest

from model import foulard, signal


def test_generator_is_deterministic():
    assert signal.data_words(70, 5, 0.1) == signal.data_words(70, 5, 0.1)
    assert signal.data_words(70, 5, 0.1, channel=signal.STRONG) == signal.data_words(70, 5, 0.1, channel=signal.STRONG)
    assert signal.data_words(70, 5) != signal.data_words(70, 6)
    assert signal.data_words(70, 5) != signal.data_words(70, 5, channel=signal.MILD)


@pytest.mark.parametrize("channel", [None, signal.MILD, signal.STRONG])
def test_samples_fit_six_bits(channel):
    x_stream, y_stream = signal.adc_samples(200, 9, 0.12, channel=channel)
    peak = max(abs(sample) for sample in x_stream + y_stream)
    print(f"largest sample {peak}")
    assert 16 < peak < 31


def test_noise_level():
    noise = signal.adc_noise(50000, 3, signal.STRONG)
    print(f"noise rms {np.std(noise):.3f} codes")
    assert noise.shape == (50000, 2)
    assert abs(np.std(noise) - 1.0) < 0.01 and abs(np.mean(noise)) < 0.01
    assert not signal.adc_noise(10, 3, None).any()


def test_shorter_stream_is_a_prefix():
    long_stream = signal.data_words(130, 8, channel=signal.STRONG)
    assert signal.data_words(70, 8, channel=signal.STRONG) == long_stream[:70]


def test_channel_cursors():
    impulse = np.zeros(13, dtype=complex)
    impulse[6] = 1.0
    response = signal.apply_channel(impulse, signal.STRONG)
    assert response[2] == signal.STRONG.precursor
    assert response[6] == 1.0
    assert response[10] == signal.STRONG.postcursor
    assert np.count_nonzero(response) == 3


def test_case_starts_with_training():
    stream = signal.adc_stream(70, 5)
    assert stream[:64] == foulard.training_words(8)
    assert not foulard.is_training_word(stream[64])


def test_model_recovers_the_transmitted_bits():
    blocks = 4
    words = signal.data_words(60 * blocks + 4, 21)
    bits = signal.draw_bits(8 * len(words) + 2 * signal.LEADING_SYMBOLS, 21)
    result = foulard.run_stream(words)
    errors = 0
    for position, word in enumerate(result.fec):
        block, index = divmod(position, 60)
        for j in range(8):
            soft = word >> (8 * j)
            sent = bits[480 * block + 31 + 8 * index + j + signal.LEADING_SYMBOLS]
            decided = [foulard.to_signed(soft, 3) < 0, foulard.to_signed(soft >> 3, 3) < 0,
                       foulard.to_signed(soft >> 6, 2) < 0]
            errors += sum(decided[bit] != bool(sent >> bit & 1) for bit in range(3))
    assert errors == 0


@pytest.mark.parametrize("channel", [None, signal.STRONG])
def test_sampling_phase_is_centred(channel):
    words = signal.data_words(64 * 8, 33, channel=channel)
    x_samples, y_samples = foulard.downconvert(words)
    ter = foulard.timing_error_words(x_samples, y_samples)
    print(f"timing-error words {ter}")
    assert len(ter) == 8
    assert all(abs(value) < 40 for value in ter)
