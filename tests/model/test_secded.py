import random

import pytest

from escalante_ref import check_bit_count, secded_decode, secded_encode


def test_check_bit_counts():
    assert check_bit_count(32) == 7
    assert check_bit_count(18) == 6


# the interface document's examples, and some worked by hand (d0 at position 3, d1 at 5, d31 at 38)
@pytest.mark.parametrize("data, check", [
    (0x00000000, 0x00),
    (0x00000001, 0x43),
    (0x12345678, 0x6D),
    (0x45535655, 0x5D),
    (0xFFFFFFFF, 0x18),
    (0x00000002, 0x45),
    (0x80000000, 0x26),
    (0x80000001, 0x65),
])
def test_known_words(data, check):
    assert secded_encode(data) == check


@pytest.mark.parametrize("data_bits, masks", [
    (32, [0x56AAAD5B, 0x9B33366D, 0xE3C3C78E, 0x03FC07F0, 0x03FFF800, 0xFC000000]),
    (18, [0x2AD5B, 0x3366D, 0x3C78E, 0x007F0, 0x3F800]),
])
def test_check_bit_masks(data_bits, masks):
    for bit, mask in enumerate(masks):
        assert secded_encode(mask & -mask, data_bits) >> bit & 1
        for data in (mask, mask ^ (1 << data_bits) - 1):
            expected = bin(data & mask).count("1") & 1
            assert secded_encode(data, data_bits) >> bit & 1 == expected


def flip(data, check, position, data_bits=32):
    if position < data_bits:
        return data ^ 1 << position, check
    return data, check ^ 1 << (position - data_bits)


@pytest.mark.parametrize("data_bits", [32, 18])
def test_every_single_error_is_corrected(data_bits):
    generator = random.Random(1)
    width = data_bits + check_bit_count(data_bits)
    for _ in range(20):
        data = generator.getrandbits(data_bits)
        check = secded_encode(data, data_bits)
        assert not secded_decode(data, check, data_bits).single_error
        for position in range(width):
            decoded = secded_decode(*flip(data, check, position, data_bits), data_bits)
            assert decoded.single_error and not decoded.uncorrectable
            assert (decoded.data, decoded.check) == (data, check)


@pytest.mark.parametrize("data_bits", [32, 18])
def test_every_double_error_is_detected(data_bits):
    generator = random.Random(2)
    width = data_bits + check_bit_count(data_bits)
    data = generator.getrandbits(data_bits)
    check = secded_encode(data, data_bits)
    for first in range(width):
        for second in range(first + 1, width):
            bad = flip(*flip(data, check, first, data_bits), second, data_bits)
            decoded = secded_decode(*bad, data_bits)
            assert decoded.uncorrectable and not decoded.single_error


def test_syndrome_beyond_the_code_is_uncorrectable():
    data = 0x12345678
    check = secded_encode(data) ^ 0x7F
    assert secded_decode(data, check).uncorrectable
