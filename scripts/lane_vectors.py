#!/usr/bin/env python3
# =============================================================================
# lane_vectors.py : reference vectors for the codec lane testbench
# =============================================================================

import argparse
import pathlib
import random

POSITIONS = 20
CHECKS = (8, 9, 18, 19)
DATA = tuple(p for p in range(POSITIONS) if p not in CHECKS)

OK, CORRECTED, UNCORRECTABLE = 0, 1, 2
CASE_CLEAN, CASE_ERASURE, CASE_ONE_ERROR, CASE_TWO_ERRORS, CASE_HIGH_DEVICE = range(5)

# -----------------------------------------------------------------------------
# Field arithmetic
# -----------------------------------------------------------------------------


def mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def power(a, n):
    result = 1
    while n:
        if n & 1:
            result = mul(result, a)
        a = mul(a, a)
        n >>= 1
    return result


def inv(a):
    return power(a, 254)


def locator(p):
    return power(2, p)


# -----------------------------------------------------------------------------
# Code
# -----------------------------------------------------------------------------


def syndromes(word):
    return [
        _xor_all(mul(word[p], power(locator(p), j)) for p in range(POSITIONS))
        for j in range(4)
    ]


def _xor_all(values):
    total = 0
    for v in values:
        total ^= v
    return total


def solve(columns, rhs):
    """Solve sum_c x_c * columns[c][j] = rhs[j] for all j; None if inconsistent."""
    unknowns = len(columns)
    rows = [[columns[c][j] for c in range(unknowns)] + [rhs[j]] for j in range(len(rhs))]
    pivot_row = 0
    for col in range(unknowns):
        pivot = next((r for r in range(pivot_row, len(rows)) if rows[r][col]), None)
        if pivot is None:
            return None
        rows[pivot_row], rows[pivot] = rows[pivot], rows[pivot_row]
        scale = inv(rows[pivot_row][col])
        rows[pivot_row] = [mul(scale, x) for x in rows[pivot_row]]
        for r in range(len(rows)):
            if r != pivot_row and rows[r][col]:
                factor = rows[r][col]
                rows[r] = [x ^ mul(factor, y) for x, y in zip(rows[r], rows[pivot_row])]
        pivot_row += 1
    if any(rows[r][unknowns] for r in range(pivot_row, len(rows))):
        return None
    return [rows[c][unknowns] for c in range(unknowns)]


def column(p):
    return [power(locator(p), j) for j in range(4)]


def encode(data):
    word = [0] * POSITIONS
    for p, symbol in zip(DATA, data):
        word[p] = symbol
    checks = solve([column(q) for q in CHECKS], syndromes(word))
    for q, symbol in zip(CHECKS, checks):
        word[q] = symbol
    assert syndromes(word) == [0, 0, 0, 0]
    return word


# Tries every error pattern that the code can explain, rather than following
# the lane's Forney steps, so that the two are independent.
def decode(word, device):
    device = min(device, 9)
    erased = (device, 10 + device)
    syndrome = syndromes(word)
    values = solve([column(p) for p in erased], syndrome)
    if values is not None:
        return OK, _apply(word, dict(zip(erased, values)))

    found = []
    for p in range(POSITIONS):
        if p in erased:
            continue
        values = solve([column(q) for q in erased + (p,)], syndrome)
        if values is not None and values[2]:
            found.append(dict(zip(erased + (p,), values)))
    assert len(found) <= 1
    if found:
        return CORRECTED, _apply(word, found[0])
    return UNCORRECTABLE, list(word)


def _apply(word, errors):
    fixed = list(word)
    for p, value in errors.items():
        fixed[p] ^= value
    return fixed


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------


def pack(symbols):
    value = 0
    for index, symbol in enumerate(symbols):
        value |= symbol << (8 * index)
    return value


# One hex line, most significant field first: case (8), device (8), status (8),
# received word (160), decoded data (128), codeword (160). A line of all ones
# ends the file.
def record(case, device, received, codeword):
    status, decoded = decode(received, device)
    if case in (CASE_CLEAN, CASE_ERASURE):
        assert status == OK and decoded == codeword
    if case == CASE_ONE_ERROR:
        assert status == CORRECTED and decoded == codeword
    if case == CASE_TWO_ERRORS:
        assert status != OK
    data = pack(decoded[p] for p in DATA)
    return (
        f"{case:02X}{device:02X}{status:02X}"
        f"{pack(received):040X}{data:032X}{pack(codeword):040X}"
    )


def corrupt(codeword, errors):
    received = list(codeword)
    for p, value in errors.items():
        received[p] ^= value
    return received


def records(rng):
    def random_codeword():
        return encode([rng.randrange(256) for _ in DATA])

    def nonzero():
        return rng.randrange(1, 256)

    lines = []

    patterns = [[0] * 16, [0xFF] * 16]
    patterns += [[1 << (bit % 8) if k == bit // 8 else 0 for k in range(16)] for bit in range(128)]
    for data in patterns:
        codeword = encode(data)
        lines.append(record(CASE_CLEAN, rng.randrange(10), codeword, codeword))
    for _ in range(40):
        codeword = random_codeword()
        lines.append(record(CASE_CLEAN, rng.randrange(10), codeword, codeword))

    for device in range(10):
        for _ in range(20):
            codeword = random_codeword()
            errors = {device: rng.randrange(256), 10 + device: rng.randrange(256)}
            lines.append(record(CASE_ERASURE, device, corrupt(codeword, errors), codeword))

    for device in range(10):
        for p in range(POSITIONS):
            if p in (device, 10 + device):
                continue
            for _ in range(2):
                codeword = random_codeword()
                errors = {device: rng.randrange(256), 10 + device: rng.randrange(256), p: nonzero()}
                lines.append(record(CASE_ONE_ERROR, device, corrupt(codeword, errors), codeword))

    for _ in range(600):
        device = rng.randrange(10)
        others = [p for p in range(POSITIONS) if p not in (device, 10 + device)]
        first, second = rng.sample(others, 2)
        codeword = random_codeword()
        errors = {device: rng.randrange(256), 10 + device: rng.randrange(256), first: nonzero(), second: nonzero()}
        lines.append(record(CASE_TWO_ERRORS, device, corrupt(codeword, errors), codeword))

    for device in range(10, 16):
        for extra in (None, 3, 12):
            codeword = random_codeword()
            errors = {9: rng.randrange(256), 19: rng.randrange(256)}
            if extra is not None:
                errors[extra] = nonzero()
            lines.append(record(CASE_HIGH_DEVICE, device, corrupt(codeword, errors), codeword))

    order = list(range(len(lines)))
    rng.shuffle(order)
    return [lines[i] for i in order] + ["F" * 118]


def main():
    parser = argparse.ArgumentParser(description="Write the codec lane test vectors.")
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "lane_vectors.hex"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    header = f"// Generated by scripts/lane_vectors.py --seed {args.seed}; edit the script, not this file"
    args.output.write_text("\n".join([header] + records(random.Random(args.seed))) + "\n")


if __name__ == "__main__":
    main()
