import math
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import rae_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def single(name):
    results = model.run_case(name)
    check(len(results) == 1, f"{name}: {len(results)} frames")
    return results[0]


def angle_error(measured, expected):
    return abs(((measured - expected + 128) & 255) - 128)


def beats_of(image, tuser=True):
    return list(model.frame_beats(image, tuser))


# tables

@test
def tables():
    check(model.SIN[0] == 0 and model.SIN[64] == 16384 and model.SIN[128] == 0 and model.SIN[192] == -16384, "SIN axes")
    check(model.COS[0] == 16384 and model.COS[64] == 0 and model.COS[128] == -16384, "COS axes")
    check(model.SIN[32] == 11585 and model.SIN[1] == 402, "SIN values")
    check(model.RAD[0] == 1024 and model.RAD[63] == 15360 and model.RAD[1] == 1069, "RAD values")
    check(np.all(np.diff(model.RAD) > 0), "RAD increasing")


@test
def table_rounding_is_clear():
    # a float value near a half would make the table depend on the platform
    for a in range(256):
        if a % 64:
            value = 16384 * math.sin(2 * math.pi * a / 256)
            check(abs(value - math.floor(value) - 0.5) > 1e-6, f"SIN[{a}] near a half")
    for i in range(1, 63):
        value = 1024 * 15 ** (i / 63)
        check(abs(value - math.floor(value) - 0.5) > 1e-6, f"RAD[{i}] near a half")


# pose recovery

@test
def pose_recovery():
    poses = {
        "edge_r0": (0, 0, 0),
        "edge_r9": (9, 0, 0),
        "edge_r200_t": (200, 3, -5),
        "edge_r100": (100, 0, 0),
        "edge_offc": (37, 0, 0),
    }
    for name, (rot, tx, ty) in poses.items():
        _, result = single(name)
        check(angle_error(result.rot, rot) <= 1, f"{name}: rot {result.rot}, expected {rot}")
        check(abs(result.tx - tx) <= 1 and abs(result.ty - ty) <= 1,
              f"{name}: translation ({result.tx}, {result.ty}), expected ({tx}, {ty})")


@test
def reference_case_is_exact():
    _, result = single("edge_r0")
    check((result.rot, result.tx, result.ty) == (0, 0, 0), "edge_r0 not at rest")
    check(int(np.argmax(result.angular_sums)) == 0, "angular peak not at lag 0")


# tie rule

@test
def tie_rule():
    _, result = single("tie")
    check(np.array_equal(result.angular[:128], result.angular[128:]), "tie profile not two-fold")
    check(np.array_equal(result.angular_sums[:128], result.angular_sums[128:]), "tie sums not two-fold")
    best = np.flatnonzero(result.angular_sums == result.angular_sums.max())
    check(list(best) == [98, 226], f"maxima at {list(best)}")
    check(result.rot == 158, f"rot {result.rot}, expected 158 from lag 98")


@test
def translational_tie_takes_smallest_lag():
    flat = np.full(model.SIZE, 1000, dtype=np.int64)
    flat[40] = 5000
    reference = np.zeros(model.SIZE, dtype=np.int64)
    reference[50] = 5000
    reference[30] = 5000
    sums = model.translational_correlation(flat, reference, 0)
    best = int(np.argmax(sums)) - model.MAX_LAG
    check(best == -10, f"lag {best}, expected -10 before +10")


# reference means

def peak_lag(profile, reference, reference_mean, shift, lags):
    normalized = model.normalize(profile, model.mean(profile, 7), shift)
    normalized_reference = model.normalize(reference, reference_mean, shift)
    sums = []
    for k in lags:
        total = 0
        for i in range(model.SIZE):
            if 0 <= i + k < model.SIZE:
                total += int(normalized[i]) * int(normalized_reference[i + k])
        sums.append(total)
    return lags[int(np.argmax(sums))]


@test
def reference_offsets_cancel():
    _, result = single("ref_offset")
    _, plain = single("edge_r200_t")
    check(result.record == plain.record, "offsets change the record")
    reference = model.signed32(model.read_hex(model.CASE_DIR / "ref_offset.ref"))
    _, shift = model.read_hex(model.CASE_DIR / "ref_offset.cfg")
    rows = reference[256:384]
    columns = reference[384:]
    xy_shift = shift >> 8 & 31
    lags = list(range(-model.MAX_LAG, model.MAX_LAG + 1))
    check(-peak_lag(result.rows, rows, model.mean(rows, 7), xy_shift, lags) == result.ty, "row lag with the row mean")
    check(-peak_lag(result.columns, columns, model.mean(columns, 7), xy_shift, lags) == result.tx, "column lag with the column mean")

    # the case must tell a swapped or missing mean from the right one
    check(-peak_lag(result.columns, columns, model.mean(rows, 7), xy_shift, lags) != result.tx, "column lag blind to the row mean")
    check(-peak_lag(result.rows, rows, model.mean(columns, 7), xy_shift, lags) != result.ty, "row lag blind to the column mean")
    angular = model.normalize(result.angular, model.mean(result.angular, 8), shift & 31)
    unmeaned = model.normalize(reference[:256], 0, shift & 31)
    index = (np.arange(256)[None, :] + np.arange(256)[:, None]) & 255
    check((256 - int(np.argmax((angular[None, :] * unmeaned[index]).sum(axis=1)))) & 255 != result.rot, "rotation blind to the angle mean")


# lags at the ends of the search

@test
def peaks_on_end_lags():
    expected = {"lag_ends": (1, 32, -32), "lag_ends_b": (128, -32, 32)}
    for name, pose in expected.items():
        _, result = single(name)
        check((result.rot, result.tx, result.ty) == pose, f"{name}: ({result.rot}, {result.tx}, {result.ty}), expected {pose}")
        for sums in (result.angular_sums, result.row_sums, result.column_sums):
            check(int((sums == sums.max()).sum()) == 1, f"{name}: the peak is not unique")


@test
def peaks_beyond_last_lag_are_not_taken():
    _, result = single("lag_beyond")
    reference = model.signed32(model.read_hex(model.CASE_DIR / "lag_beyond.ref"))
    _, shift = model.read_hex(model.CASE_DIR / "lag_beyond.cfg")
    xy_shift = shift >> 8 & 31
    wide = list(range(-model.MAX_LAG, model.MAX_LAG + 6))
    check(peak_lag(result.rows, reference[256:384], model.mean(reference[256:384], 7), xy_shift, wide) == 33, "row peak at lag 33")
    check(peak_lag(result.columns, reference[384:], model.mean(reference[384:], 7), xy_shift, wide) == 35, "column peak at lag 35")
    check(abs(result.tx) <= model.MAX_LAG and abs(result.ty) <= model.MAX_LAG, "translation within the lags")


@test
def shift_fields_are_told_apart():
    for name in ("lag_beyond", "corner"):
        image = model.read_image(model.CASE_DIR / f"{name}.img")
        reference = model.read_hex(model.CASE_DIR / f"{name}.ref")
        centre, shift = model.read_hex(model.CASE_DIR / f"{name}.cfg")
        swapped = (shift & 31) << 8 | (shift >> 8 & 31)
        check(swapped != shift, f"{name}: SHIFT.ANG equals SHIFT.XY")
        _, result = single(name)
        check(model.process_frame(image, reference, centre, swapped).record != result.record, f"{name}: swapped shifts give the same record")


@test
def corner_case_crosses_edges():
    centre, _ = model.read_hex(model.CASE_DIR / "corner.cfg")
    cx = centre & 0xFFFF
    cy = centre >> 16
    _, result = single("corner")
    for x, y in (model.polar_points(cx, cy), model.derotated_points(cx, cy, result.rot)):
        x0 = x >> 8
        y0 = y >> 8
        check((x0 == -1).any() and (x0 < -1).any(), "samples across and beyond the left edge")
        check((y0 == 127).any() and (y0 > 127).any(), "samples across and beyond the bottom edge")
    check((result.angular > 0).any() and (result.angular == 0).any(), "angles in and out of the image")


# normalization

@test
def shift_rounds_toward_minus_infinity():
    values = np.array([-1, -3, -4, 5, -7], dtype=np.int64)
    check(list(model.normalize(values, 0, 1)) == [-1, -2, -2, 2, -4], "shift by 1")
    check(list(model.normalize(values, 0, 2)) == [-1, -1, -1, 1, -2], "shift by 2")
    check(model.mean(np.array([-1] + [0] * 255), 8) == -1, "mean of a small negative sum")
    check(model.mean(np.array([-129] + [0] * 127), 7) == -2, "mean of 128 values")


@test
def saturation_both_ways():
    check(model.normalize(np.array([32767, 32768, -32768, -32769]), 0, 0).tolist() == [32767, 32767, -32768, -32768], "limits")
    check(model.normalize(np.array([65535 * 2]), 0, 1).tolist() == [32767], "positive after shift")
    check(model.normalize(np.array([-65537 * 2]), 0, 1).tolist() == [-32768], "negative after shift")
    # the difference takes 33 bits, so a 32-bit wrap would flip these
    check(model.normalize(np.array([-(1 << 31)]), 100, 0).tolist() == [-32768], "33-bit negative")
    check(model.normalize(np.array([(1 << 31) - 1]), -100, 0).tolist() == [32767], "33-bit positive")


@test
def sat_case_reaches_every_edge():
    _, result = single("sat")
    reference = model.signed32(model.read_hex(model.CASE_DIR / "sat.ref"))
    centre, shift = model.read_hex(model.CASE_DIR / "sat.cfg")
    parts = (
        (result.angular, 8, shift & 31),
        (reference[:256], 8, shift & 31),
        (result.rows, 7, shift >> 8 & 31),
        (reference[256:384], 7, shift >> 8 & 31),
        (result.columns, 7, shift >> 8 & 31),
        (reference[384:], 7, shift >> 8 & 31),
    )
    for index, (values, count_log2, amount) in enumerate(parts):
        check(amount > 0, "sat case needs a shift")
        mean_value = model.mean(values, count_log2)
        difference = np.asarray(values) - mean_value
        normalized = model.normalize(values, mean_value, amount)
        check((normalized == 32767).any() and (normalized == -32768).any(), f"part {index} does not saturate both ways")
        odd_negative = (difference < 0) & (difference % 2 == 1) & (normalized > -32768)
        if index != 5:
            check(odd_negative.any(), f"part {index} has no rounded negative value")
    below = [(np.asarray(v) - model.mean(v, n) < -(1 << 31)).any() for v, n, _ in parts[1::2]]
    check(all(below), "reference parts need a difference below -2^31")


# sampling

@test
def out_of_image_neighbours():
    image = np.full((model.SIZE, model.SIZE), 100, dtype=np.uint8)
    half = 128
    points = [
        ((-1 << 8) + half, 64 << 8, 800),
        ((127 << 8) + half, 64 << 8, 800),
        (64 << 8, (-1 << 8) + half, 800),
        (64 << 8, (127 << 8) + half, 800),
        ((127 << 8) + half, (127 << 8) + half, 400),
        ((-1 << 8) + half, (-1 << 8) + half, 400),
        (-100 << 8, 64 << 8, 0),
        (64 << 8, 300 << 8, 0),
        (64 << 8, 64 << 8, 1600),
    ]
    for x, y, expected in points:
        value = int(model.sample(image, np.array([x]), np.array([y]))[0])
        check(value == expected, f"sample at ({x / 256}, {y / 256}) is {value}, expected {expected}")


@test
def derotated_corners_read_zero():
    image = np.full((model.SIZE, model.SIZE), 255, dtype=np.uint8)
    x, y = model.derotated_points(0x4000, 0x4000, 32)
    samples = model.sample(image, x, y)
    outside = (x < -256) | (x >= 128 << 8) | (y < -256) | (y >= 128 << 8)
    check(outside.sum() > 1000, "a 45 degree rotation must leave the image")
    check(np.all(samples[outside] == 0), "samples outside the image must be 0")
    check(samples[model.SIZE // 2, model.SIZE // 2] == 4080, "centre sample")


@test
def stepped_coordinates_match_formula():
    for centre in (0x40004000, 0x46403C80, 0xFFFFFFFF, 0x00000000, 0xFFFF0000):
        cx = centre & 0xFFFF
        cy = centre >> 16
        for rot in range(0, 256, 7):
            c = int(model.COS[rot])
            s = int(model.SIN[rot])
            x, y = model.derotated_points(cx, cy, rot)
            line_x = model.wrap((cx << 6) + ((s * cy - c * cx) >> 8), 24)
            line_y = model.wrap((cy << 6) + ((-s * cx - c * cy) >> 8), 24)
            for v in range(model.SIZE):
                if v in (0, 1, 63, 127):
                    step_x = line_x
                    step_y = line_y
                    for u in range(model.SIZE):
                        check(step_x >> 6 == x[v, u] and step_y >> 6 == y[v, u], f"centre {centre:08x} rot {rot} ({u}, {v})")
                        step_x = model.wrap(step_x + c, 24)
                        step_y = model.wrap(step_y + s, 24)
                line_x = model.wrap(line_x - s, 24)
                line_y = model.wrap(line_y + c, 24)


# result record

@test
def record_fields():
    record = model.pack_record(200, 3, -5, 0x1234ABCD, seq=7, err=1)
    check(record == 0x1234ABCD17FB03C8, f"record {record:016x}")
    fields = model.unpack_record(record)
    check((fields["rot"], fields["tx"], fields["ty"], fields["seq"], fields["err"]) == (200, 3, -5, 7, 1), "unpack")
    check(model.pack_record(0, -32, 32, -1) >> 32 == 0xFFFFFFFF, "negative peak")


# pixel writer

def blank():
    return [np.zeros((model.SIZE, model.SIZE), np.uint8), np.zeros((model.SIZE, model.SIZE), np.uint8)]


@test
def writer_complete_frames_alternate():
    first = gen_cases.random_image(1)
    second = gen_cases.random_image(2)
    outcome = model.write_stream(beats_of(first) + beats_of(second) + beats_of(first), blank())
    check([f.buffer for f in outcome.frames] == [0, 1, 0], "buffers 0, 1, 0")
    check([f.err for f in outcome.frames] == [0, 0, 0] and outcome.errors == 0, "no errors")
    check(np.array_equal(outcome.frames[0].image, first) and np.array_equal(outcome.frames[1].image, second), "content")


@test
def writer_discards_before_tuser():
    image = gen_cases.random_image(3)
    junk = [(0xFFFFFFFF, 0, 0)] * 5 + [(0xEEEEEEEE, 0, 1)] + beats_of(image, tuser=False)[:40]
    outcome = model.write_stream(junk + beats_of(image), blank())
    check(len(outcome.frames) == 1 and outcome.frames[0].buffer == 0, "one frame in buffer 0")
    check(outcome.errors == 0 and outcome.frames[0].err == 0, "discarding is no error")
    check(np.array_equal(outcome.frames[0].image, image), "content")


@test
def writer_short_line():
    old = gen_cases.random_image(4)
    image = gen_cases.random_image(5)
    beats = beats_of(image)
    line = 7
    start = line * model.BEATS
    beats[start + 9] = (beats[start + 9][0], 0, 1)
    del beats[start + 10:start + model.BEATS]
    outcome = model.write_stream(beats, [old, old])
    frame = outcome.frames[0]
    expected = image.copy()
    expected[line, 40:] = old[line, 40:]
    check(frame.err == 1 and outcome.errors == 1, "short line is an error")
    check(np.array_equal(frame.image, expected), "missing pixels keep old contents")


@test
def writer_extra_tlast_shifts_lines():
    old = gen_cases.random_image(6)
    image = gen_cases.random_image(7)
    beats = beats_of(image)
    beats[3 * model.BEATS + 4] = (beats[3 * model.BEATS + 4][0], 0, 1)
    outcome = model.write_stream(beats, [old, old])
    frame = outcome.frames[0]
    check(frame.err == 1 and outcome.errors == 2, "both pieces of the line are short")
    check(np.array_equal(frame.image[3, :20], image[3, :20]) and np.array_equal(frame.image[3, 20:], old[3, 20:]), "line 3")
    check(np.array_equal(frame.image[4, :108], image[3, 20:]) and np.array_equal(frame.image[4, 108:], old[4, 108:]), "line 4")
    check(np.array_equal(frame.image[5:], image[4:127]), "later lines move down by one")


@test
def writer_long_line():
    old = gen_cases.random_image(8)
    image = gen_cases.random_image(9)
    beats = beats_of(image)
    start = 12 * model.BEATS
    beats[start + 31] = (beats[start + 31][0], 0, 0)
    beats[start + 32:start + 32] = [(0x11111111, 0, 0), (0x22222222, 0, 1)]
    outcome = model.write_stream(beats, [old, old])
    check(outcome.frames[0].err == 1 and outcome.errors == 1, "long line is an error")
    check(np.array_equal(outcome.frames[0].image, image), "extra beats discarded")


@test
def writer_missing_tlast_drops_next_line():
    old = gen_cases.random_image(10)
    image = gen_cases.random_image(11)
    beats = beats_of(image)
    beats[20 * model.BEATS + 31] = (beats[20 * model.BEATS + 31][0], 0, 0)
    outcome = model.write_stream(beats, [old, old])
    check(not outcome.frames, "a frame with 127 line ends must not complete")
    outcome = model.write_stream(beats + beats_of(image, tuser=False)[:model.BEATS], [old, old])
    frame = outcome.frames[0]
    check(np.array_equal(frame.image[21:127], image[22:]) and np.array_equal(frame.image[127], image[0]), "line 21 skipped")


@test
def writer_tuser_restart():
    dropped = gen_cases.random_image(12)
    image = gen_cases.random_image(13)
    outcome = model.write_stream(beats_of(dropped)[:500] + beats_of(image), blank())
    check(len(outcome.frames) == 1 and outcome.frames[0].buffer == 0, "restart stays in buffer 0")
    check(outcome.frames[0].err == 1 and outcome.errors == 1, "restart is an error")
    check(np.array_equal(outcome.frames[0].image, image), "content")


@test
def writer_tuser_with_tlast():
    old = gen_cases.random_image(14)
    image = gen_cases.random_image(15)
    beats = [(0x44332211, 1, 1)] + beats_of(image, tuser=False)[model.BEATS:]
    outcome = model.write_stream(beats, [old, old])
    frame = outcome.frames[0]
    check(frame.err == 1, "line 0 is short")
    check(list(frame.image[0, :4]) == [0x11, 0x22, 0x33, 0x44] and np.array_equal(frame.image[0, 4:], old[0, 4:]), "line 0")
    check(np.array_equal(frame.image[1:], image[1:]), "later lines")
    restart = beats_of(old)[:300] + beats
    outcome = model.write_stream(restart, [old, old])
    check(outcome.errors == 1, "a restart that also ends line 0 counts once")


@test
def stream_cases():
    expected = {"err_short": 3, "err_long": 2, "err_tuser": 1}
    for name, errors in expected.items():
        buffers = [model.read_image(model.CASE_DIR / f"{p}.img") for p in model.STREAM_PRELOAD]
        outcome = model.write_stream(model.read_stream(model.CASE_DIR / f"{name}.stream"), buffers)
        check(len(outcome.frames) == 1, f"{name}: {len(outcome.frames)} frames")
        check(outcome.frames[0].buffer == 0 and outcome.frames[0].err == 1, f"{name}: buffer or flag")
        check(outcome.errors == errors, f"{name}: {outcome.errors} errors, expected {errors}")


# power virus

@test
def virus_profile_alternates():
    _, result = single("virus")
    sign = np.where(np.arange(256) % 2 == 0, 1, -1)
    reference = model.signed32(model.read_hex(model.CASE_DIR / "virus.ref"))
    check(result.rot == 0 and result.tx == 0 and result.ty == 0, "virus pose")
    normalized = model.normalize(result.angular, model.mean(result.angular, 8), 0)
    check(np.all(normalized * sign > 0), "angular profile must alternate at every index")
    check(np.all(np.abs(normalized[1:] * sign[1:] - 20484.5) <= 2), "angular levels 0x5004 and 0xAFFB within 2")
    for part in (reference[:256], reference[256:384], reference[384:]):
        values = model.normalize(part, model.mean(part, 8 if len(part) == 256 else 7), 0)
        check(np.all(values == np.where(np.arange(len(part)) % 2 == 0, 32767, -32768)), "reference full scale")
    for projection in (result.rows, result.columns):
        values = model.normalize(projection, model.mean(projection, 7), 0)
        check(int((values * sign[:128] >= 32767).sum()) == 128, "full-scale projection count")


# generated files

@test
def files_match_generator():
    files, _ = gen_cases.generate()
    on_disk = {p.name for p in model.CASE_DIR.iterdir() if p.suffix in (".img", ".ref", ".cfg", ".exp", ".stream")}
    check(on_disk == set(files), f"file sets differ: {sorted(on_disk ^ set(files))}")
    for name, text in files.items():
        check((model.CASE_DIR / name).read_text() == text, f"{name} differs from the generator")


@test
def file_formats():
    lengths = {".img": (4096, 8), ".ref": (512, 8), ".cfg": (2, 8)}
    for path in model.CASE_DIR.iterdir():
        lines = path.read_text().splitlines()
        if path.suffix in lengths:
            count, digits = lengths[path.suffix]
            check(len(lines) == count and all(len(line) == digits for line in lines), f"{path.name} format")
        elif path.suffix == ".exp":
            check(len(lines) == 513 and len(lines[0]) == 16 and all(len(line) == 8 for line in lines[1:]), f"{path.name} format")
            check(int(lines[0], 16) >> 24 & 0x1F == 0, f"{path.name}: SEQ and ERR must be 0")
        elif path.suffix == ".stream":
            check(int(lines[0], 16) == len(lines) - 1 and all(len(line) == 9 for line in lines[1:]), f"{path.name} format")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print(f"pass {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
