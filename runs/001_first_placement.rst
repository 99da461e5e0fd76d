First placement of the three levels
===================================

This was the first run of all three levels from netlist to placed
database. The netlists were synthesized from the RTL at 452ebf5, which is
the RTL of eedb007, and placed with the flow at 730832e: slow corner, 5% OCV,
27 ps of setup uncertainty, ideal clocks, scan flops swapped in and
stitched. Each level then had the layout report and the timing in the
``func``, ``mbist`` and ``shift`` constraints, and the floorplan check.

Both partitions met the clock. The lane group kept 10.3 ps in hand at 54.6%
utilization with no overflow in its trial global route. In the runs behind
dbd7ac4 the permute partition was placed at a target density of 0.6, where it
met timing with 48.7 ps to spare but the trial global route found 30% of its
die asking for more than detailed routing fills with ease. Its network logic
is wire-bound, so we spread it to a density of 0.45
(``placement_density`` in ``flow/floorplan/vpu_permute.tcl``). In this run
that share is 19% and WNS +24.8 ps, which we took as the better trade.

The top failed setup by 163.7 ps in ``func`` and ``mbist``. The ten failing
paths that the report lists all end or start at a top scan port. The worst runs
from ``u_group3``'s ``scan_out[7]`` pin through ten buffers across the top to
``scan_out[31]`` on the west edge, and the constraints give the scan ports the
400 ps budget of the stream ports in these modes. The worst path that touches
no scan port, ``u_mbist.state_q`` to ``u_mbist.valid_q[3]``, failed by 5.9 ps.
In ``shift`` the top met with 608.8 ps to spare.

The floorplan check failed on the permute partition alone. Its 6,039 scan
flops on eight scan ports made chains of 755 flops, over the specification's
limit of 700. That led to twelve chains in e92b871 (run record Scan chains
of the permute partition).

Report lines
------------

Lane group (``build/vpu_lane_group/report.log``):

.. code-block:: text

   worst slack max 10.3
   tns max 0.0
   Design area 7616 um^2 55% utilization.
   cells SLVT: 1560 (6.6%)
   [INFO GRT-9041] The design will route. The tightest area, (45.6, 46.7) (47.9, 49.0) um, asks for 120% of what detailed routing fills with ease; 4% of the die asks for over 100%, and what passes 115% adds up to 102 tracks.

Permute partition (``report.log``):

.. code-block:: text

   worst slack max 24.8
   tns max 0.0
   Design area 10867 um^2 49% utilization.
   [INFO GRT-9041] The design will route. The tightest area, (84.4, 88.9) (86.6, 91.2) um, asks for 119% of what detailed routing fills with ease; 19% of the die asks for over 100%, and what passes 115% adds up to 400 tracks.

Top (``timing_func.log``, ``timing_mbist.log``, ``timing_shift.log`` and
``report.log``):

.. code-block:: text

   func: worst slack -163.7 ps, tns -1133.4 ps
   mbist: worst slack -163.7 ps, tns -1133.4 ps
   shift: worst slack 608.8 ps, tns 0.0 ps
   Design area 80014 um^2 86% utilization.

The worst path at the top (``reports/func.setup.txt``):

.. code-block:: text

   Startpoint: u_group3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[31] (output port clocked by clk)
        1   12.5   57.0  249.6  249.6 v u_group3/scan_out[7] (vpu_lane_group)
        ...
                   15.0    0.8  625.7 v scan_out[31] (out)
                                625.7   data arrival time
                         -27.0  862.0   clock uncertainty
                           0.0  862.0   clock reconvergence pessimism
                        -400.0  462.0   output external delay
                               -163.7   slack (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Utilization
     - SLVT
     - Overflow
     - Longest chain
   * - ``vpu_lane_group``
     - +10.3
     - 0
     - 7,616
     - 54.6%
     - 6.6%
     - 0
     - 399
   * - ``vpu_permute``
     - +24.8
     - 0
     - 10,867
     - 48.1%
     - 7.4%
     - 0
     - 755, over 700
   * - ``vpu_top``
     - -163.7 (``func``)
     - -1,133.4
     - 80,014
     - 86%
     - 7.9%
     - 0
     - 336

The utilization figures of the partitions are the floorplan check's, with
taps and repair buffers. The top's area and utilization count the partitions
as macros.

.. list-table::
   :header-rows: 1

   * - ``vpu_permute``
     - Density 0.6 (before dbd7ac4)
     - Density 0.45 (this run)
   * - WNS
     - +48.7 ps
     - +24.8 ps
   * - share of the die over what detailed routing fills with ease
     - 30%
     - 19%

Not checked, or still open
--------------------------

Clocks were ideal and the wires estimated, and every path through a macro
rests on the SRAM's typical-only view, so all slacks here are estimates. Hold
was not judged before the clock tree. The top's scan-port budget in ``func``
and ``mbist`` is still open. bb9dfb5 states that the routed top's setup in
``func`` is -73 ps after a change to repair, all of it on partition-port
budgets, but the reports of that run are not kept.
The 5.9 ps miss inside ``u_mbist`` was noted at the time of the run, but the
kept report lists only the ten worst paths, all on scan ports, so that
figure could not be checked again. The logs of the density 0.6 run were not
kept, and its figures are those that dbd7ac4 states.
