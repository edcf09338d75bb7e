import mcl_model as model


def test_hand_values():
    assert model.hash_value(0x0000) == 0x00
    assert model.hash_value(0x00A5) == 0xA5
    assert model.hash_value(0x0100) == 0x08
    assert model.hash_value(0x2000) == 0x01
    assert model.hash_value(0x8000) == 0x04
    assert model.hash_value(0x1234) == 0xA4
    assert model.hash_value(0xFFFF) == 0x00
    assert model.hash_value(0x0108) == 0x00
    assert model.hash_value(0xAAAA) == 0xFF
    assert model.hash_value(0x5555) == 0xFF


def test_rotation_of_high_byte():
    for high in range(256):
        rotated = ((high << 3) | (high >> 5)) & 0xFF
        for low in (0x00, 0x5A, 0xFF):
            assert model.hash_value((high << 8) | low) == low ^ rotated


def test_every_hash_has_256_values():
    counts = [0] * 256
    for value in range(1 << 16):
        counts[model.hash_value(value)] += 1
    assert counts == [256] * 256


def test_symbol_order():
    symbols = list(range(100, 132))
    data = model.line_from_symbols(symbols)
    assert data & 0xFFFF == 100
    assert (data >> 496) & 0xFFFF == 131
    assert model.line_symbols(data) == symbols
