# ============================================================================
# gmac_crc_vectors.py : Ethernet CRC vectors from the model
# ============================================================================
#
# Writes the records for tb_gmac_crc.sv. Numbers are hex.
#
#   F length       start of a frame, the CRC state is 0xFFFFFFFF
#   B byte state   next byte and the CRC state after it
#   D byte         next byte, state not given (long frames, to keep the run short)
#   R fcs          FCS of the frame's bytes so far, as the model computes it
#   END
#
# Each frame is followed by its four FCS bytes, least significant first, so
# the states also cover the receive check over a whole frame.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ie_model as model


def frame_records(frame, inverted, stepped):
    lines = ["F %x" % len(frame)]
    for position in range(len(frame)):
        if position < stepped or position == len(frame) - 1:
            state = model.ethernet_crc(frame[:position + 1]) ^ 0xFFFFFFFF
            lines.append("B %02x %08x" % (frame[position], state))
        else:
            lines.append("D %02x" % frame[position])
    lines.append("R %08x" % model.ethernet_crc(frame))

    stream = frame
    for byte in model.fcs_bytes(frame, inverted):
        stream += bytes([byte])
        lines.append("B %02x %08x" % (byte, model.ethernet_crc(stream) ^ 0xFFFFFFFF))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the gmac_crc vectors.")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=300)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    frames = [b"123456789", bytes(60), b"\xff" * 64, bytes([0xA5])]
    for _ in range(arguments.frames):
        length = rng.choice([rng.randrange(1, 64), rng.randrange(60, 1515), 1514])
        frames.append(rng.randbytes(length))

    lines = []
    for frame in frames:
        lines += frame_records(frame, rng.random() < 0.2, 128)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\nEND\n")
    print("gmac_crc_vectors: %d frames" % len(frames))


if __name__ == "__main__":
    main()
