# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.125 GHz. It does forward and inverse 4,096-point
NTTs, pointwise multiply, multiply-accumulate, add and subtract, and Galois
automorphisms in both domains on limbs of 32-bit residues, with eight Montgomery
lanes. The top level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, March C- memory BIST and 49 scan chains. The chip carries
64 copies of the unit.

![Routed top level: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The picture is the routed unit drawn from its final GDS with both partitions'
cells, macros and signal routing (`make pictures`, layouts of 264e8f5, which
the whole sign-off runs `layout_lane_group_r5`, `layout_permute_r6` and
`layout_top_r5` read).

**Every level gives SIGNOFF PASS.** The whole sign-off runs
`layout_lane_group_r5`, `layout_permute_r6` and `layout_top_r5` (RTL and
layouts of 0ca5be3) pass every check, the top's `levels` check accepts both
partitions' runs on the GDS it reads, and the runs' figures stand in
`runs/signoff.csv`. The project's own checks (`make checks`) pass on the same
layouts. `make signoff` on a clean clone of b489644 rebuilt the same layouts
byte for byte and gave SIGNOFF PASS at every level, `record` included, and
every own check passed (run record Clean make signoff). The RTL was frozen at e92b871. One change has been made since, in
0ca5be3, for a setup miss in the top's sign-off report (run record Top output
stage and whole sign-off of every level). What is still open is listed below
the table.

## Targets and results

Each result names the run that gave it. SRAM figures rest on the kit's
typical-only SRAM timing view, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +28.3 ps | whole sign-off `layout_lane_group_r5` (0ca5be3), PASS |
| Hold, SS, TT and FF, lane group | slack >= 0 | +11.9 ps | same |
| Setup, permute partition | slack >= 0 | +21.8 ps | whole sign-off `layout_permute_r6` (4873025, same layout), PASS |
| Hold, permute partition | slack >= 0 | +10.5 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +5.3 ps (`limb_out_ready` into the output stage) | whole sign-off `layout_top_r5` (4873025, layout of 0ca5be3), PASS |
| Hold, top | slack >= 0 | +21.6 ps | same |
| Flat timing across both levels, four lane-group placements | slack >= 0 | setup SS +19.8 ps, hold SS +25.5 ps, hold FF +9.2 ps, in func and mbist | `make checks` on the layouts of `layout_top_r5` |
| Functional SRAM paths with collars | >= 45 ps setup | lane group 553 / 495 ps, permute 532 / 435 ps (read / pin side), estimates | same |
| SLVT share | <= 32% of cells | 9.1% of 155,185 cells over the unit (lane group 10.3%, permute 7.2%, top 5.1%) | same |
| Static IR drop | 0.5% per partition, 2.5% top | lane group 0.34%, permute 0.18%, top 2.22% | whole sign-off runs above |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh`, `+test=workload`; sign-off goals |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 in `BIST_CYCLES` (10,260 from the start write to done) | `tests/bench/run.sh`, `+test=bist_fault`; `tests/unit/run_mbist.sh` |
| Per-macro pass/fail over AHB-Lite | 28 flags | one stuck bit sets exactly its flag; a stuck bit in every macro sets all 28 | `+test=bist_fault` runs |
| Scan chains, port to port | <= 700 flops | longest 504 (permute), 399 (lane group), 400 (top); all 49 chains at the top flushed with no wrong bit | `make checks` on the layouts of `layout_top_r5` |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% and 100% (two reasoned exclusions) | `layout_top_r5` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (top) | `layout_top_r5` |
| Standard cells | about 126,000 planned | 119,257 at synthesis over the unit, 155,185 routed (hold and port buffers) | `layout_top_r5` (`all_levels_cells`), `make checks` |

## Open items

- The two control mutants that survive at the top (106 and 110, both in the
  sequencer) change nothing under the specified operation. Property proofs in
  `tests/formal/survivors` show it, so no bench run can catch them.
- The locked planned cell counts are twice the requirements' estimates at
  every level (see `signoff/pending`). The measured counts are inside both.
- No clock gates are instantiated: `vpu_clock_gate` exists, but no register
  bank uses it, so the placed timing has scan flops but no clock gates.
- Flat timing sees only the driver side's wire on 2,110 nets that cross a
  partition's pins.
- The top's own LEF and Liberty views, written by the layout stages for the
  hand-off, have not been read by any check.

## Documents

- [Specification](doc/plan.rst): the design, its floorplan and clocking, with
  the main sizes and margins derived.
- [Interface](doc/interface.rst): ports, commands and registers.
- [Schedule](doc/schedule.rst): the cycle-by-cycle schedule of each operation.
- [Integration notes](doc/integration.rst): hand-off views, boundary, bump map,
  pin order and the BIST group map (`handoff/bist_groups.csv`).
- [Port budgets](flow/constraints/budgets.rst) of both partitions.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the tests that cover them.
- [Runs](runs/): the table of runs and a record of each run that decided
  something.

## Tests and builds

```
make test        # model, unit benches, the project's checks and the top-level testbench
```

`make synth`, `make place-LEVEL`, `make layout-LEVEL` (to GDS), `make early`,
`make equivalence` and `make checks` run the steps one at a time, and
`make signoff` rebuilds every level from the synthesized netlist to GDS and runs
the sign-off command and the project's own checks (`make checks`: SLVT share,
SRAM paths, scan shift, flat timing, the floorplan check with utilization and
chain lengths, shuffle latency and the four-state reset check). `make handoff` collects the
hand-off views of every level in `build/handoff/`. CI (`.ci/run`) runs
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
