"""Test signal"""

from model import foulard, signal


def test_generator_is_deterministic():
    assert signal.data_words(70, 5, 0.1) == signal.data_words(70, 5, 0.1)
    assert signal.data_words(70, 5) != signal.data_words(70, 6)


def test_samples_fit_six_bits():
    x_stream, y_stream = signal.adc_samples(200, 9, 0.12)
    assert all(-32 <= sample <= 31 for sample in x_stream + y_stream)
    assert max(abs(sample) for sample in x_stream) > 16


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


def test_sampling_phase_is_centred():
    words = signal.data_words(64 * 8, 33)
    x_samples, y_samples = foulard.downconvert(words)
    ter = foulard.timing_error_words(x_samples, y_samples)
    assert len(ter) == 8
    assert all(abs(value) < 32 for value in ter)
