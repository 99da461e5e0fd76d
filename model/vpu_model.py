"""Command-level reference model of the vector unit."""

import heapq

from model import arith
from model import schedule as sch

MASK32 = 0xFFFFFFFF


def unpack(word, count):
    return [(word >> (32 * e)) & MASK32 for e in range(count)]


def pack(values):
    word = 0
    for e, x in enumerate(values):
        word |= (x & MASK32) << (32 * e)
    return word


class Vpu:
    def __init__(self, latency=sch.DEFAULT):
        self.latency = latency
        self.q = arith.prime_of(0xFFF00001)
        self.banks = [[[0] * sch.WORDS for _ in range(4)] for _ in range(sch.GROUPS)]
        self.twiddles = [[[0] * sch.WORDS for _ in range(2)] for _ in range(sch.GROUPS)]
        self.registers = [[0, 0, 0] for _ in range(sch.GROUPS)]
        self.xpose = [[0] * sch.WORDS for _ in range(4)]

    # Storage access

    def _read(self, unit, address, stream):
        kind = unit[0]
        if kind == 'bank':
            return unpack(self.banks[unit[1]][unit[2]][address], 2)
        if kind == 'twiddle':
            return unpack(self.twiddles[unit[1]][unit[2]][address], 2)
        if kind == 'xpose':
            return unpack(self.xpose[unit[1]][address], 4)
        if kind == 'regs':
            return list(self.registers[unit[1]])
        if kind == 'stream_in':
            return unpack(stream[address], 8)
        raise ValueError(unit)

    def _write(self, unit, address, values, output):
        kind = unit[0]
        if kind == 'bank':
            self.banks[unit[1]][unit[2]][address] = pack(values)
        elif kind == 'twiddle':
            self.twiddles[unit[1]][unit[2]][address] = pack(values)
        elif kind == 'xpose':
            self.xpose[unit[1]][address] = pack(values)
        elif kind == 'regs':
            self.registers[unit[1]] = list(values)
        elif kind == 'stream_out':
            output[address] = pack(values)
        else:
            raise ValueError(unit)

    def _lane(self, lane, inputs):
        q = self.q
        args = [inputs[i] for i in lane.args]
        if lane.kind == 'ct':
            return list(arith.butterfly_ct(*args, q))
        if lane.kind == 'gs':
            return list(arith.butterfly_gs(*args, q))
        if lane.kind == 'pass':
            return [arith.negate(x, q) if n else x for x, n in zip(args, lane.negate)]
        if lane.kind == 'mul':
            return [arith.mont(args[0], args[1], q)]
        if lane.kind == 'mac':
            return [arith.add(args[2], arith.mont(args[0], args[1], q), q)]
        if lane.kind == 'add':
            return [arith.add(args[0], args[1], q)]
        if lane.kind == 'sub':
            return [arith.sub(args[0], args[1], q)]
        raise ValueError(lane.kind)

    def run(self, steps, stream=None):
        """Execute steps in cycle order. A read sees every write sampled at an
        earlier edge. Partial writes to one word in one cycle are merged and
        must cover the whole word."""
        output = {}
        pending = []
        partial = {}
        order = 0

        def flush(before):
            while pending and pending[0][0] < before:
                cycle, _, key = heapq.heappop(pending)
                unit, address = key[1], key[2]
                fields = partial.pop(key)
                size = sch.WORD_ELEMENTS[unit[0]]
                if sorted(fields) != list(range(size)):
                    raise RuntimeError(f'partial write {unit} {address} at {cycle}')
                self._write(unit, address, [fields[e] for e in range(size)], output)

        for step in sorted(steps, key=lambda s: s.cycle):
            flush(step.cycle)
            inputs = []
            for unit, address in step.reads:
                inputs += self._read(unit, address, stream)
            if step.lanes:
                outputs = []
                for lane in step.lanes:
                    outputs += self._lane(lane, inputs)
            else:
                outputs = inputs
            for write in step.writes:
                key = (write.cycle, write.unit, write.address)
                if key not in partial:
                    partial[key] = {}
                    order += 1
                    heapq.heappush(pending, (write.cycle, order, key))
                for position, index in write.fields:
                    if position in partial[key]:
                        raise RuntimeError(f'element written twice {key}')
                    partial[key][position] = outputs[index]
        flush(float('inf'))
        return [output[b] for b in sorted(output)]

    # Commands

    def set_prime(self, q):
        self.q = arith.prime_of(q)

    def load_twiddle(self, table):
        beats = [pack(table[8 * b:8 * b + 8]) for b in range(sch.BEATS)]
        self._load_through_xpose(beats, None)

    def _load_through_xpose(self, beats, pair):
        times = list(range(sch.BEATS))
        self.run(sch.fill_steps(times, self.latency), beats)
        start = times[-1] + self.latency.in_x + 1
        if pair is None:
            self.run(sch.twiddle_drain_steps(start, self.latency))
        else:
            self.run(sch.coef_drain_steps(pair, start, self.latency))

    def load_coef(self, pair, coeffs):
        beats = [pack(coeffs[8 * b:8 * b + 8]) for b in range(sch.BEATS)]
        self._load_through_xpose(beats, pair)

    def load_ntt(self, pair, values):
        beats = [pack(values[8 * b:8 * b + 8]) for b in range(sch.BEATS)]
        self.run(sch.load_ntt_steps(pair, list(range(sch.BEATS)), self.latency), beats)

    def _store(self, pair, domain):
        self.run(sch.store_pass_steps(pair, 0, domain, self.latency))
        start = sch.WORDS + self.latency.lg_out + self.latency.p_xw
        beats = self.run(sch.stream_out_steps(range(start, start + sch.BEATS)))
        values = []
        for beat in beats:
            values += unpack(beat, 8)
        return values

    def store_coef(self, pair):
        return self._store(pair, sch.COEF)

    def store_ntt(self, pair):
        return self._store(pair, sch.NTT_DOMAIN)

    def ntt(self, pair):
        self.run(sch.ntt_steps(pair, latency=self.latency))

    def intt(self, pair):
        self.run(sch.ntt_steps(pair, inverse=True, latency=self.latency))

    def _pointwise(self, kind, pair, values):
        beats = [pack(values[8 * b:8 * b + 8]) for b in range(sch.BEATS)]
        times = sch.beat_times(lambda t: True, sch.BEATS, 0, parity=self.latency.in_g)
        self.run(sch.pointwise_steps(kind, pair, times, self.latency), beats)

    def mul(self, pair, values):
        self._pointwise('mul', pair, values)

    def mac(self, pair, values):
        self._pointwise('mac', pair, values)

    def add(self, pair, values):
        self._pointwise('add', pair, values)

    def sub(self, pair, values):
        self._pointwise('sub', pair, values)

    def automorph(self, pair, g, domain):
        self.run(sch.automorph_steps(pair, g, domain, 0, self.latency))

    # Command port

    def execute(self, command, stream_in=()):
        """Run one 64-bit command. stream_in holds the limb_in beats it takes
        (256-bit integers, element i in bits [32i+31:32i]), and the limb_out
        beats it sends are returned the same way."""
        opcode = (command >> 60) & 0xF
        pair = (command >> 56) & 1
        values = []
        for beat in stream_in:
            values += unpack(beat, 8)
        streamed = {0x2, 0x3, 0x4, 0x9, 0xA, 0xB, 0xC}
        if opcode in streamed and len(values) != sch.N:
            raise ValueError(f'opcode {opcode:#x} takes {sch.BEATS} beats')
        out = None
        if opcode == 0x1:
            self.set_prime(command & MASK32)
        elif opcode == 0x2:
            self.load_twiddle(values)
        elif opcode == 0x3:
            self.load_coef(pair, values)
        elif opcode == 0x4:
            self.load_ntt(pair, values)
        elif opcode == 0x5:
            out = self.store_coef(pair)
        elif opcode == 0x6:
            out = self.store_ntt(pair)
        elif opcode == 0x7:
            self.ntt(pair)
        elif opcode == 0x8:
            self.intt(pair)
        elif opcode in (0x9, 0xA, 0xB, 0xC):
            kind = {0x9: 'mul', 0xA: 'mac', 0xB: 'add', 0xC: 'sub'}[opcode]
            self._pointwise(kind, pair, values)
        elif opcode == 0xD:
            self.automorph(pair, (command >> 32) & 0x1FFF, (command >> 55) & 1)
        if out is None:
            return []
        return [pack(out[8 * b:8 * b + 8]) for b in range(sch.BEATS)]


def command(opcode, pair=0, value=0, g=0, domain=0):
    """Encode a command word."""
    return (opcode << 60) | (pair << 56) | (domain << 55) | ((g & 0x1FFF) << 32) | (value & MASK32)
