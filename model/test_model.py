"""Unit tests of the vdisp reference model, on hand-worked cases."""

import time
import unittest

from model import vdisp_model as vm
from model.vdisp_model import Config


def pixel(disparity, confidence=0, invalid=False):
    return confidence << 8 | (0x80 if invalid else 0) | disparity


BLANK = pixel(0, invalid=True)


def line(pixels, first=False):
    beats = [(tdata, 0, 0) for tdata in pixels]
    beats[-1] = (beats[-1][0], 0, 1)
    if first:
        beats[0] = (beats[0][0], 1, beats[0][2])
    return beats


def short_lines(count, first=True):
    # one invalid beat a line
    beats = []
    for number in range(count):
        beats += line([BLANK], first=first and number == 0)
    return beats


def empty_hist(groups):
    return [[0] * 64 for _ in range(groups)]


def hist_sum(hist):
    return sum(map(sum, hist))


# Shallow road: bin 0 down to row group 60, then bins 1 to 13 for four row
# groups each (61 to 112) and bin 14 for the last seven (113 to 119).
def shallow_profile():
    return [0 if r <= 60 else min(14, (r - 61) // 4 + 1) for r in range(120)]


def road_u(profile):
    # each row group puts 80 pixels of its bin into every column group
    u_hist = empty_hist(128)
    for c in range(128):
        for d in profile:
            u_hist[c][d] = min(255, u_hist[c][d] + 80)
    return u_hist


class Counting(unittest.TestCase):

    def test_last_column_and_disparity(self):
        # disparity 127 -> bin 63, column 1279 -> group 127, row 0 -> group 0
        beats = line([BLANK] * 1279 + [pixel(127)], first=True)
        v_hist, u_hist, flags, complete = vm.count_frame(beats, Config())
        self.assertEqual(v_hist[0][63], 1)
        self.assertEqual(u_hist[127][63], 1)
        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (1, 1))
        # end of line exactly at column 1279, so no SHORT_LINE
        self.assertEqual(flags, 0)
        self.assertFalse(complete)

    def test_column_group_boundary(self):
        # column 9 -> group 0, column 10 -> group 1; disparities 2 and 3 -> bin 1
        pixels = [BLANK] * 1280
        pixels[9] = pixel(2)
        pixels[10] = pixel(3)
        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(u_hist[0][1], 1)
        self.assertEqual(u_hist[1][1], 1)
        self.assertEqual(v_hist[0][1], 2)
        self.assertEqual(hist_sum(u_hist), 2)
        self.assertEqual(flags, 0)

    def test_row_group_boundary(self):
        # rows 7 and 8 -> groups 0 and 1, disparity 3 -> bin 1
        beats = short_lines(7) + line([pixel(3)]) + line([pixel(3)])
        v_hist, u_hist, flags, _ = vm.count_frame(beats, Config())
        self.assertEqual(v_hist[0][1], 1)
        self.assertEqual(v_hist[1][1], 1)
        self.assertEqual(u_hist[0][1], 2)
        self.assertEqual(flags, vm.SHORT_LINE)

    def test_last_row_completes(self):
        # row 959 -> group 119; its end of line is the 960th and ends counting
        pixels = [BLANK] * 1280
        pixels[0] = pixel(2)
        pixels[1279] = pixel(126)
        beats = short_lines(959) + line(pixels)
        v_hist, u_hist, flags, complete = vm.count_frame(beats, Config())
        self.assertTrue(complete)
        self.assertEqual(v_hist[119][1], 1)
        self.assertEqual(v_hist[119][63], 1)
        self.assertEqual(u_hist[0][1], 1)
        self.assertEqual(u_hist[127][63], 1)
        self.assertEqual(hist_sum(v_hist), 2)
        self.assertEqual(flags, vm.SHORT_LINE)

    def test_one_line_missing(self):
        beats = short_lines(959)
        self.assertFalse(vm.count_frame(beats, Config())[3])
        words, flags = vm.process_frame(beats, Config(), 1)
        self.assertIsNone(words)
        self.assertEqual(flags, vm.SHORT_LINE)

    def test_confidence_threshold(self):
        # CONF_MIN 5: confidence 4 is dropped, 5 and 255 are counted
        pixels = [pixel(10, 4), pixel(10, 5), pixel(10, 255)] + [BLANK] * 1277
        v_hist, u_hist, _, _ = vm.count_frame(line(pixels, first=True), Config(conf_min=5))
        self.assertEqual(v_hist[0][5], 2)
        self.assertEqual(u_hist[0][5], 2)
        # the reset value 0 counts confidence 0
        v_hist, _, _, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(v_hist[0][5], 3)

    def test_invalid_bit(self):
        # 0xff8a is invalid at full confidence; 0xff7f is disparity 127
        pixels = [0xFF8A, 0xFF7F] + [BLANK] * 1278
        v_hist, _, _, _ = vm.count_frame(line(pixels, first=True), Config(conf_min=255))
        self.assertEqual(v_hist[0][5], 0)
        self.assertEqual(v_hist[0][63], 1)
        self.assertEqual(hist_sum(v_hist), 1)

    def test_saturation(self):
        # 255 beats fill V bin (0, 5) exactly; the 256th finds it at 255
        pixels = [pixel(10)] * 255 + [BLANK] * 1025
        _, _, flags, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(flags, 0)

        # 300 beats: V holds 255, U gets 10 in each of groups 0 to 29
        pixels = [pixel(10)] * 300 + [BLANK] * 980
        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(flags, vm.SATURATED)
        self.assertEqual(v_hist[0][5], 255)
        self.assertEqual(u_hist[0][5], 10)
        self.assertEqual(u_hist[29][5], 10)
        self.assertEqual(u_hist[30][5], 0)
        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (255, 300))

    def test_long_line(self):
        # columns 1280 and 1281 are ignored; row 1 starts at column 0
        row0 = [BLANK] * 1279 + [pixel(4), pixel(6), pixel(6)]
        row1 = [pixel(8)] + [BLANK] * 1279
        beats = line(row0, first=True) + line(row1)
        v_hist, u_hist, flags, _ = vm.count_frame(beats, Config())
        self.assertEqual(flags, vm.COL_OVERFLOW)
        self.assertEqual(u_hist[127][2], 1)
        self.assertEqual(v_hist[0][3], 0)
        self.assertEqual(u_hist[0][4], 1)
        self.assertEqual(v_hist[0][4], 1)
        self.assertEqual(hist_sum(v_hist), 2)

    def test_short_line(self):
        # end of line at column 4, then row 1 column 0
        beats = line([BLANK] * 5, first=True) + line([pixel(2)] + [BLANK] * 1279)
        v_hist, u_hist, flags, _ = vm.count_frame(beats, Config())
        self.assertEqual(flags, vm.SHORT_LINE)
        self.assertEqual(u_hist[0][1], 1)
        self.assertEqual(v_hist[0][1], 1)

        # end of line at column 1278 is still short
        beats = line([BLANK] * 1279, first=True)
        self.assertEqual(vm.count_frame(beats, Config())[2], vm.SHORT_LINE)

    def test_long_frame(self):
        # beats in row 960 and beyond are ignored and set ROW_OVERFLOW
        beats = short_lines(959) + line([pixel(20)]) + line([pixel(20)] * 3) + line([pixel(20)])
        v_hist, u_hist, flags, complete = vm.count_frame(beats, Config())
        self.assertTrue(complete)
        self.assertEqual(flags, vm.SHORT_LINE | vm.ROW_OVERFLOW)
        self.assertEqual(v_hist[119][10], 1)
        self.assertEqual(hist_sum(v_hist), 1)

    def test_early_start_of_frame(self):
        # the second start of frame abandons the first and is not counted
        beats = short_lines(10) + line([pixel(20)], first=True) + short_lines(5, first=False)
        v_hist, _, flags, complete = vm.count_frame(beats, Config())
        self.assertFalse(complete)
        self.assertEqual(flags, vm.SHORT_LINE | vm.SHORT_FRAME)
        self.assertEqual(hist_sum(v_hist), 0)

    def test_beats_before_start_of_frame(self):
        beats = [(pixel(20), 0, 0), (pixel(20), 0, 1)] + line([pixel(40)] + [BLANK] * 1279, first=True)
        v_hist, _, flags, _ = vm.count_frame(beats, Config())
        self.assertEqual(v_hist[0][20], 1)
        self.assertEqual(hist_sum(v_hist), 1)
        self.assertEqual(flags, 0)

    def test_bin_zero_not_counted(self):
        # disparities 0 and 1 count nowhere, at any confidence; the beats
        # around them count as if they were not there
        pixels = [pixel(2, 9), pixel(0, 255), pixel(3, 9), pixel(1, 9), pixel(1, 9), pixel(2, 9)] + [BLANK] * 1274
        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config(conf_min=1))
        self.assertEqual(v_hist[0][:2], [0, 3])
        self.assertEqual(u_hist[0][:2], [0, 3])
        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (3, 3))
        self.assertEqual(flags, 0)

    def test_bin_zero_takes_its_column(self):
        # ten bin-0 beats move the bin-1 beat to column group 1
        pixels = [pixel(0)] * 10 + [pixel(2)] + [BLANK] * 1269
        _, u_hist, _, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(u_hist[0][1], 0)
        self.assertEqual(u_hist[1][1], 1)

    def test_bin_zero_never_saturates(self):
        # 300 bin-0 beats never set SATURATED; 300 bin-1 beats between them do
        pixels = [pixel(0), pixel(1)] * 150 + [BLANK] * 980
        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(flags, 0)
        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (0, 0))
        pixels = [pixel(0), pixel(2)] * 300 + [BLANK] * 680
        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config())
        self.assertEqual(flags, vm.SATURATED)
        self.assertEqual(v_hist[0][:2], [0, 255])
        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (255, 300))

    def test_bin_zero_ends_lines(self):
        # every line is one bin-0 beat; the 960th end of line still completes
        beats = []
        for row in range(960):
            beats += line([pixel(row % 2)], first=row == 0)
        v_hist, u_hist, flags, complete = vm.count_frame(beats, Config())
        self.assertTrue(complete)
        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (0, 0))
        self.assertEqual(flags, vm.SHORT_LINE)
        words, _ = vm.process_frame(beats, Config(), 1)
        self.assertEqual(words[1:4], [vm.SHORT_LINE | vm.NO_LINE, 0, 0])

    def test_interface_version(self):
        self.assertEqual(vm.INTERFACE_VERSION, 2)
        self.assertEqual(vm.info(6), 0x0206)

    def test_disabled(self):
        beats = short_lines(960)
        self.assertEqual(vm.process_frame(beats, Config(enable=0), 1), (None, 0))


class Hough(unittest.TestCase):

    def test_offsets(self):
        # floor((i * (119 - r) + 8) / 16)
        self.assertEqual(vm.offset(0, 0), 0)
        self.assertEqual(vm.offset(1, 0), 7)      # 127 / 16
        self.assertEqual(vm.offset(1, 119), 0)    # 8 / 16
        self.assertEqual(vm.offset(8, 0), 60)     # 960 / 16
        self.assertEqual(vm.offset(3, 116), 1)    # 17 / 16
        self.assertEqual(vm.offset(3, 117), 0)    # 14 / 16
        self.assertEqual(vm.offset(23, 0), 171)   # 2745 / 16

    def test_sloped_line(self):
        # slope 8: off = floor((120 - r) / 2); line (8, 63) is at bin 3 in
        # row group 0 and bin 63 in row group 119. 120 bins of 20 give 2400.
        # Any other slope differs from offset 60 at row group 0 and from 0 at
        # row group 119 alike only for slope 8, so it collects fewer rows.
        v_hist = empty_hist(120)
        for r in range(120):
            v_hist[r][63 - (120 - r) // 2] = 20
        self.assertEqual(vm.hough(v_hist, Config()), (8, 63, 2400, False))

    def test_tie_on_intercept(self):
        # two vertical lines of 9 a bin: slope 0 has 1080 at bins 10 and 30
        v_hist = empty_hist(120)
        for r in range(120):
            v_hist[r][10] = 9
            v_hist[r][30] = 9
        self.assertEqual(vm.hough(v_hist, Config()), (0, 10, 1080, False))

    def test_tie_on_slope(self):
        # a single bin in row group 119 has offset 0 at every slope, so all
        # 24 slopes tie at (b = 5, 50 votes) and slope 0 stays best
        v_hist = empty_hist(120)
        v_hist[119][5] = 50
        self.assertEqual(vm.hough(v_hist, Config()), (0, 5, 50, True))

    def test_vote_min(self):
        # bins of 7 do not vote at VOTE_MIN 8; the lone 8 does
        v_hist = empty_hist(120)
        for r in range(120):
            v_hist[r][10] = 7
        v_hist[119][40] = 8
        self.assertEqual(vm.hough(v_hist, Config()), (0, 40, 8, True))
        self.assertEqual(vm.hough(v_hist, Config(vote_min=7)), (0, 10, 840, False))

    def test_line_min(self):
        # 128 in row groups 118 and 119 of bin 5 give 256 at slope 0
        v_hist = empty_hist(120)
        v_hist[118][5] = 128
        v_hist[119][5] = 128
        self.assertEqual(vm.hough(v_hist, Config()), (0, 5, 256, False))
        self.assertEqual(vm.hough(v_hist, Config(line_min=257)), (0, 5, 256, True))

    def test_empty(self):
        self.assertEqual(vm.hough(empty_hist(120), Config()), (0, 0, 0, True))


class DynamicProgram(unittest.TestCase):

    def test_data_cost(self):
        cfg = Config()
        # slope 23, intercept 0: line(0) = -171, distance clamps to 63
        line = vm.line_bin(23, 0, 0)
        self.assertEqual(line, -171)
        self.assertEqual(vm.data_cost(0, 0, line, False, cfg), 255 + 2 * 63)
        self.assertEqual(vm.data_cost(0, 63, line, False, cfg), 255 + 2 * 63)
        # slope 16, intercept 63, row group 100: off = 312 / 16 = 19, line 44
        line = vm.line_bin(16, 63, 100)
        self.assertEqual(line, 44)
        self.assertEqual(vm.data_cost(100, 40, line, False, cfg), 255 - 100 + 8)
        self.assertEqual(vm.data_cost(100, 40, line, True, cfg), 155)

    def test_single_step(self):
        # Road at bin 5 in row groups 0 to 59 and bin 6 in 60 to 119, no
        # prior. Road bins cost 0, others 255.
        #   row 1, state 4: stay 255, below 255 + 16, above 0 + 16 -> 2
        #   row 1, state 6: stay 255, below 0 + 16, above 255 + 16 -> 1
        #   row 60, state 6: stay 271, below cost(59, 5) + 16 = 16 -> 1
        #   rows 61 to 119 stay at state 6 with cost 16, the only one below 255
        v_hist = empty_hist(120)
        for r in range(120):
            v_hist[r][5 if r < 60 else 6] = 255
        profile, bp = vm.dp(v_hist, 0, 0, True, Config())
        self.assertEqual(profile, [5] * 60 + [6] * 60)
        self.assertEqual(bp[0], [0] * 64)
        self.assertEqual(bp[1][4], 2)
        self.assertEqual(bp[1][6], 1)
        self.assertEqual(bp[60][6], 1)
        self.assertEqual(bp[119][6], 0)
        self.assertEqual(bp[30][5], 0)

    def test_ties_stay(self):
        # No counts, no prior and free moves: all three candidates are equal
        # everywhere, so every pointer stays and state 0 wins row 119.
        profile, bp = vm.dp(empty_hist(120), 0, 0, True, Config(move_cost=0))
        self.assertEqual(profile, [0] * 120)
        self.assertTrue(all(pointer == 0 for row in bp for pointer in row))

    def test_prior_follows_line(self):
        # No counts: data = 255 + 2 |s - 10| is least on the line at bin 10
        profile, _ = vm.dp(empty_hist(120), 0, 10, False, Config())
        self.assertEqual(profile, [10] * 120)
        # with NO_LINE the prior is 0 and the lowest state wins
        profile, _ = vm.dp(empty_hist(120), 0, 10, True, Config())
        self.assertEqual(profile, [0] * 120)


class ColumnScanner(unittest.TestCase):

    def test_shallow_road(self):
        # n(0) = 61, n(1..13) = 4, n(14) = 7: every road bin expects 320 or
        # more, so its U count of 255 is never an obstacle
        profile = shallow_profile()
        u_hist = road_u(profile)
        self.assertEqual(u_hist[0][:16], [255] * 15 + [0])
        mask, nearest, boundary = vm.colscan(u_hist, profile, Config())
        self.assertFalse(any(any(row) for row in mask))
        self.assertEqual(nearest, [255] * 128)
        self.assertEqual(boundary, [255] * 128)

    def test_obstacle_below_image(self):
        # bin 40 is beyond the profile's largest bin 14: T[40] = 119
        profile = shallow_profile()
        u_hist = road_u(profile)
        u_hist[5][40] = 100
        mask, nearest, boundary = vm.colscan(u_hist, profile, Config())
        self.assertEqual((nearest[5], boundary[5]), (40, 119))
        self.assertEqual([d for d in range(64) if mask[5][d]], [40])
        self.assertEqual((nearest[4], boundary[4]), (255, 255))

    def test_obstacle_on_road(self):
        # p(r) = r / 2: n(d) = 2 for bins 0 to 59, road 160, threshold 192.
        # Column 3: 193 at bin 30 and 255 at bin 10 are flagged, 192 at bin
        # 31 is not; nearest 30, T[30] = 60 (first r with r / 2 >= 30).
        # Column 4: 33 at bin 62 (road 0) is flagged, T[62] = 119.
        profile = [r // 2 for r in range(120)]
        u_hist = road_u(profile)
        u_hist[3][30] = 193
        u_hist[3][31] = 192
        u_hist[3][10] = 255
        u_hist[4][62] = 33
        mask, nearest, boundary = vm.colscan(u_hist, profile, Config())
        self.assertEqual([d for d in range(64) if mask[3][d]], [10, 30])
        self.assertEqual((nearest[3], boundary[3]), (30, 60))
        self.assertEqual((nearest[4], boundary[4]), (62, 119))
        self.assertEqual((nearest[0], boundary[0]), (255, 255))

    def test_profile_skips_and_returns(self):
        # p = 0 x 40, 3 x 40, 2 x 40: bin 1 is skipped, T[1] = 40
        profile = [0] * 40 + [3] * 40 + [2] * 40
        self.assertEqual(vm.boundary_table(profile)[:5], [0, 40, 40, 40, 119])
        u_hist = empty_hist(128)
        u_hist[7][1] = 40
        _, nearest, boundary = vm.colscan(u_hist, profile, Config())
        self.assertEqual((nearest[7], boundary[7]), (1, 40))

    def test_saturation_rule(self):
        # n(d) = 3 gives road 240: OBST_MIN 14 -> 254, so 255 is flagged;
        # OBST_MIN 15 -> 255, never flagged
        profile = [0] * 117 + [9] * 3
        u_hist = empty_hist(128)
        u_hist[2][9] = 255
        self.assertEqual(vm.colscan(u_hist, profile, Config(obst_min=14))[1][2], 9)
        self.assertEqual(vm.colscan(u_hist, profile, Config(obst_min=15))[1][2], 255)


class Packet(unittest.TestCase):

    def test_word_positions(self):
        v_hist = empty_hist(120)
        v_hist[7][3] = 255
        v_hist[119][63] = 4
        u_hist = empty_hist(128)
        u_hist[127][0] = 9
        profile = [r % 64 for r in range(120)]
        mask = [[False] * 64 for _ in range(128)]
        mask[2][33] = True
        mask[127][31] = True
        nearest = [255] * 128
        boundary = [255] * 128
        nearest[0], boundary[0] = 12, 34
        nearest[127], boundary[127] = 63, 119
        flags = vm.COL_OVERFLOW | vm.ROW_OVERFLOW | vm.SHORT_LINE | vm.SATURATED
        words = vm.packet(0x1_0000_0002, flags, v_hist, u_hist, (3, 40, 1000, True),
                          profile, mask, nearest, boundary)

        self.assertEqual(len(words), 355)
        self.assertEqual(words[0], 2)            # wraps at 2^32
        self.assertEqual(words[1], 0x35)         # no ROW_OVERFLOW, NO_LINE at bit 5
        self.assertEqual(words[2], 259)
        self.assertEqual(words[3], 9)
        self.assertEqual(words[4], 1000 << 16 | 40 << 8 | 3)
        self.assertEqual(words[5], 0x03020100)   # row groups 0 to 3
        self.assertEqual(words[34], 0x37363534)  # row groups 116 to 119 -> 52 to 55
        self.assertEqual(words[35], 0xFFFF0C22)  # group 1 none, group 0 nearest 12, boundary 34
        self.assertEqual(words[98], 0x3F77FFFF)  # group 127 nearest 63, boundary 119
        self.assertEqual(words[99 + 2 * 2 + 1], 1 << 1)
        self.assertEqual(words[99 + 2 * 127], 1 << 31)
        self.assertEqual(sum(1 for word in words[99:] if word), 2)


class WholeFrame(unittest.TestCase):

    def test_shallow_road_frame(self):
        # The shallow road one bin up, since bin 0 is never counted. Every
        # pixel of row y has disparity 2 p(y / 8), so V holds 255 at
        # (r, p(r)) and U is road_u. Slope 0 alone gives bin 1 61 x 255 =
        # 15555 votes, so the line is found. Leaving the road costs 255 a row
        # against a prior of at most 126, so the DP follows p exactly.
        profile = [d + 1 for d in shallow_profile()]
        beats = []
        for y in range(960):
            tdata = pixel(2 * profile[y // 8], 200)
            beats += [(tdata, 0, 0)] * 1279 + [(tdata, 0, 1)]
        beats[0] = (beats[0][0], 1, 0)

        start = time.perf_counter()
        words, flags = vm.process_frame(beats, Config(), 7)
        elapsed = time.perf_counter() - start
        self.assertLess(elapsed, 10.0)

        self.assertEqual(flags, vm.SATURATED)
        self.assertEqual(words[:4], [7, vm.SATURATED, 120 * 255, 128 * 15 * 255])
        self.assertGreaterEqual(words[4] >> 16, 15555)
        packed = [words[5 + r // 4] >> (8 * (r % 4)) & 0xFF for r in range(120)]
        self.assertEqual(packed, profile)
        self.assertEqual(words[35:99], [0xFFFFFFFF] * 64)
        self.assertEqual(words[99:], [0] * 256)


if __name__ == "__main__":
    unittest.main()
