"""Writes the test vectors in tests/cases/ from the reference model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prm_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
PX = 4096


def stripe(rows, dose_of):
    beats = []
    for row in range(rows):
        for k in range(64):
            doses = tuple(dose_of(row, 8 * k + lane) for lane in range(8))
            beats.append((doses, k == 63, k == 63 and row == rows - 1))
    return beats


def random_doses(rng, low=0, high=255):
    return lambda row, column: rng.randint(low, high)


def uniform_image(ox, oy):
    return [(ox, oy)] * 512


def steady_image():
    return uniform_image(PX // 4, round(0.3 * PX))


def smooth_image(ax, ay, phase):
    image = []
    for beam in range(512):
        ox = ax * math.sin(2 * math.pi * 1.3 * beam / 512 + phase) + 0.12 * math.cos(2 * math.pi * beam / 97)
        oy = ay * math.cos(2 * math.pi * 0.9 * beam / 512 + phase) + 0.18 * math.sin(2 * math.pi * beam / 131 + 1.0)
        image.append((round(ox * PX), round(oy * PX)))
    return image


def drift_trace(count, start, seed):
    rng = random.Random(seed)
    samples = []
    for row in range(count):
        x = start[0] + 25 * row + rng.randint(-60, 60)
        y = start[1] - 18 * row + rng.randint(-60, 60)
        samples.append((x, y))
    return samples


# Workload

def workload_doses(rng, rows):
    """A rasterized layout: rectangles with edges on 1/16 px, and a line grating."""
    field = [[0] * 512 for _ in range(rows)]

    def paint(x0, x1, y0, y1, level):
        for row in range(max(0, y0 // 16), min(rows, (y1 + 15) // 16)):
            cover_y = min(y1, 16 * row + 16) - max(y0, 16 * row)
            for column in range(max(0, x0 // 16), min(512, (x1 + 15) // 16)):
                cover_x = min(x1, 16 * column + 16) - max(x0, 16 * column)
                dose = (level * cover_x * cover_y + 128) // 256
                field[row][column] = max(field[row][column], dose)

    for _ in range(70):
        width = rng.randint(16 * 2, 16 * 60)
        height = rng.randint(16 * 2, 16 * 30)
        x0 = rng.randint(-16 * 10, 16 * 512)
        y0 = rng.randint(-16 * 10, 16 * rows)
        paint(x0, x0 + width, y0, y0 + height, rng.choice((255, 255, 255, 200, 160)))

    pitch = 16 * 6
    for x0 in range(16 * 300, 16 * 420, pitch):
        paint(x0 + 5, x0 + 5 + 52, 16 * 20, 16 * (rows - 20), 255)
    return lambda row, column: field[row][column]


def workload_trace(count):
    samples = []
    for row in range(count):
        x = -1400 + 15 * row + 180 * math.sin(2 * math.pi * row / 11)
        y = 1000 - 10 * row + 140 * math.sin(2 * math.pi * row / 7 + 0.5)
        samples.append((round(x), round(y)))
    return samples


def case_workload():
    rng = random.Random(1101)
    beats = stripe(96, workload_doses(rng, 96)) + stripe(96, workload_doses(rng, 96))
    return beats, workload_trace(192), [smooth_image(0.35, 0.40, 0.4)]


def case_steady():
    rng = random.Random(1102)
    return stripe(104, random_doses(rng, 1, 255)), [(0, 0)] * 104, [steady_image()]


# Directed cases

def case_conflict():
    image = steady_image()

    def place(k, values):
        for lane, oy in enumerate(values):
            image[8 * k + lane] = (0, oy)

    two = [-3 * PX // 4] * 4 + [5 * PX // 4] * 4
    three = [-2 * PX] * 3 + [0] * 3 + [3 * PX // 2] * 2
    odd_only = [-PX] * 4 + [PX] * 4
    for k in (5, 20, 22, 40, 62):
        place(k, two)
    for k in (10, 21, 23, 63):
        place(k, three)
    place(30, odd_only)

    rng = random.Random(1103)
    return stripe(12, random_doses(rng, 1, 255)), [(0, 0)] * 12, [image]


def case_clamp_edge():
    rng = random.Random(1104)
    image = smooth_image(0.3, 0.3, 1.1)
    edge_left = [-32768, -3 * PX, -2 * PX - 1, -2 * PX, -2 * PX + 1, -PX, 0, 2 * PX]
    edge_right = [2 * PX - 1, 2 * PX, 2 * PX + 1, 3 * PX, 32767, -2 * PX, PX, PX // 2]
    rows_y = [-32768, -9000, -2 * PX - 1, -2 * PX, 2 * PX, 2 * PX + 1, 9000, 32767]
    for lane in range(8):
        image[lane] = (edge_left[lane], image[lane][1])
        image[504 + lane] = (edge_right[lane], image[504 + lane][1])
        image[100 + lane] = (image[100 + lane][0], rows_y[lane])
        image[300 + lane] = (10000 * (1 if lane & 1 else -1), 10000 * (1 if lane & 2 else -1))
        image[8 + lane] = (rows_y[lane], edge_right[lane])
    samples = [
        (0, 0), (3 * PX, -3 * PX), (-3 * PX, 3 * PX), (32767, -32768),
        (-32768, 32767), (2 * PX, -2 * PX), (-2 * PX, 2 * PX), (0, 0),
        (32767, -32768), (-32768, 32767), (0, 0), (PX, -PX), (-9000, 9000), (100, -100),
    ]
    beats = stripe(8, random_doses(rng, 1, 255)) + stripe(6, random_doses(rng, 1, 255))
    return beats, samples, [image]


def case_short():
    rng = random.Random(1105)
    beats = []
    for rows in (1, 2, 3):
        beats += stripe(rows, random_doses(rng))
    return beats, drift_trace(6, (-900, 700), 1105), [smooth_image(0.45, 0.55, 2.0)]


def case_marks():
    rng = random.Random(1106)
    beats = stripe(5, random_doses(rng)) + stripe(4, random_doses(rng))

    def mark(row, k, row_last, stripe_last):
        doses = beats[64 * row + k][0]
        beats[64 * row + k] = (doses, row_last, stripe_last)

    mark(0, 10, True, False)
    mark(1, 63, False, False)
    mark(2, 30, False, True)
    mark(3, 5, True, True)
    mark(4, 63, False, True)
    for k in range(63):
        mark(7, k, True, False)
    mark(8, 0, False, True)
    return beats, drift_trace(9, (300, -500), 1106), [smooth_image(0.3, 0.35, 0.2)]


def case_maps():
    rng = random.Random(1107)
    beats = stripe(5, random_doses(rng)) + stripe(4, random_doses(rng)) + stripe(6, random_doses(rng))
    scattered = [(rng.randint(-6 * PX // 4, 6 * PX // 4), rng.randint(-6 * PX // 4, 6 * PX // 4)) for _ in range(512)]
    images = [smooth_image(0.35, 0.4, 0.4), smooth_image(-0.6, -0.5, 2.9), scattered]
    return beats, drift_trace(15, (0, 0), 1107), images


def case_overhang():
    beats = stripe(64, lambda row, column: 255) + stripe(64, lambda row, column: 255)
    return beats, [(0, 0)] * 128, [uniform_image(0, PX // 2)]


def case_small():
    rng = random.Random(1109)
    image = [(rng.randint(-PX, PX), rng.randint(-PX, PX)) for _ in range(512)]
    samples = [(rng.randint(-PX // 2, PX // 2), rng.randint(-PX // 2, PX // 2)) for _ in range(6)]
    return stripe(6, random_doses(rng)), samples, [image]


CASES_BUILT = {
    "workload": (case_workload, "Two stripes of 96 rows: synthetic layout, stage trace with drift and vibration, smooth beam offsets."),
    "steady": (case_steady, "One stripe of 104 rows at offset x +0.25 px, y +0.3 px for every beam, no stage error."),
    "conflict": (case_conflict, "Beats landing on two and three rows of one parity, singly and back to back."),
    "clamp_edge": (case_clamp_edge, "Offsets and stage errors beyond 2 px on both axes and signs, edge columns and rows."),
    "short": (case_short, "Stripes of 1, 2 and 3 rows back to back."),
    "marks": (case_marks, "Wrong row and stripe marks in two stripes."),
    "maps": (case_maps, "Three stripes, each served by its own map image."),
    "overhang": (case_overhang, "Two stripes of 64 rows, doses 255, dy +0.5 px: row 0 of each stripe reads 128."),
    "small": (case_small, "One stripe of 6 rows of random data."),
}


def main(names):
    for name in names or CASES_BUILT:
        build, title = CASES_BUILT[name]
        beats, samples, images = build()
        result = model.write_case(os.path.join(CASES, name), beats, samples, images, title)
        print(f"{name}: {result.beats} beats, {result.rows_in} rows, {result.stripes} stripes, "
              f"{result.counters['rows_out']} rows out, passes {result.passes}, "
              f"conflict beats {result.conflict_beats}, counters {result.counters}")


if __name__ == "__main__":
    main(sys.argv[1:])
