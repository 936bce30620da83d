#!/usr/bin/env python3
import argparse
import dataclasses
import sys
from typing import NamedTuple

TILE_COLUMNS = 12
TILE_ROWS = 8
TILES = 96
LUMA_TILE = 96
COEFFICIENTS = 12
LUMA_WEIGHTS = (77, 150, 29)
WIDTH_RANGE = (192, 2047)
HEIGHT_RANGE = (64, 2047)


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def bitlen(value):
    return abs(value).bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# REGISTER MAP

class Register(NamedTuple):
    address: int
    name: str
    bits: int
    signed: bool
    reset: int


REGISTERS = (
    Register(0x00, "WIDTH", 11, False, 1920),
    Register(0x01, "HEIGHT", 11, False, 1200),
    Register(0x02, "SAT_R", 13, False, 4032),
    Register(0x03, "SAT_C", 13, False, 4032),
    Register(0x04, "SAT_B", 13, False, 4032),
    Register(0x05, "MIN_COUNT", 16, False, 64),
    Register(0x06, "DET_MIN", 24, False, 16),
    Register(0x07, "A_REF", 16, True, 16384),
    Register(0x08, "B_REF", 16, True, 16384),
    Register(0x09, "C_REF", 16, True, 0),
) + tuple(
    Register(0x10 + index, f"M{index // 3}{index % 3}", 16, True, 4096 if index % 4 == 0 else 0)
    for index in range(9)
) + (
    Register(0x19, "SMOOTH_K", 4, False, 3),
    Register(0x1A, "CLIP_KNEE", 12, False, 3584),
    Register(0x1B, "CLIP_SLOPE", 8, False, 16),
    Register(0x1C, "DIS_THR", 12, False, 64),
    Register(0x1D, "DIS_SLOPE", 8, False, 16),
    Register(0x1E, "REFIT_LINE", 11, False, 0),
)

REGISTER_BY_ADDRESS = {register.address: register for register in REGISTERS}
REGISTER_BY_NAME = {register.name: register for register in REGISTERS}


# GEOMETRY

class Geometry(NamedTuple):
    tw: int
    th: int
    last_w: int
    last_h: int
    cx: tuple
    cy: tuple
    rx: int
    rx_last: int
    ry: int
    ry_last: int

    def column(self, x):
        return min(TILE_COLUMNS - 1, x // self.tw)

    def row(self, y):
        return min(TILE_ROWS - 1, y // self.th)


def geometry_of(width, height):
    tw = width // TILE_COLUMNS
    th = height // TILE_ROWS
    last_w = width - (TILE_COLUMNS - 1) * tw
    last_h = height - (TILE_ROWS - 1) * th
    cx = tuple(j * tw + (tw if j < TILE_COLUMNS - 1 else last_w) // 2 for j in range(TILE_COLUMNS))
    cy = tuple(i * th + (th if i < TILE_ROWS - 1 else last_h) // 2 for i in range(TILE_ROWS))
    return Geometry(
        tw=tw,
        th=th,
        last_w=last_w,
        last_h=last_h,
        cx=cx,
        cy=cy,
        rx=65536 // tw,
        rx_last=65536 // (cx[11] - cx[10]),
        ry=65536 // th,
        ry_last=65536 // (cy[7] - cy[6]),
    )


# REGISTER SET

@dataclasses.dataclass
class Config:
    width: int = 1920
    height: int = 1200
    sat_r: int = 4032
    sat_c: int = 4032
    sat_b: int = 4032
    min_count: int = 64
    det_min: int = 16
    a_ref: int = 16384
    b_ref: int = 16384
    c_ref: int = 0
    matrix: list = dataclasses.field(default_factory=lambda: [4096, 0, 0, 0, 4096, 0, 0, 0, 4096])
    smooth_k: int = 3
    clip_knee: int = 3584
    clip_slope: int = 16
    dis_thr: int = 64
    dis_slope: int = 16
    refit_line: int = 0

    def write(self, address, data):
        """Apply one configuration beat; returns False when the write is ignored."""
        if not 0 <= address <= 0xFF or not 0 <= data <= 0xFFFFFF:
            raise ValueError(f"configuration beat out of range: address {address:#x}, data {data:#x}")
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return False

        # The size range is checked on the whole data field, so 2048 and up are ignored rather than truncated.
        if register.name in ("WIDTH", "HEIGHT"):
            low, high = WIDTH_RANGE if register.name == "WIDTH" else HEIGHT_RANGE
            if not low <= data <= high:
                return False
            value = data
        elif register.signed:
            value = to_signed(data, register.bits)
        else:
            value = data & ((1 << register.bits) - 1)

        if register.name.startswith("M") and register.name[1:].isdigit():
            self.matrix[address - 0x10] = value
        else:
            setattr(self, register.name.lower(), value)
        return True

    def read(self, name):
        register = REGISTER_BY_NAME[name]
        if name.startswith("M") and name[1:].isdigit():
            return self.matrix[register.address - 0x10]
        return getattr(self, name.lower())

    def geometry(self):
        return geometry_of(self.width, self.height)

    def copy(self):
        return dataclasses.replace(self, matrix=list(self.matrix))


# STATISTICS WORD

STAT_LAYOUT = {
    3: (("n", 16), ("sr", 28), ("sb", 28), ("sc", 28),
        ("qrr", 40), ("qrb", 40), ("qbb", 40), ("qrc", 40), ("qbc", 40)),
    4: (("n", 16), ("sr", 28), ("sb", 28), ("sc", 28), ("sm", 28),
        ("qrr", 28), ("qrb", 28), ("qbb", 28), ("qrc", 28), ("qbc", 28),
        ("qrm", 28), ("qbm", 28), ("qmm", 28), ("qmc", 28)),
}
STAT_LAYOUT[2] = STAT_LAYOUT[3]
STAT_WORD_BITS = 384


def stat_layout(terms):
    if terms not in STAT_LAYOUT:
        raise ValueError(f"TERMS must be 2, 3 or 4, not {terms}")
    return STAT_LAYOUT[terms]


def pack_stat_word(fields, terms):
    word = 0
    offset = 0
    for name, width in stat_layout(terms):
        value = fields[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"field {name} = {value} does not fit {width} bits")
        word |= value << offset
        offset += width
    return word


def unpack_stat_word(word, terms):
    fields = {}
    offset = 0
    for name, width in stat_layout(terms):
        fields[name] = (word >> offset) & ((1 << width) - 1)
        offset += width
    return fields


def split_word(word, width, count):
    """Macro words of a wide word, macro 0 holding the low bits."""
    return [(word >> (width * index)) & ((1 << width) - 1) for index in range(count)]


class StatisticsAccumulator:
    """Segment accumulators and the per-segment write-back into one bank of 96 words (lists in layout order)."""

    def __init__(self, cfg, terms, words=None):
        geometry = cfg.geometry()
        layout = stat_layout(terms)
        self.terms = terms
        self.masks = [(1 << width) - 1 for _, width in layout]
        self.first_moment = 5 if terms == 4 else 4
        self.moment_shift = 12 if terms == 4 else 0
        self.words = words if words is not None else [[0] * len(layout) for _ in range(TILES)]
        self.saturation = (cfg.sat_r, cfg.sat_c, cfg.sat_b)
        self.column_of = [geometry.column(x) for x in range(cfg.width)]
        self.segment_end = [x == cfg.width - 1 or self.column_of[x + 1] != self.column_of[x] for x in range(cfg.width)]
        self.row_of = [geometry.row(y) for y in range(cfg.height)]
        self.first_line = [y == self.row_of[y] * geometry.th for y in range(cfg.height)]
        self.segment = [0] * len(layout)

    def pixel(self, x, y, r, c, b):
        sat_r, sat_c, sat_b = self.saturation
        if r < sat_r and c < sat_c and b < sat_b:
            segment = self.segment
            segment[0] += 1
            segment[1] += r
            segment[2] += b
            segment[3] += c
            if self.terms == 4:
                m = min(r, b)
                segment[4] += m
                segment[5] += r * r
                segment[6] += r * b
                segment[7] += b * b
                segment[8] += r * c
                segment[9] += b * c
                segment[10] += r * m
                segment[11] += b * m
                segment[12] += m * m
                segment[13] += m * c
            else:
                segment[4] += r * r
                segment[5] += r * b
                segment[6] += b * b
                segment[7] += r * c
                segment[8] += b * c
        if self.segment_end[x]:
            self.write_back(TILE_COLUMNS * self.row_of[y] + self.column_of[x], self.first_line[y])

    def write_back(self, tile, first_line):
        old = [0] * len(self.masks) if first_line else self.words[tile]
        new = []
        for index, (stored, total, mask) in enumerate(zip(old, self.segment, self.masks)):
            if index >= self.first_moment:
                total >>= self.moment_shift
            new.append((stored + total) & mask)
        self.words[tile] = new
        self.segment = [0] * len(self.masks)

    def fields(self, tile):
        return dict(zip((name for name, _ in stat_layout(self.terms)), self.words[tile]))


def stats_words(cfg, frame, terms):
    """Stored fields of the 96 tiles after one complete frame, written into a bank whose old contents never show."""
    if len(frame) != cfg.height or any(len(line) != cfg.width for line in frame):
        raise ValueError(f"frame is not {cfg.width} x {cfg.height}")
    accumulator = StatisticsAccumulator(cfg, terms)
    for y, line in enumerate(frame):
        for x, (r, c, b) in enumerate(line):
            accumulator.pixel(x, y, r, c, b)
    return [accumulator.fields(tile) for tile in range(TILES)]


# SOLVER

def div(num, den, f):
    if den < 0:
        raise ValueError("divisor must not be negative")
    if num == 0:
        return 0

    # A zero divisor saturates, as the hardware's check does.
    magnitude = abs(num) << f
    if magnitude >= 32768 * den:
        quotient = 32767
    else:
        quotient = magnitude // den
    return -quotient if num < 0 else quotient


THREE_ENTRIES = ("rr", "rb", "bb", "rc", "bc")
FOUR_ENTRIES = THREE_ENTRIES + ("rm", "bm", "mm", "mc")


def _solve_three(moments, threshold):
    shift = max(0, bitlen(max(abs(moments[key]) for key in THREE_ENTRIES)) - 34)
    e = {key: moments[key] >> shift for key in THREE_ENTRIES}

    det = e["rr"] * e["bb"] - e["rb"] * e["rb"]
    na = e["rc"] * e["bb"] - e["bc"] * e["rb"]
    nb = e["bc"] * e["rr"] - e["rc"] * e["rb"]
    if det <= threshold:
        return None

    shift = max(0, bitlen(max(det, abs(na), abs(nb))) - 35)
    return div(na >> shift, det >> shift, 14), div(nb >> shift, det >> shift, 14)


def _solve_four(moments, threshold):
    shift = max(0, bitlen(max(abs(moments[key]) for key in FOUR_ENTRIES)) - 34)
    e = {key: moments[key] >> shift for key in FOUR_ENTRIES}

    # cofactors
    cofactors = (
        e["bb"] * e["mm"] - e["bm"] * e["bm"],
        e["bm"] * e["rm"] - e["rb"] * e["mm"],
        e["rb"] * e["bm"] - e["bb"] * e["rm"],
        e["rr"] * e["mm"] - e["rm"] * e["rm"],
        e["rb"] * e["rm"] - e["rr"] * e["bm"],
    )
    shift = max(0, bitlen(max(abs(value) for value in cofactors)) - 34)
    a11, a12, a13, a22, a23 = (value >> shift for value in cofactors)

    det = e["rr"] * a11 + e["rb"] * a12 + e["rm"] * a13
    xr = a11 * e["rc"] + a12 * e["bc"] + a13 * e["mc"]
    xb = a12 * e["rc"] + a22 * e["bc"] + a23 * e["mc"]
    if det <= threshold:
        return None

    shift = max(0, bitlen(max(det, abs(xr), abs(xb))) - 35)
    return div(xr >> shift, det >> shift, 14), div(xb >> shift, det >> shift, 14)


def tile_moments(fields, terms):
    """Scaled and, with an offset term, centred second moments E_uv of one tile."""
    n = fields["n"]
    entries = FOUR_ENTRIES if terms == 4 else THREE_ENTRIES
    if terms == 4:
        scaled = {key: fields["q" + key] << 4 for key in entries}
    else:
        scaled = {key: fields["q" + key] >> 8 for key in entries}
    if terms == 2:
        return scaled
    sums = {"r": fields["sr"], "b": fields["sb"], "c": fields["sc"], "m": fields.get("sm", 0)}
    return {key: n * scaled[key] - ((sums[key[0]] * sums[key[1]]) >> 8) for key in entries}


def fit_tile(fields, cfg, terms):
    """Least-squares fit of one tile: (a, b, c, used_reference), a and b in Q2.14, c in counts."""
    if isinstance(fields, int):
        fields = unpack_stat_word(fields, terms)
    reference = (cfg.a_ref, cfg.b_ref, cfg.c_ref, True)

    n = fields["n"]
    if n == 0 or n < cfg.min_count:
        return reference

    moments = tile_moments(fields, terms)
    threshold = cfg.det_min << 44
    solution = None
    if terms == 4:
        solution = _solve_four(moments, threshold)
    if solution is None:
        solution = _solve_three(moments, threshold)
    if solution is None:
        return reference
    a, b = solution

    if terms == 2:
        c = cfg.c_ref
    else:
        c = div(fields["sc"] * 16384 - a * fields["sr"] - b * fields["sb"], n * 16384, 0)
    return a, b, c, False


def derive(cfg, a, b, c):
    """The tile's 12 coefficients: gains T00..T22 in Q4.12, then offsets o0..o2 in counts."""
    da = a - cfg.a_ref
    db = b - cfg.b_ref
    dc = c - cfg.c_ref
    gains = []
    offsets = []
    for row in range(3):
        m0, m1, m2 = cfg.matrix[3 * row:3 * row + 3]
        gains.append(sat16(m0 - ((m1 * (16384 + da)) >> 14)))
        gains.append(m1)
        gains.append(sat16(m2 - ((m1 * (16384 + db)) >> 14)))
        offsets.append(sat16((-m1 * dc) >> 12))
    return gains + offsets


def reference_matrix(cfg):
    return derive(cfg, cfg.a_ref, cfg.b_ref, cfg.c_ref)


def luma_reference(cfg):
    m = cfg.matrix
    w0, w1, w2 = LUMA_WEIGHTS
    luma = [(w0 * m[j] + w1 * m[3 + j] + w2 * m[6 + j]) >> 8 for j in range(3)]
    p = sat16(luma[0] + ((luma[1] * (cfg.a_ref - 16384)) >> 14))
    q = sat16(luma[2] + ((luma[1] * (cfg.b_ref - 16384)) >> 14))
    r = sat16((luma[1] * cfg.c_ref) >> 12)
    return [p, q, r] + [0] * (COEFFICIENTS - 3)


# SMOOTHER

class Smoother:
    """STATE contents and the 97 loaded flags; a tile whose flag is clear loads its state directly."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.loaded = [False] * (TILES + 1)
        self.states = [[0] * COEFFICIENTS for _ in range(TILES + 1)]

    def update(self, tile, coefs, k):
        if self.loaded[tile]:
            states = [s + ((x * 256 - s) >> k) for s, x in zip(self.states[tile], coefs)]
        else:
            states = [x * 256 for x in coefs]
            self.loaded[tile] = True
        if any(not -(1 << 23) <= s < 1 << 23 for s in states):
            raise ValueError(f"tile {tile} state leaves 24 bits")
        self.states[tile] = states
        grid = [sat16((s + 128) >> 8) for s in states]
        return list(states), grid


def pack_state_word(states):
    return sum((s & 0xFFFFFF) << (24 * j) for j, s in enumerate(states))


def unpack_state_word(word):
    return [to_signed(word >> (24 * j), 24) for j in range(COEFFICIENTS)]


def pack_grid_word(coefs):
    return sum((g & 0xFFFF) << (16 * j) for j, g in enumerate(coefs))


def unpack_grid_word(word):
    return [to_signed(word >> (16 * j), 16) for j in range(COEFFICIENTS)]


def refit(cfg_latched, words, terms, smoother):
    """Fit the 96 tiles and the luma reference, pass all 97 through the smoother; returns the new grid (97 x 12)."""
    grid = []
    for tile in range(TILES):
        a, b, c, _ = fit_tile(words[tile], cfg_latched, terms)
        _, coefs = smoother.update(tile, derive(cfg_latched, a, b, c), cfg_latched.smooth_k)
        grid.append(coefs)
    _, coefs = smoother.update(LUMA_TILE, luma_reference(cfg_latched), cfg_latched.smooth_k)
    grid.append(coefs)
    return grid


# APPLY

def line_coefficients(geometry, grid, y):
    """Vertical interpolation: the 12 coefficients of every tile column for line y."""
    cy = geometry.cy
    if y < cy[0]:
        return [list(grid[j]) for j in range(TILE_COLUMNS)]
    if y >= cy[7]:
        return [list(grid[7 * TILE_COLUMNS + j]) for j in range(TILE_COLUMNS)]
    i = max(row for row in range(7) if cy[row] <= y)
    fy = (y - cy[i]) * (geometry.ry if i < 6 else geometry.ry_last)
    above = grid[i * TILE_COLUMNS:(i + 1) * TILE_COLUMNS]
    below = grid[(i + 1) * TILE_COLUMNS:(i + 2) * TILE_COLUMNS]
    return [[g0 + (((g1 - g0) * fy) >> 16) for g0, g1 in zip(above[j], below[j])] for j in range(TILE_COLUMNS)]


def pixel_coefficients(geometry, line, x):
    """Horizontal interpolation of the line's column coefficients at pixel x."""
    cx = geometry.cx
    if x < cx[0]:
        return list(line[0])
    if x >= cx[11]:
        return list(line[11])
    j = max(column for column in range(11) if cx[column] <= x)
    step = (x - cx[j]) * (geometry.rx if j < 10 else geometry.rx_last)
    return [v0 + (((v1 - v0) * step) >> 16) for v0, v1 in zip(line[j], line[j + 1])]


class PixelResult(NamedTuple):
    p: tuple
    y: int
    y_ref: object
    a_clip: int
    a_dis: int
    alpha: int
    out: tuple
    word: int


def pixel_datapath(cfg, coefs, pqr, r, c, b):
    """Matrix product, luma, blend factor and chroma pull of one pixel; pqr is None without a grid."""
    p = tuple(
        ((coefs[3 * i] * r + coefs[3 * i + 1] * c + coefs[3 * i + 2] * b + 2048) >> 12) + coefs[9 + i]
        for i in range(3)
    )
    luma = (77 * p[0] + 150 * p[1] + 29 * p[2] + 128) >> 8

    a_clip = min(256, (max(0, max(r, c, b) - cfg.clip_knee) * cfg.clip_slope) >> 4)
    if pqr is None:
        y_ref = None
        a_dis = 0
    else:
        y_ref = ((pqr[0] * r + pqr[1] * b + 2048) >> 12) + pqr[2]
        a_dis = min(256, (max(0, abs(luma - y_ref) - cfg.dis_thr) * cfg.dis_slope) >> 4)
    alpha = max(a_clip, a_dis)

    out = tuple(clamp(luma + (((256 - alpha) * (value - luma)) >> 8), 0, 4095) for value in p)
    return PixelResult(p, luma, y_ref, a_clip, a_dis, alpha, out, (out[0] << 24) | (out[1] << 12) | out[2])


class LineApply:
    """Per-line state of the apply unit: the vertical interpolation once, then one pixel at a time."""

    def __init__(self, cfg, geometry, grid, pqr, y):
        self.cfg = cfg
        self.pqr = pqr
        if grid is None:
            self.fixed = reference_matrix(cfg)
            return
        self.fixed = None
        self.line = line_coefficients(geometry, grid, y)

        # Accumulator form: V_j * 2^16 plus one slope a pixel from the column's centre.
        cx = geometry.cx
        self.start = [[v << 16 for v in column] for column in self.line]
        self.slope = []
        for j in range(TILE_COLUMNS - 1):
            rx = geometry.rx if j < 10 else geometry.rx_last
            self.slope.append([(v1 - v0) * rx for v0, v1 in zip(self.line[j], self.line[j + 1])])
        self.left = cx[0]
        self.right = cx[11]
        self.centre = cx
        self.span = []
        j = 0
        for x in range(cx[0], cx[11]):
            while j < 10 and cx[j + 1] <= x:
                j += 1
            self.span.append(j)

    def coefficients(self, x):
        if self.fixed is not None:
            return self.fixed
        if x < self.left:
            return self.line[0]
        if x >= self.right:
            return self.line[11]
        j = self.span[x - self.left]
        steps = x - self.centre[j]
        return [(start + slope * steps) >> 16 for start, slope in zip(self.start[j], self.slope[j])]

    def result(self, x, r, c, b):
        return pixel_datapath(self.cfg, self.coefficients(x), self.pqr, r, c, b)

    def word(self, x, r, c, b):
        return self.result(x, r, c, b).word


def apply_pixel(cfg, geometry, grid_or_None, pqr, x, y, r, c, b):
    """Output word of one pixel; with a grid, pqr defaults to the grid's tile 96."""
    if grid_or_None is None:
        return pixel_datapath(cfg, reference_matrix(cfg), None, r, c, b).word
    if pqr is None:
        pqr = grid_or_None[LUMA_TILE][:3]
    coefs = pixel_coefficients(geometry, line_coefficients(geometry, grid_or_None, y), x)
    return pixel_datapath(cfg, coefs, pqr, r, c, b).word


def apply_frame(cfg, frame, grid_or_None):
    geometry = cfg.geometry()
    pqr = None if grid_or_None is None else grid_or_None[LUMA_TILE][:3]
    words = []
    for y, line in enumerate(frame):
        unit = LineApply(cfg, geometry, grid_or_None, pqr, y)
        words.extend(unit.word(x, r, c, b) for x, (r, c, b) in enumerate(line))
    return words


# PIXEL DOMAIN

class OutputPixel(NamedTuple):
    data: int
    sof: bool
    last: bool


class RefitRequest(NamedTuple):
    frame: int              # frame that raised the request
    cause: str              # "end of frame" or "refit line"
    outcome: str            # "accepted", "no completed bank", "refit running" or "grid waiting"
    bank: object            # completed bank read by an accepted refit
    source_frame: object    # frame whose statistics that bank holds


class RunningRefit(NamedTuple):
    bank: int
    cfg: Config
    grid: list


class CcmModel:
    """Transaction-level model of the pixel domain, fed with input beats in the order they are taken.

    The model sees no cycles, so the caller must make these timing assumptions:

    - A refit that was accepted is still running until it completes. With refit_completes_before_next_sof set
      (the default), every running refit completes just before the next start-of-frame pixel is taken, so its
      grid swaps in at that frame. This holds when that pixel is taken at least 20,000 cycles after the
      request of a refit at TERMS = 3 in blanking, and at least 86,400 cycles after any request. Otherwise
      clear the flag and call complete_refit() at the point where the last grid write lies, which must not be
      within a few cycles of a start of frame because the cycle of the last grid write is free.
    - The end of a frame (bank flip and end-of-frame request) is ordered before the next start-of-frame pixel,
      and an end-of-frame refit latches the register set of the frame that ended. A bench that starts the next
      frame within the statistics write-back latency of the last pixel must keep the shadow set unchanged
      between the two, because the hardware may latch the set in force a few cycles after the start of frame.
    - The wait of a start of frame for the geometry divider and every output stall only shift outputs in time,
      so they are not modelled. Call reset() where rst_pix_n is asserted. STAT, STATE and GRID contents
      survive it, and every flag that refers to them is cleared.
    """

    def __init__(self, terms=3, refit_completes_before_next_sof=True):
        stat_layout(terms)
        self.terms = terms
        self.refit_completes_before_next_sof = refit_completes_before_next_sof
        self.smoother = Smoother()
        self.banks = [[[0] * len(stat_layout(terms)) for _ in range(TILES)] for _ in range(2)]
        self.bank_frame = [None, None]
        self.requests = []
        self.frames = 0
        self.swaps = 0
        self.reset()

    def reset(self):
        self.shadow = Config()
        self.active = Config()
        self.geometry = self.active.geometry()
        self.in_frame = False
        self.frame_dropped = False
        self.x = 0
        self.y = 0
        self.statistics = None
        self.write_bank = 0
        self.completed_bank = None
        self.refit_running = None
        self.grid_pending = False
        self.back_grid = None
        self.front_grid = None
        self.frame_grid = None
        self.frame_pqr = None
        self.smoother.reset()
        self.line_unit = None

    # BEATS

    def beat(self, tdata, tuser, tlast=0):
        """One input beat as taken on s_axis; returns the output pixels it produces (zero or one)."""
        if tuser & 2:
            self.config(tdata >> 24 & 0xFF, tdata & 0xFFFFFF)
            return []
        return self.pixel(tdata >> 24 & 0xFFF, tdata >> 12 & 0xFFF, tdata & 0xFFF, bool(tuser & 1))

    def config(self, address, data):
        return self.shadow.write(address, data)

    def pixel(self, r, c, b, sof=False):
        if sof:
            self._start_frame()
        elif not self.in_frame:
            return []

        cfg = self.active
        x = self.x
        y = self.y
        if x == 0:
            self.line_unit = LineApply(cfg, self.geometry, self.frame_grid, self.frame_pqr, y)
            if self.statistics is not None and 0 < cfg.refit_line < cfg.height and y == cfg.refit_line:
                self._request("refit line")

        if self.statistics is not None:
            self.statistics.pixel(x, y, r, c, b)
        output = OutputPixel(self.line_unit.word(x, r, c, b), sof, x == cfg.width - 1)

        self.x += 1
        if self.x == cfg.width:
            self.x = 0
            self.y += 1
            if self.y == cfg.height:
                self._end_frame()
        return [output]

    def run_frame(self, frame):
        """Pixels of one frame from its start-of-frame pixel; returns the output words."""
        words = []
        for y, line in enumerate(frame):
            for x, (r, c, b) in enumerate(line):
                words.extend(output.data for output in self.pixel(r, c, b, sof=(x == 0 and y == 0)))
        return words

    def configure(self, **registers):
        """Configuration packet by register name, for example configure(WIDTH=192, HEIGHT=64)."""
        results = {}
        for name, value in registers.items():
            register = REGISTER_BY_NAME[name.upper()]
            results[name] = self.config(register.address, value & 0xFFFFFF if register.signed else value)
        return results

    # EVENTS

    def complete_refit(self):
        """The running refit writes its last grid word; returns False when none runs."""
        if self.refit_running is None:
            return False
        self.back_grid = self.refit_running.grid
        self.grid_pending = True
        self.refit_running = None
        return True

    def _start_frame(self):
        if self.refit_running is not None and self.refit_completes_before_next_sof:
            self.complete_refit()

        # An unfinished frame ends here and its statistics are dropped.
        self.frames += 1
        self.active = self.shadow.copy()
        self.geometry = self.active.geometry()

        if self.grid_pending:
            self.front_grid = self.back_grid
            self.grid_pending = False
            self.swaps += 1
        self.frame_grid = self.front_grid
        self.frame_pqr = None if self.front_grid is None else self.front_grid[LUMA_TILE][:3]

        dropped = self.refit_running is not None and self.refit_running.bank == self.write_bank
        if dropped:
            self.statistics = None
        else:
            self.statistics = StatisticsAccumulator(self.active, self.terms, self.banks[self.write_bank])
        self.frame_dropped = dropped
        self.in_frame = True
        self.x = 0
        self.y = 0

    def _end_frame(self):
        self.in_frame = False
        if self.statistics is None:
            return
        self.statistics = None
        self.completed_bank = self.write_bank
        self.bank_frame[self.write_bank] = self.frames
        self.write_bank ^= 1
        if self.active.refit_line == 0:
            self._request("end of frame")

    def _request(self, cause):
        if self.completed_bank is None:
            outcome = "no completed bank"
        elif self.refit_running is not None:
            outcome = "refit running"
        elif self.grid_pending:
            outcome = "grid waiting"
        else:
            outcome = "accepted"
        if outcome != "accepted":
            self.requests.append(RefitRequest(self.frames, cause, outcome, None, None))
            return

        bank = self.completed_bank
        latched = self.active.copy()
        words = [dict(zip((name for name, _ in stat_layout(self.terms)), word)) for word in self.banks[bank]]
        grid = refit(latched, words, self.terms, self.smoother)
        self.refit_running = RunningRefit(bank, latched, grid)
        self.requests.append(RefitRequest(self.frames, cause, outcome, bank, self.bank_frame[bank]))

    @property
    def grid_valid(self):
        return self.front_grid is not None


# SELF-CHECK

def show(value):
    if isinstance(value, int) and abs(value) >= 1 << 64:
        return hex(value)
    text = repr(value)
    return text if len(text) <= 100 else text[:96] + " ..."


class SelfCheck:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def report(self, name, passed, detail):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def equal(self, name, got, expected):
        detail = f"got {show(got)}, expected {show(expected)}"
        if got != expected and isinstance(got, list) and isinstance(expected, list):
            differ = [k for k, (g, e) in enumerate(zip(got, expected)) if g != e]
            detail = f"lengths {len(got)} and {len(expected)}, {len(differ)} differ, first at {differ[:1]}"
        elif got == expected and isinstance(got, list) and len(repr(got)) > 100:
            detail = f"{len(got)} items equal"
        self.report(name, got == expected, detail)

    def near(self, name, got, expected, tolerance):
        self.report(name, abs(got - expected) <= tolerance, f"got {got}, expected {expected} +- {tolerance}")

    def most(self, name, got, limit):
        self.report(name, got <= limit, f"got {got}, limit {limit}")


def test_config(width=384, height=256, **registers):
    cfg = Config()
    cfg.write(0x00, width)
    cfg.write(0x01, height)
    for name, value in registers.items():
        cfg.write(REGISTER_BY_NAME[name].address, value & 0xFFFFFF)
    return cfg


def make_frame(cfg, pixel):
    return [[pixel(x, y) for x in range(cfg.width)] for y in range(cfg.height)]


def fit_pixel(x, y, offset=100, crossing=True):
    """A pixel on C = 0.75 R + 1.25 B + offset, for tiles of 32 x 32; without crossing, B stays below R."""
    r = (100 if crossing else 1600) + (56 if crossing else 28) * (x % 32) + 4 * ((5 * y) % 8) + 4 * (x // 32)
    b = 100 + 44 * (y % 32) + 4 * ((3 * x) % 8)
    return r, 3 * r // 4 + 5 * b // 4 + offset, b


def noise_frame(cfg, seed):
    state = seed

    def value():
        nonlocal state
        state = (state * 1103515245 + 12345) % 2**31
        return (state >> 8) % 4096

    return make_frame(cfg, lambda x, y: (value(), value(), value()))


def worst_error(fits, a, b, c):
    return max(max(abs(fa - a), abs(fb - b), abs(fc - c)) for fa, fb, fc, _ in fits)


def check_division(check):
    check.equal("DIV 1/3 in Q14", div(1, 3, 14), 5461)
    check.equal("DIV -1/3 in Q14", div(-1, 3, 14), -5461)
    check.equal("DIV 5/3 below saturation", div(5, 3, 14), 27306)
    check.equal("DIV 6/3 saturates", div(6, 3, 14), 32767)
    check.equal("DIV -2/1 saturates", div(-2, 1, 14), -32767)
    check.equal("DIV 7/2 floors", div(7, 2, 0), 3)
    check.equal("DIV -7/2 floors the magnitude", div(-7, 2, 0), -3)
    check.equal("DIV zero numerator", (div(0, 5, 14), div(0, 0, 14)), (0, 0))
    check.equal("DIV zero divisor saturates", div(3, 0, 0), 32767)


def check_registers(check):
    cfg = Config()
    check.equal("ignored addresses", (cfg.write(0x0A, 5), cfg.write(0x1F, 5), cfg == Config()), (False, False, True))
    cfg.write(0x07, 0xFF8000)
    cfg.write(0x09, 0x00FFFF)
    cfg.write(0x19, 0x13)
    check.equal("signed fields from the low bits", (cfg.a_ref, cfg.c_ref, cfg.smooth_k), (-32768, -1, 3))
    results = (cfg.write(0x00, 191), cfg.write(0x00, 2048), cfg.write(0x01, 63), cfg.write(0x01, 0x800 + 1000))
    check.equal("sizes outside the range ignored", results + (cfg.width, cfg.height), (False,) * 4 + (1920, 1200))
    check.equal("size limits accepted", (cfg.write(0x00, 192), cfg.write(0x01, 2047), cfg.width, cfg.height),
                (True, True, 192, 2047))

    model = CcmModel()
    model.beat(0xF_12_345678, 2, 1)
    check.equal("configuration beat decode", model.shadow.matrix[2], 0x5678)


def check_geometry(check):
    g = geometry_of(1920, 1200)
    check.equal("geometry 1920x1200", (g.tw, g.th, g.last_w, g.last_h, g.rx, g.rx_last, g.ry, g.ry_last),
                (160, 150, 160, 150, 409, 409, 436, 436))
    check.equal("centres 1920x1200", (g.cx[0], g.cx[11], g.cy[0], g.cy[7]), (80, 1840, 75, 1125))
    g = geometry_of(2047, 2047)
    check.equal("geometry 2047x2047", (g.tw, g.th, g.last_w, g.last_h, g.rx, g.rx_last, g.ry, g.ry_last),
                (170, 255, 177, 262, 385, 378, 257, 253))
    check.equal("centres 2047x2047", (g.cx[10], g.cx[11], g.cy[6], g.cy[7]), (1785, 1958, 1657, 1916))
    g = geometry_of(192, 64)
    check.equal("geometry 192x64", (g.tw, g.th, g.last_w, g.last_h, g.rx, g.rx_last, g.ry, g.ry_last),
                (16, 8, 16, 8, 4096, 4096, 8192, 8192))
    check.equal("centres 192x64", (g.cx, g.cy), (tuple(range(8, 192, 16)), tuple(range(4, 64, 8))))
    check.equal("reset register set geometry", Config().geometry() == geometry_of(1920, 1200), True)


def check_statistics(check):
    fields = {name: 0 for name, _ in stat_layout(3)}
    check.equal("word n at bit 0", pack_stat_word(dict(fields, n=1), 3), 1)
    check.equal("word sr at bit 16", pack_stat_word(dict(fields, sr=1), 3), 1 << 16)
    check.equal("word qbc at bit 260", pack_stat_word(dict(fields, qbc=1), 3), 1 << 260)
    fields = {name: 0 for name, _ in stat_layout(4)}
    check.equal("word sm at bit 100, TERMS 4", pack_stat_word(dict(fields, sm=1), 4), 1 << 100)
    check.equal("word qmc at bit 352, TERMS 4", pack_stat_word(dict(fields, qmc=1), 4), 1 << 352)
    full = {name: (1 << width) - 1 for name, width in stat_layout(4)}
    check.equal("word of 380 bits, TERMS 4", pack_stat_word(full, 4), (1 << 380) - 1)
    check.equal("word round trip", unpack_stat_word(pack_stat_word(full, 4), 4) == full, True)

    # Tile 0 holds 128 pixels of value 1000 and every other pixel is saturated.
    cfg = test_config(192, 64)
    frame = make_frame(cfg, lambda x, y: (1000, 1000, 1000) if x < 16 and y < 8 else (4095, 0, 0))
    three = stats_words(cfg, frame, 3)
    four = stats_words(cfg, frame, 4)
    check.equal("tile sums, TERMS 3", (three[0]["n"], three[0]["sr"], three[0]["qrr"], three[1]["n"]),
                (128, 128000, 128000000, 0))
    check.equal("moments lose 12 bits a segment, TERMS 4", (four[0]["qrr"], four[0]["qmc"]), (8 * 3906, 8 * 3906))

    accumulator = StatisticsAccumulator(cfg, 3)
    accumulator.words[5] = [65535] + [0] * 8
    accumulator.segment[0] = 2
    accumulator.write_back(5, False)
    check.equal("fields wrap", accumulator.words[5][0], 1)


def check_fits(check):
    cfg = test_config()
    words = stats_words(cfg, make_frame(cfg, fit_pixel), 3)
    fits = [fit_tile(word, cfg, 3) for word in words]
    check.most("exact fit a 0.75, b 1.25, c 100, worst lsb of 96 tiles", worst_error(fits, 12288, 20480, 100), 1)
    check.equal("exact fit uses no reference", any(used for *_, used in fits), False)
    check.equal("fit from a packed word", fit_tile(pack_stat_word(words[17], 3), cfg, 3), fits[17])

    words = stats_words(cfg, make_frame(cfg, lambda x, y: (100 + 9 * x, 200 + 9 * x, 100 + 9 * x)), 3)
    check.equal("singular R = B takes the reference", fit_tile(words[40], cfg, 3), (16384, 16384, 0, True))

    frame = make_frame(cfg, lambda x, y: (4095, 0, 0) if x < 32 and y < 32 else fit_pixel(x, y))
    words = stats_words(cfg, frame, 3)
    check.equal("empty tile takes the reference", (words[0]["n"], fit_tile(words[0], cfg, 3)),
                (0, (16384, 16384, 0, True)))
    sparse = test_config(MIN_COUNT=1025)
    check.equal("tile below MIN_COUNT takes the reference", fit_tile(words[1], sparse, 3), (16384, 16384, 0, True))
    strict = test_config(DET_MIN=0xFFFFFF)
    check.equal("tile below DET_MIN takes the reference", fit_tile(words[1], strict, 3), (16384, 16384, 0, True))

    # B below R everywhere makes min(R, B) equal B, so the four-term system is singular. The moments lose
    # 12 bits at every write-back at TERMS 4, which costs about 20 lsb of a and b on 32-pixel segments.
    words = stats_words(cfg, make_frame(cfg, lambda x, y: fit_pixel(x, y, crossing=False)), 4)
    check.equal("TERMS 4 singular system", _solve_four(tile_moments(words[30], 4), cfg.det_min << 44), None)
    fits = [fit_tile(word, cfg, 4) for word in words]
    check.equal("TERMS 4 singular tile uses no reference", any(used for *_, used in fits), False)
    check.most("TERMS 4 singular tile fitted with three terms, worst lsb", worst_error(fits, 12288, 20480, 100), 32)

    words = stats_words(cfg, make_frame(cfg, fit_pixel), 4)
    solution = _solve_four(tile_moments(words[30], 4), cfg.det_min << 44)
    check.report("TERMS 4 full system solved", solution is not None, f"a, b = {solution}")
    fits = [fit_tile(word, cfg, 4) for word in words]
    check.most("TERMS 4 exact fit, worst lsb", worst_error(fits, 12288, 20480, 100), 32)

    # Without centring the moments are n times smaller, so DET_MIN is lowered to keep the tiles.
    loose = test_config(DET_MIN=0)
    words = stats_words(cfg, make_frame(cfg, lambda x, y: fit_pixel(x, y, offset=0)), 2)
    fits = [fit_tile(word, loose, 2) for word in words]
    check.most("TERMS 2 exact fit without offset, worst lsb", worst_error(fits, 12288, 20480, 0), 1)
    check.equal("TERMS 2 takes C_REF as offset", {c for _, _, c, _ in fits}, {0})
    check.equal("TERMS 2 tile below MIN_COUNT takes the reference", fit_tile(words[1], sparse, 2),
                (16384, 16384, 0, True))


def check_matrices(check):
    cfg = Config()
    identity = [4096, 0, 0, -4096, 4096, -4096, 0, 0, 4096, 0, 0, 0]
    check.equal("reference matrix, identity base", reference_matrix(cfg), identity)
    check.equal("reference fit derives the reference matrix", derive(cfg, 16384, 16384, 0), identity)
    check.equal("derive da 1.0 and dc 100", derive(cfg, 32768, 16384, 100),
                [4096, 0, 0, -8192, 4096, -4096, 0, 0, 4096, 0, -100, 0])

    cfg.matrix[0:3] = [-30000, 10000, 0]
    check.equal("reference matrix saturates", reference_matrix(cfg)[0:3], [-32768, 10000, -10000])

    cfg = Config()
    check.equal("luma reference, identity base", luma_reference(cfg), [1232, 464, 0] + [0] * 9)
    cfg.c_ref = 200
    cfg.a_ref = 8192
    check.equal("luma reference, A_REF 0.5 and C_REF 200", luma_reference(cfg)[0:3], [32, 464, 117])


def check_smoother(check):
    smoother = Smoother()
    check.equal("first load", smoother.update(3, [1000, -3] + [0] * 10, 3)[0][0:2], [256000, -768])
    states, grid = smoother.update(3, [2000, 5] + [0] * 10, 3)
    check.equal("k 3 step", (states[0:2], grid[0:2]), ([288000, -512], [1125, -2]))
    smoother.reset()
    check.equal("loaded flag cleared by reset", smoother.update(3, [7] * 12, 3)[1], [7] * 12)
    check.equal("state word", pack_state_word([-1, 1] + [0] * 10), 0xFFFFFF | 1 << 24)
    check.equal("grid word", pack_grid_word([-1, 2] + [0] * 10), 0xFFFF | 2 << 16)
    check.equal("grid word round trip", unpack_grid_word(pack_grid_word(list(range(-6, 6)))), list(range(-6, 6)))


def check_pixels(check):
    cfg = Config()
    geometry = cfg.geometry()
    check.equal("pixel through the reference matrix", apply_pixel(cfg, geometry, None, None, 0, 0, 1000, 2500, 800),
                1000 << 24 | 700 << 12 | 800)
    result = pixel_datapath(cfg, reference_matrix(cfg), None, 3700, 3000, 0)
    check.equal("pull near clipping", (result.y, result.a_clip, result.out), (703, 116, (2341, 0, 318)))

    # Coefficient 0 rises by 1000 a tile row and coefficient 1 by 100 a tile column.
    cfg = test_config(192, 64)
    geometry = cfg.geometry()
    grid = [[1000 * (t // 12), 100 * (t % 12)] + [0] * 10 for t in range(TILES)] + [[0] * 12]
    check.equal("vertical interpolation", [line_coefficients(geometry, grid, y)[0][0] for y in (3, 7, 60, 63)],
                [0, 375, 7000, 7000])
    line = line_coefficients(geometry, grid, 0)
    check.equal("horizontal interpolation", [pixel_coefficients(geometry, line, x)[1] for x in (0, 13, 184, 191)],
                [0, 31, 1100, 1100])

    # Accumulator form of apply_frame against the direct form, with one tile far from its neighbours.
    cfg = test_config(200, 70)
    frame = noise_frame(cfg, 12345)
    grid = refit(cfg, stats_words(cfg, frame, 3), 3, Smoother())
    grid[5] = [(7919 * k) % 65536 - 32768 for k in range(12)]
    geometry = cfg.geometry()
    direct = [apply_pixel(cfg, geometry, grid, None, x, y, *frame[y][x]) for y in range(70) for x in range(200)]
    check.equal("apply_frame matches the direct interpolation", apply_frame(cfg, frame, grid), direct)


def luma_disagreement(cfg, grid, pixels):
    geometry = cfg.geometry()
    worst = 0
    for y in range(0, cfg.height, 7):
        line = line_coefficients(geometry, grid, y)
        for x in range(0, cfg.width, 11):
            coefs = pixel_coefficients(geometry, line, x)
            for r, c, b in pixels:
                result = pixel_datapath(cfg, coefs, grid[LUMA_TILE][:3], r, c, b)
                worst = max(worst, abs(result.y - result.y_ref))
    return worst


def check_luma_reference(check):
    matrix = [6963, -2048, -819, -1229, 6144, -819, -410, -1638, 6144]
    cfg = test_config(**{f"M{k // 3}{k % 3}": value for k, value in enumerate(matrix)})
    on_fit = [(r, r + b, b) for r, b in ((100, 50), (1000, 1500), (2000, 2000), (3000, 1000), (500, 3500), (4000, 0))]

    def scene(x, y, offset=0):
        r = 300 + 24 * ((37 * x + 11 * y) % 50)
        b = 200 + 20 * ((13 * x + 29 * y) % 70)
        return r, r + b + offset, b

    words = stats_words(cfg, make_frame(cfg, scene), 3)
    check.equal("scene on the reference fit is measured", any(fit_tile(w, cfg, 3)[3] for w in words), False)
    smoother = Smoother()
    for _ in range(3):
        grid = refit(cfg, words, 3, smoother)
    check.most("settled reference fit, |Y - Y_ref| on the fit", luma_disagreement(cfg, grid, on_fit), 2)

    changed = cfg.copy()
    changed.c_ref = 200
    changed.smooth_k = 4
    worst = 0
    for _ in range(5):
        grid = refit(changed, words, 3, smoother)
        worst = max(worst, luma_disagreement(changed, grid, on_fit))
    check.most("C_REF 0 to 200 over 5 refits at k 4, |Y - Y_ref| on the fit", worst, 2)
    full = luma_reference(changed)[2]
    check.report("luma reference moved part way", 0 < grid[LUMA_TILE][2] < full, f"r = {grid[LUMA_TILE][2]} of {full}")

    # A scene drifted by 400 counts: pixels on the fit are not pulled, pixels 200 counts off the fit are.
    words = stats_words(cfg, make_frame(cfg, lambda x, y: scene(x, y, 400)), 3)
    grid = refit(cfg, words, 3, Smoother())
    drifted = [(r, c + 400, b) for r, c, b in on_fit[:4]]
    check.most("drifted scene, |Y - Y_ref| on the fit", luma_disagreement(cfg, grid, drifted), 2)
    luma = (77 * matrix[1] + 150 * matrix[4] + 29 * matrix[7]) >> 8
    coefs = pixel_coefficients(cfg.geometry(), line_coefficients(cfg.geometry(), grid, 100), 150)
    result = pixel_datapath(cfg, coefs, grid[LUMA_TILE][:3], 1000, 3100, 1500)
    check.near("drifted scene, 200 counts off the fit", abs(result.y - result.y_ref), round(luma * 200 / 4096), 2)
    check.report("drifted scene, off the fit is pulled", result.a_dis > 0, f"a_dis = {result.a_dis}")


def feed(model, frame, rows=None):
    """Pixels of a frame from its start of frame, optionally only the first rows; returns the output words."""
    words = []
    for y, line in enumerate(frame[:rows]):
        for x, (r, c, b) in enumerate(line):
            words.extend(output.data for output in model.pixel(r, c, b, sof=(x == 0 and y == 0)))
    return words


def check_model(check):
    cfg = test_config(192, 64)
    first = noise_frame(cfg, 1)
    second = noise_frame(cfg, 2)

    model = CcmModel()
    check.equal("pixels before the first start of frame", model.pixel(1, 2, 3), [])
    model.configure(WIDTH=192, HEIGHT=64)
    outputs = [
        out for y, line in enumerate(first) for x, (r, c, b) in enumerate(line)
        for out in model.pixel(r, c, b, sof=(x == 0 and y == 0))
    ]
    check.equal("frame without a grid", [out.data for out in outputs], apply_frame(cfg, first, None))
    check.equal("output flags", ([o.sof for o in outputs].count(True), [o.last for o in outputs].count(True),
                                 outputs[0].sof, outputs[191].last), (1, 64, True, True))
    check.equal("pixels after the end of frame", model.pixel(1, 2, 3), [])
    grid = refit(cfg, stats_words(cfg, first, 3), 3, Smoother())
    check.report("first grid holds measured fits", grid[0] != reference_matrix(cfg), "tile 0 is not the reference")
    beats = [
        (r << 24 | c << 12 | b, int(x == 0 and y == 0))
        for y, line in enumerate(second) for x, (r, c, b) in enumerate(line)
    ]
    words = [out.data for tdata, tuser in beats for out in model.beat(tdata, tuser)]
    check.equal("frame on the first grid, from beats", words, apply_frame(cfg, second, grid))
    check.equal("end-of-frame requests", [(q.frame, q.outcome, q.bank, q.source_frame) for q in model.requests],
                [(1, "accepted", 0, 1), (2, "accepted", 1, 2)])

    # Refits outlast the frames: the third frame would write the bank being read.
    model = CcmModel(refit_completes_before_next_sof=False)
    model.configure(WIDTH=192, HEIGHT=64)
    for frame in (first, second, first):
        model.run_frame(frame)
    check.equal("frame writing the bank being read is dropped", (model.frame_dropped, model.completed_bank), (True, 1))
    model.complete_refit()
    model.run_frame(second)
    check.equal("requests while a refit runs", [(q.frame, q.outcome, q.bank, q.source_frame) for q in model.requests],
                [(1, "accepted", 0, 1), (2, "refit running", None, None), (4, "accepted", 0, 4)])
    check.equal("one swap", model.swaps, 1)

    # Refit line, a truncated frame, and a grid that waits for its start of frame.
    model = CcmModel(refit_completes_before_next_sof=False)
    model.configure(WIDTH=192, HEIGHT=64)
    model.run_frame(first)
    model.configure(REFIT_LINE=10)
    words = feed(model, second, rows=5)
    model.complete_refit()
    words += [out.data for line in second[5:] for r, c, b in line for out in model.pixel(r, c, b)]
    words += feed(model, second, rows=5)
    words += model.run_frame(first)
    check.equal("truncated frame outputs its pixels", len(words), 2 * 192 * 64 + 5 * 192)
    check.equal("refit line requests", [(q.frame, q.cause, q.outcome, q.source_frame) for q in model.requests],
                [(1, "end of frame", "accepted", 1), (2, "refit line", "grid waiting", None),
                 (4, "refit line", "accepted", 2)])
    check.equal("truncated frame leaves the banks", (model.bank_frame, model.completed_bank, model.swaps),
                ([4, 2], 0, 1))

    # A packet during a frame changes only later frames, and a reset returns to the reference matrix.
    model = CcmModel()
    model.configure(WIDTH=192, HEIGHT=64)
    model.run_frame(first)
    words = feed(model, second, rows=30)
    model.configure(M11=2048, DIS_THR=0)
    words += [out.data for line in second[30:] for r, c, b in line for out in model.pixel(r, c, b)]
    check.equal("packet during a frame", words, apply_frame(cfg, second, grid))
    model.reset()
    model.configure(WIDTH=192, HEIGHT=64)
    check.equal("reset returns to the reference matrix", model.run_frame(second), apply_frame(cfg, second, None))
    check.equal("reset clears the completed bank", model.requests[-1][1:3], ("end of frame", "accepted"))
    check.equal("refit after a reset loads every tile", model.refit_running.grid,
                refit(cfg, stats_words(cfg, second, 3), 3, Smoother()))


def selftest():
    check = SelfCheck()
    for case in (check_division, check_registers, check_geometry, check_statistics, check_fits, check_matrices,
                 check_smoother, check_pixels, check_luma_reference, check_model):
        try:
            case(check)
        except Exception as error:
            check.report(case.__name__, False, f"raised {type(error).__name__}: {error}")
    print(f"{check.checks - check.failures} of {check.checks} checks passed")
    return 0 if check.failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Reference model of the colour-correction engine.")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
