# ----------------------------------------------------------------------------
# test_model.py : hand-checked facts of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sgpm_beats as beats  # noqa: E402
import sgpm_model as model  # noqa: E402
from sgpm_model import Candidate, Command  # noqa: E402


def ramp_neighbours(n):
    """Distinct values: corner 500, top 600.., left 100.."""
    return [500] + [600 + i for i in range(2 * n)] + [100 + i for i in range(2 * n)]


# ============================================================================
# Angle table
# ============================================================================

@pytest.mark.parametrize("mode, angle", [
    (2, 32), (10, 12), (18, 0), (19, -1), (26, -12), (34, -32),
    (35, -29), (50, 0), (58, 12), (66, 32),
])
def test_angle_table(mode, angle):
    assert model.intra_pred_angle(mode) == angle


def test_inverse_angle_rounding():
    for angle, inv in model.INV_ANGLE.items():
        exact = 16384 / angle
        assert inv == -int(abs(exact) + 0.5)


# ============================================================================
# GPM weights
# ============================================================================

@pytest.mark.parametrize("split, n, x, y, weight", [
    (0, 8, 0, 0, 0), (0, 8, 7, 0, 8), (0, 8, 0, 7, 0), (0, 8, 7, 7, 8),
    (0, 8, 2, 4, 3), (0, 8, 3, 4, 5),
    (18, 8, 0, 0, 8), (18, 8, 7, 0, 8), (18, 8, 0, 7, 0), (18, 8, 7, 7, 0),
    (36, 8, 0, 0, 0), (36, 8, 7, 7, 8), (36, 8, 4, 2, 3), (36, 8, 5, 2, 5),
    (63, 8, 0, 0, 0), (63, 8, 7, 0, 8), (63, 8, 0, 7, 0), (63, 8, 7, 7, 8),
    (63, 8, 4, 7, 5), (63, 8, 3, 7, 3),
])
def test_weight_points(split, n, x, y, weight):
    assert model.gpm_weight(split, n, x, y) == weight


def test_weights_in_range():
    for n in model.SIZES:
        for split in range(64):
            flat = [w for row in model.weight_map(split, n) for w in row]
            assert 0 <= min(flat) < max(flat) <= 8
    # distance 3 of angle 0 keeps an 8x8 CU off weight 0
    assert min(min(row) for row in model.weight_map(1, 8)) == 3


def test_blend_equal_operands():
    pred = [[(7 * x + 3 * y) % 1024 for x in range(8)] for y in range(8)]
    for split in (0, 31, 63):
        assert model.blend(split, 8, pred, pred) == pred


def test_blend_rounding():
    a = [[1023] * 8 for _ in range(8)]
    b = [[0] * 8 for _ in range(8)]
    out = model.blend(0, 8, a, b)
    assert out[0][2] == (3 * 1023 + 4) >> 3
    assert out[0][0] == 0 and out[0][7] == 1023


# ============================================================================
# Reference substitution and smoothing
# ============================================================================

def test_substitution_none():
    n = 8
    corner, top, left = model.reference_lines(n, 0, ramp_neighbours(n))
    assert corner == 512 and set(top) == {512} and set(left) == {512}


def test_substitution_all():
    n = 8
    samples = ramp_neighbours(n)
    corner, top, left = model.reference_lines(n, model.AVAIL_ALL, samples)
    assert [corner] + top + left == samples


def test_substitution_top_only():
    n = 8
    corner, top, left = model.reference_lines(n, model.AVAIL_TOP, ramp_neighbours(n))
    assert corner == 600
    assert left == [600] * 16
    assert top[:8] == [600 + i for i in range(8)]
    assert top[8:] == [607] * 8


def test_substitution_bottom_left_only():
    n = 8
    corner, top, left = model.reference_lines(n, model.AVAIL_BOTTOM_LEFT, ramp_neighbours(n))
    assert left[8:] == [108 + i for i in range(8)]
    assert left[:8] == [108] * 8
    assert corner == 108 and top == [108] * 16


def test_substitution_left_and_top_right():
    n = 8
    avail = model.AVAIL_LEFT | model.AVAIL_TOP_RIGHT
    corner, top, left = model.reference_lines(n, avail, ramp_neighbours(n))
    assert left[:8] == [100 + i for i in range(8)]
    assert left[8:] == [107] * 8
    assert corner == 100 and top[:8] == [100] * 8
    assert top[8:] == [608 + i for i in range(8)]


def test_smoothing_16():
    n = 16
    samples = [500] + [0] * 32 + [0] * 32
    samples[1 + 5] = 400
    samples[-1] = 1000
    corner, top, left = model.reference_lines(n, model.AVAIL_ALL, samples)
    assert top[4] == 100 and top[5] == 200 and top[6] == 100
    assert left[31] == 1000 and left[30] == 250
    assert corner == 250 and left[0] == 125 and top[0] == 125


def test_no_smoothing_8():
    samples = [500] + [0] * 16 + [0] * 16
    samples[6] = 400
    corner, top, _ = model.reference_lines(8, model.AVAIL_ALL, samples)
    assert top[5] == 400 and corner == 500


# ============================================================================
# Angular prediction
# ============================================================================

def test_mode_50_copies_top():
    n = 8
    corner, top, left = model.reference_lines(n, model.AVAIL_ALL, ramp_neighbours(n))
    pred = model.predict(50, n, corner, top, left)
    assert all(pred[y] == top[:n] for y in range(n))


def test_mode_18_copies_left():
    n = 8
    corner, top, left = model.reference_lines(n, model.AVAIL_ALL, ramp_neighbours(n))
    pred = model.predict(18, n, corner, top, left)
    assert all(pred[y] == [left[y]] * n for y in range(n))


def test_diagonals():
    n = 8
    corner, top, left = model.reference_lines(n, model.AVAIL_ALL, ramp_neighbours(n))
    p66 = model.predict(66, n, corner, top, left)
    p2 = model.predict(2, n, corner, top, left)
    p34 = model.predict(34, n, corner, top, left)
    for y in range(n):
        for x in range(n):
            assert p66[y][x] == top[x + y + 1]
            assert p2[y][x] == left[x + y + 1]
            expect = corner if x == y else top[x - y - 1] if x > y else left[y - x - 1]
            assert p34[y][x] == expect


def test_fractional_vertical():
    n = 8
    corner, top, left = model.reference_lines(n, model.AVAIL_ALL, ramp_neighbours(n))
    pred = model.predict(51, n, corner, top, left)
    # angle 1: row 0 is 31/32 of T[x] and 1/32 of T[x+1]
    assert pred[0][0] == (31 * top[0] + top[1] + 16) >> 5
    assert pred[7][0] == (24 * top[0] + 8 * top[1] + 16) >> 5


# ============================================================================
# SATD and ranking
# ============================================================================

def test_satd_single_sample_difference():
    org = [[300] * 8 for _ in range(8)]
    pred = [row[:] for row in org]
    pred[3][5] += 5
    assert model.satd(8, pred, org) == 64 * 5


def test_satd_single_coefficient():
    org = [[300] * 16 for _ in range(16)]
    pred = [[297] * 16 for _ in range(16)]
    assert model.satd(16, pred, org) == 4 * 64 * 3


def test_satd_matches_matrix_product():
    import numpy
    hadamard = numpy.array([[1]])
    for _ in range(3):
        hadamard = numpy.block([[hadamard, hadamard], [hadamard, -hadamard]])
    rng = random.Random(5)
    for _ in range(10):
        diff = [[rng.randint(-1023, 1023) for _ in range(8)] for _ in range(8)]
        expect = int(numpy.abs(hadamard @ numpy.array(diff) @ hadamard).sum())
        assert model.satd8(diff) == expect


def test_satd_bound():
    rng = random.Random(3)
    for _ in range(20):
        diff = [[rng.choice((-1023, 1023)) for _ in range(8)] for _ in range(8)]
        assert model.satd8(diff) < 1 << 19


def test_ties_to_lower_index():
    assert model.best_two([5, 3, 3, 7]) == ((1, 3), (2, 3))
    assert model.best_two([4, 4]) == ((0, 4), (1, 4))
    assert model.best_two([9, 8, 8, 8]) == ((1, 8), (2, 8))
    assert model.best_two([6]) == ((0, 6), (0, model.COST_NONE))


# ============================================================================
# Command clamping and result beat
# ============================================================================

def base_command(**fields):
    cmd = Command(size=0, x8=3, y8=5, nang=2, ncand=2, avail=model.AVAIL_ALL,
                  modes=[10, 50, 0, 127],
                  cands=[Candidate(4, 0, 1), Candidate(9, 1, 0)])
    for name, value in fields.items():
        setattr(cmd, name, value)
    return cmd


def test_clean_command():
    executed, errors = model.clamp_command(base_command())
    assert errors == 0 and executed.modes[:2] == [10, 50]


@pytest.mark.parametrize("modes, clamped", [
    ([0, 50], [2, 50]), ([1, 50], [2, 50]), ([10, 67], [10, 66]), ([127, 2], [66, 2]),
])
def test_mode_clamp(modes, clamped):
    executed, errors = model.clamp_command(base_command(modes=modes + [0, 0]))
    assert errors == model.ERR_MODE and executed.modes[:2] == clamped


def test_slot_clamp_only_within_ncand():
    cands = [Candidate(4, 3, 1), Candidate(9, 1, 2), Candidate(1, 3, 3)]
    executed, errors = model.clamp_command(base_command(cands=cands))
    assert errors == model.ERR_SLOT
    assert executed.cands == [Candidate(4, 1, 1), Candidate(9, 1, 1)]
    spare_only = [Candidate(4, 0, 1), Candidate(9, 1, 0), Candidate(1, 3, 3)]
    _, errors = model.clamp_command(base_command(cands=spare_only))
    assert errors == 0


@pytest.mark.parametrize("size, x8, y8, out, errors", [
    (1, 3, 5, (1, 2, 4), model.ERR_POSITION),
    (1, 2, 6, (1, 2, 6), 0),
    (2, 6, 3, (2, 4, 0), model.ERR_POSITION),
    (3, 4, 0, (2, 4, 0), model.ERR_SIZE),
    (3, 5, 0, (2, 4, 0), model.ERR_SIZE | model.ERR_POSITION),
    (0, 7, 7, (0, 7, 7), 0),
])
def test_position_and_size(size, x8, y8, out, errors):
    executed, got = model.clamp_command(base_command(size=size, x8=x8, y8=y8))
    assert got == errors and (executed.size, executed.x8, executed.y8) == out


def test_result_beat_fields(monkeypatch):
    monkeypatch.setattr(model, "REVISION", 0)
    beat = model.result_beat((5, 0x7FFFFE), (2, 17), 2, 4, 0, True, 6)
    fields = model.decode_result(beat)
    assert fields == {"best_cost": 0x7FFFFE, "best_cand": 5, "second_cost": 17,
                      "second_cand": 2, "y8": 0, "x8": 4, "size": 2, "field_error": 1,
                      "ncand_m1": 0}
    assert beat >> 61 == 0


def test_result_flag_and_clamped_fields():
    n = 32
    cmd = base_command(size=3, x8=4, y8=4, nang=1, ncand=1, modes=[0, 0, 0, 0],
                       cands=[Candidate(0, 2, 0)])
    org = [[0] * n for _ in range(n)]
    result = model.run_cu(cmd, [512] * (4 * n + 1), org)
    fields = model.decode_result(result.beat)
    assert result.errors == model.ERR_SIZE | model.ERR_MODE | model.ERR_SLOT
    assert fields["field_error"] == 1 and fields["size"] == 2
    assert fields["best_cost"] == 16 * 64 * 512
    assert fields["second_cost"] == model.COST_NONE and fields["second_cand"] == 0


# ============================================================================
# Candidate count in the result (release 1.3)
# ============================================================================

def test_cases_follow_revision():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    tables = sorted(name for name in os.listdir(folder) if name.endswith(".cu.hex"))
    assert tables
    for name in tables:
        with open(os.path.join(folder, name)) as handle:
            rows = [int(line, 16) for line in handle if not line.startswith("//")]
        for row in rows:
            ncand = row >> 120 & 0xF
            assert row >> 61 & 7 == (ncand - 1 if model.REVISION >= 1 else 0), name


@pytest.mark.parametrize("ncand", range(1, 9))
def test_count_zero_before_revision_1(monkeypatch, ncand):
    monkeypatch.setattr(model, "REVISION", 0)
    beat = model.result_beat((1, 40), (0, 90), 1, 2, 6, False, ncand)
    assert beat >> 61 == 0
    assert beat == model.result_beat((1, 40), (0, 90), 1, 2, 6, False)


@pytest.mark.parametrize("ncand", range(1, 9))
def test_count_with_revision_1(monkeypatch, ncand):
    monkeypatch.setattr(model, "REVISION", 1)
    beat = model.result_beat((7, 0x7FFFFF), (6, 0x7FFFFF), 3, 7, 7, True, ncand)
    fields = model.decode_result(beat)
    assert fields["ncand_m1"] == ncand - 1 and beat >> 61 == ncand - 1
    monkeypatch.setattr(model, "REVISION", 0)
    assert beat & (1 << 61) - 1 == model.result_beat((7, 0x7FFFFF), (6, 0x7FFFFF), 3, 7, 7, True)


@pytest.mark.parametrize("ncand", [0, 9])
def test_count_out_of_range(ncand):
    with pytest.raises(ValueError):
        model.result_beat((0, 0), (0, 0), 0, 0, 0, False, ncand)


@pytest.mark.parametrize("revision, ncand, count", [
    (0, 1, 0), (0, 8, 0), (1, 1, 0), (1, 5, 4), (1, 8, 7),
])
def test_run_cu_count(monkeypatch, revision, ncand, count):
    monkeypatch.setattr(model, "REVISION", revision)
    n = 8
    cmd = base_command(nang=2, ncand=ncand,
                       cands=[Candidate(7 * k, k % 2, (k + 1) % 2) for k in range(ncand)])
    result = model.run_cu(cmd, ramp_neighbours(n), [[300] * n for _ in range(n)])
    assert model.decode_result(result.beat)["ncand_m1"] == count
    monkeypatch.setattr(model, "REVISION", 0)
    base = model.run_cu(cmd, ramp_neighbours(n), [[300] * n for _ in range(n)])
    assert result.beat == base.beat | count << 61


# ============================================================================
# Whole CU and beat encoders
# ============================================================================

def test_run_cu_exact_match_wins():
    rng = random.Random(7)
    n = 16
    neighbours = [rng.randrange(1024) for _ in range(4 * n + 1)]
    cmd = Command(size=1, x8=2, y8=0, nang=3, ncand=5, avail=model.AVAIL_ALL,
                  modes=[7, 30, 60, 0],
                  cands=[Candidate(s, a, b) for s, a, b in
                         ((3, 0, 1), (40, 1, 2), (11, 2, 0), (40, 1, 2), (63, 0, 2))])
    first = model.run_cu(cmd, neighbours, [[0] * n for _ in range(n)])
    result = model.run_cu(cmd, neighbours, first.blends[1])
    assert result.costs[1] == 0 and result.costs[3] == 0
    assert result.best == (1, 0) and result.second == (3, 0)


def test_command_beats_round_trip():
    cmd = base_command(ncand=6, cands=[Candidate(i * 9, i % 2, (i + 1) % 2) for i in range(6)])
    encoded = beats.command_beats(cmd, header_filler=0xFFFF, cand_filler=(0x3FFFFF, 0x155555))
    assert len(encoded) == 3
    assert [b >> 62 for b in encoded] == [1, 2, 3]
    header = beats.decode_header(encoded[0])
    assert (header.size, header.x8, header.y8, header.nang, header.ncand) == (0, 3, 5, 2, 6)
    assert header.modes == [10, 50, 0, 127]
    decoded = beats.decode_candidates(encoded[1]) + beats.decode_candidates(encoded[2])
    assert decoded[:6] == cmd.cands


def test_neighbour_beats():
    for n, count in ((8, 5), (16, 9), (32, 17)):
        samples = list(range(4 * n + 1))
        encoded = beats.neighbour_beats(samples)
        assert len(encoded) == count
        assert beats.unpack(encoded[0], 8) == list(range(8))
        assert beats.unpack(encoded[-1], 1) == [4 * n]


def test_block_major_order():
    n = 16
    rows = [[50 * y + x for x in range(n)] for y in range(n)]
    words = beats.block_major_words(n, rows)
    assert len(words) == 16
    assert words[0] == [x for x in range(8)] + [50 + x for x in range(8)]
    assert words[5] == [108 + x for x in range(8)] + [158 + x for x in range(8)]
    assert words[8][0] == 400
    assert beats.rows_from_words(n, words) == rows
    encoded = beats.original_beats(n, rows)
    assert beats.unpack(encoded[1], 16)[8] == 150
