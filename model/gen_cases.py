# ============================================================================
# gen_cases.py : testbench scenarios and vectors from the model
# ============================================================================
#
# Case files (tests/cases/*.case, listed in tests/cases/index.txt) are line
# oriented. Every number is hexadecimal without a prefix. Lines starting with
# '#' are comments. A record is a key and its fields, separated by spaces.
#
#   RING addr log2         completion ring base and log2 of its entries
#   T    word data         table word write through the table window
#   S    port context      start posted to the port's CMD_START
#   F    port length fcs   frame sent by the partner on the port
#   M    addr length       host memory preload
#   W    count             wait until count entries have been written
#   X    port length fcs   frame the device must send on the port
#   E    addr length       host memory bytes expected after the case
#   C    entry             expected completion entry, 16 bytes, byte 0 first
#   D    bytes             payload of the F, M, X or E record above it
#   END                    last line of the case
#
# Frames (F and X) run from the destination address to the last byte before
# the FCS. The fcs field is 0 for a correct FCS and 1 for an inverted one.
# Payload lines hold 32 bytes, the last line of a record holds the rest, and
# the first byte is the leftmost pair of digits. T, S, F, M and W are
# stimulus and run in file order. X records of one port are in send order,
# E records cover every host byte the case writes outside the ring, and C
# records form a multiset.
#
# secded_vectors.txt holds "ENC data check" and "DEC data check data check
# status" lines (status 0 clean, 1 corrected, 2 uncorrectable), and
# code_8b10b.txt holds "k value symbol_minus symbol_plus" lines, with bit a
# of a symbol in bit 0.

import argparse
import dataclasses
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ie_model as model

SEED        = "ie-cases-1"
GENERATOR   = "model/gen_cases.py"
RING_BASE   = 0x0000_007F_F000_0000
RING_LOG2   = 4
LIST_BASE   = 0x40000
LINE_BYTES  = 32
MAC_PREFIX  = bytes.fromhex("0200000000")
DEVICE_MAC  = 0x10
PARTNER_MAC = 0x20


# ============================================================================
# Deterministic byte stream
# ============================================================================
class Stream:
    def __init__(self, name):
        self.seed = ("%s/%s" % (SEED, name)).encode()
        self.counter = 0
        self.buffer = b""

    def take(self, count):
        while len(self.buffer) < count:
            self.buffer += hashlib.sha256(self.seed + self.counter.to_bytes(8, "big")).digest()
            self.counter += 1
        result, self.buffer = self.buffer[:count], self.buffer[count:]
        return result

    def below(self, limit):
        return int.from_bytes(self.take(8), "big") % limit


# ============================================================================
# One I/O of a case
# ============================================================================
class Io:
    def __init__(self, case, context_id, ctx, data_pages=None, md_pages=None):
        data_count = -(-(ctx.data_offset + ctx.length * ctx.block_bytes) // model.PAGE_BYTES)
        md_count = -(-(ctx.md_offset + ctx.length * ctx.pi_bytes) // model.PAGE_BYTES)
        self.case = case
        self.context_id = context_id
        self.data_pages = data_pages or case.pages(data_count)
        self.md_pages = md_pages or case.pages(md_count)
        self.ctx = dataclasses.replace(
            ctx, data_list=ctx.data_list or case.list_space(len(self.data_pages)),
            md_list=ctx.md_list or case.list_space(len(self.md_pages)))

    def load(self):
        for word, value in enumerate(model.pack_context(self.ctx)):
            self.case.table(model.context_word_address(self.context_id, word), value)
        for base, pages in ((self.ctx.data_list, self.data_pages), (self.ctx.md_list, self.md_pages)):
            for index, page in enumerate(pages):
                self.case.table(base + index, page)

    def blocks(self, damage=None):
        # damage: block index -> function(Pi) returning the PI to send
        ctx = self.ctx
        result = []
        for index in range(ctx.length):
            data = self.case.stream.take(ctx.block_bytes)
            if ctx.pi_format == 1:
                pi = model.unpack_pi(self.case.stream.take(16), 1)
            else:
                pi = model.good_pi(ctx, index, data)
            if damage and index in damage:
                pi = damage[index](pi)
            result.append((data, model.pack_pi(pi, ctx.pi_format)))
        return result

    def frames(self, blocks):
        ctx = self.ctx
        frames = []
        for first, count in model.frame_plan(ctx):
            header = model.TransportHeader(self.context_id, first, count,
                                           int(first + count == ctx.length), ctx.pi_format,
                                           ctx.app_tag)
            frames.append(model.build_frame(header, blocks[first:first + count],
                                            MAC_PREFIX + bytes([DEVICE_MAC + ctx.port]),
                                            MAC_PREFIX + bytes([PARTNER_MAC + ctx.port])))
        return frames

    def host_image(self, blocks):
        ctx = self.ctx
        memory = model.HostMemory()
        for first, count in model.frame_plan(ctx):
            data_all = b"".join(data for data, _ in blocks[first:first + count])
            pi_all = b"".join(pi for _, pi in blocks[first:first + count])
            for segment in model.frame_segments(ctx, self.data_pages, self.md_pages, first, count):
                source = data_all if segment.region == "data" else pi_all
                memory.write(segment.host_addr,
                             source[segment.buf_offset:segment.buf_offset + segment.length])
        return memory.runs()

    def run_write(self, blocks, send=None, start=True):
        # send: frames as (bytes, fcs inverted), all frames in order by default
        if start:
            self.case.start(self.ctx.port, self.context_id)
        if send is None:
            send = [(frame, False) for frame in self.frames(blocks)]
        for frame, inverted in send:
            self.case.send(self.ctx.port, frame, inverted)
        result = model.write_io(self.context_id, self.ctx, self.data_pages, self.md_pages, send)
        self.case.expect_written(result.written)
        self.case.expect_entry(result.completion)
        return result

    def run_read(self, blocks):
        image = self.host_image(blocks)
        self.case.preload(image)
        self.case.start(self.ctx.port, self.context_id)
        result = model.read_io(self.context_id, self.ctx, self.data_pages, self.md_pages, image)
        for frame, inverted in result.frames:
            self.case.expect_frame(self.ctx.port, frame, inverted)
        self.case.expect_entry(result.completion)
        return result


# ============================================================================
# Case file builder
# ============================================================================
class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.stream = Stream(name)
        self.stimulus = ["RING %016x %x" % (RING_BASE, RING_LOG2)]
        self.frames = {port: [] for port in range(4)}
        self.written = model.HostMemory()
        self.entries = []
        self.used_pages = {RING_BASE}
        self.next_list = LIST_BASE + self.stream.below(64)
        self.active = set()
        self.contexts = {}

    # resources
    def pages(self, count):
        result = []
        while len(result) < count:
            page = self.stream.below(1 << 28) * model.PAGE_BYTES
            if page not in self.used_pages:
                self.used_pages.add(page)
                result.append(page)
        return result

    def list_space(self, count):
        base = self.next_list
        self.next_list += count + 1 + self.stream.below(8)
        return base

    def io(self, context_id, ctx, **pages):
        return Io(self, context_id, ctx, **pages)

    # stimulus
    def table(self, word, value):
        self.stimulus.append("T %05x %016x" % (word, value))
        if word < model.CTX_AREA_WORDS:
            context_id, index = divmod(word, 4)
            words = model.pack_context(self.contexts.get(context_id, model.Context(valid=0)))
            words[index] = value
            self.contexts[context_id] = model.unpack_context(words)

    def start(self, port, context_id):
        self.stimulus.append("S %x %04x" % (port, context_id))
        ctx = self.contexts[context_id]
        status = model.start_status(context_id, ctx, port, self.active)
        if status == model.GOOD:
            self.active.add(context_id)
        else:
            self.entries.append(model.pack_completion(
                model.refused_start_entry(context_id, status, port)))
        return status

    def send(self, port, frame, inverted=False):
        self.stimulus.append("F %x %04x %d" % (port, len(frame), inverted))
        self.stimulus += data_lines(frame)

    def preload(self, runs):
        for address, data in sorted(runs.items()):
            for piece_address, piece in page_pieces(address, data):
                self.stimulus.append("M %016x %04x" % (piece_address, len(piece)))
                self.stimulus += data_lines(piece)

    def wait(self):
        self.stimulus.append("W %02x" % len(self.entries))

    # expectations
    def expect_frame(self, port, frame, inverted):
        self.frames[port].append((frame, inverted))

    def expect_written(self, runs):
        for address, data in runs.items():
            self.written.write(address, data)

    def expect_entry(self, completion):
        self.active.discard(completion.context)
        self.entries.append(model.pack_completion(completion))

    def render(self):
        if len(self.entries) >= 1 << RING_LOG2:
            raise ValueError("%s: more entries than one pass of the ring" % self.name)
        lines = ["# " + "=" * 76,
                 "# %s.case : generated by %s, do not edit" % (self.name, GENERATOR),
                 "# " + "=" * 76,
                 "# " + self.title]
        lines += self.stimulus
        for port in range(4):
            for frame, inverted in self.frames[port]:
                lines.append("X %x %04x %d" % (port, len(frame), inverted))
                lines += data_lines(frame)
        for address, data in sorted(self.written.runs().items()):
            for piece_address, piece in page_pieces(address, data):
                lines.append("E %016x %04x" % (piece_address, len(piece)))
                lines += data_lines(piece)
        for entry in sorted(self.entries):
            lines.append("C " + entry.hex())
        lines.append("END")
        return "\n".join(lines) + "\n"


def data_lines(data):
    return ["D " + data[i:i + LINE_BYTES].hex() for i in range(0, len(data), LINE_BYTES)]


def page_pieces(address, data):
    position = 0
    while position < len(data):
        length = min(len(data) - position, model.PAGE_BYTES - (address + position) % model.PAGE_BYTES)
        yield address + position, data[position:position + length]
        position += length


def context(stream, **fields):
    values = {"app_tag": stream.below(1 << 16), "app_mask": 0xFFFF,
              "ref_seed_in": stream.below(1 << 32), "ref_seed_out": stream.below(1 << 32)}
    values.update(fields)
    return model.Context(**values)


def checks_on(**fields):
    return dict(check_guard=1, check_app=1, check_ref=1, **fields)


def bad_guard(pi):
    return model.Pi(pi.guard ^ 0x0100, pi.app_tag, pi.ref_tag)


def bad_ref(pi):
    return model.Pi(pi.guard, pi.app_tag, (pi.ref_tag + 1) & 0xFFFFFFFF)


def app_xor(mask):
    return lambda pi: model.Pi(pi.guard, pi.app_tag ^ mask, pi.ref_tag)


# ============================================================================
# Cases
# ============================================================================
def write_512_edges():
    case = Case("write_512_edges",
                "512-byte write, data page edge at blocks 6 and 14, metadata edge at block 7")
    io = case.io(0x0123, context(case.stream, **checks_on(port=0, length=16, data_offset=768,
                                                          md_offset=4040)))
    io.load()
    io.run_write(io.blocks())
    return case


def write_4096_unaligned():
    case = Case("write_4096_unaligned",
                "4096-byte write at data offset 1000, metadata edge at block 2")
    io = case.io(0x0456, context(case.stream, **checks_on(port=1, block_size=1, length=3,
                                                          data_offset=1000, md_offset=4080)))
    io.load()
    io.run_write(io.blocks())
    return case


def read_512():
    case = Case("read_512", "512-byte read of 12 blocks, data edge at block 1, metadata edge at block 6")
    io = case.io(0x0789, context(case.stream, **checks_on(direction=1, port=2, length=12,
                                                          data_offset=3328, md_offset=4048)))
    io.load()
    io.run_read(io.blocks())
    return case


def read_4096():
    case = Case("read_4096", "4096-byte read at data offset 520, metadata edge at block 1")
    io = case.io(0x0ABC, context(case.stream, **checks_on(direction=1, port=3, block_size=1,
                                                          length=2, data_offset=520,
                                                          md_offset=4088)))
    io.load()
    io.run_read(io.blocks())
    return case


def write_fragmented():
    case = Case("write_fragmented", "512-byte write of 32 blocks over five scattered data pages")
    io = case.io(0x1F00, context(case.stream, **checks_on(port=3, length=32, data_offset=3000,
                                                          md_offset=3968)))
    io.load()
    io.run_write(io.blocks())
    return case


def read_fragmented():
    case = Case("read_fragmented", "4096-byte read of 6 blocks over seven scattered data pages")
    io = case.io(0x2E01, context(case.stream, **checks_on(direction=1, port=0, block_size=1,
                                                          length=6, data_offset=3000,
                                                          md_offset=4072)))
    io.load()
    io.run_read(io.blocks())
    return case


def write_single_page():
    case = Case("write_single_page", "512-byte write of 8 blocks, one data page and one metadata page")
    io = case.io(0x0042, context(case.stream, **checks_on(port=2, length=8)))
    io.load()
    io.run_write(io.blocks())
    return case


def read_single_page():
    case = Case("read_single_page", "4096-byte read of one block, one page in each list")
    io = case.io(0x0043, context(case.stream, **checks_on(direction=1, port=1, block_size=1,
                                                          md_offset=2048)))
    io.load()
    io.run_read(io.blocks())
    return case


def write_pi_split():
    case = Case("write_pi_split", "512-byte write at metadata offset 4064, PI split 32 + 32")
    io = case.io(0x0510, context(case.stream, **checks_on(port=1, length=8, md_offset=4064)))
    io.load()
    io.run_write(io.blocks())
    return case


def read_pi_split():
    case = Case("read_pi_split", "512-byte read at metadata offset 4064, PI split 32 + 32")
    io = case.io(0x0511, context(case.stream, **checks_on(direction=1, port=2, length=8,
                                                          md_offset=4064)))
    io.load()
    io.run_read(io.blocks())
    return case


def write_guard_error():
    case = Case("write_guard_error",
                "512-byte write, corrupt guard in block 8, frames 1 and 2 never written")
    io = case.io(0x0600, context(case.stream, **checks_on(port=0, length=24, data_offset=1024,
                                                          md_offset=4000)))
    io.load()
    io.run_write(io.blocks({8: bad_guard}))
    return case


def read_guard_error():
    case = Case("read_guard_error",
                "512-byte read, corrupt guard in block 15, second frame with inverted FCS")
    io = case.io(0x0601, context(case.stream, **checks_on(direction=1, port=3, length=16,
                                                          md_offset=4056)))
    io.load()
    io.run_read(io.blocks({15: bad_guard}))
    return case


def write_ref_tag_error():
    case = Case("write_ref_tag_error", "4096-byte write, wrong reference tag in block 2")
    io = case.io(0x0602, context(case.stream, **checks_on(port=2, block_size=1, length=4,
                                                          data_offset=2048, md_offset=8)))
    io.load()
    io.run_write(io.blocks({2: bad_ref}))
    return case


def read_ref_tag_error():
    case = Case("read_ref_tag_error", "4096-byte read, wrong reference tag in block 1")
    io = case.io(0x0603, context(case.stream, **checks_on(direction=1, port=1, block_size=1,
                                                          length=3, data_offset=8)))
    io.load()
    io.run_read(io.blocks({1: bad_ref}))
    return case


def write_app_tag_error():
    case = Case("write_app_tag_error",
                "512-byte write, mask 0xFF00, block 1 differs outside the mask, block 5 inside")
    io = case.io(0x0604, context(case.stream, **checks_on(port=3, length=8, app_mask=0xFF00,
                                                          md_offset=256)))
    io.load()
    io.run_write(io.blocks({1: app_xor(0x00FF), 5: app_xor(0x0400)}))
    return case


def read_app_tag_error():
    case = Case("read_app_tag_error", "512-byte read, wrong application tag in block 7")
    io = case.io(0x0605, context(case.stream, **checks_on(direction=1, port=0, length=8,
                                                          app_mask=0x0FF0)))
    io.load()
    io.run_read(io.blocks({2: app_xor(0xF00F), 7: app_xor(0x0010)}))
    return case


def context_miss():
    case = Case("context_miss",
                "starts on a cold cache, a frame for an idle context, a second context in set 0")
    first = case.io(0x0100, context(case.stream, **checks_on(port=1, length=8, md_offset=512)))
    idle = case.io(0x0200, context(case.stream, **checks_on(port=1, length=8)))
    second = case.io(0x0300, context(case.stream, **checks_on(direction=1, port=1, length=4,
                                                              data_offset=3072)))
    first.load()
    idle.load()
    second.load()

    # A lookup never allocates, so the idle context's frame is dropped
    case.start(1, first.context_id)
    case.send(1, idle.frames(idle.blocks())[0])
    first.run_write(first.blocks(), start=False)
    case.wait()
    second.run_read(second.blocks())
    return case


def busy_full_set():
    case = Case("busy_full_set",
                "contexts 5, 261, 517 and 773 active, start of 1029 refused BUSY, then taken")
    ios = [case.io(number, context(case.stream, **checks_on(port=port, length=2)))
           for port, number in enumerate((5, 261, 517, 773))]
    late = case.io(1029, context(case.stream, **checks_on(port=0, length=2, md_offset=2048)))
    for io in ios + [late]:
        io.load()
    for io in ios:
        case.start(io.ctx.port, io.context_id)
    if case.start(0, late.context_id) != model.BUSY:
        raise AssertionError("set 5 is not full")
    for io in ios:
        io.run_write(io.blocks(), start=False)
    case.wait()
    late.run_write(late.blocks())
    return case


def context_rewrite():
    case = Case("context_rewrite",
                "context 7 rewritten and restarted while cached, then again after eviction")
    first = case.io(7, context(case.stream, **checks_on(port=1, length=8, md_offset=4064)))
    first.load()
    first.run_write(first.blocks())
    case.wait()

    # Same page-list words, new pages and new seeds
    second = case.io(7, context(case.stream, **checks_on(port=1, length=8, md_offset=4064,
                                                         data_list=first.ctx.data_list,
                                                         md_list=first.ctx.md_list)))
    second.load()
    second.run_write(second.blocks())
    case.wait()

    # Four other contexts of set 7 push context 7 out of the cache
    others = [case.io(number, context(case.stream, **checks_on(port=port, length=1)))
              for port, number in enumerate((263, 519, 775, 1031))]
    for io in others:
        io.load()
    for io in others:
        case.start(io.ctx.port, io.context_id)
    for io in others:
        io.run_write(io.blocks(), start=False)
    case.wait()

    third = case.io(7, context(case.stream, **checks_on(port=1, length=6, data_offset=1024,
                                                        md_offset=4072,
                                                        data_list=first.ctx.data_list,
                                                        md_list=first.ctx.md_list)))
    third.load()
    third.run_write(third.blocks())
    return case


def format2_write():
    case = Case("format2_write", "16-byte PI write with checks off and pass, metadata edge at block 2")
    io = case.io(0x0716, context(case.stream, port=2, pi_format=1, length=12, data_offset=512,
                                 md_offset=4064))
    io.load()
    io.run_write(io.blocks())
    return case


def format2_read():
    case = Case("format2_read", "16-byte PI read with checks off and pass, metadata edge at block 4")
    io = case.io(0x0717, context(case.stream, direction=1, port=3, pi_format=1, length=8,
                                 md_offset=4032))
    io.load()
    io.run_read(io.blocks())
    return case


def write_remap():
    case = Case("write_remap", "512-byte write with remap, both reference seeds wrap past 2**32")
    io = case.io(0x0800, context(case.stream, **checks_on(port=0, length=8, out_action=1,
                                                          ref_seed_in=0xFFFFFFFC,
                                                          ref_seed_out=0xFFFFFFFA,
                                                          md_offset=1000)))
    io.load()
    io.run_write(io.blocks())
    return case


def write_insert():
    case = Case("write_insert", "4096-byte write with insert after all checks")
    io = case.io(0x0801, context(case.stream, **checks_on(port=1, block_size=1, length=2,
                                                          out_action=2, data_offset=4088)))
    io.load()
    io.run_write(io.blocks())
    return case


def read_insert():
    case = Case("read_insert", "512-byte read with insert and checks off over a random PI region")
    io = case.io(0x0802, context(case.stream, direction=1, port=2, length=8, out_action=2,
                                 ref_seed_out=0xFFFFFFFE, md_offset=4072))
    io.load()
    blocks = [(data, case.stream.take(8)) for data, _ in io.blocks()]
    io.run_read(blocks)
    return case


def read_remap():
    case = Case("read_remap", "4096-byte read with remap after guard and application tag checks")
    io = case.io(0x0803, context(case.stream, direction=1, port=3, block_size=1, length=2,
                                 check_guard=1, check_app=1, app_mask=0xF0F0, out_action=1,
                                 data_offset=16))
    io.load()
    io.run_read(io.blocks({1: app_xor(0x0F0F)}))
    return case


def start_refused():
    case = Case("start_refused", "starts refused INVALID and ACTIVE, then the valid I/O runs")
    good = case.io(0x0900, context(case.stream, **checks_on(port=0, length=8)))
    broken = [
        case.io(0x0901, context(case.stream, valid=0, port=0)),
        case.io(0x0902, context(case.stream, port=0, out_action=3)),
        case.io(0x0903, context(case.stream, port=0, data_offset=4)),
        case.io(0x0904, context(case.stream, port=0, md_offset=12)),
        case.io(0x0905, context(case.stream, port=0, pi_format=1, md_offset=8)),
        case.io(0x0906, context(case.stream, port=0, pi_format=1, check_guard=1)),
        case.io(0x0907, context(case.stream, port=0, pi_format=1, out_action=2)),
        case.io(0x0908, context(case.stream, port=2)),
    ]
    good.load()
    for io in broken:
        io.load()
    for io in broken:
        if case.start(0, io.context_id) != model.INVALID:
            raise AssertionError("context %#x is not refused" % io.context_id)
    case.start(0, good.context_id)
    if case.start(0, good.context_id) != model.ACTIVE:
        raise AssertionError("second start is not refused")
    good.run_write(good.blocks(), start=False)
    return case


def write_fcs_retry():
    case = Case("write_fcs_retry", "512-byte write, first frame sent with a bad FCS and then again")
    io = case.io(0x0A00, context(case.stream, **checks_on(port=2, length=12, data_offset=2560)))
    io.load()
    frames = io.frames(io.blocks())
    io.run_write(None, send=[(frames[0], True), (frames[0], False), (frames[1], False)])
    return case


CASES = (
    write_512_edges, write_4096_unaligned, read_512, read_4096, write_fragmented,
    read_fragmented, write_single_page, read_single_page, write_pi_split, read_pi_split,
    write_guard_error, read_guard_error, write_ref_tag_error, read_ref_tag_error,
    write_app_tag_error, read_app_tag_error, context_miss, busy_full_set, context_rewrite,
    format2_write, format2_read, write_remap, write_insert, read_insert, read_remap,
    start_refused, write_fcs_retry,
)


# ============================================================================
# Vector files
# ============================================================================
def banner(name, title):
    return ["# " + "=" * 76, "# %s : generated by %s, do not edit" % (name, GENERATOR),
            "# " + "=" * 76, "# " + title]


def secded_vectors():
    stream = Stream("secded")
    words = [0, (1 << 64) - 1] + [1 << k for k in range(64)]
    words += [int.from_bytes(stream.take(8), "big") for _ in range(32)]
    lines = banner("secded_vectors.txt", "table word check bits and decoder results")
    for word in words:
        lines.append("ENC %016x %02x" % (word, model.secded_encode(word)))

    def decode_line(data, check):
        result = model.secded_decode(data, check)
        return "DEC %016x %02x %016x %02x %x" % (data, check, result.data, result.check, result.status)

    word = int.from_bytes(stream.take(8), "big")
    check = model.secded_encode(word)
    codeword = word | check << 64
    lines.append(decode_line(word, check))
    for bit in range(72):
        flipped = codeword ^ (1 << bit)
        lines.append(decode_line(flipped & ((1 << 64) - 1), flipped >> 64))
    for _ in range(16):
        first = stream.below(72)
        second = (first + 1 + stream.below(71)) % 72
        flipped = codeword ^ (1 << first) ^ (1 << second)
        lines.append(decode_line(flipped & ((1 << 64) - 1), flipped >> 64))

    # A triple error whose syndrome lies past position 71
    found = 0
    while found < 4:
        bits = [stream.below(72) for _ in range(3)]
        if len(set(bits)) < 3:
            continue
        flipped = codeword
        for bit in bits:
            flipped ^= 1 << bit
        data, check_bits = flipped & ((1 << 64) - 1), flipped >> 64
        if ((model.secded_encode(data) ^ check_bits) & 0x7F) > 71:
            lines.append(decode_line(data, check_bits))
            found += 1
    return "\n".join(lines) + "\n"


def code_8b10b():
    lines = banner("code_8b10b.txt", "8b/10b symbols for both running disparities")
    for is_k, values in ((0, range(256)), (1, model.K_CODES)):
        for value in values:
            minus = model.encode_8b10b(value, is_k, -1)[0]
            plus = model.encode_8b10b(value, is_k, 1)[0]
            lines.append("%d %02x %03x %03x" % (is_k, value, minus, plus))
    return "\n".join(lines) + "\n"


def generate():
    files = {}
    names = []
    for build in CASES:
        case = build()
        files[case.name + ".case"] = case.render()
        names.append(case.name + ".case")
    files["index.txt"] = "\n".join(banner("index.txt", "case files in run order") + names) + "\n"
    files["secded_vectors.txt"] = secded_vectors()
    files["code_8b10b.txt"] = code_8b10b()
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, text in sorted(generate().items()):
        with open(os.path.join(arguments.out, name), "w", newline="\n") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
