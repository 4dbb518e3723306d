#!/usr/bin/env python3
# ==============================================================================
# gldpc_code.py    Fixed GLDPC code tables, structure and self-check
# ==============================================================================

import hashlib
import os
import pathlib
import sys

import numpy as np

# ==============================================================================
# Sizes
# ==============================================================================

LAYERS        = 16
LANES         = 16
POSITIONS     = 128
BANKS         = 4
COLUMNS       = 1024
CIRCULANT     = 16
BITS          = COLUMNS * CIRCULANT
SUBCODES      = LAYERS * LANES
CHECKS        = 8
SYNDROME_BITS = 7

# ==============================================================================
# Construction tables
# ==============================================================================

DELTA = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 3)
GAMMA = (1, 1, 1, 1, 1, 1, 1, 1, 1, 1,  1,  1,  1,  1,  1, 2)

ORDER = (
    ("G", 10), ("G",  1), ("G", 14), ("G",  6), ("H", 12), ("H",  0), ("H",  7), ("G",  4),
    ("H", 14), ("G",  2), ("G", 13), ("G",  0), ("H",  2), ("H",  6), ("H",  8), ("H", 15),
    ("G", 15), ("G",  3), ("G",  5), ("G",  8), ("H",  4), ("H", 13), ("H",  3), ("H",  9),
    ("H", 10), ("H", 11), ("H",  5), ("G",  9), ("H",  1), ("G",  7), ("G", 11), ("G", 12),
)

SLOT_OF = {entry: j for j, entry in enumerate(ORDER)}


# ==============================================================================
# Column, shift, bank and previous visit
# ==============================================================================

def home_layer(c):
    return c >> 6


def guest_layer(c):
    return (home_layer(c) + DELTA[(c >> 2) & 15]) % LAYERS


def column(L, q):
    j, m = divmod(q, 4)
    role, k = ORDER[j]
    if role == "H":
        h = L
    else:
        h = (L - DELTA[k]) % LAYERS
    return 64 * h + 4 * k + m


def shift(L, q):
    j, m = divmod(q, 4)
    role, k = ORDER[j]
    if role == "H":
        return k
    return (k + 4 * m + GAMMA[k]) % CIRCULANT


def bank(c):
    return c % BANKS


def address(c):
    return c // BANKS


def previous_visit(L, q):
    """Distance back to the column's previous layer, and its position there."""
    j, m = divmod(q, 4)
    role, k = ORDER[j]
    if role == "H":
        return 16 - DELTA[k], 4 * SLOT_OF[("G", k)] + m
    return DELTA[k], 4 * SLOT_OF[("H", k)] + m


# ==============================================================================
# Parity-check structure
# ==============================================================================

def subcode_bits():
    """Bit index of every (layer, lane, position), shape (16, 16, 128)."""
    table = np.zeros((LAYERS, LANES, POSITIONS), dtype=np.int64)
    for L in range(LAYERS):
        for q in range(POSITIONS):
            c = column(L, q)
            s = shift(L, q)
            for i in range(LANES):
                table[L, i, q] = CIRCULANT * c + (i + s) % CIRCULANT
    return table


SUBCODE_BITS = subcode_bits()
LAYER_COLUMNS = SUBCODE_BITS[:, 0, :] // CIRCULANT


def memberships():
    """Per bit: the two (subcode, position) pairs it belongs to, shape (16384, 2, 2)."""
    table = np.full((BITS, 2, 2), -1, dtype=np.int64)
    count = np.zeros(BITS, dtype=np.int64)
    for L in range(LAYERS):
        for i in range(LANES):
            for q in range(POSITIONS):
                b = SUBCODE_BITS[L, i, q]
                if count[b] < 2:
                    table[b, count[b]] = (16 * L + i, q)
                count[b] += 1
    return table, count


def parity_check_rows():
    """Rows of H packed into 64-bit words, shape (2048, 256); row 8s+b."""
    words = BITS // 64
    rows = np.zeros((SUBCODES * CHECKS, words), dtype=np.uint64)
    q = np.arange(POSITIONS)
    for L in range(LAYERS):
        for i in range(LANES):
            s = 16 * L + i
            bits = SUBCODE_BITS[L, i]
            for b in range(CHECKS):
                if b < SYNDROME_BITS:
                    selected = bits[(q >> b) & 1 == 1]
                else:
                    selected = bits
                np.bitwise_or.at(rows[CHECKS * s + b], selected >> 6,
                                 np.left_shift(np.uint64(1), (selected & 63).astype(np.uint64)))
    return rows


def syndrome_ok(word):
    """True when the 16384-bit word satisfies every subcode."""
    bits = np.asarray(word, dtype=np.int64)[SUBCODE_BITS]
    q = np.arange(POSITIONS)
    syndrome = np.bitwise_xor.reduce(np.where(bits == 1, q, 0), axis=2)
    parity = bits.sum(axis=2) & 1
    return bool(np.all(syndrome == 0) and np.all(parity == 0))


# ==============================================================================
# GF(2) elimination and encoder cache
# ==============================================================================

ROOT = pathlib.Path(__file__).resolve().parent.parent
CACHE = ROOT / "build" / "model"


def code_hash():
    return hashlib.sha256(pathlib.Path(__file__).read_bytes()).hexdigest()[:16]


def eliminate(rows):
    """Reduced row echelon form, pivots taken from the highest bit down."""
    rows = rows.copy()
    pivots = []
    rank = 0
    for b in range(BITS - 1, -1, -1):
        if rank == rows.shape[0]:
            break
        word, offset = divmod(b, 64)
        column_bits = (rows[rank:, word] >> np.uint64(offset)) & np.uint64(1)
        hits = np.flatnonzero(column_bits)
        if hits.size == 0:
            continue
        r = rank + hits[0]
        if r != rank:
            rows[[rank, r]] = rows[[r, rank]]
        pivot = rows[rank].copy()
        mask = ((rows[:, word] >> np.uint64(offset)) & np.uint64(1)).astype(bool)
        mask[rank] = False
        rows[mask] ^= pivot
        pivots.append(b)
        rank += 1
    return rows[:rank], np.array(pivots, dtype=np.int64)


def encoder_tables():
    """Reduced rows and pivot bits of H, cached under build/model/ by code hash."""
    path = CACHE / f"encoder_{code_hash()}.npz"
    if path.exists():
        data = np.load(path)
        return data["rows"], data["pivots"]
    rows, pivots = eliminate(parity_check_rows())
    CACHE.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(f"{path.stem}.{os.getpid()}.npz")
    np.savez(temporary, rows=rows, pivots=pivots)
    temporary.replace(path)
    return rows, pivots


def pack(word):
    return np.packbits(np.asarray(word, dtype=np.uint8), bitorder="little").view(np.uint64)


def encode(information, tables=None):
    """Systematic codeword: information bits on the non-pivot bits in ascending order."""
    rows, pivots = tables if tables is not None else encoder_tables()
    free = np.setdiff1d(np.arange(BITS), pivots)
    word = np.zeros(BITS, dtype=np.uint8)
    word[free] = information
    parity = np.bitwise_count(rows & pack(word)[None, :]).sum(axis=1) & 1
    word[pivots] = parity
    return word


# ==============================================================================
# Self-check
# ==============================================================================

def self_check():
    """List of (name, passed, detail) for the code's construction rules."""
    results = []

    # two layers a column
    layers_of = [set() for _ in range(COLUMNS)]
    for L in range(LAYERS):
        for q in range(POSITIONS):
            layers_of[column(L, q)].add(L)
    two = all(len(s) == 2 for s in layers_of)
    expected = all(layers_of[c] == {home_layer(c), guest_layer(c)} for c in range(COLUMNS))
    results.append(("every column in exactly two layers", two and expected,
                    f"{sum(len(s) == 2 for s in layers_of)} of {COLUMNS}"))

    # distinct columns a layer
    distinct = [len(set(LAYER_COLUMNS[L])) for L in range(LAYERS)]
    results.append(("128 distinct columns a layer", all(d == POSITIONS for d in distinct),
                    f"min {min(distinct)}"))

    # bank rules
    bank_rule = all(bank(column(L, q)) == q % 4 for L in range(LAYERS) for q in range(POSITIONS))
    results.append(("bank(q) = q mod 4", bank_rule, ""))
    group_rule = all(sorted(bank(4 * a + m) for m in range(4)) == [0, 1, 2, 3]
                     and len({address(4 * a + m) for m in range(4)}) == 1
                     for a in range(COLUMNS // 4))
    results.append(("columns 4a..4a+3 in four banks at one address", group_rule, ""))

    # previous visit
    visit_rule = True
    distances = set()
    for L in range(LAYERS):
        for q in range(POSITIONS):
            d, p = previous_visit(L, q)
            distances.add(d)
            visit_rule &= column((L - d) % LAYERS, p) == column(L, q)
            visit_rule &= all(column((L - e) % LAYERS, r) != column(L, q)
                              for e in range(1, d) for r in range(POSITIONS))
    results.append(("previous visit table", visit_rule, f"distances {sorted(distances)}"))

    # subcode membership
    table, count = memberships()
    results.append(("every bit in exactly two subcodes", bool(np.all(count == 2)),
                    f"counts {int(count.min())}..{int(count.max())}"))
    pairs = table[:, 0, 0] * SUBCODES + table[:, 1, 0]
    unique_pairs = np.unique(pairs).size
    results.append(("no two bits share two subcodes", unique_pairs == BITS,
                    f"{unique_pairs} distinct subcode pairs"))

    # rank
    rows, pivots = encoder_tables()
    rank = int(pivots.size)
    results.append(("rank of H over GF(2)", True,
                    f"{rank} of {SUBCODES * CHECKS} rows, rate {(BITS - rank) / BITS:.6f}"
                    f" ({BITS - rank} information bits, nominal 7/8 = {BITS * 7 // 8})"))
    return results


def main():
    failed = 0
    for name, passed, detail in self_check():
        print(f"{'PASS' if passed else 'FAIL'}  {name:48s} {detail}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
