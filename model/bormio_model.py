from functools import lru_cache
from collections.abc import Callable, Sequence

# SIZES
COLUMNS = 960
ROWS = 1080
STRIPS = 270
BLOCKS = 240
MAPS = 6
GRID_POINTS = 16
GRID_COLUMN_STEP = 64
GRID_ROW_STEP = 72
SENSE_VALUES = 4 * COLUMNS

NEUTRAL_THRESHOLD = 0
NEUTRAL_GAIN = 2048

STRIP_BYTES = 1024
MAP_REGION_BYTES = STRIPS * STRIP_BYTES
BEAT_BYTES = 8
BURSTS = ((0, 16), (128, 16), (256, 16), (384, 16), (512, 16), (640, 16), (768, 16), (896, 8))

# code fields, (lsb, width) of L0 to L5
LEVEL_FIELDS = ((3, 7), (10, 5), (15, 5), (20, 4), (24, 4), (28, 4))
ZIGZAG = ((0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2))
SETTINGS = 8

HADAMARD = (
    (1, 1, 1, 1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
    (1, -1, 1, -1),
)


# BIT FIELDS

def signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(value: int, width: int) -> int:
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} bits signed")
    return value & ((1 << width) - 1)


def clamp(value: int, low: int, high: int) -> int:
    return low if value < low else high if value > high else value


# MAP VALUES

def is_gain(map_index: int) -> bool:
    return map_index >= 3


def map_range(map_index: int) -> tuple[int, int]:
    return (0, 4095) if is_gain(map_index) else (-2048, 2047)


def sat(map_index: int, value: int) -> int:
    low, high = map_range(map_index)
    return clamp(value, low, high)


def neutral_value(map_index: int) -> int:
    return NEUTRAL_GAIN if is_gain(map_index) else NEUTRAL_THRESHOLD


def colour(map_index: int) -> int:
    return map_index % 3


# BASE GRID

def pack_grid_word(red: int, green: int, blue: int, spare: int = 0) -> int:
    word = 0
    for shift, point in ((0, red), (10, green), (20, blue)):
        if not -512 <= point <= 1023:
            raise ValueError(f"grid point {point} out of range")
        word |= (point & 0x3FF) << shift
    return word | ((spare & 3) << 30)


def unpack_grid_word(word: int, gain: bool) -> tuple[int, int, int]:
    points = [(word >> shift) & 0x3FF for shift in (0, 10, 20)]
    if not gain:
        points = [signed(point, 10) for point in points]
    return tuple(points)


def grid_word_address(i: int, j: int) -> int:
    return 16 * j + i


def grid_apb_address(grid: int, i: int, j: int) -> int:
    return (0x400 if grid == 0 else 0x800) + 4 * grid_word_address(i, j)


def grid_point(grids: Sequence[Sequence[int]], map_index: int, i: int, j: int) -> int:
    gain = is_gain(map_index)
    word = grids[1 if gain else 0][grid_word_address(i, j)]
    return unpack_grid_word(word, gain)[colour(map_index)]


def grid_cell(x: int, y: int) -> tuple[int, int, int, int, int]:
    i, fx = x >> 6, x & 63
    j, fy = y // GRID_ROW_STEP, y % GRID_ROW_STEP
    wy = (64 * fy) // 9
    return i, fx, j, fy, wy


def vertical_step(top: int, bottom: int, wy: int) -> int:
    return top * (512 - wy) + bottom * wy


def interpolate(left: int, right: int, fx: int) -> int:
    h = left * (64 - fx) + right * fx
    return (h + 4096) >> 13


def base_value(grids: Sequence[Sequence[int]], map_index: int, x: int, y: int) -> int:
    i, fx, j, _, wy = grid_cell(x, y)
    left = vertical_step(grid_point(grids, map_index, i, j), grid_point(grids, map_index, i, j + 1), wy)
    right = vertical_step(grid_point(grids, map_index, i + 1, j), grid_point(grids, map_index, i + 1, j + 1), wy)
    return interpolate(left, right, fx)


def block_bases(grids: Sequence[Sequence[int]], map_index: int, strip: int, block: int) -> list[list[int]]:
    return [[base_value(grids, map_index, 4 * block + c, 4 * strip + r) for c in range(4)] for r in range(4)]


def neutral_grids() -> tuple[list[int], list[int]]:
    return [0] * 256, [pack_grid_word(512, 512, 512)] * 256


# BLOCK CODE

def pack_code(q: int, levels: Sequence[int]) -> int:
    if not 0 <= q < SETTINGS:
        raise ValueError(f"q {q} out of range")
    if len(levels) != 6:
        raise ValueError("a code holds six levels")
    code = q
    for (lsb, width), level in zip(LEVEL_FIELDS, levels):
        code |= field(level, width) << lsb
    return code


def unpack_code(code: int) -> tuple[int, list[int]]:
    return code & 7, [signed(code >> lsb, width) for lsb, width in LEVEL_FIELDS]


def residual(q: int, levels: Sequence[int], r: int, c: int) -> int:
    return sum(HADAMARD[u][r] * HADAMARD[v][c] * (level << q) for (u, v), level in zip(ZIGZAG, levels))


def block_residuals(code: int) -> list[list[int]]:
    q, levels = unpack_code(code)
    return [[residual(q, levels, r, c) for c in range(4)] for r in range(4)]


def decode_value(map_index: int, base: int, code: int, r: int, c: int) -> int:
    q, levels = unpack_code(code)
    return sat(map_index, base + residual(q, levels, r, c))


def decode_pixel(grids: Sequence[Sequence[int]], map_index: int, code: int, x: int, y: int) -> int:
    return decode_value(map_index, base_value(grids, map_index, x, y), code, y & 3, x & 3)


def decode_block(map_index: int, bases: Sequence[Sequence[int]], code: int) -> list[list[int]]:
    residuals = block_residuals(code)
    return [[sat(map_index, bases[r][c] + residuals[r][c]) for c in range(4)] for r in range(4)]


# DRIVE

def scale(gamma: int, gain: int) -> int:
    return (gamma * gain + 1024) >> 11


def drive(gamma: int, threshold: int, gain: int) -> int:
    return clamp(scale(gamma, gain) + threshold, 0, 4095)


def pack_pixel(red: int, green: int, blue: int) -> int:
    return (red & 0xFFF) | (green & 0xFFF) << 12 | (blue & 0xFFF) << 24


def unpack_pixel(data: int) -> tuple[int, int, int]:
    return data & 0xFFF, (data >> 12) & 0xFFF, (data >> 24) & 0xFFF


def drive_pixel(data: int, values: Sequence[int]) -> int:
    gammas = unpack_pixel(data)
    return pack_pixel(*(drive(gammas[k], values[k], values[k + 3]) for k in range(3)))


def pixel_values(grids, codes, x: int, y: int, neutral_maps=()) -> list[int]:
    strip, block = y >> 2, x >> 2
    values = []
    for map_index in range(MAPS):
        if map_index in neutral_maps:
            values.append(neutral_value(map_index))
        else:
            values.append(decode_pixel(grids, map_index, codes[map_index][strip][block], x, y))
    return values


def compensate_pixel(grids, codes, x: int, y: int, data: int, neutral_maps=()) -> int:
    return drive_pixel(data, pixel_values(grids, codes, x, y, neutral_maps))


def zero_codes() -> list[list[list[int]]]:
    return [[[0] * BLOCKS for _ in range(STRIPS)] for _ in range(MAPS)]


# DRAM LAYOUT

def check_map_base(base: int) -> None:
    if base & 0x3FF or not 0 <= base < (1 << 32):
        raise ValueError(f"map base {base:#x} is not a 1 KB aligned 32-bit address")


def strip_address(base: int, strip: int) -> int:
    return base + STRIP_BYTES * strip


def code_address(base: int, strip: int, block: int) -> int:
    return strip_address(base, strip) + 4 * block


def beat_address(base: int, strip: int, beat: int) -> int:
    return strip_address(base, strip) + BEAT_BYTES * beat


def strip_bursts(base: int, strip: int) -> list[tuple[int, int]]:
    """(address, beats) of each burst of a strip, in issue order."""
    check_map_base(base)
    return [(strip_address(base, strip) + offset, beats) for offset, beats in BURSTS]


def crosses_4k(address: int, length: int) -> bool:
    return address >> 12 != (address + length - 1) >> 12


def burst_blocks(burst: int) -> range:
    offset, beats = BURSTS[burst]
    return range(offset // 4, offset // 4 + 2 * beats)


def pack_beats(codes: Sequence[int]) -> list[int]:
    return [codes[2 * n] | codes[2 * n + 1] << 32 for n in range(len(codes) // 2)]


def unpack_beats(beats: Sequence[int]) -> list[int]:
    codes = []
    for beat in beats:
        codes += [beat & 0xFFFFFFFF, beat >> 32]
    return codes


def write_beats(codes: Sequence[int | None]) -> list[tuple[int, int]]:
    """(data, strobes) per beat. An unwritten block is None and gets its four strobes low."""
    beats = []
    for n in range(len(codes) // 2):
        low, high = codes[2 * n], codes[2 * n + 1]
        data = (low or 0) | (high or 0) << 32
        strobes = (0 if low is None else 0x0F) | (0 if high is None else 0xF0)
        beats.append((data, strobes))
    return beats


def strip_store_word(strip: int, block: int) -> int:
    return 256 * (strip & 1) + block


# SENSE LINK

def sense_word(values: Sequence[int], x: int) -> int:
    """Word x >> 1 of a sense buffer, from one row of sensed values."""
    even = values[x & ~1]
    odd = values[x | 1]
    return (even & 0xFFFF) | (odd & 0xFFFF) << 16


def collect_strip(transfers: Sequence[tuple[int, bool]]) -> list[int] | None:
    """Values of one job from (sns_data, sns_last) transfers, or None on a sense error."""
    values = []
    for data, last in transfers:
        values.append(signed(data, 16))
        if last or len(values) == SENSE_VALUES:
            return values if last and len(values) == SENSE_VALUES else None
    return None


# RE-ENCODER

def blend(map_index: int, decoded: int, sensed: int, weight: int) -> int:
    return sat(map_index, decoded + ((weight * (sensed - decoded)) >> 8))


def forward(block: Sequence[Sequence[int]]) -> list[list[int]]:
    return [[sum(HADAMARD[u][r] * block[r][c] * HADAMARD[v][c] for r in range(4) for c in range(4))
             for v in range(4)] for u in range(4)]


def quantize(coefficients: Sequence[int], q: int) -> list[int]:
    levels = []
    for coefficient, (_, width) in zip(coefficients, LEVEL_FIELDS):
        level = (coefficient + (8 << q)) >> (q + 4)
        levels.append(clamp(level, -(1 << (width - 1)), (1 << (width - 1)) - 1))
    return levels


def candidates(map_index: int, bases, targets) -> list[tuple[int, list[int], int]]:
    """(q, levels, err) for each of the eight settings."""
    residuals = [[targets[r][c] - bases[r][c] for c in range(4)] for r in range(4)]
    transform = forward(residuals)
    coefficients = [transform[u][v] for u, v in ZIGZAG]
    results = []
    for q in range(SETTINGS):
        levels = quantize(coefficients, q)
        err = 0
        for r in range(4):
            for c in range(4):
                value = sat(map_index, bases[r][c] + residual(q, levels, r, c))
                err += (targets[r][c] - value) ** 2
        results.append((q, levels, err))
    return results


def encode_block(map_index: int, bases, targets) -> tuple[int, int]:
    """Least-error code and its err. min() keeps the first of equal errors, the lowest q."""
    q, levels, err = min(candidates(map_index, bases, targets), key=lambda result: result[2])
    return pack_code(q, levels), err


def reencode_block(map_index: int, bases, old_code: int, sensed, weight: int) -> tuple[int, int]:
    decoded = decode_block(map_index, bases, old_code)
    targets = [[blend(map_index, decoded[r][c], sensed[r][c], weight) for c in range(4)] for r in range(4)]
    return encode_block(map_index, bases, targets)


def strip_block(values: Sequence[int], block: int) -> list[list[int]]:
    return [[values[r * COLUMNS + 4 * block + c] for c in range(4)] for r in range(4)]


def reencode_strip(grids, map_index: int, strip: int, weight: int, old_codes: Sequence[int],
                   sensed: Sequence[int], read_errors=()) -> list[int | None]:
    """New codes of a job. read_errors holds the blocks whose old code came back with an error."""
    if not 0 <= weight <= 256:
        raise ValueError(f"weight {weight} out of range")
    codes = []
    for block in range(BLOCKS):
        if block in read_errors:
            codes.append(None)
            continue
        bases = block_bases(grids, map_index, strip, block)
        code, _ = reencode_block(map_index, bases, old_codes[block], strip_block(sensed, block), weight)
        codes.append(code)
    return codes


def beat_errors_to_blocks(bad_beats) -> set[int]:
    return {block for beat in bad_beats for block in (2 * beat, 2 * beat + 1)}


# FRAME AND STREAM

class _RowBases:
    """Vertical steps of one map for one row, so a whole line costs one step per grid column."""

    def __init__(self, grids, map_index: int, y: int):
        _, _, j, _, wy = grid_cell(0, y)
        self.steps = [vertical_step(grid_point(grids, map_index, i, j), grid_point(grids, map_index, i, j + 1), wy)
                      for i in range(GRID_POINTS)]

    def base(self, x: int) -> int:
        i, fx = x >> 6, x & 63
        return interpolate(self.steps[i], self.steps[i + 1], fx)


@lru_cache(maxsize=1 << 16)
def _residual_rows(code: int) -> tuple[tuple[int, ...], ...]:
    return tuple(tuple(row) for row in block_residuals(code))


def line_values(grids, codes, map_index: int, y: int, neutral: bool = False) -> list[int]:
    if neutral:
        return [neutral_value(map_index)] * COLUMNS
    row = _RowBases(grids, map_index, y)
    low, high = map_range(map_index)
    strip_codes = codes[map_index][y >> 2]
    values = []
    for block in range(BLOCKS):
        residuals = _residual_rows(strip_codes[block])[y & 3]
        for c in range(4):
            value = row.base(4 * block + c) + residuals[c]
            values.append(low if value < low else high if value > high else value)
    return values


def frame_drive(grids, codes, gamma: Callable[[int, int], int], neutral=frozenset(),
                rows: Sequence[int] = range(ROWS)) -> dict[int, list[int]]:
    """Drive codes of a compensated frame, by row. neutral holds (map, strip) pairs."""
    result = {}
    for y in rows:
        values = [line_values(grids, codes, m, y, (m, y >> 2) in neutral) for m in range(MAPS)]
        result[y] = [drive_pixel(gamma(x, y), [values[m][x] for m in range(MAPS)]) for x in range(COLUMNS)]
    return result


def _lookup(setting, *key) -> bool:
    if callable(setting):
        return bool(setting(*key))
    if isinstance(setting, bool):
        return setting
    if isinstance(setting, (set, frozenset)):
        return key in setting if len(key) > 1 else key[0] in setting
    return bool(setting[key[0]]) if key[0] < len(setting) else False


def stream_drive(cycles, grids, codes, compensate_at_sof=True, neutral=frozenset(), disable_at=frozenset()):
    """(drv_valid, drv_sof, drv_sol, drv_data) for each input cycle, and the cycles that set SYNC_ERR."""
    outputs, sync_errors = [], []
    active = False
    frame, column, row = -1, 0, 0
    caches = {}
    for index, (valid, sof, sol, data) in enumerate(cycles):
        if not valid:
            outputs.append((0, sof, sol, None))
            continue

        if index in disable_at:
            active = False

        # sync checks
        error = False
        if active:
            if sof:
                error = not sol or row != ROWS - 1 or column != COLUMNS
            elif sol:
                error = column != COLUMNS or row == ROWS - 1
            else:
                error = column == COLUMNS
        if error:
            sync_errors.append(index)
            active = False

        # position
        if sof:
            frame += 1
            if not error:
                active = sol and _lookup(compensate_at_sof, frame) and index not in disable_at
            column, row = 0, 0
        elif sol and active:
            column, row = 0, row + 1

        if not active:
            outputs.append((1, sof, sol, data))
            continue

        # compensate
        x, y = column, row
        column += 1
        key = (frame, y)
        if key not in caches:
            caches.clear()
            caches[key] = [line_values(grids, codes, m, y, _lookup(neutral, frame, m, y >> 2))
                           for m in range(MAPS)]
        values = caches[key]
        outputs.append((1, sof, sol, drive_pixel(data, [values[m][x] for m in range(MAPS)])))
    return outputs, sync_errors
