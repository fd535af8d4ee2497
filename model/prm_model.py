"""Bit-exact reference model of the Berneray-PRM pixel remapper."""

import os
import sys

COLUMNS = 512
BEATS_PER_ROW = 64
LANES = 8
CLAMP = 1 << 22
ACC_MAX = 65535
DOSE_MAX = 1023


class ModelError(Exception):
    pass


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def check_signed16(value, what):
    if not -32768 <= value <= 32767:
        raise ModelError(f"{what} {value} is not a signed 16-bit value")


def displacement(offset, previous, current, column):
    """Return (d, clamped): d in 1/16 px, from offset and samples in 1/4096 px."""
    total = 512 * offset + 512 * previous + (current - previous) * column
    clamped = False
    if total > CLAMP:
        total = CLAMP
        clamped = True
    elif total < -CLAMP:
        total = -CLAMP
        clamped = True
    return (total + (1 << 16)) >> 17, clamped


def weights(fx, fy):
    """Bilinear weights indexed by a + 2b (a: column +1, b: row +1)."""
    return (
        (16 - fx) * (16 - fy),
        fx * (16 - fy),
        (16 - fx) * fy,
        fx * fy,
    )


def share(dose, weight):
    return (dose * weight + 8) >> 4


def output_dose(accumulator):
    return min(DOSE_MAX, (min(ACC_MAX, accumulator) + 8) >> 4)


def pixel_shares(dose, column, stripe_row, offset, previous, current):
    """Shares of one pixel as a list of (column, stripe_row, share), plus clamp flags.

    Zero shares are left out, because they make no request."""
    dx, clamp_x = displacement(offset[0], previous[0], current[0], column)
    dy, clamp_y = displacement(offset[1], previous[1], current[1], column)
    ix = column + (dx >> 4)
    iy = stripe_row + (dy >> 4)
    result = []
    for index, weight in enumerate(weights(dx & 15, dy & 15)):
        value = share(dose, weight)
        if value:
            result.append((ix + (index & 1), iy + (index >> 1), value))
    return result, clamp_x, clamp_y


def bank_of(row_id, word):
    return 4 * (row_id & 1) + (word & 3)


def address_of(row_id, word):
    return 32 * ((row_id >> 1) & 3) + (word >> 2)


def beat_passes(k, stripe_row, row_id, targets):
    """Passes of one beat from the stripe rows its kept shares reach.

    Raises if one pass would ask a bank for two words, which the footprint
    argument of the specification rules out."""
    relative = sorted({row - stripe_row for row, _ in targets})
    same = [r for r in relative if r % 2 == 0]
    other = [r for r in relative if r % 2 != 0]
    passes = max(1, len(same), len(other))
    for index in range(passes):
        rows = [group[index] for group in (same, other) if index < len(group)]
        used = {}
        for row, column in targets:
            if row - stripe_row not in rows:
                continue
            word = column // 4
            bank = bank_of(row_id + row - stripe_row, word)
            if used.setdefault(bank, word) != word:
                raise ModelError(f"beat {k} asks bank {bank} for two words in one pass")
    for _, column in targets:
        if not 2 * k - 1 <= column // 4 <= 2 * k + 2:
            raise ModelError(f"beat {k} reaches column {column}, outside its four words")
    return passes


class Result:
    def __init__(self):
        self.outs = []
        self.counters = {
            "clamp_x": 0,
            "clamp_y": 0,
            "dropped": 0,
            "mark_errors": 0,
            "rows_out": 0,
        }
        self.beats = 0
        self.rows_in = 0
        self.stripes = 0
        self.passes = 0
        self.conflict_beats = 0
        self.row_ids = []


def run(beats, samples, images):
    """Run the block on an input stream.

    beats: list of (doses, row_last, stripe_last), doses a sequence of eight
    8-bit values for columns 8k to 8k+7.  samples: list of (x, y), one per
    row in stream order.  images: list of maps, each 512 (x, y) beam offsets.
    Stripe s is served by image s, or by the last image when there are fewer.
    Rows that are not final when the stream ends give no output."""
    if not images:
        raise ModelError("no map image")
    for image in images:
        if len(image) != COLUMNS:
            raise ModelError("a map image holds 512 beams")
        for beam, (ox, oy) in enumerate(image):
            check_signed16(ox, f"offset x of beam {beam}")
            check_signed16(oy, f"offset y of beam {beam}")
    for index, (sx, sy) in enumerate(samples):
        check_signed16(sx, f"sample x {index}")
        check_signed16(sy, f"sample y {index}")

    result = Result()
    k = 0
    stripe = 0
    stripe_row = 0
    row_index = 0
    row_id = 0
    next_out = 0
    sums = {}
    counts = {}
    previous = current = None

    def emit(row, last_of_stripe):
        values = sums.pop(row, None) or [0] * COLUMNS
        counts.pop(row, None)
        for beat in range(BEATS_PER_ROW):
            doses = tuple(output_dose(v) for v in values[8 * beat:8 * beat + 8])
            last = beat == BEATS_PER_ROW - 1
            result.outs.append((doses, last, last and last_of_stripe))
        result.counters["rows_out"] += 1
        result.row_ids.append((row_id - stripe_row + row) & 0xFFF)

    for doses, row_last, stripe_last in beats:
        if len(doses) != LANES or any(not 0 <= d <= 255 for d in doses):
            raise ModelError(f"beat {result.beats} needs eight 8-bit doses")
        result.beats += 1

        # marks
        end_of_row = k == BEATS_PER_ROW - 1
        if bool(row_last) != end_of_row or (stripe_last and not end_of_row):
            result.counters["mark_errors"] += 1

        # samples of this row
        if k == 0:
            if row_index >= len(samples):
                raise ModelError(f"row {row_index} has no trace sample")
            current = samples[row_index]
            previous = samples[row_index - 1] if stripe_row > 0 else current
        image = images[min(stripe, len(images) - 1)]

        # lanes
        targets = []
        for lane, dose in enumerate(doses):
            column = 8 * k + lane
            shares, clamp_x, clamp_y = pixel_shares(
                dose, column, stripe_row, image[column], previous, current)
            result.counters["clamp_x"] += clamp_x
            result.counters["clamp_y"] += clamp_y
            for point_column, point_row, value in shares:
                if point_column < 0 or point_column >= COLUMNS or point_row < 0:
                    result.counters["dropped"] += 1
                    continue
                row_sums = sums.setdefault(point_row, [0] * COLUMNS)
                row_sums[point_column] += value
                counts[point_row] = counts.get(point_row, 0) + 1
                targets.append((point_row, point_column))

        # merge passes
        passes = beat_passes(k, stripe_row, row_id, targets)
        result.passes += passes
        result.conflict_beats += passes > 1

        if not end_of_row:
            k += 1
            continue

        # row end
        k = 0
        row_index += 1
        result.rows_in += 1
        if stripe_last:
            for row in range(next_out, stripe_row + 1):
                emit(row, row == stripe_row)
            result.counters["dropped"] += sum(counts.values())
            sums.clear()
            counts.clear()
            result.stripes += 1
            stripe += 1
            stripe_row = 0
            next_out = 0
            row_id = (row_id + 3) & 0xFFF
        else:
            if stripe_row >= 2:
                emit(stripe_row - 2, False)
                next_out = stripe_row - 1
            stripe_row += 1
            row_id = (row_id + 1) & 0xFFF

    return result


# Case file formats

def beat_word(doses, row_last, stripe_last):
    value = 0
    for lane, dose in enumerate(doses):
        value |= dose << (8 * lane)
    return value | (int(row_last) << 64) | (int(stripe_last) << 65)


def out_word(doses, row_last, stripe_last):
    value = 0
    for lane, dose in enumerate(doses):
        value |= dose << (10 * lane)
    return value | (int(row_last) << 80) | (int(stripe_last) << 81)


def sample_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def map_words(image):
    words = []
    for k in range(BEATS_PER_ROW):
        value = 0
        for lane in range(LANES):
            ox, oy = image[8 * k + lane]
            value |= ((oy & 0xFFFF) << 16 | (ox & 0xFFFF)) << (32 * lane)
        words.append(value)
    return words


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder):
    beats = []
    for value in read_hex(os.path.join(folder, "beats.hex")):
        doses = tuple((value >> (8 * lane)) & 0xFF for lane in range(LANES))
        beats.append((doses, bool(value >> 64 & 1), bool(value >> 65 & 1)))
    samples = [(to_signed16(v >> 16), to_signed16(v)) for v in read_hex(os.path.join(folder, "trace.hex"))]
    words = read_hex(os.path.join(folder, "maps.hex"))
    if len(words) % BEATS_PER_ROW:
        raise ModelError("maps.hex must hold whole images of 64 words")
    images = []
    for start in range(0, len(words), BEATS_PER_ROW):
        image = []
        for value in words[start:start + BEATS_PER_ROW]:
            for lane in range(LANES):
                part = value >> (32 * lane)
                image.append((to_signed16(part), to_signed16(part >> 16)))
        images.append(image)
    return beats, samples, images


def meta_lines(result, samples, images):
    lines = [
        f"beats {result.beats}",
        f"samples {len(samples)}",
        f"stripes {result.stripes}",
        f"images {len(images)}",
        f"outs {len(result.outs)}",
    ]
    for key in ("clamp_x", "clamp_y", "dropped", "mark_errors", "rows_out"):
        lines.append(f"{key} {result.counters[key]}")
    lines.append(f"passes {result.passes}")
    lines.append(f"conflict_beats {result.conflict_beats}")
    return lines


def write_case(folder, beats, samples, images, title):
    result = run(beats, samples, images)
    os.makedirs(folder, exist_ok=True)
    files = {
        "beats.hex": [f"{beat_word(*b):017x}" for b in beats],
        "trace.hex": [f"{sample_word(s):08x}" for s in samples],
        "maps.hex": [f"{w:064x}" for image in images for w in map_words(image)],
        "out.hex": [f"{out_word(*o):021x}" for o in result.outs],
        "meta.txt": meta_lines(result, samples, images),
        "README": ["Generated by model/gen_cases.py, do not edit.", title],
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return result


def check_case(folder):
    """Rerun the model on a case folder and compare with its out.hex and meta.txt."""
    beats, samples, images = load_case(folder)
    result = run(beats, samples, images)
    expected = read_hex(os.path.join(folder, "out.hex"))
    got = [out_word(*o) for o in result.outs]
    problems = []
    if got != expected:
        problems.append(f"out.hex differs ({len(got)} beats computed, {len(expected)} in file)")
    with open(os.path.join(folder, "meta.txt")) as handle:
        meta = dict(line.split() for line in handle if line.strip())
    for line in meta_lines(result, samples, images):
        key, value = line.split()
        if meta.get(key) != value:
            problems.append(f"meta {key}: file {meta.get(key)}, model {value}")
    return problems


if __name__ == "__main__":
    status = 0
    for folder in sys.argv[1:]:
        problems = check_case(folder)
        print(f"{folder}: {'ok' if not problems else '; '.join(problems)}")
        status |= bool(problems)
    sys.exit(status)
