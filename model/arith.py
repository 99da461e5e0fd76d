"""Lane arithmetic, bit-exact for every 32-bit input."""

MASK32 = 0xFFFFFFFF
R_BITS = 32


def prime_of(value):
    """The prime the unit uses for a SET_PRIME operand (bits [15:0] read as 1)."""
    return (value & 0xFFFF0000) | 1


def mont(a, b, q):
    t = a * b
    for _ in range(2):
        m = (-t) & 0xFFFF
        t = (t + m * q) >> 16
    if t >= q:
        t -= q
    return t & MASK32


def add(a, b, q):
    s = a + b
    if s >= q:
        s -= q
    return s & MASK32


def sub(a, b, q):
    if a >= b:
        return a - b
    return (a - b + q) & MASK32


def half(x, q):
    if x & 1 == 0:
        return x >> 1
    return (x + q) >> 1


def negate(x, q):
    return sub(0, x, q)


def butterfly_ct(u, v, w, q):
    t = mont(v, w, q)
    return add(u, t, q), sub(u, t, q)


def butterfly_gs(u, v, w, q):
    return half(add(u, v, q), q), half(mont(sub(u, v, q), w, q), q)


def to_mont(x, q):
    return (x << R_BITS) % q


def from_mont(x, q):
    return x * pow(1 << R_BITS, -1, q) % q
