#!/usr/bin/env python3
# ============================================================================
# secded_vectors.py : SECDED vectors from the reference model
# ============================================================================
"""Print one vector per line: data, check, expected check of the data,
corrected data and status, where status is 0 good, 1 corrected and 2
uncorrectable. The received word carries no, one, two or three flipped
bits."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from ie_model import secded_decode, secded_encode  # noqa: E402


def main():
    rng = random.Random(2024)
    samples = [0, (1 << 64) - 1, 0x5555_5555_5555_5555] + [rng.getrandbits(64) for _ in range(400)]
    for data in samples:
        check = secded_encode(data)
        for flips in range(4):
            received = (check << 64) | data
            for bit in rng.sample(range(72), flips):
                received ^= 1 << bit
            got_data = received & ((1 << 64) - 1)
            got_check = received >> 64
            result = secded_decode(got_data, got_check)
            print(f"{got_data:016x} {got_check:02x} {secded_encode(got_data):02x} "
                  f"{result.data:016x} {result.status:x}")


if __name__ == "__main__":
    main()
