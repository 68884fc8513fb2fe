# Ouarzazate-SGC reference model

import collections
import random

import numpy as np

# parameter set and limits
Parameters = collections.namedtuple("Parameters", "t r z k")

IDENTITY = Parameters(0, 0, 0, 0)

PARAMETER_LIMITS = Parameters(
    t=(-5120, 4095),
    r=(-32768, 32767),
    z=(-32768, 32767),
    k=(-32768, 32767),
)

PARAMETER_SCALE = Parameters(t=2.0**-8, r=2.0**-20, z=2.0**-20, k=2.0**-30)

N_ENGINES = 4

READ_WINDOW_ABOVE = 20
READ_WINDOW_BELOW = 15
OUTPUT_DELAY_LINES = 17


def saturate(value, limits):
    low, high = limits
    return min(max(int(value), low), high)


def saturate_parameters(values):
    return Parameters(*(saturate(v, lim) for v, lim in zip(values, PARAMETER_LIMITS)))


def parameters_from_real(offset, roll, zoom, keystone):
    """Round real geometry to the nearest register values, saturated."""
    real = (offset, roll, zoom, keystone)
    return saturate_parameters(int(np.floor(value / scale + 0.5)) for value, scale in zip(real, PARAMETER_SCALE))


def parameters_to_real(params):
    return tuple(value * scale for value, scale in zip(params, PARAMETER_SCALE))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# projective map
def source_positions_unclamped(params, width, height, columns=None, lines=None):
    """Source column and row in 1/64 pixel for every output pixel, before any clamp."""
    if columns is None:
        columns = np.arange(width, dtype=np.int64)
    if lines is None:
        lines = np.arange(height, dtype=np.int64)
    u = (np.asarray(columns, dtype=np.int64) - width // 2)[None, :]
    v = (np.asarray(lines, dtype=np.int64) - height // 2)[:, None]
    t, r, z, k = (np.int64(value) for value in params)
    scale = np.int64(1 << 20) + z

    x_num = scale * u - r * v
    y_num = r * u + scale * v + t * 4096
    e = (k * u) >> 12
    square = (e * e) >> 18
    m = e + square + ((square * e) >> 18)

    x8 = x_num >> 12
    y8 = y_num >> 12
    sx8 = x8 + ((x8 * m) >> 18)
    sy8 = y8 + ((y8 * m) >> 18)

    sx = (sx8 + width * 128 + 2) >> 2
    sy = (sy8 + height * 128 + 2) >> 2
    return np.broadcast_to(sx, (v.shape[0], u.shape[1])).copy(), np.broadcast_to(sy, (v.shape[0], u.shape[1])).copy()


def clamp_source(sx, sy, width, height, lines=None):
    """Apply the read-window and frame clamps of the line store."""
    if lines is None:
        lines = np.arange(sy.shape[0], dtype=np.int64)
    line = np.asarray(lines, dtype=np.int64)[:, None]
    sy = np.minimum(np.maximum(sy, (line - READ_WINDOW_ABOVE) * 64), (line + READ_WINDOW_BELOW) * 64 + 63)
    sy = np.minimum(np.maximum(sy, 0), (height - 1) * 64)
    sx = np.minimum(np.maximum(sx, 0), (width - 1) * 64)
    return sx, sy


def source_positions(params, width, height):
    sx, sy = source_positions_unclamped(params, width, height)
    return clamp_source(sx, sy, width, height)


def exact_source(real, width, height, columns=None, lines=None):
    """Exact X/W and Y/W in pixels from the top left, in floating point."""
    offset, roll, zoom, keystone = real
    if columns is None:
        columns = np.arange(width)
    if lines is None:
        lines = np.arange(height)
    u = (np.asarray(columns, dtype=np.float64) - width // 2)[None, :]
    v = (np.asarray(lines, dtype=np.float64) - height // 2)[:, None]
    w = 1.0 - keystone * u
    x = ((1.0 + zoom) * u - roll * v) / w
    y = (roll * u + (1.0 + zoom) * v + offset) / w
    return x + width // 2, y + height // 2


def inverse_source(real, width, height, sx, sy):
    """Output position (pixels from the top left) that the exact map sends to source (sx, sy)."""
    offset, roll, zoom, keystone = real
    a = sx - width // 2
    b = sy - height // 2
    scale = 1.0 + zoom
    det = (scale + keystone * a) * scale + roll * (roll + keystone * b)
    u = (a * scale + roll * (b - offset)) / det
    v = ((scale + keystone * a) * (b - offset) - (roll + keystone * b) * a) / det
    return u + width // 2, v + height // 2


# bilinear resampler
def _bilinear(plane, row0, row1, col0, col1, fx, fy):
    top = plane[row0, col0] * (64 - fx) + plane[row0, col1] * fx
    bottom = plane[row1, col0] * (64 - fx) + plane[row1, col1] * fx
    return (top * (64 - fy) + bottom * fy + 2048) >> 12


def resample(params, luma, chroma, width, height):
    """Output pairs of one frame, shape (height, width / 2), 40-bit packed."""
    luma = np.asarray(luma, dtype=np.int64)
    chroma = np.asarray(chroma, dtype=np.int64)
    sx, sy = source_positions(params, width, height)
    sx_a, sx_b = sx[:, 0::2], sx[:, 1::2]
    sy_a, sy_b = sy[:, 0::2], sy[:, 1::2]

    # row pair from the first pixel
    row0 = sy_a >> 6
    row1 = np.minimum(row0 + 1, height - 1)
    fy_a = sy_a & 63
    fy_b = np.minimum(np.maximum(sy_b - 64 * row0, 0), 64)

    # luma of both pixels
    luma_out = []
    for sx_q, fy in ((sx_a, fy_a), (sx_b, fy_b)):
        col0 = sx_q >> 6
        col1 = np.minimum(col0 + 1, width - 1)
        luma_out.append(_bilinear(luma, row0, row1, col0, col1, sx_q & 63, fy))

    # chroma of the pair from the first pixel
    position = sx_a >> 1
    pair0 = position >> 6
    pair1 = np.minimum(pair0 + 1, width // 2 - 1)
    fc = position & 63
    cb = _bilinear(chroma, row0, row1, 2 * pair0, 2 * pair1, fc, fy_a)
    cr = _bilinear(chroma, row0, row1, 2 * pair0 + 1, 2 * pair1 + 1, fc, fy_a)

    return (cr << 30) | (cb << 20) | (luma_out[1] << 10) | luma_out[0]


def pack_pairs(luma, chroma):
    luma = np.asarray(luma, dtype=np.int64)
    chroma = np.asarray(chroma, dtype=np.int64)
    return (chroma[:, 1::2] << 30) | (chroma[:, 0::2] << 20) | (luma[:, 1::2] << 10) | luma[:, 0::2]


def pack_luma_pairs(luma):
    luma = np.asarray(luma, dtype=np.int64)
    return (luma[:, 1::2] << 10) | luma[:, 0::2]


def unpack_pairs(pairs):
    pairs = np.asarray(pairs, dtype=np.int64)
    height, half = pairs.shape
    luma = np.zeros((height, 2 * half), dtype=np.int64)
    chroma = np.zeros((height, 2 * half), dtype=np.int64)
    luma[:, 0::2] = pairs & 1023
    luma[:, 1::2] = (pairs >> 10) & 1023
    chroma[:, 0::2] = (pairs >> 20) & 1023
    chroma[:, 1::2] = (pairs >> 30) & 1023
    return luma, chroma


# scene rendering
class Texture:
    """Cubic B-spline value noise on an anisotropic lattice, evaluated with exactly rounded operations."""

    def __init__(self, seed, spacing_x, spacing_y, origin=(-128.0, -96.0), extent=(2304.0, 1280.0)):
        generator = random.Random(seed)
        self.spacing_x = spacing_x
        self.spacing_y = spacing_y
        self.origin = origin
        columns = int(extent[0] / spacing_x) + 4
        rows = int(extent[1] / spacing_y) + 4
        values = [generator.random() * 2.0 - 1.0 for _ in range(columns * rows)]
        self.lattice = np.array(values, dtype=np.float64).reshape(rows, columns)

    @staticmethod
    def _weights(fraction):
        f2 = fraction * fraction
        f3 = f2 * fraction
        one_minus = 1.0 - fraction
        return (
            one_minus * one_minus * one_minus / 6.0,
            (3.0 * f3 - 6.0 * f2 + 4.0) / 6.0,
            (-3.0 * f3 + 3.0 * f2 + 3.0 * fraction + 1.0) / 6.0,
            f3 / 6.0,
        )

    def sample(self, x, y):
        gx = (np.asarray(x, dtype=np.float64) - self.origin[0]) / self.spacing_x
        gy = (np.asarray(y, dtype=np.float64) - self.origin[1]) / self.spacing_y
        ix = np.floor(gx)
        iy = np.floor(gy)
        wx = self._weights(gx - ix)
        wy = self._weights(gy - iy)
        rows, columns = self.lattice.shape
        ix = ix.astype(np.int64)
        iy = iy.astype(np.int64)
        total = np.zeros(np.broadcast(gx, gy).shape, dtype=np.float64)
        for j in range(4):
            row = np.clip(iy + j - 1, 0, rows - 1)
            line = np.zeros_like(total)
            for i in range(4):
                column = np.clip(ix + i - 1, 0, columns - 1)
                line = line + wx[i] * self.lattice[row, column]
            total = total + wy[j] * line
        return total


def quantize10(values):
    return np.clip(np.floor(values + 0.5), 0, 1023).astype(np.int64)


class Scene:
    """Textured stereo scene: left eye on the output grid, right eye through a true geometry."""

    def __init__(self, seed, mask=None):
        self.coarse = Texture(seed * 7 + 1, 9.0, 3.5)
        self.fine = Texture(seed * 7 + 2, 4.0, 2.0)
        self.blue = Texture(seed * 7 + 3, 12.0, 6.0)
        self.red = Texture(seed * 7 + 4, 12.0, 6.0)
        self.mask = mask

    def luma_at(self, x, y):
        texture = 1.6 * self.coarse.sample(x, y) + 0.9 * self.fine.sample(x, y)
        if self.mask is not None:
            texture = texture * self.mask(x, y)
        return 512.0 + 520.0 * texture

    def chroma_at(self, x, y, red):
        texture = (self.red if red else self.blue).sample(x, y)
        return 512.0 + 420.0 * texture

    def render(self, width, height, real=(0.0, 0.0, 0.0, 0.0), parallax=0.0, brightness=1.0):
        """Left-eye luma, right-eye luma and right-eye chroma (C field per pixel) of one frame.

        The right eye is the left eye seen through the exact map of real, shifted right by parallax pixels,
        so its exact correction gives the left eye back apart from the parallax.
        """
        y, x = np.mgrid[0:height, 0:width].astype(np.float64)
        left = quantize10(brightness * self.luma_at(x, y))

        source_x, source_y = inverse_source(real, width, height, x, y)
        source_x = source_x + parallax
        right = quantize10(brightness * self.luma_at(source_x, source_y))

        # site both chroma samples of a pair on its first pixel
        chroma = np.zeros((height, width), dtype=np.float64)
        even_x = source_x[:, 0::2]
        even_y = source_y[:, 0::2]
        chroma[:, 0::2] = 512.0 + brightness * (self.chroma_at(even_x, even_y, False) - 512.0)
        chroma[:, 1::2] = 512.0 + brightness * (self.chroma_at(even_x, even_y, True) - 512.0)
        return left, right, quantize10(chroma)


# register map
ID_VALUE = 0x53474351
CTRL_RESET = 0x00000203
FRAME_SIZE_RESET = 0x04380780

ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "FRAME_SIZE": 0x008,
    "PARAM_OFFSET": 0x010,
    "PARAM_ROLL": 0x014,
    "PARAM_ZOOM": 0x018,
    "PARAM_KEYSTONE": 0x01C,
    "STATUS": 0x020,
    "FRAME_COUNT": 0x024,
    "FIT_OFFSET": 0x028,
    "FIT_ROLL": 0x02C,
    "FIT_ZOOM": 0x030,
    "FIT_KEYSTONE": 0x034,
}
PARAM_ADDRESSES = (0x010, 0x014, 0x018, 0x01C)
FIT_ADDRESSES = (0x028, 0x02C, 0x030, 0x034)
MATCH_BASE = 0x200

CTRL_FIELDS = 0x00000737
FRAME_SIZE_FIELDS = 0x07FF07FF

STATUS_FIT_APPLIED = 1 << 0
STATUS_FIT_REJECTED = 1 << 1
STATUS_FIT_LATE = 1 << 2
STATUS_FIT_SKIPPED = 1 << 3
STATUS_SEARCH_OVERRUN = 1 << 4
STATUS_KEYSTONE_HELD = 1 << 5


def ctrl_value(run=1, update=1, passes=1, alpha_shift=2, keystone_lock=0):
    return ((run & 1) | ((update & 1) << 1) | ((keystone_lock & 1) << 2) | (((passes - 1) & 3) << 4)
            | ((alpha_shift & 7) << 8))


def frame_size_value(width, height):
    return (width & 0x7FF) | ((height & 0x7FF) << 16)


def effective_alpha_shift(field):
    return min(max(field, 1), 4)


# map accuracy
def map_error(params, real, width, height, columns=None, lines=None):
    """Largest column and row error in pixels of the integer map against the exact map of real."""
    sx, sy = source_positions_unclamped(params, width, height, columns, lines)
    exact_x, exact_y = exact_source(real, width, height, columns, lines)
    return float(np.abs(sx / 64.0 - exact_x).max()), float(np.abs(sy / 64.0 - exact_y).max())


# half-resolution luma
def half_resolution(luma):
    luma = np.asarray(luma, dtype=np.int64)
    total = luma[0::2, 0::2] + luma[0::2, 1::2] + luma[1::2, 0::2] + luma[1::2, 1::2]
    return np.minimum((total + 8) >> 4, 255)


# matcher
TEXTURE_FLOOR = 192
CURVATURE_FLOOR = 64
NO_WINDOW_SAD = 8191


def candidate_rows(height):
    usable = height // 2 - 11
    return [4 + ((2 * band + 1) * usable) // 16 for band in range(8)]


def stripe_words(stripe, engines, words):
    return range((stripe * words) // engines, ((stripe + 1) * words) // engines)


class Patch:
    """Selection, centre and search result of one stripe of one band."""

    def __init__(self, band, stripe):
        self.band = band
        self.stripe = stripe
        self.word = None
        self.energy = 0
        self.selected = False
        self.row = None
        self.centre_row = None
        self.centre_column = None
        self.column_prediction = None  # predicted column offset in 1/4096 word, before rounding
        self.x = 0
        self.y = 0
        self.valid = False
        self.dy = 0
        self.sad = 0
        self.confidence = 0
        self.row_offset = None
        self.column_offset = None

    def word_value(self):
        return ((int(self.valid) << 63) | (self.band << 60) | (self.stripe << 56) | ((self.x & 0xFFF) << 44)
                | ((self.y & 0xFFF) << 32) | ((self.dy & 0xFFF) << 20) | ((self.sad & 0x1FFF) << 7)
                | (self.confidence & 0x7F))


def select_patches(right_half, width, height, engines, params):
    """Patch choice and search centres of every band, before any search runs."""
    half_height = height // 2
    words = (width // 2) // 8
    rows = candidate_rows(height)
    t, r, z, k = (int(value) for value in params)
    bands = []
    for band, top in enumerate(rows):
        patches = []
        for stripe in range(engines):
            patch = Patch(band, stripe)
            patch.row = top
            candidates = list(stripe_words(stripe, engines, words))
            if candidates:
                best_word, best_energy = None, -1
                block = right_half[top:top + 4]
                for word in candidates:
                    window = block[:, 8 * word:8 * word + 8]
                    energy = int(np.abs(np.diff(window, axis=0)).sum())
                    if energy > best_energy:
                        best_word, best_energy = word, energy
                patch.word = best_word
                patch.energy = best_energy
                patch.selected = best_energy >= TEXTURE_FLOOR
            else:
                patch.word = (stripe * words) // engines
            patch.x = 16 * patch.word + 8 - width // 2
            patch.y = 2 * top + 4 - height // 2
            patches.append(patch)

        # predicted row and column of every selected patch
        for patch in patches:
            if not patch.selected:
                continue
            x, y = patch.x, patch.y
            kx = (k * x) >> 11
            dyp = t + ((r * x) >> 12) + ((z * y) >> 12) + ((kx * y) >> 11)
            dxp = ((z * x) >> 12) - ((r * y) >> 12) + ((kx * x) >> 11)
            patch.column_prediction = dxp
            shift = min(max((dyp + 256) >> 9, -10), 4)
            patch.centre_row = min(max(top - shift, 4), half_height - 8)
            patch.centre_column = 8 * min(max(patch.word - ((dxp + 2048) >> 12), 0), words - 1)

        # raise centres so that the band fits the strip at once
        selected = [patch for patch in patches if patch.selected]
        if selected:
            highest = max(patch.centre_row for patch in selected)
            for patch in selected:
                patch.centre_row = max(patch.centre_row, highest - 3)
            lowest = min(patch.centre_row for patch in selected)
        else:
            highest = lowest = top
        bands.append(dict(band=band, row=top, patches=patches, highest=highest, lowest=lowest))
    return bands


def search_patch(patch, left_half, passes, words):
    """SAD search over row offsets -4..4 and columns -8P..8P, sub-row fit and validity."""
    sads = {}
    minimum = {}
    best_column = {}
    span = 8 * passes
    limit = 8 * words - 1
    for offset in range(-4, 5):
        best_sad, best_offset = None, None
        for column_offset in range(-span, span + 1):
            left = patch.centre_column + column_offset
            if left < 0 or left + 7 > limit:
                sad = NO_WINDOW_SAD
            else:
                row = patch.centre_row + offset
                window = left_half[row:row + 4, left:left + 8]
                sad = int(np.abs(patch.pixels - window).sum())
            sads[offset, column_offset] = sad
            if best_sad is None or sad < best_sad:
                best_sad, best_offset = sad, column_offset
        minimum[offset] = best_sad
        best_column[offset] = best_offset

    # equiangular fit on the sums in the column of the minimum
    best = min(range(-4, 5), key=lambda d: (minimum[d], d))
    inner = -3 <= best <= 3
    fraction = 0
    curvature = 0
    if inner:
        column = best_column[best]
        above = sads[best - 1, column]
        below = sads[best + 1, column]
        rise = max(above, below) - minimum[best]
        numerator = above - below
        magnitude = (32 * abs(numerator) + rise) // (2 * rise)
        fraction = magnitude if numerator > 0 else -magnitude if numerator < 0 else 0
        curvature = minimum[best - 1] + minimum[best + 1] - 2 * minimum[best]

    patch.row_offset = best
    patch.column_offset = best_column[best]
    patch.curvature = curvature
    patch.minimum = minimum
    patch.dy = 32 * (patch.row - patch.centre_row - best) - fraction
    patch.sad = minimum[best]
    patch.confidence = min(curvature >> 4, 127) if inner else 0
    patch.valid = (inner and best_column[best] not in (-span, span) and curvature >= CURVATURE_FLOOR
                   and 16 * minimum[best] < sum(minimum.values()))


def search_frame(bands, right_half, left_half, passes, words, overrun):
    for entry in bands:
        for patch in entry["patches"]:
            if not patch.selected or entry["band"] in overrun:
                continue
            patch.pixels = right_half[patch.row:patch.row + 4, 8 * patch.word:8 * patch.word + 8]
            search_patch(patch, left_half, passes, words)


def entry_band(entry, engines):
    return entry // min(engines, 8)


def match_entries(bands, engines):
    """Match-list writes of the searched bands as (entry, word) in write order."""
    writes = []
    for entry in bands:
        patches = entry["patches"]
        if engines <= 8:
            for patch in patches:
                writes.append((entry["band"] * engines + patch.stripe, patch.word_value()))
            continue
        keys = [(int(patch.valid) << 7) | patch.confidence for patch in patches]
        for patch in patches:
            rank = sum(1 for other in patches
                       if keys[other.stripe] > keys[patch.stripe]
                       or (keys[other.stripe] == keys[patch.stripe] and other.stripe < patch.stripe))
            if rank < 8:
                writes.append((entry["band"] * 8 + rank, patch.word_value()))
    return writes


# estimator
HUBER_THRESHOLD = 32
PIVOT_FLOOR = 64
LIMIT18 = 131071


def field(word, high, low, signed=False):
    value = (word >> low) & ((1 << (high - low + 1)) - 1)
    if signed and value >> (high - low):
        value -= 1 << (high - low + 1)
    return value


def clamp(value, low, high):
    return min(max(value, low), high)


def divide18(numerator, denominator):
    quotient = min(abs(numerator) // denominator, LIMIT18)
    return -quotient if numerator < 0 else quotient


def scale_shift(width_or_height):
    shift = 0
    while shift < 10 and width_or_height << (shift + 1) <= 2047:
        shift += 1
    return shift


def shift_signed(value, places):
    if places >= 0:
        return value << places
    return (value + (1 << (-places - 1))) >> -places


def keystone_floor(shift_x, shift_y):
    return max(PIVOT_FLOOR, 1 << (2 * (shift_x + shift_y) + 1))


def solve_normal_equations(sums, rhs, floor3=PIVOT_FLOOR, locked=False):
    """Fixed-order elimination on 18-bit entries.

    Returns (solution, pivots, shift, held): solution is None when a pivot of t, theta or z is below the
    floor, and held is set when the keystone pivot is below floor3 or the keystone is locked, which makes
    a3 zero.
    """
    shift = 0
    while (sums[0][0] >> shift) > 65535:
        shift += 1
    matrix = [[0] * 5 for _ in range(4)]
    for j in range(4):
        for k in range(j, 4):
            matrix[j][k] = sums[j][k] >> shift
        matrix[j][4] = clamp(rhs[j] >> shift, -LIMIT18, LIMIT18)

    pivots = []
    for k in range(3):
        pivots.append(matrix[k][k])
        if matrix[k][k] < PIVOT_FLOOR:
            return None, pivots, shift, False
        for i in range(k + 1, 4):
            for j in range(i, 5):
                update = divide18(matrix[k][i] * matrix[k][j], matrix[k][k])
                matrix[i][j] = clamp(matrix[i][j] - update, -LIMIT18, LIMIT18)
    pivots.append(matrix[3][3])
    held = locked or matrix[3][3] < floor3

    solution = [0, 0, 0, 0]
    if not held:
        solution[3] = divide18(matrix[3][4] * 65536, matrix[3][3])
    for k in (2, 1, 0):
        numerator = matrix[k][4] * 65536 - sum(matrix[k][j] * solution[j] for j in range(k + 1, 4))
        solution[k] = divide18(numerator, matrix[k][k])
    return solution, pivots, shift, held


def fit_matches(entries, params, width, height, keystone_lock=False):
    """IRLS fit of the residual disparity; entries are the 64-bit words of the used matches.

    With keystone_lock every solve holds the keystone, as below its floor.
    """
    t, r, z, k = (int(value) for value in params)
    shift_x = scale_shift(width)
    shift_y = scale_shift(height)
    rows = []
    for word in entries:
        x = field(word, 55, 44, True)
        y = field(word, 43, 32, True)
        d = field(word, 31, 20, True)
        prediction = t * 4096 + r * x + z * y + ((k * ((x * y) >> 6)) >> 4)
        residual = clamp(4 * d - ((prediction + 8192) >> 14), -2048, 2047)
        b1 = clamp(x << shift_x, -1024, 1023)
        b2 = clamp(y << shift_y, -1024, 1023)
        b3 = clamp((b1 * b2) >> 10, -1024, 1023)
        rows.append(dict(word=word, basis=(1024, b1, b2, b3), residual=residual,
                         band=field(word, 62, 60), stripe=field(word, 59, 56)))

    result = dict(used=len(rows), accepted=False, reason=None, residual=None, iterations=[],
                  shifts=(shift_x, shift_y))
    bands = {row["band"] for row in rows}
    stripes = {row["stripe"] for row in rows}
    if len(rows) < 8 or len(bands) < 3 or len(stripes) < 3:
        result["reason"] = f"spread: {len(rows)} used, {len(bands)} bands, {len(stripes)} stripes"
        return result

    solution = None
    for iteration in range(1, 4):
        sums = [[0] * 4 for _ in range(4)]
        rhs = [0] * 4
        weights = []
        for row in rows:
            basis = row["basis"]
            if iteration == 1:
                weight = 64
            else:
                estimate = (sum(a * b for a, b in zip(solution, basis)) + 32768) >> 16
                error = abs(row["residual"] - estimate)
                weight = 64 if error <= HUBER_THRESHOLD else max(1, 2048 // error)
            weights.append(weight)
            weighted = [weight * b for b in basis]
            for j in range(4):
                for kk in range(j, 4):
                    sums[j][kk] += (weighted[j] * basis[kk]) >> 8
                rhs[j] += (weighted[j] * row["residual"]) >> 8
        solution, pivots, shift, held = solve_normal_equations(sums, rhs, keystone_floor(shift_x, shift_y),
                                                               keystone_lock)
        result["iterations"].append(dict(weights=weights, pivots=pivots, shift=shift, solution=solution,
                                         held=held))
        if solution is None:
            result["reason"] = f"pivot below the floor in iteration {iteration}: {pivots}"
            return result

    a0, a1, a2, a3 = solution
    result["residual"] = Parameters(
        clamp(shift_signed(a0, -4), -32768, 32767),
        clamp(shift_signed(a1, shift_x - 2), -32768, 32767),
        clamp(shift_signed(a2, shift_y - 2), -32768, 32767),
        clamp(shift_signed(a3, shift_x + shift_y - 2), -32768, 32767),
    )
    result["accepted"] = True
    result["keystone_held"] = result["iterations"][-1]["held"]
    return result


# search queue and fit timing
class TimingAmbiguity(Exception):
    """An outcome that depends on clock-level detail that the specification leaves open."""


def allowance_clocks(passes, engines):
    return passes * (864 + 32 * (engines - 2)) + 128


def write_clocks(engines):
    """Clocks from the end of a band's allowance to its last match-list write."""
    return 2 + (8 * engines if engines <= 8 else 11 * engines)


def video_accesses_per_bank(width):
    """Strip accesses of the video side to one bank in one active line: the line-buffer words of that bank
    and both strip writes of every strip word in it."""
    words = (width // 2) // 8
    return -(-((width // 2) // 2) // 2) + 2 * -(-words // 2)


def engine_reads(passes):
    """Strip reads of one engine in a band: its patch, three words per row of every row offset and pass, and
    the re-read."""
    return 4 + passes * 9 * 4 * 3 + 2 * 4


def engine_reads_per_bank(length, passes):
    """Most reads of one engine to one bank in length clocks.

    An engine has one read in flight at a time, five clocks apart at the least, and holds two words ahead
    of the sample it streams, one a clock. Of three row words in a row at most two share a bank.
    """
    reads = min(engine_reads(passes), length // 8 + 7, length // 5 + 1)
    return min(reads, (2 * reads + 2) // 3 + 1)


def video_accesses_per_line(width):
    """Strip accesses of the video side to both banks in one active line, as the specification bounds them:
    W/4 line-buffer accesses and both strip writes of every strip word."""
    words = (width // 2) // 8
    return width // 4 + 2 * words


def engine_reads_in(length, passes):
    """Most reads of one engine to both banks in length clocks, as the specification bounds them."""
    return min(engine_reads(passes), length // 8 + 7)


def refused_clocks(width, height, line_period, first, length, engines, searches=(), extra=0):
    """Largest number of refused clocks in a window of length clocks of work from clock first.

    A refused clock needs another access to the bank asked for: a video-side access to it in an active line
    that the window touches, an engine read to it of a search (start, end, passes) that the window meets, or
    one of extra other accesses. Each refusal lengthens the window. The count is per bank.
    """
    per_line = video_accesses_per_bank(width)
    refused = 0
    while True:
        last = first + length + refused - 1
        lines = max(0, min(last // line_period, height - 1) - first // line_period + 1)
        bound = lines * per_line + extra
        for start, end, passes in searches:
            overlap = min(end, last) - max(start, first) + 1
            if overlap > 0:
                bound += min(overlap, engines * engine_reads_per_bank(overlap, passes))
        if bound <= refused:
            return refused
        refused = bound


def stripe_clocks(entry, engines, words):
    """Clocks of the selection from its first clock to the end of its last stripe."""
    total = 0
    for stripe in range(engines):
        count = len(stripe_words(stripe, engines, words))
        if count == 0:
            total += 4
            continue
        patch = entry["patches"][stripe] if stripe < len(entry["patches"]) else None
        total += 10 + 5 * count + (20 if patch is not None and patch.selected else 0)
    return total


def band_word_clocks(engines):
    return 2 + (1 if engines > 8 else 0)


def missed_selection_clocks(engines, words):
    """Clocks of a missed selection after the clock that stops it: 1 to 3 of draining, one clock per stripe
    and word to find the stripes' first words, and the band word."""
    return words + 4 * engines + band_word_clocks(engines)


def centre_clocks(engines):
    return 29 + 77 * engines


def search_queue(bands, width, height, line_period, vertical_blanking, passes, engines, slow):
    """Band start and last-write clocks from the registered vid_in_sof (clock 0), by the matcher's rules.

    The fast bound takes no refused clock in the selection and the centres and the shortest drain of a missed
    selection. The slow bound takes every video-side access of the active lines that they touch, every engine
    access of the searches that they meet, for the centres every access of the selector, and the longest
    drain. No engine is taken to overrun its allowance. The slow bound counts the accesses to one bank, which
    is tighter than the specification's bounds on v_s and v_c (raster_limits.py takes those).
    """
    half_height = height // 2
    words = (width // 2) // 8
    allowance = allowance_clocks(passes, engines)
    writes = write_clocks(engines)
    generator_start = 16 * line_period + width // 2
    frame_end = (height + vertical_blanking) * line_period
    selector_accesses = 4 * words + 8 * engines + 2
    searches = []

    selection_last = 0
    previous_start = None
    previous_write = None
    overrun = set()
    missed = set()
    abandoned = set()
    schedule = []
    for entry in bands:
        band = entry["band"]
        if abandoned:
            abandoned.add(band)
            continue

        # selection, stopped when row r + 8 starts to replace row r
        # The slow bound counts the refusals of selections that follow one another over their joint window,
        # so that no access refuses two of them.
        selection_first = max((2 * entry["row"] + 8) * line_period, selection_last) + 1
        if selection_first > selection_last + 1:
            chain_first, chain_work = selection_first, 0
        stripes = stripe_clocks(entry, engines, words)
        selection = stripes + band_word_clocks(engines)
        refused = 0
        if slow:
            refused = refused_clocks(width, height, line_period, chain_first, chain_work + selection, engines,
                                     searches)
        stripes_last = chain_first + chain_work + stripes + refused - 1
        selection_last = chain_first + chain_work + selection + refused - 1
        chain_work += selection
        if entry["row"] + 8 <= half_height - 1:
            bound = (2 * entry["row"] + 17) * line_period
            if bound <= stripes_last:
                missed.add(band)
                stopped = max(bound, selection_first) + (3 if slow else 1)
                chain_first, chain_work = stopped + 1, missed_selection_clocks(engines, words)
                refused = 0
                if slow:
                    refused = refused_clocks(width, height, line_period, chain_first, chain_work, engines, searches)
                selection_last = stopped + chain_work + refused

        # centres
        centre_first = max(selection_last, generator_start,
                           previous_start if previous_start is not None else 0) + 2
        centres = centre_clocks(engines)
        if slow:
            centres += refused_clocks(width, height, line_period, centre_first, centres, engines, searches,
                                      2 * selector_accesses)

        # start clock
        earliest = centre_first + centres + 2
        if previous_write is not None:
            earliest = max(earliest, previous_write + 3)
        if band in missed:
            overrun.add(band)
            start = earliest
            allowance_end = start + 1
        else:
            start = max((2 * entry["highest"] + 16) * line_period + 1, earliest)
            allowance_end = start + allowance

        # deadline
        if band not in missed and entry["lowest"] + 13 <= half_height - 1:
            deadline = (2 * entry["lowest"] + 27) * line_period
            if allowance_end >= deadline:
                overrun.add(band)
                if start > deadline:
                    start = max(deadline + 1, earliest)
                    allowance_end = start + 1
                else:
                    allowance_end = deadline
        if allowance_end > start + 1:
            searches.append((start, allowance_end, passes))
        first_write = allowance_end + 10
        last_write = allowance_end + writes
        if last_write >= frame_end:
            if first_write < frame_end:
                raise TimingAmbiguity(f"band {band} is written across the next input frame start")
            abandoned.add(band)
            continue
        schedule.append((band, start, last_write))
        previous_start = start
        previous_write = last_write
    done = None if abandoned else previous_write + 1
    return dict(overrun=overrun, missed=missed, abandoned=abandoned, done=done, schedule=schedule)


FIT_CLOCKS = 6635
SPREAD_CHECK_CLOCKS = 3 + 1690 + 4


def fit_clocks(result, slow):
    """Clocks from search_done to the end of the fit, and to the end of the first iteration's count.

    The slow bound adds 100 clocks for contention and lets a fit rejected at a pivot run its whole
    iteration.
    """
    margin = 100 if slow else 0
    count_end = SPREAD_CHECK_CLOCKS
    if result["accepted"]:
        return FIT_CLOCKS + margin, count_end
    if not result["iterations"]:
        return SPREAD_CHECK_CLOCKS + margin, count_end
    full = [3 + 1690 + (4 if index == 0 else 3) + 16 + 8 + 384 + 106 for index in range(3)]
    done = len(result["iterations"])
    if slow:
        return sum(full[:done]) + margin, count_end
    return sum(full[:done - 1]) + 3 + 1690 + (4 if done == 1 else 3) + 16 + 2, count_end


def decide(fast, slow, what):
    if fast != slow:
        raise TimingAmbiguity(f"{what} depends on clock-level timing (fast {fast}, slow {slow})")
    return fast


def decide_or_unknown(fast, slow):
    return fast if fast == slow else None


# block at frame level
class Block:
    """Register file, parameter bank, matcher and estimator, stepped one input frame at a time."""

    def __init__(self, engines=N_ENGINES, line_period=288, vertical_blanking=17):
        self.engines = engines
        self.line_period = line_period
        self.vertical_blanking = vertical_blanking
        self.ctrl = CTRL_RESET
        self.frame_size = FRAME_SIZE_RESET
        self.shadow = list(IDENTITY)
        self.frame_passes = 1
        self.input_size = None
        self.output_size = None
        self.pending = None
        self.reset_core()

    # resets
    def reset_core(self):
        """Core reset alone: the core keeps its control set and drops its parameters, results, written set and
        the frame and fit in progress, and the resend that follows carries the AHB side's unchanged values."""
        if self.pending is not None:
            self.pending["dropped"] = True
        self.software_set = None
        self.params = IDENTITY
        self.fit = IDENTITY
        self.status = 0
        self.frame_count = 0
        self.match_list = [0] * 64
        self.match_list_cleared = False
        self.match_writes = 0
        self.overrun_seen = False
        self.pending = None
        self.frame_run = False
        self.status_unknown = 0

    def reset_ahb(self, clock=None):
        """AHB reset alone: the register file returns to its reset values and resends CTRL and FRAME_SIZE to the
        core, which takes them in the clocks given as for a write. The written set is zero but is not sent."""
        self.write(ADDRESS["CTRL"], CTRL_RESET, clock)
        self.write(ADDRESS["FRAME_SIZE"], FRAME_SIZE_RESET)
        self.shadow = list(IDENTITY)

    # AHB side
    def write(self, address, data, clock=None):
        """Register write; clock gives the first and last clock, from the current vid_in_sof, in which the
        core can take it, and is needed only where it decides the outcome."""
        data &= 0xFFFFFFFF
        if address == ADDRESS["CTRL"]:
            if (data >> 2) & 1 != self.keystone_lock():
                self.lock_meets_fit(clock, (data >> 2) & 1)
            self.ctrl = data & CTRL_FIELDS
        elif address == ADDRESS["FRAME_SIZE"]:
            self.frame_size = data & FRAME_SIZE_FIELDS
        elif address in PARAM_ADDRESSES:
            index = PARAM_ADDRESSES.index(address)
            self.shadow[index] = saturate(to_signed16(data), PARAMETER_LIMITS[index])
            self.software_set = Parameters(*self.shadow)

    def read(self, address):
        address &= 0xFFC
        if address == ADDRESS["ID"]:
            return ID_VALUE
        if address == ADDRESS["CTRL"]:
            return self.ctrl
        if address == ADDRESS["FRAME_SIZE"]:
            return self.frame_size
        if address in PARAM_ADDRESSES:
            return self.params[PARAM_ADDRESSES.index(address)] & 0xFFFFFFFF
        if address == ADDRESS["STATUS"]:
            return self.status
        if address == ADDRESS["FRAME_COUNT"]:
            return self.frame_count & 0xFFFF
        if address in FIT_ADDRESSES:
            return self.fit[FIT_ADDRESSES.index(address)] & 0xFFFFFFFF
        if MATCH_BASE <= address < MATCH_BASE + 8 * 64:
            if not self.frame_run or not self.match_list_cleared:
                return 0
            word = self.match_list[(address - MATCH_BASE) // 8]
            return (word >> 32) & 0xFFFFFFFF if address & 4 else word & 0xFFFFFFFF
        return 0

    # control fields
    def run(self):
        return self.ctrl & 1

    def update(self):
        return (self.ctrl >> 1) & 1

    def keystone_lock(self):
        return (self.ctrl >> 2) & 1

    def passes(self):
        return ((self.ctrl >> 4) & 3) + 1

    def alpha_shift(self):
        return effective_alpha_shift((self.ctrl >> 8) & 7)

    def size(self):
        return self.frame_size & 0x7FF, (self.frame_size >> 16) & 0x7FF

    # frame events
    def frame_period(self):
        return (self.input_size[1] + self.vertical_blanking) * self.line_period

    def begin_frame(self, right_luma, right_chroma):
        """Input frame start and generator frame start; returns the output frame."""
        self.input_frame_start()
        return self.generator_frame(right_luma, right_chroma)

    def input_frame_start(self):
        pending = self.pending
        if pending is not None:
            period = self.frame_period()
            if pending["done"] is None:
                pending["skipped"] = "partial"
                pending["counted"] = False
            elif not self.run():
                pending["skipped"] = "hold"
                pending["counted"] = decide_or_unknown(pending["count_end"][0] < period,
                                                       pending["count_end"][1] < period)

        self.frame_count += 1
        self.frame_run = bool(self.run())
        self.frame_passes = self.passes()
        self.input_size = self.size()

    def generator_frame(self, right_luma, right_chroma):
        """Generator frame start of the frame begun by input_frame_start; returns the output frame."""
        self.generator_frame_start(self.pending)
        width, height = self.output_size
        return resample(self.params, right_luma, right_chroma, width, height)

    def generator_frame_start(self, pending):
        self.output_size = self.size()
        software = self.software_set is not None
        if software:
            self.params = self.software_set
            self.software_set = None

        if pending is not None:
            generator_start = self.frame_period() + 16 * self.line_period + self.output_size[0] // 2
            result = pending["fit"]
            status = 0
            if software:
                status |= STATUS_FIT_SKIPPED
                if "counted" not in pending and pending["done"] is not None:
                    pending["counted"] = decide_or_unknown(pending["count_end"][0] < generator_start,
                                                           pending["count_end"][1] < generator_start)
            elif "skipped" in pending:
                status |= STATUS_FIT_SKIPPED
            elif decide(pending["fit_end"][0] > generator_start, pending["fit_end"][1] > generator_start,
                        "a fit running at the generator frame start"):
                status |= STATUS_FIT_LATE
            elif not result["accepted"]:
                status |= STATUS_FIT_REJECTED
            else:
                self.fit = result["residual"]
                if result["keystone_held"]:
                    status |= STATUS_KEYSTONE_HELD
                if self.update():
                    shift = self.alpha_shift()
                    self.params = saturate_parameters(p + (r >> shift) for p, r in zip(self.params, self.fit))
                    status |= STATUS_FIT_APPLIED
            counted = pending.get("counted", True)
            valid = result["used"] if (result is not None and counted) else 0
            self.status_unknown = 0xFF00 if counted is None else 0
            if self.overrun_seen:
                status |= STATUS_SEARCH_OVERRUN
            status |= (valid & 0xFF) << 8
            status |= min(self.match_writes, 255) << 16
            self.status = status
            pending["status"] = status
        self.pending = None
        self.overrun_seen = False
        self.match_writes = 0
        if self.frame_run:
            self.match_list = [0] * 64
            self.match_list_cleared = True

    def end_frame(self, right_luma, left_luma):
        """Matcher and estimator of a run frame, after its generator frame start."""
        if not self.frame_run:
            return None
        width, height = self.input_size
        if height < 24 or (width // 2) // 8 < 2:
            return None
        words = (width // 2) // 8
        right_half = half_resolution(right_luma)
        left_half = half_resolution(left_luma)
        bands = select_patches(right_half, width, height, self.engines, self.params)

        timing = [search_queue(bands, width, height, self.line_period, self.vertical_blanking,
                               self.frame_passes, self.engines, slow) for slow in (False, True)]
        missed = decide(timing[0]["missed"], timing[1]["missed"], "a selection missing its right rows")
        overrun = decide(timing[0]["overrun"], timing[1]["overrun"], "band overrun")
        for entry in bands:
            if entry["band"] in missed:
                for patch in entry["patches"]:
                    patch.selected = False
                    patch.word = (patch.stripe * words) // self.engines
                    patch.x = 16 * patch.word + 8 - width // 2
        abandoned = decide(timing[0]["abandoned"], timing[1]["abandoned"], "band abandoned at the frame start")
        search_frame(bands, right_half, left_half, self.frame_passes, words, overrun)

        searched = [entry for entry in bands if entry["band"] not in abandoned]
        writes = match_entries(searched, self.engines)
        for address, word in writes:
            self.match_list[address] = word
        self.match_writes += len(writes)
        if overrun:
            self.overrun_seen = True

        record = dict(bands=bands, overrun=overrun, missed=missed, abandoned=abandoned, timing=timing,
                      writes=writes, params=self.params, fit=None, done=timing[0]["done"],
                      frame_count=self.frame_count)
        if timing[0]["done"] is not None:
            record["used"] = [word for word in self.match_list if word >> 63]
            self.fit_frame(record, self.keystone_lock())
        self.pending = record
        return record

    def fit_frame(self, record, keystone_lock):
        """Fit of a frame whose searches have ended, with the lock that the estimator took at its start."""
        width, height = self.input_size
        result = fit_matches(record["used"], record["params"], width, height, bool(keystone_lock))
        timing = record["timing"]
        clocks = [fit_clocks(result, slow) for slow in (False, True)]
        record["fit"] = result
        record["keystone_lock"] = keystone_lock
        record["fit_end"] = (timing[0]["done"] + clocks[0][0], timing[1]["done"] + clocks[1][0])
        record["count_end"] = (timing[0]["done"] + clocks[0][1], timing[1]["done"] + clocks[1][1])

    def lock_meets_fit(self, clock, keystone_lock):
        """Refit the current frame when a KEYSTONE_LOCK change reaches the core before its fit starts.

        The fit starts in the clock after search_done and takes the lock then, once for all three iterations.
        """
        pending = self.pending
        if pending is None or pending["fit"] is None or pending["frame_count"] != self.frame_count:
            return
        if clock is None:
            raise TimingAmbiguity("a KEYSTONE_LOCK change after the searches of a frame needs the clocks in "
                                  "which the core takes it")
        first, last = clock
        earliest, latest = (timing["done"] + 1 for timing in pending["timing"])
        if last < earliest:
            self.fit_frame(pending, keystone_lock)
        elif first <= latest:
            raise TimingAmbiguity(f"a KEYSTONE_LOCK change in clocks {first} to {last} meets the start of a fit "
                                  f"in clocks {earliest} to {latest}")

# raster minimums
def _uniform_bands(height, shift, engines=N_ENGINES, spread=0):
    """Bands with a patch in every stripe and the same predicted shift (in half-resolution rows). spread lowers
    the lowest centre of each band below the highest by up to that many rows, but not below the centre of the
    largest shift, 4 rows."""
    half_height = height // 2
    bands = []
    for band, row in enumerate(candidate_rows(height)):
        centre = min(max(row - shift, 4), half_height - 8)
        patches = []
        for stripe in range(engines):
            patch = Patch(band, stripe)
            patch.selected = True
            patches.append(patch)
        lowest = max(centre - spread, min(max(row - 4, 4), half_height - 8))
        bands.append(dict(band=band, row=row, highest=centre, lowest=lowest, patches=patches))
    return bands


def raster_minimum(width, height, passes=1, engines=N_ENGINES, shifts=(0,)):
    """Line period and vertical blanking that keep every search and fit unambiguous.

    Searches are taken at the slow bound of search_queue, every band with the same predicted shift (in
    half-resolution rows), and the fit at the estimator's 6,635 clocks plus 100.
    """
    line_period = width // 2 + 16
    while True:
        ok = True
        for shift in shifts:
            timing = search_queue(_uniform_bands(height, shift, engines), width, height, line_period, 1000, passes,
                                  engines, slow=True)
            ok = ok and not timing["overrun"]
        if ok:
            break
        line_period += 1
    return line_period, minimum_vertical_blanking(width, height, line_period, passes, engines, shifts)


def minimum_vertical_blanking(width, height, line_period, passes=1, engines=N_ENGINES, shifts=(0,)):
    """Smallest blanking that drains the output and lets a full fit end by the next generator frame start."""
    blanking = OUTPUT_DELAY_LINES
    for shift in shifts:
        bands = _uniform_bands(height, shift, engines)
        while True:
            deadline = (height + blanking + 16) * line_period + width // 2
            try:
                timing = search_queue(bands, width, height, line_period, blanking, passes, engines, slow=True)
            except TimingAmbiguity:
                timing = dict(done=None)
            if timing["done"] is not None and timing["done"] + FIT_CLOCKS + 100 <= deadline:
                break
            blanking += 1
    return blanking
