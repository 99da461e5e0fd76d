Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Every finding below came with a failing case, and the
specification (`Specification <plan.rst>`__) carries its fix. DR-01 to DR-10
are serious and DR-11 to DR-27 minor. The last two rows are cases found after
the review and settled in the specification in the same way.

A test named in the last column exists in the repository, and a run is named
by its run record or its commit. Where nothing covers a case yet, the cell
says "planned". The model tests named below passed at ebb7c3c and the unit
testbenches on the RTL of e92b871, which is still the RTL at a5d59a7, and the
top-level testbench passed all ten of its runs at a5d59a7.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - In an inner inverse stage, with group g doing k mod 4 = 3 - g on lanes
       k and k + 1024, the first cycle sends all eight results of groups 0
       and 1 to group 2 and all of groups 2 and 3 to group 3, twice what a
       group can write.
     - serious
     - The inverse writes the split layout with its own map (group 3 - ((p >>
       1) mod 4), bank p[0] xor p[10]), and groups 1 and 3 walk their sequence
       one cycle ahead in stages 1 to 11.
     - model/enumerate.py checks every inverse stage
       (tests/model/test_enumerate.py: test_every_operation_passes, and
       test_inverse_offsets_in_first_stage_collide for the offsets);
       tests/unit/run_permute.sh runs forward and inverse stages through four
       lane groups and the permute partition; tb/vpu_tb.sv test=workload and
       test=automorph run NTT and INTT round trips against the model
   * - DR-02
     - In-place MAC through the permute partition has an even read-to-write
       latency of 16, so reads and write-backs meet in 480 of 496 cycles; the
       NTT's bank order wraps to the wrong bank at beat 256; a one-cycle gap
       in ``limb_in_valid`` shifts the parity for the rest of the limb.
     - serious
     - Local write-back of odd latency in the lane group, the pair layout
       (bank j[2], group 3 - (j mod 4)), and issue only in the beat's bank
       parity, with ``limb_in_ready`` low for one cycle after an odd gap.
     - model/enumerate.py runs MAC with gaps of one and two cycles and
       pointwise commands back to back (test_every_operation_passes), and shows
       that the parity rule and the odd latency are both needed
       (test_mac_without_parity_rule_collides,
       test_even_local_latency_collides); tb/vpu_tb.sv test=stream_stress runs
       MAC with random one- and two-cycle gaps in limb_in_valid,
       test=automorph checks that four chained pointwise commands stream
       without a gap, and test=workload measures the full-rate MAC (8.000
       coefficients a cycle)
   * - DR-03
     - A one-cycle fall of ``limb_out_ready`` during a store reaches the
       top's single output register while 9 to 17 beats are in flight on the
       fixed-latency path, and they are lost.
     - serious
     - Every store goes through the transpose buffer, and only a short
       credit-based skid buffer at its read port waits on
       ``limb_out_ready``. Since the top's whole sign-off run layout_top_r3
       showed the port's path through the top into that buffer 19 ps short
       of setup, the top's output stage is a two-entry skid buffer whose
       ready into the partition is a register.
     - tb/vpu_tb.sv test=stream_stress: stores under random and long
       limb_out_ready stalls, every beat checked against the model;
       tests/model/test_enumerate.py: test_store_waits_for_its_last_beat and
       test_store_reads_at_most_the_skid_ahead
   * - DR-04
     - A two-flop release of ``hresetn`` keeps the slave in reset during the
       address phase of a NONSEQ transfer in the first cycle after reset, and
       the transfer is answered OKAY with nothing written.
     - serious
     - ``hresetn`` is used as delivered, as a synchronous reset, and timed
       as an AHB-Lite input.
     - tests/unit/run_ahb.sh (fabric_reset runs: a transfer in the first cycle
       after hresetn, for each kind of response); tb/vpu_tb.sv
       test=reset_traffic and test=reset_min (a NONSEQ read or write in the
       first cycle after hresetn)
   * - DR-05
     - A core reset between the acknowledge's two synchronizer stages lets
       the fabric take cleared read data with OKAY; a fabric reset after the
       request has crossed lets the core write register 0 with cleared
       address and data.
     - serious
     - Four-phase handshake whose held address, data, direction and read
       data have no reset and load only while idle; the core reset state
       crosses into ``hclk`` and is sampled with the acknowledge (ERROR while
       in reset); the core acts on a request only after seeing it low.
     - tests/unit/run_ahb.sh (fabric_reset, core_reset and both_resets runs:
       each reset alone and both together, in every cycle of a read and of a
       write crossing, from random flop states); tb/vpu_tb.sv
       test=reset_crossing does the same on the whole unit
   * - DR-06
     - The platform's SRAM models OR a write into the old word, so March C-
       sets all 28 flags on fault-free macros and every ping-pong stage
       merges into stale data.
     - serious
     - The project's own models of both macros, with a replacing write and
       undefined read data after a cycle without chip enable.
     - tests/unit/run_mbist.sh with the project's models in tb/models/: a clean
       run sets no flag, a stuck bit in a limb bank, a twiddle bank or a
       transpose macro sets exactly its own flag, and a wrong expected flag or
       a missed fault fails; on the whole unit, tb/vpu_tb.sv test=ahb runs
       March C- with no flag set, and test=bist_fault plants a stuck bit in
       u_group3.u_bank1 in one run and in every macro in another, and each
       run reads exactly the flags of those macros. In the gate-level runs of
       sign-off the fault was not planted in the lane group's netlist (run
       records First route of the lane group and Supply straps of the
       partitions)
   * - DR-07
     - All 139 signal pins of ``fakeram_256x64`` are on one 42 um edge, so
       three columns all facing the lanes put columns 1 and 2 pin-first
       against the next column.
     - serious
     - Columns 1 and 2 face each other across a tapped collar channel of at
       least 14 um, columns 2 and 3 stand back to back, and column 3 faces
       the lanes.
     - scripts/check_floorplan.py (make check-floorplan, run in CI on the
       placed lane group) checks each macro's orientation and the room in front
       of its pins, and tests/floorplan/test_check_floorplan.py shows it
       failing on planted faults; the lane group, the permute partition and
       the top finish detailed routing with no violation, and the lane
       group's sign-off routing check finds no open and no violation (run
       record First route of the lane group, and 5561bed for the top)
   * - DR-08
     - Between partitions, clock-to-output of 28 to 43 ps against 8 ps
       uncertainty, 5 ps of hold and 12 to 15 ps of OCV on two trees leaves 0
       to 17 ps at FF, and data runs both ways, so no clock offset helps.
     - serious
     - Each partition's input budget lets its inputs change as early as 27
       ps before its own mean clock edge, and the partition pads its own
       inputs (about 40 ps at FF), so that one lane-group layout holds in all
       four placements.
     - the input minimum of -27 ps in flow/constraints/vpu_lane_group.sdc and
       vpu_permute.sdc (derivation in flow/constraints/budgets.rst); the routed
       lane group meets hold at FF with 9.6 ps to spare under those budgets,
       and with 10.0 ps when laid out from the synthesis of 2ed8afe (run
       records First route of the lane group and Supply straps of the
       partitions); scripts/flat_timing.py (make
       checks-flat, tests in tests/checks/test_flat_timing.py) times hold at
       SS and FF across both levels with every lane-group instance. No run of
       it is recorded yet. A trial on the latest routed levels failed hold at
       FF by 9.1 ps on 763 endpoints, the worst at the lane groups' SRAM
       chip-enable pins, which the lane group's own sign-off meets, and this
       is not yet diagnosed
   * - DR-09
     - At 125 x 105 um the lane group reaches 54% only at 0.120 um2 a cell,
       and at 90 x 220 um the permute partition reaches 46% only at 0.175
       um2 a cell, in one library.
     - serious
     - All three outlines are sized together from the average cell area of
       the first synthesis.
     - scripts/check_floorplan.py checks the starting utilization of both
       partitions: 54.6% and 48.1% at the first placement (run record First
       placement of the three levels), 54.1% and 48.2% in the latest
       placements
   * - DR-10
     - The partitions' supply pins on M6 and the top's mesh on M8 and M9
       meet only through M7, which carried signals only; and a split of the
       IR limit with the larger share inside the partitions cannot be met.
     - serious
     - Top M7 straps over every partition, counted in the M7 track budget,
       and the 3% split as 0.5% per partition and 2.5% in the top, fed at
       pad-sized sources from the bump map.
     - the lane group's sign-off grid check (every supply pin and shape
       connected) and static IR drop, 0.69% with M5 straps at 5.4 um and 0.29%
       at 2.7 um against its 0.5%, and 0.26% in its latest whole sign-off (run
       record Supply straps of the partitions); the layout's check stage finds every supply shape of the
       placed top connected. Planned: IR drop of the permute partition, and of
       the top fed from the bump map in `Integration notes
       <integration.rst>`__
   * - DR-11
     - If limbs were plain residues, INTT(NTT(1) x NTT(1)) gives 4,290,643,009
       for q = 4,292,804,609 instead of 1.
     - minor
     - Limbs are kept in Montgomery form.
     - tests/model/test_vpu_model.py: test_one_times_one_in_montgomery_form at
       q = 0xFFDF0001 (4,292,804,609); tb/vpu_tb.sv test=automorph plays
       the round trip at that prime (case transform_ffdf0001)
   * - DR-12
     - A Gentleman-Sande butterfly halves two results a cycle, and a lane had
       one halving unit.
     - minor
     - Two halving units per lane.
     - tests/unit/run_lane.sh checks the inverse butterfly of the lane against
       the reference formulas; model round trip in
       tests/model/test_vpu_model.py
   * - DR-13
     - The twiddle table had no load path, and its stage-11 pairs arrive 128
       beats apart on the stream.
     - minor
     - Twiddles load through the transpose buffer; stage 0 and 1 entries are
       copied into every group.
     - model/enumerate.py checks the twiddle load and every twiddle read
       (test_every_operation_passes, test_foreign_twiddle_is_reported); every
       tb/vpu_tb.sv run that transforms loads the table over the stream
   * - DR-14
     - Requiring k odd excludes 0xFFF00001.
     - minor
     - Any q = k * 2^16 + 1 below 2^32.
     - tests/model/test_arith.py and test_vpu_model.py at 0xFFF00001;
       tb/vpu_tb.sv test=workload at that prime
   * - DR-15
     - The sum before the final correction reaches 2q - 1, which needs 33
       bits for a large q.
     - minor
     - 33-bit intermediate.
     - tests/model/test_arith.py: test_largest_prime_values;
       tests/unit/run_lane.sh at the largest prime
   * - DR-16
     - Residues at or above q can come from the stream or stay in a bank
       after a change of prime.
     - minor
     - The formulas apply as written and the result is defined by the model.
     - tests/model/test_arith.py: test_any_32_bit_input_follows_the_formulas;
       tests/model/test_vpu_model.py:
       test_inputs_at_or_above_q_follow_the_formulas; tb/vpu_tb.sv
       test=automorph (stream inputs at or above q, and a prime change over old
       residues)
   * - DR-17
     - Byte or halfword writes and unaligned addresses were undefined.
     - minor
     - ERROR response with no effect.
     - tests/unit/run_ahb.sh (registers runs: every other size and every
       unaligned offset answers ERROR and changes nothing); tb/vpu_tb.sv
       test=ahb
   * - DR-18
     - The core reset state crossing into ``hclk`` was not listed.
     - minor
     - Listed as a crossing with its scheme.
     - signoff/vpu_top.toml lists the reset state (u_crossing.up_q) with the
       acknowledge as a synchronized crossing; the sign-off crossings check of
       the top's placed netlist behind e7a630c found both crossings of that
       entry synchronized and no unlisted crossing in func or mbist. A run on
       the routed top is planned
   * - DR-19
     - 3,336 + 64 lands exactly on the 3,400-cycle limit.
     - minor
     - Start and finish derived (5 and 1 cycles), and the stage gap set to the
       shuffle latency of 17, the shortest that the banks allow: 3,281 cycles.
     - model/enumerate.py finds the shortest gap and the length
       (test_every_operation_passes, test_gap_shorter_than_latency_fails);
       tb/vpu_tb.sv test=workload measures 3,281 cycles for both transforms,
       and every run holds each command issued alone to the schedule's cycle
       count (run record Command cycle counts)
   * - DR-20
     - Registers behind a clock gate miss a synchronous reset while the gate
       is closed.
     - minor
     - The reset forces the gate enable.
     - tb/vpu_tb.sv test=reset_traffic and test=reset_min run commands right
       after a core reset; test=xcheck, the four-state run of
       tools/four_state_check.sh, checks that no control output is unknown
       after reset
   * - DR-21
     - A BIST start over AHB-Lite during an operation takes the banks from
       it.
     - minor
     - A BIST start is accepted only while ``cmd_idle`` is high.
     - tests/unit/run_mbist.sh (control run) and tests/unit/run_ahb.sh (bist
       run): a start while cmd_idle is low is refused; tb/vpu_tb.sv test=ahb
       refuses a start while a store is held up
   * - DR-22
     - The top and the partitions leave reset in different cycles and could
       see a changing ``seq_*``.
     - minor
     - The partitions' reset clears ``seq_*``; bank contents are undefined
       after a core reset.
     - tests/unit/run_ahb.sh (reset_control run: the partitions' resets follow
       the top's by one edge); tb/vpu_tb.sv test=reset_traffic, test=reset_min
       and test=random_start
   * - DR-23
     - A core reset cuts a limb transfer short, and the stream partner kept
       the rest.
     - minor
     - A core reset aborts the transfer, and the partner restarts it with a
       new command.
     - tb/vpu_tb.sv test=reset_traffic and test=reset_min: a core reset during
       a store and during an NTT, then the whole transfer again
   * - DR-24
     - 10 um channels hold no tapped rows.
     - minor
     - Channels carry wires only; control for ``u_group2`` and ``u_group3``
       is buffered in the strip or the horizontal channel.
     - scripts/check_floorplan.py checks the keep-outs and the top's channel
       widths on the placed top; the top's placement keeps the rows out of the
       channels beside the permute partition, and the top routed at 5561bed
       has no violation
   * - DR-25
     - About 400 strip nets reach each side of the permute partition.
     - minor
     - None at the plan stage; the count is checked at the first global route
       of the top.
     - the top's trial global route at placement leaves no overflow (run
       record First placement of the three levels), and the top routed at
       5561bed has no violation after detailed routing; the strip nets have
       not been counted as such
   * - DR-26
     - Each SRAM input needs about five hold cells, 2,200 per lane group.
     - minor
     - Counted in the cell estimates; the macro clock pins are on the
       register tree.
     - the netlists of the high-effort synthesis of 2ed8afe, routed, hold
       1,819 hold buffers in the lane group, 4,896 in the permute partition
       and 642 in the top, and the unit about 152,000 cells in all
       (`Specification <plan.rst>`__, section Sizing); the lane group's
       sign-off clock check counts its six macro clock pins among the 3,198
       pins of the tree
   * - DR-27
     - The inverse butterfly is one edge deeper than the forward.
     - minor
     - The forward butterfly is padded to the inverse depth, so every network
       operation takes 17 edges, inside 22; the MAC path's odd latency (13) is
       set on its own path.
     - tests/unit/run_lane.sh checks every lane mode, mixed cycle by cycle, at
       the one lane latency; tests/unit/run_permute.sh measures 17 cycles from
       bank read to bank write in both directions against the limit of 22
   * - Core reset at the ports
     - If ``rst_n`` cleared the port ready and valid flops directly,
       ``cmd_ready`` could fall between clock edges inside the partner's
       setup window, so the partner could count a transfer that the unit
       never took. If instead the port flops are cleared with the logic behind
       them, a command offered in the cycle before that edge is taken at it
       and lost with the queue, as a probe simulation at 06ec744 showed.
     - serious
     - rst_n clears only the reset synchronizer, whose output passes through
       two more clk flops, and every other core flop is reset synchronously.
       The port flops (cmd_ready, limb_in_ready, limb_out_valid) take the AND
       of those two flops, so they fall at E2, one edge before the logic
       behind them, and are released with the top's logic at R5 (d9f576c).
     - tests/unit/run_reset_ports.sh offers a command, a load beat or a store
       beat in every cycle around rst_n at 24 positions each and checks that
       no transfer happens after E2 or at an edge that clears the logic behind
       its port, and that the first command after the release is taken at
       R6; its +early and +late_port_reset runs must fail and do (run record
       Port flops at a core reset). tests/unit/run_ahb.sh (reset_control run)
       checks the edges of the registered and port resets, in and out of test
       mode; tb/vpu_tb.sv checks in every run bounds that are looser than the
       table's, the ready ports and limb_out_valid low from the cycle after E3
       and cmd_idle from the cycle after E4, and on release cmd_ready and
       cmd_idle low before R5 (R3 in test mode) and cmd_idle high at R5 or
       R6;
       signoff/vpu_top.toml lists rst_n as a reset crossing whose only
       asynchronous clear is u_reset.u_sync
   * - Automorphism domain
     - Applying the coefficient rule (i to g * i mod 8,192, negated above
       4,095) to a limb held in the NTT domain gives a wrong limb, because
       there X -> X^g only moves values among positions.
     - serious
     - Command bit [55] gives the domain; the NTT domain uses a pure position
       permutation with no sign change (index maps in `Schedule
       <schedule.rst>`__).
     - tests/model/test_vpu_model.py: test_automorphism_commutes_with_the_ntt
       and test_automorphism_matches_the_index_maps; model/enumerate.py checks
       both maps for all 4,096 odd g; tests/unit/run_permute.sh runs the
       automorphism in both domains for g = 5, 77, 4097 and 8191 against a
       reference of its definition; tb/vpu_tb.sv test=automorph plays the
       cases automorph_coef_fff00001 and automorph_ntt_ffdf0001 and g = 8191

Review of the signed-off design
-------------------------------

A second review read what had landed after every level first passed its whole
sign-off (RTL and layouts of 0ca5be3): the README, the run records, the
documents, the flow, the constraints, the layout picture and the reports'
excerpts, with no flow run. Its findings R-01 to R-07 are below. The clock
gating that R-02 asked for changes the architecture, so its plan (the
specification's "Clock gating" subsection) was reviewed in the same way
before any RTL was written, by working cycle-by-cycle cases and the clock
tree through it against the RTL. Those findings are G-01 to G-08, and the
plan was corrected before the RTL followed it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-01
     - The flat timing check annotated only one side of 2,110 nets across
       partition pins, for example ``u_group1``'s ``xfer_out_*`` into
       ``u_permute``. On nets driven from inside a lane group the timer used
       no wire at all (0 fF on ``_01653_``), so the flat figures were not
       taken with extracted parasitics across both levels.
     - serious
     - A merged SPEF of the flat design joins every crossing net at the pin
       (the partition's nodes renamed under the instance, the top's
       instance-pin node made the partition's port node). The check fails
       when any crossing net lacks a side or any driver is partly annotated.
     - ``make checks-flat``; tests/checks/test_flat_timing.py (joined
       capacitance and Elmore delay, a partition's SPEF left out fails); run
       record Flat timing with both sides of every partition pin
   * - R-02
     - No clock gate was instantiated, so all of the unit's 20,460 flops took
       every clock edge, idle or busy, in a block that the chip carries 64
       times.
     - serious
     - Clock gates behind ``vpu_clock_gate`` on the lane pipelines, the T
       registers, both sides of the permute network and the BIST controller,
       about 10,200 flops (the specification's "Clock gating" subsection),
       with enables from registers and the tree built through the gates.
     - tests/unit/run_lane_group.sh checks every gate at every edge
       (closed while idle, open over each record's window, under reset,
       ``scan_en`` and ``test_mode``); the top testbench, schedule trace,
       coverage, mutants and equivalence in each level's whole run; run
       record Power of the workload and of an idle unit, before and after clock gating
   * - R-03
     - About 18,000 hold cells in the routed unit. The partitions' outputs
       promised a minimum of 0 ps, so every receiver padded for a change at
       -27 ps that a port register cannot make, and each SRAM took the
       registers' latency (36 ps later at FF), so its 50 ps input hold was
       met with cells on every pin.
     - serious
     - Outputs guarantee +35 ps and inputs take +8 ps; each SRAM's clock is
       fed two tree levels ahead of the registers; the kit's delay cells are
       free for hold repair.
     - Run record Hold repair (18,251 hold cells to 8,257 with the clock
       gates); own SRAM path check (margins over 400 ps against 45 ps); flat
       hold at FF in ``make checks-flat``
   * - R-04
     - The README's picture drew the partitions as empty abstracts, so
       neither placement, macros nor routing could be judged from it.
     - minor
     - ``make pictures`` draws the whole unit and each partition from the
       final GDS with the partitions' contents, and names the run.
     - ``make pictures``, which fails if a partition in the top's GDS differs
       from its own final GDS
   * - R-05
     - ``limb_out_ready`` into the output stage had +5.3 ps at SS, the least
       of any level, on a pin-to-register path with 462 ps of room.
     - minor
     - Read again on the release layouts: it is still the top's worst
       path, now at +34.7 ps at SS (run layout_top_r6), above both
       partitions' worst (+25.1 and +32.4 ps). It runs from the pin through
       the enable tree of the output stage's 257 skid registers and two hold
       cells that the stage's data input from the permute partition needs.
       The pin was not moved, since the path is no longer the unit's
       thinnest, and the skid stage's enable fanout is its cause.
     - The top's whole run (slack at SS and FF in every mode)
   * - R-06
     - The Makefile's synthesis stamp named the synthesis tool directly.
     - minor
     - The version query moved into the tools' make include.
     - Read of the Makefile; no tool name outside ``tools/``
   * - R-07
     - The pending rows on cells called the locked ceilings a misstatement
       of the requirements, which they are not.
     - minor
     - The rows are gone, and the specification gives the planned counts and
       the ceilings (its "Sizing" section).
     - signoff/pending
   * - G-01
     - Gated port registers (the lanes' output registers behind
       ``xfer_out``, and ``group_out_q``) would sit a gate and a subtree
       behind the free port registers, about 40 to 50 ps from any mean,
       against the port skew limit of 44.45 ps at SS, and add short paths
       from free to gated registers at FF.
     - serious
     - Port registers stay on the free clock, and the tree balances the
       registers behind each gate against the free ones, so the gate's clock
       pin arrives early.
     - The partitions' whole runs (clocks check: port skew, skew; slack:
       hold at FF)
   * - G-02
     - The plan gave the permute counts as "the stages behind it", which
       read as two network stages would let ``group_out_q`` miss the last
       record of every NTT stage.
     - minor
     - One rule for every count (a record at t opens t + 1, loads N, the last
       open edge is t + 1 + N) and N for each gate.
     - Top testbench (a count one short fails 8 of the 11 runs, seen in a
       probe simulation of the plan); lane group unit testbench
   * - G-03
     - The lane gate's flop count (about 1,950) was wrong: the released
       netlist gives 2,027 with the lane output registers.
     - minor
     - Corrected to 1,899 once the output registers stay free.
     - Synthesis: 1,995 of the lane group's 3,196 flops behind its gates
   * - G-04
     - The coverage claim (about 60%) and the unit's flop total were stale:
       the top has 1,652 flops since its output stage, not 1,393.
     - minor
     - About 10,200 of 20,460 flops (50%).
     - Scan shift check (flop counts per level)
   * - G-05
     - With the test enable driven by ``scan_en`` or ``test_mode``, scan
       capture never sees a gate's enable, so an enable stuck at 0 passes
       every scan pattern.
     - moderate
     - Closed in release 1.2. A metal-only ECO drives every gate's test
       enable from ``scan_en`` alone (specification, Test-enable ECO), so
       capture sees each gate's enable. Release 1.1 kept the OR in the RTL
       that the architecture had fixed.
     - The capture check (``make eco-checks``): on the ECO netlists every
       one of the 38 enable faults of the 19 gates changes the unload, and
       on release 1.1's netlists all 38 are missed (run record Release 1.2
       ECO)
   * - G-06
     - One group-side gate drives registers on both port edges of the permute
       partition, about 99 um apart, so it cannot stand beside all of them.
     - minor
     - None: the tree below the gate reaches both edges, and
       ``group_out_q`` is on the free clock.
     - The permute partition's whole run (clocks check)
   * - G-07
     - No simulation model for the ICG cell, so the benches would not build.
     - minor
     - The benches read the kit's own model where the flow installs it.
     - ``make test``
   * - G-08
     - The plan did not say that the counts are reset, so a gated clock
       could stay unknown in four-state simulation until the first record.
     - minor
     - The counts are reset with the core.
     - Four-state reset check

Review of release 1.0
---------------------

A read of release 1.0 (the README, run records, documents, flow, sign-off
configurations, constraints and pictures) and a clean ``make signoff`` of it
on a machine without pytest gave findings P-01 to P-05. Every fix keeps the
RTL, the layouts and the grid of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-01
     - The top's configuration gave no ``power.sources``, so run
       layout_top_r6 held each of the nine 3.2 um M9 straps at the supply
       along its whole 249 um. The drop along M9 from a bump to the point
       halfway to the next, and across each pad, was in no figure, and the
       top's 2.14% on VDD left it out.
     - serious
     - The top's analysis is fed from the bump map: each of the 54 bumps as
       five points on its strap across a 16 um pad (the specification's
       "Layers and power" gives the pad's size and reason).
       ``scripts/bump_sources.py`` writes ``signoff/vpu_top.sources.toml``
       from the bump definition that the grid script reads. The top drops
       1.60% on VDD and 0.87% on VSS, under its 2.5%, so the mesh stands.
     - ``make checks``: ``checks-bumps`` (the sources against the bump map
       and the routed straps; tests/checks/test_bump_sources.py fails it on
       a bump off its strap) and ``checks-ir-sum`` (the top's drop at each
       partition's pins plus the partition's own, 1.90% on VDD against 3%;
       tests/checks/test_ir_sum.py); run record Power and IR drop with the
       specification's SRAM figures and the bump map
   * - P-02
     - The release runs counted each 256x64 macro at about 5.2 mW and each
       256x128 macro at 6.7 mW, since sign-off added the specification's
       2.0 and 3.5 mW to a model that already charges about 3.0 mW an edge.
       The integration notes' 173.9 mW idle held 62 mW of the
       specification's figure and about 88 mW of the model's clock pins,
       which over 64 units overstates the chip by about 5.7 W.
     - serious
     - The limits now add nothing to a 256x64 macro and 0.5 mW to a 256x128
       macro. Every level's workload and idle power was run again: the unit
       draws 165.0 mW over the workload and 113.9 mW idle. The
       specification, the integration notes and the README state what each
       macro counts (3.16 and 3.66 mW, the model's share named, estimates).
     - Whole runs layout_lane_group_r7, layout_permute_r8 and
       layout_top_r7; run record Power and IR drop with the specification's
       SRAM figures and the bump map, to which the earlier power record
       points
   * - P-03
     - The integration notes gave each bump the average of the unit's
       current over the map, 10.7 mA on VDD and 13.4 mA on VSS.
     - minor
     - The notes give every bump's current from the bump-fed run, with the
       worst of each net and its place (9.8 mA at (340, 60) um on VDD, 16.0
       mA at (300, 60) um on VSS).
     - ``checks-bumps`` runs ``scripts/bump_currents.py``, which fails unless
       the bumps of each net carry the current drawn within 2%
       (tests/checks/test_bump_currents.py)
   * - P-04
     - The open items listed the top's three surviving control mutants but
       not the partitions': the lane group's 108 (``bist_write`` stuck at 1
       in ``u_twiddle1``'s collar) and the permute partition's 1, 8 and 10
       (all draw) and 93 and 104 (control draw).
     - minor
     - The port benches now drive the BIST bus (a read against the wrong
       background must flag exactly its macro set and write nothing, and a
       cycle without ``bist_valid`` must do nothing), and the permute port
       bench and the top testbench run coefficient-domain automorphisms
       whose gather and negated zeros the old case never used: 108, 8, 10
       and 104 are caught. 1 and 93 change no output under the
       specification's bus rules (bit 0 of ``seq_galois`` set; pass 1 one
       record a cycle from index 0, each transpose write two edges after its
       route), as property proofs show. The proof of 1 does not cover the
       cycles before the first command, when the sequencer's Galois register
       is still unknown and no automorphism is in flight, and the harnesses
       repeat RTL lines of ``vpu_permute`` and ``vpu_automorph_control``, so
       they must follow any RTL change. The top's 96 and 107 still survive
       and are listed in the README.
     - Each partition's mutants in its whole run (lane group 30 of 30 and 20
       of 20, permute partition 29 of 30 and 19 of 20, the two survivors
       being 1 and 93); tests/formal/survivors/run_permute.sh (abc pdr, both
       free variants fail as they must)
   * - P-05
     - On a machine without pytest, ``make signoff`` gave SIGNOFF PASS at
       every level and then stopped after 54 minutes in the floorplan
       check's tests.
     - minor
     - ``make signoff`` starts with ``tools/preflight.sh``, which names every
       missing command and Python module and stops in its first seconds,
       and the README's build section gives the install step.
     - ``make signoff`` on a clean clone (run record Release 1.1); the
       preflight was seen to fail with a PATH that lacks the tools

Review of the test-enable ECO plan
----------------------------------

The ECO plan (specification, Test-enable ECO) was read against the
requirements, the specification, the RTL of the gate wrapper and the reset
control, the ECO's layout scripts and the unit and top testbenches, in a read
of about ten minutes that ran no flow. It gave E-01 to E-05, commonest first.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-01
     - The lane group and permute unit testbenches raise ``test_mode`` alone
       for three idle cycles and expect every gate open. On the patched RTL
       the gates stay closed, so both benches fail (12 and 1 checks), and
       the permute bench also measures the shuffle latency.
     - major
     - ``eco/tb/unit_clock_gates.patch`` makes both benches expect reset and
       ``scan_en`` alone to open the gates and ``test_mode`` alone to leave
       them to their enables. ``make eco-test`` runs them on the patched
       copies of ``rtl/`` and ``tb/``. ``tb/`` itself is unchanged, so
       ``make test`` still runs the release benches on the release RTL.
     - ``make eco-test`` in ``make eco-checks`` (both pass, shuffle latency
       17 cycles); the patched benches fail on the release RTL as they must
   * - E-02
     - The specification's clock-gating sections, the interface's port
       table and the integration notes still said that ``test_mode`` opens
       every gate. A test engineer who models capture from them expects the
       gated flops to load at every capture edge and sees miscompares.
     - moderate
     - Those sections now say that ``scan_en`` opens the gates and
       ``test_mode`` only bypasses the reset synchronizer, and name release
       1.1's behaviour. The gating section counts the unit's 20,475 flops,
       as the scan section does.
     - The capture check, whose expected responses are the ECO netlists'
       own and agree with the documented behaviour (38 of 38 faults seen)
   * - E-03
     - The jumper's landing was the scan_en pin nearest the cut, whatever
       lay between it and the port. In the permute partition that was a pin
       behind two hold delay cells, and the flow's own constraints (scan_en
       timed at the core clock) then read -74.7 ps on the gates' test
       enable, against +12.2 ps on the release layout.
     - moderate
     - The landing is a pin of the scan_en net that fed the old driver's
       cone where one lies within 20 um of the cut, else a pin of the scan_en
       net within that reach behind the fewest hold delay cells. The
       permute partition now lands behind the input buffer and one repeater,
       with no delay cell. Those constraints are not a sign-off mode, and the
       shift-clock analysis of ``scan_en`` is the figure that counts.
     - Run record Release 1.2 ECO (the flow's slacks before and after, and
       the ``scan_en`` timing at the shift clock)
   * - E-04
     - The capture check did not say which states it loads, so a pass could
       depend on the count and seed of random patterns. A stuck-at-1 is seen
       only in a state whose enable is 0 with the reset register released,
       which random fill gives about once in 64 loads for a lane gate.
     - moderate
     - The check loads four seeded states (ones at densities 0.5, 0.5, 0.2
       and 0.8), with the reset registers released and the registers that
       open the gates set in two states and cleared in the other two, so
       every gate's enable is 1 in two loads and 0 in two. It compares
       against the fault-free unload, counts an unknown bit as no detection
       and prints the differing bits of each fault.
     - ``checks-capture`` (38 of 38 on the ECO netlists, 0 unknown bits) and
       ``checks-capture-release`` (all 38 missed on release 1.1)
   * - E-05
     - The ``scan_en`` timing to the gates is an analysis for the record,
       so no figure can fail it, and a slow landing or a tester that
       switches ``scan_en`` late would pass unnoticed.
     - minor
     - The analysis stays a record, since ``scan_en`` is a case constant in
       every sign-off mode. The integration notes give the window in which
       the tester must switch ``scan_en``, from the analysis's figures, and
       the run record gives each miss at the port budget's 0 ns minimum.
     - Run record Release 1.2 ECO; integration notes, Scan test


Review of the SRAM clock-gating plan
------------------------------------

The plan of release 1.3 (specification, SRAM clock gates and Test enable) was
read against the requirements, the specification, the collar and the gate
wrapper and the SRAM model, in a read of about ten minutes that ran no tool.
It gave S-01 to S-05, commonest first.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-01
     - A gate enable stuck at 0 leaves its macro without edges, so its read
       data stays unknown from power-up. In four-state simulation the
       collar's ``if (compare && mismatch)`` takes no branch on an unknown
       mismatch, the flag stays clear and March C- passes.
     - major
     - The flag is updated as data, ``fail_q | (compare_q[2] & mismatch)``,
       so an unknown word turns the flag unknown, which the testbench's
       exact compare of the flags sees.
     - The stuck-at-0 runs of the MBIST unit testbench, one per macro, and
       the sign-off fault ``sram_gate_closed``
   * - S-02
     - With the gate closed the macro holds the output of its last access.
       A collar whose BIST reads never reach the macro returns, at each
       read of March C-, the old word that the previous address's write
       found, which is the background bit that the read expects, so the run
       passes. Release 1.2 gave an undefined word there.
     - moderate
     - The collar unit testbench checks that every functional or BIST
       request reaches the chip-enable pin and a macro clock edge one cycle
       later, and that no edge comes otherwise. The specification's wording
       of what the macro holds is corrected.
     - MBIST unit testbench: the request check (71,792 requests, 0 errors)
       and the runs with one collar's BIST reads lost, which fail on that
       macro alone while March C- leaves the transpose macro unflagged
   * - S-03
     - The gate is joined to the tree by the script, outside the tree
       builder, and its clock-to-output is longer than the clock buffer's it
       replaces. If the macro's clock lands behind its pin registers, every
       address, data and enable pin needs more hold cells.
     - moderate
     - The gate takes the buffer's place two levels above the nearest free
       leaf buffer, as the specification derives. Hold repair at SS and FF
       covers what remains, and each level's macro clock latency and skew
       are read from the routed layouts before and after. The
       specification now says which way the lead costs and which side
       bounds it.
     - Run record Power recovery (latency and skew at the macros, routed
       hold at every level), ``check_sram_paths`` with the gate enables
   * - S-04
     - The March C- bound of 27.3 mW leaves out the idle macros' leakage.
       While a group of eight 256x64 macros runs, the unit's SRAMs draw
       about 29.9 mW, and only the average over the four groups is under
       the bound. The BIST group table gave the specification's IR figures
       as the power while active.
     - moderate
     - The specification gives each group's draw from the model's figures
       beside the specification's, and says the bound is an average over the
       whole run. The measured average is recorded by the power table.
     - ``scripts/power_table.py`` on the March C- runs (fails above
       27.3 mW); specification, Collars and memory BIST
   * - S-05
     - The static IR analysis reads the workload's average activity, so the
       model's part of each macro's current now follows its duty and lies
       below what a sustained NTT draws.
     - minor
     - The 2.0 mW that the analysis adds to every 256x64 macro covers the
       shortfall of a limb bank at the workload's duty. A twiddle bank of
       low duty can lie up to 0.8 mW under an NTT's draw, which the
       specification states, and no IR run on an NTT window is made.
     - Specification, SRAM clock gates; listed as an open item


Review of the 1.25 GHz speed grade
----------------------------------

The plan of release 2.0 (specification, Speed grade, with the port budgets)
was read against the requirements and the specification in about ten
minutes, with no tool run, while the trial layouts were being read. It gave
T-01 to T-05, commonest first. Two findings of the read of release 1.3 come
after them.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-01
     - The permute partition's ``rst_n`` path to its group-side clock gate
       missed by 7.5 ps after the tree at a 405 ps budget. That figure is
       already after repair, so 5 ps more at 400 ps leaves it at about
       -2.5 ps, and the plan's "repair can close it" does not hold. The
       layout at 400 ps read -20.4 ps there.
     - major
     - ``rst_n`` gets its own budget in both partitions, 300 ps at the pin,
       so a partition keeps 473 ps for its reset fan-out. It is a register
       at the top with at most 200 um of buffered wire behind it.
     - Sign-off slack of both partitions at 800 ps; flat timing across the
       levels, where the top delivers ``rst_n`` to the partitions' pins
   * - T-02
     - Only the lane group's trial was quoted as signed off. The top's
       ``limb_in_valid`` path ended at +1.3 ps after the tree, and release
       1.3 lost 3 to 6 ps on that path in flat timing. The receivers of the
       channel lose 30 ps against the trial, and the trial gave no figure
       for ``xfer_in`` and ``gN_in``. The pipeline section says that both
       port registers of the channel sit beside their pins, while the trial
       placed the permute partition's output registers 114 to 147 um away.
     - major
     - All three levels are laid out with the new budgets and read by
       sign-off and by flat timing before the release. The trial's figures
       for the permute partition and the top are added. The specification
       says where the output registers stand in each layout.
     - Sign-off slack and clocks of every level; ``make checks-flat`` at
       800 ps in all four lane-group placements; run record Speed grade
   * - T-03
     - The plan puts the idle-power risk on SLVT leakage. By the kit's
       typical tables an SLVT ``BUFx2`` leaks about ten times an LVT one,
       but 35,700 SLVT cells leak only about 0.5 mW. Scaling release 1.3's
       idle logic by 1.25 / 1.125 gives about 31.2 mW before any repair
       cell, so the clocked registers set the figure and an extra lane
       stage would barely lower it. The March C- bound, 29.9 mW, is not
       release 1.3's 27.3 mW scaled (30.3 mW).
     - minor
     - The specification gives the idle estimate and its parts, and says
       that the March C- bound is eight macros clocked at every edge plus
       the accounting's 2.0 mW. Power was run on the trial layouts before
       relying on sizing: 134.7 mW workload, 32.1 mW idle (4.2 mW of it
       leakage) and 29.2 mW SRAM over March C-.
     - ``scripts/power_table.py`` on the power runs at 800 ps (fails above
       144.4, 33.3 and 29.9 mW)
   * - T-04
     - The choice of the macros' clock arrival rested on SS alone, with no
       pin-side hold at FF, and the two permute rows compared layouts with
       different budgets. One level up leaves a lead of about 32 ps at SS
       and less at FF, against the macro's 50 ps input hold and 8 ps of
       uncertainty.
     - minor
     - The macro clock record runs at SS and at FF, and the pin-side hold
       at FF is read from the layouts. The release layouts, one level up
       with the new budgets, are compared against the two-level layout with
       the same budgets.
     - ``make checks`` (``checks-macro-clocks`` at both corners); sign-off
       hold at FF; run record Speed grade
   * - T-05
     - The minimum reset lengths and the crossing bounds were still given
       at 889 ps: ``rst_n`` 16 cycles as 14.2 ns, the fabric's stale
       acknowledge within 4.4 ns, the crossing bounds of 889 ps in the
       integration notes and the core clock in Interface.
     - minor
     - Restated at 800 ps (12.8 ns, 4.0 ns, 800 ps). The crossing state
       still lasts 23 cycles (18.4 ns) against the 4 ns that the fabric's
       synchronizer needs.
     - The testbench's reset runs at 800 ps (``reset_min``,
       ``reset_crossing``, ``random_start``)
   * - R-2
     - The shift mode's hand-off SDC said that ``scan_en`` or ``test_mode``
       holds the clock gates' test enable. Since release 1.2 only
       ``scan_en`` does.
     - minor
     - The SDC writer names ``scan_en`` alone and looks only for its case
       value.
     - ``make handoff`` of release 2.0; the hand-off check
   * - R-3
     - The macros' clock arrived 81 to 97 ps ahead of their pin registers
       because of where the gates join the free tree, not by a plan. At
       800 ps the pin side has about 90 ps less.
     - moderate
     - The arrival is chosen from both sides' slacks (specification, Clock
       at the macros): the gates join one level above the nearest leaf
       buffer, and the lead is recorded at SS and FF before and after.
     - ``make checks`` (SRAM paths and macro clocks); run record Speed grade

Review of the partition clock gating plan
-----------------------------------------

The plan of release 2.1 (specification, Partition clock gating and the clock
network, with the schedule's Wake-up from idle and the interface's Power
states) was read against the requirements and the specification in about ten
minutes, with no tool run, before the top was laid out again. It gave C-01
to C-05, commonest first. The three findings of the read of release 2.0
come after them.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-01
     - The planned ``clk`` places lie on the north edge, which abuts the
       scratchpad and is full from 19.656 to 354.888 um in the scratchpad's
       coefficient-major order. The middle falls between
       ``limb_in_data[123]`` and ``[124]``. From the free end at 19 um the
       far lane group is about 369 um away, which the plan's own stage
       figures put at about 481 ps.
     - major
     - ``clk`` takes a slot of its own at the coefficient boundary nearest
       the middle (170.856 um, between coefficients 2 and 3), written by the
       pin generator from the floorplan settings. The pins west of it moved
       0.288 um west and those east of it 0.288 um east. The integration
       notes give the new order and offsets, and say that the chip's clock
       must reach the pin across the abutted edge.
     - The pin-order file and the floorplan check of the release top; the
       hand-off check, which reads ``vpu_top.pins`` against the release
       views
   * - C-02
     - Nothing showed that the tree builder balances through a gate that
       drives a partition's clock pin. The flow takes the SRAM gates off the
       tree for that reason, and the partition gates have the same shape.
     - major
     - Tried first: with the gates on the tree the builder did balance them
       against the top's registers by the views' insertion, but left them
       five to seven buffers down the trunk, so the top's registers came out
       at 416 to 538 ps (run record Top clock tree of release 2.1,
       tree-v0 to tree-v3). The gates now leave the clock net while the
       tree of the top's registers is built, get a feed of their own from
       the pin, and buffers at the root delay the top's registers to the
       partitions' register-weighted mean arrival.
     - ``make clock-segments-vpu_top`` on the release top; flat timing
       across both levels; run record Top clock tree of release 2.1
   * - C-03
     - The plan asks for the partitions' means within 12 ps and the top's
       registers within 10 ps of them at SS and FF, while release 2.0's
       tree, with ``-max_skew 25``, left the partitions 46.6 ps apart and
       the top about 29 ps late. If the top's registers are not at the
       mean, the 25 ps margin and the 3,442 hold cells stay.
     - major
     - The top's registers are placed by the delay buffers at the root, not
       by the skew limit: flat timing puts them 2.5 ps after the unit's mean
       at SS and 2.6 ps before it at FF, the margin is out and the top has
       1,355 hold cells. The partitions still spread by 26.5 ps at SS and
       14.3 ps at FF, since one buffer is the feed's smallest step. That is
       over the 12 ps that the channel budgets assume and stays open.
     - Flat timing across both levels in the four placements (setup and
       hold at SS, hold at FF); the top's sign-off hold; README, open items
   * - C-04
     - No test failed if the gates stayed open, opened late or closed
       early. The handshake term could go and the gates would still open at
       H + 2, exactly when the prime registers load. The idle bound of the
       power table was still 33.3 mW.
     - major
     - A gating bench runs the unit beside a copy whose partition gates
       never close, compares every output at every ``clk`` and ``hclk``
       edge, counts the partitions' edges to show that the gates were
       closed, measures the wake-up of every command (0 cycles), and
       checks that the gates stay open until ``cmd_idle`` rises and that a
       register write opens them. Gates forced shut for three cycles in an
       NTT give 6,134 mismatches. The power table holds the idle power to
       15 mW and fails on release 2.0's 31.65 mW. No output depends on the
       hold-off or on the handshake, stream-out, register-write and
       ``bist_start`` terms, so those are held by the bench's edge counts
       alone (README, open items).
     - ``tests/bench/run_gating.sh`` in ``make test``, with its two bad
       inputs; ``scripts/power_table.py`` on the release power runs
   * - C-05
     - The workload bound, 132.5 mW, is release 2.0's measured figure, and
       the plan gave no estimate of the change.
     - minor
     - The workload power was run on the release layouts and is held to
       the bound by the power table. The top lost 2,087 of its 3,442 hold
       cells and two levels of its tree, and the open gates add five cells
       on the clock path.
     - ``scripts/power_table.py`` (fails above 132.5 mW); run record Idle
       power and clock network
   * - R-4
     - The top's ``clk`` tree grew from 437.7 to 509.9 ps (mean at slow)
       and ``hclk`` from 65.0 to 82.8 ps between releases 1.3 and 2.0, and
       no record said why.
     - moderate
     - Release 1.3 was rebuilt to the top's clock-tree stage and the placed
       database, constraints and views of the two releases were exchanged.
       The placed database set the length: on release 2.0's placement the
       builder put its fourth level beside the lower lane groups' pins, so
       the north-edge registers were clocked about 120 um south and back,
       and the partitions' pins were delayed with them. The ``hclk``
       registers had spread further from the west edge. Release 2.1 moves
       ``clk`` and builds the partitions' feed apart (C-02).
     - Run records Idle power and clock network and Top clock tree of
       release 2.1; the hand-off SDC header of the release top
   * - R-5
     - The top's 3,442 hold cells came from repairing the stream and
       ``clk`` scan inputs' hold 25 ps early, a clock-plan cause treated as
       a margin.
     - moderate
     - With the top's registers at the unit's mean arrival the flow-only
       margin is out of the top's constraints; 1,355 hold cells remain.
     - The top's sign-off hold; flat hold at FF in all four placements
   * - R-6
     - The router hook's comment on its repair setting gave release 1.2's
       reason, scan ports timed at the core period, which no longer held.
     - minor
     - The setting is gone. With and without it every level placed to the
       same DEF, and the partitions and the top came out the same through
       the ECO stage.
     - Layouts of every level from a clean build equal to the release
       layouts

Review of the area recovery plan
--------------------------------

The plan of release 3.0 (specification, Floorplan with its subsections and
Top clock tree, with the integration notes' Placement and pins, Clocks and
Power) was read against the requirements in about ten minutes, with no tool
run, before the top's layout was decided. It gave A-01 to A-05. The three
findings of the read of release 2.1 come after them.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-01
     - The plan offered a 348.624 um die with a 6.912 um channel beside the
       permute partition to keep the ninth bump column. The outline script
       solves the lane group's height for a 3:2 top, so a wider channel
       alone moves every outline. With the 14.04 um strip and the channel at
       6.912 um it prints a 346.464 x 234.360 um top (81,197 um2, W/H 1.478)
       with lane groups of 117.504 x 104.760 um, which still loses the
       column.
     - major
     - The script solves 3:2 as before and then widens the channels beside
       the permute partition one 0.432 um step at a time until the die
       reaches past the ninth column's pad (348.0 um). The partitions stay
       as they are, the channels end at 6.912 um and the top is 348.624 x
       231.660 um (80,762 um2, W/H 1.505).
     - The floorplan check (the placed die against the settings); the bump
       check of ``make checks`` (54 bumps inside the die)
   * - A-02
     - The workload bound leaves 0.38 mW over release 2.1's 132.12 mW, and
       the plan gave no power figure. At the first layout the lane group's
       cell area rose by 1.4% and its wire by 2.1%, which over four copies
       could add 0.8 to 1.2 mW.
     - major
     - Measured at once. The lane group's sign-off run at a placement
       density of 0.65 gave 38.72 mW (release 2.1: 38.09 mW), so the lane
       group is placed at 0.75, which gives 38.19 mW (+0.10 mW). The
       permute partition gives 41.92 mW (-0.04 mW). With the top's first
       release 3.0 tree the power table still read 132.53 mW, so the top's
       tree takes BUFx4 to BUFx12 and a BUFx4 root delay (specification,
       Cells of the top's tree), and the unit draws 132.20 mW in the power
       runs of the release layouts.
     - The power table of ``make checks-power`` at its 132.5 mW bound, on
       the release layouts
   * - A-03
     - The trim buffers met the 12 ps spread only at SS and only at the
       clock-tree stage. At FF it was 11.9 ps, 0.1 ps to spare. The lower
       lane groups' feed runs about 104 um of unbuffered channel wire, which
       placement estimates misjudge, so the routed spread was unknown.
     - major
     - The trims are sized again on the extracted wires at the ECO stage
       and then placed and routed again. In the release layout the routed
       partitions' means spread by 1.3 ps at SS and 6.2 ps at FF.
     - ``make clock-segments-vpu_top`` at the final stage; flat timing
       across both levels (the partitions' mean arrivals)
   * - A-04
     - The ICGx3 gates give the lane groups' clock pins 17 to 22 ps of slew
       at SS (trial, routed: 20.7, 17.3, 21.4 and 21.2 ps), over the 10 to
       20 ps at which release 2.0 characterised the views' clock arcs.
     - minor
     - Not changed in this release. The wire from gate to pin, about 22 to
       28 ps of the segment at SS, sets the slew. The release 3.0 views
       tabulate the ``clk`` pin's clock-tree arcs at 0, 5, 10, 20, 40, 80,
       160 and 320 ps of slew, so 22 ps lies inside the table (about
       0.3 ps of insertion for each ps of slew there).
     - Open item in the README; flat timing, which times the partitions'
       trees with the slew they get
   * - A-05
     - The M7 straps take 2 x 0.544 um of every 2.7 um, about 40% of the
       metal and about 20 of the 42 M7 tracks in a strap pitch, where the
       specification said about 12%.
     - minor
     - The specification's figure is corrected. At global route the top's
       M7 demand is 1.66% of its resource (first release 3.0 top; release
       2.1: 1.27%), so the layer has room.
     - The top's global-route report per layer
   * - R-7
     - The README had grown to 19.7k characters with the history of six
       releases.
     - minor
     - The release history moved to the release notes, and the README
       keeps the current release (f4b7c7d).
     - The README and the Release notes as committed. No check holds the
       README's length.
   * - R-8
     - ``clk`` on the north edge makes the chip bring the clock through the
       scratchpad's abutted edge.
     - moderate
     - Compared at the clock-tree stage with a west pin at the channel
       between the lane groups. From the west the top's registers were
       clocked at 674.0 ps late on average at SS against 374.1 ps from the
       north, with 14 delay buffers against 8 and -8.0 / -49.6 ps of setup
       and hold slack, because every path from the west edge crosses about
       104 um of unbuffered wire. ``clk`` stays north, and the integration
       notes say what the chip must provide.
     - Specification, Place of the clock pin; integration notes, Clocks
   * - R-9
     - The partitions' mean clock arrivals spread by 26.5 ps at SS and
       14.3 ps at FF in release 2.1, against the 12 ps that the channel
       budgets assume.
     - major
     - Trim buffers in front of the partition gates, sized at the
       clock-tree stage and again at the ECO stage (A-03). The budgets stand.
     - As A-03
