import random

import pytest

from model import arith
from model import schedule as sch
from model.ntt import (automorph_coef, automorph_ntt, evaluation_exponent, find_psi,
                       mont_list, negacyclic_product, plain_list, twiddle_table)
from model.vpu_model import Vpu, command, pack

# 0xFFDF0001 is the design review's prime for the Montgomery-form case
PRIMES = [0xFFF00001, 0xFFDF0001, 0x7FFE0001, 0x00010001]


def unit(q):
    vpu = Vpu()
    vpu.set_prime(q)
    vpu.load_twiddle(twiddle_table(q))
    return vpu


def random_limb(q, seed):
    rng = random.Random(seed)
    return [rng.randrange(q) for _ in range(sch.N)]


def sparse(q, seed, terms=24):
    rng = random.Random(seed)
    values = [0] * sch.N
    for i in rng.sample(range(sch.N), terms) + [0, sch.N - 1]:
        values[i] = rng.randrange(q)
    return values


@pytest.mark.parametrize('q', PRIMES)
def test_forward_then_inverse_gives_the_input(q):
    vpu = unit(q)
    a = random_limb(q, q)
    vpu.load_coef(1, a)
    vpu.ntt(1)
    vpu.intt(1)
    assert vpu.store_coef(1) == a


def test_positions_hold_evaluations():
    q = 0xFFF00001
    vpu = unit(q)
    x = [0] * sch.N
    x[1] = arith.to_mont(1, q)
    vpu.load_coef(0, x)
    vpu.ntt(0)
    psi = find_psi(q)
    got = plain_list(vpu.store_ntt(0), q)
    assert got == [pow(psi, evaluation_exponent(p), q) for p in range(sch.N)]


@pytest.mark.parametrize('q', PRIMES)
def test_ntt_product_is_negacyclic(q):
    vpu = unit(q)
    a, b = sparse(q, 1), sparse(q, 2)
    vpu.load_coef(0, mont_list(a, q))
    vpu.ntt(0)
    spectrum = vpu.store_ntt(0)
    vpu.load_coef(0, mont_list(b, q))
    vpu.ntt(0)
    vpu.mul(0, spectrum)
    vpu.intt(0)
    assert plain_list(vpu.store_coef(0), q) == negacyclic_product(a, b, q)


def test_one_times_one_in_montgomery_form():
    q = 0xFFDF0001
    assert pow(2, 32, q) != 1
    vpu = unit(q)
    one = [arith.to_mont(1, q)] + [0] * (sch.N - 1)
    vpu.load_coef(0, one)
    vpu.ntt(0)
    vpu.mul(0, vpu.store_ntt(0))
    vpu.intt(0)
    assert vpu.store_coef(0) == one


def test_mac_accumulates():
    q = 0x7FFE0001
    vpu = unit(q)
    x, s, acc = random_limb(q, 3), random_limb(q, 4), random_limb(q, 5)
    vpu.load_ntt(0, x)
    vpu.load_ntt(1, acc)
    vpu.mac(1, s)
    expect = [arith.add(c, arith.mont(a, b, q), q) for a, b, c in zip(x, s, acc)]
    assert vpu.store_ntt(1) == expect
    assert vpu.store_ntt(0) == x


def test_inputs_at_or_above_q_follow_the_formulas():
    q = 0xFFF00001
    vpu = unit(q)
    rng = random.Random(6)
    x = [rng.choice([q, q + 1, 2 ** 32 - 1, rng.randrange(2 ** 32)]) for _ in range(sch.N)]
    s = [rng.choice([q, 2 ** 32 - 1, rng.randrange(2 ** 32)]) for _ in range(sch.N)]
    vpu.load_coef(0, x)
    assert vpu.store_coef(0) == x
    for name, formula in (('mul', arith.mont), ('add', arith.add), ('sub', arith.sub)):
        vpu.load_ntt(0, x)
        getattr(vpu, name)(0, s)
        assert vpu.store_ntt(0) == [formula(a, b, q) for a, b in zip(x, s)]
    vpu.load_ntt(1, x)
    vpu.load_ntt(0, x)
    vpu.mac(1, s)
    assert vpu.store_ntt(1) == [arith.add(a, arith.mont(a, b, q), q) for a, b in zip(x, s)]
    vpu.load_coef(0, x)
    vpu.automorph(0, 3, sch.COEF)
    assert vpu.store_coef(0) == automorph_coef(x, 3, lambda v: arith.negate(v, q))


def test_ntt_of_values_at_or_above_q_matches_a_plain_transform():
    q = 0xFFDF0001
    vpu = unit(q)
    table = twiddle_table(q)
    x = [q + i % 7 for i in range(sch.N)]
    data = list(x)
    for stage in range(12):
        span = 1 << stage
        result = [0] * sch.N
        for k in range(2048):
            w = table[span + k % span]
            result[2 * k], result[2 * k + 1] = arith.butterfly_ct(data[k], data[k + 2048], w, q)
        data = result
    vpu.load_coef(0, x)
    vpu.ntt(0)
    assert vpu.store_ntt(0) == data


@pytest.mark.parametrize('g', [3, 5, 4097, 8191])
def test_automorphism_matches_the_index_maps(g):
    q = 0xFFF00001
    vpu = unit(q)
    a = random_limb(q, g)
    vpu.load_coef(1, a)
    vpu.automorph(1, g, sch.COEF)
    assert vpu.store_coef(1) == automorph_coef(a, g, lambda v: arith.negate(v, q))
    vpu.load_ntt(1, a)
    vpu.automorph(1, g, sch.NTT_DOMAIN)
    assert vpu.store_ntt(1) == automorph_ntt(a, g)


def test_automorphism_commutes_with_the_ntt():
    q = 0xFFDF0001
    vpu = unit(q)
    a = random_limb(q, 7)
    vpu.load_coef(0, a)
    vpu.automorph(0, 25, sch.COEF)
    vpu.ntt(0)
    first = vpu.store_ntt(0)
    vpu.load_coef(0, a)
    vpu.ntt(0)
    vpu.automorph(0, 25, sch.NTT_DOMAIN)
    assert vpu.store_ntt(0) == first


def test_even_galois_element_is_taken_as_odd():
    q = 0xFFF00001
    vpu = unit(q)
    a = random_limb(q, 8)
    vpu.load_ntt(0, a)
    vpu.automorph(0, 4, sch.NTT_DOMAIN)
    assert vpu.store_ntt(0) == automorph_ntt(a, 5)


def test_other_pair_holds_the_second_to_last_stage():
    q = 0xFFF00001
    for inverse in (False, True):
        whole, partial = unit(q), unit(q)
        a = random_limb(q, 9)
        for vpu in (whole, partial):
            vpu.load_coef(0, a)
        whole.intt(0) if inverse else whole.ntt(0)
        steps = sch.ntt_steps(0, inverse=inverse)
        partial.run(steps[:11 * sch.WORDS * sch.GROUPS])
        for group in range(sch.GROUPS):
            assert whole.banks[group][2:] == partial.banks[group][2:]


def test_execute_matches_the_method_calls():
    q = 0x7FFE0001
    a, s = random_limb(q, 10), random_limb(q, 11)

    def beats(values):
        return [pack(values[8 * b:8 * b + 8]) for b in range(sch.BEATS)]

    direct = unit(q)
    direct.load_coef(0, a)
    direct.ntt(0)
    direct.load_ntt(1, s)
    direct.mac(1, direct.store_ntt(0))
    direct.automorph(1, 7, sch.NTT_DOMAIN)
    expect = beats(direct.store_ntt(1))

    vpu = Vpu()
    assert vpu.execute(command(0x1, value=q)) == []
    vpu.execute(command(0x2), beats(twiddle_table(q)))
    vpu.execute(command(0x3, pair=0), beats(a))
    vpu.execute(command(0x7, pair=0))
    spectrum = vpu.execute(command(0x6, pair=0))
    vpu.execute(command(0x4, pair=1), beats(s))
    vpu.execute(command(0xA, pair=1), spectrum)
    vpu.execute(command(0xD, pair=1, g=7, domain=1))
    assert vpu.execute(command(0x6, pair=1)) == expect


def test_find_psi_rejects_other_moduli():
    for q in PRIMES:
        psi = find_psi(q)
        assert pow(psi, sch.N, q) == q - 1
    for q in (0xFFF00003, 0xFFFF0001 + 2 ** 16, 2 ** 32 + 1):
        with pytest.raises(ValueError):
            find_psi(q)
