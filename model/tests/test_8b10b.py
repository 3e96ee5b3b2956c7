# ============================================================================
# test_8b10b.py : 8b/10b code against its published definition
# ============================================================================

import ie_model as model

# Symbols in transmission order abcdei fghj, for running disparity -1 and +1
PUBLISHED = {
    (0, 0x00): ("1001110100", "0110001011"),    # D0.0
    (0, 0x03): ("1100011011", "1100010100"),    # D3.0
    (0, 0x07): ("1110001011", "0001110100"),    # D7.0
    (0, 0x4A): ("0101010101", "0101010101"),    # D10.2
    (0, 0xB5): ("1010101010", "1010101010"),    # D21.5
    (0, 0xEB): ("1101001110", "1101001000"),    # D11.7
    (0, 0xF1): ("1000110111", "1000110001"),    # D17.7
    (0, 0xF7): ("1110100001", "0001011110"),    # D23.7
    (0, 0xFF): ("1010110001", "0101001110"),    # D31.7
    (1, 0x3C): ("0011111001", "1100000110"),    # K28.1
    (1, 0x5C): ("0011110101", "1100001010"),    # K28.2
    (1, 0x7C): ("0011110011", "1100001100"),    # K28.3
    (1, 0xBC): ("0011111010", "1100000101"),    # K28.5
    (1, 0xFC): ("0011111000", "1100000111"),    # K28.7
    (1, 0xF7): ("1110101000", "0001010111"),    # K23.7
    (1, 0xFB): ("1101101000", "0010010111"),    # K27.7
    (1, 0xFD): ("1011101000", "0100010111"),    # K29.7
    (1, 0xFE): ("0111101000", "1000010111"),    # K30.7
}

COMMAS = ("0011111", "1100000")


def all_codes():
    for value in range(256):
        yield 0, value
    for value in model.K_CODES:
        yield 1, value


def encoded(is_k, value, running):
    bits, after = model.encode_8b10b_bits(value, is_k, running)
    return bits, after


def test_published_symbols():
    for (is_k, value), (minus, plus) in PUBLISHED.items():
        assert encoded(is_k, value, -1)[0] == minus, (is_k, hex(value))
        assert encoded(is_k, value, 1)[0] == plus, (is_k, hex(value))


def test_symbol_bit_order():
    """Bit a is sent first and sits in bit 0: K28.5 from -1 is 0x17C."""
    assert model.encode_8b10b(0xBC, 1, -1) == (0x17C, 1)
    assert model.encode_8b10b(0xBC, 1, 1) == (0x283, -1)
    assert model.symbol_to_bits(0x17C) == "0011111010"


def test_disparity_rules():
    for is_k, value in all_codes():
        for running in (-1, 1):
            bits, after = encoded(is_k, value, running)
            total = model._disparity(bits)
            assert total in (-2, 0, 2)
            assert model._disparity(bits[:6]) in (-2, 0, 2)
            assert model._disparity(bits[6:]) in (-2, 0, 2)
            assert total * running <= 0, (is_k, hex(value), running)
            assert after == (running if total == 0 else -running)


def test_symbols_are_distinct():
    for running in (-1, 1):
        symbols = {encoded(is_k, value, running)[0] for is_k, value in all_codes()}
        assert len(symbols) == 268


def longest_run(bits):
    best = run = 1
    for i in range(1, len(bits)):
        run = run + 1 if bits[i] == bits[i - 1] else 1
        best = max(best, run)
    return best


def test_run_length_in_streams():
    """No run longer than five, inside a symbol or across any pair of
    symbols that can follow each other."""
    for running in (-1, 1):
        for is_k, value in all_codes():
            first, after = encoded(is_k, value, running)
            assert longest_run(first) <= 5
            for next_k, next_value in all_codes():
                second = encoded(next_k, next_value, after)[0]
                assert longest_run(first[-5:] + second[:5]) <= 5


def test_comma_only_in_k28_1_5_7():
    for is_k, value in all_codes():
        for running in (-1, 1):
            bits = encoded(is_k, value, running)[0]
            has_comma = any(comma in bits for comma in COMMAS)
            assert has_comma == (is_k == 1 and value in (0x3C, 0xBC, 0xFC))
            if has_comma:
                assert bits[:7] in COMMAS


def test_no_comma_across_data_symbols():
    for running in (-1, 1):
        for value in range(256):
            first, after = encoded(0, value, running)
            for following in range(256):
                pair = first + encoded(0, following, after)[0]
                assert COMMAS[0] not in pair and COMMAS[1] not in pair


def test_decode():
    for is_k, value in all_codes():
        for running in (-1, 1):
            symbol, after = model.encode_8b10b(value, is_k, running)
            assert model.decode_8b10b(symbol, running) == \
                model.Decoded8b10b(value, is_k, after, 0, 0)


def test_decode_errors():
    """D0.0 from -1 (100111 0100) is not valid at +1: a disparity error.
    1111100000 has a run of five ones and is no symbol at all."""
    symbol = model.bits_to_symbol("1001110100")
    result = model.decode_8b10b(symbol, 1)
    assert (result.value, result.disparity_error, result.code_error) == (0, 1, 0)
    result = model.decode_8b10b(model.bits_to_symbol("1111100000"), -1)
    assert (result.value, result.code_error) == (-1, 1)
