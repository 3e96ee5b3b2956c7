# ============================================================================
# resolver_vectors.py : resolver smoke-test vectors from the model
# ============================================================================
#
# Writes a line-oriented vector file for resolver_tb.sv. Numbers are hex.
#
#   T name                          start of a named section
#   W word value ecc                table word (ecc 1: uncorrectable)
#   F port slot bs pf doff moff dlist mlist first count buf nseg
#   S pi host length buf_offset last   expected segment of the F above
#   E                               expected error segment of the F above
#   R port slot                     release of a slot
#   B                               wait until every port is done
#   X                               flush_all pulse
#   Y port                          flush while the port's next frame waits
#                                   for its fills, the fills answer late
#   V word value ecc                table word changed at that flush
#   L port                          the port's next frame gets late fills
#   Z port slot other               release sent while the other port's
#                                   fills are outstanding, answered after them
#   END
#
# W records take effect when read, so they apply to the F records that follow.
# F and R records of one port run in file order, the ports run side by side.

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import ie_model as model

PAGE        = model.PAGE_BYTES
LIST_AREA   = 0x40000
TABLE_WORDS = model.TABLE_WORDS


class Vectors:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.table = {}
        self.poison = set()
        self.next_list = LIST_AREA + 5
        self.free_slots = list(range(1024))
        self.rng.shuffle(self.free_slots)

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    def page_address(self):
        return self.rng.randrange(1, 1 << 52) << 12

    def place_list(self, pages):
        base = self.next_list
        self.next_list += len(pages) + 8 + self.rng.randrange(24)
        for i, page in enumerate(pages):
            self.poke(base + i, page)
        # entries past the end of the list share its last line
        for i in range(len(pages), len(pages) + 8):
            self.poke(base + i, self.page_address())
        return base

    def poke(self, word, value, ecc=0):
        self.table[word] = value
        if ecc:
            self.poison.add(word)
        else:
            self.poison.discard(word)
        self.lines.append("W %x %x %d" % (word, value, ecc))

    # ------------------------------------------------------------------------
    # I/Os
    # ------------------------------------------------------------------------
    def new_io(self, block_size=None, pi_format=None, data_offset=None, md_offset=None,
               length=None, slot=None):
        bs = self.rng.randrange(2) if block_size is None else block_size
        pf = self.rng.randrange(2) if pi_format is None else pi_format
        pi_bytes = 16 if pf else 8
        if data_offset is None:
            data_offset = self.rng.randrange(PAGE // 8) * 8
        if md_offset is None:
            md_offset = self.rng.randrange(PAGE // pi_bytes) * pi_bytes
            if self.rng.randrange(3) == 0:
                md_offset = PAGE - pi_bytes * self.rng.randrange(1, 9)
        if length is None:
            length = self.rng.randrange(1, 6 if bs else 40)
        ctx = model.Context(block_size=bs, pi_format=pf, data_offset=data_offset,
                            md_offset=md_offset, length=length)
        data_count = -(-(data_offset + length * ctx.block_bytes) // PAGE)
        md_count = -(-(md_offset + length * pi_bytes) // PAGE)
        io = {
            "ctx": ctx,
            "data_pages": [self.page_address() for _ in range(data_count)],
            "md_pages": [self.page_address() for _ in range(md_count)],
            "slot": self.take_slot() if slot is None else slot,
        }
        io["data_list"] = self.place_list(io["data_pages"])
        io["md_list"] = self.place_list(io["md_pages"])
        return io

    def take_slot(self):
        return self.free_slots.pop()

    def frame(self, port, io, first, count, buf_slot=None):
        ctx = io["ctx"]
        buf = self.rng.randrange(3) if buf_slot is None else buf_slot
        data_used = range((ctx.data_offset + first * ctx.block_bytes) // PAGE,
                          (ctx.data_offset + (first + count) * ctx.block_bytes - 1) // PAGE + 1)
        md_used = range((ctx.md_offset + first * ctx.pi_bytes) // PAGE,
                        (ctx.md_offset + (first + count) * ctx.pi_bytes - 1) // PAGE + 1)
        failed = any(io["data_list"] + i in self.poison for i in data_used) or \
            any(io["md_list"] + i in self.poison for i in md_used)
        segments = model.frame_segments(ctx, io["data_pages"], io["md_pages"], first, count)
        self.lines.append("F %x %x %x %x %x %x %x %x %x %x %x %x" % (
            port, io["slot"], ctx.block_size, ctx.pi_format, ctx.data_offset, ctx.md_offset,
            io["data_list"], io["md_list"], first, count, buf, 1 if failed else len(segments)))
        if failed:
            self.lines.append("E")
        else:
            for i, segment in enumerate(segments):
                self.lines.append("S %d %x %x %x %d" % (
                    segment.region == "pi", segment.host_addr, segment.length,
                    segment.buf_offset, i == len(segments) - 1))
        return not failed

    def run_io(self, port, io, release=True):
        for first, count in model.frame_plan(io["ctx"]):
            if not self.frame(port, io, first, count):
                break
        if release:
            self.release(port, io["slot"])

    def release(self, port, slot):
        self.lines.append("R %x %x" % (port, slot))
        self.free_slots.insert(0, slot)

    def section(self, name):
        self.lines.append("T %s" % name)

    def barrier(self):
        self.lines.append("B")

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------
    def edges(self):
        self.section("edges")
        # 512-byte blocks from 3,840: block 0 crosses the data page edge
        self.run_io(0, self.new_io(0, 0, 3840, 0, 16))
        # metadata offset 4,064: 32 + 32 bytes of PI in two pages
        self.run_io(1, self.new_io(0, 0, 0, 4064, 8))
        # 4,096-byte blocks at data offset 8: 4,088 + 8 bytes each
        self.run_io(2, self.new_io(1, 0, 8, 4088, 4))
        # format 2 PI from 4,064: 32 + 96 bytes
        self.run_io(3, self.new_io(0, 1, 512, 4064, 8))
        self.barrier()

        self.section("block_sizes")
        self.run_io(0, self.new_io(1, 1, 0, 0, 5))
        self.run_io(1, self.new_io(0, 1, 0, 0, 24))
        self.run_io(2, self.new_io(1, 0, 4000, 4032, 6))
        self.run_io(3, self.new_io(0, 0, 4088, 4088, 17))
        self.barrier()

    def fragmented(self):
        self.section("fragmented")
        # 40 scattered pages, five cache lines per region
        for port in range(4):
            self.run_io(port, self.new_io(0, port & 1, 8 * self.rng.randrange(512),
                                          None, 320))
        self.barrier()

    def four_ports(self, rounds):
        self.section("four_ports")
        for _ in range(rounds):
            for port in range(4):
                self.run_io(port, self.new_io())
        self.barrier()

    def conflict(self, rounds):
        self.section("conflict")
        # slots 0x000, 0x101, 0x202 and 0x303 fold to the same cache line,
        # so the four ports fight over lines and wait on each other's fills
        slots = [0x000, 0x101, 0x202, 0x303]
        for slot in slots:
            self.free_slots.remove(slot)
        for _ in range(rounds):
            for port, slot in enumerate(slots):
                self.run_io(port, self.new_io(0, 0, 0, 0, 128, slot=slot), release=False)
                self.lines.append("R %x %x" % (port, slot))
        self.free_slots[:0] = slots
        self.barrier()

    def reuse(self):
        self.section("release_reuse")
        # the same slot and page indices with new lists after the release
        ios = [self.new_io(0, 0, 1024, 2048, 24) for _ in range(4)]
        for port, io in enumerate(ios):
            self.run_io(port, io, release=False)
            self.lines.append("R %x %x" % (port, io["slot"]))
        for port, io in enumerate(ios):
            again = self.new_io(0, 0, 1024, 2048, 24, slot=io["slot"])
            self.run_io(port, again)
        self.barrier()

    def ecc(self):
        self.section("uncorrectable")
        # port 0: data page 1 poisoned, the frame that needs it fails
        io = self.new_io(0, 0, 0, 0, 24)
        self.poke(io["data_list"] + 1, io["data_pages"][1], ecc=1)
        # port 1: metadata page 0 poisoned, the first frame fails
        io1 = self.new_io(1, 0, 0, 0, 3)
        self.poke(io1["md_list"], io1["md_pages"][0], ecc=1)
        # port 2: poison past the end of the list in the same line, no error
        io2 = self.new_io(0, 0, 0, 0, 16)
        self.poke(io2["data_list"] + len(io2["data_pages"]) + 1, 0, ecc=1)
        self.poke(io2["md_list"] + len(io2["md_pages"]) + 2, 0, ecc=1)
        # port 3: poison in a second-page lookup (data crosses within a frame)
        io3 = self.new_io(0, 0, 3584, 0, 16)
        self.poke(io3["data_list"] + 1, io3["data_pages"][1], ecc=1)
        self.run_io(0, io)
        self.run_io(1, io1)
        self.run_io(2, io2)
        self.run_io(3, io3)
        self.barrier()

    def flush(self):
        self.section("flush_before")
        ios = [self.new_io(0, 0, 256, 512, 16) for _ in range(4)]
        for port, io in enumerate(ios):
            self.frame(port, io, 0, 8)
        self.barrier()
        # the table is reloaded with other pages under the same slots
        for io in ios:
            io["data_pages"] = [self.page_address() for _ in io["data_pages"]]
            io["md_pages"] = [self.page_address() for _ in io["md_pages"]]
            for i, page in enumerate(io["data_pages"]):
                self.poke(io["data_list"] + i, page)
            for i, page in enumerate(io["md_pages"]):
                self.poke(io["md_list"] + i, page)
        self.section("flush_after")
        self.lines.append("X")
        for port, io in enumerate(ios):
            self.frame(port, io, 8, 8)
            self.release(port, io["slot"])
        self.barrier()

    def flush_in_flight(self):
        self.section("flush_in_flight")
        # the fills in flight at the flush return the old pages and must be
        # dropped, so the frame resolves from the reloaded table
        io = self.new_io(0, 0, 1024, 64, 8)
        self.lines.append("Y 0")
        io["data_pages"] = [self.page_address() for _ in io["data_pages"]]
        io["md_pages"] = [self.page_address() for _ in io["md_pages"]]
        for base, pages in ((io["data_list"], io["data_pages"]), (io["md_list"], io["md_pages"])):
            for i, page in enumerate(pages):
                self.table[base + i] = page
                self.lines.append("V %x %x 0" % (base + i, page))
        self.run_io(0, io)
        self.barrier()

    def release_in_flight(self):
        self.section("release_in_flight")
        # a release that meets outstanding fills of its slot waits for them
        # and drops their lines, the frame then fetches its lines again
        io = self.new_io(0, 0, 0, 0, 8)
        self.lines.append("L 0")
        self.lines.append("Z 1 %x 0" % io["slot"])
        self.run_io(0, io)
        self.barrier()

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines + ["END"]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=60)
    args = parser.parse_args()
    vectors = Vectors(args.seed)
    vectors.edges()
    vectors.fragmented()
    vectors.four_ports(args.rounds)
    vectors.conflict(16)
    vectors.reuse()
    vectors.ecc()
    vectors.flush()
    vectors.flush_in_flight()
    vectors.release_in_flight()
    vectors.write(args.output)


if __name__ == "__main__":
    main()
