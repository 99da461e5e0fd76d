#!/usr/bin/env python3
# Compares the schedule trace of the RTL with the model's cycle counts
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
from model import enumerate as en, schedule as sch

folder = sys.argv[1]

# single commands from trace.log
single = {}
for line in open(os.path.join(folder, 'trace.log')):
    m = re.match(r'(.{26}) H=(\d+) idle=(\d+) \| in (\S+)\.\.(\S+) .* out (\S+)\.\.(\S+) .*last presented (\S+)', line)
    if m:
        single[m.group(1).strip()] = [int(m.group(2)), int(m.group(3))] + list(m.group(4, 5, 6, 7, 8))

cases = {
    'LOAD_TWIDDLE': (('load_twiddle',), {}),
    'LOAD_COEF p0': (('load_coef', 0), {}),
    'LOAD_NTT p1': (('load_ntt', 1), {}),
    'LOAD_NTT p1 valid@H+4': (('load_ntt', 1), {'valid': 'H+4'}),
    'SUB p1 H even': (('sub', 1), {}),
    'SUB p1 H odd': (('sub', 1), {}),
    'MUL p1 H even': (('mul', 1), {}),
    'MAC p1 H odd': (('mac', 1), {}),
    'ADD p1 H even': (('add', 1), {}),
    'STORE_COEF p0': (('store_coef', 0), {}),
    'STORE_NTT p1': (('store_ntt', 1), {}),
    'NTT p0': (('ntt', 0), {}),
    'INTT p0': (('intt', 0), {}),
    'AUTOMORPH coef p0 g=3': (('automorph', 0, 3, sch.COEF), {}),
    'AUTOMORPH ntt p1 g=5': (('automorph', 1, 5, sch.NTT_DOMAIN), {}),
    'STORE_NTT last beat held': (('store_ntt', 1), {'stall': (791, 801)}),
    'STORE_NTT 2 last held': (('store_ntt', 1), {'stall': (790, 793)}),
    'STORE_NTT early stall': (('store_ntt', 1), {'stall': (300, 340)}),
    'LOAD_NTT p1 gaps': (('load_ntt', 1), {'gaps': True}),
    'SUB p1 gaps': (('sub', 1), {'gaps': True}),
}
bad = 0
for title, (cmd, opts) in cases.items():
    h, idle = single[title][:2]
    valid = lambda t: True
    ready = lambda t: True
    if opts.get('valid') == 'H+4':
        valid = lambda t: t >= h + 4
    if opts.get('gaps'):
        valid = lambda t: t % 4 != 3
    if 'stall' in opts:
        a, b = opts['stall']
        ready = lambda t: not (h + a <= t < h + b)
    _, finish = en.program([cmd], valid=valid, ready=ready, handshakes=[h])
    ok = finish[0] - h == idle
    bad += not ok
    print(f'{title:28s} RTL {idle:5d} model {finish[0] - h:5d} {"" if ok else "MISMATCH"}')

# queued sequences from events_seq.log
events = []
for line in open(os.path.join(folder, 'events_seq.log')):
    e, kind, *rest = line.split()
    events.append((int(e), kind, rest))
segments = []
current = []
for e, kind, rest in sorted(events, key=lambda x: x[0]):
    if kind == '----':
        segments.append(current); current = []
    else:
        current.append((e, kind, rest))
segments.append(current)
plan = [
    [('set_prime',), ('set_prime',), ('load_twiddle',)],
    [('ntt', 0), ('load_ntt', 1)],
    [('store_ntt', 1), ('load_coef', 1)],
    [('sub', 1), ('add', 1), ('mac', 1)],
    [('automorph', 1, 5, sch.NTT_DOMAIN), ('intt', 1)],
    [('store_coef', 1), ('automorph', 1, 7, sch.COEF)],
    [('load_ntt', 0), ('store_ntt', 0)],
    [('mul', 0), ('add', 0)],
    [('store_ntt', 0), ('load_ntt', 1)],
]
for index, (seg, cmds) in enumerate(zip(segments, plan)):
    shakes = [e for e, k, _ in seg if k == 'cmd']
    idle = [e for e, k, _ in seg if k == 'idle_rise' and e > shakes[0]]
    ins = [e for e, k, _ in seg if k == 'in']
    outs = [e for e, k, _ in seg if k == 'out']
    h0 = shakes[0]
    ready = lambda t: True
    if index == 8:
        ready = lambda t: not (shakes[0] + 791 <= t < shakes[0] + 801)
    steps, finish = en.program(cmds, ready=ready, handshakes=shakes)
    model_in = sorted({s.cycle - (4 if s.phase[1] in sch.POINTWISE else 0) for s in steps for u, _ in s.reads if u == sch.STREAM_IN})
    # model out handshakes are not kept in steps, so compare cmd_idle and beats in
    ok = finish[-1] == idle[0] and model_in == ins
    bad += not ok
    print(f'sequence {index}: {cmds}: RTL idle {idle[0] - h0} model {finish[-1] - h0}, '
          f'beats in {"equal" if model_in == ins else "DIFFER"} ({len(ins)})')
print('mismatches', bad)
if len(single) < len(cases) or len(segments) < len(plan):
    print('trace incomplete')
    sys.exit(1)
sys.exit(1 if bad else 0)
