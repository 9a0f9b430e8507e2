"""Bit-exact reference model of the Aljezur-MLSE detector."""

import argparse
import itertools
import random
import sys
import tempfile
import time
from collections import namedtuple

LANES = 100
BLOCK_SYMBOLS = 224
WARMUP = 12
STEPS = 248
DEPTH = 12
BLOCK_WORDS = 25
DECISION_WORDS = 7
DECISIONS_PER_WORD = 32
TILES = 8
COLUMNS = 4
ENGINES = 14
STORE_WORDS = 1536
BASE_STEP = 29
OUTPUT_LAG = 3          # input words between an output word and the word that completes it
L_OUT = 320

TOP_BITS = 40
TILE_BITS = 96
RING_BITS = TOP_BITS + TILES * TILE_BITS

RESET_SETTINGS = (0, 0, 32, 64)
RESET_LEVELS = tuple(16 * c - 24 for p in range(4) for c in range(4))

# close_after_commit: accepted in the first or second cycle after the commit
# edge of its settings, too soon for the history taps to refill their kept word
Word = namedtuple("Word", "samples codes settings close_after_commit", defaults=(False,))


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat6(value):
    return max(-32, min(31, value))


def level(code):
    return 2 * code - 3


def pack_fields(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for index, value in enumerate(values):
        word |= (value & mask) << (bits * index)
    return word


def unpack_fields(word, count, bits, is_signed=False):
    mask = (1 << bits) - 1
    values = [(word >> (bits * index)) & mask for index in range(count)]
    if is_signed:
        values = [signed(value, bits) for value in values]
    return values


def pack_samples(samples):
    return pack_fields(samples, 6)


def unpack_samples(word, count=LANES):
    return unpack_fields(word, count, 6, is_signed=True)


def pack_codes(codes):
    return pack_fields(codes, 2)


def unpack_codes(word, count=LANES):
    return unpack_fields(word, count, 2)


def check_settings(settings):
    w1, w2, d1, d2 = settings
    assert -32 <= w1 <= 31 and -32 <= w2 <= 31, "weights are 6-bit signed"
    assert 0 <= d1 < 4096 and 0 <= d2 < 4096, "delays are 12-bit"


# REFLECTION CANCELLER

def correct(x, w1, a1, w2, a2):
    return sat6((8 * x - w1 * a1 - w2 * a2 + 4) >> 3)


def tap_levels(history, t, q, r, kept_stale):
    """Levels of one tap for the 100 lanes of word t, from the two-word window."""
    absent = [0] * LANES
    newer = history[t - q] if t - q >= 0 else absent
    older = history[t - q - 1] if t - q - 1 >= 0 and not kept_stale else absent
    return older[LANES - r:] + newer[:LANES - r]


def cancel_stream(words):
    """Corrected samples of every accepted word, each word with its own settings."""
    history = [[level(code) for code in word.codes] for word in words]
    previous_q = [None, None]
    corrected = []
    for t, word in enumerate(words):
        check_settings(word.settings)
        w1, w2, d1, d2 = word.settings
        taps = []
        for tap, delay in enumerate((d1, d2)):
            q, r = divmod(delay, LANES)
            kept_stale = word.close_after_commit and previous_q[tap] not in (None, q)
            taps.append(tap_levels(history, t, q, r, kept_stale))
            previous_q[tap] = q
        corrected.append([correct(x, w1, a1, w2, a2)
                          for x, a1, a2 in zip(word.samples, taps[0], taps[1])])
    return corrected


# BLOCK CUTTING

def block_first_symbol(k):
    return BLOCK_SYMBOLS * k - WARMUP


def block_last_symbol(k):
    return block_first_symbol(k) + STEPS - 1


def blocks_complete(symbols):
    """Number of blocks whose every sample lies in the first `symbols` symbols."""
    return max(0, (symbols - STEPS + WARMUP) // BLOCK_SYMBOLS + 1)


def block_samples(stream, k):
    first = block_first_symbol(k)
    return [stream[n] if n >= 0 else 0 for n in range(first, first + STEPS)]


def pack_block(samples):
    """25 block words of 60 bits, word 24 with its top two samples at 0."""
    padded = list(samples) + [0] * (10 * BLOCK_WORDS - STEPS)
    return [pack_samples(padded[10 * w:10 * w + 10]) for w in range(BLOCK_WORDS)]


def unpack_block(words):
    samples = []
    for word in words:
        samples.extend(unpack_samples(word, 10))
    return samples[:STEPS]


def block_word_last_symbol(k, w):
    return block_first_symbol(k) + 10 * w + (7 if w == BLOCK_WORDS - 1 else 9)


def block_word_input(k, w):
    """Input word that completes block word w of block k."""
    # Word 0 of block 0 holds only negative symbols, so it is cut with input word 0.
    return max(0, block_word_last_symbol(k, w)) // LANES


def completed_block_words(t):
    """(k, w) of every block word that input word t completes."""
    completed = []
    k = max(0, (LANES * t + WARMUP) // BLOCK_SYMBOLS - 2)
    while block_first_symbol(k) < LANES * (t + 1):
        completed.extend((k, w) for w in range(BLOCK_WORDS) if block_word_input(k, w) == t)
        k += 1
    return completed


def block_route(k, engines=ENGINES):
    column = k % COLUMNS
    column_block = k // COLUMNS
    return {
        "tile": k % TILES,
        "engine": (k // TILES) % engines,
        "column": column,
        "column_block": column_block,
        "bank": column_block % 2,
        "base": (BASE_STEP * column_block) % STORE_WORDS,
    }


# DETECTOR ENGINE

def modulo_less(a, b):
    return ((a - b) & 127) >= 64


_branch_tables = {}


def branch_table(levels):
    """BM[p][c] as a flat list of 16 for every sample value, indexed by y + 32."""
    key = tuple(levels)
    if key not in _branch_tables:
        assert len(key) == 16 and all(-32 <= value <= 31 for value in key)
        _branch_tables[key] = [[min(abs(y - expected), 31) for expected in key]
                               for y in range(-32, 32)]
    return _branch_tables[key]


def run_trellis(samples, levels, depth=DEPTH, check_spread=False):
    """Decision for step s - depth after every step s >= depth, indexed by the decided step."""
    table = branch_table(levels)
    keep = (1 << (2 * depth - 2)) - 1
    oldest = 2 * depth - 2
    metric = [0, 0, 0, 0]
    survivor = [0, 0, 0, 0]
    decisions = []
    for s, y in enumerate(samples):
        branch = table[y + 32]
        new_metric = [0, 0, 0, 0]
        new_survivor = [0, 0, 0, 0]
        for c in range(4):
            best_p = 0
            best = (metric[0] + branch[c]) & 127
            for p in (1, 2, 3):
                candidate = (metric[p] + branch[4 * p + c]) & 127
                if modulo_less(candidate, best):
                    best = candidate
                    best_p = p
            new_metric[c] = best
            new_survivor[c] = ((survivor[best_p] & keep) << 2) | best_p
        metric = new_metric
        survivor = new_survivor

        best_state = 0
        for c in (1, 2, 3):
            if modulo_less(metric[c], metric[best_state]):
                best_state = c
        if check_spread:
            spread = max((metric[c] - metric[best_state]) & 127 for c in range(4))
            assert spread <= 31, f"path metrics spread {spread} after step {s}"
        if s >= depth:
            decisions.append(survivor[best_state] >> oldest)
    return decisions


def decide_block(samples, levels, check_spread=False):
    """The 224 decisions of one block, for steps 12 to 235."""
    assert len(samples) == STEPS
    decisions = run_trellis(samples, levels, DEPTH, check_spread)
    return decisions[WARMUP:WARMUP + BLOCK_SYMBOLS]


def pack_decisions(decisions):
    return [pack_codes(decisions[DECISIONS_PER_WORD * j:DECISIONS_PER_WORD * (j + 1)])
            for j in range(DECISION_WORDS)]


def unpack_decisions(words):
    decisions = []
    for word in words:
        decisions.extend(unpack_codes(word, DECISIONS_PER_WORD))
    return decisions


# REFERENCE DETECTORS

def viterbi_paths(samples, levels, depth=DEPTH):
    """Same decisions from whole-path survivors with unbounded metrics.

    A path is kept newest state first, so the minimum of (metric, path) applies the
    lower-predecessor rule at every step and the lowest best state at the end.
    """
    paths = [(0, (c,)) for c in range(4)]
    decisions = []
    for s, y in enumerate(samples):
        paths = [min((metric + min(abs(y - levels[4 * p + c]), 31), (c,) + path)
                     for p, (metric, path) in enumerate(paths))
                 for c in range(4)]
        if s >= depth:
            decisions.append(min(paths)[1][depth])
    return decisions


def viterbi_exhaustive(samples, levels, depth):
    """Same decisions by scoring every state sequence, for a few steps only."""
    decisions = []
    for s in range(depth, len(samples)):
        best = None
        for states in itertools.product(range(4), repeat=s + 2):
            metric = sum(min(abs(samples[j] - levels[4 * states[j] + states[j + 1]]), 31)
                         for j in range(s + 1))
            key = (metric, states[::-1])
            if best is None or key < best:
                best = key
        decisions.append(best[1][depth])
    return decisions


# DECISION PATH AND OUTPUT

def output_word(t, block_decisions):
    word = 0
    for i in range(LANES):
        k, d = divmod(LANES * t + i, BLOCK_SYMBOLS)
        word |= block_decisions[k][d] << (2 * i)
    return word


def output_words_from_stream(decision_words, count):
    """Output words cut from the aligned stream of decision words, block after block."""
    stream = 0
    for k in range(len(decision_words)):
        for j, word in enumerate(decision_words[k]):
            stream |= word << (64 * (DECISION_WORDS * k + j))
    mask = (1 << (2 * LANES)) - 1
    return [(stream >> (2 * LANES * t)) & mask for t in range(count)]


def due_cycles(accept_cycles):
    return [cycle + L_OUT for cycle in accept_cycles[OUTPUT_LAG:]]


def run_model(words, accept_cycles, tile_levels=None):
    """Everything the core computes for a stream of accepted words."""
    tile_levels = tile_levels or [RESET_LEVELS] * TILES
    corrected = cancel_stream(words)
    stream = [y for samples in corrected for y in samples]
    outputs = max(0, len(words) - OUTPUT_LAG)
    block_count = (LANES * outputs - 1) // BLOCK_SYMBOLS + 1 if outputs else 0
    assert block_count <= blocks_complete(len(stream))

    block_words = []
    decision_words = []
    block_decisions = []
    for k in range(block_count):
        block_words.append(pack_block(block_samples(stream, k)))
        decisions = decide_block(unpack_block(block_words[k]), tile_levels[k % TILES])
        decision_words.append(pack_decisions(decisions))
        block_decisions.append(decisions)

    data = [output_word(t, block_decisions) for t in range(outputs)]
    return {
        "corrected": corrected,
        "block_words": block_words,
        "decision_words": decision_words,
        "outputs": list(zip(due_cycles(accept_cycles), data)),
    }


# CONFIGURATION RING

def top_segment(w1, w2, d1, d2, status=0):
    check_settings((w1, w2, d1, d2))
    assert 0 <= status < 16
    # status bit 36 is overflow, then underrun, late and refused at bit 39
    return (w1 & 63) | (w2 & 63) << 6 | d1 << 12 | d2 << 24 | status << 36


def tile_segment(levels):
    assert len(levels) == 16 and all(-32 <= value <= 31 for value in levels)
    return pack_fields(levels, 6)


def ring_encode(w1, w2, d1, d2, status, tile_levels):
    """Bits for ring_in, first shifted first, that leave every segment holding its fields."""
    assert len(tile_levels) == TILES
    chain = top_segment(w1, w2, d1, d2, status)
    for tile, levels in enumerate(tile_levels):
        chain |= tile_segment(levels) << (TOP_BITS + TILE_BITS * tile)
    return [(chain >> (RING_BITS - 1 - m)) & 1 for m in range(RING_BITS)]


def ring_decode(bits):
    """Fields from bits in shifting order, or from ring_out sampled before each shift."""
    assert len(bits) == RING_BITS and all(bit in (0, 1) for bit in bits)
    chain = 0
    for m, bit in enumerate(bits):
        chain |= bit << (RING_BITS - 1 - m)
    top = chain & ((1 << TOP_BITS) - 1)
    tile_levels = [unpack_fields(chain >> (TOP_BITS + TILE_BITS * tile), 16, 6, is_signed=True)
                   for tile in range(TILES)]
    return (signed(top, 6), signed(top >> 6, 6), (top >> 12) & 4095, (top >> 24) & 4095,
            (top >> 36) & 15, tile_levels)


def ring_shift(segments, ring_in):
    """One enabled ring_clk edge on bit lists, bit 0 first; returns ring_out before the edge."""
    ring_out = segments[-1][-1]
    carry = ring_in
    for segment in segments:
        outgoing = segment[-1]
        segment[1:] = segment[:-1]
        segment[0] = carry
        carry = outgoing
    return ring_out


# STIMULUS

def random_stream(count, seed, gap_rate, settings=RESET_SETTINGS, noise=2.5, tent_errors=0.02,
                  with_codes=False):
    """PAM4 symbols through a channel with two reflections at the programmed taps."""
    assert 0.0 <= gap_rate < 1.0
    rng = random.Random(seed)
    w1, w2, d1, d2 = settings
    symbols = count * LANES
    codes = [rng.randrange(4) for _ in range(symbols)]

    def true_level(n):
        return level(codes[n]) if n >= 0 else 0

    samples = []
    tent = []
    for n, code in enumerate(codes):
        echo = (w1 * true_level(n - d1) + w2 * true_level(n - d2)) / 8
        samples.append(sat6(round(8 * level(code) + echo + rng.gauss(0.0, noise))))
        if rng.random() < tent_errors:
            code = min(3, max(0, code + rng.choice((-1, 1))))
        tent.append(code)

    words = [Word(samples[LANES * t:LANES * (t + 1)], tent[LANES * t:LANES * (t + 1)], settings)
             for t in range(count)]
    if with_codes:
        return words, random_accept_cycles(count, rng, gap_rate), codes
    return words, random_accept_cycles(count, rng, gap_rate)


def random_accept_cycles(count, rng, gap_rate):
    """Cycles with an accepted word, counted from the first cycle of the stream."""
    cycles = []
    cycle = 0
    while len(cycles) < count:
        if rng.random() >= gap_rate:
            cycles.append(cycle)
        cycle += 1
    return cycles


def jittered_levels(seed, spread=2):
    rng = random.Random(seed ^ 0x5EED)
    return [tuple(value + rng.randint(-spread, spread) for value in RESET_LEVELS)
            for _ in range(TILES)]


# CASE FILES

def write_case(path, words, accept_cycles, tile_levels, outputs):
    lines = []
    first = words[0].settings if words else RESET_SETTINGS
    ring = ring_encode(*first, 0, tile_levels)
    lines.append("ring " + "".join(str(bit) for bit in ring))
    for tile, levels in enumerate(tile_levels):
        lines.append(f"levels {tile} " + " ".join(str(value) for value in levels))
    settings = None
    for word, cycle in zip(words, accept_cycles):
        if word.settings != settings:
            settings = word.settings
            lines.append("settings " + " ".join(str(value) for value in settings))
        lines.append(f"in {cycle} {pack_samples(word.samples):0150x} {pack_codes(word.codes):050x}")
    for cycle, data in outputs:
        lines.append(f"out {cycle} {data:050x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_case(path):
    words = []
    accept_cycles = []
    tile_levels = [RESET_LEVELS] * TILES
    settings = RESET_SETTINGS
    outputs = []
    ring = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "ring":
                ring = [int(bit) for bit in fields[1]]
            elif kind == "levels":
                assert not words, f"line {number}: levels after the first input word"
                tile_levels[int(fields[1])] = tuple(int(value) for value in fields[2:18])
            elif kind == "settings":
                settings = tuple(int(value) for value in fields[1:5])
                check_settings(settings)
            elif kind == "in":
                accept_cycles.append(int(fields[1]))
                words.append(Word(unpack_samples(int(fields[2], 16)),
                                  unpack_codes(int(fields[3], 16)), settings))
            elif kind == "out":
                outputs.append((int(fields[1]), int(fields[2], 16)))
            else:
                raise ValueError(f"{path}:{number}: unknown line kind {kind}")
    if ring is not None:
        first = words[0].settings if words else settings
        w1, w2, d1, d2, _, levels = ring_decode(ring)
        assert (w1, w2, d1, d2) == tuple(first), "ring line disagrees with the first settings"
        assert [tuple(value) for value in levels] == [tuple(value) for value in tile_levels], \
            "ring line disagrees with the levels lines"
    return words, accept_cycles, tile_levels, outputs


# SELF-TEST

def random_settings(rng):
    return (rng.randint(-32, 31), rng.randint(-32, 31), rng.randrange(4096), rng.randrange(4096))


def check_canceller_values():
    cases = [
        ((0, 4, 1, 0, 0), 0),       # -0.5 rounds up to 0
        ((0, -4, 1, 0, 0), 1),      # +0.5 rounds up to 1
        ((0, 12, 1, 0, 0), -1),     # -1.5 rounds up to -1
        ((0, 20, 1, 0, 0), -2),     # -2.5 rounds up to -2
        ((5, 3, 1, 0, 0), 5),       # 4.625
        ((31, -32, 3, -32, 3), 31),
        ((-32, 31, 3, 31, 3), -32),
        ((-32, -32, -3, 0, 0), -32),
        ((31, -4, 1, 0, 0), 31),    # 31.5 rounds to 32 and clips
        ((-32, 4, 1, 0, 0), -32),   # -32.5 rounds up to -32
        ((10, 0, 3, 0, -3), 10),
    ]
    for (x, w1, a1, w2, a2), expected in cases:
        got = correct(x, w1, a1, w2, a2)
        assert got == expected, f"correct{(x, w1, a1, w2, a2)} = {got}, expected {expected}"
    return f"{len(cases)} spot values"


def check_canceller_symbols(rng, words=120, changes=12):
    """The two-word window form against the formula written per symbol number."""
    settings = random_settings(rng)
    stream = []
    change_words = set(rng.sample(range(1, words), changes))
    for t in range(words):
        close = False
        if t in change_words:
            w1, w2, d1, d2 = random_settings(rng)
            if rng.random() < 0.5:
                d1 = settings[2] + rng.choice((-1, 1)) * rng.randint(0, 150)
                d1 = min(4095, max(0, d1))
            settings = (w1, w2, d1, d2)
            close = rng.random() < 0.5
        stream.append(Word([rng.randint(-32, 31) for _ in range(LANES)],
                           [rng.randrange(4) for _ in range(LANES)], settings, close))
    got = cancel_stream(stream)

    tent = [code for word in stream for code in word.codes]
    q_changes = 0
    for t, word in enumerate(stream):
        w1, w2, d1, d2 = word.settings
        terms = []
        for tap, delay in enumerate((d1, d2)):
            q_changed = t > 0 and stream[t - 1].settings[2 + tap] // LANES != delay // LANES
            q_changes += q_changed
            lanes = []
            for i in range(LANES):
                source = LANES * t + i - delay
                blanked = q_changed and word.close_after_commit and i < delay % LANES
                lanes.append(level(tent[source]) if source >= 0 and not blanked else 0)
            terms.append(lanes)
        expected = [correct(x, w1, a1, w2, a2) for x, a1, a2 in zip(word.samples, *terms)]
        assert got[t] == expected, f"word {t} settings {word.settings}"
    return f"{words} words, {q_changes} changes of q"


def check_branch_values():
    levels = [31, -32, 0, 30] + [0] * 12
    cases = [(-32, 0, 31), (31, 1, 31), (-1, 3, 31), (0, 3, 30), (0, 2, 0), (5, 2, 5), (-5, 2, 5)]
    for y, index, expected in cases:
        got = branch_table(levels)[y + 32][index]
        assert got == expected, f"BM for y {y}, level {levels[index]}: {got}, not {expected}"
    return f"{len(cases)} spot values"


def tie_prone_block(rng, steps):
    choice = rng.randrange(3)
    if choice == 0:
        levels = [rng.choice((-8, 0, 8)) for _ in range(16)]
        samples = [rng.choice((-8, -4, 0, 4, 8)) for _ in range(steps)]
    elif choice == 1:
        levels = [rng.choice((-32, 31)) for _ in range(16)]
        samples = [rng.choice((-32, 31, 0)) for _ in range(steps)]
    else:
        levels = [rng.randint(-32, 31) for _ in range(16)]
        samples = [rng.randint(-32, 31) for _ in range(steps)]
    return samples, levels


def check_engine_exhaustive(rng, trials=12):
    for trial in range(trials):
        depth = rng.choice((2, 3))
        samples, levels = tie_prone_block(rng, depth + 4)
        got = run_trellis(samples, levels, depth, check_spread=True)
        expected = viterbi_exhaustive(samples, levels, depth)
        assert got == expected, f"trial {trial}: {got} != {expected} for {samples} {levels}"
        assert viterbi_paths(samples, levels, depth) == expected, f"trial {trial}: path reference"
    return f"{trials} short blocks"


def check_engine_paths(rng, blocks=24):
    for block in range(blocks):
        samples, levels = tie_prone_block(rng, STEPS)
        got = decide_block(samples, levels, check_spread=True)
        expected = viterbi_paths(samples, levels, DEPTH)[WARMUP:WARMUP + BLOCK_SYMBOLS]
        assert len(got) == BLOCK_SYMBOLS
        assert got == expected, f"block {block}"
        assert unpack_decisions(pack_decisions(got)) == got
    return f"{blocks} full blocks"


def check_clean_block():
    rng = random.Random(7)
    codes = [rng.randrange(4) for _ in range(STEPS)]
    samples = [8 * level(code) for code in codes]
    assert decide_block(samples, RESET_LEVELS) == codes[WARMUP:WARMUP + BLOCK_SYMBOLS]
    return "noise-free block decided exactly"


def check_blocks(rng, words=400):
    decided = {}
    for k in range(blocks_complete(LANES * words)):
        for d in range(BLOCK_SYMBOLS):
            n = BLOCK_SYMBOLS * k + d
            assert n not in decided, f"symbol {n} decided twice"
            decided[n] = k
        assert block_first_symbol(k) % 10 in (8, 2, 6, 0, 4)
        route = block_route(k)
        assert route["tile"] == route["column"] + 4 * (route["column_block"] % 2)
        assert route["engine"] == (route["column_block"] // 2) % ENGINES
    last = max(decided)
    assert sorted(decided) == list(range(last + 1)), "a symbol is never decided"

    stream = [rng.randint(-32, 31) for _ in range(LANES * words)]
    cut = {}
    for t in range(words):
        per_column = {}
        for k, w in completed_block_words(t):
            assert (k, w) not in cut, f"block word {k}.{w} cut twice"
            cut[(k, w)] = t
            per_column.setdefault(k % COLUMNS, set()).add(k)
        assert all(len(blocks) == 1 for blocks in per_column.values()), f"word {t}: {per_column}"
        open_blocks = {k for k, w in cut if cut.get((k, BLOCK_WORDS - 1)) is None}
        assert len(open_blocks) <= 2, f"word {t}: open blocks {sorted(open_blocks)}"

    for k in range(blocks_complete(len(stream))):
        samples = block_samples(stream, k)
        packed = pack_block(samples)
        assert all(word < 1 << 60 for word in packed)
        assert packed[BLOCK_WORDS - 1] >> 48 == 0
        assert unpack_block(packed) == samples
        assert all(cut[(k, w)] == block_word_input(k, w) for w in range(BLOCK_WORDS))
    assert block_samples(stream, 0)[:WARMUP] == [0] * WARMUP
    return f"{last + 1} symbols, {len(cut)} block words"


def check_output(rng, words=60, gap_rate=0.3):
    stream, accept = random_stream(words, rng.randrange(1 << 30), gap_rate,
                                   random_settings(rng))
    result = run_model(stream, accept, jittered_levels(rng.randrange(1 << 30)))
    outputs = result["outputs"]
    assert len(outputs) == words - OUTPUT_LAG
    from_stream = output_words_from_stream(result["decision_words"], len(outputs))
    assert [data for _, data in outputs] == from_stream
    for t, (cycle, _) in enumerate(outputs):
        assert cycle == accept[t + OUTPUT_LAG] + L_OUT
        last_block = (LANES * t + LANES - 1) // BLOCK_SYMBOLS
        assert block_last_symbol(last_block) <= LANES * (t + OUTPUT_LAG) + LANES - 1
    assert [cycle for cycle, _ in run_model(stream, list(range(words)))["outputs"]] == \
        [t + OUTPUT_LAG + L_OUT for t in range(len(outputs))]
    return f"{len(outputs)} output words"


def check_end_to_end(rng, words=80):
    """A noise-free stream with exact tentative decisions comes out unchanged.

    Each tile gets the ideal levels in its own code order, so a block decided in the
    wrong tile shows up as codes mapped through the wrong permutation.
    """
    settings = (rng.randint(-16, 16), rng.randint(-16, 16),
                rng.randint(32, 600), rng.randint(32, 4095))
    stream, accept, codes = random_stream(words, rng.randrange(1 << 30), 0.1, settings,
                                          noise=0.0, tent_errors=0.0, with_codes=True)
    orders = [rng.sample(range(4), 4) for _ in range(TILES)]
    tile_levels = [[8 * level(order[c]) for p in range(4) for c in range(4)] for order in orders]
    outputs = run_model(stream, accept, tile_levels)["outputs"]
    for t, (_, data) in enumerate(outputs):
        expected = []
        for n in range(LANES * t, LANES * (t + 1)):
            order = orders[(n // BLOCK_SYMBOLS) % TILES]
            expected.append(order.index(codes[n]))
        assert data == pack_codes(expected), f"word {t} with {settings}"
    return f"{len(outputs)} output words with settings {settings}"


def check_ring(rng, trials=20):
    assert ring_decode(ring_encode(*RESET_SETTINGS, 0, [RESET_LEVELS] * TILES))[4] == 0
    for trial in range(trials):
        settings = random_settings(rng)
        status = rng.randrange(16)
        tile_levels = [[rng.randint(-32, 31) for _ in range(16)] for _ in range(TILES)]
        bits = ring_encode(*settings, status, tile_levels)
        assert len(bits) == RING_BITS
        assert ring_decode(bits) == (*settings, status, tile_levels), f"trial {trial}"

        segments = [[0] * TOP_BITS] + [[0] * TILE_BITS for _ in range(TILES)]
        for bit in bits:
            ring_shift(segments, bit)
        assert segments[0] == [(top_segment(*settings, status) >> b) & 1 for b in range(TOP_BITS)]
        for tile in range(TILES):
            expected = tile_segment(tile_levels[tile])
            assert segments[1 + tile] == [(expected >> b) & 1 for b in range(TILE_BITS)]
        assert segments[-1][-1] == bits[0], "first bit shifted in is not on ring_out"

        read_back = [ring_shift(segments, rng.randrange(2)) for _ in range(RING_BITS)]
        assert ring_decode(read_back) == (*settings, status, tile_levels)
    return f"{trials} round trips through the shift chain"


def check_case_file(rng, path=None):
    if path is None:
        with tempfile.TemporaryDirectory() as folder:
            return check_case_file(rng, f"{folder}/case.txt")
    stream, accept = random_stream(12, rng.randrange(1 << 30), 0.2, random_settings(rng))
    stream[7] = stream[7]._replace(settings=random_settings(rng))
    tile_levels = jittered_levels(3)
    outputs = run_model(stream, accept, tile_levels)["outputs"]
    write_case(path, stream, accept, tile_levels, outputs)
    words, cycles, levels, expected = read_case(path)
    assert words == stream and cycles == accept and expected == outputs
    assert run_model(words, cycles, levels)["outputs"] == outputs
    return "write and read back"


def self_test(seed):
    rng = random.Random(seed)
    checks = [
        ("canceller values", check_canceller_values),
        ("canceller against symbol form", lambda: check_canceller_symbols(rng)),
        ("branch metric values", check_branch_values),
        ("engine against exhaustive search", lambda: check_engine_exhaustive(rng)),
        ("engine against path survivors", lambda: check_engine_paths(rng)),
        ("engine on a clean block", check_clean_block),
        ("block cutting and coverage", lambda: check_blocks(rng)),
        ("output words and timing", lambda: check_output(rng)),
        ("end to end on a clean stream", lambda: check_end_to_end(rng)),
        ("ring encode and decode", lambda: check_ring(rng)),
        ("case file", lambda: check_case_file(rng)),
    ]
    failures = 0
    for name, check in checks:
        start = time.time()
        try:
            detail = check()
            print(f"PASS {name}: {detail} ({time.time() - start:.1f} s)")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(checks) - failures} passed, {failures} failed")
    return failures == 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gap-rate", type=float, default=0.0,
                        help="chance that a cycle carries no input word")
    parser.add_argument("--w1", type=int, default=RESET_SETTINGS[0])
    parser.add_argument("--w2", type=int, default=RESET_SETTINGS[1])
    parser.add_argument("--d1", type=int, default=RESET_SETTINGS[2])
    parser.add_argument("--d2", type=int, default=RESET_SETTINGS[3])
    parser.add_argument("--tile-levels", choices=("reset", "jitter"), default="reset",
                        help="reset levels in every tile, or levels moved by up to 2 per tile")
    parser.add_argument("--case", help="also write the stimulus and outputs to this case file")
    parser.add_argument("--replay", help="run the model on a case file and compare its out lines")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.seed) else 1

    if args.replay:
        words, accept, tile_levels, expected = read_case(args.replay)
    else:
        settings = (args.w1, args.w2, args.d1, args.d2)
        check_settings(settings)
        words, accept = random_stream(args.words, args.seed, args.gap_rate, settings)
        tile_levels = ([RESET_LEVELS] * TILES if args.tile_levels == "reset"
                       else jittered_levels(args.seed))
        expected = []

    outputs = run_model(words, accept, tile_levels)["outputs"]
    for cycle, data in outputs:
        print(f"{cycle} {data:050x}")
    if args.case:
        write_case(args.case, words, accept, tile_levels, outputs)

    if expected:
        mismatches = [(t, got, want) for t, (got, want) in enumerate(zip(outputs, expected))
                      if got != want]
        if len(expected) != len(outputs):
            print(f"case has {len(expected)} output words, model gives {len(outputs)}",
                  file=sys.stderr)
        for t, got, want in mismatches[:10]:
            print(f"word {t}: case {want[0]} {want[1]:050x}, model {got[0]} {got[1]:050x}",
                  file=sys.stderr)
        print(f"{len(expected) - len(mismatches)} matched, {len(mismatches)} mismatched",
              file=sys.stderr)
        return 1 if mismatches or len(expected) != len(outputs) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
