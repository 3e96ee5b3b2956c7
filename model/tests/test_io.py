# ============================================================================
# test_io.py : whole write and read I/Os
# ============================================================================

import dataclasses

import pytest

import ie_model as model

DATA_PAGES = [0x0001_0000, 0x0002_0000, 0x0003_0000]
MD_PAGES = [0x0004_0000]
WRITE = model.Context(port=1, length=16, check_guard=1, check_app=1, check_ref=1,
                      app_tag=0x1234, app_mask=0xFFFF, ref_seed_in=100, ref_seed_out=5000)


def make_blocks(ctx, damage=None):
    blocks = []
    for index in range(ctx.length):
        data = bytes([index]) * ctx.block_bytes
        pi = model.good_pi(ctx, index, data)
        if damage and index in damage:
            pi = damage[index](pi)
        blocks.append((data, model.pack_pi(pi)))
    return blocks


def make_frames(context_id, ctx, blocks):
    frames = []
    for first, count in model.frame_plan(ctx):
        header = model.TransportHeader(context_id, first, count, int(first + count == ctx.length))
        frames.append(model.build_frame(header, blocks[first:first + count]))
    return frames


def test_write_all_good():
    """16 blocks of 512 bytes from data offset 0 fill data pages 0 and 1
    exactly (8,192 bytes); their PI is 128 bytes at metadata byte 0."""
    blocks = make_blocks(WRITE)
    frames = [(frame, False) for frame in make_frames(0x42, WRITE, blocks)]
    result = model.write_io(0x42, WRITE, DATA_PAGES, MD_PAGES, frames)
    assert result.written == {
        0x1_0000: b"".join(data for data, _ in blocks[:8]),
        0x2_0000: b"".join(data for data, _ in blocks[8:]),
        0x4_0000: b"".join(pi for _, pi in blocks),
    }
    assert result.completion == model.Completion(0x42, model.GOOD, 1, 0, 16, 16)


def test_write_guard_error_drops_the_frame():
    """Block 10 sits in the second frame (blocks 8 to 15). The first frame is
    written (data page 0 and PI bytes 0 to 63), the second not at all. The
    entry names block 10 with 8 blocks done."""
    blocks = make_blocks(WRITE, {10: lambda pi: model.Pi(pi.guard ^ 1, pi.app_tag, pi.ref_tag)})
    frames = [(frame, False) for frame in make_frames(0x42, WRITE, blocks)]
    result = model.write_io(0x42, WRITE, DATA_PAGES, MD_PAGES, frames)
    assert result.written == {
        0x1_0000: b"".join(data for data, _ in blocks[:8]),
        0x4_0000: b"".join(pi for _, pi in blocks[:8]),
    }
    assert result.completion == model.Completion(0x42, model.GUARD, 1, 0, 10, 8)


def test_write_ignores_foreign_and_bad_frames():
    """Dropped in turn: a frame ahead of the expected block, a damaged frame
    with a bad FCS, and a frame of another context."""
    blocks = make_blocks(WRITE)
    first, second = make_frames(0x42, WRITE, blocks)
    damaged = first[:100] + bytes([first[100] ^ 0xFF]) + first[101:]
    foreign = make_frames(0x43, WRITE, blocks)[0]
    frames = [(second, False), (damaged, True), (foreign, False), (first, False), (second, False)]
    result = model.write_io(0x42, WRITE, DATA_PAGES, MD_PAGES, frames)
    assert result.completion.status == model.GOOD
    assert result.written[0x1_0000] == b"".join(data for data, _ in blocks[:8])


def test_write_remap():
    """Remap keeps guard and application tag and writes ref_seed_out + i,
    5,000 + 15 = 5,015 for the last block."""
    ctx = dataclasses.replace(WRITE, out_action=model.ACTION_REMAP)
    blocks = make_blocks(ctx)
    frames = [(frame, False) for frame in make_frames(0x42, ctx, blocks)]
    written = model.write_io(0x42, ctx, DATA_PAGES, MD_PAGES, frames).written[0x4_0000]
    last = model.unpack_pi(written[120:128])
    assert last == model.Pi(model.guard_crc(bytes([15]) * 512), 0x1234, 5015)


def read_context(**fields):
    return dataclasses.replace(WRITE, direction=model.DIR_READ, port=3, **fields)


def host_image(ctx, blocks):
    memory = {}
    for first, count in model.frame_plan(ctx):
        data_all = b"".join(data for data, _ in blocks[first:first + count])
        pi_all = b"".join(pi for _, pi in blocks[first:first + count])
        for segment in model.frame_segments(ctx, DATA_PAGES, MD_PAGES, first, count):
            source = data_all if segment.region == "data" else pi_all
            memory[segment.host_addr] = source[segment.buf_offset:segment.buf_offset + segment.length]
    return memory


def test_read_frames():
    """12 blocks make frames of 8 and 4 blocks: 14 + 32 + 8 * 520 = 4,206
    and 14 + 32 + 4 * 520 = 2,126 bytes. The second starts at block 8 and
    carries the last flag; io_tag is the application tag."""
    ctx = read_context(length=12)
    blocks = make_blocks(ctx)
    result = model.read_io(0x77, ctx, DATA_PAGES, MD_PAGES, host_image(ctx, blocks))
    assert [(len(frame), inverted) for frame, inverted in result.frames] == \
        [(4206, False), (2126, False)]
    header, parsed = model.parse_frame(result.frames[1][0])
    assert header == model.TransportHeader(0x77, 8, 4, last=1, io_tag=0x1234)
    assert parsed == blocks[8:]
    assert result.completion == model.Completion(0x77, model.GOOD, 3, 1, 12, 12)


def test_read_failure_ends_the_frame():
    """A wrong reference tag in block 3 of the first frame ends it after
    that block's PI, 14 + 32 + 4 * 520 = 2,126 bytes with an inverted FCS,
    and nothing follows. No block went out in a good frame."""
    ctx = read_context(length=12)
    blocks = make_blocks(ctx, {3: lambda pi: model.Pi(pi.guard, pi.app_tag, 0)})
    result = model.read_io(0x77, ctx, DATA_PAGES, MD_PAGES, host_image(ctx, blocks))
    assert [(len(frame), inverted) for frame, inverted in result.frames] == [(2126, True)]
    assert result.completion == model.Completion(0x77, model.REF_TAG, 3, 1, 3, 0)


def test_read_insert():
    """Insert ignores the stored PI and sends the computed guard, the
    context's application tag and ref_seed_out + i."""
    ctx = read_context(length=8, check_guard=0, check_app=0, check_ref=0,
                       out_action=model.ACTION_INSERT)
    blocks = [(data, bytes(8)) for data, _ in make_blocks(ctx)]
    result = model.read_io(0x78, ctx, DATA_PAGES, MD_PAGES, host_image(ctx, blocks))
    _, parsed = model.parse_frame(result.frames[0][0])
    assert model.unpack_pi(parsed[7][1]) == model.Pi(model.guard_crc(bytes([7]) * 512), 0x1234, 5007)


def test_read_of_unset_memory_fails():
    with pytest.raises(KeyError):
        model.read_io(0x79, read_context(length=1), DATA_PAGES, MD_PAGES, {})


def test_host_memory_runs():
    memory = model.HostMemory({0x0FF8: b"\x01" * 8, 0x1000: b"\x02" * 8, 0x3000: b"\x03"})
    assert memory.runs() == {0x0FF8: b"\x01" * 8 + b"\x02" * 8, 0x3000: b"\x03"}
    assert memory.read(0x0FFC, 6) == b"\x01" * 4 + b"\x02" * 2
