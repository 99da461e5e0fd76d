Specification
=============

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator. It works on limbs of 4,096 coefficients, each a 32-bit residue
modulo one NTT-friendly prime at a time, and does forward and inverse NTTs,
pointwise arithmetic and Galois automorphisms on them. Eight lanes each do one
butterfly or one multiply-accumulate per cycle. The unit is built in ASAP7 for
a core clock of 1.25 GHz (800 ps), the speed grade of release 2.0, and release
1.3 is its 1.125 GHz (889 ps) grade. Release 2.1 keeps that clock and stops the
partitions' clocks while the unit is idle. The chip carries 64 copies, so every square
micron and every milliwatt of test power counts 64 times.

What the unit shows at its ports and registers is specified in `Interface
<interface.rst>`__, and the cycle-by-cycle schedule of each operation in
`Schedule <schedule.rst>`__. This chapter explains how the unit is built and
why, and derives its main sizes and margins.

Levels
------

The unit is hardened in two levels. The top, ``vpu_top``, contains four copies
of one hardened lane group and one hardened permute partition, and its own
logic around them.

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 10 10

   * - Level (module)
     - Instances
     - Contents
     - Cells planned
     - Macros
   * - ``vpu_top``
     - 1
     - sequencer (``u_sequencer``), command queue, limb stream registers,
       AHB-Lite slave (``u_ahb``) and its crossing, BIST controller
       (``u_mbist``), reset and test control (``u_reset``)
     - 10,000 own
     - none
   * - ``vpu_lane_group``
     - ``u_group0`` to ``u_group3``
     - lanes ``u_lane0`` and ``u_lane1``, limb banks ``u_bank0`` to
       ``u_bank3``, twiddle banks ``u_twiddle0`` and ``u_twiddle1``, their
       collars, local address generators
     - 24,000
     - 6 x ``fakeram_256x64``
   * - ``vpu_permute``
     - ``u_permute``
     - 16-port network, whole-limb transpose buffer ``u_xpose0`` to
       ``u_xpose3``, stream ports
     - 20,000
     - 4 x ``fakeram_256x128``

With four lane groups the unit holds about 126,000 standard cells and 28
macros. The planned counts include the hold buffers that the SRAM inputs need
(about 2,200 in each lane group). Each planned count is corrected with the
measured one after the first synthesis (see `Sizing`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Reaches
   * - core
     - ``clk``
     - 0.800 ns (1.25 GHz; 0.889 ns in the 1.125 GHz grade)
     - 27 ps, 8 ps
     - every level
   * - fabric
     - ``hclk``
     - 2.0 ns (500 MHz)
     - 27 ps, 8 ps
     - AHB-Lite slave only, asynchronous to ``clk``

The unit has three modes, each with its own constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - What runs
   * - ``func``
     - ``clk`` at 0.800 ns, ``hclk`` at 2.0 ns
     - commands, streams and register access
   * - ``mbist``
     - as ``func``
     - March C- at speed on ``clk``, the BIST controller driving the collars;
       flags read over AHB-Lite
   * - ``shift``
     - ``clk`` and ``hclk`` at 10 ns (100 MHz)
     - scan shift with ``test_mode`` and ``scan_en`` high, capture with
       ``scan_en`` low

Setup and hold are closed at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as
well, in every mode. The port budgets are 400 ps for the command and limb
ports, 800 ps for AHB-Lite, and 2.0 ns for the scan ports in ``shift``. The
SRAM views are typical-only (0.7 V, 25 C), so every SRAM figure at SS or FF is
an estimate. The macro's 218 ps access and 50 ps setup and hold are used at
every corner.

Arithmetic
----------

The prime is any q = k * 2^16 + 1 below 2^32, so q = 1 mod 8,192 and a
4,096-point negacyclic NTT exists for every such prime. The largest is
0xFFF00001 (k = 65,520), and k may be even or odd. SET_PRIME takes k from
bits [31:16] of its field and the low 16 bits as 0x0001, whatever they hold.

Each lane has one 32 x 32 multiplier with its Montgomery reduction, a modular
adder and subtractor, and two halving units. We use Montgomery multiplication
with R = 2^32 in two word-level reduction steps of 16 bits. Because q = 1 mod
2^16, the Montgomery constant is -1, so each step needs only a 16 x 16
multiply by k (the word-level form in *A Brief Survey on Hardware
Implementation of Fully Homomorphic Encryption*, section 4.3, Integer Modular
Multipliers). The sum before the final correction needs 33 bits, because it
reaches 2q - 1.

Limbs and twiddles are kept in Montgomery form (x * R mod q), so a pointwise
product needs no extra scaling. For example, the constant polynomial 1 is
loaded as R mod q, which is 2,162,687 for q = 4,292,804,609. The exact
formulas for every operation, bit for bit, are in `Interface <interface.rst>`__
(section Arithmetic), and the reference model in ``model/`` computes them.

Inputs are meant to lie in [0, q). A residue at or above q, whether from the
stream or left in a bank after a change of prime, is processed by the same
formulas. The result is defined (the model gives it) but is not a residue in
general, and nothing else is affected.

Memories and layouts
--------------------

.. list-table::
   :header-rows: 1

   * - Collar
     - Level
     - Words x bits
     - Contents
   * - ``u_bank0`` to ``u_bank3``
     - lane group
     - 256 x 64
     - limb coefficients, two per word; pair 0 is ``bank0`` and ``bank1``,
       pair 1 is ``bank2`` and ``bank3``
   * - ``u_twiddle0``, ``u_twiddle1``
     - lane group
     - 256 x 64
     - this group's part of the twiddle table, two entries per word
   * - ``u_xpose0`` to ``u_xpose3``
     - permute
     - 256 x 128
     - one whole limb, four coefficients per word

Every macro is single-port, so a bank is read or written at most once a cycle,
and every write replaces a whole word. A limb occupies one pair of banks in
each group (512 words in all), so the unit holds two limbs. An NTT stage reads
one pair and writes the other.

A limb is kept in one of two word layouts. Position p is a coefficient's index
in the transform's data order.

.. list-table::
   :header-rows: 1

   * - Layout
     - Word holds
     - Group
     - Bank within the pair
   * - split
     - positions p and p + 2048 (p < 2048)
     - forward map: p mod 4; inverse map: 3 - ((p >> 1) mod 4)
     - forward map: p >= 1024; inverse map: p[0] xor p[10]
   * - pair
     - positions 2j and 2j + 1
     - 3 - (j mod 4)
     - j[2]

The split layout serves the NTT's inner stages and the coefficient domain. The
pair layout serves the NTT domain, where pointwise operations stream the limb
in position order, because its bank alternates with every stream beat across
the whole limb. `Schedule <schedule.rst>`__ gives, for every operation, which
layout each step reads and writes and in which cycle.

The twiddle table has 4,096 entries, T[j] = psi^bitrev(j) in Montgomery form,
where psi is a primitive 8,192nd root of unity modulo q. One table serves both
directions because psi^(-e) = -psi^(N-e). Stage s of the forward transform
uses T[2^s + (k mod 2^s)] for butterfly k, and stage s of the inverse needs
the negated entry -T[2^(s+1) - 1 - (k mod 2^s)]. The inverse lane takes u and
v swapped instead, since (v - u) * w = (u - v) * (-w), so no entry is ever
negated. Group g does the butterflies
with k mod 4 = g in the forward direction and 3 - g in the inverse, so in
stages 2 to 11 it needs only the entries whose index within the stage is g
mod 4. That is 2^0 + 2^1 + ... + 2^9 = 1,023 entries, which fill its two
twiddle banks (1,024 slots). The three entries of stages 0 and 1 are held in
registers in every group.

Operations and throughput
-------------------------

Commands arrive as 64-bit decoded operations on the command port and run in the
order received. `Interface <interface.rst>`__ gives the format. The set is
prime selection, twiddle loading (once per prime), limb load and store in
either domain, forward and inverse NTT, pointwise multiply,
multiply-accumulate, add and subtract, and automorphism by an odd Galois
element.

NTT
~~~

The NTT is the constant-geometry radix-2 form, 12 stages of 2,048
butterflies. In the forward direction butterfly k (0 to 2047) reads positions
k and k + 2048 and writes positions 2k and 2k + 1, so every stage has the same
data flow. Natural-order input gives bit-reversed output, and the inverse
takes that order back. The forward transform uses Cooley-Tukey butterflies
(u + v*w, u - v*w), and the inverse uses Gentleman-Sande butterflies
((u + v)/2, (u - v)*w/2), whose twelve halvings give the factor 1/N. The
negacyclic pre- and post-scaling is folded into the twiddles, as in the merged
forms of the survey's section 4.1, NTT/INTT-Based Polynomial Multipliers.

Each stage issues 2,048 / 8 = 256 cycles of butterflies. In the forward
transform group g takes the butterflies with k mod 4 = g, lane 0 taking k and
lane 1 taking k + 1024 (1024 + (k xor 4) in the last stage), and groups 2 and 3
walk their sequence half a stage ahead of groups 0 and 1. The inverse takes k
mod 4 = 3 - g, and groups 1 and 3 walk theirs one cycle ahead. Both offsets are
rotations of the order within a stage, not delays, and they make the two source
groups that feed one destination group write different banks in every cycle.

The next stage reads the pair that this stage writes, and every bank of that
pair is written in each of the 256 cycles of the stage's write window, so the
next stage can read only after the last write has landed. The smallest stage
gap is therefore the shuffle latency D = 17 (see `Pipeline and the shuffle
bound`_), whatever the read order, and the model's enumeration shows that a gap
of D - 1 collides. With the start cost F_START = 5 from the command's origin
to its first macro access (command register, decode, sequencer, partition
input register and the collar's address register) and the finish cost
F_END = 1 from its last write to ``cmd_idle`` (``cmd_idle``'s own register),
an NTT or INTT issued to an idle unit takes, from the command handshake to
``cmd_idle``:

   F_START + 11 x (256 + D) + 256 + D - 1 + F_END = 5 + 3,003 + 272 + 1
   = 3,281 cycles

The limit is 3,400 cycles, which leaves 119 cycles of margin. Even with D at
its own limit of 22 the transform takes 3,341 cycles. The testbench measures
both directions.

Pointwise operations
~~~~~~~~~~~~~~~~~~~~

MUL, ADD, SUB and MAC stream one operand from ``limb_in`` at eight
coefficients a beat and work in place on a limb in the pair layout. At full
rate the unit accepts a beat in every cycle, so 512 beats take 512 cycles,
which is 8 coefficients per cycle. Consecutive pointwise commands follow one
another without a gap.

MAC reads the bank operand and the accumulator, and writes the accumulator
back in place. The accumulator's two banks alternate between reading and
writing, so the result goes back over a local path inside the lane group whose
read-to-write latency is odd (13 edges, against 17 through the permute
partition). The sequencer issues a beat only in a cycle whose parity matches
that beat's bank. After an odd-length gap in
``limb_in_valid`` it therefore holds ``limb_in_ready`` low for one cycle, and
the stream continues at full rate after that.

Loads, stores and twiddles
~~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient-domain load goes through the transpose buffer: 512 beats in at
eight coefficients a cycle, then 256 cycles to the banks in the split layout.
The twiddle table is loaded the same way, because its stage-11 pairs arrive
128 beats apart, and the stage 0 and 1 entries are copied into every group on
the way. An NTT-domain load enters the banks directly in the pair layout.

Every store goes through the transpose buffer (256 cycles from the banks, then
out at the stream's pace). Only a short credit-based skid buffer beside the
buffer's read port waits on the top's output stage, so a stall never reaches the
fixed-latency bank pipeline and no beat is lost. The top's output stage is
the ``limb_out`` register and one skid entry. It offers the partition a ready
that is a register (an empty skid entry), so ``limb_out_ready`` reaches only
the registers of that stage and no path runs from the port into the
partition.

Automorphism
~~~~~~~~~~~~

AUTOMORPH applies X -> X^g for an odd Galois element g (1 to 8,191, command
bits [44:32]) to the limb in the named pair, in two passes of 256 cycles
through the transpose buffer. The other pair is untouched. Command bit [55]
tells in which domain the limb is held, because the map differs.

* Bit [55] = 0, coefficient domain. Coefficient i moves to j = g * i mod
  8,192. If j < 4,096 it lands at j unchanged. Otherwise it lands at j - 4,096
  negated, as ``sub(0, x)``, because X^4096 = -1. For example, with g = 3
  coefficient 1,500 lands at 4,500 - 4,096 = 404 with its sign changed.
* Bit [55] = 1, NTT domain. The limb holds the values at the odd powers of
  psi, and X -> X^g only moves them among positions. It is a pure position
  permutation with no change of sign.

`Schedule <schedule.rst>`__ gives both index maps in the unit's position
order. Bit 32 of the command is taken as 1, so an even g acts as g + 1.
The reference model checks that both maps commute with the NTT.

Throughput
~~~~~~~~~~

The two throughput targets are met by construction. An NTT or INTT takes
3,281 cycles against the limit of 3,400, and the pointwise operations take a
beat a cycle, 8 coefficients per cycle against a target of 8. The cycles of
every command, from handshake to ``cmd_idle``, are tabulated in
`Schedule <schedule.rst>`__ (section Sequencing and bank contents). The
testbench's workload run measures 3,281 cycles for each direction and 8.000
coefficients a cycle for MAC (bench at 5561bed), and the README keeps these
figures against the targets.

Pipeline and the shuffle bound
------------------------------

The sequencer fixes the latency from a bank read, through a lane and the
permute partition, to the write in the destination bank, so this path cannot
be pipelined away later. The limit is 22 cycles. Edges are counted from the
one at which the source bank samples its read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - source bank samples the read address
     - lane group
   * - 1
     - read register beside the macro (218 ps access plus wire)
     - lane group
   * - 2
     - sum and difference (inverse butterfly, ADD, SUB), multiplier operand
     - lane group
   * - 3 to 8
     - multiply and the two reduction steps, with the correction
     - lane group
   * - 9
     - add and subtract of the product (forward butterfly, MAC)
     - lane group
   * - 10
     - halving (inverse) into the output port register (``xfer_out_*``)
     - lane group
   * - 11
     - input port register (``gN_in_*``)
     - permute
   * - 12, 13
     - network
     - permute
   * - 14
     - output port register (``gN_out_*``)
     - permute
   * - 15
     - input port register (``xfer_in_*``)
     - lane group
   * - 16
     - write pin register in the collar
     - lane group
   * - 17
     - destination bank samples the write
     - lane group

The inverse butterfly needs its sum and difference before the multiply and a
halving after it, one edge more than the forward one. We pad the forward
butterfly to the same depth, so every operation through the network has the
one shuffle latency D = 17, with 5 spare cycles against the limit of 22. The
lane takes nine edges (2 to 10) in every mode. The local write-back of the
pointwise operations leaves the lane at edge 10 and reaches the bank at edge
13.

Each cross-partition path goes register to register across a channel of at
most 10 um. The lane group's registers stand beside their pins. The permute
partition's group output registers are placed with the network's last stage,
up to about 140 um from their pins, which the sender's part of the budget
covers. Data runs both ways on
separate clock trees, so no clock offset can protect hold in both directions
at FF. Clock-to-output of 28 to 43 ps leaves 0 to 17 ps of hold margin at zero
skew after 8 ps of uncertainty, about 5 ps of flop hold and 12 to 15 ps of
OCV. Each partition's input budget therefore lets its inputs change as early
as 27 ps before its own mean clock edge, and each partition pads its own
inputs (to about 40 ps at FF) to hold against that, so that one lane-group
layout holds in all four placements. The top keeps the partitions' mean clock
arrivals within 12 ps of each other. The budgets and their derivation are in
``flow/constraints/budgets.rst``. Write addresses are made in the destination
group by its own generator, so no address crosses the network.

Sequencer buses
~~~~~~~~~~~~~~~

The sequencer steers every partition over the ``seq_*`` buses, which are
registered at both ends. It turns each command into a stream of issue records,
at most one a cycle: one for each cycle of butterflies in an NTT stage, one for
each accepted ``limb_in`` beat, and one for each cycle of a transpose-buffer
pass. A record holds the operation, the phase (the pass of an automorphism, or
the drain half of a coefficient or twiddle load), the NTT stage, a 9-bit index
within the stage or stream, and the pair to read and the pair to write. The
edge at which the sequencer's issue register loads a record is its record time
S. For a stream command that is the beat's ``limb_in`` handshake.

A delay line of 18 records holds each record until the last edge at which a
partition needs it. Each bus has its own output registers, which load the
record from the tap of the delay line that its operation uses. A field loaded
at edge E reaches the partition's input register at E + 1 and, through the
partition's address generator, a collar's pin register at E + 2, so the macro
samples it at E + 3. The taps therefore follow from the latency symbols of
`Schedule <schedule.rst>`__ (section Pipeline and latency symbols).

.. list-table::
   :header-rows: 1

   * - Bus
     - To
     - Steers
   * - ``seq_prime_k[15:0]``
     - lane groups, permute
     - k of the prime; loaded by SET_PRIME, between commands
   * - ``seq_galois[12:0]``, ``seq_domain``
     - permute
     - the automorphism's Galois element (bit 0 set) and domain; loaded at the
       start of every command
   * - ``seq_group[1:0]``
     - lane group
     - the instance's index, tied at the top
   * - ``seq_rd_valid``, ``seq_rd_op[3:0]``, ``seq_rd_stage[3:0]``,
       ``seq_rd_index[8:0]``, ``seq_rd_pair``
     - lane groups
     - bank and twiddle read addresses, and the lanes' mode and operand
       selection
   * - ``seq_wr_valid``, ``seq_wr_op[3:0]``, ``seq_wr_stage[3:0]``,
       ``seq_wr_index[8:0]``, ``seq_wr_pair``
     - lane groups
     - bank and twiddle write addresses, the source of each bank's write data,
       and the load of the stage 0 and 1 twiddle registers
   * - ``seq_net_op[3:0]``, ``seq_net_phase``, ``seq_net_stage[3:0]``,
       ``seq_net_index[8:0]``
     - permute
     - the network's routes; no valid bit, an operation code of zero routes
       nothing
   * - ``seq_xw_valid``, ``seq_xw_op[3:0]``, ``seq_xw_index[8:0]``
     - permute
     - transpose-buffer write addresses
   * - ``seq_xr_valid``, ``seq_xr_op[3:0]``, ``seq_xr_index[8:0]``
     - permute
     - transpose-buffer read addresses
   * - ``seq_drain_start``, ``seq_drain_busy`` (back to the top)
     - permute
     - start of a store's drain through the skid buffer, and its busy flag

.. list-table::
   :header-rows: 1

   * - Tap (``vpu_pkg``)
     - Edges after S
     - Operations
     - The record acts at
   * - ``TAP_READ``
     - 0
     - NTT, INTT, stores, automorphism pass 1
     - bank read at S + 3
   * - ``TAP_READ_STREAM``
     - ``IN_G`` - 3 = 1
     - MUL, MAC, ADD, SUB
     - bank read at S + ``IN_G``
   * - ``TAP_WRITE_SHUFFLE``
     - ``D`` = 17
     - NTT, INTT
     - bank write at S + 3 + ``D``
   * - ``TAP_WRITE_LOCAL``
     - ``IN_G + L_LOCAL`` - 3 = 14
     - MUL, MAC, ADD, SUB
     - local write-back at S + ``IN_G + L_LOCAL``
   * - ``TAP_WRITE_STREAM``
     - ``IN_G + LG_IN`` - 3 = 4
     - LOAD_NTT
     - bank write at S + ``IN_G + LG_IN``
   * - ``TAP_WRITE_DRAIN``
     - ``P_XR + LG_IN`` = 7
     - LOAD_COEF and LOAD_TWIDDLE drains, automorphism pass 2
     - bank write at S + 3 + ``P_XR + LG_IN``
   * - ``TAP_NET_GROUPS``
     - 3 + ``LG_OUT`` = 13
     - NTT, INTT, stores, automorphism pass 1
     - network stage 1 at S + 15, for words from the lane groups
   * - ``TAP_NET_STREAM``
     - 0
     - MUL, MAC, ADD, SUB, LOAD_NTT
     - network stage 1 at S + 2, for stream words
   * - ``TAP_NET_XPOSE``
     - 3
     - LOAD_COEF and LOAD_TWIDDLE drains, automorphism pass 2
     - network stage 1 at S + 5, for words from the transpose buffer
   * - ``TAP_XPOSE_WRITE``
     - ``LG_OUT + P_XW`` = 15
     - stores, automorphism pass 1
     - transpose write at S + 3 + ``LG_OUT + P_XW``
   * - ``TAP_XPOSE_FILL``
     - ``IN_X`` - 3 = 0
     - LOAD_COEF and LOAD_TWIDDLE fills
     - transpose write at S + ``IN_X``
   * - ``TAP_XPOSE_READ``
     - 0
     - LOAD_COEF and LOAD_TWIDDLE drains, automorphism pass 2
     - transpose read at S + 3

The network's second stage follows its first by one edge. The read bus takes
a record's read pair and the write bus its write pair, which in an NTT swap
from stage to stage. ``seq_drain_start`` pulses with the record of a store's
last transpose write, so that the skid buffer's first transpose read comes one
edge after that write. Every command except a pointwise one that follows
another pointwise one starts only when no record in the delay line is short of
its last tap and ``seq_drain_busy`` is low. A core reset clears the valid bits
and the drain start, and each partition clears its own input registers, so the
fields behind a valid bit and the network record need no reset.

Collars and memory BIST
-----------------------

Each macro sits in a collar (``vpu_mem_collar``) around its wrapper. The
collar's pin registers drive the macro's address, data-in, write-enable and
chip-enable pins directly, and the functional-or-BIST mux sits in front of
those registers. The read data goes to one register beside the macro, which is
also the lane's first register. The BIST compare works on that register's
output in the next cycle. So the functional SRAM paths are register to pin and
pin to register with no collar logic in them, which protects the 45 ps of
setup slack required on them. On the read side the constraints derate the
typical-only macro view by 10%, so the access counts 240 ps, and about 600 ps
remain at SS for the wire from the macro pins to the read register and its
setup. The margin is measured on the routed layout.

The simulation models of both macros are the project's own. A write replaces
the word, and the read data is undefined after a cycle without chip enable.
The platform's behavioural models OR each write into the old word, which would
fail March C- on every macro.

The BIST controller in ``u_mbist`` runs March C- on one BIST group at a time:

   up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
   up or down (r0)

That is ten operations per address, one a cycle, so a group of 256-word macros
takes 10 x 256 = 2,560 cycles, and the four groups run back to back in 10,240
cycles. Before them the controller clears the flags for 4 cycles, and after
them it waits 8 cycles for the last compare to reach its flag register
(partition input register, collar pin register, macro, read register, compare
and capture). A run therefore takes 4 + 10,240 + 8 = 10,252 cycles, against
the limit of 12,000. ``BIST_CYCLES`` gives the count of the last run, and the
testbench checks it.

.. list-table::
   :header-rows: 1

   * - BIST group
     - Macros
     - Count
     - Macro power while active at 1.25 GHz, specification's figures
     - Macro power while active at 1.25 GHz, kit's model with gates
   * - 0
     - limb banks of ``u_group0`` and ``u_group1``
     - 8
     - 17.8 mW
     - 27.9 mW
   * - 1
     - limb banks of ``u_group2`` and ``u_group3``
     - 8
     - 17.8 mW
     - 27.9 mW
   * - 2
     - twiddle banks of all four lane groups
     - 8
     - 17.8 mW
     - 27.9 mW
   * - 3
     - transpose macros of ``u_permute``
     - 4
     - 15.6 mW
     - 16.0 mW (with the 0.5 mW a macro of the accounting)

At most eight macros are active at once, because all 64 units are tested
together on the probe card's supply. The BIST bus (``bist_*``) is registered
at each partition's input. ``bist_enable`` selects the partition's macro sets
under test (lane group: bit 0 the limb banks, bit 1 the twiddle banks;
permute: bit 0 the transpose macros), and ``bist_data`` is the background bit
that fills the whole word. ``bist_valid`` marks a cycle that carries one March
operation, a write when ``bist_write`` is high and otherwise a read. A collar
touches its macro only in a cycle with both ``bist_valid`` and its set's
``bist_enable`` bit high, so a read never writes and a cycle without
``bist_valid`` neither writes nor compares. Each collar compares its read
register one cycle after a BIST read and sets its own sticky fail flag on a
mismatch. ``bist_clear`` clears the flags at the start of a run.

The 28 flags, a done bit and a busy bit are readable over AHB-Lite (`Interface
<interface.rst>`__, section Register map, which also gives the flag numbering).
The map of flags to instance paths and BIST groups is the hand-off file
``handoff/bist_groups.csv``. A BIST start is accepted only while ``cmd_idle``
is high, and commands wait while BIST runs, so BIST never takes the banks from
an operation.

Crossings, clock gates and scan
-------------------------------

All crossings are between ``clk`` and ``hclk`` in the register access, plus
the two asynchronous resets.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - request
     - ``hclk``
     - ``clk``
     - four-phase level, two-flop synchronizer (``vpu_sync``)
   * - acknowledge
     - ``clk``
     - ``hclk``
     - four-phase level, two-flop synchronizer
   * - core reset state
     - ``clk``
     - ``hclk``
     - two-flop synchronizer, sampled on the same edge as the acknowledge
   * - address, write data, direction
     - ``hclk``
     - ``clk``
     - held stable by the request; no reset, loaded only while the handshake
       is idle
   * - read data
     - ``clk``
     - ``hclk``
     - held stable by the acknowledge; no reset, loaded only while the
       handshake is idle
   * - ``rst_n``
     - pin
     - ``clk``
     - asynchronous assertion, synchronized release (``vpu_reset_sync``)
   * - ``hresetn``
     - pin
     - ``hclk``
     - none: released in step with ``hclk``, used as a synchronous reset and
       timed as an AHB-Lite input

Because the held values have no reset and load only while idle, a reset of
either side alone never changes them in the middle of a handshake. The
consequences for each reset are given under `Resets`_.

Clock gates sit behind ``vpu_clock_gate``, a wrapper around the kit's ICG cell.
Its test enable is driven by ``scan_en`` alone (by ``scan_en`` or ``test_mode``
up to release 1.1, see `Test enable`_), and the synchronous reset forces the
enable, so that every gated register sees its reset. The SRAM macros' gates
are described under `SRAM clock gates`_.

Clock gating
~~~~~~~~~~~~

A chip carries 64 units, and most of them are idle or waiting on a stream for
long stretches, so we gate the register groups that hold no live data for whole
operations or while the unit is idle. The workload power of the routed lane
group (run layout_lane_group_r5) has 2.4 mW of clock and 6.1 mW of sequential
power, most of it in the two lanes, which clock about 1,800 flops every cycle
whether or not a butterfly is in flight. The gates below cover about 10,200
(50%) of the unit's 20,475 flops.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Registers
     - Enable
     - Count N
   * - lane pipeline, one gate for each lane and one for the lane controls
     - ``vpu_lane_group``
     - the registers of ``vpu_lane`` and ``vpu_mont_mul`` up to edge 8, the
       lane control pipe (mode and operand selects) and the local write-back
       register ``local_q`` (1,899 flops)
     - a read issue record in its input register (``rd_valid_q``)
     - 12
   * - twiddle staging
     - ``vpu_lane_group``
     - ``table_q`` (96 flops)
     - its load enable, decoded from the write input registers
     - none
   * - network, group side
     - ``vpu_permute``
     - network stage 1 and stage 2 towards the groups, with the row gather
       flag (1,025 flops)
     - a group route in its register
     - 1
   * - network, transpose side
     - ``vpu_permute``
     - network stage 1 and stage 2 towards the transpose buffer, with the
       negate flags (1,040 flops)
     - a transpose route in its register
     - 1
   * - BIST controller
     - ``vpu_top``
     - every register of ``vpu_mbist`` (139 flops)
     - the start pulse from the register file, or the controller out of IDLE
     - none

Every enable is formed from register outputs in the cycle before the edge that
it passes, so an operation's first edge is never lost. One rule serves every
gate with a count: a record registered at edge t opens edge t + 1 itself and
loads a count with N at that edge, the enable is the record or a nonzero count,
and the last open edge is t + 1 + N. For a read record of a lane group the last
register is ``local_q`` at edge t + 13 (three control edges, lane edges 1 to 8,
the output register and the write-back register), so N is 12. On the permute's
group side a route registered at u is followed by stage 1 at u + 1 and stage 2
at u + 2, so N is 1, and the transpose side is the same. The counts are reset
with the core, so that no gated clock is unknown after reset.

A register behind a closed gate keeps its value instead of loading the zeros
that an idle pipeline used to carry. Nothing reads those registers outside the
windows, so results and cycle counts are unchanged. The counters and the issue
records themselves run on the free clock.

Port registers stay on the free clock: the lanes' output registers, which are
the ``xfer_out`` port registers, and the permute partition's ``group_out_q``.
A gated register is clocked through the gate and the tree below it, and a port
register there would sit too far from the mean arrival of the free port
registers for the port skew limit. The input registers (``xfer_in_q``,
``group_in_q``, ``limb_in_q`` and the sequencer bus registers) stay free too,
because the first word of an operation arrives in the same cycle as its record,
and an enable for that edge would come straight from the ports. The collars' pin
registers stay on the free clock as well, so that an SRAM's enable falls at the
end of every access.

The wrapper opens the gate while the synchronous reset is asserted, and while
``scan_en`` is high, so scan shift and every reset see the same edges as before,
and capture sees each gate's enable. Each gate is placed by its registers, and the
clock tree is built through it, with the registers behind the gate balanced
against the free registers, so the gate's clock pin arrives ahead of them. The
enable's setup and hold at the gate are timed like any other register input,
at SS and FF in every mode, and the partitions' runs must show port skew, clock
skew and hold with the gates in place.

Since release 2.1 the top also gates each partition as a whole, with one gate
in front of its clock pin, so the free clock of the table above is the
partition's clock behind that gate. Those five gates, their shared enable and
the clock tree around them are described in section `Partition clock gating
and the clock network`_.

Scan uses the kit's mux-D scan flops, which have no asynchronous reset. Chains
never mix clock domains, and every chain of a partition starts at one of its
``scan_in`` ports and ends at the matching ``scan_out`` port, so the top joins
partition chains only through its own ports. Each lane group has eight chains
and the permute partition twelve, and the top has 49 scan ports in each
direction: 44 for the five partitions and five for its own flops. The limit is
700 flops a chain, and we plan at most 600 to leave room for ECOs. Chains are
stitched by location after global placement, one clock domain and clock edge
at a time, and the top's free ports go to its ``clk`` chains first.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``u_group0``
   * - ``[15:8]``
     - ``u_group1``
   * - ``[23:16]``
     - ``u_group2``
   * - ``[31:24]``
     - ``u_group3``
   * - ``[43:32]``
     - ``u_permute``
   * - ``[47:44]``
     - the top's own flops on ``clk``
   * - ``[48]``
     - the top's own flops on ``hclk``

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Longest chain
   * - ``vpu_lane_group``
     - 3,196
     - 8
     - 400
   * - ``vpu_permute``
     - 6,041
     - 12
     - 504
   * - ``vpu_top`` own, ``clk``
     - 1,599
     - 4
     - 400
   * - ``vpu_top`` own, ``hclk``
     - 51
     - 1
     - 51

The figures are what ``scripts/check_floorplan.py`` and the scan shift check
traced through the chains of the clock-gated layouts of 37247ce, the unit's
20,475 scan flops in all. The top gained 257 flops on ``clk`` with its
two-entry output stage (0ca5be3), and the clock gates' counts added four to
each lane group and two to the permute partition.

Eight chains of 600 hold 4,800 flops, which is enough for a lane group but not
for the permute partition. Its 6,041 flops need at least ceil(6,041 / 700) = 9
chains to meet the limit and ceil(6,041 / 600) = 11 to stay within the planned
600. It has twelve, so its chains hold 503 or 504 flops, with room for the
flops that ECOs add. With eight chains it had 755 a chain, over the limit (run
record Scan chains of the permute partition).

SRAM clock gates
~~~~~~~~~~~~~~~~

The kit's SRAM model draws 1.345 pJ at every clock edge that reaches the
macro, whether or not its chip enable is high, which is 3.03 mW at 1.125 GHz
besides 0.13 mW of leakage. With every macro's clock free, the 28 macros drew
90.3 mW of the unit's 113.9 mW while idle in release 1.2, although most of
them are idle in most cycles of the workload too. Every macro therefore has a
clock gate of its own, ``u_clock_gate`` in its collar, which passes only the
edges at which the macro is read or written.

The gate is a ``vpu_clock_gate`` like the logic gates. Its enable is the
collar's chip-enable pin register ``pin_ce_q``, the register that drives the
macro's ``ce_in`` pin. ``pin_ce_q`` is loaded at edge t - 1 for an access at
edge t, in functional operation from the bank's read or write request and in
BIST mode from ``bist_valid`` and the set's ``bist_enable`` bit. The gate's
latch is open while ``clk`` is low, so it takes ``pin_ce_q`` in the second
half of the cycle before edge t, and the macro sees edge t exactly when its
chip enable is high at that edge. No enable is formed earlier than the pin's
own, and no cycle count or schedule figure changes.

.. list-table::
   :header-rows: 1

   * - State
     - Gate
     - Macro
   * - functional, access cycle (``pin_ce_q`` high)
     - open
     - read or write at the edge
   * - functional, idle cycle
     - closed
     - no edge; the read data holds the output of the last access (a write
       gives the old word)
   * - core reset
     - closed, because the reset clears ``pin_ce_q`` at its first edge
     - no edge; the macro has no reset and its contents stay undefined as before
   * - scan shift (``scan_en`` high)
     - open
     - every shift edge, with ``ce_in`` and ``we_in`` from the shifting pin
       registers, as in release 1.2
   * - scan capture (``scan_en`` low)
     - follows ``pin_ce_q``, a scan flop
     - an edge only where the pattern loaded the chip enable
   * - MBIST
     - open in the March cycles of the macro's own BIST group
     - at most eight macros see edges at once
   * - ``test_mode`` alone
     - follows ``pin_ce_q``
     - as in functional operation

The reset term of the wrapper is tied off (``rst_n`` at 1), because the macro
has nothing to reset, so the gate stays closed through a core reset. The test
enable is ``scan_en``, as at every gate. Since a closed gate gives the macro
no edge, its read data no longer turns undefined after a cycle without chip
enable. It holds the output of the last access, and for a write that is the
word before the write. The read register still loads every cycle, and the
lanes and the BIST compare read it only in the cycle after an access, so
results and BIST flags are unchanged. A read that never reaches the macro
would therefore return a stale word, which March C- can take for the expected
one (the word that the last write at the previous address found is the
background bit the read expects). The collar unit testbench checks that every
functional or BIST request reaches the chip-enable pin and a macro clock edge
one cycle later. The BIST flag is updated as data (``fail_q | (compare &
mismatch)``), so that in four-state simulation an unknown read word turns the
flag unknown and the testbench sees it.

In the layout each gate is placed two microns out from its macro's clock pin,
which the placement script finds through the pin's net, and it drives that pin
alone. The gate is sized to ``ICGx8DC`` in the layout, since the RTL's x1 cell
gives about 290 ps of slew at SS on the macro's 25 fF clock pin against the
limit of 60 ps. Its clock pin leaves the clock net while the tree is built and
is then joined one level above the leaf buffer of the nearest register (two
levels up to release 1.3), so the macro's clock arrives ahead of the
registers that launch into it. How far ahead is chosen in section `Clock at
the macros`_. The gate is not a sink of the
tree builder, so nothing balances it afterwards, and the routed hold at every
macro pin and the latency and skew at the macro clock pins are read from the
sign-off runs and recorded. The gate's clock edge comes before
the leaf edge that launches ``pin_ce_q``, so the enable path is timed against
an earlier capture edge than the macro's own pins. It counts as one of the
macro's enable paths under the 45 ps SRAM path target, and
``scripts/check_sram_paths.sh`` reports it with them.

A gate enable stuck at 0 leaves its macro without edges, so March C- reads
back the wrong words and sets that macro's flag, and every functional read of
the bank fails the testbench. A gate enable stuck at 1 clocks the macro in
every cycle with the chip enable low, which changes only power. The capture
check covers the 19 logic gates. The 28 SRAM gates are outside it, because
their faults show only through the macros' read data, which the check leaves
out.

.. list-table::
   :header-rows: 1

   * - Power figure of the unit, typical corner
     - Release 1.2
     - Release 1.3 target
   * - workload
     - 165.0 mW
     - at most 130 mW
   * - idle
     - 113.9 mW
     - at most 30 mW
   * - SRAMs over a whole March C- run
     - not measured
     - at most 27.3 mW

The workload bound follows from the access duty of the schedule, about 20 of
the 28 macros in NTT cycles and 4 to 12 in load, store and MAC cycles. The
March C- bound is eight macros clocked at every edge (8 x 3.16 mW) plus the
2.0 mW that the accounting adds for the four 256x128 macros. Power figures
count each macro as the kit's model does, by the edges that reach it, plus
0.5 mW for each 256x128 macro as in releases 1.1 and 1.2. The IR analysis
still assumes the specification's 2.0 mW for every 256x64 macro and 3.5 mW for
every 256x128 macro on top of the model, whatever its duty.

The March C- bound is an average over the whole run. While one of the three
BIST groups of eight 256x64 macros runs, its macros draw 8 x 3.16 mW, the 20
others leak about 2.6 mW and the accounting adds its 2.0 mW, about 29.9 mW in
all, and while the four 256x128 macros run about 17.7 mW, so the run averages
about 26.8 mW. These are derived from the model's figures, and the run record
gives the measured average. The static IR analysis reads the workload's
average activity, so the model's part of a macro's current follows its duty.
Against a sustained NTT, in which the four limb banks and one twiddle bank
see every edge, the average falls short by 3.03 x (1 - duty) mW a macro, at
most 1.2 mW for a limb bank at the workload's duty of about 0.62. The 2.0 mW
that the analysis adds to every 256x64 macro covers that. It does not for a
twiddle bank of low duty that an NTT reads at every edge, whose static figure
is then up to 0.8 mW below the NTT's. No IR analysis is run on an NTT window.

Resets
------

The core reset ``rst_n`` and the fabric reset ``hresetn`` are independent.
Either can be asserted alone, at any time, including in the middle of a
transfer between the clocks.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released in step with ``clk``. Its
asynchronous clear reaches only the two flops of the reset synchronizer
(``vpu_reset_sync`` in ``u_reset``). On assertion the synchronizer's output
falls between clock edges, so it passes through two more ``clk`` flops before
any logic uses it. The first of them may go metastable and has a whole cycle
to resolve before anything samples it. The second one's output is the top's
reset. One more register per partition gives each partition its ``rst_n``, so
the partitions enter and leave reset one cycle after the top's own logic. The
ready and valid flops at the ports (``cmd_ready``, ``limb_in_ready`` and
``limb_out_valid``) take the AND of the first and second flops as their reset,
so they are cleared one edge before the logic behind them and released with
it. Every other flop in the core domain is reset synchronously from the
registered copies, on assertion as well as on release. A core output therefore
changes only just after a rising edge of ``clk``, never when ``rst_n`` falls.
In ``test_mode`` the synchronizer is bypassed and the pin drives its output, so
that scan controls the reset.

Counting the rising edges of ``clk`` after ``rst_n`` falls as E1, E2 and so on,
and those after it rises as R1, R2 and so on:

.. list-table::
   :header-rows: 1

   * - Event
     - Top's own logic
     - Partitions
   * - port ready and valid flops cleared
     - E2 (E3 if the first flop resolves late)
     -
   * - reset sampled (logic cleared at this edge)
     - E3 (E4 if the first flop resolves late)
     - one edge later
   * - reset released (first edge of normal operation)
     - R5 (R6 if the synchronizer samples the release late)
     - one edge later

The ports follow from this. ``cmd_ready``, ``limb_in_ready`` and
``limb_out_valid`` fall at E2 (E3) and are low from the cycle after it, so the
last transfer can happen at E2 and none at the edge at which the logic behind
the port is cleared. A command taken at E2 is in the queue when the queue is
cleared, and is dropped with it. The ports rise only after that logic has left
reset: ``cmd_ready`` is a register that rises at R5 (R6) at the earliest, so a
command offered in the first cycle after the reset is taken at R6 (R7). The
stream ports open only for a command. A stream command raises ``limb_in_ready``
one edge after its origin, so a load whose command is taken at R6 (R7) has
``limb_in_ready`` high after R7 (R8) and takes its first beat at R8 (R9) at the
earliest, two edges after the partitions have left reset. A store first offers
a beat on ``limb_out`` some 280 cycles after its origin. A beat that leaves on
``limb_out`` at E2 was valid before the reset and is simply the last one of an
aborted store. ``cmd_idle`` falls at E3 (E4) and rises again at R5 (R6) once
nothing is in flight. No port accepts a transfer while the logic behind it is
in reset. ``tests/unit/run_reset_ports.sh`` offers a command, a load beat or a
store beat in every cycle around the assertion and checks these edges.

A core reset has these effects:

* The valid bits of the ``seq_*`` bus are cleared, and each partition clears
  its own registered copy of the bus, so a partition never acts on a changing
  command while the top and the partitions leave reset in different cycles.
  The field registers behind the valid bits keep whatever they hold.
* Every command in the queue or in flight is dropped, and any stream transfer
  is aborted. Beats of a load that were accepted are dropped, and a store stops
  sending. The partner restarts the whole transfer with a new command after
  the reset.
* The contents of the limb banks, the twiddle banks and the transpose buffer
  are undefined afterwards, and so is the prime. The partner sets the prime,
  loads the twiddles and reloads its limbs.
* The BIST controller stops, and its flags, done bit and cycle count clear.
* The fabric side keeps running. An access to a core register (0x000 to
  0x01C) completes with an ERROR response while the core is in reset, because
  the core's reset state crosses into ``hclk`` beside the acknowledge and wins
  over it. An access that was crossing when the reset came ends with ERROR in
  the same way. Other addresses still answer OKAY with zero. After the reset
  the core acts on a request only once it has seen the request low, so a
  request left high by an aborted access is never taken for a new one. The
  crossing holds the core's reset state for six more cycles after the core
  leaves reset, so it rises at R10 (R11), and core registers answer ERROR until
  it has crossed, up to three ``hclk`` edges later. `Interface
  <interface.rst>`__ (section Resets) gives the resulting times.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is used as the AHB-Lite master delivers it, already released in
step with ``hclk``. It is used as a synchronous reset and timed as an AHB-Lite
input, and it is not synchronized again, because a two-flop release would hold
the slave in reset during the address phase of a transfer that starts in the
first cycle after reset, and answer it OKAY with nothing done.

While the fabric is in reset, ``hreadyout`` is high, ``hresp`` is OKAY, the
slave drops its request and ignores the bus. The core keeps running, and
commands, streams and BIST are unaffected. A register access that was crossing
is done in the core exactly once or not at all. A write whose request the core
has already taken is done with the held address and data, which have no
reset. A read's result is dropped. A transfer in the first cycle after
``hresetn`` rises is accepted. If the acknowledge of an earlier access is
still up, its data phase waits with ``hreadyout`` low until the acknowledge
has fallen.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held long enough for every clock, pipeline and handshake
it must clear. Both need ``clk`` and ``hclk`` running.

``hresetn`` must be low for at least 4 ``hclk`` cycles (8 ns). The request
falls at the first edge of the reset, but the core may still take it for up to
three ``clk`` edges, the time its synchronizer needs to show the fall, and
raise an acknowledge that ends within about five ``clk`` cycles (4.0 ns). The
acknowledge synchronizer in ``hclk`` can then show that stale acknowledge
until two more ``hclk`` edges have passed, about 8 ns after the reset began.
The slave can raise a new request one cycle after the release, so a reset of 4
cycles starts the next request at 10 ns at the earliest, after the stale
acknowledge has gone. A shorter reset could complete the new access on the old
acknowledge, with the old read data.

``rst_n`` must be low for at least 16 ``clk`` cycles (12.8 ns). What the core
reset must clear needs far less. Every control flop in the core, the valid bits
of the sequencer's issue line and of its ``seq_*`` registers and the
partitions' input registers included, has its own synchronous reset and is
cleared at the first edge at which it sees the reset, and a clock gate passes
that edge because the reset forces its enable. The data pipelines and the
fields behind a valid bit have no reset and need none, because nothing acts on
their contents without a valid bit. The longest need is the crossing. The
fabric must see the core's reset state, or an access that the reset aborted
waits for an acknowledge that never comes while the core waits for the request
to fall. A two-flop synchronizer in ``hclk`` catches the state for sure only if
it lasts two ``hclk`` periods (4 ns, five ``clk`` cycles at 800 ps). The state is low
from E3 until R10, the reset's length plus seven cycles, because the crossing
holds it low for six cycles after the core leaves reset, so the crossing is
served by any reset that the synchronizer sees. The specified 16 cycles leave
a wide margin, which keeps the minimum independent of the phase of ``hclk``
and of how the synchronizer resolves.

Both resets together, or overlapping in any way, leave the unit as a core reset
and a fabric reset each alone would.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Top ports
     - Edge
     - Budget
   * - command
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``, ``cmd_idle``
     - north
     - 400 ps in and out
   * - limb in
     - ``limb_in_valid``, ``limb_in_ready``, ``limb_in_data[255:0]``
     - north
     - 400 ps in and out
   * - limb out
     - ``limb_out_valid``, ``limb_out_ready``, ``limb_out_data[255:0]``
     - north
     - 400 ps in and out
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - west
     - 800 ps in and out
   * - core
     - ``clk``, ``rst_n``
     - west
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[48:0]``, ``scan_out[48:0]``
     - west
     - 2.0 ns in ``shift``

``cmd_idle`` is high when the queue is empty, no operation or BIST run is in
flight and ``limb_out_valid`` is low. The testbench measures operation
latency with it.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
   * - ``vpu_lane_group``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``seq_*`` (including ``seq_group[1:0]``, the
       instance's index, tied at the top), ``xfer_out_*`` (128 data bits to
       the permute partition), ``xfer_in_*`` (128 data bits from it),
       ``bist_*`` with ``bist_fail[5:0]``
   * - ``vpu_permute``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[11:0]``,
       ``scan_out[11:0]``, ``seq_*``, ``g0_in_*`` to ``g3_in_*``,
       ``g0_out_*`` to ``g3_out_*``, ``limb_in_*`` and ``limb_out_*`` to the
       top's stream registers, ``bist_*`` with ``bist_fail[3:0]``

Scan outputs are tied low in the RTL, and the chains are stitched after
synthesis.

Floorplan
---------

::

    north: command, limb in, limb out pins (coefficient-major), clk in the middle
   +--------------------------------------------------------------+
   | strip: stream registers, sequencer; AHB-Lite and BIST (west)  |
   +------------------+----+--------------+----+------------------+
   | u_group0  (R0)   |    |              |    | u_group1  (MY)   |
   |  macros | lanes >|    |  u_permute   |    |< lanes | macros  |
   +------------------+    |              |    +------------------+
   | u_group2  (R0)   |    | network and  |    | u_group3  (MY)   |
   |  macros | lanes >|    | transpose    |    |< lanes | macros  |
   +------------------+----+--------------+----+------------------+
    west edge: AHB-Lite, hclk, resets, test

The top is a 3:2 rectangle with its long edge north, to fit the cluster
column. The permute partition runs down the middle, and the lane groups sit
two on each side, facing it. Every lane-group port is on the edge that faces
the permute partition, in the permute partition's port order, so the east
copies are mirrored (MY) and all four use one pin order. A strip 14.04 um
deep (52 rows) under the north edge holds the stream registers right under
their pins, the sequencer above the permute partition, and the AHB-Lite
slave and BIST controller at its west end. The core
clock ``clk`` enters on the north edge at the coefficient boundary nearest the
middle (see `Top clock tree`_), and ``hclk`` on the west edge beside the
AHB-Lite slave.

Outlines
~~~~~~~~

All three outlines are sized together from the standard-cell area of the
synthesis, scan flops included. Utilization is standard-cell area plus macro
area over the core area. The macros take 6 x 16.72 x 42.0 = 4,213 um2 in a
lane group and 4 x 16.72 x 84.0 = 5,618 um2 in the permute partition, and the
synthesis that ``flow/floorplan/outlines.tcl`` records gives 3,267 and
4,618 um2 of cells. At utilizations u_l and u_p:

   lane group core = (3,267 + 4,213) / u_l = 7,480 / u_l

   permute core = (4,618 + 5,618) / u_p = 10,236 / u_p

The top stacks the strip (depth s), a lane group, the channel between the lane
groups (c_y) and a lane group from north to south. The permute partition is as
tall as both lane groups and that channel, with a channel of width c_x on each
side. With a lane group of w x h, a permute partition of w_p x h_p and margins
of m_x = 0.432 um and m_y = 0.54 um:

   W = 2w + w_p + 2c_x + 2m_x,  H = s + 2h + c_y + 2m_y

   h_p = 2h + c_y,  W = 1.5 H

Given the two core areas, only one lane-group height gives the 3:2 top,
because the width falls as h grows. The script finds it by bisection, adds the
margins to every core, and rounds every outline and channel to 0.432 um in x
and 0.54 um (two rows) in y, so that the rows of the top's strip and channels
and those of the partitions stay on one grid. c_y starts at the most whole
rows under 10 um (9.99 um) and loses one row at a time until h + c_y is a
multiple of 2.16 um. The upper lane
groups then stand a whole number of M4 tracks above the lower ones, and the
permute partition's pins stay level with their partners in both rows. Because
every figure moves in whole steps, the top is 3:2 only to within a few tenths
of a percent, and a small change of one input can move c_y by a whole row pair
and the aspect by a percent.

The die must also be at least 348.0 um wide, so that the pad of the ninth
bump column lies inside it (section `Layers and power`_). When the 3:2
solution is narrower, the script widens the channels beside the permute
partition one 0.432 um step at a time, which adds 0.864 um to the top at each
step and leaves every partition as it is. Setting a wider c_x before the
solution would not do the same thing, because the bisection then finds
another lane-group height. With the release 3.0 settings and c_x at 6.912 um
it gives lane groups of 117.504 x 104.760 um and a top of 346.464 x
234.360 um (81,197 um2, W/H 1.478), which still loses the column.

Release 3.0 is area recovery for the 64-unit array. The function, clock,
power and margins are those of release 2.1, the RTL is frozen and the
synthesis is the same. The specification's die-area limits are 82,000 um2 for
the unit, 12,600 um2 for a lane group and 21,500 um2 for the permute
partition. Every figure below is what the script computes from its settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - Limit
   * - lane group utilization u_l
     - 54%
     - 62%
     -
   * - lane group die
     - 127.872 x 110.160 um, 14,086 um2
     - 117.936 x 104.220 um, 12,291 um2
     - 12,600 um2
   * - permute partition utilization u_p
     - 46%
     - 49%
     -
   * - permute partition die
     - 98.928 x 228.960 um, 22,651 um2
     - 98.064 x 216.540 um, 21,235 um2
     - 21,500 um2
   * - strip s
     - 19.98 um (74 rows)
     - 14.04 um (52 rows)
     -
   * - channels beside the permute partition c_x
     - 9.504 um (22 steps of 0.432 um)
     - 6.912 um (16 steps), widened from the 3:2 solution's 6.048 um
     - 10 um
   * - channel between the lane groups c_y
     - 8.64 um
     - 8.10 um
     - 10 um
   * - top die
     - 374.544 x 250.020 um, 93,643 um2, W/H = 1.498
     - 348.624 x 231.660 um, 80,762 um2, W/H = 1.505
     - 82,000 um2
   * - bumps inside the die
     - 54, 9 columns by 6 rows
     - 54, 9 columns by 6 rows
     -

The unit's limit binds, not the partitions'. A lane group needs at least
7,480 / 12,600 = 59.4% of its die for its synthesis area, and the permute
partition 10,236 / 21,500 = 47.6%, a little more over their cores. With both
partitions just inside their own limits (61% and 48.5%, 12,491 and
21,405 um2) and release 2.1's strip and channels, the top would be 355.968 x
240.300 um, 85,539 um2. Even at the chosen 62% and 49% it stays over the
limit unless the strip and the channels shrink as well. The first four rows
below are the 3:2 solutions, and the last two are dies after the widening.

.. list-table::
   :header-rows: 1

   * - Partitions at 62% and 49%, strip and c_x
     - Top die
     - W/H
   * - 19.98 and 9.504 um (release 2.1)
     - 355.536 x 237.060 um, 84,283 um2
     - 1.500
   * - 14.04 and 9.504 um
     - 349.920 x 234.900 um, 82,196 um2
     - 1.490
   * - 19.98 and 6.048 um
     - 352.080 x 235.980 um, 83,084 um2
     - 1.492
   * - 14.04 and 6.048 um
     - 346.896 x 231.660 um, 80,362 um2, 8 bump columns
     - 1.497
   * - 14.04 um, c_x widened to 6.912 um (release 3.0)
     - 348.624 x 231.660 um, 80,762 um2
     - 1.505
   * - 15.12 um, c_x widened to 6.912 um
     - 348.624 x 232.740 um, 81,139 um2
     - 1.498

The 3:2 solution at 14.04 and 6.048 um holds only eight bump columns. Two
ways of keeping the ninth remain inside the limit. Widening the channels alone
gives W/H 1.505, and deepening the strip to 15.12 um as well brings the aspect
back to 1.498 but costs 377 um2 more for each unit, 0.024 mm2 over the 64
units. We widen the channels alone, because 1.505 is still within 0.4% of
3:2 and the floorplan check allows 2%.

The lane group takes most of the cut because it has the room. In release 2.1
it was placed at 55.5% with 3.9% of its die over 100% at global route, where
the permute partition, at 50.3%, had 17.8%. With the release 3.0 strip and
channels and the permute partition at 49%, a lane group at 60.5% leaves the
top at 82,210 um2, over its limit. 61% and 61.5% both give 81,602 um2 (61.5%
after the widening) and miss 3:2 by 0.9%, because c_y falls back to 9.72 um.
62% is the first figure that meets both, and it leaves the unit 1,238 um2
(1.5%) under its limit. We stop there. While the bump columns hold the die
at 348.0 um, a denser lane group no longer shrinks the unit. At 62.5% the
channels would widen to 7.776 um and the unit would stay at 80,762 um2. The
lane group's height is now close to its macros. Its core is 103.14 um tall,
and the macro columns (two 42 um macros and the 0.096 um stack gap, 84.1 um)
leave 19.0 um of rows north and south of them together, instead of 25.0 um.
The columns with their 1.08 um halos need 86.3 um, and the 353 pins on the
east edge span 84.5 um of it.

The permute partition's height is set by the lane groups, so its utilization
moves only its width, about 2.2 um for each percent. It is wire-bound. 49% is
the lowest figure in half-percent steps whose 3:2 solution stays within 0.2%
of 3:2 beside lane groups at 62%. At 48% the partition itself is 21,689 um2,
over its limit, and at 48.5% the 3:2 solution is 1.7% off. A denser partition
gains nothing while the bump columns hold the width. At 49.5% the channels
widen to 7.344 um and the unit stays at 80,762 um2, and 50.5%, which also
moves the lane groups' height, saves 188 um2 at W/H 1.508 for a partition
2.6 um narrower and denser in the layer that is already the fullest (M3 at
48% at global route in release 2.1). Its macro columns (two 84 um macros and
the stack gap, 168.1 um) leave 47.4 um of rows north and south of them
together, instead of 59.8 um.

The strip is bounded by the west edge's pin slots. The top's 189 west pins
(AHB-Lite, ``hclk``, resets, test and 49 scan pairs) stand at 0.096 um on the
two stretches of the west edge that no partition covers. The pin generator
uses the strip less 1.5 um (1.0 um at its north end and 0.5 um at its south
end) and the channel between the lane groups less 2.0 um. At 14.04 and
8.10 um these hold 131 and 64 slots, 195 in all. One row pair less, 13.50 um,
gives 125 + 64 = 189 slots, which leaves none spare, and it saves no area.
The lane groups' height moves to 104.76 um, and after the widening the unit
is 348.192 x 233.820 um, 81,414 um2. The strip also holds the top's own
cells. In release 2.1's routed top (da11919) 10,297 of its 10,916 cells,
1,367 of 1,436 um2, are placed in the strip's rows, 18% of its 373.7 x
19.98 um. In the new strip the same cells take 28% of 347.8 x 14.04 um, well
under the top's placement density of 0.6.

The channels beside the permute partition carry wires only. They are
placement keep-outs, too narrow for tapped rows. The partner wires cross them
straight on M4, level with their pins, at the pins' 0.24 um pitch, which is
one M4 track in five. Along them run the lower lane groups' control, 96 nets
each (the lane group's east-edge control, among them 16 ``seq_prime_k`` bits,
two 9-bit indices, 8 scan pairs, 8 BIST address and 6 BIST fail bits), and
their clock feed. A 6.912 um channel is 192 M3 tracks and 144 M5 tracks wide
for about 100 vertical nets, against 264 and 198 at 9.504 um. The channel
between the lane groups keeps its rows for the lower groups' buffers and
clock gates. It stays whatever whole number of rows makes h + c_y a multiple
of 2.16 um, 8.10 um beside 104.22 um lane groups.

The north edge carries 584 pins at 0.576 um, which span 335.8 um of the
348.6 um edge. The pin generator needs 1 um at each end, so at this pitch the
unit could not be narrower than 337.8 um, about 76,100 um2 at 3:2. The bump
columns bound it first, at 348.0 um.

The bumps stand on a 40 um grid from (20, 20) um with pads taken as 16 um
square (section `Layers and power`_), and a pad must lie inside the die. The
release 3.0 outline holds 9 columns (x = 20 to 340 um) by 6 rows (y = 20 to
220 um), 54 bumps, 30 on VDD and 24 on VSS, as release 2.1's did. The ninth
column's pads reach x = 348.0 um, 0.624 um inside the east edge, and the top
row's reach y = 228.0 um. The 3:2 solution alone, 346.896 um wide, would have
lost that column, the VDD column whose bump at (340, 60) um carried the worst
VDD current of release 2.1 (11.9 mA). The straps keep their pitches, which do
not depend on the outline: M5 at 2.7 um in the partitions, M7 at 2.7 um over
them, M8 at 5.2 um and M9 on the bump pitch, 80 um for each net.

The first layouts of the partitions at the new outlines (flow of 17bfff4,
``make layout``, the lane group at a placement density of 0.65) compare with
release 2.1's as below. Utilization is the router's at the ECO stage, timing
is the flow's own on the final database with its extracted parasitics, and
congestion is from global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane group, 2.1
     - Lane group, 3.0
     - Permute, 2.1
     - Permute, 3.0
   * - utilization, and the area of the placeable cells
     - 55.5%, 3,385 um2
     - 64.0%, 3,433 um2
     - 50.3%, 5,469 um2
     - 53.6%, 5,457 um2
   * - die over 100% at global route
     - 3.9%
     - 3.1%
     - 17.8%
     - 18.4%
   * - M3 demand at global route
     - 16.4%
     - 21.3%
     - 48.4%
     - 51.4%
   * - detailed route, violations after the first pass, passes to none
     - 1,903, 6
     - 1,794, 6
     - 7,219, 8
     - 6,536, 6
   * - wire length
     - 145,055 um
     - 148,121 um
     - 587,101 um
     - 573,566 um
   * - worst setup and hold slack, final database
     - +11.9 / +11.8 ps
     - +25.5 / +11.8 ps
     - +5.4 / +9.0 ps
     - +16.8 / +10.2 ps

Both partitions route clean and meet timing at the new density, and the
permute partition's congestion rises a little, as expected. The top's own
global route on the first layout of 92872c1 puts 0.1% of its die over 100%
(release 2.1: none), at the north end of the west channel where it meets the
strip.

The workload bound of 132.5 mW leaves only 0.38 mW over release 2.1's
132.12 mW, so the partitions' power was run on these layouts at once. The
lane group's sign-off run gave 38.72 mW against 38.09 mW in release 2.1,
0.63 mW more for each copy, and the area table showed that the placer had
spread about a quarter of its cells away from the lanes (section `Inside the
partitions`_). Placed at
a density of 0.75 the lane group draws 38.19 mW (+0.10 mW, power-only
sign-off run of the trial layout), and the permute partition's sign-off run
gives 41.92 mW (release 2.1: 41.96 mW). Both figures include the IR
analysis's SRAM addition, which is the same in both releases. Four lane
groups and the permute partition then add about 0.36 mW to the unit, an
estimate that leaves about 0.02 mW of the bound if the top's own cells draw
what they drew in release 2.1. The power table on the release layouts
decides. The partitions' own IR drop rises with their power density, by about
15% in the lane group and 7% in the permute partition, to an estimated 0.35%
(VDD) and 0.39% (VSS) in the lane group against 0.5%. The top keeps all 54
bumps of release 2.1, whose top drew 1.94% of its 2.5% on VDD.

Release 3.0 saves 12,881 um2 (13.8%) of each unit, 0.824 mm2 over the 64
units. A lane group saves 1,795 um2 (12.7%) and the permute partition
1,416 um2 (6.3%). The cost is a denser layout at every level, the permute
partition's extra congestion, new layouts and views of all three levels, and
a north pin row that starts 12.960 um further west, which the scratchpad must
follow (`Integration notes <integration.rst>`__, section Placement and pins).

The synthesis that sizes the outlines is that of dbd7ac4. The high-effort
synthesis of 2ed8afe is a little smaller (synthesis areas of 7,070 and
9,632 um2, against 7,162 and 9,682 um2 in run ci-eedb007), and the outlines
were left on dbd7ac4. The permute partition grew by 43% from the first
synthesis, most of it the automorphism datapath. The first estimate, before
any synthesis, was 360 x 240 um for the top, 125 x 105 um for each lane group
and 90 x 220 um for the permute partition, which gave 54% and 46% only at
0.120 um2 and 0.175 um2 per cell, two different averages in one library.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Lane group
     - Permute partition
   * - cells and flops, first synthesis
     - 21,133 and 3,058
     - 20,188 and 5,786
   * - cells and flops, synthesis of dbd7ac4
     - 22,737 and 3,192
     - 28,891 and 6,039
   * - cell area, flops counted as scan flops
     - 3,035 + 233 = 3,267 um2
     - 4,178 + 440 = 4,618 um2
   * - average cell area
     - 0.133 um2
     - 0.145 um2

A lane group must be at least two macros tall (84 um plus halos) and wide
enough for the macro columns and the lanes. If the solution breaks either
bound, the channels and the strip are widened instead of distorting the
partitions.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

All 139 signal pins of ``fakeram_256x64`` are on one 42 um edge, on M4 under an
M1 to M4 obstruction. The six lane-group macros stand in three columns of two,
flush with the far edge. Columns 1 and 2 face each other across a collar
channel at least 14 um wide with tapped rows, columns 2 and 3 stand back to
back, and column 3 faces the lanes. The lanes lie between column 3 and the port
edge. With the collar channel at 16.4 um (38 steps of 0.432 um) the macro
region is 3 x 16.72 + 16.4 = 66.6 um wide before halos. At the release 3.0
outline that leaves the lanes a region 50.5 um wide (60.4 um in release 2.1).
The columns are 84.1 um tall and leave 10.3 um of rows south of them and 8.8 um
north (12.4 and 12.6 um in release 2.1), halos included. In R0 the macro pins
are on the west edge, so columns 1 and 3 are mirrored (MY) and column 2 is not.
The two macros of a column stand two M4 tracks (0.096 um) apart, and every
column starts on a 2.16 um grid of whole rows and whole M4 tracks. So every
macro pin lies on an M4 track, and the wire from the upper macro's lowest pin
keeps its spacing from the lower macro's obstruction.

The lane group is placed at a density of 0.75, high for a level at 62%
utilization, to keep the logic in the lanes. At 0.65 the placer spread about
a quarter of the cells into the rows north and south of the macro columns,
far from the lanes. The area table of the first release 3.0 layout found
22.9% and 27.4% density in those rows, against 2.9% and 0.3% in release 2.1,
and the routed wire grew to 148,121 um against 145,055 um. At 0.75 the routed
wire is 139,410 um (ECO stage log of the trial layout).

In the permute partition the transpose macros stand in the middle with their
pins facing outward, stacked in two columns in the same way, the network
logic lines the east and west port edges, and the stream ports are on its
north edge. The partition lost its area in height, so the network logic keeps
about 31.9 um on each side of the macros (32.3 um in release 2.1), while the
rows south and north of the columns shrink to 23.2 and 24.1 um (29.7 and
30.1 um).

The two pictures below are drawn from each partition's final GDS by ``make
pictures``. Placed cells are the tan fill, with the fillers left out. The
macros are dark grey boxes of their LEF size, because the kit has no layout
of them. Signal wires are drawn on M3 (blue), M4 (green), M5 (orange), M6
(red) and M7 (purple), and M1, M2 and the supply straps are not drawn. In the
lane group, the wires from the lanes to column 1 and the collar channel cross
columns 2 and 3 on M6, and the rows above and below the macros hold little
logic. In the permute partition, M5 is filled over the whole area and M6
crosses the transpose macros.

.. figure:: pictures/vpu_lane_group.png
   :width: 60%

   Lane group ``vpu_lane_group``, layout of 91238e5 (release 1.0), run layout_lane_group_r6

.. figure:: pictures/vpu_permute.png
   :width: 30%

   Permute partition ``vpu_permute``, layout of 91238e5 (release 1.0), run layout_permute_r7

Channels and buffering
~~~~~~~~~~~~~~~~~~~~~~

Channels between partitions are at most 10 um wide. The vertical channels
beside the permute partition are 6.912 um wide (9.504 um in release 2.1),
widened from the 3:2 solution's 6.048 um to keep the ninth bump column
(section `Outlines`_). They are too narrow for tapped rows, so they are kept
out of placement and carry wires only. The partner wires cross them straight
on M4, and the lower lane groups' control and clock feed run down them, about
100 nets each on 192 M3 and 144 M5 tracks. The control and clock for
``u_group2`` and ``u_group3`` are buffered in the strip or in the channel
between the lane groups, 8.10 um high (8.64 um), which keeps its rows and
holds the lower groups' clock gates. About 512 bits cross between the lane
groups and the permute partition in each direction. In release 2.1 the top
routed without violation, and at the first release 3.0 outline the top's
global route put 0.1% of its die over 100%, at the north end of the west
channel (section `Outlines`_).

Pins
~~~~

The pin generator writes every level's pin order from the RTL's ports and the
floorplan settings, so the offsets follow the outlines. Offsets are from the
south end of a vertical edge or the west end of a horizontal one, at release
3.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Offsets, pitch and layers
   * - top
     - north
     - 584: command, limb in and limb out in the scratchpad's
       coefficient-major order, and ``clk`` at 157.896 um on M7; see
       `Integration notes <integration.rst>`__
     - 6.408 to 342.216 um at 0.576 um, M5 and M7 (release 2.1: 19.368 to
       355.176 um)
   * - top
     - west
     - 189: AHB-Lite, ``hclk``, resets, test and 49 scan pairs
     - 217.640 to 230.120 um (strip, 127 pins) and 105.908 to 111.860 um
       (channel between the lane groups, 62 pins), at 0.096 um, M4 and M6
   * - lane group
     - edge facing the permute partition (east in R0)
     - 353: every port, control at the north end and then the data in the
       permute partition's port order
     - 101.280 down to 16.800 um at 0.24 um, M4 (release 2.1: 107.220 to
       22.740 um)
   * - permute
     - west, east
     - 512 each: ``g0``, ``g2`` ports west, ``g1``, ``g3`` ports east, each
       level with its lane-group partner
     - 16.800 to 190.320 um, M4
   * - permute
     - north
     - 638: ``limb_in_*``, ``limb_out_*``, ``seq_*``, ``bist_*``, clock, reset
       and test
     - 10.812 to 87.252 um at 0.12 um, M5 and M3

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and have their supply pins on M6, with M1
and M2 rails and M5 and M6 straps. Their M5 straps run at a 2.7 um pitch,
twice as dense as the top's, because at 5.4 um the thin rails between two
straps took the lane group's static drop to 0.69% (run record Supply straps
of the partitions). The top routes on M1 to M7 in its own area
and only on M7 over the partitions. M8 and M9 carry the top's power mesh, fed
from the bump map in `Integration notes <integration.rst>`__. M6 and M8 both
run horizontally, so the top puts VDD and VSS straps on M7 over every partition
to join them. The straps are 0.544 um wide, one pair in every 2.7 um, so they
cover 2 x 0.544 um of each pitch, about 40% of the metal, and block about 20
of the 42 M7 tracks in a pitch. That leaves the top's own M7 wires room. At
global route the first release 3.0 top asked for 1.66% of the M7 resource
(release 2.1: 1.27%).

The M8 straps are 1.6 um wide at a 5.2 um pitch, at an offset of 3.3 um (4.0
um in release 2.1). The power grid keeps an M8 strap whose middle lies in the
core, and the M7 straps run up to its far edge. On the 231.660 um outline an
offset of 4.0 um left the last strap 0.42 um into the north margin, and the M7
straps' ends came within 0.05 um of the north M7 pins, which gave 74 spacing
violations in the first routed top. At 3.3 um the straps end clear of the
pins.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% inside each partition and 2.5% in the top, that is 3.5
mV and 17.5 mV at 0.7 V. Each partition is analysed from its M6 pins, and the
top from pad-sized sources at the bumps. ``make checks`` adds the top's drop
at each partition's supply pins to that partition's own worst drop and holds
the sum to 3% per rail.

The bumps stand on a 40 um grid from (20, 20) um, in columns that alternate
between VDD and VSS, with an M9 strap 3.2 um wide under each column. We take
each bump's pad as 16 um square, 40% of the pitch, which leaves 24 um between
pads. Only the part of the pad over its strap feeds the mesh, a patch of 3.2
by 16 um, which the IR analysis models as five feed points along the strap.
A larger pad feeds more of the strap, so a chip whose pads are at least 16 um
sees no more drop than our figure. The bump definition (``bump_first``,
``bump_pitch``, ``bump_pad``) sits in the top's floorplan settings, and
``scripts/bump_sources.py`` writes the analysis's feed points from it. Only
bumps whose pad lies inside the die count, which at the release 3.0 outline
is 9 columns by 6 rows, 54 bumps (section `Outlines`_).

The specification gives 2.0 mW for each 256x64 macro and 3.5 mW for each
256x128 macro at 1.125 GHz. At 1.25 GHz the IR analysis counts them at 2.22
and 3.89 mW, on top of what the kit's SRAM model draws on the simulated
workload, whatever the macro's duty. The model charges 1.345 pJ at every clock
edge that reaches the macro, about 3.4 mW at 1.25 GHz with every edge, plus
0.13 mW of leakage, so a macro that is gated off draws little in
the power figures (section `SRAM clock gates`_). Both are estimates from a
typical-only view.

Sizing
------

``LANES_PER_GROUP`` on ``vpu_lane_group`` is the parameter that moves the size
most. It is planned at 2, and the requirements accept 1 to 3 after trial
synthesis. The banks supply exactly two butterflies per cycle to a group, and
the 128-bit ports carry two lanes' results. One lane per group doubles the
issue cycles of a stage to 512, which gives at least 12 x 512 = 6,144 cycles
for an NTT, over the limit of 3,400. A third lane would have no operands. The
RTL therefore accepts only 2 and stops elaboration on any other value, so
the trial synthesis is of 2 alone.

.. list-table::
   :header-rows: 1

   * - ``LANES_PER_GROUP``
     - Lane group cells, measured
     - NTT cycles, derived
     - Meets the function
   * - 1
     - not built (rejected by the RTL)
     - at least 6,144
     - no
   * - 2
     - 21,133 (first synthesis), 22,737 (the synthesis the outlines use),
       21,479 (high effort, ci-2ed8afe), 25,090 routed
     - 3,281
     - yes
   * - 3
     - not built (rejected by the RTL)
     - no gain
     - no, the third lane has no operands

Decision: 2, by function. Synthesis runs at high effort (2ed8afe). With the
clock gates (1beee0d) the lane group has 21,134 cells at synthesis, the
permute partition 28,678 and the top's own logic 5,353, about 118,600 for the
unit. Laid out and routed with the flow of 1ca789b, the same netlists hold
23,424 cells in the lane group (967 of them hold cells), 39,088 in the permute
partition (2,761) and 11,376 in the top (1,628), taps and fillers aside. The
unit as routed comes to 144,160 cells (4 x 23,424 + 39,088 + 11,376) against
the 126,000 planned. Before the hold repair of 5e705a6 it held 155,185, with
18,251 hold cells (run record Hold repair). The lane group stays close to its
planned 24,000, which stands. The permute partition is corrected from 20,000
to about 28,000 cells at synthesis, and it gains a third again in layout,
mostly buffers for its wide ports and network. The top's own logic stays
under its planned 10,000. Release 1.3, with the SRAM clock gates, has 21,651
cells at synthesis in the lane group, 28,756 in the permute partition and 5,400
in the top (whole runs layout_lane_group_r13, layout_permute_r13 and
layout_top_r13).

The planned counts and the sign-off's ceilings are given below. The ceilings
stand at twice each level's first estimate (24,000, 20,000 and 10,000),
because synthesis settings alone move the count by about half, so a count
between the plan and its ceiling is a reason to look at the netlist and not a
miss.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Ceiling (``cells`` in the limits)
   * - ``vpu_lane_group``
     - 24,000
     - 48,000
   * - ``vpu_permute``
     - 28,000 (corrected from 20,000 to its measured size)
     - 40,000
   * - ``vpu_top``, own logic
     - 10,000
     - 20,000

RTL freeze
----------

The RTL is frozen at commit e92b871, the last change to ``rtl/`` (twelve scan
chains in the permute partition). The routed layouts of all three levels, the
coverage of 100% of lines and branches and the mutant runs are of this RTL.
From here on an RTL change needs a reason from a sign-off report, a review or
a failing test, and its commit names that reason. The outlines stay those of
the synthesis that ``flow/floorplan/outlines.tcl`` records.

Two changes have been made since the freeze. Commit 0ca5be3 turns the top's
``limb_out`` register into a two-entry output stage (section Loads, stores
and twiddles), because the top's whole sign-off run layout_top_r3 missed
setup by 19.1 ps on the path from ``limb_out_ready`` into the permute
partition. Release 1.3 adds the SRAM clock gates and takes the test enable
from ``scan_en`` alone (sections `SRAM clock gates`_ and `Test enable`_), for
the power that the release 1.2 figures showed, and every level is laid out
again from that RTL.

Test enable
-----------

In release 1.1 every clock gate took ``scan_en || test_mode`` on its test
enable (the ICG cell's ``SE`` pin). In capture ``test_mode`` is high, so every
gate was open and a fault in the logic that forms a gate's enable passed every
scan pattern. The 19 logic gates (four in each lane group, two in the permute
partition and the top's BIST gate) clock about half of the unit's 20,475
flops. Since release 1.2 the test enable is ``scan_en`` alone, so a gate opens
for shift and follows its enable in capture. Release 1.2 (commit 433c28f) made
that change as a metal-only ECO on the routed release 1.1 databases, with the
RTL change kept as a patch. Release 1.3 has it in the RTL and lays every level
out again, so the unloaded OR cells that the ECO left behind are gone.

With ``scan_en`` low, the gate's latch takes its enable, which is the
functional enable or the gate's reset term (``enable || !rst_n`` in the
wrapper). In capture the reset term comes from a scan flop. Each partition's
``rst_n`` is a register of the top's reset control (``group_q`` and
``permute_q``), and the BIST gate uses ``top_q``. A pattern that loads a 0 into
that register opens the gate, and one that loads a 1 lets the enable logic
decide, so both the reset term and the enable are observed.

``test_mode`` keeps one job at the top: it bypasses the core reset
synchronizer, so that the ``rst_n`` pin reaches ``settle_q`` in capture as in
release 1.1. In the partitions nothing reads it. Its pin stays, so that the
partitions' pins and the top's wiring stay as they are, and the sign-off
configurations list it as an unread input with that reason.

.. list-table::
   :header-rows: 1

   * - Signal in capture
     - Release 1.1
     - Release 1.2 and later
   * - gate test enable
     - 1 (``test_mode``)
     - 0 (``scan_en``)
   * - gated flops
     - load at every capture edge
     - load when the gate's enable or reset term is 1
   * - ``test_mode`` at the top
     - synchronizer bypass, gate test enable
     - synchronizer bypass
   * - ``test_mode`` in a partition
     - gate test enable
     - not read

``scan_en`` is a case constant in every sign-off mode, so its switch between
shift and capture is timed nowhere in sign-off, and it also reaches the gates'
latches. It is analysed for the record at the shift clock, at SS and FF, from
the top's port to every gate's test-enable pin and every scan flop's select
pin, and the integration notes give the tester timing that the figures call
for. A capture check (gate-level simulation of the whole unit) forces each
logic gate's enable pin to 0 and to 1 in turn and passes only when every
forced fault changes the bits shifted out. It must fail on the same netlists
with every logic gate's test enable held at 1 through capture, which is what
release 1.1 did.

Speed grade
-----------

Release 2.0 is the 1.25 GHz grade of the unit. ``clk`` runs at 800 ps in
``func`` and ``mbist``, so March C- also runs at the new clock. Everything else
that the requirements fix keeps its absolute value: the 27 ps and 8 ps of
uncertainty, the SS and FF corners with 5% OCV, the 400 ps stream and command
budgets (the scratchpad's share of the path does not shrink with the period),
AHB-Lite at 800 ps on a 2.0 ns ``hclk``, scan shift at 100 MHz, the SLVT,
IR, SRAM path, BIST, throughput, shuffle and chain limits, and the outlines.
Release 1.3 (commit 26f4f5a) stays the 1.125 GHz grade.

Trial at 800 ps
~~~~~~~~~~~~~~~

We synthesized and laid out the release 1.3 RTL at 800 ps with the flow
unchanged and the partitions' budgets at their old share of the period
(558 / 270 ps across the channel and 405 ps on the control ports). The table
sorts every ``func`` setup endpoint at SS with OCV into classes by cause
(``make path-classes-LEVEL``). The first count is after placement with ideal
clocks and before any repair, which shows what the logic and the wires need.
The second is after the clock tree and the flow's repair at SS and FF, with
propagated clocks, which shows what the flow can close. Depth counts cells
from launch to capture, and the wire is the routed length along the path.

.. list-table::
   :header-rows: 1

   * - Level and class
     - Failing before repair
     - Worst slack before repair
     - What sets it
     - Failing after the tree
     - Worst slack after the tree
   * - lane group, multiply and reduction
     - 1
     - -2.8 ps
     - 20 cells, bank read register to the multiplier operand
     - 0
     - +17.5 ps
   * - lane group, modular add, subtract and halving
     - 0
     - +12.1 ps
     - 22 cells
     - 0
     - +18.7 ps
   * - lane group, port paths
     - 0
     - over +40 ps
     - output register and buffer
     - 0
     - +3.5 ps (hold cells on ``xfer_out``)
   * - permute, network stages
     - 346
     - -214.4 ps
     - 256 um of wire from a group input register to the first stage
     - 0
     - +8.6 ps
   * - permute, port paths
     - 104
     - -56.1 ps
     - 114 to 147 um from a group output register to its pin
     - 4
     - -14.7 ps
   * - permute, BIST compare
     - 4
     - -83.2 ps
     - 285 um of wire from a transpose read register to its flag
     - 0
     - +37.7 ps
   * - permute, transpose read to the stream skid
     - 5
     - -54.9 ps
     - 234 um of wire
     - 0
     - over +40 ps
   * - permute, clock gate enable
     - 0
     - over +40 ps
     - ``rst_n`` to the group-side gate, 145 um
     - 1
     - -7.5 ps
   * - top, sequencer
     - 15
     - -22.5 ps
     - 12 cells, command queue pointer to the prime registers
     - 0
     - over +40 ps
   * - top, port paths
     - 4
     - -20.9 ps
     - 363 um from ``scan_in`` to ``u_group3``; ``limb_in_valid`` enables 256 registers
     - 0
     - +1.3 ps

SRAM read and pin sides, the AHB crossing and the BIST controller have no
endpoint within 40 ps at either point. Routed and read by sign-off's slack
check, the trial layouts gave +27.6 ps of setup and +11.5 ps of hold in the
lane group, +11.4 and +7.7 ps in the permute partition, and +13.0 and
+20.6 ps at the top, whose partitions count by their views (runs
trial-lane-group, trial-permute and trial-top).

Fixes by class
~~~~~~~~~~~~~~

The lane's logic is about as deep as the new period in every stage: the
multiplier's 32-bit partial-product tree, both reduction steps and the
modular add each take 18 to 22 cells, and each misses or meets by a few
picoseconds before repair. No single stage stands out, so a pipeline stage in
one of them would move the worst path to the next and cost 12 NTT cycles for
nothing. The flow's sizing and its choice of threshold voltage close them. No
register stage is added anywhere, so no cycle count, schedule or model
changes.

The permute partition's misses are wire. The network's first stage takes
all 16 group inputs, which enter on three edges of the partition, and the
transpose read registers sit beside their macros. Repair buffers these paths,
and the floorplan stays as it is.

Port paths get new budgets (``flow/constraints/budgets.rst``). Across the
channel the sender keeps its 242 ps and the receiver gives up the 89 ps,
because the permute partition's group output registers stand up to 150 um
from their pins while each input register sits beside its pin. Control, stream
and scan ports split the rest of the cycle evenly, 400 ps a side. The top's
own budgets are the specification's.

The clock gate enables need no change of their own. The permute partition's
``rst_n`` path to the group-side gate missed at 405 ps by 7.5 ps and has 5 ps
more at 400 ps, which repair can close.

The cost falls on the threshold-voltage mix and the cells. In the trial the
lane group used 28.6% SLVT cells (release 1.3: 14.9%), the permute partition
15.0% (9.8%) and the top 11.3% (8.2%), 23.8% over the unit against the limit
of 32%. In the trial's flow constraints ``scan_en`` was still timed at the
core clock, and repair spent SLVT cells on its tree. With it held to the
shift period the lane group needs 22.9% and the permute partition 8.2%.

Cost of the changes
~~~~~~~~~~~~~~~~~~~

No change adds a cycle, so the NTT (3,281 cycles), the MAC rate, the shuffle
latency (17 cycles) and March C- (10,252 cycles in ``BIST_CYCLES``) are those
of release 1.3. Cells, area and power are from the whole sign-off runs and
the power runs of the release layouts (run record Speed grade).

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Area
     - Power, typical
   * - clock at 800 ps, closed by sizing and threshold voltage
     - at synthesis +2,339 in the lane group (23,990), +458 in the permute
       partition (29,214), -14 at the top (5,386); SLVT 19.1% of the unit
       (13.0% before)
     - lane group cells +64 um2 (+1.9%), permute partition -47 um2
     - unit over the workload 132.5 mW at 1.25 GHz against 118.7 mW at 1.125 GHz, 106.0 pJ a cycle against 105.5 (+0.5%); idle 31.7 mW against 28.7
   * - port budgets at 800 ps, ``rst_n`` at 300 ps
     - not measured apart
     - none
     - none measured
   * - SRAM gates one level above the nearest leaf buffer
     - permute partition 2,945 hold cells, against 3,614 two levels up
     - none
     - not measured apart
   * - ``scan_en`` held to the shift period in the flow
     - SLVT in the lane group 22.9% instead of 28.6%, in the permute
       partition 8.2% instead of 15.0%
     - none
     - less leakage, not measured apart
   * - top's stream and scan inputs repaired 25 ps early
     - 3,442 hold cells at the top, against 1,542 in release 1.3
     - top cells 1,683 um2, against 1,458
     - in the top's own figure

Power at 1.25 GHz
~~~~~~~~~~~~~~~~~

The power bounds of release 1.3 on the workload and the idle unit are scaled
by the clock (1.25 / 1.125), so that the energy per cycle may not grow. The
March C- bound is derived again as in release 1.3, from eight macros clocked
at every edge (8 x 3.49 mW at 1.25 GHz) plus the 2.0 mW that the accounting
adds for the four 256x128 macros. The accounting is that of release 1.3, and
the workload and its windows are the same, with the testbench at 800 ps.

.. list-table::
   :header-rows: 1

   * - Unit power, typical corner
     - Release 1.3 bound (1.125 GHz)
     - Release 2.0 bound (1.25 GHz)
   * - workload
     - 130 mW
     - 144.4 mW
   * - idle
     - 30 mW
     - 33.3 mW
   * - SRAMs over a whole March C- run
     - 27.3 mW
     - 29.9 mW (8 x 3.49 mW at every edge, plus 2.0 mW of the accounting)

The idle figure has the least room. Release 1.3 drew 28.7 mW idle, of which
5.6 mW was SRAM (leakage and the accounting, which do not follow the clock)
and about 0.5 mW logic leakage. Scaling the rest by the clock gives about
31.2 mW before the trial's extra cells, so the clocked registers set the
figure, and an extra lane stage would barely lower it. The power runs on the
trial layouts gave 134.7 mW over the workload, 32.1 mW idle (4.2 mW of it
leakage) and 29.2 mW of SRAM power over March C-, all under the bounds.

Clock at the macros
~~~~~~~~~~~~~~~~~~~

Each SRAM clock gate is left off the clock tree while it is built and then
joined to the free tree some levels above the leaf buffer of the nearest
register, so a macro's clock arrives ahead of the registers around it. Up to
release 1.3 the gate joined two levels up. That lead was a side effect of
the tree's shape, not a choice, and at 800 ps we choose it from the slacks
on both sides of the macro. An earlier macro edge gives its read data more
time to the first register and takes the same from the paths into its
address, data, enable and gate enable pins. It also covers the macro's 50 ps
of input hold, and takes hold margin from the read register.

.. list-table::
   :header-rows: 1

   * - Layout at 800 ps (SS, routed)
     - Lead on the pin registers
     - Macro skew
     - Read side setup
     - Pin side setup
     - Read side hold at FF
     - Hold cells
   * - lane group, two levels up (trial)
     - 70.7 to 84.4 ps
     - 14.6 ps
     - 549.6 ps
     - 314.4 ps
     - 104.8 ps
     - 1,132
   * - lane group, one level up
     - 32.1 to 36.8 ps
     - 13.3 ps
     - 497.5 ps
     - 375.2 ps
     - 146.1 ps
     - 1,124
   * - permute, two levels up (new budgets)
     - 77.6 to 128.0 ps
     - 52.3 ps
     - 494.8 ps
     - 167.5 ps
     - 99.6 ps
     - 3,614
   * - permute, one level up
     - 45.5 to 51.7 ps
     - 9.7 ps
     - 486.1 ps
     - 285.4 ps
     - 128.2 ps
     - 2,638

Two levels up gave the permute partition a lead of up to 128 ps, because the
feed two levels above a leaf can be close to the root, and its macros skewed
by 52.3 ps. One level up gave leads of 32 to 52 ps in both partitions and over
280 ps of setup on both sides with the trial's budgets. In the release layouts
the lead is 36 to 49 ps at SS and 22 to 32 ps at FF, the read registers keep
about 130 ps of hold at FF, and the permute partition's macros skew by 6.9 ps.
The macro's input hold then falls partly on hold cells at its pins. That
costs the permute partition's worst address path two inverters of padding and
leaves it 120.3 ps, still well above the 45 ps target, while the partition as
a whole needs fewer hold cells (2,945 against 3,614 two levels up). A lead of
zero would put the whole 50 ps of the macro's input hold onto hold cells at
up to 78 pins a macro. The gates therefore join one level above the nearest
leaf buffer, and the run record Speed grade gives the latency and skew at the
macros before and after.

Partition clock gating and the clock network
--------------------------------------------

Release 2.1 runs at the clock of release 2.0 and keeps all of its targets,
and it changes the unit in three ways. Five clock gates stop the partitions'
clocks while the unit is idle, the ``clk`` tree gets shorter, and the top
needs fewer hold cells. An idle unit of release 2.0 draws 31.7 mW at
1.25 GHz, and 26.0 mW of that is logic: 3.89 mW in each lane group,
12.04 mW in the permute partition and 4.04 mW in the top's own cells (power
table of the release 2.0 power runs). Nearly all of the partitions' share is
their clock trees and registers, which toggle whether or not anything is in
flight. The port budgets count from a late mean ``clk`` arrival of 524.6 ps
at slow (header of the ``func`` hand-off SDC), and the top's own registers
are delayed to match it (509.9 ps by sign-off, 437.7 ps in release 1.3).

Gates in front of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vpu_top`` puts one ``vpu_clock_gate`` in front of the ``clk`` pin of each
partition instance, ``u_group0_gate`` to ``u_group3_gate`` and
``u_permute_gate``. Every register, collar and macro of a partition is
clocked through its gate, and so are the gates inside the partition
(sections `Clock gating`_ and `SRAM clock gates`_). A closed gate therefore
stops the partition's whole tree.

We put the gates at the top rather than at each partition's clock root behind
a new enable port, because the partitions then stay as they are. Their RTL,
pins, layouts, views and budgets of release 2.0 stand, and the lane group
keeps one layout for its four placements. A gate at the root would need an
enable port on both partitions, a place for it in the pin order that the four
placements share, a budget for it, and new layouts and sign-off of both
partitions. It would save no more power, since both stop the same tree. The
top's gate asks only that each partition's clock pin sees the slew for which
its view was characterized (10 to 20 ps at slow), so each gate is sized and
placed for that (see `Clock tree plan`_).

All five gates share one enable, the register ``part_clk_en``, because every
command uses every partition. An NTT, a store or an automorphism moves words
from the lane groups through the network and back, a load or a pointwise
command brings its stream through the permute partition to the banks, and
SET_PRIME loads the prime register of each partition. The words that cross
between the partitions carry no valid bit (``xfer_out``, ``g<n>_out`` and the
network's records), and only the receiver's own records decide what is
written, so a sender and its receiver must see the same edges. Separate
enables would each have to track the records in flight in the other
partitions, and an idle unit, which is what the power target is about, stops
all five anyway. During March C- the partitions without a macro in the
running group could be stopped too. We leave that out, because the run is
rare and its power has its own bound.

Enable
~~~~~~

``part_clk_en`` is a register of the top on the free clock. It loads 1 at
every edge at which one of the wake terms below is high, and
``part_idle_count`` then keeps it at 1 for 16 more edges after the last such
edge. The gate's latch takes ``part_clk_en`` while ``clk`` is low, so an
enable loaded at edge t opens edge t + 1.

.. list-table::
   :header-rows: 1

   * - Wake term
     - Signal
     - High while
   * - command handshake
     - ``cmd_valid && cmd_ready``
     - a command transfers at the next edge
   * - sequencer busy
     - ``busy`` of ``u_sequencer``
     - a command waits in the queue, the sequencer is out of IDLE, a record
       in the delay line is short of its last tap, or a store drains
       (``seq_drain_start``, ``seq_drain_busy``)
   * - stream out
     - ``limb_out_valid`` of ``u_permute``
     - the skid buffer offers a beat to the top's output stage
   * - register write
     - ``reg_access && reg_write``
     - a write from the AHB-Lite crossing is in the core
   * - BIST
     - ``bist_start``, ``bist_busy``
     - the start pulse, and the controller out of IDLE

Each gate is also open while its own partition's reset is asserted (the
wrapper ORs in the inverted reset) and while ``scan_en`` is high, which drives
the cell's test enable alone, as it has since release 1.2. ``part_clk_en`` is
reset to 1, so the unit leaves reset with its partitions clocked.

How work reaches a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every way in starts at a register of the top on the free clock, and in each
case a wake term opens the gates at least one edge before a partition
register first needs an edge. Edges are counted as in `Sequencer buses`_ and
`Core reset`_.

.. list-table::
   :header-rows: 1

   * - Way in
     - Wake term
     - First edge through the gates
     - First edge a partition needs
   * - command to an idle unit, handshake at edge H
     - handshake, then sequencer busy
     - H + 1
     - H + 2 (prime registers), H + 3 (first record)
   * - BIST start written over AHB-Lite, access in the core loaded at edge A
     - register write, then BIST
     - A + 2
     - A + 4 (BIST bus input registers)
   * - limb-in beats offered before their command
     - handshake of the command
     - H + 1
     - H + 3 (first beat in the permute partition's stream register)
   * - store held up by ``limb_out_ready``
     - sequencer busy, stream out
     - open already
     - every edge until the last beat has left the permute partition
   * - core reset
     - reset term, ``part_clk_en`` reset to 1
     - E4 (E5)
     - E4 (E5)
   * - scan shift
     - ``scan_en``
     - every edge
     - every edge

For a command to an idle unit with its handshake at edge H, ``part_clk_en``
loads 1 at H and the partitions see H + 1. The queue holds the command from
H, and the sequencer starts it at H + 1, loading the prime, the Galois
element and the domain, which the partitions register at H + 2. The issue
register and the ``seq_*`` output registers load the first record at H + 2,
the partitions' input registers take it at H + 3, and the macro is accessed
at H + 5 (``F_START``). One edge is therefore spare. From H on, the queue's
head and then the sequencer's state keep the term high for the whole
command. No cycle is added, and the command times of `Schedule
<schedule.rst>`__ stand.

For a BIST start over AHB-Lite, the crossing's access pulse is loaded at edge
A, and the write opens the gates from A + 2. The register file loads the start
pulse at A + 1, the controller's own gate passes A + 2, at which the
controller accepts the start, its bus registers load ``bist_mode`` and
``bist_clear`` at A + 3, and the partitions' BIST input registers take them at
A + 4. ``bist_busy`` then holds the gates open until the controller is back in
IDLE, eight cycles after the last March operation, when the last compare has
reached the flags. A start that the controller ignores, because a command is
in flight, opens nothing that the command has not opened already.

Limb-in beats cannot run ahead of their command. ``limb_in_ready`` stays low
until a stream command has started, so a beat offered before its command waits
at the port and nothing of it enters the unit. The command's handshake at H
opens the gates for H + 1, ``limb_in_ready`` rises after H + 1, the first beat
is loaded into ``limb_in_q`` at H + 2 and the permute partition's stream
register takes it at H + 3. While a stream command waits for beats, the
sequencer stays in ISSUE, so the partitions are clocked through every gap in
``limb_in_valid``.

Under back-pressure on ``limb_out``, a store's beats wait in the permute
partition's skid buffer while the top's two-entry output stage is full. The
skid buffer's drain busy stays high until every credit is back, its stream-out
valid stays high while it offers a beat, and the sequencer stays in DRAIN, so
the partition sees every edge at which the top can take a beat. The top's
output stage is on the free clock. Once the partition has handed over its last
beat the gates may close while up to two beats still wait for
``limb_out_ready`` in the top, and ``cmd_idle`` stays low until they have
gone, as before.

In a core reset, the partitions' reset registers (``group_q`` and
``permute_q``) fall at E3 (E4), and each gate's reset term opens it for E4
(E5), the edge at which the partition's logic is cleared. The top's reset also
loads ``part_clk_en`` with 1 at E3 (E4), so every edge from E4 (E5) reaches
the partitions while ``rst_n`` is low. If the gates were closed when ``rst_n``
fell, the partitions miss E1 to E3, which is harmless because their reset has
not reached them yet. After the release the count starts at R5 (R6), and with
no work the partitions see their first 15 normal edges, R6 (R7) to R20 (R21),
and stop.

In scan shift, with ``scan_en`` high, the test enable opens every gate, so
every shift edge reaches every partition, whatever ``part_clk_en`` holds (it
shifts as a top scan flop on ``clk``). In capture each gate follows its latch,
which takes ``part_clk_en`` or the inverted partition reset, both scan flops
of the top. So a pattern decides whether each partition sees the capture edge,
as it does for every other logic gate. The capture check must now force 24
logic gate enables instead of 19.

When the gates close
~~~~~~~~~~~~~~~~~~~~

The gates pass the 16 edges after the last edge at which a wake term was
high, and stop from the 17th. For a command that runs alone the last term is
the sequencer's FINISH state, sampled at the edge before ``cmd_idle`` rises.
In an NTT whose handshake is at edge 0, for example, the last bank write is
at 3,280, ``cmd_idle`` rises at 3,281, the partitions see every edge up to
3,296, and none from 3,297 until the next wake term.

The hold-off comes from the depth of the partitions' pipelines, which we read
from their RTL. The sequencer's busy term counts each record until its last
tap, and every last tap is a bank, twiddle or transpose-buffer access or the
network's second stage. So when that term is last sampled high, the last
record enters a partition's input register at that same edge, and the
partition needs three more edges: the collar's pin register, the macro access,
and the edge at which the pin register drops the chip enable so that the
macro's gate closes. The sequencer's FINISH state holds the term for two more
edges. The store's drain goes on after its last record, and its own terms
cover it. The longest chain that one record starts inside a partition is the
lane group's. A read record in ``rd_valid_q`` at edge t keeps the lanes
working up to ``local_q`` at t + 13, which is also the window of the lane
gates (a count of 12). In the permute partition a route in its register
reaches the ``g<n>_out`` register three edges later. We take 16 = 13 + 3, the
lane chain plus a macro write behind it, so the hold-off would suffice even if
a read record were the last one counted, and it does not rest on the tap
accounting alone. When the gates close, every count of the partitions' own
gates has run out and every SRAM gate is closed, so a partition stops in the
state that it would hold idle on a free clock.

The 13 spare edges cost about 0.23 nJ each time the unit goes idle, since a
unit with clocked but idle partitions draws about 21.7 mW more than one with
stopped partitions (estimate below). That counts only for work spaced a few
tens of cycles apart.

Clock tree plan
~~~~~~~~~~~~~~~

The port budgets count from the mean ``clk`` arrival at the unit's registers,
and the chip must match that latency at the scratchpad (`Integration notes
<integration.rst>`__, section Clocks). It is the top's tree to a partition's
clock pin plus the partition's own insertion behind the pin, and the top's own
registers are balanced to it. In release 2.0 the pin is at the north end of
the west edge, at (0, 248.5) um on a die of 374.5 x 250 um. The tree first
runs about 190 um east to the middle of the north edge and branches from
there, and the permute partition's registers, 277.6 ps behind their pin on
average, set the latency.

The table gives each segment at slow. The release 2.0 figures are without
OCV derates, from a timing query on the final database of the whole run
layout_top_r20 with its SS parasitics and the clock alone constrained. At
``limb_out_data_q[139]``, the register that the header's figure is taken at,
the query reads 516.0 ps, or 541.8 ps with the late derate, against the
header's 524.6 ps. The difference has not been traced, so the query serves
for the split between segments and not for the total.
The release 2.1 figures are estimates for the pin at the middle of the north
edge. They take the stage delays of the release 2.0 tree: a ``BUFx12``
stage takes about 24 ps on a short wire and about 32 ps plus 0.22 ps per um
of wire between 60 and 130 um. The partitions' figures are those of their
release 2.0 views.

.. list-table::
   :header-rows: 1

   * - Segment at slow, without derates
     - Release 2.0, routed
     - Release 2.1, plan (estimate)
   * - ``clk`` port and root buffer
     - 40.2 ps
     - 40 ps
   * - trunk to the middle of the north edge
     - 100.6 ps, two stages over about 190 um
     - none
   * - branch to the permute partition
     - 90.1 ps, two stages by way of x = 121.7 um, west of its pin
     - 45 ps, one stage over 59 um
   * - partition gate
     - none
     - 25 ps (``ICGx8DC`` beside the pin, 23.5 to 26.4 ps into 3 to 6 fF)
   * - ``u_permute/clk``
     - 227.0 to 231.0 ps
     - 110 ps
   * - permute partition's registers behind its pin
     - 211 to 288 ps, mean 277.6 ps
     - the same
   * - permute partition's register mean
     - 506.6 ps
     - 388 ps
   * - lane groups' clock pins
     - about 243 to 274 ps
     - 173 ps at ``u_group2`` and ``u_group3`` (two stages over 201 um and
       the gate), the same at ``u_group0`` and ``u_group1`` by padding
   * - lane group's registers behind its pin
     - 155 to 254 ps, mean 216.5 ps
     - the same
   * - lane groups' register means
     - about 460 to 491 ps
     - 390 ps
   * - top's own registers
     - 484.2 / 509.9 / 535.7 ps (earliest, mean and latest by sign-off)
     - balanced to the same mean
   * - mean arrival, late (x 1.05)
     - 524.6 ps (hand-off SDC header)
     - about 409 ps

The target of at most 420 ps late is 400 ps before the 5% late derate. The
permute partition's registers sit 277.6 ps behind its pin and the lane
groups' 216.5 ps, so the top's tree must bring ``clk`` to ``u_permute/clk``
within 122.4 ps and to every lane group's pin within 183.5 ps, gate
included. After 40 ps for the port and the root buffer and 25 ps for the
gate, 57.4 ps remain for the branch to the permute partition's gate, one
stage of at most about 115 um, and 118.5 ps for the branch to a lane group's
gate, two stages of at most about 124 um each. From the middle of the north
edge the gates are 59 um and 201 um away, which fits. From the release 2.0
place they are 168 um and 387 um away, so the pin has to move, and the
branches must not double back as the permute partition's does in release
2.0. The margin is about 11 ps, which the clock-tree stage must keep.

.. list-table::
   :header-rows: 1

   * - Place of the ``clk`` pin
     - Farthest partition pin
     - Register mean at slow, estimate
     - Late mean, estimate
   * - north end of the west edge, (0, 248.5) um (release 2.0)
     - ``u_group3``, 387 um
     - 495 ps
     - 519 ps, over the target
   * - north edge above the permute partition's pin, (149, 250) um
     - ``u_group3``, 240 um
     - 398 ps
     - 418 ps, within 2 ps
   * - middle of the north edge, (187, 250) um
     - ``u_group2`` and ``u_group3``, 201 um
     - 390 ps
     - 409 ps, within 11 ps

The layout put the pin at 170.856 um on the north edge, the coefficient
boundary nearest the middle, and it departs from this plan in two points,
which section `Top clock tree`_ gives with the measured figures: the gates
are ``ICGx3`` cells, and they leave the clock net while the tree of the top's
own registers is built and get a feed of their own, because the tree builder,
left to itself, balanced them but kept them deep in the tree. The partitions' pins are at about (128.3, 226.6) um for
``u_group0``, (246.2, 226.6) for ``u_group1``, (128.3, 107.8) for
``u_group2``, (246.2, 107.8) for ``u_group3`` and (149.0, 229.5) for
``u_permute``. These are release 2.1's places, and section `Top clock
tree`_ gives those of the release 3.0 outline.

Each partition gate is placed beside its partition's clock pin, which the
clock-tree script finds through the pin's net, and it drives that pin alone.
It is sized to ``ICGx8DC``, which gives 11 to 16 ps of slew into 3 to 6 fF at
slow. The RTL's ``ICGx1`` would give about 46 ps, outside the 10 to 20 ps of
the views' clock arcs. The tree builder balances through the gates to the
partitions' pins, with each view's clock arc as the pin's insertion delay,
and it balances the top's own registers to the same mean. The top's
registers that talk to partition port registers are the ``seq_*`` and
``bist_*`` output registers, ``limb_in_q``, the output stage, the sequencer
(``seq_drain_busy``) and the BIST controller's flags. The partitions' port
registers lie within 36.1 ps (lane group) and 14.7 ps (permute partition) of
their own means, so with the top's registers at the common mean these paths
see the skew that they saw in release 2.0. ``part_clk_en`` stands in the
strip near the permute partition's gate. Its enable path has at least about
470 ps at slow to reach a gate, because the gates' clock pins lead the top's
registers by 240 to 300 ps.

These are judged after the clock-tree stage, with placement parasitics:

* the slew at each partition's clock pin at slow, 10 to 20 ps
* the five partitions' register means (pin arrival plus the view's arc),
  within 12 ps of each other
* the top's own register mean against the partitions' mean, within 10 ps at
  SS and at FF
* the late mean arrival at slow, about 410 ps or less to leave room for
  routing, with the early arrival beside it
* setup and hold of ``part_clk_en`` at the five gates at SS and FF

The routed top's hand-off SDC header then gives the late mean arrival that is
held to 420 ps, and its early arrival is recorded beside it. At the planned
latency the early and late arrivals would lie about 39 ps apart, against 62.1
ps in release 2.0, because the OCV derates scale with the latency.

With the top's own registers at the mean arrival at FF as well, the
flow-only 25 ps hold margin on the stream inputs and the ``clk`` scan inputs
has no more reason, since it made up for the partitions' registers leading
the top's by about 25 ps at FF. It is taken out of the flow's constraints
only once the third point above holds, and the top's hold cells are then
held to 1,600 (3,442 in release 2.0, 1,542 in release 1.3).

Cost
~~~~

No cycle is added. The testbench on the RTL of 0459647 measures 3,281 cycles
for either NTT direction, 8.000 coefficients a cycle for MAC and 10,261
cycles from the BIST start write to done, and ``tests/unit/run_permute.sh``
17 cycles of shuffle latency, as in release 2.0. The cells, area and power
below are estimates, and none of them rests on a layout of release 2.1.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells and area at the top
     - Power, typical
   * - five partition gates and their enable
     - five ``ICGx8DC`` (0.70 um2 each), ``part_clk_en``, a 5-bit count and
       the wake logic, about 30 cells and 7 um2 against 1,683 um2 of cells
     - idle about 10.0 mW against 31.7 mW, workload and March C- about as
       in release 2.0
   * - shorter tree
     - fewer clock buffers than the 150 of release 2.0, not estimated
     - less clock power at the top, not estimated
   * - hold margin taken out
     - at most 1,600 hold cells against 3,442
     - not estimated

On the release layouts the top has 10,916 cells (1,436 um2) and 1,355 hold
cells, and the unit draws 9.90 mW idle, 132.12 mW over the workload and
29.19 mW of SRAM power over March C- (run record Idle power and clock
network). The idle estimate starts from the release 2.0 power table. A stopped
partition keeps its leakage and its macros' idle draw, which the SRAM gates
already hold to leakage, and the accounting's 0.5 mW for each 256x128 macro.
The top keeps its own cells and adds five closed gates, which draw about
2 uW each, as the lane group's closed ``ICGx8DC`` gates do in the same idle
run.

.. list-table::
   :header-rows: 1

   * - Level, idle at 1.25 GHz
     - Release 2.0 (power table)
     - Kept with the partitions stopped
     - Release 2.1, estimate
   * - lane group, each
     - 3.89 mW
     - leakage 0.85 mW (0.77 mW of it the macros)
     - 0.85 mW
   * - permute partition
     - 12.04 mW
     - leakage 0.57 mW (0.52 mW of it the macros), accounting 2.0 mW
     - 2.57 mW
   * - top's own cells
     - 4.04 mW
     - all, and five closed gates
     - 4.05 mW
   * - unit
     - 31.65 mW
     -
     - 10.0 mW

The testbench's idle window starts when the workload ends, so its first 16
edges may still find the partitions clocked, which adds up to about 0.2 mW
to the window's average. The estimate stays under the target of 15 mW with
about 5 mW to spare, and 64 idle units would draw about 0.64 W against
2.03 W. The workload runs its commands back to back, so the partitions are
clocked in nearly all of it, and we expect its figure to change little.

Top clock tree
--------------

From release 2.1 the top gates each partition's clock, one ICG in front of
each ``clk`` pin (``u_group0_gate`` to ``u_group3_gate`` and
``u_permute_gate``) on one enable. Every port budget counts from the mean
register arrival, so the top's own registers must be clocked at the
partitions' mean, and the whole unit is only as early as the partitions' pins
can be reached.

Behind its pin each partition clocks its registers later by its own
insertion. ``make partition-clocks`` reads it from each routed partition with
its extracted parasitics, and the top's floorplan settings take the late
means at SS as ``partition_clocks``. The figures below are those of the
release 3.0 partitions, with the lane group placed at a density of 0.75. They
include the constraints' derate once. Release 2.1 took the sign-off clock
check's means (216.5 and 277.6 ps) and multiplied them by 1.05 in the feed's
balance, which counted the derate twice. The first release 3.0 lane group,
placed at 0.65, gave 218.2 ps late at SS and 130.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Partition, registers
     - SS late, earliest / mean / latest
     - SS early, mean
     - FF late, earliest / mean / latest
     - FF early, mean
   * - lane group, 3,196
     - 211.7 / 219.3 / 236.7 ps
     - 187.3 ps
     - 124.6 / 131.1 / 142.8 ps
     - 113.0 ps
   * - permute partition, 6,041
     - 276.7 / 290.6 / 307.9 ps
     - 251.4 ps
     - 172.0 / 178.2 / 191.0 ps
     - 155.0 ps

The permute partition's registers sit 71.3 ps further behind their pin than a
lane group's, so its pin must be reached that much earlier. ``clk`` enters on
the north edge at the coefficient boundary nearest the middle, 157.896 um from
the west corner on M7. From there the permute partition's pin at (136.1,
217.1) um is 36 um away, the upper lane groups' pins at (118.4, 214.1) and
(230.3, 214.1) um are 57 and 90 um away, and the lower ones' at (118.4,
101.8) and (230.3, 101.8) um are 169 and 202 um away. About 104 um of each run
to a lower lane group lies in the vertical channel beside the permute
partition, which has no rows and takes no buffer.

The tree builder balances a gate against the registers around it with the
partition's insertion from the view, but it leaves the gate wherever its
clustering puts it, and then delays the top's registers to match. With the
release 2.0 flow the partitions' gates sat five to seven buffers down a trunk
from the west corner, and the top's registers came out at 510 ps at SS behind
up to 15 levels. The flow therefore builds the two parts apart:

* The partitions' gates leave the clock net while the builder makes the tree
  of the top's own 1,607 registers (5 levels, 163.8 to 190.8 ps at SS at the
  clock-tree stage of 92872c1).
* A buffer beside the pin feeds one buffer above each vertical channel and
  the permute partition's gate. The channel buffer drives the lower lane
  group's gate down the channel and the upper group's gate through one more
  buffer, which holds back the nearer group by about the wire down the
  channel. The gates are ``ICGx3``, since the RTL's x1 cell gave up to 44 ps of
  slew at a lane group's pin.
* A trim buffer (``clk_trim_<partition>``) stands in front of every partition
  gate. Its size and flavour move the partition's arrival in steps of about
  1 ps (below).
* Buffers at the root of the register tree delay the top's registers until
  they meet the partitions' mean, each partition counted at its pin's arrival
  plus its mean insertion and weighted by its registers. The last of them
  takes the size and flavour that bring the top's registers nearest that
  mean (section `Cells of the top's tree`_).

In release 2.1 the permute partition's gate had a feed buffer of its own,
which held its pin about 30 ps later at SS. Release 3.0 hangs the gate on the
first buffer and leaves the fine balance to the trim buffers. In the release
layout its registers fall 0.7 ps ahead of the lane groups' at SS.

Trim buffers
~~~~~~~~~~~~

In release 2.1 the partitions' mean arrivals spread by 26.5 ps at SS and
14.3 ps at FF in flat timing, over the 12 ps that the channel budgets assume,
because a whole feed buffer, 12 to 20 ps, was the smallest step. Release 3.0
puts a trim buffer in front of every partition gate and sizes the five trims
twice, at the clock-tree stage on estimated wires and at the ECO stage on the
extracted ones.

Both sizings use one procedure, ``balance_trims`` in the flow's shared
script. It tries every buffer from ``BUFx2`` to ``BUFx24`` in the R, L and SL
flavours on each trim and notes the partition's register mean with each. The
target is the latest of the partitions' earliest means, since no partition
can be made earlier than its fastest trim allows, and every trim takes the
cell that brings its partition nearest the target. After the ECO-stage
sizing the trims are placed and routed again.

The second sizing is there because the lower lane groups' feed runs about
104 um of channel wire, which the placement estimates misjudge. In a trial of
this flow the clock-tree stage put the five partitions within 1.6 ps of each
other at SS, and the routed wires then moved them by up to 13 ps. The earlier
flow of 92872c1, which sized the trims at the clock-tree stage alone, had left
them 7.5 ps apart at SS and 11.9 ps at FF on placement estimates, 0.1 ps
inside the 12 ps. Sizing
once more at the global-route stage, on its own estimates, was also tried. It
made the routed spread worse (19.5 ps at SS), so the flow does not do it.

The table gives the release layout's routed top (6d1c0c5, whole run
layout_top_r30), late at both corners with its extracted parasitics (``make
clock-segments-vpu_top CLASS_STAGE=final``). A register mean is the pin's
arrival plus the partition's mean insertion at that corner (lane group 219.3
ps at SS and 131.1 ps at FF, permute partition 290.6 and 178.2 ps).

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin, SS
     - Registers, SS
     - Pin, FF
     - Registers, FF
     - Slew at the pin, SS
   * - ``u_group0``
     - 163.0 ps
     - 382.3 ps
     - 92.6 ps
     - 223.7 ps
     - 16.5 ps
   * - ``u_group1``
     - 162.6 ps
     - 381.9 ps
     - 94.4 ps
     - 225.5 ps
     - 15.9 ps
   * - ``u_group2``
     - 162.4 ps
     - 381.7 ps
     - 98.0 ps
     - 229.1 ps
     - 19.7 ps
   * - ``u_group3``
     - 162.4 ps
     - 381.7 ps
     - 98.6 ps
     - 229.7 ps
     - 20.0 ps
   * - ``u_permute``
     - 90.4 ps
     - 381.0 ps
     - 51.7 ps
     - 229.9 ps
     - 13.1 ps
   * - spread of the partitions
     -
     - 1.3 ps
     -
     - 6.2 ps
     -
   * - partitions' mean, weighted by registers
     -
     - 381.6 ps
     -
     - 227.9 ps
     -
   * - top's own registers, late mean
     -
     - 381.8 ps
     -
     - 219.9 ps
     -

The trims balance at SS only, so the partitions spread by 6.2 ps at FF, where
the lower lane groups' longer channel wire weighs more. Flat timing of the
release layouts gives setup +19.7 ps at SS and hold +27.2 ps at SS and
+9.5 ps at FF in ``func`` and ``mbist``.

Cells of the top's tree
~~~~~~~~~~~~~~~~~~~~~~~

The partitions build their trees of ``BUFx12`` alone. At the top that tree
and the delay at its root drew 1.47 mW of the top's own 4.67 mW over the
workload in the first release 3.0 layout, and the unit came to 132.53 mW,
over its 132.5 mW bound. The top's leaves drive 16 to 24 flops each, so its
builder takes ``BUFx4`` to ``BUFx12`` (``clock_buffers`` in the top's
settings) and its root delay is a chain of ``BUFx4``. The buffer of that
chain next to the tree is sized at the clock-tree stage and again at the ECO
stage with the trims, so that the top's registers land on the partitions'
mean. The buffer at the port's end is left alone, since it hangs on the
port's net beside the partitions' feed, and sizing it moved every partition
by 9 ps in a trial. With these cells the top's own power over the workload is
4.34 mW and the unit's 132.20 mW in the power runs of the release layouts.

On routed wires the partitions lie within the 12 ps at both corners, with
4.5 ps to spare at FF. The top's registers are 1.8 ps before the partitions'
mean at SS and 6.5 ps before it at FF, within the 10 ps that section `Clock
tree plan`_ asks, and their early mean is 332.4 ps at SS and 194.7 ps at FF.

The gates give the lane groups' pins 17.3 to 21.4 ps of slew at SS. Three of
them are over the 20 ps that section `Gates in front of the partitions`_ asks
and over the 10 to 20 ps at which release 2.0 characterized the views' clock
arcs. The wire from gate to pin sets the slew, and it takes 22.5 to 27.7 ps
of the segment at SS. We leave it in this release. The release 3.0 views
tabulate the ``clk`` pin's clock-tree arcs at 0, 5, 10, 20, 40, 80, 160 and
320 ps of slew, so these slews lie inside the tables, where each ps of slew
adds about 0.3 ps of insertion. Flat timing times the partitions' trees with
the slew they get. The release's routed figures and its flat timing will be
in the run record Area recovery.

Place of the clock pin
~~~~~~~~~~~~~~~~~~~~~~

A north pin needs the chip to bring its clock across the edge that abuts the
scratchpad. A pin on the west edge, where ``hclk`` and the test pins already
are, would spare the chip that route, so both places were tried at the
clock-tree stage with the same flow and the same partitions. The comparison
was made on the first release 3.0 top (92872c1), with that flow's single trim
sizing. That top was 1.728 um narrower, and its north slot, at the same
coefficient boundary, lay 0.864 um further west, together with the permute
partition. We take the comparison to hold for the release outline, on which it
was not repeated. The west trial sets ``west_clock_ports``, which puts ``clk``
in the west slot nearest the middle of the channel between the lane groups
(108.788 um on M4), and takes it off the north edge.

.. list-table::
   :header-rows: 1

   * - At the clock-tree stage, SS unless noted
     - North, coefficient boundary (92872c1)
     - West, 108.788 um (trial)
   * - builder's tree of the top's registers
     - 163.8 to 190.8 ps, skew 27.1 ps
     - 311.9 to 328.3 ps, skew 16.4 ps
   * - partitions' pins
     - 82.9 (``u_permute``) and 153.0 to 160.4 ps
     - 368.4 to 477.2 ps
   * - partitions' register means
     - 371.2 to 378.7 ps, 1 trim buffer
     - 586.1 to 694.2 ps, 10 trim buffers
   * - delay buffers at the root
     - 8
     - 14
   * - top's registers, late / early mean
     - 374.1 / 324.9 ps
     - 674.0 / 593.4 ps
   * - top's registers at FF, late / early mean
     - 222.7 / 194.9 ps
     - 416.6 / 368.2 ps
   * - hold cells inserted at the stage
     - 749 (12 + 737)
     - 1,316 (51 + 1,265)
   * - worst setup / hold slack at the stage
     - +1.9 / +20.0 ps
     - -8.0 / -49.6 ps

From the west the top's registers are clocked at 674.0 ps late on average, far
over the 420 ps target. The cause is the floorplan. The strip holds the top's
registers and the gates of the permute partition and the upper lane groups, and
no buffer can stand between the channel between the lane groups and the strip,
because the upper lane group covers the west edge there and the channels beside
the permute partition carry wires only. Every path from a west pin therefore
crosses about 104 um of unbuffered wire, and the builder's own tree ends about
140 ps later than from the north. The west feed was not tuned beyond the flow's
trim and delay buffers, but no tuning removes that wire.

``clk`` stays in the north slot. The chip must provide a clock route to the
pin through the scratchpad's abutted edge, as a gap in its pin row or a
feedthrough at 157.896 um on M7 (`Integration notes <integration.rst>`__,
section Clocks).

The routed tops of releases 2.0 and 2.1 compare as below.

.. list-table::
   :header-rows: 1

   * - Layout at 800 ps, routed
     - Release 2.0 (layout_top_r20)
     - Release 2.1 (layout_top_r21)
   * - ``clk`` mean arrival in the hand-off SDC, SS late / FF early
     - 524.6 / 290.8 ps
     - 386.3 / 200.1 ps
   * - partition pins, SS late
     - about 236 ps (``u_permute``)
     - 113.5 to 157.3 ps
   * - top's registers, SS late, earliest / mean / latest
     - not read alike
     - 375.8 / 386.1 / 401.7 ps
   * - top's registers against the unit's mean, flat, SS / FF
     - about +25 ps at FF
     - +2.5 / -2.6 ps
   * - partitions' mean arrivals, spread, flat, SS / FF
     - not read alike
     - 26.5 / 14.3 ps, the permute partition latest
   * - hold cells at the top
     - 3,442
     - 1,355

With the top's registers at the unit's mean the flow no longer repairs the
stream and scan inputs' hold 25 ps early. The run record Top clock tree of
release 2.1 gives every variant that was tried for that release.

Targets
-------

The targets below are the specification's limits. The README keeps the
measured results against them. Release 2.1 lowers the workload bound to
release 2.0's measured figure and adds the idle power, clock arrival and hold
cell rows, which section `Partition clock gating and the clock network`_
derives. Release 3.0 adds the die areas and the bump count, which section
`Outlines`_ derives, and the spread of the partitions' clocks, which the
channel budgets assume (section `Trim buffers`_).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup and hold, SS 0.63 V 100 C with 5% OCV, hold at FF, every mode
     - no negative slack
     - sign-off timing at each level, and ``scripts/flat_timing.py`` across
       both levels in all four lane-group placements
   * - port budgets
     - 400 ps command and limb ports, 800 ps AHB-Lite, 2.0 ns scan in
       ``shift``
     - the constraints, held by the sign-off constraint check
   * - functional SRAM paths with collars in place, the macros' clock
       gate enables included
     - at least 45 ps setup slack
     - ``scripts/check_sram_paths.sh`` on the routed layout
   * - SLVT share
     - at most 32% of cells
     - ``scripts/check_slvt.py``, per level and over the whole unit
   * - static IR drop
     - 0.5% per partition, 2.5% in the top (3% per rail in all)
     - sign-off IR at each level, the top fed from the bump map
   * - unit power at the typical corner
     - at most 132.5 mW over the workload (release 2.0: 144.4 mW) and
       29.9 mW of SRAM power over a whole March C- run
     - ``scripts/power_table.py`` on the power runs of every level
   * - forward and inverse NTT
     - at most 3,400 cycles each
     - the top-level testbench (sign-off goals ``bench_ntt_forward_cycles``
       and ``bench_ntt_inverse_cycles``)
   * - multiply-accumulate
     - 8 coefficients a cycle
     - the top-level testbench's workload run (goal
       ``bench_mac_coefficients_per_cycle``)
   * - March C- on all 28 macros
     - at most 12,000 cycles, at most 8 macros active
     - ``tests/unit/run_mbist.sh``, and the top-level testbench (goal
       ``bench_mbist_cycles``)
   * - scan chains
     - at most 700 flops, from partition port to partition port
     - ``scripts/check_floorplan.py`` on each placed level, and the scan
       shift simulation (``scripts/scan_shift_sim/run.py``) through every
       chain
   * - bank read to destination bank write
     - at most 22 cycles
     - ``tests/unit/run_permute.sh``
   * - utilization, keep-outs, pin sides, macro orientation, routing layers
     - as in `Floorplan`_
     - ``scripts/check_floorplan.py``
   * - idle unit power at the typical corner (release 2.1)
     - at most 15 mW
     - ``scripts/power_table.py`` on the idle tail of the power runs
       (release 2.0: 33.3 mW)
   * - late mean ``clk`` arrival at slow, at the register that the port
       budgets count from (release 2.1)
     - at most 420 ps, with the early arrival recorded beside it
     - the header of the ``func`` hand-off SDC of ``vpu_top``
   * - hold cells in the top's own logic (release 2.1)
     - at most 1,600
     - the top's whole sign-off run, counted as in the run record Speed grade
   * - die area (release 3.0)
     - at most 82,000 um2 for the unit, 12,600 um2 for a lane group and
       21,500 um2 for the permute partition
     - the sign-off goal ``die_area_um2`` at each level
   * - bumps whose pad lies inside the unit's die (release 3.0)
     - 54, 9 columns by 6 rows, 30 on VDD and 24 on VSS
     - ``make checks`` (``checks-bumps``) on the routed top
   * - partitions' mean register arrivals, routed, late (release 3.0)
     - within 12 ps of each other at SS and at FF
     - ``make clock-segments-vpu_top CLASS_STAGE=final``, and flat timing
       across both levels
