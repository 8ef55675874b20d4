import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rae_model as model

SIZE = model.SIZE
CENTRE = 0x40004000
EDGE_SHIFT = 0x0303
OFF_CENTRE = (60.5, 70.25)
SAT_SHIFT = 0x0101
VIRUS_SHIFT = 0x0000

# 0x5004 and 0xAFFB, two levels whose words are complements, away from a carry of the low bits
VIRUS_LEVEL = 0x5004
VIRUS_ITERATIONS = 400
VIRUS_ROUNDS = 8
VIRUS_STEPS = 3000
CORNER = (1.25, 126.5)

# the angular and translational shifts differ
SPLIT_SHIFT = 0x0401
CORNER_SHIFT = 0x0205

# reference offsets that exact mean removal cancels
ANGLE_OFFSET = 0x00312345
ROW_OFFSET = -0x00800000
COLUMN_OFFSET = 0x01000000

# store hazards. At this centre and rotation 0, the first point of pass 1 and
# the last of pass 2 both sample pixel (127, 127) alone, the last pixel that a
# frame writes, so one word of bank 3 is read at the end of one frame and at
# the start of the next.
WORD_CENTRE = (123.0, 127.0)
WORD_PIXELS = (0x11, 0xEE, 0x5A)

# the cut frame stops after beat 12 + k of line 4, in its fourth word, and the
# frame that follows ends line 4 after beat 11, so that the cut word stays
CUT_LINE = 4
CUT_WORD = 3

# wafer scene
WAFER_RADIUS = 160.0
EDGE_GAP = 25.0
EDGE_NORMAL = 150.0
NOTCH_ANGLE = 12.0
NOTCH_DEPTH = 9.0
NOTCH_WIDTH = 6.0
WAFER_LEVEL = 190.0
CHUCK_LEVEL = 35.0
STREET_DEPTH = 60.0
STREET_WIDTH = 2.0
STREET_CLEAR = 30.0
STREETS_X = (9, 22, 41, 47, 70, 88, 97, 119, 140, -15)
STREETS_Y = (5, 27, 36, 61, 80, 94, 115, 131, -10)


# numpy's own vector kernels for sin, cos, exp, arctan2 and hypot, which it
# takes on CPUs with AVX-512, differ from the C library's in the last bit,
# and that moves some pixels by one level. The scenes therefore call the C
# library's functions point by point, as numpy does on other CPUs, so that
# the cases regenerate to the same files on any CPU.
def pointwise(function, count):
    vector = np.frompyfunc(function, count, 1)
    return lambda *arguments: vector(*arguments).astype(float)


sin = pointwise(math.sin, 1)
cos = pointwise(math.cos, 1)
exp = pointwise(math.exp, 1)
arctan2 = pointwise(math.atan2, 2)
hypot = pointwise(math.hypot, 2)


def wrapped_angle(angle):
    # the argument of exp(1j * angle), in (-pi, pi]
    return arctan2(sin(angle), cos(angle))


def centre_word(cx, cy):
    return round(cy * 256) << 16 | round(cx * 256)


def wafer_scene(x, y):
    normal = math.radians(EDGE_NORMAL)
    wafer_x = 64 + (WAFER_RADIUS - EDGE_GAP) * math.cos(normal)
    wafer_y = 64 + (WAFER_RADIUS - EDGE_GAP) * math.sin(normal)
    radius = hypot(x - wafer_x, y - wafer_y)
    direction = arctan2(y - wafer_y, x - wafer_x)
    notch_direction = normal + math.pi + math.radians(NOTCH_ANGLE)
    along = wrapped_angle(direction - notch_direction) * WAFER_RADIUS
    notch = np.clip(NOTCH_DEPTH * (1 - np.abs(along) / NOTCH_WIDTH), 0, None)
    inside = radius < WAFER_RADIUS - notch

    # die streets, left out near the centre to keep the angular profile steady under translation
    street = np.zeros(x.shape, dtype=bool)
    for position in STREETS_X:
        street |= np.abs(x - position) < STREET_WIDTH / 2
    for position in STREETS_Y:
        street |= np.abs(y - position) < STREET_WIDTH / 2
    street &= hypot(x - 64, y - 64) > STREET_CLEAR

    chuck = CHUCK_LEVEL + 10 * sin(x / 9.0) * cos(y / 13.0)
    return np.where(inside, WAFER_LEVEL - STREET_DEPTH * street, chuck)


def symmetric_scene(x, y):
    # bar and blobs with two-fold symmetry about (64, 64)
    dx = x - 64
    dy = y - 64
    angle = math.radians(20)
    along = dx * math.cos(angle) + dy * math.sin(angle)
    across = -dx * math.sin(angle) + dy * math.cos(angle)
    value = 40 + 120 * ((np.abs(across) < 6) & (np.abs(along) < 50))
    for bx, by, level in ((30, -18, 90), (-12, 40, 60)):
        value = value + level * exp(-((dx - bx) ** 2 + (dy - by) ** 2) / 60)
        value = value + level * exp(-((dx + bx) ** 2 + (dy + by) ** 2) / 60)
    return value


def split_scene(x, y):
    # bright and dark half planes with a ramp between them
    direction = arctan2(y - 64, x - 64) - math.pi / 4
    return 127.5 + 127.5 * np.clip(3 * sin(direction), -1, 1)


def render(scene, rot=0, translation=(0.0, 0.0), centre=(64.0, 64.0)):
    # each pixel averages 4 x 4 points of the scene translated, then rotated about the centre
    theta = 2 * math.pi * rot / 256
    offsets = (np.arange(4) - 1.5) / 4
    line, column = np.mgrid[0:SIZE, 0:SIZE].astype(float)
    total = np.zeros((SIZE, SIZE))
    for dv in offsets:
        for du in offsets:
            qx = column + du - centre[0]
            qy = line + dv - centre[1]
            sx = centre[0] + math.cos(theta) * qx + math.sin(theta) * qy - translation[0]
            sy = centre[1] - math.sin(theta) * qx + math.cos(theta) * qy - translation[1]
            total += scene(sx, sy)
    return np.clip(np.floor(total / 16 + 0.5), 0, 255).astype(np.uint8)


def make_symmetric(image):
    image = image.copy()
    for j in range(1, SIZE):
        for i in range(1, SIZE):
            if (j, i) > (SIZE - j, SIZE - i):
                image[j, i] = image[SIZE - j, SIZE - i]
    return image


# random pixels

def splitmix64(seed):
    state = seed & 0xFFFFFFFFFFFFFFFF
    while True:
        state = (state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        yield z ^ (z >> 31)


def random_image(seed):
    words = splitmix64(seed)
    data = b"".join(next(words).to_bytes(8, "little") for _ in range(SIZE * SIZE // 8))
    return np.frombuffer(data, dtype=np.uint8).reshape(SIZE, SIZE).copy()


# power virus

def bilinear_matrix(x, y):
    # rows: sample points, columns: pixels, entries: weight of the pixel in 1/65536
    x = np.asarray(x, dtype=np.int64).ravel()
    y = np.asarray(y, dtype=np.int64).ravel()
    x0 = x >> 8
    y0 = y >> 8
    fx = x & 255
    fy = y & 255
    matrix = np.zeros((x.size, SIZE * SIZE))
    rows = np.arange(x.size)
    for di, dj, weight in ((0, 0, (256 - fx) * (256 - fy)), (1, 0, fx * (256 - fy)),
                           (0, 1, (256 - fx) * fy), (1, 1, fx * fy)):
        i = x0 + di
        j = y0 + dj
        inside = (i >= 0) & (i < SIZE) & (j >= 0) & (j < SIZE)
        np.add.at(matrix, (rows[inside], (j * SIZE + i)[inside]), weight[inside] / 65536)
    return matrix


def virus_constraints():
    x, y = model.polar_points(CENTRE & 0xFFFF, CENTRE >> 16)
    samples = bilinear_matrix(x, y) * 16
    angular = samples.reshape(model.ANGLES, model.RADII, SIZE * SIZE).sum(axis=1)
    angular -= angular.mean(axis=0)

    pixels = np.arange(SIZE * SIZE)
    rows = np.zeros((SIZE, SIZE * SIZE))
    rows[pixels // SIZE, pixels] = 16
    columns = np.zeros((SIZE, SIZE * SIZE))
    columns[pixels % SIZE, pixels] = 16
    rows -= rows.mean(axis=0)
    columns -= columns.mean(axis=0)

    sign = np.where(np.arange(model.ANGLES) % 2 == 0, 1.0, -1.0)
    gradient = np.concatenate([angular * sign[:, None], rows * sign[:SIZE, None], columns * sign[:SIZE, None]])
    target = np.full(gradient.shape[0], 32768.0 * 1.03)
    target[model.ANGLES:] *= 1 << (VIRUS_SHIFT >> 8)
    return gradient, target


def virus_image():
    # all 256 normalized angular values on two levels whose 16-bit words are complements, so
    # that nearly every bit of the profile operand toggles, with the rows and columns held at
    # full scale. a relaxed solution comes first, then single-pixel steps on the exact profile.
    gradient, target = virus_constraints()
    angular = gradient[:model.ANGLES]
    projections = gradient[model.ANGLES:]
    level = np.where(np.arange(model.ANGLES) % 2 == 0, VIRUS_LEVEL, VIRUS_LEVEL + 1).astype(float)

    # the mean is rounded down, so the normalized values sum to 0 to 255, where 128 complement
    # pairs would sum to -128. angle 0 is raised by 256 to centre the sum, at one bit on each side.
    level[0] += 256
    limit = np.linalg.norm(angular, 2) ** 2 + np.linalg.norm(projections, 2) ** 2
    pixels = np.where(angular.sum(axis=0) > 0, 255.0, 0.0)
    start = pixels.copy()
    momentum = 1.0
    for iteration in range(VIRUS_ITERATIONS):
        shortfall = np.clip(target[model.ANGLES:] - projections @ start, 0, None)
        ascent = angular.T @ (level - angular @ start) + projections.T @ shortfall
        moved = np.clip(start + ascent / limit, 0, 255)
        next_momentum = (1 + math.sqrt(1 + 4 * momentum * momentum)) / 2
        start = moved + (momentum - 1) / next_momentum * (moved - pixels)
        pixels = moved
        momentum = next_momentum

    image = np.floor(pixels + 0.5).astype(np.int64)
    norms = (angular * angular).sum(axis=0)
    cx = CENTRE & 0xFFFF
    cy = CENTRE >> 16
    for _ in range(VIRUS_ROUNDS):
        profile = model.angular_profile(image.reshape(SIZE, SIZE), cx, cy)
        normalized = model.normalize(profile, model.mean(profile, 8), VIRUS_SHIFT & 31)
        error = level - normalized * np.where(np.arange(model.ANGLES) % 2 == 0, 1, -1)
        if not error.any():
            break
        pull = angular.T @ error
        for _ in range(VIRUS_STEPS):
            direction = np.sign(pull)
            gain = 2 * np.abs(pull) - norms
            gain[((direction > 0) & (image >= 255)) | ((direction < 0) & (image <= 0))] = -1
            chosen = int(np.argmax(gain))
            if gain[chosen] <= 0:
                break
            image[chosen] += int(direction[chosen])
            error -= angular[:, chosen] * direction[chosen]
            pull -= (angular.T @ angular[:, chosen]) * direction[chosen]

    return image.astype(np.uint8).reshape(SIZE, SIZE)


def lag_reference(image, angular_roll, row_roll, column_roll, shift=EDGE_SHIFT):
    # the image's own profiles, rolled so that each peak falls on a chosen lag
    own = model.process_frame(image, np.zeros(512), CENTRE, shift)
    angular = np.roll(own.angular, angular_roll)
    turned = model.process_frame(image, np.concatenate([angular, own.rows, own.columns]) & 0xFFFFFFFF, CENTRE, shift)
    rows, columns = model.projections(image, CENTRE & 0xFFFF, CENTRE >> 16, turned.rot)
    return np.concatenate([angular, np.roll(rows, row_roll), np.roll(columns, column_roll)]).astype(np.int64) & 0xFFFFFFFF


def offset_reference(reference):
    words = model.signed32(reference).copy()
    words[:256] += ANGLE_OFFSET
    words[256:384] += ROW_OFFSET
    words[384:] += COLUMN_OFFSET
    return words & 0xFFFFFFFF


def virus_reference():
    alternating = np.where(np.arange(256) % 2 == 0, 0x10000, -0x10000)
    return np.concatenate([alternating, alternating[:SIZE], alternating[:SIZE]]) & 0xFFFFFFFF


# file formats

def hex_lines(values, digits):
    return "".join(f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)


def image_text(image):
    words = image.reshape(SIZE * model.BEATS, 4).astype(np.uint32)
    words = words[:, 0] | words[:, 1] << 8 | words[:, 2] << 16 | words[:, 3] << 24
    return hex_lines(words, 8)


def expected_text(result):
    record = model.pack_record(result.rot, result.tx, result.ty, result.peak)
    return f"{record:016x}\n" + hex_lines(result.angular, 8) + hex_lines(result.rows, 8) + hex_lines(result.columns, 8)


def stream_text(beats):
    words = [tuser << 33 | tlast << 32 | data for data, tuser, tlast in beats]
    return f"{len(words):08x}\n" + hex_lines(words, 9)


# stream errors

def frame_lines(image):
    beats = list(model.frame_beats(image))
    return [beats[y * model.BEATS:(y + 1) * model.BEATS] for y in range(SIZE)]


def err_short_beats(image):
    lines = frame_lines(image)
    lines[5] = lines[5][:19] + [(lines[5][19][0], 0, 1)]
    lines[40][10] = (lines[40][10][0], 0, 1)
    return [beat for line in lines for beat in line]


def err_long_beats(image):
    lines = frame_lines(image)
    lines[10][31] = (lines[10][31][0], 0, 0)
    lines[10] += [(0xFFFFFFFF, 0, 0)] * 7 + [(0xFFFFFFFF, 0, 1)]
    lines[70][31] = (lines[70][31][0], 0, 0)

    # one more line, since the missing tlast joins two lines into one
    lines.append([(0x80808080, 0, int(b == model.BEATS - 1)) for b in range(model.BEATS)])
    return [beat for line in lines for beat in line]


def err_tuser_beats(dropped, image):
    beats = [(0x01010101 * (k + 1), 0, 0) for k in range(5)]
    beats += list(model.frame_beats(dropped))[:60 * model.BEATS + 10]
    beats += list(model.frame_beats(image))
    return beats


def midword_short_beats(image):
    lines = frame_lines(image)
    for line, last in ((9, 5), (20, 2), (33, 0)):
        lines[line] = lines[line][:last] + [(lines[line][last][0], 0, 1)]
    return [beat for line in lines for beat in line]


def midword_long_beats(image):
    lines = frame_lines(image)
    for line, extra in ((12, 3), (127, 2)):
        lines[line][31] = (lines[line][31][0], 0, 0)
        lines[line] += [(0xA5A5A5A5 ^ (0x01010101 * k), 0, int(k == extra - 1)) for k in range(extra)]
    return [beat for line in lines for beat in line]


def midword_cut_beats(cut, image, beat):
    # the cut frame up to beat 12 + k of the cut line, then a frame whose cut
    # line ends before the cut word
    count = CUT_LINE * model.BEATS + 4 * CUT_WORD + beat + 1
    lines = frame_lines(image)
    lines[CUT_LINE] = lines[CUT_LINE][:4 * CUT_WORD - 1] + [(lines[CUT_LINE][4 * CUT_WORD - 1][0], 0, 1)]
    return list(model.frame_beats(cut))[:count] + [beat for line in lines for beat in line]


def read_table(files):
    # reads per bank that the model gives for every centre of the cases, pass 1
    # and then pass 2 at each rotation
    centres = sorted({int(text.split()[0], 16) for name, text in files.items() if name.endswith(".cfg")})
    values = [len(centres)]
    for centre in centres:
        cx = centre & 0xFFFF
        cy = centre >> 16
        values.append(centre)
        values += list(model.store_reads(cx, cy, 0)[0])
        for rot in range(model.ANGLES):
            values += list(model.store_reads(cx, cy, rot)[1])
    return hex_lines(values, 8)


# cases

def generate():
    files = {}
    records = {}

    def add(name, image, reference, centre, shift):
        result = model.process_frame(image, reference, centre, shift)
        files[f"{name}.img"] = image_text(image)
        files[f"{name}.ref"] = hex_lines(reference, 8)
        files[f"{name}.cfg"] = hex_lines([centre, shift], 8)
        files[f"{name}.exp"] = expected_text(result)
        records[name] = result
        return result

    def add_stream(name, beats, reference, centre, shift, preload):
        outcome = model.write_stream(beats, preload)
        files[f"{name}.stream"] = stream_text(beats)
        files[f"{name}.ref"] = hex_lines(reference, 8)
        files[f"{name}.cfg"] = hex_lines([centre, shift], 8)
        single = len(outcome.frames) == 1
        for number, frame in enumerate(outcome.frames, 1):
            result = model.process_frame(frame.image, reference, centre, shift)
            result.err = frame.err
            label = name if single else f"{name}.{number}"
            files[f"{label}.exp"] = expected_text(result)
            records[label] = result
        return outcome

    edge = render(wafer_scene)
    reference = model.reference_from(model.process_frame(edge, np.zeros(512), CENTRE, EDGE_SHIFT))
    add("edge_r0", edge, reference, CENTRE, EDGE_SHIFT)
    rand0 = random_image(0x5A4B0000)
    add("rand0", rand0, reference, CENTRE, EDGE_SHIFT)
    add("rand1", random_image(0x5A4B0001), reference, CENTRE, EDGE_SHIFT)
    add("rand2", random_image(0x5A4B0002), reference, CENTRE, EDGE_SHIFT)

    edge_r9 = render(wafer_scene, 9)
    edge_r200_t = render(wafer_scene, 200, (3, -5))
    add("edge_r9", edge_r9, reference, CENTRE, EDGE_SHIFT)
    add("edge_r200_t", edge_r200_t, reference, CENTRE, EDGE_SHIFT)
    add("edge_r100", render(wafer_scene, 100), reference, CENTRE, EDGE_SHIFT)

    off_centre = centre_word(*OFF_CENTRE)
    off_reference = model.reference_from(
        model.process_frame(render(wafer_scene, 0, centre=OFF_CENTRE), np.zeros(512), off_centre, EDGE_SHIFT))
    add("edge_offc", render(wafer_scene, 37, centre=OFF_CENTRE), off_reference, off_centre, EDGE_SHIFT)

    symmetric = make_symmetric(render(symmetric_scene))
    tie_reference = model.reference_from(model.process_frame(symmetric, np.zeros(512), CENTRE, EDGE_SHIFT))
    add("tie", make_symmetric(render(symmetric_scene, 30)), tie_reference, CENTRE, EDGE_SHIFT)

    # extreme reference words check the 33-bit difference and saturation both ways
    split = render(split_scene)
    sat_reference = model.reference_from(model.process_frame(split, np.zeros(512), CENTRE, SAT_SHIFT))
    sat_reference[[3, 130, 256 + 20, 384 + 90]] = 0x7FFFFFFF
    sat_reference[[4, 131, 256 + 21, 384 + 91]] = 0x80000000
    add("sat", render(split_scene, 9), sat_reference, CENTRE, SAT_SHIFT)

    add("ref_offset", edge_r200_t, offset_reference(reference), CENTRE, EDGE_SHIFT)

    # peaks on the first and last lags, and beyond the last one
    lag_images = [random_image(0x5A4B0030 + k) for k in range(3)]
    add("lag_ends", lag_images[0], lag_reference(lag_images[0], -1, 32, -32), CENTRE, EDGE_SHIFT)
    add("lag_ends_b", lag_images[1], lag_reference(lag_images[1], -128, -32, 32), CENTRE, EDGE_SHIFT)
    add("lag_beyond", lag_images[2], lag_reference(lag_images[2], -64, 33, 35, SPLIT_SHIFT), CENTRE, SPLIT_SHIFT)
    add("corner", random_image(0x5A4B0040), reference, centre_word(*CORNER), CORNER_SHIFT)

    virus = virus_image()
    add("virus", virus, virus_reference(), CENTRE, VIRUS_SHIFT)
    add("wl_rand0", random_image(0x5A4B0010), virus_reference(), CENTRE, VIRUS_SHIFT)
    add("wl_rand1", random_image(0x5A4B0011), virus_reference(), CENTRE, VIRUS_SHIFT)

    preload = [edge, rand0]
    add_stream("err_short", err_short_beats(edge_r9), reference, CENTRE, EDGE_SHIFT, preload)
    add_stream("err_long", err_long_beats(edge_r200_t), reference, CENTRE, EDGE_SHIFT, preload)
    add_stream("err_tuser", err_tuser_beats(random_image(0x5A4B0020), edge_r9), reference, CENTRE, EDGE_SHIFT, preload)

    # store hazards, each frame against its own profiles so that the rotation is 0
    word_centre = centre_word(*WORD_CENTRE)
    for index, label in enumerate("abc"):
        image = random_image(0x5A4B0050 + index)
        image[127, 127] = WORD_PIXELS[index]
        own = model.reference_from(model.process_frame(image, np.zeros(512), word_centre, EDGE_SHIFT))
        add(f"word_{label}", image, own, word_centre, EDGE_SHIFT)

    add_stream("midword_short", midword_short_beats(random_image(0x5A4B0060)), reference, CENTRE, EDGE_SHIFT, preload)
    add_stream("midword_long", midword_long_beats(random_image(0x5A4B0061)), reference, CENTRE, EDGE_SHIFT, preload)
    for beat in range(4):
        add_stream(f"midword_cut{beat}", midword_cut_beats(random_image(0x5A4B0001), random_image(0x5A4B0062), beat),
                   reference, CENTRE, EDGE_SHIFT, preload)
    return files, records


def main(arguments):
    target = Path(arguments[0]) if arguments else model.CASE_DIR
    start = time.time()
    files, records = generate()
    target.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(files.items()):
        (target / name).write_text(text)
    (target / "store_reads.tab").write_text(read_table(files))
    for name, result in records.items():
        print(f"{name:14s} {result.record:016x} rot {result.rot:3d} tx {result.tx:3d} ty {result.ty:3d} err {result.err} peak {result.peak & 0xFFFFFFFF:08x}")
    print(f"{len(files)} files in {target}, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
