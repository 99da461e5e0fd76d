Power recovery: a clock gate at every SRAM macro
================================================

Release 1.2 drew 113.9 mW with the unit idle, and 90.3 mW of it went to the
28 SRAM macros. The kit's SRAM model charges 1.345 pJ at every clock edge that
reaches a macro, rising and falling, whether or not its chip enable is high,
and every macro's clock ran in every cycle. Over the workload the macros drew
90.6 of 165.0 mW, although the banks are accessed in 62% of the workload's
cycles, the twiddle banks in 42% and 7%, and the transpose macros in 22%.

Release 1.3 puts a clock gate in front of every macro, in its collar, enabled
by the chip-enable pin register (specification, SRAM clock gates). The same
RTL change drives every gate's test enable from ``scan_en`` alone, which
release 1.2 did by ECO. Every level was synthesized and laid out again from
that RTL and signed off whole. The macros' gates took the place of release
1.2's per-macro clock buffers, two levels above the nearest free leaf buffer,
sized to ``ICGx8DC`` for the macro's 25 fF clock pin.

Release run
-----------

Release 1.3 is commit 26f4f5a. The release run (make-signoff-26f4f5a) was
``make signoff`` on a clean clone of that commit, with an empty HOME and an
empty ``build/``, started by hand on this machine (176 minutes, exit 0). It
synthesized every level, laid it out to GDS and signed off the lane group, the
permute partition and the top in that order, then ran every own check, collected the hand-off views
and read them back. Its layouts (DEF, GDS, netlist and SPEF) came out byte for
byte those of the whole runs layout_lane_group_r13, layout_permute_r13 and
layout_top_r13 (the layouts of ed15061, whose figures ``runs/signoff.csv``
holds), so ``record`` compared every figure against them. The top layout of
ed15061 had only its timing, IR and recorded checks run before, so its
whole sign-off is this run's.

.. code-block:: text

   SIGNOFF PASS vpu_lane_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vpu_permute: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks, shortened:

.. code-block:: text

   SRAM paths vpu_lane_group ...: read data 652.1 ps ..., address, data, enables and gate enables
     408.3 ps at u_bank3 ..., estimate (typical-only SRAM view) (limit 45 ps) PASS
   SRAM paths vpu_permute ...: read data 550.3 ps ..., address, data, enables and gate enables
     182.3 ps at u_xpose1 ... (limit 45 ps) PASS
   Macro clocks vpu_lane_group ...: 6 macros, clock at the macros 131.2 to 139.9 ps (skew 8.7 ps),
     ahead of their pin registers by 81.1 to 85.7 ps
   SLVT vpu_top: ... whole unit with 4 x vpu_lane_group, 1 x vpu_permute: 19451 of 149160 cells, 13.0%
     (limit 32%) PASS
   Scan shift vpu_top: 49 chains, 20475 flops, 16765 bits checked at the scan outputs, 0 wrong PASS
   Flat timing vpu_top ...: func setup SS 9.8 ps (0 negative), hold SS 26.6 ps (0 negative),
     hold FF 9.4 ps (0 negative); mbist the same; 0 of 2068 nets across partition pins lack a side PASS
   IR sum VDD: 1.952% at u_group2 (top 1.735% at its pins, vpu_lane_group 0.217% inside), limit 3% PASS
   IR sum VSS: 1.194% at u_permute (top 0.934% at its pins, vpu_permute 0.260% inside), limit 3% PASS
   Capture check: 38 of 38 enable faults detected on the 19 logic gates; the 28 SRAM gates are known
     and not forced ... PASS
   Capture check, bad input: 38 of 38 faults missed with every logic gate's SE held high through
     capture, as expected PASS
   Release 1.3 bounds on build/power
     unit power over the workload               118.67 mW, at most  130.0 mW  PASS
     unit power over the idle tail               28.70 mW, at most   30.0 mW  PASS
     unit SRAM power over the March C- run       26.83 mW, at most   27.3 mW  PASS

Then ``make handoff`` and the hand-off check on the views it collected, which
are the release 1.3 layouts':

.. code-block:: text

   Hand-off wrapper vpu_top slow func: 1412 port slacks, view minus netlist at most -11.92 ps
     (limb_in_data[252] hold), tolerance +8 / -27 ps PASS
   Hand-off check: 25 of 25 items pass PASS

The run took 176 minutes and ended with exit 0. It ran at the same time as
one CI run and a few read-only checks of the same layouts in another folder,
so its time is longer than the machine alone would take.

Power
-----

Typical corner, same testbench and windows as release 1.2, summed over the
unit by the power table (4 x lane group + permute partition + the top's own
cells). The release 1.2 column restates that release's ECO layouts under the
same accounting, and its March C- figure is measured here for the first time.
The March C- window is the whole run of ``+test=bist_fault`` from the start
write to the end, 10,260 cycles.

.. code-block:: text

   make checks-power     (runs in build/power, release 1.3 layouts)
   python3 scripts/power_table.py --no-bounds 1.2 <release 1.2 power runs> build/power

   window    figure          before     after   change
   workload  total           164.98    118.67   -28.1%
   workload  SRAM             90.59     44.35   -51.0%
   workload  logic            74.40     74.31    -0.1%
   idle      total           113.87     28.70   -74.8%
   idle      SRAM             90.33      5.61   -93.8%
   idle      logic            23.53     23.09    -1.9%
   mbist     total           117.50     53.81   -54.2%
   mbist     SRAM             90.42     26.83   -70.3%
   mbist     logic            27.08     26.98    -0.4%

   Release 1.3 bounds on build/power
     unit power over the workload               118.67 mW, at most  130.0 mW  PASS
     unit power over the idle tail               28.70 mW, at most   30.0 mW  PASS
     unit SRAM power over the March C- run       26.83 mW, at most   27.3 mW  PASS

.. list-table:: Power in mW per level, release 1.2 and release 1.3
   :header-rows: 1

   * - Level
     - Workload before
     - Workload after
     - Idle before
     - Idle after
     - March C- after
   * - lane group (each), SRAM
     - 18.98
     - 9.78
     - 18.93
     - 0.77
     - 5.32
   * - lane group (each), logic
     - 12.37
     - 12.26
     - 2.86
     - 2.74
     - 3.32
   * - permute partition, SRAM
     - 14.66
     - 5.24
     - 14.62
     - 2.52
     - 5.55
   * - permute partition, logic
     - 20.85
     - 20.81
     - 8.72
     - 8.71
     - 9.63
   * - top, own cells
     - 4.07
     - 4.12
     - 3.39
     - 3.40
     - 4.08

The logic barely moves. The macros' gates cost about the clock buffers that
they replace, and the idle unit's clock power falls 0.5 mW. The idle figure
is 1.3 mW under its bound, and most of what is left is the free-running
registers: the port registers, the collars' pin and read registers, the
counters and the top (23.1 mW of logic in all).

Macro duty
----------

``scripts/macro_duty.py`` reads each macro's chip-enable duty and the edges at
its clock pin from the power run's activity, and the SRAM power that the duty
predicts from the macro's Liberty (1.345 pJ an edge, 128.9 uW of leakage)
beside the measured one. With the gates, the clock pin sees exactly the
chip-enable duty.

.. list-table:: Workload window, release 1.3
   :header-rows: 1

   * - Macro
     - Access duty
     - Clocked share
     - Predicted (mW)
     - Measured (mW)
   * - ``u_bank0`` to ``u_bank3`` (each)
     - 61.8%
     - 61.8%
     - 2.000
     - 2.006 to 2.016
   * - ``u_twiddle0``
     - 42.0%
     - 42.0%
     - 1.398
     - 1.400
   * - ``u_twiddle1``
     - 6.6%
     - 6.6%
     - 0.329
     - 0.330
   * - ``u_xpose0`` to ``u_xpose3`` (each)
     - 22.1%
     - 22.1%
     - 0.797
     - 0.806 to 0.814
   * - unit, with the 2.0 mW of the accounting
     -
     -
     - 44.10
     - 44.35

In release 1.2 every clocked share was 100%. Over March C- every macro has a
duty of 25.0%, one BIST group of four at a time, and the predicted SRAM power
is 26.75 mW against 26.83 measured. The difference in both windows is the
signal pins' own energy, which the prediction leaves out.

Timing, IR and size
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup / hold, lane group
     - +32.4 / +12.3 ps
     - +22.8 / +12.0 ps
   * - setup / hold, permute partition
     - +25.1 / +9.7 ps
     - +25.3 / +6.4 ps
   * - setup / hold, top
     - +34.7 / +21.1 ps
     - +16.0 / +20.1 ps
   * - flat timing, setup SS / hold SS / hold FF
     - +25.2 / +26.1 / +9.3 ps
     - +9.8 / +26.6 / +9.4 ps
   * - SRAM paths, read / pin side, lane group
     - 632.1 / 439.9 ps
     - 652.1 / 408.3 ps (gate enables 408.3 to 424.8 ps)
   * - SRAM paths, read / pin side, permute partition
     - 622.6 / 416.1 ps
     - 550.3 / 182.3 ps (gate enables 298.2 to 430.4 ps)
   * - clock at the lane group's macros, SS
     - 136.1 to 144.3 ps, skew 8.2 ps, 56.4 to 65.0 ps ahead of the pin registers
     - 131.2 to 139.9 ps, skew 8.7 ps, 81.1 to 85.7 ps ahead
   * - clock at the permute partition's macros, SS
     - 181.2 to 184.3 ps, skew 3.1 ps, 73.3 to 76.2 ps ahead
     - 183.2 to 194.6 ps, skew 11.4 ps, 80.5 to 96.7 ps ahead
   * - static IR, lane group / permute / top
     - 0.30% / 0.16% / 1.60%
     - 0.22% / 0.26% / 1.74% (VDD; VSS 0.94%)
   * - static IR over both levels, VDD / VSS
     - 1.90% / 1.12%
     - 1.95% at ``u_group2`` / 1.19% at ``u_permute``
   * - cells at synthesis, lane group / permute / top
     - 21,225 / 28,737 / 5,361
     - 21,651 / 28,756 / 5,400
   * - cell area, lane group / permute / top
     - 3,251 / 5,428 / 1,517 um2
     - 3,321 / 5,516 / 1,458 um2
   * - cells routed over the unit
     - 144,857
     - 149,160

The IR figures of release 1.3 count the kit's model on the workload plus the
specification's 2.0 mW for every 256x64 macro and 3.5 mW for every 256x128
macro, which the release configurations add for the IR analysis alone (the
power figures above leave it out). Release 1.2 counted the model with every
edge and 0.5 mW more for each 256x128 macro, so each macro now counts at
least 0.8 mW more than before in the IR analysis, and the drops rise with it.
The clock figures come from ``make checks`` (``checks-macro-clocks``) on both
releases' routed layouts: the mean arrival at a macro's pin registers and at
its read registers, against the arrival at its clock pin. The macros now lead
their pin registers by 7 to 25 ps more than with release 1.2's buffers, while
the routed hold at every level stays positive.

The layout flow's own constraints, which time ``scan_en`` at the core clock
and are no sign-off mode, meet again at every level, by the routed repair's
last extracted figures: +15.2 ps in the lane group, +5.5 ps in the permute
partition and +18.3 ps in the top (release 1.2's ECO: -2.0 ps in the permute
partition). The shift-clock record of ``scan_en`` is in ``make checks``.

What went wrong on the way
--------------------------

* The first tree placed the lane group's ``u_bank0`` gate two levels above a
  leaf buffer that sat behind a lane clock gate (the nearest register was a
  gated one), which would have clocked the bank only while the lanes ran. The
  permute partition had the same fault on two macros. The search now takes
  only registers on the free tree and fails if the feed is not on it.
* The first top layout met setup by 1.2 ps alone and missed it by 1.9 ps in
  flat timing, on ``limb_in_valid`` to ``limb_in_q`` through four hold
  buffers. The top's routed repair now aims 15 ps past zero, which the
  partitions' repair does not need. The top then met +16.0 ps alone and +9.8 ps flat, and the partitions'
  layouts came out byte for byte the same.
* The first whole runs failed ``record`` only, on the figures that the new
  RTL moves (cell area, power with the IR analysis's additions, cells and
  wire length). They were recorded from these layouts.
* A fresh review of the plan (design review S-01 to S-05) found that a macro
  that never sees an edge leaves its BIST flag clear in four-state simulation
  (fixed in the collar), and that a lost BIST read returns a stale word that
  March C- can accept (now checked request by request in the BIST unit
  testbench).
* The permute partition's draw left control mutant 108 alive, a transpose
  collar's BIST access stuck at 1. A testbench of the partition's BIST
  isolation, run by sign-off as an extra bench, now catches it.

What was not run
----------------

* No IR analysis on an NTT window, where a twiddle bank of low workload duty
  draws up to 0.8 mW more than the static figure counts for it.
* The capture check leaves the 28 SRAM gates out, since their faults show
  only in macro read data. Their enables stuck at 0 and at 1 are shown in the
  BIST unit testbench (56 runs) and, for every gate at once, by the sign-off
  fault ``sram_gate_closed``. A gate stuck at 1 changes power alone, and no
  testbench of the partitions' ports can see it.
* The power figures measure ``u_group0`` and count it four times, as in
  every release. All SRAM figures are estimates from typical-only views.
