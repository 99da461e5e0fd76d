"""Data layouts and the cycle-by-cycle steps of every operation."""

from dataclasses import dataclass, field

N = 4096
WORDS = 256
GROUPS = 4
BEATS = 512
SKID = 5           # store skid buffer entries

COEF = 0
NTT_DOMAIN = 1


@dataclass(frozen=True)
class Latency:
    lg_out: int = 10        # bank read address edge to xfer_out register
    p: int = 4              # xfer_out register to g*_out register
    lg_in: int = 3          # g*_out register to bank write
    local: int = 13         # bank read address edge to local write-back (odd)
    p_xw: int = 5           # xfer_out register to transpose write
    p_xr: int = 4           # transpose read address edge to g*_out register
    in_g: int = 4           # limb_in handshake to g*_out register
    in_x: int = 3           # limb_in handshake to transpose write
    x_out: int = 3          # transpose read address edge to limb_out register
    start: int = 5          # command origin to first macro access
    first_beat: int = 2     # command origin to first limb_in handshake
    store_end: int = 3      # last beat into the limb_out register to the end of a store
    finish: int = 1         # end of a command to cmd_idle

    @property
    def shuffle(self):
        return self.lg_out + self.p + self.lg_in


DEFAULT = Latency()


# Units

def bank(group, index):
    return ('bank', group, index)


def twiddle(group, index):
    return ('twiddle', group, index)


def xpose(macro):
    return ('xpose', macro)


def regs(group):
    return ('regs', group)


STREAM_IN = ('stream_in',)
STREAM_OUT = ('stream_out',)

WORD_ELEMENTS = {'bank': 2, 'twiddle': 2, 'xpose': 4, 'regs': 3,
                 'stream_in': 8, 'stream_out': 8}


def is_macro(unit):
    return unit[0] in ('bank', 'twiddle', 'xpose')


# Word layouts

def split_forward(p):
    """Split word p (positions p and p + 2048) to (group, bank, address)."""
    return p & 3, (p >> 10) & 1, (p >> 2) & 255


def split_inverse(p):
    return 3 - ((p >> 1) & 3), (p & 1) ^ ((p >> 10) & 1), (p >> 3) & 255


def pair_layout(j):
    """Pair word j (positions 2j and 2j + 1) to (group, bank, address)."""
    return 3 - (j & 3), (j >> 2) & 1, (j >> 3) & 255


def twiddle_entry(group, table, address, half):
    """Index into T of the entry held in a twiddle bank word half."""
    if table == 0:
        return 8 * address + 4 * half + group
    k = 4 * address + group
    return 2048 + k if half == 0 else 3072 + (k ^ 4)


def block_place(block):
    """Transpose block B (stream coefficients 4B to 4B + 3) to (macro, address)."""
    return 2 * ((block >> 9) & 1) + (block & 1), (block >> 1) & 255


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value = value >> 1
    return result


# Group offsets: group g handles sequence index a = (cycle + offset) mod 256

FORWARD_OFFSETS = (0, 0, 128, 128)
INVERSE_FIRST_OFFSETS = (0, 0, 0, 0)
INVERSE_OFFSETS = (0, 1, 0, 1)


@dataclass
class Lane:
    kind: str                 # ct, gs, pass, mul, mac, add, sub
    args: tuple               # indices into the step's read elements
    negate: tuple = ()        # pass: negation per output
    need: tuple = ()          # NTT: T index of the twiddle argument


@dataclass
class Write:
    cycle: int
    unit: tuple
    address: int
    fields: tuple             # (element position in word, output index)


@dataclass
class Step:
    cycle: int
    group: int                # -1: permute partition only
    reads: list               # (unit, address)
    lanes: list = field(default_factory=list)
    xfer: tuple = ()          # output index on xfer_out elements 0 to 3
    writes: list = field(default_factory=list)
    phase: tuple = ()         # tag given to the written words
    expect: tuple = None      # tag the read limb words must carry


# Forward and inverse NTT

def ping_pong(pair, stage):
    """Base bank of the pair read and of the pair written by a stage."""
    source = pair ^ (stage & 1)
    return 2 * source, 2 * (source ^ 1)


def forward_stage(stage, pair, start, latency=DEFAULT, gap_tag=None,
                  offsets=FORWARD_OFFSETS):
    steps = []
    source, target = ping_pong(pair, stage)
    span = 1 << stage
    for cycle in range(WORDS):
        for group in range(GROUPS):
            a = (cycle + offsets[group]) & 255
            k = 4 * a + group
            time = start + cycle
            if stage < 11:
                k1 = k + 1024
                reads = [(bank(group, source), a), (bank(group, source + 1), a)]
            else:
                k1 = 1024 + (k ^ 4)
                reads = [(bank(group, source), a), (bank(group, source + 1), a ^ 1)]
            need = [span + (k % span), span + (k1 % span)]
            if stage == 0:
                reads.append((regs(group), 0))
                w = [4, 4]
            elif stage == 1:
                reads.append((regs(group), 0))
                w = [5 + (k & 1)] * 2
            elif stage < 11:
                j = need[0]
                reads.append((twiddle(group, 0), j >> 3))
                w = [4 + ((j >> 2) & 1)] * 2
            else:
                reads.append((twiddle(group, 1), a))
                w = [4, 5]
            lanes = [Lane('ct', (0, 1, w[0]), need=(need[0],)),
                     Lane('ct', (2, 3, w[1]), need=(need[1],))]
            done = time + latency.shuffle
            writes = []
            if stage < 11:
                for out in range(2):
                    d, b, address = split_forward(2 * k + out)
                    writes.append(Write(done, bank(d, target + b), address,
                                        ((0, out), (1, 2 + out))))
                xfer = (0, 2, 1, 3)
            else:
                for lane, j in enumerate((k, k1)):
                    d, b, address = pair_layout(j)
                    writes.append(Write(done, bank(d, target + b), address,
                                        ((0, 2 * lane), (1, 2 * lane + 1))))
                xfer = (0, 1, 2, 3)
            steps.append(Step(time, group, reads, lanes, xfer, writes,
                              phase=('ntt', stage), expect=gap_tag))
    return steps


def inverse_stage(rank, pair, start, latency=DEFAULT, gap_tag=None, offsets=None):
    """Inverse stage rank 0 to 11 undoes forward stage 11 - rank."""
    stage = 11 - rank
    if offsets is None:
        offsets = INVERSE_FIRST_OFFSETS if rank == 0 else INVERSE_OFFSETS
    steps = []
    source, target = ping_pong(pair, rank)
    span = 1 << stage
    for cycle in range(WORDS):
        for group in range(GROUPS):
            a = (cycle + offsets[group]) & 255
            k = 4 * a + 3 - group
            time = start + cycle
            if rank == 0:
                k1 = 1024 + (k ^ 4)
                _, b0, address0 = pair_layout(k)
                _, b1, address1 = pair_layout(k1)
                reads = [(bank(group, source + b0), address0),
                         (bank(group, source + b1), address1)]
                # lane h: v = even position, u = odd position of its word
                args = [(1, 0), (3, 2)]
            else:
                k1 = k + 1024
                _, b0, _ = split_inverse(2 * k)
                reads = [(bank(group, source + b0), a),
                         (bank(group, source + (b0 ^ 1)), a)]
                args = [(2, 0), (3, 1)]
            need = [span + span - 1 - (k % span), span + span - 1 - (k1 % span)]
            if stage == 0:
                reads.append((regs(group), 0))
                w = [4, 4]
            elif stage == 1:
                reads.append((regs(group), 0))
                w = [5 + ((k & 1) ^ 1)] * 2
            elif stage < 11:
                j = need[0]
                reads.append((twiddle(group, 0), j >> 3))
                w = [4 + ((j >> 2) & 1)] * 2
            else:
                reads.append((twiddle(group, 1), (a ^ 255) ^ 1))
                w = [5, 4]
            lanes = [Lane('gs', (args[0][0], args[0][1], w[0]), need=(need[0],)),
                     Lane('gs', (args[1][0], args[1][1], w[1]), need=(need[1],))]
            done = time + latency.shuffle
            writes = []
            for lane, j in enumerate((k, k1)):
                d, b, address = split_inverse(j) if rank < 11 else split_forward(j)
                writes.append(Write(done, bank(d, target + b), address,
                                    ((0, 2 * lane), (1, 2 * lane + 1))))
            steps.append(Step(time, group, reads, lanes, (0, 1, 2, 3), writes,
                              phase=('intt', rank), expect=gap_tag))
    return steps


def ntt_steps(pair, start=0, inverse=False, latency=DEFAULT, gap=None, offsets=None):
    """Every stage of a forward or inverse NTT. Stage n starts its reads at
    start + n * (256 + gap)."""
    if gap is None:
        gap = latency.shuffle
    steps = []
    name = 'intt' if inverse else 'ntt'
    for stage in range(12):
        stage_start = start + stage * (WORDS + gap)
        expect = (name, stage - 1) if stage else None
        if inverse:
            steps += inverse_stage(stage, pair, stage_start, latency, expect, offsets)
        elif offsets is None:
            steps += forward_stage(stage, pair, stage_start, latency, expect)
        else:
            steps += forward_stage(stage, pair, stage_start, latency, expect, offsets)
    return steps


def ntt_length(latency=DEFAULT, gap=None):
    """Cycles from command handshake to cmd_idle for a command that starts
    from idle."""
    if gap is None:
        gap = latency.shuffle
    last_write = latency.start + 11 * (WORDS + gap) + WORDS - 1 + latency.shuffle
    return last_write + latency.finish


# Pointwise operations

POINTWISE = ('mul', 'mac', 'add', 'sub')


def pointwise_beat(kind, pair, beat, issue, latency=DEFAULT):
    """Steps of one stream beat whose bank read is sampled at edge issue."""
    steps = []
    b = beat & 1
    address = beat >> 1
    for group in range(GROUPS):
        s = 2 + 6 - 2 * group
        if kind == 'mac':
            reads = [(bank(group, 2 * (pair ^ 1) + b), address), (STREAM_IN, beat),
                     (bank(group, 2 * pair + b), address)]
            lanes = [Lane('mac', (0, s, 10)), Lane('mac', (1, s + 1, 11))]
        else:
            reads = [(bank(group, 2 * pair + b), address), (STREAM_IN, beat)]
            lanes = [Lane(kind, (0, s)), Lane(kind, (1, s + 1))]
        writes = [Write(issue + latency.local, bank(group, 2 * pair + b), address,
                        ((0, 0), (1, 1)))]
        steps.append(Step(issue, group, reads, lanes, (), writes, phase=(kind, beat)))
    return steps


def beat_times(valid, count, first, parity=None):
    """Handshake edges of count beats. valid(t) gives limb_in_valid at edge t.
    With parity set, beat n is taken only at an edge t where
    (t + parity) mod 2 equals the bank bit n mod 2."""
    times = []
    t = first
    while len(times) < count:
        ready = parity is None or ((t + parity) & 1) == (len(times) & 1)
        if ready and valid(t):
            times.append(t)
        t += 1
    return times


def pointwise_steps(kind, pair, times, latency=DEFAULT):
    steps = []
    for beat, t in enumerate(times):
        steps += pointwise_beat(kind, pair, beat, t + latency.in_g, latency)
    return steps


# Loads and stores

def load_ntt_steps(pair, times, latency=DEFAULT):
    steps = []
    for beat, t in enumerate(times):
        writes = []
        for group in range(GROUPS):
            s = 6 - 2 * group
            writes.append(Write(t + latency.in_g + latency.lg_in,
                                bank(group, 2 * pair + (beat & 1)), beat >> 1,
                                ((0, s), (1, s + 1))))
        steps.append(Step(t, -1, [(STREAM_IN, beat)], writes=writes,
                          phase=('load_ntt', beat)))
    return steps


def fill_steps(times, latency=DEFAULT, name='fill'):
    steps = []
    for beat, t in enumerate(times):
        macro = 2 * (beat >> 8)
        address = beat & 255
        writes = [Write(t + latency.in_x, xpose(macro + h), address,
                        tuple((e, 4 * h + e) for e in range(4))) for h in range(2)]
        steps.append(Step(t, -1, [(STREAM_IN, beat)], writes=writes, phase=(name, beat)))
    return steps


def coef_drain_steps(pair, start, latency=DEFAULT):
    """Transpose buffer to the banks in the split layout (forward map)."""
    steps = []
    done = latency.p_xr + latency.lg_in
    for cycle in range(WORDS):
        c0 = cycle & 1
        reads = [(xpose(m), (((m & 1) ^ c0) << 7) | (cycle >> 1)) for m in range(4)]
        writes = []
        for group in range(GROUPS):
            writes.append(Write(start + cycle + done, bank(group, 2 * pair), cycle,
                                ((0, 4 * c0 + group), (1, 4 * (2 + c0) + group))))
            writes.append(Write(start + cycle + done, bank(group, 2 * pair + 1), cycle ^ 1,
                                ((0, 4 * (1 - c0) + group), (1, 4 * (3 - c0) + group))))
        steps.append(Step(start + cycle, -1, reads, writes=writes, phase=('drain', cycle)))
    return steps


def twiddle_drain_steps(start, latency=DEFAULT):
    steps = []
    done = latency.p_xr + latency.lg_in
    for cycle in range(WORDS):
        c0 = cycle & 1
        reads = [(xpose(0), cycle), (xpose(1), cycle)]
        reads += [(xpose(m), (((m & 1) ^ c0) << 7) | (cycle >> 1)) for m in (2, 3)]
        writes = []
        for group in range(GROUPS):
            writes.append(Write(start + cycle + done, twiddle(group, 0), cycle,
                                ((0, group), (1, 4 + group))))
            writes.append(Write(start + cycle + done, twiddle(group, 1), cycle,
                                ((0, 4 * (2 + c0) + group), (1, 4 * (3 - c0) + group))))
        steps.append(Step(start + cycle, -1, reads, writes=writes, phase=('drain', cycle)))
    time = start + WORDS
    writes = [Write(time + done, regs(group), 0, ((0, 1), (1, 2), (2, 3)))
              for group in range(GROUPS)]
    steps.append(Step(time, -1, [(xpose(0), 0)], writes=writes, phase=('drain', WORDS)))
    return steps


def store_pass_steps(pair, start, domain, latency=DEFAULT):
    """Banks to the transpose buffer in the block layout."""
    steps = []
    done = latency.lg_out + latency.p_xw
    for cycle in range(WORDS):
        c0 = cycle & 1
        c7 = cycle >> 7
        for group in range(GROUPS):
            time = start + cycle
            if domain == COEF:
                reads = [(bank(group, 2 * pair), cycle), (bank(group, 2 * pair + 1), cycle ^ 1)]
                low = cycle >> 1
                writes = [Write(time + done, xpose(c0), low, ((group, 0),)),
                          Write(time + done, xpose(2 + c0), low, ((group, 1),)),
                          Write(time + done, xpose(1 - c0), 128 | low, ((group, 2),)),
                          Write(time + done, xpose(3 - c0), 128 | low, ((group, 3),))]
            else:
                reads = [(bank(group, 2 * pair), cycle), (bank(group, 2 * pair + 1), cycle ^ 128)]
                x = 3 - group
                base = 2 * (x & 1)
                low = (cycle & 127) << 1
                writes = [Write(time + done, xpose(2 * c7 + (x >> 1)), low,
                                ((base, 0), (base + 1, 1))),
                          Write(time + done, xpose(2 * (1 - c7) + (x >> 1)), low | 1,
                                ((base, 2), (base + 1, 3)))]
            lanes = [Lane('pass', (0, 1), (0, 0)), Lane('pass', (2, 3), (0, 0))]
            steps.append(Step(time, group, reads, lanes, (0, 1, 2, 3), writes,
                              phase=('store', cycle)))
    return steps


def stream_out_steps(times):
    steps = []
    for beat, t in enumerate(times):
        macro = 2 * (beat >> 8)
        reads = [(xpose(macro), beat & 255), (xpose(macro + 1), beat & 255)]
        writes = [Write(t, STREAM_OUT, beat, tuple((e, e) for e in range(8)))]
        steps.append(Step(t, -1, reads, writes=writes, phase=('out', beat)))
    return steps


# Automorphism

def coef_column_target(g, column):
    """Destination column, element positions and negations of a source column
    in the coefficient domain. Source element m is coefficient column + 1024 m."""
    product = (g * column) & 8191
    target = product & 1023
    quarter = product >> 10
    positions = []
    negations = []
    for m in range(4):
        mm = (quarter + g * m) & 7
        positions.append(2 * (mm & 1) + ((mm >> 1) & 1))
        negations.append(mm >> 2)
    return target, positions, negations


def ntt_row_source(g, row):
    """Source row and, per output position x (0 to 15) of the row, the source
    position x' in the NTT domain."""
    e = (g * (2 * bitrev(row, 8) + 1)) & 8191
    source = bitrev((e >> 1) & 255, 8)
    offsets = [bitrev(((e >> 9) + g * bitrev(x, 4)) & 15, 4) for x in range(16)]
    return source, offsets


def automorph_steps(pair, g, domain, start, latency=DEFAULT):
    g |= 1
    steps = []
    done1 = latency.lg_out + latency.p_xw
    for cycle in range(WORDS):
        for group in range(GROUPS):
            time = start + cycle
            reads = [(bank(group, 2 * pair), cycle), (bank(group, 2 * pair + 1), cycle)]
            if domain == COEF:
                target, positions, negations = coef_column_target(g, 4 * cycle + group)
                # read elements: bank0 low (m 0), bank0 high (m 2), bank1 low (m 1), bank1 high (m 3)
                lanes = [Lane('pass', (0, 1), (negations[0], negations[2])),
                         Lane('pass', (2, 3), (negations[1], negations[3]))]
                fields = ((positions[0], 0), (positions[2], 1),
                          (positions[1], 2), (positions[3], 3))
                writes = [Write(time + done1, xpose(target & 3), target >> 2, fields)]
            else:
                lanes = [Lane('pass', (0, 1), (0, 0)), Lane('pass', (2, 3), (0, 0))]
                writes = [Write(time + done1, xpose(group), cycle,
                                tuple((e, e) for e in range(4)))]
            steps.append(Step(time, group, reads, lanes, (0, 1, 2, 3), writes,
                              phase=('auto1', cycle)))
    second = start + WORDS + done1
    done2 = latency.p_xr + latency.lg_in
    for cycle in range(WORDS):
        time = second + cycle
        writes = []
        if domain == COEF:
            reads = [(xpose(m), cycle) for m in range(4)]
            for group in range(GROUPS):
                for b in range(2):
                    writes.append(Write(time + done2, bank(group, 2 * pair + b), cycle,
                                        ((0, 4 * group + 2 * b), (1, 4 * group + 2 * b + 1))))
        else:
            row, offsets = ntt_row_source(g, cycle)
            reads = [(xpose(m), row) for m in range(4)]
            for group in range(GROUPS):
                for b in range(2):
                    fields = []
                    for h in range(2):
                        x = 8 * b + 2 * (3 - group) + h
                        y = offsets[x]
                        fields.append((h, 4 * (3 - ((y >> 1) & 3)) + 2 * (y >> 3) + (y & 1)))
                    writes.append(Write(time + done2, bank(group, 2 * pair + b), cycle,
                                        tuple(fields)))
        steps.append(Step(time, -1, reads, writes=writes, phase=('auto2', cycle)))
    return steps
