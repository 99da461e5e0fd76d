import dataclasses

import pytest

from model import enumerate as en
from model import schedule as sch


def test_every_operation_passes():
    lines = []
    assert en.run(report=lines.append) == 0, '\n'.join(lines)
    assert 'D = 17: NTT shortest stage gap 17, 3281 cycles' in '\n'.join(lines)
    assert 'D = 22: INTT shortest stage gap 22, 3341 cycles' in '\n'.join(lines)
    assert 'D = 17: SUB alone: 531 or 532 cycles' in '\n'.join(lines)


# Cycles from handshake to cmd_idle, as the schedule's table gives them
TABLE = {'set_prime': (3, 3), 'load_twiddle': (781, 781), 'load_coef': (780, 780),
         'load_ntt': (521, 521), 'store_coef': (794, 794), 'store_ntt': (794, 794),
         'ntt': (3281, 3281), 'intt': (3281, 3281), 'mul': (531, 532), 'mac': (531, 532),
         'add': (531, 532), 'sub': (531, 532), 'automorph': (539, 539)}


def test_command_cycles_match_the_table():
    for _, command in en.ALONE:
        assert en.command_cycles(command) == TABLE[command[0]], command


def test_first_beat_waits_for_the_command_before():
    steps, finish = en.program([('ntt', 0), ('load_ntt', 1)])
    beats = [s.cycle for s in steps if s.phase[0] == 1]
    assert beats[0] == finish[0] - 1 + 2


def test_late_pointwise_command_waits_for_the_pipeline():
    steps, finish = en.program([('mul', 0), ('add', 0)], handshakes=[0, 516])
    issues = sorted({s.cycle for s in steps if s.phase[0] == 1})
    assert issues[0] - sch.DEFAULT.in_g == finish[0] - 1 + 2
    steps, _ = en.program([('mul', 0), ('add', 0)], handshakes=[0, 100])
    first = sorted({s.cycle for s in steps if s.phase[0] == 1})
    last = sorted({s.cycle for s in steps if s.phase[0] == 0})
    assert first[0] == last[-1] + 1


def test_store_waits_for_its_last_beat():
    held = lambda t: not 791 <= t < 801
    _, finish = en.program([('store_ntt', 0)], ready=held)
    assert finish == [802]
    late = lambda t: not 790 <= t < 793
    _, finish = en.program([('store_ntt', 0)], ready=late)
    assert finish == [795]


def test_store_reads_at_most_the_skid_ahead():
    stall = lambda t: not 300 <= t < 400
    reads, loads, shakes = en.out_times(0, sch.BEATS, stall, sch.DEFAULT)
    ahead = [sum(r <= t for r in reads) - sum(s <= t for s in shakes) for t in range(500)]
    assert max(ahead) == sch.SKID + 2
    reads, loads, shakes = en.out_times(0, sch.BEATS, lambda t: True, sch.DEFAULT, entries=4)
    assert shakes[-1] - shakes[0] > sch.BEATS - 1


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
