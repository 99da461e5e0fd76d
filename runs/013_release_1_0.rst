Release 1.0
===========

Release 1.0 is commit 91238e5: the clock-gated RTL of 1beee0d, the hold
repair of 5e705a6 with the top's cell list of 1ca789b and 1bd75c6, the scan
stitching of 7aec0fd and the hand-off SDC of 91238e5. The release run
(make-signoff-91238e5) was ``make signoff`` on a clean clone of that commit,
with an empty HOME and an empty ``build/``, started by hand on this machine.
It took about 85 minutes.

What it ran
-----------

``make signoff`` synthesizes every level, lays it out to GDS, runs the whole
sign-off of the lane group, the permute partition and the top in that order,
then the project's own checks, collects the hand-off views and reads them back
with the hand-off check. The three layouts came out byte for byte equal to
those of the whole runs layout_lane_group_r6, layout_permute_r7 and
layout_top_r6, whose figures ``runs/signoff.csv`` holds (9e67806), so
``record`` compared every figure against them.

.. code-block:: text

   SIGNOFF PASS vpu_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks:

.. code-block:: text

   SLVT vpu_top: ... whole unit with 4 x vpu_lane_group, 1 x vpu_permute: 19356 of 144857 cells, 13.4% (limit 32%) PASS
   Scan shift vpu_top: 49 chains, 20475 flops, 16765 bits checked at the scan outputs, 0 wrong PASS
   SRAM paths vpu_lane_group ...: read data 632.1 ps ..., address, data and enables 439.9 ps ... (limit 45 ps) PASS
   SRAM paths vpu_permute ...: read data 622.6 ps ..., address, data and enables 416.1 ps ... (limit 45 ps) PASS
   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics, propagated clocks):
     func setup SS 25.2 ps (0 negative), hold SS 26.1 ps (0 negative), hold FF 9.3 ps (0 negative);
     mbist setup SS 25.2 ps (0 negative), hold SS 26.1 ps (0 negative), hold FF 9.3 ps (0 negative);
     0 of 2057 nets across partition pins lack a side PASS
   shuffle latency 17 cycles, limit 22
   PASS  xcheck (four states)

Then ``make handoff`` and the hand-off check on the collected views:

.. code-block:: text

   Hand-off manifest: 34 files, every sum matches PASS
   Hand-off LEF vpu_top: outline 374.544 x 250.020 um, 775 pins, obstructions M1 to M7, equal to the DEF PASS
   Hand-off netlist vpu_top shift: 0 unannotated nets (0 drivers without load left out), setup 546.87 ps,
     hold -92.57 ps, 7 physical cell types unlinked, complete PASS
   Hand-off wrapper vpu_top slow func: 1412 port slacks, view minus netlist at most -18.84 ps (haddr[7] hold),
     tolerance +8 / -27 ps PASS
   Hand-off check: 25 of 25 items pass PASS

The make run ended with exit 0. The hand-off netlist items report hold at the
slow corner with the SDC's hold figures, which are resolved at the fast
corner, so the negative hold there is the known offset that each SDC states,
not a miss (the sign-off's own hold is +21.1 ps at every corner).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane group
     - Permute partition
     - Top
   * - Setup slack, every mode, worst corner
     - +32.4 ps
     - +25.1 ps
     - +34.7 ps
   * - Hold slack, every mode, worst corner
     - +12.3 ps
     - +9.7 ps
     - +21.1 ps
   * - Static IR drop (VDD, VSS)
     - 0.30%, 0.25%
     - 0.16%, 0.17%
     - 2.14%, 1.10%
   * - Die area (goal)
     - 14,086 um2 (14,100)
     - 22,651 um2 (22,700)
     - 93,643 um2 (93,700)
   * - Cells at synthesis, routed
     - 21,134, 23,424
     - 28,678, 39,088
     - 5,366, 12,073
   * - Workload power (TT)
     - 43.35 mW
     - 47.51 mW
     - 224.98 mW for the unit
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 30 of 30, 17 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

What was not run or is open
---------------------------

The release run is the project's own run on this machine, not the CI, which
ran ``.ci/run`` separately on a clean clone of f638793 (``ci: 9 passed, 0
failed``, 19 minutes), a later commit that differs from the release only in
documents. The layout pictures were drawn from the whole runs' layouts, which
the release run rebuilt byte for byte. The open items are those of the README
and the integration notes: the drop along M9 between bumps, the hand-off
SDC's one-corner resolution, scan not observing a gate's enable, three
surviving control mutants at the top, and the SRAM estimates.
