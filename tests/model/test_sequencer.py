"""Block sequencer, offset estimator and merger"""

import pytest

from model import foulard, signal

WORDS = signal.data_words(60 * 20 + 4, 77)


@pytest.fixture(scope="module")
def default_run():
    return foulard.run_stream(WORDS)


def test_block_cutting():
    assert foulard.block_count(63) == 0
    assert foulard.block_count(64) == 1
    assert foulard.block_count(123) == 1
    assert foulard.block_count(124) == 2
    assert foulard.block_count(len(WORDS)) == 20


def test_round_robin():
    assert foulard.next_engine(7, 0xFF) == 0
    assert foulard.next_engine(2, 0xF7) == 4
    assert foulard.next_engine(7, 0x30) == 4
    assert foulard.next_engine(5, 0x30) == 4
    assert foulard.next_engine(3, 0x00) is None


def test_reference_engines():
    assert foulard.reference_engines(0xFF) == [0, 1]
    assert foulard.reference_engines(0xFC) == [2, 3]
    assert foulard.reference_engines(0x48) == [3, 6]
    assert foulard.reference_engines(0x08) == [3]


def test_steady_state_assignment(default_run):
    blocks = default_run.blocks
    assert [block.engine for block in blocks] == [n % 4 for n in range(20)]
    assert [block.index for block in blocks if block.reference] == [0, 1, 4, 5, 8, 9, 12, 13, 16, 17]
    assert not any(block.dropped for block in blocks)
    assert len(default_run.fec) == 20 * 60
    assert len(default_run.ter) == (60 * 20 + 4) // 64


@pytest.mark.parametrize("engines", [4, 5, 6, 7, 8])
def test_every_accepted_engine_count(engines):
    result = foulard.run_stream(WORDS[:60 * 10 + 4], engines=engines)
    assert [block.engine for block in result.blocks] == [n % engines for n in range(10)]
    assert [block.index for block in result.blocks if block.reference] == [
        n for n in range(10) if n % engines < 2]
    assert not any(block.dropped for block in result.blocks)


@pytest.mark.parametrize("engines", [3, 9])
def test_engine_count_outside_range_is_refused(engines):
    with pytest.raises(ValueError):
        foulard.run_stream(WORDS[:64], engines=engines)


def test_estimator_lag():
    # an offset of 0.05 gives residual sums large enough to see every update
    words = signal.data_words(60 * 20 + 4, 78, 0.05)
    blocks = foulard.run_stream(words).blocks
    sums = {block.index: block.residual_sum for block in blocks if block.reference}
    assert all(abs(total) >= 1 << 12 for total in sums.values())
    assert all(block.ofs == 0 for block in blocks[:12])
    assert blocks[12].ofs == (sums[0] >> 6) % 65536
    assert blocks[13].ofs == (blocks[12].ofs + (sums[1] >> 6)) % 65536
    assert blocks[15].ofs == blocks[14].ofs == blocks[13].ofs
    assert blocks[16].ofs == (blocks[15].ofs + (sums[4] >> 6)) % 65536
    assert blocks[17].ofs == (blocks[16].ofs + (sums[5] >> 6)) % 65536
    assert blocks[19].ofs == blocks[17].ofs


def test_estimator_updates():
    estimator = foulard.OffsetEstimator()
    registers = foulard.Registers()
    assert registers.est_shift == 6
    estimator.report(0, 320)
    estimator.report(1, -1)
    assert estimator.publish(11, registers) == 0
    assert estimator.publish(12, registers) == 5
    assert estimator.publish(13, registers) == 4
    estimator.report(2, -320)
    assert estimator.publish(20, foulard.Registers(est_shift=0)) == 65220


def test_estimator_hold_discards_due_updates():
    estimator = foulard.OffsetEstimator(ofs=100)
    estimator.report(0, 3200)
    assert estimator.publish(12, foulard.Registers(est_hold=True)) == 100
    assert estimator.publish(13, foulard.Registers()) == 100


def test_estimator_write_keeps_pending_updates():
    estimator = foulard.OffsetEstimator()
    registers = foulard.Registers()
    estimator.report(0, 640)
    estimator.report(2, 1280)
    assert estimator.publish(12, registers) == 10
    estimator.write(0x2000)
    assert estimator.publish(13, registers) == 0x2000
    assert estimator.publish(14, registers) == 0x2000 + 20


def test_single_engine_drops_every_other_block():
    result = foulard.run_stream(WORDS[:60 * 6 + 4], foulard.Registers(engine_en=0x04))
    assert [block.dropped for block in result.blocks] == [False, True] * 3
    assert all(block.engine == 2 for block in result.blocks)
    assert [block.reference for block in result.blocks] == [True, False] * 3
    assert len(result.fec) == 3 * 60


def test_busy_engine_drops_and_pointer_moves_on():
    result = foulard.run_stream(WORDS[:60 * 12 + 4], unavailable={3, 8})
    assert [block.engine for block in result.blocks] == [n % 4 for n in range(12)]
    assert [block.index for block in result.blocks if block.dropped] == [3, 8]
    assert [block.index for block in result.blocks if block.reference] == [0, 1, 4, 5, 9]
    assert len(result.fec) == 10 * 60


def test_engine_three_off_leaves_three_in_turn():
    result = foulard.run_stream(WORDS[:60 * 9 + 4], foulard.Registers(engine_en=0x07))
    assert [block.engine for block in result.blocks] == [n % 3 for n in range(9)]
    assert [block.index for block in result.blocks if block.reference] == [0, 1, 3, 4, 6, 7]
    assert not any(block.dropped for block in result.blocks)


def test_no_engine_enabled_drops_everything():
    result = foulard.run_stream(WORDS[:60 * 3 + 4], foulard.Registers(engine_en=0))
    assert all(block.dropped and block.engine is None for block in result.blocks)
    assert result.fec == []


def test_engine_count_masks_enable_bits():
    result = foulard.run_stream(WORDS[:60 * 8 + 4], foulard.Registers(engine_en=0xFFFF), engines=6)
    assert [block.engine for block in result.blocks] == [0, 1, 2, 3, 4, 5, 0, 1]
    result = foulard.run_stream(WORDS[:60 * 6 + 4], foulard.Registers(engine_en=0x30))
    assert all(block.dropped and block.engine is None for block in result.blocks)


def test_merger_order_and_block_seams():
    # without adaptation or offset each soft symbol depends only on its own stream position
    result = foulard.run_stream(WORDS, foulard.Registers(lms_step=0, est_hold=True))
    (xi, xq), (yi, yq) = foulard.downconvert(WORDS)
    expected = []
    for k in range(31, 31 + 480 * 20):
        now, before = 2 * k, 2 * k - 2
        envelope = xi[now] ** 2 + xq[now] ** 2 + yi[now] ** 2 + yq[now] ** 2
        re = xi[now] * xi[before] + xq[now] * xq[before] + yi[now] * yi[before] + yq[now] * yq[before]
        im = xq[now] * xi[before] - xi[now] * xq[before] + yq[now] * yi[before] - yi[now] * yq[before]
        expected.append(foulard.soft_symbol(foulard.cordic_angle(re, im), foulard.sat(envelope - 360, 10)))
    words = [sum(symbol << (8 * j) for j, symbol in enumerate(expected[i:i + 8])) for i in range(0, len(expected), 8)]
    assert result.fec == words
