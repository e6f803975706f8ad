"""Arithmetic units"""

import math

import pytest

from model import foulard


def test_saturation_and_sign():
    assert foulard.sat(40, 6) == 31
    assert foulard.sat(-40, 6) == -32
    assert foulard.sat(-7, 3) == -4
    assert foulard.sat(5, 12) == 5
    assert foulard.to_signed(0x20, 6) == -32
    assert foulard.to_signed(0x1F, 6) == 31
    assert foulard.sgn(0) == 1
    assert foulard.sgn(-1) == -1


def test_lane_word_layout():
    samples = list(range(-8, 8))
    word = foulard.pack_lane(samples)
    assert word & 0x3F == (-8) & 0x3F
    assert (word >> 90) & 0x3F == 7
    assert foulard.unpack_lane(word) == samples
    assert foulard.MARKER == int("7df" * 8, 16)
    assert foulard.FILLER == int("820" * 8, 16)


def test_cordic_degenerate_vector():
    # every step turns the same way, so z is the sum of the table
    assert sum(foulard.CORDIC_ANGLES) == 4544
    assert foulard.cordic_angle(0, 0) == 284


@pytest.mark.parametrize("re, im, expected", [
    (1000, 0, 0), (0, 1000, 256), (-1000, 0, 512), (0, -1000, 768),
    (1000, 1000, 128), (-1000, 1000, 384), (-1000, -1000, 640), (1000, -1000, 896),
])
def test_cordic_cardinal_angles(re, im, expected):
    assert foulard.cordic_angle(re, im) == expected


@pytest.mark.parametrize("magnitude, limit", [(16, 4.0), (64, 2.0), (128, 1.0), (576, 1.0), (4096, 1.0)])
def test_cordic_against_atan2(magnitude, limit):
    # small vectors lose precision in the shifted terms
    worst = 0
    for step in range(720):
        angle = 2 * math.pi * step / 720
        re = round(magnitude * math.cos(angle))
        im = round(magnitude * math.sin(angle))
        exact = math.atan2(im, re) / (2 * math.pi) * 1024
        error = (foulard.cordic_angle(re, im) - exact + 512) % 1024 - 512
        worst = max(worst, abs(error))
    print(f"magnitude {magnitude}: worst CORDIC error {worst:.3f} of 1/1024 turn")
    assert worst <= limit


def test_offset_rounding():
    assert foulard.offset_phase(0) == 0
    assert foulard.offset_phase(31) == 0
    assert foulard.offset_phase(32) == 1
    assert foulard.offset_phase(7864) == 123
    assert foulard.offset_phase(65535) == 0


@pytest.mark.parametrize("phi, pair", [(0, (3, 3)), (256, (-4, 3)), (512, (-4, -4)), (768, (3, -4))])
def test_llr_signs_at_constellation_points(phi, pair):
    soft = foulard.soft_symbol(phi, 0)
    llr0 = foulard.to_signed(soft, 3)
    llr1 = foulard.to_signed(soft >> 3, 3)
    assert (llr0, llr1) == pair


def test_llr_at_decision_boundaries():
    soft = foulard.soft_symbol(128, 0)
    assert foulard.to_signed(soft, 3) == 0
    assert foulard.to_signed(soft >> 3, 3) == 3
    soft = foulard.soft_symbol(896, 0)
    assert foulard.to_signed(soft, 3) == 3
    assert foulard.to_signed(soft >> 3, 3) == 0


@pytest.mark.parametrize("y, llr", [(216, -2), (0, -1), (-1, 0), (-128, 0), (-129, 1), (-216, 1), (-2000, 1)])
def test_ring_llr(y, llr):
    assert foulard.to_signed(foulard.soft_symbol(0, y) >> 6, 2) == llr


def test_soft_symbol_fields():
    # outer ring at 90 degrees: llr2 -2, llr1 +3, llr0 -4
    assert foulard.soft_symbol(256, 216) == 0b10_011_100


@pytest.mark.parametrize("phi, r", [(0, 0), (127, 127), (128, -128), (256, 0), (300, 44), (1000, -24)])
def test_residual(phi, r):
    assert foulard.residual(phi) == r
