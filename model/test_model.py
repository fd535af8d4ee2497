"""Hand-computed checks of the reference model."""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prm_model as model

PX = 4096
ZERO = (0, 0)


def one_stripe(rows, dose_of):
    beats = []
    for row in range(rows):
        for k in range(64):
            doses = tuple(dose_of(row, 8 * k + lane) for lane in range(8))
            beats.append((doses, k == 63, k == 63 and row == rows - 1))
    return beats


def pixel(result, row, column):
    beat = result.outs[64 * row + column // 8]
    return beat[0][column % 8]


class Displacement(unittest.TestCase):
    def test_rounding_half_up(self):
        # 128/4096 px is exactly half of 1/16 px
        self.assertEqual(model.displacement(128, 0, 0, 0), (1, False))
        self.assertEqual(model.displacement(127, 0, 0, 0), (0, False))
        self.assertEqual(model.displacement(-128, 0, 0, 0), (0, False))
        self.assertEqual(model.displacement(-129, 0, 0, 0), (-1, False))
        self.assertEqual(model.displacement(PX // 4, 0, 0, 0), (4, False))
        self.assertEqual(model.displacement(-PX // 4, 0, 0, 0), (-4, False))

    def test_clamp(self):
        self.assertEqual(model.displacement(2 * PX, 0, 0, 0), (32, False))
        self.assertEqual(model.displacement(2 * PX + 1, 0, 0, 0), (32, True))
        self.assertEqual(model.displacement(-2 * PX, 0, 0, 0), (-32, False))
        self.assertEqual(model.displacement(-2 * PX - 1, 0, 0, 0), (-32, True))
        self.assertEqual(model.displacement(32767, 32767, -32768, 0), (32, True))
        self.assertEqual(model.displacement(-32768, -32768, 0, 0), (-32, True))

    def test_interpolation_across_row(self):
        # one pixel of stage error spread over the row
        self.assertEqual(model.displacement(0, 0, PX, 0), (0, False))
        self.assertEqual(model.displacement(0, 0, PX, 256), (8, False))
        self.assertEqual(model.displacement(0, 0, PX, 511), (16, False))

    def test_widest_sum_is_not_clamped(self):
        # -2^25 + 65535 * 511 = -66047, so the clamp must see the full sum
        self.assertEqual(model.displacement(-32768, -32768, 32767, 511), (-1, False))
        self.assertEqual(model.displacement(32767, 32767, -32768, 511), (0, False))


class Shares(unittest.TestCase):
    def test_centre(self):
        shares, clamp_x, clamp_y = model.pixel_shares(200, 100, 3, ZERO, ZERO, ZERO)
        self.assertEqual(shares, [(100, 3, 3200)])
        self.assertFalse(clamp_x or clamp_y)
        self.assertEqual(model.output_dose(3200), 200)

    def test_fractions(self):
        shares, _, _ = model.pixel_shares(100, 100, 3, (PX // 4, PX // 2), ZERO, ZERO)
        self.assertEqual(shares, [(100, 3, 600), (101, 3, 200), (100, 4, 600), (101, 4, 200)])

    def test_negative_fraction(self):
        # dy = -4/16 is row -1 at fy = 12
        shares, _, _ = model.pixel_shares(16, 100, 3, (0, -PX // 4), ZERO, ZERO)
        self.assertEqual(shares, [(100, 2, 64), (100, 3, 192)])

    def test_share_rounding(self):
        self.assertEqual(model.share(1, 8), 1)
        self.assertEqual(model.share(1, 7), 0)
        self.assertEqual(model.share(255, 256), 4080)
        self.assertEqual(model.share(255, 128), 2040)

    def test_zero_share_makes_no_request(self):
        # fx = 8, fy = 15: weights 8, 8, 120, 120, so dose 1 keeps only two shares
        shares, _, _ = model.pixel_shares(1, 100, 3, (PX // 2, 15 * PX // 16), ZERO, ZERO)
        self.assertEqual(shares, [(100, 3, 1), (101, 3, 1), (100, 4, 8), (101, 4, 8)])
        shares, _, _ = model.pixel_shares(1, 100, 3, (PX // 2 + 256, 15 * PX // 16), ZERO, ZERO)
        self.assertEqual([s for s in shares if s[1] == 3], [(101, 3, 1)])

    def test_output_rounding_and_limit(self):
        self.assertEqual(model.output_dose(7), 0)
        self.assertEqual(model.output_dose(8), 1)
        self.assertEqual(model.output_dose(16359), 1022)
        self.assertEqual(model.output_dose(16360), 1023)
        self.assertEqual(model.output_dose(70000), 1023)


class Stream(unittest.TestCase):
    def test_centred_stripe_passes_doses(self):
        beats = one_stripe(3, lambda row, column: (row * 37 + column) & 0xFF)
        result = model.run(beats, [ZERO] * 3, [[ZERO] * 512])
        for row in range(3):
            for column in (0, 17, 511):
                self.assertEqual(pixel(result, row, column), (row * 37 + column) & 0xFF)
        self.assertEqual(result.counters["rows_out"], 3)
        self.assertEqual(result.counters["dropped"], 0)
        self.assertEqual(len(result.outs), 192)
        self.assertEqual([o[1:] for o in result.outs[-2:]], [(False, False), (True, True)])
        self.assertEqual(result.outs[63][1:], (True, False))

    def test_first_row_of_stripe_is_flat(self):
        # the second stripe's sample x = +1 px moves every pixel of its row one
        # column east, with nothing taken from the first stripe's sample
        beats = one_stripe(1, lambda row, column: 50) * 2
        result = model.run(beats, [ZERO, (PX, 0)], [[ZERO] * 512])
        self.assertEqual(pixel(result, 0, 0), 50)
        self.assertEqual(pixel(result, 1, 0), 0)
        self.assertEqual(pixel(result, 1, 1), 50)
        self.assertEqual(pixel(result, 1, 511), 50)
        self.assertEqual(result.counters["dropped"], 1)

    def test_point_saturates(self):
        # rows 3 to 7, beams 0 to 4 all land on column 2 of row 5: 16 shares
        # of 4080 and 9 of 32 sum to 65568, which would wrap to 32
        def dose(row, column):
            if 3 <= row <= 7 and column < 5:
                return 255 if (row - 3) * 5 + column < 16 else 2
            return 0

        image = [ZERO] * 512
        for beam in range(5):
            image[beam] = ((2 - beam) * PX, 0)
        samples = [ZERO, ZERO, (0, 2 * PX), (0, PX), ZERO, (0, -PX),
                   (0, -2 * PX), (0, -2 * PX), ZERO, ZERO]
        result = model.run(one_stripe(10, dose), samples, [image])
        self.assertEqual(pixel(result, 5, 2), 1023)
        self.assertEqual(result.counters["clamp_x"] + result.counters["clamp_y"], 0)
        self.assertEqual(result.counters["dropped"], 0)

    def test_overhang_cleared_between_stripes(self):
        beats = one_stripe(2, lambda row, column: 255) + one_stripe(1, lambda row, column: 255)
        result = model.run(beats, [ZERO] * 3, [[(0, PX // 2)] * 512])
        self.assertEqual(pixel(result, 0, 7), 128)
        self.assertEqual(pixel(result, 1, 7), 255)
        self.assertEqual(pixel(result, 2, 7), 128)
        self.assertEqual(result.counters["dropped"], 1024)
        self.assertEqual(result.row_ids, [0, 1, 4])
        self.assertEqual(result.outs[127][1:], (True, True))
        self.assertEqual(result.outs[191][1:], (True, True))

    def test_marks(self):
        beats = one_stripe(3, lambda row, column: 1)
        beats[10] = (beats[10][0], True, False)
        beats[127] = (beats[127][0], False, False)
        beats[130] = (beats[130][0], False, True)
        beats[191] = (beats[191][0], False, True)
        result = model.run(beats, [ZERO] * 3, [[ZERO] * 512])
        self.assertEqual(result.counters["mark_errors"], 4)
        self.assertEqual(result.stripes, 1)
        self.assertEqual(result.counters["rows_out"], 3)

    def test_rows_wait_for_two_later_rows(self):
        beats = one_stripe(5, lambda row, column: 9)[:4 * 64 + 10]
        result = model.run(beats, [ZERO] * 5, [[ZERO] * 512])
        self.assertEqual(result.counters["rows_out"], 2)

    def test_missing_sample_is_an_error(self):
        with self.assertRaises(model.ModelError):
            model.run(one_stripe(2, lambda row, column: 1), [ZERO], [[ZERO] * 512])

    def test_passes(self):
        image = [(PX // 4, 1229)] * 512
        for lane in range(8):
            image[40 + lane] = (0, -3 * PX // 4 if lane < 4 else 5 * PX // 4)
            image[80 + lane] = (0, (-2 * PX, -2 * PX, -2 * PX, 0, 0, 0, 3 * PX // 2, 3 * PX // 2)[lane])
        result = model.run(one_stripe(3, lambda row, column: 255), [ZERO] * 3, [image])
        # beat 10 loses its row -2 share in rows 0 and 1, so it takes three passes only in row 2
        self.assertEqual(result.passes, 3 * 64 + 7)
        self.assertEqual(result.conflict_beats, 6)


class Files(unittest.TestCase):
    def test_round_trip(self):
        image = [((beam * 37) % 4000 - 2000, (beam * 53) % 4000 - 2000) for beam in range(512)]
        beats = one_stripe(3, lambda row, column: (row * 7 + column * 3) & 0xFF)
        with tempfile.TemporaryDirectory() as folder:
            model.write_case(folder, beats, [(100, -300), (-5, 7), (2000, -2000)], [image], "round trip")
            self.assertEqual(model.check_case(folder), [])
            with open(os.path.join(folder, "out.hex")) as handle:
                lines = handle.read().split()
            lines[5] = f"{int(lines[5], 16) ^ 1:021x}"
            with open(os.path.join(folder, "out.hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            self.assertNotEqual(model.check_case(folder), [])


if __name__ == "__main__":
    unittest.main()
