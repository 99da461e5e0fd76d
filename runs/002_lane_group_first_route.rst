First route of the lane group
=============================

2c8bfa6 added the clock tree, global and detailed route, ECO and finish
stages and the GDS merge, and the lane group was the first level taken
through them. We signed off its routed database twice. The first run held
only timing, clocks and the electrical checks (the figures that 2c8bfa6
quotes). The second was the whole sign-off of the routed database and GDS
that the committed stages wrote.

Timing held once the tree was built and the wires extracted. After the
clock tree the stages repair against the propagated clocks at both corners,
aiming 15 ps past zero for setup and 10 ps for hold, and again after routing
with 5 ps. Setup at SS went from the placed estimate of +10.3 ps to
+27.2 ps, and the worst path is still inside the Montgomery multiplier
(``a_1`` to ``product_sum_2``). Hold at FF came out at +9.9 ps, on a scan
path between two lane output registers. Detailed routing ended with no
violation, and the GDS merged with the kit's cells and with the SRAMs as
empty cells of their own names.

The first run failed the electrical check on 60 ports that met logic with
no buffer between (``port_buffers``). The committed stages put a buffer on
every port (``buffer_ports`` in ``flow/scripts/repair.tcl``), and the whole
sign-off found none.

Report lines
------------

Timing-only sign-off of the first routed database:

.. code-block:: text

   pass setup/func/SS : 0.027211 ns (at least 0), u_lane0.u_mont_mul.a_1[3]$_DFF_P_/QN to u_lane0.u_mont_mul.product_sum_2[30]$_DFF_P_/D
   pass hold/func/FF : 0.009858 ns (at least 0), u_lane1.out_a[13]$_DFF_P_/QN to u_lane1.out_a[9]$_DFF_P_/SI
   fail port_buffers : 60 ports meet logic with no buffer or pad between: bist_clear, bist_enable[0], bist_enable[1], bist_mode, bist_valid and 55 more

Whole sign-off of the routed database and GDS:

.. code-block:: text

   pass setup/func/SS : 0.039029 ns (at least 0), u_lane0.u_mont_mul.a_1[5]$_DFF_P_/QN to u_lane0.u_mont_mul.product_sum_2[30]$_DFF_P_/D
   pass hold/func/FF : 0.009553 ns (at least 0), u_lane0.u_mont_mul.a_1[22]$_DFF_P_/QN to u_lane0.u_mont_mul.b_1[0]$_DFF_P_/SI
   pass rules 0 violations
   pass opens 0 of 29710 signal nets open
   pass slew/func/TT : 59.058 ps (at most 60), u_bank2.pin_ce_q$_SDFF_PP0_/CLK; 0 of 3192 pins over
   pass port_skew/func/SS/clk : 0.031212 ns (at most 0.04445), u_bank2.pin_ce_q$_SDFF_PP0_/CLK at 0.2274, mean 0.1962; 0 of 372 port registers over
   fail drop/VDD : 0.69357 % (at most 0.5), 4.85 mV at _25990_ (18.441, 49.41)

Results
-------

.. list-table::
   :header-rows: 1

   * - ``vpu_lane_group``
     - Placed (run record First placement of the three levels)
     - Routed, timing-only sign-off
     - Routed, whole sign-off
   * - setup, SS
     - +10.3 ps (ideal clocks, estimated wires)
     - +27.2 ps
     - +39.0 ps
   * - hold, FF
     - not judged
     - +9.9 ps
     - +9.6 ps
   * - clock skew, SS
     -
     - 30.8 ps
     - 39.6 ps
   * - routing violations
     -
     - 0
     - 0
   * - cells and macros (um2)
     - 7,616
     -
     - 7,834 (56.96%)
   * - static IR drop
     -
     - not run
     - 0.69%, over 0.5%

Failed or not checked
---------------------

The whole sign-off failed, on these items:

* IR drop at 0.69% on both rails against the partition's share of 0.5%. This
  led to the M5 straps of f1871bf (run record Supply straps of the
  partitions).
* The testbench's ``automorph`` run, and the coverage and mutant runs that
  need a passing bench, on the command cycle counts of the time (run record
  Command cycle counts).
* The gate-level ``ahb`` run with a stuck bit in ``u_group2.u_twiddle1``. Its
  log has no ``SRAM fault`` line for that macro, so the bit was never planted
  in the lane group's netlist, whose macro instances carry flattened names.
  The bench missed the fault, not the design. e14ce10 makes the SRAM models
  match a stuck-bit path by its instance names in order, for this case, but
  the gate-level fault runs of the next whole sign-off (run record Supply
  straps of the partitions) were built before that commit was made and
  still failed in the same way, so the change is not yet shown to work.
* ``test_mode`` is an unread input of the lane group, and the configuration
  does not list it.
* ``runs/signoff.csv`` had no row for the level.

DRC ran its deck on 36 of the die's 156 windows, and 13,782 markers in 11
rules that stock blocks also break were not judged. LVS traced the metal to
the cells' pins but extracted no devices, because the kit has no LVS deck.
The SRAMs are black boxes in both, and every path through them rests on the
typical-only view, so the slacks are estimates. Clock slew at TT is 59.1 ps
against a limit of 60 ps, with less than 1 ps to spare. One set of RC rules
serves the slow and the fast corner.
