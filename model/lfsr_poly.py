#!/usr/bin/env python3
"""LFSR polynomial choice and proof"""

import argparse
import math
import random
import sys
import time

import ccs_model

DEGREE = 64
ORDER = (1 << DEGREE) - 1
ORDER_FACTORS = (3, 5, 17, 257, 641, 65537, 6700417)
SEARCH_SEED = 1
DENSE_WEIGHTS = range(29, 38)
LAGS = 1024

SHORT_POLY = (1 << 30) | 0x53
SHORT_WIDTH = 30


# GF(2)[x] arithmetic on ints (bit k = coefficient of x^k)

def poly_degree(a):
    return a.bit_length() - 1


def poly_mod(a, p):
    degree = poly_degree(p)
    while a and poly_degree(a) >= degree:
        a ^= p << (poly_degree(a) - degree)
    return a


def poly_mulmod(a, b, p):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> poly_degree(p) & 1:
            a ^= p
    return result


def poly_powmod(a, exponent, p):
    result = 1
    a = poly_mod(a, p)
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, a, p)
        a = poly_mulmod(a, a, p)
        exponent >>= 1
    return result


def poly_gcd(a, b):
    while b:
        a, b = b, poly_mod(a, b)
    return a


def x_to_2_to_the(k, p):
    value = 2
    for _ in range(k):
        value = poly_mulmod(value, value, p)
    return value


# Primitivity proof

def is_prime(n):
    if n < 2:
        return False
    for d in range(2, math.isqrt(n) + 1):
        if n % d == 0:
            return False
    return True


def check_order_factors(log):
    product = math.prod(ORDER_FACTORS)
    log(f"factors of 2^64-1: {' * '.join(map(str, ORDER_FACTORS))} = {product:#x}")
    ok = product == ORDER
    for q in ORDER_FACTORS:
        prime = is_prime(q)
        ok = ok and prime
        log(f"  {q} prime by trial division: {prime}")
    log(f"  product equals 2^64-1: {product == ORDER}")
    return ok


def prove_primitive(p, log):
    """Return True when p is primitive, logging each step."""
    ok = True

    # Rabin test for degree 64, whose only prime divisor is 2
    x64 = x_to_2_to_the(DEGREE, p)
    step = x64 == 2
    log(f"  x^(2^64) mod p == x: {step}")
    ok = ok and step
    x32 = x_to_2_to_the(DEGREE // 2, p)
    common = poly_gcd(p, x32 ^ 2)
    step = common == 1
    log(f"  gcd(p, x^(2^32) - x) == 1: {step}")
    ok = ok and step
    log(f"  irreducible: {ok}")

    # Order of x must be exactly 2^64-1
    full = poly_powmod(2, ORDER, p)
    step = full == 1
    log(f"  x^(2^64-1) mod p == 1: {step}")
    ok = ok and step
    for q in ORDER_FACTORS:
        value = poly_powmod(2, ORDER // q, p)
        step = value != 1
        log(f"  x^((2^64-1)/{q}) mod p != 1: {step} ({value:#018x})")
        ok = ok and step
    return ok


def find_polynomial(log=lambda line: None):
    """Return the first dense primitive candidate from the fixed seed."""
    rng = random.Random(SEARCH_SEED)
    tried = 0
    while True:
        tried += 1
        p = (1 << DEGREE) | rng.getrandbits(DEGREE) | 1
        if p.bit_count() not in DENSE_WEIGHTS:
            continue
        if poly_powmod(2, ORDER, p) != 1:
            continue
        if poly_gcd(p, x_to_2_to_the(DEGREE // 2, p) ^ 2) != 1:
            continue
        if all(poly_powmod(2, ORDER // q, p) != 1 for q in ORDER_FACTORS):
            log(f"candidate {tried} from seed {SEARCH_SEED} passes the screen")
            return p


# State bit i holds the output bit of i + 1 steps ago, so TAPS bit i
# carries the coefficient of x^(63-i).  Berlekamp-Massey below checks this.
def taps_from_polynomial(p):
    taps = 0
    for i in range(DEGREE):
        if p >> (DEGREE - 1 - i) & 1:
            taps |= 1 << i
    return taps


def sv_literal(value, width=64):
    digits = f"{value:0{width // 4}X}"
    groups = [digits[i:i + 4] for i in range(0, len(digits), 4)]
    return f"{width}'h{'_'.join(groups)}"


# GF(2) matrices as lists of row masks: out bit i = parity(row[i] & v)

def matrix_from_step(step, width):
    columns = [step(1 << j) for j in range(width)]
    rows = []
    for i in range(width):
        row = 0
        for j in range(width):
            if columns[j] >> i & 1:
                row |= 1 << j
        rows.append(row)
    return rows


def matrix_mul(a, b):
    result = []
    for row in a:
        value = 0
        k = 0
        while row:
            if row & 1:
                value ^= b[k]
            row >>= 1
            k += 1
        result.append(value)
    return result


def matrix_pow(m, exponent):
    width = len(m)
    result = [1 << i for i in range(width)]
    while exponent:
        if exponent & 1:
            result = matrix_mul(result, m)
        m = matrix_mul(m, m)
        exponent >>= 1
    return result


def matrix_rank(rows):
    rank = 0
    rows = [r for r in rows if r]
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top in pivots:
                row ^= pivots[top]
            else:
                pivots[top] = row
                rank += 1
                break
    return rank


def identity(width):
    return [1 << i for i in range(width)]


def berlekamp_massey(bits):
    """Return the connection polynomial (bit k = coefficient of x^k) of bits."""
    c, b = [1], [1]
    length, m = 0, 1
    for n in range(len(bits)):
        d = bits[n]
        for i in range(1, length + 1):
            d ^= c[i] & bits[n - i]
        if d == 0:
            m += 1
            continue
        t = c[:]
        c = c + [0] * (len(b) + m - len(c))
        for i, bit in enumerate(b):
            c[i + m] ^= bit
        if 2 * length <= n:
            length = n + 1 - length
            b = t
            m = 1
        else:
            m += 1
    connection = 0
    for i in range(length + 1):
        if i < len(c) and c[i]:
            connection |= 1 << i
    return connection, length


def reciprocal(poly, degree):
    value = 0
    for k in range(degree + 1):
        if poly >> k & 1:
            value |= 1 << (degree - k)
    return value


# Register checks on the stepped LFSR

def check_register(p, taps, log):
    ok = True
    mask = (1 << DEGREE) - 1

    def step(state):
        feedback = (state & taps).bit_count() & 1
        return ((state << 1) & mask) | feedback

    # Recover the recurrence from 256 output bits
    state = 0x0123456789ABCDEF
    bits = []
    for _ in range(256):
        state = step(state)
        bits.append(state & 1)
    connection, length = berlekamp_massey(bits)
    recovered = reciprocal(connection, length)
    check = length == DEGREE and recovered == p
    log(f"  Berlekamp-Massey on 256 output bits: linear complexity {length}, "
        f"recurrence equals p: {check}")
    ok = ok and check

    # Period of the one-step matrix
    one = matrix_from_step(step, DEGREE)
    check = matrix_pow(one, ORDER) == identity(DEGREE)
    log(f"  step matrix M: M^(2^64-1) == I: {check}")
    ok = ok and check
    for q in ORDER_FACTORS:
        check = matrix_pow(one, ORDER // q) != identity(DEGREE)
        log(f"  M^((2^64-1)/{q}) != I: {check}")
        ok = ok and check

    # 64-step network against the model
    advance = matrix_pow(one, 64)
    rank = matrix_rank(advance)
    check = rank == DEGREE
    log(f"  64-step matrix M^64 rank {rank}, invertible: {check}")
    ok = ok and check
    probe = random.Random(7)
    agree = True
    for _ in range(200):
        state = probe.getrandbits(DEGREE) | 1
        expected = state
        for _ in range(64):
            expected = step(expected)
        agree = agree and ccs_model.lfsr_advance(state) == expected
    log(f"  model lfsr_advance equals 64 single steps on 200 states: {agree}")
    ok = ok and agree

    # Joint rank of draw n and draw n+j
    bits = ccs_model.DRAW_BITS
    pair_rows = [1 << i for i in range(bits)]
    power = matrix_mul(identity(DEGREE), advance)
    rank = matrix_rank(pair_rows + power[:bits])
    check = rank == 2 * bits
    log(f"  rank of (draw n, draw n+1): {rank} of {2 * bits}, independent: {check}")
    ok = ok and check
    deficient = 0
    worst_top, worst_lag = bits, 1
    for lag in range(1, LAGS + 1):
        if matrix_rank(pair_rows + power[:bits]) < 2 * bits:
            deficient += 1
        for top in range(worst_top, 0, -1):
            low = bits - top
            if matrix_rank(pair_rows[low:] + power[low:bits]) == 2 * top:
                break
        if top < worst_top:
            worst_top, worst_lag = top, lag
        power = matrix_mul(power, advance)
    log(f"  lags 1..{LAGS}: {deficient} lags with pair rank below {2 * bits}; "
        f"the top {worst_top} bits of both draws are independent at every lag "
        f"(lowest at lag {worst_lag})")
    check = worst_top >= 10
    log(f"  top 10 bits independent at every lag, as product 2^20 needs: {check}")
    ok = ok and check
    return ok, advance


# Conditional sampling rate

def short_draw_step(state):
    for _ in range(SHORT_WIDTH):
        state <<= 1
        if state >> SHORT_WIDTH & 1:
            state ^= SHORT_POLY
    return state


def conditional_rate(draw_source, threshold, draws):
    sampled = 0
    followed = 0
    previous = draw_source() < threshold
    for _ in range(draws - 1):
        hit = draw_source() < threshold
        if previous:
            sampled += 1
            followed += hit
        previous = hit
    return sampled, followed


def conditional_rate_lanes(lanes, rounds, threshold):
    """Run many model LFSRs side by side with numpy; lane 0 is checked."""
    import numpy

    tables = numpy.array(ccs_model._ADVANCE, dtype=numpy.uint64)
    rng = random.Random(11)
    seeds = [rng.getrandbits(DEGREE) | 1 for _ in range(lanes)]
    states = numpy.array(seeds, dtype=numpy.uint64)
    reference = ccs_model.Lfsr()
    reference.load(seeds[0])
    agree = True
    sampled = 0
    followed = 0
    previous = None
    for _ in range(rounds):
        draws = states & numpy.uint64(ccs_model.DRAW_MASK)
        agree = agree and int(draws[0]) == reference.draw()
        hit = draws < numpy.uint64(threshold)
        if previous is not None:
            sampled += int(numpy.count_nonzero(previous))
            followed += int(numpy.count_nonzero(previous & hit))
        previous = hit
        advanced = numpy.zeros_like(states)
        for byte in range(8):
            advanced ^= tables[byte][(states >> numpy.uint64(8 * byte)) & numpy.uint64(0xFF)]
        states = advanced
    return sampled, followed, agree


def within_noise(sampled, followed, rate):
    """Return True when followed lies within four sigma of sampled * rate."""
    expected = sampled * rate
    return abs(followed - expected) <= 4 * math.sqrt(expected) + 1


def report_run(name, sampled, followed, rate, seconds, log):
    measured = followed / sampled if sampled else float("nan")
    inverse = 1 / measured if measured else float("inf")
    near = within_noise(sampled, followed, rate)
    log(f"  {name}: {sampled} sampled, {followed} followed by a sample, "
        f"rate {measured:.6f} (1/{inverse:.0f}), within 4 sigma of 1/{1 / rate:.0f}: {near} "
        f"({seconds:.1f} s)")
    return near


def measure_rates(draws, lanes, rounds, log):
    threshold = 1 << 20
    log("conditional rate at product 2^20")
    ok = True

    # Run the model LFSR
    lfsr = ccs_model.Lfsr()
    lfsr.load(0x0123456789ABCDEF)
    started = time.time()
    sampled, followed = conditional_rate(lfsr.draw, threshold, draws)
    ok &= report_run(f"64-bit model LFSR, {draws} draws", sampled, followed,
                     1 / 1024, time.time() - started, log)
    if lanes:
        started = time.time()
        sampled, followed, agree = conditional_rate_lanes(lanes, rounds, threshold)
        ok &= report_run(f"64-bit model LFSR, {lanes} lanes x {rounds} draws", sampled, followed,
                         1 / 1024, time.time() - started, log)
        log(f"  lane 0 equals the model: {agree}")
        ok &= agree
    exact = ((1 << 44) - 1) / ((1 << 54) - 1)
    log(f"  64-bit exact over one period from the rank-60 pair: "
        f"(2^44-1)/(2^54-1) = {exact:.9f} (1/{1 / exact:.3f})")
    ok &= abs(exact * 1024 - 1) < 1e-6

    # Run the 30-bit LFSR stepped 30 times per draw
    short_table = build_tables(short_draw_step, SHORT_WIDTH)
    state = [1]

    def short_draw():
        value = state[0]
        state[0] = apply_tables(short_table, value)
        return value

    started = time.time()
    sampled, followed = conditional_rate(short_draw, threshold, draws)
    ok &= report_run(f"30-bit LFSR x^30+x^6+x^4+x+1, 30 steps per draw, {draws} draws",
                     sampled, followed, 1 / 64, time.time() - started, log)

    # Count every sampled state of the 30-bit LFSR
    both = 0
    for value in range(1, threshold):
        both += apply_tables(short_table, value) < threshold
    short_exact = both / (threshold - 1)
    log(f"  30-bit exact over every state with a sampled draw: {both}/{threshold - 1} "
        f"= {short_exact:.6f} (1/{1 / short_exact:.1f})")
    ok &= abs(short_exact * 64 - 1) < 0.01
    return ok


def build_tables(step, width):
    tables = []
    for base in range(0, width, 8):
        table = [0] * 256
        for value in range(256):
            image = 0
            for k in range(8):
                if value >> k & 1 and base + k < width:
                    image ^= step(1 << (base + k))
            table[value] = image
        tables.append(table)
    return tables


def apply_tables(tables, state):
    result = 0
    for table in tables:
        result ^= table[state & 0xFF]
        state >>= 8
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draws", type=int, default=4_000_000)
    parser.add_argument("--lanes", type=int, default=1 << 20, help="numpy lanes, 0 for none")
    parser.add_argument("--rounds", type=int, default=256)
    args = parser.parse_args()

    def log(line):
        print(line, flush=True)

    ok = check_order_factors(log)

    log(f"searching degree-64 candidates from seed {SEARCH_SEED}, "
        f"weight {DENSE_WEIGHTS.start}..{DENSE_WEIGHTS.stop - 1} of 65")
    p = find_polynomial(log)
    terms = [k for k in range(DEGREE, -1, -1) if p >> k & 1]
    log(f"p = {p:#x} ({len(terms)} terms)")
    log("p(x) = " + " + ".join("1" if k == 0 else "x" if k == 1 else f"x^{k}" for k in terms))

    log("primitivity proof:")
    proved = prove_primitive(p, log)
    log(f"  primitive: {proved}")
    ok = ok and proved

    taps = taps_from_polynomial(p)
    log(f"TAPS = {sv_literal(taps)} (TAPS bit i is the coefficient of x^(63-i))")
    check = taps >> 63 & 1 == 1
    log(f"  TAPS[63] set, so the step is invertible: {check}")
    ok = ok and check
    check = ccs_model.LFSR_TAPS == taps
    log(f"  model LFSR_TAPS equals TAPS: {check}")
    ok = ok and check

    log("register checks:")
    register_ok, _ = check_register(p, taps, log)
    ok = ok and register_ok

    check = measure_rates(args.draws, args.lanes, args.rounds, log)
    log(f"  rates as expected: {check}")
    ok = ok and check

    log("LFSR POLY PASS" if ok else "LFSR POLY FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
