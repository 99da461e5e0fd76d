scan_en timing at the shift clock on release 1.1
================================================

In ``shift`` the constraints hold ``scan_en`` at 1, and in ``func`` and
``mbist`` at 0, so its change between shift and capture is timed in no mode.
Release 1.2 makes every clock gate's test enable take ``scan_en`` alone, so
``scan_en`` will also reach the gates' latches. ``make checks-scan-en-timing``
(``scripts/scan_en_timing.py``, added in b3966e5) times it for the record. It
reads each level's routed ``final.v`` and ``final.spef``, releases ``scan_en``
in the ``shift`` constraints and times it to the SE pin of every ICG cell and
every scan flop, at SS and FF in separate OpenSTA sessions. Each partition is
timed alone at its own ``scan_en`` budget (-27 ps to 2.0 ns), and the unit
flat from the top's pin (0 to 2.0 ns), with the flat SPEF merge of the flat
timing check. On an ICG the figures are its latch's setup and hold against
the gate's CLK pin.

Run scan-en-b064b58 was ``make checks-scan-en-timing
CHECKS_LAYOUT_DIR=<release 1.1 build>
CHECKS_SCAN_EN_OPTIONS=--free-test-mode
CHECKS_SCAN_EN_OUT=build/checks/scan_en_release`` on the release 1.1 layouts. It took
8 minutes 31 seconds with four threads (both flat sessions at once in 5
minutes 11 seconds, then the four partition sessions in 51 to 93 seconds
each). Two earlier runs of the same scripts gave the same figures in 6 minutes
17 seconds and 6 minutes 53 seconds.

Clock gate views
----------------

A first session of the lane group, with the kit's views, found no path to
1,995 of its 3,196 scan flops. The kit's ICG views give the arc from CLK to GCLK once under the
condition ENA + !ENA * SE, falling only, and once without a condition. With
SE held at 1 the timer keeps the conditional arc and drops the plain one,
with it the rising edge of GCLK, so every register behind a gate had no
clock (``u_control_gate.u_icg/GCLK``: no rising arrival, falling at
5,125 ps). The script now times with a copy of the sequential views, written
into its output folder, in which that condition is removed from each of the
10 ICG cells of each view. The sign-off runs' own copies of these views
carry the same change in the same 10 places. After the change all 3,196 pins
are reached.

The flat timing check reads the kit's views unchanged. In ``func`` and
``mbist`` the test enable is 0 and the plain arc stays (GCLK rises at 117 ps
in the lane group's ``func`` session), but ``flat_timing.py --modes shift``
would leave the same registers unclocked.

test_mode in release 1.1
------------------------

In release 1.1 each gate's SE is ``scan_en || test_mode``. With
``test_mode`` held at 1, as in ``shift``, the OR's output is a constant 1 and
no path from ``scan_en`` reaches any of the 19 gates, so the run fails, as it
must:

.. code-block:: text

   Scan enable timing: FAIL, flat_ss: 16 of 16 clock gate SE pins of vpu_lane_group have no timed path from scan_en; no path to u_group0/u_control_gate.u_icg/SE (constant 1); ...; 1 of 1 clock gate SE pins of vpu_top have no timed path from scan_en

The figures below therefore come from ``--free-test-mode``, which leaves
``test_mode`` free. The path from ``scan_en`` then runs through the OR, and
at the top through one more buffer after it. On the layouts of release 1.2,
where SE takes ``scan_en`` alone, the default holds ``test_mode`` at 1.

Results
-------

Worst slack in ps, setup / hold, from the report of run scan-en-b064b58.
Flat lane-group figures are the worst of the four placements.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Alone SS
     - Alone FF
     - Flat SS
     - Flat FF
   * - ``vpu_lane_group`` gates
     - 4 (16 flat)
     - 7621.9 / 165.0
     - 7782.5 / 82.0
     - 7302.3 / 353.7
     - 7586.3 / 203.9
   * - ``vpu_lane_group`` scan flops
     - 3,196 (12,784 flat)
     - 7596.7 / 83.2
     - 7763.0 / 34.3
     - 7266.3 / 279.0
     - 7565.1 / 158.4
   * - ``vpu_permute`` gates
     - 2
     - 7619.7 / 221.2
     - 7755.6 / 122.3
     - 7351.5 / 435.4
     - 7600.9 / 258.8
   * - ``vpu_permute`` scan flops
     - 6,041
     - 7591.0 / 47.5
     - 7752.7 / 22.3
     - 7320.9 / 262.1
     - 7594.7 / 159.6
   * - ``vpu_top`` gate
     - 1
     -
     -
     - 7348.8 / 450.3
     - 7612.4 / 259.5
   * - ``vpu_top`` scan flops on ``clk``
     - 1,599
     -
     -
     - 7357.2 / 62.2
     - 7641.6 / 29.4
   * - ``vpu_top`` scan flops on ``hclk``
     - 51
     -
     -
     - 7701.5 / 49.1
     - 7815.2 / 20.3

Every hold meets at its minimum, so nothing misses at the top's 0 ns. The
worst hold is at FF in every case: ``u_crossing.u_up_sync.stage1_q`` on
``hclk`` (20.3 ps) and ``u_crossing.access_q`` on ``clk`` (29.4 ps) in the
flat unit, and ``u_network.xpose_out[79]`` alone in the permute partition
(22.3 ps). In the flat unit the ``scan_en`` arrivals at the SE pins span 319.6 to
3,044.2 ps after the edge of ``clk`` at the unit's pin, and 83.3 to 2,316.5 ps
after that of ``hclk``. Alone they span 147.1 to 2,578.0 ps after the edge at
the partition's pin. The report adds every endpoint and arrival range, and the CSV holds one
row for each group.

Over both corners, ``scan_en`` at the unit's pin must change no earlier than
335.4 ps after the rising edge of ``clk`` there and settle 278.4 ps before the
next one (30.1 ps and 206.4 ps against ``hclk``). At a partition's pin the
window is 83.0 ps and 179.2 ps for the lane group, and 182.4 ps and 110.3 ps
for the permute partition. The earliest switch is bound by the top's scan
flops at SS, where the mean clock arrival that the budget counts from is
397.6 ps.

In the paths to the gates with the worst hold, the OR adds 19.1 ps (lane
group) and 21.3 to 23.8 ps (permute partition) at FF, and the OR and its
buffer add 37.0 ps at the top. Taking that delay off the hold slacks gives
about 63 ps for the lane group's gates and 99 ps for the permute partition's
alone, and 185 ps flat, at FF. These are
estimates by subtraction, not figures of the release 1.2 layouts.

Bad inputs
----------

.. code-block:: text

   Scan enable timing: FAIL, .../layout_without_spef/vpu_permute/final.spef does not exist
   Scan enable timing: FAIL, 1907 nets across partition pins lack a side in the merged SPEF, see .../flat/flat_spef.json

The first folder lacks the permute partition's SPEF, and the second gives it
the lane group's SPEF. Both exit 1, in 0.3 s and 7 s.
``tests/checks/test_scan_en_timing.py`` holds the missing SPEF, unparsed or
cut-short session output, unreached pins, a level without gates, missing
parasitics and ICG views of another form.

Open points
-----------

- The constraints give ``scan_en`` a budget against ``clk`` only, and the
  asynchronous exceptions between ``clk`` and ``hclk`` would time its path to
  the 51 ``hclk`` flops as a 889 ps maximum delay with no hold. The script
  gives ``scan_en`` the same budget against ``hclk``'s own mean arrival and
  keeps only paths launched and captured on one clock. A tester that drives
  both clocks in phase sees the ``clk`` window as the binding one.
- The budget is read back from the register that the constraints' helper
  chose for ``clk``, through the helper's own variable. A helper that stops
  keeping it makes the run fail.
- The kit has no falling-edge scan flop in this design (SDFL), so that branch
  of the pin search is not exercised.
- The check is not part of ``make checks`` and sets no limit.
