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


def link_budget(mps, cpl_max, io_frames, block=512, pi=8, data_offset=2056, md_offset=4072):
    """Both directions with four ports writing and reading at line rate."""
    frame_ns = wire_frame(block, pi) * BYTE_NS
    data_segments, pi_segments = frame_segments(block, pi, data_offset, md_offset)
    segments = data_segments + pi_segments

    # device to SoC
    writes = sum(write_packets(length, offset, mps) for length, offset in segments)
    requests = len(segments) * packet_bytes(0)
    ring = 2 * packet_bytes(16) / io_frames
    inbound_packets = sum(math.ceil(length / cpl_max) for length, _ in segments)
    acks_out = math.ceil(inbound_packets / 4) * WORD_BYTES
    updates_out = WORD_BYTES
    outbound = writes + requests + ring + acks_out + updates_out
    outbound *= 1 + 1 / 1024 + 1 / 1024 + 1 / 256   # COM, INIT and UPDATE columns

    # SoC to device
    completions = sum(
        sum(packet_bytes(min(cpl_max, length - start)) for start in range(0, length, cpl_max))
        for length, _ in segments)
    table = 2 * (packet_bytes(32) + packet_bytes(16) + packet_bytes(8)) / io_frames
    outbound_packets = sum(math.ceil(length / mps) + 1 for length, _ in segments) + 2
    acks_in = math.ceil(outbound_packets / 4) * WORD_BYTES
    inbound = completions + table + acks_in + WORD_BYTES
    inbound *= 1 + 1 / 1024 + 1 / 1024 + 1 / 256

    out_mbs = 4 * outbound / frame_ns * 1000
    in_mbs = 4 * inbound / frame_ns * 1000
    return out_mbs, in_mbs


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

    print("== Write buffers against a link drop")
    detect_ns = 1000.0                  # ASSUMED detection of lane loss
    init_ns = 2000.0                    # INIT exchange after link-up
    replay_ns = 512 * COLUMN_NS
    drain_ns = 4 * (4096 + 64 + 6 * PKT_OVERHEAD) / LINK_MBS * 1000
    fifo_ns = 4096 * BYTE_NS
    for slots in (2, 3):
        loss_ns = (slots - 1) * frame_ns + fifo_ns
        bound = loss_ns - detect_ns - init_ns - replay_ns - drain_ns
        print(f"{slots} split slots: loss {loss_ns / 1000:.1f} us after the drop without PAUSE,"
              f" retrain bound {bound / 1000:.1f} us")
    pause_ns = detect_ns + frame_ns + (64 + 20) * BYTE_NS
    print(f"PAUSE leaves at most {pause_ns / 1000:.1f} us after the drop; frames started before it:"
          f" {math.ceil(pause_ns / frame_ns)}")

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

    print("== Field upgrade")
    lane = 900
    for guard, cost in ((32, 100), (64, 190)):
        print(f"guard {guard}: {cost} + 40 ref tag = {cost + 40} LUTs against {lane // 10}")


if __name__ == "__main__":
    main()
