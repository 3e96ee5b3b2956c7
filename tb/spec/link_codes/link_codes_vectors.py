# ============================================================================
# link_codes_vectors.py : 8b/10b, LCRC and control word CRC vectors
# ============================================================================
#
# Writes the records for tb_link_codes.sv. Numbers are hex, and a 10-bit
# symbol is written with bit a in bit 9, as the link modules carry it.
#
#   E k value rd_in code rd_out    one symbol, rd 1 positive
#   S k value code rd_out          next symbol of the running stream
#   P length                       start of a packet, length in bytes
#   C bytes data next              CRC update over bytes, byte 0 in bits 7:0
#   L lcrc                         LCRC of the packet, from its last four bytes
#   W content crc                  link control word, byte 0 in bits 7:0
#   END

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ie_model as model

CHUNK_BYTES = (1, 2, 4, 8, 12)


def line_code(symbol):
    # The model keeps bit a in bit 0, the link modules in bit 9
    return int(model.symbol_to_bits(symbol), 2)


def code_records(rng, stream_length):
    lines = []
    for is_k, values in ((0, range(256)), (1, model.K_CODES)):
        for value in values:
            for rd_in in (0, 1):
                symbol, after = model.encode_8b10b(value, is_k, 1 if rd_in else -1)
                lines.append("E %x %02x %x %03x %x" % (is_k, value, rd_in, line_code(symbol),
                                                      int(after > 0)))

    # a running stream, starting from negative disparity after reset
    running = -1
    for _ in range(stream_length):
        if rng.random() < 0.15:
            is_k, value = 1, rng.choice(model.K_CODES)
        else:
            is_k, value = 0, rng.getrandbits(8)
        symbol, running = model.encode_8b10b(value, is_k, running)
        lines.append("S %x %02x %03x %x" % (is_k, value, line_code(symbol), int(running > 0)))
    return lines


def random_packet(rng):
    kind = rng.choice((model.MWR, model.MRD, model.CPL, model.CPLE))
    length = 8 * rng.randrange(1, 129) if kind in (model.MWR, model.CPL) else 0
    if rng.random() < 0.05 and kind in (model.MWR, model.CPL):
        length = 4096
    header = model.LinkHeader(kind, rng.getrandbits(8),
                              length if kind != model.MRD else 8 * rng.randrange(1, 513),
                              address=rng.getrandbits(61) << 3 if kind in (model.MWR, model.MRD)
                              else 0,
                              offset=rng.getrandbits(16) if kind in (model.CPL, model.CPLE) else 0,
                              status=rng.randrange(4), last=rng.randrange(2))
    return model.link_packet(rng.getrandbits(12), header, rng.randbytes(length))


def crc_records(rng, packets):
    lines = []
    for _ in range(packets):
        packet = random_packet(rng)
        body = packet[:-4]
        lines.append("P %x" % len(body))
        position = 0
        while position < len(body):
            size = rng.choice([size for size in CHUNK_BYTES if size <= len(body) - position])
            chunk = body[position:position + size]
            position += size
            state = model.ethernet_crc(body[:position]) ^ 0xFFFFFFFF
            lines.append("C %x %x %08x" % (size, int.from_bytes(chunk, "little"), state))
        lines.append("L %08x" % struct.unpack("<I", packet[-4:])[0])
    return lines


def control_records(rng, count):
    contents = [b"123456789", bytes(9), b"\xff" * 9]
    for _ in range(count):
        kind = rng.choice((model.CW_ACK, model.CW_NAK, model.CW_UPDATE, model.CW_INIT, None))
        if kind is None:
            contents.append(rng.randbytes(9))
            continue
        word = model.ControlWord(kind, sequence=rng.getrandbits(12),
                                 posted_headers=rng.getrandbits(8), posted_data=rng.getrandbits(12),
                                 nonposted_headers=rng.getrandbits(8),
                                 own_session=rng.randrange(1, 0x10000),
                                 peer_session=rng.getrandbits(16),
                                 next_sequence=rng.getrandbits(12))
        contents.append(model.pack_control_word(word)[:9])

    lines = []
    for content in contents:
        crc = model.control_crc(content)
        packed = content + struct.pack(">H", crc)
        if model.unpack_control_word(packed)[1] != 1:
            raise SystemExit("model rejects its own control word CRC")
        lines.append("W %018x %04x" % (int.from_bytes(content, "little"), crc))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the link code and CRC vectors.")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    lines = code_records(rng, 20000) + crc_records(rng, 400) + control_records(rng, 2000)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\nEND\n")
    print("link_codes_vectors: %d records" % len(lines))


if __name__ == "__main__":
    main()
