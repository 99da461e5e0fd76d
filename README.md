# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.125 GHz. It does forward and inverse 4,096-point
NTTs, pointwise multiply, multiply-accumulate, add and subtract, and Galois
automorphisms in both domains on limbs of 32-bit residues, with eight Montgomery
lanes. The top level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, March C- memory BIST, clock gates on the lanes, the
permute network and the BIST controller, and 49 scan chains. The chip carries
64 copies of the unit.

![Routed unit: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The picture is the routed unit drawn from its final GDS with both partitions'
cells, macros and signal routing (`make pictures`, layouts of 91238e5,
run `layout_top_r6`).

**Release 1.0 is commit 91238e5.** `make signoff` on a clean clone of it,
with an empty HOME and build/, gives SIGNOFF PASS at every level, and every
own check passes, the hand-off check included (run make-signoff-91238e5,
run record Release 1.0). It rebuilt byte for byte the layouts of the whole
runs `layout_lane_group_r6`, `layout_permute_r7` and `layout_top_r6`, whose
figures stand in `runs/signoff.csv`. The hand-off views (`make handoff`) and
the [integration notes](doc/integration.rst) are what chip integration
takes. What is still open is listed below the table.

## Targets and results

Each result names the run that gave it. SRAM figures rest on the kit's
typical-only SRAM timing view and the specification's fixed SRAM power, so
they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +32.4 ps | whole sign-off `layout_lane_group_r6`, PASS |
| Hold, SS, TT and FF, lane group | slack >= 0 | +12.3 ps | same |
| Setup, permute partition | slack >= 0 | +25.1 ps | whole sign-off `layout_permute_r7`, PASS |
| Hold, permute partition | slack >= 0 | +9.7 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +34.7 ps | whole sign-off `layout_top_r6`, PASS, `levels` accepting both partitions' runs |
| Hold, top | slack >= 0 | +21.1 ps | same |
| Flat timing across both levels, four lane-group placements, both sides of every partition pin extracted | slack >= 0 | setup SS +25.2 ps, hold SS +26.1 ps, hold FF +9.3 ps, in func and mbist; 0 of 2,057 crossing nets lack a side | `make checks`, run make-signoff-91238e5 |
| Functional SRAM paths with collars | >= 45 ps setup | lane group 632 / 440 ps, permute 623 / 416 ps (read / pin side), estimates | same |
| SLVT share | <= 32% of cells | 13.4% of 144,857 cells over the unit (lane group 15.9%, permute 8.8%, top 8.1%) | same |
| Static IR drop | 0.5% per partition, 2.5% top | lane group 0.30%, permute 0.17%, top 2.14% | whole sign-off runs above, repeated by make-signoff-91238e5 |
| Outline (die area) | lane group 14,100, permute 22,700, top 93,700 um2 | 14,086, 22,651 and 93,643 um2 | whole sign-off runs above (`goals`) |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh`, `+test=workload`; sign-off goals |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 in `BIST_CYCLES` (10,260 from the start write to done) | `tests/bench/run.sh`, `+test=bist_fault`; `tests/unit/run_mbist.sh` |
| Per-macro pass/fail over AHB-Lite | 28 flags | one stuck bit sets exactly its flag; a stuck bit in every macro sets all 28 | `+test=bist_fault` runs |
| Scan chains, port to port | <= 700 flops | 49 chains, 20,475 flops, longest 504 (permute); every chain flushed with no wrong bit | `make checks`, run make-signoff-91238e5 |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% and 100% at every level (two reasoned exclusions at the top) | run make-signoff-91238e5 |
| Mutants | 26 of 30, 14 of 20 in control | lane group 30 and 19, permute 27 and 18, top 30 and 17 | run make-signoff-91238e5 |
| Standard cells | about 126,000 planned | 118,524 at synthesis over the unit, 144,857 routed, of them 9,009 hold cells (155,185 and 18,251 before the hold repair) | `layout_top_r6` (`all_levels_cells`); run record Hold repair |
| Power, workload and idle unit (TT) | recorded | unit 225.0 mW over the workload and 173.9 mW idle (236.2 and 194.8 mW before the clock gates); without the SRAMs' fixed figure 74.4 and 23.5 mW (85.6 and 44.4 before), estimates | run record Power of the workload and of an idle unit, before and after clock gating |
| Hand-off views read as an integrator would | every item | 25 of 25 items: LEF, Liberty at three corners, netlist with SPEF and each mode's SDC at every level, and the top's view against its netlist within +8 / -27 ps (at most 18.8 ps pessimistic) | `make checks-handoff`, run make-signoff-91238e5 |

## Closed and open

Closed in this release, each with its run record: flat timing with both
levels' parasitics joined at every partition pin (Flat timing with both sides
of every partition pin), clock gates on about half of the unit's flops (Power of
the workload and of an idle unit, before and after clock gating), the hold repair (Hold repair), layout pictures from the GDS,
per-mode self-contained SDC, the budgets table, the manifest and the hand-off
check of every view, the top's own LEF and Liberty included.

Open items:

- Three control mutants survive at the top. 110 (in the sequencer) changes
  nothing under the specified operation, as the property proofs in
  `tests/formal/survivors` show. 96 and 107 are a lane group's gate reset
  term and its count decrement: both change only when a gate passes an edge,
  which no output of the top shows. Their counterparts in the lane group's
  own draw (11 and 94) are caught by the lane group's port bench.
- A clock gate's enable is not observed by scan: the test enable opens every
  gate in shift and capture, so an enable stuck at 0 passes every scan
  pattern (design review G-05). The functional tests cover the enables.
- The permute partition's port bench checks the transpose-side gate with a
  transpose write that has no route ahead of it, a pattern the sequencer never
  issues, so two of the mutants it catches (5 and 97) change only power under
  legal sequences.
- The static IR analysis feeds the top from its M9 straps along their whole
  length, so the drop along M9 between bumps is not in the figures (see the
  integration notes).
- The hand-off SDC resolves each budget at one corner (setup at slow, hold at
  fast); each file states how far off it is at the other corners.
- SRAM timing and power figures are estimates (typical-only views).

## Documents

- [Specification](doc/plan.rst): the design, its floorplan and clocking, with
  the main sizes and margins derived.
- [Interface](doc/interface.rst): ports, commands and registers.
- [Schedule](doc/schedule.rst): the cycle-by-cycle schedule of each operation.
- [Integration notes](doc/integration.rst): what chip integration needs to
  place, power, clock, reset and test the unit, the hand-off views and their
  check.
- [Port budgets](flow/constraints/budgets.rst) of both partitions, with the
  machine-readable table `flow/constraints/budgets.csv`.
- [Design review](doc/design_review.rst): faults found in the plan, in the
  signed-off design and in the clock gating plan, their fixes and the tests
  that cover them.
- [Runs](runs/): the table of runs and a record of each run that decided
  something.

## Tests and builds

```
make test        # model, unit benches, the project's checks and the top-level testbench
```

`make synth`, `make place-LEVEL`, `make layout-LEVEL` (to GDS), `make early`,
`make equivalence` and `make checks` run the steps one at a time, and
`make signoff` rebuilds every level from the synthesized netlist to GDS, runs
the sign-off command on each level, partitions first, then the project's own
checks (`make checks`: SLVT share, SRAM paths, scan shift, flat timing with
both levels' parasitics, the floorplan check with utilization and chain
lengths, shuffle latency and the four-state reset check), collects the
hand-off views (`make handoff`: GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF and a self-contained SDC per mode of every level, the pin-order
file, the BIST map, the budgets table and a manifest with checksums, in
`build/handoff/`) and reads them back as an integrator would
(`make checks-handoff`). `make pictures` draws the layout pictures from the
final GDS. CI (`.ci/run`) runs
`make test`, the sign-off checks of the sources with coverage and mutants at
every level, synthesis, the lane group through placement, the equivalence
check, the early sign-off of every level and the floorplan check.
`make test` also holds the RTL's command timing to the model's schedule
(`tests/bench/run_schedule_trace.sh`). The survivors' property proofs run
with `tests/formal/survivors/run.sh` (SymbiYosys, about two minutes), outside
`make test` and CI.

## Tools

- The installed `signoff` command is the project's sign-off, configured in
  `signoff/` for each level. Only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools as listed in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs. Everything specific to those tools is kept in `tools/`.
- OpenROAD and OpenSTA, Yosys, SymbiYosys with Yices, Verilator, KLayout, Python 3 with pytest and
  NumPy, GNU make.
- The ASAP7 kit and its SRAM views from the installed flow platform
  (`$FLOW_HOME/platforms/asap7`).
