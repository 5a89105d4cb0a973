#!/usr/bin/env python3
# =============================================================================
# gen_cases.py   Test fields and expected packets for gme
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

import gme_model as gme
from gme_model import (BEATS, BLOCKS, COLUMNS, KIND_CONFIG, KIND_FIRST,
                       KIND_RESERVED, KIND_VECTOR, LAYERS, XC, YC)

ROOT      = Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"

# Vector statistics
INLIER_ERR  = (40, 900)
OUTLIER_ERR = (3000, 4095)
OUTLIERS    = 0.015
NOISE       = 1

# Fit check at region centres, quarter-pel
CENTRE_LIMIT = 1.0


# -----------------------------------------------------------------------------
# Regions and fields
# -----------------------------------------------------------------------------

@dataclass
class Region:
    name:    str
    shape:   object
    motion:  tuple
    checked: bool = True

    def at(self, x, y):
        tx, ax, ay, ty, bx, by = self.motion
        return tx + ax * x + ay * y, ty + bx * x + by * y


def everywhere():
    return lambda x, y: True


def rectangle(x0, y0, width, height):
    return lambda x, y: x0 <= x < x0 + width and y0 <= y < y0 + height


def ellipse(cx, cy, rx, ry):
    return lambda x, y: ((x - cx) / rx) ** 2 + ((y - cy) / ry) ** 2 <= 1.0


def rows(first, last):
    return lambda x, y: first <= y <= last


@dataclass
class Frame:
    regions: list
    words:   list
    owner:   list


def clamp(value):
    return max(-512, min(511, value))


def smooth_field(regions, rng, outliers=OUTLIERS):
    # Regions are listed front first, so the last one is the background.
    words, owner = [], []
    for b in range(BLOCKS):
        x, y  = b % COLUMNS, b // COLUMNS
        index = next(i for i, region in enumerate(regions) if region.shape(x, y))
        if rng.random() < outliers:
            vx  = rng.randint(-512, 511)
            vy  = rng.randint(-512, 511)
            err = rng.randint(*OUTLIER_ERR)
            owner.append(None)
        else:
            tx, ty = regions[index].at(XC[b], YC[b])
            vx  = clamp(round(tx) + rng.randint(-NOISE, NOISE))
            vy  = clamp(round(ty) + rng.randint(-NOISE, NOISE))
            err = rng.randint(*INLIER_ERR)
            owner.append(index)
        words.append(gme.encode_vector(vx, vy, err))
    return Frame(regions, words, owner)


def histogram(words):
    counts = [0] * gme.BINS
    for word in words:
        counts[gme.histogram_bin(word)] += 1
    return counts


def frame_beats(words, first=0, count=BEATS):
    beats = []
    for j in range(first, first + count):
        kind = KIND_FIRST if j == first else KIND_VECTOR
        beats.append((kind, words[2 * j] | words[2 * j + 1] << 32))
    return beats


class Stream:

    def __init__(self, tag):
        self.beats = []
        self.tag   = tag

    def write(self, address, value, ignored=0):
        self.beats.append((KIND_CONFIG, 1 << 63 | ignored << 56 | address << 48
                           | self.next_tag() << 32 | value))

    def read(self, address, ignored=0):
        self.beats.append((KIND_CONFIG, ignored << 56 | address << 48 | self.next_tag() << 32))

    def next_tag(self):
        self.tag = (self.tag + 0x0101) & 0xFFFF
        return self.tag

    def add(self, beats):
        self.beats += beats


# -----------------------------------------------------------------------------
# Fit check
# -----------------------------------------------------------------------------

def predict(model, x, y):
    a0, a1, a2, b0, b1, b2 = model
    return a0 / 16 + (a1 * x + a2 * y) / 256, b0 / 16 + (b1 * x + b2 * y) / 256


def check_fit(name, frame, result, report):
    failures = 0
    for index, region in enumerate(frame.regions):
        members = [b for b, owner in enumerate(frame.owner) if owner == index]
        counts  = [sum(result.labels[b] == k for b in members) for k in range(LAYERS)]
        layer   = counts.index(max(counts))
        share   = counts[layer] / len(members)
        cx      = sum(XC[b] for b in members) / len(members)
        cy      = sum(YC[b] for b in members) / len(members)
        true    = region.at(cx, cy)
        fitted  = predict(result.models[layer], cx, cy)
        centre  = max(abs(true[0] - fitted[0]), abs(true[1] - fitted[1]))
        worst   = 0.0
        for b in members:
            true_b   = region.at(XC[b], YC[b])
            fitted_b = predict(result.models[layer], XC[b], YC[b])
            worst = max(worst, abs(true_b[0] - fitted_b[0]), abs(true_b[1] - fitted_b[1]))
        live  = result.mask >> layer & 1
        good  = live and centre <= CENTRE_LIMIT
        if region.checked and not good:
            failures += 1
        report.append(f"  {name} frame {result.number} {region.name:12s} "
                      f"blocks {len(members):5d}  layer {layer}  labelled {share:6.1%}  "
                      f"centre error {centre:5.2f} qpel  worst {worst:5.2f} qpel"
                      f"{'' if good or not region.checked else '  FAIL'}")
    return failures


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Region rows: name, shape, motion (tx, ax, ay, ty, bx, by) in quarter-pel
# and quarter-pel per block

def smoke_regions():
    return [
        Region("object",      ellipse(44, 30, 17, 12),   (-120.0,    0.0,   0.12,   36.0,  -0.12,    0.0)),
        Region("ticker",      rows(58, 67),              ( 160.0,    0.0,    0.0,    0.0,    0.0,    0.0)),
        Region("background",  everywhere(),              (  24.0,   0.30,    0.0,  -10.0,    0.0,   0.30)),
    ]


def workload_regions():
    return [
        [
            Region("foreground",  rectangle(62, 12, 40, 36), ( -72.0,   0.05,    0.0,   20.0,    0.0,   0.05)),
            Region("background",  everywhere(),              (  40.0,   0.22,  -0.05,    8.0,   0.05,   0.22)),
        ],
        [
            Region("car",         ellipse(30, 40, 20, 10),   ( 210.0,    0.0,    0.0,   -4.0,    0.0,    0.0)),
            Region("sky",         rows(0, 15),               (  70.0,   0.10,    0.0,  -60.0,    0.0,    0.0)),
            Region("background",  everywhere(),              ( -20.0,  -0.25,    0.0,   16.0,    0.0,  -0.25)),
        ],
        [
            Region("ball",        ellipse(90, 20, 9, 9),     (-250.0,    0.0,    0.0,  140.0,    0.0,    0.0)),
            Region("player",      rectangle(20, 25, 22, 34), ( 100.0,    0.0,    0.2,  -60.0,   -0.2,    0.0)),
            Region("caption",     rows(60, 67),              (   0.0,    0.0,    0.0,    0.0,    0.0,    0.0)),
            Region("background",  everywhere(),              ( -64.0,   0.15,    0.0,   48.0,    0.0,   0.15)),
        ],
    ]


def stalls_regions():
    return [
        [
            Region("window",      rectangle(10, 8, 30, 20),  (-160.0,    0.0,    0.0,    0.0,    0.0,    0.0)),
            Region("ticker",      rows(67, 67),              (-300.0,    0.0,    0.0,  100.0,    0.0,    0.0)),
            Region("background",  everywhere(),              (  50.0,  -0.18,    0.0,   30.0,    0.0,  -0.18)),
        ],
        [
            Region("left",        rectangle(0, 0, 40, 68),   (  90.0,    0.0,    0.0,   90.0,    0.0,    0.0)),
            Region("right",       rectangle(80, 0, 40, 68),  ( -90.0,    0.0,    0.0,  -90.0,    0.0,    0.0)),
            Region("middle",      everywhere(),              (   0.0,    0.1,    0.0,    0.0,    0.0,    0.1)),
        ],
        [
            Region("bird",        ellipse(100, 10, 8, 5),    ( 300.0,    0.0,    0.0, -100.0,    0.0,    0.0)),
            Region("boat",        rectangle(30, 40, 35, 14), ( -40.0,    0.0,    0.0,    6.0,    0.0,    0.0)),
            Region("water",       rows(38, 67),              (  10.0,   0.12,    0.0,   70.0,    0.0,   0.12)),
            Region("sky",         everywhere(),              (-110.0,    0.0,    0.0,  -40.0,    0.0,    0.0)),
        ],
    ]


def case_smoke(lanes, report):
    rng    = random.Random(11)
    frame  = smooth_field(smoke_regions(), rng)
    stream = Stream(0x5300)
    stream.add(frame_beats(frame.words))
    stream.read(gme.ID)
    return stream.beats, [(0, frame)]


def case_workload(lanes, report):
    rng    = random.Random(23)
    frames = [smooth_field(regions, rng) for regions in workload_regions()]
    stream = Stream(0x5700)
    for frame in frames:
        stream.add(frame_beats(frame.words))
    stream.read(gme.ID)
    return stream.beats, list(enumerate(frames))


def case_stalls(lanes, report):
    rng    = random.Random(37)
    frames = [smooth_field(regions, rng) for regions in stalls_regions()]
    stream = Stream(0x5A00)
    for frame in frames:
        beats = frame_beats(frame.words)
        stream.add(beats[:2000])
        stream.read(gme.LAMBDA)
        stream.add(beats[2000:])
        stream.read(gme.ID)
        stream.read(gme.ERR_FRAME)
    return stream.beats, list(enumerate(frames))


# Even lanes carry V0 and odd lanes V1, and each lane inverts its word every
# cycle. Layers 0 and 1 share the blocks of V0 and ~V0, and layers 2 and 3
# those of V1 and ~V1. Within a pair, one layer takes the plain word on the
# near side of a diagonal of the frame and the inverted word on the far side,
# and the other layer the opposite, so that every fit slopes in x and in y
# and the prediction products change with every block.
VIRUS_WORDS     = [0x5A5 << 20 | 0x2AA << 10 | 0x155,
                   0x3C3 << 20 | 0x199 << 10 | 0x0CC]
INVERT          = 0xFFFFFFFF
VIRUS_PASSES    = 4
VIRUS_LAMBDA    = 0x55

# Diagonal of each pair: the far side is kx (2 xc + 1) + ky (2 yc + 1) >= 0
VIRUS_DIAGONALS = [(17, 30), (17, -30)]

# Least label changes between raster neighbours in any pass
VIRUS_CHANGES   = 3 * BLOCKS // 4


def virus_word(b, lanes):
    lane, cycle = b % lanes, b // lanes
    return VIRUS_WORDS[lane % 2] ^ (INVERT if cycle % 2 else 0)


def virus_layer(b, word):
    pair     = 0 if word in (VIRUS_WORDS[0], VIRUS_WORDS[0] ^ INVERT) else 1
    kx, ky   = VIRUS_DIAGONALS[pair]
    far      = kx * (2 * XC[b] + 1) + ky * (2 * YC[b] + 1) >= 0
    inverted = word != VIRUS_WORDS[pair]
    return 2 * pair + (far != inverted)


# Each host model is the model's own fit of the blocks that its layer is
# meant to take, so that the first pass already labels close to the plan.
def virus_models(words):
    vectors = [gme.decode_vector(word) for word in words]
    vx      = [vector[0] for vector in vectors]
    vy      = [vector[1] for vector in vectors]
    models  = []
    for layer in range(LAYERS):
        members  = [b for b, word in enumerate(words) if virus_layer(b, word) == layer]
        sums     = gme.layer_sums(members, vx, vy, [0] * BLOCKS)
        model, _ = gme.solve(sums, (0,) * 6, 0xFFF, 0, 0xFFF, 0xFFF)
        models.append(model)
    return models


def slopes(model):
    return model[1], model[2], model[4], model[5]


# The frame runs again with PASSES at 1, 2 and so on, so that the models and
# labels of every pass show. The lanes use the host models in pass 1 and the
# refit of pass p - 1 in pass p.
def check_virus(beats, report):
    block  = gme.Gme().run(beats)
    result = block.frames[0]
    work   = dict(block.registers)
    counts = histogram(block.field)
    live   = [k for k in range(LAYERS) if result.mask >> k & 1]
    models = [("host", gme.seed(counts, work)[0])]
    passes = []
    for number in range(1, result.passes + 1):
        work[gme.PASSES] = number
        passes.append(gme.run_frame(0, counts, [gme.decode_vector(word) for word in block.field], work))
        models.append((f"refit {number}", passes[-1].models))
    assert passes[-1].models == result.models and passes[-1].labels == result.labels

    report.append(f"  virus: PASSES {result.passes}, LAMBDA {work[gme.LAMBDA]:#x}, "
                  f"live {result.mask:04b}")
    for name, layers in models:
        shown = "  ".join(f"{k}: {' '.join(f'{value:6d}' for value in slopes(layers[k]))}" for k in live)
        report.append(f"  virus {name:8s} a1 a2 b1 b2  {shown}")
    for number, frame in enumerate(passes, start=1):
        labels  = [frame.labels.count(k) for k in range(LAYERS)]
        changes = sum(a != b for a, b in zip(frame.labels, frame.labels[1:]))
        report.append(f"  virus pass {number}: inliers {frame.history[-1]}, labels {labels}, "
                      f"changes between raster neighbours {changes} of {BLOCKS - 1}")
        assert sum(frame.history[-1]) == BLOCKS, f"pass {number}: a block is an outlier"
        assert all(labels), f"pass {number}: a layer takes no label"
        assert changes >= VIRUS_CHANGES, f"pass {number}: {changes} label changes"

    assert result.mask == 0b1111, f"live mask {result.mask:04b}"
    assert work[gme.LAMBDA] != 0, "LAMBDA is 0"
    for name, layers in models:
        for k in live:
            assert all(slopes(layers[k])), f"{name}: layer {k} has a zero slope {slopes(layers[k])}"


def case_virus(lanes, report):
    words = [virus_word(b, lanes) for b in range(BLOCKS)]
    for b in range(BLOCKS - lanes):
        assert words[b] ^ words[b + lanes] == INVERT

    stream = Stream(0x7600)
    stream.write(gme.SEED_CTRL, 0xF1)
    for layer, model in enumerate(virus_models(words)):
        for j, value in enumerate(model):
            stream.write(gme.MODEL + 6 * layer + j, value & 0xFFFF)
    stream.write(gme.ERR_MAX, 0xFFF)
    stream.write(gme.T_MIN,   0xFFF)
    stream.write(gme.T_MAX,   0xFFF)
    stream.write(gme.PASSES,  VIRUS_PASSES)
    stream.write(gme.LAMBDA,  VIRUS_LAMBDA)
    stream.add(frame_beats(words))
    stream.read(gme.ID)

    check_virus(stream.beats, report)
    gme.clear_statistics()
    return stream.beats, []


# Frame 2 takes host layers for the background, the band, an isolated pair of
# blocks (two inliers) and a motion that no block has (no inliers). Every
# parameter is non-zero, so that each MODEL write shows.
CONFIG_PAIR   = (-400, 400)
CONFIG_BLOCKS = (1500, 4321)
CONFIG_MODELS = [(-128, 51, 2, 192, -2, 51), (-2880, 3, -3, 5, -4, 4),
                 (-6400, 6, -5, 6400, 7, -6), (24000, -9, 10, 24000, 11, -12)]

# Host layer 0 written right after frame 0's last beat, which would change
# frame 0 if it acted there
CONFIG_LAYER_LATE = (-160, 20, 0, 96, 0, 20)

# Processing registers written right after frame 1's last beat. Each would
# change frame 1 if it acted there, and acts on frame 2.
CONFIG_LATE = [
    (gme.LAMBDA,    0x00010006),
    (gme.T_MIN,     0xABC00028),
    (gme.T_MAX,     20),
    (gme.ERR_MAX,   600),
    (gme.K_R,       0xC0),
    (gme.SEED_MIN,  0x1FFF),
    (gme.SEED_CTRL, 0xF1),
    (gme.PASSES,    3),
]


# Frames 3 and 4 take host layers for the panel, the vehicle, the crowd and
# the background under live masks without layer 0, so that their labels show
# whether the relabel can pick a layer that is not live. The host models are
# a few quarter-pel off, so that the live layers still move in the fit.
GAP_MASKS  = (0b1100, 0b1010)
GAP_PASSES = 2
GAP_OFFSET = (4, -3)


def gap_regions():
    return [
        Region("caption",     rows(62, 67),              (   0.0,    0.0,    0.0,    0.0,    0.0,    0.0)),
        Region("panel",       rectangle(6, 4, 32, 24),   (-220.0,    0.0,    0.0,  140.0,    0.0,    0.0)),
        Region("vehicle",     ellipse(92, 22, 18, 12),   ( 180.0,    0.1,    0.0, -100.0,    0.0,    0.1)),
        Region("crowd",       rectangle(40, 34, 44, 22), (  90.0,    0.0,  -0.05,  210.0,   0.05,    0.0)),
        Region("background",  everywhere(),              ( -60.0,    0.2,    0.0,  -40.0,    0.0,    0.2)),
    ]


def gap_models():
    models = []
    for region in gap_regions()[1:]:
        tx, ax, ay, ty, bx, by = region.motion
        models.append((round(16 * (tx + GAP_OFFSET[0])), round(256 * ax), round(256 * ay),
                       round(16 * (ty + GAP_OFFSET[1])), round(256 * bx), round(256 * by)))
    return models


def gap_frame(rng, mask):
    # A region is checked when its own layer is live. The caption has no
    # layer, so its blocks are outliers of whichever live layer labels them.
    frame = smooth_field(gap_regions(), rng)
    frame.regions = [Region(region.name, region.shape, region.motion,
                            index > 0 and bool(mask >> (index - 1) & 1))
                     for index, region in enumerate(frame.regions)]
    return frame


def config_frames(rng):
    first = smooth_field(smoke_regions()[1:], rng)
    second = smooth_field([
        Region("object",      ellipse(80, 26, 20, 14),   (  96.0,    0.0,    0.0,  -32.0,    0.0,    0.0)),
        Region("band",        rows(0, 9),                (-180.0,    0.0,    0.0,    0.0,    0.0,    0.0)),
        Region("background",  everywhere(),              (  -8.0,    0.2,    0.0,   12.0,    0.0,    0.2)),
    ], rng, outliers=0.04)

    # no layer for the object in frame 2
    regions = [Region(region.name, region.shape, region.motion, region.name != "object")
               for region in second.regions]
    third   = Frame(regions, list(second.words), list(second.owner))
    for b in CONFIG_BLOCKS:
        third.words[b] = gme.encode_vector(*CONFIG_PAIR, 100)
        third.owner[b] = None
    return [first, second, third] + [gap_frame(rng, mask) for mask in GAP_MASKS]


def add_with_late_writes(stream, beats, writes, early):
    # Writes named in early go one beat before the frame's last beat instead
    stream.add(beats[:-1])
    for address, value in writes:
        if address in early:
            stream.write(address, value)
    stream.add(beats[-1:])
    for address, value in writes:
        if address not in early:
            stream.write(address, value)


def config_stream(frames, early=(), left_out=()):
    stream = Stream(0xC000)
    defaults = [gme.ID, gme.LAMBDA, gme.K_R, gme.T_MIN, gme.T_MAX, gme.ERR_MAX,
                gme.PASSES, gme.SEED_CTRL, gme.SEED_MIN, gme.ERR_FRAME, gme.ERR_CONFIG]
    for address in defaults + list(range(gme.MODEL, gme.MODEL + 6 * LAYERS)):
        stream.read(address)

    # unknown and read-only addresses
    for address in (0x0D, 0x0F, 0x28, 0x2F, 0x33, 0x80, 0xEF, 0xF0, 0xF1, 0xFF):
        stream.read(address)
    for address in (gme.ID, gme.STATUS, gme.FRAMES, gme.ERR_FRAME, gme.ERR_CONFIG,
                    gme.BIST_FAIL, gme.BIST_STATE, 0x0D, 0x28, 0xF0):
        stream.write(address, 0xFFFFFFFF)
    stream.write(gme.BIST_CTRL, 1)
    stream.read(gme.ERR_CONFIG)
    stream.read(gme.ERR_FRAME)

    # frame 0, host layer 0 alone
    stream.write(gme.SEED_CTRL, 0xFFFFFF0F, ignored=0x7F)
    stream.write(gme.PASSES, 0x00000010)
    for j, value in enumerate((384, 0, 0, 0, 0, 0)):
        stream.write(gme.MODEL + j, value)
    stream.write(gme.MODEL + 6, 0xFFFFFE70)
    stream.read(gme.SEED_CTRL, ignored=0x55)
    stream.read(gme.PASSES)
    stream.read(gme.MODEL)
    stream.read(gme.MODEL + 6)
    beats = frame_beats(frames[0].words)
    stream.add(beats[:3000])
    stream.write(gme.T_MAX, 0x12345060)
    layer_writes = [(gme.MODEL + j, value & 0xFFFF) for j, value in enumerate(CONFIG_LAYER_LATE)]
    add_with_late_writes(stream, beats[3000:], layer_writes, early)

    # frame 1, written during the frame
    stream.write(gme.SEED_CTRL, 0)
    beats = frame_beats(frames[1].words)
    stream.add(beats[:1])
    stream.write(gme.PASSES, 12)
    stream.write(gme.K_R, 0xFFFFFF30)
    stream.write(gme.T_MIN, 6)
    stream.write(gme.ERR_MAX, 2500)
    stream.add(beats[1:2500])
    stream.write(gme.SEED_MIN, 0x12028)
    stream.read(gme.SEED_MIN)

    # These follow frame 1's last beat at once, so they arrive while frame 1 is
    # still in its seed and passes, and must act on frame 2 only.
    late = [(address, value) for address, value in CONFIG_LATE if address not in left_out]
    late += [(gme.MODEL + 6 * layer + j, value & 0xFFFF)
             for layer, model in enumerate(CONFIG_MODELS) for j, value in enumerate(model)]
    add_with_late_writes(stream, beats[2500:], late, early)
    for address in (gme.LAMBDA, gme.K_R, gme.T_MIN, gme.T_MAX, gme.ERR_MAX, gme.PASSES,
                    gme.SEED_CTRL, gme.SEED_MIN):
        stream.read(address)
    for address in range(gme.MODEL, gme.MODEL + 6 * LAYERS):
        stream.read(address)

    # The first pair waits for frame 1's passes with the second in the input
    # behind it, and this read waits behind both
    beats = frame_beats(frames[2].words)
    stream.add(beats[:2])
    stream.read(gme.ID)
    stream.add(beats[2:])
    stream.read(gme.ERR_FRAME)
    stream.read(gme.ERR_CONFIG)

    # frames 3 and 4, host layers under live masks with gaps
    stream.write(gme.PASSES, GAP_PASSES)
    for layer, model in enumerate(gap_models()):
        for j, value in enumerate(model):
            stream.write(gme.MODEL + 6 * layer + j, value & 0xFFFF)
    for mask, frame in zip(GAP_MASKS, frames[3:]):
        stream.write(gme.SEED_CTRL, mask << 4 | 1)
        stream.add(frame_beats(frame.words))
    stream.read(gme.SEED_CTRL)
    stream.read(gme.ID)
    return stream.beats


class FrameRecorder(gme.Gme):
    # Keeps each frame's working set, histogram and field

    def reset(self):
        super().reset()
        self.inputs = []

    def close_frame(self):
        histogram = [h0 + h1 for h0, h1 in zip(*self.histogram)]
        vectors   = [gme.decode_vector(word) for word in self.field]
        self.inputs.append((dict(self.registers), histogram, vectors))
        super().close_frame()


def check_gap_masks(block, numbers, report):
    # Each layer left out of the mask, made a candidate with its host model
    # or with a zero model, must take labels.
    for number in numbers:
        work, histogram, vectors = block.inputs[number]
        mask   = work[gme.SEED_CTRL] >> 4 & 0xF
        labels = block.frames[number].labels
        assert work[gme.SEED_CTRL] & 1 and mask & 0b11 != 0b11, (number, mask)
        assert all(mask >> k & 1 for k in labels), number
        for k in [k for k in range(LAYERS) if not mask >> k & 1]:
            for model in ("host", "zero"):
                other = dict(work)
                other[gme.SEED_CTRL] |= 1 << (4 + k)
                if model == "zero":
                    for j in range(6):
                        other[gme.MODEL + 6 * k + j] = 0
                result = gme.run_frame(number, histogram, vectors, other)
                moved  = sum(x != y for x, y in zip(labels, result.labels))
                taken  = result.labels.count(k)
                report.append(f"  config frame {number}: live {mask:04b}, layer {k} with a "
                              f"{model} model as a candidate takes {taken} labels, "
                              f"{moved} labels differ")
                assert taken > 0, (number, k, model)


def frame_packets(block, number):
    result = block.frames[number]
    return gme.parameter_packet(result), gme.label_packet(result)


def case_config(lanes, report):
    frames = config_frames(random.Random(41))
    beats  = config_stream(frames)
    late   = FrameRecorder().run(beats)

    def moved(other, number):
        return sum(x != y for x, y in zip(late.frames[number].labels, other.frames[number].labels))

    # Each late write, acting one beat early, changes the frame before
    for address in [address for address, _ in CONFIG_LATE] + [gme.MODEL]:
        number = 0 if address == gme.MODEL else 1
        early  = gme.Gme().run(config_stream(frames, early={address}))
        name   = gme.REGISTERS[address][0] if address != gme.MODEL else "MODEL"
        params = sum(x != y for x, y in zip(frame_packets(early, number)[0],
                                            frame_packets(late, number)[0]))
        report.append(f"  config: {name} acting one beat early changes {params} parameter "
                      f"beats and {moved(early, number)} labels of frame {number}")
        assert frame_packets(early, number) != frame_packets(late, number), name
        assert frame_packets(early, 2) == frame_packets(late, 2), name

    never = gme.Gme().run(config_stream(frames, left_out={gme.LAMBDA}))
    report.append(f"  config: without the LAMBDA write {moved(never, 2)} labels "
                  f"of frame 2 differ")
    assert moved(never, 2) > 0

    check_gap_masks(late, range(3, 3 + len(GAP_MASKS)), report)
    return beats, [(number, frames[number]) for number in range(1, len(frames))]


# Bins 528 and 529 share word 264 of the histogram macros
HIST_BINS    = (gme.encode_vector(0, 16, 0), gme.encode_vector(63, 16, 0))
HIST_STRAY   = gme.encode_vector(-512, -512, 0)


def hist_pattern(rng, low_target, total):
    # runs, alternation, then fill
    low, high = [], []
    for j in range(3400):
        if j < 600:
            low.append(j // 300 % 2)
            high.append(1 - j // 150 % 2)
        elif j < 1600:
            low.append(j % 2)
            high.append((j + 1) % 2)
        elif j < 2400:
            low.append(j // 2 % 2)
            high.append(j // 3 % 2)
        else:
            low.append(rng.randint(0, 1))
            high.append(rng.randint(0, 1))
    bins = [bit for pair in zip(low, high) for bit in pair]
    left_low  = low_target - bins.count(0)
    left_high = total - len(bins) - left_low
    assert left_low >= 0 and left_high >= 0
    while left_low or left_high:
        if left_low:
            bins.append(0)
            left_low -= 1
        if left_high:
            bins.append(1)
            left_high -= 1
    return bins


def hist_frame(rng, low_target, stray):
    bins  = hist_pattern(rng, low_target, BLOCKS - stray)
    words = [HIST_BINS[choice] | rng.randint(*INLIER_ERR) << 20 for choice in bins]
    if stray:
        words.insert(4001, HIST_STRAY | 0xFFF << 20)
    return words


# Peak frames after the two word frames: each peak's bin (bx, by), its blocks
# (None for all the others, a block range, or a rectangle x, y, width, height
# with extra blocks on its top row) and the count changes that must change
# the seed. SEED_MIN is 41. In the first frame the background bin comes first
# in raster order, then a peak of 40 that a later peak of 41 passes, and a
# third that ties with it. The second has two motions, the smaller of 40
# blocks. In the third the largest peak comes first and is passed by a later
# one a block larger.
SEED_LEAST  = 41
PEAK_FRAMES = [
    [((16, 10), None, ()), ((6, 20), (10, 5, 8, 5, 0), (1, 2)),
     ((24, 24), (50, 20, 8, 5, 1), (-1,)), ((12, 28), (90, 40, 8, 5, 1), (-1,))],
    [((20, 12), None, ()), ((8, 26), (30, 50, 8, 5, 0), (1, 2))],
    [((10, 14), None, (1,)), ((22, 18), range(0, 4077), (-1,)),
     ((4, 28), (100, 60, 7, 1, 0), ())],
]


def peak_frame(rng, peaks):
    def motion(bin_x, bin_y):
        # near the bin's centre, 32 * b - 496, and well inside the bin
        return (32 * bin_x - 496 + rng.randint(-8, 8),
                32 * bin_y - 496 + rng.randint(-8, 8))

    owner = [0] * BLOCKS
    for index, (_, area, _) in enumerate(peaks):
        if isinstance(area, range):
            for b in area:
                owner[b] = index
        elif area is not None:
            x0, y0, width, height, extra = area
            for b in range(BLOCKS):
                x, y = b % COLUMNS, b // COLUMNS
                inside = x0 <= x < x0 + width and y0 <= y < y0 + height
                if inside or (y == y0 and x0 + width <= x < x0 + width + extra):
                    owner[b] = index
    return [gme.encode_vector(*motion(*peaks[index][0]), rng.randint(*INLIER_ERR))
            for index in owner]


def case_hist_word(lanes, report):
    rng    = random.Random(53)
    fields = [hist_frame(rng, BLOCKS // 2, stray=0),
              hist_frame(rng, BLOCKS // 2 - 1, stray=1)]
    peaks  = [peak_frame(rng, frame) for frame in PEAK_FRAMES]
    stream = Stream(0x4800)
    stream.write(gme.PASSES, 1)
    stream.write(gme.T_MAX, 16)
    for words in fields:
        stream.add(frame_beats(words))
    stream.write(gme.SEED_MIN, SEED_LEAST)
    for words in peaks:
        stream.add(frame_beats(words))
    stream.read(gme.ID)

    # A count one vote off in either bin must change the seed of one frame.
    caught = set()
    work   = dict(gme.Gme().registers)
    for number, words in enumerate(fields):
        counts   = histogram(words)
        expected = gme.seed(counts, work)
        for bin_index in (528, 529):
            for step in (-1, 1):
                changed = list(counts)
                changed[bin_index] += step
                if gme.seed(changed, work) != expected:
                    caught.add((bin_index, step))
        report.append(f"  hist_word frame {number}: counts {counts[528]} and "
                      f"{counts[529]}, seed bin {gme.find_peaks(counts, work[gme.SEED_MIN])[0]}")
    report.append(f"  hist_word: one-vote errors caught {sorted(caught)}")
    assert len(caught) == 4, caught

    # Peak frames: each listed change of a count, made up from another bin,
    # changes the seed
    work[gme.SEED_MIN] = SEED_LEAST
    for number, (words, frame) in enumerate(zip(peaks, PEAK_FRAMES), start=len(fields)):
        counts   = histogram(words)
        expected = gme.seed(counts, work)
        bins     = [by * 32 + bx for (bx, by), _, _ in frame]
        found    = gme.find_peaks(counts, work[gme.SEED_MIN])
        report.append(f"  hist_word frame {number}: counts {[counts[b] for b in bins]}, "
                      f"layers from bins {found}, live mask {expected[1]:04b}")
        assert sum(counts[b] for b in bins) == BLOCKS
        for position, (_, _, steps) in enumerate(frame):
            for step in steps:
                changed = list(counts)
                changed[bins[position]] += step
                changed[bins[-1 if position == 0 else 0]] -= step
                assert gme.seed(changed, work) != expected, (number, bins[position], step)
    return stream.beats, []


def four_motion_regions():
    return [
        Region("small",       rectangle(70, 42, 25, 20), ( 304.0,    0.0,    0.0,  176.0,    0.0,    0.0)),
        Region("middle",      rectangle(65, 5, 40, 29),  (-208.0,    0.0,    0.0,   80.0,    0.0,    0.0)),
        Region("large",       rectangle(5, 10, 50, 50),  ( 112.0,    0.0,   0.15,  -48.0,  -0.15,    0.0)),
        Region("largest",     everywhere(),              ( -16.0,    0.1,    0.0,   16.0,    0.0,    0.1)),
    ]


def case_frame_errors(lanes, report):
    rng    = random.Random(67)
    single = smooth_field([Region("P", everywhere(), (-300.0, 0.0, 0.0, 200.0, 0.0, 0.0))],
                          rng, outliers=0)
    four   = smooth_field(four_motion_regions(), rng, outliers=0)
    short  = smooth_field([Region("Q", everywhere(), (250.0, 0.0, 0.0, -150.0, 0.0, 0.0))],
                          rng, outliers=0)
    last   = smooth_field([
        Region("object",      ellipse(60, 34, 24, 16),   (-144.0,    0.0,    0.0,   48.0,    0.0,    0.0)),
        Region("background",  everywhere(),              (  80.0,    0.2,    0.0,  -16.0,    0.0,    0.2)),
    ], rng)
    sizes = [four.owner.count(i) for i in range(4)]
    assert sizes == [500, 1160, 2500, 4000], sizes

    stream = Stream(0xE000)
    stream.beats.append((KIND_VECTOR, 0))
    stream.add(frame_beats(single.words, count=2000))

    beats = frame_beats(four.words)
    stream.add(beats[:1234])
    stream.beats.append((KIND_RESERVED, 0x0123456789ABCDEF))
    stream.read(gme.ERR_FRAME)
    stream.add(beats[1234:])

    # long frame, then a reserved beat
    stream.add([(KIND_VECTOR, data) for _, data in beats[100:105]])
    stream.beats.append((KIND_RESERVED, 0))
    stream.read(gme.ERR_FRAME)

    stream.add(frame_beats(short.words, count=1000))
    stream.add(frame_beats(last.words))
    stream.write(gme.ERR_FRAME, 0)
    stream.read(gme.ERR_FRAME)
    stream.read(gme.ERR_CONFIG)
    stream.read(gme.ID)

    # Votes left over from either abandoned frame would change the next seed.
    seed_min = gme.Gme().registers[gme.SEED_MIN]
    for name, leftover, frame in (("abandoned", single.words[:4000], four),
                                  ("short", short.words[:2000], last)):
        clean = gme.find_peaks(histogram(frame.words), seed_min)
        stale = gme.find_peaks(histogram(frame.words + leftover), seed_min)
        report.append(f"  frame_errors: seed bins {clean}, {stale} if the {name} "
                      f"frame's votes stayed")
        assert clean != stale
    return stream.beats, [(0, four), (1, last)]


# One pass of host layer 0 with its zero model, so that each residual is
# |vx| + |vy|, over a pan whose threshold Sr * K_R / (16 n) lies 1/(16 n)
# above a half step. The last four blocks are outliers by their match error.
# With 8,156 inliers the reciprocal's operand, the mantissa of det * n, has
# bit 3 clear, so that a stuck divisor bit in the reciprocal also shows.
ROUND_INLIERS = BLOCKS - 4
ROUND_K_R     = 0xFF
ROUND_ERR_MAX = 0xFFE


def case_rounding(lanes, report):
    rng   = random.Random(71)
    field = [[round(150.5 + 0.3 * XC[b]) + rng.randint(-1, 1),
              round(50.0 + 0.2 * YC[b]) + rng.randint(-1, 1)] for b in range(BLOCKS)]

    # Sr nearest the field's own with Sr * K_R = 8 n + 1 modulo 16 n, reached
    # by moving vx of that many blocks by one
    n       = ROUND_INLIERS
    period  = 16 * n
    natural = sum(vx + vy for vx, vy in field[:n])
    residue = (8 * n + 1) * pow(ROUND_K_R, -1, period) % period
    below   = natural - (natural - residue) % period
    target  = below if natural - below <= below + period - natural else below + period
    step    = 1 if target > natural else -1
    for b in rng.sample(range(n), abs(target - natural)):
        field[b][0] += step

    words = []
    for b, (vx, vy) in enumerate(field):
        assert 0 < vx < 512 and 0 < vy < 512
        err = rng.randint(*INLIER_ERR) if b < n else 0xFFF
        words.append(gme.encode_vector(vx, vy, err))

    stream = Stream(0x5200)
    stream.write(gme.SEED_CTRL, 0x11)
    stream.write(gme.K_R,       ROUND_K_R)
    stream.write(gme.T_MAX,     0xFFF)
    stream.write(gme.ERR_MAX,   ROUND_ERR_MAX)
    stream.write(gme.PASSES,    1)
    stream.add(frame_beats(words))
    stream.read(gme.ID)

    # Any loss of 2^-28 of the threshold in the solver rounds it down
    result = gme.Gme().run(stream.beats).frames[0]
    exact  = Fraction(target * ROUND_K_R, period)
    half   = exact.numerator // exact.denominator + Fraction(1, 2)
    report.append(f"  rounding: Sr {target}, n {n}, threshold {result.thresholds[0]}, "
                  f"{float(exact - half):.3g} above the half step, "
                  f"{float((exact - half) / exact):.3g} of the threshold")
    assert result.inliers[0] == n
    assert result.thresholds[0] == half + Fraction(1, 2)
    assert exact * (1 - Fraction(1, 1 << 28)) < half < exact

    # Divisor of the reciprocal
    count, sx, sy, sxx, sxy, syy = (gme.float(value) for value in (
        n, sum(XC[:n]), sum(YC[:n]), sum(x * x for x in XC[:n]),
        sum(x * y for x, y in zip(XC[:n], YC[:n])), sum(y * y for y in YC[:n])))
    d22 = gme.sub(gme.mul(count, sxx), gme.mul(sx, sx))
    d12 = gme.sub(gme.mul(count, sxy), gme.mul(sx, sy))
    d11 = gme.sub(gme.mul(count, syy), gme.mul(sy, sy))
    det = gme.sub(gme.mul(d22, d11), gme.mul(d12, d12))
    divisor = gme.mul(det, count)[2]
    report.append(f"  rounding: reciprocal divisor {divisor:08x}")
    assert not divisor >> 3 & 1
    return stream.beats, []


# The bench sends parts of this stream at set times: the stray beat after
# frame 1's read of ID so that it is counted at the edge that loads frame
# 1's header behind that read's reply, and the beats after frame 2 up to the
# read of ERR_FRAME while frame 2's header is held by s_ready low. Fields
# are one pan each, with one pass, to keep the run short.
ERR_PANS = [(-96.0, 40.0), (128.0, -72.0), (36.0, 200.0), (-260.0, -16.0), (8.0, 12.0)]


def pan_frame(rng, motion):
    tx, ty = motion
    return smooth_field([Region("pan", everywhere(), (tx, 0.0, 0.0, ty, 0.0, 0.0))], rng)


def stray_beats(rng, count):
    return [(rng.choice((KIND_VECTOR, KIND_RESERVED)), rng.getrandbits(64)) for _ in range(count)]


def case_err_header(lanes, report):
    rng    = random.Random(83)
    frames = [pan_frame(rng, motion) for motion in ERR_PANS]
    stream = Stream(0xEA00)
    stream.write(gme.PASSES, 1)

    # abandoned frames and stray beats ahead of frame 0
    stream.add(stray_beats(rng, 2))
    stream.add(frame_beats(frames[1].words, count=10))
    stream.beats.append((KIND_RESERVED, rng.getrandbits(64)))
    stream.add(frame_beats(frames[2].words, count=3))
    stream.add(frame_beats(frames[0].words))
    stream.read(gme.ERR_FRAME)

    # frame 1, a read, and the stray beat for its header's loading edge
    stream.add(frame_beats(frames[1].words))
    stream.read(gme.ID)
    stream.beats.append((KIND_RESERVED, rng.getrandbits(64)))

    # frame 2, and stray beats while its header is held
    stream.add(frame_beats(frames[2].words))
    stream.add(stray_beats(rng, 5))
    stream.read(gme.ERR_FRAME)

    # stray half at 65,535 for the last four of these beats, then frames 3 and 4
    block = gme.Gme().run(stream.beats)
    stream.add(stray_beats(rng, gme.COUNTER_MAX - block.stray + 4))
    stream.add(frame_beats(frames[3].words))
    stream.add(stray_beats(rng, 2))
    stream.add(frame_beats(frames[4].words))
    stream.read(gme.ERR_FRAME)
    stream.read(gme.ID)

    # Frame 1's header lacks the stray beat that frame 2's carries, and the
    # stray half saturates before frame 3
    headers = [result.errors for result in gme.Gme().run(stream.beats).frames]
    report.append("  err_header: ERR_FRAME in the headers " + " ".join(f"{value:08x}" for value in headers))
    assert headers[0] == headers[1] == 0x00030002
    assert headers[2] == headers[1] + (1 << 16)
    assert headers[3] == headers[4] == gme.COUNTER_MAX << 16 | 2
    return stream.beats, list(enumerate(frames))


# Both halves of ERR_FRAME saturated, one count past the largest value, before
# frame 0, and one more of each before frame 1. About 34 million cycles.
def case_err_saturation(lanes, report):
    rng    = random.Random(89)
    frames = [pan_frame(rng, motion) for motion in ERR_PANS[:2]]
    stream = Stream(0xE500)
    stream.write(gme.PASSES, 1)
    stream.add(stray_beats(rng, gme.COUNTER_MAX + 1))
    for _ in range(gme.COUNTER_MAX + 1):
        stream.beats.append((KIND_FIRST, rng.getrandbits(64)))
    stream.add(frame_beats(frames[0].words))
    stream.read(gme.ERR_FRAME)
    stream.beats.append((KIND_FIRST, rng.getrandbits(64)))
    stream.add(stray_beats(rng, 1))
    stream.add(frame_beats(frames[1].words))
    stream.read(gme.ERR_FRAME)
    stream.read(gme.ID)
    block = gme.Gme().run(stream.beats)
    assert all(result.errors == 0xFFFFFFFF for result in block.frames)
    return stream.beats, list(enumerate(frames))


# A frame of two motions, then reads of ID back to back from the cycle after
# its last beat. Replies then wait at every packet boundary of the south
# stream while the passes run and the parameters are due.
READS_BEHIND = 24000


def case_reads_behind(lanes, report):
    rng     = random.Random(97)
    regions = [
        Region("train",       rectangle(14, 22, 72, 24), ( 176.0,   0.08,    0.0,  -28.0,    0.0,   0.08)),
        Region("background",  everywhere(),              ( -36.0,  -0.20,   0.04,   52.0,  -0.04,  -0.20)),
    ]
    frame  = smooth_field(regions, rng)
    stream = Stream(0x6200)
    stream.add(frame_beats(frame.words))
    for _ in range(READS_BEHIND):
        stream.read(gme.ID)
    return stream.beats, [(0, frame)]


CASES = {
    "smoke":          case_smoke,
    "workload":       case_workload,
    "virus":          case_virus,
    "config":         case_config,
    "stalls":         case_stalls,
    "hist_word":      case_hist_word,
    "frame_errors":   case_frame_errors,
    "rounding":       case_rounding,
    "err_header":     case_err_header,
    "err_saturation": case_err_saturation,
    "reads_behind":   case_reads_behind,
}


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_hex(path, header, words, digits):
    lines = [header] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


# The committed cases are revision 1 and carry no revision in their header.
def write_case(folder, name, lanes, beats, block):
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// generated by {GENERATOR}, case {name}"
    if name == "virus":
        header += f", LANES {lanes}"
    if block.revision != 1:
        header += f", revision {block.revision}"
    north  = [kind << 64 | data for kind, data in beats]
    write_hex(folder / "north.hex",  header, north,        17)
    write_hex(folder / "params.hex", header, block.params, 16)
    write_hex(folder / "labels.hex", header, block.labels, 16)
    write_hex(folder / "status.hex", header, block.status, 16)
    write_hex(folder / "err_frame.hex", header, block.header_limits(), 8)
    sizes = [len(north), len(block.params), len(block.labels), len(block.status)]
    write_hex(folder / "sizes.hex",  header, sizes,        8)


def main():
    parser = argparse.ArgumentParser(description="Build the gme test cases.")
    parser.add_argument("--lanes", type=int, default=4, choices=range(4, 7))
    parser.add_argument("--revision", type=int, default=1, choices=gme.REVISIONS,
                        help="1 for release 1.3 and earlier, 2 from release 1.4")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*", help=", ".join(CASES))
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    failures = 0
    for name in arguments.names or CASES:
        report = []
        gme.clear_statistics()
        beats, frames = CASES[name](arguments.lanes, report)
        block  = gme.Gme(arguments.revision).run(beats)
        write_case(arguments.out / name, name, arguments.lanes, beats, block)

        print(f"case {name}: {len(beats)} north beats, {len(block.frames)} frames, "
              f"{len(block.status)} replies")
        print(gme.summary(block))
        for position, frame in frames:
            failures += check_fit(name, frame, block.frames[position], report)
        print("\n".join(report))
    print(f"fit failures {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
