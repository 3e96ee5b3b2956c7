#!/usr/bin/env python3
# ============================================================================
# budgets.py : rate, buffer and retrain budget arithmetic
# ============================================================================
"""Prints every figure of the specification's budget section.

Assumed figures are marked ASSUMED where they are defined.
"""

import math

# ============================================================================
# Wire
# ============================================================================
BYTE_NS = 8.0                      # 1000BASE-T, ns per byte
ETH_OVERHEAD = 8 + 14 + 4 + 12     # preamble+SFD, header, FCS, gap
HDR = 32                           # transport header
DATA_PER_FRAME = 4096


def wire_frame(block, pi):
    blocks = DATA_PER_FRAME // block
    return ETH_OVERHEAD + HDR + blocks * (block + pi)


def lane_bytes(block, pi):
    blocks = DATA_PER_FRAME // block
    return 14 + HDR + blocks * (block + pi)


CORE_MHZ = 75.0
LANE_MBS = 2 * CORE_MHZ            # 16-bit lane
LINK_MBS = 600.0
COLUMN_NS = 20.0
COLUMN_BYTES = 12

# ============================================================================
# Link packets
# ============================================================================
PKT_OVERHEAD = 24                  # STP, sequence, header, LCRC, END
WORD_BYTES = 12                    # one link control word is one column


def packet_bytes(payload):
    return math.ceil((PKT_OVERHEAD + payload) / COLUMN_BYTES) * COLUMN_BYTES


def write_packets(length, offset, mps):
    """Bytes on the link for one page segment written at a host offset."""
    total = 0
    position = offset
    end = offset + length
    while position < end:
        boundary = (position // mps + 1) * mps
        chunk = min(end, boundary) - position
        total += packet_bytes(chunk)
        position += chunk
    return total


def frame_segments(block, pi, data_offset, md_offset):
    data = DATA_PER_FRAME
    first = min(data, 4096 - data_offset % 4096)
    data_segments = [(first, data_offset % 4096)]
    if first < data:
        data_segments.append((data - first, 0))
    pi_bytes = (DATA_PER_FRAME // block) * pi
    first = min(pi_bytes, 4096 - md_offset % 4096)
    pi_segments = [(first, md_offset % 4096)]
    if first < pi_bytes:
        pi_segments.append((pi_bytes - first, 0))
    return data_segments, pi_segments


# Control words follow the rules of the data link layer. ACK and UPDATE wait
# 136 columns for more to gather (an ACK also goes after eight packets), and
# every ACK carries the credit limits, so one word serves both. INIT and COM
# recur about every 900 columns.
ACK_COLUMNS = 136
UPDATE_COLUMNS = 136
PERIODIC_COLUMNS = 900

# The SoC writes the contexts of eight I/Os in one MWR and their page lists
# in another, ahead of the starts.
TABLE_BATCH = 8


def table_mwr(words):
    """Bytes and packets of a run of table words, in MWRs of at most 256 bytes."""
    sizes = [min(32, words - start) for start in range(0, words, 32)]
    return sum(packet_bytes(8 * size) for size in sizes), len(sizes)


def control_words(packets, posted, frame_columns, ack_columns, update_columns, shared):
    """ACK and UPDATE words in one frame time for the packets received."""
    if ack_columns is None:
        return 0
    acks = min(packets, max(packets / 8, frame_columns / ack_columns))
    updates = max(min(posted, frame_columns / update_columns), frame_columns / PERIODIC_COLUMNS)
    return max(acks, updates) if shared else acks + updates


def link_budget(mps, cpl_max, io_frames, block=512, pi=8, data_offset=2056, md_offset=4072, detail=False,
                ack_columns=ACK_COLUMNS, update_columns=UPDATE_COLUMNS, shared=True, batch=TABLE_BATCH):
    """Both directions with four ports writing and reading at line rate."""
    frame_ns = wire_frame(block, pi) * BYTE_NS
    frame_columns = frame_ns / COLUMN_NS
    data_segments, pi_segments = frame_segments(block, pi, data_offset, md_offset)
    segments = data_segments + pi_segments
    ios = 2 / io_frames                 # a write and a read I/O per port and frame

    # device to SoC, per port and frame: writes, requests, completion entries
    write_bytes = sum(write_packets(length, offset, mps) for length, offset in segments)
    write_count = sum(math.ceil((offset % mps + length) / mps) for length, offset in segments)
    requests = len(segments) * packet_bytes(0)
    ring = ios * packet_bytes(16)

    # SoC to device: completions, contexts and page lists of a batch of I/Os
    # in two MWRs, a start per I/O, and one CPL_TAIL write every eight entries
    completions = sum(
        sum(packet_bytes(min(cpl_max, length - start)) for start in range(0, length, cpl_max))
        for length, _ in segments)
    completion_count = sum(math.ceil(length / cpl_max) for length, _ in segments)
    lists = io_frames + 3               # unaligned, so one more data page and two PI pages
    table_mwrs = [table_mwr(4 * batch), table_mwr(lists * batch)]
    table = ios * (sum(size for size, _ in table_mwrs) / batch + packet_bytes(8) + packet_bytes(8) / 8)
    table_count = ios * (sum(count for _, count in table_mwrs) / batch + 1 + 1 / 8)

    # control words for four ports
    out_packets = 4 * (write_count + len(segments) + ios)
    in_packets = 4 * (completion_count + table_count)
    words_out = control_words(in_packets, 4 * table_count, frame_columns, ack_columns, update_columns, shared)
    words_in = control_words(out_packets, out_packets, frame_columns, ack_columns, update_columns, shared)
    periodic = 2 * frame_columns / PERIODIC_COLUMNS       # INIT and COM

    outbound = 4 * (write_bytes + requests + ring) + WORD_BYTES * (words_out + periodic)
    inbound = 4 * (completions + table) + WORD_BYTES * (words_in + periodic)
    out_mbs = outbound / frame_ns * 1000
    in_mbs = inbound / frame_ns * 1000
    if detail:
        print(f"  per port and frame out: writes {write_bytes} B in {write_count} packets,"
              f" requests {requests} B, entries {ring:.0f} B;"
              f" in: completions {completion_count} packets {completions} B,"
              f" table and starts {table_count:.2f} packets {table:.0f} B")
        print(f"  ACK and UPDATE words per frame time: out {words_out:.1f}, in {words_in:.1f};"
              f" INIT and COM each way {periodic:.1f}")
    return out_mbs, in_mbs


# ============================================================================
# Write buffers and PAUSE
# ============================================================================
SLOTS = 3
FIFO_BYTES = 2 * (8192 - 8)        # RX FIFO entries less the reserve, two bytes each
LEVEL_WAIT = 768                   # backlog marks in FIFO entries
LEVEL_HIGH = 1536
LEVEL_LOW = 128
DECIDE_NS = 6 * 1000 / CORE_MHZ + 4 * BYTE_NS   # core registers, synchronizer, PAUSE start
PAUSE_NS = (8 + 64 + 12) * BYTE_NS
ALLOWANCE_NS = 1024.0              # ASSUMED partner reaction, 2 quanta at 1000 Mb/s (IEEE 802.3 annex 31B)
DETECT_NS = 1000.0                 # ASSUMED detection of lane loss
HEADER = 14 + HDR                  # read by the parser before a frame waits for its slot
WAIT_MARK_NS = (8 + HEADER + 2 * LEVEL_WAIT) * BYTE_NS
WAIT_ROOM = FIFO_BYTES - 2 * LEVEL_WAIT
LEVEL_ROOM = FIFO_BYTES - 2 * LEVEL_HIGH
INIT_NS = (64 + 1024) * COLUMN_NS  # exchange INIT period, then the peer's up-state INIT period
REPLAY_NS = 512 * COLUMN_NS
DRAIN_NS = 4 * (4096 + 64 + 6 * PKT_OVERHEAD) / LINK_MBS * 1000

# Partner write frames: (name, blocks, block, pi)
PARTNER_FRAMES = (("8 x 512, PI 8", 8, 512, 8), ("8 x 512, PI 16", 8, 512, 16),
                  ("1 x 4096, PI 8", 1, 4096, 8), ("1 x 512, PI 8", 1, 512, 8))


def frame_bytes(blocks, block, pi):
    """Wire bytes (preamble and gap included) and FIFO bytes of a write frame."""
    body = HDR + blocks * (block + pi)
    return ETH_OVERHEAD + body, 14 + body


def starts(first_ns, stop_ns, period_ns):
    """Frames of a back-to-back stream that start in [first, stop]."""
    if stop_ns < first_ns:
        return 0
    return math.floor((stop_ns - first_ns) / period_ns) + 1


def write_buffers():
    device_ns = wire_frame(512, 16) * BYTE_NS
    print(f"reaction: decision {DECIDE_NS / 1000:.2f} us, device frame up to {device_ns / 1000:.2f} us,"
          f" PAUSE {PAUSE_NS / 1000:.2f} us, partner allowance {ALLOWANCE_NS / 1000:.2f} us")
    print(f"wait mark {WAIT_MARK_NS / 1000:.2f} us into the waiting frame, {WAIT_ROOM} B of FIFO after it"
          f" ({WAIT_ROOM * BYTE_NS / 1000:.1f} us); level mark leaves {LEVEL_ROOM} B"
          f" ({LEVEL_ROOM * BYTE_NS / 1000:.1f} us)")
    for name, blocks, block, pi in PARTNER_FRAMES:
        wire, fifo = frame_bytes(blocks, block, pi)
        period = wire * BYTE_NS
        for busy, device in (("idle", 0.0), ("busy", device_ns)):
            stop = DECIDE_NS + device + PAUSE_NS + ALLOWANCE_NS

            # Wait mark: the frame that waits and the frames that start
            # before the partner stops all wait whole in the FIFO
            count = 1 + starts(period - WAIT_MARK_NS, stop, period)
            waiting = count * fifo
            wait_text = "any stall" if waiting <= FIFO_BYTES else \
                f"a slot within {(FIFO_BYTES - (count - 1) * fifo) * BYTE_NS / 1000:.1f} us"

            # Level mark: the parser stands, the frame in progress at the stop ends
            arrivals = (stop + period) / BYTE_NS
            level_text = "any stall" if arrivals <= LEVEL_ROOM else \
                f"parser within {LEVEL_ROOM * BYTE_NS / 1000:.1f} us"

            # Link drop: every slot busy and the FIFO up to the level mark; the
            # frame in progress and the frames that start before the partner
            # stops wait in the FIFO
            outage_count = starts(0.0, DETECT_NS + stop, period)
            outage_fifo = 2 * LEVEL_HIGH + outage_count * fifo
            outage_text = "any length" if outage_fifo <= FIFO_BYTES else \
                f"{FIFO_BYTES - outage_fifo} B short"
            print(f"{name:15s} TX {busy}: partner stops {stop / 1000:5.1f} us after a mark;"
                  f" wait mark {count} frame(s) {waiting} B, {wait_text}; level mark {arrivals:.0f} B,"
                  f" {level_text}; link drop {outage_count} frame(s) {outage_fifo} B, {outage_text}")

    # Retrain bound for a partner that ignores PAUSE
    frame_ns = wire_frame(512, 8) * BYTE_NS
    for slots in (2, 3):
        loss_ns = (slots - 1) * frame_ns + FIFO_BYTES * BYTE_NS
        bound = loss_ns - DETECT_NS - INIT_NS - REPLAY_NS - DRAIN_NS
        print(f"{slots} split slots: loss {loss_ns / 1000:.1f} us after the drop without PAUSE,"
              f" INIT {INIT_NS / 1000:.2f} us, replay {REPLAY_NS / 1000:.2f} us,"
              f" drain {DRAIN_NS / 1000:.1f} us, retrain bound {bound / 1000:.1f} us")

    # PAUSE cost on the transmit side: an episode needs a frame that waits
    episode_ns = 2 * PAUSE_NS
    print(f"PAUSE episode {episode_ns / 1000:.2f} us of transmit time, at most one per write frame:"
          f" {episode_ns / frame_ns:.1%} of a read stream")


# ============================================================================
# Report
# ============================================================================
def main():
    print("== Port")
    for block, pi in ((512, 8), (4096, 8), (512, 16), (4096, 16)):
        frame = wire_frame(block, pi)
        print(f"block {block:5d} PI {pi:2d}: wire frame {frame} B, {frame * BYTE_NS / 1000:.2f} us,"
              f" lane pass {lane_bytes(block, pi) / 2 / CORE_MHZ:.2f} us")
    frame = wire_frame(512, 8)
    print(f"wire block rate four ports: {4 * 8 * 520 / (frame * BYTE_NS) * 1000:.1f} MB/s")
    print(f"lane {LANE_MBS:.0f} MB/s against 125 MB/s: headroom {1 - 125 / LANE_MBS:.1%}")

    print("== Link, four ports writing and reading at line rate, unaligned")
    for mps, cpl_max in ((512, 512), (1024, 1024), (1024, 4096)):
        for io_frames in (1, 2, 16):
            out_mbs, in_mbs = link_budget(mps, cpl_max, io_frames)
            print(f"MWR {mps:4d} CPL {cpl_max:4d} I/O of {io_frames:2d} frames:"
                  f" out {out_mbs:6.1f} MB/s ({out_mbs / LINK_MBS:5.1%}),"
                  f" in {in_mbs:6.1f} MB/s ({in_mbs / LINK_MBS:5.1%})")
    print("the rate runs' I/O lengths at the worst mix, MWR 1024, CPL 4096:")
    for io_frames in (1, 4):
        for block in (512, 4096):
            out_mbs, in_mbs = link_budget(1024, 4096, io_frames, block=block)
            print(f"  I/O of {io_frames} frames, {block:4d}-byte blocks: out {out_mbs / LINK_MBS:5.1%},"
                  f" in {in_mbs / LINK_MBS:5.1%}")
    print("one-frame I/Os, MWR 1024, CPL 4096:")
    link_budget(1024, 4096, 1, detail=True)
    steps = (("ACK after 85, UPDATE after 43 columns, one MWR per table run",
              dict(ack_columns=85, update_columns=43, shared=False, batch=1)),
             ("ACK and UPDATE gathered for 128 columns",
              dict(ack_columns=128, update_columns=128, shared=False, batch=1)),
             ("every ACK carries the limits", dict(ack_columns=128, update_columns=128, batch=1)),
             ("ACK and UPDATE gathered for 160 columns", dict(ack_columns=160, update_columns=160,
                                                              batch=1)),
             ("SoC writes the tables of eight I/Os together", dict(ack_columns=160, update_columns=160)),
             ("ACK and UPDATE within 136 columns, INIT every 900", dict()),
             ("no ACK and UPDATE at all (floor)", dict(ack_columns=None)))
    for name, options in steps:
        results = [link_budget(1024, 4096, io_frames, **options) for io_frames in (1, 2)]
        print(f"  {name:62s} 1 frame: out {results[0][0] / LINK_MBS:5.1%}, in {results[0][1] / LINK_MBS:5.1%};"
              f" 2 frames: out {results[1][0] / LINK_MBS:5.1%}, in {results[1][1] / LINK_MBS:5.1%}")

    print("== Read merge buffer")
    frame_ns = wire_frame(512, 8) * BYTE_NS
    pass_ns = lane_bytes(512, 8) / 2 / CORE_MHZ * 1000
    fetch_bytes = 4096 + 64 + 4 * PKT_OVERHEAD + 3 * PKT_OVERHEAD
    fetch_ns = 4 * fetch_bytes / LINK_MBS * 1000
    soc_latency_ns = 2000.0            # ASSUMED SoC memory read latency
    trip_ns = 2 * 500.0                # ASSUMED request and completion trips
    for slots in (2, 3):
        allowed = slots * frame_ns - pass_ns
        print(f"{slots} slots: fetch allowed {allowed / 1000:.1f} us, needed"
              f" {(fetch_ns + soc_latency_ns + trip_ns) / 1000:.1f} us")

    print("== Replay buffer")
    ack_ns = 2 * 500.0 + 256 * COLUMN_NS   # ASSUMED trips plus ACK coalescing
    print(f"512 columns last {512 * COLUMN_NS / 1000:.2f} us, ACK round trip {ack_ns / 1000:.2f} us,"
          f" largest packet {packet_bytes(1024) // COLUMN_BYTES} columns")

    print("== Write buffers, PAUSE and the retrain bound")
    write_buffers()

    print("== SDRAM")
    word_ns = 8 * 10.0                  # eight columns a table word
    row_ns = 60.0                       # ASSUMED tRCD + tRP + CL overhead per access group
    refresh = 8192 * 70.0 / 64e6        # ASSUMED tRFC 70 ns
    for pages in (1, 2):
        words = 4 + (pages + 1) + 4 + 2 * 8
        groups = 1 + 2 + 1 + 2
        io_ns = (words * word_ns + groups * row_ns) / (1 - refresh)
        ceiling = 1e9 / io_ns
        data_rate = 4 * 2 * 8 * 512 / (wire_frame(512, 8) * BYTE_NS) * 1000  # MB/s
        smallest = data_rate * 1e6 / ceiling
        print(f"{pages} data page(s): {words} words, {io_ns:.0f} ns per I/O,"
              f" ceiling {ceiling / 1000:.0f} k I/O/s, line rate needs I/O of {smallest:.0f} B")

    print("== Start latency")
    queue_depth = 16                    # SDRAM request queue of the table controller
    path_ns = 1500.0                    # ASSUMED link, register decoder and context pipeline
    refresh_share = 70.0 / 7500.0       # ASSUMED tRFC 70 ns every 750 SDRAM cycles
    batch = 8
    table_words = batch * 4 + batch * 3
    ahead_ns = ((queue_depth - 1) * (8 * word_ns + row_ns)
                + table_words * (word_ns + row_ns)
                + (batch - 1) * (4 * word_ns + row_ns))
    fill_ns = 4 * word_ns + row_ns
    start_ns = path_ns + (ahead_ns + fill_ns) / (1 - refresh_share)
    print(f"ahead of the last start of a batch: {queue_depth - 1} line fills, {table_words} table"
          f" words, {batch - 1} context fills; start takes effect within {start_ns / 1000:.1f} us")

    print("== Field upgrade")
    lane = 900
    for guard, cost in ((32, 100), (64, 190)):
        print(f"guard {guard}: {cost} + 40 ref tag = {cost + 40} LUTs against {lane // 10}")


if __name__ == "__main__":
    main()
