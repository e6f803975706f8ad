"""Equalizer engine"""

from model import foulard

QUARTERS = [(20, 0), (0, 20), (-20, 0), (0, -20)]


def block_words(sample_at):
    words = []
    for w in range(foulard.BLOCK_WORDS):
        word = 0
        for j in range(foulard.WORD_SYMBOLS):
            k = foulard.WORD_SYMBOLS * w + j
            on_time, half = sample_at(2 * k), sample_at(2 * k + 1)
            fields = (on_time[0], on_time[1], half[0], half[1], on_time[2], on_time[3], half[2], half[3])
            word |= foulard.pack_symbol(fields) << (48 * j)
        words.append(word)
    return words


def constant_block():
    return block_words(lambda t: (31, 31, 31, 31))


def rotating_block():
    return block_words(lambda t: QUARTERS[(t // 2) % 4] + (0, 0))


def test_block_emits_s31_to_s510():
    result = foulard.Engine().run_block(constant_block(), 0, foulard.Registers())
    assert len(result.soft) == 480
    assert len(foulard.result_words(result.soft)) == foulard.RESULT_WORDS


def test_history_is_cleared_at_block_start():
    trace = []
    foulard.Engine().run_block(constant_block(), 0, foulard.Registers(), trace)
    assert (trace[0].re, trace[0].im, trace[0].theta) == (0, 0, 284)
    assert (trace[1].re, trace[1].im, trace[1].theta) == (3844, 0, 0)


def test_lms_update_takes_effect_eight_symbols_later():
    # v is 511 throughout, so every early update lowers the FFE taps and raises b1 and b2
    trace = []
    foulard.Engine().run_block(constant_block(), 0, foulard.Registers(), trace)
    for k in range(31, 39):
        assert trace[k].ffe == foulard.RESET_FFE and trace[k].dfe == (0, 0)
    assert (trace[38].z, trace[38].y) == (511, 511)
    assert trace[39].ffe == (-1, -1, -1, 255, -1, -1, -1)
    assert trace[39].dfe == (1, 1)
    assert (trace[39].z, trace[39].y) == ((249 * 511) >> 8, 497 - 2)
    assert trace[40].ffe == (-2, -2, -2, 254, -2, -2, -2)


def test_tail_updates_are_discarded_and_taps_carry_over():
    engine = foulard.Engine()
    first = []
    engine.run_block(rotating_block(), 0, foulard.Registers(), first)
    assert len(first) == 511
    assert (tuple(engine.ffe), tuple(engine.dfe)) == (first[510].ffe, first[510].dfe)
    assert first[510].ffe != first[502].ffe
    second = []
    engine.run_block(rotating_block(), 0, foulard.Registers(), second)
    assert (second[0].ffe, second[0].dfe) == (first[510].ffe, first[510].dfe)


def test_zero_step_keeps_reset_taps():
    engine = foulard.Engine()
    engine.run_block(constant_block(), 0, foulard.Registers(lms_step=0))
    assert tuple(engine.ffe) == foulard.RESET_FFE and engine.dfe == [0, 0]


def test_taps_saturate():
    engine = foulard.Engine(ffe=[-511, 0, 0, 256, 0, 0, 511], dfe=[2047, -2048])
    engine.run_block(constant_block(), 0, foulard.Registers(lms_step=15))
    assert all(-512 <= tap <= 511 for tap in engine.ffe)
    assert all(-2048 <= tap <= 2047 for tap in engine.dfe)


def test_quarter_turn_steps_give_pair_01():
    result = foulard.Engine().run_block(rotating_block(), 0, foulard.Registers(lms_step=0))
    assert set(result.soft) == {0b11_011_100}
    assert result.residual_sum == 0


def test_offset_is_subtracted():
    registers = foulard.Registers(lms_step=0)
    result = foulard.Engine().run_block(rotating_block(), 256 << 6, registers)
    assert set(result.soft) == {0b11_011_011}
    result = foulard.Engine().run_block(rotating_block(), (256 << 6) + 640, registers)
    assert result.residual_sum == 480 * -10
