#!/usr/bin/env python3
"""Writes the testbench case folders under tests/cases from synthetic pictures and the reference model."""

import random
import shutil
import sys
import textwrap
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import echidna_me_model as model  # noqa: E402
from echidna_me_model import Beat, Config  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MARGIN = 96
RELEASE_STEP = model.RELEASE_1_0_VERTICAL_STEP
DERIVATIVE_PIXELS = 16


# Picture content

def smooth_noise(rng, rows, cols, size):
    raw = np.frombuffer(rng.randbytes((rows + size - 1) * (cols + size - 1)), dtype=np.uint8)
    raw = raw.reshape(rows + size - 1, cols + size - 1).astype(np.int64)
    summed = np.pad(raw.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    box = summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]
    return box // (size * size) - 128


def texture(rng, rows, cols):
    row = np.arange(rows)[:, None]
    col = np.arange(cols)[None, :]
    base = rng.randint(70, 180) + rng.randint(-60, 60) * row // rows + rng.randint(-60, 60) * col // cols
    detail = (3 * smooth_noise(rng, rows, cols, 16) + 2 * smooth_noise(rng, rows, cols, 6)
              + smooth_noise(rng, rows, cols, 2) // 2)
    return np.clip(base + detail, 0, 255)


def paste(frame, patch, top, left):
    rows, cols = frame.shape
    top_clip, left_clip = max(top, 0), max(left, 0)
    bottom, right = min(top + patch.shape[0], rows), min(left + patch.shape[1], cols)
    if bottom > top_clip and right > left_clip:
        frame[top_clip:bottom, left_clip:right] = patch[top_clip - top:bottom - top, left_clip - left:right - left]


@dataclass
class Mover:
    top: int
    left: int
    rows: int
    cols: int
    motion: tuple


def make_scene(rng, width, height, pan, movers=(), flash=None, letterbox=0, boxes=()):
    """Previous and next frames (next = previous moved) and the true motion of each block."""
    rows, cols = 8 * height, 8 * width
    world = texture(rng, rows + 2 * MARGIN, cols + 2 * MARGIN)
    dx, dy = pan
    prev_frame = world[MARGIN:MARGIN + rows, MARGIN:MARGIN + cols].copy()
    next_frame = world[MARGIN - dy:MARGIN - dy + rows, MARGIN - dx:MARGIN - dx + cols].copy()
    truth = [[pan for _ in range(width)] for _ in range(height)]

    for mover in movers:
        patch = texture(rng, mover.rows, mover.cols)
        mx, my = mover.motion
        paste(prev_frame, patch, mover.top, mover.left)
        paste(next_frame, patch, mover.top + my, mover.left + mx)
        for y in range(height):
            for x in range(width):
                if (mover.top <= 8 * y + 4 < mover.top + mover.rows
                        and mover.left <= 8 * x + 4 < mover.left + mover.cols):
                    truth[y][x] = mover.motion

    for frame in (prev_frame, next_frame):
        grain = np.frombuffer(rng.randbytes(rows * cols), dtype=np.uint8).reshape(rows, cols) % 5
        frame += grain.astype(np.int64) - 2
    prev_frame = np.clip(prev_frame, 0, 255).astype(np.uint8)
    next_frame = np.clip(next_frame, 0, 255).astype(np.uint8)

    # Letterbox bars are digital black without grain, so candidates inside them tie at SAD 0.
    if letterbox:
        for frame in (prev_frame, next_frame):
            frame[:letterbox] = 16
            frame[rows - letterbox:] = 16

    # Flat static boxes (a caption background, say) give many candidates the same SAD of 0
    for top, left, box_rows, box_cols, value in boxes:
        for frame in (prev_frame, next_frame):
            frame[top:top + box_rows, left:left + box_cols] = value
        for y in range(height):
            for x in range(width):
                if top <= 8 * y + 4 < top + box_rows and left <= 8 * x + 4 < left + box_cols:
                    truth[y][x] = (0, 0)

    # A flash clips the sensor, so every pixel of the region goes from black to white.
    if flash:
        left, top, right, bottom = flash
        prev_frame[8 * top:8 * bottom, 8 * left:8 * right] = 0
        next_frame[8 * top:8 * bottom, 8 * left:8 * right] = 255
        for y in range(top, bottom):
            for x in range(left, right):
                truth[y][x] = (0, 0)
    return prev_frame, next_frame, truth


def previous_field(rng, truth, exact=0.6, near=0.25, extremes=()):
    """A plausible earlier estimate: mostly the true motion, some near misses, some outliers."""
    vectors = []
    for truth_row in truth:
        row = []
        for vx, vy in truth_row:
            draw = rng.random()
            if draw < exact:
                vector = (vx, vy)
            elif draw < exact + near:
                vector = (vx + rng.randint(-3, 3), vy + rng.randint(-2, 2))
            else:
                vector = (rng.randint(-64, 64), rng.randint(-32, 32))
            row.append((model.clamp(vector[0], -128, 127), model.clamp(vector[1], -64, 63)))
        vectors.append(row)
    for x, y, vector in extremes:
        vectors[y][x] = vector
    return vectors


def field_words(rng, vectors):
    return [[model.pack_result(vx, vy, rng.randint(0, 6000), rng.randint(0, 3)) for vx, vy in row]
            for row in vectors]


@dataclass
class Picture:
    config: Config
    prev_frame: np.ndarray
    next_frame: np.ndarray
    words: list


def make_picture(rng, number, width, height, phase, pass_number, penalties, pan=(0, 0), movers=(),
                 flash=None, letterbox=0, boxes=(), extremes=(), rotate_from=None, words=None, field_exact=0.6,
                 field_near=0.25):
    config = Config(number, width, height, rng.randint(1, 0xFFFF), phase, pass_number, tuple(penalties))
    if rotate_from is not None:
        prev_frame = np.rot90(rotate_from.prev_frame, 2).copy()
        next_frame = np.rot90(rotate_from.next_frame, 2).copy()
    else:
        prev_frame, next_frame, truth = make_scene(rng, width, height, pan, movers, flash, letterbox, boxes)
        if pass_number:
            truth = [[(-vx, -vy) for vx, vy in row] for row in truth]
        words = field_words(rng, previous_field(rng, truth, field_exact, field_near, extremes))
    if extremes and rotate_from is not None:
        words = [list(row) for row in words]
        for x, y, (vx, vy) in extremes:
            words[y][x] = model.pack_result(vx, vy, rng.randint(0, 6000), rng.randint(0, 3))
    return Picture(config, prev_frame, next_frame, words)


def random_movers(rng, width, height, count, speed_x, speed_y):
    movers = []
    for _ in range(count):
        rows = rng.randint(12, max(13, min(8 * height, 64)))
        cols = rng.randint(16, max(17, min(8 * width, 96)))
        top = rng.randint(-rows // 2, 8 * height - rows // 2)
        left = rng.randint(-cols // 2, 8 * width - cols // 2)
        motion = (rng.randint(-speed_x, speed_x), rng.randint(-speed_y, speed_y))
        movers.append(Mover(top, left, rows, cols, motion))
    return movers


# Streams

# Fields that the block ignores carry random bits, to check that it does
IGNORED_HEADER_BITS = 0xFFC0 | 0xE
IGNORED_PENALTY_BITS = sum(0xFC00 << shift for shift in (0, 16, 32, 48))

class Streams:
    def __init__(self, rng):
        self.rng = rng
        self.prev = []
        self.next = []
        self.vin = []

    def pixel_beats(self, picture, frame_name, number=None):
        frame = picture.prev_frame if frame_name == "prev" else picture.next_frame
        if number is None:
            number = picture.config.number
        return model.pixel_stream(number, frame, self.rng.randbytes)

    def pixels(self, picture, frames=("prev", "next")):
        for frame_name in frames:
            getattr(self, frame_name).extend(self.pixel_beats(picture, frame_name))

    def config(self, picture, **changes):
        config = picture.config
        fields = dict(number=config.number, width=config.width, height=config.height, seed=config.seed,
                      phase=config.phase, pass_number=config.pass_number)
        fields.update(changes)
        kind = fields.pop("kind", model.TYPE_CONFIG)
        header = model.config_header(kind=kind, **fields) | self.rng.getrandbits(64) & IGNORED_HEADER_BITS
        penalties = model.penalty_word(config.penalties) | self.rng.getrandbits(64) & IGNORED_PENALTY_BITS
        return [Beat(1, 0, header), Beat(0, 1, penalties)]

    def rows(self, picture):
        packets = []
        for row in picture.words:
            packet = model.row_packet(row)
            packet[0] = packet[0]._replace(data=packet[0].data | self.rng.getrandbits(60))
            packets.append(packet)
        return packets

    def vectors(self, picture):
        self.vin.extend(self.config(picture))
        for packet in self.rows(picture):
            self.vin.extend(packet)

    def picture(self, picture):
        self.vectors(picture)
        self.pixels(picture)

    def noise_beats(self, count, bits):
        return [Beat(0, int(index == count - 1), self.rng.getrandbits(bits)) for index in range(count)]


# Runs

def workload_case(rng):
    movers = [
        Mover(8, 24, 40, 72, (7, 2)),
        Mover(40, 150, 56, 96, (-12, -3)),
        Mover(20, 300, 48, 64, (20, 5)),
        Mover(64, 380, 48, 80, (-5, 6)),
        Mover(4, 420, 24, 80, (0, 0)),
        Mover(96, 8, 24, 120, (0, 0)),
    ]
    streams = Streams(rng)
    streams.picture(make_picture(rng, 0x01, 64, 16, 2, 0, (20, 24, 16, 40), pan=(3, 1), movers=movers,
                                 letterbox=8, boxes=[(92, 160, 28, 192, 40)]))
    return streams


RANGE_EXTREMES = [
    (0, 0, (-128, -64)), (11, 0, (127, 63)), (0, 5, (64, 32)), (11, 5, (-64, -32)),
    (3, 0, (65, -33)), (5, 5, (-65, 33)), (6, 2, (100, -50)), (2, 3, (-90, 40)),
    (9, 1, (64, 0)), (4, 4, (0, -32)), (7, 3, (-128, 0)), (10, 4, (0, 63)), (1, 2, (-64, 32)),
]


def phases_case(rng):
    streams = Streams(rng)
    scenes = [
        dict(pan=(-5, 3), movers=[Mover(4, 8, 24, 40, (40, -20)), Mover(24, 56, 20, 32, (-60, 12))]),
        dict(pan=(2, -1), movers=[Mover(16, 40, 28, 48, (-14, 9))], flash=(0, 0, 6, 4)),
        dict(pan=(-9, -4), movers=[Mover(0, 0, 32, 48, (28, 30)), Mover(20, 60, 28, 36, (-33, -17))]),
    ]
    penalty_sets = [(10, 20, 8, 30), (600, 650, 620, 700), (0, 12, 24, 36)]
    for phase, scene, penalties in zip((1, 2, 3), scenes, penalty_sets):
        picture = make_picture(rng, 0x0F + phase, 12, 6, phase, 0, penalties, extremes=RANGE_EXTREMES, **scene)
        streams.picture(picture)
    return streams


def passes_case(rng):
    streams = Streams(rng)
    movers = random_movers(rng, 16, 8, 4, 24, 12)
    forward = make_picture(rng, 0x20, 16, 8, 1, 0, (16, 4, 8, 20), pan=(-4, 2), movers=movers,
                           letterbox=8, boxes=[(24, 40, 24, 48, 200)])

    # Pass 1 gets the same frames turned by 180 degrees and the first pass's output field, turned too
    forward_words = run_pictures([forward]).pictures[0].words
    turned_rows = [forward_words[y * 16:(y + 1) * 16][::-1] for y in reversed(range(8))]
    extremes = [(0, 0, (-128, -64)), (15, 0, (127, 63)), (5, 3, (-128, 0)), (9, 6, (0, -64)),
                (15, 7, (64, 32)), (0, 7, (-64, -32)), (7, 1, (65, 33))]
    backward = make_picture(rng, 0x21, 16, 8, 3, 1, (0, 14, 6, 9), rotate_from=forward, words=turned_rows,
                            extremes=extremes)
    streams.picture(forward)
    streams.picture(backward)
    return streams


def stalls_case(rng):
    streams = Streams(rng)
    streams.picture(make_picture(rng, 0x30, 16, 8, 2, 0, (4, 12, 8, 24), pan=(6, -2), letterbox=8,
                                 boxes=[(30, 70, 26, 40, 120)],
                                 movers=random_movers(rng, 16, 8, 3, 30, 12)))
    # Beats after the first picture's end, a different count on each stream
    streams.prev.extend(streams.noise_beats(3, 512))
    streams.next.extend(streams.noise_beats(1, 512))
    streams.picture(make_picture(rng, 0x31, 10, 4, 1, 1, (20, 4, 10, 16), pan=(-3, 0),
                                 movers=random_movers(rng, 10, 4, 2, 20, 8)))

    # Wider than the 28-slot ring. The pan makes most candidates read their lowest reachable strip
    # (group x-6 in the previous frame) in upper window rows, and the penalties let the late update
    # slots win, so a strip overwritten too early while the refill waits at its limit changes results.
    streams.picture(make_picture(rng, 0x32, 32, 8, 3, 0, (300, 300, 300, 0), pan=(58, 24)))
    return streams


def reset_mid_case(rng):
    streams = Streams(rng)
    settings = [(0x40, 2, 0, (12, 16, 8, 30), (4, 1)), (0x41, 1, 1, (6, 10, 14, 20), (-2, 3)),
                (0x42, 3, 0, (18, 6, 12, 26), (7, -2))]
    for number, phase, pass_number, penalties, pan in settings:
        streams.picture(make_picture(rng, number, 32, 16, phase, pass_number, penalties, pan=pan, letterbox=8,
                                     movers=random_movers(rng, 32, 16, 5, 40, 20)))
    return streams


def reset_edge_case(rng):
    streams = Streams(rng)
    settings = [(0x50, 3, 0, (10, 20, 8, 24), (-6, 2)), (0x51, 2, 1, (4, 12, 16, 28), (5, -3)),
                (0x52, 1, 0, (14, 8, 10, 22), (1, 4))]
    for number, phase, pass_number, penalties, pan in settings:
        streams.picture(make_picture(rng, number, 12, 6, phase, pass_number, penalties, pan=pan, letterbox=8,
                                     boxes=[(16, 24, 24, 40, 90)],
                                     movers=random_movers(rng, 12, 6, 2, 24, 12)))
    return streams


def smallest_case(rng):
    streams = Streams(rng)
    settings = [(0x70, 1, 0, (10, 16, 6, 24), (3, -2)), (0x71, 2, 1, (4, 2, 8, 12), (-5, 4)),
                (0x72, 3, 0, (30, 5, 12, 20), (6, 3))]
    for number, phase, pass_number, penalties, pan in settings:
        picture = make_picture(rng, number, 2, 1, phase, pass_number, penalties, pan=pan,
                               extremes=[(1, 0, (-70, 40))])
        streams.picture(picture)

    # Two blocks wide, the upper candidate of block (0, y) is the block searched just before it.
    # A zero previous field in column 0 leaves that candidate to carry the motion.
    for number, height, phase, pass_number, pan in ((0x73, 8, 2, 0, (1, 5)), (0x74, 3, 3, 1, (-2, -4))):
        picture = make_picture(rng, number, 2, height, phase, pass_number, (20, 24, 4, 12), pan=pan,
                               extremes=[(0, y, (0, 0)) for y in range(height)])
        streams.picture(picture)

    # Four blocks wide, the upper candidate of block (1, y) is block (2, y-1), whose pair was
    # completed two blocks earlier. Column 0 moves apart from the rest and the previous field is
    # zero in column 1, so only the upper candidate brings the motion of block (1, y).
    mover = Mover(-16, 8, 80, 40, (-9, 4))
    picture = make_picture(rng, 0x75, 4, 6, 2, 0, (20, 24, 4, 12), pan=(2, -1), movers=[mover],
                           extremes=[(1, y, (0, 0)) for y in range(6)])
    streams.picture(picture)
    return streams


def malformed_case(rng):
    streams = Streams(rng)
    numbers = iter(range(0xFD, 0xFD + 64))
    penalties = [(12, 16, 8, 28), (0, 10, 20, 30), (24, 6, 12, 18), (8, 8, 4, 40)]

    def small(width=8, height=4, number=None):
        if number is None:
            number = next(numbers) & 0xFF
        return make_picture(rng, number, width, height, rng.randint(1, 3), rng.randint(0, 1),
                            penalties[number % 4], pan=(rng.randint(-6, 6), rng.randint(-3, 3)),
                            letterbox=8 * (number % 2),
                            movers=random_movers(rng, width, height, 2, 20, 10))

    # Tails of earlier traffic before the first tuser
    streams.vin.extend(streams.noise_beats(3, 64))
    streams.prev.extend(streams.noise_beats(5, 512))
    streams.next.extend(streams.noise_beats(2, 512))
    streams.picture(small())

    # Previous-frame stream ahead of vin, then next-frame stream behind
    skipped, started = small(), small()
    streams.vectors(skipped)
    streams.vectors(started)
    streams.pixels(skipped, ("next",))
    streams.pixels(started)

    # Both pixel streams carry a picture that vin never configures
    missing, following = small(), small()
    streams.pixels(missing)
    streams.picture(following)

    # A stale picture exactly 128 numbers away counts as behind
    following = small()
    streams.pixels(small(number=following.config.number ^ 0x80))
    streams.picture(following)

    # Row packet too short (a), too long (b) and a header with tlast (an empty row)
    for change in ("short", "long", "empty"):
        picture = small()
        streams.vin.extend(streams.config(picture))
        for y, packet in enumerate(streams.rows(picture)):
            if y == 1 and change == "short":
                packet = packet[:3]
                packet[-1] = packet[-1]._replace(tlast=1)
            elif y == 2 and change == "empty":
                packet = [packet[0]._replace(tlast=1)]
            elif y == 2 and change == "long":
                packet = packet[:-1] + [packet[-1]._replace(tlast=0)] + streams.noise_beats(2, 64)
            streams.vin.extend(packet)
        streams.pixels(picture)
        streams.picture(small())

    # Headers of other types among the rows (c)
    picture = small()
    streams.vin.extend(streams.config(picture))
    for y, packet in enumerate(streams.rows(picture)):
        if y == 1:
            streams.vin.append(Beat(0, 0, model.TYPE_CONFIG << 60 | rng.getrandbits(60)))
            streams.vin.extend(streams.noise_beats(1, 64))
        if y == 3:
            streams.vin.append(Beat(0, 1, 0x3 << 60))
            streams.vin.append(Beat(0, 0, 0xF << 60))
            streams.vin.extend(streams.noise_beats(4, 64))
        streams.vin.extend(packet)
    streams.pixels(picture)
    streams.picture(small())

    # tuser inside a row packet, then at a packet boundary (d)
    for cut_inside in (True, False):
        picture = small()
        streams.vin.extend(streams.config(picture))
        packets = streams.rows(picture)
        if cut_inside:
            kept = packets[:2] + [packets[2][:3]]
        else:
            kept = packets[:3]
        for packet in kept:
            streams.vin.extend(packet)
        streams.pixels(picture)
        streams.picture(small())

    # Row packets beyond the picture height (e)
    picture = small()
    streams.vectors(picture)
    streams.vin.extend(model.row_packet([rng.getrandbits(32) for _ in range(8)]))
    streams.vin.extend(model.row_packet([rng.getrandbits(32) for _ in range(2)]))
    streams.pixels(picture)
    streams.picture(small())

    # Rejected configurations, each with pixels and rows that must be skipped
    bad_fields = [dict(kind=0x3), dict(kind=model.TYPE_ROW), dict(width=7), dict(width=0), dict(width=514),
                  dict(height=0), dict(height=512), dict(height=513), dict(phase=0), dict(seed=0), "short", "long"]
    for bad in bad_fields:
        picture = small()
        if bad == "short":
            config = streams.config(picture)
            config = [config[0]._replace(tlast=1), config[1]]
        elif bad == "long":
            config = streams.config(picture)
            config = [config[0], config[1]._replace(tlast=0), Beat(0, 1, rng.getrandbits(64))]
        else:
            config = streams.config(picture, **bad)
        streams.vin.extend(config)
        for packet in streams.rows(picture):
            streams.vin.extend(packet)
        streams.pixels(picture)
        streams.picture(small())

    # A tuser beat as beat 1 of a configuration, and one inside the discard of a rejected
    # configuration, in a row packet. Each ends its packet and is the header of the next picture.
    picture = small()
    streams.vin.append(streams.config(picture)[0])
    streams.pixels(picture)
    streams.picture(small())
    picture = small()
    streams.vin.extend(streams.config(picture, width=7))
    packets = streams.rows(picture)
    streams.vin.extend(packets[0] + packets[1][:3])
    streams.pixels(picture)
    streams.picture(small())

    # Early tuser on each pixel stream (zero fill)
    for frame_name in ("prev", "next"):
        picture = small()
        streams.vectors(picture)
        other = "next" if frame_name == "prev" else "prev"
        streams.pixels(picture, (other,))
        beats = streams.pixel_beats(picture, frame_name)
        getattr(streams, frame_name).extend(beats[:len(beats) * 2 // 5 + 7])
        streams.picture(small())

    # Beats after the last beat of a picture
    picture = small()
    streams.picture(picture)
    streams.prev.extend(streams.noise_beats(20, 512))
    streams.next.extend(streams.noise_beats(3, 512))
    streams.picture(small(10, 2))
    return streams


# Pictures that the derivative's cases add after the design's

def loop_picture(rng, streams):
    # The previous field is noise and only the update class is cheap, so the recursion climbs toward
    # a large pan one update at a time and slot 9 wins about a quarter of the blocks. The next block's
    # left candidate then comes from slot 9 rather than from the best of slots 0 to 8.
    movers = [Mover(8, 72, 40, 48, (52, -27)), Mover(30, 0, 26, 40, (-60, 30))]
    streams.picture(make_picture(rng, 0x13, 16, 8, 3, 0, (900, 900, 600, 0), pan=(-37, 21), movers=movers,
                                 field_exact=0.0, field_near=0.0))


def gap_pictures(rng, streams):
    settings = [(0x53, 2, 0, (12, 18, 10, 26), (3, -2)), (0x54, 1, 1, (8, 14, 6, 20), (-4, 1)),
                (0x55, 3, 0, (16, 10, 12, 24), (2, 3))]
    for number, phase, pass_number, penalties, pan in settings:
        picture = make_picture(rng, number, 12, 6, phase, pass_number, penalties, pan=pan, letterbox=8,
                               boxes=[(8, 48, 16, 32, 60)], movers=random_movers(rng, 12, 6, 2, 24, 12))
        streams.vectors(picture)
        streams.pixels(picture, ("next",))
        # The previous-frame stream of 0x53 lacks its last beat, so the refill takes the tuser beat of
        # 0x54 into its buffer while 0x53 is still searched.
        beats = streams.pixel_beats(picture, "prev")
        streams.prev.extend(beats[:-1] if number == 0x53 else beats)


DERIVATIVE_ADDITIONS = {"phases": loop_picture, "reset_edge": gap_pictures}


CASE_BUILDERS = [
    ("workload", workload_case, 101),
    ("phases", phases_case, 202),
    ("passes", passes_case, 303),
    ("stalls", stalls_case, 404),
    ("reset_mid", reset_mid_case, 505),
    ("reset_edge", reset_edge_case, 606),
    ("malformed", malformed_case, 707),
    ("smallest", smallest_case, 808),
]


def run_pictures(pictures):
    streams = Streams(random.Random(0))
    for picture in pictures:
        streams.picture(picture)
    return model.run(streams.prev, streams.next, streams.vin)


# Checks on what each run exercises

def winner_classes(result):
    classes = Counter()
    saturated = 0
    for picture in result.pictures:
        for word in picture.words:
            classes[model.CLASS_NAMES[model.result_flags(word) & 3]] += 1
            saturated += model.result_flags(word) >> 2
    return classes, saturated


def fetch_coverage(picture):
    """Edge rules that the candidates of one picture reach."""
    config = picture.config
    width, height = config.width, config.height
    winners = [[model.result_vector(picture.words[y * width + x]) for x in range(width)] for y in range(height)]
    hits = Counter()
    state = config.seed
    for y in range(height):
        for x in range(width):
            block = y * width + x
            left = winners[y][x - 1] if x >= 1 else (0, 0)
            upper = winners[y - 1][x + 1] if y >= 1 and x + 1 < width else (0, 0)
            for vector in (left, upper):
                for dx, dy in model.UPDATES:
                    if model.clamp_vector((vector[0] + dx, vector[1] + dy)) != (vector[0] + dx, vector[1] + dy):
                        hits["update clamped"] += 1
            if model.clamp_vector(picture.field_vectors[y][x]) != picture.field_vectors[y][x]:
                hits["temporal clamped"] += 1

            candidates = model.candidates(x, y, width, height, picture.field_vectors, winners, state)
            for vector, kind in candidates:
                dx, dy = vector
                rx, ry = model.phase_split(dx, config.phase), model.phase_split(dy, config.phase)
                origins = model.fetch_origins(x, y, vector, config.phase, width, height)
                unclamped = ((8 * x - rx, 8 * y - ry), (8 * x + dx - rx, 8 * y + dy - ry))
                for frame, raw, origin in zip(("prev", "next"), unclamped, origins):
                    hits[frame + " clamp left"] += raw[0] < 0
                    hits[frame + " clamp right"] += raw[0] > 8 * width - 8
                    hits[frame + " clamp top"] += raw[1] < 0
                    hits[frame + " clamp bottom"] += raw[1] > 8 * height - 8
                    hits["group x-6"] += origin[0] // 8 == x - 6
                    hits["group x+6"] += origin[0] // 8 == x + 6
                    hits["window row 8"] += origin[1] - 8 * y + 32 == 8
                    hits["window row 56"] += origin[1] - 8 * y + 32 == 56
            winner = picture.words[block]
            if abs(model.result_vector(winner)[0]) == 64 or abs(model.result_vector(winner)[1]) == 32:
                hits["winner at range end"] += 1
            totals = picture.totals[block]
            tied = {candidate for candidate, total in zip(candidates, totals) if total == min(totals)}
            hits["tie"] += len(tied) > 1
            state = model.lfsr_step(state)
    return hits


def describe(result, hits):
    classes, saturated = winner_classes(result)
    shown = ", ".join("%s %d" % (name, classes[name]) for name in model.CLASS_NAMES)
    pictures = len(result.pictures)
    return "%d picture%s, %d vout beats; winners %s; %d saturated; %d ties between different candidates" % (
        pictures, "s" if pictures > 1 else "", len(result.vout), shown, saturated, hits["tie"])


def left_sources(result):
    pairs = [model.loop_pairs(picture) for picture in result.pictures]
    return sum(pair[0] for pair in pairs), sum(pair[1] for pair in pairs)


def require(condition, message):
    if not condition:
        raise SystemExit("make_cases: " + message)


def check_run(name, result, streams, match_pixels=model.MATCH_PIXELS):
    require(result.complete, "%s: streams end inside a picture" % name)
    classes, saturated = winner_classes(result)
    if name != "smallest":
        require(all(classes[kind] for kind in model.CLASS_NAMES), "%s: a class never wins: %s" % (name, classes))
    numbers = [picture.config.number for picture in result.pictures]
    require(len(set(numbers)) == len(numbers), "%s: picture numbers repeat" % name)
    kinds = Counter(entry[0] for entry in result.log)

    hits = Counter()
    for picture in result.pictures:
        hits.update(fetch_coverage(picture))
    if name not in ("smallest", "malformed"):
        require(hits["tie"] > 0, "%s: no tie between candidates" % name)

    if name == "phases":
        # The derivative's loop picture follows the three phases
        phases = [p.config.phase for p in result.pictures]
        if match_pixels != model.MATCH_PIXELS:
            phases = phases[:3]
        require(phases == [1, 2, 3], "phases: phase order")
        require(saturated > 0, "phases: no saturated winner")
        missing = [rule for rule in EDGE_RULES if not hits[rule]]
        require(not missing, "phases: edge rules not reached: %s" % missing)
    if name == "passes":
        require([p.config.pass_number for p in result.pictures] == [0, 1], "passes: pass order")
    if name == "smallest":
        sizes = {(p.config.width, p.config.height) for p in result.pictures}
        require((2, 1) in sizes and any(w == 2 and h >= 3 for w, h in sizes), "smallest: sizes %s" % sizes)
        upper_wins = sum(slot in (5, 8, 9) for p in result.pictures for index, slot in enumerate(p.slots)
                         if p.config.width == 2 and index >= 2 and index % 2 == 0)
        require(upper_wins > 0, "smallest: the upper candidate never wins in column 0")
        upper_odd = sum(slot in (5, 8, 9) for p in result.pictures if p.config.width == 4
                        for index, slot in enumerate(p.slots) if index >= 4 and index % 4 == 1)
        require(upper_odd > 0, "smallest: the upper candidate never wins at block (1, y) of a four-block row")
    if name == "stalls":
        wide = [p for p in result.pictures if p.config.width > 28]
        require(wide, "stalls: no picture wider than the ring")
        late = sum(slot >= 6 for p in wide for slot in p.slots)
        require(late * 4 >= sum(len(p.slots) for p in wide), "stalls: update slots win too rarely (%d)" % late)
    if name in ("reset_mid", "reset_edge"):
        require(len(result.pictures) >= 3, "%s: fewer than three pictures" % name)
    if name == "malformed":
        reasons = {entry[2] for entry in result.log if entry[0] == "reject"}
        expected = {"type 3", "type 2", "width 7", "width 0", "width 514", "height 0", "height 512", "height 513",
                    "phase 0", "seed 0", "length 1", "length 3"}
        require(expected <= reasons, "malformed: rejections missing: %s" % (expected - reasons))
        for kind in ("short row", "long row", "foreign packet", "cut", "extra row", "ahead", "behind",
                     "trailing beats", "leading beats"):
            require(kinds[kind], "malformed: no %s" % kind)
        stale = [entry for entry in result.log if entry[0] == "behind" and any(
            (entry[2] - picture.config.number) % 256 == 128 for picture in result.pictures)]
        require(len(stale) == 2, "malformed: no picture 128 numbers behind on both streams")
        reject_counts = Counter(entry[2] for entry in result.log if entry[0] == "reject")
        require(reject_counts["length 1"] >= 2 and reject_counts["width 7"] >= 2,
                "malformed: no tuser beat cuts a configuration or its discard")
        require(kinds["short row"] >= 2, "malformed: no empty row")
        early = {entry[1] for entry in result.log if entry[0] == "early tuser"}
        require(early == {"prev", "next"}, "malformed: early tuser on %s" % early)

    # The derivative's own additions
    if match_pixels != model.MATCH_PIXELS and name == "phases":
        last, earlier = model.loop_pairs(result.pictures[-1])
        require(last >= 20 and earlier >= 20, "phases: the loop picture has %d left candidates from slot 9 and %d "
                "from slots 0 to 8" % (last, earlier))
    if match_pixels != model.MATCH_PIXELS and name == "reset_edge":
        numbers = [picture.config.number for picture in result.pictures]
        require(numbers == list(range(0x50, 0x56)), "reset_edge: pictures %s" % numbers)
        require(("early tuser", "prev", model.STRIP_BEATS * 12 * 6 - 1) in result.log,
                "reset_edge: picture 0x53 does not end one beat early on pix_prev")
    return hits


EDGE_RULES = ["%s clamp %s" % (frame, side) for frame in ("prev", "next")
              for side in ("left", "right", "top", "bottom")]
EDGE_RULES += ["group x-6", "group x+6", "window row 8", "window row 56", "update clamped",
               "temporal clamped", "winner at range end"]


README_HEAD = """\
Generated by model/make_cases.py: do not edit. Regenerate with ``python3 model/make_cases.py``.

Bench cases
===========

Each folder holds one testbench run, named by the run's ``+test=`` value. The input streams are
complete DMA traffic (padding included, picture numbers in the first pixel beat of each picture,
malformed packets where a run tests them). The expected output comes from the reference model in
``model/echidna_me_model.py``, which consumes the same streams as the block does.

========================  ============================================================================
file                      contents
========================  ============================================================================
``pix_prev.hex``          previous-frame pixel beats, 130 hex digits: {6'b0, tuser, tlast, tdata[511:0]}
``pix_next.hex``          next-frame pixel beats, same layout
``vin.hex``               vector input beats, 17 hex digits: {2'b0, tuser, tlast, tdata[63:0]}
``vout.hex``              expected output beats, same layout as ``vin.hex``
``vout_step2.hex``        expected output beats of the release 1.0 update table, same layout
``counts.hex``            beats in ``pix_prev``, ``pix_next``, ``vin``, ``vout`` (8 hex digits each)
``pictures.hex``          one line per output picture: {picture number[7:0], first vout beat[23:0]}
``pictures_step2.hex``    the same for the release 1.0 table, only where it differs from ``pictures.hex``
========================  ============================================================================

The expected output comes in two versions, one for each update table. ``vout.hex`` is that of the
design, whose vertical entries U[6] and U[7] are (0, +3) and (0, -3). ``vout_step2.hex`` is that of
the release 1.0 table, (0, +2) and (0, -2), with which the base layers are built. A testbench
compiled with ``ME_VERTICAL_UPDATE_STEP=2`` compares against it. Both tables take the same input
streams and give the same number of output beats, so ``counts.hex`` serves both.

The generator is deterministic: running it again rewrites identical files. It then reads every
folder back and checks it against the model for both tables
(``python3 model/echidna_me_model.py tests/cases/NAME`` does the same for one folder and the
design's table, and ``--vertical-step 2`` checks the release 1.0 files). The model's self-test is
``python3 -m pytest -q model/test_model.py``.

Runs
----
"""

SUMMARIES = {
    "workload": "One 64x16-block picture (512x128 pixels), pass 0, phase 2: a panning textured background "
                "with grain, four moving objects, two static textured overlays, a flat caption box and "
                "letterbox bars. It is the sustained throughput run.",
    "phases": "Three 12x6-block pictures back to back at phases 1, 2 and 3, with objects moving up to "
              "60 pixels, so fetches clamp at every picture edge in both frames and reach groups x-6 and "
              "x+6 and window rows 8 and 56. The previous fields hold vectors at the range ends, beyond "
              "them and at the field extremes (-128, 127, -64, 63). The second picture has a flash (black "
              "to white) in its top-left corner and penalties of 600 to 700, so winners there saturate.",
    "passes": "Two 16x8-block pictures back to back: pass 0 at phase 1, then pass 1 at phase 3 with "
              "other penalties. The second picture is the first one turned by 180 degrees, as the DMA "
              "sends pass 1, and its previous field is the first picture's output with the design's update "
              "table, turned the same way, with extreme vectors added (-128 and -64 check the input "
              "negation).",
    "stalls": "Three pictures: 16x8 blocks in pass 0, 10x4 blocks in pass 1, then 32x8 blocks at phase 3 "
              "with a pan of (+58, +24), so most fetches of the previous frame lie in the lowest strip that "
              "the block can reach, and with penalties that let the update slots win. Both pixel streams "
              "carry extra beats (three and one) after the first picture. The testbench adds random valid "
              "and ready stalls on all four streams and, in this run, long vout_tready pauses during which "
              "every source stays valid, so the refill runs up to its write limit.",
    "reset_mid": "Three 32x16-block pictures (numbers 0x40 to 0x42) for a reset in mid-picture while the "
                 "sources keep streaming.",
    "reset_edge": "Three 12x6-block pictures (numbers 0x50 to 0x52) for a reset between the acceptance of a "
                  "configuration header and the pixel streams' tuser beats.",
    "malformed": "A stream of 8x4-block pictures whose numbers wrap from 0xfd through 0x00. Every stream "
                 "starts with beats before its first tuser beat. Then come a previous-frame stream ahead "
                 "of vin and a next-frame stream behind it, a picture that vin never configures, a stale picture "
                 "exactly 128 numbers away on both pixel streams (behind), a short "
                 "and a long row packet, headers of other types among the rows, a tuser beat inside a row "
                 "packet and one at a packet boundary, row packets beyond the picture height, and a row header "
                 "with tlast (an empty row). "
                 "Configurations are rejected for a tuser beat of type 3 and of type 2, width 7, 0 and "
                 "514, height 0, 512 and 513, phase 0, seed 0, and a one-beat and a three-beat packet; their "
                 "pixels and rows are skipped. A tuser beat also arrives as beat 1 of a configuration and inside "
                 "a row packet that a rejected configuration (width 7) discards, and is taken as the next "
                 "header. Each pixel stream has an early tuser beat (zero fill), and "
                 "both have extra beats after a picture's last beat. A valid picture follows every one "
                 "of these, and the last picture is 10x2 blocks.",
    "smallest": "Three pictures of the smallest size (2x1 blocks) at phases 1, 2 and 3, the second in pass 1, "
                "then two pictures two blocks wide (2x8 and 2x3 blocks). In those, the upper candidate of "
                "block (0, y) is the winner of the block searched just before it, and the previous field "
                "is zero in column 0, so that candidate and its updates must carry the motion there. "
                "The last picture is 4x6 blocks, where the upper candidate of block (1, y) comes from a "
                "pair completed two blocks earlier. Column 0 moves apart from the rest and the previous "
                "field is zero in column 1, so the upper candidate carries the motion there.",
}

DERIVATIVE_HEAD = """\
Generated by model/make_cases.py: do not edit. Regenerate with ``python3 model/make_cases.py``.

Bench cases of the 4K 120 Hz derivative
=======================================

The derivative is the design built with ``ME_MATCH_PIXELS=16``. It finds the same vectors as the
design in 40 cycles per block instead of 20, and its bench runs the design's twelve runs on the
folders here. They hold the files listed in Bench cases except the release 1.0 table's output,
because the derivative is built with the design's update table alone. The model checks a folder as
it checks the design's (``python3 model/echidna_me_model.py --match-pixels 16 tests/cases/m16/NAME``).

Six runs play the design's streams unchanged, and their files are identical to the design's.
``phases`` and ``reset_edge`` add pictures after the design's, which stay as they are.

At 16 the next block's slot-4 addresses are computed ahead for two vectors, the best of slots 0 to 8
and slot 9's own, and slot 9's compare selects one. Each model line below therefore also counts the
blocks whose winner becomes the next block's left candidate, by the slot that won.

Runs
----
"""

DERIVATIVE_SUMMARIES = {
    "phases": "The derivative adds a fourth picture (number 0x13, 16x8 blocks, phase 3) with a pan of "
              "(-37, +21), two objects moving near the range ends and a previous field of noise. Only the "
              "update class is cheap, so the recursion climbs toward the motion one update at a time and "
              "slot 9 wins about a quarter of the blocks.",
    "reset_edge": "The derivative adds three pictures (0x53 to 0x55), and its previous-frame stream of 0x53 "
                  "lacks the picture's last beat. At 16 the bench resets twice more, each time after a pixel "
                  "stream has reached a picture's first beat and before vin has taken its configuration. The "
                  "first of these resets comes when both streams have delivered 0x51 and offer the first beat of "
                  "0x52, which the refill does not take before the picture starts, so the streams restart on "
                  "0x52. The second comes after pix_prev has taken the first beat of 0x54 into the refill "
                  "buffer, one beat early. pix_prev then skips to 0x55, the configuration of 0x54 is dropped, "
                  "and pix_next skips 0x54, so the streams restart on 0x55.",
}

COMMON_NOTE = """\
In every run the fields that the block ignores carry random bits: the spare bits of configuration
headers and penalty beats, the rest of each row header, the match error and flags of the
previous-field words, and the pixel padding outside the picture.
"""


def write_case(name, streams):
    result = model.run(streams.prev, streams.next, streams.vin)
    hits = check_run(name, result, streams)
    release = model.run(streams.prev, streams.next, streams.vin, RELEASE_STEP)
    require(release.complete, "%s: streams end inside a picture for the release 1.0 table" % name)
    require(len(release.vout) == len(result.vout), "%s: the tables give different beat counts" % name)

    folder = CASES / name
    write_streams(folder, streams, result)

    # Expected output of each table, pictures only where they differ from the design's
    for step, outcome in ((model.VERTICAL_STEP, result), (RELEASE_STEP, release)):
        vout_name, pictures_name = model.expected_names(step)
        model.write_beats(folder / vout_name, outcome.vout, 64)
        lines = model.picture_lines(outcome)
        if step == model.VERTICAL_STEP or lines != model.picture_lines(result):
            (folder / pictures_name).write_text("".join(line + "\n" for line in lines))

    for step in (model.VERTICAL_STEP, RELEASE_STEP):
        _, problems = model.check_case(folder, step)
        require(not problems, "%s: read-back for vertical step %d differs: %s" % (name, step, problems))
    differing = sum(ours != theirs for ours, theirs in zip(result.vout, release.vout))
    return result, hits, differing


def write_derivative_case(name, streams, match_pixels):
    # Built with the design's update table only, so there is no release 1.0 output
    result = model.run(streams.prev, streams.next, streams.vin)
    hits = check_run(name, result, streams, match_pixels)
    folder = model.case_folder(CASES, name, match_pixels)
    write_streams(folder, streams, result)
    vout_name, pictures_name = model.expected_names()
    model.write_beats(folder / vout_name, result.vout, 64)
    (folder / pictures_name).write_text("".join(line + "\n" for line in model.picture_lines(result)))
    _, problems = model.check_case(folder)
    require(not problems, "%s at %d pixels: read-back differs: %s" % (name, match_pixels, problems))
    return result, hits


def write_streams(folder, streams, result):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    model.write_beats(folder / "pix_prev.hex", streams.prev, 512)
    model.write_beats(folder / "pix_next.hex", streams.next, 512)
    model.write_beats(folder / "vin.hex", streams.vin, 64)
    counts = [len(streams.prev), len(streams.next), len(streams.vin), len(result.vout)]
    (folder / "counts.hex").write_text("".join("%08x\n" % count for count in counts))


def table_note(differing, release_pictures):
    """Which runs tell the two update tables apart at the ports."""
    shown = ["``%s``" % name for name in differing if differing[name]]
    same = ["``%s``" % name for name in differing if not differing[name]]
    if same:
        text = ("The two tables give different output beats in %s, so the change of table is seen at "
                "the ports there. %s give%s the same output with both. " % (
                    join_names(shown), join_names(same), "s" if len(same) == 1 else ""))
    else:
        text = ("Every case gives different output beats with the two tables, so every run sees the "
                "change of table at the ports. Each run below gives the number of beats that differ. ")
    if release_pictures:
        text += "Only %s need%s a ``pictures_step2.hex``." % (
            join_names(release_pictures), "s" if len(release_pictures) == 1 else "")
    else:
        text += ("No run needs a ``pictures_step2.hex``, because the picture lines depend only on the "
                 "streams.")
    return textwrap.fill(text, 100, break_on_hyphens=False) + "\n"


def join_names(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def write_derivative_cases(match_pixels):
    sections = []
    for name, builder, seed in CASE_BUILDERS:
        rng = random.Random(seed)
        streams = builder(rng)
        if name in DERIVATIVE_ADDITIONS:
            DERIVATIVE_ADDITIONS[name](rng, streams)
        result, hits = write_derivative_case(name, streams, match_pixels)
        last, earlier = left_sources(result)
        line = describe(result, hits)
        line += "; left candidate from slot 9 in %d blocks and from slots 0 to 8 in %d" % (last, earlier)
        print("%-10s %s" % ("m%d/%s" % (match_pixels, name), line))
        text = SUMMARIES[name]
        if name in DERIVATIVE_SUMMARIES:
            text += " " + DERIVATIVE_SUMMARIES[name]
        text = textwrap.fill(text, 100, break_on_hyphens=False, initial_indent="    ", subsequent_indent="    ")
        model_line = textwrap.fill("Model: %s." % line, 100, initial_indent="    ", subsequent_indent="    ")
        sections.append("``%s``\n%s\n\n%s\n" % (name, text, model_line))
    folder = model.case_folder(CASES, "", match_pixels)
    (folder / "README.rst").write_text(DERIVATIVE_HEAD + "\n" + COMMON_NOTE + "\n" + "\n".join(sections))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    sections = []
    differing = {}
    for name, builder, seed in CASE_BUILDERS:
        result, hits, differing[name] = write_case(name, builder(random.Random(seed)))
        line = describe(result, hits)
        line += "; %d of %d vout beats differ with the release 1.0 table" % (differing[name], len(result.vout))
        print("%-10s %s" % (name, line))
        text = textwrap.fill(SUMMARIES[name], 100, break_on_hyphens=False, initial_indent="    ", subsequent_indent="    ")
        model_line = textwrap.fill("Model: %s." % line, 100, initial_indent="    ", subsequent_indent="    ")
        sections.append("``%s``\n%s\n\n%s\n" % (name, text, model_line))
    require(any(differing.values()), "no run tells the two update tables apart")
    release_pictures = ["``%s``" % name for name in differing
                        if (CASES / name / model.expected_names(RELEASE_STEP)[1]).exists()]
    (CASES / "README.rst").write_text(README_HEAD + "\n" + COMMON_NOTE + "\n"
                                      + table_note(differing, release_pictures) + "\n" + "\n".join(sections))
    write_derivative_cases(DERIVATIVE_PIXELS)


if __name__ == "__main__":
    main()
