import random

import pytest

import mcl_model as model

A, B, C, D, X = 0x0000, 0x0011, 0x0022, 0x0033, 0x0108


def hand_lane():
    # X shares entry 0 with A, so one line gives A 20, B 6, C 3, D 1 and S 32
    lane = model.Lane()
    lane.write_register(model.REGISTER_CONTROL, model.CONTROL_SAMPLE_ENABLE)
    lane.write(model.line_from_symbols([A] * 21 + [X] + [B] * 6 + [C] * 3 + [D]))
    table = lane.rebuild()
    assert [table.counts[model.hash_value(v)] for v in (A, B, C, D)] == [20, 6, 3, 1]
    assert table.escape_code == 0b10110 and table.escape_length == 5
    return lane, table


def test_hand_encoded_image():
    lane, table = hand_lane()
    line = model.line_from_symbols([B] + [A] * 15 + [D, X] + [A] * 14)
    header, image = lane.write(line)
    assert header == 0b11
    half0 = 0b1
    half1 = 0b011101 | (0b01101 << 6) | (1 << 18) | (1 << 23)
    assert half1 == 0x84035D
    assert image == half0 | (half1 << 128)
    assert model.line_costs(table, line) == (3 + 15, 6 + 5 + 16 + 14)
    assert lane.read(header, image) == (0, line)


def test_first_and_last_code_bits():
    _, table = hand_lane()
    line = model.line_from_symbols([C] * 16 + [A] * 15 + [B])
    _, image = model.encode_line(table, line, 1)
    assert image & 0xF == 0b0101
    assert (image >> 128) & ((1 << 18) - 1) == 0b001 << 15


def test_uninstalled_generation_stays_raw():
    lane = model.Lane()
    line = model.line_from_symbols([A] * 32)
    assert lane.write(line) == (0, line)
    assert model.encode_line(hand_lane()[1], line, 0, installed=False) == (0, line)


def trained(rng, symbols_per_line=32):
    population = [rng.randrange(1 << 16) for _ in range(rng.randint(1, 300))]
    weights = [rng.random() ** 4 for _ in population]
    lane = model.Lane()
    lane.write_register(model.REGISTER_CONTROL, model.CONTROL_SAMPLE_ENABLE)
    for _ in range(rng.randint(1, 60)):
        lane.write(model.line_from_symbols(rng.choices(population, weights, k=32)))
        lane.write(rng.getrandbits(512))
        lane.repeat(62)
    lane.rebuild()
    return lane, population, weights


def test_random_round_trips():
    rng = random.Random(3)
    compressed = 0
    for _ in range(12):
        lane, population, weights = trained(rng)
        table = lane.tables[lane.generation]
        for _ in range(60):
            if rng.random() < 0.8:
                line = model.line_from_symbols(rng.choices(population, weights, k=32))
            else:
                line = rng.getrandbits(512)
            header, image = lane.write(line)
            costs = model.line_costs(table, line)
            if header & 1:
                compressed += 1
                assert max(costs) <= 128
                assert image >> 256 == 0
                assert header == 0b11
                assert lane.read(header, image) == (0, line)
            else:
                assert max(costs) > 128 and image == line
                assert lane.read(header, image) == (0, line)
    assert compressed > 100


def test_half_of_exactly_128_bits():
    _, table = hand_lane()
    # five escapes of 21 bits, four C of 4 and seven A of 1
    symbols = [X, 0x1234, 0x4321, 0x7777, 0xBEEF] + [C] * 4 + [A] * 7
    assert sum(table.symbol_cost(s) for s in symbols) == 128
    line = model.line_from_symbols(symbols + [A] * 16)
    header, image = model.encode_line(table, line, 1)
    assert header == 0b11
    assert model.decode_half(table, image & model.HALF_MASK).starts[-1] == 127
    assert model.decode_line(table, header, image) == (0, line)

    symbols[-1] = B
    line = model.line_from_symbols(symbols + [A] * 16)
    assert model.encode_line(table, line, 1) == (0, line)


@pytest.mark.parametrize("header", [0b00, 0b10])
def test_raw_lines_pass_with_either_generation_bit(header):
    rng = random.Random(header)
    lane = model.Lane()
    line = rng.getrandbits(512)
    assert lane.read(header, line) == (0, line)
    lane, _ = hand_lane()
    assert lane.read(header, line) == (0, line)
    assert lane.decoded_lines == 0 and lane.error_lines == 0


@pytest.mark.parametrize("header", [0b01, 0b11])
def test_uninstalled_generation_is_an_error(header):
    lane = model.Lane()
    assert lane.read(header, 0) == (1, 0)
    assert model.decode_reason(None, header, 0) == model.ERROR_UNINSTALLED
    assert lane.error_lines == 1


def test_other_generation_uninstalled_after_first_rebuild():
    lane, table = hand_lane()
    _, image = model.encode_line(table, model.line_from_symbols([A] * 32), 1)
    assert lane.read(0b01, image) == (1, 0)
    assert lane.read(0b11, image) == (0, model.line_from_symbols([A] * 32))


def half_bits(pieces):
    bits, position = model.pack_bits(pieces)
    return bits & model.HALF_MASK, position


def good_half(table):
    return model.encode_half(table, [A] * 16)[0]


@pytest.mark.parametrize("half", [0, 1])
def test_invalid_code(half):
    _, table = hand_lane()
    # 111111 is past D, the last code of the longest length
    bad, _ = half_bits([(0b100, 3), (0b111111, 6)])
    assert model.lookahead(table, bad, 3) is None
    halves = [good_half(table), good_half(table)]
    halves[half] = bad
    image = halves[0] | (halves[1] << 128)
    assert model.decode_reason(table, 0b11, image) == model.ERROR_INVALID
    assert model.decode_line(table, 0b11, image) == (1, 0)


ESCAPES = [X, 0x1234, 0x4321, 0x7777, 0xBEEF]


def test_fifteenth_code_ending_at_128():
    _, table = hand_lane()
    bits, position = model.encode_half(table, ESCAPES + [D] * 2 + [C] + [A] * 7)
    assert position == 128
    decoded = model.decode_half(table, bits)
    assert decoded.error == model.ERROR_START
    assert len(decoded.symbols) == 15 and decoded.starts[-1] == 128
    image = good_half(table) | (bits << 128)
    assert model.decode_line(table, 0b11, image) == (1, 0)


def test_sixteen_codes_ending_with_a_literal_at_128():
    _, table = hand_lane()
    symbols = ESCAPES[:4] + [C] * 4 + [A] * 7 + [0x8001]
    bits, position = model.encode_half(table, symbols)
    assert position == 128
    decoded = model.decode_half(table, bits)
    assert decoded.error is None and decoded.symbols == symbols
    assert decoded.starts[-1] == 107


def test_value_code_ending_past_128():
    _, table = hand_lane()
    # D is 101110, so its last bit past the half reads as the zero it is
    bits, position = model.encode_half(table, ESCAPES + [D] * 3)
    assert position == 123
    bits |= model.pack_bits([(0, 123), (0b10111, 5)])[0]
    code = model.lookahead(table, bits, 123)
    assert (code.code, code.length, code.escaped, code.next_position) == (0b101110, 6, False, 129)
    decoded = model.decode_half(table, bits)
    assert decoded.error == model.ERROR_END and decoded.starts[-1] == 123
    assert model.decode_line(table, 0b11, bits << 128) == (1, 0)


def test_literal_ending_past_128():
    _, table = hand_lane()
    bits, position = model.encode_half(table, ESCAPES + [A] * 5 + [0xFFFF])
    assert position == 131
    code = model.lookahead(table, bits, 110)
    assert code.escaped and code.next_position == 129
    decoded = model.decode_half(table, bits)
    assert decoded.error == model.ERROR_END and decoded.starts[-1] == 110
    assert model.decode_line(table, 0b11, bits) == (1, 0)


def test_missing_codes_read_as_zero_windows():
    _, table = hand_lane()
    # A is the all-zero code, so a short half pads with A and decodes
    bits, _ = model.encode_half(table, [B] * 4)
    assert model.decode_half(table, bits).symbols == [B] * 4 + [A] * 12


def test_bits_after_the_sixteenth_code_are_not_checked():
    _, table = hand_lane()
    line = model.line_from_symbols([B] * 16 + [A] * 16)
    header, image = model.encode_line(table, line, 1)
    assert model.decode_line(table, header, image | (((1 << 80) - 1) << 48)) == (0, line)


def error_images(table):
    good = good_half(table)
    invalid = model.pack_bits([(0b100, 3), (0b111111, 6)])[0]
    fifteen = model.encode_half(table, ESCAPES + [D] * 2 + [C] + [A] * 7)[0]
    past_value = model.encode_half(table, ESCAPES + [D] * 3)[0] | model.pack_bits([(0, 123), (0b10111, 5)])[0]
    past_literal = model.encode_half(table, ESCAPES + [A] * 5 + [0xFFFF])[0]
    return [
        ("invalid in half 0", 0b11, invalid | (good << 128), model.ERROR_INVALID),
        ("invalid in half 1", 0b11, good | (invalid << 128), model.ERROR_INVALID),
        ("16th code starts at 128 in half 0", 0b11, fifteen | (good << 128), model.ERROR_START),
        ("16th code starts at 128 in half 1", 0b11, good | (fifteen << 128), model.ERROR_START),
        ("value code past 128", 0b11, good | (past_value << 128), model.ERROR_END),
        ("literal past 128", 0b11, past_literal | (good << 128), model.ERROR_END),
        ("uninstalled generation", 0b01, good | (good << 128), model.ERROR_UNINSTALLED),
    ]


def test_decode_errors():
    lane, table = hand_lane()
    assert lane.read(0b11, good_half(table) | (good_half(table) << 128)) == (0, 0)
    for name, header, image, reason in error_images(table):
        g = header >> 1
        assert model.decode_reason(lane.tables[g], header, image, lane.installed[g]) == reason, name
        assert lane.read(header, image) == (1, 0), name
    assert lane.error_lines == 7 and lane.decoded_lines == 1
