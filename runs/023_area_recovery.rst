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

Release 3.0 as laid out
-----------------------

The release 3.0 column of the tables above is the first layout at the
outlines of 17bfff4, with a 346.896 um top and the lane group placed at a
density of 0.65. The split of the area stayed, and six things changed after
that layout (in 707ac6c, ae78399 and 6d1c0c5). The rest of this record reads
the layouts of 6d1c0c5.

The split is that of the specification (section Outlines). The unit's limit
of 82,000 um2 binds before the partitions' own limits, and it is met only when
both partitions are denser and the strip and the channels shrink as well. So
the lane group is sized at 62% utilization, the permute partition at 49%, the
strip at 14.04 um (19.98 um in release 2.1), the channels beside the permute
partition at 6.048 um (9.504 um) and the channel between the lane groups at
8.10 um (8.64 um).

At a placement density of 0.65 the placer spread about a quarter of the lane
group's cells into the rows north and south of the macro columns (22.9% and
27.4% dense there, against 3% and 0.3% in release 2.1). The lane group then
drew 38.72 mW in its sign-off run against 38.09 mW, and four copies of that
would have put the unit over its workload bound. The lane group is now placed
at 0.75, its cells stay in the lanes (57.6% dense, the rows 4.8% and 0.3%),
and it draws 38.19 mW.

The 3:2 solution of 346.896 um lost the ninth bump column, whose pads need a
die of at least 348.0 um, and with it the VDD column that carried the worst
VDD bump current of release 2.1. A wider channel set before the solution
moves every outline, because the script then finds another lane-group height
(design review A-01). The script therefore solves 3:2 first and then widens
the channels beside the permute partition one 0.432 um step at a time, to
6.912 um. The top is 348.624 x 231.660 um (80,762 um2, W/H 1.505), the
partitions keep their outlines, and all 54 bumps lie inside the die.

On the 231.66 um tall outline the last M8 strap, at the old offset of
4.0 um, stood 0.42 um into the north margin. The M7 straps run up to that
strap's far edge, and their ends came 0.05 um from the north M7 pins, which
made 74 spacing violations. The M8 straps now start at 3.3 um.

In release 2.1 the partitions' mean register arrivals spread by 26.5 ps at SS
and 14.3 ps at FF, over the 12 ps that the channel budgets assume, because a
whole feed buffer was the smallest step. Every partition gate has a trim
buffer in front of it, which the clock tree stage sizes on estimated wires.
Since 707ac6c the ECO stage sizes the five trims again on the extracted wires
and places and routes them again, because the lower lane groups' feed runs
about 104 um of channel wire that placement misjudges by up to 13 ps. The delay buffer next
to the root of the top's register tree is sized at both stages with the
trims, so that the top's own registers land on the partitions' mean.

The top of ae78399, the first that a whole run signed off, built its tree
and its root delay from BUFx12 alone. Its own cells drew 4.668 mW over the
workload and the unit 132.53 mW, over the bound of 132.5 mW. The tree and the root delay take about
a third of the top's own power, and its leaves drive 16 to 24 flops each, so
the builder now takes BUFx4, BUFx6f, BUFx8 and BUFx12 and the root delay is a
chain of BUFx4. The top's own power is 4.342 mW and the unit's 132.20 mW.

The top's ECO stage repairs hold to 10 ps on the routed wires, the partitions'
margin, instead of the 20 ps that the earlier stages keep. At 20 ps the routed
repair of an earlier release 3.0 top put 677 hold buffers on 14 endpoints that
lay between 12 and 20 ps, about 50 an endpoint. On the release top the ECO
stage adds 8 hold buffers.

The layouts were read from the main build of 6d1c0c5. The partitions' layouts
are byte for byte those of the whole runs layout_lane_group_r30 and
layout_permute_r30, and the permute partition's ``final.odb`` is the one read
above (sha256 5627f513f9c422a9), so its area table is unchanged. The top's
figures below come from its whole run, its stage logs, make checks-flat and
make clock-segments-vpu_top on that
top, and its whole run is layout_top_r30. The earlier top of ae78399, with a
tree of BUFx12 alone, was signed off as layout_top_r30a and is named as such
where its figures are given.

.. list-table:: Release layouts read
   :header-rows: 1

   * - Level
     - ``final.def`` sha256, first 16 digits
     - Stage logs
   * - lane group
     - 58bc458f890dcdb3
     - main build, copied at 18:23 UTC (the rebuild at 6d1c0c5 wrote the
       same ``final.def``)
   * - permute partition
     - 10ba8451e3a12f27
     - same
   * - top
     - 4faa8a2d1cfee6bc
     - main build at 6d1c0c5, written at 19:12 UTC

Before and after by level
-------------------------

Release 2.1 figures are those of the tables above, of the whole runs
``layout_*_r21``, and of the release run make-signoff-da11919 (its ``make
checks``). Release 3.0 figures come from the area table that ``make checks``
writes (run on the 6d1c0c5 layouts), the stage logs ``8_placed.log`` to
``final.log``, the reports ``setup_12.txt`` and ``hold_12.txt``, and the whole
runs ``layout_*_r30``. Placed slack is the figure after legalization, the
tree, global-route and routed figures are the flow's own at the end of each
stage, and hold at the routed stage is at FF. Slack is in ps.

.. list-table:: Lane group
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - Release 3.0 from
   * - die, um2
     - 127.872 x 110.160 um, 14,086.4
     - 117.936 x 104.220 um, 12,291.3
     - area table
   * - utilization, density over the free area
     - 55.26%, 37.23%
     - 63.43%, 46.14%
     - same
   * - density of the collar channel, north rows, south rows, lanes
     - 39.37, 2.93, 0.33, 45.31%
     - 39.34, 4.75, 0.33, 57.60%
     - same
   * - usage M2 / M3 / M4 / M5 / M6 at global route
     - 9.32 / 16.41 / 16.78 / 9.42 / 17.47%
     - 10.46 / 19.81 / 19.20 / 11.19 / 18.76%
     - ``10_global_route.log``
   * - usage of all layers, die over 100%, tightest area
     - 13.80%, 3.9%, 120%
     - 15.88%, 4.5%, 119% at (57.0, 55.9) um over the macro band
     - same
   * - overflow of the first routes, final overflow
     - 3,391 tracks, 0
     - 3,577 tracks, 0
     - same
   * - wire length, global route / routed
     - 192,166 / 145,055 um
     - 184,571 / 139,410 um
     - ``10_global_route.log``, ``final.log``
   * - detailed route, violations after the first pass, passes to none
     - 1,903, 6
     - 2,208, 6
     - ``11_detail_route.log``
   * - standard cells, of them taps, cell area
     - 27,797, 1,988, 3,442.9 um2
     - 27,687, 1,696, 3,446.1 um2
     - area table
   * - buffers and inverters, clock cells
     - 6,303, 183
     - 6,273, 183
     - same
   * - port buffers in and out, clock buffers, leaf buffers
     - 208 and 142, 171, 151
     - 209 and 142, 173, 146
     - ``8_placed.log``, ``9_cts.log``
   * - hold buffers inserted at tree, global route, ECO
     - 625 + 197 + 238 = 1,060
     - 579 + 434 + 239 = 1,252
     - stage logs
   * - hold cells in the database
     - 1,063
     - 1,245
     - area table
   * - SLVT share
     - 22.9% of 25,809 cells
     - 24.7% of 25,991 cells
     - ``make checks`` (checks-slvt)
   * - worst slack placed, tree, global route
     - +6.5, not read, not read
     - +3.1, +0.1, +16.1
     - stage logs
   * - routed setup / hold, flow
     - +11.9 / +11.8
     - +18.0 / +10.2
     - ``final.log``
   * - setup / hold, whole run
     - +26.0 / +11.6 (layout_lane_group_r21)
     - +40.9 / +10.1
     - layout_lane_group_r30
   * - worst routed paths
     - port paths, ``u_lane1.out_b[13]`` to ``xfer_out_data[109]``
     - port paths, ``u_lane0.out_b[10]`` to ``xfer_out_data[42]``, and hold
       inside ``u_lane0.out_b``
     - ``setup_12.txt``, ``hold_12.txt``
   * - functional SRAM paths, read data / pins (estimates)
     - 524.8 / 340.5
     - 500.7 / 297.5
     - ``make checks`` (checks-sram)
   * - power, whole run
     - 38.09 mW
     - 38.19 mW
     - layout_lane_group_r30
   * - IR drop inside, VDD / VSS
     - 0.306 / 0.338%
     - 0.319 / 0.360%
     - same

.. list-table:: Permute partition
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - Release 3.0 from
   * - die, um2
     - 98.928 x 228.960 um, 22,650.6
     - 98.064 x 216.540 um, 21,234.8
     - area table
   * - utilization, density over the free area
     - 50.12%, 34.28%
     - 53.40%, 37.40%
     - same
   * - usage M2 / M3 / M4 / M5 / M6 at global route
     - 17.23 / 48.44 / 24.77 / 36.62 / 29.31%
     - 18.88 / 51.38 / 26.64 / 37.42 / 30.27%
     - ``10_global_route.log``
   * - usage of all layers, die over 100%, tightest area
     - 32.50%, 17.8%, 119%
     - 34.20%, 18.4%, 118% at (1.1, 124.3) um by the west pins
     - same
   * - overflow of the first routes, final overflow
     - 6,461 tracks, 0
     - 7,092 tracks, 0
     - same
   * - wire length, global route / routed
     - 680,176 / 587,101 um
     - 665,528 / 573,566 um
     - ``10_global_route.log``, ``final.log``
   * - detailed route, violations after the first pass, passes to none
     - 7,219, 8
     - 6,536, 6
     - ``11_detail_route.log``
   * - standard cells, of them taps, cell area
     - 44,417, 3,908, 5,582.5 um2
     - 44,076, 3,747, 5,566.2 um2
     - area table
   * - buffers and inverters, clock cells
     - 14,357, 338
     - 14,227, 339
     - same
   * - port buffers in and out, clock buffers, leaf buffers
     - 817 and 786, 312, 270
     - 789 and 786, 320, 278
     - ``8_placed.log``, ``9_cts.log``
   * - hold buffers inserted at tree, global route, ECO
     - 1,546 + 1,376 + 11 = 2,933
     - 1,512 + 1,356 + 10 = 2,878
     - stage logs
   * - hold cells in the database
     - 2,945
     - 2,866
     - area table
   * - SLVT share
     - 8.2% of 40,509 cells
     - 9.7% of 40,329 cells
     - ``make checks`` (checks-slvt)
   * - worst slack placed, tree, global route
     - +34.1, not read, not read
     - -48.7, +0.1, +11.6
     - stage logs
   * - routed setup / hold, flow
     - +5.4 / +9.0
     - +16.8 / +10.2
     - ``final.log``
   * - setup / hold, whole run
     - +23.7 / +10.1 (layout_permute_r21)
     - +32.5 / +9.9
     - layout_permute_r30
   * - worst routed paths
     - port paths, ``group_out_q[2][2]`` to ``g0_out_data[66]``
     - port paths, ``group_out_q[10][5]`` to ``g2_out_data[69]``, and hold
       on ``group_out_q[2][17]`` to ``g0_out_data[81]``
     - ``setup_12.txt``, ``hold_12.txt``
   * - functional SRAM paths, read data / pins (estimates)
     - 489.1 / 120.3
     - 481.1 / 282.3
     - ``make checks`` (checks-sram)
   * - power, whole run
     - 41.96 mW
     - 41.92 mW
     - layout_permute_r30
   * - IR drop inside, VDD / VSS
     - 0.206 / 0.183%
     - 0.233 / 0.189%
     - same

The permute partition's placement repair ends its own table at +36.1 ps, and
legalization then moves cells by up to 18.0 um and leaves one endpoint at
-48.7 ps. The clock tree stage's repair brings it to +0.1 ps, and the routed
layout meets timing with more margin than release 2.1. Its worst SRAM pin
path now keeps 282.3 ps at ``u_xpose3``, where release 2.1's worst, a
hold-padded address of ``u_xpose1``, kept 120.3 ps.

.. list-table:: Top, its own cells
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - Release 3.0 from
   * - die, um2
     - 374.544 x 250.020 um, 93,643.5
     - 348.624 x 231.660 um, 80,762.2
     - area table
   * - utilization, density over the free area
     - 86.49%, 11.20%
     - 89.61%, 16.38%
     - same
   * - density of the strip and of the channels between the lane groups
     - 19.07%, 3.97%
     - 29.01%, 5.61%
     - same
   * - usage M2 / M3 / M4 / M5 / M6 / M7 at global route
     - 7.22 / 8.72 / 15.83 / 6.66 / 12.51 / 1.27%
     - 9.85 / 11.51 / 21.35 / 8.59 / 17.63 / 1.50%
     - ``10_global_route.log``
   * - usage of all layers, die over 100%, tightest area
     - 7.12%, 0.0%, 110%
     - 8.99%, 0.1%, 112% at (118.6, 217.7) um, where the west plain
       channel meets the strip
     - same
   * - overflow of the first routes, final overflow
     - 6,579 tracks, 0
     - 9,338 tracks, 0
     - same
   * - nets in the west / east plain channel, crossing
     - 870 / 813, 552 / 559
     - 845 / 798, 608 / 589
     - area table
   * - wire length, global route / routed
     - 167,094 / 153,397 um
     - 160,592 / 146,589 um
     - ``10_global_route.log``, ``final.log``
   * - detailed route, violations after the first pass, passes to none
     - not read
     - 905, 10
     - ``11_detail_route.log``
   * - standard cells, of them taps, cell area
     - 11,848, 932, 1,463.5 um2
     - 11,732, 662, 1,456.6 um2
     - area table
   * - buffers and inverters, clock cells
     - 5,815, 131 (31.5 um2)
     - 6,202, 170 (22.2 um2)
     - same
   * - port buffers in and out, clock buffers, leaf buffers
     - 227 and 343, 110, 83
     - 224 and 343, 142, 124
     - ``8_placed.log``, ``9_cts.log``
   * - buffers of the routed repair at global route
     - 1,741 in 1,576 nets
     - 1,957 in 1,681 nets
     - ``10_global_route.log``
   * - hold buffers inserted at tree, global route, ECO
     - 775 + 47 + 533 = 1,355
     - 931 + 124 + 8 = 1,063
     - stage logs
   * - hold cells in the database, against 1,600
     - 1,355
     - 1,063
     - area table
   * - SLVT share
     - 11.0% of 10,916 cells
     - 12.0% of 11,271 cells (top of ae78399)
     - ``make checks`` (checks-slvt) in the main build at ae78399
   * - worst slack placed, tree, global route
     - +65.1, not read, not read
     - +50.6, +4.5, +15.3
     - stage logs
   * - routed setup / hold, flow
     - +27.5 / +21.5
     - +17.6 / +17.6
     - ``final.log``
   * - setup / hold, whole run
     - +11.9 / +20.5 (layout_top_r21)
     - +16.8 / +16.9
     - layout_top_r30
   * - worst routed paths
     - port paths, ``scan_in[28]`` to ``u_group3``
     - port paths, ``limb_in_valid`` to ``limb_in_q[73]``, and hold on
       ``limb_in_data[92]`` to ``limb_in_q[92]``
     - ``setup_12.txt``, ``hold_12.txt``

The top's ``hclk`` tree is back at two levels (5 buffers, 79.4 to 80.7 ps at
the clock tree stage), where release 2.1 had three.

Unit
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - Release 3.0 from
   * - flat setup SS / hold SS / hold FF, ``func`` and ``mbist``
     - +5.5 / +28.7 / +8.9 ps
     - +19.7 / +27.2 / +9.5 ps
     - make checks-flat on the 6d1c0c5 layouts
   * - nets across partition pins that lack a side
     - 0 of 2,069
     - 0 of 2,078
     - same
   * - worst flat setup
     - ``scan_in[28]`` to ``u_group3/xfer_in_q[67]``
     - ``u_group1/u_lane0.out_b[21]`` to ``u_permute/group_in_q[5][21]``
     - ``func.setup.ss.txt``
   * - worst flat hold at FF
     - inside the permute partition
     - inside the permute partition, ``group_out_q[13][26]`` to
       ``group_out_q[13][28]``
     - ``func.hold.ff.txt``
   * - SLVT share
     - 18.2% of 154,661 cells
     - 19.9% of 155,564 cells (top of ae78399)
     - ``make checks`` in the main build at ae78399
   * - scan shift
     - 49 chains, 20,481 flops, 0 wrong
     - 49 chains, 20,481 flops, 0 wrong (top of ae78399)
     - same

Power is at the typical corner over the testbench's windows, and the SRAM
shares rest on the typical-only SRAM views, so every figure is an estimate.
Release 2.1's figures are those of power-r21-da11919. Release 3.0's
partitions are the power runs of ``make checks`` in the main build, and the
top's workload window is run fin_power on the 6d1c0c5 top, whose total of
199.042 mW holds 194.700 mW of its partitions as blocks.

.. list-table:: Power, mW
   :header-rows: 1

   * - Window and level
     - Release 2.1
     - Release 3.0
   * - workload, lane group (each)
     - 24.77
     - 24.874
   * - workload, permute partition
     - 28.40
     - 28.364
   * - workload, top's own cells
     - 4.63
     - 4.342
   * - workload, unit (bound 132.5)
     - 132.12
     - 132.20
   * - idle, lane group (each) / permute partition
     - 0.87 / 2.64
     - 0.875 / 2.645
   * - March C-, lane group (each) / permute partition
     - 9.59 / 16.33
     - 9.623 / 16.343
   * - March C-, SRAM of a lane group / permute partition
     - 5.83 / 5.88
     - 5.826 / 5.885

IR drop is static, from the whole runs, and the sum is that of ``make
checks`` (checks-ir-sum), the top's drop at a partition's pins plus the
partition's own inside. The release 3.0 top in this table is that of ae78399,
whose die, bumps and power grid are those of 6d1c0c5. Release 2.1's figures
are those of make-signoff-da11919.

.. list-table:: IR drop and bump currents
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0 (top of ae78399)
   * - lane group inside, VDD / VSS
     - 0.306 / 0.338%
     - 0.319 / 0.360%
   * - permute partition inside, VDD / VSS
     - 0.206 / 0.183%
     - 0.233 / 0.189%
   * - top at the worst partition's pins, VDD / VSS
     - 1.942% (``u_group2``) / 1.047% (``u_group3``)
     - 2.097% (``u_group2``) / 1.209% (``u_group3``)
   * - sum, VDD / VSS, limit 3%
     - 2.248% / 1.385%
     - 2.416% / 1.569%
   * - bumps inside the die
     - 54
     - 54 (``Bump sources: 54 bumps of 16 um, 0 misses PASS``)
   * - worst bump, VDD
     - 11.92 mA at (340, 60) um, mean 9.47 mA
     - 13.13 mA at (260, 60) um, mean 9.49 mA
   * - worst bump, VSS
     - 19.40 mA at (300, 60) um, mean 11.84 mA
     - 20.34 mA at (60, 60) um, mean 11.87 mA

Clock tree by segment
---------------------

Release 3.0's figures are ``make clock-segments-vpu_top CLASS_STAGE=final``
on the 6d1c0c5 top, late as the timer reads them with its OCV derate, in ps.
Release 2.1's are the clock segments of layout_top_r21, as in the run record
Top clock tree of release 2.1. A partition's register mean is its pin's
arrival plus its mean insertion from ``make partition-clocks`` (lane group
219.3 ps at SS and 131.1 ps at FF, permute partition 290.6 and 178.2 ps),
which is a derived figure. Release 2.1's spread is that of its flat timing.

.. list-table::
   :header-rows: 1

   * - Segment
     - Release 2.1, SS
     - Release 3.0, SS
     - Release 2.1, FF
     - Release 3.0, FF
   * - port to gate, lane groups / permute
     - 90.3 to 130.2 in all
     - 137.1 to 141.1 / 69.9
     - 51.5 to 76.6 in all
     - 79.9 to 84.6 / 40.2
   * - gate to pin, lane groups / permute
     - 23.1 to 36.8 in all
     - 21.4 to 25.3 / 20.5
     - 13.0 to 20.7 in all
     - 12.3 to 14.0 / 11.6
   * - pin, lane groups / permute
     - 146.5 to 157.3 / 113.5
     - 162.4 to 163.0 / 90.4
     - 88.5 to 97.3 / 64.5
     - 92.6 to 98.6 / 51.7
   * - slew at the pin, lane groups / permute
     - 21.1 to 27.9 / 15.0
     - 15.9 to 20.0 / 13.1
     - 11.0 to 14.9 / 7.9
     - 8.5 to 10.7 / 7.0
   * - partitions' register means
     - 373.6 to 399.7 (flat)
     - 381.0 to 382.3
     -
     - 223.7 to 229.9
   * - spread of the partitions, against 12 ps
     - 26.5 (flat)
     - 1.3
     - 14.3 (flat)
     - 6.2
   * - top's own registers, earliest / mean / latest
     - 375.8 / 386.1 / 401.7
     - 376.1 / 381.8 / 385.8
     - 221.6 / 228.2 / 242.2
     - 215.4 / 219.9 / 229.6
   * - top's mean against the partitions' mean, weighted by registers
     - +2.5 (flat, against the unit's mean)
     - +0.2
     - -2.6 (flat)
     - -8.0

The early means of the top's registers are 333.7 ps at SS and 193.5 ps at FF.
The gates are ``ICGx3``. At the clock tree stage the builder's tree of the
top's 1,607 registers has 142 buffers in 5 levels, 199.9 to 208.7 ps with a
skew of 8.8 ps, and 7 delay buffers at its root (release 2.1: 8 buffers of
BUFx12). The trims and the root delay buffer were sized as below, with the
ECO stage's own readings of the register means.

.. list-table::
   :header-rows: 1

   * - Trim
     - Clock tree stage, estimated wires
     - ECO stage, extracted wires
     - Routed again
   * - ``u_group0``
     - BUFx16f_ASAP7_75t_L, 397.8 ps
     - BUFx4f_ASAP7_75t_SL, 381.7 ps
     - 382.4 ps
   * - ``u_group1``
     - BUFx6f_ASAP7_75t_SL, 398.2 ps
     - BUFx12f_ASAP7_75t_SL, 381.4 ps
     - 381.8 ps
   * - ``u_group2``
     - BUFx4_ASAP7_75t_SL, 398.8 ps
     - BUFx10_ASAP7_75t_L, 381.3 ps
     - 381.4 ps
   * - ``u_group3``
     - BUFx3_ASAP7_75t_SL, 397.0 ps
     - BUFx4f_ASAP7_75t_L, 381.4 ps
     - 381.7 ps
   * - ``u_permute``
     - BUFx3_ASAP7_75t_SL, 398.8 ps
     - BUFx6f_ASAP7_75t_SL, 380.7 ps
     - 380.9 ps
   * - target
     - 398.9 ps
     - 380.7 ps
     -
   * - root delay buffer next to the tree
     - BUFx5_ASAP7_75t_L, top's registers at 385.5 ps
     - BUFx8_ASAP7_75t_L, top's registers at 381.2 ps
     -

The estimated wires put every partition about 17 ps later than the extracted
ones, and the ECO stage chose another cell for every trim, which is why the
second sizing is needed. The ECO stage's readings spread by 1.5 ps, close to
the 1.3 ps of the segments.

Trials that were not kept
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Figures
     - Run or file
   * - ``clk`` on the west edge at 108.788 um (``west_clock_ports``), on the
       first release 3.0 top (92872c1), clock tree stage
     - top's registers at 674.0 / 593.4 ps late / early at SS against
       374.1 / 324.9 ps from the north, partitions' pins 368.4 to 477.2 ps,
       14 delay buffers against 8, 1,316 hold buffers at the stage against
       749, setup / hold -8.0 / -49.6 ps against +1.9 / +20.0 ps
     - ``west_cts.log`` and ``west_9_cts.log`` against ``north_cts.log`` and
       ``north_9_cts.log``
   * - trims sized once more at the global route stage, on its estimates
     - routed spread of the partitions 19.5 ps at SS
     - trial of the flow as given in the specification (section Trim
       buffers), whose logs are not among those read
   * - the top's hold margin of 20 ps at the ECO stage, on an earlier
       release 3.0 top
     - 677 hold buffers on 14 endpoints between 12 and 20 ps, against 6 at
       10 ps and 1,265 hold cells in that top
     - the routed repair of that top, as given in commit ae78399
   * - lane group at a placement density of 0.85
     - 38.54 mW, against 38.19 mW at 0.75
     - power run of the trial layout
   * - power recovery in the lane group's repair at global route
     - 38.193 mW, against 38.194 mW without it
     - power run of the trial layout
   * - the top's tree and root delay of BUFx12 alone (ae78399)
     - top's own 4.668 mW, unit 132.53 mW against 132.5 mW
     - layout_top_r30a (ae78399) and the power runs of ``make checks``

The west pin fails on the floorplan, not on tuning. The strip holds the top's
registers and the gates of the permute partition and the upper lane groups,
and no buffer can stand between the channel between the lane groups and the
strip, so every path from a west pin crosses about 104 um of unbuffered wire.
A density of 0.85 was given up for its power alone, and no other figure of
it was kept.

What bounds each level now
--------------------------

The lane group is bound by its macro band and by the unit's power. The band
is 86.256 um of its 103.140 um core, and the collar between the halos is
14.256 um against the minimum of 14 um, so neither direction has more than a
fraction of a um to give. The lanes run at 57.6%. The unit's workload bound
leaves 0.30 mW, and every 0.1 mW more in a lane group costs 0.4 mW in the
unit. A denser lane group would not shrink the unit anyway while the bump
columns hold its width (specification, Outlines).

The permute partition is bound by its wiring, as in release 2.1. It uses
34.2% of its routing resources at global route and 51.4% of M3, 18.4% of its
die is above what detailed routing can fill, and it lays 31.3 um of
global-route wire on each um2 of die (30.0 in release 2.1). Its height
follows the lane groups'.

The top is bound by the ninth bump column in width, 348.0 um against a die of
348.624 um, and by 3:2 in height. The north edge's 584 pins span 335.8 um of
it, so the pins would bound it next at 337.8 um. The west edge holds 195 pin
slots for its 189 pins. The plain channels, now 6.912 um, carry 589 to 608
crossing nets and 209 to 237 along, and their north end next to the strip is
the top's tightest area at global route (112%). The top's share of the IR
drop on VDD was 2.097% of its 2.5% on the top of ae78399.

Report lines
------------

.. code-block:: text

   vpu_lane_group/10_global_route.log, final congestion report
   Total          1528985        242759           15.88%             0 /  0 /  0

   vpu_permute/10_global_route.log
   M3              699740        359530           51.38%             0 /  0 /  0
   Total          2888931        987936           34.20%             0 /  0 /  0

   vpu_top/10_global_route.log
   M7             1053148         15818            1.50%             0 /  0 /  0
   Total          2831051        254471            8.99%             0 /  0 /  0

   make checks-flat, 6d1c0c5 layouts
   Flat timing vpu_top with 4 x vpu_lane_group, 1 x vpu_permute (extracted parasitics,
     propagated clocks): func setup SS 19.7 ps (0 negative), hold SS 27.2 ps (0 negative),
     hold FF 9.5 ps (0 negative); mbist ... the same; 0 of 2078 nets across partition pins
     lack a side PASS

   make clock-segments-vpu_top CLASS_STAGE=final, slow corner
   segment u_group0  port-gate  140.4 /  122.2  gate-pin   22.6 /   19.4  pin  163.0 /  141.6  slew  16.5  cell ICGx3_ASAP7_75t_L
   segment u_group3  port-gate  137.1 /  119.1  gate-pin   25.3 /   21.9  pin  162.4 /  141.0  slew  20.0  cell ICGx3_ASAP7_75t_L
   segment u_permute port-gate   69.9 /   59.6  gate-pin   20.5 /   17.6  pin   90.4 /   77.2  slew  13.1  cell ICGx3_ASAP7_75t_L
   registers own        1607  late  376.1 /  381.8 /  385.8  early  329.0 /  333.7 /  339.9

   vpu_top/12_eco.log
   partition clock: u_permute trimmed by BUFx6f_ASAP7_75t_SL, registers at 380.7 ps (target 380.7)
   partition clock: registers at 381.2 ps, the top's at 381.2 ps, the last delay buffer BUFx8_ASAP7_75t_L

Not run for the release layouts
-------------------------------

* No IR run on an NTT window was made, where a twiddle bank of low workload
  duty draws more than the workload's average.
* The path classes were not run on the release 3.0 placed databases. The
  permute partition's placed slack of -48.7 ps after legalization lies
  outside the 40 ps in which they are read, and its endpoint was not traced.
* The hand-off views of release 3.0 were not read here, and the hand-off SDC
  still resolves each budget at one corner (setup at slow, hold at fast).
* The power of the final top's idle and March C- windows was not run for
  this record, so the unit's idle and March C- figures are not given. Nor
  were the final top's whole run, IR drop and bump currents. The top's IR,
  bump, SLVT and scan lines above are those of the top of ae78399, which
  differs from the final top in its clock tree cells and its root delay.
* The partitions' register means in the clock table are pin arrivals plus
  the views' mean insertion. The per-partition means of the release 3.0 flat
  run were not read, so its spread and release 2.1's are read differently.
* The trial that sized the trims at the global route stage is known only by
  the figure in the specification, and the west pin was compared on the
  first release 3.0 top and not again on the release outline.
* The lane group's logs insert 1,252 hold buffers and its database holds
  1,245, and the permute partition's 2,878 and 2,866. The difference was not
  traced.
* Power comes from activity without cell delays, so glitch power is left
  out, and the SRAM figures of power, IR drop and the SRAM paths rest on the
  typical-only SRAM views and are estimates.
