# ============================================================================
# lane_stream.py : receive lane symbol stream with code errors
# ============================================================================
#
# Writes one record per symbol on the line, in send order:
#   Y code error kind
# code has bit a in bit 9. error is the model's code or disparity error for
# the receiver's running disparity, or 2 where it depends on the running
# disparity a receiver holds after an earlier error, which is not specified.
# kind is 0 clean, 1 code violation, 2 wrong disparity. The stream opens with
# training ordered sets, then carries every invalid code at both running
# disparities and every unbalanced symbol in its wrong form.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ie_model as model

COMMAS = ("0011111", "1100000")
D10_2 = 0x4A
D5_2 = 0x45
COM_EVERY = 48


def line_code(symbol):
    return int(model.symbol_to_bits(symbol), 2)


def after_error(symbol, running):
    # The running disparity after an erroneous symbol is not specified. Only
    # an unbalanced valid symbol fixes it, to the sign of its disparity, so
    # until then either value is accepted.
    bits = model.symbol_to_bits(symbol)
    disparity = 2 * bits.count("1") - len(bits)
    if model.decode_8b10b(symbol, running).code_error or disparity == 0:
        return {-1, 1}
    return {1 if disparity > 0 else -1}


def injections():
    valid = {symbol for (_, symbol) in model._DECODE_8B10B}
    result = []
    for symbol in range(1024):
        if symbol not in valid:
            result += [(symbol, 1, -1), (symbol, 1, 1)]
    for (running, symbol), (_, _, _) in model._DECODE_8B10B.items():
        decoded = model.decode_8b10b(symbol, -running)
        if decoded.disparity_error:
            result.append((symbol, 2, -running))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write a receive lane symbol stream.")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane", type=int, default=3)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    symbols = []            # (symbol, kind)
    lines = []
    running = -1
    candidates = {-1}
    checked = 0

    def append(symbol, kind):
        # Expected flag, with every running disparity a receiver may hold
        nonlocal candidates, checked
        results = {candidate: model.decode_8b10b(symbol, candidate) for candidate in candidates}
        flags = {int(result.code_error or result.disparity_error) for result in results.values()}
        error = flags.pop() if len(flags) == 1 else 2
        if kind and error != 1:
            raise SystemExit("lane_stream: injected symbol %03x is not an error" % symbol)
        if not kind and error == 1:
            raise SystemExit("lane_stream: clean symbol %03x decodes with an error" % symbol)
        checked += error != 2
        following = set()
        for candidate, result in results.items():
            if result.code_error or result.disparity_error:
                following |= after_error(symbol, candidate)
            else:
                following.add(result.running)
        candidates = following
        symbols.append((symbol, kind))
        lines.append("Y %03x %x %x" % (line_code(symbol), error, kind))

    def fits(symbol):
        # A comma may start only at a symbol edge, never inside or across one
        bits = model.symbol_to_bits(symbol)
        if any(bits[p:p + 7] in COMMAS for p in range(1, 4)):
            return False
        if not symbols:
            return True
        window = model.symbol_to_bits(symbols[-1][0]) + bits
        return not any(window[p:p + 7] in COMMAS for p in range(4, 10))

    def send(value, is_k):
        nonlocal running
        symbol, after = model.encode_8b10b(value, is_k, running)
        if not fits(symbol):
            return False
        append(symbol, 0)
        running = after
        return True

    def traffic():
        if len(symbols) % COM_EVERY == 0:
            if not send(0xBC, 1):
                raise SystemExit("lane_stream: COM does not fit")
        elif rng.random() < 0.1:
            send(rng.choice([k for k in model.K_CODES if k not in (0x3C, 0xBC, 0xFC)]), 1)
        else:
            send(rng.getrandbits(8), 0)

    # training: COM, lane number, then TS1 and TS2 filler
    for repeat in range(120):
        filler = D10_2 if repeat < 80 else D5_2
        for value, is_k in ((0xBC, 1), (arguments.lane, 0), (filler, 0), (filler, 0)):
            if not send(value, is_k):
                raise SystemExit("lane_stream: training symbol does not fit")
    for _ in range(200):
        traffic()

    # every injection once, at its running disparity, between runs of traffic
    pending = [entry for entry in injections() if not any(
        model.symbol_to_bits(entry[0])[p:p + 7] in COMMAS for p in range(1, 4))]
    rng.shuffle(pending)
    skipped = 0
    for symbol, kind, needed in pending:
        tries = 0
        while tries < 50 and (running != needed or candidates != {needed}
                              or len(symbols) % COM_EVERY in (0, COM_EVERY - 1)
                              or not fits(symbol)):
            traffic()
            tries += 1
        if tries == 50:
            skipped += 1
            continue
        append(symbol, kind)
        if kind == 2:
            running = model.decode_8b10b(symbol, running).running
        for _ in range(rng.randrange(4, 12)):
            traffic()
    for _ in range(100):
        traffic()

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\nEND\n")
    print("lane_stream: %d symbols, %d injected, %d skipped, %d with a decided flag"
          % (len(symbols), sum(1 for _, kind in symbols if kind), skipped, checked))


if __name__ == "__main__":
    main()
