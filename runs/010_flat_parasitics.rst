Flat timing with both sides of every partition pin
==================================================

The flat timing check (``make checks-flat``) links the top's netlist with
both partitions' netlists and times the whole unit in OpenSTA, with the four
lane-group placements and the permute partition. Until now it read each
level's SPEF on its own, the partitions' with ``read_spef -path`` for every
instance. OpenSTA keeps one parasitic network per net, so on a net that
crosses a partition pin only one level's part of the wire stayed, and where
that part did not hold the driver the timer used none of it. On the layouts
of 264e8f5 (layout_lane_group_r5, layout_permute_r6, layout_top_r5) it
reported 2,110 drivers across partition pins as partly annotated and still
passed. On ``u_group1``'s ``xfer_out_data[5]`` into ``u_permute``, for
example, the timer saw no wire capacitance and no wire delay (table below).

Fix
---

``scripts/flat_spef_merge.py`` now writes one SPEF of the flat design before
the timer runs. Each partition net is renamed under its instance path (once
for each of the four lane groups), and every top net that reaches a
partition pin becomes one network. The top's node of the instance pin
(``*I u_permute:g0_in_data[0]``) is the same node as the partition's port
node (``*P g0_in_data[0]``), so the resistors of both sides meet there. The
merge streams the files, writes 7.7 million lines and took 10 s on these
layouts. In the joined nets the partitions' coupling capacitors are grounded
at the net's own node with factor 1, as the timer does by default, because
the timer would otherwise drop them there (their nodes belong to the
partition's net, not the top's).

The check now fails when a net across a partition pin lacks a side. The merge
counts top nets whose partition pin has no net in the partition's SPEF
(driver or receiver side), partition port nets that no top net reaches, and
joined nets whose pins the resistors do not connect. The timer's own
annotation report must also show no loaded driver without parasitics and no
partly annotated driver. A partition given neither SPEF nor DEF is timed
without its wires and fails on these counts. Both modes are timed at once,
with two threads each, and the whole check took 4 minutes 6 seconds, against
6 minutes 35 seconds before.

Two nets
--------

The merged networks were held against each level's own SPEF on two nets, by a
scratch script outside the repository that grounds coupling capacitors as
OpenSTA does. The Elmore delay of each side is taken with the rest of the
wire lumped at its far pin, and the merged network gives exactly the sum.

.. list-table::
   :header-rows: 1

   * - Net (top name), driver to load
     - Capacitance, top + lane group + permute (fF)
     - Merged (fF)
     - Elmore, lane group + top + permute (ps)
     - Merged (ps)
   * - ``_01653_``, ``u_group0/output1690/Y`` to ``u_permute/input9309/A``
     - 1.0450 + 0.0684 + 0.0983 = 1.2117
     - 1.2117
     - 0.0819 + 0.1014 + 0.0045 = 0.1878
     - 0.1878
   * - ``_01792_``, ``u_group1/output1773/Y`` to ``u_permute/input9520/A``
     - 1.1411 + 0.0800 + 0.1361 = 1.3572
     - 1.3572
     - 0.0923 + 0.1211 + 0.0068 = 0.2202
     - 0.2202

The timer agrees. ``report_net`` and the path through each load at SS give
the following, before with each level's SPEF read on its own and after with
the merged one. Before, the timer found a network for the top net that did
not hold the driver inside the lane group, so it saw no wire at all, not
even the driver's side. The timer's wire delay comes from its own reduction
of the network with the 5% late derate, not from the Elmore figure.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire capacitance before / after (fF)
     - Driver load before / after (fF)
     - Wire delay to the load before / after (ps)
   * - ``_01653_``
     - 0 / 1.2117
     - 0.5064 / 1.7181
     - 0.0000 / 0.3665
   * - ``_01792_``
     - 0 / 1.3572
     - 0.5064 / 1.8636
     - 0.0000 / 0.4040

Results
-------

Flat timing on the layouts of 264e8f5 (layout_lane_group_r5,
layout_permute_r6, layout_top_r5), first with the check of 264e8f5 and then
with that of 889ceb1 (``make checks-flat
CHECKS_LAYOUT_DIR=/var/cache/flagstone/baseline_264e8f5``):

.. code-block:: text

   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics, propagated clocks): func setup SS 19.8 ps (0 negative), hold SS 25.5 ps (0 negative), hold FF 9.2 ps (0 negative); mbist setup SS 19.8 ps (0 negative), hold SS 25.5 ps (0 negative), hold FF 9.2 ps (0 negative); 2110 drivers across partition pins see only their own side's wire PASS

The check of 889ceb1 on the same layouts:

.. code-block:: text

   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics, propagated clocks): func setup SS 18.7 ps (0 negative), hold SS 25.5 ps (0 negative), hold FF 9.2 ps (0 negative); mbist setup SS 18.7 ps (0 negative), hold SS 25.5 ps (0 negative), hold FF 9.2 ps (0 negative); 0 of 2115 nets across partition pins lack a side PASS

.. list-table::
   :header-rows: 1

   * - Figure (func and mbist alike)
     - Before (each level's SPEF on its own)
     - After (merged SPEF)
   * - Setup, SS
     - +19.8 ps
     - +18.7 ps
   * - Hold, SS
     - +25.5 ps
     - +25.5 ps
   * - Hold, FF
     - +9.2 ps
     - +9.2 ps
   * - Nets across partition pins lacking a side
     - 2,110 drivers partly annotated, not counted
     - 0 of 2,115
   * - Run time
     - 6 minutes 35 seconds
     - 4 minutes 6 seconds

The worst setup path is the same in both runs, ``limb_in_data[203]`` to
``limb_in_q[203]``. Its input delay counts from the clock arrival of the
register nearest the mean, and that arrival is 1.1 ps later now that the
clock wires inside the partitions are part of the network (540.2 ps before,
541.3 ps after). The worst hold paths lie inside the permute partition and
do not change.

The same run with the permute partition's SPEF left out fails, as it must:

.. code-block:: text

   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics of vpu_lane_group, vpu_top, no parasitics for vpu_permute, ideal clocks): func 41556 loaded drivers without parasitics; func 1661 drivers partly annotated; func setup SS 36.9 ps (0 negative), hold SS 28.4 ps (0 negative), hold FF -9.8 ps (20 negative); mbist 41556 loaded drivers without parasitics; mbist 1661 drivers partly annotated; mbist setup SS 36.9 ps (0 negative), hold SS 28.4 ps (0 negative), hold FF -9.8 ps (20 negative); 1662 of 2115 nets across partition pins lack a side FAIL

``tests/checks/test_flat_timing.py`` holds the same failure on a small
design (a partition without parasitics gives 4 of 4 nets lacking a side) and
tests the merge on hand-written SPEFs: the joined capacitance and Elmore delay,
a partition left out, a pin without its top side, a pin whose resistors do not
meet and a partition SPEF in other units.

Open points
-----------

- The router's own timing engine, reading the same SPEFs with ``-path``,
  already joins both sides (no partly annotated driver) and takes about 20 s
  a mode. It gives the same setup figure, 18.7 ps, but 10.6 ps of hold at FF,
  because it sees more capacitance on nets inside the permute partition
  (3.0 fF against OpenSTA's 2.5 fF at ``u_network.stage1_xpose[7][2]``).
  On the merged SPEF the same engine gives the same three figures as on its
  own joined reads, which is a second check of the join in func mode. The
  check stays on OpenSTA, the engine of the sign-off runs, and the
  difference in capacitance is not explained.
- The top's SDC picks the reference register for its port budgets when it is
  read, before the parasitics, so the choice rests on arrivals without wires.
  This was so before and is unchanged.
- A partition pin left unconnected at the top would be counted as lacking its
  top side. No such pin exists in this design (all 3,074 are joined).
- The README's table and open items still give the figures from before.
