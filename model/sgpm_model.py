# ----------------------------------------------------------------------------
# sgpm_model.py : bit-exact reference model of the search engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

# ============================================================================
# Constants
# ============================================================================

# Release 1.3 sets 1: results carry ncand - 1 in bits 63:61
REVISION = 0

SAMPLE_MAX = 1023
MID = 512
COST_NONE = 0x7FFFFF
SIZES = (8, 16, 32)

ERR_SEQUENCE = 1 << 0
ERR_MODE = 1 << 1
ERR_SLOT = 1 << 2
ERR_POSITION = 1 << 3
ERR_SIZE = 1 << 4

AVAIL_BOTTOM_LEFT = 1 << 0
AVAIL_LEFT = 1 << 1
AVAIL_CORNER = 1 << 2
AVAIL_TOP = 1 << 3
AVAIL_TOP_RIGHT = 1 << 4
AVAIL_ALL = 0x1F

# intraPredAngle for modes 2..18
_ANGLE_LOW = (32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0)

INV_ANGLE = {
    -1: -16384, -2: -8192, -3: -5461, -4: -4096, -6: -2731, -8: -2048,
    -10: -1638, -12: -1365, -14: -1170, -16: -1024, -18: -910, -20: -819,
    -23: -712, -26: -630, -29: -565, -32: -512,
}

# (angleIdx, distanceIdx) per split index
GPM_SPLITS = (
    (0, 1), (0, 3), (2, 0), (2, 1), (2, 2), (2, 3), (3, 0), (3, 1),
    (3, 2), (3, 3), (4, 0), (4, 1), (4, 2), (4, 3), (5, 0), (5, 1),
    (5, 2), (5, 3), (8, 1), (8, 3), (11, 0), (11, 1), (11, 2), (11, 3),
    (12, 0), (12, 1), (12, 2), (12, 3), (13, 0), (13, 1), (13, 2), (13, 3),
    (14, 0), (14, 1), (14, 2), (14, 3), (16, 1), (16, 3), (18, 1), (18, 2),
    (18, 3), (19, 1), (19, 2), (19, 3), (20, 1), (20, 2), (20, 3), (21, 1),
    (21, 2), (21, 3), (24, 1), (24, 3), (27, 1), (27, 2), (27, 3), (28, 1),
    (28, 2), (28, 3), (29, 1), (29, 2), (29, 3), (30, 1), (30, 2), (30, 3),
)

DIS_LUT = (8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
           -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8)


def intra_pred_angle(mode):
    if 2 <= mode <= 18:
        return _ANGLE_LOW[mode - 2]
    if 19 <= mode <= 34:
        return -_ANGLE_LOW[36 - mode - 2]
    if 35 <= mode <= 66:
        return intra_pred_angle(68 - mode)
    raise ValueError(f"mode {mode} outside 2..66")


# ============================================================================
# Command
# ============================================================================

@dataclass
class Candidate:
    split: int
    slot_a: int
    slot_b: int


@dataclass
class Command:
    """Field values as carried by the beats (size code, counts 1-based)."""
    size: int
    x8: int
    y8: int
    nang: int
    ncand: int
    avail: int
    modes: list
    cands: list = field(default_factory=list)

    @property
    def n(self):
        return SIZES[min(self.size, 2)]


def clamp_command(cmd):
    """Return the command as executed and the error bits its fields raise."""
    errors = 0
    size = cmd.size
    if size == 3:
        errors |= ERR_SIZE
        size = 2

    grid_mask = {0: 0, 1: 1, 2: 3}[size]
    x8 = cmd.x8 & ~grid_mask & 7
    y8 = cmd.y8 & ~grid_mask & 7
    if (x8, y8) != (cmd.x8, cmd.y8):
        errors |= ERR_POSITION

    modes = list(cmd.modes) + [0] * (4 - len(cmd.modes))
    for slot in range(cmd.nang):
        if modes[slot] < 2:
            modes[slot] = 2
            errors |= ERR_MODE
        elif modes[slot] > 66:
            modes[slot] = 66
            errors |= ERR_MODE

    cands = []
    for index, cand in enumerate(cmd.cands[:cmd.ncand]):
        slot_a, slot_b = cand.slot_a, cand.slot_b
        if slot_a >= cmd.nang:
            slot_a = cmd.nang - 1
            errors |= ERR_SLOT
        if slot_b >= cmd.nang:
            slot_b = cmd.nang - 1
            errors |= ERR_SLOT
        cands.append(Candidate(cand.split, slot_a, slot_b))

    executed = replace(cmd, size=size, x8=x8, y8=y8, modes=modes, cands=cands)
    return executed, errors


# ============================================================================
# Reference lines
# ============================================================================

def _segments(n):
    """Scan-order index ranges of BL, LEFT, CORNER, TOP, TR."""
    return ((0, n), (n, 2 * n), (2 * n, 2 * n + 1),
            (2 * n + 1, 3 * n + 1), (3 * n + 1, 4 * n + 1))


def to_scan(n, neighbours):
    """neighbours = [corner, T[0..2N-1], L[0..2N-1]] -> scan order list."""
    corner = neighbours[0]
    top = neighbours[1:2 * n + 1]
    left = neighbours[2 * n + 1:4 * n + 1]
    return list(reversed(left)) + [corner] + list(top)


def from_scan(n, scan):
    corner = scan[2 * n]
    top = scan[2 * n + 1:]
    left = list(reversed(scan[:2 * n]))
    return corner, top, left


def substitute(n, avail, scan):
    segments = _segments(n)
    if avail & AVAIL_ALL == 0:
        return [MID] * (4 * n + 1)

    out = list(scan)
    first = next(i for i in range(5) if avail >> i & 1)
    fill = out[segments[first][0]]
    for i in range(first):
        begin, end = segments[i]
        out[begin:end] = [fill] * (end - begin)
    for i in range(first + 1, 5):
        if not avail >> i & 1:
            begin, end = segments[i]
            out[begin:end] = [out[begin - 1]] * (end - begin)
    return out


def smooth(n, scan):
    if n == 8:
        return list(scan)
    out = list(scan)
    for i in range(1, len(scan) - 1):
        out[i] = (scan[i - 1] + 2 * scan[i] + scan[i + 1] + 2) >> 2
    return out


def reference_lines(n, avail, neighbours):
    """Substituted and smoothed (corner, top[2N], left[2N])."""
    scan = to_scan(n, neighbours)
    return from_scan(n, smooth(n, substitute(n, avail, scan)))


# ============================================================================
# Angular prediction
# ============================================================================

def predict(mode, n, corner, top, left):
    """Prediction as rows: pred[y][x]."""
    angle = intra_pred_angle(mode)
    vertical = mode >= 34
    main_line = [corner] + list(top if vertical else left)
    side_line = [corner] + list(left if vertical else top)

    main = {i: main_line[i] for i in range(2 * n + 1)}
    main[2 * n + 1] = main[2 * n]
    if angle < 0:
        inv = INV_ANGLE[angle]
        for i in range(-n, 0):
            main[i] = side_line[min((i * inv + 256) >> 9, 2 * n)]

    pred = [[0] * n for _ in range(n)]
    for y in range(n):
        for x in range(n):
            u, v = (x, y) if vertical else (y, x)
            pos = (v + 1) * angle
            idx = pos >> 5
            frac = pos & 31
            a = main[u + idx + 1]
            b = main[u + idx + 2] if frac else 0
            pred[y][x] = ((32 - frac) * a + frac * b + 16) >> 5
    return pred


# ============================================================================
# GPM weights and blend
# ============================================================================

def gpm_weight(split, n, x, y):
    angle_idx, distance_idx = GPM_SPLITS[split]
    dis_x = DIS_LUT[angle_idx]
    dis_y = DIS_LUT[(angle_idx + 8) % 32]
    part_flip = 0 if 13 <= angle_idx <= 27 else 1
    shift_hor = 0 if (angle_idx % 16 == 8 or angle_idx % 16 != 0) else 1

    step = (distance_idx * n) >> 3
    step = step if angle_idx < 16 else -step
    if shift_hor == 0:
        off_x, off_y = -n // 2, -n // 2 + step
    else:
        off_x, off_y = -n // 2 + step, -n // 2

    w_idx = (2 * (x + off_x) + 1) * dis_x + (2 * (y + off_y) + 1) * dis_y
    w_idx_l = 32 + w_idx if part_flip else 32 - w_idx
    return min(8, max(0, (w_idx_l + 4) >> 3))


def weight_map(split, n):
    return [[gpm_weight(split, n, x, y) for x in range(n)] for y in range(n)]


def blend(split, n, pred_a, pred_b):
    weights = weight_map(split, n)
    return [[(weights[y][x] * pred_a[y][x] + (8 - weights[y][x]) * pred_b[y][x] + 4) >> 3
             for x in range(n)] for y in range(n)]


# ============================================================================
# SATD
# ============================================================================

def _hadamard8(vec):
    a = list(vec)
    h = 1
    while h < 8:
        for i in range(0, 8, 2 * h):
            for j in range(i, i + h):
                a[j], a[j + h] = a[j] + a[j + h], a[j] - a[j + h]
        h *= 2
    return a


def satd8(diff):
    rows = [_hadamard8(r) for r in diff]
    total = 0
    for c in range(8):
        total += sum(abs(v) for v in _hadamard8([rows[r][c] for r in range(8)]))
    return total


def satd(n, pred, org):
    total = 0
    for by in range(0, n, 8):
        for bx in range(0, n, 8):
            diff = [[pred[by + r][bx + c] - org[by + r][bx + c] for c in range(8)]
                    for r in range(8)]
            total += satd8(diff)
    return total


# ============================================================================
# Ranking and result beat
# ============================================================================

def best_two(costs):
    order = sorted(range(len(costs)), key=lambda i: (costs[i], i))
    best = (order[0], costs[order[0]])
    second = (order[1], costs[order[1]]) if len(order) > 1 else (0, COST_NONE)
    return best, second


def result_beat(best, second, size, x8, y8, field_error, ncand=1):
    if not 1 <= ncand <= 8:
        raise ValueError(f"ncand {ncand} outside 1..8")
    count = ncand - 1 if REVISION >= 1 else 0
    return (best[1]
            | best[0] << 23
            | second[1] << 26
            | second[0] << 49
            | y8 << 52
            | x8 << 55
            | size << 58
            | int(bool(field_error)) << 60
            | count << 61)


@dataclass
class CuResult:
    command: Command
    errors: int
    predictions: list
    blends: list
    costs: list
    best: tuple
    second: tuple
    beat: int


def run_cu(cmd, neighbours, org):
    """neighbours: 4N+1 samples as sent; org: N rows of N samples."""
    executed, errors = clamp_command(cmd)
    n = executed.n
    assert len(neighbours) == 4 * n + 1
    corner, top, left = reference_lines(n, executed.avail, neighbours)

    predictions = [predict(executed.modes[slot], n, corner, top, left)
                   for slot in range(executed.nang)]
    blends = [blend(c.split, n, predictions[c.slot_a], predictions[c.slot_b])
              for c in executed.cands]
    costs = [satd(n, p, org) for p in blends]
    best, second = best_two(costs)
    beat = result_beat(best, second, executed.size, executed.x8, executed.y8, errors,
                       executed.ncand)
    return CuResult(executed, errors, predictions, blends, costs, best, second, beat)


def decode_result(beat):
    return {
        "best_cost": beat & 0x7FFFFF,
        "best_cand": beat >> 23 & 7,
        "second_cost": beat >> 26 & 0x7FFFFF,
        "second_cand": beat >> 49 & 7,
        "y8": beat >> 52 & 7,
        "x8": beat >> 55 & 7,
        "size": beat >> 58 & 3,
        "field_error": beat >> 60 & 1,
        "ncand_m1": beat >> 61 & 7,
    }
