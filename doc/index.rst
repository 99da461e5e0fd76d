FLAGSTONE-VPU
=============

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, built in ASAP7 for 1.25 GHz (release 2.0) and 1.125 GHz (release
1.3). Its eight lanes do NTTs, pointwise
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
* `Release notes <release_notes.rst>`__: each release's commit, changes,
  figures and open items, newest first.

The runs of the flow are kept in ``runs/``: a table of every run
(``runs/runs.csv``) and a short record of each run that decided something,
failed ones included.

* `First placement of the three levels <../runs/001_first_placement.rst>`__
* `First route of the lane group <../runs/002_lane_group_first_route.rst>`__
* `Supply straps of the partitions <../runs/003_partition_supply_straps.rst>`__
* `Port flops at a core reset <../runs/004_reset_port_edges.rst>`__
* `Scan chains of the permute partition <../runs/005_permute_scan_chains.rst>`__
* `Command cycle counts <../runs/006_command_cycle_counts.rst>`__
* `First route of the top <../runs/007_top_first_route.rst>`__
* `Top output stage and whole sign-off of every level <../runs/008_top_output_stage_and_signoff.rst>`__
* `Clean make signoff <../runs/009_clean_make_signoff.rst>`__
* `Flat timing with both sides of every partition pin <../runs/010_flat_parasitics.rst>`__
* `Power of the workload and of an idle unit, before and after clock gating <../runs/011_clock_gating_power.rst>`__
* `Hold repair <../runs/012_hold_repair.rst>`__
* `Release 1.0 <../runs/013_release_1_0.rst>`__
* `Power and IR drop with the specification's SRAM figures and the bump map <../runs/014_sram_power_and_bump_ir.rst>`__
* `Release 1.1 <../runs/015_release_1_1.rst>`__
* `scan_en timing at the shift clock on release 1.1 <../runs/016_scan_en_timing.rst>`__
* `Release 1.2: the test-enable ECO <../runs/017_release_1_2_eco.rst>`__
* `Hand-off netlist hold paths on release 1.2 <../runs/018_handoff_hold_paths.rst>`__
* `Power recovery: a clock gate at every SRAM macro <../runs/019_power_recovery.rst>`__
* `Speed grade: 1.25 GHz <../runs/020_speed_grade.rst>`__
* `Idle power and clock network <../runs/021_idle_power_clock_network.rst>`__
* `Top clock tree of release 2.1 <../runs/022_top_clock_tree.rst>`__
