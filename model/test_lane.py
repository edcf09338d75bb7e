import random

import mcl_model as model


def enabled_lane():
    lane = model.Lane()
    lane.write_register(model.REGISTER_CONTROL, model.CONTROL_SAMPLE_ENABLE)
    return lane


def test_sample_entry_rules():
    table = model.SampleTable()
    # 0x0000, 0xFFFF and 0x0108 share entry 0
    table.sample_line(model.line_from_symbols([0x0000, 0x0000, 0xFFFF, 0x0108, 0xFFFF, 0xFFFF] + [0x0011] * 26))
    assert (table.counts[0], table.values[0]) == (2, 0xFFFF)
    assert (table.counts[0x11], table.values[0x11]) == (26, 0x0011)
    assert table.word(0x11) == (26 << 16) | 0x0011
    assert table.sampled_symbols == 32
    assert sum(table.counts) == 28


def test_only_every_64th_line_is_sampled():
    lane = model.Lane()
    line = model.line_from_symbols([0x0042] * 32)
    lane.write(line)
    lane.write_register(model.REGISTER_CONTROL, model.CONTROL_SAMPLE_ENABLE)
    lane.repeat(63)
    assert lane.sample_count == 0
    lane.write(line)
    assert lane.sample_count == 32 and lane.sampled_lines == 1
    lane.repeat(64)
    assert lane.sample_count == 64 and lane.sampled_lines == 2
    lane.repeat(63)
    assert lane.sample_count == 64
    lane.write_register(model.REGISTER_CONTROL, 0)
    lane.write(line)
    assert lane.sample_count == 64 and lane.line_index == 193


def test_repeat_matches_single_writes():
    rng = random.Random(5)
    lines = [model.line_from_symbols([rng.choice([1, 2, 3, 0x300]) for _ in range(32)]) for _ in range(5)]
    counts = [rng.randint(0, 150) for _ in lines]
    bulk = enabled_lane()
    single = enabled_lane()
    for line, count in zip(lines, counts):
        bulk.write(line)
        bulk.repeat(count)
        for _ in range(count + 1):
            single.write(line)
    assert bulk.sampler.counts == single.sampler.counts
    assert bulk.sample_count == single.sample_count
    assert bulk.raw_lines == single.raw_lines == sum(counts) + len(lines)


def test_dominant_value():
    lane = enabled_lane()
    dominant = 0x0000
    lane.write(model.line_from_symbols([dominant] * 28 + [0x0001, 0x0100, 0xFFFF, 0x1234]))
    lane.repeat(63)
    lane.write(model.line_from_symbols([dominant] * 32))
    lane.repeat(2046 * 64 - 1)
    assert lane.sampled_lines == 2047
    assert lane.sample_count == 65504
    assert lane.status == model.STATUS_INIT_DONE | model.STATUS_SAMPLE_FULL
    counts = list(lane.sampler.counts)

    lane.write(model.line_from_symbols([0x5555] * 32))
    lane.repeat(200)
    assert lane.sample_count == 65504 and lane.sampled_lines == 2047
    assert lane.sampler.counts == counts
    assert max(counts) == 65504 - 32 + 28 - 1

    table = lane.rebuild()
    assert lane.read_register(model.REGISTER_SAMPLE_COUNT) == 0
    assert not lane.status & model.STATUS_SAMPLE_FULL
    assert table.escape_weight == 2
    assert table.lengths[0] == 1 and table.codes[0] == 0
    line = model.line_from_symbols([dominant] * 30 + [0x0001, 0x5555])
    header, image = lane.write(line)
    assert header == 0b11
    assert image == model.pack_bits([(0, 14), (table.codes[1], 12), (table.escape_code, 12), (0x5555, 16)])[0] << 128
    assert lane.read(header, image) == (0, line)
    assert lane.write(model.line_from_symbols([dominant] * 32)) == (0b11, 0)


def test_reset_registers():
    lane = model.Lane()
    assert lane.read_register(model.REGISTER_ID) == 0x4D434C01
    assert lane.read_register(model.REGISTER_STATUS) == model.STATUS_INIT_DONE
    for address in [1, 3, 4, 5, 6, 7, 8, 9, 0x10, 0xFF]:
        assert lane.read_register(address) == 0


def test_control_register():
    lane = model.Lane()
    lane.write_register(model.REGISTER_CONTROL, 0xFFFFFFFF)
    assert lane.read_register(model.REGISTER_CONTROL) == 1
    assert lane.generation == 1 and lane.installed == [False, True]
    lane.write_register(model.REGISTER_ID, 0)
    lane.write_register(model.REGISTER_STATUS, 0)
    assert lane.read_register(model.REGISTER_ID) == 0x4D434C01
    assert lane.read_register(model.REGISTER_STATUS) == 0x15


def test_generations_and_encode_memory():
    rng = random.Random(6)
    lane = enabled_lane()
    images = []
    for generation in (1, 0, 1):
        values = [rng.randrange(1 << 16) for _ in range(6)]
        for _ in range(8):
            lane.write(model.line_from_symbols([rng.choice(values) for _ in range(32)]))
            lane.repeat(63)
        lane.rebuild()
        assert lane.generation == generation
        line = model.line_from_symbols([rng.choice(values) for _ in range(32)])
        header, image = lane.write(line)
        assert header == (generation << 1) | 1
        images.append((header, image, line))
        for g in range(2):
            if lane.tables[g] is not None:
                words = lane.tables[g].encode_words
                assert [(word >> (32 * g)) & 0xFFFFFFFF for word in lane.encode_memory] == words
    assert lane.status == 0x17
    assert lane.read(*images[1][:2]) == (0, images[1][2])
    assert lane.read(*images[2][:2]) == (0, images[2][2])
    assert lane.dictionary_word(0) == lane.tables[0].dictionary[0] | (lane.tables[1].dictionary[0] << 16)


def test_counters_and_reset():
    lane = enabled_lane()
    lane.write(model.line_from_symbols([7] * 32))
    lane.rebuild()
    header, image = lane.write(model.line_from_symbols([7] * 32))
    lane.write(random.Random(7).getrandbits(512))
    lane.read(header, image)
    lane.read(0b01, image)
    lane.read(0b10, image)
    assert [lane.read_register(a) for a in range(4, 9)] == [1, 2, 1, 1, 1]
    lane.reset()
    assert [lane.read_register(a) for a in range(1, 9)] == [0, 0x10, 0, 0, 0, 0, 0, 0]
    assert lane.read(header, image) == (1, 0)


def test_counters_wrap():
    lane = model.Lane()
    lane.raw_lines = 0xFFFFFFFF
    lane.write(0)
    assert lane.read_register(model.REGISTER_RAW_LINES) == 0
