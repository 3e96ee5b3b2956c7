# ============================================================================
# pi_lane_vectors.py : protection lane frames from the reference model
# ============================================================================
#
# Writes the frames for tb_pi_lane.sv. Numbers are hex.
#
#   F header_beats stop block_size pi_format check_guard check_app check_ref
#     action app_tag app_mask seed_in seed_out first_block block_count
#     in_status out_status in_beats out_beats results
#   I beat ...        input beats, byte 0 of the beat in bits 7:0
#   O beat ...        expected output beats
#   R block status    expected block result
#   END

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ie_model as model

BEAT_GOOD  = 0
BEAT_ERROR = 1
HEADER_BEATS = (model.ETH_HDR_BYTES + model.TRANSPORT_HDR_BYTES) // 2


def pick_seed(rng):
    return rng.choice([rng.getrandbits(32), 0, 0xFFFFFFFF - rng.randrange(8), rng.randrange(16)])


def pick_first_block(rng):
    return rng.choice([0, rng.randrange(64), rng.getrandbits(31), 0xFFFFFFF7 - rng.randrange(4)])


def pick_mask(rng):
    return rng.choice([0x0000, 0xFFFF, 0x00FF, 0xFF00, rng.getrandbits(16), rng.getrandbits(16)])


def received_pi(rng, ctx, index, data, faults):
    good = model.good_pi(ctx, index, data)
    if ctx.pi_format == 1:
        return model.Pi(rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(48),
                        rng.getrandbits(32))
    guard, app_tag, ref_tag = good.guard, good.app_tag, good.ref_tag
    kinds = rng.sample(("guard", "app", "app_unmasked", "ref"), rng.randrange(1, 3)) \
        if rng.random() < faults else ()
    if "guard" in kinds:
        guard ^= 1 << rng.randrange(16) if rng.random() < 0.7 else rng.randrange(1, 0x10000)
    if "app" in kinds:
        app_tag ^= rng.randrange(1, 0x10000)
    if "app_unmasked" in kinds:
        app_tag ^= ~ctx.app_mask & 0xFFFF & rng.getrandbits(16)
    if "ref" in kinds:
        ref_tag ^= 1 << rng.randrange(32) if rng.random() < 0.7 else rng.randrange(1, 1 << 32)
    return model.Pi(guard, app_tag, ref_tag)


def beats(data):
    return [data[i] | data[i + 1] << 8 for i in range(0, len(data), 2)]


def frame_record(rng, block_size, pi_format, checks, action, stop, faults):
    header_beats = HEADER_BEATS if rng.random() < 0.7 else rng.randrange(1, 32)
    block_count = 1 if block_size else rng.randrange(1, 9)
    ctx = model.Context(block_size=block_size, pi_format=pi_format,
                        check_guard=checks & 1, check_app=checks >> 1 & 1,
                        check_ref=checks >> 2 & 1, out_action=action,
                        app_tag=rng.getrandbits(16), app_mask=pick_mask(rng),
                        ref_seed_in=pick_seed(rng), ref_seed_out=pick_seed(rng))
    first = pick_first_block(rng)
    in_status = BEAT_ERROR if rng.random() < 0.1 else BEAT_GOOD

    header = bytes(rng.getrandbits(8) for _ in range(2 * header_beats))
    stream_in = bytearray(header)
    stream_out = bytearray(header)
    results = []
    failed = False
    for j in range(block_count):
        index = first + j
        data = rng.randbytes(ctx.block_bytes)
        pi = received_pi(rng, ctx, index, data, faults)
        stream_in += data + model.pack_pi(pi, pi_format)
        if failed and stop:
            continue
        stream_out += data + model.pack_pi(model.block_out_pi(ctx, index, data, pi), pi_format)
        status = model.block_check(ctx, index, data, pi)
        results.append((index, status))
        failed = failed or status != model.GOOD

    out_status = BEAT_ERROR if failed and stop else in_status
    fields = (header_beats, stop, block_size, pi_format, ctx.check_guard, ctx.check_app,
              ctx.check_ref, action, ctx.app_tag, ctx.app_mask, ctx.ref_seed_in,
              ctx.ref_seed_out, first, block_count, in_status, out_status,
              len(stream_in) // 2, len(stream_out) // 2, len(results))
    lines = ["F " + " ".join("%x" % value for value in fields)]
    for name, stream in (("I", stream_in), ("O", stream_out)):
        words = beats(stream)
        for i in range(0, len(words), 32):
            lines.append(name + " " + " ".join("%04x" % word for word in words[i:i + 32]))
    lines += ["R %x %x" % (index, status) for index, status in results]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pi_lane frames.")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    lines = []
    frames = 0

    # Format 1, every check set, action and stop choice
    for block_size in (0, 1):
        for checks in range(8):
            for action in (model.ACTION_PASS, model.ACTION_REMAP, model.ACTION_INSERT):
                for stop in (0, 1):
                    for faults in (0.0, 0.25, 0.6):
                        lines += frame_record(rng, block_size, 0, checks, action, stop, faults)
                        frames += 1

    # Format 2 is accepted only without checks and with pass
    for block_size in (0, 1):
        for stop in (0, 1):
            for _ in range(2):
                lines += frame_record(rng, block_size, 1, 0, model.ACTION_PASS, stop, 0.0)
                frames += 1

    lines.append("END")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("pi_lane_vectors: %d frames" % frames)


if __name__ == "__main__":
    main()
