"""Cycle-by-cycle check of the schedule of every operation."""

import random
import sys
from collections import defaultdict

import numpy as np

from model import schedule as sch

LIMIT = sch.Latency(p=9)


def element_sources(step):
    """(unit, address, element) of every element the step reads."""
    sources = []
    for unit, address in step.reads:
        for e in range(sch.WORD_ELEMENTS[unit[0]]):
            sources.append((unit, address, e))
    return sources


def twiddle_errors(step):
    errors = []
    sources = element_sources(step)
    for lane in step.lanes:
        if not lane.need:
            continue
        unit, address, e = sources[lane.args[2]]
        if unit[0] == 'regs':
            held = e + 1
        elif unit[0] == 'twiddle':
            held = sch.twiddle_entry(unit[1], unit[2], address, e)
        else:
            held = None
        if unit[1] != step.group or held != lane.need[0]:
            errors.append(f'edge {step.cycle} group {step.group}: twiddle {unit} '
                          f'{address}.{e} holds T[{held}], lane needs T[{lane.need[0]}]')
    return errors


def check(steps):
    """Every error found in a list of steps, as text."""
    errors = []
    access = defaultdict(set)
    fields = defaultdict(list)
    events = []
    for step in steps:
        for unit, address in step.reads:
            if sch.is_macro(unit):
                access[(step.cycle, unit)].add(('read', address))
                events.append((step.cycle, 0, unit, address, step.expect, step.phase))
        for write in step.writes:
            fields[(write.cycle, write.unit, write.address)] += [p for p, _ in write.fields]
            if sch.is_macro(write.unit):
                access[(write.cycle, write.unit)].add(('write', write.address))
        errors += twiddle_errors(step)

    for (cycle, unit), uses in sorted(access.items()):
        if len(uses) > 1:
            errors.append(f'edge {cycle}: {unit} used {len(uses)} times {sorted(uses)}')

    for (cycle, unit, address), positions in fields.items():
        size = sch.WORD_ELEMENTS[unit[0]]
        if len(positions) != size or set(positions) != set(range(size)):
            errors.append(f'edge {cycle}: {unit} address {address} written with '
                          f'elements {sorted(positions)}, not a whole word')
        if sch.is_macro(unit):
            events.append((cycle, 1, unit, address, None, None))

    # Replay in edge order. A write carries its step's phase, and a read that
    # expects a phase must find the latest write to its word from that phase.
    writers = {}
    for step in steps:
        for write in step.writes:
            writers[(write.cycle, write.unit, write.address)] = step.phase
    tags = {}
    for cycle, kind, unit, address, expect, phase in sorted(events, key=lambda x: x[:2]):
        if kind == 1:
            tags[(unit, address)] = writers[(cycle, unit, address)]
        elif expect is not None and unit[0] in ('bank', 'xpose'):
            tag = tags.get((unit, address))
            if tag is None or tag[:len(expect)] != expect:
                errors.append(f'edge {cycle}: {phase} reads {unit} address {address} '
                              f'holding {tag}, expects {expect}')
    return errors


# Command sequences

def tag_steps(steps, index):
    for step in steps:
        step.phase = (index,) + step.phase
        if step.expect is not None:
            step.expect = (index,) + step.expect
    return steps


def out_times(first_read, count, ready, latency, entries=sch.SKID):
    """Transpose read edges, output-stage load edges and limb_out handshake
    edges of a store's beats. A read needs a free skid entry, and an entry is
    freed when its beat moves to the top's output stage: the limb_out
    register and one skid entry. A beat enters that stage only while its skid
    entry is empty, and a beat in the skid entry moves to the limb_out
    register at its predecessor's handshake."""
    reads, loads, shakes = [], [], []
    for n in range(count):
        r = first_read if n == 0 else reads[-1] + 1
        if n >= entries:
            r = max(r, loads[n - entries] + 2)
        load = r + latency.x_out
        if loads:
            load = max(load, loads[-1] + 1)
        if n >= 2:
            load = max(load, shakes[n - 2] + 1)
        t = max([load] + shakes[-1:]) + 1
        while not ready(t):
            t += 1
        reads.append(r)
        loads.append(load)
        shakes.append(t)
    return reads, loads, shakes


def last_access(steps):
    edges = [s.cycle for s in steps if any(sch.is_macro(u) for u, _ in s.reads)]
    edges += [w.cycle for s in steps for w in s.writes if sch.is_macro(w.unit)]
    return max(edges)


def last_write(steps):
    return max(w.cycle for s in steps for w in s.writes if w.unit != sch.STREAM_OUT)


def program(commands, latency=sch.DEFAULT, valid=lambda t: True, ready=lambda t: True,
            handshakes=None):
    """Steps of a command sequence whose handshakes are at the given edges (by
    default 0, 1, 2 and so on), with the sequencer's start rule. Returns the
    steps and, per command, the edge at which cmd_idle rises if nothing is
    queued behind it."""
    if handshakes is None:
        handshakes = range(len(commands))
    steps = []
    finish = []
    end = None
    beat_edge = None
    previous = None
    for index, ((name, *args), handshake) in enumerate(zip(commands, handshakes)):
        origin = handshake if end is None else max(handshake, end)
        if name in sch.POINTWISE and previous in sch.POINTWISE and handshake < beat_edge:
            origin = beat_edge - 1
        first_beat = origin + latency.first_beat
        first_access = origin + latency.start
        part = []
        last_shake = None
        if name == 'set_prime':
            end = origin + 2
        elif name in sch.POINTWISE:
            times = sch.beat_times(valid, sch.BEATS, first_beat, parity=latency.in_g)
            beat_edge = times[-1]
            part = sch.pointwise_steps(name, args[0], times, latency)
        elif name == 'load_ntt':
            times = sch.beat_times(valid, sch.BEATS, first_beat)
            part = sch.load_ntt_steps(args[0], times, latency)
        elif name in ('load_coef', 'load_twiddle'):
            times = sch.beat_times(valid, sch.BEATS, first_beat)
            part = sch.fill_steps(times, latency)
            drain = times[-1] + latency.in_x + 1
            if name == 'load_coef':
                drained = sch.coef_drain_steps(args[0], drain, latency)
            else:
                drained = sch.twiddle_drain_steps(drain, latency)
            for step in drained:
                step.expect = ('fill',)
            part += drained
        elif name in ('store_coef', 'store_ntt'):
            domain = sch.COEF if name == 'store_coef' else sch.NTT_DOMAIN
            part = sch.store_pass_steps(args[0], first_access, domain, latency)
            reads, loads, shakes = out_times(last_access(part) + 1, sch.BEATS, ready, latency)
            out = sch.stream_out_steps(reads)
            for step in out:
                step.expect = ('store',)
            part += out
            end = loads[-1] + latency.store_end
            last_shake = shakes[-1]
        elif name in ('ntt', 'intt'):
            part = sch.ntt_steps(args[0], first_access, name == 'intt', latency)
        elif name == 'automorph':
            part = sch.automorph_steps(args[0], args[1], args[2], first_access, latency)
            for step in part:
                if step.phase[0] == 'auto2':
                    step.expect = ('auto1',)
        else:
            raise ValueError(name)
        if part and last_shake is None:
            end = last_write(part)
        idle = end if last_shake is None else max(end, last_shake)
        finish.append(idle + latency.finish)
        steps += tag_steps(part, index)
        previous = name
    return steps, finish


def order_errors(steps):
    """A read by a later command must follow every write of an earlier
    command to that word, and a write must follow earlier commands' reads."""
    errors = []
    writes = defaultdict(list)
    reads = defaultdict(list)
    for step in steps:
        for unit, address in step.reads:
            if unit[0] in ('bank', 'xpose'):
                reads[(unit, address)].append((step.cycle, step.phase[0]))
        for write in step.writes:
            if write.unit[0] in ('bank', 'xpose'):
                writes[(write.unit, write.address)].append((write.cycle, step.phase[0]))
    for key, accesses in reads.items():
        for cycle, index in accesses:
            for wcycle, windex in writes.get(key, ()):
                if windex < index and wcycle >= cycle:
                    errors.append(f'{key} read by command {index} at {cycle} before '
                                  f'command {windex} wrote it at {wcycle}')
                if windex > index and wcycle <= cycle:
                    errors.append(f'{key} written by command {windex} at {wcycle} before '
                                  f'command {index} read it at {cycle}')
    return errors


# Automorphism for every Galois element, vectorized

def automorph_map_errors(column_target=sch.coef_column_target, row_source=sch.ntt_row_source):
    errors = []
    g = np.arange(1, 8192, 2, dtype=np.int64)[:, None]

    # coefficient domain, pass 1 column moves
    column = np.arange(1024, dtype=np.int64)[None, :]
    target, positions, negations = column_target(g, column)
    macros = (target & 3).reshape(len(g), 256, 4)
    if not (np.sort(macros, axis=2) == np.arange(4)).all():
        errors.append('coefficient automorphism: two groups write one transpose macro')
    if not (np.sort(target, axis=1) == np.arange(1024)).all():
        errors.append('coefficient automorphism: a transpose word written twice or never')
    position = np.stack(positions, axis=2)
    if not (np.sort(position, axis=2) == np.arange(4)).all():
        errors.append('coefficient automorphism: a transpose word not written whole')
    for m in range(4):
        i = column + 1024 * m
        j = target + 1024 * ((position[:, :, m] >> 1) + 2 * (position[:, :, m] & 1))
        if not (j == (g * i) % 4096).all():
            errors.append(f'coefficient automorphism: element {m} lands off g * i')
        if not (negations[m] == ((g * i) % 8192 >= 4096)).all():
            errors.append(f'coefficient automorphism: element {m} has the wrong sign')

    # NTT domain, pass 2 gathers
    row = np.arange(256, dtype=np.int64)[None, :]
    source, offsets = row_source(g, row)
    if not (np.sort(source, axis=1) == np.arange(256)).all():
        errors.append('NTT automorphism: row map is not a permutation')
    offset = np.stack(offsets, axis=2)
    if not (np.sort(offset, axis=2) == np.arange(16)).all():
        errors.append('NTT automorphism: a row is not gathered whole')
    for x in range(16):
        p = 16 * row + x
        p_source = 16 * source + offset[:, :, x]
        e_out = 2 * sch.bitrev(p, 12) + 1
        e_in = 2 * sch.bitrev(p_source, 12) + 1
        if not (e_in == (g * e_out) % 8192).all():
            errors.append(f'NTT automorphism: position {x} of a row takes the wrong input')
    return errors


# Reports

def port_conflict_free(stages, gap):
    """Quick test of a stage gap: no macro used twice in one edge."""
    cycles, stage, keys = stages
    edges = cycles + stage * gap
    uses = np.unique(np.stack([edges, keys[:, 0], keys[:, 1]], axis=1), axis=0)
    _, counts = np.unique(uses[:, :2], axis=0, return_counts=True)
    return counts.max() == 1


def shortest_gap(inverse, latency):
    """Smallest stage gap with no port conflict and no stale read."""
    steps = sch.ntt_steps(0, 0, inverse, latency, 0)
    units = {}
    rows = []
    for index, step in enumerate(steps):
        stage = index // (sch.WORDS * sch.GROUPS)
        for unit, address in step.reads:
            if sch.is_macro(unit):
                rows.append((step.cycle, stage, units.setdefault(unit, len(units)), address))
        for write in step.writes:
            rows.append((write.cycle, stage, units.setdefault(write.unit, len(units)),
                         1000 + write.address))
    table = np.array(rows, dtype=np.int64)
    stages = (table[:, 0], table[:, 1], table[:, 2:])
    for gap in range(latency.shuffle + 1):
        if port_conflict_free(stages, gap) and not check(
                sch.ntt_steps(0, 0, inverse, latency, gap)):
            return gap
    return None


FOR_LIMIT = ('forward NTT', 'inverse NTT', 'workload')

ALONE = [('SET_PRIME', ('set_prime',)), ('LOAD_TWIDDLE', ('load_twiddle',)),
         ('LOAD_COEF', ('load_coef', 0)), ('LOAD_NTT', ('load_ntt', 1)),
         ('STORE_COEF', ('store_coef', 0)), ('STORE_NTT', ('store_ntt', 1)),
         ('NTT', ('ntt', 0)), ('INTT', ('intt', 1)), ('MUL', ('mul', 1)), ('MAC', ('mac', 1)),
         ('ADD', ('add', 0)), ('SUB', ('sub', 0)),
         ('AUTOMORPH, coefficient domain', ('automorph', 0, 3, sch.COEF)),
         ('AUTOMORPH, NTT domain', ('automorph', 1, 5, sch.NTT_DOMAIN))]


def command_cycles(command, latency=sch.DEFAULT):
    """Cycles from the handshake to cmd_idle of a command issued to an idle
    unit at full stream rate, for a handshake at an even and at an odd edge."""
    return tuple(program([command], latency, handshakes=[h])[1][0] - h for h in (0, 1))


def scenarios():
    random.seed(1)
    gap1 = lambda t: t % 4 != 3
    gap2 = lambda t: t % 9 not in (4, 5)
    noisy = lambda t: random.random() < 0.8
    stall = lambda t: t % 5 != 0
    point = [('mac', 1), ('mac', 1), ('mul', 0), ('add', 1), ('sub', 0), ('mac', 0)]
    return [
        ('forward NTT', [('ntt', 0)], {}),
        ('inverse NTT', [('intt', 1)], {}),
        ('MAC, full rate', [('mac', 1)], {}),
        ('MAC, gaps of one cycle', [('mac', 1)], {'valid': gap1}),
        ('MAC, gaps of two cycles', [('mac', 0)], {'valid': gap2}),
        ('pointwise back to back', point, {}),
        ('pointwise back to back, gaps of one cycle', point, {'valid': gap1}),
        ('pointwise back to back, gaps of two cycles', point, {'valid': gap2}),
        ('loads and stores', [('load_twiddle',), ('load_coef', 0), ('load_ntt', 1),
                              ('store_coef', 0), ('store_ntt', 1)], {}),
        ('loads and stores, stalled streams',
         [('load_twiddle',), ('load_coef', 1), ('load_ntt', 0), ('store_ntt', 0),
          ('store_coef', 1)], {'valid': noisy, 'ready': stall}),
        ('workload', [('set_prime',), ('load_twiddle',), ('load_coef', 0), ('ntt', 0),
                      ('store_ntt', 0), ('load_ntt', 1), ('mac', 1), ('mul', 1),
                      ('intt', 0), ('store_coef', 0), ('automorph', 1, 5, sch.NTT_DOMAIN),
                      ('automorph', 0, 8191, sch.COEF), ('ntt', 0)], {'valid': gap1}),
    ]


def run(latencies=(sch.DEFAULT, LIMIT), report=print):
    failures = 0
    for latency in latencies:
        d = latency.shuffle
        for inverse in (False, True):
            name = 'INTT' if inverse else 'NTT'
            gap = shortest_gap(inverse, latency)
            cycles = sch.ntt_length(latency, gap) if gap is not None else None
            report(f'D = {d}: {name} shortest stage gap {gap}, {cycles} cycles '
                   f'from command handshake to cmd_idle')
            if gap is None or cycles > 3400:
                failures += 1
        if latency == sch.DEFAULT:
            for title, command in ALONE:
                counts = sorted(set(command_cycles(command, latency)))
                report(f'D = {d}: {title} alone: {" or ".join(map(str, counts))} cycles '
                       f'from command handshake to cmd_idle')
        for title, commands, streams in scenarios():
            if latency != sch.DEFAULT and title not in FOR_LIMIT:
                continue
            steps, finish = program(commands, latency, **streams)
            errors = check(steps) + order_errors(steps)
            report(f'D = {d}: {title}: {len(errors)} errors, done at edge {finish[-1]}')
            for line in errors[:10]:
                report('  ' + line)
            failures += bool(errors)
        for g in (1, 3, 4095, 4097, 8191):
            for domain in (sch.COEF, sch.NTT_DOMAIN):
                errors = check(sch.automorph_steps(0, g, domain, 0, latency))
                failures += bool(errors)
                for line in errors[:10]:
                    report('  ' + line)
    errors = automorph_map_errors()
    report(f'automorphism maps for all 4096 odd g in both domains: {len(errors)} errors')
    for line in errors:
        report('  ' + line)
    failures += bool(errors)
    return failures


def main():
    failures = run()
    print('FAIL' if failures else 'PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
