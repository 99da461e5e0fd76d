FLAGSTONE-VPU
=============

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, built in ASAP7 for 1.125 GHz. Its eight lanes do NTTs, pointwise
arithmetic and automorphisms on limbs of 4,096 32-bit residues.

* `Specification <plan.rst>`__: the design, its floorplan and clocking, with
  the main sizes and margins derived.
* `Interface <interface.rst>`__: ports, commands and registers, written to
  verify from.
* `Schedule <schedule.rst>`__: the cycle-by-cycle schedule of each operation
  and the bank and index maps.
* `Integration notes <integration.rst>`__: hand-off views, the boundary, the
  bump map, the pin order and the BIST group map.
* `Design review <design_review.rst>`__: the faults found in the plan, their
  fixes and the tests that cover them.
