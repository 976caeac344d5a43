"""Self-test of the reference model with hand-computed cases."""

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import echidna_me_model as model  # noqa: E402
from echidna_me_model import Beat, Config  # noqa: E402


# Helpers

def flat_padding(count):
    return bytes([0x5A]) * count


def textured(rows, cols, seed):
    return np.frombuffer(random.Random(seed).randbytes(rows * cols), dtype=np.uint8).reshape(rows, cols).copy()


def shifted(frame, dx, dy, seed):
    """Next frame in which the content of frame has moved by (dx, dy); uncovered pixels are new."""
    result = textured(*frame.shape, seed)
    rows, cols = frame.shape
    for row in range(rows):
        for col in range(cols):
            if 0 <= row - dy < rows and 0 <= col - dx < cols:
                result[row, col] = frame[row - dy, col - dx]
    return result


def field_rows(vectors):
    return [[model.pack_result(vx, vy, 0, 0) for vx, vy in row] for row in vectors]


def streams_for(config, prev_frame, next_frame, vectors, padding=flat_padding):
    vin = model.configuration_packet(config)
    for row in field_rows(vectors):
        vin += model.row_packet(row)
    prev_beats = model.pixel_stream(config.number, prev_frame, padding)
    next_beats = model.pixel_stream(config.number, next_frame, padding)
    return prev_beats, next_beats, vin


def one_picture(config, prev_frame, next_frame, vectors):
    result = model.run(*streams_for(config, prev_frame, next_frame, vectors))
    assert result.complete and len(result.pictures) == 1
    return result


def zero_field(width, height):
    return [[(0, 0)] * width for _ in range(height)]


# Phase split and clamps

@pytest.mark.parametrize("phase, component, expected", [
    (1, 1, 0), (1, 2, 1), (1, 3, 1), (1, 5, 1), (1, 6, 2), (1, 64, 16),
    (1, -1, 0), (1, -2, -1), (1, -3, -1), (1, -5, -1), (1, -6, -2), (1, -64, -16),
    (2, 1, 1), (2, 2, 1), (2, 3, 2), (2, 5, 3), (2, 64, 32),
    (2, -1, -1), (2, -2, -1), (2, -3, -2), (2, -5, -3), (2, -64, -32),
    (3, 1, 1), (3, 2, 2), (3, 3, 2), (3, 5, 4), (3, 6, 5), (3, 64, 48), (3, 32, 24),
    (3, -1, -1), (3, -2, -2), (3, -3, -2), (3, -5, -4), (3, -6, -5), (3, -64, -48), (3, -32, -24),
    (1, 0, 0), (2, 0, 0), (3, 0, 0),
])
def test_phase_split(phase, component, expected):
    assert model.phase_split(component, phase) == expected


def test_range_clamp():
    assert model.clamp_vector((65, 33)) == (64, 32)
    assert model.clamp_vector((-65, -33)) == (-64, -32)
    assert model.clamp_vector((-128, 63)) == (-64, 32)
    assert model.clamp_vector((64, -32)) == (64, -32)


def test_fetch_clamp():
    # Block (0, 0) of a 4x2 picture at phase 2, vector (-20, 10): r = (-10, 5)
    previous, following = model.fetch_origins(0, 0, (-20, 10), 2, 4, 2)
    assert previous == (10, 0)
    assert following == (0, 5)
    # Block (3, 1), vector (64, 32) at phase 1: r = (16, 8)
    previous, following = model.fetch_origins(3, 1, (64, 32), 1, 4, 2)
    assert previous == (24 - 16, 8 - 8)
    assert following == (24, 8)


def test_update_candidates_clamped():
    # Left winner at the range end: its +3 update saturates at 64
    winners = [[(64, -32), (0, 0)]]
    state = 4 | 3 << 3
    cands = model.candidates(1, 0, 2, 1, zero_field(2, 1), winners, state)
    assert cands[4] == ((64, -32), model.SPATIAL)
    assert cands[6] == ((64, -32), model.UPDATE)
    assert cands[7] == ((64, -32), model.UPDATE)
    assert cands[8] == ((1, 0), model.UPDATE)


def test_missing_candidates_are_zero():
    vectors = [[(5, 5), (6, 6)], [(7, 7), (8, 8)]]
    cands = model.candidates(0, 1, 2, 2, vectors, [[(3, 3), (4, 4)], [(0, 0), (0, 0)]], 1)
    assert [c[1] for c in cands] == [0, 1, 1, 1, 2, 2, 3, 3, 3, 3]
    assert cands[1][0] == (7, 7)
    assert cands[2][0] == (0, 0) and cands[3][0] == (0, 0)
    assert cands[4][0] == (0, 0)
    assert cands[5][0] == (4, 4)


# LFSR

def test_lfsr_first_steps():
    states = [0xACE1]
    for _ in range(6):
        states.append(model.lfsr_step(states[-1]))
    assert states == [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313]


def test_lfsr_picks_of_block_zero():
    # Seed 0xACE1: a, b, c, d = 1, 4, 3, 6, so slot 6 adds (-1, 0) and slot 9 adds (0, +3)
    winners = [[(10, 4), (0, 0)], [(0, 0), (0, 0)]]
    cands = model.candidates(0, 1, 2, 2, zero_field(2, 2), winners, 0xACE1)
    assert cands[5][0] == (0, 0)
    assert [vector for vector, _ in cands[6:]] == [(-1, 0), (3, 0), (0, -1), (0, 3)]


def test_lfsr_picks():
    # Block 1 uses state 0xE270: a = 0, b = 6, c = 1, d = 1
    winners = [[(10, 4), (0, 0)]]
    cands = model.candidates(1, 0, 2, 1, zero_field(2, 1), winners, 0xE270)
    assert cands[6][0] == (11, 4)
    assert cands[7][0] == (10, 7)

    # The release 1.0 table adds (0, +2) for b = 6
    cands = model.candidates(1, 0, 2, 1, zero_field(2, 1), winners, 0xE270, model.update_table(2))
    assert cands[6][0] == (11, 4)
    assert cands[7][0] == (10, 6)


# Update table

def test_tables_differ_only_in_vertical_entries():
    table = model.update_table()
    release = model.update_table(model.RELEASE_1_0_VERTICAL_STEP)
    assert table == model.UPDATES
    assert table == ((1, 0), (-1, 0), (0, 1), (0, -1), (3, 0), (-3, 0), (0, 3), (0, -3))
    assert release == ((1, 0), (-1, 0), (0, 1), (0, -1), (3, 0), (-3, 0), (0, 2), (0, -2))
    assert [index for index in range(8) if table[index] != release[index]] == [6, 7]


def test_vertical_update_clamped():
    # Steps of 3 from rows +31 and -30 saturate at +32 and -32, and from +29 reach +32 exactly
    for upper, pick, expected in (((5, 31), 6, (5, 32)), ((5, -30), 7, (5, -32)), ((5, 29), 6, (5, 32))):
        winners = [[(0, 0), (0, 0), upper], [(0, 0), (0, 0), (0, 0)]]
        cands = model.candidates(1, 1, 3, 2, zero_field(3, 2), winners, pick << 6)
        assert cands[5][0] == upper
        assert cands[8][0] == expected


# Result words and pass-1 negation

def test_result_word_layout():
    word = model.pack_result(-3, 5, 1234, 6)
    assert word == 0xFD | 5 << 8 | 1234 << 15 | 6 << 29
    assert model.result_vector(word) == (-3, 5)


def test_negation_wraps():
    assert model.negate(-128, 8) == -128
    assert model.negate(-64, 7) == -64
    assert model.negate(127, 8) == -127
    assert model.negate(0, 8) == 0


def test_pass1_negates_input_and_output():
    config = Config(9, 2, 1, 0x1234, 2, 1, (0, 1000, 1000, 1000))
    frame = textured(8, 16, 3)
    vectors = [[(-128, -64), (20, -7)]]
    prev_beats, next_beats, vin = streams_for(config, frame, frame, vectors)
    stream = model.VectorInput(vin, [])
    stream.read_config()
    assert stream.read_rows(config) == [[(-128, -64), (-20, 7)]]

    next_frame = textured(8, 16, 4)
    result = one_picture(config, frame, next_frame, [[(5, -2), (-3, 1)]])
    internal = result.pictures[0].words
    output = result.vout[0].data
    for index in range(2):
        vx, vy = model.result_vector(internal[index])
        assert model.result_vector(output >> 32 * index) == (model.negate(vx, 8), model.negate(vy, 7))
        assert model.result_error(output >> 32 * index) == model.result_error(internal[index])
        assert model.result_flags(output >> 32 * index) == model.result_flags(internal[index])


# Search

def test_known_shift_found_by_temporal_candidate():
    width, height, dx, dy = 6, 4, 5, -3
    prev_frame = textured(8 * height, 8 * width, 11)
    next_frame = shifted(prev_frame, dx, dy, 12)
    config = Config(1, width, height, 0xBEEF, 2, 0, (300, 0, 300, 300))
    result = one_picture(config, prev_frame, next_frame, [[(dx, dy)] * width for _ in range(height)])
    words = result.pictures[0].words
    for y in range(1, height - 1):
        for x in range(1, width - 1):
            word = words[y * width + x]
            assert model.result_vector(word) == (dx, dy)
            assert model.result_flags(word) == model.TEMPORAL
            assert model.result_error(word) == 0


def test_known_shift_found_by_recursion():
    # No help from the previous field: the spatial and update candidates must find (2, 0)
    width, height, dx, dy = 8, 3, 2, 0
    prev_frame = textured(8 * height, 8 * width, 21)
    next_frame = shifted(prev_frame, dx, dy, 22)
    config = Config(2, width, height, 0x0001, 2, 0, (40, 40, 0, 2))
    result = one_picture(config, prev_frame, next_frame, zero_field(width, height))
    vectors = [model.result_vector(word) for word in result.pictures[0].words]
    assert vectors.count((dx, dy)) >= width * height // 2


def test_tie_goes_to_earlier_slot():
    # Flat frames: every candidate has SAD 0, equal penalties tie at slot 0
    width, height = 4, 2
    frame = np.full((8 * height, 8 * width), 77, dtype=np.uint8)
    config = Config(3, width, height, 0x00FF, 1, 0, (5, 5, 5, 5))
    result = one_picture(config, frame, frame, [[(9, 9)] * width for _ in range(height)])
    assert result.pictures[0].slots == [0] * width * height
    assert all(word == model.pack_result(0, 0, 5, 0) for word in result.pictures[0].words)

    # Zero penalty higher: the temporal slot 1 wins over the equal slots 2 and 3
    config = Config(3, width, height, 0x00FF, 1, 0, (6, 5, 5, 5))
    result = one_picture(config, frame, frame, [[(9, 9)] * width for _ in range(height)])
    assert set(result.pictures[0].slots) == {1}


def test_saturation():
    width, height = 2, 1
    prev_frame = np.zeros((8, 16), dtype=np.uint8)
    next_frame = np.full((8, 16), 255, dtype=np.uint8)
    # SAD 16320 for every candidate. With penalties 63 and 64, slot 0 reaches 16383 unsaturated.
    config = Config(4, width, height, 0x0101, 2, 0, (63, 64, 100, 1023))
    result = one_picture(config, prev_frame, next_frame, zero_field(width, height))
    for word in result.pictures[0].words:
        assert model.result_error(word) == 16383
        assert model.result_flags(word) == model.ZERO

    # Slot 0 saturates to 16383 and ties with the unsaturated 16383 of slot 1, so slot 0 wins
    config = Config(4, width, height, 0x0101, 2, 0, (64, 63, 100, 1023))
    result = one_picture(config, prev_frame, next_frame, zero_field(width, height))
    for word in result.pictures[0].words:
        assert model.result_error(word) == 16383
        assert model.result_flags(word) == 4 | model.ZERO
        assert model.result_vector(word) == (0, 0)

    # Only the update class is cheap enough to stay below saturation
    config = Config(4, width, height, 0x0101, 2, 0, (1023, 1023, 1023, 10))
    result = one_picture(config, prev_frame, next_frame, zero_field(width, height))
    for word in result.pictures[0].words:
        assert model.result_error(word) == 16330
        assert model.result_flags(word) == model.UPDATE


def test_padding_never_read():
    width, height = 4, 2
    prev_frame = textured(8 * height, 8 * width, 31)
    next_frame = shifted(prev_frame, -7, 2, 32)
    config = Config(5, width, height, 0x4321, 3, 0, (0, 3, 2, 9))
    vectors = [[(-70, 40), (64, -32), (-7, 2), (30, 30)], [(1, 1), (-128, -64), (127, 63), (0, 0)]]
    results = []
    for fill in (0x00, 0xFF):
        streams = streams_for(config, prev_frame, next_frame, vectors, lambda count: bytes([fill]) * count)
        results.append(model.run(*streams).vout)
    assert results[0] == results[1]


# Stream formats

def test_pixel_beat_layout():
    frame = np.arange(8 * 8 * 2 * 2, dtype=np.int64).reshape(16, 16).astype(np.uint8)
    beats = model.pixel_stream(0x42, frame, flat_padding)
    assert len(beats) == 2 * 2 * 18
    assert beats[0].tuser == 1 and beats[0].data & 0xFF == 0x42
    # Strip 0, beat 8 holds window rows 32..35 = picture rows 0..3, columns 0..15
    data = beats[8].data
    assert (data >> 8 * 3) & 0xFF == frame[0, 3]
    assert (data >> 128 + 8 * 15) & 0xFF == frame[1, 15]
    # Strip 1 (group 1): columns 8..15 then padding
    data = beats[18 + 8].data
    assert data & 0xFF == frame[0, 8]
    assert (data >> 8 * 8) & 0xFF == 0x5A
    assert [beat.tlast for beat in beats].count(1) == 2
    assert beats[35].tlast == 1


def test_config_header_layout():
    header = model.config_header(0xAB, 64, 16, 0xACE1, 2, 1)
    assert header == 0x1AB10010ACE10021
    config, reason = model.decode_config([Beat(1, 0, header), Beat(0, 1, 0x03FF_0001_0200_0003)])
    assert reason is None
    assert config == Config(0xAB, 64, 16, 0xACE1, 2, 1, (3, 0x200, 1, 0x3FF))


def test_ignored_bits():
    header = model.config_header(0x12, 8, 4, 0x0F0F, 3, 0)
    plain = model.decode_config([Beat(1, 0, header), Beat(0, 1, model.penalty_word((1, 2, 3, 4)))])
    noisy = model.decode_config([Beat(1, 0, header | 0xFFCE),
                                 Beat(0, 1, model.penalty_word((1, 2, 3, 4)) | 0xFC00FC00FC00FC00)])
    assert plain == noisy and plain[1] is None


def test_hex_line_formats():
    assert model.format_beat(Beat(1, 1, 0xAB), 64) == "300000000000000ab"
    assert model.format_beat(Beat(1, 0, 0), 64) == "20000000000000000"
    line = model.format_beat(Beat(0, 1, 1), 512)
    assert len(line) == 130 and line.startswith("01") and line.endswith("01")


# Malformed vector input

WIDTH, HEIGHT = 4, 3


def vin_picture(number, seed=0x0F0F, phase=1):
    config = Config(number, WIDTH, HEIGHT, seed, phase, 0, (1, 2, 3, 4))
    vectors = [[(x + 1, y + 1) for x in range(WIDTH)] for y in range(HEIGHT)]
    packets = [model.row_packet(row) for row in field_rows(vectors)]
    return config, packets


def read_vin(beats, config):
    log = []
    stream = model.VectorInput(beats, log)
    _, reason = stream.read_config()
    assert reason is None
    return stream.read_rows(config), stream, log


def test_short_row_is_zero_filled():
    config, packets = vin_picture(1)
    packets[1] = packets[1][:2]
    packets[1][-1] = packets[1][-1]._replace(tlast=1)
    beats = model.configuration_packet(config) + sum(packets, [])
    vectors, _, log = read_vin(beats, config)
    assert vectors[1] == [(1, 2), (2, 2), (0, 0), (0, 0)]
    assert vectors[2] == [(1, 3), (2, 3), (3, 3), (4, 3)]
    assert ("short row", 1, 1) in log


def test_header_only_row_counts_as_a_zero_row():
    config, packets = vin_picture(1)
    packets[0] = [packets[0][0]._replace(tlast=1)]
    beats = model.configuration_packet(config) + sum(packets, [])
    vectors, _, log = read_vin(beats, config)
    assert vectors[0] == [(0, 0)] * WIDTH
    assert vectors[1] == [(1, 2), (2, 2), (3, 2), (4, 2)]
    assert ("short row", 1, 0) in log


def test_long_row_is_cut():
    config, packets = vin_picture(1)
    packets[0] = packets[0][:-1] + [packets[0][-1]._replace(tlast=0), Beat(0, 1, 0x7F7F_7F7F)]
    beats = model.configuration_packet(config) + sum(packets, [])
    vectors, _, log = read_vin(beats, config)
    assert vectors[0] == [(1, 1), (2, 1), (3, 1), (4, 1)]
    assert vectors[1] == [(1, 2), (2, 2), (3, 2), (4, 2)]
    assert ("long row", 1, 0) in log


def test_foreign_header_is_discarded():
    config, packets = vin_picture(1)
    foreign = [Beat(0, 0, model.TYPE_CONFIG << 60), Beat(0, 1, 0x0505)]
    beats = model.configuration_packet(config) + packets[0] + foreign + packets[1] + packets[2]
    vectors, _, log = read_vin(beats, config)
    assert vectors[1] == [(1, 2), (2, 2), (3, 2), (4, 2)]
    assert ("foreign packet", 1, 1) in log


def test_tuser_inside_rows_cuts_the_picture():
    config, packets = vin_picture(1)
    following, _ = vin_picture(2)
    beats = model.configuration_packet(config) + packets[0] + packets[1][:2] + model.configuration_packet(following)
    vectors, stream, log = read_vin(beats, config)
    assert vectors[1] == [(1, 2), (2, 2), (0, 0), (0, 0)]
    assert vectors[2] == [(0, 0)] * WIDTH
    assert ("cut", 1, 1) in log
    assert stream.read_config() == (following, None)


def test_rows_beyond_height_are_discarded():
    config, packets = vin_picture(1)
    following, _ = vin_picture(2)
    beats = (model.configuration_packet(config) + sum(packets, []) + packets[0]
             + model.configuration_packet(following))
    vectors, stream, log = read_vin(beats, config)
    assert ("extra row", 1, 3) in log
    assert stream.read_config() == (following, None)


@pytest.mark.parametrize("change, reason", [
    (dict(kind=0x3), "type 3"), (dict(width=5), "width 5"), (dict(width=0), "width 0"),
    (dict(width=514), "width 514"), (dict(height=0), "height 0"), (dict(height=512), "height 512"),
    (dict(height=513), "height 513"), (dict(width=512, height=511), None), (dict(width=2, height=1), None),
    (dict(phase=0), "phase 0"), (dict(seed=0), "seed 0"),
])
def test_rejected_configuration(change, reason):
    fields = dict(number=7, width=4, height=3, seed=1, phase=1, pass_number=0)
    fields.update(change)
    header = model.config_header(**fields)
    assert model.decode_config([Beat(1, 0, header), Beat(0, 1, 0)])[1] == reason


def test_rejected_configuration_lengths():
    header = model.config_header(7, 4, 3, 1, 1, 0)
    assert model.decode_config([Beat(1, 1, header)])[1] == "length 1"
    assert model.decode_config([Beat(1, 0, header), Beat(0, 0, 0), Beat(0, 1, 0)])[1] == "length 3"
    assert model.decode_config([Beat(1, 0, header), Beat(0, 1, 0)])[1] is None
    assert model.decode_config([Beat(1, 0, header), Beat(0, 1, 0)])[0].width == 4
    assert model.decode_config([Beat(1, 0, header), Beat(0, 1, 0)])[0].seed == 1
    assert model.decode_config([Beat(1, 0, header), Beat(0, 1, 0)])[0].height == 3


def test_tuser_with_other_type_rejects_and_skips():
    frame = textured(8 * HEIGHT, 8 * WIDTH, 41)
    good, packets = vin_picture(2)
    bad = Config(1, WIDTH, HEIGHT, 5, 1, 0, (0, 0, 0, 0))
    vin = [Beat(1, 0, model.config_header(1, WIDTH, HEIGHT, 5, 1, 0, kind=model.TYPE_ROW)), Beat(0, 1, 0)]
    vin += sum(packets, []) + model.configuration_packet(good) + sum(packets, [])
    prev_beats = model.pixel_stream(1, frame, flat_padding) + model.pixel_stream(2, frame, flat_padding)
    result = model.run(prev_beats, list(prev_beats), vin)
    assert [p.config.number for p in result.pictures] == [2]
    assert ("reject", bad.number, "type 2") in result.log
    assert ("behind", "prev", 1) in result.log and ("behind", "next", 1) in result.log


def test_tuser_cuts_configuration_and_its_discard():
    frame = textured(8 * HEIGHT, 8 * WIDTH, 43)
    good, packets = vin_picture(3)
    cut_header = model.config_header(1, WIDTH, HEIGHT, 5, 1, 0)
    rejected = model.config_header(2, 7, HEIGHT, 5, 1, 0)
    vin = [Beat(1, 0, cut_header)]
    vin += [Beat(1, 0, rejected), Beat(0, 1, 0)] + packets[0] + packets[1][:2]
    vin += model.configuration_packet(good) + sum(packets, [])
    prev_beats = sum((model.pixel_stream(number, frame, flat_padding) for number in (1, 2, 3)), [])
    result = model.run(prev_beats, list(prev_beats), vin)
    assert [p.config.number for p in result.pictures] == [3]
    assert ("reject", 1, "length 1") in result.log
    assert ("reject", 2, "width 7") in result.log
    assert result.pictures[0].field_vectors == one_picture_field(good, packets)


def one_picture_field(config, packets):
    stream = model.VectorInput(model.configuration_packet(config) + sum(packets, []), [])
    stream.read_config()
    return stream.read_rows(config)


# Picture numbers and pixel streams

def pixel_picture(number, seed):
    return model.pixel_stream(number, textured(8 * HEIGHT, 8 * WIDTH, seed), flat_padding)


def test_relation_is_modular():
    assert model.picture_relation(0x00, 0xFF) == "behind"
    assert model.picture_relation(0xFF, 0x00) == "ahead"
    assert model.picture_relation(0x10, 0x10) == "step"
    assert model.picture_relation(0x80, 0x01) == "behind"
    assert model.picture_relation(0x01, 0x80) == "ahead"
    assert model.picture_relation(0x00, 0x80) == "behind"
    assert model.picture_relation(0x80, 0x00) == "behind"
    assert model.picture_relation(0x00, 0x7F) == "ahead"
    assert model.picture_relation(0x00, 0x81) == "behind"


def test_picture_number_skip():
    first, packets_first = vin_picture(0xFF)
    second, packets_second = vin_picture(0x00)
    vin = model.configuration_packet(first) + sum(packets_first, [])
    vin += model.configuration_packet(second) + sum(packets_second, [])
    # Previous-frame stream lacks 0xFF (ahead at the first configuration), next-frame stream has
    # an extra 0xFE (behind)
    prev_beats = pixel_picture(0x00, 1)
    next_beats = pixel_picture(0xFE, 2) + pixel_picture(0xFF, 3) + pixel_picture(0x00, 4)
    result = model.run(prev_beats, next_beats, vin)
    assert [p.config.number for p in result.pictures] == [0x00]
    assert ("ahead", 0xFF, ("prev",)) in result.log
    assert ("behind", "next", 0xFE) in result.log
    assert ("behind", "next", 0xFF) in result.log
    assert result.complete


def test_early_tuser_zero_fills_the_window():
    config, packets = vin_picture(5)
    following, packets_following = vin_picture(6)
    vin = model.configuration_packet(config) + sum(packets, [])
    vin += model.configuration_packet(following) + sum(packets_following, [])
    full = pixel_picture(5, 51)
    cut = 40
    prev_beats = full[:cut] + pixel_picture(6, 52)
    next_beats = full + pixel_picture(6, 52)

    log = []
    stream = model.PixelStream("prev", prev_beats, log)
    window = stream.take_picture(WIDTH, HEIGHT)
    assert ("early tuser", "prev", cut) in log
    assert stream.position == cut and stream.held_number == 6
    assert not window.reshape(-1, 72 * 16)[3:].any()
    assert not window[2, 16:].any() and window[2, :16].any()

    result = model.run(prev_beats, next_beats, vin)
    assert [p.config.number for p in result.pictures] == [5, 6]
    assert result.vout[result.pictures[1].first_beat].tuser == 1


def test_trailing_pixel_beats_are_discarded():
    config, packets = vin_picture(5)
    following, packets_following = vin_picture(6)
    vin = model.configuration_packet(config) + sum(packets, [])
    vin += model.configuration_packet(following) + sum(packets_following, [])
    junk = [Beat(0, 0, (1 << 512) - 1)] * 5
    plain = model.run(pixel_picture(5, 1) + pixel_picture(6, 2), pixel_picture(5, 3) + pixel_picture(6, 4), vin)
    padded = model.run(pixel_picture(5, 1) + junk + pixel_picture(6, 2),
                       pixel_picture(5, 3) + junk + pixel_picture(6, 4), vin)
    assert plain.vout == padded.vout
    assert ("trailing beats", "prev", 5) in padded.log


def test_output_framing():
    width, height = 6, 2
    frame = textured(8 * height, 8 * width, 61)
    config = Config(8, width, height, 0x0777, 2, 0, (0, 1, 2, 3))
    result = one_picture(config, frame, frame, zero_field(width, height))
    assert [beat.tuser for beat in result.vout] == [1, 0, 0, 0, 0, 0]
    assert [beat.tlast for beat in result.vout] == [0, 0, 1, 0, 0, 1]
    words = result.pictures[0].words
    assert result.vout[4].data == words[8] | words[9] << 32


# Case folder check

def test_case_check_fails_on_a_changed_result(tmp_path):
    width, height = 4, 2
    config = Config(0x33, width, height, 0x2468, 2, 1, (3, 5, 7, 9))
    prev_frame = textured(8 * height, 8 * width, 71)
    streams = streams_for(config, prev_frame, shifted(prev_frame, 3, 1, 72), zero_field(width, height))
    result = model.run(*streams)
    model.write_beats(tmp_path / "pix_prev.hex", streams[0], 512)
    model.write_beats(tmp_path / "pix_next.hex", streams[1], 512)
    model.write_beats(tmp_path / "vin.hex", streams[2], 64)
    model.write_beats(tmp_path / "vout.hex", result.vout, 64)
    counts = [len(streams[0]), len(streams[1]), len(streams[2]), len(result.vout)]
    (tmp_path / "counts.hex").write_text("".join("%08x\n" % count for count in counts))
    (tmp_path / "pictures.hex").write_text("33000000\n")
    assert model.check_case(tmp_path)[1] == []

    lines = (tmp_path / "vout.hex").read_text().split()
    lines[1] = lines[1][:-1] + "%x" % (int(lines[1][-1], 16) ^ 1)
    (tmp_path / "vout.hex").write_text("\n".join(lines) + "\n")
    assert model.check_case(tmp_path)[1] == ["vout.hex"]


def test_case_check_of_the_release_table(tmp_path):
    # A vertical pan of 6 rows is reached in two steps of 3 but not of 2, so the tables differ
    width, height = 6, 4
    config = Config(0x34, width, height, 0x1357, 2, 0, (40, 40, 0, 2))
    prev_frame = textured(8 * height, 8 * width, 81)
    streams = streams_for(config, prev_frame, shifted(prev_frame, 0, 6, 82), zero_field(width, height))
    design = model.run(*streams)
    release = model.run(*streams, vertical_step=2)
    assert design.vout != release.vout
    assert len(design.vout) == len(release.vout)
    model.write_beats(tmp_path / "pix_prev.hex", streams[0], 512)
    model.write_beats(tmp_path / "pix_next.hex", streams[1], 512)
    model.write_beats(tmp_path / "vin.hex", streams[2], 64)
    model.write_beats(tmp_path / "vout.hex", design.vout, 64)
    counts = [len(streams[0]), len(streams[1]), len(streams[2]), len(design.vout)]
    (tmp_path / "counts.hex").write_text("".join("%08x\n" % count for count in counts))
    (tmp_path / "pictures.hex").write_text("34000000\n")
    assert model.check_case(tmp_path)[1] == []
    assert model.check_case(tmp_path, 2)[1] == ["vout_step2.hex missing"]

    # The design's expected output does not pass for the release table
    (tmp_path / "vout_step2.hex").write_text((tmp_path / "vout.hex").read_text())
    assert model.check_case(tmp_path, 2)[1] == ["vout_step2.hex"]
    model.write_beats(tmp_path / "vout_step2.hex", release.vout, 64)
    assert model.check_case(tmp_path, 2)[1] == []
    assert model.check_case(tmp_path)[1] == []


# Sizes

def test_timing_of_both_sizes():
    design = model.timing()
    derivative = model.timing(16)
    assert design == model.timing(32)
    assert (design.parts, design.rows_per_part, design.block_cycles) == (2, 4, 20)
    assert (derivative.parts, derivative.rows_per_part, derivative.block_cycles) == (4, 2, 40)
    # Slot 9 at T: its winner loads at T+8 at 32 and at T+10 at 16, and the loop stays at 10
    assert (design.winner_latency, derivative.winner_latency) == (8, 10)
    assert design.loop_latency == derivative.loop_latency == 10
    assert design.fetch_latency == derivative.fetch_latency == 4


@pytest.mark.parametrize("size", [0, 8, 24, 64])
def test_other_sizes_rejected(size):
    with pytest.raises(ValueError):
        model.timing(size)


def test_case_folders_by_size(tmp_path):
    assert model.case_folder(tmp_path, "phases") == tmp_path / "phases"
    assert model.case_folder(tmp_path, "phases", 32) == tmp_path / "phases"
    assert model.case_folder(tmp_path, "phases", 16) == tmp_path / "m16" / "phases"


def test_loop_pairs_by_winning_slot():
    # Two rows of three: the last block of each row, won by slot 9 in row 0, feeds no left candidate
    config = Config(1, 3, 2, 1, 2, 0, (0, 0, 0, 0))
    picture = model.PictureResult(config, 0, [0] * 6, [9, 4, 9, 0, 9, 1], [], [])
    assert model.loop_pairs(picture) == (2, 2)


def test_command_takes_the_size(monkeypatch, capsys):
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "m16" / "smallest"
    monkeypatch.setattr(sys, "argv", ["echidna_me_model.py", "--match-pixels", "16", str(folder)])
    assert model.main() == 0
    assert "40 cycles per block at 16 pixels" in capsys.readouterr().out
    monkeypatch.setattr(sys, "argv", ["echidna_me_model.py", "--match-pixels", "24", str(folder)])
    with pytest.raises(SystemExit):
        model.main()


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
EXTENDED = ("phases", "reset_edge")


@pytest.mark.parametrize("name", ["workload", "phases", "passes", "stalls", "reset_mid", "reset_edge", "malformed",
                                  "smallest"])
def test_derivative_cases_start_with_the_design_streams(name):
    # Same streams give the same vectors at both sizes; two runs append a picture at 16
    design = CASES / name
    derivative = model.case_folder(CASES, name, 16)
    assert not (derivative / "vout_step2.hex").exists()
    for file_name in ("pix_prev.hex", "pix_next.hex", "vin.hex", "vout.hex", "pictures.hex"):
        ours = (design / file_name).read_text().split()
        theirs = (derivative / file_name).read_text().split()
        if name in EXTENDED:
            assert len(theirs) > len(ours) and theirs[:len(ours)] == ours
        else:
            assert theirs == ours
