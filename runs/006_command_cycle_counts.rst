Command cycle counts
====================

fdfdaa4 made the top-level testbench hold every command to the cycle count
of the schedule's table, from the command handshake to ``cmd_idle``. Every
command that streams missed it by three cycles, in opposite directions:
loads and pointwise commands came out three cycles short of the table and
stores three cycles long. NTT, INTT and AUTOMORPH matched. The miss was
listed in ``tb/pending``, and the whole sign-off of the routed lane group
(run record First route of the lane group) failed its bench, coverage and
mutant runs on it.

The table was wrong, not the RTL. It put the first stream beat ``F_START``
(5 edges, the latency to the first macro access) after the handshake, while
the sequencer raises ``limb_in_ready`` one edge after a command's origin and
takes the first beat two edges after it. And it ended a store when the last
beat was loaded into the ``limb_out`` register, with no term for the edges
after it in which the skid buffer goes idle and the sequencer finishes.
Counted edge by edge with the other terms, each of these comes to three
cycles. The table also never said when a command that waits behind another
starts, so queued commands could not be checked at all.

ebb7c3c makes the model sequence commands as the sequencer does: a
command's origin is the later of its handshake and the previous command's
end, the first beat comes ``F_BEAT`` = 2 edges after the origin, and a store
ends ``F_STORE`` = 3 edges after its last beat enters the ``limb_out``
register, with the skid buffer's five entries. 117a2d6 writes the table as
exact sums of these terms, and f0fd0e0 holds the bench to it. The bench now
passes all ten runs.

A cycle trace of the RTL (sequencer of db57cb8) was compared with the model
of ebb7c3c on twenty single commands, stalled and gapped streams among them,
and on nine queued sequences: ``cmd_idle`` rose at the same edge in every
case.

Report lines
------------

Before, the ``automorph`` run of the testbench of 8cd6aab on the RTL of
e92b871 (``run.test=automorph.log``):

.. code-block:: text

   %Error: vpu_tb.sv:284: Assertion failed in vpu_tb.finish_bench.unnamedblk4: timing: case automorph_coef_fff00001 command 1 (0x3000000000000000): 780 cycles from handshake to cmd_idle, the schedule gives 783
   %Error: vpu_tb.sv:284: Assertion failed in vpu_tb.finish_bench.unnamedblk4: timing: case automorph_ntt_ffdf0001 command 3 (0x6100000000000000): 794 cycles from handshake to cmd_idle, the schedule gives 791
   %Error: vpu_tb.sv:284: Assertion failed in vpu_tb.finish_bench.unnamedblk4: timing: SUB alone: 531 cycles from handshake to cmd_idle, the schedule gives 534 to 535
   vpu_tb: 9 errors, 26544 clk cycles
   BENCH FAIL

After, ``python3 -m model.enumerate`` at ebb7c3c and ``tests/bench/run.sh`` at
5561bed:

.. code-block:: text

   D = 17: LOAD_TWIDDLE alone: 781 cycles from command handshake to cmd_idle
   D = 17: STORE_COEF alone: 794 cycles from command handshake to cmd_idle
   D = 17: MUL alone: 531 or 532 cycles from command handshake to cmd_idle
   PASS  test=automorph  (9.1 s)
   PASS  test=ahb,corrupt_expect=1  (fails as it must)
   11 passed, 0 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Old table
     - RTL and new table
   * - SET_PRIME
     - none
     - 3
   * - LOAD_NTT
     - 524
     - 521
   * - LOAD_COEF
     - 783
     - 780
   * - LOAD_TWIDDLE
     - 784
     - 781
   * - STORE_COEF, STORE_NTT
     - 791
     - 794
   * - MUL, MAC, ADD, SUB
     - 534 or 535
     - 531 or 532
   * - NTT, INTT
     - 3,281
     - 3,281
   * - AUTOMORPH
     - 539
     - 539

Not checked
-----------

The cycle trace was a scratch testbench, not a committed test, and it ran on
the RTL before the reset change of d9f576c. The bench at 5561bed confirms the
counts on the present RTL for commands issued alone. Queued commands it
checks by their data and, for chained pointwise commands, by the absence of
a gap, but not by their cycle counts. The message of db57cb8 gives the
stores 795 cycles, and the trace, the model and the bench all measure 794.
