import os
import random
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fdms_model as model  # noqa: E402
import gen_cases  # noqa: E402


def random_frame(seed, width, height):
    generator = random.Random(seed)
    return [[generator.randrange(1024) for _ in range(width)] for _ in range(height)]


def candidates_at(raw, y, x, width, height, phase):
    window = model.raw_window(raw, y, x, width, height)
    cls = model.bayer_class(phase, y, x)
    return model.candidate_h(window, cls), model.candidate_v(window, cls)


def frame_cycles(raw, width, blanking, first=True):
    cycles = []
    for y, row in enumerate(raw):
        for x, value in enumerate(row):
            cycles.append((1, int(x == 0), int(first and x == 0 and y == 0), value))
        cycles += [(0, 0, 0, 0)] * blanking
    return cycles


class CandidateTest(unittest.TestCase):

    def test_window_alone_decides_candidates(self):
        # Mid-range values keep every result off the clamps, so each tap is seen to act.
        size = 13
        for phase in range(4):
            generator = random.Random(10 + phase)
            raw = [[generator.randrange(400, 624) for _ in range(size)] for _ in range(size)]
            for y, x in ((6, 6), (6, 7), (7, 6), (7, 7)):
                reference = candidates_at(raw, y, x, size, size, phase)
                green_site = model.bayer_class(phase, y, x) >= model.CLASS_GREEN_RED
                inside_changes = 0
                for i in range(size):
                    for j in range(size):
                        changed = [row[:] for row in raw]
                        changed[i][j] += 150 if changed[i][j] < 512 else -150
                        result = candidates_at(changed, y, x, size, size, phase)
                        if abs(i - y) > 2 or abs(j - x) > 2:
                            self.assertEqual(result, reference, (phase, y, x, i, j))
                        elif result != reference:
                            inside_changes += 1
                self.assertEqual(inside_changes, 13 if green_site else 21, (phase, y, x))

    def test_flat_field_is_exact(self):
        window = [[700] * 5 for _ in range(5)]
        for cls in range(4):
            self.assertEqual(model.candidate_h(window, cls), (700, 700, 700))
            self.assertEqual(model.candidate_v(window, cls), (700, 700, 700))

    def test_vertical_is_transposed_horizontal(self):
        generator = random.Random(3)
        window = [[generator.randrange(1024) for _ in range(5)] for _ in range(5)]
        transposed = [list(column) for column in zip(*window)]
        self.assertEqual(model.candidate_v(window, model.CLASS_GREEN_RED),
                         model.candidate_h(transposed, model.CLASS_GREEN_BLUE))
        self.assertEqual(model.candidate_v(window, model.CLASS_RED),
                         model.candidate_h(transposed, model.CLASS_RED))

    def test_hand_computed_red_site(self):
        window = [[0, 0, 0, 0, 0],
                  [0, 40, 10, 60, 0],
                  [100, 200, 300, 220, 120],
                  [0, 80, 30, 100, 0],
                  [0, 0, 0, 0, 0]]
        green = (2 * (200 + 220) + 2 * 300 - 100 - 120 + 2) >> 2
        diagonal = (2 * 40 - 10 - 0) + (2 * 60 - 10 - 0) + (2 * 80 - 30 - 0) + (2 * 100 - 30 - 0)
        blue = green + ((diagonal + 4) >> 3)
        self.assertEqual(model.candidate_h(window, model.CLASS_RED), (300, green, blue))
        self.assertEqual(model.candidate_h(window, model.CLASS_BLUE), (blue, green, 300))

    def test_value_ranges(self):
        generator = random.Random(4)
        for _ in range(3000):
            window = [[generator.choice((0, 1023, generator.randrange(1024))) for _ in range(5)]
                      for _ in range(5)]
            for cls in range(4):
                for pixel in (model.candidate_h(window, cls), model.candidate_v(window, cls)):
                    self.assertTrue(all(0 <= value <= 1023 for value in pixel), pixel)


class BayerTest(unittest.TestCase):

    def test_phase_patterns(self):
        names = "RBGg"
        patterns = {0: "RGgB", 1: "GRBg", 2: "gBRG", 3: "BgGR"}
        for phase, pattern in patterns.items():
            found = "".join(names[model.bayer_class(phase, y, x)] for y in (0, 1) for x in (0, 1))
            self.assertEqual(found, pattern, phase)


class CubeRootTest(unittest.TestCase):

    def test_table(self):
        for segments in (32, 64, 128):
            table = model.cube_root_table(segments)
            self.assertEqual(len(table), segments + 1)
            self.assertEqual(table[0], 565)
            self.assertEqual(table[segments], 4096)
            for k in range(1, segments + 1):
                exact = 4096.0 * (k / segments) ** (1.0 / 3.0)
                self.assertLess(abs(table[k] - exact), 1.0, (segments, k))
                self.assertLessEqual(abs(table[k] - exact), 0.5 + 1e-9, (segments, k))
            self.assertTrue(all(a <= b for a, b in zip(table, table[1:])))
            self.assertTrue(all(0 <= value < 1 << 13 for value in table))

    def test_interpolation(self):
        for segments in (32, 64, 128):
            table = model.cube_root_table(segments)
            width = 4096 // segments
            for k in range(segments):
                self.assertEqual(model.cube_root(k * width, segments), table[k])
            for t in range(0, 4096, 7):
                k, fraction = divmod(t, width)
                low, high = table[k], table[k + 1]
                expected = low + int(np.floor((high - low) * fraction / width + 0.5))
                self.assertEqual(model.cube_root(t, segments), expected, (segments, t))

    def test_operand_range(self):
        with self.assertRaises(ValueError):
            model.cube_root(4096, 64)


class LabTest(unittest.TestCase):

    def test_grey_and_extremes(self):
        self.assertEqual(model.lab_convert(0, 0, 0), (0, 0, 0))
        self.assertEqual(model.lab_convert(1023, 1023, 1023), (255, 0, 0))
        # t = 2048 falls on T[32] = 3251, and (1183 * 3251 - 668467 + 8192) >> 14 = 194
        self.assertEqual(model.lab_convert(512, 512, 512), (194, 0, 0))
        for value in range(0, 1024, 31):
            light, green_red, blue_yellow = model.lab_convert(value, value, value)
            self.assertEqual((green_red, blue_yellow), (0, 0), value)

    def test_ranges_and_signs(self):
        generator = random.Random(5)
        for _ in range(5000):
            r, g, b = (generator.choice((0, 1023, generator.randrange(1024))) for _ in range(3))
            for segments in (32, 64, 128):
                light, green_red, blue_yellow = model.lab_convert(r, g, b, segments)
                self.assertTrue(0 <= light <= 255)
                self.assertTrue(-128 <= green_red <= 127)
                self.assertTrue(-128 <= blue_yellow <= 127)
        _, red_a, _ = model.lab_convert(1023, 0, 0)
        _, green_a, _ = model.lab_convert(0, 1023, 0)
        _, _, blue_b = model.lab_convert(0, 0, 1023)
        self.assertGreater(red_a, 0)
        self.assertLess(green_a, 0)
        self.assertLess(blue_b, 0)


class HomogeneityTest(unittest.TestCase):

    def test_counts(self):
        centre = (100, 0, 0)
        neighbours_h = [(104, 0, 0), (100, 3, 0), (160, 40, 40), (100, 0, 0)]
        neighbours_v = [(90, 0, 0), (100, 0, 0), (102, 1, 1), (96, 2, 0)]
        # epsL = min(max(4, 0), max(2, 5)) = 4, epsC = min(max(0, 9), max(2, 4)) = 4
        self.assertEqual(model.homogeneity(centre, centre, neighbours_h, neighbours_v), (2, 3))

    def test_equal_candidates_count_equal(self):
        generator = random.Random(6)
        for _ in range(200):
            centre = (generator.randrange(256), generator.randrange(-128, 128),
                      generator.randrange(-128, 128))
            neighbours = [(generator.randrange(256), generator.randrange(-128, 128),
                           generator.randrange(-128, 128)) for _ in range(4)]
            count_h, count_v = model.homogeneity(centre, centre, neighbours, neighbours)
            self.assertEqual(count_h, count_v)
            self.assertTrue(0 <= count_h <= 4)


class DirectionTest(unittest.TestCase):

    def test_tie_selects_horizontal(self):
        counts = [[1, 2, 3], [4, 0, 4], [3, 2, 1]]
        self.assertEqual(model.direction(counts, counts), 0)
        more = [row[:] for row in counts]
        more[1][1] += 1
        self.assertEqual(model.direction(counts, more), 1)
        self.assertEqual(model.direction(more, counts), 0)

    def test_ties_in_frame_take_horizontal(self):
        width, height = 64, 12
        raw = shaded_edge_frame(width, height)
        stages = model.frame_stages(raw, width, height, 0)
        ties_with_difference = 0
        for y in range(height):
            for x in range(width):
                sum_h = sum(stages["counts_h"][model.mirror(y + i, height)][model.mirror(x + j, width)]
                            for i in (-1, 0, 1) for j in (-1, 0, 1))
                sum_v = sum(stages["counts_v"][model.mirror(y + i, height)][model.mirror(x + j, width)]
                            for i in (-1, 0, 1) for j in (-1, 0, 1))
                expected = stages["candidates_v"][y][x] if sum_v > sum_h else stages["candidates_h"][y][x]
                self.assertEqual(stages["selected"][y][x], expected)
                if sum_v == sum_h and stages["candidates_h"][y][x] != stages["candidates_v"][y][x]:
                    ties_with_difference += 1
        self.assertGreater(ties_with_difference, 20)


class MedianTest(unittest.TestCase):

    def test_median(self):
        self.assertEqual(model.median9([9, 1, 8, 2, 7, 3, 6, 4, 5]), 5)
        self.assertEqual(model.median9([[-5, -5, 0], [1, 1, 1], [-1023, 1023, 2]]), 1)
        self.assertEqual(model.median_pixel([[1000] * 3] * 3, [[-900] * 3] * 3, 500), (1023, 500, 0))
        self.assertEqual(model.median_pixel([[-3, 4, 5], [6, 7, 8], [9, 10, 11]],
                                            [[0] * 3] * 3, 100), (107, 100, 100))


def shaded_edge_frame(width, height):
    frame = []
    for y in range(height):
        row = []
        for x in range(width):
            shade = 300 + ((x - width // 2) ** 2 + 3 * (y - height // 2) ** 2) // 6
            if x >= width * 5 // 8:
                shade += 250
            row.append(min(shade, 1023))
        frame.append(row)
    return frame


class BorderTest(unittest.TestCase):

    def test_mirror(self):
        self.assertEqual([model.mirror(i, 64) for i in (-2, -1, 0, 63, 64, 65)], [2, 1, 0, 63, 62, 61])

    def test_corner_windows(self):
        width, height = 64, 7
        raw = np.array(random_frame(7, width, height))
        padded = np.pad(raw, 2, mode="reflect")
        for y, x in ((0, 0), (0, 63), (6, 0), (6, 63), (1, 1), (5, 62)):
            window = model.raw_window(raw, y, x, width, height)
            self.assertEqual(window, padded[y:y + 5, x:x + 5].tolist(), (y, x))

    def test_mirror_keeps_colour(self):
        for phase in range(4):
            for size in (64, 65):
                for index in (-2, -1, size, size + 1):
                    self.assertEqual(model.bayer_class(phase, 0, index),
                                     model.bayer_class(phase, 0, model.mirror(index, size)))
                    self.assertEqual(model.bayer_class(phase, index, 0),
                                     model.bayer_class(phase, model.mirror(index, size), 0))

    def test_every_stage_mirrors(self):
        # Every filter is symmetric, so mirroring each stage at the border gives the same
        # frame as the interior of a frame that was reflected by more than all windows reach.
        for width, height, phase in ((64, 6, 0), (65, 5, 3), (66, 3, 2)):
            raw = np.array(random_frame(20 + phase, width, height))
            margin = 6
            padded = np.pad(raw, margin, mode="reflect")
            direct = model.demosaic_frame(raw, width, height, phase)
            larger = model.demosaic_frame(padded, width + 2 * margin, height + 2 * margin, phase)
            for plane, bigger in zip(direct, larger):
                inner = bigger[margin:margin + height, margin:margin + width]
                self.assertTrue(np.array_equal(plane, inner), (width, height, phase))


class FrameTest(unittest.TestCase):

    def test_output_ranges(self):
        width, height = 64, 8
        raw = random_frame(8, width, height)
        for row in raw[::3]:
            row[::5] = [0] * len(row[::5])
        stages = model.frame_stages(raw, width, height, 1)
        for y in range(height):
            for x in range(width):
                self.assertTrue(0 <= stages["counts_h"][y][x] <= 4)
                self.assertTrue(0 <= stages["counts_v"][y][x] <= 4)
                self.assertTrue(all(0 <= value <= 1023 for value in stages["output"][y][x]))
                self.assertEqual(stages["output"][y][x][1], stages["selected"][y][x][1])

    def test_rejects_bad_size(self):
        with self.assertRaises(ValueError):
            model.demosaic_frame([[0] * 63] * 4, 63, 4, 0)
        with self.assertRaises(ValueError):
            model.demosaic_frame([[0] * 64] * 2, 64, 2, 0)


class TraceTest(unittest.TestCase):

    def run_frames(self, frames, width, height, phase, blanking, gap_lines=6):
        period = width + blanking
        cycles = [(0, 0, 0, 0)] * 7
        starts = []
        for raw in frames:
            starts.append(len(cycles))
            cycles += frame_cycles(raw, width, blanking)
            cycles += [(0, 0, 0, 0)] * ((gap_lines - 1) * period)
        cycles += [(0, 0, 0, 0)] * (model.LATENCY_CONSTANT + period)
        groups = [[model.ApbAction.configure(width, height, phase)]]
        return starts, model.simulate(cycles, groups, [])

    def test_trace_matches_frame_reference(self):
        for width, phase in ((64, 0), (65, 2), (71, 1)):
            height, blanking = 7, 16
            frames = [random_frame(30 + width, width, height), shaded_edge_frame(width, height)]
            starts, result = self.run_frames(frames, width, height, phase, blanking)
            self.assertEqual(result.status, 0)
            period = width + blanking
            for start, raw in zip(starts, frames):
                planes = model.demosaic_frame(raw, width, height, phase)
                for y in range(height):
                    for x in range(width):
                        cycle = start + (y + 5) * period + model.LATENCY_CONSTANT + x
                        expected = tuple(int(plane[y, x]) for plane in planes)
                        self.assertEqual(result.outputs[cycle],
                                         (int(x == 0 and y == 0), int(x == 0)) + expected)
            emitted = sum(1 for output in result.outputs if output is not None)
            self.assertEqual(emitted, len(frames) * width * height)

    def test_short_line_reads_zero(self):
        width, height, blanking = 64, 4, 20
        raw = random_frame(40, width, height)
        cycles = frame_cycles(raw, width, blanking)
        hole = 2 * (width + blanking) + 17
        cycles[hole] = (0, 0, 0, 999)
        cycles += [(0, 0, 0, 0)] * (6 * (width + blanking))
        result = model.simulate(cycles, [[model.ApbAction.configure(width, height, 0)]], [])
        self.assertEqual(result.status, 1 << model.STATUS_SHORT_LINE)
        self.assertEqual(result.frames[0].raw[2, 17], 0)
        raw[2][17] = 0
        self.assertTrue(np.array_equal(result.frames[0].raw, np.array(raw)))

    def test_error_flags(self):
        width, height, blanking = 64, 3, 16
        period = width + blanking
        raw = random_frame(41, width, height)
        configure = [[model.ApbAction.configure(width, height, 0)]]

        def status_of(cycles):
            return model.simulate(cycles, configure, []).status

        base = frame_cycles(raw, width, blanking) + [(0, 0, 0, 0)] * (7 * period)
        self.assertEqual(status_of(base), 0)

        stray = list(base)
        stray[width + 3] = (1, 0, 0, 5)
        self.assertEqual(status_of(stray), 1 << model.STATUS_LONG_LINE)

        early = list(base)
        early[period - 4] = (1, 1, 0, 5)
        self.assertEqual(status_of(early), 1 << model.STATUS_SHORT_BLANKING)

        extra = list(base)
        extra[3 * period] = (1, 1, 0, 5)
        self.assertEqual(status_of(extra), 1 << model.STATUS_EXTRA_ROW)

        overrun = list(base)
        overrun[3 * period] = (1, 1, 1, 5)
        overrun[4 * period] = (1, 1, 0, 5)
        self.assertEqual(status_of(overrun), 1 << model.STATUS_FLUSH_OVERRUN)

        short = frame_cycles(raw[:2], width, blanking) + base
        result = model.simulate(short, configure, [])
        self.assertEqual(result.status, 1 << model.STATUS_SHORT_FRAME)
        self.assertEqual(len(result.frames), 2)

        unconfigured = model.simulate(base, [[]], [])
        self.assertEqual(unconfigured.status, 1 << model.STATUS_NO_CONFIG)
        self.assertTrue(all(output is None for output in unconfigured.outputs))

        rejected = model.simulate(base, [[model.ApbAction.configure(width, height, 0),
                                          model.ApbAction.write(model.ADDRESS_WIDTH, 1025),
                                          model.ApbAction.write(model.ADDRESS_CTRL, 1)]], [])
        self.assertEqual(rejected.status, 1 << model.STATUS_COMMIT_REJECTED)


class ErrorRuleTest(unittest.TestCase):
    width, period = 64, 80

    def configure(self, height, phase=0):
        return [[model.ApbAction.configure(self.width, height, phase)]]

    def outputs_by_frame(self, result):
        frames = {}
        index = -1
        for output in result.outputs:
            if output is None:
                continue
            if output[0]:
                index += 1
            frames.setdefault(index, []).append(output[2:])
        return frames

    def test_short_frame_keeps_finished_rows(self):
        old = random_frame(50, self.width, 12)
        new = random_frame(51, self.width, 12)
        cycles = frame_cycles(old[:8], self.width, 16) + frame_cycles(new, self.width, 16)
        cycles += [(0, 0, 0, 0)] * (6 * self.period)
        result = model.simulate(cycles, self.configure(12), [])
        self.assertEqual(result.status, 1 << model.STATUS_SHORT_FRAME)
        frames = self.outputs_by_frame(result)
        self.assertEqual(len(frames[0]), 3 * self.width)
        planes = model.demosaic_frame(old, self.width, 12, 0)
        expected = [tuple(int(plane[y, x]) for plane in planes) for y in range(3) for x in range(self.width)]
        self.assertEqual(frames[0], expected)
        self.assertEqual(len(frames[1]), 12 * self.width)

    def test_overrun_frame_dropped_without_more_flags(self):
        first = random_frame(52, self.width, 4)
        dropped = random_frame(53, self.width, 4)
        cycles = frame_cycles(first, self.width, 16) + [(0, 0, 0, 0)] * (2 * self.period)
        cycles += frame_cycles(dropped, self.width, 16) + [(0, 0, 0, 0)] * (8 * self.period)
        result = model.simulate(cycles, self.configure(4), [])
        self.assertEqual(result.status, 1 << model.STATUS_FLUSH_OVERRUN)
        self.assertEqual(len(result.frames), 1)
        self.assertEqual(len(self.outputs_by_frame(result)[0]), 4 * self.width)

    def test_early_line_ignored_whole(self):
        raw = random_frame(54, self.width, 4)
        cycles = frame_cycles(raw[:2], self.width, 16)
        del cycles[-10:]
        cycles += frame_cycles([[1023] * self.width], self.width, 16, first=False)
        cycles += frame_cycles(raw[2:], self.width, 16, first=False) + [(0, 0, 0, 0)] * (7 * self.period)
        result = model.simulate(cycles, self.configure(4), [])
        self.assertEqual(result.status, 1 << model.STATUS_SHORT_BLANKING)
        self.assertTrue(np.array_equal(result.frames[0].raw, np.array(raw)))

    def test_line_ignored_inside_row(self):
        # A line starts at column 30 of row 1 and is ignored for short_blanking. Row 1 takes
        # its first 34 pixels as columns 30 to 63, and none of its pixels raise long_line.
        raw = random_frame(60, self.width, 4)
        early = random_frame(61, self.width, 1)[0]
        row_one = self.period
        early_start = row_one + 30
        row_two = early_start + self.period

        def run(changes):
            cycles = frame_cycles(raw[:2], self.width, 16)
            cycles += [(0, 0, 0, 0)] * (row_two - len(cycles))
            for x, value in enumerate(early):
                cycles[early_start + x] = (1, int(x == 0), 0, value)
            cycles += frame_cycles(raw[2:], self.width, 16, first=False)
            cycles += [(0, 0, 0, 0)] * (7 * self.period)
            for cycle, sample in changes:
                cycles[cycle] = sample
            return model.simulate(cycles, self.configure(4), [])

        result = run([])
        self.assertEqual(result.events, [(early_start, model.STATUS_SHORT_BLANKING)])
        self.assertEqual(result.frames[0].row_starts, [0, row_one, row_two, row_two + self.period])
        expected = np.array(raw)
        expected[1, 30:] = early[:self.width - 30]
        self.assertTrue(np.array_equal(result.frames[0].raw, expected))

        # a gap inside row 1 is still short_line, and pixels of the ignored line after row 1,
        # even past its own end, raise nothing
        result = run([(early_start + 10, (0, 0, 0, 0)), (row_one + self.width + 5, (0, 0, 0, 0)),
                      (early_start + self.width + 4, (1, 0, 0, 9))])
        self.assertEqual(result.events, [(early_start, model.STATUS_SHORT_BLANKING),
                                         (early_start + 10, model.STATUS_SHORT_LINE)])
        self.assertEqual(result.frames[0].raw[1, 40], 0)

        # the next accepted line start ends the ignored line
        stray = row_two + self.width + 3
        result = run([(stray, (1, 0, 0, 9))])
        self.assertEqual(result.events, [(early_start, model.STATUS_SHORT_BLANKING),
                                         (stray, model.STATUS_LONG_LINE)])

    def test_core_reset_cuts_output_and_set_returns(self):
        raw = random_frame(55, self.width, 6)
        cycles = frame_cycles(raw, self.width, 16) + [(0, 0, 0, 0)] * (5 * self.period)
        reset_start = 6 * self.period + model.LATENCY_CONSTANT + 10
        cycles += [(0, 0, 0, 0)] * 500 + frame_cycles(raw, self.width, 16)
        cycles += [(0, 0, 0, 0)] * (6 * self.period)
        result = model.simulate(cycles, self.configure(6), [], core_resets=[(reset_start, 8)])
        self.assertEqual(result.status, 0)
        frames = self.outputs_by_frame(result)
        self.assertEqual(len(frames[0]), self.width + 10)
        self.assertEqual(len(frames[1]), 6 * self.width)
        self.assertTrue(all(output is None for output in result.outputs[reset_start:reset_start + 500]))

    def test_apb_reset_clears_and_stops_resend(self):
        raw = random_frame(56, self.width, 6)
        cycles = frame_cycles(raw, self.width, 16)
        cycles[self.width + 2] = (1, 0, 0, 3)
        cycles += [(0, 0, 0, 0)] * (5 * self.period + 500) + frame_cycles(raw, self.width, 16)
        cycles += [(0, 0, 0, 0)] * (6 * self.period)
        reset_start = 6 * self.period + 100
        alone = model.simulate(cycles, self.configure(6), [], apb_resets=[(reset_start, 12)])
        self.assertEqual(alone.status, 0)
        self.assertEqual(len(alone.frames), 2)
        both = model.simulate(cycles, self.configure(6), [], core_resets=[(reset_start, 12)],
                              apb_resets=[(reset_start, 12)])
        self.assertEqual(both.status, 1 << model.STATUS_NO_CONFIG)
        self.assertEqual(len(both.frames), 1)
        core_only = model.simulate(cycles, self.configure(6), [], core_resets=[(reset_start, 12)])
        self.assertEqual(core_only.status, 1 << model.STATUS_LONG_LINE)
        self.assertEqual(len(core_only.frames), 2)

    def test_torn_write_uses_old_set(self):
        raw = random_frame(57, self.width, 6)
        cycles = frame_cycles(raw, self.width, 16) + [(0, 0, 0, 0)] * (5 * self.period)
        second_start = len(cycles)
        cycles += frame_cycles(raw, self.width, 16) + [(0, 0, 0, 0)] * (5 * self.period)
        wide = random_frame(58, 72, 5)
        cycles += frame_cycles(wide, 72, 16) + [(0, 0, 0, 0)] * (6 * 88)
        groups = self.configure(6) + [[model.ApbAction.write(model.ADDRESS_WIDTH, 72)],
                                      [model.ApbAction.write(model.ADDRESS_HEIGHT, 5),
                                       model.ApbAction.write(model.ADDRESS_CTRL, 1)]]
        points = [(100, 1), (second_start + 90, 2)]
        result = model.simulate(cycles, groups, points)
        self.assertEqual([(f.width, f.height) for f in result.frames], [(64, 6), (64, 6), (72, 5)])
        self.assertEqual(result.status, 0)

    def test_uncertain_timing_is_refused(self):
        raw = random_frame(59, self.width, 4)
        cycles = [(0, 0, 0, 0)] * 150 + frame_cycles(raw, self.width, 16) + [(0, 0, 0, 0)] * 600
        groups = self.configure(4) + [[model.ApbAction.configure(self.width, 4, 1)]]
        with self.assertRaises(model.AmbiguousStimulus):
            model.simulate(cycles, groups, [(50, 1)])
        self.assertEqual(model.simulate(cycles, groups, [(140, 1)]).frames[0].phase, 0)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def split_at(words, opcode):
    parts, current = [], []
    for word in words:
        current.append(word)
        if word >> 60 == opcode:
            parts.append(current)
            current = []
    return parts, current


def decode_stimulus(words):
    cycles, points = [], []
    for word in words[:-1]:
        opcode = word >> 60
        if opcode == 0xA:
            cycles += [(0, 0, 0, 0)] * (word & 0xFFFFFFFF)
        elif opcode == 0xB:
            cycles.append(((word >> 10) & 1, (word >> 11) & 1, (word >> 12) & 1, word & 0x3FF))
        elif opcode == 0xC:
            points.append((len(cycles), word & ((1 << 60) - 1)))
        else:
            raise ValueError(f"stimulus word {word:016X}")
    return cycles, points


def decode_expected(words):
    outputs = []
    for word in words[:-1]:
        opcode = word >> 60
        if opcode == 0xA:
            outputs += [None] * (word & 0xFFFFFFFF)
        elif opcode == 0xB and (word >> 30) & 1:
            outputs.append(((word >> 32) & 1, (word >> 31) & 1, (word >> 20) & 0x3FF,
                            (word >> 10) & 0x3FF, word & 0x3FF))
        else:
            raise ValueError(f"expected word {word:016X}")
    return outputs, words[-1] & 0xFF


class CaseFileTest(unittest.TestCase):

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for name in gen_cases.CASES:
                gen_cases.generate(name, directory)
                for suffix in (".stim", ".expect", ".cfg"):
                    with open(os.path.join(directory, name + suffix)) as fresh, \
                            open(os.path.join(gen_cases.CASE_DIRECTORY, name + suffix)) as committed:
                        self.assertTrue(fresh.read() == committed.read(), name + suffix)

    def test_segments_round_trip(self):
        with tempfile.TemporaryDirectory() as directory:
            for name in ("errors", "apb", "reset_core", "reset_apb"):
                case, results = gen_cases.generate(name, directory)
                base = os.path.join(directory, name)

                groups, rest = split_at(read_words(base + ".cfg"), 0xE)
                self.assertEqual(rest, [0xF << 60], name)
                self.assertEqual(len(groups), len(case.groups), name)
                offsets = [sum(len(group) for group in groups[:index]) for index in range(len(groups))]

                segments, rest = split_at(read_words(base + ".stim"), 0xF)
                self.assertEqual(rest, [], name)
                self.assertEqual(len(segments), len(case.segments), name)
                for words, stream in zip(segments, case.segments):
                    cycles, points = decode_stimulus(words)
                    self.assertEqual(cycles, stream.cycles, name)
                    self.assertEqual(points, [(cycle, offsets[group]) for cycle, group in stream.points])

                segments, rest = split_at(read_words(base + ".expect"), 0xF)
                self.assertEqual(rest, [], name)
                self.assertEqual(len(segments), len(results), name)
                for words, result, (segment, _, _) in zip(segments, results, case.expectations()):
                    outputs, status = decode_expected(words)
                    self.assertEqual(outputs, result.outputs, name)
                    self.assertEqual(status, result.status, name)
                    self.assertEqual(len(outputs), len(case.segments[segment].cycles), name)

    def test_replayed_segments(self):
        for name, stimulus_count, pairs in (("reset_core", 2, [(0, 0), (1, 1)]),
                                            ("reset_apb", 1, [(0, 0), (0, 1)]),
                                            ("bist", 1, [(0, 0)])):
            case = gen_cases.CASES[name]()
            self.assertTrue(case.replayed, name)
            self.assertEqual(len(case.segments), stimulus_count, name)
            self.assertEqual([(segment, group) for segment, group, _ in case.expectations()], pairs)
            self.assertEqual([[action.kind for action in group] for group in case.groups],
                             [["configure"]] * len(case.groups), name)
            sets = [(group[0].config.width, group[0].config.height, group[0].config.phase)
                    for group in case.groups]
            for stream in case.segments:
                self.assertEqual(stream.cycles[0][:3], (1, 1, 1), name)
                self.assertEqual(sum(sample[2] for sample in stream.cycles), 1, name)
                self.assertEqual(stream.points, [], name)
            if name.startswith("reset"):
                (width_a, height_a, phase_a), (width_b, height_b, phase_b) = sets
                self.assertTrue(width_a != width_b and height_a != height_b and phase_a != phase_b)
                for width, height, _ in sets:
                    self.assertTrue(64 <= width <= 80 and 3 <= height <= 4, name)
            else:
                self.assertGreaterEqual(sets[0][1], 6)

    def test_errors_case_checks_each_flag(self):
        case = gen_cases.case_errors()
        self.assertEqual(case.groups[0], [])
        flags = [value for _, value in case.intended_reads]
        self.assertEqual(sorted(set(flags)), [1 << bit for bit in range(8)])
        rejected = case.groups[-2]
        self.assertEqual([(action.kind, action.address, action.data) for action in rejected],
                         [("write", model.ADDRESS_WIDTH, 63), ("write", model.ADDRESS_CTRL, 1)])

    def test_generator_refuses_bad_cases(self):
        width, period = 64, 80
        raw = random_frame(70, width, 4)

        def replayed(tail=None):
            case = gen_cases.Case(model.ApbAction.configure(width, 4, 0))
            case.replayed = True
            stream = case.segment()
            stream.frame(raw, period, expected=(width, 4, 0))
            if tail is None:
                stream.drain_frame(width, period)
            else:
                stream.idle(tail)
            return case

        def wrong_read():
            case = replayed()
            case.replayed = False
            read = model.ApbAction.read(model.ADDRESS_ACTIVE_WIDTH)
            case.groups[0].append(read)
            case.intended_reads.append((read, width + 1))
            return case

        def late_event():
            case = replayed(20)
            case.replayed = False
            case.segments[0].cycles[-10] = (1, 0, 0, 5)
            return case

        def wrong_frames():
            case = replayed()
            case.segments[0].expected_frames = [(width, 4, 1)]
            return case

        self.assertEqual(len(self.generate_case(replayed())[1]), 1)
        for label, case in (("output spills past the segment", replayed(4 * period + 20)),
                            ("idle first word", self.idle_first(replayed(4 * period + 200))),
                            ("read value", wrong_read()), ("late event", late_event()),
                            ("frames", wrong_frames())):
            with self.subTest(label), self.assertRaises(RuntimeError):
                self.generate_case(case)

    @staticmethod
    def idle_first(case):
        case.segments[0].cycles.insert(0, (0, 0, 0, 0))
        return case

    @staticmethod
    def generate_case(case):
        gen_cases.CASES["refused"] = lambda: case
        try:
            with tempfile.TemporaryDirectory() as directory:
                return gen_cases.generate("refused", directory)
        finally:
            del gen_cases.CASES["refused"]


if __name__ == "__main__":
    unittest.main()
