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
     - ``hresetn`` is used as delivered, and its release is timed by
       recovery and removal checks.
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
