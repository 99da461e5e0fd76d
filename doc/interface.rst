Interface
=========

This page specifies what is seen at the ports and registers of ``vpu_top``.
It is written to verify from: every rule that a testbench checks is stated here
once, with the reference model (``model/``) as the bit-exact arbiter of data
values.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 GHz (800 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - clk
     - command handshake (valid/ready)
   * - ``cmd_data``
     - in
     - 64
     - clk
     - decoded operation, see `Commands`_
   * - ``cmd_idle``
     - out
     - 1
     - clk
     - high when the queue is empty, no operation or BIST run is in flight and ``limb_out_valid`` is low
   * - ``limb_in_valid``, ``limb_in_ready``
     - in, out
     - 1
     - clk
     - limb-in stream handshake
   * - ``limb_in_data``
     - in
     - 256
     - clk
     - eight 32-bit coefficients per beat, coefficient ``i`` of the beat in bits ``[32i+31:32i]``
   * - ``limb_out_valid``, ``limb_out_ready``
     - out, in
     - 1
     - clk
     - limb-out stream handshake; ``limb_out_valid`` and ``limb_out_data`` come
       from registers, and ``limb_out_ready`` reaches only the registers of the
       two-entry output stage
   * - ``limb_out_data``
     - out
     - 256
     - clk
     - as ``limb_in_data``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizer bypassed (release 1.1 also opened the
       clock gates)
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, opens every clock gate
   * - ``scan_in[48:0]``, ``scan_out[48:0]``
     - in, out
     - 49
     - clk, hclk
     - scan chains, bit 48 on ``hclk`` and the others on ``clk`` (see the plan, Crossings, clock gates and scan)

Both streams use the usual valid/ready rule: a beat transfers on a rising edge
of ``clk`` at which valid and ready are both high. A source must hold valid and
data until the beat transfers.

Commands
--------

A command is one 64-bit word on ``cmd_data``. Bits ``[63:60]`` hold the
opcode. Unused bits must be zero, and the unit ignores them.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Stream
   * - 0x1
     - ``SET_PRIME``
     - ``[31:0]`` q = k * 2^16 + 1 (only k in ``[31:16]`` is kept, and ``[15:0]`` is taken as 0x0001)
     - none
   * - 0x2
     - ``LOAD_TWIDDLE``
     - none
     - 512 beats in: T[0] to T[4095]
   * - 0x3
     - ``LOAD_COEF``
     - ``[56]`` pair
     - 512 beats in, coefficient order
   * - 0x4
     - ``LOAD_NTT``
     - ``[56]`` pair
     - 512 beats in, position order
   * - 0x5
     - ``STORE_COEF``
     - ``[56]`` pair
     - 512 beats out, coefficient order
   * - 0x6
     - ``STORE_NTT``
     - ``[56]`` pair
     - 512 beats out, position order
   * - 0x7
     - ``NTT``
     - ``[56]`` pair
     - none
   * - 0x8
     - ``INTT``
     - ``[56]`` pair
     - none
   * - 0x9
     - ``MUL``
     - ``[56]`` pair
     - 512 beats in, position order
   * - 0xA
     - ``MAC``
     - ``[56]`` accumulator pair (the operand is the other pair)
     - 512 beats in, position order
   * - 0xB
     - ``ADD``
     - ``[56]`` pair
     - 512 beats in, position order
   * - 0xC
     - ``SUB``
     - ``[56]`` pair
     - 512 beats in, position order
   * - 0xD
     - ``AUTOMORPH``
     - ``[56]`` pair, ``[55]`` domain (0 coefficient, 1 NTT), ``[44:32]`` Galois element g (odd; bit 32 is taken as 1, so an even g acts as g + 1)
     - none
   * - 0x0, 0xE, 0xF
     - undefined
     - none
     - none

The banks hold two limbs, pair 0 (``bank0``, ``bank1``) and pair 1
(``bank2``, ``bank3``). An NTT or INTT leaves its result in the pair it was
given and overwrites the other pair. Pointwise operations (MUL, MAC, ADD, SUB)
work on limbs in position order (the NTT domain), in place.

Order and flow control
~~~~~~~~~~~~~~~~~~~~~~

Commands run one at a time, in the order received. A queue in front of the
sequencer holds up to four commands besides the one that runs. A command ends
at its last bank, twiddle or transpose-buffer write. A store ends three edges
after its last beat is loaded into the output stage (the ``limb_out`` register
or its skid entry), where it may still wait for ``limb_out_ready``. A command's
origin is the edge of its handshake or the end of the command before it,
whichever is later, and no command starts while a BIST run is active. A BIST
run holds ``cmd_idle`` low for 10,252 cycles and ends one edge before
``cmd_idle`` rises. A command that waited for it has that end as its origin.
The one exception is a pointwise command whose handshake comes before the last
beat of a pointwise command ahead of it. Its origin is the edge before that
last beat, so the stream continues without a gap. `Schedule <schedule.rst>`__ (section Sequencing and bank
contents) gives these edges for every command.

SET_PRIME therefore changes the prime between commands. Every operation before
it completes with the old prime and every operation after it uses the new one.
SET_PRIME and any command with an undefined opcode each take two cycles in the
sequencer. A command with an undefined opcode is accepted, waits its turn like
any other and is then dropped. It changes nothing that a later command uses,
and it keeps ``cmd_idle`` low until it is gone.

``cmd_ready`` is a register that sees a command leave the queue one cycle
late. It falls after the handshake that brings the queue to four waiting
commands, even when a command leaves the queue at the same edge, so a partner
that offers commands back to back sees it drop for at least one cycle whenever
the queue fills. A command leaves the queue one edge after its origin, and
``cmd_ready`` rises again at the edge after the one at which a command leaves
a full queue.

``limb_in_ready`` is high only while a command takes stream beats
(LOAD_TWIDDLE, LOAD_COEF, LOAD_NTT and the pointwise commands) and falls after
the 512th beat. Such a command raises it one edge after its origin, so the
first beat is taken two edges after the origin at the earliest. A source may
offer the first beat before, at or after the command's handshake, and the beat
waits for ``limb_in_ready``. For example, a LOAD_NTT whose handshake is at edge
0 on an idle unit has ``limb_in_ready`` high from edge 1 and takes its beats
at edges 2 to 513 at full rate.

During MUL, MAC, ADD and SUB ``limb_in_ready`` follows the banks' parity: the
unit takes even-numbered beats only at edges of one parity and odd-numbered
beats only at edges of the other, so that reads and write-backs of a bank pair
never meet. A cycle in which ``limb_in_ready`` is high and no beat transfers is
therefore followed by a cycle in which it is low. After a gap of odd length in
``limb_in_valid`` the next beat waits one cycle, and after a gap of even length
it is taken at once. The first beat of a pointwise command may be taken one
edge later than that of a load, when it waits for its parity. At full rate a
beat transfers in every cycle.

``cmd_idle`` falls at the edge of a command's handshake and rises one edge
after the end of the last command in the queue. After a store it rises no
earlier than the edge after its last ``limb_out`` handshake, because it stays
low while ``limb_out_valid`` is high.

Arithmetic
----------

All values are 32-bit unsigned. For q = k * 2^16 + 1 and R = 2^32, limbs are kept
in Montgomery form (x * R mod q). The operations, bit-exact for every 32-bit input,
are defined by the reference model:

* ``mont(a, b)``: T = a * b. Two steps of m = (-T) mod 2^16, T = (T + m * q) >> 16.
  Then T - q if T >= q, else T, taken mod 2^32.
* ``add(a, b)``: s = a + b (33 bits), s - q if s >= q, else s, mod 2^32.
* ``sub(a, b)``: a - b if a >= b, else a - b + q, mod 2^32.
* ``half(x)``: x >> 1 if x is even, else (x + q) >> 1 (33 bits).
* forward butterfly (CT): t = mont(v, w), (add(u, t), sub(u, t)).
* inverse butterfly (GS): (half(add(u, v)), half(mont(sub(u, v), w))).
* MUL: mont(x, s). ADD: add(x, s). SUB: sub(x, s). MAC: add(acc, mont(x, s)),
  with x from the bank and s from the stream.

For inputs in [0, q) every result is in [0, q). For inputs at or above q the
result is whatever these formulas give, and is not a residue in general.

Register map
------------

Registers are 32 bits wide on the AHB-Lite slave, at word addresses. Only word
transfers (``hsize`` = 2) at aligned addresses are accepted. Any other size or
an unaligned address, at any address, gets a two-cycle ERROR response and has
no effect.

Addresses 0x000 to 0x01C are the core registers. An access to one of them
crosses into the ``clk`` domain, and its data phase is held with wait states
for up to 8 ``hclk`` cycles in all. The longest case is an access that follows
another one to a core register and waits for its acknowledge to fall. Writes
to the read-only registers are ignored, with an OKAY response. Every other
address (0x020 to 0xFFC) reads zero and ignores writes, with an OKAY response
and no wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56505501
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``cmd_idle``, [1] BIST busy
   * - 0x008, 0x00C
     -
     - RO
     - read zero
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - write 1 to [0] to start March C- on all 28 macros; ignored unless
       ``cmd_idle`` is high and no run is active; reads zero
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done (cleared when a run starts), [2] any fail
   * - 0x018
     - ``BIST_FAIL``
     - RO
     - [27:0] sticky per-macro fail flags (see `BIST flag map`_)
   * - 0x01C
     - ``BIST_CYCLES``
     - RO
     - core cycles of the run, counting from 0 while it is active and 10,252
       after it

BIST flag map
~~~~~~~~~~~~~

Flag ``6g + i`` belongs to lane group ``u_group<g>`` macro ``i``, with i = 0 to 3
for ``bank0`` to ``bank3`` and 4, 5 for ``twiddle0``, ``twiddle1``. Flags 24 to 27
belong to ``xpose0`` to ``xpose3`` of ``u_permute``.

Power states
------------

Since release 2.1 the unit has two power states, and the ports behave the same
in both.

.. list-table::
   :header-rows: 1

   * - State
     - When
     - Clocks
   * - active
     - a command waits in the queue or runs, a store still has beats in the
       permute partition, a BIST run is active, or fewer than 16 edges have
       passed since any of these or since a write to a core register
     - every register on ``clk`` is clocked
   * - idle
     - otherwise
     - the clocks of the four lane groups and the permute partition are
       stopped, and the top's own logic (command queue, sequencer, stream
       registers, register file and crossing) runs on ``clk``

``cmd_idle`` keeps its meaning and its timing. It is formed in the top from
the queue, the sequencer, the output stage and the BIST controller, and the
stopped clocks do not delay it. After a command that runs alone, with
``limb_out_ready`` high, the partitions see 15 more edges once ``cmd_idle``
has risen, and then stop. They
can also stop while ``cmd_idle`` is low, when the only work left is up to two
beats of a store in the output stage that wait for ``limb_out_ready``. In the
idle state ``cmd_ready`` is high and ``limb_in_ready`` is low, as in release
2.0. A command offered to an idle unit is taken at the first edge at which
``cmd_valid`` is high, and its handshake starts the clocks for the next edge,
early enough that no command, stream beat or BIST operation waits for them.
Every latency in `Schedule <schedule.rst>`__ therefore holds from an idle unit
as well.

AHB-Lite reads work in either state, with the same wait states and data,
because every core register is held in the top: the BIST controller keeps the
flags, the done bit and the cycle count of the last run. A read does not start
the partitions' clocks. A write to a core register (0x000 to 0x01C) starts
them for 16 edges, whatever it writes.

A BIST start, a write of 1 to bit 0 of ``BIST_CTRL`` while ``cmd_idle`` is
high and no run is active, starts the partitions' clocks two edges before the
BIST bus reaches them. They run through the whole March C- run and stop 16
edges after the run ends, and the run's length is unchanged (``BIST_CYCLES``
reads 10,252). The flags, the done bit and the cycle count stay readable
afterwards. An ignored start changes nothing but the clocks for those 16
edges.

Resets
------

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``hresetn`` for at
least 4 ``hclk`` cycles. While a domain is in reset, no port of that domain
accepts a transfer. Outside a reset, ``hclk`` may stop between register
accesses.

Counting the rising edges of ``clk`` after ``rst_n`` falls as E1, E2 and so on,
and those after it rises as R1, R2 and so on, the core ports follow this table.
The edge in parentheses applies when the reset synchronizer resolves a cycle
late.

.. list-table::
   :header-rows: 1

   * - Port
     - Low after
     - High again at the earliest
   * - ``cmd_ready``
     - E2 (E3)
     - after R5 (R6), so a command offered in the first cycle after the reset
       is taken at R6 (R7)
   * - ``limb_in_ready``
     - E2 (E3)
     - after R7 (R8), one edge after the origin of a stream command taken at
       R6 (R7)
   * - ``limb_out_valid``
     - E2 (E3)
     - when a store runs
   * - ``cmd_idle``
     - E3 (E4)
     - after R5 (R6), with nothing in flight

With ``test_mode`` high the synchronizer is bypassed, and every release edge
comes two edges earlier (R3 for R5). The assertion edges are the same.

A transfer can therefore happen at E2 but not later. A core reset drops every
command in the queue or in flight, a command taken at E2 included, and aborts
any stream transfer, which the partner restarts with a new command. The prime,
the twiddle table and the limb banks are undefined afterwards. SET_PRIME must
come before any arithmetic command, LOAD_TWIDDLE before a transform, and the
limbs must be loaded again.

The fabric side keeps running during a core reset, and the core's reset state
crosses into ``hclk``. An access to a core register whose address phase ends
from 10 ns after ``rst_n`` falls until 10 ns after it rises gets the two-cycle
ERROR response at once, with no wait states. From 16 ns after ``rst_n`` rises
the core registers answer normally. Between these times an access may end
either way. An access that is waiting in its data phase when the reset state
arrives ends with ERROR, and a write that ends this way may or may not have
been done. Other addresses answer OKAY throughout.
