Hand-off netlist hold paths on release 1.2
==========================================

Every level's netlist item reported a negative hold figure in release 1.2's
run make-signoff-433c28f, while the sign-off's own hold is positive at every
level. The integration notes explained only the top's. The netlist item now
names the worst hold path of each level and mode with the parts of its slack,
and we ran the hand-off check again on that release's views to read them::

    make checks-handoff HANDOFF_CHECK_VIEWS=<release 1.2 build>/handoff \
      HANDOFF_CHECK_LAYOUT_DIR=<release 1.2 build>/eco HANDOFF_CHECK_OUT=build/handoff_check/run

It passed 25 of 25 items in 3 minutes 47 seconds, with the same setup and hold
figures as the release run. Three of its lines::

    Hand-off netlist vpu_lane_group func: ... hold -37.97 ps (worst hold from seq_rd_op[2] to
      rd_op_q[2]$_SDFF_PP0_/D: input delay 124.38, data path 65.43, capture clock 217.32, ...
    Hand-off netlist vpu_permute func: ... hold -69.89 ps (worst hold from g2_in_data[125] to
      group_in_q[11][29]$_DFF_P_/D: input delay 168.05, data path 58.96, capture clock 291.54, ...
    Hand-off netlist vpu_top func: ... hold -92.74 ps (worst hold from limb_in_valid to
      u_sequencer.prime_k_q[11]$_DFFE_PP_/D: input delay 249.28, data path 141.92, capture clock 470.43, ...

Cause
-----

Each worst hold path runs from a data input to a register of the same level.
The hand-off SDC resolves every ``-min`` budget with the reference register's
early arrival at the fast corner, and the item times at the slow corner, where
the capture clock arrives later. The path then reads too little slack by the
difference of the two early arrivals, which each SDC states in its header
(76.08 ps in the lane group's ``func``, 97.73 ps in the permute partition's,
159.17 ps at the top). No path to or from a macro and no scan port is among
them.

To confirm it we ran the netlist session alone on the same views, at the fast
corner with the SDC as written and at the slow corner with the slow early
arrival put into every ``-min`` figure (an edited copy of each SDC in the build
folder). Every mode then reads a positive worst hold, on a scan path between
two registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold as reported (slow, ``func``)
     - Fast, SDC as written
     - Slow, slow arrivals
   * - lane group
     - -37.97
     - +12.31
     - +30.79
   * - permute partition
     - -69.89
     - +10.11
     - +26.09
   * - top
     - -92.74
     - +22.26
     - +55.87

The figures are not negative in the chip's own timing, so no design change
follows. The integration notes (section Hand-off check) now give the table of
paths and reasons, and what the integrator must time. We did not change the
item's verdict, which judges completeness and not slack, nor the way the
hand-off SDC resolves the budgets. The sign-off's own hold figures were not
read again here.
