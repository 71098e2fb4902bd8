import argparse
import itertools
import sys
from collections import namedtuple

import numpy as np

# FIELD

PRIMITIVE = 0x11D
N = 256
BCH_LENGTH = 255
CHECK_BITS = 16
INFO = 239

EXP = np.zeros(512, dtype=np.int64)
LOG = np.zeros(256, dtype=np.int64)
_x = 1
for _m in range(255):
    EXP[_m] = _x
    LOG[_x] = _m
    _x <<= 1
    if _x & 0x100:
        _x ^= PRIMITIVE
EXP[255:510] = EXP[0:255]
del _x, _m


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return int(EXP[(LOG[a] - LOG[b]) % 255])


def gf_pow(a, e):
    if a == 0:
        return 0 if e else 1
    return int(EXP[(LOG[a] * e) % 255])


def trace(x):
    total = 0
    for _ in range(8):
        total ^= x
        x = gf_mul(x, x)
    return total


# One root of y^2 + y = c, indexed by c, valid only where Tr(c) = 0.
QUADRATIC_ROOT = np.zeros(256, dtype=np.int64)
for _y in range(255, -1, -1):
    QUADRATIC_ROOT[gf_mul(_y, _y) ^ _y] = _y
del _y

# GENERATOR AND ENCODER


def _minimal_polynomial(exponent):
    coset = []
    e = exponent % 255
    while e not in coset:
        coset.append(e)
        e = (2 * e) % 255
    poly = [1]
    for e in coset:
        root = int(EXP[e])
        shifted = [0] + poly
        scaled = [gf_mul(root, c) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    assert all(c in (0, 1) for c in poly)
    return poly


def _poly_mul_gf2(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                out[i + j] ^= y
    return out


GENERATOR = _poly_mul_gf2(_minimal_polynomial(1), _minimal_polynomial(3))
assert len(GENERATOR) == CHECK_BITS + 1


def _remainder_matrix():
    # Row m - 16 holds x^m mod g(x) for the information position m.
    rows = np.zeros((INFO, CHECK_BITS), dtype=np.int64)
    state = [0] * CHECK_BITS
    state[0] = 1
    for m in range(BCH_LENGTH):
        if m >= CHECK_BITS:
            rows[m - CHECK_BITS] = state
        top = state[-1]
        state = [0] + state[:-1]
        if top:
            state = [s ^ g for s, g in zip(state, GENERATOR[:CHECK_BITS])]
    return rows


REMAINDER = _remainder_matrix()


def encode_word(info):
    """Encode 239 information bits (positions 16..254) into 256-bit codewords.

    Accepts shape (239,) or (k, 239) and returns (256,) or (k, 256).
    """
    info = np.asarray(info, dtype=np.int64)
    single = info.ndim == 1
    info = np.atleast_2d(info)
    words = np.zeros((info.shape[0], N), dtype=np.uint8)
    words[:, CHECK_BITS:BCH_LENGTH] = info
    words[:, :CHECK_BITS] = (info @ REMAINDER) & 1
    words[:, BCH_LENGTH] = words[:, :BCH_LENGTH].sum(axis=1) & 1
    return words[0] if single else words


def encode(info):
    """Encode a 239 x 239 information array into a 256 x 256 frame."""
    info = np.asarray(info, dtype=np.uint8)
    if info.shape != (INFO, INFO):
        raise ValueError("information must be 239 x 239")
    frame = np.zeros((N, N), dtype=np.uint8)
    frame[CHECK_BITS:BCH_LENGTH, :] = encode_word(info)
    frame[:, :] = encode_word(frame[CHECK_BITS:BCH_LENGTH, :].T).T
    return frame


# SYNDROMES

_SYNDROME_MATRIX = np.zeros((BCH_LENGTH, 16), dtype=np.int64)
for _m in range(BCH_LENGTH):
    for _b in range(8):
        _SYNDROME_MATRIX[_m, _b] = (int(EXP[_m]) >> _b) & 1
        _SYNDROME_MATRIX[_m, 8 + _b] = (int(EXP[(3 * _m) % 255]) >> _b) & 1
del _m, _b
_BIT_WEIGHTS = 1 << np.arange(8, dtype=np.int64)


def syndromes(words):
    """S1, S3 and p of each row of a (k, 256) bit array."""
    words = np.atleast_2d(np.asarray(words)).astype(np.int64)
    bits = (words[:, :BCH_LENGTH] @ _SYNDROME_MATRIX) & 1
    s1 = bits[:, :8] @ _BIT_WEIGHTS
    s3 = bits[:, 8:] @ _BIT_WEIGHTS
    parity = words.sum(axis=1) & 1
    return s1, s3, parity


# COMPONENT DECODER

# Table rows, in the order of the decoding table of the slice specification.
NONE, FLIP_PARITY, FAIL_S1_ZERO, SINGLE, SINGLE_AND_PARITY, DOUBLE, FAIL_TRACE, FAIL_ODD = range(1, 9)
TABLE_ROWS = {
    NONE: "none",
    FLIP_PARITY: "flip 255",
    FAIL_S1_ZERO: "fail, S1 = 0, S3 != 0",
    SINGLE: "flip log S1",
    SINGLE_AND_PARITY: "flip log S1 and 255",
    DOUBLE: "flip log X1 and log X2",
    FAIL_TRACE: "fail, Tr(c) = 1",
    FAIL_ODD: "fail, p = 1",
}

Action = namedtuple("Action", "row positions failed")


def decode_syndrome(s1, s3, parity):
    """Apply the decoding table; returns Action(table row, flipped positions, failed)."""
    s1, s3, parity = int(s1), int(s3), int(parity)
    if s1 == 0:
        if s3 != 0:
            return Action(FAIL_S1_ZERO, (), True)
        if parity:
            return Action(FLIP_PARITY, (255,), False)
        return Action(NONE, (), False)
    cube = gf_pow(s1, 3)
    if s3 == cube:
        if parity:
            return Action(SINGLE, (int(LOG[s1]),), False)
        return Action(SINGLE_AND_PARITY, (int(LOG[s1]), 255), False)
    if parity:
        return Action(FAIL_ODD, (), True)
    c = gf_div(s3, cube) ^ 1
    if trace(c):
        return Action(FAIL_TRACE, (), True)
    y = int(QUADRATIC_ROOT[c])
    first = int(LOG[gf_mul(s1, y)])
    second = int(LOG[gf_mul(s1, y ^ 1)])
    return Action(DOUBLE, tuple(sorted((first, second))), False)


def decode_word(word):
    """Decode one 256-bit codeword by the table."""
    s1, s3, parity = syndromes(word)
    return decode_syndrome(s1[0], s3[0], parity[0])


def is_codeword_frame(frame):
    """True when every row and every column has S1 = S3 = p = 0."""
    frame = np.asarray(frame)
    for words in (frame, frame.T):
        s1, s3, parity = syndromes(words)
        if (s1 | s3 | parity).any():
            return False
    return True


# FRAME DECODER

BUDGET = 1740
DRAIN = 24
GROUPS = 128
ROW, COLUMN = 0, 1
DIRECTIONS = ("row", "column")
STOP_CODES = {"converged": 0, "limit": 1, "budget": 2, "stall": 3}


def reads_per_pass(engines):
    if engines not in (4, 8):
        raise ValueError("engines must be 4 or 8")
    return 1024 // engines


def decode_pass(frame, direction):
    """Run one pass in place; returns flips, failed bitmap, groups written and table-row counts."""
    words = frame if direction == ROW else frame.T
    s1, s3, parity = syndromes(words)
    failed = np.zeros(N, dtype=bool)
    changed = np.zeros((N, N), dtype=bool)
    counts = dict.fromkeys(TABLE_ROWS, 0)
    counts[NONE] = N
    flips = 0
    for index in np.flatnonzero(s1 | s3 | parity):
        action = decode_syndrome(s1[index], s3[index], parity[index])
        counts[NONE] -= 1
        counts[action.row] += 1
        if action.failed:
            failed[index] = True
        for position in action.positions:
            words[index, position] ^= 1
            changed[index, position] = True
            flips += 1
    # Set t, group k: codewords 8t..8t+7, positions 64k..64k+63.
    written = int(changed.reshape(32, 8, 4, 64).any(axis=(1, 3)).sum())
    return flips, failed, written, counts


def status_word(corrected, passes, retries, stop):
    code = STOP_CODES[stop]
    return ((corrected & 0x1FFF)
            | (passes & 0xF) << 13
            | (retries & 0x7) << 17
            | code << 20
            | (1 if code else 0) << 22)


def decode_frame(frame, iteration_limit=8, retry_limit=2, engines=8):
    """Decode a received frame by the decoding rules; returns (frame, status dict)."""
    reads = reads_per_pass(engines)
    worst_pass = reads + GROUPS + DRAIN
    limit = min(max(int(iteration_limit), 1), 15)
    retry_limit = min(max(int(retry_limit), 0), 7)
    work = np.array(frame, dtype=np.uint8, copy=True)

    remaining = BUDGET
    failed = [np.zeros(N, dtype=bool), np.zeros(N, dtype=bool)]
    had_pass = [False, False]
    direction = ROW
    passes = corrected = retries = 0
    row_flips = 0
    after_breaker = False
    trace_log = []

    while True:
        if remaining < worst_pass:
            stop = "budget"
            break

        flips, failed_now, written, counts = decode_pass(work, direction)
        cost = reads + written + DRAIN
        remaining -= cost
        passes += 1
        corrected += flips
        failed[direction] = failed_now
        had_pass[direction] = True
        trace_log.append({
            "event": "pass",
            "direction": DIRECTIONS[direction],
            "W": written,
            "cost": cost,
            "remaining": remaining,
            "flips": flips,
            "failed": int(failed_now.sum()),
            "actions": {TABLE_ROWS[row]: n for row, n in counts.items() if n},
        })

        other = 1 - direction
        clean = flips == 0 and not failed_now.any()
        if clean and ((had_pass[other] and not failed[other].any()) or after_breaker):
            stop = "converged"
            break
        after_breaker = False

        if passes >= 2 * limit:
            stop = "limit"
            break

        if direction == ROW:
            row_flips = flips
        elif row_flips + flips == 0:
            rows = np.flatnonzero(failed[ROW])
            columns = np.flatnonzero(failed[COLUMN])
            crossings = len(rows) * len(columns)
            eligible = (1 <= len(rows) <= 4 and 1 <= len(columns) <= 4
                        and retries < retry_limit
                        and remaining >= 3 * crossings + worst_pass)
            if not eligible:
                stop = "stall"
                break
            for r in rows:
                work[r, columns] ^= 1
            remaining -= 3 * crossings
            corrected += crossings
            retries += 1
            after_breaker = True
            trace_log.append({
                "event": "breaker",
                "rows": [int(r) for r in rows],
                "columns": [int(c) for c in columns],
                "flips": crossings,
                "cost": 3 * crossings,
                "remaining": remaining,
            })

        direction = other

    status = {
        "corrected": corrected,
        "passes": passes,
        "retries": retries,
        "stop": stop,
        "uncorrectable": stop != "converged",
        "remaining": remaining,
        "trace": trace_log,
    }
    status["word"] = status_word(corrected, passes, retries, stop)
    return work, status


# BEAT ORDER

BEATS = 2048


def frame_to_beats(frame):
    """Frame (256 x 256 bits) to 2048 32-bit beats in tile-row order."""
    frame = np.asarray(frame, dtype=np.uint32)
    tiles = frame.reshape(32, 8, 32, 8).transpose(0, 2, 1, 3)
    bits = tiles.reshape(BEATS, 32)
    return (bits << np.arange(32, dtype=np.uint32)).sum(axis=1, dtype=np.uint64).astype(np.uint32)


def beats_to_frame(beats):
    """2048 32-bit beats back to a 256 x 256 frame."""
    beats = np.asarray(beats, dtype=np.uint64)
    if beats.shape != (BEATS,):
        raise ValueError("a frame is 2048 beats")
    bits = ((beats[:, None] >> np.arange(32, dtype=np.uint64)) & 1).astype(np.uint8)
    tiles = bits.reshape(32, 32, 8, 8)
    return np.ascontiguousarray(tiles.transpose(0, 2, 1, 3).reshape(N, N))


# ERROR INJECTION


def random_errors(rng, rate):
    """Error mask with each bit set with probability rate."""
    return (rng.random((N, N)) < rate).astype(np.uint8)


def pattern_errors(positions):
    """Error mask from a list of (R, C)."""
    mask = np.zeros((N, N), dtype=np.uint8)
    for r, c in positions:
        mask[r, c] ^= 1
    return mask


def crossing(rows, columns):
    return [(r, c) for r in rows for c in columns]


def inject(frame, mask):
    return np.asarray(frame, dtype=np.uint8) ^ np.asarray(mask, dtype=np.uint8)


def random_info(rng):
    return rng.integers(0, 2, size=(INFO, INFO), dtype=np.uint8)


# CONSTRUCTED PATTERNS

SEARCH_LIMIT = 20000


def word_with_errors(positions):
    word = np.zeros(N, dtype=np.uint8)
    for m in positions:
        word[m] ^= 1
    return word


def weight_six_codeword(rng=None, avoid=()):
    """Six positions in 0..254 forming a BCH codeword (S1 = S3 = 0, even weight)."""
    rng = rng or np.random.default_rng(6)
    for _ in range(SEARCH_LIMIT):
        four = [int(m) for m in rng.choice(BCH_LENGTH, 4, replace=False)]
        if set(four) & set(avoid):
            continue
        action = decode_word(word_with_errors(four))
        if action.row != DOUBLE:
            continue
        six = four + list(action.positions)
        if len(set(six)) == 6 and not set(six) & set(avoid):
            return sorted(six)
    raise RuntimeError("no weight-6 codeword found")


def failing_set(size, rng, avoid=(), rows=None):
    """Positions whose error pattern the table fails on (any of the fail rows, or the given ones)."""
    rows = rows or (FAIL_S1_ZERO, FAIL_TRACE, FAIL_ODD)
    pool = [m for m in range(N) if m not in set(avoid)]
    for _ in range(SEARCH_LIMIT):
        chosen = sorted(int(m) for m in rng.choice(pool, size, replace=False))
        if decode_word(word_with_errors(chosen)).row in rows:
            return chosen
    raise RuntimeError("no failing pattern of %d positions found" % size)


def table_patterns():
    """One error pattern for every row of the decoding table."""
    s1_zero = [10, 40, int(LOG[EXP[10] ^ EXP[40]])]
    patterns = {
        NONE: [],
        FLIP_PARITY: [255],
        FAIL_S1_ZERO: sorted(s1_zero),
        SINGLE: [77],
        SINGLE_AND_PARITY: [130, 255],
        DOUBLE: [3, 201],
    }
    rng = np.random.default_rng(1)
    patterns[FAIL_TRACE] = failing_set(4, rng, rows=(FAIL_TRACE,))
    patterns[FAIL_ODD] = failing_set(3, rng, rows=(FAIL_ODD,))
    return patterns


# SELF-TEST


def _check(results, name, ok):
    results.append((name, bool(ok)))
    print(("PASS " if ok else "FAIL ") + name)


def selftest():
    results = []
    try:
        _selftest_checks(results)
    except Exception as error:  # a broken model may also fail by raising
        _check(results, "self-test ran to the end (%s: %s)" % (type(error).__name__, error), False)
    failures = [name for name, ok in results if not ok]
    print("%d checks, %d failed" % (len(results), len(failures)))
    return 0 if not failures else 1


def _selftest_checks(results):
    rng = np.random.default_rng(2024)

    # Encoder
    info = random_info(rng)
    frame = encode(info)
    _check(results, "encoded frame: every row and column clean", is_codeword_frame(frame))
    _check(results, "encoded frame: information at rows and columns 16 to 254",
           np.array_equal(frame[16:255, 16:255], info))
    zero = encode(np.zeros((INFO, INFO), dtype=np.uint8))
    _check(results, "all-zero information gives the all-zero frame", not zero.any())
    clean_out, clean_status = decode_frame(frame)
    _check(results, "clean frame converges in two passes with no flips",
           clean_status["stop"] == "converged" and clean_status["passes"] == 2
           and clean_status["corrected"] == 0 and np.array_equal(clean_out, frame))

    # Beat order
    beats = frame_to_beats(frame)
    _check(results, "beats round trip", np.array_equal(beats_to_frame(beats), frame))
    probe = pattern_errors([(0, 0), (3, 7), (4, 0), (9, 10)])
    probe_beats = frame_to_beats(probe)
    expected = np.zeros(BEATS, dtype=np.uint32)
    expected[0] = (1 << 0) | (1 << 31)
    expected[1] = 1 << 0
    expected[2 * (32 * 1 + 1)] = 1 << (8 * 1 + 2)
    _check(results, "beat and bit order of tiles", np.array_equal(probe_beats, expected))

    # Decoding table, every row
    codeword = encode_word(rng.integers(0, 2, INFO))
    for row, positions in table_patterns().items():
        action = decode_word(codeword ^ word_with_errors(positions))
        if row in (FAIL_S1_ZERO, FAIL_TRACE, FAIL_ODD):
            right = action.failed and action.positions == ()
        else:
            right = not action.failed and sorted(action.positions) == sorted(positions)
        _check(results, "table row %d (%s)" % (row, TABLE_ROWS[row]), action.row == row and right)

    # Every one- and two-error pattern over a sample of positions
    sample = sorted(set(range(0, 256, 5)) | {1, 254})
    wrong = 0
    for size in (1, 2):
        for positions in itertools.combinations(sample, size):
            action = decode_word(codeword ^ word_with_errors(positions))
            wrong += sorted(action.positions) != sorted(positions)
    _check(results, "one and two errors always corrected (sampled)", wrong == 0)

    # Up to two errors per row: fixed by the first pass
    errors = np.zeros((N, N), dtype=np.uint8)
    for r in range(N):
        for c in rng.choice(N, rng.integers(0, 3), replace=False):
            errors[r, c] = 1
    out, status = decode_frame(inject(frame, errors))
    first = status["trace"][0]
    _check(results, "two errors per row: one pass corrects, converged after the column pass",
           np.array_equal(out, frame) and first["flips"] == int(errors.sum())
           and first["failed"] == 0 and status["passes"] == 2
           and status["stop"] == "converged" and status["corrected"] == int(errors.sum()))

    # Weight-6 row pattern: first row pass is clean but must not converge
    six = weight_six_codeword(rng)
    action = decode_word(word_with_errors(six))
    _check(results, "weight-6 pattern is a codeword", action.row == NONE)
    out, status = decode_frame(inject(frame, pattern_errors([(100, c) for c in six])))
    first = status["trace"][0]
    _check(results, "weight-6 row: clean first pass does not converge",
           first["flips"] == 0 and first["failed"] == 0 and status["passes"] == 3
           and status["stop"] == "converged" and np.array_equal(out, frame))

    # Stall breaker on a 3 x 3 crossing
    cross = crossing([20, 90, 200], [5, 130, 250])
    out, status = decode_frame(inject(frame, pattern_errors(cross)))
    _check(results, "3 x 3 crossing: stall breaker repairs, clean row pass converges",
           np.array_equal(out, frame) and status["retries"] == 1 and status["passes"] == 3
           and status["stop"] == "converged" and status["corrected"] == 9
           and status["remaining"] == BUDGET - 3 * 152 - 27)
    out, status = decode_frame(inject(frame, pattern_errors(cross)), retry_limit=0)
    _check(results, "3 x 3 crossing, no retries: stall, flagged",
           status["stop"] == "stall" and status["passes"] == 2 and status["uncorrectable"]
           and status["word"] == (2 << 13 | 3 << 20 | 1 << 22))

    # Iteration limit and status word
    noisy = inject(frame, random_errors(np.random.default_rng(7), 2e-3))
    out, status = decode_frame(noisy, iteration_limit=1)
    _check(results, "iteration limit 1 stops after two passes",
           status["passes"] == 2 and status["stop"] in ("limit", "converged"))
    out, status = decode_frame(noisy)
    word = status["word"]
    _check(results, "status word fields",
           word & 0x1FFF == status["corrected"] and (word >> 13) & 0xF == status["passes"]
           and (word >> 20) & 3 == STOP_CODES[status["stop"]])
    _check(results, "2e-3 frame decodes to the encoded frame",
           status["stop"] == "converged" and np.array_equal(out, frame))

    # Four engines
    out, status = decode_frame(noisy, engines=4)
    _check(results, "four engines: pass costs use R = 256",
           all(p["cost"] == 256 + p["W"] + DRAIN for p in status["trace"] if p["event"] == "pass"))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Langkawi-PCD reference model")
    parser.add_argument("--selftest", action="store_true", help="run the self-checks")
    args = parser.parse_args(argv)
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
