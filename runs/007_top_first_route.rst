First route of the top
======================

The top was taken through the clock tree, routing, ECO and finish stages
with the lane groups and the permute partition as hard macros, placed from
their abstracts. Before 5561bed its detailed route left violations at the
partitions' pins. The partitions stand on the core's lower edge, 0.54 um up,
which is no whole number of M4 pitches (0.048 um), so their 2,436 M4 pins lay
off the top's M4 tracks. 5561bed moves the
top's M4 tracks by the same offset (``m4_track_offset`` in
``flow/floorplan/vpu_top.tcl``), and the top now routes without a violation.
The GDS merges the routed top with both partitions' GDS and the kit's cells.

Setup still fails at the top, by 231.1 ps, and every failing path that the
report lists starts at ``scan_en`` or a ``scan_in`` port. The flow's own
constraints leave ``scan_en`` and ``test_mode`` free, so that repair also
sees the shift paths, and they hold the scan ports to 400 ps at 889 ps. The
worst path runs from ``scan_en`` into ``u_group2``, and the next group ends
at ``u_ahb`` registers on ``hclk``. This is the same scan-port budget that
failed at the first placement (run record First placement of the three
levels), now with the partitions' routed views.

Report lines
------------

Detailed route (``11_detail_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 904.
   [INFO DRT-0199]   Number of violations = 536.
   [INFO DRT-0199]   Number of violations = 485.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Finish stage (``final.log``) and the GDS merge (``gds.log``):

.. code-block:: text

   check_wiring: 0 faults
   worst slack max -231.1
   worst slack min 11.4
   tns max -11089.9
   Design area 80207 um^2 86% utilization.
   merged build/vpu_lane_group/final.gds: 120 cells used
   merged build/vpu_permute/final.gds: 131 cells used
   cells without a layout, left empty: fakeram_256x128, fakeram_256x64

The worst paths after the ECO stage (``reports/setup_12.txt``):

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_group2 (rising edge-triggered flip-flop clocked by clk)
                               -231.1   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ahb.hrdata[25]$_SDFFE_PP0P_
                               -183.9   slack (VIOLATED)
   Startpoint: scan_in[29] (input port clocked by clk)
   Endpoint: u_group3 (rising edge-triggered flip-flop clocked by clk)
                               -141.1   slack (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1

   * - ``vpu_top``
     - Placed (run record First placement of the three levels)
     - Routed (5561bed)
   * - routing violations
     - not routed
     - 0
   * - setup, flow's constraints
     - -165.5 ps
     - -231.1 ps
   * - setup TNS, flow's constraints
     - -1,675.4 ps
     - -11,089.9 ps
   * - hold, flow's constraints
     - not judged
     - +11.4 ps
   * - area, partitions as macros
     - 80,014 um2
     - 80,207 um2
   * - hold buffers
     -
     - 445

Not checked
-----------

The routed top has not been signed off. In the ``func``, ``mbist`` and
``shift`` constraints, where ``scan_en`` and ``test_mode`` are held, only
bb9dfb5's statement exists: ``func`` setup went from -136 ps to -73 ps once
repair was told to close every path within reach, and what is left fails on
partition-port budgets. Those reports are not kept, and ``mbist`` and
``shift`` were not stated. The top was routed again with the partitions laid
out from the synthesis of 2ed8afe, and its flow constraints then gave a worst
setup slack of -121.3 ps, a TNS of -7,035.9 ps and +11.3 ps of hold. Its
abstract and Liberty views are not written, its IR drop has not been measured
from the bump map, and the flat timing of both levels with extracted wires has
not been run. The route count before the fix is not kept, and the 2,436 pins
come from the message of 5561bed.
