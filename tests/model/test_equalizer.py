"""Equalizer work in the workload case"""

import pytest

from model import foulard, gen_cases, signal

SEGMENT = next(case for case in gen_cases.CASES if case.name == "workload").segments[0]


def count_changed(first, second):
    return sum(a != b for a, b in zip(first, second))


def soft_symbols(words):
    return [word >> (8 * j) & 0xFF for word in words for j in range(foulard.WORD_SYMBOLS)]


@pytest.fixture(scope="module")
def workload():
    words = signal.data_words(gen_cases.data_word_count(SEGMENT.blocks), SEGMENT.seed, channel=SEGMENT.channel)
    result = foulard.run_stream(words)
    bus = foulard.bus_words(*foulard.downconvert(words))

    # replay the round robin to keep the taps each block starts with
    engines = [foulard.Engine() for _ in range(foulard.ENGINES)]
    starts = []
    for block in result.blocks:
        engine = engines[block.engine]
        starts.append((list(engine.ffe), list(engine.dfe)))
        replay = engine.run_block(bus[foulard.BLOCK_STRIDE * block.index:][:foulard.BLOCK_WORDS], block.ofs,
                                  foulard.Registers())
        assert foulard.result_words(replay.soft) == block.words
    return words, bus, result, starts


@pytest.fixture(scope="module")
def fixed(workload):
    return foulard.run_stream(workload[0], foulard.Registers(lms_step=0))


def bit_errors(result, seed):
    """Count ring and phase bit errors against the transmitted bits."""
    bits = signal.draw_bits(foulard.BLOCK_SYMBOLS * SEGMENT.blocks + 2 * signal.LEADING_SYMBOLS, seed)
    ring = phase = 0
    for block in result.blocks:
        for position, soft in enumerate(soft_symbols(block.words)):
            sent = bits[480 * block.index + foulard.FIRST_OUTPUT + position + signal.LEADING_SYMBOLS]
            ring += (foulard.to_signed(soft >> 6, 2) < 0) != bool(sent & 4)
            phase += (foulard.to_signed(soft, 3) < 0) != bool(sent & 1)
            phase += (foulard.to_signed(soft >> 3, 3) < 0) != bool(sent & 2)
    return ring, phase


def frozen_run(bus, block, ffe, dfe):
    engine = foulard.Engine(ffe=list(ffe), dfe=list(dfe))
    words = bus[foulard.BLOCK_STRIDE * block.index:][:foulard.BLOCK_WORDS]
    return engine.run_block(words, block.ofs, foulard.Registers(lms_step=0)).soft


def test_soft_symbols_follow_adaptation(workload, fixed):
    _, _, result, _ = workload
    changed = count_changed(soft_symbols(result.fec), soft_symbols(fixed.fec))
    blocks = sum(a.words != b.words for a, b in zip(result.blocks, fixed.blocks))
    total = foulard.RESULT_WORDS * foulard.WORD_SYMBOLS * SEGMENT.blocks
    print(f"LMS_STEP 1 against 0: {changed} of {total} soft symbols, {blocks} of {SEGMENT.blocks} blocks differ")
    assert changed > total // 5
    assert blocks == SEGMENT.blocks


def test_equalizer_lowers_ring_errors(workload, fixed):
    _, _, result, _ = workload
    total = foulard.RESULT_WORDS * foulard.WORD_SYMBOLS * SEGMENT.blocks
    before, _ = bit_errors(fixed, SEGMENT.seed)
    after, phase = bit_errors(result, SEGMENT.seed)
    print(f"ring bit errors: {before} of {total} with LMS_STEP 0, {after} with LMS_STEP 1")
    print(f"phase bit errors: {phase} of {2 * total}")
    assert after < before / 2
    assert after < total // 25 and phase < total // 10


def test_taps_leave_reset_values(workload):
    _, _, _, starts = workload
    for n in range(0, SEGMENT.blocks, 8):
        print(f"block {n} starts with c {starts[n][0]}, b {starts[n][1]}")
    late = starts[SEGMENT.blocks - foulard.ENGINES:]
    assert all(abs(ffe[3] - 256) >= 32 and min(ffe) <= -64 for ffe, _ in late)
    assert all(dfe[0] <= -32 for _, dfe in late)


def test_soft_symbols_follow_decision_feedback(workload):
    _, bus, result, starts = workload
    changed = 0
    for block, (ffe, dfe) in zip(result.blocks[foulard.ENGINES:], starts[foulard.ENGINES:]):
        changed += count_changed(frozen_run(bus, block, ffe, dfe), frozen_run(bus, block, ffe, [0, 0]))
    print(f"b1 and b2 forced to 0: {changed} soft symbols differ")
    assert changed > 1000


def test_soft_symbols_follow_feed_forward_taps(workload):
    _, bus, result, starts = workload
    changed = 0
    for block, (ffe, dfe) in zip(result.blocks[foulard.ENGINES:], starts[foulard.ENGINES:]):
        changed += count_changed(frozen_run(bus, block, ffe, dfe), frozen_run(bus, block, foulard.RESET_FFE, dfe))
    print(f"FFE at its reset taps: {changed} soft symbols differ")
    assert changed > 1000


def test_soft_symbols_follow_carried_taps(workload):
    _, bus, result, _ = workload
    changed = 0
    for block in result.blocks[foulard.ENGINES:]:
        words = bus[foulard.BLOCK_STRIDE * block.index:][:foulard.BLOCK_WORDS]
        fresh = foulard.Engine().run_block(words, block.ofs, foulard.Registers()).soft
        changed += count_changed(soft_symbols(block.words), fresh)
    print(f"every block from the reset taps: {changed} soft symbols differ")
    assert changed > 1000
