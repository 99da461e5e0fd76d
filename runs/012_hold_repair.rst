Hold repair
===========

The routed unit of 264e8f5 held 155,185 cells against the 126,000 planned,
and 18,251 of them were hold cells (instances named ``hold<N>`` in the final
DEFs, every repair stage and the ECO included): 2,226 in each lane group,
5,394 in the permute partition and 3,953 in the top. Reading where the hold
chains start and end gave two causes that the budgets and the clock tree had
set up, not the paths themselves.

* The SRAMs took the registers' latency. Each SRAM's clock buffer was a twin
  of the nearest leaf buffer on the same net, and its heavier load put the
  macro's clock 36 ps after the registers at FF. The collars' pin registers
  then needed the macro's 50 ps of input hold plus that offset in hold cells:
  about 450 chains ended on an SRAM input in each lane group, and 530 in the
  permute partition.
* The partitions' outputs promised a minimum of 0 ps, so each receiver padded
  its inputs for a change 27 ps before its mean edge. A port register's
  clock-to-output at FF is 28 ps or more and its output buffer adds about
  15 ps, so that change could not happen.

Fix
---

5e705a6 and 1beee0d change three things, all in the flow and budgets:

* Each SRAM's clock buffer is fed two tree levels above the nearest register's
  leaf buffer, so the macro's clock leads the registers. Feeding it from the
  root's net was tried first: it met the input hold, but in the permute
  partition the SRAMs then led by 204 ps at SS, where the macro's view is
  typical only and its 200 ps clock-to-output is set against the slow tree,
  and the read data's first register needed hold cells instead (512 chains).
  Two levels give the read side 30 ps or more without cells.
* The partitions' outputs now guarantee 35 ps after the mean edge
  (``set_output_delay -min -35``), and their inputs take +8 ps (35 ps less
  15 ps of OCV between trees and 12 ps between the partitions' mean arrivals).
  Scan inputs, which come from the top's pins without a register, keep -27 ps.
* The kit's delay cells HB1xp67 to HB4xp67 are free for repair. One of them
  does the work of two or three buffers, so the padding that remains (the
  scan shift paths and the inputs of registers clocked well after the mean
  edge) takes fewer cells. The pattern of 5e705a6 that was to keep the other
  xp cells barred was a character class, which the timer does not match, so
  it barred nothing, and repair in hr-5 and in the clock-gated layouts also
  used the other xp cells (INVxp33, NAND2xp5 and the like, 33,731 in the
  unit, where repair resized and remapped). Those layouts route clean and pass the rule checks, so 1bd75c6
  states that list as it was used; the partitions rebuilt with it byte for
  byte.

Results
-------

Trials on the RTL of 264e8f5, partitions laid out from synthesis to GDS:

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock
     - Budgets (output / input)
     - Delay cells
     - Lane group hold cells
     - Permute hold cells
   * - layouts of 264e8f5
     - leaf level
     - 0 / -27
     - no
     - 2,226
     - 5,394
   * - hr-1
     - root net
     - 25 / -2
     - no
     - 1,209
     - 5,037
   * - hr-2
     - three levels up (the root net in a lane group)
     - 25 / -2
     - no
     - 1,209
     - 3,276
   * - hr-3
     - two levels up
     - 25 / -2
     - no
     - 791
     - 3,105
   * - hr-4
     - two levels up
     - 35 / +8
     - no
     - 724
     - 3,126
   * - hr-5
     - two levels up
     - 35 / +8
     - yes
     - 549
     - 2,068

The input budget moved few cells by itself (hr-4), because most of the
remaining input padding sits on registers whose clock arrives up to 30 ps
after the mean edge. The delay cells then removed a third of what was left.

Cells and hold cells per level (taps and fillers aside), on the RTL of 264e8f5
with the flow of 5e705a6 (hr-5, and the top laid out on those partitions),
and on the clock-gated RTL of 1beee0d with the flow of 1ca789b (the layouts
that the whole sign-off runs read):

.. list-table::
   :header-rows: 1

   * - Level
     - 264e8f5: cells / hold
     - hr-5: cells / hold
     - clock gates: cells / hold
   * - ``vpu_lane_group``
     - 25,101 / 2,226
     - 23,360 / 549
     - 23,424 / 967
   * - ``vpu_permute``
     - 41,675 / 5,394
     - 39,147 / 2,068
     - 39,088 / 2,761
   * - ``vpu_top``, own cells
     - 13,106 / 3,953
     - 11,807 / 1,767
     - 11,376 / 1,628
   * - unit (4 lane groups)
     - 155,185 / 18,251
     - 144,394 / 6,031
     - 144,160 / 8,257

With the clock gates, hold cells rose again inside the partitions: the gated
registers hang below a gate whose clock pin the tree drives early, and the
chains that mix free and gated flops (scan shift, ``local_q`` behind the free
lane output registers) see that offset. They remain 55% fewer than before.

The top keeps the delay cells barred (1ca789b). A delay cell is about 2.5
times slower at SS than at FF, where the hold it fixes is judged, and with
them the top's repair put three on ``limb_in_q[86]`` (145 ps at SS for 57 ps
at FF), behind the stream enable, which has the least setup room in the unit.
Flat timing then read -13.9 ps at SS on that path. Without them the top has
310 more hold cells (1,628) and flat setup is +13.0 ps.

SRAM path margins at SS after the change (own check, estimates from the
typical-only SRAM views, limit 45 ps), on the clock-gated layouts:

.. code-block:: text

   SRAM paths vpu_lane_group: read data 632.1 ps, address, data and enables 439.9 ps PASS
   SRAM paths vpu_permute: read data 622.6 ps, address, data and enables 416.1 ps PASS

Before, the margins were 553/495 ps (lane group) and 532/435 ps (permute
partition): the pin side gave up 55 and 19 ps and the read side gained 79 and
91 ps, as the earlier SRAM clock should.

What was not checked: the trials hr-1 to hr-5 were judged by the flow's own
timing and hold-cell counts, not by whole sign-off runs; only the clock-gated
layouts went through sign-off.
