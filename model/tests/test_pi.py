# ============================================================================
# test_pi.py : PI layouts, block checks and out actions
# ============================================================================

import pytest

import ie_model as model

ZERO_BLOCK = bytes(512)


def checking_context(**fields):
    values = dict(check_guard=1, check_app=1, check_ref=1, app_tag=0x1234, app_mask=0xFF00,
                  ref_seed_in=0xFFFFFFFE, ref_seed_out=0x7FFFFFFF)
    values.update(fields)
    return model.Context(**values)


def test_format1_layout():
    """Guard, application tag and reference tag, big-endian, 2 + 2 + 4 bytes."""
    pi = model.Pi(0xD0DB, 0xBEEF, 0x01020304)
    raw = model.pack_pi(pi, 0)
    assert raw == bytes.fromhex("d0dbbeef01020304")
    assert model.unpack_pi(raw, 0) == pi


def test_format2_layout():
    """32-bit guard at 0, application tag at 4, 48-bit reference tag at 6,
    4 reserved bytes at 12."""
    pi = model.Pi(0x11223344, 0x5566, 0x778899AABBCC, 0xDDEEFF00)
    raw = model.pack_pi(pi, 1)
    assert raw == bytes.fromhex("11223344" "5566" "778899aabbcc" "ddeeff00")
    assert model.unpack_pi(raw, 1) == pi
    with pytest.raises(ValueError):
        model.unpack_pi(raw[:8], 1)


def test_good_block_passes():
    """A zero block has guard 0 (init 0, no final XOR). Block 3 of a seed of
    0xFFFFFFFE expects reference tag 0xFFFFFFFE + 3 mod 2**32 = 1."""
    ctx = checking_context()
    assert model.guard_crc(ZERO_BLOCK) == 0
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(0, 0x1234, 1)) == model.GOOD


def test_application_tag_mask():
    """(0x12AB ^ 0x1234) & 0xFF00 = 0x009F & 0xFF00 = 0, so it passes.
    (0x13AB ^ 0x1234) & 0xFF00 = 0x0100, so it fails."""
    ctx = checking_context()
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(0, 0x12AB, 1)) == model.GOOD
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(0, 0x13AB, 1)) == model.APP_TAG


def test_check_order():
    ctx = checking_context()
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(1, 0xFFFF, 7)) == model.GUARD
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(0, 0xFFFF, 7)) == model.APP_TAG
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(0, 0x1234, 7)) == model.REF_TAG
    assert model.block_check(ctx, 2, ZERO_BLOCK, model.Pi(0, 0x1234, 0)) == model.GOOD


def test_disabled_checks_pass_anything():
    ctx = checking_context(check_guard=0, check_app=0, check_ref=0)
    assert model.block_check(ctx, 3, ZERO_BLOCK, model.Pi(1, 0xFFFF, 7)) == model.GOOD


def test_out_actions():
    """Block 1 with ref_seed_out 0x7FFFFFFF: outgoing reference 0x80000000.
    Insert computes the guard of "123456789", 0xD0DB, and takes the
    context's application tag 0x1234."""
    data = b"123456789"
    received = model.Pi(0xAAAA, 0xBBBB, 0xCCCCCCCC)
    expected = {
        model.ACTION_PASS: received,
        model.ACTION_REMAP: model.Pi(0xAAAA, 0xBBBB, 0x80000000),
        model.ACTION_INSERT: model.Pi(0xD0DB, 0x1234, 0x80000000),
    }
    for action, pi in expected.items():
        ctx = checking_context(out_action=action)
        assert model.block_out_pi(ctx, 1, data, received) == pi


def test_reference_tag_wraps_on_output():
    ctx = checking_context(out_action=model.ACTION_REMAP, ref_seed_out=0xFFFFFFFF)
    assert model.block_out_pi(ctx, 1, ZERO_BLOCK, model.Pi(0, 0, 0)).ref_tag == 0


def test_format2_only_passes():
    ctx = model.Context(pi_format=1, out_action=model.ACTION_INSERT)
    with pytest.raises(ValueError):
        model.block_out_pi(ctx, 0, ZERO_BLOCK, model.Pi(0, 0, 0))
