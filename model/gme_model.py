#!/usr/bin/env python3
# =============================================================================
# gme_model.py   Bit-exact transaction-level model of gme
# =============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# -----------------------------------------------------------------------------
# Frame geometry
# -----------------------------------------------------------------------------

COLUMNS  = 120
ROWS     = 68
BLOCKS   = COLUMNS * ROWS
BEATS    = BLOCKS // 2
CENTRE_X = 60
CENTRE_Y = 34
LAYERS   = 4
BINS     = 32 * 32

XC = [b % COLUMNS - CENTRE_X for b in range(BLOCKS)]
YC = [b // COLUMNS - CENTRE_Y for b in range(BLOCKS)]

# Beat kinds
KIND_VECTOR   = 0
KIND_FIRST    = 1
KIND_CONFIG   = 2
KIND_RESERVED = 3

# Status codes
STATUS_DONE    = 0
STATUS_UNKNOWN = 1

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ID         = 0x00
STATUS     = 0x01
LAMBDA     = 0x02
K_R        = 0x03
T_MIN      = 0x04
T_MAX      = 0x05
ERR_MAX    = 0x06
PASSES     = 0x07
SEED_CTRL  = 0x08
SEED_MIN   = 0x09
FRAMES     = 0x0A
ERR_FRAME  = 0x0B
ERR_CONFIG = 0x0C
MODEL      = 0x10
BIST_CTRL  = 0x30
BIST_FAIL  = 0x31
BIST_STATE = 0x32

# The low byte of ID is the block's revision: 1 up to release 1.3, 2 from
# release 1.4, which adds the error flags in STATUS bits 7:5.
ID_BASE        = 0x474D4500
REVISIONS      = (1, 2)
FLAGS_REVISION = 2
FLAG_ABANDON   = 5
FLAG_STRAY     = 6
FLAG_DROPPED   = 7

# address: (name, type, reset, mask)
REGISTERS = {
    ID:         ("ID",         "RO", 0x474D4501, 0xFFFFFFFF),
    STATUS:     ("STATUS",     "RO", 0,          0x000000FF),
    LAMBDA:     ("LAMBDA",     "P",  32,         0x00000FFF),
    K_R:        ("K_R",        "P",  0x28,       0x000000FF),
    T_MIN:      ("T_MIN",      "P",  4,          0x00000FFF),
    T_MAX:      ("T_MAX",      "P",  64,         0x00000FFF),
    ERR_MAX:    ("ERR_MAX",    "P",  0xFFF,      0x00000FFF),
    PASSES:     ("PASSES",     "P",  8,          0x0000000F),
    SEED_CTRL:  ("SEED_CTRL",  "P",  0,          0x000000F1),
    SEED_MIN:   ("SEED_MIN",   "P",  32,         0x00001FFF),
    FRAMES:     ("FRAMES",     "RO", 0,          0x0000FFFF),
    ERR_FRAME:  ("ERR_FRAME",  "RO", 0,          0xFFFFFFFF),
    ERR_CONFIG: ("ERR_CONFIG", "RO", 0,          0x0000FFFF),
    BIST_CTRL:  ("BIST_CTRL",  "RW", 0,          0x00000000),
    BIST_FAIL:  ("BIST_FAIL",  "RO", 0,          0x0003FFFF),
    BIST_STATE: ("BIST_STATE", "RO", 0,          0x00000003),
}
for _index in range(6 * LAYERS):
    REGISTERS[MODEL + _index] = (f"MODEL{_index}", "P", 0, 0xFFFF)

# These change with the timing of the block, so the model cannot answer them.
# STATUS bits 7:5 follow the error counters, but bits 4:0 depend on timing.
TIMED = {STATUS, FRAMES, BIST_FAIL, BIST_STATE}

COUNTER_MAX = 0xFFFF


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Solver number format F: (sign, exponent, mantissa)
# -----------------------------------------------------------------------------

ZERO           = (0, 0, 0)
EXPONENT_LIMIT = 512
exponent_seen  = [EXPONENT_LIMIT, -EXPONENT_LIMIT]


def normal(sign, exponent, mantissa):
    assert (1 << 31) <= mantissa < (1 << 32)
    assert -EXPONENT_LIMIT <= exponent < EXPONENT_LIMIT, f"exponent {exponent}"
    exponent_seen[0] = min(exponent_seen[0], exponent)
    exponent_seen[1] = max(exponent_seen[1], exponent)
    return (sign, exponent, mantissa)


# The operations keep the specification's names, so this float hides
# Python's own within the module.
def float(value):
    if value == 0:
        return ZERO
    magnitude = abs(value)
    length    = magnitude.bit_length()
    if length > 32:
        mantissa = magnitude >> (length - 32)
    else:
        mantissa = magnitude << (32 - length)
    return normal(int(value < 0), length - 32, mantissa)


def mul(a, b):
    if a[2] == 0 or b[2] == 0:
        return ZERO
    product = a[2] * b[2]
    if product >= (1 << 63):
        return normal(a[0] ^ b[0], a[1] + b[1] + 32, product >> 32)
    return normal(a[0] ^ b[0], a[1] + b[1] + 31, product >> 31)


def add(a, b):
    if a[2] == 0:
        return b
    if b[2] == 0:
        return a
    if (b[1], b[2]) > (a[1], a[2]):
        larger, smaller = b, a
    else:
        larger, smaller = a, b
    shift = larger[1] - smaller[1]
    wide_larger  = larger[2] << 2
    wide_smaller = (smaller[2] << 2) >> shift if shift < 34 else 0
    if larger[0] == smaller[0]:
        total = wide_larger + wide_smaller
    else:
        total = wide_larger - wide_smaller
    if total == 0:
        return ZERO
    length = total.bit_length()
    if length > 32:
        return normal(larger[0], larger[1] - 2 + (length - 32), total >> (length - 32))
    return normal(larger[0], larger[1] - 2 - (32 - length), total << (32 - length))


def sub(a, b):
    if b[2] == 0:
        return a
    return add(a, (1 - b[0], b[1], b[2]))


def recip(a):
    assert a[2] != 0 and a[0] == 0
    quotient = (1 << 63) // a[2]
    if quotient == (1 << 32):
        return normal(0, -a[1] - 62, 1 << 31)
    return normal(0, -a[1] - 63, quotient)


def fix(a, fraction):
    sign, exponent, mantissa = a
    shift = exponent + fraction
    if shift >= 0:
        result = mantissa << shift
    elif -shift > 33:
        result = 0
    else:
        result = (mantissa + (1 << (-shift - 1))) >> -shift
    return -result if sign else result


def sat(value, width):
    return max(-(1 << (width - 1)), min(value, (1 << (width - 1)) - 1))


# -----------------------------------------------------------------------------
# Layer sums
# -----------------------------------------------------------------------------

# name: (width, signed)
SUM_WIDTHS = {
    "n":   (14, False), "Sx":  (20, True),  "Sy":  (20, True),
    "Sxx": (24, False), "Sxy": (26, True),  "Syy": (22, False),
    "Su":  (24, True),  "Sxu": (30, True),  "Syu": (30, True),
    "Sv":  (24, True),  "Sxv": (30, True),  "Syv": (30, True),
    "Sr":  (26, False),
}


def layer_sums(members, vx, vy, residual):
    xs = [XC[b] for b in members]
    ys = [YC[b] for b in members]
    us = [vx[b] for b in members]
    vs = [vy[b] for b in members]
    sums = {
        "n":   len(members),
        "Sx":  sum(xs),
        "Sy":  sum(ys),
        "Sxx": sum(x * x for x in xs),
        "Sxy": sum(x * y for x, y in zip(xs, ys)),
        "Syy": sum(y * y for y in ys),
        "Su":  sum(us),
        "Sxu": sum(x * u for x, u in zip(xs, us)),
        "Syu": sum(y * u for y, u in zip(ys, us)),
        "Sv":  sum(vs),
        "Sxv": sum(x * v for x, v in zip(xs, vs)),
        "Syv": sum(y * v for y, v in zip(ys, vs)),
        "Sr":  sum(residual[b] for b in members),
    }
    for name, value in sums.items():
        width, signed = SUM_WIDTHS[name]
        if signed:
            assert -(1 << (width - 1)) <= value < (1 << (width - 1)), name
        else:
            assert 0 <= value < (1 << width), name
    return sums


# -----------------------------------------------------------------------------
# Solver program
# -----------------------------------------------------------------------------

solver_paths = {"layers": 0, "empty": 0, "singular": 0, "small": 0, "small_regular": 0}


def clear_statistics():
    exponent_seen[:] = [EXPONENT_LIMIT, -EXPONENT_LIMIT]
    for name in solver_paths:
        solver_paths[name] = 0


def solve(sums, model, threshold, k_r, t_min, t_max):
    solver_paths["layers"] += 1
    if sums["n"] == 0:
        solver_paths["empty"] += 1
        return model, threshold

    n, Sx, Sy, Sxx, Sxy, Syy, Su, Sxu, Syu, Sv, Sxv, Syv, Sr = (
        float(sums[name]) for name in SUM_WIDTHS)
    kr = float(k_r)

    D22 = sub(mul(n, Sxx), mul(Sx, Sx))
    D12 = sub(mul(n, Sxy), mul(Sx, Sy))
    D11 = sub(mul(n, Syy), mul(Sy, Sy))
    E1u = sub(mul(n, Sxu), mul(Sx, Su))
    E2u = sub(mul(n, Syu), mul(Sy, Su))
    E1v = sub(mul(n, Sxv), mul(Sx, Sv))
    E2v = sub(mul(n, Syv), mul(Sy, Sv))
    P   = mul(D22, D11)
    det = sub(P, mul(D12, D12))
    N1u = sub(mul(D11, E1u), mul(D12, E2u))
    N2u = sub(mul(D22, E2u), mul(D12, E1u))
    N1v = sub(mul(D11, E1v), mul(D12, E2v))
    N2v = sub(mul(D22, E2v), mul(D12, E1v))

    # rr, idet and in
    singular = det[2] == 0 or det[0] == 1 or det[1] < P[1] - 24
    if singular:
        rr        = recip(n)
        inverse_n = rr
    else:
        rr        = recip(mul(det, n))
        idet      = mul(rr, n)
        inverse_n = mul(rr, det)
        A1 = mul(N1u, idet)
        A2 = mul(N2u, idet)
        B1 = mul(N1v, idet)
        B2 = mul(N2v, idet)
        A0 = mul(sub(sub(Su, mul(A1, Sx)), mul(A2, Sy)), inverse_n)
        B0 = mul(sub(sub(Sv, mul(B1, Sx)), mul(B2, Sy)), inverse_n)
    T = mul(mul(Sr, inverse_n), kr)

    small = sums["n"] < 3
    solver_paths["singular"]      += singular
    solver_paths["small"]         += small
    solver_paths["small_regular"] += small and not singular

    if small or singular:
        model = (sat(fix(mul(Su, inverse_n), 4), 16), 0, 0,
                 sat(fix(mul(Sv, inverse_n), 4), 16), 0, 0)
    else:
        model = (sat(fix(A0, 4), 16), sat(fix(A1, 8), 16), sat(fix(A2, 8), 16),
                 sat(fix(B0, 4), 16), sat(fix(B1, 8), 16), sat(fix(B2, 8), 16))
    threshold = min(max(fix(T, -4), t_min), t_max)
    return model, threshold


# -----------------------------------------------------------------------------
# Field, histogram and seed
# -----------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def decode_vector(word):
    return signed(word, 10), signed(word >> 10, 10), (word >> 20) & 0xFFF


def encode_vector(vx, vy, err):
    return (vx & 0x3FF) | (vy & 0x3FF) << 10 | (err & 0xFFF) << 20


def histogram_bin(word):
    vx, vy, _ = decode_vector(word)
    return ((vy + 512) >> 5) * 32 + ((vx + 512) >> 5)


def find_peaks(histogram, seed_min):
    peaks = []
    for index, count in enumerate(histogram):
        if count < seed_min:
            continue
        bx, by = index % 32, index // 32
        peak = True
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                nx, ny = bx + dx, by + dy
                if (dx, dy) == (0, 0) or not (0 <= nx < 32 and 0 <= ny < 32):
                    continue
                other = histogram[ny * 32 + nx]
                if ny * 32 + nx < index:
                    peak = peak and count > other
                else:
                    peak = peak and count >= other
        if peak:
            peaks.append(index)
    peaks.sort(key=lambda index: (-histogram[index], index))
    return peaks[:LAYERS]


def bin_model(index):
    bx, by = index % 32, index // 32
    return (16 * (32 * bx - 496), 0, 0, 16 * (32 * by - 496), 0, 0)


def seed(histogram, work):
    if work[SEED_CTRL] & 1:
        mask = (work[SEED_CTRL] >> 4) & 0xF or 1
        models = [tuple(signed(work[MODEL + 6 * k + j], 16) for j in range(6))
                  for k in range(LAYERS)]
        return models, mask
    peaks = find_peaks(histogram, work[SEED_MIN])
    if not peaks:
        largest = max(histogram)
        peaks   = [histogram.index(largest)]
    models = [bin_model(index) for index in peaks]
    models += [(0,) * 6] * (LAYERS - len(models))
    return models, (1 << len(peaks)) - 1


# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------

def residuals(model, vx, vy):
    a0, a1, a2, b0, b1, b2 = model
    result = []
    for x, y, u, v in zip(XC, YC, vx, vy):
        px = (16 * a0 + a1 * x + a2 * y + 128) >> 8
        py = (16 * b0 + b1 * x + b2 * y + 128) >> 8
        result.append(min(abs(u - px) + abs(v - py), 4095))
    return result


def relabel(residual, live, penalty):
    labels = [0] * BLOCKS
    for b in range(BLOCKS):
        left = labels[b - 1] if XC[b] > -CENTRE_X else None
        up   = labels[b - COLUMNS] if b >= COLUMNS else None
        best_cost  = None
        best_layer = live[0]
        for k in live:
            cost = residual[k][b]
            if left is not None and k != left:
                cost += penalty
            if up is not None and k != up:
                cost += penalty
            if best_cost is None or cost < best_cost:
                best_cost, best_layer = cost, k
        labels[b] = best_layer
    return labels


@dataclass
class FrameResult:
    number:     int
    mask:       int
    passes:     int
    models:     list
    thresholds: list
    inliers:    list
    labels:     list
    history:    list = field(default_factory=list)
    errors:     int  = 0


def run_frame(number, histogram, vectors, work):
    models, mask = seed(histogram, work)
    live   = [k for k in range(LAYERS) if mask >> k & 1]
    passes = min(max(work[PASSES], 1), 8)
    thresholds = [work[T_MAX]] * LAYERS
    inliers    = [0] * LAYERS
    history    = []

    vx  = [vector[0] for vector in vectors]
    vy  = [vector[1] for vector in vectors]
    err = [vector[2] for vector in vectors]

    for _ in range(passes):
        residual = {k: residuals(models[k], vx, vy) for k in live}
        labels   = relabel(residual, live, work[LAMBDA])

        members = {k: [] for k in live}
        for b, k in enumerate(labels):
            if residual[k][b] <= thresholds[k] and err[b] <= work[ERR_MAX]:
                members[k].append(b)

        for k in live:
            sums = layer_sums(members[k], vx, vy, residual[k])
            models[k], thresholds[k] = solve(sums, models[k], thresholds[k],
                                             work[K_R], work[T_MIN], work[T_MAX])
            inliers[k] = sums["n"]
        history.append([inliers[k] if k in live else None for k in range(LAYERS)])

    return FrameResult(number, mask, passes, models, thresholds, inliers, labels, history)


# -----------------------------------------------------------------------------
# South packets
# -----------------------------------------------------------------------------

def parameter_packet(result):
    words = [result.number | result.mask << 16 | result.passes << 20 | result.errors << 24]
    for k in range(LAYERS):
        if not result.mask >> k & 1:
            words += [0, 0]
            continue
        a0, a1, a2, b0, b1, b2 = (value & 0xFFFF for value in result.models[k])
        words.append(a0 | a1 << 16 | a2 << 32 | result.thresholds[k] << 48)
        words.append(b0 | b1 << 16 | b2 << 32 | result.inliers[k] << 48)
    return words


def label_packet(result):
    words = [result.number]
    for i in range(BLOCKS // 32):
        word = 0
        for j in range(32):
            word |= result.labels[32 * i + j] << (2 * j)
        words.append(word)
    return words


def status_word(data, tag, address, status):
    return data | tag << 32 | address << 48 | status << 56


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Gme:

    def __init__(self, revision=1):
        if revision not in REVISIONS:
            raise ModelError(f"revision {revision} is not one of {REVISIONS}")
        self.revision = revision
        self.reset()

    def reset(self):
        self.registers = {address: entry[2] for address, entry in REGISTERS.items()}
        self.registers[ID] = ID_BASE | self.revision
        self.abandoned = 0
        self.stray     = 0
        self.dropped   = 0
        self.histogram = [[0] * BINS, [0] * BINS]
        self.open      = False
        self.count     = 0
        self.field     = [0] * BLOCKS
        self.seeded    = 0
        self.params    = []
        self.labels    = []
        self.status    = []
        self.frames    = []
        self.counted   = []
        self.starts    = []
        self.ends      = []

    # North beats
    def beat(self, kind, data):
        if kind == KIND_CONFIG:
            self.configure(data)
        elif kind == KIND_FIRST:
            if self.open:
                self.abandoned = min(self.abandoned + 1, COUNTER_MAX)
                self.clear_histogram()
            self.open  = True
            self.count = 0
            self.vector_pair(data)
        elif kind == KIND_VECTOR and self.open:
            self.vector_pair(data)
        else:
            self.stray = min(self.stray + 1, COUNTER_MAX)
        if kind == KIND_FIRST:
            self.starts.append(len(self.counted))
        self.counted.append(self.error_frame())

    def run(self, beats):
        for kind, data in beats:
            self.beat(kind, data)
        return self

    def clear_histogram(self):
        self.histogram = [[0] * BINS, [0] * BINS]

    def vector_pair(self, data):
        for half in range(2):
            word = (data >> (32 * half)) & 0xFFFFFFFF
            self.field[2 * self.count + half] = word
            self.histogram[half][histogram_bin(word)] += 1
        self.count += 1
        if self.count == BEATS:
            self.open = False
            self.close_frame()

    def close_frame(self):
        work      = dict(self.registers)
        histogram = [h0 + h1 for h0, h1 in zip(*self.histogram)]
        self.clear_histogram()
        number = self.seeded & 0xFFFF
        self.seeded += 1
        vectors = [decode_vector(word) for word in self.field]
        result  = run_frame(number, histogram, vectors, work)
        result.errors = self.error_frame()
        self.ends.append(len(self.counted))
        self.frames.append(result)
        self.params += parameter_packet(result)
        self.labels += label_packet(result)

    def error_frame(self):
        return self.stray << 16 | self.abandoned

    # STATUS bits 7:5 after the beats so far, in stream order
    def error_flags(self):
        if self.revision < FLAGS_REVISION:
            return 0
        return (bool(self.abandoned) << FLAG_ABANDON | bool(self.stray) << FLAG_STRAY
                | bool(self.dropped) << FLAG_DROPPED)

    # A header can load as late as the seed of the next frame, which waits
    # for it, so the block has not yet taken the first-pair beat that
    # follows the next frame's last beat. The counters before that beat, or
    # at the end of the stream, bound each header's ERR_FRAME from above.
    def header_limits(self):
        limits = []
        for number in range(len(self.ends)):
            stop = len(self.counted)
            if number + 1 < len(self.ends):
                later = [index for index in self.starts if index > self.ends[number + 1]]
                stop  = later[0] if later else stop
            limits.append(self.counted[stop - 1])
        return limits

    # Configuration words
    def read(self, address):
        if address in TIMED:
            raise ModelError(f"{REGISTERS[address][0]} depends on timing")
        if address == ERR_FRAME:
            return self.error_frame()
        if address == ERR_CONFIG:
            return self.dropped
        return self.registers[address]

    def configure(self, data):
        value   = data & 0xFFFFFFFF
        tag     = (data >> 32) & 0xFFFF
        address = (data >> 48) & 0xFF
        write   = data >> 63
        entry   = REGISTERS.get(address)
        # BIST_CTRL acts in bist mode only, which the model does not cover
        if write:
            if entry is None or entry[1] == "RO":
                self.dropped = min(self.dropped + 1, COUNTER_MAX)
            elif entry[1] == "P":
                self.registers[address] = value & entry[3]
        elif entry is None:
            self.status.append(status_word(0, tag, address, STATUS_UNKNOWN))
        else:
            self.status.append(status_word(self.read(address), tag, address, STATUS_DONE))


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def read_north(path):
    return [(word >> 64, word & ((1 << 64) - 1)) for word in read_hex(path)]


def summary(block):
    lines = []
    for result, limit in zip(block.frames, block.header_limits()):
        live = [k for k in range(LAYERS) if result.mask >> k & 1]
        lines.append(f"frame {result.number}: live {result.mask:04b}, passes {result.passes}, "
                     f"ERR_FRAME {result.errors:08x}"
                     f"{'' if limit == result.errors else f' to {limit:08x} by timing'}")
        lines.append("  layer      a0     a1     a2      b0     b1     b2  thresh  inliers  labels")
        for k in live:
            model = result.models[k]
            lines.append(f"  {k:5d}  {model[0]:6d} {model[1]:6d} {model[2]:6d}  "
                         f"{model[3]:6d} {model[4]:6d} {model[5]:6d}  "
                         f"{result.thresholds[k]:6d}  {result.inliers[k]:7d}  "
                         f"{result.labels.count(k):6d}")
        for index, counts in enumerate(result.history):
            shown = " ".join(f"{count:5d}" for count in counts if count is not None)
            lines.append(f"  pass {index + 1} inliers {shown}")
    lines.append(f"status replies {len(block.status)}, "
                 f"exponents seen {exponent_seen[0]} to {exponent_seen[1]}")
    if block.revision >= FLAGS_REVISION:
        lines.append(f"revision {block.revision}, STATUS error flags {block.error_flags():08x} "
                     f"at the end of the stream")
    lines.append("solver " + ", ".join(f"{name} {count}" for name, count in solver_paths.items()))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run the gme model on a case folder.")
    parser.add_argument("--revision", type=int, default=1, choices=REVISIONS)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    folder = arguments.folder
    block  = Gme(arguments.revision).run(read_north(folder / "north.hex"))
    print(summary(block))

    failures = 0
    for name, words in (("params", block.params), ("labels", block.labels),
                        ("status", block.status), ("err_frame", block.header_limits())):
        expected = read_hex(folder / f"{name}.hex")
        same     = expected == words
        failures += not same
        print(f"{name}.hex {'matches' if same else 'differs'} ({len(words)} words)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
