"""Lane align, downconverter and timing error"""

import pytest

from model import foulard

DATA = [tuple(foulard.pack_lane([lane * 4 + index % 3 - 5] * 16) for lane in range(4)) for index in range(6)]


def lane_streams(words):
    return [[word[lane] for word in words] for lane in range(4)]


def test_training_pattern():
    words = foulard.training_words(2)
    assert len(words) == 16
    assert words[0] == (foulard.MARKER,) * 4 and words[8] == (foulard.MARKER,) * 4
    assert all(word == (foulard.FILLER,) * 4 for word in words[1:8])
    assert all(foulard.is_training_word(word) for word in words)
    assert not foulard.is_training_word((foulard.MARKER, foulard.FILLER, foulard.FILLER, foulard.FILLER))


def test_aligned_lanes_give_data_word_zero_first():
    lanes = lane_streams(foulard.training_words(8) + DATA)
    assert foulard.align_lanes(lanes) == DATA


@pytest.mark.parametrize("late", [(0, 1, 0, 0), (1, 0, 1, 0), (0, 0, 0, 3), (2, 5, 0, 7)])
def test_skewed_lanes_slip_to_the_marker(late):
    lanes = lane_streams(foulard.training_words(8) + DATA)
    skewed = [[foulard.FILLER] * delay + lane for delay, lane in zip(late, lanes)]
    assert foulard.align_lanes(skewed) == DATA


def test_search_starts_mid_period():
    lanes = lane_streams(foulard.training_words(8) + DATA)
    assert foulard.align_lanes([lane[3:] for lane in lanes]) == DATA


def test_every_word_after_start_is_data():
    words = foulard.training_words(2) + DATA[:2] + foulard.training_words(1) + DATA[2:]
    assert foulard.align_lanes(lane_streams(words)) == DATA[:2] + foulard.training_words(1) + DATA[2:]


def test_mix_signs():
    assert foulard.mix([1, 2, 3, 4, 5, 6, 7, 8]) == [1, -2, -3, 4, 5, -6, -7, 8]


@pytest.mark.parametrize("level", [-32, -9, 0, 1, 17, 31])
def test_half_band_dc_gain(level):
    samples = [level if n % 4 == 0 else -level if n % 4 == 2 else 0 for n in range(64)]
    in_phase, quadrature = foulard.half_band(foulard.mix(samples))
    assert in_phase[3:] == [level] * 29
    assert quadrature == [0] * 32


def test_half_band_impulse():
    mixed = [16] + [0] * 15
    in_phase, quadrature = foulard.half_band(mixed)
    assert in_phase == [-1, 9, 9, -1, 0, 0, 0, 0]
    mixed = [0, 0, 0, 5, 0, 0, 0, -7] + [0] * 8
    in_phase, quadrature = foulard.half_band(mixed)
    assert quadrature == [0, 0, 0, 5, 0, -7, 0, 0]


def test_half_band_saturates():
    in_phase, quadrature = foulard.half_band([-32, 32, -32, 32, 32, -32, 0, 0])
    assert quadrature[3] == 31
    assert in_phase[2] == -32


def test_downconverter_word_layout():
    x_lane = foulard.pack_lane([7, 0, -7, 0] * 4)
    words = [(x_lane, x_lane, 0, 0)] * 2
    (xi, xq), (yi, yq) = foulard.downconvert(words)
    assert len(xi) == 32 and xi[4:] == [7] * 28 and set(xq) == {0}
    bus = foulard.bus_words((xi, xq), (yi, yq))
    assert len(bus) == 2
    samples = foulard.unpack_bus_word(bus[1])
    assert samples[0] == (7, 0, 0, 0) and len(samples) == 16


def test_symbol_fields():
    fields = (1, 2, 3, 4, 5, 6, 7, -8)
    word = foulard.pack_symbol(fields) << 48 * 3
    samples = foulard.unpack_bus_word(word)
    assert samples[6] == (1, 2, 5, 6)
    assert samples[7] == (3, 4, 7, -8)
    assert (word >> (48 * 3 + 42)) & 0x3F == 0x38


def test_gardner_hand_values():
    in_phase = [10, 3, -10, 0]
    zero = [0] * 4
    assert foulard.gardner((in_phase, zero), (zero, zero)) == [0, 60]
    assert foulard.gardner((zero, zero), (zero, in_phase)) == [0, 60]


def test_timing_error_word():
    in_phase = [10, 3, -10, -3] * 256
    zero = [0] * 1024
    errors = foulard.gardner((in_phase, zero), (zero, zero))
    assert errors == [0] + [60] * 511
    assert foulard.timing_error_words((in_phase, zero), (zero, zero)) == [(511 * 60) >> 6]
    assert foulard.timing_error_words((in_phase[:1022], zero[:1022]), (zero[:1022], zero[:1022])) == []


def test_timing_error_word_saturates():
    rising = [31, 31, -32, -32] * 256
    falling = [31, -32, -32, 31] * 256
    assert foulard.timing_error_words((rising, rising), (rising, rising)) == [32767]
    assert foulard.timing_error_words((falling, falling), (falling, falling)) == [-32768]


def test_timing_error_word_rounds_down():
    zero = [0] * 1024
    single = [1, -1] + [0] * 1022
    assert foulard.gardner((single, zero), (zero, zero))[:3] == [0, -1, 0]
    assert foulard.timing_error_words((single, zero), (zero, zero)) == [-1]
