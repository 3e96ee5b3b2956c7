#!/usr/bin/env python3
# ============================================================================
# flash_image.py : release flash image from the routed bitstream
# ============================================================================
"""usage: flash_image.py build BITSTREAM IMAGE
       flash_image.py check IMAGE

build assembles the 128 Mbit image with ecpmulti and then checks it; check reads
an image back and compares its layout with the specification's flash map.
"""

import os
import subprocess
import sys

FLASH_BYTES = 16 * 1024 * 1024
UPGRADE_SLOT = (0x000000, 0x3FF000)
BOOT_RECORD = (0x3FF000, 0x400000)
GOLDEN_SLOT = (0x400000, 0x800000)
FREE_SPACE = (0x800000, 0xFF0000)
JUMP_SECTOR = (0xFF0000, 0x1000000)
JUMP_TABLE = 0xFFFF00
SYNC = bytes.fromhex("ffffbdb3")
ERASED = 0xFF


# ============================================================================
# Build
# ============================================================================
def build(bitstream, image):
    if not os.path.isfile(bitstream):
        sys.exit(f"flash image: FAIL no bitstream at {bitstream}, the run has no route")
    # ecpmulti 1.4 stops on one input with --golden (map::at), and with more inputs it
    # puts the first at 0, the second at the golden address and the golden file after
    # the last address. Two copies of the release image are therefore given, the golden
    # file lands in the free space at 0x800000 and is erased again below.
    command = ["ecpmulti", "--flashsize", "128",
               "--input", bitstream, "--input", bitstream, "--address", hex(FREE_SPACE[0]),
               "--golden", bitstream, "--goldenaddr", hex(GOLDEN_SLOT[0]),
               "--output", image]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"flash image: ecpmulti failed ({result.returncode}): {result.stderr.strip()}")

    with open(image, "rb") as handle:
        data = bytearray(handle.read())
    if len(data) > FLASH_BYTES:
        sys.exit(f"flash image: ecpmulti wrote {len(data)} bytes, more than the flash")
    data.extend([ERASED] * (FLASH_BYTES - len(data)))
    data[FREE_SPACE[0]:FREE_SPACE[1]] = bytes([ERASED]) * (FREE_SPACE[1] - FREE_SPACE[0])
    with open(image, "wb") as handle:
        handle.write(data)


# ============================================================================
# Check
# ============================================================================
def image_end(data, start, end):
    last = end - 1
    while last >= start and data[last] == ERASED:
        last -= 1
    return last + 1


def check(image):
    with open(image, "rb") as handle:
        data = handle.read()
    errors = []

    if len(data) != FLASH_BYTES:
        errors.append(f"image is {len(data)} bytes, not {FLASH_BYTES}")
        data = data.ljust(FLASH_BYTES, bytes([ERASED]))

    # Images in their slots
    for name, (start, end) in (("upgrade", UPGRADE_SLOT), ("golden", GOLDEN_SLOT)):
        sync = data.find(SYNC, start, start + 0x400)
        if sync < 0:
            errors.append(f"{name} slot: no bitstream sync word within 1 KiB of {start:#08x}")
            continue
        stop = image_end(data, start, end)
        if data.find(SYNC, sync + 4, end) >= 0:
            errors.append(f"{name} slot: a second bitstream inside the slot")
        print(f"flash image: {name:8s} bitstream at {sync:#08x}, ends at {stop:#08x}, slot ends {end:#08x}")

    # Areas that must be erased
    for name, (start, end) in (("boot record", BOOT_RECORD), ("free space", FREE_SPACE),
                               ("jump sector below the table", (JUMP_SECTOR[0], JUMP_TABLE))):
        if any(byte != ERASED for byte in data[start:end]):
            errors.append(f"{name} {start:#08x} to {end - 1:#08x} is not erased")

    # Jump table: a short bitstream whose jump command reads from the golden slot
    table = data[JUMP_TABLE:]
    sync = table.find(SYNC)
    jump = table.find(bytes([0x7E, 0x00, 0x00, 0x00, 0x03]))
    if sync < 0 or jump < sync:
        errors.append("jump table: no sync word followed by a jump command")
    else:
        target = int.from_bytes(table[jump + 5:jump + 8], "big")
        print(f"flash image: jump table at {JUMP_TABLE:#08x} reads from {target:#08x}")
        if target != GOLDEN_SLOT[0]:
            errors.append(f"jump table: target {target:#08x}, golden slot at {GOLDEN_SLOT[0]:#08x}")

    for error in errors:
        print(f"flash image: FAIL {error}")
    if errors:
        sys.exit(1)
    print("flash image: layout matches the flash map")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "build":
        build(sys.argv[2], sys.argv[3])
        check(sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        check(sys.argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
