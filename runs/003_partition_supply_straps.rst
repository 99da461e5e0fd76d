Supply straps of the partitions
===============================

The whole sign-off of the routed lane group (run record First route of the
lane group) failed static IR drop: 0.69% on both rails, against the 0.5% that
the specification gives each partition out of the 3% per rail. The drop is
measured inside the partition, from its 21 supply pin shapes on M6 with
ideal supplies, with the activity of the testbench's workload run.

The partitions had M1 and M2 rails of 0.018 um, M5 straps of 0.12 um at a
5.4 um pitch and M6 straps at 5.4 um. The worst drops sat at a logic cell
and at a clock buffer between two M5 straps, where the thin M1 and M2 rails
carry the current up to 2.7 um to the nearest strap. We halved the M5 pitch to 2.7 um in f1871bf and left M6 at 5.4 um, so the
partitions' M5 straps are now twice as dense as the top's. They take twice
the M5 tracks that they did.

The same commit puts the SRAM columns on the 2.16 um grid, whole rows and
whole M4 tracks, and stands the two macros of a column two M4 tracks apart in
the permute partition as in the lane group. That keeps the upper macro's
lowest pin on a track and clear of the lower macro's obstruction.

The lane group was laid out again with the new grid and measured again. Both
rails are now inside 0.5%, and it routed with no violation and kept its
timing by the router's own report.

Report lines
------------

Before, whole sign-off of the lane group routed at 2c8bfa6:

.. code-block:: text

   fail drop/VDD : 0.69357 % (at most 0.5), 4.85 mV at _25990_ (18.441, 49.41)
   fail drop/VSS : 0.69457 % (at most 0.5), 4.86 mV at clkbuf_3_2__f_clk (68.634, 42.66)

After, IR-only sign-off of the lane group with the straps of f1871bf:

.. code-block:: text

   pass drop/VDD : 0.236 % (at most 0.5), 1.65 mV at clkbuf_3_1__f_clk (31.752, 76.41)
   pass drop/VSS : 0.28729 % (at most 0.5), 2.01 mV at clkbuf_3_1__f_clk (31.752, 76.14)

The router's final report of that layout (``final.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 29.6
   worst slack min 9.7
   tns max 0.0
   Design area 7899 um^2 57% utilization.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``vpu_lane_group``
     - M5 at 5.4 um (2c8bfa6)
     - M5 at 2.7 um (f1871bf)
   * - static drop, VDD
     - 0.694% (4.85 mV)
     - 0.236% (1.65 mV)
   * - static drop, VSS
     - 0.695% (4.86 mV)
     - 0.287% (2.01 mV)
   * - routing violations
     - 0
     - 0
   * - setup, hold
     - +39.0 ps, +9.6 ps (sign-off)
     - +29.6 ps, +9.7 ps (router's report)

Not checked
-----------

The strapped lane group has had no sign-off of timing, routing or DRC, only
of IR drop, so the two timing columns above come from different tools and
are not a like-for-like comparison. The permute partition got the same
straps and routed with no violation, but its IR drop has not been measured
yet, nor has the top's. The SRAMs draw what their typical-only views and the
sign-off configuration give them, so every IR figure here is an estimate.
