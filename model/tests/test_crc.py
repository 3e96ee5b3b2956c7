# ============================================================================
# test_crc.py : guard, Ethernet and control word CRCs
# ============================================================================

import random
import struct
import zlib

import ie_model as model

CHECK_STRING = b"123456789"


def test_guard_check_value():
    assert model.guard_crc(CHECK_STRING) == 0xD0DB
    assert model.guard_crc_bitwise(CHECK_STRING) == 0xD0DB


def test_guard_short_messages_by_hand():
    """With init 0 the guard is M(x) * x^16 mod G(x), G = 0x18BB7.
    0x01: x^16 mod G = 0x8BB7. A leading zero byte changes nothing.
    0x02: x^17 = x * 0x8BB7 = 0x1176E, bit 16 set, so XOR 0x18BB7 gives 0x9CD9.
    """
    assert model.guard_crc(b"\x01") == 0x8BB7
    assert model.guard_crc(b"\x00\x01") == 0x8BB7
    assert model.guard_crc(b"\x02") == 0x9CD9
    assert model.guard_crc_bitwise(b"\x02") == 0x9CD9


def test_guard_table_matches_bitwise():
    generator = random.Random(1)
    for length in (1, 2, 7, 512, 4096):
        data = bytes(generator.getrandbits(8) for _ in range(length))
        assert model.guard_crc(data) == model.guard_crc_bitwise(data)


def test_ethernet_check_value_and_residue():
    """CRC-32 check value 0xCBF43926; appending the FCS least significant
    byte first leaves the well-known residue 0x2144DF1C."""
    assert model.ethernet_crc(CHECK_STRING) == 0xCBF43926
    assert model.ethernet_crc_bitwise(CHECK_STRING) == 0xCBF43926
    assert model.fcs_bytes(CHECK_STRING) == bytes.fromhex("2639f4cb")
    assert model.ethernet_crc(CHECK_STRING + model.fcs_bytes(CHECK_STRING)) == 0x2144DF1C


def test_ethernet_matches_zlib():
    generator = random.Random(2)
    data = bytes(generator.getrandbits(8) for _ in range(1500))
    assert model.ethernet_crc(data) == zlib.crc32(data)
    assert model.ethernet_crc_bitwise(data[:100]) == zlib.crc32(data[:100])


def test_inverted_fcs():
    good = struct.unpack("<I", model.fcs_bytes(CHECK_STRING))[0]
    bad = struct.unpack("<I", model.fcs_bytes(CHECK_STRING, inverted=True))[0]
    assert bad == good ^ 0xFFFFFFFF == 0x340BC6D9


def test_control_crc_check_value():
    """Polynomial 0x1021, init 0xFFFF, no reflection, no final XOR: check
    value 0x29B1; the empty string leaves the initial value."""
    assert model.control_crc(CHECK_STRING) == 0x29B1
    assert model.control_crc_bitwise(CHECK_STRING) == 0x29B1
    assert model.control_crc(b"") == 0xFFFF
