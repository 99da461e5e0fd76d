Port flops at a core reset
==========================

The specification's reset table has ``cmd_ready``, ``limb_in_ready`` and
``limb_out_valid`` low from the cycle after E2, so that the last transfer can
happen at E2 and none at E3, the edge that clears the command queue and the
sequencer. The top-level testbench only checked the ports from the cycle
after E3, so it could not see a transfer at E3. A probe at 06ec744 had
already shown ``cmd_ready`` still high in the cycle before E3.

``tests/unit/run_reset_ports.sh`` was written to check the table's edges. It
offers a command in every cycle, a load beat in every cycle or a store to a
sink that is always ready, and applies ``rst_n`` at eight positions and three
phases of the clock in each case. At every edge it checks that no transfer
happens at an edge that clears the logic behind its port, that the ports are
low after E2 and stay low to R5, and that the first command after the
release is taken at R6. On the RTL before d9f576c the run failed with 156
errors. The port flops took the top's registered reset, so they were
cleared at E3 together with the queue, and a command taken at E3 was lost.

d9f576c gives the port flops the AND of the reset controller's two
registered stages (``rst_port_n`` in ``u_reset``). They now clear at E2, one
edge ahead of the logic behind them, and are released with the top at R5.
The run passes, and two further runs must fail and do: ``+early`` expects the
ports low one edge too soon, and ``+late_port_reset`` forces the old wiring
back.

Report lines
------------

Before, RTL of 2c8bfa6 (``ports.log``):

.. code-block:: text

   ERROR 146.405 ns: command 10000000002c0001 taken at E3, where the command queue is cleared, so it is lost
   ERROR 146.405 ns: command 10000000002c0001 taken at E3
   ERROR 146.405 ns: cmd_ready high before E3
   commands taken: 385, 12 of them at E2
   limb_in beats taken: 228, 24 of them at E2
   BENCH FAIL (156 errors)

After, at 5561bed:

.. code-block:: text

   ports            pass  ok   commands taken: 373, 12 of them at E2
   early            fail  ok   ERROR 37.825 ns: command 1000000000070001 taken at E2
   late_reset       fail  ok   ERROR 146.405 ns: command 10000000002c0001 taken at E3, where the command queue is cleared, so it is lost
   limb_in beats taken: 204, 24 of them at E2
   limb_out valid in the cycle before E2: 24 times
   run_reset_ports: all runs as expected

Results
-------

.. list-table::
   :header-rows: 1

   * - ``run_reset_ports.sh``, run ``ports``
     - Before d9f576c
     - After
   * - port flops cleared at
     - E3
     - E2
   * - commands taken at E3 and lost
     - 12
     - 0
   * - limb_in beats taken at E3
     - 2
     - 0
   * - errors
     - 156
     - 0

Not checked
-----------

The simulation resolves the first flop behind the synchronizer at once, so
only the E2 and R5 columns of the table are exercised, never the late ones
(E3 and R6). The top-level testbench (at a5d59a7) checks looser bounds, the
ready ports and ``limb_out_valid`` from E3 and ``cmd_idle`` from E4. The
twelve commands that are taken at E2 in the passing run are dropped with the
queue at E3, as the specification allows, and the run does not check that
they leave no trace.
