# ============================================================================
# test_frames.py : transport frames and completion entries
# ============================================================================

import ie_model as model

DESTINATION = bytes.fromhex("020000000010")
SOURCE = bytes.fromhex("020000000020")


def test_transport_header_by_hand():
    """Version 1 and type 1 give 0x11, last frame gives flags 0x01, then
    block count 8, context 0x1234, 2 reserved bytes, first block 8 and the
    16-bit application tag in a 32-bit io_tag, then 16 reserved bytes."""
    header = model.TransportHeader(0x1234, 8, 8, last=1, io_tag=0xBEEF)
    raw = model.pack_transport_header(header)
    assert raw == bytes.fromhex("1101" "0008" "1234" "0000" "00000008" "0000beef") + bytes(16)
    assert len(raw) == model.TRANSPORT_HDR_BYTES
    assert model.unpack_transport_header(raw) == header


def test_format2_flag():
    raw = model.pack_transport_header(model.TransportHeader(1, 0, 1, last=0, pi_format=1))
    assert raw[1] == 0x02


def test_frame_layout_and_parse():
    """Eight 512-byte blocks with 8-byte PI: 14 + 32 + 8 * 520 = 4,206
    bytes before the FCS, blocks back to back from byte 46."""
    blocks = [(bytes([j]) * 512, bytes([0x80 | j]) * 8) for j in range(8)]
    header = model.TransportHeader(0x0042, 0, 8, last=1)
    frame = model.build_frame(header, blocks, DESTINATION, SOURCE)
    assert len(frame) == 4206
    assert frame[:14] == DESTINATION + SOURCE + b"\x88\xb5"
    assert frame[46 + 520 * 3 + 512:46 + 520 * 4] == b"\x83" * 8
    assert model.parse_frame(frame) == (header, blocks)


def test_format2_frame_size():
    """Eight 512-byte blocks with 16-byte PI: 14 + 32 + 8 * 528 = 4,270."""
    blocks = [(bytes(512), bytes(16))] * 8
    frame = model.build_frame(model.TransportHeader(1, 0, 8, pi_format=1), blocks)
    assert len(frame) == 4270
    header, parsed = model.parse_frame(frame)
    assert header.pi_format == 1 and parsed == blocks


def test_other_frames_are_not_data():
    arp = DESTINATION + SOURCE + b"\x08\x06" + bytes(46)
    assert model.parse_frame(arp) is None
    control = model.build_frame(model.TransportHeader(1, 0, 1, frame_type=model.TYPE_CONTROL),
                                [(bytes(512), bytes(8))])
    assert model.parse_frame(control) is None


def test_completion_entry_by_hand():
    """Context 0x0105, GUARD (1), phase 1, port 2, write: flags
    1 | 2 << 1 = 0x05. Block 10, 8 blocks done, no control fields."""
    entry = model.Completion(0x0105, model.GUARD, port=2, direction=0, block=10, blocks_done=8)
    raw = model.pack_completion(entry)
    assert raw == bytes.fromhex("0105" "01" "05" "0000000a" "00000008" "0000" "0000")
    assert model.unpack_completion(raw) == entry


def test_completion_flags():
    """Phase 0, port 3, read: 3 << 1 | 1 << 3 = 0x0E. A control entry adds
    bit 4 and carries its length and ring slot."""
    read = model.Completion(0x0001, model.GOOD, port=3, direction=1, phase=0)
    assert model.pack_completion(read)[3] == 0x0E
    control = model.Completion(0, model.GOOD, port=1, control=1, length=60, slot=5)
    raw = model.pack_completion(control)
    assert raw[3] == 0x13 and raw[12:] == bytes.fromhex("003c0005")
    assert model.unpack_completion(raw) == control


def test_refused_start_entry():
    raw = model.pack_completion(model.refused_start_entry(1029, model.BUSY, 0))
    assert raw == bytes.fromhex("0405" "05" "01") + bytes(12)
