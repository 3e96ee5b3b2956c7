# ============================================================================
# secded_vectors.py : random table words and flips from the model
# ============================================================================
#
# Writes lines in the form of the committed SECDED cases:
#   ENC data check
#   DEC data check corrected_data corrected_check status
# status 0 clean, 1 corrected, 2 uncorrectable.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ie_model as model


def decode_line(data, check):
    result = model.secded_decode(data, check)
    return "DEC %016x %02x %016x %02x %x" % (data, check, result.data, result.check,
                                             result.status)


def flipped(word, bits):
    codeword = word | model.secded_encode(word) << 64
    for bit in bits:
        codeword ^= 1 << bit
    return codeword & ((1 << 64) - 1), codeword >> 64


def pick_word(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.choice([0, (1 << 64) - 1])
    if kind == 1:
        return 1 << rng.randrange(64)
    if kind == 2:
        return ((1 << 64) - 1) ^ (1 << rng.randrange(64))
    return rng.getrandbits(64)


def main():
    parser = argparse.ArgumentParser(description="Write random SECDED vectors.")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    lines = []
    for _ in range(arguments.count):
        word = pick_word(rng)
        lines.append("ENC %016x %02x" % (word, model.secded_encode(word)))

    # every single flip of a few words, then random single and double flips
    for _ in range(8):
        word = pick_word(rng)
        lines += [decode_line(*flipped(word, [bit])) for bit in range(72)]
    for _ in range(arguments.count):
        word = pick_word(rng)
        flips = rng.choice([0, 1, 1, 2, 2, 2])
        lines.append(decode_line(*flipped(word, rng.sample(range(72), flips))))

    # arbitrary words and check bytes, whose result the syndrome rule also fixes
    for _ in range(arguments.count // 4):
        lines.append(decode_line(rng.getrandbits(64), rng.getrandbits(8)))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\nEND\n")
    print("secded_vectors: %d lines" % len(lines))


if __name__ == "__main__":
    main()
