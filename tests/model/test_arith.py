import random

import pytest

from model import arith

PRIMES = [0xFFF00001, 0xFFDF0001, 0x7FFE0001, 0x00010001]


def mont_by_text(a, b, q):
    t = a * b
    for _ in range(2):
        m = (2 ** 16 - t % 2 ** 16) % 2 ** 16
        t = (t + m * q) // 2 ** 16
    return (t - q if t >= q else t) % 2 ** 32


@pytest.mark.parametrize('q', PRIMES)
def test_residues_stay_below_q(q):
    rng = random.Random(q)
    r_inverse = pow(2 ** 32, -1, q)
    for _ in range(2000):
        a, b = rng.randrange(q), rng.randrange(q)
        assert arith.mont(a, b, q) == a * b * r_inverse % q
        assert arith.add(a, b, q) == (a + b) % q
        assert arith.sub(a, b, q) == (a - b) % q
        assert arith.half(a, q) == a * pow(2, -1, q) % q


@pytest.mark.parametrize('q', PRIMES)
def test_any_32_bit_input_follows_the_formulas(q):
    rng = random.Random(q + 1)
    edge = [0, 1, q - 1, q, q + 1, 2 ** 32 - 1]
    values = edge + [rng.randrange(q, 2 ** 32) for _ in range(200)]
    for a in values:
        for b in edge:
            assert arith.mont(a, b, q) == mont_by_text(a, b, q)
            assert arith.add(a, b, q) == (a + b - q if a + b >= q else a + b) % 2 ** 32
            assert arith.sub(a, b, q) == (a - b if a >= b else a - b + q) % 2 ** 32
        assert arith.half(a, q) == (a >> 1 if a % 2 == 0 else (a + q) >> 1)


def test_largest_prime_values():
    q = 0xFFF00001
    assert arith.add(0xFFFFFFFF, 0xFFFFFFFF, q) == 0x000FFFFD
    assert arith.add(q - 1, q - 1, q) == q - 2
    assert arith.sub(0, 0xFFFFFFFF, q) == 0xFFF00002
    assert arith.half(0xFFFFFFFF, q) == 0xFFF80000
    assert arith.add(q, q, q) == q
    assert arith.negate(0, q) == 0


def test_prime_low_bits_are_taken_as_one():
    assert arith.prime_of(0xFFF00000) == 0xFFF00001
    assert arith.prime_of(0x12345678) == 0x12340001
