Top output stage and whole sign-off of every level
==================================================

The top's whole run layout_top_r3 (flow and RTL of 97ea387) failed on two
things. The static drop was 3.26% of the supply on VDD and 2.52% on VSS
(limit 2.5%), and setup at SS missed by 19.1 ps on one endpoint, the path
from ``limb_out_ready`` into the permute partition. Both partitions'
runs on the same GDS (layout_lane_group_r4, layout_permute_r4) failed only on
an unused pending row and on ``record``.

Static drop
-----------

The drop peaked at the middle of ``u_group2``, where the analysis draws the
partition's current. Its path to the bumps runs through the nearest M7
crossings, and at 10.8 um (lane groups) the M7 straps were too far apart.
e40b7d9 puts them at 2.7 um. The drop on VDD went from 3.26% to 2.22% (run
layout_top_ir5, checked with ``--only`` on the new grid).

``limb_out_ready``
------------------

The port's input budget is 400 ps. In the top it passed an OR gate with the
output register's valid and entered the permute partition, whose own input
budget for the pin is 450 ps, with hold buffers behind it. One cycle was not
enough for all three:

.. code-block:: text

   0.4000    0.8128 v input external delay
   0.0044    0.8172 v limb_out_ready (in)
   0.0170    0.8342 v input2849/Y (BUFx6f_ASAP7_75t_SL)
   0.0304    0.8647 v _06084_/Y (OR2x6_ASAP7_75t_SL)
   0.0325    0.8972 v rebuffer3608/Y (BUFx12f_ASAP7_75t_SL)
   0.0045    0.9017 v u_permute/limb_out_ready (vpu_permute)
             0.8827   data required time
            -0.0191   slack (VIOLATED)

No placement or budget change can give the partition's path its time back,
since the port and the partition each take their full budget. 0ca5be3 makes
the top's output register a two-entry skid buffer (the register and one skid
entry). The permute partition now sees an empty skid entry, a register, as
its ready, and ``limb_out_ready`` reaches only the registers of the output
stage. At full rate every beat goes straight to the output register, so the
cycle counts are unchanged. Under a stall the permute partition can move one
more beat out, and a store whose last two beats are held now ends two edges
earlier. The model follows the new stage, and the schedule trace
(``tests/bench/run_schedule_trace.sh``, added in a7b77ca) shows the RTL and
the model agree on all 20 single commands and 9 queued sequences. With the
model from before the change it fails on that store (RTL 795 edges, old model
797).

The bench, coverage (100% of lines and branches) and mutants (30 of 30, 18 of
20 in control logic) pass on the new RTL (``signoff run --only
bench,coverage,mutants``, run top_skid_cm). The two control survivors are in
the sequencer, and the same two survived before the change. Both leave the
unit's behaviour unchanged under the specified operation, which is why no
run catches them. Mutant 106 drops ``!seq_drain_busy`` from the sequencer's
start condition, but a store holds the sequencer in its drain state until
the drain is done, so the term never decides a start. Mutant 110 keeps the
issue pipeline's valid bits through a core reset, but the record's other
fields shift on and read as no operation after three edges, and the reset
synchronizer stretches every functional ``rst_n`` pulse past that. Property
proofs of both (``tests/formal/survivors``) pass, and the one for 110 fails,
as it must, once ``test_mode`` may toggle during a short reset. Two further
bench runs, written from the schedule and the reset rules, also passed on
both mutants and were not added.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Static drop
   * - vpu_lane_group
     - layout_lane_group_r5
     - PASS
     - +28.3 ps
     - +11.9 ps
     - 0.34%
   * - vpu_permute
     - layout_permute_r6
     - PASS
     - +21.8 ps
     - +10.5 ps
     - 0.18%
   * - vpu_top, before (97ea387)
     - layout_top_r3
     - FAIL
     - -19.1 ps
     - +21.5 ps
     - 3.26%
   * - vpu_top, after (0ca5be3)
     - layout_top_r5
     - PASS
     - +5.3 ps
     - +21.6 ps
     - 2.22%

Flat timing across the hierarchy (``make checks-flat`` on the routed layouts
of 0ca5be3) passes as well: setup at SS +19.8 ps, hold at SS +25.5 ps and at
FF +9.2 ps in func and mbist. Before, it missed setup by 13.3 ps on the same
``limb_out_ready`` paths and hold at FF by 0.8 ps on three ``limb_in_data``
bits; 97ea387's 20 ps hold margin at the top mended the latter.

Reruns
------

A whole sign-off of the permute partition (layout_permute_r5) passed, but it
read a testbench that was being edited in the same checkout, so it was run
again from a clean worktree of the same commit (layout_permute_r6), and the
top was run there too.

Whole runs
----------

The top's whole run layout_top_r5 gives SIGNOFF PASS with both partitions'
runs on the same GDS and RTL (``levels``), and all three runs wrote their
figures to ``runs/signoff.csv``. The project's own checks (``make checks``
on the same layouts) pass too.

The top's whole report (``layout_top_r5``), one line a check, and the
partitions' verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  electrical   19 of 19 items passed, 73 s
   PASS  slack        63 of 63 items passed, 74 s
   PASS  corners      14 of 14 items passed, 74 s
   PASS  crossings    10 of 10 items passed, 105 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  clocks       24 of 24 items passed, 200 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  constrained  26 of 26 items passed, 200 s
   PASS  sdc          30 of 30 items passed, 208 s
   PASS  bench        14 of 14 items passed, 311 s
   PASS  gatesim      20 of 20 items passed, 399 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  macros       11 of 11 items passed, 423 s
   PASS  power        4 of 4 items passed, 548 s
   PASS  coverage     5 of 5 items passed, 551 s
   PASS  rtl          6 of 6 items passed, 553 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   SIGNOFF PASS vpu_lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vpu_permute: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
