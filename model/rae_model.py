import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SIZE = 128
BEATS = 32
ANGLES = 256
RADII = 64
MAX_LAG = 32
CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# frames the testbench streams before a stream case, into buffers 0 and 1
STREAM_PRELOAD = ("edge_r0", "rand0")


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed32(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    return np.where(words >= 1 << 31, words - (1 << 32), words)


# tables

SIN = np.array([math.floor(16384 * math.sin(2 * math.pi * a / 256) + 0.5) for a in range(ANGLES)], dtype=np.int64)
COS = np.array([SIN[(a + 64) & 255] for a in range(ANGLES)], dtype=np.int64)
RAD = np.array([math.floor(1024 * 15 ** (i / 63) + 0.5) for i in range(RADII)], dtype=np.int64)


# sampling

def pixel(image, i, j):
    inside = (i >= 0) & (i < SIZE) & (j >= 0) & (j < SIZE)
    values = image[np.clip(j, 0, SIZE - 1), np.clip(i, 0, SIZE - 1)].astype(np.int64)
    return np.where(inside, values, 0)


def sample(image, x, y):
    x = wrap(np.asarray(x, dtype=np.int64), 18)
    y = wrap(np.asarray(y, dtype=np.int64), 18)
    x0 = x >> 8
    y0 = y >> 8
    fx = x & 255
    fy = y & 255
    p00 = pixel(image, x0, y0)
    p10 = pixel(image, x0 + 1, y0)
    p01 = pixel(image, x0, y0 + 1)
    p11 = pixel(image, x0 + 1, y0 + 1)
    top = p00 * (256 - fx) + p10 * fx
    bottom = p01 * (256 - fx) + p11 * fx
    return (top * (256 - fy) + bottom * fy) >> 12


# pass 1

def polar_points(cx, cy):
    angle = np.arange(ANGLES)[:, None]
    radius = np.arange(RADII)[None, :]
    x = cx + ((RAD[radius] * COS[angle] + 8192) >> 14)
    y = cy + ((RAD[radius] * SIN[angle] + 8192) >> 14)
    return x, y


def angular_profile(image, cx, cy):
    x, y = polar_points(cx, cy)
    return sample(image, x, y).sum(axis=1)


# normalization and correlation

def mean(values, count_log2):
    return int(wrap(int(np.sum(values)), 40)) >> count_log2


def normalize(values, mean_value, shift):
    difference = np.asarray(values, dtype=np.int64) - mean_value
    return np.clip(difference >> shift, -32768, 32767)


def angular_correlation(profile, reference, shift):
    normalized = normalize(profile, mean(profile, 8), shift)
    normalized_reference = normalize(reference, mean(reference, 8), shift)
    index = (np.arange(ANGLES)[None, :] + np.arange(ANGLES)[:, None]) & 255
    sums = (normalized[None, :] * normalized_reference[index]).sum(axis=1)
    return np.array([wrap(int(s), 40) for s in sums], dtype=np.int64)


def translational_correlation(projection, reference, shift):
    normalized = normalize(projection, mean(projection, 7), shift)
    normalized_reference = normalize(reference, mean(reference, 7), shift)
    padded = np.concatenate([np.zeros(MAX_LAG, np.int64), normalized_reference, np.zeros(MAX_LAG, np.int64)])
    lags = np.arange(-MAX_LAG, MAX_LAG + 1)
    index = np.arange(SIZE)[None, :] + lags[:, None] + MAX_LAG
    sums = (normalized[None, :] * padded[index]).sum(axis=1)
    return np.array([wrap(int(s), 40) for s in sums], dtype=np.int64)


# pass 2

def derotated_points(cx, cy, rot):
    c = int(COS[rot])
    s = int(SIN[rot])
    x_origin = wrap((cx << 6) + ((s * cy - c * cx) >> 8), 24)
    y_origin = wrap((cy << 6) + ((-s * cx - c * cy) >> 8), 24)
    u = np.arange(SIZE)[None, :]
    v = np.arange(SIZE)[:, None]
    x = wrap(x_origin + u * c - v * s, 24) >> 6
    y = wrap(y_origin + u * s + v * c, 24) >> 6
    return x, y


def projections(image, cx, cy, rot):
    x, y = derotated_points(cx, cy, rot)
    samples = sample(image, x, y)
    return samples.sum(axis=1), samples.sum(axis=0)


# frame

@dataclass
class Result:
    rot: int
    tx: int
    ty: int
    peak: int
    angular: np.ndarray
    rows: np.ndarray
    columns: np.ndarray
    angular_sums: np.ndarray = field(repr=False)
    row_sums: np.ndarray = field(repr=False)
    column_sums: np.ndarray = field(repr=False)
    seq: int = 0
    err: int = 0

    @property
    def record(self):
        return pack_record(self.rot, self.tx, self.ty, self.peak, self.seq, self.err)


def pack_record(rot, tx, ty, peak, seq=0, err=0):
    return ((peak & 0xFFFFFFFF) << 32) | ((err & 1) << 28) | ((seq & 15) << 24) | ((ty & 255) << 16) | ((tx & 255) << 8) | (rot & 255)


def unpack_record(record):
    return {
        "rot": record & 255,
        "tx": wrap(record >> 8 & 255, 8),
        "ty": wrap(record >> 16 & 255, 8),
        "seq": record >> 24 & 15,
        "err": record >> 28 & 1,
        "peak": record >> 32 & 0xFFFFFFFF,
    }


def process_frame(image, reference, centre, shift):
    image = np.asarray(image, dtype=np.uint8).reshape(SIZE, SIZE)
    reference = signed32(reference)
    cx = centre & 0xFFFF
    cy = centre >> 16 & 0xFFFF
    angular_shift = shift & 31
    xy_shift = shift >> 8 & 31

    angular = angular_profile(image, cx, cy)
    angular_sums = angular_correlation(angular, reference[0:256], angular_shift)
    best = int(np.argmax(angular_sums))
    rot = (256 - best) & 255
    peak = int(angular_sums[best]) >> 8

    rows, columns = projections(image, cx, cy, rot)
    row_sums = translational_correlation(rows, reference[256:384], xy_shift)
    column_sums = translational_correlation(columns, reference[384:512], xy_shift)
    ty = -(int(np.argmax(row_sums)) - MAX_LAG)
    tx = -(int(np.argmax(column_sums)) - MAX_LAG)

    return Result(rot, tx, ty, peak, angular, rows, columns, angular_sums, row_sums, column_sums)


def reference_from(result):
    return np.concatenate([result.angular, result.rows, result.columns]).astype(np.int64) & 0xFFFFFFFF


# pixel writer

@dataclass
class Frame:
    buffer: int
    err: int
    image: np.ndarray


@dataclass
class StreamOutcome:
    buffers: list
    frames: list
    errors: int


def write_stream(beats, buffers):
    buffers = [np.array(b, dtype=np.uint8).reshape(SIZE, SIZE).copy() for b in buffers]
    frames = []
    errors = 0
    idle = True
    target = 0
    line = 0
    beat = 0
    err = 0

    for data, tuser, tlast in beats:
        beat_error = False
        if tuser:
            if idle:
                err = 0
            else:
                beat_error = True
                err = 1
            idle = False
            line = 0
            beat = 0
        elif idle:
            continue

        if beat < BEATS:
            for k in range(4):
                buffers[target][line, 4 * beat + k] = data >> (8 * k) & 255
        elif beat == BEATS:
            beat_error = True
            err = 1
        beat += 1

        if tlast:
            if beat < BEATS:
                beat_error = True
                err = 1
            line += 1
            beat = 0
        # at most one error counts on a beat
        errors += beat_error
        if tlast:
            if line == SIZE:
                frames.append(Frame(target, err, buffers[target].copy()))
                target ^= 1
                idle = True

    return StreamOutcome(buffers, frames, errors)


def frame_beats(image, tuser=True):
    image = np.asarray(image, dtype=np.uint8).reshape(SIZE, SIZE)
    for y in range(SIZE):
        for b in range(BEATS):
            pixels = image[y, 4 * b:4 * b + 4]
            data = int(pixels[0]) | int(pixels[1]) << 8 | int(pixels[2]) << 16 | int(pixels[3]) << 24
            yield data, tuser and y == 0 and b == 0, b == BEATS - 1


# image store activity

PLANE_WRITES = SIZE // 2 * BEATS // 4


def bank_words(x, y):
    # word address that the gather gives bank 2 py + px for each point, from
    # bits 6:1 of the neighbour's line and 6:4 of its column of that parity,
    # also where the neighbour lies outside the image
    x0 = wrap(np.asarray(x, dtype=np.int64).ravel(), 18) >> 8 & 1023
    y0 = wrap(np.asarray(y, dtype=np.int64).ravel(), 18) >> 8 & 1023
    columns = ((x0 >> 1) + (x0 & 1) & 511, x0 >> 1)
    lines = ((y0 >> 1) + (y0 & 1) & 511, y0 >> 1)
    return np.stack([(lines[p >> 1] & 63) << 3 | (columns[p & 1] & 63) >> 3 for p in range(4)])


def store_reads(cx, cy, rot):
    # reads issued to each bank in pass 1 and in pass 2: the first one after
    # the frame start, then one at every change of the bank's word
    first = bank_words(*polar_points(cx, cy))
    second = bank_words(*derotated_points(cx, cy, rot))
    words = np.concatenate([first, second], axis=1)
    issued = np.ones(words.shape, dtype=bool)
    issued[:, 1:] = words[:, 1:] != words[:, :-1]
    count = first.shape[1]
    return issued[:, :count].sum(axis=1), issued[:, count:].sum(axis=1)


# case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_image(path):
    words = read_hex(path)
    image = np.zeros((SIZE, SIZE), dtype=np.uint8)
    for index, word in enumerate(words):
        y, b = divmod(index, BEATS)
        for k in range(4):
            image[y, 4 * b + k] = word >> (8 * k) & 255
    return image


def read_stream(path):
    words = read_hex(path)
    count = words[0]
    return [(w & 0xFFFFFFFF, w >> 33 & 1, w >> 32 & 1) for w in words[1:1 + count]]


def run_case(name, case_dir=CASE_DIR):
    case_dir = Path(case_dir)
    reference = read_hex(case_dir / f"{name}.ref")
    centre, shift = read_hex(case_dir / f"{name}.cfg")
    stream_path = case_dir / f"{name}.stream"
    if not stream_path.exists():
        result = process_frame(read_image(case_dir / f"{name}.img"), reference, centre, shift)
        return [(None, result)]
    buffers = [read_image(case_dir / f"{preload}.img") for preload in STREAM_PRELOAD]
    outcome = write_stream(read_stream(stream_path), buffers)
    results = []
    for frame in outcome.frames:
        result = process_frame(frame.image, reference, centre, shift)
        result.err = frame.err
        results.append((frame, result))
    return results


def print_values(title, values):
    print(title)
    for start in range(0, len(values), 8):
        print(" ".join(f"{int(v) & 0xFFFFFFFF:08x}" for v in values[start:start + 8]))


def main(arguments):
    if len(arguments) != 1:
        print("usage: rae_model.py CASE", file=sys.stderr)
        return 2
    name = arguments[0]
    case_dir = CASE_DIR
    if "/" in name:
        case_dir = Path(name).parent
        name = Path(name).name
    if not (case_dir / f"{name}.ref").exists():
        print(f"no case {name} in {case_dir}", file=sys.stderr)
        return 2
    results = run_case(name, case_dir)
    if not results:
        print(f"{name}: no frame completed")
        return 1
    for number, (frame, result) in enumerate(results, 1):
        where = "" if frame is None else f" buffer {frame.buffer}"
        print(f"{name} frame {number} of {len(results)}{where}")
        print(f"record {result.record:016x} rot {result.rot} tx {result.tx} ty {result.ty} err {result.err} peak {result.peak & 0xFFFFFFFF:08x}")
        print_values("angular profile", result.angular)
        print_values("row projection", result.rows)
        print_values("column projection", result.columns)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
