# Debayer engine reference model

import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "debayer_pkg.sv"


def package_edge_directions():
    # Take the sizing parameter from the RTL package, so the two never differ
    found = re.search(r"EDGE_DIRECTIONS\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not found:
        raise ValueError(f"no EDGE_DIRECTIONS in {PACKAGE}")
    return int(found.group(1))


STRIPE = 512
FIRST_OUT = 16
LAST_OUT = 495
MAX_CODE = 4095

# CLIP_COUNT fields
CLIP_LIMIT = 0xFFFFF
CLIP_FRAME_MASK = 0xF
CLIP_PARTIAL_BIT = 28

# Register map, byte addresses
ADDRESSES = {"CONTROL": 0x000, "FINE_BAND": 0x004, "COARSE_BAND": 0x008, "MOIRE": 0x00C, "COMMIT": 0x010,
             "STATUS": 0x014, "CLIP_COUNT": 0x018, "REVISION": 0x01C}
READ_ONLY = ("STATUS", "CLIP_COUNT", "REVISION")

# Revision 4.0 as built; a metal fix sets the minor number
REVISION_MAJOR = 4
REVISION_MINOR = 0

# Frame heights that the interface accepts
MIN_ROWS = 8
MAX_ROWS = 4092

# Columns computed on each side of the stripe. A multiple of 4 keeps the
# half and quarter columns aligned with the stripe's own.
MARGIN = 16
WIDTH = STRIPE + 2 * MARGIN
OUTSIDE = MARGIN + 2


@dataclass
class Registers:
    bayer_order: int = 0
    mask_enable: int = 1
    core0: int = 2
    gain0: int = 24
    core1: int = 2
    gain1: int = 20
    moire_threshold: int = 256
    moire_shift: int = 4
    clip_all: int = 0
    clip_pause: int = 0

    def check(self):
        limits = {"bayer_order": (0, 3), "mask_enable": (0, 1),
                  "core0": (0, 255), "gain0": (0, 255),
                  "core1": (0, 255), "gain1": (0, 255),
                  "moire_threshold": (-2048, 2047), "moire_shift": (0, 7),
                  "clip_all": (0, 1), "clip_pause": (0, 1)}
        for name, (low, high) in limits.items():
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} outside {low}..{high}")


# Site colors per bayer_order, [row parity][column parity]
SITES = {0: ("RG", "GB"), 1: ("GR", "BG"), 2: ("GB", "RG"), 3: ("BG", "GR")}

# Same-color pairs of directions 0 to 3
PAIRS = (
    (((0, -2), (0, 0)), ((0, 0), (0, 2)), ((0, -1), (0, 1)),
     ((-1, -1), (-1, 1)), ((1, -1), (1, 1))),
    (((-2, 0), (0, 0)), ((0, 0), (2, 0)), ((-1, 0), (1, 0)),
     ((-1, -1), (1, -1)), ((-1, 1), (1, 1))),
    (((2, -2), (0, 0)), ((0, 0), (-2, 2)), ((1, -1), (-1, 1)),
     ((2, 0), (0, 2)), ((0, -2), (-2, 0))),
    (((-2, -2), (0, 0)), ((0, 0), (2, 2)), ((-1, -1), (1, 1)),
     ((-2, 0), (0, 2)), ((0, -2), (2, 0))),
)

# Quad-sum pairs of directions 4 to 7
QUAD_PAIRS = (
    (((-1, -2), (-2, 0)), ((0, -2), (-1, 0)), ((1, -2), (0, 0)),
     ((0, -1), (-1, 1)), ((1, -1), (0, 1))),
    (((0, -2), (-2, -1)), ((1, -2), (-1, -1)), ((0, -1), (-2, 0)),
     ((1, -1), (-1, 0)), ((1, 0), (-1, 1))),
    (((-2, -2), (0, -1)), ((-1, -2), (1, -1)), ((-2, -1), (0, 0)),
     ((-1, -1), (1, 0)), ((-2, 0), (0, 1))),
    (((-2, -2), (-1, 0)), ((-1, -2), (0, 0)), ((0, -2), (1, 0)),
     ((-2, -1), (-1, 1)), ((-1, -1), (0, 1))),
)

# Green estimator per direction: 0 horizontal, 1 vertical, 2 average
ESTIMATOR = np.array([0, 1, 2, 2, 0, 1, 1, 0])


def clamp(value, low, high):
    return np.clip(value, low, high)


def mirror_rows(frame):
    height = frame.shape[0]
    return np.concatenate([frame[2:3], frame[1:2], frame,
                           frame[height - 2:height - 1],
                           frame[height - 3:height - 2]])


def extend_columns(frame, outside):
    height = frame.shape[0]
    if np.isscalar(outside):
        side = np.full((height, OUTSIDE), int(outside), dtype=np.int64)
        return np.concatenate([side, frame, side], axis=1)
    outside = np.asarray(outside, dtype=np.int64)
    if outside.shape != (height, 2 * OUTSIDE):
        raise ValueError(f"outside columns must be {height} x {2 * OUTSIDE}")
    return np.concatenate([outside[:, :OUTSIDE], frame, outside[:, OUTSIDE:]],
                          axis=1)


class Window:
    def __init__(self, extended, height):
        self.extended = extended
        self.height = height

    def __call__(self, i, j):
        return self.extended[2 + i:2 + i + self.height, 2 + j:2 + j + WIDTH]

    def quad(self, i, j):
        return self(i, j) + self(i, j + 1) + self(i + 1, j) + self(i + 1, j + 1)

    def neighbours(self, i, j):
        return self(i - 1, j) + self(i + 1, j) + self(i, j - 1) + self(i, j + 1)


def gradients(window, directions):
    if not 2 <= directions <= 8:
        raise ValueError("EDGE_DIRECTIONS must be 2 to 8")
    planes = []
    for d in range(directions):
        if d < 4:
            planes.append(sum(np.abs(window(*a) - window(*b)) for a, b in PAIRS[d]))
        else:
            total = sum(np.abs(window.quad(*a) - window.quad(*b))
                        for a, b in QUAD_PAIRS[d - 4])
            planes.append(total >> 2)
    return np.stack(planes)


def site_maps(height, bayer_order):
    rows = np.arange(height)[:, None] % 2
    columns = (np.arange(WIDTH)[None, :] - MARGIN) % 2
    color = np.empty((height, WIDTH), dtype="<U1")
    red_row = np.empty((height, WIDTH), dtype=bool)
    for row_parity in (0, 1):
        for column_parity in (0, 1):
            at = (rows == row_parity) & (columns == column_parity)
            color[at] = SITES[bayer_order][row_parity][column_parity]
            red_row[at] = "R" in SITES[bayer_order][row_parity]
    return color, red_row


def demosaic(window, direction, bayer_order):
    x = window(0, 0)

    # Estimate green at red and blue sites
    green_horizontal = (2 * (window(0, -1) + window(0, 1)) + 2 * x
                        - window(0, -2) - window(0, 2)) >> 2
    green_vertical = (2 * (window(-1, 0) + window(1, 0)) + 2 * x
                      - window(-2, 0) - window(2, 0)) >> 2
    green_average = (2 * (window(-1, 0) + window(1, 0) + window(0, -1) + window(0, 1))
                     + 4 * x - window(-2, 0) - window(2, 0)
                     - window(0, -2) - window(0, 2)) >> 3
    estimate = np.choose(ESTIMATOR[direction],
                         [green_horizontal, green_vertical, green_average])
    color, red_row = site_maps(window.height, bayer_order)
    green_site = color == "G"
    g0 = np.where(green_site, x, clamp(estimate, 0, MAX_CODE))

    # Take color differences from the nearest sites
    diagonal = (4 * (window(-1, -1) + window(-1, 1) + window(1, -1) + window(1, 1))
                - window.neighbours(-1, -1) - window.neighbours(-1, 1)
                - window.neighbours(1, -1) - window.neighbours(1, 1)) >> 4
    horizontal = (4 * (window(0, -1) + window(0, 1))
                  - window.neighbours(0, -1) - window.neighbours(0, 1)) >> 3
    vertical = (4 * (window(-1, 0) + window(1, 0))
                - window.neighbours(-1, 0) - window.neighbours(1, 0)) >> 3

    red = np.select([color == "R", color == "B", red_row],
                    [x, g0 + diagonal, g0 + horizontal], g0 + vertical)
    blue = np.select([color == "B", color == "R", red_row],
                     [x, g0 + diagonal, g0 + vertical], g0 + horizontal)
    return (clamp(red, 0, MAX_CODE), g0, clamp(blue, 0, MAX_CODE))


def to_ycbcr(red, green, blue):
    y = (54 * red + 183 * green + 19 * blue + 128) >> 8
    cb = clamp((138 * (blue - y) + 512) >> 10, -512, 511)
    cr = clamp((163 * (red - y) + 512) >> 10, -512, 511)
    return y, cb, cr


def to_rgb(y, cb, cr):
    red = y + ((1613 * cr + 128) >> 8)
    green = y - ((479 * cr + 192 * cb + 128) >> 8)
    blue = y + ((1900 * cb + 128) >> 8)
    return tuple(clamp(v, 0, MAX_CODE) for v in (red, green, blue))


def moire_mask(window, gmin, gmax, threshold, shift):
    def modulation(i, j):
        return window(i, j) + window(i + 1, j + 1) - window(i, j + 1) - window(i + 1, j)

    energy = (np.abs(modulation(-1, -1) + modulation(-1, 0))
              + np.abs(modulation(0, -1) + modulation(0, 0))
              + np.abs(modulation(-1, -1) + modulation(0, -1))
              + np.abs(modulation(-1, 0) + modulation(0, 0)))
    score = (energy >> 2) + gmin - (gmax - gmin)
    return clamp((score - threshold) >> shift, 0, 15), energy, score


def reduce(level):
    # Mirror the row above the frame
    rows = np.concatenate([level[1:2], level])
    vertical = rows[0:-1:2] + 2 * rows[1::2] + rows[2::2]
    padded = np.pad(vertical, ((0, 0), (1, 1)), mode="edge")
    total = padded[:, 0:-2:2] + 2 * padded[:, 1:-1:2] + padded[:, 2::2]
    return (total + 8) >> 4


def interpolate_columns(rows):
    padded = np.pad(rows, ((0, 0), (0, 1)), mode="edge")
    result = np.empty((rows.shape[0], 2 * rows.shape[1]), dtype=np.int64)
    result[:, 0::2] = 2 * rows
    result[:, 1::2] = padded[:, :-1] + padded[:, 1:]
    return result


def expand(half):
    # Mirror the half row below the frame
    below = np.concatenate([half[1:], half[-2:-1]])
    rows = np.empty((2 * half.shape[0], half.shape[1]), dtype=np.int64)
    rows[0::2] = 2 * half
    rows[1::2] = half + below
    return interpolate_columns(rows)


def coarse_band(y2):
    # Predict the odd half rows from the two newest quarter rows
    previous = np.concatenate([y2[:1], y2[:-1]])
    rows = np.empty((2 * y2.shape[0], y2.shape[1]), dtype=np.int64)
    rows[0::2] = 2 * y2
    rows[1::2] = 3 * y2 - previous
    return interpolate_columns(rows)


def core_gain(band, core, gain, unit):
    return (np.sign(band) * np.maximum(np.abs(band) - core * unit, 0) * gain) >> 4


def attenuate(band, mask):
    return (band * (16 - mask)) >> 4


@dataclass
class Frame:
    rgb: np.ndarray
    planes: dict
    clip_all: int = 0
    clip_pause: int = 0

    @property
    def clipped(self):
        return clip_count(self.rgb, self.clip_all, self.clip_pause)


def clip_count(rgb, clip_all=0, clip_pause=0):
    # A pixel counts once, however many of its colours are at full scale.
    # In the white-clip mode all three must be. A paused frame counts none.
    if clip_pause:
        return 0
    full = np.asarray(rgb) == MAX_CODE
    clipped = int((full.all(axis=-1) if clip_all else full.any(axis=-1)).sum())
    return min(clipped, CLIP_LIMIT)


def clip_frame(frame_count):
    return frame_count & CLIP_FRAME_MASK


def frame_framing(ends):
    # The first pixel with in_frame_end ends the frame with its line, and the
    # frame is cut short unless that is the line's last pixel and the height
    # is valid. Later ends fall in the flush. Columns from STRIPE on are the
    # clocks after a line, whose pixels are dropped with their flags.
    row, column = min((row, column) for row, column in ends if column < STRIPE)
    height = row + 1
    partial = (column != STRIPE - 1 or height % 4 != 0
               or height < MIN_ROWS or height > MAX_ROWS)
    return height, int(partial)


def clip_partial(ends):
    return frame_framing(ends)[1]


def revision_word(major=REVISION_MAJOR, minor=REVISION_MINOR):
    return (major & 0xFF) << 8 | (minor & 0xFF)


def control_word(registers, clear_status=0):
    return (registers.bayer_order | registers.mask_enable << 2 | int(bool(clear_status)) << 3
            | registers.clip_all << 4 | registers.clip_pause << 5)


def write_error(name, pending=False, data=0):
    # A write to an unmapped or read-only address, or a second commit, answers with pslverr
    if name not in ADDRESSES or name in READ_ONLY:
        return True
    return name == "COMMIT" and bool(data & 1) and pending


def clip_word(rgb, frame_count, partial=0, clip_all=0, clip_pause=0):
    return (clip_count(rgb, clip_all, clip_pause) | clip_frame(frame_count) << 24
            | int(bool(partial)) << CLIP_PARTIAL_BIT)


def run_frame(bayer, registers=None, edge_directions=None, outside=0):
    registers = registers or Registers()
    registers.check()
    if edge_directions is None:
        edge_directions = package_edge_directions()
    bayer = np.asarray(bayer, dtype=np.int64)
    height = bayer.shape[0]
    if bayer.shape != (height, STRIPE) or height < 8 or height % 4:
        raise ValueError("frame must be H x 512 with H a multiple of 4, 8 or more")
    if bayer.min() < 0 or bayer.max() > MAX_CODE:
        raise ValueError("samples must be 12-bit")

    # Build the 5x5 window
    window = Window(mirror_rows(extend_columns(bayer, outside)), height)

    # Pick the direction and demosaic
    gradient = gradients(window, edge_directions)
    direction = gradient.argmin(axis=0)

    # The detector ranks the same-color directions alone
    gmin = gradient[:4].min(axis=0)
    gmax = gradient[:4].max(axis=0)
    red, green, blue = demosaic(window, direction, registers.bayer_order)
    y0, cb, cr = to_ycbcr(red, green, blue)

    # Score moire
    mask, energy, score = moire_mask(window, gmin, gmax,
                                     registers.moire_threshold, registers.moire_shift)
    applied = mask if registers.mask_enable else np.zeros_like(mask)

    # Build the pyramid
    y1 = reduce(y0)
    y2 = reduce(y1)
    c1 = coarse_band(y2)
    l1 = 4 * y1 - c1

    # Reconstruct luma in sixteenths
    base = expand(c1)
    b1 = attenuate(expand(core_gain(l1, registers.core1, registers.gain1, 4)), applied)
    l0 = 16 * y0 - expand(c1 + l1)
    b0 = attenuate(core_gain(l0, registers.core0, registers.gain0, 16), applied)
    yr = clamp((base + b1 + b0 + 8) >> 4, 0, MAX_CODE)

    # Convert back to RGB
    out = np.stack(to_rgb(yr, cb, cr), axis=-1)

    # Values near the stripe edges depend on the outside columns, so only the
    # output columns of these planes are defined.
    full = slice(MARGIN, MARGIN + STRIPE)
    half = slice(MARGIN // 2, (MARGIN + STRIPE) // 2)
    quarter = slice(MARGIN // 4, (MARGIN + STRIPE) // 4)
    planes = {
        "R": red[:, full], "G": green[:, full], "B": blue[:, full],
        "Y0": y0[:, full], "Cb": cb[:, full], "Cr": cr[:, full],
        "gradient": gradient[:, :, full], "direction": direction[:, full],
        "energy": energy[:, full], "score": score[:, full], "mask": mask[:, full],
        "Y1": y1[:, half], "Y2": y2[:, quarter], "C1": c1[:, half], "L1": l1[:, half],
        "L0": l0[:, full], "base": base[:, full], "B1": b1[:, full], "B0": b0[:, full],
        "Yr": yr[:, full],
    }
    columns = slice(MARGIN + FIRST_OUT, MARGIN + LAST_OUT + 1)
    return Frame(out[:, columns], planes, registers.clip_all, registers.clip_pause)


def run(frames, registers=None, edge_directions=None):
    return [run_frame(frame, registers, edge_directions) for frame in frames]
