# ============================================================================
# test_secded.py : table word SECDED code
# ============================================================================

import random

import ie_model as model

WORD = 0x0123_4567_89AB_CDEF


def test_positions():
    """64 data bits fill the positions 3 to 71 that are not powers of two."""
    positions = model.SECDED_POSITIONS
    assert len(positions) == 64
    assert positions[:8] == (3, 5, 6, 7, 9, 10, 11, 12)
    assert positions[56:] == (63, 65, 66, 67, 68, 69, 70, 71)


def test_encode_by_hand():
    """Data bit 0 sits at position 3 = 0b11, so check bits 0 and 1 are set,
    and check bit 7 is 1 (one data bit) ^ 0 (two check bits) = 1: 0x83.
    Bit 4 at position 9 = 0b1001: 0x09 | 0x80 = 0x89.
    Bit 56 at position 63 = 0b0111111: 0x3F, six check bits, so 0xBF.
    Bit 57 at position 65 = 0b1000001: 0x41 | 0x80 = 0xC1.
    Bit 63 at position 71 = 0b1000111: 0x47, four check bits, so 0xC7.
    Bit 3 at position 7 = 0b111: 0x07, three check bits, so bit 7 is 0."""
    assert model.secded_encode(0) == 0x00
    assert model.secded_encode(1 << 0) == 0x83
    assert model.secded_encode(1 << 3) == 0x07
    assert model.secded_encode(1 << 4) == 0x89
    assert model.secded_encode(1 << 56) == 0xBF
    assert model.secded_encode(1 << 57) == 0xC1
    assert model.secded_encode(1 << 63) == 0xC7


def test_encode_is_linear():
    generator = random.Random(3)
    for _ in range(100):
        first, second = generator.getrandbits(64), generator.getrandbits(64)
        assert model.secded_encode(first ^ second) == \
            model.secded_encode(first) ^ model.secded_encode(second)


def test_clean_word():
    result = model.secded_decode(WORD, model.secded_encode(WORD))
    assert (result.data, result.status) == (WORD, model.SECDED_OK)


def test_single_bit_correction_by_hand():
    """Flipping data bit 4 gives syndrome 9, the position of data bit 4, and
    odd overall parity, so bit 4 is flipped back. Flipping check bit 2 gives
    syndrome 4, a power of two. Flipping check bit 7 gives syndrome 0 with
    odd parity."""
    check = model.secded_encode(WORD)
    result = model.secded_decode(WORD ^ (1 << 4), check)
    assert (result.data, result.check, result.status, result.bit) == \
        (WORD, check, model.SECDED_CORRECTED, 4)
    result = model.secded_decode(WORD, check ^ 0x04)
    assert (result.data, result.check, result.status, result.bit) == \
        (WORD, check, model.SECDED_CORRECTED, 66)
    result = model.secded_decode(WORD, check ^ 0x80)
    assert (result.data, result.check, result.status, result.bit) == \
        (WORD, check, model.SECDED_CORRECTED, 71)


def test_double_bit_detection_by_hand():
    """Data bits 0 and 1 sit at positions 3 and 5: syndrome 3 ^ 5 = 6 with
    even parity, so the word is uncorrectable and returned as read."""
    check = model.secded_encode(WORD)
    result = model.secded_decode(WORD ^ 0b11, check)
    assert (result.data, result.status) == (WORD ^ 0b11, model.SECDED_UNCORRECTABLE)
    result = model.secded_decode(WORD ^ 1, check ^ 0x80)
    assert result.status == model.SECDED_UNCORRECTABLE


def test_every_single_and_double_error():
    check = model.secded_encode(WORD)
    codeword = WORD | check << 64
    for first in range(72):
        flipped = codeword ^ (1 << first)
        result = model.secded_decode(flipped & ((1 << 64) - 1), flipped >> 64)
        assert (result.data, result.check, result.status, result.bit) == \
            (WORD, check, model.SECDED_CORRECTED, first)
        for second in range(first + 1, 72):
            double = flipped ^ (1 << second)
            result = model.secded_decode(double & ((1 << 64) - 1), double >> 64)
            assert result.status == model.SECDED_UNCORRECTABLE


def test_sdram_columns_and_address():
    """Data goes least significant 16 bits first, then the check byte.
    Word 0x12345 column 4 is SDRAM column address 8 * 0x12345 + 4 = 0x91A2C:
    bank 0, row 0x91A2C >> 10 = 0x246, column 0x22C."""
    check = model.secded_encode(WORD)
    assert model.table_word_columns(WORD) == [0xCDEF, 0x89AB, 0x4567, 0x0123, check]
    assert model.sdram_location(0x12345, 4) == (0, 0x246, 0x22C)
    assert model.sdram_location(model.TABLE_WORDS - 1, 7) == (0, 0x1FFF, 0x3FF)
