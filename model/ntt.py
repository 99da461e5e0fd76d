"""Primes, the merged twiddle table and plain reference transforms."""

from model.arith import to_mont, from_mont
from model.schedule import N, bitrev


def is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13, 17):
        if n % p == 0:
            return n == p
    d, s = n - 1, 0
    while d % 2 == 0:
        d, s = d // 2, s + 1
    for a in (2, 3, 5, 7, 11, 13, 17):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def valid_prime(q):
    return q < 1 << 32 and q & 0xFFFF == 1 and q > 1 and is_prime(q)


def find_psi(q):
    """Smallest-base primitive 2N-th root of unity: psi = x^((q - 1) / 2N)
    for the first x = 2, 3, ... with psi^N = -1."""
    if not valid_prime(q):
        raise ValueError(f'{q:#x} is not a prime k * 2^16 + 1')
    for x in range(2, q):
        psi = pow(x, (q - 1) // (2 * N), q)
        if pow(psi, N, q) == q - 1:
            return psi
    raise ValueError('no root found')


def twiddle_table(q, psi=None):
    """T[j] = psi^bitrev(j) in Montgomery form, j = 0 to 4095."""
    if psi is None:
        psi = find_psi(q)
    return [to_mont(pow(psi, bitrev(j, 12), q), q) for j in range(N)]


def negacyclic_product(a, b, q):
    result = [0] * N
    for i, x in enumerate(a):
        if x == 0:
            continue
        for j, y in enumerate(b):
            if y == 0:
                continue
            k = i + j
            if k < N:
                result[k] = (result[k] + x * y) % q
            else:
                result[k - N] = (result[k - N] - x * y) % q
    return result


def evaluation_exponent(p):
    """Position p of the NTT domain holds the evaluation at psi^this."""
    return 2 * bitrev(p, 12) + 1


def automorph_coef(values, g, negate):
    """X -> X^g on coefficients. negate(x) gives -x as the lanes compute it."""
    result = [0] * N
    for i, x in enumerate(values):
        e = (g * i) % (2 * N)
        result[e % N] = negate(x) if e >= N else x
    return result


def automorph_ntt(values, g):
    index = {evaluation_exponent(p): p for p in range(N)}
    return [values[index[g * evaluation_exponent(p) % (2 * N)]] for p in range(N)]


def mont_list(values, q):
    return [to_mont(x, q) for x in values]


def plain_list(values, q):
    return [from_mont(x, q) for x in values]
