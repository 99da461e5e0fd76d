import dataclasses

import pytest

from model import enumerate as en
from model import schedule as sch


def test_every_operation_passes():
    lines = []
    assert en.run(report=lines.append) == 0, '\n'.join(lines)
    assert 'D = 17: NTT shortest stage gap 17, 3281 cycles' in '\n'.join(lines)
    assert 'D = 22: INTT shortest stage gap 22, 3341 cycles' in '\n'.join(lines)


def test_groups_without_offset_collide():
    errors = en.check(sch.ntt_steps(0, offsets=(0, 0, 0, 0)))
    assert any('used 2 times' in e for e in errors)


def test_inverse_offsets_in_first_stage_collide():
    errors = en.check(sch.inverse_stage(0, 0, 0, offsets=sch.INVERSE_OFFSETS))
    assert any('used 2 times' in e for e in errors)


def test_gap_shorter_than_latency_fails():
    for latency in (sch.DEFAULT, en.LIMIT):
        errors = en.check(sch.ntt_steps(0, latency=latency, gap=latency.shuffle - 1))
        assert any('used 2 times' in e for e in errors)


def test_missing_write_is_a_stale_read():
    steps = sch.ntt_steps(0)
    steps[4 * sch.WORDS * sch.GROUPS + 17].writes.pop()
    errors = en.check(steps)
    assert any('expects' in e for e in errors)
    assert any('not a whole word' in e for e in errors) is False


def test_partial_word_is_reported():
    steps = sch.store_pass_steps(0, 0, sch.COEF)
    write = steps[5].writes[0]
    steps[5].writes[0] = dataclasses.replace(write, fields=())
    assert any('not a whole word' in e for e in en.check(steps))


def test_foreign_twiddle_is_reported(monkeypatch):
    original = sch.twiddle_entry
    monkeypatch.setattr(sch, 'twiddle_entry',
                        lambda g, t, w, h: original((g + 1) % 4, t, w, h))
    errors = en.check(sch.forward_stage(5, 0, 0))
    assert any('lane needs' in e for e in errors)


def test_mac_without_parity_rule_collides():
    times = sch.beat_times(lambda t: t % 4 != 3, sch.BEATS, 0)
    errors = en.check(sch.pointwise_steps('mac', 1, times))
    assert any('used 2 times' in e for e in errors)


def test_even_local_latency_collides():
    latency = sch.Latency(local=12)
    times = sch.beat_times(lambda t: True, sch.BEATS, 0, parity=latency.in_g)
    assert en.check(sch.pointwise_steps('mac', 1, times, latency))


def test_command_overlap_is_reported():
    steps, _ = en.program([('ntt', 0), ('mul', 0)])
    for step in steps:
        if step.phase[0] == 1:
            step.cycle -= 600
            for write in step.writes:
                write.cycle -= 600
    assert en.order_errors(steps)


@pytest.mark.parametrize('broken', ['target', 'sign', 'row'])
def test_broken_automorphism_map_is_reported(broken):
    def column_target(g, column):
        target, positions, negations = sch.coef_column_target(g, column)
        if broken == 'target':
            target = (target + 4 * (column & 1)) & 1023
        if broken == 'sign':
            negations = [n ^ 1 for n in negations]
        return target, positions, negations

    def row_source(g, row):
        source, offsets = sch.ntt_row_source(g, row)
        if broken == 'row':
            offsets = offsets[1:] + offsets[:1]
        return source, offsets

    assert en.automorph_map_errors(column_target, row_source)
