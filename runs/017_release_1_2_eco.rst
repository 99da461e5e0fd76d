Release 1.2: the test-enable ECO
================================

Release 1.1 drove every clock gate's test enable with ``scan_en ||
test_mode``, so in capture every gate was open and a fault in the logic that
opens a gate passed every scan pattern (design review G-05). Release 1.2
drives the test enable from ``scan_en`` alone, as a metal-only ECO on the
routed release 1.1 databases that ``make`` rebuilds. The RTL change is one
line of ``vpu_clock_gate`` in ``eco/vpu_clock_gate.patch``, and the unit
testbenches' change is ``eco/tb/unit_clock_gates.patch``. Both are applied to
copies under ``build/eco``, so ``rtl/`` and ``tb/`` stay those of release 1.1.

The ECO
-------

``flow/eco_layout.mk`` runs the ECO on each level, the partitions first. A
first session finds the gates by their cell (``ICGx*``), their shared
test-enable net and its driver, and every pin of a ``scan_en`` net of true
polarity whose driver is no hold delay cell, x1 inverter, x2 buffer or ``xp``
size. ``flow/scripts/eco_splice.py
cut`` takes the via off the driver's output pin and the short M2 wire behind
it, and picks the jumper's landing: a pin of the ``scan_en`` net that fed the
old driver's cone where one lies within 20 um of the open end, else one
behind the fewest hold delay cells. A second session routes each jumper
alone, from the landing to the open end, with every wire within 5 um of it
held as fixed special wiring and every other net set aside, so the router
can move nothing else. The splice joins the gates' old test-enable wiring
and the jumper to the ``scan_en`` net. The last session reads the spliced
DEF, places no filler (every gap still has one), runs the router's rule and
wiring checks and the antenna check, and writes the database, DEF, netlist,
SPEF and constraints. The GDS is streamed as in the layout flow, and the
partitions' abstracts and timing views are written again from their ECO
databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Old driver, now unloaded
     - Cut
     - Landing
     - Jumper
   * - ``vpu_lane_group``
     - ``_24940_`` (OR2x4, the gate's OR itself)
     - V1 on the Y pin, 9 nm of M2
     - ``_24940_`` B on ``net2299``, the OR's own ``scan_en`` input
     - V1 on the B pin and 0.18 um of M2
   * - ``vpu_permute``
     - ``rebuffer16836`` (INVx8 behind the OR and an INVx5)
     - V1 on the Y pin, 36 nm of M2, one V2
     - ``rebuffer5980`` A on ``net5992``, behind the input buffer and one
       BUFx6f
     - V1, 0.47 um of M2, three V2 and 0.74 um of M3, with the cut's M2
       piece and V2 put back
   * - ``vpu_top``
     - ``load_slew4946`` (BUFx2 behind the OR)
     - V1 on the Y pin
     - ``rebuffer1977`` Y on ``net1977`` (BUFx12f), no delay cell
     - V1, 1.67 um of M2, two V2 and 1.44 um of M3

The OR cells keep their inputs on ``scan_en`` and ``test_mode``, and the
permute partition's inverters and the top's buffer behind the OR keep theirs
on the cell before, so no input floats. Their outputs are unconnected. In the
lane group the jumper moved one via from the OR's output pin to its input pin.
In the permute partition and the top no ``scan_en`` pin shares the open end's
M2 track within 1.5 um, so the jumper also uses V2 and M3.

Results
-------

Each ECO configuration includes its level's locked limits and holds the ECO
to its release database with a ``[frozen]`` table (ports, placement, base
layers, clock tree, pins, pin order and outline, and every layer that the
ECO does not touch). The runs below were whole sign-offs with ``--record``,
one at a time, on the ECO layouts of 54e61c5. The first run of the lane
group's ECO failed ``frozen`` on layer M1 alone:

.. code-block:: text

   FAIL  frozen       21 of 22 items passed, 188 s
           fail layer/M1: 2 changes: _04035_ (VIA12 gone from 99.954 88.605), net2299 (VIA12 new at 99.765 88.605)

Sign-off counts a V1 via on M1 as well, although its M1 enclosure lies inside
the cell's pin. M1 left the list of untouched layers (57c02be), and the runs
below passed:

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 164 s
           note: nets_rerouted = 2, with no bound
   SIGNOFF PASS vpu_lane_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       19 of 19 items passed, 355 s
           note: nets_rerouted = 2, with no bound
   SIGNOFF PASS vpu_permute_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS vpu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 ECO
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 at every level
   * - nets rerouted (sign-off's count)
     - 
     - 2 at every level: the old test-enable net and the ``scan_en`` net
       that took its pins
   * - masks changed, by XOR of the GDS against release 1.1
     - 
     - lane group V1 and M2 (2 of 34 layers); permute partition V1, M2, V2
       and M3 (4 of 38); the unit with its partitions V1, M2, V2 and M3 (4
       of 49)
   * - setup, lane group / permute / top
     - +32.4 / +25.1 / +34.7 ps
     - +32.4 / +25.1 / +34.7 ps
   * - hold, lane group / permute / top
     - +12.3 / +9.7 / +21.1 ps
     - +12.3 / +9.7 / +21.1 ps
   * - wire length, lane group / permute / top
     - 141,031.8 / 573,242.2 / 153,840.5 um
     - 141,032.0 / 573,243.4 / 153,843.6 um
   * - static IR drop, lane group / permute / top (VDD)
     - 0.302 / 0.173 / 1.598%
     - 0.302 / 0.173 / 1.598%
   * - power (TT, workload), lane group / permute / unit
     - 31.35 / 35.51 / 164.98 mW
     - 31.35 / 35.51 / 164.98 mW
   * - mutants caught (all, control), lane group / permute / top
     - 30 and 20 / 29 and 19 / 30 and 17 (run make-signoff-8f3901f)
     - 30 and 20 / 29 and 19 / 29 and 17
   * - capture check, enable faults seen
     - 0 of 38
     - 38 of 38

The patched RTL changes the mutant draw at the top. Its new survivor 23 holds
the permute partition's transpose-side gate enable at 1. That gate then
passes every edge, and since nothing reads the gated registers outside their
windows, no port of the top shows it. The capture check forces exactly this
fault at gate level and sees it (881 bits), but sign-off draws its mutants
on the RTL with the benches alone. 96, 107 and 110 survive as in release 1.1.

The XOR (``scripts/gds_xor.py``) finds M1 equal in every level, so the masks
that change are one fewer than the layers that sign-off counts. The lane
group's GDS differs in 4 polygons of M2 and 2 of V1, all within 0.22 um of
the OR. ``scripts/eco_diff.py`` on the DEFs gives the same: no cell changed,
two nets changed, and only the statements of the cut and the jumper.

The close-ups ``doc/pictures/eco_lane_group_before.png`` and
``eco_lane_group_after.png`` (``make eco-pictures``) show the lane group's
change at the OR on M1 to M3, with what differs framed.

Capture
-------

The capture check (``make checks-capture``, ``tools/capture_check.sh``)
simulates the unit's routed netlists at gate level. It loads four seeded
states through all 49 chains, takes one ``clk`` edge with ``scan_en`` low and
``test_mode`` high, and unloads. Each of the 19 gates' enables is forced to 0
and to 1 in turn, at the kit model's internal copy of the pin so that the
lane group's three gates on one enable net are forced one at a time. On the
ECO layouts every fault changed the unload (between 23 and 881 of the 18,427
compared bits). On release 1.1's layouts none did, since the test enable was
high at the capture edge:

.. code-block:: text

   u_mbist_gate.u_icg                 2/2         0   detected    detected    85/23
   u_group0.u_lane0_gate.u_icg        2/2         0   detected    detected    761/674
   u_permute.u_xpose_side_gate.u_icg  2/2         0   detected    detected    881/815
   Capture check: 38 of 38 enable faults detected PASS
   ...
   Capture check: 0 of 38 enable faults detected FAIL
   Capture check, bad input: 38 of 38 faults missed with SE high at capture, as expected PASS

The 2,048 collar flops that take SRAM read data are left out of the
comparison, since the macros' contents at the capture edge depend on what
the earlier loads wrote. Each fault is excited in the two states whose
fault-free enable differs from the forced value.

scan_en at the shift clock
--------------------------

``make checks-scan-en-timing`` on the ECO layouts (run scan-en-eco-07689ef)
times ``scan_en`` free, with ``test_mode`` at 1, to every gate's test-enable
pin and every scan flop's select pin, at SS and FF, each partition alone at
its budget and the unit flat. Slack in ps, setup / hold:

.. list-table::
   :header-rows: 1

   * - Pins
     - Alone SS
     - Alone FF
     - Flat SS
     - Flat FF
   * - lane group, gates
     - 7615.0 / 162.8
     - 7782.3 / 83.3
     - 7295.5 / 358.5
     - 7587.2 / 205.2
   * - lane group, scan flops
     - 7596.7 / 85.2
     - 7763.0 / 35.3
     - 7266.3 / 281.0
     - 7565.1 / 159.4
   * - permute partition, gates
     - 7632.5 / 211.7
     - 7759.9 / 120.3
     - 7364.3 / 425.5
     - 7601.8 / 254.5
   * - permute partition, scan flops
     - 7574.1 / 63.6
     - 7738.3 / 33.4
     - 7304.0 / 278.2
     - 7580.2 / 170.7
   * - top, BIST gate
     -
     -
     - 7490.8 / 332.9
     - 7687.2 / 198.6
   * - top, scan flops on ``clk`` / ``hclk``
     -
     -
     - 7357.2 / 62.2, 7697.7 / 49.1
     - 7641.6 / 29.4, 7813.3 / 20.3

Nothing misses at the port budget's 0 ns minimum (-27 ps at a partition's
pin). At the unit's pin ``scan_en`` must change no earlier than 335.4 ps after
a rising edge of ``clk`` and settle 278.4 ps before the next, the same window
as on release 1.1 (run record scan_en timing at the shift clock), because the
top's scan flops bind both ends. The gates' hold at FF is 83.3 ps (lane group
alone), 120.3 ps (permute alone) and 198.6 ps (flat), against the estimates of
about 63, 99 and 185 ps that release 1.1's figures gave with the OR taken off.

The flow's own constraints
--------------------------

The layout flow's constraints leave ``scan_en`` free and time it at the core
clock with the partitions' 450 ps input budget, so that repair also covered
the shift paths. That is no operating condition and no sign-off mode. The
ECO's last session reports them all the same:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1, setup / hold
     - ECO, setup / hold
   * - ``vpu_lane_group``
     - +18.7 / +12.3 ps
     - +20.6 / +3.8 ps
   * - ``vpu_permute``
     - +12.2 / +10.1 ps
     - -2.0 / +8.4 ps
   * - ``vpu_top``
     - +24.7 / +22.3 ps
     - +24.7 / +22.3 ps

A first choice of landing, the pin nearest the cut, put the permute
partition's gates behind two hold delay cells and read -74.7 ps there (design
review E-03). Every sign-off mode holds ``scan_en`` constant, and the
shift-clock figures above are the ones that count for test.

The release run
---------------

Release 1.2 is commit 433c28f. The release run (make-signoff-433c28f) was
``make signoff`` on a clean clone of that commit, with an empty HOME and an
empty ``build/``, started by hand on this machine. It took 157 minutes and
ended with exit 0. It rebuilt the release 1.1
layouts byte for byte (the DEFs' sums equal those of the release build),
applied the ECO, which gave byte for byte the ECO layouts of the runs above
(DEF, netlist, SPEF and GDS of every level), and then:

.. code-block:: text

   SIGNOFF PASS vpu_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   IR sum VDD: 1.900% at u_group2 (top 1.598% at its pins, vpu_lane_group 0.302% inside), limit 3% PASS
   SIGNOFF PASS vpu_lane_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_permute_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   Scan shift vpu_top: 49 chains, 20475 flops, 16765 bits checked at the scan outputs, 0 wrong PASS
   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics, propagated clocks): func setup SS 25.2 ps (0 negative), hold SS 26.1 ps (0 negative), hold FF 9.3 ps (0 negative); ...
   IR sum VDD: 1.900% at u_group2 (top 1.598% at its pins, vpu_lane_group 0.302% inside), limit 3% PASS
   IR sum VSS: 1.117% at u_group3 (top 0.862% at its pins, vpu_lane_group 0.255% inside), limit 3% PASS
   Capture check: 38 of 38 enable faults detected PASS
   Capture check, bad input: 38 of 38 faults missed with SE high at capture, as expected PASS
   Scan enable timing: flat SS and FF, scan_en at the unit's pin on clk: meets hold at the 0 ps minimum. ...

The ECO configurations compared their figures with ``runs/signoff.csv``
(``record`` passed). The project's own checks passed on both releases: SLVT,
SRAM paths, scan shift, flat timing, the floorplan check (on the placed DEFs
for release 1.1 and on the ECO's final DEFs), the bump sources and currents,
the IR sum, the shuffle latency, the four-state check, the capture check on
both and the unit testbenches on the patched RTL. The ``scan_en`` record gave
the same figures as run scan-en-eco-07689ef.

Hand-off
--------

In the release run the hand-off views were collected from the ECO layouts and
read back as an integrator would (``make handoff`` and ``make checks-handoff``
with the ECO's layout folder): 25 of 25 items pass, with the top's view within the same
+8 / -27 ps of its netlist as in release 1.1 (at most 18.84 ps pessimistic,
``haddr[7]`` hold at slow). Each level's netlist now has one more driver
without a load, the output of the cut driver (lane group 7, permute
partition 27, top 1).

.. code-block:: text

   Hand-off netlist vpu_lane_group func: 0 unannotated nets (7 drivers without load left out), setup 25.22 ps, hold -37.97 ps, ...
   Hand-off wrapper vpu_top slow func: 1412 port slacks, view minus netlist at most -18.84 ps (haddr[7] hold), tolerance +8 / -27 ps PASS
   Hand-off check: 25 of 25 items pass PASS

What was not run
----------------

The four-state reset check reads the release RTL, not the patched copy. With
``scan_en`` and ``test_mode`` low, as in that check, the two give the same
test enable. The port benches of both partitions tie ``test_mode`` low and
ran on the patched RTL inside the ECO runs' coverage and mutant checks. No
scan pattern set was generated: the capture check forces the gates' enable
pins, and says nothing about faults elsewhere in the enable logic or on the
test-enable pins themselves. The flow's constraints were not changed for the
ECO, so the -2.0 ps above stands in the ECO's own report.

CI (``.ci/run`` on a clean clone, empty HOME) passed on 0faaff2, the last
commit before this line: 10 passed, 0 failed, 826 s, the new ``eco`` step
(patched copies, unit testbenches on them and the ECO configurations'
sources) among them in 53 s.
