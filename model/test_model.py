#!/usr/bin/env python3
# Debayer model self-check

import dataclasses
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import debayer_model as model  # noqa: E402
import make_cases as cases  # noqa: E402

OUT = slice(model.FIRST_OUT, model.LAST_OUT + 1)
UNITY = dict(mask_enable=0, **cases.UNITY)
STEP_HEIGHT = cases.STEP_HIGH - cases.STEP_LOW
CHECKS = []


def check(name):
    def register(function):
        CHECKS.append((name, function))
        return function
    return register


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def uniform(height, seed):
    generator = np.random.default_rng(seed)
    return generator.integers(0, model.MAX_CODE + 1, (height, model.STRIPE), dtype=np.int64)


def gray(height, value):
    return np.full((height, model.STRIPE), value, dtype=np.int64)


def checkerboard(height, low, high):
    rows, columns = cases.grid(height)
    return np.where((rows + columns) % 2 == 1, high, low)


def random_registers(generator):
    return model.Registers(
        bayer_order=generator.randint(0, 3), mask_enable=generator.randint(0, 1),
        core0=generator.randint(0, 255), gain0=generator.randint(0, 255),
        core1=generator.randint(0, 255), gain1=generator.randint(0, 255),
        moire_threshold=generator.randint(-2048, 2047), moire_shift=generator.randint(0, 7))


def step_image(height, row):
    rows, _ = cases.grid(height)
    return np.where(rows < row, cases.STEP_LOW, cases.STEP_HIGH)


def centered_band(y2):
    below = np.concatenate([y2[1:], y2[-2:-1]])
    rows = np.empty((2 * y2.shape[0], y2.shape[1]), dtype=np.int64)
    rows[0::2] = 2 * y2
    rows[1::2] = y2 + below
    return model.interpolate_columns(rows)


class PixelModel:
    def __init__(self, image, registers, directions):
        self.image = image
        self.height = image.shape[0]
        self.registers = registers
        self.directions = directions
        self.cache = {}

    def memo(self, key, compute):
        if key not in self.cache:
            self.cache[key] = compute()
        return self.cache[key]

    def sample(self, row, column):
        if row < 0:
            row = -row
        if row >= self.height:
            row = 2 * (self.height - 1) - row
        return int(self.image[row, column])

    def color(self, row, column):
        return model.SITES[self.registers.bayer_order][row % 2][column % 2]

    def pixel(self, row, column):
        return self.memo(("pixel", row, column), lambda: self.compute_pixel(row, column))

    def compute_pixel(self, row, column):
        def w(i, j):
            return self.sample(row + i, column + j)

        def quad(i, j):
            return w(i, j) + w(i, j + 1) + w(i + 1, j) + w(i + 1, j + 1)

        def n(i, j):
            return w(i - 1, j) + w(i + 1, j) + w(i, j - 1) + w(i, j + 1)

        # Evaluate the gradient tables pair by pair
        gradient = []
        for d in range(self.directions):
            if d < 4:
                gradient.append(sum(abs(w(*a) - w(*b)) for a, b in model.PAIRS[d]))
            else:
                gradient.append(sum(abs(quad(*a) - quad(*b))
                                    for a, b in model.QUAD_PAIRS[d - 4]) >> 2)
        dmin = gradient.index(min(gradient))
        gmin, gmax = min(gradient[:4]), max(gradient[:4])

        # Interpolate green, then red and blue
        x = w(0, 0)
        site = self.color(row, column)
        if site == "G":
            g0 = x
        elif dmin in (0, 4, 7):
            g0 = (2 * (w(0, -1) + w(0, 1)) + 2 * x - w(0, -2) - w(0, 2)) >> 2
        elif dmin in (1, 5, 6):
            g0 = (2 * (w(-1, 0) + w(1, 0)) + 2 * x - w(-2, 0) - w(2, 0)) >> 2
        else:
            g0 = (2 * (w(-1, 0) + w(1, 0) + w(0, -1) + w(0, 1)) + 4 * x
                  - w(-2, 0) - w(2, 0) - w(0, -2) - w(0, 2)) >> 3
        g0 = min(max(g0, 0), 4095)
        diagonal = g0 + ((4 * (w(-1, -1) + w(-1, 1) + w(1, -1) + w(1, 1))
                          - n(-1, -1) - n(-1, 1) - n(1, -1) - n(1, 1)) >> 4)
        horizontal = g0 + ((4 * (w(0, -1) + w(0, 1)) - n(0, -1) - n(0, 1)) >> 3)
        vertical = g0 + ((4 * (w(-1, 0) + w(1, 0)) - n(-1, 0) - n(1, 0)) >> 3)
        if site == "R":
            red, blue = x, diagonal
        elif site == "B":
            red, blue = diagonal, x
        elif "R" in (self.color(row, column - 1), self.color(row, column + 1)):
            red, blue = horizontal, vertical
        else:
            red, blue = vertical, horizontal
        red, blue = min(max(red, 0), 4095), min(max(blue, 0), 4095)

        y = (54 * red + 183 * g0 + 19 * blue + 128) >> 8
        cb = min(max((138 * (blue - y) + 512) >> 10, -512), 511)
        cr = min(max((163 * (red - y) + 512) >> 10, -512), 511)
        def modulation(i, j):
            return w(i, j) + w(i + 1, j + 1) - w(i, j + 1) - w(i + 1, j)
        energy = (abs(modulation(-1, -1) + modulation(-1, 0))
                  + abs(modulation(0, -1) + modulation(0, 0))
                  + abs(modulation(-1, -1) + modulation(0, -1))
                  + abs(modulation(-1, 0) + modulation(0, 0)))
        score = (energy >> 2) + gmin - (gmax - gmin)
        mask = min(max((score - self.registers.moire_threshold) >> self.registers.moire_shift, 0), 15)
        return y, cb, cr, mask

    def y1(self, k, m):
        def y0(row, column):
            return self.pixel(1 if row == -1 else row, column)[0]
        return self.memo(("y1", k, m), lambda: (sum(
            (2 - abs(a)) * (2 - abs(b)) * y0(2 * k + a, 2 * m + b)
            for a in (-1, 0, 1) for b in (-1, 0, 1)) + 8) >> 4)

    def y2(self, q, n):
        return self.memo(("y2", q, n), lambda: (sum(
            (2 - abs(a)) * (2 - abs(b)) * self.y1(1 if 2 * q + a == -1 else 2 * q + a, 2 * n + b)
            for a in (-1, 0, 1) for b in (-1, 0, 1)) + 8) >> 4)

    def c1(self, h, m):
        q, n = h >> 1, m >> 1

        def u(n):
            if h % 2 == 0:
                return 2 * self.y2(q, n)
            return 3 * self.y2(q, n) - self.y2(max(q - 1, 0), n)
        return 2 * u(n) if m % 2 == 0 else u(n) + u(n + 1)

    def l1(self, h, m):
        return 4 * self.y1(h, m) - self.c1(h, m)

    def expand(self, field, y, x):
        k, m = y >> 1, x >> 1
        below = k + 1 if k + 1 < self.height // 2 else self.height // 2 - 2

        def v(m):
            return 2 * field(k, m) if y % 2 == 0 else field(k, m) + field(below, m)
        return 2 * v(m) if x % 2 == 0 else v(m) + v(m + 1)

    def output(self, y, x):
        registers = self.registers

        def f(band, core, gain, unit):
            sign = (band > 0) - (band < 0)
            return (sign * max(abs(band) - core * unit, 0) * gain) >> 4

        y0, cb, cr, mask = self.pixel(y, x)
        m = mask if registers.mask_enable else 0
        base = self.expand(self.c1, y, x)
        b1 = (self.expand(lambda h, n: f(self.l1(h, n), registers.core1, registers.gain1, 4), y, x)
              * (16 - m)) >> 4
        l0 = 16 * y0 - self.expand(lambda h, n: self.c1(h, n) + self.l1(h, n), y, x)
        b0 = (f(l0, registers.core0, registers.gain0, 16) * (16 - m)) >> 4
        yr = min(max((base + b1 + b0 + 8) >> 4, 0), 4095)
        rgb = (yr + ((1613 * cr + 128) >> 8), yr - ((479 * cr + 192 * cb + 128) >> 8),
               yr + ((1900 * cb + 128) >> 8))
        return tuple(min(max(v, 0), 4095) for v in rgb), mask


@check("planes match a pixel-by-pixel evaluation of the formulas")
def pixel_by_pixel():
    generator = random.Random(3)
    for seed in range(8):
        registers = random_registers(generator)
        directions = 2 + seed % 7
        height = 8 + 4 * (seed % 3)
        image = uniform(height, seed) if seed % 2 else cases.natural(height, seed, registers.bayer_order)
        result = model.run_frame(image, registers, directions)
        pixels = PixelModel(image, registers, directions)
        rows = [0, 1, height - 2, height - 1] + [generator.randrange(height) for _ in range(4)]
        for row in rows:
            for column in [16, 17, 18, 19, 492, 493, 494, 495] + [generator.randrange(16, 496)]:
                rgb, mask = pixels.output(row, column)
                got = tuple(result.rgb[row, column - model.FIRST_OUT].tolist())
                expect(got == rgb and result.planes["mask"][row, column] == mask,
                       f"seed {seed}, row {row}, column {column}: model {got}, pixel {rgb}")


@check("flat field in every order gives 3004, 993, 502 on every row")
def flat_fields():
    for order in range(4):
        for height in (8, 12):
            for directions in (2, 4, 8):
                registers = model.Registers(bayer_order=order, **UNITY)
                result = model.run_frame(cases.flat(height, order), registers, directions)
                bad = [row for row in range(height)
                       if not (result.rgb[row] == cases.FLAT_OUT).all()]
                expect(not bad, f"order {order}, H {height}, D {directions}: rows {bad} differ")
                planes = result.planes
                expected = (("R", 3000), ("G", 1000), ("B", 500),
                            ("Y0", 1385), ("Cb", -119), ("Cr", 257))
                for name, value in expected:
                    expect((planes[name][:, OUT] == value).all(),
                           f"order {order}: {name} is not {value}")


@check("Yr equals Y0 at unity gains, zero cores and mask off")
def exact_reconstruction():
    generator = random.Random(7)
    for seed in range(6):
        registers = random_registers(generator)
        registers.core0 = registers.core1 = 0
        registers.gain0 = registers.gain1 = 16
        registers.mask_enable = 0
        directions = 2 + seed
        for image in (uniform(12, seed), cases.natural(16, seed, registers.bayer_order)):
            result = model.run_frame(image, registers, directions)
            planes = result.planes
            expect((planes["Yr"] == planes["Y0"]).all(), f"seed {seed}: Yr differs from Y0")
            trip = np.stack(model.to_rgb(planes["Y0"], planes["Cb"], planes["Cr"]), axis=-1)
            expect((result.rgb == trip[:, OUT]).all(), f"seed {seed}: output is not the round trip")


@check("extrapolated half row overshoots an ideal quarter-row step by S/2")
def ideal_step():
    height = 100
    y2 = np.zeros((6, 8), dtype=np.int64)
    y2[3:] = height
    c1 = model.coarse_band(y2)
    centered = centered_band(y2)
    expect((c1[7] == 6 * height).all(), f"half row 7 is {c1[7, 0] / 4}, not 150")
    expect((centered[7] == 4 * height).all(), "centered band is not S in half row 7")
    others = [h for h in range(12)
              if h != 7 and ((c1[h] < 0).any() or (c1[h] > 4 * height).any())]
    expect(not others, f"half rows {others} leave the step's range")
    moved = [h for h in range(12) if (c1[h] != centered[h]).any()]
    expect(moved == [5, 7], f"half rows {moved} differ from the centered band, not 5 and 7")


@check("extrapolated half rows are exact on an ideal quarter-row ramp")
def ideal_ramp():
    y2 = (100 + 32 * np.arange(8, dtype=np.int64))[:, None] * np.ones((1, 8), np.int64)
    error = model.coarse_band(y2) - centered_band(y2)
    expect((error[2:14] == 0).all(), "ramp differs from the centered band")


@check("C1 equals 4*Y1 on the ramp case below the mirrored top rows")
def ramp_c1():
    result = model.run_frame(cases.ramp(24), model.Registers(**cases.FORCED_MASK))
    planes = result.planes
    error = (planes["C1"] - 4 * planes["Y1"])[:, 8:248]
    rows = [h for h in range(4, 12) if (error[h] != 0).any()]
    expect(not rows, f"half rows {rows} differ")


@check("C1 overshoot on a luma step is at most S/2 at every row phase")
def step_c1():
    registers = model.Registers(**cases.FORCED_MASK)
    for row in range(4, 16):
        result = model.run_frame(step_image(24, row), registers)
        overshoot = result.planes["C1"][:, 8:248].max() / 4 - cases.STEP_HIGH
        expect(overshoot <= STEP_HEIGHT / 2, f"step at row {row}: C1 overshoot {overshoot}")


@check("output overshoot of a masked step is at most S/2")
def step_output():
    registers = model.Registers(**cases.FORCED_MASK)
    worst = max((model.run_frame(step_image(24, row), registers).planes["Yr"][:, OUT].max()
                 - cases.STEP_HIGH, row) for row in range(4, 16))
    expect(worst[0] <= STEP_HEIGHT / 2,
           f"S {STEP_HEIGHT}: ripple {worst[0]} with the step at row {worst[1]}")


@check("output ignores input columns 0..10 and 502..511 and the padding")
def outside_columns():
    generator = random.Random(11)
    for seed in range(4):
        registers = random_registers(generator)
        registers.mask_enable = 1
        image = cases.natural(12, seed, registers.bayer_order) if seed % 2 else uniform(12, seed)
        reference = model.run_frame(image, registers, 4 + seed).rgb
        changed = image.copy()
        noise = uniform(12, 100 + seed)
        changed[:, :11] = noise[:, :11]
        changed[:, 502:] = noise[:, 502:]
        result = model.run_frame(changed, registers, 4 + seed).rgb
        expect((result == reference).all(), f"seed {seed}: outer columns change the output")
        for outside in (model.MAX_CODE, uniform(12, 200 + seed)[:, :2 * model.OUTSIDE]):
            result = model.run_frame(image, registers, 4 + seed, outside).rgb
            expect((result == reference).all(), f"seed {seed}: padding changes the output")


@check("each output column depends on input columns within 8 of it")
def column_reach():
    registers = model.Registers(**cases.FORCED_MASK)
    registers.gain0 = registers.gain1 = 200
    image = uniform(12, 21)
    reference = model.run_frame(image, registers, 8).rgb
    columns = list(range(11, 19)) + list(range(240, 248)) + list(range(494, 502))
    for column in columns:
        changed = image.copy()
        changed[:, column] = model.MAX_CODE - changed[:, column]
        moved = np.nonzero((model.run_frame(changed, registers, 8).rgb != reference).any(axis=(0, 2)))[0]
        moved = moved + model.FIRST_OUT
        expect(len(moved) > 0, f"column {column} changes nothing")
        expect(moved.min() >= column - 8 and moved.max() <= column + 8,
               f"column {column} reaches output columns {moved.min()}..{moved.max()}")


@check("columns 11 and 501 do reach the output")
def reach_is_tight():
    image = uniform(12, 31)
    reference = model.run_frame(image).rgb
    for column in (11, 501):
        changed = image.copy()
        changed[:, column] = model.MAX_CODE - changed[:, column]
        expect((model.run_frame(changed).rgb != reference).any(), f"column {column} changes nothing")


@check("output row r depends on no input row below r+6")
def row_reach():
    registers = model.Registers(**cases.FORCED_MASK)
    registers.gain0 = registers.gain1 = 200
    height = 24
    image = uniform(height, 41)
    reference = model.run_frame(image, registers, 8).rgb
    reach = []
    for row in range(height):
        changed = image.copy()
        changed[row] = model.MAX_CODE - changed[row]
        moved = np.nonzero((model.run_frame(changed, registers, 8).rgb != reference).any(axis=(1, 2)))[0]
        expect(len(moved) > 0, f"row {row} changes nothing")
        reach.append(row - moved.min())
    expect(max(reach) <= 6, f"input rows reach {max(reach)} rows up")
    expect(max(reach) == 6, f"no input row reaches 6 rows up, only {max(reach)}")


@check("mask is 0 on flat gray fields")
def mask_gray():
    for order in range(4):
        for value in (0, 700, 2048, 4095):
            result = model.run_frame(gray(8, value), model.Registers(bayer_order=order))
            expect((result.planes["mask"][:, OUT] == 0).all(), f"order {order}, gray {value}")


@check("mask is 0 on the flat color field")
def mask_color():
    for order in range(4):
        result = model.run_frame(cases.flat(8, order), model.Registers(bayer_order=order))
        planes = result.planes
        expect((planes["mask"][:, OUT] == 0).all(),
               f"order {order}: energy {planes['energy'][4, 256]}, mask {planes['mask'][4, 256]}")


@check("mask stays 0 on a pixel checkerboard and lights on the stripes case")
def mask_patterns():
    result = model.run_frame(checkerboard(12, 900, 2600))
    expect((result.planes["mask"][:, OUT] == 0).all(), "pixel checkerboard is masked like no flat field")
    result = model.run_frame(cases.stripes(12, 5))
    mask = result.planes["mask"][:, OUT]
    expect((mask == 15).mean() > 0.02 and (mask == 0).mean() > 0.5,
           f"stripes case: mask 15 on {(mask == 15).mean():.0%}, 0 on {(mask == 0).mean():.0%}")


@check("clipped-pixel count takes each pixel once and stops at 0xFFFFF")
def clip_count():
    rgb = np.zeros((8, 480, 3), dtype=np.int64)
    expect(model.clip_count(rgb) == 0, "a dark frame clips")
    rgb[:] = model.MAX_CODE - 1
    expect(model.clip_count(rgb) == 0, "4094 counts as clipped")
    for colour in range(3):
        rgb[3, 7, colour] = model.MAX_CODE
        expect(model.clip_count(rgb) == 1, f"colours 0 to {colour} at full scale in one pixel do not count once")
    rgb[7, 479, 1] = model.MAX_CODE
    expect(model.clip_count(rgb) == 2, "the last pixel is not counted")
    rgb[:] = model.MAX_CODE
    expect(model.clip_count(rgb) == 8 * 480, "a white frame does not count every pixel")

    # Saturation, around the limit and for a frame of 2185 rows
    for clipped in (model.CLIP_LIMIT - 1, model.CLIP_LIMIT, model.CLIP_LIMIT + 1):
        pixels = np.zeros((model.CLIP_LIMIT + 2, 3), dtype=np.int64)
        pixels[:clipped, 2] = model.MAX_CODE
        expected = min(clipped, model.CLIP_LIMIT)
        expect(model.clip_count(pixels) == expected,
               f"{clipped} clipped pixels give {model.clip_count(pixels)}, not {expected}")
    rgb = np.full((2185, 480, 3), model.MAX_CODE, dtype=np.int64)
    expect(model.clip_count(rgb) == 0xFFFFF, "a white frame of 2185 rows does not saturate")


@check("clipped-pixel count of model frames equals a count pixel by pixel")
def clip_count_frames():
    generator = random.Random(11)
    counts = set()
    for seed in range(6):
        registers = random_registers(generator)
        image = uniform(8, seed) if seed % 2 else np.clip(
            cases.natural(8, seed, registers.bayer_order) * 2, 0, model.MAX_CODE)
        result = model.run_frame(image, registers)
        expected = 0
        for row in range(8):
            for column in range(480):
                if model.MAX_CODE in result.rgb[row, column].tolist():
                    expected += 1
        expect(result.clipped == expected, f"seed {seed}: count {result.clipped}, pixel by pixel {expected}")
        counts.add(expected)
    expect(len(counts) > 3, f"the frames give too few distinct counts: {sorted(counts)}")


@check("flat field with one colour at full scale clips that colour on every pixel")
def clip_flats():
    for name, colours in cases.CLIP_FLATS.items():
        for order in range(4):
            result = model.run_frame(cases.flat(8, order, colours), model.Registers(bayer_order=order))
            full = result.rgb == model.MAX_CODE
            expect(full[..., cases.CLIP_COLOUR[name]].all() and full.sum(axis=-1).max() == 1,
                   f"{name}, order {order}: {np.unique(result.rgb.reshape(-1, 3), axis=0).tolist()}")
            expect(result.clipped == 8 * 480, f"{name}, order {order}: count {result.clipped}")


@check("clip_frame is the low four bits of the frame count")
def clip_frame():
    for count, expected in ((0, 0), (1, 1), (15, 15), (16, 0), (17, 1), (0x7FFE, 14), (0xFFFF, 15)):
        expect(model.clip_frame(count) == expected, f"frame count {count} gives {model.clip_frame(count)}")
    rgb = np.full((8, 480, 3), model.MAX_CODE, dtype=np.int64)
    expect(model.clip_word(rgb, 0x123) == 0x03000F00, f"CLIP_COUNT word 0x{model.clip_word(rgb, 0x123):08x}")


@check("clip_partial marks frames cut short by an early in_frame_end or a height error")
def clip_partial():
    last = model.STRIPE - 1
    cases_ = [([(7, last)], 8, 0), ([(7, 300)], 8, 1), ([(7, 0)], 8, 1), ([(7, last - 1)], 8, 1),
              ([(11, last)], 12, 0), ([(9, last)], 10, 1), ([(3, last)], 4, 1), ([(5, last)], 6, 1),
              ([(0, 5)], 1, 1), ([(4091, last)], 4092, 0), ([(4095, last)], 4096, 1),
              ([(7, 40), (11, last)], 8, 1), ([(7, last), (7, 40)], 8, 1), ([(11, last), (3, last)], 4, 1),
              ([(9, last + 2), (11, last)], 12, 0), ([(5, last + 32), (7, last)], 8, 0)]
    for ends, height, partial in cases_:
        result = model.frame_framing(ends)
        expect(result == (height, partial), f"ends {ends} give {result}, not {(height, partial)}")
        expect(model.clip_partial(ends) == partial, f"ends {ends}: clip_partial {model.clip_partial(ends)}")
    rgb = np.full((8, 480, 3), model.MAX_CODE, dtype=np.int64)
    expect(model.clip_word(rgb, 0x123, 1) == 0x13000F00, f"CLIP_COUNT word 0x{model.clip_word(rgb, 0x123, 1):08x}")
    expect(model.clip_word(rgb, 0x123, 0) == model.clip_word(rgb, 0x123), "clip_partial 0 changes the word")
    rgb[:] = 0
    expect(model.clip_word(rgb, 31, 1) == 0x1F000000, f"CLIP_COUNT word 0x{model.clip_word(rgb, 31, 1):08x}")



@check("white-clip mode counts a pixel only with all three colours at full scale")
def clip_all_mode():
    rgb = np.zeros((8, 480, 3), dtype=np.int64)
    for clip_all in (0, 1):
        expect(model.clip_count(rgb, clip_all) == 0, f"clip_all {clip_all}: a dark frame clips")
    for colours in ((0,), (1,), (2,), (0, 1), (0, 2), (1, 2), (0, 1, 2)):
        rgb[:] = model.MAX_CODE - 1
        rgb[5, 100, list(colours)] = model.MAX_CODE
        whole = int(len(colours) == 3)
        expect(model.clip_count(rgb) == 1 and model.clip_count(rgb, 0) == 1,
               f"colours {colours} at full scale do not count once with clip_all 0")
        expect(model.clip_count(rgb, 1) == whole, f"colours {colours} at full scale give "
               f"{model.clip_count(rgb, 1)} with clip_all 1, not {whole}")
        expect(model.clip_word(rgb, 3, 0, 1) == whole | 3 << 24, f"colours {colours}: CLIP_COUNT word "
               f"0x{model.clip_word(rgb, 3, 0, 1):08x} with clip_all 1")
    pixels = np.full((model.CLIP_LIMIT + 2, 3), model.MAX_CODE, dtype=np.int64)
    expect(model.clip_count(pixels, 1) == model.CLIP_LIMIT, "clip_all 1 does not stop at 0xFFFFF")

    # Output pixels do not depend on the mode, and the default is revision 2.0's count
    generator = random.Random(23)
    for seed in range(4):
        registers = random_registers(generator)
        image = np.clip(cases.natural(8, seed, registers.bayer_order) * 3 - 2000, 0, model.MAX_CODE)
        result = model.run_frame(image, registers)
        white = model.run_frame(image, dataclasses.replace(registers, clip_all=1))
        expect((result.rgb == white.rgb).all(), f"seed {seed}: clip_all changes the output")
        full = result.rgb == model.MAX_CODE
        expect(result.clipped == model.clip_count(result.rgb) == int(full.any(axis=-1).sum()),
               f"seed {seed}: clip_all 0 count {result.clipped}")
        expect(white.clipped == int(full.all(axis=-1).sum()), f"seed {seed}: clip_all 1 count {white.clipped}")
    expect(model.Registers().clip_all == 0, "clip_all does not reset to 0")
    try:
        model.Registers(clip_all=2).check()
    except ValueError:
        pass
    else:
        raise AssertionError("clip_all 2 is accepted")


@check("REVISION reads 0x0400, and only the staged registers and COMMIT take writes")
def registers_map():
    expect(model.revision_word() == 0x0400, f"REVISION word 0x{model.revision_word():08x}")
    expect(model.revision_word(3, 0) == 0x0300, f"revision 3.0 word 0x{model.revision_word(3, 0):08x}")
    expect(model.revision_word(3, 1) == 0x0301, f"revision 3.1 word 0x{model.revision_word(3, 1):08x}")
    expect(model.ADDRESSES["REVISION"] == 0x01C, "REVISION is not at 0x01C")
    expect(len(set(model.ADDRESSES.values())) == len(model.ADDRESSES), "two registers share an address")
    expect(model.control_word(model.Registers()) == 0x04, "CONTROL does not reset to 0x04")
    expect(model.control_word(model.Registers(clip_all=1), 1) == 0x1C, "clip_all does not read at CONTROL[4]")
    expect(model.control_word(model.Registers(clip_pause=1)) == 0x24, "clip_pause does not read at CONTROL[5]")
    expect(model.control_word(model.Registers(clip_all=1, clip_pause=1)) == 0x34, "CONTROL with both modes")
    for name in model.ADDRESSES:
        expect(model.write_error(name) == (name in model.READ_ONLY), f"a write to {name} answers wrongly")
    expect(model.write_error("COMMIT", pending=True, data=1), "a second commit is accepted")
    expect(not model.write_error("COMMIT", pending=True, data=0), "a COMMIT write of 0 is refused")
    expect(model.write_error("UNMAPPED"), "an unmapped write is accepted")


@check("a paused frame counts no pixel under either clip_all, and keeps its output and framing")
def clip_pause_mode():
    rgb = np.full((8, 480, 3), model.MAX_CODE, dtype=np.int64)
    for clip_all in (0, 1):
        expect(model.clip_count(rgb, clip_all, 0) == 8 * 480, f"clip_all {clip_all}: a white frame counts wrongly")
        expect(model.clip_count(rgb, clip_all, 1) == 0, f"clip_all {clip_all}: a paused white frame counts")
        word = model.clip_word(rgb, 0x1235, 1, clip_all, 1)
        expect(word == 5 << 24 | 1 << model.CLIP_PARTIAL_BIT, f"clip_all {clip_all}: paused CLIP_COUNT word 0x{word:08x}")
    pixels = np.full((model.CLIP_LIMIT + 2, 3), model.MAX_CODE, dtype=np.int64)
    expect(model.clip_count(pixels, 0, 1) == 0, "a paused frame of more than 0xFFFFF clipped pixels counts")

    # Check that the pause changes the count alone
    generator = random.Random(31)
    for seed in range(3):
        registers = random_registers(generator)
        image = np.clip(cases.natural(8, seed, registers.bayer_order) * 3 - 2000, 0, model.MAX_CODE)
        result = model.run_frame(image, registers)
        paused = model.run_frame(image, dataclasses.replace(registers, clip_pause=1))
        expect((result.rgb == paused.rgb).all(), f"seed {seed}: clip_pause changes the output")
        expect(result.clipped > 0, f"seed {seed}: the frame has no clipped pixel, so it tests nothing")
        expect(paused.clipped == 0, f"seed {seed}: a paused frame counts {paused.clipped}")
    expect(model.Registers().clip_pause == 0, "clip_pause does not reset to 0")
    try:
        model.Registers(clip_pause=2).check()
    except ValueError:
        pass
    else:
        raise AssertionError("clip_pause 2 is accepted")


def figures():
    print("figures")
    for order in range(4):
        result = model.run_frame(cases.flat(8, order), model.Registers(bayer_order=order, **UNITY))
        values = np.unique(result.rgb.reshape(-1, 3), axis=0).tolist()
        print(f"  flat field, order {order}: output {values}")

    y2 = np.zeros((6, 8), dtype=np.int64)
    y2[3:] = 100
    base = model.expand(model.coarse_band(y2))[:, 0] / 16
    print(f"  ideal quarter-row step of 100 at quarter row 3, E4(C1)/16 by full row: {base.tolist()}")

    registers = model.Registers(**cases.FORCED_MASK)
    result = model.run_frame(cases.step(24), registers)
    planes = result.planes
    c1 = planes["C1"][:, 128] / 4
    centered = centered_band(planes["Y2"])[:, 128] / 4
    print(f"  step case, S {STEP_HEIGHT} at row {cases.STEP_ROW}, mask {planes['mask'][:, OUT].min()}"
          f"..{planes['mask'][:, OUT].max()}")
    print(f"    Y2 column 64: {planes['Y2'][:, 64].tolist()}")
    print(f"    C1/4 column 128: {c1.tolist()}")
    print(f"    C1 overshoot above the plateau {c1.max() - cases.STEP_HIGH:.1f} codes"
          f" ({(c1.max() - cases.STEP_HIGH) / STEP_HEIGHT:.2f} S),"
          f" against a centered band {(c1 - centered).max():.1f} codes")
    yr = planes["Yr"][:, 256]
    print(f"    Yr column 256: {yr.tolist()}")
    print(f"    output overshoot {yr.max() - cases.STEP_HIGH} codes"
          f" ({(yr.max() - cases.STEP_HIGH) / STEP_HEIGHT:.2f} S),"
          f" undershoot {cases.STEP_LOW - yr.min()} codes,"
          f" RGB {result.rgb[:, 240].max(axis=0).tolist()} at most")
    for row in range(4, 16):
        planes = model.run_frame(step_image(24, row), registers).planes
        print(f"    step at row {row:2d}: C1 overshoot"
              f" {planes['C1'][:, 8:248].max() / 4 - cases.STEP_HIGH:6.1f},"
              f" output overshoot {planes['Yr'][:, OUT].max() - cases.STEP_HIGH:4d}")

    result = model.run_frame(cases.ramp(24), registers)
    planes = result.planes
    c1_error = (planes["C1"] - 4 * planes["Y1"])[:, 8:248]
    print(f"  ramp case, {cases.RAMP_SLOPE} codes a row:")
    print(f"    C1 - 4*Y1 by half row, codes: {[sorted(set((c1_error[h] / 4).tolist())) for h in range(12)]}")
    output_error = result.rgb - cases.ramp(24)[:, OUT, None]
    print(f"    output - input by row: {[sorted(set(output_error[y].ravel().tolist())) for y in range(24)]}")


def main():
    passed = failed = 0
    print(f"running {len(CHECKS)} checks", flush=True)
    for name, function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}", flush=True)
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    figures()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
