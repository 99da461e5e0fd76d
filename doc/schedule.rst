Data layout and cycle schedule
==============================

A limb of 4,096 coefficients lives in two banks of every lane group, 1,024
coefficients per group, two coefficients per 64-bit word. Pair 0 is ``bank0``
and ``bank1``, pair 1 is ``bank2`` and ``bank3``, and "bank b of the pair"
below means bank 2 * pair + b. Every operation is a fixed sequence of cycles in
which each lane group reads at most one word from each of its macros, its two
lanes compute, and the permute partition carries the results to the banks of
the destination groups, whose own address generators make the write addresses.
This chapter gives every address, route and lane operation as a formula of the
operation, the stage, the cycle counter ``c`` (0 to 255 within a stage or
pass) and the group index ``g``. The generators in ``model/schedule.py`` follow
these formulas line by line. The reference model executes them, and
``python3 -m model.enumerate`` checks every cycle of every operation.

Notation: ``x[i]`` is bit i of x, ``x[i:j]`` a bit field, ``{x, y}``
concatenation with x on the left, ``~x`` the complement within the field's
width, and ``^`` exclusive or. An element is one 32-bit coefficient. A 64-bit
word holds element 0 in bits [31:0] (the low half) and element 1 in bits
[63:32]. The 128-bit ``xfer_out`` and ``xfer_in`` ports hold element
2 * slot + half, so slot 0 is bits [63:0] and slot 1 is bits [127:64]. A
transpose word holds elements 0 to 3.

Pipeline and latency symbols
----------------------------

All latencies count clock edges from the edge at which a macro samples its
read address (edge 0), and the ``F_*`` terms from the events defined in
`Sequencing and bank contents`_. The sequencer and the RTL set them as
parameters, and the enumeration is run with the defaults and with the shuffle
latency at the limit of 22.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Default
     - From
     - To
   * - ``LG_OUT``
     - 10
     - bank read address
     - ``xfer_out`` register (read register at 1, lane at 2 to 9)
   * - ``P``
     - 4
     - ``xfer_out`` register
     - ``g<n>_out`` register (input register, two network stages, output register)
   * - ``LG_IN``
     - 3
     - ``g<n>_out`` register
     - bank write (``xfer_in`` register, collar pin register, macro)
   * - ``D``
     - 17
     - bank read address
     - destination bank write, ``D = LG_OUT + P + LG_IN``, at most 22
   * - ``L_LOCAL``
     - 13
     - bank read address
     - local write-back of a pointwise result, must be odd
   * - ``P_XW``
     - 5
     - ``xfer_out`` register
     - transpose macro write
   * - ``P_XR``
     - 4
     - transpose read address
     - ``g<n>_out`` register
   * - ``IN_G``
     - 4
     - ``limb_in`` handshake
     - ``g<n>_out`` register
   * - ``IN_X``
     - 3
     - ``limb_in`` handshake
     - transpose macro write
   * - ``X_OUT``
     - 3
     - transpose read address
     - ``limb_out`` register (valid and data at the port)
   * - ``F_START``
     - 5
     - command origin
     - first macro access (command, decode, sequencer, partition input and
       collar address registers)
   * - ``F_BEAT``
     - 2
     - command origin
     - first ``limb_in`` handshake at the earliest (command and
       ``limb_in_ready`` registers)
   * - ``F_STORE``
     - 3
     - last beat of a store into the output stage (``limb_out`` register or
       skid entry)
     - end of the store (skid buffer idle, sequencer finish)
   * - ``F_END``
     - 1
     - end of a command
     - ``cmd_idle`` high

The lane takes nine edges in every mode, so the forward butterfly is padded to
the depth of the inverse one and every network operation has the same ``D``.

Word layouts
------------

A position p (0 to 4095) is an index in the transform's data order. In the
coefficient domain it is the coefficient index, and in the NTT domain position
p holds the evaluation at psi^(2 * bitrev(p) + 1), with bitrev over 12 bits.

.. list-table::
   :header-rows: 1

   * - Layout
     - Word w holds
     - Group
     - Bank of the pair
     - Address
   * - split, forward map
     - positions w, w + 2048 (w < 2048)
     - ``w[1:0]``
     - ``w[10]``
     - ``w[9:2]``
   * - split, inverse map
     - positions w, w + 2048 (w < 2048)
     - ``3 - w[2:1]``
     - ``w[0] ^ w[10]``
     - ``w[10:3]``
   * - pair
     - positions 2w, 2w + 1 (w < 2048)
     - ``3 - w[1:0]``
     - ``w[2]``
     - ``w[10:3]``

The lower position is always the low half. A limb in the coefficient domain is
kept in the split layout with the forward map, a limb in the NTT domain in the
pair layout. The inverse map appears only between inverse NTT stages.

Twiddle layout
~~~~~~~~~~~~~~

The table is T[j] = psi^bitrev(j) in Montgomery form, j = 0 to 4095. Group g
holds the entries with j mod 4 = g that stages 2 to 11 need, and every group
keeps T[1], T[2] and T[3] (stages 0 and 1) in registers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word w, low half
     - Word w, high half
     - Used by
   * - ``twiddle0``
     - T[8w + g]
     - T[8w + 4 + g]
     - stages 2 to 10 (word 0 low half unused)
   * - ``twiddle1``
     - T[2048 + 4w + g]
     - T[3072 + ((4w + g) ^ 4)]
     - stage 11

Transpose layouts
~~~~~~~~~~~~~~~~~

Stream traffic uses the block layout. Block B (0 to 1023) holds stream
elements 4B to 4B + 3, that is, elements 0 to 3 or 4 to 7 of beat B >> 1, in
macro ``xpose{2 * B[9] + B[0]}`` at address ``B[8:1]``. A beat therefore
occupies one address in ``xpose0`` and ``xpose1`` (beats 0 to 255) or in
``xpose2`` and ``xpose3`` (beats 256 to 511). The automorphism uses the column
layout, in which macro d at address c holds the two words of lane group d at
bank address c, bank 0 in elements 0 and 1 and bank 1 in elements 2 and 3.

Forward NTT
-----------

The forward transform is the constant-geometry form with Cooley-Tukey
butterflies. In stage s (0 to 11) butterfly k (0 to 2047) reads positions k
and k + 2048, computes ``t = mont(v, w)``, ``(add(u, t), sub(u, t))`` with u
at position k and v at k + 2048, and writes positions 2k and 2k + 1. Its
twiddle is ``T[2^s + (k mod 2^s)]``. Natural order in gives the NTT-domain
order out. Stage s reads pair ``pair ^ s[0]`` and writes the other one, so the
result of stage 11 is in the pair given by the command.

Group g in stage cycle c works on sequence index and butterfly

.. code-block:: text

   a  = (c + 128 * g[1]) mod 256
   k  = 4a + g                    lane 0
   k1 = k + 1024                  lane 1, stages 0 to 10
   k1 = 1024 + (k ^ 4)            lane 1, stage 11

Groups 2 and 3 run half a stage ahead in their sequence, so the two sources
that feed one destination group always write different banks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank 0 read
     - Bank 1 read
     - Twiddle (lane 0, lane 1)
   * - 0
     - a
     - a
     - register T[1], T[1]
   * - 1
     - a
     - a
     - register T[2 + k[0]], same
   * - 2 to 10
     - a
     - a
     - ``twiddle0`` address j >> 3, half j[2], j = 2^s + (k mod 2^s), same
   * - 11
     - a
     - a ^ 1
     - ``twiddle1`` address a, low half, high half

Lane 0 takes u and v from the low and high halves of the bank 0 word, lane 1
from the bank 1 word.

In stages 0 to 10, ``xfer_out`` slot 0 is the split word 2k (lane 0 output 0
in the low half, lane 1 output 0 in the high half) and slot 1 is word 2k + 1
(both lanes' output 1). The network sends source slot sigma of group g to group
``2 * g[0] + sigma``, slot ``a[7]``. The destination group d writes slot b at
edge ``S + c' + D``, where S is the stage's first read edge and c' the source
cycle, to address ``{c'[6:0], b ^ c'[7]}``. The source was group
``2 * (b ^ c'[7]) + d[1]``.

In stage 11 lane h puts its two outputs (positions 2k_h and 2k_h + 1) into
slot h, which is pair word k_h. Both slots go to group 3 - g, slot 0 into bank
``a[0]`` and slot 1 into bank ``~a[0]``. The destination writes bank b at
address ``{b ^ a[0], a[7:1]}``, with a taken from its source group 3 - d.

Inverse NTT
-----------

Inverse stage r (0 to 11) undoes forward stage s = 11 - r with Gentleman-Sande
butterflies. Butterfly k reads positions 2k and 2k + 1 and writes positions k
and k + 2048 with ``(half(add(u, v)), half(mont(sub(u, v), w)))``. The lane
takes u from position 2k + 1 and v from position 2k, and w is
``T[2^(s+1) - 1 - (k mod 2^s)]``. Swapping u and v stands in for the negated
table entry, because psi^(-e) = -psi^(N - e), so no twiddle is ever negated.
Twelve halvings give the factor 1/N. Stage r reads pair ``pair ^ r[0]``.

Group g in stage cycle c works on

.. code-block:: text

   a  = c                       stage 0
   a  = (c + g[0]) mod 256      stages 1 to 11
   k  = 4a + 3 - g              lane 0
   k1 = 1024 + (k ^ 4)          lane 1, stage 0
   k1 = k + 1024                lane 1, stages 1 to 11

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Lane h inputs (u, v)
     - Twiddle (lane 0, lane 1)
   * - 0
     - pair words k (bank a[0], address {0, a[7:1]}) and k1 (bank ~a[0],
       address {1, a[7:1]})
     - high and low half of word k_h
     - ``twiddle1`` address (~a) ^ 1, high half, low half
   * - 1 to 11
     - inverse-map words 2k (bank a[7]) and 2k + 1 (bank ~a[7]), both at
       address a
     - half h of word 2k + 1, half h of word 2k
     - s = 0: T[1]. s = 1: T[3 - k[0]]. s = 2 to 11: ``twiddle0`` address
       j >> 3, half j[2], j = 2^(s+1) - 1 - (k mod 2^s)

Lane h writes word k_h (its output 0 low, output 1 high) to ``xfer_out`` slot
h. Stages 0 to 10 write the inverse map, stage 11 the forward map.

.. list-table::
   :header-rows: 1

   * - Stage
     - Source route (group g, slot h)
     - Destination write (group d, slot b)
   * - 0
     - group ``{~(a[0] ^ h), g[1]}``, slot ``g[0] ^ h ^ 1``
     - h = ``~d[1] ^ c'[0]``, address ``{h, c'[7:1]}``
   * - 1 to 10
     - group ``{~a[0], g[1]}``, slot ``~g[0] ^ h``
     - g[0] = ``c'[0] ^ ~d[1]``, a = c' + g[0], address ``{b ^ ~g[0], a[7:1]}``
   * - 11
     - group 3 - g, slot h
     - address a of source group 3 - d

The one-cycle offset of groups 1 and 3 keeps groups 0 and 1 (and 2 and 3),
which feed the same destination pair of groups, on different destinations in
every cycle. Stage 0 runs without it, because there the two sources of a
destination already fill its two banks in the same cycle.

Stage gap and NTT length
------------------------

Every destination bank is written in each of the 256 cycles of a stage's
write window, so the next stage can read a bank only after its last write.
Stage n + 1 starts its reads ``256 + G`` edges after stage n, and the smallest
gap is ``G = D``, whatever the read order. The enumeration confirms this for
every stage transition: with G = D - 1 the first read of the next stage meets
the last write of the previous one.

From the command handshake to ``cmd_idle``, an NTT or INTT takes

.. code-block:: text

   F_START + 11 * (256 + D) + 256 + D - 1 + F_END

.. list-table::
   :header-rows: 1

   * - D
     - Stage gap
     - NTT and INTT cycles
   * - 17 (default)
     - 17
     - 3,281
   * - 22 (limit)
     - 22
     - 3,341

The gaps and cycle counts are those that ``python3 -m model.enumerate``
reports, and both counts are inside the specification's 3,400 cycles. The
start costs F_START = 5 edges and the finish F_END = 1.

Pointwise operations
--------------------

MUL, MAC, ADD and SUB work in place on a limb in the pair layout. Stream beat
n (elements 8n to 8n + 7) covers pair words 4n to 4n + 3, one word in every
group, all in bank ``n[0]`` at address ``n[8:1]``. Group g takes stream
elements 6 - 2g and 7 - 2g, which the network delivers on ``xfer_in`` slot
``n[0]``, and lane h works on half h.

The bank read of beat n is sampled at ``t + IN_G``, where t is the beat's
``limb_in`` handshake, so the bank word and the stream elements reach the lane
in the same cycle. The result is written back into the same bank and address
at ``t + IN_G + L_LOCAL`` over a path inside the lane group. MAC reads the
operand from bank ``n[0]`` of the other pair and the accumulator from the pair
in the command, and writes the accumulator.

Because ``L_LOCAL`` is odd, bank 0 of a pair is read only at even edges and
written only at odd edges, and bank 1 the other way round, provided every beat
is read at an edge of its own bank's parity. The sequencer therefore holds
``limb_in_ready`` high at handshake edge t only when ``(t + IN_G) mod 2``
equals the bank bit of the next beat, with t counted from R1 of the last core
reset (R2 when the synchronizer samples the release late) as edge 0. R1 is the
first rising edge of ``clk`` after ``rst_n`` rises (`Interface
<interface.rst>`__, section Resets). The phase is the same with ``test_mode``
high or low, and it is kept across idle periods. At full rate that is every
edge, so 512 beats take 512 cycles. After a gap of odd length in
``limb_in_valid``, ``limb_in_ready`` is low for one edge. Pointwise commands
follow one another without a gap, because the same parity rule holds across
them.

NTT-domain load and store
-------------------------

LOAD_NTT writes beat n directly. Group g writes stream elements 6 - 2g and
7 - 2g (low, high) into bank ``n[0]`` at address ``n[8:1]`` at edge
``t + IN_G + LG_IN``.

STORE_NTT copies the limb to the transpose buffer in 256 cycles and then sends
it out of the buffer at the stream's pace. In cycle c group g reads bank 0 at
address c and bank 1 at address ``c ^ 128`` and sends them unchanged on
``xfer_out`` slots 0 and 1. With x = 3 - g, slot 0 goes to
``xpose{2 * c[7] + x[1]}`` and slot 1 to ``xpose{2 * ~c[7] + x[1]}``, elements
``2 * x[0]`` and ``2 * x[0] + 1`` of the word at address ``{c[6:0], 0}`` and
``{c[6:0], 1}`` respectively. Two groups fill each transpose word in the same
cycle, which is written at ``LG_OUT + P_XW`` after the bank read.

Every store then reads beat n from ``xpose{2 * n[8]}`` (elements 0 to 3) and
``xpose{2 * n[8] + 1}`` (elements 4 to 7) at address ``n[7:0]``. The reads
start the edge after the last transpose write and follow one a cycle. Beat n
is loaded into the top's output stage ``X_OUT`` after its read, one edge
after beat n - 1 at the earliest, and not before the edge after the handshake
of beat n - 2. The output stage is the ``limb_out`` register and one skid
entry: a beat goes straight to the register when it is empty or being
emptied, and to the skid entry otherwise, from which it moves to the register
at the handshake of the beat ahead of it. A beat is offered on the port from
the edge at which it reaches the register. The skid buffer beside the read
port holds five beats, so the read of beat n at edge r also waits until beat
n - 5 has been loaded into the output stage at edge r - 2 or earlier. That is
exactly enough for a beat a cycle, and ``limb_out_ready`` never stalls a bank.
At full rate every beat goes straight to the register, and the first beat is
taken four edges after the first read.

Coefficient-domain load and store
---------------------------------

LOAD_COEF takes the 512 beats into the transpose buffer in the block layout
(written ``IN_X`` after each handshake) and then drains it to the banks in 256
cycles, starting the edge after the last fill write. In drain cycle c every
macro m reads address ``{m[0] ^ c[0], c[7:1]}``. Group g receives element g of
every macro and writes

.. code-block:: text

   bank 0, address c      low: xpose{c[0]} element g      high: xpose{2 + c[0]} element g
   bank 1, address c ^ 1  low: xpose{1 - c[0]} element g  high: xpose{3 - c[0]} element g

at ``P_XR + LG_IN`` after the transpose read. STORE_COEF runs the same
mapping the other way. In cycle c group g reads bank 0 at c and bank 1 at
``c ^ 1``, and the four elements go to the same macro elements and addresses,
written ``LG_OUT + P_XW`` after the bank read.

LOAD_TWIDDLE fills the buffer in the same way with T[0] to T[4095]. Drain cycle
c reads ``xpose0`` and ``xpose1`` at address c and ``xpose2`` and ``xpose3`` at
``{m[0] ^ c[0], c[7:1]}``, and group g writes

.. code-block:: text

   twiddle0, address c   low: xpose0 element g            high: xpose1 element g
   twiddle1, address c   low: xpose{2 + c[0]} element g   high: xpose{3 - c[0]} element g

A 257th drain cycle reads ``xpose0`` at address 0 (T[0] to T[3]), and the
network sends elements 1 to 3 to every group, which loads them into its
stage 0 and 1 registers. The stage 11 pairs, which arrive 128 beats apart,
meet in the buffer.

Automorphism
------------

AUTOMORPH applies X to X^g for the odd Galois element g in command bits
[44:32] (bit 32 is taken as 1). Both domains take two passes of 256 cycles
through the transpose buffer in the column layout, so the limb stays in its
pair and the other pair is untouched. Pass 2 starts the edge after the last
transpose write of pass 1.

In the coefficient domain coefficient i moves to position ``g * i mod 4096``
and is negated when ``g * i mod 8192`` is 4096 or more. The negation is
``sub(0, x)`` in the source lane. A column, the four coefficients
``C + 1024m`` (m = 0 to 3) that group ``C[1:0]`` keeps at address
``C[9:2]``, maps onto a whole column, so every write is a whole word.

.. code-block:: text

   pass 1, cycle c, group r:  read bank 0 and bank 1 at address c, column C = 4c + r
      G  = g * C mod 8192,  L = G[9:0],  Q = G[12:10]
      element m (bank m[0], half m[1]) becomes element 2 * y[0] + y[1] of
      xpose{L[1:0]} at address L[9:2], where y = (Q + g * m) mod 8,
      and is negated when y[2] = 1
   pass 2, cycle c:  every macro reads address c, xpose{d} goes to group d,
      elements 0 and 1 to bank 0 and elements 2 and 3 to bank 1, address c

The four source groups always land in four different macros because
``L[1:0] = g * r mod 4``. In both passes lane h passes the bank h word
through (negating elements in pass 1 of the coefficient domain), so
``xfer_out`` slot h carries bank h.

For example, with g = 3 coefficient 1500 (column 476, m = 1) is read in cycle
119 by group 0 from bank 1, low half. G = 1428 gives L = 404 and Q = 1, so
y = 4, and the coefficient is negated and written to element 0 of ``xpose0``
at address 101. Pass 2 puts it into group 0, bank 0, address 101, low half,
which is position 404 = 4500 - 4096.

In the NTT domain output position p takes input position p' with
``2 * bitrev(p') + 1 = g * (2 * bitrev(p) + 1) mod 8192`` and nothing is
negated. The 16 positions that share ``p[11:4]`` (one bank address in every
group and bank) map onto one such row as a whole, so pass 1 copies row c
unchanged into address c of the column layout and pass 2 gathers.

.. code-block:: text

   pass 1, cycle c, group d:  read bank 0 and bank 1 at address c,
      write them to xpose{d} at address c
   pass 2, cycle c:
      E  = g * (2 * bitrev8(c) + 1) mod 8192
      every macro reads address bitrev8(E[8:1])
      output position x = p[3:0] of row c (group 3 - x[2:1], bank x[3], half x[0])
      takes y = bitrev4((E[12:9] + g * bitrev4(x)) mod 16)
      from xpose{3 - y[2:1]} element 2 * y[3] + y[0]

For example, with g = 5 row 0 of the output has E = 5, reads row
bitrev8(2) = 64, and its position x = 1 takes y = bitrev4(40 mod 16) = 1,
that is input position 1025. Indeed 2 * bitrev(1) + 1 = 4097 and
5 * 4097 mod 8192 = 4101 = 2 * bitrev(1025) + 1.

The network is a 16 by 16 crossbar of elements, so both gathers are plain
routes. Pass 1 writes at ``LG_OUT + P_XW`` and pass 2 at ``P_XR + LG_IN``
after its read.

Sequencing and bank contents
----------------------------

The sequencer runs one command at a time. A command's origin is the edge of
its ``cmd_data`` handshake or the end of the command before it, whichever is
later. A command without an input stream makes its first macro access
``F_START`` after its origin. A command with one raises ``limb_in_ready``
``F_BEAT - 1`` after its origin and keeps it up to its last beat, apart from
the parity rule of the pointwise commands. Its first beat is therefore taken
``F_BEAT`` after the origin at the earliest, or one edge later when a
pointwise command's first beat waits for its parity. At all other times
``limb_in_ready`` is low. A source may therefore offer the first beat before,
at or after the command's handshake, and the beat waits for ``limb_in_ready``.
The exception is a pointwise command whose handshake comes before the last
beat of a pointwise command ahead of it. Its origin is the edge before that
last beat, so its first beat follows the previous one without a gap.

A command ends at its last bank, twiddle or transpose write. For LOAD_TWIDDLE
that is ``P_XR + LG_IN`` after the 257th drain read, where the stage 0 and 1
registers count as written (they load one edge earlier, from the lane group's
``xfer_in`` register). A store ends ``F_STORE`` after its last beat is loaded
into the output stage, and SET_PRIME two edges after its origin.
``cmd_idle`` rises ``F_END`` after the end of the last command in the queue,
and after a store not before the edge after its last ``limb_out`` handshake.
It therefore never rises before a command's last write, and a command that
follows can read everything the previous one wrote.

For a LOAD_NTT issued to an idle unit with its handshake at edge 0, for
example, ``limb_in_ready`` is high from edge 1, the beats are taken at edges 2
to 513, the last bank write is at 520 and ``cmd_idle`` rises at 521. A
STORE_NTT queued behind it makes its first bank read at 525. If a sink
holds ``limb_out_ready`` low at edges 791 to 800 of a STORE_NTT from edge 0,
the last beat, loaded into the ``limb_out`` register at 790, is taken at 801.
The store ends at 793, a queued command may start from there, and with an
empty queue ``cmd_idle`` rises at 802.

At full stream rate, with ``limb_out_ready`` held high and the unit idle, the
commands take the following numbers of cycles, from the edge of the command
handshake to the edge at which ``cmd_idle`` rises. The terms count edges: a
start latency to the first access or beat, n - 1 from the first to the last of
n consecutive cycles, the latency to the write or register load that the last
one causes, one edge from a pass's last transpose write to the next pass's
first read, and the finish.

.. list-table::
   :header-rows: 1

   * - Command
     - Cycles
     - Made of
   * - SET_PRIME
     - 3
     - 2 + ``F_END``
   * - LOAD_NTT
     - 521
     - ``F_BEAT`` + 511 + ``IN_G + LG_IN`` + ``F_END``
   * - LOAD_COEF
     - 780
     - ``F_BEAT`` + 511 + ``IN_X`` + 1 + 255 + ``P_XR + LG_IN`` + ``F_END``
   * - LOAD_TWIDDLE
     - 781
     - as LOAD_COEF with 257 drain cycles
   * - STORE_COEF, STORE_NTT
     - 794
     - ``F_START`` + 255 + ``LG_OUT + P_XW`` + 1 + 511 + ``X_OUT`` +
       ``F_STORE`` + ``F_END``
   * - NTT, INTT
     - 3,281
     - ``F_START`` + 11 * (256 + ``D``) + 255 + ``D`` + ``F_END``
   * - MUL, MAC, ADD, SUB
     - 531 or 532
     - ``F_BEAT`` + 511 + ``IN_G + L_LOCAL`` + ``F_END``, one more edge when
       the first beat waits for its parity
   * - AUTOMORPH
     - 539
     - ``F_START`` + 255 + ``LG_OUT + P_XW`` + 1 + 255 + ``P_XR + LG_IN`` +
       ``F_END``

``python3 -m model.enumerate`` reports each of these counts. An NTT or INTT
leaves the other pair holding the result of its stage 10, which is the input
of its last stage: for NTT the split layout with the forward map, for INTT the
split layout with the inverse map. A load, store or automorphism leaves its last
data in the transpose buffer. No other operation changes the other pair.

Wake-up from idle
-----------------

Since release 2.1 the partitions' clocks stop while the unit is idle
(`Specification <plan.rst>`__, section Partition clock gating and the clock
network). Waking them costs no cycle, so every count in the table above holds
from the command handshake to ``cmd_idle`` on an idle unit too. The handshake
at edge H opens the partitions' clocks from H + 1, and no partition register
needs an edge before H + 2. At H + 2 the partitions register the prime, the
Galois element and the domain that the command's start loaded, and at H + 3
(``F_START`` - 2 after the origin) the first issue record reaches their input
registers. A stream command takes its first beat at H + 2 at the earliest,
and the beat enters the permute partition at H + 3. An NTT issued to an idle
unit with its handshake at edge 0 therefore still makes its first bank read
at 5 and raises ``cmd_idle`` at 3,281.

Commands that follow one another are unchanged. The clocks stay on while a
command waits in the queue or runs, and for 16 edges after the last work ends,
so a command whose origin is the end of the one before, or that comes within
those 16 edges, finds them running. One that comes later opens them with its
handshake as on an idle unit. In both cases the edges in this chapter stand.
