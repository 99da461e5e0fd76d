Integration notes
=================

The vector unit ``vpu_top`` is placed 64 times on the chip, in the cluster
columns, each copy with its north edge against the cluster scratchpad. It is a
hard macro with one clock for its datapath (``clk``, 1.125 GHz), one for its
register port (``hclk``, 500 MHz, asynchronous to ``clk``), and a power mesh on
M8 and M9 that the chip feeds from its bumps. This page lists what the chip
integrator receives and what the unit expects at its boundary. The design is
described in the `Specification <plan.rst>`__, and what is seen at the ports
and registers in `Interface <interface.rst>`__.

Hand-off views
--------------

Each level is delivered with the same set of views. The lane group and the
permute partition are delivered too, because the top's netlist and SPEF refer
to them and flat timing needs them.

.. list-table::
   :header-rows: 1

   * - View
     - ``vpu_top``
     - ``vpu_lane_group``
     - ``vpu_permute``
   * - GDS, merged with the kit's standard cells
     - yes
     - yes
     - yes
   * - LEF abstract (outline, pins, obstructions, supply pins)
     - yes, supply on M9
     - yes, supply on M6
     - yes, supply on M6
   * - Liberty timing model at the slow, typical and fast corners
     - yes
     - yes
     - yes
   * - final netlist (Verilog)
     - yes, partitions as instances
     - yes
     - yes
   * - SPEF, one extraction for the slow and the fast corner
     - yes
     - yes
     - yes
   * - SDC for ``func``, ``mbist`` and ``shift`` (one file a level, the
       mode chosen by ``SIGNOFF_MODE``)
     - yes
     - yes
     - yes
   * - pin-order file of the north edge
     - yes
     -
     -
   * - BIST group map (``handoff/bist_groups.csv``)
     - yes
     -
     -

Every view is a product of the build from a clean checkout, and GDS,
netlists, SPEF and Liberty are never committed. The flow now routes every
level and writes its DEF, netlist, SPEF and GDS, and it writes each
partition's abstract and its Liberty views at the three corners from the
routed database. The top's own abstract and Liberty views are not written
yet, and no make target collects the hand-off set. The kit has one set of
extraction rules, so one SPEF serves both corners. The SDC of the hand-off is
the level's constraint file in ``flow/constraints``. The ``final.sdc`` that
the flow writes beside the database holds the implementation's constraints,
in which ``scan_en`` and ``test_mode`` are left free, and is not meant for
sign-off. Until sign-off passes at every level the README says so, and every
figure in these views is preliminary.

The kit's SRAM macros have an abstract and a typical-only timing view but no
layout. The GDS therefore holds each of them as a cell of its own name without
shapes, to be filled with the real memory at chip assembly. The unit's Liberty
models at the slow and fast corners use the macros' typical figures (derated
by 10% in the constraints), so every SRAM-bound arc in them is an estimate.

Placement of the unit
---------------------

The unit is a 3:2 rectangle with its long edge north. Its outline is sized
from the synthesis and fixed at RTL freeze (see the specification, section
Floorplan). From the current synthesis it is 374.544 x 250.020 um.

* Place the unit in orientation R0, with the north edge abutting the
  scratchpad's pin edge. A mirrored copy (MY) is allowed only where the
  scratchpad's pin order is mirrored as well, because MY reverses the north
  pin order.
* The unit routes signals on M1 to M7 and uses M8 and M9 for its own power
  mesh. Chip signals must not be routed over the unit.
* The west edge carries AHB-Lite, the clocks, the resets and the test ports.
  The east and south edges carry no pins.

Pin order
---------

The north edge carries 583 pins: the command port, then the stream
handshakes, then the limb bits in the scratchpad's coefficient-major order, so
that each of the eight coefficients of a beat has its input and output bits
side by side.

.. list-table::
   :header-rows: 1

   * - Order from west to east
     - Pins
   * - 1
     - ``cmd_*`` bits, in the order of the top's port list
   * - 2
     - ``limb_in_valid``, ``limb_in_ready``, ``limb_out_valid``,
       ``limb_out_ready``, in the order of the port list
   * - 3, for coefficient c = 0 to 7
     - ``limb_in_data[32c]`` to ``limb_in_data[32c+31]``, then
       ``limb_out_data[32c]`` to ``limb_out_data[32c+31]``

The pin-order file ``flow/pins/vpu_top.pins`` is the exact list, one pin bit a
line with its edge, layer and offset, generated from the RTL port list and the
floorplan settings by ``flow/pins/generate.py``. The pins are centred on the
north edge and alternate between two layers. The limb bits arrive in an order
that does not match the lane placement, and the stream registers in the strip
under the north edge absorb that. The west-edge pins share the two stretches
of that edge that no partition covers, the strip and the channel between the
lane groups.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Expected at the boundary
   * - ``clk``
     - 889 ps period in ``func`` and ``mbist``, 10 ns in ``shift``; the unit
       builds its own tree from the west-edge pin
   * - ``hclk``
     - 2.0 ns period in ``func`` and ``mbist``, 10 ns in ``shift``;
       asynchronous to ``clk``
   * - ``rst_n``
     - asserted asynchronously, held low for at least 16 ``clk`` cycles with
       ``clk`` and ``hclk`` running; released at any time, the unit
       synchronizes the release
   * - ``hresetn``
     - asserted and released in step with ``hclk`` (the AHB-Lite master's
       reset), held low for at least 4 ``hclk`` cycles; not synchronized
       again, so its release must meet the recovery and removal checks at the
       unit's registers
   * - ``test_mode``
     - static; high only in scan test
   * - ``scan_en``
     - high during shift, timed on ``clk``

The two resets are independent, and either can be asserted alone. The unit's
behaviour under each, and the reasons for the lengths, are in the
specification, section Resets. In short, a core reset aborts every command and
stream transfer and leaves the banks, the twiddles and the prime undefined,
while the register port answers ERROR until it ends. A fabric reset leaves the
core running.

The port budgets are counted from the mean clock arrival at the unit's port
registers. Every signal port is driven and loaded as the sign-off limits state
(a ``BUFx2_ASAP7_75t_R`` driver and 10 fF).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cmd_*``, ``limb_in_*``, ``limb_out_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - AHB-Lite
     - ``hclk``
     - 800 ps
     - 800 ps
   * - ``scan_in*``, ``scan_out*``, ``scan_en``, ``test_mode`` in ``func``
       and ``mbist`` (held still by the tester)
     - ``clk``, ``hclk`` for bit 48
     - 100 ps
     - 100 ps
   * - the same in ``shift``
     - ``clk``, ``hclk`` for bit 48
     - 2.0 ns
     - 2.0 ns

Power and the bump map
----------------------

The unit's supply is VDD and VSS on its M9 straps, joined to an M8 mesh, to M7
straps over each partition and to the partitions' M6 pins. The static IR-drop
limit of 3% per rail is shared between the levels: 0.5% inside each partition
and 2.5% in the top, measured from the bumps.

The top's IR analysis is fed from the following bump map. The chip's real map
must be at least as dense for each net, or the unit's 2.5% share has to be
checked again.

* Bumps lie on a 40 um grid aligned with the unit's lower-left corner, the
  first at (20, 20) um, and every grid point inside the outline with at least
  20 um to spare on each side holds one.
* The columns alternate between the nets: VDD at x = 20, 100, 180 um and so
  on, VSS at x = 60, 140, 220 um and so on. Each net thus has a bump every 80
  um along a row and every 40 um along a column.
* Each bump is a pad-sized source of 10 x 10 um on the M9 strap of its own
  net that runs under it. The top's M9 straps are placed on these columns
  (``bump_first`` and ``bump_pitch`` in ``flow/floorplan/vpu_top.tcl``).

For an outline of 374.544 x 250.020 um this gives nine columns of six
bumps, 30 for VDD and 24 for VSS.
Each 256x64 macro counts 2.0 mW and each 256x128 macro 3.5 mW at 1.125 GHz in
the IR analysis, 62 mW for the 28 macros of one unit.

Memory BIST
-----------

The BIST controller runs March C- on all 28 macros, one BIST group at a time,
so that no more than eight macros of a unit are active at once. All 64 units
may run together on the probe card's supply. A run is started and read over
AHB-Lite (register map in `Interface <interface.rst>`__): write 1 to
``BIST_CTRL`` bit 0 while ``STATUS`` bit 0 (``cmd_idle``) is high, poll
``BIST_STATUS`` until done, then read ``BIST_FAIL``. The run length is
derived in the specification (section Collars and memory BIST) and is well
inside its limit of 12,000 cycles. ``BIST_CYCLES`` gives the count of the last
run.

The map of fail flags to macros is ``handoff/bist_groups.csv``, generated by
``handoff/generate_bist_map.py``. Each row gives the macro's instance path
below ``vpu_top`` (RTL names, dot-separated), its macro, its BIST group and
its bit in ``BIST_FAIL``.

.. list-table::
   :header-rows: 1

   * - BIST group
     - Macros
     - ``BIST_FAIL`` bits
   * - 0
     - ``u_group0`` and ``u_group1``, ``u_bank0`` to ``u_bank3``
     - 0 to 3, 6 to 9
   * - 1
     - ``u_group2`` and ``u_group3``, ``u_bank0`` to ``u_bank3``
     - 12 to 15, 18 to 21
   * - 2
     - ``u_twiddle0`` and ``u_twiddle1`` of all four lane groups
     - 4, 5, 10, 11, 16, 17, 22, 23
   * - 3
     - ``u_permute``, ``u_xpose0`` to ``u_xpose3``
     - 24 to 27

Scan
----

The unit has 49 scan chains, each from a ``scan_in`` port to the
``scan_out`` port of the same index. Bits 0 to 31 pass through the four lane
groups, eight chains each in instance order, bits 32 to 43 through the
permute partition's twelve chains, bits 44 to 47 hold the top's own ``clk``
flops and bit 48 its ``hclk`` flops. No chain may hold more than 700 flops.
In the latest placements the permute partition's chains hold 503 or 504
flops, the lane groups' 399, and the top's own at most 336 on ``clk`` and 51
on ``hclk`` (run record Scan chains of the permute partition, and the
specification, section Crossings, clock gates and scan).

Chains never mix ``clk`` and ``hclk``. In scan test ``test_mode`` is held
high, which opens every clock gate and takes the core reset straight from
the ``rst_n`` pin, and ``scan_en`` selects shift. Both clocks shift at 10 ns.
