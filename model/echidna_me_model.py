#!/usr/bin/env python3
"""Bit-exact reference model of the Echidna-ME motion estimator (no timing)."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import List, NamedTuple, Optional, Tuple

import numpy as np

BLOCK = 8
STRIP_BEATS = 18
WINDOW_ROWS = 72
WINDOW_COLUMNS = 16
WINDOW_ABOVE = 32
GROUP_REACH = 6
RANGE_X = 64
RANGE_Y = 32
ERROR_MAX = 16383
LFSR_TAPS = 0xB400
MAX_WIDTH = 512
MAX_HEIGHT = 511

# Release 1.0 had a vertical step of 2, which the base layers are still built with
VERTICAL_STEP = 3
RELEASE_1_0_VERTICAL_STEP = 2

# Pixels matched per cycle: 32 in the design, 16 in the 4K 120 Hz derivative
MATCH_PIXELS = 32
MATCH_SIZES = (16, 32)
CANDIDATES = 10


class Timing(NamedTuple):
    match_pixels: int
    parts: int
    rows_per_part: int
    block_cycles: int
    fetch_latency: int
    winner_latency: int
    loop_latency: int


def timing(match_pixels=MATCH_PIXELS):
    """Cycle counts of the search at one size. The vectors are the same at every size."""
    if match_pixels not in MATCH_SIZES:
        raise ValueError("MATCH_PIXELS is 16 or 32, not %s" % match_pixels)
    parts = BLOCK * BLOCK // match_pixels
    # The winner register loads two edges after the last part's row sums; the loop stays at ten
    # cycles because the derivative selects precomputed slot-4 addresses instead of computing them.
    return Timing(match_pixels, parts, BLOCK // parts, CANDIDATES * parts, 4, 6 + parts, 10)


def update_table(vertical_step=VERTICAL_STEP):
    return ((1, 0), (-1, 0), (0, 1), (0, -1), (3, 0), (-3, 0), (0, vertical_step), (0, -vertical_step))


UPDATES = update_table()

ZERO, TEMPORAL, SPATIAL, UPDATE = range(4)
CLASS_NAMES = ("zero", "temporal", "spatial", "update")

TYPE_CONFIG = 0x1
TYPE_ROW = 0x2


class Beat(NamedTuple):
    tuser: int
    tlast: int
    data: int


class IncompleteStream(Exception):
    pass


# Signed fields

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def negate(value, bits):
    return to_signed(-value, bits)


def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_vector(vector):
    return clamp(vector[0], -RANGE_X, RANGE_X), clamp(vector[1], -RANGE_Y, RANGE_Y)


def phase_split(component, phase):
    """round(phase * component / 4), halves away from zero."""
    product = phase * component
    magnitude = (abs(product) + 2) >> 2
    return magnitude if product >= 0 else -magnitude


def lfsr_step(state):
    low = state & 1
    state >>= 1
    if low:
        state ^= LFSR_TAPS
    return state


# Result word

def pack_result(vx, vy, error, flags):
    return (vx & 0xFF) | (vy & 0x7F) << 8 | (error & 0x3FFF) << 15 | (flags & 0x7) << 29


def result_vector(word):
    return to_signed(word, 8), to_signed(word >> 8, 7)


def result_error(word):
    return (word >> 15) & 0x3FFF


def result_flags(word):
    return (word >> 29) & 0x7


def negate_result(word):
    vx, vy = result_vector(word)
    return pack_result(negate(vx, 8), negate(vy, 7), result_error(word), result_flags(word))


# Configuration packet

@dataclass(frozen=True)
class Config:
    number: int
    width: int
    height: int
    seed: int
    phase: int
    pass_number: int
    penalties: Tuple[int, int, int, int]


def config_header(number, width, height, seed, phase, pass_number, kind=TYPE_CONFIG):
    return ((kind & 0xF) << 60 | (number & 0xFF) << 52 | (width & 0x3FF) << 42
            | (height & 0x3FF) << 32 | (seed & 0xFFFF) << 16 | (phase & 0x3) << 4
            | (pass_number & 0x1))


def penalty_word(penalties):
    zero, temporal, spatial, update = penalties
    return (zero & 0x3FF) | (temporal & 0x3FF) << 16 | (spatial & 0x3FF) << 32 | (update & 0x3FF) << 48


def decode_config(packet):
    """Fields of a configuration packet and the reason it is rejected (None when valid)."""
    header = packet[0].data
    kind = header >> 60
    number = (header >> 52) & 0xFF
    width = (header >> 42) & 0x3FF
    height = (header >> 32) & 0x3FF
    seed = (header >> 16) & 0xFFFF
    phase = (header >> 4) & 0x3
    pass_number = header & 0x1
    penalties = (0, 0, 0, 0)
    if len(packet) >= 2:
        data = packet[1].data
        penalties = tuple((data >> shift) & 0x3FF for shift in (0, 16, 32, 48))
    config = Config(number, width, height, seed, phase, pass_number, penalties)

    if kind != TYPE_CONFIG:
        reason = "type %x" % kind
    elif len(packet) != 2 or not packet[1].tlast:
        reason = "length %d" % len(packet)
    elif width % 2 or not 2 <= width <= MAX_WIDTH:
        reason = "width %d" % width
    elif not 1 <= height <= MAX_HEIGHT:
        reason = "height %d" % height
    elif not 1 <= phase <= 3:
        reason = "phase %d" % phase
    elif seed == 0:
        reason = "seed 0"
    else:
        reason = None
    return config, reason


def picture_relation(config_number, held_number):
    """Where a pixel stream's held picture stands against the configured one (128 apart is behind)."""
    difference = (held_number - config_number) % 256
    if difference == 0:
        return "step"
    return "behind" if difference >= 128 else "ahead"


# Pixel stream

def beat_rows(data):
    return np.frombuffer(data.to_bytes(64, "little"), dtype=np.uint8).reshape(4, WINDOW_COLUMNS)


class PixelStream:
    def __init__(self, name, beats, log):
        self.name = name
        self.beats = beats
        self.log = log
        self.position = self.next_tuser(0)
        if self.position is None or self.position > 0:
            self.log.append(("leading beats", name, self.position))

    def next_tuser(self, start):
        for index in range(start, len(self.beats)):
            if self.beats[index].tuser:
                return index
        return None

    @property
    def held(self):
        return self.position is not None

    @property
    def held_number(self):
        return self.beats[self.position].data & 0xFF

    def skip_picture(self):
        self.position = self.next_tuser(self.position + 1)

    def take_picture(self, width, height):
        """Window strips of the picture as the refill writes them (zero where beats are missing)."""
        count = width * height * STRIP_BEATS
        window = np.zeros((width * height, WINDOW_ROWS, WINDOW_COLUMNS), dtype=np.uint8)
        start = self.position
        taken = 0
        while taken < count:
            index = start + taken
            if index >= len(self.beats):
                raise IncompleteStream("%s stream ends in its picture" % self.name)
            beat = self.beats[index]
            if taken and beat.tuser:
                self.log.append(("early tuser", self.name, taken))
                break
            strip, part = divmod(taken, STRIP_BEATS)
            window[strip, 4 * part:4 * part + 4, :] = beat_rows(beat.data)
            taken += 1

        self.position = self.next_tuser(start + taken)
        end = self.position if self.held else len(self.beats)
        if end > start + taken:
            self.log.append(("trailing beats", self.name, end - start - taken))
        return window


# Vector input stream

class VectorInput:
    def __init__(self, beats, log):
        self.beats = beats
        self.log = log
        self.position = self.next_tuser(0)
        if self.position is None or self.position > 0:
            self.log.append(("leading beats", "vin", self.position))

    def next_tuser(self, start):
        for index in range(start, len(self.beats)):
            if self.beats[index].tuser:
                return index
        return None

    @property
    def at_header(self):
        return self.position is not None

    def read_config(self):
        # A tuser beat always opens a new configuration, even inside a packet.
        packet = [self.beats[self.position]]
        index = self.position + 1
        while not packet[-1].tlast and index < len(self.beats) and not self.beats[index].tuser:
            packet.append(self.beats[index])
            index += 1
        self.position = index
        return decode_config(packet)

    def discard_picture(self):
        self.position = self.next_tuser(self.position)

    def read_rows(self, config):
        """Previous-field vectors (after pass-1 negation) of every block, zero where missing."""
        width, height = config.width, config.height
        words = np.zeros((height, width), dtype=np.int64)
        row = 0
        index = self.position
        beats = self.beats

        while index < len(beats) and not beats[index].tuser:
            header = beats[index]
            index += 1
            is_row = header.data >> 60 == TYPE_ROW and row < height
            if not is_row:
                self.log.append(("extra row" if header.data >> 60 == TYPE_ROW else "foreign packet",
                                 config.number, row))
            count = 0
            ended = bool(header.tlast)
            while not ended and index < len(beats) and not beats[index].tuser:
                beat = beats[index]
                index += 1
                if is_row and count < width // 2:
                    words[row, 2 * count] = beat.data & 0xFFFFFFFF
                    words[row, 2 * count + 1] = beat.data >> 32 & 0xFFFFFFFF
                count += 1
                ended = bool(beat.tlast)
            if not ended:
                break
            if is_row:
                if count < width // 2:
                    self.log.append(("short row", config.number, row))
                elif count > width // 2:
                    self.log.append(("long row", config.number, row))
                row += 1

        if row < height:
            if index >= len(beats):
                raise IncompleteStream("vin ends before the rows of picture %d" % config.number)
            self.log.append(("cut", config.number, row))
        self.position = index if index < len(beats) else None

        field_vectors = []
        for y in range(height):
            vectors = []
            for x in range(width):
                vx, vy = result_vector(int(words[y, x]))
                if config.pass_number:
                    vx, vy = negate(vx, 8), negate(vy, 7)
                vectors.append((vx, vy))
            field_vectors.append(vectors)
        return field_vectors


# Search

def candidates(x, y, width, height, field_vectors, winners, state, updates=UPDATES):
    left = winners[y][x - 1] if x >= 1 else (0, 0)
    upper = winners[y - 1][x + 1] if y >= 1 and x + 1 < width else (0, 0)
    below_right = field_vectors[y + 1][x + 2] if x + 2 < width and y + 1 < height else (0, 0)
    below_left = field_vectors[y + 1][x - 2] if x >= 2 and y + 1 < height else (0, 0)
    picks = (state & 7, state >> 3 & 7, state >> 6 & 7, state >> 9 & 7)

    def updated(vector, pick):
        dx, dy = updates[pick]
        return to_signed(vector[0] + dx, 9), to_signed(vector[1] + dy, 8)

    raw = [
        ((0, 0), ZERO),
        (field_vectors[y][x], TEMPORAL),
        (below_right, TEMPORAL),
        (below_left, TEMPORAL),
        (left, SPATIAL),
        (upper, SPATIAL),
        (updated(left, picks[0]), UPDATE),
        (updated(left, picks[1]), UPDATE),
        (updated(upper, picks[2]), UPDATE),
        (updated(upper, picks[3]), UPDATE),
    ]
    return [(clamp_vector(vector), kind) for vector, kind in raw]


def fetch_origins(x, y, vector, phase, width, height):
    """Top-left pixel (col, row) of the previous-frame and next-frame blocks, clamped."""
    dx, dy = vector
    rx, ry = phase_split(dx, phase), phase_split(dy, phase)
    last_col, last_row = BLOCK * width - BLOCK, BLOCK * height - BLOCK
    previous = (clamp(BLOCK * x - rx, 0, last_col), clamp(BLOCK * y - ry, 0, last_row))
    following = (clamp(BLOCK * x + dx - rx, 0, last_col), clamp(BLOCK * y + dy - ry, 0, last_row))
    return previous, following


def window_block(window, x, y, width, origin):
    col, row = origin
    group = col // BLOCK
    top = row - BLOCK * y + WINDOW_ABOVE
    offset = col % BLOCK
    if not x - GROUP_REACH <= group <= x + GROUP_REACH or not 0 <= top <= WINDOW_ROWS - BLOCK:
        raise AssertionError("fetch at %s leaves the window of block (%d, %d)" % (origin, x, y))
    return window[y * width + group, top:top + BLOCK, offset:offset + BLOCK]


@dataclass
class PictureResult:
    config: Config
    first_beat: int
    words: List[int]
    slots: List[int]
    totals: List[List[int]]
    field_vectors: list
    log: list = field(default_factory=list)


def search(config, prev_window, next_window, field_vectors, updates=UPDATES):
    width, height, phase = config.width, config.height, config.phase
    prev_window = prev_window.astype(np.int16)
    next_window = next_window.astype(np.int16)
    winners = [[(0, 0)] * width for _ in range(height)]
    words = []
    slots = []
    totals = []
    state = config.seed

    for y in range(height):
        for x in range(width):
            scored = []
            for vector, kind in candidates(x, y, width, height, field_vectors, winners, state, updates):
                previous, following = fetch_origins(x, y, vector, phase, width, height)
                difference = (window_block(prev_window, x, y, width, previous)
                              - window_block(next_window, x, y, width, following))
                raw = int(np.abs(difference).sum()) + config.penalties[kind]
                scored.append((min(raw, ERROR_MAX), vector, kind, raw > ERROR_MAX))
            # min keeps the first of equal totals, so a tie goes to the earlier slot
            slot = min(range(len(scored)), key=lambda index: scored[index][0])
            total, vector, kind, saturated = scored[slot]
            winners[y][x] = vector
            words.append(pack_result(vector[0], vector[1], total, kind | saturated << 2))
            slots.append(slot)
            totals.append([entry[0] for entry in scored])
            state = lfsr_step(state)
    return words, slots, totals


def loop_pairs(picture):
    """Blocks whose winner is the next block's left candidate, as (won by slot 9, by slots 0 to 8)."""
    width = picture.config.width
    feeding = [slot for index, slot in enumerate(picture.slots) if (index + 1) % width]
    last = sum(slot == CANDIDATES - 1 for slot in feeding)
    return last, len(feeding) - last


def output_beats(config, words):
    beats = []
    for y in range(config.height):
        for pair in range(config.width // 2):
            first = words[y * config.width + 2 * pair]
            second = words[y * config.width + 2 * pair + 1]
            if config.pass_number:
                first, second = negate_result(first), negate_result(second)
            beats.append(Beat(int(y == 0 and pair == 0), int(pair == config.width // 2 - 1),
                              first | second << 32))
    return beats


# Whole block

@dataclass
class ModelResult:
    vout: List[Beat]
    pictures: List[PictureResult]
    log: list
    complete: bool


def run(prev_beats, next_beats, vin_beats, vertical_step=VERTICAL_STEP):
    updates = update_table(vertical_step)
    log = []
    prev_stream = PixelStream("prev", prev_beats, log)
    next_stream = PixelStream("next", next_beats, log)
    vin = VectorInput(vin_beats, log)
    vout = []
    pictures = []
    complete = True

    while vin.at_header:
        config, reason = vin.read_config()
        if reason:
            log.append(("reject", config.number, reason))
            vin.discard_picture()
            continue

        streams = (prev_stream, next_stream)
        for stream in streams:
            while stream.held and picture_relation(config.number, stream.held_number) == "behind":
                log.append(("behind", stream.name, stream.held_number))
                stream.skip_picture()
        if not all(stream.held for stream in streams):
            log.append(("no pixels", config.number, None))
            complete = False
            break
        ahead = [s.name for s in streams if picture_relation(config.number, s.held_number) == "ahead"]
        if ahead:
            log.append(("ahead", config.number, tuple(ahead)))
            vin.discard_picture()
            continue

        mark = len(log)
        try:
            prev_window = prev_stream.take_picture(config.width, config.height)
            next_window = next_stream.take_picture(config.width, config.height)
            field_vectors = vin.read_rows(config)
        except IncompleteStream as error:
            log.append(("incomplete", config.number, str(error)))
            complete = False
            break

        words, slots, totals = search(config, prev_window, next_window, field_vectors, updates)
        pictures.append(PictureResult(config, len(vout), words, slots, totals, field_vectors, log[mark:]))
        vout.extend(output_beats(config, words))

    return ModelResult(vout, pictures, log, complete)


# Stream encoders (the DMA side)

def configuration_packet(config, kind=TYPE_CONFIG):
    header = config_header(config.number, config.width, config.height, config.seed,
                           config.phase, config.pass_number, kind)
    return [Beat(1, 0, header), Beat(0, 1, penalty_word(config.penalties))]


def row_packet(words, header_kind=TYPE_ROW):
    beats = [Beat(0, 0, (header_kind & 0xF) << 60)]
    for pair in range(len(words) // 2):
        beats.append(Beat(0, 0, words[2 * pair] | words[2 * pair + 1] << 32))
    beats[-1] = beats[-1]._replace(tlast=1)
    return beats


def pixel_stream(number, frame, padding_bytes):
    """Refill beats of one picture; padding_bytes(n) supplies the out-of-picture pixels."""
    rows, cols = frame.shape
    height, width = rows // BLOCK, cols // BLOCK
    padded_shape = (rows + WINDOW_ROWS - BLOCK, cols + BLOCK)
    padded = np.frombuffer(padding_bytes(padded_shape[0] * padded_shape[1]), dtype=np.uint8)
    padded = padded.reshape(padded_shape).copy()
    padded[WINDOW_ABOVE:WINDOW_ABOVE + rows, :cols] = frame

    beats = []
    for y in range(height):
        for group in range(width):
            strip = padded[BLOCK * y:BLOCK * y + WINDOW_ROWS, BLOCK * group:BLOCK * group + WINDOW_COLUMNS]
            for part in range(STRIP_BEATS):
                data = int.from_bytes(strip[4 * part:4 * part + 4].tobytes(), "little")
                last = int(group == width - 1 and part == STRIP_BEATS - 1)
                beats.append(Beat(0, last, data))
    beats[0] = Beat(1, beats[0].tlast, (beats[0].data & ~0xFF) | (number & 0xFF))
    return beats


# Case files

PIXEL_DIGITS = 130
VECTOR_DIGITS = 17


def format_beat(beat, data_bits):
    digits = PIXEL_DIGITS if data_bits == 512 else VECTOR_DIGITS
    value = beat.tuser << (data_bits + 1) | beat.tlast << data_bits | beat.data
    return "%0*x" % (digits, value)


def parse_beat(line, data_bits):
    digits = PIXEL_DIGITS if data_bits == 512 else VECTOR_DIGITS
    value = int(line, 16)
    if len(line) != digits or value >> (data_bits + 2):
        raise ValueError("malformed beat line %r" % line)
    return Beat(value >> (data_bits + 1) & 1, value >> data_bits & 1, value & ((1 << data_bits) - 1))


def write_beats(path, beats, data_bits):
    Path(path).write_text("".join(format_beat(beat, data_bits) + "\n" for beat in beats))


def read_beats(path, data_bits):
    return [parse_beat(line, data_bits) for line in Path(path).read_text().split()]


def picture_lines(result):
    return ["%08x" % ((picture.config.number & 0xFF) << 24 | picture.first_beat)
            for picture in result.pictures]


def case_folder(root, name, match_pixels=MATCH_PIXELS):
    """Folder of a run's case; the derivative's cases stand in a folder of their own."""
    root = Path(root)
    return root / name if match_pixels == MATCH_PIXELS else root / ("m%d" % match_pixels) / name


def expected_names(vertical_step=VERTICAL_STEP):
    """Expected-output files of a table: vout.hex and pictures.hex for the design's own."""
    suffix = "" if vertical_step == VERTICAL_STEP else "_step%d" % vertical_step
    return "vout%s.hex" % suffix, "pictures%s.hex" % suffix


def check_case(folder, vertical_step=VERTICAL_STEP):
    """Run the model on a case folder's inputs and compare with the expected files of one table."""
    folder = Path(folder)
    prev_beats = read_beats(folder / "pix_prev.hex", 512)
    next_beats = read_beats(folder / "pix_next.hex", 512)
    vin_beats = read_beats(folder / "vin.hex", 64)
    result = run(prev_beats, next_beats, vin_beats, vertical_step)
    counts = ["%08x" % len(beats) for beats in (prev_beats, next_beats, vin_beats, result.vout)]
    vout_name, pictures_name = expected_names(vertical_step)
    # A table whose pictures match the design's keeps no pictures file of its own
    if not (folder / pictures_name).exists():
        pictures_name = "pictures.hex"
    problems = []
    if not (folder / vout_name).exists():
        problems.append(vout_name + " missing")
    elif (folder / vout_name).read_text().split() != [format_beat(beat, 64) for beat in result.vout]:
        problems.append(vout_name)
    if (folder / "counts.hex").read_text().split() != counts:
        problems.append("counts.hex")
    if (folder / pictures_name).read_text().split() != picture_lines(result):
        problems.append(pictures_name)
    if not result.complete:
        problems.append("streams end inside a picture")
    return result, problems


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the reference model.")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--vertical-step", type=int, default=VERTICAL_STEP,
                        help="vertical step of the update table's entries 6 and 7 (default %(default)s)")
    parser.add_argument("--match-pixels", type=int, default=MATCH_PIXELS, choices=MATCH_SIZES,
                        help="pixels matched per cycle, which sets the cycles per block (default %(default)s)")
    arguments = parser.parse_args()
    if not 1 <= arguments.vertical_step <= RANGE_Y:
        parser.error("the vertical step must lie between 1 and %d" % RANGE_Y)
    cycles = timing(arguments.match_pixels).block_cycles
    failed = 0
    for folder in arguments.folders:
        if not folder.is_dir():
            print("%s: not a case folder" % folder)
            failed += 1
            continue
        result, problems = check_case(folder, arguments.vertical_step)
        state = "MISMATCH " + ", ".join(problems) if problems else "match"
        pairs = [loop_pairs(picture) for picture in result.pictures]
        print("%s: %d pictures, %d vout beats, vertical step %d, %s; %d cycles per block at %d pixels; "
              "left candidate from slot 9 in %d blocks, from slots 0 to 8 in %d" % (
                  folder, len(result.pictures), len(result.vout), arguments.vertical_step, state, cycles,
                  arguments.match_pixels, sum(pair[0] for pair in pairs), sum(pair[1] for pair in pairs)))
        failed += bool(problems)
    print("%d passed, %d failed" % (len(arguments.folders) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
