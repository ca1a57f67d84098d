# ----------------------------------------------------------------------------
# sgpm_beats.py : beat encoders for the command, neighbour and original ports
# ----------------------------------------------------------------------------

from sgpm_model import Candidate, Command

TYPE_HEADER = 0b01
TYPE_CAND0 = 0b10
TYPE_CAND1 = 0b11


def _check(value, bits, name):
    if not 0 <= value < 1 << bits:
        raise ValueError(f"{name} = {value} does not fit {bits} bits")
    return value


# ============================================================================
# Command beats
# ============================================================================

def header_beat(cmd, filler=0):
    """filler goes to the ignored bits 43:28."""
    beat = TYPE_HEADER << 62
    beat |= _check(cmd.size, 2, "size") << 60
    beat |= _check(cmd.x8, 3, "x8") << 57
    beat |= _check(cmd.y8, 3, "y8") << 54
    beat |= _check(cmd.nang - 1, 2, "nang-1") << 52
    beat |= _check(cmd.ncand - 1, 3, "ncand-1") << 49
    beat |= _check(cmd.avail, 5, "avail") << 44
    beat |= _check(filler, 16, "filler") << 28
    modes = list(cmd.modes) + [0] * (4 - len(cmd.modes))
    for slot in range(4):
        beat |= _check(modes[slot], 7, "mode") << 7 * slot
    return beat


def candidate_field(cand):
    return (_check(cand.split, 6, "split")
            | _check(cand.slot_a, 2, "slot_a") << 6
            | _check(cand.slot_b, 2, "slot_b") << 8)


def candidate_beat(index, cands, filler=0):
    """Beat index 0 or 1 carrying up to four candidates; filler goes to bits 61:40."""
    beat = (TYPE_CAND0 if index == 0 else TYPE_CAND1) << 62
    beat |= _check(filler, 22, "filler") << 40
    for k, cand in enumerate(cands[:4]):
        beat |= candidate_field(cand) << 10 * k
    return beat


def command_beats(cmd, header_filler=0, cand_filler=(0, 0), spare=None):
    """Header and ceil(ncand/4) candidate beats. spare fills entries beyond ncand."""
    cands = list(cmd.cands[:cmd.ncand])
    spare = spare or []
    while len(cands) < 8:
        cands.append(spare[len(cands)] if len(spare) > len(cands) else Candidate(0, 0, 0))
    beats = [header_beat(cmd, header_filler)]
    for index in range((cmd.ncand + 3) // 4):
        beats.append(candidate_beat(index, cands[4 * index:4 * index + 4], cand_filler[index]))
    return beats


def decode_header(beat):
    assert beat >> 62 == TYPE_HEADER
    return Command(
        size=beat >> 60 & 3, x8=beat >> 57 & 7, y8=beat >> 54 & 7,
        nang=(beat >> 52 & 3) + 1, ncand=(beat >> 49 & 7) + 1, avail=beat >> 44 & 0x1F,
        modes=[beat >> 7 * slot & 0x7F for slot in range(4)], cands=[])


def decode_candidates(beat):
    fields = [beat >> 10 * k & 0x3FF for k in range(4)]
    return [Candidate(f & 63, f >> 6 & 3, f >> 8 & 3) for f in fields]


# ============================================================================
# Neighbour and original beats
# ============================================================================

def pack(samples, bits=10):
    value = 0
    for i, sample in enumerate(samples):
        value |= _check(sample, bits, "sample") << bits * i
    return value


def unpack(value, count, bits=10):
    return [value >> bits * i & ((1 << bits) - 1) for i in range(count)]


def neighbour_beats(neighbours):
    """4N+1 samples (corner, top, left), eight per beat, last beat zero padded."""
    beats = []
    for i in range(0, len(neighbours), 8):
        beats.append(pack(neighbours[i:i + 8]))
    return beats


def block_major_words(n, rows):
    """N rows of N samples -> W lists of 16 samples in block-major order."""
    words = []
    for by in range(n // 8):
        for bx in range(n // 8):
            for j in range(4):
                top = rows[8 * by + 2 * j][8 * bx:8 * bx + 8]
                bottom = rows[8 * by + 2 * j + 1][8 * bx:8 * bx + 8]
                words.append(list(top) + list(bottom))
    return words


def rows_from_words(n, words):
    rows = [[0] * n for _ in range(n)]
    per_row = n // 8
    for w, word in enumerate(words):
        block, j = divmod(w, 4)
        by, bx = divmod(block, per_row)
        for s, sample in enumerate(word):
            rows[8 * by + 2 * j + (s >> 3)][8 * bx + (s & 7)] = sample
    return rows


def original_beats(n, rows):
    return [pack(word) for word in block_major_words(n, rows)]
