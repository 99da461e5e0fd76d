Release notes
=============

FLAGSTONE-VPU is released as a commit whose ``make signoff``, run on a clean
clone with an empty HOME and ``build/``, gives SIGNOFF PASS at every level and
passes every own check. Each release below gives that commit, what changed
since the one before, its main figures with the run that made each of them,
and what was still open. Any of them can be rebuilt from its commit with
``make signoff``, against the limits that were locked in its time. Releases
1.0 to 1.3 run the core clock at 889 ps (1.125 GHz), and releases 2.0 and 2.1
at 800 ps (1.25 GHz).

SRAM timing and power figures rest on the kit's typical-only SRAM views in
every release, so they are estimates.

Release 3.0
-----------

Release 3.0 recovers area for the 64-unit array, and its layouts are those of
commit 6d1c0c5. The RTL, the synthesis, the clock, the power bounds and the
margins are those of release 2.1. Each unit is 12,881 um2 (13.8%) smaller,
0.824 mm2 over the 64 units.

* The outlines are sized together (specification, Outlines). The lane group
  is sized at 62% utilization and placed at a density of 0.75, which keeps its
  cells in the lanes and its power at that of release 2.1. The permute
  partition is sized at 49%, the strip is 14.04 um deep and the channel
  between the lane groups 8.10 um.
* The top is 348.624 um wide so that the ninth bump column stays inside it.
  The outline script widens the channels beside the permute partition after
  the 3:2 solution, from 6.048 to 6.912 um, and the unit keeps its 54 bumps
  (design review A-01).
* The M8 straps start 3.3 um into the core instead of 4.0 um, so that the M7
  straps end clear of the north pins.
* A trim buffer in front of every partition gate is sized at the clock tree
  stage and again on the extracted wires at the ECO stage, together with the
  root delay buffer next to the top's tree (specification, Trim buffers, and
  design review A-03 and R-9).
* The top's tree takes BUFx4 to BUFx12, and its root delay is a chain of
  BUFx4. With BUFx12 alone the top's own cells drew 4.668 mW over the workload
  and the unit 132.53 mW, over its bound.
* The top repairs hold to 10 ps on routed wires, the partitions' margin,
  instead of 20 ps.
* The north pin row runs from 6.408 to 342.216 um, with ``clk`` at
  157.896 um on M7, and the partitions stand at new places (integration
  notes, Placement and pins). Every level was laid out again.

The release is commit 9bff3a5. The whole runs layout_lane_group_r30,
layout_permute_r30 and layout_top_r30 signed off the release layouts with 29,
28 and 29 checks passed (an earlier top, that of ae78399, passed as
layout_top_r30a). The release run make-signoff-9bff3a5, ``make signoff`` on a
clean clone, rebuilt the same layouts byte for byte, gave SIGNOFF PASS at
every level with the record compared, and passed every own check, the power
table at the release 3.0 bounds and the hand-off check (25 of 25) in 92
minutes. Its power table gives 132.20 mW over the workload, 9.62 mW idle and
29.19 mW of SRAM over March C- (bounds 132.5, 15.0 and 29.9 mW), 347.0 nJ a
forward NTT and 13.22 pJ a MAC coefficient, and its hand-off SDC gives
``clk`` a late mean arrival of 382.0 ps at slow (release 2.1: 386.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (release 2.1)
     - Run
   * - Die, lane group / permute / top
     - 12,291 / 21,235 / 80,762 um2 (14,086 / 22,651 / 93,643) against
       12,600 / 21,500 / 82,000 um2
     - area tables of ``make checks`` on the 6d1c0c5 layouts
   * - Top outline and bumps
     - 348.624 x 231.660 um, W/H 1.505, 54 bumps (374.544 x 250.020 um, 54)
     - same
   * - Flat timing, setup SS / hold SS / hold FF
     - +19.7 / +27.2 / +9.5 ps (+5.5 / +28.7 / +8.9)
     - ``make checks-flat`` on the 6d1c0c5 layouts
   * - Spread of the partitions' mean register arrivals, SS / FF
     - 1.3 / 6.2 ps against 12 ps (26.5 / 14.3 in flat timing)
     - ``make clock-segments-vpu_top`` on the 6d1c0c5 top, with each view's
       insertion from ``make partition-clocks``
   * - Top's own registers against the partitions' mean, SS / FF
     - +0.2 / -8.0 ps
     - same
   * - Slew at the lane groups' clock pins, SS
     - 15.9 to 20.0 ps (21.1 to 27.9)
     - same
   * - Hold cells at the top
     - 1,063 (1,355) against 1,600
     - area table of the 6d1c0c5 top
   * - Unit power over the workload, typical corner
     - 132.20 mW (132.12) against 132.5 mW
     - make-signoff-9bff3a5 (power table)
   * - Setup / hold, lane group
     - +40.9 / +10.1 ps (+26.0 / +11.6)
     - layout_lane_group_r30
   * - Setup / hold, permute partition
     - +32.5 / +9.9 ps (+23.7 / +10.1)
     - layout_permute_r30
   * - Functional SRAM paths, lane group / permute partition
     - 297.5 / 282.3 ps (340.5 / 120.3) against 45 ps
     - ``make checks`` on the partitions' release layouts

Open at release 3.0:

* The unit's workload power is 0.30 mW under its bound, and each 0.1 mW in a
  lane group counts four times.
* The permute partition is the most crowded level. At global route 18.4% of
  its die is above what detailed routing can fill (17.8% in release 2.1) and
  M3 is 51.4% used. Its placed slack after legalization is -48.7 ps on one
  endpoint, which the clock tree stage repairs and which was not traced.
* The top's own registers are clocked 8.0 ps before the partitions' mean at
  FF, within the 10 ps that the specification allows.
* The lower lane groups' clock pins see 19.7 and 20.0 ps of slew at SS, at
  the edge of the 20 ps that the specification asks (design review A-04).
* ``clk`` stays on the north edge, and the chip must bring its clock through
  the scratchpad's abutted edge. The west pin was compared on an earlier
  top and not again on the release outline.
* The same mutants survive as in release 2.1 (15, 96, 103 and 108 at the
  top, 110 in the lane group, 1, 5, 91 and 93 in the permute partition).
* As in release 2.1, the capture check leaves out the SRAM gates and collar
  flops, no IR run on an NTT window was made, glitch power is left out, no
  current-density limit is judged, the top's IR analysis draws each
  partition's current at one point, and the hand-off SDC resolves each budget
  at one corner. Only the gating bench holds the 16-edge hold-off and four of
  the six wake terms of the partition gates.

Release 2.1
-----------

Release 2.1 is commit da11919. It cuts the power of an idle unit and shortens
the unit's clock network. It runs at the clock of release 2.0 and keeps every
target of it.

* A clock gate (``ICGx3``) in front of each partition's clock pin stops the
  four lane groups and the permute partition 16 edges after the unit's last
  work. The next command, register write or BIST start opens them again ahead
  of the first edge that a partition needs, so no cycle count changed
  (specification, Partition clock gating and the clock network).
* The unit's ``clk`` pin moved to the middle of the north edge. The top's
  tree feeds the partitions' gates apart from the top's own registers and
  delays those registers to the partitions' mean arrival (specification, Top
  clock tree).
* The top's flow no longer repairs hold on its stream and scan inputs 25 ps
  early, and the router hook's stale repair setting was removed (design
  review R-6). Design review R-4 gives the cause of release 2.0's longer
  trees, and C-01 to C-05 the review of the partition clock gating plan.
* The partitions' RTL and layouts are those of release 2.0, byte for byte.
  The top was synthesized, laid out and signed off again.

The whole runs ``layout_*_r21`` signed off the release layouts. The release
run make-signoff-da11919 took 128 minutes and ended with exit 0, and its
layouts are byte for byte those of the whole runs (run records Idle power and
clock network, and Top clock tree of release 2.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (release 2.0)
     - Run
   * - Unit power idle, typical corner
     - 9.90 mW (31.65) against 15 mW, 0.63 W for 64 units (2.03 W)
     - power-r21-da11919 (``make checks-power``)
   * - Unit power over the workload
     - 132.12 mW (132.54) against 132.5 mW
     - same
   * - SRAM power over a whole March C- run
     - 29.19 mW against 29.9 mW
     - same
   * - Wake-up of a command that finds the partitions' clocks stopped
     - 0 cycles in every case
     - gating-bench-da11919
   * - ``clk`` late mean arrival at slow, ``func`` hand-off SDC
     - 386.3 ps (524.6) against 420 ps
     - ``make handoff`` on the release layouts
   * - Hold cells at the top
     - 1,355 (3,442) against 1,600
     - layout_top_r21
   * - Setup / hold, lane group
     - +26.0 / +11.6 ps
     - layout_lane_group_r21
   * - Setup / hold, permute partition
     - +23.7 / +10.1 ps
     - layout_permute_r21
   * - Setup / hold, top
     - +11.9 (+3.2) / +20.5 ps
     - layout_top_r21
   * - Flat timing, setup SS / hold FF
     - +5.5 (+19.6) / +8.9 ps (+5.5)
     - ``make checks`` on the release layouts
   * - SLVT share over the unit
     - 18.2% of 154,661 cells (19.1% of 157,092)
     - same
   * - Static IR drop over both levels, VDD
     - 2.25% at ``u_group2``
     - same
   * - Die area, lane group / permute / top
     - 14,086 / 22,651 / 93,643 um2
     - ``layout_*_r21``

Open at release 2.1:

* The partitions' mean clock arrivals spread by 26.5 ps at SS and 14.3 ps at
  FF in flat timing (the permute partition latest), over the 12 ps that the
  channel budgets assume, because one buffer is the smallest step of the
  partitions' clock feed. Flat timing, which times the channel paths
  themselves, passes with +5.5 ps of setup and +8.9 ps of hold at FF, the
  thinnest margins of the unit.
* The partition gates give the lane groups' clock pins 21.1 to 27.9 ps of
  slew at SS, over the 10 to 20 ps at which release 2.0's pins were driven
  and at which the specification quotes the views' clock arcs. The views'
  tables cover that slew, and sign-off and flat timing read the arcs at it.
* No output depends on the 16-edge hold-off, nor on four of the six wake
  terms of the partition gates (the command handshake, the permute
  partition's stream-out valid, the register write and the BIST start). Only
  the gating bench's edge counts hold them. The hold-off costs a little power
  each time the unit goes idle.
* Surviving mutants. The top's draw leaves 15 (``cmd_ready`` stuck at 1 in
  the handshake wake term), 96 (a lane group gate's reset term), 103 (a bit
  of the hold-off count stuck at 0, so the gates never close) and 108 (a lane
  group's lane count). The gating bench catches 103 and 108, but it drives
  two copies of the unit and forces inside one, so sign-off does not count
  it. The lane group's draw leaves 110 and the permute partition's 1, 5, 91
  and 93, as in release 2.0.
* The ``hclk`` tree has three levels instead of two, with a mean arrival of
  90.9 / 105.2 ps early / late at SS in the hand-off SDC (release 2.0: 77.8 /
  89.9 ps), since the top's placement moved. The AHB-Lite budgets still hold.
* The chip's clock must reach ``clk`` in the middle of the north edge, which
  abuts the scratchpad, and the scratchpad's pin order must leave its slot
  (integration notes, Placement and pins).
* A macro gate's enable stuck at 1 changes power alone, so no testbench of
  the ports can see it. The BIST unit testbench counts the extra edges.
* The capture check forces the 24 logic gates' enable pins only. It leaves
  out the 28 SRAM gates and the 2,048 collar flops that take SRAM read data,
  and no scan pattern set was generated for the enable logic as a whole.
* The static IR analysis reads the workload's average activity. A twiddle
  bank of low workload duty draws up to 0.9 mW more in an NTT than it is
  counted at, and no IR run on an NTT window was made.
* Power figures come from activity without cell delays, so glitch power is
  left out.
* ``scan_en`` must settle about 2 ns before a ``clk`` edge at the unit's pin,
  because the layout flow times it at the shift period. That is well inside
  the 10 ns shift period, and the integration notes give the window.
* The permute partition's worst SRAM pin path, an address of ``u_xpose1``,
  carries hold padding for the macro's 50 ps input hold and keeps 120.3 ps
  against the 45 ps target.
* The top's IR analysis draws each partition's current at one point in its
  middle, and no current-density limit is judged, since the kit states none.
* The hand-off SDC resolves each budget at one corner (setup at slow, hold at
  fast), which makes the netlist item's hold figures at slow negative.

Release 2.0
-----------

Release 2.0 is commit b13940f, the 1.25 GHz speed grade.

* The core clock runs at 800 ps in ``func`` and ``mbist`` instead of 889 ps.
  Every other target keeps its absolute value, and the power bounds scale
  with the clock (specification, Speed grade).
* The RTL is that of release 1.3. A trial of it at 800 ps showed no logic
  stage that sizing and the choice of threshold voltage could not close, so
  no register stage was added and no cycle count changed.
* The partitions' port budgets were derived again for 800 ps, and ``rst_n``
  got a register at the top (design review T-01). The SRAM clock gates join
  the clock tree one level above the nearest register instead of two (R-3).
* The layout flow times ``scan_en`` and ``test_mode`` at the shift period
  instead of the core clock, and the shift SDC's comment on the clock gates
  was corrected (R-2). Design review T-01 to T-05 read the plan again.
* Every level was synthesized, laid out and signed off again. The partitions
  were laid out at 153dfd5 and the top at 1bdb1fd.

The release run make-signoff-b13940f took 148 minutes and ended with exit 0,
with layouts byte for byte those of the whole runs ``layout_*_r20`` (run
record Speed grade: 1.25 GHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release 1.3)
     - Run
   * - Unit power over the workload, typical corner
     - 132.54 mW (118.67 at 1.125 GHz) against 144.4 mW
     - power-r20-1bdb1fd, and the same in make-signoff-b13940f
   * - Unit power idle
     - 31.65 mW (28.70) against 33.3 mW
     - same
   * - SRAM power over a whole March C- run
     - 29.19 mW (26.83) against 29.9 mW
     - same
   * - Setup / hold, lane group
     - +26.0 / +11.6 ps
     - layout_lane_group_r20
   * - Setup / hold, permute partition
     - +23.7 / +10.1 ps
     - layout_permute_r20
   * - Setup / hold, top
     - +3.2 / +21.1 ps
     - layout_top_r20
   * - Flat timing, setup SS / hold SS / hold FF
     - +19.6 / +28.7 / +5.5 ps
     - ``make checks`` on the release layouts at b13940f
   * - SLVT share over the unit
     - 19.1% of 157,092 cells (13.0% of 149,160)
     - same
   * - Static IR drop over both levels, VDD / VSS
     - 2.25% at ``u_group2`` / 1.39% at ``u_group3``
     - same
   * - Hold cells at the top
     - 3,442 (1,542)
     - layout_top_r20
   * - Mean ``clk`` latency at the top's registers, SS
     - 509.9 ps (437.7)
     - layout_top_r20

Open at release 2.0:

* Surviving mutants. The lane group's draw leaves 110, the chip-enable
  register's reset lost. The first reset edge clears it anyway, and the
  spurious access it can make at power-up lands in a macro before any
  operation loads it. The permute partition's draw leaves 5 (a transpose
  gate's enable stuck at 1) and 91 (a transpose chip-enable register stuck at
  1), which change only power, since an extra read is used by nothing, and 1
  and 93, which change nothing under the specified sequencer bus
  (``tests/formal/survivors/run_permute.sh``). The top's draw leaves 96 and
  107 (a lane group's gate reset term and count, which only the lane group's
  port bench sees) and 110 (proved neutral by
  ``tests/formal/survivors/run.sh``).
* A macro gate's enable stuck at 1 changes power alone, and no testbench of
  the ports can see it.
* The permute BIST testbench catches mutant 108 only by a drain during BIST
  mode, which the sequencer never issues, and by the macro model's undefined
  read data after a cycle without chip enable.
* The capture check forces the 19 logic gates' enable pins only, and no scan
  pattern set was generated for the enable logic as a whole.
* No IR run on an NTT window was made, where a twiddle bank of low workload
  duty draws up to 0.9 mW more than it is counted at.
* The margins are thin. The top alone keeps +3.2 ps of setup on its stream
  inputs against the partitions' views, and flat hold at FF is +5.5 ps. The
  idle unit is 1.7 mW under its bound and the March C- SRAM figure 0.7 mW
  under its bound.
* The top has 3,442 hold cells against 1,542 in release 1.3, for the layout
  flow's 25 ps of extra hold on its stream and ``clk`` scan inputs.
* ``scan_en`` must settle 2.1 ns before a ``clk`` edge at the unit's pin (240
  ps in release 1.3), because the layout flow times it at the shift period.
* The router hook's comment on its repair setting still gives the reason of
  release 1.2, and the setting stays.
* The permute partition's worst SRAM pin path (``u_xpose1`` address) carries
  hold padding and keeps 120.3 ps against the 45 ps target.
* The top's IR analysis draws each partition's current at one point, and no
  current-density limit is judged.
* The hand-off SDC resolves each budget at one corner.

Release 1.3
-----------

Release 1.3 is commit 26f4f5a, at 1.125 GHz. It recovers the power of the
SRAM macros.

* Every SRAM macro has a clock gate of its own in its collar, enabled by the
  chip-enable pin register, so a macro is clocked only in the cycles in which
  it is read or written, functional or BIST (specification, SRAM clock
  gates). The gate enables are timed as SRAM enable paths.
* The same RTL takes every clock gate's test enable from ``scan_en`` alone,
  the change that release 1.2 made by ECO, and the ECO's unloaded OR cells
  are gone.
* Every level was synthesized, laid out and signed off again. Design review
  S-01 to S-05 read the plan with the first draft of the collar, and the
  collar and the BIST unit testbench changed for it.
* The hand-off check's negative netlist hold figures are explained level by
  level (integration notes, Hand-off check).

The release run make-signoff-26f4f5a took 176 minutes and ended with exit 0,
with layouts byte for byte those of the whole runs ``layout_*_r13`` (run
record Power recovery: a clock gate at every SRAM macro).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release 1.2)
     - Run
   * - Unit power over the workload, typical corner
     - 118.67 mW (164.98) against 130.0 mW
     - make-signoff-26f4f5a (``make checks-power``)
   * - Unit power idle
     - 28.70 mW (113.87) against 30.0 mW
     - same
   * - SRAM power over a whole March C- run
     - 26.83 mW against 27.3 mW
     - same
   * - Setup / hold, lane group
     - +22.8 / +12.0 ps
     - make-signoff-26f4f5a
   * - Setup / hold, permute partition
     - +25.3 / +6.4 ps
     - same
   * - Setup / hold, top
     - +16.0 / +20.1 ps
     - same
   * - Flat timing, setup SS / hold SS / hold FF
     - +9.8 / +26.6 / +9.4 ps
     - same
   * - SLVT share over the unit
     - 13.0% of 149,160 cells
     - same
   * - Static IR drop over both levels, VDD / VSS
     - 1.95% at ``u_group2`` / 1.19% at ``u_permute``
     - same

Open at release 1.3: the same mutant survivors as release 2.0, the 108 catch
of the permute BIST testbench, a macro gate's enable stuck at 1, the capture
check's scope (19 logic gates), no IR run on an NTT window (up to 0.8 mW
more on a twiddle bank), the idle unit 1.3 mW and the March C- SRAM figure
0.5 mW under their bounds, the top's IR analysis at one point per partition,
and the hand-off SDC's one-corner resolution. The shift SDC's comment on the
clock gates still named ``scan_en`` or ``test_mode`` as their test enable.

Release 1.2
-----------

Release 1.2 is commit 433c28f, release 1.1 with one metal-only ECO.

* Every clock gate's test enable is ``scan_en`` alone, so scan capture sees
  each gate's enable (design review G-05). The ECO runs on the routed release
  1.1 databases that ``make`` rebuilds, with the RTL and test changes as
  patches in ``eco/`` applied to copies. The ECO's scripts, patches and
  configurations, ``scripts/gds_xor.py`` among them, live only in this
  commit.
* Each ECO level is held to its release database by a ``[frozen]`` table.
  Design review E-01 to E-05 read the ECO plan.

The ECO runs signoff-vpu_lane_group_eco, signoff-vpu_permute_eco and
signoff-vpu_top_eco signed off the ECO layouts of 54e61c5. The release run
make-signoff-433c28f took 157 minutes and ended with exit 0. It rebuilt
release 1.1 byte for byte, applied the ECO and signed off both (run record
Release 1.2: the test-enable ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 at every level, 2 nets rerouted at each
     - ECO runs
   * - Masks changed against release 1.1
     - lane group V1 and M2, permute partition and top V1, M2, V2 and M3
     - ``scripts/gds_xor.py``
   * - Scan capture, enable faults seen
     - 38 of 38 (0 of 38 on release 1.1)
     - make-signoff-433c28f
   * - Setup, lane group / permute / top
     - +32.4 / +25.1 / +34.7 ps, as release 1.1
     - ECO runs
   * - Hold, lane group / permute / top
     - +12.3 / +9.7 / +21.1 ps, as release 1.1
     - same
   * - Mutants caught (all and control), lane group / permute / top
     - 30 and 20 / 29 and 19 / 29 and 17
     - same
   * - ``scan_en`` at the unit's pin
     - change no earlier than 335.4 ps after a ``clk`` edge, settle 278.4 ps
       before the next
     - scan-en-eco-07689ef, and the same in make-signoff-433c28f

Open at release 1.2:

* The top's draw on the patched RTL leaves 23, 96, 107 and 110. 23 holds the
  permute partition's transpose-side gate enable at 1, which no port of the
  top shows. The capture check sees the same fault at gate level, but
  sign-off draws its mutants on the RTL. 110 is proved neutral, and 96 and
  107 change only when a gate passes an edge. The permute partition's draw
  leaves 1 and 93, proved neutral under the specified sequencer bus.
* Three of the permute port bench's catches (5, 97 and 104) need sequences
  that the sequencer and the BIST controller never issue.
* The ECO leaves the OR cells of the old test enable in place with their
  outputs unconnected.
* The capture check forces the gates' enable pins only.
* The layout flow's own constraints time ``scan_en`` at the core clock and
  read -2.0 ps at the permute partition on the ECO layouts. Every sign-off
  mode holds ``scan_en`` constant.
* The top's IR analysis draws each partition's current at one point, and the
  hand-off SDC resolves each budget at one corner.

Release 1.1
-----------

Release 1.1 is commit 8f3901f, with the RTL and layouts of release 1.0.

* The SRAM power limits count each macro once. Release 1.0 had added the
  specification's SRAM figures on top of the kit's model, which already
  charges every clock edge (run record Power and IR drop with the
  specification's SRAM figures and the bump map).
* The top's IR analysis is fed from its 54 bumps, and ``make checks`` sums
  the IR drop over both levels and gives each bump's current.
* The partitions' port benches got tests for their surviving mutants (108 in
  the lane group, 8, 10 and 104 in the permute partition), and two more got
  property proofs (design review P-04).
* ``make signoff`` names any missing command or module before its first step.

The whole runs layout_lane_group_r7, layout_permute_r8 and layout_top_r7
signed off the layouts of release 1.0 with the corrected power. The release
run make-signoff-8f3901f took 80 minutes and ended with exit 0, with those
layouts byte for byte (run record Release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release 1.0)
     - Run
   * - Unit power over the workload, typical corner
     - 164.98 mW (224.98)
     - make-signoff-8f3901f
   * - Static IR drop at the top, fed from the bumps, VDD / VSS
     - 1.60% / 0.87%
     - same
   * - Static IR drop over both levels, VDD / VSS
     - 1.900% at ``u_group2`` / 1.117% at ``u_group3``
     - make-signoff-8f3901f
   * - Worst bump current, VDD / VSS
     - 9.81 mA / 15.97 mA at (340, 60) and (300, 60) um
     - same
   * - Mutants caught (all and control), lane group / permute / top
     - 30 and 20 / 29 and 19 / 30 and 17
     - same

Open at release 1.1: the top's control survivors 96, 107 and 110 (110 proved
neutral) and the permute partition's 1 and 93 (proved neutral under the
specified sequencer bus), the permute port bench's catches that need
sequences the sequencer never issues, a clock gate's enable not observed by
scan (design review G-05), the top's IR analysis at one point per partition,
and the hand-off SDC's one-corner resolution.

Release 1.0
-----------

Release 1.0 is commit 91238e5, the first release. It brought flat timing with
both levels' parasitics joined at every partition pin, clock gates on about
half of the unit's flops, the hold repair, layout pictures from the GDS, and
the hand-off views (a self-contained SDC per mode, the budgets table and a
manifest) with their check.

The whole runs layout_lane_group_r6, layout_permute_r7 and layout_top_r6
signed off the release layouts. The release run make-signoff-91238e5 took
about 85 minutes and ended with exit 0, with those layouts byte for byte (run
record Release 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run
   * - Setup, lane group / permute / top
     - +32.4 / +25.1 / +34.7 ps
     - make-signoff-91238e5
   * - Hold, lane group / permute / top
     - +12.3 / +9.7 / +21.1 ps
     - same
   * - Flat timing, setup SS / hold SS / hold FF
     - +25.2 / +26.1 / +9.3 ps
     - same
   * - SLVT share over the unit
     - 13.4% of 144,857 cells
     - same
   * - Static IR drop at the top, VDD / VSS
     - 2.14% / 1.10%
     - same
   * - Die area, lane group / permute / top
     - 14,086 / 22,651 / 93,643 um2 (goals 14,100 / 22,700 / 93,700)
     - same
   * - Unit power over the workload, typical corner
     - 224.98 mW, with each SRAM macro counted twice
     - same
   * - Mutants caught (all and control), lane group / permute / top
     - 30 and 19 / 27 and 18 / 30 and 17
     - same

Open at release 1.0: three control mutants at the top (96, 107 and 110), a
clock gate's enable not observed by scan (design review G-05), two permute
port bench catches (5 and 97) that need a pattern the sequencer never issues,
the drop along M9 between bumps left out of the static IR analysis, and the
hand-off SDC's one-corner resolution.
