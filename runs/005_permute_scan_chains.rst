Scan chains of the permute partition
====================================

The floorplan check of the first placement (run record First placement of
the three levels) failed on the permute partition. Chains are stitched by
location after global placement, one per ``scan_in`` and ``scan_out`` pair,
and the partition's 6,039 scan flops on eight ports made chains of 755, over
the specification's limit of 700 and well over the 600 that we plan to leave
room for ECOs. The lane groups (3,192 flops, chains of 399)
and the top's own chains (336 and 51) were inside both.

At least ceil(6,039 / 700) = 9 chains meet the limit and ceil(6,039 / 600)
= 11 stay within the plan. e92b871 gives ``vpu_permute`` twelve, which
divides its flops into chains of 503 or 504, and widens the top's scan ports
from 45 to 49: ``[31:0]`` to the lane groups as before, ``[43:32]`` to
``u_permute``, ``[47:44]`` to the top's own ``clk`` flops and ``[48]`` to its
``hclk`` flops. The pin-order files were generated again from the new port
lists, and 639b50c makes the top's constraints take the last chain as the
``hclk`` chain whatever the count.

The permute partition was then placed from the RTL of e92b871 with the flow
of f1871bf, and the top with the flow of 5561bed. The floorplan check passes
on both.

Report lines
------------

Before, from the message of 730832e:

.. code-block:: text

   The permute partition fails it today: 6,039 scan flops on its eight scan
   ports make chains of 755, over the specification's 700.

After, the floorplan check on the permute partition's placed DEF:

.. code-block:: text

   chain scan_in[0]: 503 flops on clk
   ...
   chain scan_in[11]: 504 flops on clk
   12 chains, 6039 scan flops, the longest 504
   vpu_permute: PASS

and on the top's:

.. code-block:: text

   chain from scan_in[43] enters u_permute/scan_in[11]
   chain scan_in[44]: 335 flops on clk
   chain scan_in[48]: 51 flops on hclk
   5 chains, 1393 scan flops, the longest 336
   vpu_top: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Before (730832e)
     - After (e92b871)
   * - ``vpu_permute`` chains
     - 8
     - 12
   * - longest chain
     - 755, over 700
     - 504
   * - top scan ports each way
     - 45
     - 49
   * - floorplan check, permute partition
     - fail
     - pass

Not checked
-----------

The scan shift simulation (``scripts/scan_shift_sim/run.py``) passed on the
permute partition's netlist with its twelve chains, 3,081 bits checked and none
wrong. It has not yet passed through the top's 49 chains with the partitions'
netlists in place: a run on the top found 2,811 of 25,295 bits wrong, the
twenty that it lists all on chain 44, one of the top's own ``clk`` chains, and
that has not been diagnosed. The floorplan check reads the chains from the
placed DEF, so flops that a later ECO adds are not in these figures.