Integration notes
=================

The vector unit ``vpu_top`` is a hard macro that the chip places 64 times, in
the cluster columns, with its north edge against the cluster scratchpad.
Inside it sit four copies of the lane group ``vpu_lane_group``, one permute
partition ``vpu_permute`` and 28 SRAM macros. The datapath runs on ``clk``
(800 ps, 1.25 GHz) and the AHB-Lite register port on ``hclk`` (2.0 ns),
which is asynchronous to it. The unit brings its own power mesh on M8 and M9,
its own clock trees and clock gates, memory BIST and 49 scan chains. What the
unit does at its ports and registers is specified in Interface, and how it is
built in the specification.

Release 3.0 recovers area for the 64 copies. The RTL, the clocks, the port
budgets and the power bounds are those of release 2.1, and every level was
laid out again on smaller outlines (specification, Outlines). For the chip,
release 3.0 changes the following:

* The unit is 348.624 x 231.660 um (80,762 um2) instead of 374.544 x
  250.020 um (93,643 um2), still a 3:2 rectangle with its long edge north.
* The north pins keep their order and layers, and every one of them lies
  12.960 um further west, from 6.408 to 342.216 um. ``clk`` is at
  157.896 um on M7 (release 2.1: 170.856 um), still at the coefficient
  boundary nearest the middle of the edge. The west pins lie at new offsets
  in the shallower strip and in the channel between the lane groups.
* The partitions stand at new places inside the unit, which matters only to
  a flow that times the unit flat.
* The bump map keeps its nine columns of six, 54 bumps on the same 40 um
  grid. The outline is just wide enough for the ninth column, and the M9
  supply straps keep their places.
* The unit's late mean ``clk`` arrival at the slow corner is 382.0 ps
  (release 2.1: 386.3 ps) and its ``hclk`` arrival 76.0 ps (105.2 ps), so
  the resolved figures of the hand-off SDC change (section `Clocks`_).

Release 2.1 (commit da11919) put a clock gate in front of each partition's
``clk`` pin, which stops all four lane groups and the permute partition while
the unit has no work and wakes them with no extra cycle (specification,
Partition clock gating and the clock network), and moved ``clk`` to the
middle of the north edge. Release 2.0 (commit b13940f) was the first
1.25 GHz grade of the unit, and release 1.3 (commit 26f4f5a) stays the
1.125 GHz grade (specification, Speed grade).

Figures marked as from the release layouts come from the layouts of commit
6d1c0c5, read by the whole sign-off runs layout_lane_group_r30,
layout_permute_r30 and layout_top_r30 (SIGNOFF PASS each, with 29, 28 and 29
checks passed). The release run make-signoff-9bff3a5, ``make signoff`` from a
clean checkout, rebuilt the same layouts and ended with exit 0 after
92 minutes. Its own sign-off passed at every level, its final DEF and GDS of
every level are byte for byte those that the whole runs read, and every file
of its hand-off views has the size and sum of the views described here
(``MANIFEST.tsv``). The figures of the project's own checks and power runs
(``make checks``) and of the hand-off check (``make checks-handoff``) are
those of the release run. The clock segments of the top and the partitions'
clock insertions come from ``make clock-segments-vpu_top CLASS_STAGE=final``
and ``make partition-clocks`` on the release layouts. A figure that comes
from another run names it. Release 2.1's figures, where they are given for
comparison, come from the whole runs layout_lane_group_r21,
layout_permute_r21 and layout_top_r21 and from the release run
make-signoff-da11919 and its checks. Timing figures include the sign-off's
5% OCV derates, early and late, except those read from a Liberty view, which
are nominal.

Hand-off views
--------------

``make handoff`` collects the views of every level into one folder
(``build/handoff`` by default), from the routed layouts of a build folder.
The lane group and the permute partition come with the top, because the top's
netlist and SPEF instantiate them.

.. list-table::
   :header-rows: 1

   * - Item
     - Per level
     - Notes
   * - ``LEVEL.gds``
     - yes
     - merged with the kit's standard cells. The SRAMs are empty cells of
       their own name, because the kit has no layout of them, and are filled
       at chip assembly.
   * - ``LEVEL.lef``
     - yes
     - outline, signal pins, supply pins (M9 at the top, M6 in a partition)
       and obstructions over the whole outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - yes
     - timing views at SS 0.63 V 100 C, TT and FF, written from the routed
       database
   * - ``LEVEL.v``
     - yes
     - final netlist, partitions as instances in the top's
   * - ``LEVEL.spef``
     - yes
     - one extraction for every corner, because the kit has one set of
       extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - yes
     - the signed-off constraints of each mode with every value resolved to
       a plain figure (see `Port budgets`_)
   * - ``vpu_top.pins``
     - top only
     - pin-order file
   * - ``bist_groups.csv``
     - top only
     - map of BIST fail flags to macros and groups
   * - ``budgets.csv``, ``budgets.rst``
     - every level
     - port budgets, as a table and with their derivation
   * - ``MANIFEST.tsv``
     - one
     - size and SHA-256 of every file, the commit and the layout folder they
       were built from, and a note if the working tree differed from the
       commit

``HANDOFF_LAYOUT_DIR`` names the folder of the layouts, and ``HANDOFF_COMMIT``
takes the constraints, budgets, pin order and BIST map from the commit that
the layouts were built at, when that is older than the checkout. The manifest
refuses a folder that holds a file it does not list.

Hand-off check
~~~~~~~~~~~~~~

``make checks-handoff`` reads the collected folder in fresh OpenROAD and
OpenSTA sessions, as an integrator would, and compares it with the layouts.
Every item must pass, and an item that cannot run fails.

.. list-table::
   :header-rows: 1

   * - Item
     - Reads
     - Requires
   * - manifest
     - ``MANIFEST.tsv`` and the folder
     - every sum matches, no listed file missing, no file unlisted
   * - LEF, each level
     - the abstract and the level's final DEF
     - the same outline, pins, pin layers and pin sides as the DEF,
       obstructions covering M1 to M6 (partitions) or M1 to M7 (top), no
       message on reading
   * - Liberty, each level and corner
     - each view in its own session, and the netlist's ports
     - the same port names, directions and bits as the netlist, no message
       on reading
   * - netlist, each level and mode
     - netlist, SPEF and that mode's SDC at the slow corner
     - links with only physical cells (taps, fillers, decaps) unlinked, the
       SDC reads without a message and sources nothing, no unconstrained
       endpoint, unclocked register or loop, every port under a budget or a path
       constraint, no output timed one way only, no driver with loads left
       out of the SPEF
   * - wrapper, top, each corner
     - the top's Liberty view in a one-instance wrapper, timed with the
       ``func`` budgets
     - every port slack of the view within +8 ps (optimistic) and -27 ps
       (pessimistic) of the same port's slack in the netlist

The tolerance of the wrapper item is the hold and the setup uncertainty. A
view that reads at most 8 ps more slack than the netlist stays inside the
hold margin that the chip's timing adds on top of it, and one that reads at
most 27 ps less costs the chip no more than the setup margin it already
keeps.

The netlist item reports slacks but does not judge them. Next to the worst
hold slack it names the worst hold path and the parts of its slack (input
delay, launch and capture clock, CRPR, hold time, output delay), and the
session log holds the full path report. It times every mode at the slow
corner, while the hand-off SDC resolves each hold budget at the fast corner
(see `Port budgets`_), so every level reads a negative hold figure. The
table gives the figures of release 3.0 in ps, from ``make checks-handoff`` on
the views that ``make handoff`` collected from the release layouts, in the
release run make-signoff-9bff3a5. ``mbist`` reads the same as ``func`` at
every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup
     - Hold
     - Worst hold path
     - Input delay / capture clock
     - Hold read at slow is pessimistic by
   * - lane group
     - ``func``, ``mbist``
     - 35.21
     - -27.08
     - ``xfer_in_data[113]`` to ``xfer_in_q[113]``
     - 121.40 / 216.20
     - 73.52
   * - lane group
     - ``shift``
     - 7668.14
     - -25.14
     - ``xfer_in_data[113]`` to ``xfer_in_q[113]``
     - 123.35 / 216.20
     - 76.97
   * - permute partition
     - ``func``, ``mbist``
     - 33.49
     - -60.67
     - ``limb_in_data[156]`` to ``limb_in_q[156]``
     - 163.08 / 290.48
     - 96.51
   * - permute partition
     - ``shift``
     - 7652.63
     - -61.55
     - ``limb_in_data[156]`` to ``limb_in_q[156]``
     - 162.20 / 290.48
     - 95.93
   * - top
     - ``func``, ``mbist``
     - 18.22
     - -93.87
     - ``cmd_valid`` to ``u_sequencer.u_queue.entry[2][16]``
     - 193.44 / 381.68
     - 140.02
   * - top
     - ``shift``
     - 532.10
     - -93.66
     - ``cmd_valid`` to ``u_sequencer.u_queue.entry[2][16]``
     - 193.65 / 381.68
     - 140.46

Every worst hold path starts at an input port and ends at the first register
behind it, at the same level. Its minimum input delay is the budget (8 ps at
a partition, 0 ps at the top) plus the early arrival of the reference
register at the fast corner, while the capture register's clock arrives at
the slow corner's latency. The last column is the difference of the two
corners' early arrivals from the SDC header, by which such a path reads too
little slack at slow. Each path holds with 34 to 52 ps once it is added. No
path to or from a macro, no output and no scan port is the worst in any
mode, and ``shift`` differs from ``func`` only because its reference register
is another one. In release 2.1 the worst hold in ``func`` read -39.35 ps in
the lane group, -72.29 ps in the permute partition and -83.19 ps at the top
(``limb_out_ready`` to ``limb_out_skid_valid``, with 136.35 ps of
pessimism).

On release 1.3's views the netlist session was also run alone, at the fast
corner with the SDC as written and at the slow corner with the slow early
arrival put into every ``-min`` figure, and every level then read a positive
worst hold (run record Hand-off netlist hold paths on release 1.2 gives the
method). That session was not run on the views of release 2.0, 2.1 or 3.0.
The sign-off's own hold on the release layouts is positive at every corner
and in every mode, at least +10.1 ps in the lane group, +9.9 ps in the
permute partition and +16.9 ps at the top (whole runs layout_lane_group_r30,
layout_permute_r30 and layout_top_r30).

None of these figures is negative in the chip's own timing. They come from
reading the view at the wrong corner. The integrator must time hold with the
hand-off SDC at the fast corner, where its figures are exact, or put the
slow corner's early arrival from the header into every ``-min`` figure. The
requirement that remains is the budget itself. Each input of the unit must
hold its value until 0 ps after the unit's mean ``clk`` or ``hclk`` arrival
at the corner being timed, and a register fed by an output must need no more
hold than a change at that time leaves it. The partitions' figures matter
only to a flow that times the unit flat.

The Liberty views carry nominal delay arcs. Only their setup and hold checks
include the OCV. The chip must therefore apply its own early and late derates
to the macro's arcs as to any cell, as the wrapper item does.

On the release layouts the check passes all 25 items, with the top's view at
most 18.91 ps pessimistic against its netlist (``haddr[10]`` hold at slow),
inside the 27 ps of the tolerance. Release 2.1's view
read at most 18.89 ps, on ``haddr[8]``.

In ``shift`` the port ``scan_en`` holds every clock gate's test enable at 1,
and OpenSTA then passes no rising edge through the gate, so every register
and macro behind it would be unclocked (3,195 endpoints of the lane group were
left unconstrained when this was first seen). The ``shift`` SDC therefore times
each gate's test enable at 0 in a block headed "Clock gates", with that
reason. The block lists every ICG instance of the level, the SRAM gates
included (ten pins in a lane group, and six at the top, the five partition
gates among them). The gates are open in that mode and the
clock arc through them is the same. The timer warns that the constant differs
on those pins (Warning 1521), and the hand-off check accepts that warning on
exactly those pins.

Placement and pins
------------------

From release 3.0 the unit is 348.624 x 231.660 um, 80,762 um2, a 3:2 rectangle
with its long edge north, W/H = 1.505 (release 2.1: 374.544 x 250.020 um,
93,643 um2; specification, Outlines). It is just wide enough to keep the ninth
column of bumps (section `Power`_). It is placed in R0 with the north edge
abutting the scratchpad's pin edge. A mirrored copy (MY) reverses the north
pin order, so it is allowed only beside a scratchpad whose order is mirrored
too.

No halo is needed. The unit's rows, cells and taps stop 0.432 um inside its
east and west edges and 0.54 um inside its north and south edges, and the
top's abstract obstructs the layers it uses over the whole outline (release
3.0 views, hand-off check), so the chip's rows may run up to the
outline. The west edge needs room for the chip's wires to reach 189 pins at
0.096 um pitch.

Inside the unit the partitions stand as below, the lower-left corner of each
given in um from the unit's lower-left corner. The strip under the north edge
runs from y = 217.080 um to the core's edge at 231.120 um. The channels beside
the permute partition (x = 118.368 to 125.280 um and 223.344 to 230.256 um,
6.912 um each) carry wires only, and the channel between the lane groups runs
from y = 104.760 to 112.860 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Outline
   * - ``u_group0``
     - (0.432, 112.860)
     - R0
     - 117.936 x 104.220 um
   * - ``u_group2``
     - (0.432, 0.540)
     - R0
     - 117.936 x 104.220 um
   * - ``u_permute``
     - (125.280, 0.540)
     - R0
     - 98.064 x 216.540 um
   * - ``u_group1``
     - (230.256, 112.860)
     - MY
     - 117.936 x 104.220 um
   * - ``u_group3``
     - (230.256, 0.540)
     - MY
     - 117.936 x 104.220 um

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers and pitch
     - Span (um from the west or south end)
   * - north
     - 584: command port, stream handshakes, ``limb_in_data``,
       ``limb_out_data`` and ``clk``
     - M5 and M7 alternating, 0.576 um
     - 6.408 to 342.216 (``clk`` at 157.896 on M7)
   * - west
     - 189: ``rst_n``, ``hclk``, AHB-Lite, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``
     - M4 and M6 alternating, 0.096 um
     - 217.640 to 230.120 in the strip (127 pins, from ``rst_n`` down to
       18 scan pairs) and 105.908 to 111.860 in the channel between the lane
       groups (the other 31 scan pairs)
   * - east, south
     - none
     -
     -

The pin-order file ``vpu_top.pins`` gives every pin bit on one line, with its
edge, name, layer and offset along the edge. The north edge runs from west to
east as follows:

#. ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``cmd_data[63]``,
   ``cmd_idle``
#. ``limb_in_valid``, ``limb_in_ready``, ``limb_out_valid``,
   ``limb_out_ready``
#. for each coefficient c from 0 to 7, ``limb_in_data[32c]`` to
   ``limb_in_data[32c+31]`` and then ``limb_out_data[32c]`` to
   ``limb_out_data[32c+31]``, with ``clk`` between coefficients 2 and 3

This is the scratchpad's coefficient-major order. Coefficient c of a beat is
carried in bits [32c+31:32c] of both streams, so its 32 input and 32 output
bits form one group of 64 pins, 36.864 um wide. Input bit b of coefficient c
lies at 47.304 + 36.864c + 0.576b um for c up to 2, and 0.576 um further east
for c from 3, and output bit b lies 18.432 um east of input bit b. For
example, coefficient 2 starts with ``limb_in_data[64]`` at 121.032 um, its
output bits start with ``limb_out_data[64]`` at 139.464 um, and coefficient 3
starts with ``limb_in_data[96]`` at 158.472 um. The unit's stream registers
under the north edge absorb the mismatch between this order and the
placement of the lanes.

The order and the layers are those of release 2.1, but every north pin lies
12.960 um further west, so the scratchpad's pin row must follow the new
offsets. ``clk`` keeps its slot of its own at the coefficient boundary nearest
the middle of the edge, from which the unit's tree reaches the permute
partition's clock pin over 36 um and the lower lane groups' over 169 and
202 um (specification, Top clock tree). The chip's clock must reach that pin
across the abutted edge (section `Clocks`_). Release 2.1's offsets stay valid
for release 2.1 only, and release 2.0's for release 2.0.

Signals are routed on M1 to M7 (the partitions on M1 to M6, the top's own
wires on M7 over them), and M8 and M9 carry the unit's power mesh. No layer
over the outline is left free for chip signals.

Power
-----

The supply is VDD and VSS at 0.7 V. The top's mesh has M9 straps 3.2 um wide,
one under each bump column, so each net has a strap every 80 um. M8 straps
1.6 um wide at 5.2 um pitch spread the current, M7 straps at 2.7 um pitch
cross every partition, and the partitions take their supply from their own M6
pins. The release 3.0 abstract shows the M9 straps as the unit's supply pins:
five for VDD (centred at x = 20, 100, 180, 260 and 340 um) and four for VSS
(x = 60, 140, 220 and 300 um), each from y = 0.531 to 231.129 um. These are
the straps of release 2.1, which ran up to y = 249.489 um on its taller
outline.

The mesh is designed for a bump map on a 40 um grid from (20, 20) um, in
columns that alternate between VDD and VSS, with pads at least 16 um square
centred on the straps. Over the release 3.0 outline, as over release 2.1's,
that is nine columns (x = 20 to 340 um) of six bumps (y = 20 to 220 um), 54
bumps, 30 on VDD and 24 on VSS. The pads of the ninth column, VDD at
x = 340 um, reach 348.0 um, 0.624 um inside the east edge, and the outline was
widened to keep them (specification, Outlines). The chip's map must be at
least as dense for each net. The top's IR analysis is fed from exactly this
map: each pad feeds its strap over the 3.2 by 16 um patch under it, and M9
carries the current from there along the strap.

The specification shares the static IR-drop limit of 3% per rail between the
levels, because their drops add: 0.5% inside each partition and 2.5% in the
top. The partitions' figures are from their own M6 pins, and the top's are at
each partition's supply pins and at its own cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power (TT)
     - Drop VDD
     - Drop VSS
     - Limit
     - Source
   * - lane group, one copy
     - 38.19 mW
     - 0.319%
     - 0.360%
     - 0.5%
     - whole run layout_lane_group_r30
   * - permute partition
     - 41.92 mW
     - 0.233%
     - 0.189%
     - 0.5%
     - whole run layout_permute_r30
   * - top, whole unit, fed from the bumps
     - 199.04 mW
     - 2.097%
     - 1.209%
     - 2.5%
     - whole run layout_top_r30

Release 2.1 read 38.09, 41.96 and 198.96 mW, with drops of 0.306% and
0.338% in the lane group, 0.206% and 0.183% in the permute partition and
1.942% and 1.047% in the top (whole runs layout_lane_group_r21,
layout_permute_r21 and layout_top_r21). The top's worst drops lie at lane
groups, at ``u_group2`` on VDD and at ``u_group3`` on VSS, and the lane
group's own drops are the larger of the two partitions', so the worst sum
over both levels is found there. It is 2.416% on VDD (2.097% in the top at
the lane group's supply pins and 0.319% inside) and 1.569% on VSS (1.209% and
0.360%), which leaves 0.584% (4.1 mV) of the 3% on VDD and 1.431% (10.0 mV)
on VSS to the chip's share (``make checks``, ``checks-ir-sum``, in the release
run make-signoff-9bff3a5). Release 2.1's sums were 2.25% and 1.39%.

The bumps carry 284.3 mA in each rail at 0.7 V for the unit's 199.0 mW. The
table gives each bump's current in the bump-fed analysis, in mA, with the
bump's place in um (``make checks``, ``checks-bumps``, in the release run
make-signoff-9bff3a5). The worst VDD bump carries 13.1 mA at (260, 60) and
the worst VSS bump 20.3 mA at (60, 60), against 11.9 mA at (340, 60) and
19.4 mA at (300, 60) in release 2.1. The ninth column (VDD at x = 340 um),
whose pads now end 0.624 um inside the east edge, carries 4.3 to 7.7 mA
against 10.4 to 11.9 mA in release 2.1. The outer VSS columns (x = 60 and
300) carry two to three times as much as the inner ones, since the lane
groups under them draw more power per area than the permute partition under
the inner ones.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 20, VDD
     - x = 60, VSS
     - x = 100, VDD
     - x = 140, VSS
     - x = 180, VDD
     - x = 220, VSS
     - x = 260, VDD
     - x = 300, VSS
     - x = 340, VDD
   * - 220
     - 5.5
     - 12.8
     - 7.2
     - 6.0
     - 6.6
     - 6.2
     - 7.1
     - 10.7
     - 4.3
   * - 180
     - 9.7
     - 18.5
     - 10.2
     - 6.4
     - 10.8
     - 6.9
     - 12.3
     - 15.9
     - 7.0
   * - 140
     - 10.0
     - 18.7
     - 10.4
     - 6.6
     - 11.1
     - 7.2
     - 12.5
     - 16.4
     - 7.3
   * - 100
     - 9.4
     - 18.8
     - 9.9
     - 7.0
     - 10.5
     - 7.7
     - 11.6
     - 17.4
     - 7.0
   * - 60
     - 10.7
     - 20.3
     - 10.9
     - 6.3
     - 10.3
     - 7.0
     - 13.1
     - 16.7
     - 7.7
   * - 20
     - 10.4
     - 19.0
     - 10.4
     - 6.8
     - 10.4
     - 7.5
     - 12.8
     - 17.5
     - 7.2


The power figures count each macro as the kit's SRAM model draws it, by the
clock edges that reach it through its gate. The model charges 1.345 pJ at
each clock transition, 3.36 mW at 1.25 GHz if the macro sees every edge, plus
0.13 mW of leakage, so a macro clocked at every edge draws about 3.49 mW and
one that is never clocked 0.13 mW. As in earlier releases, 0.5 mW is added to
each 256x128 macro. The IR analysis (the release sign-off configurations)
adds the specification's SRAM figures scaled to 1.25 GHz, 2.22 mW for every
256x64 macro and 3.89 mW for every 256x128 macro, on top of the model,
whatever the macro's duty, which is why the table above and the bump currents
rest on 199.0 mW for the unit. The power figures below are taken without that
addition.

.. list-table::
   :header-rows: 1

   * - Window (TT)
     - Lane group, each
     - Permute partition
     - Top's own cells
     - Unit
     - SRAMs of the unit
     - 64 units
     - Unit, release 2.1
   * - workload
     - 24.87 mW
     - 28.36 mW
     - 4.34 mW
     - 132.2 mW
     - 48.7 mW
     - 8.46 W
     - 132.1 mW
   * - idle
     - 0.87 mW
     - 2.64 mW
     - 3.47 mW
     - 9.6 mW
     - 5.6 mW
     - 0.62 W
     - 9.9 mW
   * - March C- run
     - 9.62 mW
     - 16.34 mW
     - 4.08 mW
     - 58.9 mW
     - 29.2 mW
     - 3.77 W
     - 59.1 mW
   * - IR analysis, workload with the specification's SRAM figures
     - 38.19 mW
     - 41.92 mW
     - 4.34 mW
     - 199.0 mW
     - 115.6 mW
     - 12.74 W
     - 199.0 mW

The first three rows come from the power table of ``make checks-power`` in the
release run make-signoff-9bff3a5, over the top-level testbench's workload,
its idle tail (1,600 ns) and its March C- run at 800 ps, and the release 2.1
column from the same table of make-signoff-da11919. The last row is the
whole runs layout_lane_group_r30, layout_permute_r30 and layout_top_r30. The
unit's leakage is 3.9 to 4.0 mW in every window. The release's bounds are
132.5 mW over the workload, 15 mW idle and 29.9 mW for the SRAMs over
March C- (specification, Targets).

The partition gates account for the idle figure. Once they close, a lane
group draws 0.87 mW, of which 0.77 mW is its macros' leakage, and the
permute partition 2.64 mW, of which 2.52 mW is its macros' leakage and the
2.0 mW of the accounting. The top's own cells draw 3.47 mW (3.78 mW in
release 2.1), since its registers and its ``clk`` tree keep running. The
testbench's idle window
starts when the workload ends, so its first 16 edges still reach the
partitions. Over the workload a lane group draws about 0.1 mW more than in
release 2.1 and the permute partition about the same, while the top's own
cells draw 0.29 mW less, mostly in their clock tree (1.19 against 1.50 mW),
whose builder now takes smaller buffers (run record Area recovery).

The chip's power budget should take 132.2 mW a unit over a workload like the
testbench's and 9.6 mW for an idle unit, so 0.62 W for 64 idle units against
0.63 W in release 2.1. The chip's power grid should be designed for 199.0 mW
a unit, the figure that the unit's own IR analysis and bump currents rest on.
Averaged over the workload, a forward NTT (3,281 cycles) costs about 347.0 nJ
and one coefficient of multiply-accumulate about 13.22 pJ (power table).

The gated figures depend on how often the workload accesses each macro. Over
the testbench's workload the limb banks have their chip enable high in 61.8%
of the cycles, the two twiddle banks of a lane group in 42.0% and 6.6%, and
the transpose macros in 22.1% (macro duty report of ``make checks-power``). A
macro draws about 0.13 mW plus 3.36 mW times its duty, so a workload with more
accesses draws more, up to about 3.49 mW for a macro clocked at every edge. A
unit whose 28 macros all saw every edge would draw about 183 mW (the
workload's 83.5 mW of logic, 28 x 3.49 mW and the 2.0 mW of the accounting),
which is still under the 199.0 mW of the IR analysis. Every SRAM figure rests
on the typical-only view and is an estimate.

Clocks
------

The unit builds its own trees from its ``clk`` and ``hclk`` pins. ``clk``
enters on the north edge at 157.896 um on M7 (release 2.1: 170.856 um), the
coefficient boundary nearest the middle, and ``hclk`` on the west edge at
230.024 um on M6. The table gives the insertion delay from each pin to the
unit's registers on the release layouts, in ps. The mean arrival is that of
the register that the port budgets count from, with the OCV derates, as the
header of the hand-off SDC of ``func`` gives it. The arrivals at the top's
own registers are the flow's timer on the release top with its extracted
parasitics, late at SS and FF (``make clock-segments-vpu_top
CLASS_STAGE=final``), and the typical corner was not read.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival, early / late
     - ``clk`` at the top's own registers, late: earliest / mean / latest
     - ``hclk`` mean arrival, early / late
   * - slow
     - 333.5 / 382.0
     - 376.1 / 381.8 / 385.8
     - 64.4 / 76.0
   * - typical
     - 245.1 / 279.6
     - not read
     - 46.2 / 54.1
   * - fast
     - 193.4 / 220.0
     - 215.4 / 219.9 / 229.6
     - 35.9 / 41.8

The sign-off's clock check on the same layout gives a mean ``clk`` arrival at
the top's registers of 357.4, 262.4 and 206.9 ps at slow, typical and fast,
17.4 ps of clock skew, 4.2 ps of port register skew and at most 25.0 ps of
clock slew at typical (whole run layout_top_r30). Release 2.1's check gave
361.6, 267.8 and 214.9 ps, 34.5, 12.1 and 19.2 ps (layout_top_r21), and its
header 336.5 / 386.3 ps at slow and 200.1 / 228.3 ps at fast for ``clk`` and
90.9 / 105.2 ps at slow for ``hclk``. The ``hclk`` tree is back at two
levels, where release 2.1 had three (run record Area recovery).

The partitions' clock pins are reached through their clock gates at 90.4 ps
(permute partition) and 162.4 to 163.0 ps (lane groups) late at SS, and at
51.7 and 92.6 to 98.6 ps at FF (release 2.1: 113.5 and 146.5 to 157.3 ps at
SS). The gates give the pins 13.1 to 20.0 ps of slew at SS, the lane groups'
15.9 to 20.0 ps, so ``u_group3`` is at the limit of the 20 ps that the
specification asks of the gates (release 2.1: 15.0 to 27.9 ps, the lane
groups' 21.1 to 27.9 ps). These figures are the clock segments of the
release top (``make clock-segments-vpu_top CLASS_STAGE=final``).

Inside the partitions the registers sit a further 158 to 222 ps (lane group)
and 211 to 290 ps (permute partition) behind the clock pin at the slow corner,
by the rising clock-tree-path arcs of their release views for 10 to 20 ps of
slew at the pin (release 2.1: 155 to 254 ps and 211 to 288 ps). The views
tabulate these arcs from 0 to 320 ps of slew at the pin, and the top's
Liberty view carries the same kind of arcs on ``clk`` and ``hclk``, so a
clock-tree tool that takes them as the pin's insertion delay balances the
unit correctly. The flow's timer on
the partitions' release layouts (``make partition-clocks``) clocks the
registers 211.7 to 236.7 ps after the pin in the lane group (mean 219.3 ps)
and 276.7 to 307.9 ps in the permute partition (mean 290.6 ps), late at SS
with the constraints' derate, and 131.1 and 178.2 ps on average at FF. Each
partition's pin arrival plus its mean insertion puts the five partitions'
register means within 1.3 ps of each other at SS (381.0 to 382.3 ps) and
6.2 ps at FF (223.7 to 229.9 ps). The top's own registers lie 0.2 ps after
the partitions' mean at SS and 8.0 ps before it at FF, within the 10 ps that
the specification allows. These are derived figures. Flat timing, which
times the partitions' own trees with both levels' parasitics and so with the
slew they get, passes.

By the sign-off's clock check the lane group's registers skew by 22.1 ps
(58.7 ps in release 2.1) and the permute partition's by 27.5 ps (28.5 ps),
and their port registers lie within 15.1 and 17.5 ps of the mean (36.1 and
14.7 ps), against the sign-off's limit of 40 ps (whole runs
layout_lane_group_r30 and layout_permute_r30).

The chip must bring ``clk`` to the pin at 157.896 um on the north edge, which
abuts the scratchpad. The scratchpad's pin row must leave that place free,
either as a gap of one pitch (0.576 um) in its own pins or as a feedthrough at
that offset, and the route must arrive on M7. A pin on the west edge was tried
and rejected. On the first release 3.0 top, from the channel between the lane
groups, the unit's registers were clocked at 674.0 ps late on average at SS at
the clock-tree stage, against 374.1 ps from the north, because every path from
the west edge crosses about 104 um of unbuffered wire (specification, Top
clock tree).

The 64 copies have identical trees, so the chip balances the arrival at their
64 ``clk`` pins, and separately at their 64 ``hclk`` pins, against each other
and against the scratchpad and the fabric. Because every port budget counts
from the mean register arrival, the scratchpad's registers must see ``clk``
at the unit's pin arrival plus the mean insertion (for example 382.0 ps later
at the slow corner, late), within whatever skew the chip takes out of the
400 ps on its own side. The same holds for the AHB-Lite master against the
``hclk`` mean arrival.

Clock gating
~~~~~~~~~~~~

The unit gates register groups that hold no live data for whole operations
or while it is idle, and every SRAM macro, through the kit's ICG cell. Each
logic gate opens on its enable, on the synchronous reset, and whenever
``scan_en`` is high, so scan shift and every reset see every edge, and capture
sees the gate's enable (in release 1.1 ``test_mode`` opened the gates as
well). Inside the partitions the port registers stay on the partition's
clock. From release 2.1 a gate in front of each partition's clock pin stops
the whole partition while the unit has no work.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Gates in the unit
     - Registers or macro
   * - partition (``u_group0_gate`` to ``u_group3_gate``,
       ``u_permute_gate``)
     - top
     - 5
     - every register, gate and macro of one partition
   * - lane pipeline (one per lane and one for the lane controls)
     - lane group
     - 12
     - the lanes up to the last multiplier stage, the lane control pipe and
       the local write-back register
   * - twiddle staging
     - lane group
     - 4
     - the twiddle table registers
   * - network, group side
     - permute partition
     - 1
     - network stages towards the lane groups
   * - network, transpose side
     - permute partition
     - 1
     - network stages towards the transpose buffer
   * - BIST controller
     - top
     - 1
     - every register of the BIST controller
   * - SRAM macro, one in each collar (``u_clock_gate``)
     - lane group, permute partition
     - 28
     - the macro's clock pin alone

An SRAM gate's enable is the collar's chip-enable pin register, the register
that drives the macro's ``ce_in`` pin, so the macro sees an edge exactly when
its chip enable is high at that edge, in functional operation and in BIST
alike. The gate is closed under reset, because the reset clears that
register at its first edge, and it is open whenever ``scan_en`` is high. The
collar's pin registers and its read register stay on the free clock. In the
layout each SRAM gate is an ``ICGx8DC`` placed beside the macro's clock pin,
which it drives alone. It is joined to the free tree one level above the leaf
buffer of the nearest register, so the macro's clock arrives a little ahead of
the registers around it. Release 1.3 joined it two levels up.

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Macro clock after the partition's clock pin
     - Macro skew
     - Lead on the mean of the macro's pin registers
   * - lane group
     - slow
     - 154.8 to 168.9 ps
     - 14.1 ps
     - 19.5 to 40.7 ps
   * - lane group
     - fast
     - 90.3 to 101.3 ps
     - 11.0 ps
     - 11.8 to 26.3 ps
   * - permute partition
     - slow
     - 204.5 to 216.6 ps
     - 12.0 ps
     - 37.2 to 45.2 ps
   * - permute partition
     - fast
     - 126.6 to 131.7 ps
     - 5.1 ps
     - 22.5 to 26.0 ps

The figures are from ``make checks`` (macro clocks at SS and at FF) on the
release layouts. In release 2.1 the macros led their pin
registers by 43.6 to 47.4 ps in the lane group and 35.6 to 49.3 ps in the
permute partition at the slow corner. A short lead leaves more setup on the
paths into the macros' pins at 800 ps, and the macros' 50 ps of input hold,
which counts at the fast corner, falls partly on hold cells at their pins.

The release netlists hold ten ICG instances in each lane group (four logic
gates and six SRAM gates), six in the permute partition (two and four) and
six in the top (the BIST controller's and the five partition gates), 52 in
the unit.

Power states
~~~~~~~~~~~~

The unit has two power states, and the ports see no difference between
them. It is active while a command is queued or running, while the permute
partition still offers stream words to the output stage, while a register
write is in the core and during a BIST run. It is idle 16 edges after the
last of these, when the five partition gates close (``part_clk_en`` low).
Only the top's own registers, its trees to the gates and the leakage draw
power then. The next command handshake, register write or BIST start opens
the gates for the following edge, ahead of the first edge that a partition
needs, so wake-up adds no cycle: every command time of Interface and of the
schedule holds from idle as it does back to back. ``cmd_idle`` keeps its
meaning and timing, and rises before the gates close. AHB-Lite reads,
including the BIST flags, work with the gates closed, since the register
file, the BIST controller's flags and the crossing are in the top. Each gate
is open while its partition's reset is asserted and while ``scan_en`` is
high. The specification's section Partition clock gating and the clock
network gives each case edge by edge.

Resets
------

The core reset ``rst_n`` and the fabric reset ``hresetn`` are independent.
Either can be asserted alone, at any time and in either order, and both need
``clk`` and ``hclk`` running while they are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion and release
   * - ``rst_n``
     - 16 ``clk`` cycles (12.8 ns)
     - asserted asynchronously and released at any time, because the unit
       synchronizes the release
   * - ``hresetn``
     - 4 ``hclk`` cycles (8 ns)
     - asserted and released in step with ``hclk``, as an AHB-Lite master
       delivers it, with no synchronizer in the unit, so its release must
       meet the AHB-Lite input budget

A core reset alone aborts every command and stream transfer, and afterwards
the prime, the twiddle table and the limb banks are undefined, so software
must send SET_PRIME, reload the twiddles and reload its limbs. The BIST
controller stops and its results clear. ``cmd_ready`` is low from the second
``clk`` edge after ``rst_n`` falls and, with ``test_mode`` low, a command is
taken no earlier than the sixth edge after it rises (the seventh if the
synchronizer resolves late).
The register port keeps running. A core register (0x000 to 0x01C) answers
ERROR from 10 ns after ``rst_n`` falls until 10 ns after it rises, and
normally from 16 ns after it rises. In between it may answer either way.
Other addresses answer OKAY throughout.

A fabric reset alone holds the AHB-Lite slave idle (``hreadyout`` high,
OKAY) and leaves the core running, so commands, streams and a BIST run go on.
A register write already taken by the core completes, and a read's result is
dropped. A transfer in the first cycle after ``hresetn`` rises is accepted.

Both resets together, or overlapping in any way, leave the unit as each alone
would. The exact edges are given in Interface (section Resets) and their
derivation in the specification (section Resets).

Port budgets
------------

Every budget counts from the mean arrival of its clock at the unit's
registers. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output
drives 10 fF. An input maximum of 400 ps means that the data may reach the pin
up to 400 ps after the unit's mean edge, and an output maximum of 400 ps
means that the outside needs the data that long before the next edge. Figures
are in ps. At 800 ps the unit's budgets keep the values of release 1.3
(specification, Speed grade), because the scratchpad's and the fabric's share
of each path does not shrink with the core clock. The 400 ps of the stream and
command ports is now half of the ``clk`` cycle on each side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input max / min
     - Output max / min
   * - ``cmd_valid``, ``cmd_data``, ``limb_in_valid``, ``limb_in_data``,
       ``limb_out_ready`` in, and ``cmd_ready``, ``cmd_idle``,
       ``limb_in_ready``, ``limb_out_valid``, ``limb_out_data`` out
     - ``clk``
     - every mode
     - 400 / 0
     - 400 / 0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` in, and ``hreadyout``, ``hrdata``, ``hresp``
       out
     - ``hclk``
     - every mode
     - 800 / 0
     - 800 / 0
   * - ``scan_en``, ``test_mode``, ``scan_in[47:0]`` in,
       ``scan_out[47:0]`` out
     - ``clk``
     - ``func``, ``mbist``
     - 100 / 0
     - 100 / 0
   * - the same
     - ``clk``
     - ``shift``
     - 2000 / 0
     - 2000 / 0
   * - ``scan_in[48]`` in, ``scan_out[48]`` out
     - ``hclk``
     - ``func``, ``mbist``
     - 100 / 0
     - 100 / 0
   * - the same
     - ``hclk``
     - ``shift``
     - 2000 / 0
     - 2000 / 0

The unit keeps little beyond these budgets. Its worst setup path at SS in
``func`` runs from ``limb_in_valid`` to its port register ``limb_in_q[48]``
with +16.8 ps (whole run layout_top_r30). Flat timing across both levels
leaves +19.7 ps, on a channel path from ``u_group1`` into the permute
partition (``make checks-flat``). In release 2.1 the worst was ``scan_in[28]``
into ``u_group3`` with +11.9 ps, and +5.5 ps flat. The chip must hold every
input to its budget.

``rst_n`` has no budget. Its paths into the reset synchronizer are bounded to
800 ps, and its hold and removal are not checked. The two clocks are
asynchronous, and the paths between them are bounded to 800 ps with hold cut.
These are the only exceptions in the hand-off SDC, each with its reason.

The committed constraints set each budget against the clock pin of the
register nearest the mean arrival. The hand-off SDC resolves that to plain
figures, with the late arrival at the slow corner for the maximum (setup) and
the early arrival at the fast corner for the minimum (hold). On the release
layouts the ``clk`` inputs get a maximum input delay of 400 + 382.010 =
782.010 ps and a minimum of 0 + 193.445 ps, and the outputs 17.990 and
-193.445 ps (786.315, 200.132, 13.685 and -200.132 ps in release 2.1). The
``hclk`` inputs get 800 + 75.985 = 875.985 ps and 0 + 35.916 ps, and the
outputs 724.015 and -35.916 ps. The figures are exact only at those corners.
The header of each SDC states how far off they are elsewhere.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at fast (inputs pessimistic, outputs optimistic)
     - Hold at slow (inputs pessimistic, outputs optimistic)
   * - ``clk``
     - 162.0 ps (release 2.1: 158.0 ps)
     - 140.0 ps (136.4 ps)
   * - ``hclk``
     - 34.2 ps (43.1 ps)
     - 28.5 ps (36.6 ps)

Time setup with the SDC at the slow corner and hold at the fast one, or put
the other corner's arrival from the SDC header into each figure. A reading of
hold at the slow corner with the hold-resolved figures is wrong by the
140.0 ps above. On the release layouts such a reading gives -93.9 ps at the
top (hand-off check), where the sign-off's own hold at
every corner is at least +16.9 ps (run layout_top_r30).

The budgets of the partitions' ports matter only to a flow that times the unit
flat. They were derived again for 800 ps, and ``budgets.rst`` gives the
derivation and ``budgets.csv`` every port. Every output keeps its data until
35 ps after the partition's mean edge, and every input except the scan ports
tolerates a change from 8 ps after it (the scan ports from 27 ps before it).

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input max
     - Output max
     - Release 1.3 input / output max (889 ps)
     - Reason
   * - channel (``xfer_in_*``, ``xfer_out_*``, ``g0_in_*`` to ``g3_out_*``)
     - 300
     - 531
     - 300 / 620
     - The sender keeps its 242 ps because the permute partition's outer
       group registers stand up to 150 um from their pins. The receiver's
       register sits beside its pin, so it gives up the whole 89 ps.
   * - ``seq_*``, ``bist_*``, the permute partition's ``limb_in_*`` and
       ``limb_out_*``
     - 400
     - 400
     - 450 / 450
     - half the cycle on each side
   * - ``rst_n``
     - 300
     - none
     - 450 / none
     - It reaches every reset register and clock gate of a partition, up to
       150 um from its pin. At 400 ps the permute partition's path to its
       group-side gate missed by 20 ps, so the partition keeps 473 ps.
   * - ``scan_*``, ``test_mode``
     - 400, 2000 in ``shift``
     - 400, 2000 in ``shift``
     - 450 / 450
     - timed like the control ports outside ``shift``

The channel budgets assume that the partitions' mean clock arrivals lie
within 12 ps of each other. On the release layouts they lie within 1.3 ps at
SS and 6.2 ps at FF, the permute partition latest at FF (see `Clocks`_),
because a trim buffer in front of each partition gate is sized on the
extracted wires (specification, Trim buffers). In release 2.1 they spread by
26.5 and 14.3 ps. Flat timing across both levels times the channel paths
themselves and passes with +19.7 ps of setup at SS and +9.5 ps of hold at FF
(``make checks-flat``).

Memory BIST
-----------

The BIST controller runs March C- at speed on ``clk`` over all 28 macros, one
BIST group at a time. A run is started and read over AHB-Lite, with both
resets released and the unit idle.

#. Read ``STATUS`` until bit 0 (``cmd_idle``) is 1. Send no command from
   then until step 3 ends, because a start that meets a command is ignored.
   Commands that come later wait while BIST runs.
#. Write 1 to ``BIST_CTRL`` bit 0.
#. Poll ``BIST_STATUS`` until bit 1 (done) is 1 and bit 0 (busy) is 0.
#. Read ``BIST_FAIL``. Bit n is the flag of the macro in the row of
   ``bist_groups.csv`` whose ``flag_bit`` is n.
#. Reload the prime, the twiddles and the limbs, because March C- overwrites
   every word.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``cmd_idle``, [1] BIST busy
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - [0] start, ignored unless ``cmd_idle`` is high and no run is active
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done (cleared when a run starts), [2] any fail
   * - 0x018
     - ``BIST_FAIL``
     - RO
     - [27:0] sticky per-macro fail flags, cleared at the start of a run and
       by a core reset
   * - 0x01C
     - ``BIST_CYCLES``
     - RO
     - ``clk`` cycles of the run, counting from 0 while it is active and
       10,252 after it

A run takes 4 + 4 x 2,560 + 8 = 10,252 ``clk`` cycles (8.20 us at 800 ps),
which ``BIST_CYCLES`` gives, against the specification's limit of 12,000. The
testbench counts 10,261 cycles from the start write to done (whole run
layout_top_r30). That is one more than at 889 ps, because the start write's
crossing from ``hclk`` takes one more ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - BIST group
     - Macros
     - ``BIST_FAIL`` bits
     - Macro power while active, specification's figures at 1.25 GHz
     - Macro power while active, kit's model with gates
   * - 0
     - limb banks of ``u_group0`` and ``u_group1`` (8 x 256x64)
     - 0 to 3, 6 to 9
     - 17.8 mW
     - 27.9 mW
   * - 1
     - limb banks of ``u_group2`` and ``u_group3`` (8 x 256x64)
     - 12 to 15, 18 to 21
     - 17.8 mW
     - 27.9 mW
   * - 2
     - twiddle banks of all four lane groups (8 x 256x64)
     - 4, 5, 10, 11, 16, 17, 22, 23
     - 17.8 mW
     - 27.9 mW
   * - 3
     - transpose macros of ``u_permute`` (4 x 256x128)
     - 24 to 27
     - 15.6 mW
     - 16.0 mW

The specification's figures are 2.22 mW for each 256x64 macro and 3.89 mW
for each 256x128 macro, as in the IR analysis. The last column is the model's
3.49 mW for a macro clocked at every edge at 1.25 GHz, with the 0.5 mW of the
accounting on each 256x128 macro. With the gates, the macros of the groups
that are not running see no edge and draw only their leakage. The partition
gates stay open for the whole run, because the controller's busy term holds
them. Over a whole March C- run the unit draws 58.9 mW, 29.2 mW of it in the
SRAMs, against the release's bound of 29.9 mW for the SRAMs (power run
``mbist`` of ``make checks-power``). Each macro has its chip enable high in
24.9% of the run's cycles, about one group in four.

No more than eight macros of a unit are active at once, because all 64 units
are tested together on the probe card's supply. The controller enforces this
within each unit, so a chip that starts every unit at once has at most 512
macros active, 1.14 W of macro power by the specification's figures and
1.79 W by the kit's model. Over the whole run the 64 units draw 3.77 W. While
one of the groups of eight 256x64 macros runs, a unit's SRAMs draw about
32.5 mW (the active group, the leakage of the 20 others and the accounting's
2.0 mW) and its logic about 29.7 mW, so the probe card's supply should take
about 4.0 W (5.7 A at 0.7 V) for the 64 units, as in release 2.1. These
figures are estimates from the typical-only SRAM view at the typical corner.

Scan
----

The unit has 49 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains never mix the two clocks, and the flops are the kit's mux-D scan flops
without asynchronous reset. Chain lengths are those of the release layouts.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains through
     - Clock
     - Flops per chain
   * - ``[7:0]``, ``[15:8]``, ``[23:16]``, ``[31:24]``
     - ``u_group0`` to ``u_group3``, eight each
     - ``clk``
     - 399 or 400
   * - ``[43:32]``
     - ``u_permute``
     - ``clk``
     - 503 or 504
   * - ``[47:44]``
     - the top's own flops
     - ``clk``
     - 401 or 402
   * - ``[48]``
     - the top's own flops
     - ``hclk``
     - 51

In scan test ``test_mode`` is held high throughout. It bypasses the reset
synchronizer, so that ``rst_n`` acts directly and the tester holds it still
while shifting. ``scan_en`` high selects shift and opens every clock gate, the
five partition gates and the 28 SRAM gates included, so every partition and
every macro sees every shift edge. The macros' ``ce_in`` and ``we_in`` pins
then come from the collars' pin registers as those shift, as in release 1.2,
so the macros are read and written with whatever the chains carry. Both clocks shift at 10 ns, so the longest chain (504 flops) loads in
5.04 us. All 49 chains (20,481 flops) were flushed by the scan shift
simulation on the release layouts, with 16,759 bits checked at the scan
outputs and none wrong (``make checks`` in the release run
make-signoff-9bff3a5).

``scan_en`` low selects capture. A logic clock gate then passes the capture
edge only where its enable or its reset term is 1, so capture observes the
logic that opens the gates. Release 1.1 kept every gate open in capture. The
reset term comes from the top's reset registers, which are scan flops:
``top_q`` for the BIST gate, ``group_q`` for the lane groups' gates and
``permute_q`` for the permute partition's. A pattern that loads a 0 there
opens the partition's gates, and one that loads a 1 leaves them to their
enables. A partition gate follows ``part_clk_en``, also a scan flop of the
top, or its partition's reset register, so a pattern decides whether each
partition sees the capture edge at all. An SRAM gate in capture follows its
collar's chip-enable register, which is a scan flop, so the macro sees the
capture edge only where the pattern loaded a 1 into that register. ATPG therefore needs the ICG cells
modelled as latch-based gates with ``SE`` from ``scan_en``, not as buffers.

The capture check loads the unit's routed netlists through all 49 chains,
takes one ``clk`` edge with ``scan_en`` low (``hclk`` held low at that edge),
and unloads, with five patterns. Four differ in density and the fifth loads
the partition gates closed with every gate inside them open, so that a
partition gate stuck at 1 clocks the whole partition. The check forces each of
the 24 logic gates' enable pins, the five partition gates' among them, to 0
and to 1 in turn and compares 18,433 bits per unload. The 28 SRAM gates are
named but not forced, and the 2,048 collar flops that take SRAM read data are
left out of the comparison, because their contents depend on the macros. On
the release layouts every one of the 48 faults changed the unloaded bits. Its
bad input is the same netlists with every logic gate's ``SE`` held at 1
through capture, which is what release 1.1 did, and there it detected none of
the 48 and failed, as it must (``make checks``, ``checks-capture`` and
``checks-capture-release``, in the release run make-signoff-9bff3a5).

``scan_en`` is held constant in every timing mode, so its switch between shift
and capture is timed only by the record ``make checks-scan-en-timing``, at the
shift clock, SS and FF, with ``test_mode`` at 1, from the unit's pin to every
scan flop's select pin and every clock gate's test enable. On the release
layouts every path meets at the 0 ns minimum of the port budget, and at the
unit's pin ``scan_en`` must change no earlier than 217.6 ps after a rising
edge of ``clk`` and settle 1589.7 ps before the next (-154.6 ps and
847.8 ps against ``hclk``), by ``make checks-scan-en-timing`` in the release
run make-signoff-9bff3a5. Release 2.1 asked for 238.9 and 2025.7 ps against
``clk`` and -54.1 and 769.3 ps against ``hclk``. The scan flops bind both
ends, the top's own at the change and the permute partition's at the
settling. The gates' test enables, the SRAM gates' and the partition gates'
among them, have at least 268.7 ps of hold at FF and 6.25 ns of setup at SS
in the flat sessions. The layout flow times ``scan_en`` at the shift period
instead of the core clock, so repair does not speed up its buffer tree, and
the settling time is far longer than the 240.0 ps that release 1.3 asked
for. A tester that switches ``scan_en`` a quarter of the shift period after
a clock edge still keeps more than 2 ns on either side.

Estimates and open items
------------------------

The kit's SRAM macros have typical-only timing views (0.7 V, 25 C). The
constraints derate them by 10% at every corner, and every SRAM arc in the
unit's slow and fast views rests on them, so those arcs and the SRAM path
margins are estimates. On the release layouts the functional SRAM paths keep
at least 500.7 ps (read side) and 297.5 ps (pin side, gate enables included)
of setup in the lane group and 481.1 and 282.3 ps in the permute partition,
against the specification's 45 ps (``make checks``, SRAM paths). Release 2.1
kept 524.8 and 340.5 ps in the lane group and 489.1 and 120.3 ps in the
permute partition, whose worst pin path was then an address of ``u_xpose1``
with two inverters of hold padding. The permute partition's worst is now at
``u_xpose3``. The SRAMs' power is the internal power and leakage of the
typical view at the edges that pass each macro's gate, with 0.5 mW added to
each 256x128 macro, and the IR analysis adds the specification's figures
scaled to 1.25 GHz on top of that, so the power and IR figures above are
estimates too. The activity of every
power run comes from a simulation without cell delays, so glitch power is left
out. The GDS holds no SRAM layout.

These items are open at hand-off:

* The hand-off SDC resolves each budget at one corner, setup at slow and hold
  at fast, and states how far off it is at the others.
* The trims balance the partitions' mean clock arrivals at SS, where they
  lie within 1.3 ps. At FF they spread by 6.2 ps, within the 12 ps that the
  channel budgets assume, and the top's own registers are clocked 8.0 ps
  before the partitions' mean, within the 10 ps that the specification
  allows (see `Clocks`_). Flat timing holds every path with +19.7 ps of
  setup at SS and +9.5 ps of hold at FF, the thinnest hold margin of the
  unit.
* The lower lane groups' clock pins see 19.7 and 20.0 ps of slew at SS, at
  the limit of the 20 ps that the specification asks of the partition gates.
  The wire from the gate to the pin sets it. The views' clock arcs are
  tabulated up to 320 ps of slew, and flat timing times the partitions' trees
  with the slew they get.
* The chip's clock must reach ``clk`` in the middle of the north edge, which
  abuts the scratchpad, and the scratchpad's pin order must leave its slot
  (see `Placement and pins`_). The west pin was compared on the first
  release 3.0 top, at the clock tree stage, and not again on the release
  outline.
* No output of the unit depends on the 16-edge hold-off of the partition
  gates, nor on four of their wake terms (the command handshake, the permute
  partition's stream-out valid, the register write and the BIST start). With
  any one of them removed, or the hold-off cut to one edge, every output still
  matches. They give the gates an edge of margin on each way in, and only the
  edge counts of the gating bench hold them (``tests/bench/run_gating.sh``).
* An SRAM gate's enable stuck at 1 clocks its macro at every edge with the
  chip enable low. Results and BIST flags are unchanged and only power rises,
  by up to 3.36 mW a macro at 1.25 GHz, so no functional test, BIST run or
  scan pattern sees it. ``tests/unit/run_mbist.sh`` lists it for each of the
  28 collars. Mutants 5 and 91 of the permute partition's draw, which hold a
  transpose collar's gate enable or chip-enable register at 1, survive for
  that reason (whole run layout_permute_r30).
* The capture check forces the enable of each of the 24 logic gates and shows
  that capture sees it. It is no ATPG run. It leaves out the 28 SRAM gates,
  whose faults show only in the macros' read data, and the 2,048 collar flops
  that take SRAM read data (64 for each 256x64 and 128 for each 256x128
  macro). A gate enable stuck at 0 is caught by March C-, which flags that
  macro.
* The static IR analysis reads the workload's average activity, so the
  model's part of a macro's current follows its duty. The 2.22 mW that the
  analysis adds to each 256x64 macro covers a limb bank that a sustained NTT
  clocks at every edge. It does not cover a twiddle bank of low duty that an
  NTT reads at every edge, which then draws up to 0.9 mW more than the static
  figure. No IR analysis is run on an NTT window.
* The power margins over the workload and March C- are thin. The unit draws
  132.20 mW over the workload against the bound of 132.5 mW, 0.30 mW under
  it, and each 0.1 mW more in a lane group costs 0.4 mW in the unit. The
  SRAMs draw 29.19 mW over a March C- run against 29.9 mW, 0.71 mW under it
  (power runs of the partitions, whose SRAMs are all of the unit's).
  The idle unit draws 9.62 mW against 15 mW (power table of ``make
  checks-power``). All of these rest on the typical-only SRAM view and are
  estimates.
* Four mutants survive at the top's draw (whole run layout_top_r30, on the
  RTL of release 2.1). 15 holds ``cmd_ready`` at 1 in the handshake wake
  term, which adds an edge only where the sequencer already holds the gates
  open. 96 is a lane group gate's reset term, whose registers are loaded
  before any use. 103 holds a bit of the hold-off count at 0, so the gates
  never close, and 108 changes a lane group's lane count. The gating bench
  catches 103 and 108, but it drives two copies of the unit and forces
  inside one, so the sign-off does not count it.
* In the lane group's draw, 110 holds a collar's reset at 1 in the logic of
  ``u_twiddle1``'s chip-enable register and survives (whole run
  layout_lane_group_r30). The register loads at every edge, so the reset
  matters only for its first edge, and no proof shows that it changes
  nothing.
* In the permute partition's draw, run with the BIST-isolation testbench,
  besides 5 and 91 above, 1 (``seq_galois[0]`` in the Galois register's
  reset branch) and 93 (the automorphism's column step) survive (whole run
  layout_permute_r30). Property proofs show that neither changes an output
  under the specified sequencer bus, but the sign-off's own proof knows no
  bus rules and counts them. That testbench catches mutant 108 only by a
  drain during BIST mode, which the sequencer never issues, and by the macro
  model's undefined read data after a cycle without chip enable.
* The top's IR analysis draws each partition's current at one point in its
  middle, so the top's share at a partition is its drop at that point. No
  current-density limit is judged, since the kit states none.
* No item is pending in the sign-off's list of misses.
