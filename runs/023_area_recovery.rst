Area recovery
=============

The chip carries 64 units, so release 3.0 shrinks the outlines of every
level and keeps the function, the 800 ps clock, the power bounds and the
margins of release 2.1. The die-area limits of release 3.0 are 82,000 um2 for
the top (release 2.1: 374.544 x 250.020 um, 93,643 um2), 12,600 um2 for a lane
group (14,086 um2) and 21,500 um2 for the permute partition (22,651 um2).
Before judging the new outlines we measured where the area of release 2.1
goes, level by level and region by region, and what keeps each level from
shrinking further. The release 3.0 layouts were then read with the same
script, and they stand in the area tables as the after column.

Every release 2.1 figure is read from the release 2.1 build and its logs, and
no stage of that build was run again. Its top holds 10,916 cells without
taps (1,436.3 um2) and 1,355 hold cells, as the whole run layout_top_r21
does. Its stage stamps hold the floorplan settings of release 2.1
(``outlines.tcl`` as at 70cbd65, at 54% and 46% utilization with a 19.98 um
strip and 9.504 um channels), and we read the regions from a copy of those
settings (``git archive 70cbd65 flow/floorplan``).

The area table
--------------

``scripts/area_table.tcl`` is run by the router on a level's final database
with two threads. It sources the level's floorplan settings as the layout
stages do, stops when the database's die or a macro's place differs from
them, and prints the outline, the macros and their halos, the standard cells
by class, the utilization (cells and macros over the core), the density of
the standard cells over the area that macros and halos leave free, and the
same figures for each region of the floorplan. The regions tile the die, and
the script fails when the sum over the regions of the die area, the area
under macros and halos or the cell area misses the level's total by more
than 0.1 um2. At the top it also counts the nets in each channel from the
global route's guides that the database keeps.

.. code-block:: text

   make area-table-vpu_lane_group CHECKS_LAYOUT_DIR=<release 2.1 build> \
     AREA_FLOORPLAN_DIR=<copy of the release 2.1 settings> AREA_OUT=build/checks/r21
   make area-table-vpu_lane_group CHECKS_LAYOUT_DIR=<release 3.0 build> AREA_OUT=build/checks/r30

Standard cells are every cell but the macros, the fill and the decap, taps
included. Hold cells are the repair's hold buffers (``hold*``). The delay
cells that repair puts on ports and long wires count as buffers, and clock
cells are those that drive a clock net or gate a clock. The layouts hold no
decap cells. The lane group's regions are the macro columns with their halos,
the collar channel between the halos of columns 1 and 2, the rows north and
south of the columns as wide as the columns, and the lanes east of them. The
permute partition's are the macro columns, the network logic west and east of
them as tall as the columns, and the rows north and south across the whole
width. The top's are the strip, the two channels between the lane groups, the
plain channels beside the permute partition, the partitions and the margins.

The script was seen to fail once on a made-up region setting. With the lane
group's ``macro_halo`` set to 9.0 um in a copy of the release 2.1 settings,
the collar channel comes out 161.7 um2 below zero and the column regions
overlap, and the run ended with exit 2 from make:

.. code-block:: text

   area table vpu_lane_group: FAIL, the regions' blocked area is 7921.83 um2, the level's 7760.11 um2

A collar channel of 18.144 um stopped it on the first macro
(``u_bank2.g_sram.u_sram.u_macro stands at 33.568 55.056, the floorplan
settings put it at 35.296 55.056``), and the release 3.0 settings on the
release 2.1 top stopped it on the die (``374.544 x 250.020 is not the
floorplan's 346.896 231.660``).

Area by level
-------------

The tables are the area table of each level's ``final.odb``, run area-r21
on the release 2.1 build and run area-r30 on the release 3.0 build. Cell
counts and areas are in um2.

.. list-table:: Lane group
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - die
     - 127.872 x 110.160 um, 14,086.4
     - 117.936 x 104.220 um, 12,291.3
   * - core
     - 127.008 x 109.080 um, 13,854.0
     - 117.072 x 103.140 um, 12,074.8
   * - macros, halos of 1.08 um in the core
     - 6, 4,213.4 and 392.6
     - 6, 4,213.4 and 392.6
   * - logic cells
     - 18,260, 2,951.0
     - 18,251, 2,987.2
   * - hold cells
     - 1,063, 66.6
     - 979, 59.7
   * - buffers and inverters
     - 6,303, 319.6
     - 6,499, 340.4
   * - clock cells
     - 183, 47.8
     - 175, 45.5
   * - taps
     - 1,988, 58.0
     - 1,696, 49.5
   * - standard cells
     - 27,797, 3,442.9
     - 27,600, 3,482.1
   * - fill
     - 202,627, 5,792.2
     - 140,159, 3,973.7
   * - utilization
     - 55.26%
     - 63.73%
   * - density over the free area
     - 37.23% of 9,248.0
     - 46.62% of 7,468.7

.. list-table:: Permute partition
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - die
     - 98.928 x 228.960 um, 22,650.6
     - 98.064 x 216.540 um, 21,234.8
   * - core
     - 98.064 x 227.880 um, 22,346.8
     - 97.200 x 215.460 um, 20,942.7
   * - macros, halos of 1.08 um in the core
     - 4, 5,617.9 and 443.2
     - 4, 5,617.9 and 443.2
   * - logic cells
     - 22,869, 4,331.4
     - 22,897, 4,334.2
   * - hold cells
     - 2,945, 187.4
     - 2,866, 182.4
   * - buffers and inverters
     - 14,357, 863.1
     - 14,227, 855.5
   * - clock cells
     - 338, 86.6
     - 339, 84.8
   * - taps
     - 3,908, 114.0
     - 3,747, 109.3
   * - standard cells
     - 44,417, 5,582.5
     - 44,076, 5,566.2
   * - fill
     - 374,370, 10,692.4
     - 326,573, 9,304.5
   * - utilization
     - 50.12%
     - 53.40%
   * - density over the free area
     - 34.28% of 16,285.7
     - 37.40% of 14,881.6

.. list-table:: Top, its own cells
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - die
     - 374.544 x 250.020 um, 93,643.5
     - 346.896 x 231.660 um, 80,361.9
   * - core
     - 373.680 x 248.940 um, 93,023.9
     - 346.032 x 230.580 um, 79,788.1
   * - partitions, halos of 0.54 um in the core
     - 5, 78,996.1 and 955.3
     - 5, 70,399.9 and 896.4
   * - logic cells
     - 3,615, 832.1
     - 3,640, 834.6
   * - hold cells
     - 1,355, 107.6
     - 1,026, 83.0
   * - buffers and inverters
     - 5,815, 465.2
     - 6,248, 512.1
   * - clock cells
     - 131, 31.5
     - 126, 30.1
   * - taps
     - 932, 27.2
     - 662, 19.3
   * - standard cells
     - 11,848, 1,463.5
     - 11,702, 1,479.1
   * - fill
     - 267,003, 7,743.3
     - 167,910, 4,853.6
   * - utilization
     - 86.49%
     - 90.09%
   * - density over the free area
     - 11.20% of 13,072.5
     - 17.42% of 8,491.7

Density in each region is its cell area over its area free
of macros and halos. The margins hold no cells in any level and are left out
below (232.3, 303.7 and 619.6 um2 in release 2.1).

.. list-table:: Regions, area / cells / density
   :header-rows: 1

   * - Level and region
     - Release 2.1
     - Release 3.0
   * - lane group, macro columns
     - 4,606.1 / 0 / none free
     - 4,606.1 / 0 / none free
   * - lane group, collar channel
     - 1,229.7 / 484.1 / 39.37%
     - 1,229.7 / 523.7 / 42.59%
   * - lane group, north rows
     - 777.0 / 22.7 / 2.93%
     - 521.2 / 119.3 / 22.88%
   * - lane group, south rows
     - 767.2 / 2.5 / 0.33%
     - 621.1 / 170.3 / 27.42%
   * - lane group, lanes
     - 6,474.1 / 2,933.6 / 45.31%
     - 5,096.8 / 2,668.8 / 52.36%
   * - permute, macro columns
     - 6,061.1 / 0 / none free
     - 6,061.1 / 0 / none free
   * - permute, west network
     - 5,314.0 / 2,039.3 / 38.37%
     - 5,240.5 / 2,039.6 / 38.92%
   * - permute, east network
     - 5,320.8 / 1,806.5 / 33.95%
     - 5,247.3 / 1,844.3 / 35.15%
   * - permute, north rows
     - 2,844.2 / 1,061.1 / 37.31%
     - 2,241.8 / 989.8 / 44.15%
   * - permute, south rows
     - 2,806.6 / 675.7 / 24.07%
     - 2,152.0 / 692.6 / 32.18%
   * - top, strip
     - 7,466.1 / 1,386.7 / 19.07%
     - 4,858.3 / 1,385.7 / 29.63%
   * - top, channels between the lane groups
     - 2,209.6 / 76.8 / 3.97%
     - 1,910.6 / 93.4 / 5.64%
   * - top, plain channels
     - 4,352.1 / 0 / 0%
     - 2,619.3 / 0 / 0%
   * - top, partitions
     - 78,996.1 / 0 / none free
     - 70,399.9 / 0 / none free

In release 2.1 the rows north and south of the lane group's macro columns
held almost nothing (25 um2 of cells in 1,544 um2), and the lanes ran at 45%.
Release 3.0 cut those rows from 11.5 and 11.3 um to 7.7 and 9.2 um and the
lanes from 59.4 to 49.4 um, so the lanes now run at 52% and the rows take
some of their cells. In the permute partition the density moved little
(34.3% to 37.4%), because its area is set by its height and its wires (see
below). The top's own cells barely changed (1,463.5 and 1,479.1 um2), and
nearly all of its 13,282 um2 of recovery is partition area and the shorter
strip and narrower channels.

Routing, timing and cells of release 2.1
----------------------------------------

The congestion and wire lengths are from ``10_global_route.log`` (its final
congestion report and the router's tightest-area line) and
``11_detail_route.log`` of each level. Usage is demand over resources on
each layer.

.. list-table:: Global and detailed route, release 2.1
   :header-rows: 1

   * - Figure
     - Lane group
     - Permute partition
     - Top
   * - usage M2 / M3 / M4
     - 9.32 / 16.41 / 16.78%
     - 17.23 / 48.44 / 24.77%
     - 7.22 / 8.72 / 15.83%
   * - usage M5 / M6 / M7
     - 9.42 / 17.47%, no M7
     - 36.62 / 29.31%, no M7
     - 6.66 / 12.51 / 1.27%
   * - usage, all layers
     - 13.80%
     - 32.50%
     - 7.12%
   * - overflow of the first routes, final overflow
     - 3,391 tracks, 0
     - 6,461 tracks, 0
     - 6,579 tracks, 0
   * - tightest area
     - 120% at (38.8, 45.6) um, over macro column 2
     - 119% at (22.8, 130.0) um, in the west network beside the macros' pins
     - 110% at (128.8, 228.0) um, the top of the west plain channel
   * - share of the die over 100%
     - 3.9%
     - 17.8%
     - 0.0%
   * - wire length, global route
     - 192,166 um (13.6 um per um2 of die)
     - 680,176 um (30.0 um per um2)
     - 167,094 um
   * - wire length, detailed route
     - 145,055 um
     - 587,101 um
     - 153,397 um

.. code-block:: text

   vpu_permute/10_global_route.log
   [INFO GRT-9011] Tightest area (22.8, 130.0) (25.1, 132.2) um: 119% of what detailed routing can fill; 17.8% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 680176 um

The worst slack lines of ``8_placed.log`` and ``final.log`` give the placed
and routed figures, and ``12_eco.log`` the repair's own after extraction.
The placed classes come from ``flow/scripts/path_classes.tcl`` on each
``8_placed.odb`` (run classes-r21-placed, ``func`` at SS, estimated wires,
every endpoint under 40 ps, and under 120 ps at the top, where none is under
40 ps), sorted by ``scripts/path_classes.py``. The routed classes are those of
the paths that ``reports/setup_12.txt`` and ``reports/hold_12.txt`` list
(11 and 10 paths in a partition, 32 and 20 at the top).

.. list-table:: Worst paths by class, release 2.1, slack in ps
   :header-rows: 1

   * - Level and stage
     - Class, slack and path
   * - lane group, placed (WNS +6.54)
     - multiply and reduction +6.5 (88 endpoints under 40 ps),
       ``u_lane1.u_mont_mul.a_1[16]`` to ``product_sum_2[42]``; modular
       add, subtract and halving +20.9 (46), ``u_bank3.read_q[32]`` to
       ``u_lane0.side_delay[1][28]``, 92 um apart
   * - lane group, routed (setup +11.9, hold +11.8; repair +11.855 and +3.782)
     - setup, port paths +11.8, ``u_lane1.out_b[13]`` to
       ``xfer_out_data[109]``; hold at FF, port paths +11.8,
       ``u_lane1.out_a[18]`` to ``xfer_out_data[82]``
   * - permute, placed (WNS +34.14)
     - partition crossings and port paths +34.1 (12 endpoints),
       ``group_out_q[3][20]`` to ``g0_out_data[116]``; BIST +34.9;
       automorphism +35.9
   * - permute, routed (setup +5.4, hold +9.0; repair +10.414 and +3.700)
     - setup, port paths +5.4, ``group_out_q[2][2]`` to
       ``g0_out_data[66]``; hold at FF, port paths +9.0,
       ``group_out_q[5][27]`` to ``g1_out_data[59]``
   * - top, placed (WNS +65.13)
     - partition crossings and port paths +65.1 (1,072 endpoints under
       120 ps), ``cmd_valid`` to ``u_sequencer.u_queue.count[1]``;
       sequencer +78.2; BIST +117.9
   * - top, routed (setup +27.5, hold +21.5; repair +41.317 and +14.110)
     - setup, port paths +27.5, ``scan_in[28]`` to ``u_group3``; AHB-Lite
       +626.4; hold at FF, AHB crossing +21.5
       (``u_crossing.core_rdata_q[7]`` to ``[12]``) and port paths +21.6
       (``limb_out_skid_data[86]`` to ``[64]``)

.. list-table:: Cells and buffers, release 2.1, from the repair and clock-tree logs
   :header-rows: 1

   * - Figure
     - Lane group
     - Permute partition
     - Top
   * - standard cells without taps (area table)
     - 25,809
     - 40,509
     - 10,916
   * - port buffers, input and output (``8_placed.log``)
     - 208 and 142
     - 817 and 786
     - 227 and 343
   * - buffers of the placed repair, inserted and removed
     - 173 and 306
     - 573 and 0
     - 343 and 567
   * - clock buffers (``9_cts.log``), leaf buffers
     - 171, 151
     - 312, 270
     - 110, 83
   * - buffers of the repair after the tree, inserted and removed
     - 152 and 134
     - 1,583 and 2,104
     - 34 and 475
   * - buffers of the routed repair (``10_global_route.log``, ``12_eco.log``)
     - 19
     - 0
     - 1,741 in 1,576 nets, and 146
   * - hold buffers inserted (tree, global route, ECO)
     - 625 + 197 + 238 = 1,060
     - 1,546 + 1,376 + 11 = 2,933
     - 775 + 47 + 533 = 1,355
   * - hold cells in the final database
     - 1,063
     - 2,945
     - 1,355

The database holds three hold cells more than the lane group's logs insert
and twelve more than the permute partition's, which we did not trace. The
permute partition carries nearly three times the lane group's hold cells,
and the top's routed repair adds 1,741 buffers on 1,576 nets at global route.

What bounds each level
----------------------

The lane group's macro band is two 42 um macros, the 0.096 um stack gap and
a halo of 1.08 um above and below, 86.256 um tall. Its core was 109.080 um
tall in release 2.1 and is 103.140 um in release 3.0, so 22.8 and 16.9 um of
rows remain above and below the columns. The band is 3 x 16.72 um of macros,
the 16.416 um collar channel and column 3's halo wide, 67.656 um from the
core's west edge. That leaves 14.256 um of placeable collar between the
halos, against the specification's minimum of 14 um with tapped rows, so the
band cannot narrow by more than 0.256 um. Everything else the lane group
gives up comes out of the lanes (59.4 um wide in release 2.1, 49.4 um in
release 3.0, at 45% and 52%) and out of the rows above and below the band.

The permute partition's bound is its wiring. At global route it uses 32.5%
of all resources, 48.4% of M3 and 36.6% of M5, and 17.8% of its die is above
what detailed routing can fill, with the tightest spot at 119% in the west
network beside the macros' pins. It lays 30.0 um of global-route wire on
each um2 of die, against 13.6 in the lane group. Its cells stand at only 34%
of the free area (placement density 0.45), and closer packing would add
demand where 17.8% of the die is already over. Its macro band is two 84 um macros, the stack gap and
the halos, 170.256 um tall, in a core of 227.880 um (215.460 um in release
3.0). Its height is not free, because the permute partition is as tall as
two lane groups and the channel between them, so it shrinks with the lane
group's height alone. Release 3.0 made it 12.4 um shorter and 0.864 um
narrower, and its share of die over 100% rose to 18.4%.

The top's north edge carries 584 pins (command, stream handshakes, both
streams and ``clk``) at 0.576 um on M5 and M7, 336.4 um of edge (335.8 um
from the first pin to the last). Release 2.1 had 38.2 um to spare and
release 3.0 has 10.5 um (pins from 5.544 to 341.352 um on a 346.896 um die).
The west edge's 189 pins sit at 0.096 um in the two stretches that no
partition covers, the strip and the channel between the lane groups
(``flow/pins/generate.py``). Release 2.1 gave them 193 and 70 slots (263),
and release 3.0 gives 131 and 64 (195), so only 6 slots remain free and a
shallower strip or channel will not hold the west pins at this pitch.

The bumps stand on a 40 um grid from (20, 20) um, and a bump counts when its
16 um pad lies inside the die. Release 2.1 held nine columns of six (54
bumps, 30 on VDD and 24 on VSS). The ninth column at x = 340 um needs a die
of at least 348.0 um, and the release 3.0 die of 346.896 um loses it, which
leaves eight columns (48 bumps, 24 on each net). The lost column is the VDD
column whose bump at (340, 60) carried the worst VDD current in release 2.1.
The M9 straps follow the bump columns (80 um apart for each net), and the M8
(5.2 um) and M7 (2.7 um) straps fit any outline on the 0.432 and 0.54 um
steps, so the power grid bounds the outline only through the bump columns.
A 3:2 top of 348.0 x 232.0 um (80,736 um2, a derived figure) would keep all
nine columns within the limit of 82,000 um2.

The channels' wires are counted from the guides of the top's global route
(area table, ``final.odb``). A net crosses a channel when its guides there
reach both long edges, and any other net there runs along it or ends in it.

.. list-table:: Nets in the top's channels, release 2.1 / release 3.0
   :header-rows: 1

   * - Channel
     - Width, um
     - Nets
     - Crossing
     - Along or ending
   * - between ``u_group0`` and ``u_group2``
     - 8.640 / 8.100
     - 612 / 776
     - 20 / 22
     - 592 / 754
   * - between ``u_group1`` and ``u_group3``
     - 8.640 / 8.100
     - 270 / 307
     - 18 / 21
     - 252 / 286
   * - west of the permute partition
     - 9.504 / 6.048
     - 870 / 837
     - 552 / 631
     - 318 / 206
   * - east of the permute partition
     - 9.504 / 6.048
     - 813 / 803
     - 559 / 584
     - 254 / 219

About 550 to 630 nets cross each plain channel, the group ports and their
controls. They cross on the horizontal layers (M2, M4 and M6), which hold
about 62 tracks per um of the channel's length, some 13,400 tracks along the
216.5 um of release 3.0 (a derived count), so the crossing nets take under
5% of them. The nets that run along a plain channel use its vertical
tracks, 610 on M3, M5 and M7 in 9.504 um and 388 in 6.048 um before the
power straps take their share (a derived count). In release 3.0 about 210
nets run along each plain channel, and the top's tightest area, at the
corner of the west plain channel and the strip, rose from 110% to 115%.

Release 3.0 layouts read
------------------------

The release 3.0 layouts were read in place at 16:40 UTC on 27 December 2026
(run area-r30), with the floorplan settings of this commit. Their stage
stamps name the outlines of 17bfff4 in every level. The top's stamps name a
``vpu_top.tcl`` that differs from ours only in the partitions' clock
latencies, which no region uses.

.. list-table:: Files read
   :header-rows: 1

   * - File
     - Written (UTC)
     - sha256, first 16 digits
   * - ``vpu_lane_group/final.odb``
     - 16:23:53
     - 39b2679272a8f044
   * - ``vpu_permute/final.odb``
     - 16:24:19
     - 5627f513f9c422a9
   * - ``vpu_top/final.odb``
     - 16:39:13
     - d134dee7867ea224

A first read of an earlier top (``final.odb`` of 16:27:38) gave the same
outline and regions and 11,626 standard cells. The top was laid out again
while we worked, and the table above is of the later database. The release
3.0 global-route logs read 3.1% (lane group), 18.4% (permute partition) and
0.1% (top) of the die over 100%, with 195,582, 665,528 and 159,522 um of
global-route wire.

What was not run
----------------

* No layout stage, sign-off or own check was run on either release. The
  release 3.0 figures are the area tables and the global-route lines of its
  logs. Its timing and sign-off were not read.
* The routed path classes cover only the paths that the ECO stage's reports
  list, so a class that none of those paths falls in has no routed figure.
  The placed classes use placement-estimated wires in ``func`` mode at SS.
* The channel counts come from global-route guides, not from the detailed
  route's wires, and "along or ending" also counts the nets of the cells in
  the channels between the lane groups. The track counts beside them are
  derived and leave the power straps out.
* The bump sources of the top's IR analysis (``signoff/vpu_top.sources.toml``)
  still hold the 54 bumps of release 2.1. ``scripts/bump_sources.py check``
  on the release 3.0 top's ``final.def`` read ``Bump sources: 48 bumps of 16
  um, 1 misses FAIL``, so ``make checks-bumps`` will fail on the release 3.0
  top until the sources are written again or the die keeps its ninth column.
* The lane group was measured in one context. Its four placements at the top
  were not looked at.
* The made-up settings of the failure runs and the copy of the release 2.1
  settings were kept in the build folder and are not committed.
