# ============================================================================
# test_context.py : context words, validation and start outcomes
# ============================================================================

import dataclasses

import pytest

import ie_model as model

SAMPLE = model.Context(
    valid=1, direction=model.DIR_READ, port=2, block_size=1, pi_format=0,
    check_guard=1, check_app=1, check_ref=0, out_action=model.ACTION_INSERT,
    app_tag=0xBEEF, app_mask=0xFF00, ref_seed_in=0x12345678, ref_seed_out=0x9ABCDEF0,
    length=0x20, data_offset=1000, data_list=0x040010, md_offset=4080, md_list=0x050020)


def test_pack_by_hand():
    """Word 0: valid 1 + direction 2 + port 2 << 2 = 8 + block size 0x10
    + check_guard 0x40 + check_app 0x80 + insert 2 << 9 = 0x400, so bits
    15:0 are 0x04DB. app_tag 0xBEEF in 31:16, app_mask 0xFF00 in 47:32.
    Word 1: ref_seed_out in 63:32, ref_seed_in in 31:0.
    Word 2: data_offset 1000 = 0x3E8 in 59:48, length 0x20 in 31:0.
    Word 3: md_list 0x050020 << 36 = 0x0050_0200_0000_0000,
    md_offset 0xFF0 << 24 = 0x0000_000F_F000_0000, data_list 0x040010."""
    assert model.pack_context(SAMPLE) == [
        0x0000_FF00_BEEF_04DB,
        0x9ABC_DEF0_1234_5678,
        0x03E8_0000_0000_0020,
        0x0050_020F_F004_0010,
    ]


def test_unpack_round_trip_and_reserved_bits():
    words = model.pack_context(SAMPLE)
    assert model.unpack_context(words) == SAMPLE
    dirty = [words[0], words[1], words[2] | (0xF << 60), words[3] | (0xF << 60)]
    assert model.unpack_context(dirty) == SAMPLE


# Context layout table as bit ranges (word, msb, lsb)
SPEC_LAYOUT = {
    "valid":            (0,  0,  0),
    "direction":        (0,  1,  1),
    "port":             (0,  3,  2),
    "block_size":       (0,  4,  4),
    "pi_format":        (0,  5,  5),
    "check_guard":      (0,  6,  6),
    "check_app":        (0,  7,  7),
    "peer":             (0, 15, 11),
    "check_ref":        (0,  8,  8),
    "out_action":       (0, 10,  9),
    "app_tag":          (0, 31, 16),
    "app_mask":         (0, 47, 32),
    "upgrade_seed_in":  (0, 63, 48),
    "ref_seed_in":      (1, 31,  0),
    "ref_seed_out":     (1, 63, 32),
    "length":           (2, 31,  0),
    "upgrade_seed_out": (2, 47, 32),
    "data_offset":      (2, 59, 48),
    "data_list":        (3, 23,  0),
    "md_offset":        (3, 35, 24),
    "md_list":          (3, 59, 36),
}


def test_every_field_is_placed():
    zero = {name: 0 for name in SPEC_LAYOUT}
    for name, (word, msb, lsb) in SPEC_LAYOUT.items():
        value = (1 << (msb - lsb + 1)) - 1
        words = model.pack_context(model.Context(**{**zero, name: value}))
        expected = [0, 0, 0, 0]
        expected[word] = value << lsb
        assert words == expected, name


def test_field_overflow_is_refused():
    with pytest.raises(ValueError):
        model.pack_context(dataclasses.replace(SAMPLE, md_offset=4096))


def test_table_word_address():
    """Word w of context n is table word 4n + w."""
    assert model.context_word_address(0x1234, 3) == 0x48D3
    assert model.context_word_address(0xFFFF, 3) == model.CTX_AREA_WORDS - 1


def test_validation_rules():
    assert model.validate_context(SAMPLE, 2) == model.GOOD
    refused = [
        dict(valid=0),
        dict(out_action=3),
        dict(data_offset=1004),
        dict(md_offset=4084),
        dict(pi_format=1, check_guard=0, check_app=0, out_action=0, md_offset=4088),
        dict(pi_format=1, check_guard=1, check_app=0, out_action=0, md_offset=4080),
        dict(pi_format=1, check_guard=0, check_app=0, check_ref=1, out_action=0, md_offset=4080),
        dict(pi_format=1, check_guard=0, check_app=0, out_action=1, md_offset=4080),
    ]
    for change in refused:
        assert model.validate_context(dataclasses.replace(SAMPLE, **change), 2) == model.INVALID, change
    assert model.validate_context(SAMPLE, 1) == model.INVALID
    format2 = dataclasses.replace(SAMPLE, pi_format=1, check_guard=0, check_app=0,
                                  out_action=0, md_offset=4080)
    assert model.validate_context(format2, 2) == model.GOOD


def test_start_outcomes():
    """Contexts 5, 261, 517 and 773 are all in set 5 (n mod 256)."""
    ctx = dataclasses.replace(SAMPLE, port=0)
    full = {5, 261, 517, 773}
    assert model.start_status(1029, ctx, 0, full) == model.BUSY
    assert model.start_status(261, ctx, 0, full) == model.ACTIVE
    assert model.start_status(1030, ctx, 0, full) == model.GOOD
    assert model.start_status(1029, ctx, 0, full - {773}) == model.GOOD
    assert model.start_status(1029, dataclasses.replace(ctx, valid=0), 0, set()) == model.INVALID


def test_zero_length_and_peer_field():
    """A context of length 0 is refused INVALID. The peer entry 0x15 sits in
    word 0 bits 15:11, so it adds 0x15 << 11 = 0xA800 to word 0."""
    assert model.validate_context(dataclasses.replace(SAMPLE, length=0), SAMPLE.port) == model.INVALID
    with_peer = dataclasses.replace(SAMPLE, peer=0x15)
    assert model.pack_context(with_peer)[0] == model.pack_context(SAMPLE)[0] | 0xA800
