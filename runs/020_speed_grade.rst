Speed grade: 1.25 GHz
=====================

Release 2.0 runs the core clock at 800 ps instead of 889 ps. Every other
target keeps its absolute value (specification, Speed grade), and the power
bounds scale with the clock. This record covers the trial of the release 1.3
RTL at 800 ps, what each class of path needed, the choice of the macros'
clock arrival, the layouts that followed, and the release run.

Trial
-----

The trial took the RTL of release 1.3 and the flow of 26f4f5a with only the
clock at 800 ps and the partitions' budgets at their old share of the period
(558 / 270 ps across the channel, 405 ps on the control ports). Each level
was synthesized and laid out to GDS (layouts of d1c5b0f, in
``/var/cache`` and not committed). ``make path-classes-LEVEL`` listed every
``func`` setup endpoint within 40 ps of failing at SS with OCV, once after
placement with ideal clocks and before repair, and once after the clock tree
and the flow's repair, and sorted them by cause.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Before repair: failing, worst
     - What sets it
     - After the tree: failing, worst
   * - lane group
     - multiply and reduction
     - 1, -2.8 ps
     - 20 cells
     - 0, +17.5 ps
   * - lane group
     - modular add, subtract and halving
     - 0, +12.1 ps
     - 22 cells
     - 0, +18.7 ps
   * - lane group
     - port paths
     - 0, over +40 ps
     - hold cells and a delay cell as output buffer on ``xfer_out``
     - 0, +3.5 ps
   * - permute
     - network stages
     - 346, -214.4 ps
     - 256 um of wire into the first stage
     - 0, +8.6 ps
   * - permute
     - port paths
     - 104, -56.1 ps
     - group output registers 114 to 147 um from their pins
     - 4, -14.7 ps
   * - permute
     - BIST compare
     - 4, -83.2 ps
     - 285 um of wire from a transpose read register to its flag
     - 0, +37.7 ps
   * - permute
     - transpose read to the stream skid
     - 5, -54.9 ps
     - 234 um of wire
     - 0, over +40 ps
   * - permute
     - ``rst_n`` to the group-side clock gate
     - 0, over +40 ps
     - 145 um of wire
     - 1, -7.5 ps
   * - top
     - sequencer
     - 15, -22.5 ps
     - 12 cells
     - 0, over +40 ps
   * - top
     - port paths
     - 4, -20.9 ps
     - 363 um from ``scan_in`` to ``u_group3``, and ``limb_in_valid``
       enabling 256 registers
     - 0, +1.3 ps

No SRAM read or pin path, no AHB crossing path and no BIST controller path
came within 40 ps. The routed trial layouts, read by sign-off's slack check
alone, gave:

.. code-block:: text

   vpu_lane_group  PASS slack  setup_slack_ns=0.027581 hold_slack_ns=0.011496
   vpu_permute     PASS slack  setup_slack_ns=0.011383 hold_slack_ns=0.007662
   vpu_top         PASS slack  setup_slack_ns=0.013007 hold_slack_ns=0.020587

So the RTL of release 1.3 already closed at 800 ps, with the flow's sizing and
choice of threshold voltage doing the work. No logic stage stood out: the
lane's stages were all within a few picoseconds of the period before repair,
so a register in one of them would have moved the worst path to the next and
cost 12 NTT cycles. The cost showed in the SLVT share (lane group 28.6%
against 14.9%, unit 23.8% against 13.0%) and in the power runs on the trial
layouts, which stayed under the new bounds: 134.7 mW over the workload,
32.1 mW idle and 29.2 mW of SRAM power over March C-.

Port budgets and the flow's own constraints
-------------------------------------------

The channel keeps the sender's 242 ps (output budget 531 ps) and takes the
whole 89 ps from the receiver, whose input register stands beside its pin
(input budget 300 ps, 473 ps inside). Control, stream and scan ports split the
rest evenly, 400 ps a side. After the first layout at these budgets the
permute partition's ``rst_n`` path to its group-side clock gate read -20.4 ps
after the tree (design review T-01), since ``rst_n`` reaches every reset
register and gate up to 165 um from the pin. ``rst_n`` now has 300 ps at the
pin, a register at the top, and the partition keeps 473 ps.

In the flow's own constraints ``scan_en`` and ``test_mode`` were still timed
at the core clock. The permute partition's SRAM gates' test-enable pins missed
there by 22 ps, and repair spent SLVT cells on the ``scan_en`` tree (trial:
lane group 28.6% SLVT, permute 15.0%). Both inputs change only at the 10 ns
shift clock, so the flow now holds their paths to that period, and the
``scan_en`` timing record at the shift clock covers them. The lane group then
needs 22.9% SLVT and the permute partition 8.2%, and the flow's own slack
reads +11.8, +5.4 and +9.0 ps (lane group, permute partition, top) after the
routed repair.

The first flat run on these layouts failed hold at FF by 4.1 ps on eleven of
the top's stream and command inputs (``limb_out_ready`` into
``limb_out_data_q[205]``, ``cmd_valid`` into the command queue). The top's
registers lag the unit's mean clock arrival by about 80 ps, and flat timing
counts the port budgets from that mean, so those paths read up to 24 ps worse
than in the top alone, where they had the flow's 20 ps of margin. The top's
hold margin is now 35 ps, and flat hold at FF reads +7.1 ps.

.. code-block:: text

   Flat timing vpu_top ...: func setup SS 17.5 ps (0 negative), hold SS 1.4 ps (0 negative),
     hold FF -4.1 ps (11 negative); mbist the same; 0 of 2069 nets across partition pins lack a side FAIL
   Flat timing vpu_top ...: func setup SS 15.9 ps (0 negative), hold SS 24.1 ps (0 negative),
     hold FF 7.1 ps (0 negative); mbist the same; 0 of 2099 nets across partition pins lack a side PASS

Clock at the macros
-------------------

Up to release 1.3 each SRAM clock gate joined the free tree two levels above
the nearest register's leaf buffer. At 800 ps with the new budgets that gave
the permute partition leads of 77.6 to 128.0 ps over its pin registers and
52.3 ps of skew between its macros, because the feed two levels above a leaf
can be close to the root, and the pin side fell to 167.5 ps. One level up
gives leads of 30 to 50 ps at SS in both partitions. Both sides of every
macro keep over 120 ps of setup, the read registers over 120 ps of hold at
FF, and the permute partition needs fewer hold cells (2,945 against 3,614).
The macro's 50 ps of input hold then falls partly on hold cells at the pin
side, which is why the permute partition's worst pin path (``u_xpose1``
address) carries two inverters of padding and reads 120.3 ps.

.. list-table::
   :header-rows: 1

   * - Partition
     - Layout
     - Macro clock, SS
     - Lead, SS
     - Lead, FF
     - Macro skew, SS
     - Read side, SS
     - Pin side, SS
   * - lane group
     - release 1.3 (889 ps, two levels)
     - 131.2 to 139.9 ps
     - 81.1 to 85.7 ps
     - not recorded
     - 8.7 ps
     - 652.1 ps
     - 408.3 ps
   * - lane group
     - release 2.0 (one level)
     - 158.8 to 180.9 ps
     - 43.6 to 47.4 ps
     - 26.2 to 30.7 ps
     - 22.1 ps
     - 524.8 ps
     - 340.5 ps
   * - permute
     - release 1.3 (889 ps, two levels)
     - 183.2 to 194.6 ps
     - 80.5 to 96.7 ps
     - not recorded
     - 11.4 ps
     - 550.3 ps
     - 182.3 ps
   * - permute
     - 800 ps, two levels, release 2.0 budgets
     - 142.5 to 194.8 ps
     - 77.6 to 128.0 ps
     - not recorded
     - 52.3 ps
     - 494.8 ps
     - 167.5 ps
   * - permute
     - release 2.0 (one level)
     - 208.2 to 215.1 ps
     - 35.6 to 49.3 ps
     - 21.9 to 31.9 ps
     - 6.9 ps
     - 489.1 ps
     - 120.3 ps

Pin-side hold at FF reads +20.6 ps in the lane group and +19.7 ps in the
permute partition on the release layouts, and the read side +130.6 and
+130.1 ps.

Release layouts
---------------

The partitions were laid out at 153dfd5 and the top at 1bdb1fd, and the
partitions came out byte for byte the same at every later commit. Each level
then passed its whole sign-off at 800 ps, partitions first, and wrote its
figures to ``runs/signoff.csv`` (runs layout_lane_group_r20,
layout_permute_r20 and layout_top_r20):

.. code-block:: text

   SIGNOFF PASS vpu_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS vpu_permute: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.3 against release 2.0, from the whole runs of each. The top's
slacks count the partitions by their timing views. Power here is the sign-off
run's own, with the IR analysis's SRAM additions (2.0 and 3.5 mW a macro in
release 1.3, 2.22 and 3.89 mW in release 2.0) and, at the top, the
partitions by their views.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane group, 1.3 / 2.0
     - permute, 1.3 / 2.0
     - top, 1.3 / 2.0
   * - setup, func SS
     - +22.8 ps / +26.0 ps
     - +25.3 ps / +23.7 ps
     - +16.0 ps / +3.2 ps
   * - setup, mbist SS
     - +22.8 ps / +26.0 ps
     - +25.3 ps / +23.7 ps
     - +16.0 ps / +3.2 ps
   * - hold, func SS
     - +31.2 ps / +29.4 ps
     - +24.8 ps / +26.6 ps
     - +55.5 ps / +50.8 ps
   * - hold, func FF
     - +12.0 ps / +11.6 ps
     - +6.4 ps / +10.1 ps
     - +20.1 ps / +21.1 ps
   * - hold, mbist FF
     - +12.0 ps / +11.6 ps
     - +6.4 ps / +10.1 ps
     - +20.1 ps / +21.1 ps
   * - setup, shift SS
     - +7.61 ns / +7.67 ns
     - +7.65 ns / +7.66 ns
     - +0.59 ns / +0.49 ns
   * - hold, shift FF
     - +12.0 ps / +11.6 ps
     - +6.4 ps / +10.1 ps
     - +20.1 ps / +21.1 ps
   * - cells at synthesis
     - 21,651 / 23,990
     - 28,756 / 29,214
     - 5,400 / 5,386
   * - cells routed
     - 24,507 / 25,809
     - 39,851 / 40,509
     - 11,281 / 13,347
   * - cell area
     - 3,321 um2 / 3,385 um2
     - 5,516 um2 / 5,469 um2
     - 1,458 um2 / 1,683 um2
   * - wire length
     - 142 mm / 145 mm
     - 592 mm / 587 mm
     - 155 mm / 160 mm
   * - clock latency, SS
     - 226.2 / 216.5 ps
     - 292.1 / 277.6 ps
     - 437.7 / 509.9 ps
   * - clock skew
     - 38.6 / 58.7 ps
     - 49.4 / 28.5 ps
     - 51.0 / 51.5 ps
   * - port register skew
     - 20.3 / 36.1 ps
     - 25.9 / 14.7 ps
     - 4.3 / 3.9 ps
   * - clock slew
     - 21.1 ps / 24.7 ps
     - 25.1 ps / 28.6 ps
     - 20.0 ps / 20.3 ps
   * - power over the workload, sign-off run
     - 34.04 mW / 38.09 mW
     - 38.40 mW / 41.96 mW
     - 178.67 mW / 199.38 mW
   * - leakage
     - 0.82 mW / 0.83 mW
     - 0.59 mW / 0.56 mW
     - 0.03 mW / 0.06 mW
   * - IR drop
     - 0.217% / 0.338%
     - 0.260% / 0.206%
     - 1.735% / 1.942%
   * - hold cells
     - 1,406 / 1,063
     - 3,122 / 2,945
     - 1,542 / 3,442

The top lost most of its setup margin alone (+3.2 ps, on the stream inputs
against the partitions' views), while flat timing across both levels reads
+19.6 ps. It has twice the hold cells of release 1.3, 3,442 against 1,542,
because the flow now repairs the stream and scan inputs' hold 25 ps early.
The lane group's registers skew by 58.7 ps, up from 38.6 ps, within the
sign-off's limits on the clock tree and the port registers.

Own checks on the release layouts (``make checks``, in the working tree at
b13940f):

.. code-block:: text

   SLVT vpu_top: 3044 of 13347 cells, 22.8%; vpu_lane_group 22.9%, vpu_permute 8.2%;
     whole unit with 4 x vpu_lane_group, 1 x vpu_permute: 30010 of 157092 cells, 19.1% (limit 32%) PASS
   SRAM paths vpu_lane_group ...: read data 524.8 ps ..., address, data, enables and gate enables
     340.5 ps at u_bank3 ..., estimate (typical-only SRAM view) (limit 45 ps) PASS
   SRAM paths vpu_permute ...: read data 489.1 ps ..., address, data, enables and gate enables
     120.3 ps at u_xpose1 ..., estimate (typical-only SRAM view) (limit 45 ps) PASS
   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute ...: func setup SS 19.6 ps (0 negative),
     hold SS 28.7 ps (0 negative), hold FF 5.5 ps (0 negative); mbist the same;
     0 of 2080 nets across partition pins lack a side PASS
   Scan shift vpu_top: 49 chains, 20475 flops, 16765 bits checked at the scan outputs, 0 wrong PASS
   IR sum VDD: 2.249% at u_group2 (top 1.942% at its pins, vpu_lane_group 0.306% inside), limit 3% PASS
   IR sum VSS: 1.385% at u_group3 (top 1.047% at its pins, vpu_lane_group 0.338% inside), limit 3% PASS
   Bump currents VDD: 30 bumps carry 284.8 mA of the 284.3 mA drawn; worst 11.92 mA at (340, 60) um PASS
   Bump currents VSS: 24 bumps carry 284.8 mA of the 284.3 mA drawn; worst 19.40 mA at (300, 60) um PASS
   Capture check: 38 of 38 enable faults detected on the 19 logic gates ... PASS
   Capture check, bad input: 38 of 38 faults missed with every logic gate's SE held high ... PASS
   shuffle latency 17 cycles, limit 22

Power and energy
----------------

The nine power runs on the release layouts (``make checks-power``: workload,
idle tail and March C- at every level, typical corner, the testbench at
800 ps) against release 1.3's at 889 ps:

.. list-table::
   :header-rows: 1

   * - Unit, typical corner
     - Release 1.3, 1.125 GHz
     - Release 2.0, 1.25 GHz
     - Release 2.0 bound
   * - workload
     - 118.7 mW
     - 132.5 mW (SRAM 48.7, logic 83.9, leakage 3.9)
     - 144.4 mW
   * - idle
     - 28.7 mW
     - 31.7 mW (SRAM 5.6, logic 26.0, leakage 4.0)
     - 33.3 mW
   * - SRAMs over a whole March C- run
     - 26.8 mW
     - 29.2 mW
     - 29.9 mW
   * - one forward NTT (3,281 cycles at the workload's average power)
     - 346.2 nJ
     - 347.9 nJ
     -
   * - one MAC coefficient (8 a cycle)
     - 13.19 pJ
     - 13.25 pJ
     -

The energy per cycle grows by 0.5%, from 105.5 to 106.0 pJ. The NTT and MAC
figures are average-power estimates from the workload window, not a run of
each operation alone. The power runs on the trial layouts had given 134.7,
32.1 and 29.2 mW, so holding ``scan_en`` to the shift period in the flow and
the fewer SLVT cells took 2.2 mW off the workload and 0.5 mW off the idle
unit, while the top's extra hold cells added 0.2 mW to its own workload
figure (5.05 against 4.83 mW). The March C- window moved with the clock: it
now runs from 38.8 to 8,247.6 ns (cycles 49 to 10,310, 10,261 cycles), read
from an RTL run of ``+test=bist_fault`` at 800 ps.

.. code-block:: text

   Release 2.0 bounds on build/power
     unit power over the workload               132.54 mW, at most  144.4 mW  PASS
     unit power over the idle tail               31.65 mW, at most   33.3 mW  PASS
     unit SRAM power over the March C- run       29.19 mW, at most   29.9 mW  PASS

What was not run
----------------

No IR analysis was run on an NTT window, so a low-duty twiddle bank may draw
up to about 0.9 mW more in an NTT than the static analysis counts. The power
figures come from runs without cell delays, so glitch power is left out, and
every SRAM figure rests on typical-only views. The trial's power figures
come from the trial layouts in ``/var/cache``, which are not kept. The
one-level and two-level comparisons of the macros' clock arrival were single
layouts each, not a sweep, and the one-level permute row with the trial's
budgets was not signed off.

Release run
-----------

Release 2.0 is commit b13940f. The release run (make-signoff-b13940f) was
``make signoff`` on a clean clone of that commit, with an empty HOME and an
empty ``build/``, started by hand on this machine (148 minutes, exit 0). It
synthesized every level, laid it out to GDS, signed off the lane group, the
permute partition and the top in that order, then ran every own check and the
power runs, collected the hand-off views and read them back. Its layouts (DEF,
GDS, netlist and SPEF of every level) came out byte for byte those of the
whole runs above, so ``record`` compared every figure against them. For part
of its first hour it shared the machine with a CI run on the same commit,
which passed (9 passed, 0 failed, 1,359 s).

.. code-block:: text

   SIGNOFF PASS vpu_lane_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vpu_permute: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Release 2.0 bounds on build/power
     unit power over the workload               132.54 mW, at most  144.4 mW  PASS
     unit power over the idle tail               31.65 mW, at most   33.3 mW  PASS
     unit SRAM power over the March C- run       29.19 mW, at most   29.9 mW  PASS
   Hand-off wrapper vpu_top slow func: 1412 port slacks, view minus netlist at most -6.67 ps
     (hready hold), tolerance +8 / -27 ps PASS
   Hand-off check: 25 of 25 items pass PASS
