Clean make signoff
==================

``make signoff`` was run on a fresh clone of b489644 with an empty ``HOME``
and an empty ``build/``. It synthesizes and lays out every level, runs the
whole sign-off of the lane group, the permute partition and the top, one
after the other, and then the project's own checks (``make checks``).

The first attempt, on 97fbd69, laid out a different top. Make read the
partitions' timing views for the top's synthesis only if they already
existed, and in a clean build they did not yet, so the top was synthesized
as bare black boxes (5,376 cells, against 5,403 with the views) and its
layout differed from the one signed off in run layout_top_r5. b489644 makes
the views a prerequisite of the top's synthesis. The second attempt then
gave the same netlists, DEF and GDS as the signed-off layouts at every
level, byte for byte, and the whole runs found their figures in
``runs/signoff.csv`` (``record``).

Results
-------

.. code-block:: text

   SIGNOFF PASS vpu_lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vpu_permute: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SLVT vpu_lane_group: 2596 of 25101 cells, 10.3% (limit 32%) PASS
   Scan shift vpu_lane_group: 8 chains, 3192 flops, 2048 bits checked at the scan outputs, 0 wrong PASS
   SRAM paths vpu_lane_group (func, SS, parasitics from final.spef, propagated clocks): read data 552.9 ps at u_bank1.g_sram.u_sram.u_macro, address, data and enables 494.6 ps at u_bank2.g_sram.u_sram.u_macro, estimate (typical-only SRAM view) (limit 45 ps) PASS
   SLVT vpu_permute: 3006 of 41675 cells, 7.2% (limit 32%) PASS
   Scan shift vpu_permute: 12 chains, 6039 flops, 3081 bits checked at the scan outputs, 0 wrong PASS
   SRAM paths vpu_permute (func, SS, parasitics from final.spef, propagated clocks): read data 532.2 ps at u_xpose1.g_sram.u_sram.u_macro, address, data and enables 435.3 ps at u_xpose1.g_sram.u_sram.u_macro, estimate (typical-only SRAM view) (limit 45 ps) PASS
   SLVT vpu_top: 667 of 13106 cells, 5.1%; vpu_lane_group 10.3%, vpu_permute 7.2%; whole unit with 4 x vpu_lane_group, 1 x vpu_permute: 14057 of 155185 cells, 9.1% (limit 32%) PASS
   Scan shift vpu_top: 49 chains, 20457 flops, 16783 bits checked at the scan outputs, 0 wrong PASS
   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics, propagated clocks): func setup SS 19.8 ps (0 negative), hold SS 25.5 ps (0 negative), hold FF 9.2 ps (0 negative); mbist setup SS 19.8 ps (0 negative), hold SS 25.5 ps (0 negative), hold FF 9.2 ps (0 negative); 2110 drivers across partition pins see only their own side's wire PASS
   shuffle latency 17 cycles, limit 22
   PASS  xcheck (four states)
   floorplan check vpu_lane_group: PASS
   floorplan check vpu_permute: PASS
   floorplan check vpu_top: PASS

The run took 78 minutes on the machine's 15 cores, alongside a CI run of
the same commit (``ci: 9 passed, 0 failed`` in 1,070 s).
